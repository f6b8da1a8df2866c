// Return data fan-out
module pbm_fanout (
  input  logic              mclk,
  input  logic              mrst_n,
  input  logic              scan_en,

  input  logic [3:0]        push_valid,
  input  logic [3:0][8:0]   push_slot,
  input  logic              alloc_valid,
  input  logic [8:0]        alloc_slot,

  input  logic              rsp_valid,
  input  logic [8:0]        rsp_tag,
  input  logic              wr_busy,
  input  logic              wr_bank,
  output logic [1:0]        rd_may,
  output logic              rd_en,
  output logic [8:0]        rd_slot,
  output logic [3:0][8:0]   front_slot,
  output logic [3:0][8:0]   front_next,
  output logic [1:0]        serve_port,
  input  logic [511:0]      rd_data,

  output logic              take_valid,
  output logic [8:0]        take_slot,
  output logic [3:0]        take_ports,

  output logic [3:0]        egr_valid,
  output logic [3:0][255:0] egr_data,
  input  logic [3:0]        egr_credit,
  input  logic [3:0]        egr_drain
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

  localparam int SLOTS = 512;
  localparam int DEPTH = 64;
  localparam int GROUPS = 16;
  localparam int GB = $clog2(GROUPS);
  localparam int EB = $clog2(SLOTS / GROUPS);

  logic [8:0]        list_slot [4][DEPTH];
  logic [3:0][5:0]   list_head;
  logic [3:0][5:0]   list_tail;
  logic [3:0][6:0]   list_count;

  logic [SLOTS-1:0]  data_ready;

  logic [3:0]        front_seen;
  logic [3:0]        front_valid;
  logic [3:0]        front_ready;
  logic [5:0]        front_pair_q;
  logic [3:0][3:0]   front_same;
  logic [3:0][GROUPS-1:0][EB-1:0] ready_entry;
  logic [3:0][GB-1:0]             ready_group;
  logic [3:0][GROUPS-1:0]         ready_part;

  logic [3:0][2:0]   credit;
  logic [3:0]        eligible;
  logic [3:0]        credit_short;
  logic [3:0]        partner_wait;
  logic [3:0]        drain_q;
  logic [1:0]        serve_rr;
  logic              serve;
  logic [3:0]        taken;
  logic [3:0]        deliver;
  logic [3:0]        beat_low;
  logic [3:0]        beat_high;
  logic [255:0]      high_half;
  logic              high_clock;
  logic [3:0]        egr_clock;

  // port lists
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      list_head  <= '0;
      list_tail  <= '0;
      list_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (push_valid[p]) begin
          list_tail[p] <= list_tail[p] + 6'd1;
        end
        if (taken[p]) begin
          list_head[p] <= list_head[p] + 6'd1;
        end
        list_count[p] <= list_count[p] + 7'(push_valid[p]) - 7'(taken[p]);
      end
    end
  end

  always_ff @(posedge mclk) begin
    for (int p = 0; p < 4; p++) begin
      if (push_valid[p]) begin
        list_slot[p][list_tail[p]] <= push_slot[p];
      end
    end
  end

  // data-ready bit per slot
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      data_ready <= '0;
    end else begin
      if (alloc_valid) begin
        data_ready[alloc_slot] <= 1'b0;
      end
      if (rsp_valid) begin
        data_ready[rsp_tag] <= 1'b1;
      end
    end
  end

  // Settle the oldest slot of each port over two cycles (slot, then ready bit and equality).
  // A port waits three cycles between bursts, more than the two beats a burst needs.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      front_seen  <= '0;
      front_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        front_seen[p]  <= (list_count[p] != 7'd0) && !taken[p];
        front_valid[p] <= front_seen[p] && !taken[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      front_next[p] = list_slot[p][list_head[p]];
    end
  end

  // Copies of the front slots for the read of the ready bits, one for each group of 32 slots
  // The front slot itself selected among all 512 ready bits here and the matcher's 512 counts, about
  // 1,000 loads on its low bit. Repair carried them on a chain of about 30 buffers, and the same bit
  // fed the port choice and the return buffer's read enable behind it (90 ps short of the cycle at SS
  // in sign-off, commit 019f7f0). Each copy selects within its own group, and a copy of the high bits
  // selects the group. The copies load what front_slot loads, every cycle, so they equal it; the
  // attribute keeps synthesis from merging them.
  for (genvar p = 0; p < 4; p++) begin : g_ready_select
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      (* keep *) always_ff @(posedge mclk) begin
        ready_entry[p][g] <= front_next[p][EB-1:0];
      end
    end
    (* keep *) always_ff @(posedge mclk) begin
      ready_group[p] <= front_next[p][8:EB];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        ready_part[p][g] = data_ready[g * (SLOTS / GROUPS) + int'(ready_entry[p][g])];
      end
    end
  end

  always_ff @(posedge mclk) begin
    for (int p = 0; p < 4; p++) begin
      front_slot[p]  <= front_next[p];
      front_ready[p] <= ready_part[p][ready_group[p]];
      for (int q = 0; q < p; q++) begin
        front_pair_q[p * (p - 1) / 2 + q] <= front_slot[p] == front_slot[q];
      end
    end
  end

  // Expand the slot pairs
  // Only the six pairs are registered. A full 4 x 4 matrix holds each pair twice and a constant
  // diagonal, copies that synthesis merges or removes.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p == q) begin
          front_same[p][q] = 1'b1;
        end else if (q < p) begin
          front_same[p][q] = front_pair_q[p * (p - 1) / 2 + q];
        end else begin
          front_same[p][q] = front_pair_q[q * (q - 1) / 2 + p];
        end
      end
    end
  end

  // Register the partitions' drain flags
  // egr_drain leaves the partition late in the cycle (its budget is half the cycle), and the choice
  // below and the read address behind it took the rest and 320 ps more after placement. The flag is
  // taken a cycle later: a burst delivered in the first cycle of a drain is one that the partition
  // ignores, as one that straddles the drain's start already is, and the port's heads and lists
  // empty only many cycles after the drain falls.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      drain_q <= '0;
    end else begin
      drain_q <= egr_drain;
    end
  end

  // Hold a port back for a partner on the same slot
  // A slot served to only some of its ports must be served again for the others, and four ports on one flow
  // that are served apart need more than one serve per cycle. A port with a single credit left, whose FIFO is
  // well filled, therefore waits while another port whose front is the same ready slot lacks only a credit.
  // The flag comes from registers alone and adds one gate in front of the choice.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_short[p] = front_valid[p] && front_ready[p] && !drain_q[p] && (credit[p] == 3'd0);
    end
    for (int p = 0; p < 4; p++) begin
      partner_wait[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if ((q != p) && front_same[p][q] && credit_short[q]) begin
          partner_wait[p] = 1'b1;
        end
      end
      partner_wait[p] = partner_wait[p] && !drain_q[p] && (credit[p] == 3'd1);
    end
  end

  // choose one slot
  // A port's front slot must not be in the bank that the return buffer's held response writes in this
  // cycle (wr_busy, wr_bank). A new response yields its bank to the read instead.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = front_valid[p] && front_ready[p]
                    && (drain_q[p] || ((credit[p] != 3'd0) && !(wr_busy && (wr_bank == front_slot[p][0]))));
    end
    serve      = 1'b0;
    serve_port = serve_rr;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(serve_rr + 2'(k))] && !partner_wait[2'(serve_rr + 2'(k))]) begin
        serve      = 1'b1;
        serve_port = 2'(serve_rr + 2'(k));
      end
    end
    for (int p = 0; p < 4; p++) begin
      taken[p] = serve && eligible[p] && front_same[serve_port][p];
    end
  end

  // Banks that a read may use in this cycle: those of the eligible ports' front slots, a superset of
  // the bank that the choice below reads. The return buffer keeps new responses out of them.
  always_comb begin
    rd_may = 2'b00;
    for (int p = 0; p < 4; p++) begin
      if (eligible[p]) begin
        rd_may[front_slot[p][0]] = 1'b1;
      end
    end
  end

  assign deliver = taken & ~drain_q;
  assign rd_en   = deliver != 4'd0;
  assign rd_slot = front_slot[serve_port];

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      serve_rr   <= 2'd0;
      take_valid <= 1'b0;
    end else begin
      if (serve) begin
        serve_rr <= serve_port + 2'd1;
      end
      take_valid <= serve;
    end
    take_slot  <= rd_slot;
    take_ports <= taken;
  end

  // egress credits
  always_ff @(posedge mclk) begin
    for (int p = 0; p < 4; p++) begin
      if (!mrst_unit_n || drain_q[p]) begin
        credit[p] <= 3'd4;
      end else begin
        credit[p] <= credit[p] + 3'(egr_credit[p]) - 3'(deliver[p]);
      end
    end
  end

  // beats: low half the cycle after the read data, high half from the holding register next
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      beat_low  <= '0;
      beat_high <= '0;
      egr_valid <= '0;
    end else begin
      beat_low  <= deliver;
      beat_high <= beat_low;
      egr_valid <= beat_low | beat_high;
    end
  end

  pbm_clock_gate u_high_gate (
    .clk     (mclk),
    .enable  (beat_low != 4'd0),
    .scan_en (scan_en),
    .gclk    (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_half <= rd_data[511:256];
  end

  for (genvar p = 0; p < 4; p++) begin : g_egress
    logic [255:0] word;
    logic [7:0]   low_select;

    pbm_clock_gate u_data_gate (
      .clk     (mclk),
      .enable  (beat_low[p] || beat_high[p]),
      .scan_en (scan_en),
      .gclk    (egr_clock[p])
    );

    // Copies of beat_low for the word's select, each for 32 bits
    // One register drove the select of all 256 bits and the gate's enable, and the buffer chain
    // along the spread word registers missed the cycle by 370 ps after placement. Each copy is
    // loaded as beat_low is; the attribute keeps synthesis from merging them.
    for (genvar k = 0; k < 8; k++) begin : g_select
      (* keep *) always_ff @(posedge mclk) begin
        if (!mrst_unit_n) begin
          low_select[k] <= 1'b0;
        end else begin
          low_select[k] <= deliver[p];
        end
      end
    end

    always_ff @(posedge egr_clock[p]) begin
      for (int k = 0; k < 8; k++) begin
        word[32 * k +: 32] <= low_select[k] ? rd_data[32 * k +: 32] : high_half[32 * k +: 32];
      end
    end

    assign egr_data[p] = word;
  end

endmodule
