// Transaction-level reference model of Fulmar-MUDL
package fm_model;

  // Sizes
  localparam int USERS = 16;
  localparam int STATIONS = 256;
  localparam int GROUPS = 64;
  localparam int SLOTS = 32;
  localparam int PAGES = 64;
  localparam int PAGE_BYTES = 256;
  localparam int MAX_LENGTH = 2304;
  localparam int MAX_PAGES = 9;
  localparam int LIMIT_MAX = 32;
  localparam int LATENCY_SCALE = 160;
  localparam logic [31:0] ID_VALUE = 32'h464d_0a01;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_SCRATCH = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_ACCEPTED = 'h003;
  localparam int REG_DROPPED = 'h004;
  localparam int REG_COPIES = 'h005;
  localparam int REG_DEFERRED = 'h006;
  localparam int REG_COMPLETED = 'h007;
  localparam int REG_LIMIT = 'h010;
  localparam int REG_USER_DEFER = 'h020;
  localparam int REG_OCCUPANCY = 'h030;
  localparam int REG_STATION = 'h200;
  localparam int REG_SEQUENCE = 'h400;
  localparam int REG_BITMAP = 'h800;

  // The specification fixes the order of internal steps but not their
  // latency, so the model bounds each step in core_clk cycles. A walk visits
  // at most one member every two cycles. These slacks bound how late it may
  // start and how long a copy takes to reach its queue head or a release to
  // reach the occupancy counter.
  localparam int WALK_START_SLACK = 48;
  localparam int WALK_GAP_SLACK = 16;
  localparam int WALK_END_SLACK = 16;
  localparam int TABLE_ACCESS_SLACK = 4;
  localparam int HEAD_SLACK = 16;
  localparam int RELEASE_SLACK = 8;

  // A core-side register access started on one core_clk edge has written its
  // register within this many cycles: cfg_valid, then cfg_ack at most 16
  // cycles later.
  localparam int ACCESS_SLACK = 18;

  // RU sizes
  function automatic int data_tones(int size);
    case (size)
      0: return 102;
      1: return 234;
      2: return 468;
      3: return 980;
      4: return 1960;
      5: return 702;
      6: return 1448;
      default: return 0;
    endcase
  endfunction

  function automatic int position_count(int size);
    if (size < 0 || size > 4) begin
      return 0;
    end
    return 16 >> size;
  endfunction

  // Rates for one spatial stream
  function automatic int data_bits_per_symbol(int size, int mcs);
    int bits;
    int numerator;
    int denominator;
    case (mcs)
      1: begin bits = 2; numerator = 1; denominator = 2; end
      2: begin bits = 2; numerator = 3; denominator = 4; end
      3: begin bits = 4; numerator = 1; denominator = 2; end
      4: begin bits = 4; numerator = 3; denominator = 4; end
      5: begin bits = 6; numerator = 2; denominator = 3; end
      6: begin bits = 6; numerator = 3; denominator = 4; end
      7: begin bits = 6; numerator = 5; denominator = 6; end
      8: begin bits = 8; numerator = 3; denominator = 4; end
      9: begin bits = 8; numerator = 5; denominator = 6; end
      10: begin bits = 10; numerator = 3; denominator = 4; end
      11: begin bits = 10; numerator = 5; denominator = 6; end
      12: begin bits = 12; numerator = 3; denominator = 4; end
      13: begin bits = 12; numerator = 5; denominator = 6; end
      default: begin bits = 1; numerator = 1; denominator = 2; end
    endcase
    return (data_tones(size) * bits * numerator) / denominator;
  endfunction

  function automatic int symbol_count(int length, int size, int mcs);
    int bits;
    int rate;
    bits = 8 * (length + 8) + 16;
    rate = data_bits_per_symbol(size, mcs);
    return (bits + rate - 1) / rate;
  endfunction

  function automatic int base_size(int users);
    if (users <= 1) begin
      return 4;
    end
    if (users == 2) begin
      return 3;
    end
    if (users <= 4) begin
      return 2;
    end
    if (users <= 8) begin
      return 1;
    end
    return 0;
  endfunction

  // Cycles from an idle request to the last beat, the same schedule for every plan
  function automatic int plan_latency(int users);
    return (48 + fm_pkg::LENGTH_EVALUATORS - 1) / fm_pkg::LENGTH_EVALUATORS + 15 + (users > 2 ? (users + 1) / 2 : 1);
  endfunction

  function automatic int word_count(int length);
    return 1 + (length + 7) / 8;
  endfunction

  // One user of a plan
  class plan_entry;
    int user;
    int station;
    int mcs;
    int length;
    int size;
    int position;
    int symbols;
  endclass

  // RU plan of one PPDU, entries in ascending user slot
  class ru_plan;
    plan_entry entries[$];
    int base;
    int symbols;

    function void add(int user, int station, int mcs, int length);
      plan_entry entry;
      entry = new();
      entry.user = user;
      entry.station = station;
      entry.mcs = mcs;
      entry.length = length;
      entries.push_back(entry);
    endfunction

    // Base size, two fit passes, layout and padding
    function void allocate();
      int count;
      int free;
      int offset;
      int longest;
      int need;
      count = entries.size();
      symbols = 0;
      if (count == 0) begin
        return;
      end
      base = base_size(count);
      free = position_count(base) - count;
      foreach (entries[i]) begin
        entries[i].size = base;
        entries[i].symbols = symbol_count(entries[i].length, base, entries[i].mcs);
      end

      // fit passes
      for (int pass = 0; pass < 2; pass++) begin
        longest = 0;
        foreach (entries[i]) begin
          if (entries[i].symbols > entries[longest].symbols) begin
            longest = i;
          end
        end
        need = 1 << (entries[longest].size - base);
        if (entries[longest].size < 4 && free >= need) begin
          free -= need;
          entries[longest].size++;
          entries[longest].symbols = symbol_count(entries[longest].length, entries[longest].size, entries[longest].mcs);
        end
      end

      // layout, largest first
      offset = 0;
      for (int size = 4; size >= 0; size--) begin
        foreach (entries[i]) begin
          if (entries[i].size == size) begin
            entries[i].position = (offset << base) >> size;
            offset += 1 << (size - base);
          end
        end
      end

      // padding
      foreach (entries[i]) begin
        if (entries[i].symbols > symbols) begin
          symbols = entries[i].symbols;
        end
      end
    endfunction

    // Empty when every user holds an aligned RU of the 160 MHz tree, no two
    // overlap and every size is one the plan's user count can give
    function string tiling_error();
      bit used [16];
      int first;
      int lowest;
      foreach (used[i]) begin
        used[i] = 1'b0;
      end
      lowest = base_size(entries.size());
      foreach (entries[i]) begin
        if (entries[i].size < lowest || entries[i].size > lowest + 2 || entries[i].size > 4) begin
          return $sformatf("user %0d has RU size code %0d, outside %0d to %0d for %0d users",
                           entries[i].user, entries[i].size, lowest, lowest + 2, entries.size());
        end
        if (entries[i].position >= position_count(entries[i].size)) begin
          return $sformatf("user %0d has position %0d, beyond the %0d positions of size code %0d",
                           entries[i].user, entries[i].position, position_count(entries[i].size), entries[i].size);
        end
        first = entries[i].position << entries[i].size;
        for (int k = first; k < first + (1 << entries[i].size); k++) begin
          if (used[k]) begin
            return $sformatf("user %0d (size code %0d, position %0d) overlaps another user at RU106 position %0d",
                             entries[i].user, entries[i].size, entries[i].position, k);
          end
          used[k] = 1'b1;
        end
      end
      return "";
    endfunction
  endclass

  // Anything whose internal time the pins only bound
  class timed_event;
    longint earliest;
    longint latest;

    function new(longint earliest_cycle, longint latest_cycle);
      earliest = earliest_cycle;
      latest = latest_cycle;
    endfunction
  endclass

  // Counter of events known within time bounds
  class event_counter;
    int unsigned base;
    timed_event events[$];

    function new();
      base = 0;
    endfunction

    function void add(timed_event item);
      events.push_back(item);
    endfunction

    function void add_at(longint cycle);
      timed_event item;
      item = new(cycle, cycle);
      events.push_back(item);
    endfunction

    function void clear();
      base = 0;
      events.delete();
    endfunction

    // events that surely happened before cycle
    function int unsigned low(longint cycle);
      int unsigned count;
      count = base;
      foreach (events[i]) begin
        if (events[i].latest < cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // events that may have happened before cycle
    function int unsigned high(longint cycle);
      int unsigned count;
      count = base;
      foreach (events[i]) begin
        if (events[i].earliest < cycle) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

  typedef class msdu_record;
  typedef class copy_record;

  // One member visit of a walk
  class visit_record extends timed_event;
    msdu_record msdu;
    int station;
    int user;
    bit admit;
    int sequence_after;
    copy_record copy;

    function new(longint earliest_cycle, longint latest_cycle);
      super.new(earliest_cycle, latest_cycle);
    endfunction
  endclass

  // One MSDU from its first beat to its completion
  class msdu_record;
    int id;
    int number;
    int slot;
    int group;
    int ac;
    int length;
    byte unsigned payload [];
    bit oversize;
    int pages;
    bit started;
    bit ended;
    longint first_cycle;
    longint last_cycle;
    int members;
    int sent;
    int deferred;
    int outstanding;
    longint last_request;
    longint first_release;
    longint walk_earliest_start;
    longint walk_earliest_end;
    longint walk_latest_end;
    bit completed;

    function new(int identity, int group_id, int access_category, int byte_count);
      id = identity;
      group = group_id;
      ac = access_category;
      length = byte_count;
      payload = new[byte_count];
      oversize = byte_count > MAX_LENGTH;
      pages = 0;
      started = 0;
      ended = 0;
      members = 0;
      sent = 0;
      deferred = 0;
      outstanding = 0;
      last_request = 0;
      first_release = -1;
      completed = 0;
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction

    // Payload of DMA beat k, zero past the length
    function logic [255:0] beat_data(int k);
      logic [255:0] data;
      data = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * k + i < length) begin
          data[8*i +: 8] = payload[32 * k + i];
        end
      end
      return data;
    endfunction

    function int last_keep_count();
      return length - 32 * (beats() - 1);
    endfunction

    // The completion word the DMA must see
    function logic [31:0] completion();
      logic [31:0] word;
      word = '0;
      word[7:0] = number[7:0];
      word[16:8] = oversize ? 9'd0 : sent[8:0];
      word[25:17] = oversize ? 9'd0 : deferred[8:0];
      word[26] = oversize;
      return word;
    endfunction

    function longint earliest_done();
      longint cycle;
      cycle = walk_earliest_end;
      if (outstanding == 0 && sent > 0 && last_request + 1 > cycle) begin
        cycle = last_request + 1;
      end
      return cycle;
    endfunction

    function bit may_be_done(longint cycle);
      return ended && outstanding == 0 && earliest_done() <= cycle;
    endfunction
  endclass

  // One admitted copy in its user's queue
  class copy_record;
    msdu_record msdu;
    visit_record visit;
    int user;
    int station;
    int mcs;
    int sequence_number;
    logic [47:0] addresses [$];
    int next_word;

    function int words();
      return word_count(msdu.length);
    endfunction

    function logic [63:0] header(logic [47:0] receiver);
      logic [63:0] word;
      word = '0;
      word[47:0] = receiver;
      word[59:48] = sequence_number[11:0];
      word[61:60] = msdu.ac[1:0];
      return word;
    endfunction

    // Word k of the copy, the header first and then payload with bytes past the length cleared
    function logic [63:0] payload_word(int k);
      logic [63:0] word;
      int first;
      word = '0;
      first = 8 * (k - 1);
      for (int i = 0; i < 8; i++) begin
        if (first + i < msdu.length) begin
          word[8*i +: 8] = msdu.payload[first + i];
        end
      end
      return word;
    endfunction

    function string describe();
      return $sformatf("copy of MSDU %0d (number %0d, %0d bytes) for station %0d on user %0d",
                       msdu.id, msdu.number, msdu.length, station, user);
    endfunction

    function bit may_carry(logic [47:0] address);
      foreach (addresses[i]) begin
        if (addresses[i] === address) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // Station and sequence table entry of one station, as software loaded it
  class station_state;
    bit loaded;
    logic [47:0] address;
    int user;
    int mcs;
    bit changing;
    logic [47:0] old_address;
    longint change_start;
    longint change_end;
    logic [47:0] address_history [$];
    int newest_seen;

    bit sequence_loaded;
    int sequence_entry;
    int sequence_settled;
    visit_record history [$];
    int sequence_choices [$];

    function new();
      loaded = 0;
      changing = 0;
      newest_seen = -1;
      sequence_loaded = 0;
    endfunction

    // position of an address in the order software wrote them
    function int address_age(logic [47:0] receiver);
      for (int i = address_history.size() - 1; i >= 0; i--) begin
        if (address_history[i] === receiver) begin
          return i;
        end
      end
      return -1;
    endfunction

    function logic [63:0] entry(logic [47:0] receiver);
      logic [63:0] word;
      word = '0;
      word[47:0] = receiver;
      word[51:48] = user[3:0];
      word[55:52] = mcs[3:0];
      return word;
    endfunction
  endclass

  // Queue and counters of one user slot
  class user_state;
    int limit;
    int limit_choices [$];
    copy_record copies [$];
    int planned;
    int admitted;
    int released;
    timed_event releases [$];
    int requests_in_flight;
    longint releases_blocked_until;
    event_counter admit_events;
    event_counter release_events;
    event_counter defer_events;

    function new();
      admit_events = new();
      release_events = new();
      defer_events = new();
      reset();
    endfunction

    function void reset();
      limit = LIMIT_MAX;
      limit_choices.delete();
      copies.delete();
      planned = 0;
      admitted = 0;
      released = 0;
      releases.delete();
      requests_in_flight = 0;
      releases_blocked_until = 0;
      admit_events.clear();
      release_events.clear();
      defer_events.clear();
    endfunction

    // occupancy counting only releases that have surely arrived
    function int occupancy_high(longint cycle);
      int pending;
      pending = 0;
      foreach (releases[i]) begin
        if (releases[i].latest >= cycle) begin
          pending++;
        end
      end
      return admitted - released + pending;
    endfunction

    // occupancy if every release made or requested had already arrived
    function int occupancy_low();
      return admitted - released - requests_in_flight;
    endfunction
  endclass

  // One register access seen from the pins
  class register_window;
    bit write;
    int address;
    logic [31:0] data;
    longint start;
    longint unsigned low;
    longint unsigned high;
    logic [31:0] choices [$];
    bit any_value;

    // Crossing, in core_clk cycles
    bit taken;
    longint taken_cycle;
    bit abandoned;
    longint dropped_cycle;
    longint reset_cycles [$];
    string outcome;

    // Station entry before a high-word write, and the copies that the write
    // offered its address to
    station_state entry_before;
    copy_record offered_copies [$];

    function new(bit is_write, int register_address, logic [31:0] write_data, longint cycle);
      write = is_write;
      address = register_address;
      data = write_data;
      start = cycle;
      low = 64'hffff_ffff_ffff_ffff;
      high = 0;
      any_value = 0;
      taken = 0;
      abandoned = 0;
      outcome = "";
    endfunction

    // Outside test mode the core side finishes an access four core edges
    // after the reg_clk edge that took it at the earliest, and finishes none
    // on the edge before the first cycle of a core reset, where the reset's
    // next value is already set. A reset whose first cycle comes within five
    // edges of the taking edge therefore always restarts the access.
    function bit restarted_by_reset();
      return taken && reset_cycles.size() > 0 && reset_cycles[0] <= taken_cycle + 5;
    endfunction

    function bit reset_between(longint first, longint last);
      foreach (reset_cycles[i]) begin
        if (reset_cycles[i] >= first && reset_cycles[i] <= last) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_range(longint unsigned lowest, longint unsigned highest);
      if (lowest < low) begin
        low = lowest;
      end
      if (highest > high) begin
        high = highest;
      end
    endfunction

    function void take_value(logic [31:0] value);
      foreach (choices[i]) begin
        if (choices[i] === value) begin
          return;
        end
      end
      choices.push_back(value);
    endfunction

    function bit accepts(logic [31:0] value);
      if (any_value) begin
        return 1;
      end
      foreach (choices[i]) begin
        if (choices[i] === value) begin
          return 1;
        end
      end
      return high >= low && value >= low && value <= high;
    endfunction

    function string expected();
      string text;
      text = "";
      foreach (choices[i]) begin
        text = {text, $sformatf(" %08h", choices[i])};
      end
      if (high >= low) begin
        text = {text, $sformatf(" %0d..%0d", low, high)};
      end
      return text;
    endfunction
  endclass

  // The whole block
  class reference;
    longint now;
    bit failed;
    string failure;

    station_state stations [STATIONS];
    bit [255:0] bitmap [GROUPS];
    bit [7:0] bitmap_loaded [GROUPS];
    user_state users [USERS];
    logic [31:0] held_low;
    bit held_low_known;
    logic [31:0] scratch;
    bit scratch_known;

    // MSDUs and completions
    msdu_record msdus [$];
    int started;
    int completions_taken;
    event_counter accepted_events;
    event_counter dropped_events;
    event_counter completed_events;
    event_counter copy_events;
    event_counter defer_events;
    visit_record pending_visits [$];
    longint last_walk_earliest_end;
    longint last_walk_latest_end;

    // Allocator
    bit plan_busy;
    bit plan_held;
    bit plan_measured;
    longint plan_start;
    longint plan_snapshot;
    longint plan_first_beat;
    int plan_beats_seen;
    int plan_lane_user [$];
    int plan_lane_station [$];
    int plan_lane_ru [$];
    int plan_lane_mcs [$];
    int plan_lane_length [$];
    int plan_beat_symbols [$];
    int plan_beat_valid [$];
    int plan_beat_last [$];
    int plans_done;
    int worst_plan_cycles;
    int users_in_plans [$];

    // PHY answers
    int words_answered;
    int underruns;

    // Evidence that timing-dependent cases happened
    int overlapped_rewrites;
    int sequence_found_updated;
    int sequence_found_unchanged;
    int writes_performed;
    int writes_withdrawn;
    int writes_uncertain;

    register_window window;
    register_window last_abandoned;

    function new();
      foreach (stations[i]) begin
        stations[i] = new();
      end
      foreach (users[i]) begin
        users[i] = new();
      end
      foreach (bitmap_loaded[i]) begin
        bitmap_loaded[i] = '0;
        bitmap[i] = '0;
      end
      accepted_events = new();
      dropped_events = new();
      completed_events = new();
      copy_events = new();
      defer_events = new();
      failed = 0;
      failure = "";
      now = 0;
      held_low_known = 0;
      scratch_known = 0;
      worst_plan_cycles = 0;
      plans_done = 0;
      words_answered = 0;
      underruns = 0;
      overlapped_rewrites = 0;
      sequence_found_updated = 0;
      sequence_found_unchanged = 0;
      writes_performed = 0;
      writes_withdrawn = 0;
      writes_uncertain = 0;
      core_reset();
    endfunction

    function void fail(string why);
      if (!failed) begin
        failed = 1;
        failure = why;
        $display("BENCH FAIL cycle %0d: %s", now, why);
      end
    endfunction

    // Core reset in effect, which returns everything but the tables to reset
    function void core_reset();
      int choices [$];
      int value;
      if (window != null) begin
        window.reset_cycles.push_back(now);
      end
      foreach (stations[s]) begin
        if (stations[s].history.size() > 0) begin
          choices.delete();
          value = stations[s].sequence_settled;
          foreach (stations[s].history[i]) begin
            if (stations[s].history[i].latest < now) begin
              value = stations[s].history[i].sequence_after;
            end
          end
          choices.push_back(value);
          foreach (stations[s].history[i]) begin
            if (stations[s].history[i].latest >= now && stations[s].history[i].earliest <= now) begin
              choices.push_back(stations[s].history[i].sequence_after);
            end
          end
          stations[s].history.delete();
          stations[s].sequence_settled = choices[0];
          stations[s].sequence_entry = choices[0];
          if (choices.size() > 1) begin
            stations[s].sequence_choices = choices;
          end
        end
        if (stations[s].changing && now > stations[s].change_end) begin
          stations[s].changing = 0;
        end
      end
      foreach (users[u]) begin
        users[u].reset();
      end
      msdus.delete();
      pending_visits.delete();
      started = 0;
      completions_taken = 0;
      accepted_events.clear();
      dropped_events.clear();
      completed_events.clear();
      copy_events.clear();
      defer_events.clear();
      last_walk_earliest_end = now;
      last_walk_latest_end = now;
      plan_busy = 0;
      plan_held = 0;
      plan_clear_beats();
      scratch = 0;
      scratch_known = 1;
    endfunction

    // Per-cycle upkeep
    function void tick(longint cycle);
      visit_record kept [$];
      now = cycle;
      foreach (pending_visits[i]) begin
        if (pending_visits[i].latest < now - 1) begin
          stations[pending_visits[i].station].sequence_settled = pending_visits[i].sequence_after;
          void'(stations[pending_visits[i].station].history.pop_front());
        end else begin
          kept.push_back(pending_visits[i]);
        end
      end
      pending_visits = kept;
      if (window != null && window.abandoned && now > window.dropped_cycle + 3 + ACCESS_SLACK) begin
        access_resolve(now - 1);
      end
      if (window != null) begin
        window_sample();
      end
    endfunction

    // Pending work on a station, a group or a user
    function bit station_pending(int station);
      foreach (pending_visits[i]) begin
        if (pending_visits[i].station == station) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit group_pending(int group);
      foreach (msdus[i]) begin
        if (msdus[i].group == group && !msdus[i].oversize && msdus[i].ended && msdus[i].walk_latest_end >= now) begin
          return 1;
        end
        if (msdus[i].group == group && msdus[i].started && !msdus[i].ended) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit user_pending(int user);
      foreach (pending_visits[i]) begin
        if (pending_visits[i].user == user) begin
          return 1;
        end
      end
      foreach (msdus[i]) begin
        if (msdus[i].started && !msdus[i].ended) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Register accesses
    function logic [31:0] status_word(bit most_free);
      logic [31:0] word;
      int pages_used;
      word = '0;
      pages_used = 0;
      foreach (msdus[i]) begin
        if (!most_free || !msdus[i].may_be_done(now)) begin
          pages_used += msdus[i].pages;
        end
      end
      word[6:0] = 7'(PAGES - pages_used);
      word[13:8] = 6'(SLOTS - (started - completions_taken));
      return word;
    endfunction

    // Values the register at the window's address may hold in this cycle
    function void window_sample();
      int address;
      int user;
      int station;
      logic [31:0] value;
      address = window.address;
      user = address & 15;
      if (address == REG_ID) begin
        window.take_value(ID_VALUE);
      end else if (address == REG_SCRATCH) begin
        if (scratch_known) begin
          window.take_value(scratch);
        end else begin
          window.any_value = 1;
        end
      end else if (address == REG_STATUS) begin
        status_sample();
      end else if (address == REG_ACCEPTED) begin
        window.take_range(accepted_events.low(now - 2), accepted_events.high(now));
      end else if (address == REG_DROPPED) begin
        window.take_range(dropped_events.low(now - 2), dropped_events.high(now));
      end else if (address == REG_COPIES) begin
        window.take_range(copy_events.low(now - 2), copy_events.high(now));
      end else if (address == REG_DEFERRED) begin
        window.take_range(defer_events.low(now - 2), defer_events.high(now));
      end else if (address == REG_COMPLETED) begin
        window.take_range(completed_events.low(now - 2), completed_events.high(now));
      end else if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
        if (users[user].limit_choices.size() > 0) begin
          foreach (users[user].limit_choices[i]) begin
            window.take_value(users[user].limit_choices[i]);
          end
        end else begin
          window.take_value(users[user].limit);
        end
      end else if (address >= REG_USER_DEFER && address < REG_USER_DEFER + 16) begin
        window.take_range(users[user].defer_events.low(now - 2), users[user].defer_events.high(now));
      end else if (address >= REG_OCCUPANCY && address < REG_OCCUPANCY + 16) begin
        occupancy_sample(user);
      end else if (address >= REG_STATION && address < REG_SEQUENCE) begin
        station_sample((address - REG_STATION) >> 1, address[0]);
      end else if (address >= REG_SEQUENCE && address < REG_SEQUENCE + STATIONS) begin
        sequence_sample(address - REG_SEQUENCE);
      end else if (address >= REG_BITMAP && address < REG_BITMAP + 8 * GROUPS) begin
        if (bitmap_loaded[(address - REG_BITMAP) >> 3][address & 7]) begin
          value = bitmap[(address - REG_BITMAP) >> 3][32 * (address & 7) +: 32];
          window.take_value(value);
        end else begin
          window.any_value = 1;
        end
      end else begin
        window.take_value(32'h0);
      end
    endfunction

    function void status_sample();
      logic [31:0] low_word;
      logic [31:0] high_word;
      logic [31:0] word;
      low_word = status_word(0);
      high_word = status_word(1);
      for (int pages = int'(low_word[6:0]); pages <= int'(high_word[6:0]); pages++) begin
        word = low_word;
        word[6:0] = 7'(pages);
        window.take_value(word);
      end
    endfunction

    function void occupancy_sample(int user);
      int low;
      int high;
      high = users[user].admit_events.high(now) - users[user].release_events.low(now - 2);
      low = users[user].admit_events.low(now - 2) - users[user].release_events.high(now);
      if (low < 0) begin
        low = 0;
      end
      for (int value = low; value <= high; value++) begin
        window.take_value(value);
      end
    endfunction

    function logic [31:0] station_word(int station, bit high_word, logic [47:0] address);
      logic [63:0] word;
      word = stations[station].entry(address);
      return high_word ? {8'h0, word[55:32]} : word[31:0];
    endfunction

    function void station_sample(int station, bit high_word);
      station_state entry;
      entry = stations[station];
      if (!entry.loaded) begin
        window.any_value = 1;
        return;
      end
      window.take_value(station_word(station, high_word, entry.address));
      if (entry.changing && now <= entry.change_end) begin
        window.take_value(station_word(station, high_word, entry.old_address));
      end
    endfunction

    function void sequence_sample(int station);
      station_state entry;
      int value;
      entry = stations[station];
      if (!entry.sequence_loaded) begin
        window.any_value = 1;
        return;
      end
      if (entry.sequence_choices.size() > 0) begin
        foreach (entry.sequence_choices[i]) begin
          window.take_value(entry.sequence_choices[i]);
        end
        return;
      end
      value = entry.sequence_settled;
      foreach (entry.history[i]) begin
        if (entry.history[i].latest < now) begin
          value = entry.history[i].sequence_after;
        end
      end
      window.take_value(value);
      foreach (entry.history[i]) begin
        if (entry.history[i].latest >= now && entry.history[i].earliest <= now) begin
          window.take_value(entry.history[i].sequence_after);
        end
      end
    endfunction

    // A table access may hold up a walk by one member slot
    function void delay_walks();
      foreach (pending_visits[i]) begin
        pending_visits[i].latest += TABLE_ACCESS_SLACK;
      end
      foreach (msdus[i]) begin
        if (msdus[i].walk_latest_end >= now) begin
          msdus[i].walk_latest_end += TABLE_ACCESS_SLACK;
        end
      end
      if (last_walk_latest_end >= now) begin
        last_walk_latest_end += TABLE_ACCESS_SLACK;
      end
    endfunction

    // Start of an access on the pins
    function void access_open(bit write, int address, logic [31:0] data);
      if (window != null && window.abandoned) begin
        access_resolve(now - 1);
      end
      window = new(write, address, data, now);
      if (address >= REG_STATION && address < REG_SEQUENCE + STATIONS) begin
        delay_walks();
      end
      if (write) begin
        write_open(address, data);
      end else begin
        window_sample();
      end
    endfunction

    function void write_open(int address, logic [31:0] data);
      int station;
      int group;
      station_state entry;
      copy_record copy;
      if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
        if (user_pending(address & 15)) begin
          fail($sformatf("bench: limit of user %0d written while its copies are being admitted", address & 15));
        end
      end else if (address >= REG_STATION && address < REG_SEQUENCE && address[0]) begin
        station = (address - REG_STATION) >> 1;
        entry = stations[station];
        if (!held_low_known) begin
          fail($sformatf("bench: station %0d high word written without a known low word", station));
          return;
        end
        if (entry.loaded && station_pending(station) && (entry.user != int'(data[19:16]) || entry.mcs != int'(data[23:20]))) begin
          fail($sformatf("bench: station %0d changes user or MCS while a walk visits it", station));
        end
        window.entry_before = new entry;
        if (entry.loaded) begin
          entry.changing = 1;
          entry.old_address = entry.address;
          entry.change_start = now;
          entry.change_end = 64'h7fff_ffff_ffff_ffff;
        end
        entry.address = {data[15:0], held_low};
        entry.user = data[19:16];
        entry.mcs = data[23:20];
        entry.address_history.push_back(entry.address);
        foreach (pending_visits[i]) begin
          copy = pending_visits[i].copy;
          if (copy == null) begin
            continue;
          end
          if (pending_visits[i].station == station && entry.loaded) begin
            copy.addresses.push_back(entry.address);
            window.offered_copies.push_back(copy);
          end
        end
        entry.loaded = 1;
      end else if (address >= REG_SEQUENCE && address < REG_SEQUENCE + STATIONS) begin
        station = address - REG_SEQUENCE;
        if (station_pending(station)) begin
          fail($sformatf("bench: sequence entry of station %0d written while a walk visits it", station));
        end
      end else if (address >= REG_BITMAP && address < REG_BITMAP + 8 * GROUPS) begin
        group = (address - REG_BITMAP) >> 3;
        if (group_pending(group)) begin
          fail($sformatf("bench: bitmap of group %0d written while one of its MSDUs waits", group));
        end
      end
    endfunction

    // Acknowledge seen on the pins, so the access was performed inside the window
    function void access_close(logic [31:0] read_data);
      string note;
      if (window == null) begin
        return;
      end
      window_sample();
      if (window.write) begin
        if (read_data !== 32'h0) begin
          fail($sformatf("register write to %03h acknowledged with read data %08h, expected 0", window.address, read_data));
        end

        // An acknowledge seen while a core reset is in effect, or just after,
        // was raised before it, since it crosses within three reg_clk edges
        // and the reset lasts at least 100 ns. The reset has then returned a
        // core register to its reset value.
        if (!core_register(window.address) || window.reset_cycles.size() == 0 || window.reset_cycles[$] + 2 < now) begin
          write_perform(window.address, window.data, 1);
        end
      end else begin
        if (!window.accepts(read_data)) begin
          note = "";
          if (last_abandoned != null && last_abandoned.address == window.address) begin
            note = $sformatf(" (the write of %08h abandoned by the last reg_clk reset was %s)", last_abandoned.data,
                             last_abandoned.outcome);
          end
          fail($sformatf("register %03h read %08h, expected%s%s", window.address, read_data, window.expected(), note));
        end
        read_adopt(window.address, read_data);
      end
      window = null;
    endfunction

    // Registers that a core reset returns to their reset value
    function bit core_register(int address);
      return address == REG_SCRATCH || (address >= REG_LIMIT && address < REG_LIMIT + 16);
    endfunction

    // First reg_clk edge after reg_req rose. The request is taken only when
    // neither the reset nor its next value is set on that edge.
    function void access_sampled(bit request_taken);
      if (window == null) begin
        return;
      end
      window.taken = request_taken;
      window.taken_cycle = now;
    endfunction

    // An access abandoned by a reg_clk reset before its acknowledge. A write
    // is judged once the core reset is known for every cycle in which the
    // core side could still start or finish it.
    function void access_abandon();
      if (window == null) begin
        return;
      end
      window.abandoned = 1;
      window.dropped_cycle = now;
      if (!window.write || !window.taken) begin
        access_resolve(now);
      end
    endfunction

    // Outcome of an abandoned write. Through the two-flop synchronizer the
    // core side may start it from 3 cycles after the reg_clk edge that took
    // the request to 3 after the edge that dropped it, and surely sees it
    // from 4 after the first to 1 after the second. A sure start that no core
    // reset meets within ACCESS_SLACK performs the write. When the core reset
    // covers every possible start, nothing is performed, and otherwise the
    // write may or may not have happened. For a core register only starts
    // after the last core reset count.
    function void access_resolve(longint known_until);
      longint last_reset;
      bit possible;
      bit sure;
      if (window.write) begin
        last_reset = -1;
        if (core_register(window.address) && window.reset_cycles.size() > 0) begin
          last_reset = window.reset_cycles[$];
        end
        possible = 0;
        sure = 0;
        if (window.taken) begin
          for (longint c = window.taken_cycle + 3; c <= window.dropped_cycle + 3; c++) begin
            if (c <= last_reset || window.reset_between(c, c)) begin
              continue;
            end
            possible = 1;
            if (c >= window.taken_cycle + 4 && c <= window.dropped_cycle + 1 && c + ACCESS_SLACK <= known_until
                && !window.reset_between(c + 1, c + ACCESS_SLACK)) begin
              sure = 1;
            end
          end
        end
        if (sure) begin
          window.outcome = "performed";
          writes_performed++;
          write_perform(window.address, window.data, 1);
        end else if (possible) begin
          window.outcome = "perhaps performed";
          writes_uncertain++;
          write_perform(window.address, window.data, 0);
        end else begin
          window.outcome = "not performed";
          writes_withdrawn++;
          write_withdraw();
        end
        last_abandoned = window;
      end
      window = null;
    endfunction

    // A station high-word write that was not performed leaves the entry as it was
    function void write_withdraw();
      station_state entry;
      station_state saved;
      int station;
      saved = window.entry_before;
      if (saved == null) begin
        return;
      end
      station = (window.address - REG_STATION) >> 1;
      entry = stations[station];
      entry.loaded = saved.loaded;
      entry.address = saved.address;
      entry.user = saved.user;
      entry.mcs = saved.mcs;
      entry.changing = saved.changing;
      entry.old_address = saved.old_address;
      entry.change_start = saved.change_start;
      entry.change_end = saved.change_end;
      if (entry.loaded) begin
        entry.address_history.push_back(entry.address);
      end
      foreach (window.offered_copies[i]) begin
        void'(window.offered_copies[i].addresses.pop_back());
      end
    endfunction

    // Apply a write, which may not have happened when certain is 0
    function void write_perform(int address, logic [31:0] data, bit certain);
      int station;
      int group;
      int user;
      int value;
      station_state entry;
      copy_record copy;
      user = address & 15;
      if (address == REG_SCRATCH) begin
        scratch = data;
        scratch_known = certain;
      end else if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
        value = (data > 32'd32) ? 32 : int'(data);
        if (certain) begin
          users[user].limit = value;
          users[user].limit_choices.delete();
        end else begin
          users[user].limit_choices.delete();
          users[user].limit_choices.push_back(users[user].limit);
          users[user].limit_choices.push_back(value);
        end
      end else if (address >= REG_STATION && address < REG_SEQUENCE) begin
        station = (address - REG_STATION) >> 1;
        entry = stations[station];
        if (!address[0]) begin
          held_low = data;
          held_low_known = certain;
        end else begin
          entry.change_end = now;
          if (certain) begin
            foreach (pending_visits[i]) begin
              copy = pending_visits[i].copy;
              if (copy == null) begin
                continue;
              end
              if (pending_visits[i].station == station && pending_visits[i].earliest > now) begin
                copy.addresses.delete();
                copy.addresses.push_back(entry.address);
              end
            end
          end else begin
            entry.change_end = 64'h7fff_ffff_ffff_ffff;
          end
        end
      end else if (address >= REG_SEQUENCE && address < REG_SEQUENCE + STATIONS) begin
        station = address - REG_SEQUENCE;
        entry = stations[station];
        if (certain || !entry.sequence_loaded) begin
          entry.sequence_choices.delete();
        end else begin
          entry.sequence_choices.delete();
          entry.sequence_choices.push_back(entry.sequence_entry);
          entry.sequence_choices.push_back(int'(data));
        end
        entry.sequence_loaded = 1;
        entry.sequence_entry = int'(data);
        entry.sequence_settled = int'(data);
        entry.history.delete();
      end else if (address >= REG_BITMAP && address < REG_BITMAP + 8 * GROUPS) begin
        group = (address - REG_BITMAP) >> 3;
        bitmap[group][32 * (address & 7) +: 32] = data;
        bitmap_loaded[group][address & 7] = certain;
      end
    endfunction

    // A read resolves an entry whose content was uncertain
    function void read_adopt(int address, logic [31:0] value);
      int station;
      int user;
      int group;
      user = address & 15;
      if (address == REG_SCRATCH) begin
        scratch = value;
        scratch_known = 1;
      end else if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
        if (users[user].limit_choices.size() > 0) begin
          users[user].limit = int'(value);
          users[user].limit_choices.delete();
        end
      end else if (address >= REG_STATION && address < REG_SEQUENCE) begin
        station = (address - REG_STATION) >> 1;
        if (stations[station].changing && stations[station].change_end == 64'h7fff_ffff_ffff_ffff) begin
          if (station_word(station, address[0], stations[station].address) === value) begin
            stations[station].change_end = now;
          end else begin
            stations[station].address = stations[station].old_address;
            stations[station].address_history.push_back(stations[station].old_address);
            stations[station].changing = 0;
          end
        end
      end else if (address >= REG_SEQUENCE && address < REG_SEQUENCE + STATIONS) begin
        station = address - REG_SEQUENCE;
        if (stations[station].sequence_choices.size() > 0) begin
          if (int'(value) == stations[station].sequence_choices[0]) begin
            sequence_found_unchanged++;
          end else begin
            sequence_found_updated++;
          end
          stations[station].sequence_choices.delete();
          stations[station].sequence_entry = int'(value);
          stations[station].sequence_settled = int'(value);
        end
      end else if (address >= REG_BITMAP && address < REG_BITMAP + 8 * GROUPS) begin
        group = (address - REG_BITMAP) >> 3;
        if (!bitmap_loaded[group][address & 7]) begin
          bitmap[group][32 * (address & 7) +: 32] = value;
          bitmap_loaded[group][address & 7] = 1;
        end
      end
    endfunction

    // Ingress slots and pages
    function int slots_in_use();
      return started - completions_taken;
    endfunction

    // Pages that are surely still held
    function int pages_surely_used();
      int count;
      count = 0;
      foreach (msdus[i]) begin
        if (!msdus[i].may_be_done(now)) begin
          count += msdus[i].pages;
        end
      end
      return count;
    endfunction

    function void first_beat(msdu_record msdu);
      if (slots_in_use() >= SLOTS) begin
        fail($sformatf("DMA beat starting MSDU %0d taken while all %0d MSDU slots are in use", msdu.id, SLOTS));
      end
      msdu.number = started % 256;
      msdu.slot = started % SLOTS;
      msdu.started = 1;
      msdu.first_cycle = now;
      started++;
      accepted_events.add_at(now);
      msdus.push_back(msdu);
    endfunction

    // Beat k taken, and a page with the first beat of each page
    function void beat_taken(msdu_record msdu, int k);
      if (k % 8 == 0 && k < 8 * MAX_PAGES) begin
        if (pages_surely_used() >= PAGES) begin
          fail($sformatf("DMA beat %0d of MSDU %0d took a page while none was free", k, msdu.id));
        end
        msdu.pages++;
      end
    endfunction

    // Last beat taken, so the MSDU is dropped when oversize and walked otherwise
    function void last_beat(msdu_record msdu);
      timed_event dropped;
      msdu.ended = 1;
      msdu.last_cycle = now;
      if (msdu.oversize) begin
        dropped = new(msdu.first_cycle + 72, now + WALK_START_SLACK);
        dropped_events.add(dropped);
        msdu.walk_earliest_start = now;
        msdu.walk_earliest_end = now + 1;
        msdu.walk_latest_end = now;
        return;
      end
      walk(msdu);
    endfunction

    // Replication of one MSDU, in acceptance order
    function void walk(msdu_record msdu);
      longint earliest_start;
      longint latest_start;
      int index;
      visit_record visit;
      copy_record copy;
      station_state entry;
      user_state slot;
      int occupancy_high;
      int occupancy_low;
      int limit;
      int next;
      int deferred;
      bit admit;

      earliest_start = msdu.last_cycle + 1;
      if (last_walk_earliest_end > earliest_start) begin
        earliest_start = last_walk_earliest_end;
      end
      latest_start = msdu.last_cycle + WALK_START_SLACK;
      if (last_walk_latest_end + WALK_GAP_SLACK > latest_start) begin
        latest_start = last_walk_latest_end + WALK_GAP_SLACK;
      end
      if (window != null) begin
        if (window.write && (window.address >= REG_LIMIT && window.address < REG_LIMIT + 16
            || window.address >= REG_SEQUENCE && window.address < REG_SEQUENCE + STATIONS
            || window.address >= REG_BITMAP + 8 * msdu.group && window.address < REG_BITMAP + 8 * msdu.group + 8)) begin
          fail($sformatf("bench: MSDU %0d ends while register %03h is being written", msdu.id, window.address));
        end
      end
      if (bitmap_loaded[msdu.group] != 8'hff) begin
        fail($sformatf("bench: group %0d is used before its bitmap is loaded", msdu.group));
        return;
      end

      index = 0;
      for (int station = 0; station < STATIONS; station++) begin
        if (!bitmap[msdu.group][station]) begin
          continue;
        end
        entry = stations[station];
        if (!entry.loaded || !entry.sequence_loaded) begin
          fail($sformatf("bench: station %0d of group %0d is used before its entries are loaded", station, msdu.group));
          return;
        end
        if (entry.sequence_choices.size() > 0) begin
          fail($sformatf("bench: station %0d is walked while its sequence entry is uncertain", station));
          return;
        end
        slot = users[entry.user];
        if (slot.limit_choices.size() > 0) begin
          fail($sformatf("bench: user %0d is admitted to while its limit is uncertain", entry.user));
          return;
        end
        visit = new(earliest_start + 2 * index, latest_start + 2 * (index + 1));
        visit.msdu = msdu;
        visit.station = station;
        visit.user = entry.user;

        // admission
        limit = slot.limit;
        occupancy_high = slot.occupancy_high(now);
        occupancy_low = slot.occupancy_low();
        if (occupancy_high < limit) begin
          admit = 1;
        end else if (occupancy_low >= limit) begin
          admit = 0;
          slot.releases_blocked_until = visit.latest + 1;
        end else begin
          fail($sformatf("bench: admission of station %0d to user %0d depends on release timing (occupancy %0d to %0d, limit %0d)",
                         station, entry.user, occupancy_low, occupancy_high, limit));
          return;
        end
        visit.admit = admit;

        next = entry.sequence_entry & 12'hfff;
        deferred = entry.sequence_entry >> 12;
        if (admit) begin
          copy = new();
          copy.msdu = msdu;
          copy.visit = visit;
          copy.user = entry.user;
          copy.station = station;
          copy.mcs = entry.mcs;
          copy.sequence_number = next;
          copy.addresses.push_back(entry.address);
          if (entry.changing && visit.earliest <= entry.change_end) begin
            copy.addresses.push_back(entry.old_address);
          end
          copy.next_word = 0;
          visit.copy = copy;
          slot.copies.push_back(copy);
          slot.admitted++;
          slot.admit_events.add(visit);
          copy_events.add(visit);
          msdu.sent++;
          msdu.outstanding++;
          next = (next + 1) % 4096;
        end else begin
          slot.defer_events.add(visit);
          defer_events.add(visit);
          msdu.deferred++;
          deferred = (deferred + 1) % (1 << 20);
        end
        visit.sequence_after = (deferred << 12) | next;
        entry.sequence_entry = visit.sequence_after;
        entry.history.push_back(visit);
        pending_visits.push_back(visit);
        index++;
      end
      msdu.members = index;
      msdu.walk_earliest_start = earliest_start;
      msdu.walk_earliest_end = earliest_start + (index > 0 ? 2 * index - 1 : 1);
      msdu.walk_latest_end = latest_start + 2 * index + WALK_END_SLACK;
      last_walk_earliest_end = msdu.walk_earliest_end;
      last_walk_latest_end = msdu.walk_latest_end;
    endfunction

    // The PHY must not release a copy of this user yet, because a deferral depends on it
    function bit releases_blocked(int user);
      return users[user].releases_blocked_until > now;
    endfunction

    // Completions
    function msdu_record completion_head();
      foreach (msdus[i]) begin
        if (!msdus[i].completed) begin
          return msdus[i];
        end
      end
      return null;
    endfunction

    // cpl_valid seen, so the head MSDU must be done
    function void completion_offered(logic [31:0] data);
      msdu_record head;
      head = completion_head();
      if (head == null) begin
        fail($sformatf("cpl_valid with %08h while no MSDU awaits its completion", data));
        return;
      end
      if (!head.ended) begin
        fail($sformatf("completion %08h offered before the last beat of MSDU %0d (number %0d)", data, head.id, head.number));
        return;
      end
      if (head.outstanding > 0) begin
        fail($sformatf("completion %08h offered for MSDU %0d (number %0d) while %0d of its copies are not released",
                       data, head.id, head.number, head.outstanding));
        return;
      end
      if (now < head.earliest_done()) begin
        fail($sformatf("completion %08h offered for MSDU %0d at cycle %0d, before its walk or last copy can have ended (cycle %0d)",
                       data, head.id, now, head.earliest_done()));
        return;
      end
      if (data !== head.completion()) begin
        fail($sformatf("completion %08h for MSDU %0d, expected %08h (number %0d, sent %0d, deferred %0d, error %0d)",
                       data, head.id, head.completion(), head.number, head.sent, head.deferred, head.oversize));
      end
    endfunction

    function void completion_taken();
      msdu_record head;
      head = completion_head();
      head.completed = 1;
      completions_taken++;
      completed_events.add_at(now);
      while (msdus.size() > 0) begin
        if (!msdus[0].completed) begin
          break;
        end
        void'(msdus.pop_front());
      end
    endfunction

    // Allocator requests
    function void plan_clear_beats();
      plan_beats_seen = 0;
      plan_lane_user.delete();
      plan_lane_station.delete();
      plan_lane_ru.delete();
      plan_lane_mcs.delete();
      plan_lane_length.delete();
      plan_beat_symbols.delete();
      plan_beat_valid.delete();
      plan_beat_last.delete();
    endfunction

    function void plan_request();
      if (!plan_busy) begin
        plan_busy = 1;
        plan_measured = 1;
        plan_start = now;
        plan_snapshot = now + 1;
        plan_clear_beats();
      end else begin
        plan_held = 1;
      end
    endfunction

    function bit plan_timed_out(int cycles);
      return plan_busy && now > plan_start + cycles;
    endfunction

    // One beat with phy_plan_valid
    function void plan_beat(bit last, int symbols, logic [1:0] lane_valid, logic [7:0] lane_user, logic [15:0] lane_station,
                            logic [13:0] lane_ru, logic [7:0] lane_mcs, logic [23:0] lane_length);
      if (!plan_busy) begin
        fail("phy_plan_valid without a plan request");
        return;
      end
      if (plan_beats_seen == 0) begin
        plan_first_beat = now;
      end else if (now != plan_first_beat + plan_beats_seen) begin
        fail($sformatf("plan beat %0d at cycle %0d does not follow the previous beat", plan_beats_seen, now));
      end
      plan_beats_seen++;
      plan_beat_symbols.push_back(symbols);
      plan_beat_valid.push_back(lane_valid);
      plan_beat_last.push_back(last);
      for (int lane = 0; lane < 2; lane++) begin
        plan_lane_user.push_back(lane_user[4*lane +: 4]);
        plan_lane_station.push_back(lane_station[8*lane +: 8]);
        plan_lane_ru.push_back(lane_ru[7*lane +: 7]);
        plan_lane_mcs.push_back(lane_mcs[4*lane +: 4]);
        plan_lane_length.push_back(lane_length[12*lane +: 12]);
      end
      if (plan_beats_seen > 8) begin
        fail("plan longer than eight beats");
      end
      if (last) begin
        plan_finish();
      end
    endfunction

    // Compare the whole plan with the one the heads give
    function void plan_finish();
      ru_plan expected;
      ru_plan seen;
      plan_entry entry;
      copy_record head;
      int count;
      int lanes;
      int cycles;
      bit in_plan [USERS];
      string why;

      foreach (in_plan[u]) begin
        in_plan[u] = 0;
      end
      lanes = 0;
      seen = new();
      for (int beat = 0; beat < plan_beats_seen; beat++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (plan_beat_valid[beat][lane]) begin
            if (lane == 1 && !plan_beat_valid[beat][0]) begin
              fail($sformatf("plan beat %0d uses lane 1 without lane 0", beat));
            end
            seen.add(plan_lane_user[2 * beat + lane], plan_lane_station[2 * beat + lane], plan_lane_mcs[2 * beat + lane],
                     plan_lane_length[2 * beat + lane]);
            entry = seen.entries[seen.entries.size() - 1];
            entry.size = plan_lane_ru[2 * beat + lane] >> 4;
            entry.position = plan_lane_ru[2 * beat + lane] & 15;
            if (in_plan[entry.user]) begin
              fail($sformatf("user %0d appears twice in one plan", entry.user));
            end
            in_plan[entry.user] = 1;
            lanes++;
          end else if (plan_lane_user[2 * beat + lane] != 0 || plan_lane_station[2 * beat + lane] != 0
                       || plan_lane_ru[2 * beat + lane] != 0 || plan_lane_mcs[2 * beat + lane] != 0
                       || plan_lane_length[2 * beat + lane] != 0) begin
            fail($sformatf("unused lane %0d of plan beat %0d is not zero", lane, beat));
          end
        end
        if (plan_beat_last[beat] != (beat == plan_beats_seen - 1)) begin
          fail($sformatf("phy_plan_last wrong on plan beat %0d", beat));
        end
      end
      for (int i = 1; i < seen.entries.size(); i++) begin
        if (seen.entries[i].user <= seen.entries[i - 1].user) begin
          fail($sformatf("plan lanes not in ascending user slot: user %0d after user %0d", seen.entries[i].user, seen.entries[i - 1].user));
        end
      end

      // the heads that the snapshot may or must have taken
      expected = new();
      foreach (users[u]) begin
        head = null;
        if (users[u].copies.size() > users[u].planned) begin
          head = users[u].copies[users[u].planned];
        end
        if (in_plan[u]) begin
          if (head == null) begin
            fail($sformatf("plan includes user %0d, which has no unplanned copy", u));
            continue;
          end
          if (head.visit.earliest > plan_snapshot) begin
            fail($sformatf("plan with its snapshot in cycle %0d includes user %0d's %s, which its walk cannot have reached before cycle %0d",
                           plan_snapshot, u, head.describe(), head.visit.earliest));
          end
          expected.add(u, head.station, head.mcs, head.msdu.length);
        end else if (head != null) begin
          if (head.visit.latest + HEAD_SLACK <= plan_snapshot) begin
            fail($sformatf("plan with its snapshot in cycle %0d leaves out user %0d's %s, admitted by cycle %0d",
                           plan_snapshot, u, head.describe(), head.visit.latest));
          end
        end
      end
      expected.allocate();
      count = expected.entries.size();

      // records
      if (plan_beats_seen != (count == 0 ? 1 : (count + 1) / 2)) begin
        fail($sformatf("plan of %0d users has %0d beats", count, plan_beats_seen));
      end
      foreach (plan_beat_symbols[beat]) begin
        if (plan_beat_symbols[beat] != expected.symbols) begin
          fail($sformatf("plan beat %0d has %0d symbols, expected %0d", beat, plan_beat_symbols[beat], expected.symbols));
        end
      end
      foreach (expected.entries[i]) begin
        if (i >= seen.entries.size()) begin
          break;
        end
        if (seen.entries[i].user != expected.entries[i].user || seen.entries[i].station != expected.entries[i].station
            || seen.entries[i].mcs != expected.entries[i].mcs || seen.entries[i].length != expected.entries[i].length
            || seen.entries[i].size != expected.entries[i].size || seen.entries[i].position != expected.entries[i].position) begin
          fail($sformatf("plan record of user %0d: station %0d MCS %0d length %0d RU %0d/%0d, expected station %0d MCS %0d length %0d RU %0d/%0d",
                         seen.entries[i].user, seen.entries[i].station, seen.entries[i].mcs, seen.entries[i].length,
                         seen.entries[i].size, seen.entries[i].position, expected.entries[i].station, expected.entries[i].mcs,
                         expected.entries[i].length, expected.entries[i].size, expected.entries[i].position));
        end
      end
      why = seen.tiling_error();
      if (why != "") begin
        fail({"plan is not a legal RU tiling: ", why});
      end
      why = expected.tiling_error();
      if (why != "") begin
        fail({"model plan is not a legal RU tiling: ", why});
      end

      // plan latency, for a request that found the allocator idle
      cycles = int'(now - plan_start);
      if (plan_measured) begin
        if (cycles > worst_plan_cycles) begin
          worst_plan_cycles = cycles;
        end
        if (cycles > LATENCY_SCALE / fm_pkg::LENGTH_EVALUATORS) begin
          fail($sformatf("plan of %0d users took %0d cycles, over the %0d allowed", count, cycles, LATENCY_SCALE / fm_pkg::LENGTH_EVALUATORS));
        end else if (cycles != plan_latency(count)) begin
          fail($sformatf("plan of %0d users took %0d cycles, the schedule gives %0d", count, cycles, plan_latency(count)));
        end
      end

      // the copies are planned
      users_in_plans.delete();
      foreach (expected.entries[i]) begin
        users[expected.entries[i].user].planned++;
        users_in_plans.push_back(expected.entries[i].user);
      end
      plans_done++;
      plan_busy = 0;
      if (plan_held) begin
        plan_held = 0;
        plan_busy = 1;
        plan_measured = 0;
        plan_start = now + 1;
        plan_snapshot = now + 1;
      end
      plan_clear_beats();
    endfunction

    // The user's oldest planned copy, or none
    function copy_record planned_copy(int user);
      if (users[user].planned > 0) begin
        return users[user].copies[0];
      end
      return null;
    endfunction

    function void request_made(int user);
      users[user].requests_in_flight++;
    endfunction

    function void requests_dropped();
      foreach (users[u]) begin
        users[u].requests_in_flight = 0;
      end
    endfunction

    // One answer, four cycles after its request
    function void answer(int user, bit last, bit underrun, logic [63:0] data, longint request_cycle);
      copy_record copy;
      logic [63:0] word;
      users[user].requests_in_flight--;
      copy = planned_copy(user);
      if (copy == null) begin
        if (plan_busy && users[user].copies.size() > users[user].planned
            && users[user].copies[users[user].planned].visit.earliest <= plan_snapshot) begin
          fail($sformatf("bench: request for user %0d while a plan that may include it is in flight", user));
          return;
        end
        if (!underrun || !last || data !== 64'h0) begin
          fail($sformatf("answer for user %0d with nothing planned: underrun %0d last %0d data %016h, expected underrun 1 last 1 data 0",
                         user, underrun, last, data));
        end
        return;
      end
      if (underrun) begin
        underruns++;
        if (last || data !== 64'h0) begin
          fail($sformatf("underrun answer for user %0d with last %0d data %016h, expected last 0 data 0", user, last, data));
        end
        return;
      end
      words_answered++;
      if (copy.next_word == 0) begin
        word = copy.header(copy.addresses[0]);
        if (!copy.may_carry(data[47:0]) || data[63:48] !== word[63:48]) begin
          fail($sformatf("header word of %s is %016h, expected %016h%s", copy.describe(), data, word,
                         copy.addresses.size() > 1 ? " or another address the station held during its visit" : ""));
        end
        address_order(copy, data[47:0]);
        if (copy.addresses.size() > 1) begin
          overlapped_rewrites++;
        end
      end else begin
        word = copy.payload_word(copy.next_word);
        if (data !== word) begin
          fail($sformatf("word %0d of %s is %016h, expected %016h", copy.next_word, copy.describe(), data, word));
        end
      end
      if (last != (copy.next_word == copy.words() - 1)) begin
        fail($sformatf("word %0d of %s has last %0d, the copy has %0d words", copy.next_word, copy.describe(), last, copy.words()));
      end
      copy.next_word++;
      if (copy.next_word == copy.words()) begin
        release_copy(user, request_cycle);
      end
    endfunction

    // Members visited after a station rewrite see the new address
    function void address_order(copy_record copy, logic [47:0] address);
      station_state entry;
      int age;
      entry = stations[copy.station];
      age = entry.address_age(address);
      if (age < entry.newest_seen) begin
        fail($sformatf("%s carries an older address than an earlier copy of the same station", copy.describe()));
      end else begin
        entry.newest_seen = age;
      end
    endfunction

    function void release_copy(int user, longint request_cycle);
      copy_record copy;
      timed_event arrival;
      copy = users[user].copies.pop_front();
      users[user].planned--;
      users[user].released++;
      arrival = new(request_cycle + 1, now + RELEASE_SLACK);
      users[user].releases.push_back(arrival);
      users[user].release_events.add(arrival);
      copy.msdu.outstanding--;
      copy.msdu.last_request = request_cycle;
      if (copy.msdu.first_release < 0) begin
        copy.msdu.first_release = request_cycle;
      end
      while (users[user].releases.size() > 0) begin
        if (users[user].releases[0].latest >= now - RELEASE_SLACK) begin
          break;
        end
        void'(users[user].releases.pop_front());
      end
    endfunction

    // Nothing queued and nothing waiting
    function bit drained();
      foreach (users[u]) begin
        if (users[u].copies.size() > 0) begin
          return 0;
        end
      end
      return msdus.size() == 0 && !plan_busy;
    endfunction

    function int unplanned_total();
      int count;
      count = 0;
      foreach (users[u]) begin
        count += users[u].copies.size() - users[u].planned;
      end
      return count;
    endfunction
  endclass

  // Plans the specification works through
  function automatic string self_test();
    ru_plan plan;
    plan = new();
    if (symbol_count(1500, 0, 7) != 24 || symbol_count(2304, 0, 0) != 363 || symbol_count(2304, 1, 0) != 159
        || symbol_count(2304, 2, 0) != 80) begin
      return "symbol counts differ from the specification's examples";
    end
    for (int u = 0; u < 9; u++) begin
      if (u == 3) begin
        plan.add(u, u, 0, 2304);
      end else begin
        plan.add(u, u, 7, 1500);
      end
    end
    plan.allocate();
    if (plan.symbols != 80 || plan.entries[3].size != 2 || plan.entries[3].position != 0 || plan.entries[0].position != 4
        || plan.entries[8].position != 11 || plan.entries[4].position != 7) begin
      return "the nine-user example of the specification gives another plan";
    end
    if (plan.tiling_error() != "") begin
      return plan.tiling_error();
    end
    plan = new();
    for (int u = 0; u < 16; u++) begin
      plan.add(u, u, 5, 700);
    end
    plan.allocate();
    foreach (plan.entries[i]) begin
      if (plan.entries[i].size != 0 || plan.entries[i].position != i) begin
        return "sixteen equal users do not fill the sixteen RU106 positions";
      end
    end
    return plan.tiling_error();
  endfunction

endpackage
