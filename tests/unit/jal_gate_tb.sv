// Unit testbench of jal_gate against the gate table of the interface specification
module jal_gate_tb;
  import jal_pkg::*;

  // Cycles from ramp_valid to record_valid for a ramp that meets an idle gate
  localparam int DECISION_LATENCY = 4;

  typedef enum int {
    RANDOM,
    CLEAN,
    INTERFERED,
    AT_THRESHOLD,
    ABOVE_THRESHOLD,
    ZERO
  } aim_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ramp_valid = 1'b0;
  logic [SUM_WIDTH-1:0] ramp_entry = '0;
  config_t ramp_config = '0;
  logic [8:0] ramp_beats = '0;
  logic ramp_length_error = 1'b0;
  logic record_valid;
  record_t record;
  logic record_ready = 1'b0;

  always #5 clk = ~clk;

  jal_gate dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ramp_valid(ramp_valid),
    .ramp_entry(ramp_entry),
    .ramp_config(ramp_config),
    .ramp_beats(ramp_beats),
    .ramp_length_error(ramp_length_error),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready)
  );

  // Model state
  bit acquired = 1'b0;
  bit [3:0] count = '0;
  bit relearn_carry = 1'b0;
  bit clean_known = 1'b0;
  longint clean_floor = 0;
  record_t expected [$];
  int kinds [4] = '{0, 0, 0, 0};
  int reacquired = 0;
  int run_length = 0;
  int longest_run = 0;
  int clamped = 0;

  // Test controls
  config_t live;
  int ready_percent = 100;
  int gap_percent = 0;
  int errors = 0;
  int checked = 0;
  int isolated_checked = 0;

  function automatic config_t default_config();
    config_t value;
    value.floor_scale = 10'd64;
    value.gate_ratio = 8'd48;
    value.clean_shift = 3'd3;
    value.ref_shift = 3'd3;
    value.gain_min = 16'd2048;
    value.clean_floor_min = 16'd64;
    value.reacquire_count = 4'd8;
    value.relearn = 1'b0;
    return value;
  endfunction

  function automatic config_t random_config();
    config_t value;
    value = config_t'($bits(config_t)'({$urandom(), $urandom()}));
    if ($urandom_range(3, 0) != 0) begin
      value.floor_scale = 10'($urandom_range(140, 40));
    end
    if ($urandom_range(3, 0) != 0) begin
      value.gate_ratio = 8'($urandom_range(80, 16));
    end
    if ($urandom_range(3, 0) != 0) begin
      value.clean_floor_min = 16'($urandom_range(300, 0));
    end
    value.relearn = $urandom_range(15, 0) == 0;
    return value;
  endfunction

  // Gate table of the specification, one ramp at a time in arrival order
  function automatic record_t decide(bit [SUM_WIDTH-1:0] entry, config_t setup, bit [8:0] beats, bit short_ramp);
    record_t result;
    longint floor;
    longint noise;
    bit relearn;
    int kind;
    floor = (longint'(entry) * setup.floor_scale) >> 6;
    relearn = setup.relearn || relearn_carry;
    noise = 0;
    if (short_ramp) begin
      kind = 0;
      relearn_carry = relearn;
    end else if (relearn || !acquired) begin
      kind = 1;
      clean_floor = (floor > setup.clean_floor_min) ? 16 * floor : 16 * longint'(setup.clean_floor_min);
      clean_known = 1'b1;
      acquired = 1'b1;
      count = 0;
      relearn_carry = 1'b0;
      run_length = 0;
    end else begin
      if (!clean_known) begin
        $display("ERROR: model reads C before an acquisition");
        errors++;
      end
      noise = floor - (clean_floor >>> 4);
      noise = (noise < 0) ? 0 : noise;
      relearn_carry = 1'b0;
      if (256 * floor > clean_floor * setup.gate_ratio) begin
        kind = 2;
        run_length++;
        longest_run = (run_length > longest_run) ? run_length : longest_run;
        count = count + 1;
        if (setup.reacquire_count != 0 && count == setup.reacquire_count) begin
          acquired = 1'b0;
          count = 0;
          reacquired++;
          run_length = 0;
        end
      end else begin
        longint moved;
        kind = 3;
        run_length = 0;
        moved = clean_floor + ((16 * floor - clean_floor) >>> setup.clean_shift);
        if (moved < 16 * longint'(setup.clean_floor_min)) begin
          moved = 16 * longint'(setup.clean_floor_min);
          clamped++;
        end
        clean_floor = moved;
        count = 0;
      end
    end
    kinds[kind]++;
    result.interfered = kind == 2;
    result.frozen = kind == 2;
    result.acquiring = kind == 1;
    result.length_error = kind == 0;
    result.unity_gain = kind < 2 || noise == 0;
    result.write_reference = kind == 1 || kind == 3;
    result.load_reference = kind == 1;
    result.ref_shift = setup.ref_shift;
    result.gain_min = setup.gain_min;
    result.floor = FLOOR_WIDTH'(floor);
    result.noise = FLOOR_WIDTH'(noise);
    result.beat_count = beats;
    return result;
  endfunction

  function automatic string describe(record_t value);
    return $sformatf("flags %b%b%b%b unity %b write %b load %b ref_shift %0d gain_min %0d floor %0d noise %0d beats %0d",
                     value.interfered, value.frozen, value.acquiring, value.length_error, value.unity_gain,
                     value.write_reference, value.load_reference, value.ref_shift, value.gain_min, value.floor,
                     value.noise, value.beat_count);
  endfunction

  // Entry that puts F where the test wants it, for floor_scale 64 (F equals the entry)
  function automatic bit [SUM_WIDTH-1:0] aim_entry(aim_t aim, config_t setup);
    longint threshold;
    threshold = (clean_floor * setup.gate_ratio) / 256;
    case (aim)
      CLEAN: threshold = $urandom_range(32'(threshold), 32'(threshold / 2));
      INTERFERED: threshold = threshold + 1 + $urandom_range(2000, 0);
      AT_THRESHOLD: threshold = threshold;
      ABOVE_THRESHOLD: threshold = threshold + 1;
      ZERO: threshold = 0;
      default: return SUM_WIDTH'($urandom());
    endcase
    return (threshold > SORT_EMPTY) ? SORT_EMPTY : SUM_WIDTH'(threshold);
  endfunction

  // Driver
  int outstanding = 0;
  int cycle = 0;
  int isolated_due = -1;
  bit was_waiting = 1'b0;
  record_t held;

  task automatic send(aim_t aim, bit short_ramp = 1'b0, bit relearn = 1'b0);
    config_t setup;
    bit [8:0] beats;
    setup = live;
    setup.relearn = relearn || live.relearn;
    if (aim != RANDOM) begin
      setup.floor_scale = 10'd64;
    end
    beats = short_ramp ? 9'($urandom_range(255, 1)) : 9'd256;
    while ($urandom_range(99, 0) < gap_percent) begin
      @(negedge clk);
      record_ready = $urandom_range(99, 0) < ready_percent;
    end
    forever begin
      if (outstanding - int'(record_valid && record_ready) < 3) begin
        break;
      end
      @(negedge clk);
      record_ready = $urandom_range(99, 0) < ready_percent;
    end
    ramp_valid = 1'b1;
    ramp_entry = aim_entry(aim, setup);
    if (aim != RANDOM && aim != ZERO && !short_ramp && (setup.relearn || relearn_carry || !acquired)) begin
      ramp_entry = SUM_WIDTH'($urandom_range(5000, 200));
    end
    ramp_config = setup;
    ramp_beats = beats;
    ramp_length_error = short_ramp;
    expected.push_back(decide(ramp_entry, setup, beats, short_ramp));
    if (outstanding == 0 && !record_valid) begin
      isolated_due = cycle + DECISION_LATENCY + 1;
    end
    @(negedge clk);
    ramp_valid = 1'b0;
    ramp_entry = SUM_WIDTH'($urandom());
    record_ready = $urandom_range(99, 0) < ready_percent;
  endtask

  task automatic drain();
    record_ready = 1'b1;
    while (outstanding != 0) begin
      @(negedge clk);
    end
    record_ready = $urandom_range(99, 0) < ready_percent;
  endtask

  // Checker
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      outstanding = 0;
      isolated_due = -1;
      was_waiting = 1'b0;
    end else begin
      if (was_waiting && (!record_valid || record !== held)) begin
        $display("ERROR: record changed or dropped while waiting for ready at cycle %0d", cycle);
        errors++;
      end
      if (isolated_due > 0 && cycle < isolated_due && record_valid) begin
        $display("ERROR: record valid %0d cycles early", isolated_due - cycle);
        errors++;
      end
      if (isolated_due == cycle) begin
        isolated_checked++;
        if (!record_valid) begin
          $display("ERROR: isolated ramp not valid %0d cycles after ramp_valid", DECISION_LATENCY);
          errors++;
        end
        isolated_due = -1;
      end
      if (record_valid && record_ready) begin
        record_t want;
        checked++;
        if (expected.size() == 0) begin
          $display("ERROR: record with no ramp outstanding at cycle %0d", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (record !== want) begin
            $display("ERROR: at cycle %0d\n  record   %s\n  expected %s", cycle, describe(record), describe(want));
            errors++;
          end
        end
        outstanding--;
      end
      if (ramp_valid) begin
        outstanding++;
      end
      was_waiting = record_valid && !record_ready;
      held = record;
    end
  end

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ramp_valid = 1'b0;
    repeat (2) @(negedge clk);
    expected.delete();
    acquired = 1'b0;
    count = '0;
    relearn_carry = 1'b0;
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    live = default_config();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (record_valid !== 1'b0) begin
      $display("ERROR: record_valid after reset");
      errors++;
    end

    // A short ramp before any acquisition, then acquisition and clean ramps
    send(AT_THRESHOLD, 1'b1);
    send(ZERO);
    drain();
    live.clean_floor_min = 16'd1000;
    send(CLEAN);
    send(ZERO, 1'b0, 1'b1);
    drain();
    repeat (4) send(CLEAN);
    send(AT_THRESHOLD);
    send(ABOVE_THRESHOLD);
    send(AT_THRESHOLD);
    drain();

    // Relearn carried over one and over two short ramps
    send(INTERFERED, 1'b1, 1'b1);
    send(INTERFERED);
    send(CLEAN);
    send(CLEAN, 1'b1, 1'b1);
    send(INTERFERED, 1'b1);
    send(INTERFERED);
    drain();

    // Interfered runs: a clean ramp and a short ramp inside a run, then reacquire_count reached
    live.reacquire_count = 4'd3;
    send(INTERFERED);
    send(INTERFERED);
    send(CLEAN);
    send(INTERFERED);
    send(INTERFERED, 1'b1);
    send(INTERFERED);
    send(INTERFERED);
    send(INTERFERED);
    send(CLEAN);
    drain();

    // Count past 15 with reacquire_count 0, then a lower reacquire_count
    live.reacquire_count = 4'd0;
    repeat (18) send(INTERFERED);
    live.reacquire_count = 4'd3;
    send(INTERFERED);
    send(CLEAN);
    drain();

    // C decays to clean_floor_min under F = 0, then noise just above it
    live.clean_floor_min = 16'd500;
    live.clean_shift = 3'd1;
    send(CLEAN, 1'b0, 1'b1);
    repeat (40) send(ZERO);
    send(AT_THRESHOLD);
    live.gate_ratio = 8'd0;
    send(ZERO);
    send(ABOVE_THRESHOLD);
    live.gate_ratio = 8'd255;
    live.clean_shift = 3'd0;
    send(CLEAN);
    live.clean_shift = 3'd7;
    repeat (3) send(CLEAN);
    drain();

    // Acquisition below clean_floor_min and extreme scales
    live = default_config();
    live.clean_floor_min = 16'hFFFF;
    send(ZERO, 1'b0, 1'b1);
    send(CLEAN);
    live.clean_floor_min = 16'd0;
    live.floor_scale = 10'h3FF;
    send(RANDOM, 1'b0, 1'b1);
    drain();

    // Random ramps with output stalls and back-to-back arrivals
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = (phase % 3 == 0) ? 100 : (phase % 3 == 1) ? 30 : 5;
      gap_percent = (phase < 3) ? 0 : 60;
      for (int n = 0; n < 150; n++) begin
        aim_t aim;
        if ($urandom_range(9, 0) == 0) begin
          live = random_config();
        end
        aim = aim_t'($urandom_range(5, 0));
        send(aim, $urandom_range(6, 0) == 0, $urandom_range(30, 0) == 0);
      end
      if (phase == 2) begin
        apply_reset();
        send(CLEAN);
      end
    end
    drain();
    repeat (5) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d records never came out", expected.size());
      errors++;
    end
    $display("ramps by kind: length error %0d, acquiring %0d, interfered %0d, clean %0d", kinds[0], kinds[1], kinds[2],
             kinds[3]);
    $display("reacquired %0d times, clamped %0d times, longest interfered run %0d", reacquired, clamped, longest_run);
    if (errors == 0 && checked > 900 && isolated_checked > 10 && reacquired > 1 && clamped > 5 && longest_run > 16)
    begin
      $display("jal_gate_tb: PASS, %0d records checked, %0d isolated latencies", checked, isolated_checked);
    end else begin
      $display("jal_gate_tb: FAIL, %0d errors, %0d records checked, %0d isolated latencies", errors, checked,
               isolated_checked);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("jal_gate_tb: FAIL, watchdog");
    $fatal(1);
  end

endmodule
