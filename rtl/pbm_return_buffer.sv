// Read return buffer
module pbm_return_buffer (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         scan_en,

  input  logic         mc_rsp_valid,
  input  logic [8:0]   mc_rsp_tag,
  input  logic [511:0] mc_rsp_data,

  output logic         rsp_valid,
  output logic [8:0]   rsp_tag,
  output logic         wr_busy,
  output logic         wr_bank,

  input  logic [1:0]   rd_may,
  input  logic         rd_en,
  input  logic [8:0]   rd_slot,
  output logic [511:0] rd_data
);

  // Local mclk reset register
  // mrst_n comes to each unit from the pin, and the unit registers it once for its own registers
  // only: one top register for the whole block fanned out to over 4,000 registers, and the buffer
  // chain that repair built along them missed the cycle by 370 ps after placement. The attribute
  // keeps synthesis from merging the units' copies back into one.
  logic mrst_unit_n;

  (* keep *) always_ff @(posedge mclk) begin
    mrst_unit_n <= mrst_n;
  end

  logic [511:0] rsp_data;
  logic [15:0]  rd_bank;
  logic [1:0]   bank_write;
  logic [1:0]   bank_ce;
  logic [7:0]   bank_addr [2];
  logic [511:0] bank_rdata [2];
  logic [511:0] bank_wdata [2];
  logic         hold_valid;
  logic [8:0]   hold_tag;
  logic [511:0] hold_data;
  logic         hold_clock;
  logic [1:0]   hold_write;
  logic [1:0]   read_bank;
  logic         rsp_direct;
  logic         rsp_defer;

  // register the response
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= mc_rsp_valid;
    end
    rsp_tag  <= mc_rsp_tag;
    rsp_data <= mc_rsp_data;
  end

  // Bank use: a held response, then the fan-out's read, then the new response
  // Each bank is one single-port SRAM, and a slot's bank is its lowest bit. A new response whose bank
  // the fan-out may read in the same cycle (rd_may: a port there is eligible), or whose bank the held
  // response writes, waits one cycle in the hold register, and a held response always writes in the
  // next cycle, so one register is enough: whenever a response is held, the one held before leaves.
  // rd_may comes from the fan-out's registers through a few gates, so the write and the address
  // select are known early, and the read slot, which comes at the end of the fan-out's choice, meets
  // one mux in front of the SRAMs. Choosing with the read enable itself put the choice's last levels
  // in front of that select too: -42.6 ps into the SRAMs' addresses after the top's setup stage. The fan-out reads only a bank that no held
  // response writes (wr_busy, wr_bank), and it learns that a slot's data is ready from the registered
  // response (rsp_valid, rsp_tag) two cycles before it can read the slot, so a held response is written
  // first. Writing each response at once and keeping the fan-out out of its bank cost a port a cycle
  // whenever a response went to its front slot's bank: beside a slow MAC, whose port reads its own
  // copies, the other ports on the flow lost about 700 of 6,000 cycles so and sent 987 to 990 beats
  // per 1000 pclk cycles.
  assign wr_busy = hold_valid;
  assign wr_bank = hold_tag[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hold_write[b] = hold_valid && (hold_tag[0] == b[0]);
      read_bank[b]  = rd_en && (rd_slot[0] == b[0]);
    end
    rsp_direct = rsp_valid && !hold_write[rsp_tag[0]] && !rd_may[rsp_tag[0]];
    rsp_defer  = rsp_valid && !rsp_direct;
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = hold_write[b] || (rsp_direct && (rsp_tag[0] == b[0]));
      bank_ce[b]    = bank_write[b] || read_bank[b];
      bank_addr[b]  = bank_write[b] ? (hold_write[b] ? hold_tag[8:1] : rsp_tag[8:1]) : rd_slot[8:1];
      bank_wdata[b] = hold_write[b] ? hold_data : rsp_data;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= rsp_defer;
    end
    if (rsp_defer) begin
      hold_tag <= rsp_tag;
    end
  end

  pbm_clock_gate u_hold_gate (
    .clk     (mclk),
    .enable  (rsp_defer),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= rsp_data;
  end

  // Copies of the read bank for the output select, each for 32 bits
  // One register selected all 512 bits between the two banks, and its buffer tree took 400 ps of the
  // cycle into the fan-out's egress words in the top's sign-off run. Each copy is loaded as the one
  // register was; the attribute keeps synthesis from merging them.
  for (genvar k = 0; k < 16; k++) begin : g_bank_select
    (* keep *) always_ff @(posedge mclk) begin
      if (rd_en) begin
        rd_bank[k] <= rd_slot[0];
      end
    end

    assign rd_data[32 * k +: 32] = rd_bank[k] ? bank_rdata[1][32 * k +: 32] : bank_rdata[0][32 * k +: 32];
  end

  // bank 0 macros
  pbm_sram_256x128 u_bank0_ram0 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(bank_wdata[0][127:0]),   .rdata(bank_rdata[0][127:0]));
  pbm_sram_256x128 u_bank0_ram1 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(bank_wdata[0][255:128]), .rdata(bank_rdata[0][255:128]));
  pbm_sram_256x128 u_bank0_ram2 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(bank_wdata[0][383:256]), .rdata(bank_rdata[0][383:256]));
  pbm_sram_256x128 u_bank0_ram3 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(bank_wdata[0][511:384]), .rdata(bank_rdata[0][511:384]));

  // bank 1 macros
  pbm_sram_256x128 u_bank1_ram0 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(bank_wdata[1][127:0]),   .rdata(bank_rdata[1][127:0]));
  pbm_sram_256x128 u_bank1_ram1 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(bank_wdata[1][255:128]), .rdata(bank_rdata[1][255:128]));
  pbm_sram_256x128 u_bank1_ram2 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(bank_wdata[1][383:256]), .rdata(bank_rdata[1][383:256]));
  pbm_sram_256x128 u_bank1_ram3 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(bank_wdata[1][511:384]), .rdata(bank_rdata[1][511:384]));

endmodule
