diff --git a/doc/design_review.rst b/doc/design_review.rst
index 40b6f01..53c298c 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -116,7 +116,7 @@ These cases were found by reading the plan, and were then run on the design.
      - After a move a rail with two banks needs credit for two chunks at once. A pool of 96 credits at a cost of 64 never covers it, and every rail stops.
      - high
      - A two-bank rail whose credit covers one chunk issues one, taking its banks in turn, and the other destination waits for its next round.
-     - ``move_pool``: cost 64 with a pool of 96 after a move, traffic continues
+     - ``move_pool``: cost 64 with a pool of 96 after a move, traffic continues, and a two-bank rail one credit short of two chunks issues one, in turn
    * - S5
      - An asynchronous reset assertion reaches synchronous flops across the die at different edges, and can make a short pulse at a clock gate's enable.
      - medium
diff --git a/doc/interface.rst b/doc/interface.rst
index e6ddaae..a510a07 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -230,7 +230,9 @@ Rail engine rules
 -----------------
 
 * The rail engine returns its whole credit pool after each rising edge of ``rail_link_up``.
-* Each pool must be at least ``cost`` credits, because a rail whose credit never covers one chunk holds every phase in which it has a chunk to issue.
+* For each descriptor that it accepts, the rail engine returns ``cost + 1`` credits, the chunk's credits and one header credit, in one or more credit returns.
+  A revision whose ID reads version 1 or 3 takes ``cost`` credits a chunk, so the rail engine chooses its rule from the ID register.
+* Each pool must be at least ``cost + 1`` credits, because a rail whose credit never covers one chunk holds every phase in which it has a chunk to issue.
 * After ``rail_link_up`` falls it sends no credit return or completion for a descriptor that it accepted before the fall.
 * ``rail_desc_valid`` stays high with the data unchanged until ``rail_desc_ready`` is high.
 * A credit return and a completion may come in the same cycle, on any number of rails.
@@ -256,8 +258,8 @@ A core register or ledger access waits (``ahb_hreadyout`` low) while it crosses
      - ID
      - fabric
      - RO
-     - 0x4B53_01xx
-     - ``[31:16]`` 0x4B53, ``[15:8]`` version 1, ``[7:0]`` ``DESTS_PER_BANK``
+     - 0x4B53_02xx
+     - ``[31:16]`` 0x4B53, ``[15:8]`` version 2, ``[7:0]`` ``DESTS_PER_BANK``. The base reads version 1, this revision with the header credit reads 2, and the revision with the moved flags reads 3. The two ECO revisions are each built on the base alone, so version 2 has no MOVED register and version 3 debits no header credit.
    * - 0x004
      - CONTROL
      - fabric
@@ -275,7 +277,7 @@ A core register or ledger access waits (``ahb_hreadyout`` low) while it crosses
      - fabric
      - RW
      - 4
-     - ``[7:0]`` credits per chunk
+     - ``[7:0]`` credits per chunk, not counting the header credit that every chunk adds. A chunk takes at most 255 credits, so a START with a cost of 255 ends with ERROR.
    * - 0x010
      - THRESHOLD
      - fabric
@@ -371,6 +373,8 @@ Responses
      - ERROR, and the access has no effect after the core reset
    * - START with ``[0]`` set outside IDLE and DONE
      - ERROR, nothing changes
+   * - START with ``[0]`` set and CHUNK_COST 255
+     - ERROR, nothing changes
    * - a core access whose request is not raised by an in-reset edge at which it still waits
      - ERROR, and the access never reaches the core
    * - a core access sampled while the request of an abandoned access is still high, until the fabric side sees its acknowledge
diff --git a/doc/plan.rst b/doc/plan.rst
index 5f353ee..90adf3d 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -31,7 +31,7 @@ Parameters and terms
      - rank of this node, from the RANK register at start
    * - cost
      - 0 to 255, default 4
-     - credits that one chunk costs, from the CHUNK_COST register at start
+     - credits of one chunk, from the CHUNK_COST register at start, to which every chunk adds one header credit; a START with 255 is refused
 
 A destination ``d`` lives in bank ``d mod 8`` at local index ``d div 8``.
 Each destination has a queue of eight slots.
@@ -142,7 +142,7 @@ Phase advance
 Each rail owns zero, one or two banks (see Rebalancing).
 For rail ``r`` the sequencer keeps:
 
