// Two-flop synchronizer
module pbm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;
  logic settled;

  always_ff @(posedge clk) begin
    capture <= d;
    settled <= capture;
  end

  assign q = settled;

endmodule
