// Reference count cache of one descriptor bank
module pbm_refcount #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        rel_push,
  input  logic [7:0]  rel_push_tag,
  output logic        rel_accept,
  input  logic        ins_pending,
  input  logic        ins_valid,
  output logic        ins_ok,
  input  logic [7:0]  ins_tag,
  input  logic [5:0]  ins_count,
  input  logic [7:0]  ins_length,
  input  logic [5:0]  ins_bytes,
  input  logic [15:0] ins_seq,
  output logic        free_valid,
  output logic [7:0]  free_tag,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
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

  localparam int ENTRIES = 4;

  function automatic logic [43:0] descriptor_fields(input logic [7:0] tag, input logic [5:0] count, input logic [7:0] length,
                                                    input logic [5:0] bytes, input logic [15:0] seq);
    return {seq, count, bytes, length, tag};
  endfunction

  // Entries
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_fill_q;
  logic [ENTRIES-1:0] entry_read_q;
  logic [ENTRIES-1:0] entry_dirty_q;
  logic [7:0]         entry_tag_q [ENTRIES];
  logic [5:0]         entry_count_q [ENTRIES];
  logic [7:0]         entry_length_q [ENTRIES];
  logic [5:0]         entry_bytes_q [ENTRIES];
  logic [15:0]        entry_seq_q [ENTRIES];
  logic [1:0]         replace_q;

  // Release queue
  logic [1:0][7:0]    queue_tag_q;
  logic [1:0]         queue_used_q;
  logic [1:0]         queue_used_next;
  logic               queue_read_q;
  logic               queue_write_q;
  logic               accept_q;
  logic               release_valid;
  logic [7:0]         release_tag;
  logic [ENTRIES-1:0] hit;
  logic               hit_any;
  logic               hit_last;
  logic               release_exec;
  logic               release_miss;

  // Victim and SRAM slot
  logic [ENTRIES-1:0] empty;
  logic [ENTRIES-1:0] clean;
  logic [ENTRIES-1:0] wait_read;
  logic [ENTRIES-1:0] dirty_idle;
  logic               victim_avail;
  logic [1:0]         victim;
  logic [1:0]         read_entry;
  logic [1:0]         clean_entry;
  logic               insert_do;
  logic               read_do;
  logic               clean_do;

  // Read pipeline
  logic               read1_valid_q;
  logic [1:0]         read1_entry_q;
  logic               read2_valid_q;
  logic [1:0]         read2_entry_q;
  logic               fill_now_q;
  logic [1:0]         fill_entry_q;
  logic [53:18]       read_data_q;
  logic [5:0]         fill_count;
  logic               fill_zero;
  logic               unused_rdata;

  // Take only count and fields from the read word
  assign unused_rdata = ^{ram_rdata[63:54], ram_rdata[17:0]};

  // Look up the release
  always_comb begin
    hit_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = entry_valid_q[e] & (entry_tag_q[e] == release_tag);
      if (hit[e] && !entry_fill_q[e] && entry_count_q[e] == 6'd1) begin
        hit_last = 1'b1;
      end
    end
    hit_any = |hit;
  end

  // Choose a victim
  // Only empty or clean entries are replaced, so the SRAM always holds the count of a descriptor that has left the cache.
  always_comb begin
    empty      = ~entry_valid_q;
    clean      = entry_valid_q & ~entry_fill_q & ~entry_dirty_q;
    wait_read  = entry_valid_q & entry_fill_q & ~entry_read_q;
    dirty_idle = entry_valid_q & ~entry_fill_q & entry_dirty_q;
    victim_avail = |empty | |clean;
    victim = 2'd0;
    if (|empty) begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (empty[e]) begin
          victim = 2'(e);
        end
      end
    end else begin
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (clean[2'(replace_q + 2'(k))]) begin
          victim = 2'(replace_q + 2'(k));
        end
      end
    end
    read_entry = 2'd0;
    clean_entry = 2'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (wait_read[e]) begin
        read_entry = 2'(e);
      end
      if (dirty_idle[e]) begin
        clean_entry = 2'(e);
      end
    end
  end

  // Order the operations of the bank
  assign ins_ok       = ~fill_now_q & victim_avail;
  assign insert_do    = ins_valid & ins_ok;
  assign release_exec = release_valid & ~fill_now_q & ~ins_pending & (hit_any | victim_avail);
  assign release_miss = release_exec & ~hit_any;
  assign rel_accept   = accept_q;
  assign read_do      = ~insert_do & |wait_read;
  assign clean_do     = ~insert_do & ~|wait_read & |dirty_idle;
  assign fill_count   = read_data_q[37:32] - entry_count_q[fill_entry_q];
  assign fill_zero    = fill_count == 6'd0;

  // Queue releases so that the accept flag comes from a flop
  assign release_valid   = queue_used_q != 2'd0;
  assign release_tag     = queue_tag_q[queue_read_q];
  assign queue_used_next = queue_used_q + {1'b0, rel_push} - {1'b0, release_exec};

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      queue_used_q  <= 2'd0;
      queue_read_q  <= 1'b0;
      queue_write_q <= 1'b0;
      accept_q      <= 1'b0;
    end else begin
      queue_used_q <= queue_used_next;
      accept_q     <= queue_used_next < 2'd2;
      if (rel_push) begin
        queue_write_q <= ~queue_write_q;
      end
      if (release_exec) begin
        queue_read_q <= ~queue_read_q;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (rel_push) begin
      queue_tag_q[queue_write_q] <= rel_push_tag;
    end
  end

  // Update entries
  // While an entry waits for its SRAM word, its count holds the releases seen so far, and the fill subtracts them.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      entry_valid_q <= '0;
      entry_fill_q  <= '0;
      entry_read_q  <= '0;
      entry_dirty_q <= '0;
      replace_q     <= 2'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_tag_q[e]    <= 8'd0;
        entry_count_q[e]  <= 6'd0;
        entry_length_q[e] <= 8'd0;
        entry_bytes_q[e]  <= 6'd0;
        entry_seq_q[e]    <= 16'd0;
      end
    end else begin
      if (insert_do || release_miss) begin
        replace_q <= victim + 2'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (read_do && read_entry == 2'(e)) begin
          entry_read_q[e] <= 1'b1;
        end
        if (clean_do && clean_entry == 2'(e)) begin
          entry_dirty_q[e] <= 1'b0;
        end
        if (fill_now_q && fill_entry_q == 2'(e)) begin
          entry_valid_q[e]  <= ~fill_zero;
          entry_fill_q[e]   <= 1'b0;
          entry_read_q[e]   <= 1'b0;
          entry_dirty_q[e]  <= 1'b1;
          entry_count_q[e]  <= fill_count;
          entry_length_q[e] <= read_data_q[25:18];
          entry_bytes_q[e]  <= read_data_q[31:26];
          entry_seq_q[e]    <= read_data_q[53:38];
        end
        if (insert_do && victim == 2'(e)) begin
          entry_valid_q[e]  <= 1'b1;
          entry_fill_q[e]   <= 1'b0;
          entry_read_q[e]   <= 1'b0;
          entry_dirty_q[e]  <= 1'b0;
          entry_tag_q[e]    <= ins_tag;
          entry_count_q[e]  <= ins_count;
          entry_length_q[e] <= ins_length;
          entry_bytes_q[e]  <= ins_bytes;
          entry_seq_q[e]    <= ins_seq;
        end
        if (release_exec && hit[e]) begin
          if (entry_fill_q[e]) begin
            entry_count_q[e] <= entry_count_q[e] + 6'd1;
          end else if (entry_count_q[e] == 6'd1) begin
            entry_valid_q[e] <= 1'b0;
          end else begin
            entry_count_q[e] <= entry_count_q[e] - 6'd1;
            entry_dirty_q[e] <= 1'b1;
          end
        end
        if (release_miss && victim == 2'(e)) begin
          entry_valid_q[e] <= 1'b1;
          entry_fill_q[e]  <= 1'b1;
          entry_read_q[e]  <= 1'b0;
          entry_dirty_q[e] <= 1'b0;
          entry_tag_q[e]   <= release_tag;
          entry_count_q[e] <= 6'd1;
        end
      end
    end
  end

  // Drive the SRAM from flops
  // Only the fields that vary are registered. As reset flops loaded with the constant bank number,
  // bank 3's two bank bits would be equal registers, which synthesis merges.
  logic [43:0] ram_fields_q;

  assign ram_wdata = {10'd0, ram_fields_q, BANK, 8'd0};

  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      ram_ce       <= 1'b0;
      ram_we       <= 1'b0;
      ram_addr     <= 8'd0;
      ram_fields_q <= 44'd0;
    end else begin
      ram_ce <= insert_do | read_do | clean_do;
      ram_we <= insert_do | (~read_do & clean_do);
      if (insert_do) begin
        ram_addr     <= ins_tag;
        ram_fields_q <= descriptor_fields(ins_tag, ins_count, ins_length, ins_bytes, ins_seq);
      end else if (read_do) begin
        ram_addr <= entry_tag_q[read_entry];
      end else if (clean_do) begin
        ram_addr     <= entry_tag_q[clean_entry];
        ram_fields_q <= descriptor_fields(entry_tag_q[clean_entry], entry_count_q[clean_entry], entry_length_q[clean_entry],
                                          entry_bytes_q[clean_entry], entry_seq_q[clean_entry]);
      end
    end
  end

  // Return read data three cycles after the decision
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      read1_valid_q <= 1'b0;
      read1_entry_q <= 2'd0;
      read2_valid_q <= 1'b0;
      read2_entry_q <= 2'd0;
      fill_now_q    <= 1'b0;
      fill_entry_q  <= 2'd0;
    end else begin
      read1_valid_q <= read_do;
      read1_entry_q <= read_entry;
      read2_valid_q <= read1_valid_q;
      read2_entry_q <= read1_entry_q;
      fill_now_q    <= read2_valid_q;
      fill_entry_q  <= read2_entry_q;
    end
  end

  always_ff @(posedge mclk) begin
    if (read2_valid_q) begin
      read_data_q <= ram_rdata[53:18];
    end
  end

  // Report freed descriptors
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      free_valid <= 1'b0;
      free_tag   <= 8'd0;
    end else begin
      free_valid <= (release_exec & hit_last) | (fill_now_q & fill_zero);
      free_tag   <= fill_now_q ? entry_tag_q[fill_entry_q] : release_tag;
    end
  end

endmodule
