// Moment engine unit testbench
module meu_engine_tb;
  import meu_pkg::*;

  localparam int LATENCY = 29;
  localparam int COMMANDS = 20000;
  localparam int LOAD = 1;
  localparam int GATE = 2;
  localparam int WAIT_IDLE = 3;
  localparam int END = 15;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              dc_load = 1'b0;
  logic              dc_tag = 1'b0;
  logic [8:0]        dc_m = '0;
  meu_cfg_t          dc_cfg = '0;
  meu_dconst_t [1:0] dconst;
  logic              fin_valid = 1'b0;
  logic [8:0]        fin_gate = '0;
  logic              fin_tag = 1'b0;
  logic              fin_last = 1'b0;
  logic [511:0]      fin_sums = '0;
  logic              res_valid;
  meu_result_t       res;
  logic [1:0]        eng_busy;
  logic              active;
  logic              gate_open;
  logic              engine_clk;

  logic [1023:0]     commands [COMMANDS];
  string             case_file = "build/engine/cases.hex";
  logic [113:0]      expected [$];
  int                due [$];
  int                cycle = 0;
  int                last_gate_cycle = -100;
  int                errors = 0;
  int                checked = 0;
  int                gated = 0;

  always #5 clk = ~clk;

  // gate the clock as the top does
  always_latch begin
    if (!clk) begin
      gate_open = active;
    end
  end

  assign engine_clk = clk & gate_open;

  meu_dwell_const u_dconst (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .dc_load (dc_load),
    .dc_tag  (dc_tag),
    .dc_m    (dc_m),
    .dc_cfg  (dc_cfg),
    .dconst  (dconst)
  );

  meu_engine dut (
    .clk       (engine_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .fin_valid (fin_valid),
    .fin_gate  (fin_gate),
    .fin_tag   (fin_tag),
    .fin_last  (fin_last),
    .fin_sums  (fin_sums),
    .dconst    (dconst),
    .res_valid (res_valid),
    .res       (res),
    .eng_busy  (eng_busy),
    .active    (active)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check each result against the model and its due cycle
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: result with none expected", cycle);
        errors++;
      end else begin
        if (res !== expected[0] || cycle != due[0]) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d (due %0d): got %h, expected %h", cycle, due[0], res, expected[0]);
          end
          errors++;
        end
        checked++;
        void'(expected.pop_front());
        void'(due.pop_front());
      end
    end
    if (rst_n && !active) begin
      gated++;
    end
  end

  // stop a run that hangs
  initial begin
    #50ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [3:0] kind;
    logic [7:0] gap;

    void'($value$plusargs("cases=%s", case_file));
    $readmemh(case_file, commands);
    $display("reading %s", case_file);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int i = 0; i < COMMANDS; i++) begin
      kind = commands[i][1023:1020];
      gap = commands[i][1019:1012];
      if (kind == END) begin
        break;
      end

      // load the slot, then scramble the inputs that only count in the load cycle
      if (kind == LOAD) begin
        #1;
        dc_load = 1'b1;
        dc_tag = commands[i][1011];
        dc_m = commands[i][1010:1002];
        dc_cfg = commands[i][195:0];
        @(posedge clk);
        #1;
        dc_load = 1'b0;
        dc_tag = ~dc_tag;
        dc_m = 9'($urandom);
        dc_cfg = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        repeat (gap - 1) @(posedge clk);
        $display("cycle %0d: dwell with M = %0d in slot %0d, %0d results checked", cycle, commands[i][1010:1002], commands[i][1011], checked);
      end

      // offer one gate at least 4 cycles after the last
      if (kind == GATE) begin
        while (cycle - last_gate_cycle < 4) begin
          @(posedge clk);
        end
        #1;
        fin_valid = 1'b1;
        fin_tag = commands[i][1011];
        fin_gate = commands[i][1010:1002];
        fin_last = commands[i][1001];
        fin_sums = commands[i][511:0];
        expected.push_back(commands[i][625:512]);
        due.push_back(cycle + LATENCY);
        last_gate_cycle = cycle;
        @(posedge clk);
        #1;
        fin_valid = 1'b0;
        fin_sums = {16{$urandom}};
        repeat (gap - 1) @(posedge clk);
      end

      if (kind == WAIT_IDLE) begin
        while (eng_busy[commands[i][1011]]) begin
          @(posedge clk);
        end
      end
    end

    // drain and check that the engine goes idle
    repeat (LATENCY + 5) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d results missing", expected.size());
      errors++;
    end
    if (active || eng_busy != 2'b00) begin
      $display("ERROR engine still active when idle");
      errors++;
    end
    $display("%0d results checked, clock gated in %0d of %0d cycles", checked, gated, cycle);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
