// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  // One shift cycle of 40 ns: scan_in changes at its start, scan_out is
  // strobed 5 ns later, and both clocks are high from 10 to 30 ns. A chain of
  // length L then shows the bit that went in at cycle k at the strobe of cycle
  // k + L, whether or not it starts with falling-edge registers.
  localparam realtime PERIOD_NS = 40.0;
  localparam realtime STROBE_NS = 5.0;
  localparam realtime RISE_NS = 10.0;
  localparam realtime FALL_NS = 30.0;
  localparam int REPORTS = 20;

  `include "scan_chains.svh"

  // The first pattern is a maximal-length sequence of 11-bit states, so every
  // window of 11 bits in it is different. Checking every register in 11
  // consecutive cycles therefore gives each position of a chain its own code,
  // and a register in the wrong place cannot pass.
  localparam int CODE_BITS = 11;
  localparam int LOAD_CYCLES = LONGEST + CODE_BITS;
  localparam int CYCLES = 2 * LOAD_CYCLES;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire smp_ready;
  wire mom_valid;
  wire [127:0] mom_data;
  wire mom_last;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  nzega_meu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       (64'd0),
    .smp_first_gate (1'b0),
    .smp_last_gate  (1'b0),
    .smp_last_pulse (1'b0),
    .mom_valid      (mom_valid),
    .mom_ready      (1'b0),
    .mom_data       (mom_data),
    .mom_last       (mom_last),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bits shifted into each chain
  bit injected [CHAINS][CYCLES];
  int error_count = 0;
  int compared [CHAINS];
  int mismatched [CHAINS];

  function automatic void report(input string message);
    error_count++;
    if (error_count <= REPORTS) $error("%0.1f ns: %s", $realtime, message);
  endfunction

  // Compare one register with the bit that should have reached it
  task automatic check_register(input int chain, input int position, input int shifts, input logic value,
                                input string name);
    bit wanted;
    wanted = injected[chain][shifts - 1 - position];
    if (value !== wanted) begin
      mismatched[chain]++;
      report($sformatf("chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value, wanted));
    end
  endtask

  // Fill the first half from x^11 + x^2 + 1, started at a different state in each chain, and the second with 1100
  task automatic make_patterns();
    logic [10:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 11'(1 + 97 * chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < LOAD_CYCLES) begin
          injected[chain][cycle] = state[0];
          state = {state[0] ^ state[2], state[10:1]};
        end else begin
          injected[chain][cycle] = ((cycle - LOAD_CYCLES) % 4) < 2;
        end
      end
    end
  endtask

  initial begin : run
    int errors_before;

    make_patterns();
    $display("scan shift: %0d chains, longest %0d, %0d cycles of %0.0f ns with test_mode and scan_en at 1", CHAINS,
             LONGEST, CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // drive the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = injected[chain][cycle];
      #(STROBE_NS);

      // compare scan_out with the bit that went in one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) continue;
        compared[chain]++;
        if (scan_out[chain] !== injected[chain][cycle - LENGTH[chain]]) begin
          mismatched[chain]++;
          report($sformatf("scan_out[%0d] is %b at cycle %0d, expected %b from cycle %0d", chain, scan_out[chain], cycle,
                           injected[chain][cycle - LENGTH[chain]], cycle - LENGTH[chain]));
        end
      end

      // check every register in the cycles after all chains hold the first pattern
      if (cycle == LONGEST) errors_before = error_count;
      if (cycle >= LONGEST && cycle < LONGEST + CODE_BITS) check_registers(cycle);
      if (cycle == LONGEST + CODE_BITS - 1)
        $display("scan shift: every register checked after %0d to %0d shifts, %0d wrong", LONGEST, cycle,
                 error_count - errors_before);

      // pulse both clocks
      #(RISE_NS - STROBE_NS);
      clk = 1'b1;
      hclk = 1'b1;
      #(FALL_NS - RISE_NS);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD_NS - FALL_NS);
      if (cycle % 256 == 255) $display("scan shift: %0d of %0d cycles, %0d errors", cycle + 1, CYCLES, error_count);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d on %s, length %0d: %0d bits compared at scan_out, %0d wrong", chain,
               ON_HCLK[chain] ? "hclk" : "clk", LENGTH[chain], compared[chain], mismatched[chain]);
    if (error_count == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
