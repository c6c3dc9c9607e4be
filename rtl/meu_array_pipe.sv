// Macro array pipeline
module meu_array_pipe #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    read_valid,
  input  logic [8:0]              read_gate,
  input  logic [2:0]              read_pulse,

  input  logic                    term_valid,
  input  logic [8:0]              term_gate,
  input  logic [2:0]              term_pulse,
  input  logic                    term_last_pulse,
  input  logic                    term_last_gate,
  input  logic                    term_tag,
  input  logic [1:0]              term_engine,
  input  logic [15:0][23:0]       terms,

  output logic [15:0]             slice_read_valid,
  output logic [15:0][8:0]        slice_read_gate,
  output logic [15:0][2:0]        slice_read_pulse,
  output logic [15:0]             slice_term_valid,
  output logic [15:0][8:0]        slice_term_gate,
  output logic [15:0][2:0]        slice_term_pulse,
  output logic [15:0]             slice_term_last_pulse,
  output logic [15:0][23:0]       slice_term,

  input  logic [15:0][31:0]       slice_fin,
  input  logic [15:0][31:0]       slice_rd_word,

  input  logic                    pk_re,
  input  logic                    pk_rset,
  output logic [95:0]             pk_rdata,

  output logic [ENGINES-1:0]      fin_valid,
  output logic [8:0]              fin_gate,
  output logic                    fin_tag,
  output logic                    fin_last,
  output logic [511:0]            fin_sums
);

  // Slices 0 to 5, 10 and 11 (lags 0 and 1) stand in the middle column and
  // the others in the eastern column, so each column's slices tap their own
  // pipeline stage and the middle column's sums take one more stage east.
  localparam logic [15:0] EAST = 16'b1111_0011_1100_0000;

  logic [2:0]             read_valid_stage;
  logic [2:0][8:0]        read_gate_stage;
  logic [2:0][2:0]        read_pulse_stage;
  logic [2:0]             term_valid_stage;
  logic [2:0][8:0]        term_gate_stage;
  logic [2:0][2:0]        term_pulse_stage;
  logic [2:0]             term_last_pulse_stage;
  logic [2:0]             term_last_gate_stage;
  logic [2:0]             term_tag_stage;
  logic [2:0][1:0]        term_engine_stage;
  logic [15:0][23:0]      terms_west;
  logic [15:0][23:0]      terms_middle;
  logic [15:0][23:0]      terms_east;
  logic [15:0][31:0]      fin_middle;
  logic                   fin_gate_valid;
  logic [1:0]             fin_engine;
  logic [2:0]             park_read;
  logic [2:0]             park_set;
  logic [2:0]             read_load;
  logic [2:0]             read_clk;
  logic [2:0]             term_load;
  logic [2:0]             term_clk;
  logic                   fin_load;
  logic                   fin_clk;
  logic                   park_clk;
  logic [95:0]            park_word;

  // step control through the three columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_stage <= '0;
      term_valid_stage <= '0;
    end else begin
      read_valid_stage <= {read_valid_stage[1:0], read_valid};
      term_valid_stage <= {term_valid_stage[1:0], term_valid};
    end
  end

  // gate each column's stage on the valid of the stage before
  assign read_load = {read_valid_stage[1:0], read_valid};
  assign term_load = {term_valid_stage[1:0], term_valid};

  for (genvar k = 0; k < 3; k++) begin : g_stage
    meu_clock_gate u_read_cg (
      .clk     (clk),
      .en      (read_load[k]),
      .test_en (scan_en),
      .gclk    (read_clk[k])
    );

    meu_clock_gate u_term_cg (
      .clk     (clk),
      .en      (term_load[k]),
      .test_en (scan_en),
      .gclk    (term_clk[k])
    );
  end

  always_ff @(posedge read_clk[0]) begin
    read_gate_stage[0] <= read_gate;
    read_pulse_stage[0] <= read_pulse;
  end

  always_ff @(posedge term_clk[0]) begin
    term_gate_stage[0] <= term_gate;
    term_pulse_stage[0] <= term_pulse;
    term_last_pulse_stage[0] <= term_last_pulse;
    term_last_gate_stage[0] <= term_last_gate;
    term_tag_stage[0] <= term_tag;
    term_engine_stage[0] <= term_engine;
    terms_west <= terms;
  end

  for (genvar k = 1; k < 3; k++) begin : g_control
    always_ff @(posedge read_clk[k]) begin
      read_gate_stage[k] <= read_gate_stage[k - 1];
      read_pulse_stage[k] <= read_pulse_stage[k - 1];
    end

    always_ff @(posedge term_clk[k]) begin
      term_gate_stage[k] <= term_gate_stage[k - 1];
      term_pulse_stage[k] <= term_pulse_stage[k - 1];
      term_last_pulse_stage[k] <= term_last_pulse_stage[k - 1];
      term_last_gate_stage[k] <= term_last_gate_stage[k - 1];
      term_tag_stage[k] <= term_tag_stage[k - 1];
      term_engine_stage[k] <= term_engine_stage[k - 1];
    end
  end

  // step terms through the columns
  always_ff @(posedge term_clk[1]) begin
    terms_middle <= terms_west;
  end

  always_ff @(posedge term_clk[2]) begin
    for (int s = 0; s < 16; s++) begin
      if (EAST[s]) begin
        terms_east[s] <= terms_middle[s];
      end
    end
  end

  // tap each slice at its column
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (EAST[s]) begin
        slice_read_valid[s] = read_valid_stage[2];
        slice_read_gate[s] = read_gate_stage[2];
        slice_read_pulse[s] = read_pulse_stage[2];
        slice_term_valid[s] = term_valid_stage[2];
        slice_term_gate[s] = term_gate_stage[2];
        slice_term_pulse[s] = term_pulse_stage[2];
        slice_term_last_pulse[s] = term_last_pulse_stage[2];
        slice_term[s] = terms_east[s];
      end else begin
        slice_read_valid[s] = read_valid_stage[1];
        slice_read_gate[s] = read_gate_stage[1];
        slice_read_pulse[s] = read_pulse_stage[1];
        slice_term_valid[s] = term_valid_stage[1];
        slice_term_gate[s] = term_gate_stage[1];
        slice_term_pulse[s] = term_pulse_stage[1];
        slice_term_last_pulse[s] = term_last_pulse_stage[1];
        slice_term[s] = terms_middle[s];
      end
    end
  end

  // Carry the middle column's sums east in the cycle after the slices take
  // them, which is the cycle in which the gate's sums are marked valid.
  assign fin_load = term_valid_stage[2] && term_last_pulse_stage[2];

  meu_clock_gate u_fin_cg (
    .clk     (clk),
    .en      (fin_load),
    .test_en (scan_en),
    .gclk    (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!EAST[s]) begin
        fin_middle[s] <= slice_fin[s];
      end
    end
  end

  // gather final sums
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      fin_sums[32 * s +: 32] = EAST[s] ? slice_fin[s] : fin_middle[s];
    end
  end

  // mark the gate that the sums belong to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_gate_valid <= 1'b0;
    end else begin
      fin_gate_valid <= fin_load;
    end
  end

  always_ff @(posedge fin_clk) begin
    fin_gate <= term_gate_stage[2];
    fin_tag <= term_tag_stage[2];
    fin_last <= term_last_gate_stage[2];
    fin_engine <= term_engine_stage[2];
  end

  always_comb begin
    for (int n = 0; n < ENGINES; n++) begin
      fin_valid[n] = fin_gate_valid && (fin_engine == 2'(n));
    end
  end

  // track parking reads to the macros' output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_read <= '0;
    end else begin
      park_read <= {park_read[1:0], pk_re};
    end
  end

  always_ff @(posedge clk) begin
    park_set <= {park_set[1:0], pk_rset};
  end

  // register the parked words one cycle after the macros
  assign park_word = park_set[2] ?
                     {slice_rd_word[12], slice_rd_word[7], slice_rd_word[6]} :
                     {slice_rd_word[14], slice_rd_word[9], slice_rd_word[8]};

  meu_clock_gate u_park_cg (
    .clk     (clk),
    .en      (park_read[2]),
    .test_en (scan_en),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    pk_rdata <= park_word;
  end

  // check the gated banks
  for (genvar k = 0; k < 3; k++) begin : g_check
    logic [11:0] read_d;
    logic [16:0] term_d;

    if (k == 0) begin : g_first
      assign read_d = {read_gate, read_pulse};
      assign term_d = {term_gate, term_pulse, term_last_pulse, term_last_gate,
                       term_tag, term_engine};
    end else begin : g_next
      assign read_d = {read_gate_stage[k - 1], read_pulse_stage[k - 1]};
      assign term_d = {term_gate_stage[k - 1], term_pulse_stage[k - 1],
                       term_last_pulse_stage[k - 1], term_last_gate_stage[k - 1],
                       term_tag_stage[k - 1], term_engine_stage[k - 1]};
    end

    meu_gate_check #(
      .WIDTH (12)
    ) u_read_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (read_load[k]),
      .load    (k == 0 ? read_valid : read_valid_stage[k - 1]),
      .d       (read_d),
      .q       ({read_gate_stage[k], read_pulse_stage[k]})
    );

    meu_gate_check #(
      .WIDTH (17)
    ) u_term_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (scan_en),
      .en      (term_load[k]),
      .load    (k == 0 ? term_valid : term_valid_stage[k - 1]),
      .d       (term_d),
      .q       ({term_gate_stage[k], term_pulse_stage[k], term_last_pulse_stage[k],
                 term_last_gate_stage[k], term_tag_stage[k], term_engine_stage[k]})
    );
  end

  meu_gate_check #(
    .WIDTH (384)
  ) u_west_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (term_load[0]),
    .load    (term_valid),
    .d       (terms),
    .q       (terms_west)
  );

  meu_gate_check #(
    .WIDTH (384)
  ) u_middle_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (term_load[1]),
    .load    (term_valid_stage[0]),
    .d       (terms_west),
    .q       (terms_middle)
  );

  for (genvar s = 0; s < 16; s++) begin : g_slice_check
    if (EAST[s]) begin : g_east
      meu_gate_check #(
        .WIDTH (24)
      ) u_east_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (term_load[2]),
        .load    (term_valid_stage[1]),
        .d       (terms_middle[s]),
        .q       (terms_east[s])
      );
    end else begin : g_middle
      meu_gate_check #(
        .WIDTH (32)
      ) u_fin_middle_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (fin_load),
        .load    (fin_load),
        .d       (slice_fin[s]),
        .q       (fin_middle[s])
      );
    end
  end

  meu_gate_check #(
    .WIDTH (13)
  ) u_fin_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (fin_load),
    .load    (fin_load),
    .d       ({term_gate_stage[2], term_tag_stage[2], term_last_gate_stage[2],
               term_engine_stage[2]}),
    .q       ({fin_gate, fin_tag, fin_last, fin_engine})
  );

  meu_gate_check #(
    .WIDTH (96)
  ) u_park_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .en      (park_read[2]),
    .load    (park_read[2]),
    .d       (park_word),
    .q       (pk_rdata)
  );

endmodule
