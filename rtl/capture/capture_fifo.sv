// Capture record FIFO

module capture_fifo #(
  parameter int RECORD_BITS = 3
) (
  input  logic        wr_clk,
  input  logic        wr_rst,
  output logic        wr_ready,
  output logic        wr_full,
  input  logic        wr_en,
  input  logic [5:0]  wr_index,
  input  logic [31:0] wr_data,
  input  logic        wr_commit,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_ready,
  output logic        rd_clear,
  input  logic [5:0]  rd_index,
  output logic [31:0] rd_data,
  input  logic        rd_pop
);

  localparam int WORDS = 64 << RECORD_BITS;

  logic [31:0] mem [WORDS];

  logic [RECORD_BITS:0] wr_bin, rd_bin;
  logic [RECORD_BITS:0] rd_gray_at_wr, wr_gray_at_rd;

  // start what the other side samples at its reset value, as the device does
  /* verilator lint_off PROCASSINIT */
  logic [RECORD_BITS:0] wr_gray = '0;
  logic [RECORD_BITS:0] rd_gray = '0;
  logic wr_req = 1'b1;
  logic wr_ack = 1'b0;
  logic rd_req = 1'b1;
  logic rd_ack = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic rd_req_at_wr, rd_ack_at_wr, wr_req_at_rd, wr_ack_at_rd;

  function automatic logic [RECORD_BITS:0] to_gray(input logic [RECORD_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // The clear handshake is the one of the library FIFO: each side holds its
  // record pointer at zero until the peer has acknowledged its clear, and the
  // pointers cross one stage later than the flags.

  // write side
  sync_bit #(.WIDTH(RECORD_BITS+1), .STAGES(3)) rd_gray_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
  sync_bit rd_req_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_req), .q(rd_req_at_wr));
  sync_bit rd_ack_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_ack), .q(rd_ack_at_wr));

  assign wr_ready = !wr_req && !wr_ack && !rd_req_at_wr && !rd_ack_at_wr;
  assign wr_full  = !wr_ready ||
                    (wr_gray == {~rd_gray_at_wr[RECORD_BITS:RECORD_BITS-1], rd_gray_at_wr[RECORD_BITS-2:0]});

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_req  <= 1'b1;
      wr_ack  <= 1'b0;
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ack <= rd_req_at_wr;
      if (wr_req && rd_ack_at_wr) wr_req <= 1'b0;

      if (wr_req || wr_ack || rd_req_at_wr) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end else if (wr_commit && !wr_full) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[{wr_bin[RECORD_BITS-1:0], wr_index}] <= wr_data;
  end

  // read side
  sync_bit #(.WIDTH(RECORD_BITS+1), .STAGES(3)) wr_gray_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));
  sync_bit wr_req_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_req), .q(wr_req_at_rd));
  sync_bit wr_ack_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_ack), .q(wr_ack_at_rd));

  assign rd_clear = rd_req || rd_ack || wr_req_at_rd || wr_ack_at_rd;
  assign rd_ready = !rd_clear && (rd_gray != wr_gray_at_rd);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_req  <= 1'b1;
      rd_ack  <= 1'b0;
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ack <= wr_req_at_rd;
      if (rd_req && wr_ack_at_rd) rd_req <= 1'b0;

      if (rd_req || rd_ack || wr_req_at_rd) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (rd_pop && rd_ready) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= mem[{rd_bin[RECORD_BITS-1:0], rd_index}];
  end

endmodule
