// Two-port 256x32 SRAM macro, read on port A and written on port B, with its read register
module jal_sram_tp (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [7:0] read_address,
  input  logic capture,
  output logic [31:0] read_data,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data
);

  logic [31:0] macro_data;
  logic read_clk;
  logic [31:0] read_data_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_address),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_address),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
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
