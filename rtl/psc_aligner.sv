// Record window aligner
module psc_aligner #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     pair_valid,
  input  logic [255:0]             pair_data,
  input  logic [2:0]               pair_index,
  input  logic                     pair_empty,
  output logic                     pair_take,
  output logic                     bind_end,

  output logic                     window_valid,
  output logic                     window_first,
  output logic                     window_last,
  output logic [32*LANES-1:0]      window_dword,
  output logic [LANES-1:0]         window_zero,
  output logic [LANES*LANES-1:0]   window_link,
  input  logic                     window_ready,
  input  logic                     window_end,

  output logic                     align_busy
);

  // Only phases that are multiples of gcd(LANES, 8) occur
  localparam int PHASE_STEP = (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam bit CROSSES = (8 % LANES) != 0;
  localparam int HELD_LOW = 9 - LANES;

  logic [5:0] position;
  logic       ended;
  logic       gated_clk;

  // Gate the aligner clock
  psc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pair_valid | window_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Locate the current and the next window
  logic [6:0] next_position;
  logic [6:0] window_tail;
  logic [6:0] next_window_tail;
  logic [2:0] window_pair;
  logic [2:0] next_window_pair;
  logic       final_window;
  logic       take_on_load;

  assign next_position = {1'b0, position} + 7'(LANES);
  assign window_tail = next_position - 7'd1;
  assign next_window_tail = next_position + 7'(LANES - 1);
  assign window_pair = (window_tail > 7'd63) ? 3'd7 : window_tail[5:3];
  assign next_window_pair = (next_window_tail > 7'd63) ? 3'd7 : next_window_tail[5:3];
  assign final_window = next_position > 7'd63;

  // Take the pair with the window after which it is needed no more, keeping its tail for a window that crosses into the next pair.
  assign take_on_load = final_window | (next_window_pair != window_pair);

  // Handshake with the lookup
  logic window_free;
  logic window_load;
  logic records_end;

  assign window_free = ~window_valid | window_ready;
  assign window_load = pair_valid & ~pair_empty & ~ended & window_free;

  // Take empty and discarded pairs at once, whatever the stall, because they load no window.
  assign pair_take = pair_valid & (pair_empty | ended | (window_free & take_on_load));
  assign bind_end = pair_take & (pair_empty | ended | (pair_index == 3'd7));

  // Discard the rest of the bind once the expander takes a window with a count of zero, unless that window was the last one anyway.
  assign records_end = window_valid & window_ready & window_end & ~window_last;

  // Join the held tail and the presented pair
  logic [511:0] stream;

  assign stream[511:256] = pair_data;

  if (CROSSES) begin : g_held
    logic [32*(LANES-1)-1:0] held;
    logic                    crossing;

    always_ff @(posedge gated_clk) begin
      if (window_load & take_on_load)
        held <= pair_data[255 -: 32*(LANES-1)];
    end

    assign crossing = (position[2:0] >= 3'(HELD_LOW)) & (position[5:3] != 3'd7);
    assign stream[255:0] = crossing ? {held, pair_data[32*HELD_LOW-1:0]} : pair_data;
  end else begin : g_direct
    assign stream[255:0] = pair_data;
  end

  // Extract the window at its phase
  logic [32*LANES-1:0] extracted;

  always_comb begin
    extracted = '0;
    for (int phase = 0; phase < 8; phase += PHASE_STEP) begin
      for (int slot = 0; slot < LANES; slot++) begin
        extracted[32*slot +: 32] |= {32{position[2:0] == 3'(phase)}} & stream[32*(phase+slot) +: 32];
      end
    end
  end

  // Register the window
  always_ff @(posedge gated_clk) begin
    if (rst)
      window_valid <= 1'b0;
    else if (window_load)
      window_valid <= ~records_end;
    else if (window_ready)
      window_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (window_load) begin
      window_first <= position == 6'd0;
      window_last <= final_window;
      window_dword <= extracted;
    end
  end

  // Pre-decode the counts
  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic [5:0] count;

    assign count = extracted[32*slot+12 +: 6];

    always_ff @(posedge gated_clk) begin
      if (window_load)
        window_zero[slot] <= count == 6'd0;
    end

    // Mark where the next header lands inside the window
    for (genvar target = 0; target < LANES; target++) begin : g_target
      if (target >= slot + 2) begin : g_link
        always_ff @(posedge gated_clk) begin
          if (window_load)
            window_link[LANES*slot+target] <= count == 6'(target - slot - 1);
        end
      end else begin : g_none
        assign window_link[LANES*slot+target] = 1'b0;
      end
    end
  end

  // Advance through the bind
  always_ff @(posedge gated_clk) begin
    if (rst)
      position <= 6'd0;
    else if (bind_end)
      position <= 6'd0;
    else if (window_load)
      position <= next_position[5:0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      ended <= 1'b0;
    else if (bind_end)
      ended <= 1'b0;
    else if (records_end)
      ended <= 1'b1;
  end

  assign align_busy = window_valid | ended | (position != 6'd0);

endmodule
