// Saar-PBM testbench scoreboard
package pbm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BUNDLES = 65536;
  localparam int MAX_FLOWS = 64;
  localparam int MAX_DIRECTED = 64;

  // delivery status of one bundle at one port
  localparam int REQUIRED = 0;
  localparam int MAYBE = 1;
  localparam int FORBIDDEN = 2;

  // bundle kinds
  localparam int KIND_GOOD = 0;
  localparam int KIND_TUSER = 1;
  localparam int KIND_KEEP_MID = 2;
  localparam int KIND_KEEP_LAST = 3;
  localparam int KIND_KEEP_ZERO = 4;
  localparam int KIND_LENGTH = 5;
  localparam int KIND_ZERO_MASK = 6;
  localparam int KIND_OVERSIZE = 7;

  // A beat can sit in the ingress FIFO and the receive registers behind it, so a bundle with
  // fewer beats than this after its last one may still be lost by a pclk reset.
  localparam int INGRESS_DEPTH_BEATS = 16;

  // Time for a reset to cross into the partner domain and stop the interface there.
  localparam real GRACE_NS = 20.0;

  // Time after a reset is released during which enqueues can still meet a draining port.
  localparam real SETTLE_NS = 100.0;

  int errors;
  int error_limit;

  // bundle table
  int bundle_count;
  int b_src[MAX_BUNDLES];
  int b_len[MAX_BUNDLES];
  int b_length_field[MAX_BUNDLES];
  bit [31:0] b_mask[MAX_BUNDLES];
  int b_flow[MAX_BUNDLES];
  int b_seq[MAX_BUNDLES];
  int b_prev[MAX_BUNDLES];
  int b_src_prev[MAX_BUNDLES][4];
  int b_kind[MAX_BUNDLES];
  bit b_last_done[MAX_BUNDLES];
  longint b_last_beat_number[MAX_BUNDLES];
  int b_expect[MAX_BUNDLES][4];
  int b_recv[MAX_BUNDLES][4];
  int b_status[MAX_BUNDLES][4];

  // flows
  int flow_count;
  int flow_src[MAX_FLOWS];
  bit [31:0] flow_mask[MAX_FLOWS];
  int flow_seq[MAX_FLOWS];
  int flow_last[MAX_FLOWS];

  // source controls
  bit gen_on[4];
  int gen_len_min[4];
  int gen_len_max[4];
  int gen_len_step[4];
  int gen_gap_pct[4];
  int gen_round_robin[4];
  int gen_kind[4];
  int gen_next_flow[4];
  int src_flow[4][16];
  int src_flow_count[4];
  int dir_flow[4][MAX_DIRECTED];
  int dir_len[4][MAX_DIRECTED];
  int dir_kind[4][MAX_DIRECTED];
  int dir_head[4];
  int dir_tail[4];

  // source state and counts
  bit src_busy[4];
  longint src_beats[4];
  int src_starts[4];
  longint src_cycles[4];
  longint src_wait_cycles[4];
  int src_bundles_done[4];
  int src_bad_done[4];
  int src_last[4][4];

  // sink controls and counts
  int sink_ready_pct[4];
  bit sink_hold[4];
  bit sink_open[4];
  int sink_bundles[4];
  longint sink_beats[4];
  longint sink_cycles[4];
  int sink_bursts_total;
  int sink_cuts;

  // controller model controls and counts
  int mc_ready_pct;
  int mc_lat_min;
  int mc_lat_max;
  bit mc_garbage_in_reset;
  longint mc_cycle;
  longint mc_commands_total;
  longint mc_writes_total;
  longint mc_reads_total;
  int mc_last_write_addr;
  int mc_writes;
  int mc_reads;
  int mc_outstanding;
  int mc_dropped_in_reset;

  // reset state seen by the models
  bit mrst_active;
  real mrst_assert_time;
  real mrst_cut_end;
  bit prst_active[4];
  bit prst_releasing[4];
  bit port_window_on[4];
  real port_window_end[4];

  // leaving order at one egress port
  int pick_port;
  int pick_count;
  int pick_last_queue;
  int pick_changes;
  string pick_sequence;

  function automatic real now();
    return $realtime;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);

    // stop early, so a broken design does not run into the time budget
    if (errors == error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic void init();
    errors = 0;
    error_limit = 30;
    bundle_count = 0;
    flow_count = 0;
    sink_bursts_total = 0;
    sink_cuts = 0;
    mc_ready_pct = 100;
    mc_lat_min = 8;
    mc_lat_max = 32;
    mc_garbage_in_reset = 0;
    mc_cycle = 0;
    mc_commands_total = 0;
    mc_writes_total = 0;
    mc_reads_total = 0;
    mc_last_write_addr = 0;
    mc_writes = 0;
    mc_reads = 0;
    mc_outstanding = 0;
    mc_dropped_in_reset = 0;
    mrst_active = 0;
    mrst_assert_time = 0.0;
    mrst_cut_end = 0.0;
    pick_port = -1;
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 0;
      gen_len_min[p] = 256;
      gen_len_max[p] = 1024;
      gen_len_step[p] = 1;
      gen_gap_pct[p] = 0;
      gen_round_robin[p] = 0;
      gen_kind[p] = KIND_GOOD;
      gen_next_flow[p] = 0;
      src_flow_count[p] = 0;
      dir_head[p] = 0;
      dir_tail[p] = 0;
      src_busy[p] = 0;
      src_beats[p] = 0;
      src_starts[p] = 0;
      src_cycles[p] = 0;
      src_wait_cycles[p] = 0;
      src_bundles_done[p] = 0;
      src_bad_done[p] = 0;
      for (int d = 0; d < 4; d++)
        src_last[p][d] = -1;
      sink_ready_pct[p] = 100;
      sink_hold[p] = 0;
      sink_open[p] = 0;
      sink_bundles[p] = 0;
      sink_beats[p] = 0;
      sink_cycles[p] = 0;
      prst_active[p] = 0;
      prst_releasing[p] = 0;
      port_window_on[p] = 0;
      port_window_end[p] = 0.0;
    end
  endfunction

  // flows
  function automatic int add_flow(int src, bit [31:0] mask);
    int flow = flow_count;
    if (flow >= MAX_FLOWS) begin
      fail("flow table full");
      return 0;
    end
    flow_count++;
    flow_src[flow] = src;
    flow_mask[flow] = mask;
    flow_seq[flow] = 0;
    flow_last[flow] = -1;
    src_flow[src][src_flow_count[src]] = flow;
    src_flow_count[src]++;
    return flow;
  endfunction

  function automatic void clear_flows();
    flow_count = 0;
    for (int p = 0; p < 4; p++) begin
      src_flow_count[p] = 0;
      gen_next_flow[p] = 0;
    end
  endfunction

  function automatic void push_directed(int src, int flow, int len, int kind);
    int slot = dir_tail[src] % MAX_DIRECTED;
    dir_flow[src][slot] = flow;
    dir_len[src][slot] = len;
    dir_kind[src][slot] = kind;
    dir_tail[src]++;
  endfunction

  // bundle creation
  function automatic int new_bundle(int src, int flow, int len, int kind);
    int id = bundle_count;
    bit good;
    if (id >= MAX_BUNDLES) begin
      fail("bundle table full");
      return -1;
    end
    bundle_count++;
    b_src[id] = src;
    b_len[id] = len;
    b_kind[id] = kind;
    b_flow[id] = flow;
    b_mask[id] = (kind == KIND_ZERO_MASK) ? 32'h0 : flow_mask[flow];
    b_length_field[id] = (kind == KIND_LENGTH) ? len + 32 : len;
    b_seq[id] = flow_seq[flow];
    flow_seq[flow]++;
    b_prev[id] = flow_last[flow];
    flow_last[flow] = id;
    b_last_done[id] = 0;
    b_last_beat_number[id] = 0;
    good = (kind == KIND_GOOD) && (b_mask[id] != 0);
    for (int p = 0; p < 4; p++) begin
      b_expect[id][p] = good ? popcount8(b_mask[id][8*p +: 8]) : 0;
      b_recv[id][p] = 0;
      b_status[id][p] = (b_expect[id][p] > 0) ? REQUIRED : FORBIDDEN;
      b_src_prev[id][p] = -1;
      if (b_expect[id][p] > 0) begin
        b_src_prev[id][p] = src_last[src][p];
        src_last[src][p] = id;
      end
    end
    return id;
  endfunction

  function automatic int next_bundle(int src);
    int flow;
    int len;
    int span;
    if (dir_head[src] != dir_tail[src]) begin
      int slot = dir_head[src] % MAX_DIRECTED;
      dir_head[src]++;
      return new_bundle(src, dir_flow[src][slot], dir_len[src][slot], dir_kind[src][slot]);
    end
    if (!gen_on[src] || src_flow_count[src] == 0)
      return -1;
    if (gen_round_robin[src] != 0) begin
      flow = src_flow[src][gen_next_flow[src] % src_flow_count[src]];
      gen_next_flow[src]++;
    end else begin
      flow = src_flow[src][$urandom_range(src_flow_count[src] - 1, 0)];
    end
    span = (gen_len_max[src] - gen_len_min[src]) / gen_len_step[src];
    len = gen_len_min[src] + gen_len_step[src] * int'($urandom_range(span, 0));
    return new_bundle(src, flow, len, gen_kind[src]);
  endfunction

  // bundle contents
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int beat_count(int id);
    return (b_len[id] + 31) / 32;
  endfunction

  function automatic bit [255:0] beat_data(int id, int beat);
    bit [255:0] data;
    for (int w = 0; w < 8; w++) begin
      int word = beat * 8 + w;
      bit [31:0] value;
      if (word == 0)
        value = b_mask[id];
      else if (word == 1)
        value = {b_seq[id][15:0], b_length_field[id][15:0]};
      else if (word == 2)
        value = id;
      else
        value = mix32((id << 16) ^ word);
      data[32*w +: 32] = value;
    end
    return data;
  endfunction

  function automatic bit [31:0] beat_keep(int id, int beat);
    int beats = beat_count(id);
    int bytes;
    if (beat < beats - 1)
      return (b_kind[id] == KIND_KEEP_MID && beat == 1) ? 32'h7fff_ffff : 32'hffff_ffff;
    if (b_kind[id] == KIND_KEEP_LAST)
      return 32'h0000_0005;
    if (b_kind[id] == KIND_KEEP_ZERO)
      return 32'h0;
    bytes = b_len[id] - 32 * (beats - 1);
    return (bytes == 32) ? 32'hffff_ffff : ((32'h1 << bytes) - 1);
  endfunction

  function automatic bit beat_user(int id, int beat);
    return (b_kind[id] == KIND_TUSER) && (beat == beat_count(id) - 1);
  endfunction

  // status changes
  function automatic void set_maybe(int id, int port);
    if (b_status[id][port] == REQUIRED)
      b_status[id][port] = MAYBE;
  endfunction

  function automatic void set_forbidden(int id);
    for (int p = 0; p < 4; p++)
      b_status[id][p] = FORBIDDEN;
  endfunction

  function automatic void src_beat_accepted(int src, int id, int beat, bit last);
    src_beats[src]++;
    if (beat == 0) begin
      src_starts[src]++;
      if (mrst_active || prst_active[src])
        for (int p = 0; p < 4; p++)
          set_maybe(id, p);
    end
    if (last) begin
      b_last_done[id] = 1;
      b_last_beat_number[id] = src_beats[src];
      src_bundles_done[src]++;
      if (b_kind[id] == KIND_TUSER || b_kind[id] == KIND_KEEP_MID || b_kind[id] == KIND_KEEP_LAST ||
          b_kind[id] == KIND_KEEP_ZERO)
        src_bad_done[src]++;
      for (int p = 0; p < 4; p++)
        if (prst_active[src] || port_window_on[p] || now() < port_window_end[p])
          set_maybe(id, p);
    end
  endfunction

  // source cut by its own pclk reset
  function automatic void src_cut(int id);
    set_forbidden(id);
  endfunction

  function automatic void on_mrst_assert();
    mrst_active = 1;
    mrst_assert_time = now();
    for (int id = 0; id < bundle_count; id++)
      for (int p = 0; p < 4; p++)
        if (b_recv[id][p] < b_expect[id][p])
          set_maybe(id, p);
    for (int p = 0; p < 4; p++)
      port_window_on[p] = 1;
  endfunction

  function automatic void on_mrst_release();
    mrst_active = 0;
    mrst_cut_end = now() + SETTLE_NS;
    for (int p = 0; p < 4; p++) begin
      port_window_on[p] = prst_active[p];
      if (port_window_end[p] < now() + SETTLE_NS)
        port_window_end[p] = now() + SETTLE_NS;
    end
  endfunction

  function automatic void on_prst_assert(int port);
    prst_active[port] = 1;
    port_window_on[port] = 1;
    for (int id = 0; id < bundle_count; id++) begin
      if (b_recv[id][port] < b_expect[id][port])
        set_maybe(id, port);
      if (b_src[id] == port && b_last_done[id] &&
          src_beats[port] - b_last_beat_number[id] < INGRESS_DEPTH_BEATS)
        for (int p = 0; p < 4; p++)
          set_maybe(id, p);
    end
  endfunction

  function automatic void on_prst_release(int port);
    prst_active[port] = 0;
    port_window_on[port] = mrst_active;
    if (port_window_end[port] < now() + SETTLE_NS)
      port_window_end[port] = now() + SETTLE_NS;
  endfunction

  function automatic bit cut_allowed();
    return mrst_active || now() < mrst_cut_end;
  endfunction

  // leaving order at one egress port
  function automatic void pick_order_start(int port);
    pick_port = port;
    pick_count = 0;
    pick_last_queue = -1;
    pick_changes = 0;
    pick_sequence = "";
  endfunction

  function automatic void pick_order_stop();
    pick_port = -1;
  endfunction

  // queue of a port that holds a bundle, -1 unless exactly one does
  function automatic int bundle_queue(int id, int port);
    bit [7:0] queues = b_mask[id][8*port +: 8];
    if (popcount8(queues) != 1)
      return -1;
    for (int q = 0; q < 8; q++)
      if (queues[q])
        return q;
    return -1;
  endfunction

  // Record the queue of each bundle that leaves. The order itself is checked at every delivery.
  function automatic void pick_order_note(int id, int port);
    int queue = bundle_queue(id, port);
    if (queue < 0) begin
      fail($sformatf("port %0d: bundle %0d of the leaving order check goes to more than one queue", port, id));
      return;
    end
    if (pick_last_queue >= 0 && queue != pick_last_queue)
      pick_changes++;
    pick_sequence = {pick_sequence, $sformatf("%0d", queue)};
    pick_last_queue = queue;
    pick_count++;
  endfunction

  // delivery of one complete copy at a port
  function automatic void delivered(int id, int port);
    int copy;
    int prior;
    int steps;
    if (port == pick_port)
      pick_order_note(id, port);
    b_recv[id][port]++;
    copy = b_recv[id][port];
    sink_bundles[port]++;
    sink_bursts_total += (b_len[id] + 63) / 64;
    prior = b_prev[id];
    steps = 0;
    while (prior >= 0 && steps < 32) begin
      if (b_status[prior][port] == REQUIRED && b_expect[prior][port] > 0 && b_recv[prior][port] < copy)
        fail($sformatf("port %0d: bundle %0d (flow %0d seq %0d) copy %0d arrived before bundle %0d (seq %0d)",
                       port, id, b_flow[id], b_seq[id], copy, prior, b_seq[prior]));
      prior = b_prev[prior];
      steps++;
    end

    // A port sends its bundles in enqueue order across its queues, and one ingress port's bundles are enqueued
    // in arrival order. The walk stops at the first earlier bundle that the port must deliver, because the ones
    // before it were checked when that one left.
    prior = b_src_prev[id][port];
    steps = 0;
    while (copy == 1 && prior >= 0 && steps < 64) begin
      if (b_status[prior][port] == REQUIRED) begin
        if (b_recv[prior][port] < b_expect[prior][port])
          fail($sformatf("port %0d: bundle %0d from port %0d left before bundle %0d, which arrived earlier", port, id,
                         b_src[id], prior));
        break;
      end
      prior = b_src_prev[prior][port];
      steps++;
    end
  endfunction

  // queries
  function automatic bit sources_idle();
    for (int p = 0; p < 4; p++)
      if (src_busy[p] || dir_head[p] != dir_tail[p])
        return 0;
    return 1;
  endfunction

  function automatic int missing_copies();
    int missing = 0;
    for (int id = 0; id < bundle_count; id++)
      for (int p = 0; p < 4; p++)
        if (b_status[id][p] == REQUIRED && b_recv[id][p] < b_expect[id][p])
          missing += b_expect[id][p] - b_recv[id][p];
    return missing;
  endfunction

  function automatic void report_missing();
    int shown = 0;
    for (int id = 0; id < bundle_count; id++)
      for (int p = 0; p < 4; p++)
        if (b_status[id][p] == REQUIRED && b_recv[id][p] < b_expect[id][p]) begin
          if (shown < 8)
            fail($sformatf("port %0d: bundle %0d from port %0d (flow %0d seq %0d, %0d bytes) received %0d of %0d copies",
                           p, id, b_src[id], b_flow[id], b_seq[id], b_len[id], b_recv[id][p], b_expect[id][p]));
          shown++;
        end
    if (shown > 8)
      fail($sformatf("%0d more missing deliveries", shown - 8));
  endfunction

  function automatic int dropped_bundles();
    int count = 0;
    for (int id = 0; id < bundle_count; id++)
      if (b_last_done[id] && (b_kind[id] != KIND_GOOD || b_mask[id] == 0))
        count++;
    return count;
  endfunction
endpackage
