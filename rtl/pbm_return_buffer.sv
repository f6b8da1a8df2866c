// Read return buffer
module pbm_return_buffer (
  input  logic         mclk,
  input  logic         mrst_n,

  input  logic         mc_rsp_valid,
  input  logic [8:0]   mc_rsp_tag,
  input  logic [511:0] mc_rsp_data,

  output logic         rsp_valid,
  output logic [8:0]   rsp_tag,
  output logic         wr_bank,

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

  assign wr_bank = rsp_tag[0];

  // write has priority, the fan-out reads only the other bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = rsp_valid && (rsp_tag[0] == b[0]);
      bank_ce[b]    = bank_write[b] || (rd_en && (rd_slot[0] == b[0]));
      bank_addr[b]  = bank_write[b] ? rsp_tag[8:1] : rd_slot[8:1];
    end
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
                                 .wdata(rsp_data[127:0]),   .rdata(bank_rdata[0][127:0]));
  pbm_sram_256x128 u_bank0_ram1 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(rsp_data[255:128]), .rdata(bank_rdata[0][255:128]));
  pbm_sram_256x128 u_bank0_ram2 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(rsp_data[383:256]), .rdata(bank_rdata[0][383:256]));
  pbm_sram_256x128 u_bank0_ram3 (.clk(mclk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]),
                                 .wdata(rsp_data[511:384]), .rdata(bank_rdata[0][511:384]));

  // bank 1 macros
  pbm_sram_256x128 u_bank1_ram0 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(rsp_data[127:0]),   .rdata(bank_rdata[1][127:0]));
  pbm_sram_256x128 u_bank1_ram1 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(rsp_data[255:128]), .rdata(bank_rdata[1][255:128]));
  pbm_sram_256x128 u_bank1_ram2 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(rsp_data[383:256]), .rdata(bank_rdata[1][383:256]));
  pbm_sram_256x128 u_bank1_ram3 (.clk(mclk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]),
                                 .wdata(rsp_data[511:384]), .rdata(bank_rdata[1][511:384]));

endmodule
