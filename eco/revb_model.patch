diff -Naur a/model/fm_model.sv b/model/fm_model.sv
--- a/model/fm_model.sv
+++ b/model/fm_model.sv
@@ -12,7 +12,7 @@
   localparam int MAX_PAGES = 9;
   localparam int LIMIT_MAX = 32;
   localparam int LATENCY_SCALE = 160;
-  localparam logic [31:0] ID_VALUE = 32'h464d_0a01;
+  localparam logic [31:0] ID_VALUE = 32'h464d_0b01;
 
   // Register addresses
   localparam int REG_ID = 'h000;
@@ -23,6 +23,7 @@
   localparam int REG_COPIES = 'h005;
   localparam int REG_DEFERRED = 'h006;
   localparam int REG_COMPLETED = 'h007;
+  localparam int REG_CONTROL = 'h008;
   localparam int REG_LIMIT = 'h010;
   localparam int REG_USER_DEFER = 'h020;
   localparam int REG_OCCUPANCY = 'h030;
@@ -62,12 +63,69 @@
   endfunction
 
   function automatic int position_count(int size);
+    if (size == 5) begin
+      return 8;
+    end
+    if (size == 6) begin
+      return 4;
+    end
     if (size < 0 || size > 4) begin
       return 0;
     end
     return 16 >> size;
   endfunction
 
+  // Multiple-RU units
+  function automatic bit is_mru(int size);
+    return size == 5 || size == 6;
+  endfunction
+
+  // RU106 positions that a unit covers. A multiple-RU unit at position p is
+  // made of two single RUs: code 5 of RU484 (p div 2) xor 1 and RU242 p xor 1,
+  // code 6 of RU996 (p div 2) xor 1 and RU484 p xor 1.
+  function automatic bit [15:0] single_covered(int size, int position);
+    bit [15:0] covered;
+    covered = '0;
+    for (int k = position << size; k < (position + 1) << size; k++) begin
+      covered[k] = 1'b1;
+    end
+    return covered;
+  endfunction
+
+  function automatic bit [15:0] covered_positions(int size, int position);
+    if (size == 5) begin
+      return single_covered(2, (position / 2) ^ 1) | single_covered(1, position ^ 1);
+    end
+    if (size == 6) begin
+      return single_covered(3, (position / 2) ^ 1) | single_covered(2, position ^ 1);
+    end
+    if (size >= 0 && size <= 4) begin
+      return single_covered(size, position);
+    end
+    return '0;
+  endfunction
+
+  // Base positions a unit spans
+  function automatic int unit_span(int size, int base);
+    if (is_mru(size)) begin
+      return 3;
+    end
+    return 1 << (size - base);
+  endfunction
+
+  // Layout order, largest unit first
+  function automatic int layout_rank(int size);
+    case (size)
+      4: return 0;
+      6: return 1;
+      3: return 2;
+      5: return 3;
+      2: return 4;
+      1: return 5;
+      default: return 6;
+    endcase
+  endfunction
+
   // Rates for one spatial stream
   function automatic int data_bits_per_symbol(int size, int mcs);
     int bits;
@@ -100,12 +158,13 @@
     return (bits + rate - 1) / rate;
   endfunction
 
-  function automatic int base_size(int users);
+  // A 2-user plan starts from RU484 when multiple-RU units are enabled
+  function automatic int base_size(int users, bit mru);
     if (users <= 1) begin
       return 4;
     end
     if (users == 2) begin
-      return 3;
+      return mru ? 2 : 3;
     end
     if (users <= 4) begin
       return 2;
@@ -139,6 +198,7 @@
   // RU plan of one PPDU, entries in ascending user slot
   class ru_plan;
     plan_entry entries[$];
+    bit mru;
     int base;
     int symbols;
 
@@ -152,6 +212,18 @@
       entries.push_back(entry);
     endfunction
 
+    // The size a user reaches after its first or second growth. The second
+    // is a multiple-RU unit where the plan allows one.
+    function int next_size(int size, bit mru_plan);
+      if (mru_plan && size == base + 1) begin
+        return base == 1 ? 5 : 6;
+      end
+      if (is_mru(size) || size >= 4 || size >= base + 2) begin
+        return -1;
+      end
+      return size + 1;
+    endfunction
+
     // Base size, two fit passes, layout and padding
     function void allocate();
       int count;
