// Register file unit testbench

`timescale 1ns/1ps

module meu_regfile_tb;
  import meu_pkg::*;

  localparam realtime HCLK_HALF_NS = 10.0;
  localparam realtime RESET_NS = 80.0;
  localparam realtime INPUT_NS = 5.0;
  localparam realtime RELEASE_NS = 1.5;
  localparam realtime CORE_INPUT_NS = 1.0;
  localparam realtime POLL_LIMIT_NS = 10000.0;
  localparam realtime WAIT_LIMIT_NS = 2000.0;
  localparam realtime RUN_LIMIT_NS = 20000000.0;
  localparam int SHOWN_ERRORS = 5;
  localparam int CONFIG_COUNT = 12;

  // sweeps: hclk phases over one clk period, and reset falls after the event of each part
  localparam int TAKE_PHASES = 16;
  localparam realtime TAKE_STEP_NS = 0.25;
  localparam int ACK_PHASES = 8;
  localparam realtime ACK_STEP_NS = 2.5;
  localparam realtime ACK_SPAN_NS = 120.0;

  // time from a fall of hresetn to the clear of the core half's handshake flops
  localparam realtime CLEAR_DELAY_NS = 2.0;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_DWELLS = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;

  // reset values of the register map, and a set that differs from them in every field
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

  localparam meu_cfg_t SET_APPLIED = '{
    noise_h:      24'h123456,
    noise_v:      24'h654321,
    snr_thr:      16'h0A5A,
    z_offset:     16'h1234,
    zdr_offset:   16'hFEDC,
    phidp_offset: 16'h4321,
    vel_scale:    16'h0777,
    width_scale:  16'h0333,
    rho_thr:      16'h5A5A,
    filter_w:     4'hA,
    phi_thr:      16'h0F0F,
    range_offset: 16'h0123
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

  // The ports connect by name, so the bench also runs on a register file that
  // takes start_waiting from the sample input.
  meu_regfile dut (.*);

  // results, and the errors of the running part
  int    errors = 0;
  string first_error = "";
  string part = "both resets";
  int    part_errors = 0;
  string part_first = "";

  task automatic report_error(input string message);
    errors++;
    part_errors++;
    if (errors == 1) begin
      first_error = $sformatf("%s: %s", part, message);
    end
    if (part_errors == 1) begin
      part_first = message;
    end
    if (part_errors <= SHOWN_ERRORS) begin
      $display("ERROR at %0.2f ns in part %s: %s", $realtime, part, message);
    end
  endtask

  task automatic start_part(input string name);
    part = name;
    part_errors = 0;
    part_first = "";
  endtask

  task automatic end_part();
    if (part_errors == 0) $display("part %s passed", part);
    else $display("part %s failed: %0d errors, first: %s", part, part_errors, part_first);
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
    if (set === SET_APPLIED) return "the applied set";
    return $sformatf("%h", set);
  endfunction

  // clk, whose period can change between sweeps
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
    if (hresp !== 1'b0 || hreadyout !== 1'b1) report_error($sformatf("write of 0x%03x got hresp %b, hreadyout %b", address, hresp, hreadyout));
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
    if (hresp !== 1'b0 || hreadyout !== 1'b1) report_error($sformatf("read of 0x%03x got hresp %b, hreadyout %b", address, hresp, hreadyout));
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

  task automatic poll(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + POLL_LIMIT_NS;
    forever begin
      ahb_read(address, data);
      if ((data & 32'h1) == wanted) break;
      if ($realtime > limit) begin
        report_error($sformatf("%s still reads %0d after %0.0f ns", what, data & 32'h1, POLL_LIMIT_NS));
        break;
      end
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== wanted) report_error($sformatf("%s reads 0x%08x, expected 0x%08x", what, data, wanted));
  endtask

  // The pending copy must hold the given set once CTRL.APPLY reads 0.
  task automatic expect_pending(input meu_cfg_t set, input string after);
    poll(ADDR_CTRL, 32'h0, "CTRL.APPLY");
    if (cfg_valid !== 1'b1 || cfg !== set)
      report_error($sformatf("after %s the pending copy holds %s with cfg_valid %b, not %s", after, set_name(cfg), cfg_valid,
                             set_name(set)));
  endtask

  // Release hresetn after an hclk edge, timed like an AHB input. Returns at an hclk edge.
  task automatic release_fabric();
    @(posedge hclk);
    #(RELEASE_NS);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  // wait for a rising edge of a watched signal, or give up
  event  watched_rose;
  string watched;

  task automatic wait_rise(input string name, output bit seen);
    watched = name;
    seen = 1'b0;
    fork
      begin
        @(watched_rose);
        seen = 1'b1;
      end
      #(WAIT_LIMIT_NS);
    join_any
    disable fork;
    watched = "";
    if (!seen) report_error($sformatf("%s did not rise within %0.0f ns", name, WAIT_LIMIT_NS));
  endtask

  always @(posedge dut.cfg_req_sync) if (watched == "cfg_req_sync") ->watched_rose;
  always @(posedge dut.cfg_ack) if (watched == "cfg_ack") ->watched_rose;
  always @(posedge dut.stat_take) if (watched == "stat_take") ->watched_rose;

  // The transfer register must hold while the core's take flag is up, since the
  // crossing's paths are bounded to one clk period and no more.
  realtime take_rise_ns = -1.0;
  int      takes = 0;

  always @(posedge dut.cfg_take) take_rise_ns = $realtime;

  always @(dut.cfg_xfer) begin
    if (dut.cfg_take === 1'b1)
      report_error($sformatf("cfg_xfer changed to %s %0.2f ns after cfg_take rose", set_name(dut.cfg_xfer),
                             $realtime - take_rise_ns));
  end

  // Take each configuration and each report once, while its request is up.
  bit cfg_request_open = 1'b0;
  bit stat_request_open = 1'b0;

  always @(posedge dut.cfg_req) cfg_request_open = 1'b1;
  always @(negedge dut.cfg_req) cfg_request_open = 1'b0;
  always @(posedge dut.stat_req) stat_request_open = 1'b1;
  always @(negedge dut.stat_req) stat_request_open = 1'b0;

  always @(posedge dut.cfg_take) begin
    takes++;
    if (!cfg_request_open) report_error("cfg_take rose with no configuration request open, a second take");
    cfg_request_open = 1'b0;
  end

  always @(posedge dut.stat_take) begin
    if (!stat_request_open) report_error("stat_take rose with no status request open, a second report take");
    stat_request_open = 1'b0;
  end

  // the pending copy holds one whole set whenever it is valid
  always @(posedge clk) begin
    if (cfg_valid === 1'b1 && cfg !== SET_RESET && cfg !== SET_APPLIED)
      report_error($sformatf("the pending copy holds a mixture of sets: %h", cfg));
  end

  // DWELLS reads 0 from a core reset until the report after it, which carries 0 here
  bit dwells_cleared = 1'b0;

  always @(posedge hclk) begin
    if (dwells_cleared && dut.dwells !== 32'd0)
      report_error($sformatf("DWELLS holds %0d after the core reset, before a report of the new count", dut.dwells));
  end

  // The simulator has no delay, so both halves of a handshake clear in the same
  // instant. Model the reset reaching the acknowledge flop first: hold the
  // synchronized request at 1 across the first edge after its link reset falls.
  bit cfg_skew_on = 1'b0;
  bit stat_skew_on = 1'b0;
  int cfg_skews = 0;
  int stat_skews = 0;

  always @(negedge dut.core_link_n) begin
    if (cfg_skew_on && dut.cfg_req_sync === 1'b1) begin
      cfg_skews++;
      force dut.cfg_req_sync = 1'b1;
      @(posedge clk);
      #(0.1);
      release dut.cfg_req_sync;
    end
  end

  always @(negedge dut.fabric_link_n) begin
    if (stat_skew_on && dut.stat_req_sync === 1'b1) begin
      stat_skews++;
      force dut.stat_req_sync = 1'b1;
      @(posedge hclk);
      #(0.1);
      release dut.stat_req_sync;
    end
  end

  // The simulator has no delay, so the link reset clears cfg_take in the instant
  // that hresetn falls. Where hresetn falls with cfg_take at 1, model the clear
  // reaching the core half CLEAR_DELAY_NS later by holding its link reset high,
  // which keeps cfg_take at 1 until the next clk edge or the clear. The hold is
  // set before hresetn falls, since a process woken by the fall would race the
  // reset's own propagation.
  int      late_clears = 0;
  int      late_windows = 0;
  realtime clear_ns = -1.0;

  task automatic drop_fabric_reset(input bit late_clear);
    if (late_clear && dut.cfg_take === 1'b1) begin
      late_clears++;
      clear_ns = $realtime + CLEAR_DELAY_NS;
      force dut.core_link_n = 1'b1;
      fork
        begin
          #(CLEAR_DELAY_NS);
          release dut.core_link_n;
        end
      join_none
    end
    hresetn = 1'b0;
  endtask

  // count the hclk edges that come while the clear is held and cfg_take is still 1
  always @(posedge hclk) begin
    if ($realtime < clear_ns && dut.cfg_take === 1'b1) late_windows++;
  end

  task automatic progress(input string message);
    $display("%0.1f ns: %s: %s, %0d errors", $realtime, part, message, errors);
  endtask

  task automatic set_period(input realtime period_ns);
    repeat (4) @(posedge hclk);
    clk_half_ns = period_ns / 2.0;
    repeat (4) @(posedge hclk);
  endtask

  // Drop hresetn at each step across the cycle before the take and the take cycle, at each hclk phase.
  // With the late clear, only the take cycle is swept, since hresetn falling before it finds cfg_take at 0.
  task automatic sweep_take(input realtime period_ns, input bit late_clear);
    int steps;
    int first_step;
    int falls;
    int windows;
    bit seen;
    realtime request_ns;
    realtime fall_ns;
    realtime take_ns;

    start_part($sformatf("%s at %0.1f ns", late_clear ? "take_late_clear" : "take", period_ns));
    set_period(period_ns);
    steps = int'(2.0 * period_ns / TAKE_STEP_NS);
    first_step = late_clear ? steps / 2 : 0;
    falls = 0;
    windows = 0;
    late_clears = 0;
    late_windows = 0;
    for (int phase = 0; phase < TAKE_PHASES; phase++) begin
      for (int step = first_step; step < steps; step++) begin
        set_hclk_phase(0.2 + phase * period_ns / TAKE_PHASES);
        write_set(SET_APPLIED);
        ahb_write(ADDR_CTRL, 32'h1);
        take_rise_ns = -1.0;
        wait_rise("cfg_req_sync", seen);
        if (!seen) begin
          end_part();
          return;
        end
        request_ns = $realtime;
        #(0.1 + step * TAKE_STEP_NS);
        fall_ns = $realtime;
        take_ns = take_rise_ns;
        drop_fabric_reset(late_clear);
        falls++;

        // count the falls in the take cycle with an hclk edge before the take edge
        if (take_ns >= request_ns) begin
          #(take_ns + period_ns - $realtime + 0.05);
          if (hclk_rise_ns > fall_ns) windows++;
        end
        #(RESET_NS - ($realtime - fall_ns));
        release_fabric();
        expect_pending(SET_RESET, "hresetn alone");
      end
      if (late_clear)
        progress($sformatf("hclk phase %0d of %0d, %0d falls, %0d with cfg_take at 1, %0d with an hclk edge before the clear",
                           phase + 1, TAKE_PHASES, falls, late_clears, late_windows));
      else
        progress($sformatf("hclk phase %0d of %0d, %0d falls, %0d in the take cycle before an hclk edge", phase + 1,
                           TAKE_PHASES, falls, windows));
    end
    if (windows == 0) report_error("no fall of hresetn came in the take cycle before an hclk edge");
    if (late_clear && late_windows == 0) report_error("no hclk edge came while the clear of cfg_take was held");
    end_part();
  endtask

  // Drop hresetn in the acknowledge phase of the configuration transfer, with the reset skew model.
  task automatic sweep_take_ack(input realtime period_ns);
    int falls;
    bit seen;

    start_part($sformatf("take_ack at %0.1f ns", period_ns));
    set_period(period_ns);
    falls = 0;
    cfg_skews = 0;
    for (int phase = 0; phase < ACK_PHASES; phase++) begin
      for (int step = 0; step * ACK_STEP_NS < ACK_SPAN_NS; step++) begin
        set_hclk_phase(0.2 + phase * period_ns / ACK_PHASES);
        write_set(SET_APPLIED);
        ahb_write(ADDR_CTRL, 32'h1);
        wait_rise("cfg_ack", seen);
        if (!seen) begin
          end_part();
          return;
        end
        #(0.1 + step * ACK_STEP_NS);

        // stop at the end of the acknowledge phase
        if (!(dut.cfg_req_sync === 1'b1 && dut.cfg_ack === 1'b1)) begin
          expect_pending(SET_APPLIED, "the transfer");
          break;
        end
        cfg_skew_on = 1'b1;
        hresetn = 1'b0;
        falls++;
        #(RESET_NS);
        cfg_skew_on = 1'b0;
        release_fabric();
        expect_pending(SET_RESET, "hresetn alone");
      end
      progress($sformatf("hclk phase %0d of %0d, %0d falls in the acknowledge phase, %0d with the skew model", phase + 1,
                         ACK_PHASES, falls, cfg_skews));
    end
    if (cfg_skews == 0) report_error("no fall of hresetn came in the acknowledge phase");
    end_part();
  endtask

  // Drop rst_n in the acknowledge phase of a report after software has cleared ERRORS, with the reset skew model.
  task automatic sweep_report_ack(input realtime period_ns);
    int falls;
    int reports;
    bit seen;
    logic [5:0] events;

    start_part($sformatf("report_ack at %0.1f ns", period_ns));
    set_period(period_ns);
    falls = 0;
    reports = 0;
    stat_skews = 0;
    write_set(SET_APPLIED);
    ahb_write(ADDR_CTRL, 32'h1);
    expect_pending(SET_APPLIED, "APPLY");
    poll(ADDR_STATUS, 32'h1, "STATUS.CORE_READY");
    for (int phase = 0; phase < ACK_PHASES; phase++) begin
      for (int step = 0; step * ACK_STEP_NS < ACK_SPAN_NS; step++) begin
        set_hclk_phase(0.2 + phase * period_ns / ACK_PHASES);

        // report a count and some events
        reports++;
        events = 6'(reports % 63 + 1);
        @(posedge clk);
        #(CORE_INPUT_NS);
        stat_dwells = 32'(100 + reports);
        err_event = events;
        @(posedge clk);
        #(CORE_INPUT_NS);
        err_event = '0;

        // clear ERRORS in the cycles right after the take
        wait_rise("stat_take", seen);
        if (!seen) begin
          end_part();
          return;
        end
        ahb_write(ADDR_ERRORS, 32'h3F);
        #(0.1 + step * ACK_STEP_NS);

        // stop at the end of the acknowledge phase
        if (!(dut.stat_req_sync === 1'b1 && dut.stat_ack === 1'b1)) begin
          @(posedge hclk);
          read_expect(ADDR_ERRORS, 32'd0, "ERRORS after its clear");
          read_expect(ADDR_DWELLS, 32'(100 + reports), "DWELLS");
          break;
        end
        stat_skew_on = 1'b1;
        rst_n = 1'b0;
        stat_dwells = '0;
        dwells_cleared = 1'b1;
        falls++;
        #(RESET_NS);
        stat_skew_on = 1'b0;
        rst_n = 1'b1;
        @(posedge hclk);
        expect_pending(SET_APPLIED, "rst_n alone");
        poll(ADDR_STATUS, 32'h1, "STATUS.CORE_READY");
        read_expect(ADDR_ERRORS, 32'd0, "ERRORS after its clear and a core reset");
        read_expect(ADDR_DWELLS, 32'd0, "DWELLS after a core reset");
        dwells_cleared = 1'b0;
      end
      progress($sformatf("hclk phase %0d of %0d, %0d reports, %0d falls of rst_n in the acknowledge phase, %0d with the skew model",
                         phase + 1, ACK_PHASES, reports, falls, stat_skews));
    end
    if (stat_skews == 0) report_error("no fall of rst_n came in the acknowledge phase");
    end_part();
  endtask

  // stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    $display("FAIL meu_regfile_tb: no verdict after %0.0f ns", RUN_LIMIT_NS);
    $fatal(1, "meu_regfile_tb timed out");
  end

  initial begin
    $display("meu_regfile_tb: hclk %0.1f ns, hresetn and rst_n held %0.0f ns", 2.0 * HCLK_HALF_NS, RESET_NS);

    // reset both domains, then let the reset values reach the core
    #(RESET_NS);
    rst_n = 1'b1;
    release_fabric();
    expect_pending(SET_RESET, "both resets");
    poll(ADDR_STATUS, 32'h1, "STATUS.CORE_READY");
    progress("both resets released");
    end_part();

    sweep_take(8.0, 1'b0);
    sweep_take(7.5, 1'b0);
    sweep_take(8.0, 1'b1);
    sweep_take(7.5, 1'b1);
    sweep_take_ack(8.0);
    sweep_take_ack(7.5);
    sweep_report_ack(8.0);
    sweep_report_ack(7.5);

    start_part("end");
    progress($sformatf("%0d configuration takes in all", takes));
    if (errors == 0) begin
      $display("PASS meu_regfile_tb");
      $finish;
    end
    $display("FAIL meu_regfile_tb: %0d errors, first: %s", errors, first_error);
    $fatal(1, "meu_regfile_tb failed");
  end

endmodule
