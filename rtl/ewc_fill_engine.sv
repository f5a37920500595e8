// Fill engine, AXI4 read master

module ewc_fill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [39:10] cfg_weight_base,

  input  logic         fire,
  input  logic [2:0]   fire_id,
  input  logic [5:0]   fire_slot,
  input  logic [12:0]  fire_tag,
  output logic         demand_id_free,
  output logic         prefetch_id_free,
  output logic [2:0]   prefetch_id,
  output logic         issue_room,

  input  logic [7:0]   slice_read_next,
  output logic         complete_valid,
  output logic [5:0]   complete_slot,
  output logic         complete_error,

  output logic [7:0]   slice_fill_valid,
  output logic [7:0]   slice_fill_row,
  output logic [255:0] slice_fill_data,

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

  output logic         ev_demand_fetch,
  output logic         ev_prefetch,
  output logic         ev_axi_error,
  output logic         ev_orphan_beat
);

  localparam int IDS = 5;

  // bursts: ID 0 demand, 1 to 4 prefetch
  logic [IDS-1:0]      busy;
  logic [IDS-1:0]      issued;
  logic [IDS-1:0]      failed;
  logic [IDS-1:0][5:0] burst_slot;
  logic [IDS-1:0][4:0] burst_beat;

  assign axi_arlen = 8'd31;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  always_comb begin
    demand_id_free = !busy[0];
    prefetch_id_free = 1'b0;
    prefetch_id = 3'd1;
    for (int i = IDS - 1; i >= 1; i--) begin
      if (!busy[i]) begin
        prefetch_id_free = 1'b1;
        prefetch_id = 3'(i);
      end
    end
  end

  // issue queue between the allocation and the address register
  logic [1:0][15:0] issue_entry;
  logic [1:0]       issue_count;
  logic             address_load;
  logic             address_taken;

  assign issue_room = issue_count != 2'd2;
  assign address_taken = axi_arvalid && axi_arready;
  assign address_load = issue_count != 2'd0 && (!axi_arvalid || axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 2'(fire) - 2'(address_load);
    end
  end

  logic issue_clk;

  ewc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fire || address_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  // shift on every address load; a new entry goes behind what stays
  always_ff @(posedge issue_clk) begin
    if (address_load) begin
      issue_entry[0] <= issue_entry[1];
    end
    if (fire) begin
      issue_entry[address_load ? 1'b0 : issue_count[0]] <= {fire_id, fire_tag};
    end
  end

  // address register, held until the subordinate takes it
  logic address_clk;

  ewc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_arid <= {1'b0, issue_entry[0][15:13]};
    axi_araddr <= {cfg_weight_base + {17'd0, issue_entry[0][12:0]}, 10'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ev_demand_fetch <= 1'b0;
      ev_prefetch <= 1'b0;
    end else begin
      if (address_load) begin
        axi_arvalid <= 1'b1;
      end else if (address_taken) begin
        axi_arvalid <= 1'b0;
      end
      ev_demand_fetch <= address_taken && axi_arid == 4'd0;
      ev_prefetch <= address_taken && axi_arid != 4'd0;
    end
  end

  // two-entry register slice on R; a beat is classed as an orphan when it enters, so a
  // stray beat can never be taken for a burst whose ID is reused later
  logic [1:0]         entry_orphan;
  logic [1:0][2:0]    entry_id;
  logic [1:0]         entry_error;
  logic [1:0]         entry_last;
  logic [1:0][255:0]  entry_data;
  logic [1:0]         entry_count;
  logic               write_pointer;
  logic               read_pointer;
  logic               accept;
  logic               accept_orphan;

  assign accept = axi_rvalid && axi_rready;
  assign accept_orphan = axi_rid >= 4'(IDS) || !issued[axi_rid[2:0]];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic gated_clk;
    logic orphan_q;
    logic [2:0] id_q;
    logic error_q;
    logic last_q;
    logic [255:0] data_q;

    assign load = accept && write_pointer == 1'(e);
    assign entry_orphan[e] = orphan_q;
    assign entry_id[e] = id_q;
    assign entry_error[e] = error_q;
    assign entry_last[e] = last_q;
    assign entry_data[e] = data_q;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      orphan_q <= accept_orphan;
      id_q <= axi_rid[2:0];
      error_q <= axi_rresp != 2'b00;
      last_q <= axi_rlast;
      data_q <= axi_rdata;
    end
  end

  // head beat into its slot unless a READ holds that slice in the same cycle
  logic       head_valid;
  logic       head_orphan;
  logic [2:0] head_id;
  logic [5:0] head_slot;
  logic       head_write;
  logic       pop;

  always_comb begin
    head_valid = entry_count != 2'd0;
    head_orphan = entry_orphan[read_pointer];
    head_id = entry_id[read_pointer];
    head_slot = burst_slot[head_id];
    head_write = head_valid && !head_orphan && !slice_read_next[head_slot[5:3]];
    pop = head_write || (head_valid && head_orphan);
    complete_valid = head_write && entry_last[read_pointer];
    complete_slot = head_slot;
    complete_error = failed[head_id] || entry_error[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      axi_rready <= 1'b0;
      ev_orphan_beat <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      entry_count <= entry_count + 2'(accept) - 2'(pop);
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      axi_rready <= (entry_count + 2'(accept) - 2'(pop)) < 2'd2;
      ev_orphan_beat <= head_valid && head_orphan;
      ev_axi_error <= complete_valid && complete_error;
    end
  end

  // burst table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      issued <= '0;
      failed <= '0;
    end else begin
      if (address_taken) begin
        issued[axi_arid[2:0]] <= 1'b1;
      end

      // end the burst at its last R handshake, while that beat may still wait in the slice
      if (accept && axi_rlast && !accept_orphan) begin
        issued[axi_rid[2:0]] <= 1'b0;
      end

      if (head_write) begin
        failed[head_id] <= complete_error;
        if (entry_last[read_pointer]) begin
          busy[head_id] <= 1'b0;
        end
      end
      if (fire) begin
        busy[fire_id] <= 1'b1;
        issued[fire_id] <= 1'b0;
        failed[fire_id] <= 1'b0;
      end
    end
  end

  logic table_clk;

  ewc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (fire || head_write),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (fire) begin
      burst_slot[fire_id] <= fire_slot;
      burst_beat[fire_id] <= '0;
    end
    if (head_write) begin
      burst_beat[head_id] <= burst_beat[head_id] + 5'd1;
    end
  end

  // fill registers that drive the slices
  logic fill_clk;

  ewc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    slice_fill_row <= {head_slot[2:0], burst_beat[head_id]};
    slice_fill_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
    end else begin
      slice_fill_valid <= head_write ? (8'd1 << head_slot[5:3]) : 8'd0;
    end
  end

endmodule
