// Record expander
module psc_expander #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     window_valid,
  input  logic                     window_first,
  input  logic                     window_last,
  input  logic [32*LANES-1:0]      window_dword,
  input  logic [LANES-1:0]         window_zero,
  input  logic [LANES*LANES-1:0]   window_link,
  output logic                     window_ready,
  output logic                     window_end,

  output logic [LANES-1:0]         lane_valid,
  output logic [3*LANES-1:0]       lane_unit,
  output logic [12*LANES-1:0]      lane_offset,
  output logic [32*LANES-1:0]      lane_value,
  input  logic                     store_ready,

  input  logic                     align_busy,
  output logic                     back_busy
);

  // Start the last window at the highest multiple of LANES below 64
  localparam int FINAL_POSITION = LANES * (63 / LANES);

  logic [5:0]  remaining;
  logic [2:0]  record_unit;
  logic [11:0] record_offset;
  logic        gated_clk;

  // Gate the expander clock
  psc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (window_valid | (|lane_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Refill an empty lane register even while store_ready is low, because nothing in it can be lost.
  assign window_ready = store_ready | ~(|lane_valid);

  // Split the header fields
  logic [LANES-1:0]  in_block;
  logic [11:0]       start [LANES];
  logic [5:0]        count [LANES];
  logic [2:0]        unit [LANES];

  for (genvar slot = 0; slot < LANES; slot++) begin : g_field
    assign in_block[slot] = ~window_last | (FINAL_POSITION + slot <= 63);
    assign start[slot] = window_dword[32*slot +: 12];
    assign count[slot] = window_dword[32*slot+12 +: 6];
    assign unit[slot] = window_dword[32*slot+18 +: 3];
  end

  // Chain the headers through the window
  logic [LANES-1:0] header;
  logic [LANES-1:0] stop;
  logic [LANES-1:0] write;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (window_first)
        header[slot] = slot == 0;
      else
        header[slot] = remaining == 6'(slot);
      for (int earlier = 0; earlier + 2 <= slot; earlier++) begin
        header[slot] |= header[earlier] & window_link[LANES*earlier+slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      stop[slot] = header[slot] & window_zero[slot] & in_block[slot];
    end
  end

  always_comb begin
    logic stopped;
    stopped = 1'b0;
    for (int slot = 0; slot < LANES; slot++) begin
      write[slot] = window_valid & in_block[slot] & ~header[slot] & ~stopped;
      stopped |= stop[slot];
    end
  end

  assign window_end = |stop;

  // Select the record of each value
  logic [2:0]  write_unit [LANES];
  logic [11:0] write_offset [LANES];

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic carried;
      carried = 1'b1;
      write_unit[slot] = '0;
      write_offset[slot] = '0;
      for (int earlier = slot - 1; earlier >= 0; earlier--) begin
        if (header[earlier] & carried) begin
          write_unit[slot] |= unit[earlier];
          write_offset[slot] |= start[earlier] + 12'(slot - earlier - 1);
        end
        carried &= ~header[earlier];
      end
      if (carried) begin
        write_unit[slot] |= record_unit;
        write_offset[slot] |= record_offset + 12'(slot);
      end
    end
  end

  // Carry the open record into the next window
  logic [5:0]  remaining_next;
  logic [2:0]  record_unit_next;
  logic [11:0] record_offset_next;

  always_comb begin
    logic carried;
    carried = 1'b1;
    remaining_next = '0;
    record_unit_next = '0;
    record_offset_next = '0;
    for (int slot = LANES - 1; slot >= 0; slot--) begin
      if (header[slot] & carried) begin
        remaining_next |= count[slot] - 6'(LANES - 1 - slot);
        record_unit_next |= unit[slot];
        record_offset_next |= start[slot] + 12'(LANES - 1 - slot);
      end
      carried &= ~header[slot];
    end
    if (carried) begin
      remaining_next |= remaining - 6'(LANES);
      record_unit_next |= record_unit;
      record_offset_next |= record_offset + 12'(LANES);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      remaining <= 6'd0;
    else if (window_valid & window_ready)
      remaining <= remaining_next;
  end

  always_ff @(posedge gated_clk) begin
    if (window_valid & window_ready) begin
      record_unit <= record_unit_next;
      record_offset <= record_offset_next;
    end
  end

  // Load the lane register
  always_ff @(posedge gated_clk) begin
    if (rst)
      lane_valid <= '0;
    else if (window_ready)
      lane_valid <= write;
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_lane
    always_ff @(posedge gated_clk) begin
      if (window_valid & window_ready) begin
        lane_unit[3*slot +: 3] <= write_unit[slot];
        lane_offset[12*slot +: 12] <= write_offset[slot];
        lane_value[32*slot +: 32] <= window_dword[32*slot +: 32];
      end
    end
  end

  assign back_busy = align_busy | (|lane_valid);

endmodule
