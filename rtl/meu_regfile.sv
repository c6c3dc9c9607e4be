// AHB-Lite register file
module meu_regfile
  import meu_pkg::*;
#(
  parameter int REVISION = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output meu_cfg_t    cfg,
  output logic        cfg_valid,
  input  logic        start_waiting,
  input  logic [5:0]  err_event,
  input  logic [31:0] stat_dwells
);

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_ERRORS       = 12'h00C;
  localparam logic [11:0] ADDR_DWELLS       = 12'h010;
  localparam logic [11:0] ADDR_NOISE_H      = 12'h020;
  localparam logic [11:0] ADDR_NOISE_V      = 12'h024;
  localparam logic [11:0] ADDR_SNR_THR      = 12'h028;
  localparam logic [11:0] ADDR_Z_OFFSET     = 12'h02C;
  localparam logic [11:0] ADDR_ZDR_OFFSET   = 12'h030;
  localparam logic [11:0] ADDR_PHIDP_OFFSET = 12'h034;
  localparam logic [11:0] ADDR_VEL_SCALE    = 12'h038;
  localparam logic [11:0] ADDR_WIDTH_SCALE  = 12'h03C;
  localparam logic [11:0] ADDR_RHO_THR      = 12'h040;
  localparam logic [11:0] ADDR_FILTER_W     = 12'h044;
  localparam logic [11:0] ADDR_PHI_THR      = 12'h048;
  localparam logic [11:0] ADDR_RANGE_OFFSET = 12'h04C;

  // The low byte is the mask revision as an ASCII digit.
  localparam logic [31:0] BLOCK_ID = {24'h4D_4555, 8'h30 + 8'(REVISION)};

  // writable fields of meu_cfg_t with their place in the packed set
  localparam int FIELDS = 12;
  localparam logic [11:0] FIELD_ADDR [FIELDS] = '{
    ADDR_NOISE_H, ADDR_NOISE_V, ADDR_SNR_THR, ADDR_Z_OFFSET, ADDR_ZDR_OFFSET, ADDR_PHIDP_OFFSET,
    ADDR_VEL_SCALE, ADDR_WIDTH_SCALE, ADDR_RHO_THR, ADDR_FILTER_W, ADDR_PHI_THR, ADDR_RANGE_OFFSET
  };
  localparam int FIELD_LSB [FIELDS] = '{172, 148, 132, 116, 100, 84, 68, 52, 36, 32, 16, 0};
  localparam int FIELD_WIDTH [FIELDS] = '{24, 24, 16, 16, 16, 16, 16, 16, 16, 4, 16, 16};

  localparam meu_cfg_t CFG_RESET = '{
    noise_h:      24'h000000,
    noise_v:      24'h000000,
    snr_thr:      16'h0400,
    z_offset:     16'h0000,
    zdr_offset:   16'h0000,
    phidp_offset: 16'h0000,
    vel_scale:    16'h0640,
    width_scale:  16'h0400,
    rho_thr:      16'h6000,
    filter_w:     4'h5,
    phi_thr:      16'h0800,
    range_offset: 16'h0000
  };

  // handshake resets
  logic link_reset_n;
  logic fabric_link_n;
  logic core_link_n;

  // bus side
  logic        addr_known;
  logic        addr_read_only;
  logic        access;
  logic        access_bad;
  logic        data_read;
  logic        data_write;
  logic [11:0] data_addr;
  logic        error_first;
  logic        error_second;
  logic        write_ctrl;
  logic        write_errors;
  logic [31:0] read_value;

  // registers
  meu_cfg_t    cfg_regs;
  logic [5:0]  errors;
  logic [5:0]  errors_set;
  logic [5:0]  errors_clear;
  logic [31:0] dwells;
  logic        core_ready;
  logic        report_clk;

  // configuration transfer, fabric side
  meu_cfg_t cfg_xfer;
  logic     xfer_clk;
  logic     fabric_started;
  logic     fabric_link_up;
  logic     fabric_link_seen;
  logic     fabric_link_ok;
  logic     apply_pending;
  logic     resend_pending;
  logic     xfer_loaded;
  logic     cfg_busy;
  logic     cfg_req;
  logic     cfg_ack_sync;
  logic     cfg_ack_seen;
  logic     cfg_idle;
  logic     cfg_start;
  logic     cfg_resend;
  logic     cfg_fresh;
  logic     apply_shown;

  // configuration transfer, core side
  logic cfg_req_sync;
  logic take_reset_n;
  logic cfg_take;
  logic pending_load;
  logic cfg_ack;
  logic take_clk;

  // status transfer, core side
  logic        core_link_up;
  logic        core_link_seen;
  logic        core_link_ok;
  logic        stat_owed;
  logic        stat_busy;
  logic        stat_req;
  logic        stat_ack_sync;
  logic        stat_ack_seen;
  logic        stat_changed;
  logic        stat_start;
  logic [5:0]  err_pending;
  logic [31:0] stat_dwells_xfer;
  logic        stat_ready_xfer;
  logic [5:0]  stat_errors_xfer;
  logic        stat_clk;

  // status transfer, fabric side
  logic stat_req_sync;
  logic stat_take;
  logic stat_ack;

  // Either reset clears both halves of each handshake, so that no half is
  // left waiting on a level that the other half has dropped.
  assign link_reset_n = rst_n & hresetn;

  meu_reset_sync u_fabric_link_reset (
    .clk         (hclk),
    .rst_async_n (link_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (fabric_link_n)
  );

  meu_reset_sync u_core_link_reset (
    .clk         (clk),
    .rst_async_n (link_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_link_n)
  );

  // decode the address phase
  always_comb begin
    addr_known = 1'b1;
    addr_read_only = 1'b0;
    case (haddr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_DWELLS:       addr_read_only = 1'b1;
      ADDR_CTRL,
      ADDR_ERRORS,
      ADDR_NOISE_H,
      ADDR_NOISE_V,
      ADDR_SNR_THR,
      ADDR_Z_OFFSET,
      ADDR_ZDR_OFFSET,
      ADDR_PHIDP_OFFSET,
      ADDR_VEL_SCALE,
      ADDR_WIDTH_SCALE,
      ADDR_RHO_THR,
      ADDR_FILTER_W,
      ADDR_PHI_THR,
      ADDR_RANGE_OFFSET: addr_read_only = 1'b0;
      default:           addr_known = 1'b0;
    endcase
  end

  // take the address only with hready, and only for NONSEQ or SEQ
  assign access = hsel & hready & htrans[1];
  assign access_bad = !addr_known | (hsize != 3'd2) | (hwrite & addr_read_only);

  // track the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      data_addr <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read <= access & !access_bad & !hwrite;
      data_write <= access & !access_bad & hwrite;
      error_first <= access & access_bad;
      error_second <= error_first;
      if (access) begin
        data_addr <= haddr;
      end
    end
  end

  // answer OKAY, or ERROR over two cycles
  assign hreadyout = !error_first;
  assign hresp = error_first | error_second;

  // pick out the writes with side effects
  assign write_ctrl = data_write & (data_addr == ADDR_CTRL);
  assign write_errors = data_write & (data_addr == ADDR_ERRORS);

  // Write the register set. Each field of 8 bits or more has a clock gate
  // that opens on its own write, and FILTER_W keeps a plain enable.
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int LSB = FIELD_LSB[f];
    localparam int WIDTH = FIELD_WIDTH[f];

    logic             write;
    logic [WIDTH-1:0] value;

    assign write = data_write && (data_addr == FIELD_ADDR[f]);

    if (WIDTH >= 8) begin : g_gated
      logic write_clk;

      meu_clock_gate u_cg (
        .clk     (hclk),
        .en      (write),
        .test_en (scan_en),
        .gclk    (write_clk)
      );

      always_ff @(posedge write_clk or negedge hresetn) begin
        if (!hresetn) begin
          value <= CFG_RESET[LSB +: WIDTH];
        end else begin
          value <= hwdata[WIDTH-1:0];
        end
      end

      meu_gate_check #(
        .WIDTH (WIDTH)
      ) u_check (
        .clk     (hclk),
        .rst_n   (hresetn),
        .test_en (scan_en),
        .en      (write),
        .load    (data_write && (data_addr == FIELD_ADDR[f])),
        .d       (hwdata[WIDTH-1:0]),
        .q       (value)
      );
    end else begin : g_plain
      always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
          value <= CFG_RESET[LSB +: WIDTH];
        end else if (write) begin
          value <= hwdata[WIDTH-1:0];
        end
      end
    end

    assign cfg_regs[LSB +: WIDTH] = value;
  end

  // A reported event and a write of 1 to the same bit in one cycle leave the
  // bit set.
  assign errors_set = stat_take ? stat_errors_xfer : 6'd0;
  assign errors_clear = write_errors ? hwdata[5:0] : 6'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      errors <= 6'd0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // select read data. CTRL.APPLY reads 1 until the acknowledge of the last
  // transfer has fallen and the link is up, so that an APPLY written after a
  // read of 0 starts its transfer in the next cycle and copies the set as it
  // stands at the end of its write.
  assign apply_shown = apply_pending | resend_pending | !cfg_idle | !fabric_link_ok;

  always_comb begin
    read_value = 32'd0;
    case (data_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value[0] = apply_shown;
      ADDR_STATUS:       read_value[0] = core_ready;
      ADDR_ERRORS:       read_value[5:0] = errors;
      ADDR_DWELLS:       read_value = dwells;
      ADDR_NOISE_H:      read_value[23:0] = cfg_regs.noise_h;
      ADDR_NOISE_V:      read_value[23:0] = cfg_regs.noise_v;
      ADDR_SNR_THR:      read_value[15:0] = cfg_regs.snr_thr;
      ADDR_Z_OFFSET:     read_value[15:0] = cfg_regs.z_offset;
      ADDR_ZDR_OFFSET:   read_value[15:0] = cfg_regs.zdr_offset;
      ADDR_PHIDP_OFFSET: read_value[15:0] = cfg_regs.phidp_offset;
      ADDR_VEL_SCALE:    read_value[15:0] = cfg_regs.vel_scale;
      ADDR_WIDTH_SCALE:  read_value[15:0] = cfg_regs.width_scale;
      ADDR_RHO_THR:      read_value[15:0] = cfg_regs.rho_thr;
      ADDR_FILTER_W:     read_value[3:0] = cfg_regs.filter_w;
      ADDR_PHI_THR:      read_value[15:0] = cfg_regs.phi_thr;
      ADDR_RANGE_OFFSET: read_value[15:0] = cfg_regs.range_offset;
      default:           read_value = 32'd0;
    endcase
  end

  assign hrdata = data_read ? read_value : 32'd0;

  // mark the fabric half up
  always_ff @(posedge hclk or negedge fabric_link_n) begin
    if (!fabric_link_n) begin
      fabric_link_up <= 1'b0;
    end else begin
      fabric_link_up <= 1'b1;
    end
  end

  // The fabric half's reset falls asynchronously when the core resets. Its
  // state reaches the hresetn registers only through a plain register stage,
  // so that the transfer register never loads on a half-settled enable.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_started <= 1'b0;
      fabric_link_seen <= 1'b0;
      fabric_link_ok <= 1'b0;
      cfg_ack_seen <= 1'b0;
    end else begin
      fabric_started <= 1'b1;
      fabric_link_seen <= fabric_link_up;
      fabric_link_ok <= fabric_link_seen;
      cfg_ack_seen <= cfg_ack_sync;
    end
  end

  // A core reset owes the core the applied set again. It goes ahead of a held
  // APPLY, and is not needed while a transfer is still open, because that
  // transfer restarts by itself.
  assign cfg_idle = !cfg_busy & !cfg_ack_seen;
  assign cfg_resend = cfg_idle & fabric_link_ok & resend_pending;

  // The first load after hresetn goes ahead without waiting for the link, so
  // that it takes the reset values before any write can land. It still waits
  // until hresetn has risen, because the core can be taking the transfer
  // register when hresetn falls, until the link reset clears its take flag.
  assign cfg_fresh = cfg_idle & !resend_pending & apply_pending & (fabric_link_ok | (fabric_started & !xfer_loaded));
  assign cfg_start = cfg_resend | cfg_fresh;

  // hold APPLY and the resend
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_pending <= 1'b1;
      resend_pending <= 1'b0;
      xfer_loaded <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      apply_pending <= (apply_pending & !cfg_fresh) | (write_ctrl & hwdata[0]);
      if (!fabric_link_ok) begin
        resend_pending <= xfer_loaded & !cfg_busy;
      end else if (cfg_resend) begin
        resend_pending <= 1'b0;
      end
      if (cfg_fresh) begin
        xfer_loaded <= 1'b1;
      end
      if (cfg_start) begin
        cfg_busy <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  // load the transfer register
  meu_clock_gate u_xfer_cg (
    .clk     (hclk),
    .en      (cfg_fresh),
    .test_en (scan_en),
    .gclk    (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    cfg_xfer <= cfg_regs;
  end

  meu_gate_check #(
    .WIDTH ($bits(meu_cfg_t))
  ) u_xfer_check (
    .clk     (hclk),
    .rst_n   (hresetn),
    .test_en (scan_en),
    .en      (cfg_fresh),
    .load    (cfg_fresh),
    .d       (cfg_regs),
    .q       (cfg_xfer)
  );

  // request the configuration transfer
  always_ff @(posedge hclk or negedge fabric_link_n) begin
    if (!fabric_link_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= cfg_busy & !cfg_ack_seen;
    end
  end

  meu_sync2 u_cfg_req_sync (
    .clk   (clk),
    .rst_n (core_link_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  meu_sync2 u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_link_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  // Clear the take flag with the link reset as well as the core reset, so
  // that a reset of either side never leaves it set on a dropped request.
  assign take_reset_n = rst_core_n & core_link_n;

  // Take one set per request, and keep the take waiting while a sample that
  // can start a dwell waits in the sample input.
  assign pending_load = cfg_take & !start_waiting;

  always_ff @(posedge clk or negedge take_reset_n) begin
    if (!take_reset_n) begin
      cfg_take <= 1'b0;
    end else begin
      cfg_take <= cfg_req_sync & !cfg_ack & !pending_load;
    end
  end

  always_ff @(posedge clk or negedge core_link_n) begin
    if (!core_link_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= pending_load | (cfg_ack & cfg_req_sync);
    end
  end

  // load the pending copy
  meu_clock_gate u_take_cg (
    .clk     (clk),
    .en      (pending_load),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg <= cfg_xfer;
      cfg_valid <= 1'b1;
    end
  end

  meu_gate_check #(
    .WIDTH ($bits(meu_cfg_t) + 1)
  ) u_take_check (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .test_en (scan_en),
    .en      (pending_load),
    .load    (pending_load),
    .d       ({cfg_xfer, 1'b1}),
    .q       ({cfg, cfg_valid})
  );

  // mark the core half up
  always_ff @(posedge clk or negedge core_link_n) begin
    if (!core_link_n) begin
      core_link_up <= 1'b0;
    end else begin
      core_link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_link_seen <= 1'b0;
      core_link_ok <= 1'b0;
      stat_ack_seen <= 1'b0;
    end else begin
      core_link_seen <= core_link_up;
      core_link_ok <= core_link_seen;
      stat_ack_seen <= stat_ack_sync;
    end
  end

  // Report after every change, and once after either reset, since a fabric
  // reset clears what the register file last heard.
  assign stat_changed = stat_owed | (stat_dwells != stat_dwells_xfer) | (cfg_valid != stat_ready_xfer) | (|err_pending);
  assign stat_start = core_link_ok & !stat_busy & !stat_ack_seen & stat_changed;

  // collect events between reports
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stat_owed <= 1'b1;
      stat_busy <= 1'b0;
      err_pending <= 6'd0;
    end else begin
      stat_owed <= !core_link_ok | (stat_owed & !stat_start);
      if (stat_start) begin
        stat_busy <= 1'b1;
      end else if (stat_ack_seen) begin
        stat_busy <= 1'b0;
      end
      // An event of the cycle in which a report starts goes into that report
      // and is not kept for the next one.
      if (stat_start) begin
        err_pending <= 6'd0;
      end else begin
        err_pending <= err_pending | err_event;
      end
    end
  end

  // load the status transfer register
  meu_clock_gate u_stat_cg (
    .clk     (clk),
    .en      (stat_start),
    .test_en (scan_en),
    .gclk    (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_dwells_xfer <= stat_dwells;
    stat_ready_xfer <= cfg_valid;
    stat_errors_xfer <= err_pending | err_event;
  end

  meu_gate_check #(
    .WIDTH (39)
  ) u_stat_check (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .test_en (scan_en),
    .en      (stat_start),
    .load    (stat_start),
    .d       ({stat_dwells, cfg_valid, err_pending | err_event}),
    .q       ({stat_dwells_xfer, stat_ready_xfer, stat_errors_xfer})
  );

  // request the status transfer
  always_ff @(posedge clk or negedge core_link_n) begin
    if (!core_link_n) begin
      stat_req <= 1'b0;
    end else begin
      stat_req <= stat_busy & !stat_ack_seen;
    end
  end

  meu_sync2 u_stat_req_sync (
    .clk   (hclk),
    .rst_n (fabric_link_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  meu_sync2 u_stat_ack_sync (
    .clk   (clk),
    .rst_n (core_link_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // Take one report per request. The take flag clears with the fabric half's
  // link reset, which either reset asserts, so that a core reset never
  // leaves it set on a dropped request.
  always_ff @(posedge hclk or negedge fabric_link_n) begin
    if (!fabric_link_n) begin
      stat_take <= 1'b0;
    end else begin
      stat_take <= stat_req_sync & !stat_ack & !stat_take;
    end
  end

  always_ff @(posedge hclk or negedge fabric_link_n) begin
    if (!fabric_link_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_take | (stat_ack & stat_req_sync);
    end
  end

  // keep the reported status
  meu_clock_gate u_report_cg (
    .clk     (hclk),
    .en      (stat_take),
    .test_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk or negedge fabric_link_n) begin
    if (!fabric_link_n) begin
      dwells <= 32'd0;
      core_ready <= 1'b0;
    end else begin
      dwells <= stat_dwells_xfer;
      core_ready <= stat_ready_xfer;
    end
  end

  meu_gate_check #(
    .WIDTH (33)
  ) u_report_check (
    .clk     (hclk),
    .rst_n   (fabric_link_n),
    .test_en (scan_en),
    .en      (stat_take),
    .load    (stat_take),
    .d       ({stat_dwells_xfer, stat_ready_xfer}),
    .q       ({dwells, core_ready})
  );

endmodule
