// Single-port SRAM wrapper
module meu_sram_1p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic        en_rise;
  logic        we_rise;
  logic [8:0]  addr_rise;
  logic [15:0] wdata_rise;
  logic        en_fall;
  logic        we_fall;
  logic [8:0]  addr_fall;
  logic [15:0] wdata_fall;
  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic [15:0] mem_dout;

  // capture request
  always_ff @(posedge clk) begin
    en_rise <= en;
    we_rise <= we;
    addr_rise <= addr;
    wdata_rise <= wdata;
  end

  // Launch every macro input half a cycle late, because the macro needs up
  // to 1.03 ns of hold and the falling edge gives it without delay cells.
  always_ff @(negedge clk) begin
    en_fall <= en_rise;
    we_fall <= we_rise;
    addr_fall <= addr_rise;
    wdata_fall <= wdata_rise;
  end

  // block the macro during scan shift
  assign mem_en = en_fall & ~scan_en;
  assign mem_we = en_fall & we_fall & ~scan_en;
  assign mem_re = en_fall & ~we_fall & ~scan_en;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (mem_we),
    .A_REN       (mem_re),
    .A_ADDR      (addr_fall),
    .A_DIN       (wdata_fall),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // register read data at the pins
  always_ff @(posedge clk) begin
    rdata <= mem_dout;
  end

endmodule