@@ -159,13 +231,16 @@
       int offset;
       int longest;
       int need;
+      int grown;
+      bit mru_plan;
       count = entries.size();
       symbols = 0;
       if (count == 0) begin
         return;
       end
-      base = base_size(count);
+      base = base_size(count, mru);
       free = position_count(base) - count;
+      mru_plan = mru && free == 2 && (base == 1 || base == 2);
       foreach (entries[i]) begin
         entries[i].size = base;
         entries[i].symbols = symbol_count(entries[i].length, base, entries[i].mcs);
@@ -179,21 +254,30 @@
             longest = i;
           end
         end
-        need = 1 << (entries[longest].size - base);
-        if (entries[longest].size < 4 && free >= need) begin
+        grown = next_size(entries[longest].size, mru_plan);
+        if (grown < 0) begin
+          continue;
+        end
+        need = unit_span(grown, base) - unit_span(entries[longest].size, base);
+        if (free >= need) begin
           free -= need;
-          entries[longest].size++;
-          entries[longest].symbols = symbol_count(entries[longest].length, entries[longest].size, entries[longest].mcs);
+          entries[longest].size = grown;
+          entries[longest].symbols = symbol_count(entries[longest].length, grown, entries[longest].mcs);
         end
       end
 
-      // layout, largest first
+      // layout, largest first; a multiple-RU unit takes the position of the
+      // base RU that follows its three
       offset = 0;
-      for (int size = 4; size >= 0; size--) begin
+      for (int rank = 0; rank <= 6; rank++) begin
         foreach (entries[i]) begin
-          if (entries[i].size == size) begin
-            entries[i].position = (offset << base) >> size;
-            offset += 1 << (size - base);
+          if (layout_rank(entries[i].size) == rank) begin
+            if (is_mru(entries[i].size)) begin
+              entries[i].position = offset + 3;
+            end else begin
+              entries[i].position = (offset << base) >> entries[i].size;
+            end
+            offset += unit_span(entries[i].size, base);
           end
         end
       end
@@ -209,15 +293,21 @@
     // Empty when every user holds an aligned RU of the 160 MHz tree, no two
     // overlap and every size is one the plan's user count can give
     function string tiling_error();
-      bit used [16];
-      int first;
+      bit [15:0] used;
+      bit [15:0] covered;
       int lowest;
-      foreach (used[i]) begin
-        used[i] = 1'b0;
-      end
-      lowest = base_size(entries.size());
+      int units;
+      used = '0;
+      units = 0;
+      lowest = base_size(entries.size(), mru);
       foreach (entries[i]) begin
-        if (entries[i].size < lowest || entries[i].size > lowest + 2 || entries[i].size > 4) begin
+        if (is_mru(entries[i].size)) begin
+          units++;
+          if (!mru || (entries[i].size == 5 ? entries.size() != 6 : entries.size() != 2)) begin
+            return $sformatf("user %0d has multiple-RU code %0d in a plan of %0d users%s", entries[i].user, entries[i].size,
+                             entries.size(), mru ? "" : " with the units disabled");
+          end
+        end else if (entries[i].size < lowest || entries[i].size > lowest + 2 || entries[i].size > 4) begin
           return $sformatf("user %0d has RU size code %0d, outside %0d to %0d for %0d users",
                            entries[i].user, entries[i].size, lowest, lowest + 2, entries.size());
         end
@@ -225,17 +315,46 @@
           return $sformatf("user %0d has position %0d, beyond the %0d positions of size code %0d",
                            entries[i].user, entries[i].position, position_count(entries[i].size), entries[i].size);
         end
