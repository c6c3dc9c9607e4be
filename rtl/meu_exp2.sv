// Binary exponential
module meu_exp2
  import meu_pkg::*;
#(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value,
  output logic [15:0]             result
);

  logic signed [WIDTH-11:0] whole;
  logic [9:0]               fraction;
  logic [10:0]              mantissa_q;
  logic [4:0]               shift_q;
  logic                     high_q;
  logic                     low_q;
  logic [26:0]              scaled;

  assign whole = value[WIDTH-1:10];
  assign fraction = value[9:0];

  // split into mantissa and shift
  always_ff @(posedge clk) begin
    mantissa_q <= 11'd1024 + 11'(fraction) - 11'(ecorr(fraction[9:5]));
    shift_q    <= whole[4:0];
    high_q     <= whole > 16;
    low_q      <= whole < 0;
  end

  // scale and clamp
  assign scaled = (27'(mantissa_q) << shift_q) >> 10;

  always_ff @(posedge clk) begin
    if (low_q) begin
      result <= '0;
    end else if (high_q || scaled[16]) begin
      result <= 16'hFFFF;
    end else begin
      result <= scaled[15:0];
    end
  end

endmodule