-* a credit counter, raised by each credit return and debited at each advance by ``cost`` for each chunk that the rail will issue in the phase;
+* a credit counter, raised by each credit return and debited at each advance by ``cost + 1`` (the chunk's credits and one header credit) for each chunk that the rail will issue in the phase;
 * a count of unreserved tags (128 after reset), reserved at the advance and returned when a tag is freed;
 * a count of unreserved output-buffer entries (four after reset), reserved at the advance and returned when the rail's descriptor is accepted.
 
@@ -153,19 +153,22 @@ The phase advances in a cycle when all of the following hold:
 
 * the state is RUN or DRAIN, and at least one descriptor is present in some bank;
 * at least four cycles have passed since the last advance (advances in cycles ``A`` and ``A + 4`` are allowed);
-* every rail with a need of 1 or 2 has credit of at least ``cost``, at least one unreserved tag and at least one unreserved buffer entry.
+* every rail with a need of 1 or 2 has credit of at least ``cost + 1``, at least one unreserved tag and at least one unreserved buffer entry.
 
 These are eight registered compares, an AND reduction and the phase update, in one cycle.
 The compares are registered, so each sees the counters of the cycle before.
 
 At the advance, a rail with a need of 1 issues its ready bank's chunk.
-A rail with a need of 2 issues both chunks when it also has credit of at least ``2 cost``, two unreserved tags and two unreserved entries.
+A rail with a need of 2 issues both chunks when it also has credit of at least ``2 (cost + 1)``, two unreserved tags and two unreserved entries.
 Otherwise it issues one, taking its two banks in turn (the first bank at the first such phase after START, then the other), and the other ready destination is skipped for the round.
 A rail with two banks therefore never waits for credit that its pool can't hold, and neither bank starves.
+For example, at a cost of 64 a rail with two banks ready and 129 credits issues one chunk and keeps 64, while 130 credits let it issue both, and 64 credits hold the phase.
 
-For each chunk issued, the sequencer debits ``cost`` from the rail's credit counter and reserves one tag and one buffer entry, so a chunk in flight always finds them.
+For each chunk issued, the sequencer debits ``cost + 1`` from the rail's credit counter and reserves one tag and one buffer entry, so a chunk in flight always finds them.
 A credit return in the same cycle as a debit is added in the same cycle.
 Credit counters are 16 bits and saturate at 65,535.
+The register block hands ``cost + 1`` to the sequencer at START, in the same 8 bits, so the compares and the debit keep their widths.
+A chunk with its header credit must fit those 8 bits, so a START with a cost of 255 ends with ERROR and starts nothing.
 
 The phase number is advanced modulo D, and every bank's local index with it.
 
@@ -220,6 +223,11 @@ Credits and completions
 Credit and completion inputs are registered beside their pins on clock leaves that are never gated.
 A credit return adds ``rail_credit_count`` of that rail (0 to 15) to its credit counter.
 
+A rail keeps its rate only while its pool covers the ``cost + 1`` credits of each chunk in flight.
+The credits of a chunk reach the compares 9 + E cycles after the advance that released it (10 + E in the second slot), where E is the rail engine's delay from accepting the descriptor to returning them.
+The bench's engines take up to 21 cycles, so at a cost of 4 a rail with one bank has up to 8 chunks in flight (40 credits), and a rail with two banks, at eight chunks in five phases, up to 13 in a 31-cycle window (65 credits).
+Their pools of 64 credits keep the rate of one-bank rails, and the runs that check the rate after a move give every rail 80.
+
 A completion carries the tag and a status (see the interface specification).
 A completion whose tag is outstanding on that rail, and not already done, sets the tag's bit in the rail's 128-bit done vector.
 A completion for a tag that is not outstanding, or whose bit is already set, is dropped and counted in DROPPED.
@@ -291,12 +299,16 @@ Clocks and crossings
 The clocks are asynchronous to each other.
 Each core-side access from the AHB slave (a START, or a read of a core register or the ledger) crosses by one four-phase request and acknowledge with two-flop synchronizers.
 The fabric side holds the request's kind, address and settings stable from before it raises the request until it sees the acknowledge, and the core side takes them only from its synchronized request.
+The flag that marks a cost of 255 is the one exception, described below.
 The core side holds its response stable from before it raises the acknowledge until it sees the request fall.
 The fabric side raises the request at the end of the first fabric cycle of the access's data phase, when the acknowledge of the previous access has already fallen.
 The core's synchronizer takes the request at the first and second core edges after that fabric edge, and the core acts on it in the cycle that ends with the third.
 In silicon the first stage may resolve a cycle late, so this cycle is exact only in simulation.
 A request that is already high when the core leaves reset is not taken, so an access from before a core reset never acts after it.
 
+The flag that marks a cost of 255 (``held_full``) is loaded from the held cost at every fabric edge, so it takes the new cost's value at the very edge that raises the request, and is not stable from before it.
+This is safe because the core reads the flag only after its two synchronizer stages, at least two core cycles after that edge, and the path from the flag into the core is bounded by the design's max-delay constraint between the clocks (one core cycle, 800 ps).
+
 The core's ready state crosses into the fabric domain through a two-flop synchronizer, and an access to a core register while it is low ends with an ERROR response at once.
 
 Resets
diff --git a/model/kahala_sched_model.sv b/model/kahala_sched_model.sv
index 383d076..966ded8 100644
--- a/model/kahala_sched_model.sv
+++ b/model/kahala_sched_model.sv
@@ -275,8 +275,13 @@ package kahala_sched_model_pkg;
       return queue[d].size() > 0 && queue[d][0].present <= t;
     endfunction
 
+    // a chunk costs its credits and one header credit
+    function int chunk_credits();
+      return cost + 1;
+    endfunction
+
     function bit has_room(int r, int chunks);
-      return credit[r] >= chunks * cost && tags_free[r] >= chunks && buffers_free[r] >= chunks;
+      return credit[r] >= chunks * chunk_credits() && tags_free[r] >= chunks && buffers_free[r] >= chunks;
     endfunction
 
     function int need(int r, longint t);
@@ -314,7 +319,7 @@ package kahala_sched_model_pkg;
       read_slot[d] = (read_slot[d] + 1) % SLOTS;
       slot_free_dest.push_back(d);
       slot_free_at.push_back(t + slot_free_delay);
-      credit[r] -= cost;
+      credit[r] -= chunk_credits();
       tags_free[r]--;
       buffers_free[r]--;
     endfunction
@@ -417,7 +422,7 @@ package kahala_sched_model_pkg;
             if (!failing[r]) continue;
             if (holdup[r] < 65535) holdup[r]++;
             blocked_rail = r;
-            blocked_by = credit[r] < cost ? "credit" : tags_free[r] < 1 ? "a tag" : "a buffer entry";
+            blocked_by = credit[r] < chunk_credits() ? "credit" : tags_free[r] < 1 ? "a tag" : "a buffer entry";
           end
         end
       end
@@ -599,7 +604,7 @@ package kahala_sched_model_pkg;
       info.waited_rail = -1;
       info.waited_for = "";
       released[id] = info;
-      credit[r] -= cost;
+      credit[r] -= chunk_credits();
       tags_free[r]--;
       buffers_free[r]--;
     endfunction
diff --git a/rtl/sched_regs.sv b/rtl/sched_regs.sv
index e126d9d..b1557b8 100644
--- a/rtl/sched_regs.sv
+++ b/rtl/sched_regs.sv
@@ -55,7 +55,7 @@ module sched_regs #(
   localparam logic [9:0] PHASE_WORD      = 10'd10;
   localparam logic [9:0] LINK_WORD       = 10'd11;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h01, 8'(DESTS_PER_BANK)};
