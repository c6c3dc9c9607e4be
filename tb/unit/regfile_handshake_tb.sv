// Register file handshake testbench

`timescale 1ns/1ps

module regfile_handshake_tb;
  import meu_pkg::*;

  localparam realtime HCLK_HALF_NS = 10.0;
  localparam realtime RESET_NS = 80.0;
  localparam realtime INPUT_NS = 5.0;
  localparam realtime RELEASE_NS = 1.5;
  localparam realtime CORE_INPUT_NS = 1.0;
  localparam realtime POLL_LIMIT_NS = 10000.0;
  localparam realtime RUN_LIMIT_NS = 20000000.0;
  localparam int SHOWN_ERRORS = 5;
  localparam int CONFIG_COUNT = 12;

  // sweeps
  localparam int APPLY_PHASES = 8;
  localparam int GAP_LAST = 10;
  localparam int EVENT_PHASES = 4;
  localparam int EVENT_FIRST = -4;
  localparam int EVENT_LAST = 24;

  // Wait this many hclk cycles after each point, so that every handshake is
  // idle before the next one whatever the register file shows.
  localparam int SETTLE_CYCLES = 32;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_DWELLS = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_Z_OFFSET = 12'h02C;

  // reset values, and a set that differs from them in every field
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

  localparam meu_cfg_t SET_BASE = '{
    noise_h:      24'h2468AC,
    noise_v:      24'h13579B,
    snr_thr:      16'h0515,
    z_offset:     16'h0F00,
    zdr_offset:   16'hFF10,
    phidp_offset: 16'h3C3C,
    vel_scale:    16'h0999,
    width_scale:  16'h0222,
    rho_thr:      16'h5000,
    filter_w:     4'h3,
    phi_thr:      16'h0C0C,
    range_offset: 16'h0042
  };

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_core_n;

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

  // core side
  meu_cfg_t    cfg;
  logic        cfg_valid;
  logic [5:0]  err_event = '0;
  logic [31:0] stat_dwells = '0;

  // functional mode, with no sample waiting in the sample input
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic start_waiting = 1'b0;

  assign hready = hreadyout;

  meu_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  meu_regfile dut (.*);

  // results
  int    errors = 0;
  string first_error = "";
  string part = "both resets";
  int    part_errors = 0;
  string part_first = "";
  string point = "";

  task automatic report_error(input string message);
    string place;
    place = point == "" ? part : $sformatf("%s, %s", part, point);
    errors++;
    part_errors++;
    if (errors == 1) first_error = $sformatf("%s: %s", place, message);
    if (part_errors == 1) part_first = point == "" ? message : $sformatf("%s: %s", point, message);
    if (part_errors <= SHOWN_ERRORS) $display("ERROR at %0.2f ns in %s: %s", $realtime, place, message);
  endtask

  task automatic start_part(input string name);
    part = name;
    point = "";
    part_errors = 0;
    part_first = "";
  endtask

  task automatic end_part(input string summary);
    if (part_errors == 0) $display("%0.1f ns: part %s passed: %s", $realtime, part, summary);
    else $display("%0.1f ns: part %s failed: %s, %0d errors, first: %s", $realtime, part, summary, part_errors, part_first);
  endtask

  // register set tasks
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

  function automatic meu_cfg_t base_with(input logic [15:0] z_offset);
    meu_cfg_t set;
    set = SET_BASE;
    set.z_offset = z_offset;
    return set;
  endfunction

  // Z_OFFSET values of a point carry its role in the top digit and the point number below it
  function automatic logic [15:0] point_value(input int role, input int number);
    return {4'(role), 12'(number)};
  endfunction

  function automatic string describe(input meu_cfg_t set, input logic valid);
    if (valid !== 1'b1) return $sformatf("no set (cfg_valid %b)", valid);
    if (set === SET_RESET) return "the reset values";
    if (set === base_with(set.z_offset)) return $sformatf("the base set with Z_OFFSET 0x%04x", set.z_offset);
    return $sformatf("the mixed set %h", set);
  endfunction

  // clk, whose period can change between parts
  realtime clk_half_ns = 4.0;
  realtime clk_rise_ns = 0.0;

  always begin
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
    #(3.3);
    forever begin
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
    end
  end

  function automatic realtime modulo(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  // Place the following hclk rising edges phase_ns after a clk rising edge. Returns at an hclk edge.
  task automatic set_hclk_phase(input realtime phase_ns);
    realtime clk_period;
    realtime next_phase;
    @(posedge hclk);
    clk_period = 2.0 * clk_half_ns;
    next_phase = modulo(hclk_rise_ns + 2.0 * HCLK_HALF_NS - clk_rise_ns, clk_period);
    hclk_stretch_ns = modulo(phase_ns - next_phase, clk_period);
    repeat (2) @(posedge hclk);
  endtask

  task automatic set_period(input realtime period_ns);
    repeat (4) @(posedge hclk);
    clk_half_ns = period_ns / 2.0;
    repeat (4) @(posedge hclk);
  endtask

  // Bus transfers start and end at an hclk rising edge. Inputs change INPUT_NS after the edge.
  task automatic drive_address(input logic [11:0] address, input logic write);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic check_okay(input string access);
    if (hresp !== 1'b0 || hreadyout !== 1'b1) report_error($sformatf("%s got hresp %b, hreadyout %b", access, hresp, hreadyout));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    #(INPUT_NS);
    drive_address(address, 1'b1);
    @(posedge hclk);
    #(INPUT_NS);
    drive_idle();
    hwdata = data;
    check_okay($sformatf("write of 0x%03x", address));
    @(posedge hclk);
  endtask

  // two writes back to back, the address phase of the second over the data phase of the first
  task automatic ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                input logic [11:0] second_address, input logic [31:0] second_data);
    #(INPUT_NS);
    drive_address(first_address, 1'b1);
    @(posedge hclk);
    #(INPUT_NS);
    drive_address(second_address, 1'b1);
    hwdata = first_data;
    check_okay($sformatf("write of 0x%03x", first_address));
    @(posedge hclk);
    #(INPUT_NS);
    drive_idle();
    hwdata = second_data;
    check_okay($sformatf("write of 0x%03x", second_address));
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    #(INPUT_NS);
    drive_address(address, 1'b0);
    @(posedge hclk);
    #(INPUT_NS);
    drive_idle();
    data = hrdata;
    check_okay($sformatf("read of 0x%03x", address));
    @(posedge hclk);
  endtask

  // Read until the masked value matches. Returns at the end of the matching read.
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + POLL_LIMIT_NS;
    forever begin
      ahb_read(address, data);
      if ((data & mask) === wanted) break;
      if ($realtime > limit) begin
        report_error($sformatf("%s still reads 0x%0x after %0.0f ns", what, data & mask, POLL_LIMIT_NS));
        break;
      end
    end
  endtask

  task automatic poll_apply();
    poll(ADDR_CTRL, 32'h1, 32'h0, "CTRL.APPLY");
  endtask

  task automatic write_set(input meu_cfg_t set);
    for (int index = 0; index < CONFIG_COUNT; index++) ahb_write(ADDR_CONFIG + 12'(4 * index), field_word(set, index));
  endtask

  task automatic expect_core(input meu_cfg_t set, input string after);
    if (cfg_valid !== 1'b1 || cfg !== set)
      report_error($sformatf("after %s the core holds %s, expected %s", after, describe(cfg, cfg_valid), describe(set, 1'b1)));
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge hclk);
  endtask

  // Release hresetn after an hclk edge, timed like an AHB input. Returns at an hclk edge.
  task automatic release_fabric();
    @(posedge hclk);
    #(RELEASE_NS);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  int points = 0;

  // Z_OFFSET of the last APPLY, which the core must hold
  logic [15:0] applied = '0;

  // Bring the core a set by an APPLY with a write right behind it, or by the
  // resend after a core reset. Then, gap idle hclk cycles after the first read
  // of 0, APPLY again with another write right behind. The core must get the
  // set as it stood at the end of the second APPLY's write. The polls start
  // poll_delay hclk cycles late, because a read takes two cycles and the
  // first read of 0 must also fall in the cycle in which CTRL.APPLY falls.
  task automatic apply_after_gap(input int gap, input int poll_delay, input bit resend);
    logic [15:0] held;
    logic [15:0] late;
    points++;
    held = point_value(2, points);
    late = point_value(3, points);

    // apply a new value, or reset the core, which resends the last one
    if (!resend) begin
      applied = point_value(1, points);
      ahb_write(ADDR_Z_OFFSET, 32'(applied));
      ahb_write_pair(ADDR_CTRL, 32'h1, ADDR_Z_OFFSET, 32'(held));
      repeat (poll_delay) @(posedge hclk);
      poll_apply();
      expect_core(base_with(applied), "the first APPLY");
    end else begin
      ahb_write(ADDR_Z_OFFSET, 32'(held));
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      repeat (1 + poll_delay) @(posedge hclk);
      poll_apply();
      expect_core(base_with(applied), "the resend that follows rst_n");
    end

    // APPLY after the gap, with a write right behind it
    repeat (gap) @(posedge hclk);
    ahb_write_pair(ADDR_CTRL, 32'h1, ADDR_Z_OFFSET, 32'(late));
    applied = held;
    poll_apply();
    if (cfg_valid === 1'b1 && cfg.z_offset === late)
      report_error($sformatf("APPLY %0d hclk cycles after the read of 0 gave the core Z_OFFSET 0x%04x, written after it", gap, late));
    else
      expect_core(base_with(held), $sformatf("APPLY %0d hclk cycles after the read of 0", gap));
    settle();
  endtask

  task automatic sweep_apply_gap(input realtime period_ns, input bit resend);
    int first_point;
    start_part($sformatf("%s at %0.1f ns", resend ? "resend_gap" : "apply_gap", period_ns));
    set_period(period_ns);
    first_point = points;

    // start from the base set
    applied = SET_BASE.z_offset;
    write_set(SET_BASE);
    ahb_write(ADDR_CTRL, 32'h1);
    poll_apply();
    expect_core(SET_BASE, "the base set's APPLY");

    for (int phase = 0; phase < APPLY_PHASES; phase++) begin
      for (int poll_delay = 0; poll_delay < 2; poll_delay++) begin
        for (int gap = 0; gap <= GAP_LAST; gap++) begin
          set_hclk_phase(0.2 + phase * period_ns / APPLY_PHASES);
          point = $sformatf("hclk phase %0d, poll delay %0d", phase, poll_delay);
          apply_after_gap(gap, poll_delay, resend);
        end
      end
    end
    point = "";
    end_part($sformatf("%0d points, APPLY 0 to %0d hclk cycles after the first read of 0%s, at %0d hclk phases",
                       points - first_point, GAP_LAST, resend ? " that follows a core reset" : "", APPLY_PHASES));
  endtask

  // Count the event pulses that fall in the cycle in which a report starts.
  int start_hits = 0;

  always @(negedge clk) begin
    if (err_event != 6'd0 && dut.stat_start === 1'b1) start_hits++;
  end

  // Change stat_dwells in cycle 0 and pulse the event in cycle offset, counted in clk cycles.
  task automatic pulse_across_change(input logic [31:0] count, input logic [5:0] event_bit, input int offset);
    int first;
    int last;
    first = offset < 0 ? offset : 0;
    last = offset > 0 ? offset + 1 : 1;
    for (int cycle = first; cycle <= last; cycle++) begin
      @(posedge clk);
      #(CORE_INPUT_NS);
      if (cycle == 0) stat_dwells = count;
      err_event = cycle == offset ? event_bit : 6'd0;
    end
  endtask

  task automatic report_count(input logic [31:0] count);
    @(posedge clk);
    #(CORE_INPUT_NS);
    stat_dwells = count;
    poll(ADDR_DWELLS, 32'hFFFF_FFFF, count, "DWELLS");
  endtask

  task automatic sweep_event(input realtime period_ns);
    int first_point;
    int first_hits;
    logic [5:0] event_bit;
    logic [31:0] data;

    start_part($sformatf("error_once at %0.1f ns", period_ns));
    set_period(period_ns);
    first_point = points;
    first_hits = start_hits;
    for (int phase = 0; phase < EVENT_PHASES; phase++) begin
      for (int offset = EVENT_FIRST; offset <= EVENT_LAST; offset++) begin
        set_hclk_phase(0.2 + phase * period_ns / EVENT_PHASES);
        points++;
        event_bit = 6'b1 << (points % 6);
        point = $sformatf("hclk phase %0d, event on bit %0d", phase, points % 6);

        // start a report by a new count, with the event around it
        pulse_across_change(stat_dwells + 1, event_bit, offset);
        poll(ADDR_ERRORS, 32'(event_bit), 32'(event_bit), "ERRORS");
        ahb_read(ADDR_ERRORS, data);
        if (data !== 32'(event_bit))
          report_error($sformatf("ERRORS reads 0x%02x after an event on that bit alone", data));

        // clear it, then let two more reports arrive
        ahb_write(ADDR_ERRORS, 32'(event_bit));
        report_count(stat_dwells + 1);
        report_count(stat_dwells + 1);
        ahb_read(ADDR_ERRORS, data);
        if (data !== 32'd0)
          report_error($sformatf("ERRORS reads 0x%02x after its clear and two reports, for an event %0d clk cycles from a count change",
                                 data, offset));

        // clear every bit, so that a failing point leaves nothing to the next
        settle();
        ahb_write(ADDR_ERRORS, 32'h3F);
      end
    end
    point = "";
    if (start_hits == first_hits) report_error("no event pulse fell in the cycle in which a report started");
    end_part($sformatf("%0d points, events %0d to %0d clk cycles from a count change at %0d hclk phases, %0d in a report's start cycle",
                       points - first_point, EVENT_FIRST, EVENT_LAST, EVENT_PHASES, start_hits - first_hits));
  endtask

  // stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    report_error($sformatf("no verdict after %0.0f ns", RUN_LIMIT_NS));
    $display("FAIL regfile_handshake_tb: %0d errors, first: %s", errors, first_error);
    $fatal(1, "regfile_handshake_tb timed out");
  end

  initial begin
    $display("regfile_handshake_tb: hclk %0.1f ns, clk 8.0 and 7.5 ns", 2.0 * HCLK_HALF_NS);

    // reset both domains and let the reset values reach the core
    #(RESET_NS);
    rst_n = 1'b1;
    release_fabric();
    poll_apply();
    expect_core(SET_RESET, "both resets");
    poll(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_READY");
    end_part("reset values in the core");

    sweep_apply_gap(8.0, 1'b0);
    sweep_apply_gap(7.5, 1'b0);
    sweep_apply_gap(8.0, 1'b1);
    sweep_apply_gap(7.5, 1'b1);
    sweep_event(8.0);
    sweep_event(7.5);

    if (errors == 0) begin
      $display("PASS regfile_handshake_tb");
      $finish;
    end
    $display("FAIL regfile_handshake_tb: %0d errors, first: %s", errors, first_error);
    $fatal(1, "regfile_handshake_tb failed");
  end

endmodule
