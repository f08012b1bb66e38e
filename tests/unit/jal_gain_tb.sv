// Unit testbench of jal_gain against the exact gain formula of the interface specification
module jal_gain_tb;
  import jal_pkg::*;

  typedef struct {
    bit valid;
    int gain;
  } expected_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_magnitude [CHANNELS] = '{default: '0};
  logic [FLOOR_WIDTH-1:0] in_noise = '0;
  logic [GAIN_WIDTH-1:0] in_gain_min = '0;
  logic in_unity = 1'b0;
  logic out_valid;
  logic [GAIN_WIDTH-1:0] out_gain;

  expected_t line [$];
  int errors = 0;
  int checked = 0;
  int held = 0;
  int clamped = 0;
  int divided = 0;
  int advance_percent = 100;

  always #5 clk = ~clk;

  jal_gain dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .advance(advance),
    .in_valid(in_valid),
    .in_magnitude(in_magnitude),
    .in_noise(in_noise),
    .in_gain_min(in_gain_min),
    .in_unity(in_unity),
    .out_valid(out_valid),
    .out_gain(out_gain)
  );

  // Model
  function automatic int model_gain();
    longint reference_sum;
    longint quotient;
    longint lowest;
    reference_sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      reference_sum += in_magnitude[c];
    end
    if (in_unity || in_noise == 0) begin
      return 32768;
    end
    quotient = (32768 * reference_sum) / (reference_sum + in_noise);
    lowest = (in_gain_min > 32768) ? 32768 : in_gain_min;
    return int'((quotient > lowest) ? quotient : lowest);
  endfunction

  // Stimulus
  function automatic void draw_inputs();
    for (int c = 0; c < CHANNELS; c++) begin
      case ($urandom_range(5, 0))
        0: in_magnitude[c] = 16'd0;
        1: in_magnitude[c] = 16'd45056;
        2: in_magnitude[c] = 16'($urandom_range(64, 0));
        default: in_magnitude[c] = 16'($urandom_range(45056, 0));
      endcase
    end
    case ($urandom_range(7, 0))
      0: in_noise = '0;
      1: in_noise = FLOOR_WIDTH'(1);
      2: in_noise = '1;
      3: in_noise = FLOOR_WIDTH'($urandom_range(100, 0));
      4: in_noise = FLOOR_WIDTH'($urandom_range(200000, 1000));
      default: in_noise = FLOOR_WIDTH'($urandom());
    endcase
    case ($urandom_range(5, 0))
      0: in_gain_min = 16'($urandom_range(65535, 32768));
      1: in_gain_min = 16'd0;
      default: in_gain_min = 16'($urandom_range(8192, 0));
    endcase
    in_unity = $urandom_range(9, 0) == 0;
    in_valid = $urandom_range(9, 0) != 0;
  endfunction

  // Checker
  logic [GAIN_WIDTH-1:0] previous_gain;
  logic previous_valid;
  bit moved;
  bit advanced;
  int since_reset = 0;

  always @(posedge clk) begin
    moved = advance || !rst_n;
    advanced = advance && rst_n;
    if (!rst_n) begin
      line.delete();
      since_reset = 0;
    end else if (advance) begin
      line.push_back('{valid: in_valid, gain: model_gain()});
      since_reset++;
    end
  end

  always @(negedge clk) begin
    if (!moved && (out_gain !== previous_gain || out_valid !== previous_valid)) begin
      $display("ERROR: output moved without advance at %0t", $time);
      errors++;
    end
    if (!moved) begin
      held++;
    end
    if (advanced && line.size() == GAIN_LATENCY) begin
      expected_t want;
      want = line.pop_front();
      if (out_valid !== want.valid) begin
        $display("ERROR: out_valid %b, expected %b at %0t", out_valid, want.valid, $time);
        errors++;
      end else if (want.valid) begin
        checked++;
        if (out_gain !== GAIN_WIDTH'(want.gain)) begin
          $display("ERROR: out_gain %0d, expected %0d at %0t", out_gain, want.gain, $time);
          errors++;
        end
      end
    end else if (since_reset < GAIN_LATENCY && out_valid !== 1'b0) begin
      $display("ERROR: out_valid high before the pipeline filled at %0t", $time);
      errors++;
    end
    previous_gain = out_gain;
    previous_valid = out_valid;
  end

  // Directed inputs: S, N, gain_min and unity
  task automatic present(int magnitude, int noise, int gain_min, bit unity);
    @(negedge clk);
    advance = 1'b1;
    in_valid = 1'b1;
    in_magnitude = '{default: 16'(magnitude)};
    in_noise = FLOOR_WIDTH'(noise);
    in_gain_min = 16'(gain_min);
    in_unity = unity;
    if (!unity && noise != 0) begin
      if (model_gain() == ((gain_min > 32768) ? 32768 : gain_min)) begin
        clamped++;
      end else begin
        divided++;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    present(0, 1000, 2048, 1'b0);
    present(0, 1, 0, 1'b0);
    present(45056, 0, 2048, 1'b0);
    present(0, 0, 2048, 1'b0);
    present(45056, 1, 0, 1'b0);
    present(45056, 4194303, 0, 1'b0);
    present(45056, 4194303, 65535, 1'b0);
    present(1, 4194303, 0, 1'b0);
    present(20000, 3000, 32768, 1'b0);
    present(20000, 3000, 32769, 1'b0);
    present(20000, 3000, 2048, 1'b1);
    present(12345, 67890, 2048, 1'b0);
    present(3, 5, 1, 1'b0);

    for (int phase = 0; phase < 4; phase++) begin
      advance_percent = (phase == 0) ? 100 : (phase == 1) ? 70 : (phase == 2) ? 15 : 95;
      for (int n = 0; n < 4000; n++) begin
        @(negedge clk);
        advance = $urandom_range(99, 0) < advance_percent;
        draw_inputs();
      end
      if (phase == 1) begin
        @(negedge clk);
        rst_n = 1'b0;
        advance = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    @(negedge clk);
    advance = 1'b1;
    in_valid = 1'b0;
    repeat (GAIN_LATENCY + 2) @(negedge clk);

    if (errors == 0 && checked > 8000 && held > 1000 && clamped >= 5 && divided >= 4) begin
      $display("jal_gain_tb: PASS, %0d gains checked, %0d held cycles", checked, held);
    end else begin
      $display("jal_gain_tb: FAIL, %0d errors, %0d gains checked, %0d held cycles, %0d clamped, %0d divided", errors,
               checked, held, clamped, divided);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("jal_gain_tb: FAIL, watchdog");
    $fatal(1);
  end

endmodule
