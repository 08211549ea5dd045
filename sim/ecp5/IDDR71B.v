// IDDR71B model

// D is sampled on both edges of ECLK. A bit whose edge is closer than SETUP
// before or HOLD after the sampling edge reads as a random value, which gives
// the data eye its edges. SETUP and HOLD are in the including scope's time
// unit (1 ns). They are the Trellis speed-7 figures for DI against ECLK in
// IDDRX2F mode (365 ps and 55 ps), because the database has no IDDR71B entry.
// Every rising edge of SCLK presents the last seven bits, Q0 the earliest. A
// rising edge of ALIGNWD, taken on SCLK, moves the word boundary one bit
// earlier, and seven moves return to the first boundary.
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3,
  output reg  Q4,
  output reg  Q5,
  output reg  Q6
);

  real SETUP;
  real HOLD;

  reg  [13:0] history;
  integer     offset;
  reg         align_last;
  realtime    last_change;

  initial begin
    SETUP       = 0.365;
    HOLD        = 0.055;
    history     = 14'd0;
    offset      = 0;
    align_last  = 1'b0;
    last_change = 0;
    {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = 7'd0;
  end

  // Name both edges. Verilator never runs an always @(D) block that reads no
  // variable, which would drop the check.
  always @(posedge D or negedge D) last_change = $realtime;

  // sample every edge, judged once the hold window has passed
  always @(ECLK) begin : sample
    realtime edge_time;
    reg      bit_value;
    edge_time = $realtime;
    bit_value = D;
    /* verilator lint_off ZERODLY */
    #(HOLD);
    /* verilator lint_on ZERODLY */
    if (last_change > edge_time || edge_time - last_change < SETUP)
      bit_value = ($random & 1) != 0;
    history = {history[12:0], bit_value};
  end

  // present a word
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'd0;
      offset     <= 0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) offset <= (offset == 6) ? 0 : offset + 1;
      {Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= history[offset +: 7];
    end
  end

  wire unused_gsr = (GSR == "ENABLED");

endmodule
