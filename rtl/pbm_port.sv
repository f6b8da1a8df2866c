// Port partition
module pbm_port (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         scan_en,
  // Scan inputs stay open until the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tuser,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,

  input  logic         rring_in_valid,
  input  logic         rring_in_write,
  input  logic         rring_in_ack,
  input  logic [2:0]   rring_in_node,
  input  logic [7:0]   rring_in_addr,
  input  logic [31:0]  rring_in_data,
  output logic         rring_out_valid,
  output logic         rring_out_write,
  output logic         rring_out_ack,
  output logic [2:0]   rring_out_node,
  output logic [7:0]   rring_out_addr,
  output logic [31:0]  rring_out_data,

  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [255:0] ing_data,
  output logic         ing_first,
  output logic         ing_last,
  output logic         ing_bad,
  output logic [4:0]   ing_bytes,

  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [7:0]   enq_queues,
  input  logic [9:0]   enq_index,
  input  logic [7:0]   enq_length,
  input  logic [5:0]   enq_bytes,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [9:0]   rel_index,

  output logic         head_valid,
  input  logic         head_ready,
  output logic [17:0]  head_addr,

  input  logic         egr_valid,
  input  logic [255:0] egr_data,
  output logic         egr_credit,
  output logic         egr_drain,
  input  logic         egr_empty,

  output logic         qram_ce,
  output logic         qram_we,
  output logic [7:0]   qram_addr,
  output logic [31:0]  qram_wdata,
  input  logic [31:0]  qram_rdata
);

  // mclk reset register
  // The reset input reaches every mclk register a cycle later through a tree of its own,
  // so its port budget does not have to cover that fan-out.
  logic mclk_reset_n;

  always_ff @(posedge mclk) begin
    mclk_reset_n <= mrst_n;
  end


  // Ingress FIFO
  logic         rx_valid;
  logic         rx_ready;
  logic         rx_ready_next;
  logic [263:0] rx_data;
  logic         rx_run;
  logic         rx_run_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         rx_peer_stop;
  logic [3:0]   rx_read_count;
  logic         ing_fifo_run;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         ing_fifo_valid;
  logic         ing_fifo_ready;
  logic [263:0] ing_fifo_data;
  logic         ing_peer_stop;

  // Ingress output
  logic         ing_free;
  logic         ing_pop;
  logic         ing_close_pending;
  logic         ing_close_load;
  logic         ing_open;
  logic         ing_clk;
  logic         rx_bundle;
  logic         rx_bad;

  // Egress FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic         egr_ready;
  logic         egr_ready_next;
  logic         egr_peer_stop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         egr_run;
  logic         egr_run_next;
  logic [3:0]   egr_read_count;
  logic         egr_write;
  logic         beat_last;
  logic [5:0]   beat_bytes;
  logic         beat_skip;
  logic         tx_valid;
  logic         tx_ready;
  logic [262:0] tx_data;
  logic         tx_run;
  logic         tx_peer_stop;

  // Registers
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         tx_bundle;
  logic [8:0]   queue_fill;

  // Tie scan outputs until stitching
  assign scan_out = 2'b00;

  pbm_rx_stream u_rx (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .scan_en         (scan_en),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tkeep    (mac_rx_tkeep),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tuser    (mac_rx_tuser),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .fifo_valid      (rx_valid),
    .fifo_ready      (rx_ready),
    .fifo_ready_next (rx_ready_next),
    .fifo_run        (rx_run),
    .fifo_run_next   (rx_run_next),
    .fifo_data       (rx_data)
  );

  pbm_async_fifo #(
    .WIDTH (264)
  ) u_ing_fifo (
    .scan_en      (scan_en),
    .wclk         (pclk),
    .wrst_n       (prst_n),
    .w_valid      (rx_valid),
    .w_ready      (rx_ready),
    .w_ready_next (rx_ready_next),
    .w_data       (rx_data),
    .w_run        (rx_run),
    .w_run_next   (rx_run_next),
    .w_peer_stop  (rx_peer_stop),
    .w_read_count (rx_read_count),
    .rclk_i       (mclk),
    .rrst_i_n     (mclk_reset_n),
    .r_valid      (ing_fifo_valid),
    .r_ready      (ing_fifo_ready),
    .r_data       (ing_fifo_data),
    .r_run        (ing_fifo_run),
    .r_peer_stop  (ing_peer_stop)
  );

  // Present ingress beats
  assign ing_free = !ing_valid || ing_ready;
  assign ing_fifo_ready = !ing_close_pending && ing_free;
  assign ing_pop = ing_fifo_valid && ing_fifo_ready;
  assign ing_close_load = ing_close_pending && ing_free;

  pbm_clock_gate u_ing_gate (
    .clk     (mclk),
    .enable  (ing_pop),
    .scan_en (scan_en),
    .gclk    (ing_clk)
  );

  always_ff @(posedge ing_clk) begin
    ing_data <= ing_fifo_data[263:8];
  end

  always_ff @(posedge mclk) begin
    if (!mclk_reset_n) begin
      ing_valid <= 1'b0;
      ing_first <= 1'b0;
      ing_last <= 1'b0;
      ing_bad <= 1'b0;
      ing_bytes <= 5'd0;
    end else begin
      ing_valid <= ing_pop || ing_close_load || (ing_valid && !ing_ready);
      if (ing_pop) begin
        ing_first <= ing_fifo_data[7];
        ing_last <= ing_fifo_data[6];
        ing_bad <= ing_fifo_data[5];
        ing_bytes <= ing_fifo_data[4:0];
      end else if (ing_close_load) begin
        ing_first <= 1'b0;
        ing_last <= 1'b1;
        ing_bad <= 1'b1;
        ing_bytes <= 5'd0;
      end
    end
  end

  // Close a bundle cut by a pclk reset
  always_ff @(posedge mclk) begin
    if (!mclk_reset_n) begin
      ing_open <= 1'b0;
      ing_close_pending <= 1'b0;
    end else begin
      if (ing_pop) begin
        ing_open <= !ing_fifo_data[6];
      end else if (ing_close_load) begin
        ing_open <= 1'b0;
      end
      if (ing_close_load) begin
        ing_close_pending <= 1'b0;
      end else if (ing_peer_stop && ing_open) begin
        ing_close_pending <= 1'b1;
      end
    end
  end

  // Count ingress bundles
  always_ff @(posedge mclk) begin
    if (!mclk_reset_n) begin
      rx_bundle <= 1'b0;
      rx_bad <= 1'b0;
    end else begin
      rx_bundle <= ing_valid && ing_ready && ing_last;
      rx_bad <= ing_valid && ing_ready && ing_last && ing_bad;
    end
  end

  pbm_queue_mgr u_queue (
    .mclk           (mclk),
    .mrst_n         (mclk_reset_n),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_queues     (enq_queues),
    .enq_index      (enq_index),
    .enq_length     (enq_length),
    .enq_bytes      (enq_bytes),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_index      (rel_index),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_addr      (head_addr),
    .egr_valid      (egr_valid),
    .egr_credit     (egr_credit),
    .egr_drain      (egr_drain),
    .egr_empty      (egr_empty),
    .egr_run        (egr_run),
    .egr_run_next   (egr_run_next),
    .egr_read_count (egr_read_count),
    .beat_last      (beat_last),
    .beat_bytes     (beat_bytes),
    .beat_skip      (beat_skip),
    .qram_ce        (qram_ce),
    .qram_we        (qram_we),
    .qram_addr      (qram_addr),
    .qram_wdata     (qram_wdata),
    .qram_rdata     (qram_rdata),
    .tx_bundle      (tx_bundle),
    .queue_fill     (queue_fill)
  );

  // Ignore delivered beats while draining
  // The unused half of a short last burst is not written either.
  assign egr_write = egr_valid && !egr_drain && !beat_skip;

  pbm_async_fifo #(
    .WIDTH (263)
  ) u_egr_fifo (
    .scan_en      (scan_en),
    .wclk         (mclk),
    .wrst_n       (mclk_reset_n),
    .w_valid      (egr_write),
    .w_ready      (egr_ready),
    .w_ready_next (egr_ready_next),
    .w_data       ({egr_data, beat_last, beat_bytes}),
    .w_run        (egr_run),
    .w_run_next   (egr_run_next),
    .w_peer_stop  (egr_peer_stop),
    .w_read_count (egr_read_count),
    .rclk_i       (pclk),
    .rrst_i_n     (prst_n),
    .r_valid      (tx_valid),
    .r_ready      (tx_ready),
    .r_data       (tx_data),
    .r_run        (tx_run),
    .r_peer_stop  (tx_peer_stop)
  );

  pbm_tx_stream u_tx (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .scan_en        (scan_en),
    .fifo_valid     (tx_valid),
    .fifo_ready     (tx_ready),
    .fifo_data      (tx_data),
    .fifo_run       (tx_run),
    .fifo_peer_stop (tx_peer_stop),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tuser   (mac_tx_tuser),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready)
  );

  pbm_ring_node u_ring (
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .mclk            (mclk),
    .mrst_n          (mclk_reset_n),
    .rring_in_valid  (rring_in_valid),
    .rring_in_write  (rring_in_write),
    .rring_in_ack    (rring_in_ack),
    .rring_in_node   (rring_in_node),
    .rring_in_addr   (rring_in_addr),
    .rring_in_data   (rring_in_data),
    .rring_out_valid (rring_out_valid),
    .rring_out_write (rring_out_write),
    .rring_out_ack   (rring_out_ack),
    .rring_out_node  (rring_out_node),
    .rring_out_addr  (rring_out_addr),
    .rring_out_data  (rring_out_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  pbm_port_regs u_regs (
    .mclk       (mclk),
    .mrst_n     (mclk_reset_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .rx_bundle  (rx_bundle),
    .rx_bad     (rx_bad),
    .tx_bundle  (tx_bundle),
    .queue_fill (queue_fill)
  );

endmodule
