// AHB-Lite register slave

module ewc_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // AHB-Lite
  input  logic         ahb_hsel,
  // Only word transfers are supported, and SEQ is taken as NONSEQ.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // configuration, as it stands after this edge
  output logic         cfg_write,
  output logic         ctrl_enable,
  output logic         ctrl_predict,
  output logic [15:0]  decay_tokens,
  output logic [39:10] weight_base,

  // gate-row write
  output logic         gate_write,
  output logic [2:0]   gate_slice,
  output logic [5:0]   gate_row,
  output logic [255:0] gate_data,
  input  logic         gate_busy,

  // core-side register read
  input  logic         core_in_reset,
  output logic         read_request,
  output logic [3:0]   read_index,
  input  logic         read_busy,
  input  logic [31:0]  read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4557_4331;

  // word index within the fabric block (0x000 to 0x03C)
  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CTRL        = 4'd1;
  localparam logic [3:0] INDEX_DECAY       = 4'd2;
  localparam logic [3:0] INDEX_BASE_LO     = 4'd3;
  localparam logic [3:0] INDEX_BASE_HI     = 4'd4;
  localparam logic [3:0] INDEX_GATE_ROW    = 4'd5;
  localparam logic [3:0] INDEX_GATE_STATUS = 4'd6;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT_GATE,
    PHASE_WAIT_CORE,
    PHASE_ERROR
  } phase_t;

  phase_t       phase_q;
  phase_t       phase_d;
  logic         hreadyout_q;
  logic         hreadyout_d;
  logic         hresp_q;
  logic         hresp_d;
  logic [31:0]  hrdata_q;
  logic [31:0]  hrdata_d;
  logic         hrdata_load;
  logic         hrdata_clk;
  logic         data_write_q;
  logic         data_write_d;
  logic [3:0]   data_index_q;
  logic [3:0]   data_index_d;

  logic         transfer;
  logic         in_fabric;
  logic         in_core;
  logic         write_now;
  logic [31:0]  fabric_value;

  logic [1:0]   ctrl_q;
  logic [15:0]  decay_q;
  logic [31:10] base_lo_q;
  logic [7:0]   base_hi_q;
  logic [2:0]   gate_slice_q;
  logic [5:0]   gate_row_q;
  logic [7:0][31:0] gate_word;

  logic [1:0]   ctrl_next;
  logic [15:0]  decay_next;
  logic [31:10] base_lo_next;
  logic [7:0]   base_hi_next;
  logic [2:0]   gate_slice_next;
  logic [5:0]   gate_row_next;
  logic [7:0][31:0] gate_word_next;
  logic         gate_busy_next;

  // address decode
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign in_fabric = ahb_haddr[11:6] == 6'h00;
  assign in_core = ahb_haddr[11:6] == 6'h04 && ahb_haddr[5:2] < 4'd12;

  // A write takes effect at the edge that ends its data phase without wait.
  assign write_now = data_write_q && hreadyout_q;

  // register values after this edge, so that a read right after a write sees it
  always_comb begin
    ctrl_next = ctrl_q;
    decay_next = decay_q;
    base_lo_next = base_lo_q;
    base_hi_next = base_hi_q;
    gate_slice_next = gate_slice_q;
    gate_row_next = gate_row_q;
    gate_word_next = gate_word;
    if (write_now) begin
      case (data_index_q)
        INDEX_CTRL:     ctrl_next = ahb_hwdata[1:0];
        INDEX_DECAY:    decay_next = ahb_hwdata[15:0];
        INDEX_BASE_LO:  base_lo_next = ahb_hwdata[31:10];
        INDEX_BASE_HI:  base_hi_next = ahb_hwdata[7:0];
        INDEX_GATE_ROW: begin
          gate_slice_next = ahb_hwdata[10:8];
          gate_row_next = ahb_hwdata[5:0];
        end
        default: begin
          if (data_index_q[3]) begin
            gate_word_next[data_index_q[2:0]] = ahb_hwdata;
          end
        end
      endcase
    end
  end

  assign cfg_write = write_now && data_index_q >= INDEX_CTRL && data_index_q <= INDEX_BASE_HI;
  assign gate_write = write_now && data_index_q == INDEX_GATE_ROW;
  assign gate_busy_next = gate_busy || gate_write;

  // fabric-side registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= ctrl_next;
    end
  end

  logic decay_clk;
  logic base_lo_clk;
  logic base_hi_clk;
  logic gate_row_clk;

  ewc_clock_gate u_clock_gate_decay (
    .clk         (clk),
    .enable      ((write_now && data_index_q == INDEX_DECAY) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (decay_clk)
  );

  always_ff @(posedge decay_clk) begin
    if (!rst_n) begin
      decay_q <= '0;
    end else begin
      decay_q <= decay_next;
    end
  end

  ewc_clock_gate u_clock_gate_base_lo (
    .clk         (clk),
    .enable      ((write_now && data_index_q == INDEX_BASE_LO) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (base_lo_clk)
  );

  always_ff @(posedge base_lo_clk) begin
    if (!rst_n) begin
      base_lo_q <= '0;
    end else begin
      base_lo_q <= base_lo_next;
    end
  end

  ewc_clock_gate u_clock_gate_base_hi (
    .clk         (clk),
    .enable      ((write_now && data_index_q == INDEX_BASE_HI) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (base_hi_clk)
  );

  always_ff @(posedge base_hi_clk) begin
    if (!rst_n) begin
      base_hi_q <= '0;
    end else begin
      base_hi_q <= base_hi_next;
    end
  end

  ewc_clock_gate u_clock_gate_gate_row (
    .clk         (clk),
    .enable      (gate_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gate_row_clk)
  );

  always_ff @(posedge gate_row_clk) begin
    if (!rst_n) begin
      gate_slice_q <= '0;
      gate_row_q <= '0;
    end else begin
      gate_slice_q <= gate_slice_next;
      gate_row_q <= gate_row_next;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_gate_word
    logic        word_clk;
    logic [31:0] word_q;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write_now && data_index_q == 4'd8 + 4'(k)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= gate_word_next[k];
      end
    end

    assign gate_word[k] = word_q;
  end

  assign ctrl_enable = ctrl_next[0];
  assign ctrl_predict = ctrl_next[1];
  assign decay_tokens = decay_next;
  assign weight_base = {base_hi_next, base_lo_next};
  assign gate_slice = gate_slice_next;
  assign gate_row = gate_row_next;

  for (genvar k = 0; k < 8; k++) begin : g_gate_data
    assign gate_data[32*k+31:32*k] = gate_word[k];
  end

  // fabric-side read value
  always_comb begin
    case (ahb_haddr[5:2])
      INDEX_ID:          fabric_value = BLOCK_ID;
      INDEX_CTRL:        fabric_value = {30'd0, ctrl_next};
      INDEX_DECAY:       fabric_value = {16'd0, decay_next};
      INDEX_BASE_LO:     fabric_value = {base_lo_next, 10'd0};
      INDEX_BASE_HI:     fabric_value = {24'd0, base_hi_next};
      INDEX_GATE_ROW:    fabric_value = {21'd0, gate_slice_next, 2'd0, gate_row_next};
      INDEX_GATE_STATUS: fabric_value = {31'd0, gate_busy_next};
      4'd7:              fabric_value = '0;
      default:           fabric_value = gate_word_next[ahb_haddr[4:2]];
    endcase
  end

  // transfer sequencing
  always_comb begin
    phase_d = phase_q;
    hreadyout_d = hreadyout_q;
    hresp_d = hresp_q;
    hrdata_d = '0;
    hrdata_load = 1'b0;
    data_write_d = data_write_q;
    data_index_d = data_index_q;
    read_request = 1'b0;

    case (phase_q)
      PHASE_WAIT_GATE: begin
        if (!gate_busy) begin
          phase_d = PHASE_IDLE;
          hreadyout_d = 1'b1;
        end
      end

      // A core reset abandons the read and answers ERROR.
      PHASE_WAIT_CORE: begin
        if (core_in_reset) begin
          phase_d = PHASE_ERROR;
          hresp_d = 1'b1;
        end else if (!read_busy) begin
          phase_d = PHASE_IDLE;
          hreadyout_d = 1'b1;
          hrdata_d = read_data;
          hrdata_load = 1'b1;
        end
      end

      PHASE_ERROR: begin
        phase_d = PHASE_IDLE;
        hreadyout_d = 1'b1;
      end

      default: begin
        hresp_d = 1'b0;
        data_write_d = transfer && ahb_hwrite && in_fabric;
        data_index_d = ahb_haddr[5:2];
        if (transfer) begin
          hrdata_load = 1'b1;
          if (in_core && core_in_reset) begin
            phase_d = PHASE_ERROR;
            hreadyout_d = 1'b0;
            hresp_d = 1'b1;
          end else if (in_core && !ahb_hwrite) begin
            phase_d = PHASE_WAIT_CORE;
            hreadyout_d = 1'b0;
            read_request = 1'b1;
          end else if (data_write_d && ahb_haddr[5:2] == INDEX_GATE_ROW && gate_busy_next) begin
            phase_d = PHASE_WAIT_GATE;
            hreadyout_d = 1'b0;
          end else if (in_fabric && !ahb_hwrite) begin
            hrdata_d = fabric_value;
          end
        end
      end
    endcase
  end

  assign read_index = ahb_haddr[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      data_write_q <= 1'b0;
      data_index_q <= '0;
    end else begin
      phase_q <= phase_d;
      hreadyout_q <= hreadyout_d;
      hresp_q <= hresp_d;
      data_write_q <= data_write_d;
      data_index_q <= data_index_d;
    end
  end

  ewc_clock_gate u_clock_gate_hrdata (
    .clk         (clk),
    .enable      (hrdata_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= hrdata_d;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
