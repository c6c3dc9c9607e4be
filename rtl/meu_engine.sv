// Moment engine
module meu_engine
  import meu_pkg::*;
#(
  parameter int REVISION = 2
) (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fin_valid,
  input  logic [8:0]        fin_gate,
  input  logic              fin_tag,
  input  logic              fin_last,
  input  logic [511:0]      fin_sums,
  input  meu_dconst_t [1:0] dconst,

  output logic              res_valid,
  output meu_result_t       res,
  output logic [1:0]        eng_busy,
  output logic              active
);

  // Cycle k below counts from the cycle in which fin_valid is high. Values
  // that wait for several cycles sit in frame registers that load once per
  // gate and hold for the 4 cycles until the next gate can load them.
  localparam int LATENCY = 29;
  localparam int FRAMES = 8;
  // meu_exp2 works with b = 0, so the correlation operand carries 15 x 1024.
  localparam logic [15:0] RHO_BIAS = 16'(15360 - LK);
  localparam logic signed [16:0] WIDTH_BIAS = 17'(LN2) - 17'sd10240;

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'sh7FFF;
    end else if (value < -20'sd32768) begin
      sat16 = -16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  logic signed [31:0] sum [16];

  logic [LATENCY:1]   token;
  logic [4:0]         idle_count [2];
  logic [4:0]         idle_next [2];

  logic               capture_clk;
  logic [FRAMES-1:1]  frame_clk;
  logic               phi0_clk;
  logic               log_clk;
  logic               phi1_clk;
  logic               scale_clk;
  logic               phi2_clk;
  logic               zdr_clk;
  logic               z_clk;

  logic [8:0]         frame_gate [FRAMES];
  logic               frame_tag [FRAMES];
  logic               frame_last [FRAMES];
  logic [8:0]         capture_gate;
  logic               capture_tag;
  logic               capture_last;
  logic signed [33:0] frame_sh;
  logic signed [33:0] frame_sv;
  logic               frame_snr_ok [2:FRAMES-1];
  logic               frame_ml [2:FRAMES-1];
  logic               frame_low_power [2:FRAMES-1];
  logic [30:0]        frame_shc [2:4];
  logic [30:0]        frame_svc [2:4];
  logic [31:0]        frame_sc;

  meu_dconst_t        dc_head;
  meu_dconst_t        dc_snr;
  meu_dconst_t        dc_log;
  meu_dconst_t        dc_post;
  meu_dconst_t        dc_late;
  meu_dconst_t        dc_out;

  logic signed [31:0] power_h_q;
  logic signed [31:0] power_v_q;
  logic signed [31:0] vv1_x_q;
  logic signed [31:0] vv1_y_q;
  logic signed [31:0] hh2_x_q;
  logic signed [31:0] hh2_y_q;
  logic signed [31:0] vv2_x_q;
  logic signed [31:0] vv2_y_q;
  logic signed [32:0] lag1_x_q;
  logic signed [32:0] lag1_y_q;
  logic signed [32:0] lag3_x_q;
  logic signed [32:0] lag3_y_q;

  logic signed [33:0] noise_free_h;
  logic signed [33:0] noise_free_v;
  logic               snr_ok;
  logic               sh_positive;
  logic               sv_positive;

  logic signed [32:0] vec0_x;
  logic signed [32:0] vec0_y;
  logic signed [32:0] vec1_x;
  logic signed [32:0] vec1_y;
  logic [33:0]        vec0_magnitude;
  logic [33:0]        vec1_magnitude;
  logic [15:0]        vec0_angle;
  logic [15:0]        vec1_angle;

  logic [33:0]        log0_value;
  logic [33:0]        log1_value;
  logic [15:0]        log0_result;
  logic [15:0]        log1_result;
  logic [16:0]        small_value;
  logic [15:0]        small_result;
  logic signed [17:0] exp_value;
  logic [15:0]        exp_result;

  logic [15:0]        phi0_q;
  logic [15:0]        phi1_q;
  logic [15:0]        phi2_q;
  logic signed [15:0] angle_q;
  logic signed [15:0] vel_angle;
  logic [3:0]         vel_digit;
  logic signed [19:0] vel_part;
  logic signed [31:0] vel_acc_q;
  logic signed [15:0] v0_q;
  logic signed [15:0] v1_q;

  logic [15:0]        rho_base0_q;
  logic [15:0]        rho_base1_q;
  logic [15:0]        first_log_q;
  logic [15:0]        prev_log0_q;
  logic [15:0]        lag1_log_q;
  logic signed [18:0] third_in;
  logic signed [18:0] third_in_q;
  logic signed [24:0] third_mid_q;
  logic signed [32:0] third_scaled;
  logic signed [16:0] third_out_q;
  logic signed [16:0] lsh_q;
  logic signed [16:0] lr;
  logic signed [16:0] lr_q;
  logic [16:0]        range_q;

  logic signed [17:0] kdb_in_q;
  logic signed [29:0] kdb_product;
  logic signed [16:0] kdb_q;
  logic signed [16:0] qz_q;
  logic signed [16:0] rho_sum_q;
  logic signed [17:0] rho_in_q;
  logic signed [16:0] sig_log;
  logic signed [15:0] sig_half;
  logic signed [15:0] sig_in_q;
  logic               sigma_zero_q;
  logic [14:0]        rc_q;
  logic signed [15:0] zdr_q;
  logic signed [15:0] z_q;
  logic [15:0]        rho_q;
  logic               phase_ok_q;


  // unpack the sums
  for (genvar s = 0; s < 16; s++) begin : g_sum
    assign sum[s] = fin_sums[32*s +: 32];
  end

  // track the gate through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[LATENCY-1:1], fin_valid};
    end
  end

  // select the per-dwell values of each frame's gate
  assign dc_head = dconst[frame_tag[0]];
  assign dc_snr  = dconst[frame_tag[1]];
  assign dc_log  = dconst[frame_tag[4]];
  assign dc_post = dconst[frame_tag[5]];
  assign dc_late = dconst[frame_tag[6]];
  assign dc_out  = dconst[frame_tag[7]];

  // capture the sums and the gate
  meu_clock_gate u_capture_cg (
    .clk     (clk),
    .en      (fin_valid),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    power_h_q     <= sum[0];
    power_v_q     <= sum[1];
    vv1_x_q       <= sum[10];
    vv1_y_q       <= sum[11];
    hh2_x_q       <= sum[6];
    hh2_y_q       <= sum[7];
    vv2_x_q       <= sum[12];
    vv2_y_q       <= sum[13];
    lag1_x_q      <= 33'(sum[4]) + 33'(sum[10]);
    lag1_y_q      <= 33'(sum[5]) + 33'(sum[11]);
    lag3_x_q      <= 33'(sum[8]) + 33'(sum[14]);
    lag3_y_q      <= 33'(sum[9]) + 33'(sum[15]);
    capture_gate  <= fin_gate;
    capture_tag   <= fin_tag;
    capture_last  <= fin_last;
  end

  // Keep the frame arrays free of registers, so that every reader indexes
  // them alike.
  assign frame_gate[0] = capture_gate;
  assign frame_tag[0]  = capture_tag;
  assign frame_last[0] = capture_last;

  meu_gate_check #(
    .WIDTH (8 * 32 + 4 * 33 + 11)
  ) u_capture_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (fin_valid),
    .load    (fin_valid),
    .d       ({sum[0], sum[1], sum[10], sum[11], sum[6], sum[7], sum[12], sum[13],
               33'(sum[4]) + 33'(sum[10]), 33'(sum[5]) + 33'(sum[11]), 33'(sum[8]) + 33'(sum[14]),
               33'(sum[9]) + 33'(sum[15]), fin_gate, fin_tag, fin_last}),
    .q       ({power_h_q, power_v_q, vv1_x_q, vv1_y_q, hh2_x_q, hh2_y_q, vv2_x_q, vv2_y_q, lag1_x_q,
               lag1_y_q, lag3_x_q, lag3_y_q, capture_gate, capture_tag, capture_last})
  );

  // subtract the noise in cycle 4 and test the SNR in cycle 8
  assign noise_free_h = 34'(power_h_q) - 34'(dc_head.mnh);
  assign noise_free_v = 34'(power_v_q) - 34'(dc_head.mnv);
  assign sh_positive = frame_sh > 0;
  assign sv_positive = frame_sv > 0;
  assign snr_ok = !frame_sh[33] && {frame_sh[31:0], 8'b0} >= 40'(dc_snr.thr) && dc_snr.thr[48:40] == '0;

  // Carry the gate's values from frame to frame. Each frame loads under its
  // own gate on the token that ends the frame before it.
  for (genvar k = 1; k < FRAMES; k++) begin : g_frame
    logic [8:0] gate;
    logic       tag;
    logic       last;

    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (token[4*k]),
      .test_en (scan_en),
      .gclk    (frame_clk[k])
    );

    always_ff @(posedge frame_clk[k]) begin
      gate <= frame_gate[k-1];
      tag  <= frame_tag[k-1];
      last <= frame_last[k-1];
    end

    assign frame_gate[k] = gate;
    assign frame_tag[k]  = tag;
    assign frame_last[k] = last;

    meu_gate_check #(
      .WIDTH (11)
    ) u_check (
      .clk     (free_clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (token[4*k]),
      .load    (token[4*k]),
      .d       ({frame_gate[k-1], frame_tag[k-1], frame_last[k-1]}),
      .q       ({gate, tag, last})
    );

    // take the SNR test in frame 2 and carry its flags after
    if (k >= 2) begin : g_flags
      logic snr_ok_flag;
      logic ml;
      logic low_power;
      logic snr_ok_d;
      logic ml_d;
      logic low_power_d;

      if (k == 2) begin : g_test
        assign snr_ok_d    = snr_ok;
        assign ml_d        = dc_snr.m >= 9'd4 && !snr_ok;
        assign low_power_d = !sh_positive || !sv_positive;
      end else begin : g_carry
        assign snr_ok_d    = frame_snr_ok[k-1];
        assign ml_d        = frame_ml[k-1];
        assign low_power_d = frame_low_power[k-1];
      end

      always_ff @(posedge frame_clk[k]) begin
        snr_ok_flag <= snr_ok_d;
        ml          <= ml_d;
        low_power   <= low_power_d;
      end

      assign frame_snr_ok[k]    = snr_ok_flag;
      assign frame_ml[k]        = ml;
      assign frame_low_power[k] = low_power;

      meu_gate_check #(
        .WIDTH (3)
      ) u_check (
        .clk     (free_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (token[4*k]),
        .load    (token[4*k]),
        .d       ({snr_ok_d, ml_d, low_power_d}),
        .q       ({snr_ok_flag, ml, low_power})
      );
    end

    // clamp the noise-free powers in frame 2 and carry them to frame 4
    if (k >= 2 && k <= 4) begin : g_power
      logic [30:0] shc;
      logic [30:0] svc;
      logic [30:0] shc_d;
      logic [30:0] svc_d;

      if (k == 2) begin : g_clamp
        assign shc_d = sh_positive ? frame_sh[30:0] : 31'd1;
        assign svc_d = sv_positive ? frame_sv[30:0] : 31'd1;
      end else begin : g_carry
        assign shc_d = frame_shc[k-1];
        assign svc_d = frame_svc[k-1];
      end

      always_ff @(posedge frame_clk[k]) begin
        shc <= shc_d;
        svc <= svc_d;
      end

      assign frame_shc[k] = shc;
      assign frame_svc[k] = svc;

      meu_gate_check #(
        .WIDTH (62)
      ) u_check (
        .clk     (free_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (token[4*k]),
        .load    (token[4*k]),
        .d       ({shc_d, svc_d}),
        .q       ({shc, svc})
      );
    end
  end

  // subtract the noise in frame 1
  always_ff @(posedge frame_clk[1]) begin
    frame_sh <= noise_free_h;
    frame_sv <= noise_free_v;
  end

  meu_gate_check #(
    .WIDTH (68)
  ) u_noise_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[4]),
    .load    (token[4]),
    .d       ({noise_free_h, noise_free_v}),
    .q       ({frame_sh, frame_sv})
  );

  // add the clamped powers in frame 4
  always_ff @(posedge frame_clk[4]) begin
    frame_sc <= 32'(frame_shc[3]) + 32'(frame_svc[3]);
  end

  meu_gate_check #(
    .WIDTH (32)
  ) u_sum_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[16]),
    .load    (token[16]),
    .d       (32'(frame_shc[3]) + 32'(frame_svc[3])),
    .q       (frame_sc)
  );

  // select the vectoring operands, cycles 0 to 3
  always_comb begin
    if (fin_valid) begin
      vec0_x = 33'(sum[2]);
      vec0_y = 33'(sum[3]);
    end else if (token[1]) begin
      vec0_x = 33'(vv1_x_q);
      vec0_y = 33'(vv1_y_q);
    end else if (token[2]) begin
      vec0_x = 33'(vv2_x_q);
      vec0_y = 33'(vv2_y_q);
    end else begin
      vec0_x = lag3_x_q;
      vec0_y = lag3_y_q;
    end
  end

  always_comb begin
    if (fin_valid) begin
      vec1_x = 33'(sum[4]);
      vec1_y = 33'(sum[5]);
    end else if (token[1]) begin
      vec1_x = 33'(hh2_x_q);
      vec1_y = 33'(hh2_y_q);
    end else begin
      vec1_x = lag1_x_q;
      vec1_y = lag1_y_q;
    end
  end

  meu_vec #(
    .WIDTH (33)
  ) u_vec0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .x_in      (vec0_x),
    .y_in      (vec0_y),
    .magnitude (vec0_magnitude),
    .angle     (vec0_angle)
  );

  meu_vec #(
    .WIDTH (33)
  ) u_vec1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .x_in      (vec1_x),
    .y_in      (vec1_y),
    .magnitude (vec1_magnitude),
    .angle     (vec1_angle)
  );

  // remove the system phase, cycle 17, and carry it
  meu_clock_gate u_phi0_cg (
    .clk     (clk),
    .en      (token[17]),
    .test_en (scan_en),
    .gclk    (phi0_clk)
  );

  always_ff @(posedge phi0_clk) begin
    phi0_q <= vec0_angle - dc_log.phidp_offset;
  end

  meu_gate_check #(
    .WIDTH (16)
  ) u_phi0_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[17]),
    .load    (token[17]),
    .d       (16'(vec0_angle - dc_log.phidp_offset)),
    .q       (phi0_q)
  );

  meu_clock_gate u_phi1_cg (
    .clk     (clk),
    .en      (token[21]),
    .test_en (scan_en),
    .gclk    (phi1_clk)
  );

  always_ff @(posedge phi1_clk) begin
    phi1_q <= phi0_q;
  end

  meu_gate_check #(
    .WIDTH (16)
  ) u_phi1_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[21]),
    .load    (token[21]),
    .d       (phi0_q),
    .q       (phi1_q)
  );

  meu_clock_gate u_phi2_cg (
    .clk     (clk),
    .en      (token[25]),
    .test_en (scan_en),
    .gclk    (phi2_clk)
  );

  always_ff @(posedge phi2_clk) begin
    phi2_q <= phi1_q;
  end

  meu_gate_check #(
    .WIDTH (16)
  ) u_phi2_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[25]),
    .load    (token[25]),
    .d       (phi1_q),
    .q       (phi2_q)
  );

  // scale the velocity by one digit of VEL_SCALE a cycle, cycles 19 to 22
  assign vel_angle = token[19] ? signed'(vec1_angle) : angle_q;

  always_comb begin
    if (token[19]) begin
      vel_digit = dc_log.vel_scale[15:12];
    end else if (token[20]) begin
      vel_digit = dc_log.vel_scale[11:8];
    end else if (token[21]) begin
      vel_digit = dc_post.vel_scale[7:4];
    end else begin
      vel_digit = dc_post.vel_scale[3:0];
    end
  end

  assign vel_part = 20'(vel_angle) * 20'(vel_digit);

  always_ff @(posedge clk) begin
    if (token[19]) begin
      vel_acc_q <= 32'(vel_part);
    end else begin
      vel_acc_q <= (vel_acc_q <<< 4) + 32'(vel_part);
    end
  end


  // select the logarithm operands, cycles 17 to 20
  always_comb begin
    if (token[17] || token[20] || frame_ml[4]) begin
      log0_value = vec0_magnitude;
    end else if (token[18]) begin
      log0_value = 34'(frame_shc[4]);
    end else begin
      log0_value = 34'(frame_svc[4]);
    end
  end

  always_comb begin
    if (token[17] && !frame_ml[4]) begin
      log1_value = 34'(frame_sc);
    end else begin
      log1_value = vec1_magnitude;
    end
  end

  meu_log2 #(
    .WIDTH (34)
  ) u_log0 (
    .clk    (clk),
    .value  (log0_value),
    .result (log0_result)
  );

  meu_log2 #(
    .WIDTH (34)
  ) u_log1 (
    .clk    (clk),
    .value  (log1_value),
    .result (log1_result)
  );

  // keep the logarithm results and the velocity angle, cycles 19 to 22
  meu_clock_gate u_log_cg (
    .clk     (clk),
    .en      (token[19]),
    .test_en (scan_en),
    .gclk    (log_clk)
  );

  always_ff @(posedge log_clk) begin
    angle_q     <= signed'(vec1_angle);
    rho_base0_q <= log0_result + RHO_BIAS - dc_log.lm0;
    first_log_q <= log1_result;
  end

  meu_gate_check #(
    .WIDTH (48)
  ) u_log_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[19]),
    .load    (token[19]),
    .d       ({vec1_angle, 16'(log0_result + RHO_BIAS - dc_log.lm0), log1_result}),
    .q       ({angle_q, rho_base0_q, first_log_q})
  );

  always_ff @(posedge clk) begin
    prev_log0_q <= log0_result;
    lag1_log_q  <= log1_result;
  end

  // form the operands of the division by 3, cycles 20 and 21
  always_comb begin
    if (token[20]) begin
      if (frame_ml[4]) begin
        third_in = (19'(first_log_q) <<< 2) - 19'(log1_result) - 19'(3 * LK) - (19'(dc_log.lm1) <<< 2) + 19'(dc_log.lm2);
      end else begin
        third_in = 19'(log0_result) - 19'(dc_log.lm0);
      end
    end else begin
      if (frame_ml[5]) begin
        third_in = (19'(prev_log0_q) <<< 2) - 19'(log0_result) - 19'(3 * LK) - (19'(dc_post.lm1) <<< 2) + 19'(dc_post.lm2);
      end else begin
        third_in = 19'(log0_result) - 19'(dc_post.lm0);
      end
    end
  end

  // divide by 3 as 21845 / 65536 = 85 x 257 / 65536, cycles 21 and 22
  assign third_scaled = 33'(third_mid_q) + (33'(third_mid_q) <<< 8);

  always_ff @(posedge clk) begin
    third_in_q <= third_in;
    if (frame_ml[5]) begin
      third_mid_q <= 25'(third_in_q) * 25'sd85;
    end else begin
      third_mid_q <= 25'(third_in_q);
    end
    if (frame_ml[5]) begin
      third_out_q <= 17'(third_scaled >>> 16);
    end else begin
      third_out_q <= 17'(third_mid_q);
    end
  end

  // form the width ratio, cycle 22
  always_comb begin
    if (frame_ml[5]) begin
      lr = 17'(lag1_log_q) - 17'(log0_result) - 17'(dc_post.lm1) + 17'(dc_post.lm3);
    end else begin
      lr = 17'(first_log_q) - 17'(lag1_log_q) + 17'(LK) + 17'(dc_post.lm1) - 17'(dc_post.lm0);
    end
  end

  always_ff @(posedge clk) begin
    lr_q    <= lr;
    range_q <= 17'(dc_post.range_offset) + 17'(frame_gate[5]);
  end

  // take the width and range logarithms, cycles 23 and 24
  always_comb begin
    if (token[23]) begin
      small_value = lr_q > 0 ? 17'(lr_q) : '0;
    end else begin
      small_value = range_q;
    end
  end

  meu_log2 #(
    .WIDTH (17)
  ) u_log_small (
    .clk    (clk),
    .value  (small_value),
    .result (small_result)
  );

  // form the reflectivity operands, cycles 23 and 24
  always_ff @(posedge clk) begin
    if (token[23]) begin
      kdb_in_q <= 18'(third_out_q);
    end else begin
      kdb_in_q <= 18'(lsh_q) - 18'(third_out_q);
    end
    rho_sum_q <= 17'((18'(lsh_q) + 18'(third_out_q)) >>> 1);
  end

  // round the velocity and keep the stage's operands, cycle 23
  meu_clock_gate u_scale_cg (
    .clk     (clk),
    .en      (token[23]),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    v0_q        <= sat16(-20'((33'(vel_acc_q) + 33'sd16384) >>> 15));
    rho_base1_q <= rho_base0_q;
    lsh_q       <= third_out_q;
  end

  meu_gate_check #(
    .WIDTH (49)
  ) u_scale_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[23]),
    .load    (token[23]),
    .d       ({sat16(-20'((33'(vel_acc_q) + 33'sd16384) >>> 15)), rho_base0_q, third_out_q}),
    .q       ({v0_q, rho_base1_q, lsh_q})
  );

  // scale to decibels, cycles 24 and 25
  assign kdb_product = 30'(kdb_in_q) * 30'(KDB) + 30'sd2048;

  always_ff @(posedge clk) begin
    kdb_q <= 17'(kdb_product >>> 12);
  end

  // form the exponent operands, cycle 25
  assign sig_log = 17'(small_result) + WIDTH_BIAS - (frame_ml[6] ? 17'sd3072 : 17'sd0);
  assign sig_half = 16'(sig_log >>> 1);

  always_ff @(posedge clk) begin
    if (token[25]) begin
      qz_q         <= kdb_q;
      rho_in_q     <= 18'(rho_base1_q) - 18'(rho_sum_q);
      sig_in_q     <= dc_late.lws + sig_half;
      sigma_zero_q <= small_result == '0 || dc_late.m == 9'd1;
    end
  end

  // add the offsets and the range term, cycles 26 and 27
  always_ff @(posedge clk) begin
    rc_q <= 15'((27'(small_result) * 27'(KRC) + 27'd512) >> 10);
  end

  meu_clock_gate u_zdr_cg (
    .clk     (clk),
    .en      (token[26]),
    .test_en (scan_en),
    .gclk    (zdr_clk)
  );

  always_ff @(posedge zdr_clk) begin
    zdr_q <= sat16(20'(signed'(dc_late.zdr_offset)) + 20'(kdb_q));
  end

  meu_gate_check #(
    .WIDTH (16)
  ) u_zdr_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[26]),
    .load    (token[26]),
    .d       (sat16(20'(signed'(dc_late.zdr_offset)) + 20'(kdb_q))),
    .q       (zdr_q)
  );

  meu_clock_gate u_z_cg (
    .clk     (clk),
    .en      (token[27]),
    .test_en (scan_en),
    .gclk    (z_clk)
  );

  // Revision 1, on release 1.2's masks, passes V on with the opposite sign.
  always_ff @(posedge z_clk) begin
    z_q  <= sat16(20'(signed'(dc_late.z_offset)) + 20'(qz_q) + 20'(rc_q));
    v1_q <= REVISION == 1 ? v0_q : sat16(-20'(v0_q));
  end

  meu_gate_check #(
    .WIDTH (32)
  ) u_z_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[27]),
    .load    (token[27]),
    .d       ({sat16(20'(signed'(dc_late.z_offset)) + 20'(qz_q) + 20'(rc_q)), REVISION == 1 ? v0_q : sat16(-20'(v0_q))}),
    .q       ({z_q, v1_q})
  );

  // take the correlation and width exponents, cycles 26 and 27
  assign exp_value = token[26] ? rho_in_q : 18'(sig_in_q);

  meu_exp2 #(
    .WIDTH (18)
  ) u_exp (
    .clk    (clk),
    .value  (exp_value),
    .result (exp_result)
  );

  // keep the correlation and test the phase, cycle 28
  // Revision 1 passes the phase test whatever the V power.
  always_ff @(posedge frame_clk[7]) begin
    rho_q      <= exp_result;
    phase_ok_q <= frame_snr_ok[6] && !(REVISION > 1 && frame_low_power[6]) && exp_result >= dc_late.rho_thr;
  end

  meu_gate_check #(
    .WIDTH (17)
  ) u_rho_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (token[28]),
    .load    (token[28]),
    .d       ({exp_result, frame_snr_ok[6] && !(REVISION > 1 && frame_low_power[6]) && exp_result >= dc_late.rho_thr}),
    .q       ({rho_q, phase_ok_q})
  );

  // Results are offered straight from the held values, and the output is
  // meaningful only while res_valid is high.
  always_comb begin
    res = '0;
    res.gate  = frame_gate[7];
    res.tag   = frame_tag[7];
    res.last  = frame_last[7];
    res.z     = z_q;
    res.zdr   = zdr_q;
    res.rho   = rho_q;
    res.v     = dc_out.m == 9'd1 ? '0 : v1_q;
    res.sigma = sigma_zero_q ? '0 : exp_result;
    res.phi   = phi2_q;
    res.flags[FLAG_ML]        = frame_ml[7];
    res.flags[FLAG_SNR_OK]    = frame_snr_ok[7];
    res.flags[FLAG_PHASE_OK]  = phase_ok_q;
    res.flags[FLAG_LOW_POWER] = frame_low_power[7];
    res.flags[FLAG_M_SHORT]   = dc_out.m == 9'd1;
    res.flags[FLAG_NO_ML]     = dc_out.m < 9'd4;
  end

  assign res_valid = token[LATENCY];

  // count the cycles since each tag's last gate
  for (genvar t = 0; t < 2; t++) begin : g_busy
    always_comb begin
      if (fin_valid && fin_tag == 1'(t)) begin
        idle_next[t] = '0;
      end else if (idle_count[t] != 5'(LATENCY)) begin
        idle_next[t] = idle_count[t] + 5'd1;
      end else begin
        idle_next[t] = idle_count[t];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_count[t] <= 5'(LATENCY);
      end else begin
        idle_count[t] <= idle_next[t];
      end
    end

    assign eng_busy[t] = idle_count[t] != 5'(LATENCY);
  end

  // The clock gate opens on fin_valid itself, so that the capturing edge
  // is not lost.
  assign active = fin_valid || eng_busy != '0;

  // The engine's own gate may close only once the token and both idle
  // counts would hold on the free clock.
  meu_gate_check #(
    .WIDTH (LATENCY + 10)
  ) u_active_check (
    .clk     (free_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (active),
    .load    (1'b1),
    .d       ({token[LATENCY-1:1], fin_valid, idle_next[1], idle_next[0]}),
    .q       ({token, idle_count[1], idle_count[0]})
  );

  // check the gate spacing
  assert property (@(posedge clk) disable iff (!rst_n) !fin_valid || token[3:1] == 3'b000);

endmodule
