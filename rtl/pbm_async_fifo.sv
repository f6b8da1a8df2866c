// Dual-clock beat FIFO
module pbm_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             w_valid,
  output logic             w_ready,
  output logic             w_ready_next,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_run,
  output logic             w_run_next,
  output logic             w_peer_stop,
  output logic [3:0]       w_read_count,

  input  logic             rclk_i,
  input  logic             rrst_i_n,
  output logic             r_valid,
  input  logic             r_ready,
  output logic [WIDTH-1:0] r_data,
  output logic             r_run,
  output logic             r_peer_stop
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] STOP = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] w_state;
  logic [1:0] w_state_next;
  logic       w_stop;
  logic       w_clear;
  logic       w_zero;
  logic       w_push;
  logic [3:0] w_bin;
  logic [3:0] w_bin_next;
  logic [3:0] w_gray;
  logic [3:0] w_gray_next;
  logic [3:0] w_full_gray;

  logic [1:0] r_state;
  logic [1:0] r_state_next;
  logic       r_stop;
  logic       r_clear;
  logic       r_zero;
  logic       r_pop;
  logic [3:0] r_bin;
  logic [3:0] r_bin_next;
  logic [3:0] r_gray;

  logic [3:0] r_gray_sync;
  logic       r_stop_sync;
  logic       r_clear_sync;
  logic [3:0] w_gray_sync;
  logic       w_stop_sync;
  logic       w_clear_sync;

  logic [WIDTH-1:0] entry_data [8];

  // Cross pointers and handshake flags
  for (genvar i = 0; i < 4; i++) begin : g_ptr_sync
    pbm_sync u_rptr_sync (
      .clk (wclk),
      .d   (r_gray[i]),
      .q   (r_gray_sync[i])
    );
    pbm_sync u_wptr_sync (
      .clk (rclk_i),
      .d   (w_gray[i]),
      .q   (w_gray_sync[i])
    );
  end

  pbm_sync u_rstop_sync (
    .clk (wclk),
    .d   (r_stop),
    .q   (r_stop_sync)
  );

  pbm_sync u_rclear_sync (
    .clk (wclk),
    .d   (r_clear),
    .q   (r_clear_sync)
  );

  pbm_sync u_wstop_sync (
    .clk (rclk_i),
    .d   (w_stop),
    .q   (w_stop_sync)
  );

  pbm_sync u_wclear_sync (
    .clk (rclk_i),
    .d   (w_clear),
    .q   (w_clear_sync)
  );

  // Write side handshake
  // A local reset holds STOP from any state, so that the state and the pointer are known after
  // reset however the side powered up. The pointer clears once the peer has stopped too.
  always_comb begin
    if (!wrst_n) begin
      w_state_next = STOP;
    end else begin
      case (w_state)
        RUN: begin
          w_state_next = r_stop_sync ? STOP : RUN;
        end
        STOP: begin
          w_state_next = r_stop_sync ? CLEAR : STOP;
        end
        CLEAR: begin
          w_state_next = r_clear_sync ? DONE : CLEAR;
        end
        default: begin
          if (r_stop_sync && !r_clear_sync) begin
            w_state_next = STOP;
          end else if (!r_stop_sync) begin
            w_state_next = RUN;
          end else begin
            w_state_next = DONE;
          end
        end
      endcase
    end
  end

  assign w_zero = (w_state == STOP) && r_stop_sync;
  assign w_run_next = (w_state_next == RUN);

  always_ff @(posedge wclk) begin
    w_state <= w_state_next;
    w_stop <= (w_state_next == STOP) || (w_state_next == CLEAR);
    w_clear <= ((w_state_next == CLEAR) && (w_state == CLEAR)) || (w_state_next == DONE);
    w_run <= w_run_next;
    w_peer_stop <= (w_state == RUN) && (w_state_next == STOP) && wrst_n;
  end

  // Write pointer
  assign w_full_gray = {~r_gray_sync[3:2], r_gray_sync[1:0]};
  assign w_ready = w_run && (w_gray != w_full_gray);
  assign w_push = w_valid && w_ready;
  assign w_bin_next = w_zero ? 4'd0 : (w_bin + {3'd0, w_push});
  assign w_gray_next = w_bin_next ^ {1'b0, w_bin_next[3:1]};
  assign w_ready_next = w_run_next && (w_gray_next != w_full_gray);

  always_ff @(posedge wclk) begin
    w_bin <= w_bin_next;
    w_gray <= w_gray_next;
  end

  // Convert read pointer for credits
  assign w_read_count[3] = r_gray_sync[3];
  assign w_read_count[2] = ^r_gray_sync[3:2];
  assign w_read_count[1] = ^r_gray_sync[3:1];
  assign w_read_count[0] = ^r_gray_sync[3:0];

  // Store entries on gated clocks
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write_enable = w_push && (w_bin[2:0] == i);

    pbm_clock_gate u_gate (
      .clk     (wclk),
      .enable  (write_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= w_data;
    end

    assign entry_data[i] = value;
  end

  // Read side handshake
  always_comb begin
    if (!rrst_i_n) begin
      r_state_next = STOP;
    end else begin
      case (r_state)
        RUN: begin
          r_state_next = w_stop_sync ? STOP : RUN;
        end
        STOP: begin
          r_state_next = w_stop_sync ? CLEAR : STOP;
        end
        CLEAR: begin
          r_state_next = w_clear_sync ? DONE : CLEAR;
        end
        default: begin
          if (w_stop_sync && !w_clear_sync) begin
            r_state_next = STOP;
          end else if (!w_stop_sync) begin
            r_state_next = RUN;
          end else begin
            r_state_next = DONE;
          end
        end
      endcase
    end
  end

  assign r_zero = (r_state == STOP) && w_stop_sync;

  always_ff @(posedge rclk_i) begin
    r_state <= r_state_next;
    r_stop <= (r_state_next == STOP) || (r_state_next == CLEAR);
    r_clear <= ((r_state_next == CLEAR) && (r_state == CLEAR)) || (r_state_next == DONE);
    r_run <= (r_state_next == RUN);
    r_peer_stop <= (r_state == RUN) && (r_state_next == STOP) && rrst_i_n;
  end

  // Read pointer
  assign r_valid = r_run && (r_gray != w_gray_sync);
  assign r_pop = r_valid && r_ready;
  assign r_bin_next = r_zero ? 4'd0 : (r_bin + {3'd0, r_pop});
  assign r_data = entry_data[r_bin[2:0]];

  always_ff @(posedge rclk_i) begin
    r_bin <= r_bin_next;
    r_gray <= r_bin_next ^ {1'b0, r_bin_next[3:1]};
  end

endmodule
