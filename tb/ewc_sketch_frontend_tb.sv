// Sketch front end unit bench

`timescale 1ns/1ps

module ewc_sketch_frontend_tb;
  import ewc_pkg::*;

  localparam int TOKENS = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sk_valid = 1'b0;
  logic [2:0]   sk_layer = '0;
  logic [255:0] sk_data = '0;
  logic         sk_ready;
  logic         gate_valid = 1'b0;
  logic [2:0]   gate_slice = '0;
  logic [5:0]   gate_row = '0;
  logic [255:0] gate_data = '0;
  logic         gate_done;
  logic [7:0]   slice_sk_valid;
  logic         slice_sk_write;
  logic [5:0]   slice_sk_row;
  logic [2:0]   slice_sk_layer;
  logic [255:0] slice_sk_data;
  logic         token_accepted;

  int errors = 0;
  int tokens = 0;
  int writes = 0;
  int tokens_while_held = 0;
  bit write_held = 1'b0;
  bit checking = 1'b0;
  logic [5:0] row_sent = '0;
  logic [5:0] row_seen = '0;

  ewc_sketch_frontend dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .sk_valid       (sk_valid),
    .sk_layer       (sk_layer),
    .sk_data        (sk_data),
    .sk_ready       (sk_ready),
    .accept_enable  (1'b1),
    .gate_valid     (gate_valid),
    .gate_slice     (gate_slice),
    .gate_row       (gate_row),
    .gate_data      (gate_data),
    .gate_done      (gate_done),
    .slice_sk_valid (slice_sk_valid),
    .slice_sk_write (slice_sk_write),
    .slice_sk_row   (slice_sk_row),
    .slice_sk_layer (slice_sk_layer),
    .slice_sk_data  (slice_sk_data),
    .token_accepted (token_accepted)
  );

  always #0.5555 clk = !clk;

  task automatic error(string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
  endtask

  // offer a sketch in every cycle
  always @(posedge clk) begin
    sk_valid <= rst_n;
    sk_layer <= 3'($urandom);
    sk_data <= {8{$urandom}};
  end

  // Gate-row writes as the configuration crossing makes them: the fabric loads the hold
  // registers, and gate_valid follows some cycles later and stays up until gate_done.
  initial begin : writer
    wait (rst_n);
    forever begin
      repeat ($urandom_range(2, 30)) @(posedge clk);
      gate_slice <= 3'($urandom);
      gate_row <= 6'(row_sent + 6'd1 + 6'($urandom_range(0, 61)));
      gate_data <= {8{$urandom}};
      @(posedge clk);
      row_sent = gate_row;
      write_held = 1'b1;
      repeat ($urandom_range(2, 12)) @(posedge clk);
      gate_valid <= 1'b1;
      do @(posedge clk); while (!gate_done);
      gate_valid <= 1'b0;
      write_held = 1'b0;
    end
  end

  // The slice bus row must change only with a gate-row write, and then carry the
  // row that the write named.
  always @(posedge clk) begin
    if (checking) begin
      if (token_accepted) begin
        tokens++;
        if (write_held) tokens_while_held++;
      end
      if (slice_sk_write) begin
        writes++;
        if (slice_sk_row != row_sent) error($sformatf("gate-row write carries row %0d, not %0d", slice_sk_row, row_sent));
      end else if (slice_sk_row !== row_seen) begin
        error($sformatf("slice bus row changed from %0d to %0d without a gate-row write", row_seen, slice_sk_row));
      end
      row_seen = slice_sk_row;
    end
  end

  initial begin : main
    $display("unit: sketch front end, %0d lanes, %0d tokens", LANES, TOKENS);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    row_seen = slice_sk_row;
    checking = 1'b1;
    while (tokens < TOKENS) @(posedge clk);
    $display("unit: %0d tokens, %0d of them while a gate-row write was held, %0d gate-row writes", tokens,
             tokens_while_held, writes);
    if (tokens_while_held < 20) error("too few tokens while a gate-row write was held to judge the row");
    if (writes < 10) error("too few gate-row writes");
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #200000;
    error("watchdog");
    $finish;
  end

endmodule
