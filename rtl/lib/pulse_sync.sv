// Pulse synchronizer

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic pending;
  logic ack_seen;
  logic req_seen;
  logic armed;

  // start the toggles that cross at their reset values, as the device does
  /* verilator lint_off PROCASSINIT */
  logic req = 1'b0;
  logic ack = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Reset the acknowledge copy to 1 so that a request side leaving reset
  // waits until it has seen the answer side idle.
  sync_bit #(.RESET_VALUE(1'b1)) ack_sync (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen));

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else begin
      if (src_pulse) pending <= 1'b1;
      if (!req && !ack_seen && (pending || src_pulse)) begin
        req     <= 1'b1;
        pending <= 1'b0;
      end else if (req && ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  assign src_busy = pending || req || ack_seen;

  // answer side
  sync_bit req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

  // Acknowledge without a pulse a request that was already high when the
  // reset ended, because it belongs to traffic that the reset cleared.
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      ack       <= 1'b0;
      armed     <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      ack       <= req_seen;
      dst_pulse <= armed && req_seen && !ack;
      if (!req_seen) armed <= 1'b1;
    end
  end

endmodule
