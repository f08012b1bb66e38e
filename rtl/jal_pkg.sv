// Shared types, formats and unit latencies
package jal_pkg;

  localparam int BINS = 256;
  localparam int CHANNELS = 4;
  localparam int SUM_WIDTH = 18;
  localparam int FLOOR_WIDTH = 22;
  localparam int CLEAN_WIDTH = 26;
  localparam int GAIN_WIDTH = 16;
  localparam logic [GAIN_WIDTH-1:0] GAIN_ONE = 16'h8000;
  localparam logic [SUM_WIDTH-1:0] SORT_EMPTY = '1;

  // Unit latencies in clock cycles, fixed by the pipeline plan
  localparam int MAGNITUDE_LATENCY = 2;
  localparam int FLOOR_LATENCY = 1;
  localparam int GAIN_LATENCY = 11;
  localparam int SCALE_LATENCY = 3;

  // Configuration beat fields
  typedef struct packed {
    logic [9:0] floor_scale;
    logic [7:0] gate_ratio;
    logic [2:0] clean_shift;
    logic [2:0] ref_shift;
    logic [15:0] gain_min;
    logic [15:0] clean_floor_min;
    logic [3:0] reacquire_count;
    logic relearn;
  } config_t;

  // Per-ramp record after the gate decision
  typedef struct packed {
    logic interfered;
    logic frozen;
    logic acquiring;
    logic length_error;
    logic unity_gain;
    logic write_reference;
    logic load_reference;
    logic [2:0] ref_shift;
    logic [15:0] gain_min;
    logic [FLOOR_WIDTH-1:0] floor;
    logic [FLOOR_WIDTH-1:0] noise;
    logic [8:0] beat_count;
  } record_t;

  function automatic config_t config_from_beat(input logic [127:0] data);
    config_t result;
    result.floor_scale = data[9:0];
    result.gate_ratio = data[23:16];
    result.clean_shift = data[26:24];
    result.ref_shift = data[30:28];
    result.gain_min = data[47:32];
    result.clean_floor_min = data[63:48];
    result.reacquire_count = data[67:64];
    result.relearn = data[68];
    return result;
  endfunction

  // Absolute value of a sample, 32768 for -32768
  function automatic logic [16:0] absolute(input logic signed [15:0] value);
    return value[15] ? 17'(-{value[15], value}) : {1'b0, value};
  endfunction

  // Magnitude estimate max + 3/8 min from the larger and smaller absolute value
  function automatic logic [15:0] ordered_magnitude(input logic [16:0] larger, input logic [16:0] smaller);
    logic [18:0] three_smaller;
    three_smaller = {2'b00, smaller} + {1'b0, smaller, 1'b0};
    return 16'(larger + 17'(three_smaller >> 3));
  endfunction

  function automatic logic [31:0] status_word(input record_t record);
    return {2'b00, record.floor, 4'b0000, record.length_error, record.acquiring, record.frozen, record.interfered};
  endfunction

endpackage
