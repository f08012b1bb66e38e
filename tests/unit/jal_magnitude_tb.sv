// Unit testbench of jal_magnitude against the magnitude formula of the interface specification
module jal_magnitude_tb;
  import jal_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic [SUM_WIDTH-1:0] out_sum;

  int errors = 0;
  int checked = 0;
  int largest = 0;

  always #5 clk = ~clk;

  jal_magnitude dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sum(out_sum)
  );

  // Model
  function automatic int channel_magnitude(logic signed [15:0] sample_i, logic signed [15:0] sample_q);
    int magnitude_i;
    int magnitude_q;
    int larger;
    int smaller;
    magnitude_i = (sample_i < 0) ? -int'(sample_i) : int'(sample_i);
    magnitude_q = (sample_q < 0) ? -int'(sample_q) : int'(sample_q);
    larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
    return larger + ((3 * smaller) >> 3);
  endfunction

  // The reference slices build the magnitude from these two package functions
  function automatic logic [15:0] package_magnitude(logic signed [15:0] sample_i, logic signed [15:0] sample_q);
    logic [16:0] absolute_i;
    logic [16:0] absolute_q;
    absolute_i = absolute(sample_i);
    absolute_q = absolute(sample_q);
    if (absolute_i > absolute_q) begin
      return ordered_magnitude(absolute_i, absolute_q);
    end
    return ordered_magnitude(absolute_q, absolute_i);
  endfunction

  function automatic int bin_sum(logic [127:0] data);
    int total;
    total = 0;
    for (int c = 0; c < 4; c++) begin
      total += channel_magnitude(data[32*c+:16], data[32*c+16+:16]);
      if (package_magnitude(data[32*c+:16], data[32*c+16+:16])
          != 16'(channel_magnitude(data[32*c+:16], data[32*c+16+:16]))) begin
        $display("ERROR: package magnitude differs from the formula for %h", data[32*c+:32]);
        errors++;
      end
    end
    return total;
  endfunction

  // Stimulus
  function automatic logic [15:0] draw_sample();
    case ($urandom_range(7, 0))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'($urandom_range(8, 0));
      4: return -16'($urandom_range(8, 0));
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [127:0] draw_bin();
    logic [127:0] data;
    for (int c = 0; c < 4; c++) begin
      data[32*c+:16] = draw_sample();
      data[32*c+16+:16] = ($urandom_range(3, 0) == 0) ? data[32*c+:16] : draw_sample();
      if ($urandom_range(5, 0) == 0) begin
        data[32*c+16+:16] = -data[32*c+:16];
      end
    end
    return data;
  endfunction

  // Checker
  int expected_sum [$];
  bit valid_line [$];

  always @(posedge clk) begin
    if (valid_line.size() == 2) begin
      bit want_valid;
      int want_sum;
      want_valid = valid_line.pop_front();
      want_sum = expected_sum.pop_front();
      if (out_valid !== want_valid) begin
        $display("ERROR: out_valid %b, expected %b at %0t", out_valid, want_valid, $time);
        errors++;
      end
      if (want_valid) begin
        checked++;
        largest = (want_sum > largest) ? want_sum : largest;
        if (out_sum !== SUM_WIDTH'(want_sum)) begin
          $display("ERROR: out_sum %0d, expected %0d at %0t", out_sum, want_sum, $time);
          errors++;
        end
      end
    end
    if (!rst_n) begin
      valid_line.delete();
      expected_sum.delete();
      valid_line.push_back(1'b0);
      expected_sum.push_back(0);
    end else begin
      valid_line.push_back(in_valid);
      expected_sum.push_back(bin_sum(in_data));
    end
  end

  task automatic drive(int count, int valid_percent);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      in_valid = $urandom_range(99, 0) < valid_percent;
      in_data = draw_bin();
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Largest sum, all channels at -32768
    @(negedge clk);
    in_valid = 1'b1;
    in_data = {8{16'h8000}};
    @(negedge clk);
    in_data = '0;

    drive(4000, 100);
    drive(2000, 50);

    // Reset with valid bins in flight
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    drive(2000, 80);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (errors == 0 && checked > 5000 && largest == 180224) begin
      $display("jal_magnitude_tb: PASS, %0d sums checked", checked);
    end else begin
      $display("jal_magnitude_tb: FAIL, %0d errors, %0d sums checked, largest %0d", errors, checked, largest);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("jal_magnitude_tb: FAIL, watchdog");
    $fatal(1);
  end

endmodule
