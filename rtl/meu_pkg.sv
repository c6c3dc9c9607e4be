// Nzega-MEU shared types
package meu_pkg;

  // register set, as applied by software
  typedef struct packed {
    logic [23:0] noise_h;
    logic [23:0] noise_v;
    logic [15:0] snr_thr;
    logic [15:0] z_offset;
    logic [15:0] zdr_offset;
    logic [15:0] phidp_offset;
    logic [15:0] vel_scale;
    logic [15:0] width_scale;
    logic [15:0] rho_thr;
    logic [3:0]  filter_w;
    logic [15:0] phi_thr;
    logic [15:0] range_offset;
  } meu_cfg_t;

  // per-dwell engine values
  typedef struct packed {
    logic [8:0]         m;
    logic signed [15:0] lm0;
    logic signed [15:0] lm1;
    logic signed [15:0] lm2;
    logic signed [15:0] lm3;
    logic signed [15:0] lws;
    logic [32:0]        mnh;
    logic [32:0]        mnv;
    logic [48:0]        thr;
    logic [15:0]        z_offset;
    logic [15:0]        zdr_offset;
    logic [15:0]        phidp_offset;
    logic [15:0]        vel_scale;
    logic [15:0]        rho_thr;
    logic [15:0]        range_offset;
  } meu_dconst_t;

  // engine results for one gate
  typedef struct packed {
    logic [8:0]  gate;
    logic        tag;
    logic        last;
    logic [15:0] z;
    logic [15:0] zdr;
    logic [15:0] rho;
    logic [15:0] v;
    logic [15:0] sigma;
    logic [6:0]  flags;
    logic [15:0] phi;
  } meu_result_t;

  // record flags
  localparam int FLAG_ML        = 0;
  localparam int FLAG_SNR_OK    = 1;
  localparam int FLAG_PHASE_OK  = 2;
  localparam int FLAG_REPLACED  = 3;
  localparam int FLAG_LOW_POWER = 4;
  localparam int FLAG_M_SHORT   = 5;
  localparam int FLAG_NO_ML     = 6;

  // error register bits
  localparam int ERR_GATE_SHORT = 0;
  localparam int ERR_GATE_LONG  = 1;
  localparam int ERR_MARKER     = 2;
  localparam int ERR_M_OVER     = 3;
  localparam int ERR_G_OVER     = 4;
  localparam int ERR_G_UNDER    = 5;

  // engine constants
  localparam int LK   = 737;
  localparam int LN2  = -541;
  localparam int KDB  = 3083;
  localparam int KRC  = 1541;

  // parking read latency in cycles
  localparam int PARK_RD_LAT = 4;

  // LOG2 mantissa correction
  function automatic logic [6:0] lcorr(input logic [4:0] index);
    case (index)
      5'd0:  lcorr = 7'd7;
      5'd1:  lcorr = 7'd20;
      5'd2:  lcorr = 7'd31;
      5'd3:  lcorr = 7'd41;
      5'd4:  lcorr = 7'd50;
      5'd5:  lcorr = 7'd58;
      5'd6:  lcorr = 7'd65;
      5'd7:  lcorr = 7'd71;
      5'd8:  lcorr = 7'd76;
      5'd9:  lcorr = 7'd80;
      5'd10: lcorr = 7'd83;
      5'd11: lcorr = 7'd86;
      5'd12: lcorr = 7'd87;
      5'd13: lcorr = 7'd88;
      5'd14: lcorr = 7'd88;
      5'd15: lcorr = 7'd88;
      5'd16: lcorr = 7'd86;
      5'd17: lcorr = 7'd84;
      5'd18: lcorr = 7'd82;
      5'd19: lcorr = 7'd79;
      5'd20: lcorr = 7'd75;
      5'd21: lcorr = 7'd71;
      5'd22: lcorr = 7'd67;
      5'd23: lcorr = 7'd61;
      5'd24: lcorr = 7'd56;
      5'd25: lcorr = 7'd50;
      5'd26: lcorr = 7'd43;
      5'd27: lcorr = 7'd36;
      5'd28: lcorr = 7'd29;
      5'd29: lcorr = 7'd21;
      5'd30: lcorr = 7'd13;
      default: lcorr = 7'd4;
    endcase
  endfunction

  // EXP2 mantissa correction, as a magnitude to subtract
  function automatic logic [6:0] ecorr(input logic [4:0] index);
    case (index)
      5'd0:  ecorr = 7'd5;
      5'd1:  ecorr = 7'd14;
      5'd2:  ecorr = 7'd23;
      5'd3:  ecorr = 7'd31;
      5'd4:  ecorr = 7'd39;
      5'd5:  ecorr = 7'd46;
      5'd6:  ecorr = 7'd53;
      5'd7:  ecorr = 7'd59;
      5'd8:  ecorr = 7'd65;
      5'd9:  ecorr = 7'd70;
      5'd10: ecorr = 7'd74;
      5'd11: ecorr = 7'd78;
      5'd12: ecorr = 7'd82;
      5'd13: ecorr = 7'd84;
      5'd14: ecorr = 7'd86;
      5'd15: ecorr = 7'd87;
      5'd16: ecorr = 7'd88;
      5'd17: ecorr = 7'd88;
      5'd18: ecorr = 7'd87;
      5'd19: ecorr = 7'd86;
      5'd20: ecorr = 7'd84;
      5'd21: ecorr = 7'd81;
      5'd22: ecorr = 7'd77;
      5'd23: ecorr = 7'd72;
      5'd24: ecorr = 7'd67;
      5'd25: ecorr = 7'd61;
      5'd26: ecorr = 7'd54;
      5'd27: ecorr = 7'd46;
      5'd28: ecorr = 7'd38;
      5'd29: ecorr = 7'd28;
      5'd30: ecorr = 7'd17;
      default: ecorr = 7'd6;
    endcase
  endfunction

endpackage
