// Unknown control outputs after reset
`timescale 1ns / 1ps

module psc_xcheck_tb;

  localparam real PERIOD_NS = 0.937;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 6;

  logic clk;
  logic rst_n;
  logic cmd_bind_valid;
  logic cmd_bind_ready;
  logic [63:0] cmd_bind_handle;
  logic cmd_pref_ready;
  logic cmd_inv_ready;
  logic cmd_busy;
  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [1:0] axi_arid;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic axi_rlast;
  logic [1:0] axi_rid;
  logic [7:0] unit_valid;
  logic [95:0] unit_offset;
  logic [255:0] unit_value;
  logic [7:0] unit_credit;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;

  psc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_bind_valid(cmd_bind_valid),
    .cmd_bind_ready(cmd_bind_ready),
    .cmd_bind_handle(cmd_bind_handle),
    .cmd_pref_valid(1'b0),
    .cmd_pref_ready(cmd_pref_ready),
    .cmd_pref_handle(64'h0),
    .cmd_inv_valid(1'b0),
    .cmd_inv_ready(cmd_inv_ready),
    .cmd_inv_handle(64'h0),
    .cmd_busy(cmd_busy),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(2'b00),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .unit_valid(unit_valid),
    .unit_offset(unit_offset),
    .unit_value(unit_value),
    .unit_credit(unit_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit core_watch = 0;
  bit ring_watch = 0;
  longint cycle = 0;

  task automatic expect_known(string name, logic [383:0] value);
    if (!$isunknown(value))
      return;
    errors++;
    if (errors <= 10)
      $display("xcheck: cycle %0d: %s is unknown", cycle, name);
  endtask

  // Watch the valids and readies from the second edge of reset on, and the other controls once the logic has left
  // reset, since only the handshakes are gated by the synchronized reset
  int core_edges_out_of_reset = 0;

  always @(posedge clk) begin
    cycle++;
    core_edges_in_reset = rst_n ? 0 : core_edges_in_reset + 1;
    core_edges_out_of_reset = rst_n ? core_edges_out_of_reset + 1 : 0;
    if (core_edges_in_reset == 2)
      core_watch = 1;
  end

  always @(negedge clk)
    if (core_watch) begin
      expect_known("cmd_bind_ready", cmd_bind_ready);
      expect_known("cmd_pref_ready", cmd_pref_ready);
      expect_known("cmd_inv_ready", cmd_inv_ready);
      expect_known("cmd_busy", cmd_busy);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      expect_known("unit_valid", unit_valid);
      if (core_edges_out_of_reset >= 3 || axi_arvalid === 1'b1) begin
        expect_known("axi_arlen, axi_arsize or axi_arburst", {axi_arlen, axi_arsize, axi_arburst});
        expect_known("axi_arid, axi_arcache or axi_arprot", {axi_arid, axi_arcache, axi_arprot});
      end

      // Check the payload of every transfer too
      if (axi_arvalid === 1'b1)
        expect_known("axi_araddr with axi_arvalid", axi_araddr);
      for (int unit = 0; unit < 8; unit++)
        if (unit_valid[unit] === 1'b1)
          expect_known($sformatf("unit %0d write", unit), {unit_offset[12*unit +: 12], unit_value[32*unit +: 32]});
    end

  always @(posedge ring_clk) begin
    ring_edges_in_reset = ring_rst_n ? 0 : ring_edges_in_reset + 1;
    if (ring_edges_in_reset == 2)
      ring_watch = 1;
  end

  always @(negedge ring_clk)
    if (ring_watch)
      expect_known("ring_out_valid", ring_out_valid);

  // Fabric: one fetch at a time, answered with the block below
  localparam logic [63:0] HANDLE = 64'h0000_1234_5678_9a00;
  localparam logic [63:0] OTHER_HANDLE = 64'h0000_00ab_cdef_0100;
  localparam int WRITES = 3;

  function automatic logic [127:0] block_word(int word);
    logic [31:0] dwords [4];
    for (int lane = 0; lane < 4; lane++) begin
      int index = 4 * word + lane;
      if (index == 0)
        dwords[lane] = {11'd0, 3'd2, 6'(WRITES), 12'h010};
      else if (index <= WRITES)
        dwords[lane] = 32'hcafe_0000 + 32'(index);
      else
        dwords[lane] = 32'd0;
    end
    return {dwords[3], dwords[2], dwords[1], dwords[0]};
  endfunction

  int fetches = 0;
  int writes = 0;

  // Take one read address and, if asked, return its 16 beats
  task automatic serve_fetch(logic [63:0] handle, bit answer);
    logic [1:0] id;
    axi_arready = 1;
    do @(posedge clk); while (axi_arvalid !== 1'b1);
    id = axi_arid;
    if (axi_araddr !== handle[47:0]) begin
      errors++;
      $display("xcheck: fetch of %h, expected %h", axi_araddr, handle[47:0]);
    end
    fetches++;
    #(PERIOD_NS / 4.0);
    axi_arready = 0;
    if (answer)
      for (int beat = 0; beat < 16; beat++) begin
        @(negedge clk);
        axi_rvalid = 1;
        axi_rid = id;
        axi_rdata = block_word(beat);
        axi_rlast = beat == 15;
        do @(posedge clk); while (axi_rready !== 1'b1);
      end
    @(negedge clk);
    axi_rvalid = 0;
    axi_rlast = 0;
  endtask

  // Units: count writes and return each credit a cycle later
  always @(posedge clk) begin
    unit_credit <= 8'h00;
    if (core_watch && rst_n)
      for (int unit = 0; unit < 8; unit++)
        if (unit_valid[unit] === 1'b1) begin
          writes++;
          unit_credit[unit] <= 1'b1;
        end
  end

  // Bind held from the release of reset, so that it is taken in the first cycle that cmd_bind_ready is high
  longint release_cycle = 0;

  task automatic present_bind(logic [63:0] handle, string what);
    int waited = 0;
    cmd_bind_valid = 1;
    cmd_bind_handle = handle;
    while (cmd_bind_ready !== 1'b1 && waited < 200) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      waited++;
    end
    if (cmd_bind_ready !== 1'b1) begin
      errors++;
      $display("xcheck: %s: cmd_bind_ready never rose", what);
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    cmd_bind_valid = 0;
    $display("xcheck: %s: bind of %h taken at cycle %0d, edge %0d after the release of rst_n", what, handle[47:0],
             cycle, cycle - release_cycle);
  endtask

  always @(posedge rst_n)
    release_cycle = cycle;

  task automatic core_reset(string what);
    @(negedge clk);
    rst_n = 0;
    $display("xcheck: core reset %s at cycle %0d", what, cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_rst_n = 1;
  endtask

  task automatic wait_idle(string what);
    int waited = 0;
    while ((cmd_busy !== 1'b0 || writes < WRITES) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (cmd_busy !== 1'b0 || writes != WRITES) begin
      errors++;
      $display("xcheck: %s: %0d unit writes and cmd_busy %b after %0d cycles, expected %0d writes and idle", what, writes,
               cmd_busy, waited, WRITES);
    end else
      $display("xcheck: %s: %0d unit writes, idle after %0d cycles", what, writes, waited);
  endtask

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    cmd_bind_valid = 0;
    cmd_bind_handle = 64'h0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rlast = 0;
    axi_rid = 2'b00;
    unit_credit = 8'h00;
    $display("xcheck: four-state start, both resets asserted for %0d cycles", RESET_CYCLES);
    #(PERIOD_NS / 4.0);
    if (!$isunknown({cmd_bind_ready, cmd_busy, axi_arvalid, unit_valid}))
      $display("xcheck: note: the control outputs are already known before the first edge");
    else
      $display("xcheck: control outputs start unknown");

    // Power-up reset, then a bind in the first cycle, which must miss because no copy is valid
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS * 0.3);
        rst_n = 1;
      end
      begin
        repeat (5) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.3);
        ring_rst_n = 1;
      end
      present_bind(HANDLE, "after power-up");
      serve_fetch(HANDLE, 1);
    join
    wait_idle("after power-up");

    // Core reset while a fetch is outstanding, then the first handle again in the first cycle
    @(negedge clk);
    fork
      present_bind(OTHER_HANDLE, "before the reset in traffic");
      serve_fetch(OTHER_HANDLE, 0);
    join
    repeat (3) @(posedge clk);
    writes = 0;
    fork
      core_reset("with a fetch outstanding");
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        #(PERIOD_NS / 4.0);
        if (cmd_bind_ready !== 1'b0) begin
          errors++;
          $display("xcheck: cmd_bind_ready is %b in reset", cmd_bind_ready);
        end
        present_bind(HANDLE, "after the core reset");
      end
      serve_fetch(HANDLE, 1);
    join
    wait_idle("after the core reset");

    // Ring reset alone
    ring_reset(5);
    repeat (4) @(posedge ring_clk);
    $display("xcheck: ring reset alone done at cycle %0d", cycle);

    repeat (20) @(posedge clk);
    if (fetches != 3) begin
      errors++;
      $display("xcheck: %0d fetches, expected 3", fetches);
    end
    $display("xcheck: %0d cycles, %0d fetches, %0d problems", cycle, fetches, errors);
    if (errors) begin
      $display("XCHECK FAIL");
      $error("unknown or wrong control outputs");
    end else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 5000);
    $display("XCHECK FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
