// Pipeline state cache and binder
module psc #(
  parameter int LANES = 4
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

  //@@FRONT@@

  //@@BACK@@

  //@@STORE@@

  //@@RING@@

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
