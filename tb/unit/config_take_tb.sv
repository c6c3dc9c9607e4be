// Configuration take testbench

`timescale 1ns/1ps

module config_take_tb;

  localparam realtime RUN_LIMIT_NS = 10000000.0;

  config_take_run #(.ENGINES (1)) one ();
  config_take_run #(.ENGINES (4)) four ();

  // stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    $display("FAIL config_take_tb: no verdict after %0.0f ns", RUN_LIMIT_NS);
    $fatal(1, "config_take_tb timed out");
  end

  // run both engine counts, or the one that +engines=N names
  initial begin
    int engines;
    int errors;
    string first_error;

    engines = 0;
    void'($value$plusargs("engines=%d", engines));
    if (engines != 0 && engines != 1 && engines != 4) begin
      $display("FAIL config_take_tb: +engines=%0d, the testbench has one and four engines", engines);
      $fatal(1, "config_take_tb has no such engine count");
    end
    if (engines != 4) one.run_all();
    if (engines != 1) four.run_all();

    errors = one.errors + four.errors;
    first_error = (one.errors > 0) ? one.first_error : four.first_error;
    $display("%0.1f ns: %0d points at one engine, %0d at four", $realtime, one.total_points, four.total_points);
    if (errors == 0) begin
      $display("PASS config_take_tb");
      $finish;
    end
    $display("FAIL config_take_tb: %0d errors, first: %s", errors, first_error);
    $fatal(1, "config_take_tb failed");
  end

endmodule
