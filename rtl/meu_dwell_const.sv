// Dwell constants
module meu_dwell_const
  import meu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              dc_load,
  input  logic              dc_tag,
  input  logic [8:0]        dc_m,
  input  meu_cfg_t          dc_cfg,

  output meu_dconst_t [1:0] dconst
);

  logic [3:1]  step;
  logic        tag_q;
  logic [8:0]  m_q;
  logic [23:0] noise_v_q;
  logic [15:0] snr_thr_q;
  logic [40:0] thr_q;
  logic [32:0] factor_wide;
  logic [8:0]  factor_narrow;
  logic [41:0] product;
  logic [8:0]  lag_low;
  logic [8:0]  lag_high;
  logic [15:0] log_low;
  logic [15:0] log_high;
  logic [15:0] lws;
  logic        take_clk;
  logic        thr_clk;

  logic [32:0] mnh_slot [2];

  // step through the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:1], dc_load};
    end
  end

  // take the dwell's values
  meu_clock_gate u_take_cg (
    .clk     (clk),
    .en      (dc_load),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    tag_q     <= dc_tag;
    m_q       <= dc_m;
    noise_v_q <= dc_cfg.noise_v;
    snr_thr_q <= dc_cfg.snr_thr;
  end

  meu_gate_check #(
    .WIDTH (50)
  ) u_take_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (dc_load),
    .load    (dc_load),
    .d       ({dc_tag, dc_m, dc_cfg.noise_v, dc_cfg.snr_thr}),
    .q       ({tag_q, m_q, noise_v_q, snr_thr_q})
  );

  // One multiplier forms M x NOISE_H, M x NOISE_V and the two bytes of
  // SNR_THR x MNH in the 4 cycles from the load.
  always_comb begin
    if (dc_load) begin
      factor_wide   = 33'(dc_cfg.noise_h);
      factor_narrow = dc_m;
    end else if (step[1]) begin
      factor_wide   = 33'(noise_v_q);
      factor_narrow = m_q;
    end else if (step[2]) begin
      factor_wide   = mnh_slot[tag_q];
      factor_narrow = 9'(snr_thr_q[7:0]);
    end else begin
      factor_wide   = mnh_slot[tag_q];
      factor_narrow = 9'(snr_thr_q[15:8]);
    end
  end

  assign product = 42'(factor_wide) * 42'(factor_narrow);

  meu_clock_gate u_thr_cg (
    .clk     (clk),
    .en      (step[2]),
    .test_en (scan_en),
    .gclk    (thr_clk)
  );

  always_ff @(posedge thr_clk) begin
    thr_q <= 41'(product);
  end

  meu_gate_check #(
    .WIDTH (41)
  ) u_thr_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (step[2]),
    .load    (step[2]),
    .d       (41'(product)),
    .q       (thr_q)
  );

  // Two logarithm units take M - k in pairs, and a third the width scale.
  assign lag_low = dc_load ? dc_m : (m_q > 9'd1 ? m_q - 9'd1 : '0);
  assign lag_high = dc_load ? (dc_m > 9'd2 ? dc_m - 9'd2 : '0) : (m_q > 9'd3 ? m_q - 9'd3 : '0);

  meu_log2 #(
    .WIDTH (9)
  ) u_log_low (
    .clk    (clk),
    .value  (lag_low),
    .result (log_low)
  );

  meu_log2 #(
    .WIDTH (9)
  ) u_log_high (
    .clk    (clk),
    .value  (lag_high),
    .result (log_high)
  );

  meu_log2 #(
    .WIDTH (16)
  ) u_log_width (
    .clk    (clk),
    .value  (dc_cfg.width_scale),
    .result (lws)
  );

  // Fill the slot of the dwell's tag. Each slot has a gate for the load
  // cycle and one for each of the three steps after it.
  for (genvar t = 0; t < 2; t++) begin : g_slot
    logic [3:0]  fill;
    logic [3:0]  fill_clk;
    logic [8:0]  m;
    logic [32:0] mnh;
    logic [32:0] mnv;
    logic [48:0] thr;
    logic [13:0] lm0;
    logic [13:0] lm1;
    logic [13:0] lm2;
    logic [13:0] lm3;
    logic [14:0] lws_value;
    logic [15:0] z_offset;
    logic [15:0] zdr_offset;
    logic [15:0] phidp_offset;
    logic [15:0] vel_scale;
    logic [15:0] rho_thr;
    logic [15:0] range_offset;

    assign fill[0] = dc_load && (dc_tag == 1'(t));
    assign fill[1] = step[1] && (tag_q == 1'(t));
    assign fill[2] = step[2] && (tag_q == 1'(t));
    assign fill[3] = step[3] && (tag_q == 1'(t));

    for (genvar k = 0; k < 4; k++) begin : g_fill
      meu_clock_gate u_cg (
        .clk     (clk),
        .en      (fill[k]),
        .test_en (scan_en),
        .gclk    (fill_clk[k])
      );
    end

    always_ff @(posedge fill_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        m            <= '0;
        mnh          <= '0;
        z_offset     <= '0;
        zdr_offset   <= '0;
        phidp_offset <= '0;
        vel_scale    <= '0;
        rho_thr      <= '0;
        range_offset <= '0;
      end else begin
        m            <= dc_m;
        mnh          <= 33'(product);
        z_offset     <= dc_cfg.z_offset;
        zdr_offset   <= dc_cfg.zdr_offset;
        phidp_offset <= dc_cfg.phidp_offset;
        vel_scale    <= dc_cfg.vel_scale;
        rho_thr      <= dc_cfg.rho_thr;
        range_offset <= dc_cfg.range_offset;
      end
    end

    always_ff @(posedge fill_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        mnv <= '0;
      end else begin
        mnv <= 33'(product);
      end
    end

    always_ff @(posedge fill_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        lm0       <= '0;
        lm2       <= '0;
        lws_value <= '0;
      end else begin
        lm0       <= 14'(log_low);
        lm2       <= 14'(log_high);
        lws_value <= 15'(lws);
      end
    end

    always_ff @(posedge fill_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        lm1 <= '0;
        lm3 <= '0;
        thr   <= '0;
      end else begin
        lm1 <= 14'(log_low);
        lm3 <= 14'(log_high);
        thr   <= 49'(thr_q) + (49'(product) << 8);
      end
    end

    // check each gated bank against its load
    meu_gate_check #(
      .WIDTH (138)
    ) u_dwell_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (fill[0]),
      .load    (dc_load && (dc_tag == 1'(t))),
      .d       ({dc_m, 33'(product), dc_cfg.z_offset, dc_cfg.zdr_offset, dc_cfg.phidp_offset,
                 dc_cfg.vel_scale, dc_cfg.rho_thr, dc_cfg.range_offset}),
      .q       ({m, mnh, z_offset, zdr_offset, phidp_offset, vel_scale, rho_thr, range_offset})
    );

    meu_gate_check #(
      .WIDTH (33)
    ) u_noise_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (fill[1]),
      .load    (step[1] && (tag_q == 1'(t))),
      .d       (33'(product)),
      .q       (mnv)
    );

    meu_gate_check #(
      .WIDTH (43)
    ) u_log_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (fill[2]),
      .load    (step[2] && (tag_q == 1'(t))),
      .d       ({14'(log_low), 14'(log_high), 15'(lws)}),
      .q       ({lm0, lm2, lws_value})
    );

    meu_gate_check #(
      .WIDTH (77)
    ) u_thr_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (fill[3]),
      .load    (step[3] && (tag_q == 1'(t))),
      .d       ({14'(log_low), 14'(log_high), 49'(thr_q) + (49'(product) << 8)}),
      .q       ({lm1, lm3, thr})
    );

    assign mnh_slot[t] = mnh;

    // The logarithms of 9 and 16 bits never reach the top bits of their
    // fields, which are therefore not stored.
    always_comb begin
      dconst[t].m            = m;
      dconst[t].lm0          = 16'(lm0);
      dconst[t].lm1          = 16'(lm1);
      dconst[t].lm2          = 16'(lm2);
      dconst[t].lm3          = 16'(lm3);
      dconst[t].lws          = 16'(lws_value);
      dconst[t].mnh          = mnh;
      dconst[t].mnv          = mnv;
      dconst[t].thr          = thr;
      dconst[t].z_offset     = z_offset;
      dconst[t].zdr_offset   = zdr_offset;
      dconst[t].phidp_offset = phidp_offset;
      dconst[t].vel_scale    = vel_scale;
      dconst[t].rho_thr      = rho_thr;
      dconst[t].range_offset = range_offset;
    end
  end

  // check the load spacing
  assert property (@(posedge clk) disable iff (!rst_n) !dc_load || step == '0);

endmodule
