// Request intake
module psc_req (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cfg_enable,
  input  logic        cfg_prefetch_enable,

  // Command channels
  input  logic        cmd_bind_valid,
  output logic        cmd_bind_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_bind_handle,
  input  logic        cmd_pref_valid,
  output logic        cmd_pref_ready,
  input  logic [63:0] cmd_pref_handle,
  input  logic        cmd_inv_valid,
  output logic        cmd_inv_ready,
  input  logic [63:0] cmd_inv_handle,
  /* verilator lint_on UNUSEDSIGNAL */

  // Room behind the request registers
  input  logic [3:0]  bind_level,
  input  logic [1:0]  invalidate_level,
  input  logic        prefetch_take,

  // Request registers
  output logic        bind_valid,
  output logic [39:0] bind_block,
  output logic        invalidate_valid,
  output logic [39:0] invalidate_block,
  output logic        prefetch_valid,
  output logic [39:0] prefetch_block,

  output logic        event_bind,
  output logic        event_prefetch,
  output logic        event_invalidate,
  output logic        event_stall,
  output logic        req_busy
);

  logic        bind_ready_q;
  logic        prefetch_ready_q;
  logic        invalidate_ready_q;
  logic        bind_valid_q;
  logic [39:0] bind_block_q;
  logic        invalidate_valid_q;
  logic [39:0] invalidate_block_q;
  logic        prefetch_valid_q;
  logic [39:0] prefetch_block_q;
  logic        event_prefetch_q;
  logic        event_stall_q;

  // Accept requests
  logic bind_accept;
  logic prefetch_accept;
  logic invalidate_accept;

  assign bind_accept = cmd_bind_valid & bind_ready_q & ~rst;
  assign prefetch_accept = cmd_pref_valid & prefetch_ready_q & ~rst;
  assign invalidate_accept = cmd_inv_valid & invalidate_ready_q & ~rst;

  // Keep room for one more request behind each ready
  logic bind_room;
  logic invalidate_room;
  logic prefetch_held;

  assign bind_room = ({1'b0, bind_level} + {4'd0, bind_accept}) < 5'd8;
  assign invalidate_room = ({1'b0, invalidate_level} + {2'd0, invalidate_accept}) < 3'd2;
  assign prefetch_held = (prefetch_accept & cfg_prefetch_enable) | (prefetch_valid_q & ~prefetch_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_ready_q <= 1'b0;
      prefetch_ready_q <= 1'b0;
      invalidate_ready_q <= 1'b0;
      bind_valid_q <= 1'b0;
      invalidate_valid_q <= 1'b0;
      prefetch_valid_q <= 1'b0;
      event_prefetch_q <= 1'b0;
      event_stall_q <= 1'b0;
    end else begin
      bind_ready_q <= cfg_enable & bind_room;
      prefetch_ready_q <= cfg_enable & ~prefetch_held;
      invalidate_ready_q <= cfg_enable & invalidate_room;
      bind_valid_q <= bind_accept;
      invalidate_valid_q <= invalidate_accept;
      prefetch_valid_q <= prefetch_held;
      event_prefetch_q <= prefetch_accept;
      event_stall_q <= cmd_bind_valid & ~bind_ready_q;
    end
  end

  // Register the handles
  always_ff @(posedge clk) begin
    if (bind_accept) begin
      bind_block_q <= cmd_bind_handle[47:8];
    end
    if (invalidate_accept) begin
      invalidate_block_q <= cmd_inv_handle[47:8];
    end
    if (prefetch_accept) begin
      prefetch_block_q <= cmd_pref_handle[47:8];
    end
  end

  assign cmd_bind_ready = bind_ready_q;
  assign cmd_pref_ready = prefetch_ready_q;
  assign cmd_inv_ready = invalidate_ready_q;
  assign bind_valid = bind_valid_q;
  assign bind_block = bind_block_q;
  assign invalidate_valid = invalidate_valid_q;
  assign invalidate_block = invalidate_block_q;
  assign prefetch_valid = prefetch_valid_q;
  assign prefetch_block = prefetch_block_q;
  assign event_bind = bind_valid_q;
  assign event_prefetch = event_prefetch_q;
  assign event_invalidate = invalidate_valid_q;
  assign event_stall = event_stall_q;
  assign req_busy = bind_valid_q | invalidate_valid_q | prefetch_valid_q;

endmodule
