// Port partition registers
module pbm_port_regs (
  input  logic        mclk,
  input  logic        mrst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        rx_bundle,
  input  logic        rx_bad,
  input  logic        tx_bundle,
  input  logic [8:0]  queue_fill
);

  localparam logic [31:0] ID_VALUE = 32'h5042_4D50;

  logic [31:0] scratch;
  logic [31:0] rx_bundles;
  logic [31:0] rx_bads;
  logic [31:0] tx_bundles;
  logic [8:0]  fill;

  // Count events
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      rx_bundles <= 32'd0;
      rx_bads <= 32'd0;
      tx_bundles <= 32'd0;
      fill <= 9'd0;
    end else begin
      if (rx_bundle) begin
        rx_bundles <= rx_bundles + 32'd1;
      end
      if (rx_bad) begin
        rx_bads <= rx_bads + 32'd1;
      end
      if (tx_bundle) begin
        tx_bundles <= tx_bundles + 32'd1;
      end
      fill <= queue_fill;
    end
  end

  // Write scratch
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      scratch <= 32'd0;
    end else if (reg_req && reg_write && (reg_addr == 8'd1)) begin
      scratch <= reg_wdata;
    end
  end

  // Read registers
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      reg_rdata <= 32'd0;
    end else if (reg_req) begin
      case (reg_addr)
        8'd0: reg_rdata <= ID_VALUE;
        8'd1: reg_rdata <= scratch;
        8'd2: reg_rdata <= rx_bundles;
        8'd3: reg_rdata <= rx_bads;
        8'd4: reg_rdata <= tx_bundles;
        8'd5: reg_rdata <= {23'd0, fill};
        default: reg_rdata <= 32'd0;
      endcase
    end
  end

endmodule
