// Ingress gather and bundle records
module pbm_gather #(
  parameter logic [7:0] FIRST_INDEX = 8'd0
) (
  input  logic            mclk,
  input  logic            mrst_n,
  input  logic            scan_en,
  input  logic            ing_valid,
  output logic            ing_ready,
  input  logic [255:0]    ing_data,
  input  logic            ing_first,
  input  logic            ing_last,
  input  logic            ing_bad,
  input  logic [4:0]      ing_bytes,
  output logic            wr_valid,
  output logic            wr_urgent,
  output logic [15:0]     wr_addr,
  output logic [7:0]      wr_bank,
  output logic [511:0]    wr_data,
  input  logic            wr_take,
  input  logic            wr_done,
  input  logic [4:0]      free_valid,
  input  logic [4:0][7:0] free_index,
  output logic            alloc_pulse,
  output logic            rsv_valid,
  output logic [3:0][3:0] rsv_need,
  input  logic            rsv_grant,
  output logic            commit_ready,
  output logic [7:0]      commit_index,
  output logic [31:0]     commit_mask,
  output logic [5:0]      commit_count,
  output logic [15:0]     commit_seq,
  output logic [7:0]      commit_length,
  output logic [5:0]      commit_bytes,
  output logic            commit_drop,
  output logic [3:0]      commit_dest,
  input  logic            commit_pop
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

  localparam int RECORDS = 4;

  function automatic logic [3:0] count_byte(input logic [7:0] value);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, value[i]};
    end
    return total;
  endfunction

  // Free map and prefetch
  logic [255:0] free_map_q;
  logic [255:0] free_set;
  logic [255:0] alloc_clear;
  logic [15:0]  group_any;
  logic [15:0]  group_ahead;
  logic [15:0]  group_pick;
  logic [15:0]  ahead_mask;
  logic         ahead_any;
  logic         ahead_q;
  logic [7:0]   next_index_q;
  logic [3:0]   group_first;
  logic         group_valid_q;
  logic [3:0]   group_q;
  logic [15:0]  group_onehot_q;
  logic [15:0]  group_bits;
  logic [15:0]  bit_onehot;
  logic [3:0]   bit_first;
  logic         prefetch_fill;
  logic         prefetch_valid_q;
  logic [7:0]   prefetch_index_q;

  // Bundle state
  logic         ready_q;
  logic         open_q;
  logic         cut_q;
  logic [7:0]   burst_q;
  logic         half_q;
  logic [7:0]   index_q;
  logic [15:0]  head_length_q;
  logic         beat_take;
  logic         head_take;
  logic         body_take;
  logic         beat_write;
  logic         beat_complete;
  logic         beat_close;
  logic         next_slot;
  logic         open_next;
  logic         head_ok;
  logic         record_room;
  logic [7:0]   beat_index;

  // Gather buffer
  logic [1:0]         slot_full_q;
  logic               write_slot_q;
  logic               read_slot_q;
  logic [1:0][15:0]   slot_addr_q;
  logic [1:0][7:0]    slot_bank_q;
  logic [1:0][255:0]  slot_low_q;
  logic [1:0][255:0]  slot_high_q;
  logic [1:0]         low_enable;
  logic [1:0]         high_enable;

  // Close stage
  logic         close_valid_q;
  logic [8:0]   close_position_q;
  logic [4:0]   close_bytes_q;
  logic         close_bad_q;
  logic         close_cut_q;
  logic         close_full;
  logic [15:0]  close_length;
  logic         close_length_bad;
  logic [5:0]   close_burst_bytes;

  // Reservation stage
  logic         reserve_stage_q;
  logic [31:0]  reserve_mask_q;
  logic         reserve_valid_q;
  logic [3:0][3:0] reserve_need_q;

  // Records
  // The fields are packed so that they stay plain registers. As unpacked arrays they are inferred
  // as memories, and synthesis then moves record_head_q into their read ports as an unnamed copy.
  logic [RECORDS-1:0][7:0]  record_index_q;
  logic [RECORDS-1:0][31:0] record_mask_q;
  logic [RECORDS-1:0][15:0] record_seq_q;
  logic [RECORDS-1:0][5:0]  record_count_q;
  logic [RECORDS-1:0][7:0]  record_length_q;
  logic [RECORDS-1:0][5:0]  record_bytes_q;
  logic [RECORDS-1:0][3:0]  record_dest_q;
  logic [RECORDS-1:0] record_bad_q;
  logic [RECORDS-1:0] record_closed_q;
  logic [RECORDS-1:0] record_reserved_q;
  logic [1:0]   record_slot_q;
  logic [1:0]   record_head_q;
  logic [1:0]   record_tail_q;
  logic [2:0]   record_used_q;
  logic [10:0]  done_count_q;
  logic         done_q;
  logic         commit_ready_q;
  logic         popped_q;
  logic [8:0]   popped_bursts_q;
  logic         head_ready;

  // Collect freed descriptors
  always_comb begin
    free_set = '0;
    for (int s = 0; s < 5; s++) begin
      if (free_valid[s]) begin
        free_set[free_index[s]] = 1'b1;
      end
    end
  end

  // Pick a nonempty group from the allocation pointer on, wrapping round
  // A port that took its lowest free index reused the descriptor just freed, so the four ports' write and
  // read banks moved together. Each port walks its indices in turn from its own start instead.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ahead_mask[i] = 4'(i) >= next_index_q[3:0];
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map_q[16*g +: 16];
      if (4'(g) > next_index_q[7:4]) begin
        group_ahead[g] = group_any[g];
      end else if (4'(g) == next_index_q[7:4]) begin
        group_ahead[g] = |(free_map_q[16*g +: 16] & ahead_mask);
      end else begin
        group_ahead[g] = 1'b0;
      end
    end
    ahead_any  = |group_ahead;
    group_pick = ahead_any ? group_ahead : group_any;
    group_first = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_pick[g]) begin
        group_first = 4'(g);
      end
    end
  end

  // Pick the first free index of the group, from the pointer on in the pointer's own group
  // The group was chosen from the map of the previous cycle, so the current map is searched and an emptied group
  // only costs a retry.
  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (free_map_q[16*g +: 16] & {16{group_onehot_q[g]}});
    end
    if (ahead_q) begin
      group_bits = group_bits & ahead_mask;
    end
    for (int i = 0; i < 16; i++) begin
      bit_onehot[i] = group_bits[i] & ~|(group_bits & ((16'd1 << i) - 16'd1));
    end
    bit_first = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bit_onehot[i]) begin
        bit_first = bit_first | 4'(i);
      end
    end
    prefetch_fill = group_valid_q & ~prefetch_valid_q & (|group_bits);
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        alloc_clear[16*g+i] = prefetch_fill & group_onehot_q[g] & bit_onehot[i];
      end
    end
  end

  // Update free map and prefetch register
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      free_map_q       <= {256{1'b1}};
      group_valid_q    <= 1'b0;
      group_q          <= 4'd0;
      group_onehot_q   <= 16'd0;
      ahead_q          <= 1'b0;
      next_index_q     <= FIRST_INDEX;
      prefetch_valid_q <= 1'b0;
      prefetch_index_q <= 8'd0;
    end else begin
      free_map_q     <= (free_map_q & ~alloc_clear) | free_set;
      group_valid_q  <= |group_any;
      group_q        <= group_first;
      group_onehot_q <= 16'd1 << group_first;
      ahead_q        <= ahead_any & (group_first == next_index_q[7:4]);
      if (prefetch_fill) begin
        prefetch_valid_q <= 1'b1;
        prefetch_index_q <= {group_q, bit_first};
        next_index_q     <= {group_q, bit_first} + 8'd1;
      end else if (head_take) begin
        prefetch_valid_q <= 1'b0;
      end
    end
  end

  // Classify the beat
  assign ing_ready     = ready_q;
  assign beat_take     = ing_valid & ready_q;
  assign head_take     = beat_take & ~open_q & ing_first;
  assign body_take     = beat_take & open_q;
  assign beat_write    = (head_take | body_take) & ~cut_q;
  assign beat_complete = beat_write & (half_q | ing_last);
  assign beat_close    = (head_take | body_take) & ing_last;
  assign beat_index    = head_take ? prefetch_index_q : index_q;
  assign alloc_pulse   = head_take;

  // Decide readiness for the next beat
  // The header is taken before its queue entries are counted, so the next header waits until that reservation is
  // granted. Space is judged without this cycle's pop to keep the ready flop off the scheduler's paths.
  assign next_slot   = beat_complete ? ~write_slot_q : write_slot_q;
  assign open_next   = (open_q | head_take) & ~beat_close;
  assign record_room = (record_used_q < 3'd3) | ((record_used_q == 3'd3) & ~head_take);
  assign head_ok     = prefetch_valid_q & ~head_take & ~reserve_stage_q & ~reserve_valid_q & record_room;

  // Track the open bundle
  // record_slot_q also serves the close and reservation stages. Copies for those stages would be
  // equal registers, which synthesis merges under one of their names.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      ready_q       <= 1'b0;
      open_q        <= 1'b0;
      cut_q         <= 1'b0;
      burst_q       <= 8'd0;
      half_q        <= 1'b0;
      index_q       <= 8'd0;
      head_length_q <= 16'd0;
      record_slot_q <= 2'd0;
    end else begin
      ready_q <= ~slot_full_q[next_slot] & (open_next | head_ok);
      if (head_take) begin
        index_q       <= prefetch_index_q;
        head_length_q <= ing_data[47:32];
        record_slot_q <= record_tail_q;
        open_q        <= 1'b1;
      end
      if (beat_write) begin
        half_q <= ~half_q;
        if (half_q) begin
          burst_q <= burst_q + 8'd1;
        end
        if (half_q && burst_q == 8'hFF) begin
          cut_q <= 1'b1;
        end
      end
      if (beat_close) begin
        open_q  <= 1'b0;
        cut_q   <= 1'b0;
        burst_q <= 8'd0;
        half_q  <= 1'b0;
      end
    end
  end

  // Fill the gather buffer
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      low_enable[s]  = beat_write & ~half_q & (write_slot_q == 1'(s));
      high_enable[s] = beat_write & half_q & (write_slot_q == 1'(s));
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         low_clock;
    logic         high_clock;
    logic [255:0] low_q;
    logic [255:0] high_q;

    pbm_clock_gate u_low_gate (
      .clk     (mclk),
      .enable  (low_enable[s]),
      .scan_en (scan_en),
      .gclk    (low_clock)
    );

    pbm_clock_gate u_high_gate (
      .clk     (mclk),
      .enable  (high_enable[s]),
      .scan_en (scan_en),
      .gclk    (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= ing_data;
    end

    always_ff @(posedge high_clock) begin
      high_q <= ing_data;
    end

    assign slot_low_q[s]  = low_q;
    assign slot_high_q[s] = high_q;
  end

  // Offer bursts in order
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      slot_full_q  <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      slot_addr_q  <= '0;
      slot_bank_q  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (low_enable[s]) begin
          slot_addr_q[s] <= {beat_index, burst_q};
          slot_bank_q[s] <= 8'b1 << (beat_index[2:0] + burst_q[2:0]);
        end
      end
      if (beat_complete) begin
        slot_full_q[write_slot_q] <= 1'b1;
        write_slot_q              <= ~write_slot_q;
      end
      if (wr_take) begin
        slot_full_q[read_slot_q] <= 1'b0;
        read_slot_q              <= ~read_slot_q;
      end
    end
  end

  assign wr_valid = slot_full_q[read_slot_q];
  assign wr_urgent = slot_full_q == 2'b11;
  assign wr_addr  = slot_addr_q[read_slot_q];
  assign wr_bank  = slot_bank_q[read_slot_q];

  // Copies of the read slot for the data select, each for 32 bits
  // One register selected all 512 bits of the write data, and its buffer chain took 750 ps of the cycle
  // into the scheduler's mc_cmd_wdata in the top's sign-off run (worst setup path, -218.4 ps at SS); with
  // setup repair after the tree the path was still the worst in the next run (-161.5 ps).
  // Each copy is loaded as read_slot_q is; the attribute keeps synthesis from merging them.
  logic [15:0] data_slot_q;

  for (genvar k = 0; k < 16; k++) begin : g_data_slot
    (* keep *) always_ff @(posedge mclk) begin
      if (!mrst_unit_n) begin
        data_slot_q[k] <= 1'b0;
      end else if (wr_take) begin
        data_slot_q[k] <= ~data_slot_q[k];
      end
    end

    if (k < 8) begin : g_low
      assign wr_data[32 * k +: 32] = data_slot_q[k] ? slot_low_q[1][32 * k +: 32] : slot_low_q[0][32 * k +: 32];
    end else begin : g_high
      assign wr_data[32 * k +: 32] = data_slot_q[k] ? slot_high_q[1][32 * (k - 8) +: 32]
                                                    : slot_high_q[0][32 * (k - 8) +: 32];
    end
  end

  // Register the last beat
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      close_valid_q    <= 1'b0;
      close_position_q <= 9'd0;
      close_bytes_q    <= 5'd0;
      close_bad_q      <= 1'b0;
      close_cut_q      <= 1'b0;
    end else begin
      close_valid_q    <= beat_close;
      close_position_q <= {burst_q, half_q};
      close_bytes_q    <= ing_bytes;
      close_bad_q      <= ing_bad | cut_q;
      close_cut_q      <= cut_q;
    end
  end

  // Check the length field against the beats
  assign close_full       = close_bytes_q == 5'd0;
  assign close_length     = {1'b0, {1'b0, close_position_q} + {9'd0, close_full}, close_bytes_q};
  assign close_length_bad = close_length != head_length_q;

  always_comb begin
    if (close_position_q[0]) begin
      close_burst_bytes = close_full ? 6'd0 : {1'b1, close_bytes_q};
    end else begin
      close_burst_bytes = close_full ? 6'd32 : {1'b0, close_bytes_q};
    end
  end

  // Count queue entries of the header
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      reserve_stage_q <= 1'b0;
      reserve_mask_q  <= 32'd0;
      reserve_valid_q <= 1'b0;
      reserve_need_q  <= '0;
    end else begin
      reserve_stage_q <= head_take;
      if (head_take) begin
        reserve_mask_q <= ing_data[31:0];
      end
      if (reserve_stage_q) begin
        reserve_valid_q <= 1'b1;
        for (int q = 0; q < 4; q++) begin
          reserve_need_q[q] <= count_byte(reserve_mask_q[8*q +: 8]);
        end
      end else if (rsv_grant) begin
        reserve_valid_q <= 1'b0;
      end
    end
  end

  assign rsv_valid = reserve_valid_q;
  assign rsv_need  = reserve_need_q;

  // Keep bundle records
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      record_bad_q      <= '0;
      record_closed_q   <= '0;
      record_reserved_q <= '0;
      record_head_q     <= 2'd0;
      record_tail_q     <= 2'd0;
      record_used_q     <= 3'd0;
      done_count_q      <= 11'd0;
      done_q            <= 1'b0;
    end else begin
      done_q <= wr_done;
      if (head_take) begin
        record_closed_q[record_tail_q]   <= 1'b0;
        record_reserved_q[record_tail_q] <= 1'b0;
        record_tail_q                    <= record_tail_q + 2'd1;
      end
      if (close_valid_q) begin
        record_closed_q[record_slot_q] <= 1'b1;
        record_bad_q[record_slot_q]    <= close_bad_q | close_length_bad;
      end
      if (reserve_valid_q && rsv_grant) begin
        record_reserved_q[record_slot_q] <= 1'b1;
      end
      if (commit_pop) begin
        record_head_q <= record_head_q + 2'd1;
      end
      record_used_q <= record_used_q + {2'd0, head_take} - {2'd0, commit_pop};
      done_count_q  <= done_count_q + {10'd0, done_q} - (popped_q ? {2'd0, popped_bursts_q} : 11'd0);
    end
  end

  // Offer the oldest record one cycle after its checks
  // A pop subtracts its bursts one cycle late, so the next record waits for that cycle before it is checked.
  assign head_ready = (record_used_q != 3'd0) & record_closed_q[record_head_q] & record_reserved_q[record_head_q]
                    & (done_count_q > {3'd0, record_length_q[record_head_q]}) & ~popped_q;

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      commit_ready_q  <= 1'b0;
      popped_q        <= 1'b0;
      popped_bursts_q <= 9'd0;
    end else begin
      commit_ready_q  <= head_ready & ~commit_pop;
      popped_q        <= commit_pop;
      popped_bursts_q <= {1'b0, record_length_q[record_head_q]} + 9'd1;
    end
  end

  // Store record fields
  always_ff @(posedge mclk) begin
    if (head_take) begin
      record_index_q[record_tail_q] <= prefetch_index_q;
      record_mask_q[record_tail_q]  <= ing_data[31:0];
      record_seq_q[record_tail_q]   <= ing_data[63:48];
    end
    if (reserve_stage_q) begin
      for (int q = 0; q < 4; q++) begin
        record_dest_q[record_slot_q][q] <= |reserve_mask_q[8*q +: 8];
      end
      record_count_q[record_slot_q] <= 6'({2'd0, count_byte(reserve_mask_q[7:0])} + {2'd0, count_byte(reserve_mask_q[15:8])}
                                          + {2'd0, count_byte(reserve_mask_q[23:16])} + {2'd0, count_byte(reserve_mask_q[31:24])});
    end
    if (close_valid_q) begin
      record_length_q[record_slot_q] <= close_cut_q ? 8'hFF : close_position_q[8:1];
      record_bytes_q[record_slot_q]  <= close_cut_q ? 6'd0 : close_burst_bytes;
    end
  end

  // Present the oldest record
  assign commit_ready  = commit_ready_q;
  assign commit_index  = record_index_q[record_head_q];
  assign commit_mask   = record_mask_q[record_head_q];
  assign commit_count  = record_count_q[record_head_q];
  assign commit_seq    = record_seq_q[record_head_q];
  assign commit_length = record_length_q[record_head_q];
  assign commit_bytes  = record_bytes_q[record_head_q];
  assign commit_drop   = record_bad_q[record_head_q] | ~|record_dest_q[record_head_q];
  assign commit_dest   = record_dest_q[record_head_q];

endmodule
