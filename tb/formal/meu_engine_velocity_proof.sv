// Velocity stage load proof

module meu_engine_velocity_proof
  import meu_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              fin_valid,
  input logic [8:0]        fin_gate,
  input logic              fin_tag,
  input logic              fin_last,
  input logic [511:0]      fin_sums,
  input meu_dconst_t [1:0] dconst
);

  meu_engine u_engine (
    .clk       (clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .fin_valid (fin_valid),
    .fin_gate  (fin_gate),
    .fin_tag   (fin_tag),
    .fin_last  (fin_last),
    .fin_sums  (fin_sums),
    .dconst    (dconst),
    .res_valid (),
    .res       (),
    .eng_busy  (),
    .active    ()
  );

endmodule

bind meu_engine meu_engine_velocity_check u_velocity_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .fin_valid (fin_valid),
  .token     (token)
);
