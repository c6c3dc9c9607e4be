// Configuration take sweep at one engine count

`timescale 1ns/1ps

module config_take_run #(
  parameter int ENGINES = 1
);
  import meu_pkg::*;

  localparam realtime HCLK_HALF_NS = 10.0;
  localparam realtime RESET_NS = 80.0;
  localparam realtime RELEASE_NS = 1.5;
  localparam realtime INPUT_NS = 5.0;
  localparam realtime CORE_INPUT_NS = 1.0;
  localparam realtime POLL_LIMIT_NS = 20000.0;
  localparam realtime POINT_LIMIT_NS = 60000.0;
  localparam int SHOWN_ERRORS = 5;
  localparam int CONFIG_COUNT = 12;

  // sweep: hclk phases against clk, and the end of the APPLY write around the acceptance of the dwell's first sample
  localparam int PHASES = 4;
  localparam realtime LEAD_NS = 160.0;
  localparam realtime TRAIL_NS = 140.0;

  // scenarios
  localparam int FILL = 0;
  localparam int DRAIN = 1;
  localparam int HOLD = 2;
  localparam int SCENARIOS = 3;
  localparam string SCENARIO_NAME [SCENARIOS] = '{"fill", "drain", "hold"};
  localparam realtime PERIODS [2] = '{8.0, 7.5};

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;

  // a set that differs from the reset values in every field
  localparam meu_cfg_t SET_RESET = '{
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

  localparam meu_cfg_t SET_NEW = '{
    noise_h:      24'h123456,
    noise_v:      24'h654321,
    snr_thr:      16'h0A5A,
    z_offset:     16'h1234,
    zdr_offset:   16'hFEDC,
    phidp_offset: 16'h4321,
    vel_scale:    16'h0777,
    width_scale:  16'h0333,
    rho_thr:      16'h5A5A,
    filter_w:     4'h3,
    phi_thr:      16'h0F0F,
    range_offset: 16'h0123
  };

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit   running = 1'b0;

  // sample stream
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic [63:0] smp_data = '0;
  logic        smp_first_gate = 1'b0;
  logic        smp_last_gate = 1'b0;
  logic        smp_last_pulse = 1'b0;

  // moment stream, always ready
  wire         mom_valid;
  logic        mom_ready = 1'b1;
  wire [127:0] mom_data;
  wire         mom_last;

  // AHB-Lite, with this slave alone on the bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  assign hready = hreadyout;

  nzega_meu #(
    .ENGINES (ENGINES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first_gate (smp_first_gate),
    .smp_last_gate  (smp_last_gate),
    .smp_last_pulse (smp_last_pulse),
    .mom_valid      (mom_valid),
    .mom_ready      (mom_ready),
    .mom_data       (mom_data),
    .mom_last       (mom_last),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // results
  int    errors = 0;
  string first_error = "";
  string where = "";

  task automatic report_error(input string message);
    errors++;
    if (errors == 1) first_error = $sformatf("engines %0d, %s: %s", ENGINES, where, message);
    if (errors <= SHOWN_ERRORS) $display("ERROR at %0.2f ns, engines %0d, %s: %s", $realtime, ENGINES, where, message);
  endtask

  function automatic realtime wrap_time(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  function automatic logic [31:0] field_word(input meu_cfg_t set, input int index);
    case (index)
      0:  return 32'(set.noise_h);
      1:  return 32'(set.noise_v);
      2:  return 32'(set.snr_thr);
      3:  return 32'(set.z_offset);
      4:  return 32'(set.zdr_offset);
      5:  return 32'(set.phidp_offset);
      6:  return 32'(set.vel_scale);
      7:  return 32'(set.width_scale);
      8:  return 32'(set.rho_thr);
      9:  return 32'(set.filter_w);
      10: return 32'(set.phi_thr);
      default: return 32'(set.range_offset);
    endcase
  endfunction

  function automatic string set_name(input meu_cfg_t set);
    if (set === SET_RESET) return "the reset values";
    if (set === SET_NEW) return "the new set";
    return $sformatf("%h", set);
  endfunction

  // clk, whose period changes between sweeps
  realtime clk_half_ns = 4.0;
  realtime clk_rise_ns = 0.0;

  always begin
    wait (running);
    #(clk_half_ns);
    clk = 1'b1;
    clk_rise_ns = $realtime;
    #(clk_half_ns);
    clk = 1'b0;
  end

  // hclk, one of whose low phases can be stretched to move its edges against clk
  realtime hclk_rise_ns = 0.0;
  realtime hclk_stretch_ns = 0.0;

  initial begin
    wait (running);
    #(3.3);
    forever begin
      wait (running);
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
    end
  end

  // Move the next hclk rising edges to phase_ns after a rising edge of clk. Returns at an hclk edge.
  task automatic set_hclk_phase(input realtime phase_ns);
    realtime period;
    realtime offset;
    @(posedge hclk);
    period = 2.0 * clk_half_ns;
    offset = wrap_time(hclk_rise_ns + 2.0 * HCLK_HALF_NS - clk_rise_ns, period);
    hclk_stretch_ns = wrap_time(phase_ns - offset, period);
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // Bus transfers start and end at an hclk rising edge. Inputs change INPUT_NS after the edge.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    #(INPUT_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(INPUT_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    #(INPUT_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #(INPUT_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
    @(posedge hclk);
  endtask

  // write every configuration register back to back, with each address phase over the data phase before
  task automatic write_set(input meu_cfg_t set);
    for (int index = 0; index <= CONFIG_COUNT; index++) begin
      #(INPUT_NS);
      if (index < CONFIG_COUNT) begin
        hsel = 1'b1;
        haddr = ADDR_CONFIG + 12'(4 * index);
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (index > 0) hwdata = field_word(set, index - 1);
      @(posedge hclk);
    end
  endtask

  task automatic wait_applied();
    logic [31:0] data;
    realtime limit;
    limit = $realtime + POLL_LIMIT_NS;
    forever begin
      ahb_read(ADDR_CTRL, data);
      if (data[0] === 1'b0) break;
      if ($realtime > limit) begin
        report_error($sformatf("CTRL.APPLY still reads %b after %0.0f ns", data[0], POLL_LIMIT_NS));
        break;
      end
    end
  endtask

  // stimulus: one entry per offered sample
  typedef struct {
    logic [63:0] data;
    bit          first_gate;
    bit          last_gate;
    bit          last_pulse;
    bit          starts_dwell;
    bit          anchor;
    bit          under_test;
  } stimulus_t;

  stimulus_t stream [$];
  int        stream_records;
  int        stream_starts;
  int        offered = -1;

  // Add the first `count` samples of a pulse of `gates` gates. The last gate carries smp_last_gate.
  task automatic add_pulse(input int gates, input int count, input bit last_pulse, input bit starts_dwell,
                           input int anchor_gate = -1, input bit under_test = 1'b0);
    stimulus_t entry;
    for (int gate = 0; gate < count; gate++) begin
      entry.data = {16'(7 * stream.size() + 1), 16'(3 * gate + 11), 16'(5 * stream.size() + 3), 16'(13 * gate + 2)};
      entry.first_gate = (gate == 0);
      entry.last_gate = (gate == gates - 1);
      entry.last_pulse = last_pulse && (gate == 0);
      entry.starts_dwell = starts_dwell && (gate == 0);
      entry.anchor = (gate == anchor_gate);
      entry.under_test = under_test && (gate == 0);
      stream.push_back(entry);
    end
  endtask

  // Each scenario ends with the dwell under test, whose first sample waits in the sample input:
  //   fill:  M = 2, G = 64 with its last pulse cut at gate 10 by the next dwell's first sample,
  //          which then waits while the last pulse is filled to 64 gates
  //   drain: M = 2, G = 16, then M = 1, G = 16 accepted while the last pulse drains from the input buffer
  //   hold:  three dwells of M = 1, G = 17 back to back, the third held for the radial two before it
  task automatic build_scenario(input int scenario);
    stream.delete();
    stream_starts = (scenario == HOLD) ? 3 : 2;
    case (scenario)
      FILL: begin
        add_pulse(64, 64, 1'b0, 1'b1, 48);
        add_pulse(64, 10, 1'b1, 1'b0);
        add_pulse(64, 64, 1'b1, 1'b1, -1, 1'b1);
        stream_records = 128;
      end
      DRAIN: begin
        add_pulse(16, 16, 1'b0, 1'b1, 8);
        add_pulse(16, 16, 1'b1, 1'b0);
        add_pulse(16, 16, 1'b1, 1'b1, -1, 1'b1);
        stream_records = 32;
      end
      default: begin
        add_pulse(17, 17, 1'b1, 1'b1, 0);
        add_pulse(17, 17, 1'b1, 1'b1);
        add_pulse(17, 17, 1'b1, 1'b1, -1, 1'b1);
        stream_records = 51;
      end
    endcase
  endtask

  // offer the stream at full rate, each sample held until it is taken
  task automatic drive_stream();
    realtime limit;
    @(posedge clk);
    limit = $realtime + POINT_LIMIT_NS;
    for (int index = 0; index < stream.size(); index++) begin
      #(CORE_INPUT_NS);
      offered = index;
      smp_valid = 1'b1;
      smp_data = stream[index].data;
      smp_first_gate = stream[index].first_gate;
      smp_last_gate = stream[index].last_gate;
      smp_last_pulse = stream[index].last_pulse;
      do @(posedge clk); while (smp_ready !== 1'b1 && $realtime < limit);
      if (smp_ready !== 1'b1) begin
        report_error($sformatf("sample %0d of %0d not taken within %0.0f ns of the first", index, stream.size(), POINT_LIMIT_NS));
        break;
      end
    end
    #(CORE_INPUT_NS);
    smp_valid = 1'b0;
    smp_first_gate = 1'b0;
    smp_last_gate = 1'b0;
    smp_last_pulse = 1'b0;
    offered = -1;
  endtask

  // Monitor the dwell copy. Each dwell's copy must equal the pending copy as the edge that accepted the
  // dwell's first sample left it, since a take at that edge comes before the sample waits.
  meu_cfg_t expected [$];
  realtime  accepted_ns [$];
  bit       accept_seen;
  bit       start_seen;
  bit       anchor_seen = 1'b0;
  bit       test_seen;
  bit       load_seen;
  realtime  accept_ns;
  realtime  anchor_ns;
  realtime  test_accept_ns;
  meu_cfg_t test_expected;
  bit       edge_seen = 1'b0;
  realtime  edge_ns;
  realtime  apply_ns;
  int       starts;
  int       loads;
  int       records;
  int       waiting_takes;
  int       third_takes;
  bit       newest_starts = 1'b0;
  bit       monitor_on = 1'b0;

  always @(posedge clk) begin
    accept_seen = monitor_on && smp_valid === 1'b1 && smp_ready === 1'b1 && offered >= 0;
    start_seen = accept_seen && stream[offered].starts_dwell;
    test_seen = accept_seen && stream[offered].under_test;
    load_seen = monitor_on && dut.u_sample.cfg_load === 1'b1;
    if (monitor_on && mom_valid === 1'b1 && mom_ready === 1'b1) records++;

    // Count takes of the pending copy while a dwell's first sample waits, and while it is the third entry
    // of the input buffer, which holds the three samples accepted last when it is full.
    if (expected.size() > 0 && dut.u_regs.cfg_take === 1'b1) waiting_takes++;
    if (newest_starts && dut.u_sample.count === 2'd3 && dut.u_regs.cfg_take === 1'b1) third_takes++;
    if (accept_seen) newest_starts = stream[offered].starts_dwell;

    if (accept_seen && stream[offered].anchor) begin
      anchor_ns = $realtime;
      anchor_seen = 1'b1;
    end
    if (accept_seen) accept_ns = $realtime;
    if (test_seen) test_accept_ns = $realtime;
  end

  always @(posedge hclk) begin
    if (anchor_seen && !edge_seen) begin
      edge_ns = $realtime;
      edge_seen = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (load_seen) begin
      loads++;
      if (expected.size() == 0) begin
        report_error($sformatf("the dwell copy loaded %s with no dwell start accepted", set_name(dut.u_sample.dwell_cfg)));
      end else begin
        meu_cfg_t wanted;
        realtime  accepted;
        wanted = expected.pop_front();
        accepted = accepted_ns.pop_front();
        if (dut.u_sample.dwell_cfg !== wanted)
          report_error($sformatf("the dwell copy loaded %s, and the pending copy held %s when the dwell's first sample was accepted %0.1f ns before",
                                 set_name(dut.u_sample.dwell_cfg), set_name(wanted), $realtime - accepted));
      end
      load_seen = 1'b0;
    end
    if (start_seen) begin
      starts++;
      if (test_seen) test_expected = dut.cfg;
      if (dut.cfg_valid !== 1'b1) report_error("a dwell's first sample was accepted without a valid pending copy");
      expected.push_back(dut.cfg);
      accepted_ns.push_back(accept_ns);
      start_seen = 1'b0;
    end
  end

  // Run the scenario once: reset, stage the new set, offer the stream, and write APPLY at `writes`
  // hclk edges after the anchor sample is accepted, or not at all for a negative count.
  task automatic run_point(input int scenario, input realtime phase_ns, input int writes);
    realtime limit;

    // reset both domains and let the reset values reach the core
    monitor_on = 1'b0;
    smp_valid = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    @(posedge hclk);
    #(RELEASE_NS);
    hresetn = 1'b1;
    @(posedge hclk);
    wait_applied();

    // stage the new set without APPLY
    write_set(SET_NEW);
    build_scenario(scenario);
    expected.delete();
    accepted_ns.delete();
    starts = 0;
    loads = 0;
    records = 0;
    waiting_takes = 0;
    third_takes = 0;
    newest_starts = 1'b0;
    anchor_seen = 1'b0;
    edge_seen = 1'b0;
    test_accept_ns = -1.0;
    test_expected = 'x;
    apply_ns = -1.0;
    set_hclk_phase(phase_ns);
    monitor_on = 1'b1;

    fork
      drive_stream();
      if (writes >= 0) begin
        wait (anchor_seen);
        repeat (writes + 1) @(posedge hclk);
        ahb_write(ADDR_CTRL, 32'h1);
        apply_ns = $realtime;
        wait_applied();
      end
    join

    // wait for every record
    limit = $realtime + POINT_LIMIT_NS;
    while (records < stream_records && $realtime < limit) @(posedge clk);
    repeat (8) @(posedge clk);
    if (records != stream_records) report_error($sformatf("%0d records of %0d", records, stream_records));
    if (loads != starts || starts != stream_starts)
      report_error($sformatf("%0d dwell starts accepted and %0d dwell copy loads", starts, loads));
    if (expected.size() != 0) report_error($sformatf("%0d dwell starts never loaded the dwell copy", expected.size()));
    if (writes >= 0 && dut.cfg !== SET_NEW) report_error($sformatf("the pending copy ends with %s", set_name(dut.cfg)));
    monitor_on = 1'b0;
  endtask

  // Sweep one scenario at one clk period. A first run without APPLY finds when the dwell's first sample
  // is accepted, and the sweep then places the end of the APPLY write from LEAD_NS before that to
  // TRAIL_NS after it, one hclk edge at a time.
  int total_points = 0;

  task automatic sweep_scenario(input int scenario, input realtime period_ns);
    int points;
    int covered;
    int third;
    int failed;
    int errors_before;
    int point_errors;
    realtime first_failed;
    realtime last_failed;
    int took_new;
    int took_old;
    int first_write;
    realtime phase_ns;
    realtime accept_after_ns;
    realtime edge_after_ns;
    realtime earliest;
    realtime latest;

    points = 0;
    covered = 0;
    third = 0;
    failed = 0;
    errors_before = errors;
    first_failed = 1.0e9;
    last_failed = -1.0e9;
    took_new = 0;
    took_old = 0;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_ns = 0.2 + phase * period_ns / PHASES;
      where = $sformatf("clk %0.1f ns, %s, hclk phase %0d, without APPLY", period_ns, SCENARIO_NAME[scenario], phase);
      run_point(scenario, phase_ns, -1);
      accept_after_ns = test_accept_ns - anchor_ns;
      edge_after_ns = edge_ns - anchor_ns;

      // the write's data phase ends two hclk cycles after the edge that it waits for
      first_write = int'($ceil((accept_after_ns - LEAD_NS - edge_after_ns) / (2.0 * HCLK_HALF_NS))) - 2;
      if (first_write < 0) first_write = 0;
      for (int writes = first_write; writes - first_write < int'((LEAD_NS + TRAIL_NS) / (2.0 * HCLK_HALF_NS)); writes++) begin
        where = $sformatf("clk %0.1f ns, %s, hclk phase %0d, APPLY %0d hclk after the anchor", period_ns,
                          SCENARIO_NAME[scenario], phase, writes);
        point_errors = errors;
        run_point(scenario, phase_ns, writes);
        points++;
        if (errors > point_errors) begin
          failed++;
          if (apply_ns - test_accept_ns < first_failed) first_failed = apply_ns - test_accept_ns;
          if (apply_ns - test_accept_ns > last_failed) last_failed = apply_ns - test_accept_ns;
        end
        if (test_expected === SET_NEW) took_new++;
        if (test_expected === SET_RESET) took_old++;
        if (third_takes > 0) third++;
        if (waiting_takes > 0) begin
          covered++;
          if (apply_ns - test_accept_ns < earliest) earliest = apply_ns - test_accept_ns;
          if (apply_ns - test_accept_ns > latest) latest = apply_ns - test_accept_ns;
        end
      end
    end
    total_points += points;

    // the sweep must reach both sides of the acceptance and the wait itself
    where = $sformatf("clk %0.1f ns, %s", period_ns, SCENARIO_NAME[scenario]);
    if (took_new == 0) report_error("no point landed the new set before the dwell's first sample");
    if (took_old == 0) report_error("no point landed the new set after the dwell's first sample");
    if (covered == 0) report_error("no take of the pending copy came while a dwell's first sample waited");
    if (ENGINES == 1 && third == 0) report_error("no take came while a dwell's first sample was the third entry of the input buffer");
    $display("%0.1f ns: engines %0d, clk %0.1f ns, %s: %0d points, %0d on the new set, %0d with a take while a first sample waited%s, %0d of them as the third entry",
             $realtime, ENGINES, period_ns, SCENARIO_NAME[scenario], points, took_new, covered,
             (covered > 0) ? $sformatf(" (APPLY %0.1f to %0.1f ns from its acceptance)", earliest, latest) : "", third);
    if (failed > 0)
      $display("  %0d points failed (APPLY %0.1f to %0.1f ns from the acceptance), %0d errors", failed, first_failed, last_failed,
               errors - errors_before);
    else
      $display("  %0d errors", errors - errors_before);
  endtask

  // At four engines the last pulse drains at the input's rate, so the drain scenario runs at one engine alone.
  task automatic run_all();
    running = 1'b1;
    $display("engines %0d: %0d hclk phases, APPLY from %0.0f ns before to %0.0f ns after the first sample of the dwell under test",
             ENGINES, PHASES, LEAD_NS, TRAIL_NS);
    foreach (PERIODS[period]) begin
      clk_half_ns = PERIODS[period] / 2.0;
      for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
        if (scenario == DRAIN && ENGINES == 4) continue;
        sweep_scenario(scenario, PERIODS[period]);
      end
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    running = 1'b0;
  endtask

endmodule
