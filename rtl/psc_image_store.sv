// Image store
module psc_image_store #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [3*LANES-1:0]  lane_unit,
  input  logic [12*LANES-1:0] lane_offset,
  input  logic [32*LANES-1:0] lane_value,
  output logic                store_ready,
  input  logic                read_clock,
  input  logic [7:0]          read_enable,
  input  logic [47:0]         read_address,
  output logic [351:0]        read_data,
  input  logic [55:0]         read_pointer,
  output logic [7:0]          entry_ready,
  output logic [7:0]          next_ready,
  output logic                holding
);

  // Size each queue to at least the lane count, because all the lanes of one cycle can land in one macro
  localparam int DEPTH = LANES > 4 ? LANES : 4;

  logic                write_clock;
  logic                write_need;
  logic                accept;
  logic                move;
  logic                front_fits;
  logic                front_full;
  logic [1:0]          intake_full;
  logic                intake_write;
  logic                intake_read;
  logic [3*LANES-1:0]  lane_macro;
  logic [3*LANES-1:0]  lane_column_rank;
  logic [7*LANES-1:0]  lane_position;
  logic [LANES-1:0]    intake_valid       [2];
  logic [3*LANES-1:0]  intake_unit        [2];
  logic [7*LANES-1:0]  intake_position    [2];
  logic [3*LANES-1:0]  intake_macro       [2];
  logic [3*LANES-1:0]  intake_column_rank [2];
  logic [12*LANES-1:0] intake_offset      [2];
  logic [32*LANES-1:0] intake_value       [2];
  logic [LANES-1:0]    front_valid;
  logic [3*LANES-1:0]  front_unit;
  logic [7*LANES-1:0]  front_position;
  logic [3*LANES-1:0]  front_macro;
  logic [3*LANES-1:0]  front_column_rank;
  logic [12*LANES-1:0] front_offset;
  logic [32*LANES-1:0] front_value;
  logic [6:0]          allocated          [8];
  logic [6:0]          write_pointer      [8];
  logic [6:0]          read_at            [8];
  logic [6:0]          occupancy          [8];
  logic [2:0]          lane_added         [8];
  logic [2:0]          front_added        [8];
  logic [7:0]          queue_busy;
  logic [2:0]          queue_count        [8];
  logic [2:0]          queue_head         [8];
  logic [2:0]          queue_room         [8];
  logic [2:0]          queue_tail         [8];
  logic [2:0]          demand             [8];
  logic [LANES-1:0]    target             [8];
  logic [DEPTH-1:0]    slot_waiting       [8];
  logic [6*DEPTH-1:0]  slot_row           [8];
  logic [7:0]          macro_write;
  logic [5:0]          write_row          [8];
  logic [11:0]         write_offset       [8];
  logic [31:0]         write_value        [8];
  logic [2:0]          unit               [LANES];
  logic [2:0]          rank               [LANES];
  logic [6:0]          used               [LANES];
  logic [3*LANES-1:0]  slot;
  logic [6*LANES-1:0]  front_row;
  logic [1:0]          waiting            [8];
  logic [6:0]          probe              [2];
  logic [2:0]          probe_column       [2];
  logic [5:0]          probe_row          [2];

  function automatic logic [2:0] wrap(input logic [3:0] position);
    if (position >= 4'(DEPTH))
      wrap = 3'(position - 4'(DEPTH));
    else
      wrap = position[2:0];
  endfunction

  // Gate the write side
  assign write_need = (|lane_valid) | (|intake_full) | (|queue_busy);

  psc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_need | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Take the lane register while an intake entry is free
  // The intake holds two lane cycles, so store_ready comes from flops alone, and a lane register that has to wait
  // for room costs the expander one cycle, as it would without the intake.
  assign store_ready = !(&intake_full);
  assign accept = store_ready && (|lane_valid);

  // Hand out ring positions as the lanes are taken
  // Unit u's ring position p is macro (p + u) mod 8, row {p[5], u, p[4:3]}. The intake passes its entries on in
  // the order it took them, so every unit's writes keep their order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unit[lane] = lane_unit[3*lane +: 3];
      rank[lane] = 3'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_valid[earlier] && lane_unit[3*earlier +: 3] == unit[lane])
          rank[lane] = rank[lane] + 3'd1;
      end
      lane_position[7*lane +: 7] = allocated[unit[lane]] + {4'd0, rank[lane]};
      lane_macro[3*lane +: 3] = lane_position[7*lane +: 3] + unit[lane];
    end
  end

  // Rank each lane among the earlier lanes of its macro
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_column_rank[3*lane +: 3] = 3'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_valid[earlier] && lane_macro[3*earlier +: 3] == lane_macro[3*lane +: 3])
          lane_column_rank[3*lane +: 3] = lane_column_rank[3*lane +: 3] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      lane_added[unit_index] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && unit[lane] == 3'(unit_index))
          lane_added[unit_index] = lane_added[unit_index] + 3'd1;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      if (rst)
        allocated[unit_index] <= 7'd0;
      else if (accept)
        allocated[unit_index] <= allocated[unit_index] + {4'd0, lane_added[unit_index]};
    end
  end

  // Fill the intake entries in turn and empty them in the same order
  always_ff @(posedge write_clock) begin
    if (rst) begin
      intake_full <= 2'b00;
      intake_write <= 1'b0;
      intake_read <= 1'b0;
    end else begin
      if (accept) begin
        intake_full[intake_write] <= 1'b1;
        intake_write <= !intake_write;
      end
      if (move) begin
        intake_full[intake_read] <= 1'b0;
        intake_read <= !intake_read;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    for (int place = 0; place < 2; place++) begin
      if (accept && intake_write == 1'(place)) begin
        intake_valid[place] <= lane_valid;
        intake_unit[place] <= lane_unit;
        intake_position[place] <= lane_position;
        intake_macro[place] <= lane_macro;
        intake_column_rank[place] <= lane_column_rank;
        intake_offset[place] <= lane_offset;
        intake_value[place] <= lane_value;
      end
    end
  end

  assign front_full = intake_full[intake_read];
  assign front_valid = intake_valid[intake_read];
  assign front_unit = intake_unit[intake_read];
  assign front_position = intake_position[intake_read];
  assign front_macro = intake_macro[intake_read];
  assign front_column_rank = intake_column_rank[intake_read];
  assign front_offset = intake_offset[intake_read];
  assign front_value = intake_value[intake_read];

  // Check the front entry against the queues and the unit rings
  always_comb begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      read_at[unit_index] = read_pointer[7*unit_index +: 7];
      occupancy[unit_index] = write_pointer[unit_index] - read_at[unit_index];
    end
    for (int column = 0; column < 8; column++) begin
      demand[column] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        target[column][lane] = front_full && front_valid[lane] && front_macro[3*lane +: 3] == 3'(column);
        if (target[column][lane])
          demand[column] = demand[column] + 3'd1;
      end
      queue_room[column] = 3'(DEPTH) - queue_count[column] + {2'd0, queue_busy[column]};
      queue_tail[column] = wrap({1'b0, queue_head[column]} + {1'b0, queue_count[column]});
    end
    front_fits = 1'b1;
    for (int column = 0; column < 8; column++) begin
      if (demand[column] > queue_room[column])
        front_fits = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      used[lane] = front_position[7*lane +: 7] - read_at[front_unit[3*lane +: 3]];
      if (front_valid[lane] && used[lane][6])
        front_fits = 1'b0;
    end
  end

  assign move = front_full && front_fits;

  // Place each front lane behind the entries of its queue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot[3*lane +: 3] = wrap({1'b0, queue_tail[front_macro[3*lane +: 3]]} + {1'b0, front_column_rank[3*lane +: 3]});
      front_row[6*lane +: 6] = {front_position[7*lane + 5], front_unit[3*lane +: 3], front_position[7*lane + 3 +: 2]};
    end
  end

  // Advance the write pointers as the front entry moves into the queues
  always_comb begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      front_added[unit_index] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (front_valid[lane] && front_unit[3*lane +: 3] == 3'(unit_index))
          front_added[unit_index] = front_added[unit_index] + 3'd1;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      if (rst)
        write_pointer[unit_index] <= 7'd0;
      else if (move)
        write_pointer[unit_index] <= write_pointer[unit_index] + {4'd0, front_added[unit_index]};
    end
  end

  // Tell the drain whether a unit's next two writes will be in their macros after this edge
  // A write can be read only at an edge after the one that writes it from its queue. The drain registers the
  // answer for the write that its read pointer will then point at.
  always_comb begin
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      for (int step = 0; step < 2; step++) begin
        probe[step] = read_at[unit_index] + 7'(step);
        probe_column[step] = probe[step][2:0] + 3'(unit_index);
        probe_row[step] = {probe[step][5], 3'(unit_index), probe[step][4:3]};
        waiting[unit_index][step] = 1'b0;
        for (int slot_index = 0; slot_index < DEPTH; slot_index++) begin
          if (slot_waiting[probe_column[step]][slot_index]
              && slot_row[probe_column[step]][6*slot_index +: 6] == probe_row[step])
            waiting[unit_index][step] = 1'b1;
        end
      end
      entry_ready[unit_index] = occupancy[unit_index] != 7'd0 && !waiting[unit_index][0];
      next_ready[unit_index] = occupancy[unit_index] > 7'd1 && !waiting[unit_index][1];
    end
  end

  // Report writes held in the intake or not yet read
  always_comb begin
    holding = front_full;
    for (int unit_index = 0; unit_index < 8; unit_index++) begin
      if (occupancy[unit_index] != 7'd0)
        holding = 1'b1;
    end
  end

  // Queue and macro of each column
  for (genvar column = 0; column < 8; column++) begin : g_column
    // The macro's bits 63:44 are written zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */

    psc_image_store_queue #(
      .LANES (LANES),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk          (write_clock),
      .rst          (rst),
      .take         (move),
      .target       (target[column]),
      .target_slot  (slot),
      .lane_row     (front_row),
      .lane_offset  (front_offset),
      .lane_value   (front_value),
      .count        (queue_count[column]),
      .head         (queue_head[column]),
      .busy         (queue_busy[column]),
      .slot_waiting (slot_waiting[column]),
      .slot_row     (slot_row[column]),
      .write        (macro_write[column]),
      .write_row    (write_row[column]),
      .write_offset (write_offset[column]),
      .write_value  (write_value[column])
    );

    psc_regfile u_macro (
      .write_clk     (write_clock),
      .write_enable  (macro_write[column]),
      .write_address (write_row[column]),
      .write_data    ({20'd0, write_offset[column], write_value[column]}),
      .read_clk      (read_clock),
      .read_enable   (read_enable[column]),
      .read_address  (read_address[6*column +: 6]),
      .read_data     (macro_data)
    );

    assign read_data[44*column +: 44] = macro_data[43:0];
  end

endmodule
