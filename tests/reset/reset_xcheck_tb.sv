// Four-state reset check of a jalousie netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_EDGES = 4;
  localparam int SINK_IDLE_EDGES = 4;
  localparam int BINS = 256;
  localparam int PARTIAL_BINS = 96;
  localparam int READY_LIMIT = 64;
  localparam int OUTPUT_LIMIT = 1200;
  localparam int TAIL_CYCLES = 32;
  localparam int REPORT_LIMIT = 10;

  // Configuration beat with every field at its reset value
  localparam logic [127:0] CONFIG_BEAT = {
    53'd0, 3'd2, 3'd0, 1'b0, 4'd8, 16'd64, 16'd2048, 1'b0, 3'd3, 1'b0, 3'd3, 8'd48, 6'd0, 10'd138
  };

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [31:0] m_axis_tuser;

  jalousie dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  real period_ns = 7.27;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.27;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run state
  int edges = 0;
  int release_edge = -1;
  int cycles_checked = 0;
  int unknown_cycles = 0;
  int reports = 0;
  int errors = 0;
  int beats_out = 0;
  int ramps_out = 0;
  int mismatches = 0;
  logic [127:0] first_ramp [BINS];
  int unsigned random_state = 32'h2545_f491;

  // Output beats
  // The first ramp after reset is acquiring and leaves at gain 1.0, so its samples come back unchanged.
  // A difference means the simulation itself is not to be trusted.
  always @(posedge clk) begin
    edges++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (ramps_out == 0 && beats_out < BINS && m_axis_tdata !== first_ramp[beats_out]) begin
        mismatches++;
        report($sformatf("output beat %0d is %h, its input was %h", beats_out, m_axis_tdata, first_ramp[beats_out]));
      end
      beats_out++;
      if (m_axis_tlast === 1'b1)
        ramps_out++;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Icarus gets $isunknown of a concatenation wrong, so we reduce it first
  function automatic bit control_known();
    return (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) !== 1'bx;
  endfunction

  function automatic string control_text();
    return $sformatf("s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
  endfunction

  task automatic report(string text);
    errors++;
    if (reports < REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edges, text);
    reports++;
  endtask

  // Control outputs, sampled between edges
  // E0 is edge 1. From E0+1 until E1 the outputs must be 0, and known from then on.
  always @(negedge clk) begin
    if (edges >= 2) begin
      cycles_checked++;
      if (!control_known()) begin
        unknown_cycles++;
        report({"unknown control output: ", control_text()});
      end else if ((release_edge < 0 || edges <= release_edge)
                   && {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser} != '0) begin
        report({"control output not 0 in reset: ", control_text()});
      end
    end
  end

  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    int waited = 0;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    s_axis_tuser = user;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        break;
      waited++;
      if (waited > READY_LIMIT) begin
        report($sformatf("input beat not accepted within %0d cycles", READY_LIMIT));
        finish();
      end
    end
  endtask

  task automatic finish();
    $display("SUMMARY cycles %0d unknown %0d beats_out %0d mismatches %0d errors %0d",
             cycles_checked, unknown_cycles, beats_out, mismatches, errors);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
    $finish;
  endtask

  initial begin
    int waited;

    // Unknown start
    // The check proves nothing unless the registers really start unknown.
    #(period_ns / 4.0);
    $display("before reset: %s", control_text());
    if (s_axis_tready !== 1'bx || m_axis_tvalid !== 1'bx)
      report("control registers are known before reset, so the simulation does not start unknown");

    // Reset with known inputs
    // The sink holds m_axis_tready low through reset and a few edges after it, so that no handshake can clear an
    // unknown output register. The outputs are masked while the reset register is low, so an unknown register
    // shows at the ports only after E1.
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edges + 1;
    fork
      begin
        repeat (SINK_IDLE_EDGES) @(posedge clk);
        @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join_none

    // Configuration beat, one ramp and part of the next
    send_beat(CONFIG_BEAT, 1'b1, 1'b1);
    for (int bin = 0; bin < BINS; bin++) begin
      first_ramp[bin] = {next_random(), next_random(), next_random(), next_random()};
      send_beat(first_ramp[bin], bin == BINS - 1, 1'b0);
    end
    for (int bin = 0; bin < PARTIAL_BINS; bin++)
      send_beat({next_random(), next_random(), next_random(), next_random()}, 1'b0, 1'b0);
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    // First ramp out, so that a last beat's status is checked too
    waited = 0;
    while (ramps_out == 0 && waited < OUTPUT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (ramps_out == 0)
      report($sformatf("no output ramp within %0d cycles of the last input beat (%0d beats out)",
                       OUTPUT_LIMIT, beats_out));
    else if (beats_out != BINS)
      report($sformatf("first output ramp has %0d beats", beats_out));
    repeat (TAIL_CYCLES) @(posedge clk);
    finish();
  end

endmodule
