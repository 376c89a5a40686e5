// Pipeline state cache and binder
module psc #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_bind_valid,
  output logic         cmd_bind_ready,
  input  logic [63:0]  cmd_bind_handle,
  input  logic         cmd_pref_valid,
  output logic         cmd_pref_ready,
  input  logic [63:0]  cmd_pref_handle,
  input  logic         cmd_inv_valid,
  output logic         cmd_inv_ready,
  input  logic [63:0]  cmd_inv_handle,
  output logic         cmd_busy,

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
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [1:0]   axi_rid,

  output logic [7:0]   unit_valid,
  output logic [95:0]  unit_offset,
  output logic [255:0] unit_value,
  input  logic [7:0]   unit_credit,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  logic rst;
  logic ring_rst;

  psc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  psc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_rst)
  );

  // Unit outputs before the reset gate
  logic         bind_ready;
  logic         pref_ready;
  logic         inv_ready;
  logic         arvalid;
  logic         rready;
  logic [7:0]   unit_write;
  logic         ring_valid;

  // Lookup to aligner
  logic         pair_valid;
  logic [255:0] pair_data;
  logic [2:0]   pair_index;
  logic         pair_empty;
  logic         pair_take;
  logic         bind_end;

  // Expander to image store
  logic [LANES-1:0]    lane_valid;
  logic [3*LANES-1:0]  lane_unit;
  logic [12*LANES-1:0] lane_offset;
  logic [32*LANES-1:0] lane_value;
  logic                store_ready;

  // Configuration and events
  logic        cfg_enable;
  logic        cfg_prefetch_enable;
  logic [3:0]  cfg_arcache;
  logic [2:0]  cfg_arprot;
  logic [31:0] cfg_credit_limit;
  logic        event_bind;
  logic        event_prefetch;
  logic        event_invalidate;
  logic        event_stall;
  logic        event_hit;
  logic        event_miss;
  logic        event_error;

  // Status
  logic front_busy;
  logic back_busy;
  logic store_busy;
  logic busy_q;

  // Request registers to scoreboard and lookup
  logic        bind_valid;
  logic [39:0] bind_block;
  logic        invalidate_valid;
  logic [39:0] invalidate_block;
  logic        prefetch_valid;
  logic [39:0] prefetch_block;
  logic        prefetch_take;
  logic [3:0]  bind_level;
  logic [1:0]  invalidate_level;

  // Scoreboard to lookup
  logic        next_valid;
  logic [39:0] next_block;
  logic [2:0]  next_slot;
  logic        next_take;
  logic        bind_done;
  logic [7:0]  slot_error;
  logic        probe_valid;
  logic [39:0] probe_block;
  logic [2:0]  probe_slot;
  logic        probe_take;
  logic        invalidate_request_valid;
  logic [39:0] invalidate_request_block;
  logic        invalidate_request_index;
  logic        invalidate_take;
  logic        invalidate_effect;
  logic        invalidate_effect_index;
  logic        link_set;
  logic [2:0]  link_slot;
  logic [1:0]  link_entry;

  // Miss entries
  logic [39:0]  compare_block;
  logic [2:0]   compare_slot;
  logic [3:0]   entry_free;
  logic [3:0]   entry_match;
  logic [3:0]   entry_joinable;
  logic [3:0]   entry_retire;
  logic [3:0]   entry_retire_error;
  logic [3:0]   entry_waiter;
  logic         allocate_valid;
  logic [1:0]   allocate_entry;
  logic [39:0]  allocate_block;
  logic         mark_valid;
  logic [39:0]  mark_block;
  logic [7:0]   mark_mask;
  logic [7:0]   release_mask;
  logic         next_wait_valid;
  logic [1:0]   next_wait_entry;

  // Install
  logic         install_valid;
  logic [39:0]  install_block;
  logic [1:0]   install_entry;
  logic         install_cancel;
  logic         beat_valid;
  logic [3:0]   beat_index;
  logic [127:0] beat_data;
  logic         beat_write;
  logic         install_finish;

  // Front status
  logic req_busy;
  logic scoreboard_busy;
  logic lookup_busy;
  logic miss_busy;

  assign front_busy = req_busy | scoreboard_busy | lookup_busy | miss_busy;

  // Request intake
  psc_req u_req (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cmd_bind_valid      (cmd_bind_valid),
    .cmd_bind_ready      (bind_ready),
    .cmd_bind_handle     (cmd_bind_handle),
    .cmd_pref_valid      (cmd_pref_valid),
    .cmd_pref_ready      (pref_ready),
    .cmd_pref_handle     (cmd_pref_handle),
    .cmd_inv_valid       (cmd_inv_valid),
    .cmd_inv_ready       (inv_ready),
    .cmd_inv_handle      (cmd_inv_handle),
    .bind_level          (bind_level),
    .invalidate_level    (invalidate_level),
    .prefetch_take       (prefetch_take),
    .bind_valid          (bind_valid),
    .bind_block          (bind_block),
    .invalidate_valid    (invalidate_valid),
    .invalidate_block    (invalidate_block),
    .prefetch_valid      (prefetch_valid),
    .prefetch_block      (prefetch_block),
    .event_bind          (event_bind),
    .event_prefetch      (event_prefetch),
    .event_invalidate    (event_invalidate),
    .event_stall         (event_stall),
    .req_busy            (req_busy)
  );

  // Bind scoreboard
  psc_scoreboard u_scoreboard (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .bind_valid               (bind_valid),
    .bind_block               (bind_block),
    .invalidate_valid         (invalidate_valid),
    .invalidate_block         (invalidate_block),
    .bind_level               (bind_level),
    .invalidate_level         (invalidate_level),
    .next_valid               (next_valid),
    .next_block               (next_block),
    .next_slot                (next_slot),
    .next_take                (next_take),
    .bind_done                (bind_done),
    .slot_error               (slot_error),
    .probe_valid              (probe_valid),
    .probe_block              (probe_block),
    .probe_slot               (probe_slot),
    .probe_take               (probe_take),
    .invalidate_request_valid (invalidate_request_valid),
    .invalidate_request_block (invalidate_request_block),
    .invalidate_request_index (invalidate_request_index),
    .invalidate_take          (invalidate_take),
    .invalidate_effect         (invalidate_effect),
    .invalidate_effect_index   (invalidate_effect_index),
    .link_set                 (link_set),
    .link_slot                (link_slot),
    .link_entry               (link_entry),
    .entry_retire             (entry_retire),
    .entry_retire_error       (entry_retire_error),
    .entry_waiter             (entry_waiter),
    .mark_valid               (mark_valid),
    .mark_block               (mark_block),
    .mark_mask                (mark_mask),
    .release_mask             (release_mask),
    .scoreboard_busy          (scoreboard_busy)
  );

  // Tag lookup and way select
  psc_lookup u_lookup (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .next_valid               (next_valid),
    .next_block               (next_block),
    .next_slot                (next_slot),
    .next_take                (next_take),
    .slot_error               (slot_error),
    .bind_done                (bind_done),
    .probe_valid              (probe_valid),
    .probe_block              (probe_block),
    .probe_slot               (probe_slot),
    .probe_take               (probe_take),
    .prefetch_valid           (prefetch_valid),
    .prefetch_block           (prefetch_block),
    .prefetch_take            (prefetch_take),
    .invalidate_request_valid (invalidate_request_valid),
    .invalidate_request_block (invalidate_request_block),
    .invalidate_request_index (invalidate_request_index),
    .invalidate_take          (invalidate_take),
    .invalidate_effect         (invalidate_effect),
    .invalidate_effect_index   (invalidate_effect_index),
    .compare_block            (compare_block),
    .compare_slot             (compare_slot),
    .entry_free               (entry_free),
    .entry_match              (entry_match),
    .entry_joinable           (entry_joinable),
    .entry_retire             (entry_retire),
    .entry_retire_error       (entry_retire_error),
    .allocate_valid           (allocate_valid),
    .allocate_entry           (allocate_entry),
    .allocate_block           (allocate_block),
    .link_set                 (link_set),
    .link_slot                (link_slot),
    .link_entry               (link_entry),
    .next_wait_valid          (next_wait_valid),
    .next_wait_entry          (next_wait_entry),
    .install_valid            (install_valid),
    .install_block            (install_block),
    .install_entry            (install_entry),
    .install_cancel           (install_cancel),
    .beat_valid               (beat_valid),
    .beat_index               (beat_index),
    .beat_data                (beat_data),
    .beat_write               (beat_write),
    .install_finish           (install_finish),
    .pair_valid               (pair_valid),
    .pair_data                (pair_data),
    .pair_index               (pair_index),
    .pair_empty               (pair_empty),
    .pair_take                (pair_take),
    .bind_end                 (bind_end),
    .event_hit                (event_hit),
    .event_miss               (event_miss),
    .lookup_busy              (lookup_busy)
  );

  // Miss entries and fill buffer
  psc_miss u_miss (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_arcache        (cfg_arcache),
    .cfg_arprot         (cfg_arprot),
    .axi_arvalid        (arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arid           (axi_arid),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rid            (axi_rid),
    .compare_block      (compare_block),
    .compare_slot       (compare_slot),
    .entry_free         (entry_free),
    .entry_match        (entry_match),
    .entry_joinable     (entry_joinable),
    .entry_retire       (entry_retire),
    .entry_retire_error (entry_retire_error),
    .allocate_valid     (allocate_valid),
    .allocate_entry     (allocate_entry),
    .allocate_block     (allocate_block),
    .mark_valid         (mark_valid),
    .mark_block         (mark_block),
    .mark_mask          (mark_mask),
    .release_mask       (release_mask),
    .entry_waiter       (entry_waiter),
    .next_wait_valid    (next_wait_valid),
    .next_wait_entry    (next_wait_entry),
    .install_valid      (install_valid),
    .install_block      (install_block),
    .install_entry      (install_entry),
    .install_cancel     (install_cancel),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .beat_write         (beat_write),
    .install_finish     (install_finish),
    .event_error        (event_error),
    .miss_busy          (miss_busy)
  );

  // Aligner to expander
  logic                     window_valid;
  logic                     window_first;
  logic                     window_last;
  logic [32*LANES-1:0]      window_dword;
  logic [LANES-1:0]         window_zero;
  logic [LANES*LANES-1:0]   window_link;
  logic                     window_ready;
  logic                     window_end;
  logic                     align_busy;

  // Record aligner
  psc_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_index   (pair_index),
    .pair_empty   (pair_empty),
    .pair_take    (pair_take),
    .bind_end     (bind_end),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_dword (window_dword),
    .window_zero  (window_zero),
    .window_link  (window_link),
    .window_ready (window_ready),
    .window_end   (window_end),
    .align_busy   (align_busy)
  );

  // Record expander
  psc_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_dword (window_dword),
    .window_zero  (window_zero),
    .window_link  (window_link),
    .window_ready (window_ready),
    .window_end   (window_end),
    .lane_valid   (lane_valid),
    .lane_unit    (lane_unit),
    .lane_offset  (lane_offset),
    .lane_value   (lane_value),
    .store_ready  (store_ready),
    .align_busy   (align_busy),
    .back_busy    (back_busy)
  );

  // Image store and drain
  logic [351:0] store_read_data;
  logic [7:0]   store_entry_ready;
  logic [7:0]   store_next_ready;
  logic         store_holding;
  logic         drain_read_clock;
  logic [7:0]   drain_read_enable;
  logic [47:0]  drain_read_address;
  logic [55:0]  drain_read_pointer;

  psc_image_store #(
    .LANES (LANES)
  ) u_image_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_unit    (lane_unit),
    .lane_offset  (lane_offset),
    .lane_value   (lane_value),
    .store_ready  (store_ready),
    .read_clock   (drain_read_clock),
    .read_enable  (drain_read_enable),
    .read_address (drain_read_address),
    .read_data    (store_read_data),
    .read_pointer (drain_read_pointer),
    .entry_ready  (store_entry_ready),
    .next_ready   (store_next_ready),
    .holding      (store_holding)
  );

  psc_drain u_drain (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .entry_ready      (store_entry_ready),
    .next_ready       (store_next_ready),
    .holding          (store_holding),
    .read_pointer     (drain_read_pointer),
    .read_clock       (drain_read_clock),
    .read_enable      (drain_read_enable),
    .read_address     (drain_read_address),
    .read_data        (store_read_data),
    .unit_valid       (unit_write),
    .unit_offset      (unit_offset),
    .unit_value       (unit_value),
    .unit_credit      (unit_credit),
    .cfg_credit_limit (cfg_credit_limit),
    .store_busy       (store_busy)
  );

  // Register ring and configuration
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [15:0] ring_write_data;
  logic        config_acknowledge;
  logic        config_discard;
  logic [15:0] config_read_data;

  psc_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .rst                (rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_valid),
    .ring_out_data      (ring_out_data),
    .ring_request       (ring_request),
    .ring_write         (ring_write),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .config_acknowledge (config_acknowledge),
    .config_discard     (config_discard),
    .config_read_data   (config_read_data)
  );


  psc_config u_config (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ring_request        (ring_request),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .config_acknowledge  (config_acknowledge),
    .config_discard      (config_discard),
    .config_read_data    (config_read_data),
    .cfg_enable          (cfg_enable),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_arcache         (cfg_arcache),
    .cfg_arprot          (cfg_arprot),
    .cfg_credit_limit    (cfg_credit_limit),
    .event_bind          (event_bind),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_prefetch      (event_prefetch),
    .event_invalidate    (event_invalidate),
    .event_stall         (event_stall),
    .event_error         (event_error)
  );

  // Gate port handshakes with the synchronized reset
  assign cmd_bind_ready = bind_ready & ~rst;
  assign cmd_pref_ready = pref_ready & ~rst;
  assign cmd_inv_ready  = inv_ready & ~rst;
  assign axi_arvalid    = arvalid & ~rst;
  assign axi_rready     = rready & ~rst;
  assign unit_valid     = unit_write & {8{~rst}};
  assign ring_out_valid = ring_valid & ~ring_rst;

  // Register the busy status
  always_ff @(posedge clk) begin
    if (rst)
      busy_q <= 1'b0;
    else
      busy_q <= front_busy | back_busy | store_busy;
  end

  assign cmd_busy = busy_q & ~rst;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
