// Egress queue manager
module pbm_queue_mgr (
  input  logic        mclk,
  input  logic        mrst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [7:0]  enq_queues,
  input  logic [9:0]  enq_index,
  input  logic [7:0]  enq_length,
  input  logic [5:0]  enq_bytes,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [9:0]  rel_index,

  output logic        head_valid,
  input  logic        head_ready,
  output logic [17:0] head_addr,

  input  logic        egr_valid,
  output logic        egr_credit,
  output logic        egr_drain,
  input  logic        egr_empty,
  input  logic        egr_run,
  input  logic        egr_run_next,
  input  logic [3:0]  egr_read_count,
  output logic        beat_last,
  output logic [5:0]  beat_bytes,
  output logic        beat_skip,

  output logic        qram_ce,
  output logic        qram_we,
  output logic [7:0]  qram_addr,
  output logic [31:0] qram_wdata,
  input  logic [31:0] qram_rdata,

  output logic        tx_bundle,
  output logic [8:0]  queue_fill
);

  // Entry ring
  logic [7:0]  ring_head;
  logic [7:0]  ring_tail;
  logic [8:0]  ring_count;

  // Enqueue command
  logic        enq_busy;
  logic [7:0]  enq_mask;
  logic [23:0] enq_content;
  logic [7:0]  enq_mask_next;
  logic        enq_want;
  logic        enq_go;

  // Pop pipeline
  logic        pop_want;
  logic        pop_go;
  logic        prio_pop;
  logic [2:0]  pop_valid;
  logic [23:0] qram_rdata_q;

  // Popped bundles
  logic [3:0][23:0] bundle_entry;
  logic [1:0]  bundle_wr;
  logic [1:0]  bundle_rd;
  logic [2:0]  bundle_count;
  logic [2:0]  bundle_reserved;
  logic        bundle_take;
  logic [23:0] bundle_next;

  // Burst server
  logic        cur_valid;
  logic [9:0]  cur_index;
  logic [7:0]  cur_length;
  logic [5:0]  cur_bytes;
  logic [7:0]  cur_burst;
  logic        cur_last_burst;
  logic        cur_started;
  logic        drain_next;
  logic [2:0]  drain_age;
  logic        empty_seen;
  logic        room;
  logic        head_load;
  logic        drain_push;
  logic [16:0] head_meta;

  // Outstanding bursts
  logic [63:0]      ost_last;
  logic [63:0][5:0] ost_bytes;
  logic [63:0][9:0] ost_index;
  logic [6:0]  ost_wr;
  logic [6:0]  ost_dlv;
  logic [6:0]  ost_rel;
  logic [6:0]  ost_wr_next;
  logic [6:0]  ost_reserved;
  logic        push_valid;
  logic        push_drain;
  logic [16:0] push_entry;
  logic [6:0]  dlv_trailer;
  logic        rel_last;
  logic [9:0]  rel_entry_index;
  logic        dlv_pending;
  logic        rel_pending;
  logic        rel_free;
  logic        retire;
  logic        rel_load;
  logic        rel_done;
  logic        beat_accept;
  logic        beat_phase;
  logic        burst_done;
  logic        dlv_short;

  // Credits
  logic [3:0]  credit_ptr;
  logic [3:0]  credit_gap;
  logic        credit_send;

  // Accept enqueue command
  // The command takes one entry for each queue bit, lowest queue first.
  assign enq_mask_next = enq_mask & (enq_mask - 8'd1);
  assign enq_want = enq_busy;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      enq_busy <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      if (enq_valid && enq_ready) begin
        enq_busy <= (enq_queues != 8'd0);
      end else if (enq_go && (enq_mask_next == 8'd0)) begin
        enq_busy <= 1'b0;
      end
      enq_ready <= !(enq_busy && !(enq_go && (enq_mask_next == 8'd0))) && !(enq_valid && enq_ready);
    end
  end

  always_ff @(posedge mclk) begin
    if (enq_valid && enq_ready) begin
      enq_mask <= enq_queues;
      enq_content <= {enq_bytes, enq_length, enq_index};
    end else if (enq_go) begin
      enq_mask <= enq_mask_next;
    end
  end

  // Pop in enqueue order
  // All eight queues share one ring of entries, so ports that receive the same enqueue commands pop the same
  // bundles in the same order, however far apart their pops fall. The ring has no full check: the top grants at
  // most 256 entries to the port, and an entry's credit returns only with its release, after its pop.
  assign pop_want = (ring_count != 9'd0) && (bundle_reserved != 3'd4);

  // Share the SRAM port
  assign pop_go = pop_want && (prio_pop || !enq_want);
  assign enq_go = enq_want && !pop_go;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      prio_pop <= 1'b0;
    end else begin
      if (pop_want && enq_want) begin
        prio_pop <= !prio_pop;
      end
    end
  end

  // Move the ring pointers
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      ring_head <= 8'd0;
      ring_tail <= 8'd0;
      ring_count <= 9'd0;
    end else begin
      if (pop_go) begin
        ring_head <= ring_head + 8'd1;
      end
      if (enq_go) begin
        ring_tail <= ring_tail + 8'd1;
      end
      ring_count <= ring_count + {8'd0, enq_go} - {8'd0, pop_go};
    end
  end

  // Count entries in use
  // A popped entry stays in use until its bundle is released, because the top
  // holds the entry's credit until then.
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      queue_fill <= 9'd0;
    end else begin
      queue_fill <= queue_fill + {8'd0, enq_go} - {8'd0, rel_done};
    end
  end

  // Drive the SRAM
  // An entry is written in the cycle after its enqueue, so a pop of it in the
  // next cycle reads it only after the write.
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      qram_ce <= 1'b0;
      qram_we <= 1'b0;
      qram_addr <= 8'd0;
      qram_wdata <= 32'd0;
    end else begin
      qram_ce <= pop_go || enq_go;
      qram_we <= enq_go;
      if (pop_go) begin
        qram_addr <= ring_head;
      end else if (enq_go) begin
        qram_addr <= ring_tail;
      end
      if (enq_go) begin
        qram_wdata <= {8'd0, enq_content};
      end
    end
  end

  // Carry pops through the read latency
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      pop_valid <= 3'd0;
    end else begin
      pop_valid <= {pop_valid[1:0], pop_go};
    end
  end

  always_ff @(posedge mclk) begin
    qram_rdata_q <= qram_rdata[23:0];
  end

  // Queue popped bundles
  assign bundle_take = !cur_valid && (bundle_count != 3'd0);

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      bundle_wr <= 2'd0;
      bundle_rd <= 2'd0;
      bundle_count <= 3'd0;
      bundle_reserved <= 3'd0;
    end else begin
      if (pop_valid[2]) begin
        bundle_wr <= bundle_wr + 2'd1;
      end
      if (bundle_take) begin
        bundle_rd <= bundle_rd + 2'd1;
      end
      bundle_count <= bundle_count + {2'd0, pop_valid[2]} - {2'd0, bundle_take};
      bundle_reserved <= bundle_reserved + {2'd0, pop_go} - {2'd0, bundle_take};
    end
  end

  always_ff @(posedge mclk) begin
    if (pop_valid[2]) begin
      bundle_entry[bundle_wr] <= qram_rdata_q;
    end
  end

  // Serve one bundle at a time
  // A drain also lasts until a partly requested bundle is pushed for release, so that delivery resumes at the
  // start of a bundle. The push needs room, which the held releases free only after empty_seen.
  assign bundle_next = bundle_entry[bundle_rd];
  assign drain_next = !egr_run_next || (egr_drain && (!empty_seen || cur_started));
  assign cur_last_burst = (cur_burst == cur_length);
  assign room = (ost_reserved != 7'd64);
  assign head_load = !egr_drain && !drain_next && cur_valid && !head_valid && room;
  assign drain_push = egr_drain && cur_valid && room;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      cur_valid <= 1'b0;
    end else if (bundle_take) begin
      cur_valid <= 1'b1;
    end else if ((head_load && cur_last_burst) || drain_push) begin
      cur_valid <= 1'b0;
    end
  end

  // Mark a partly requested bundle
  always_ff @(posedge mclk) begin
    if (!mrst_n || bundle_take || drain_push || (head_load && cur_last_burst)) begin
      cur_started <= 1'b0;
    end else if (head_load) begin
      cur_started <= 1'b1;
    end
  end

  always_ff @(posedge mclk) begin
    if (bundle_take) begin
      cur_index <= bundle_next[9:0];
      cur_length <= bundle_next[17:10];
      cur_bytes <= bundle_next[23:18];
      cur_burst <= 8'd0;
    end else if (head_load) begin
      cur_burst <= cur_burst + 8'd1;
    end
  end

  // Present burst requests
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      head_valid <= 1'b0;
      head_addr <= 18'd0;
      head_meta <= 17'd0;
    end else begin
      head_valid <= !drain_next && ((head_valid && !head_ready) || head_load);
      if (head_load) begin
        head_addr <= {cur_index, cur_burst};
        head_meta <= {cur_last_burst, cur_bytes, cur_index};
      end
    end
  end

  // Record requests in order
  // A request still waiting when drain starts is recorded as well, so its
  // bundle is released with the others.
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      push_valid <= 1'b0;
      push_drain <= 1'b0;
    end else begin
      push_valid <= (head_valid && (head_ready || drain_next)) || drain_push;
      push_drain <= (head_valid && drain_next) || drain_push;
    end
    if (drain_push) begin
      push_entry <= {1'b1, cur_bytes, cur_index};
    end else begin
      push_entry <= head_meta;
    end
  end

  assign ost_wr_next = ost_wr + {6'd0, push_valid};

  always_ff @(posedge mclk) begin
    if (push_valid) begin
      ost_last[ost_wr[5:0]] <= push_entry[16];
      ost_bytes[ost_wr[5:0]] <= push_entry[15:10];
      ost_index[ost_wr[5:0]] <= push_entry[9:0];
    end
  end

  // Match delivered bursts
  // During a drain the requested bursts are passed on for release only once empty_seen is set. Until the top
  // reports the port empty, a head, window entry, queued read, slot or tag of the top can still name their
  // descriptor, and a released descriptor can go to a new bundle that would join the old read.
  assign dlv_trailer = {ost_last[ost_dlv[5:0]], ost_bytes[ost_dlv[5:0]]};
  assign dlv_pending = (ost_dlv != ost_wr);
  assign beat_last = dlv_trailer[6];
  assign beat_bytes = dlv_trailer[5:0];
  assign beat_accept = egr_valid && egr_run && !egr_drain;
  assign burst_done = beat_accept && beat_phase && dlv_pending;
  assign dlv_short = beat_last && (beat_bytes != 6'd0) && (!beat_bytes[5] || (beat_bytes[4:0] == 5'd0));

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      beat_phase <= 1'b0;
      beat_skip <= 1'b0;
      ost_wr <= 7'd0;
      ost_dlv <= 7'd0;
      tx_bundle <= 1'b0;
    end else begin
      ost_wr <= ost_wr_next;
      if (!egr_run || egr_drain) begin
        beat_phase <= 1'b0;
      end else if (beat_accept) begin
        beat_phase <= !beat_phase;
      end
      beat_skip <= beat_accept && !beat_phase && dlv_short;
      if ((egr_drain || push_drain) && empty_seen) begin
        ost_dlv <= ost_wr_next;
      end else if (burst_done) begin
        ost_dlv <= ost_dlv + 7'd1;
      end
      tx_bundle <= burst_done && dlv_trailer[6];
    end
  end

  // Release bundles in order
  assign rel_last = ost_last[ost_rel[5:0]];
  assign rel_entry_index = ost_index[ost_rel[5:0]];
  assign rel_pending = (ost_rel != ost_dlv);
  assign rel_free = !rel_valid || rel_ready;
  assign retire = rel_pending && (!rel_last || rel_free);
  assign rel_load = rel_pending && rel_last && rel_free;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      ost_rel <= 7'd0;
      ost_reserved <= 7'd0;
      rel_valid <= 1'b0;
      rel_index <= 10'd0;
      rel_done <= 1'b0;
    end else begin
      rel_done <= rel_valid && rel_ready;
      if (retire) begin
        ost_rel <= ost_rel + 7'd1;
      end
      ost_reserved <= ost_reserved + {6'd0, head_load || drain_push} - {6'd0, retire};
      rel_valid <= rel_load || (rel_valid && !rel_ready);
      if (rel_load) begin
        rel_index <= rel_entry_index;
      end
    end
  end

  // Return egress credits
  // A skipped beat frees its FIFO place at once, so it counts as read. The credit leaves the partition
  // in the cycle that it is found, from the read pointer's synchronizer through a few gates (within the
  // half-cycle budget of the egr_ outputs), and the top registers it. A register here made the loop a
  // cycle longer than the eight FIFO places cover when other delays add up: beside a MAC that holds
  // tready low at times, the other ports on the same flow fell to 987 beats per 1000 pclk cycles.
  assign credit_gap = egr_read_count - credit_ptr;
  assign credit_send = egr_run && !drain_next && (credit_gap >= 4'd2);

  always_ff @(posedge mclk) begin
    if (!mrst_n || !egr_run) begin
      credit_ptr <= 4'd0;
    end else begin
      credit_ptr <= credit_ptr + {credit_send, 1'b0} - {3'd0, beat_skip && beat_accept};
    end
  end

  assign egr_credit = credit_send;

  always_ff @(posedge mclk) begin
    egr_drain <= drain_next;
  end

  // Wait for the top to empty the port
  // Drain ends only on an empty flag sampled four cycles after it started,
  // so a flag left over from before the drain can't end it.
  always_ff @(posedge mclk) begin
    if (!mrst_n || !egr_drain) begin
      drain_age <= 3'd0;
      empty_seen <= 1'b0;
    end else begin
      if (drain_age != 3'd4) begin
        drain_age <= drain_age + 3'd1;
      end
      if ((drain_age == 3'd4) && egr_empty) begin
        empty_seen <= 1'b1;
      end
    end
  end

endmodule
