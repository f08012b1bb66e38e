// Smoke testbench of jalousie with its own small model of the gate, run at gain 1.0, or on a model case file
module jalousie_smoke_tb;
  import jal_pkg::*;

  localparam int K = 40;
  localparam int FLOOR_SCALE = 138;
  localparam int EMPTY = 262143;
  localparam bit [15:0] UNITY_GAIN_MIN = 16'hFFFF;

  typedef struct {
    bit [127:0] data;
    bit last;
    bit user;
    bit closes;
    bit measure;
  } beat_t;

  typedef struct {
    bit [127:0] data;
    bit last;
    bit [31:0] user;
  } output_t;

  typedef struct {
    bit [9:0] floor_scale;
    bit [7:0] gate_ratio;
    bit [2:0] clean_shift;
    bit [15:0] gain_min;
    bit [15:0] clean_floor_min;
    bit [3:0] reacquire_count;
    bit relearn;
  } settings_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [0:0] s_axis_tuser = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [31:0] m_axis_tuser;
  logic [7:0] scan_out;

  jalousie #(
    .SORT_DEPTH(K),
    .FLOOR_SCALE_RESET(10'(FLOOR_SCALE))
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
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

  real half_period = 3.635;
  always #(half_period) clk = ~clk;

  // Scoreboard state
  beat_t stimulus [$];
  output_t expected [$];
  longint cycle = 0;
  int errors = 0;
  int received = 0;
  int input_transfers = 0;
  int output_bin = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  bit source_hold = 1'b0;
  bit source_flush = 1'b0;
  bit ready_fell = 1'b0;
  bit measuring = 1'b0;
  int quiet = 0;
  int ramps_modelled = 0;
  longint last_tlast_cycle = -1;
  bit ramp_measured = 1'b0;
  int ramp_cycles_min = 1 << 30;
  int ramp_cycles_max = 0;
  int ramp_latency_max = 0;
  int measured_ramps = 0;
  longint close_cycle [$];
  bit close_measure [$];
  output_t held;
  bit held_valid = 1'b0;

  // Model of the block at the ports
  settings_t live;
  bit pending_relearn;
  settings_t ramp_settings;
  bit [127:0] ramp_bins [$];
  bit ramp_open;
  bit ramp_overlong;
  bit acquired;
  int interfered_count;
  longint clean_floor;
  bit carried_relearn;

  function automatic int channel_magnitude(bit [15:0] in_i, bit [15:0] in_q);
    int a = $signed(in_i);
    int b = $signed(in_q);
    int larger;
    int smaller;
    a = a < 0 ? -a : a;
    b = b < 0 ? -b : b;
    larger = a > b ? a : b;
    smaller = a > b ? b : a;
    return larger + ((3 * smaller) >> 3);
  endfunction

  function automatic int bin_sum(bit [127:0] data);
    int total = 0;
    for (int c = 0; c < 4; c++) begin
      total += channel_magnitude(data[32*c+:16], data[32*c+16+:16]);
    end
    return total;
  endfunction

  function automatic settings_t reset_settings();
    settings_t result;
    result.floor_scale = 10'(FLOOR_SCALE);
    result.gate_ratio = 8'd48;
    result.clean_shift = 3'd3;
    result.gain_min = 16'd2048;
    result.clean_floor_min = 16'd64;
    result.reacquire_count = 4'd8;
    result.relearn = 1'b0;
    return result;
  endfunction

  function automatic void model_reset();
    live = reset_settings();
    pending_relearn = 1'b0;
    ramp_open = 1'b0;
    ramp_bins.delete();
    acquired = 1'b0;
    interfered_count = 0;
    carried_relearn = 1'b0;
  endfunction

  // Closes the open ramp and queues its 256 expected beats, returning 1 for a well-formed ramp. Every test runs
  // at gain 1.0, and a ramp that the model would scale stops the test as a setup error.
  function automatic bit model_close();
    int sums [$];
    longint entry;
    longint floor;
    bit length_error;
    bit relearn;
    int kind;
    longint noise;
    output_t beat;

    length_error = ramp_bins.size() < 256 || ramp_overlong;
    for (int i = 0; i < ramp_bins.size(); i++) begin
      sums.push_back(bin_sum(ramp_bins[i]));
    end
    for (int i = 0; i < K; i++) begin
      sums.push_back(EMPTY);
    end
    sums.sort();
    entry = sums[K-1];
    floor = (entry * ramp_settings.floor_scale) >> 6;
    relearn = ramp_settings.relearn || carried_relearn;
    noise = 0;

    // 0 length error, 1 acquiring, 2 interfered, 3 clean
    if (length_error) begin
      kind = 0;
      carried_relearn = relearn;
    end else if (relearn || !acquired) begin
      kind = 1;
      clean_floor = 16 * (floor > ramp_settings.clean_floor_min ? floor : longint'(ramp_settings.clean_floor_min));
      acquired = 1'b1;
      interfered_count = 0;
      carried_relearn = 1'b0;
    end else begin
      noise = floor - (clean_floor >> 4);
      noise = noise < 0 ? 0 : noise;
      if (256 * floor > clean_floor * ramp_settings.gate_ratio) begin
        kind = 2;
        interfered_count++;
        if (ramp_settings.reacquire_count != 0 && interfered_count == ramp_settings.reacquire_count) begin
          acquired = 1'b0;
          interfered_count = 0;
        end
      end else begin
        kind = 3;
        clean_floor = clean_floor + ((16 * floor - clean_floor) >>> ramp_settings.clean_shift);
        if (clean_floor < 16 * longint'(ramp_settings.clean_floor_min)) begin
          clean_floor = 16 * longint'(ramp_settings.clean_floor_min);
        end
        interfered_count = 0;
      end
    end
    if (noise != 0 && ramp_settings.gain_min < 16'h8000) begin
      $display("test setup error: ramp %0d would be scaled (kind %0d)", ramps_modelled, kind);
      $finish;
    end

    for (int j = 0; j < 256; j++) begin
      beat.data = j < ramp_bins.size() ? ramp_bins[j] : '0;
      beat.last = j == 255;
      beat.user = '0;
      if (j == 255) begin
        beat.user = {2'b00, 22'(floor), 4'b0000, length_error, kind == 1, kind == 2, kind == 2};
      end
      expected.push_back(beat);
    end
    ramp_bins.delete();
    ramp_open = 1'b0;
    ramps_modelled++;
    return !length_error;
  endfunction

  // Marks a beat that closes a ramp, and whether the ramp's latency counts
  function automatic void model_beat(ref beat_t beat);
    beat.closes = 1'b0;
    beat.measure = 1'b0;
    if (beat.user) begin
      if (ramp_open) begin
        beat.closes = 1'b1;
        beat.measure = model_close() && measuring;
      end
      live.floor_scale = beat.data[9:0];
      live.gate_ratio = beat.data[23:16];
      live.clean_shift = beat.data[26:24];
      live.gain_min = beat.data[47:32];
      live.clean_floor_min = beat.data[63:48];
      live.reacquire_count = beat.data[67:64];
      pending_relearn = pending_relearn || beat.data[68];
    end else begin
      if (!ramp_open) begin
        ramp_open = 1'b1;
        ramp_overlong = 1'b0;
        ramp_settings = live;
        ramp_settings.relearn = pending_relearn;
        pending_relearn = 1'b0;
      end
      if (ramp_bins.size() < 256) begin
        ramp_bins.push_back(beat.data);
        if (ramp_bins.size() == 256 && !beat.last) begin
          ramp_overlong = 1'b1;
        end
      end
      if (beat.last) begin
        beat.closes = 1'b1;
        beat.measure = model_close() && measuring;
      end
    end
  endfunction

  // Stimulus helpers
  function automatic bit [127:0] random_bin();
    bit [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w+:32] = $urandom;
    end
    case ($urandom_range(0, 15))
      0: data[15:0] = 16'h8000;
      1: data[47:32] = 16'h7FFF;
      2: data[127:112] = 16'h8000;
      default: ;
    endcase
    return data;
  endfunction

  function automatic void send(beat_t beat);
    model_beat(beat);
    stimulus.push_back(beat);
  endfunction

  function automatic void send_config(bit [15:0] gain_min, bit relearn);
    beat_t beat;
    beat.data = '0;
    beat.data[9:0] = 10'(FLOOR_SCALE);
    beat.data[23:16] = 8'd48;
    beat.data[26:24] = 3'd3;
    beat.data[30:28] = 3'd3;
    beat.data[47:32] = gain_min;
    beat.data[63:48] = 16'd64;
    beat.data[67:64] = 4'd8;
    beat.data[68] = relearn;
    beat.data[74:72] = 3'd2;
    beat.last = 1'b1;
    beat.user = 1'b1;
    send(beat);
  endfunction

  // A ramp of count beats with tlast on beat last_at (counted from 1, 0 for none)
  function automatic void send_ramp(int count, int last_at);
    beat_t beat;
    for (int n = 1; n <= count; n++) begin
      beat.data = random_bin();
      beat.last = n == last_at;
      beat.user = 1'b0;
      send(beat);
    end
  endfunction

  // Source
  always @(negedge clk) begin
    if (source_flush) begin
      s_axis_tvalid <= 1'b0;
      source_hold <= 1'b0;
    end else if (!(s_axis_tvalid && source_hold)) begin
      if (stimulus.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stimulus[0].data;
        s_axis_tlast <= stimulus[0].last;
        s_axis_tuser <= stimulus[0].user;
        source_hold <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= 'x;
        s_axis_tlast <= 1'bx;
        s_axis_tuser <= 1'bx;
      end
    end
    m_axis_tready <= $urandom_range(0, 99) >= stall_percent;
  end

  // Transfers at each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    quiet <= rst_n ? quiet + 1 : 0;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (stimulus[0].closes) begin
        close_cycle.push_back(cycle);
        close_measure.push_back(stimulus[0].measure);
      end
      stimulus.pop_front();
      source_hold <= 1'b0;
      input_transfers++;
    end
    if (rst_n && !s_axis_tready && s_axis_tvalid) begin
      ready_fell <= 1'b1;
    end

    if (held_valid && quiet > 2 && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held.data || m_axis_tlast !== held.last || m_axis_tuser !== held.user)) begin
      $display("cycle %0d: output changed while waiting for m_axis_tready", cycle);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held <= '{m_axis_tdata, m_axis_tlast, m_axis_tuser};

    if (m_axis_tvalid !== 1'b1 && (m_axis_tlast !== 1'b0 || m_axis_tuser !== 32'd0)) begin
      $display("cycle %0d: m_axis_tlast or m_axis_tuser set without m_axis_tvalid", cycle);
      errors++;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      check_output();
    end
  end

  task automatic check_output();
    output_t want;
    if (expected.size() == 0) begin
      $display("cycle %0d: unexpected output beat", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (m_axis_tdata !== want.data || m_axis_tlast !== want.last || m_axis_tuser !== want.user) begin
      if (errors < 20) begin
        $display("cycle %0d: output %0d bin %0d: got %h %b %h, expected %h %b %h", cycle, received, output_bin,
                 m_axis_tdata, m_axis_tlast, m_axis_tuser, want.data, want.last, want.user);
      end
      errors++;
    end
    received++;

    // Latency of a ramp, from its closing transfer to its first output beat
    if (output_bin == 0) begin
      if (close_cycle.size() != 0) begin
        ramp_measured = close_measure[0];
        if (close_measure[0]) begin
          ramp_latency_max = int'(cycle - close_cycle[0]) > ramp_latency_max ? int'(cycle - close_cycle[0])
                                                                              : ramp_latency_max;
        end
        void'(close_cycle.pop_front());
        void'(close_measure.pop_front());
      end
    end

    // Cycles per ramp, between the last beats of back-to-back ramps
    if (m_axis_tlast) begin
      if (ramp_measured && last_tlast_cycle >= 0) begin
        ramp_cycles_min = int'(cycle - last_tlast_cycle) < ramp_cycles_min ? int'(cycle - last_tlast_cycle)
                                                                            : ramp_cycles_min;
        ramp_cycles_max = int'(cycle - last_tlast_cycle) > ramp_cycles_max ? int'(cycle - last_tlast_cycle)
                                                                            : ramp_cycles_max;
        measured_ramps++;
      end
      last_tlast_cycle = ramp_measured ? cycle : -1;
    end
    output_bin = (output_bin + 1) % 256;
  endtask

  // The single-port macro must never see a read and a write in one cycle
  for (genvar c = 0; c < 4; c++) begin : g_port_check
    always @(posedge clk) begin
      if (dut.u_ramp_buffer.g_lane[c].u_sram.write_enable && dut.u_ramp_buffer.g_lane[c].u_sram.read_enable) begin
        $display("cycle %0d: lane %0d read and write in one cycle", cycle, c);
        errors++;
      end
    end
  end

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((stimulus.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("cycle %0d: not drained after %0d cycles: %0d beats to send, %0d to receive", cycle, limit,
               stimulus.size(), expected.size());
      errors++;
      expected.delete();
      stimulus.delete();
    end
    repeat (4) @(posedge clk);
  endtask

  // Reset edges
  // Reset lands in mid-traffic. E0 is the edge that first samples rst_n low and E1 the one that first samples it
  // high again, as the interface specification counts them.
  task automatic reset_edges();
    longint e0;
    longint e1;

    gap_percent = 0;
    stall_percent = 0;
    send_ramp(256, 256);
    repeat (200) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    e0 = cycle;
    @(posedge clk);
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 32'd0) begin
        $display("after E0+%0d: port controls not 0 in reset (%b %b %b %h)", edge_index, s_axis_tready,
                 m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        errors++;
      end
      source_flush = 1'b1;
      @(posedge clk);
    end

    // Reset drops what was in flight, and the model starts again
    source_flush = 1'b0;
    stimulus.delete();
    expected.delete();
    close_cycle.delete();
    close_measure.delete();
    output_bin = 0;
    last_tlast_cycle = -1;
    model_reset();
    send_config(UNITY_GAIN_MIN, 1'b0);

    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    e1 = cycle;
    @(negedge clk);
    if (s_axis_tready !== 1'b0 || s_axis_tvalid !== 1'b1) begin
      $display("after E1: s_axis_tready %b, s_axis_tvalid %b, expected 0 and 1", s_axis_tready, s_axis_tvalid);
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
    if (s_axis_tready !== 1'b1 || stimulus.size() != 1) begin
      $display("after E1+1: s_axis_tready %b, expected 1 with the beat still waiting", s_axis_tready);
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
    if (stimulus.size() != 0) begin
      $display("E1+2: the waiting configuration beat was not accepted");
      errors++;
    end
    $display("reset edges: E0 at cycle %0d, E1 at cycle %0d", e0, e1);
  endtask

  // Main sequence
  initial begin
    string case_dir;
    int seed;
    int limit;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", half_period)) begin
      half_period = half_period / 2.0;
    end
    model_reset();

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    if ($value$plusargs("case=%s", case_dir)) begin
      run_case(case_dir);
    end else begin
      // Before acquisition every ramp leaves at gain 1.0, with the reset configuration
      send_ramp(3, 3);
      send_ramp(256, 256);
      wait_drained(2000);

      // Back to back well-formed ramps at full rate
      send_config(UNITY_GAIN_MIN, 1'b0);
      measuring = 1'b1;
      for (int i = 0; i < 8; i++) begin
        send_ramp(256, 256);
      end
      measuring = 1'b0;
      wait_drained(4000);

      // Short ramps behind a full one that is leaving, so reads wait for writes
      send_ramp(256, 256);
      send_ramp(3, 3);
      send_ramp(1, 1);
      send_ramp(256, 256);
      send_ramp(2, 2);
      send_ramp(5, 5);
      send_ramp(256, 256);
      wait_drained(6000);

      // Ramp ends: a configuration beat after an odd and an even count, beats past the 256th, a missing tlast
      send_ramp(5, 0);
      send_config(UNITY_GAIN_MIN, 1'b0);
      send_ramp(6, 0);
      send_config(UNITY_GAIN_MIN, 1'b1);
      send_ramp(300, 300);
      send_ramp(256, 0);
      send_config(UNITY_GAIN_MIN, 1'b0);
      send_ramp(266, 266);
      send_ramp(255, 255);
      send_ramp(256, 256);
      send_ramp(256, 256);
      wait_drained(8000);

      // Stalled output under full input, then random gaps on both sides
      stall_percent = 60;
      ready_fell = 1'b0;
      for (int i = 0; i < 6; i++) begin
        send_ramp(256, 256);
      end
      send_ramp(7, 7);
      send_ramp(256, 256);
      wait_drained(20000);
      if (!ready_fell) begin
        $display("s_axis_tready never fell under a stalled output");
        errors++;
      end
      gap_percent = 30;
      stall_percent = 30;
      for (int i = 0; i < 4; i++) begin
        send_ramp(256, 256);
        send_ramp($urandom_range(1, 40), 0);
        send_config(UNITY_GAIN_MIN, 1'b0);
      end
      wait_drained(20000);

      // A long stall fills every stage
      gap_percent = 0;
      stall_percent = 100;
      for (int i = 0; i < 4; i++) begin
        send_ramp(256, 256);
      end
      repeat (3000) @(posedge clk);
      stall_percent = 0;
      wait_drained(4000);

      reset_edges();
      send_ramp(256, 256);
      send_ramp(256, 256);
      wait_drained(2000);

      if (measured_ramps < 7 || ramp_cycles_min != 256 || ramp_cycles_max != 256) begin
        $display("cycles per ramp %0d to %0d over %0d ramps, expected 256", ramp_cycles_min, ramp_cycles_max,
                 measured_ramps);
        errors++;
      end
      if (ramp_latency_max > 32 || ramp_latency_max == 0) begin
        $display("latency %0d cycles, allowed 32", ramp_latency_max);
        errors++;
      end
      $display("FIGURE cycles_per_ramp %0d", ramp_cycles_max);
      $display("FIGURE ramp_latency_cycles %0d", ramp_latency_max);
    end

    $display("%0d output beats checked, %0d errors", received, errors);
    if (errors == 0 && received > 0) begin
      $display("jalousie_smoke: PASS");
    end else begin
      $display("jalousie_smoke: FAIL");
    end
    $finish;
  end

  // Model case files
  // A stimulus line holds {reset, end, tuser, tlast, tdata} and an expected line {segment, end, -, tlast, tuser,
  // tdata}. Each segment is drained before the reset that ends it.
  task automatic run_case(string case_dir);
    bit [131:0] stimulus_lines [$];
    bit [163:0] expected_lines [$];
    bit [163:0] line;
    int file;
    int status;
    string text;

    file = $fopen({case_dir, "/stimulus.hex"}, "r");
    if (file == 0) begin
      $display("cannot open %s/stimulus.hex", case_dir);
      errors++;
      return;
    end
    while (!$feof(file)) begin
      status = $fgets(text, file);
      if (status != 0 && text.substr(0, 1) != "//" && $sscanf(text, "%h", line) == 1) begin
        stimulus_lines.push_back(line[131:0]);
      end
    end
    $fclose(file);
    file = $fopen({case_dir, "/expected.hex"}, "r");
    while (file != 0 && !$feof(file)) begin
      status = $fgets(text, file);
      if (status != 0 && text.substr(0, 1) != "//" && $sscanf(text, "%h", line) == 1) begin
        expected_lines.push_back(line);
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end

    // One segment at a time: its beats in, its expected beats out, then the reset that ends it
    while (stimulus_lines.size() != 0 && !stimulus_lines[0][130]) begin
      beat_t beat;
      output_t want;
      while (stimulus_lines.size() != 0 && !stimulus_lines[0][131] && !stimulus_lines[0][130]) begin
        beat.data = stimulus_lines[0][127:0];
        beat.last = stimulus_lines[0][128];
        beat.user = stimulus_lines[0][129];
        beat.closes = 1'b0;
        beat.measure = 1'b0;
        stimulus.push_back(beat);
        void'(stimulus_lines.pop_front());
      end
      while (expected_lines.size() != 0 && !expected_lines[0][163] && !expected_lines[0][162]) begin
        want.data = expected_lines[0][127:0];
        want.user = expected_lines[0][159:128];
        want.last = expected_lines[0][160];
        expected.push_back(want);
        void'(expected_lines.pop_front());
      end
      wait_drained(200000);
      if (stimulus_lines.size() != 0 && stimulus_lines[0][131]) begin
        void'(stimulus_lines.pop_front());
        void'(expected_lines.pop_front());
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        output_bin = 0;
        repeat (2) @(posedge clk);
      end
    end
    $display("case %s: %0d beats sent", case_dir, input_transfers);
  endtask

  // Watchdog
  initial begin
    #(200_000_000);
    $display("watchdog: jalousie_smoke: FAIL");
    $finish;
  end

endmodule
