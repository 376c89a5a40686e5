// Hit latency from the accepted handle to the first write at an image store macro
`timescale 1ns / 1ps

// The project bench runs its workload, and this top watches it. A bind's edge E0 is the rising clk edge at which
// cmd_bind_valid and cmd_bind_ready are both high. Its first write is the first rising edge of a macro's wclk at
// which wen_in is high with a row of that bind. wclk is a gated copy of clk, so each of its edges is numbered by the
// clk edge at the same instant, and the latency is the difference of the two edge numbers.
//
// Attribution. Each bind's writes are known before they happen: the block of its handle in the bench's memory
// expands into (offset, value) pairs, and a macro row holds {20'b0, offset, value}. A row written into a macro is
// given to the oldest bind in flight that still owes that pair. Pairs are 44 bits of hashed values, so only binds of
// one handle share them. Lane cycles enter the macro queues in bind order, so a younger bind's copy of a pair enters
// one block's expansion after the older copy (ceil(64 / LANES) = 11 lane cycles for the workload's full blocks),
// while every queue writes its head each cycle and so empties a write within its depth, max(4, LANES) = 6 cycles:
// the older copy is written first and oldest-first is exact. A row that no bind in flight owes, or a bind whose
// writes never all arrive, fails the check, so a wrong attribution cannot pass unnoticed. The block is taken as the
// handle's latest version at acceptance, which holds in +test=workload (no invalidate, memory change, error fill or
// core reset).
//
// Classes. Binds are looked up in acceptance order and each lookup pulses event_hit or event_miss once, so the
// n-th pulse is the n-th bind's outcome. An idle hit is a hit accepted while cmd_busy is low and every write of the
// earlier binds has been taken at the unit ports (cmd_busy alone lags an acceptance by up to two cycles). A
// back-to-back hit is a hit accepted, after the first idle bind, while the bind accepted before it still owes writes
// at the macros; in +test=workload these are the sustained hits.
//
// The back-to-back figure is counted from acceptance as well, so it includes the time the bind waits behind the
// binds accepted before it: the bench presents the sustained binds with no gap, and up to eight are in flight. The
// spacing of consecutive first writes, printed with it, shows whether the stream leaves a bubble.
module psc_latency_tb;

  import psc_ref_pkg::*;

  psc_tb bench ();

  class latency_bind;
    int serial;
    key_t key;
    longint accepted_edge;
    bit idle;
    bit back_to_back;
    int outcome = -1;
    int owed[bit [43:0]];
    int remaining;
    longint first_edge = -1;
  endclass

  int limit;
  longint clk_edge;
  realtime clk_edge_time;
  int lookups;
  int writes_seen;
  int streamed_shown;
  longint writes_owed;
  longint writes_delivered;
  int errors;
  bit idle_phase_seen;
  latency_bind binds[$];
  latency_bind in_flight[$];

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.1f ns] latency: FAIL %s", $realtime, message);
  endfunction

  // Number a macro write edge by the clk edge of the same instant, whether or not this clk edge was counted yet
  function automatic longint edge_now();
    if (clk_edge_time == $realtime)
      return clk_edge;
    if (bench.clk !== 1'b1)
      error("a macro write clock rose away from a clk edge");
    return clk_edge + 1;
  endfunction

  // Bind acceptance and lookup outcomes, on the values sampled at each clk edge
  always @(posedge bench.clk) begin
    latency_bind record;
    clk_edge++;
    clk_edge_time = $realtime;
    if (bench.dut.rst !== 1'b0) begin
      if (binds.size() > 0)
        error("a core reset came after the first bind; this check follows one reset only");
    end else begin
      writes_delivered += $countones(bench.unit_valid);
      if (bench.dut.event_hit === 1'b1 || bench.dut.event_miss === 1'b1) begin
        if (bench.dut.event_hit === bench.dut.event_miss)
          error("event_hit and event_miss pulsed together");
        else if (lookups >= binds.size())
          error("a lookup outcome came with no bind waiting for one");
        else
          binds[lookups].outcome = bench.dut.event_hit === 1'b1;
        lookups++;
      end
      if (bench.cmd_bind_valid === 1'b1 && bench.cmd_bind_ready === 1'b1) begin
        psc_block block;
        record = new();
        record.serial = binds.size();
        record.key = key_of(bench.cmd_bind_handle);
        record.accepted_edge = clk_edge;
        record.idle = bench.cmd_busy === 1'b0 && writes_delivered == writes_owed;
        record.back_to_back = idle_phase_seen && binds.size() > 0 && binds[binds.size() - 1].remaining > 0;
        if (record.idle && binds.size() > 0)
          idle_phase_seen = 1;
        block = bench.memory.latest(record.key);
        record.remaining = 0;
        for (int u = 0; u < UNITS; u++)
          foreach (block.writes[u][i]) begin
            bit [43:0] pair = {block.writes[u][i].offset, block.writes[u][i].value};
            if (!record.owed.exists(pair))
              record.owed[pair] = 0;
            record.owed[pair]++;
            record.remaining++;
          end
        writes_owed += record.remaining;
        binds.push_back(record);
        if (record.remaining > 0)
          in_flight.push_back(record);
      end
    end
  end

  // A row written into a macro goes to the oldest bind in flight that owes it
  task automatic macro_write(int column, bit [5:0] row, bit [63:0] data);
    longint edge_number = edge_now();
    bit [43:0] pair = data[43:0];
    latency_bind record;
    int found = -1;
    writes_seen++;
    foreach (in_flight[i])
      if (found < 0 && in_flight[i].owed.exists(pair) && in_flight[i].owed[pair] > 0)
        found = i;
    if (found < 0) begin
      error($sformatf("macro %0d row %0d took offset 0x%03h value 0x%08h at edge %0d, which no bind in flight owes",
                      column, row, data[43:32], data[31:0], edge_number));
      return;
    end
    record = in_flight[found];
    record.owed[pair]--;
    record.remaining--;
    if (record.first_edge < 0) begin
      record.first_edge = edge_number;
      if (record.outcome == 1 && (record.idle || (record.back_to_back && (streamed_shown < 3 || record.serial % 200 == 0)))) begin
        $display("[%0.1f ns] latency: %s hit bind %0d key 0x%010h accepted at edge %0d, first write at edge %0d in macro %0d row %0d (offset 0x%03h value 0x%08h): %0d cycles",
                 $realtime, record.idle ? "idle" : "back-to-back", record.serial, record.key, record.accepted_edge,
                 edge_number, column, row, data[43:32], data[31:0], edge_number - record.accepted_edge);
        streamed_shown += !record.idle;
      end
    end
    if (record.remaining == 0)
      in_flight.delete(found);
  endtask

  for (genvar column = 0; column < 8; column++) begin : g_watch
    always @(posedge bench.dut.u_image_store.g_column[column].u_macro.u_macro.wclk)
      if (bench.dut.rst === 1'b0) begin
        if (bench.dut.u_image_store.g_column[column].u_macro.u_macro.wen_in === 1'b1)
          macro_write(column, bench.dut.u_image_store.g_column[column].u_macro.u_macro.waddr_in,
                      bench.dut.u_image_store.g_column[column].u_macro.u_macro.wdata_in);
        else if (bench.dut.u_image_store.g_column[column].u_macro.u_macro.wen_in !== 1'b0)
          error($sformatf("macro %0d: wen_in is unknown at a write clock edge", column));
      end
  end

  initial begin
    limit = 7;
    if (!$value$plusargs("hit_latency_limit=%d", limit))
      $display("latency: no +hit_latency_limit given, taking %0d cycles", limit);
    clk_edge = 0;
    clk_edge_time = -1.0;
    lookups = 0;
    writes_seen = 0;
    streamed_shown = 0;
    writes_owed = 0;
    writes_delivered = 0;
    errors = 0;
    idle_phase_seen = 0;
    $display("latency: from the accepting clk edge to the first write at an image store macro, limit %0d cycles", limit);
  end

  // Figures and verdict when the bench finishes
  final begin
    int idle_count;
    int idle_worst;
    int idle_best;
    int back_count;
    int back_worst;
    int back_best;
    longint back_sum;
    int spacing_worst;
    int hits;
    int misses;
    int latency;
    idle_count = 0;
    idle_worst = -1;
    idle_best = -1;
    back_count = 0;
    back_worst = -1;
    back_best = -1;
    back_sum = 0;
    spacing_worst = -1;
    hits = 0;
    misses = 0;
    foreach (binds[i]) begin
      hits += binds[i].outcome == 1;
      misses += binds[i].outcome == 0;
      if (binds[i].outcome == 1 && binds[i].first_edge >= 0) begin
        latency = int'(binds[i].first_edge - binds[i].accepted_edge);
        if (binds[i].idle) begin
          idle_count++;
          if (latency > idle_worst)
            idle_worst = latency;
          if (idle_best < 0 || latency < idle_best)
            idle_best = latency;
        end else if (binds[i].back_to_back) begin
          back_count++;
          back_sum += latency;
          if (latency > back_worst)
            back_worst = latency;
          if (back_best < 0 || latency < back_best)
            back_best = latency;
          if (binds[i - 1].first_edge >= 0 && binds[i].first_edge - binds[i - 1].first_edge > spacing_worst)
            spacing_worst = int'(binds[i].first_edge - binds[i - 1].first_edge);
        end
      end
    end
    $display("latency: %0d binds (%0d hits, %0d misses, %0d not looked up), %0d macro writes at %0d clk edges",
             binds.size(), hits, misses, binds.size() - lookups, writes_seen, clk_edge);
    foreach (in_flight[i])
      error($sformatf("bind %0d key 0x%010h still owes %0d writes at the end", in_flight[i].serial, in_flight[i].key,
                      in_flight[i].remaining));
    if (binds.size() == 0)
      error("no bind was accepted");
    if (writes_seen == 0)
      error("no write reached an image store macro");
    if (idle_count == 0)
      error("no hit bind into an idle block was seen");
    else
      $display("latency: idle hit %0d cycles (worst over %0d binds, best %0d)", idle_worst, idle_count, idle_best);
    if (back_count == 0)
      error("no back-to-back hit bind was seen");
    else
      $display("latency: back-to-back hit %0d cycles (worst over %0d binds, best %0d, mean %0.1f)", back_worst,
               back_count, back_best, real'(back_sum) / real'(back_count));
    if (back_count > 0)
      $display("latency: back-to-back hit first writes at most %0d cycles after the previous bind's first write",
               spacing_worst);
    if (idle_count > 0 && idle_worst > limit)
      error($sformatf("idle hit takes %0d cycles from acceptance to the first macro write, above the limit of %0d",
                      idle_worst, limit));
    if (bench.error_count > 0)
      error($sformatf("the bench counted %0d failures", bench.error_count));
    if (errors > 0)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
  end

endmodule
