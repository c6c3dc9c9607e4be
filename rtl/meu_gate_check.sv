// Clock gate check
module meu_gate_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] q
);

  // Compare the gated bank's next state with the one that it would take on the
  // free clock. The bank loads d whenever its gate is open, and the free bank
  // only on load, so the two must agree in every functional cycle.
  gated_next: assert property (@(posedge clk) disable iff (!rst_n || test_en)
    ((en ? d : q) === (load ? d : q)))
    else $error("clock gate %m: gated bank takes %h, free bank would take %h",
                en ? d : q, load ? d : q);

endmodule
