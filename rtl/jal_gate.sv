// The gate takes each complete ramp's decision in arrival order and keeps the records until the output takes them.
// A ramp is stored in one of three slots as it arrives. Its decision then takes four cycles (operand registers,
// partial products, sums and compares, decision), and a fifth moves the clean floor C. Only one ramp is decided at a
// time, because the next decision needs the C that this one leaves. The slots are read in arrival order as a
// valid/ready queue.
module jal_gate
  import jal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ramp_valid,
  input  logic [SUM_WIDTH-1:0] ramp_entry,
  input  config_t ramp_config,
  input  logic [8:0] ramp_beats,
  input  logic ramp_length_error,
  output logic record_valid,
  output record_t record,
  input  logic record_ready
);

  localparam int SLOTS = 3;
  localparam int ROWS = 10;
  localparam int WIDTH = CLEAN_WIDTH + 8;
  localparam int SCALED_WIDTH = SUM_WIDTH + 10;

  typedef struct packed {
    logic [SUM_WIDTH-1:0] entry;
    config_t setup;
    logic [8:0] beats;
    logic length_error;
  } arrival_t;

  typedef struct packed {
    logic [FLOOR_WIDTH-1:0] floor;
    logic interfered;
    logic acquiring;
    logic unity;
    logic [FLOOR_WIDTH-1:0] noise;
  } result_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Carry-save reduction of product rows
  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int total;
    level = rows;
    count = ROWS;
    while (count > 2) begin
      next = '0;
      total = 0;
      for (int index = 0; index < count; index += 3) begin
        if (index + 2 < count) begin
          next[total] = level[index] ^ level[index+1] ^ level[index+2];
          next[total+1] = ((level[index] & level[index+1]) | (level[index] & level[index+2])
                           | (level[index+1] & level[index+2])) << 1;
          total += 2;
        end else begin
          for (int rest = index; rest < count; rest++) begin
            next[total] = level[rest];
            total += 1;
          end
        end
      end
      level = next;
      count = total;
    end
    return {level[1], level[0]};
  endfunction

  logic [1:0] write_slot_q;
  logic [1:0] decide_slot_q;
  logic [1:0] read_slot_q;
  logic [1:0] waiting_q;
  logic [SLOTS-1:0] decided_q;
  logic [4:1] busy_q;
  logic acquired_q;
  logic [3:0] count_q;
  logic relearn_carry_q;
  logic [CLEAN_WIDTH-1:0] clean_floor_q;

  arrival_t slot_arrival [SLOTS];
  result_t slot_result [SLOTS];

  logic pending;
  logic load;
  logic take;
  logic decide;
  result_t decision;

  // Slot writes on arrival and on decision
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic arrive_clk;
    logic result_clk;
    arrival_t arrival_q;
    result_t result_q;

    jal_clock_gate u_arrive_gate (
      .clk(clk),
      .enable(ramp_valid && write_slot_q == 2'(s)),
      .test_enable(scan_en),
      .gated_clk(arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      arrival_q.entry <= ramp_entry;
      arrival_q.setup <= ramp_config;
      arrival_q.beats <= ramp_beats;
      arrival_q.length_error <= ramp_length_error;
    end

    jal_clock_gate u_result_gate (
      .clk(clk),
      .enable(decide && decide_slot_q == 2'(s)),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= decision;
    end

    assign slot_arrival[s] = arrival_q;
    assign slot_result[s] = result_q;
  end

  // Queue control
  // A ramp that arrives while the decision logic is idle and no earlier ramp waits is loaded in the arrival cycle,
  // straight from the ports, which keeps an isolated ramp's latency at four cycles. busy_q[n] marks the n-th cycle
  // after a load, and the next ramp loads once busy_q is empty.
  assign take = record_valid && record_ready;
  assign pending = waiting_q != 2'd0;
  assign load = (pending || ramp_valid) && busy_q == '0;
  assign decide = busy_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 2'd0;
      decide_slot_q <= 2'd0;
      read_slot_q <= 2'd0;
      waiting_q <= 2'd0;
      decided_q <= '0;
      busy_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        decided_q[s] <= (decided_q[s] && !(take && read_slot_q == 2'(s))) || (decide && decide_slot_q == 2'(s));
      end
      if (load && pending) begin
        waiting_q <= waiting_q - 2'd1 + 2'(ramp_valid);
      end else if (ramp_valid && !load) begin
        waiting_q <= waiting_q + 2'd1;
      end
      if (ramp_valid) begin
        write_slot_q <= next_slot(write_slot_q);
      end
      if (decide) begin
        decide_slot_q <= next_slot(decide_slot_q);
      end
      if (take) begin
        read_slot_q <= next_slot(read_slot_q);
      end
      busy_q <= {busy_q[3:1], load};
    end
  end

  // Operands
  // C >> clean_shift is taken here, since C stays put from this load to the end of the decision.
  config_t source;
  logic [SUM_WIDTH-1:0] entry_q;
  config_t setup_q;
  logic short_q;
  logic [CLEAN_WIDTH-1:0] shifted_floor_q;
  logic load_clk;

  assign source = pending ? slot_arrival[decide_slot_q].setup : ramp_config;

  jal_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    entry_q <= pending ? slot_arrival[decide_slot_q].entry : ramp_entry;
    setup_q <= source;
    short_q <= pending ? slot_arrival[decide_slot_q].length_error : ramp_length_error;
    shifted_floor_q <= clean_floor_q >> source.clean_shift;
  end

  // Partial products
  // Both products are kept in carry-save form here and summed in the next stage. The clamp compare is prepared as
  // room = C - (C >> clean_shift) - 16 clean_floor_min - 1, whose first part is taken here.
  logic [ROWS-1:0][WIDTH-1:0] floor_rows;
  logic [ROWS-1:0][WIDTH-1:0] ratio_rows;
  logic [1:0][WIDTH-1:0] floor_pair;
  logic [1:0][WIDTH-1:0] ratio_pair;
  logic [1:0][SCALED_WIDTH-1:0] floor_pair_q;
  logic [1:0][WIDTH-1:0] ratio_pair_q;
  logic [CLEAN_WIDTH-1:0] kept_q;
  logic signed [CLEAN_WIDTH+1:0] base_room_q;
  logic product_clk;

  always_comb begin
    floor_rows = '0;
    ratio_rows = '0;
    for (int k = 0; k < 10; k++) begin
      floor_rows[k] = setup_q.floor_scale[k] ? WIDTH'(entry_q) << k : '0;
    end
    for (int k = 0; k < 8; k++) begin
      ratio_rows[k] = setup_q.gate_ratio[k] ? WIDTH'(clean_floor_q) << k : '0;
    end
  end

  assign floor_pair = carry_save(floor_rows);
  assign ratio_pair = carry_save(ratio_rows);

  jal_clock_gate u_product_gate (
    .clk(clk),
    .enable(busy_q[1]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    floor_pair_q[0] <= floor_pair[0][SCALED_WIDTH-1:0];
    floor_pair_q[1] <= floor_pair[1][SCALED_WIDTH-1:0];
    ratio_pair_q <= ratio_pair;
    kept_q <= clean_floor_q - shifted_floor_q;
    base_room_q <= $signed({2'b00, clean_floor_q}) - $signed({8'h00, setup_q.clean_floor_min, 4'b0000}) - 28'sd1;
  end

  // Floor, gate comparison, noise excess and clean floor step
  // The step (16 F - C) >> clean_shift is taken as (16 F >> clean_shift) - (C >> clean_shift) less a borrow from
  // the bits shifted out. The borrow is left out of the clamp compare, since it only decides between two equal
  // values. The excess F - (C >> 4) comes straight from the product pair, as (pair - 64 (C >> 4)) >> 6.
  logic [SCALED_WIDTH-1:0] floor_sum;
  logic [FLOOR_WIDTH-1:0] floor;
  logic [WIDTH-1:0] ratio_product;
  logic [6:0] shift_mask;
  logic signed [SCALED_WIDTH:0] excess_sum;
  logic [FLOOR_WIDTH-1:0] floor_q;
  logic hit_q;
  logic [CLEAN_WIDTH-1:0] lifted_q;
  logic borrow_q;
  logic signed [CLEAN_WIDTH+1:0] room_q;
  logic signed [FLOOR_WIDTH:0] excess_q;
  logic scale_clk;

  assign floor_sum = floor_pair_q[0] + floor_pair_q[1];
  assign floor = floor_sum[SCALED_WIDTH-1:6];
  assign ratio_product = ratio_pair_q[0] + ratio_pair_q[1];
  assign shift_mask = 7'((8'd1 << setup_q.clean_shift) - 8'd1);
  assign excess_sum = $signed({1'b0, floor_pair_q[0]}) + $signed({1'b0, floor_pair_q[1]})
                    - $signed({1'b0, clean_floor_q[CLEAN_WIDTH-1:4], 6'b000000});

  jal_clock_gate u_scale_gate (
    .clk(clk),
    .enable(busy_q[2]),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    floor_q <= floor;
    hit_q <= WIDTH'({floor, 8'h00}) > ratio_product;
    lifted_q <= {floor, 4'b0000} >> setup_q.clean_shift;
    borrow_q <= ({floor[2:0], 4'b0000} & shift_mask) < (clean_floor_q[6:0] & shift_mask);
    room_q <= base_room_q - $signed({2'b00, shifted_floor_q});
    excess_q <= excess_sum[SCALED_WIDTH:6];
  end

  // Decision
  logic relearn;
  logic acquiring;
  logic interfered;
  logic clean;
  logic reacquire;
  logic [3:0] count_next;
  logic [FLOOR_WIDTH-1:0] noise;

  assign relearn = setup_q.relearn || relearn_carry_q;
  assign acquiring = !short_q && (relearn || !acquired_q);
  assign interfered = !short_q && !acquiring && hit_q;
  assign clean = !short_q && !acquiring && !hit_q;
  assign noise = excess_q[FLOOR_WIDTH] ? '0 : excess_q[FLOOR_WIDTH-1:0];
  assign count_next = count_q + 4'd1;
  assign reacquire = interfered && setup_q.reacquire_count != 4'd0 && count_next == setup_q.reacquire_count;

  always_comb begin
    decision.floor = floor_q;
    decision.interfered = interfered;
    decision.acquiring = acquiring;
    decision.unity = !(interfered || clean) || noise == '0;
    decision.noise = (interfered || clean) ? noise : '0;
  end

  // Acquisition state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquired_q <= 1'b0;
      count_q <= 4'd0;
      relearn_carry_q <= 1'b0;
    end else if (decide) begin
      relearn_carry_q <= short_q && relearn;
      if (acquiring) begin
        acquired_q <= 1'b1;
      end else if (reacquire) begin
        acquired_q <= 1'b0;
      end
      if (interfered && !reacquire) begin
        count_q <= count_next;
      end else if (!short_q) begin
        count_q <= 4'd0;
      end
    end
  end

  // Clean floor candidates
  // They are formed with the decision and C moves one cycle later, which only delays the next ramp's load.
  logic signed [CLEAN_WIDTH+1:0] margin;
  logic [CLEAN_WIDTH-1:0] moved_floor_q;
  logic [FLOOR_WIDTH-1:0] minimum_base;
  logic [FLOOR_WIDTH-1:0] acquire_base_q;
  logic below_minimum_q;
  logic acquire_q;
  logic update_q;
  logic candidate_clk;

  assign margin = $signed({2'b00, lifted_q}) + room_q;
  assign minimum_base = FLOOR_WIDTH'(setup_q.clean_floor_min);

  jal_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    moved_floor_q <= kept_q + lifted_q - CLEAN_WIDTH'(borrow_q);
    acquire_base_q <= (floor_q > minimum_base) ? floor_q : minimum_base;
    below_minimum_q <= margin[CLEAN_WIDTH+1];
    acquire_q <= acquiring;
    update_q <= acquiring || clean;
  end

  // Clean floor update
  logic [CLEAN_WIDTH-1:0] minimum_floor;
  logic [CLEAN_WIDTH-1:0] clean_floor_next;
  logic clean_floor_clk;

  assign minimum_floor = {6'b000000, setup_q.clean_floor_min, 4'b0000};
  assign clean_floor_next = acquire_q ? {acquire_base_q, 4'b0000} : !below_minimum_q ? moved_floor_q : minimum_floor;

  jal_clock_gate u_clean_floor_gate (
    .clk(clk),
    .enable(busy_q[4] && update_q),
    .test_enable(scan_en),
    .gated_clk(clean_floor_clk)
  );

  always_ff @(posedge clean_floor_clk) begin
    clean_floor_q <= clean_floor_next;
  end

  // Record queue head
  arrival_t head;
  result_t head_result;

  assign record_valid = decided_q[read_slot_q];
  assign head = slot_arrival[read_slot_q];
  assign head_result = slot_result[read_slot_q];

  always_comb begin
    record.interfered = head_result.interfered;
    record.frozen = head_result.interfered;
    record.acquiring = head_result.acquiring;
    record.length_error = head.length_error;
    record.unity_gain = head_result.unity;
    record.write_reference = !head.length_error && !head_result.interfered;
    record.load_reference = head_result.acquiring;
    record.ref_shift = head.setup.ref_shift;
    record.gain_min = head.setup.gain_min;
    record.floor = head_result.floor;
    record.noise = head_result.noise;
    record.beat_count = head.beats;
  end

endmodule
