// Output formatter
module meu_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic         rec_last,
  output logic [5:0]   fmt_free,

  output logic         mom_valid,
  input  logic         mom_ready,
  output logic [127:0] mom_data,
  output logic         mom_last,

  output logic [31:0]  stat_dwells
);

  logic [128:0] queue [16];
  logic [3:0]   head;
  logic [3:0]   tail;
  logic         queued;
  logic         load;
  logic         take;
  logic [15:0]  entry_clk;
  logic         out_clk;
  logic         sent_last;
  logic         count_clk;
  logic [5:0]   free_up;
  logic [5:0]   free_kept;
  logic [5:0]   free_taken;
  logic [5:0]   free_up_taken;

  // Load the output register on mom_ready straight from the pin, so that a
  // stall neither loses nor repeats a record.
  assign queued = fmt_free != 6'd16;
  assign load = !mom_valid || mom_ready;
  assign take = load && queued;

  // Count the free entries from two registers, fmt_free and free_up one
  // above it, so that mom_ready only selects between finished sums. The
  // north-edge revision leaves this path no room for an adder after the pin.
  assign free_kept = fmt_free - 6'(rec_valid);
  assign free_taken = free_up - 6'(rec_valid);
  assign free_up_taken = free_up + 6'd1 - 6'(rec_valid);

  // write each entry under its own clock gate
  for (genvar i = 0; i < 16; i++) begin : g_entry
    meu_clock_gate u_entry_cg (
      .clk     (clk),
      .en      (rec_valid && (tail == 4'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [128:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {rec_last, rec_data};
    end

    meu_gate_check #(
      .WIDTH (129)
    ) u_entry_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (rec_valid && (tail == 4'(i))),
      .load    (rec_valid && (tail == 4'(i))),
      .d       ({rec_last, rec_data}),
      .q       (word)
    );

    assign queue[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      fmt_free <= 6'd16;
      free_up <= 6'd17;
    end else begin
      if (rec_valid) begin
        tail <= tail + 4'd1;
      end
      if (take) begin
        head <= head + 4'd1;
      end
      fmt_free <= take ? free_taken : free_kept;
      free_up <= take ? free_up_taken : free_taken;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_valid <= 1'b0;
      mom_last <= 1'b0;
    end else if (load) begin
      mom_valid <= queued;
      mom_last <= queued && queue[head][128];
    end
  end

  meu_clock_gate u_out_cg (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mom_data <= queue[head][127:0];
  end

  meu_gate_check #(
    .WIDTH (128)
  ) u_out_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (take),
    .load    (take),
    .d       (queue[head][127:0]),
    .q       (mom_data)
  );

  // Count radials that have left. The count follows a cycle later, to keep
  // mom_ready out of the 32-bit increment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_last <= 1'b0;
    end else begin
      sent_last <= mom_valid && mom_ready && mom_last;
    end
  end

  meu_clock_gate u_count_cg (
    .clk     (clk),
    .en      (sent_last),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_dwells <= 32'd0;
    end else begin
      stat_dwells <= stat_dwells + 32'd1;
    end
  end

  meu_gate_check #(
    .WIDTH (32)
  ) u_count_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (sent_last),
    .load    (sent_last),
    .d       (stat_dwells + 32'd1),
    .q       (stat_dwells)
  );

  free_above: assert property (@(posedge clk) disable iff (!rst_n)
    free_up == fmt_free + 6'd1);

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    rec_valid |-> (fmt_free != 6'd0));

endmodule
