diff -ruN a/model/pse_model.sv b/model/pse_model.sv
--- a/model/pse_model.sv
+++ b/model/pse_model.sv
@@ -207,6 +207,11 @@
       total = distortion + longint'(lambda) * rate + children;
       return (total > COST_MAX) ? COST_MAX : total;
     endfunction
+
+    // D + lambda * R before its clip at 2^40 - 1
+    function longint unsigned own_sum(int lambda);
+      return distortion + longint'(lambda) * rate;
+    endfunction
   endclass
 
   // ===================================================================
@@ -320,6 +325,7 @@
 
     // Registers
     bit [5:0]        errors;
+    bit              saturated;
     bit [31:0]       records;
     bit [31:0]       dropped;
     bit [31:0]       symbols;
@@ -379,6 +385,7 @@
       phase             = PHASE_LOAD;
       loads             = 0;
       errors            = '0;
+      saturated         = 0;
       records           = '0;
       dropped           = '0;
       symbols           = '0;
@@ -412,8 +419,11 @@
         lambda_active = value;
     endfunction
 
-    function void clear_errors(bit [5:0] mask);
-      errors &= ~mask;
+    // Bits 5:0 clear the error bits, bit 6 clears SATURATED
+    function void clear_errors(bit [6:0] mask);
+      errors &= ~mask[5:0];
+      if (mask[6])
+        saturated = 0;
     endfunction
 
     function void clear_counters();
@@ -601,6 +611,8 @@
         branch.ended     = 1;
         branch.split     = f.split;
         branch.end_order = order++;
+        if (branch.own_sum(lambda_active) > COST_MAX)
+          saturated = 1;
       end
       if (f.decide)
         decide(f.level, f.block, f.sb_end, f.store);
@@ -642,6 +654,10 @@
     // Decide
     // ---------------------------------------------------------------
 
+    function longint unsigned clipped(longint unsigned value);
+      return (value > COST_MAX) ? COST_MAX : value;
+    endfunction
+
     function void decide(int level, int block, bit sb_end, bit store);
       pse_branch       candidates[$];
       pse_branch       kept[$];
@@ -661,6 +677,8 @@
 
       foreach (candidates[i]) begin
         cost = candidates[i].cost(lambda_active);
+        if (clipped(candidates[i].own_sum(lambda_active)) + candidates[i].children > COST_MAX)
+          saturated = 1;
         if (winner == null || cost < best || (cost == best && candidates[i].tag < winner.tag)) begin
           winner = candidates[i];
           best   = cost;
@@ -687,6 +705,10 @@
         foreach (winner.rows[row])
           winner.parent.rows[row] = winner.rows[row];
         winner.parent.children += best;
+        if (winner.parent.children > COST_MAX) begin
+          winner.parent.children = COST_MAX;
+          saturated = 1;
+        end
       end
 
       live = kept;
@@ -858,6 +880,73 @@
       $display("MODEL CHECK faults: %s", model.faults[0]);
       errors++;
     end
