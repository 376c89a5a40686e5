// Binder top-level testbench
`timescale 1ns / 1ps

module psc_tb;

  import psc_ref_pkg::*;

  // What follows from the design's default lane count
  localparam int BIND_CYCLES = (DWORDS + LANES - 1) / LANES;
  localparam real RATE_MARGIN = 0.25;

  // Figures from the interface
  localparam int HIT_LATENCY = 10;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_RING_CYCLES = 3;
  localparam int RELEASE_RING_CYCLES = 6;

  // Bench limits
  localparam int BUSY_RISE_LIMIT = 3;
  localparam int BUSY_FALL_LIMIT = 150;
  localparam int ERROR_LIMIT = 8;

  // Register map
  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] AXI_ATTR = 8'h01;
  localparam bit [7:0] CREDIT_LOW = 8'h02;
  localparam bit [7:0] CREDIT_HIGH = 8'h03;
  localparam bit [7:0] COUNTER_BASE = 8'h10;
  localparam int COUNTERS = 7;
  localparam int BINDS = 0;
  localparam int HITS = 1;
  localparam int MISSES = 2;
  localparam int PREFETCHES = 3;
  localparam int INVALIDATES = 4;
  localparam int STALLS = 5;
  localparam int ERRORS = 6;

  // Request channels in the order of one cycle
  localparam int INVALIDATE = 0;
  localparam int BIND = 1;
  localparam int PREFETCH = 2;

  function automatic bit [15:0] config_default(int index);
    case (index)
      0: return 16'h0003;
      1: return 16'h0023;
      default: return 16'h4444;
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      BINDS: return "BINDS";
      HITS: return "HITS";
      MISSES: return "MISSES";
      PREFETCHES: return "PREFETCHES";
      INVALIDATES: return "INVALIDATES";
      STALLS: return "STALLS";
      default: return "ERRORS";
    endcase
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      INVALIDATE: return "invalidate";
      BIND: return "bind";
      default: return "prefetch";
    endcase
  endfunction

  // Design ports
  logic clk;
  logic rst_n;
  logic cmd_bind_valid;
  logic cmd_bind_ready;
  logic [63:0] cmd_bind_handle;
  logic cmd_pref_valid;
  logic cmd_pref_ready;
  logic [63:0] cmd_pref_handle;
  logic cmd_inv_valid;
  logic cmd_inv_ready;
  logic [63:0] cmd_inv_handle;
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
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic [1:0] axi_rid;
  logic [7:0] unit_valid;
  logic [95:0] unit_offset;
  logic [255:0] unit_value;
  logic [7:0] unit_credit;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Request drivers
  logic channel_valid[3];
  logic [63:0] channel_handle[3];

  assign cmd_inv_valid = channel_valid[INVALIDATE];
  assign cmd_inv_handle = channel_handle[INVALIDATE];
  assign cmd_bind_valid = channel_valid[BIND];
  assign cmd_bind_handle = channel_handle[BIND];
  assign cmd_pref_valid = channel_valid[PREFETCH];
  assign cmd_pref_handle = channel_handle[PREFETCH];

  psc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_bind_valid(cmd_bind_valid),
    .cmd_bind_ready(cmd_bind_ready),
    .cmd_bind_handle(cmd_bind_handle),
    .cmd_pref_valid(cmd_pref_valid),
    .cmd_pref_ready(cmd_pref_ready),
    .cmd_pref_handle(cmd_pref_handle),
    .cmd_inv_valid(cmd_inv_valid),
    .cmd_inv_ready(cmd_inv_ready),
    .cmd_inv_handle(cmd_inv_handle),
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
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .unit_valid(unit_valid),
    .unit_offset(unit_offset),
    .unit_value(unit_value),
    .unit_credit(unit_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  bit trace;
  real period_ns;
  int clock_high_ps;
  int clock_low_ps;
  real run_limit_ns;

  realtime ring_phase;
  bit settings_read = 0;

  psc_random rng;
  psc_random axi_rng;
  psc_random unit_rng;
  psc_random ring_rng;
  psc_random idle_rng;
  psc_memory memory;
  psc_ref reference;

  longint cycle;
  longint ring_edge;
  int error_count;

  // Reporting
  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f ns] cycle %0d: FAIL %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[%0.1f ns] stopping after %0d failures", $realtime, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("[%0.1f ns] cycle %0d: FAIL %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Stimulus and bookkeeping state

  typedef struct {
    bit [63:0] handle;
    bit change_memory;
    int gap;
  } request_t;

  // Queues live in small classes, because Verilator loses pushes into module-level arrays of queues made inside tasks
  class request_fifo;
    request_t items[$];
    function void push(request_t item);
      items.push_back(item);
    endfunction
    function request_t front();
      return items[0];
    endfunction
    function void pop();
      void'(items.pop_front());
    endfunction
    function int size();
      return items.size();
    endfunction
  endclass

  class credit_lists;
    longint due[8][$];
    function void push(int unit, longint when);
      due[unit].push_back(when);
    endfunction
    function bit take(int unit, longint now);
      if (due[unit].size() == 0 || due[unit][0] > now)
        return 0;
      void'(due[unit].pop_front());
      return 1;
    endfunction
    function void clear(int unit);
      due[unit].delete();
    endfunction
  endclass

  request_fifo request_queue[3];
  bit channel_presented[3];
  bit channel_gap_loaded[3];
  int channel_gap[3];
  longint last_accept_cycle[3];

  // Events counted by the bench, as the counters should count them
  longint count_value[COUNTERS];
  longint count_recent[64][COUNTERS];
  int captured_high[COUNTERS];

  // Per-handle bookkeeping since the last core reset
  bit requested[key_t];
  bit prefetched[key_t];
  bit prefetch_enabled_seen[key_t];
  int open_binds[key_t];
  int ar_count[key_t];
  longint bind_accept_cycles[$];
  longint bind_accept_count;
  longint poisoned_binds;

  // Configuration registers as the bench knows them
  bit [15:0] config_value[4];
  bit [15:0] config_old[4];
  realtime config_settle[4];
  bit config_unknown[4];
  bit [15:0] config_before_reset[4];

  // AXI slave
  bit fetch_active[4];
  key_t fetch_key[4];
  bit [127:0] fetch_data[4][16];
  bit [1:0] fetch_resp[4][16];
  int fetch_next_beat[4];
  longint fetch_release[4];
  bit fetch_prefetch_only[4];
  bit fetch_error[4];
  bit axi_hold_all;
  bit axi_hold_key[key_t];
  longint axi_last_edge[key_t];
  longint ar_cycle[key_t];
  longint fill_cycle[key_t];
  int arready_percent;
  int rvalid_percent;
  int latency_min;
  int latency_max;
  bit axi_interleave;
  bit r_presenting;
  int r_id;
  bit ar_waiting;
  bit [47:0] ar_last_addr;
  bit [1:0] ar_last_id;
  longint fetch_total;
  longint error_fill_total;

  // Units
  int writes_sent[8];
  int credits_taken[8];
  credit_lists credit_due;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_late;
  int late_quiet;
  longint last_write_cycle;
  longint total_writes;
  int unit_writes_total[8];
  int column_writes[8];

  // Core checks
  bit core_sync1;
  bit core_sync2;
  bit core_checks_on;
  int core_up_edges;
  bit expect_idle;
  int busy_fall_worst;
  longint activity_cycle;
  longint last_credit_cycle;
  longint busy_fall_cycle;
  bit busy_seen;
  bit [2:0] work_history;
  longint busy_deadline;
  longint busy_deadline_bind;
  realtime core_fall_time;
  realtime core_down_time;
  realtime core_rise_time;
  realtime core_up_time;
  bit core_down;
  int core_resets;

  // First bind after a core reset
  bit watch_first_bind;
  key_t first_bind_key;
  int first_bind_fetches;
  int first_bind_edges;
  bit stop_traffic;
  int traffic_running;

  // Hit latency probe
  bit latency_armed;
  bit latency_waiting;
  longint latency_start;
  int latency_measured;

  // Ring master and node model
  typedef struct {
    bit valid;
    bit [15:0] data;
    int packet;
    longint not_before;
  } ring_word_t;

  ring_word_t ring_tx[$];
  ring_word_t ring_in_word;
  int ring_packet_serial;
  bit ring_done[int];
  bit ring_aborted[int];
  bit [15:0] ring_result[int];
  bit ring_sync1;
  bit ring_sync2;
  bit ring_checks_on;
  bit node_expect_data;
  bit node_take;
  bit node_write;
  bit [7:0] node_address;
  realtime node_header_time;
  longint node_header_cycle;
  longint node_request_edge;
  int node_busy_class;
  bit expect_valid;
  bit [15:0] expect_data;
  int expect_kind;
  int expect_packet;
  bit expect_any;
  bit expect_zero_ok;
  bit [15:0] expect_values[$];
  bit expect_counter;
  int expect_counter_index;
  longint expect_low;
  longint expect_high;
  int ring_reads_checked;
  int ring_resets;

  localparam int WORD_IDLE = 0;
  localparam int WORD_HEADER = 1;
  localparam int WORD_DATA = 2;
  localparam int WORD_READ = 3;

  // Register model

  function automatic bit config_uncertain(int index);
    return config_unknown[index] || $realtime < config_settle[index];
  endfunction

  function automatic int credit_limit_max(int unit);
    int index = unit < 4 ? 2 : 3;
    int shift = 4 * (unit % 4);
    int limit = int'(config_value[index][shift +: 4]);
    int old_limit = int'(config_old[index][shift +: 4]);
    if (config_uncertain(index) && old_limit > limit)
      limit = old_limit;
    return limit;
  endfunction

  function automatic bit enable_surely_off();
    if (config_value[0][0])
      return 0;
    return !config_uncertain(0) || !config_old[0][0];
  endfunction

  function automatic bit prefetch_enable_possible();
    if (config_value[0][1])
      return 1;
    return config_uncertain(0) && config_old[0][1];
  endfunction

  function automatic bit attr_matches(bit [3:0] cache, bit [2:0] prot);
    bit [6:0] seen = {prot, cache};
    if (config_value[1][6:0] == seen)
      return 1;
    return config_uncertain(1) && config_old[1][6:0] == seen;
  endfunction

  function automatic void config_reset();
    for (int r = 0; r < 4; r++) begin
      config_value[r] = config_default(r);
      config_old[r] = config_default(r);
      config_settle[r] = 0;
      config_unknown[r] = 0;
    end
  endfunction

  // Core clock domain: requests, AXI slave, units and port checks

  function automatic int fetches_outstanding();
    int total = 0;
    for (int id = 0; id < 4; id++)
      total += fetch_active[id];
    return total;
  endfunction

  function automatic int credits_outstanding();
    int total = 0;
    for (int u = 0; u < 8; u++)
      total += writes_sent[u] - credits_taken[u];
    return total;
  endfunction

  function automatic int requests_waiting();
    return request_queue[0].size() + request_queue[1].size() + request_queue[2].size();
  endfunction

  function automatic bit bench_quiet();
    return requests_waiting() == 0 && reference.pending_writes() == 0 && fetches_outstanding() == 0 &&
           credits_outstanding() == 0;
  endfunction

  function automatic string pending_summary();
    string text;
    text = $sformatf("%0d requests waiting, %0d fetches outstanding, %0d credits outstanding, writes pending per unit:",
                     requests_waiting(), fetches_outstanding(), credits_outstanding());
    for (int u = 0; u < 8; u++)
      text = {text, $sformatf(" %0d", reference.pending_on(u))};
    return text;
  endfunction

  task automatic accept_request(int channel, bit [63:0] handle);
    key_t key = key_of(handle);
    psc_bind_record record;
    last_accept_cycle[channel] = cycle;
    if (trace)
      note($sformatf("accept %s key 0x%010h", channel_name(channel), key));
    case (channel)
      INVALIDATE: begin
        reference.invalidate(key);
        count_value[INVALIDATES]++;
      end
      BIND: begin
        record = reference.add_bind(key, cycle);
        count_value[BINDS]++;
        if (memory.is_poisoned(key))
          poisoned_binds++;
        requested[key] = 1;
        if (!open_binds.exists(key))
          open_binds[key] = 0;
        open_binds[key]++;
        bind_accept_cycles.push_back(cycle);
        bind_accept_count++;
        if (watch_first_bind) begin
          watch_first_bind = 0;
          first_bind_key = key;
          first_bind_fetches = fetches_of(key);
          first_bind_edges = core_up_edges;
        end
        if (busy_deadline < 0) begin
          busy_deadline = cycle + longint'(BUSY_RISE_LIMIT);
          busy_deadline_bind = cycle;
        end
        if (latency_armed) begin
          latency_armed = 0;
          latency_waiting = 1;
          latency_start = cycle;
        end
      end
      default: begin
        count_value[PREFETCHES]++;
        requested[key] = 1;
        prefetched[key] = 1;
        if (prefetch_enable_possible())
          prefetch_enabled_seen[key] = 1;
      end
    endcase
  endtask

  task automatic sample_requests();
    bit ready[3];
    ready[INVALIDATE] = cmd_inv_ready;
    ready[BIND] = cmd_bind_ready;
    ready[PREFETCH] = cmd_pref_ready;

    // Count bind stalls
    if (channel_valid[BIND] && !cmd_bind_ready)
      count_value[STALLS]++;

    // Take handshakes in the order invalidate, bind, prefetch
    for (int c = 0; c < 3; c++)
      if (channel_valid[c] && ready[c]) begin
        if (!channel_presented[c] || request_queue[c].size() == 0)
          fail($sformatf("%s accepted that the bench did not present", channel_name(c)));
        else begin
          accept_request(c, channel_handle[c]);
          request_queue[c].pop();
        end
        channel_presented[c] = 0;
        channel_gap_loaded[c] = 0;
      end

    // Enable off holds every ready low
    if (enable_surely_off() && (cmd_inv_ready || cmd_bind_ready || cmd_pref_ready))
      fail($sformatf("a command ready is high while CONTROL enable is off (inv %0b bind %0b pref %0b)",
                     cmd_inv_ready, cmd_bind_ready, cmd_pref_ready));
  endtask

  task automatic drive_requests();
    for (int c = 0; c < 3; c++) begin
      if (!channel_presented[c] && request_queue[c].size() > 0) begin
        if (!channel_gap_loaded[c]) begin
          channel_gap[c] = request_queue[c].front().gap;
          channel_gap_loaded[c] = 1;
        end
        if (channel_gap[c] > 0)
          channel_gap[c]--;
        else begin
          channel_presented[c] = 1;
          if (c == INVALIDATE && request_queue[c].front().change_memory)
            memory.change(key_of(request_queue[c].front().handle));
        end
      end
      if (channel_presented[c]) begin
        channel_valid[c] <= 1;
        channel_handle[c] <= request_queue[c].front().handle;
      end else begin
        channel_valid[c] <= 0;
        channel_handle[c] <= {idle_rng.next()};
      end
    end
  endtask

  task automatic accept_fetch();
    key_t key = axi_araddr[47:8];
    int id = int'(axi_arid);
    psc_block block;
    bit [3:0] error_beat;
    bit [63:0] hash;
    int prefetch_held;

    if (axi_arlen != 8'd15 || axi_arsize != 3'd4 || axi_arburst != 2'd1)
      fail($sformatf("AXI read 0x%012h: expected arlen 15 arsize 4 arburst 1, seen arlen %0d arsize %0d arburst %0d",
                     axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    if (axi_araddr[7:0] != 8'h00)
      fail($sformatf("AXI read 0x%012h: expected address bits 7:0 zero", axi_araddr));
    if (!attr_matches(axi_arcache, axi_arprot))
      fail($sformatf("AXI read 0x%012h: expected arcache 0x%0h arprot %0d from AXI_ATTR 0x%04h, seen arcache 0x%0h arprot %0d",
                     axi_araddr, config_value[1][3:0], config_value[1][6:4], config_value[1], axi_arcache, axi_arprot));
    if (fetch_active[id])
      fail($sformatf("AXI read 0x%012h uses arid %0d, which is still outstanding for key 0x%010h",
                     axi_araddr, id, fetch_key[id]));
    if (fetches_outstanding() >= 4)
      fail("a fifth AXI read was sent while four are outstanding");
    if (!requested.exists(key) || !memory.known(key)) begin
      fail($sformatf("AXI read 0x%012h for a handle that no bind or prefetch asked for", axi_araddr));
      return;
    end

    // Snapshot the block so that every beat comes from one version
    block = memory.latest(key);
    for (int beat = 0; beat < 16; beat++) begin
      fetch_data[id][beat] = {block.dwords[4 * beat + 3], block.dwords[4 * beat + 2],
                              block.dwords[4 * beat + 1], block.dwords[4 * beat]};
      fetch_resp[id][beat] = 2'b00;
    end
    fetch_error[id] = memory.is_poisoned(key);
    if (fetch_error[id]) begin
      hash = mix64({24'h0, key});
      error_beat = hash[3:0];
      fetch_resp[id][error_beat] = hash[8] ? 2'b10 : 2'b11;
      for (int beat = 0; beat < 16; beat++)
        fetch_data[id][beat] = {axi_rng.next(), axi_rng.next()};
    end
    fetch_active[id] = 1;
    fetch_key[id] = key;
    fetch_next_beat[id] = 0;
    fetch_release[id] = cycle + longint'(axi_rng.range(latency_min, latency_max));
    fetch_prefetch_only[id] = prefetched.exists(key) && (!open_binds.exists(key) || open_binds[key] == 0);
    fetch_total++;
    if (trace)
      note($sformatf("AXI read id %0d key 0x%010h version %0d, %s", id, key, memory.latest_index(key),
                     fetch_prefetch_only[id] ? "prefetch" : "bind"));
    if (!ar_count.exists(key))
      ar_count[key] = 0;
    ar_count[key]++;
    ar_cycle[key] = cycle;

    // A prefetch never takes the last free miss entry
    prefetch_held = 0;
    for (int i = 0; i < 4; i++)
      prefetch_held += fetch_active[i] && fetch_prefetch_only[i];
    if (prefetch_held > 3)
      fail("four AXI reads for prefetches alone are outstanding, so a prefetch took the last free miss entry");
    if (fetch_prefetch_only[id] && !prefetch_enabled_seen.exists(key))
      fail($sformatf("AXI read for key 0x%010h, which only prefetches accepted with prefetch enable off asked for", key));
  endtask

  task automatic sample_axi();
    // Read address channel
    if (axi_arvalid && axi_arready)
      accept_fetch();
    else if (ar_waiting && (!axi_arvalid || axi_araddr != ar_last_addr || axi_arid != ar_last_id))
      fail($sformatf("AXI read address changed or dropped before arready: was 0x%012h id %0d, now valid %0b 0x%012h id %0d",
                     ar_last_addr, ar_last_id, axi_arvalid, axi_araddr, axi_arid));
    ar_waiting = axi_arvalid && !axi_arready;
    ar_last_addr = axi_araddr;
    ar_last_id = axi_arid;

    // Read data channel
    if (axi_rvalid && axi_rready) begin
      if (r_presenting && fetch_active[r_id]) begin
        fetch_next_beat[r_id]++;
        if (fetch_next_beat[r_id] == 16) begin
          fetch_active[r_id] = 0;
          fill_cycle[fetch_key[r_id]] = cycle;
          if (trace)
            note($sformatf("AXI read id %0d key 0x%010h complete%s", r_id, fetch_key[r_id], fetch_error[r_id] ? " with an error" : ""));
          if (fetch_error[r_id]) begin
            error_fill_total++;
            count_value[ERRORS]++;
          end
        end
      end
      r_presenting = 0;
    end
  endtask

  // A last beat with a set edge is driven so that the design takes it exactly at that edge
  function automatic bit last_beat_held(int id);
    if (fetch_next_beat[id] != 15 || !axi_last_edge.exists(fetch_key[id]))
      return 0;
    return cycle + 1 < axi_last_edge[fetch_key[id]];
  endfunction

  task automatic drive_axi();
    int eligible[$];
    int id;
    int beat;

    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        fetch_active[i] = 0;
      r_presenting = 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
      return;
    end
    axi_arready <= axi_rng.chance(arready_percent);

    if (!r_presenting) begin
      for (int i = 0; i < 4; i++)
        if (fetch_active[i] && cycle >= fetch_release[i] && !axi_hold_all && !axi_hold_key.exists(fetch_key[i]) &&
            !last_beat_held(i))
          eligible.push_back(i);
      if (eligible.size() > 0 && axi_rng.chance(rvalid_percent)) begin
        id = eligible[axi_rng.below(eligible.size())];
        if (!axi_interleave && fetch_active[r_id] && fetch_next_beat[r_id] > 0)
          for (int i = 0; i < eligible.size(); i++)
            if (eligible[i] == r_id)
              id = r_id;
        r_presenting = 1;
        r_id = id;
      end
    end

    if (r_presenting) begin
      beat = fetch_next_beat[r_id];
      axi_rvalid <= 1;
      axi_rid <= 2'(r_id);
      axi_rdata <= fetch_data[r_id][beat];
      axi_rresp <= fetch_resp[r_id][beat];
      axi_rlast <= beat == 15;
    end else begin
      axi_rvalid <= 0;
      axi_rid <= 2'(axi_rng.next());
      axi_rdata <= {axi_rng.next(), axi_rng.next()};
      axi_rresp <= 2'(axi_rng.next());
      axi_rlast <= 1'(axi_rng.next());
    end
  endtask

  task automatic sample_units();
    psc_bind_record record;
    string message;
    int limit;
    for (int u = 0; u < 8; u++)
      if (unit_valid[u]) begin
        limit = credit_limit_max(u);
        if (writes_sent[u] - credits_taken[u] >= limit)
          fail($sformatf("unit %0d: write sent with %0d writes outstanding and a credit limit of %0d",
                         u, writes_sent[u] - credits_taken[u], limit));
        if (trace)
          note($sformatf("unit %0d write offset 0x%03h value 0x%08h", u, unit_offset[12 * u +: 12], unit_value[32 * u +: 32]));
        message = reference.check_write(u, unit_offset[12 * u +: 12], unit_value[32 * u +: 32], record);
        if (message != "")
          fail(message);
        if (record != null && record.remaining == 0 && open_binds.exists(record.key) && open_binds[record.key] > 0)
          open_binds[record.key]--;
        if (latency_waiting) begin
          latency_waiting = 0;
          latency_measured = int'(cycle - latency_start);
        end
        column_writes[(writes_sent[u] + u) % 8]++;
        writes_sent[u]++;
        unit_writes_total[u]++;
        total_writes++;
        last_write_cycle = cycle;
        credit_due.push(u, cycle + longint'(unit_rng.range(credit_delay_min, credit_delay_max)));
      end

    // Credits the design takes at this edge
    for (int u = 0; u < 8; u++)
      if (unit_credit[u])
        credits_taken[u]++;
  endtask

  task automatic drive_units();
    logic [7:0] credit;
    credit = 8'h00;
    for (int u = 0; u < 8; u++) begin
      if (!rst_n)
        credit_due.clear(u);
      else if (!(credit_late && cycle - last_write_cycle < longint'(late_quiet)) && credit_due.take(u, cycle))
        credit[u] = 1;
    end
    unit_credit <= credit;
  endtask

  // cmd_busy follows the work the bench can see, a cycle or two late
  task automatic check_busy();
    bit work;
    work = reference.pending_writes() > 0 || credits_outstanding() > 0 || fetches_outstanding() > 0;
    work_history = {work_history[1:0], work};
    if (work_history == 3'b111 && !cmd_busy)
      fail($sformatf("cmd_busy is low while work is in flight: %s", pending_summary()));
    if (cmd_busy)
      busy_deadline = -1;
    else if (busy_deadline >= 0 && cycle >= busy_deadline) begin
      fail($sformatf("cmd_busy did not rise within %0d cycles of the bind accepted at cycle %0d",
                     BUSY_RISE_LIMIT, busy_deadline_bind));
      busy_deadline = -1;
    end
    if (expect_idle && (cmd_busy || unit_valid != 0 || axi_arvalid))
      fail($sformatf("activity in an idle window: cmd_busy %0b unit_valid 0x%02h axi_arvalid %0b",
                     cmd_busy, unit_valid, axi_arvalid));
  endtask

  // Port levels around a core reset
  task automatic check_reset_levels(bit in_reset);
    if (in_reset) begin
      if (cmd_bind_ready || cmd_pref_ready || cmd_inv_ready || axi_arvalid || axi_rready || unit_valid != 0 || cmd_busy)
        fail($sformatf("core reset: expected readies, valids and cmd_busy low, seen ready bind %0b pref %0b inv %0b, arvalid %0b, rready %0b, unit_valid 0x%02h, cmd_busy %0b",
                       cmd_bind_ready, cmd_pref_ready, cmd_inv_ready, axi_arvalid, axi_rready, unit_valid, cmd_busy));
    end else if (core_up_edges == 1) begin
      if (cmd_bind_ready || cmd_pref_ready || cmd_inv_ready || axi_arvalid || unit_valid != 0)
        fail($sformatf("first edge after the core leaves reset: expected readies and valids still low, seen ready bind %0b pref %0b inv %0b, arvalid %0b, unit_valid 0x%02h",
                       cmd_bind_ready, cmd_pref_ready, cmd_inv_ready, axi_arvalid, unit_valid));
    end else if (core_up_edges == 2) begin
      if (!cmd_bind_ready || !cmd_pref_ready || !cmd_inv_ready || !axi_rready)
        fail($sformatf("second edge after the core leaves reset: expected every ready high, seen bind %0b pref %0b inv %0b rready %0b",
                       cmd_bind_ready, cmd_pref_ready, cmd_inv_ready, axi_rready));
    end else if (!axi_rready)
      fail("axi_rready is low while the block is out of reset");
  endtask

  // Everything that a core reset clears
  task automatic flush_core_state();
    for (int c = 0; c < 3; c++) begin
      channel_presented[c] = 0;
      channel_gap_loaded[c] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      count_value[i] = 0;
      captured_high[i] = -1;
    end
    for (int i = 0; i < 4; i++)
      fetch_active[i] = 0;
    r_presenting = 0;
    ar_waiting = 0;
    for (int u = 0; u < 8; u++) begin
      writes_sent[u] = 0;
      credits_taken[u] = 0;
      credit_due.clear(u);
      column_writes[u] = 0;
    end
    poisoned_binds = 0;
    requested.delete();
    prefetched.delete();
    prefetch_enabled_seen.delete();
    open_binds.delete();
    latency_waiting = 0;
    latency_armed = 0;
    watch_first_bind = 1;
    busy_deadline = -1;
    work_history = 0;
    for (int r = 0; r < 4; r++)
      config_before_reset[r] = config_value[r];
    config_reset();

    // Nothing is cached after a reset, so new memory contents are safe
    memory.change_all();
    reference.reset();
  endtask

  always @(posedge clk) begin
    bit in_reset;
    bit next_sync2;
    cycle++;
    in_reset = !core_sync2;
    if (in_reset)
      core_up_edges = 0;
    else if (core_up_edges < 1000)
      core_up_edges++;

    // Port activity, for the cmd_busy checks
    if ((axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) || unit_valid != 0 || unit_credit != 0)
      activity_cycle = cycle;
    if (unit_credit != 0)
      last_credit_cycle = cycle;
    if (busy_seen && !cmd_busy)
      busy_fall_cycle = cycle;
    busy_seen = cmd_busy;

    // Sample and check, then drive the next cycle
    if (core_checks_on) begin
      check_reset_levels(in_reset);
      if (!in_reset) begin
        sample_requests();
        sample_axi();
        sample_units();
        check_busy();
      end
    end
    drive_requests();
    drive_axi();
    drive_units();

    // Counts of the last cycles, for ring reads of the counters
    for (int i = 0; i < COUNTERS; i++)
      count_recent[6'(cycle)][i] = count_value[i];

    // Bench copy of the reset synchronizer
    next_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (core_sync2 && !next_sync2) begin
      core_down = 1;
      core_down_time = $realtime;
      flush_core_state();
      core_checks_on = 1;
    end
    if (!core_sync2 && next_sync2) begin
      core_down = 0;
      core_up_time = $realtime;
    end
    core_sync2 = next_sync2;
  end

  // Ring clock domain: ring master and a model of the node

  // 0 normal, 1 either, 2 without effect: for an access whose request edge came at request_time.
  // One ring cycle is added to each window because the two clocks have no fixed phase.
  function automatic int core_reset_class(realtime request_time);
    realtime margin = real'(RESET_RING_CYCLES + 1) * RING_PERIOD_NS;
    realtime release_margin = real'(RELEASE_RING_CYCLES + 1) * RING_PERIOD_NS;
    if (request_time < core_fall_time - margin)
      return 0;
    if (request_time <= core_down_time + margin)
      return 1;
    if (request_time < core_rise_time - margin)
      return 2;
    if (request_time <= core_up_time + release_margin)
      return 1;
    return 0;
  endfunction

  task automatic expect_read(bit [7:0] address, int reset_class);
    int r;
    expect_any = 0;
    expect_zero_ok = reset_class != 0;
    expect_values.delete();
    expect_counter = 0;
    if (reset_class == 2) begin
      expect_values.push_back(16'h0000);
      return;
    end
    if (address < 8'h04) begin
      r = int'(address);
      expect_values.push_back(config_value[r]);
      if (config_uncertain(r))
        expect_values.push_back(config_old[r]);
      if (reset_class == 1)
        expect_values.push_back(config_before_reset[r]);
    end else if (reset_class == 1 && address >= COUNTER_BASE && address < COUNTER_BASE + 8'(2 * COUNTERS)) begin
      expect_any = 1;
      if (!address[0])
        captured_high[int'(address) / 2 - int'(COUNTER_BASE) / 2] = -1;
    end else if (address >= COUNTER_BASE && address < COUNTER_BASE + 8'(2 * COUNTERS)) begin
      r = int'(address) / 2 - int'(COUNTER_BASE) / 2;
      if (address[0]) begin
        if (captured_high[r] >= 0)
          expect_values.push_back(16'(captured_high[r]));
        else
          expect_any = 1;
      end else if (r == HITS || r == MISSES || r == ERRORS)
        expect_any = 1;
      else begin
        expect_counter = 1;
        expect_counter_index = r;
        expect_low = count_recent[6'(node_header_cycle - 3)][r];
        expect_high = count_value[r];
        if (expect_low > expect_high)
          expect_low = 0;
      end
    end else
      expect_values.push_back(16'h0000);
  endtask

  task automatic apply_ring_write(bit [7:0] address, bit [15:0] value, int reset_class);
    int r;
    if (address >= 8'h04 || reset_class == 2)
      return;
    r = int'(address);
    config_old[r] = config_value[r];
    config_value[r] = value;
    if (reset_class == 1)
      config_unknown[r] = 1;
    else
      config_settle[r] = $realtime + 6.0 * RING_PERIOD_NS + 6.0 * period_ns;
  endtask

  // 0 normal, 1 either, 2 without effect: for an access whose header arrives now.
  // The previous access holds its request up to its data word, is surely still crossing two ring cycles later, and is
  // done after six.
  function automatic int node_busy_now();
    longint since = ring_edge - node_request_edge;
    if (since <= 2)
      return 2;
    if (since <= 6)
      return 1;
    return 0;
  endfunction

  // What the node sends for the word it samples now
  task automatic node_consume(ring_word_t word);
    int reset_class;
    bit [3:0] hop;
    expect_packet = word.packet;
    if (!word.valid) begin
      expect_valid = 0;
      expect_kind = WORD_IDLE;
      return;
    end
    expect_valid = 1;
    if (!node_expect_data) begin
      hop = word.data[15:12];
      node_write = word.data[11];
      node_address = word.data[7:0];
      node_take = hop == 0;
      node_header_time = $realtime;
      node_header_cycle = cycle;
      node_busy_class = node_take ? node_busy_now() : 0;
      node_expect_data = 1;
      expect_kind = WORD_HEADER;
      expect_data = node_take ? {4'hF, word.data[11:0]} : {hop - 4'd1, word.data[11:0]};
    end else begin
      node_expect_data = 0;
      reset_class = core_reset_class(node_write ? $realtime : node_header_time);
      if (node_busy_class > reset_class)
        reset_class = node_busy_class;
      if (node_take && reset_class < 2)
        node_request_edge = ring_edge;
      if (node_take && !node_write) begin
        expect_kind = WORD_READ;
        expect_read(node_address, reset_class);
      end else begin
        expect_kind = WORD_DATA;
        expect_data = word.data;
        if (node_take)
          apply_ring_write(node_address, word.data, reset_class);
      end
    end
  endtask

  task automatic check_read_value(bit [15:0] value);
    bit ok;
    longint full;
    int match_count;
    ok = expect_any || (expect_zero_ok && value == 16'h0000);
    foreach (expect_values[i])
      if (expect_values[i] == value)
        ok = 1;
    if (expect_counter) begin
      match_count = 0;
      for (longint c = expect_low; c <= expect_high; c++)
        if (c[15:0] == value) begin
          match_count++;
          full = c;
        end
      if (match_count > 0)
        ok = 1;
      if (match_count == 1 && !(expect_zero_ok && value == 16'h0000))
        captured_high[expect_counter_index] = int'(full[31:16]);
      else
        captured_high[expect_counter_index] = -1;
    end else if (node_address >= COUNTER_BASE && node_address < COUNTER_BASE + 8'(2 * COUNTERS) && !node_address[0])
      captured_high[int'(node_address) / 2 - int'(COUNTER_BASE) / 2] = -1;
    if (node_address < 8'h04 && config_unknown[int'(node_address)] && ok) begin
      config_unknown[int'(node_address)] = 0;
      config_value[int'(node_address)] = value;
    end
    ring_reads_checked++;
    if (trace)
      note($sformatf("ring read 0x%02h header at %0.1f ns value 0x%04h, %0.1f ns after the core left reset",
                     node_address, node_header_time, value, node_header_time - core_up_time));
    if (!ok) begin
      if (expect_counter)
        fail($sformatf("ring read 0x%02h (%s low half) with its header at %0.1f ns: expected a count from %0d to %0d, seen 0x%04h",
                       node_address, counter_name(expect_counter_index), node_header_time, expect_low, expect_high, value));
      else begin
        string allowed = "";
        foreach (expect_values[i])
          if (i == 0)
            allowed = $sformatf("0x%04h", expect_values[i]);
          else
            allowed = {allowed, $sformatf(" or 0x%04h", expect_values[i])};
        if (expect_zero_ok)
          allowed = {allowed, " or zero"};
        if (core_fall_time > 0)
          fail($sformatf("ring read 0x%02h with its header at %0.1f ns: expected %s, seen 0x%04h (last core reset: rst_n %0.1f to %0.1f ns, in effect %0.1f to %0.1f ns)",
                         node_address, node_header_time, allowed, value, core_fall_time, core_rise_time, core_down_time, core_up_time));
        else
          fail($sformatf("ring read 0x%02h with its header at %0.1f ns: expected %s, seen 0x%04h",
                         node_address, node_header_time, allowed, value));
      end
    end
  endtask

  task automatic check_ring_output();
    if (!expect_valid) begin
      if (ring_out_valid)
        fail($sformatf("ring word 0x%04h leaves where the bench expected an idle word", ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring word missing: expected 0x%04h one ring cycle after it arrived", expect_data));
      return;
    end
    if (expect_kind == WORD_READ) begin
      check_read_value(ring_out_data);
      ring_result[expect_packet] = ring_out_data;
      ring_done[expect_packet] = 1;
    end else begin
      if (ring_out_data != expect_data)
        fail($sformatf("ring %s word: expected 0x%04h, seen 0x%04h",
                       expect_kind == WORD_HEADER ? "header" : "data", expect_data, ring_out_data));
      if (expect_kind == WORD_DATA) begin
        ring_result[expect_packet] = ring_out_data;
        ring_done[expect_packet] = 1;
      end
    end
  endtask

  task automatic abort_ring_packets();
    foreach (ring_tx[i])
      if (ring_tx[i].packet >= 0 && !ring_done.exists(ring_tx[i].packet))
        ring_aborted[ring_tx[i].packet] = 1;
    if (ring_in_word.packet >= 0 && !ring_done.exists(ring_in_word.packet))
      ring_aborted[ring_in_word.packet] = 1;
    if (expect_packet >= 0 && !ring_done.exists(expect_packet))
      ring_aborted[expect_packet] = 1;
    ring_tx.delete();
  endtask

  always @(posedge ring_clk) begin
    bit in_reset;
    bit next_sync2;
    ring_word_t word;
    ring_edge++;
    in_reset = !ring_sync2;

    // Check what left the node since the last edge
    if (ring_checks_on) begin
      if (in_reset) begin
        if (ring_out_valid)
          fail("ring_out_valid is high during a ring reset");
      end else
        check_ring_output();
    end

    // The node samples ring_in now
    if (in_reset) begin
      node_expect_data = 0;
      node_request_edge = -100;
      expect_valid = 0;
      expect_kind = WORD_IDLE;
      if (ring_in_word.packet >= 0 && !ring_done.exists(ring_in_word.packet))
        ring_aborted[ring_in_word.packet] = 1;
    end else
      node_consume(ring_in_word);

    // Send the next word
    word.valid = 0;
    word.data = 16'(ring_rng.next());
    word.packet = -1;
    word.not_before = 0;
    if (!ring_rst_n)
      abort_ring_packets();
    else if (ring_tx.size() > 0 && ring_tx[0].not_before <= ring_edge)
      word = ring_tx.pop_front();
    ring_in_word = word;
    ring_in_valid <= word.valid;
    ring_in_data <= word.valid || word.packet >= 0 ? word.data : 16'(ring_rng.next());

    next_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
    if (ring_sync2 && !next_sync2)
      ring_checks_on = 1;
    ring_sync2 = next_sync2;
  end

  // Stimulus tasks

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic key_t new_key(int set, int shape, bit poison = 0);
    key_t key;
    do
      key = {35'(rng.next()), 5'(set)};
    while (memory.known(key));
    memory.define(key, shape, 32'(rng.next()), poison);
    return key;
  endfunction

  // Define a handle whose block holds one record for each unit listed, with its count of values, and then ends
  function automatic key_t record_key(int set, int units[$], int counts[$]);
    psc_block block = new();
    key_t key;
    int d = 0;
    do
      key = {35'(rng.next()), 5'(set)};
    while (memory.known(key));
    for (int i = 0; i < DWORDS; i++)
      block.dwords[i] = 32'(rng.next());
    foreach (units[i]) begin
      block.dwords[d] = header(units[i], rng.below(4096), counts[i], 11'(rng.next()));
      d += 1 + counts[i];
    end
    if (d < DWORDS)
      block.dwords[d] = header(rng.below(UNITS), rng.below(4096), 0, 11'(rng.next()));
    block.expand();
    memory.define_block(key, block);
    return key;
  endfunction

  function automatic key_t define_key(key_t key, int shape);
    if (!memory.known(key))
      memory.define(key, shape, 32'(rng.next()), 0);
    return key;
  endfunction

  function automatic bit [63:0] handle_for(key_t key);
    return handle_of(key, 16'(rng.next()));
  endfunction

  function automatic void push_request(int channel, key_t key, int gap = 0, bit change_memory = 0);
    request_t request;
    request.handle = handle_for(key);
    request.gap = gap;
    request.change_memory = change_memory;
    request_queue[channel].push(request);
  endfunction

  function automatic void push_bind(key_t key, int gap = 0);
    push_request(BIND, key, gap);
  endfunction

  function automatic void push_prefetch(key_t key, int gap = 0);
    push_request(PREFETCH, key, gap);
  endfunction

  function automatic void push_invalidate(key_t key, bit change_memory, int gap = 0);
    push_request(INVALIDATE, key, gap, change_memory);
  endfunction

  function automatic int fetches_of(key_t key);
    return ar_count.exists(key) ? ar_count[key] : 0;
  endfunction

  function automatic bit fetch_pending(key_t key);
    for (int id = 0; id < 4; id++)
      if (fetch_active[id] && fetch_key[id] == key)
        return 1;
    return 0;
  endfunction

  task automatic wait_accepted(int limit = 20000);
    int waited = 0;
    while (requests_waiting() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("requests not accepted after %0d cycles: %0d invalidates, %0d binds, %0d prefetches waiting",
                        limit, request_queue[INVALIDATE].size(), request_queue[BIND].size(), request_queue[PREFETCH].size()));
    end
  endtask

  // Wait until every request, fetch, write and credit is done and cmd_busy has fallen
  // Binds that write nothing are invisible here, so cmd_busy is timed from the last port activity
  task automatic wait_drained(int limit = 30000);
    int waited = 0;
    int lag = 0;
    wait_accepted(limit);
    while (!(bench_quiet() && !cmd_busy)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("traffic did not drain within %0d cycles: %s", limit, pending_summary()));
      if (bench_quiet() && cmd_busy && activity_cycle != cycle)
        lag++;
      else
        lag = 0;
      if (lag > busy_fall_worst)
        busy_fall_worst = lag;
      if (lag > BUSY_FALL_LIMIT) begin
        fail($sformatf("cmd_busy still high %0d cycles after the last port activity with nothing in flight", lag));
        break;
      end
    end
    open_binds.delete();
  endtask

  // When credits are the last work, cmd_busy falls within two cycles of the last one
  task automatic check_busy_after_credits(string what);
    clocks(2);
    if (busy_fall_cycle < last_credit_cycle)
      fail($sformatf("%s: cmd_busy was already low at the last credit (fell at cycle %0d, last credit at cycle %0d)", what, busy_fall_cycle, last_credit_cycle));
    else if (busy_fall_cycle - last_credit_cycle > 3)
      fail($sformatf("%s: cmd_busy fell %0d cycles after the design took the last credit, expected within 2",
                     what, busy_fall_cycle - last_credit_cycle - 1));
  endtask

  task automatic wait_fetch(key_t key, int reads_before, int limit, string what);
    int waited = 0;
    while (fetches_of(key) <= reads_before) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no AXI read of key 0x%010h within %0d cycles", what, key, limit));
        return;
      end
    end
  endtask

  task automatic wait_fetch_done(key_t key, int limit = 5000);
    int waited = 0;
    while (fetch_pending(key)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("the AXI read of key 0x%010h did not finish", key));
    end
  endtask

  // Requests at planned edges against a held last beat

  localparam longint EDGE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PLAN_GAP = 24;

  // Beats taken of a handle's outstanding fetch, or -1 when none is outstanding
  function automatic int beats_taken(key_t key);
    for (int id = 0; id < 4; id++)
      if (fetch_active[id] && fetch_key[id] == key)
        return fetch_next_beat[id];
    return -1;
  endfunction

  // Edge at which a request pushed now with this gap is accepted, while its ready stays high
  function automatic longint accept_edge(int gap);
    return cycle + 2 + longint'(gap);
  endfunction

  task automatic wait_edge(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic void check_accept(int channel, longint planned, string what);
    if (last_accept_cycle[channel] != planned)
      fail($sformatf("%s: %s accepted at cycle %0d, planned for %0d", what, channel_name(channel),
                     last_accept_cycle[channel], planned));
  endfunction

  // Fetch a handle and let every beat but the last through
  task automatic fetch_to_last_beat(key_t key, int channel, string what);
    int reads_before = fetches_of(key);
    int waited = 0;
    axi_last_edge[key] = EDGE_NEVER;
    push_request(channel, key);
    wait_fetch(key, reads_before, 200, what);
    while (beats_taken(key) != 15 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (beats_taken(key) != 15)
      fail($sformatf("%s: the fetch did not reach its last beat", what));
  endtask

  // Wait for the planned last beat and check that the design took it at that edge
  task automatic check_last_beat(key_t key, longint target, string what);
    wait_edge(target);
    if (!fill_cycle.exists(key) || fill_cycle[key] != target)
      fail($sformatf("%s: last beat taken at cycle %0d, planned for %0d", what,
                     fill_cycle.exists(key) ? fill_cycle[key] : -1, target));
  endtask

  task automatic set_axi_timing(int arready, int rvalid, int low, int high, bit interleave = 1);
    arready_percent = arready;
    rvalid_percent = rvalid;
    latency_min = low;
    latency_max = high;
    axi_interleave = interleave;
  endtask

  task automatic set_credit_delay(int low, int high);
    credit_delay_min = low;
    credit_delay_max = high;
  endtask

  task automatic warm(key_t keys[$]);
    foreach (keys[i])
      push_bind(keys[i]);
    wait_drained();
  endtask

  // Resets

  // Times not yet reached stand far in the future
  function automatic void assert_core_reset();
    rst_n = 0;
    core_fall_time = $realtime;
    core_down_time = 1.0e12;
    core_rise_time = 1.0e12;
    core_up_time = 1.0e12;
    core_resets++;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1;
    core_rise_time = $realtime;
  endfunction

  task automatic core_reset(int length);
    realtime phase;
    @(posedge clk);
    phase = period_ns * (0.2 + 0.6 * real'(rng.below(100)) / 100.0);
    #(phase);
    assert_core_reset();
    note($sformatf("core reset asserted for %0d cycles", length));
    repeat (length) @(posedge clk);
    phase = period_ns * (0.2 + 0.6 * real'(rng.below(100)) / 100.0);
    #(phase);
    release_core_reset();
    while (core_down)
      @(negedge clk);
  endtask

  task automatic ring_reset(int length, bit access_first_cycle);
    realtime phase;
    longint release_edge;
    @(posedge ring_clk);
    phase = RING_PERIOD_NS * (0.2 + 0.6 * real'(rng.below(100)) / 100.0);
    #(phase);
    ring_rst_n = 0;
    ring_resets++;
    note($sformatf("ring reset asserted for %0d ring cycles", length));
    repeat (length) @(posedge ring_clk);
    phase = RING_PERIOD_NS * (0.2 + 0.6 * real'(rng.below(100)) / 100.0);
    #(phase);
    ring_rst_n = 1;

    // A write still crossing may or may not have landed
    for (int r = 0; r < 4; r++)
      if (config_settle[r] > $realtime - real'(length + 4) * RING_PERIOD_NS)
        config_unknown[r] = 1;

    // The node is out of reset from the second edge after release, so it takes words from the third
    release_edge = ring_edge + 2;
    if (access_first_cycle)
      void'(ring_post(0, CONTROL, 16'h0000, 0, release_edge));
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Ring accesses

  function automatic int ring_post(bit write, bit [7:0] address, bit [15:0] data, bit [3:0] hop = 0,
                                   longint not_before = 0, int idle_after = 6);
    ring_word_t word;
    int packet = ring_packet_serial;
    ring_packet_serial++;
    word.packet = packet;
    word.not_before = not_before;
    word.valid = 1;
    word.data = {hop, write, 3'b000, address};
    ring_tx.push_back(word);
    word.not_before = 0;
    word.valid = 0;
    word.data = 16'h0000;
    repeat (3)
      ring_tx.push_back(word);
    word.valid = 1;
    word.data = write ? data : 16'(ring_rng.next());
    ring_tx.push_back(word);
    word.valid = 0;
    word.data = 16'h0000;
    repeat (idle_after)
      ring_tx.push_back(word);
    return packet;
  endfunction

  task automatic ring_wait(int packet, output bit [15:0] value, output bit aborted);
    int waited = 0;
    while (!ring_done.exists(packet) && !ring_aborted.exists(packet)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fatal($sformatf("ring packet %0d never came back", packet));
    end
    aborted = ring_aborted.exists(packet) && !ring_done.exists(packet);
    value = ring_done.exists(packet) ? ring_result[packet] : 16'h0000;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    bit aborted;
    ring_wait(ring_post(0, address, 16'h0000), value, aborted);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] value);
    bit [15:0] echo;
    bit aborted;
    ring_wait(ring_post(1, address, value), echo, aborted);
  endtask

  task automatic ring_idle();
    int waited = 0;
    while (ring_tx.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 50000)
        fatal("ring master queue did not empty");
    end
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
  endtask

  // Counters, read low half first so that the high half is captured
  task automatic read_counter(int index, output longint value);
    bit [15:0] low;
    bit [15:0] high;
    ring_read(COUNTER_BASE + 8'(2 * index), low);
    ring_read(COUNTER_BASE + 8'(2 * index + 1), high);
    value = longint'({high, low});
  endtask

  task automatic check_counter(int index, longint expected, longint tolerance = 0);
    longint value;
    read_counter(index, value);
    if (value > expected || value + tolerance < expected)
      fail($sformatf("counter %s: expected %0d%s, seen %0d", counter_name(index), expected,
                     tolerance > 0 ? $sformatf(" (less up to %0d)", tolerance) : "", value));
    else
      note($sformatf("counter %s = %0d", counter_name(index), value));
  endtask

  // Check every counter the bench can count exactly, when traffic has drained
  task automatic check_counters(longint hits, longint misses, longint stall_tolerance = 0);
    longint binds_seen;
    longint hits_seen;
    longint misses_seen;
    check_counter(BINDS, count_value[BINDS]);
    check_counter(PREFETCHES, count_value[PREFETCHES]);
    check_counter(INVALIDATES, count_value[INVALIDATES]);
    check_counter(STALLS, count_value[STALLS], stall_tolerance);
    check_counter(ERRORS, count_value[ERRORS]);
    read_counter(HITS, hits_seen);
    read_counter(MISSES, misses_seen);
    binds_seen = count_value[BINDS];
    if (hits >= 0 && hits_seen != hits)
      fail($sformatf("counter HITS: expected %0d, seen %0d", hits, hits_seen));
    if (misses >= 0 && misses_seen != misses)
      fail($sformatf("counter MISSES: expected %0d, seen %0d", misses, misses_seen));
    if (hits_seen + misses_seen != binds_seen)
      fail($sformatf("counters HITS %0d and MISSES %0d do not add up to the %0d binds", hits_seen, misses_seen, binds_seen));
    if (misses_seen < poisoned_binds)
      fail($sformatf("counter MISSES %0d is below the %0d binds of handles that always fetch with an error",
                     misses_seen, poisoned_binds));
    note($sformatf("counters HITS = %0d, MISSES = %0d", hits_seen, misses_seen));
  endtask

  // The first write leaves at the edge before the one at which the unit takes it
  task automatic measure_hit_latency(key_t key, output int latency);
    wait_drained();
    latency_measured = -1;
    latency_armed = 1;
    push_bind(key);
    wait_drained();
    latency = latency_measured - 1;
    if (latency_measured < 0)
      fail("hit latency probe saw no write");
    else if (latency != HIT_LATENCY)
      fail($sformatf("hit bind into an idle block: first unit write left %0d cycles after acceptance, expected %0d",
                     latency, HIT_LATENCY));
    else
      note($sformatf("hit latency: first unit write left %0d cycles after acceptance", latency));
  endtask

  // Back-to-back binds; returns cycles per bind over the accepted stream after the first few
  task automatic measure_rate(key_t keys[$], int count, int skip, output real rate);
    int first = bind_accept_cycles.size();
    for (int i = 0; i < count; i++)
      push_bind(keys[rng.below(keys.size())]);
    wait_accepted(count * 200);
    rate = real'(bind_accept_cycles[first + count - 1] - bind_accept_cycles[first + skip]) / real'(count - 1 - skip);
    wait_drained();
  endtask

  task automatic check_rate(string what, real rate);
    real limit = real'(BIND_CYCLES) + RATE_MARGIN;
    if (rate > limit)
      fail($sformatf("%s: %0.2f cycles per bind, expected at most %0d (margin %0.2f)", what, rate, BIND_CYCLES, RATE_MARGIN));
    else
      note($sformatf("%s: %0.2f cycles per bind, limit %0d plus a margin of %0.2f", what, rate, BIND_CYCLES, RATE_MARGIN));
  endtask

  // Random traffic over a pool of handles
  task automatic random_traffic(key_t keys[$], int count, int bind_percent, int prefetch_percent, int change_percent,
                                int gap_max, bit skip_poisoned_invalidates = 1);
    for (int i = 0; i < count; i++) begin
      key_t key = keys[rng.below(keys.size())];
      int pick = rng.below(100);
      int gap = rng.chance(50) ? 0 : rng.range(0, gap_max);
      if (pick < bind_percent)
        push_bind(key, gap);
      else if (pick < bind_percent + prefetch_percent)
        push_prefetch(key, gap);
      else if (!(skip_poisoned_invalidates && memory.is_poisoned(key)))
        push_invalidate(key, rng.chance(change_percent), gap);
      if (stop_traffic)
        break;
      if (requests_waiting() > 24)
        while (requests_waiting() > 8)
          @(negedge clk);
    end
  endtask

  function automatic void shuffle(ref key_t keys[$]);
    for (int i = keys.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      key_t held = keys[i];
      keys[i] = keys[j];
      keys[j] = held;
    end
  endfunction

  // Tests

  task automatic test_workload();
    key_t pool[$];
    int latency;
    real rate;
    realtime idle_start;
    longint warm_binds;
    longint warm_hits;
    longint warm_misses;

    // Warm the cache with three full blocks in every set
    for (int set = 0; set < 32; set++)
      for (int way = 0; way < 3; way++)
        pool.push_back(new_key(set, SHAPE_FULL));
    note($sformatf("warming %0d handles", pool.size()));
    warm(pool);
    warm_binds = count_value[BINDS];
    read_counter(HITS, warm_hits);
    read_counter(MISSES, warm_misses);
    note($sformatf("cold binds counted as %0d hits and %0d misses", warm_hits, warm_misses));

    // Hit latency into an idle block
    for (int i = 0; i < 4; i++) begin
      measure_hit_latency(pool[rng.below(pool.size())], latency);
    end

    // Sustained hits
    note("sustained hit binds start");
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    measure_rate(pool, 800, 32, rate);
    check_busy_after_credits("sustained hit binds");
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    check_rate("sustained hit binds", rate);

    // Idle window with clocks running
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    expect_idle = 1;
    clocks(2500);
    expect_idle = 0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    check_counters(warm_hits + count_value[BINDS] - warm_binds, warm_misses);

    // The measured rate must agree with the lane count
    if (rate < real'(BIND_CYCLES) - 0.5)
      fail($sformatf("%0.2f cycles per bind is faster than %0d lanes allow, so the design's LANES is not %0d",
                     rate, LANES, LANES));
    measure_turn_streams(rate);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // Edges from a bind's acceptance to a last beat that frees its fill's entry at the edge at which the bind joins that
  // entry: at the lookup of a bind that goes straight to it, and at the acceptance probe of a bind queued behind another
  localparam int LOOKUP_JOIN_BEAT = 2;
  localparam int PROBE_JOIN_BEAT = 3;

  // Edges from a last beat to an install's last bank write, with no lookup in the way
  localparam int INSTALL_WRITE_EDGES = 20;

  // Error fill that leaves its entry at the edge at which the next bind joins it at the lookup
  // One edge earlier the bind finds no entry and fetches again, so the fetch count marks the case.
  task automatic error_fill_at_lookup();
    longint accepted;
    int expected;
    string what;
    for (int offset = LOOKUP_JOIN_BEAT - 3; offset <= LOOKUP_JOIN_BEAT + 2; offset++) begin
      key_t key = new_key(12, SHAPE_FULL, 1);
      what = $sformatf("error fill %0d edges after the bind", offset);
      fetch_to_last_beat(key, PREFETCH, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[key] = accepted + offset;
      push_bind(key, PLAN_GAP);
      wait_accepted();
      check_accept(BIND, accepted, what);
      check_last_beat(key, accepted + offset, what);
      wait_drained();
      axi_last_edge.delete(key);
      expected = offset < LOOKUP_JOIN_BEAT ? 2 : 1;
      if (fetches_of(key) != expected)
        fail($sformatf("%s: %0d AXI reads of the handle, expected %0d", what, fetches_of(key), expected));
      else if (offset == LOOKUP_JOIN_BEAT)
        note($sformatf("%s: the entry retired as the bind joined it, one AXI read", what));
    end
  endtask

  // Error fill that leaves its entry at the edge at which a younger bind's probe links to it, then an invalidate and a
  // bind of the handle in one cycle
  // The linked bind must take the error then and there: one edge earlier its probe fetches again.
  task automatic error_fill_at_probe();
    longint accepted;
    int expected;
    string what;
    for (int offset = PROBE_JOIN_BEAT - 2; offset <= PROBE_JOIN_BEAT + 2; offset++) begin
      key_t key = new_key(13, SHAPE_FULL, 1);
      what = $sformatf("error fill %0d edges after a probing bind", offset);
      fetch_to_last_beat(key, BIND, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[key] = accepted + offset;
      push_bind(key, PLAN_GAP);
      wait_accepted();
      check_accept(BIND, accepted, what);
      check_last_beat(key, accepted + offset, what);
      push_invalidate(key, 0);
      push_bind(key);
      wait_drained();
      axi_last_edge.delete(key);
      expected = offset < PROBE_JOIN_BEAT ? 3 : 2;
      if (fetches_of(key) != expected)
        fail($sformatf("%s: %0d AXI reads of the handle, expected %0d", what, fetches_of(key), expected));
      else if (offset == PROBE_JOIN_BEAT)
        note($sformatf("%s: the entry retired as the probe linked to it, no AXI read for the linked bind", what));
    end
  endtask

  // Edges that the bind meeting the tag write loses to its second lookup, counted on the frozen RTL
  // Its entry retires one edge after the tag write, and the tags are then read and compared again.
  localparam int LOOKUP_AGAIN_EDGES = 3;

  // Install whose tag write lands at the edge at which a bind joins its entry, then a second bind of the handle
  // The tag write waits while the lookup reads the tags, so a bind that enters the lookup at the last bank write
  // compares while the tag is written, misses and hits on its second lookup. One edge later it hits at once.
  task automatic install_finish_at_lookup();
    longint accepted;
    longint hits_before;
    longint misses_before;
    longint hits;
    longint misses;
    int expected;
    int first_write;
    int first_expected;
    string what;
    for (int lag = INSTALL_WRITE_EDGES - 3; lag <= INSTALL_WRITE_EDGES + 1; lag++) begin
      key_t key = new_key(14, SHAPE_FULL);
      what = $sformatf("bind %0d edges after the last beat of a prefetch", lag);
      read_counter(HITS, hits_before);
      read_counter(MISSES, misses_before);
      fetch_to_last_beat(key, PREFETCH, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[key] = accepted - lag;
      latency_measured = -1;
      latency_armed = 1;
      push_bind(key, PLAN_GAP);
      wait_accepted();
      check_accept(BIND, accepted, what);
      check_last_beat(key, accepted - lag, what);
      push_bind(key);
      wait_drained();
      axi_last_edge.delete(key);
      first_write = latency_measured - 1;
      note($sformatf("%s: first unit write %0d edges after the acceptance", what, first_write));

      // Time the first write where the lookups are known: a hit, or a hit after one more lookup
      first_expected = -1;
      if (lag >= INSTALL_WRITE_EDGES)
        first_expected = HIT_LATENCY;
      else if (lag == INSTALL_WRITE_EDGES - 1)
        first_expected = HIT_LATENCY + LOOKUP_AGAIN_EDGES;
      if (latency_measured < 0)
        fail($sformatf("%s: no unit write seen", what));
      else if (first_expected >= 0 && first_write != first_expected)
        fail($sformatf("%s: first unit write %0d edges after the acceptance, expected %0d", what, first_write,
                       first_expected));

      read_counter(HITS, hits);
      read_counter(MISSES, misses);
      expected = lag < INSTALL_WRITE_EDGES ? 1 : 0;
      if (fetches_of(key) != 1)
        fail($sformatf("%s: %0d AXI reads of the handle, expected 1", what, fetches_of(key)));
      if (misses - misses_before != expected || hits - hits_before != 2 - expected)
        fail($sformatf("%s: counted %0d hits and %0d misses, expected %0d and %0d", what, hits - hits_before,
                       misses - misses_before, 2 - expected, expected));
      else if (lag == INSTALL_WRITE_EDGES - 1)
        note($sformatf("%s: the tag write met the bind's join, counted as a miss", what));
    end
  endtask

  function automatic void check_reads(key_t key, int expected, string what);
    if (fetches_of(key) != expected)
      fail($sformatf("%s: %0d AXI reads of key 0x%010h, expected %0d", what, fetches_of(key), key, expected));
  endfunction

  // Five binds of handles that all miss, accepted while every fill is held, then a prefetch
  // The oldest bind's lookup and the next two probes take three miss entries. No probe takes the last one, so the two
  // youngest binds start nothing and the prefetch is dropped. The fills then return youngest first, so the second and
  // third binds find their copies installed at their turn and hit, and the two youngest fetch at their own lookups.
  task automatic probes_with_entries_taken();
    key_t binds[$];
    key_t dropped;
    longint hits_before;
    longint misses_before;
    longint hits;
    longint misses;
    int held;
    string what = "five missing binds with every fill held";

    read_counter(HITS, hits_before);
    read_counter(MISSES, misses_before);
    for (int i = 0; i < 5; i++) begin
      binds.push_back(new_key(16 + i, SHAPE_FULL));
      axi_hold_key[binds[i]] = 1;
      push_bind(binds[i]);
    end
    wait_accepted();
    clocks(30);
    dropped = new_key(21, SHAPE_FULL);
    axi_hold_key[dropped] = 1;
    push_prefetch(dropped);
    wait_accepted();
    clocks(30);
    held = fetches_outstanding();
    note($sformatf("%s: %0d AXI reads outstanding after the binds and a prefetch", what, held));
    if (held != 3)
      fail($sformatf("%s: %0d AXI reads outstanding, expected 3", what, held));
    foreach (binds[i])
      check_reads(binds[i], i < 3 ? 1 : 0, $sformatf("%s, bind %0d before the fills", what, i));
    check_reads(dropped, 0, {what, ", prefetch"});

    // Return the fills youngest first
    for (int i = 2; i >= 0; i--) begin
      axi_hold_key.delete(binds[i]);
      wait_fetch_done(binds[i]);
      clocks(40);
    end
    foreach (binds[i])
      axi_hold_key.delete(binds[i]);
    axi_hold_key.delete(dropped);
    wait_drained();

    foreach (binds[i])
      check_reads(binds[i], 1, $sformatf("%s, bind %0d", what, i));
    check_reads(dropped, 0, {what, ", prefetch"});
    if (ar_cycle[binds[3]] <= fill_cycle[binds[0]] || ar_cycle[binds[4]] <= fill_cycle[binds[3]])
      fail($sformatf("%s: the two youngest binds fetched at cycles %0d and %0d, expected after the fills at %0d and %0d",
                     what, ar_cycle[binds[3]], ar_cycle[binds[4]], fill_cycle[binds[0]], fill_cycle[binds[3]]));
    read_counter(HITS, hits);
    read_counter(MISSES, misses);
    note($sformatf("%s: AXI reads of the binds' handles at cycles %0d %0d %0d %0d %0d, %0d of the prefetch's, %0d hits and %0d misses",
                   what, ar_cycle[binds[0]], ar_cycle[binds[1]], ar_cycle[binds[2]], ar_cycle[binds[3]],
                   ar_cycle[binds[4]], fetches_of(dropped), hits - hits_before, misses - misses_before));
    if (hits - hits_before != 2 || misses - misses_before != 3)
      fail($sformatf("%s: counted %0d hits and %0d misses, expected 2 and 3", what, hits - hits_before,
                     misses - misses_before));
  endtask

  // Every miss entry busy, the last one taken by the in-order lookup
  // A held miss and two prefetches take three entries, so the probes of the two binds behind the miss start nothing.
  // Once the miss's fill has retired its entry, one of a stream of prefetches takes it, and the lookup of the next bind
  // then takes the last free entry. A bind and the prefetches accepted while all four are busy start nothing.
  task automatic lookup_takes_last_entry();
    key_t waiting;
    key_t first;
    key_t second;
    key_t late;
    key_t prefetches[$];
    key_t stream[$];
    longint hits_before;
    longint misses_before;
    longint hits;
    longint misses;
    int held;
    int stream_reads;
    int stream_fetched;
    string what = "every miss entry busy";

    read_counter(HITS, hits_before);
    read_counter(MISSES, misses_before);
    waiting = new_key(22, SHAPE_FULL);
    axi_hold_key[waiting] = 1;
    push_bind(waiting);
    wait_fetch(waiting, 0, 100, what);
    for (int i = 0; i < 2; i++) begin
      prefetches.push_back(new_key(23 + i, SHAPE_FULL));
      axi_hold_key[prefetches[i]] = 1;
      push_prefetch(prefetches[i]);
    end
    first = new_key(25, SHAPE_FULL);
    second = new_key(26, SHAPE_FULL);
    axi_hold_key[first] = 1;
    axi_hold_key[second] = 1;
    wait_accepted();
    clocks(10);
    push_bind(first);
    push_bind(second);
    wait_accepted();
    clocks(30);
    held = fetches_outstanding();
    if (held != 3)
      fail($sformatf("%s: %0d AXI reads outstanding for a held miss and two prefetches, expected 3", what, held));
    check_reads(first, 0, {what, ", first bind behind the miss"});
    check_reads(second, 0, {what, ", second bind behind the miss"});

    // Let the miss's fill in while prefetches of fresh handles come one after another
    axi_hold_key.delete(waiting);
    wait_fetch_done(waiting);
    for (int i = 0; i < 24; i++) begin
      stream.push_back(new_key(i % 16, SHAPE_FULL));
      axi_hold_key[stream[i]] = 1;
      push_prefetch(stream[i]);
    end
    wait_accepted();
    late = new_key(27, SHAPE_FULL);
    axi_hold_key[late] = 1;
    push_bind(late);
    wait_accepted();
    clocks(30);
    held = fetches_outstanding();
    stream_reads = 0;
    stream_fetched = -1;
    foreach (stream[i])
      if (fetches_of(stream[i]) > 0) begin
        stream_reads += fetches_of(stream[i]);
        stream_fetched = i;
      end
    note($sformatf("%s: %0d AXI reads outstanding, %0d of them for the %0d prefetches after the miss's fill (prefetch %0d)",
                   what, held, stream_reads, stream.size(), stream_fetched));
    if (stream_fetched >= 0)
      note($sformatf("%s: AXI reads %0d cycles after the miss's last beat for the prefetch and %0d for the next bind",
                     what, ar_cycle[stream[stream_fetched]] - fill_cycle[waiting], ar_cycle[first] - fill_cycle[waiting]));
    if (held != 4)
      fail($sformatf("%s: %0d AXI reads outstanding, expected 4", what, held));
    if (stream_reads != 1)
      fail($sformatf("%s: %0d AXI reads for the prefetches after the miss's fill, expected 1", what, stream_reads));
    check_reads(first, 1, {what, ", first bind behind the miss"});
    check_reads(second, 0, {what, ", second bind behind the miss"});
    check_reads(late, 0, {what, ", bind accepted with every entry busy"});
    if (fetches_of(first) > 0 && ar_cycle[first] <= fill_cycle[waiting])
      fail($sformatf("%s: the first bind behind the miss fetched at cycle %0d, expected after the miss's fill at %0d",
                     what, ar_cycle[first], fill_cycle[waiting]));

    // Return the prefetch fills, then the first bind's
    foreach (prefetches[i])
      axi_hold_key.delete(prefetches[i]);
    foreach (stream[i])
      axi_hold_key.delete(stream[i]);
    clocks(100);
    axi_hold_key.delete(first);
    axi_hold_key.delete(second);
    axi_hold_key.delete(late);
    wait_drained();

    check_reads(waiting, 1, what);
    check_reads(first, 1, what);
    check_reads(second, 1, what);
    check_reads(late, 1, what);
    foreach (prefetches[i])
      check_reads(prefetches[i], 1, what);
    if (ar_cycle[second] <= fill_cycle[first] || ar_cycle[late] <= fill_cycle[second])
      fail($sformatf("%s: the binds behind the first fetched at cycles %0d and %0d, expected after the fills at %0d and %0d",
                     what, ar_cycle[second], ar_cycle[late], fill_cycle[first], fill_cycle[second]));
    read_counter(HITS, hits);
    read_counter(MISSES, misses);
    note($sformatf("%s: %0d hits and %0d misses", what, hits - hits_before, misses - misses_before));
    if (hits != hits_before || misses - misses_before != 4)
      fail($sformatf("%s: counted %0d hits and %0d misses, expected 0 and 4", what, hits - hits_before,
                     misses - misses_before));
  endtask

  task automatic test_miss();
    key_t pool[$];
    key_t quiet[$];
    key_t probe;
    int reads_before;
    bit [15:0] attr;

    for (int set = 0; set < 6; set++)
      for (int way = 0; way < 8; way++) begin
        int shape = rng.below(6);
        pool.push_back(new_key(set * 5 + 1, shape, way == 7 || (way == 3 && set < 2)));
      end
    set_axi_timing(60, 70, 2, 60);
    set_credit_delay(0, 3);

    note("random misses and prefetches with stalled and interleaved AXI reads");
    random_traffic(pool, 400, 60, 40, 0, 3);
    wait_drained();

    attr = {9'h0, 3'(rng.range(0, 7)), 4'(rng.range(0, 15))};
    ring_write(AXI_ATTR, attr);
    note($sformatf("AXI_ATTR set to 0x%04h", attr));
    random_traffic(pool, 150, 55, 45, 0, 3);
    wait_drained();

    // Prefetches with prefetch enable off fetch nothing
    note("prefetches with prefetch enable off");
    ring_write(CONTROL, 16'h0001);
    clocks(20);
    for (int i = 0; i < 12; i++) begin
      key_t key = new_key(rng.below(32), SHAPE_FULL);
      quiet.push_back(key);
      push_prefetch(key, rng.range(0, 2));
    end
    wait_accepted();
    clocks(200);
    foreach (quiet[i])
      if (fetches_of(quiet[i]) != 0)
        fail($sformatf("prefetch accepted with prefetch enable off was fetched (key 0x%010h)", quiet[i]));
    ring_write(CONTROL, 16'h0003);
    clocks(20);

    // With entries free, a prefetch of an uncached handle is fetched, and a bind of it then hits
    note("prefetch on an idle block, then a bind of it");
    set_axi_timing(100, 100, 4, 10);
    probe = quiet[0];
    push_prefetch(probe);
    wait_fetch(probe, 0, 100, "prefetch on an idle block");
    wait_drained();
    reads_before = fetches_of(probe);
    push_bind(probe);
    wait_drained();
    if (fetches_of(probe) != reads_before)
      fail("bind of a prefetched handle fetched it again");

    // Entries that leave at the edge at which a bind joins them
    note("fills that end at the edge of a bind's join");
    set_axi_timing(100, 100, 2, 4);
    error_fill_at_lookup();
    error_fill_at_probe();
    install_finish_at_lookup();

    // Miss entries all taken
    note("misses and prefetches with every miss entry taken");
    probes_with_entries_taken();
    lookup_takes_last_entry();

    check_counters(-1, -1);
  endtask

  // Count the fetches of one handle in flight
  function automatic int fetches_in_flight(key_t key);
    int total = 0;
    for (int id = 0; id < 4; id++)
      total += fetch_active[id] && fetch_key[id] == key;
    return total;
  endfunction

  // Hold an older miss so that the in-order lookup waits
  task automatic hold_lookup(int set, output key_t older);
    older = new_key(set, SHAPE_SHORT);
    axi_hold_key[older] = 1;
    push_bind(older);
    wait_fetch(older, 0, 200, "older miss");
  endtask

  // Bind and note the serial the reference gives it
  task automatic bind_now(key_t key, output int serial);
    serial = reference.serial;
    push_bind(key);
    wait_accepted();
  endtask

  // Release a handle's read data once two of its fetches overlap, or after 300 cycles
  task automatic release_overlapping(key_t key, string what);
    int waited = 0;
    while (fetches_in_flight(key) < 2 && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    note($sformatf("%s: fetches of the handle outstanding together when its read data was released: %0d",
                   what, fetches_in_flight(key)));
    axi_hold_key.delete(key);
  endtask

  // List the version each bind read
  function automatic string versions_of(int serials[$]);
    string text = "";
    foreach (serials[i])
      text = {text, $sformatf(" %0d", reference.version_read(serials[i]))};
    return text;
  endfunction

  // Case A: an older bind's copy replaced and fetched again by a younger bind across an invalidate.
  // A negative younger_delay accepts the younger bind while the older miss still holds the lookup,
  // any other value that many cycles after the older miss's fill has returned.
  task automatic overlap_replaced(int set, int invalidate_gap, bit younger_bind, int younger_delay = -1, int later_binds = 2);
    key_t handle;
    key_t older;
    key_t spare;
    int older_serial;
    int younger_serial;
    int after_serials[$];
    int serial;
    int reads_before;
    int reads_ahead;
    string what;
    string outcome;

    what = $sformatf("case A, set %0d", set);
    if (!younger_bind)
      what = {what, ", no younger bind"};
    else if (younger_delay >= 0)
      what = {what, $sformatf(", younger bind %0d cycles after the older miss's fill", younger_delay)};
    what = {what, $sformatf(", invalidate gap %0d", invalidate_gap)};

    // Cache the handle, then three others so that it is least recently used
    handle = new_key(set, SHAPE_FULL);
    push_bind(handle);
    wait_drained();
    for (int i = 0; i < 3; i++) begin
      push_bind(new_key(set, SHAPE_FULL));
      wait_drained();
    end

    // Bind it while an older miss holds the lookup, and let its probe find the copy
    hold_lookup(set ^ 16, older);
    reads_before = fetches_of(handle);
    bind_now(handle, older_serial);
    clocks(20);

    // Replace its copy with prefetch fills before its turn
    for (int i = 0; i < 4; i++) begin
      spare = new_key(set, SHAPE_SHORT);
      push_prefetch(spare);
      wait_fetch(spare, 0, 200, "prefetch into the handle's set");
      wait_fetch_done(spare);
      clocks(40);
    end

    // A younger bind of the uncached handle starts a fetch at its probe, or joins the older bind's
    axi_hold_key[handle] = 1;
    if (younger_bind) begin
      if (younger_delay >= 0) begin
        axi_hold_key.delete(older);
        wait_fetch_done(older);
        clocks(younger_delay);
      end
      bind_now(handle, younger_serial);
      for (int i = 0; i < 60 && fetches_of(handle) == reads_before; i++)
        @(negedge clk);
      reads_ahead = fetches_of(handle) - reads_before;
      outcome = reads_ahead > 0 ? "yes" : "no";
      note($sformatf("%s: copy replaced before the older bind's turn: %s, fetches before the invalidate: %0d",
                     what, outcome, reads_ahead));
    end

    // New memory with the invalidate, then binds that must see it
    push_invalidate(handle, 1, invalidate_gap);
    wait_accepted();
    for (int i = 0; i < later_binds; i++) begin
      bind_now(handle, serial);
      after_serials.push_back(serial);
    end
    clocks(100);
    if (!younger_bind && fetches_of(handle) != reads_before)
      fail($sformatf("%s: the handle was fetched while its invalidate waited for an older bind that had not had its turn, so a bind held by the invalidate fetched it",
                     what));

    // Let the older miss go, and the fills of the handle overlap
    axi_hold_key.delete(older);
    release_overlapping(handle, what);
    wait_drained();
    if (!younger_bind) begin
      outcome = fetches_of(handle) - reads_before > 1 ? "yes, it fetched at its turn" : "no, it hit";
      note($sformatf("%s: copy replaced before the older bind's turn: %s", what, outcome));
    end
    outcome = younger_bind ? $sformatf(", the younger bind %0d", reference.version_read(younger_serial)) : "";
    note($sformatf("%s: versions read by the older bind %0d%s, the binds after the invalidate%s",
                   what, reference.version_read(older_serial), outcome, versions_of(after_serials)));
  endtask

  // Case B: bind and prefetch of an uncached handle in one cycle, then binds across an invalidate
  task automatic overlap_same_cycle(int set, int invalidate_gap, bit hold_older);
    key_t handle;
    key_t older;
    int serials[$];
    int serial;
    string what;

    what = $sformatf("case B, set %0d, invalidate gap %0d", set, invalidate_gap);
    if (hold_older)
      what = {what, ", lookup held by an older miss"};
    handle = new_key(set, SHAPE_FULL);
    if (hold_older)
      hold_lookup(set ^ 16, older);
    axi_hold_key[handle] = 1;
    serials.push_back(reference.serial);
    push_bind(handle);
    push_prefetch(handle);
    wait_accepted();
    if (last_accept_cycle[BIND] != last_accept_cycle[PREFETCH])
      fail($sformatf("%s: bind and prefetch were not accepted in one cycle (cycles %0d and %0d)",
                     what, last_accept_cycle[BIND], last_accept_cycle[PREFETCH]));

    // The first fetch reads the old memory
    wait_fetch(handle, 0, 100, what);
    bind_now(handle, serial);
    serials.push_back(serial);
    push_invalidate(handle, 1, invalidate_gap);
    wait_accepted();
    for (int i = 0; i < 2; i++) begin
      bind_now(handle, serial);
      serials.push_back(serial);
    end
    clocks(40);
    if (hold_older)
      axi_hold_key.delete(older);
    release_overlapping(handle, what);
    wait_drained();
    note($sformatf("%s: fetches of the handle %0d, versions read by the two binds before the invalidate and the two after:%s",
                   what, fetches_of(handle), versions_of(serials)));
  endtask

  // Invalidate in every cycle around the end of an older hit bind's reading
  task automatic invalidate_at_bind_end();
    key_t key;
    int waited;

    key = new_key(9, SHAPE_FULL);
    push_bind(key);
    wait_drained();
    for (int gap = 0; gap < 30; gap++) begin
      push_bind(key);
      push_invalidate(key, gap % 2, gap);
      wait_accepted();
      push_bind(key);
      wait_accepted();
      waited = 0;
      while (reference.pending_writes() > 0 && waited < 1500) begin
        @(negedge clk);
        waited++;
      end
      if (reference.pending_writes() > 0)
        fatal($sformatf("invalidate accepted %0d cycles after an older hit bind of its handle: the bind accepted after it has not completed within 1500 cycles, so the invalidate never took effect",
                        gap));
      wait_drained();
    end
    note("invalidates around the end of a bind's reading done");
  endtask

  // Marked fill that leaves its entry at the edge at which an older bind joins it, stepped across the fill's arrival
  // An invalidate one edge behind the bind marks the fetch as the bind compares, so the entry leaves at the join, by a
  // discard or by a stopped install. The bind then looks up again, and its fetch goes out three edges later than a
  // plain miss's would. A fill two edges later sees the bind's link and is installed for it.
  task automatic marked_fill_at_lookup();
    key_t plain;
    longint accepted;
    int miss_delay;
    int offsets[5] = '{-2, 0, 1, 2, 3};
    int expected_delay[5] = '{3, 3, 3, 4, 0};
    string what;

    // Time a plain miss
    plain = new_key(27, SHAPE_FULL);
    accepted = accept_edge(2);
    push_bind(plain, 2);
    wait_drained();
    check_accept(BIND, accepted, "plain miss");
    miss_delay = int'(ar_cycle[plain] - accepted);
    note($sformatf("plain miss: AXI read %0d cycles after the bind", miss_delay));

    foreach (offsets[i]) begin
      key_t key = new_key(27, SHAPE_FULL);
      what = $sformatf("marked fill %0d edges after the bind", offsets[i]);
      fetch_to_last_beat(key, PREFETCH, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[key] = accepted + offsets[i];
      push_bind(key, PLAN_GAP);
      push_invalidate(key, 1, PLAN_GAP + 1);
      wait_accepted();
      check_accept(BIND, accepted, what);
      check_accept(INVALIDATE, accepted + 1, what);
      check_last_beat(key, accepted + offsets[i], what);
      wait_drained();
      axi_last_edge.delete(key);
      if (expected_delay[i] == 0) begin
        if (fetches_of(key) != 1)
          fail($sformatf("%s: %0d AXI reads of the handle, expected the marked fill installed for the older bind",
                         what, fetches_of(key)));
      end else if (fetches_of(key) != 2)
        fail($sformatf("%s: %0d AXI reads of the handle, expected 2", what, fetches_of(key)));
      else if (ar_cycle[key] - accepted != longint'(miss_delay + expected_delay[i]))
        fail($sformatf("%s: second AXI read %0d cycles after the bind, expected %0d", what, ar_cycle[key] - accepted,
                       miss_delay + expected_delay[i]));
      else if (expected_delay[i] == 3)
        note($sformatf("%s: the entry left as the bind joined it, AXI read again %0d cycles after the bind", what,
                       ar_cycle[key] - accepted));
    end
  endtask

  // Fill four fresh handles into a set and check that they stay
  task automatic fill_set(int set, ref key_t ways[$]);
    int reads_before[4];
    ways.delete();
    for (int i = 0; i < 4; i++)
      ways.push_back(new_key(set, SHAPE_SHORT));
    warm(ways);
    foreach (ways[i])
      reads_before[i] = fetches_of(ways[i]);
    warm(ways);
    foreach (ways[i])
      if (fetches_of(ways[i]) != reads_before[i])
        fail($sformatf("set %0d does not hold four fresh handles", set));
  endtask

  // Count the handles of a set that must be fetched again
  task automatic count_evicted(key_t ways[$], output int evicted);
    int reads_before[4];
    foreach (ways[i])
      reads_before[i] = fetches_of(ways[i]);
    warm(ways);
    evicted = 0;
    foreach (ways[i])
      evicted += fetches_of(ways[i]) != reads_before[i];
  endtask

  // Invalidate stepped one edge at a time across the install of a prefetch fill into a full set, then a bind
  // An install takes its victim at its first edge, so from there on a handle of the set is lost, whether the mark
  // stops the install or the invalidate removes the finished copy. The bind must miss and read the new memory.
  localparam int INSTALL_START_EDGES = 3;
  localparam int INSTALL_TAG_EDGES = 21;

  task automatic invalidate_during_install();
    key_t ways[$];
    longint accepted;
    int evicted;
    bit begun;
    int stopped;
    string what;
    stopped = 0;
    for (int lag = INSTALL_START_EDGES - 3; lag <= INSTALL_TAG_EDGES + 1; lag++) begin
      key_t key;
      int set = 28 + lag % 4;
      what = $sformatf("invalidate %0d edges after the last beat", lag);
      fill_set(set, ways);
      key = new_key(set, SHAPE_FULL);
      fetch_to_last_beat(key, PREFETCH, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[key] = accepted - lag;
      push_invalidate(key, 1, PLAN_GAP);
      wait_accepted();
      check_accept(INVALIDATE, accepted, what);
      check_last_beat(key, accepted - lag, what);
      wait_drained();
      axi_last_edge.delete(key);

      // The mark lands one edge after the acceptance
      count_evicted(ways, evicted);
      begun = lag + 1 >= INSTALL_START_EDGES;
      if ((evicted > 0) != begun)
        fail($sformatf("%s: %0d handles of the full set lost, expected %s", what, evicted, begun ? "some" : "none"));
      stopped += begun && lag + 1 < INSTALL_TAG_EDGES;

      push_bind(key);
      wait_drained();
      if (fetches_of(key) != 2)
        fail($sformatf("%s: %0d AXI reads of the handle, expected 2", what, fetches_of(key)));
    end
    note($sformatf("marks landed at each of the %0d edges from an install's first to its tag write", stopped));
  endtask

  task automatic test_invalidate();
    key_t pool[$];
    key_t key;
    int reads_before;

    set_axi_timing(80, 80, 2, 30);
    set_credit_delay(0, 2);

    // Invalidate and bind of one handle in one cycle: the bind misses and sees new memory
    key = new_key(3, SHAPE_FULL);
    push_bind(key);
    wait_drained();
    reads_before = fetches_of(key);
    push_invalidate(key, 1);
    push_bind(key);
    wait_drained();
    if (last_accept_cycle[INVALIDATE] != last_accept_cycle[BIND])
      fail($sformatf("invalidate and bind were not accepted in one cycle (cycles %0d and %0d)",
                     last_accept_cycle[INVALIDATE], last_accept_cycle[BIND]));
    if (fetches_of(key) != reads_before + 1)
      fail($sformatf("bind accepted with an invalidate of its handle did not miss: %0d AXI reads, expected %0d",
                     fetches_of(key) - reads_before, 1));
    note("same-cycle invalidate and bind done");

    // Invalidate while the fetch of an older bind is in flight
    key = new_key(4, SHAPE_LENGTHS);
    axi_hold_key[key] = 1;
    push_bind(key);
    wait_fetch(key, 0, 200, "bind miss");
    push_invalidate(key, 1);
    wait_accepted();
    clocks(30);
    axi_hold_key.delete(key);
    wait_drained();
    reads_before = fetches_of(key);
    push_bind(key);
    wait_drained();
    if (fetches_of(key) != reads_before + 1)
      fail("bind after an invalidate that was held behind an older bind did not miss");
    note("invalidate during a bind's fetch done");

    // Invalidate while a prefetch fetch is in flight: the fill is discarded
    key = new_key(4, SHAPE_FULL);
    axi_hold_key[key] = 1;
    push_prefetch(key);
    wait_fetch(key, 0, 200, "prefetch");
    push_invalidate(key, 1);
    wait_accepted();
    clocks(10);
    axi_hold_key.delete(key);
    wait_drained();
    reads_before = fetches_of(key);
    push_bind(key);
    wait_drained();
    if (fetches_of(key) != reads_before + 1)
      fail("a prefetch fill marked by an invalidate was installed");
    note("invalidate during a prefetch fetch done");

    // Bind, then invalidate with new memory one cycle later
    push_bind(key);
    push_invalidate(key, 1, 1);
    push_bind(key, 2);
    wait_drained();

    invalidate_at_bind_end();

    // Two fetches of one handle across an invalidate with new memory
    set_axi_timing(100, 100, 2, 10);
    overlap_replaced(11, 0, 1);
    overlap_replaced(13, 3, 1);

    // Fill the scoreboard with held binds, so that over three rounds one lands in every entry
    overlap_replaced(15, 1, 0, -1, 6);
    overlap_replaced(21, 0, 0, -1, 6);
    overlap_replaced(25, 2, 0, -1, 6);
    for (int delay = 0; delay < 48; delay += 4)
      overlap_replaced(11 + 2 * (delay % 3), delay % 3, 1, delay);
    overlap_same_cycle(17, 0, 0);
    overlap_same_cycle(19, 2, 1);
    overlap_same_cycle(23, 0, 1);

    // Marks that meet a bind's join and an install in progress
    note("marked fills at the edge of a bind's join, and marks during an install");
    set_axi_timing(100, 100, 2, 4);
    marked_fill_at_lookup();
    invalidate_during_install();
    set_axi_timing(80, 80, 2, 30);

    // Random traffic with invalidates and memory changes
    for (int set = 0; set < 3; set++)
      for (int way = 0; way < 8; way++)
        pool.push_back(new_key(set * 7 + 2, rng.below(5), way == 5));
    note("random binds, prefetches and invalidates with memory changes");
    random_traffic(pool, 550, 45, 20, 50, 4);
    wait_drained();
    check_counters(-1, -1);
  endtask

  task automatic test_resources();
    key_t keys[$];
    key_t set_keys[$];
    key_t lone;
    longint binds_before;
    longint invalidates_before;
    int held;

    set_axi_timing(100, 100, 2, 12);

    // Eight binds in flight hold cmd_bind_ready low
    axi_hold_all = 1;
    for (int i = 0; i < 10; i++)
      keys.push_back(new_key(i, SHAPE_SHORT));
    binds_before = count_value[BINDS];
    foreach (keys[i])
      push_bind(keys[i]);
    clocks(120);
    if (count_value[BINDS] - binds_before != 8)
      fail($sformatf("with every fetch held, %0d binds were accepted, expected 8", count_value[BINDS] - binds_before));
    if (cmd_bind_ready)
      fail("cmd_bind_ready is high with eight binds in flight");
    note($sformatf("%0d AXI reads outstanding for eight missing binds", fetches_outstanding()));
    axi_hold_all = 0;
    wait_drained();
    note("full scoreboard done");

    // Two invalidates held hold cmd_inv_ready low
    lone = new_key(9, SHAPE_FULL);
    axi_hold_all = 1;
    push_bind(lone);
    wait_fetch(lone, 0, 100, "bind miss");
    invalidates_before = count_value[INVALIDATES];
    for (int i = 0; i < 3; i++)
      push_invalidate(lone, 0);
    clocks(60);
    if (count_value[INVALIDATES] - invalidates_before != 2)
      fail($sformatf("%0d invalidates accepted behind a waiting bind, expected 2", count_value[INVALIDATES] - invalidates_before));
    if (cmd_inv_ready)
      fail("cmd_inv_ready is high with two invalidates held");
    axi_hold_all = 0;
    wait_drained();
    note("two held invalidates done");

    // Prefetches leave the last miss entry free for a bind
    axi_hold_all = 1;
    keys.delete();
    for (int i = 0; i < 5; i++) begin
      keys.push_back(new_key(12 + i, SHAPE_FULL));
      push_prefetch(keys[i]);
    end
    clocks(80);
    held = fetches_outstanding();
    note($sformatf("%0d of 5 prefetches fetched with every fill held", held));
    lone = new_key(20, SHAPE_FULL);
    push_bind(lone);
    wait_fetch(lone, 0, 100, "bind miss with prefetches holding miss entries");
    axi_hold_all = 0;
    wait_drained();

    // Prefetches into a set whose ways the next binds will hit
    set_keys.delete();
    for (int way = 0; way < 4; way++)
      set_keys.push_back(new_key(24, SHAPE_FULL));
    warm(set_keys);
    axi_hold_all = 1;
    for (int i = 0; i < 4; i++)
      push_prefetch(new_key(24, SHAPE_FULL));
    clocks(20);
    lone = new_key(25, SHAPE_FULL);
    push_bind(lone);
    foreach (set_keys[i])
      push_bind(set_keys[i]);
    wait_fetch(lone, 0, 200, "bind miss behind prefetches into a held set");
    clocks(40);
    axi_hold_all = 0;
    wait_drained();
    note("prefetch entry limit done");

    // Slow credits and credit limits changed over the ring
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(new_key(i * 4, SHAPE_FULL));
    warm(keys);
    set_credit_delay(20, 90);
    ring_write(CREDIT_LOW, {4'(rng.range(1, 15)), 4'(rng.range(1, 15)), 4'd1, 4'd2});
    ring_write(CREDIT_HIGH, {4'd0, 4'(rng.range(1, 15)), 4'd3, 4'd15});
    note($sformatf("credit limits 0x%04h%04h, unit 7 stopped", config_value[3], config_value[2]));
    for (int i = 0; i < 24; i++)
      push_bind(keys[rng.below(keys.size())], rng.range(0, 8));
    clocks(3000);
    if (reference.pending_on(7) == 0)
      fail("unit 7 has no writes waiting, so its zero credit limit was not exercised");
    ring_write(CREDIT_HIGH, {4'd2, config_value[3][11:0]});
    wait_drained(60000);
    ring_write(CREDIT_LOW, 16'h4444);
    ring_write(CREDIT_HIGH, 16'h4444);
    note("credit starvation done");

    // Credits held until the buses go quiet, over many idle periods
    set_credit_delay(0, 0);
    credit_late = 1;
    late_quiet = 40;
    for (int period = 0; period < 12; period++) begin
      push_bind(keys[rng.below(keys.size())]);
      wait_drained(20000);
      check_busy_after_credits("late credits");
      clocks(rng.range(5, 30));
    end
    credit_late = 0;
    note("late credits done");

    check_counters(-1, -1);
  endtask

  task automatic start_traffic(key_t keys[$], int count, int bind_percent, int prefetch_percent);
    traffic_running++;
    fork
      begin
        random_traffic(keys, count, bind_percent, prefetch_percent, 50, 6);
        traffic_running--;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (traffic_running > 0)
      @(negedge clk);
  endtask

  task automatic test_reset();
    key_t pool[$];
    key_t key;
    key_t waiting;
    int reads_before;
    bit [15:0] value;
    bit aborted;
    int packet;

    set_axi_timing(80, 80, 2, 40);
    set_credit_delay(0, 4);
    for (int set = 0; set < 4; set++)
      for (int way = 0; way < 5; way++)
        pool.push_back(new_key(set * 8 + 5, rng.below(5), way == 4 && set < 2));

    // Core reset in mid-traffic, with non-default registers, ring reads and requests waiting on every channel
    ring_write(AXI_ATTR, 16'h005A);
    ring_write(CREDIT_LOW, 16'h2345);
    ring_write(CREDIT_HIGH, 16'h5432);
    for (int episode = 0; episode < 3; episode++) begin
      // Stop new requests but leave work in flight
      stop_traffic = 0;
      start_traffic(pool, 400, 55, 30);
      clocks(rng.range(150, 500));
      stop_traffic = 1;
      wait_traffic();
      wait_accepted();

      // Ring reads, and requests on every channel that wait across the reset
      for (int i = 0; i < 30; i++)
        void'(ring_post(0, 8'(rng.chance(50) ? rng.range(0, 3) : 16 + rng.below(14)), 16'h0000));
      for (int i = 0; i < 4; i++) begin
        push_invalidate(pool[rng.below(pool.size())], 0);
        push_bind(pool[rng.below(pool.size())]);
        push_prefetch(pool[rng.below(pool.size())]);
      end
      core_reset(rng.range(5, 10));

      // Traffic after the reset, then registers at their defaults
      stop_traffic = 0;
      random_traffic(pool, 60, 55, 30, 50, 6);
      ring_idle();
      for (int r = 0; r < 4; r++) begin
        ring_read(8'(r), value);
        if (value != config_default(r))
          fail($sformatf("register 0x%02h after a core reset: expected default 0x%04h, seen 0x%04h", r, config_default(r), value));
      end
      wait_drained();
      if (first_bind_edges != 2)
        fail($sformatf("bind waiting through a core reset was accepted %0d edges after the core left reset, expected 2",
                       first_bind_edges));
      if (fetches_of(first_bind_key) <= first_bind_fetches)
        fail("first bind accepted after a core reset did not miss");
      check_counters(-1, -1);
      ring_write(AXI_ATTR, 16'h0047);
      ring_write(CREDIT_LOW, 16'h3F21);
    end
    note("core resets in mid-traffic done");

    // Core reset while an invalidate is held, then a bind of that handle must miss
    key = new_key(17, SHAPE_FULL);
    waiting = new_key(18, SHAPE_FULL);
    push_bind(key);
    wait_drained();
    axi_hold_key[waiting] = 1;
    push_bind(waiting);
    wait_fetch(waiting, 0, 100, "bind miss");
    push_bind(key);
    push_invalidate(key, 0);
    wait_accepted();
    clocks(10);
    core_reset(6);
    axi_hold_key.delete(waiting);
    reads_before = fetches_of(key);
    push_bind(key);
    wait_drained();
    if (fetches_of(key) != reads_before + 1)
      fail("bind after a core reset that dropped a held invalidate did not miss");
    note("core reset with a held invalidate done");

    // Ring reset alone while the core runs, during a write and during a read
    start_traffic(pool, 300, 55, 30);
    clocks(100);
    packet = ring_post(1, CREDIT_HIGH, 16'h3535);
    while (!(ring_in_word.packet == packet && ring_in_word.valid && ring_tx.size() < 7))
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset(rng.range(4, 7), 1);
    ring_wait(packet, value, aborted);
    clocks(200);
    packet = ring_post(0, AXI_ATTR, 16'h0000);
    while (!(ring_in_word.packet == packet && ring_in_word.valid))
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    ring_reset(rng.range(4, 7), 1);
    ring_wait(packet, value, aborted);
    for (int r = 0; r < 4; r++)
      ring_read(8'(r), value);
    wait_traffic();
    wait_drained();
    ring_idle();
    note("ring resets done");

    check_counters(-1, -1);
  endtask

  task automatic test_ring();
    bit [7:0] unknown_addresses[8] = '{8'h04, 8'h0F, 8'h1E, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    bit [15:0] value;
    bit [7:0] address;
    key_t pool[$];
    key_t key;
    longint target;
    int packet;
    realtime header_time;

    // Defaults, then unknown addresses
    for (int r = 0; r < 4; r++) begin
      ring_read(8'(r), value);
      if (value != config_default(r))
        fail($sformatf("register 0x%02h: expected default 0x%04h, seen 0x%04h", r, config_default(r), value));
    end
    for (int i = 0; i < 2 * COUNTERS; i++)
      ring_read(COUNTER_BASE + 8'(i), value);
    foreach (unknown_addresses[i])
      void'(ring_post(0, unknown_addresses[i], 16'h0000));
    for (int i = 0; i < 8; i++)
      void'(ring_post(0, 8'(rng.range(32, 255)), 16'h0000));
    ring_idle();
    note("defaults and unknown addresses read");

    // Writes and read-back at the minimum gap
    for (int round = 0; round < 6; round++) begin
      void'(ring_post(1, AXI_ATTR, 16'(rng.below(128))));
      void'(ring_post(1, CREDIT_LOW, 16'(rng.next())));
      void'(ring_post(1, CREDIT_HIGH, 16'(rng.next())));
      void'(ring_post(1, CONTROL, 16'(rng.below(4))));
      for (int r = 0; r < 4; r++)
        void'(ring_post(0, 8'(r), 16'h0000));
    end
    ring_idle();

    // Send a write and a read right behind writes, which the node takes without effect
    note("accesses right behind a write");
    ring_write(AXI_ATTR, 16'h0011);
    ring_write(CREDIT_HIGH, 16'h1357);
    void'(ring_post(1, CREDIT_LOW, 16'h2468, 0, 0, 0));
    void'(ring_post(1, AXI_ATTR, 16'h0066));
    void'(ring_post(1, CREDIT_HIGH, 16'h5555, 0, 0, 0));
    void'(ring_post(0, CREDIT_HIGH, 16'h0000, 0, 0, 1));
    void'(ring_post(1, CREDIT_LOW, 16'h7777));
    ring_idle();

    // Read them back at the normal gap
    for (int r = 1; r < 4; r++)
      ring_read(8'(r), value);
    if (config_value[1] != 16'h0011 || config_value[2] != 16'h7777 || config_value[3] != 16'h5555)
      fail($sformatf("bench register model after the accesses behind a write: AXI_ATTR 0x%04h, CREDIT_LOW 0x%04h, CREDIT_HIGH 0x%04h",
                     config_value[1], config_value[2], config_value[3]));

    // Writes to unknown addresses and counters are ignored
    for (int i = 0; i < 12; i++) begin
      address = rng.chance(50) ? 8'(rng.range(4, 255)) : COUNTER_BASE + 8'(rng.below(2 * COUNTERS));
      void'(ring_post(1, address, 16'(rng.next())));
      void'(ring_post(0, address, 16'h0000));
    end
    for (int r = 0; r < 4; r++)
      void'(ring_post(0, 8'(r), 16'h0000));
    ring_idle();

    // Packets for other nodes pass with their hop count decremented
    for (int i = 0; i < 16; i++) begin
      address = 8'(rng.below(4));
      void'(ring_post(rng.chance(50), address, 16'(rng.next()), 4'(rng.range(1, 15))));
      void'(ring_post(0, address, 16'h0000));
    end
    ring_idle();
    note($sformatf("%0d ring reads checked", ring_reads_checked));

    // Counters with traffic
    ring_write(CONTROL, 16'h0003);
    ring_write(CREDIT_LOW, 16'h4444);
    ring_write(CREDIT_HIGH, 16'h4444);
    for (int i = 0; i < 12; i++)
      pool.push_back(new_key(rng.below(32), rng.below(5), i == 0));
    set_axi_timing(80, 80, 2, 20);
    start_traffic(pool, 120, 50, 30);
    for (int i = 0; i < 40; i++)
      void'(ring_post(0, COUNTER_BASE + 8'(rng.below(2 * COUNTERS)), 16'h0000));
    wait_traffic();
    wait_drained();
    ring_idle();
    check_counters(-1, -1);

    // Core reset with ring reads running
    for (int i = 0; i < 20; i++)
      void'(ring_post(0, rng.chance(50) ? 8'(rng.below(4)) : COUNTER_BASE + 8'(rng.below(2 * COUNTERS)), 16'h0000));
    clocks(rng.range(20, 60));
    core_reset(rng.range(30, 50));
    ring_idle();

    // A read that arrives just as a core reset takes effect, then reads at the minimum gap after it ends
    note("ring read at the start of a core reset");
    for (int i = 0; i < 8; i++)
      void'(ring_post(0, 8'(rng.below(4)), 16'h0000));
    packet = ring_packet_serial - 7;
    while (!(ring_tx.size() > 0 && ring_tx[0].packet == packet && ring_tx[0].valid))
      @(negedge ring_clk);

    // Assert rst_n at the clk falling edge that makes the reset take effect less than a cycle before the header
    // arrives, and hold it 29 cycles, so that the next header comes about four ring cycles after the core leaves reset
    header_time = $realtime + 1.5 * RING_PERIOD_NS;
    while (header_time - $realtime > 2.5 * period_ns)
      @(negedge clk);
    assert_core_reset();
    repeat (29) @(posedge clk);
    #(0.5 * period_ns);
    release_core_reset();
    while (core_down)
      @(negedge clk);
    ring_idle();

    // Ring reset between packets, then an access in its first cycle
    ring_reset(5, 1);
    ring_idle();
    ring_write(AXI_ATTR, 16'h0011);
    for (int r = 0; r < 4; r++)
      ring_read(8'(r), value);

    // The low half captures the high half: read STALLS across its carry into bit 16
    note("stalling binds to carry STALLS into its high half");
    ring_write(CONTROL, 16'h0000);
    clocks(30);
    push_bind(pool[0]);
    target = 65536 - 40;
    while (count_value[STALLS] < target)
      @(negedge clk);
    ring_read(COUNTER_BASE + 8'(2 * STALLS), value);
    ring_read(COUNTER_BASE + 8'(2 * STALLS + 1), value);
    if (value != 16'h0000)
      fail($sformatf("STALLS high half read after the carry: expected the captured 0x0000, seen 0x%04h", value));
    ring_read(COUNTER_BASE + 8'(2 * STALLS), value);
    ring_read(COUNTER_BASE + 8'(2 * STALLS + 1), value);
    if (value != 16'h0001)
      fail($sformatf("STALLS high half after the carry: expected 0x0001, seen 0x%04h", value));
    // Each high half comes from its own counter's capture
    ring_read(COUNTER_BASE + 8'(2 * INVALIDATES), value);
    ring_read(COUNTER_BASE + 8'(2 * INVALIDATES + 1), value);
    if (value != 16'h0000)
      fail($sformatf("INVALIDATES high half after the STALLS capture: expected 0x0000, seen 0x%04h", value));
    ring_read(COUNTER_BASE + 8'(2 * STALLS + 1), value);
    if (value != 16'h0001)
      fail($sformatf("STALLS high half read again: expected the captured 0x0001, seen 0x%04h", value));
    ring_write(CONTROL, 16'h0003);
    wait_drained();

    // Carry INVALIDATES and PREFETCHES into their high halves with requests for an uncached handle
    // With the prefetch enable off, every prefetch is accepted and dropped, one a cycle.
    note("invalidates and prefetches to carry INVALIDATES and PREFETCHES into their high halves");
    ring_write(CONTROL, 16'h0001);
    key = new_key(0, SHAPE_FULL);
    while (count_value[INVALIDATES] + longint'(request_queue[INVALIDATE].size()) < 65536 + 4 ||
           count_value[PREFETCHES] + longint'(request_queue[PREFETCH].size()) < 65536 + 4) begin
      if (count_value[INVALIDATES] < 65536 + 4)
        while (request_queue[INVALIDATE].size() < 4)
          push_invalidate(key, 0);
      if (count_value[PREFETCHES] < 65536 + 4)
        while (request_queue[PREFETCH].size() < 4)
          push_prefetch(key);
      @(negedge clk);
    end
    wait_accepted();
    ring_write(CONTROL, 16'h0003);
    ring_read(COUNTER_BASE + 8'(2 * INVALIDATES), value);
    ring_read(COUNTER_BASE + 8'(2 * INVALIDATES + 1), value);
    if (value != 16'h0001)
      fail($sformatf("INVALIDATES high half after the carry: expected 0x0001, seen 0x%04h", value));
    ring_read(COUNTER_BASE + 8'(2 * PREFETCHES), value);
    ring_read(COUNTER_BASE + 8'(2 * PREFETCHES + 1), value);
    if (value != 16'h0001)
      fail($sformatf("PREFETCHES high half after the carry: expected 0x0001, seen 0x%04h", value));
    note($sformatf("%0d ring reads checked", ring_reads_checked));
  endtask

  // Image store macro of a unit's next write, as the specification maps the unit's ring: all earlier writes have left
  function automatic int next_macro(int unit);
    return (writes_sent[unit] + unit) % 8;
  endfunction

  task automatic bind_records(int units[$], int counts[$]);
    if (units.size() == 0)
      return;
    push_bind(record_key(rng.below(32), units, counts));
    wait_drained();
  endtask

  // Write queued two slots behind the head of its macro's queue, for one unit and one queue slot
  // The block's second lane cycle holds one value each for two other units and then the unit, all bound for one
  // macro with an empty queue, so the first goes straight in and the unit's write waits two slots on. The unit's idle
  // engine must wait until the write has left the queue. The first lane cycle gives the other two units two values
  // each, so their engines are busy in the cycle in which the unit's engine could read too early.
  localparam int QUEUE_DEPTH = LANES > 4 ? LANES : 4;

  task automatic queued_write(int unit, int slot);
    int ahead[2];
    int filler;
    int macro;
    int more;
    int units[$];
    int counts[$];

    ahead[0] = (unit + 1) % 8;
    ahead[1] = (unit + 2) % 8;
    filler = (unit + 3) % 8;
    macro = next_macro(unit);

    // Bring the next writes of the other two units two macros before the unit's
    foreach (ahead[i])
      if (next_macro(ahead[i]) != (macro + 6) % 8) begin
        units.push_back(ahead[i]);
        counts.push_back((macro + 14 - next_macro(ahead[i])) % 8);
      end
    bind_records(units, counts);

    // Step the macro's queue head with writes of a third unit, one in every eight of which lands in the macro
    more = (slot - 2 - column_writes[macro] % QUEUE_DEPTH + 2 * QUEUE_DEPTH) % QUEUE_DEPTH;
    units.delete();
    counts.delete();
    if (more > 0) begin
      units.push_back(filler);
      counts.push_back((macro - next_macro(filler) + 8) % 8 + 1 + 8 * (more - 1));
    end
    bind_records(units, counts);
    if (next_macro(ahead[0]) != (macro + 6) % 8 || next_macro(ahead[1]) != (macro + 6) % 8 ||
        next_macro(unit) != macro || (column_writes[macro] + 2) % QUEUE_DEPTH != slot)
      fail($sformatf("queued write of unit %0d in slot %0d: the writes were not lined up in macro %0d", unit, slot, macro));

    units.delete();
    counts.delete();
    foreach (ahead[i]) begin
      units.push_back(ahead[i]);
      counts.push_back(2);
    end
    foreach (ahead[i]) begin
      units.push_back(ahead[i]);
      counts.push_back(1);
    end
    units.push_back(unit);
    counts.push_back(1);
    bind_records(units, counts);
  endtask

  function automatic bit units_lined_up();
    for (int u = 1; u < 8; u++)
      if (next_macro(u) != next_macro(0))
        return 0;
    return 1;
  endfunction

  // Line up every unit's next write on unit 0's next macro
  task automatic line_up_units();
    int units[$];
    int counts[$];
    for (int u = 1; u < 8; u++)
      if (next_macro(u) != next_macro(0)) begin
        units.push_back(u);
        counts.push_back((next_macro(0) - next_macro(u) + 8) % 8);
      end
    bind_records(units, counts);
    if (!units_lined_up())
      fail("the units' next writes were not lined up on one macro");
    else
      note($sformatf("every unit's next write lined up on image store macro %0d", next_macro(0)));
  endtask

  // Densest load that the lanes can put on one image store macro, with credits returned at once and late
  task automatic queue_pressure();
    int rounds[2] = '{1, 4};
    int binds[2] = '{240, 48};
    int delay_low[2] = '{0, 40};
    int delay_high[2] = '{0, 60};
    key_t keys[$];
    int units[$];
    int counts[$];
    int writes_before[8];
    int skip;
    real rate;
    string what;

    // Give one value to each unit in turn, so that every lane cycle puts three units' writes into one macro
    // No queue fills even so, because a unit reaches one macro once in eight writes and a queue writes its macro in
    // every cycle in which it holds a write.
    foreach (rounds[r]) begin
      keys.delete();
      units.delete();
      counts.delete();
      for (int i = 0; i < 8 * rounds[r]; i++) begin
        units.push_back(i % 8);
        counts.push_back(1);
      end
      for (int k = 0; k < 4; k++)
        keys.push_back(record_key(8 * k + 2 * r + 3, units, counts));
      line_up_units();
      warm(keys);

      foreach (delay_low[c]) begin
        what = $sformatf("blocks of %0d one-value records, credits after %0d to %0d cycles", 8 * rounds[r],
                         delay_low[c], delay_high[c]);
        if (!units_lined_up())
          fail($sformatf("%s: the units' next writes are not lined up on one macro", what));
        set_credit_delay(delay_low[c], delay_high[c]);
        for (int u = 0; u < 8; u++)
          writes_before[u] = unit_writes_total[u];

        // Late credits fill the unit rings, so their rate is taken over the last binds only
        skip = delay_high[c] > 0 ? binds[r] * 3 / 4 : binds[r] / 4;
        measure_rate(keys, binds[r], skip, rate);
        for (int u = 0; u < 8; u++)
          if (unit_writes_total[u] - writes_before[u] != binds[r] * rounds[r])
            fail($sformatf("%s: unit %0d took %0d writes, expected %0d", what, u, unit_writes_total[u] - writes_before[u],
                           binds[r] * rounds[r]));
        note($sformatf("%s: %0.2f cycles per bind over binds %0d to %0d", what, rate, skip, binds[r] - 1));
        if (16 * rounds[r] == DWORDS && delay_high[c] == 0)
          check_rate(what, rate);
      end
    end
    set_credit_delay(0, 0);
  endtask

  // Back-to-back hits of blocks that end at one dword, in cycles per bind
  // Blocks that end at dwords 36 to 47 take 10 cycles, as those that end at dwords 30 to 35 do, because the next
  // lookup reads the banks while the aligner takes the current bind's pair 6. Blocks that end later take 11.
  task automatic short_block_rate(int end_dword, int expected);
    key_t keys[$];
    real rate;
    for (int k = 0; k < 4; k++) begin
      int units[$];
      int counts[$];
      int left = end_dword;
      while (left > 0) begin
        int count = left - 1 > 7 ? 7 : left - 1;
        units.push_back((units.size() + k) % 8);
        counts.push_back(count);
        left -= 1 + count;
      end
      keys.push_back(record_key(8 * k + 1, units, counts));
    end
    warm(keys);
    measure_rate(keys, 48, 12, rate);
    if (rate != real'(expected))
      fail($sformatf("back-to-back hits of blocks that end at dword %0d: %0.2f cycles per bind, expected %0d",
                     end_dword, rate, expected));
    else
      note($sformatf("back-to-back hits of blocks that end at dword %0d: %0d cycles per bind", end_dword, expected));
  endtask

  task automatic test_records();
    key_t dr1[$];
    key_t lengths[$];
    key_t odd[$];
    key_t order[$];
    real rate;
    int latency;

    for (int i = 0; i < 16; i++)
      dr1.push_back(new_key(2 * i, SHAPE_DR1));
    warm(dr1);
    measure_hit_latency(dr1[0], latency);
    measure_rate(dr1, 120, 24, rate);
    check_rate("records of a header and two values to units 0 to 7 in turn", rate);

    for (int i = 0; i < 16; i++)
      lengths.push_back(new_key(2 * i + 1, SHAPE_LENGTHS));
    warm(lengths);
    measure_rate(lengths, 120, 24, rate);
    check_rate("random record lengths", rate);

    // Malformed, short, empty and heavy blocks, with slow credits
    for (int i = 0; i < 20; i++)
      odd.push_back(new_key(rng.below(32), SHAPE_MALFORMED));
    for (int i = 0; i < 4; i++) begin
      odd.push_back(new_key(rng.below(32), SHAPE_SHORT));
      odd.push_back(new_key(rng.below(32), SHAPE_HEAVY));
    end
    odd.push_back(new_key(rng.below(32), SHAPE_EMPTY));
    odd.push_back(new_key(rng.below(32), SHAPE_EMPTY));
    set_credit_delay(0, 3);
    for (int round = 0; round < 3; round++) begin
      order = odd;
      shuffle(order);
      foreach (order[i])
        push_bind(order[i], rng.chance(70) ? 0 : rng.range(1, 20));
      wait_drained();
    end

    // Spacing of blocks ended early, around the lookup's overlap with pair 6
    set_credit_delay(0, 0);
    short_block_rate(35, 10);
    short_block_rate(36, 10);
    short_block_rate(47, 10);
    short_block_rate(48, 11);

    // A write two slots behind its queue's head, for every unit and slot
    note("writes queued behind two others in their macro");
    for (int unit = 0; unit < 8; unit++)
      for (int slot = 0; slot < QUEUE_DEPTH; slot++)
        queued_write(unit, slot);
    note("queued writes done");

    // Three writes a lane cycle into one macro
    note("records that load one image store macro at a time");
    queue_pressure();

    check_counters(-1, -1);
  endtask

  // Fill whose install is ready to start in the compare cycle of a bind that hits the way it would replace
  // Four handles bound one by one into an empty set leave the first one the pseudo-LRU victim. The install waits out
  // the compare and the hit's update, and the hit then holds the way, so from a last beat at the bind's acceptance on
  // the bind hits. One edge earlier the install starts first, takes the way, and the bind fetches its handle again.
  task automatic install_start_at_lookup();
    key_t ways[$];
    key_t fill;
    longint accepted;
    int expected;
    string what;
    for (int offset = -2; offset <= 1; offset++) begin
      int set = 2 * (offset + 2);
      what = $sformatf("fill %0d edges after a hit bind", offset);
      ways.delete();
      for (int i = 0; i < 4; i++) begin
        ways.push_back(new_key(set, SHAPE_SHORT));
        push_bind(ways[i]);
        wait_drained();
      end
      fill = new_key(set, SHAPE_SHORT);
      fetch_to_last_beat(fill, PREFETCH, what);
      accepted = accept_edge(PLAN_GAP);
      axi_last_edge[fill] = accepted + offset;
      push_bind(ways[0], PLAN_GAP);
      wait_accepted();
      check_accept(BIND, accepted, what);
      check_last_beat(fill, accepted + offset, what);
      wait_drained();
      axi_last_edge.delete(fill);
      expected = offset < 0 ? 2 : 1;
      if (fetches_of(ways[0]) != expected)
        fail($sformatf("%s: %0d AXI reads of the bind's handle, expected %0d", what, fetches_of(ways[0]), expected));
      else if (offset == 0)
        note($sformatf("%s: the install was ready in the bind's compare cycle and left its way alone", what));
    end
  endtask

  // Bind that joins a fill while it is installed, with a second fill of the set queued behind that install
  // Four handles bound one by one into an empty set sit in ways 0 to 3. The fill takes way 0, and hits on ways 1 and
  // 2 leave way 0 the pseudo-LRU choice again, so the joining bind's hold alone keeps the second fill out of way 0
  // until the bind has looked up again and hit.
  task automatic hold_through_install();
    key_t ways[$];
    key_t fill;
    key_t second;
    longint accepted;
    string what = "bind joining an install in progress";
    int set = 10;
    for (int i = 0; i < 4; i++) begin
      ways.push_back(new_key(set, SHAPE_SHORT));
      push_bind(ways[i]);
      wait_drained();
    end
    fill = new_key(set, SHAPE_SHORT);
    second = new_key(set, SHAPE_SHORT);
    fetch_to_last_beat(fill, PREFETCH, what);
    fetch_to_last_beat(second, PREFETCH, what);
    accepted = accept_edge(PLAN_GAP);
    axi_last_edge[fill] = accepted - 2;
    axi_last_edge[second] = accepted;
    push_bind(ways[1], PLAN_GAP);
    push_bind(ways[2]);
    push_bind(fill);
    wait_accepted();
    if (last_accept_cycle[BIND] != accepted + 2)
      fail($sformatf("%s: binds accepted up to cycle %0d, planned up to %0d", what, last_accept_cycle[BIND], accepted + 2));
    wait_drained();
    axi_last_edge.delete(fill);
    axi_last_edge.delete(second);
    if (fetches_of(fill) != 1)
      fail($sformatf("%s: %0d AXI reads of its handle, expected 1, because the install holds the way for the bind looked up next",
                     what, fetches_of(fill)));
    if (fetches_of(ways[1]) != 1 || fetches_of(ways[2]) != 1)
      fail($sformatf("%s: the hits on ways 1 and 2 fetched their handles again", what));
  endtask

  task automatic test_deadlock();
    key_t quad[$];
    key_t set_keys[$];
    key_t late;
    key_t extra;
    int set;
    int fetched;
    longint writes_before;

    // Install ready as a bind compares, into sets that nothing else has used
    note("install ready in the compare cycle of a hit");
    set_axi_timing(100, 100, 2, 4);
    install_start_at_lookup();
    hold_through_install();

    set_axi_timing(100, 90, 2, 15);

    // Four misses in one set, the oldest filled last, then a fifth tag
    for (int round = 0; round < 2; round++) begin
      set = 3 + 10 * round;
      quad.delete();
      for (int i = 0; i < 4; i++)
        quad.push_back(new_key(set, SHAPE_FULL));
      extra = new_key(set, SHAPE_FULL);
      axi_hold_key[quad[0]] = 1;
      foreach (quad[i])
        push_bind(quad[i]);
      if (round == 1)
        push_bind(extra);
      // The younger misses need not all be fetched while the oldest is held
      clocks(200);
      fetched = 0;
      for (int i = 1; i < 4; i++) begin
        fetched += fetches_of(quad[i]) > 0;
        wait_fetch_done(quad[i]);
      end
      note($sformatf("%0d of the 3 younger misses fetched while the oldest fill was held", fetched));
      if (fetches_of(quad[0]) == 0)
        fail("the oldest of four misses in one set was not fetched");
      clocks(20);
      axi_hold_key.delete(quad[0]);
      if (round == 0)
        push_bind(extra);
      wait_drained();
    end
    note("four misses filled out of order done");

    // A prefetch fill lands while a bind reads the likely victim
    set_keys.delete();
    for (int i = 0; i < 4; i++)
      set_keys.push_back(new_key(7, SHAPE_FULL));
    for (int victim = 0; victim < 4; victim++) begin
      warm(set_keys);
      late = new_key(7, SHAPE_FULL);
      axi_hold_key[late] = 1;
      push_prefetch(late);
      wait_fetch(late, 0, 100, "prefetch into a full set");
      writes_before = total_writes;
      push_bind(set_keys[victim]);
      while (total_writes == writes_before)
        @(negedge clk);
      axi_hold_key.delete(late);
      wait_drained();
      push_bind(late);
      foreach (set_keys[i])
        push_bind(set_keys[i]);
      wait_drained();
    end
    note("fill into a set whose ways are held done");

    // Fills for binds that are not yet next, replaced reads_before their turn
    quad.delete();
    for (int i = 0; i < 7; i++)
      quad.push_back(new_key(21, SHAPE_LENGTHS));
    axi_hold_key[quad[0]] = 1;
    foreach (quad[i])
      push_bind(quad[i]);
    for (int i = 6; i >= 0; i--)
      push_bind(quad[i]);
    clocks(300);
    axi_hold_key.delete(quad[0]);
    wait_drained();

    // Prefetches into the same set as waiting binds
    set_axi_timing(70, 70, 5, 60);
    for (int i = 0; i < 60; i++) begin
      if (rng.chance(40))
        push_prefetch(new_key(22, SHAPE_SHORT));
      else
        push_bind(quad[rng.below(quad.size())], rng.range(0, 3));
    end
    wait_drained();

    // Swap tags between two sets that differ in one set bit
    // A tag entry read or written at the wrong set would then hit with another block's data.
    for (int set_bit = 0; set_bit < 5; set_bit++) begin
      int first_set = 5'(21 + set_bit);
      int second_set = first_set ^ (1 << set_bit);
      key_t first_keys[$];
      key_t second_keys[$];
      key_t swapped[$];
      set_axi_timing(100, 100, 2, 8);
      for (int i = 0; i < 4; i++) begin
        first_keys.push_back(new_key(first_set, SHAPE_SHORT));
        second_keys.push_back(new_key(second_set, SHAPE_SHORT));
      end
      warm(first_keys);
      warm(second_keys);
      for (int i = 0; i < 4; i++) begin
        swapped.push_back(define_key({second_keys[i][39:5], 5'(first_set)}, SHAPE_SHORT));
        swapped.push_back(define_key({first_keys[i][39:5], 5'(second_set)}, SHAPE_SHORT));
      end
      foreach (swapped[i])
        push_bind(swapped[i]);
      wait_drained();
      foreach (first_keys[i])
        push_bind(first_keys[i]);
      foreach (second_keys[i])
        push_bind(second_keys[i]);
      wait_drained();
    end
    note("tags swapped between sets done");
    check_counters(-1, -1);
  endtask

  task automatic test_random();
    key_t pool[$];
    bit [15:0] limits;
    for (int set = 0; set < 5; set++)
      for (int way = 0; way < 7; way++)
        pool.push_back(new_key(rng.below(32), rng.below(SHAPES), way == 6 && set < 3));

    for (int phase = 0; phase < 10; phase++) begin
      set_axi_timing(rng.range(40, 100), rng.range(40, 100), rng.range(1, 10), rng.range(10, 80), rng.chance(70));
      set_credit_delay(0, rng.chance(50) ? 0 : rng.range(1, 30));
      if (rng.chance(50)) begin
        limits = 16'(rng.next());
        for (int u = 0; u < 4; u++)
          if (limits[4 * u +: 4] == 0)
            limits[4 * u +: 4] = 4'd1;
        ring_write(rng.chance(50) ? CREDIT_LOW : CREDIT_HIGH, limits);
      end
      if (rng.chance(40))
        ring_write(AXI_ATTR, 16'(rng.below(128)));
      if (rng.chance(30))
        ring_write(CONTROL, rng.chance(50) ? 16'h0001 : 16'h0003);
      note($sformatf("random phase %0d: arready %0d%%, rvalid %0d%%, latency %0d to %0d, credit delay up to %0d",
                     phase, arready_percent, rvalid_percent, latency_min, latency_max, credit_delay_max));
      start_traffic(pool, 160, 50, 25);

      // Turn the block off for a while in mid-traffic
      if (rng.chance(40)) begin
        clocks(rng.range(50, 400));
        note("CONTROL enable off");
        ring_write(CONTROL, 16'h0000);
        clocks(rng.range(50, 300));
        ring_write(CONTROL, rng.chance(50) ? 16'h0001 : 16'h0003);
      end
      wait_traffic();
      if (rng.chance(50))
        wait_drained();
    end
    wait_drained();
    check_counters(-1, -1);
  endtask

  // Run control

  function automatic void read_settings();
    psc_random phase_rng;
    if (settings_read)
      return;
    settings_read = 1;
    test_name = "workload";
    seed = 1;
    period_ns = 0.937;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    phase_rng = new(64'(seed) * 64'd2654435761 + 64'd11);
    ring_phase = real'(phase_rng.range(100, 3900)) / 1000.0;
  endfunction

  // Clocks
  initial begin
    clk = 0;
    read_settings();
    forever begin
      #(real'(clock_low_ps) / 1000.0) clk = 1;
      #(real'(clock_high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    read_settings();
    #(ring_phase);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    read_settings();

    rng = new(64'(seed) * 64'd7919 + 64'd17);
    axi_rng = new(64'(seed) * 64'd104729 + 64'd3);
    unit_rng = new(64'(seed) * 64'd1299709 + 64'd5);
    ring_rng = new(64'(seed) * 64'd15485863 + 64'd7);
    idle_rng = new(64'(seed) * 64'd32452843 + 64'd13);
    memory = new();
    reference = new(memory);
    credit_due = new();
    for (int c = 0; c < 3; c++)
      request_queue[c] = new();

    // Idle levels
    cycle = 0;
    ring_edge = 0;
    error_count = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 8'h00;
    ring_in_valid = 0;
    ring_in_data = 16'h0000;
    unit_credit = 8'h00;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 0;
    axi_rid = 2'b00;
    for (int c = 0; c < 3; c++) begin
      channel_valid[c] = 0;
      channel_handle[c] = 64'h0;
      channel_presented[c] = 0;
      channel_gap_loaded[c] = 0;
      channel_gap[c] = 0;
      last_accept_cycle[c] = -1;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      count_value[i] = 0;
      captured_high[i] = -1;
      for (int h = 0; h < 64; h++)
        count_recent[h][i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      fetch_active[i] = 0;
      fetch_next_beat[i] = 0;
      fetch_release[i] = 0;
      fetch_prefetch_only[i] = 0;
      fetch_error[i] = 0;
      fetch_key[i] = '0;
    end
    for (int u = 0; u < 8; u++) begin
      writes_sent[u] = 0;
      credits_taken[u] = 0;
      unit_writes_total[u] = 0;
      column_writes[u] = 0;
    end
    config_reset();
    for (int r = 0; r < 4; r++)
      config_before_reset[r] = config_default(r);
    bind_accept_count = 0;
    poisoned_binds = 0;
    axi_hold_all = 0;
    r_presenting = 0;
    r_id = 0;
    ar_waiting = 0;
    ar_last_addr = '0;
    ar_last_id = '0;
    fetch_total = 0;
    error_fill_total = 0;
    credit_late = 0;
    late_quiet = 0;
    last_write_cycle = 0;
    total_writes = 0;
    core_sync1 = 1;
    core_sync2 = 1;
    core_checks_on = 0;
    core_up_edges = 0;
    expect_idle = 0;
    busy_fall_worst = 0;
    activity_cycle = 0;
    last_credit_cycle = 0;
    busy_fall_cycle = 0;
    busy_seen = 0;
    work_history = 0;
    busy_deadline = -1;
    busy_deadline_bind = 0;
    core_fall_time = 0;
    core_down_time = 1.0e12;
    core_rise_time = 1.0e12;
    core_up_time = 1.0e12;
    core_down = 0;
    core_resets = 0;
    latency_armed = 0;
    latency_waiting = 0;
    latency_start = 0;
    watch_first_bind = 0;
    first_bind_key = '0;
    first_bind_fetches = 0;
    first_bind_edges = 0;
    stop_traffic = 0;
    latency_measured = -1;
    ring_in_word.valid = 0;
    ring_in_word.data = 0;
    ring_in_word.packet = -1;
    ring_in_word.not_before = 0;
    ring_packet_serial = 0;
    ring_sync1 = 1;
    ring_sync2 = 1;
    ring_checks_on = 0;
    node_expect_data = 0;
    node_take = 0;
    node_write = 0;
    node_address = 0;
    node_header_time = 0;
    node_header_cycle = 0;
    node_request_edge = -100;
    node_busy_class = 0;
    expect_valid = 0;
    expect_data = 0;
    expect_kind = WORD_IDLE;
    expect_packet = -1;
    expect_any = 0;
    expect_zero_ok = 0;
    expect_counter = 0;
    expect_counter_index = 0;
    expect_low = 0;
    expect_high = 0;
    ring_reads_checked = 0;
    ring_resets = 0;
    set_axi_timing(100, 100, 4, 20);
    set_credit_delay(0, 0);

    note($sformatf("test %s, seed %0d, clk period %0.3f ns (high %0d ps, low %0d ps), ring clock phase %0.3f ns",
                   test_name, seed, period_ns, clock_high_ps, clock_low_ps, ring_phase));

    // Both resets from power-up
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    release_core_reset();
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1;
    repeat (8) @(negedge clk);
    while (core_down || !ring_sync2)
      @(negedge clk);
    clocks(10);

    case (test_name)
      "workload": test_workload();
      "miss": test_miss();
      "invalidate": test_invalidate();
      "resources": test_resources();
      "reset": test_reset();
      "ring": test_ring();
      "records": test_records();
      "deadlock": test_deadlock();
      "random": test_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    ring_idle();
    note($sformatf("%0d binds, %0d AXI reads (%0d with an error), %0d unit writes, %0d ring reads checked, %0d core and %0d ring resets",
                   bind_accept_count, fetch_total, error_fill_total, total_writes, ring_reads_checked, core_resets, ring_resets));
    note($sformatf("cmd_busy stayed high at most %0d cycles after the last port activity with nothing in flight", busy_fall_worst));
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      note($sformatf("%0d failures", error_count));
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

  // Full blocks in turn

  // Back-to-back binds of the keys in turn; returns cycles per bind as measure_rate does
  task automatic measure_turns(key_t keys[$], int count, int skip, output real rate);
    int first = bind_accept_cycles.size();
    for (int i = 0; i < count; i++)
      push_bind(keys[i % keys.size()]);
    wait_accepted(count * 200);
    rate = real'(bind_accept_cycles[first + count - 1] - bind_accept_cycles[first + skip]) / real'(count - 1 - skip);
    wait_drained();
  endtask

  // Bind full blocks in turn, and one repeated, that load single unit buses as far as the rate's condition allows
  // Random draws seldom put such blocks back to back, so the workload's figure is the slowest of these streams and
  // the random one.
  task automatic measure_turn_streams(real random_rate);
    key_t heavy_first;
    key_t heavy_second;
    key_t even_first;
    key_t even_second;
    key_t streams [3][$];
    real rate;
    real worst;

    worst = random_rate;
    heavy_first = record_key(2, '{7, 1, 3, 5, 6, 4}, '{11, 11, 11, 11, 11, 3});
    heavy_second = record_key(3, '{7, 1, 0, 2, 3, 4}, '{11, 11, 11, 11, 5, 9});
    even_first = record_key(4, '{5, 7, 1, 2, 7, 3, 4, 2, 0, 1, 2, 1, 0, 6}, '{2, 3, 2, 2, 7, 7, 7, 1, 1, 2, 1, 2, 9, 4});
    even_second = record_key(5, '{4, 0, 5, 6, 7, 4, 2, 6, 7, 2, 3, 7}, '{1, 9, 10, 2, 1, 2, 1, 7, 8, 4, 6, 1});
    streams[0] = '{heavy_first, heavy_second};
    streams[1] = '{even_first, even_second};
    streams[2] = '{heavy_first};
    for (int stream = 0; stream < 3; stream++) begin
      warm(streams[stream]);
      measure_turns(streams[stream], 200, 24, rate);
      note($sformatf("full blocks in turn, stream %0d: %0.2f cycles per bind", stream, rate));
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE bind_cycles %0.2f", worst);
  endtask

  // Watchdog
  initial begin
    run_limit_ns = 400000.0;
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    #(run_limit_ns);
    fatal($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
  end

endmodule
