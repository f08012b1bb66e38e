// The reference of one channel is read on port A together with the bin's sample from the ramp buffer, updated in
// the slice and written back on port B three cycles later. Its magnitude, from the value as read, goes north to the
// gain unit. Everything moves on advance, and port B writes only in an advancing cycle, so a stall never writes a
// bin twice or skips one.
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
    logic load;
    logic [2:0] shift;
    logic [7:0] address;
  } update_t;

  update_t read_q;
  update_t apply_q;
  logic [31:0] reference;
  logic [31:0] updated;
  logic write_q;
  logic [7:0] write_address_q;
  logic [31:0] write_data_q;
  logic [15:0] magnitude_q;
  logic [15:0] magnitude_north_q;
  logic stage_clk;

  // Rounded step toward the sample
  // A shift of 0 gives a rounding term of 0 and a step of the whole difference, so the result is the sample.
  function automatic logic [15:0] step(input logic [15:0] current, input logic [15:0] target, input logic [2:0] shift);
    logic signed [17:0] difference;
    logic signed [17:0] rounded;
    difference = 18'(signed'(target)) - 18'(signed'(current));
    rounded = difference + signed'(18'((18'd1 << shift) >> 1));
    return current + 16'(rounded >>> shift);
  endfunction

  // Pipeline clock
  jal_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Update controls
  always_ff @(posedge stage_clk) begin
    read_q <= {update_write, update_load, update_shift, address};
    apply_q <= read_q;
    if (!rst_n) begin
      read_q.write <= 1'b0;
      apply_q.write <= 1'b0;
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
  assign updated[15:0] = apply_q.load ? sample[15:0] : step(reference[15:0], sample[15:0], apply_q.shift);
  assign updated[31:16] = apply_q.load ? sample[31:16] : step(reference[31:16], sample[31:16], apply_q.shift);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= apply_q.write;
    end
  end

  always_ff @(posedge stage_clk) begin
    write_address_q <= apply_q.address;
    write_data_q <= updated;
    magnitude_q <= magnitude(reference[15:0], reference[31:16]);
    magnitude_north_q <= magnitude_q;
  end

  assign reference_magnitude = magnitude_north_q;

endmodule
