// Slot store

module ewc_slot_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         fill_valid,
  input  logic [7:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data
);

  logic         fill_valid_q;
  logic [7:0]   fill_row_q;
  logic [255:0] fill_data_q;
  logic         fill_clk;
  logic         read_valid_q;
  logic [7:0]   read_row_q;
  logic         read_clk;
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [255:0] sram_rdata;
  logic         read_fetched;
  logic         read_shown;
  logic         data_load;
  logic         data_clk;

  // fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  ewc_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(test_enable),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_row_q <= fill_row;
    fill_data_q <= fill_data;
  end

  // read input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
    end
  end

  ewc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (rd_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row_q <= rd_row;
  end

  // One port for both. The top never fills and reads one slice in the same
  // cycle, and a fill would win.
  assign sram_ce = fill_valid_q | read_valid_q;
  assign sram_addr = fill_valid_q ? fill_row_q : read_row_q;

  ewc_sram_256x64 u_sram0 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (fill_valid_q),
    .addr (sram_addr),
    .wdata(fill_data_q[63:0]),
    .rdata(sram_rdata[63:0])
  );

  ewc_sram_256x64 u_sram1 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (fill_valid_q),
    .addr (sram_addr),
    .wdata(fill_data_q[127:64]),
    .rdata(sram_rdata[127:64])
  );

  ewc_sram_256x64 u_sram2 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (fill_valid_q),
    .addr (sram_addr),
    .wdata(fill_data_q[191:128]),
    .rdata(sram_rdata[191:128])
  );

  ewc_sram_256x64 u_sram3 (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (fill_valid_q),
    .addr (sram_addr),
    .wdata(fill_data_q[255:192]),
    .rdata(sram_rdata[255:192])
  );

  // track the beat through the macro and the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetched <= 1'b0;
      read_shown <= 1'b0;
    end else begin
      read_fetched <= read_valid_q;
      read_shown <= read_fetched;
    end
  end

  // Clock the read register for a beat and once more to clear it, and
  // throughout reset so that rd_data starts at zero
  assign data_load = read_fetched | read_shown | !rst_n;

  ewc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_load),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= sram_rdata & {256{read_fetched}};
  end

endmodule