-        first = entries[i].position << entries[i].size;
-        for (int k = first; k < first + (1 << entries[i].size); k++) begin
-          if (used[k]) begin
-            return $sformatf("user %0d (size code %0d, position %0d) overlaps another user at RU106 position %0d",
-                             entries[i].user, entries[i].size, entries[i].position, k);
-          end
-          used[k] = 1'b1;
+        covered = covered_positions(entries[i].size, entries[i].position);
+        if ((covered & used) != '0) begin
+          return $sformatf("user %0d (size code %0d, position %0d) overlaps another user at RU106 positions %04h",
+                           entries[i].user, entries[i].size, entries[i].position, covered & used);
         end
+        used |= covered;
+      end
+      if (units > 1) begin
+        return $sformatf("%0d multiple-RU units in one plan", units);
       end
       return "";
     endfunction
+
+    // RU106 positions that the plan leaves unused
+    function int unused_positions();
+      bit [15:0] used;
+      used = '0;
+      foreach (entries[i]) begin
+        used |= covered_positions(entries[i].size, entries[i].position);
+      end
+      return 16 - $countones(used);
+    endfunction
+
+    function plan_entry entry_of(int user);
+      foreach (entries[i]) begin
+        if (entries[i].user == user) begin
+          return entries[i];
+        end
+      end
+      return null;
+    endfunction
+
+    function bit has_mru();
+      foreach (entries[i]) begin
+        if (is_mru(entries[i].size)) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
   endclass
 
   // Anything whose internal time the pins only bound
@@ -695,8 +814,16 @@
     int plan_beat_last [$];
     int plans_done;
     int worst_plan_cycles;
+    int plan_cycles_by_users [USERS + 1];
+    int mru_plans;
+    ru_plan last_plan;
     int users_in_plans [$];
 
+    // Multiple-RU enable (CONTROL bit 0) and its value at the plan's snapshot
+    bit mru_enable;
+    bit mru_known;
+    bit plan_mru;
+
     // PHY answers
     int words_answered;
     int underruns;
@@ -734,6 +861,11 @@
       held_low_known = 0;
       scratch_known = 0;
       worst_plan_cycles = 0;
+      foreach (plan_cycles_by_users[i]) begin
+        plan_cycles_by_users[i] = 0;
+      end
+      mru_plans = 0;
+      last_plan = null;
       plans_done = 0;
       words_answered = 0;
       underruns = 0;
@@ -806,6 +938,8 @@
       plan_clear_beats();
       scratch = 0;
       scratch_known = 1;
+      mru_enable = 0;
+      mru_known = 1;
     endfunction
 
     // Per-cycle upkeep
@@ -891,6 +1025,13 @@
       user = address & 15;
       if (address == REG_ID) begin
         window.take_value(ID_VALUE);
+      end else if (address == REG_CONTROL) begin
+        if (mru_known) begin
+          window.take_value(32'(mru_enable));
+        end else begin
+          window.take_value(32'h0);
+          window.take_value(32'h1);
+        end
       end else if (address == REG_SCRATCH) begin
         if (scratch_known) begin
           window.take_value(scratch);
@@ -1130,7 +1271,7 @@
 
     // Registers that a core reset returns to their reset value
     function bit core_register(int address);
-      return address == REG_SCRATCH || (address >= REG_LIMIT && address < REG_LIMIT + 16);
+      return address == REG_SCRATCH || address == REG_CONTROL || (address >= REG_LIMIT && address < REG_LIMIT + 16);
     endfunction
 
     // First reg_clk edge after reg_req rose. The request is taken only when
@@ -1245,6 +1386,9 @@
       if (address == REG_SCRATCH) begin
         scratch = data;
         scratch_known = certain;
+      end else if (address == REG_CONTROL) begin
+        mru_known = certain || mru_enable == data[0];
+        mru_enable = data[0];
       end else if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
         value = (data > 32'd32) ? 32 : int'(data);
         if (certain) begin
@@ -1308,6 +1452,9 @@
       if (address == REG_SCRATCH) begin
         scratch = value;
         scratch_known = 1;
+      end else if (address == REG_CONTROL) begin
+        mru_enable = value[0];
+        mru_known = 1;
       end else if (address >= REG_LIMIT && address < REG_LIMIT + 16) begin
         if (users[user].limit_choices.size() > 0) begin
           users[user].limit = int'(value);
@@ -1590,12 +1737,22 @@
       plan_beat_last.delete();
     endfunction
 
+    // The CONTROL bit that a plan starting now uses. The bench starts no plan
+    // while a write to CONTROL is open or its outcome unknown.
+    function void plan_control();
+      if (!mru_known || (window != null && window.write && window.address == REG_CONTROL)) begin
+        fail("bench: a plan started while the CONTROL register may be changing");
+      end
+      plan_mru = mru_enable;
+    endfunction
+
     function void plan_request();
       if (!plan_busy) begin
         plan_busy = 1;
         plan_measured = 1;
         plan_start = now;
         plan_snapshot = now + 1;
+        plan_control();
         plan_clear_beats();
       end else begin
         plan_held = 1;
@@ -1654,6 +1811,7 @@
       end
       lanes = 0;
       seen = new();
+      seen.mru = plan_mru;
       for (int beat = 0; beat < plan_beats_seen; beat++) begin
         for (int lane = 0; lane < 2; lane++) begin
           if (plan_beat_valid[beat][lane]) begin
@@ -1688,6 +1846,7 @@
 
       // the heads that the snapshot may or must have taken
       expected = new();
+      expected.mru = plan_mru;
       foreach (users[u]) begin
         head = null;
         if (users[u].copies.size() > users[u].planned) begin
@@ -1750,6 +1909,9 @@
         if (cycles > worst_plan_cycles) begin
           worst_plan_cycles = cycles;
         end
+        if (cycles > plan_cycles_by_users[count]) begin
+          plan_cycles_by_users[count] = cycles;
+        end
         if (cycles > LATENCY_SCALE / fm_pkg::LENGTH_EVALUATORS) begin
           fail($sformatf("plan of %0d users took %0d cycles, over the %0d allowed", count, cycles, LATENCY_SCALE / fm_pkg::LENGTH_EVALUATORS));
         end else if (cycles != plan_latency(count)) begin
@@ -1757,6 +1919,11 @@
         end
       end
 
+      if (expected.has_mru()) begin
+        mru_plans++;
+      end
+      last_plan = expected;
+
       // the copies are planned
       users_in_plans.delete();
       foreach (expected.entries[i]) begin
@@ -1771,6 +1938,7 @@
         plan_measured = 0;
         plan_start = now + 1;
         plan_snapshot = now + 1;
+        plan_control();
       end
       plan_clear_beats();
     endfunction
@@ -1904,7 +2072,8 @@
     ru_plan plan;
     plan = new();
     if (symbol_count(1500, 0, 7) != 24 || symbol_count(2304, 0, 0) != 363 || symbol_count(2304, 1, 0) != 159
-        || symbol_count(2304, 2, 0) != 80) begin
+        || symbol_count(2304, 2, 0) != 80 || symbol_count(2304, 5, 0) != 53 || symbol_count(2304, 6, 0) != 26
+        || symbol_count(2000, 5, 1) != 23 || symbol_count(2304, 6, 9) != 2) begin
       return "symbol counts differ from the specification's examples";
     end
     for (int u = 0; u < 9; u++) begin
@@ -1922,6 +2091,37 @@
     if (plan.tiling_error() != "") begin
       return plan.tiling_error();
     end
+    // revision B, example 1: six users, user 2 on RU484+RU242 at position 3
+    plan = new();
+    plan.mru = 1;
+    for (int u = 0; u < 6; u++) begin
+      plan.add(u, u, u == 2 ? 0 : 7, u == 2 ? 2304 : 1500);
+    end
+    plan.allocate();
+    if (plan.symbols != 53 || plan.entries[2].size != 5 || plan.entries[2].position != 3 || plan.entries[0].size != 1
+        || plan.entries[0].position != 3 || plan.entries[5].position != 7 || plan.tiling_error() != "" || plan.unused_positions() != 0) begin
+      return "example 1 of revision B gives another plan";
+    end
+
+    // revision B, example 2 and its counter-case
+    plan = new();
+    plan.mru = 1;
+    plan.add(0, 0, 0, 2304);
+    plan.add(5, 5, 7, 100);
+    plan.allocate();
+    if (plan.symbols != 26 || plan.entries[0].size != 6 || plan.entries[0].position != 3 || plan.entries[1].size != 2
+        || plan.entries[1].position != 3 || plan.tiling_error() != "" || plan.unused_positions() != 0) begin
+      return "example 2 of revision B gives another plan";
+    end
+    plan = new();
+    plan.mru = 1;
+    plan.add(0, 0, 7, 1500);
+    plan.add(1, 1, 7, 1500);
+    plan.allocate();
+    if (plan.symbols != 3 || plan.entries[0].size != 3 || plan.entries[1].size != 3 || plan.entries[1].position != 1) begin
+      return "two equal users of revision B do not both end at RU996";
+    end
+
     plan = new();
     for (int u = 0; u < 16; u++) begin
       plan.add(u, u, 5, 700);
