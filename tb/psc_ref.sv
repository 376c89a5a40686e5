// Binder reference model

`timescale 1ns / 1ps

package psc_ref_pkg;

  localparam int DWORDS = 64;

  // The design's default lane count
  localparam int LANES = 6;
  localparam int UNITS = 8;

  typedef bit [39:0] key_t;

  typedef struct packed {
    bit [11:0] offset;
    bit [31:0] value;
  } unit_write_t;

  // Block shapes
  localparam int SHAPE_FULL = 0;
  localparam int SHAPE_DR1 = 1;
  localparam int SHAPE_LENGTHS = 2;
  localparam int SHAPE_MALFORMED = 3;
  localparam int SHAPE_SHORT = 4;
  localparam int SHAPE_HEAVY = 5;
  localparam int SHAPE_EMPTY = 6;
  localparam int SHAPES = 7;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic key_t key_of(bit [63:0] handle);
    return handle[47:8];
  endfunction

  function automatic bit [63:0] handle_of(key_t key, bit [15:0] upper);
    return {upper, key, 8'h00};
  endfunction

  function automatic bit [31:0] header(int unit, int start, int count, bit [10:0] reserved);
    return {reserved, unit[2:0], count[5:0], start[11:0]};
  endfunction

  class psc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Pick 0 to n-1
    function int below(int n);
      bit [63:0] word;
      if (n <= 1)
        return 0;
      word = next();
      return int'(word[62:0] % 63'(n));
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class psc_block;
    bit [31:0] dwords[DWORDS];
    unit_write_t writes[UNITS][$];

    // Expand the records as the interface defines them
    function void expand();
      int d;
      for (int u = 0; u < UNITS; u++)
        writes[u].delete();
      d = 0;
      while (d < DWORDS) begin
        bit [31:0] word;
        int count;
        int unit;
        bit [11:0] start;
        word = dwords[d];
        count = int'(word[17:12]);
        unit = int'(word[20:18]);
        start = word[11:0];
        if (count == 0)
          break;
        for (int i = 0; i < count; i++) begin
          unit_write_t write;
          if (d + 1 + i >= DWORDS)
            break;
          write.offset = start + 12'(i);
          write.value = dwords[d + 1 + i];
          writes[unit].push_back(write);
        end
        d = d + 1 + count;
      end
    endfunction

    function int total_writes();
      int total = 0;
      for (int u = 0; u < UNITS; u++)
        total += writes[u].size();
      return total;
    endfunction

    function int max_unit_writes();
      int most = 0;
      for (int u = 0; u < UNITS; u++)
        if (writes[u].size() > most)
          most = writes[u].size();
      return most;
    endfunction
  endclass

  // Build one version of a block; the records depend on key, shape and salt only
  function automatic psc_block build_block(key_t key, int shape, int version, bit [31:0] salt);
    psc_block block = new();
    psc_random layout = new({24'h0, key} ^ {salt, 32'h0} ^ 64'(shape));
    int budget[UNITS];
    int d;
    int kind;
    bit [31:0] version_mask;

    // At most 64 / LANES values for each unit, the most that the lanes sustain
    for (int u = 0; u < UNITS; u++)
      budget[u] = DWORDS / LANES;
    version_mask = version == 0 ? 32'h0 : mix64(64'(version) ^ 64'h5157_0000)[31:0] | 32'h1;
    for (int i = 0; i < DWORDS; i++)
      block.dwords[i] = mix64({key, 8'(i), 16'(salt)} ^ {32'(shape), 32'h0})[31:0] ^ version_mask;

    d = 0;
    case (shape)
      SHAPE_FULL, SHAPE_LENGTHS, SHAPE_HEAVY: begin
        if (shape == SHAPE_HEAVY) begin
          int unit = layout.below(UNITS);
          int count = layout.range(24, 40);
          block.dwords[0] = header(unit, layout.below(4096), count, 11'(layout.next()));
          budget[unit] = 0;
          d = 1 + count;
        end
        while (d < DWORDS) begin
          int remaining = DWORDS - d;
          int unit = layout.below(UNITS);
          int count;
          int cap;
          for (int i = 0; i < UNITS && budget[unit] == 0; i++)
            unit = (unit + 1) % UNITS;
          cap = shape == SHAPE_FULL ? 12 : 16;
          if (cap > DWORDS / LANES)
            cap = DWORDS / LANES;
          if (cap > budget[unit])
            cap = budget[unit];
          if (cap > remaining - 1)
            cap = remaining - 1;
          count = cap < 1 ? 1 : layout.range(1, cap);
          block.dwords[d] = header(unit, layout.below(4096), count, 11'(layout.next()));
          budget[unit] -= remaining - 1 < count ? remaining - 1 : count;
          d = d + 1 + count;
        end
      end
      SHAPE_DR1: begin
        int unit = 0;
        while (d < DWORDS) begin
          block.dwords[d] = header(unit, 256 * unit + 8 * (d / 24), 2, 11'h0);
          unit = (unit + 1) % UNITS;
          d = d + 3;
        end
      end
      SHAPE_MALFORMED: begin
        kind = layout.below(4);
        while (d < DWORDS) begin
          int remaining = DWORDS - d;
          int unit = layout.below(UNITS);
          int start = layout.below(4096);
          int count = layout.range(1, 10);
          if (kind == 2 || layout.chance(30))
            start = layout.range(4080, 4095);
          if (kind == 0 && (remaining < 20 || layout.chance(15)))
            count = layout.range(remaining, 63);
          if (kind == 1 && layout.chance(25))
            count = 0;
          if (kind == 3 && remaining <= 11)
            count = remaining - 1;
          if (count == 0 && remaining == DWORDS)
            count = 1;
          block.dwords[d] = header(unit, start, count, 11'(layout.next()));
          if (count == 0)
            break;
          d = d + 1 + count;
        end
      end
      SHAPE_SHORT: begin
        int records = layout.range(1, 4);
        for (int r = 0; r < records; r++) begin
          int count = layout.range(1, 6);
          block.dwords[d] = header(layout.below(UNITS), layout.below(4096), count, 11'(layout.next()));
          d = d + 1 + count;
        end
        block.dwords[d] = header(layout.below(UNITS), layout.below(4096), 0, 11'(layout.next()));
      end
      SHAPE_EMPTY: begin
        block.dwords[0] = header(layout.below(UNITS), layout.below(4096), 0, 11'(layout.next()));
      end
      default: ;
    endcase

    block.expand();
    return block;
  endfunction

  // Memory behind the AXI port: every version of every block, and which handles answer with an error
  class psc_memory;
    psc_block versions[key_t][$];
    int shape_of[key_t];
    bit [31:0] salt_of[key_t];
    bit poisoned[key_t];

    function void define(key_t key, int shape, bit [31:0] salt, bit poison);
      versions[key].delete();
      shape_of[key] = shape;
      salt_of[key] = salt;
      poisoned[key] = poison;
      versions[key].push_back(build_block(key, shape, 0, salt));
    endfunction

    function bit known(key_t key);
      return versions.exists(key);
    endfunction

    function bit is_poisoned(key_t key);
      return poisoned.exists(key) && poisoned[key];
    endfunction

    function int latest_index(key_t key);
      return versions[key].size() - 1;
    endfunction

    function psc_block latest(key_t key);
      return versions[key][versions[key].size() - 1];
    endfunction

    function psc_block version(key_t key, int index);
      return versions[key][index];
    endfunction

    // Store a block laid out by the caller
    function void define_block(key_t key, psc_block block);
      versions[key].delete();
      shape_of[key] = -1;
      salt_of[key] = 0;
      poisoned[key] = 0;
      versions[key].push_back(block);
    endfunction

    // Store a new version with the same records and new values; a block laid out by the caller stays as it is
    function void change(key_t key);
      if (shape_of[key] < 0)
        versions[key].push_back(versions[key][0]);
      else
        versions[key].push_back(build_block(key, shape_of[key], versions[key].size(), salt_of[key]));
    endfunction

    function void change_all();
      foreach (versions[key])
        change(key);
    endfunction
  endclass

  class psc_bind_record;
    int serial;
    key_t key;
    int floor;
    bit alive[$];
    int position[UNITS];
    int remaining;
    int checked;
    longint accepted_cycle;
  endclass

  // Predicts the writes of every accepted bind, in order per unit
  class psc_ref;
    psc_memory memory;
    int floor_of[key_t];
    psc_bind_record expected[UNITS][$];
    psc_bind_record record_of[int];
    int serial;

    function new(psc_memory memory);
      this.memory = memory;
      serial = 0;
    endfunction

    function int floor(key_t key);
      if (!floor_of.exists(key))
        return 0;
      return floor_of[key];
    endfunction

    // Apply an accepted invalidate: later binds read the current version or a later one
    function void invalidate(key_t key);
      if (memory.known(key))
        floor_of[key] = memory.latest_index(key);
    endfunction

    // Apply an accepted bind and queue its writes on each unit
    function psc_bind_record add_bind(key_t key, longint cycle);
      psc_bind_record record = new();
      psc_block block;
      record.serial = serial;
      record_of[serial] = record;
      serial++;
      record.key = key;
      record.floor = floor(key);
      record.accepted_cycle = cycle;
      record.remaining = 0;
      record.checked = 0;
      for (int u = 0; u < UNITS; u++)
        record.position[u] = 0;
      if (!memory.known(key) || memory.is_poisoned(key))
        return record;
      block = memory.version(key, record.floor);
      for (int u = 0; u < UNITS; u++)
        for (int i = 0; i < block.writes[u].size(); i++) begin
          expected[u].push_back(record);
          record.remaining++;
        end
      return record;
    endfunction

    // Match one write on a unit bus; returns an empty string when it is expected
    function string check_write(int unit, bit [11:0] offset, bit [31:0] value, output psc_bind_record record);
      int index;
      int latest;
      bit matched;
      string message;
      string candidates;
      record = null;
      if (expected[unit].size() == 0)
        return $sformatf("unit %0d: write offset 0x%03h value 0x%08h seen, but no write is expected",
                         unit, offset, value);
      record = expected[unit].pop_front();
      index = record.position[unit];
      record.position[unit]++;
      record.remaining--;
      latest = memory.latest_index(record.key);
      while (record.alive.size() < latest - record.floor + 1)
        record.alive.push_back(record.checked == 0);
      matched = 0;
      candidates = "";
      for (int v = record.floor; v <= latest; v++) begin
        unit_write_t write;
        if (!record.alive[v - record.floor])
          continue;
        write = memory.version(record.key, v).writes[unit][index];
        candidates = {candidates, $sformatf(" offset 0x%03h value 0x%08h (version %0d)", write.offset, write.value, v)};
        if (write.offset == offset && write.value == value)
          matched = 1;
        else
          record.alive[v - record.floor] = 0;
      end
      record.checked++;
      if (matched)
        return "";
      message = $sformatf("unit %0d: write %0d of bind #%0d (handle key 0x%010h): expected%s, seen offset 0x%03h value 0x%08h",
                          unit, index, record.serial, record.key, candidates, offset, value);
      for (int v = 0; v < record.alive.size(); v++)
        record.alive[v] = 1;
      return message;
    endfunction

    // The one version that every write of a bind so far matched, or -1
    function int version_read(int bind_serial);
      psc_bind_record record;
      int found;
      if (!record_of.exists(bind_serial))
        return -1;
      record = record_of[bind_serial];
      if (record.checked == 0)
        return -1;
      found = -1;
      foreach (record.alive[v])
        if (record.alive[v]) begin
          if (found >= 0)
            return -1;
          found = record.floor + v;
        end
      return found;
    endfunction

    function int pending_writes();
      int total = 0;
      for (int u = 0; u < UNITS; u++)
        total += expected[u].size();
      return total;
    endfunction

    function int pending_on(int unit);
      return expected[unit].size();
    endfunction

    // Drop every expectation; later binds read the current memory
    function void reset();
      for (int u = 0; u < UNITS; u++)
        expected[u].delete();
      foreach (memory.versions[key])
        floor_of[key] = memory.latest_index(key);
    endfunction
  endclass

endpackage
