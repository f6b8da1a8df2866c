// Descriptor manager
module pbm_desc_mgr (
  input  logic              mclk,
  input  logic              mrst_n,
  input  logic              scan_en,
  input  logic [3:0]        ing_valid,
  output logic [3:0]        ing_ready,
  input  logic [3:0][255:0] ing_data,
  input  logic [3:0]        ing_first,
  input  logic [3:0]        ing_last,
  input  logic [3:0]        ing_bad,
  input  logic [3:0][4:0]   ing_bytes,
  output logic [3:0]        enq_valid,
  input  logic [3:0]        enq_ready,
  output logic [3:0][7:0]   enq_queues,
  output logic [3:0][9:0]   enq_index,
  output logic [3:0][7:0]   enq_length,
  output logic [3:0][5:0]   enq_bytes,
  input  logic [3:0]        rel_valid,
  output logic [3:0]        rel_ready,
  input  logic [3:0][9:0]   rel_index,
  output logic [3:0]        wr_valid,
  output logic [3:0]        wr_urgent,
  output logic [3:0][17:0]  wr_addr,
  output logic [3:0][7:0]   wr_bank,
  output logic [3:0][511:0] wr_data,
  input  logic [3:0]        wr_take,
  input  logic [3:0]        wr_done,
  output logic              drop_pulse,
  output logic [10:0]       desc_used,
  output logic [3:0]        credit_low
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

  localparam int ENQ_DEPTH = 4;

  function automatic logic [3:0] count_byte(input logic [7:0] value);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, value[i]};
    end
    return total;
  endfunction

  // Gather outputs
  logic [3:0]            alloc_pulse;
  logic [3:0]            rsv_valid;
  logic [3:0][3:0][3:0]  rsv_need;
  logic [3:0]            rsv_grant;
  logic [3:0]            commit_ready;
  logic [3:0][7:0]       commit_index;
  logic [3:0][31:0]      commit_mask;
  logic [3:0][5:0]       commit_count;
  logic [3:0][15:0]      commit_seq;
  logic [3:0][7:0]       commit_length;
  logic [3:0][5:0]       commit_bytes;
  logic [3:0]            commit_drop;
  logic [3:0][3:0]       commit_dest;
  logic [3:0]            commit_pop;
  logic [3:0][15:0]      local_addr;
  logic [3:0][4:0]       free_valid;
  logic [3:0][4:0][7:0]  free_index;

  // Bank interface
  logic [3:0]            bank_rel_push;
  logic [3:0][7:0]       bank_rel_tag;
  logic [3:0]            bank_rel_accept;
  logic [3:0]            bank_ins_pending;
  logic [3:0]            bank_ins_valid;
  logic [3:0]            bank_ins_ok;
  logic [3:0]            bank_free_valid;
  logic [3:0][7:0]       bank_free_tag;
  logic [3:0]            ram_ce;
  logic [3:0]            ram_we;
  logic [3:0][7:0]       ram_addr;
  logic [3:0][63:0]      ram_wdata;
  logic [3:0][63:0]      ram_rdata;

  // Release FIFOs
  logic [3:0][1:0][9:0]  release_entry_q;
  logic [3:0][1:0]       release_used_q;
  logic [3:0]            release_read_q;
  logic [3:0]            release_write_q;
  logic [3:0]            release_ready_q;
  logic [3:0]            release_push;
  logic [3:0]            release_pop;
  logic [3:0][9:0]       release_head;
  logic [3:0][1:0]       release_used_next;
  logic [3:0][3:0]       bank_request;
  logic [3:0][3:0]       bank_grant;
  logic [3:0][1:0]       bank_turn_q;
  logic [3:0]            release_credit_q;

  // Credits
  logic [3:0][8:0]       credit_q;
  logic [3:0][8:0]       credit_next;
  logic [3:0][16:0]      credit_ge_q;
  logic [3:0][8:0]       credit_window;
  logic [3:0][3:0]       op_grant_q;
  logic [3:0][3:0]       op_return_q;
  logic [3:0]            fit;
  logic [3:0]            grant_request;
  logic [3:0]            grant;
  logic [1:0]            grant_turn_q;
  logic [3:0][3:0]       grant_amount;
  logic [3:0][3:0]       return_amount;

  // Commit stage
  logic                  commit_valid_q;
  logic [1:0]            commit_port_q;
  logic [7:0]            commit_index_q;
  logic [31:0]           commit_mask_q;
  logic [5:0]            commit_count_q;
  logic [15:0]           commit_seq_q;
  logic [7:0]            commit_length_q;
  logic [5:0]            commit_bytes_q;
  logic                  commit_drop_q;
  logic [3:0]            commit_dest_q;
  logic [1:0]            commit_turn_q;
  logic [1:0]            commit_bank;
  logic                  commit_space;
  logic                  commit_fire;
  logic                  commit_insert;
  logic                  commit_discard;
  logic                  commit_load;
  logic [3:0]            commit_select;
  logic [1:0]            commit_select_port;

  // Enqueue FIFOs
  logic [3:0][ENQ_DEPTH-1:0][31:0] enq_entry_q;
  logic [3:0][1:0]       enq_read_q;
  logic [3:0][1:0]       enq_write_q;
  logic [3:0][2:0]       enq_used_q;
  logic [3:0]            enq_space_q;
  logic [3:0]            enq_push;
  logic [3:0]            enq_pop;
  logic [3:0][2:0]       enq_used_next;
  logic [3:0][31:0]      enq_head;

  // Counters
  logic                  drop_free_valid_q;
  logic [9:0]            drop_free_index_q;
  logic [3:0]            alloc_q;
  logic [4:0]            free_q;
  logic [2:0]            alloc_total;
  logic [2:0]            free_total;
  logic [10:0]           used_q;

  // Gather per port
  for (genvar p = 0; p < 4; p++) begin : g_port
    pbm_gather #(
      .FIRST_INDEX (8'(66 * p))
    ) u_gather (
      .mclk          (mclk),
      .mrst_n        (mrst_n),
      .scan_en       (scan_en),
      .ing_valid     (ing_valid[p]),
      .ing_ready     (ing_ready[p]),
      .ing_data      (ing_data[p]),
      .ing_first     (ing_first[p]),
      .ing_last      (ing_last[p]),
      .ing_bad       (ing_bad[p]),
      .ing_bytes     (ing_bytes[p]),
      .wr_valid      (wr_valid[p]),
      .wr_urgent     (wr_urgent[p]),
      .wr_addr       (local_addr[p]),
      .wr_bank       (wr_bank[p]),
      .wr_data       (wr_data[p]),
      .wr_take       (wr_take[p]),
      .wr_done       (wr_done[p]),
      .free_valid    (free_valid[p]),
      .free_index    (free_index[p]),
      .alloc_pulse   (alloc_pulse[p]),
      .rsv_valid     (rsv_valid[p]),
      .rsv_need      (rsv_need[p]),
      .rsv_grant     (rsv_grant[p]),
      .commit_ready  (commit_ready[p]),
      .commit_index  (commit_index[p]),
      .commit_mask   (commit_mask[p]),
      .commit_count  (commit_count[p]),
      .commit_seq    (commit_seq[p]),
      .commit_length (commit_length[p]),
      .commit_bytes  (commit_bytes[p]),
      .commit_drop   (commit_drop[p]),
      .commit_dest   (commit_dest[p]),
      .commit_pop    (commit_pop[p])
    );

    assign wr_addr[p] = {2'(p), local_addr[p]};

    // Route frees to the owning port
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        free_valid[p][b] = bank_free_valid[b] & (bank_free_tag[b][7:6] == 2'(p));
        free_index[p][b] = {bank_free_tag[b][5:0], 2'(b)};
      end
      free_valid[p][4] = drop_free_valid_q & (drop_free_index_q[9:8] == 2'(p));
      free_index[p][4] = drop_free_index_q[7:0];
    end
  end

  // Accept releases
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_push[p]      = rel_valid[p] & release_ready_q[p];
      release_head[p]      = release_entry_q[p][release_read_q[p]];
      release_used_next[p] = release_used_q[p] + {1'b0, release_push[p]} - {1'b0, release_pop[p]};
    end
  end

  assign rel_ready = release_ready_q;

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      release_used_q   <= '0;
      release_read_q   <= '0;
      release_write_q  <= '0;
      release_ready_q  <= '0;
      release_credit_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        release_used_q[p]  <= release_used_next[p];
        release_ready_q[p] <= release_used_next[p] < 2'd2;
        if (release_push[p]) begin
          release_write_q[p] <= ~release_write_q[p];
        end
        if (release_pop[p]) begin
          release_read_q[p] <= ~release_read_q[p];
        end
      end
      release_credit_q <= release_pop;
    end
  end

  always_ff @(posedge mclk) begin
    for (int p = 0; p < 4; p++) begin
      if (release_push[p]) begin
        release_entry_q[p][release_write_q[p]] <= rel_index[p];
      end
    end
  end

  // Pick one release per bank
  always_comb begin
    release_pop = '0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = (release_used_q[p] != 2'd0) & (release_head[p][1:0] == 2'(b)) & bank_rel_accept[b];
      end
      bank_grant[b] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (bank_request[b][2'(bank_turn_q[b] + 2'(k))]) begin
          bank_grant[b] = 4'd1 << (bank_turn_q[b] + 2'(k));
        end
      end
      bank_rel_push[b] = |bank_grant[b];
      bank_rel_tag[b]  = 8'd0;
      for (int p = 0; p < 4; p++) begin
        if (bank_grant[b][p]) begin
          bank_rel_tag[b] = release_head[p][9:2];
        end
      end
      release_pop = release_pop | bank_grant[b];
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      bank_turn_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 4; p++) begin
          if (bank_grant[b][p]) begin
            bank_turn_q[b] <= 2'(p + 1);
          end
        end
      end
    end
  end

  // Check credits of pending reservations
  // The window of a port moves up by 8 while a reservation for it is still being applied, so a grant never sees
  // a stale count.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      credit_window[q] = (|op_grant_q[q]) ? credit_ge_q[q][16:8] : credit_ge_q[q][8:0];
    end
    for (int p = 0; p < 4; p++) begin
      fit[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (rsv_need[p][q] != 4'd0 && !credit_window[q][rsv_need[p][q]]) begin
          fit[p] = 1'b0;
        end
      end
      grant_request[p] = rsv_valid[p] & fit[p];
    end
    grant = '0;
    for (int k = 3; k >= 0; k--) begin
      if (grant_request[2'(grant_turn_q + 2'(k))]) begin
        grant = 4'd1 << (grant_turn_q + 2'(k));
      end
    end
    grant_amount = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        grant_amount = rsv_need[p];
      end
    end
    for (int q = 0; q < 4; q++) begin
      return_amount[q] = count_byte(commit_mask_q[8*q +: 8]);
    end
  end

  assign rsv_grant = grant;

  // Apply a grant, a drop's return and releases together
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      credit_next[q] = credit_q[q] - {5'd0, op_grant_q[q]} + {5'd0, op_return_q[q]} + {8'd0, release_credit_q[q]};
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      op_grant_q   <= '0;
      op_return_q  <= '0;
      grant_turn_q <= 2'd0;
      for (int q = 0; q < 4; q++) begin
        credit_q[q]    <= 9'd256;
        credit_ge_q[q] <= {17{1'b1}};
      end
    end else begin
      op_grant_q  <= grant_amount;
      op_return_q <= commit_discard ? return_amount : '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          grant_turn_q <= 2'(p + 1);
        end
      end
      for (int q = 0; q < 4; q++) begin
        credit_q[q] <= credit_next[q];
        for (int k = 0; k < 17; k++) begin
          credit_ge_q[q][k] <= credit_next[q] >= 9'(k);
        end
      end
    end
  end

  // Decide the committing bundle
  // An insert holds back releases of its bank only once its enqueue commands have room, because a port may
  // wait for its release before it takes the next enqueue command.
  always_comb begin
    commit_bank    = commit_index_q[1:0];
    commit_space   = &(enq_space_q | ~commit_dest_q);
    commit_insert  = commit_valid_q & ~commit_drop_q & commit_space & bank_ins_ok[commit_bank];
    commit_discard = commit_valid_q & commit_drop_q;
    commit_fire    = commit_insert | commit_discard;
    commit_load    = ~commit_valid_q | commit_fire;
    commit_select  = '0;
    commit_select_port = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (commit_ready[2'(commit_turn_q + 2'(k))]) begin
        commit_select      = 4'd1 << (commit_turn_q + 2'(k));
        commit_select_port = 2'(commit_turn_q + 2'(k));
      end
    end
    commit_pop = commit_load ? commit_select : 4'd0;
    for (int b = 0; b < 4; b++) begin
      bank_ins_pending[b] = commit_valid_q & ~commit_drop_q & commit_space & (commit_bank == 2'(b));
      bank_ins_valid[b]   = commit_insert & (commit_bank == 2'(b));
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      commit_valid_q    <= 1'b0;
      commit_turn_q     <= 2'd0;
      drop_free_valid_q <= 1'b0;
      drop_free_index_q <= 10'd0;
    end else begin
      if (commit_load) begin
        commit_valid_q <= |commit_select;
        if (|commit_select) begin
          commit_turn_q <= commit_select_port + 2'd1;
        end
      end
      drop_free_valid_q <= commit_discard;
      drop_free_index_q <= {commit_port_q, commit_index_q};
    end
  end

  always_ff @(posedge mclk) begin
    if (commit_load) begin
      commit_port_q   <= commit_select_port;
      commit_index_q  <= commit_index[commit_select_port];
      commit_mask_q   <= commit_mask[commit_select_port];
      commit_count_q  <= commit_count[commit_select_port];
      commit_seq_q    <= commit_seq[commit_select_port];
      commit_length_q <= commit_length[commit_select_port];
      commit_bytes_q  <= commit_bytes[commit_select_port];
      commit_drop_q   <= commit_drop[commit_select_port];
      commit_dest_q   <= commit_dest[commit_select_port];
    end
  end

  // Keep counts in the descriptor banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    pbm_refcount #(
      .BANK (2'(b))
    ) u_refcount (
      .mclk         (mclk),
      .mrst_n       (mrst_n),
      .rel_push     (bank_rel_push[b]),
      .rel_push_tag (bank_rel_tag[b]),
      .rel_accept   (bank_rel_accept[b]),
      .ins_pending  (bank_ins_pending[b]),
      .ins_valid    (bank_ins_valid[b]),
      .ins_ok       (bank_ins_ok[b]),
      .ins_tag      ({commit_port_q, commit_index_q[7:2]}),
      .ins_count    (commit_count_q),
      .ins_length   (commit_length_q),
      .ins_bytes    (commit_bytes_q),
      .ins_seq      (commit_seq_q),
      .free_valid   (bank_free_valid[b]),
      .free_tag     (bank_free_tag[b]),
      .ram_ce       (ram_ce[b]),
      .ram_we       (ram_we[b]),
      .ram_addr     (ram_addr[b]),
      .ram_wdata    (ram_wdata[b]),
      .ram_rdata    (ram_rdata[b])
    );
  end

  pbm_sram_256x64 u_dram0 (
    .clk   (mclk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  pbm_sram_256x64 u_dram1 (
    .clk   (mclk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  pbm_sram_256x64 u_dram2 (
    .clk   (mclk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  pbm_sram_256x64 u_dram3 (
    .clk   (mclk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // Queue enqueue commands per port
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      enq_valid[q]     = enq_used_q[q] != 3'd0;
      enq_push[q]      = commit_insert & commit_dest_q[q];
      enq_pop[q]       = enq_valid[q] & enq_ready[q];
      enq_used_next[q] = enq_used_q[q] + {2'd0, enq_push[q]} - {2'd0, enq_pop[q]};
      enq_head[q]      = enq_entry_q[q][enq_read_q[q]];
      enq_queues[q]    = enq_head[q][7:0];
      enq_index[q]     = enq_head[q][17:8];
      enq_length[q]    = enq_head[q][25:18];
      enq_bytes[q]     = enq_head[q][31:26];
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      enq_read_q  <= '0;
      enq_write_q <= '0;
      enq_used_q  <= '0;
      enq_space_q <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        enq_used_q[q]  <= enq_used_next[q];
        enq_space_q[q] <= enq_used_next[q] < 3'(ENQ_DEPTH);
        if (enq_push[q]) begin
          enq_write_q[q] <= enq_write_q[q] + 2'd1;
        end
        if (enq_pop[q]) begin
          enq_read_q[q] <= enq_read_q[q] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge mclk) begin
    for (int q = 0; q < 4; q++) begin
      if (enq_push[q]) begin
        enq_entry_q[q][enq_write_q[q]] <= {commit_bytes_q, commit_length_q, commit_port_q, commit_index_q,
                                           commit_mask_q[8*q +: 8]};
      end
    end
  end

  // Count descriptors in use
  always_comb begin
    alloc_total = 3'd0;
    for (int p = 0; p < 4; p++) begin
      alloc_total = alloc_total + {2'd0, alloc_q[p]};
    end
    free_total = 3'd0;
    for (int s = 0; s < 5; s++) begin
      free_total = free_total + {2'd0, free_q[s]};
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      alloc_q <= '0;
      free_q  <= '0;
      used_q  <= 11'd0;
    end else begin
      alloc_q <= alloc_pulse;
      free_q  <= {drop_free_valid_q, bank_free_valid};
      used_q  <= used_q + {8'd0, alloc_total} - {8'd0, free_total};
    end
  end

  assign desc_used  = used_q;
  assign drop_pulse = drop_free_valid_q;

  // Flag each egress port with fewer than 16 queue-entry credits
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      credit_low[q] = ~credit_ge_q[q][16];
    end
  end

endmodule
