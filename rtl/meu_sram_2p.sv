// Two-port SRAM wrapper
module meu_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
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
  logic        read_clk;
  logic        write_clk;
  logic [31:0] mem_dout;

  // capture request flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_rise <= 1'b0;
      wr_en_rise <= 1'b0;
    end else begin
      rd_en_rise <= rd_en;
      wr_en_rise <= wr_en;
    end
  end

  // Launch every macro input half a cycle late, because the macro needs up
  // to 1.03 ns of hold and the falling edge gives it without delay cells.
  // These flags take no reset, which would be a half-cycle recovery path,
  // and are known from the first falling edge in reset.
  always_ff @(negedge clk) begin
    rd_en_fall <= rd_en_rise;
    wr_en_fall <= wr_en_rise;
  end

  // Gate address and data on the request. The falling-edge half of each bank
  // takes the falling edge of the same gated pulse, so its enable was latched
  // at the rising edge before and needs no half-cycle path.
  meu_clock_gate u_read_cg (
    .clk     (clk),
    .en      (rd_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr_rise <= rd_addr;
  end

  always_ff @(negedge read_clk) begin
    rd_addr_fall <= rd_addr_rise;
  end

  meu_clock_gate u_write_cg (
    .clk     (clk),
    .en      (wr_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr_rise <= wr_addr;
    wr_data_rise <= wr_data;
  end

  always_ff @(negedge write_clk) begin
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

  // Register read data at the pins on the free clock. A gated read-data bank
  // would clock it apart from the macro, and the read leaves only about
  // 0.4 ns for wire and skew.
  always_ff @(posedge clk) begin
    rd_data <= mem_dout;
  end

  // check the gated banks
  meu_gate_check #(
    .WIDTH (9)
  ) u_read_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (rd_en),
    .load    (rd_en),
    .d       (rd_addr),
    .q       (rd_addr_rise)
  );

  meu_gate_check #(
    .WIDTH (9)
  ) u_read_fall_check (
    .clk     (!clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (rd_en_rise),
    .load    (rd_en_rise),
    .d       (rd_addr_rise),
    .q       (rd_addr_fall)
  );

  meu_gate_check #(
    .WIDTH (41)
  ) u_write_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (wr_en),
    .load    (wr_en),
    .d       ({wr_addr, wr_data}),
    .q       ({wr_addr_rise, wr_data_rise})
  );

  meu_gate_check #(
    .WIDTH (41)
  ) u_write_fall_check (
    .clk     (!clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (wr_en_rise),
    .load    (wr_en_rise),
    .d       ({wr_addr_rise, wr_data_rise}),
    .q       ({wr_addr_fall, wr_data_fall})
  );

endmodule
