// -----------------------------------------------------------------------------
// sram_1p_256x16.sv    Single-port 256x16 SRAM wrapper
// -----------------------------------------------------------------------------

module sram_1p_256x16 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  // Access enables, blocked in scan mode
  logic memory_enable;
  logic write_enable;
  logic read_enable;

  assign memory_enable = en & ~scan_mode;
  assign write_enable = memory_enable & we;
  assign read_enable = memory_enable & ~we;

  // Macro
  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
