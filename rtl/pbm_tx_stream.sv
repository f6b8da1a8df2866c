// Egress stream transmitter
module pbm_tx_stream (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_en,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [262:0] fifo_data,
  input  logic         fifo_run,
  input  logic         fifo_peer_stop,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tuser,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready
);

  logic         burst_last;
  logic [5:0]   burst_bytes;
  logic         short_burst;
  logic         phase;
  logic         beat_last;
  logic [31:0]  last_keep;
  logic [31:0]  beat_keep;
  logic         out_free;
  logic         load;
  logic         pop;
  logic         open;
  logic         close_pending;
  logic         close_load;
  logic         data_clk;

  // Decode burst trailer
  // A short last burst arrives as one beat, because the queue manager skips its unused half.
  assign burst_last = fifo_data[6];
  assign burst_bytes = fifo_data[5:0];
  assign short_burst = burst_last && (burst_bytes != 6'd0) && (burst_bytes <= 6'd32);
  assign beat_last = burst_last && (phase || short_burst);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_keep[i] = (burst_bytes[4:0] == 5'd0) || (i < burst_bytes[4:0]);
    end
  end

  assign beat_keep = beat_last ? last_keep : 32'hFFFF_FFFF;

  // Pop and load output
  assign out_free = !mac_tx_tvalid || mac_tx_tready;
  assign fifo_ready = !close_pending && out_free;
  assign pop = fifo_valid && fifo_ready;
  assign load = pop;
  assign close_load = close_pending && out_free;

  pbm_clock_gate u_data_gate (
    .clk     (pclk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mac_tx_tdata <= fifo_data[262:7];
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      mac_tx_tvalid <= 1'b0;
      mac_tx_tkeep <= 32'd0;
      mac_tx_tlast <= 1'b0;
      mac_tx_tuser <= 1'b0;
    end else begin
      mac_tx_tvalid <= load || close_load || (mac_tx_tvalid && !mac_tx_tready);
      if (load) begin
        mac_tx_tkeep <= beat_keep;
        mac_tx_tlast <= beat_last;
        mac_tx_tuser <= 1'b0;
      end else if (close_load) begin
        mac_tx_tkeep <= 32'h0000_0001;
        mac_tx_tlast <= 1'b1;
        mac_tx_tuser <= 1'b1;
      end
    end
  end

  // Track burst phase
  always_ff @(posedge pclk) begin
    if (!prst_n || !fifo_run) begin
      phase <= 1'b0;
    end else if (pop) begin
      phase <= !phase && !short_burst;
    end
  end

  // Close a bundle cut by a peer reset
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (load) begin
        open <= !beat_last;
      end else if (close_load) begin
        open <= 1'b0;
      end
      if (close_load) begin
        close_pending <= 1'b0;
      end else if (fifo_peer_stop && open) begin
        close_pending <= 1'b1;
      end
    end
  end

endmodule
