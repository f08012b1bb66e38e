// Unit testbench of jal_scaler against the rounding formula of the interface specification
module jal_scaler_tb #(
  parameter int DELAY = 13
);
  import jal_pkg::*;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic [31:0] in_sample = '0;
  logic [GAIN_WIDTH-1:0] in_gain = '0;
  logic [31:0] out_sample;

  bit [31:0] samples [$];
  bit [GAIN_WIDTH-1:0] gains [$];
  int errors = 0;
  int checked = 0;
  int held = 0;
  int extremes = 0;
  int advance_percent = 100;

  always #5 clk = ~clk;

  jal_scaler #(
    .DELAY(DELAY)
  ) dut (
    .clk(clk),
    .scan_en(1'b0),
    .advance(advance),
    .in_sample(in_sample),
    .in_gain(in_gain),
    .out_sample(out_sample)
  );

  // Model
  function automatic bit [15:0] scale(bit [15:0] sample, bit [GAIN_WIDTH-1:0] gain);
    longint product;
    product = longint'($signed(sample)) * longint'(gain) + 16384;
    return 16'(product >>> 15);
  endfunction

  // Stimulus
  function automatic bit [15:0] draw_sample();
    case ($urandom_range(7, 0))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'hFFFF;
      3: return 16'h0001;
      4: return 16'($urandom_range(3, 0)) - 16'd2;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic bit [GAIN_WIDTH-1:0] draw_gain();
    case ($urandom_range(7, 0))
      0: return GAIN_ONE;
      1: return 16'd0;
      2: return 16'd1;
      3: return 16'd16384;
      4: return 16'd32767;
      default: return 16'($urandom_range(32768, 0));
    endcase
  endfunction

  // Checker
  logic [31:0] previous;
  bit advanced = 1'b0;

  always @(posedge clk) begin
    advanced = advance;
    if (advance) begin
      samples.push_back(in_sample);
      gains.push_back(in_gain);
    end
  end

  always @(negedge clk) begin
    int count;
    count = gains.size();
    if (!advanced && count > 0 && out_sample !== previous) begin
      $display("ERROR: output moved without advance at %0t", $time);
      errors++;
    end
    if (!advanced && count > 0) begin
      held++;
    end
    if (advanced && count > DELAY + SCALE_LATENCY) begin
      bit [31:0] sample;
      bit [GAIN_WIDTH-1:0] gain;
      bit [31:0] want;
      sample = samples[count - SCALE_LATENCY - DELAY];
      gain = gains[count - SCALE_LATENCY];
      want = {scale(sample[31:16], gain), scale(sample[15:0], gain)};
      checked++;
      if (gain == GAIN_ONE && (sample[15:0] == 16'h8000 || sample[15:0] == 16'h7FFF)) begin
        extremes++;
        if (want[15:0] != sample[15:0]) begin
          $display("ERROR: model does not pass %h at gain 1.0", sample[15:0]);
          errors++;
        end
      end
      if (out_sample !== want) begin
        $display("ERROR: out_sample %h, expected %h (sample %h, gain %0d) at %0t", out_sample, want, sample, gain,
                 $time);
        errors++;
      end
    end
    previous = out_sample;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int phase = 0; phase < 4; phase++) begin
      advance_percent = (phase == 0) ? 100 : (phase == 1) ? 60 : (phase == 2) ? 10 : 90;
      for (int n = 0; n < 4000; n++) begin
        @(negedge clk);
        advance = $urandom_range(99, 0) < advance_percent;
        in_sample = {draw_sample(), draw_sample()};
        in_gain = draw_gain();
      end
    end

    // Rounding ties and their neighbours, with the gain held so that every sample meets it
    advance_percent = 80;
    for (int n = 0; n < 600; n++) begin
      @(negedge clk);
      advance = $urandom_range(99, 0) < advance_percent;
      in_gain = (n < 300) ? 16'd1 : 16'd16384;
      for (int half = 0; half < 2; half++) begin
        in_sample[16*half+:16] = (n < 300) ? 16'(16384 + $urandom_range(2, 0) - 1) : 16'($urandom_range(7, 0)) - 16'd4;
        if ($urandom_range(1, 0) == 1) begin
          in_sample[16*half+:16] = -in_sample[16*half+:16];
        end
      end
    end

    @(negedge clk);
    advance = 1'b0;
    repeat (2) @(negedge clk);

    if (errors == 0 && checked > 8000 && held > 1000 && extremes > 20) begin
      $display("jal_scaler_tb DELAY=%0d: PASS, %0d samples checked, %0d held cycles", DELAY, checked, held);
    end else begin
      $display("jal_scaler_tb DELAY=%0d: FAIL, %0d errors, %0d samples checked, %0d held cycles, %0d extremes", DELAY,
               errors, checked, held, extremes);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("jal_scaler_tb DELAY=%0d: FAIL, watchdog", DELAY);
    $fatal(1);
  end

endmodule
