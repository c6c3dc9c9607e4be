// Dwell constants
module meu_dwell_const
  import meu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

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

  logic [8:0]  m_slot [2];
  logic [32:0] mnh_slot [2];
  logic [32:0] mnv_slot [2];
  logic [48:0] thr_slot [2];
  logic [13:0] lm_slot [2][4];
  logic [14:0] lws_slot [2];
  logic [15:0] z_offset_slot [2];
  logic [15:0] zdr_offset_slot [2];
  logic [15:0] phidp_offset_slot [2];
  logic [15:0] vel_scale_slot [2];
  logic [15:0] rho_thr_slot [2];
  logic [15:0] range_offset_slot [2];

  // step through the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:1], dc_load};
    end
  end

  // take the dwell's values
  always_ff @(posedge clk) begin
    if (dc_load) begin
      tag_q     <= dc_tag;
      m_q       <= dc_m;
      noise_v_q <= dc_cfg.noise_v;
      snr_thr_q <= dc_cfg.snr_thr;
    end
  end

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

  always_ff @(posedge clk) begin
    if (step[2]) begin
      thr_q <= 41'(product);
    end
  end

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

  // fill the slot of the dwell's tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        m_slot[t]            <= '0;
        mnh_slot[t]          <= '0;
        mnv_slot[t]          <= '0;
        thr_slot[t]          <= '0;
        lm_slot[t]           <= '{default: '0};
        lws_slot[t]          <= '0;
        z_offset_slot[t]     <= '0;
        zdr_offset_slot[t]   <= '0;
        phidp_offset_slot[t] <= '0;
        vel_scale_slot[t]    <= '0;
        rho_thr_slot[t]      <= '0;
        range_offset_slot[t] <= '0;
      end
    end else begin
      if (dc_load) begin
        m_slot[dc_tag]            <= dc_m;
        mnh_slot[dc_tag]          <= 33'(product);
        z_offset_slot[dc_tag]     <= dc_cfg.z_offset;
        zdr_offset_slot[dc_tag]   <= dc_cfg.zdr_offset;
        phidp_offset_slot[dc_tag] <= dc_cfg.phidp_offset;
        vel_scale_slot[dc_tag]    <= dc_cfg.vel_scale;
        rho_thr_slot[dc_tag]      <= dc_cfg.rho_thr;
        range_offset_slot[dc_tag] <= dc_cfg.range_offset;
      end
      if (step[1]) begin
        mnv_slot[tag_q] <= 33'(product);
      end
      if (step[2]) begin
        lm_slot[tag_q][0] <= 14'(log_low);
        lm_slot[tag_q][2] <= 14'(log_high);
        lws_slot[tag_q]   <= 15'(lws);
      end
      if (step[3]) begin
        lm_slot[tag_q][1] <= 14'(log_low);
        lm_slot[tag_q][3] <= 14'(log_high);
        thr_slot[tag_q]   <= 49'(thr_q) + (49'(product) << 8);
      end
    end
  end

  // The logarithms of 9 and 16 bits never reach the top bits of their
  // fields, which are therefore not stored.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      dconst[t].m            = m_slot[t];
      dconst[t].lm0          = 16'(lm_slot[t][0]);
      dconst[t].lm1          = 16'(lm_slot[t][1]);
      dconst[t].lm2          = 16'(lm_slot[t][2]);
      dconst[t].lm3          = 16'(lm_slot[t][3]);
      dconst[t].lws          = 16'(lws_slot[t]);
      dconst[t].mnh          = mnh_slot[t];
      dconst[t].mnv          = mnv_slot[t];
      dconst[t].thr          = thr_slot[t];
      dconst[t].z_offset     = z_offset_slot[t];
      dconst[t].zdr_offset   = zdr_offset_slot[t];
      dconst[t].phidp_offset = phidp_offset_slot[t];
      dconst[t].vel_scale    = vel_scale_slot[t];
      dconst[t].rho_thr      = rho_thr_slot[t];
      dconst[t].range_offset = range_offset_slot[t];
    end
  end

  // check the load spacing
  assert property (@(posedge clk) disable iff (!rst_n) !dc_load || step == '0);

endmodule
