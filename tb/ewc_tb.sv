// Toubkal-EWC top-level testbench

module ewc_tb;

  import ewc_pkg::*;
  import ewc_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DECAY = 12'h008;
  localparam logic [11:0] REG_WEIGHT_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_WEIGHT_BASE_HI = 12'h010;
  localparam logic [11:0] REG_GATE_ROW = 12'h014;
  localparam logic [11:0] REG_GATE_STATUS = 12'h018;
  localparam logic [11:0] REG_GATE_DATA = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_TOKENS = 12'h104;
  localparam logic [11:0] REG_READS = 12'h108;
  localparam logic [11:0] REG_HITS = 12'h10C;
  localparam logic [11:0] REG_DEMAND_FETCHES = 12'h110;
  localparam logic [11:0] REG_PREFETCHES = 12'h114;
  localparam logic [11:0] REG_PREFETCH_DROPS = 12'h118;
  localparam logic [11:0] REG_PREFETCH_REPLACED = 12'h11C;
  localparam logic [11:0] REG_AXI_ERRORS = 12'h120;
  localparam logic [11:0] REG_ORPHAN_BEATS = 12'h124;
  localparam logic [11:0] REG_RESERVED_OPS = 12'h128;
  localparam logic [11:0] REG_PREDICTION = 12'h12C;

  localparam logic [31:0] ID_VALUE = 32'h4557_4331;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_PREDICT = 32'h2;
  localparam int STATUS_READY = 0;
  localparam int STATUS_RESERVED_OP = 1;
  localparam int STATUS_AXI_ERROR = 2;
  localparam int STATUS_ORPHAN_BEAT = 3;

  localparam int OP_READ = 0;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;

  localparam int READ_ANSWER = 0;
  localparam int READ_STALLED = 1;
  localparam int READ_STREAM = 2;

  localparam int OUTCOME_UNKNOWN = -1;
  localparam int OUTCOME_HIT = 0;
  localparam int OUTCOME_STALL = 1;

  // a prediction is certainly ready this many cycles after its sketch
  localparam int PREDICTION_SETTLED = PREFETCH_BOUND + 16;
  // and cannot be ready before its scoring and merge
  localparam int PREDICTION_EARLIEST = TOKEN_CYCLES + 6;
  localparam real RESET_MIN_NS = 20.0;
  // a prediction lands this many cycles after its sketch is accepted (20 at 32 lanes)
  localparam int PREDICTION_LANDS = TOKEN_CYCLES + 12;

  // pins

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  logic sk_valid = 0;
  logic [2:0] sk_layer = '0;
  logic [255:0] sk_data = '0;
  logic sk_ready;

  logic req_valid = 0;
  logic [1:0] req_op = '0;
  logic [2:0] req_layer = '0;
  logic [23:0] req_data = '0;
  logic req_stall;

  logic rd_valid;
  logic rd_last;
  logic [255:0] rd_data;

  logic axi_arvalid;
  logic axi_arready = 0;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [3:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // A single subordinate sits on the bus, so its HREADYOUT is the bus HREADY.
  assign ahb_hready = ahb_hreadyout;

  ewc_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .fabric_clk (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .sk_valid (sk_valid),
    .sk_layer (sk_layer),
    .sk_data (sk_data),
    .sk_ready (sk_ready),
    .req_valid (req_valid),
    .req_op (req_op),
    .req_layer (req_layer),
    .req_data (req_data),
    .req_stall (req_stall),
    .rd_valid (rd_valid),
    .rd_last (rd_last),
    .rd_data (rd_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rid (axi_rid),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp)
  );

  // run control

  string test_name = "workload";
  int errors = 0;
  bit abort_run = 0;
  longint cycle = 0;
  longint fabric_cycle = 0;
  real watchdog_us = 400.0;

  ewc_gate_model gate;
  ewc_directory_model directory;
  ewc_directory_model directory_saved;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] core cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) abort_run = 1;
  endfunction

  function automatic void note(string message);
    $display("[%s] %0.1f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // Deterministic stimulus, so that a run's traffic does not depend on the simulator's seed
  int unsigned stimulus_state = 32'h2545_F491;

  function automatic int unsigned stimulus();
    stimulus_state = stimulus_state ^ (stimulus_state << 13);
    stimulus_state = stimulus_state ^ (stimulus_state >> 17);
    stimulus_state = stimulus_state ^ (stimulus_state << 5);
    return stimulus_state;
  endfunction

  function automatic int stimulus_range(int low, int high);
    return low + int'(stimulus() % 32'(high - low + 1));
  endfunction

  // clocks

  real core_period_ns = 1.111;
  real core_high_ns = 0.555;
  real core_low_ns = 0.556;
  real fabric_phase_ns = 0.0;
  bit clocks_configured = 0;

  initial begin : core_clock
    wait (clocks_configured);
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  initial begin : fabric_clock
    wait (clocks_configured);
    #(fabric_phase_ns);
    forever begin
      #(1.25) fabric_clk = 1;
      #(1.25) fabric_clk = 0;
    end
  end

  // reset tracking

  int core_low_edges = 0;
  int fabric_low_core_edges = 0;
  int core_high_edges = 1000;
  int core_last_low_run = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 1000;
  int fabric_last_low_run = 0;
  bit core_checks = 0;
  bit fabric_checks = 0;
  // fetches wait from a fabric reset until CTRL.ENABLE is written again
  bit fetch_held = 0;

  // The block must show its reset state from two edges after a pin falls to two edges after it rises.
  function automatic bit core_reset_visible();
    if (!core_rst_n) return core_low_edges >= 5;
    return core_high_edges <= 2 && core_last_low_run >= 5;
  endfunction

  function automatic bit fabric_reset_visible();
    if (!fabric_rst_n) return fabric_low_edges >= 5;
    return fabric_high_edges <= 2 && fabric_last_low_run >= 5;
  endfunction

  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int tag;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  int ahb_status [int];
  logic [31:0] ahb_rdata [int];
  int ahb_waits [int];
  int ahb_next_tag = 1;
  bit ahb_address_busy = 0;
  ahb_command_t ahb_address_command;
  bit ahb_data_busy = 0;
  ahb_command_t ahb_data_command;
  int ahb_data_waits = 0;
  bit ahb_error_pending = 0;
  bit ahb_junk = 0;
  bit ahb_live = 0;
  longint ahb_checks_from = 0;

  function automatic void ahb_abandon();
    if (ahb_address_busy) ahb_status[ahb_address_command.tag] = AHB_ABANDONED;
    if (ahb_data_busy) ahb_status[ahb_data_command.tag] = AHB_ABANDONED;
    foreach (ahb_queue[index]) ahb_status[ahb_queue[index].tag] = AHB_ABANDONED;
    ahb_queue.delete();
    ahb_address_busy = 0;
    ahb_data_busy = 0;
    ahb_error_pending = 0;
    ahb_checks_from = fabric_cycle + 4;
  endfunction

  always @(posedge fabric_clk) begin
    // follow the reset pin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      if (fabric_high_edges == 0) fabric_last_low_run = fabric_low_edges;
      fabric_low_edges = 0;
      fabric_high_edges++;
    end

    // check the reset state
    if (fabric_checks && fabric_reset_visible()) begin
      if (!ahb_hreadyout || ahb_hresp) fail("AHB-Lite answers other than ready and OKAY while the fabric domain is in reset");
    end

    if (ahb_live && fabric_cycle >= ahb_checks_from) begin
      // check the two-cycle ERROR response
      if (ahb_error_pending && !(ahb_hresp && ahb_hreadyout)) fail("an ERROR response did not end with HRESP and HREADYOUT high");
      if (!ahb_error_pending && ahb_hresp && ahb_hreadyout) fail("an ERROR response lasted one cycle");
      if (ahb_hresp && !ahb_data_busy) fail("HRESP high with no transfer in its data phase");
      if (!ahb_hreadyout && !ahb_data_busy) fail("HREADYOUT low with no transfer in its data phase");
    end
    if (ahb_live) begin
      ahb_error_pending = ahb_hresp && !ahb_hreadyout;

      // step the pipeline
      if (ahb_hreadyout) begin
        if (ahb_data_busy && !ahb_hresp && fabric_cycle >= ahb_checks_from) check_wait_states();
        if (ahb_data_busy) begin
          ahb_status[ahb_data_command.tag] = ahb_hresp ? AHB_ERROR : AHB_OKAY;
          ahb_rdata[ahb_data_command.tag] = ahb_hrdata;
          ahb_waits[ahb_data_command.tag] = ahb_data_waits;
          if (ahb_data_command.write && ahb_data_command.address == REG_CTRL && ahb_data_command.data[0] && !ahb_hresp) fetch_held = 0;
        end
        ahb_data_busy = ahb_address_busy;
        ahb_data_command = ahb_address_command;
        ahb_data_waits = 0;
        ahb_address_busy = 0;
        if (ahb_queue.size() > 0) begin
          ahb_address_command = ahb_queue.pop_front();
          ahb_address_busy = 1;
        end
      end else if (ahb_data_busy) begin
        ahb_data_waits++;
      end
    end
    fabric_cycle++;
  end

  always @(negedge fabric_clk) begin
    if (ahb_junk) begin
      ahb_hsel <= 1'($urandom);
      ahb_haddr <= 12'($urandom);
      ahb_htrans <= 2'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'($urandom);
      ahb_hwdata <= $urandom;
    end else begin
      ahb_hsel <= ahb_address_busy;
      ahb_htrans <= ahb_address_busy ? 2'b10 : 2'b00;
      ahb_haddr <= ahb_address_command.address;
      ahb_hwrite <= ahb_address_busy && ahb_address_command.write;
      ahb_hsize <= 3'b010;
      if (ahb_data_busy && ahb_data_command.write) ahb_hwdata <= ahb_data_command.data;
    end
  end

  // Fabric-side registers answer at once, GATE_ROW writes behind a busy one aside; core-side reads wait 3 to 7 cycles.
  function automatic void check_wait_states();
    logic [11:0] address;
    address = ahb_data_command.address;
    if (address < 12'h100 && !(ahb_data_command.write && address == REG_GATE_ROW) && ahb_data_waits != 0) begin
      fail($sformatf("access to fabric-side address %h waited %0d cycles", address, ahb_data_waits));
    end
    if (address >= REG_STATUS && address <= REG_PREDICTION && !ahb_data_command.write && (ahb_data_waits < 3 || ahb_data_waits > 7)) begin
      fail($sformatf("read of core-side address %h waited %0d cycles, not 3 to 7", address, ahb_data_waits));
    end
  endfunction

  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] data);
    ahb_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.tag = ahb_next_tag;
    ahb_next_tag++;
    ahb_queue.push_back(command);
    return command.tag;
  endfunction

  task automatic ahb_collect(int tag, output int status, output logic [31:0] data, output int waits);
    int guard;
    guard = 0;
    while (!ahb_status.exists(tag)) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("AHB-Lite transfer %0d did not complete in 400 fabric cycles", tag));
        abort_run = 1;
        status = AHB_ABANDONED;
        data = '0;
        waits = guard;
        return;
      end
    end
    status = ahb_status[tag];
    data = ahb_rdata.exists(tag) ? ahb_rdata[tag] : '0;
    waits = ahb_waits.exists(tag) ? ahb_waits[tag] : 0;
    ahb_status.delete(tag);
    ahb_rdata.delete(tag);
    ahb_waits.delete(tag);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output int status, output logic [31:0] rdata,
                            output int waits);
    int tag;
    tag = ahb_post(write, address, wdata);
    ahb_collect(tag, status, rdata, waits);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    int status;
    logic [31:0] unused;
    int waits;
    ahb_access(1, address, data, status, unused, waits);
    if (status != AHB_OKAY) fail($sformatf("AHB-Lite write of %h to %h answered %0d", data, address, status));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int status;
    int waits;
    ahb_access(0, address, '0, status, data, waits);
    if (status != AHB_OKAY) fail($sformatf("AHB-Lite read of %h answered %0d", address, status));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  task automatic ahb_drain();
    int guard;
    guard = 0;
    while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 2000) begin
        fail("the AHB-Lite master did not drain");
        abort_run = 1;
        return;
      end
    end
  endtask

  // configuration as written

  logic [31:0] config_ctrl = '0;
  logic [31:0] config_decay = '0;
  logic [39:0] config_base = '0;
  logic [39:0] expected_base = '0;
  logic [39:0] alternate_base = '0;
  bit alternate_base_valid = 0;
  // every fetch and every beat must use this base while the check is on
  bit written_base_check = 0;
  logic [39:0] written_base = '0;
  longint written_base_failed = -1;
  logic [31:0] gate_data_shadow [8];

  task automatic write_base(logic [39:0] base);
    ahb_write(REG_WEIGHT_BASE_LO, {base[31:10], 10'b0});
    ahb_write(REG_WEIGHT_BASE_HI, {24'b0, base[39:32]});
    config_base = base;
  endtask

  task automatic write_ctrl(logic [31:0] value);
    ahb_write(REG_CTRL, value);
    config_ctrl = value;
  endtask

  task automatic write_decay(int tokens);
    ahb_write(REG_DECAY, 32'(tokens));
    config_decay = 32'(tokens);
  endtask

  // Wait until the block serves requests, seen as req_stall low.
  task automatic wait_ready(string why);
    int guard;
    int low;
    guard = 0;
    low = 0;
    while (low < 2) begin
      @(posedge core_clk);
      low = req_stall ? 0 : low + 1;
      guard++;
      if (guard > 3000) begin
        fail($sformatf("req_stall stayed high after %s", why));
        abort_run = 1;
        return;
      end
    end
  endtask

  task automatic configure(logic [39:0] base, int decay, logic [31:0] ctrl);
    write_base(base);
    write_decay(decay);
    write_ctrl(ctrl);
    expected_base = base;
    alternate_base_valid = 0;
    if (ctrl[0]) wait_ready("configuration");
  endtask

  // gate rows

  // Plain rows hold +64 (even expert) or -64 (odd expert) at byte expert / 2 and zero elsewhere, so a
  // sketch with a large value of the right sign at that byte selects the expert exactly.
  function automatic row_t plain_row(int expert);
    row_t row;
    row = '0;
    row[8 * (expert / 2) +: 8] = (expert % 2 == 0) ? 8'sd64 : -8'sd64;
    return row;
  endfunction

  // Noisy rows add small weights everywhere, for scoring activity in the workload.
  function automatic row_t noisy_row(int expert);
    row_t row;
    for (int k = 0; k < 32; k++) row[8 * k +: 8] = 8'(stimulus_range(-24, 23));
    row[8 * (expert / 2) +: 8] = (expert % 2 == 0) ? 8'sd100 : -8'sd100;
    return row;
  endfunction

  // Random rows cover the whole INT8 range, extremes included.
  function automatic row_t random_row();
    row_t row;
    int pick;
    for (int k = 0; k < 32; k++) begin
      pick = stimulus_range(0, 15);
      if (pick == 0) row[8 * k +: 8] = 8'h80;
      else if (pick == 1) row[8 * k +: 8] = 8'h7F;
      else row[8 * k +: 8] = 8'(stimulus());
    end
    return row;
  endfunction

  // Sketch that ranks the given experts in order over plain rows: 120, 110, 100, 90 at their bytes.
  function automatic row_t select_sketch(int first, int second, int third, int fourth);
    row_t sketch;
    int chosen [4];
    int magnitude;
    chosen[0] = first;
    chosen[1] = second;
    chosen[2] = third;
    chosen[3] = fourth;
    sketch = '0;
    for (int rank = 0; rank < 4; rank++) begin
      if (chosen[rank] >= 0) begin
        magnitude = 120 - 10 * rank;
        sketch[8 * (chosen[rank] / 2) +: 8] = (chosen[rank] % 2 == 0) ? 8'(magnitude) : 8'(-magnitude);
      end
    end
    return sketch;
  endfunction

  task automatic wait_gate_idle();
    logic [31:0] value;
    int guard;
    guard = 0;
    value = 32'h1;
    while (value[0]) begin
      ahb_read(REG_GATE_STATUS, value);
      guard++;
      if (guard > 100) begin
        fail("GATE_STATUS.BUSY stayed set");
        abort_run = 1;
        return;
      end
    end
  endtask

  // Write only the data words that differ from the registers, then GATE_ROW, and wait for BUSY to clear.
  task automatic gate_write(int slice, int row, row_t data);
    int tags [$];
    int status;
    logic [31:0] unused;
    int waits;
    for (int word = 0; word < 8; word++) begin
      if (gate_data_shadow[word] !== data[32 * word +: 32]) begin
        tags.push_back(ahb_post(1, REG_GATE_DATA + 12'(4 * word), data[32 * word +: 32]));
        gate_data_shadow[word] = data[32 * word +: 32];
      end
    end
    tags.push_back(ahb_post(1, REG_GATE_ROW, {21'b0, 3'(slice), 2'b0, 6'(row)}));
    foreach (tags[index]) begin
      ahb_collect(tags[index], status, unused, waits);
      if (status != AHB_OKAY) fail($sformatf("gate-row write to slice %0d row %0d answered %0d", slice, row, status));
    end
    @(posedge fabric_clk);
    wait_gate_idle();
    gate.write(slice, row, data);
  endtask

  // style: 0 plain, 1 noisy, 2 random
  task automatic load_layer(int layer, int style);
    row_t data;
    note($sformatf("loading the gate rows of layer %0d", layer));
    for (int expert = 0; expert < EXPERTS; expert++) begin
      if (style == 0) data = plain_row(expert);
      else if (style == 1) data = noisy_row(expert);
      else data = random_row();
      gate_write(expert / 8, layer * 8 + expert % 8, data);
      if (abort_run) return;
    end
  endtask

  // sketch source

  typedef struct {
    int layer;
    row_t data;
    longint not_before;
    bit has_alternate;
    logic [23:0] alternate;
  } sketch_t;

  typedef struct {
    longint accepted;
    int layer;
    logic [23:0] experts;
    bit known;
    bit has_alternate;
    logic [23:0] alternate;
    longint first_address;
    bit open;
    bit landed;
    bit needs_fetch;
    logic [63:0] needs;
    logic [63:0] fetched;
    int held_back;
    bit busy;
    longint replaced;
    longint judged_at;
    int held_back_replaced;
    int outstanding_at_accept;
    int predictions_ahead;
    int prefetches_ahead;
  } token_t;

  sketch_t sketch_queue [$];
  token_t tokens [$];
  longint accept_cycles [$];
  bit core_junk = 0;
  bit core_live = 0;
  longint last_accept = -100000;
  int tokens_accepted = 0;
  int decay_count = 0;
  logic [31:0] expected_prediction = '0;
  bit prediction_known = 1;
  bit record_accepts = 0;

  function automatic void push_sketch(int layer, row_t data, longint not_before);
    sketch_t sketch;
    sketch.layer = layer;
    sketch.data = data;
    sketch.not_before = not_before;
    sketch.has_alternate = 0;
    sketch.alternate = '0;
    sketch_queue.push_back(sketch);
  endfunction

  task automatic send_sketch(int layer, row_t data, output longint accepted);
    int earlier;
    int guard;
    earlier = tokens_accepted;
    push_sketch(layer, data, 0);
    guard = 0;
    while (tokens_accepted == earlier) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) begin
        fail("a sketch was not accepted in 2000 cycles");
        abort_run = 1;
        accepted = cycle;
        return;
      end
    end
    accepted = last_accept;
  endtask

  // cluster model

  typedef struct {
    int op;
    int layer;
    int expert;
    int tile;
    logic [23:0] raw;
    bit deliberate;
    bit race;
    longint not_before;
  } request_t;

  typedef struct {
    int key;
    longint request_cycle;
    int phase;
    int first_stall;
    bit hit;
    bit loose;
    bit dying;
    bit race;
    int expect_outcome;
    longint start_cycle;
    longint stall_cycle;
    longint fall_cycle;
    longint last_beat_cycle;
    int beats;
    bit demand_wait;
    int demand_waited;
    int model_slot;
    logic [39:0] content;
    bit zero;
  } read_t;

  request_t request_queue [$];
  read_t reads [$];
  longint last_request_cycle = -100000;
  bit rule_wait_fall = 0;
  longint rule_fall_cycle = -100000;
  bit request_deliberate = 0;
  bit request_race_flag = 0;
  bit request_burst = 0;
  bit previous_burst = 0;
  int reserved_burst = 0;
  bit request_on_pins = 0;
  bit loose_reads = 0;
  bit directory_checks = 0;
  longint last_read_cycle = -100000;
  longint last_fall_cycle = -100000;
  bit last_read_hit = 0;

  // figures and tallies
  int worst_stall = -1;
  int worst_hit = -1;
  int worst_demand_stall = -1;
  int reads_sent = 0;
  int hits_seen = 0;
  int loose_hits = 0;
  int reserved_sent = 0;
  int ignored_requests = 0;
  longint reserved_watch_until = -1;
  bit expect_reserved_status = 0;

  function automatic void push_request(int op, int layer, int expert, int tile, longint not_before, bit race);
    request_t request;
    request.op = op;
    request.layer = layer;
    request.expert = expert;
    request.tile = tile;
    request.raw = {14'(stimulus()), 6'(expert), 4'(tile)};
    request.deliberate = 0;
    request.race = race;
    request.not_before = not_before;
    request_queue.push_back(request);
  endfunction

  function automatic longint earliest_request();
    longint earliest;
    if (rule_wait_fall) return 64'h7FFF_FFFF_FFFF;
    earliest = last_request_cycle + 32;
    if (rule_fall_cycle + 32 > earliest) earliest = rule_fall_cycle + 32;
    return earliest;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_requests_sent();
    int guard;
    guard = 0;
    while (request_queue.size() > 0 || request_on_pins) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail("requests were not sent in 20000 cycles");
        abort_run = 1;
        return;
      end
    end
  endtask

  // Send reserved opcodes in consecutive cycles and wait until the last has been sent.
  task automatic send_reserved_burst(int count);
    int guard;
    reserved_burst = count;
    guard = 0;
    while (reserved_burst > 0 || request_on_pins) begin
      @(posedge core_clk);
      guard++;
      if (guard > count + 2000) begin
        fail($sformatf("%0d of %0d reserved opcodes sent in %0d cycles", count - reserved_burst, count, guard));
        abort_run = 1;
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_reads_done();
    int guard;
    guard = 0;
    while (request_queue.size() > 0 || request_on_pins || reads.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("%0d READs still outstanding after 20000 cycles", reads.size()));
        abort_run = 1;
        return;
      end
    end
  endtask

  // Send one READ and wait for all of its beats; return whether it hit.
  // The victim search may hold a result a few cycles old, so a READ that can miss waits until a slot
  // released by the previous READ is seen as free.
  task automatic read_tile(int layer, int expert, int tile, output bit hit);
    wait_reads_done();
    wait_cycles(16);
    push_request(OP_READ, layer, expert, tile, 0, 0);
    wait_reads_done();
    hit = last_read_hit;
  endtask

  function automatic string outcome_name(bit hit);
    string name;
    name = hit ? "a hit" : "a stall";
    return name;
  endfunction

  task automatic expect_read(int layer, int expert, int tile, bit expect_hit, string why);
    bit hit;
    read_tile(layer, expert, tile, hit);
    if (hit != expect_hit) fail($sformatf("%s: READ of %s gave %s, expected %s", why, key_name(tile_key(layer, expert, tile)),
                                          outcome_name(hit), outcome_name(expect_hit)));
  endtask

  // AXI4 read subordinate model

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int key;
    longint accepted;
    longint ready;
    int beats;
    int error_beat;
    logic [1:0] error_response;
  } burst_t;

  burst_t bursts [$];
  bit axi_junk = 0;
  bit axi_in_order = 1;
  int axi_latency_min = 12;
  int axi_latency_max = 12;
  int axi_arready_percent = 100;
  int axi_gap_percent = 0;
  int axi_error_key = -1;
  int axi_error_beat = 0;
  logic [1:0] axi_error_response = 2'b10;
  int axi_orphans = 0;
  logic [3:0] axi_orphan_id = 4'd9;
  bit axi_withhold_last = 0;
  bit axi_hold_last = 0;

  bit r_present = 0;
  int r_burst_id = -1;
  logic [3:0] r_id_next = '0;
  logic [255:0] r_data_next = '0;
  logic [1:0] r_resp_next = '0;
  logic r_last_next = 0;

  bit ar_held = 0;
  logic [3:0] ar_held_id = '0;
  logic [39:0] ar_held_address = '0;
  int ar_presented = 0;
  int demand_presented = 0;

  // tallies
  int demand_fetches = 0;
  int prefetches = 0;
  int error_bursts = 0;
  int orphan_beats = 0;
  bit expect_error_status = 0;
  bit expect_orphan_status = 0;
  int address_count [int];
  logic [39:0] fill_address [int];
  bit fill_error [int];
  longint fill_cycle [int];
  longint last_activity = 0;
  longint prefetch_done_cycle [$];
  int expected_prefetches [$];
  longint last_beat_cycle [int];
  longint presented_cycle [int];

  // The last beat of a listed tile is accepted no earlier than the cycle given. The tile named in
  // hold_from_sketch_key gets its cycle when the next sketch is accepted, hold_from_sketch_cycles later.
  longint last_beat_hold [int];
  int hold_from_sketch_key = -1;
  int hold_from_sketch_cycles = 0;

  // prefetch latency
  int worst_prefetch = -1;
  int worst_prefetch_saturated = -1;
  int worst_prefetch_free = -1;
  int prefetch_measured = 0;
  int prefetch_misses = 0;
  string worst_miss = "";

  function automatic void axi_reset_model();
    bursts.delete();
    r_present = 0;
    ar_held = 0;
    prefetch_done_cycle.delete();
  endfunction

  function automatic int outstanding_prefetches();
    int total;
    total = 0;
    foreach (bursts[index]) total += int'(bursts[index].id != 0);
    foreach (prefetch_done_cycle[index]) total += int'(cycle - prefetch_done_cycle[index] <= 2);
    return total;
  endfunction

  function automatic bit tile_in_flight(int key);
    foreach (bursts[index]) begin
      if (bursts[index].key == key) return 1;
    end
    if (fill_cycle.exists(key) && cycle - fill_cycle[key] <= 12) return 1;
    return 0;
  endfunction

  // core-side monitor

  function automatic int token_rank(logic [23:0] experts, int expert);
    for (int rank = 0; rank < 4; rank++) begin
      if (ranked_expert(experts, rank) == expert) return rank;
    end
    return -1;
  endfunction

  function automatic bit token_names(token_t token, int expert);
    if (!token.known) return 0;
    if (token_rank(token.experts, expert) >= 0) return 1;
    return token.has_alternate && token_rank(token.alternate, expert) >= 0;
  endfunction

  // first-address measure

  function automatic logic [63:0] expert_mask(logic [23:0] experts);
    logic [63:0] mask;
    mask = '0;
    for (int rank = 0; rank < 4; rank++) mask[ranked_expert(experts, rank)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] named_experts(token_t token);
    if (!token.known) return '0;
    return expert_mask(token.experts) | (token.has_alternate ? expert_mask(token.alternate) : '0);
  endfunction

  function automatic bit burst_in_flight(int key);
    foreach (bursts[index]) begin
      if (bursts[index].key == key) return 1;
    end
    return 0;
  endfunction

  // Experts whose tile 0 surely misses: by the reference model where it runs, else those not fetched
  // since the core reset or whose last fill failed. A tile fetched once may have been evicted since,
  // which the bench cannot see without the model, so it is taken as held.
  function automatic logic [63:0] sure_misses(int layer, logic [23:0] experts);
    logic [63:0] mask;
    int key;
    bit missing;
    mask = '0;
    for (int rank = 0; rank < 4; rank++) begin
      key = tile_key(layer, ranked_expert(experts, rank), 0);
      if (directory_checks) missing = directory.find(key) < 0;
      else missing = !address_count.exists(key) || (fill_error.exists(key) && fill_error[key] && !burst_in_flight(key));
      if (missing) mask[ranked_expert(experts, rank)] = 1'b1;
    end
    return mask;
  endfunction

  // Close the measure of a sketch at end_cycle. Its latency leaves out the cycles in which an address
  // waited for arready. Over the bound it fails the test, unless four prefetches were outstanding or a
  // demand fetch waited in some cycle from the landing of its prediction until its wait reached the
  // bound, since the block then holds queued prefetches back. Such a miss is reported and counts in the
  // figure. A prediction that the block dropped always fails.
  function automatic void close_prediction(int index, longint end_cycle, int held_back, string how, bit dropped = 0);
    token_t token;
    int latency;
    string text;
    token = tokens[index];
    tokens[index].open = 0;
    latency = int'(end_cycle - token.accepted) - held_back;
    prefetch_measured++;
    if (latency > worst_prefetch) worst_prefetch = latency;
    if (token.busy && latency > worst_prefetch_saturated) worst_prefetch_saturated = latency;
    if (!token.busy && latency > worst_prefetch_free) worst_prefetch_free = latency;
    if (latency <= PREFETCH_BOUND && !dropped) return;
    text = $sformatf("sketch of cycle %0d (layer %0d, %s): %0d cycles to %s, bound %0d; %0d prefetches outstanding and %0d predictions with %0d prefetches waiting at its acceptance",
                     token.accepted, token.layer, experts_name(token.experts), latency, how, PREFETCH_BOUND, token.outstanding_at_accept,
                     token.predictions_ahead, token.prefetches_ahead);
    if (dropped) begin
      fail({text, "; the block went quiet without it"});
      return;
    end
    if (!token.busy) begin
      fail({text, "; fewer than four prefetches were outstanding and no demand fetch waited"});
      return;
    end
    prefetch_misses++;
    if (latency == worst_prefetch_saturated) worst_miss = text;
    if (prefetch_misses <= 8) note({"prefetch bound missed behind a busy read channel: ", text});
  endfunction

  // Serve every waiting sketch whose prediction names this tile 0, whichever prediction it issues for.
  function automatic void tile_presented(int key, bit demand);
    logic [63:0] named;
    for (int index = 0; index < tokens.size(); index++) begin
      named = named_experts(tokens[index]);
      if (tokens[index].layer == key_layer(key) && named[key_expert(key)]) begin
        tokens[index].fetched[key_expert(key)] = 1'b1;
        if (tokens[index].open && tokens[index].needs_fetch) begin
          close_prediction(index, cycle, tokens[index].held_back, $sformatf("the %s of %s", demand ? "demand fetch" : "prefetch", key_name(key)));
        end
      end
    end
  endfunction

  function automatic void follow_predictions();
    bit busy;
    int waited;
    logic [63:0] named;
    busy = outstanding_prefetches() >= 4 || (axi_arvalid && axi_arid == 0);
    foreach (reads[index]) busy |= reads[index].demand_wait;
    for (int index = 0; index < tokens.size(); index++) begin
      // A prediction that lands replaces the queued prefetches of its layer, so an older sketch of that
      // layer waits on only for the tiles that it names again.
      if (!tokens[index].landed && cycle >= tokens[index].accepted + PREDICTION_LANDS) begin
        tokens[index].landed = 1;
        named = named_experts(tokens[index]);
        for (int older = 0; older < index; older++) begin
          if (tokens[older].open && tokens[older].replaced < 0 && tokens[older].layer == tokens[index].layer) begin
            tokens[older].needs &= named;
            if (tokens[older].needs == '0) begin
              tokens[older].replaced = cycle;
              tokens[older].judged_at = tokens[index].accepted + PREDICTION_SETTLED;
              tokens[older].held_back_replaced = tokens[older].held_back;
            end
          end
        end
      end
      if (!tokens[index].open) continue;

      // count the wait
      waited = int'(cycle - tokens[index].accepted) - tokens[index].held_back;
      if (busy && tokens[index].landed && waited <= PREFETCH_BOUND) tokens[index].busy = 1;
      if (axi_arvalid && !axi_arready) tokens[index].held_back++;

      // An allocation under way may still present an address until the newer prediction has surely landed.
      if (tokens[index].replaced >= 0 && cycle >= tokens[index].judged_at) begin
        if (tokens[index].needs_fetch) begin
          close_prediction(index, tokens[index].replaced, tokens[index].held_back_replaced, "its replacement, with no address");
        end
        tokens[index].open = 0;
      end
    end
  endfunction

  // Every run ends with the block quiet, so a prediction that still waits then was dropped.
  function automatic void close_waiting_predictions();
    for (int index = 0; index < tokens.size(); index++) begin
      if (tokens[index].open && tokens[index].needs_fetch) begin
        if (tokens[index].replaced >= 0) close_prediction(index, tokens[index].replaced, tokens[index].held_back_replaced, "its replacement, with no address");
        else close_prediction(index, cycle, tokens[index].held_back, "the end of the run, with no address", 1);
      end
      tokens[index].open = 0;
    end
  endfunction

  // Attribute a prefetch address to the newest ready prediction of its layer that names the expert.
  function automatic void prefetch_presented(int key);
    int owner;
    int settled;
    token_t token;
    owner = -1;
    settled = -1;
    for (int index = tokens.size() - 1; index >= 0; index--) begin
      if (tokens[index].layer == key_layer(key) && cycle - tokens[index].accepted >= PREDICTION_EARLIEST) begin
        if (owner < 0 && token_names(tokens[index], key_expert(key))) owner = index;
        if (cycle - tokens[index].accepted >= PREDICTION_SETTLED) begin
          settled = index;
          break;
        end
      end
    end
    if (owner < 0) begin
      fail($sformatf("prefetch of %s, which no recent prediction of its layer names", key_name(key)));
      return;
    end
    if (settled >= 0 && owner < settled) begin
      fail($sformatf("prefetch of %s for a prediction that a newer one of its layer replaced", key_name(key)));
      return;
    end
    token = tokens[owner];
    if (token.has_alternate) begin
      // Two candidate predictions: settle on one once a prefetch names an expert of only one of them.
      if (token_rank(token.experts, key_expert(key)) < 0) begin
        token.experts = token.alternate;
        token.has_alternate = 0;
      end else if (token_rank(token.alternate, key_expert(key)) < 0) begin
        token.has_alternate = 0;
      end
    end
    if (token.first_address < 0) token.first_address = cycle;
    tokens[owner] = token;
    if (token.open) close_prediction(owner, cycle, token.held_back, $sformatf("its prefetch of %s", key_name(key)));

    // A READ whose lookup came before this allocation now waits for this fill.
    foreach (reads[index]) begin
      if (reads[index].key == key && reads[index].demand_wait) reads[index].demand_wait = 0;
    end

    // Demand fetches go ahead of queued prefetches. While fetches are held after a fabric reset, the
    // prefetches allocated before it may still be presented.
    foreach (reads[index]) begin
      if (reads[index].demand_wait && cycle - reads[index].stall_cycle > 8 && !fetch_held) begin
        fail($sformatf("prefetch of %s presented while the demand fetch of %s waited", key_name(key), key_name(reads[index].key)));
      end
    end
  endfunction

  function automatic void address_accepted();
    burst_t burst;
    int key;
    int slot;
    int found;
    key = address_key(expected_base, axi_araddr);
    if (key < 0 && alternate_base_valid) key = address_key(alternate_base, axi_araddr);
    if (key < 0) fail($sformatf("AR address %h is no tile address for the weight base %h", axi_araddr, expected_base));
    if (axi_arid > 4) fail($sformatf("AR ID %0d is outside 0 to 4", axi_arid));
    foreach (bursts[index]) begin
      if (bursts[index].id == axi_arid) fail($sformatf("AR ID %0d reused while its burst is outstanding", axi_arid));
      if (key >= 0 && bursts[index].key == key) fail($sformatf("%s fetched twice while its fill is in flight", key_name(key)));
    end
    if (key >= 0 && fill_cycle.exists(key) && cycle - fill_cycle[key] <= 2) begin
      fail($sformatf("%s fetched again right after its fill ended", key_name(key)));
    end
    if (key >= 0) address_count[key] = address_count.exists(key) ? address_count[key] + 1 : 1;
    last_activity = cycle;

    if (axi_arid == 0) begin
      // match the demand fetch to its missed READ
      demand_fetches++;
      found = 0;
      foreach (reads[index]) begin
        if (!found && reads[index].key == key && (reads[index].phase == READ_STALLED || reads[index].race || reads[index].loose)) begin
          reads[index].demand_wait = 0;
          found = 1;
        end
      end
      if (!found && key >= 0) fail($sformatf("demand fetch of %s with no missed READ waiting for it", key_name(key)));
      for (int index = expected_prefetches.size() - 1; index >= 0; index--) begin
        if (expected_prefetches[index] == key) expected_prefetches.delete(index);
      end
    end else begin
      prefetches++;
      if (key >= 0 && key_tile(key) != 0) fail($sformatf("prefetch of %s, not a tile 0", key_name(key)));
      if (directory_checks && key >= 0) begin
        found = -1;
        foreach (expected_prefetches[index]) begin
          if (found < 0 && expected_prefetches[index] == key) found = index;
        end
        if (found < 0) fail($sformatf("prefetch of %s that the reference model does not expect", key_name(key)));
        else begin
          for (int index = 0; index < found; index++) begin
            if (key_layer(expected_prefetches[index]) == key_layer(key)) begin
              fail($sformatf("prefetch of %s ahead of %s of the same prediction", key_name(key), key_name(expected_prefetches[index])));
            end
          end
          expected_prefetches.delete(found);
        end
      end
    end

    if (directory_checks && key >= 0) begin
      if (directory.find(key) >= 0) fail($sformatf("the reference model already holds %s", key_name(key)));
      slot = directory.allocate(key, axi_arid == 0);
      if (slot < 0) fail($sformatf("the reference model finds no victim for %s", key_name(key)));
    end

    burst.id = axi_arid;
    burst.address = axi_araddr;
    burst.key = key;
    burst.accepted = cycle;
    burst.ready = cycle + longint'(stimulus_range(axi_latency_min, axi_latency_max));
    burst.beats = 0;
    burst.error_beat = -1;
    burst.error_response = 2'b00;
    if (key >= 0 && key == axi_error_key) begin
      burst.error_beat = axi_error_beat;
      burst.error_response = axi_error_response;
      axi_error_key = -1;
    end
    bursts.push_back(burst);
  endfunction

  function automatic void beat_taken();
    burst_t burst;
    int found;
    last_activity = cycle;
    if (r_burst_id < 0) begin
      orphan_beats++;
      expect_orphan_status = 1;
      r_present = 0;
      return;
    end
    found = -1;
    foreach (bursts[index]) begin
      if (found < 0 && int'(bursts[index].id) == r_burst_id) found = index;
    end
    r_present = 0;
    if (found < 0) return;
    burst = bursts[found];
    burst.beats++;
    // withhold the last beat until release_last_beat() names the burst
    if (burst.beats == 31 && axi_hold_last) burst.ready = 64'h7FFF_FFFF_FFFF_FFFF;
    if (burst.beats < 32) begin
      bursts[found] = burst;
      return;
    end
    bursts.delete(found);
    if (burst.id != 0) prefetch_done_cycle.push_back(cycle);
    last_beat_cycle[burst.key] = cycle;
    if (burst.error_beat >= 0) begin
      error_bursts++;
      expect_error_status = 1;
    end
    if (burst.key >= 0) begin
      fill_address[burst.key] = burst.address;
      fill_error[burst.key] = burst.error_beat >= 0;
      fill_cycle[burst.key] = cycle;
      if (directory_checks) directory.fill_done(burst.key, burst.error_beat >= 0);
    end
  endfunction

  function automatic bit last_beat_held(burst_t burst);
    return burst.beats == 31 && last_beat_hold.exists(burst.key) && cycle + 1 < last_beat_hold[burst.key];
  endfunction

  function automatic void choose_beat();
    int candidates [$];
    int pick;
    bit busy_id;
    burst_t burst;
    if (r_present) return;
    if (axi_orphans > 0) begin
      busy_id = 0;
      foreach (bursts[index]) busy_id |= bursts[index].id == axi_orphan_id;
      if (!busy_id && (bursts.size() == 0 || stimulus_range(0, 3) == 0)) begin
        r_present = 1;
        r_burst_id = -1;
        r_id_next = axi_orphan_id;
        r_data_next = {8{stimulus()}};
        r_resp_next = 2'b00;
        r_last_next = 1'(stimulus());
        axi_orphans--;
        return;
      end
    end
    if (axi_gap_percent > 0 && stimulus_range(0, 99) < axi_gap_percent) return;
    foreach (bursts[index]) begin
      if (bursts[index].ready <= cycle && (!axi_in_order || index == 0) && !last_beat_held(bursts[index])
          && !(axi_withhold_last && bursts[index].beats == 31)) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) return;
    pick = candidates[stimulus_range(0, candidates.size() - 1)];
    burst = bursts[pick];
    r_present = 1;
    r_burst_id = int'(burst.id);
    r_id_next = burst.id;
    r_resp_next = burst.beats == burst.error_beat ? burst.error_response : 2'b00;
    r_data_next = burst.beats == burst.error_beat ? {8{stimulus()}} : beat_data(burst.address, burst.beats);
    r_last_next = burst.beats == 31;
  endfunction

  function automatic void monitor_axi();
    bit fresh;
    int key;
    // check the address channel
    if (axi_arvalid) begin
      if (axi_arlen != 8'd31 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
        fail($sformatf("AR with len %0d, size %0d, burst %0d", axi_arlen, axi_arsize, axi_arburst));
      end
      fresh = !ar_held;
      if (ar_held && (axi_arid != ar_held_id || axi_araddr != ar_held_address)) fail("AR address or ID changed before arready");
      if (fresh && written_base_check && address_key(written_base, axi_araddr) < 0) begin
        fail($sformatf("AR address %h (ID %0d) is not formed from the WEIGHT_BASE %h written since the fabric reset", axi_araddr, axi_arid,
                       written_base));
      end
      if (fresh) begin
        ar_presented++;
        demand_presented += int'(axi_arid == 0);
        key = address_key(expected_base, axi_araddr);
        if (key < 0 && alternate_base_valid) key = address_key(alternate_base, axi_araddr);
        if (key >= 0 && axi_arid != 0) prefetch_presented(key);
        if (key >= 0) presented_cycle[key] = cycle;
        if (key >= 0 && key_tile(key) == 0) tile_presented(key, axi_arid == 0);
      end
      if (axi_arready) begin
        address_accepted();
        ar_held = 0;
      end else begin
        ar_held = 1;
        ar_held_id = axi_arid;
        ar_held_address = axi_araddr;
      end
    end else begin
      if (ar_held) fail("axi_arvalid fell before arready");
      ar_held = 0;
    end

    // take the data beat
    if (axi_rvalid && axi_rready) beat_taken();

    // follow the waits for first addresses
    for (int index = prefetch_done_cycle.size() - 1; index >= 0; index--) begin
      if (cycle - prefetch_done_cycle[index] > 2) prefetch_done_cycle.delete(index);
    end
    follow_predictions();

    choose_beat();
  endfunction

  function automatic void monitor_request();
    read_t entry;
    int slot;
    if (!req_valid) return;
    last_activity = cycle;
    if (request_deliberate) begin
      if (!req_stall) fail("a request meant for a stalled cycle went out while req_stall was low");
      ignored_requests++;
      return;
    end

    // check the request rule, under which a reserved opcode may follow another in the next cycle
    assert (!req_stall) else $error("cluster model broke the request rule: request while req_stall is high");
    if (!(request_burst && previous_burst)) begin
      assert (cycle >= last_request_cycle + 32) else $error("cluster model broke the request rule: requests %0d cycles apart", cycle - last_request_cycle);
      assert (!rule_wait_fall && cycle >= rule_fall_cycle + 32) else $error("cluster model broke the request rule: request too soon after a stall fell");
    end
    previous_burst = request_burst;
    last_request_cycle = cycle;

    if (req_op != 2'd0) begin
      reserved_sent++;
      expect_reserved_status = 1;
      reserved_watch_until = cycle + 8;
      return;
    end

    entry.key = tile_key(int'(req_layer), int'(req_data[9:4]), int'(req_data[3:0]));
    entry.request_cycle = cycle;
    entry.phase = READ_ANSWER;
    entry.first_stall = -1;
    entry.hit = 0;
    entry.loose = loose_reads;
    entry.dying = 0;
    entry.race = request_race_flag;
    entry.expect_outcome = OUTCOME_UNKNOWN;
    entry.start_cycle = -1;
    entry.stall_cycle = -1;
    entry.fall_cycle = -1;
    entry.last_beat_cycle = -1;
    entry.beats = 0;
    entry.demand_wait = 0;
    entry.demand_waited = 0;
    entry.model_slot = -1;
    entry.content = '0;
    entry.zero = 0;
    if (directory_checks && !entry.race) begin
      slot = directory.find(entry.key);
      entry.expect_outcome = (slot >= 0 && directory.state[slot] == SLOT_VALID) ? OUTCOME_HIT : OUTCOME_STALL;
      if (entry.expect_outcome == OUTCOME_HIT) begin
        entry.model_slot = slot;
        directory.read_begin(slot);
      end
    end
    reads.push_back(entry);
    reads_sent++;
    last_read_cycle = cycle;
  endfunction

  function automatic void monitor_answers();
    read_t entry;
    longint offset;
    for (int index = 0; index < reads.size(); index++) begin
      entry = reads[index];
      offset = cycle - entry.request_cycle;
      if (entry.dying) continue;
      if (entry.phase == READ_ANSWER) begin
        if (offset >= 1 && offset <= 3 && req_stall && entry.first_stall < 0) entry.first_stall = int'(offset);
        if (offset == 3 && req_stall && entry.request_cycle == last_request_cycle) rule_wait_fall = 1;
        if (offset == 3 && !entry.loose) begin
          if (req_stall) begin
            entry.phase = READ_STALLED;
            entry.stall_cycle = cycle;
            if (entry.first_stall > worst_stall) worst_stall = entry.first_stall;
            if (!entry.race && !tile_in_flight(entry.key)) entry.demand_wait = 1;
            if (entry.expect_outcome == OUTCOME_HIT) fail($sformatf("READ of %s stalled, the reference model holds it valid", key_name(entry.key)));
          end else begin
            entry.phase = READ_STREAM;
            entry.hit = 1;
            entry.start_cycle = entry.request_cycle + 8;
            hits_seen++;
            if (entry.expect_outcome == OUTCOME_STALL) fail($sformatf("READ of %s hit, the reference model expects a stall", key_name(entry.key)));
            if (directory_checks && entry.model_slot < 0) begin
              entry.model_slot = directory.find(entry.key);
              directory.read_begin(entry.model_slot);
            end
          end
        end
      end else if (entry.phase == READ_STREAM && entry.hit && !entry.loose) begin
        if (offset >= 4 && offset <= 8 && req_stall) fail($sformatf("req_stall rose %0d cycles after a READ that hit", offset));
      end else if (entry.phase == READ_STALLED) begin
        if (!req_stall) begin
          entry.phase = READ_STREAM;
          entry.fall_cycle = cycle;
          entry.start_cycle = cycle + 5;
          if (int'(cycle - entry.request_cycle) > worst_demand_stall) worst_demand_stall = int'(cycle - entry.request_cycle);
          last_fall_cycle = cycle;
          if (entry.demand_wait) fail($sformatf("req_stall fell for %s before its demand fetch was issued", key_name(entry.key)));
          entry.demand_wait = 0;
          if (directory_checks) begin
            entry.model_slot = directory.find(entry.key);
            if (entry.model_slot >= 0 && directory.state[entry.model_slot] == SLOT_VALID) directory.read_begin(entry.model_slot);
            else entry.model_slot = -1;
          end
        end else if (entry.demand_wait) begin
          if (!(axi_arvalid && !axi_arready) && !fetch_held) entry.demand_waited++;
          if (entry.demand_waited > 24) begin
            fail($sformatf("no demand fetch for the missed READ of %s", key_name(entry.key)));
            entry.demand_wait = 0;
          end
        end
      end
      reads[index] = entry;
    end

    // The cluster may send again 32 cycles after the first cycle with req_stall low.
    if (rule_wait_fall && !req_stall) begin
      rule_wait_fall = 0;
      rule_fall_cycle = cycle;
    end
    if (cycle <= reserved_watch_until && req_stall && !loose_reads) fail("req_stall rose after a request with a reserved opcode");
  endfunction

  function automatic void monitor_beats();
    read_t entry;
    row_t expected;
    if (!rd_valid) begin
      if (rd_data != '0) fail("rd_data is not zero while rd_valid is low");
      if (rd_last) fail("rd_last is high while rd_valid is low");
      if (reads.size() > 0) begin
        entry = reads[0];
        if (!entry.dying && !entry.loose && entry.phase == READ_STREAM && cycle >= entry.start_cycle + entry.beats) begin
          fail($sformatf("beat %0d of the READ of %s missing in cycle %0d after the request", entry.beats, key_name(entry.key),
                         cycle - entry.request_cycle));
          entry.loose = 1;
          reads[0] = entry;
        end
      end
      return;
    end
    last_activity = cycle;
    if (reads.size() == 0) begin
      fail("a beat with no READ outstanding");
      return;
    end
    entry = reads[0];
    if (!entry.dying && !entry.loose) begin
      if (entry.phase != READ_STREAM) fail($sformatf("a beat for %s while its READ is still stalled", key_name(entry.key)));
      else if (cycle != entry.start_cycle + entry.beats) begin
        fail($sformatf("beat %0d of %s in cycle %0d after the request, expected %0d", entry.beats, key_name(entry.key),
                       cycle - entry.request_cycle, entry.start_cycle + entry.beats - entry.request_cycle));
      end
    end else if (entry.beats > 0 && cycle != entry.last_beat_cycle + 1) begin
      fail($sformatf("beats of %s not in consecutive cycles", key_name(entry.key)));
    end
    if (entry.beats == 0) begin
      if (entry.phase == READ_ANSWER) begin
        // classify a READ of a loose window by its first beat
        entry.hit = cycle == entry.request_cycle + 8;
        loose_hits += int'(entry.hit);
        entry.phase = READ_STREAM;
      end
      if (entry.first_stall < 0 && entry.hit) begin
        if (int'(cycle - entry.request_cycle) > worst_hit) worst_hit = int'(cycle - entry.request_cycle);
      end
      if (fill_address.exists(entry.key)) begin
        entry.content = fill_address[entry.key];
        entry.zero = fill_error[entry.key];
        if (entry.hit && entry.zero) fail($sformatf("READ of %s hit a tile whose fill failed", key_name(entry.key)));
      end else begin
        fail($sformatf("beats for %s, which was never fetched", key_name(entry.key)));
      end
    end
    expected = entry.zero ? '0 : beat_data(entry.content, entry.beats);
    if (written_base_check && !entry.zero && entry.request_cycle != written_base_failed &&
        rd_data !== beat_data(tile_address(written_base, entry.key), entry.beats)) begin
      fail($sformatf("beat %0d of %s does not carry the data at WEIGHT_BASE %h", entry.beats, key_name(entry.key), written_base));
      written_base_failed = entry.request_cycle;
    end
    if (rd_data !== expected) begin
      fail($sformatf("beat %0d of %s carries wrong data (%h..., expected %h...)", entry.beats, key_name(entry.key), rd_data[255:224],
                     expected[255:224]));
    end
    if (rd_last != (entry.beats == 31)) fail($sformatf("rd_last is %0d on beat %0d of %s", rd_last, entry.beats, key_name(entry.key)));
    entry.beats++;
    entry.last_beat_cycle = cycle;
    if (entry.beats == 32) begin
      last_read_hit = entry.hit;
      if (directory_checks) directory.read_end(entry.model_slot);
      void'(reads.pop_front());
    end else begin
      reads[0] = entry;
    end
  endfunction

  function automatic void monitor_sketch();
    sketch_t sketch;
    token_t token;
    logic [63:0] alternate_needs;
    int misses [4];
    int total;
    if (!(sk_valid && sk_ready)) return;
    last_activity = cycle;
    if (sketch_queue.size() == 0) begin
      fail("a sketch was accepted while none was offered");
      return;
    end
    sketch = sketch_queue.pop_front();
    if (cycle - last_accept < TOKEN_CYCLES) fail($sformatf("sketches accepted %0d cycles apart, at most one every %0d", cycle - last_accept, TOKEN_CYCLES));
    last_accept = cycle;
    tokens_accepted++;
    if (record_accepts) accept_cycles.push_back(cycle);

    token.accepted = cycle;
    token.layer = sketch.layer;
    token.known = gate.layer_known(sketch.layer);
    token.experts = token.known ? gate.predict(sketch.data, sketch.layer) : '0;
    token.has_alternate = sketch.has_alternate;
    token.alternate = sketch.alternate;
    token.first_address = -1;
    token.open = 1;
    token.landed = 0;
    token.needs = '0;
    if (token.known) begin
      token.needs = sure_misses(sketch.layer, token.experts);
      // With two candidate predictions a fetch is sure only if both need one.
      if (token.has_alternate) begin
        alternate_needs = sure_misses(sketch.layer, token.alternate);
        token.needs = token.needs != '0 && alternate_needs != '0 ? token.needs | alternate_needs : '0;
      end
    end
    token.needs_fetch = token.needs != '0;
    token.fetched = '0;
    token.held_back = 0;
    token.busy = 0;
    token.replaced = -1;
    token.judged_at = -1;
    token.held_back_replaced = 0;
    token.outstanding_at_accept = outstanding_prefetches();
    token.predictions_ahead = 0;
    token.prefetches_ahead = 0;
    foreach (tokens[index]) begin
      if (tokens[index].open && tokens[index].needs_fetch && tokens[index].replaced < 0) begin
        token.predictions_ahead++;
        token.prefetches_ahead += $countones(tokens[index].needs & ~tokens[index].fetched);
      end
    end
    tokens.push_back(token);
    if (tokens.size() > 64) begin
      if (tokens[0].open && tokens[0].needs_fetch) begin
        if (tokens[0].replaced >= 0) close_prediction(0, tokens[0].replaced, tokens[0].held_back_replaced, "its replacement, with no address");
        else close_prediction(0, cycle, tokens[0].held_back, "64 newer sketches, with no address");
      end
      void'(tokens.pop_front());
    end
    if (hold_from_sketch_key >= 0) begin
      last_beat_hold[hold_from_sketch_key] = cycle + hold_from_sketch_cycles;
      hold_from_sketch_key = -1;
    end
    expected_prediction = prediction_word(sketch.layer, token.experts);
    prediction_known = token.known && !token.has_alternate;

    if (directory_checks) begin
      total = directory.predict(sketch.layer, token.experts, misses);
      for (int rank = 0; rank < total; rank++) expected_prefetches.push_back(misses[rank]);
      if (config_decay != 0) begin
        decay_count++;
        if (decay_count >= int'(config_decay[15:0])) begin
          decay_count = 0;
          directory.halve();
        end
      end
    end
  endfunction

  function automatic void check_core_outputs();
    if (core_reset_visible()) begin
      if (!req_stall) fail("req_stall is low while the core is in reset");
      if (sk_ready) fail("sk_ready is high while the core is in reset");
      if (rd_valid) fail("rd_valid is high while the core is in reset");
      if (axi_arvalid) fail("axi_arvalid is high while the core is in reset");
      if (axi_rready) fail("axi_rready is high while the core is in reset");
    end
    if (axi_arlen != 8'd31 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
      fail($sformatf("AR constants read len %0d, size %0d, burst %0d", axi_arlen, axi_arsize, axi_arburst));
    end
    // A fabric reset leaves the core's configuration copy incomplete.
    if (fabric_low_core_edges >= 5 && (!req_stall || sk_ready)) fail("req_stall low or sk_ready high while the fabric domain is in reset");
  endfunction

  // Take the READs outstanding now as READs of a window in which req_stall may also mean the configuration.
  function automatic void loosen_reads();
    loose_reads = 1;
    for (int index = 0; index < reads.size(); index++) reads[index].loose = 1;
  endfunction

  // Drop READs that a core reset cut off; their late beats are checked while they last.
  function automatic void core_reset_cut();
    for (int index = 0; index < reads.size(); index++) reads[index].dying = 1;
  endfunction

  always @(posedge core_clk) begin
    // follow the reset pin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 5) reads.delete();
    end else begin
      if (core_high_edges == 0) core_last_low_run = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end

    fabric_low_core_edges = fabric_rst_n ? 0 : fabric_low_core_edges + 1;
    if (core_checks) check_core_outputs();
    if (core_live && core_rst_n) begin
      monitor_request();
      monitor_answers();
      monitor_beats();
      monitor_sketch();
    end else if (core_live && reads.size() > 0) begin
      monitor_beats();
    end
    if (core_live && core_rst_n) monitor_axi();
    request_on_pins = 0;
    cycle++;
  end

  // Drive core-side inputs half a cycle after the edge.

  always @(negedge core_clk) begin
    request_t request;
    bit send;
    bit burst;
    // drive requests
    send = 0;
    burst = 0;
    request_deliberate <= 0;
    request_race_flag <= 0;
    request_burst <= 0;
    if (core_junk) begin
      req_valid <= 1'($urandom);
      req_op <= 2'($urandom);
      req_layer <= 3'($urandom);
      req_data <= 24'($urandom);
    end else begin
      if (request_queue.size() > 0 && core_rst_n && core_live) begin
        request = request_queue[0];
        if (request.deliberate) send = cycle >= request.not_before;
        else send = !req_stall && cycle >= earliest_request() && cycle >= request.not_before;
      end
      if (!send && request_queue.size() == 0 && reserved_burst > 0 && core_rst_n && core_live && !req_stall) begin
        burst = previous_burst || cycle >= earliest_request();
      end
      if (send) begin
        void'(request_queue.pop_front());
        request_on_pins = 1;
        req_valid <= 1;
        req_op <= 2'(request.op);
        req_layer <= 3'(request.layer);
        req_data <= request.raw;
        request_deliberate <= request.deliberate;
        request_race_flag <= request.race;
      end else if (burst) begin
        reserved_burst--;
        request_on_pins = 1;
        req_valid <= 1;
        req_op <= 2'(2 + reserved_burst % 2);
        req_layer <= 3'(stimulus());
        req_data <= 24'(stimulus());
        request_burst <= 1;
      end else begin
        req_valid <= 0;
        req_op <= 2'(stimulus());
        req_layer <= 3'(stimulus());
        req_data <= 24'(stimulus());
      end
    end

    // drive sketches
    if (core_junk) begin
      sk_valid <= 1'($urandom);
      sk_layer <= 3'($urandom);
      sk_data <= {8{$urandom}};
    end else if (sketch_queue.size() > 0 && core_rst_n && core_live && cycle >= sketch_queue[0].not_before) begin
      sk_valid <= 1;
      sk_layer <= 3'(sketch_queue[0].layer);
      sk_data <= sketch_queue[0].data;
    end else begin
      sk_valid <= 0;
    end

    // drive the AXI subordinate
    if (axi_junk) begin
      axi_arready <= 1'($urandom);
      axi_rvalid <= 1'($urandom);
      axi_rid <= 4'($urandom);
      axi_rdata <= {8{$urandom}};
      axi_rresp <= 2'($urandom);
      axi_rlast <= 1'($urandom);
    end else if (!core_rst_n) begin
      axi_arready <= 0;
      axi_rvalid <= 0;
    end else begin
      // Hold arready while an orphan beat of the same ID is offered, since the block classes a beat
      // at the edge it takes it and the order of the two handshakes at one edge is not defined.
      axi_arready <= stimulus_range(0, 99) < axi_arready_percent && !(r_present && r_burst_id < 0 && axi_arvalid && axi_arid == r_id_next);
      axi_rvalid <= r_present;
      axi_rid <= r_id_next;
      axi_rdata <= r_data_next;
      axi_rresp <= r_resp_next;
      axi_rlast <= r_last_next;
    end
  end

  // resets

  function automatic void core_reset_falls();
    core_reset_cut();
    axi_reset_model();
    tokens.delete();
    expected_prefetches.delete();
    directory.clear();
    fill_address.delete();
    fill_error.delete();
    fill_cycle.delete();
    address_count.delete();
    demand_fetches = 0;
    prefetches = 0;
    error_bursts = 0;
    orphan_beats = 0;
    tokens_accepted = 0;
    reads_sent = 0;
    hits_seen = 0;
    loose_hits = 0;
    reserved_sent = 0;
    reserved_burst = 0;
    previous_burst = 0;
    decay_count = 0;
    expect_reserved_status = 0;
    expect_error_status = 0;
    expect_orphan_status = 0;
    expected_prediction = '0;
    prediction_known = 1;
    last_accept = -100000;
    last_beat_cycle.delete();
    presented_cycle.delete();
  endfunction

  function automatic void fabric_reset_falls();
    ahb_abandon();
    for (int word = 0; word < 8; word++) gate_data_shadow[word] = '0;
    config_ctrl = '0;
    config_decay = '0;
    config_base = '0;
    fetch_held = 1;
    // Discard the open predictions, as a core reset does, because no fetch is allocated until
    // software enables the block again.
    foreach (tokens[index]) tokens[index].open = 0;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_reset_falls();
  endtask

  task automatic assert_fabric_reset();
    fabric_rst_n = 0;
    fabric_reset_falls();
  endtask

  // Junk stops as the pin rises, so the inputs are idle before the first edge that could take them.
  task automatic release_core_reset();
    core_rst_n = 1;
    if (core_junk) begin
      core_junk = 0;
      req_valid = 0;
      sk_valid = 0;
    end
    if (axi_junk) begin
      axi_junk = 0;
      axi_rvalid = 0;
      axi_arready = 0;
    end
  endtask

  task automatic release_fabric_reset();
    fabric_rst_n = 1;
    if (ahb_junk) begin
      ahb_junk = 0;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
    end
  endtask

  // Both pins low for length_ns at unrelated times. Junk goes on the inputs only once both resets are
  // seen, so that no port that is still live takes it, and stops as each pin rises.
  task automatic reset_pair(real length_ns, bit junk);
    real skew;
    skew = real'($urandom_range(0, 2999)) / 1000.0;
    #(real'($urandom_range(0, 1110)) / 1000.0);
    assert_core_reset();
    #(skew);
    assert_fabric_reset();
    #(8.0);
    core_checks = 1;
    fabric_checks = 1;
    if (junk) begin
      core_junk = 1;
      axi_junk = 1;
      ahb_junk = 1;
    end
    #(length_ns - skew - 8.0);
    release_core_reset();
    #(skew);
    release_fabric_reset();
    repeat (4) @(posedge fabric_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_run(real length_ns);
    core_junk = 1;
    axi_junk = 1;
    ahb_junk = 1;
    repeat (12) @(posedge core_clk);
    reset_pair(length_ns, 1);
    core_live = 1;
    ahb_live = 1;
    note("out of reset");
  endtask

  // common checks

  task automatic wait_quiet(int idle_cycles);
    int guard;
    guard = 0;
    while (sketch_queue.size() > 0 || request_queue.size() > 0 || request_on_pins || reads.size() > 0 || bursts.size() > 0 || r_present ||
           axi_arvalid || cycle - last_activity < idle_cycles || cycle - last_accept < PREDICTION_SETTLED + 8) begin
      @(posedge core_clk);
      guard++;
      if (guard > 40000) begin
        fail($sformatf("the block did not go quiet: %0d sketches, %0d requests, %0d READs, %0d bursts outstanding",
                       sketch_queue.size(), request_queue.size(), reads.size(), bursts.size()));
        abort_run = 1;
        return;
      end
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_read(REG_STATUS, value);
  endtask

  // Compare STATUS with the events since it was last read; its sticky bits clear on the read.
  task automatic check_status(bit ready, string where);
    logic [31:0] value;
    read_status(value);
    if (value[STATUS_READY] != ready) fail($sformatf("%s: STATUS.READY reads %0d", where, value[STATUS_READY]));
    if (value[STATUS_RESERVED_OP] != expect_reserved_status) fail($sformatf("%s: STATUS.RESERVED_OP reads %0d", where, value[STATUS_RESERVED_OP]));
    if (value[STATUS_AXI_ERROR] != expect_error_status) fail($sformatf("%s: STATUS.AXI_ERROR reads %0d", where, value[STATUS_AXI_ERROR]));
    if (value[STATUS_ORPHAN_BEAT] != expect_orphan_status) fail($sformatf("%s: STATUS.ORPHAN_BEAT reads %0d", where, value[STATUS_ORPHAN_BEAT]));
    expect_reserved_status = 0;
    expect_error_status = 0;
    expect_orphan_status = 0;
  endtask

  // replaced: the expected PREFETCH_REPLACED, or -1 when the run cannot know it
  task automatic check_counters(string where, int replaced);
    note($sformatf("checking the counters (%s)", where));
    wait_quiet(40);
    expect_register(REG_TOKENS, 32'(tokens_accepted), '1, {where, ": TOKENS"});
    expect_register(REG_READS, 32'(reads_sent), '1, {where, ": READS"});
    if (!loose_reads) expect_register(REG_HITS, 32'(hits_seen + loose_hits), '1, {where, ": HITS"});
    expect_register(REG_DEMAND_FETCHES, 32'(demand_fetches), '1, {where, ": DEMAND_FETCHES"});
    expect_register(REG_PREFETCHES, 32'(prefetches), '1, {where, ": PREFETCHES"});
    expect_register(REG_PREFETCH_DROPS, 32'h0, '1, {where, ": PREFETCH_DROPS"});
    if (replaced >= 0) expect_register(REG_PREFETCH_REPLACED, 32'(replaced), '1, {where, ": PREFETCH_REPLACED"});
    expect_register(REG_AXI_ERRORS, 32'(error_bursts), '1, {where, ": AXI_ERRORS"});
    expect_register(REG_ORPHAN_BEATS, 32'(orphan_beats), '1, {where, ": ORPHAN_BEATS"});
    expect_register(REG_RESERVED_OPS, 32'(reserved_sent), '1, {where, ": RESERVED_OPS"});
    if (prediction_known) expect_register(REG_PREDICTION, expected_prediction, 32'h07FF_FFFF, {where, ": PREDICTION"});
    if (directory_checks && expected_prefetches.size() > 0) begin
      fail($sformatf("%s: %0d prefetches that the reference model expects never issued, first %s", where, expected_prefetches.size(),
                     key_name(expected_prefetches[0])));
      expected_prefetches.delete();
    end
  endtask

  task automatic check_prediction(string where);
    int guard;
    guard = 0;
    while (cycle - last_accept < PREDICTION_SETTLED + 8) begin
      @(posedge core_clk);
      guard++;
    end
    expect_register(REG_PREDICTION, expected_prediction, 32'h07FF_FFFF, {where, ": PREDICTION"});
  endtask

  // figures

  function automatic void print_figures();
    $display("FIGURE lanes %0d", LANES);
    if (worst_stall >= 0) $display("FIGURE stall_cycles %0d", worst_stall);
    if (worst_hit >= 0) $display("FIGURE hit_cycles %0d", worst_hit);
  endfunction

  // The goal reads prefetch_cycles, the worst of every measured sketch.
  function automatic void print_prefetch_figure();
    close_waiting_predictions();
    note($sformatf("%0d sketches measured to their first address, worst %0d cycles, %0d with the read channel free", prefetch_measured,
                   worst_prefetch, worst_prefetch_free));
    if (prefetch_misses > 0) note($sformatf("%0d sketches missed the prefetch bound behind a busy read channel, the worst: %s", prefetch_misses, worst_miss));
    if (prefetch_measured > 0) $display("FIGURE prefetch_cycles %0d", worst_prefetch);
    if (prefetch_misses > 0) $display("FIGURE prefetch_cycles_saturated %0d", worst_prefetch_saturated);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s]: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // test utilities

  function automatic logic [23:0] pack_experts(int first, int second, int third, int fourth);
    return {6'(fourth), 6'(third), 6'(second), 6'(first)};
  endfunction

  function automatic int fetch_count(int layer, int expert, int tile);
    int key;
    key = tile_key(layer, expert, tile);
    return address_count.exists(key) ? address_count[key] : 0;
  endfunction

  // Newest accepted token of a layer whose experts are known, or -1.
  function automatic int newest_token(int layer);
    for (int index = tokens.size() - 1; index >= 0; index--) begin
      if (tokens[index].layer == layer && tokens[index].known) return index;
    end
    return -1;
  endfunction

  task automatic wait_until_stalled();
    int guard;
    guard = 0;
    while (reads.size() == 0 || reads[reads.size() - 1].phase != READ_STALLED) begin
      @(posedge core_clk);
      guard++;
      if (guard > 400) begin
        fail("the READ did not stall");
        abort_run = 1;
        return;
      end
    end
  endtask

  task automatic wait_prefetch_address(int layer, int expert);
    int guard;
    guard = 0;
    while (!(axi_arvalid && axi_arid != 0 && address_key(expected_base, axi_araddr) == tile_key(layer, expert, 0))) begin
      @(posedge core_clk);
      guard++;
      if (guard > 400) begin
        fail($sformatf("no prefetch address for %s", key_name(tile_key(layer, expert, 0))));
        abort_run = 1;
        return;
      end
    end
  endtask

  function automatic int burst_beats(int key);
    foreach (bursts[index]) begin
      if (bursts[index].key == key) return bursts[index].beats;
    end
    return -1;
  endfunction

  function automatic int burst_id(int key);
    foreach (bursts[index]) begin
      if (bursts[index].key == key) return int'(bursts[index].id);
    end
    return -1;
  endfunction

  task automatic wait_burst_beats(int key, int beats, string name);
    int guard;
    guard = 0;
    while (burst_beats(key) < beats) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%s: %s never reached beat %0d", name, key_name(key), beats));
        abort_run = 1;
        return;
      end
    end
  endtask

  // Wait until the given number of bursts are outstanding, each with only its withheld last beat left.
  task automatic wait_last_beats_held(int count);
    int held;
    int guard;
    guard = 0;
    held = 0;
    while (held != count) begin
      @(posedge core_clk);
      held = 0;
      foreach (bursts[index]) held += int'(bursts[index].beats == 31);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%0d of %0d bursts reached their withheld last beat", held, count));
        abort_run = 1;
        return;
      end
    end
  endtask

  // Offer the withheld last beat of a tile's burst so that it is taken in the given cycle, or in the
  // next free one if another beat is offered then.
  function automatic void release_last_beat(int key, longint taken);
    foreach (bursts[index]) begin
      if (bursts[index].key == key && bursts[index].beats == 31) bursts[index].ready = taken - 1;
    end
  endfunction

  // First-address latency of the newest token, or -1 when it issued none.
  function automatic int newest_prefetch_latency();
    if (tokens.size() == 0 || tokens[tokens.size() - 1].first_address < 0) return -1;
    return int'(tokens[tokens.size() - 1].first_address - tokens[tokens.size() - 1].accepted);
  endfunction

  // sustained workload

  task automatic test_workload();
    localparam int TOKEN_COUNT = 384;
    row_t topic_sketch [2][6];
    int topic_expert [2][6][4];
    int pool [$];
    int position_used [32];
    int expert;
    int layer;
    int topic;
    int newest;
    int pick;
    int tile;
    real per_token;
    int span;

    watchdog_us = 150.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 18;
    axi_latency_max = 30;
    configure(40'h00_4000_0000, 64, CTRL_ENABLE);
    load_layer(0, 1);
    load_layer(1, 1);
    write_ctrl(CTRL_ENABLE | CTRL_PREDICT);
    wait_ready("enabling prediction");

    // build topics of four experts each
    for (layer = 0; layer < 2; layer++) begin
      for (topic = 0; topic < 6; topic++) begin
        for (int position = 0; position < 32; position++) position_used[position] = 0;
        topic_sketch[layer][topic] = '0;
        for (int k = 0; k < 32; k++) topic_sketch[layer][topic][8 * k +: 8] = 8'(stimulus_range(-6, 6));
        for (int rank = 0; rank < 4; rank++) begin
          do expert = stimulus_range(0, 63); while (position_used[expert / 2] != 0);
          position_used[expert / 2] = 1;
          topic_expert[layer][topic][rank] = expert;
          topic_sketch[layer][topic][8 * (expert / 2) +: 8] = (expert % 2 == 0) ? 8'(120 - 10 * rank) : 8'(10 * rank - 120);
          pool.push_back(expert);
        end
      end
    end

    // queue tokens at the full rate
    note($sformatf("workload: %0d tokens over layers 0 and 1 with READs under the request rule", TOKEN_COUNT));
    record_accepts = 1;
    for (int token = 0; token < TOKEN_COUNT; token++) begin
      layer = token % 2;
      pick = stimulus_range(0, 20);
      topic = pick < 6 ? 0 : pick < 11 ? 1 : pick < 15 ? 2 : pick < 18 ? 3 : pick < 20 ? 4 : 5;
      push_sketch(layer, topic_sketch[layer][topic] ^ {8'(stimulus_range(0, 3)), 248'b0} ^ 256'(stimulus_range(0, 3)), 0);
    end

    // read tiles of predicted experts, some mispredicted
    while (sketch_queue.size() > 0 && !abort_run) begin
      if (request_queue.size() == 0) begin
        layer = stimulus_range(0, 1);
        newest = newest_token(layer);
        pick = stimulus_range(0, 99);
        if (newest >= 0 && pick < 80) expert = ranked_expert(tokens[newest].experts, stimulus_range(0, 3));
        else expert = pool[stimulus_range(0, pool.size() - 1)];
        pick = stimulus_range(0, 99);
        tile = pick < 50 ? 0 : pick < 75 ? 1 : pick < 90 ? 2 : 3;
        push_request(OP_READ, layer, expert, tile, 0, 0);
      end
      @(posedge core_clk);
      if (accept_cycles.size() > 0 && accept_cycles.size() % 64 == 0 && cycle == accept_cycles[accept_cycles.size() - 1] + 1) begin
        note($sformatf("%0d tokens accepted, %0d READs, %0d hits", accept_cycles.size(), reads_sent, hits_seen));
      end
    end
    record_accepts = 0;
    wait_reads_done();

    // measure throughput
    span = int'(accept_cycles[accept_cycles.size() - 1] - accept_cycles[0]);
    per_token = real'(span) / real'(accept_cycles.size() - 1);
    note($sformatf("%0d tokens in %0d cycles, %0.2f cycles per token", accept_cycles.size(), span, per_token));
    note($sformatf("%0d READs: %0d hits, %0d demand fetches, %0d prefetches", reads_sent, hits_seen, demand_fetches, prefetches));
    if (hits_seen == 0 || hits_seen == reads_sent || prefetches == 0) fail("the workload did not mix hits, misses and prefetches");
    check_counters("workload", -1);
    print_figures();
    $display("FIGURE cycles_per_token %0.2f", per_token);
    print_prefetch_figure();
  endtask

  // scoring, sorting and merging

  task automatic check_sketch(int layer, row_t sketch, string what);
    longint accepted;
    send_sketch(layer, sketch, accepted);
    check_prediction(what);
  endtask

  // Close rows share one full-range base with offsets of -2 to 2, so that their scores differ only in
  // low and middle bits. Byte 24 + slice is a slice flag, and both slices of a pair get the same offsets.
  task automatic load_close_layer(int layer);
    row_t base;
    row_t row;
    int offset [4][8][24];
    int value;
    note($sformatf("loading close gate rows into layer %0d", layer));
    for (int k = 0; k < 24; k++) base[8 * k +: 8] = 8'(stimulus());
    base[8 * 3 +: 8] = 8'h80;
    base[8 * 17 +: 8] = 8'h7F;
    for (int pair = 0; pair < 4; pair++) begin
      for (int local_expert = 0; local_expert < 8; local_expert++) begin
        for (int k = 0; k < 24; k++) offset[pair][local_expert][k] = stimulus_range(-2, 2);
      end
    end
    for (int expert = 0; expert < EXPERTS; expert++) begin
      row = '0;
      for (int k = 0; k < 24; k++) begin
        value = int'($signed(base[8 * k +: 8])) + offset[expert / 16][expert % 8][k];
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        row[8 * k +: 8] = 8'(value);
      end
      row[8 * (24 + expert / 8) +: 8] = 8'd64;
      gate_write(expert / 8, layer * 8 + expert % 8, row);
      if (abort_run) return;
    end
  endtask

  // Full-range or limited values over the shared bytes, and 127 on the flags of the chosen slices.
  function automatic row_t focus_sketch(int slices, int limit);
    row_t sketch;
    for (int k = 0; k < 24; k++) sketch[8 * k +: 8] = limit >= 128 ? 8'(stimulus()) : 8'(stimulus_range(-limit, limit));
    for (int slice = 0; slice < SLICES; slice++) sketch[8 * (24 + slice) +: 8] = slices[slice] ? 8'd127 : 8'd0;
    return sketch;
  endfunction

  // Every row holds the same 24 bytes in its own order, and byte 24 + slice is a slice flag.
  task automatic load_permuted_layer(int layer);
    row_t base;
    row_t row;
    int order [24];
    int pick;
    int held;
    note($sformatf("loading permuted gate rows into layer %0d", layer));
    for (int k = 0; k < 24; k++) base[8 * k +: 8] = 8'(stimulus());
    for (int expert = 0; expert < EXPERTS; expert++) begin
      for (int k = 0; k < 24; k++) order[k] = k;
      for (int k = 23; k > 0; k--) begin
        pick = stimulus_range(0, k);
        held = order[k];
        order[k] = order[pick];
        order[pick] = held;
      end
      row = '0;
      for (int k = 0; k < 24; k++) row[8 * k +: 8] = base[8 * order[k] +: 8];
      row[8 * (24 + expert / 8) +: 8] = 8'd64;
      gate_write(expert / 8, layer * 8 + expert % 8, row);
      if (abort_run) return;
    end
  endtask

  // Every row holds 24 bytes of alternating sign in lanes 8 to 31, rotated by its expert number, and
  // byte slice is a slice flag.
  task automatic load_rotated_layer(int layer);
    row_t base;
    row_t row;
    int magnitude;
    note($sformatf("loading rotated gate rows into layer %0d", layer));
    for (int k = 0; k < 24; k++) begin
      magnitude = stimulus_range(1, 127);
      base[8 * k +: 8] = k % 2 == 0 ? 8'(magnitude) : 8'(-magnitude);
    end
    for (int expert = 0; expert < EXPERTS; expert++) begin
      row = '0;
      for (int k = 0; k < 24; k++) row[8 * (8 + k) +: 8] = base[8 * ((k + expert) % 24) +: 8];
      row[8 * (expert / 8) +: 8] = 8'd64;
      gate_write(expert / 8, layer * 8 + expert % 8, row);
      if (abort_run) return;
    end
  endtask

  function automatic bit all_from_slice(int slice);
    logic [31:0] word;
    word = expected_prediction;
    for (int rank = 0; rank < 4; rank++) begin
      if (ranked_expert(word[23:0], rank) / 8 != slice) return 0;
    end
    return 1;
  endfunction

  task automatic test_scoring();
    row_t sketch;
    longint accepted;
    int kind;
    int focused;
    int trials;
    int pairs [8];
    int columns [6];
    int lowest;
    logic [7:0] level;

    watchdog_us = 120.0;
    start_run(RESET_MIN_NS);
    configure(40'h00_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(7, 2);
    load_layer(6, 0);

    // score random sketches over random rows
    note("scoring random sketches over random gate rows");
    for (int trial = 0; trial < 36; trial++) begin
      kind = trial % 4;
      for (int k = 0; k < 32; k++) begin
        if (kind == 0) sketch[8 * k +: 8] = 8'(stimulus());
        else if (kind == 1) sketch[8 * k +: 8] = stimulus_range(0, 1) ? 8'h80 : 8'h7F;
        else if (kind == 2) sketch[8 * k +: 8] = stimulus_range(0, 5) == 0 ? 8'(stimulus()) : 8'h00;
        else sketch[8 * k +: 8] = 8'(stimulus_range(-3, 3));
      end
      check_sketch(7, sketch, $sformatf("random sketch %0d", trial));
      if (abort_run) return;
    end
    check_sketch(7, {32{8'h80}}, "all -128");
    check_sketch(7, {32{8'h7F}}, "all 127");

    // rank equal scores
    note("scoring ties");
    check_sketch(6, '0, "all scores zero");
    sketch = '0;
    sketch[8 * 12 +: 8] = 8'd100;
    sketch[8 * 8 +: 8] = 8'd100;
    sketch[8 * 4 +: 8] = 8'd100;
    sketch[8 * 0 +: 8] = 8'd100;
    check_sketch(6, sketch, "ties across four slices");
    sketch = '0;
    sketch[8 * 3 +: 8] = -8'sd100;
    sketch[8 * 1 +: 8] = 8'd100;
    sketch[8 * 0 +: 8] = 8'd100;
    check_sketch(6, sketch, "ties within a slice");
    sketch = '0;
    sketch[8 * 31 +: 8] = -8'sd50;
    sketch[8 * 20 +: 8] = 8'd50;
    sketch[8 * 9 +: 8] = -8'sd50;
    sketch[8 * 2 +: 8] = 8'd50;
    sketch[8 * 17 +: 8] = 8'd50;
    check_sketch(6, sketch, "five equal scores");

    // make each slice in turn hold the winners, with close scores
    load_close_layer(5);
    note("close scores with the winners in one slice");
    focused = 0;
    trials = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int trial = 0; trial < 10; trial++) begin
        check_sketch(5, focus_sketch(1 << slice, trial % 2 == 0 ? 128 : 48), $sformatf("close scores in slice %0d, trial %0d", slice, trial));
        focused += int'(all_from_slice(slice));
        trials++;
        if (abort_run) return;
      end
    end
    note($sformatf("%0d of %0d sketches put all four winners in the chosen slice", focused, trials));

    // tie the two slices of a pair, then slices of different pairs
    note("close scores tied across slices");
    pairs = '{8'h03, 8'h0C, 8'h30, 8'hC0, 8'h60, 8'hA0, 8'h81, 8'hFF};
    foreach (pairs[index]) begin
      for (int trial = 0; trial < 3; trial++) begin
        check_sketch(5, focus_sketch(pairs[index], trial == 1 ? 48 : 128), $sformatf("close scores over slices %02h, trial %0d", pairs[index], trial));
        if (abort_run) return;
      end
    end

    // Rows that hold the same bytes in another order tie under a sketch of equal values, so the
    // lower experts of the flagged slice win only if every lane and bit of the sum is exact.
    load_permuted_layer(4);
    load_permuted_layer(3);
    note("ties between permuted rows");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int trial = 0; trial < 8; trial++) begin
        level = trial < 2 ? 8'h7F : trial < 4 ? 8'h81 : 8'(stimulus());
        sketch = '0;
        for (int k = 0; k < 24; k++) sketch[8 * k +: 8] = level;
        sketch[8 * (24 + slice) +: 8] = 8'd127;
        check_sketch(4 - trial % 2, sketch, $sformatf("permuted rows in slice %0d, trial %0d", slice, trial));
        if (expected_prediction[23:0] != pack_experts(8 * slice, 8 * slice + 1, 8 * slice + 2, 8 * slice + 3)) begin
          fail($sformatf("the reference model ranks %s for permuted rows in slice %0d", experts_name(expected_prediction[23:0]), slice));
        end
        if (abort_run) return;
      end
    end

    // The flags above hold lanes 24 to 31 at 0 or 64. With the flags in lanes 0 to 7 the rotated
    // rows put bytes of both signs side by side on the upper lanes of every scorer too.
    load_rotated_layer(2);
    note("ties between rotated rows, flags in lanes 0 to 7");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int trial = 0; trial < 4; trial++) begin
        level = trial == 0 ? 8'h7F : trial == 1 ? 8'h81 : 8'(stimulus());
        sketch = '0;
        for (int k = 8; k < 32; k++) sketch[8 * k +: 8] = level;
        sketch[8 * slice +: 8] = 8'd127;
        check_sketch(2, sketch, $sformatf("rotated rows in slice %0d, trial %0d", slice, trial));
        if (expected_prediction[23:0] != pack_experts(8 * slice, 8 * slice + 1, 8 * slice + 2, 8 * slice + 3)) begin
          fail($sformatf("the reference model ranks %s for rotated rows in slice %0d", experts_name(expected_prediction[23:0]), slice));
        end
        if (abort_run) return;
      end
    end

    // Flag whole slices in different columns equally, so that every expert of them ties. The merge
    // pairs the two slices of a column first, so the lower experts often stand in the second list
    // of a later merge (slice 1 against 4, 2 against 5, 3 against 6), and must still win.
    note("ties across columns");
    columns = '{8'h12, 8'h24, 8'h48, 8'h5A, 8'h81, 8'h30};
    foreach (columns[index]) begin
      lowest = 0;
      while (!columns[index][lowest]) lowest++;
      for (int trial = 0; trial < 2; trial++) begin
        level = trial == 0 ? 8'h7F : 8'(stimulus());
        sketch = '0;
        for (int k = 0; k < 24; k++) sketch[8 * k +: 8] = level;
        for (int slice = 0; slice < SLICES; slice++) sketch[8 * (24 + slice) +: 8] = columns[index][slice] ? 8'd127 : 8'd0;
        check_sketch(4 - trial, sketch, $sformatf("whole slices %02h tied, trial %0d", columns[index], trial));
        if (expected_prediction[23:0] != pack_experts(8 * lowest, 8 * lowest + 1, 8 * lowest + 2, 8 * lowest + 3)) begin
          fail($sformatf("the reference model ranks %s for slices %02h tied", experts_name(expected_prediction[23:0]), columns[index]));
        end
        if (abort_run) return;
      end
    end

    // send sketches back to back
    note("sixteen sketches back to back");
    for (int trial = 0; trial < 16; trial++) begin
      for (int k = 0; k < 32; k++) sketch[8 * k +: 8] = 8'(stimulus());
      push_sketch(trial % 4 == 3 ? 6 : 7, sketch, 0);
    end
    wait_quiet(40);
    check_prediction("last of sixteen");
    check_counters("scoring", -1);
    print_figures();
    print_prefetch_figure();
  endtask

  // AHB-Lite registers

  task automatic test_ahb();
    int status;
    logic [31:0] value;
    int waits;
    int tag;
    int second;
    longint accepted;
    logic [11:0] counters [11];

    watchdog_us = 160.0;
    start_run(RESET_MIN_NS);
    counters = '{REG_STATUS, REG_TOKENS, REG_READS, REG_HITS, REG_DEMAND_FETCHES, REG_PREFETCHES, REG_PREFETCH_DROPS,
                 REG_PREFETCH_REPLACED, REG_AXI_ERRORS, REG_ORPHAN_BEATS, REG_RESERVED_OPS};

    // check reset values
    note("register reset values");
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, 32'h0, '1, "CTRL");
    expect_register(REG_DECAY, 32'h0, '1, "DECAY");
    expect_register(REG_WEIGHT_BASE_LO, 32'h0, '1, "WEIGHT_BASE_LO");
    expect_register(REG_WEIGHT_BASE_HI, 32'h0, '1, "WEIGHT_BASE_HI");
    expect_register(REG_GATE_ROW, 32'h0, '1, "GATE_ROW");
    expect_register(REG_GATE_STATUS, 32'h0, '1, "GATE_STATUS");
    for (int word = 0; word < 8; word++) expect_register(REG_GATE_DATA + 12'(4 * word), 32'h0, '1, $sformatf("GATE_DATA%0d", word));
    foreach (counters[index]) expect_register(counters[index], 32'h0, '1, $sformatf("core register %h", counters[index]));
    expect_register(REG_PREDICTION, 32'h0, '1, "PREDICTION");
    expect_register(12'h01C, 32'h0, '1, "unmapped 0x01C");
    expect_register(12'h040, 32'h0, '1, "unmapped 0x040");
    expect_register(12'h130, 32'h0, '1, "unmapped 0x130");
    expect_register(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    if (!req_stall || sk_ready) fail("with CTRL clear, req_stall must be high and sk_ready low");

    // write and read back
    note("register access");
    ahb_write(REG_CTRL, 32'hFFFF_FFFC);
    expect_register(REG_CTRL, 32'h0, 32'h3, "CTRL after writing its reserved bits");
    ahb_write(REG_DECAY, 32'hFFFF_1234);
    expect_register(REG_DECAY, 32'h0000_1234, 32'h0000_FFFF, "DECAY");
    ahb_write(REG_DECAY, 32'h0);
    ahb_write(REG_WEIGHT_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_WEIGHT_BASE_LO, 32'hFFFF_FC00, '1, "WEIGHT_BASE_LO, bits 9:0 read 0");
    ahb_write(REG_WEIGHT_BASE_HI, 32'hFFFF_FFAB);
    expect_register(REG_WEIGHT_BASE_HI, 32'h0000_00AB, 32'h0000_00FF, "WEIGHT_BASE_HI");
    write_base(40'h0);
    for (int word = 0; word < 8; word++) begin
      ahb_write(REG_GATE_DATA + 12'(4 * word), 32'hA5C3_0000 | 32'(word * 32'h1111));
      gate_data_shadow[word] = 32'hA5C3_0000 | 32'(word * 32'h1111);
    end
    for (int word = 0; word < 8; word++) begin
      expect_register(REG_GATE_DATA + 12'(4 * word), 32'hA5C3_0000 | 32'(word * 32'h1111), '1, $sformatf("GATE_DATA%0d", word));
    end

    // write read-only and unmapped addresses
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    ahb_write(REG_GATE_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_GATE_STATUS, 32'h0, 32'h1, "GATE_STATUS after a write");
    ahb_write(12'h040, 32'hFFFF_FFFF);
    expect_register(12'h040, 32'h0, '1, "unmapped 0x040 after a write");

    // read right behind a write
    tag = ahb_post(1, REG_DECAY, 32'h0000_0077);
    second = ahb_post(0, REG_DECAY, '0);
    ahb_collect(tag, status, value, waits);
    ahb_collect(second, status, value, waits);
    if (status != AHB_OKAY || value[15:0] != 16'h0077) fail($sformatf("DECAY read right after its write gave %h", value));
    ahb_write(REG_DECAY, 32'h0);

    // start gate-row writes back to back
    note("gate-row writes");
    tag = ahb_post(1, REG_GATE_ROW, {21'b0, 3'd5, 2'b0, 6'd42});
    ahb_collect(tag, status, value, waits);
    @(posedge fabric_clk);
    expect_register(REG_GATE_ROW, {21'b0, 3'd5, 2'b0, 6'd42}, 32'h0000_073F, "GATE_ROW");
    tag = ahb_post(1, REG_GATE_ROW, {21'b0, 3'd2, 2'b0, 6'd7});
    second = ahb_post(1, REG_GATE_ROW, {21'b0, 3'd3, 2'b0, 6'd9});
    ahb_collect(tag, status, value, waits);
    ahb_collect(second, status, value, waits);
    if (waits == 0) fail("a GATE_ROW write while BUSY got no wait states");
    note($sformatf("a GATE_ROW write behind another waited %0d fabric cycles", waits));
    tag = ahb_post(0, REG_GATE_STATUS, '0);
    ahb_collect(tag, status, value, waits);
    if (!value[0]) fail("GATE_STATUS.BUSY clear right after a GATE_ROW write");
    wait_gate_idle();

    // read a core-side register
    ahb_access(0, REG_TOKENS, '0, status, value, waits);
    note($sformatf("a core-side read waited %0d fabric cycles", waits));
    if (status != AHB_OKAY) fail($sformatf("core-side read answered %0d", status));
    ahb_access(1, REG_TOKENS, 32'h55, status, value, waits);
    if (status != AHB_OKAY) fail("a write to a read-only core-side register was not OKAY");
    expect_register(REG_TOKENS, 32'h0, '1, "TOKENS after a write");

    // access registers during a core reset
    note("core-side access during a core reset");
    @(negedge fabric_clk);
    assert_core_reset();
    repeat (5) @(posedge fabric_clk);
    ahb_access(0, REG_TOKENS, '0, status, value, waits);
    if (status != AHB_ERROR) fail("a core-side read during a core reset was not answered ERROR");
    ahb_access(1, REG_RESERVED_OPS, 32'h1, status, value, waits);
    if (status != AHB_ERROR) fail("a core-side write during a core reset was not answered ERROR");
    tag = ahb_post(0, REG_STATUS, '0);
    second = ahb_post(0, REG_ID, '0);
    ahb_collect(tag, status, value, waits);
    if (status != AHB_ERROR) fail("STATUS read during a core reset was not answered ERROR");
    ahb_collect(second, status, value, waits);
    if (status != AHB_OKAY || value != ID_VALUE) fail("ID read behind an ERROR response went wrong");
    ahb_write(REG_DECAY, 32'h0000_0005);
    expect_register(REG_DECAY, 32'h0000_0005, 32'h0000_FFFF, "DECAY written during a core reset");
    config_decay = 32'h5;
    #(RESET_MIN_NS);
    @(negedge fabric_clk);
    release_core_reset();

    // read in the first cycle after the core reset
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    tag = ahb_post(0, REG_TOKENS, '0);
    ahb_collect(tag, status, value, waits);
    if (status != AHB_OKAY || value != 0) fail($sformatf("the first core-side read after a core reset answered %0d with %h", status, value));
    ahb_write(REG_DECAY, 32'h0);
    config_decay = 0;

    // toggle CTRL.ENABLE and CTRL.PREDICT
    note("enable and predict");
    load_layer(3, 0);
    write_ctrl(CTRL_ENABLE);
    wait_ready("enabling");
    check_status(1, "enabled");
    push_sketch(3, select_sketch(2, 13, 24, 35), 0);
    wait_cycles(100);
    if (tokens_accepted != 0) fail("a sketch was accepted with CTRL.PREDICT clear");
    write_ctrl(CTRL_ENABLE | CTRL_PREDICT);
    wait_quiet(40);
    if (tokens_accepted != 1) fail("the sketch was not accepted after CTRL.PREDICT was set");
    check_prediction("after the first sketch");
    write_ctrl(CTRL_PREDICT);
    wait_cycles(40);
    if (!req_stall) fail("req_stall low with CTRL.ENABLE clear");
    check_status(0, "disabled");
    push_request(OP_READ, 3, 2, 0, 0, 0);
    wait_cycles(60);
    if (reads_sent != 0) fail("a READ went out while req_stall was high");
    write_ctrl(CTRL_ENABLE | CTRL_PREDICT);
    wait_reads_done();

    // send reserved opcodes
    note("reserved opcodes");
    push_request(1, 3, 13, 0, 0, 0);
    push_request(2, 3, 24, 0, 0, 0);
    push_request(3, 3, 35, 0, 0, 0);
    wait_requests_sent();
    wait_cycles(40);
    check_status(1, "after reserved opcodes");
    check_status(1, "STATUS read again");

    // Carry RESERVED_OPS into its upper half, one request a cycle. The count rests at 0xFFFD while it
    // is read, so a carry into the upper half that fires without an increment shows there.
    note("65,540 reserved opcodes back to back");
    send_reserved_burst(65533 - reserved_sent);
    if (reserved_sent != 65533) fail($sformatf("%0d reserved opcodes sent, planned 65,533", reserved_sent));
    expect_register(REG_RESERVED_OPS, 32'(reserved_sent), '1, "RESERVED_OPS at 0xFFFD");
    send_reserved_burst(7);
    expect_register(REG_RESERVED_OPS, 32'h0001_0004, '1, "RESERVED_OPS past 65,535");
    check_status(1, "after reserved opcodes back to back");

    // check every counter after a miss and a hit
    push_request(OP_READ, 3, 13, 4, 0, 0);
    push_request(OP_READ, 3, 13, 4, 0, 0);
    wait_reads_done();
    check_counters("registers", 0);
    print_figures();
    print_prefetch_figure();
  endtask
  // hits, repeated misses and the allocation race

  task automatic test_hits();
    longint accepted;
    longint first_request;
    int latency;
    int first_latency;
    int fresh;
    bit hit;
    int held [4];

    watchdog_us = 120.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 10;
    axi_latency_max = 10;
    configure(40'h01_2345_6400, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    directory_checks = 1;

    // predict four missing experts from idle
    note("all-miss prediction from idle");
    send_sketch(0, select_sketch(10, 20, 30, 40), accepted);
    wait_quiet(40);
    first_latency = newest_prefetch_latency();
    note($sformatf("first prefetch address %0d cycles after the sketch", first_latency));
    if (first_latency < 0 || first_latency > PREFETCH_BOUND) fail($sformatf("first prefetch address after %0d cycles", first_latency));
    if (fetch_count(0, 10, 0) + fetch_count(0, 20, 0) + fetch_count(0, 30, 0) + fetch_count(0, 40, 0) != 4) fail("the four misses did not all prefetch");
    held = '{10, 20, 30, 40};

    // stream hits 32 cycles apart
    note("sixteen hits 32 cycles apart");
    for (int index = 0; index < 16; index++) push_request(OP_READ, 0, held[index % 4], 0, 0, 0);
    wait_cycles(2);
    first_request = last_request_cycle;
    wait_reads_done();
    if (last_request_cycle - first_request != 15 * 32) fail($sformatf("sixteen hits took %0d cycles of requests", last_request_cycle - first_request));
    if (hits_seen != 16) fail($sformatf("%0d of sixteen READs hit", hits_seen));

    // hit 32 cycles after a stall fell
    note("a hit 32 cycles after a stall fell");
    push_request(OP_READ, 0, 10, 5, 0, 0);
    push_request(OP_READ, 0, 20, 0, 0, 0);
    wait_reads_done();
    if (!last_read_hit) fail("the READ after the stall fell did not hit");
    if (last_request_cycle != last_fall_cycle + 32) fail($sformatf("the READ after the stall went out %0d cycles after it fell", last_request_cycle - last_fall_cycle));
    expect_read(0, 10, 5, 1, "tile fetched on a miss");

    // read a tile being prefetched
    note("READ of a tile being prefetched");
    push_sketch(0, select_sketch(50, 52, 54, 56), 0);
    wait_prefetch_address(0, 50);
    push_request(OP_READ, 0, 50, 0, 0, 0);
    wait_reads_done();
    if (last_read_hit) fail("the READ of a tile being prefetched hit");
    wait_quiet(40);
    if (fetch_count(0, 50, 0) != 1) fail($sformatf("tile L0/E50/T0 fetched %0d times", fetch_count(0, 50, 0)));

    // predict a tile that is missing on demand
    note("prediction of a tile that is missing on demand");
    axi_latency_min = 40;
    axi_latency_max = 40;
    push_request(OP_READ, 0, 60, 0, 0, 0);
    wait_until_stalled();
    push_sketch(0, select_sketch(60, 10, 20, 30), 0);
    wait_reads_done();
    wait_quiet(40);
    if (fetch_count(0, 60, 0) != 1) fail($sformatf("tile L0/E60/T0 fetched %0d times", fetch_count(0, 60, 0)));
    expect_read(0, 60, 0, 1, "tile fetched once");
    axi_latency_min = 10;
    axi_latency_max = 10;

    // race a prefetch and a demand fetch of one tile
    note($sformatf("prefetch and demand fetch of one tile, READ placed around cycle %0d after the sketch", first_latency - 4));
    fresh = 1;
    for (int offset = -6; offset <= 6; offset++) begin
      while (fresh == 10 || fresh == 20 || fresh == 30 || fresh == 40 || fresh == 50 || fresh == 52 || fresh == 54 || fresh == 56 ||
             fresh == 60 || fresh / 2 == 5 || fresh / 2 == 10 || fresh / 2 == 15) fresh += 2;
      wait_cycles(40);
      send_sketch(0, select_sketch(fresh, 10, 20, 30), accepted);
      push_request(OP_READ, 0, fresh, 0, accepted + first_latency - 4 + offset, 1);
      wait_reads_done();
      if (last_request_cycle != accepted + first_latency - 4 + offset) begin
        fail($sformatf("the racing READ went out %0d cycles after the sketch, planned %0d", last_request_cycle - accepted, first_latency - 4 + offset));
      end
      wait_quiet(40);
      if (fetch_count(0, fresh, 0) != 1) fail($sformatf("racing prefetch and READ fetched L0/E%0d/T0 %0d times", fresh, fetch_count(0, fresh, 0)));
      expect_read(0, fresh, 0, 1, "tile after the race");
      fresh += 2;
      if (abort_run) return;
    end

    check_counters("hits", 0);
    print_figures();
    print_prefetch_figure();
  endtask

  // directory, replacement and the victim race

  function automatic int model_victim_key();
    int slot;
    slot = directory.victim(0);
    return slot < 0 ? -1 : directory.key[slot];
  endfunction

  function automatic string slot_list(int slots [$]);
    string text;
    text = "";
    foreach (slots[index]) text = {text, index == 0 ? "" : ",", $sformatf("%0d", slots[index])};
    return text;
  endfunction

  // Learn which legal victim an allocation took by reading the candidates' tiles until one misses,
  // then bring the model up to date. The model is off while this runs and is replayed in order.
  task automatic settle_allocation(int key, int candidates [$], bit served, string what);
    int chosen;
    int probed [$];
    int missed;
    int slot;
    bit hit;
    chosen = -1;
    missed = -1;
    if (candidates.size() == 0) begin
      fail($sformatf("the reference model finds no legal victim for the %s", what));
      return;
    end
    foreach (candidates[index]) begin
      if (chosen < 0 && directory.state[candidates[index]] == SLOT_VALID) begin
        read_tile(key_layer(directory.key[candidates[index]]), key_expert(directory.key[candidates[index]]),
                  key_tile(directory.key[candidates[index]]), hit);
        if (hit) probed.push_back(candidates[index]);
        else begin
          chosen = candidates[index];
          missed = directory.key[chosen];
        end
      end
    end
    if (chosen < 0) begin
      foreach (candidates[index]) begin
        if (chosen < 0 && directory.state[candidates[index]] == SLOT_INVALID) chosen = candidates[index];
      end
    end
    if (chosen < 0) begin
      fail($sformatf("the %s took none of the legal slots %s, whose tiles all still hit", what, slot_list(candidates)));
      chosen = candidates[0];
    end
    note($sformatf("the %s took slot %0d of legal slots %s", what, chosen, slot_list(candidates)));

    // replay the fill, then the probes that hit, then the probe that missed
    directory.place(chosen, key);
    directory.fill_done(key, 0);
    if (served) begin
      directory.read_begin(chosen);
      directory.read_end(chosen);
    end
    foreach (probed[index]) begin
      directory.read_begin(probed[index]);
      directory.read_end(probed[index]);
    end
    if (missed >= 0) begin
      slot = directory.allocate(missed, 1);
      directory.fill_done(missed, 0);
      directory.read_begin(slot);
      directory.read_end(slot);
    end
  endtask

  task automatic test_directory();
    longint accepted;
    int experts [4];
    int victim_key;
    int next_key;
    int prefetch_key;
    int victim_slot;
    int slot;
    int fresh;
    int earlier;
    int first_latency;
    bit hit;
    bit found;
    bit changed [SLOTS];
    int candidates [$];

    watchdog_us = 150.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 2;
    axi_latency_max = 2;
    configure(40'h00_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    load_layer(1, 0);
    directory_checks = 1;

    // fill all slots with tiles of predicted experts
    note("filling all 64 slots with the tiles of four predicted experts");
    experts = '{4, 14, 24, 34};
    send_sketch(0, select_sketch(experts[0], experts[1], experts[2], experts[3]), accepted);
    wait_quiet(40);
    first_latency = newest_prefetch_latency();
    for (int tile = 0; tile < 16; tile++) begin
      for (int rank = 0; rank < 4; rank++) push_request(OP_READ, 0, experts[rank], tile, 0, 0);
    end
    wait_reads_done();
    wait_quiet(20);
    note($sformatf("the reference model holds %0d valid slots, %0d predicted", directory.valid_slots(), directory.predicted_slots()));
    if (directory.valid_slots() != 64 || directory.predicted_slots() != 4) fail("the fill did not reach 64 valid slots with 4 predicted");

    // prefetch into the full directory
    note("prefetches into a full directory");
    earlier = prefetches;
    send_sketch(1, select_sketch(5, 15, 25, 35), accepted);
    wait_quiet(40);
    if (prefetches - earlier != 4) fail($sformatf("%0d of four prefetches issued into a full directory", prefetches - earlier));
    for (int tile = 1; tile < 3; tile++) begin
      for (int rank = 0; rank < 4; rank++) begin
        slot = directory.find(tile_key(0, experts[rank], tile));
        expect_read(0, experts[rank], tile, slot >= 0, "READ after prefetches replaced slots");
      end
    end

    // Raise every other count above the victim's, so that the victim stays the lowest after its own hit
    // and only its in-use count keeps the next miss off it.
    note("a miss while a hit on the lowest-count slot streams");
    victim_slot = -1;
    for (int index = 0; index < SLOTS; index++) begin
      if (victim_slot < 0 && directory.state[index] == SLOT_VALID && !directory.predicted(index)) victim_slot = index;
    end
    for (int index = 0; index < SLOTS; index++) begin
      if (index != victim_slot && directory.state[index] == SLOT_VALID && !directory.predicted(index)) begin
        for (int count = directory.count[index]; count <= directory.count[victim_slot]; count++) begin
          push_request(OP_READ, key_layer(directory.key[index]), key_expert(directory.key[index]), key_tile(directory.key[index]), 0, 0);
        end
      end
    end
    wait_reads_done();
    victim_key = directory.key[victim_slot];
    push_request(OP_READ, key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), 0, 0);
    push_request(OP_READ, 2, 45, 0, 0, 0);
    wait_reads_done();
    expect_read(key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), 1, "READ of the slot that was in use when a miss allocated");

    // miss while a hit on the victim streams
    note("a miss while a hit on the victim streams");
    for (int trial = 0; trial < 3; trial++) begin
      victim_key = model_victim_key();
      push_request(OP_READ, key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), 0, 0);
      push_request(OP_READ, 2, 44, trial, 0, 0);
      wait_reads_done();
      expect_read(key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), 1, "victim read while a miss allocated");
      if (abort_run) return;
    end

    // race a prefetch allocation and a hit on the victim
    note("prefetch allocation racing a READ hit on the victim");
    fresh = 7;
    for (int offset = -4; offset <= 4; offset++) begin
      wait_quiet(20);
      victim_key = model_victim_key();
      victim_slot = directory.victim(0);
      prefetch_key = tile_key(1, fresh, 0);
      directory_saved.copy_from(directory);
      directory_checks = 0;
      send_sketch(1, select_sketch(fresh, 5, 15, 25), accepted);
      push_request(OP_READ, key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), accepted + first_latency - 3 + offset, 0);
      wait_reads_done();
      wait_quiet(20);
      hit = last_read_hit;
      if (fetch_count(1, fresh, 0) != 1) fail($sformatf("L1/E%0d/T0 fetched %0d times", fresh, fetch_count(1, fresh, 0)));

      // replay the iteration into the model in the order seen
      directory.copy_from(directory_saved);
      begin
        int unused [4];
        void'(directory.predict(1, pack_experts(fresh, 5, 15, 25), unused));
      end

      // The prediction moves predicted flags and the READ moves a count close to the allocation, so
      // those slots are taken as changed inside the search window.
      for (int index = 0; index < SLOTS; index++) changed[index] = directory.predicted(index) != directory_saved.predicted(index);
      changed[victim_slot] = 1;

      if (hit) begin
        directory.read_begin(victim_slot);
        directory.legal_victims(0, changed, candidates);
        directory.read_end(victim_slot);
        settle_allocation(prefetch_key, candidates, 0, $sformatf("prefetch of %s", key_name(prefetch_key)));
      end else begin
        directory.legal_victims(0, changed, candidates);
        found = 0;
        foreach (candidates[index]) found |= candidates[index] == victim_slot;
        if (!found) fail($sformatf("the prefetch of %s took slot %0d (%s, count %0d), legal slots %s", key_name(prefetch_key), victim_slot,
                                   key_name(victim_key), directory.count[victim_slot], slot_list(candidates)));
        directory.place(victim_slot, prefetch_key);
        directory.legal_victims(1, changed, candidates);
        directory.fill_done(prefetch_key, 0);
        settle_allocation(victim_key, candidates, 1, $sformatf("demand fetch of %s", key_name(victim_key)));
      end
      note($sformatf("READ placed %0d cycles after the sketch gave %s", first_latency - 3 + offset, outcome_name(hit)));
      directory_checks = 1;
      expect_read(1, fresh, 0, 1, "prefetched tile after the race");
      expect_read(key_layer(victim_key), key_expert(victim_key), key_tile(victim_key), directory.find(victim_key) >= 0, "victim tile after the race");
      fresh += 2;
      while (fresh / 2 == 2 || fresh / 2 == 7 || fresh / 2 == 12) fresh += 2;
      if (abort_run) return;
    end

    check_counters("directory", 0);
    print_figures();
    print_prefetch_figure();
  endtask

  // all-miss predictions

  function automatic row_t fresh_set_sketch(int set);
    int base;
    base = 8 * (set % 8) + set / 8;
    return select_sketch(base, base + 2, base + 4, base + 6);
  endfunction

  // Send a sketch that selects four experts, and fail unless the reference model predicts exactly those.
  task automatic send_named(int layer, int first, int second, int third, int fourth, output longint accepted);
    logic [63:0] named;
    logic [63:0] predicted;
    named = '0;
    named[first] = 1'b1;
    named[second] = 1'b1;
    named[third] = 1'b1;
    named[fourth] = 1'b1;
    send_sketch(layer, select_sketch(first, second, third, fourth), accepted);
    if (abort_run) return;
    predicted = tokens[tokens.size() - 1].known ? expert_mask(tokens[tokens.size() - 1].experts) : '0;
    if (predicted != named) begin
      fail($sformatf("layer %0d predicts %s, not experts %0d, %0d, %0d and %0d", layer, experts_name(tokens[tokens.size() - 1].experts),
                     first, second, third, fourth));
    end
  endtask

  // Four layer-2 prefetches are outstanding with their last beats withheld, and four entries of
  // layer 1 and four of layer 0 (prediction A) are queued. A newer prediction of layer 0 (B) lands
  // in cycle T, and two last beats are returned from T - 11 to T + 1, so that one of A's entries
  // may be allocated in the cycle before T. Each of the 16 queued entries must count once, in
  // PREFETCHES or in PREFETCH_REPLACED.
  task automatic replaced_around_landing();
    longint accepted;
    longint landing;

    // Load plain rows into layers 0 to 2, so that each sketch predicts the experts that it names.
    // Rows left by an earlier stream can make A and B share an expert, and B then finds that
    // expert's tile filling and queues fewer than four entries.
    note("two returned bursts around the landing of a newer prediction, 42 rounds");
    for (int layer = 0; layer < 3; layer++) load_layer(layer, 0);
    axi_in_order = 0;
    axi_latency_min = 2;
    axi_latency_max = 2;
    for (int first = -4; first <= 1; first++) begin
      for (int second = first; second <= first + 6; second++) begin
        @(negedge core_clk);
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        wait_ready("a core reset");

        // queue the three predictions behind four withheld bursts
        axi_hold_last = 1;
        send_named(2, 0, 2, 4, 6, accepted);
        wait_last_beats_held(4);
        axi_hold_last = 0;
        send_named(1, 8, 10, 12, 14, accepted);
        send_named(0, 27, 59, 13, 45, accepted);
        while (cycle - accepted < PREDICTION_SETTLED) @(posedge core_clk);

        // The prediction is ready at edge TOKEN_CYCLES + 11 and lands at the next.
        send_named(0, 21, 53, 7, 39, accepted);
        landing = accepted + TOKEN_CYCLES + 12;
        release_last_beat(tile_key(2, 0, 0), landing - 7 + first);
        release_last_beat(tile_key(2, 2, 0), landing - 7 + second);
        while (bursts.size() > 2 && !abort_run) @(posedge core_clk);
        release_last_beat(tile_key(2, 4, 0), cycle + 2);
        release_last_beat(tile_key(2, 6, 0), cycle + 3);
        wait_quiet(20);
        note($sformatf("last beats at T - 7 + d, d = %0d and %0d: %0d of the 16 entries issued", first, second, prefetches));
        check_counters($sformatf("last beats at T - 7 + d, d = %0d and %0d", first, second), 16 - prefetches);
        if (abort_run) return;
      end
    end
  endtask

  task automatic test_all_miss();
    longint accepted;
    int sets_sent;
    int expected_total;
    int tile;
    int expert;
    int earlier;
    int reported;
    row_t sketch;

    watchdog_us = 150.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 16;
    axi_latency_max = 16;
    axi_in_order = 1;
    configure(40'h00_0800_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    load_layer(1, 0);

    // send fresh sets on alternating layers, with demand misses
    note("32 all-miss predictions at the full rate with demand misses");
    for (int set = 0; set < 16; set++) begin
      push_sketch(0, fresh_set_sketch(set), 0);
      push_sketch(1, fresh_set_sketch(set), 0);
    end
    expected_total = 32 * 4;
    tile = 1;
    expert = 0;
    while ((sketch_queue.size() > 0 || bursts.size() > 0) && !abort_run) begin
      if (request_queue.size() == 0) begin
        push_request(OP_READ, 5, expert, tile, 0, 0);
        expert = (expert + 7) % 64;
        if (expert == 0) tile++;
      end
      @(posedge core_clk);
    end
    wait_reads_done();
    wait_quiet(60);
    note($sformatf("%0d prefetches issued of %0d queued; the rest must count as replaced", prefetches, expected_total));
    note($sformatf("worst demand stall %0d cycles behind the saturated read channel", worst_demand_stall));
    check_counters("all-miss", expected_total - prefetches);

    // stream random sketches over eight layers of random rows, with no READs
    for (int layer = 0; layer < 8; layer++) load_layer(layer, 2);
    if (abort_run) return;
    axi_latency_min = 4;
    axi_latency_max = 16;
    note("300 sketches back to back over layers 0 to 7, random rows and sketches, no READs");
    earlier = tokens_accepted;
    for (int token = 0; token < 300; token++) begin
      for (int k = 0; k < 32; k++) sketch[8 * k +: 8] = 8'(stimulus());
      push_sketch(stimulus_range(0, 7), sketch, 0);
    end
    reported = 0;
    while (sketch_queue.size() > 0 && !abort_run) begin
      @(posedge core_clk);
      if (tokens_accepted - earlier >= reported + 100) begin
        reported += 100;
        note($sformatf("%0d sketches of the stream accepted, %0d prefetches issued", reported, prefetches));
      end
    end
    wait_quiet(60);
    note($sformatf("the stream ended with %0d prefetches issued in all", prefetches));
    check_counters("stream", -1);

    print_figures();
    $display("FIGURE demand_stall_cycles %0d", worst_demand_stall);
    print_prefetch_figure();
    replaced_around_landing();
  endtask

  // AXI errors, orphan beats, reordering, back-pressure

  task automatic test_axi();
    longint accepted;
    int earlier;
    int guard;

    watchdog_us = 150.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 8;
    axi_latency_max = 8;
    configure(40'hF0_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    directory_checks = 1;

    // fail one beat of a demand burst
    note("SLVERR on beat 13 of a demand burst");
    axi_error_key = tile_key(0, 3, 7);
    axi_error_beat = 13;
    axi_error_response = 2'b10;
    expect_read(0, 3, 7, 0, "READ whose fill fails");
    wait_quiet(20);
    check_status(1, "after an AXI error");
    expect_register(REG_AXI_ERRORS, 32'h1, '1, "AXI_ERRORS");
    expect_read(0, 3, 7, 0, "READ after a failed fill");
    expect_read(0, 3, 7, 1, "READ after the refetch");

    // fail the first beat of a prefetch
    note("DECERR on a prefetch burst");
    axi_error_key = tile_key(0, 21, 0);
    axi_error_beat = 0;
    axi_error_response = 2'b11;
    send_sketch(0, select_sketch(11, 21, 31, 41), accepted);
    wait_quiet(40);
    expect_read(0, 21, 0, 0, "READ of a tile whose prefetch failed");
    expect_read(0, 11, 0, 1, "READ of a prefetched tile");
    check_status(1, "after a failed prefetch");

    // send orphan beats
    note("orphan beats");
    wait_quiet(20);
    axi_orphan_id = 4'd2;
    axi_orphans = 1;
    guard = 0;
    while (orphan_beats == 0 && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (orphan_beats == 0) fail("an orphan beat was not accepted");
    check_status(1, "after an orphan beat");
    axi_in_order = 0;
    axi_orphan_id = 4'd9;
    push_request(OP_READ, 0, 3, 9, 0, 0);
    wait_until_stalled();
    axi_orphans = 2;
    wait_reads_done();
    wait_quiet(20);
    if (orphan_beats != 3) fail($sformatf("%0d of three orphan beats taken", orphan_beats));
    expect_read(0, 3, 9, 1, "tile filled around orphan beats");

    // Carry ORPHAN_BEATS into its upper half, one beat a cycle.
    note("65,540 orphan beats back to back");
    wait_quiet(20);
    earlier = orphan_beats;
    axi_orphan_id = 4'd9;
    axi_orphans = 65540;
    guard = 0;
    while (orphan_beats - earlier < 65540 && guard < 140000) begin
      @(posedge core_clk);
      guard++;
    end
    if (orphan_beats - earlier != 65540) fail($sformatf("%0d of 65,540 orphan beats taken", orphan_beats - earlier));
    axi_orphans = 0;
    wait_quiet(20);
    expect_register(REG_ORPHAN_BEATS, 32'(orphan_beats), '1, "ORPHAN_BEATS past 65,535");

    // reorder and interleave bursts
    note("out-of-order bursts with interleaved beats");
    axi_latency_min = 2;
    axi_latency_max = 40;
    for (int round = 0; round < 4; round++) begin
      send_sketch(0, select_sketch(43 + 2 * round, 8 * round + 1, 8 * round + 3, 8 * round + 5), accepted);
      push_request(OP_READ, 0, 43 + 2 * round, 4, 0, 0);
      push_request(OP_READ, 0, 8 * round + 1, 0, 0, 0);
      wait_reads_done();
      wait_quiet(20);
      expect_read(0, 8 * round + 3, 0, 1, "prefetched tile after reordering");
      expect_read(0, 8 * round + 5, 0, 1, "prefetched tile after reordering");
      if (abort_run) return;
    end

    // hold back arready and gap the data
    note("arready back-pressure and data gaps");
    axi_arready_percent = 30;
    axi_gap_percent = 30;
    for (int round = 0; round < 3; round++) begin
      send_sketch(0, select_sketch(2 * round + 16, 2 * round + 48, 2 * round + 58, 2 * round + 26), accepted);
      push_request(OP_READ, 0, 17 + 2 * round, 2, 0, 0);
      push_request(OP_READ, 0, 2 * round + 16, 0, 0, 0);
      wait_reads_done();
      wait_quiet(20);
      if (abort_run) return;
    end
    axi_arready_percent = 100;
    axi_gap_percent = 0;

    // stream hits while fills arrive
    note("hits streaming while prefetches fill");
    axi_latency_min = 0;
    axi_latency_max = 4;
    for (int round = 0; round < 3; round++) begin
      push_sketch(0, select_sketch(2 * round + 33, 2 * round + 39, 2 * round + 61, 2 * round + 29), 0);
      for (int index = 0; index < 8; index++) push_request(OP_READ, 0, 3, index % 2 == 0 ? 7 : 9, 0, 0);
      wait_reads_done();
      wait_quiet(20);
      if (abort_run) return;
    end
    axi_in_order = 1;

    check_counters("axi", 0);
    directory_checks = 0;
    reuse_while_slice_busy();
    if (abort_run) return;
    reuse_bound();
    check_counters("prefetch ID reuse", 0);
    print_figures();
    print_prefetch_figure();
  endtask

  // prefetch ID reuse

  localparam longint HOLD_FOREVER = 64'h7FFF_FFFF_FFFF;
  // the prediction is ready at this edge after its sketch, and lands at the next
  localparam int PREDICTION_READY = TOKEN_CYCLES + 11;
  // a prefetch that waits only for an ID presents its address this many cycles after the last
  // beat's handshake that frees one
  localparam int ID_REUSE_CYCLES = 5;

  task automatic empty_directory(string name);
    note($sformatf("%s: core reset for an empty directory", name));
    last_beat_hold.delete();
    wait_quiet(20);
    @(negedge core_clk);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    wait_ready("a core reset");
  endtask

  // four prefetches of layer 0 that hold their last beats, the best-ranked under ID 1
  task automatic hold_four_prefetches(int first [4], string name);
    longint accepted;
    foreach (first[index]) last_beat_hold[tile_key(0, first[index], 0)] = HOLD_FOREVER;
    send_sketch(0, select_sketch(first[0], first[1], first[2], first[3]), accepted);
    foreach (first[index]) wait_burst_beats(tile_key(0, first[index], 0), 31, name);
    if (burst_id(tile_key(0, first[0], 0)) != 1) fail($sformatf("%s: the best-ranked prefetch went out under ID %0d, not 1", name, burst_id(tile_key(0, first[0], 0))));
  endtask

  // Every slot holds a layer 7 tile of count 1, slot s the tile of expert s % 32. The four prefetches take
  // slots 0 to 3 and the queued one waits for slot 4, all in slice 0, while READs of slots 5 to 7 read
  // slice 0 in every cycle. The last beat of ID 1's burst then waits in the fill register, but its ID
  // must go to the queued prefetch at once, the beat must still reach slot 0, and a READ of its tile
  // must wait until it has.
  task automatic reuse_while_slice_busy();
    longint accepted;
    int first [4] = '{10, 20, 30, 40};
    int queued [4] = '{12, 22, 32, 42};
    int first_key;
    int queued_key;
    longint stream_start;
    int delay;
    int earlier;

    note("prefetch ID reuse while READs stream from the held beat's slice");
    load_layer(1, 0);
    empty_directory("prefetch ID reuse");
    axi_latency_min = 12;
    axi_latency_max = 12;
    axi_in_order = 0;
    for (int slot = 0; slot < SLOTS; slot++) push_request(OP_READ, 7, slot % 32, 1 + slot / 32, 0, 0);
    wait_reads_done();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!fill_address.exists(tile_key(7, slot % 32, 1 + slot / 32))) fail($sformatf("a tile for slot %0d was not fetched", slot));
    end

    first_key = tile_key(0, first[0], 0);
    queued_key = tile_key(1, queued[0], 0);
    hold_four_prefetches(first, "prefetch ID reuse");
    send_sketch(1, select_sketch(queued[0], queued[1], queued[2], queued[3]), accepted);
    wait_cycles(PREDICTION_SETTLED);
    if (presented_cycle.exists(queued_key)) fail("prefetch ID reuse: a queued prefetch went out while every ID was busy");

    // Stream 30 hits from slice 0, one every 32 cycles, and release ID 1's last beat about 100
    // cycles in. A READ of the held tile follows the stream and must wait for that beat. It may
    // find the fill in flight, so it is sent as a race and checked here.
    stream_start = cycle;
    for (int index = 0; index < 30; index++) push_request(OP_READ, 7, 5 + index % 3, 1, 0, 0);
    wait_cycles(100);
    last_beat_hold[first_key] = cycle;
    earlier = fetch_count(0, first[0], 0);
    push_request(OP_READ, 0, first[0], 0, 0, 1);
    wait_reads_done();
    if (last_read_hit) fail("prefetch ID reuse: a READ hit the tile whose last beat had not reached its slot");
    if (fetch_count(0, first[0], 0) != earlier) fail("prefetch ID reuse: the READ of the held tile fetched it again");

    if (!last_beat_cycle.exists(first_key)) begin
      fail("prefetch ID reuse: the released last beat was never accepted");
    end else if (!presented_cycle.exists(queued_key)) begin
      fail($sformatf("prefetch ID reuse: no address for the queued %s", key_name(queued_key)));
    end else begin
      delay = int'(presented_cycle[queued_key] - last_beat_cycle[first_key]);
      note($sformatf("ID 1's last beat accepted %0d cycles into the READs, the queued prefetch presented %0d cycles after it",
                     last_beat_cycle[first_key] - stream_start, delay));
      if (delay > ID_REUSE_CYCLES) fail($sformatf("prefetch ID reuse: the queued prefetch waited %0d cycles after the last beat that freed its ID, expected %0d",
                                                  delay, ID_REUSE_CYCLES));
    end

    // let every burst end, then read the tile that took the reused ID and the held one
    last_beat_hold.delete();
    wait_quiet(20);
    if (orphan_beats != 0) fail($sformatf("prefetch ID reuse: %0d beats taken as orphans", orphan_beats));
    expect_read(1, queued[0], 0, 1, "prefetch ID reuse: the prefetch under the reused ID");
    expect_read(0, first[0], 0, 1, "prefetch ID reuse: the tile whose last beat was held");
    for (int index = 1; index < 4; index++) begin
      expect_read(0, first[index], 0, 1, "prefetch ID reuse: a prefetch that held its last beat");
      expect_read(1, queued[index], 0, 1, "prefetch ID reuse: a queued prefetch");
    end
  endtask

  // Four prefetch bursts hold their last beats when a sketch with four misses is accepted in cycle S,
  // and ID 1's last beat is accepted in cycle S + k. Up to the edge at which the prediction is ready,
  // fewer than four prefetches are then outstanding, so the first address must meet the bound.
  task automatic reuse_bound();
    longint accepted;
    int first [4] = '{10, 20, 30, 40};
    int queued [4] = '{12, 22, 32, 42};
    int first_key;
    int latency;
    int worst;
    int guard;

    note($sformatf("prefetch bound with ID 1's last beat accepted 1 to %0d cycles after the sketch", PREDICTION_READY - 1));
    first_key = tile_key(0, first[0], 0);
    worst = -1;
    for (int offset = 1; offset < PREDICTION_READY; offset++) begin
      empty_directory($sformatf("prefetch bound, last beat at S + %0d", offset));
      hold_four_prefetches(first, "prefetch bound");
      hold_from_sketch_key = first_key;
      hold_from_sketch_cycles = offset;
      send_sketch(1, select_sketch(queued[0], queued[1], queued[2], queued[3]), accepted);
      guard = 0;
      while (newest_prefetch_latency() < 0 && guard < 4 * PREFETCH_BOUND) begin
        @(posedge core_clk);
        guard++;
      end
      latency = newest_prefetch_latency();
      if (!last_beat_cycle.exists(first_key) || last_beat_cycle[first_key] != accepted + offset) begin
        fail($sformatf("prefetch bound: ID 1's last beat was not accepted %0d cycles after the sketch", offset));
      end else if (latency < 0) begin
        fail($sformatf("prefetch bound: no prefetch address with ID 1's last beat accepted %0d cycles after the sketch", offset));
      end else begin
        note($sformatf("last beat at S + %0d, first prefetch address at S + %0d", offset, latency));
        if (latency > worst) worst = latency;
        if (latency > PREFETCH_BOUND) begin
          fail($sformatf("prefetch bound: first address %0d cycles after the sketch with ID 1's last beat at S + %0d, bound %0d",
                         latency, offset, PREFETCH_BOUND));
        end
      end
      last_beat_hold.delete();
      if (abort_run) return;
    end
    note($sformatf("prefetch bound with a last beat during the prediction: worst first address at S + %0d, bound %0d", worst, PREFETCH_BOUND));
  endtask
  // reset steps

  // Over plain rows this sketch ranks experts 10, 20, 0, 30 when row 0 of slice 0 holds +64 at byte 0,
  // 10, 20, 30, 2 when it holds -64 there, and 10, 20, 30, 0 when it holds zeros.
  function automatic row_t row_check_sketch();
    row_t sketch;
    sketch = '0;
    sketch[8 * 5 +: 8] = 8'd120;
    sketch[8 * 10 +: 8] = 8'd110;
    sketch[8 * 0 +: 8] = 8'd50;
    sketch[8 * 15 +: 8] = 8'd30;
    return sketch;
  endfunction

  row_t row_now;
  int reset_iterations = 0;

  // Find out which of two contents gate row 0 of slice 0 holds; anything else fails.
  task automatic check_row0(row_t old_row, row_t new_row, string where);
    logic [23:0] with_old;
    logic [23:0] with_new;
    logic [31:0] value;
    longint accepted;
    sketch_t sketch;
    int earlier;
    int guard;
    gate.write(0, 0, new_row);
    with_new = gate.predict(row_check_sketch(), 0);
    gate.write(0, 0, old_row);
    with_old = gate.predict(row_check_sketch(), 0);
    sketch.layer = 0;
    sketch.data = row_check_sketch();
    sketch.not_before = 0;
    sketch.has_alternate = 1;
    sketch.alternate = with_new;
    earlier = tokens_accepted;
    sketch_queue.push_back(sketch);
    guard = 0;
    while (tokens_accepted == earlier || cycle - last_accept < PREDICTION_SETTLED + 8) begin
      @(posedge core_clk);
      guard++;
      if (guard > 3000) begin
        fail($sformatf("%s: the row check sketch was not accepted", where));
        abort_run = 1;
        return;
      end
    end
    ahb_read(REG_PREDICTION, value);
    if (value[23:0] == with_new && value[26:24] == 3'd0) row_now = new_row;
    else if (value[23:0] == with_old && value[26:24] == 3'd0) row_now = old_row;
    else begin
      fail($sformatf("%s: PREDICTION %h shows gate row 0 of slice 0 holding neither the old nor the new row (%s or %s)", where,
                     value, experts_name(with_old), experts_name(with_new)));
      row_now = old_row;
    end
    gate.write(0, 0, row_now);
    expected_prediction = prediction_word(0, value[23:0]);
    prediction_known = 1;
  endtask

  function automatic string transfer_name(int kind);
    string name;
    if (kind == 0) name = "gate-row write";
    else if (kind == 1) name = "core-side read";
    else name = "configuration write";
    return name;
  endfunction

  // Start a crossing transfer: 0 gate-row write, 1 core-side register read, 2 configuration write.
  task automatic start_transfer(int kind, row_t target, logic [39:0] base, output int tag);
    int status;
    logic [31:0] unused;
    int waits;
    tag = 0;
    if (kind == 0) begin
      for (int word = 0; word < 8; word++) begin
        if (gate_data_shadow[word] !== target[32 * word +: 32]) begin
          ahb_write(REG_GATE_DATA + 12'(4 * word), target[32 * word +: 32]);
          gate_data_shadow[word] = target[32 * word +: 32];
        end
      end
      @(negedge fabric_clk);
      tag = ahb_post(1, REG_GATE_ROW, 32'h0);
      ahb_collect(tag, status, unused, waits);
      tag = 0;
    end else if (kind == 1) begin
      @(negedge fabric_clk);
      tag = ahb_post(0, REG_RESERVED_OPS, '0);
      @(posedge fabric_clk);
    end else begin
      @(negedge fabric_clk);
      tag = ahb_post(1, REG_WEIGHT_BASE_LO, {base[31:10], 10'b0});
      ahb_collect(tag, status, unused, waits);
      config_base = {config_base[39:32], base[31:10], 10'b0};
      tag = 0;
    end
  endtask

  // Send a reserved opcode, so that RESERVED_OPS moves.
  task automatic bump_reserved_ops();
    push_request(2, 0, 0, 0, 0, 0);
    wait_requests_sent();
    wait_cycles(12);
  endtask

  // fabric reset alone

  task automatic fabric_reset_during(int kind, int offset);
    row_t target;
    int tag;
    int status;
    logic [31:0] value;
    int waits;
    logic [39:0] base;
    int before_ops;

    target = row_now == plain_row(0) ? plain_row(1) : plain_row(0);
    base = 40'(32'h0010_0000 + 32'(offset) * 32'h400);
    if (kind == 1) bump_reserved_ops();
    before_ops = reserved_sent;
    start_transfer(kind, target, base, tag);
    repeat (offset) @(posedge fabric_clk);

    // reset for exactly 20 ns from a falling fabric edge
    @(negedge fabric_clk);
    alternate_base = expected_base;
    alternate_base_valid = 1;
    assert_fabric_reset();
    repeat (5) @(negedge fabric_clk);
    tag = ahb_post(1, REG_DECAY, 32'h0000_1234);
    repeat (3) @(negedge fabric_clk);
    release_fabric_reset();
    ahb_collect(tag, status, value, waits);

    // write in the first cycle after the reset
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    tag = ahb_post(1, REG_CTRL, CTRL_ENABLE | CTRL_PREDICT);
    ahb_collect(tag, status, value, waits);
    if (status != AHB_OKAY) fail("the write in the first cycle after a fabric reset was not OKAY");
    config_ctrl = CTRL_ENABLE | CTRL_PREDICT;
    expected_base = '0;

    // check the registers
    expect_register(REG_CTRL, CTRL_ENABLE | CTRL_PREDICT, 32'h3, "CTRL written in the first cycle after a fabric reset");
    expect_register(REG_DECAY, 32'h0, '1, "DECAY written during a fabric reset");
    expect_register(REG_GATE_STATUS, 32'h0, '1, "GATE_STATUS after a fabric reset");
    expect_register(REG_GATE_DATA, 32'h0, '1, "GATE_DATA0 after a fabric reset");
    expect_register(REG_WEIGHT_BASE_LO, 32'h0, '1, "WEIGHT_BASE_LO after a fabric reset");
    wait_ready("a fabric reset");
    alternate_base_valid = 0;

    // check the transfer completed or left no trace
    if (kind == 0) check_row0(row_now, target, $sformatf("fabric reset %0d cycles into a gate-row write", offset));
    if (kind == 1) begin
      bump_reserved_ops();
      expect_register(REG_RESERVED_OPS, 32'(reserved_sent), '1, $sformatf("RESERVED_OPS after a fabric reset %0d cycles into its read", offset));
      if (reserved_sent != before_ops + 1) fail("reserved opcodes went uncounted");
    end
    if (kind == 2) begin
      push_request(OP_READ, 4, offset, 2 + reset_iterations % 14, 0, 0);
      wait_reads_done();
    end
    reset_iterations++;
  endtask

  localparam logic [39:0] BASE_AFTER_RESET = 40'h5A_0000_0000;

  task automatic pulse_fabric_reset();
    @(negedge fabric_clk);
    assert_fabric_reset();
    #(RESET_MIN_NS);
    release_fabric_reset();
  endtask

  task automatic wait_withheld_bursts(int count);
    int withheld;
    int guard;
    guard = 0;
    withheld = 0;
    while (withheld < count) begin
      @(posedge core_clk);
      withheld = 0;
      foreach (bursts[index]) withheld += int'(bursts[index].id != 0 && bursts[index].beats == 31);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("%0d of %0d prefetch bursts reached their withheld last beat", withheld, count));
        abort_run = 1;
        return;
      end
    end
  endtask

  task automatic wait_fetched(int experts [4]);
    int guard;
    int missing;
    guard = 0;
    missing = 4;
    while (missing > 0) begin
      @(posedge core_clk);
      missing = 0;
      foreach (experts[index]) missing += int'(fetch_count(0, experts[index], 0) == 0);
      guard++;
      if (guard > 400) begin
        fail($sformatf("%0d of the queued prefetches not fetched from WEIGHT_BASE %h", missing, expected_base));
        return;
      end
    end
  endtask

  // Check that, while the block waits for its configuration, only the fetches allocated before the
  // reset are presented, no demand fetch among them, and the READ outstanding gets no beat.
  task automatic expect_fetches_held(int cycles, int allocated, string where);
    int presented;
    int demands;
    presented = ar_presented;
    demands = demand_presented;
    wait_cycles(cycles);
    if (ar_presented - presented > allocated) begin
      fail($sformatf("%s: %0d fetches presented before CTRL.ENABLE was written again, %0d allocated before the reset", where,
                     ar_presented - presented, allocated));
    end
    if (demand_presented != demands) fail($sformatf("%s: a demand fetch presented before CTRL.ENABLE was written again", where));
    if (reads.size() > 0 && reads[0].beats != 0) fail($sformatf("%s: beats returned before CTRL.ENABLE was written again", where));
    if (!req_stall) fail($sformatf("%s: req_stall low before CTRL.ENABLE was written again", where));
  endtask

  // After a fabric reset every fetch must use the WEIGHT_BASE that software writes again, and a tile
  // fetched from the reset value must never be kept.
  task automatic fabric_reset_weight_base();
    int outstanding [4];
    int queued [4];
    int presented [4];
    longint accepted;
    int guard;

    outstanding = '{59, 57, 49, 47};
    queued = '{39, 37, 27, 25};
    presented = '{63, 61, 35, 33};
    configure(BASE_AFTER_RESET, 0, CTRL_ENABLE | CTRL_PREDICT);
    wait_quiet(40);
    written_base = BASE_AFTER_RESET;
    written_base_check = 1;
    axi_latency_min = 12;
    axi_latency_max = 12;

    // queue prefetches behind four withheld bursts, then reset the fabric domain
    note("fabric reset with four prefetch bursts outstanding and four queued");
    axi_in_order = 0;
    axi_withhold_last = 1;
    send_sketch(0, select_sketch(outstanding[0], outstanding[1], outstanding[2], outstanding[3]), accepted);
    wait_withheld_bursts(4);
    send_sketch(0, select_sketch(queued[0], queued[1], queued[2], queued[3]), accepted);
    wait_cycles(PREDICTION_SETTLED + 8);
    pulse_fabric_reset();
    axi_withhold_last = 0;
    expect_fetches_held(300, 0, "queued prefetches across a fabric reset");
    configure(BASE_AFTER_RESET, 0, CTRL_ENABLE | CTRL_PREDICT);
    wait_fetched(queued);
    wait_quiet(40);
    axi_in_order = 1;
    foreach (queued[index]) expect_read(0, queued[index], 0, 1, "prefetch queued across a fabric reset");
    foreach (outstanding[index]) expect_read(0, outstanding[index], 0, 1, "prefetch outstanding across a fabric reset");
    if (abort_run) return;

    // A READ misses while one prefetch address is presented and two more wait behind it, so that its
    // demand fetch is not allocated before the reset. The copy with the reset values arrives before
    // arready is released.
    note("fabric reset while a READ's demand fetch waits behind a presented prefetch address");
    axi_arready_percent = 0;
    send_sketch(0, select_sketch(presented[0], presented[1], presented[2], presented[3]), accepted);
    guard = 0;
    while (!(axi_arvalid && axi_arid != 0) && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (!axi_arvalid) fail("no prefetch address presented for the demand fetch to wait behind");
    wait_cycles(8);
    push_request(OP_READ, 1, 29, 9, 0, 0);
    wait_until_stalled();
    loosen_reads();
    pulse_fabric_reset();
    wait_cycles(40);
    axi_arready_percent = 100;
    expect_fetches_held(300, 2, "READ accepted before a fabric reset");
    configure(BASE_AFTER_RESET, 0, CTRL_ENABLE | CTRL_PREDICT);
    wait_reads_done();
    loose_reads = 0;
    wait_quiet(40);
    expect_read(1, 29, 9, 1, "READ accepted before a fabric reset");
    foreach (presented[index]) expect_read(0, presented[index], 0, 1, "prefetch across a fabric reset");
    written_base_check = 0;
  endtask

  task automatic test_reset_fabric();
    int tag;
    int status;
    logic [31:0] value;
    int waits;
    int gate_cycles;
    int read_cycles;
    longint start;

    watchdog_us = 200.0;
    start_run(RESET_MIN_NS);
    configure(40'h00_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    row_now = plain_row(0);
    for (int expert = 0; expert <= 30; expert += 2) begin
      if (expert == 0 || expert == 2 || expert == 10 || expert == 20 || expert == 30) push_request(OP_READ, 0, expert, 0, 0, 0);
    end
    wait_reads_done();

    // time the crossings undisturbed
    start = fabric_cycle;
    start_transfer(0, plain_row(1), '0, tag);
    wait_gate_idle();
    gate_cycles = int'(fabric_cycle - start);
    check_row0(row_now, plain_row(1), "undisturbed gate-row write");
    if (row_now != plain_row(1)) fail("an undisturbed gate-row write did not land");
    ahb_access(0, REG_RESERVED_OPS, '0, status, value, waits);
    read_cycles = waits + 2;
    note($sformatf("a gate-row write takes about %0d fabric cycles, a core-side read %0d", gate_cycles, read_cycles));

    // reset in each cycle of each transfer
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("fabric reset in each cycle of a %s", transfer_name(kind)));
      for (int offset = 0; offset <= (kind == 0 ? gate_cycles + 2 : kind == 1 ? read_cycles + 2 : 12); offset++) begin
        fabric_reset_during(kind, offset);
        if (abort_run) return;
      end
    end

    // reset in mid-traffic
    note("fabric reset in mid-traffic");
    axi_latency_min = 20;
    axi_latency_max = 20;
    for (int round = 0; round < 3; round++) begin
      push_sketch(0, select_sketch(41 + 2 * round, 51 + 2 * round, 10, 20), 0);
      push_request(OP_READ, 1, 7 + round, 3, 0, 0);
      wait_until_stalled();
      wait_cycles(8 * round);
      loosen_reads();
      @(negedge fabric_clk);
      assert_fabric_reset();
      repeat (8) @(negedge fabric_clk);
      release_fabric_reset();
      wait_reads_done();
      write_ctrl(CTRL_ENABLE | CTRL_PREDICT);
      wait_ready("a fabric reset in mid-traffic");
      wait_quiet(40);
      loose_reads = 0;
      expect_read(1, 7 + round, 3, 1, "READ accepted before a fabric reset");
      if (abort_run) return;
    end

    fabric_reset_weight_base();
    if (abort_run) return;

    check_counters("fabric resets", -1);
    print_figures();
    print_prefetch_figure();
  endtask

  // core reset alone

  task automatic core_reset_during(int kind, int offset);
    row_t target;
    int tag;
    int status;
    logic [31:0] value;
    int waits;
    logic [39:0] base;
    int before_ops;

    target = row_now == plain_row(0) ? plain_row(1) : plain_row(0);
    base = 40'(32'h0020_0000 + 32'(offset) * 32'h400);
    if (kind == 1) begin
      bump_reserved_ops();
      bump_reserved_ops();
    end
    before_ops = reserved_sent;
    start_transfer(kind, target, base, tag);
    repeat (offset) @(posedge core_clk);

    // reset for exactly 20 ns
    @(negedge core_clk);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();

    // an interrupted read is answered ERROR, or OKAY with the value from before the reset
    if (kind == 1) begin
      ahb_collect(tag, status, value, waits);
      if (!(status == AHB_ERROR || (status == AHB_OKAY && value == 32'(before_ops)))) begin
        fail($sformatf("a read cut by a core reset %0d cycles in answered %0d with %h, expected ERROR or %h", offset, status, value, before_ops));
      end
    end
    if (kind == 2) expected_base = config_base;
    wait_ready("a core reset");
    wait_gate_idle();
    expect_register(REG_READS, 32'h0, '1, "READS after a core reset");

    if (kind == 0) check_row0(row_now, target, $sformatf("core reset %0d cycles into a gate-row write", offset));
    if (kind == 1) begin
      bump_reserved_ops();
      expect_register(REG_RESERVED_OPS, 32'h1, '1, $sformatf("RESERVED_OPS after a core reset %0d cycles into its read", offset));
    end
    if (kind == 2) begin
      push_request(OP_READ, 4, offset % 64, 2 + reset_iterations % 14, 0, 0);
      wait_reads_done();
    end
    reset_iterations++;
  endtask

  task automatic test_reset_core();
    int tag;
    int status;
    logic [31:0] value;
    int waits;
    int gate_cycles;
    int read_cycles;
    longint start;
    longint first_low;
    longint accepted;
    int earlier;

    watchdog_us = 250.0;
    start_run(RESET_MIN_NS);
    configure(40'h00_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    row_now = plain_row(0);

    // time the crossings undisturbed, in core cycles
    start = cycle;
    start_transfer(0, plain_row(1), '0, tag);
    wait_gate_idle();
    gate_cycles = int'(cycle - start);
    check_row0(row_now, plain_row(1), "undisturbed gate-row write");
    start = cycle;
    ahb_access(0, REG_RESERVED_OPS, '0, status, value, waits);
    read_cycles = int'(cycle - start);
    note($sformatf("a gate-row write takes about %0d core cycles, a core-side read %0d", gate_cycles, read_cycles));

    // reset in each cycle of each transfer
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("core reset in each cycle of a %s", transfer_name(kind)));
      for (int offset = 0; offset <= (kind == 0 ? gate_cycles + 2 : kind == 1 ? read_cycles + 2 : 24); offset++) begin
        core_reset_during(kind, offset);
        if (abort_run) return;
      end
    end

    // read right after a core reset, weight base not zero
    note("READ in the first cycles after a core reset, weight base not zero");
    write_base(40'h3C_8000_0400);
    wait_cycles(60);
    @(negedge core_clk);
    assert_core_reset();
    repeat (19) @(negedge core_clk);
    release_core_reset();
    expected_base = config_base;
    @(posedge core_clk);
    @(posedge core_clk);
    begin
      request_t request;
      request.op = OP_READ;
      request.layer = 0;
      request.expert = 7;
      request.tile = 7;
      request.raw = {14'b0, 6'd7, 4'd7};
      request.deliberate = 1;
      request.race = 0;
      request.not_before = 0;
      request_queue.push_back(request);
    end
    push_sketch(0, select_sketch(12, 22, 32, 42), 0);
    push_request(OP_READ, 0, 9, 9, 0, 0);
    first_low = -1;
    while (first_low < 0) begin
      @(negedge core_clk);
      if (!req_stall) first_low = cycle;
    end
    wait_reads_done();
    if (ignored_requests != 1) fail("the request sent while req_stall was high was not seen");
    if (last_read_cycle != first_low) fail($sformatf("the READ went out %0d cycles after req_stall fell", last_read_cycle - first_low));
    if (fetch_count(0, 9, 9) != 1) fail("the first READ after a core reset did not fetch from the weight base");
    wait_quiet(40);
    if (fetch_count(0, 7, 7) != 0) fail("the request sent while req_stall was high was served");
    expect_register(REG_READS, 32'h1, '1, "READS after an ignored request");

    // read in the first fabric cycle after a core reset
    @(negedge fabric_clk);
    assert_core_reset();
    repeat (8) @(negedge fabric_clk);
    release_core_reset();
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    tag = ahb_post(0, REG_TOKENS, '0);
    ahb_collect(tag, status, value, waits);
    if (status != AHB_OKAY || value != 0) fail($sformatf("the first core-side read after a core reset answered %0d with %h", status, value));
    wait_ready("a core reset");

    // write GATE_ROW during a core reset
    note("GATE_ROW written during a core reset");
    begin
      row_t previous;
      row_t target;
      previous = row_now;
      target = row_now == plain_row(0) ? plain_row(1) : plain_row(0);
      for (int word = 0; word < 8; word++) begin
        if (gate_data_shadow[word] !== target[32 * word +: 32]) begin
          ahb_write(REG_GATE_DATA + 12'(4 * word), target[32 * word +: 32]);
          gate_data_shadow[word] = target[32 * word +: 32];
        end
      end
      @(negedge fabric_clk);
      assert_core_reset();
      repeat (5) @(posedge fabric_clk);
      ahb_write(REG_GATE_ROW, 32'h0);
      expect_register(REG_GATE_STATUS, 32'h0, 32'h1, "GATE_STATUS after a GATE_ROW write during a core reset");
      repeat (2) @(negedge fabric_clk);
      release_core_reset();
      wait_ready("a core reset");
      check_row0(previous, target, "GATE_ROW written during a core reset");
      if (row_now != previous) fail("a GATE_ROW write during a core reset changed the gate row");
    end

    // reset in mid-burst with the subordinate
    note("core reset in mid-burst");
    axi_latency_min = 4;
    axi_latency_max = 4;
    for (int round = 0; round < 3; round++) begin
      if (round == 2) push_sketch(0, select_sketch(44, 54, 13, 23), 0);
      push_request(OP_READ, 0, 5, 3 + round, 0, 0);
      wait_until_stalled();
      while (bursts.size() == 0 || bursts[0].beats < 6 + 10 * round) begin
        @(posedge core_clk);
        if (abort_run) return;
      end
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset in mid-burst");
      expect_read(0, 5, 3 + round, 0, "READ after a core reset in mid-burst");
      expect_read(0, 5, 3 + round, 1, "READ after the refetch");
      if (abort_run) return;
    end

    // A core reset empties the directory but leaves each slot's old tag in place. Fill every slot with
    // tile 0 of a predicted expert, reset, and send the same sketches again in the same order. Each
    // prediction then names the old tags of the four lowest invalid slots, which it must fetch again.
    note("predictions of the old tags of slots that a core reset emptied");
    if (row_now != plain_row(0)) gate_write(0, 0, plain_row(0));
    row_now = plain_row(0);
    for (int pass = 0; pass < 2; pass++) begin
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset");
      directory_checks = 1;
      for (int set = 0; set < 16; set++) begin
        send_sketch(0, select_sketch(set, set + 16, set + 32, set + 48), accepted);
        wait_quiet(20);
        for (int rank = 0; rank < 4; rank++) begin
          if (fetch_count(0, set + 16 * rank, 0) != 1) begin
            fail($sformatf("pass %0d: L0/E%0d/T0, whose fill takes slot %0d, fetched %0d times since the core reset", pass, set + 16 * rank,
                           4 * set + rank, fetch_count(0, set + 16 * rank, 0)));
          end
        end
        if (abort_run) return;
      end
    end

    check_counters("core resets", -1);
    print_figures();
    print_prefetch_figure();
  endtask

  // both resets together

  task automatic test_reset_both();
    longint accepted;
    logic [31:0] value;
    int tag;
    int status;
    int waits;

    watchdog_us = 120.0;
    start_run(RESET_MIN_NS);
    configure(40'h00_0000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);

    for (int round = 0; round < 6; round++) begin
      note($sformatf("both resets together, round %0d", round));
      if (round % 2 == 1) begin
        // start traffic
        push_sketch(0, select_sketch(2 * round, 2 * round + 16, 2 * round + 32, 2 * round + 48), 0);
        push_request(OP_READ, 0, round, 1, 0, 0);
        wait_cycles(20 + 7 * round);
      end
      reset_pair(RESET_MIN_NS, 1);

      // check reset values
      expect_register(REG_CTRL, 32'h0, '1, "CTRL after both resets");
      expect_register(REG_GATE_STATUS, 32'h0, '1, "GATE_STATUS after both resets");
      expect_register(REG_TOKENS, 32'h0, '1, "TOKENS after both resets");
      expect_register(REG_STATUS, 32'h0, '1, "STATUS after both resets");
      expect_register(REG_PREDICTION, 32'h0, '1, "PREDICTION after both resets");
      if (!req_stall || sk_ready) fail("req_stall low or sk_ready high before the configuration after both resets");

      // configure, then miss, hit and predict from kept gate rows
      configure(40'(round) << 30, 0, CTRL_ENABLE | CTRL_PREDICT);
      expect_read(0, 60, round, 0, "first READ after both resets");
      expect_read(0, 60, round, 1, "second READ after both resets");
      send_sketch(0, select_sketch(1, 11, 21, 31), accepted);
      check_prediction("prediction from gate rows kept across both resets");
      check_counters($sformatf("both resets, round %0d", round), 0);
      if (abort_run) return;
    end
    print_figures();
    print_prefetch_figure();
  endtask

  // replacement, decay and predicted flags

  // Send a READ that misses, after checking that the model takes the slot that the test planned.
  task automatic demand_victim(int layer, int expert, int tile, int planned, string why);
    int slot;
    slot = directory.victim(1);
    if (slot != planned) fail($sformatf("%s: the reference model takes slot %0d, the test planned slot %0d", why, slot, planned));
    expect_read(layer, expert, tile, 0, why);
    slot = directory.find(tile_key(layer, expert, tile));
    if (slot != planned) fail($sformatf("%s: the reference model placed %s in slot %0d", why, key_name(tile_key(layer, expert, tile)), slot));
  endtask

  task automatic send_quiet(int layer, row_t sketch);
    longint accepted;
    send_sketch(layer, sketch, accepted);
    wait_quiet(40);
  endtask

  // Send a sketch that is accepted an odd number of cycles after the previous one. While idle,
  // sk_ready is high every other cycle, so its phase is moved by clearing and setting
  // CTRL.PREDICT until a high cycle lies at an odd distance.
  task automatic send_quiet_odd(int layer, row_t sketch);
    longint previous;
    int guard;
    bit placed;
    previous = last_accept;
    wait_quiet(40);
    placed = 0;
    for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
      guard = 0;
      @(negedge core_clk);
      while (!sk_ready && guard < 8) begin
        @(negedge core_clk);
        guard++;
      end
      if (sk_ready && (cycle - previous) % 2 == 1) begin
        push_sketch(layer, sketch, cycle + 2);
        placed = 1;
      end else begin
        write_ctrl(CTRL_ENABLE);
        repeat (attempt + 1) @(posedge fabric_clk);
        write_ctrl(CTRL_ENABLE | CTRL_PREDICT);
        wait_cycles(12);
      end
    end
    if (!placed) begin
      fail("sk_ready was never high at an odd distance from the previous sketch");
      return;
    end
    while (last_accept == previous) @(posedge core_clk);
    if ((last_accept - previous) % 2 != 1) fail($sformatf("sketch accepted %0d cycles after the previous one, planned an odd distance", last_accept - previous));
    note($sformatf("sketch accepted %0d cycles after the previous one", last_accept - previous));
    wait_quiet(40);
  endtask

  // Send a sketch and wait only until its prediction has landed.
  task automatic send_settled(int layer, row_t sketch);
    longint accepted;
    send_sketch(layer, sketch, accepted);
    while (cycle - accepted < PREDICTION_SETTLED) @(posedge core_clk);
  endtask

  // A prediction that makes the held victim and the runner-up behind it predicted again, while
  // three prefetches are outstanding. Slots 0 to 3 hold unpredicted prefetches of count 0 and
  // slots 4 to 59 count 1, so the miss must take slot 2, and its address must meet the bound.
  task automatic victim_repredicted();
    longint accepted;
    int latency;

    note("core reset, then a prediction that predicts the two lowest victims again");
    @(negedge core_clk);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    wait_ready("a core reset");
    axi_in_order = 0;

    // prefetch slots 0 to 3, count 0
    send_quiet(3, select_sketch(1, 2, 4, 7));

    // fill slots 4 to 59 by demand, count 1
    note("demand fills of slots 4 to 59");
    for (int expert = 0; expert < 56; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
    wait_reads_done();

    // prefetch slots 60 to 63 with their last beats withheld, so slots 0 to 3 lose their flags
    note("prefetches into slots 60 to 63 with their last beats withheld");
    axi_hold_last = 1;
    send_sketch(3, select_sketch(9, 10, 13, 14), accepted);
    wait_last_beats_held(4);
    axi_hold_last = 0;
    release_last_beat(tile_key(3, 9, 0), cycle + 2);
    wait_cycles(62);
    if (outstanding_prefetches() != 3) fail($sformatf("%0d prefetches outstanding, expected 3", outstanding_prefetches()));

    // experts 1 and 2 are predicted again in slots 0 and 1, expert 9 is held and 17 misses
    note("a prediction of experts 1, 2, 9 and 17");
    send_sketch(3, select_sketch(1, 2, 9, 17), accepted);
    wait_prefetch_address(3, 17);
    wait_cycles(1);
    latency = newest_prefetch_latency();
    note($sformatf("first prefetch address %0d cycles after the sketch, bound %0d", latency, PREFETCH_BOUND));
    if (latency < 0 || latency > PREFETCH_BOUND) begin
      fail($sformatf("re-predicted victims: first prefetch address %0d cycles after the sketch, bound %0d", latency, PREFETCH_BOUND));
    end

    // release the other last beats and check that the miss took slot 2
    release_last_beat(tile_key(3, 10, 0), cycle + 2);
    release_last_beat(tile_key(3, 13, 0), cycle + 3);
    release_last_beat(tile_key(3, 14, 0), cycle + 4);
    wait_quiet(40);
    if (directory.find(tile_key(3, 17, 0)) != 2) fail("the reference model did not place L3/E17/T0 in slot 2");
    expect_read(3, 17, 0, 1, "prefetch after re-predicted victims");
    expect_read(3, 7, 0, 1, "slot 3 kept, slot 2 is the lower of the two");
    expect_read(3, 1, 0, 1, "slot 0 predicted again");
    expect_read(3, 2, 0, 1, "slot 1 predicted again");
    expect_read(3, 4, 0, 0, "slot 2 taken by the prefetch");
    check_counters("re-predicted victims", 0);
  endtask

  // A prediction that makes the held victim and the next-ranked slot predicted again while no other
  // slot ties with their count. Slots 0 to 3 hold unpredicted prefetches of experts 1, 2, 4 and 7;
  // two of them keep count 0 and the other two are read twice (count 2), slots 4 to 59 hold count 1
  // and slots 60 to 63 are filling. A prediction of the two count-0 experts, the held expert 9 and
  // the miss 17 leaves slot 4 as the victim that the rule names, and the miss's address must meet
  // the bound. One round for each pair of count-0 slots, with the miss ranked last and second.
  // Two more rounds send a READ hit of another tile (slot 14) whose compare cycle is the first or
  // second cycle in which the spare holds the search's result: a READ of another tile must not
  // block the spare.
  task automatic victim_pair_repredicted();
    longint accepted;
    int latency;
    int experts [4] = '{1, 2, 4, 7};
    int pairs [5][2] = '{'{0, 1}, '{0, 2}, '{1, 3}, '{2, 3}, '{0, 1}};
    int first;
    int second;
    row_t sketch;

    for (int round = 0; round < 10 && !abort_run; round++) begin
      first = experts[pairs[round / 2][0]];
      second = experts[pairs[round / 2][1]];
      note($sformatf("core reset, then a prediction of the count-0 experts %0d and %0d with no tie (round %0d)", first, second, round));
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset");
      write_decay(0);
      axi_in_order = 0;

      // prefetch slots 0 to 3, count 0, and raise the two experts outside the pair to count 2
      send_quiet(3, select_sketch(1, 2, 4, 7));
      foreach (experts[index]) begin
        if (experts[index] != first && experts[index] != second) begin
          for (int read = 0; read < 2; read++) expect_read(3, experts[index], 0, 1, "count 2 outside the pair");
        end
      end

      // fill slots 4 to 59 by demand, count 1
      for (int expert = 0; expert < 56; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
      wait_reads_done();

      // prefetch slots 60 to 63 with their last beats withheld, so slots 0 to 3 lose their flags
      axi_hold_last = 1;
      send_sketch(3, select_sketch(9, 10, 13, 14), accepted);
      wait_last_beats_held(4);
      axi_hold_last = 0;
      release_last_beat(tile_key(3, 9, 0), cycle + 2);
      wait_cycles(62);
      if (outstanding_prefetches() != 3) fail($sformatf("%0d prefetches outstanding, expected 3", outstanding_prefetches()));
      if (directory.victim(0) != pairs[round / 2][0]) fail($sformatf("the reference model names slot %0d as victim, planned slot %0d", directory.victim(0), pairs[round / 2][0]));

      // the pair, the held expert 9 and the miss 17, the miss last or second
      sketch = (round % 2 == 0 || round >= 8) ? select_sketch(first, second, 9, 17) : select_sketch(9, 17, first, second);
      send_sketch(3, sketch, accepted);
      if (round >= 8) begin
        // sent three cycles before the bound, its compare cycle is the spare's first cycle, and
        // one cycle later in the last round
        push_request(OP_READ, 0, 10, 2, accepted + PREFETCH_BOUND - 3 + (round - 8), 0);
      end
      wait_prefetch_address(3, 17);
      wait_cycles(1);
      latency = newest_prefetch_latency();
      note($sformatf("pair %0d and %0d predicted again: first prefetch address %0d cycles after the sketch, bound %0d", first, second, latency, PREFETCH_BOUND));
      if (latency < 0 || latency > PREFETCH_BOUND) begin
        fail($sformatf("held victim and next-ranked slot predicted again (experts %0d and %0d, round %0d): first prefetch address %0d cycles after the sketch, bound %0d",
                       first, second, round, latency, PREFETCH_BOUND));
      end
      wait_reads_done();

      // release the other last beats and check that the miss took slot 4
      release_last_beat(tile_key(3, 10, 0), cycle + 2);
      release_last_beat(tile_key(3, 13, 0), cycle + 3);
      release_last_beat(tile_key(3, 14, 0), cycle + 4);
      wait_quiet(40);
      if (directory.find(tile_key(3, 17, 0)) != 4) fail($sformatf("the reference model placed L3/E17/T0 in slot %0d, planned slot 4", directory.find(tile_key(3, 17, 0))));
      expect_read(3, 17, 0, 1, "prefetch after the held victim and the next-ranked slot were predicted again");
      expect_read(3, first, 0, 1, "first slot of the pair predicted again");
      expect_read(3, second, 0, 1, "second slot of the pair predicted again");
      expect_read(0, 0, 2, 0, "slot 4 taken by the prefetch");
      check_counters($sformatf("pair predicted again, round %0d", round), 0);
    end
  endtask

  // The tied spare in each of slots 6 to 63, one round per slot. Slots 0 and 1 hold experts 0 and 2
  // of layer 3 at count 1, slot 2 the repeated expert of the first round and slots 3 to 5 the
  // prefetches of experts 1, 3 and 5 with their last beats withheld. In round k slot k is at count 1,
  // the swept slots below it at 3 and the rest at 2, so a prediction of experts 0 and 2 leaves slot k
  // as the only slot tied with the held victim. Its prefetch must take slot k, one cycle before the bound.
  task automatic tied_spare_each_slot();
    longint accepted;
    int latency;
    int repeated_expert;
    int missing_expert;
    int missing [$];
    int planned [6] = '{0, 2, 6, 1, 3, 5};

    note("core reset, then the tied spare in each of slots 6 to 63");
    @(negedge core_clk);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    wait_ready("a core reset");
    write_decay(0);
    axi_in_order = 0;

    // Order the missing experts so that two rounds in a row never use the same sketch byte. Expert
    // 4 shares a byte with the withheld expert 5, so it goes last, where no sketch names both.
    for (int expert = 8; expert < EXPERTS; expert += 2) missing.push_back(expert);
    missing.push_back(7);
    for (int expert = 9; expert < EXPERTS; expert += 2) missing.push_back(expert);
    missing.push_back(4);

    // demand fills of experts 0 and 2 into slots 0 and 1, count 1
    expect_read(3, 0, 0, 0, "tied spare: expert 0 into slot 0");
    expect_read(3, 2, 0, 0, "tied spare: expert 2 into slot 1");

    // prefetch slots 2 to 5 and withhold the last beats of slots 3 to 5
    axi_hold_last = 1;
    send_sketch(3, select_sketch(6, 1, 3, 5), accepted);
    wait_last_beats_held(4);
    axi_hold_last = 0;
    release_last_beat(tile_key(3, 6, 0), cycle + 2);
    while (tile_in_flight(tile_key(3, 6, 0)) && !abort_run) @(posedge core_clk);
    foreach (planned[slot]) begin
      if (directory.find(tile_key(3, planned[slot], 0)) != slot) fail($sformatf("tied spare: the reference model did not place L3/E%0d/T0 in slot %0d", planned[slot], slot));
    end
    for (int read = 0; read < 3; read++) expect_read(3, 6, 0, 1, "tied spare: count of slot 2");

    // fill slots 6 to 63 by demand, count 1, and raise slots 7 to 63 to count 2
    note("tied spare: demand fills of slots 6 to 63");
    for (int slot = 6; slot < SLOTS; slot++) push_request(OP_READ, 0, slot - 6, 1, 0, 0);
    wait_reads_done();
    for (int slot = 7; slot < SLOTS; slot++) push_request(OP_READ, 0, slot - 6, 1, 0, 0);
    wait_reads_done();
    if (abort_run) return;

    repeated_expert = 6;
    for (int slot = 6; slot < SLOTS; slot++) begin
      missing_expert = missing.pop_front();

      // predict experts 0 and 2 again, with the repeated expert and one miss
      send_sketch(3, select_sketch(0, 2, repeated_expert, missing_expert), accepted);
      wait_prefetch_address(3, missing_expert);
      wait_cycles(1);
      latency = newest_prefetch_latency();
      // The tied spare is taken in the second cycle after the landing, so the address leaves one
      // cycle before the bound, as the specification gives it; the search's own result would be
      // a cycle later.
      note($sformatf("tied spare in slot %0d: first prefetch address %0d cycles after the sketch, bound %0d", slot, latency, PREFETCH_BOUND));
      if (latency != PREFETCH_BOUND - 1) begin
        fail($sformatf("tied spare in slot %0d: first prefetch address %0d cycles after the sketch, expected %0d (bound %0d)", slot, latency,
                       PREFETCH_BOUND - 1, PREFETCH_BOUND));
      end
      if (directory.find(tile_key(3, missing_expert, 0)) != slot) fail($sformatf("the reference model did not place L3/E%0d/T0 in slot %0d", missing_expert, slot));

      // raise the new tile to count 3, above every slot still to come
      while (tile_in_flight(tile_key(3, missing_expert, 0)) && !abort_run) @(posedge core_clk);
      for (int read = 0; read < 3; read++) expect_read(3, missing_expert, 0, 1, $sformatf("tied spare in slot %0d: prefetched tile", slot));
      if (abort_run || slot == SLOTS - 1) break;

      // drop the next slot to count 1 and clear the flags of experts 0 and 2
      demand_victim(0, slot - 6, 2, slot + 1, $sformatf("tied spare: demand fill of slot %0d", slot + 1));
      send_settled(3, select_sketch(missing_expert, 1, 3, 5));
      repeated_expert = missing_expert;
    end

    // release the withheld beats and read every tile the reference model holds
    release_last_beat(tile_key(3, 1, 0), cycle + 2);
    release_last_beat(tile_key(3, 3, 0), cycle + 3);
    release_last_beat(tile_key(3, 5, 0), cycle + 4);
    wait_quiet(40);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (directory.state[slot] == SLOT_VALID) begin
        push_request(OP_READ, key_layer(directory.key[slot]), key_expert(directory.key[slot]), key_tile(directory.key[slot]), 0, 0);
      end
    end
    wait_reads_done();
    check_counters("tied spare", 0);
  endtask

  task automatic test_replacement();
    int saturated_slot;
    int saturated_key;

    watchdog_us = 750.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 2;
    axi_latency_max = 2;
    configure(40'h00_1000_0000, 4, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(3, 0);
    load_layer(5, 0);
    load_layer(7, 0);
    directory_checks = 1;

    // fill slots 0 to 31 by demand, count 1
    note("demand fills of slots 0 to 31");
    for (int expert = 0; expert < 28; expert++) push_request(OP_READ, 0, expert, 1, 0, 0);
    for (int expert = 8; expert < 16; expert += 2) push_request(OP_READ, 3, expert, 0, 0, 0);
    wait_reads_done();

    // prefetch slots 32 to 35, count 0
    note("sketch 1: layer 3 predicts experts 0, 2, 4 and 6 into slots 32 to 35");
    send_quiet(3, select_sketch(0, 2, 4, 6));
    for (int slot = 32; slot < 36; slot++) begin
      if (directory.key[slot] != tile_key(3, 2 * (slot - 32), 0) || !directory.predicted(slot)) begin
        fail($sformatf("the reference model does not hold a predicted L3/E%0d/T0 in slot %0d", 2 * (slot - 32), slot));
      end
    end

    // fill slots 36 to 63 by demand, count 1
    note("demand fills of slots 36 to 63");
    for (int expert = 28; expert < 52; expert++) push_request(OP_READ, 0, expert, 1, 0, 0);
    for (int expert = 0; expert < 8; expert += 2) push_request(OP_READ, 5, expert, 0, 0, 0);
    wait_reads_done();
    if (directory.valid_slots() != SLOTS) fail($sformatf("the reference model holds %0d valid slots, expected 64", directory.valid_slots()));

    // raise every count to 2 except slot 0 and the prefetched slots
    note("second READs of slots 1 to 31 and 36 to 63");
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (slot < 32 || slot >= 36) push_request(OP_READ, key_layer(directory.key[slot]), key_expert(directory.key[slot]), key_tile(directory.key[slot]), 0, 0);
    end
    wait_reads_done();

    // A prediction for layer 5 leaves the flags of layer 3 alone, so slot 0 (count 1) goes before slot 32 (count 0).
    // Sketches 2 and 3 are each accepted an odd number of cycles after the one before, so that the
    // decay counts tokens in odd and even cycles alike.
    note("sketch 2: layer 5 predicts tiles it holds, slots 32 to 35 stay predicted");
    send_quiet_odd(5, select_sketch(0, 2, 4, 6));
    demand_victim(0, 52, 1, 0, "miss after a prediction for another layer");
    expect_read(3, 0, 0, 1, "slot 32 still predicted for layer 3");

    // A newer prediction for layer 3 that names other experts clears the flags of slots 32 to 35.
    note("sketch 3: layer 3 predicts experts 8 to 14, slots 32 to 35 lose their flags");
    send_quiet_odd(3, select_sketch(8, 10, 12, 14));
    demand_victim(0, 53, 1, 33, "miss after slots 32 to 35 lost their flags");
    expect_read(0, 52, 1, 1, "slot 0 kept, no count halved before the fourth sketch");

    // The fourth sketch halves every count: slots 32 and 33 fall from 1 to 0 and tie slot 34.
    note("sketch 4: every count halves");
    send_quiet(3, select_sketch(8, 10, 12, 14));
    demand_victim(0, 54, 1, 32, "miss after the counts halved");
    expect_read(3, 4, 0, 1, "slot 34 kept, the lower slot 32 tied it after the halving");

    // A failed prefetch leaves its slot invalid, so the next prediction fetches the tile again.
    note("sketch 5: layer 7 predicts experts 16 to 22, the fill of rank 1 fails");
    axi_error_key = tile_key(7, 18, 0);
    axi_error_beat = 5;
    axi_error_response = 2'b10;
    send_quiet(7, select_sketch(16, 18, 20, 22));
    if (directory.state[35] != SLOT_INVALID) fail("the reference model did not put the failed fill of L7/E18/T0 in slot 35");
    note("sketch 6: layer 7 predicts expert 18 first");
    send_quiet(7, select_sketch(18, 16, 20, 22));
    if (fetch_count(7, 18, 0) != 2) fail($sformatf("L7/E18/T0 fetched %0d times, expected 2", fetch_count(7, 18, 0)));
    for (int expert = 16; expert < 24; expert += 2) expect_read(7, expert, 0, 1, "prefetched tile of layer 7");

    // Read the lowest-count slot until a count that wrapped would be 0, so that it would be the next victim.
    saturated_slot = directory.victim(0);
    saturated_key = directory.key[saturated_slot];
    note($sformatf("%0d READs of %s in slot %0d, count %0d, to saturate its count", 256 - directory.count[saturated_slot],
                   key_name(saturated_key), saturated_slot, directory.count[saturated_slot]));
    for (int index = directory.count[saturated_slot]; index < 256; index++) begin
      push_request(OP_READ, key_layer(saturated_key), key_expert(saturated_key), key_tile(saturated_key), 0, 0);
    end
    wait_reads_done();
    if (directory.count[saturated_slot] != 255) begin
      fail($sformatf("the reference model counts %0d in slot %0d, expected 255", directory.count[saturated_slot], saturated_slot));
    end
    expect_read(0, 55, 1, 0, "miss after a count saturated");
    expect_read(key_layer(saturated_key), key_expert(saturated_key), key_tile(saturated_key), 1, "slot whose count saturated at 255");

    // check that every tile the model holds still hits
    note("READs of every tile the reference model holds");
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (directory.state[slot] == SLOT_VALID) begin
        push_request(OP_READ, key_layer(directory.key[slot]), key_expert(directory.key[slot]), key_tile(directory.key[slot]), 0, 0);
      end
    end
    wait_reads_done();

    // Queue two prefetches of layer 7 behind four slow ones, then a newer layer, so that layer 7 is no
    // longer the latest when its prefetches get their turn. Its lower two ranks are held already, so
    // its rank 1 is the last entry in the queue, and it must still issue.
    note("queued prefetches of layer 7 issuing after a newer layer's");
    push_request(OP_READ, 7, 16, 0, 0, 0);
    push_request(OP_READ, 7, 18, 0, 0, 0);
    wait_reads_done();
    wait_quiet(20);
    axi_latency_min = 150;
    axi_latency_max = 150;
    send_settled(3, select_sketch(40, 42, 44, 46));
    send_settled(7, select_sketch(40, 42, 16, 18));
    send_settled(5, select_sketch(40, 42, 44, 46));
    wait_quiet(40);
    axi_latency_min = 2;
    axi_latency_max = 2;
    expect_read(7, 40, 0, 1, "prefetched tile of layer 7 after a newer layer");
    expect_read(7, 42, 0, 1, "last queued prefetch of layer 7 after a newer layer");

    check_counters("replacement", 0);
    victim_repredicted();
    victim_pair_repredicted();
    tied_spare_each_slot();
    victim_read_each_cycle();
    victim_read_sweep();
    victim_read_runner_up();
    print_figures();
    print_prefetch_figure();
  endtask

  // A READ of the slot that a prefetch is about to take, sent in each of eight cycles before the
  // bound, and in five of them with the runner-up further away. Slots 0 to 3 hold unpredicted prefetches of experts 1, 2, 4 and 7 of layer 3, slots 4 to 59
  // demand fills of count 1 and slots 60 to 63 prefetches with their last beats withheld. A
  // prediction of experts 1, 2, 9 and 17 makes slots 0 and 1 predicted; the miss 17 must take the
  // slot that the rule names. In the first eight rounds experts 4 and 7 are at count 2, so the victim
  // is slot 4 and the READ goes to slot 4's tile, sent 10 to 3 cycles before the bound. In the last
  // eight they stay at count 0, so slot 2 ties with the held count and the READ goes to slot 2's tile,
  // sent 11 to 4 cycles before the bound, since the tied slot is allocated a cycle earlier. The
  // address must meet the bound in every round; the READ keeps its slot, and the prefetch takes the
  // next slot that the rule names (5 or 3). Ten more rounds raise slots 5 to 7, or 5 to 15, to
  // count 2, so that the runner-up is slot 8, in another group of four, or slot 16, in another
  // group of sixteen, and send the READ 7 to 3 cycles before the bound. A READ sent later than
  // these is compared after the allocation has taken its slot; the reference model allocates when
  // the address is seen and so cannot follow that order, and such READs are not sent here.
  task automatic victim_read_each_cycle();
    longint accepted;
    longint sent;
    int latency;
    int offset;
    bit tied;
    bit read_hit;
    int read_key;
    int next_key;
    int read_slot;
    int next_slot;

    for (int round = 0; round < 26 && !abort_run; round++) begin
      tied = round >= 8 && round < 16;
      offset = round < 16 ? PREFETCH_BOUND - (tied ? 11 : 10) + round % 8 : PREFETCH_BOUND - 7 + (round - 16) % 5;
      read_slot = tied ? 2 : 4;
      // the runner-up in slot 4's own group of four, in another group of the same sixteen, or
      // in another sixteen, with the slots between at count 2
      next_slot = tied ? 3 : round < 16 ? 5 : round < 21 ? 8 : 16;
      read_key = tied ? tile_key(3, 4, 0) : tile_key(0, 0, 2);
      next_key = tied ? tile_key(3, 7, 0) : tile_key(0, next_slot - 4, 2);
      note($sformatf("core reset, then a READ of slot %0d sent %0d cycles after a prediction that makes it the victim (round %0d)", read_slot, offset, round));
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset");
      write_decay(0);
      axi_in_order = 0;

      // prefetch slots 0 to 3, count 0, and raise experts 4 and 7 to count 2 unless they tie
      send_quiet(3, select_sketch(1, 2, 4, 7));
      if (!tied) begin
        for (int read = 0; read < 2; read++) expect_read(3, 4, 0, 1, "victim READ: count 2 of slot 2");
        for (int read = 0; read < 2; read++) expect_read(3, 7, 0, 1, "victim READ: count 2 of slot 3");
      end

      // fill slots 4 to 59 by demand, count 1, and raise the slots between 4 and the runner-up
      for (int expert = 0; expert < 56; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
      wait_reads_done();
      for (int slot = 5; slot < next_slot && !tied; slot++) push_request(OP_READ, 0, slot - 4, 2, 0, 0);
      wait_reads_done();

      // prefetch slots 60 to 63 with their last beats withheld; expert 9's lands
      axi_hold_last = 1;
      send_sketch(3, select_sketch(9, 10, 13, 14), accepted);
      wait_last_beats_held(4);
      axi_hold_last = 0;
      release_last_beat(tile_key(3, 9, 0), cycle + 2);
      wait_cycles(62);
      if (outstanding_prefetches() != 3) fail($sformatf("%0d prefetches outstanding, expected 3", outstanding_prefetches()));
      if (directory.find(read_key) != read_slot) fail($sformatf("the reference model holds %s in slot %0d, planned slot %0d", key_name(read_key), directory.find(read_key), read_slot));
      if (directory.find(next_key) != next_slot) fail($sformatf("the reference model holds %s in slot %0d, planned slot %0d", key_name(next_key), directory.find(next_key), next_slot));

      send_sketch(3, select_sketch(1, 2, 9, 17), accepted);
      sent = accepted + offset;
      push_request(OP_READ, key_layer(read_key), key_expert(read_key), key_tile(read_key), sent, 0);
      wait_prefetch_address(3, 17);
      wait_cycles(1);
      latency = newest_prefetch_latency();
      wait_reads_done();
      read_hit = last_read_hit;
      if (last_request_cycle != sent) fail($sformatf("victim READ: the READ went out %0d cycles after the sketch, planned %0d", last_request_cycle - accepted, offset));
      note($sformatf("READ of slot %0d sent %0d cycles after the sketch (%s): first prefetch address %0d cycles after the sketch, bound %0d",
                     read_slot, offset, outcome_name(read_hit), latency, PREFETCH_BOUND));
      if (latency < 0 || latency > PREFETCH_BOUND) begin
        fail($sformatf("READ of the victim slot %0d sent %0d cycles after the sketch (round %0d): first prefetch address %0d cycles after the sketch, bound %0d",
                       read_slot, offset, round, latency, PREFETCH_BOUND));
      end

      // release the other last beats; a READ that hit keeps its slot and the next slot is taken
      release_last_beat(tile_key(3, 10, 0), cycle + 2);
      release_last_beat(tile_key(3, 13, 0), cycle + 3);
      release_last_beat(tile_key(3, 14, 0), cycle + 4);
      wait_quiet(40);
      expect_read(3, 17, 0, 1, "victim READ: the prefetched tile");
      if (!read_hit) fail($sformatf("victim READ: the READ of slot %0d sent %0d cycles after the sketch missed (round %0d)", read_slot, offset, round));
      expect_read(key_layer(read_key), key_expert(read_key), key_tile(read_key), 1, $sformatf("victim READ: the READ's slot %0d kept (round %0d)", read_slot, round));
      if (next_slot > 5) expect_read(0, 1, 2, 1, $sformatf("victim READ: slot 5 (count 2) kept (round %0d)", round));
      expect_read(key_layer(next_key), key_expert(next_key), key_tile(next_key), 0, $sformatf("victim READ: slot %0d taken by the prefetch (round %0d)", next_slot, round));
      expect_read(3, 1, 0, 1, "victim READ: slot 0 predicted again");
      expect_read(3, 2, 0, 1, "victim READ: slot 1 predicted again");
      check_counters($sformatf("victim READ, round %0d", round), 0);
    end
  endtask

  // The victim W and its runner-up R moved over the slots, one round each, so that every group of
  // four and of sixteen serves once as the victim's group and once as the runner-up's. Slots below W
  // are raised to count 3 and the slots between W and R to count 2; W and R keep count 1. Slots 0 to
  // 3 and 60 to 63 are set up as in the rounds above, and a prediction of experts 1, 2, 9 and 17 makes
  // W the victim. A READ of W's tile is sent 4 cycles before the bound. The prefetch must meet the
  // bound and take R, and the slot after W must stay when it is not R. In the first 13 rounds R is
  // the first slot of the next group of four (W = 4, 8, ..., 52), in the last 13 it is the slot after
  // W in its own group.
  task automatic victim_read_sweep();
    longint accepted;
    int latency;
    int w;
    int r;

    for (int round = 0; round < 26 && !abort_run; round++) begin
      w = 4 * (round % 13 + 1);
      r = round < 13 ? w + 4 : w + 1;
      note($sformatf("core reset, then a READ of the victim slot %0d with the runner-up in slot %0d (sweep round %0d)", w, r, round));
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset");
      write_decay(0);
      axi_in_order = 0;

      send_quiet(3, select_sketch(1, 2, 4, 7));
      for (int read = 0; read < 2; read++) expect_read(3, 4, 0, 1, "victim sweep: count 2 of slot 2");
      for (int read = 0; read < 2; read++) expect_read(3, 7, 0, 1, "victim sweep: count 2 of slot 3");
      for (int expert = 0; expert < 56; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
      wait_reads_done();
      for (int slot = 4; slot < w; slot++) begin
        for (int read = 0; read < 2; read++) push_request(OP_READ, 0, slot - 4, 2, 0, 0);
      end
      for (int slot = w + 1; slot < r; slot++) push_request(OP_READ, 0, slot - 4, 2, 0, 0);
      wait_reads_done();

      axi_hold_last = 1;
      send_sketch(3, select_sketch(9, 10, 13, 14), accepted);
      wait_last_beats_held(4);
      axi_hold_last = 0;
      release_last_beat(tile_key(3, 9, 0), cycle + 2);
      wait_cycles(62);
      if (directory.find(tile_key(0, w - 4, 2)) != w || directory.find(tile_key(0, r - 4, 2)) != r) begin
        fail($sformatf("victim sweep: the reference model does not hold slots %0d and %0d as planned", w, r));
      end

      send_sketch(3, select_sketch(1, 2, 9, 17), accepted);
      push_request(OP_READ, 0, w - 4, 2, accepted + PREFETCH_BOUND - 4, 0);
      wait_prefetch_address(3, 17);
      wait_cycles(1);
      latency = newest_prefetch_latency();
      wait_reads_done();
      if (!last_read_hit) fail($sformatf("victim sweep: the READ of slot %0d missed (round %0d)", w, round));
      if (latency < 0 || latency > PREFETCH_BOUND) begin
        fail($sformatf("victim sweep: READ of the victim slot %0d (round %0d): first prefetch address %0d cycles after the sketch, bound %0d",
                       w, round, latency, PREFETCH_BOUND));
      end

      release_last_beat(tile_key(3, 10, 0), cycle + 2);
      release_last_beat(tile_key(3, 13, 0), cycle + 3);
      release_last_beat(tile_key(3, 14, 0), cycle + 4);
      wait_quiet(40);
      expect_read(3, 17, 0, 1, "victim sweep: the prefetched tile");
      expect_read(0, w - 4, 2, 1, $sformatf("victim sweep: the READ's slot %0d kept (round %0d)", w, round));
      if (r != w + 1) expect_read(0, w - 3, 2, 1, $sformatf("victim sweep: slot %0d (count 2) kept (round %0d)", w + 1, round));
      expect_read(0, r - 4, 2, 0, $sformatf("victim sweep: slot %0d taken by the prefetch (round %0d)", r, round));
      check_counters($sformatf("victim sweep, round %0d", round), 0);
    end
  endtask

  // A READ of the held victim A (slot 4, count 1) while a prefetch waits for a free ID. Four prefetches
  // of layer 3 fill slots 0 to 3 with their last beats withheld, slots 4 to 63 hold demand fills of
  // count 1 and slots 6 to 63 are read once more (count 2), so A and B (slot 5) are the only count-1
  // slots. A prediction of layer 5 queues four prefetches. A READ of A's tile is sent a number of cycles
  // before the last beat under ID 1 is taken, which lets the first queued prefetch allocate. That
  // prefetch must take B, or A when its allocation goes before the READ's compare; slot 6 (count 2)
  // must stay.
  task automatic victim_read_runner_up();
    longint accepted;
    longint landing;
    int early;
    int id_key;
    bit read_hit;
    int layer3 [4] = '{1, 2, 4, 7};

    for (int round = 0; round < 12 && !abort_run; round++) begin
      early = 11 - round;
      note($sformatf("core reset, then a READ of the held victim %0d cycles before a queued prefetch gets its ID (round %0d)", early, round));
      @(negedge core_clk);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_ready("a core reset");
      write_decay(0);
      axi_in_order = 0;

      // four prefetches into slots 0 to 3, each last beat withheld
      axi_hold_last = 1;
      send_sketch(3, select_sketch(1, 2, 4, 7), accepted);
      wait_last_beats_held(4);
      axi_hold_last = 0;

      // slots 4 to 63 by demand at count 1, then slots 6 to 63 at count 2
      for (int expert = 0; expert < 60; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
      wait_reads_done();
      for (int expert = 2; expert < 60; expert++) push_request(OP_READ, 0, expert, 2, 0, 0);
      wait_reads_done();
      if (directory.find(tile_key(0, 0, 2)) != 4 || directory.find(tile_key(0, 1, 2)) != 5 || directory.find(tile_key(0, 2, 2)) != 6) begin
        fail("runner-up: the reference model did not place the demand fills in slots 4 to 6 as planned");
      end

      // a prediction of layer 5 queues four prefetches
      send_sketch(5, select_sketch(1, 2, 4, 7), accepted);
      wait_cycles(PREDICTION_SETTLED);
      if (outstanding_prefetches() != 4) fail($sformatf("runner-up: %0d prefetches outstanding, expected 4", outstanding_prefetches()));

      id_key = -1;
      foreach (layer3[index]) begin
        if (burst_id(tile_key(3, layer3[index], 0)) == 1) id_key = tile_key(3, layer3[index], 0);
      end
      if (id_key < 0) fail("runner-up: no withheld burst under ID 1");
      landing = cycle + 40;
      push_request(OP_READ, 0, 0, 2, landing - early, 0);
      release_last_beat(id_key, landing);
      // withhold the first queued prefetch's last beat too, so that its ID stays busy and no other
      // prefetch follows it
      axi_hold_last = 1;
      wait_prefetch_address(5, 1);
      wait_reads_done();
      read_hit = last_read_hit;
      if (last_request_cycle != landing - early) fail($sformatf("runner-up: the READ went out %0d cycles before the last beat, planned %0d", landing - last_request_cycle, early));
      wait_last_beats_held(4);
      axi_hold_last = 0;
      note($sformatf("READ of slot 4 sent %0d cycles before the last beat under ID 1: %s", early, outcome_name(read_hit)));

      // slot 6 stays; slot 4 stays when its READ hit
      expect_read(0, 2, 2, 1, $sformatf("runner-up: slot 6 (count 2) kept while slot 5 (count 1) was free (round %0d)", round));
      if (read_hit) expect_read(0, 0, 2, 1, $sformatf("runner-up: slot 4 kept after its READ hit (round %0d)", round));

      // let the rest drain
      foreach (layer3[index]) begin
        if (tile_key(3, layer3[index], 0) != id_key) release_last_beat(tile_key(3, layer3[index], 0), cycle + 2 + index);
      end
      release_last_beat(tile_key(5, 1, 0), cycle + 6);
      wait_quiet(40);
      expect_read(5, 1, 0, 1, "runner-up: the first queued prefetch");
      check_counters($sformatf("runner-up, round %0d", round), -1);
    end
  endtask


  // model-checker counterexamples

  int fresh_pool [2][$];

  function automatic void fill_fresh_pool();
    for (int layer = 0; layer < 2; layer++) begin
      fresh_pool[layer].delete();
      for (int expert = 3; expert < 64; expert += 2) begin
        if (expert != 11 && expert != 21 && expert != 31 && expert != 41) fresh_pool[layer].push_back(expert);
      end
    end
  endfunction

  function automatic int fresh_expert(int layer);
    return fresh_pool[layer].pop_front();
  endfunction

  // Place a READ of tile 0 of a fresh expert at an offset from the cycle the sketch that predicts it was
  // accepted; exactly one address and the right data must follow, whichever allocation wins.
  task automatic allocation_race(string name, int first_offset, int last_offset);
    longint accepted;
    int fresh;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      fresh = fresh_expert(0);
      wait_quiet(20);
      send_sketch(0, select_sketch(fresh, 10, 20, 30), accepted);
      push_request(OP_READ, 0, fresh, 0, accepted + offset, 1);
      wait_reads_done();
      if (last_request_cycle != accepted + offset) fail($sformatf("%s: the READ went out %0d cycles after the sketch, planned %0d", name, last_request_cycle - accepted, offset));
      wait_quiet(20);
      if (fetch_count(0, fresh, 0) != 1) fail($sformatf("%s: L0/E%0d/T0 fetched %0d times", name, fresh, fetch_count(0, fresh, 0)));
      expect_read(0, fresh, 0, 1, name);
      if (abort_run) return;
    end
  endtask

  task automatic test_model_cases();
    longint accepted;
    int first_latency;
    int fresh;
    int earlier;
    int guard;
    int experts [4];

    watchdog_us = 150.0;
    start_run(RESET_MIN_NS);
    axi_latency_min = 0;
    axi_latency_max = 0;
    configure(40'h00_2000_0000, 0, CTRL_ENABLE | CTRL_PREDICT);
    load_layer(0, 0);
    load_layer(1, 0);
    fill_fresh_pool();

    // fill_beat_and_read_same_slice: the first fills of an empty directory all go to slice 0
    note("fill_beat_and_read_same_slice");
    expect_read(0, 1, 1, 0, "fill_beat_and_read_same_slice");
    push_sketch(0, select_sketch(10, 20, 30, 40), 0);
    for (int index = 0; index < 8; index++) push_request(OP_READ, 0, 1, 1, 0, 0);
    wait_reads_done();
    wait_quiet(20);
    first_latency = tokens.size() > 0 && tokens[tokens.size() - 1].first_address >= 0 ? newest_prefetch_latency() : PREFETCH_BOUND;
    foreach (experts[index]) experts[index] = 10 * (index + 1);
    foreach (experts[index]) expect_read(0, experts[index], 0, 1, "fill_beat_and_read_same_slice");

    // the tile's prefetch allocated one and two cycles after the READ's lookup
    axi_latency_min = 12;
    axi_latency_max = 12;
    note("read_of_tile_allocated_one_cycle_after_lookup");
    allocation_race("read_of_tile_allocated_one_cycle_after_lookup", first_latency - 5, first_latency - 3);
    note("read_of_tile_allocated_two_cycles_after_lookup");
    allocation_race("read_of_tile_allocated_two_cycles_after_lookup", first_latency - 6, first_latency - 4);

    // a demand allocation in the cycle the prediction of its tile lands
    note("prediction_lands_in_allocation_cycle");
    allocation_race("prediction_lands_in_allocation_cycle", first_latency - 10, first_latency - 6);

    // an orphan beat with the ID of a prefetch address that waits for arready
    note("orphan_beat_before_address_accepted");
    wait_quiet(20);
    axi_arready_percent = 0;
    fresh = fresh_expert(1);
    push_sketch(1, select_sketch(fresh, 10, 20, 30), 0);
    guard = 0;
    while (!axi_arvalid && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    earlier = orphan_beats;
    axi_orphan_id = axi_arid;
    axi_orphans = 1;
    guard = 0;
    while (orphan_beats == earlier && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (orphan_beats == earlier) fail("orphan_beat_before_address_accepted: the orphan beat was not taken");
    wait_cycles(4);
    axi_arready_percent = 100;
    wait_quiet(20);
    expect_read(1, fresh, 0, 1, "orphan_beat_before_address_accepted");

    // an orphan beat on prefetch ID 1 around the cycle that allocates ID 1
    note("orphan_beat_on_id_being_allocated");
    for (int offset = -3; offset <= 1; offset++) begin
      wait_quiet(20);
      fresh = fresh_expert(1);
      send_sketch(1, select_sketch(fresh, 10, 20, 30), accepted);
      while (cycle < accepted + first_latency + offset) @(posedge core_clk);
      axi_orphan_id = 4'd1;
      axi_orphans = 1;
      wait_quiet(20);
      axi_orphans = 0;
      expect_read(1, fresh, 0, 1, "orphan_beat_on_id_being_allocated");
      if (abort_run) return;
    end

    // a READ waits on a prefetch that fails while the next prediction allocates
    note("error_fill_slot_not_reused_before_zero_read, error_fill_releases_in_use_once");
    for (int offset = 0; offset < 3; offset++) begin
      wait_quiet(20);
      fresh = fresh_expert(0);
      axi_latency_min = 30;
      axi_latency_max = 30;
      axi_error_key = tile_key(0, fresh, 0);
      axi_error_beat = 31;
      axi_error_response = 2'b10;
      send_sketch(0, select_sketch(fresh, 10, 20, 30), accepted);
      wait_prefetch_address(0, fresh);
      push_request(OP_READ, 0, fresh, 0, 0, 0);
      experts[0] = fresh_expert(1);
      experts[1] = fresh_expert(1);
      push_sketch(1, select_sketch(experts[0], experts[1], 10, 20), cycle + 36 - first_latency + 4 * offset);
      wait_reads_done();
      if (last_read_hit) fail("error_fill_slot_not_reused_before_zero_read: the READ of a failing fill hit");
      wait_quiet(20);
      axi_latency_min = 12;
      axi_latency_max = 12;
      expect_read(1, experts[0], 0, 1, "error_fill_releases_in_use_once");
      expect_read(1, experts[1], 0, 1, "error_fill_releases_in_use_once");
      expect_read(0, fresh, 0, 0, "error_fill_releases_in_use_once");
      expect_read(0, fresh, 0, 1, "error_fill_releases_in_use_once");
      if (abort_run) return;
    end
    // a demand miss allocated right after a prefetch allocation takes another free slot
    note("demand_allocation_after_prefetch_allocation");
    for (int offset = -7; offset <= 1; offset++) begin
      wait_quiet(20);
      fresh = fresh_expert(1);
      send_sketch(1, select_sketch(fresh, 10, 20, 30), accepted);
      push_request(OP_READ, 2, 50 + offset, 5, accepted + first_latency + offset, 0);
      wait_reads_done();
      if (last_request_cycle != accepted + first_latency + offset) begin
        fail($sformatf("demand_allocation_after_prefetch_allocation: the READ went out %0d cycles after the sketch, planned %0d",
                       last_request_cycle - accepted, first_latency + offset));
      end
      wait_quiet(20);
      expect_read(1, fresh, 0, 1, "demand_allocation_after_prefetch_allocation");
      expect_read(2, 50 + offset, 5, 1, "demand_allocation_after_prefetch_allocation");
      if (abort_run) return;
    end

    check_status(1, "model-checker cases");

    check_counters("model-checker cases", 0);
    print_figures();
    print_prefetch_figure();
  endtask

  // dispatch

  task automatic run_test();
    note($sformatf("test %s", test_name));
    case (test_name)
      "workload": test_workload();
      "scoring": test_scoring();
      "registers": test_ahb();
      "hits": test_hits();
      "directory": test_directory();
      "all_miss": test_all_miss();
      "axi": test_axi();
      "reset_fabric": test_reset_fabric();
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      "model_cases": test_model_cases();
      "replacement": test_replacement();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // main

  initial begin : main
    gate = new;
    directory = new;
    directory_saved = new;
    for (int word = 0; word < 8; word++) gate_data_shadow[word] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    fabric_phase_ns = real'($urandom_range(0, 2499)) / 1000.0;
    clocks_configured = 1;
    note($sformatf("core clock %0.3f ns, fabric clock 2.5 ns at %0.3f ns phase, %0d lanes", core_period_ns, fabric_phase_ns, LANES));

    run_test();
    finish_run();
  end

  initial begin : abort_watch
    wait (abort_run);
    note("run aborted");
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_configured);
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: the run exceeded %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
