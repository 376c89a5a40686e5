// Miss entries and fill buffer
module psc_miss (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [1:0]   axi_arid,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_rlast,
  input  logic [1:0]   axi_rid,

  // Entry queries and allocation
  input  logic [39:0]  compare_block,
  input  logic [2:0]   compare_slot,
  output logic [3:0]   entry_free,
  output logic [3:0]   entry_match,
  output logic [3:0]   entry_joinable,
  output logic [3:0]   entry_retire,
  output logic [3:0]   entry_retire_error,
  input  logic         allocate_valid,
  input  logic [1:0]   allocate_entry,
  input  logic [39:0]  allocate_block,

  // Invalidate marks and waiters
  input  logic         mark_valid,
  input  logic [39:0]  mark_block,
  input  logic [7:0]   mark_mask,
  input  logic [7:0]   release_mask,
  input  logic [3:0]   entry_waiter,
  input  logic         next_wait_valid,
  input  logic [1:0]   next_wait_entry,

  // Install
  output logic         install_valid,
  output logic [39:0]  install_block,
  output logic [1:0]   install_entry,
  output logic         beat_valid,
  output logic [3:0]   beat_index,
  output logic [127:0] beat_data,
  output logic         install_cancel,
  input  logic         beat_write,
  input  logic         install_finish,

  output logic         event_error,
  output logic         miss_busy
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] DATA    = 3'd2;
  localparam logic [2:0] FULL    = 3'd3;
  localparam logic [2:0] INSTALL = 3'd4;
  localparam logic [2:0] RETIRE  = 3'd5;

  // Miss entries
  logic [2:0]   entry_state_q [4];
  logic [39:0]  entry_block_q [4];
  logic [3:0]   entry_marked_q;
  logic [7:0]   entry_join_q [4];
  logic [3:0]   entry_error_q;
  logic [3:0]   entry_beat_q [4];

  // Address channel
  logic         arvalid_q;
  logic [1:0]   ar_entry_q;
  logic [39:0]  ar_block_q;
  logic [3:0]   arcache_q;
  logic [2:0]   arprot_q;

  // Read data capture
  logic         rready_q;
  logic         r_valid_q;
  logic [127:0] r_data_q;
  logic [1:0]   r_id_q;
  logic         r_error_q;
  logic         r_last_q;

  // Install reads
  logic         install_active_q;
  logic [1:0]   install_entry_q;
  logic [4:0]   read_beat_q;
  logic         fill_out_valid_q;
  logic [3:0]   fill_out_beat_q;
  logic         beat_valid_q;
  logic [3:0]   beat_index_q;
  logic [127:0] beat_data_q;

  logic         event_error_q;

  // Classify entries
  logic [3:0] entry_busy;
  logic [3:0] entry_live;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_busy[entry] = (entry_state_q[entry] != FREE);
      entry_live[entry] = entry_busy[entry] & (entry_state_q[entry] != RETIRE);
      entry_free[entry] = ~entry_busy[entry];
      entry_match[entry] = entry_live[entry] & (entry_block_q[entry] == compare_block);
      entry_joinable[entry] = entry_match[entry] & (~entry_marked_q[entry] | entry_join_q[entry][compare_slot]);
      entry_retire[entry] = (entry_state_q[entry] == RETIRE);
      entry_retire_error[entry] = entry_retire[entry] & entry_error_q[entry];
    end
  end

  assign miss_busy = |entry_busy;

  // Gate the clocks
  logic miss_clock;
  logic fill_clock;

  psc_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (rst | miss_busy | allocate_valid | event_error_q),
    .test_enable (scan_en),
    .gated_clk   (miss_clock)
  );

  psc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst | r_valid_q | install_active_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  // Pick the next address request
  logic       ar_open;
  logic       request_any;
  logic [1:0] request_entry;

  // Load a new address only after the last one has gone, so that the ready reaches a single flop
  assign ar_open = ~arvalid_q;

  always_comb begin
    request_any = 1'b0;
    request_entry = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (entry_state_q[entry] == REQUEST) begin
        request_any = 1'b1;
        request_entry = 2'(entry);
      end
    end
  end

  always_ff @(posedge miss_clock) begin
    if (rst) begin
      arvalid_q <= 1'b0;
      ar_entry_q <= 2'd0;
    end else if (arvalid_q) begin
      arvalid_q <= ~axi_arready;
    end else begin
      arvalid_q <= request_any;
      if (request_any) begin
        ar_entry_q <= request_entry;
      end
    end
  end

  always_ff @(posedge miss_clock) begin
    if (rst) begin
      ar_block_q <= 40'd0;
      arcache_q <= 4'd0;
      arprot_q <= 3'd0;
    end else if (ar_open & request_any) begin
      ar_block_q <= entry_block_q[request_entry];
      arcache_q <= cfg_arcache;
      arprot_q <= cfg_arprot;
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {ar_block_q, 8'd0};
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arid = ar_entry_q;
  assign axi_arcache = arcache_q;
  assign axi_arprot = arprot_q;

  // Capture read beats
  logic r_accept;

  assign r_accept = axi_rvalid & rready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
    end
  end

  assign axi_rready = rready_q;

  always_ff @(posedge miss_clock) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_accept;
    end
  end

  always_ff @(posedge miss_clock) begin
    r_data_q <= axi_rdata;
    r_id_q <= axi_rid;
    r_error_q <= axi_rresp[1];
    r_last_q <= axi_rlast;
  end

  // Choose the next fill to install
  logic       select_valid;
  logic [1:0] select_entry;
  logic       select_discard;

  always_comb begin
    select_valid = 1'b0;
    select_entry = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (entry_state_q[entry] == FULL) begin
        select_valid = 1'b1;
        select_entry = 2'(entry);
      end
    end
    if (next_wait_valid & (entry_state_q[next_wait_entry] == FULL)) begin
      select_entry = next_wait_entry;
    end
    select_valid = select_valid & ~install_active_q;
  end

  // A marked fill that no older bind waits for carries data from before the invalidate, so it is dropped, also in the middle of its install.
  assign select_discard = entry_marked_q[select_entry] & ~entry_waiter[select_entry];
  assign install_cancel = install_active_q & entry_marked_q[install_entry_q] & ~entry_waiter[install_entry_q];

  // Step the entries
  logic fill_last;
  logic fill_error;

  assign fill_last = r_valid_q & r_last_q;
  assign fill_error = entry_error_q[r_id_q] | r_error_q;

  always_ff @(posedge miss_clock) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (rst) begin
        entry_state_q[entry] <= FREE;
        entry_marked_q[entry] <= 1'b0;
        entry_join_q[entry] <= 8'd0;
        entry_error_q[entry] <= 1'b0;
        entry_beat_q[entry] <= 4'd0;
      end else begin
        case (entry_state_q[entry])
          FREE: begin
            if (allocate_valid & (allocate_entry == 2'(entry))) begin
              entry_state_q[entry] <= REQUEST;
            end
          end
          REQUEST: begin
            if (ar_open & (request_entry == 2'(entry))) begin
              entry_state_q[entry] <= DATA;
            end
          end
          DATA: begin
            if (fill_last & (r_id_q == 2'(entry))) begin
              entry_state_q[entry] <= fill_error ? RETIRE : FULL;
            end
          end
          FULL: begin
            if (select_valid & (select_entry == 2'(entry))) begin
              entry_state_q[entry] <= select_discard ? RETIRE : INSTALL;
            end
          end
          INSTALL: begin
            if (install_finish | install_cancel) begin
              entry_state_q[entry] <= RETIRE;
            end
          end
          default: begin
            entry_state_q[entry] <= FREE;
          end
        endcase

        // Mark fetches that an invalidate overtook
        if (allocate_valid & (allocate_entry == 2'(entry)) & ~entry_busy[entry]) begin
          entry_marked_q[entry] <= 1'b0;
          entry_join_q[entry] <= 8'd0;
        end else if (mark_valid & entry_live[entry] & ~entry_marked_q[entry] & (entry_block_q[entry] == mark_block)) begin
          entry_marked_q[entry] <= 1'b1;
          entry_join_q[entry] <= mark_mask & ~release_mask;
        end else begin
          entry_join_q[entry] <= entry_join_q[entry] & ~release_mask;
        end

        // Count beats and collect errors
        if (allocate_valid & (allocate_entry == 2'(entry)) & ~entry_busy[entry]) begin
          entry_error_q[entry] <= 1'b0;
          entry_beat_q[entry] <= 4'd0;
        end else begin
          if (r_valid_q & (r_id_q == 2'(entry))) begin
            entry_beat_q[entry] <= entry_beat_q[entry] + 4'd1;
          end
          if (r_valid_q & r_error_q & (r_id_q == 2'(entry))) begin
            entry_error_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge miss_clock) begin
    if (allocate_valid) begin
      entry_block_q[allocate_entry] <= allocate_block;
    end
  end

  always_ff @(posedge miss_clock) begin
    if (rst) begin
      event_error_q <= 1'b0;
    end else begin
      event_error_q <= fill_last & fill_error;
    end
  end

  assign event_error = event_error_q;

  // Read the fill buffer ahead of the bank writes
  logic consume;
  logic load_beat;
  logic fill_read;

  assign consume = beat_valid_q & beat_write;
  assign load_beat = fill_out_valid_q & (~beat_valid_q | consume);
  assign fill_read = install_active_q & ~read_beat_q[4] & (~fill_out_valid_q | load_beat);

  always_ff @(posedge miss_clock) begin
    if (rst) begin
      install_active_q <= 1'b0;
      install_entry_q <= 2'd0;
      read_beat_q <= 5'd0;
      fill_out_valid_q <= 1'b0;
      fill_out_beat_q <= 4'd0;
      beat_valid_q <= 1'b0;
      beat_index_q <= 4'd0;
    end else if (select_valid & ~select_discard) begin
      install_active_q <= 1'b1;
      install_entry_q <= select_entry;
      read_beat_q <= 5'd0;
      fill_out_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (install_finish | install_cancel) begin
        install_active_q <= 1'b0;
      end
      if (fill_read) begin
        read_beat_q <= read_beat_q + 5'd1;
        fill_out_valid_q <= 1'b1;
        fill_out_beat_q <= read_beat_q[3:0];
      end else if (load_beat) begin
        fill_out_valid_q <= 1'b0;
      end
      if (load_beat) begin
        beat_valid_q <= 1'b1;
        beat_index_q <= fill_out_beat_q;
      end else if (consume) begin
        beat_valid_q <= 1'b0;
      end
    end
  end

  // Fill buffer macros
  logic [63:0] fill_low_data;
  logic [63:0] fill_high_data;
  logic [5:0]  fill_write_row;

  assign fill_write_row = {r_id_q, entry_beat_q[r_id_q]};

  psc_regfile u_fill_low (
    .write_clk     (fill_clock),
    .write_enable  (r_valid_q),
    .write_address (fill_write_row),
    .write_data    (r_data_q[63:0]),
    .read_clk      (fill_clock),
    .read_enable   (fill_read),
    .read_address  ({install_entry_q, read_beat_q[3:0]}),
    .read_data     (fill_low_data)
  );

  psc_regfile u_fill_high (
    .write_clk     (fill_clock),
    .write_enable  (r_valid_q),
    .write_address (fill_write_row),
    .write_data    (r_data_q[127:64]),
    .read_clk      (fill_clock),
    .read_enable   (fill_read),
    .read_address  ({install_entry_q, read_beat_q[3:0]}),
    .read_data     (fill_high_data)
  );

  always_ff @(posedge miss_clock) begin
    if (load_beat) begin
      beat_data_q <= {fill_high_data, fill_low_data};
    end
  end

  assign install_valid = install_active_q;
  assign install_block = entry_block_q[install_entry_q];
  assign install_entry = install_entry_q;
  assign beat_valid = beat_valid_q;
  assign beat_index = beat_index_q;
  assign beat_data = beat_data_q;

endmodule
