// Scan shift testbench
`timescale 1ns / 1ps

module psc_scan_tb;

  localparam real PERIOD_NS = 5.0;
  localparam int EXTRA_SHIFTS = 96;

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  psc dut (
    .clk(clk),
    .rst_n(1'b1),
    .cmd_bind_valid(1'b0),
    .cmd_bind_ready(),
    .cmd_bind_handle(64'h0),
    .cmd_pref_valid(1'b0),
    .cmd_pref_ready(),
    .cmd_pref_handle(64'h0),
    .cmd_inv_valid(1'b0),
    .cmd_inv_ready(),
    .cmd_inv_handle(64'h0),
    .cmd_busy(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_arcache(),
    .axi_arprot(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata(128'h0),
    .axi_rresp(2'b00),
    .axi_rlast(1'b0),
    .axi_rid(2'b00),
    .unit_valid(),
    .unit_offset(),
    .unit_value(),
    .unit_credit(8'h00),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths, polarity and flop probes from the flow's chain report
  `include "psc_scan_chains.svh"

  // Both clocks run together in shift mode
  initial begin
    clk = 0;
    ring_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      ring_clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      ring_clk = 0;
    end
  end

  bit sent [CHAINS][$];
  int errors [CHAINS];
  int first_bad_flop [CHAINS];
  int seed;
  int shifts;
  int longest;

  function automatic string polarity_name(bit inverted);
    if (inverted)
      return "inverted";
    return "not inverted";
  endfunction

  function automatic bit expected_flop(int chain, int position, int shift);
    return sent[chain][shift - 1 - position] ^ bit'(inversions_to(chain, position) & 1);
  endfunction

  // Compare every flop of every chain with the bits sent into it
  task automatic check_flops(int shift);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (flop_value(chain, position) !== expected_flop(chain, position, shift)) begin
          if (first_bad_flop[chain] < 0 || position < first_bad_flop[chain])
            first_bad_flop[chain] = position;
          errors[chain]++;
        end
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_en = 1;
    scan_in = 8'h00;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_bad_flop[chain] = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end
    shifts = longest + EXTRA_SHIFTS;
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, shifts, PERIOD_NS);

    // Shift random bits in and watch each chain's output
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value = bit'($urandom & 1);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay = LENGTH[chain];
        if (shift >= delay) begin
          bit wanted = sent[chain][shift - delay] ^ OUTPUT_INVERTED[chain];
          if (scan_out[chain] !== wanted) begin
            if (errors[chain] < 3)
              $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", chain, shift, scan_out[chain], wanted);
            errors[chain]++;
          end
        end
      end
      if (shift == longest || shift == shifts)
        check_flops(shift);
      if (shift % 256 == 0)
        $display("scan: %0d shifts done", shift);
    end

    // Name the first flop that holds a wrong bit
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] == 0)
        $display("scan: chain %0d passes: %0d flops, scan_out follows scan_in after %0d shifts, %0s", chain,
                 LENGTH[chain], LENGTH[chain], polarity_name(OUTPUT_INVERTED[chain]));
      else if (first_bad_flop[chain] >= 0)
        $display("scan: chain %0d FAIL: %0d mismatches, first wrong flop %0d of %0d (%s)", chain, errors[chain],
                 first_bad_flop[chain], LENGTH[chain], flop_name(chain, first_bad_flop[chain]));
      else
        $display("scan: chain %0d FAIL: %0d mismatches at scan_out, every flop right", chain, errors[chain]);

    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        failed += errors[chain] != 0;
      $display("scan: %0d chains pass, %0d fail", CHAINS - failed, failed);
      if (failed) begin
        $display("SCAN FAIL");
        $error("broken scan chains");
      end else
        $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("scan: watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
