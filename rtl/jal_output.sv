// The output stage runs one pass of 256 slots for each record that the gate completes, in order. Each slot reads
// its bin from the ramp buffer and the reference and follows it through the reference update, the gain and the
// scalers into a three-entry skid buffer that drives the output stream. The whole pipeline moves on advance, which
// is registered from the skid buffer's room, so a stalled output holds every stage and every SRAM read in place.
module jal_output
  import jal_pkg::*;
#(
  parameter int GAIN_STAGE = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic record_valid,
  input  record_t record,
  output logic record_ready,
  input  logic port_busy,
  output logic read_enable,
  output logic [7:0] read_address,
  output logic read_odd,
  output logic read_in_range,
  output logic reference_read,
  output logic [7:0] reference_address,
  output logic reference_write,
  output logic reference_load,
  output logic [2:0] reference_shift,
  output logic [1:0] read_ramp,
  output logic [7:0] read_slot,
  output logic gain_valid,
  output logic [FLOOR_WIDTH-1:0] gain_noise,
  output logic [15:0] gain_min,
  output logic gain_unity,
  input  logic [127:0] scaled,
  output logic advance,
  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic [31:0] m_axis_tuser,
  output logic ramp_done
);

  localparam int OUTPUT_STAGE = GAIN_STAGE + GAIN_LATENCY + SCALE_LATENCY;
  localparam int ENTRIES = 3;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic read;
    logic in_range;
    logic write;
    logic load;
    logic [2:0] shift;
    logic half;
    logic [7:0] bin;
  } slot_t;

  logic advance_q;
  logic advance_next;
  logic push_q;
  logic push_next;
  logic pass_active_q;
  logic [7:0] slot_q;
  logic [1:0] pass_count_q;
  record_t pass_q;
  logic [8:0] pass_beats;
  logic pass_write;
  logic pass_load;
  logic [2:0] pass_shift;
  logic slot_in_range;
  logic slot_read;
  logic issue;
  logic issue_last;
  logic take;
  logic slot_clk;
  logic pass_clk;
  logic stage_clk;

  slot_t issue_q;
  logic [OUTPUT_STAGE:1] stage_valid_q;
  logic [GAIN_STAGE-1:1] stage_first_q;
  logic [OUTPUT_STAGE:1] stage_last_q;

  logic gain_load;
  logic gain_clk;
  logic gain_unity_q;
  logic [FLOOR_WIDTH-1:0] gain_noise_q;
  logic [15:0] gain_min_q;
  logic [31:0] status_q;
  logic status_clk;

  logic push;
  logic pop;
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_last_q;
  logic [127:0] entry_data_q [ENTRIES];
  logic [ENTRIES-1:0] kept_valid;
  logic [ENTRIES-1:0] kept_last;
  logic [ENTRIES-1:0] entry_write;

  // Pass sequencing
  // We issue a slot that reads the ramp buffer only when no write takes the port in the next cycle and advance
  // will still be high then, because the macro reads in the one cycle that the slot spends in issue_q. The next
  // record is taken as the last slot issues, so passes follow without a gap, and an idle stage issues slot 0
  // straight from the record at the head of the queue.
  assign pass_beats = pass_active_q ? pass_q.beat_count : record.beat_count;
  assign pass_write = pass_active_q ? pass_q.write_reference : record.write_reference;
  assign pass_load = pass_active_q ? pass_q.load_reference : record.load_reference;
  assign pass_shift = pass_active_q ? pass_q.ref_shift : record.ref_shift;
  assign slot_in_range = {1'b0, slot_q} < pass_beats;
  assign slot_read = slot_in_range && !slot_q[0];
  assign issue = (pass_active_q || record_valid) && advance_q && (!slot_read || (advance_next && !port_busy));
  assign issue_last = issue && slot_q == 8'd255;
  assign take = record_valid && (!pass_active_q || issue_last);
  assign record_ready = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      pass_count_q <= 2'd0;
    end else begin
      pass_active_q <= take || (pass_active_q && !issue_last);
      pass_count_q <= pass_count_q + 2'(issue_last ? 1 : 0);
    end
  end

  jal_clock_gate u_slot_gate (
    .clk(clk),
    .enable(issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_q <= 8'd0;
    end else begin
      slot_q <= slot_q + 8'd1;
    end
  end

  jal_clock_gate u_pass_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_q <= record;
  end

  assign read_ramp = pass_count_q;
  assign read_slot = slot_q;

  // Issue stage and slot tags
  // A slot takes OUTPUT_STAGE + 1 = 20 advancing cycles from issue_q to the skid buffer: read, read register, two
  // magnitude stages, transport north, GAIN_LATENCY in the gain unit and SCALE_LATENCY in the scalers. With 1
  // cycle in the skid buffer, 4 in the input stage and sorter and 5 in the gate and issue, a well-formed ramp's
  // first output beat follows its last input beat by 30 cycles, or 31 when its first read waits for a write.
  jal_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    issue_q.valid <= issue;
    issue_q.first <= issue && slot_q == 8'd0;
    issue_q.last <= issue_last;
    issue_q.read <= issue && slot_read;
    issue_q.in_range <= issue && slot_in_range;
    issue_q.write <= issue && slot_in_range && pass_write;
    issue_q.load <= pass_load;
    issue_q.shift <= pass_shift;
    issue_q.half <= pass_count_q[0];
    issue_q.bin <= slot_q;
    stage_valid_q <= {stage_valid_q[OUTPUT_STAGE-1:1], issue_q.valid};
    stage_first_q <= {stage_first_q[GAIN_STAGE-2:1], issue_q.first};
    stage_last_q <= {stage_last_q[OUTPUT_STAGE-1:1], issue_q.last};
    if (!rst_n) begin
      issue_q.valid <= 1'b0;
      issue_q.first <= 1'b0;
      issue_q.last <= 1'b0;
      issue_q.read <= 1'b0;
      issue_q.in_range <= 1'b0;
      issue_q.write <= 1'b0;
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_last_q <= '0;
    end
  end

  assign read_enable = issue_q.read;
  assign read_address = {issue_q.half, issue_q.bin[7:1]};
  assign read_odd = issue_q.bin[0];
  assign read_in_range = issue_q.in_range;
  assign reference_read = issue_q.in_range;
  assign reference_address = issue_q.bin;
  assign reference_write = issue_q.write;
  assign reference_load = issue_q.load;
  assign reference_shift = issue_q.shift;

  // Gain controls
  // Loaded as a pass's first slot enters the gain stage, and held for the whole pass.
  assign gain_load = advance_q && stage_valid_q[GAIN_STAGE-1] && stage_first_q[GAIN_STAGE-1];

  jal_clock_gate u_gain_gate (
    .clk(clk),
    .enable(gain_load),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_noise_q <= pass_q.noise;
    gain_min_q <= pass_q.gain_min;
    gain_unity_q <= pass_q.unity_gain;
  end

  assign gain_valid = stage_valid_q[GAIN_STAGE];
  assign gain_noise = gain_noise_q;
  assign gain_min = gain_min_q;
  assign gain_unity = gain_unity_q;

  // Ramp status
  // One register is enough, because the next pass's last slot issues 255 slots later, long after this one left.
  jal_clock_gate u_status_gate (
    .clk(clk),
    .enable(issue_last),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= status_word(pass_q);
  end

  // Skid buffer
  // Entry 0 drives the stream and the others shift down as it empties. We keep m_axis_tready out of advance, which
  // stays high while the entries and this cycle's push leave room for one more. Three entries then carry the full
  // rate, and the beat that arrives while advance falls always finds room. The push has a register of its own, equal
  // to advance_q && stage_valid_q[OUTPUT_STAGE], because advance_q fans out to every stage of the output pipeline.
  assign push = push_q;
  assign push_next = advance_next && (advance_q ? stage_valid_q[OUTPUT_STAGE-1] : stage_valid_q[OUTPUT_STAGE]);
  assign pop = entry_valid_q[0] && m_axis_tready;
  assign advance_next = !entry_valid_q[ENTRIES-1] && !(entry_valid_q[ENTRIES-2] && push);

  assign kept_valid = pop ? {1'b0, entry_valid_q[ENTRIES-1:1]} : entry_valid_q;
  assign kept_last = pop ? {1'b0, entry_last_q[ENTRIES-1:1]} : entry_last_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [127:0] data_q;

    if (i == 0) begin : g_head
      assign entry_write[i] = push && !kept_valid[i];
    end else begin : g_tail
      assign entry_write[i] = push && !kept_valid[i] && kept_valid[i-1];
    end

    jal_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[i] || (pop && kept_valid[i])),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (i == ENTRIES - 1) begin : g_top
      always_ff @(posedge entry_clk) begin
        data_q <= scaled;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        data_q <= entry_write[i] ? scaled : entry_data_q[i+1];
      end
    end

    assign entry_data_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      push_q <= 1'b0;
      entry_valid_q <= '0;
      entry_last_q <= '0;
    end else begin
      advance_q <= advance_next;
      push_q <= push_next;
      entry_valid_q <= kept_valid | entry_write;
      entry_last_q <= (kept_last & ~entry_write) | ({ENTRIES{stage_last_q[OUTPUT_STAGE]}} & entry_write);
    end
  end

  assign advance = advance_q;
  // Masked with the sampled reset for the same reason as s_axis_tready, and m_axis_tuser follows m_axis_tlast
  assign m_axis_tvalid = entry_valid_q[0] && rst_n;
  assign m_axis_tdata = entry_data_q[0];
  assign m_axis_tlast = entry_last_q[0] && rst_n;
  assign m_axis_tuser = m_axis_tlast ? status_q : 32'd0;
  assign ramp_done = pop && entry_last_q[0];

endmodule
