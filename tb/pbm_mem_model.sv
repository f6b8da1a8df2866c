// Saar-PBM testbench memory controller
`timescale 1ns/1ps

module pbm_mem_model (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [17:0]  cmd_addr,
  input  logic [8:0]   cmd_tag,
  input  logic [511:0] cmd_wdata,
  output logic         rsp_valid,
  output logic [8:0]   rsp_tag,
  output logic [511:0] rsp_data
);
  import pbm_tb_pkg::*;

  logic [511:0] memory [int];

  bit pending [512];
  longint pending_due [512];
  logic [17:0] pending_addr [512];
  logic [511:0] pending_data [512];
  int pending_list [$];
  int dropped_list [$];

  int bank_history [3];
  longint bank_time [3] = '{-10, -10, -10};
  int history_count;
  bit stalled;
  bit held_write;
  logic [17:0] held_addr;
  logic [8:0] held_tag;
  logic [511:0] held_wdata;
  int reset_cycles;
  int release_edges;
  int returning;

  initial begin
    for (int t = 0; t < 512; t++)
      pending[t] = 0;
    history_count = 0;
    stalled = 0;
    reset_cycles = 0;
    release_edges = 3;
    returning = -1;
    cmd_ready = 0;
    rsp_valid = 0;
    rsp_tag = '0;
    rsp_data = '0;
  end

  function automatic int bank_of(logic [17:0] addr);
    return int'((addr[2:0] + addr[10:8]) & 3'h7);
  endfunction

  function automatic void accept();
    int bank = bank_of(cmd_addr);

    // check bank rule
    for (int i = 0; i < 3; i++)
      if (bank_time[i] >= mc_cycle - 3 && bank_history[i] == bank) begin
        fail($sformatf("mc_cmd: %s to %h uses bank %0d, as does command %0d before it", cmd_write ? "write" : "read",
                       cmd_addr, bank, i + 1));
        break;
      end
    bank_time[2] = bank_time[1];
    bank_time[1] = bank_time[0];
    bank_time[0] = mc_cycle;
    bank_history[2] = bank_history[1];
    bank_history[1] = bank_history[0];
    bank_history[0] = bank;
    if (history_count < 3)
      history_count++;

    mc_commands_total++;
    if (cmd_write) begin
      if (cmd_tag != 0)
        fail($sformatf("mc_cmd: write to %h carries tag %h", cmd_addr, cmd_tag));

      // check no read of the burst is outstanding
      foreach (pending_list[i])
        if (pending_addr[pending_list[i]] == cmd_addr)
          fail($sformatf("mc_cmd: write to %h while its read with tag %0d is outstanding", cmd_addr,
                         pending_list[i]));

      memory[int'(cmd_addr)] = cmd_wdata;
      mc_last_write_addr = int'(cmd_addr);
      mc_writes_total++;
      mc_writes++;
    end else begin
      if (cmd_wdata != 0)
        fail($sformatf("mc_cmd: read of %h carries nonzero write data", cmd_addr));
      if (pending[cmd_tag])
        fail($sformatf("mc_cmd: read of %h reuses outstanding tag %0d", cmd_addr, cmd_tag));
      pending[cmd_tag] = 1;
      pending_due[cmd_tag] = mc_cycle + $urandom_range(mc_lat_max, mc_lat_min);
      pending_addr[cmd_tag] = cmd_addr;
      pending_data[cmd_tag] = memory.exists(int'(cmd_addr)) ? memory[int'(cmd_addr)] : {16{32'hdead_beef}};
      pending_list.push_back(int'(cmd_tag));
      mc_reads_total++;
      mc_reads++;
    end
  endfunction

  always @(posedge mclk) begin
    mc_cycle++;
    if (!mrst_n) begin
      reset_cycles++;

      // Drop a command offered at the first two edges of mrst_n, before the block's registered reset clears
      // mc_cmd_valid. It is not accepted and not counted, so the block must not rely on it.
      if (cmd_valid) begin
        if (reset_cycles > 2)
          fail($sformatf("mc_cmd_valid high at edge %0d of mrst_n", reset_cycles));
        else
          mc_dropped_in_reset++;
      end

      // drop queue
      if (reset_cycles == 1) begin
        dropped_list = pending_list;
        pending_list.delete();
      end
      for (int t = 0; t < 512; t++)
        pending[t] = 0;
      history_count = 0;
      stalled = 0;
      returning = -1;
      mc_writes = 0;
      mc_reads = 0;
      mc_outstanding = 0;

      // Drive stale responses only in cycles that the block samples in reset, to show it ignores them.
      if (mc_garbage_in_reset && reset_cycles >= 2 && reset_cycles <= 31 && dropped_list.size() > 0) begin
        rsp_valid <= 1;
        rsp_tag <= 9'(dropped_list[reset_cycles % dropped_list.size()]);
        rsp_data <= {16{32'hbad0_beef}};
      end else begin
        rsp_valid <= 0;
      end
      // offer the first cycle after reset
      cmd_ready <= 1;
    end else begin
      // check the block's reset for one more cycle, so the first command comes at the third edge after mrst_n
      if (reset_cycles > 0)
        release_edges = 0;
      if (release_edges < 3)
        release_edges++;
      if (release_edges <= 2 && cmd_valid)
        fail($sformatf("mc_cmd_valid high at edge %0d after mrst_n", release_edges));
      reset_cycles = 0;

      // free the tag returned in the previous cycle
      if (returning >= 0)
        pending[returning] = 0;
      returning = -1;

      // check held command
      if (stalled) begin
        if (!cmd_valid)
          fail("mc_cmd_valid dropped before mc_cmd_ready");
        else if (cmd_write != held_write || cmd_addr != held_addr || cmd_tag != held_tag || cmd_wdata != held_wdata)
          fail($sformatf("mc_cmd changed while waiting for mc_cmd_ready (addr %h -> %h)", held_addr, cmd_addr));
      end

      if (cmd_valid && cmd_ready)
        accept();
      stalled = cmd_valid && !cmd_ready;
      held_write = cmd_write;
      held_addr = cmd_addr;
      held_tag = cmd_tag;
      held_wdata = cmd_wdata;

      // return one due read
      begin
        int due [$];
        int pick;
        int tag;
        due.delete();
        for (int i = 0; i < pending_list.size(); i++)
          if (pending_due[pending_list[i]] <= mc_cycle)
            due.push_back(i);
        if (due.size() > 0) begin
          pick = due[$urandom_range(due.size() - 1, 0)];
          tag = pending_list[pick];
          pending_list.delete(pick);
          returning = tag;
          rsp_valid <= 1;
          rsp_tag <= 9'(tag);
          rsp_data <= pending_data[tag];
        end else begin
          rsp_valid <= 0;
        end
      end
      mc_outstanding = pending_list.size();
      cmd_ready <= $urandom_range(99, 0) < mc_ready_pct;
    end
  end
endmodule
