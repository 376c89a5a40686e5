// Register ring node
module psc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic [7:0]  ring_address,
  output logic [15:0] ring_write_data,
  input  logic        config_acknowledge,
  input  logic        config_discard,
  input  logic [15:0] config_read_data
);

  logic        core_reset;
  logic        acknowledge;
  logic        discard;
  logic [2:0]  position_q;
  logic        read_taken_q;
  logic        read_granted_q;
  logic        write_granted_q;
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] write_data_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  // Synchronize the core reset and the response
  // These synchronizers have no reset, so they keep following the core through a ring reset.
  psc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (rst),
    .sync_out (core_reset)
  );

  psc_sync #(
    .WIDTH (2)
  ) u_response_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in ({config_discard, config_acknowledge}),
    .sync_out ({discard, acknowledge})
  );

  // Decode the incoming word
  logic       header;
  logic       data_word;
  logic [3:0] hop_count;
  logic       addressed;
  logic       busy;
  logic       grant;

  assign header = ring_in_valid & (position_q == 3'd0);
  assign data_word = (position_q == 3'd4);
  assign hop_count = ring_in_data[15:12];
  assign addressed = header & (hop_count == 4'd0);
  assign busy = request_q | acknowledge | discard;
  assign grant = addressed & ~busy & ~core_reset & ~ring_rst;

  // Track the packet
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      position_q <= 3'd0;
    end else if (header) begin
      position_q <= 3'd1;
    end else if (data_word) begin
      position_q <= 3'd0;
    end else if (position_q != 3'd0) begin
      position_q <= position_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_taken_q <= 1'b0;
      read_granted_q <= 1'b0;
      write_granted_q <= 1'b0;
    end else if (addressed) begin
      read_taken_q <= ~ring_in_data[11];
      read_granted_q <= grant & ~ring_in_data[11];
      write_granted_q <= grant & ring_in_data[11];
    end else if (data_word) begin
      read_taken_q <= 1'b0;
      read_granted_q <= 1'b0;
      write_granted_q <= 1'b0;
    end
  end

  // Raise the request
  // A read requests at its header, so that the value is back before its data word.
  // A read holds its request until the data word has passed, which keeps the read value stable for it.
  logic start_read;
  logic start_write;
  logic hold;

  assign start_read = grant & ~ring_in_data[11];
  assign start_write = data_word & write_granted_q & ring_in_valid & ~core_reset;
  assign hold = read_granted_q & ~data_word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_q <= 1'b0;
    end else if (start_read | start_write) begin
      request_q <= 1'b1;
    end else if ((acknowledge | discard) & ~hold) begin
      request_q <= 1'b0;
    end
  end

  // Hold the access for the core
  // These flops have no reset, because after a ring reset the core can still be reading them for the
  // request that the reset dropped.
  always_ff @(posedge ring_clk) begin
    if (grant) begin
      write_q <= ring_in_data[11];
      address_q <= ring_in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_write) begin
      write_data_q <= ring_in_data;
    end
  end

  // Register the outgoing word
  logic [15:0] read_value;
  logic [15:0] out_data;

  assign read_value = (read_granted_q & acknowledge) ? config_read_data : 16'h0000;

  always_comb begin
    out_data = ring_in_data;
    if (addressed) begin
      out_data[15:12] = 4'hf;
    end else if (header) begin
      out_data[15:12] = hop_count - 4'd1;
    end else if (data_word & read_taken_q) begin
      out_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= 16'h0000;
    end else begin
      out_valid_q <= ring_in_valid;
      out_data_q <= out_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;
  assign ring_request = request_q;
  assign ring_write = write_q;
  assign ring_address = address_q;
  assign ring_write_data = write_data_q;

endmodule
