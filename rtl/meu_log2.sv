// Binary logarithm
module meu_log2
  import meu_pkg::*;
#(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result
);

  function automatic int bits_for(input int number);
    bits_for = 1;
    for (int i = 1; i < 31; i++) begin
      if ((1 << i) <= number) begin
        bits_for = i + 1;
      end
    end
  endfunction

  // Register only bits that can be set, so that no flop is constant. Below
  // eleven input bits the fraction's low bits are always zero.
  localparam int EXP_BITS = bits_for(WIDTH - 1);
  localparam int LOW = (WIDTH < 11) ? 11 - WIDTH : 0;
  localparam int OUT_BITS = bits_for((WIDTH - 1) * 1024 + 1027);

  logic [EXP_BITS-1:0] exponent;
  logic [WIDTH+9:0]    normal;
  logic [EXP_BITS-1:0] exponent_q;
  logic [9:LOW]        fraction_q;
  logic                nonzero_q;
  logic [9:0]          fraction;
  logic [OUT_BITS-1:0] result_q;

  // find the leading one
  always_comb begin
    exponent = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = EXP_BITS'(i);
      end
    end
  end

  // move it to the top and keep the ten bits below
  assign normal = {value, 10'b0} << (EXP_BITS'(WIDTH - 1) - exponent);

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    fraction_q <= normal[WIDTH+8:WIDTH-1+LOW];
    nonzero_q  <= |value;
  end

  // add the mantissa correction
  assign fraction = 10'(fraction_q) << LOW;

  always_ff @(posedge clk) begin
    if (nonzero_q) begin
      result_q <= OUT_BITS'({exponent_q, fraction}) + OUT_BITS'(lcorr(fraction[9:5]));
    end else begin
      result_q <= '0;
    end
  end

  assign result = 16'(result_q);

endmodule