+  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h02, 8'(DESTS_PER_BANK)};
 
   logic        fabric_gclk;
   logic        hreadyout_q;
@@ -104,6 +104,7 @@ module sched_regs #(
   logic [8:0]  held_address;
   logic [8:0]  held_rank;
   logic [7:0]  held_cost;
+  logic        held_full;
   logic [15:0] held_threshold;
   logic        held_rebalance;
 
@@ -288,6 +289,13 @@ module sched_regs #(
     end
   end
 
+  // whether the held cost is 255
+  // it follows held_cost on every edge, so it changes at the edge that raises the request. The core reads it
+  // only after the request's two synchronizer stages, and the fabric-to-core paths are bounded to 800 ps.
+  always_ff @(posedge fabric_gclk) begin
+    held_full <= held_cost == 8'hff;
+  end
+
   // core side
   sched_regs_core #(
     .DESTS_PER_BANK (DESTS_PER_BANK)
@@ -300,6 +308,7 @@ module sched_regs #(
     .req_address    (held_address),
     .req_rank       (held_rank),
     .req_cost       (held_cost),
+    .req_full       (held_full),
     .req_threshold  (held_threshold),
     .req_rebalance  (held_rebalance),
     .ack            (ack),
@@ -330,7 +339,7 @@ module sched_regs #(
   // a request goes on through a fabric reset, and a core reset can leave a late acknowledge in the synchronizer,
   // so these checks rest only while the link is down
   bundle_stable : assert property (@(posedge fabric_clk) disable iff (link_up !== 1'b1)
-    req_q && $past(req_q) |-> $stable({held_start, held_ledger, held_address, held_rank, held_cost, held_threshold, held_rebalance}));
+    req_q && $past(req_q) |-> $stable({held_start, held_ledger, held_address, held_rank, held_cost, held_full, held_threshold, held_rebalance}));
 
   req_after_ack_low : assert property (@(posedge fabric_clk) disable iff (link_up !== 1'b1)
     $rose(req_q) |-> !ack_sync);
diff --git a/rtl/sched_regs_core.sv b/rtl/sched_regs_core.sv
index 91e00bb..d144c0a 100644
--- a/rtl/sched_regs_core.sv
+++ b/rtl/sched_regs_core.sv
@@ -10,6 +10,7 @@ module sched_regs_core #(
   input  logic [8:0]                  req_address,
   input  logic [8:0]                  req_rank,
   input  logic [7:0]                  req_cost,
+  input  logic                        req_full,
   input  logic [15:0]                 req_threshold,
   input  logic                        req_rebalance,
   output logic                        ack,
@@ -50,6 +51,8 @@ module sched_regs_core #(
   logic        startable;
   logic        clearing;
   logic        accept_start;
+  logic        cost_fits;
+  logic [7:0]  chunk_credits;
   logic        ledger_go;
   logic        quick_answer;
 
@@ -83,11 +86,16 @@ module sched_regs_core #(
   // a ledger read in CLEAR answers zero at once, because the ledger serves no read until its 64 entries are cleared
   assign startable    = xchg_state == IDLE || xchg_state == DONE;
   assign clearing     = xchg_state == CLEAR;
-  assign accept_start = req_edge && req_start && startable;
+  // a chunk takes at most 255 credits with its header credit, in the 8-bit counts, so START refuses a cost of 255
+  assign cost_fits    = !req_full;
+  assign accept_start = req_edge && req_start && startable && cost_fits;
   assign ledger_go    = req_edge && req_ledger && !clearing;
   assign quick_answer = req_start || (req_ledger && clearing);
 
   // start and settings
+  // the cost goes to the sequencer with the chunk's header credit
+  assign chunk_credits = req_cost + 8'd1;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       start         <= 1'b0;
@@ -99,7 +107,7 @@ module sched_regs_core #(
       start <= accept_start;
       if (accept_start) begin
         set_rank      <= req_rank;
-        set_cost      <= req_cost;
+        set_cost      <= chunk_credits;
         set_threshold <= req_threshold;
         set_rebalance <= req_rebalance;
       end
@@ -163,7 +171,7 @@ module sched_regs_core #(
 
   always_ff @(posedge clk) begin
     if (req_edge) begin
-      response_error <= req_start && !startable;
+      response_error <= req_start && !(startable && cost_fits);
     end
   end
 
diff --git a/tb/kahala_sched_tb.sv b/tb/kahala_sched_tb.sv
index 822db93..201a4df 100644
--- a/tb/kahala_sched_tb.sv
+++ b/tb/kahala_sched_tb.sv
@@ -28,6 +28,9 @@ module kahala_sched_tb;
   localparam logic [11:0] REG_HOLDUP      = 12'h060;
   localparam logic [11:0] REG_LEDGER      = 12'h800;
 
+  // revision in ID
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   // size, read from ID
   int dests_per_bank = 64;
   int ranks = 512;
@@ -203,6 +206,7 @@ module kahala_sched_tb;
   int     engine_ready_percent[8];
   bit     engine_ready_low[8];
   bit     engine_hold[8];
+  bit     engine_keep_credits[8];
   bit     engine_link[8];
   bit     engine_grant_due[8];
   longint engine_grant_at[8];
@@ -293,6 +297,11 @@ module kahala_sched_tb;
     return rng_state;
   endfunction
 
+  // credits that the rail engine returns for one chunk, header credit included
+  function automatic int header_credits(int cost);
+    return cost + 1;
+  endfunction
+
   function automatic int rand_below(int n);
     if (n <= 1) return 0;
     return int'(rand32() % n);
diff --git a/tb/kahala_sched_tb_tasks.svh b/tb/kahala_sched_tb_tasks.svh
index 5a9db34..ad0cc2d 100644
--- a/tb/kahala_sched_tb_tasks.svh
+++ b/tb/kahala_sched_tb_tasks.svh
@@ -119,6 +119,7 @@
       engine_ready_percent[r] = 100;
       engine_ready_low[r] = 0;
       engine_hold[r] = 0;
+      engine_keep_credits[r] = 0;
     end
   endtask
 
@@ -368,7 +369,10 @@
   function automatic void engine_take(int r, logic [127:0] data);
     int word;
     engine_accepted[r]++;
-    insert_credit_due(r, cycle + engine_credit_latency[r] + rand_below(engine_credit_jitter[r] + 1), engine_cost);
+    // the header credit comes back with the chunk's own
+    if (!engine_keep_credits[r]) begin
+      insert_credit_due(r, cycle + engine_credit_latency[r] + rand_below(engine_credit_jitter[r] + 1), header_credits(engine_cost));
+    end
     word = int'(data[15:9]);
     if (chance(engine_error_percent[r])) word |= 'h80;
     word |= (rand_below(65536) << 8);
@@ -992,7 +996,7 @@
     if (ahb_error) fail("ID read in the first cycle after power-up ended with ERROR");
     wait_link();
     ahb_read(REG_ID);
-    if (ahb_error || ahb_data[31:8] !== 24'h4B5301 || !(ahb_data[7:0] inside {8'd16, 8'd32, 8'd64})) begin
+    if (ahb_error || ahb_data[31:8] !== {16'h4B53, ID_VERSION} || !(ahb_data[7:0] inside {8'd16, 8'd32, 8'd64})) begin
       fail($sformatf("ID reads %h", ahb_data));
     end else begin
       dests_per_bank = ahb_data[7:0];
