// Unknown outputs after reset

`timescale 1ps / 1ps

module xreset_tb;

  localparam int CORE_HALF = 556;
  localparam int FABRIC_HALF = 1250;
  localparam int RESET_PS = 20000;
  localparam int CORE_SETTLE = 5;
  localparam int FABRIC_SETTLE = 4;
  localparam int CYCLES_AFTER = 120;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [24:0] scan_in;
  wire  [24:0] scan_out;

  logic sk_valid;
  logic [2:0] sk_layer;
  logic [255:0] sk_data;
  wire sk_ready;

  logic req_valid;
  logic [1:0] req_op;
  logic [2:0] req_layer;
  logic [23:0] req_data;
  wire req_stall;

  wire rd_valid;
  wire rd_last;
  wire [255:0] rd_data;

  wire axi_arvalid;
  logic axi_arready;
  wire [3:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  logic axi_rvalid;
  wire axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  ewc_top dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(FABRIC_HALF / 3);
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  // core-side inputs: unknown, or idle with unknown data
  task automatic core_inputs_unknown();
    sk_valid = 1'bx;
    sk_layer = 'x;
    sk_data = 'x;
    req_valid = 1'bx;
    req_op = 'x;
    req_layer = 'x;
    req_data = 'x;
    axi_arready = 1'bx;
    axi_rvalid = 1'bx;
    axi_rid = 'x;
    axi_rdata = 'x;
    axi_rresp = 'x;
    axi_rlast = 1'bx;
  endtask

  task automatic core_inputs_idle();
    core_inputs_unknown();
    sk_valid = 0;
    req_valid = 0;
    axi_rvalid = 0;
  endtask

  // fabric-side inputs
  task automatic fabric_inputs_unknown();
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
  endtask

  task automatic fabric_inputs_idle();
    fabric_inputs_unknown();
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hready = 1;
  endtask

  // Sample each output in the middle of its clock's cycle. Sampling starts once
  // the first reset has passed its synchronizer and an output register, and
  // then never stops.
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown = 0;
  int core_age = 0;
  int fabric_age = 0;
  bit checking = 0;
  string phase = "";

  task automatic report(string name);
    if (unknown < 20) begin
      $display("xreset: %s unknown in %s at %0t ps", name, phase, $time);
    end
    unknown++;
  endtask

  always @(negedge core_clk) begin
    core_age++;
    if (checking && core_age > CORE_SETTLE) begin
      core_samples++;
      if ($isunknown(req_stall)) report("req_stall");
      if ($isunknown(sk_ready)) report("sk_ready");
      if ($isunknown(rd_valid)) report("rd_valid");
      if ($isunknown(rd_last)) report("rd_last");
      if ($isunknown(axi_arvalid)) report("axi_arvalid");
      if ($isunknown(axi_rready)) report("axi_rready");
      if (rd_valid === 1'b0 && rd_data !== '0) report("rd_data (not zero while rd_valid is low)");
`ifndef NETLIST
      if ($isunknown(scan_out[23:0])) report("scan_out[23:0]");
`endif
    end
  end

  always @(negedge fabric_clk) begin
    fabric_age++;
    if (checking && fabric_age > FABRIC_SETTLE) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report("ahb_hresp");
`ifndef NETLIST
      if ($isunknown(scan_out[24])) report("scan_out[24]");
`endif
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // both resets from an unknown state
    phase = "both resets";
    $display("xreset: %s, %0d ns, every input unknown", phase, RESET_PS / 1000);
    scan_in = 'x;
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_inputs_unknown();
    fabric_inputs_unknown();
    core_age = 0;
    fabric_age = 0;
    checking = 1;
    #(RESET_PS);
    core_rst_n = 1;
    fabric_rst_n = 1;
    @(posedge core_clk);
    core_inputs_idle();
    fabric_inputs_idle();
    core_cycles(CYCLES_AFTER);

    // core reset alone
    phase = "core reset";
    $display("xreset: %s, %0d ns, core-side inputs unknown once it has taken effect", phase, RESET_PS / 1000);
    #(CORE_HALF / 2);
    core_rst_n = 0;
    core_cycles(3);
    core_inputs_unknown();
    #(RESET_PS - 3 * 2 * CORE_HALF);
    core_rst_n = 1;
    @(posedge core_clk);
    core_inputs_idle();
    core_cycles(CYCLES_AFTER);

    // fabric reset alone
    phase = "fabric reset";
    $display("xreset: %s, %0d ns, AHB-Lite inputs unknown once it has taken effect", phase, RESET_PS / 1000);
    #(CORE_HALF / 3);
    fabric_rst_n = 0;
    repeat (3) @(posedge fabric_clk);
    fabric_inputs_unknown();
    #(RESET_PS - 3 * 2 * FABRIC_HALF);
    fabric_rst_n = 1;
    @(posedge fabric_clk);
    fabric_inputs_idle();
    core_cycles(CYCLES_AFTER);

    $display("xreset: %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknown);
    $display("xreset: done");
    $finish;
  end

endmodule
