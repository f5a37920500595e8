// Gate-row scorer

module ewc_scorer
  import ewc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic [2:0]         start_layer,
  input  logic [255:0]       start_sketch,
  output logic               gate_read,
  output logic [5:0]         gate_row,
  input  logic [255:0]       gate_data,
  output logic               score_valid,
  output logic [2:0]         score_expert,
  output logic [SCORE_W:0]   score_sum,
  output logic [SCORE_W:0]   score_carry
);

  // Scores stay in carry-save form, modulo 2^(SCORE_W + 1), up to the sorter.
  // The extra bit lets the sorter take a score minus an entry without overflow.
  localparam int SUM_W = SCORE_W + 1;

  // rows left after a number of 3:2 compressor levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // compressor levels down to two rows
  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // carry row of a 3:2 compressor
  function automatic logic [SUM_W-1:0] majority(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b, logic [SUM_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam int COUNT_W = $clog2(TOKEN_CYCLES);
  localparam int ROW_SHIFT = $clog2(ROW_CYCLES);
  localparam int PHASE_W = (ROW_CYCLES > 1) ? ROW_SHIFT : 1;
  localparam logic [COUNT_W-1:0] LAST_READ = COUNT_W'(7 * ROW_CYCLES);
  localparam logic [COUNT_W-1:0] PHASE_MASK = COUNT_W'(ROW_CYCLES - 1);
  localparam logic [PHASE_W-1:0] LAST_PHASE = PHASE_W'(ROW_CYCLES - 1);

  // Split the compressor tree with log2(LANES) + 1 levels in the first stage,
  // which leaves about the same delay on both sides of the partial register
  localparam int PRODUCT_ROWS = 8 * LANES;
  localparam int STAGE1_LEVELS = $clog2(LANES) + 1;
  localparam int PARTIAL_ROWS = rows_after(PRODUCT_ROWS, STAGE1_LEVELS);
  localparam int FEEDBACK_ROWS = (ROW_CYCLES > 1) ? 2 : 1;
  localparam int STAGE2_ROWS = PARTIAL_ROWS + FEEDBACK_ROWS;
  localparam int STAGE2_LEVELS = levels_to_two(STAGE2_ROWS);

  // Baugh-Wooley correction for the 32 products of a row, (2^8 - 2^15) each
  localparam logic [SUM_W-1:0] ROW_CONSTANT = SUM_W'(32 * ((1 << 8) - (1 << 15)));

  logic [COUNT_W-1:0]                    read_count;
  logic [2:0]                            read_layer;
  logic                                  read_due;
  logic                                  fetch_valid;
  logic [2:0]                            fetch_expert;
  logic                                  sketch_load;
  logic                                  sketch_clk;
  logic                                  row_clk;
  logic [ROW_CYCLES-1:0][LANES-1:0][7:0] sketch_data;
  logic [ROW_CYCLES-1:0][LANES-1:0][7:0] row_data;
  logic                                  mult_valid;
  logic [PHASE_W-1:0]                    mult_phase;
  logic [2:0]                            mult_expert;
  logic [LANES-1:0][7:0]                 weight;
  logic [LANES-1:0][7:0]                 sketch;
  logic [PRODUCT_ROWS-1:0][SUM_W-1:0]    product_rows;
  logic                                  partial_clk;
  logic [PARTIAL_ROWS-1:0][SUM_W-1:0]    partial_rows;
  logic                                  partial_valid;
  logic                                  partial_first;
  logic                                  partial_last;
  logic [2:0]                            partial_expert;
  logic [STAGE2_ROWS-1:0][SUM_W-1:0]     accumulate_rows;
  logic                                  sum_clk;
  logic [SUM_W-1:0]                      sum_row;
  logic [SUM_W-1:0]                      carry_row;
  logic                                  sum_done;
  logic [2:0]                            sum_expert;

  // pace the row reads, one every ROW_CYCLES cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (start) begin
      read_count <= COUNT_W'(1);
    end else if (read_count == LAST_READ) begin
      read_count <= '0;
    end else if (read_count != '0) begin
      read_count <= read_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_layer <= start_layer;
    end
  end

  // Read expert 0 straight from the slice input register to save a cycle
  assign read_due = (read_count != '0) && ((read_count & PHASE_MASK) == '0);
  assign gate_read = start | read_due;
  assign gate_row = start ? {start_layer, 3'd0} : {read_layer, 3'(read_count >> ROW_SHIFT)};

  // track the row in the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= gate_read;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_read) begin
      fetch_expert <= gate_row[2:0];
    end
  end

  // Load the sketch one cycle after the token so that the previous token's
  // last phase still multiplies with its own sketch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sketch_load <= 1'b0;
    end else begin
      sketch_load <= start;
    end
  end

  ewc_clock_gate u_sketch_gate (
    .clk        (clk),
    .enable     (sketch_load),
    .test_enable(test_enable),
    .gated_clk  (sketch_clk)
  );

  always_ff @(posedge sketch_clk) begin
    sketch_data <= start_sketch;
  end

  // Register the gate row with no logic after the macro output
  ewc_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (fetch_valid),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= gate_data;
  end

  // step through the phases of each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_phase <= '0;
    end else if (fetch_valid) begin
      mult_valid <= 1'b1;
      mult_phase <= '0;
    end else if (mult_phase == LAST_PHASE) begin
      mult_valid <= 1'b0;
    end else if (mult_valid) begin
      mult_phase <= mult_phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      mult_expert <= fetch_expert;
    end
  end

  // select this phase's bytes
  if (ROW_CYCLES == 1) begin : g_single_phase
    assign weight = row_data[0];
    assign sketch = sketch_data[0];
  end else begin : g_phase_select
    assign weight = row_data[mult_phase];
    assign sketch = sketch_data[mult_phase];
  end

  // form the partial product rows, one per sketch bit and lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar sketch_bit = 0; sketch_bit < 8; sketch_bit++) begin : g_term
      localparam logic [7:0] INVERT = (sketch_bit == 7) ? 8'h7f : 8'h80;
      logic [7:0] terms;
      assign terms = (weight[lane] & {8{sketch[lane][sketch_bit]}}) ^ INVERT;
      assign product_rows[sketch_bit * LANES + lane] = SUM_W'(terms) << sketch_bit;
    end
  end

  // compress the products, first stage
  for (genvar level = 0; level < STAGE1_LEVELS; level++) begin : g_stage1
    localparam int ROWS_IN = rows_after(PRODUCT_ROWS, level);
    localparam int GROUPS = ROWS_IN / 3;
    logic [ROWS_IN-1:0][SUM_W-1:0] rows_in;
    logic [ROWS_IN-GROUPS-1:0][SUM_W-1:0] rows_out;
    if (level == 0) begin : g_products
      assign rows_in = product_rows;
    end else begin : g_previous
      assign rows_in = g_stage1[level - 1].rows_out;
    end
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign rows_out[2 * group] = rows_in[3 * group] ^ rows_in[3 * group + 1] ^ rows_in[3 * group + 2];
      assign rows_out[2 * group + 1] = majority(rows_in[3 * group], rows_in[3 * group + 1], rows_in[3 * group + 2]);
    end
    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign rows_out[row - GROUPS] = rows_in[row];
    end
  end

  ewc_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (mult_valid),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_rows <= g_stage1[STAGE1_LEVELS - 1].rows_out;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= mult_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_valid) begin
      partial_first <= (mult_phase == '0);
      partial_last <= (mult_phase == LAST_PHASE);
      partial_expert <= mult_expert;
    end
  end

  // add the running sum, or the row constant on a row's first phase
  if (ROW_CYCLES == 1) begin : g_no_feedback
    assign accumulate_rows = {ROW_CONSTANT, partial_rows};
  end else begin : g_feedback
    assign accumulate_rows[PARTIAL_ROWS-1:0] = partial_rows;
    assign accumulate_rows[PARTIAL_ROWS] = partial_first ? ROW_CONSTANT : sum_row;
    assign accumulate_rows[PARTIAL_ROWS + 1] = partial_first ? '0 : carry_row;
  end

  // compress to sum and carry, second stage
  for (genvar level = 0; level < STAGE2_LEVELS; level++) begin : g_stage2
    localparam int ROWS_IN = rows_after(STAGE2_ROWS, level);
    localparam int GROUPS = ROWS_IN / 3;
    logic [ROWS_IN-1:0][SUM_W-1:0] rows_in;
    logic [ROWS_IN-GROUPS-1:0][SUM_W-1:0] rows_out;
    if (level == 0) begin : g_accumulate
      assign rows_in = accumulate_rows;
    end else begin : g_previous
      assign rows_in = g_stage2[level - 1].rows_out;
    end
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign rows_out[2 * group] = rows_in[3 * group] ^ rows_in[3 * group + 1] ^ rows_in[3 * group + 2];
      assign rows_out[2 * group + 1] = majority(rows_in[3 * group], rows_in[3 * group + 1], rows_in[3 * group + 2]);
    end
    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign rows_out[row - GROUPS] = rows_in[row];
    end
  end

  ewc_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_row <= g_stage2[STAGE2_LEVELS - 1].rows_out[0];
    carry_row <= g_stage2[STAGE2_LEVELS - 1].rows_out[1];
  end

  // flag the score once the row's last phase is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= partial_valid & partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_expert <= partial_expert;
    end
  end

  assign score_valid = sum_done;
  assign score_expert = sum_expert;
  assign score_sum = sum_row;
  assign score_carry = carry_row;

endmodule
