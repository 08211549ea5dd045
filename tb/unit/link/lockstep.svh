// Receiver lockstep check

  // Run the receiver of the base commit beside the current one on the same
  // inputs, and count the clocks where their ports or deskewed words differ.
  // +lockstep_break flips one deskewed bit of the base copy during the slip.
  logic [17:0]          base_alignwd;
  logic                 base_loadn;
  logic [17:0]          base_move;
  logic                 base_direction;
  logic                 base_fifo_clear;
  logic [2:0]           base_state;
  logic [17:0]          base_lane_lock;
  logic [125:0]         base_lane_taps;
  logic                 base_retrain_start;
  logic                 base_resume;
  logic                 base_crc_error;
  logic                 base_flush;
  logic [125:0]         base_lane_widths;
  logic                 base_note_valid;
  logic [NOTE_BITS-1:0] base_note;
  logic                 base_valid;
  logic                 base_first;
  logic                 base_ok;
  logic [7:0]           base_pointer;
  logic [127:0]         base_data;

  link_rx_base rx_base (
    .clk(clk_link), .rst(rst_link),
    .lane_words, .alignwd(base_alignwd), .loadn(base_loadn), .move(base_move), .direction(base_direction),
    .retrain_req(retrain_link), .fifo_drained, .fifo_clear(base_fifo_clear),
    .state(base_state), .lane_lock(base_lane_lock), .lane_taps(base_lane_taps),
    .retrain_start(base_retrain_start), .resume(base_resume), .crc_error(base_crc_error), .flush(base_flush),
    .lane_widths(base_lane_widths),
    .eye_start(command_seen && !command_link[34]), .eye_abort(command_seen && command_link[34]),
    .eye_serial_in(command_link[33:26]), .eye_lane_in(command_link[25:21]), .eye_dwell_in(command_link[20:0]),
    .note_ready, .note_valid(base_note_valid), .note(base_note),
    .out_valid(base_valid), .out_first(base_first), .out_ok(base_ok), .out_pointer(base_pointer), .out_data(base_data)
  );

  int  lockstep_clocks = 0;
  int  lockstep_slip = 0;
  int  lockstep_ports = 0;
  int  lockstep_words = 0;
  bit  lockstep_break = 1'b0;
  logic slipping;

  initial lockstep_break = $test$plusargs("lockstep_break");

  assign slipping = rx.slip_mode[rx.eye_lane][1];

  // compare every clock out of reset
  always @(posedge clk_link) begin
    if (!rst_link) begin
      lockstep_clocks++;
      if (slipping) lockstep_slip++;
      if (rx.deskewed !== (rx_base.deskewed ^ {125'd0, lockstep_break && slipping})) begin
        lockstep_words++;
        if (lockstep_words <= 3) $display("lockstep: deskewed words differ at %0t", $time);
      end
      if ({alignwd, loadn, move, direction, fifo_clear, state, lane_lock, lane_taps, retrain_start, resume,
           crc_error, flush, lane_widths, note_valid, note, block_valid, block_first, block_ok, block_pointer,
           block_data} !==
          {base_alignwd, base_loadn, base_move, base_direction, base_fifo_clear, base_state, base_lane_lock,
           base_lane_taps, base_retrain_start, base_resume, base_crc_error, base_flush, base_lane_widths,
           base_note_valid, base_note, base_valid, base_first, base_ok, base_pointer, base_data}) begin
        lockstep_ports++;
        if (lockstep_ports <= 3) $display("lockstep: ports differ at %0t", $time);
      end
    end
  end

  final $display("lockstep: %0d clocks, %0d slipping, %0d with other ports, %0d with other deskewed words",
                 lockstep_clocks, lockstep_slip, lockstep_ports, lockstep_words);
