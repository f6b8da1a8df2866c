// Ingress stream receiver
module pbm_rx_stream (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_en,

  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  input  logic         fifo_ready_next,
  input  logic         fifo_run,
  input  logic         fifo_run_next,
  output logic [263:0] fifo_data
);

  logic         in_take;
  logic         in_clk;
  logic         in_valid;
  logic         in_valid_next;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic         in_user;

  logic         mac_open;
  logic         forward_open;
  logic [8:0]   forward_count;
  logic         forward_bad;
  logic [10:0]  expect_count_q;
  logic [31:0]  expect_keep_q;

  logic         start;
  logic         forward;
  logic         consume;
  logic [15:0]  length_m1;
  logic [31:0]  header_keep;
  logic [8:0]   beat_count;
  logic [10:0]  expect_count;
  logic [31:0]  expect_keep;
  logic         cut;
  logic         beat_bad;
  logic         out_last;
  logic         out_bad;
  logic [5:0]   keep_ones;

  // Capture ingress beat
  assign in_take = mac_rx_tvalid && mac_rx_tready;

  pbm_clock_gate u_in_gate (
    .clk     (pclk),
    .enable  (in_take),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= mac_rx_tdata;
    in_keep <= mac_rx_tkeep;
    in_last <= mac_rx_tlast;
    in_user <= mac_rx_tuser;
  end

  // Decode header length
  assign length_m1 = in_data[47:32] - 16'd1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      header_keep[i] = (i <= length_m1[4:0]);
    end
  end

  // Classify beat
  assign start = !mac_open;
  assign forward = fifo_run && (start || forward_open);
  assign beat_count = start ? 9'd0 : forward_count;
  assign expect_count = start ? length_m1[15:5] : expect_count_q;
  assign expect_keep = start ? header_keep : expect_keep_q;
  assign cut = !in_last && (beat_count == 9'd511);

  always_comb begin
    beat_bad = in_user;
    if (!in_last && (in_keep != 32'hFFFF_FFFF)) begin
      beat_bad = 1'b1;
    end
    if (in_last && ((in_keep != expect_keep) || ({2'd0, beat_count} != expect_count))) begin
      beat_bad = 1'b1;
    end
  end

  assign out_last = in_last || cut;
  assign out_bad = (!start && forward_bad) || beat_bad || cut;

  // Count last-beat bytes
  always_comb begin
    keep_ones = 6'd0;
    for (int i = 0; i < 32; i++) begin
      keep_ones = keep_ones + {5'd0, in_keep[i]};
    end
  end

  // Forward into FIFO
  assign fifo_valid = in_valid && forward;
  assign fifo_data = {in_data, start, out_last, out_bad, keep_ones[4:0]};
  assign consume = in_valid && (!forward || fifo_ready);

  // Track bundle position
  // The MAC shares prst_n, so the first beat after it is a header. After a
  // stop caused by mrst_n the MAC was not reset: the rest of its open bundle
  // is dropped up to its tlast.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      mac_open <= 1'b0;
      forward_open <= 1'b0;
    end else begin
      if (consume) begin
        mac_open <= !in_last;
      end
      if (!fifo_run) begin
        forward_open <= 1'b0;
      end else if (consume) begin
        forward_open <= forward && !out_last;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (consume && forward) begin
      forward_count <= beat_count + 9'd1;
      forward_bad <= out_bad;
    end
    if (consume && forward && start) begin
      expect_count_q <= length_m1[15:5];
      expect_keep_q <= header_keep;
    end
  end

  // Register ready
  assign in_valid_next = in_take || (in_valid && !consume);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      in_valid <= 1'b0;
      mac_rx_tready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      mac_rx_tready <= fifo_run_next && (!in_valid_next || fifo_ready_next);
    end
  end

endmodule
