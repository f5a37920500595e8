// Gate scoring and slot storage slice

module ewc_slice
  import ewc_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         fill_valid,
  input  logic [7:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         sk_valid,
  input  logic         sk_write,
  input  logic [5:0]   sk_row,
  input  logic [2:0]   sk_layer,
  input  logic [255:0] sk_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data,
  output logic         res_valid,
  output logic [83:0]  res_score,
  output logic [11:0]  res_expert
);

  // Edges from the sketch input register taking a token to res_valid:
  // 12, 20 and 36 at 32, 16 and 8 lanes
  localparam int RESULT_LATENCY = TOKEN_CYCLES + 4;

  logic         sk_valid_q;
  logic         sk_write_q;
  logic [5:0]   sk_row_q;
  logic [2:0]   sk_layer_q;
  logic [255:0] sk_data_q;
  logic         sketch_clk;
  logic         token_start;
  logic         gate_write;
  logic         gate_read;
  logic [5:0]   gate_row;
  logic         gate_ce;
  logic [5:0]   gate_addr;
  logic [255:0] gate_data;
  logic         score_valid;
  logic [2:0]   score_expert;
  logic [SCORE_W:0] score_sum;
  logic [SCORE_W:0] score_carry;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Sketch bus input register. A gate write must not follow a token within
  // TOKEN_CYCLES cycles, because the scorer still reads the gate store and
  // copies the sketch from this register one cycle after the token.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sk_valid_q <= 1'b0;
    end else begin
      sk_valid_q <= sk_valid;
    end
  end

  ewc_clock_gate u_sketch_gate (
    .clk        (core_clk),
    .enable     (sk_valid),
    .test_enable(scan_en),
    .gated_clk  (sketch_clk)
  );

  always_ff @(posedge sketch_clk) begin
    sk_write_q <= sk_write;
    sk_row_q <= sk_row;
    sk_layer_q <= sk_layer;
    sk_data_q <= sk_data;
  end

  assign token_start = sk_valid_q & !sk_write_q;
  assign gate_write = sk_valid_q & sk_write_q;

  // gate store, row = layer * 8 + local expert
  assign gate_ce = gate_write | gate_read;
  assign gate_addr = gate_write ? sk_row_q : gate_row;

  ewc_sram_64x256 u_gate_store (
    .clk  (core_clk),
    .ce   (gate_ce),
    .we   (gate_write),
    .addr (gate_addr),
    .wdata(sk_data_q),
    .rdata(gate_data)
  );

  // score the eight experts of the layer
  ewc_scorer u_scorer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .start       (token_start),
    .start_layer (sk_layer_q),
    .start_sketch(sk_data_q),
    .gate_read   (gate_read),
    .gate_row    (gate_row),
    .gate_data   (gate_data),
    .score_valid (score_valid),
    .score_expert(score_expert),
    .score_sum   (score_sum),
    .score_carry (score_carry)
  );

  // keep the best four
  ewc_topk_sorter u_sorter (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .score_valid (score_valid),
    .score_expert(score_expert),
    .score_sum   (score_sum),
    .score_carry (score_carry),
    .res_valid   (res_valid),
    .res_score   (res_score),
    .res_expert  (res_expert)
  );

  // slot rows, row = local slot * 32 + beat
  ewc_slot_store u_slot_store (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .fill_valid (fill_valid),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .rd_valid   (rd_valid),
    .rd_row     (rd_row),
    .rd_data    (rd_data)
  );

endmodule
