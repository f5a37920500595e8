// Behavioural model of the 64x256 SRAM macro

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] rows [64];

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
