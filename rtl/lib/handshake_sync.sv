// Word handshake between clocks

module handshake_sync #(
  parameter int WIDTH = 32,
  parameter bit HOLD  = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] hold;
  logic             ack_seen;
  logic             req_seen;
  logic             armed;

  // start the toggles that cross at their reset values, as the device does
  /* verilator lint_off PROCASSINIT */
  logic req = 1'b0;
  logic ack = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // request side
  sync_bit #(.RESET_VALUE(1'b1)) ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      req <= 1'b0;
    end else if (src_valid && src_ready) begin
      req <= 1'b1;
    end else if (req && ack_seen) begin
      req <= 1'b0;
    end
  end

  // The held word has no reset, so that a reset of the request side never
  // changes it while the answer side may be sampling it. Without HOLD the
  // answer side samples src_data itself, which the source must then keep
  // steady while src_ready is low.
  generate
    if (HOLD) begin : g_hold
      always_ff @(posedge src_clk) begin
        if (src_valid && src_ready) hold <= src_data;
      end
    end else begin : g_no_hold
      assign hold = src_data;
    end
  endgenerate

  assign src_ready = !req && !ack_seen;

  // answer side
  initial begin
    dst_valid = 1'b0;
    dst_data  = '0;
  end

  sync_bit req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      ack       <= 1'b0;
      armed     <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      ack       <= req_seen;
      dst_valid <= 1'b0;
      if (!req_seen) armed <= 1'b1;
      if (armed && req_seen && !ack) begin
        dst_valid <= 1'b1;
        dst_data  <= hold;
      end
    end
  end

endmodule
