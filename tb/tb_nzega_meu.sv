// Nzega-MEU top-level testbench

`timescale 1ns/1ps

module tb_nzega_meu;

  // bench limits
  localparam int ENGINES_ASSUMED = 1;
  localparam int STIM_WORDS = 262144;
  localparam int EXPECTED_WORDS = 65536;
  localparam int MAX_DWELLS = 4096;
  localparam int QUEUE_SIZE = 64;
  localparam int MAX_ERRORS = 20;
  localparam realtime RESET_NS = 80.0;
  localparam realtime HCLK_HALF_NS = 10.0;
  localparam realtime QUIET_LIMIT_NS = 200000.0;
  localparam realtime POLL_LIMIT_NS = 20000.0;
  localparam realtime STATUS_RETRY_NS = 4000.0;
  localparam realtime RUN_LIMIT_NS = 30000000.0;
  localparam realtime SWEEP_STEP_NS = 7.0;
  localparam realtime CORE_INPUT_NS = 2.0;
  localparam realtime FABRIC_INPUT_NS = 5.0;

  // The waiting configuration request crosses its two-stage synchronizer, the take register, the pending copy and
  // smp_ready's own register. A reset synchronizer left in the path in test mode adds two more edges.
  localparam int TEST_READY_EDGES = 5;
  localparam realtime TEST_REQUEST_NS = 400.0;

  // case file commands
  localparam logic [3:0] CMD_SAMPLE = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_APPLY = 4'd2;
  localparam logic [3:0] CMD_WAIT = 4'd3;
  localparam logic [3:0] CMD_CORE_RESET = 4'd4;
  localparam logic [3:0] CMD_FABRIC_RESET = 4'd5;
  localparam logic [3:0] CMD_READ = 4'd6;
  localparam logic [3:0] CMD_TEST_RESET = 4'd7;
  localparam logic [3:0] CMD_END = 4'd15;

  // expected record words
  localparam int MARK_BIT = 131;
  localparam int END_BIT = 130;
  localparam int LAST_BIT = 128;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_DWELLS = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam int CONFIG_COUNT = 12;

  // AHB request kinds and data phase owners
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_BUSY = 3;
  localparam int KIND_OTHER = 4;
  localparam int OWNER_NONE = 0;
  localparam int OWNER_SLAVE = 1;
  localparam int OWNER_OTHER = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clk_held = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // sample stream
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] smp_data = '0;
  logic smp_first_gate = 1'b0;
  logic smp_last_gate = 1'b0;
  logic smp_last_pulse = 1'b0;

  // moment stream
  wire mom_valid;
  logic mom_ready = 1'b1;
  wire [127:0] mom_data;
  wire mom_last;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  // test pins
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nzega_meu dut (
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

  // fabric multiplexer for hready
  int bus_owner = OWNER_NONE;
  logic other_ready = 1'b1;

  assign hready = (bus_owner == OWNER_SLAVE) ? hreadyout : ((bus_owner == OWNER_OTHER) ? other_ready : 1'b1);

  // run settings
  string test_list;
  string case_name = "";
  int seed = 0;
  real period_ns = 8.0;
  real hclk_phase_ns = 15.6;
  bit randomized = 1'b0;
  bit sweep_requested = 1'b0;
  bit measure_only = 1'b0;
  int bubble_rate = 0;
  int stall_rate = 0;
  int other_rate = 0;

  // The bench's own ID reads expect the mask revision of +revision=N, 2 unless given, so that the cases can also
  // be run on release 1.2's netlist and fail there on their own checks alone.
  int revision = 2;
  logic [31:0] id_value;

  // random streams, one for each process
  logic [31:0] source_random;
  logic [31:0] sink_random;
  logic [31:0] bus_random;
  logic [31:0] case_random;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    case_random = next_random(case_random);
    return (range == 0) ? 0 : case_random % range;
  endfunction

  // results and failures
  int error_count = 0;
  bit finished = 1'b0;
  int records_total = 0;
  int records_lost_total = 0;
  int samples_total = 0;
  int cases_run = 0;
  int resets_total = 0;
  bit figure_valid = 1'b0;
  int figure_cycles = 0;
  int figure_bound = 0;
  realtime last_progress = 0.0;

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: %0d cases, %0d samples, %0d records checked, %0d owed records dropped by resets, %0d resets",
             cases_run, samples_total, records_total, records_lost_total, resets_total);
    if (figure_valid && measure_only) begin
      $display("FIGURE dwell_cycles %0d", figure_cycles);
      $display("FIGURE dwell_bound_cycles %0d", figure_bound);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR at %s in case %s: %s", now_text(), case_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // register map rules
  function automatic bit is_config(input logic [11:0] address);
    return address >= ADDR_CONFIG && address <= 12'h04C && address[1:0] == 2'b00;
  endfunction

  function automatic int config_index(input logic [11:0] address);
    return int'((address - ADDR_CONFIG) >> 2);
  endfunction

  function automatic logic [31:0] config_mask(input logic [11:0] address);
    case (address)
      12'h020, 12'h024: return 32'h00FF_FFFF;
      12'h044: return 32'h0000_000F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input logic [11:0] address);
    case (address)
      12'h028: return 32'h0000_0400;
      12'h038: return 32'h0000_0640;
      12'h03C: return 32'h0000_0400;
      12'h040: return 32'h0000_6000;
      12'h044: return 32'h0000_0005;
      12'h048: return 32'h0000_0800;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit error_expected(input logic [11:0] address, input bit write, input logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00) return 1'b1;
    if (is_config(address)) return 1'b0;
    case (address)
      ADDR_CTRL, ADDR_ERRORS: return 1'b0;
      ADDR_ID, ADDR_STATUS, ADDR_DWELLS: return write;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit reports_core(input logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_ERRORS || address == ADDR_DWELLS;
  endfunction

  // register values written since the last fabric reset
  logic [31:0] shadow [CONFIG_COUNT];

  function automatic void shadow_reset();
    for (int index = 0; index < CONFIG_COUNT; index++) shadow[index] = config_reset(ADDR_CONFIG + 12'(4 * index));
  endfunction

  // record fields
  function automatic string describe(input logic [127:0] record, input logic last);
    string mark;
    mark = "";
    if (last) mark = " (last)";
    return $sformatf("gate %0d%s Z %0d ZDR %0d RHO %0d V %0d SIGMA %0d PHIDP %0d KDP %0d FLAGS %b",
                     record[127:119], mark, $signed(record[15:0]), $signed(record[31:16]),
                     record[47:32], $signed(record[63:48]), record[79:64], $signed(record[95:80]),
                     $signed(record[111:96]), record[118:112]);
  endfunction

  function automatic string differences(input logic [127:0] got, input logic [127:0] wanted, input logic got_last,
                                        input logic wanted_last);
    string names;
    names = "";
    if (got[15:0] !== wanted[15:0]) names = {names, " Z"};
    if (got[31:16] !== wanted[31:16]) names = {names, " ZDR"};
    if (got[47:32] !== wanted[47:32]) names = {names, " RHO"};
    if (got[63:48] !== wanted[63:48]) names = {names, " V"};
    if (got[79:64] !== wanted[79:64]) names = {names, " SIGMA"};
    if (got[95:80] !== wanted[95:80]) names = {names, " PHIDP"};
    if (got[111:96] !== wanted[111:96]) names = {names, " KDP"};
    if (got[118:112] !== wanted[118:112]) names = {names, " FLAGS"};
    if (got[127:119] !== wanted[127:119]) names = {names, " gate"};
    if (got_last !== wanted_last) names = {names, " mom_last"};
    return names;
  endfunction

  // case files
  logic [127:0] stim_words [STIM_WORDS];
  logic [131:0] expected_words [EXPECTED_WORDS];
  int stim_length;
  int expected_length;
  int stim_index;

  // dwells of the stimulus
  int dwell_total;
  int dwell_first [MAX_DWELLS];
  int dwell_stop [MAX_DWELLS];
  int dwell_gates [MAX_DWELLS];
  int dwell_pulses [MAX_DWELLS];
  bit dwell_clean [MAX_DWELLS];
  bit dwell_complete [MAX_DWELLS];
  bit dwell_contiguous [MAX_DWELLS];

  // radials of the expected records
  int radial_total;
  int radial_first [MAX_DWELLS];
  int radial_length [MAX_DWELLS];
  int radial_dwell [MAX_DWELLS];
  int word_radial [EXPECTED_WORDS];
  bit radials_match;

  // reference dwells for the reset sweep
  int reset_dwell;
  int applied_dwell;
  int reset_radial;
  int applied_radial;
  logic [31:0] applied_set [CONFIG_COUNT];

  // dwell timing
  int timed_dwell;
  int core_session = 0;
  int dwell_start_cycle [MAX_DWELLS];
  int dwell_session [MAX_DWELLS];
  int dwell_wait [MAX_DWELLS];
  int dwell_wait_elsewhere [MAX_DWELLS];
  bit dwell_judged [MAX_DWELLS];
  bit timing_on = 1'b0;

  // record checking
  int expected_index;
  int radial_position;
  bit records_checked_on = 1'b0;
  int case_records;
  int case_lost;

  // monitors
  bit checks_on = 1'b0;
  int cycle_count = 0;

  task automatic load_case(input string name);
    string path;
    for (int index = 0; index < STIM_WORDS; index++) stim_words[index] = {CMD_END, 124'd0};
    for (int index = 0; index < EXPECTED_WORDS; index++) expected_words[index] = 132'd1 << END_BIT;
    path = {"tests/cases/", name, ".stim"};
    $readmemh(path, stim_words);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, expected_words);
    stim_length = 0;
    while (stim_length < STIM_WORDS && stim_words[stim_length][127:124] != CMD_END) stim_length++;
    expected_length = 0;
    while (expected_length < EXPECTED_WORDS && !expected_words[expected_length][END_BIT]) expected_length++;
    if (stim_length >= STIM_WORDS) fail($sformatf("%s.stim has no end command", name));
    scan_stimulus();
    scan_expected();
    $display("case %s: %0d commands, %0d dwells, %0d expected records in %0d radials", name, stim_length,
             dwell_total, expected_length, radial_total);
  endtask

  // Find the dwells, their shape and the reference dwells for the sweep
  function automatic void scan_stimulus();
    bit open;
    bit last_pulse_started;
    bit pulse_ended;
    int gate;
    int current;
    int last_write;
    int last_apply;
    int last_reset;
    logic [31:0] values [CONFIG_COUNT];
    logic [127:0] word;
    logic [3:0] command;
    open = 1'b0;
    last_pulse_started = 1'b0;
    pulse_ended = 1'b0;
    gate = 0;
    current = -1;
    dwell_total = 0;
    last_write = -1;
    last_apply = -1;
    last_reset = -1;
    reset_dwell = -1;
    applied_dwell = -1;
    for (int index = 0; index < CONFIG_COUNT; index++) values[index] = config_reset(ADDR_CONFIG + 12'(4 * index));
    for (int index = 0; index < stim_length; index++) begin
      word = stim_words[index];
      command = word[127:124];

      // track the commands between samples
      if (command != CMD_SAMPLE) begin
        if (open) dwell_contiguous[current] = 1'b0;
        if (command == CMD_WRITE) begin
          last_write = index;
          if (!word[120] && is_config(word[43:32])) values[config_index(word[43:32])] = word[31:0] & config_mask(word[43:32]);
        end
        if (command == CMD_APPLY) begin
          last_apply = index;
          for (int slot = 0; slot < CONFIG_COUNT; slot++) applied_set[slot] = values[slot];
        end
        if (command == CMD_FABRIC_RESET) begin
          last_reset = index;
          for (int slot = 0; slot < CONFIG_COUNT; slot++) values[slot] = config_reset(ADDR_CONFIG + 12'(4 * slot));
        end
        if (command == CMD_CORE_RESET || command == CMD_TEST_RESET) begin
          last_reset = index;
          open = 1'b0;
        end
        continue;
      end

      // start a new dwell
      if (word[64] && (!open || last_pulse_started)) begin
        // close a last pulse cut short by the next dwell
        if (open) begin
          dwell_complete[current] = 1'b1;
          dwell_clean[current] = 1'b0;
          if (dwell_gates[current] == 0) dwell_gates[current] = gate;
        end
        if (dwell_total >= MAX_DWELLS) break;
        current = dwell_total;
        dwell_total++;
        dwell_first[current] = index;
        dwell_stop[current] = index + 1;
        dwell_gates[current] = 0;
        dwell_pulses[current] = 1;
        dwell_clean[current] = 1'b1;
        dwell_complete[current] = 1'b0;
        dwell_contiguous[current] = 1'b1;
        if (reset_dwell < 0 && current == 0 && last_write < 0) reset_dwell = current;
        open = 1'b1;
        gate = 1;
        pulse_ended = word[65];
        last_pulse_started = word[66];
        if (pulse_ended) dwell_gates[current] = 1;
      end else if (word[64] && open) begin
        // count the next pulse of the same dwell
        if (!pulse_ended || gate != dwell_gates[current]) dwell_clean[current] = 1'b0;
        if (dwell_pulses[current] == 1 && dwell_gates[current] == 0) dwell_gates[current] = gate;
        dwell_pulses[current]++;
        gate = 1;
        pulse_ended = word[65];
        last_pulse_started = word[66] || dwell_pulses[current] == 256;
        if (dwell_pulses[current] == 256 && !word[66]) dwell_clean[current] = 1'b0;
        dwell_stop[current] = index + 1;
      end else if (open) begin
        // count a later gate of the pulse
        if (pulse_ended || word[66]) dwell_clean[current] = 1'b0;
        gate++;
        if (word[65]) begin
          pulse_ended = 1'b1;
          if (dwell_pulses[current] == 1) dwell_gates[current] = gate;
        end
        dwell_stop[current] = index + 1;
      end else begin
        continue;
      end

      // check the shape limits
      if (dwell_pulses[current] == 1 && pulse_ended && (gate < 16 || gate > 512)) dwell_clean[current] = 1'b0;
      if (dwell_pulses[current] == 1 && !pulse_ended && gate > 512) dwell_clean[current] = 1'b0;

      // end the dwell with its last pulse
      if (last_pulse_started && pulse_ended) begin
        if (dwell_gates[current] == 0) dwell_gates[current] = gate;
        if (gate != dwell_gates[current]) dwell_clean[current] = 1'b0;
        dwell_complete[current] = 1'b1;
        open = 1'b0;
      end
    end

    // keep the last dwell as the reference under the applied set
    if (dwell_total > 0) begin
      current = dwell_total - 1;
      if (last_apply > last_write && last_apply > last_reset && dwell_first[current] > last_apply) applied_dwell = current;
    end
  endfunction

  // Find the radial of a clean, contiguous dwell, or -1
  function automatic int radial_of(input int dwell);
    if (!radials_match || dwell < 0 || !dwell_clean[dwell] || !dwell_contiguous[dwell] || !dwell_complete[dwell]) return -1;
    for (int index = 0; index < radial_total; index++) if (radial_dwell[index] == dwell) return index;
    return -1;
  endfunction

  // Split the expected records into radials and pair them with the dwells
  function automatic void scan_expected();
    int count;
    int complete;
    radial_total = 0;
    count = 0;
    for (int index = 0; index < expected_length; index++) begin
      word_radial[index] = -1;
      if (expected_words[index][MARK_BIT]) continue;
      if (radial_total >= MAX_DWELLS) continue;
      if (count == 0) radial_first[radial_total] = index;
      word_radial[index] = radial_total;
      count++;
      if (expected_words[index][LAST_BIT]) begin
        radial_length[radial_total] = count;
        radial_total++;
        count = 0;
      end
    end
    complete = 0;
    for (int index = 0; index < dwell_total; index++) begin
      if (!dwell_complete[index]) continue;
      if (complete < MAX_DWELLS) radial_dwell[complete] = index;
      complete++;
    end
    radials_match = complete == radial_total;
    if (!radials_match) $display("note: %0d complete dwells in the stimulus against %0d radials expected; per-dwell counts are checked against the expected records alone",
                                 complete, radial_total);
    for (int index = 0; index < radial_total && radials_match; index++) begin
      if (dwell_clean[radial_dwell[index]] && radial_length[index] != dwell_gates[radial_dwell[index]])
        fail($sformatf("case files disagree: radial %0d holds %0d records for a dwell of G = %0d", index,
                       radial_length[index], dwell_gates[radial_dwell[index]]));
    end
    reset_radial = radial_of(reset_dwell);
    applied_radial = radial_of(applied_dwell);
    if (reset_radial < 0) reset_dwell = -1;
    if (applied_radial < 0) applied_dwell = -1;
  endfunction

  // start the clocks; clk_held stops clk low after its next falling edge
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        if (clk || !clk_held) clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = ~hclk;
          #(HCLK_HALF_NS);
        end
      end
    join_none
  endtask

  // sample source
  int sample_next = 0;
  int sample_stop = 0;
  bit offer_real = 1'b0;
  bit offer_random = 1'b0;
  bit preamble_active = 1'b0;

  // Inputs change within their budgets after the rising edge, never at the falling edge that launches the macro inputs.
  always @(posedge clk) begin
    logic [127:0] word;
    #(CORE_INPUT_NS);
    source_random = next_random(source_random);
    offer_real = 1'b0;
    offer_random = preamble_active;
    if (sample_next < sample_stop && !(randomized && source_random[7:0] < bubble_rate[7:0])) begin
      word = stim_words[sample_next];
      smp_valid = 1'b1;
      smp_data = word[63:0];
      smp_first_gate = word[64];
      smp_last_gate = word[65];
      smp_last_pulse = word[66];
      offer_real = 1'b1;
    end else if (randomized && (preamble_active || rst_n !== 1'b1)) begin
      // Random offers while rst_n is low must never be taken.
      smp_valid = source_random[9] && (preamble_active || source_random[10]);
      smp_data = {source_random, next_random(source_random)};
      smp_first_gate = source_random[15:12] == 4'd0;
      smp_last_gate = source_random[19:16] == 4'd0;
      smp_last_pulse = source_random[21:20] == 2'd0;
    end else begin
      smp_valid = 1'b0;
      smp_first_gate = randomized ? source_random[11] : 1'b0;
      smp_last_gate = randomized ? source_random[12] : 1'b0;
      smp_last_pulse = randomized ? source_random[13] : 1'b0;
      if (randomized) smp_data = {next_random(source_random), source_random};
    end
  end

  function automatic void judge_dwell(input int dwell, input bit next_started);
    int previous;
    int older;
    int gates;
    int cycles;
    int bound;
    if (!timing_on || dwell < 1 || dwell >= dwell_total || dwell_judged[dwell]) return;
    dwell_judged[dwell] = 1'b1;
    previous = dwell - 1;
    if (!dwell_clean[dwell] || !dwell_contiguous[dwell] || !dwell_clean[previous]) return;
    if (dwell_session[previous] != dwell_session[dwell]) return;
    gates = dwell_gates[dwell];

    // hold steady dwells to the bound
    if (next_started && dwell_stop[dwell] == dwell_first[dwell + 1] && dwell_session[dwell + 1] == dwell_session[dwell]
        && gates == dwell_gates[previous] && gates >= 64) begin
      cycles = dwell_start_cycle[dwell + 1] - dwell_start_cycle[dwell];
      bound = (dwell_pulses[dwell] - 1) * gates + (4 * gates + ENGINES_ASSUMED - 1) / ENGINES_ASSUMED;
      $display("dwell %0d (M = %0d, G = %0d): %0d cycles, bound %0d", dwell, dwell_pulses[dwell], gates, cycles, bound);
      figure_valid = 1'b1;
      figure_cycles = cycles;
      figure_bound = bound;
      if (!measure_only && cycles > bound) fail($sformatf("dwell %0d took %0d cycles against the bound of %0d", dwell, cycles, bound));
    end

    // allow a falling G one wait, at pulse 2 or 3, shorter than the older G plus 64
    if (gates < dwell_gates[previous]) begin
      older = dwell_gates[previous];
      if (dwell > 1 && dwell_session[dwell - 2] == dwell_session[dwell] && dwell_gates[dwell - 2] > older) older = dwell_gates[dwell - 2];
      $display("dwell %0d (M = %0d): G falls from %0d to %0d, smp_ready held low for %0d cycles, limit %0d",
               dwell, dwell_pulses[dwell], dwell_gates[previous], gates, dwell_wait[dwell], older + 63);
      if (dwell_wait[dwell] >= older + 64) fail($sformatf("dwell %0d waited %0d cycles, not under %0d", dwell, dwell_wait[dwell], older + 64));
      if (dwell_wait_elsewhere[dwell] != 0)
        fail($sformatf("dwell %0d waited %0d cycles outside pulses 2, 3 and its last", dwell, dwell_wait_elsewhere[dwell]));
    end
  endfunction

  function automatic void note_accepted(input int index);
    if (!timing_on) return;
    while (timed_dwell < dwell_total && dwell_first[timed_dwell] < index) timed_dwell++;
    if (timed_dwell < dwell_total && dwell_first[timed_dwell] == index) begin
      dwell_start_cycle[timed_dwell] = cycle_count;
      dwell_session[timed_dwell] = core_session;
      judge_dwell(timed_dwell - 1, 1'b1);
      timed_dwell++;
    end
  endfunction

  function automatic void note_waiting(input int index);
    int dwell;
    int pulse;
    if (!timing_on) return;
    // A dwell starts when its first sample is taken, so a wait for that sample
    // belongs to the dwell before, whose last pulse may still be admitted at
    // the engines' rate. With fewer than four engines that pulse also drains
    // from the input buffer (up to three samples) behind the next dwell's
    // first gates, so waits there belong to it too.
    dwell = timed_dwell - 1;
    if (dwell >= 1 && index - dwell_first[dwell] < 4) dwell--;
    if (dwell < 0) return;
    dwell_wait[dwell]++;
    pulse = dwell_clean[dwell] && dwell_gates[dwell] > 0 ? (index - dwell_first[dwell]) / dwell_gates[dwell] : -1;
    if (pulse >= dwell_pulses[dwell]) pulse = dwell_pulses[dwell] - 1;
    if (pulse != 2 && pulse != 3 && pulse != dwell_pulses[dwell] - 1) dwell_wait_elsewhere[dwell]++;
  endfunction

  always @(posedge clk) begin
    cycle_count++;
    if (checks_on) begin
      if ($isunknown(smp_ready)) fail("smp_ready is unknown");
      else if (!rst_n && smp_ready) fail("smp_ready is high while rst_n is low");
    end
    if (smp_valid && smp_ready === 1'b1) begin
      if (offer_real) begin
        note_accepted(sample_next);
        sample_next++;
        samples_total++;
        last_progress = $realtime;
      end else if (!offer_random) begin
        fail("a sample offered while rst_n was low was taken");
      end
    end else if (offer_real && smp_valid) begin
      note_waiting(sample_next);
    end
  end

  // stop a run that hangs
  always @(posedge clk) begin
    if (!finished && checks_on && $realtime - last_progress > QUIET_LIMIT_NS) begin
      fail($sformatf("watchdog: nothing moved for %0.0f ns (samples offered %0d of %0d, expected word %0d of %0d, smp_ready %b, mom_valid %b)",
                     QUIET_LIMIT_NS, sample_next, sample_stop, expected_index, expected_length, smp_ready, mom_valid));
      finish_run();
    end
    if (!finished && $realtime > RUN_LIMIT_NS) begin
      fail("watchdog: the run exceeded its time limit");
      finish_run();
    end
  end

  // moment sink
  int stall_left = 0;

  always @(posedge clk) begin
    #(CORE_INPUT_NS);
    sink_random = next_random(sink_random);
    if (!randomized) begin
      mom_ready = 1'b1;
    end else if (stall_left > 0) begin
      mom_ready = 1'b0;
      stall_left--;
    end else if (sink_random[7:0] < stall_rate[7:0]) begin
      mom_ready = 1'b0;
      stall_left = sink_random[9:8] == 2'd0 ? int'(sink_random[15:10]) : int'(sink_random[11:10]);
    end else begin
      mom_ready = 1'b1;
    end
  end

  function automatic void skip_fabric_marks();
    while (expected_index < expected_length && expected_words[expected_index][MARK_BIT] && expected_words[expected_index][3:0] == 4'd5)
      expected_index++;
  endfunction

  function automatic void take_record(input logic [127:0] record, input logic last);
    logic [131:0] word;
    int radial;
    int gates;
    last_progress = $realtime;
    if (!records_checked_on) return;
    skip_fabric_marks();
    word = expected_words[expected_index];
    radial = expected_index < expected_length ? word_radial[expected_index] : -1;
    if (expected_index >= expected_length) begin
      fail($sformatf("record beyond the %0d expected: %s", expected_length, describe(record, last)));
    end else if (word[MARK_BIT]) begin
      fail($sformatf("record %0d arrives where the expected list waits for a core reset: %s", expected_index, describe(record, last)));
    end else begin
      if (record !== word[127:0] || last !== word[LAST_BIT])
        fail($sformatf("record %0d (radial %0d, gate %0d) differs in%s\n  expected %s\n  got      %s", expected_index, radial,
                       radial_position, differences(record, word[127:0], last, word[LAST_BIT]),
                       describe(word[127:0], word[LAST_BIT]), describe(record, last)));
      expected_index++;
      records_total++;
      case_records++;
      skip_fabric_marks();
    end

    // check the gate order and count in each radial
    if (record[127:119] != 9'(radial_position))
      fail($sformatf("record out of order: gate %0d where gate %0d of the radial is due", record[127:119], radial_position));
    if (radial >= 0 && radials_match && dwell_clean[radial_dwell[radial]]) begin
      gates = dwell_gates[radial_dwell[radial]];
      if (last !== (radial_position == gates - 1))
        fail($sformatf("mom_last is %b on gate %0d of a dwell of G = %0d", last, radial_position, gates));
    end
    radial_position = last ? 0 : radial_position + 1;
  endfunction

  // check the records and the stall rule
  bit record_held = 1'b0;
  bit core_reset_between = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;

  always @(negedge rst_n) core_reset_between = 1'b1;

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(mom_valid)) begin
        fail("mom_valid is unknown");
      end else begin
        if (!rst_n && mom_valid) fail("mom_valid is high while rst_n is low");
        if (mom_valid && ($isunknown(mom_data) || $isunknown(mom_last))) fail("mom_data or mom_last is unknown while mom_valid is high");
      end
      if (record_held && rst_n && !core_reset_between) begin
        if (mom_valid !== 1'b1 || mom_data !== held_data || mom_last !== held_last)
          fail($sformatf("stalled record changed: held %s, now valid %b %s", describe(held_data, held_last), mom_valid,
                         describe(mom_data, mom_last)));
      end
    end
    if (mom_valid === 1'b1 && mom_ready) take_record(mom_data, mom_last);
    record_held = mom_valid === 1'b1 && !mom_ready && rst_n;
    held_data = mom_data;
    held_last = mom_last;
    core_reset_between = 1'b0;
  end

  // Core outputs come from registers, so they change only at a clock or reset edge.
  realtime clk_edge_time = -1.0;
  realtime rst_edge_time = -1.0;

  always @(posedge clk) clk_edge_time = $realtime;

  always @(smp_ready or mom_valid or mom_last or mom_data) begin
    if (checks_on && $realtime != clk_edge_time && $realtime != rst_edge_time)
      fail("smp_ready or a mom_* output changed between clock edges");
  end

  // AHB-Lite master and fabric
  int request_kind [QUEUE_SIZE];
  logic [11:0] request_address [QUEUE_SIZE];
  logic [31:0] request_data [QUEUE_SIZE];
  logic [2:0] request_size [QUEUE_SIZE];
  bit request_error [QUEUE_SIZE];
  bit request_compare [QUEUE_SIZE];
  int request_waits [QUEUE_SIZE];
  logic [31:0] result_data [QUEUE_SIZE];
  bit result_error [QUEUE_SIZE];
  bit result_aborted [QUEUE_SIZE];
  int request_tail = 0;
  int request_head = 0;
  int request_done = 0;
  int address_ticket = -1;
  int data_ticket = -1;
  bit data_error_seen = 1'b0;
  int other_wait_left = 0;
  bit bus_update_due = 1'b0;

  function automatic int slot_of(input int ticket);
    return ticket % QUEUE_SIZE;
  endfunction

  function automatic void bus_push(input int kind, input logic [11:0] address, input logic [31:0] data,
                                   input logic [2:0] size, input bit error, input bit compare, input int waits);
    int slot;
    slot = slot_of(request_tail);
    request_kind[slot] = kind;
    request_address[slot] = address;
    request_data[slot] = data;
    request_size[slot] = size;
    request_error[slot] = error;
    request_compare[slot] = compare;
    request_waits[slot] = waits;
    request_tail++;
  endfunction

  // Drive the address phase and the data phase owner
  function automatic void apply_bus();
    int slot;
    bus_random = next_random(bus_random);
    if (!hresetn || address_ticket < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      if (randomized) haddr = bus_random[11:0];
    end else begin
      slot = slot_of(address_ticket);
      haddr = request_address[slot];
      hsize = request_size[slot];
      hwrite = request_kind[slot] == KIND_WRITE;
      case (request_kind[slot])
        KIND_IDLE: begin
          hsel = 1'b1;
          htrans = 2'b00;
        end
        KIND_BUSY: begin
          hsel = 1'b1;
          htrans = 2'b01;
        end
        KIND_OTHER: begin
          hsel = 1'b0;
          htrans = 2'b10;
          hwrite = request_data[slot][0];
        end
        default: begin
          hsel = 1'b1;
          htrans = 2'b10;
        end
      endcase
    end
    if (!hresetn || data_ticket < 0) begin
      bus_owner = OWNER_NONE;
      other_ready = 1'b1;
    end else begin
      slot = slot_of(data_ticket);
      bus_owner = request_kind[slot] == KIND_OTHER ? OWNER_OTHER : OWNER_SLAVE;
      other_ready = other_wait_left == 0;
      hwdata = request_kind[slot] == KIND_WRITE ? request_data[slot] : (randomized ? next_random(bus_random) : 32'd0);
    end
  endfunction

  function automatic void abort_requests();
    if (data_ticket >= 0) begin
      result_aborted[slot_of(data_ticket)] = 1'b1;
      request_done = data_ticket + 1;
    end
    if (address_ticket >= 0) begin
      result_aborted[slot_of(address_ticket)] = 1'b1;
      request_done = address_ticket + 1;
    end
    data_ticket = -1;
    address_ticket = -1;
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      KIND_READ: return "read";
      KIND_WRITE: return "write";
      KIND_IDLE: return "IDLE";
      KIND_BUSY: return "BUSY";
      default: return "other";
    endcase
  endfunction

  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic void finish_request(input int ticket);
    int slot;
    slot = slot_of(ticket);
    result_aborted[slot] = 1'b0;
    result_error[slot] = hresp === 1'b1;
    result_data[slot] = hrdata;
    case (request_kind[slot])
      KIND_OTHER: begin
      end
      KIND_IDLE, KIND_BUSY: begin
        if (hresp !== 1'b0) fail($sformatf("ERROR response to an %s transfer", access_name(request_kind[slot])));
      end
      default: begin
        if (hresp !== request_error[slot])
          fail($sformatf("%s of 0x%03x (hsize %0d) got %s, expected %s", access_name(request_kind[slot]), request_address[slot],
                         request_size[slot], response_name(hresp === 1'b1), response_name(request_error[slot])));
        else if (request_error[slot] && !data_error_seen)
          fail($sformatf("ERROR response to 0x%03x lasted one cycle, not two", request_address[slot]));
        if (request_kind[slot] == KIND_READ && hresp === 1'b0) begin
          if ($isunknown(hrdata)) fail($sformatf("read of 0x%03x returned unknown bits", request_address[slot]));
          else if (request_compare[slot] && hrdata !== request_data[slot])
            fail($sformatf("read of 0x%03x returned 0x%08x, expected 0x%08x", request_address[slot], hrdata, request_data[slot]));
        end
      end
    endcase
    request_done = ticket + 1;
    if (request_kind[slot] != KIND_OTHER) last_progress = $realtime;
  endfunction

  always @(posedge hclk) begin
    bit slave_phase;
    slave_phase = data_ticket >= 0 && request_kind[slot_of(data_ticket)] != KIND_OTHER;

    // check the slave outputs outside its own data phases
    if (checks_on) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp is unknown");
      else if (!slave_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b outside the slave's data phase, hresetn %b", hreadyout, hresp, hresetn));
    end

    if (!hresetn) begin
      abort_requests();
      bus_update_due = 1'b1;
    end else if (hready === 1'b1) begin
      if (data_ticket >= 0) finish_request(data_ticket);
      data_ticket = address_ticket;
      data_error_seen = 1'b0;
      if (data_ticket >= 0) other_wait_left = request_waits[slot_of(data_ticket)];
      address_ticket = -1;
      if (request_head < request_tail) begin
        address_ticket = request_head;
        request_head++;
      end
      bus_update_due = 1'b1;
    end else if (slave_phase) begin
      // accept the first cycle of an ERROR response
      if (hresp !== 1'b1) fail($sformatf("wait state on 0x%03x without ERROR", request_address[slot_of(data_ticket)]));
      else if (!request_error[slot_of(data_ticket)]) fail($sformatf("ERROR response to a legal access of 0x%03x", request_address[slot_of(data_ticket)]));
      if (data_error_seen) fail("ERROR response longer than two cycles");
      data_error_seen = 1'b1;
    end else begin
      if (other_wait_left > 0) other_wait_left--;
      bus_update_due = 1'b1;
    end
  end

  always @(posedge hclk) begin
    #(FABRIC_INPUT_NS);
    if (bus_update_due) begin
      apply_bus();
      bus_update_due = 1'b0;
    end
  end

  // A master in reset drives IDLE at once.
  always @(negedge hresetn) begin
    abort_requests();
    apply_bus();
    bus_update_due = 1'b0;
  end

  // The first transfer after reset goes out in the cycle in which hresetn rises.
  always @(posedge hresetn) begin
    if (request_head < request_tail) begin
      address_ticket = request_head;
      request_head++;
    end
    apply_bus();
    bus_update_due = 1'b0;
  end

  // bus helpers for the sequence
  task automatic bus_request(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                             input bit error, input bit compare, output int ticket);
    wait (request_tail - request_done < QUEUE_SIZE - 2);

    // Another slave's transfer ahead of ours holds hready low during our address phase.
    if (randomized && kind != KIND_OTHER && draw(256) < other_rate)
      bus_push(KIND_OTHER, 12'(draw(4096)), 32'(draw(2)), 3'd2, 1'b0, 1'b0, 1 + draw(3));
    ticket = request_tail;
    bus_push(kind, address, data, size, error, compare, 0);
  endtask

  task automatic bus_wait(input int ticket);
    wait (request_done > ticket);
  endtask

  task automatic bus_drain();
    wait (request_done == request_tail);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    int ticket;
    bus_request(KIND_WRITE, address, data, 3'd2, error_expected(address, 1'b1, 3'd2), 1'b0, ticket);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output bit error, output bit aborted);
    int ticket;
    bus_request(KIND_READ, address, 32'd0, 3'd2, error_expected(address, 1'b0, 3'd2), 1'b0, ticket);
    bus_wait(ticket);
    data = result_data[slot_of(ticket)];
    error = result_error[slot_of(ticket)];
    aborted = result_aborted[slot_of(ticket)];
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted, input string what);
    realtime limit;
    logic [31:0] data;
    bit error;
    bit aborted;
    limit = $realtime + POLL_LIMIT_NS;
    forever begin
      bus_read(address, data, error, aborted);
      if (!aborted && !error && (data & mask) == wanted) break;
      if ($realtime > limit) begin
        fail($sformatf("%s still reads 0x%08x after %0.0f ns", what, data, POLL_LIMIT_NS));
        break;
      end
    end
  endtask

  task automatic wait_ready();
    poll(ADDR_CTRL, 32'h1, 32'h0, "CTRL.APPLY");
    poll(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_READY");
    last_progress = $realtime;
  endtask

  // resets
  bit preoffered = 1'b0;
  int preoffer_from = -1;

  // Offer the dwell after a core reset while the reset is still low, since no sample may be taken before the core holds its set
  function automatic void preoffer(input int first);
    int stop;
    if (!randomized || stim_words[first][127:124] != CMD_SAMPLE) return;
    stop = first;
    while (stop < stim_length && stim_words[stop][127:124] == CMD_SAMPLE) stop++;
    sample_next = first;
    sample_stop = stop;
    preoffered = 1'b1;
  endfunction

  function automatic void note_core_reset(input bit from_case);
    int index;
    int lost;
    resets_total++;
    radial_position = 0;
    core_session++;
    if (!from_case) return;
    records_checked_on = 1'b1;
    index = expected_index;
    lost = 0;
    while (index < expected_length && !(expected_words[index][MARK_BIT] && expected_words[index][3:0] == 4'd4)) begin
      if (!expected_words[index][MARK_BIT]) lost++;
      index++;
    end
    if (index >= expected_length) begin
      fail($sformatf("core reset at command %0d has no mark in the expected records", stim_index));
    end else begin
      expected_index = index + 1;
      skip_fabric_marks();
      case_lost += lost;
      records_lost_total += lost;
      if (lost > 0) $display("  %0d owed records dropped by the core reset", lost);
    end
  endfunction

  function automatic void assert_core(input bit from_case);
    rst_edge_time = $realtime;
    rst_n = 1'b0;
    note_core_reset(from_case);
    if (preoffer_from >= 0) preoffer(preoffer_from);
    preoffer_from = -1;
  endfunction

  function automatic void release_core();
    rst_edge_time = $realtime;
    rst_n = 1'b1;
  endfunction

  function automatic void assert_fabric();
    hresetn = 1'b0;
    resets_total++;
    shadow_reset();
  endfunction

  // Queue an ID read that the master puts on the bus in the cycle in which hresetn rises.
  function automatic void release_fabric();
    bus_push(KIND_READ, ADDR_ID, id_value, 3'd2, 1'b0, 1'b1, 0);
    hresetn = 1'b1;
  endfunction

  // Pulse the resets for exactly RESET_NS each, the second starting stagger_ns after the first
  task automatic pulse_resets(input bit core, input bit fabric, input int stagger_ns, input bit fabric_first, input bit from_case);
    if (core && fabric) begin
      if (fabric_first) assert_fabric();
      else assert_core(from_case);
      #(stagger_ns);
      if (fabric_first) assert_core(from_case);
      else assert_fabric();
      #(RESET_NS - stagger_ns);
      if (fabric_first) release_fabric();
      else release_core();
      #(stagger_ns);
      if (fabric_first) release_core();
      else release_fabric();
    end else if (core) begin
      assert_core(from_case);
      #(RESET_NS);
      release_core();
    end else begin
      assert_fabric();
      #(RESET_NS);
      release_fabric();
    end
  endtask

  // Start a reset 1.5 ns after a clock edge, so it never coincides with an edge of either clock. A fabric reset starts
  // after an hclk edge, because its release 80 ns later must come within the AHB input delay.
  task automatic reset_moment(input int cycles, input bit fabric);
    repeat (cycles + 1) @(posedge clk);
    if (fabric) @(posedge hclk);
    #1.5;
  endtask

  // Pulse rst_n in scan test with clk stopped, so that the reset pins alone act on the registers. clk stops after the
  // edge that follows the command, restarts once the register file has raised its configuration request, and test
  // mode ends when smp_ready is back.
  task automatic test_mode_reset();
    int edges;
    @(posedge clk);
    #1.5;
    clk_held = 1'b1;
    test_mode = 1'b1;
    $display("  rst_n falls in test mode with smp_ready %b and mom_valid %b", smp_ready, mom_valid);
    assert_core(1'b1);
    #1.0;
    if (smp_ready !== 1'b0 || mom_valid !== 1'b0)
      fail($sformatf("smp_ready %b and mom_valid %b after rst_n fell in test mode with clk stopped", smp_ready, mom_valid));

    // release without a clock edge, then let the request wait
    #(RESET_NS - 1.0);
    release_core();
    #(TEST_REQUEST_NS);
    if (smp_ready !== 1'b0 || mom_valid !== 1'b0) fail("smp_ready or mom_valid rose while clk was stopped");

    // count the edges until smp_ready returns
    clk_held = 1'b0;
    edges = 0;
    while (edges <= TEST_READY_EDGES + 8) begin
      @(posedge clk);
      #0.1;
      edges++;
      if (smp_ready === 1'b1) break;
    end
    $display("  smp_ready rose at clk edge %0d after the restart", edges);
    if (edges > TEST_READY_EDGES)
      fail($sformatf("smp_ready rose at clk edge %0d after the restart in test mode, not by edge %0d", edges, TEST_READY_EDGES));

    // leave test mode once the synchronizers hold their released state
    repeat (4) @(posedge clk);
    #1.5;
    test_mode = 1'b0;
  endtask

  // sequence of a case
  realtime apply_ns_max = 0.0;

  task automatic offer_samples(input int first, input int stop);
    if (!(preoffered && sample_stop == stop)) begin
      sample_next = first;
      sample_stop = stop;
    end
    preoffered = 1'b0;
    wait (sample_next >= sample_stop);
  endtask


  task automatic wait_records(input int target);
    while (!finished) begin
      skip_fabric_marks();
      if (expected_index >= target) break;
      @(posedge clk);
    end
  endtask

  task automatic apply_set(input bit exercise);
    int ticket;
    realtime written;
    bus_request(KIND_WRITE, ADDR_CTRL, 32'h1, 3'd2, 1'b0, 1'b0, ticket);

    // read CTRL right behind the write, which must see the transfer held or running
    bus_push(KIND_READ, ADDR_CTRL, 32'h1, 3'd2, 1'b0, 1'b1, 0);
    bus_wait(ticket);
    written = $realtime;
    poll(ADDR_CTRL, 32'h1, 32'h0, "CTRL.APPLY");
    if ($realtime - written > apply_ns_max) apply_ns_max = $realtime - written;
    if (exercise && randomized && draw(2) == 0) exercise_registers();
  endtask

  // Write and read back a register without applying it, and provoke ERROR responses
  task automatic exercise_registers();
    int ticket;
    int index;
    logic [11:0] address;
    logic [11:0] unmapped;
    logic [31:0] value;
    index = draw(CONFIG_COUNT);
    address = ADDR_CONFIG + 12'(4 * index);
    value = 32'(draw(32'hFFFF_FFFF)) ^ 32'(draw(32'hFFFF_FFFF) << 16);
    unmapped = draw(2) == 0 ? 12'h014 + 12'(4 * draw(3)) : 12'h050 + 12'(4 * draw(1004));
    bus_request(KIND_WRITE, address, value, 3'd2, 1'b0, 1'b0, ticket);
    bus_request(KIND_READ, address, value & config_mask(address), 3'd2, 1'b0, 1'b1, ticket);
    bus_request(KIND_WRITE, address, shadow[index], 3'd2, 1'b0, 1'b0, ticket);
    bus_request(KIND_READ, address, shadow[index], 3'd2, 1'b0, 1'b1, ticket);
    bus_request(KIND_READ, unmapped, 32'd0, 3'd2, 1'b1, 1'b0, ticket);
    bus_request(KIND_WRITE, unmapped, value, 3'd2, 1'b1, 1'b0, ticket);
    bus_request(KIND_WRITE, ADDR_ID, value, 3'd2, 1'b1, 1'b0, ticket);
    bus_request(KIND_READ, ADDR_ID, id_value, 3'd2, 1'b0, 1'b1, ticket);
    bus_request(KIND_WRITE, address, ~shadow[index], 3'(draw(2)), 1'b1, 1'b0, ticket);
    bus_request(KIND_READ, address | 12'(1 + draw(3)), 32'd0, 3'd2, 1'b1, 1'b0, ticket);
    bus_request(KIND_IDLE, address, 32'd0, 3'd2, 1'b0, 1'b0, ticket);
    bus_request(KIND_BUSY, address, 32'd0, 3'd2, 1'b0, 1'b0, ticket);
    bus_request(KIND_READ, address, shadow[index], 3'd2, 1'b0, 1'b1, ticket);
    bus_drain();
  endtask

  // Read a register that reports the core, allowing time for the status transfer
  task automatic read_status(input logic [11:0] address, input logic [31:0] wanted);
    realtime limit;
    logic [31:0] data;
    bit error;
    bit aborted;
    int reads;
    limit = $realtime + STATUS_RETRY_NS;
    reads = 0;
    forever begin
      bus_read(address, data, error, aborted);
      reads++;
      if (!aborted && !error && data == wanted) break;
      if ($realtime > limit || error) begin
        fail($sformatf("read of 0x%03x returned 0x%08x with %s, expected 0x%08x", address, data, response_name(error), wanted));
        break;
      end
    end
    if (reads > 1 && !error) $display("  0x%03x read 0x%08x only after %0d reads", address, wanted, reads);
  endtask

  // Drive random traffic on every port, so the resets that open the case start from a random state
  task automatic preamble();
    int operations;
    int index;
    logic [11:0] address;
    preamble_active = 1'b1;
    records_checked_on = 1'b0;
    operations = 8 + draw(24);
    for (int step = 0; step < operations; step++) begin
      index = draw(CONFIG_COUNT);
      address = ADDR_CONFIG + 12'(4 * index);
      case (draw(4))
        0: bus_write(ADDR_CTRL, 32'h1);
        1: bus_write(ADDR_ERRORS, 32'h3F);
        default: bus_write(address, 32'(draw(32'hFFFF_FFFF)));
      endcase
      repeat (draw(40)) @(posedge clk);
    end
    bus_drain();
    preamble_active = 1'b0;
    @(posedge clk);
  endtask

  task automatic run_case(input string name);
    logic [127:0] word;
    logic [3:0] command;
    int stop;
    int ticket;
    bit merged;
    bit fabric_first;
    int stagger;
    int case_errors;
    string verdict;
    case_name = name;
    case_errors = error_count;
    load_case(name);
    cases_run++;
    case_records = 0;
    case_lost = 0;
    expected_index = 0;
    radial_position = 0;
    timed_dwell = 0;
    for (int index = 0; index < dwell_total; index++) begin
      dwell_wait[index] = 0;
      dwell_wait_elsewhere[index] = 0;
      dwell_judged[index] = 1'b0;
      dwell_session[index] = -1;
    end
    timing_on = !randomized;
    records_checked_on = 1'b1;
    if (randomized) begin
      preamble();
      // reset both domains here unless the case opens with a core reset
      if (stim_words[0][127:124] != CMD_CORE_RESET
          && !(stim_words[0][127:124] == CMD_FABRIC_RESET && stim_words[1][127:124] == CMD_CORE_RESET)) begin
        reset_moment(0, 1'b1);
        pulse_resets(1'b1, 1'b1, 0, 1'b0, 1'b0);
        wait_ready();
        records_checked_on = 1'b1;
      end
    end

    stim_index = 0;
    while (!finished) begin
      word = stim_words[stim_index];
      command = word[127:124];
      last_progress = $realtime;
      if (command != CMD_SAMPLE) judge_dwell(timed_dwell - 1, 1'b0);
      case (command)
        CMD_SAMPLE: begin
          stop = stim_index;
          while (stop < stim_length && stim_words[stop][127:124] == CMD_SAMPLE) stop++;
          offer_samples(stim_index, stop);
          stim_index = stop;
          continue;
        end

        CMD_WRITE: begin
          if (!word[120] && is_config(word[43:32])) shadow[config_index(word[43:32])] = word[31:0] & config_mask(word[43:32]);
          bus_request(KIND_WRITE, word[43:32], word[31:0], 3'd2, word[120], 1'b0, ticket);
        end

        CMD_APPLY: begin
          apply_set(1'b1);
        end

        CMD_WAIT: begin
          wait_records(int'(word[31:0]));
          $display("case %s: %0d records checked at command %0d", name, case_records, stim_index);
        end

        CMD_CORE_RESET, CMD_FABRIC_RESET: begin
          bus_drain();
          merged = randomized && stim_index + 1 < stim_length
                   && (stim_words[stim_index + 1][127:124] == CMD_CORE_RESET || stim_words[stim_index + 1][127:124] == CMD_FABRIC_RESET)
                   && stim_words[stim_index + 1][127:124] != command;
          if (randomized && command == CMD_FABRIC_RESET && !merged) begin
            // let the reset fall on transfers in flight
            for (int index = draw(3); index > 0; index--) bus_push(KIND_READ, ADDR_ID, id_value, 3'd2, 1'b0, 1'b1, 0);
            repeat (draw(3)) @(posedge hclk);
            #1.5;
          end else begin
            reset_moment(randomized ? draw(256) : 0, merged || command == CMD_FABRIC_RESET);
          end
          if (merged) begin
            $display("case %s: both resets at command %0d", name, stim_index);
            preoffer_from = stim_index + 2;
            fabric_first = draw(2) == 0;
            stagger = fabric_first ? draw(80) : 20 * draw(4) + draw(7);
            pulse_resets(1'b1, 1'b1, stagger, fabric_first, 1'b1);
            stim_index++;
          end else if (command == CMD_CORE_RESET) begin
            $display("case %s: core reset at command %0d", name, stim_index);
            preoffer_from = stim_index + 1;
            pulse_resets(1'b1, 1'b0, 0, 1'b0, 1'b1);
          end else begin
            $display("case %s: fabric reset at command %0d", name, stim_index);
            pulse_resets(1'b0, 1'b1, 0, 1'b0, 1'b1);
          end
          wait_ready();
        end

        CMD_TEST_RESET: begin
          bus_drain();
          $display("case %s: core reset in test mode at command %0d", name, stim_index);
          preoffer_from = stim_index + 1;
          test_mode_reset();
          wait_ready();
        end

        CMD_READ: begin
          if (reports_core(word[43:32]) && !word[120]) begin
            read_status(word[43:32], word[31:0]);
          end else begin
            bus_request(KIND_READ, word[43:32], word[31:0], 3'd2, word[120], !word[120], ticket);
            bus_wait(ticket);
          end
        end

        CMD_END: begin
          wait_records(expected_length);
          bus_drain();
          break;
        end

        default: begin
          fail($sformatf("unknown command %0d at %0d", command, stim_index));
          break;
        end
      endcase
      stim_index++;
    end
    timing_on = 1'b0;
    verdict = error_count == case_errors ? "done" : "FAILED";
    $display("case %s %s: %0d records checked, %0d dropped by resets", name, verdict, case_records, case_lost);
  endtask

  // reset sweep across the APPLY handshake
  task automatic load_applied_set();
    bit differs;
    differs = 1'b0;
    for (int index = 0; index < CONFIG_COUNT; index++) differs |= shadow[index] != applied_set[index];
    if (!differs) return;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      bus_write(ADDR_CONFIG + 12'(4 * index), applied_set[index]);
      shadow[index] = applied_set[index];
    end
    bus_drain();
  endtask

  task automatic replay(input int dwell, input int radial);
    int stop;
    expected_index = radial_first[radial];
    stop = radial_first[radial] + radial_length[radial];
    radial_position = 0;
    offer_samples(dwell_first[dwell], dwell_stop[dwell]);
    wait (finished || expected_index >= stop);
  endtask

  // Move a core reset across the APPLY transfer in steps of SWEEP_STEP_NS. A reset that includes hresetn moves by whole
  // hclk cycles and four phases within the AHB input delay, and a random idle cycle before APPLY varies its phase to clk.
  task automatic sweep_resets();
    int ticket;
    int core_steps;
    int fabric_steps;
    realtime span;
    realtime offset;
    if (reset_dwell < 0 || applied_dwell < 0) begin
      fail("the reset sweep needs the case to open with a dwell under the reset values and close with one under an applied set");
      return;
    end
    span = apply_ns_max + 40.0;
    if (span < 200.0) span = 200.0;
    if (span > 1000.0) span = 1000.0;
    core_steps = int'(span / SWEEP_STEP_NS);
    fabric_steps = 4 * (int'(span / 20.0) + 1);
    $display("reset sweep: APPLY takes up to %0.1f ns, so %0d core reset steps and %0d steps of the fabric reset alone and of both",
             apply_ns_max, core_steps, fabric_steps);
    records_checked_on = 1'b1;
    for (int step = 0; step < fabric_steps && !finished; step++) begin
      for (int kind = 0; kind < 3 && !finished; kind++) begin
        if (kind == 1 && step >= core_steps) continue;
        offset = kind == 1 ? 0.5 + SWEEP_STEP_NS * step : 20.0 * (step / 4) + 0.5 + 2.0 * (step % 4);
        load_applied_set();
        repeat (draw(2)) @(posedge hclk);
        bus_request(KIND_WRITE, ADDR_CTRL, 32'h1, 3'd2, 1'b0, 1'b0, ticket);
        bus_wait(ticket);
        #(offset);
        case (kind)
          0: pulse_resets(1'b0, 1'b1, 0, 1'b0, 1'b0);
          1: pulse_resets(1'b1, 1'b0, 0, 1'b0, 1'b0);
          default: pulse_resets(1'b1, 1'b1, 0, 1'b0, 1'b0);
        endcase
        wait_ready();

        // replay the dwell of the set that the reset leaves in the core
        if (kind == 1) replay(applied_dwell, applied_radial);
        else replay(reset_dwell, reset_radial);
      end
      if (step % 16 == 15) $display("reset sweep: %0d of %0d steps done, %0d records checked", step + 1, fabric_steps, records_total);
    end
  endtask

  // run the cases
  initial begin : run
    string names [$];
    string name;
    string extra;
    int start;

    // read the settings
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("revision=%d", revision)) revision = 2;
    id_value = {24'h4D_4555, 8'h30 + 8'(revision)};
    sweep_requested = $test$plusargs("sweep");
    randomized = seed != 0;
    measure_only = test_list == "workload";
    case_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (case_random == 0) case_random = 32'h1234_5678;
    source_random = next_random(case_random ^ 32'h0000_00A5);
    sink_random = next_random(case_random ^ 32'h0000_5A00);
    bus_random = next_random(case_random ^ 32'h00C3_0000);
    if (randomized) begin
      bubble_rate = 16 + draw(96);
      stall_rate = 16 + draw(96);
      other_rate = 32 + draw(64);
      hclk_phase_ns = 12.6 + draw(7);
    end
    shadow_reset();

    // split the case names
    start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list.getc(index) == 8'h2C) begin
        if (index > start) names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
    extra = sweep_requested ? ", reset sweep" : "";
    $display("test %s, seed %0d, core clock %0.3f ns, input bubbles %0d/256, sink stalls %0d/256, other-slave transfers %0d/256%s, ID 0x%08x",
             test_list, seed, period_ns, bubble_rate, stall_rate, other_rate, extra, id_value);

    // Reset both domains before the first clock edge. The first hclk edge comes after 12.5 ns, so the release 80 ns later
    // falls within the AHB input delay.
    run_clocks();
    #0.5;
    fork
      begin
        #1.0;
        checks_on = 1'b1;
      end
    join_none
    pulse_resets(1'b1, 1'b1, 0, 1'b0, 1'b0);
    wait_ready();

    foreach (names[index]) begin
      name = names[index];
      run_case(name);
      if (finished) break;
    end
    if (sweep_requested && !finished) sweep_resets();

    // check that nothing more arrives
    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule
