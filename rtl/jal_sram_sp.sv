// Single-port 256x64 SRAM macro with its read register
module jal_sram_sp (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  input  logic capture,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic read_clk;
  logic [63:0] read_data_q;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable | read_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Read register
  // The macro's clock-to-output leaves about 1 ns, so this flop takes the pin directly and is placed next to it.
  jal_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

endmodule
