// Sketch link front end

module ewc_sketch_frontend
  import ewc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // sketch link
  input  logic         sk_valid,
  input  logic [2:0]   sk_layer,
  input  logic [255:0] sk_data,
  output logic         sk_ready,
  input  logic         accept_enable,

  // gate-row write
  input  logic         gate_valid,
  input  logic [2:0]   gate_slice,
  input  logic [5:0]   gate_row,
  input  logic [255:0] gate_data,
  output logic         gate_done,

  // slice sketch bus
  output logic [7:0]   slice_sk_valid,
  output logic         slice_sk_write,
  output logic [5:0]   slice_sk_row,
  output logic [2:0]   slice_sk_layer,
  output logic [255:0] slice_sk_data,
  output logic         token_accepted
);

  // Cycles from a token on the slice bus until its gate rows have all been read, with margin.
  localparam int GATE_WAIT = TOKEN_CYCLES + 3;
  localparam logic [5:0] SPACING_LOAD = 6'(TOKEN_CYCLES - 3);
  localparam logic [5:0] GATE_WAIT_LOAD = 6'(GATE_WAIT);

  logic         sk_ready_q;
  logic         sk_valid_q;
  logic         ready_seen_q;
  logic [2:0]   sk_layer_q;
  logic [255:0] sk_data_q;
  logic         input_clk;
  logic         token;
  logic [5:0]   spacing_q;
  logic [5:0]   scoring_q;
  logic         gate_taken_q;
  logic         gate_pending;
  logic         gate_issue;
  logic [7:0]   slice_sk_valid_q;
  logic         slice_sk_write_q;
  logic [5:0]   slice_sk_row_q;
  logic [2:0]   slice_sk_layer_q;
  logic [255:0] slice_sk_data_q;
  logic         slice_bus_clk;
  logic         slice_row_clk;
  logic         gate_done_q;
  logic         token_accepted_q;

  // input registers, no logic ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sk_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      sk_valid_q <= sk_valid;
      ready_seen_q <= sk_ready_q;
    end
  end

  ewc_clock_gate u_clock_gate_input (
    .clk         (clk),
    .enable      (sk_ready_q),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sk_layer_q <= sk_layer;
    sk_data_q <= sk_data;
  end

  assign token = sk_valid_q && ready_seen_q;

  // Hold sk_ready low in the cycle after it was high, because the acceptance is known only
  // one edge later. After an accepted sketch it stays low for TOKEN_CYCLES.
  assign gate_pending = gate_valid && !gate_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sk_ready_q <= 1'b0;
    end else begin
      sk_ready_q <= accept_enable && !gate_pending && !token && !sk_ready_q && spacing_q == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (token || gate_issue) begin
      spacing_q <= SPACING_LOAD;
    end else if (spacing_q != '0) begin
      spacing_q <= spacing_q - 6'd1;
    end
  end

  // gate rows busy in the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoring_q <= '0;
    end else if (token) begin
      scoring_q <= GATE_WAIT_LOAD;
    end else if (scoring_q != '0) begin
      scoring_q <= scoring_q - 6'd1;
    end
  end

  // gate-row write between tokens
  assign gate_issue = gate_pending && !sk_ready_q && !token && scoring_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_taken_q <= 1'b0;
    end else if (gate_issue) begin
      gate_taken_q <= 1'b1;
    end else if (!gate_valid) begin
      gate_taken_q <= 1'b0;
    end
  end

  // slice bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sk_valid_q <= '0;
      slice_sk_write_q <= 1'b0;
      gate_done_q <= 1'b0;
      token_accepted_q <= 1'b0;
    end else begin
      slice_sk_valid_q <= token ? 8'hff : (gate_issue ? 8'(1) << gate_slice : 8'h00);
      slice_sk_write_q <= gate_issue;
      gate_done_q <= gate_issue;
      token_accepted_q <= token;
    end
  end

  ewc_clock_gate u_clock_gate_slice_bus (
    .clk         (clk),
    .enable      (token || gate_issue),
    .test_enable (test_enable),
    .gated_clk   (slice_bus_clk)
  );

  always_ff @(posedge slice_bus_clk) begin
    slice_sk_layer_q <= sk_layer_q;
    slice_sk_data_q <= gate_issue ? gate_data : sk_data_q;
  end

  // Load the row only on a gate-row issue, because gate_row is a fabric-domain
  // hold register that may change while the core accepts a sketch.
  ewc_clock_gate u_clock_gate_slice_row (
    .clk         (clk),
    .enable      (gate_issue),
    .test_enable (test_enable),
    .gated_clk   (slice_row_clk)
  );

  always_ff @(posedge slice_row_clk) begin
    slice_sk_row_q <= gate_row;
  end

  assign sk_ready = sk_ready_q;
  assign gate_done = gate_done_q;
  assign slice_sk_valid = slice_sk_valid_q;
  assign slice_sk_write = slice_sk_write_q;
  assign slice_sk_row = slice_sk_row_q;
  assign slice_sk_layer = slice_sk_layer_q;
  assign slice_sk_data = slice_sk_data_q;
  assign token_accepted = token_accepted_q;

endmodule
