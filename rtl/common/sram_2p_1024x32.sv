// -----------------------------------------------------------------------------
// sram_2p_1024x32.sv    Two-port 1024x32 SRAM wrapper
// -----------------------------------------------------------------------------

module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // Port enables, blocked in scan mode
  logic read_enable;
  logic write_enable;

  assign read_enable = rd_en & ~scan_mode;
  assign write_enable = wr_en & ~scan_mode;

  // Macro, port A reads and port B writes
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
