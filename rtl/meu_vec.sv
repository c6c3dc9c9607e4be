// Vectoring CORDIC
module meu_vec #(
  parameter int WIDTH = 34
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  output logic [WIDTH:0]          magnitude,
  output logic [15:0]             angle
);

  localparam int FULL = WIDTH + 4;
  localparam int XW = WIDTH + 1;

  localparam logic [23:0] ATAN [16] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
    24'd166669,  24'd83416,   24'd41718,  24'd20860,
    24'd10430,   24'd5215,    24'd2608,   24'd1304,
    24'd652,     24'd326,     24'd163,    24'd81
  };

  // The angle is rebuilt at the end from the direction bits, in four groups
  // of four looked up in tables, as 2^23 negate + 2 (sum of ATAN[i] where
  // y >= 0) + 128 - (sum of all ATAN), modulo 2^24. This replaces a 24-bit
  // angle register in every stage.
  localparam logic [23:0] ANGLE_BASE = 24'd12122543;

  function automatic logic [23:0] group_sum(input int group, input int directions);
    group_sum = (group == 0) ? ANGLE_BASE : 24'd0;
    for (int j = 0; j < 4; j++) begin
      if (directions[j]) begin
        group_sum = group_sum + (ATAN[4*group+j] << 1);
      end
    end
  endfunction

  logic             negate;
  logic [WIDTH-1:0] x_first_q;
  logic [WIDTH:0]   y_first_q;
  logic             negate_q;

  // fold the left half-plane onto the right
  assign negate = x_in[WIDTH-1];

  always_ff @(posedge clk) begin
    x_first_q <= negate ? WIDTH'(-(XW'(x_in))) : WIDTH'(x_in);
    y_first_q <= negate ? -(XW'(y_in)) : XW'(y_in);
    negate_q  <= negate;
  end

  // Track which stages hold data from a real input since reset. Only the
  // assertions read this, since the stages start from arbitrary values.
  logic [15:0] primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= '0;
    end else begin
      primed <= {primed[14:0], 1'b1};
    end
  end

  // Each y register is sized from the residual angle after its stage:
  // |y| < 1.17 * 2^(WIDTH-i) after iteration i, for any input and a WIDTH of
  // 24 or more. The assertions below check the sizes.
  for (genvar i = 0; i < 16; i++) begin : g_iter
    localparam int XW_IN = (i == 0) ? WIDTH : XW;
    localparam int YW_IN = (i < 2) ? WIDTH + 1 : WIDTH + 3 - i;
    localparam int YW_OUT = (i < 1) ? WIDTH + 1 : WIDTH + 2 - i;

    // The last iteration reads y only shifted by 15, so the register before
    // it keeps just those bits.
    localparam int LOW_IN = (i == 15) ? 15 : 0;
    localparam int LOW_OUT = (i == 14) ? 15 : 0;

    logic [XW_IN-1:0]        x_prev;
    logic signed [YW_IN-1:0] y_prev;
    logic [i:0]              turn_prev;
    logic                    up;
    logic signed [FULL-1:0]  x_wide;
    logic signed [FULL-1:0]  y_wide;
    logic signed [FULL-1:0]  x_step;
    logic signed [FULL-1:0]  y_step;
    logic signed [FULL-1:0]  x_next;
    logic signed [FULL-1:0]  y_next;

    if (i == 0) begin : g_head
      assign x_prev = x_first_q;
      assign y_prev = y_first_q;
      assign turn_prev = negate_q;
    end else begin : g_body
      assign x_prev = g_iter[i-1].g_reg.x_q;
      assign y_prev = YW_IN'(g_iter[i-1].g_reg.y_q) <<< LOW_IN;
      assign turn_prev = g_iter[i-1].g_reg.turn_q;
    end

    // rotate towards y = 0
    assign up = ~y_prev[YW_IN-1];
    assign x_wide = FULL'(x_prev);
    assign y_wide = FULL'(y_prev);
    assign x_step = x_wide >>> i;
    assign y_step = y_wide >>> i;
    assign x_next = x_wide + (up ? y_step : ~y_step) + FULL'(!up);
    assign y_next = y_wide + (up ? ~x_step : x_step) + FULL'(up);

    if (i < 15) begin : g_reg
      logic [XW-1:0]                    x_q;
      logic signed [YW_OUT-LOW_OUT-1:0] y_q;
      logic [i+1:0]                     turn_q;

      always_ff @(posedge clk) begin
        x_q    <= x_next[XW-1:0];
        y_q    <= y_next[YW_OUT-1:LOW_OUT];
        turn_q <= {up, turn_prev};
      end

      assert property (@(posedge clk) disable iff (!primed[i]) (^{x_prev, y_prev}) === 1'bx || x_next >= 0 && x_next < (FULL'(1) <<< XW));
      assert property (@(posedge clk) disable iff (!primed[i]) (^{x_prev, y_prev}) === 1'bx || (y_next >>> (YW_OUT - 1)) == 0 || (y_next >>> (YW_OUT - 1)) == -1);
    end else begin : g_out
      logic [16:0] turn;
      logic [23:0] part [4];
      logic [23:0] turn_sum;

      // rebuild the angle and round it to 16 bits
      assign turn = {up, turn_prev};

      always_comb begin
        for (int g = 0; g < 4; g++) begin
          part[g] = '0;
          for (int d = 0; d < 16; d++) begin
            if (turn[4*g+1 +: 4] == 4'(d)) begin
              part[g] = group_sum(g, d);
            end
          end
        end
      end

      assign turn_sum = part[0] + part[1] + part[2] + part[3];

      always_ff @(posedge clk) begin
        magnitude <= x_next[XW-1:0];
        angle     <= {turn_sum[23] ^ turn[0], turn_sum[22:8]};
      end
    end
  end

endmodule
