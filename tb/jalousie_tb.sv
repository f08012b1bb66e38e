// Self-checking top-level testbench of jalousie, driven by the model's case files
`timescale 1ns/1ps

module jalousie_tb;

  localparam int BINS = 256;
  localparam int LINES_MAX = 131072;
  localparam int SEGMENTS_MAX = 128;
  localparam int RAMPS_MAX = 2048;
  localparam int RESET_EDGES = 5;
  localparam int LATENCY_LIMIT = 32;
  localparam real RAMP_CYCLES_LIMIT = 256.0;
  localparam int IDLE_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 400;
  localparam int ERROR_LIMIT = 40;
  localparam int MISMATCHES_SHOWN = 12;
  localparam int RAMP_REPORTS_SHOWN = 40;

  typedef enum logic [2:0] {
    PHASE_PAUSE,
    PHASE_RESET,
    PHASE_RELEASE,
    PHASE_RUN,
    PHASE_DONE
  } phase_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [31:0] m_axis_tuser;

  jalousie dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // Clock
  real period_ns = 7.27;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.27;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run settings
  string test_name = "";
  string run_label = "";
  int seed = 1;
  bit workload = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // Traffic profile
  int in_gap_percent = 0;
  int in_gap_longest = 1;
  int out_stall_percent = 0;
  int out_stall_longest = 1;
  int long_stall_beat = -1;
  int long_stall_cycles = 0;
  bit random_traffic = 1'b0;
  int traffic_left = 0;

  // Case files
  logic [131:0] stimulus_lines [LINES_MAX];
  logic [163:0] expected_lines [LINES_MAX];
  int stimulus_end = 0;
  int expected_end = 0;
  int stimulus_beats = 0;
  int expected_beats = 0;
  int segment_count = 0;
  int expected_start [SEGMENTS_MAX];
  int expected_stop [SEGMENTS_MAX];

  // Reset history, counted in sampled edges
  longint edge_count = 0;
  longint edge_limit = 0;
  int low_run = 0;
  int high_run = 0;
  longint reset_edge = 0;
  bit reset_seen = 1'b0;
  bit judged = 1'b0;
  bit released_once = 1'b0;
  bit loaded = 1'b0;

  // Source
  phase_t phase = PHASE_RESET;
  bit reset_by_marker = 1'b0;
  int reset_edges = RESET_EDGES;
  int pause_left = 0;
  int stimulus_index = 0;
  bit holding = 1'b0;
  bit first_beat_pending = 1'b0;
  longint release_edge = 0;
  int gap_left = 0;
  int beats_in = 0;
  int beats_lost = 0;
  int resets_applied = 0;

  // Output stall of a marker reset, as the first and last edges that sample m_axis_tready low
  longint stall_first_edge = 0;
  longint stall_last_edge = -1;

  // Input ramp framing
  bit ramp_open = 1'b0;
  int ramp_beats = 0;
  int in_ramps = 0;
  longint in_ramp_last_edge [RAMPS_MAX];
  bit in_ramp_good [RAMPS_MAX];

  // Sink
  int sink_segment = 0;
  int expected_index = 0;
  int out_beats = 0;
  int beats_out = 0;
  int beats_skipped = 0;
  int mismatched_beats = 0;
  int ramp_mismatches = 0;
  int ramp_reports = 0;
  logic [2:0] ramp_fields = 3'b000;
  bit hold_pending = 1'b0;
  bit hold_reported = 1'b0;
  logic [127:0] held_tdata = '0;
  logic held_tlast = 1'b0;
  logic [31:0] held_tuser = '0;
  int stall_left = 0;
  bit long_stall_done = 1'b0;

  // Throughput and latency
  longint ramp_first_edge = 0;
  longint interval_sum = 0;
  int interval_count = 0;
  int latency_max = -1;
  int latency_count = 0;
  longint ready_low_edge = -1;
  longint previous_last_edge = -1;
  int bounded_max = -1;
  int bounded_count = 0;

  // Verdict
  int errors = 0;
  bit draining = 1'b0;
  int drain_left = 0;
  int idle_cycles = 0;
  bit finished = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic int unsigned name_hash(string text);
    int unsigned hash = 32'h811c_9dc5;
    for (int index = 0; index < text.len(); index++)
      hash = (hash ^ text[index]) * 32'h0100_0193;
    return hash;
  endfunction

  task automatic report_error(string text);
    if (finished)
      return;
    errors++;
    $display("ERROR %s edge %0d: %s", run_label, edge_count, text);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR %s: stopped after %0d errors", run_label, errors);
      finish_run();
    end
  endtask

  // Traffic per run
  task automatic pick_random_traffic();
    int unsigned levels [4] = '{0, 5, 25, 60};
    in_gap_percent = levels[next_random() % 4];
    in_gap_longest = 1 + next_random() % 12;
    out_stall_percent = levels[next_random() % 4];
    out_stall_longest = 1 + next_random() % ((next_random() % 4 == 0) ? 60 : 12);
    traffic_left = 128 + next_random() % 512;
  endtask

  task automatic set_profile();
    case (test_name)
      "workload", "reset", "config", "quadrants", "edges", "hold_workload", "hold_config", "hold_reset": begin
        in_gap_percent = 0;
        out_stall_percent = 0;
      end
      "stalls": begin
        out_stall_percent = 8;
        out_stall_longest = 12;
        long_stall_beat = 300;
        long_stall_cycles = 900;
      end
      "startup", "relearn": begin
        in_gap_percent = 20;
        in_gap_longest = 6;
      end
      "lengths", "hold_relearn": begin
        in_gap_percent = 10;
        in_gap_longest = 3;
        out_stall_percent = 10;
        out_stall_longest = 3;
      end
      "random", "hold_random": begin
        random_traffic = 1'b1;
        pick_random_traffic();
      end
      default:
        $display("NOTE %s: no traffic profile for this test, full rate on both streams", run_label);
    endcase
  endtask

  // Case files
  task automatic load_cases();
    string folder;
    string stimulus_file;
    string expected_file;
    int file;
    int markers;
    folder = {"tests/cases/", test_name};
    stimulus_file = {folder, "/stimulus.hex"};
    expected_file = {folder, "/expected.hex"};
    for (int index = 0; index < LINES_MAX; index++) begin
      stimulus_lines[index] = '0;
      expected_lines[index] = '0;
    end

    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", stimulus_file));
      finish_run();
      return;
    end
    $fclose(file);
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", expected_file));
      finish_run();
      return;
    end
    $fclose(file);
    $readmemh(stimulus_file, stimulus_lines);
    $readmemh(expected_file, expected_lines);

    // Stimulus markers
    stimulus_end = -1;
    markers = 0;
    for (int index = 0; index < LINES_MAX && stimulus_end < 0; index++) begin
      if (stimulus_lines[index][131] && stimulus_lines[index][130])
        report_error($sformatf("%s line %0d is both a reset and an end marker", stimulus_file, index));
      if (stimulus_lines[index][130]) begin
        stimulus_end = index;
      end else if (stimulus_lines[index][131]) begin
        markers++;
        if (stimulus_lines[index][15:0] == '0)
          report_error($sformatf("%s line %0d is a reset marker of zero edges", stimulus_file, index));
        if (stimulus_lines[index][47:32] > stimulus_lines[index][31:16])
          report_error($sformatf("%s line %0d is a reset marker whose stall is longer than its idle cycles", stimulus_file, index));
        if (stimulus_lines[index][129:64] != '0)
          report_error($sformatf("%s line %0d is a reset marker with bits above 63 set", stimulus_file, index));
      end else begin
        stimulus_beats++;
      end
    end
    if (stimulus_end < 0) begin
      report_error($sformatf("%s has no end marker in its first %0d lines", stimulus_file, LINES_MAX));
      finish_run();
      return;
    end

    // Expected segments
    expected_end = -1;
    segment_count = 0;
    expected_start[0] = 0;
    for (int index = 0; index < LINES_MAX && expected_end < 0; index++) begin
      if (expected_lines[index][161])
        report_error($sformatf("%s line %0d has bit 161 set", expected_file, index));
      if (expected_lines[index][163] && expected_lines[index][162])
        report_error($sformatf("%s line %0d is both a segment and an end marker", expected_file, index));
      if (expected_lines[index][163] || expected_lines[index][162]) begin
        if (segment_count >= SEGMENTS_MAX - 1) begin
          report_error($sformatf("%s holds more than %0d segments", expected_file, SEGMENTS_MAX));
          finish_run();
          return;
        end
        expected_stop[segment_count] = index;
        segment_count++;
        expected_start[segment_count] = index + 1;
        if (expected_lines[index][162])
          expected_end = index;
      end else begin
        expected_beats++;
      end
    end
    if (expected_end < 0) begin
      report_error($sformatf("%s has no end marker in its first %0d lines", expected_file, LINES_MAX));
      finish_run();
      return;
    end
    if (segment_count != markers + 1) begin
      report_error($sformatf("%s has %0d segments but %s has %0d reset markers", expected_file, segment_count, stimulus_file, markers));
      finish_run();
      return;
    end

    edge_limit = 20 * longint'(stimulus_end + expected_end) + 20000;
    $display("%s: %0d input beats and %0d expected output beats in %0d segments", run_label, stimulus_beats, expected_beats, segment_count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_label = $sformatf("test=%s seed=%0d", test_name, seed);
    workload = (test_name == "workload" || test_name == "hold_workload");
    random_state = name_hash(test_name) ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    set_profile();
    load_cases();
    loaded = !finished;
  end

  // Reset control
  task automatic start_reset(bit by_marker);
    rst_n <= 1'b0;
    phase = PHASE_RESET;
    reset_by_marker = by_marker;
    holding = 1'b0;
    first_beat_pending = 1'b0;
    gap_left = 0;
    idle_cycles = 0;
    resets_applied++;
  endtask

  task automatic step_reset();
    if (phase == PHASE_PAUSE) begin
      pause_left--;
      if (pause_left == 0)
        start_reset(1'b1);
    end else if (phase == PHASE_RESET && low_run >= reset_edges) begin
      rst_n <= 1'b1;
      phase = PHASE_RELEASE;
    end else if (phase == PHASE_RELEASE && high_run == 1) begin
      phase = PHASE_RUN;
      release_edge = edge_count;
      released_once = 1'b1;
      first_beat_pending = 1'b1;
      idle_cycles = 0;
    end
  endtask

  // Port values while the block is in reset
  // The block's logic is reset from E0+1 to E1, and no port takes part in a transfer while it is, so its outputs
  // are 0 at the edges from E0+1 to E1+1. With a one-edge reset E1 is E0+1.
  function automatic bit in_reset_window();
    return reset_seen && edge_count >= reset_edge + 1 && (low_run > 0 || high_run <= 2);
  endfunction

  task automatic check_reset_outputs();
    if (!in_reset_window())
      return;
    if (s_axis_tready)
      report_error($sformatf("s_axis_tready is high %s", reset_position()));
    if (m_axis_tvalid)
      report_error($sformatf("m_axis_tvalid is high %s", reset_position()));
    if (m_axis_tlast)
      report_error($sformatf("m_axis_tlast is high %s", reset_position()));
    if (m_axis_tuser != '0)
      report_error($sformatf("m_axis_tuser is %08h %s", m_axis_tuser, reset_position()));
  endtask

  function automatic string reset_position();
    if (low_run > 0)
      return $sformatf("at E0+%0d of reset %0d", edge_count - reset_edge, resets_applied);
    return $sformatf("at E1+%0d of reset %0d, of length %0d", high_run - 1, resets_applied, reset_edges);
  endfunction

  // Segment change for the sink and the input framing
  task automatic next_segment();
    int left;
    string waiting;
    left = expected_stop[sink_segment] - expected_index;
    waiting = (m_axis_tvalid && !m_axis_tready) ? $sformatf(", beat %0d waiting", out_beats) : "";
    $display("%s: reset %0d cut segment %0d after %0d output beats%s, %0d expected beats skipped", run_label, resets_applied, sink_segment, out_beats, waiting, left);
    beats_skipped += left;
    if (ramp_mismatches > 0)
      report_ramp(out_beats / BINS);
    sink_segment++;
    expected_index = expected_start[sink_segment];
    out_beats = 0;
    ramp_mismatches = 0;
    ramp_fields = 3'b000;
    ramp_open = 1'b0;
    ramp_beats = 0;
    in_ramps = 0;
    previous_last_edge = -1;
  endtask

  // Input stream
  task automatic frame_input(logic tuser, logic tlast);
    if (tuser) begin
      if (ramp_open)
        close_ramp(1'b0);
      return;
    end
    if (!ramp_open) begin
      ramp_open = 1'b1;
      ramp_beats = 0;
    end
    ramp_beats++;
    if (tlast)
      close_ramp(ramp_beats == BINS);
  endtask

  task automatic close_ramp(bit good);
    if (in_ramps >= RAMPS_MAX) begin
      report_error($sformatf("more than %0d ramps in one segment", RAMPS_MAX));
      return;
    end
    in_ramp_last_edge[in_ramps] = edge_count;
    in_ramp_good[in_ramps] = good;
    in_ramps++;
    ramp_open = 1'b0;
  endtask

  task automatic track_input();
    if (!(s_axis_tvalid && s_axis_tready))
      return;
    idle_cycles = 0;
    if (!holding) begin
      beats_lost++;
      return;
    end
    if (first_beat_pending) begin
      if (edge_count != release_edge + 2)
        report_error($sformatf("first input beat after reset %0d was accepted at E1+%0d, not at E1+2", resets_applied, edge_count - release_edge));
      first_beat_pending = 1'b0;
    end
    frame_input(s_axis_tuser, s_axis_tlast);
    beats_in++;
    stimulus_index++;
    holding = 1'b0;
  endtask

  task automatic take_next_line();
    logic [131:0] line;
    line = stimulus_lines[stimulus_index];
    if (line[131]) begin
      stimulus_index++;
      reset_edges = int'(line[15:0]);
      pause_left = int'(line[31:16]);

      // E0 falls pause_left + 1 edges after this one
      stall_first_edge = edge_count + 1 + pause_left - longint'(line[47:32]);
      stall_last_edge = edge_count + pause_left + longint'(line[63:48]);
      if (pause_left == 0) begin
        start_reset(1'b1);
      end else begin
        phase = PHASE_PAUSE;
        gap_left = 0;
      end
    end else if (line[130]) begin
      phase = PHASE_DONE;
      first_beat_pending = 1'b0;
    end
  endtask

  task automatic drive_input();
    logic [131:0] line;
    if (phase == PHASE_RUN && !holding)
      take_next_line();
    if (phase == PHASE_RUN && !holding) begin
      if (first_beat_pending)
        holding = 1'b1;
      else if (gap_left > 0)
        gap_left--;
      else if (chance(in_gap_percent))
        gap_left = next_random() % in_gap_longest;
      else
        holding = 1'b1;
    end

    if (first_beat_pending && edge_count == release_edge + 2) begin
      report_error($sformatf("first input beat after reset %0d, offered from E1, was not accepted at E1+2", resets_applied));
      first_beat_pending = 1'b0;
    end

    if (holding) begin
      line = stimulus_lines[stimulus_index];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= line[127:0];
      s_axis_tlast <= line[128];
      s_axis_tuser <= line[129];
    end else if (reset_by_marker && (phase == PHASE_RESET || phase == PHASE_RELEASE)) begin
      // Throw-away beats keep the input busy through reset, and one taken at E0 must be lost
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= random_word();
      s_axis_tlast <= 1'b0;
      s_axis_tuser <= 1'b0;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= random_word();
      s_axis_tlast <= next_random() % 2 == 1;
      s_axis_tuser <= next_random() % 2 == 1;
    end
  endtask

  // Output stream
  task automatic check_output_hold();
    if (hold_pending && !in_reset_window() && !hold_reported) begin
      if (!m_axis_tvalid) begin
        report_error($sformatf("m_axis_tvalid fell while output beat %0d of segment %0d waited for m_axis_tready", out_beats, sink_segment));
        hold_reported = 1'b1;
      end else if (m_axis_tdata != held_tdata || m_axis_tlast != held_tlast || m_axis_tuser != held_tuser) begin
        report_error($sformatf("output beat %0d of segment %0d changed while it waited for m_axis_tready", out_beats, sink_segment));
        hold_reported = 1'b1;
      end
    end
    if (!m_axis_tvalid || m_axis_tready)
      hold_reported = 1'b0;
    hold_pending = judged && m_axis_tvalid && !m_axis_tready;
    held_tdata = m_axis_tdata;
    held_tlast = m_axis_tlast;
    held_tuser = m_axis_tuser;
  endtask

  task automatic show_mismatch(logic [163:0] want);
    $display("MISMATCH %s segment %0d beat %0d (ramp %0d bin %0d):", run_label, sink_segment, out_beats, out_beats / BINS, out_beats % BINS);
    if (m_axis_tlast != want[160])
      $display("  tlast expected %0d got %0d", want[160], m_axis_tlast);
    if (m_axis_tuser != want[159:128])
      $display("  tuser expected %08h (floor %0d, flags %04b) got %08h (floor %0d, flags %04b)",
               want[159:128], want[157:136], want[131:128], m_axis_tuser, m_axis_tuser[29:8], m_axis_tuser[3:0]);
    for (int channel = 0; channel < 4; channel++) begin
      if (m_axis_tdata[32 * channel +: 32] != want[32 * channel +: 32])
        $display("  channel %0d I expected %0d got %0d, Q expected %0d got %0d", channel,
                 $signed(want[32 * channel +: 16]), $signed(m_axis_tdata[32 * channel +: 16]),
                 $signed(want[32 * channel + 16 +: 16]), $signed(m_axis_tdata[32 * channel + 16 +: 16]));
    end
  endtask

  task automatic report_ramp(int ramp);
    string fields;
    fields = {ramp_fields[0] ? " tdata" : "", ramp_fields[1] ? " tlast" : "", ramp_fields[2] ? " tuser" : ""};
    if (ramp_reports < RAMP_REPORTS_SHOWN)
      $display("MISMATCH %s segment %0d ramp %0d: %0d beats differ in%s", run_label, sink_segment, ramp, ramp_mismatches, fields);
    ramp_reports++;
  endtask

  task automatic take_output_beat();
    logic [163:0] want;
    bit differs;
    int ramp;
    idle_cycles = 0;
    ramp = out_beats / BINS;

    // Stream rules
    if (m_axis_tlast != (out_beats % BINS == BINS - 1))
      report_error($sformatf("m_axis_tlast is %0d on output beat %0d of segment %0d", m_axis_tlast, out_beats, sink_segment));
    if (!m_axis_tlast && m_axis_tuser != '0)
      report_error($sformatf("m_axis_tuser is %08h on output beat %0d of segment %0d without tlast", m_axis_tuser, out_beats, sink_segment));

    // Throughput and latency
    if (out_beats % BINS == 0) begin
      if (ramp > 0) begin
        interval_sum += edge_count - ramp_first_edge;
        interval_count++;
      end
      ramp_first_edge = edge_count;
      if (ramp < in_ramps && in_ramp_good[ramp]) begin
        int latency;
        bit bounded;
        latency = int'(edge_count - in_ramp_last_edge[ramp]);
        if (latency > latency_max)
          latency_max = latency;
        latency_count++;

        // The limit applies while m_axis_tready stays high from the ramp's last input beat on, and when the ramp
        // before it has left in time for the limit to be met at all, by LATENCY_LIMIT - 1 edges after that beat.
        bounded = ready_low_edge < in_ramp_last_edge[ramp]
                  && (previous_last_edge < 0 || previous_last_edge < in_ramp_last_edge[ramp] + LATENCY_LIMIT);
        if (bounded) begin
          if (latency > bounded_max)
            bounded_max = latency;
          bounded_count++;
          if (latency > LATENCY_LIMIT)
            report_error($sformatf("ramp %0d of segment %0d left %0d cycles after its last input beat, more than %0d",
                                   ramp, sink_segment, latency, LATENCY_LIMIT));
        end else if (workload) begin
          report_error($sformatf("ramp %0d was held by m_axis_tready or by the ramp before it", ramp));
        end
      end
    end

    // Model comparison
    if (expected_index >= expected_stop[sink_segment]) begin
      report_error($sformatf("output beat %0d of segment %0d has no expected beat (segment holds %0d)",
                             out_beats, sink_segment, expected_stop[sink_segment] - expected_start[sink_segment]));
    end else begin
      want = expected_lines[expected_index];
      differs = 1'b0;
      if (m_axis_tdata != want[127:0]) begin
        differs = 1'b1;
        ramp_fields[0] = 1'b1;
      end
      if (m_axis_tlast != want[160]) begin
        differs = 1'b1;
        ramp_fields[1] = 1'b1;
      end
      if (m_axis_tuser != want[159:128]) begin
        differs = 1'b1;
        ramp_fields[2] = 1'b1;
      end
      if (differs) begin
        if (mismatched_beats < MISMATCHES_SHOWN)
          show_mismatch(want);
        mismatched_beats++;
        ramp_mismatches++;
      end
      expected_index++;
    end

    beats_out++;
    out_beats++;
    if (out_beats % BINS == 0) begin
      previous_last_edge = edge_count;
      if (ramp_mismatches > 0)
        report_ramp(ramp);
      ramp_mismatches = 0;
      ramp_fields = 3'b000;
    end
  endtask

  task automatic drive_output_ready();
    bit ready;
    if (draining) begin
      m_axis_tready <= 1'b1;
      return;
    end
    if (!released_once) begin
      m_axis_tready <= 1'b0;
      return;
    end
    if (random_traffic) begin
      if (traffic_left == 0)
        pick_random_traffic();
      traffic_left--;
    end
    if (!long_stall_done && long_stall_beat >= 0 && beats_out >= long_stall_beat) begin
      long_stall_done = 1'b1;
      stall_left = long_stall_cycles;
    end
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (chance(out_stall_percent)) begin
      stall_left = next_random() % out_stall_longest;
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end

    // A marker's stall overrides the profile, which keeps drawing so that the random traffic stays the same
    if (edge_count + 1 >= stall_first_edge && edge_count + 1 <= stall_last_edge)
      ready = 1'b0;
    m_axis_tready <= ready;
  endtask

  // Verdict
  task automatic finish_run();
    bit complete;
    real cycles_per_ramp;
    if (finished)
      return;
    finished = 1'b1;
    complete = loaded && phase == PHASE_DONE && sink_segment == segment_count - 1 && expected_index == expected_end;
    if (loaded && !complete)
      $display("ERROR %s: run ended with %0d of %0d input beats sent and expected line %0d of %0d reached in segment %0d",
               run_label, beats_in, stimulus_beats, expected_index, expected_end, sink_segment);
    $display("%s: %0d input beats sent, %0d thrown away in reset, %0d output beats compared, %0d skipped at resets, %0d mismatched, %0d other errors",
             run_label, beats_in, beats_lost, beats_out, beats_skipped, mismatched_beats, errors);
    if (latency_count > 0)
      $display("%s: largest ramp latency %0d cycles over %0d well-formed ramps, %0d cycles over the %0d that the limit applied to",
               run_label, latency_max, latency_count, bounded_max, bounded_count);

    if (workload && complete) begin
      if (interval_count == 0 || latency_count == 0) begin
        $display("ERROR %s: the workload gave no ramp interval or latency to measure", run_label);
        errors++;
      end else begin
        cycles_per_ramp = real'(interval_sum) / real'(interval_count);
        $display("FIGURE cycles_per_ramp %0.2f", cycles_per_ramp);
        $display("FIGURE ramp_latency_cycles %0d", latency_max);
        if (cycles_per_ramp > RAMP_CYCLES_LIMIT) begin
          $display("ERROR %s: %0.2f cycles per ramp, more than %0.0f", run_label, cycles_per_ramp, RAMP_CYCLES_LIMIT);
          errors++;
        end
        if (latency_max > LATENCY_LIMIT) begin
          $display("ERROR %s: ramp latency %0d cycles, more than %0d", run_label, latency_max, LATENCY_LIMIT);
          errors++;
        end
      end
    end

    if (complete && errors == 0 && mismatched_beats == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // One step per rising edge, on the values that the edge samples
  always @(posedge clk) begin
    if (!finished && loaded) begin
      edge_count++;
      if (!rst_n) begin
        low_run++;
        high_run = 0;
        if (low_run == 1)
          reset_edge = edge_count;
        reset_seen = 1'b1;
      end else begin
        high_run++;
        low_run = 0;
      end
      if (reset_seen && edge_count == reset_edge + 1)
        judged = 1'b1;
      if (!m_axis_tready)
        ready_low_edge = edge_count;

      check_reset_outputs();
      if (judged) begin
        check_output_hold();
        if (m_axis_tvalid && m_axis_tready)
          take_output_beat();
      end
      track_input();

      // Output beats taken up to E0 belong to the segment before the reset
      if (reset_by_marker && reset_seen && edge_count == reset_edge + 1)
        next_segment();

      step_reset();
      drive_input();
      drive_output_ready();

      if (!draining && phase == PHASE_DONE && sink_segment == segment_count - 1 && expected_index == expected_end) begin
        draining = 1'b1;
        drain_left = DRAIN_CYCLES;
      end
      if (draining) begin
        drain_left--;
        if (drain_left <= 0)
          finish_run();
      end

      idle_cycles++;
      if (!finished && idle_cycles > IDLE_LIMIT) begin
        report_error($sformatf("watchdog: no transfer for %0d cycles, at stimulus line %0d and expected line %0d", IDLE_LIMIT, stimulus_index, expected_index));
        finish_run();
      end
      if (!finished && edge_count > edge_limit) begin
        report_error($sformatf("watchdog: run still going after %0d cycles", edge_limit));
        finish_run();
      end
    end
  end

endmodule
