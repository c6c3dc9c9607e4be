// Two-port SRAM wrapper
module meu_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic        rd_en_rise;
  logic [8:0]  rd_addr_rise;
  logic        wr_en_rise;
  logic [8:0]  wr_addr_rise;
  logic [31:0] wr_data_rise;
  logic        rd_en_fall;
  logic [8:0]  rd_addr_fall;
  logic        wr_en_fall;
  logic [8:0]  wr_addr_fall;
  logic [31:0] wr_data_fall;
  logic        read_en;
  logic        write_en;
  logic [31:0] mem_dout;

  // capture requests
  always_ff @(posedge clk) begin
    rd_en_rise <= rd_en;
    rd_addr_rise <= rd_addr;
    wr_en_rise <= wr_en;
    wr_addr_rise <= wr_addr;
    wr_data_rise <= wr_data;
  end

  // Launch every macro input half a cycle late, because the macro needs up
  // to 1.03 ns of hold and the falling edge gives it without delay cells.
  always_ff @(negedge clk) begin
    rd_en_fall <= rd_en_rise;
    rd_addr_fall <= rd_addr_rise;
    wr_en_fall <= wr_en_rise;
    wr_addr_fall <= wr_addr_rise;
    wr_data_fall <= wr_data_rise;
  end

  // block the macro during scan shift
  assign read_en = rd_en_fall & ~scan_en;
  assign write_en = wr_en_fall & ~scan_en;

  // read on port A, write on port B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (rd_addr_fall),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_en),
    .B_WEN       (write_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_fall),
    .B_DIN       (wr_data_fall),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // register read data at the pins
  always_ff @(posedge clk) begin
    rd_data <= mem_dout;
  end

endmodule
