// Toubkal-EWC top level

module ewc_top (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The top's own chains (16 to 24) are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out,

  // sketch link
  input  logic         sk_valid,
  input  logic [2:0]   sk_layer,
  input  logic [255:0] sk_data,
  output logic         sk_ready,

  // request and stall
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [2:0]   req_layer,
  input  logic [23:0]  req_data,
  output logic         req_stall,

  // read data
  output logic         rd_valid,
  output logic         rd_last,
  output logic [255:0] rd_data,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite slave; only word accesses are supported, so the size and the byte address are not read
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // resets
  logic core_reset_n;
  logic [7:0] slice_reset_n;
  logic reset_copy_merge_q;
  logic reset_copy_frontend_q;
  logic reset_copy_counters_q;
  logic reset_copy_cdc_q;
  logic core_reset_fabric_n;
  logic fabric_reset_n;
  logic fabric_reset_core_n;

  // configuration
  logic         cfg_ready;
  logic         cfg_fetch_enable;
  logic         cfg_predict;
  logic [15:0]  cfg_decay_tokens;
  logic [39:10] cfg_weight_base;
  logic         fabric_cfg_write;
  logic         fabric_enable;
  logic         fabric_predict;
  logic [15:0]  fabric_decay_tokens;
  logic [39:10] fabric_weight_base;

  // gate-row write
  logic         fabric_gate_write;
  logic [2:0]   fabric_gate_slice;
  logic [5:0]   fabric_gate_row;
  logic [255:0] fabric_gate_data;
  logic         gate_busy;
  logic         gate_valid;
  logic [2:0]   gate_slice;
  logic [5:0]   gate_row;
  logic [255:0] gate_data;
  logic         gate_done;

  // register read
  logic         fabric_read_request;
  logic [3:0]   fabric_read_index;
  logic         read_busy;
  logic         read_valid;
  logic [3:0]   read_index;
  logic [31:0]  read_data;

  // slice buses
  logic [7:0]        slice_sk_valid;
  logic              slice_sk_write;
  logic [5:0]        slice_sk_row;
  logic [2:0]        slice_sk_layer;
  logic [255:0]      slice_sk_data;
  logic [7:0]        slice_rd_valid;
  logic [7:0]        slice_rd_row;
  logic [7:0][255:0] slice_rd_data;
  logic [7:0]        slice_fill_valid;
  logic [7:0]        slice_fill_row;
  logic [255:0]      slice_fill_data;
  logic [7:0]        res_valid;
  logic [7:0][83:0]  res_score;
  logic [7:0][11:0]  res_expert;

  // prediction and events
  logic         token_accepted;
  logic         pred_valid;
  logic [2:0]   pred_layer;
  logic [2:0]   pred_layer_next;
  logic [23:0]  pred_experts;
  logic         beat_valid;
  logic         beat_last;
  logic         ev_read;
  logic         ev_hit;
  logic         ev_demand_fetch;
  logic         ev_prefetch;
  logic         ev_prefetch_drop;
  logic [2:0]   ev_prefetch_replaced;
  logic         ev_axi_error;
  logic         ev_orphan_beat;
  logic         ev_reserved_op;

  // Synchronize each reset pin into both domains, so each side knows when the other is in reset.
  ewc_reset_sync u_sync_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // Give each large group of core registers its own copy of the core reset, one stage after
  // the synchronizer, so that no single net spans the die and every group leaves reset on the
  // same edge. The copies are kept, because synthesis merges equal registers. The tile control
  // and the read return take their copies inside.
  for (genvar k = 0; k < 8; k++) begin : g_slice_reset
    logic reset_copy_q;

    (* keep *) always_ff @(posedge core_clk) begin
      reset_copy_q <= core_reset_n;
    end

    assign slice_reset_n[k] = reset_copy_q;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_copy_merge_q <= core_reset_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_copy_frontend_q <= core_reset_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_copy_counters_q <= core_reset_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_copy_cdc_q <= core_reset_n;
  end

  ewc_reset_sync u_sync_core_reset_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_fabric_n)
  );

  ewc_reset_sync u_sync_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  ewc_reset_sync u_sync_fabric_reset_core (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_core_n)
  );

  // AHB-Lite slave, fabric domain
  ewc_ahb_regs u_ahb_regs (
    .clk           (fabric_clk),
    .rst_n         (fabric_reset_n),
    .test_enable   (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cfg_write     (fabric_cfg_write),
    .ctrl_enable   (fabric_enable),
    .ctrl_predict  (fabric_predict),
    .decay_tokens  (fabric_decay_tokens),
    .weight_base   (fabric_weight_base),
    .gate_write    (fabric_gate_write),
    .gate_slice    (fabric_gate_slice),
    .gate_row      (fabric_gate_row),
    .gate_data     (fabric_gate_data),
    .gate_busy     (gate_busy),
    .core_in_reset (!core_reset_fabric_n),
    .read_request  (fabric_read_request),
    .read_index    (fabric_read_index),
    .read_busy     (read_busy),
    .read_data     (read_data)
  );

  // crossings
  ewc_config_cdc u_config_cdc (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_reset_n),
    .core_rst_fabric_n   (core_reset_fabric_n),
    .core_clk            (core_clk),
    .core_rst_n          (reset_copy_cdc_q),
    .fabric_rst_core_n   (fabric_reset_core_n),
    .test_enable         (scan_en),
    .cfg_write           (fabric_cfg_write),
    .fabric_enable       (fabric_enable),
    .fabric_predict      (fabric_predict),
    .fabric_decay_tokens (fabric_decay_tokens),
    .fabric_weight_base  (fabric_weight_base),
    .gate_write          (fabric_gate_write),
    .fabric_gate_slice   (fabric_gate_slice),
    .fabric_gate_row     (fabric_gate_row),
    .fabric_gate_data    (fabric_gate_data),
    .gate_busy           (gate_busy),
    .read_request        (fabric_read_request),
    .fabric_read_index   (fabric_read_index),
    .read_busy           (read_busy),
    .cfg_ready           (cfg_ready),
    .cfg_fetch_enable    (cfg_fetch_enable),
    .cfg_predict         (cfg_predict),
    .cfg_decay_tokens    (cfg_decay_tokens),
    .cfg_weight_base     (cfg_weight_base),
    .gate_valid          (gate_valid),
    .gate_slice          (gate_slice),
    .gate_row            (gate_row),
    .gate_data           (gate_data),
    .gate_done           (gate_done),
    .read_valid          (read_valid),
    .read_index          (read_index)
  );

  // counters and status, core domain
  ewc_counters u_counters (
    .clk                  (core_clk),
    .rst_n                (reset_copy_counters_q),
    .test_enable          (scan_en),
    .cfg_ready            (cfg_ready),
    .token_accepted       (token_accepted),
    .ev_read              (ev_read),
    .ev_hit               (ev_hit),
    .ev_demand_fetch      (ev_demand_fetch),
    .ev_prefetch          (ev_prefetch),
    .ev_prefetch_drop     (ev_prefetch_drop),
    .ev_prefetch_replaced (ev_prefetch_replaced),
    .ev_axi_error         (ev_axi_error),
    .ev_orphan_beat       (ev_orphan_beat),
    .ev_reserved_op       (ev_reserved_op),
    .pred_valid           (pred_valid),
    .pred_layer           (pred_layer),
    .pred_experts         (pred_experts),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .read_data            (read_data)
  );

  // sketch front end
  ewc_sketch_frontend u_sketch_frontend (
    .clk            (core_clk),
    .rst_n          (reset_copy_frontend_q),
    .test_enable    (scan_en),
    .sk_valid       (sk_valid),
    .sk_layer       (sk_layer),
    .sk_data        (sk_data),
    .sk_ready       (sk_ready),
    .accept_enable  (cfg_ready && cfg_predict),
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

  // slices; the lower row is 0 to 3
  ewc_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .fill_valid (slice_fill_valid[0]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[0]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[0]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[0]),
    .res_valid  (res_valid[0]),
    .res_score  (res_score[0]),
    .res_expert (res_expert[0])
  );

  ewc_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .fill_valid (slice_fill_valid[1]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[1]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[1]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[1]),
    .res_valid  (res_valid[1]),
    .res_score  (res_score[1]),
    .res_expert (res_expert[1])
  );

  ewc_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .fill_valid (slice_fill_valid[2]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[2]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[2]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[2]),
    .res_valid  (res_valid[2]),
    .res_score  (res_score[2]),
    .res_expert (res_expert[2])
  );

  ewc_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .fill_valid (slice_fill_valid[3]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[3]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[3]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[3]),
    .res_valid  (res_valid[3]),
    .res_score  (res_score[3]),
    .res_expert (res_expert[3])
  );

  ewc_slice u_slice4 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .fill_valid (slice_fill_valid[4]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[4]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[4]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[4]),
    .res_valid  (res_valid[4]),
    .res_score  (res_score[4]),
    .res_expert (res_expert[4])
  );

  ewc_slice u_slice5 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .fill_valid (slice_fill_valid[5]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[5]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[5]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[5]),
    .res_valid  (res_valid[5]),
    .res_score  (res_score[5]),
    .res_expert (res_expert[5])
  );

  ewc_slice u_slice6 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .fill_valid (slice_fill_valid[6]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[6]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[6]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[6]),
    .res_valid  (res_valid[6]),
    .res_score  (res_score[6]),
    .res_expert (res_expert[6])
  );

  ewc_slice u_slice7 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .fill_valid (slice_fill_valid[7]),
    .fill_row   (slice_fill_row),
    .fill_data  (slice_fill_data),
    .sk_valid   (slice_sk_valid[7]),
    .sk_write   (slice_sk_write),
    .sk_row     (slice_sk_row),
    .sk_layer   (slice_sk_layer),
    .sk_data    (slice_sk_data),
    .rd_valid   (slice_rd_valid[7]),
    .rd_row     (slice_rd_row),
    .rd_data    (slice_rd_data[7]),
    .res_valid  (res_valid[7]),
    .res_score  (res_score[7]),
    .res_expert (res_expert[7])
  );
  assign scan_out[24:16] = '0;

  // merge
  ewc_merge u_merge (
    .clk          (core_clk),
    .rst_n        (reset_copy_merge_q),
    .test_enable  (scan_en),
    .res_valid    (res_valid),
    .res_score    (res_score),
    .res_expert   (res_expert),
    .token_valid  (token_accepted),
    .token_layer  (slice_sk_layer),
    .pred_valid   (pred_valid),
    .pred_layer   (pred_layer),
    .pred_experts (pred_experts),
    .pred_layer_next (pred_layer_next)
  );

  // request pipeline, directory and fill engine
  ewc_tile_control u_tile_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .cfg_ready            (cfg_ready),
    .cfg_fetch_enable     (cfg_fetch_enable),
    .cfg_weight_base      (cfg_weight_base),
    .cfg_decay_tokens     (cfg_decay_tokens),
    .token_accepted       (token_accepted),
    .pred_valid           (pred_valid),
    .pred_layer           (pred_layer),
    .pred_experts         (pred_experts),
    .pred_layer_next      (pred_layer_next),
    .req_valid            (req_valid),
    .req_op               (req_op),
    .req_layer            (req_layer),
    .req_data             (req_data),
    .req_stall            (req_stall),
    .slice_rd_valid       (slice_rd_valid),
    .slice_rd_row         (slice_rd_row),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .slice_fill_valid     (slice_fill_valid),
    .slice_fill_row       (slice_fill_row),
    .slice_fill_data      (slice_fill_data),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .ev_read              (ev_read),
    .ev_hit               (ev_hit),
    .ev_demand_fetch      (ev_demand_fetch),
    .ev_prefetch          (ev_prefetch),
    .ev_prefetch_drop     (ev_prefetch_drop),
    .ev_prefetch_replaced (ev_prefetch_replaced),
    .ev_axi_error         (ev_axi_error),
    .ev_orphan_beat       (ev_orphan_beat),
    .ev_reserved_op       (ev_reserved_op)
  );

  // read return
  ewc_read_return u_read_return (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .slice_rd_data (slice_rd_data),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_data       (rd_data)
  );

endmodule
