// Analyzer common types

package tpa_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int LANES          = 18;
  localparam int LANE_BITS      = 7;
  localparam int BLOCK_WORDS    = 16;
  localparam int BLOCK_BYTES    = 240;
  localparam int STREAMS        = 2048;
  localparam int STREAM_BITS    = 11;
  localparam int WINDOW         = 32;
  localparam int MAX_FRAME      = 9600;
  localparam int MIN_FRAME      = 64;

  localparam logic [31:0] MAGIC_V1      = 32'h7A5C_1E01;
  localparam logic [31:0] MAGIC_V2      = 32'h7A5C_1E02;
  localparam logic [7:0]  HEADER_MARKER = 8'hA5;
  localparam logic [31:0] ID_VALUE      = 32'h5450_4131;

  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [13:0] length;
    logic        fcs_error;
    logic        fe_error;
    logic [31:0] link_seq;
    logic [63:0] rx_time;
    logic [15:0] epoch;
  } frame_meta_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [15:0]  byte_valid;
    logic         sof;
    logic [3:0]   sof_lane;
    logic         eof;
    logic [3:0]   eof_lane;
    logic         link_error;
    frame_meta_t  meta;
  } core_word_t;

  typedef enum logic [3:0] {
    CLASS_GOOD           = 4'd0,
    CLASS_LINK_ERROR     = 4'd1,
    CLASS_OVERSIZE       = 4'd2,
    CLASS_UNDERSIZE      = 4'd3,
    CLASS_FCS_ERROR      = 4'd4,
    CLASS_NO_SIGNATURE   = 4'd5,
    CLASS_FILL_ERROR     = 4'd6,
    CLASS_CHECKSUM_ERROR = 4'd7,
    CLASS_UNKNOWN_STREAM = 4'd8
  } frame_class_t;

  typedef struct packed {
    frame_class_t cls;
    logic         sig_found;
    logic [13:0]  sig_offset;
    logic         sig_version;
    logic [15:0]  stream_id;
    logic [31:0]  seq;
    logic [35:0]  tx_time;
    logic [13:0]  length;
    logic         fcs_error;
    logic         fe_error;
    logic [15:0]  epoch;
    logic [63:0]  rx_time;
    logic [31:0]  link_seq;
  } frame_result_t;

  typedef struct packed {
    logic [10:0] stream;
    logic [31:0] seq;
    logic [31:0] latency;
    logic        latency_bad;
    logic [13:0] length;
    logic [15:0] epoch;
  } track_event_t;

  typedef struct packed {
    logic [39:0] frames;
    logic [47:0] bytes;
    logic [31:0] lost;
    logic [31:0] duplicate;
    logic [31:0] reordered;
    logic [15:0] late;
    logic [15:0] resyncs;
    logic [15:0] latency_error;
    logic [31:0] latency_min;
    logic [31:0] latency_max;
    logic [55:0] latency_sum;
    logic [31:0] jitter;
    logic [31:0] highest;
    logic [31:0] window;
    logic [5:0]  depth;
    logic [31:0] last_transit;
    logic [15:0] epoch;
    logic [31:0] candidate;
    logic        candidate_ok;
    logic [3:0]  generation;
  } stream_record_t;

endpackage
