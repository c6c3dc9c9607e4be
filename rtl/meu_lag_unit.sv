// Lag unit
module meu_lag_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  logic [8:0]         beat_gate,
  input  logic [2:0]         beat_pulse,
  input  logic [1:0]         beat_slot,
  input  logic               beat_last_pulse,
  input  logic               beat_last_gate,
  input  logic               beat_tag,
  input  logic [1:0]         beat_engine,
  input  logic [63:0]        beat_data,

  output logic [5:0]         hist_rd_en,
  output logic [8:0]         hist_rd_addr,
  input  logic [5:0][31:0]   hist_rd_data,
  output logic [5:0]         hist_wr_en,
  output logic [8:0]         hist_wr_addr,
  output logic [5:0][31:0]   hist_wr_data,

  output logic               read_valid,
  output logic [8:0]         read_gate,
  output logic [2:0]         read_pulse,

  output logic               term_valid,
  output logic [8:0]         term_gate,
  output logic [2:0]         term_pulse,
  output logic               term_last_pulse,
  output logic               term_last_gate,
  output logic               term_tag,
  output logic [1:0]         term_engine,
  output logic [15:0][23:0]  terms
);

  // Operands: 0 and 1 are the current H and V samples, 2 to 4 the H samples
  // of lags 1 to 3 and 5 to 7 the V samples of lags 1 to 3.
  localparam logic [15:0][2:0] TERM_X = {
    3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd0
  };
  localparam logic [15:0][2:0] TERM_Y = {
    3'd7, 3'd7, 3'd6, 3'd6, 3'd5, 3'd5, 3'd4, 3'd4,
    3'd3, 3'd3, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd0
  };
  localparam logic [15:0] TERM_IMAG = 16'b1010_1010_1010_1000;

  logic [6:1]              valid_stage;
  logic [6:1][8:0]         gate_stage;
  logic [6:1][2:0]         pulse_stage;
  logic [3:1][1:0]         slot_stage;
  logic [6:1]              last_pulse_stage;
  logic [6:1]              last_gate_stage;
  logic [6:1]              tag_stage;
  logic [6:1][1:0]         engine_stage;
  logic [3:1][63:0]        data_stage;
  logic [7:0][31:0]        operand;
  logic [2:0][31:0]        hist_h;
  logic [2:0][31:0]        hist_v;
  logic [15:0][24:0]       part_high;
  logic [15:0][25:0]       part_low;
  logic [15:0][24:0]       part_high_next;
  logic [15:0][25:0]       part_low_next;
  wire  [15:0][23:0]       term_next;
  logic [6:1]              stage_load;
  logic [6:1]              stage_clk;

  // read all three slots of the gate
  assign hist_rd_en = {6{beat_valid}};
  assign hist_rd_addr = beat_gate;

  // delay control alongside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], beat_valid};
    end
  end

  // gate each stage on the valid of the stage before
  assign stage_load = {valid_stage[5:1], beat_valid};

  for (genvar k = 1; k <= 6; k++) begin : g_stage
    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (stage_load[k]),
      .test_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    gate_stage[1] <= beat_gate;
    pulse_stage[1] <= beat_pulse;
    slot_stage[1] <= beat_slot;
    last_pulse_stage[1] <= beat_last_pulse;
    last_gate_stage[1] <= beat_last_gate;
    tag_stage[1] <= beat_tag;
    engine_stage[1] <= beat_engine;
    data_stage[1] <= beat_data;
  end

  for (genvar k = 2; k <= 6; k++) begin : g_control
    always_ff @(posedge stage_clk[k]) begin
      gate_stage[k] <= gate_stage[k - 1];
      pulse_stage[k] <= pulse_stage[k - 1];
      last_pulse_stage[k] <= last_pulse_stage[k - 1];
      last_gate_stage[k] <= last_gate_stage[k - 1];
      tag_stage[k] <= tag_stage[k - 1];
      engine_stage[k] <= engine_stage[k - 1];
    end
  end

  for (genvar k = 2; k <= 3; k++) begin : g_data
    always_ff @(posedge stage_clk[k]) begin
      slot_stage[k] <= slot_stage[k - 1];
      data_stage[k] <= data_stage[k - 1];
    end
  end

  // Write the sample into slot p mod 3 one cycle after the slot was read,
  // so that one macro never sees a read and a write of one gate together.
  always_comb begin
    for (int h = 0; h < 6; h++) begin
      hist_wr_en[h] = valid_stage[1] && !last_pulse_stage[1] &&
                      (slot_stage[1] == 2'(h % 3));
      hist_wr_data[h] = (h < 3) ? data_stage[1][31:0] : data_stage[1][63:32];
    end
  end

  assign hist_wr_addr = gate_stage[1];

  // map slots to lags
  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      case (slot_stage[3])
        2'd0: hist_h[k - 1] = hist_rd_data[(3 - k) % 3];
        2'd1: hist_h[k - 1] = hist_rd_data[(4 - k) % 3];
        default: hist_h[k - 1] = hist_rd_data[(5 - k) % 3];
      endcase
      case (slot_stage[3])
        2'd0: hist_v[k - 1] = hist_rd_data[3 + (3 - k) % 3];
        2'd1: hist_v[k - 1] = hist_rd_data[3 + (4 - k) % 3];
        default: hist_v[k - 1] = hist_rd_data[3 + (5 - k) % 3];
      endcase
    end
  end

  // register operands
  always_ff @(posedge stage_clk[4]) begin
    operand[0] <= data_stage[3][31:0];
    operand[1] <= data_stage[3][63:32];
    operand[4:2] <= hist_h;
    operand[7:5] <= hist_v;
  end

  // Split each product at the second operand's low byte, which is taken
  // unsigned, so that a 16 x 16 multiplication spreads over two stages.
  for (genvar s = 0; s < 16; s++) begin : g_term
    logic signed [15:0] x_real;
    logic signed [15:0] x_imag;
    logic signed [15:0] y_real;
    logic signed [15:0] y_imag;
    logic signed [15:0] left_a;
    logic signed [15:0] right_a;
    logic signed [15:0] left_b;
    logic signed [15:0] right_b;
    logic signed [7:0]  left_b_high;
    logic signed [8:0]  left_b_low;
    logic signed [7:0]  right_b_high;
    logic signed [8:0]  right_b_low;
    logic signed [33:0] full;
    logic signed [23:0] rounded;

    assign x_real = operand[TERM_X[s]][15:0];
    assign x_imag = operand[TERM_X[s]][31:16];
    assign y_real = operand[TERM_Y[s]][15:0];
    assign y_imag = operand[TERM_Y[s]][31:16];

    // pick factors: real xi yi + xq yq, imaginary xq yi - xi yq
    assign left_a = TERM_IMAG[s] ? x_imag : x_real;
    assign left_b = y_real;
    assign right_a = TERM_IMAG[s] ? x_real : x_imag;
    assign right_b = y_imag;
    assign left_b_high = left_b[15:8];
    assign left_b_low = {1'b0, left_b[7:0]};
    assign right_b_high = right_b[15:8];
    assign right_b_low = {1'b0, right_b[7:0]};

    // multiply by the high and low bytes
    always_comb begin
      if (TERM_IMAG[s]) begin
        part_high_next[s] = left_a * left_b_high - right_a * right_b_high;
        part_low_next[s] = left_a * left_b_low - right_a * right_b_low;
      end else begin
        part_high_next[s] = left_a * left_b_high + right_a * right_b_high;
        part_low_next[s] = left_a * left_b_low + right_a * right_b_low;
      end
    end

    // Join, round and scale. The scaled value lies within -2^22 .. 2^22
    // for any inputs, so the 24-bit clamp can never act and is left out.
    assign full = (34'($signed(part_high[s])) <<< 8) + 34'($signed(part_low[s]));
    assign rounded = 24'((full + 34'sd256) >>> 9);
    assign term_next[s] = rounded;
  end

  always_ff @(posedge stage_clk[5]) begin
    part_high <= part_high_next;
    part_low <= part_low_next;
  end

  always_ff @(posedge stage_clk[6]) begin
    terms <= term_next;
  end

  // send the slices' read request three cycles ahead of the terms
  assign read_valid = valid_stage[3];
  assign read_gate = gate_stage[3];
  assign read_pulse = pulse_stage[3];

  assign term_valid = valid_stage[6];
  assign term_gate = gate_stage[6];
  assign term_pulse = pulse_stage[6];
  assign term_last_pulse = last_pulse_stage[6];
  assign term_last_gate = last_gate_stage[6];
  assign term_tag = tag_stage[6];
  assign term_engine = engine_stage[6];

  // check the gated stages
  meu_gate_check #(
    .WIDTH (83)
  ) u_stage1_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (stage_load[1]),
    .load    (beat_valid),
    .d       ({beat_gate, beat_pulse, beat_slot, beat_last_pulse, beat_last_gate,
               beat_tag, beat_engine, beat_data}),
    .q       ({gate_stage[1], pulse_stage[1], slot_stage[1], last_pulse_stage[1],
               last_gate_stage[1], tag_stage[1], engine_stage[1], data_stage[1]})
  );

  for (genvar k = 2; k <= 3; k++) begin : g_data_check
    meu_gate_check #(
      .WIDTH (83)
    ) u_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (stage_load[k]),
      .load    (valid_stage[k - 1]),
      .d       ({gate_stage[k - 1], pulse_stage[k - 1], slot_stage[k - 1],
                 last_pulse_stage[k - 1], last_gate_stage[k - 1], tag_stage[k - 1],
                 engine_stage[k - 1], data_stage[k - 1]}),
      .q       ({gate_stage[k], pulse_stage[k], slot_stage[k], last_pulse_stage[k],
                 last_gate_stage[k], tag_stage[k], engine_stage[k], data_stage[k]})
    );
  end

  meu_gate_check #(
    .WIDTH (17 + 256)
  ) u_stage4_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (stage_load[4]),
    .load    (valid_stage[3]),
    .d       ({gate_stage[3], pulse_stage[3], last_pulse_stage[3], last_gate_stage[3],
               tag_stage[3], engine_stage[3], hist_v, hist_h, data_stage[3]}),
    .q       ({gate_stage[4], pulse_stage[4], last_pulse_stage[4], last_gate_stage[4],
               tag_stage[4], engine_stage[4], operand})
  );

  meu_gate_check #(
    .WIDTH (17 + 816)
  ) u_stage5_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (stage_load[5]),
    .load    (valid_stage[4]),
    .d       ({gate_stage[4], pulse_stage[4], last_pulse_stage[4], last_gate_stage[4],
               tag_stage[4], engine_stage[4], part_high_next, part_low_next}),
    .q       ({gate_stage[5], pulse_stage[5], last_pulse_stage[5], last_gate_stage[5],
               tag_stage[5], engine_stage[5], part_high, part_low})
  );

  meu_gate_check #(
    .WIDTH (17 + 384)
  ) u_stage6_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (stage_load[6]),
    .load    (valid_stage[5]),
    .d       ({gate_stage[5], pulse_stage[5], last_pulse_stage[5], last_gate_stage[5],
               tag_stage[5], engine_stage[5], term_next}),
    .q       ({gate_stage[6], pulse_stage[6], last_pulse_stage[6], last_gate_stage[6],
               tag_stage[6], engine_stage[6], terms})
  );

endmodule
