// The sorter keeps the DEPTH smallest sums of a ramp in ascending order, so the last entry is the floor entry.
// An insert is registered first, once for each group of GROUP entries, because its value fans out to every
// comparator. In the next cycle each entry compares itself and its lower neighbour with the value and keeps its own
// value, takes the neighbour's, or takes the new value. A ramp's first insert loads entry 0 and fills the rest with
// SORT_EMPTY, whatever the array held.
module jal_sorter
  import jal_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic insert_valid,
  input  logic insert_first,
  input  logic [SUM_WIDTH-1:0] insert_value,
  input  logic capture,
  output logic floor_valid,
  output logic [SUM_WIDTH-1:0] floor_entry
);

  localparam int GROUP = 8;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  logic pending_q;
  logic group_first [GROUPS];
  logic [SUM_WIDTH-1:0] group_value [GROUPS];
  logic [SUM_WIDTH-1:0] entry_q [DEPTH];
  logic [SUM_WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] below;
  logic array_clk;
  logic floor_clk;

  // Insert register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= insert_valid;
    end
  end

  // Each copy has a clock gate of its own, which also keeps synthesis from merging the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic insert_clk;
    logic first_q;
    logic [SUM_WIDTH-1:0] value_q;

    jal_clock_gate u_insert_gate (
      .clk(clk),
      .enable(insert_valid),
      .test_enable(scan_en),
      .gated_clk(insert_clk)
    );

    always_ff @(posedge insert_clk) begin
      first_q <= insert_first;
      value_q <= insert_value;
    end

    assign group_first[g] = first_q;
    assign group_value[g] = value_q;
  end

  // Compare and select
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic first;
    logic [SUM_WIDTH-1:0] value;

    assign first = group_first[i / GROUP];
    assign value = group_value[i / GROUP];
    assign below[i] = value < entry_q[i];

    if (i == 0) begin : g_bottom
      assign entry_next[i] = (first || below[i]) ? value : entry_q[i];
    end else begin : g_upper
      always_comb begin
        if (first) begin
          entry_next[i] = SORT_EMPTY;
        end else if (below[i-1]) begin
          entry_next[i] = entry_q[i-1];
        end else if (below[i]) begin
          entry_next[i] = value;
        end else begin
          entry_next[i] = entry_q[i];
        end
      end
    end
  end

  // Entry array
  jal_clock_gate u_array_gate (
    .clk(clk),
    .enable(pending_q),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  always_ff @(posedge array_clk) begin
    entry_q <= entry_next;
  end

  // Floor capture
  // A capture in the cycle after a ramp's last insert finds that insert still pending, so we take the largest
  // entry from the array's next state rather than wait a cycle for it.
  jal_clock_gate u_floor_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_entry <= pending_q ? entry_next[DEPTH-1] : entry_q[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
    end else begin
      floor_valid <= capture;
    end
  end

endmodule
