// Configuration registers and event counters
module psc_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [15:0] ring_write_data,
  output logic        config_acknowledge,
  output logic        config_discard,
  output logic [15:0] config_read_data,
  output logic        cfg_enable,
  output logic        cfg_prefetch_enable,
  output logic [3:0]  cfg_arcache,
  output logic [2:0]  cfg_arprot,
  output logic [31:0] cfg_credit_limit,
  input  logic        event_bind,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_prefetch,
  input  logic        event_invalidate,
  input  logic        event_stall,
  input  logic        event_error
);

  localparam int COUNTERS = 7;

  logic                      request;
  logic                      acknowledge_q;
  logic                      discard_q;
  logic                      stale_q;
  logic [15:0]               read_data_q;
  logic [1:0]                control_q;
  logic [6:0]                axi_attr_q;
  logic [15:0]               credit_low_q;
  logic [15:0]               credit_high_q;
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;
  logic [COUNTERS-1:0]       low_all_ones_q;
  logic [COUNTERS-1:0][15:0] shadow_q;

  // Synchronize the ring request
  // The synchronizer has no reset, so that a request still high when the core leaves reset is seen
  // there and discarded.
  psc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_request),
    .sync_out (request)
  );

  // Answer the request
  // A request raised before or within a core reset is answered with a discard and no access, so it has
  // no effect after the reset and the handshake still completes. The stale flag is held for three cycles
  // after the reset, because a request raised late in the reset reaches the core only after the
  // synchronizer and crossing delay.
  logic [1:0] settle_count_q;
  logic       access;
  logic       read_strobe;
  logic       write_strobe;

  assign access = request & ~acknowledge_q & ~discard_q & ~stale_q;
  assign read_strobe = access & ~ring_write;
  assign write_strobe = access & ring_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count_q <= 2'd3;
    end else if (settle_count_q != 2'd0) begin
      settle_count_q <= settle_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      discard_q <= 1'b0;
      stale_q <= 1'b1;
    end else if (~request) begin
      acknowledge_q <= 1'b0;
      discard_q <= 1'b0;
      if (settle_count_q == 2'd0) begin
        stale_q <= 1'b0;
      end
    end else if (stale_q) begin
      discard_q <= 1'b1;
    end else begin
      acknowledge_q <= 1'b1;
    end
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control_q <= 2'b11;
      axi_attr_q <= 7'h23;
      credit_low_q <= 16'h4444;
      credit_high_q <= 16'h4444;
    end else if (write_strobe) begin
      case (ring_address)
        8'h00: control_q <= ring_write_data[1:0];
        8'h01: axi_attr_q <= ring_write_data[6:0];
        8'h02: credit_low_q <= ring_write_data;
        8'h03: credit_high_q <= ring_write_data;
        default: ;
      endcase
    end
  end

  assign cfg_enable = control_q[0];
  assign cfg_prefetch_enable = control_q[1];
  assign cfg_arcache = axi_attr_q[3:0];
  assign cfg_arprot = axi_attr_q[6:4];
  assign cfg_credit_limit = {credit_high_q, credit_low_q};

  // Register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {event_error, event_stall, event_invalidate, event_prefetch, event_miss, event_hit, event_bind};
    end
  end

  // Gate the counter clock
  logic counter_enable;
  logic counter_clk;

  assign counter_enable = (|event_q) | access | rst;

  psc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Count the events
  // The high half steps on the edge at which the low half wraps, using a flag set one increment ahead,
  // so no carry runs across all 32 bits and a read never sees the halves out of step.
  logic [COUNTERS-1:0] capture;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      capture[i] = read_strobe & (ring_address == 8'h10 + 8'(2 * i));
    end
  end

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count_low_q <= '0;
      count_high_q <= '0;
      low_all_ones_q <= '0;
      shadow_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_q[i]) begin
          count_low_q[i] <= count_low_q[i] + 16'd1;
          low_all_ones_q[i] <= (count_low_q[i] == 16'hfffe);
        end
        if (event_q[i] & low_all_ones_q[i]) begin
          count_high_q[i] <= count_high_q[i] + 16'd1;
        end
        if (capture[i]) begin
          shadow_q[i] <= count_high_q[i];
        end
      end
    end
  end

  // Select the read value
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    case (ring_address)
      8'h00: read_value = {14'h0000, control_q};
      8'h01: read_value = {9'h000, axi_attr_q};
      8'h02: read_value = credit_low_q;
      8'h03: read_value = credit_high_q;
      default: ;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (ring_address == 8'h10 + 8'(2 * i)) begin
        read_value = count_low_q[i];
      end
      if (ring_address == 8'h11 + 8'(2 * i)) begin
        read_value = shadow_q[i];
      end
    end
  end

  // Hold the read value for the ring
  // It has no reset, because the ring can be sampling it when a core reset drops the acknowledge.
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data_q <= read_value;
    end
  end

  assign config_acknowledge = acknowledge_q;
  assign config_discard = discard_q;
  assign config_read_data = read_data_q;

endmodule
