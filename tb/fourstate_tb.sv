// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CLK_HALF_NS = 4.0;
  localparam realtime HCLK_HALF_NS = 10.0;
  localparam realtime RESET_NS = 80.0;
  localparam realtime INPUT_NS = 1.0;
  localparam realtime LIMIT_NS = 20000.0;
  localparam int GATES = 16;
  localparam int PULSES = 2;
  localparam int REPORTS = 10;
  localparam logic [31:0] ID_VALUE = 32'h4D455532;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] smp_data = '0;
  logic smp_first_gate = 1'b0;
  logic smp_last_gate = 1'b0;
  logic smp_last_pulse = 1'b0;

  wire mom_valid;
  logic mom_ready = 1'b1;
  wire [127:0] mom_data;
  wire mom_last;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The block is the only slave, so its hreadyout is the bus hready.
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
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start hclk 2 ns ahead of clk, so that the resets can fall after an hclk edge and before the first clk edge.
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(2.0);
    forever begin
      hclk = ~hclk;
      #(HCLK_HALF_NS);
    end
  end

  // Sample the control outputs every nanosecond once both resets are low
  bit checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;

  always #1.0 begin
    if (checking) begin
      sample_count++;
      if ($isunknown({smp_ready, mom_valid, mom_last, hreadyout, hresp, scan_out})) begin
        unknown_count++;
        if (unknown_count <= REPORTS)
          $error("%0.1f ns: unknown control output: smp_ready %b mom_valid %b mom_last %b hreadyout %b hresp %b scan_out %b",
                 $realtime, smp_ready, mom_valid, mom_last, hreadyout, hresp, scan_out);
      end
    end
  end

  // count records and the unknown bits that they carry
  int records = 0;
  int last_records = 0;
  int unknown_data = 0;

  always @(posedge clk) begin
    if (mom_valid === 1'b1 && mom_ready) begin
      records++;
      if (mom_last === 1'b1) last_records++;
      if ($isunknown(mom_data)) unknown_data++;
    end
  end

  // read one register over AHB-Lite
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #(INPUT_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #(INPUT_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    data = hrdata;
    error = hresp;
  endtask

  // offer one sample and wait for its transfer
  task automatic send(input logic [63:0] data, input bit first, input bit last_gate, input bit last_pulse);
    smp_valid = 1'b1;
    smp_data = data;
    smp_first_gate = first;
    smp_last_gate = last_gate;
    smp_last_pulse = last_pulse;
    @(posedge clk);
    while (smp_ready !== 1'b1) @(posedge clk);
    #(INPUT_NS);
    smp_valid = 1'b0;
  endtask

  initial begin : run
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    realtime start;

    // Reset both domains from X for the minimum length. The registers' assertions hold off until then, because
    // they are disabled only by a known reset.
    @(posedge hclk);
    #(INPUT_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("%0.1f ns: rst_n and hresetn low", $realtime);
    #(INPUT_NS);
    checking = 1'b1;
    #(RESET_NS - INPUT_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("%0.1f ns: rst_n and hresetn high", $realtime);

    // wait for the reset values to reach the core
    start = $realtime;
    while (smp_ready !== 1'b1 && $realtime - start < LIMIT_NS) @(posedge clk);
    $display("%0.1f ns: smp_ready %b", $realtime, smp_ready);

    // send one dwell
    @(posedge clk);
    #(INPUT_NS);
    value = 32'h1234_5678;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        value = value * 32'd1664525 + 32'd1013904223;
        send({value, value ^ 32'h5A5A_A5A5}, gate == 0, gate == GATES - 1, gate == 0 && pulse == PULSES - 1);
      end
    end
    $display("%0.1f ns: %0d samples sent", $realtime, PULSES * GATES);

    // take the records
    start = $realtime;
    while (records < GATES && $realtime - start < LIMIT_NS) @(posedge clk);
    $display("%0.1f ns: %0d records, %0d with mom_last, %0d with unknown data bits", $realtime, records, last_records,
             unknown_data);
    if (records != GATES || last_records != 1) $error("expected %0d records, one with mom_last", GATES);

    // read a register and provoke an ERROR response
    bus_read(12'h000, data, error);
    $display("%0.1f ns: ID reads 0x%08x, hresp %b", $realtime, data, error);
    if (data !== ID_VALUE || error !== 1'b0) $error("ID read returned 0x%08x with hresp %b", data, error);
    bus_read(12'h014, data, error);
    $display("%0.1f ns: unmapped read, hresp %b", $realtime, error);
    if (error !== 1'b1) $error("unmapped read got no ERROR response");

    repeat (20) @(posedge hclk);
    $display("%0d samples of the control outputs, %0d unknown", sample_count, unknown_count);
    if (unknown_count == 0) $display("FOURSTATE PASS");
    else $error("FOURSTATE FAIL");
    $finish;
  end

endmodule