diff --git a/tb/kahala_sched_tb_tests.svh b/tb/kahala_sched_tb_tests.svh
index 2e0ec62..e1545f4 100644
--- a/tb/kahala_sched_tb_tests.svh
+++ b/tb/kahala_sched_tb_tests.svh
@@ -36,6 +36,11 @@
     if (stream_allowed) fail("the beat with host_tlast is never accepted");
   endtask
 
+  // a rail with two banks can hold 14 chunks of 5 credits in flight, more than the default pool
+  task automatic two_bank_pools();
+    for (int r = 0; r < 8; r++) engine_pool[r] = 80;
+  endtask
+
   // sustained workload, then idle
   task automatic test_workload();
     int  phases = 512;
@@ -56,6 +61,7 @@
     wait_cycles(500);
     idle_end_ns = $realtime;
     check_exchange(2);
+    for (int r = 0; r < 8; r++) expect_read(REG_CREDIT + 4 * r, engine_pool[r], $sformatf("CREDIT[%0d] after the workload", r));
     $display("FIGURE rail_issue_interval_cycles %0.3f", interval);
     $display("FIGURE full_start_ns %0.1f", full_start_ns);
     $display("FIGURE full_end_ns %0.1f", full_end_ns);
@@ -190,6 +196,7 @@
     int rank = rand_below(ranks);
     int slow = 5;
     precise = 1;
