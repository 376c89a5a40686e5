// Image store write queue
module psc_image_store_queue #(
  parameter int LANES = 4,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                take,
  input  logic [LANES-1:0]    target,
  input  logic [3*LANES-1:0]  target_slot,
  input  logic [6*LANES-1:0]  lane_row,
  input  logic [12*LANES-1:0] lane_offset,
  input  logic [32*LANES-1:0] lane_value,
  output logic [2:0]          count,
  output logic [2:0]          head,
  output logic                busy,
  output logic [DEPTH-1:0]    slot_waiting,
  output logic [6*DEPTH-1:0]  slot_row,
  output logic                write,
  output logic [5:0]          write_row,
  output logic [11:0]         write_offset,
  output logic [31:0]         write_value
);

  logic [11:0]      entry_offset [DEPTH];
  logic [31:0]      entry_value  [DEPTH];
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_free;
  logic [2:0]       target_count;
  logic             bypass;
  logic [5:0]       head_row;
  logic [11:0]      head_offset;
  logic [31:0]      head_value;
  logic [5:0]       bypass_row;
  logic [11:0]      bypass_offset;
  logic [31:0]      bypass_value;

  function automatic logic [2:0] wrap(input logic [3:0] slot);
    if (slot >= 4'(DEPTH))
      wrap = 3'(slot - 4'(DEPTH));
    else
      wrap = slot[2:0];
  endfunction

  // Write the head into the macro every cycle
  assign busy = count != 3'd0;

  // Find the entries that stay queued after this edge
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_valid[slot] = wrap(4'(slot) + 4'(DEPTH) - {1'b0, head}) < count;
      slot_waiting[slot] = slot_valid[slot] && head != 3'(slot);
      slot_free[slot] = !slot_waiting[slot];
    end
  end

  always_comb begin
    head_row = 6'd0;
    head_offset = 12'd0;
    head_value = 32'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (head == 3'(slot)) begin
        head_row = slot_row[6*slot +: 6];
        head_offset = entry_offset[slot];
        head_value = entry_value[slot];
      end
    end
  end

  // Pass the first lane of an empty queue straight to the macro
  // That lane is also loaded into the head slot, and the head steps past it at this edge, so the hit reaches the
  // macro one cycle earlier than through the queue while the slots keep their places.
  assign bypass = take && !busy && (|target);

  always_comb begin
    bypass_row = 6'd0;
    bypass_offset = 12'd0;
    bypass_value = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (target[lane] && target_slot[3*lane +: 3] == head) begin
        bypass_row = lane_row[6*lane +: 6];
        bypass_offset = lane_offset[12*lane +: 12];
        bypass_value = lane_value[32*lane +: 32];
      end
    end
  end

  assign write = busy || bypass;
  assign write_row = busy ? head_row : bypass_row;
  assign write_offset = busy ? head_offset : bypass_offset;
  assign write_value = busy ? head_value : bypass_value;

  // Load each free slot from the lane placed in it
  // The load does not wait for take, because a slot outside the count holds nothing. A waiting slot is never
  // loaded, because a lane that is not taken can be placed beyond the free slots.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_free[slot] && target[lane] && target_slot[3*lane +: 3] == 3'(slot)) begin
          slot_row[6*slot +: 6] <= lane_row[6*lane +: 6];
          entry_offset[slot] <= lane_offset[12*lane +: 12];
          entry_value[slot] <= lane_value[32*lane +: 32];
        end
      end
    end
  end

  always_comb begin
    target_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (target[lane])
        target_count = target_count + 3'd1;
    end
  end

  // Advance head and count
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      count <= 3'd0;
    end else begin
      head <= wrap({1'b0, head} + {3'd0, write});
      count <= count - {2'd0, write} + (take ? target_count : 3'd0);
    end
  end

endmodule
