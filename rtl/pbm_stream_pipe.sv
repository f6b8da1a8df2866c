// Stream bus pipeline
module pbm_stream_pipe (
  input  logic         mclk,
  input  logic         sbus_in_valid,
  input  logic [255:0] sbus_in_data,
  output logic         sbus_out_valid,
  output logic [255:0] sbus_out_data
);

  logic         stage_valid_q;
  logic [255:0] stage_data_q;

  // Keep both stages free of reset so that a reset of this block never cuts the neighbor's beats.
  always_ff @(posedge mclk) begin
    stage_valid_q  <= sbus_in_valid;
    stage_data_q   <= sbus_in_data;
    sbus_out_valid <= stage_valid_q;
    sbus_out_data  <= stage_data_q;
  end

endmodule
