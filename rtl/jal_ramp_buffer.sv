// The ramp buffer holds two ramps in four single-port macros, one per channel and two bins per word. Bins come down
// from the input stage through two register stages and are paired into words at the macro, and a write always
// takes the port. The output stage issues a read only into a cycle that no write takes, so reads use the free
// cycles, and the read word is split back into bins and registered at the macro.
module jal_ramp_buffer
  import jal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic write_valid,
  input  logic [127:0] write_data,
  input  logic write_odd,
  input  logic write_commit,
  input  logic [7:0] write_address,
  output logic port_busy,
  input  logic read_enable,
  input  logic [7:0] read_address,
  input  logic read_odd,
  input  logic read_in_range,
  output logic [127:0] sample
);

  localparam int WRITE_STAGES = 2;

  typedef struct packed {
    logic odd;
    logic [7:0] address;
    logic [127:0] data;
  } write_t;

  logic [WRITE_STAGES:1] stage_valid_q;
  logic [WRITE_STAGES:1] stage_commit_q;
  write_t stage_q [WRITE_STAGES:1];
  write_t last_stage;

  logic [2:1] read_odd_q;
  logic [2:1] read_in_range_q;
  logic tag_clk;

  // Write pipeline
  // These stages carry the bins from the north band through the spine to the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_commit_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[WRITE_STAGES-1:1], write_valid};
      stage_commit_q <= {stage_commit_q[WRITE_STAGES-1:1], write_commit};
    end
  end

  for (genvar i = 1; i <= WRITE_STAGES; i++) begin : g_stage
    logic stage_load;
    logic stage_clk;
    write_t stage_input;
    write_t stage_data_q;

    if (i == 1) begin : g_first
      assign stage_load = write_valid || write_commit;
      assign stage_input = {write_odd, write_address, write_data};
    end else begin : g_later
      assign stage_load = stage_valid_q[i-1] || stage_commit_q[i-1];
      assign stage_input = stage_q[i-1];
    end

    jal_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data_q <= stage_input;
    end

    assign stage_q[i] = stage_data_q;
  end

  assign last_stage = stage_q[WRITE_STAGES];

  // Write in the next cycle
  assign port_busy = stage_commit_q[WRITE_STAGES];

  // Read tags
  jal_clock_gate u_tag_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    read_odd_q <= {read_odd_q[1], read_odd};
    read_in_range_q <= {read_in_range_q[1], read_in_range};
  end

  // Lanes
  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    logic [31:0] even_q;
    logic [31:0] odd_q;
    logic write_q;
    logic [7:0] write_address_q;
    logic [63:0] read_data;
    logic [31:0] sample_q;
    logic even_clk;
    logic odd_clk;
    logic address_clk;

    // Word pairing
    jal_clock_gate u_even_gate (
      .clk(clk),
      .enable(stage_valid_q[WRITE_STAGES] && !last_stage.odd),
      .test_enable(scan_en),
      .gated_clk(even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_q <= last_stage.data[32*c+:32];
    end

    jal_clock_gate u_odd_gate (
      .clk(clk),
      .enable(stage_valid_q[WRITE_STAGES] && last_stage.odd),
      .test_enable(scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd_q <= last_stage.data[32*c+:32];
    end

    // Write command
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= 1'b0;
      end else begin
        write_q <= stage_commit_q[WRITE_STAGES];
      end
    end

    jal_clock_gate u_address_gate (
      .clk(clk),
      .enable(stage_commit_q[WRITE_STAGES]),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      write_address_q <= last_stage.address;
    end

    // Macro
    // The output stage issues a read only into a cycle with advance high and no write, so the macro's output
    // register moves with the output pipeline like any other stage.
    jal_sram_sp u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_q),
      .read_enable(read_enable),
      .address(write_q ? write_address_q : read_address),
      .write_data({odd_q, even_q}),
      .capture(advance),
      .read_data(read_data)
    );

    // Word split
    // The read tags reach all four slices, so the split bin is registered here before the reference update uses it.
    always_ff @(posedge tag_clk) begin
      sample_q <= read_in_range_q[2] ? (read_odd_q[2] ? read_data[63:32] : read_data[31:0]) : 32'd0;
    end

    assign sample[32*c+:32] = sample_q;
  end

endmodule
