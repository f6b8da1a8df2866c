// Top register block
module pbm_top_regs #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        cmd_write_acc,
  input  logic        cmd_read_acc,
  input  logic [2:0]  join_count,
  input  logic        drop_pulse,
  input  logic [10:0] desc_used,
  input  logic [9:0]  slots_used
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

  localparam logic [31:0] ID_VALUE = 32'h5042_4D54;

  logic        write_event_q;
  logic        read_event_q;
  logic [2:0]  join_event_q;
  logic        drop_event_q;
  logic [10:0] desc_used_q;
  logic [9:0]  slots_used_q;
  logic [31:0] scratch_q;
  logic [31:0] writes_q;
  logic [31:0] reads_q;
  logic [31:0] joins_q;
  logic [31:0] drops_q;

  // Register unit events
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      write_event_q <= 1'b0;
      read_event_q  <= 1'b0;
      join_event_q  <= 3'd0;
      drop_event_q  <= 1'b0;
      desc_used_q   <= 11'd0;
      slots_used_q  <= 10'd0;
    end else begin
      write_event_q <= cmd_write_acc;
      read_event_q  <= cmd_read_acc;
      join_event_q  <= join_count;
      drop_event_q  <= drop_pulse;
      desc_used_q   <= desc_used;
      slots_used_q  <= slots_used;
    end
  end

  // Count events
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      writes_q <= 32'd0;
      reads_q  <= 32'd0;
      joins_q  <= 32'd0;
      drops_q  <= 32'd0;
    end else begin
      writes_q <= writes_q + {31'd0, write_event_q};
      reads_q  <= reads_q + {31'd0, read_event_q};
      joins_q  <= joins_q + {29'd0, join_event_q};
      drops_q  <= drops_q + {31'd0, drop_event_q};
    end
  end

  // Write scratch
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      scratch_q <= 32'd0;
    end else if (reg_req && reg_write && reg_addr == 8'd1) begin
      scratch_q <= reg_wdata;
    end
  end

  // Capture read data
  always_ff @(posedge mclk) begin
    if (!mrst_unit_n) begin
      reg_rdata <= 32'd0;
    end else if (reg_req) begin
      case (reg_addr)
        8'd0:    reg_rdata <= ID_VALUE;
        8'd1:    reg_rdata <= scratch_q;
        8'd2:    reg_rdata <= 32'(WINDOW_DEPTH);
        8'd3:    reg_rdata <= writes_q;
        8'd4:    reg_rdata <= reads_q;
        8'd5:    reg_rdata <= joins_q;
        8'd6:    reg_rdata <= drops_q;
        8'd7:    reg_rdata <= {21'd0, desc_used_q};
        8'd8:    reg_rdata <= {22'd0, slots_used_q};
        default: reg_rdata <= 32'd0;
      endcase
    end
  end

endmodule
