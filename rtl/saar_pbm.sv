// Saar-PBM top level
module saar_pbm #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         pclk0,
  input  logic         pclk1,
  input  logic         pclk2,
  input  logic         pclk3,
  input  logic         prst0_n,
  input  logic         prst1_n,
  input  logic         prst2_n,
  input  logic         prst3_n,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [255:0] mac0_rx_tdata,
  input  logic [31:0]  mac0_rx_tkeep,
  input  logic         mac0_rx_tlast,
  input  logic         mac0_rx_tuser,
  input  logic         mac0_rx_tvalid,
  output logic         mac0_rx_tready,
  output logic [255:0] mac0_tx_tdata,
  output logic [31:0]  mac0_tx_tkeep,
  output logic         mac0_tx_tlast,
  output logic         mac0_tx_tuser,
  output logic         mac0_tx_tvalid,
  input  logic         mac0_tx_tready,
  input  logic [255:0] mac1_rx_tdata,
  input  logic [31:0]  mac1_rx_tkeep,
  input  logic         mac1_rx_tlast,
  input  logic         mac1_rx_tuser,
  input  logic         mac1_rx_tvalid,
  output logic         mac1_rx_tready,
  output logic [255:0] mac1_tx_tdata,
  output logic [31:0]  mac1_tx_tkeep,
  output logic         mac1_tx_tlast,
  output logic         mac1_tx_tuser,
  output logic         mac1_tx_tvalid,
  input  logic         mac1_tx_tready,
  input  logic [255:0] mac2_rx_tdata,
  input  logic [31:0]  mac2_rx_tkeep,
  input  logic         mac2_rx_tlast,
  input  logic         mac2_rx_tuser,
  input  logic         mac2_rx_tvalid,
  output logic         mac2_rx_tready,
  output logic [255:0] mac2_tx_tdata,
  output logic [31:0]  mac2_tx_tkeep,
  output logic         mac2_tx_tlast,
  output logic         mac2_tx_tuser,
  output logic         mac2_tx_tvalid,
  input  logic         mac2_tx_tready,
  input  logic [255:0] mac3_rx_tdata,
  input  logic [31:0]  mac3_rx_tkeep,
  input  logic         mac3_rx_tlast,
  input  logic         mac3_rx_tuser,
  input  logic         mac3_rx_tvalid,
  output logic         mac3_rx_tready,
  output logic [255:0] mac3_tx_tdata,
  output logic [31:0]  mac3_tx_tkeep,
  output logic         mac3_tx_tlast,
  output logic         mac3_tx_tuser,
  output logic         mac3_tx_tvalid,
  input  logic         mac3_tx_tready,
  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic         mc_cmd_write,
  output logic [17:0]  mc_cmd_addr,
  output logic [8:0]   mc_cmd_tag,
  output logic [511:0] mc_cmd_wdata,
  input  logic         mc_rsp_valid,
  input  logic [8:0]   mc_rsp_tag,
  input  logic [511:0] mc_rsp_data,
  input  logic         sbus_in_valid,
  input  logic [255:0] sbus_in_data,
  output logic         sbus_out_valid,
  output logic [255:0] sbus_out_data,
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
  output logic [31:0]  rring_out_data
);

  // mclk reset registers
  // The reset input reaches every mclk register a cycle later, so its port budget does not have to
  // cover the fan-out. Each top unit registers mrst_n itself; each partition and the top's ring node
  // get a register of their own here. With one register for the whole block, the buffer chain that
  // repair built along its 4,000 registers missed the cycle by 370 ps after placement. The
  // attribute keeps synthesis from merging the copies back into one.
  logic [3:0] port_reset_n;
  logic       ring_reset_n;

  for (genvar p = 0; p < 4; p++) begin : g_port_reset
    (* keep *) always_ff @(posedge mclk) begin
      port_reset_n[p] <= mrst_n;
    end
  end

  (* keep *) always_ff @(posedge mclk) begin
    ring_reset_n <= mrst_n;
  end



  // Partition links
  logic [3:0]        ing_valid;
  logic [3:0]        ing_ready;
  logic [3:0][255:0] ing_data;
  logic [3:0]        ing_first;
  logic [3:0]        ing_last;
  logic [3:0]        ing_bad;
  logic [3:0][4:0]   ing_bytes;
  logic [3:0]        enq_valid;
  logic [3:0]        enq_ready;
  logic [3:0][7:0]   enq_queues;
  logic [3:0][9:0]   enq_index;
  logic [3:0][7:0]   enq_length;
  logic [3:0][5:0]   enq_bytes;
  logic [3:0]        rel_valid;
  logic [3:0]        rel_ready;
  logic [3:0][9:0]   rel_index;
  logic [3:0]        head_valid;
  logic [3:0]        head_ready;
  logic [3:0][17:0]  head_addr;
  logic [3:0]        egr_valid;
  logic [3:0][255:0] egr_data;
  logic [3:0]        egr_credit;
  logic [3:0]        egr_drain;
  logic [3:0]        port_egr_empty;
  logic [3:0]        qram_ce;
  logic [3:0]        qram_we;
  logic [3:0][7:0]   qram_addr;
  logic [3:0][31:0]  qram_wdata;
  logic [3:0][31:0]  qram_rdata;

  // MAC streams
  logic [3:0]        pclk;
  logic [3:0]        prst_n;
  logic [3:0][255:0] rx_tdata;
  logic [3:0][31:0]  rx_tkeep;
  logic [3:0]        rx_tlast;
  logic [3:0]        rx_tuser;
  logic [3:0]        rx_tvalid;
  logic [3:0]        rx_tready;
  logic [3:0][255:0] tx_tdata;
  logic [3:0][31:0]  tx_tkeep;
  logic [3:0]        tx_tlast;
  logic [3:0]        tx_tuser;
  logic [3:0]        tx_tvalid;
  logic [3:0]        tx_tready;

  // Register ring between nodes
  logic [4:0]        ring_valid;
  logic [4:0]        ring_write;
  logic [4:0]        ring_ack;
  logic [4:0][2:0]   ring_node;
  logic [4:0][7:0]   ring_addr;
  logic [4:0][31:0]  ring_data;

  // Engine links
  localparam int READS = 16;

  logic [3:0]        wr_valid;
  logic [3:0]        wr_urgent;
  logic [3:0][17:0]  wr_addr;
  logic [3:0][7:0]   wr_bank;
  logic [3:0][511:0] wr_data;
  logic [3:0]        wr_take;
  logic [3:0]        wr_done;
  logic [READS-1:0]        rd_valid;
  logic [READS-1:0][17:0]  rd_addr;
  logic [READS-1:0][8:0]   rd_slot;
  logic [READS-1:0][7:0]   rd_bank;
  logic [READS-1:0]        rd_offer;
  logic                    rd_load;
  logic [3:0]        push_valid;
  logic [3:0][8:0]   push_slot;
  logic              alloc_valid;
  logic [8:0]        alloc_slot;
  logic              take_valid;
  logic [8:0]        take_slot;
  logic [3:0]        take_ports;
  logic              rsp_valid;
  logic [8:0]        rsp_tag;
  logic              rsp_busy;
  logic [1:0]        buffer_rd_may;
  logic              rsp_bank;
  logic              buffer_rd_en;
  logic [8:0]        buffer_rd_slot;
  logic [3:0][8:0]   fanout_front_slot;
  logic [3:0][8:0]   fanout_front_next;
  logic [1:0]        fanout_serve_port;
  logic [511:0]      buffer_rd_data;

  // Register block links
  logic              reg_req;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              cmd_write_acc;
  logic              cmd_read_acc;
  logic [2:0]        join_count;
  logic              drop_pulse;
  logic [10:0]       desc_used;
  logic [3:0]        credit_low;
  logic [9:0]        slots_used;

  // Scan chains
  logic [3:0][1:0]   port_scan_in;
  logic [3:0][1:0]   port_scan_out;
  logic              unused_scan;

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out    = 8'd0;
  assign unused_scan = ^port_scan_out;

  // Pass scan data into the partitions only while shifting
  // The stitched chains reach each partition's scan_in from a lockup latch at the top, and the same
  // gate with scan_en keeps that pin at 0 in functional mode, as it is here, so that the partitions'
  // scan inputs do not toggle with functional data.
  for (genvar k = 0; k < 4; k++) begin : g_port_scan
    assign port_scan_in[k] = scan_in[2 * k +: 2] & {2{scan_en}};
  end

  // Connect the MAC ports
  assign pclk[0]       = pclk0;
  assign prst_n[0]     = prst0_n;
  assign rx_tdata[0]   = mac0_rx_tdata;
  assign rx_tkeep[0]   = mac0_rx_tkeep;
  assign rx_tlast[0]   = mac0_rx_tlast;
  assign rx_tuser[0]   = mac0_rx_tuser;
  assign rx_tvalid[0]  = mac0_rx_tvalid;
  assign tx_tready[0]  = mac0_tx_tready;
  assign mac0_rx_tready = rx_tready[0];
  assign mac0_tx_tdata  = tx_tdata[0];
  assign mac0_tx_tkeep  = tx_tkeep[0];
  assign mac0_tx_tlast  = tx_tlast[0];
  assign mac0_tx_tuser  = tx_tuser[0];
  assign mac0_tx_tvalid = tx_tvalid[0];

  assign pclk[1]       = pclk1;
  assign prst_n[1]     = prst1_n;
  assign rx_tdata[1]   = mac1_rx_tdata;
  assign rx_tkeep[1]   = mac1_rx_tkeep;
  assign rx_tlast[1]   = mac1_rx_tlast;
  assign rx_tuser[1]   = mac1_rx_tuser;
  assign rx_tvalid[1]  = mac1_rx_tvalid;
  assign tx_tready[1]  = mac1_tx_tready;
  assign mac1_rx_tready = rx_tready[1];
  assign mac1_tx_tdata  = tx_tdata[1];
  assign mac1_tx_tkeep  = tx_tkeep[1];
  assign mac1_tx_tlast  = tx_tlast[1];
  assign mac1_tx_tuser  = tx_tuser[1];
  assign mac1_tx_tvalid = tx_tvalid[1];

  assign pclk[2]       = pclk2;
  assign prst_n[2]     = prst2_n;
  assign rx_tdata[2]   = mac2_rx_tdata;
  assign rx_tkeep[2]   = mac2_rx_tkeep;
  assign rx_tlast[2]   = mac2_rx_tlast;
  assign rx_tuser[2]   = mac2_rx_tuser;
  assign rx_tvalid[2]  = mac2_rx_tvalid;
  assign tx_tready[2]  = mac2_tx_tready;
  assign mac2_rx_tready = rx_tready[2];
  assign mac2_tx_tdata  = tx_tdata[2];
  assign mac2_tx_tkeep  = tx_tkeep[2];
  assign mac2_tx_tlast  = tx_tlast[2];
  assign mac2_tx_tuser  = tx_tuser[2];
  assign mac2_tx_tvalid = tx_tvalid[2];

  assign pclk[3]       = pclk3;
  assign prst_n[3]     = prst3_n;
  assign rx_tdata[3]   = mac3_rx_tdata;
  assign rx_tkeep[3]   = mac3_rx_tkeep;
  assign rx_tlast[3]   = mac3_rx_tlast;
  assign rx_tuser[3]   = mac3_rx_tuser;
  assign rx_tvalid[3]  = mac3_rx_tvalid;
  assign tx_tready[3]  = mac3_tx_tready;
  assign mac3_rx_tready = rx_tready[3];
  assign mac3_tx_tdata  = tx_tdata[3];
  assign mac3_tx_tkeep  = tx_tkeep[3];
  assign mac3_tx_tlast  = tx_tlast[3];
  assign mac3_tx_tuser  = tx_tuser[3];
  assign mac3_tx_tvalid = tx_tvalid[3];

  // Enter the ring at the top edge
  assign ring_valid[0] = rring_in_valid;
  assign ring_write[0] = rring_in_write;
  assign ring_ack[0]   = rring_in_ack;
  assign ring_node[0]  = rring_in_node;
  assign ring_addr[0]  = rring_in_addr;
  assign ring_data[0]  = rring_in_data;

  // Partitions
  pbm_port u_port0 (
    .pclk            (pclk[0]),
    .prst_n          (prst_n[0]),
    .mclk            (mclk),
    .mrst_n          (port_reset_n[0]),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[0]),
    .scan_out        (port_scan_out[0]),
    .mac_rx_tdata    (rx_tdata[0]),
    .mac_rx_tkeep    (rx_tkeep[0]),
    .mac_rx_tlast    (rx_tlast[0]),
    .mac_rx_tuser    (rx_tuser[0]),
    .mac_rx_tvalid   (rx_tvalid[0]),
    .mac_rx_tready   (rx_tready[0]),
    .mac_tx_tdata    (tx_tdata[0]),
    .mac_tx_tkeep    (tx_tkeep[0]),
    .mac_tx_tlast    (tx_tlast[0]),
    .mac_tx_tuser    (tx_tuser[0]),
    .mac_tx_tvalid   (tx_tvalid[0]),
    .mac_tx_tready   (tx_tready[0]),
    .rring_in_valid  (ring_valid[0]),
    .rring_in_write  (ring_write[0]),
    .rring_in_ack    (ring_ack[0]),
    .rring_in_node   (ring_node[0]),
    .rring_in_addr   (ring_addr[0]),
    .rring_in_data   (ring_data[0]),
    .rring_out_valid (ring_valid[1]),
    .rring_out_write (ring_write[1]),
    .rring_out_ack   (ring_ack[1]),
    .rring_out_node  (ring_node[1]),
    .rring_out_addr  (ring_addr[1]),
    .rring_out_data  (ring_data[1]),
    .ing_valid       (ing_valid[0]),
    .ing_ready       (ing_ready[0]),
    .ing_data        (ing_data[0]),
    .ing_first       (ing_first[0]),
    .ing_last        (ing_last[0]),
    .ing_bad         (ing_bad[0]),
    .ing_bytes       (ing_bytes[0]),
    .enq_valid       (enq_valid[0]),
    .enq_ready       (enq_ready[0]),
    .enq_queues      (enq_queues[0]),
    .enq_index       (enq_index[0]),
    .enq_length      (enq_length[0]),
    .enq_bytes       (enq_bytes[0]),
    .rel_valid       (rel_valid[0]),
    .rel_ready       (rel_ready[0]),
    .rel_index       (rel_index[0]),
    .head_valid      (head_valid[0]),
    .head_ready      (head_ready[0]),
    .head_addr       (head_addr[0]),
    .egr_valid       (egr_valid[0]),
    .egr_data        (egr_data[0]),
    .egr_credit      (egr_credit[0]),
    .egr_drain       (egr_drain[0]),
    .egr_empty       (port_egr_empty[0]),
    .qram_ce         (qram_ce[0]),
    .qram_we         (qram_we[0]),
    .qram_addr       (qram_addr[0]),
    .qram_wdata      (qram_wdata[0]),
    .qram_rdata      (qram_rdata[0])
  );

  pbm_port u_port1 (
    .pclk            (pclk[1]),
    .prst_n          (prst_n[1]),
    .mclk            (mclk),
    .mrst_n          (port_reset_n[1]),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[1]),
    .scan_out        (port_scan_out[1]),
    .mac_rx_tdata    (rx_tdata[1]),
    .mac_rx_tkeep    (rx_tkeep[1]),
    .mac_rx_tlast    (rx_tlast[1]),
    .mac_rx_tuser    (rx_tuser[1]),
    .mac_rx_tvalid   (rx_tvalid[1]),
    .mac_rx_tready   (rx_tready[1]),
    .mac_tx_tdata    (tx_tdata[1]),
    .mac_tx_tkeep    (tx_tkeep[1]),
    .mac_tx_tlast    (tx_tlast[1]),
    .mac_tx_tuser    (tx_tuser[1]),
    .mac_tx_tvalid   (tx_tvalid[1]),
    .mac_tx_tready   (tx_tready[1]),
    .rring_in_valid  (ring_valid[1]),
    .rring_in_write  (ring_write[1]),
    .rring_in_ack    (ring_ack[1]),
    .rring_in_node   (ring_node[1]),
    .rring_in_addr   (ring_addr[1]),
    .rring_in_data   (ring_data[1]),
    .rring_out_valid (ring_valid[2]),
    .rring_out_write (ring_write[2]),
    .rring_out_ack   (ring_ack[2]),
    .rring_out_node  (ring_node[2]),
    .rring_out_addr  (ring_addr[2]),
    .rring_out_data  (ring_data[2]),
    .ing_valid       (ing_valid[1]),
    .ing_ready       (ing_ready[1]),
    .ing_data        (ing_data[1]),
    .ing_first       (ing_first[1]),
    .ing_last        (ing_last[1]),
    .ing_bad         (ing_bad[1]),
    .ing_bytes       (ing_bytes[1]),
    .enq_valid       (enq_valid[1]),
    .enq_ready       (enq_ready[1]),
    .enq_queues      (enq_queues[1]),
    .enq_index       (enq_index[1]),
    .enq_length      (enq_length[1]),
    .enq_bytes       (enq_bytes[1]),
    .rel_valid       (rel_valid[1]),
    .rel_ready       (rel_ready[1]),
    .rel_index       (rel_index[1]),
    .head_valid      (head_valid[1]),
    .head_ready      (head_ready[1]),
    .head_addr       (head_addr[1]),
    .egr_valid       (egr_valid[1]),
    .egr_data        (egr_data[1]),
    .egr_credit      (egr_credit[1]),
    .egr_drain       (egr_drain[1]),
    .egr_empty       (port_egr_empty[1]),
    .qram_ce         (qram_ce[1]),
    .qram_we         (qram_we[1]),
    .qram_addr       (qram_addr[1]),
    .qram_wdata      (qram_wdata[1]),
    .qram_rdata      (qram_rdata[1])
  );

  pbm_port u_port2 (
    .pclk            (pclk[2]),
    .prst_n          (prst_n[2]),
    .mclk            (mclk),
    .mrst_n          (port_reset_n[2]),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[2]),
    .scan_out        (port_scan_out[2]),
    .mac_rx_tdata    (rx_tdata[2]),
    .mac_rx_tkeep    (rx_tkeep[2]),
    .mac_rx_tlast    (rx_tlast[2]),
    .mac_rx_tuser    (rx_tuser[2]),
    .mac_rx_tvalid   (rx_tvalid[2]),
    .mac_rx_tready   (rx_tready[2]),
    .mac_tx_tdata    (tx_tdata[2]),
    .mac_tx_tkeep    (tx_tkeep[2]),
    .mac_tx_tlast    (tx_tlast[2]),
    .mac_tx_tuser    (tx_tuser[2]),
    .mac_tx_tvalid   (tx_tvalid[2]),
    .mac_tx_tready   (tx_tready[2]),
    .rring_in_valid  (ring_valid[2]),
    .rring_in_write  (ring_write[2]),
    .rring_in_ack    (ring_ack[2]),
    .rring_in_node   (ring_node[2]),
    .rring_in_addr   (ring_addr[2]),
    .rring_in_data   (ring_data[2]),
    .rring_out_valid (ring_valid[3]),
    .rring_out_write (ring_write[3]),
    .rring_out_ack   (ring_ack[3]),
    .rring_out_node  (ring_node[3]),
    .rring_out_addr  (ring_addr[3]),
    .rring_out_data  (ring_data[3]),
    .ing_valid       (ing_valid[2]),
    .ing_ready       (ing_ready[2]),
    .ing_data        (ing_data[2]),
    .ing_first       (ing_first[2]),
    .ing_last        (ing_last[2]),
    .ing_bad         (ing_bad[2]),
    .ing_bytes       (ing_bytes[2]),
    .enq_valid       (enq_valid[2]),
    .enq_ready       (enq_ready[2]),
    .enq_queues      (enq_queues[2]),
    .enq_index       (enq_index[2]),
    .enq_length      (enq_length[2]),
    .enq_bytes       (enq_bytes[2]),
    .rel_valid       (rel_valid[2]),
    .rel_ready       (rel_ready[2]),
    .rel_index       (rel_index[2]),
    .head_valid      (head_valid[2]),
    .head_ready      (head_ready[2]),
    .head_addr       (head_addr[2]),
    .egr_valid       (egr_valid[2]),
    .egr_data        (egr_data[2]),
    .egr_credit      (egr_credit[2]),
    .egr_drain       (egr_drain[2]),
    .egr_empty       (port_egr_empty[2]),
    .qram_ce         (qram_ce[2]),
    .qram_we         (qram_we[2]),
    .qram_addr       (qram_addr[2]),
    .qram_wdata      (qram_wdata[2]),
    .qram_rdata      (qram_rdata[2])
  );

  pbm_port u_port3 (
    .pclk            (pclk[3]),
    .prst_n          (prst_n[3]),
    .mclk            (mclk),
    .mrst_n          (port_reset_n[3]),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[3]),
    .scan_out        (port_scan_out[3]),
    .mac_rx_tdata    (rx_tdata[3]),
    .mac_rx_tkeep    (rx_tkeep[3]),
    .mac_rx_tlast    (rx_tlast[3]),
    .mac_rx_tuser    (rx_tuser[3]),
    .mac_rx_tvalid   (rx_tvalid[3]),
    .mac_rx_tready   (rx_tready[3]),
    .mac_tx_tdata    (tx_tdata[3]),
    .mac_tx_tkeep    (tx_tkeep[3]),
    .mac_tx_tlast    (tx_tlast[3]),
    .mac_tx_tuser    (tx_tuser[3]),
    .mac_tx_tvalid   (tx_tvalid[3]),
    .mac_tx_tready   (tx_tready[3]),
    .rring_in_valid  (ring_valid[3]),
    .rring_in_write  (ring_write[3]),
    .rring_in_ack    (ring_ack[3]),
    .rring_in_node   (ring_node[3]),
    .rring_in_addr   (ring_addr[3]),
    .rring_in_data   (ring_data[3]),
    .rring_out_valid (ring_valid[4]),
    .rring_out_write (ring_write[4]),
    .rring_out_ack   (ring_ack[4]),
    .rring_out_node  (ring_node[4]),
    .rring_out_addr  (ring_addr[4]),
    .rring_out_data  (ring_data[4]),
    .ing_valid       (ing_valid[3]),
    .ing_ready       (ing_ready[3]),
    .ing_data        (ing_data[3]),
    .ing_first       (ing_first[3]),
    .ing_last        (ing_last[3]),
    .ing_bad         (ing_bad[3]),
    .ing_bytes       (ing_bytes[3]),
    .enq_valid       (enq_valid[3]),
    .enq_ready       (enq_ready[3]),
    .enq_queues      (enq_queues[3]),
    .enq_index       (enq_index[3]),
    .enq_length      (enq_length[3]),
    .enq_bytes       (enq_bytes[3]),
    .rel_valid       (rel_valid[3]),
    .rel_ready       (rel_ready[3]),
    .rel_index       (rel_index[3]),
    .head_valid      (head_valid[3]),
    .head_ready      (head_ready[3]),
    .head_addr       (head_addr[3]),
    .egr_valid       (egr_valid[3]),
    .egr_data        (egr_data[3]),
    .egr_credit      (egr_credit[3]),
    .egr_drain       (egr_drain[3]),
    .egr_empty       (port_egr_empty[3]),
    .qram_ce         (qram_ce[3]),
    .qram_we         (qram_we[3]),
    .qram_addr       (qram_addr[3]),
    .qram_wdata      (qram_wdata[3]),
    .qram_rdata      (qram_rdata[3])
  );

  // Queue entry SRAMs
  // Tie the entries' unused top byte at the SRAMs, so that the partitions' constant outputs time no pin
  pbm_sram_256x32 u_qram0 (
    .clk   (mclk),
    .ce    (qram_ce[0]),
    .we    (qram_we[0]),
    .addr  (qram_addr[0]),
    .wdata ({8'd0, qram_wdata[0][23:0]}),
    .rdata (qram_rdata[0])
  );

  pbm_sram_256x32 u_qram1 (
    .clk   (mclk),
    .ce    (qram_ce[1]),
    .we    (qram_we[1]),
    .addr  (qram_addr[1]),
    .wdata ({8'd0, qram_wdata[1][23:0]}),
    .rdata (qram_rdata[1])
  );

  pbm_sram_256x32 u_qram2 (
    .clk   (mclk),
    .ce    (qram_ce[2]),
    .we    (qram_we[2]),
    .addr  (qram_addr[2]),
    .wdata ({8'd0, qram_wdata[2][23:0]}),
    .rdata (qram_rdata[2])
  );

  pbm_sram_256x32 u_qram3 (
    .clk   (mclk),
    .ce    (qram_ce[3]),
    .we    (qram_we[3]),
    .addr  (qram_addr[3]),
    .wdata ({8'd0, qram_wdata[3][23:0]}),
    .rdata (qram_rdata[3])
  );

  // Descriptors and ingress
  pbm_desc_mgr u_desc (
    .mclk       (mclk),
    .mrst_n     (mrst_n),
    .scan_en    (scan_en),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_first  (ing_first),
    .ing_last   (ing_last),
    .ing_bad    (ing_bad),
    .ing_bytes  (ing_bytes),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_queues (enq_queues),
    .enq_index  (enq_index),
    .enq_length (enq_length),
    .enq_bytes  (enq_bytes),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_index  (rel_index),
    .wr_valid   (wr_valid),
    .wr_urgent  (wr_urgent),
    .wr_addr    (wr_addr),
    .wr_bank    (wr_bank),
    .wr_data    (wr_data),
    .wr_take    (wr_take),
    .wr_done    (wr_done),
    .drop_pulse (drop_pulse),
    .desc_used  (desc_used),
    .credit_low (credit_low)
  );

  // Read coalescing
  pbm_matcher #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .READS        (READS)
  ) u_match (
    .mclk        (mclk),
    .mrst_n      (mrst_n),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_ready  (head_ready),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_slot     (rd_slot),
    .rd_bank     (rd_bank),
    .rd_offer    (rd_offer),
    .rd_load     (rd_load),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .take_valid  (take_valid),
    .take_slot   (take_slot),
    .take_ports  (take_ports),
    .front_slot  (fanout_front_slot),
    .front_next  (fanout_front_next),
    .serve_port  (fanout_serve_port),
    .egr_drain   (egr_drain),
    .credit_low  (credit_low),
    .egr_empty   (port_egr_empty),
    .join_count  (join_count),
    .slots_used  (slots_used)
  );

  // Memory commands
  pbm_scheduler #(
    .READS (READS)
  ) u_sched (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .wr_valid      (wr_valid),
    .wr_urgent     (wr_urgent),
    .wr_addr       (wr_addr),
    .wr_bank       (wr_bank),
    .wr_data       (wr_data),
    .wr_take       (wr_take),
    .wr_done       (wr_done),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_slot       (rd_slot),
    .rd_bank       (rd_bank),
    .rd_offer      (rd_offer),
    .rd_load       (rd_load),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_ready  (mc_cmd_ready),
    .mc_cmd_write  (mc_cmd_write),
    .mc_cmd_addr   (mc_cmd_addr),
    .mc_cmd_tag    (mc_cmd_tag),
    .mc_cmd_wdata  (mc_cmd_wdata),
    .cmd_write_acc (cmd_write_acc),
    .cmd_read_acc  (cmd_read_acc)
  );

  // Read return
  pbm_return_buffer u_retbuf (
    .mclk         (mclk),
    .mrst_n       (mrst_n),
    .scan_en      (scan_en),
    .mc_rsp_valid (mc_rsp_valid),
    .mc_rsp_tag   (mc_rsp_tag),
    .mc_rsp_data  (mc_rsp_data),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .wr_busy      (rsp_busy),
    .wr_bank      (rsp_bank),
    .rd_may       (buffer_rd_may),
    .rd_en        (buffer_rd_en),
    .rd_slot      (buffer_rd_slot),
    .rd_data      (buffer_rd_data)
  );

  // Delivery to the ports
  pbm_fanout u_fanout (
    .mclk        (mclk),
    .mrst_n      (mrst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .wr_busy     (rsp_busy),
    .wr_bank     (rsp_bank),
    .rd_may      (buffer_rd_may),
    .rd_en       (buffer_rd_en),
    .rd_slot     (buffer_rd_slot),
    .front_slot  (fanout_front_slot),
    .front_next  (fanout_front_next),
    .serve_port  (fanout_serve_port),
    .rd_data     (buffer_rd_data),
    .take_valid  (take_valid),
    .take_slot   (take_slot),
    .take_ports  (take_ports),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_credit  (egr_credit),
    .egr_drain   (egr_drain)
  );

  // Neighbor stream bus
  pbm_stream_pipe u_sbus (
    .mclk           (mclk),
    .sbus_in_valid  (sbus_in_valid),
    .sbus_in_data   (sbus_in_data),
    .sbus_out_valid (sbus_out_valid),
    .sbus_out_data  (sbus_out_data)
  );

  // Top ring node
  pbm_ring_node u_ring (
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .mclk            (mclk),
    .mrst_n          (ring_reset_n),
    .rring_in_valid  (ring_valid[4]),
    .rring_in_write  (ring_write[4]),
    .rring_in_ack    (ring_ack[4]),
    .rring_in_node   (ring_node[4]),
    .rring_in_addr   (ring_addr[4]),
    .rring_in_data   (ring_data[4]),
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

  // Top registers
  pbm_top_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .cmd_write_acc (cmd_write_acc),
    .cmd_read_acc  (cmd_read_acc),
    .join_count    (join_count),
    .drop_pulse    (drop_pulse),
    .desc_used     (desc_used),
    .slots_used    (slots_used)
  );

endmodule
