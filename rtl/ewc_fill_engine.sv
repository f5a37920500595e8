// Fill engine, AXI4 read master

module ewc_fill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // allocations from the issue register on the far side of the die
  input  logic         issue_valid,
  input  logic [2:0]   issue_id,
  input  logic [5:0]   issue_slot,
  input  logic [39:10] issue_address,
  output logic         issue_taken,

  // slice reads in this cycle, which win over a fill beat
  input  logic [7:0]   slice_rd_valid,
  output logic         complete_valid,
  output logic [5:0]   complete_slot,
  output logic         complete_error,

  // a burst's last beat accepted, which frees its ID
  output logic         end_valid,
  output logic [2:0]   end_id,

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
  logic [IDS-1:0]      issued;
  logic [IDS-1:0]      failed;
  logic [IDS-1:0][5:0] burst_slot;
  logic [IDS-1:0][4:0] burst_beat;

  assign axi_arlen = 8'd31;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // Issue queue behind the address register. An allocation goes straight into the address
  // register when the queue is empty, so the queue costs no cycle on the prefetch path.
  logic [1:0][32:0] issue_entry;
  logic [1:0]       issue_count;
  logic             address_free;
  logic             address_load;
  logic             address_taken;
  logic             queue_push;
  logic             queue_pop;
  logic [32:0]      address_next;

  always_comb begin
    address_taken = axi_arvalid && axi_arready;
    address_free = !axi_arvalid || axi_arready;
    address_load = address_free && (issue_count != 2'd0 || issue_valid);
    queue_pop = address_load && issue_count != 2'd0;
    queue_push = issue_valid && !(address_free && issue_count == 2'd0);
    address_next = issue_count != 2'd0 ? issue_entry[0] : {issue_id, issue_address};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
      issue_taken <= 1'b0;
    end else begin
      issue_count <= issue_count + 2'(queue_push) - 2'(queue_pop);
      issue_taken <= address_load;
    end
  end

  // The queue and address gates open on registered terms and the registers choose on their D
  // side, because axi_arready and the issue register's wire across the die arrive too late
  // for a gate enable.
  logic issue_clk;
  logic issue_open;

  assign issue_open = issue_valid || issue_count != 2'd0;

  ewc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_open),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  // shift on every pop; a new entry goes behind what stays
  always_ff @(posedge issue_clk) begin
    if (queue_pop) begin
      issue_entry[0] <= issue_entry[1];
    end
    if (queue_push) begin
      issue_entry[issue_count[1] || (issue_count[0] && !queue_pop)] <= {issue_id, issue_address};
    end
  end

  // address register, held until the subordinate takes it
  logic address_clk;

  ewc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_open),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_load) begin
      axi_arid <= {1'b0, address_next[32:30]};
      axi_araddr <= {address_next[29:0], 10'd0};
    end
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

`ifndef SYNTHESIS
  // Check only after a reset has been seen, because gate-level runs start
  // every register at random and some checks would fire before the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && issue_valid) begin
      assert (issue_count != 2'd2 || address_free);
    end
  end
`endif

  // Two-entry register slice on R. A beat is classed as an orphan, and takes its slot, beat number
  // and error from the burst table, as it enters, so nothing that it needs later changes when its ID
  // goes to a new burst while the beat still waits.
  logic [1:0]         entry_orphan;
  logic [1:0][5:0]    entry_slot;
  logic [1:0][4:0]    entry_beat;
  logic [1:0]         entry_error;
  logic [1:0]         entry_last;
  logic [1:0][255:0]  entry_data;
  logic [1:0]         entry_count;
  logic               write_pointer;
  logic               read_pointer;
  logic               accept;
  logic               accept_orphan;
  logic               accept_burst;
  logic [5:0]         accept_slot;
  logic [4:0]         accept_beat;
  logic               accept_error;

  always_comb begin
    accept = axi_rvalid && axi_rready;
    accept_orphan = axi_rid >= 4'(IDS) || !issued[axi_rid[2:0]];
    accept_burst = accept && !accept_orphan;
    accept_slot = '0;
    accept_beat = '0;
    accept_error = axi_rresp != 2'b00;
    for (int i = 0; i < IDS; i++) begin
      if (axi_rid == 4'(i)) begin
        accept_slot = burst_slot[i];
        accept_beat = burst_beat[i];
        accept_error = accept_error || failed[i];
      end
    end
  end

  // An entry loads in every cycle in which it is the free one behind axi_rready, with or without
  // a beat. Only a handshake counts it as full, and a free entry is never read, so the gate needs
  // no enable from axi_rvalid, whose budget leaves no time for one.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic gated_clk;
    logic orphan_q;
    logic [5:0] slot_q;
    logic [4:0] beat_q;
    logic error_q;
    logic last_q;
    logic [255:0] data_q;

    assign load = axi_rready && write_pointer == 1'(e);
    assign entry_orphan[e] = orphan_q;
    assign entry_slot[e] = slot_q;
    assign entry_beat[e] = beat_q;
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
      slot_q <= accept_slot;
      beat_q <= accept_beat;
      error_q <= accept_error;
      last_q <= axi_rlast;
      data_q <= axi_rdata;
    end
  end

  // Fill register. Its beat goes to the slice in any cycle in which that slice has no read,
  // and the head beat moves in behind it in the same cycle.
  logic [7:0] fill_pending;
  logic       fill_last;
  logic       fill_error;
  logic [5:0] fill_slot;
  logic       fill_written;
  logic       fill_free;

  always_comb begin
    slice_fill_valid = fill_pending & ~slice_rd_valid;
    fill_written = |slice_fill_valid;
    fill_free = fill_pending == 8'd0 || fill_written;
  end

  // head beat into the fill register
  logic       head_valid;
  logic       head_orphan;
  logic [5:0] head_slot;
  logic       head_write;
  logic       pop;

  always_comb begin
    head_valid = entry_count != 2'd0;
    head_orphan = entry_orphan[read_pointer];
    head_slot = entry_slot[read_pointer];
    head_write = head_valid && !head_orphan && fill_free;
    pop = head_write || (head_valid && head_orphan);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      axi_rready <= 1'b0;
      ev_orphan_beat <= 1'b0;
    end else begin
      entry_count <= entry_count + 2'(accept) - 2'(pop);
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      axi_rready <= (entry_count + 2'(accept) - 2'(pop)) < 2'd2;
      ev_orphan_beat <= head_valid && head_orphan;
    end
  end

  // the entry behind axi_rready is free
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && axi_rready) begin
      assert (entry_count != 2'd2);
    end
  end
`endif

  // burst table, cleared when the allocation arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      failed <= '0;
    end else begin
      if (address_taken) begin
        issued[axi_arid[2:0]] <= 1'b1;
      end

      // end the burst at its last R handshake, while that beat may still wait in the slice
      if (accept_burst && axi_rlast) begin
        issued[axi_rid[2:0]] <= 1'b0;
      end

      if (accept_burst && axi_rresp != 2'b00) begin
        failed[axi_rid[2:0]] <= 1'b1;
      end
      if (issue_valid) begin
        issued[issue_id] <= 1'b0;
        failed[issue_id] <= 1'b0;
      end
    end
  end

  // Slot from the allocation and beat count from the handshakes. The gate opens while a beat can
  // be taken, and the count holds on its D side, because axi_rvalid is too late for a gate enable.
  // Each ID's next count is formed from the table alone, so the handshake only selects it.
  logic table_clk;

  ewc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (issue_valid || (axi_rready && issued != '0)),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (issue_valid) begin
      burst_slot[issue_id] <= issue_slot;
      burst_beat[issue_id] <= '0;
    end
    for (int i = 0; i < IDS; i++) begin
      if (accept_burst && axi_rid == 4'(i)) begin
        burst_beat[i] <= burst_beat[i] + 5'd1;
      end
    end
  end

  // fill register contents
  logic fill_clk;

  ewc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    slice_fill_row <= {head_slot[2:0], entry_beat[read_pointer]};
    slice_fill_data <= entry_data[read_pointer];
    fill_last <= entry_last[read_pointer];
    fill_error <= entry_error[read_pointer];
    fill_slot <= head_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= '0;
    end else if (head_write) begin
      fill_pending <= 8'd1 << head_slot[5:3];
    end else if (fill_written) begin
      fill_pending <= '0;
    end
  end

  // The ID is free from its last handshake on. Report it from a register at once, so that the
  // ID does not wait for the beat's slice write, which READs of that slice can hold back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= accept_burst && axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_burst && axi_rlast) begin
      end_id <= axi_rid[2:0];
    end
  end

  // a burst completes once its last beat has gone to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      complete_valid <= fill_written && fill_last;
      ev_axi_error <= fill_written && fill_last && fill_error;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_written && fill_last) begin
      complete_slot <= fill_slot;
      complete_error <= fill_error;
    end
  end

endmodule
