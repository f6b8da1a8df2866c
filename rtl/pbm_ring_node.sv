// Register ring node
module pbm_ring_node (
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        mclk,
  input  logic        mrst_n,

  input  logic        rring_in_valid,
  input  logic        rring_in_write,
  input  logic        rring_in_ack,
  input  logic [2:0]  rring_in_node,
  input  logic [7:0]  rring_in_addr,
  input  logic [31:0] rring_in_data,

  output logic        rring_out_valid,
  output logic        rring_out_write,
  output logic        rring_out_ack,
  output logic [2:0]  rring_out_node,
  output logic [7:0]  rring_out_addr,
  output logic [31:0] rring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] REPLY = 2'd3;

  logic [1:0]  state;
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic        capture;
  logic [31:0] read_data;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_data;

  // Decide on a frame inside each flop block
  // The take decision is made in every block that uses it and not on a shared
  // net. A bench that drives the ring in the sampling edge then gives every
  // flop the same view of the frame in a cycle-based simulator.
  function automatic logic frame_taken(input logic frame_valid, input logic frame_ack, input logic [2:0] frame_node,
                                       input logic [1:0] node_state);
    return frame_valid && !frame_ack && (frame_node == 3'd0) && (node_state == IDLE);
  endfunction

  // Forward or answer frames
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rring_out_valid <= 1'b0;
      rring_out_write <= 1'b0;
      rring_out_ack <= 1'b0;
      rring_out_node <= 3'd0;
      rring_out_addr <= 8'd0;
      rring_out_data <= 32'd0;
    end else if (rring_in_valid && !frame_taken(rring_in_valid, rring_in_ack, rring_in_node, state)) begin
      rring_out_valid <= 1'b1;
      rring_out_write <= rring_in_write;
      rring_out_ack <= rring_in_ack;
      rring_out_node <= (rring_in_ack || (rring_in_node == 3'd0)) ? rring_in_node : (rring_in_node - 3'd1);
      rring_out_addr <= rring_in_addr;
      rring_out_data <= rring_in_data;
    end else if (state == REPLY) begin
      rring_out_valid <= 1'b1;
      rring_out_write <= hold_write;
      rring_out_ack <= 1'b1;
      rring_out_node <= 3'd0;
      rring_out_addr <= hold_addr;
      rring_out_data <= hold_data;
    end else begin
      rring_out_valid <= 1'b0;
    end
  end

  // Run the access handshake
  // A new request waits for the previous acknowledge to fall, which can
  // still be high after a ring reset.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_taken(rring_in_valid, rring_in_ack, rring_in_node, state)) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            state <= REPLY;
          end
        end
        default: begin
          if (!rring_in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rclk) begin
    if (frame_taken(rring_in_valid, rring_in_ack, rring_in_node, state)) begin
      hold_write <= rring_in_write;
      hold_addr <= rring_in_addr;
      hold_data <= rring_in_data;
    end else if ((state == WAIT) && ack_sync && !hold_write) begin
      hold_data <= read_data;
    end
  end

  pbm_sync u_req_sync (
    .clk (mclk),
    .d   (req),
    .q   (req_sync)
  );

  pbm_sync u_ack_sync (
    .clk (rclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Access registers in mclk
  // While mrst_n is low the request waits and is served after release.
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      reg_req <= 1'b0;
      capture <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_req <= req_sync && !ack && !reg_req && !capture;
      capture <= reg_req;
      if (capture) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (capture) begin
      read_data <= reg_rdata;
    end
  end

  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_data;

endmodule
