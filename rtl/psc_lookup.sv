// Tag lookup and way select
module psc_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Next bind in acceptance order
  input  logic         next_valid,
  input  logic [39:0]  next_block,
  input  logic [2:0]   next_slot,
  output logic         next_take,
  input  logic [7:0]   slot_error,
  output logic         bind_done,

  // Tag queries
  input  logic         probe_valid,
  input  logic [39:0]  probe_block,
  input  logic [2:0]   probe_slot,
  output logic         probe_take,
  input  logic         prefetch_valid,
  input  logic [39:0]  prefetch_block,
  output logic         prefetch_take,
  input  logic         invalidate_request_valid,
  input  logic [39:0]  invalidate_request_block,
  input  logic         invalidate_request_index,
  output logic         invalidate_take,
  output logic         invalidate_effect,
  output logic         invalidate_effect_index,

  // Miss entries
  output logic [39:0]  compare_block,
  output logic [2:0]   compare_slot,
  input  logic [3:0]   entry_free,
  input  logic [3:0]   entry_match,
  input  logic [3:0]   entry_joinable,
  input  logic [3:0]   entry_retire,
  input  logic [3:0]   entry_retire_error,
  output logic         allocate_valid,
  output logic [1:0]   allocate_entry,
  output logic [39:0]  allocate_block,
  output logic         link_set,
  output logic [2:0]   link_slot,
  output logic [1:0]   link_entry,
  output logic         next_wait_valid,
  output logic [1:0]   next_wait_entry,

  // Install
  input  logic         install_valid,
  input  logic [39:0]  install_block,
  input  logic [1:0]   install_entry,
  input  logic         install_cancel,
  input  logic         beat_valid,
  input  logic [3:0]   beat_index,
  input  logic [127:0] beat_data,
  output logic         beat_write,
  output logic         install_finish,

  // Aligner
  output logic         pair_valid,
  output logic [255:0] pair_data,
  output logic [2:0]   pair_index,
  output logic         pair_empty,
  input  logic         pair_take,
  input  logic         bind_end,

  output logic         event_hit,
  output logic         event_miss,
  output logic         lookup_busy
);

  localparam logic [2:0] READY    = 3'd0;
  localparam logic [2:0] COMPARE  = 3'd1;
  localparam logic [2:0] HIT      = 3'd2;
  localparam logic [2:0] WAIT     = 3'd3;
  localparam logic [2:0] EMPTY    = 3'd4;

  localparam logic [2:0] NONE       = 3'd0;
  localparam logic [2:0] LOOKUP     = 3'd1;
  localparam logic [2:0] PROBE      = 3'd2;
  localparam logic [2:0] PREFETCH   = 3'd3;
  localparam logic [2:0] INVALIDATE = 3'd4;

  // Lookup register and the next bind's hold
  logic         look_valid_q;
  logic [2:0]   look_state_q;
  logic [39:0]  look_block_q;
  logic [2:0]   look_slot_q;
  logic [1:0]   look_entry_q;
  logic         look_counted_q;
  logic         hold_valid_q;
  logic [3:0]   hold_way_q;

  // Current bind and the aligner register
  logic         pair_valid_q;
  logic         pair_empty_q;
  logic [2:0]   pair_index_q;
  logic [255:0] pair_data_q;
  logic [4:0]   current_set_q;
  logic [3:0]   current_way_q;
  logic [7:0]   current_row_q;

  // Query register and compare stage
  logic         query_valid_q;
  logic [2:0]   query_kind_q;
  logic [39:0]  query_block_q;
  logic [2:0]   query_index_q;
  logic [2:0]   compare_kind_q;
  logic [39:0]  compare_block_q;
  logic [2:0]   compare_index_q;

  // Registered outcome of a compare
  logic         allocate_valid_q;
  logic [1:0]   allocate_entry_q;
  logic [39:0]  allocate_block_q;
  logic         link_set_q;
  logic [2:0]   link_slot_q;
  logic [1:0]   link_entry_q;

  // Valid bits and pseudo-LRU
  logic [3:0]   valid_q [32];
  logic [2:0]   plru_q [32];
  logic         hit_update_q;
  logic [4:0]   hit_set_q;
  logic [3:0]   hit_way_q;

  // Install in progress
  logic         install_begun_q;
  logic         install_written_q;
  logic [3:0]   install_way_q;
  logic [4:0]   install_set_q;
  logic [34:0]  install_tag_q;

  logic         event_hit_q;
  logic         event_miss_q;

  // Macro ports
  logic         lookup_clock;
  logic         tag_clock;
  logic         bank_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]  tag_read [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write_way;
  logic [4:0]   tag_address;
  logic [127:0] bank_read [8];
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_address [8];

  // Clock gates
  logic lookup_clock_enable;
  logic tag_clock_enable;
  logic bank_clock_enable;

  assign lookup_clock_enable = rst | look_valid_q | pair_valid_q | next_valid | query_valid_q
                             | (compare_kind_q != NONE) | probe_valid | prefetch_valid
                             | invalidate_request_valid | install_valid | install_begun_q
                             | event_hit_q | event_miss_q | allocate_valid_q | link_set_q;
  assign tag_clock_enable = rst | look_valid_q | query_valid_q | install_begun_q;
  assign bank_clock_enable = rst | look_valid_q | pair_valid_q | install_begun_q;

  psc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  psc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  psc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // Compare the four ways
  logic [3:0] set_valid;
  logic [3:0] hit;
  logic       cached;

  assign set_valid = valid_q[compare_block_q[4:0]];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      hit[way] = set_valid[way] & (tag_read[way][34:0] == compare_block_q[39:5]);
    end
  end

  assign cached = |hit;

  // Check that no set holds a handle in two ways
  always_ff @(posedge clk) begin
    if (~rst & (compare_kind_q != NONE)) begin
      assert ((hit & (hit - 4'd1)) == 4'd0);
    end
  end

  // Advance the current bind
  logic take;
  logic finish;
  logic register_free;
  logic advance;
  logic read_current;
  logic banks_idle;

  assign take = pair_take & pair_valid_q;
  assign finish = bind_end | pair_empty_q | (pair_index_q == 3'd7);
  assign bind_done = take & finish;
  assign register_free = ~pair_valid_q | bind_done;
  assign advance = take & ~finish;
  assign read_current = advance & (pair_index_q < 3'd6);

  // The bank outputs hold the pair after the presented one until it is taken, so a lookup may read all banks only once pair 7 has been read.
  assign banks_idle = ~pair_valid_q | pair_empty_q | (pair_index_q == 3'd7) | (take & (pair_index_q == 3'd6));

  // Start and land lookups
  logic look_error;
  logic lookup_read;
  logic compare_lookup;
  logic land_live;
  logic land_hold;
  logic land_empty;
  logic land_read;
  logic landing;

  assign look_error = slot_error[look_slot_q];
  assign lookup_read = look_valid_q & (look_state_q == READY) & ~look_error & banks_idle;
  assign compare_lookup = (compare_kind_q == LOOKUP);
  assign land_live = compare_lookup & ~look_error & register_free;
  assign land_hold = look_valid_q & (look_state_q == HIT) & register_free;
  assign land_empty = look_valid_q & (look_state_q == EMPTY) & register_free;
  assign land_read = land_live | land_hold;
  assign landing = (land_live & cached) | land_hold | land_empty;

  // Steer the macro addresses from flops only, so that the aligner's take reaches just the enables
  logic current_pending;
  logic lookup_may_read;
  logic banks_for_lookup;
  logic tags_for_lookup;

  assign current_pending = pair_valid_q & ~pair_empty_q & (pair_index_q < 3'd6);
  assign lookup_may_read = ~pair_valid_q | pair_empty_q | (pair_index_q[2:1] == 2'b11);
  assign tags_for_lookup = look_valid_q & (look_state_q == READY) & lookup_may_read;
  assign banks_for_lookup = tags_for_lookup | (look_valid_q & ((look_state_q == COMPARE) | (look_state_q == HIT)));

  // A bind that lands from the compare frees the lookup register one cycle late, to keep the tag compare out of the scoreboard's paths
  assign next_take = next_valid & (~look_valid_q | land_hold | land_empty);

  // Count an allocation still in the outcome register as a busy entry of its block
  logic [3:0]   pending_entry;
  logic [3:0]   pending_match;
  logic [3:0]   free_now;
  logic [3:0]   match_now;
  logic [3:0]   joinable_now;

  assign pending_entry = allocate_valid_q ? (4'd1 << allocate_entry_q) : 4'd0;
  assign pending_match = (allocate_block_q == compare_block_q) ? pending_entry : 4'd0;
  assign free_now = entry_free & ~pending_entry;
  assign match_now = entry_match | pending_match;
  assign joinable_now = entry_joinable | pending_match;

  // Pick miss entries
  logic       joinable_any;
  logic [1:0] joinable_entry;
  logic       free_any;
  logic       free_two;
  logic [1:0] free_entry;
  logic       match_any;

  always_comb begin
    joinable_entry = 2'd0;
    free_entry = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (joinable_now[entry]) begin
        joinable_entry = 2'(entry);
      end
      if (free_now[entry]) begin
        free_entry = 2'(entry);
      end
    end
  end

  assign joinable_any = |joinable_now;
  assign free_any = |free_now;
  assign match_any = |match_now;
  assign free_two = (free_now[0] & (free_now[1] | free_now[2] | free_now[3]))
                  | (free_now[1] & (free_now[2] | free_now[3]))
                  | (free_now[2] & free_now[3]);

  // Decide misses, probes and prefetches
  logic miss_lookup;
  logic lookup_join;
  logic lookup_allocate;
  logic probe_compare;
  logic probe_join;
  logic probe_allocate;
  logic prefetch_allocate;
  logic invalidate_clear;

  assign miss_lookup = compare_lookup & ~look_error & ~cached;
  assign lookup_join = miss_lookup & joinable_any;
  assign lookup_allocate = miss_lookup & ~joinable_any & free_any;
  assign probe_compare = (compare_kind_q == PROBE) & ~cached;
  assign probe_join = probe_compare & joinable_any;
  assign probe_allocate = probe_compare & ~match_any & free_two;
  assign prefetch_allocate = (compare_kind_q == PREFETCH) & ~cached & ~match_any & free_two;
  assign invalidate_clear = (compare_kind_q == INVALIDATE) & cached;

  // Register the outcome, so that the compare stays inside this unit
  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      allocate_valid_q <= 1'b0;
      allocate_entry_q <= 2'd0;
      link_set_q <= 1'b0;
      link_slot_q <= 3'd0;
      link_entry_q <= 2'd0;
    end else begin
      allocate_valid_q <= lookup_allocate | probe_allocate | prefetch_allocate;
      allocate_entry_q <= free_entry;
      link_set_q <= lookup_join | lookup_allocate | probe_join | probe_allocate;
      link_slot_q <= compare_index_q;
      link_entry_q <= (lookup_join | probe_join) ? joinable_entry : free_entry;
    end
  end

  always_ff @(posedge lookup_clock) begin
    allocate_block_q <= compare_block_q;
  end

  assign allocate_valid = allocate_valid_q;
  assign allocate_entry = allocate_entry_q;
  assign allocate_block = allocate_block_q;
  assign link_set = link_set_q;
  assign link_slot = link_slot_q;
  assign link_entry = link_entry_q;
  assign compare_block = compare_block_q;
  assign compare_slot = compare_index_q;
  assign next_wait_valid = look_valid_q & (look_state_q == WAIT);
  assign next_wait_entry = look_entry_q;

  // Share the tag port and the banks
  logic read_all;
  logic [3:0] read_way;
  logic tag_write_pending;
  logic tag_write;
  logic query_read;

  assign read_all = lookup_read | land_read;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_way[way] = read_all | (read_current & current_way_q[way]);
    end
  end

  // Hold back beats for the current bind's way while its reads go on, since an install into another set of that way shares its banks
  assign beat_write = install_begun_q & ~install_written_q & beat_valid & ~banks_for_lookup & ~install_cancel
                    & ~(current_pending & (|(current_way_q & install_way_q)));
  assign tag_write_pending = install_begun_q & install_written_q;
  assign tag_write = tag_write_pending & ~tags_for_lookup & ~install_cancel;
  assign install_finish = tag_write;
  assign query_read = query_valid_q & ~tags_for_lookup & ~tag_write_pending;
  assign invalidate_effect = query_read & (query_kind_q == INVALIDATE);
  assign invalidate_effect_index = query_index_q[0];

  // Drive the tag macros
  assign tag_address = tags_for_lookup ? look_block_q[4:0] : (tag_write_pending ? install_set_q : query_block_q[4:0]);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_write_way[way] = tag_write & install_way_q[way];
      tag_enable[way] = lookup_read | query_read | tag_write_way[way];
    end
  end

  // Drive the data banks
  logic [7:0] lookup_row;
  logic [7:0] install_row;

  assign lookup_row = {look_block_q[4:0], 2'd0, (look_state_q != READY)};
  assign install_row = {install_set_q, beat_index[3:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = beat_write & install_way_q[bank / 2] & (beat_index[0] == 1'(bank % 2));
      bank_enable[bank] = read_way[bank / 2] | bank_write[bank];
      if (current_pending & current_way_q[bank / 2]) begin
        bank_address[bank] = current_row_q;
      end else if (banks_for_lookup) begin
        bank_address[bank] = lookup_row;
      end else begin
        bank_address[bank] = install_row;
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    psc_tag_ram u_tag (
      .clk        (tag_clock),
      .enable     (tag_enable[way]),
      .write      (tag_write_way[way]),
      .address    (tag_address),
      .write_data ({11'd0, install_tag_q}),
      .read_data  (tag_read[way])
    );

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      psc_data_ram u_bank (
        .clk        (bank_clock),
        .enable     (bank_enable[2 * way + parity]),
        .write      (bank_write[2 * way + parity]),
        .address    (bank_address[2 * way + parity]),
        .write_data (beat_data),
        .read_data  (bank_read[2 * way + parity])
      );
    end
  end

  // Select the way into the aligner register
  logic         load_data;
  logic [3:0]   select;
  logic [255:0] pair_data_next;

  assign load_data = land_live | land_hold | advance;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      select[way] = (land_live & hit[way]) | (land_hold & hold_way_q[way]) | (advance & current_way_q[way]);
    end
    pair_data_next = {256{~load_data}} & pair_data_q;
    for (int way = 0; way < 4; way++) begin
      pair_data_next = pair_data_next | ({256{select[way]}} & {bank_read[2 * way + 1], bank_read[2 * way]});
    end
  end

  always_ff @(posedge lookup_clock) begin
    pair_data_q <= pair_data_next;
  end

  // Choose the install victim
  logic [4:0] install_set;
  logic       install_begin;
  logic [3:0] held;
  logic [3:0] victim;

  assign install_set = install_block[4:0];
  assign install_begin = install_valid & ~install_begun_q & ~compare_lookup & ~hit_update_q & ~install_cancel;

  always_comb begin
    logic [3:0] open_ways;
    logic [3:0] spare_ways;
    logic [2:0] tree;
    logic       go_right;

    for (int way = 0; way < 4; way++) begin
      held[way] = (pair_valid_q & ~pair_empty_q & (current_set_q == install_set) & current_way_q[way])
                | (hold_valid_q & (look_block_q[4:0] == install_set) & hold_way_q[way]);
    end
    open_ways = ~held;
    spare_ways = open_ways & ~valid_q[install_set];
    tree = plru_q[install_set];
    go_right = 1'b0;
    victim = 4'd0;

    // Fill an invalid way first
    if (spare_ways[0]) begin
      victim = 4'b0001;
    end else if (spare_ways[1]) begin
      victim = 4'b0010;
    end else if (spare_ways[2]) begin
      victim = 4'b0100;
    end else if (spare_ways[3]) begin
      victim = 4'b1000;
    end else begin
      // Follow the tree around held ways
      go_right = tree[0] ? (open_ways[2] | open_ways[3]) : ~(open_ways[0] | open_ways[1]);
      if (go_right) begin
        if (tree[2]) begin
          victim = open_ways[3] ? 4'b1000 : 4'b0100;
        end else begin
          victim = open_ways[2] ? 4'b0100 : 4'b1000;
        end
      end else begin
        if (tree[1]) begin
          victim = open_ways[1] ? 4'b0010 : 4'b0001;
        end else begin
          victim = open_ways[0] ? 4'b0001 : 4'b0010;
        end
      end
    end
  end

  // Update valid bits
  logic [3:0] valid_next [32];

  always_comb begin
    for (int set = 0; set < 32; set++) begin
      valid_next[set] = valid_q[set];
      if (install_begin & (install_set == 5'(set))) begin
        valid_next[set] = valid_next[set] & ~victim;
      end
      if (invalidate_clear & (compare_block_q[4:0] == 5'(set))) begin
        valid_next[set] = valid_next[set] & ~hit;
      end
      if (tag_write & (install_set_q == 5'(set))) begin
        valid_next[set] = valid_next[set] | install_way_q;
      end
    end
  end

  always_ff @(posedge lookup_clock) begin
    for (int set = 0; set < 32; set++) begin
      if (rst) begin
        valid_q[set] <= 4'd0;
      end else begin
        valid_q[set] <= valid_next[set];
      end
    end
  end

  // Update pseudo-LRU on hits and installs
  logic       plru_update;
  logic [4:0] plru_set;
  logic [3:0] plru_way;
  logic [2:0] plru_next;

  // Register the hit first so that the tag compare does not reach the 96 tree bits
  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      hit_update_q <= 1'b0;
      hit_set_q <= 5'd0;
      hit_way_q <= 4'd0;
    end else begin
      hit_update_q <= compare_lookup & ~look_error & cached;
      hit_set_q <= compare_block_q[4:0];
      hit_way_q <= hit;
    end
  end

  assign plru_update = hit_update_q | install_begin;
  assign plru_set = install_begin ? install_set : hit_set_q;
  assign plru_way = install_begin ? victim : hit_way_q;

  always_comb begin
    plru_next = plru_q[plru_set];
    plru_next[0] = plru_way[0] | plru_way[1];
    if (plru_way[0] | plru_way[1]) begin
      plru_next[1] = plru_way[0];
    end else begin
      plru_next[2] = plru_way[2] & ~plru_way[3];
    end
  end

  always_ff @(posedge lookup_clock) begin
    for (int set = 0; set < 32; set++) begin
      if (rst) begin
        plru_q[set] <= 3'd0;
      end else if (plru_update & (plru_set == 5'(set))) begin
        plru_q[set] <= plru_next;
      end
    end
  end

  // Track the install
  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      install_begun_q <= 1'b0;
      install_written_q <= 1'b0;
      install_way_q <= 4'd0;
      install_set_q <= 5'd0;
    end else if (install_begin) begin
      install_begun_q <= 1'b1;
      install_written_q <= 1'b0;
      install_way_q <= victim;
      install_set_q <= install_set;
    end else if (tag_write | install_cancel) begin
      install_begun_q <= 1'b0;
      install_written_q <= 1'b0;
    end else if (beat_write & (beat_index == 4'd15)) begin
      install_written_q <= 1'b1;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (install_begin) begin
      install_tag_q <= install_block[39:5];
    end
  end

  // Step the lookup
  logic       look_valid_next;
  logic [2:0] look_state_next;
  logic [1:0] look_entry_next;
  logic       look_counted_next;
  logic       hold_valid_next;
  logic [3:0] hold_way_next;
  logic [1:0] lookup_target;
  logic       event_hit_next;
  logic       event_miss_next;

  assign lookup_target = joinable_any ? joinable_entry : free_entry;
  assign event_hit_next = look_valid_q & compare_lookup & ~look_error & cached & ~look_counted_q;
  assign event_miss_next = look_valid_q & ~look_counted_q
                         & ((compare_lookup & ~look_error & ~cached)
                         | (look_error & ((look_state_q == READY) | (look_state_q == COMPARE))));

  always_comb begin
    look_valid_next = look_valid_q;
    look_state_next = look_state_q;
    look_entry_next = look_entry_q;
    look_counted_next = look_counted_q | event_hit_next | event_miss_next;
    hold_valid_next = hold_valid_q;
    hold_way_next = hold_way_q;

    if (look_valid_q) begin
      case (look_state_q)
        READY: begin
          if (look_error) begin
            look_state_next = EMPTY;
          end else if (lookup_read) begin
            look_state_next = COMPARE;
          end
        end
        COMPARE: begin
          hold_valid_next = 1'b0;
          if (look_error) begin
            look_state_next = EMPTY;
          end else if (cached) begin
            look_state_next = HIT;
            hold_valid_next = 1'b1;
            hold_way_next = hit;
          end else if (joinable_any | free_any) begin
            look_state_next = WAIT;
            look_entry_next = lookup_target;
            // Joining a fill that is being installed takes the install's way as its hold
            if (install_begun_q & (install_entry == lookup_target)) begin
              hold_valid_next = 1'b1;
              hold_way_next = install_way_q;
            end
          end else begin
            look_state_next = READY;
          end
        end
        WAIT: begin
          if (entry_retire[look_entry_q]) begin
            look_state_next = entry_retire_error[look_entry_q] ? EMPTY : READY;
          end
          if (install_begin & (install_entry == look_entry_q)) begin
            hold_valid_next = 1'b1;
            hold_way_next = victim;
          end
        end
        default: begin
        end
      endcase
    end

    if (landing) begin
      look_valid_next = 1'b0;
      hold_valid_next = 1'b0;
    end

    if (next_take) begin
      look_valid_next = 1'b1;
      look_state_next = READY;
      look_counted_next = 1'b0;
      hold_valid_next = 1'b0;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      look_valid_q <= 1'b0;
      look_state_q <= READY;
      look_slot_q <= 3'd0;
      look_entry_q <= 2'd0;
      look_counted_q <= 1'b0;
      hold_valid_q <= 1'b0;
      hold_way_q <= 4'd0;
      event_hit_q <= 1'b0;
      event_miss_q <= 1'b0;
    end else begin
      look_valid_q <= look_valid_next;
      look_state_q <= look_state_next;
      look_entry_q <= look_entry_next;
      look_counted_q <= look_counted_next;
      hold_valid_q <= hold_valid_next;
      hold_way_q <= hold_way_next;
      event_hit_q <= event_hit_next;
      event_miss_q <= event_miss_next;
      if (next_take) begin
        look_slot_q <= next_slot;
      end
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (next_take) begin
      look_block_q <= next_block;
    end
  end

  // Step the current bind
  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
      pair_empty_q <= 1'b0;
      pair_index_q <= 3'd0;
      current_set_q <= 5'd0;
      current_way_q <= 4'd0;
      current_row_q <= 8'd0;
    end else if (landing) begin
      pair_valid_q <= 1'b1;
      pair_empty_q <= land_empty;
      pair_index_q <= 3'd0;
      current_set_q <= look_block_q[4:0];
      current_way_q <= land_live ? hit : (land_hold ? hold_way_q : 4'd0);
      current_row_q <= {look_block_q[4:0], 3'd2};
    end else if (advance) begin
      pair_index_q <= pair_index_q + 3'd1;
      if (read_current) begin
        current_row_q <= current_row_q + 8'd1;
      end
    end else if (bind_done) begin
      pair_valid_q <= 1'b0;
      pair_empty_q <= 1'b0;
    end
  end

  // Load the query register
  logic query_cancel;
  logic query_open;

  // Drop a probe whose bind has reached the lookup register, since its slot may be reused once that bind completes
  assign query_cancel = query_valid_q & ~query_read & (query_kind_q == PROBE) & look_valid_q & (look_slot_q == query_index_q);
  assign query_open = ~query_valid_q | query_read | query_cancel;
  assign invalidate_take = query_open & invalidate_request_valid;
  assign prefetch_take = query_open & ~invalidate_request_valid & prefetch_valid;
  assign probe_take = query_open & ~invalidate_request_valid & ~prefetch_valid & probe_valid;

  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      query_valid_q <= 1'b0;
      query_kind_q <= NONE;
      query_index_q <= 3'd0;
    end else if (invalidate_take) begin
      query_valid_q <= 1'b1;
      query_kind_q <= INVALIDATE;
      query_index_q <= {2'd0, invalidate_request_index};
    end else if (prefetch_take) begin
      query_valid_q <= 1'b1;
      query_kind_q <= PREFETCH;
      query_index_q <= 3'd0;
    end else if (probe_take) begin
      query_valid_q <= 1'b1;
      query_kind_q <= PROBE;
      query_index_q <= probe_slot;
    end else if (query_read | query_cancel) begin
      query_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (invalidate_take) begin
      query_block_q <= invalidate_request_block;
    end else if (prefetch_take) begin
      query_block_q <= prefetch_block;
    end else if (probe_take) begin
      query_block_q <= probe_block;
    end
  end

  // Register what the tags were read for
  always_ff @(posedge lookup_clock) begin
    if (rst) begin
      compare_kind_q <= NONE;
      compare_block_q <= 40'd0;
      compare_index_q <= 3'd0;
    end else if (lookup_read) begin
      compare_kind_q <= LOOKUP;
      compare_block_q <= look_block_q;
      compare_index_q <= look_slot_q;
    end else if (query_read) begin
      compare_kind_q <= query_kind_q;
      compare_block_q <= query_block_q;
      compare_index_q <= query_index_q;
    end else begin
      compare_kind_q <= NONE;
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_data = pair_data_q;
  assign pair_index = pair_index_q;
  assign pair_empty = pair_empty_q;
  assign event_hit = event_hit_q;
  assign event_miss = event_miss_q;
  assign lookup_busy = look_valid_q | pair_valid_q | query_valid_q | (compare_kind_q != NONE) | install_begun_q;

endmodule
