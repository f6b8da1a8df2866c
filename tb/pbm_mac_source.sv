// Saar-PBM testbench MAC source
`timescale 1ns/1ps

module pbm_mac_source #(
  parameter int PORT = 0
) (
  input  logic         pclk,
  input  logic         prst_n,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic         tuser,
  output logic         tvalid,
  input  logic         tready
);
  import pbm_tb_pkg::*;

  int id;
  int beat;
  int beats;
  bit showing;
  bit reset_seen;

  initial begin
    id = -1;
    beat = 0;
    beats = 0;
    showing = 0;
    reset_seen = 0;
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = 0;
  end

  always @(posedge pclk) begin
    src_cycles[PORT]++;
    if (!prst_n) begin
      // check port held in reset
      if (reset_seen && tready)
        fail($sformatf("mac%0d_rx_tready high while prst%0d_n is asserted", PORT, PORT));
      reset_seen = 1;

      // abandon cut bundle
      if (id >= 0)
        src_cut(id);
      id = -1;
      showing = 0;
      src_busy[PORT] = 0;
      tvalid <= 0;

      // offer a beat in the first cycle after reset
      if (prst_releasing[PORT]) begin
        id = next_bundle(PORT);
        beat = 0;
        if (id >= 0) begin
          beats = beat_count(id);
          src_busy[PORT] = 1;
          tdata <= beat_data(id, 0);
          tkeep <= beat_keep(id, 0);
          tlast <= (beats == 1);
          tuser <= beat_user(id, 0);
          tvalid <= 1;
          showing = 1;
        end
      end
    end else begin
      reset_seen = 0;

      // check port stopped by mrst_n
      if (mrst_active && now() - mrst_assert_time > GRACE_NS && tready)
        fail($sformatf("mac%0d_rx_tready high %0.1f ns into mrst_n", PORT, now() - mrst_assert_time));
      if (showing && !tready)
        src_wait_cycles[PORT]++;

      // take accepted beat
      if (showing && tready) begin
        src_beat_accepted(PORT, id, beat, beat == beats - 1);
        beat++;
        showing = 0;
        if (beat == beats) begin
          id = -1;
          src_busy[PORT] = 0;
        end
      end

      // present next beat
      if (!showing) begin
        if (id < 0) begin
          id = next_bundle(PORT);
          beat = 0;
          if (id >= 0) begin
            beats = beat_count(id);
            src_busy[PORT] = 1;
          end
        end
        if (id >= 0 && (gen_gap_pct[PORT] == 0 || $urandom_range(99, 0) >= gen_gap_pct[PORT])) begin
          tdata <= beat_data(id, beat);
          tkeep <= beat_keep(id, beat);
          tlast <= (beat == beats - 1);
          tuser <= beat_user(id, beat);
          tvalid <= 1;
          showing = 1;
        end else begin
          tvalid <= 0;
        end
      end
    end
  end
endmodule
