// Memory command scheduler
module pbm_scheduler #(
  parameter int READS = 6
) (
  input  logic              mclk,
  input  logic              mrst_n,

  input  logic [3:0]        wr_valid,
  input  logic [3:0]        wr_urgent,
  input  logic [3:0][17:0]  wr_addr,
  input  logic [3:0][7:0]   wr_bank,
  input  logic [3:0][511:0] wr_data,
  output logic [3:0]        wr_take,
  output logic [3:0]        wr_done,

  input  logic [READS-1:0]        rd_valid,
  input  logic [READS-1:0][17:0]  rd_addr,
  input  logic [READS-1:0][8:0]   rd_slot,
  input  logic [READS-1:0][7:0]   rd_bank,
  output logic [READS-1:0]        rd_offer,
  output logic                    rd_load,

  output logic              mc_cmd_valid,
  input  logic              mc_cmd_ready,
  output logic              mc_cmd_write,
  output logic [17:0]       mc_cmd_addr,
  output logic [8:0]        mc_cmd_tag,
  output logic [511:0]      mc_cmd_wdata,

  output logic              cmd_write_acc,
  output logic              cmd_read_acc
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

  localparam int RB = $clog2(READS);

  logic              cmd_valid;
  logic [1:0]        cmd_port;
  logic              load;
  logic              accept;
  logic [7:0]        accepted_bank [2];
  logic [7:0]        cmd_bank;
  logic [7:0]        bank_busy;
  logic [READS-1:0]  read_ready;
  logic [READS-1:0]  read_shared;
  logic [READS-1:0]  read_pick;
  logic [RB-1:0]     read_entry;
  logic [3:0][7:0]   write_bank;
  logic              read_ok;
  logic [3:0]        write_ok;
  logic [1:0]        write_rr;
  logic [1:0]        write_port;
  logic              write_any;
  logic              urgent_any;
  logic [3:0]        urgent_ok;
  logic              pick_read;
  logic              pick_write;
  logic [7:0]        load_bank;
  logic              cmd_write;
  logic              loaded;

  // candidate banks
  // The read queue registers each read's bank, so only the closed banks are decoded here.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_ready[r] = rd_valid[r] && ((rd_bank[r] & bank_busy) == 8'd0);
    end
    // Take a read whose bank another waiting read shares first, so a crowded bank is served each time it
    // opens. The flags come from the queue's registers alone, beside the closed-bank check.
    for (int r = 0; r < READS; r++) begin
      read_shared[r] = 1'b0;
      for (int k = 0; k < READS; k++) begin
        if (k != r && rd_valid[k] && ((rd_bank[k] & rd_bank[r]) != 8'd0)) begin
          read_shared[r] = 1'b1;
        end
      end
    end
    read_pick  = ((read_ready & read_shared) != '0) ? (read_ready & read_shared) : read_ready;
    read_ok    = read_ready != '0;
    read_entry = '0;
    for (int r = READS - 1; r >= 0; r--) begin
      if (read_pick[r]) begin
        read_entry = RB'(r);
      end
    end
    for (int p = 0; p < 4; p++) begin
      write_bank[p] = wr_bank[p];
      write_ok[p]   = wr_valid[p] && ((write_bank[p] & bank_busy) == 8'd0);
    end
  end

  // round robin over write ports, full gather buffers first
  assign urgent_ok = write_ok & wr_urgent;

  always_comb begin
    write_any  = 1'b0;
    urgent_any = 1'b0;
    write_port = write_rr;
    for (int k = 3; k >= 0; k--) begin
      if (write_ok[2'(write_rr + 2'(k))]) begin
        write_any  = 1'b1;
        write_port = 2'(write_rr + 2'(k));
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (urgent_ok[2'(write_rr + 2'(k))]) begin
        urgent_any = 1'b1;
        write_port = 2'(write_rr + 2'(k));
      end
    end
  end

  // A port whose gather buffer is full goes ahead of reads, so ingress keeps its line rate and
  // the backlog of committed bundles never runs dry. Reads go ahead of the other writes.
  assign pick_write = urgent_any || (!read_ok && write_any);
  assign pick_read  = !urgent_any && read_ok;
  assign load       = !cmd_valid || mc_cmd_ready;
  assign accept     = cmd_valid && mc_cmd_ready;

  // Offer the picked read and the load apart: the read queue forms its next state for both outcomes
  // and lets the load, which follows mc_cmd_ready, choose at its registers.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      rd_offer[r] = pick_read && (read_entry == RB'(r));
    end
  end

  assign rd_load = load;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wr_take[p] = load && pick_write && (write_port == 2'(p));
      wr_done[p] = accept && mc_cmd_write && (cmd_port == 2'(p));
    end
  end

  always_comb begin
    load_bank = 8'd0;
    if (pick_read) begin
      load_bank = rd_bank[read_entry];
    end else if (pick_write) begin
      load_bank = write_bank[write_port];
    end
  end

  // command register
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      cmd_valid <= 1'b0;
    end else if (load) begin
      cmd_valid <= pick_read || pick_write;
    end
  end

  always_ff @(posedge mclk) begin
    if (load) begin
      cmd_write <= pick_write;
      cmd_port  <= write_port;
      if (pick_read) begin
        mc_cmd_addr  <= rd_addr[read_entry];
        mc_cmd_tag   <= rd_slot[read_entry];
        mc_cmd_wdata <= '0;
      end else if (pick_write) begin
        mc_cmd_addr  <= wr_addr[write_port];
        mc_cmd_tag   <= '0;
        mc_cmd_wdata <= wr_data[write_port];
      end
    end
  end

  assign mc_cmd_write = cmd_write;

  // Drive valid from the register alone. The controller shares mrst_n and drops whatever it is offered at the
  // two edges before the registered reset clears cmd_valid, so no path runs from the mrst_n pin to this port.
  assign mc_cmd_valid = cmd_valid;

  // Keep the banks of the last two accepted commands and of the command register. A bank
  // accepted in cycle t is closed until t+3, idle cycles included, and a command loaded now is
  // accepted in t+1 at the earliest, so these three cover the rule without using mc_cmd_ready.
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      accepted_bank[0] <= 8'd0;
      accepted_bank[1] <= 8'd0;
    end else begin
      accepted_bank[0] <= accept ? cmd_bank : 8'd0;
      accepted_bank[1] <= accepted_bank[0];
    end
  end

  always_ff @(posedge mclk) begin
    if (loaded) begin
      cmd_bank <= load_bank;
    end
  end

  assign bank_busy = accepted_bank[0] | accepted_bank[1] | (cmd_valid ? cmd_bank : 8'd0);

  // write round robin
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      write_rr <= 2'd0;
    end else if (load && pick_write) begin
      write_rr <= write_port + 2'd1;
    end
  end

  assign loaded = load && (pick_read || pick_write);

  // register events
  assign cmd_write_acc = accept && mc_cmd_write;
  assign cmd_read_acc  = accept && !mc_cmd_write;

endmodule
