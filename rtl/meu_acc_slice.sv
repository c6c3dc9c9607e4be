// Accumulator slice
module meu_acc_slice #(
  parameter int SLICE = 0,
  parameter int LAG = (SLICE < 4) ? 0 :
                      (SLICE < 6 || SLICE == 10 || SLICE == 11) ? 1 :
                      (SLICE < 8 || SLICE == 12 || SLICE == 13) ? 2 : 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [8:0]  read_gate,
  input  logic [2:0]  read_pulse,

  input  logic        term_valid,
  input  logic [8:0]  term_gate,
  input  logic [2:0]  term_pulse,
  input  logic        term_last_pulse,
  input  logic [23:0] term,

  input  logic        pk_we,
  input  logic        pk_wset,
  input  logic [8:0]  pk_waddr,
  input  logic [95:0] pk_wdata,
  input  logic        pk_re,
  input  logic        pk_rset,
  input  logic [8:0]  pk_raddr,

  output logic [31:0] fin_sum,
  output logic [31:0] rd_word
);

  // parking sets: 8, 9, 14 for set 0 and 6, 7, 12 for set 1
  localparam bit PARKS = (SLICE == 6 || SLICE == 7 || SLICE == 8 ||
                          SLICE == 9 || SLICE == 12 || SLICE == 14);
  localparam bit PARK_SET = (SLICE == 6 || SLICE == 7 || SLICE == 12);
  localparam int PARK_WORD = (SLICE == 6 || SLICE == 8) ? 0 :
                             (SLICE == 7 || SLICE == 9) ? 1 : 2;

  logic        acc_read;
  logic        acc_write;
  logic        park_read;
  logic        park_write;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [31:0] stored;
  logic [31:0] sum;
  logic        fin_load;
  logic [31:0] fin_next;
  logic        fin_clk;

  // select accesses
  assign acc_read = read_valid && (read_pulse > 3'(LAG));
  assign acc_write = term_valid && !term_last_pulse && (term_pulse >= 3'(LAG));
  assign park_read = PARKS && pk_re && (pk_rset == PARK_SET);
  assign park_write = PARKS && pk_we && (pk_wset == PARK_SET);

  // read port
  assign rd_en = acc_read || park_read;
  assign rd_addr = park_read ? pk_raddr : read_gate;

  // add the term
  assign stored = (term_pulse > 3'(LAG)) ? rd_word : 32'd0;
  assign sum = stored + {{8{term[23]}}, term};

  // write port
  assign wr_en = acc_write || park_write;
  assign wr_addr = park_write ? pk_waddr : term_gate;
  assign wr_data = park_write ? pk_wdata[32 * PARK_WORD +: 32] : sum;

  meu_sram_2p u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_word),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // hold the final sum of a last-pulse gate
  assign fin_load = term_valid && term_last_pulse;
  assign fin_next = (term_pulse >= 3'(LAG)) ? sum : 32'd0;

  meu_clock_gate u_fin_cg (
    .clk     (clk),
    .en      (fin_load),
    .test_en (scan_en),
    .gclk    (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_sum <= fin_next;
  end

  meu_gate_check #(
    .WIDTH (32)
  ) u_fin_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (fin_load),
    .load    (fin_load),
    .d       (fin_next),
    .q       (fin_sum)
  );

  // check that parking never shares a port cycle with accumulation
  if (PARKS) begin : g_park_check
    assert property (@(posedge clk) disable iff (!rst_n) !(acc_read && park_read));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc_write && park_write));
  end

endmodule
