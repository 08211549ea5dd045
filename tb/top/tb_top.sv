// Top-level testbench

`timescale 1ns/1ps

module tb_top;

  localparam bit UPGRADE = `ifdef UPGRADE_IMAGE 1'b1 `else 1'b0 `endif;
  localparam real SCK_HALF_NS = 8.0;

  localparam logic [31:0] ADDR_ID            = 32'h0000_0000;
  localparam logic [31:0] ADDR_FEATURES      = 32'h0000_0004;
  localparam logic [31:0] ADDR_VERSION       = 32'h0000_0008;
  localparam logic [31:0] ADDR_CONTROL       = 32'h0000_0010;
  localparam logic [31:0] ADDR_STATUS        = 32'h0000_0014;
  localparam logic [31:0] ADDR_IRQ_STATUS    = 32'h0000_0018;
  localparam logic [31:0] ADDR_IRQ_ENABLE    = 32'h0000_001C;
  localparam logic [31:0] ADDR_SNAPSHOT      = 32'h0000_0020;
  localparam logic [31:0] ADDR_LINK_A        = 32'h0000_0100;
  localparam logic [31:0] ADDR_LINK_B        = 32'h0000_0140;
  localparam logic [31:0] ADDR_COUNTERS_A    = 32'h0000_1000;
  localparam logic [31:0] ADDR_COUNTERS_B    = 32'h0000_1100;
  localparam logic [31:0] ADDR_STREAM_CMD    = 32'h0000_2000;
  localparam logic [31:0] ADDR_STREAM_STATUS = 32'h0000_2004;
  localparam logic [31:0] ADDR_RECORD        = 32'h0000_2100;
  localparam logic [31:0] ADDR_CAPTURE_CTRL  = 32'h0000_3000;
  localparam logic [31:0] ADDR_RATE_A        = 32'h0000_3004;
  localparam logic [31:0] ADDR_RATE_B        = 32'h0000_3008;
  localparam logic [31:0] ADDR_RING_COUNT    = 32'h0000_3010;
  localparam logic [31:0] ADDR_CAPTURE_RELEASE = 32'h0000_301C;
  localparam logic [31:0] ADDR_EDGES_A       = 32'h0000_4004;
  localparam logic [31:0] ADDR_EDGES_B       = 32'h0000_4044;
  localparam logic [31:0] ADDR_MEMTEST_CTRL   = 32'h0000_0040;
  localparam logic [31:0] ADDR_MEMTEST_STATUS = 32'h0000_0044;
  localparam logic [31:0] ADDR_MEMTEST_ROWS   = 32'h0000_3040;
  localparam logic [31:0] ADDR_MEMTEST_DQ     = 32'h0000_3080;

  // Pins
  logic        clk25;
  logic        lvds_a_clk;
  logic [17:0] lvds_a_data;
  logic        lvds_b_clk;
  logic [17:0] lvds_b_data;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        qspi_sck;
  logic        qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         qspi_irq_n;

  logic [3:0]  host_io;
  logic        host_drive;
  assign qspi_io = host_drive ? host_io : 4'bzzzz;

  tpa_top #(.UPGRADE(UPGRADE)) dut (.*);

`ifndef NETLIST
  // Report the power-up state of the host's request flip-flops
  //
  // Each undeclared power-up value is drawn from the seed, the scope and the
  // name, so a case that names its seed gets these values on any RTL that
  // keeps the names. +start_csr_we=N fails the run when the capture
  // bridge's csr_we, which no declaration fixes, does not start at N.
  initial begin
    int wanted;

    // read after the design's own initial statements
    #0;
    $display("tb_top: start cap_bridge pending %0d csr_we %0d, master bus_req %0d bus_we %0d",
             dut.host.cap_bridge.pending, dut.host.cap_bridge.csr_we, dut.host.master.bus_req,
             dut.host.master.bus_we);
    if ($value$plusargs("start_csr_we=%d", wanted) && dut.host.cap_bridge.csr_we !== 1'(wanted))
      $display("%%Error: tb_top: cap_bridge csr_we started at %0d, not %0d, so the case does not start as it must",
               dut.host.cap_bridge.csr_we, wanted);
  end
`endif

  // Board between the FPGA and the SDRAM. The delays are the assumed pad and
  // trace figures of the SDRAM interface timing budget, which the design's read
  // phase and read delay are derived from, so a board without them reads the
  // wrong beats.
  localparam real COMMAND_NS   = 4.0 + 1.0;
  localparam real WRITE_DQ_NS  = 4.0 + 1.0;
  localparam real READ_DQ_NS   = 1.0;

  // The SDRAM sees the pins as they leave configuration, every command cell
  // at 0 with CKE low, and drives no data until the first change has crossed
  // the board.
  logic [23:0] command_pins;
  /* verilator lint_off PROCASSINIT */
  logic [23:0] chip_command = '0;
  logic        chip_drives  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  wire  [31:0] chip_dq;
  logic [31:0] dq_to_chip;
  logic [31:0] dq_to_fpga;

  assign command_pins = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_ba, sdram_a, sdram_dqm};
  always @(command_pins) chip_command <= #(COMMAND_NS) command_pins;
  always @(sdram_dq) dq_to_chip <= #(WRITE_DQ_NS) sdram_dq;
  always @(chip_dq or sdram.drive_en) begin
    dq_to_fpga  <= #(READ_DQ_NS) chip_dq;
    chip_drives <= #(READ_DQ_NS) sdram.drive_en;
  end
  assign chip_dq  = sdram.drive_en ? 32'bz : dq_to_chip;
  assign sdram_dq = chip_drives ? dq_to_fpga : 32'bz;

  sdram_model sdram (
    .clk(chip_command[23]), .cke(chip_command[22]), .cs_n(chip_command[21]), .ras_n(chip_command[20]),
    .cas_n(chip_command[19]), .we_n(chip_command[18]), .ba(chip_command[17:16]), .a(chip_command[15:4]),
    .dqm(chip_command[3:0]), .dq(chip_dq)
  );

  int word_a;
  int word_b;
  bit loaded_a;
  bit loaded_b;
  bit done_a;
  bit done_b;

  tb_link #(.NAME("a")) link_a (.clk_p(lvds_a_clk), .data_p(lvds_a_data), .word_now(word_a),
                               .loaded(loaded_a), .done(done_a));
  tb_link #(.NAME("b")) link_b (.clk_p(lvds_b_clk), .data_p(lvds_b_data), .word_now(word_b),
                               .loaded(loaded_b), .done(done_b));

  // 25 MHz oscillator, +ref_ppm=N moves it and every clock of its PLLs
  initial begin
    real ref_ppm;
    real half_ns;
    if (!$value$plusargs("ref_ppm=%f", ref_ppm)) ref_ppm = 0.0;
    half_ns = 20.0 / (1.0 + ref_ppm * 1e-6);
    if (ref_ppm != 0.0) $display("tb_top: oscillator at %0.1f ppm, half period %0.6f ns", ref_ppm, half_ns);
    clk25 = 0;
    forever #(half_ns) clk25 = ~clk25;
  end

  // Quad-SPI host
  int underruns;
  int access_errors;

  // Time a read's address or a write's last word reaches the target
  realtime request_time;
  realtime data_time;

  task automatic nibble_out(input logic [3:0] value);
    host_drive = 1;
    host_io = value;
    #(SCK_HALF_NS) qspi_sck = 1;
    #(SCK_HALF_NS) qspi_sck = 0;
  endtask

  task automatic nibble_in(output logic [3:0] value);
    host_drive = 0;
    #(SCK_HALF_NS) qspi_sck = 1;
    #(SCK_HALF_NS) value = qspi_io;
    qspi_sck = 0;
  endtask

  task automatic send(input logic [31:0] value, input int nibbles);
    for (int i = nibbles - 1; i >= 0; i--) nibble_out(value[4 * i +: 4]);
  endtask

  task automatic receive(output logic [31:0] value, input int nibbles);
    logic [3:0] part;
    value = '0;
    for (int i = 0; i < nibbles; i++) begin
      nibble_in(part);
      value = {value[27:0], part};
    end
  endtask

  task automatic select();
    qspi_sck = 0;
    #(4.0) qspi_cs_n = 0;
    #(4.0);
  endtask

  realtime cs_high_time;

  task automatic deselect();
    host_drive = 0;
    #(4.0) qspi_cs_n = 1;
    cs_high_time = $realtime;
    #(24.0);
  endtask

  // Start a transaction gap_ns after CS_N rose, and end one with no wait after it
  task automatic select_after(input real gap_ns);
    qspi_sck = 0;
    if (cs_high_time + gap_ns > $realtime) #(cs_high_time + gap_ns - $realtime);
    qspi_cs_n = 0;
    #(4.0);
  endtask

  task automatic deselect_now();
    host_drive = 0;
    #(4.0) qspi_cs_n = 1;
    cs_high_time = $realtime;
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] value;
    select();
    send(32'h05, 2);
    receive(value, 2);
    receive(value, 2);
    deselect();
    status = value[7:0];
    if (status[3]) underruns++;
    if (status[1]) access_errors++;
  endtask

  task automatic read_words(input logic [31:0] address, input int count, output logic [31:0] data [$]);
    logic [31:0] value;
    data = {};
    select();
    send(32'h0C, 2);
    send(address, 8);
    request_time = $realtime;
    for (int i = 0; i < 24; i++) nibble_in(value[3:0]);
    data_time = $realtime;
    for (int i = 0; i < count; i++) begin
      receive(value, 8);
      data.push_back(value);
    end
    deselect();
  endtask

  task automatic write_words(input logic [31:0] address, input logic [31:0] data [$]);
    select();
    send(32'h02, 2);
    send(address, 8);
    foreach (data[i]) send(data[i], 8);
    request_time = $realtime;
    deselect();
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] data [$];
    read_words(address, 1, data);
    value = data[0];
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    write_words(address, '{value});
  endtask

  task automatic capture_read(output logic [31:0] data [$]);
    logic [31:0] value;
    data = {};
    select();
    send(32'h0D, 2);
    send(32'h0, 8);
    for (int i = 0; i < 24; i++) nibble_in(value[3:0]);
    for (int i = 0; i < 40; i++) begin
      receive(value, 8);
      data.push_back(value);
    end
    deselect();
  endtask

  // Observed results, kept as JSON text per section
  string counter_entries [$];
  string link_entries [$];
  string record_entries [$];
  string capture_entries [$];
  string read_entries [$];
  string step_entries [$];
  string config_entries [$];
  string ring_entries [$];
  string irq_entries [$];
  string first_cycle_entries [$];
  int    first_cycle_resets [string];
  bit    first_cycle_armed [string];
  string training_entry;
  string out_directory;

  string counter_names [16] = '{"frames", "bytes", "good", "link_error", "oversize", "undersize",
                                "fcs_error", "no_signature", "fill_error", "checksum_error",
                                "unknown_stream", "event_drops", "capture_requests",
                                "capture_rate_drops", "capture_fifo_drops", "link_lost_frames"};

  function automatic string join_text(input string items [$], input string separator);
    string text;
    text = "";
    foreach (items[i]) text = {text, (i == 0) ? "" : separator, items[i]};
    return text;
  endfunction

  task automatic write_observed(input string outcome);
    int handle;
    handle = $fopen({out_directory, "/observed.json"}, "w");
    if (handle == 0) begin
      $display("tb_top: cannot write %s/observed.json", out_directory);
      return;
    end
    $fdisplay(handle, "{\n \"outcome\": \"%s\",", outcome);
    $fdisplay(handle, " \"training\": {%s},", training_entry);
    $fdisplay(handle, " \"host\": {\"underruns\": %0d, \"errors\": %0d},", underruns, access_errors);
    $fdisplay(handle, " \"reads\": {%s},", join_text(read_entries, ", "));
    $fdisplay(handle, " \"steps\": {%s},", join_text(step_entries, ", "));
    $fdisplay(handle, " \"resets\": {%s},", join_text(reset_entries, ", "));
    $fdisplay(handle, " \"config\": {%s},", join_text(config_entries, ", "));
    $fdisplay(handle, " \"ring\": {%s},", join_text(ring_entries, ", "));
    $fdisplay(handle, " \"irq\": {%s},", join_text(irq_entries, ", "));
    $fdisplay(handle, " \"first_cycle\": {%s},", join_text(first_cycle_entries, ", "));
    $fdisplay(handle, " \"first_access\": {%s},", join_text(access_entries, ", "));
    $fdisplay(handle, " \"deposits\": {%s},", join_text(deposit_entries, ", "));
    $fdisplay(handle, " \"memtest\": {\n%s},", join_text(memtest_entries, ",\n"));
    $fdisplay(handle, " \"first_word\": {%s},", join_text(first_word_entries, ", "));
    $fdisplay(handle, " \"eye\": {\n%s},", join_text(eye_entries, ",\n"));
    $fdisplay(handle, " \"counters\": {\n%s},", join_text(counter_entries, ",\n"));
    $fdisplay(handle, " \"links\": {\n%s},", join_text(link_entries, ",\n"));
    $fdisplay(handle, " \"records\": {\n%s},", join_text(record_entries, ",\n"));
    $fdisplay(handle, " \"captures\": {\n%s}\n}", join_text(capture_entries, ",\n"));
    $fclose(handle);
  endtask

  // Host operations
  task automatic stream_operation(input string label, input int operation, input int port, input int stream);
    logic [31:0] status;
    logic [31:0] data [$];
    string text;
    int polls;
    write_register(ADDR_STREAM_CMD, {4'(operation), 11'd0, 1'(port), 5'd0, 11'(stream)});
    polls = 0;
    do begin
      read_register(ADDR_STREAM_STATUS, status);
      polls++;
    end while (!status[2] && !(status[1] && !status[0]) && polls < 400);
    if (status[2] || polls >= 400)
      $display("tb_top: stream operation %0d on port %0d stream %0d ended with status %h after %0d polls",
               operation, port, stream, status, polls);
    if (operation == 3) return;

    read_words(ADDR_RECORD, 32, data);
    text = "";
    foreach (data[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", data[i])};
    record_entries.push_back($sformatf("  \"%s %s %0d\": [%s]", label, port ? "B" : "A", stream, text));
  endtask

  task automatic read_counters(input string label);
    logic [31:0] data [$];
    string ports [2];
    write_register(ADDR_SNAPSHOT, 32'd1);
    for (int port = 0; port < 2; port++) begin
      string items [$];
      read_words(port ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, data);
      for (int i = 0; i < 16; i++)
        items.push_back($sformatf("\"%s\": %0d", counter_names[i], {data[2 * i + 1], data[2 * i]}));
      ports[port] = join_text(items, ", ");
    end
    counter_entries.push_back($sformatf("  \"%s\": {\"A\": {%s},\n   \"B\": {%s}}", label, ports[0], ports[1]));
  endtask

  task automatic read_links(input string label);
    logic [31:0] data [$];
    string ports [2];
    for (int port = 0; port < 2; port++) begin
      read_words(port ? ADDR_LINK_B : ADDR_LINK_A, 13, data);
      ports[port] = $sformatf("\"epoch\": %0d, \"lost_frames\": %0d, \"crc_errors\": %0d, \"framing_errors\": %0d, \"core_drops\": %0d, \"retrains\": %0d, \"retrain_time\": %0d, \"lane_tap\": [%0d, %0d, %0d, %0d, %0d]",
                              data[0][31:16], data[3], data[4], data[5], data[7], data[2], data[6],
                              data[8], data[9], data[10], data[11], data[12]);
      $display("tb_top: link %s state %0d, retrains %0d, last retrain %0d word clocks",
               port ? "B" : "A", data[0][2:0], data[2], data[6]);
    end
    link_entries.push_back($sformatf("  \"%s\": {\"A\": {%s}, \"B\": {%s}}", label, ports[0], ports[1]));
  endtask

  task automatic read_captures(input string label);
    logic [31:0] data [$];
    string per_port [2][$];
    int ring_count;
    read_words(ADDR_RING_COUNT, 3, data);
    ring_count = data[0];
    ring_entries.push_back($sformatf("\"%s\": {\"count\": %0d, \"drops\": %0d, \"overwrites\": %0d}",
                                     label, data[0], data[1], data[2]));

    // Read at most one record more than the ring holds, so that a wrong count shows
    for (int count = 0; count <= ring_count && count < 4096; count++) begin
      string text;
      logic [7:0] status;
      int polls;

      // Poll the status byte, whose clocks also let the SCK side see the head record
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[2] && polls < 20);
      if (!status[2]) break;
      capture_read(data);
      text = "";
      foreach (data[i]) text = {text, $sformatf("%08x", data[i])};

      // Forty zero words mean no record, which a status read just before the
      // SCK side sees the last release can still announce
      if (data.sum() with (int'(item != 0)) == 0) begin
        $display("tb_top: capture read %0d returned no record", count);
        break;
      end
      if (data[0][31:24] != 8'hCA)
        $display("tb_top: capture read %0d returned format %02h although the status showed a record: %s",
                 count, data[0][31:24], text.substr(0, 95));
      per_port[data[0][16]].push_back({"\"", text, "\""});
    end
    capture_entries.push_back($sformatf("  \"%s\": {\"A\": [%s],\n   \"B\": [%s]}", label,
                                        join_text(per_port[0], ", "), join_text(per_port[1], ", ")));
    $display("tb_top: %0d captures of port A, %0d of port B, RING_COUNT %0d", per_port[0].size(),
             per_port[1].size(), ring_count);
  endtask

  // Register dump. The list file holds one burst a line, "address words" in
  // hex and decimal, and each word read goes to registers.txt as "address value".
  task automatic dump_registers(input string list_path);
    int list;
    int dump;
    string line;
    logic [31:0] address;
    int count;
    int bursts;
    logic [31:0] data [$];
    logic [7:0] status;
    int saved_underruns;
    int saved_errors;
    saved_underruns = underruns;
    saved_errors = access_errors;
    list = $fopen(list_path, "r");
    dump = $fopen({out_directory, "/registers.txt"}, "w");
    if (list == 0 || dump == 0) begin
      $display("%%Error: tb_top: cannot dump the registers of %s into %s", list_path, out_directory);
      return;
    end
    read_status(status);
    bursts = 0;
    while ($fgets(line, list)) begin
      if ($sscanf(line, "%h %d", address, count) != 2) continue;
      read_words(address, count, data);
      foreach (data[i]) $fdisplay(dump, "%08h %08h", address + 32'(4 * i), data[i]);
      bursts++;
    end

    // Record the sticky bits, so that a refused or late word fails the dump
    read_status(status);
    $fdisplay(dump, "status %02h", status);
    $fclose(dump);
    $fclose(list);
    underruns = saved_underruns;
    access_errors = saved_errors;
    $display("tb_top: dumped %0d register bursts, status %02h", bursts, status);
  endtask

  string reset_entries [$];
  logic [31:0] capture_config [3];

  // Register burst. Each word goes to the reads as "label@0xADDR", the status
  // bits that the burst left as "label.status", and with singles every word
  // is read again in a transaction of its own. The sticky bits are judged
  // here, so the host totals are kept as they were.
  task automatic burst_read(input string label, input logic [31:0] address, input int count, input bit singles);
    logic [31:0] data [$];
    logic [31:0] value;
    logic [7:0]  status;
    int          saved_underruns;
    int          saved_errors;
    read_status(status);
    saved_underruns = underruns;
    saved_errors = access_errors;
    read_words(address, count, data);
    read_status(status);
    foreach (data[i])
      read_entries.push_back($sformatf("\"%s@0x%04h\": {\"address\": %0d, \"value\": %0d}", label,
                                       16'(address + 32'(4 * i)), address + 32'(4 * i), data[i]));
    read_entries.push_back($sformatf("\"%s.status\": {\"underrun\": %0d, \"error\": %0d}", label, status[3],
                                     status[1]));
    $display("tb_top: burst %s of %0d words from %08h, first %08h, last %08h, status %02h", label, count, address,
             data[0], data[count - 1], status);
    if (singles) begin
      for (int i = 0; i < count; i++) begin
        read_register(address + 32'(4 * i), value);
        read_entries.push_back($sformatf("\"%s.single@0x%04h\": {\"address\": %0d, \"value\": %0d}", label,
                                         16'(address + 32'(4 * i)), address + 32'(4 * i), value));
        if (value != data[i])
          $display("tb_top: burst %s word %08h read %08h, singly %08h", label, address + 32'(4 * i), data[i], value);
      end
      read_status(status);
      read_entries.push_back($sformatf("\"%s.single_status\": {\"underrun\": %0d, \"error\": %0d}", label,
                                       status[3], status[1]));
    end
    underruns = saved_underruns;
    access_errors = saved_errors;
  endtask

  function automatic void split_words(input string line, ref string words [$]);
    string word;
    words = {};
    word = "";
    for (int i = 0; i <= line.len(); i++) begin
      byte c;
      c = (i < line.len()) ? line.getc(i) : 8'h20;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
  endfunction

  // Back-to-back transactions with CS_N high for gap_ns between them. The
  // line holds "w ADDRESS COUNT VALUES", "r ADDRESS COUNT" and "s" items. Read
  // words go to the reads as "label.N@0xADDR" and status bytes as
  // "label.N.status", N counting the transactions. With check, every word
  // written is read back singly after 10 us, when no write can still be queued.
  task automatic transactions(input string line);
    string       words [$];
    string       label;
    string       kind;
    real         gap_ns;
    bit          check;
    int          position;
    int          number;
    int          count;
    int          saved_underruns;
    int          saved_errors;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] written [$];
    logic [7:0]  status;
    string       failures;
    split_words(line, words);
    label = words[1];
    gap_ns = real'(words[2].atoi());
    check = words[3].atoi() != 0;

    // Clear the sticky bits of earlier steps
    read_status(status);
    saved_underruns = underruns;
    saved_errors = access_errors;
    failures = "";
    position = 4;
    number = 0;
    while (position < words.size()) begin
      kind = words[position];
      if (kind == "w" && position + 2 < words.size()) begin
        address = words[position + 1].atohex();
        count = words[position + 2].atoi();
        data = {};
        for (int i = 0; i < count; i++) data.push_back(words[position + 3 + i].atohex());
        position += 3 + count;
        select_after(gap_ns);
        send(32'h02, 2);
        send(address, 8);
        foreach (data[i]) send(data[i], 8);
        request_time = $realtime;
        deselect_now();
        for (int i = 0; i < count; i++) begin
          bit seen;
          seen = 0;
          foreach (written[j]) if (written[j] == address + 32'(4 * i)) seen = 1;
          if (!seen) written.push_back(address + 32'(4 * i));
        end
      end else if (kind == "r" && position + 2 < words.size()) begin
        address = words[position + 1].atohex();
        count = words[position + 2].atoi();
        position += 3;
        select_after(gap_ns);
        send(32'h0C, 2);
        send(address, 8);
        request_time = $realtime;
        for (int i = 0; i < 24; i++) nibble_in(value[3:0]);
        data_time = $realtime;
        data = {};
        for (int i = 0; i < count; i++) begin
          receive(value, 8);
          data.push_back(value);
        end
        deselect_now();
        foreach (data[i]) begin
          read_entries.push_back($sformatf("\"%s.%0d@0x%04h\": {\"address\": %0d, \"value\": %0d}", label, number,
                                           16'(address + 32'(4 * i)), address + 32'(4 * i), data[i]));
          if (data[i] == 32'hFFFF_FFFF) failures = {failures, $sformatf(" %08h", address + 32'(4 * i))};
        end
      end else if (kind == "s") begin
        position += 1;
        select_after(gap_ns);
        send(32'h05, 2);
        receive(value, 2);
        receive(value, 2);
        deselect_now();
        status = value[7:0];
        read_entries.push_back($sformatf("\"%s.%0d.status\": {\"underrun\": %0d, \"error\": %0d}", label, number,
                                         status[3], status[1]));
        $display("tb_top: transactions %s: status %02h after transaction %0d", label, status, number);
      end else begin
        $display("tb_top: transactions %s: unreadable item %0d: %s", label, position, kind);
        read_entries.push_back($sformatf("\"%s.unreadable\": %0d", label, position));
        break;
      end
      number++;
    end
    #(24.0);
    $display("tb_top: transactions %s: %0d transactions, CS_N high %0.0f ns between them, FFFFFFFF read at%s",
             label, number, gap_ns, failures == "" ? " no word" : failures);

    // Read back every word written
    if (check) begin
      #(10_000.0);
      read_status(status);
      foreach (written[i]) begin
        read_register(written[i], value);
        read_entries.push_back($sformatf("\"%s.check@0x%04h\": {\"address\": %0d, \"value\": %0d}", label,
                                         16'(written[i]), written[i], value));
      end
      read_status(status);
      read_entries.push_back($sformatf("\"%s.check.status\": {\"underrun\": %0d, \"error\": %0d}", label,
                                       status[3], status[1]));
      $display("tb_top: transactions %s: %0d words read back, status %02h", label, written.size(), status);
    end
    underruns = saved_underruns;
    access_errors = saved_errors;
  endtask

  // Hold a domain in reset by its CONTROL bit, or release it, and read STATUS
  // until the domain's bit follows
  task automatic hold_domain(input string label, input int bit_index, input bit hold);
    logic [31:0] value;
    logic [7:0]  status;
    string       outcome;
    int          polls;
    int          saved_underruns;
    int          saved_errors;
    // Keep sticky bits of earlier steps, but before a release only log them,
    // since a read-ahead into the held domain may still time out after its
    // burst ended, and the burst's own status is judged there
    if (hold) read_status(status);
    saved_underruns = underruns;
    saved_errors = access_errors;
    if (!hold) begin
      read_status(status);
      $display("tb_top: %s: status %02h before the release", label, status);
    end
    write_register(ADDR_CONTROL, hold ? 32'(1) << bit_index : 32'd0);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
    end while (value[6 - bit_index] != hold && polls < 100);
    outcome = value[6 - bit_index] == hold ? "ok" : $sformatf("STATUS %08h after %0d reads", value, polls);
    read_status(status);
    if ((status[3] || status[1]) && outcome == "ok") outcome = $sformatf("status %02h after the STATUS reads", status);
    underruns = saved_underruns;
    access_errors = saved_errors;
    $display("tb_top: %s: CONTROL bit %0d %s, STATUS %08h at read %0d, %s", label, bit_index,
             hold ? "set" : "cleared", value, polls, outcome);
    reset_entries.push_back($sformatf("\"%s\": \"%s\"", label, outcome));
  endtask

  // First frame after a retrain
  //
  // While a first-word retrain runs, the front end sends per_block frames in
  // every block, the first from payload byte 0 and the next from the pointer
  // that the receiver's first word holds. The link resumes at word 0 of the
  // block after the one it comes up in, so that block's first frame must be the
  // next to reach the core, whole. The frames whose header lies in the partial
  // block are lost, and LOST_FRAMES must grow by them and by those sent while
  // the link was down.
  int          first_word_block [2];
  int          first_word_seq [2];
  int          first_word_count [2];
  int          first_word_pointer [2];
  int          first_word_per_block [2];
  bit          first_word_armed [2];
  logic [31:0] lost_before [2];
  logic [31:0] seq_before [2];
  logic [15:0] block_seen [2];
  logic [2:0]  state_seen [2];
  string       first_word_entries [$];

  function automatic int payload_word(input int pointer);
    int bit_index;
    bit_index = 28 + 8 * pointer;
    return bit_index < 90 ? 0 : 1 + (bit_index - 90) / 126;
  endfunction

`ifndef NETLIST
  // Probes into the link cores, which the netlist does not keep
  function automatic logic [31:0] lost_now(input int port);
    return port ? dut.link_b.core.lost_frames : dut.link_a.core.lost_frames;
  endfunction

  task automatic judge_first_word(input int port, input logic [15:0] block, input logic [3:0] word);
    string   outcome;
    string   name;
    int      offset;
    int      before_up;
    int      partial;
    longint  wanted;
    bit      started;
    bit      ended;
    logic [31:0] link_seq;
    name = port ? "B" : "A";
    offset = int'(16'(block - 16'(first_word_block[port])));
    wanted = (longint'(first_word_seq[port]) + longint'(offset + 1) * first_word_per_block[port]) & 64'hFFFF_FFFF;
    $display("tb_top: link %s receiver up at %0t, first word %0d of block %0d, frame %0d from word 0 of block %0d",
             name, $time, word, block, wanted, block + 16'd1);
    if (int'(word) != payload_word(first_word_pointer[port]) || offset + 1 >= first_word_count[port]) begin
      outcome = $sformatf("no header offered: up at word %0d of block %0d, headers in word %0d of blocks %0d to %0d",
                          word, block, payload_word(first_word_pointer[port]), first_word_block[port],
                          first_word_block[port] + first_word_count[port] - 1);
    end else begin
      // Follow the next frame to reach the core from its start to its end
      started = 0;
      ended = 0;
      outcome = "no frame reached the core within 1 ms of the retrain";
      for (int cycles = 0; cycles < 93_750 && !ended; cycles++) begin
        tpa_pkg::core_word_t core_word;
        @(posedge dut.clk_core);
        core_word = port ? dut.core_word_b : dut.core_word_a;
        if (core_word.valid && core_word.sof && !started) begin
          started = 1;
          link_seq = core_word.meta.link_seq;
          if (link_seq != wanted) begin
            outcome = $sformatf("frame %0d from word 0 of block %0d expected first, frame %0d reached the core first",
                                wanted, block + 16'd1, link_seq);
            ended = 1;
          end
        end
        if (started && !ended && core_word.valid && core_word.eof) begin
          outcome = core_word.link_error ? $sformatf("frame %0d reached the core cut by a link error", wanted) : "ok";
          ended = 1;
        end
      end

      // Count the partial block's frames from LOST_FRAMES, less those whose
      // header came after the last frame that the link passed before going
      // down and before the receiver was up (earlier blocks, and the one from
      // word 0 of this block)
      if (outcome == "ok") begin
        before_up = int'(longint'(first_word_seq[port]) + offset * first_word_per_block[port]
                         + (payload_word(0) < int'(word) ? 1 : 0) - 1 - longint'(seq_before[port]));
        partial = int'(lost_now(port) - lost_before[port]) - before_up;
        $display("tb_top: link %s LOST_FRAMES %0d before the retrain, %0d after it, last frame before it %0d, %0d frames sent after it before the receiver was up",
                 name, lost_before[port], lost_now(port), seq_before[port], before_up);
        outcome = $sformatf("ok, %0d lost in the partial block", partial);
      end
    end
    $display("tb_top: first frame after the link %s retrain: %s", name, outcome);
    first_word_entries.push_back($sformatf("\"%s\": \"%s\"", name, outcome));
  endtask

  // Sample the descrambled block number at every block start, the last frame
  // start before the come-up, LOST_FRAMES as the link goes down, and the entry
  // to the up state
  task automatic watch_first_word(input int port, input logic [3:0] plain_index, input logic [125:0] plain,
                                  input logic [2:0] state, input logic [3:0] deskew_index);
    logic [15:0] block;
    if (plain_index == 4'd0)
      for (int j = 0; j < 16; j++) block_seen[port][15 - j] = plain[8 + j];
    if (state != 3'd5 && state_seen[port] == 3'd5 && first_word_armed[port]) lost_before[port] = lost_now(port);
    // A frame cut by the retrain can leave the unpacker after the state has
    // left up, so frame starts are sampled until the receiver is up again
    if (first_word_armed[port]) begin
      tpa_pkg::core_word_t unpacked;
      unpacked = port ? dut.link_b.core.unpacked : dut.link_a.core.unpacked;
      if (unpacked.valid && unpacked.sof) seq_before[port] = unpacked.meta.link_seq;
    end
    if (state == 3'd5 && state_seen[port] != 3'd5 && first_word_armed[port]) begin
      first_word_armed[port] = 0;
      block = deskew_index == 4'd0 ? block_seen[port] + 16'd1 : block_seen[port];
      fork
        judge_first_word(port, block, deskew_index);
      join_none
    end
    state_seen[port] = state;
  endtask

  always @(posedge dut.link_a.clk_link)
    watch_first_word(0, dut.link_a.core.rx.plain_index, dut.link_a.core.rx.plain, dut.link_a.core.rx.state,
                     dut.link_a.core.rx.global_index);
  always @(posedge dut.link_b.clk_link)
    watch_first_word(1, dut.link_b.core.rx.plain_index, dut.link_b.core.rx.plain, dut.link_b.core.rx.state,
                     dut.link_b.core.rx.global_index);
`endif

  // Capture ring deposits
  //
  // A test of the ring's end loads the ring pointers of the SDRAM side near the
  // last slot instead of writing 196,608 records. The load is made while the
  // SDRAM side is idle with both prefetch buffers full and no record in the
  // SDRAM, so no fetch or write can meet it. The slots it declares full hold no
  // record, and a later skip moves the read pointer past those still in the
  // ring, so the host reads only records that were written. The model makes the
  // same load and skip.
  localparam int RING_SLOTS = 196_608;
  localparam int RING_ROW_SLOTS = 12;

  string deposit_entries [$];

  // SDRAM test
  //
  // Each status read is kept as its flags, and the model expects only the
  // flags whose value it knows at that point of the case.
  string memtest_entries [$];

  // Tests that began, counted at the SDRAM pins by the first word of pattern
  // 0 (word 0 written as 0), which no capture record writes. The pins keep
  // this testbench usable on the RTL of earlier releases.
  int          memtest_entered = 0;
  logic [11:0] bank0_row = '0;

  always @(posedge chip_command[23]) begin
    if (!chip_command[21] && chip_command[20:18] == 3'b011 && chip_command[17:16] == 2'd0)
      bank0_row = chip_command[15:4];
    if (!chip_command[21] && chip_command[20:18] == 3'b100 && chip_command[17:16] == 2'd0 && bank0_row == 0
        && chip_command[12:4] == 0 && chip_dq === 32'h0)
      memtest_entered++;
  end

  function automatic string memtest_flags(input logic [31:0] value);
    return $sformatf("{\"value\": %0d, \"running\": %0d, \"done\": %0d, \"pass\": %0d, \"aborted\": %0d, \"test_mode\": %0d, \"refused\": %0d}",
                     value, value[0], value[1], value[2], value[3], value[4], value[5]);
  endfunction

  task automatic memtest_command(input string line);
    string       command;
    string       label;
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] dq [$];
    string       text;
    int          hold_ns;
    int          start_in_reset;
    int          polls;
    realtime     started;
    realtime     write_time;
    void'($sscanf(line, "%s %s", command, label));

    if (command == "pause") begin
      int pause_ns;
      void'($sscanf(line, "%s %s %d", command, label, pause_ns));
      #(real'(pause_ns));
    end else if (command == "sdram_fault") begin
      // The faults reach the SDRAM model as plusargs, which run.sh takes from the case
      $display("tb_top: the case names SDRAM faults (%s), which the SDRAM model reports as it takes them",
               line.substr(12, line.len() - 2));
    end else if (command == "memtest_rows") begin
      void'($sscanf(line, "%s %s %h", command, label, value));
      write_register(ADDR_MEMTEST_ROWS, value);
      $display("tb_top: MEMTEST_ROWS written %0d at %0t", value, $time);
    end else if (command == "memtest_start" || command == "memtest_abort") begin
      write_register(ADDR_MEMTEST_CTRL, command == "memtest_start" ? 32'd1 : 32'd2);
      $display("tb_top: %s at %0t", command == "memtest_start" ? "SDRAM test started" : "SDRAM test aborted", $time);
    end else if (command == "memtest_status") begin
      read_register(ADDR_MEMTEST_STATUS, value);
      memtest_entries.push_back($sformatf("  \"%s\": %s", label, memtest_flags(value)));
      $display("tb_top: memtest %s: MEMTEST_STATUS %02h at %0t", label, value, $time);
    end else if (command == "memtest_wait") begin
      // Read the status back to back until its masked bits match
      logic [31:0] mask, wanted;
      void'($sscanf(line, "%s %s %h %h", command, label, mask, wanted));
      started = $realtime;
      polls = 0;
      do begin
        read_register(ADDR_MEMTEST_STATUS, value);
        polls++;
      end while ((value & mask) != wanted && polls < 40000);
      memtest_entries.push_back($sformatf("  \"%s\": %s", label, memtest_flags(value)));
      memtest_entries.push_back($sformatf("  \"%s_entries\": %0d", label, memtest_entered));
      $display("tb_top: memtest %s: MEMTEST_STATUS %02h after %0d reads, %0.1f us, at %0t, %0d tests begun",
               label, value, polls, ($realtime - started) / 1000.0, $time, memtest_entered);
    end else if (command == "memtest_results") begin
      read_words(ADDR_MEMTEST_ROWS, 5, data);
      read_words(ADDR_MEMTEST_DQ, 32, dq);
      text = "";
      foreach (dq[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", dq[i])};
      memtest_entries.push_back($sformatf("  \"%s\": {\"rows\": %0d, \"first_fail\": %0d, \"errors\": %0d, \"drops\": %0d, \"progress\": %0d, \"dq_errors\": [%s]}",
                                          label, data[0], data[1], data[2], data[3], data[4], text));
      $display("tb_top: memtest %s: rows %0d, first fail %08h, errors %0d, drops %0d, progress %08h, DQ errors %s",
               label, data[0], data[1], data[2], data[3], data[4], text);
    end else if (command == "capture_read") begin
      capture_read(data);
      text = "";
      foreach (data[i]) text = {text, $sformatf("%08x", data[i])};
      memtest_entries.push_back($sformatf("  \"%s\": \"%s\"", label, text));
      $display("tb_top: capture read %s: first word %08h at %0t", label, data[0], $time);
    end else if (command == "capture_ctrl") begin
      void'($sscanf(line, "%s %s %h", command, label, value));
      write_register(ADDR_CAPTURE_CTRL, value);
      $display("tb_top: CAPTURE_CTRL written %08h at %0t", value, $time);
    end else if (command == "memtest_reset") begin
      // Hold the SDRAM domain in reset, then read the status in the first transaction after the release
      void'($sscanf(line, "%s %s %d %d", command, label, hold_ns, start_in_reset));
      write_register(ADDR_CONTROL, 32'h4);
      read_register(ADDR_STATUS, value);
      $display("tb_top: memtest %s: SDRAM domain reset at %0t, STATUS %08h", label, $time, value);
      if (start_in_reset != 0) begin
        write_register(ADDR_MEMTEST_CTRL, 32'd1);
        read_register(ADDR_MEMTEST_STATUS, value);
        memtest_entries.push_back($sformatf("  \"%s_in_reset\": %s", label, memtest_flags(value)));
        $display("tb_top: memtest %s: start in the reset, MEMTEST_STATUS %02h", label, value);
      end
      #(real'(hold_ns));
      write_register(ADDR_CONTROL, 32'h0);
      write_time = request_time;
`ifndef NETLIST
      for (int waits = 0; waits < 500 && !(reset_end.exists("sdram") && reset_end["sdram"] > write_time); waits++)
        #(10.0);
`endif
      read_register(ADDR_MEMTEST_STATUS, value);
      memtest_entries.push_back($sformatf("  \"%s\": %s", label, memtest_flags(value)));
`ifndef NETLIST
      $display("tb_top: memtest %s: MEMTEST_STATUS %02h read %0.1f ns after the SDRAM reset ended", label, value,
               reset_end.exists("sdram") ? request_time - reset_end["sdram"] : -1.0);
`endif
      polls = 0;
      do begin
        read_register(ADDR_STATUS, value);
        polls++;
      end while (value[4] && polls < 100);
    end
  endtask
  int    deposit_write_slot;

`ifndef NETLIST
  function automatic int write_slot_now();
    return int'(dut.capture_sdram.memctl.write_row) * RING_ROW_SLOTS + int'(dut.capture_sdram.memctl.write_pos);
  endfunction

  function automatic int read_slot_now();
    return int'(dut.capture_sdram.memctl.read_row) * RING_ROW_SLOTS + int'(dut.capture_sdram.memctl.read_pos);
  endfunction

  // Wait for an SDRAM cycle with the sequencer idle, no fetch, both buffers full and no record offered
  task automatic wait_ring_quiet(output string outcome);
    bit quiet;
    quiet = 0;
    for (int cycles = 0; cycles < 5000 && !quiet; cycles++) begin
      @(negedge dut.clk_sdram);
      quiet = int'(dut.capture_sdram.memctl.state) == 2 && !dut.capture_sdram.memctl.filling
              && dut.capture_sdram.memctl.buffer_valid == 2'b11 && !dut.rec_ready_a && !dut.rec_ready_b;
    end
    outcome = quiet ? "ok" : $sformatf("SDRAM side not quiet for 50 us: state %0d, buffers %b, filling %0d",
                                       int'(dut.capture_sdram.memctl.state), dut.capture_sdram.memctl.buffer_valid,
                                       dut.capture_sdram.memctl.filling);
  endtask

  task automatic set_ring(input int read_slot, input int write_slot, input int count);
    dut.capture_sdram.memctl.read_row   = 14'(read_slot / RING_ROW_SLOTS);
    dut.capture_sdram.memctl.read_pos   = 4'(read_slot % RING_ROW_SLOTS);
    dut.capture_sdram.memctl.write_row  = 14'(write_slot / RING_ROW_SLOTS);
    dut.capture_sdram.memctl.write_pos  = 4'(write_slot % RING_ROW_SLOTS);
    dut.capture_sdram.memctl.count      = 18'(count);
    dut.capture_sdram.memctl.ring_full  = count == RING_SLOTS;
    dut.capture_sdram.memctl.ring_empty = count == 0;
  endtask

  // Declare the slots before write_slot full, with no record in them
  task automatic ring_load(input string label, input int write_slot, input int stale);
    string outcome;
    int read_slot;
    wait_ring_quiet(outcome);
    if (outcome == "ok" && dut.capture_sdram.memctl.count != 0)
      outcome = $sformatf("%0d records in the SDRAM before the load", dut.capture_sdram.memctl.count);
    read_slot = (write_slot - stale % RING_SLOTS + RING_SLOTS) % RING_SLOTS;
    if (outcome == "ok") begin
      $display("tb_top: ring load %s: write slot %0d to %0d, read slot %0d to %0d, %0d stale slots, at %0t",
               label, write_slot_now(), write_slot, read_slot_now(), read_slot, stale, $time);
      set_ring(read_slot, write_slot, stale);
      deposit_write_slot = write_slot;
    end else begin
      $display("tb_top: ring load %s not made: %s", label, outcome);
    end
    deposit_entries.push_back($sformatf("\"%s\": \"%s\"", label, outcome));
  endtask

  // Move the read pointer to the first slot written after the load
  task automatic ring_skip(input string label);
    string outcome;
    int stale;
    int count;
    wait_ring_quiet(outcome);
    stale = (deposit_write_slot - read_slot_now() + RING_SLOTS) % RING_SLOTS;
    count = int'(dut.capture_sdram.memctl.count);
    if (outcome == "ok" && stale > count)
      outcome = $sformatf("%0d stale slots from the read slot %0d, but only %0d records in the SDRAM",
                          stale, read_slot_now(), count);
    if (outcome == "ok") begin
      $display("tb_top: ring skip %s: read slot %0d to %0d, past %0d stale slots, %0d records left, write slot %0d, at %0t",
               label, read_slot_now(), deposit_write_slot, stale, count - stale, write_slot_now(), $time);
      set_ring(deposit_write_slot, write_slot_now(), count - stale);
      outcome = $sformatf("ok, %0d stale", stale);
    end else begin
      $display("tb_top: ring skip %s not made: %s", label, outcome);
    end
    deposit_entries.push_back($sformatf("\"%s\": \"%s\"", label, outcome));
  endtask
`else
  // Stop on a ring deposit, which writes the SDRAM controller's pointers
  task automatic ring_load(input string label, input int write_slot, input int stale);
    $fatal(1, "tb_top: ring_load %s needs the SDRAM controller's ring pointers, which the netlist does not keep", label);
  endtask

  task automatic ring_skip(input string label);
    $fatal(1, "tb_top: ring_skip %s needs the SDRAM controller's ring pointers, which the netlist does not keep", label);
  endtask
`endif

  task automatic write_config();
    write_register(ADDR_CAPTURE_CTRL, capture_config[0]);
    write_register(ADDR_RATE_A, capture_config[1]);
    write_register(ADDR_RATE_B, capture_config[2]);
  endtask

  task automatic read_config(input string label);
    logic [31:0] data [$];
    read_words(ADDR_CAPTURE_CTRL, 3, data);
    config_entries.push_back($sformatf("\"%s\": [%0d, %0d, %0d]", label, data[0], data[1], data[2]));
  endtask

  // Reset edges of each domain, for placing and timing the accesses around them
  realtime reset_start [string];
  realtime reset_end [string];
  string   access_entries [$];

`ifndef NETLIST
  always @(posedge dut.rst_core) reset_start["core"] = $realtime;
  always @(negedge dut.rst_core) reset_end["core"] = $realtime;
  always @(posedge dut.rst_track) reset_start["tracker"] = $realtime;
  always @(negedge dut.rst_track) reset_end["tracker"] = $realtime;
  always @(posedge dut.rst_sdram) reset_start["sdram"] = $realtime;
  always @(negedge dut.rst_sdram) reset_end["sdram"] = $realtime;
  always @(posedge dut.host.rst_bus) reset_start["regbus"] = $realtime;
  always @(negedge dut.host.rst_bus) reset_end["regbus"] = $realtime;
  always @(posedge dut.link_up_a) reset_end["retrain_a"] = $realtime;
  always @(posedge dut.link_up_b) reset_end["retrain_b"] = $realtime;
`endif

  // Log how long after the end of a reset the first access reached the target
  task automatic note_access(input string domain, input string access, input real period_ns);
    real after_ns;
    after_ns = reset_end.exists(domain) ? (request_time - reset_end[domain]) : -1.0;
    access_entries.push_back($sformatf("\"%s\": {\"access\": \"%s\", \"ns\": %0.1f, \"cycles\": %0.1f}",
                                       domain, access, after_ns, after_ns / period_ns));
    $display("tb_top: first access after the %s reset (%s) arrives %0.1f ns, %0.1f cycles, after its end",
             domain, access, after_ns, after_ns / period_ns);
  endtask

  task automatic poll_stream_status(output logic [31:0] value, output int polls);
    polls = 0;
    do begin
      read_register(ADDR_STREAM_STATUS, value);
      polls++;
    end while (!value[2] && !(value[1] && !value[0]) && polls < 400);
  endtask

  // Reset one domain alone, try it while in reset and again right after
  task automatic reset_domain(input string domain, input int hold_ns);
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] data [$];
    string       outcome;
    int          saved_underruns;
    int          saved_errors;
    int          bit_index;
    int          polls;
    real         period_ns;
    realtime     write_time;
    realtime     first_status_time;
    logic [7:0]  first_status;

    saved_underruns = underruns;
    saved_errors = access_errors;
    outcome = "ok";
    read_status(status);
    $display("tb_top: resetting %s at %0t, link A word %0d", domain, $time, word_a);

    if (domain == "core" || domain == "tracker" || domain == "sdram") begin
      bit_index = domain == "core" ? 0 : domain == "tracker" ? 1 : 2;
      period_ns = domain == "core" ? 1000.0 / 93.75 : domain == "tracker" ? 1000.0 / 75.0 : 10.0;
      write_register(ADDR_CONTROL, 32'(1) << bit_index);
      read_register(ADDR_STATUS, value);
      if (!value[6 - bit_index]) outcome = $sformatf("STATUS %08h does not show the domain in reset", value);
      if (domain == "tracker") begin
        write_register(ADDR_STREAM_CMD, {4'd1, 28'd0});
        poll_stream_status(value, polls);
        if (!value[2]) outcome = $sformatf("stream access in reset ended with status %08h", value);
      end
      #(real'(hold_ns));
      first_cycle_resets[domain] = first_cycle_resets.exists(domain) ? first_cycle_resets[domain] + 1 : 1;
      first_cycle_armed[domain] = 1;
      write_register(ADDR_CONTROL, 32'd0);
      write_time = request_time;

      // Wait for the release, so that the access below is the first transaction after it
      for (int waits = 0; waits < 500 && !(reset_end.exists(domain) && reset_end[domain] > write_time); waits++)
        #(10.0);
      if (!(reset_end.exists(domain) && reset_end[domain] > write_time) && outcome == "ok")
        outcome = "reset not released within 5 us of the CONTROL write";

      // Access the domain in the first transaction after the release
      if (domain == "core") begin
        write_register(ADDR_SNAPSHOT, 32'd1);
        note_access(domain, "SNAPSHOT write", period_ns);
        read_words(ADDR_COUNTERS_A, 2, data);
      end else if (domain == "tracker") begin
        write_register(ADDR_STREAM_CMD, {4'd1, 28'd0});
        note_access(domain, "STREAM_CMD write", period_ns);
        poll_stream_status(value, polls);
        if ((value[2] || polls >= 400) && outcome == "ok")
          outcome = $sformatf("stream access after release ended with status %08h", value);
      end else begin
        read_words(ADDR_RING_COUNT, 3, data);
        note_access(domain, "RING_COUNT read", period_ns);
        if (data[0] != 0 || data[1] != 0 || data[2] != 0)
          if (outcome == "ok") outcome = $sformatf("ring registers %0d %0d %0d after the reset", data[0], data[1], data[2]);
      end
      read_status(status);
      if (status[1] && outcome == "ok") outcome = "access after release refused";
      if (status[3] && outcome == "ok") outcome = "underrun after release";

      // Read STATUS until the domain's bit is clear
      polls = 0;
      do begin
        read_register(ADDR_STATUS, value);
        polls++;
      end while (value[6 - bit_index] && polls < 100);
      if (value[6 - bit_index] && outcome == "ok") outcome = $sformatf("STATUS %08h still shows the reset", value);
      $display("tb_top: STATUS showed the %s domain out of reset at read %0d", domain, polls);
      read_config({"config_after_", domain});
    end else if (domain == "regbus") begin
      string read_outcome;

      // Follow the documented sequence: the status byte until ready, then the access
      period_ns = 20.0;
      write_register(ADDR_CONTROL, 32'h20);
      write_time = request_time;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls == 1) begin
          first_status_time = $realtime;
          first_status = status;
        end
      end while (!status[0] && polls < 1000);
      $display("tb_top: register-bus reset began %0.1f ns after the CONTROL write, %0d status reads, the first ending at %0.1f ns with %02h",
               reset_start["regbus"] - write_time, polls, first_status_time - write_time, first_status);
      if (!status[0]) outcome = "ready bit not set after 1000 status reads";
      read_register(ADDR_ID, value);
      note_access(domain, "ID read", period_ns);
      if (value != 32'h5450_4131 && outcome == "ok")
        outcome = $sformatf("ID read as %08h in the first transaction after ready (%0d status reads)", value, polls);
      read_status(status);
      if (status[3] && outcome == "ok") outcome = "underrun in the first read after ready";
      if (status[1] && outcome == "ok") outcome = "error in the first read after ready";
      read_config({"config_after_", domain});

      // Request a read during the reset whose data phase begins after it.
      // The placement is checked from the reset's own edges, so a change of
      // the reset length or of the request path fails the check instead of
      // testing some other case.
      read_outcome = "ok";
      write_register(ADDR_CONTROL, 32'h20);
      read_register(ADDR_ID, value);
      if (!reset_start.exists("regbus") || !reset_end.exists("regbus") || reset_start["regbus"] > request_time
          || reset_end["regbus"] < request_time || reset_end["regbus"] > data_time)
        read_outcome = $sformatf("read not placed: request at %0.1f ns, data at %0.1f ns, reset %0.1f to %0.1f ns",
                                 request_time, data_time, reset_start["regbus"], reset_end["regbus"]);
      else if (value != 32'hFFFF_FFFF)
        read_outcome = $sformatf("read requested in the reset returned %08h", value);
      $display("tb_top: read requested %0.1f ns into the register-bus reset, data phase %0.1f ns after it, value %08h",
               request_time - reset_start["regbus"], data_time - reset_end["regbus"], value);
      read_status(status);
      if (!status[3] && read_outcome == "ok") read_outcome = $sformatf("no underrun bit after the read, status %02h", status);
      polls = 0;
      while (!status[0] && polls < 1000) begin
        read_status(status);
        polls++;
      end
      read_register(ADDR_ID, value);
      if (value != 32'h5450_4131 && read_outcome == "ok")
        read_outcome = $sformatf("ID read as %08h after ready", value);
      read_status(status);
      if ((status[3] || status[1]) && read_outcome == "ok") read_outcome = $sformatf("status %02h after the read", status);
      $display("tb_top: reset of regbus_read: %s, at %0t", read_outcome, $time);
      reset_entries.push_back($sformatf("\"regbus_read\": \"%s\"", read_outcome));
    end else begin
      int port;
      port = domain == "retrain_a" ? 0 : 1;
      period_ns = 1000.0 / 85.714;
      first_word_armed[port] = first_word_count[port] > 0;
      write_register(ADDR_CONTROL, port ? 32'h10 : 32'h08);
      polls = 0;
      do begin
        read_register(port ? ADDR_LINK_B : ADDR_LINK_A, value);
        polls++;
      end while (value[2:0] == 3'd5 && polls < 200);
      if (value[2:0] == 3'd5) outcome = "link did not leave the up state";

      // Read LINK_STATE back to back until the link is up, then read the link
      polls = 0;
      do begin
        read_register(port ? ADDR_LINK_B : ADDR_LINK_A, value);
        polls++;
      end while (value[2:0] != 3'd5 && polls < 1700);
      if (value[2:0] != 3'd5 && outcome == "ok") outcome = "link not up again within 1.1 ms";
      read_words(port ? ADDR_LINK_B : ADDR_LINK_A, 8, data);
      note_access(domain, "link register read", period_ns);
      if (data[0][2:0] != 3'd5 && outcome == "ok") outcome = $sformatf("LINK_STATE %08h after it read up", data[0]);
      read_register(port ? ADDR_LINK_A : ADDR_LINK_B, value);
      if (value[2:0] != 3'd5 && outcome == "ok") outcome = "the other link went down";
    end

    read_status(status);
    underruns = saved_underruns;
    access_errors = saved_errors;
    $display("tb_top: reset of %s: %s, at %0t", domain, outcome, $time);
    reset_entries.push_back($sformatf("\"%s\": \"%s\"", domain, outcome));
  endtask

  function automatic string step_outcome(input int step_end);
    string outcome;
    outcome = word_a > step_end ? "overrun" : "ok";
    return outcome;
  endfunction

  task automatic wait_words(input int word);
    while ((word_a < word && !done_a) || (word_b < word && !done_b)) #(100.0);
  endtask

  // Link eye measurement
  localparam logic [31:0] ADDR_EYE_A = 32'h0000_0180;
  localparam logic [31:0] ADDR_EYE_B = 32'h0000_01C0;

  string eye_entries [$];

  function automatic string eye_list(input logic [31:0] values [$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", values[i])};
    return {"[", text, "]"};
  endfunction

  // Read the eye registers, and every count when asked
  task automatic eye_results(input logic [31:0] base, input bit with_counts, output string text);
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] counts [$];
    text = "";
    read_register(base + 32'h04, value);
    text = {text, $sformatf("\"lane\": %0d", value)};
    read_register(base + 32'h08, value);
    text = {text, $sformatf(", \"dwell\": %0d", value)};
    read_register(base + 32'h0C, value);
    text = {text, $sformatf(", \"status\": %0d", value)};
    read_register(base + 32'h10, value);
    text = {text, $sformatf(", \"edges\": %0d", value)};
    read_register(base + 32'h1C, value);
    text = {text, $sformatf(", \"floor\": %0d", value)};
    read_words(base + 32'h20, 5, data);
    text = {text, ", \"train_width\": ", eye_list(data)};
    if (with_counts) begin
      counts = {};
      for (int index = 0; index < 256; index++) begin
        write_register(base + 32'h14, index);
        read_register(base + 32'h18, value);
        counts.push_back(value);
      end
      text = {text, ", \"counts\": ", eye_list(counts)};
    end
    text = {"{", text, "}"};
  endtask

  // A start that must be refused, made in a host step
  task automatic eye_refused(input string line);
    string       command;
    string       label;
    int          port;
    int          lane;
    int          dwell;
    logic [31:0] base;
    logic [31:0] status;
    logic [31:0] state;
    void'($sscanf(line, "%s %s %d %d %d", command, label, port, lane, dwell));
    base = port ? ADDR_EYE_B : ADDR_EYE_A;
    write_register(base + 32'h04, lane);
    write_register(base + 32'h08, dwell);
    write_register(base + 32'h00, 32'd1);
    read_register(base + 32'h0C, status);
    read_register(port ? ADDR_LINK_B : ADDR_LINK_A, state);
    eye_entries.push_back($sformatf("  \"%s\": {\"status\": %0d, \"state\": %0d}", label, status, state[2:0]));
    $display("tb_top: eye %s: start with lane %0d, dwell %0d: EYE_STATUS %08h, LINK_STATE %0d", label, lane, dwell,
             status, state[2:0]);
  endtask

  // Run one measurement from its start word to the port's return to service.
  // The event (abort, retrain, clock_stop, regbus, core or tracker) is made at
  // after_ns from the start write, and abort_next in the next transaction. A
  // clock stop comes from the link file, which holds the clock from stop_word
  // for stop_ns. A core or tracker reset is held for stop_ns.
  task automatic eye_command(input string line);
    string       command;
    string       label;
    string       event_name;
    string       text;
    string       fields;
    int          port;
    int          word;
    int          lane;
    int          dwell;
    int          after_ns;
    int          stop_word;
    int          stop_ns;
    int          polls;
    logic [31:0] base;
    logic [31:0] link_base;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] counters_start [$];
    logic [31:0] counters_late [$];
    logic [7:0]  status_byte;
    realtime     started;
    realtime     trigger;
    realtime     ended;
    realtime     stopped;
    bit          other_up;
    bit          late_snapshot;
    bit          full;

    void'($sscanf(line, "%s %s %d %d %d %d %s %d %d %d", command, label, port, word, lane, dwell, event_name, after_ns,
                  stop_word, stop_ns));
    full = event_name == "none" || event_name == "core" || event_name == "tracker";
    base = port ? ADDR_EYE_B : ADDR_EYE_A;
    link_base = port ? ADDR_LINK_B : ADDR_LINK_A;
    wait_words(word);

    // Trained tap of the lane, then the start
    read_register(link_base + 32'h20 + 32'(4 * (lane / 4)), value);
    fields = $sformatf("\"port\": %0d, \"lane_tap\": %0d", port, (value >> (8 * (lane % 4))) & 32'h7F);
    write_register(base + 32'h04, lane);
    write_register(base + 32'h08, dwell);
    write_register(base + 32'h00, 32'd1);
    started = request_time;
    $display("tb_top: eye %s: lane %0d of link %s, dwell %0d, started at %0t, link A word %0d, then %s",
             label, lane, port ? "B" : "A", dwell, $time, word_a, event_name);

    // Abort in the very next transaction
    trigger = 0;
    if (event_name == "abort_next") begin
      write_register(base, 32'd2);
      trigger = request_time;
      $display("tb_top: eye %s: abort written %0.1f ns (%0d register-bus cycles) after the start", label,
               trigger - started, int'((trigger - started) / 20.0));
    end
    read_register(base + 32'h0C, status);
    read_register(link_base, value);
    fields = {fields, $sformatf(", \"status_start\": %0d, \"state_during\": %0d", status, value[2:0])};
    read_register(ADDR_STATUS, value);
    other_up = port ? value[1] : value[0];
    fields = {fields, $sformatf(", \"up_during\": %0d", port ? value[0] : value[1])};

    // Counters of the port once the frame cut at the start has passed
    counters_start = {};
    late_snapshot = 0;
    if (event_name == "none") begin
      #(20_000.0);
      write_register(ADDR_SNAPSHOT, 32'd1);
      read_words(port ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, counters_start);
    end

    // Reset the core or tracker meanwhile; a core reset clears the counters, so
    // take them after it
    if (event_name == "core" || event_name == "tracker") begin
      if ($realtime < started + after_ns) #(started + after_ns - $realtime);
      $display("tb_top: eye %s: %s reset at %0t", label, event_name, $time);
      reset_domain(event_name, stop_ns);
      #(5_000.0);
      write_register(ADDR_SNAPSHOT, 32'd1);
      read_words(port ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, counters_start);
    end

    // The event
    if (event_name == "abort" || event_name == "retrain" || event_name == "regbus") begin
      if ($realtime < started + after_ns) #(started + after_ns - $realtime);
      if (event_name == "abort") write_register(base, 32'd2);
      else if (event_name == "retrain") write_register(ADDR_CONTROL, port ? 32'h10 : 32'h08);
      else if (event_name == "regbus") write_register(ADDR_CONTROL, 32'h20);
      trigger = request_time;
      $display("tb_top: eye %s: %s written at %0t", label, event_name, $time);
    end
    if (event_name == "regbus") begin
      polls = 0;
      do begin
        read_status(status_byte);
        polls++;
      end while (!status_byte[0] && polls < 1000);
      eye_results(base, 0, text);
      fields = {fields, ", \"after_regbus\": ", text};
      $display("tb_top: eye %s: after the register-bus reset %s", label, text);
    end

    // Follow the measurement to its end, and answer a clock stop
    polls = 0;
    do begin
      if (event_name == "clock_stop" && trigger == 0 && (port ? word_b : word_a) >= stop_word) begin
        stopped = $realtime;
        #(10_000.0);
        read_register(base + 32'h0C, value);
        fields = {fields, $sformatf(", \"status_stopped\": %0d", value)};
        write_register(base + 32'h00, 32'd1);
        read_register(base + 32'h0C, value);
        fields = {fields, $sformatf(", \"status_restart\": %0d", value)};
        $display("tb_top: eye %s: clock stopped, EYE_STATUS %08h after a new start", label, value);
        if ($realtime < stopped + stop_ns) #(stopped + stop_ns - $realtime);
        trigger = $realtime;
        $display("tb_top: eye %s: link clock back at %0t", label, $time);
      end
      read_register(base + 32'h0C, status);
      polls++;
      if (full && !late_snapshot && status[15] && status[14:8] >= 7'd64) begin
        write_register(ADDR_SNAPSHOT, 32'd1);
        read_words(port ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, counters_late);
        late_snapshot = 1;
      end
      read_register(ADDR_STATUS, value);
      if (!(port ? value[1] : value[0])) other_up = 0;
      if (status[0] && polls % 1000 == 0)
        $display("tb_top: eye %s: EYE_STATUS %08h at %0t", label, status, $time);
    end while ((status[0] || (event_name == "clock_stop" && trigger == 0)) && polls < 400_000 &&
               !(trigger != 0 && $realtime - trigger > 1_200_000.0));
    ended = $realtime;
    if (trigger == 0) trigger = ended;
    fields = {fields, $sformatf(", \"status_end\": %0d, \"run_us\": %0d", status, int'((ended - started) / 1000.0))};
    $display("tb_top: eye %s: EYE_STATUS %08h at %0t, %0.1f us after the start", label, status, $time,
             (ended - started) / 1000.0);
    if (full)
      fields = {fields, $sformatf(", \"counters_still\": %0d", late_snapshot && counters_start.size() == 32 && counters_late == counters_start)};

    // Back to service
    polls = 0;
    do begin
      read_register(link_base, value);
      polls++;
      if (value[2:0] < 3'd5 && polls == 2 && event_name == "abort") begin
        // A start while the link is down is refused at once
        write_register(base + 32'h00, 32'd1);
        read_register(base + 32'h0C, status);
        fields = {fields, $sformatf(", \"status_refused\": %0d", status)};
        $display("tb_top: eye %s: EYE_STATUS %08h after a start with the link retraining", label, status);
      end
    end while (value[2:0] != 3'd5 && polls < 20_000);
    fields = {fields, $sformatf(", \"return_us\": %0d, \"state_after\": %0d",
                                int'(($realtime - trigger) / 1000.0), value[2:0])};
    $display("tb_top: eye %s: link %s state %0d %0.1f us after the %s", label, port ? "B" : "A", value[2:0],
             ($realtime - trigger) / 1000.0, full ? "end" : event_name);
    read_register(ADDR_STATUS, value);
    if (!(port ? value[1] : value[0])) other_up = 0;
    fields = {fields, $sformatf(", \"other_up\": %0d", other_up)};

    // Every eye register after the return
    eye_results(base, event_name != "regbus", text);
    fields = {fields, ", \"after\": ", text};
    eye_entries.push_back($sformatf("  \"%s\": {%s}", label, fields));
  endtask

  // Run a measurement on each link, the second started while the first runs.
  // Each runs to its end, and each port's return is timed from its own end.
  task automatic eye_pair(input string line);
    string       command;
    string       label [2];
    string       fields [2];
    string       text;
    int          port [2];
    int          word [2];
    int          lane [2];
    int          dwell [2];
    int          phase [2];
    int          polls;
    logic [31:0] base [2];
    logic [31:0] link_base [2];
    logic [31:0] status [2];
    logic [31:0] value;
    logic [31:0] counters_start [2][$];
    logic [31:0] counters_late [2][$];
    realtime     started [2];
    realtime     ended [2];
    bit          late_snapshot;

    void'($sscanf(line, "%s %s %d %d %d %d %s %d %d %d %d", command, label[0], port[0], word[0], lane[0], dwell[0],
                  label[1], port[1], word[1], lane[1], dwell[1]));

    // Start each at its word
    for (int k = 0; k < 2; k++) begin
      base[k] = port[k] ? ADDR_EYE_B : ADDR_EYE_A;
      link_base[k] = port[k] ? ADDR_LINK_B : ADDR_LINK_A;
      wait_words(word[k]);
      read_register(link_base[k] + 32'h20 + 32'(4 * (lane[k] / 4)), value);
      fields[k] = $sformatf("\"port\": %0d, \"lane_tap\": %0d", port[k], (value >> (8 * (lane[k] % 4))) & 32'h7F);
      write_register(base[k] + 32'h04, lane[k]);
      write_register(base[k] + 32'h08, dwell[k]);
      write_register(base[k] + 32'h00, 32'd1);
      started[k] = request_time;
      $display("tb_top: eye %s: lane %0d of link %s, dwell %0d, started at %0t, link A word %0d, beside %s",
               label[k], lane[k], port[k] ? "B" : "A", dwell[k], $time, word_a, label[1 - k]);
      read_register(base[k] + 32'h0C, status[k]);
      read_register(link_base[k], value);
      fields[k] = {fields[k], $sformatf(", \"status_start\": %0d, \"state_during\": %0d", status[k], value[2:0])};
      // STATUS bit 1 is link A
      read_register(ADDR_STATUS, value);
      fields[k] = {fields[k], $sformatf(", \"up_during\": %0d", port[k] ? value[0] : value[1])};
    end

    // Counters of both ports once the second start's cut frame has passed
    #(20_000.0);
    write_register(ADDR_SNAPSHOT, 32'd1);
    for (int k = 0; k < 2; k++) read_words(port[k] ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, counters_start[k]);

    // Follow both to their ends, then each link back to service
    phase = '{0, 0};
    late_snapshot = 0;
    polls = 0;
    do begin
      for (int k = 0; k < 2; k++)
        if (phase[k] == 0) begin
          read_register(base[k] + 32'h0C, status[k]);
          if (!status[k][0]) begin
            ended[k] = $realtime;
            phase[k] = 1;
            fields[k] = {fields[k], $sformatf(", \"status_end\": %0d, \"run_us\": %0d", status[k],
                                              int'((ended[k] - started[k]) / 1000.0))};
            $display("tb_top: eye %s: EYE_STATUS %08h at %0t, %0.1f us after the start", label[k], status[k], $time,
                     (ended[k] - started[k]) / 1000.0);
          end
        end else if (phase[k] == 1) begin
          read_register(link_base[k], value);
          if (value[2:0] == 3'd5 || $realtime - ended[k] > 1_200_000.0) begin
            phase[k] = 2;
            fields[k] = {fields[k], $sformatf(", \"return_us\": %0d, \"state_after\": %0d",
                                              int'(($realtime - ended[k]) / 1000.0), value[2:0])};
            $display("tb_top: eye %s: link %s state %0d %0.1f us after the end", label[k], port[k] ? "B" : "A",
                     value[2:0], ($realtime - ended[k]) / 1000.0);
          end
        end
      polls++;
      if (!late_snapshot && phase[0] == 0 && phase[1] == 0 && status[0][15] && status[0][14:8] >= 7'd64) begin
        write_register(ADDR_SNAPSHOT, 32'd1);
        for (int k = 0; k < 2; k++) read_words(port[k] ? ADDR_COUNTERS_B : ADDR_COUNTERS_A, 32, counters_late[k]);
        late_snapshot = 1;
      end
      if (polls % 1000 == 0)
        $display("tb_top: eye pair: EYE_STATUS %08h and %08h at %0t", status[0], status[1], $time);
    end while ((phase[0] != 2 || phase[1] != 2) && polls < 400_000);

    // Every eye register of both after the returns
    for (int k = 0; k < 2; k++) begin
      fields[k] = {fields[k], $sformatf(", \"counters_still\": %0d", late_snapshot && counters_start[k].size() == 32
                                        && counters_late[k] == counters_start[k])};
      eye_results(base[k], 1, text);
      fields[k] = {fields[k], ", \"after\": ", text};
      eye_entries.push_back($sformatf("  \"%s\": {%s}", label[k], fields[k]));
    end
  endtask

  // Test sequence
  initial begin
    string case_directory;
    string line;
    int script;
    logic [7:0] status;
    logic [31:0] value;
    int step_end;
    string step_label;
    bit in_step;
    bit finished;

    qspi_sck = 0;
    finished = 0;
    qspi_cs_n = 1;
    host_drive = 0;
    host_io = 4'h0;
    underruns = 0;
    access_errors = 0;
    training_entry = "";
    in_step = 0;
    if (!$value$plusargs("case_dir=%s", case_directory)) case_directory = ".";
    if (!$value$plusargs("out_dir=%s", out_directory)) out_directory = case_directory;
    script = $fopen({case_directory, "/script.txt"}, "r");
    if (script == 0) begin
      $display("tb_top: cannot open %s/script.txt", case_directory);
      write_observed("no script");
      $finish;
    end

    // Read the status in the first transaction after power-up
    #(100.0);
    read_status(status);
    read_entries.push_back($sformatf("\"first_status\": %0d", status[7:4]));
    $display("tb_top: first status %02h", status);

    // Wait for the register bus and every domain to leave reset
    //
    // Stop the case when the ready bit has not come 200 us after power-up,
    // because every later step would then wait out the case's own time limit.
    // Ready normally comes at about 14.5 us.
    begin
      real ready_limit_us;
      if (!$value$plusargs("ready_limit_us=%f", ready_limit_us)) ready_limit_us = 200.0;
      while (!status[0] && $realtime < ready_limit_us * 1000.0) begin
        #(1000.0);
        read_status(status);
      end
      if (!status[0]) begin
        $display("tb_top: ready bit not set %0.0f us after power-up, status %02h", ready_limit_us, status);
        write_observed("not ready");
        $finish;
      end
    end
    read_register(ADDR_ID, value);
    read_entries.push_back($sformatf("\"id\": %0d", value));
    $display("tb_top: ready at %0t, ID %08h", $time, value);
    read_register(ADDR_VERSION, value);
    read_entries.push_back($sformatf("\"version\": %0d", value));
    read_register(ADDR_FEATURES, value);
    read_entries.push_back($sformatf("\"features\": %0d", value));
    for (int polls = 0; polls < 2000; polls++) begin
      read_register(ADDR_STATUS, value);
      if (value[6:4] == 3'b000 && value[3:2] == 2'b11) break;
      #(1000.0);
    end
    $display("tb_top: STATUS %08h at %0t", value, $time);
    read_status(status);
    underruns = 0;
    access_errors = 0;

    while ($fgets(line, script)) begin
      string command;
      string label;
      int first;
      int second;
      int third;
      int fields;
      fields = $sscanf(line, "%s", command);
      if (fields < 1) continue;
`ifdef NETLIST
      // Stop on a command that times a reset or a retrain from internal nets
      if (command == "reset" || command == "first_word")
        $fatal(1, "tb_top: %s needs the domain resets and link cores, which the netlist does not keep", command);
`endif

      if (command == "config") begin
        int word;
        void'($sscanf(line, "%s %d %h %d %d", command, word, first, second, third));
        capture_config = '{first, second, third};

        // Write the configuration at its word, so that the model knows when the buckets start
        if (word_a > word) step_entries.push_back("\"config\": \"late\"");
        else step_entries.push_back("\"config\": \"ok\"");
        wait_words(word);
        $display("tb_top: capture configuration %08h, rates %0d and %0d at link A word %0d",
                 first, second, third, word_a);
        write_config();
      end else if (command == "rate") begin
        void'($sscanf(line, "%s %d %d", command, first, second));
        write_register(first ? ADDR_RATE_B : ADDR_RATE_A, second);
      end else if (command == "config_read") begin
        void'($sscanf(line, "%s %s", command, label));
        read_config(label);
      end else if (command == "reset") begin
        // A reset belongs to the traffic step after the open host step, so judge that step first
        if (in_step && step_label != "end")
          step_entries.push_back($sformatf("\"%s\": \"%s\"", step_label, step_outcome(step_end)));
        in_step = 0;
        void'($sscanf(line, "%s %s %d %d", command, label, first, second));
        wait_words(first);
        reset_domain(label, second);
      end else if (command == "edges") begin
        int edges [7];
        logic [31:0] data [$];
        void'($sscanf(line, "%s %d %d %d %d %d %d %d %d", command, first, edges[0], edges[1], edges[2],
                      edges[3], edges[4], edges[5], edges[6]));
        // The queue is static inside this loop, so it must be emptied for every port
        data = {};
        foreach (edges[i]) data.push_back(edges[i]);
        write_words(first ? ADDR_EDGES_B : ADDR_EDGES_A, data);
        read_words(first ? ADDR_EDGES_B : ADDR_EDGES_A, 7, data);
        $display("tb_top: port %s edges read back as %0d %0d %0d %0d %0d %0d %0d", first ? "B" : "A",
                 data[0], data[1], data[2], data[3], data[4], data[5], data[6]);
      end else if (command == "traffic") begin
        void'($sscanf(line, "%s %d", command, first));
        $display("tb_top: waiting for both links, traffic starts at word %0d", first);
        value = 0;
        while (value[1:0] != 2'b11 && !done_a && !done_b) begin
          read_register(ADDR_STATUS, value);
          if (value[1:0] != 2'b11) #(2000.0);
        end

        // Links that come up after the first frame was sent fail the case
        begin
          string state_a;
          string state_b;
          state_a = value[1] && word_a < first ? "up" : "down";
          state_b = value[0] && word_a < first ? "up" : "down";
          training_entry = $sformatf("\"A\": \"%s\", \"B\": \"%s\"", state_a, state_b);
        end
        $display("tb_top: links %s at %0t, word %0d of link A, traffic at word %0d",
                 value[1:0] == 2'b11 ? "up" : "not up", $time, word_a, first);
      end else if (command == "step") begin
        if (in_step && step_label != "end")
          step_entries.push_back($sformatf("\"%s\": \"%s\"", step_label, step_outcome(step_end)));
        void'($sscanf(line, "%s %s %d %d", command, step_label, first, step_end));
        in_step = 1;
        $display("tb_top: step %s waits for word %0d", step_label, first);
        wait_words(first);
      end else if (command == "snapshot" || command == "read_clear") begin
        void'($sscanf(line, "%s %s %d %d", command, label, first, second));
        stream_operation(label, command == "snapshot" ? 1 : 2, first, second);
      end else if (command == "clear_all") begin
        void'($sscanf(line, "%s %d", command, first));
        stream_operation("", 3, first, 0);
      end else if (command == "counters") begin
        void'($sscanf(line, "%s %s", command, label));
        read_counters(label);
      end else if (command == "links") begin
        void'($sscanf(line, "%s %s", command, label));
        read_links(label);
      end else if (command == "captures") begin
        void'($sscanf(line, "%s %s", command, label));
        read_captures(label);
      end else if (command == "ring") begin
        logic [31:0] data [$];
        void'($sscanf(line, "%s %s", command, label));
        read_words(ADDR_RING_COUNT, 3, data);
        ring_entries.push_back($sformatf("\"%s\": {\"count\": %0d, \"drops\": %0d, \"overwrites\": %0d}",
                                         label, data[0], data[1], data[2]));
        $display("tb_top: ring %s: RING_COUNT %0d, RING_DROPS %0d, RING_OVERWRITES %0d", label, data[0], data[1],
                 data[2]);
      end else if (command == "first_word") begin
        int port;
        int block;
        int link_seq;
        int count;
        int pointer;
        int per_block;
        void'($sscanf(line, "%s %d %d %d %d %d %d", command, port, block, link_seq, count, pointer, per_block));
        first_word_block[port] = block;
        first_word_seq[port] = link_seq;
        first_word_count[port] = count;
        first_word_pointer[port] = pointer;
        first_word_per_block[port] = per_block;
      end else if (command == "ring_load") begin
        void'($sscanf(line, "%s %s %d %d", command, label, first, second));
        ring_load(label, first, second);
      end else if (command == "ring_skip") begin
        void'($sscanf(line, "%s %s", command, label));
        ring_skip(label);
      end else if (command == "release") begin
        // Wait for the SCK side to show a record, as a host would, then release it.
        // With no record the release is written after the polls run out.
        void'($sscanf(line, "%s %s", command, label));
        status = 0;
        for (int polls = 0; polls < 20 && !status[2]; polls++) read_status(status);
        write_register(ADDR_CAPTURE_RELEASE, 32'd1);
        $display("tb_top: release %s with the record bit %0d", label, status[2]);
      end else if (command == "irq_enable") begin
        void'($sscanf(line, "%s %d", command, first));
        write_register(ADDR_IRQ_ENABLE, first);
      end else if (command == "irq_clear") begin
        write_register(ADDR_IRQ_STATUS, 32'd1);
      end else if (command == "irq") begin
        void'($sscanf(line, "%s %s", command, label));
        read_register(ADDR_IRQ_STATUS, value);
        irq_entries.push_back($sformatf("\"%s\": {\"capture\": %0d, \"irq_n\": %0d}", label, value[0], qspi_irq_n));
        $display("tb_top: irq %s: IRQ_STATUS %08h, IRQ_N %0d", label, value, qspi_irq_n);
      end else if (command == "read") begin
        void'($sscanf(line, "%s %s %h %h", command, label, first, second));
        read_register(first, value);
        read_entries.push_back($sformatf("\"%s\": {\"address\": %0d, \"value\": %0d}", label, first, value));
      end else if (command == "write") begin
        void'($sscanf(line, "%s %h %h", command, first, second));
        write_register(first, second);
      end else if (command == "counter_snapshot") begin
        write_register(ADDR_SNAPSHOT, 32'd1);
      end else if (command == "burst") begin
        void'($sscanf(line, "%s %s %h %d %d", command, label, first, second, third));
        burst_read(label, first, second, third != 0);
      end else if (command == "transactions") begin
        transactions(line);
      end else if (command == "reset_hold" || command == "reset_release") begin
        void'($sscanf(line, "%s %s %d", command, label, first));
        hold_domain(label, first, command == "reset_hold");
      end else if (command.substr(0, 7) == "memtest_" || command == "capture_read" || command == "capture_ctrl"
                   || command == "sdram_fault" || command == "pause") begin
        memtest_command(line);
      end else if (command == "eye") begin
        // The measurement runs past the open host step, so judge that step first
        if (in_step && step_label != "end")
          step_entries.push_back($sformatf("\"%s\": \"%s\"", step_label, step_outcome(step_end)));
        in_step = 0;
        eye_command(line);
      end else if (command == "eye_pair") begin
        if (in_step && step_label != "end")
          step_entries.push_back($sformatf("\"%s\": \"%s\"", step_label, step_outcome(step_end)));
        in_step = 0;
        eye_pair(line);
      end else if (command == "eye_start") begin
        eye_refused(line);
      end else if (command == "finish") begin
        if (in_step && step_label != "end")
          step_entries.push_back($sformatf("\"%s\": \"%s\"", step_label, step_outcome(step_end)));
        in_step = 0;
        read_status(status);
        $display("tb_top: finished at %0t, %0d underruns, %0d access errors", $time, underruns, access_errors);
        if ($value$plusargs("dump_registers=%s", line)) dump_registers(line);
        $display("tb_top: SDRAM model saw %0d activates, %0d writes, %0d reads, %0d refreshes, %0d errors",
                 sdram.activates, sdram.writes, sdram.reads, sdram.refreshes, sdram.errors);
        write_observed("finished");
        finished = 1;
        break;
      end else begin
        $display("tb_top: unknown script line: %s", line);
        write_observed("bad script");
        finished = 1;
        break;
      end
    end
    if (!finished) begin
      $display("tb_top: script ended without finish");
      write_observed("script ended early");
    end
    $finish;
  end

  // First transfer after a reset
  //
  // Every reset that the testbench makes is judged, by the count of resets of
  // its domain, and the power-up release only logged. Edge 1 is the first
  // rising edge after the one that releases the reset. Each signal is sampled
  // on the falling edge before the rising edge that takes it, so every value
  // is the one that edge sees.
  localparam int TRACKER_FIRST_EDGE = 2049;
  localparam int SDRAM_FIRST_EDGE   = 20071;

  // Edges of the core-clock FIFO clear, from the clocks and resets document
  localparam int CORE_REQUEST_EDGE  = 3;
  localparam int LINK_READY_EDGE    = 3;
  localparam int CORE_OFFER_EDGES   = 5;

  string first_core_verdict [2];

  function automatic string first_cycle_key(input string domain);
    return first_cycle_resets[domain] == 1 ? domain : $sformatf("%s %0d", domain, first_cycle_resets[domain]);
  endfunction

  function automatic bit skipped_start(input bit starts [$], input int first, input int last);
    for (int i = first; i < last && i < starts.size(); i++) if (starts[i]) return 1;
    return 0;
  endfunction

`ifndef NETLIST
  // Follow one port's core-clock FIFO through its clear to the first core word
  task automatic judge_core_port(input int port);
    realtime core_times [$];
    realtime link_times [$];
    bit      link_ready [$];
    bit      link_start [$];
    bit      link_write [$];
    int      request_edge;
    int      offer_edge;
    int      first_link;
    int      write_edge;
    int      written_after;
    logic [31:0] link_seq;
    string   name;
    string   verdict;
    bit      done;
    name = port ? "B" : "A";
    request_edge = 0;
    offer_edge = 0;
    done = 0;
    fork
      // core edges until the first word is offered
      begin
        for (int edges = 1; edges < 4000 && offer_edge == 0; edges++) begin
          logic offered;
          logic request;
          @(negedge dut.clk_core);
          offered = port ? dut.core_word_b.valid : dut.core_word_a.valid;
          request = port ? dut.link_b.core.fifo.rd_req : dut.link_a.core.fifo.rd_req;
          link_seq = port ? dut.core_word_b.meta.link_seq : dut.core_word_a.meta.link_seq;
          if (!request && request_edge == 0) request_edge = edges - 1;
          @(posedge dut.clk_core);
          core_times.push_back($realtime);
          if (offered) offer_edge = edges;
        end
        done = 1;
      end
      // link edges until the first word is written
      begin
        bit written;
        written = 0;
        while (!written && !done) begin
          logic ready;
          logic start;
          @(negedge (port ? dut.link_b.clk_link : dut.link_a.clk_link));
          ready = port ? dut.link_b.core.fifo.wr_ready : dut.link_a.core.fifo.wr_ready;
          start = port ? dut.link_b.core.unpacked.valid && dut.link_b.core.unpacked.sof
                       : dut.link_a.core.unpacked.valid && dut.link_a.core.unpacked.sof;
          written = port ? dut.link_b.core.wr_en : dut.link_a.core.wr_en;
          @(posedge (port ? dut.link_b.clk_link : dut.link_a.clk_link));
          link_times.push_back($realtime);
          link_ready.push_back(ready);
          link_start.push_back(start);
          link_write.push_back(written);
        end
      end
    join

    // Find the link edges of the clear and of the write
    first_link = -1;
    write_edge = -1;
    written_after = 0;
    if (core_times.size() > CORE_REQUEST_EDGE)
      foreach (link_times[i])
        if (first_link < 0 && link_times[i] > core_times[CORE_REQUEST_EDGE - 1]) first_link = i;
    foreach (link_write[i]) if (write_edge < 0 && link_write[i]) write_edge = i;
    if (write_edge >= 0)
      foreach (core_times[i]) if (written_after == 0 && core_times[i] > link_times[write_edge]) written_after = i + 1;

    if (offer_edge == 0) verdict = "no core word within 4,000 edges";
    else if (request_edge != CORE_REQUEST_EDGE)
      verdict = $sformatf("the read side ended its clear request on core edge %0d, not %0d", request_edge,
                          CORE_REQUEST_EDGE);
    else if (first_link < 0 || write_edge < 0) verdict = "the link side wrote no word before the offer";
    else if (link_ready[first_link + LINK_READY_EDGE - 1] || !link_ready[first_link + LINK_READY_EDGE])
      verdict = $sformatf("the write side was not ready from link edge %0d after the clear request fell",
                          LINK_READY_EDGE + 1);
    else if (write_edge < first_link + LINK_READY_EDGE)
      verdict = $sformatf("a word was written on link edge %0d, before the write side was ready",
                          write_edge - first_link + 1);
    else if (skipped_start(link_start, first_link + LINK_READY_EDGE, write_edge))
      verdict = "a frame start was offered to the ready write side and not written";
    else if (offer_edge != written_after + CORE_OFFER_EDGES)
      verdict = $sformatf("offered on core edge %0d, expected %0d (%0d after core edge %0d, the first after the write)",
                          offer_edge, written_after + CORE_OFFER_EDGES, CORE_OFFER_EDGES, written_after);
    else verdict = "ok";
    $display("tb_top: first core word of port %s after the core reset on edge %0d, link sequence %0d, written on link edge %0d after the clear request fell on core edge %0d: %s",
             name, offer_edge, link_seq, write_edge - first_link + 1, request_edge, verdict);
    first_core_verdict[port] = verdict;
  endtask

  always @(negedge dut.rst_core) begin
    bit armed;
    armed = first_cycle_armed.exists("core") && first_cycle_armed["core"];
    if (armed) begin
      first_cycle_armed["core"] = 0;
      fork
        judge_core_port(0);
        judge_core_port(1);
      join
      first_cycle_entries.push_back($sformatf("\"%s\": {\"A\": \"%s\", \"B\": \"%s\"}", first_cycle_key("core"),
                                              first_core_verdict[0], first_core_verdict[1]));
    end
  end

  // The tracker wipes its records first, so an event must be waiting when the
  // wipe ends. A host stream operation waiting then goes first and moves the
  // event by one edge.
  always @(negedge dut.rst_track) begin
    bit    armed;
    bit    offered [2];
    bit    taken [2];
    bit    host_first [2];
    bit    host_early [2];
    int    take_edge [2];
    int    wanted [2];
    int    stream [2];
    string verdict [2];
    armed = first_cycle_armed.exists("tracker") && first_cycle_armed["tracker"];
    if (armed) first_cycle_armed["tracker"] = 0;
    take_edge = '{0, 0};
    host_first = '{0, 0};
    for (int edges = 1; edges < TRACKER_FIRST_EDGE + 200 && (take_edge[0] == 0 || take_edge[1] == 0); edges++) begin
      @(negedge dut.clk_track);
      offered = '{dut.event_valid_a, dut.event_valid_b};
      taken = '{dut.event_valid_a && dut.event_ready_a, dut.event_valid_b && dut.event_ready_b};
      if (edges == TRACKER_FIRST_EDGE)
        host_first = '{dut.stream_a_op_valid && dut.stream_a_op_ready, dut.stream_b_op_valid && dut.stream_b_op_ready};
      host_early = '{dut.stream_a_op_valid && dut.stream_a_op_ready && edges < TRACKER_FIRST_EDGE,
                     dut.stream_b_op_valid && dut.stream_b_op_ready && edges < TRACKER_FIRST_EDGE};
      for (int port = 0; port < 2; port++) begin
        wanted[port] = TRACKER_FIRST_EDGE + int'(host_first[port]);
        if (take_edge[port] == 0 && host_early[port]) begin
          verdict[port] = $sformatf("host stream operation taken on edge %0d, before the wipe ended", edges);
          take_edge[port] = edges;
        end
        if (take_edge[port] == 0 && (taken[port] || edges == wanted[port])) begin
          stream[port] = port ? dut.event_data_b.stream : dut.event_data_a.stream;
          if (taken[port] && edges == wanted[port])
            verdict[port] = $sformatf("ok, edge %0d, stream %0d", TRACKER_FIRST_EDGE, stream[port]);
          else if (taken[port])
            verdict[port] = $sformatf("event taken on edge %0d, stream %0d, expected edge %0d", edges, stream[port],
                                      wanted[port]);
          else
            verdict[port] = $sformatf("no event taken on edge %0d, event %s", edges, offered[port] ? "waiting" : "not waiting");
          if (host_first[port])
            $display("tb_top: tracker port %s took a host stream operation on edge %0d, its first event is due one edge later",
                     port ? "B" : "A", TRACKER_FIRST_EDGE);
          take_edge[port] = edges;
        end
      end
      @(posedge dut.clk_track);
    end
    $display("tb_top: first tracker events after the tracker reset: port A %s, port B %s", verdict[0], verdict[1]);
    if (armed)
      first_cycle_entries.push_back($sformatf("\"%s\": {\"A\": \"%s\", \"B\": \"%s\"}", first_cycle_key("tracker"),
                                              verdict[0], verdict[1]));
  end

  // The SDRAM side waits through its power-up, so a record must be waiting when it ends
  always @(negedge dut.rst_sdram) begin
    bit    armed;
    bit    waiting;
    bit    taken;
    string verdict;
    armed = first_cycle_armed.exists("sdram") && first_cycle_armed["sdram"];
    if (armed) first_cycle_armed["sdram"] = 0;
    verdict = "";
    for (int edges = 1; edges < SDRAM_FIRST_EDGE + 200 && verdict == "" && !dut.rst_sdram; edges++) begin
      @(negedge dut.clk_sdram);
      waiting = dut.rec_ready_a || dut.rec_ready_b;
      taken = waiting && int'(dut.capture_sdram.memctl.state) == 2 && !dut.capture_sdram.memctl.refresh_due
              && !dut.capture_sdram.memctl.want_fetch;
      if (taken && edges == SDRAM_FIRST_EDGE) verdict = $sformatf("ok, edge %0d", edges);
      else if (taken) verdict = $sformatf("record taken on edge %0d, expected edge %0d", edges, SDRAM_FIRST_EDGE);
      else if (edges == SDRAM_FIRST_EDGE)
        verdict = $sformatf("no record taken on edge %0d, sequencer state %0d, record %s", edges,
                            int'(dut.capture_sdram.memctl.state), waiting ? "waiting" : "not waiting");
      @(posedge dut.clk_sdram);
    end
    $display("tb_top: first capture record after the SDRAM reset: %s", verdict);
    if (armed) first_cycle_entries.push_back($sformatf("\"%s\": \"%s\"", first_cycle_key("sdram"), verdict));
  end
`endif

  // SDRAM command trace, on request
  int sdram_trace;
  initial begin
    string trace_path;
    sdram_trace = 0;
    if ($value$plusargs("sdram_trace=%s", trace_path)) sdram_trace = $fopen(trace_path, "w");
  end

  always @(posedge chip_command[23]) begin
    if (sdram_trace != 0 && !chip_command[21]) begin
      case (chip_command[20:18])
        3'b011: $fdisplay(sdram_trace, "%0t ACT bank %0d row %0d", $time, chip_command[17:16],
                          chip_command[15:4]);
        3'b100: $fdisplay(sdram_trace, "%0t WRITE bank %0d column %0d data %08h", $time,
                          chip_command[17:16], chip_command[12:4], chip_dq);
        3'b101: $fdisplay(sdram_trace, "%0t READ bank %0d column %0d", $time, chip_command[17:16],
                          chip_command[12:4]);
        default: ;
      endcase
    end
    if (sdram_trace != 0 && sdram.drive_en) $fdisplay(sdram_trace, "%0t data out %08h", $time, chip_dq);
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20000.0;
    #(limit_us * 1000.0);
    $display("tb_top: time limit of %0.0f us reached", limit_us);
    write_observed("timeout");
    $finish;
  end

  // Progress
  initial begin
    forever begin
      #(100_000.0);
      $display("tb_top: %0.0f us, link A word %0d, link B word %0d", $realtime / 1000.0, word_a, word_b);
    end
  end

endmodule
