// Saar-PBM top-level testbench
`timescale 1ns/1ps

module saar_pbm_tb;

  import pbm_tb_pkg::*;

  // join counters (fork...join is avoided: this Verilator splits its sync variable away)
  int fork_done_0;
  int fork_done_1;
  int fork_done_2;
  int fork_done_3;

  // clocks and resets
  logic       mclk;
  logic       mrst_n;
  logic [3:0] pclk;
  logic [3:0] prst_n;
  logic       rclk;
  logic       rrst_n;
  real        mclk_half;
  real        pclk_half [4];
  real        rclk_half;

  // MAC streams
  logic [255:0] rx_tdata [4];
  logic [31:0]  rx_tkeep [4];
  logic         rx_tlast [4];
  logic         rx_tuser [4];
  logic         rx_tvalid [4];
  logic         rx_tready [4];
  logic [255:0] tx_tdata [4];
  logic [31:0]  tx_tkeep [4];
  logic         tx_tlast [4];
  logic         tx_tuser [4];
  logic         tx_tvalid [4];
  logic         tx_tready [4];

  // memory controller
  logic         mc_cmd_valid;
  logic         mc_cmd_ready;
  logic         mc_cmd_write;
  logic [17:0]  mc_cmd_addr;
  logic [8:0]   mc_cmd_tag;
  logic [511:0] mc_cmd_wdata;
  logic         mc_rsp_valid;
  logic [8:0]   mc_rsp_tag;
  logic [511:0] mc_rsp_data;

  // stream bus
  logic         sbus_in_valid;
  logic [255:0] sbus_in_data;
  logic         sbus_out_valid;
  logic [255:0] sbus_out_data;

  // register ring
  logic         rring_in_valid;
  logic         rring_in_write;
  logic         rring_in_ack;
  logic [2:0]   rring_in_node;
  logic [7:0]   rring_in_addr;
  logic [31:0]  rring_in_data;
  logic         rring_out_valid;
  logic         rring_out_write;
  logic         rring_out_ack;
  logic [2:0]   rring_out_node;
  logic [7:0]   rring_out_addr;
  logic [31:0]  rring_out_data;

  // scan
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  string test_name;
  int seed;
  int multicast_worst_reads;
  real watchdog_ns;

  // design
  // Inputs reach the design 50 ps after the bench drives them, away from every sampling edge.
  // Monitors that check behaviour in reset watch these delayed copies too.
  logic [3:0] dut_prst_n;
  logic dut_mrst_n;
  logic dut_prst0_n;
  logic dut_prst1_n;
  logic dut_prst2_n;
  logic dut_prst3_n;
  logic dut_rrst_n;
  logic dut_scan_en;
  logic [7:0] dut_scan_in;
  logic [255:0] dut_mac0_rx_tdata;
  logic [31:0] dut_mac0_rx_tkeep;
  logic dut_mac0_rx_tlast;
  logic dut_mac0_rx_tuser;
  logic dut_mac0_rx_tvalid;
  logic dut_mac0_tx_tready;
  logic [255:0] dut_mac1_rx_tdata;
  logic [31:0] dut_mac1_rx_tkeep;
  logic dut_mac1_rx_tlast;
  logic dut_mac1_rx_tuser;
  logic dut_mac1_rx_tvalid;
  logic dut_mac1_tx_tready;
  logic [255:0] dut_mac2_rx_tdata;
  logic [31:0] dut_mac2_rx_tkeep;
  logic dut_mac2_rx_tlast;
  logic dut_mac2_rx_tuser;
  logic dut_mac2_rx_tvalid;
  logic dut_mac2_tx_tready;
  logic [255:0] dut_mac3_rx_tdata;
  logic [31:0] dut_mac3_rx_tkeep;
  logic dut_mac3_rx_tlast;
  logic dut_mac3_rx_tuser;
  logic dut_mac3_rx_tvalid;
  logic dut_mac3_tx_tready;
  logic dut_mc_cmd_ready;
  logic dut_mc_rsp_valid;
  logic [8:0] dut_mc_rsp_tag;
  logic [511:0] dut_mc_rsp_data;
  logic dut_sbus_in_valid;
  logic [255:0] dut_sbus_in_data;
  logic dut_rring_in_valid;
  logic dut_rring_in_write;
  logic dut_rring_in_ack;
  logic [2:0] dut_rring_in_node;
  logic [7:0] dut_rring_in_addr;
  logic [31:0] dut_rring_in_data;

  assign #0.05 dut_mrst_n = mrst_n;
  assign dut_prst_n = {dut_prst3_n, dut_prst2_n, dut_prst1_n, dut_prst0_n};
  assign #0.05 dut_prst0_n = prst_n[0];
  assign #0.05 dut_prst1_n = prst_n[1];
  assign #0.05 dut_prst2_n = prst_n[2];
  assign #0.05 dut_prst3_n = prst_n[3];
  assign #0.05 dut_rrst_n = rrst_n;
  assign #0.05 dut_scan_en = scan_en;
  assign #0.05 dut_scan_in = scan_in;
  assign #0.05 dut_mac0_rx_tdata = rx_tdata[0];
  assign #0.05 dut_mac0_rx_tkeep = rx_tkeep[0];
  assign #0.05 dut_mac0_rx_tlast = rx_tlast[0];
  assign #0.05 dut_mac0_rx_tuser = rx_tuser[0];
  assign #0.05 dut_mac0_rx_tvalid = rx_tvalid[0];
  assign #0.05 dut_mac0_tx_tready = tx_tready[0];
  assign #0.05 dut_mac1_rx_tdata = rx_tdata[1];
  assign #0.05 dut_mac1_rx_tkeep = rx_tkeep[1];
  assign #0.05 dut_mac1_rx_tlast = rx_tlast[1];
  assign #0.05 dut_mac1_rx_tuser = rx_tuser[1];
  assign #0.05 dut_mac1_rx_tvalid = rx_tvalid[1];
  assign #0.05 dut_mac1_tx_tready = tx_tready[1];
  assign #0.05 dut_mac2_rx_tdata = rx_tdata[2];
  assign #0.05 dut_mac2_rx_tkeep = rx_tkeep[2];
  assign #0.05 dut_mac2_rx_tlast = rx_tlast[2];
  assign #0.05 dut_mac2_rx_tuser = rx_tuser[2];
  assign #0.05 dut_mac2_rx_tvalid = rx_tvalid[2];
  assign #0.05 dut_mac2_tx_tready = tx_tready[2];
  assign #0.05 dut_mac3_rx_tdata = rx_tdata[3];
  assign #0.05 dut_mac3_rx_tkeep = rx_tkeep[3];
  assign #0.05 dut_mac3_rx_tlast = rx_tlast[3];
  assign #0.05 dut_mac3_rx_tuser = rx_tuser[3];
  assign #0.05 dut_mac3_rx_tvalid = rx_tvalid[3];
  assign #0.05 dut_mac3_tx_tready = tx_tready[3];
  assign #0.05 dut_mc_cmd_ready = mc_cmd_ready;
  assign #0.05 dut_mc_rsp_valid = mc_rsp_valid;
  assign #0.05 dut_mc_rsp_tag = mc_rsp_tag;
  assign #0.05 dut_mc_rsp_data = mc_rsp_data;
  assign #0.05 dut_sbus_in_valid = sbus_in_valid;
  assign #0.05 dut_sbus_in_data = sbus_in_data;
  assign #0.05 dut_rring_in_valid = rring_in_valid;
  assign #0.05 dut_rring_in_write = rring_in_write;
  assign #0.05 dut_rring_in_ack = rring_in_ack;
  assign #0.05 dut_rring_in_node = rring_in_node;
  assign #0.05 dut_rring_in_addr = rring_in_addr;
  assign #0.05 dut_rring_in_data = rring_in_data;

  saar_pbm dut (
    .mclk           (mclk),
    .mrst_n         (dut_mrst_n),
    .pclk0          (pclk[0]),
    .pclk1          (pclk[1]),
    .pclk2          (pclk[2]),
    .pclk3          (pclk[3]),
    .prst0_n        (dut_prst0_n),
    .prst1_n        (dut_prst1_n),
    .prst2_n        (dut_prst2_n),
    .prst3_n        (dut_prst3_n),
    .rclk           (rclk),
    .rrst_n         (dut_rrst_n),
    .scan_en        (dut_scan_en),
    .scan_in        (dut_scan_in),
    .scan_out       (scan_out),
    .mac0_rx_tdata  (dut_mac0_rx_tdata),
    .mac0_rx_tkeep  (dut_mac0_rx_tkeep),
    .mac0_rx_tlast  (dut_mac0_rx_tlast),
    .mac0_rx_tuser  (dut_mac0_rx_tuser),
    .mac0_rx_tvalid (dut_mac0_rx_tvalid),
    .mac0_rx_tready (rx_tready[0]),
    .mac0_tx_tdata  (tx_tdata[0]),
    .mac0_tx_tkeep  (tx_tkeep[0]),
    .mac0_tx_tlast  (tx_tlast[0]),
    .mac0_tx_tuser  (tx_tuser[0]),
    .mac0_tx_tvalid (tx_tvalid[0]),
    .mac0_tx_tready (dut_mac0_tx_tready),
    .mac1_rx_tdata  (dut_mac1_rx_tdata),
    .mac1_rx_tkeep  (dut_mac1_rx_tkeep),
    .mac1_rx_tlast  (dut_mac1_rx_tlast),
    .mac1_rx_tuser  (dut_mac1_rx_tuser),
    .mac1_rx_tvalid (dut_mac1_rx_tvalid),
    .mac1_rx_tready (rx_tready[1]),
    .mac1_tx_tdata  (tx_tdata[1]),
    .mac1_tx_tkeep  (tx_tkeep[1]),
    .mac1_tx_tlast  (tx_tlast[1]),
    .mac1_tx_tuser  (tx_tuser[1]),
    .mac1_tx_tvalid (tx_tvalid[1]),
    .mac1_tx_tready (dut_mac1_tx_tready),
    .mac2_rx_tdata  (dut_mac2_rx_tdata),
    .mac2_rx_tkeep  (dut_mac2_rx_tkeep),
    .mac2_rx_tlast  (dut_mac2_rx_tlast),
    .mac2_rx_tuser  (dut_mac2_rx_tuser),
    .mac2_rx_tvalid (dut_mac2_rx_tvalid),
    .mac2_rx_tready (rx_tready[2]),
    .mac2_tx_tdata  (tx_tdata[2]),
    .mac2_tx_tkeep  (tx_tkeep[2]),
    .mac2_tx_tlast  (tx_tlast[2]),
    .mac2_tx_tuser  (tx_tuser[2]),
    .mac2_tx_tvalid (tx_tvalid[2]),
    .mac2_tx_tready (dut_mac2_tx_tready),
    .mac3_rx_tdata  (dut_mac3_rx_tdata),
    .mac3_rx_tkeep  (dut_mac3_rx_tkeep),
    .mac3_rx_tlast  (dut_mac3_rx_tlast),
    .mac3_rx_tuser  (dut_mac3_rx_tuser),
    .mac3_rx_tvalid (dut_mac3_rx_tvalid),
    .mac3_rx_tready (rx_tready[3]),
    .mac3_tx_tdata  (tx_tdata[3]),
    .mac3_tx_tkeep  (tx_tkeep[3]),
    .mac3_tx_tlast  (tx_tlast[3]),
    .mac3_tx_tuser  (tx_tuser[3]),
    .mac3_tx_tvalid (tx_tvalid[3]),
    .mac3_tx_tready (dut_mac3_tx_tready),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd_ready   (dut_mc_cmd_ready),
    .mc_cmd_write   (mc_cmd_write),
    .mc_cmd_addr    (mc_cmd_addr),
    .mc_cmd_tag     (mc_cmd_tag),
    .mc_cmd_wdata   (mc_cmd_wdata),
    .mc_rsp_valid   (dut_mc_rsp_valid),
    .mc_rsp_tag     (dut_mc_rsp_tag),
    .mc_rsp_data    (dut_mc_rsp_data),
    .sbus_in_valid  (dut_sbus_in_valid),
    .sbus_in_data   (dut_sbus_in_data),
    .sbus_out_valid (sbus_out_valid),
    .sbus_out_data  (sbus_out_data),
    .rring_in_valid (dut_rring_in_valid),
    .rring_in_write (dut_rring_in_write),
    .rring_in_ack   (dut_rring_in_ack),
    .rring_in_node  (dut_rring_in_node),
    .rring_in_addr  (dut_rring_in_addr),
    .rring_in_data  (dut_rring_in_data),
    .rring_out_valid(rring_out_valid),
    .rring_out_write(rring_out_write),
    .rring_out_ack  (rring_out_ack),
    .rring_out_node (rring_out_node),
    .rring_out_addr (rring_out_addr),
    .rring_out_data (rring_out_data)
  );

  // MAC models
  for (genvar p = 0; p < 4; p++) begin : g_mac
    pbm_mac_source #(.PORT(p)) u_source (
      .pclk   (pclk[p]),
      .prst_n (dut_prst_n[p]),
      .tdata  (rx_tdata[p]),
      .tkeep  (rx_tkeep[p]),
      .tlast  (rx_tlast[p]),
      .tuser  (rx_tuser[p]),
      .tvalid (rx_tvalid[p]),
      .tready (rx_tready[p])
    );

    pbm_mac_sink #(.PORT(p)) u_sink (
      .pclk   (pclk[p]),
      .prst_n (dut_prst_n[p]),
      .tdata  (tx_tdata[p]),
      .tkeep  (tx_tkeep[p]),
      .tlast  (tx_tlast[p]),
      .tuser  (tx_tuser[p]),
      .tvalid (tx_tvalid[p]),
      .tready (tx_tready[p])
    );
  end

  // memory controller model
  pbm_mem_model u_memory (
    .mclk      (mclk),
    .mrst_n    (dut_mrst_n),
    .cmd_valid (mc_cmd_valid),
    .cmd_ready (mc_cmd_ready),
    .cmd_write (mc_cmd_write),
    .cmd_addr  (mc_cmd_addr),
    .cmd_tag   (mc_cmd_tag),
    .cmd_wdata (mc_cmd_wdata),
    .rsp_valid (mc_rsp_valid),
    .rsp_tag   (mc_rsp_tag),
    .rsp_data  (mc_rsp_data)
  );

  // generate clocks
  initial begin
    real period;
    period = 1.0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    mclk_half = period / 2.0;
    pclk_half[0] = 2.4824 / 2.0;
    pclk_half[1] = 2.4800 / 2.0;
    pclk_half[2] = 2.4790 / 2.0;
    pclk_half[3] = 2.4810 / 2.0;
    rclk_half = 5.0;
    mclk = 0;
    forever #(mclk_half) mclk = ~mclk;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pclk
    initial begin
      pclk[p] = 0;
      #(0.13 + 0.61 * p);
      forever #(pclk_half[p]) pclk[p] = ~pclk[p];
    end
  end

  initial begin
    rclk = 0;
    #(0.37);
    forever #(rclk_half) rclk = ~rclk;
  end

  task automatic wait_pclk(input int port);
    case (port)
      0: @(posedge pclk[0]);
      1: @(posedge pclk[1]);
      2: @(posedge pclk[2]);
      default: @(posedge pclk[3]);
    endcase
  endtask

  task automatic wait_pclk_fall(input int port);
    case (port)
      0: @(negedge pclk[0]);
      1: @(negedge pclk[1]);
      2: @(negedge pclk[2]);
      default: @(negedge pclk[3]);
    endcase
  endtask

  task automatic wait_sources(input real timeout_ns);
    real start = $realtime;
    while (!sources_idle() && $realtime - start < timeout_ns)
      #(20.0);
    if (!sources_idle())
      fail("sources still busy after the time allowed");
  endtask

  task automatic wait_mclk(input int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  // stream bus source and checker
  int sbus_valid_pct;
  bit sbus_hold_valid [2];
  logic [255:0] sbus_hold_data [2];
  longint sbus_cycles;
  longint sbus_checked;
  longint sbus_checked_in_reset;
  longint sbus_sequence;

  always @(posedge mclk) begin
    if (sbus_cycles >= 3) begin
      if (sbus_out_valid !== sbus_hold_valid[1])
        fail($sformatf("sbus_out_valid is %b, sbus_in_valid two cycles earlier was %b", sbus_out_valid,
                       sbus_hold_valid[1]));
      else if (sbus_hold_valid[1] && sbus_out_data !== sbus_hold_data[1])
        fail("sbus_out_data differs from sbus_in_data two cycles earlier");
      else if (sbus_hold_valid[1]) begin
        sbus_checked++;
        if (!mrst_n)
          sbus_checked_in_reset++;
      end
    end
    sbus_hold_valid[1] = sbus_hold_valid[0];
    sbus_hold_data[1] = sbus_hold_data[0];
    sbus_hold_valid[0] = sbus_in_valid;
    sbus_hold_data[0] = sbus_in_data;
    sbus_cycles++;
    if ($urandom_range(99, 0) < sbus_valid_pct) begin
      sbus_sequence++;
      sbus_in_valid <= 1;
      sbus_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(sbus_sequence >> 32),
                       32'(sbus_sequence)};
    end else begin
      sbus_in_valid <= 0;
      sbus_in_data <= {8{$urandom}};
    end
  end

  // register ring master
  bit ring_expect;
  bit ring_got;
  bit ring_reset_seen;
  logic ring_got_write;
  logic ring_got_ack;
  logic [2:0] ring_got_node;
  logic [7:0] ring_got_addr;
  logic [31:0] ring_got_data;

  always @(posedge rclk) begin
    if (!dut_rrst_n) begin
      if (ring_reset_seen && rring_out_valid)
        fail("rring_out_valid high while rrst_n is asserted");
      ring_reset_seen = 1;
    end else begin
      ring_reset_seen = 0;
      if (rring_out_valid) begin
        if (!ring_expect) begin
          fail($sformatf("unexpected ring frame: node %0d addr %0d ack %0d", rring_out_node, rring_out_addr,
                         rring_out_ack));
        end else begin
          ring_got = 1;
          ring_expect = 0;
          ring_got_write = rring_out_write;
          ring_got_ack = rring_out_ack;
          ring_got_node = rring_out_node;
          ring_got_addr = rring_out_addr;
          ring_got_data = rring_out_data;
        end
      end
    end
  end

  // drive one frame on the next rclk edge
  task automatic ring_send(input int node, input bit write, input bit ack, input int addr, input bit [31:0] data);
    @(posedge rclk);
    rring_in_valid <= 1;
    rring_in_write <= write;
    rring_in_ack <= ack;
    rring_in_node <= 3'(node);
    rring_in_addr <= 8'(addr);
    rring_in_data <= data;
    ring_got = 0;
    ring_expect = 1;
    @(posedge rclk);
    rring_in_valid <= 0;
  endtask

  task automatic ring_wait(output bit ok);
    int cycles = 0;
    while (!ring_got && cycles < 200) begin
      @(posedge rclk);
      cycles++;
    end
    ok = ring_got;
    if (!ok) begin
      fail("register ring frame did not return within 200 rclk cycles");
      ring_expect = 0;
    end
  endtask

  task automatic ring_access(input int node, input bit write, input int addr, input bit [31:0] wdata,
                             output bit [31:0] rdata);
    bit ok;
    ring_send(node, write, 0, addr, wdata);
    ring_wait(ok);
    rdata = ring_got_data;
    if (ok) begin
      if (!ring_got_ack || ring_got_write != write || ring_got_addr != 8'(addr))
        fail($sformatf("ring frame to node %0d addr %0d came back as ack %0d write %0d addr %0d", node, addr,
                       ring_got_ack, ring_got_write, ring_got_addr));
      if (write && ring_got_data != wdata)
        fail($sformatf("ring write to node %0d addr %0d came back with data %h, not %h", node, addr, ring_got_data,
                       wdata));
    end
  endtask

  // A read frame carries a pattern in its data field, which a node must ignore.
  task automatic ring_read(input int node, input int addr, output bit [31:0] data);
    ring_access(node, 0, addr, 32'h0f0f_0f0f, data);
  endtask

  task automatic ring_write(input int node, input int addr, input bit [31:0] data);
    bit [31:0] echo;
    ring_access(node, 1, addr, data, echo);
  endtask

  task automatic check_reg(input int node, input int addr, input string name, input bit [31:0] expected);
    bit [31:0] data;
    ring_read(node, addr, data);
    if (data != expected)
      fail($sformatf("node %0d %s (addr %0d) reads %0d (%h), expected %0d (%h)", node, name, addr, data, data,
                     expected, expected));
    else
      $display("node %0d %s = %0d", node, name, data);
  endtask

  // reset pulses at the minimum lengths
  task automatic pulse_mrst();
    @(posedge mclk);
    mrst_n <= 0;
    on_mrst_assert();
    $display("t=%0.1f ns: mrst_n asserted for 32 mclk cycles", $realtime);
    repeat (32) @(posedge mclk);
    mrst_n <= 1;
    on_mrst_release();
  endtask

  task automatic pulse_prst(input int port);
    wait_pclk(port);
    prst_n[port] <= 0;
    on_prst_assert(port);
    $display("t=%0.1f ns: prst%0d_n asserted for 16 pclk cycles", $realtime, port);
    repeat (15) wait_pclk(port);

    // Let the source offer a beat in the last reset cycle, so it is seen in the first cycle after.
    wait_pclk_fall(port);
    prst_releasing[port] = 1;
    wait_pclk(port);
    prst_n[port] <= 1;
    on_prst_release(port);
    wait_pclk_fall(port);
    prst_releasing[port] = 0;
  endtask

  task automatic pulse_rrst();
    @(posedge rclk);
    rrst_n <= 0;
    ring_expect = 0;
    $display("t=%0.1f ns: rrst_n asserted for 8 rclk cycles", $realtime);
    repeat (8) @(posedge rclk);
    rrst_n <= 1;
  endtask

  // rrst_n in the middle of an access, then an access in the first cycle after it
  task automatic ring_reset_during_access(input int node, input int delay);
    bit ok;
    bit [31:0] data;
    ring_send(node, 0, 0, 0, 32'h0);
    repeat (delay) @(posedge rclk);
    rrst_n <= 0;
    ring_expect = 0;
    $display("t=%0.1f ns: rrst_n asserted %0d rclk cycles into a read of node %0d", $realtime, delay + 1, node);
    repeat (8) @(posedge rclk);
    rrst_n <= 1;
    rring_in_valid <= 1;
    rring_in_write <= 0;
    rring_in_ack <= 0;
    rring_in_node <= 3'd4;
    rring_in_addr <= 8'd0;
    rring_in_data <= 32'h0;
    ring_got = 0;
    ring_expect = 1;
    @(posedge rclk);
    rring_in_valid <= 0;
    ring_wait(ok);
    if (ok && (!ring_got_ack || ring_got_data != 32'h5042_4d54))
      fail($sformatf("first ring read after rrst_n returned ack %0d data %h", ring_got_ack, ring_got_data));
  endtask

  // power-up reset
  task automatic power_up();
    #(100.0);
    fork_done_0 = 0;
    fork
      begin
        @(posedge mclk);
        mrst_n <= 1;
        fork_done_0++;
      end
      begin
        @(posedge rclk);
        rrst_n <= 1;
        fork_done_0++;
      end
      begin
        wait_pclk(0);
        prst_n[0] <= 1;
        fork_done_0++;
      end
      begin
        wait_pclk(1);
        prst_n[1] <= 1;
        fork_done_0++;
      end
      begin
        wait_pclk(2);
        prst_n[2] <= 1;
        fork_done_0++;
      end
      begin
        wait_pclk(3);
        prst_n[3] <= 1;
        fork_done_0++;
      end
    join_none
    wait (fork_done_0 == 6);
  endtask

  // traffic profiles
  task automatic set_lengths(input int min_len, input int max_len, input int step);
    for (int p = 0; p < 4; p++) begin
      gen_len_min[p] = min_len;
      gen_len_max[p] = max_len;
      gen_len_step[p] = step;
    end
  endtask

  task automatic set_generators(input bit on);
    for (int p = 0; p < 4; p++)
      gen_on[p] = on;
  endtask

  task automatic flows_unicast();
    clear_flows();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++)
        void'(add_flow(p, 32'h1 << (8 * (k % 4) + (p + k) % 8)));
  endtask

  task automatic flows_all_ports();
    clear_flows();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++) begin
        bit [7:0] queue_bit = 8'h1 << ((2 * p + k) % 8);
        void'(add_flow(p, {4{queue_bit}}));
      end
  endtask

  task automatic flows_every_queue();
    clear_flows();
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 8; q++)
        void'(add_flow(p, 32'h0101_0101 << q));
  endtask

  task automatic flows_mixed();
    clear_flows();
    for (int p = 0; p < 4; p++) begin
      void'(add_flow(p, 32'h1 << (8 * ((p + 1) % 4) + p)));
      void'(add_flow(p, 32'h1 << (8 * ((p + 2) % 4) + 4)));
      void'(add_flow(p, (32'h1 << (8 * p + 2)) | (32'h1 << (8 * ((p + 3) % 4) + 5))));
      void'(add_flow(p, {4{8'h1 << (p + 4)}}));
      void'(add_flow(p, 32'h3 << (8 * ((p + 1) % 4) + 6)));
      void'(add_flow(p, 32'h0101_0001 << p));
    end
  endtask

  // line rate over a window
  longint rate_beats [4];
  longint rate_cycles [4];
  longint rate_waits [4];

  task automatic rate_start();
    for (int p = 0; p < 4; p++) begin
      rate_beats[p] = src_beats[p];
      rate_cycles[p] = src_cycles[p];
      rate_waits[p] = src_wait_cycles[p];
    end
  endtask

  // share of pclk cycles in which the MAC offered a beat that was not taken
  task automatic wait_check(input int port, input real bound, input string what);
    longint beats = src_beats[port] - rate_beats[port];
    longint waits = src_wait_cycles[port] - rate_waits[port];
    longint cycles = src_cycles[port] - rate_cycles[port];
    real share = (cycles > 0) ? real'(waits) / real'(cycles) : 1.0;
    $display("%s: port %0d accepted %0d beats and held back %0d in %0d pclk cycles (%0.2f%%, bound %0.1f%%)", what,
             port, beats, waits, cycles, 100.0 * share, 100.0 * bound);
    if (share > bound)
      fail($sformatf("%s: mac%0d_rx held back the MAC in %0.2f%% of pclk cycles", what, port, 100.0 * share));
  endtask

  task automatic rate_check(input int port, input real bound, input string what);
    longint beats = src_beats[port] - rate_beats[port];
    longint cycles = src_cycles[port] - rate_cycles[port];
    real duty = (cycles > 0) ? real'(beats) / real'(cycles) : 0.0;
    $display("%s: port %0d accepted %0d beats in %0d pclk cycles (%0.2f%%, bound %0.0f%%)", what, port, beats, cycles,
             100.0 * duty, 100.0 * bound);
    if (duty < bound)
      fail($sformatf("%s: mac%0d_rx below line rate, %0.2f%% of pclk cycles", what, port, 100.0 * duty));
  endtask

  // drain and final checks
  function automatic longint progress_count();
    longint count = 0;
    for (int p = 0; p < 4; p++)
      count += src_beats[p] + sink_bundles[p];
    return count;
  endfunction

  task automatic drain(input real timeout_ns);
    real start = $realtime;
    real last_change;
    longint last_count;
    bit [31:0] used;
    bit [31:0] fill;
    int tries;
    set_generators(0);
    for (int p = 0; p < 4; p++)
      sink_hold[p] = 0;
    $display("t=%0.1f ns: traffic stopped, draining", $realtime);

    // wait for delivery, giving up after 3 us without progress
    last_change = $realtime;
    last_count = progress_count();
    while ((!sources_idle() || missing_copies() > 0) && $realtime - start < timeout_ns &&
           $realtime - last_change < 3000.0) begin
      #(100.0);
      if (progress_count() != last_count) begin
        last_count = progress_count();
        last_change = $realtime;
      end
    end
    if (!sources_idle())
      fail("sources still busy at the end of the run");
    if (missing_copies() > 0)
      report_missing();
    $display("t=%0.1f ns: %0d bundles sent, all required copies %s", $realtime, bundle_count,
             missing_copies() == 0 ? "delivered" : "NOT delivered");

    // poll descriptor count
    tries = 0;
    used = 32'hffff_ffff;
    while (used != 0 && tries < 20) begin
      ring_read(4, 7, used);
      if (used != 0)
        #(100.0);
      tries++;
    end
    if (used != 0)
      fail($sformatf("DESC_USED stays at %0d after traffic stopped", used));
    else
      $display("t=%0.1f ns: DESC_USED = 0", $realtime);
    for (int p = 0; p < 4; p++) begin
      ring_read(p, 5, fill);
      if (fill != 0)
        fail($sformatf("QUEUE_FILL of port %0d is %0d after traffic stopped", p, fill));
    end
    ring_read(4, 8, used);
    if (used != 0)
      fail($sformatf("SLOTS_USED stays at %0d after traffic stopped", used));
    #(100.0);
    for (int p = 0; p < 4; p++)
      if (sink_open[p])
        fail($sformatf("mac%0d_tx left a bundle open", p));
  endtask

  // counters against the bench's counts, for runs without a reset after power-up
  task automatic check_counters();
    for (int node = 0; node < 4; node++) begin
      check_reg(node, 2, "RX_BUNDLES", src_bundles_done[node]);
      check_reg(node, 4, "TX_BUNDLES", sink_bundles[node]);
    end
    check_reg(4, 3, "WRITES", mc_writes);
    check_reg(4, 4, "READS", mc_reads);
    check_reg(4, 5, "JOINS", sink_bursts_total - mc_reads);
    check_reg(4, 6, "DROPS", dropped_bundles());
  endtask

  // progress
  always @(posedge mclk) begin
    if (mc_cycle > 0 && mc_cycle % 2500 == 0) begin
      int copies;
      copies = 0;
      for (int p = 0; p < 4; p++)
        copies += sink_bundles[p];
      $display("progress %s t=%0.0f ns: %0d bundles sent, %0d copies delivered, %0d commands accepted", test_name,
               $realtime, bundle_count, copies, mc_commands_total);
    end
  end

  // watchdog
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(100.0);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Count accepted commands in consecutive windows of 10,000 mclk cycles and keep the fewest
  // The target holds in every window, so the figure is the worst window, unrounded.
  task automatic command_windows(input int windows, output longint worst);
    longint first;
    longint count;
    worst = -1;
    for (int w = 0; w < windows; w++) begin
      first = mc_commands_total;
      wait_mclk(10000);
      count = mc_commands_total - first;
      $display("t=%0.1f ns: window %0d closes, %0d commands accepted in 10000 mclk cycles", $realtime, w, count);
      if (worst < 0 || count < worst)
        worst = count;
    end
  endtask

  // run: workload
  task automatic run_workload();
    longint worst;
    int windows = 2;
    void'($value$plusargs("windows=%d", windows));
    watchdog_ns = 40000.0 + 16000.0 * windows;
    flows_unicast();
    set_lengths(2048, 2048, 64);
    mc_lat_min = 8;
    mc_lat_max = 40;
    set_generators(1);
    wait_mclk(6000);
    rate_start();
    $display("t=%0.1f ns: measurement windows open", $realtime);
    command_windows(windows, worst);
    for (int p = 0; p < 4; p++)
      rate_check(p, 0.0, "workload");
    $display("FIGURE bursts_per_kcycle %0.1f", real'(worst) / 10.0);

    // Egress gets only the reads left after line-rate writes, so each window leaves a backlog of about
    // 6,000 cycles of reads.
    drain(20000.0 + 6000.0 * windows);
    check_counters();
  endtask

  // run: workload_short
  // The saturated unicast workload with 64-byte bundles, so each bundle is one burst and its bank is the low bits
  // of its descriptor index. A single idle cycle in any window is a miss, so twelve windows are run.
  task automatic run_workload_short();
    longint worst;
    int windows = 12;
    void'($value$plusargs("windows=%d", windows));
    watchdog_ns = 40000.0 + 10000.0 * windows;
    flows_unicast();
    set_lengths(64, 64, 64);
    mc_lat_min = 8;
    mc_lat_max = 40;
    set_generators(1);
    wait_mclk(6000);
    $display("t=%0.1f ns: measurement windows open", $realtime);
    command_windows(windows, worst);
    $display("FIGURE short_bursts_per_kcycle %0.1f", real'(worst) / 10.0);
    if (worst < 10000)
      fail($sformatf("workload_short: a window accepted %0d commands in 10000 mclk cycles", worst));
    drain(20000.0);
    check_counters();
  endtask

  // copies that a port still owes for bundles that have fully arrived
  function automatic int port_backlog(input int port);
    int count = 0;
    for (int id = 0; id < bundle_count; id++)
      if (b_last_done[id] && b_recv[id][port] < b_expect[id][port])
        count += b_expect[id][port] - b_recv[id][port];
    return count;
  endfunction

  // Transmit beats per pclk cycle of each port over a window in which every port keeps a backlog, against the
  // MAC's rate of one beat per pclk cycle. Gives the lowest port's figure. The port named slow (none if -1) has a
  // MAC that holds tready low at times: its figure is shown and its backlog checked, and the bound is not applied
  // to it.
  task automatic egress_rate(input int cycles, input real bound, input string what, input int slow, output int worst);
    longint beats [4];
    longint pclk_cycles [4];
    int least [4];
    worst = 1000;
    for (int p = 0; p < 4; p++) begin
      beats[p] = sink_beats[p];
      pclk_cycles[p] = sink_cycles[p];
      least[p] = port_backlog(p);
    end
    for (int step = 0; step < cycles / 20; step++) begin
      wait_mclk(20);
      for (int p = 0; p < 4; p++)
        if (port_backlog(p) < least[p])
          least[p] = port_backlog(p);
    end
    for (int p = 0; p < 4; p++) begin
      int rate;
      beats[p] = sink_beats[p] - beats[p];
      pclk_cycles[p] = sink_cycles[p] - pclk_cycles[p];
      rate = int'((1000 * beats[p] + pclk_cycles[p] / 2) / pclk_cycles[p]);
      $display("%s: port %0d sent %0d beats in %0d pclk cycles (%0d per 1000), at least %0d bundles waiting", what, p,
               beats[p], pclk_cycles[p], rate, least[p]);
      if (least[p] < 4)
        fail($sformatf("%s: port %0d ran down to %0d waiting bundles in the window", what, p, least[p]));
      if (p == slow)
        continue;
      if (real'(rate) < 1000.0 * bound)
        fail($sformatf("%s: mac%0d_tx sent %0d beats per 1000 pclk cycles, below %0.0f", what, p, rate,
                       1000.0 * bound));
      if (rate < worst)
        worst = rate;
    end
  endtask

  // Reads per 1000 written bursts since the given counts, over traffic that has drained
  function automatic int reads_per_kburst(input string what, input longint reads_before, input longint writes_before);
    longint reads = mc_reads_total - reads_before;
    longint writes = mc_writes_total - writes_before;
    $display("%s: %0d bursts written, %0d bursts read", what, writes, reads);
    if (writes == 0) begin
      fail($sformatf("%s: no bursts written", what));
      return 0;
    end
    if (reads > writes)
      fail($sformatf("%s: %0d reads for %0d written bursts", what, reads, writes));
    return int'((reads * 1000 + writes - 1) / writes);
  endfunction

  // One flow from the first ingress ports to queue 3 of every port
  // Every bundle of a flow goes to all four egress ports, which must read each burst once and keep line rate
  // from backlogs of about 250 bundles. Bundles longer than a burst whose last burst is short leave the egress
  // FIFO faster than whole bursts do.
  task automatic one_flow_backlog(input int sources, input int len_min, input int len_max, input int fill,
                                  output int rate, output int reads);
    longint reads_before = mc_reads_total;
    longint writes_before = mc_writes_total;
    string what = $sformatf("one_flow %0d sources %0d-%0d bytes", sources, len_min, len_max);
    clear_flows();
    for (int p = 0; p < sources; p++) begin
      void'(add_flow(p, 32'h0808_0808));
      gen_len_min[p] = len_min;
      gen_len_max[p] = len_max;
      gen_len_step[p] = 1;
      gen_on[p] = 1;
    end
    $display("t=%0.1f ns: %s to queue 3 of every port", $realtime, what);
    wait_mclk(fill);
    egress_rate(6000, 0.99, what, -1, rate);
    drain(30000.0);
    reads = reads_per_kburst(what, reads_before, writes_before);
  endtask

  // run: multicast, third part
  // From idle, ingress ports 0 and 1 send one flow of 65 to 96-byte bundles at line rate to one queue of every
  // port, while one egress MAC takes a beat in 97% of its pclk cycles (AXI4-Stream lets a MAC hold tready low in
  // any cycle). The slow port falls behind the others and reads its own copies. The other three must keep the
  // egress target from their backlogs. Each egress port is the slow one in turn, each time on another queue.
  task automatic run_slow_mac();
    int rate;
    int worst_rate = 1000;
    watchdog_ns += 4 * 45000.0;
    mc_lat_min = 8;
    mc_lat_max = 40;
    for (int slow = 0; slow < 4; slow++) begin
      string what = $sformatf("slow_mac port %0d slow", slow);
      clear_flows();
      for (int p = 0; p < 2; p++) begin
        void'(add_flow(p, 32'h0101_0101 << (7 - 2 * slow)));
        gen_len_min[p] = 65;
        gen_len_max[p] = 96;
        gen_len_step[p] = 1;
      end
      sink_ready_pct[slow] = 97;
      $display("t=%0.1f ns: %s, 65 to 96-byte bundles from ports 0 and 1 to queue %0d of every port", $realtime,
               what, 7 - 2 * slow);
      for (int p = 0; p < 2; p++)
        gen_on[p] = 1;
      wait_mclk(4000);
      egress_rate(6000, 0.99, what, slow, rate);
      worst_rate = (rate < worst_rate) ? rate : worst_rate;
      gen_on[0] = 0;
      gen_on[1] = 0;
      wait_sources(5000.0);
      sink_ready_pct[slow] = 100;
      drain(30000.0);
    end
    $display("FIGURE slow_mac_beats_per_kpclk %0d", worst_rate);
    check_counters();
  endtask

  // run: multicast
  // Every ingress port sends at line rate to all four ports, each bundle to one queue drawn afresh, so the ports
  // build their backlogs while their queues are still sparse. Then one flow of mixed lengths from three ingress
  // ports, and one of 65 to 96-byte bundles from two and then from three. The figures are the worst of the phases.
  task automatic run_multicast();
    int least;
    int waited;
    int rate;
    int worst_rate;
    int reads;
    int worst_reads;
    watchdog_ns = 160000.0;
    flows_every_queue();
    set_lengths(64, 1472, 64);
    mc_lat_min = 8;
    mc_lat_max = 40;
    set_generators(1);

    // wait for a backlog at every port
    least = 0;
    waited = 0;
    while ((least < 4 || waited < 500) && waited < 4000) begin
      wait_mclk(20);
      waited += 20;
      least = port_backlog(0);
      for (int p = 1; p < 4; p++)
        if (port_backlog(p) < least)
          least = port_backlog(p);
    end
    $display("t=%0.1f ns: every port has at least %0d bundles waiting after %0d cycles", $realtime, least, waited);
    egress_rate(4000, 0.99, "egress", -1, worst_rate);
    drain(20000.0);
    worst_reads = reads_per_kburst("multicast", 0, 0);

    one_flow_backlog(3, 64, 1500, 8000, rate, reads);
    worst_rate = (rate < worst_rate) ? rate : worst_rate;
    worst_reads = (reads > worst_reads) ? reads : worst_reads;
    one_flow_backlog(2, 65, 96, 4000, rate, reads);
    worst_rate = (rate < worst_rate) ? rate : worst_rate;
    worst_reads = (reads > worst_reads) ? reads : worst_reads;
    one_flow_backlog(3, 65, 96, 4000, rate, reads);
    worst_rate = (rate < worst_rate) ? rate : worst_rate;
    worst_reads = (reads > worst_reads) ? reads : worst_reads;

    $display("FIGURE egress_beats_per_kpclk %0d", worst_rate);
    multicast_worst_reads = worst_reads;
    check_counters();
  endtask

  // run: multicast, second part
  // From idle, the four ports send at line rate for 3,000 mclk cycles, each bundle to one queue drawn afresh, and
  // the traffic drains, four times over. An enqueue that lands between two ports' pops must not send them
  // different bundles, which would then be read twice.
  task automatic run_multicast_episodes();
    int episodes = 4;
    longint reads;
    longint writes;
    void'($value$plusargs("episodes=%d", episodes));
    watchdog_ns += 15000.0 * episodes;
    flows_every_queue();
    set_lengths(64, 1536, 64);
    for (int e = 0; e < episodes; e++) begin
      reads = mc_reads_total;
      writes = mc_writes_total;
      $display("t=%0.1f ns: multicast episode %0d from idle", $realtime, e);
      set_generators(1);
      wait_mclk(3000);
      drain(20000.0);
      reads = mc_reads_total - reads;
      writes = mc_writes_total - writes;
      $display("multicast: episode %0d, %0d bursts written, %0d read (%0d per 1000)", e, writes, reads,
               (reads * 1000 + writes - 1) / writes);
      if (reads > writes)
        fail($sformatf("multicast: episode %0d read %0d bursts for %0d written", e, reads, writes));
      if (writes > 0 && (reads * 1000 + writes - 1) / writes > multicast_worst_reads)
        multicast_worst_reads = int'((reads * 1000 + writes - 1) / writes);
    end

    // print the worst phase or episode, rounded up, so that one extra read shows
    $display("FIGURE reads_per_kburst %0d", multicast_worst_reads);
    check_counters();
  endtask

  // run: join_offsets
  task automatic run_join_offsets();
    int shared_flow;
    int prefix_flow;
    clear_flows();
    shared_flow = add_flow(0, 32'h0001_0100);
    prefix_flow = add_flow(1, 32'h0001_0000);
    sink_hold[1] = 1;
    sink_hold[2] = 1;

    // queue a prefix at port 2 so its heads of the shared bundle are paced by its own egress
    push_directed(1, prefix_flow, 3840, KIND_GOOD);
    wait_sources(5000.0);
    #(200.0);
    push_directed(0, shared_flow, 1024, KIND_GOOD);
    wait_sources(5000.0);
    for (int k = 0; k <= 20; k++) begin
      int id;
      real start;
      #(300.0);
      id = bundle_count - 1;
      if (k < 20)
        push_directed(1, prefix_flow, 3840, KIND_GOOD);

      // start port 2 first, port 1 k cycles later
      @(posedge mclk);
      sink_hold[2] = 0;
      wait_mclk(k);
      sink_hold[1] = 0;
      $display("t=%0.1f ns: offset %0d cycles, bundle %0d", $realtime, k, id);
      start = $realtime;
      while ((b_recv[id][1] < 1 || b_recv[id][2] < 1) && $realtime - start < 5000.0)
        #(5.0);
      if (b_recv[id][1] < 1 || b_recv[id][2] < 1)
        fail($sformatf("join_offsets: bundle %0d not delivered to ports 1 and 2 at offset %0d", id, k));
      sink_hold[1] = 1;
      sink_hold[2] = 1;
      if (k < 20) begin
        wait_sources(5000.0);
        #(200.0);
        push_directed(0, shared_flow, 1024, KIND_GOOD);
        wait_sources(5000.0);
      end
    end
    drain(20000.0);
    check_counters();
  endtask

  // run: drops
  task automatic run_drops();
    real start_ns;
    int pair;
    int other [4];
    clear_flows();
    pair = add_flow(0, 32'h0000_0201);
    for (int p = 1; p < 4; p++)
      other[p] = add_flow(p, 32'h0100_0000 >> (8 * (p - 1)) | 32'h1 << (8 * p + 3));

    // directed bundles at line rate
    push_directed(0, pair, 47 * 32, KIND_TUSER);
    push_directed(0, pair, 256, KIND_GOOD);
    push_directed(0, pair, 512, KIND_ZERO_MASK);
    push_directed(0, pair, 65, KIND_GOOD);
    push_directed(0, pair, 16448, KIND_OVERSIZE);
    push_directed(0, pair, 1000, KIND_GOOD);
    push_directed(0, pair, 65, KIND_GOOD);
    push_directed(1, other[1], 320, KIND_KEEP_MID);
    push_directed(1, other[1], 65, KIND_GOOD);
    push_directed(1, other[1], 100, KIND_KEEP_LAST);
    push_directed(1, other[1], 97, KIND_GOOD);
    push_directed(2, other[2], 96, KIND_KEEP_ZERO);
    push_directed(2, other[2], 640, KIND_GOOD);
    push_directed(2, other[2], 500, KIND_LENGTH);
    push_directed(2, other[2], 33, KIND_GOOD);
    push_directed(3, other[3], 47 * 32, KIND_TUSER);
    push_directed(3, other[3], 64, KIND_GOOD);
    push_directed(3, other[3], 16384, KIND_GOOD);
    push_directed(3, other[3], 31, KIND_GOOD);
    wait_sources(10000.0);
    start_ns = $realtime;
    while (missing_copies() > 0 && $realtime - start_ns < 10000.0)
      #(100.0);
    $display("t=%0.1f ns: directed bundles delivered, dropped 64-byte bundles follow", $realtime);

    // 64-byte bundles at line rate on all ports, dropped for a zero mask, then for tuser with queues on every port
    set_lengths(64, 64, 64);
    for (int variant = 0; variant < 2; variant++) begin
      clear_flows();
      for (int p = 0; p < 4; p++) begin
        void'(add_flow(p, (variant == 0) ? 32'h0 : 32'h0f07_0301 << p));
        gen_kind[p] = (variant == 0) ? KIND_GOOD : KIND_TUSER;
      end
      set_generators(1);
      wait_mclk(300);
      rate_start();
      wait_mclk(2500);
      for (int p = 0; p < 4; p++)
        rate_check(p, 0.99, (variant == 0) ? "drops, zero mask" : "drops, tuser");
      set_generators(0);
      wait_sources(5000.0);
    end
    for (int p = 0; p < 4; p++)
      gen_kind[p] = KIND_GOOD;

    // Fill every port's 256 queue entries with its MAC held, which needs each port's credits back in full.
    clear_flows();
    for (int p = 0; p < 4; p++) begin
      void'(add_flow(p, 32'h0101_0101));
      sink_hold[p] = 1;
    end
    set_generators(1);
    wait_mclk(1000);
    for (int p = 0; p < 4; p++) begin
      bit [31:0] fill;
      ring_read(p, 5, fill);
      $display("t=%0.1f ns: port %0d QUEUE_FILL = %0d with its MAC held", $realtime, p, fill);
      if (fill != 256)
        fail($sformatf("drops: QUEUE_FILL of port %0d is %0d with its MAC held, expected 256", p, fill));
    end
    set_generators(0);
    for (int p = 0; p < 4; p++)
      sink_hold[p] = 0;
    wait_sources(5000.0);
    $display("t=%0.1f ns: line-rate drops and queue fill done, normal traffic follows", $realtime);

    // normal traffic with MAC and controller backpressure
    flows_mixed();
    set_lengths(40, 1500, 1);
    for (int p = 0; p < 4; p++) begin
      sink_ready_pct[p] = 80;
      gen_gap_pct[p] = 10;
    end
    mc_ready_pct = 90;
    set_generators(1);
    wait_mclk(2500);
    drain(20000.0);
    check_counters();
  endtask

  // 64-byte bundles from every port to one queue of every port for 200 cycles, then until all are delivered
  task automatic small_multicast_one_queue(input int queue);
    int most [4];
    real start_ns;
    clear_flows();
    for (int p = 0; p < 4; p++) begin
      void'(add_flow(p, {4{8'h1 << queue}}));
      gen_len_min[p] = 64;
      gen_len_max[p] = 64;
      most[p] = 0;
    end
    set_generators(1);
    for (int step = 0; step < 10; step++) begin
      wait_mclk(20);
      for (int p = 0; p < 4; p++)
        if (port_backlog(p) > most[p])
          most[p] = port_backlog(p);
    end
    set_generators(0);
    wait_sources(5000.0);
    start_ns = $realtime;
    while (missing_copies() > 0 && $realtime - start_ns < 10000.0)
      #(100.0);
    for (int p = 0; p < 4; p++) begin
      $display("small_multicast: port %0d had up to %0d bundles waiting, all for queue %0d", p, most[p], queue);
      if (most[p] < 8)
        fail($sformatf("small_multicast: port %0d had only up to %0d bundles waiting for queue %0d", p, most[p],
                       queue));
    end
  endtask

  // run: small_multicast
  task automatic run_small_multicast();
    int flow;
    clear_flows();
    flow = add_flow(0, 32'h0808_0808);
    gen_len_min[0] = 64;
    gen_len_max[0] = 64;
    gen_on[0] = 1;
    wait_mclk(1500);
    rate_start();
    wait_mclk(4000);
    rate_check(0, 0.99, "small_multicast");
    gen_on[0] = 0;
    wait_sources(5000.0);

    // send from every port to queue 5 of every port
    // Each egress port gets four times what its MAC takes, all in one queue, so that queue alone builds a backlog
    // while its egress runs and is popped back to back.
    $display("t=%0.1f ns: 64-byte bundles from all ports to queue 5 of every port", $realtime);
    small_multicast_one_queue(5);

    // short bundles from every port
    $display("t=%0.1f ns: short bundles from all ports", $realtime);
    flows_mixed();
    set_lengths(64, 256, 64);
    set_generators(1);
    wait_mclk(2000);
    drain(20000.0);
    check_counters();
  endtask

  // run: small_multicast, second part
  // 64-byte bundles at line rate from port 0 to a queue of every port, with the egress MACs held until each queue
  // is about 100 bundles deep. Releases then come for the oldest bundles, which the reference-count cache no
  // longer holds, while ingress goes on at line rate.
  task automatic run_release_backlog();
    int flow;
    int start_bundles [4];
    real start_ns;
    real window_ns;
    real rate;
    clear_flows();
    flow = add_flow(0, 32'h0101_0101);
    gen_len_min[0] = 64;
    gen_len_max[0] = 64;
    for (int p = 0; p < 4; p++)
      sink_hold[p] = 1;
    gen_on[0] = 1;
    wait_mclk(600);
    for (int p = 0; p < 4; p++) begin
      sink_hold[p] = 0;
      wait_mclk(20);
    end
    wait_mclk(300);
    rate_start();
    for (int p = 0; p < 4; p++)
      start_bundles[p] = sink_bundles[p];
    start_ns = $realtime;
    wait_mclk(3000);
    window_ns = $realtime - start_ns;
    rate_check(0, 0.95, "release_backlog");
    for (int p = 0; p < 4; p++) begin
      rate = real'(sink_bundles[p] - start_bundles[p]) * 2.0 * 2.4824 / window_ns;
      $display("release_backlog: port %0d delivered %0d bundles, %0.2f%% of line rate", p,
               sink_bundles[p] - start_bundles[p], 100.0 * rate);
      if (rate < 0.95)
        fail($sformatf("release_backlog: mac%0d_tx below line rate, %0.2f%%", p, 100.0 * rate));
    end
    gen_on[0] = 0;
    drain(20000.0);
    check_counters();
  endtask

  // run: small_multicast, third part
  // Ports 0 and 2 send bundles of an odd number of beats into two queues of port 1 until it has a backlog, then
  // port 0 alone keeps it at line rate. The last burst of every bundle is 32 bytes or less.
  task automatic run_odd_beats();
    int beat_counts [3] = '{3, 5, 47};
    real start_ns;
    clear_flows();
    void'(add_flow(0, 32'h0000_0100));
    void'(add_flow(2, 32'h0000_0200));
    foreach (beat_counts[k]) begin
      longint beats;
      longint cycles;
      int least;
      int rate;
      for (int p = 0; p < 4; p += 2) begin
        gen_len_min[p] = 32 * beat_counts[k] - 31;
        gen_len_max[p] = 32 * beat_counts[k];
        gen_len_step[p] = 1;
        gen_on[p] = 1;
      end
      wait_mclk(600);
      gen_on[2] = 0;

      // measure port 1 over about 1000 pclk cycles
      beats = sink_beats[1];
      cycles = sink_cycles[1];
      least = port_backlog(1);
      for (int step = 0; step < 125; step++) begin
        wait_mclk(20);
        if (port_backlog(1) < least)
          least = port_backlog(1);
      end
      beats = sink_beats[1] - beats;
      cycles = sink_cycles[1] - cycles;
      rate = int'((1000 * beats + cycles / 2) / cycles);
      $display("odd_beats: %0d-beat bundles, port 1 sent %0d beats in %0d pclk cycles (%0d per 1000), %0d waiting",
               beat_counts[k], beats, cycles, rate, least);
      if (least < 4)
        fail($sformatf("odd_beats: port 1 ran down to %0d waiting bundles in the window", least));
      if (rate < 990)
        fail($sformatf("odd_beats: mac1_tx sent %0d beats per 1000 pclk cycles with %0d-beat bundles, below 990", rate,
                       beat_counts[k]));

      // let port 1 catch up before the next length
      gen_on[0] = 0;
      gen_on[2] = 0;
      wait_sources(5000.0);
      start_ns = $realtime;
      while (missing_copies() > 0 && $realtime - start_ns < 10000.0)
        #(100.0);
    end
    drain(20000.0);
    check_counters();
  endtask

  // run: stall
  task automatic run_stall();
    int to_zero [4];
    clear_flows();
    for (int q = 0; q < 4; q++)
      void'(add_flow(0, 32'h1 << q));
    for (int p = 1; p < 4; p++)
      for (int d = 1; d < 4; d++)
        void'(add_flow(p, 32'h1 << (8 * d + p)));
    for (int p = 1; p < 4; p++)
      to_zero[p] = add_flow(p, 32'h1 << (4 + p));

    // Three unicast ports at line rate would need 1.2 commands per cycle, so each offers 60% (0.72).
    for (int p = 0; p < 4; p++) begin
      gen_len_min[p] = (p == 0) ? 512 : 1024;
      gen_len_max[p] = gen_len_min[p];
      gen_round_robin[p] = 1;
      gen_gap_pct[p] = (p == 0) ? 70 : 40;
    end
    sink_hold[0] = 1;
    for (int p = 1; p < 4; p++) begin
      push_directed(p, to_zero[p], 2048, KIND_GOOD);
      push_directed(p, to_zero[p], 1024, KIND_GOOD);
    end

    // only the round-robin flows from here on
    for (int p = 1; p < 4; p++)
      src_flow_count[p] = 3;
    set_generators(1);
    $display("t=%0.1f ns: mac0_tx_tready held low", $realtime);
    wait_mclk(2000);
    rate_start();
    wait_mclk(18000);
    for (int p = 1; p < 4; p++)
      wait_check(p, 0.01, "stall");

    // pulse prst0 and release the MAC
    fork_done_1 = 0;
    fork
      begin
        pulse_prst(0);
        fork_done_1++;
      end
      begin
        wait_pclk(0);
        sink_hold[0] = 0;
        fork_done_1++;
      end
    join_none
    wait (fork_done_1 == 2);
    $display("t=%0.1f ns: mac0_tx_tready released", $realtime);
    wait_mclk(2000);
    drain(30000.0);
  endtask

  // run: stall, second part
  // Ports 1 and 2 send forty 512-byte bundles each to port 0 while mac0_tx_tready is held low, each to a queue
  // drawn afresh. Once it is released, each port's bundles must leave in the order in which they arrived, across
  // the queues. Shorter bundles would mostly be popped as they arrive, before the queues fill.
  task automatic run_pick_order();
    int flows [2][8];
    bit [31:0] fill;
    real start_ns;
    clear_flows();
    for (int s = 0; s < 2; s++)
      for (int q = 0; q < 8; q++)
        flows[s][q] = add_flow(s + 1, 32'h1 << q);

    // fill the queues of port 0
    sink_hold[0] = 1;
    $display("t=%0.1f ns: mac0_tx_tready held low, 80 bundles for the queues of port 0", $realtime);
    for (int k = 0; k < 40; k++)
      for (int s = 0; s < 2; s++)
        push_directed(s + 1, flows[s][$urandom_range(7, 0)], 512, KIND_GOOD);
    wait_sources(5000.0);
    wait_mclk(200);
    ring_read(0, 5, fill);
    $display("t=%0.1f ns: port 0 QUEUE_FILL = %0d", $realtime, fill);
    if (fill < 72)
      fail($sformatf("pick_order: QUEUE_FILL of port 0 is %0d with its MAC held, expected 72 or more", fill));

    // release the MAC and follow the leaving order
    pick_order_start(0);
    sink_hold[0] = 0;
    $display("t=%0.1f ns: mac0_tx_tready released", $realtime);
    start_ns = $realtime;
    while (missing_copies() > 0 && $realtime - start_ns < 5000.0)
      #(20.0);
    $display("pick_order: queues of the %0d bundles in leaving order %s, %0d changes of queue", pick_count,
             pick_sequence, pick_changes);
    if (pick_count != 80)
      fail($sformatf("pick_order: %0d of the 80 bundles left port 0", pick_count));
    pick_order_stop();
    drain(10000.0);
  endtask

  // run: reset_each, first part
  // Port 1 sends a bundle to queue 0 of port 0, and prst0_n comes while its reads are outstanding. Port 1 then
  // sends 64-byte bundles to queues 3, 6 and 7 of port 2, which must send exactly these, each with its own bytes.
  // A port takes its descriptors in turn, so the drained bundle's descriptor can go to a new bundle only after the
  // port's allocation pointer has gone round. Without held, the bundle's read takes 2000 cycles, and port 1 first
  // sends 254 bundles with a zero mask, so the second of the three bundles for port 2 is the first that may take
  // that descriptor. With held, the controller is not ready from the bundle's last write until 100 cycles after the
  // reset, so its two reads still wait in the block when the drain starts, and five bundles follow.
  task automatic drain_read_outstanding(input bit held);
    int drained_flow;
    int filler_flow;
    int flow [3];
    int first;
    int count;
    int sent;
    int descriptor;
    int fillers;
    longint reads;
    longint writes;
    int guard;
    bit ok;
    real start;
    clear_flows();
    drained_flow = add_flow(1, 32'h0000_0001);
    filler_flow = add_flow(1, 32'h0000_0000);
    flow[0] = add_flow(1, 32'h0008_0000);
    flow[1] = add_flow(1, 32'h0040_0000);
    flow[2] = add_flow(1, 32'h0080_0000);
    mc_lat_min = held ? 200 : 2000;
    mc_lat_max = held ? 300 : 2100;
    reads = mc_reads_total;
    writes = mc_writes_total;
    push_directed(1, drained_flow, held ? 128 : 64, KIND_GOOD);

    // wait for the reads, or with held for the writes, of the port 0 bundle
    guard = 0;
    while ((held ? mc_writes_total < writes + 2 : mc_reads_total == reads) && guard < 2000) begin
      wait_mclk(1);
      guard++;
    end
    descriptor = (mc_last_write_addr >> 8) & 16'hffff;
    if (held) begin
      mc_ready_pct = 0;
      if (mc_writes_total < writes + 2)
        fail("drain_read: the bundle for port 0 was not written within 2000 cycles");
      $display("t=%0.1f ns: bundle %0d written to descriptor %03h, controller held not ready, prst0_n follows",
               $realtime, bundle_count - 1, descriptor);
      wait_mclk(20);
    end else begin
      if (mc_reads_total == reads)
        fail("drain_read: the bundle for port 0 was not read within 2000 cycles");
      $display("t=%0.1f ns: read of bundle %0d (descriptor %03h) accepted, prst0_n follows", $realtime,
               bundle_count - 1, descriptor);
      wait_mclk(7);
    end
    mc_lat_min = 200;
    mc_lat_max = 300;
    pulse_prst(0);

    // walk port 1's allocation pointer round to just before the drained descriptor
    if (!held) begin
      fillers = 254;
      writes = mc_writes_total;
      for (int k = 0; k < fillers; k++) begin
        while (dir_tail[1] - dir_head[1] >= 32)
          wait_mclk(4);
        push_directed(1, filler_flow, 64, KIND_ZERO_MASK);
      end
      guard = 0;
      while (mc_writes_total < writes + fillers && guard < 4000) begin
        wait_mclk(1);
        guard++;
      end
      if (mc_writes_total < writes + fillers)
        fail("drain_read: the bundles with a zero mask were not written within 4000 cycles");
      else if (((mc_last_write_addr >> 8) & 16'hff) != ((descriptor - 2) & 16'hff))
        fail($sformatf("drain_read: the last bundle with a zero mask took descriptor %03h, not %03h",
                       (mc_last_write_addr >> 8) & 16'hffff, (descriptor & 16'h300) | ((descriptor - 2) & 16'hff)));
      else
        $display("t=%0.1f ns: %0d bundles with a zero mask written, last to descriptor %03h, %0d reads outstanding",
                 $realtime, fillers, (mc_last_write_addr >> 8) & 16'hffff, mc_outstanding);
    end

    // send bundles for port 2 while the reads are outstanding
    first = bundle_count;
    count = held ? 5 : 3;
    sent = sink_bundles[2];
    for (int k = 0; k < count; k++)
      push_directed(1, flow[k % 3], 64, KIND_GOOD);
    $display("t=%0.1f ns: bundles %0d to %0d sent for port 2, %0d reads at the controller", $realtime, first,
             first + count - 1, mc_outstanding);
    if (held) begin
      wait_mclk(100);
      if (mc_reads_total != reads)
        fail("drain_read: a read was accepted while the controller was held");
      mc_ready_pct = 100;
      $display("t=%0.1f ns: controller ready again", $realtime);
    end
    start = $realtime;
    while ((b_recv[first][2] < 1 || b_recv[first + 1][2] < 1 || b_recv[first + 2][2] < 1 ||
            b_recv[first + count - 1][2] < 1 || mc_outstanding > 0) && $realtime - start < 3000.0)
      #(5.0);
    wait_mclk(100);
    ok = 1;
    for (int k = 0; k < count; k++)
      if (b_recv[first + k][2] != 1) begin
        fail($sformatf("drain_read: port 2 received %0d copies of bundle %0d", b_recv[first + k][2], first + k));
        ok = 0;
      end
    if (sink_bundles[2] - sent != count) begin
      fail($sformatf("drain_read: port 2 sent %0d bundles, not its %0d", sink_bundles[2] - sent, count));
      ok = 0;
    end
    if (ok)
      $display("t=%0.1f ns: port 2 sent exactly its %0d bundles", $realtime, count);
    mc_lat_min = 8;
    mc_lat_max = 32;
  endtask

  // run: reset_each
  task automatic run_reset_each();
    bit [31:0] data;
    drain_read_outstanding(0);
    drain_read_outstanding(1);
    flows_mixed();
    set_lengths(40, 1024, 1);
    for (int p = 0; p < 4; p++)
      sink_ready_pct[p] = 90;
    set_generators(1);
    wait_mclk(1500);
    for (int p = 0; p < 4; p++) begin
      wait_mclk(500 + $urandom_range(50, 0));
      pulse_prst(p);
    end

    // mrst_n with a register read waiting on it
    wait_mclk(600);
    ring_write(0, 1, 32'h1234_5678);
    fork_done_2 = 0;
    fork
      begin
        pulse_mrst_late();
        fork_done_2++;
      end
      begin
        ring_read(0, 1, data);
        fork_done_2++;
      end
    join_none
    wait (fork_done_2 == 2);
    if (data != 0)
      fail($sformatf("SCRATCH of port 0 read across mrst_n returned %h, not its reset value 0", data));
    else
      $display("t=%0.1f ns: read held by mrst_n returned the reset value", $realtime);

    // rrst_n in mid-access
    wait_mclk(600);
    ring_reset_during_access(2, 3);
    wait_mclk(1000);
    drain(20000.0);
  endtask

  task automatic pulse_mrst_late();
    #(5.0);
    pulse_mrst();
  endtask

  // run: reset_random
  task automatic run_reset_random();
    flows_mixed();
    set_lengths(40, 800, 1);
    for (int p = 0; p < 4; p++)
      sink_ready_pct[p] = 95;
    mc_ready_pct = 95;
    set_generators(1);
    wait_mclk(500 + $urandom_range(1000, 0));

    // all resets together
    $display("t=%0.1f ns: every reset asserted", $realtime);
    fork_done_3 = 0;
    fork
      begin
        pulse_mrst();
        fork_done_3++;
      end
      begin
        pulse_prst(0);
        fork_done_3++;
      end
      begin
        pulse_prst(1);
        fork_done_3++;
      end
      begin
        pulse_prst(2);
        fork_done_3++;
      end
      begin
        pulse_prst(3);
        fork_done_3++;
      end
      begin
        pulse_rrst();
        fork_done_3++;
      end
    join_none
    wait (fork_done_3 == 6);
    wait_mclk(600);

    // pclk resets swept over a crossing
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        int starts = src_starts[p];
        int guard = 0;
        while (src_starts[p] == starts && guard < 2000) begin
          wait_pclk(p);
          guard++;
        end
        repeat (k) wait_pclk(p);
        pulse_prst(p);
        wait_mclk(150);
      end

    // mclk reset swept over a crossing
    for (int k = 0; k < 10; k++) begin
      int port = k % 4;
      int starts = src_starts[port];
      int guard = 0;
      while (src_starts[port] == starts && guard < 2000) begin
        wait_pclk(port);
        guard++;
      end
      wait_mclk(k);
      pulse_mrst();
      wait_mclk(250);
    end
    drain(20000.0);
  endtask

  // run: mrst_reads
  task automatic run_mrst_reads();
    int dropped;
    int dropped_total = 0;
    flows_mixed();
    set_lengths(256, 2048, 64);
    mc_lat_min = 40;
    mc_lat_max = 200;
    mc_ready_pct = 90;
    sbus_valid_pct = 80;
    set_generators(1);
    wait_mclk(1200);
    for (int round = 0; round < 3; round++) begin
      int guard = 0;
      while (mc_outstanding < 16 && guard < 3000) begin
        wait_mclk(1);
        guard++;
      end
      $display("t=%0.1f ns: %0d reads outstanding", $realtime, mc_outstanding);
      if (mc_outstanding < 16)
        fail("mrst_reads: fewer than 16 reads outstanding before mrst_n");
      mc_garbage_in_reset = (round == 2);
      dropped = mc_dropped_in_reset;
      pulse_mrst();
      mc_garbage_in_reset = 0;
      $display("t=%0.1f ns: %0d commands offered at the first edges of mrst_n and dropped", $realtime,
               mc_dropped_in_reset - dropped);
      dropped_total += mc_dropped_in_reset - dropped;
      wait_mclk(800);
    end
    if (dropped_total == 0)
      fail("mrst_reads: no command was offered at the first edges of mrst_n");
    drain(20000.0);

    // dropped commands are not counted
    check_reg(4, 3, "WRITES", mc_writes);
    check_reg(4, 4, "READS", mc_reads);
    $display("sbus: %0d beats checked, %0d of them during mrst_n", sbus_checked, sbus_checked_in_reset);
    if (sbus_checked_in_reset == 0)
      fail("sbus: no beat checked during mrst_n");
  endtask

  // mrst_n held over an access of the top node
  // The reset is held for 20 rclk cycles, well past the minimum, so that the frame reaches node 4 and its
  // request crosses into mclk while the top logic is still in reset.
  task automatic top_access_across_mrst(input bit write, input int addr, input bit [31:0] wdata,
                                        output bit [31:0] rdata);
    bit ok;
    bit early;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    @(posedge mclk);
    mrst_n <= 0;
    on_mrst_assert();
    $display("t=%0.1f ns: mrst_n asserted, %s of node 4 addr %0d sent into it", $realtime, kind, addr);
    ring_send(4, write, 0, addr, wdata);
    repeat (20) @(posedge rclk);
    early = ring_got;
    if (early)
      fail($sformatf("%s of node 4 addr %0d came back while mrst_n was asserted", kind, addr));
    @(posedge mclk);
    mrst_n <= 1;
    on_mrst_release();
    ring_wait(ok);
    rdata = ring_got_data;
    if (ok && (!ring_got_ack || ring_got_write != write || ring_got_node != 0 || ring_got_addr != 8'(addr)))
      fail($sformatf("access of node 4 addr %0d across mrst_n came back as ack %0d write %0d node %0d addr %0d", addr,
                     ring_got_ack, ring_got_write, ring_got_node, ring_got_addr));
    else if (ok && write && ring_got_data != wdata)
      fail($sformatf("write of node 4 addr %0d across mrst_n came back with data %h, not %h", addr, ring_got_data,
                     wdata));
    else if (ok && !early)
      $display("t=%0.1f ns: %s of node 4 addr %0d completed after mrst_n, data %h", $realtime, kind, addr,
               ring_got_data);
  endtask

  // run: ring
  task automatic run_ring();
    bit [31:0] data;
    flows_mixed();
    set_lengths(40, 1200, 1);
    set_generators(1);
    for (int p = 0; p < 4; p++) begin
      push_directed(p, src_flow[p][0], 47 * 32, KIND_TUSER);
      push_directed(p, src_flow[p][1], 200, KIND_TUSER);
    end

    // read counters under traffic
    wait_mclk(1000);
    for (int node = 0; node < 5; node++)
      ring_read(node, 2, data);
    wait_mclk(1000);
    drain(20000.0);

    // identity and constants
    for (int node = 0; node < 4; node++)
      check_reg(node, 0, "ID", 32'h5042_4d50);
    check_reg(4, 0, "ID", 32'h5042_4d54);
    check_reg(4, 2, "WINDOW_DEPTH", 8);

    // counters against the bench's counts
    for (int node = 0; node < 4; node++) begin
      check_reg(node, 2, "RX_BUNDLES", src_bundles_done[node]);
      check_reg(node, 3, "RX_BAD", src_bad_done[node]);
      check_reg(node, 4, "TX_BUNDLES", sink_bundles[node]);
      check_reg(node, 5, "QUEUE_FILL", 0);
    end
    check_reg(4, 3, "WRITES", mc_writes);
    check_reg(4, 4, "READS", mc_reads);
    check_reg(4, 5, "JOINS", sink_bursts_total - mc_reads);
    check_reg(4, 6, "DROPS", dropped_bundles());
    check_reg(4, 7, "DESC_USED", 0);
    check_reg(4, 8, "SLOTS_USED", 0);

    // scratch registers
    for (int node = 0; node < 5; node++)
      check_reg(node, 1, "SCRATCH", 0);
    for (int node = 0; node < 5; node++)
      ring_write(node, 1, 32'ha5a5_0000 | (node << 8) | node);
    for (int node = 0; node < 5; node++)
      check_reg(node, 1, "SCRATCH", 32'ha5a5_0000 | (node << 8) | node);
    for (int node = 0; node < 5; node++)
      check_reg(node, 1, "SCRATCH after a read", 32'ha5a5_0000 | (node << 8) | node);
    ring_write(4, 1, 32'hffff_ffff);
    check_reg(4, 1, "SCRATCH", 32'hffff_ffff);

    // read-only and unused addresses
    ring_write(0, 0, 32'h0);
    check_reg(0, 0, "ID after write", 32'h5042_4d50);
    ring_write(4, 7, 32'h55);
    check_reg(4, 7, "DESC_USED after write", 0);
    ring_write(3, 6, 32'hdead_beef);
    check_reg(3, 6, "unused 6", 0);
    check_reg(1, 255, "unused 255", 0);
    ring_write(4, 9, 32'hdead_beef);
    check_reg(4, 9, "unused 9", 0);
    ring_write(4, 8, 32'hdead_beef);
    check_reg(4, 8, "SLOTS_USED", 0);
    check_reg(4, 200, "unused 200", 0);

    // frames no node takes
    for (int node = 5; node < 8; node++) begin
      bit ok;
      ring_send(node, 0, 0, 3, 32'h0bad_f00d);
      ring_wait(ok);
      if (ok && (ring_got_ack || ring_got_node != 3'(node - 5) || ring_got_addr != 3 || ring_got_data != 32'h0bad_f00d))
        fail($sformatf("frame to node %0d came back as ack %0d node %0d addr %0d data %h", node, ring_got_ack,
                       ring_got_node, ring_got_addr, ring_got_data));
    end
    begin
      bit ok;
      ring_send(0, 1, 1, 1, 32'h1357_9bdf);
      ring_wait(ok);
      if (ok && (!ring_got_ack || !ring_got_write || ring_got_node != 0 || ring_got_data != 32'h1357_9bdf))
        fail("frame with ack set was changed on the ring");
      check_reg(0, 1, "SCRATCH after passing frame", 32'ha5a5_0000);
    end

    // rrst_n in the middle of accesses
    for (int delay = 1; delay <= 9; delay += 2)
      ring_reset_during_access(delay % 5, delay);
    ring_write(2, 1, 32'h0000_2222);
    check_reg(2, 1, "SCRATCH after rrst_n", 32'h0000_2222);

    // top node accesses held by mrst_n
    wait_mclk(100);
    top_access_across_mrst(1, 1, 32'h5a5a_0404, data);
    check_reg(4, 1, "SCRATCH written across mrst_n", 32'h5a5a_0404);
    top_access_across_mrst(0, 0, 32'h0f0f_0f0f, data);
    if (data != 32'h5042_4d54)
      fail($sformatf("ID of node 4 read across mrst_n returned %h", data));
    ring_write(4, 1, 32'h0404_a5a5);
    top_access_across_mrst(0, 1, 32'h0f0f_0f0f, data);
    if (data != 0)
      fail($sformatf("SCRATCH of node 4 read across mrst_n returned %h, not its reset value 0", data));
    check_reg(4, 0, "ID after mrst_n", 32'h5042_4d54);
  endtask

  // run: fill_qram
  task automatic run_fill_qram();
    bit [31:0] fill;
    bit [31:0] used;
    clear_flows();
    void'(add_flow(0, 32'hff00_0001));
    void'(add_flow(1, 32'hff00_0200));
    for (int p = 2; p < 4; p++)
      for (int d = 0; d < 3; d++)
        void'(add_flow(p, 32'h1 << (8 * d + p)));
    for (int p = 0; p < 4; p++) begin
      gen_len_min[p] = (p < 2) ? 128 : 1024;
      gen_len_max[p] = gen_len_min[p];
      gen_round_robin[p] = 1;
    end
    sink_hold[3] = 1;
    set_generators(1);
    $display("t=%0.1f ns: mac3_tx_tready held low", $realtime);
    wait_mclk(2000);
    rate_start();
    wait_mclk(3000);
    rate_check(2, 0.90, "fill_qram");
    rate_check(3, 0.90, "fill_qram");

    // Ingress waits for eight free entries, and at most the egress FIFO's few bundles are released.
    ring_read(3, 5, fill);
    ring_read(4, 7, used);
    $display("t=%0.1f ns: port 3 QUEUE_FILL = %0d, DESC_USED = %0d", $realtime, fill, used);
    if (fill > 256 || fill < 249)
      fail($sformatf("fill_qram: QUEUE_FILL of port 3 is %0d with its MAC stalled, expected 249 to 256", fill));
    gen_on[0] = 0;
    gen_on[1] = 0;
    sink_hold[3] = 0;
    $display("t=%0.1f ns: mac3_tx_tready released", $realtime);
    wait_mclk(1000);
    drain(30000.0);
    check_counters();
  endtask

  // main sequence
  initial begin
    init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Seed the multicast run where the ports' first pops meet an enqueue between them.
    if (!$value$plusargs("seed=%d", seed))
      seed = (test_name == "multicast") ? 27 : 1;
    void'($urandom(seed));
    watchdog_ns = 60000.0;
    mrst_n = 0;
    prst_n = 4'b0000;
    rrst_n = 0;
    scan_en = 0;
    scan_in = '0;
    rring_in_valid = 0;
    rring_in_write = 0;
    rring_in_ack = 0;
    rring_in_node = '0;
    rring_in_addr = '0;
    rring_in_data = '0;
    ring_expect = 0;
    ring_got = 0;
    ring_reset_seen = 0;
    sbus_valid_pct = 50;
    sbus_in_valid = 0;
    sbus_in_data = '0;
    sbus_cycles = 0;
    sbus_checked = 0;
    sbus_checked_in_reset = 0;
    sbus_sequence = 0;
    sbus_hold_valid[0] = 0;
    sbus_hold_valid[1] = 0;
    $display("saar_pbm_tb: test %s, seed %0d", test_name, seed);
    power_up();
    wait_mclk(100);
    $display("t=%0.1f ns: out of reset", $realtime);

    case (test_name)
      "workload":        run_workload();
      "workload_short":  run_workload_short();
      "multicast": begin
        run_multicast();
        run_multicast_episodes();
        run_slow_mac();
      end
      "join_offsets":    run_join_offsets();
      "drops":           run_drops();
      "small_multicast": begin
        run_small_multicast();
        run_release_backlog();
        run_odd_beats();
      end
      "stall": begin
        run_stall();
        run_pick_order();
      end
      "reset_each":      run_reset_each();
      "reset_random":    run_reset_random();
      "mrst_reads":      run_mrst_reads();
      "ring":            run_ring();
      "fill_qram":       run_fill_qram();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d bundles, %0d writes and %0d reads accepted, %0d sbus beats checked, %0d egress cuts",
             test_name, bundle_count, mc_writes_total, mc_reads_total, sbus_checked, sink_cuts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
