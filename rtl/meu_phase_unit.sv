// Phase unit
module meu_phase_unit
  import meu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             res_valid,
  input  meu_result_t      res,

  input  logic             pcfg_push,
  input  logic [9:0]       pcfg_gates,
  input  logic [3:0]       pcfg_w,
  input  logic [15:0]      pcfg_phi_thr,
  output logic             pcfg_full,

  output logic             pk_we,
  output logic             pk_wset,
  output logic [8:0]       pk_waddr,
  output logic [95:0]      pk_wdata,
  output logic             pk_re,
  output logic             pk_rset,
  output logic [8:0]       pk_raddr,
  input  logic [95:0]      pk_rdata,
  output logic [1:0][9:0]  pk_rdptr,
  output logic [1:0]       pass1_done,

  output logic             rec_valid,
  output logic [127:0]     rec_data,
  output logic             rec_last,
  input  logic [5:0]       fmt_free
);

  // Pass 1 counts its stages in cycles from the issue of an entry. The buffer
  // word arrives in stage 3, the parked word in stage 7 and the record leaves
  // in stage 13. A gate's record comes out 30 entries after its own entry.
  localparam int READ_STAGE = 3;
  localparam int PARK_STAGE = READ_STAGE + PARK_RD_LAT;
  localparam int REC_STAGE  = 13;
  localparam int FLUSH      = 30;

  function automatic logic [16:0] recip(input logic [3:0] w);
    case (w)
      4'd0:    recip = 17'd65536;
      4'd1:    recip = 17'd21845;
      4'd2:    recip = 17'd13107;
      4'd3:    recip = 17'd9362;
      4'd4:    recip = 17'd7282;
      4'd5:    recip = 17'd5958;
      4'd6:    recip = 17'd5041;
      4'd7:    recip = 17'd4369;
      4'd8:    recip = 17'd3855;
      4'd9:    recip = 17'd3449;
      4'd10:   recip = 17'd3121;
      4'd11:   recip = 17'd2849;
      4'd12:   recip = 17'd2621;
      4'd13:   recip = 17'd2427;
      4'd14:   recip = 17'd2260;
      default: recip = 17'd2114;
    endcase
  endfunction

  function automatic logic [19:0] rsq(input logic [3:0] w);
    case (w)
      4'd0:    rsq = 20'd0;
      4'd1:    rsq = 20'd524288;
      4'd2:    rsq = 20'd104858;
      4'd3:    rsq = 20'd37449;
      4'd4:    rsq = 20'd17476;
      4'd5:    rsq = 20'd9533;
      4'd6:    rsq = 20'd5761;
      4'd7:    rsq = 20'd3745;
      4'd8:    rsq = 20'd2570;
      4'd9:    rsq = 20'd1840;
      4'd10:   rsq = 20'd1362;
      4'd11:   rsq = 20'd1036;
      4'd12:   rsq = 20'd807;
      4'd13:   rsq = 20'd640;
      4'd14:   rsq = 20'd517;
      default: rsq = 20'd423;
    endcase
  endfunction

  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -40'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // radial configurations, one slot per radial parity
  logic [1:0]               slot_valid;
  logic                     slot_next;
  logic [9:0]               slot_gates [2];
  logic [3:0]               slot_w [2];
  logic [15:0]              slot_thr [2];
  logic [1:0]               slot_fill;
  logic [1:0]               slot_clk;

  // pass 0
  logic                     result_clk;
  logic [15:0]              held;
  logic [15:0]              phase_word;
  logic [15:0]              write_word;
  logic                     write_last;
  logic [1:0]               written;
  logic [1:0]               finished;

  // phase buffers
  logic [1:0]               buffer_en;
  logic [1:0]               buffer_we;
  logic [8:0]               buffer_addr [2];
  logic [15:0]              buffer_rdata [2];

  // pass 1 reads
  logic                     reading;
  logic                     read_parity;
  logic                     next_parity;
  logic [8:0]               read_gate;
  logic [9:0]               read_gates;
  logic [3:0]               read_w;
  logic [15:0]              read_thr;
  logic [3:0]               previous_w;
  logic [4:0]               flush_left;
  logic [4:0]               in_flight;
  logic                     conflict;
  logic                     room;
  logic                     spaced;
  logic                     issue_read;
  logic                     issue_last;
  logic                     issue_flush;
  logic                     entry;
  logic                     start;
  logic                     start_clk;

  logic [REC_STAGE:1]       entry_pipe;
  logic [READ_STAGE:1]      entry_real;
  logic [READ_STAGE:1]      entry_first;
  logic [READ_STAGE:1]      entry_parity;

  // parked reads
  logic                     park_wait;
  logic                     park_wait_parity;
  logic [3:0]               park_wait_count;
  logic [9:0]               park_wait_gates;
  logic                     park_run;
  logic                     park_run_parity;
  logic [8:0]               park_run_gate;
  logic [9:0]               park_run_gates;
  logic                     park_take;
  logic                     park_issue;
  logic                     park_issue_set;
  logic [8:0]               park_issue_gate;
  logic                     park_issue_end;
  logic [2:1]               park_request_valid;
  logic [2:1]               park_request_set;
  logic [8:0]               park_request_gate [2:1];
  logic [2:1]               park_request_end;
  logic                     park_run_load;
  logic                     park_wait_load;
  logic                     park_run_clk;
  logic                     park_wait_clk;
  logic                     park_read_clk;

  // rebuilt phase
  logic [23:0]              unfolded;
  logic                     unfold;
  logic                     unfold_clk;
  logic [15:0]              read_word;
  logic [23:0]              read_base;
  logic [15:0]              read_step;
  logic signed [23:0]       x_value;

  // first iteration
  logic                     mean_valid;
  logic                     mean_parity;
  logic [8:0]               mean_gate;
  logic [3:0]               mean_w;
  logic [9:0]               mean_gates;
  logic [15:0]              mean_thr;
  logic signed [23:0]       mean_center;
  logic signed [28:0]       mean_sum;

  logic                     replace_valid;
  logic                     replace_parity;
  logic [8:0]               replace_gate;
  logic [3:0]               replace_w;
  logic [9:0]               replace_gates;
  logic [15:0]              replace_thr;
  logic signed [23:0]       replace_x;
  logic signed [45:0]       mean_product;
  logic signed [24:0]       replace_mean;
  logic signed [26:0]       replace_diff;
  logic signed [26:0]       replace_limit;
  logic                     keep;
  logic signed [24:0]       y_value;

  logic                     replace_clk;
  logic                     park_clk;
  logic [86:0]              park [15];
  logic [87*15-1:0]         park_q;
  logic [87*15-1:0]         park_d;
  logic [86:0]              park_out [REC_STAGE-PARK_STAGE-1];

  // second iteration
  logic [3:0]               fit_w;
  logic signed [29:0]       fit_sum;
  logic                     slope_valid;
  logic [8:0]               slope_gate;
  logic                     slope_last;
  logic [3:0]               slope_w;
  logic signed [32:0]       fit_slope;

  logic signed [25:0]       fit_sum_clamped;
  logic signed [23:0]       fit_slope_clamped;
  logic signed [43:0]       phif_product;
  logic signed [44:0]       kdp_product;
  logic signed [23:0]       phif_scaled;
  logic signed [28:0]       kdp_scaled;
  logic [15:0]              phidp;
  logic                     out_valid;
  logic [8:0]               out_gate;
  logic                     out_last;
  logic                     fit_valid;
  logic                     fit_clk;
  logic                     scale_clk;
  logic                     record_clk;

  // radial configurations
  assign pcfg_full = &slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_next <= 1'b0;
    end else begin
      if (start) begin
        slot_valid[next_parity] <= 1'b0;
      end
      if (pcfg_push) begin
        slot_valid[slot_next] <= 1'b1;
        slot_next <= ~slot_next;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_slot
    logic [9:0]  gates;
    logic [3:0]  w;
    logic [15:0] thr;

    assign slot_fill[n] = pcfg_push && (slot_next == 1'(n));

    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (slot_fill[n]),
      .test_en (scan_en),
      .gclk    (slot_clk[n])
    );

    always_ff @(posedge slot_clk[n]) begin
      gates <= pcfg_gates;
      w <= pcfg_w;
      thr <= pcfg_phi_thr;
    end

    assign slot_gates[n] = gates;
    assign slot_w[n] = w;
    assign slot_thr[n] = thr;

    meu_gate_check #(
      .WIDTH (30)
    ) u_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (slot_fill[n]),
      .load    (pcfg_push && (slot_next == 1'(n))),
      .d       ({pcfg_gates, pcfg_w, pcfg_phi_thr}),
      .q       ({gates, w, thr})
    );
  end

  // hold the last passing phase, from 0 at each radial
  assign phase_word = res.flags[FLAG_PHASE_OK] ? res.phi :
                      ((res.gate == 9'd0) ? 16'd0 : held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_we <= 1'b0;
    end else begin
      pk_we <= res_valid;
    end
  end

  // park the other results, and write the buffer from the same registers
  meu_clock_gate u_result_cg (
    .clk     (clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 16'd0;
    end else begin
      held <= phase_word;
    end
  end

  always_ff @(posedge result_clk) begin
    pk_wset <= res.tag;
    pk_waddr <= res.gate;
    pk_wdata <= {9'd0, res.flags, res.sigma, res.v, res.rho, res.zdr, res.z};
    write_word <= phase_word;
    write_last <= res.last;
  end

  meu_gate_check #(
    .WIDTH (139)
  ) u_result_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (res_valid),
    .load    (res_valid),
    .d       ({phase_word, res.tag, res.gate, 9'd0, res.flags, res.sigma, res.v, res.rho, res.zdr, res.z,
               phase_word, res.last}),
    .q       ({held, pk_wset, pk_waddr, pk_wdata, write_word, write_last})
  );

  // Mark complete radials. Pass 1 may start in the cycle of the last write,
  // because at one gate per cycle the buffer port has no spare cycle.
  assign finished = written | ((pk_we && write_last) ? (2'b01 << pk_wset) : 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 2'b00;
    end else begin
      if (pk_we && write_last) begin
        written[pk_wset] <= 1'b1;
      end
      if (start) begin
        written[next_parity] <= 1'b0;
      end
    end
  end

  // A pass 0 write takes the buffer port and pass 1 reads a cycle later.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_we[b] = pk_we && (pk_wset == 1'(b));
      buffer_en[b] = buffer_we[b] || (issue_read && (read_parity == 1'(b)));
      buffer_addr[b] = buffer_we[b] ? pk_waddr : read_gate;
    end
  end

  meu_sram_1p u_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (buffer_en[0]),
    .we      (buffer_we[0]),
    .addr    (buffer_addr[0]),
    .wdata   (write_word),
    .rdata   (buffer_rdata[0])
  );

  meu_sram_1p u_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (buffer_en[1]),
    .we      (buffer_we[1]),
    .addr    (buffer_addr[1]),
    .wdata   (write_word),
    .rdata   (buffer_rdata[1])
  );

  // Each entry into the windows, a gate or a flush, pushes at most one record
  // out. An entry therefore needs a queue place beyond those already promised.
  assign conflict = pk_we && (pk_wset == read_parity);
  assign room = fmt_free > {1'b0, in_flight};

  // A radial whose W exceeds the previous radial's starts that many entries
  // after it, so the two never share a read of the delay lines.
  assign spaced = (read_gate != 9'd0) ||
                  ({1'b0, flush_left} + {2'b00, read_w} <= 6'd30 + {2'b00, previous_w});

  // issue a gate, or a flush entry between radials
  assign issue_read = reading && room && !conflict && spaced;
  assign issue_last = issue_read && (({1'b0, read_gate} + 10'd1) == read_gates);
  assign issue_flush = room && (flush_left != 5'd0) && !(reading && (read_gate != 9'd0)) && !issue_read;
  assign entry = issue_read || issue_flush;
  assign start = (!reading || issue_last) && finished[next_parity] && slot_valid[next_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_parity <= 1'b0;
      next_parity <= 1'b0;
      read_gate <= 9'd0;
      previous_w <= 4'd0;
      flush_left <= 5'd0;
      in_flight <= 5'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_parity <= next_parity;
        next_parity <= ~next_parity;
        read_gate <= 9'd0;
      end else if (issue_last) begin
        reading <= 1'b0;
      end else if (issue_read) begin
        read_gate <= read_gate + 9'd1;
      end
      if (issue_last) begin
        flush_left <= 5'(FLUSH);
        previous_w <= read_w;
      end else if (entry && (flush_left != 5'd0)) begin
        flush_left <= flush_left - 5'd1;
      end
      in_flight <= in_flight + 5'(entry) - 5'(entry_pipe[REC_STAGE]);
    end
  end

  meu_clock_gate u_start_cg (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_gates <= slot_gates[next_parity];
    read_w <= slot_w[next_parity];
    read_thr <= slot_thr[next_parity];
  end

  meu_gate_check #(
    .WIDTH (30)
  ) u_start_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (start),
    .load    (start),
    .d       ({slot_gates[next_parity], slot_w[next_parity], slot_thr[next_parity]}),
    .q       ({read_gates, read_w, read_thr})
  );

  // track entries down the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pipe <= '0;
    end else begin
      entry_pipe <= {entry_pipe[REC_STAGE-1:1], entry};
    end
  end

  always_ff @(posedge clk) begin
    entry_real <= {entry_real[READ_STAGE-1:1], issue_read};
    entry_first <= {entry_first[READ_STAGE-1:1], read_gate == 9'd0};
    entry_parity <= {entry_parity[READ_STAGE-1:1], read_parity};
  end

  // Read each parked word when its gate reaches the first window's center,
  // 15 entries after its buffer read, since the replacement needs PHASE_OK.
  assign park_take = park_wait && (park_wait_count == 4'd0);
  assign park_issue = entry && (park_run || park_take);
  assign park_issue_set = park_run ? park_run_parity : park_wait_parity;
  assign park_issue_gate = park_run ? park_run_gate : 9'd0;
  assign park_issue_end = park_run && (({1'b0, park_run_gate} + 10'd1) == park_run_gates);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_wait <= 1'b0;
      park_run <= 1'b0;
    end else begin
      if (entry && park_take) begin
        park_wait <= 1'b0;
        park_run <= 1'b1;
      end else if (entry && park_issue_end) begin
        park_run <= 1'b0;
      end
      if (issue_read && (read_gate == 9'd0)) begin
        park_wait <= 1'b1;
      end
    end
  end

  // Each bank's gate opens on any of its loads, and the parity and length
  // keep a hold path, since they load only on the first of them.
  assign park_run_load = entry && (park_take || park_run);
  assign park_wait_load = (entry && park_wait && (park_wait_count != 4'd0)) || (issue_read && (read_gate == 9'd0));

  meu_clock_gate u_park_run_cg (
    .clk     (clk),
    .en      (park_run_load),
    .test_en (scan_en),
    .gclk    (park_run_clk)
  );

  always_ff @(posedge park_run_clk) begin
    if (park_take) begin
      park_run_parity <= park_wait_parity;
      park_run_gate <= 9'd1;
      park_run_gates <= park_wait_gates;
    end else begin
      park_run_gate <= park_run_gate + 9'd1;
    end
  end

  meu_clock_gate u_park_wait_cg (
    .clk     (clk),
    .en      (park_wait_load),
    .test_en (scan_en),
    .gclk    (park_wait_clk)
  );

  always_ff @(posedge park_wait_clk) begin
    if (issue_read && (read_gate == 9'd0)) begin
      park_wait_count <= 4'd14;
      park_wait_parity <= read_parity;
      park_wait_gates <= read_gates;
    end else begin
      park_wait_count <= park_wait_count - 4'd1;
    end
  end

  meu_gate_check #(
    .WIDTH (20)
  ) u_park_run_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (park_run_load),
    .load    (entry && (park_take || park_run)),
    .d       (park_take ? {park_wait_parity, 9'd1, park_wait_gates} :
                          {park_run_parity, park_run_gate + 9'd1, park_run_gates}),
    .q       ({park_run_parity, park_run_gate, park_run_gates})
  );

  meu_gate_check #(
    .WIDTH (15)
  ) u_park_wait_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (park_wait_load),
    .load    ((entry && park_wait && (park_wait_count != 4'd0)) || (issue_read && (read_gate == 9'd0))),
    .d       ((issue_read && (read_gate == 9'd0)) ? {4'd14, read_parity, read_gates} :
                                                   {park_wait_count - 4'd1, park_wait_parity, park_wait_gates}),
    .q       ({park_wait_count, park_wait_parity, park_wait_gates})
  );

  // present the read four cycles before the replacement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_request_valid <= 2'b00;
      pk_re <= 1'b0;
      pk_rdptr <= '0;
      pass1_done <= 2'b00;
    end else begin
      park_request_valid <= {park_request_valid[1], park_issue};
      pk_re <= park_request_valid[2];
      for (int s = 0; s < 2; s++) begin
        pass1_done[s] <= park_request_valid[2] && (park_request_set[2] == 1'(s)) && park_request_end[2];
        if (park_request_valid[2] && (park_request_set[2] == 1'(s))) begin
          pk_rdptr[s] <= park_request_end[2] ? 10'd0 : {1'b0, park_request_gate[2]} + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    park_request_set <= {park_request_set[1], park_issue_set};
    park_request_gate[1] <= park_issue_gate;
    park_request_gate[2] <= park_request_gate[1];
    park_request_end <= {park_request_end[1], park_issue_end};
  end

  // hold the parking read address between reads
  meu_clock_gate u_park_read_cg (
    .clk     (clk),
    .en      (park_request_valid[2]),
    .test_en (scan_en),
    .gclk    (park_read_clk)
  );

  always_ff @(posedge park_read_clk) begin
    pk_rset <= park_request_set[2];
    pk_raddr <= park_request_gate[2];
  end

  meu_gate_check #(
    .WIDTH (10)
  ) u_park_read_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (park_request_valid[2]),
    .load    (park_request_valid[2]),
    .d       ({park_request_set[2], park_request_gate[2]}),
    .q       ({pk_rset, pk_raddr})
  );

  // rebuild the unfolded phase
  assign read_word = entry_parity[READ_STAGE] ? buffer_rdata[1] : buffer_rdata[0];
  assign read_base = entry_first[READ_STAGE] ? 24'd0 : unfolded;
  assign read_step = read_word - read_base[15:0];
  assign x_value = read_base + {{8{read_step[15]}}, read_step};

  assign unfold = entry_pipe[READ_STAGE] && entry_real[READ_STAGE];

  meu_clock_gate u_unfold_cg (
    .clk     (clk),
    .en      (unfold),
    .test_en (scan_en),
    .gclk    (unfold_clk)
  );

  always_ff @(posedge unfold_clk or negedge rst_n) begin
    if (!rst_n) begin
      unfolded <= 24'd0;
    end else begin
      unfolded <= x_value;
    end
  end

  meu_gate_check #(
    .WIDTH (24)
  ) u_unfold_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (unfold),
    .load    (entry_pipe[READ_STAGE] && entry_real[READ_STAGE]),
    .d       (x_value),
    .q       (unfolded)
  );

  // first iteration
  meu_phase_window #(
    .WIDTH   (24),
    .SLOPE   (1'b0),
    .PAYLOAD (16)
  ) u_mean (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (entry_pipe[READ_STAGE]),
    .in_data     (x_value),
    .in_first    (entry_real[READ_STAGE] && entry_first[READ_STAGE]),
    .in_parity   (entry_parity[READ_STAGE]),
    .in_w        (read_w),
    .in_gates    (read_gates),
    .in_payload  (read_thr),
    .out_valid   (mean_valid),
    .out_parity  (mean_parity),
    .out_gate    (mean_gate),
    .out_last    (),
    .out_w       (mean_w),
    .out_gates   (mean_gates),
    .out_payload (mean_thr),
    .out_center  (mean_center),
    .out_sum     (mean_sum),
    .slope_valid (),
    .slope_gate  (),
    .slope_last  (),
    .slope_w     (),
    .out_slope   ()
  );

  // scale the window sum to the mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_valid <= 1'b0;
    end else begin
      replace_valid <= mean_valid;
    end
  end

  meu_clock_gate u_replace_cg (
    .clk     (clk),
    .en      (mean_valid),
    .test_en (scan_en),
    .gclk    (replace_clk)
  );

  always_ff @(posedge replace_clk) begin
    mean_product <= mean_sum * $signed({1'b0, recip(mean_w)}) + 46'sd32768;
    replace_parity <= mean_parity;
    replace_gate <= mean_gate;
    replace_w <= mean_w;
    replace_gates <= mean_gates;
    replace_thr <= mean_thr;
    replace_x <= mean_center;
  end

  meu_gate_check #(
    .WIDTH (110)
  ) u_replace_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (mean_valid),
    .load    (mean_valid),
    .d       ({46'(mean_sum * $signed({1'b0, recip(mean_w)}) + 46'sd32768), mean_parity, mean_gate, mean_w,
               mean_gates, mean_thr, mean_center}),
    .q       ({mean_product, replace_parity, replace_gate, replace_w, replace_gates, replace_thr, replace_x})
  );

  // replace gates that failed the test or stray from the mean
  assign replace_mean = mean_product[40:16];
  assign replace_diff = replace_x - replace_mean;
  assign replace_limit = {11'd0, replace_thr};
  assign keep = pk_rdata[80 + FLAG_PHASE_OK] && (replace_diff <= replace_limit) && (replace_diff >= -replace_limit);
  assign y_value = keep ? replace_x : replace_mean;

  // delay the parked word beside the second window
  meu_clock_gate u_park_cg (
    .clk     (clk),
    .en      (entry_pipe[PARK_STAGE]),
    .test_en (scan_en),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park[0] <= {pk_rdata[86:84], ~keep, pk_rdata[82:0]};
    for (int i = 1; i < 15; i++) begin
      park[i] <= park[i-1];
    end
  end

  always_comb begin
    park_d[86:0] = {pk_rdata[86:84], ~keep, pk_rdata[82:0]};
    for (int i = 0; i < 15; i++) begin
      park_q[87*i +: 87] = park[i];
      if (i > 0) begin
        park_d[87*i +: 87] = park[i-1];
      end
    end
  end

  meu_gate_check #(
    .WIDTH (87 * 15)
  ) u_park_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (entry_pipe[PARK_STAGE]),
    .load    (entry_pipe[PARK_STAGE]),
    .d       (park_d),
    .q       (park_q)
  );

  // Move each parked word one stage on the cycle its entry leaves that stage,
  // which keeps it beside its record.
  for (genvar i = 0; i < REC_STAGE - PARK_STAGE - 1; i++) begin : g_park_out
    logic        stage_clk;
    logic [86:0] stage_d;
    logic [86:0] stage;

    if (i == 0) begin : g_first
      assign stage_d = park[14];
    end else begin : g_next
      assign stage_d = park_out[i-1];
    end

    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (entry_pipe[PARK_STAGE+1+i]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= stage_d;
    end

    assign park_out[i] = stage;

    meu_gate_check #(
      .WIDTH (87)
    ) u_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (entry_pipe[PARK_STAGE+1+i]),
      .load    (entry_pipe[PARK_STAGE+1+i]),
      .d       (stage_d),
      .q       (stage)
    );
  end

  // second iteration
  meu_phase_window #(
    .WIDTH   (25),
    .SLOPE   (1'b1),
    .PAYLOAD (1)
  ) u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (entry_pipe[PARK_STAGE]),
    .in_data     (y_value),
    .in_first    (replace_valid && (replace_gate == 9'd0)),
    .in_parity   (replace_parity),
    .in_w        (replace_w),
    .in_gates    (replace_gates),
    .in_payload  (1'b0),
    .out_valid   (fit_valid),
    .out_parity  (),
    .out_gate    (),
    .out_last    (),
    .out_w       (fit_w),
    .out_gates   (),
    .out_payload (),
    .out_center  (),
    .out_sum     (fit_sum),
    .slope_valid (slope_valid),
    .slope_gate  (slope_gate),
    .slope_last  (slope_last),
    .slope_w     (slope_w),
    .out_slope   (fit_slope)
  );

  // Clamp the fit sum to 26 bits and the slope to 24 bits before scaling.
  // Any value beyond saturates PHIDP or KDP for every W, so the multipliers
  // can be narrower without changing a result.
  assign fit_sum_clamped = (fit_sum > 30'sd33554431) ? 26'sd33554431 :
                           (fit_sum < -30'sd33554432) ? -26'sd33554432 : fit_sum[25:0];
  assign fit_slope_clamped = (fit_slope > 33'sd8388607) ? 24'sd8388607 :
                             (fit_slope < -33'sd8388608) ? -24'sd8388608 : fit_slope[23:0];

  // Round once for PHIDP, because (((p + 2^15) >>> 16) + 8) >>> 4 equals
  // (p + 2^15 + 2^19) >>> 20 for the product p.
  meu_clock_gate u_fit_cg (
    .clk     (clk),
    .en      (fit_valid),
    .test_en (scan_en),
    .gclk    (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    phif_product <= fit_sum_clamped * $signed({1'b0, recip(fit_w)}) + 44'sd557056;
  end

  meu_gate_check #(
    .WIDTH (44)
  ) u_fit_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (fit_valid),
    .load    (fit_valid),
    .d       (44'(fit_sum_clamped * $signed({1'b0, recip(fit_w)}) + 44'sd557056)),
    .q       (phif_product)
  );

  assign phif_scaled = phif_product[43:20];

  // scale the slope to KDP
  meu_clock_gate u_scale_cg (
    .clk     (clk),
    .en      (slope_valid),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    kdp_product <= fit_slope_clamped * $signed({1'b0, rsq(slope_w)}) + 45'sd32768;
    phidp <= sat16(phif_scaled);
    out_gate <= slope_gate;
    out_last <= slope_last;
  end

  meu_gate_check #(
    .WIDTH (71)
  ) u_scale_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (slope_valid),
    .load    (slope_valid),
    .d       ({45'(fit_slope_clamped * $signed({1'b0, rsq(slope_w)}) + 45'sd32768), sat16(phif_scaled),
               slope_gate, slope_last}),
    .q       ({kdp_product, phidp, out_gate, out_last})
  );

  assign kdp_scaled = kdp_product[44:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slope_valid;
    end
  end

  // assemble the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      rec_valid <= out_valid;
      rec_last <= out_valid && out_last;
    end
  end

  meu_clock_gate u_record_cg (
    .clk     (clk),
    .en      (out_valid),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= {out_gate, park_out[REC_STAGE-PARK_STAGE-2][86:80], sat16(kdp_scaled), phidp,
                 park_out[REC_STAGE-PARK_STAGE-2][79:0]};
  end

  meu_gate_check #(
    .WIDTH (128)
  ) u_record_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (out_valid),
    .load    (out_valid),
    .d       ({out_gate, park_out[REC_STAGE-PARK_STAGE-2][86:80], sat16(kdp_scaled), phidp,
               park_out[REC_STAGE-PARK_STAGE-2][79:0]}),
    .q       (rec_data)
  );

  // follow pass 0 in each buffer
  logic [1:0]  check_write_round;
  logic [9:0]  check_write_count [2];
  logic        check_read_round;
  logic [PARK_STAGE:READ_STAGE+1] check_park_valid;
  logic [PARK_STAGE:READ_STAGE+1] check_park_set;
  logic [8:0]  check_park_gate [PARK_STAGE:READ_STAGE+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_write_round <= 2'b00;
      check_read_round <= 1'b0;
      check_park_valid <= '0;
    end else begin
      if (pk_we && (pk_waddr == 9'd0)) begin
        check_write_round[pk_wset] <= ~check_write_round[pk_wset];
      end
      if (start) begin
        check_read_round <= check_write_round[next_parity];
      end
      check_park_valid <= {check_park_valid[PARK_STAGE-1:READ_STAGE+1], pk_re};
    end
  end

  always_ff @(posedge clk) begin
    if (pk_we) begin
      check_write_count[pk_wset] <= {1'b0, pk_waddr} + 10'd1;
    end
    check_park_set <= {check_park_set[PARK_STAGE-1:READ_STAGE+1], pk_rset};
    check_park_gate[READ_STAGE+1] <= pk_raddr;
    for (int i = READ_STAGE + 2; i <= PARK_STAGE; i++) begin
      check_park_gate[i] <= check_park_gate[i-1];
    end
  end

  buffer_write_first: assert property (@(posedge clk) disable iff (!rst_n)
    (pk_we && reading && (pk_wset == read_parity)) |-> !issue_read);

  buffer_one_request: assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_we[0] && issue_read && !read_parity) && !(buffer_we[1] && issue_read && read_parity));

  read_written: assert property (@(posedge clk) disable iff (!rst_n)
    issue_read |-> ((check_write_round[read_parity] == check_read_round) ?
                   ({1'b0, read_gate} < check_write_count[read_parity]) :
                   ({1'b0, read_gate} >= check_write_count[read_parity])));

  start_written: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> ((written[next_parity] && (check_write_count[next_parity] == slot_gates[next_parity])) ||
               (pk_we && write_last && (pk_wset == next_parity) && ({1'b0, pk_waddr} + 10'd1 == slot_gates[next_parity]))));

  queue_promise: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, in_flight} <= fmt_free);

  config_room: assert property (@(posedge clk) disable iff (!rst_n)
    pcfg_push |-> !pcfg_full);

  first_config: assert property (@(posedge clk) disable iff (!rst_n)
    (entry_pipe[READ_STAGE] && entry_real[READ_STAGE] && entry_first[READ_STAGE]) |->
    (reading && (read_parity == entry_parity[READ_STAGE])));

  park_alone: assert property (@(posedge clk) disable iff (!rst_n)
    (entry && park_take) |-> !park_run);

  park_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    (check_park_valid[PARK_STAGE] == replace_valid) &&
    (!replace_valid || ((check_park_set[PARK_STAGE] == replace_parity) && (check_park_gate[PARK_STAGE] == replace_gate))));

endmodule
