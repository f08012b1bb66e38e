// Unit testbench of jal_sorter against a sorted-list model
module jal_sorter_tb #(
  parameter int DEPTH = 64
);
  import jal_pkg::*;

  typedef struct {
    bit valid;
    bit first;
    bit [SUM_WIDTH-1:0] value;
    bit capture;
    bit reset;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic insert_valid = 1'b0;
  logic insert_first = 1'b0;
  logic [SUM_WIDTH-1:0] insert_value = '0;
  logic capture = 1'b0;
  logic floor_valid;
  logic [SUM_WIDTH-1:0] floor_entry;

  beat_t schedule [$];
  bit [SUM_WIDTH-1:0] expected [$];
  bit [SUM_WIDTH-1:0] ramp [$];
  int errors = 0;
  int checked = 0;

  always #5 clk = ~clk;

  jal_sorter #(
    .DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .insert_valid(insert_valid),
    .insert_first(insert_first),
    .insert_value(insert_value),
    .capture(capture),
    .floor_valid(floor_valid),
    .floor_entry(floor_entry)
  );

  // Model
  function automatic bit [SUM_WIDTH-1:0] kth_smallest(bit [SUM_WIDTH-1:0] values [$]);
    bit [SUM_WIDTH-1:0] sorted [$];
    sorted = values;
    sorted.sort();
    if (sorted.size() < DEPTH) begin
      return SORT_EMPTY;
    end
    return sorted[DEPTH-1];
  endfunction

  // Stimulus
  function automatic bit [SUM_WIDTH-1:0] draw_value(int style, int index, int length);
    case (style)
      0: return SUM_WIDTH'($urandom_range(180224, 0));
      1: return SUM_WIDTH'($urandom_range(7, 0));
      2: return SUM_WIDTH'(index * 3);
      3: return SUM_WIDTH'((length - index) * 5);
      4: return SUM_WIDTH'(1000);
      5: return ($urandom_range(1, 0) == 1) ? SORT_EMPTY : SUM_WIDTH'($urandom_range(262142, 262100));
      default: return SUM_WIDTH'($urandom());
    endcase
  endfunction

  function automatic void idle(int cycles, int capture_at);
    for (int c = 0; c < cycles; c++) begin
      schedule.push_back('{valid: 1'b0, first: 1'b0, value: SUM_WIDTH'($urandom()), capture: c == capture_at,
                           reset: 1'b0});
    end
  endfunction

  // Adds one ramp and the idle cycles after it. A capture that is left for the next ramp's first insert is
  // returned, so that the caller can place it there or in an idle cycle before it.
  function automatic bit add_ramp(int length, int style, int gap_percent, bit capture_carried, int capture_delay);
    ramp.delete();
    for (int n = 0; n < length; n++) begin
      bit [SUM_WIDTH-1:0] value;
      if ($urandom_range(99, 0) < gap_percent) begin
        int cycles;
        cycles = $urandom_range(3, 1);
        idle(cycles, capture_carried ? $urandom_range(cycles - 1, 0) : -1);
        capture_carried = 1'b0;
      end
      value = draw_value(style, n, length);
      ramp.push_back(value);
      schedule.push_back('{valid: 1'b1, first: n == 0, value: value, capture: capture_carried, reset: 1'b0});
      capture_carried = 1'b0;
    end
    expected.push_back(kth_smallest(ramp));
    if (capture_delay == 0) begin
      return 1'b1;
    end
    idle(capture_delay, $urandom_range(capture_delay - 1, 0));
    return 1'b0;
  endfunction

  function automatic void add_reset(int cycles);
    for (int c = 0; c < cycles; c++) begin
      schedule.push_back('{valid: 1'($urandom()), first: 1'($urandom()), value: SUM_WIDTH'($urandom()),
                           capture: 1'($urandom()), reset: 1'b1});
    end
  endfunction

  function automatic void build_schedule();
    bit carried;

    // Directed ramps
    carried = add_ramp(DEPTH - 1, 0, 0, 1'b0, 1);
    carried = add_ramp(DEPTH, 0, 0, carried, 1);
    carried = add_ramp(DEPTH + 1, 2, 0, carried, 0);
    carried = add_ramp(256, 3, 0, carried, 0);
    carried = add_ramp(1, 0, 0, carried, 0);
    carried = add_ramp(1, 0, 0, carried, 0);
    carried = add_ramp(2, 0, 0, carried, 0);
    carried = add_ramp(256, 1, 0, carried, 2);
    carried = add_ramp(256, 4, 10, carried, 0);
    carried = add_ramp(256, 5, 0, carried, 0);
    carried = add_ramp(300, 6, 0, carried, 3);
    carried = add_ramp(256, 2, 0, carried, 0);
    carried = add_ramp(DEPTH + 3, 0, 20, carried, 1);

    // Reset in mid-ramp, then random ramps
    carried = add_ramp(DEPTH, 0, 0, carried, 0);
    for (int n = 0; n < 20; n++) begin
      schedule.push_back('{valid: 1'b1, first: n == 0, value: SUM_WIDTH'($urandom()), capture: carried && n == 0,
                           reset: 1'b0});
    end
    add_reset(3);
    carried = 1'b0;
    for (int r = 0; r < 60; r++) begin
      int length;
      int delay;
      case ($urandom_range(5, 0))
        0: length = $urandom_range(3, 1);
        1: length = $urandom_range(DEPTH + 2, DEPTH - 2);
        2: length = $urandom_range(DEPTH - 3, 4);
        default: length = $urandom_range(256, DEPTH + 3);
      endcase
      delay = ($urandom_range(2, 0) == 0) ? $urandom_range(4, 1) : 0;
      carried = add_ramp(length, $urandom_range(6, 0), $urandom_range(1, 0) * 15, carried, delay);
    end
    idle(4, carried ? 0 : -1);
  endfunction

  // Checker
  bit capture_seen = 1'b0;
  bit started = 1'b0;

  always @(posedge clk) begin
    if (started && floor_valid !== capture_seen) begin
      $display("ERROR: floor_valid %b, expected %b at %0t", floor_valid, capture_seen, $time);
      errors++;
    end else if (started && floor_valid) begin
      bit [SUM_WIDTH-1:0] want;
      want = expected.pop_front();
      checked++;
      if (floor_entry !== want) begin
        $display("ERROR: floor_entry %0d, expected %0d at %0t", floor_entry, want, $time);
        errors++;
      end
    end
    capture_seen = capture && rst_n;
    started = 1'b1;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_schedule();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    foreach (schedule[n]) begin
      @(negedge clk);
      rst_n = !schedule[n].reset;
      insert_valid = schedule[n].valid;
      insert_first = schedule[n].first;
      insert_value = schedule[n].value;
      capture = schedule[n].capture;
    end
    @(negedge clk);
    rst_n = 1'b1;
    insert_valid = 1'b0;
    capture = 1'b0;
    repeat (3) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d captures never returned a floor", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 70) begin
      $display("jal_sorter_tb DEPTH=%0d: PASS, %0d floors checked", DEPTH, checked);
    end else begin
      $display("jal_sorter_tb DEPTH=%0d: FAIL, %0d errors, %0d floors checked", DEPTH, errors, checked);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("jal_sorter_tb DEPTH=%0d: FAIL, watchdog", DEPTH);
    $fatal(1);
  end

endmodule
