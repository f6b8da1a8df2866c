// Coalescing read matcher
module pbm_matcher #(
  parameter int WINDOW_DEPTH = 16,
  parameter int READS = 6
) (
  input  logic             mclk,
  input  logic             mrst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][17:0] head_addr,
  output logic [3:0]       head_ready,

  output logic [READS-1:0]       rd_valid,
  output logic [READS-1:0][17:0] rd_addr,
  output logic [READS-1:0][8:0]  rd_slot,
  output logic [READS-1:0][7:0]  rd_bank,
  input  logic [READS-1:0]       rd_offer,
  input  logic                   rd_load,

  output logic [3:0]       push_valid,
  output logic [3:0][8:0]  push_slot,
  output logic             alloc_valid,
  output logic [8:0]       alloc_slot,

  input  logic             take_valid,
  input  logic [8:0]       take_slot,
  input  logic [3:0]       take_ports,
  input  logic [3:0][8:0]  front_slot,
  input  logic [3:0][8:0]  front_next,
  input  logic [1:0]       serve_port,

  input  logic [3:0]       egr_drain,
  input  logic [3:0]       credit_low,
  output logic [3:0]       egr_empty,

  output logic [2:0]       join_count,
  output logic [9:0]       slots_used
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

  localparam int W = WINDOW_DEPTH;
  localparam int WB = $clog2(W);
  localparam int SLOTS = 512;
  localparam int PORT_LIMIT = 64;
  localparam int DOUBLES = READS - 4;
  localparam int RB = $clog2(READS + 1);
  localparam int LAG_MAX = 63;
  localparam int LB = $clog2(LAG_MAX + 1);

  // head registers
  logic [3:0]        front_valid;
  logic [3:0][17:0]  front_addr;
  logic [3:0][7:0]   front_bank;
  logic [3:0]        back_valid;
  logic [3:0][17:0]  back_addr;

  // window
  logic [W-1:0]      win_valid;
  logic [17:0]       win_addr [W];
  logic [8:0]        win_slot [W];
  logic [2:0]        win_count [W];
  logic [2:0]        win_joins [W];
  logic [WB-1:0]     win_ptr;

  // slot state
  logic [2:0]        slot_count [SLOTS];
  logic [SLOTS-1:0]  slot_free;
  logic [1:0]        spare_valid;
  logic [7:0]        spare_index [2];
  logic              spare_turn;

  // write-back of an evicted window entry
  logic              evict_valid;
  logic [8:0]        evict_slot;
  logic [2:0]        evict_count;
  logic [2:0]        evict_joins;

  // read queue
  logic [READS-1:0]       queue_valid;
  logic [READS-1:0][17:0] queue_addr;
  logic [READS-1:0][8:0]  queue_slot;
  logic [READS-1:0][7:0]  queue_bank;
  logic [7:0]             queue_banks;
  logic [READS-1:0]       offer_shift;
  logic [READS-1:0]       take_left;
  logic [READS-1:0]       take_load;
  logic [READS-1:0]       stay_load;
  logic [READS-1:0][17:0] take_addr;
  logic [READS-1:0][8:0]  take_slot_next;
  logic [READS-1:0][7:0]  take_bank;
  logic [READS-1:0][17:0] stay_addr;
  logic [READS-1:0][8:0]  stay_slot;
  logic [READS-1:0][7:0]  stay_bank;
  logic [RB-1:0]          queue_count;
  logic [3:0]             bank_count;
  logic [RB-1:0]          queue_doubled;
  logic                   double_ok_q;

  logic [3:0]        drain_q;
  logic [3:0]        front_live;
  logic [3:0][6:0]   pending;
  logic [3:0]        port_full;
  logic [3:0][LB-1:0] lag;
  logic              leader_pop;
  logic [3:0][3:0]   further;
  logic [3:0][3:0]   fuller;
  logic [3:0][3:0]   alike;
  logic [3:0][3:0]   level;
  logic [3:0][3:0]   older;
  logic [3:0][3:0]   older_next;
  logic [3:0][3:0]   favour;
  logic [3:0]        outranked;

  logic [3:0][W-1:0] hit;
  logic [W-1:0]      joinable;
  logic [3:0]        matched;
  logic [3:0]        join_now;
  logic [3:0][8:0]   join_slot;
  logic [3:0]        front_overlap;
  logic              pick_double;
  logic [3:0]        candidate;
  logic              pick_allowed;
  logic              pick;
  logic [1:0]        pick_port;
  logic [3:0]        picked;
  logic [3:0]        pop;
  logic              alloc_bank;
  logic [8:0]        new_slot;
  logic [2:0]        takes;
  logic [W-1:0]      take_hit;
  logic              take_evict;
  logic              take_array;
  logic [2:0]        array_count;
  logic [2:0]        array_count_q;
  logic [2:0]        array_left;
  logic [2:0]        evict_left;
  logic [2:0]        win_left [W];
  logic [2:0]        win_join_add [W];
  logic [W-1:0]      win_release;
  logic              release_valid;
  logic              free_valid;
  logic              evict_next;

  function automatic logic [7:0] bank_of(input logic [2:0] burst, input logic [2:0] index);
    logic [2:0] bank;
    bank = burst + index;
    return 8'b1 << bank;
  endfunction

  // A draining port's heads are dropped: they are never joined or picked.
  assign front_live = front_valid & ~drain_q;

  // compare front heads with the window
  always_comb begin
    for (int e = 0; e < W; e++) begin
      joinable[e] = ({1'b0, win_count[e]} + {1'b0, win_joins[e]}) <= 4'd3;
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < W; e++) begin
        hit[p][e] = win_valid[e] && (win_addr[e] == front_addr[p]);
      end
      matched[p]  = front_live[p] && (hit[p] != '0);
      join_now[p] = matched[p] && !port_full[p] && ((hit[p] & joinable) != '0);
      join_slot[p] = '0;
      for (int e = 0; e < W; e++) begin
        join_slot[p] = join_slot[p] | (hit[p][e] ? win_slot[e] : 9'd0);
      end
    end
  end

  // pick one new read
  // A pick avoids the banks of the waiting reads, except that up to DOUBLES of them may share a bank
  // with an older one. A full queue therefore still holds four banks, and one of them is outside the
  // three banks that the scheduler keeps closed. A read picked into a bank that is closed now waits
  // in the queue until the bank opens.
  always_comb begin
    queue_banks = 8'd0;
    queue_count = '0;
    for (int r = 0; r < READS; r++) begin
      queue_banks = queue_banks | (queue_valid[r] ? queue_bank[r] : 8'd0);
      queue_count = queue_count + RB'(queue_valid[r]);
    end
    bank_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      bank_count = bank_count + 4'(queue_banks[b]);
    end
    queue_doubled = queue_count - RB'(bank_count);
  end

  // Allow a doubled bank from a flag set a cycle earlier
  // The flag is judged on the queue before the scheduler's take, and a take never adds a doubled
  // read, so it can only be too strict. The pick enters only at the last select. Counting the banks
  // in the pick's own cycle would put a popcount in front of the pick.
  assign pick_double = (picked & front_overlap) != 4'd0;

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      double_ok_q <= 1'b0;
    end else begin
      double_ok_q <= pick_double ? (queue_doubled < RB'(DOUBLES - 1)) : (queue_doubled < RB'(DOUBLES));
    end
  end

  assign alloc_bank   = spare_valid[spare_turn] ? spare_turn : !spare_turn;
  // A spare slot's bit 0 is its bank, so only the index is stored
  assign new_slot     = {spare_index[alloc_bank], alloc_bank};
  assign pick_allowed = !queue_valid[READS-1] && (spare_valid != 2'b00);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      front_overlap[p] = (front_bank[p] & queue_banks) != 8'd0;
      candidate[p]     = front_live[p] && !matched[p] && !port_full[p] && (!front_overlap[p] || double_ok_q);
    end
    for (int p = 0; p < 4; p++) begin
      outranked[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          outranked[p] = outranked[p] | (candidate[q] & favour[q][p]);
        end
      end
    end
    pick = pick_allowed && (candidate != 4'd0);
    for (int p = 0; p < 4; p++) begin
      picked[p] = pick_allowed && candidate[p] && !outranked[p];
      pop[p]    = join_now[p] || picked[p];
    end
    pick_port = {picked[3] | picked[2], picked[3] | picked[1]};
  end

  // head registers
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      front_valid <= '0;
      back_valid  <= '0;
      head_ready  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (drain_q[p]) begin
          front_valid[p] <= 1'b0;
          back_valid[p]  <= 1'b0;
        end else if (pop[p] || !front_valid[p]) begin
          if (back_valid[p]) begin
            front_valid[p] <= 1'b1;
            front_addr[p]  <= back_addr[p];
            front_bank[p]  <= bank_of(back_addr[p][2:0], back_addr[p][10:8]);
            back_valid[p]  <= head_valid[p] && head_ready[p];
            back_addr[p]   <= head_addr[p];
          end else begin
            front_valid[p] <= head_valid[p] && head_ready[p];
            front_addr[p]  <= head_addr[p];
            front_bank[p]  <= bank_of(head_addr[p][2:0], head_addr[p][10:8]);
          end
        end else if (head_valid[p] && head_ready[p]) begin
          back_valid[p] <= 1'b1;
          back_addr[p]  <= head_addr[p];
        end
        head_ready[p] <= drain_q[p] || !(front_valid[p] && !pop[p] && (back_valid[p] || (head_valid[p] && head_ready[p])));
      end
    end
  end

  // locate the taken slot
  always_comb begin
    takes = 3'd0;
    for (int p = 0; p < 4; p++) begin
      takes = takes + {2'd0, take_ports[p]};
    end
    for (int e = 0; e < W; e++) begin
      take_hit[e] = take_valid && win_valid[e] && (win_slot[e] == take_slot);
    end
    take_evict  = take_valid && evict_valid && (evict_slot == take_slot);
    take_array  = take_valid && !take_evict && (take_hit == '0);
    array_count = array_count_q;
    array_left  = array_count - takes;
    evict_left  = evict_count + evict_joins - (take_evict ? takes : 3'd0);
  end

  // Count joins and takes per window entry. The slot is released only when nothing is left
  // and no head joins in the same cycle, so a join in the cycle of the last take keeps it.
  always_comb begin
    release_valid = 1'b0;
    for (int e = 0; e < W; e++) begin
      win_left[e]     = win_count[e] + win_joins[e] - (take_hit[e] ? takes : 3'd0);
      win_join_add[e] = 3'd0;
      for (int p = 0; p < 4; p++) begin
        win_join_add[e] = win_join_add[e] + {2'd0, join_now[p] && hit[p][e]};
      end
      win_release[e] = take_hit[e] && (win_left[e] == 3'd0) && (win_join_add[e] == 3'd0);
    end
    if (win_release != '0) begin
      release_valid = 1'b1;
    end
    if (take_evict && (evict_left == 3'd0)) begin
      release_valid = 1'b1;
    end
    if (take_array && (array_left == 3'd0)) begin
      release_valid = 1'b1;
    end
    evict_next = pick && win_valid[win_ptr] && !win_release[win_ptr];
  end

  // window update
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      win_valid <= '0;
      win_ptr   <= '0;
    end else begin
      for (int e = 0; e < W; e++) begin
        win_count[e] <= win_left[e];
        win_joins[e] <= win_join_add[e];
        if (win_release[e]) begin
          win_valid[e] <= 1'b0;
        end
      end
      if (pick) begin
        win_valid[win_ptr] <= 1'b1;
        win_addr[win_ptr]  <= front_addr[pick_port];
        win_slot[win_ptr]  <= new_slot;
        win_count[win_ptr] <= 3'd1;
        win_joins[win_ptr] <= 3'd0;
        win_ptr            <= (win_ptr == WB'(W - 1)) ? '0 : win_ptr + 1'b1;
      end
    end
  end

  // evicted entry keeps counting outside the window
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= evict_next;
    end
    evict_slot  <= win_slot[win_ptr];
    evict_count <= win_left[win_ptr];
    evict_joins <= win_join_add[win_ptr];
  end

  // Write the slot counts a cycle late, from registers
  // The take's slot and count come from the fan-out's take_slot through the window compare, and
  // decoding them straight into the 512-entry array put the decode and its 1,536 enables on that
  // path (450 ps short of the cycle at placement). The writes are registered first, and the read
  // below forwards them until they land.
  logic              evict_keep;
  logic              evict_wr_valid;
  logic [8:0]        evict_wr_slot;
  logic [2:0]        evict_wr_count;
  logic              take_wr_valid;
  logic [8:0]        take_wr_slot;
  logic [2:0]        take_wr_count;

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      evict_wr_valid <= 1'b0;
      take_wr_valid  <= 1'b0;
    end else begin
      evict_wr_valid <= evict_keep;
      take_wr_valid  <= take_array;
    end
    evict_wr_slot  <= evict_slot;
    evict_wr_count <= evict_left;
    take_wr_slot   <= take_slot;
    take_wr_count  <= array_left;
  end

  // Count of each port front's slot, kept up to date, so the 512-entry read is off the serve path
  // The fan-out serves one of its four port fronts (front_slot, registered there) each cycle, and
  // the count of the served slot is read a cycle ahead of its take. Read at the served slot, the
  // 512-entry array sat behind the fan-out's choice of port, itself behind the response tag (96 ps
  // short of the cycle at SS in sign-off, commit e131bb5). Each front's count is read here from the
  // registered slot instead, with the writes of this cycle and the registered ones not yet in the
  // array forwarded, newest first, and only the four counts wait for the choice. A front is served
  // only when its slot has stood one cycle: front_valid follows front_slot by a cycle, and a port's
  // list head moves only when it is taken, which clears front_valid for two cycles.
  logic [3:0]        front_now_hit;
  logic [3:0][2:0]   front_now;
  logic [3:0][2:0]   front_count;

  // Copies of the front slots for the read of the counts, one for each group of 32 slots
  // front_next is the fan-out's next front slot, which its front_slot registers. With the
  // registered front slot as the read's select, its low bit carried about 1,000 loads here and in
  // the fan-out, on a chain of repair buffers in front of the fan-out's port choice (commit
  // 019f7f0). Each copy selects within its own group, and a copy of the high bits selects the group.
  // The copies load what front_slot loads, every cycle, so they equal it; the attribute keeps
  // synthesis from merging them.
  localparam int GROUPS = 16;
  localparam int GB = $clog2(GROUPS);
  localparam int EB = $clog2(SLOTS / GROUPS);

  logic [3:0][GROUPS-1:0][EB-1:0] count_entry;
  logic [3:0][GB-1:0]             count_group;
  logic [3:0][GROUPS-1:0][2:0]    count_part;

  for (genvar p = 0; p < 4; p++) begin : g_count_select
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      (* keep *) always_ff @(posedge mclk) begin
        count_entry[p][g] <= front_next[p][EB-1:0];
      end
    end
    (* keep *) always_ff @(posedge mclk) begin
      count_group[p] <= front_next[p][8:EB];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        count_part[p][g] = slot_count[g * (SLOTS / GROUPS) + int'(count_entry[p][g])];
      end
    end
  end

  always_comb begin
    evict_keep = evict_valid && !(take_evict && (evict_left == 3'd0));
    for (int p = 0; p < 4; p++) begin
      front_now_hit[p] = 1'b1;
      if (take_array && (take_slot == front_slot[p])) begin
        front_now[p] = array_left;
      end else if (evict_keep && (evict_slot == front_slot[p])) begin
        front_now[p] = evict_left;
      end else begin
        front_now_hit[p] = 1'b0;
        front_now[p]     = front_count[p];
      end
    end
  end

  always_ff @(posedge mclk) begin
    array_count_q <= front_now[serve_port];
    for (int p = 0; p < 4; p++) begin
      if (front_now_hit[p]) begin
        front_count[p] <= front_now[p];
      end else if (take_wr_valid && (take_wr_slot == front_slot[p])) begin
        front_count[p] <= take_wr_count;
      end else if (evict_wr_valid && (evict_wr_slot == front_slot[p])) begin
        front_count[p] <= evict_wr_count;
      end else begin
        front_count[p] <= count_part[p][count_group[p]];
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (evict_wr_valid) begin
      slot_count[evict_wr_slot] <= evict_wr_count;
    end
    if (take_wr_valid) begin
      slot_count[take_wr_slot] <= take_wr_count;
    end
  end

  logic [1:0]  spare_found;
  logic [8:0]  spare_first [2];
  logic [1:0][SLOTS/2-1:0] bank_free;
  logic [1:0][7:0]         bank_first;

  // first free slot of each bank
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bank_free[s % 2][s / 2] = slot_free[s];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_spare
    pbm_find_first #(.WIDTH(SLOTS / 2)) u_first (
      .bits  (bank_free[b]),
      .found (spare_found[b]),
      .index (bank_first[b])
    );

    assign spare_first[b] = {bank_first[b], 1'(b)};
  end

  // Return a released slot to the free map a cycle later, off the match and take paths.
  // Its window entry is cleared in the release cycle, so nothing can join it meanwhile. The released
  // slot is always the take's slot, so take_wr_slot carries it and needs no copy of its own.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= release_valid;
    end
  end

  // free slots and prefetch
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      slot_free   <= '1;
      spare_valid <= 2'b00;
      spare_turn  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!spare_valid[b]) begin
          spare_valid[b] <= spare_found[b];
          spare_index[b] <= bank_first[b];
          if (spare_found[b]) begin
            slot_free[spare_first[b]] <= 1'b0;
          end
        end else if (pick && (alloc_bank == b[0])) begin
          spare_valid[b] <= 1'b0;
        end
      end
      if (free_valid) begin
        slot_free[take_wr_slot] <= 1'b1;
      end
      if (pick) begin
        spare_turn <= !alloc_bank;
      end
    end
  end

  // return slots in use
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      slots_used <= 10'd0;
    end else begin
      slots_used <= slots_used + 10'(pick) - 10'(release_valid);
    end
  end

  // Track each port's lag behind the port that has popped most heads
  // A lag saturates at LAG_MAX, one below a port's limit of pending slots, so a port back from
  // idle comes first for about LAG_MAX picks at most.
  always_comb begin
    leader_pop = 1'b0;
    for (int p = 0; p < 4; p++) begin
      leader_pop = leader_pop | (pop[p] && (lag[p] == '0));
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      lag <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (leader_pop && !pop[p] && (lag[p] != LB'(LAG_MAX))) begin
          lag[p] <= lag[p] + 1'b1;
        end else if (!leader_pop && pop[p]) begin
          lag[p] <= lag[p] - 1'b1;
        end
      end
    end
  end

  // Rank the ports for the next pick
  // A port whose egress queue has fewer than 16 free entries comes first, because the ingress ports
  // wait for its reservations. Served by lag alone, such a port kept its full queue while the
  // others ran empty, and the channel then lacked both writes and reads. Among ports alike in
  // that, the port that lags most comes first, the least recently picked among equals, so a port
  // that reads alone behind the others gets the picks that bring it back to their reads. The
  // ranking is registered, and the pick only checks each candidate against it. The lags and flags
  // in it are a cycle old. Among ports alike in credits no port starves: each pick that goes ahead
  // of a waiting port brings the two lags one closer, and at equal lags the waiting port comes
  // first after at most three picks.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        fuller[p][q]     = 1'b0;
        alike[p][q]      = 1'b0;
        further[p][q]    = 1'b0;
        level[p][q]      = 1'b0;
        older_next[p][q] = 1'b0;
        if (q != p) begin
          fuller[p][q]     = credit_low[p] && !credit_low[q];
          alike[p][q]      = credit_low[p] == credit_low[q];
          further[p][q]    = lag[p] > lag[q];
          level[p][q]      = lag[p] == lag[q];
          older_next[p][q] = (older[p][q] && !picked[p]) || picked[q];
        end
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          older[p][q]  <= p < q;
          favour[p][q] <= p < q;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          older[p][q]  <= older_next[p][q];
          favour[p][q] <= fuller[p][q] || (alike[p][q] && (further[p][q] || (level[p][q] && older_next[p][q])));
        end
      end
    end
  end

  // read queue towards the scheduler
  // The scheduler may take any waiting read. The reads behind it move up to close the gap, and a pick
  // joins behind the reads that stay, so the queue stays in age order with the oldest in entry 0.
  // The scheduler offers one read (rd_offer) and says whether its command register loads in this
  // cycle (rd_load), which follows mc_cmd_ready. The queue forms its next state both for the offered
  // read taken (take_*) and for no read taken (stay_*), and rd_load chooses between them at the
  // registers, so mc_cmd_ready meets one select in front of them instead of each entry's shift, fill
  // and load decision.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      offer_shift[r] = (rd_offer & READS'((1 << (r + 1)) - 1)) != '0;
      take_left[r]   = offer_shift[r] ? (r < READS - 1) && queue_valid[(r + 1) % READS] : queue_valid[r];
    end
    for (int r = 0; r < READS; r++) begin
      take_load[r] = pick && !take_left[r] && ((r == 0) || take_left[(r + READS - 1) % READS]);
      stay_load[r] = pick && !queue_valid[r] && ((r == 0) || queue_valid[(r + READS - 1) % READS]);
    end
    for (int r = 0; r < READS; r++) begin
      take_addr[r]      = queue_addr[r];
      take_slot_next[r] = queue_slot[r];
      take_bank[r]      = queue_bank[r];
      if (take_load[r]) begin
        take_addr[r]      = front_addr[pick_port];
        take_slot_next[r] = new_slot;
        take_bank[r]      = front_bank[pick_port];
      end else if (offer_shift[r]) begin
        take_addr[r]      = queue_addr[(r + 1) % READS];
        take_slot_next[r] = queue_slot[(r + 1) % READS];
        take_bank[r]      = queue_bank[(r + 1) % READS];
      end
      stay_addr[r] = queue_addr[r];
      stay_slot[r] = queue_slot[r];
      stay_bank[r] = queue_bank[r];
      if (stay_load[r]) begin
        stay_addr[r] = front_addr[pick_port];
        stay_slot[r] = new_slot;
        stay_bank[r] = front_bank[pick_port];
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= rd_load ? (take_left | take_load) : (queue_valid | stay_load);
    end
    queue_addr <= rd_load ? take_addr : stay_addr;
    queue_slot <= rd_load ? take_slot_next : stay_slot;
    queue_bank <= rd_load ? take_bank : stay_bank;
  end

  assign rd_valid = queue_valid;
  assign rd_addr  = queue_addr;
  assign rd_slot  = queue_slot;
  assign rd_bank  = queue_bank;

  // pending slots per port
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      pending   <= '0;
      port_full <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pending[p]   <= pending[p] + 7'(pop[p]) - 7'(take_valid && take_ports[p]);
        port_full[p] <= (pending[p] + 7'(pop[p]) - 7'(take_valid && take_ports[p])) >= 7'(PORT_LIMIT);
      end
    end
  end

  // drain state of each port
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      drain_q   <= '0;
      egr_empty <= '0;
    end else begin
      drain_q <= egr_drain;
      for (int p = 0; p < 4; p++) begin
        egr_empty[p] <= drain_q[p] && (pending[p] == 7'd0) && !front_valid[p] && !back_valid[p];
      end
    end
  end

  // outputs to the fan-out and the registers
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      push_valid  <= '0;
      alloc_valid <= 1'b0;
      join_count  <= '0;
    end else begin
      push_valid  <= pop;
      alloc_valid <= pick;
      join_count  <= 3'(join_now[0]) + 3'(join_now[1]) + 3'(join_now[2]) + 3'(join_now[3]);
    end
    for (int p = 0; p < 4; p++) begin
      push_slot[p] <= picked[p] ? new_slot : join_slot[p];
    end
    alloc_slot <= new_slot;
  end

endmodule
