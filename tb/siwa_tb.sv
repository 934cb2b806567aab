// Siwa-PVF top-level testbench

`timescale 1ns / 1ps

module siwa_tb;

  // Table sizes and limits
  localparam int MaxLines = 16384;
  localparam int MaxWords = 16384;
  localparam int MaxEvents = 1024;
  localparam int MaxResets = 64;
  localparam int Streams = 5;
  localparam int LatencyLimit = 832;
  localparam int SlotCycles = 576;
  localparam int FirstOutputEdge = 8;
  // Words may still leave for 8 edges after a reset starts. They are credited one
  // edge later at the receiver, so the ninth edge is the first that must be clean.
  localparam int ResetOutputEdges = 9;
  localparam int DrainEdges = 64;
  localparam int WatchdogEdges = 1500;
  localparam int ErrorLimit = 20;

  // Pins
  logic clk = 1'b0;
  logic rst_n;
  logic bx0;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [3:0] trk_valid;
  logic [3:0] trk_last;
  logic [3:0][95:0] trk_data;
  wire [3:0] asc_valid;
  wire [3:0] asc_last;
  wire [3:0][35:0] asc_data;
  wire vtx_valid;
  wire vtx_last;
  wire [63:0] vtx_data;

  siwa_pvf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bx0        (bx0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .trk0_valid (trk_valid[0]),
    .trk0_last  (trk_last[0]),
    .trk0_data  (trk_data[0]),
    .trk1_valid (trk_valid[1]),
    .trk1_last  (trk_last[1]),
    .trk1_data  (trk_data[1]),
    .trk2_valid (trk_valid[2]),
    .trk2_last  (trk_last[2]),
    .trk2_data  (trk_data[2]),
    .trk3_valid (trk_valid[3]),
    .trk3_last  (trk_last[3]),
    .trk3_data  (trk_data[3]),
    .asc0_valid (asc_valid[0]),
    .asc0_last  (asc_last[0]),
    .asc0_data  (asc_data[0]),
    .asc1_valid (asc_valid[1]),
    .asc1_last  (asc_last[1]),
    .asc1_data  (asc_data[1]),
    .asc2_valid (asc_valid[2]),
    .asc2_last  (asc_last[2]),
    .asc2_data  (asc_data[2]),
    .asc3_valid (asc_valid[3]),
    .asc3_last  (asc_last[3]),
    .asc3_data  (asc_data[3]),
    .vtx_valid  (vtx_valid),
    .vtx_last   (vtx_last),
    .vtx_data   (vtx_data)
  );

  // Case files
  logic [399:0] stimulus [MaxLines];
  logic [31:0] counts [8];
  logic [63:0] expected [Streams * MaxWords];
  logic [31:0] event_edge [MaxEvents];
  logic [191:0] reset_record [MaxResets];

  string test_name;
  string case_dir;
  string revision;
  string case_path;
  real period_ns;

  int lines;
  int event_total;
  int reset_total;
  int word_total [Streams];
  int first_release;
  int reset_edge [MaxResets];
  int reset_index [MaxResets][Streams];

  // Checker state
  int edge_count = 0;
  int segment = 0;
  int word_index [Streams];
  int vertex_run = 0;
  int errors = 0;
  int measured = 0;
  int worst_latency = 0;
  int first_done_edge = 0;
  int last_done_edge = 0;
  int drain_start = -1;
  bit started = 1'b0;
  bit finished = 1'b0;

  function automatic string stream_name(int stream);
    return (stream == 0) ? "vtx" : $sformatf("asc%0d", stream - 1);
  endfunction

  function automatic int segment_end(int stream);
    return (segment < reset_total) ? reset_index[segment][stream] : word_total[stream];
  endfunction

  function automatic bit stream_complete();
    for (int stream = 0; stream < Streams; stream++)
      if (word_index[stream] < word_total[stream])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("siwa_tb: %s ends at edge %0d", test_name, edge_count);
    for (int stream = 0; stream < Streams; stream++)
      $display("siwa_tb:   %s %0d of %0d words", stream_name(stream), word_index[stream], word_total[stream]);

    if (measured > 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > LatencyLimit)
        $display("siwa_tb: ERROR worst latency %0d cycles exceeds %0d", worst_latency, LatencyLimit);
    end else begin
      $display("siwa_tb: no event came out whole, so no latency was measured");
    end

    if ((test_name == "workload" || test_name == "latency") && measured >= 2) begin
      automatic int spacing = (last_done_edge - first_done_edge + measured - 2) / (measured - 1);
      $display("FIGURE cycles_per_event %0d", spacing);
      if (test_name == "workload" && spacing > SlotCycles) begin
        $display("siwa_tb: ERROR %0d cycles per event exceeds %0d", spacing, SlotCycles);
        errors++;
      end
    end else if (test_name == "workload") begin
      $display("siwa_tb: ERROR the workload run measured %0d events, too few for a throughput figure", measured);
      errors++;
    end

    if (errors == 0 && worst_latency <= LatencyLimit) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("siwa_tb: %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "siwa_tb: %s failed", test_name);
    end
  endtask

  task automatic report(string message);
    if (finished)
      return;
    errors++;
    $display("siwa_tb: ERROR edge %0d: %s", edge_count, message);
    if (errors >= ErrorLimit) begin
      $display("siwa_tb: stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic setup_fail(string message);
    $display("siwa_tb: ERROR %s", message);
    $display("BENCH FAIL");
    $fatal(1, "siwa_tb: %s", message);
  endtask

  task automatic check_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      setup_fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // Drive one stimulus line
  task automatic apply_line(int line);
    logic [399:0] word;
    word = (line < lines) ? stimulus[line] : 400'b0;
    if (line >= lines)
      word[393] = 1'b1;
    rst_n = word[393];
    bx0 = word[392];
    for (int stream = 0; stream < 4; stream++) begin
      trk_valid[stream] = word[98 * stream + 97];
      trk_last[stream] = word[98 * stream + 96];
      trk_data[stream] = word[98 * stream +: 96];
    end
  endtask

  // Load the case
  task automatic load_case();
    string path;

    path = {case_path, "/stim.hex"};
    check_file(path);
    path = {case_path, "/", revision, "/counts.hex"};
    check_file(path);
    $readmemh(path, counts, 0, 7);
    if ($isunknown(counts[0]) || $isunknown(counts[7]))
      setup_fail($sformatf("%s is not eight words", path));

    lines = counts[0];
    word_total[0] = counts[1];
    for (int stream = 0; stream < 4; stream++)
      word_total[stream + 1] = counts[stream + 2];
    event_total = counts[6];
    reset_total = counts[7];

    if (lines < 1 || lines > MaxLines)
      setup_fail($sformatf("%0d stimulus lines, the bench holds 1 to %0d", lines, MaxLines));
    if (event_total > MaxEvents || reset_total > MaxResets)
      setup_fail($sformatf("%0d events and %0d resets exceed the bench's tables", event_total, reset_total));
    for (int stream = 0; stream < Streams; stream++)
      if (word_total[stream] > MaxWords)
        setup_fail($sformatf("%0d %s words exceed the bench's table", word_total[stream], stream_name(stream)));
    if (word_total[0] != 8 * event_total)
      setup_fail($sformatf("%0d vertex words for %0d events", word_total[0], event_total));

    $readmemh({case_path, "/stim.hex"}, stimulus, 0, lines - 1);

    // Load the expected words
    for (int stream = 0; stream < Streams; stream++) begin
      path = {case_path, "/", revision, "/", (stream == 0) ? "vtx" : $sformatf("asc%0d", stream - 1), ".hex"};
      check_file(path);
      if (word_total[stream] > 0)
        $readmemh(path, expected, stream * MaxWords, stream * MaxWords + word_total[stream] - 1);
    end

    path = {case_path, "/", revision, "/events.hex"};
    check_file(path);
    if (event_total > 0)
      $readmemh(path, event_edge, 0, event_total - 1);

    path = {case_path, "/", revision, "/resets.hex"};
    if (reset_total > 0) begin
      check_file(path);
      $readmemh(path, reset_record, 0, reset_total - 1);
    end

    // Check that every table came in whole
    for (int line = 0; line < lines; line++)
      if ($isunknown(stimulus[line]))
        setup_fail($sformatf("stim.hex line %0d is missing or not hex", line));
    for (int stream = 0; stream < Streams; stream++)
      for (int index = 0; index < word_total[stream]; index++)
        if ($isunknown(expected[stream * MaxWords + index]))
          setup_fail($sformatf("%s.hex word %0d is missing or not hex", stream_name(stream), index));
    for (int index = 0; index < event_total; index++)
      if ($isunknown(event_edge[index]))
        setup_fail($sformatf("events.hex line %0d is missing or not hex", index));

    // Find the end of the first reset
    first_release = -1;
    for (int line = 0; line < lines && first_release < 0; line++)
      if (stimulus[line][393])
        first_release = line;
    if (first_release < 1)
      setup_fail("stim.hex does not begin with a reset");

    // Unpack the later resets
    for (int index = 0; index < reset_total; index++) begin
      if ($isunknown(reset_record[index]))
        setup_fail($sformatf("resets.hex line %0d is missing or not hex", index));
      reset_edge[index] = reset_record[index][191:160];
      for (int stream = 0; stream < Streams; stream++)
        reset_index[index][stream] = reset_record[index][159 - 32 * stream -: 32];
      if (reset_edge[index] <= first_release || reset_edge[index] >= lines
          || stimulus[reset_edge[index]][393] || !stimulus[reset_edge[index] - 1][393])
        setup_fail($sformatf("reset %0d at edge %0d does not match stim.hex", index, reset_edge[index]));
    end
  endtask

  // Check one word against its stream
  task automatic take_word(int stream, logic [63:0] word, logic last);
    int index;
    int limit;
    string name;

    index = word_index[stream];
    limit = segment_end(stream);
    name = stream_name(stream);

    if (index >= limit) begin
      report($sformatf("%s word %0h after the last expected word %0d of its part", name, word, limit));
      return;
    end

    word_index[stream] = index + 1;
    if ($isunknown(word)) begin
      report($sformatf("%s word %0d is %0h, with unknown bits", name, index, word));
      return;
    end
    if (word !== expected[stream * MaxWords + index]) begin
      report($sformatf("%s word %0d is %0h, expected %0h", name, index, word,
                       expected[stream * MaxWords + index]));
      return;
    end

    if (stream != 0)
      return;

    if (last !== ((index % 8) == 7)) begin
      report($sformatf("vtx_last is %b on vertex word %0d", last, index));
      return;
    end

    // Measure latency at the eighth word
    if ((index % 8) == 7) begin
      automatic int number = index / 8;
      automatic int latency = edge_count - event_edge[number];
      if (measured == 0)
        first_done_edge = edge_count;
      last_done_edge = edge_count;
      measured++;
      if (latency > worst_latency)
        worst_latency = latency;
      $display("siwa_tb: %s event %0d of %0d out at edge %0d, latency %0d", test_name, number + 1,
               event_total, edge_count, latency);
      if (latency > LatencyLimit)
        report($sformatf("event %0d latency %0d exceeds %0d", number, latency, LatencyLimit));
    end
  endtask

  // Move to the words after a later reset
  task automatic next_segment();
    for (int stream = 0; stream < Streams; stream++) begin
      $display("siwa_tb: reset %0d: %s kept %0d of %0d words from before it", segment + 1,
               stream_name(stream), word_index[stream] - (segment > 0 ? reset_index[segment - 1][stream] : 0),
               reset_index[segment][stream] - (segment > 0 ? reset_index[segment - 1][stream] : 0));
      word_index[stream] = reset_index[segment][stream];
    end
    vertex_run = 0;
    segment++;
  endtask

  // Check the outputs sampled at one edge
  task automatic check_outputs();
    bit reset_window;

    while (segment < reset_total && edge_count >= reset_edge[segment] + ResetOutputEdges)
      next_segment();

    if (edge_count < first_release + FirstOutputEdge)
      return;

    reset_window = (segment < reset_total) && (edge_count > reset_edge[segment]);

    if ($isunknown({vtx_valid, vtx_last, asc_valid, asc_last})) begin
      report($sformatf("unknown valid or last: vtx %b %b, asc %b %b", vtx_valid, vtx_last, asc_valid, asc_last));
      return;
    end

    // Association streams
    for (int stream = 0; stream < 4; stream++) begin
      if (asc_last[stream] && !asc_valid[stream])
        report($sformatf("asc%0d_last without asc%0d_valid", stream, stream));
      if (asc_valid[stream])
        take_word(stream + 1, {27'b0, asc_last[stream], asc_data[stream]}, asc_last[stream]);
    end

    // Vertex stream
    if (vtx_last && !vtx_valid)
      report("vtx_last without vtx_valid");

    if (!vtx_valid) begin
      if (vertex_run != 0 && !reset_window)
        report($sformatf("vertex group broken after %0d words", vertex_run));
      vertex_run = 0;
      return;
    end

    vertex_run++;
    if (vtx_last && vertex_run != 8)
      report($sformatf("vtx_last on word %0d of a group", vertex_run));
    if (!vtx_last && vertex_run == 8)
      report("eighth vertex word without vtx_last");
    if (vtx_last || vertex_run >= 8)
      vertex_run = 0;
    take_word(0, vtx_data, vtx_last);
  endtask

  // Set up and start the clock
  initial begin
    scan_en = 1'b0;
    scan_in = 8'b0;
    for (int stream = 0; stream < Streams; stream++)
      word_index[stream] = 0;

    if (!$value$plusargs("test=%s", test_name))
      setup_fail("no +test=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7797;
      $display("siwa_tb: no +period_ns given, using %0.4f ns", period_ns);
    end
    if (period_ns <= 0.0)
      setup_fail("+period_ns must be positive");
`ifdef SIWA_PROMPT_SUM
    revision = "final";
