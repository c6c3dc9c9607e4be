// Macro array pipeline
module meu_array_pipe #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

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

  always_ff @(posedge clk) begin
    read_gate_stage <= {read_gate_stage[1:0], read_gate};
    read_pulse_stage <= {read_pulse_stage[1:0], read_pulse};
    term_gate_stage <= {term_gate_stage[1:0], term_gate};
    term_pulse_stage <= {term_pulse_stage[1:0], term_pulse};
    term_last_pulse_stage <= {term_last_pulse_stage[1:0], term_last_pulse};
    term_last_gate_stage <= {term_last_gate_stage[1:0], term_last_gate};
    term_tag_stage <= {term_tag_stage[1:0], term_tag};
    term_engine_stage <= {term_engine_stage[1:0], term_engine};
  end

  // step terms through the three columns
  always_ff @(posedge clk) begin
    terms_west <= terms;
    terms_middle <= terms_west;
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

  // carry the middle column's sums east
  always_ff @(posedge clk) begin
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
      fin_gate_valid <= term_valid_stage[2] && term_last_pulse_stage[2];
    end
  end

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (park_read[2]) begin
      if (park_set[2]) begin
        pk_rdata <= {slice_rd_word[12], slice_rd_word[7], slice_rd_word[6]};
      end else begin
        pk_rdata <= {slice_rd_word[14], slice_rd_word[9], slice_rd_word[8]};
      end
    end
  end

endmodule
