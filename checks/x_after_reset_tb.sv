// X check testbench
`timescale 1ps / 100fs

module x_after_reset_tb;

  // Run the clocks
  localparam real MCLK_HALF = 500.0;
  localparam real PCLK_HALF = 1241.2;
  localparam real RCLK_HALF = 5000.0;

  reg mclk = 1'b0;
  reg [3:0] pclk = 4'b0;
  reg rclk = 1'b0;

  always #(MCLK_HALF) mclk = ~mclk;
  always #(PCLK_HALF) pclk[0] = ~pclk[0];
  always #(PCLK_HALF) pclk[1] = ~pclk[1];
  always #(PCLK_HALF) pclk[2] = ~pclk[2];
  always #(PCLK_HALF) pclk[3] = ~pclk[3];
  always #(RCLK_HALF) rclk = ~rclk;

  // Apply the minimum resets
  reg mrst_n = 1'b0;
  reg [3:0] prst_n = 4'b0;
  reg rrst_n = 1'b0;
  reg [5:0] released = 6'b0;

  // Drive scan_en from a variable, because constant propagation through
  // every scan flop takes iverilog several minutes with a literal.
  reg scan_en = 1'b0;

  initial begin
    repeat (32) @(posedge mclk);
    @(negedge mclk);
    mrst_n = 1'b1;
    released[0] = 1'b1;
    $display("mrst_n released at %0.3f ns", $realtime / 1000.0);
  end

  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    initial begin
      repeat (16) @(posedge pclk[port]);
      @(negedge pclk[port]);
      prst_n[port] = 1'b1;
      released[1 + port] = 1'b1;
      $display("prst%0d_n released at %0.3f ns", port, $realtime / 1000.0);
    end
  end

  initial begin
    repeat (8) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    released[5] = 1'b1;
    $display("rrst_n released at %0.3f ns", $realtime / 1000.0);
  end

  // Declare the outputs
  wire [7:0]   scan_out;
  wire [3:0]   rx_tready;
  wire [3:0]   tx_tvalid;
  wire [3:0]   tx_tlast;
  wire [3:0]   tx_tuser;
  wire [3:0][255:0] tx_tdata;
  wire [3:0][31:0]  tx_tkeep;
  wire         mc_cmd_valid;
  wire         mc_cmd_write;
  wire [17:0]  mc_cmd_addr;
  wire [8:0]   mc_cmd_tag;
  wire [511:0] mc_cmd_wdata;
  wire         sbus_out_valid;
  wire [255:0] sbus_out_data;
  wire         rring_out_valid;
  wire         rring_out_write;
  wire         rring_out_ack;
  wire [2:0]   rring_out_node;
  wire [7:0]   rring_out_addr;
  wire [31:0]  rring_out_data;

  // Hold every input idle
  saar_pbm dut (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .pclk0           (pclk[0]),
    .pclk1           (pclk[1]),
    .pclk2           (pclk[2]),
    .pclk3           (pclk[3]),
    .prst0_n         (prst_n[0]),
    .prst1_n         (prst_n[1]),
    .prst2_n         (prst_n[2]),
    .prst3_n         (prst_n[3]),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .scan_en         (scan_en),
    .scan_in         (8'b0),
    .scan_out        (scan_out),
    .mac0_rx_tdata   (256'b0),
    .mac0_rx_tkeep   (32'b0),
    .mac0_rx_tlast   (1'b0),
    .mac0_rx_tuser   (1'b0),
    .mac0_rx_tvalid  (1'b0),
    .mac0_rx_tready  (rx_tready[0]),
    .mac0_tx_tdata   (tx_tdata[0]),
    .mac0_tx_tkeep   (tx_tkeep[0]),
    .mac0_tx_tlast   (tx_tlast[0]),
    .mac0_tx_tuser   (tx_tuser[0]),
    .mac0_tx_tvalid  (tx_tvalid[0]),
    .mac0_tx_tready  (1'b1),
    .mac1_rx_tdata   (256'b0),
    .mac1_rx_tkeep   (32'b0),
    .mac1_rx_tlast   (1'b0),
    .mac1_rx_tuser   (1'b0),
    .mac1_rx_tvalid  (1'b0),
    .mac1_rx_tready  (rx_tready[1]),
    .mac1_tx_tdata   (tx_tdata[1]),
    .mac1_tx_tkeep   (tx_tkeep[1]),
    .mac1_tx_tlast   (tx_tlast[1]),
    .mac1_tx_tuser   (tx_tuser[1]),
    .mac1_tx_tvalid  (tx_tvalid[1]),
    .mac1_tx_tready  (1'b1),
    .mac2_rx_tdata   (256'b0),
    .mac2_rx_tkeep   (32'b0),
    .mac2_rx_tlast   (1'b0),
    .mac2_rx_tuser   (1'b0),
    .mac2_rx_tvalid  (1'b0),
    .mac2_rx_tready  (rx_tready[2]),
    .mac2_tx_tdata   (tx_tdata[2]),
    .mac2_tx_tkeep   (tx_tkeep[2]),
    .mac2_tx_tlast   (tx_tlast[2]),
    .mac2_tx_tuser   (tx_tuser[2]),
    .mac2_tx_tvalid  (tx_tvalid[2]),
    .mac2_tx_tready  (1'b1),
    .mac3_rx_tdata   (256'b0),
    .mac3_rx_tkeep   (32'b0),
    .mac3_rx_tlast   (1'b0),
    .mac3_rx_tuser   (1'b0),
    .mac3_rx_tvalid  (1'b0),
    .mac3_rx_tready  (rx_tready[3]),
    .mac3_tx_tdata   (tx_tdata[3]),
    .mac3_tx_tkeep   (tx_tkeep[3]),
    .mac3_tx_tlast   (tx_tlast[3]),
    .mac3_tx_tuser   (tx_tuser[3]),
    .mac3_tx_tvalid  (tx_tvalid[3]),
    .mac3_tx_tready  (1'b1),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_ready    (1'b1),
    .mc_cmd_write    (mc_cmd_write),
    .mc_cmd_addr     (mc_cmd_addr),
    .mc_cmd_tag      (mc_cmd_tag),
    .mc_cmd_wdata    (mc_cmd_wdata),
    .mc_rsp_valid    (1'b0),
    .mc_rsp_tag      (9'b0),
    .mc_rsp_data     (512'b0),
    .sbus_in_valid   (1'b0),
    .sbus_in_data    (256'b0),
    .sbus_out_valid  (sbus_out_valid),
    .sbus_out_data   (sbus_out_data),
    .rring_in_valid  (1'b0),
    .rring_in_write  (1'b0),
    .rring_in_ack    (1'b0),
    .rring_in_node   (3'b0),
    .rring_in_addr   (8'b0),
    .rring_in_data   (32'b0),
    .rring_out_valid (rring_out_valid),
    .rring_out_write (rring_out_write),
    .rring_out_ack   (rring_out_ack),
    .rring_out_node  (rring_out_node),
    .rring_out_addr  (rring_out_addr),
    .rring_out_data  (rring_out_data)
  );

  // Open the check window
  // Sampling starts a few cycles of each output's own clock after the last reset release.
  localparam int SETTLE_CYCLES = 4;
  real run_ns = 300.0;
  real end_time;
  int samples = 0;
  int failures = 0;
  int failed_signals = 0;
  reg [24:0] failed = 25'b0;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 300.0;
    wait (&released);
    end_time = $realtime + run_ns * 1000.0;
    $display("all resets released at %0.3f ns, checking until %0.3f ns", $realtime / 1000.0,
      end_time / 1000.0);
  end

  // Record one control bit
  task automatic check_bit(input int index, input string name, input logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (!failed[index]) begin
        failed[index] = 1'b1;
        failed_signals++;
        $display("X on %s: %b at %0.3f ns", name, value, $realtime / 1000.0);
      end
    end
  endtask

  // Sample the mclk outputs
  initial begin
    wait (&released);
    repeat (SETTLE_CYCLES) @(negedge mclk);
    while ($realtime < end_time) begin
      check_bit(16, "mc_cmd_valid", mc_cmd_valid);
      check_bit(17, "mc_cmd_write", mc_cmd_write);
      check_bit(18, "sbus_out_valid", sbus_out_valid);
      @(negedge mclk);
    end
  end

  // Sample the pclk outputs
  for (genvar port = 0; port < 4; port++) begin : g_port_check
    initial begin
      wait (&released);
      repeat (SETTLE_CYCLES) @(negedge pclk[port]);
      while ($realtime < end_time) begin
        check_bit(port, $sformatf("mac%0d_rx_tready", port), rx_tready[port]);
        check_bit(4 + port, $sformatf("mac%0d_tx_tvalid", port), tx_tvalid[port]);
        check_bit(8 + port, $sformatf("mac%0d_tx_tlast", port), tx_tlast[port]);
        check_bit(12 + port, $sformatf("mac%0d_tx_tuser", port), tx_tuser[port]);
        @(negedge pclk[port]);
      end
    end
  end

  // Sample the rclk outputs
  initial begin
    wait (&released);
    repeat (SETTLE_CYCLES) @(negedge rclk);
    while ($realtime < end_time) begin
      check_bit(19, "rring_out_valid", rring_out_valid);
      check_bit(20, "rring_out_write", rring_out_write);
      check_bit(21, "rring_out_ack", rring_out_ack);
      check_bit(22, "rring_out_node[0]", rring_out_node[0]);
      check_bit(23, "rring_out_node[1]", rring_out_node[1]);
      check_bit(24, "rring_out_node[2]", rring_out_node[2]);
      @(negedge rclk);
    end
  end

  // Count unknown bits of a data output
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        count++;
    return count;
  endfunction

  // Print the summary
  initial begin
    int data_unknown;
    wait (&released);
    #(run_ns * 1000.0 + 2.0 * RCLK_HALF);
    data_unknown = unknown_bits(mc_cmd_addr, 18) + unknown_bits(mc_cmd_tag, 9)
      + unknown_bits(mc_cmd_wdata, 512) + unknown_bits(sbus_out_data, 256)
      + unknown_bits(rring_out_addr, 8) + unknown_bits(rring_out_data, 32);
    for (int port = 0; port < 4; port++)
      data_unknown += unknown_bits(tx_tdata[port], 256) + unknown_bits(tx_tkeep[port], 32);
    $display("data outputs: %0d of 1987 bits unknown at the end (not judged)", data_unknown);
    $display("XCHECK samples %0d unknown %0d signals %0d of 25", samples, failures, failed_signals);
    $finish;
  end

endmodule
