// Nzega-MEU moment estimator
module nzega_meu
  import meu_pkg::*;
#(
  parameter int ENGINES = 1,
  parameter int REVISION = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,
  input  logic         smp_first_gate,
  input  logic         smp_last_gate,
  input  logic         smp_last_pulse,

  output logic         mom_valid,
  input  logic         mom_ready,
  output logic [127:0] mom_data,
  output logic         mom_last,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset
  logic rst_core_n;

  // configuration and status
  meu_cfg_t    cfg;
  logic        cfg_valid;
  logic        start_waiting;
  logic [5:0]  err_event;
  logic [31:0] stat_dwells;

  // sample input to lag unit
  logic        beat_valid;
  logic [8:0]  beat_gate;
  logic [2:0]  beat_pulse;
  logic [1:0]  beat_slot;
  logic        beat_last_pulse;
  logic        beat_last_gate;
  logic        beat_tag;
  logic [1:0]  beat_engine;
  logic [63:0] beat_data;

  // history
  logic [5:0]       hist_rd_en;
  logic [8:0]       hist_rd_addr;
  logic [5:0][31:0] hist_rd_data;
  logic [5:0]       hist_wr_en;
  logic [8:0]       hist_wr_addr;
  logic [5:0][31:0] hist_wr_data;

  // lag unit to array
  logic              read_valid;
  logic [8:0]        read_gate;
  logic [2:0]        read_pulse;
  logic              term_valid;
  logic [8:0]        term_gate;
  logic [2:0]        term_pulse;
  logic              term_last_pulse;
  logic              term_last_gate;
  logic              term_tag;
  logic [1:0]        term_engine;
  logic [15:0][23:0] terms;

  // array to slices
  logic [15:0]       slice_read_valid;
  logic [15:0][8:0]  slice_read_gate;
  logic [15:0][2:0]  slice_read_pulse;
  logic [15:0]       slice_term_valid;
  logic [15:0][8:0]  slice_term_gate;
  logic [15:0][2:0]  slice_term_pulse;
  logic [15:0]       slice_term_last_pulse;
  logic [15:0][23:0] slice_term;
  logic [15:0][31:0] slice_fin;
  logic [15:0][31:0] slice_rd_word;

  // final sums
  logic [ENGINES-1:0] fin_valid;
  logic [8:0]         fin_gate;
  logic               fin_tag;
  logic               fin_last;
  logic [511:0]       fin_sums;

  // dwell constants
  logic              dc_load;
  logic              dc_tag;
  logic [8:0]        dc_m;
  meu_cfg_t          dc_cfg;
  meu_dconst_t [1:0] dconst;

  // engines
  logic [ENGINES-1:0]        eng_clk;
  logic [ENGINES-1:0]        eng_active;
  logic [ENGINES-1:0]        eng_res_valid;
  meu_result_t [ENGINES-1:0] eng_res;
  logic [ENGINES-1:0][1:0]   eng_busy_each;
  logic [1:0]                eng_busy;
  logic                      res_valid;
  meu_result_t               res;

  // phase unit
  logic            pcfg_push;
  logic [9:0]      pcfg_gates;
  logic [3:0]      pcfg_w;
  logic [15:0]     pcfg_phi_thr;
  logic            pcfg_full;
  logic            pk_we;
  logic            pk_wset;
  logic [8:0]      pk_waddr;
  logic [95:0]     pk_wdata;
  logic            pk_re;
  logic            pk_rset;
  logic [8:0]      pk_raddr;
  logic [95:0]     pk_rdata;
  logic [1:0][9:0] pk_rdptr;
  logic [1:0]      pass1_done;
  logic            rec_valid;
  logic [127:0]    rec_data;
  logic            rec_last;
  logic [5:0]      fmt_free;

  // tie the scan outputs low until the chains are stitched
  assign scan_out = 16'd0;

  // synchronize the core reset
  meu_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  // admit samples and pace the dwells
  meu_sample_in #(
    .ENGINES (ENGINES)
  ) u_sample (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_first_gate  (smp_first_gate),
    .smp_last_gate   (smp_last_gate),
    .smp_last_pulse  (smp_last_pulse),
    .cfg_valid       (cfg_valid),
    .cfg             (cfg),
    .start_waiting   (start_waiting),
    .err_event       (err_event),
    .dc_load         (dc_load),
    .dc_tag          (dc_tag),
    .dc_m            (dc_m),
    .dc_cfg          (dc_cfg),
    .pcfg_push       (pcfg_push),
    .pcfg_gates      (pcfg_gates),
    .pcfg_w          (pcfg_w),
    .pcfg_phi_thr    (pcfg_phi_thr),
    .pcfg_full       (pcfg_full),
    .pk_rdptr        (pk_rdptr),
    .pass1_done      (pass1_done),
    .eng_busy        (eng_busy),
    .beat_valid      (beat_valid),
    .beat_gate       (beat_gate),
    .beat_pulse      (beat_pulse),
    .beat_slot       (beat_slot),
    .beat_last_pulse (beat_last_pulse),
    .beat_last_gate  (beat_last_gate),
    .beat_tag        (beat_tag),
    .beat_engine     (beat_engine),
    .beat_data       (beat_data)
  );

  // form the products
  meu_lag_unit u_lag (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_gate       (beat_gate),
    .beat_pulse      (beat_pulse),
    .beat_slot       (beat_slot),
    .beat_last_pulse (beat_last_pulse),
    .beat_last_gate  (beat_last_gate),
    .beat_tag        (beat_tag),
    .beat_engine     (beat_engine),
    .beat_data       (beat_data),
    .hist_rd_en      (hist_rd_en),
    .hist_rd_addr    (hist_rd_addr),
    .hist_rd_data    (hist_rd_data),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data    (hist_wr_data),
    .read_valid      (read_valid),
    .read_gate       (read_gate),
    .read_pulse      (read_pulse),
    .term_valid      (term_valid),
    .term_gate       (term_gate),
    .term_pulse      (term_pulse),
    .term_last_pulse (term_last_pulse),
    .term_last_gate  (term_last_gate),
    .term_tag        (term_tag),
    .term_engine     (term_engine),
    .terms           (terms)
  );

  // keep the three previous pulses, H slots then V slots
  for (genvar h = 0; h < 6; h++) begin : g_hist
    meu_sram_2p u_hist (
      .clk     (clk),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .rd_en   (hist_rd_en[h]),
      .rd_addr (hist_rd_addr),
      .rd_data (hist_rd_data[h]),
      .wr_en   (hist_wr_en[h]),
      .wr_addr (hist_wr_addr),
      .wr_data (hist_wr_data[h])
    );
  end

  // carry terms and sums across the macro array
  meu_array_pipe #(
    .ENGINES (ENGINES)
  ) u_array (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .scan_en               (scan_en),
    .read_valid            (read_valid),
    .read_gate             (read_gate),
    .read_pulse            (read_pulse),
    .term_valid            (term_valid),
    .term_gate             (term_gate),
    .term_pulse            (term_pulse),
    .term_last_pulse       (term_last_pulse),
    .term_last_gate        (term_last_gate),
    .term_tag              (term_tag),
    .term_engine           (term_engine),
    .terms                 (terms),
    .slice_read_valid      (slice_read_valid),
    .slice_read_gate       (slice_read_gate),
    .slice_read_pulse      (slice_read_pulse),
    .slice_term_valid      (slice_term_valid),
    .slice_term_gate       (slice_term_gate),
    .slice_term_pulse      (slice_term_pulse),
    .slice_term_last_pulse (slice_term_last_pulse),
    .slice_term            (slice_term),
    .slice_fin             (slice_fin),
    .slice_rd_word         (slice_rd_word),
    .pk_re                 (pk_re),
    .pk_rset               (pk_rset),
    .pk_rdata              (pk_rdata),
    .fin_valid             (fin_valid),
    .fin_gate              (fin_gate),
    .fin_tag               (fin_tag),
    .fin_last              (fin_last),
    .fin_sums              (fin_sums)
  );

  // accumulate one sum per slice
  for (genvar s = 0; s < 16; s++) begin : g_acc
    meu_acc_slice #(
      .SLICE (s)
    ) u_acc (
      .clk             (clk),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .read_valid      (slice_read_valid[s]),
      .read_gate       (slice_read_gate[s]),
      .read_pulse      (slice_read_pulse[s]),
      .term_valid      (slice_term_valid[s]),
      .term_gate       (slice_term_gate[s]),
      .term_pulse      (slice_term_pulse[s]),
      .term_last_pulse (slice_term_last_pulse[s]),
      .term            (slice_term[s]),
      .pk_we           (pk_we),
      .pk_wset         (pk_wset),
      .pk_waddr        (pk_waddr),
      .pk_wdata        (pk_wdata),
      .pk_re           (pk_re),
      .pk_rset         (pk_rset),
      .pk_raddr        (pk_raddr),
      .fin_sum         (slice_fin[s]),
      .rd_word         (slice_rd_word[s])
    );
  end

  // derive the per-dwell engine values
  meu_dwell_const u_dconst (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .dc_load (dc_load),
    .dc_tag  (dc_tag),
    .dc_m    (dc_m),
    .dc_cfg  (dc_cfg),
    .dconst  (dconst)
  );

  // run the moment engines, each behind its own clock gate
  for (genvar n = 0; n < ENGINES; n++) begin : g_eng
    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (eng_active[n]),
      .test_en (scan_en),
      .gclk    (eng_clk[n])
    );

    meu_engine #(
      .REVISION (REVISION)
    ) u_eng (
      .clk       (eng_clk[n]),
      .free_clk  (clk),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .fin_valid (fin_valid[n]),
      .fin_gate  (fin_gate),
      .fin_tag   (fin_tag),
      .fin_last  (fin_last),
      .fin_sums  (fin_sums),
      .dconst    (dconst),
      .res_valid (eng_res_valid[n]),
      .res       (eng_res[n]),
      .eng_busy  (eng_busy_each[n]),
      .active    (eng_active[n])
    );
  end

  // merge the engines' results, which never coincide
  always_comb begin
    res_valid = 1'b0;
    res = '0;
    eng_busy = 2'b00;
    for (int n = 0; n < ENGINES; n++) begin
      res_valid = res_valid | eng_res_valid[n];
      res = res | (eng_res[n] & {$bits(meu_result_t){eng_res_valid[n]}});
      eng_busy = eng_busy | eng_busy_each[n];
    end
  end

  // unfold and filter the differential phase
  meu_phase_unit u_phase (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res          (res),
    .pcfg_push    (pcfg_push),
    .pcfg_gates   (pcfg_gates),
    .pcfg_w       (pcfg_w),
    .pcfg_phi_thr (pcfg_phi_thr),
    .pcfg_full    (pcfg_full),
    .pk_we        (pk_we),
    .pk_wset      (pk_wset),
    .pk_waddr     (pk_waddr),
    .pk_wdata     (pk_wdata),
    .pk_re        (pk_re),
    .pk_rset      (pk_rset),
    .pk_raddr     (pk_raddr),
    .pk_rdata     (pk_rdata),
    .pk_rdptr     (pk_rdptr),
    .pass1_done   (pass1_done),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .fmt_free     (fmt_free)
  );

  // send the records
  meu_formatter u_fmt (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .fmt_free    (fmt_free),
    .mom_valid   (mom_valid),
    .mom_ready   (mom_ready),
    .mom_data    (mom_data),
    .mom_last    (mom_last),
    .stat_dwells (stat_dwells)
  );

  // serve the fabric bus and cross the configuration
  meu_regfile #(
    .REVISION (REVISION)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .start_waiting (start_waiting),
    .err_event     (err_event),
    .stat_dwells   (stat_dwells)
  );

endmodule