+    two_bank_pools();
     engine_pool[slow] = 16;
     engine_credit_latency[slow] = 100;
     engine_credit_jitter[slow] = 0;
@@ -235,7 +242,7 @@
       engine_credit_latency[r] = 4;
       engine_credit_jitter[r] = 0;
     end
-    engine_pool[2] = 64;
+    engine_pool[2] = 65;
     engine_credit_latency[2] = 150;
     regrant_pools();
     start_exchange(rank, 64, 50, 1);
@@ -260,6 +267,7 @@
     end
 
     engines_default();
+    two_bank_pools();
     engine_pool[6] = 12;
     engine_credit_latency[6] = 100;
     engine_credit_jitter[6] = 0;
@@ -277,7 +285,6 @@
       check_rate(model.move_index[0] + 1, 255, one_bank, "one-bank rails after a move");
     end
     check_exchange(1);
-    report_latency();
   endtask
 
   // one destination at a time
@@ -713,7 +720,7 @@
     precise = 1;
 
     // reset values
-    expect_read(REG_ID, {16'h4B53, 8'h01, 8'(dests_per_bank)}, "ID");
+    expect_read(REG_ID, {16'h4B53, ID_VERSION, 8'(dests_per_bank)}, "ID");
     foreach (rw_addr[k]) expect_read(rw_addr[k], rw_reset[k], $sformatf("register %h at reset", rw_addr[k]));
     expect_read(REG_START, 0, "START");
     if (ahb_waits != 0) fail($sformatf("a read of START waited %0d cycles", ahb_waits));
@@ -738,7 +745,7 @@
 
     // read-only registers
     expect_write(REG_ID, 32'hFFFF_FFFF, 0, "ID");
-    expect_read(REG_ID, {16'h4B53, 8'h01, 8'(dests_per_bank)}, "ID after a write");
+    expect_read(REG_ID, {16'h4B53, ID_VERSION, 8'(dests_per_bank)}, "ID after a write");
     expect_write(REG_START, 0, 0, "START with bit 0 clear");
     expect_read(REG_STATUS, 0, "STATUS after a START write with bit 0 clear");
     foreach (ro_addr[k]) begin
@@ -822,7 +829,7 @@
   // back-to-back reads of ID and one START across the first edge of a fabric reset
   task automatic test_fabric_reset_edge();
     int          start_at = 6;
-    logic [31:0] id_word = {16'h4B53, 8'h01, 8'(dests_per_bank)};
+    logic [31:0] id_word = {16'h4B53, ID_VERSION, 8'(dests_per_bank)};
     int          rank;
     int          carried;
     longint      base;
@@ -1378,6 +1385,180 @@
     check_exchange(1);
   endtask
 
+  // header credit
+  // the engines keep every returned credit, so the counters move only by the amounts that the bench gives
+  task automatic keep_all_credits();
+    engines_default();
+    for (int r = 0; r < 8; r++) begin
+      engine_pool[r] = 0;
+      engine_keep_credits[r] = 1;
+    end
+    wait_quiet();
+    regrant_pools();
+  endtask
+
+  // a return that lets the phase advance is debited in the cycle that it is counted, so it is given without a wait
+  task automatic give_credit(int r, int amount);
+    longint deadline = cycle + 2000;
+    engine_backlog[r] += amount;
+    while ((engine_backlog[r] > 0 || rail_credit_valid[r] !== 1'b0) && cycle < deadline) @(posedge core_clk);
+    wait_cycles(4);
+  endtask
+
+  task automatic raise_credit(int r, int target);
+    longint deadline = cycle + 10000;
+    if (model.credit[r] > target) begin
+      fail($sformatf("rail %0d holds %0d credits, more than the %0d that the bench wants", r, model.credit[r], target));
+      return;
+    end
+    engine_backlog[r] += target - model.credit[r];
+    while (model.credit[r] != target && cycle < deadline) @(posedge core_clk);
+    if (model.credit[r] != target) fail($sformatf("the model counts %0d credits on rail %0d, not %0d", model.credit[r], r, target));
+  endtask
+
+  task automatic wait_sent(int r, longint count, string what);
+    longint deadline = cycle + 4000;
+    while (first_valid_count[r] < count && cycle < deadline) @(posedge core_clk);
+    if (first_valid_count[r] != count) fail($sformatf("%s: rail %0d sent %0d descriptors, expected %0d", what, r, first_valid_count[r], count));
+  endtask
+
+  // the phase holds a rail short of credit
+  task automatic expect_hold(int r, int credit, int phase, string what);
+    longint advances = model.advance_count;
+    longint issued = issued_total();
+    logic [31:0] holdup_first;
+    ahb_read(REG_HOLDUP + 4 * r);
+    holdup_first = ahb_data;
+    wait_cycles(40);
+    if (model.advance_count != advances || issued_total() != issued) fail($sformatf("%s: the phase advanced while rail %0d was short", what, r));
+    expect_read(REG_PHASE, phase, $sformatf("PHASE, %s", what));
+    expect_read(REG_CREDIT + 4 * r, credit, $sformatf("CREDIT[%0d], %s", r, what));
+    ahb_read(REG_HOLDUP + 4 * r);
+    if (ahb_data <= holdup_first) fail($sformatf("%s: HOLDUP[%0d] went from %h to %h", what, r, holdup_first, ahb_data));
+  endtask
+
+  task automatic wait_phase_held(int r, int phase, string what);
+    longint deadline = cycle + 20000;
+    while (!(model.phase == phase && model.blocked_rail == r) && cycle < deadline) @(posedge core_clk);
+    if (cycle >= deadline) fail($sformatf("%s: the phase never waits at %0d for rail %0d", what, phase, r));
+  endtask
+
+  function automatic void post_dests(int first, int second = -1);
+    int lanes[4];
+    lanes[0] = first;
+    lanes[1] = second;
+    post_lanes(lanes, second < 0 ? 1 : 2, 0);
+  endfunction
+
+  task automatic expect_sent_to(int r, int dest, string what);
+    if (out_data_q[r][8:0] !== 9'(dest)) fail($sformatf("%s: rail %0d sent destination %0d, expected %0d", what, r, out_data_q[r][8:0], dest));
+  endtask
+
+  task automatic header_rule(int cost);
+    int     one = header_credits(cost);
+    int     rank = rand_below(ranks);
+    int     short_rail = rand_below(8);
+    int     giver = 1 + rand_below(7);
+    int     receiver = 0;
+    int     rails[4];
+    int     lanes[4];
+    int     home;
+    int     moved;
+    int     phase;
+    longint sent;
+    longint sent_before[8];
+    longint total_before;
+    $display("header credit at cost %0d: rail %0d short, rail %0d gives its bank to rail %0d", cost, short_rail, giver, receiver);
+    keep_all_credits();
+
+    // one-bank rails, exact credit against one credit less
+    start_exchange(rank, cost, 'hFFFF, 0);
+    rails[0] = short_rail;
+    for (int k = 1; k < 4; k++) rails[k] = (rails[k - 1] + 1 + rand_below(2)) % 8;
+    foreach (rails[k]) raise_credit(rails[k], k == 0 ? one - 1 : one);
+    for (int k = 0; k < 4; k++) lanes[k] = model.dest_of((rank + rails[k]) % 8, 0);
+    total_before = issued_total();
+    for (int r = 0; r < 8; r++) sent_before[r] = first_valid_count[r];
+    post_lanes(lanes, 4, 0);
+    wait_cycles(20);
+    expect_hold(short_rail, one - 1, 0, "one-bank rail one credit short");
+    give_credit(short_rail, 1);
+    foreach (rails[k]) wait_sent(rails[k], sent_before[rails[k]] + 1, "one-bank rails with exact credit");
+    wait_cycles(10);
+    if (issued_total() != total_before + 4) fail($sformatf("%0d descriptors left for four one-bank rails", issued_total() - total_before));
+    foreach (rails[k]) expect_read(REG_CREDIT + 4 * rails[k], 0, $sformatf("CREDIT[%0d] after one chunk", rails[k]));
+    post_empty_last();
+    wait_done();
+    check_exchange(1);
+
+    // a move, with the giver alone holding up the phase
+    // every other one-bank rail has a count of zero, so the lowest-numbered, rail 0, receives the bank
+    rank = rand_below(ranks);
+    start_exchange(rank, cost, 0, 1);
+    home = rank % 8;
+    moved = (rank + giver) % 8;
+    post_dests(model.dest_of(moved, 0));
+    wait_cycles(20);
+    expect_hold(giver, 0, 0, "the giver without credit");
+    give_credit(giver, one);
+    wait_sent(giver, first_valid_count[giver] + 1, "the giver with exact credit");
+    if (model.moves != 1 || model.second_bank[receiver] != moved) begin
+      fail($sformatf("the model made %0d moves, rail %0d owns banks %0d and %0d", model.moves, receiver, model.home_bank[receiver], model.second_bank[receiver]));
+    end
+    wait_cycles(10);
+    expect_read(REG_OWNER, model.owner_word(), "OWNER after the move");
+
+    // both banks ready, credit for one chunk less one, then one chunk
+    sent = first_valid_count[receiver];
+    phase = model.phase;
+    raise_credit(receiver, one - 1);
+    post_dests(model.dest_of(home, phase), model.dest_of(moved, phase));
+    wait_cycles(20);
+    expect_hold(receiver, one - 1, phase, "two-bank rail one credit short of one chunk");
+    give_credit(receiver, 1);
+    wait_sent(receiver, sent + 1, "two-bank rail with credit for one chunk");
+    expect_sent_to(receiver, model.dest_of(home, phase), "first one-chunk phase");
+    wait_cycles(10);
+    if (first_valid_count[receiver] != sent + 1) fail("a two-bank rail with credit for one chunk sent two");
+    expect_read(REG_CREDIT + 4 * receiver, 0, "CREDIT of the two-bank rail after one chunk");
+
+    // the skipped destination comes round with one bank ready
+    wait_phase_held(receiver, phase, "skipped destination");
+    raise_credit(receiver, one - 1);
+    expect_hold(receiver, one - 1, phase, "two-bank rail with one bank ready, one credit short");
+    give_credit(receiver, 1);
+    wait_sent(receiver, sent + 2, "two-bank rail with one bank ready and exact credit");
+    expect_sent_to(receiver, model.dest_of(moved, phase), "skipped destination");
+
+    // both banks ready, two chunks less one credit, takes the other bank
+    wait_cycles(10);
+    phase = model.phase;
+    raise_credit(receiver, 2 * one - 1);
+    post_dests(model.dest_of(home, phase), model.dest_of(moved, phase));
+    wait_sent(receiver, sent + 3, "two-bank rail one credit short of two chunks");
+    wait_cycles(10);
+    if (first_valid_count[receiver] != sent + 3) fail("a two-bank rail one credit short of two chunks sent both");
+    expect_sent_to(receiver, model.dest_of(moved, phase), "second one-chunk phase");
+    expect_read(REG_CREDIT + 4 * receiver, one - 1, "CREDIT of the two-bank rail after one of two chunks");
+    wait_phase_held(receiver, phase, "skipped destination");
+    give_credit(receiver, 1);
+    wait_sent(receiver, sent + 4, "the skipped destination");
+    expect_sent_to(receiver, model.dest_of(home, phase), "skipped destination");
+
+    // both banks ready with exact credit for two chunks
+    wait_cycles(10);
+    phase = model.phase;
+    raise_credit(receiver, 2 * one);
+    post_dests(model.dest_of(home, phase), model.dest_of(moved, phase));
+    wait_sent(receiver, sent + 6, "two-bank rail with exact credit for two chunks");
+    wait_cycles(10);
+    expect_read(REG_PHASE, (phase + 1) % dests_per_bank, "PHASE after two chunks in one phase");
+    expect_read(REG_CREDIT + 4 * receiver, 0, "CREDIT of the two-bank rail after two chunks");
+    post_empty_last();
+    wait_done();
+    check_exchange(1);
+  endtask
+
   task automatic ready_verdict(string what);
     note($sformatf("%s: host_tready checked in %0d cycles of RUN with room, %0d of them after a cycle without host_tvalid",
                    what, ready_checked, ready_checked_after_idle));
@@ -1444,6 +1625,39 @@
     end
   endtask
 
+  task automatic test_header_credit();
+    precise = 1;
+    header_rule(0);
+    header_rule(1 + rand_below(100));
+  endtask
+
+  // widest cost: START refuses 255, whose chunk and header credit would not fit the 8-bit counts, then exact
+  // boundaries at 254 and traffic with pools of four chunks, one of them saturated
+  task automatic test_header_wide();
+    int rank;
+    precise = 1;
+    rank = rand_below(ranks);
+    write_settings(rank, 255, 'h100, 0);
+    expect_write(REG_START, 1, 1, "START at a cost of 255");
+    expect_read(REG_STATUS, model.status_word(), "STATUS after START at a cost of 255");
+    header_rule(254);
+    engines_default();
+    for (int r = 0; r < 8; r++) begin
+      engine_pool[r] = 4 * 255;
+      engine_credit_jitter[r] = 40;
+    end
+    engine_pool[5] = 65535;
+    wait_quiet();
+    regrant_pools();
+    wait_quiet(20000);
+    rank = rand_below(ranks);
+    start_exchange(rank, 254, 'h100, 0);
+    post_schedule(rank, 2 * dests_per_bank, 1);
+    wait_done();
+    check_exchange(2);
+    for (int r = 0; r < 8; r++) expect_read(REG_CREDIT + 4 * r, engine_pool[r], $sformatf("CREDIT[%0d] after the exchange", r));
+  endtask
+
   // each test in a process of its own, which keeps the compiled processes small
   initial begin
     wait (tests_go);
@@ -1489,6 +1703,8 @@
     wait (tests_go);
     if (test == "move_pool") begin
       test_move_pool();
+      test_header_credit();
+      report_latency();
       finish();
     end
   end
@@ -1529,6 +1745,7 @@
     wait (tests_go);
     if (test == "errors") begin
       test_errors();
+      test_header_wide();
       finish();
     end
   end
