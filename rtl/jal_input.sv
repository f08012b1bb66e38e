// The input stage takes the stream through a two-entry skid buffer, so that s_axis_tready comes from a register,
// and works on the beat at its head. A configuration beat loads the configuration registers, a data beat is counted
// into the open ramp and sent on to the magnitude unit and the ramp buffer, and the head waits while the ramp would
// be a fourth live one or its write would overtake the output pass of the ramp two before it. Each closed ramp's
// record is delayed to meet its floor from the sorter.
module jal_input
  import jal_pkg::*;
#(
  parameter logic [9:0] FLOOR_SCALE_RESET = 10'd106
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic bin_valid,
  output logic [127:0] bin_data,
  output logic write_commit,
  output logic write_odd,
  output logic [7:0] write_address,
  output logic sort_first,
  output logic sort_capture,
  output config_t ramp_config,
  output logic [8:0] ramp_beats,
  output logic ramp_length_error,
  input  logic [1:0] read_ramp,
  input  logic [7:0] read_slot,
  input  logic ramp_done
);

  localparam int CAPTURE_STAGE = MAGNITUDE_LATENCY + 1;
  localparam int RECORD_STAGES = CAPTURE_STAGE + FLOOR_LATENCY;

  // Reset values in field order
  localparam config_t CONFIG_RESET = {FLOOR_SCALE_RESET, 8'd48, 3'd3, 3'd3, 16'd2048, 16'd64, 4'd8, 1'b0};

  typedef struct packed {
    logic user;
    logic last;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    config_t settings;
    logic [8:0] beats;
    logic length_error;
  } ramp_record_t;

  logic ready_q;
  logic head_valid_q;
  logic skid_valid_q;
  beat_t head_q;
  beat_t skid_q;
  logic transfer;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  logic [8:0] beats_q;
  logic [1:0] ramp_number_q;
  logic [1:0] live_q;
  config_t beat_config;
  config_t live_config;
  logic [$bits(config_t)-1:1] config_q;
  logic relearn_q;
  config_t settings_q;
  logic config_load;
  logic config_clk;
  logic settings_clk;
  logic beats_clk;

  logic head_data;
  logic head_config;
  logic starts;
  logic stores;
  logic closes;
  logic live_block;
  logic write_block;
  logic consume;
  logic [1:0] ramp_distance;
  ramp_record_t close_record;

  logic [RECORD_STAGES-1:1] close_valid_q;
  ramp_record_t close_record_q [RECORD_STAGES:1];
  ramp_record_t gate_record;
  logic [MAGNITUDE_LATENCY:1] first_q;

  // Skid buffer
  assign transfer = s_axis_tvalid && ready_q;
  assign head_free = !head_valid_q || consume;
  assign head_load = head_free && (skid_valid_q || transfer);
  assign skid_load = transfer && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= head_free || !(skid_valid_q || transfer);
      head_valid_q <= !head_free || skid_valid_q || transfer;
      skid_valid_q <= !head_free && (skid_valid_q || transfer);
    end
  end

  // The registers behind the ports clear one edge after rst_n is sampled low, so the handshake outputs are
  // masked with the sampled reset to stop a transfer at that edge.
  assign s_axis_tready = ready_q && rst_n;

  jal_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  jal_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  // Beat classification
  // A ramp is open while it has beats, and bins past the 256th are dropped until the ramp closes.
  assign head_data = head_valid_q && !head_q.user;
  assign head_config = head_valid_q && head_q.user;
  assign starts = head_data && beats_q == 9'd0;
  assign stores = head_data && !beats_q[8];
  assign closes = (head_data && head_q.last) || (head_config && beats_q != 9'd0);

  // Flow control
  // We hold the head while its ramp would be a fourth live one, or while it would write a word that the ramp two
  // before it has not read yet. Holding it fills the skid entry, which then lowers s_axis_tready.
  assign ramp_distance = ramp_number_q - read_ramp;
  assign live_block = starts && live_q == 2'd3;
  assign write_block = stores && ramp_distance == 2'd2 && read_slot <= {beats_q[7:1], 1'b0};
  assign consume = head_valid_q && !live_block && !write_block;

  // Bins and ramp buffer writes
  // A word is written at its odd bin, or at once when the ramp ends on an even bin. A configuration beat that
  // closes such a ramp writes its half-filled word without new data.
  assign bin_valid = consume && stores;
  assign bin_data = head_q.data;
  assign write_odd = beats_q[0];
  assign write_address = {ramp_number_q[0], beats_q[7:1]};
  assign write_commit = consume && ((stores && (beats_q[0] || head_q.last)) || (head_config && beats_q[0]));

  // Bin counter
  jal_clock_gate u_beats_gate (
    .clk(clk),
    .enable((consume && (stores || closes)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (!rst_n) begin
      beats_q <= 9'd0;
    end else if (closes) begin
      beats_q <= 9'd0;
    end else begin
      beats_q <= beats_q + 9'd1;
    end
  end

  // Ramp and live counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_number_q <= 2'd0;
      live_q <= 2'd0;
    end else begin
      ramp_number_q <= ramp_number_q + 2'((consume && closes) ? 1 : 0);
      live_q <= live_q + 2'((consume && starts) ? 1 : 0) - 2'(ramp_done ? 1 : 0);
    end
  end

  // Configuration registers
  // The relearn bit is not a register but a pending request, which the next ramp to start takes and clears.
  assign beat_config = config_from_beat(head_q.data);
  assign config_load = consume && head_config;

  jal_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_q <= CONFIG_RESET[$bits(config_t)-1:1];
    end else begin
      config_q <= beat_config[$bits(config_t)-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relearn_q <= 1'b0;
    end else if (config_load) begin
      relearn_q <= relearn_q || beat_config.relearn;
    end else if (consume && starts) begin
      relearn_q <= 1'b0;
    end
  end

  assign live_config = {config_q, relearn_q};

  // Per-ramp copy
  jal_clock_gate u_settings_gate (
    .clk(clk),
    .enable(consume && starts),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings_q <= live_config;
  end

  // Ramp record
  // A ramp that starts and closes on one beat has no copy yet, so we take the live registers.
  assign close_record.settings = starts ? live_config : settings_q;
  assign close_record.beats = head_data ? (beats_q[8] ? 9'd256 : beats_q + 9'd1) : beats_q;
  assign close_record.length_error = !(head_data && beats_q == 9'd255);

  // Record delay
  // The record follows the ramp's last bin through the magnitude unit, starts the sorter's capture and reaches the
  // gate with the floor, where the sorter's floor_valid marks it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid_q <= '0;
    end else begin
      close_valid_q <= {close_valid_q[RECORD_STAGES-2:1], consume && closes};
    end
  end

  for (genvar i = 1; i <= RECORD_STAGES; i++) begin : g_record
    logic stage_load;
    logic stage_clk;
    ramp_record_t stage_record;
    ramp_record_t record_q;

    if (i == 1) begin : g_first
      assign stage_load = consume && closes;
      assign stage_record = close_record;
    end else begin : g_later
      assign stage_load = close_valid_q[i-1];
      assign stage_record = close_record_q[i-1];
    end

    jal_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      record_q <= stage_record;
    end

    assign close_record_q[i] = record_q;
  end

  assign sort_capture = close_valid_q[CAPTURE_STAGE];
  assign gate_record = close_record_q[RECORD_STAGES];
  assign ramp_config = gate_record.settings;
  assign ramp_beats = gate_record.beats;
  assign ramp_length_error = gate_record.length_error;

  // Sorter first insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else begin
      first_q <= {first_q[MAGNITUDE_LATENCY-1:1], consume && starts};
    end
  end

  assign sort_first = first_q[MAGNITUDE_LATENCY];

endmodule
