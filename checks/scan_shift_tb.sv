// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift only: every clock port gets the test clock and resets stay inactive.
  // scan_en is a constant so that the model keeps the scan path and drops the functional logic behind D.
`ifdef SCAN_TOP
  saar_pbm dut (
    .mclk(test_clk),
    .mrst_n(1'b1),
    .pclk0(test_clk),
    .pclk1(test_clk),
    .pclk2(test_clk),
    .pclk3(test_clk),
    .prst0_n(1'b1),
    .prst1_n(1'b1),
    .prst2_n(1'b1),
    .prst3_n(1'b1),
    .rclk(test_clk),
    .rrst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pbm_port dut (
    .mclk(test_clk),
    .mrst_n(1'b1),
    .pclk(test_clk),
    .prst_n(1'b1),
    .rclk(test_clk),
    .rrst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int    cycles;
  string pattern_file;
  string response_file;
  int    pattern_fd;
  int    response_fd;
  int    status;
  logic [CHAINS-1:0] value;

  initial begin
    // open stimulus and response files
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("ERROR plusargs +cycles +pattern +response are required");
      $fatal(1);
    end
    pattern_fd = $fopen(pattern_file, "r");
    response_fd = $fopen(response_file, "w");
    if (pattern_fd == 0 || response_fd == 0) begin
      $display("ERROR cannot open %s or %s", pattern_file, response_file);
      $fatal(1);
    end
    $display("shifting %0d cycles on %0d chains", cycles, CHAINS);

    // shift, sampling scan_out late in the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      status = $fscanf(pattern_fd, "%h\n", value);
      if (status != 1) begin
        $display("ERROR pattern file ends at cycle %0d", cycle);
        $fatal(1);
      end
      scan_in = value;
      #4;
      $fwrite(response_fd, "%h\n", scan_out);
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
      if (cycle % 5000 == 4999) begin
        $display("cycle %0d", cycle + 1);
      end
    end

    $fclose(response_fd);
    $display("shift done");
    $finish;
  end

endmodule
