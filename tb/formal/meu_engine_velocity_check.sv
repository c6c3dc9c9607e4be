// Velocity stage load check

module meu_engine_velocity_check (
  input logic        clk,
  input logic        rst_n,
  input logic        fin_valid,
  input logic [29:1] token
);

  logic       first_cycle = 1'b1;
  logic [4:1] load_before;

  // start in reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // keep the v0_q loads of the last four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_before <= '0;
    end else begin
      load_before <= {load_before[3:1], token[23]};
    end
  end

  // The engine asserts this spacing of its gates in every bench run, and
  // the proof takes it as given. NO_SPACING_RULE drops it to show that the
  // check depends on it.
`ifndef NO_SPACING_RULE
  always_comb begin
    if (rst_n) begin
      assume (!fin_valid || token[3:1] == 3'b000);
    end
  end
`endif

  // load v1_q four cycles after v0_q, with no load of v0_q between
  always_comb begin
    if (token[27]) begin
      assert (load_before == 4'b1000);
    end
  end

endmodule
