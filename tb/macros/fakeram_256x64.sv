// Behavioural model of the 256x64 SRAM macro

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [256];

  // write the whole row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
  end

  // read into the output, which holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= rows[addr_in];
    end
  end

endmodule