`else
    revision = "base";
`endif
    case_path = {case_dir, "/", test_name};

    load_case();
    $display("siwa_tb: run %s, %s revision, clock %0.4f ns", test_name, revision, period_ns);
    $display("siwa_tb: %0d stimulus lines, %0d events, %0d later resets, first edge out of reset %0d",
             lines, event_total, reset_total, first_release);

    apply_line(0);
    started = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Sample outputs and drive the next line between edges. A word launched at edge
  // m is credited to edge m + 1, where a receiving register would take it.
  always @(negedge clk) begin
    if (started && !finished) begin
      check_outputs();
      apply_line(edge_count);

      if (edge_count == lines)
        $display("siwa_tb: %s stimulus done at edge %0d, %0d of %0d events out", test_name, edge_count,
                 word_index[0] / 8, event_total);

      if (drain_start < 0 && edge_count >= lines && segment == reset_total && stream_complete())
        drain_start = edge_count;
      if (drain_start >= 0 && edge_count >= drain_start + DrainEdges)
        finish_run();

      if (edge_count >= lines + WatchdogEdges) begin
        for (int stream = 0; stream < Streams; stream++)
          if (word_index[stream] < word_total[stream])
            $display("siwa_tb: ERROR %s stopped at word %0d of %0d", stream_name(stream), word_index[stream],
                     word_total[stream]);
        errors++;
        $display("siwa_tb: ERROR watchdog fired at edge %0d", edge_count);
        finish_run();
      end
    end
  end

endmodule
