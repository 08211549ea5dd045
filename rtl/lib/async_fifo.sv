// Asynchronous FIFO with a two-sided clear

module async_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_empty,
  output logic             rd_ready
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] wr_gray_at_rd;

  // Start what the other side samples at its reset value, as the device
  // does. A side whose clock has not started never sees its reset edge.
  /* verilator lint_off PROCASSINIT */
  logic [ADDR_BITS:0] wr_gray = '0;
  logic [ADDR_BITS:0] rd_gray = '0;
  logic wr_req = 1'b1;
  logic wr_ack = 1'b0;
  logic rd_req = 1'b1;
  logic rd_ack = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic rd_req_at_wr;
  logic rd_ack_at_wr;
  logic wr_req_at_rd;
  logic wr_ack_at_rd;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Control flags cross in two stages and pointers in three, so that a
  // side always sees the clear request no later than the pointer jump it
  // causes. A side's copy of the peer's acknowledge is reset with the side
  // itself, so an acknowledge seen after the reset is a fresh one.

  // write side
  sync_bit #(.WIDTH(ADDR_BITS+1), .STAGES(3)) rd_gray_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
  sync_bit rd_req_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_req), .q(rd_req_at_wr));
  sync_bit rd_ack_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_ack), .q(rd_ack_at_wr));

  assign wr_ready = !wr_req && !wr_ack && !rd_req_at_wr && !rd_ack_at_wr;
  assign wr_full  = !wr_ready ||
                    (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign wr_empty = !wr_ready || (wr_gray == rd_gray_at_wr);

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_req  <= 1'b1;
      wr_ack  <= 1'b0;
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ack <= rd_req_at_wr;
      if (wr_req && rd_ack_at_wr) wr_req <= 1'b0;

      // hold the pointer at zero through every clear
      if (wr_req || wr_ack || rd_req_at_wr) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end else if (wr_en && !wr_full) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // read side
  sync_bit #(.WIDTH(ADDR_BITS+1), .STAGES(3)) wr_gray_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));
  sync_bit wr_req_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_req), .q(wr_req_at_rd));
  sync_bit wr_ack_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_ack), .q(wr_ack_at_rd));

  assign rd_ready = !rd_req && !rd_ack && !wr_req_at_rd && !wr_ack_at_rd;
  assign rd_empty = !rd_ready || (rd_gray == wr_gray_at_rd);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_req   <= 1'b1;
      rd_ack   <= 1'b0;
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_ack   <= wr_req_at_rd;
      rd_valid <= 1'b0;
      if (rd_req && wr_ack_at_rd) rd_req <= 1'b0;

      if (rd_req || rd_ack || wr_req_at_rd) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (rd_en && !rd_empty) begin
        rd_bin   <= rd_bin + 1'b1;
        rd_gray  <= to_gray(rd_bin + 1'b1);
        rd_valid <= 1'b1;
      end
    end
  end

  // registered read, valid one cycle after rd_en
  always_ff @(posedge rd_clk) begin
    if (rd_en && !rd_empty) rd_data <= mem[rd_bin[ADDR_BITS-1:0]];
  end

endmodule
