// Link lane driver

`timescale 1ns/1ps

module tb_link #(
  parameter string NAME = "a"
) (
  output logic        clk_p,
  output logic [17:0] data_p,
  output int          word_now,
  output bit          loaded,
  output bit          done
);

  localparam real BIT_NS      = 1.0e3 / 600.0;
  localparam real START_NS    = 200.0;
  localparam int  DRIFT_WORDS = 42_857;

  logic [125:0] words [];
  int           word_count;
  int           drift_ppm;
  int           clock_ppm;
  real          bit_ns;
  real          lane_skew [18];
  int           jitter_ps [18];
  int           jitter_seed;
  int           stop_word [$];
  int           stop_words [$];
  int           step_word [$];
  real          step_ns [$];
  real          closure_ns;
  int           clock_hold;

  // Collect every integer on a line
  function automatic void integers(input string line, ref int values [$]);
    int value;
    bit in_number;
    bit negative;
    values = {};
    in_number = 0;
    negative = 0;
    value = 0;
    for (int i = 0; i <= line.len(); i++) begin
      byte c;
      c = (i < line.len()) ? line.getc(i) : 8'h20;
      if (c >= "0" && c <= "9") begin
        value = value * 10 + (c - "0");
        in_number = 1;
      end else begin
        if (in_number) values.push_back(negative ? -value : value);
        negative = !in_number && c == "-";
        in_number = 0;
        value = 0;
      end
    end
  endfunction

  function automatic string key_of(input string line);
    int first;
    first = -1;
    for (int i = 0; i < line.len(); i++)
      if (line.getc(i) == "\"") begin
        if (first < 0) first = i;
        else return line.substr(first + 1, i - 1);
      end
    return "";
  endfunction

  // Per-bit period with a triangular drift between -drift_ppm and +drift_ppm,
  // around a bit time that clock_ppm holds off nominal
  function automatic real period(input int word);
    real phase;
    phase = real'(word % DRIFT_WORDS) / DRIFT_WORDS;
    return bit_ns * (1.0 + drift_ppm * 1.0e-6 * (4.0 * (phase < 0.5 ? phase : 1.0 - phase) - 1.0));
  endfunction

  function automatic int stop_length(input int word);
    foreach (stop_word[i]) if (stop_word[i] == word) return stop_words[i];
    return 0;
  endfunction

  // Sum the delay steps made up to a word
  function automatic real moved(input int word);
    real total;
    total = 0.0;
    foreach (step_word[i]) if (step_word[i] <= word) total += step_ns[i];
    return total;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Load the events and lane words
  task automatic load(input string directory);
    int    handle;
    string line;
    int    values [$];
    int    lane_values [18];

    handle = $fopen({directory, "/link_", NAME, ".json"}, "r");
    if (handle == 0) begin
      $display("tb_link %s: cannot open %s/link_%s.json", NAME, directory, NAME);
      return;
    end
    word_count = -1;
    while ($fgets(line, handle)) begin
      string key;
      key = key_of(line);
      integers(line, values);
      if (key == "words" && values.size() == 1) word_count = values[0];
      else if (key == "drift_ppm" && values.size() == 1) drift_ppm = values[0];
      else if (key == "clock_ppm" && values.size() == 1) clock_ppm = values[0];
      else if (key == "divider_start" && values.size() == 1) clock_hold = (7 - values[0] % 7) % 7;
      else if (key == "sub_bit_skew_ps" && values.size() == 18)
        foreach (values[i]) lane_skew[i] = values[i] / 1000.0;
      else if (key == "jitter_ps" && values.size() == 18)
        foreach (values[i]) jitter_ps[i] = values[i];
      else if (key == "jitter_seed" && values.size() == 1) jitter_seed = values[0];
      else if (key == "random_edge_ps" && values.size() == 1) closure_ns = values[0] / 1000.0;
      else if (key == "step_word" && values.size() == 2) begin
        step_word.push_back(values[0]);
        step_ns.push_back(values[1] / 1000.0);
      end
      else if (key == "word" && values.size() == 2) begin
        stop_word.push_back(values[0]);
        stop_words.push_back(values[1]);
      end
    end
    $fclose(handle);
    bit_ns = BIT_NS / (1.0 + clock_ppm * 1.0e-6);
    if (word_count < 0) begin
      $display("tb_link %s: no word count in the events file", NAME);
      return;
    end

    words = new[word_count];
    handle = $fopen({directory, "/link_", NAME, ".txt"}, "r");
    if (handle == 0) begin
      $display("tb_link %s: cannot open %s/link_%s.txt", NAME, directory, NAME);
      return;
    end
    for (int word = 0; word < word_count; word++) begin
      for (int lane = 0; lane < 18; lane++) begin
        if ($fscanf(handle, "%h", lane_values[lane]) != 1) begin
          $display("tb_link %s: lane file ends at word %0d of %0d", NAME, word, word_count);
          $fclose(handle);
          return;
        end
        words[word][7 * lane +: 7] = lane_values[lane][6:0];
      end
    end
    $fclose(handle);
    loaded = 1;
    $display("tb_link %s: %0d words, drift %0d ppm, clock %0d ppm, bit %0.6f ns, %0d clock stops, clock held %0d bits",
             NAME, word_count, drift_ppm, clock_ppm, bit_ns, stop_word.size(), clock_hold);
    foreach (jitter_ps[i])
      if (jitter_ps[i] != 0) $display("tb_link %s: lane %0d edge jitter %0d ps rms, seed %0d", NAME, i, jitter_ps[i], jitter_seed);
    if (closure_ns != 0.2) $display("tb_link %s: random level %0.0f ps on either side of each data edge", NAME, closure_ns * 1000.0);
    foreach (step_word[i])
      $display("tb_link %s: every lane's delay steps by %0.0f ps at word %0d", NAME, step_ns[i] * 1000.0, step_word[i]);
  endtask

  // Random timing error of one data edge, Gaussian with the lane's sigma and
  // cut at four sigma, so that the middle of the eye stays free of errors
  function automatic real edge_jitter(input int lane, inout int seed);
    int draw;
    if (jitter_ps[lane] == 0) return 0.0;
    draw = $dist_normal(seed, 0, jitter_ps[lane]);
    if (draw > 4 * jitter_ps[lane]) draw = 4 * jitter_ps[lane];
    if (draw < -4 * jitter_ps[lane]) draw = -4 * jitter_ps[lane];
    return draw / 1000.0;
  endfunction

  // Serialize one lane, bit 0 first, with random bits around each transition
  task automatic run_lane(input int lane);
    real t;
    bit  value;
    bit  next;
    int  seed;
    t = START_NS;
    seed = jitter_seed * 18 + lane + 1;
    value = 0;
    for (int word = 0; word < word_count; word++) begin
      t += stop_length(word) * 7 * BIT_NS;
      for (int b = 0; b < 7; b++) begin
        real edge_time;
        next = words[word][7 * lane + b];
        edge_time = t + lane_skew[lane] + moved(word);
        if (next != value) begin
          edge_time += edge_jitter(lane, seed);
          wait_until(edge_time - closure_ns);
          data_p[lane] = 1'($urandom);
          wait_until(edge_time);
          data_p[lane] = 1'($urandom);
          wait_until(edge_time + closure_ns);
          data_p[lane] = next;
          value = next;
        end
        t += period(word);
      end
    end
  endtask

  // Forwarded clock, its edges in the middle of each bit. Holding it for the
  // first few bits sets the phase at which the receiver's CLKDIVF starts, the
  // same as the model's clkdivf_start plusarg at that divider count.
  task automatic run_clock();
    real t;
    t = START_NS;
    for (int word = 0; word < word_count; word++) begin
      t += stop_length(word) * 7 * BIT_NS;
      word_now = word;
      for (int b = 0; b < 7; b++) begin
        wait_until(t + period(word) / 2.0);
        if (word > 0 || b >= clock_hold) clk_p = ~clk_p;
        t += period(word);
      end
    end
    word_now = word_count;
    done = 1;
  endtask

  initial begin
    string directory;
    clk_p = 0;
    data_p = '0;
    word_now = 0;
    loaded = 0;
    done = 0;
    drift_ppm = 0;
    clock_ppm = 0;
    clock_hold = 0;
    closure_ns = 0.2;
    bit_ns = BIT_NS;
    foreach (lane_skew[i]) lane_skew[i] = 0.0;
    foreach (jitter_ps[i]) jitter_ps[i] = 0;
    jitter_seed = 1;
    if (!$value$plusargs("case_dir=%s", directory)) directory = ".";
    load(directory);
    if (!loaded) begin
      done = 1;
    end else begin
      for (int i = 0; i < 18; i++) begin
        automatic int lane = i;
        fork
          run_lane(lane);
        join_none
      end
      run_clock();
    end
  end

endmodule
