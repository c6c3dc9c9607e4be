// Phase filter window
module meu_phase_window #(
  parameter int WIDTH   = 24,
  parameter bit SLOPE   = 1'b0,
  parameter int PAYLOAD = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic signed [WIDTH-1:0]  in_data,
  input  logic                     in_first,
  input  logic                     in_parity,
  input  logic [3:0]               in_w,
  input  logic [9:0]               in_gates,
  input  logic [PAYLOAD-1:0]       in_payload,

  output logic                     out_valid,
  output logic                     out_parity,
  output logic [8:0]               out_gate,
  output logic                     out_last,
  output logic [3:0]               out_w,
  output logic [9:0]               out_gates,
  output logic [PAYLOAD-1:0]       out_payload,
  output logic signed [WIDTH-1:0]  out_center,
  output logic signed [WIDTH+4:0]  out_sum,

  output logic                     slope_valid,
  output logic [8:0]               slope_gate,
  output logic                     slope_last,
  output logic [3:0]               slope_w,
  output logic signed [WIDTH+7:0]  out_slope
);

  localparam int SUMW   = WIDTH + 5;
  localparam int SLOPEW = WIDTH + 8;

  // The center of every window sits 15 entries behind the newest entry, so
  // the latency does not depend on W. Each radial parity has an engine, since
  // the tail of one radial overlaps the head of the next.

  logic signed [WIDTH-1:0]  line [32];
  logic                     line_clk;
  logic [1:0]               step_clk;

  logic                     place_valid;

  logic [1:0]               engine_active;
  logic [9:0]               engine_age [2];
  logic [3:0]               engine_w [2];
  logic [9:0]               engine_gates [2];
  logic [PAYLOAD-1:0]       engine_payload [2];
  logic signed [SUMW-1:0]   engine_sum [2];
  logic signed [WIDTH-1:0]  engine_first [2];
  logic signed [WIDTH-1:0]  engine_last [2];

  logic [1:0]               head_on;
  logic [1:0]               head_start;
  logic [1:0]               head_inside;
  logic [1:0]               head_end;
  logic [1:0]               tail_inside;
  logic [1:0]               center_on;
  logic [1:0]               center_end;
  logic [3:0]               head_w;
  logic [3:0]               tail_w;
  logic                     center_parity;

  logic [1:0]               step_on;
  logic [1:0]               step_init;
  logic [1:0]               step_use_head;
  logic [1:0]               step_use_tail;
  logic [1:0]               step_end;
  logic signed [WIDTH-1:0]  step_head;
  logic signed [WIDTH-1:0]  step_tail;
  logic                     step_center;
  logic                     step_parity;
  logic [8:0]               step_gate;
  logic                     step_last;
  logic [3:0]               step_w;
  logic [9:0]               step_gates;
  logic [PAYLOAD-1:0]       step_payload;
  logic signed [WIDTH-1:0]  step_value;

  logic signed [WIDTH-1:0]  step_enter [2];
  logic signed [WIDTH-1:0]  step_leave [2];

  logic [1:0]               arm;
  logic [1:0]               advance;
  logic [1:0]               age_clk;
  logic [1:0]               arm_clk;
  logic                     place_clk;
  logic                     out_clk;
  logic [32*WIDTH-1:0]      line_q;
  logic [32*WIDTH-1:0]      line_d;

  // shift the delay line
  meu_clock_gate u_line_cg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= in_data;
    for (int i = 1; i < 32; i++) begin
      line[i] <= line[i-1];
    end
  end

  always_comb begin
    line_d[WIDTH-1:0] = in_data;
    for (int i = 0; i < 32; i++) begin
      line_q[WIDTH*i +: WIDTH] = line[i];
      if (i > 0) begin
        line_d[WIDTH*i +: WIDTH] = line[i-1];
      end
    end
  end

  meu_gate_check #(
    .WIDTH (32 * WIDTH)
  ) u_line_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (in_valid),
    .load    (in_valid),
    .d       (line_d),
    .q       (line_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= in_valid;
    end
  end

  // place each engine's window
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] head;
      logic [10:0] bound;
      head = {1'b0, engine_age[p]} + 11'(engine_w[p]);
      bound = {1'b0, engine_gates[p]} + 11'd14;
      head_on[p] = engine_active[p] && (head >= 11'd15);
      head_start[p] = head == 11'd15;
      head_inside[p] = head <= bound;
      head_end[p] = head == bound;
      tail_inside[p] = {1'b0, engine_age[p]} >= 11'(engine_w[p]) + 11'd16;
      center_on[p] = engine_active[p] && (engine_age[p] >= 10'd15);
      center_end[p] = {1'b0, engine_age[p]} == bound;
    end
  end

  // Only one engine reads the head or the tail of the line at a time. The
  // pass 1 scheduler spaces radials whose W grows to keep it so.
  assign head_w = (head_on[1] && head_inside[1]) ? engine_w[1] : engine_w[0];
  assign tail_w = (head_on[1] && tail_inside[1]) ? engine_w[1] : engine_w[0];
  assign center_parity = center_on[1];

  // arm on a radial's first gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (place_valid && center_on[p] && center_end[p]) begin
          engine_active[p] <= 1'b0;
        end
        if (in_valid && in_first && (in_parity == 1'(p))) begin
          engine_active[p] <= 1'b1;
        end
      end
    end
  end

  // Count each engine's age under a gate that opens on its arm or advance,
  // and keep its radial's values under one that opens on the arm alone.
  for (genvar p = 0; p < 2; p++) begin : g_engine
    logic [9:0]         age;
    logic [3:0]         w;
    logic [9:0]         gates;
    logic [PAYLOAD-1:0] payload;

    assign arm[p] = in_valid && in_first && (in_parity == 1'(p));
    assign advance[p] = place_valid && engine_active[p];

    meu_clock_gate u_age_cg (
      .clk     (clk),
      .en      (arm[p] || advance[p]),
      .test_en (scan_en),
      .gclk    (age_clk[p])
    );

    always_ff @(posedge age_clk[p]) begin
      age <= arm[p] ? 10'd0 : age + 10'd1;
    end

    meu_clock_gate u_arm_cg (
      .clk     (clk),
      .en      (arm[p]),
      .test_en (scan_en),
      .gclk    (arm_clk[p])
    );

    always_ff @(posedge arm_clk[p]) begin
      w <= in_w;
      gates <= in_gates;
      payload <= in_payload;
    end

    assign engine_age[p] = age;
    assign engine_w[p] = w;
    assign engine_gates[p] = gates;
    assign engine_payload[p] = payload;

    meu_gate_check #(
      .WIDTH (10)
    ) u_age_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (arm[p] || advance[p]),
      .load    ((in_valid && in_first && (in_parity == 1'(p))) || (place_valid && engine_active[p])),
      .d       (arm[p] ? 10'd0 : age + 10'd1),
      .q       (age)
    );

    meu_gate_check #(
      .WIDTH (14 + PAYLOAD)
    ) u_arm_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (arm[p]),
      .load    (in_valid && in_first && (in_parity == 1'(p))),
      .d       ({in_w, in_gates, in_payload}),
      .q       ({w, gates, payload})
    );
  end

  // pick the head, tail and center
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_on <= 2'b00;
      step_center <= 1'b0;
    end else begin
      step_on <= place_valid ? head_on : 2'b00;
      step_center <= place_valid && (center_on != 2'b00);
    end
  end

  // The step registers load only on an entry, since every later reader
  // waits for step_on or step_center.
  meu_clock_gate u_place_cg (
    .clk     (clk),
    .en      (place_valid),
    .test_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    step_init <= head_start;
    step_use_head <= head_inside;
    step_use_tail <= tail_inside;
    step_end <= head_end;
    step_head <= line[5'd15 - 5'(head_w)];
    step_tail <= line[5'd16 + 5'(tail_w)];
    step_value <= line[15];
    step_parity <= center_parity;
    step_gate <= 9'(engine_age[center_parity] - 10'd15);
    step_last <= center_end[center_parity];
    step_w <= engine_w[center_parity];
    step_gates <= engine_gates[center_parity];
    step_payload <= engine_payload[center_parity];
  end

  meu_gate_check #(
    .WIDTH (33 + 3 * WIDTH + PAYLOAD)
  ) u_place_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (place_valid),
    .load    (place_valid),
    .d       ({head_start, head_inside, tail_inside, head_end, line[5'd15 - 5'(head_w)],
               line[5'd16 + 5'(tail_w)], line[15], center_parity,
               9'(engine_age[center_parity] - 10'd15), center_end[center_parity],
               engine_w[center_parity], engine_gates[center_parity], engine_payload[center_parity]}),
    .q       ({step_init, step_use_head, step_use_tail, step_end, step_head, step_tail, step_value,
               step_parity, step_gate, step_last, step_w, step_gates, step_payload})
  );

  // substitute the end gates beyond the radial
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      step_enter[p] = step_use_head[p] ? step_head : engine_last[p];
      step_leave[p] = step_use_tail[p] ? step_tail : engine_first[p];
    end
  end

  // slide the window sum
  for (genvar p = 0; p < 2; p++) begin : g_step
    meu_clock_gate u_step_cg (
      .clk     (clk),
      .en      (step_on[p]),
      .test_en (scan_en),
      .gclk    (step_clk[p])
    );

    logic signed [SUMW-1:0]  sum;
    logic signed [WIDTH-1:0] first;
    logic signed [WIDTH-1:0] last;

    always_ff @(posedge step_clk[p]) begin
      if (step_init[p]) begin
        sum <= step_enter[p] * $signed({1'b0, engine_w[p], 1'b1});
        first <= step_enter[p];
      end else begin
        sum <= sum - step_leave[p] + step_enter[p];
      end
      if (step_end[p]) begin
        last <= step_enter[p];
      end
    end

    meu_gate_check #(
      .WIDTH (SUMW + 2 * WIDTH)
    ) u_step_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (step_on[p]),
      .load    (step_on[p]),
      .d       ({step_init[p] ? SUMW'(step_enter[p] * $signed({1'b0, engine_w[p], 1'b1})) : SUMW'(sum - step_leave[p] + step_enter[p]),
                 step_init[p] ? step_enter[p] : first,
                 step_end[p] ? step_enter[p] : last}),
      .q       ({sum, first, last})
    );

    assign engine_sum[p] = sum;
    assign engine_first[p] = first;
    assign engine_last[p] = last;
  end

  // output the center
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_center;
    end
  end

  meu_clock_gate u_out_cg (
    .clk     (clk),
    .en      (step_center),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_parity <= step_parity;
    out_gate <= step_gate;
    out_last <= step_last;
    out_w <= step_w;
    out_gates <= step_gates;
    out_payload <= step_payload;
    out_center <= step_value;
  end

  meu_gate_check #(
    .WIDTH (25 + PAYLOAD + WIDTH)
  ) u_out_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (step_center),
    .load    (step_center),
    .d       ({step_parity, step_gate, step_last, step_w, step_gates, step_payload, step_value}),
    .q       ({out_parity, out_gate, out_last, out_w, out_gates, out_payload, out_center})
  );

  assign out_sum = engine_sum[out_parity];

  // weighted sum, one stage later
  if (SLOPE) begin : g_slope
    logic [1:0]               moment_on;
    logic signed [SLOPEW-1:0] engine_slope [2];
    logic                     slope_parity;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moment_on <= 2'b00;
        slope_valid <= 1'b0;
      end else begin
        moment_on <= step_on;
        slope_valid <= out_valid;
      end
    end

    for (genvar p = 0; p < 2; p++) begin : g_moment
      logic                     slope_clk;
      logic                     init;
      logic signed [SUMW-1:0]   sum;
      logic signed [WIDTH:0]    pair;
      logic signed [WIDTH-1:0]  leave;
      logic [3:0]               w;
      logic signed [SLOPEW-1:0] slope;

      // Copy W with the step, because the engine can be armed for the next
      // radial of its parity while this stage still runs.
      always_ff @(posedge step_clk[p]) begin
        init <= step_init[p];
        sum <= engine_sum[p];
        pair <= step_enter[p] + step_leave[p];
        leave <= step_leave[p];
        w <= engine_w[p];
      end

      meu_gate_check #(
        .WIDTH (SUMW + 2 * WIDTH + 6)
      ) u_moment_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (step_on[p]),
        .load    (step_on[p]),
        .d       ({step_init[p], engine_sum[p], (WIDTH+1)'(step_enter[p] + step_leave[p]), step_leave[p], engine_w[p]}),
        .q       ({init, sum, pair, leave, w})
      );

      meu_clock_gate u_slope_cg (
        .clk     (clk),
        .en      (moment_on[p]),
        .test_en (scan_en),
        .gclk    (slope_clk)
      );

      // add (W + 1) times the leaving value and W times the entering one
      always_ff @(posedge slope_clk) begin
        if (init) begin
          slope <= '0;
        end else begin
          slope <= slope - sum + pair * $signed({1'b0, w}) + leave;
        end
      end

      meu_gate_check #(
        .WIDTH (SLOPEW)
      ) u_slope_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (moment_on[p]),
        .load    (moment_on[p]),
        .d       (init ? SLOPEW'(0) : SLOPEW'(slope - sum + pair * $signed({1'b0, w}) + leave)),
        .q       (slope)
      );

      assign engine_slope[p] = slope;
    end

    logic late_clk;

    meu_clock_gate u_late_cg (
      .clk     (clk),
      .en      (out_valid),
      .test_en (scan_en),
      .gclk    (late_clk)
    );

    always_ff @(posedge late_clk) begin
      slope_parity <= out_parity;
      slope_gate <= out_gate;
      slope_last <= out_last;
      slope_w <= out_w;
    end

    meu_gate_check #(
      .WIDTH (15)
    ) u_late_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (out_valid),
      .load    (out_valid),
      .d       ({out_parity, out_gate, out_last, out_w}),
      .q       ({slope_parity, slope_gate, slope_last, slope_w})
    );

    assign out_slope = engine_slope[slope_parity];
  end else begin : g_no_slope
    assign slope_valid = 1'b0;
    assign slope_gate = '0;
    assign slope_last = 1'b0;
    assign slope_w = '0;
    assign out_slope = '0;
  end

  // one engine at a time on each shared read of the line
  head_read_once: assert property (@(posedge clk) disable iff (!rst_n)
    place_valid |-> !(head_on[0] && head_inside[0] && head_on[1] && head_inside[1]));

  tail_read_once: assert property (@(posedge clk) disable iff (!rst_n)
    place_valid |-> !(head_on[0] && tail_inside[0] && head_on[1] && tail_inside[1]));

  one_center: assert property (@(posedge clk) disable iff (!rst_n)
    place_valid |-> (center_on != 2'b11));

  arm_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && in_first) |-> !engine_active[in_parity]);

endmodule
