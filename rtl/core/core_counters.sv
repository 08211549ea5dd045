// Port counters and snapshot shadows

module core_counters (
  input  logic        clk,
  input  logic        rst,

  input  logic        result_valid,
  input  logic [3:0]  result_class,
  input  logic [13:0] result_length,
  input  logic        event_drop,
  input  logic        capture_request,
  input  logic        capture_rate_drop,
  input  logic        capture_fifo_drop,
  input  logic [31:0] link_lost_add,
  input  logic        snapshot,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata
);

  localparam int COUNTERS = 16;

  // counter index by name
  localparam int FRAMES             = 0;
  localparam int BYTES              = 1;
  localparam int CLASS_BASE         = 2;
  localparam int EVENT_DROPS        = 11;
  localparam int CAPTURE_REQUESTS   = 12;
  localparam int CAPTURE_RATE_DROPS = 13;
  localparam int CAPTURE_FIFO_DROPS = 14;
  localparam int LINK_LOST_FRAMES   = 15;

  // register the increments
  logic [COUNTERS-1:0][31:0] increment;

  always_ff @(posedge clk or posedge rst)
    if (rst) increment <= '0;
    else begin
      increment <= '0;
      increment[FRAMES]             <= 32'(result_valid);
      increment[BYTES]              <= result_valid ? 32'(result_length) : 32'd0;
      for (int code = 0; code < 9; code++)
        increment[CLASS_BASE + code] <= 32'(result_valid && result_class == 4'(code));
      increment[EVENT_DROPS]        <= 32'(event_drop);
      increment[CAPTURE_REQUESTS]   <= 32'(capture_request);
      increment[CAPTURE_RATE_DROPS] <= 32'(capture_rate_drop);
      increment[CAPTURE_FIFO_DROPS] <= 32'(capture_fifo_drop);
      increment[LINK_LOST_FRAMES]   <= link_lost_add;
    end

  // count and copy to the shadows on a snapshot
  logic [COUNTERS-1:0][63:0] count, shadow;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count  <= '0;
      shadow <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) count[i] <= count[i] + 64'(increment[i]);
      if (snapshot) shadow <= count;
    end

  // read the shadows, two cycles after the request
  //
  // Counters are read only, so a write is acknowledged and ignored. Offsets 0x80
  // and above are outside the 16 counters and read as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] ignored;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ignored = {csr_we, csr_wdata, csr_addr[1:0]};

  logic        read_pending;
  logic        read_high, read_defined;
  logic [63:0] read_word;

  // the bridge's unit side, which has no reset, samples the answer from the start
  initial csr_ack = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending <= 1'b0;
      csr_ack      <= 1'b0;
    end else begin
      read_pending <= csr_req;
      csr_ack      <= read_pending;
    end

  always_ff @(posedge clk) begin
    read_word    <= shadow[csr_addr[6:3]];
    read_high    <= csr_addr[2];
    read_defined <= !csr_addr[7];
    csr_rdata    <= !read_defined ? 32'd0 : read_high ? read_word[63:32] : read_word[31:0];
  end

endmodule
