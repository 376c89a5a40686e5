// Bind scoreboard
module psc_scoreboard (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Accepted requests
  input  logic        bind_valid,
  input  logic [39:0] bind_block,
  input  logic        invalidate_valid,
  input  logic [39:0] invalidate_block,
  output logic [3:0]  bind_level,
  output logic [1:0]  invalidate_level,

  // In-order lookup
  output logic        next_valid,
  output logic [39:0] next_block,
  output logic [2:0]  next_slot,
  input  logic        next_take,
  input  logic        bind_done,
  output logic [7:0]  slot_error,

  // Acceptance probes
  output logic        probe_valid,
  output logic [39:0] probe_block,
  output logic [2:0]  probe_slot,
  input  logic        probe_take,

  // Held invalidates
  output logic        invalidate_request_valid,
  output logic [39:0] invalidate_request_block,
  output logic        invalidate_request_index,
  input  logic        invalidate_take,
  input  logic        invalidate_effect,
  input  logic        invalidate_effect_index,

  // Links to miss entries
  input  logic        link_set,
  input  logic [2:0]  link_slot,
  input  logic [1:0]  link_entry,
  input  logic [3:0]  entry_retire,
  input  logic [3:0]  entry_retire_error,
  output logic [3:0]  entry_waiter,
  output logic        mark_valid,
  output logic [39:0] mark_block,
  output logic [7:0]  mark_mask,
  output logic [7:0]  release_mask,

  output logic        scoreboard_busy
);

  // Bind slots in acceptance order
  logic [2:0]  head_q;
  logic [3:0]  count_q;
  logic [1:0]  looked_q;
  logic [7:0]  slot_valid_q;
  logic [39:0] slot_block_q [8];
  logic [1:0]  slot_after_q [8];
  logic [7:0]  slot_probe_q;
  logic [7:0]  slot_link_q;
  logic [1:0]  slot_entry_q [8];
  logic [7:0]  slot_error_q;

  // Held invalidates
  logic [1:0]  held_valid_q;
  logic [39:0] held_block_q [2];
  logic [7:0]  held_older_q [2];
  logic [1:0]  held_requested_q;

  // Gate the scoreboard clock
  logic scoreboard_clock;

  assign scoreboard_busy = (count_q != 4'd0) | (|held_valid_q);

  psc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | bind_valid | invalidate_valid | scoreboard_busy),
    .test_enable (scan_en),
    .gated_clk   (scoreboard_clock)
  );

  // Count binds and invalidates for the readies
  logic [2:0] tail;
  logic [1:0] held_count;

  assign tail = head_q + count_q[2:0];
  assign held_count = {1'b0, held_valid_q[0]} + {1'b0, held_valid_q[1]};
  assign bind_level = count_q + {3'd0, bind_valid} - {3'd0, bind_done};
  assign invalidate_level = held_count + {1'b0, invalidate_valid} - {1'b0, invalidate_effect};
  assign release_mask = bind_done ? (8'd1 << head_q) : 8'd0;

  // Place a new invalidate
  logic       new_index;
  logic [7:0] older_new;

  assign new_index = ~(~held_valid_q[0] | (invalidate_effect & ~invalidate_effect_index));

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      older_new[slot] = slot_valid_q[slot] & ~release_mask[slot] & (slot_block_q[slot] == invalidate_block);
    end
  end

  assign mark_valid = invalidate_valid;
  assign mark_block = invalidate_block;
  assign mark_mask = older_new;

  // Find the invalidates that hold a new bind
  logic [1:0] after_new;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      after_new[index] = (held_valid_q[index] & ~(invalidate_effect & (invalidate_effect_index == index[0]))
                       & (held_block_q[index] == bind_block))
                       | (invalidate_valid & (new_index == index[0]) & (invalidate_block == bind_block));
    end
  end

  // Offer the next bind, straight from the request register when no older one waits
  logic [2:0] next_index;
  logic       next_from_slot;

  assign next_index = head_q + {1'b0, looked_q};
  assign next_from_slot = {2'd0, looked_q} < count_q;
  assign next_valid = next_from_slot ? (slot_after_q[next_index] == 2'd0) : (bind_valid & (after_new == 2'd0));
  assign next_block = next_from_slot ? slot_block_q[next_index] : bind_block;
  assign next_slot = next_index;

  // Pick the oldest bind still to be probed
  always_comb begin
    logic [2:0] slot;

    probe_valid = 1'b0;
    probe_slot = 3'd0;
    for (int age = 7; age >= 0; age--) begin
      slot = head_q + 3'(age);
      if (slot_probe_q[slot]) begin
        probe_valid = 1'b1;
        probe_slot = slot;
      end
    end
  end

  assign probe_block = slot_block_q[probe_slot];

  // Offer an invalidate whose older binds have all read
  logic [1:0] requestable;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      requestable[index] = held_valid_q[index] & ~held_requested_q[index] & (held_older_q[index] == 8'd0);
    end
  end

  assign invalidate_request_valid = |requestable;
  assign invalidate_request_index = ~requestable[0];
  assign invalidate_request_block = held_block_q[invalidate_request_index];

  // Report waiters and failed fills
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_waiter[entry] = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_valid_q[slot] & slot_link_q[slot] & (slot_entry_q[slot] == 2'(entry))) begin
          entry_waiter[entry] = 1'b1;
        end
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      slot_error[slot] = slot_error_q[slot] | (slot_link_q[slot] & entry_retire_error[slot_entry_q[slot]]);
    end
  end

  // Advance the pointers
  always_ff @(posedge scoreboard_clock) begin
    if (rst) begin
      head_q <= 3'd0;
      count_q <= 4'd0;
      looked_q <= 2'd0;
    end else begin
      head_q <= head_q + {2'd0, bind_done};
      count_q <= bind_level;
      looked_q <= looked_q + {1'b0, next_take} - {1'b0, bind_done};
    end
  end

  // Update the bind slots
  always_ff @(posedge scoreboard_clock) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (rst) begin
        slot_valid_q[slot] <= 1'b0;
        slot_after_q[slot] <= 2'd0;
        slot_probe_q[slot] <= 1'b0;
        slot_link_q[slot] <= 1'b0;
        slot_entry_q[slot] <= 2'd0;
        slot_error_q[slot] <= 1'b0;
      end else if (bind_valid & (tail == 3'(slot))) begin
        slot_valid_q[slot] <= 1'b1;
        slot_after_q[slot] <= after_new;
        slot_probe_q[slot] <= (after_new == 2'd0) & ~(next_take & (next_slot == 3'(slot)));
        slot_link_q[slot] <= 1'b0;
        slot_error_q[slot] <= 1'b0;
      end else begin
        if (release_mask[slot]) begin
          slot_valid_q[slot] <= 1'b0;
        end
        if (invalidate_effect) begin
          slot_after_q[slot][invalidate_effect_index] <= 1'b0;
        end
        if (release_mask[slot] | (probe_take & (probe_slot == 3'(slot))) | (next_take & (next_slot == 3'(slot)))) begin
          slot_probe_q[slot] <= 1'b0;
        end
        if (release_mask[slot]) begin
          slot_link_q[slot] <= 1'b0;
        end else if (link_set & (link_slot == 3'(slot)) & ~entry_retire[link_entry]) begin
          slot_link_q[slot] <= 1'b1;
          slot_entry_q[slot] <= link_entry;
        end else if (slot_link_q[slot] & entry_retire[slot_entry_q[slot]]) begin
          slot_link_q[slot] <= 1'b0;
        end
        // A link that arrives as its entry retires takes the entry's outcome at once
        slot_error_q[slot] <= (slot_error[slot] | (link_set & (link_slot == 3'(slot)) & entry_retire_error[link_entry]))
                            & ~release_mask[slot];
      end
    end
  end

  always_ff @(posedge scoreboard_clock) begin
    if (bind_valid) begin
      slot_block_q[tail] <= bind_block;
    end
  end

  // Update the held invalidates
  always_ff @(posedge scoreboard_clock) begin
    for (int index = 0; index < 2; index++) begin
      if (rst) begin
        held_valid_q[index] <= 1'b0;
        held_requested_q[index] <= 1'b0;
        held_older_q[index] <= 8'd0;
      end else if (invalidate_valid & (new_index == index[0])) begin
        held_valid_q[index] <= 1'b1;
        held_requested_q[index] <= 1'b0;
        held_older_q[index] <= older_new;
      end else begin
        if (invalidate_effect & (invalidate_effect_index == index[0])) begin
          held_valid_q[index] <= 1'b0;
          held_requested_q[index] <= 1'b0;
        end else if (invalidate_take & (invalidate_request_index == index[0])) begin
          held_requested_q[index] <= 1'b1;
        end
        held_older_q[index] <= held_older_q[index] & ~release_mask;
      end
    end
  end

  always_ff @(posedge scoreboard_clock) begin
    if (invalidate_valid) begin
      held_block_q[new_index] <= invalidate_block;
    end
  end

endmodule
