// Sample input and dwell control
module meu_sample_in
  import meu_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [63:0]      smp_data,
  input  logic             smp_first_gate,
  input  logic             smp_last_gate,
  input  logic             smp_last_pulse,

  input  logic             cfg_valid,
  input  meu_cfg_t         cfg,
  output logic             start_waiting,
  output logic [5:0]       err_event,

  output logic             dc_load,
  output logic             dc_tag,
  output logic [8:0]       dc_m,
  output meu_cfg_t         dc_cfg,

  output logic             pcfg_push,
  output logic [9:0]       pcfg_gates,
  output logic [3:0]       pcfg_w,
  output logic [15:0]      pcfg_phi_thr,
  input  logic             pcfg_full,

  input  logic [1:0][9:0]  pk_rdptr,
  input  logic [1:0]       pass1_done,
  input  logic [1:0]       eng_busy,

  output logic             beat_valid,
  output logic [8:0]       beat_gate,
  output logic [2:0]       beat_pulse,
  output logic [1:0]       beat_slot,
  output logic             beat_last_pulse,
  output logic             beat_last_gate,
  output logic             beat_tag,
  output logic [1:0]       beat_engine,
  output logic [63:0]      beat_data
);

  // Three entries let the first pulse of a one-pulse dwell look one sample
  // ahead at full rate, because its last gate is known only from the next
  // sample when smp_last_gate is missing.
  localparam int DEPTH = 3;

  typedef struct packed {
    logic        last_pulse;
    logic        last_gate;
    logic        first_gate;
    logic [63:0] data;
  } sample_t;

  sample_t [DEPTH-1:0] fifo;
  logic [1:0]          wr_ptr;
  logic [1:0]          rd_ptr;
  logic [1:0]          rd_ptr_next;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                accept;
  logic                take;
  logic                pop;
  sample_t             head;
  sample_t             second;
  logic                head_valid;
  logic                second_valid;

  logic [8:0]          gate;
  logic [7:0]          pulse;
  logic [1:0]          slot;
  logic                last_pulse;
  logic [9:0]          gates;
  logic                filling;
  logic                dropping;
  logic                capped;
  logic                tag;
  meu_cfg_t            dwell_cfg;
  logic [1:0][1:0]     pending;
  logic [1:0]          next_engine;
  logic [3:0][1:0]     cool;

  logic [1:0][9:0]     rdptr_seen;
  logic [1:0]          done_seen;
  logic [1:0]          busy_seen;
  logic                full_seen;

  logic                want;
  logic                decide;
  logic                emit;
  logic                step;
  logic                filling_next;
  logic                offer_last_pulse;
  logic                offer_last_gate;
  logic [2:0]          offer_pulse;
  logic                take_cfg;
  logic                end_pulse;
  logic                start_fill;
  logic                start_drop;
  logic                set_capped;
  logic                clear_flags;
  logic                set_gates;
  logic [9:0]          gates_value;
  logic [5:0]          errors;
  logic                is_last;
  logic                push;
  logic [1:0]          park_block;
  logic                block;

  sample_t             sample;
  logic [DEPTH-1:0]    entry_open;
  logic [DEPTH-1:0]    entry_load;
  sample_t [DEPTH-1:0] entry_next;
  logic [DEPTH-1:0]    entry_clk;
  logic                cfg_open;
  logic                cfg_load;
  meu_cfg_t            cfg_next;
  logic                cfg_clk;
  logic                beat_open;
  logic [82:0]         beat_next;
  logic                beat_clk;
  logic                dc_open;
  logic                dc_take;
  logic [9:0]          dc_next;
  logic                dc_clk;

  // take samples while there is room
  assign accept = smp_valid && smp_ready;
  assign head = fifo[rd_ptr];
  assign second = fifo[rd_ptr_next];
  assign head_valid = (count != 2'd0);
  assign second_valid = (count >= 2'd2);
  assign rd_ptr_next = (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
  assign count_next = count + 2'(accept) - 2'(pop);

  // Hold the core's take of a new set while a sample that can start a dwell
  // waits in the buffer, so that the dwell loads the set that was pending
  // when the sample was accepted. Every smp_first_gate sample counts, because
  // whether it starts pulse 0 is known only at the head.
  assign start_waiting = (head_valid && head.first_gate) ||
                         (second_valid && second.first_gate) ||
                         ((count == 2'd3) && (fifo[0].first_gate || fifo[1].first_gate || fifo[2].first_gate));

  // Open an entry's gate on smp_ready and keep smp_valid in its hold
  // multiplexer, because the input pins have no time left for the gate.
  assign sample = '{smp_last_pulse, smp_last_gate, smp_first_gate, smp_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_open[i] = smp_ready && (wr_ptr == 2'(i));
    assign entry_load[i] = accept && (wr_ptr == 2'(i));
    assign entry_next[i] = smp_valid ? sample : fifo[i];

    meu_clock_gate u_cg (
      .clk     (clk),
      .en      (entry_open[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      fifo[i] <= entry_next[i];
    end

    meu_gate_check #(
      .WIDTH ($bits(sample_t))
    ) u_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (entry_open[i]),
      .load    (entry_load[i]),
      .d       (entry_next[i]),
      .q       (fifo[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr_next;
      end
      count <= count_next;
    end
  end

  // decide what the next gate is
  always_comb begin
    want = 1'b0;
    take = 1'b0;
    offer_last_pulse = last_pulse;
    offer_last_gate = 1'b0;
    take_cfg = 1'b0;
    end_pulse = 1'b0;
    start_fill = 1'b0;
    start_drop = 1'b0;
    set_capped = 1'b0;
    clear_flags = 1'b0;
    set_gates = 1'b0;
    gates_value = gates;
    errors = '0;
    decide = 1'b0;
    is_last = head.last_pulse || (pulse == 8'd255);

    if (filling) begin
      want = 1'b1;
      offer_last_gate = ({1'b0, gate} == gates - 10'd1);
      end_pulse = offer_last_gate;
    end else if (head_valid && (gate == 9'd0)) begin
      if (head.first_gate) begin
        want = 1'b1;
        take = 1'b1;
        offer_last_pulse = is_last;
        take_cfg = (pulse == 8'd0);
        clear_flags = 1'b1;
        errors[ERR_MARKER] = capped;
        errors[ERR_M_OVER] = !head.last_pulse && (pulse == 8'd255);
        if (head.last_gate) begin
          start_fill = 1'b1;
          if (pulse == 8'd0) begin
            errors[ERR_G_UNDER] = 1'b1;
            set_gates = 1'b1;
            gates_value = 10'd16;
          end else begin
            errors[ERR_GATE_SHORT] = 1'b1;
          end
        end
      end else begin
        take = 1'b1;
        start_drop = 1'b1;
        clear_flags = 1'b1;
        errors[ERR_MARKER] = !dropping && !capped;
        errors[ERR_G_OVER] = !dropping && capped;
      end
    end else if (head_valid && head.first_gate) begin
      // end the pulse early, one cycle ahead of any fill
      decide = 1'b1;
      errors[ERR_MARKER] = 1'b1;
      if ((pulse == 8'd0) && (gate >= 9'd16)) begin
        set_gates = 1'b1;
        gates_value = {1'b0, gate};
        end_pulse = 1'b1;
      end else begin
        start_fill = 1'b1;
        if (pulse == 8'd0) begin
          set_gates = 1'b1;
          gates_value = 10'd16;
        end
      end
    end else if (head_valid && (pulse == 8'd0)) begin
      if (head.last_gate) begin
        want = 1'b1;
        take = 1'b1;
        if (gate < 9'd15) begin
          errors[ERR_G_UNDER] = 1'b1;
          start_fill = 1'b1;
          set_gates = 1'b1;
          gates_value = 10'd16;
        end else begin
          offer_last_gate = 1'b1;
          end_pulse = 1'b1;
          set_gates = 1'b1;
          gates_value = {1'b0, gate} + 10'd1;
        end
      end else if (gate == 9'd511) begin
        want = 1'b1;
        take = 1'b1;
        offer_last_gate = 1'b1;
        end_pulse = 1'b1;
        set_capped = 1'b1;
        set_gates = 1'b1;
        gates_value = 10'd512;
      end else if (last_pulse && (gate >= 9'd15)) begin
        if (second_valid) begin
          want = 1'b1;
          take = 1'b1;
          if (second.first_gate) begin
            errors[ERR_MARKER] = 1'b1;
            offer_last_gate = 1'b1;
            end_pulse = 1'b1;
            set_gates = 1'b1;
            gates_value = {1'b0, gate} + 10'd1;
          end
        end
      end else begin
        want = 1'b1;
        take = 1'b1;
      end
    end else if (head_valid) begin
      want = 1'b1;
      take = 1'b1;
      if ({1'b0, gate} == gates - 10'd1) begin
        offer_last_gate = 1'b1;
        end_pulse = 1'b1;
        if (!head.last_gate) begin
          errors[ERR_GATE_LONG] = 1'b1;
          start_drop = 1'b1;
        end
      end else if (head.last_gate) begin
        errors[ERR_GATE_SHORT] = 1'b1;
        start_fill = 1'b1;
      end
    end
  end

  // check the engine and parking rules
  assign offer_pulse = (pulse > 8'd4) ? 3'd4 : pulse[2:0];
  assign push = offer_last_pulse &&
                (((gate == 9'd0) && (pulse != 8'd0)) || ((pulse == 8'd0) && offer_last_gate));

  // A pass 1 that ends drops its read pointer to 0 with pass1_done, so the
  // guard takes the set's count as already lowered in that cycle.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] waiting;
      logic       reads;
      logic       writes;
      waiting = pending[s] - 2'(done_seen[s]);
      reads = (offer_pulse > 3'(3 - s));
      writes = (!offer_last_pulse && (offer_pulse >= 3'(3 - s))) ||
               (offer_last_pulse && (tag == 1'(s)));
      park_block[s] = (waiting != 2'd0) &&
                      (reads || (writes && (waiting[1] || ({1'b0, gate} >= rdptr_seen[s]))));
    end
  end

  assign block = (park_block != 2'b00) ||
                 (offer_last_pulse && (cool[next_engine] != 2'd0)) ||
                 (offer_last_pulse && (gate == 9'd0) && busy_seen[tag]) ||
                 (push && full_seen);

  assign emit = want && !block;
  assign step = emit || (!want && (take || decide));
  assign pop = take && step;
  assign filling_next = step ? ((filling || start_fill) && !end_pulse) : filling;

  // Register the status from the east region to shorten its paths. A late
  // pass1_done or read pointer only delays a gate, and eng_busy and
  // pcfg_full cannot rise unseen, because the events that raise them lie at
  // least 16 gates apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdptr_seen <= '0;
      done_seen <= '0;
      busy_seen <= '0;
      full_seen <= 1'b1;
    end else begin
      rdptr_seen <= pk_rdptr;
      done_seen <= pass1_done;
      busy_seen <= eng_busy;
      full_seen <= pcfg_full;
    end
  end

  // step the dwell state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= 9'd0;
      pulse <= 8'd0;
      slot <= 2'd0;
      last_pulse <= 1'b0;
      gates <= 10'd16;
      filling <= 1'b0;
      dropping <= 1'b0;
      capped <= 1'b0;
      tag <= 1'b0;
    end else if (step) begin
      if (emit) begin
        gate <= gate + 9'd1;
        last_pulse <= offer_last_pulse;
      end
      if (clear_flags) begin
        dropping <= 1'b0;
        capped <= 1'b0;
      end
      if (start_drop) begin
        dropping <= 1'b1;
      end
      if (set_capped) begin
        capped <= 1'b1;
      end
      if (start_fill) begin
        filling <= 1'b1;
      end
      if (set_gates) begin
        gates <= gates_value;
      end
      if (end_pulse) begin
        gate <= 9'd0;
        filling <= 1'b0;
        if (offer_last_pulse) begin
          pulse <= 8'd0;
          slot <= 2'd0;
          last_pulse <= 1'b0;
          tag <= !tag;
        end else begin
          pulse <= pulse + 8'd1;
          slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
      end
    end
  end

  // count radials waiting for pass 1 in each parking set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        pending[s] <= pending[s] +
                      2'(emit && end_pulse && offer_last_pulse && (tag == 1'(s))) -
                      2'(done_seen[s]);
      end
    end
  end

  // deal last-pulse gates to the engines in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_engine <= 2'd0;
      cool <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (emit && offer_last_pulse && (next_engine == 2'(n))) begin
          cool[n] <= 2'd3;
        end else if (cool[n] != 2'd0) begin
          cool[n] <= cool[n] - 2'd1;
        end
      end
      if (emit && offer_last_pulse) begin
        next_engine <= (next_engine == 2'(ENGINES - 1)) ? 2'd0 : next_engine + 2'd1;
      end
    end
  end

  // Take the configuration at the dwell's first gate. The gate opens while
  // the dwell waits at its first gate, from state registers only, and emit
  // stays in the hold multiplexer, because it ends a long path.
  assign cfg_open = !filling && head_valid && (gate == 9'd0) && (pulse == 8'd0);
  assign cfg_load = emit && take_cfg;
  assign cfg_next = cfg_load ? cfg : dwell_cfg;

  meu_clock_gate u_cfg_cg (
    .clk     (clk),
    .en      (cfg_open),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    dwell_cfg <= cfg_next;
  end

  meu_gate_check #(
    .WIDTH ($bits(meu_cfg_t))
  ) u_cfg_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (cfg_open),
    .load    (cfg_load),
    .d       (cfg_next),
    .q       (dwell_cfg)
  );

  // hold smp_ready low in reset, without a configuration and while filling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= cfg_valid && (count_next < 2'(DEPTH)) && !filling_next;
    end
  end

  // send the gate to the lag unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  // Load the beat on emit only. Its gate opens whenever a gate can be
  // offered and no engine cools down for a last-pulse gate, and emit stays
  // in the hold multiplexer for the same reason. A gate offered with
  // last_pulse set is always a last-pulse gate, so the cooling term never
  // closes the gate on an emit.
  assign beat_open = (filling || head_valid) && !(last_pulse && (cool[next_engine] != 2'd0));
  assign beat_next = emit ? {gate, offer_pulse, slot, offer_last_pulse, offer_last_gate,
                             tag, next_engine, filling ? 64'd0 : head.data} :
                            {beat_gate, beat_pulse, beat_slot, beat_last_pulse,
                             beat_last_gate, beat_tag, beat_engine, beat_data};

  meu_clock_gate u_beat_cg (
    .clk     (clk),
    .en      (beat_open),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {beat_gate, beat_pulse, beat_slot, beat_last_pulse, beat_last_gate,
     beat_tag, beat_engine, beat_data} <= beat_next;
  end

  meu_gate_check #(
    .WIDTH (83)
  ) u_beat_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (beat_open),
    .load    (emit),
    .d       (beat_next),
    .q       ({beat_gate, beat_pulse, beat_slot, beat_last_pulse, beat_last_gate,
               beat_tag, beat_engine, beat_data})
  );

  // report errors and dwell starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_event <= '0;
      dc_load <= 1'b0;
      pcfg_push <= 1'b0;
    end else begin
      err_event <= step ? errors : 6'd0;
      dc_load <= emit && offer_last_pulse && (gate == 9'd0);
      pcfg_push <= emit && push;
    end
  end

  // open the dwell constants' gate at each pulse's first gate
  assign dc_open = (gate == 9'd0);
  assign dc_take = emit && offer_last_pulse && (gate == 9'd0);
  assign dc_next = dc_take ? {tag, {1'b0, pulse} + 9'd1} : {dc_tag, dc_m};

  meu_clock_gate u_dc_cg (
    .clk     (clk),
    .en      (dc_open),
    .test_en (scan_en),
    .gclk    (dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    {dc_tag, dc_m} <= dc_next;
  end

  meu_gate_check #(
    .WIDTH (10)
  ) u_dc_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (dc_open),
    .load    (dc_take),
    .d       (dc_next),
    .q       ({dc_tag, dc_m})
  );

  assign dc_cfg = dwell_cfg;
  assign pcfg_gates = gates;
  assign pcfg_w = dwell_cfg.filter_w;
  assign pcfg_phi_thr = dwell_cfg.phi_thr;

  // check the counters
  assert property (@(posedge clk) disable iff (!rst_n) done_seen[0] |-> pending[0] != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) done_seen[1] |-> pending[1] != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && end_pulse && last_pulse));

endmodule
