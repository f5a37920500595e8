// Fabric to core crossings

module ewc_config_cdc (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_fabric_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_core_n,
  input  logic         test_enable,

  // fabric side
  input  logic         cfg_write,
  input  logic         fabric_enable,
  input  logic         fabric_predict,
  input  logic [15:0]  fabric_decay_tokens,
  input  logic [39:10] fabric_weight_base,
  input  logic         gate_write,
  input  logic [2:0]   fabric_gate_slice,
  input  logic [5:0]   fabric_gate_row,
  input  logic [255:0] fabric_gate_data,
  output logic         gate_busy,
  input  logic         read_request,
  input  logic [3:0]   fabric_read_index,
  output logic         read_busy,

  // core side
  output logic         cfg_ready,
  output logic         cfg_fetch_enable,
  output logic         cfg_predict,
  output logic [15:0]  cfg_decay_tokens,
  output logic [39:10] cfg_weight_base,
  output logic         gate_valid,
  output logic [2:0]   gate_slice,
  output logic [5:0]   gate_row,
  output logic [255:0] gate_data,
  input  logic         gate_done,
  output logic         read_valid,
  output logic [3:0]   read_index
);

  localparam int CFG_W = 48;

  // Both ends of every handshake stay clear while either domain is in reset, so that a
  // reset can neither complete a transfer nor start one.
  logic fabric_clear;
  logic core_clear;

  assign fabric_clear = !fabric_rst_n || !core_rst_fabric_n;
  assign core_clear = !core_rst_n || !fabric_rst_core_n;

  // fabric side

  logic             cfg_request_q;
  logic             cfg_pending_q;
  logic             cfg_acknowledge_sync;
  logic             cfg_busy;
  logic             cfg_send;
  logic             cfg_hold_clk;
  logic [CFG_W-1:0] cfg_hold_q;
  logic             gate_request_q;
  logic             gate_acknowledge_sync;
  logic             gate_send;
  logic             gate_hold_clk;
  logic [2:0]       gate_slice_hold_q;
  logic [5:0]       gate_row_hold_q;
  logic [255:0]     gate_data_hold_q;
  logic             read_request_q;
  logic             read_acknowledge_sync;
  logic             read_send;
  logic [3:0]       read_index_hold_q;

  // configuration set: once after reset, then after every write to it
  assign cfg_busy = cfg_request_q != cfg_acknowledge_sync;
  assign cfg_send = !fabric_clear && (cfg_pending_q || cfg_write) && !cfg_busy;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      cfg_request_q <= 1'b0;
      cfg_pending_q <= 1'b1;
    end else if (cfg_send) begin
      cfg_request_q <= !cfg_request_q;
      cfg_pending_q <= 1'b0;
    end else if (cfg_write) begin
      cfg_pending_q <= 1'b1;
    end
  end

  // Hold registers have no reset, so a fabric reset cannot change data that the core may be sampling.
  ewc_clock_gate u_clock_gate_cfg_hold (
    .clk         (fabric_clk),
    .enable      (cfg_send),
    .test_enable (test_enable),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_q <= {fabric_weight_base, fabric_decay_tokens, fabric_predict, fabric_enable};
  end

  // gate-row write, one at a time
  assign gate_send = gate_write && !fabric_clear;
  assign gate_busy = !fabric_clear && gate_request_q != gate_acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      gate_request_q <= 1'b0;
    end else if (gate_send) begin
      gate_request_q <= !gate_request_q;
    end
  end

  ewc_clock_gate u_clock_gate_gate_hold (
    .clk         (fabric_clk),
    .enable      (gate_send),
    .test_enable (test_enable),
    .gated_clk   (gate_hold_clk)
  );

  always_ff @(posedge gate_hold_clk) begin
    gate_slice_hold_q <= fabric_gate_slice;
    gate_row_hold_q <= fabric_gate_row;
    gate_data_hold_q <= fabric_gate_data;
  end

  // core-side register read
  assign read_send = read_request && !fabric_clear;
  assign read_busy = read_request_q != read_acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      read_request_q <= 1'b0;
    end else if (read_send) begin
      read_request_q <= !read_request_q;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (read_send) begin
      read_index_hold_q <= fabric_read_index;
    end
  end

  // core side

  logic             cfg_request_sync;
  logic             cfg_seen_q;
  logic             cfg_complete_q;
  logic             cfg_enabled_q;
  logic             cfg_take;
  logic             cfg_copy_clk;
  logic [CFG_W-1:0] cfg_copy_q;
  logic             gate_request_sync;
  logic             gate_seen_q;
  logic             gate_acknowledge_q;
  logic             read_request_sync;
  logic             read_seen_q;
  logic             read_acknowledge_q;
  logic             read_take;
  logic [3:0]       read_index_q;

  // configuration copy
  assign cfg_take = !core_clear && cfg_request_sync != cfg_seen_q;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      cfg_seen_q <= 1'b0;
      cfg_complete_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_seen_q <= cfg_request_sync;
      cfg_complete_q <= 1'b1;
    end
  end

  ewc_clock_gate u_clock_gate_cfg_copy (
    .clk         (core_clk),
    .enable      (cfg_take || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    if (!core_rst_n) begin
      cfg_copy_q <= '0;
    end else begin
      cfg_copy_q <= cfg_hold_q;
    end
  end

  assign cfg_predict = cfg_copy_q[1];
  assign cfg_decay_tokens = cfg_copy_q[17:2];
  assign cfg_weight_base = cfg_copy_q[47:18];
  assign cfg_ready = cfg_complete_q && cfg_copy_q[0];

  // Hold every fetch after a reset of either domain until a copy with ENABLE set has arrived,
  // because after a fabric reset the copy first carries the registers' reset values (WEIGHT_BASE 0).
  // The flag is registered so that it rises with the allocator's registered copy of the base.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      cfg_enabled_q <= 1'b0;
    end else if (cfg_ready) begin
      cfg_enabled_q <= 1'b1;
    end
  end

  assign cfg_fetch_enable = cfg_enabled_q;

  // gate-row write, valid until the front end has sent it
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      gate_seen_q <= 1'b0;
      gate_acknowledge_q <= 1'b0;
    end else begin
      gate_seen_q <= gate_request_sync;
      if (gate_done) begin
        gate_acknowledge_q <= gate_seen_q;
      end
    end
  end

  // The front end reads the fabric's hold registers directly: they stay unchanged until the
  // acknowledge has crossed back.
  assign gate_valid = !core_clear && gate_seen_q != gate_acknowledge_q;
  assign gate_slice = gate_slice_hold_q;
  assign gate_row = gate_row_hold_q;
  assign gate_data = gate_data_hold_q;

  // register read: take the index, then acknowledge once the counters hold the value
  assign read_take = !core_clear && read_request_sync != read_seen_q;
  assign read_valid = !core_clear && read_seen_q != read_acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_seen_q <= 1'b0;
      read_acknowledge_q <= 1'b0;
    end else begin
      if (read_take) begin
        read_seen_q <= read_request_sync;
      end
      if (read_valid) begin
        read_acknowledge_q <= read_seen_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_take) begin
      read_index_q <= read_index_hold_q;
    end
  end

  assign read_index = read_index_q;

  // synchronizers

  ewc_sync u_sync_cfg_request (
    .clk (core_clk),
    .d   (cfg_request_q),
    .q   (cfg_request_sync)
  );

  ewc_sync u_sync_cfg_acknowledge (
    .clk (fabric_clk),
    .d   (cfg_seen_q),
    .q   (cfg_acknowledge_sync)
  );

  ewc_sync u_sync_gate_request (
    .clk (core_clk),
    .d   (gate_request_q),
    .q   (gate_request_sync)
  );

  ewc_sync u_sync_gate_acknowledge (
    .clk (fabric_clk),
    .d   (gate_acknowledge_q),
    .q   (gate_acknowledge_sync)
  );

  ewc_sync u_sync_read_request (
    .clk (core_clk),
    .d   (read_request_q),
    .q   (read_request_sync)
  );

  ewc_sync u_sync_read_acknowledge (
    .clk (fabric_clk),
    .d   (read_acknowledge_q),
    .q   (read_acknowledge_sync)
  );

endmodule
