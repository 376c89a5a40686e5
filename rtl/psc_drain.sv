// Register write drain
module psc_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   entry_ready,
  input  logic [7:0]   next_ready,
  input  logic         holding,
  output logic [55:0]  read_pointer,
  output logic         read_clock,
  output logic [7:0]   read_enable,
  output logic [47:0]  read_address,
  input  logic [351:0] read_data,
  output logic [7:0]   unit_valid,
  output logic [95:0]  unit_offset,
  output logic [255:0] unit_value,
  input  logic [7:0]   unit_credit,
  input  logic [31:0]  cfg_credit_limit,
  output logic         store_busy
);

  logic [6:0]  position    [8];
  logic [2:0]  target      [8];
  logic [2:0]  source      [8];
  logic [43:0] arriving    [8];
  logic [43:0] held_data   [8];
  logic [7:0]  held_valid;
  logic [7:0]  in_flight;
  logic [7:0]  pending;
  logic [7:0]  allow;
  logic [7:0]  send;
  logic [7:0]  want;
  logic [7:0]  readable;
  logic [7:0]  issue;
  logic [7:0]  credit_busy;

  // Gate the read side
  psc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (holding | (|pending) | (|unit_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // Send each unit's next write while it holds a credit
  // A unit has at most one write between the macros and its bus register, in flight or held. A read issues only
  // when that write leaves at this edge or there is none.
  assign pending = in_flight | held_valid;
  assign send = allow & pending;
  assign want = readable & (~pending | send);

  // Grant each macro to the lowest requesting engine
  always_comb begin
    for (int engine = 0; engine < 8; engine++) begin
      target[engine] = position[engine][2:0] + 3'(engine);
      read_pointer[7*engine +: 7] = position[engine];
    end
    for (int engine = 0; engine < 8; engine++) begin
      issue[engine] = want[engine];
      for (int other = 0; other < engine; other++) begin
        if (want[other] && target[other] == target[engine])
          issue[engine] = 1'b0;
      end
    end
  end

  // Drive the macro read ports
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      read_enable[column] = 1'b0;
      read_address[6*column +: 6] = 6'd0;
      for (int engine = 0; engine < 8; engine++) begin
        if (issue[engine] && target[engine] == 3'(column)) begin
          read_enable[column] = 1'b1;
          read_address[6*column +: 6] = read_address[6*column +: 6]
                                        | {position[engine][5], 3'(engine), position[engine][4:3]};
        end
      end
    end
  end

  // Step the engines
  always_ff @(posedge read_clock) begin
    if (rst) begin
      readable <= 8'd0;
      in_flight <= 8'd0;
      for (int engine = 0; engine < 8; engine++)
        position[engine] <= 7'd0;
    end else begin
      readable <= issue & next_ready | ~issue & entry_ready;
      in_flight <= issue;
      for (int engine = 0; engine < 8; engine++)
        position[engine] <= position[engine] + {6'd0, issue[engine]};
    end
  end

  always_ff @(posedge read_clock) begin
    for (int engine = 0; engine < 8; engine++) begin
      if (issue[engine])
        source[engine] <= target[engine];
    end
  end

  // Select the read data of each engine
  always_comb begin
    for (int engine = 0; engine < 8; engine++)
      arriving[engine] = read_data[44*source[engine] +: 44];
  end

  // Hold a write that has no credit yet
  always_ff @(posedge read_clock) begin
    if (rst)
      held_valid <= 8'd0;
    else
      held_valid <= pending & ~send;
  end

  always_ff @(posedge read_clock) begin
    for (int engine = 0; engine < 8; engine++) begin
      if (in_flight[engine] && !send[engine])
        held_data[engine] <= arriving[engine];
    end
  end

  // Load the unit bus registers, the held write first
  always_ff @(posedge read_clock) begin
    if (rst)
      unit_valid <= 8'd0;
    else
      unit_valid <= send;
  end

  always_ff @(posedge read_clock) begin
    for (int engine = 0; engine < 8; engine++) begin
      if (send[engine] && held_valid[engine])
        {unit_offset[12*engine +: 12], unit_value[32*engine +: 32]} <= held_data[engine];
      else if (send[engine])
        {unit_offset[12*engine +: 12], unit_value[32*engine +: 32]} <= arriving[engine];
    end
  end

  // Count credits on the free-running clock
  for (genvar engine = 0; engine < 8; engine++) begin : g_credit
    psc_credit_counter u_credit (
      .clk    (clk),
      .rst    (rst),
      .send   (send[engine]),
      .credit (unit_credit[engine]),
      .limit  (cfg_credit_limit[4*engine +: 4]),
      .allow  (allow[engine]),
      .busy   (credit_busy[engine])
    );
  end

  assign store_busy = holding | (|pending) | (|credit_busy);

endmodule
