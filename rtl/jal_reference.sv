// The reference of one channel is read on port A together with the bin's sample from the ramp buffer, updated in
// the slice and written back on port B five cycles after the read. The sample arrives registered from the word split,
// one cycle after the read register, and the update takes two stages, the rounded difference and then the step. Its
// magnitude, from the value as read, takes two stages and a register for the way north to the gain unit. Everything
// moves on advance, and port B writes only in an advancing cycle, so a stall never writes a bin twice or skips one.
module jal_reference
  import jal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic read_enable,
  input  logic [7:0] address,
  input  logic update_write,
  input  logic update_load,
  input  logic [2:0] update_shift,
  input  logic [31:0] sample,
  output logic [15:0] reference_magnitude
);

  typedef struct packed {
    logic write;
    logic [2:0] shift;
    logic [7:0] address;
  } update_t;

  update_t read_q;
  update_t align_q;
  update_t round_q;
  update_t step_q;
  logic [31:0] reference;
  logic [31:0] reference_q;
  logic [31:0] current_q;
  logic signed [17:0] rounded_i_q;
  logic signed [17:0] rounded_q_q;
  logic [31:0] updated;
  logic write_q;
  logic [7:0] write_address_q;
  logic [31:0] write_data_q;
  logic stage_clk;

  // Rounded difference toward the sample
  // A shift of 0 gives a rounding term of 0 and a step of the whole difference, so the result is the sample.
  function automatic logic signed [17:0] rounded_difference(input logic [15:0] current, input logic [15:0] target,
                                                            input logic [2:0] shift);
    return 18'(signed'(target)) - 18'(signed'(current)) + signed'(18'((18'd1 << shift) >> 1));
  endfunction

  // Pipeline clock
  jal_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Update controls
  // A load is a step with a shift of 0.
  always_ff @(posedge stage_clk) begin
    read_q <= {update_write, update_load ? 3'd0 : update_shift, address};
    align_q <= read_q;
    round_q <= align_q;
    step_q <= round_q;
    if (!rst_n) begin
      read_q.write <= 1'b0;
      align_q.write <= 1'b0;
      round_q.write <= 1'b0;
      step_q.write <= 1'b0;
    end
  end

  // Memory
  jal_sram_tp u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable && advance),
    .read_address(address),
    .capture(advance),
    .read_data(reference),
    .write_enable(write_q && advance),
    .write_address(write_address_q),
    .write_data(write_data_q)
  );

  // Update
  always_ff @(posedge stage_clk) begin
    reference_q <= reference;
    current_q <= reference_q;
    rounded_i_q <= rounded_difference(reference_q[15:0], sample[15:0], round_q.shift);
    rounded_q_q <= rounded_difference(reference_q[31:16], sample[31:16], round_q.shift);
  end

  assign updated[15:0] = current_q[15:0] + 16'(rounded_i_q >>> step_q.shift);
  assign updated[31:16] = current_q[31:16] + 16'(rounded_q_q >>> step_q.shift);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= step_q.write;
    end
  end

  always_ff @(posedge stage_clk) begin
    write_address_q <= step_q.address;
    write_data_q <= updated;
  end

  // Magnitude, absolute values and their order first
  logic [16:0] absolute_i_q;
  logic [16:0] absolute_q_q;
  logic i_larger_q;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic [15:0] magnitude_q;
  logic [15:0] magnitude_north_q;

  always_ff @(posedge stage_clk) begin
    absolute_i_q <= absolute(reference[15:0]);
    absolute_q_q <= absolute(reference[31:16]);
    i_larger_q <= absolute(reference[15:0]) > absolute(reference[31:16]);
  end

  assign larger = i_larger_q ? absolute_i_q : absolute_q_q;
  assign smaller = i_larger_q ? absolute_q_q : absolute_i_q;

  always_ff @(posedge stage_clk) begin
    magnitude_q <= ordered_magnitude(larger, smaller);
    magnitude_north_q <= magnitude_q;
  end

  assign reference_magnitude = magnitude_north_q;

endmodule
