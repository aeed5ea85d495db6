// Brunig-LCM reference model

package lcm_reference;

  localparam int LAYOUT_NHWC = 0;
  localparam int LAYOUT_NCHW = 1;
  localparam int LAYOUT_BLOCKED = 2;

  localparam int VIEW_C = 0;
  localparam int VIEW_W = 1;
  localparam int VIEW_B = 2;

  localparam bit [3:0] ERROR_UNPROGRAMMED = 4'h1;
  localparam bit [3:0] ERROR_PAIR = 4'h2;
  localparam bit [3:0] ERROR_MISALIGNED = 4'h4;
  localparam bit [3:0] ERROR_CONFLICT = 4'h8;

  localparam bit [23:0] IDENTITY_PATTERN = 24'hFAC688;
  localparam bit [63:0] BIST_LAST_BACKGROUND = 64'h5555555555555555;

  // March C- takes ten operations a word for each of two backgrounds
  localparam int BIST_CYCLES_PER_ROW = 20;

  // Cycles from a read's acceptance to its address in the entry, and from issue to the output register
  localparam int ADDRESS_CYCLES = 4;
  localparam int DATA_CYCLES = 6;

  localparam int MAX_READ_ENTRIES = 32;
  localparam int MIN_READ_ENTRIES = 12;

  typedef struct packed {
    bit [7:0]  base_row;
    bit [1:0]  layout;
    bit        format;
    bit [10:0] stride_n;
    bit [10:0] stride_c;
    bit [10:0] stride_h;
    bit [10:0] stride_w;
    bit [7:0]  mask0;
    bit [7:0]  mask1;
    bit [7:0]  mask2;
    bit [3:0]  entry_c;
    bit [3:0]  entry_w;
    bit [3:0]  entry_b;
    bit        valid;
  } descriptor_t;

  typedef struct packed {
    bit [143:0] switches;
    bit [23:0]  pattern;
    bit         valid;
  } table_entry_t;

  typedef struct packed {
    bit [2:0]  tensor;
    bit [1:0]  view;
    bit [10:0] n;
    bit [10:0] c;
    bit [10:0] h;
    bit [10:0] w;
  } request_t;

  // Address unit result: rows is indexed by bank, banks and quads by slot
  typedef struct packed {
    bit [3:0]   error;
    bit [2:0]   b0;
    bit [63:0]  rows;
    bit [23:0]  banks;
    bit [87:0]  quads;
    bit [143:0] switches;
  } access_t;

  typedef int route_t [32];

  // Bank function
  function automatic bit [2:0] bank_of(bit [10:0] quad, bit [7:0] mask0, bit [7:0] mask1, bit [7:0] mask2);
    bit [7:0] row;
    row = quad[10:3];
    return quad[2:0] ^ {^(mask2 & row), ^(mask1 & row), ^(mask0 & row)};
  endfunction

  // Benes network
  function automatic int stage_bit(int stage);
    return (stage <= 4) ? 4 - stage : stage - 4;
  endfunction

  function automatic int low_position(int stage, int index);
    int d;
    d = stage_bit(stage);
    return ((index >> d) << (d + 1)) | (index & ((1 << d) - 1));
  endfunction

  function automatic int switch_index(int stage, int position);
    int d;
    d = stage_bit(stage);
    return ((position >> (d + 1)) << d) | (position & ((1 << d) - 1));
  endfunction

  function automatic bit [15:0] folded_settings(bit [143:0] switches, int stage, bit [2:0] b0);
    bit [15:0] raw;
    bit [15:0] folded;
    int shift0;
    int shift1;
    raw = switches[16 * stage +: 16];
    shift0 = b0[0] ? 4 : 0;
    shift1 = b0[1] ? 8 : 0;
    for (int i = 0; i < 16; i++) begin
      case (stage)
        6: folded[i] = raw[i] ^ b0[0];
        7: folded[i] = raw[i ^ shift0] ^ b0[1];
        8: folded[i] = raw[i ^ shift1 ^ shift0] ^ b0[2];
        default: folded[i] = raw[i];
      endcase
    end
    return folded;
  endfunction

  function automatic bit [511:0] benes_stage(bit [511:0] vector, int stage, bit [15:0] settings);
    bit [15:0] element;
    int lo;
    int hi;
    for (int i = 0; i < 16; i++) begin
      if (settings[i]) begin
        lo = low_position(stage, i);
        hi = lo + (1 << stage_bit(stage));
        element = vector[16 * lo +: 16];
        vector[16 * lo +: 16] = vector[16 * hi +: 16];
        vector[16 * hi +: 16] = element;
      end
    end
    return vector;
  endfunction

  // Scatter from element order to bank positions, with b0 folded into stages 6 to 8
  function automatic bit [511:0] scatter(bit [511:0] vector, bit [143:0] switches, bit [2:0] b0);
    for (int s = 0; s < 9; s++) begin
      vector = benes_stage(vector, s, folded_settings(switches, s, b0));
    end
    return vector;
  endfunction

  // Gather from bank positions to element order through the same stages backwards
  function automatic bit [511:0] gather(bit [511:0] vector, bit [143:0] switches, bit [2:0] b0);
    for (int s = 8; s >= 0; s--) begin
      vector = benes_stage(vector, s, folded_settings(switches, s, b0));
    end
    return vector;
  endfunction

  // Looping-algorithm router: destination[e] is the bank position of element e
  function automatic bit [143:0] benes_route(route_t destination);
    route_t current;
    route_t following;
    route_t inverse;
    int side [32];
    bit [143:0] switches;
    int size;
    int half;
    int x;
    int source;
    bit closed;
    switches = '0;
    current = destination;
    for (int level = 0; level < 4; level++) begin
      size = 32 >> level;
      half = size >> 1;
      for (int base = 0; base < 32; base += size) begin
        for (int i = 0; i < size; i++) begin
          side[base + i] = -1;
        end
        for (int i = 0; i < size; i++) begin
          inverse[current[base + i]] = base + i;
        end

        // Assign each input to the upper or lower subnetwork, loop by loop
        for (int start = 0; start < half; start++) begin
          if (side[base + start] == -1) begin
            x = base + start;
            closed = 0;
            while (!closed) begin
              side[x] = 0;
              side[x ^ half] = 1;
              source = inverse[current[x ^ half] ^ half];
              if (side[source] != -1) begin
                closed = 1;
              end else begin
                x = source;
              end
            end
          end
        end

        // Set the outer stages of this subnetwork
        for (int i = 0; i < half; i++) begin
          switches[16 * level + switch_index(level, base + i)] = side[base + i][0];
          switches[16 * (8 - level) + switch_index(8 - level, base + i)] = side[inverse[base + i]][0];
        end

        // Pass the inner permutation down
        for (int i = 0; i < size; i++) begin
          following[base + side[base + i] * half + (i & (half - 1))] =
              base + side[base + i] * half + ((current[base + i] - base) & (half - 1));
        end
      end
      current = following;
    end
    for (int base = 0; base < 32; base += 2) begin
      switches[16 * 4 + (base >> 1)] = (current[base] != base);
    end
    return switches;
  endfunction

  // Element that lane j of slot k holds, by pair
  function automatic int slot_element(bit nchw_b, int k, int j);
    if (nchw_b) begin
      return 4 * (4 * (k % 2) + j) + k / 2;
    end
    return 4 * k + j;
  endfunction

  // Route a pattern for one pair: slot k goes to bank pattern[k]
  function automatic bit [143:0] route_pattern(bit nchw_b, bit [23:0] pattern);
    route_t destination;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 4; j++) begin
        destination[slot_element(nchw_b, k, j)] = 4 * pattern[3 * k +: 3] + j;
      end
    end
    return benes_route(destination);
  endfunction

  // True when the settings take slot k of the pair to bank pattern[k] at b0 = 0
  function automatic bit routes_pattern(bit nchw_b, bit [143:0] switches, bit [23:0] pattern);
    bit [511:0] tags;
    bit [511:0] positions;
    for (int e = 0; e < 32; e++) begin
      tags[16 * e +: 16] = 16'(e);
    end
    positions = scatter(tags, switches, 3'd0);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (positions[16 * (4 * pattern[3 * k +: 3] + j) +: 16] != 16'(slot_element(nchw_b, k, j))) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit [23:0] pattern_of(int bank [8]);
    bit [23:0] pattern;
    for (int k = 0; k < 8; k++) begin
      pattern[3 * k +: 3] = 3'(bank[k]);
    end
    return pattern;
  endfunction

  // Address unit
  // Quad addresses wrap at the memory's size, given by quad_mask
  function automatic access_t address_of(descriptor_t d, table_entry_t table_entries [16], request_t r,
                                         bit [10:0] quad_mask = 11'h7FF);
    access_t a;
    table_entry_t entry;
    bit [3:0] entry_number;
    bit [10:0] c_quad;
    bit [10:0] w_quad;
    bit [10:0] aligned;
    bit [10:0] q;
    bit [10:0] slot_quad;
    bit [2:0] bank;
    bit [7:0] used;
    bit repeated;
    bit outside;
    a = '0;
    case (r.view)
      2'd0: entry_number = d.entry_c;
      2'd1: entry_number = d.entry_w;
      default: entry_number = d.entry_b;
    endcase
    entry = table_entries[entry_number];
    a.switches = entry.switches;
    if (!d.valid || (r.view != 2'd3 && !entry.valid)) begin
      a.error = ERROR_UNPROGRAMMED;
      return a;
    end
    if (r.view == 2'd3 || d.layout == 2'd3 || (r.view == 2'd0 && d.layout == 2'd1) ||
        (r.view == 2'd1 && d.layout != 2'd1)) begin
      a.error = ERROR_PAIR;
      return a;
    end
    aligned = (d.layout == 2'd1) ? r.w : r.c;
    if (aligned[1:0] != 2'd0) begin
      a.error = ERROR_MISALIGNED;
      return a;
    end
    if (d.layout == 2'd1) begin
      c_quad = r.c;
      w_quad = r.w >> 2;
    end else begin
      c_quad = r.c >> 2;
      w_quad = r.w;
    end
    q = (11'({d.base_row, 3'b000}) + 11'(r.n * d.stride_n) + 11'(r.h * d.stride_h) + 11'(w_quad * d.stride_w) +
         11'(c_quad * d.stride_c)) & quad_mask;

    // Slot quads and their banks
    used = '0;
    repeated = 0;
    outside = 0;
    for (int k = 0; k < 8; k++) begin
      if (r.view == 2'd0) begin
        slot_quad = q + 11'(k * d.stride_c);
      end else if (r.view == 2'd1 || d.layout != 2'd1) begin
        slot_quad = q + 11'(k * d.stride_w);
      end else begin
        slot_quad = q + 11'((k / 2) * d.stride_c) + 11'((k % 2) * d.stride_w);
      end
      slot_quad = slot_quad & quad_mask;
      bank = bank_of(slot_quad, d.mask0, d.mask1, d.mask2);
      a.quads[11 * k +: 11] = slot_quad;
      a.banks[3 * k +: 3] = bank;
      if (used[entry.pattern[3 * k +: 3]]) begin
        repeated = 1;
      end
      used[entry.pattern[3 * k +: 3]] = 1;
    end
    a.b0 = a.banks[2:0];
    for (int k = 0; k < 8; k++) begin
      if (a.banks[3 * k +: 3] != (a.b0 ^ entry.pattern[3 * k +: 3])) begin
        outside = 1;
      end
    end
    if (repeated || outside) begin
      a.error = ERROR_CONFLICT;
      return a;
    end
    for (int k = 0; k < 8; k++) begin
      a.rows[8 * a.banks[3 * k +: 3] +: 8] = a.quads[11 * k + 3 +: 8];
    end
    return a;
  endfunction

  function automatic bit overlap(access_t first, access_t second);
    if (first.error != 0 || second.error != 0) begin
      return 0;
    end
    for (int b = 0; b < 8; b++) begin
      if (first.rows[8 * b +: 8] == second.rows[8 * b +: 8]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  class read_record;
    int unsigned  order;
    longint       accepted;
    request_t     request;
    access_t      access;
    bit           issued;
    longint       issue_cycle;
    bit           gave_way;
    bit [511:0]   data;
    bit [511:0]   known;

    function new();
      order = 0;
      accepted = 0;
      request = '0;
      access = '0;
      issued = 0;
      issue_cycle = 0;
      gave_way = 0;
      data = '0;
      known = '0;
    endfunction
  endclass

  class write_record;
    int unsigned  order;
    longint       accepted;
    request_t     request;
    access_t      access;
    bit [511:0]   data;
    int           error_event;

    function new();
      order = 0;
      accepted = 0;
      request = '0;
      access = '0;
      data = '0;
      error_event = -1;
    endfunction
  endclass

  class error_event;
    bit [2:0] tensor;
    bit [3:0] kind;
    bit       on_read;
    longint   earliest;
    longint   latest;

    function new();
      tensor = 0;
      kind = 0;
      on_read = 0;
      earliest = 0;
      latest = 64'h7fffffffffffffff;
    endfunction
  endclass

  class lcm_reference_model #(int BANK_ROWS = 256);
    // Sizes that follow from the bank depth
    localparam int QUADS = 8 * BANK_ROWS;
    localparam bit [10:0] QUAD_MASK = 11'(QUADS - 1);
    localparam bit [7:0] ROW_MASK = 8'(BANK_ROWS - 1);
    localparam bit [2:0] STRIDE_HIGH_MASK = 3'((QUADS - 1) >> 8);

    int            read_entries;
    bit            calibrating;
    longint        cycle;
    int unsigned   next_sequence;

    descriptor_t   descriptors [8];
    table_entry_t  table_entries [16];
    table_entry_t  table_reset [16];
    bit [63:0]     memory [8][BANK_ROWS];
    bit            memory_known [8][BANK_ROWS];

    // Reset synchronizer, 1 when released
    bit            sync1;
    bit            sync2;
    bit            sync3;
    bit            logic_reset_seen;
    int            resets;

    // Registered readies and their unblocked conditions
    bit            wr_ready_reg;
    bit            rq_ready_reg;
    bit            wr_ready_condition;
    bit            rq_ready_condition;
    int            allocated_before;

    // Control and BIST
    bit            configure;
    bit            bist_busy;
    bit            bist_done;
    bit            bist_fail;
    bit [7:0]      bist_banks;
    bit            block_pending;
    bit            release_pending;

    // Reads in acceptance order, the oldest possibly in the output register
    read_record    reads [$];
    bit            output_valid;

    // Write pipeline: skid, two address registers and the bank stage
    write_record   skid [$];
    write_record   address_stage [2];
    write_record   bank_stage;

    // Error registers
    error_event    errors [$];
    bit [3:0]      error_mask;
    int            masked_errors;

    // Statistics
    int            writes_issued;
    int            reads_issued;
    int            holds;
    int            give_ways;
    string         last_event;

    function new();
      read_entries = MAX_READ_ENTRIES;
      calibrating = 1;
      cycle = 0;
      next_sequence = 0;
      for (int e = 0; e < 16; e++) begin
        table_reset[e] = '0;
      end
      for (int e = 0; e < 5; e++) begin
        table_reset[e].pattern = IDENTITY_PATTERN;
        table_reset[e].valid = 1;
      end
      table_reset[5].switches = route_pattern(1, IDENTITY_PATTERN);
      table_reset[5].pattern = IDENTITY_PATTERN;
      table_reset[5].valid = 1;
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < BANK_ROWS; r++) begin
          memory[b][r] = '0;
          memory_known[b][r] = 0;
        end
      end
      sync1 = 0;
      sync2 = 0;
      sync3 = 0;
      logic_reset_seen = 0;
      resets = 0;
      writes_issued = 0;
      reads_issued = 0;
      holds = 0;
      give_ways = 0;
      masked_errors = 0;
      last_event = "";
      reset_logic();
    endfunction

    function void reset_logic();
      descriptor_t cleared;
      cleared = '0;
      for (int t = 0; t < 8; t++) begin
        descriptors[t] = cleared;
      end
      for (int e = 0; e < 16; e++) begin
        table_entries[e] = table_reset[e];
      end
      if (bist_busy) begin
        forget_memory();
      end

      // Lose every request not yet issued. A write issued at an earlier edge sits in the issue register and
      // reaches its bank at this edge, so memory keeps it.
      reads.delete();
      output_valid = 0;
      skid.delete();
      for (int i = 0; i < 2; i++) begin
        address_stage[i] = null;
      end
      bank_stage = null;
      wr_ready_reg = 0;
      rq_ready_reg = 0;
      wr_ready_condition = 0;
      rq_ready_condition = 0;
      allocated_before = 0;
      configure = 0;
      bist_busy = 0;
      bist_done = 0;
      bist_fail = 0;
      bist_banks = 0;
      block_pending = 0;
      release_pending = 0;
      errors.delete();
      error_mask = 0;
    endfunction

    function void forget_memory();
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < BANK_ROWS; r++) begin
          memory_known[b][r] = 0;
        end
      end
    endfunction

    // Port outputs in the current cycle
    function bit wr_ready();
      return wr_ready_reg;
    endfunction

    function bit rq_ready();
      return rq_ready_reg;
    endfunction

    function bit rd_valid();
      return output_valid;
    endfunction

    function bit rd_error();
      if (!output_valid) begin
        return 0;
      end
      return reads[0].access.error != 0;
    endfunction

    function bit [511:0] rd_data();
      if (!output_valid) begin
        return '0;
      end
      return reads[0].data;
    endfunction

    function bit [511:0] rd_known();
      if (!output_valid) begin
        return '0;
      end
      return reads[0].known;
    endfunction

    function bit in_reset();
      return !sync3;
    endfunction

    function bit blocked();
      return configure || bist_busy;
    endfunction

    function int writes_in_flight();
      int count;
      count = skid.size();
      for (int i = 0; i < 2; i++) begin
        if (address_stage[i] != null) begin
          count++;
        end
      end
      if (bank_stage != null) begin
        count++;
      end
      return count;
    endfunction

    function bit empty();
      return reads.size() == 0 && writes_in_flight() == 0;
    endfunction

    function bit idle();
      return configure && !bist_busy && empty();
    endfunction

    function access_t address(request_t r);
      return address_of(descriptors[r.tensor], table_entries, r, QUAD_MASK);
    endfunction

    // Memory through the networks
    function void write_memory(access_t a, bit [511:0] data);
      bit [511:0] positions;
      positions = scatter(data, a.switches, a.b0);
      for (int b = 0; b < 8; b++) begin
        memory[b][a.rows[8 * b +: 8]] = positions[64 * b +: 64];
        memory_known[b][a.rows[8 * b +: 8]] = 1;
      end
    endfunction

    function void read_memory(access_t a, output bit [511:0] data, output bit [511:0] known);
      bit [511:0] positions;
      bit [511:0] present;
      for (int b = 0; b < 8; b++) begin
        positions[64 * b +: 64] = memory[b][a.rows[8 * b +: 8]];
        present[64 * b +: 64] = memory_known[b][a.rows[8 * b +: 8]] ? '1 : '0;
      end
      data = gather(positions, a.switches, a.b0);
      known = gather(present, a.switches, a.b0);
    endfunction

    // Bank stage terms
    function bit older_write_pending(int unsigned order);
      foreach (skid[i]) begin
        if (skid[i].order < order) begin
          return 1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (address_stage[i] != null) begin
          if (address_stage[i].order < order) begin
            return 1;
          end
        end
      end
      if (bank_stage != null) begin
        if (bank_stage.order < order) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit write_held(write_record w);
      if (w.access.error != 0) begin
        return 0;
      end
      foreach (reads[i]) begin
        if (reads[i].order < w.order && !reads[i].issued && reads[i].accepted + ADDRESS_CYCLES <= cycle &&
            overlap(reads[i].access, w.access)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void issue_read(read_record r);
      r.issued = 1;
      r.issue_cycle = cycle;
      reads_issued++;
      if (r.access.error != 0) begin
        r.data = '0;
        r.known = '1;
      end else begin
        read_memory(r.access, r.data, r.known);
      end
    endfunction

    function void issue_write(write_record w);
      writes_issued++;
      if (w.access.error == 0) begin
        write_memory(w.access, w.data);
      end
      if (w.error_event >= 0 && w.error_event < errors.size()) begin
        errors[w.error_event].latest = cycle;
      end
      bank_stage = null;
    endfunction

    // The mask is applied as the error is noted at acceptance, so the bench changes the mask only while no request
    // with an error is in flight, except where a test judges the outcome itself.
    function void note_error(request_t r, bit [3:0] kind, bit on_read, longint latest, output int index);
      error_event e;
      index = -1;
      if ((kind & error_mask) != 0) begin
        masked_errors++;
        return;
      end
      e = new();
      e.tensor = r.tensor;
      e.kind = kind;
      e.on_read = on_read;
      e.earliest = cycle + 1;
      e.latest = latest;
      errors.push_back(e);
      index = errors.size() - 1;
    endfunction

    // One rising edge of clk: inputs are those of the cycle that ends here
    function void clock_edge(bit rst_n_sample, bit write_handshake, request_t write_request,
                             bit [511:0] write_data, bit read_handshake, request_t read_request,
                             bit data_handshake);
      read_record head_read;
      bit read_may;
      bit write_may;
      bit leaves;
      int index;
      if (!sync3) begin
        if (!logic_reset_seen) begin
          resets++;
        end
        logic_reset_seen = 1;
        reset_logic();
        rq_ready_reg = 0;
        wr_ready_reg = 0;
      end else begin
        logic_reset_seen = 0;
        allocated_before = reads.size();

        // Bank stage
        head_read = null;
        foreach (reads[i]) begin
          if (!reads[i].issued) begin
            if (reads[i].accepted + ADDRESS_CYCLES <= cycle) begin
              head_read = reads[i];
            end
            break;
          end
        end
        read_may = 0;
        write_may = 0;
        if (head_read != null) begin
          read_may = !older_write_pending(head_read.order);
        end
        if (bank_stage != null) begin
          write_may = !write_held(bank_stage);
        end
        if (bank_stage != null && !write_may) begin
          holds++;
        end
        last_event = read_may ? (write_may ? "both" : "read") : (write_may ? "write" : (bank_stage != null ? "held" : ""));
        if (read_may && write_may) begin
          if (head_read.gave_way) begin
            issue_read(head_read);
          end else begin
            head_read.gave_way = 1;
            give_ways++;
            issue_write(bank_stage);
          end
        end else if (read_may) begin
          issue_read(head_read);
        end else if (write_may) begin
          issue_write(bank_stage);
        end

        // Output register and entry release
        leaves = output_valid && data_handshake;
        if (leaves) begin
          void'(reads.pop_front());
          output_valid = 0;
        end
        if (!output_valid && reads.size() > 0) begin
          if (reads[0].issued && reads[0].issue_cycle + DATA_CYCLES - 1 <= cycle) begin
            output_valid = 1;
          end
        end

        // Write pipeline, front to back
        if (bank_stage == null) begin
          bank_stage = address_stage[1];
          address_stage[1] = null;
        end
        if (address_stage[1] == null) begin
          address_stage[1] = address_stage[0];
          address_stage[0] = null;
        end
        if (address_stage[0] == null && skid.size() > 0) begin
          address_stage[0] = skid.pop_front();
        end

        // Acceptance, the read first because it counts as the older
        if (read_handshake) begin
          read_record r;
          r = new();
          r.order = next_sequence++;
          r.accepted = cycle;
          r.request = read_request;
          r.access = address(read_request);
          if (r.access.error != 0) begin
            note_error(read_request, r.access.error, 1, cycle + ADDRESS_CYCLES, index);
          end
          reads.push_back(r);
        end
        if (write_handshake) begin
          write_record w;
          w = new();
          w.order = next_sequence++;
          w.accepted = cycle;
          w.request = write_request;
          w.data = write_data;
          w.access = address(write_request);
          if (w.access.error != 0) begin
            note_error(write_request, w.access.error, 0, 64'h7fffffffffffffff, w.error_event);
          end
          skid.push_back(w);
        end

        // Registered readies
        rq_ready_condition = (read_entries - allocated_before) >= 2;
        wr_ready_condition = skid.size() <= 1;
        // The ready registers take the second and third synchronizer stages, so they fall at the
        // edge where the third stage asserts reset, one edge before the logic's first reset edge.
        rq_ready_reg = rq_ready_condition && !blocked() && sync2 && sync3;
        wr_ready_reg = wr_ready_condition && !blocked() && sync2 && sync3;
      end
      sync3 = sync2;
      sync2 = sync1;
      sync1 = rst_n_sample;
      cycle++;
    endfunction

    function string pipeline_text();
      string text;
      text = $sformatf("skid %0d stages %s%s bank %s reads", skid.size(), (address_stage[0] != null) ? "w" : "-",
                       (address_stage[1] != null) ? "w" : "-", (bank_stage != null) ? "w" : "-");
      foreach (reads[i]) begin
        text = {text, reads[i].issued ? " i" : (reads[i].accepted + ADDRESS_CYCLES <= cycle) ? " c" : " p"};
      end
      return {text, " | ", last_event};
    endfunction

    // Configuration state entered or left at a cycle seen at the ports
    function void enter_block();
      configure = 1;
      block_pending = 0;
      wr_ready_reg = 0;
      rq_ready_reg = 0;
    endfunction

    function void leave_block();
      configure = 0;
      release_pending = 0;
      if (!bist_busy) begin
        wr_ready_reg = wr_ready_condition;
        rq_ready_reg = rq_ready_condition;
      end
    endfunction

    function void bist_start();
      bist_busy = 1;
      bist_done = 0;
      bist_fail = 0;
      bist_banks = 0;
      forget_memory();
    endfunction

    // BIST ends with the second background written back into every word
    function void bist_finish();
      bist_busy = 0;
      bist_done = 1;
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < BANK_ROWS; r++) begin
          memory[b][r] = BIST_LAST_BACKGROUND;
          memory_known[b][r] = 1;
        end
      end
      if (!configure) begin
        wr_ready_reg = wr_ready_condition;
        rq_ready_reg = rq_ready_condition;
      end
    endfunction

    // Register map
    function bit mapped(bit [14:0] address);
      return address <= 15'h0006 || (address >= 15'h0100 && address <= 15'h017F) ||
             (address >= 15'h1000 && address <= 15'h11FF);
    endfunction

    function bit [7:0] error_kind();
      bit [7:0] value;
      value = 0;
      foreach (errors[i]) begin
        value[3:0] |= errors[i].kind;
        if (errors[i].on_read) begin
          value[7] = 1;
        end else begin
          value[6] = 1;
        end
      end
      return value;
    endfunction

    // Tensors that may have been the first error, 8'h00 when there is none
    function bit [7:0] first_error_tensors();
      longint first_latest;
      bit [7:0] candidates;
      candidates = 0;
      if (errors.size() == 0) begin
        return 0;
      end
      first_latest = errors[0].latest;
      foreach (errors[i]) begin
        if (errors[i].latest < first_latest) begin
          first_latest = errors[i].latest;
        end
      end
      foreach (errors[i]) begin
        if (errors[i].earliest <= first_latest) begin
          candidates[errors[i].tensor] = 1;
        end
      end
      return candidates;
    endfunction

    function void clear_errors();
      errors.delete();
    endfunction

    function void write_error_mask(bit [7:0] value);
      error_mask = value[3:0];
    endfunction

    // Errors since the clear as ERROR_COUNT holds them, saturating at 255
    function bit [7:0] error_count();
      return (errors.size() > 255) ? 8'hFF : 8'(errors.size());
    endfunction

    // Errors that must have been recorded by now, the least that ERROR_COUNT may show
    function bit [7:0] error_count_settled();
      int count;
      count = 0;
      foreach (errors[i]) begin
        if (errors[i].latest < cycle) begin
          count++;
        end
      end
      return (count > 255) ? 8'hFF : 8'(count);
    endfunction

    function bit [7:0] descriptor_byte(int t, int i);
      descriptor_t d;
      d = descriptors[t];
      case (i)
        0: return d.base_row;
        1: return {d.valid, 4'b0000, d.format, d.layout};
        2: return d.stride_n[7:0];
        3: return {5'b00000, d.stride_n[10:8]};
        4: return d.stride_c[7:0];
        5: return {5'b00000, d.stride_c[10:8]};
        6: return d.stride_h[7:0];
        7: return {5'b00000, d.stride_h[10:8]};
        8: return d.stride_w[7:0];
        9: return {5'b00000, d.stride_w[10:8]};
        10: return d.mask0;
        11: return d.mask1;
        12: return d.mask2;
        13: return {d.entry_w, d.entry_c};
        14: return {4'b0000, d.entry_b};
        default: return 8'h00;
      endcase
    endfunction

    function void write_descriptor_byte(int t, int i, bit [7:0] value);
      case (i)
        0: descriptors[t].base_row = value & ROW_MASK;
        1: begin
          descriptors[t].layout = value[1:0];
          descriptors[t].format = value[2];
          descriptors[t].valid = value[7];
        end
        2: descriptors[t].stride_n[7:0] = value;
        3: descriptors[t].stride_n[10:8] = value[2:0] & STRIDE_HIGH_MASK;
        4: descriptors[t].stride_c[7:0] = value;
        5: descriptors[t].stride_c[10:8] = value[2:0] & STRIDE_HIGH_MASK;
        6: descriptors[t].stride_h[7:0] = value;
        7: descriptors[t].stride_h[10:8] = value[2:0] & STRIDE_HIGH_MASK;
        8: descriptors[t].stride_w[7:0] = value;
        9: descriptors[t].stride_w[10:8] = value[2:0] & STRIDE_HIGH_MASK;
        10: descriptors[t].mask0 = value & ROW_MASK;
        11: descriptors[t].mask1 = value & ROW_MASK;
        12: descriptors[t].mask2 = value & ROW_MASK;
        13: begin
          descriptors[t].entry_c = value[3:0];
          descriptors[t].entry_w = value[7:4];
        end
        14: descriptors[t].entry_b = value[3:0];
        default: ;
      endcase
    endfunction

    function bit [7:0] table_byte(int e, int i);
      if (i < 18) begin
        return table_entries[e].switches[8 * i +: 8];
      end
      if (i < 21) begin
        return table_entries[e].pattern[8 * (i - 18) +: 8];
      end
      if (i == 21) begin
        return {7'b0000000, table_entries[e].valid};
      end
      return 8'h00;
    endfunction

    function void write_table_byte(int e, int i, bit [7:0] value);
      if (i < 18) begin
        table_entries[e].switches[8 * i +: 8] = value;
      end else if (i < 21) begin
        table_entries[e].pattern[8 * (i - 18) +: 8] = value;
      end else if (i == 21) begin
        table_entries[e].valid = value[0];
      end
    endfunction

    function bit [7:0] status();
      return {3'b000, error_kind() != 0, bist_fail, bist_done, bist_busy, idle()};
    endfunction

    // Expected value of a register read; STATUS, ERROR_TENSOR and ERROR_COUNT need the caller's care
    function bit [7:0] register_value(bit [14:0] address);
      if (address == 15'h0000) begin
        return {7'b0000000, configure};
      end
      if (address == 15'h0001) begin
        return status();
      end
      if (address == 15'h0002) begin
        return error_kind();
      end
      if (address == 15'h0003) begin
        return 8'h00;
      end
      if (address == 15'h0004) begin
        return bist_banks;
      end
      if (address == 15'h0005) begin
        return error_count();
      end
      if (address == 15'h0006) begin
        return {4'b0000, error_mask};
      end
      if (address >= 15'h0100 && address <= 15'h017F) begin
        return descriptor_byte((address - 15'h0100) / 16, (address - 15'h0100) % 16);
      end
      if (address >= 15'h1000 && address <= 15'h11FF) begin
        return table_byte((address - 15'h1000) / 32, (address - 15'h1000) % 32);
      end
      return 8'h00;
    endfunction
  endclass

endpackage