+
+    // Clips at lambda 65535. Own cost: 65535 * (2^24 - 1) + 2^32 - 1 is
+    // above 2^40 - 1 in both candidates, and the lower tag wins the tie.
+    model = new(4);
+    for (int row = 0; row < 256; row++)
+      model.load(row, uniform);
+    model.write_lambda(16'hFFFF);
+    model.record(make_record(0, 5, 0, 0, 0, 24'hFFFFFF, -1, 1));
+    if (!model.saturated) begin
+      $display("MODEL CHECK own cost clip");
+      errors++;
+    end
+    model.record(make_record(0, 3, 0, 0, 0, 24'hFFFFFF, -1, 1, 0, 1, 1, 0, 0));
+    d = model.expect_decisions.pop_front();
+    if (d != pack_decision(COST_MAX, 3, 0, 0, 0, 0)) begin
+      $display("MODEL CHECK clipped tie: %s", decision_text(d));
+      errors++;
+    end
+    model.clear_errors(7'h3F);
+    if (!model.saturated) begin
+      $display("MODEL CHECK error clear took SATURATED");
+      errors++;
+    end
+    model.clear_errors(7'h40);
+
+    // Split sum: two child blocks of 655,350,000,000 each
+    model.record(make_record(0, 0, 0, 0, 0, 0, 0, 1, 1));
+    model.record(make_record(1, 0, 0, 0, 0, 10000000, 0, 1, 0, 1, 0, 0, 0));
+    if (model.saturated) begin
+      $display("MODEL CHECK clip after one child block");
+      errors++;
+    end
+    model.record(make_record(1, 0, 0, 0, 0, 10000000, 0, 1, 0, 1, 0, 0, 64));
+    d = model.expect_decisions.pop_front();
+    d = model.expect_decisions.pop_front();
+    if (!model.saturated || d != pack_decision(655350000000, 0, 64, 1, 0, 0)) begin
+      $display("MODEL CHECK split sum clip: %0d %s", model.saturated, decision_text(d));
+      errors++;
+    end
+
+    // A total of exactly 2^40 - 1 is not a clip
+    model.clear_errors(7'h40);
+    model.record(make_record(0, 1, 0, 0, 0, 0, 7, 1, 0, 1, 1, 0, 0));
+    d = model.expect_decisions.pop_front();
+    if (model.saturated || d != pack_decision(7, 1, 0, 0, 0, 0)) begin
+      $display("MODEL CHECK total at the limit: %0d %s", model.saturated, decision_text(d));
+      errors++;
+    end
+
+    // Total: own cost and split sum of 655,350,000,000 each
+    model.record(make_record(0, 0, 0, 0, 0, 10000000, 0, 1, 1));
+    model.record(make_record(1, 0, 0, 0, 0, 10000000, 0, 1, 0, 1, 0, 0, 0));
+    if (model.saturated) begin
+      $display("MODEL CHECK clip before the total");
+      errors++;
+    end
+    model.record(make_record(0, 1, 0, 0, 0, 0, 7, 1, 0, 1, 1, 0, 0));
+    d = model.expect_decisions.pop_front();
+    d = model.expect_decisions.pop_front();
+    if (!model.saturated || d != pack_decision(7, 1, 0, 0, 0, 0)) begin
+      $display("MODEL CHECK total clip: %0d %s", model.saturated, decision_text(d));
+      errors++;
+    end
+    if (model.errors != 0 || model.dropped != 0 || model.faults.size() != 0) begin
+      $display("MODEL CHECK clips: errors %b dropped %0d", model.errors, model.dropped);
+      errors++;
+    end
     return errors;
   endfunction
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,6 +53,11 @@
 ``backpressure``               Decision and store stalls, a full decision
                                queue
 ``random``, seeds 11 and 12    Random depth-first tiles with random stalls
+``saturation``                 Clipped costs, split sums and totals, ties at
+                               2^40 - 1, ``SATURATED`` and its clear, the
+                               clip against a read and a clear cycle by
+                               cycle, and core resets while clips are on
+                               their way
 =============================  ================================================
 
 3 Checks
@@ -71,9 +76,10 @@
 APB                    ``apb_pslverr`` differs from the register map,
                        ``apb_prdata`` is not zero outside a good read, or an
                        access hangs
-Checkpoints            Error bits, phase, ``RECORDS``, ``SYMBOLS``,
-                       ``DECISIONS``, ``DROPPED``, ``MERGES`` or a lambda
-                       differs from the model
+Checkpoints            Error bits, ``SATURATED``, phase, ``RECORDS``,
+                       ``SYMBOLS``, ``DECISIONS``, ``DROPPED``, ``MERGES`` or
+                       a lambda differs from the model, or a bit that the
+                       register map does not name reads 1 in ``STATUS``
 Monitors               ``HIT_LATENCY_MAX``, ``MISS_LATENCY_MAX`` or
                        ``DEPENDENT_GAP_MIN`` is outside its bound, or differs
                        from the value that a case expects
@@ -92,6 +98,30 @@
 counts 15. The 16-row variants hold it 15 cycles, so that the count of the
 lane's request stage also reaches its ceiling.
 
+The model sets ``SATURATED`` where the interface specification (section
+6.1) places a clip: a branch's own cost when its end record is taken, a
+split sum when a winner joins it, and the total of every candidate of a
+decide. A branch that a decide closes before its end record forms no cost
+and sets nothing.
+
+The ``saturation`` run locks ``pclk`` to nine ``clk`` periods (9.999 ns),
+rising at a falling ``clk`` edge, so that an access started at a given
+``pclk`` edge always executes in the same core cycle. Two calibrations find
+that cycle from the ports. A ``STATUS`` read sees idle only when a held
+decision was taken before the read's cycle, and a ``COUNTER_CLEAR`` loses
+that decision when it is taken at the edge of the clear or before. Each
+sweeps the edge of the transfer across the access. The clip trials then use a
+split sum, whose clip falls exactly on the edge at which ``dec_valid``
+rises, and move it from six cycles before the execute cycle to six after.
+A read must return 1 only for a clip at an earlier edge, and a clear of bit
+6 must leave the bit set for a clip in its own cycle or later. Two further
+trials raise ``dec_valid`` for an own-cost clip and for a total clip at the
+end of the cycle before a read, which must see the bit. The sweep
+assumes that a write of ``ERROR_CLEAR`` executes in the cycle that the
+``COUNTER_CLEAR`` calibration finds for a write started at the same edge.
+The unit test of ``pse_counters`` checks the same rules on the module's
+pins.
+
 4 Running
 =========
 
diff -ruN a/tb/pse_stimulus.sv b/tb/pse_stimulus.sv
--- a/tb/pse_stimulus.sv
+++ b/tb/pse_stimulus.sv
@@ -157,6 +157,7 @@
     int        two_row_percent  = 10;
     int        zero_percent     = 8;
     int        distinct_rows    = 0;
+    int        clip_percent     = 0;
 
     int        row_window;
 
@@ -195,6 +196,9 @@
         nsymbols = pick_nsymbols();
         list.push_back(symbol_record(random, level, tag, pick_row(nsymbols, next_distinct), nsymbols,
                                      coef_max));
+        // Large coefficient rates, which clip at a large lambda
+        if (clip_percent > 0 && random.chance(clip_percent))
+          list[$][55:32] = 24'(random.range(24'h40_0000, 24'hFF_FFFF));
         if (nsymbols != 0)
           symbols++;
       end
diff -ruN a/tb/pse_tb.sv b/tb/pse_tb.sv
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -160,14 +160,31 @@
     end
   end
 
-  // The APB clock starts at an odd offset and never lines up with clk
+  // The APB clock starts at an odd offset and never lines up with clk.
+  // The saturation run instead locks it to nine clk periods (9.999 ns),
+  // rising at a falling clk edge, so that an access started at a given
+  // pclk edge always executes in the same core cycle.
+  bit              pclk_locked;
+
   initial begin
-    #(2.345);
-    forever begin
-      pclk = 1'b1;
-      #(5.0);
-      pclk = 1'b0;
-      #(5.0);
+    string name;
+    pclk_locked = $value$plusargs("test=%s", name) && name == "saturation";
+    if (pclk_locked) begin
+      @(negedge clk);
+      forever begin
+        pclk = 1'b1;
+        repeat (5) @(negedge clk);
+        pclk = 1'b0;
+        repeat (4) @(negedge clk);
+      end
+    end else begin
+      #(2.345);
+      forever begin
+        pclk = 1'b1;
+        #(5.0);
+        pclk = 1'b0;
+        #(5.0);
+      end
     end
   end
 
@@ -247,6 +264,8 @@
 
   longint          decisions_taken;
   longint          last_decision_cycle;
+  longint          decision_rise_edge;
+  bit              dec_seen_low = 1'b1;
   longint          decision_latency[$];
   bit              dec_waiting;
   logic [63:0]     dec_held;
@@ -385,7 +404,11 @@
       ctxld_valid <= 1'b0;
     end
 
-    // Decisions
+    // Decisions. dec_valid sampled high here for the first time rose at
+    // the previous edge.
+    if (dec_valid === 1'b1 && dec_seen_low)
+      decision_rise_edge = cycle - 1;
+    dec_seen_low = dec_valid !== 1'b1;
     if (core_judged && dec_valid === 1'b1 && dec_ready) begin
       if (core_blocked())
         fail("decision sent while the core is in reset");
@@ -570,7 +593,7 @@
     if (write && !error) begin
       case (address)
         REG_LAMBDA:        model.write_lambda(wdata[15:0]);
-        REG_ERROR_CLEAR:   model.clear_errors(wdata[5:0]);
+        REG_ERROR_CLEAR:   model.clear_errors(wdata[6:0]);
         REG_COUNTER_CLEAR: model.clear_counters();
         default: ;
       endcase
@@ -659,6 +682,10 @@
     reg_read(REG_STATUS, status);
     if (status[5:0] !== model.errors)
       fail($sformatf("%s: error bits %b, expected %b", what, status[5:0], model.errors));
+    if (status[6] !== model.saturated)
+      fail($sformatf("%s: SATURATED %b, expected %b", what, status[6], model.saturated));
+    if (status[31:17] !== '0 || status[15:10] !== '0 || status[7] !== 1'b0)
+      fail($sformatf("%s: STATUS %h has an unnamed bit set", what, status));
     if (status[9:8] !== model.phase[1:0])
       fail($sformatf("%s: phase %0d, expected %0d", what, status[9:8], model.phase));
     if (model.counters_known) begin
@@ -1654,8 +1681,9 @@
     for (int bit_index = 0; bit_index < 6; bit_index++) begin
       reg_write(REG_ERROR_CLEAR, 1 << bit_index);
       reg_read(REG_STATUS, status);
-      if (status[5:0] !== model.errors)
-        fail($sformatf("error clear of bit %0d: error bits %b, expected %b", bit_index, status[5:0], model.errors));
+      if (status[6:0] !== {model.saturated, model.errors})
+        fail($sformatf("error clear of bit %0d: bits %b, expected %b", bit_index, status[6:0],
+                       {model.saturated, model.errors}));
     end
     clear_counters();
 
@@ -1862,7 +1890,7 @@
       reg_write(unmapped[i], 32'h0000_0077);
     end
     checkpoint("register map");
-    reg_expect(REG_ID, {24'h5053_01, 8'(lanes)}, "ID after writes");
+    reg_expect(REG_ID, {24'h5053_02, 8'(lanes)}, "ID after writes");
 
     // Counter values after a clear
     clear_counters();
@@ -2001,7 +2029,7 @@
     apb_access(1'b1, REG_LAMBDA, 77, rdata, error, completed, waits);
     if (!completed || !error || waits > 2)
       fail($sformatf("LAMBDA write in core reset: pslverr %b after %0d waits", error, waits));
-    reg_expect(REG_ID, {24'h5053_01, 8'(lanes)}, "ID in core reset");
+    reg_expect(REG_ID, {24'h5053_02, 8'(lanes)}, "ID in core reset");
     load_tile();
     #(period_ns * 0.4);
     release_core_reset();
@@ -2208,6 +2236,458 @@
   endtask
 
   // ===================================================================
+  // Test: saturation
+  // ===================================================================
+
+  // At lambda 65535 a rate of 10,000,000 costs 655,350,000,000, so one
+  // such cost stays below 2^40 - 1 and two of them clip
+  localparam int HALF_RATE   = 10000000;
+  localparam int ACCESS_LEAD = 3;
+  localparam int SWEEP_SPAN  = 6;
+
+  // String literals of unequal length in ?: are padded as vectors, so the
+  // choice is made between string arguments
+  function automatic string choose(bit select, string one, string zero);
+    return select ? one : zero;
+  endfunction
+
+  function automatic record_t big_cost(int level, int tag);
+    return rec(level, tag, 0, 0, 0, 24'hFF_FFFF, -1);
+  endfunction
+
+  function automatic record_t half_cost(int level, int tag);
+    return rec(level, tag, 0, 0, 0, HALF_RATE, 0);
+  endfunction
+
+  function automatic record_t small_cost(int level, int tag, int distortion = 7);
+    return rec(level, tag, 0, 0, 0, 0, distortion);
+  endfunction
+
+  // STATUS against the model, and the model against what the case aims at
+  task automatic expect_saturated(bit expected, string what);
+    bit [31:0] status;
+    wait_idle(what);
+    reg_read(REG_STATUS, status);
+    if (model.saturated != expected)
+      fail($sformatf("bench: %s stimulus gives SATURATED %b in the model, meant %b", what,
+                     model.saturated, expected));
+    if (status[6] !== model.saturated)
+      fail($sformatf("%s: SATURATED %b, expected %b", what, status[6], model.saturated));
+    if (status[5:0] !== model.errors)
+      fail($sformatf("%s: error bits %b, expected %b", what, status[5:0], model.errors));
+  endtask
+
+  task automatic clear_saturated(string what);
+    reg_write(REG_ERROR_CLEAR, 32'h40);
+    expect_saturated(0, what);
+  endtask
+
+  // Directed clips of each kind, ties and clears
+  task automatic saturation_cases();
+    pse_search search;
+    int        clipped;
+
+    set_lambda(16'hFFFF);
+    checkpoint("saturation start");
+
+    // Own cost: 65535 * (2^24 - 1) + 2^32 - 1 in a losing candidate
+    send_record(ends(big_cost(0, 2)));
+    expect_saturated(1, "own cost clip");
+    send_record(decides(small_cost(0, 6), 0, 1));
+    expect_saturated(1, "own cost clip after its decide");
+    reg_write(REG_ERROR_CLEAR, 32'h3F);
+    expect_saturated(1, "error clear without bit 6");
+    reg_write(REG_ERROR_CLEAR, 32'hFFFF_FFBF);
+    expect_saturated(1, "clear of every bit but bit 6");
+    clear_saturated("clear of bit 6");
+    checkpoint("own cost");
+
+    // Clipped costs tie at 2^40 - 1 in either order
+    send_records('{ends(big_cost(0, 9)), decides(big_cost(0, 4), 0, 1),
+                   ends(big_cost(0, 4)), decides(big_cost(0, 9), 0, 1)}, 100);
+    expect_saturated(1, "clipped ties");
+    clear_saturated("clear after ties");
+
+    // Split sum: the first child block stays below the limit and the
+    // second clips it. A sum already at the limit clips again on a cost
+    // of 7, and not on a cost of 0. The parent's total then equals the
+    // limit, which is no clip.
+    send_records('{ends(small_cost(0, 0, 0), 1), decides(half_cost(1, 3), 0)}, 100);
+    expect_saturated(0, "split sum below the limit");
+    send_record(decides(half_cost(1, 3), 64));
+    expect_saturated(1, "split sum clip");
+    clear_saturated("clear after a split sum clip");
+    send_record(decides(small_cost(1, 3), 128));
+    expect_saturated(1, "split sum at the limit plus 7");
+    clear_saturated("clear after the second split sum clip");
+    send_record(decides(small_cost(1, 3, 0), 192));
+    expect_saturated(0, "split sum at the limit plus 0");
+    send_record(decides(small_cost(0, 1), 0, 1));
+    expect_saturated(0, "total equal to the limit");
+
+    // Total: own cost and split sum each below the limit. A later child
+    // block is decided without forming the parent's total, and the
+    // parent's total clips only in the level 0 decide, which it loses.
+    send_records('{ends(half_cost(0, 0), 1), decides(half_cost(1, 5), 0)}, 100);
+    expect_saturated(0, "own cost and split sum below the limit");
+    send_record(decides(small_cost(1, 5), 64));
+    expect_saturated(0, "child block under a parent past the limit");
+    send_record(decides(small_cost(0, 1), 0, 1));
+    expect_saturated(1, "total clip of a losing SPLIT branch");
+    clear_saturated("clear after a total clip");
+
+    // A SPLIT winner at the limit ties a clipped own cost of a higher tag
+    send_records('{ends(half_cost(0, 2), 1), decides(half_cost(1, 5), 0),
+                   decides(big_cost(0, 7), 0, 1)}, 100);
+    expect_saturated(1, "clipped SPLIT total against a clipped own cost");
+    checkpoint("clipped decisions");
+
+    // The bit stays set over traffic that does not clip, and over a
+    // LAMBDA write with bit 6 set
+    search = new(random);
+    set_lambda(100);
+    search_superblock(search, 0);
+    search_superblock(search, 0);
+    expect_saturated(1, "traffic after a clip");
+
+    // Error bits and SATURATED clear apart, and a clip drops nothing
+    send_record(rec(5, 0, 0, 4, 1));
+    checkpoint("field error beside SATURATED");
+    reg_write(REG_ERROR_CLEAR, 32'h40);
+    checkpoint("bit 6 cleared beside an error");
+    if (model.errors != (1 << ERR_FIELD) || model.saturated)
+      fail("bench: error and clear stimulus does not give FIELD alone");
+    set_lambda(16'hFFFF);
+    send_records('{ends(big_cost(0, 2)), decides(small_cost(0, 6), 0, 1)});
+    checkpoint("clip beside an error");
+    reg_write(REG_ERROR_CLEAR, 1 << ERR_FIELD);
+    checkpoint("error cleared beside SATURATED");
+    if (model.errors != 0 || !model.saturated || model.dropped != 1)
+      fail("bench: error and clip stimulus does not give SATURATED alone");
+    reg_write(REG_ERROR_CLEAR, 32'h7F);
+    checkpoint("both cleared");
+
+    // Random depth-first superblocks with rates near their limit
+    search.clip_percent = 30;
+    clipped = 0;
+    for (int sb = 0; sb < 3; sb++) begin
+      search_superblock(search, 0);
+      checkpoint($sformatf("clipping superblock %0d", sb));
+      clipped += model.saturated;
+      reg_write(REG_ERROR_CLEAR, 32'h40);
+    end
+    if (clipped == 0)
+      fail("bench: no clipping superblock clipped");
+    checkpoint("clipping superblocks");
+  endtask
+
+  // -------------------------------------------------------------------
+  // Timed accesses
+  // -------------------------------------------------------------------
+
+  // One access started ACCESS_LEAD pclk edges after an anchor edge, and
+  // one core event started `offset` cycles after the anchor: the release
+  // of a held decision, or the offer of a record. With pclk locked to
+  // clk, the access then always executes in the same cycle after the
+  // anchor. Cycles are returned relative to the anchor.
+  task automatic timed_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
+                              input int offset, input bit offer, input record_t record,
+                              output bit [31:0] rdata, output longint anchor, output longint done);
+    bit error;
+    bit completed;
+    int waits;
+    repeat (3) @(apb_edge);
+    anchor = cycle;
+    fork
+      begin
+        repeat (ACCESS_LEAD) @(apb_edge);
+        apb_access(write, address, wdata, rdata, error, completed, waits);
+        done = cycle - anchor;
+        if (!completed || error)
+          fail($sformatf("timed access to %h: completed %b pslverr %b", address, completed, error));
+      end
+      begin
+        repeat (offset) @(posedge clk);
+        #(period_ns * 0.25);
+        if (offer)
+          send_record(record);
+        else
+          dec_ready_force_low = 1'b0;
+      end
+    join
+  endtask
+
+  // A level 0 decision waits in the port with the engine otherwise idle
+  task automatic hold_decision();
+    dec_ready_force_low = 1'b1;
+    send_record(decides(small_cost(0, 1), 0, 1));
+    while (dec_valid !== 1'b1)
+      @(posedge clk);
+    wait_cycles(60);
+  endtask
+
+  // Outcomes of a sweep must change once, from `early` to its inverse
+  function automatic int transition(bit outcome[$], bit early, string what);
+    int at = -1;
+    foreach (outcome[i]) begin
+      if (outcome[i] != early && at < 0)
+        at = i;
+      if (at >= 0 && outcome[i] == early) begin
+        fail($sformatf("%s: outcome changes back at step %0d", what, i));
+        return -1;
+      end
+    end
+    if (at <= 0)
+      fail($sformatf("%s: no change inside the sweep", what));
+    return at;
+  endfunction
+
+  // The cycle, after the anchor, in which a read or a write executes.
+  // STATUS idle rises exactly after the edge that takes a held decision,
+  // and DECISIONS keeps that decision only when it is taken after the
+  // cycle of a COUNTER_CLEAR.
+  task automatic calibrate(bit write, output int execute);
+    bit        outcome[$];
+    longint    taken[$];
+    bit [31:0] rdata;
+    bit [31:0] count;
+    longint    anchor;
+    longint    done;
+    int        at;
+    int        offset_low;
+    int        offset_high;
+    record_t   unused;
+
+    offset_low  = 9 * ACCESS_LEAD;
+    offset_high = 9 * (ACCESS_LEAD + 8);
+    for (int offset = offset_low; offset <= offset_high; offset++) begin
+      hold_decision();
+      if (write) begin
+        timed_access(1'b1, REG_COUNTER_CLEAR, 0, offset, 1'b0, unused, rdata, anchor, done);
+        wait_drained("write calibration");
+        reg_read(REG_DECISIONS, count);
+        if (count > 1)
+          fail($sformatf("write calibration: DECISIONS %0d", count));
+        outcome.push_back(count[0]);
+        model.counters_known = 1'b0;
+      end else begin
+        timed_access(1'b0, REG_STATUS, 0, offset, 1'b0, unused, rdata, anchor, done);
+        wait_drained("read calibration");
+        outcome.push_back(rdata[16]);
+      end
+      taken.push_back(last_decision_cycle - anchor);
+      if (taken[$] >= done)
+        break;
+    end
+    for (int i = 1; i < taken.size(); i++)
+      if (taken[i] != taken[i - 1] + 1)
+        fail($sformatf("%s calibration: decision taken at %0d after %0d", choose(write, "write", "read"),
+                       taken[i], taken[i - 1]));
+    at = transition(outcome, !write, choose(write, "write calibration", "read calibration"));
+    if (at > 0) begin
+      execute = write ? int'(taken[at]) - 1 : int'(taken[at]);
+      note($sformatf("%s executes in cycle %0d after the anchor (decision taken from cycle %0d to %0d)",
+                     choose(write, "COUNTER_CLEAR", "STATUS read"), execute, taken[0], taken[$]));
+    end else begin
+      execute = -1000;
+    end
+    clear_counters();
+  endtask
+
+  // The parent's split sum waits one child block short of its clip
+  task automatic prepare_split_clip();
+    send_records('{ends(small_cost(0, 0, 0), 1), decides(half_cost(1, 3), 0)}, 100);
+    expect_saturated(0, "split sum trial");
+  endtask
+
+  task automatic finish_split_clip();
+    send_record(decides(small_cost(0, 1), 0, 1));
+    wait_drained("split sum trial end");
+  endtask
+
+  // One trial: the clipping child block is offered `offset` cycles after
+  // the anchor, against a STATUS read or an ERROR_CLEAR of bit 6. The
+  // split sum clips at the edge at which dec_valid rises for that block,
+  // so `clip` is that edge after the anchor.
+  task automatic clip_trial(bit write, int offset, output bit outcome, output int clip);
+    bit [31:0] rdata;
+    bit [31:0] status;
+    longint    anchor;
+    longint    done;
+    prepare_split_clip();
+    timed_access(write, write ? REG_ERROR_CLEAR : REG_STATUS, 32'h40, offset, 1'b1,
+                 decides(half_cost(1, 3), 64), rdata, anchor, done);
+    wait_drained("clip trial");
+    clip = int'(decision_rise_edge - anchor);
+    if (write) begin
+      reg_read(REG_STATUS, status);
+      outcome = status[6];
+    end else begin
+      outcome = rdata[6];
+    end
+  endtask
+
+  // A read executed in the cycle after dec_valid rises must see every
+  // clip of that decide: the own cost of a one-record superblock (kind 0)
+  // or the total of a SPLIT parent (kind 1). The first trial finds the
+  // distance from the offer to dec_valid, the second puts the rise at the
+  // end of the cycle before the read.
+  task automatic decided_clip_trials(int kind, int execute);
+    bit [31:0] rdata;
+    longint    anchor;
+    longint    done;
+    int        offset = 0;
+    int        rise;
+    record_t   record;
+    string     what[2] = '{"own cost", "total"};
+    for (int trial = 0; trial < 2; trial++) begin
+      if (kind == 1) begin
+        send_records('{ends(half_cost(0, 0), 1), decides(half_cost(1, 5), 0)}, 100);
+        record = decides(small_cost(0, 1), 0, 1);
+      end else begin
+        record = decides(big_cost(0, 2), 0, 1);
+      end
+      expect_saturated(0, "before a decided clip");
+      timed_access(1'b0, REG_STATUS, 0, offset, 1'b1, record, rdata, anchor, done);
+      wait_drained("decided clip");
+      rise = int'(decision_rise_edge - anchor);
+      if (rise > execute - 1 || (trial == 1 && rise != execute - 1))
+        fail($sformatf("bench: decision of a %s clip rises in cycle %0d, meant %0d", what[kind], rise,
+                       execute - 1));
+      else if (rdata[6] !== 1'b1)
+        fail($sformatf("STATUS read executed in cycle %0d misses the %s clip of a decision that rose in cycle %0d",
+                       execute, what[kind], rise));
+      offset = execute - 1 - (rise - offset);
+      clear_saturated("clear after a decided clip");
+    end
+  endtask
+
+  // Clips against a read and a clear, cycle by cycle at the ports. A read
+  // executed in the cycle at whose end the bit is set returns 0, and a
+  // read in the next cycle returns 1. A clear executed in the cycle of the
+  // clip leaves it set, and one executed in the cycle after clears it.
+  task automatic saturation_timing();
+    int    read_execute;
+    int    write_execute;
+    int    delay;
+    int    clip;
+    bit    outcome;
+    bit    expected;
+    bit    outcomes[$];
+    string pattern;
+
+    set_lambda(16'hFFFF);
+    reg_write(REG_ERROR_CLEAR, 32'h40);
+    calibrate(1'b0, read_execute);
+    calibrate(1'b1, write_execute);
+    if (read_execute < 0 || write_execute < 0)
+      return;
+
+    // Cycles from the offer of the clipping record to its clip
+    clip_trial(1'b0, 0, outcome, clip);
+    delay = clip;
+    if (outcome !== (clip <= read_execute - 1))
+      fail($sformatf("STATUS read executed in cycle %0d, clip at the end of cycle %0d: SATURATED %b",
+                     read_execute, clip, outcome));
+    finish_split_clip();
+    clear_saturated("clear after the first clip trial");
+
+    for (int write = 0; write < 2; write++) begin
+      int execute = write ? write_execute : read_execute;
+      outcomes.delete();
+      if (execute - SWEEP_SPAN - delay < 0)
+        fail($sformatf("bench: the clip comes %0d cycles after its offer, too late for the sweep",
+                       delay));
+      for (int step = -SWEEP_SPAN; step <= SWEEP_SPAN; step++) begin
+        clip_trial(write, execute + step - delay, outcome, clip);
+        expected = write ? (clip >= execute) : (clip <= execute - 1);
+        if (clip != execute + step)
+          fail($sformatf("clip sweep: clip in cycle %0d, meant %0d", clip, execute + step));
+        if (outcome !== expected)
+          fail($sformatf("%s executed in cycle %0d, clip at the end of cycle %0d: SATURATED %b, expected %b",
+                         choose(write, "ERROR_CLEAR bit 6", "STATUS read"), execute, clip, outcome,
+                         expected));
+        outcomes.push_back(outcome);
+        finish_split_clip();
+        if (write) begin
+          model.saturated = expected;
+          expect_saturated(expected, "clear against a clip");
+        end
+        clear_saturated("clear after a clip trial");
+      end
+      void'(transition(outcomes, write ? 1'b0 : 1'b1, choose(write, "clear sweep", "read sweep")));
+      pattern = "";
+      foreach (outcomes[i])
+        pattern = {pattern, outcomes[i] ? "1" : "0"};
+      note($sformatf("%s sweep, clips in cycles %0d to %0d after the anchor: SATURATED %s",
+                     choose(write, "clear", "read"), execute - SWEEP_SPAN, execute + SWEEP_SPAN, pattern));
+    end
+    decided_clip_trials(0, read_execute);
+    decided_clip_trials(1, read_execute);
+    reg_write(REG_ERROR_CLEAR, 32'h40);
+    checkpoint("timing sweeps");
+  endtask
+
+  // Core reset alone while clips are on their way, mostly with rst_n low
+  // across two clk edges, the shortest pulse that core_reset drives. The
+  // first STATUS read is started at the first pclk edge after rst_n rises
+  // and repeated while it ends with pslverr.
+  task automatic saturation_resets();
+    pse_search search;
+    longint    accepted;
+    bit [31:0] rdata;
+    bit        error;
+    bit        completed;
+    int        waits;
+    int        refused;
+
+    search = new(random);
+    search.clip_percent = 50;
+    for (int offset = 0; offset < 20; offset++) begin
+      set_lambda(16'hFFFF);
+      send_record(ends(big_cost(0, 2)));
+      expect_saturated(1, "clip before a core reset");
+      accepted = beats_accepted;
+      send_record(ends(big_cost(0, 3)));
+      search.records.delete();
+      search.superblock(0);
+      send_records(search.records);
+      while (beats_accepted == accepted)
+        @(posedge clk);
+      wait_cycles(offset);
+      refused = 0;
+      fork
+        core_reset((offset % 5 == 4) ? 3 : 0);
+        begin
+          @(posedge rst_n);
+          do begin
+            apb_access(1'b0, REG_STATUS, 0, rdata, error, completed, waits);
+            refused += error;
+          end while (completed && error && refused < 8);
+          if (!completed || error)
+            fail($sformatf("core reset %0d: no STATUS read after release", offset));
+          else if (rdata[6] !== 1'b0 || rdata[5:0] !== 6'h0 || rdata[9:8] !== PHASE_LOAD)
+            fail($sformatf("core reset %0d: first STATUS after release %h", offset, rdata));
+        end
+      join
+      if (offset == 0)
+        note($sformatf("first STATUS read after a core reset: %0d pslverr answers before it", refused));
+      while (model.phase != PHASE_RUN)
+        @(posedge clk);
+      checkpoint($sformatf("core reset %0d cycles after a clipping record", offset));
+    end
+  endtask
+
+  task automatic test_saturation();
+    start_tile();
+    saturation_cases();
+    saturation_timing();
+    saturation_resets();
+    close_tile();
+    checkpoint("saturation end");
+  endtask
+
+  // ===================================================================
   // Main
   // ===================================================================
 
@@ -2244,7 +2724,7 @@
       bit [31:0] id;
       reg_read(REG_ID, id);
       lanes = id[7:0];
-      if (id[31:8] !== 24'h5053_01 || lanes < 3 || lanes > 6)
+      if (id[31:8] !== 24'h5053_02 || lanes < 3 || lanes > 6)
         fail($sformatf("ID reads %h", id));
       if (lanes < 3 || lanes > 6)
         lanes = 4;
@@ -2253,7 +2733,7 @@
 
     case (test_name)
       "workload", "pipeline", "versions", "errors", "tiles", "registers", "resets",
-      "backpressure", "random": begin
+      "backpressure", "random", "saturation": begin
         run_started = 1'b1;
       end
       default: begin
@@ -2279,5 +2759,6 @@
   initial begin wait (run_started); if (test_name == "resets")       begin test_resets();       end_of_run(); end end
   initial begin wait (run_started); if (test_name == "backpressure") begin test_backpressure(); end_of_run(); end end
   initial begin wait (run_started); if (test_name == "random")       begin test_random();       end_of_run(); end end
+  initial begin wait (run_started); if (test_name == "saturation")   begin test_saturation();   end_of_run(); end end
 
 endmodule
diff -ruN a/tests/unit/tb_pse_apb.sv b/tests/unit/tb_pse_apb.sv
--- a/tests/unit/tb_pse_apb.sv
+++ b/tests/unit/tb_pse_apb.sv
@@ -8,7 +8,7 @@
 
   `include "tb_check.svh"
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0104;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0204;
 
   // -------------------------------------------------------------------
   // Clocks, resets and device under test
diff -ruN a/tests/unit/tb_pse_counters.sv b/tests/unit/tb_pse_counters.sv
--- a/tests/unit/tb_pse_counters.sv
+++ b/tests/unit/tb_pse_counters.sv
@@ -42,6 +42,7 @@
   logic [15:0]      lambda_active   = 16'h0ACE;
   logic [5:0]       errors;
   logic [5:0]       error_set       = '0;
+  logic             saturate        = 1'b0;
   logic [1:0]       phase           = 2'd1;
   logic             idle            = 1'b1;
   logic [1:0]       records_taken   = '0;
@@ -202,6 +203,104 @@
     write_register(ADDR_ERROR_CLEAR, 32'h0000_003F);
     check(errors === 6'b000000, "all errors cleared");
 
+    // SATURATED is sticky and clears apart from the error bits
+    @(negedge clk);
+    saturate = 1'b1;
+    @(negedge clk);
+    saturate = 1'b0;
+    idle_cycles(3);
+    expect_register(ADDR_STATUS, 32'h0001_0140, "STATUS with SATURATED");
+    access(1'b0, ADDR_ERROR_CLEAR, 32'h0000_007F, value);
+    expect_register(ADDR_STATUS, 32'h0001_0140, "read of ERROR_CLEAR with bit 6 leaves SATURATED");
+    @(negedge clk);
+    error_set = 6'b010001;
+    @(negedge clk);
+    error_set = 6'b000000;
+    write_register(ADDR_ERROR_CLEAR, 32'hFFFF_FFBF);
+    expect_register(ADDR_STATUS, 32'h0001_0140, "error clear without bit 6 leaves SATURATED");
+    @(negedge clk);
+    error_set = 6'b010001;
+    @(negedge clk);
+    error_set = 6'b000000;
+    write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+    expect_register(ADDR_STATUS, 32'h0001_0111, "bit 6 clears SATURATED alone");
+    write_register(ADDR_ERROR_CLEAR, 32'h0000_003F);
+    expect_register(ADDR_STATUS, 32'h0001_0100, "errors cleared");
+
+    // A clip in the cycle of the clear leaves the bit set, from either value
+    for (int start = 0; start < 2; start++) begin
+      if (start == 1) begin
+        @(negedge clk);
+        saturate = 1'b1;
+        @(negedge clk);
+        saturate = 1'b0;
+      end
+      fork
+        write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+        begin
+          wait_for_execute();
+          saturate = 1'b1;
+          @(negedge clk);
+          saturate = 1'b0;
+        end
+      join
+      expect_register(ADDR_STATUS, 32'h0001_0140, $sformatf("clip in the cycle of the clear, from %0d", start));
+    end
+
+    // A clear in the cycle after the last clip clears the bit
+    fork
+      write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+      begin
+        wait_for_rise();
+        saturate = 1'b1;
+        @(negedge clk);
+        check(dut.execute === 1'b1, "clear executes in the cycle after the clip");
+        saturate = 1'b0;
+      end
+    join
+    expect_register(ADDR_STATUS, 32'h0001_0100, "clear in the cycle after the last clip");
+
+    // A clip in the cycle after the clear sets it
+    fork
+      write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+      begin
+        wait_for_execute();
+        @(negedge clk);
+        saturate = 1'b1;
+        @(negedge clk);
+        saturate = 1'b0;
+      end
+    join
+    expect_register(ADDR_STATUS, 32'h0001_0140, "clip in the cycle after the clear");
+    write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+
+    // A read executed in the cycle at whose end the bit is set returns 0,
+    // and a read executed in the next cycle returns 1
+    fork
+      access(1'b0, ADDR_STATUS, '0, value);
+      begin
+        wait_for_execute();
+        saturate = 1'b1;
+        @(negedge clk);
+        saturate = 1'b0;
+      end
+    join
+    check(value === 32'h0001_0100, $sformatf("read in the cycle of the clip: %h", value));
+    expect_register(ADDR_STATUS, 32'h0001_0140, "read after the clip");
+    write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+    fork
+      access(1'b0, ADDR_STATUS, '0, value);
+      begin
+        wait_for_rise();
+        saturate = 1'b1;
+        @(negedge clk);
+        saturate = 1'b0;
+      end
+    join
+    check(value === 32'h0001_0140, $sformatf("read in the cycle after the clip: %h", value));
+    write_register(ADDR_ERROR_CLEAR, 32'h0000_0040);
+    expect_register(ADDR_STATUS, 32'h0001_0100, "SATURATED cleared");
+
     // Event counts
     write_register(ADDR_COUNTER_CLEAR, 32'h0);
     @(negedge clk);
@@ -307,6 +406,12 @@
     expect_register(ADDR_CYCLES, 32'hFFFF_FFFF, "CYCLES saturates");
 
     // A request held across a core reset, before it was seen, is not acted on
+    @(negedge clk);
+    saturate = 1'b1;
+    error_set = 6'b000010;
+    @(negedge clk);
+    saturate = 1'b0;
+    error_set = 6'b000000;
     executions_before = executions;
     @(negedge clk);
     req_write = 1'b1;
@@ -327,6 +432,7 @@
     check(executions == executions_before, "falling request after reset: not acted on");
     expect_register(ADDR_LAMBDA, 32'h0, "LAMBDA after a reset with a held request");
     expect_register(ADDR_RECORDS, 32'h0, "RECORDS cleared by reset");
+    expect_register(ADDR_STATUS, 32'h0001_0100, "SATURATED and errors cleared by reset");
     expect_register(ADDR_DEPENDENT_GAP_MIN, 32'hFFFF_FFFF, "DEPENDENT_GAP_MIN set by reset");
 
     // The same after the request was acted on
@@ -342,14 +448,17 @@
     check(lambda_pending === 16'h6666, "write done before the reset");
     executions_before = executions;
     rst_n = 1'b0;
+    saturate = 1'b1;
     idle_cycles(3);
     rst_n = 1'b1;
+    saturate = 1'b0;
     idle_cycles(30);
     check(executions == executions_before, "request acted on and held across a reset: not acted on again");
     check(ack === 1'b0, "ack cleared by reset");
     check(lambda_pending === 16'h0, "lambda cleared by reset");
     req = 1'b0;
     idle_cycles(4);
+    expect_register(ADDR_STATUS, 32'h0001_0100, "clip held through a reset is not kept");
 
     // A request that rises in the first cycle after a reset ends is acted
     // on. One that is already high when the reset ends is not, which the
diff -ruN a/tests/unit/tb_pse_crossing.sv b/tests/unit/tb_pse_crossing.sv
--- a/tests/unit/tb_pse_crossing.sv
+++ b/tests/unit/tb_pse_crossing.sv
@@ -99,6 +99,7 @@
     .lambda_active   (16'h0ACE),
     .errors          (errors),
     .error_set       (6'h0),
+    .saturate        (1'b0),
     .phase           (2'd1),
     .idle            (1'b1),
     .records_taken   (records_taken),
@@ -193,7 +194,7 @@
     repeat (4) @(posedge pclk);
 
     // Normal traffic
-    expect_read(12'h000, 32'h5053_0104, "ID");
+    expect_read(12'h000, 32'h5053_0204, "ID");
     expect_write(12'h004, 32'h0000_1234, "write of LAMBDA");
     check(lambda_pending === 16'h1234, "lambda pending written");
     expect_read(12'h004, 32'h0000_1234, "LAMBDA read back");
@@ -252,7 +253,7 @@
           $sformatf("write cut by an APB reset has full effect or none: %h", rdata));
     check(rdata[15:0] === lambda_pending, "read agrees with the pending lambda");
     check(executions <= first + 2, "at most the cut write and the read were acted on");
-    expect_read(12'h000, 32'h5053_0104, "ID after the APB reset");
+    expect_read(12'h000, 32'h5053_0204, "ID after the APB reset");
     expect_write(12'h004, 32'h0000_4444, "write after the APB reset");
     check(lambda_pending === 16'h4444, "lambda written after the APB reset");
 
