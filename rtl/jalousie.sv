// Range-domain interference suppressor of four receiver channels
module jalousie
  import jal_pkg::*;
#(
  parameter int SORT_DEPTH = 40,
  parameter logic [9:0] FLOOR_SCALE_RESET = 10'd138
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic [0:0] s_axis_tuser,
  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic [31:0] m_axis_tuser
);

  // Output pipeline stages, counted in advancing cycles from the issue register
  localparam int SAMPLE_STAGE = 3;
  localparam int GAIN_STAGE = 5;
  localparam int SCALER_DELAY = GAIN_STAGE + GAIN_LATENCY - SAMPLE_STAGE;

  logic reset_n_q;

  logic bin_valid;
  logic [127:0] bin_data;
  logic write_commit;
  logic write_odd;
  logic [7:0] write_address;
  logic sort_first;
  logic sort_capture;
  logic sum_valid;
  logic [SUM_WIDTH-1:0] sum;
  logic floor_valid;
  logic [SUM_WIDTH-1:0] floor_entry;

  config_t ramp_config;
  logic [8:0] ramp_beats;
  logic ramp_length_error;
  logic record_valid;
  record_t record;
  logic record_ready;

  logic advance;
  logic port_busy;
  logic read_enable;
  logic [7:0] read_address;
  logic read_odd;
  logic read_in_range;
  logic [1:0] read_ramp;
  logic [7:0] read_slot;
  logic [127:0] sample;
  logic reference_read;
  logic [7:0] reference_address;
  logic reference_write;
  logic reference_load;
  logic [2:0] reference_shift;
  logic [15:0] reference_magnitude [CHANNELS];

  logic gain_valid;
  logic [FLOOR_WIDTH-1:0] gain_noise;
  logic [15:0] gain_min;
  logic gain_unity;
  logic [GAIN_WIDTH-1:0] gain;
  logic [127:0] scaled;
  logic ramp_done;

  // Reset register
  // Every unit takes its synchronous reset from this one flop, so no port depends on rst_n through logic.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Input side
  jal_input #(
    .FLOOR_SCALE_RESET(FLOOR_SCALE_RESET)
  ) u_input (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser[0]),
    .bin_valid(bin_valid),
    .bin_data(bin_data),
    .write_commit(write_commit),
    .write_odd(write_odd),
    .write_address(write_address),
    .sort_first(sort_first),
    .sort_capture(sort_capture),
    .ramp_config(ramp_config),
    .ramp_beats(ramp_beats),
    .ramp_length_error(ramp_length_error),
    .read_ramp(read_ramp),
    .read_slot(read_slot),
    .ramp_done(ramp_done)
  );

  jal_magnitude u_magnitude (
    .clk(clk),
    .rst_n(reset_n_q),
    .in_valid(bin_valid),
    .in_data(bin_data),
    .out_valid(sum_valid),
    .out_sum(sum)
  );

  jal_sorter #(
    .DEPTH(SORT_DEPTH)
  ) u_sorter (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .insert_valid(sum_valid),
    .insert_first(sort_first),
    .insert_value(sum),
    .capture(sort_capture),
    .floor_valid(floor_valid),
    .floor_entry(floor_entry)
  );

  // The input stage delays each ramp's record to arrive with its floor
  jal_gate u_gate (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .ramp_valid(floor_valid),
    .ramp_entry(floor_entry),
    .ramp_config(ramp_config),
    .ramp_beats(ramp_beats),
    .ramp_length_error(ramp_length_error),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready)
  );

  jal_ramp_buffer u_ramp_buffer (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .advance(advance),
    .write_valid(bin_valid),
    .write_data(bin_data),
    .write_odd(write_odd),
    .write_commit(write_commit),
    .write_address(write_address),
    .port_busy(port_busy),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_odd(read_odd),
    .read_in_range(read_in_range),
    .sample(sample)
  );

  // Output side
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    jal_reference u_reference (
      .clk(clk),
      .rst_n(reset_n_q),
      .scan_en(scan_en),
      .advance(advance),
      .read_enable(reference_read),
      .address(reference_address),
      .update_write(reference_write),
      .update_load(reference_load),
      .update_shift(reference_shift),
      .sample(sample[32*c+:32]),
      .reference_magnitude(reference_magnitude[c])
    );

    jal_scaler #(
      .DELAY(SCALER_DELAY)
    ) u_scaler (
      .clk(clk),
      .scan_en(scan_en),
      .advance(advance),
      .in_sample(sample[32*c+:32]),
      .in_gain(gain),
      .out_sample(scaled[32*c+:32])
    );
  end

  jal_gain u_gain (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(gain_valid),
    .in_magnitude(reference_magnitude),
    .in_noise(gain_noise),
    .in_gain_min(gain_min),
    .in_unity(gain_unity),
    .out_valid(),
    .out_gain(gain)
  );

  jal_output #(
    .GAIN_STAGE(GAIN_STAGE)
  ) u_output (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready),
    .port_busy(port_busy),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_odd(read_odd),
    .read_in_range(read_in_range),
    .reference_read(reference_read),
    .reference_address(reference_address),
    .reference_write(reference_write),
    .reference_load(reference_load),
    .reference_shift(reference_shift),
    .read_ramp(read_ramp),
    .read_slot(read_slot),
    .gain_valid(gain_valid),
    .gain_noise(gain_noise),
    .gain_min(gain_min),
    .gain_unity(gain_unity),
    .scaled(scaled),
    .advance(advance),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ramp_done(ramp_done)
  );

endmodule
