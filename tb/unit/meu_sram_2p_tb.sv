// Two-port SRAM wrapper unit testbench
module meu_sram_2p_tb;

  localparam int WORDS = 512;
  localparam int READ_LATENCY = 3;
  localparam int HISTORY = 8;
  localparam int SHOWN_ERRORS = 10;
  localparam int RANDOM_CYCLES = 20000;
  localparam int SHIFT_CYCLES = 64;
  localparam int MAX_CYCLES = 60000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  // reference memory
  logic [31:0] model [WORDS];
  bit          written [WORDS];

  // requests of the last cycles, by cycle modulo HISTORY
  bit          read_request [HISTORY];
  logic [8:0]  read_address [HISTORY];
  bit          read_known [HISTORY];
  logic [31:0] read_expected [HISTORY];
  bit          write_request [HISTORY];
  logic [8:0]  write_address [HISTORY];
  logic [31:0] write_word [HISTORY];

  int          cycle = 0;
  int          reads_requested = 0;
  int          writes_requested = 0;
  int          read_enables = 0;
  int          write_enables = 0;
  int          reads_checked = 0;
  int          edges_checked = 0;
  int          shift_requests = 0;
  int          measured_latency = -1;
  int          errors = 0;
  string       first_error = "";
  bit          shifting = 1'b0;
  int          seed = 1;

  always #4 clk = ~clk;

  meu_sram_2p dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  task automatic report_error(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // check the macro pins against the requests of one cycle
  task automatic check_ports(input int slot);
    logic write_due;
    logic read_due;

    write_due = write_request[slot];
    read_due = read_request[slot];
    edges_checked++;

    // count enabled ports
    if (dut.u_macro.B_MEN === 1'b1 && dut.u_macro.B_WEN === 1'b1) begin
      write_enables++;
    end
    if (dut.u_macro.A_MEN === 1'b1 && dut.u_macro.A_REN === 1'b1) begin
      read_enables++;
    end

    // write port
    if (dut.u_macro.B_MEN !== write_due) begin
      report_error($sformatf("B_MEN is %b at the edge ending cycle %0d, write requested %0b", dut.u_macro.B_MEN,
                             cycle, write_due));
    end
    if (write_due && dut.u_macro.B_WEN !== 1'b1) begin
      report_error($sformatf("B_WEN is %b on a requested write", dut.u_macro.B_WEN));
    end
    if (write_due && dut.u_macro.B_ADDR !== write_address[slot]) begin
      report_error($sformatf("B_ADDR is %0d, write requested to word %0d", dut.u_macro.B_ADDR, write_address[slot]));
    end
    if (write_due && dut.u_macro.B_DIN !== write_word[slot]) begin
      report_error($sformatf("B_DIN is %h, write requested of %h", dut.u_macro.B_DIN, write_word[slot]));
    end
    if (dut.u_macro.B_REN !== 1'b0) begin
      report_error($sformatf("B_REN is %b on the write port", dut.u_macro.B_REN));
    end

    // read port
    if (dut.u_macro.A_MEN !== read_due) begin
      report_error($sformatf("A_MEN is %b at the edge ending cycle %0d, read requested %0b", dut.u_macro.A_MEN,
                             cycle, read_due));
    end
    if (read_due && dut.u_macro.A_REN !== 1'b1) begin
      report_error($sformatf("A_REN is %b on a requested read", dut.u_macro.A_REN));
    end
    if (read_due && dut.u_macro.A_ADDR !== read_address[slot]) begin
      report_error($sformatf("A_ADDR is %0d, read requested of word %0d", dut.u_macro.A_ADDR, read_address[slot]));
    end
    if (dut.u_macro.A_WEN !== 1'b0) begin
      report_error($sformatf("A_WEN is %b on the read port", dut.u_macro.A_WEN));
    end

    // tied pins
    if ({dut.u_macro.A_DLY, dut.u_macro.B_DLY} !== 2'b11
        || {dut.u_macro.A_BIST_EN, dut.u_macro.B_BIST_EN, dut.u_macro.A_BIST_MEN, dut.u_macro.B_BIST_MEN} !== 4'b0000
        || {dut.u_macro.A_BM, dut.u_macro.B_BM} !== {64{1'b1}}) begin
      report_error("delay, BIST or bit mask pins off their tie values");
    end
  endtask

  // Check every rising edge, reading the values of the cycle that it ends.
  // The count moves with a nonblocking assignment so that the driver, woken
  // by the same edge, reads the same cycle number.
  always @(posedge clk) begin : monitor
    int slot;
    int previous;
    int due;

    slot = cycle % HISTORY;
    previous = (cycle + HISTORY - 1) % HISTORY;
    due = (cycle + HISTORY - READ_LATENCY) % HISTORY;

    // check the pins from the first edge after a falling edge
    if (cycle >= 1) begin
      check_ports(previous);
    end

    // check the read data of the request READ_LATENCY cycles back
    if (cycle >= READ_LATENCY && read_request[due] && read_known[due]) begin
      reads_checked++;
      if (rd_data !== read_expected[due]) begin
        report_error($sformatf("read of word %0d from cycle %0d gave %h, expected %h", read_address[due],
                               cycle - READ_LATENCY, rd_data, read_expected[due]));
      end
    end

    // record the requests of the cycle that ends here
    if ($isunknown({rst_n, scan_en, rd_en, wr_en})) begin
      report_error("the bench drives an unknown control input");
    end
    read_request[slot] = rst_n && !scan_en && rd_en;
    read_address[slot] = rd_addr;
    read_known[slot] = written[rd_addr];
    read_expected[slot] = model[rd_addr];
    write_request[slot] = rst_n && !scan_en && wr_en;
    write_address[slot] = wr_addr;
    write_word[slot] = wr_data;
    if (read_request[slot]) begin
      reads_requested++;
    end
    if (write_request[slot]) begin
      writes_requested++;
      model[wr_addr] = wr_data;
      written[wr_addr] = 1'b1;
    end
    if (scan_en && wr_en) begin
      shift_requests++;
    end

    cycle <= cycle + 1;
  end

  // Present one cycle of requests after a rising edge. The bench never reads
  // and writes the same word in one cycle, because the kit's model returns
  // the old word there and the specification leaves it open.
  task automatic drive(input bit read, input logic [8:0] read_word, input bit write, input logic [8:0] write_word_address,
                       input logic [31:0] data);
    if (read && write && read_word == write_word_address) begin
      read_word = read_word + 9'd1;
    end
    @(posedge clk);
    scan_en <= shifting;
    rd_en <= read;
    rd_addr <= read_word;
    wr_en <= write;
    wr_addr <= write_word_address;
    wr_data <= data;
  endtask

  // idle with random addresses and data on the inputs
  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 9'($urandom), 1'b0, 9'($urandom), $urandom);
    end
  endtask

  task automatic progress(input string phase);
    $display("%0.1f ns, cycle %0d: %s, %0d writes and %0d reads requested, %0d reads checked, %0d errors", $realtime,
             cycle, phase, writes_requested, reads_requested, reads_checked, errors);
  endtask

  // Random traffic in stretches of busy, sparse, idle, write-only and
  // read-only cycles, half of the addresses from a small hot set so that
  // reads often follow writes of the same word closely.
  task automatic random_traffic(input int cycles);
    int remaining;
    int length;
    int read_percent;
    int write_percent;
    logic [8:0] hot_base;
    logic [8:0] read_word;
    logic [8:0] write_word_address;

    remaining = cycles;
    while (remaining > 0) begin
      length = 20 + $urandom_range(180);
      hot_base = 9'($urandom);
      case ($urandom_range(4))
        0: begin read_percent = 90; write_percent = 90; end
        1: begin read_percent = 10; write_percent = 10; end
        2: begin read_percent = 0; write_percent = 0; end
        3: begin read_percent = 0; write_percent = 100; end
        default: begin read_percent = 100; write_percent = 0; end
      endcase
      repeat (length) begin
        read_word = $urandom_range(1) ? hot_base + 9'($urandom_range(15)) : 9'($urandom);
        write_word_address = $urandom_range(1) ? hot_base + 9'($urandom_range(15)) : 9'($urandom);
        drive($urandom_range(99) < read_percent, read_word, $urandom_range(99) < write_percent, write_word_address,
              $urandom);
      end
      remaining -= length;
    end
  endtask

  // stop a run that hangs
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    $display("FAIL meu_sram_2p_tb: no verdict after %0d cycles", MAX_CYCLES);
    $fatal(1, "meu_sram_2p_tb timed out");
  end

  initial begin
    int request_cycle;
    string reason;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("meu_sram_2p_tb: seed %0d, read latency %0d cycles", seed, READ_LATENCY);

    // reset with every request low
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    idle(2);
    progress("reset released");

    // fill every word with back-to-back writes
    for (int address = 0; address < WORDS; address++) begin
      drive(1'b0, '0, 1'b1, 9'(address), $urandom);
    end
    drive(1'b0, '0, 1'b1, 9'd1, 32'h1111_1111);
    drive(1'b0, '0, 1'b1, 9'd2, 32'h2222_2222);
    idle(4);
    progress("every word written");

    // Measure the latency once: read word 1 until the output settles, then
    // word 2, and count cycles until word 2 shows.
    drive(1'b1, 9'd1, 1'b0, '0, '0);
    idle(6);
    drive(1'b1, 9'd2, 1'b0, '0, '0);
    request_cycle = cycle + 1;
    for (int count = 0; count < 8; count++) begin
      idle(1);
      if (measured_latency < 0 && rd_data === 32'h2222_2222) begin
        measured_latency = cycle - request_cycle;
      end
    end
    $display("%0.1f ns, cycle %0d: read latency measured at %0d cycles", $realtime, cycle, measured_latency);
    if (measured_latency != READ_LATENCY) begin
      report_error($sformatf("read latency measured at %0d cycles, expected %0d", measured_latency, READ_LATENCY));
    end

    // write one word three times back to back and read it in the next cycle
    drive(1'b0, '0, 1'b1, 9'd100, 32'ha5a5_0001);
    drive(1'b0, '0, 1'b1, 9'd100, 32'ha5a5_0002);
    drive(1'b0, '0, 1'b1, 9'd100, 32'ha5a5_0003);
    drive(1'b1, 9'd100, 1'b0, '0, '0);

    // read and write other words in the same cycles
    drive(1'b1, 9'd100, 1'b1, 9'd101, 32'h5a5a_0101);
    drive(1'b1, 9'd101, 1'b1, 9'd100, 32'h5a5a_0100);
    drive(1'b1, 9'd100, 1'b1, 9'd101, 32'h5a5a_0201);
    drive(1'b1, 9'd101, 1'b0, '0, '0);
    progress("back-to-back writes and reads");

    // idle for a long stretch
    idle(100);
    progress("idle stretch");

    random_traffic(RANDOM_CYCLES);
    idle(4);
    progress("random traffic");

    // Shift with random requests, which must never reach the macro. The
    // cycles next to each edge of scan_en stay idle, so that no request
    // straddles it.
    idle(2);
    shifting = 1'b1;
    repeat (SHIFT_CYCLES - 2) begin
      drive($urandom_range(1), 9'($urandom), $urandom_range(1), 9'($urandom), $urandom);
    end
    idle(2);
    shifting = 1'b0;
    idle(2);
    progress($sformatf("scan shift with %0d write requests", shift_requests));

    // read every word back after the shift
    for (int address = 0; address < WORDS; address++) begin
      drive(1'b1, 9'(address), 1'b0, '0, '0);
    end
    idle(4);
    progress("every word read back");

    random_traffic(RANDOM_CYCLES / 4);

    // drain and compare the counts
    idle(READ_LATENCY + 4);
    #1;
    progress("drained");
    $display("write port enabled at %0d of %0d edges for %0d requested writes", write_enables, edges_checked,
             writes_requested);
    $display("read port enabled at %0d of %0d edges for %0d requested reads", read_enables, edges_checked,
             reads_requested);
    if (write_enables != writes_requested) begin
      report_error($sformatf("write port enabled at %0d edges for %0d requested writes", write_enables,
                             writes_requested));
    end
    if (read_enables != reads_requested) begin
      report_error($sformatf("read port enabled at %0d edges for %0d requested reads", read_enables, reads_requested));
    end

    // fail a check that did not run
    if (edges_checked == 0 || writes_requested == 0 || reads_checked == 0 || measured_latency < 0) begin
      report_error($sformatf("checks did not run: %0d edges, %0d writes, %0d reads checked", edges_checked,
                             writes_requested, reads_checked));
    end

    if (errors == 0) begin
      $display("PASS meu_sram_2p_tb");
      $finish;
    end
    reason = $sformatf("%0d errors, first: %s", errors, first_error);
    $display("FAIL meu_sram_2p_tb: %s", reason);
    $fatal(1, "meu_sram_2p_tb failed");
  end

endmodule
