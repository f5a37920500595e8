// Scan shift through every chain

`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, MAX_LENGTH, chain_length and chain_inversions of the traced chains
  `include "chains.svh"

  localparam int SPAN = 2 * MAX_LENGTH + 64;
  localparam int MIN_COMPARED = 64;

  bit clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][SPAN];
  bit seen [CHAINS][SPAN];

  // Both clocks take the 100 MHz shift clock. No chain mixes domains, so a
  // common edge is safe.
`ifdef TOP
  ewc_top dut (
    .core_clk    (clk),
    .fabric_clk  (clk),
    .core_rst_n  (1'b1),
    .fabric_rst_n(1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  ewc_slice dut (
    .core_clk (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clk = !clk;

  // count the bits of chain c that differ from its input delayed by delay
  function automatic int errors(int c, int delay, bit invert);
    int count = 0;
    for (int t = delay; t < SPAN; t++) begin
      if (seen[c][t] != (pattern[c][t - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failures;
  bit [31:0] state;
  int length;
  bit invert;
  int wrong;
  int measured;
  bit measured_invert;
  int fits;

  initial begin
    failures = 0;
    state = 32'h1234_5678;

    // fill the patterns from a xorshift generator
    for (int t = 0; t < SPAN; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[7];
      end
    end

    // Shift for SPAN cycles. Each output is sampled before the new input is
    // driven, so seen[t] is the chain's output after t rising edges.
    $display("scan: %0d chains, longest %0d, shifting %0d cycles", CHAINS, MAX_LENGTH, SPAN);
    for (int t = 0; t < SPAN; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
    end

    // Judge each chain at its traced length and polarity, then find every
    // length and polarity that its output shows. Exactly one must match.
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_length(c);
      invert = chain_inversions(c) % 2 == 1;
      wrong = errors(c, length, invert);
      measured = -1;
      measured_invert = 0;
      fits = 0;
      for (int delay = 0; delay <= SPAN - MIN_COMPARED; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (errors(c, delay, polarity == 1) == 0) begin
            fits++;
            measured = delay;
            measured_invert = polarity == 1;
          end
        end
      end
      if (wrong == 0 && fits == 1 && measured == length && measured_invert == invert) begin
        $display("scan: chain %0d ok, %0d flops, %0s, %0d bits compared", c, length,
                 invert ? "inverting" : "not inverting", SPAN - length);
      end else begin
        failures++;
        $display("scan: chain %0d wrong, traced %0d flops with %0d inversions, %0d of %0d bits differ, %0d shifts match%0s",
                 c, length, chain_inversions(c), wrong, SPAN - length, fits,
                 fits != 1 ? "" : $sformatf(", %0d %0s", measured, measured_invert ? "inverting" : "not inverting"));
      end
    end
    $display("scan: %0d of %0d chains wrong", failures, CHAINS);
    $display("scan: done");
    $finish;
  end

endmodule
