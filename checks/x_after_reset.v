// X check primitives and SRAM models
`timescale 1ps / 100fs

// Every register output changes 10 ps after its clock edge. The clock trees and clock gates
// of the netlist have no delay, so this keeps each capture ahead of the data it launches.

// Model an edge flop
// A clock edge from or to X loads X unless the data equals the stored value.
module model_flop (
  output reg q,
  input      d,
  input      clk
);
  always @(posedge clk)
    if (clk === 1'b1)
      q <= #10 d;
    else if (q !== d)
      q <= #10 1'bx;
endmodule

// Model a transparent latch
module model_latch (
  output reg q,
  input      d,
  input      open
);
  always @(d or open)
    if (open === 1'b1)
      q = d;
    else if (open !== 1'b0 && q !== d)
      q = 1'bx;
endmodule

// Model a clock gate
module model_clock_gate (
  output gclk,
  input  enable,
  input  test,
  input  clk
);
  wire latched;
  model_latch u_latch (.q(latched), .d(enable | test), .open(~clk));
  assign gclk = clk & latched;
endmodule


// Model a single-port SRAM
// The contents start at X. A cycle without ce leaves rd_out undefined, and an unknown
// ce, we or address with a possible access corrupts the whole array.
module model_sram #(
  parameter int BITS = 64
) (
  output reg [BITS-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);
  reg [BITS-1:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #10 {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= #10 memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= #10 memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= #10 {BITS{1'bx}};
      for (int word = 0; word < 256; word++)
        memory[word] <= {BITS{1'bx}};
    end
  end
endmodule

// Map the three macros
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  model_sram #(.BITS(64)) u_sram (.*);
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  model_sram #(.BITS(32)) u_sram (.*);
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  model_sram #(.BITS(128)) u_sram (.*);
endmodule
