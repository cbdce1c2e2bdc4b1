diff --git a/design.json b/design.json
index 128b9f9..b18d378 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=drain,ready_in_run",
       "+test=resets,fabric_reset_edge",
       "+test=errors,fabric_reset_taken,fabric_reset_data_phase,fabric_reset_abandon",
-      "+test=registers"
+      "+test=registers,moved_flags,fabric_reset_moved"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index e6ddaae..0f33158 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -256,8 +256,8 @@ A core register or ledger access waits (``ahb_hreadyout`` low) while it crosses
      - ID
      - fabric
      - RO
-     - 0x4B53_01xx
-     - ``[31:16]`` 0x4B53, ``[15:8]`` version 1, ``[7:0]`` ``DESTS_PER_BANK``
+     - 0x4B53_03xx
+     - ``[31:16]`` 0x4B53, ``[15:8]`` version 3, ``[7:0]`` ``DESTS_PER_BANK``. The base reads version 1, the revision with the header credit reads 2, and this revision with the moved flags reads 3. The two ECO revisions are each built on the base alone, so version 3 debits no header credit and version 2 has no MOVED register.
    * - 0x004
      - CONTROL
      - fabric
@@ -324,6 +324,12 @@ A core register or ledger access waits (``ahb_hreadyout`` low) while it crosses
      - RO
      - 0 while the core is in reset
      - ``[0]`` the core is out of reset as seen by the fabric side
+   * - 0x030
+     - MOVED
+     - core
+     - RW1C
+     - 0
+     - bit ``r`` is set when the rebalancer moves a bank off rail ``r``, and cleared by writing 1 to it
    * - 0x040 + 4r
      - CREDIT[r]
      - core
@@ -351,6 +357,11 @@ STATUS.done reads as state DONE, and STATUS.last as state DRAIN or DONE.
 A read of a core register returns every field as it stood in one core cycle, the cycle after the core acts on the read.
 A beat accepted in cycle t counts in OUTSTANDING and DROPPED ``[31:16]`` from cycle t + 3, and a completion that arrives in cycle t and is dropped counts in DROPPED ``[15:0]`` from t + 4.
 OUTSTANDING falls two cycles after a tag is freed, which is from t + 7 after an uncontended completion in cycle t.
+A write to MOVED clears the flags whose bits are 1 in ``[7:0]`` and leaves the others, and bits ``[31:8]`` read as zero.
+The clear mask is taken from ``ahb_hwdata[7:0]`` in the write's data phase and crosses to the core with the request.
+Unlike the other data that crosses, which is held stable before the request rises, the mask is loaded at the edge that raises the request.
+This is safe because the core reads it only after its two synchronizer stages, and the path is bounded by the design's max-delay constraint between the clocks.
+MOVED is cleared by a core reset, and keeps its flags through START and through a fabric reset alone.
 A core reset returns the core's copies of the settings to the fabric registers' reset values until the next START.
 
 Responses
@@ -420,5 +431,13 @@ Requests that meet
      - the beat is accepted, and DRAIN begins
    * - a move and an advance in one cycle
      - the advance uses the old owner map, the next phase the new one
+   * - a move and a MOVED write that clears the moved rail's flag, acting in the same core cycle
+     - the flag is set afterwards, so no move is lost
+   * - a move and a MOVED write that clears other flags, acting in the same core cycle
+     - both take effect, so the moved rail's flag is set and the written flags are cleared
+   * - a move and a read of MOVED
+     - the read returns the flags of one core cycle of the access, before or after the move
    * - a fabric reset and an AHB transfer
      - as Responses gives it, in full in the specification's section on a fabric reset alone
+   * - a fabric reset and a MOVED write in its data phase
+     - as for any core access: the flags are cleared and the write ends OKAY if its request was raised and LINK stays 1, and the write ends with ERROR and clears nothing if its request was not raised by an in-reset edge
diff --git a/doc/plan.rst b/doc/plan.rst
index 5f353ee..d5beddd 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -82,7 +82,7 @@ The core domain moves through these states:
 START is accepted in IDLE and DONE only.
 In any other state a write of START with ``[0]`` set ends with an ERROR response and changes nothing.
 An accepted START loads the settings, sets the phase to zero, resets the owner map to the rotation (rail ``r`` owns bank ``(s + r) mod 8``), clears the hold-up counts, the move count and the outstanding count, and enters CLEAR.
-Credit counters, tags and the rails' output buffers are not touched by START.
+Credit counters, tags, the rails' output buffers and the moved flags are not touched by START.
 
 The outstanding count is the number of descriptors accepted in this exchange less those completed or dropped.
 The exchange is done when ``host_tlast`` has been accepted and the outstanding count is zero.
@@ -261,6 +261,20 @@ Each move takes two one-bank rails out of the comparison, so with eight rails th
 A rail with two banks issues from its original bank in the first slot and from the received bank in the second, so phases stay four cycles long.
 Chunks already issued on the old rail complete there.
 
+Moved flags
+-----------
+
+The rebalancer keeps one sticky flag for each rail, read and cleared through the MOVED register.
+A move sets the flag of the rail that gave its bank away at the end of the second cycle after the advance that decides it (the advance in cycle 0, the flag set at the end of cycle 2).
+Only a write of 1 to the flag's bit and a core reset clear it.
+START leaves the flags alone, so they gather the moves of every exchange since firmware last cleared them.
+
+A clearing write acts at the end of one core cycle, which is given under Clocks and crossings.
+When it clears the flag of a rail that a move sets in the same cycle, the flag stays set, so a move is never lost.
+The same write still clears the flags of other rails.
+
+The flags are clocked through the sequencer's clock gate, and a clearing write opens that gate for the cycle in which it acts, since the sequencer is usually idle when firmware clears them.
+
 Clock gating and idle
 ---------------------
 
@@ -289,14 +303,20 @@ Clocks and crossings
      - AHB-Lite slave and fabric registers
 
 The clocks are asynchronous to each other.
-Each core-side access from the AHB slave (a START, or a read of a core register or the ledger) crosses by one four-phase request and acknowledge with two-flop synchronizers.
+Each core-side access from the AHB slave (a START, a write of MOVED, or a read of a core register or the ledger) crosses by one four-phase request and acknowledge with two-flop synchronizers.
 The fabric side holds the request's kind, address and settings stable from before it raises the request until it sees the acknowledge, and the core side takes them only from its synchronized request.
+The clear mask of a MOVED write is the one exception, described below.
 The core side holds its response stable from before it raises the acknowledge until it sees the request fall.
 The fabric side raises the request at the end of the first fabric cycle of the access's data phase, when the acknowledge of the previous access has already fallen.
 The core's synchronizer takes the request at the first and second core edges after that fabric edge, and the core acts on it in the cycle that ends with the third.
 In silicon the first stage may resolve a cycle late, so this cycle is exact only in simulation.
 A request that is already high when the core leaves reset is not taken, so an access from before a core reset never acts after it.
 
+A write of MOVED carries its clear mask (``ahb_hwdata[7:0]``) in the cost field of the held settings, which only START reads otherwise.
+AHB-Lite gives the write data only in the data phase, so the mask is loaded in the data phase, as late as the edge that raises the request, and not before it.
+This is safe because the core reads the mask only after its two synchronizer stages, at least two core cycles after that edge, and the path from the held mask into the core is bounded by the design's max-delay constraint between the clocks (one core cycle, 800 ps).
+A write of MOVED clears its flags at the end of the cycle after the core acts on it, from a register beside the request logic, so that the enable of the sequencer's clock gate, which sits near the clock root, arrives early in that cycle.
+
 The core's ready state crosses into the fabric domain through a two-flop synchronizer, and an access to a core register while it is low ends with an ERROR response at once.
 
 Resets
@@ -320,7 +340,7 @@ The flops without a reset are that state (the response, the waiting core access
      - what it clears
    * - ``core_rst_n``
      - 16 ``core_clk`` cycles, which is at least 6 ``fabric_clk`` cycles
-     - every core register, credit counters, tags, queues, buffers and the exchange state
+     - every core register, the moved flags, credit counters, tags, queues, buffers and the exchange state
    * - ``fabric_rst_n``
      - 8 ``fabric_clk`` cycles, which is at least 20 ``core_clk`` cycles
      - the fabric registers except LINK, and their write strobes
@@ -347,7 +367,7 @@ A core reset alone
 A fabric reset alone
 --------------------
 
-* The core keeps its settings, and traffic continues.
+* The core keeps its settings and the moved flags, and traffic continues.
 * The fabric registers take their reset values at the first in-reset edge, except LINK, which is not reset and keeps following the core.
 * The AHB slave goes on answering through the reset and follows the bus's ready, as Responses in the interface specification describes.
   It cannot hold off an address phase that another slave's ready lets through, so it samples address phases in reset too.
@@ -357,6 +377,7 @@ A fabric reset alone
   A write to a fabric register is accepted before the reset and ends OKAY at the first in-reset edge at the latest, and the reset then overrides it, as it overrides any earlier write.
   A core access whose request has been raised ends with the core's answer, during the reset or after it, as Responses in the interface specification gives it: a read returns its register's value, a START with ``[0]`` set starts the exchange and ends OKAY in IDLE and DONE and ends with ERROR in any other state, and any access ends with ERROR if LINK falls during it.
   The START carries the settings held from its address phase, which the reset does not touch.
+* A MOVED write takes START's path: once its request is raised it clears its flags and ends OKAY, unless LINK falls during it, and one whose request is not raised by an in-reset edge ends with ERROR and clears nothing.
 * A core access whose request has not been raised by an in-reset edge at which it still waits ends with ERROR and never reaches the core, because no request is raised at an in-reset edge.
   The request rises at the end of the first cycle of the data phase, or later if the previous access's acknowledge is still high, so for an address phase sampled at edge A this is the case when A + 1 is an in-reset edge, or when the access still waits for that acknowledge to fall at an in-reset edge.
 * A master that runs on sees every transfer answered.
diff --git a/model/kahala_sched_model.sv b/model/kahala_sched_model.sv
index 383d076..94e4203 100644
--- a/model/kahala_sched_model.sv
+++ b/model/kahala_sched_model.sv
@@ -69,6 +69,9 @@ package kahala_sched_model_pkg;
     int tag_delay = 7;
     int min_phase = 4;
 
+    // a move sets its flag at the end of the second cycle after its advance
+    int flag_delay = 2;
+
     // ingress steps, in cycles
     int move_delay = 1;
     int written_delay = 3;
@@ -133,6 +136,8 @@ package kahala_sched_model_pkg;
     int     holdup[RAILS];
     int     moves;
     longint move_index[$];
+    bit [7:0] moved;
+    longint moved_at[RAILS];
     int     blocked_rail;
     string  blocked_by;
 
@@ -203,6 +208,7 @@ package kahala_sched_model_pkg;
       owned = 0;
       moves = 0;
       move_index.delete();
+      moved = '0;
       blocked_rail = -1;
       blocked_by = "";
       for (int r = 0; r < RAILS; r++) begin
@@ -214,6 +220,7 @@ package kahala_sched_model_pkg;
         tags_free[r] = TAGS;
         buffers_free[r] = BUFFER_ENTRIES;
         holdup[r] = 0;
+        moved_at[r] = -1;
         credit_at[r].delete();
         credit_amount[r].delete();
         tag_at[r].delete();
@@ -337,6 +344,8 @@ package kahala_sched_model_pkg;
       owner[bank] = low;
       moves++;
       move_index.push_back(advance_count);
+      moved[high] = 1;
+      moved_at[high] = t + flag_delay;
       for (int r = 0; r < RAILS; r++) holdup[r] = 0;
     endfunction
 
@@ -635,6 +644,26 @@ package kahala_sched_model_pkg;
       return w;
     endfunction
 
+    // a clearing write that acts in cycle t keeps a flag set in the same cycle or later
+    function void clear_moved(logic [7:0] mask, longint t);
+      for (int r = 0; r < RAILS; r++) begin
+        if (mask[r] && moved_at[r] < t) moved[r] = 0;
+      end
+    endfunction
+
+    function logic [31:0] moved_word();
+      return {24'd0, moved};
+    endfunction
+
+    // the flags that a read sampling in cycle t sees, since a move sets its flag at the end of cycle moved_at
+    function logic [31:0] moved_word_at(longint t);
+      logic [7:0] seen = moved;
+      for (int r = 0; r < RAILS; r++) begin
+        if (moved_at[r] >= t) seen[r] = 0;
+      end
+      return {24'd0, seen};
+    endfunction
+
     function logic [31:0] owner_word();
       logic [31:0] w = 0;
       if (!owned) return w;
diff --git a/rtl/kahala_sched.sv b/rtl/kahala_sched.sv
index aa6b724..ade5e1c 100644
--- a/rtl/kahala_sched.sv
+++ b/rtl/kahala_sched.sv
@@ -80,6 +80,8 @@ module kahala_sched #(
   logic [2:0]      moves;
   logic [16*8-1:0] credit_status;
   logic [16*8-1:0] holdup_status;
+  logic [7:0]      moved_flags;
+  logic [7:0]      moved_clear;
 
   // ingress to banks
   logic [7:0]        wq_valid;
@@ -231,7 +233,9 @@ module kahala_sched #(
     .phase            (phase),
     .moves            (moves),
     .credit_status    (credit_status),
-    .holdup_status    (holdup_status)
+    .holdup_status    (holdup_status),
+    .moved_clear      (moved_clear),
+    .moved_flags      (moved_flags)
   );
 
   sched_crossbar u_crossbar (
@@ -371,6 +375,8 @@ module kahala_sched #(
     .moves          (moves),
     .credit_status  (credit_status),
     .holdup_status  (holdup_status),
+    .moved_flags    (moved_flags),
+    .moved_clear    (moved_clear),
     .ledger_rd_req  (ledger_rd_req),
     .ledger_rd_dest (ledger_rd_dest),
     .ledger_rd_ack  (ledger_rd_ack),
diff --git a/rtl/sched_rebalancer.sv b/rtl/sched_rebalancer.sv
index e692a40..71efb03 100644
--- a/rtl/sched_rebalancer.sv
+++ b/rtl/sched_rebalancer.sv
@@ -13,7 +13,9 @@ module sched_rebalancer (
   output logic [2:0]      move_bank,
   output logic [2:0]      move_to,
   output logic [2:0]      moves,
-  output logic [16*8-1:0] holdup_status
+  output logic [16*8-1:0] holdup_status,
+  input  logic [7:0]      moved_clear,
+  output logic [7:0]      moved_flags
 );
 
   // one bit for each pair of rails i < j
@@ -41,6 +43,8 @@ module sched_rebalancer (
   logic [2:0]  bank_q;
   logic        moved_q;
 
+  logic [7:0]  moved_flags_q;
+
   // hold-up counts
   // the counts clear a cycle after the move, while no advance is due, so the move drives only the owner map
   always_ff @(posedge clk) begin
@@ -140,6 +144,22 @@ module sched_rebalancer (
 
   assign moves = moves_q;
 
+  // moved flags
+  // a move and a clearing write of the same flag in one cycle leave it set, so no move goes unseen
+  always_ff @(posedge clk) begin
+    for (int r = 0; r < 8; r++) begin
+      if (rst) begin
+        moved_flags_q[r] <= 1'b0;
+      end else if (move && move_from == 3'(r)) begin
+        moved_flags_q[r] <= 1'b1;
+      end else if (moved_clear[r]) begin
+        moved_flags_q[r] <= 1'b0;
+      end
+    end
+  end
+
+  assign moved_flags = moved_flags_q;
+
   assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(is_max) && $onehot0(is_min));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) move |-> one_bank[move_from] && one_bank[move_to] && move_from != move_to);
 
diff --git a/rtl/sched_regs.sv b/rtl/sched_regs.sv
index e126d9d..219e15a 100644
--- a/rtl/sched_regs.sv
+++ b/rtl/sched_regs.sv
@@ -36,6 +36,8 @@ module sched_regs #(
   input  logic [2:0]                  moves,
   input  logic [16*8-1:0]             credit_status,
   input  logic [16*8-1:0]             holdup_status,
+  input  logic [7:0]                  moved_flags,
+  output logic [7:0]                  moved_clear,
 
   output logic                        ledger_rd_req,
   output logic [8:0]                  ledger_rd_dest,
@@ -54,8 +56,9 @@ module sched_regs #(
   localparam logic [9:0] STATUS_WORD     = 10'd6;
   localparam logic [9:0] PHASE_WORD      = 10'd10;
   localparam logic [9:0] LINK_WORD       = 10'd11;
+  localparam logic [9:0] MOVED_WORD      = 10'd12;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h01, 8'(DESTS_PER_BANK)};
+  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h03, 8'(DESTS_PER_BANK)};
 
   logic        fabric_gclk;
   logic        hreadyout_q;
@@ -143,10 +146,10 @@ module sched_regs #(
   assign accept      = take && !fabric_rst;
   assign word        = ahb_haddr[11:2];
   assign size_ok     = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
-  assign core_status = word[9:5] == 5'd0 && (word[4] || (word[3:0] >= STATUS_WORD[3:0] && word[3:0] <= PHASE_WORD[3:0]));
+  assign core_status = word[9:5] == 5'd0 && (word[4] || (word[3:0] >= STATUS_WORD[3:0] && word[3:0] <= PHASE_WORD[3:0]) || word[3:0] == MOVED_WORD[3:0]);
   assign ledger_word = word[9] && 32'(word[8:0]) < DESTS;
   assign core_word   = core_status || ledger_word || word == START_WORD;
-  assign crossing    = ahb_hwrite ? word == START_WORD : core_status || ledger_word;
+  assign crossing    = ahb_hwrite ? word == START_WORD || word == MOVED_WORD : core_status || ledger_word;
   assign launch      = accept && size_ok && crossing && link_up && !req_q;
 
   // settings after a write in its data phase
@@ -194,7 +197,7 @@ module sched_regs #(
       if (!link_up) begin
         hresp_next = 1'b1;
         arm_next   = 1'b0;
-      end else if (held_start && !ahb_hwdata[0]) begin
+      end else if (held_start && !held_address[3] && !ahb_hwdata[0]) begin
         hreadyout_next = 1'b1;
         arm_next       = 1'b0;
       end else if (fabric_rst) begin
@@ -282,12 +285,22 @@ module sched_regs #(
       held_ledger    <= word[9];
       held_address   <= word[8:0];
       held_rank      <= rank_next;
-      held_cost      <= cost_next;
       held_threshold <= threshold_next;
       held_rebalance <= rebalance_next;
     end
   end
 
+  // a MOVED write loads its clear mask into the cost field while its data phase waits, up to the edge that raises
+  // the request, which is in time because the core takes it only after its two synchronizer stages. Ready low
+  // keeps the load apart from a launch, which needs ready high.
+  always_ff @(posedge fabric_gclk) begin
+    if (arm_q && !ahb_hready && held_start && held_address[3]) begin
+      held_cost <= ahb_hwdata[7:0];
+    end else if (launch) begin
+      held_cost <= cost_next;
+    end
+  end
+
   // core side
   sched_regs_core #(
     .DESTS_PER_BANK (DESTS_PER_BANK)
@@ -320,6 +333,8 @@ module sched_regs #(
     .moves          (moves),
     .credit_status  (credit_status),
     .holdup_status  (holdup_status),
+    .moved_flags    (moved_flags),
+    .moved_clear    (moved_clear),
     .ledger_rd_req  (ledger_rd_req),
     .ledger_rd_dest (ledger_rd_dest),
     .ledger_rd_ack  (ledger_rd_ack),
diff --git a/rtl/sched_regs_core.sv b/rtl/sched_regs_core.sv
index 91e00bb..2cea32d 100644
--- a/rtl/sched_regs_core.sv
+++ b/rtl/sched_regs_core.sv
@@ -32,6 +32,8 @@ module sched_regs_core #(
   input  logic [2:0]                  moves,
   input  logic [16*8-1:0]             credit_status,
   input  logic [16*8-1:0]             holdup_status,
+  input  logic [7:0]                  moved_flags,
+  output logic [7:0]                  moved_clear,
 
   output logic                        ledger_rd_req,
   output logic [8:0]                  ledger_rd_dest,
@@ -50,6 +52,8 @@ module sched_regs_core #(
   logic        startable;
   logic        clearing;
   logic        accept_start;
+  logic        moved_write;
+  logic        moved_clear_q;
   logic        ledger_go;
   logic        quick_answer;
 
@@ -81,9 +85,11 @@ module sched_regs_core #(
 
   // decisions at the request edge
   // a ledger read in CLEAR answers zero at once, because the ledger serves no read until its 64 entries are cleared
+  // START and MOVED are the only writes that cross, and address bit 3 tells them apart
   assign startable    = xchg_state == IDLE || xchg_state == DONE;
   assign clearing     = xchg_state == CLEAR;
-  assign accept_start = req_edge && req_start && startable;
+  assign moved_write  = req_start && req_address[3];
+  assign accept_start = req_edge && req_start && !moved_write && startable;
   assign ledger_go    = req_edge && req_ledger && !clearing;
   assign quick_answer = req_start || (req_ledger && clearing);
 
@@ -131,6 +137,20 @@ module sched_regs_core #(
 
   assign ledger_rd_dest = access_address_q;
 
+  // moved flag clear
+  // a MOVED write brings its mask in the cost field of the held request, which only START reads otherwise. The
+  // clear acts a cycle after the request edge, from a register, so the sequencer's clock gate far away takes its
+  // enable early in the cycle; the mask is still held then, since the acknowledge comes a cycle later.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      moved_clear_q <= 1'b0;
+    end else begin
+      moved_clear_q <= req_edge && moved_write;
+    end
+  end
+
+  assign moved_clear = {8{moved_clear_q}} & req_cost;
+
   // status sample
   assign status_index = access_address_q[2:0];
 
@@ -149,6 +169,7 @@ module sched_regs_core #(
         4'd8:    status_word = {dropped_desc, dropped_cpl};
         4'd9:    status_word = owner_status;
         4'd10:   status_word = 32'(phase);
+        4'd12:   status_word = {24'd0, moved_flags};
         default: status_word = 32'd0;
       endcase
     end
@@ -163,7 +184,7 @@ module sched_regs_core #(
 
   always_ff @(posedge clk) begin
     if (req_edge) begin
-      response_error <= req_start && !startable;
+      response_error <= req_start && !moved_write && !startable;
     end
   end
 
diff --git a/rtl/sched_sequencer.sv b/rtl/sched_sequencer.sv
index cddd55b..37871bb 100644
--- a/rtl/sched_sequencer.sv
+++ b/rtl/sched_sequencer.sv
@@ -47,7 +47,9 @@ module sched_sequencer #(
   output logic [LW-1:0]   phase,
   output logic [2:0]      moves,
   output logic [16*8-1:0] credit_status,
-  output logic [16*8-1:0] holdup_status
+  output logic [16*8-1:0] holdup_status,
+  input  logic [7:0]      moved_clear,
+  output logic [7:0]      moved_flags
 );
 
   localparam logic [2:0] IDLE  = 3'd0;
@@ -114,7 +116,8 @@ module sched_sequencer #(
 
   // clock gate
   // credits, tags, entries and the exchange state stay on the free clock because their inputs have no ready
-  assign gate_enable = rst | start | (|bank_present) | window_q | (holdoff_q != 2'd0);
+  // a clearing write of the moved flags opens the gate for its one cycle, because the flags are on the gated clock
+  assign gate_enable = rst | start | (|bank_present) | window_q | (holdoff_q != 2'd0) | (|moved_clear);
 
   sched_clock_gate u_clock_gate (
     .clk     (clk),
@@ -409,7 +412,9 @@ module sched_sequencer #(
     .move_bank     (moved_bank),
     .move_to       (move_to),
     .moves         (moves),
-    .holdup_status (holdup_status)
+    .holdup_status (holdup_status),
+    .moved_clear   (moved_clear),
+    .moved_flags   (moved_flags)
   );
 
   // invariants
diff --git a/tb/kahala_sched_tb.sv b/tb/kahala_sched_tb.sv
index 822db93..4960962 100644
--- a/tb/kahala_sched_tb.sv
+++ b/tb/kahala_sched_tb.sv
@@ -24,10 +24,14 @@ module kahala_sched_tb;
   localparam logic [11:0] REG_OWNER       = 12'h024;
   localparam logic [11:0] REG_PHASE       = 12'h028;
   localparam logic [11:0] REG_LINK        = 12'h02C;
+  localparam logic [11:0] REG_MOVED       = 12'h030;
   localparam logic [11:0] REG_CREDIT      = 12'h040;
   localparam logic [11:0] REG_HOLDUP      = 12'h060;
   localparam logic [11:0] REG_LEDGER      = 12'h800;
 
+  // revision in ID
+  localparam logic [7:0] ID_VERSION = 8'h03;
+
   // size, read from ID
   int dests_per_bank = 64;
   int ranks = 512;
@@ -203,6 +207,7 @@ module kahala_sched_tb;
   int     engine_ready_percent[8];
   bit     engine_ready_low[8];
   bit     engine_hold[8];
+  bit     engine_credit_hold[8];
   bit     engine_link[8];
   bit     engine_grant_due[8];
   longint engine_grant_at[8];
@@ -317,7 +322,8 @@ module kahala_sched_tb;
       "fabric_reset_taken", "fabric_reset_data_phase", "fabric_reset_abandon": return 1;
       "workload", "ready_stall", "idle_credits", "completion_burst", "rebalance", "move_pool",
       "one_destination", "core_reset", "drain", "resets", "errors", "registers",
-      "fabric_reset_edge", "core_reset_edge", "ready_in_run": return 1;
+      "fabric_reset_edge", "core_reset_edge", "ready_in_run", "moved_flags",
+      "fabric_reset_moved": return 1;
       default: return 0;
     endcase
   endfunction
diff --git a/tb/kahala_sched_tb_tasks.svh b/tb/kahala_sched_tb_tasks.svh
index 5a9db34..1b4aa1f 100644
--- a/tb/kahala_sched_tb_tasks.svh
+++ b/tb/kahala_sched_tb_tasks.svh
@@ -119,11 +119,12 @@
       engine_ready_percent[r] = 100;
       engine_ready_low[r] = 0;
       engine_hold[r] = 0;
+      engine_credit_hold[r] = 0;
     end
   endtask
 
   function automatic bit is_core_address(logic [11:0] addr);
-    return (addr >= REG_START && addr <= REG_PHASE) || (addr >= REG_CREDIT && addr < 12'h080) || addr >= REG_LEDGER;
+    return (addr >= REG_START && addr <= REG_PHASE) || addr == REG_MOVED || (addr >= REG_CREDIT && addr < 12'h080) || addr >= REG_LEDGER;
   endfunction
 
   // core outputs and resets
@@ -408,7 +409,7 @@
           void'(credit_due_at[r].pop_front());
           engine_backlog[r] += credit_due_amount[r].pop_front();
         end
-        if (engine_backlog[r] > 0) begin
+        if (engine_backlog[r] > 0 && !engine_credit_hold[r]) begin
           int n = engine_backlog[r] > 15 ? 15 : engine_backlog[r];
           credit_valid[r] = 1;
           credit_count[4 * r +: 4] = n;
@@ -909,6 +910,7 @@
     expect_read(REG_DROPPED, model.dropped_word(), "DROPPED");
     expect_read(REG_OWNER, model.owner_word(), "OWNER");
     expect_read(REG_PHASE, model.phase, "PHASE");
+    expect_read(REG_MOVED, model.moved_word(), "MOVED");
     for (int r = 0; r < 8; r++) begin
       expect_read(REG_CREDIT + 4 * r, model.credit[r], $sformatf("CREDIT[%0d]", r));
       expect_read(REG_HOLDUP + 4 * r, model.holdup[r], $sformatf("HOLDUP[%0d]", r));
@@ -992,7 +994,7 @@
     if (ahb_error) fail("ID read in the first cycle after power-up ended with ERROR");
     wait_link();
     ahb_read(REG_ID);
-    if (ahb_error || ahb_data[31:8] !== 24'h4B5301 || !(ahb_data[7:0] inside {8'd16, 8'd32, 8'd64})) begin
+    if (ahb_error || ahb_data[31:8] !== {16'h4B53, ID_VERSION} || !(ahb_data[7:0] inside {8'd16, 8'd32, 8'd64})) begin
       fail($sformatf("ID reads %h", ahb_data));
     end else begin
       dests_per_bank = ahb_data[7:0];
diff --git a/tb/kahala_sched_tb_tests.svh b/tb/kahala_sched_tb_tests.svh
index 2e0ec62..d2ee965 100644
--- a/tb/kahala_sched_tb_tests.svh
+++ b/tb/kahala_sched_tb_tests.svh
@@ -464,6 +464,12 @@
     int rank;
     int cost;
     logic [2:0] state;
+    int first;
+    int rail;
+    int kept;
+    int cleared;
+    bit refused;
+    string what;
     precise = 0;
 
     // fabric reset in mid-traffic
@@ -588,6 +594,57 @@
         stream_allowed = 0;
       end
     end
+
+    // fabric reset across a MOVED write
+    // the write starts 0 to 15 core cycles after a fabric edge and the reset pin falls 9 cycles after it, so the reset
+    // takes effect once the write's request is up, between its address phase and its request, or before it is taken
+    engines_default();
+    regrant_pools();
+    host_limit = 7;
+    first = rand_below(8);
+    kept = 0;
+    cleared = 0;
+    for (int k = 0; k < 16; k++) begin
+      // each rail in turn, because the credits that release a move stay in its counter
+      rail = (first + k) % 8;
+      if (!model.moved[rail]) begin
+        starve_rail(rail);
+        release_rail(rail, cycle + 2);
+        finish_moved_exchange(rail);
+      end
+      expect_read(REG_MOVED, model.moved_word(), "MOVED before a fabric reset");
+      @(posedge fabric_clk);
+      fork
+        begin
+          repeat (8) @(negedge core_clk);
+          fabric_reset_pulse(FABRIC_RESET_MIN);
+        end
+        begin
+          repeat (k) @(negedge core_clk);
+          ahb_write(REG_MOVED, 32'h1 << rail);
+        end
+      join
+      what = $sformatf("a MOVED write taken at fabric edge %0d with the reset acting from edge %0d", ahb_taken_edge, fabric_first_edge);
+      refused = ahb_taken_in_reset || fabric_first_edge == ahb_taken_edge + 1;
+      if (refused && !ahb_error) fail({what, " ended OKAY"});
+      if (!refused && ahb_error) fail({what, " ended with ERROR"});
+      wait_fabric_reset_end();
+      ahb_read(REG_MOVED);
+      if (ahb_error) begin
+        fail("MOVED read after a fabric reset ended with ERROR");
+      end else if (ahb_data === model.moved_word()) begin
+        if (!refused) fail($sformatf("%s left the flag of rail %0d set", what, rail));
+        kept++;
+      end else if (ahb_data === (model.moved_word() & ~(32'h1 << rail))) begin
+        if (refused) fail($sformatf("%s cleared the flag of rail %0d", what, rail));
+        model.clear_moved(8'h1 << rail, cycle);
+        cleared++;
+      end else begin
+        fail($sformatf("MOVED reads %h after a fabric reset during a write, the flags were %h", ahb_data, model.moved_word()));
+      end
+    end
+    if (kept == 0 || cleared == 0) fail($sformatf("a fabric reset during a MOVED write kept the flag %0d times and cleared it %0d times", kept, cleared));
+    note($sformatf("a fabric reset during a MOVED write kept the flag %0d times and cleared it %0d times", kept, cleared));
   endtask
 
   logic [11:0] core_words[7] = '{REG_START, REG_STATUS, REG_OUTSTANDING, REG_OWNER, REG_CREDIT, REG_HOLDUP + 12'h4, REG_LEDGER + 12'h10};
@@ -713,11 +770,12 @@
     precise = 1;
 
     // reset values
-    expect_read(REG_ID, {16'h4B53, 8'h01, 8'(dests_per_bank)}, "ID");
+    expect_read(REG_ID, {16'h4B53, ID_VERSION, 8'(dests_per_bank)}, "ID");
     foreach (rw_addr[k]) expect_read(rw_addr[k], rw_reset[k], $sformatf("register %h at reset", rw_addr[k]));
     expect_read(REG_START, 0, "START");
     if (ahb_waits != 0) fail($sformatf("a read of START waited %0d cycles", ahb_waits));
     foreach (ro_addr[k]) expect_read(ro_addr[k], ro_value[k], $sformatf("register %h at reset", ro_addr[k]));
+    expect_read(REG_MOVED, 0, "MOVED at reset");
     for (int r = 0; r < 8; r++) begin
       expect_read(REG_CREDIT + 4 * r, 0, $sformatf("CREDIT[%0d] at reset", r));
       expect_read(REG_HOLDUP + 4 * r, 0, $sformatf("HOLDUP[%0d] at reset", r));
@@ -738,13 +796,15 @@
 
     // read-only registers
     expect_write(REG_ID, 32'hFFFF_FFFF, 0, "ID");
-    expect_read(REG_ID, {16'h4B53, 8'h01, 8'(dests_per_bank)}, "ID after a write");
+    expect_read(REG_ID, {16'h4B53, ID_VERSION, 8'(dests_per_bank)}, "ID after a write");
     expect_write(REG_START, 0, 0, "START with bit 0 clear");
     expect_read(REG_STATUS, 0, "STATUS after a START write with bit 0 clear");
     foreach (ro_addr[k]) begin
       expect_write(ro_addr[k], 32'hFFFF_FFFF, 0, "a read-only register");
       expect_read(ro_addr[k], ro_value[k], $sformatf("register %h after a write", ro_addr[k]));
     end
+    expect_write(REG_MOVED, 32'hFFFF_FFFF, 0, "MOVED");
+    expect_read(REG_MOVED, 0, "MOVED cleared with no flag set");
     for (int r = 0; r < 8; r++) begin
       expect_write(REG_CREDIT + 4 * r, 32'hFFFF_FFFF, 0, "CREDIT");
       expect_read(REG_CREDIT + 4 * r, 0, $sformatf("CREDIT[%0d] after a write", r));
@@ -753,7 +813,7 @@
     end
 
     // unmapped addresses, with the ledger entries past N
-    for (int addr = 'h030; addr < 'h1000; addr += 4) begin
+    for (int addr = 'h034; addr < 'h1000; addr += 4) begin
       if (addr >= 'h040 && addr < 'h080 || addr >= 'h800 && addr < 'h800 + 4 * ranks) continue;
       if (addr % 32 == 0) expect_write(addr, 32'hFFFF_FFFF, 0, "an unmapped address");
       expect_read(addr, 0, $sformatf("unmapped address %h", addr));
@@ -822,7 +882,7 @@
   // back-to-back reads of ID and one START across the first edge of a fabric reset
   task automatic test_fabric_reset_edge();
     int          start_at = 6;
-    logic [31:0] id_word = {16'h4B53, 8'h01, 8'(dests_per_bank)};
+    logic [31:0] id_word = {16'h4B53, ID_VERSION, 8'(dests_per_bank)};
     int          rank;
     int          carried;
     longint      base;
@@ -1444,6 +1504,326 @@
     end
   endtask
 
+  // moved flags
+  localparam int MOVE_THRESHOLD = 24;
+
+  // the core edge that first follows a time in picoseconds, numbered as the bench counts cycles
+  function automatic longint first_edge_after(longint at_ps);
+    longint period_ps = longint'(period_ns * 1000.0);
+    return (at_ps - period_ps / 2) / period_ps + 2;
+  endfunction
+
+  // the rail's credit returns are held, so once its counter runs dry every advance waits for it alone
+  task automatic starve_rail(int rail);
+    int     rank = rand_below(ranks);
+    longint deadline;
+    engine_credit_hold[rail] = 1;
+    start_exchange(rank, 4, MOVE_THRESHOLD, 1);
+    post_schedule(rank, 32, 1);
+    deadline = cycle + 20000;
+    while (model.holdup[rail] < 2 * MOVE_THRESHOLD && cycle < deadline) @(posedge core_clk);
+    if (model.holdup[rail] < 2 * MOVE_THRESHOLD) fail($sformatf("rail %0d does not hold up the advance", rail));
+  endtask
+
+  // one credit return, taken in the given cycle, releases the advance that moves the rail's bank
+  task automatic release_rail(int rail, longint at);
+    raw_credit_at.push_back(at);
+    raw_credit_rail.push_back(rail);
+    raw_credit_count.push_back(15);
+  endtask
+
+  task automatic finish_moved_exchange(int rail);
+    longint deadline = cycle + 20000;
+    while (model.moves == 0 && cycle < deadline) @(posedge core_clk);
+    engine_credit_hold[rail] = 0;
+    wait_done();
+    check_exchange(0);
+    if (model.moves != 1 || model.home_bank[rail] >= 0) begin
+      fail($sformatf("rail %0d was to give its bank away, and the model made %0d moves", rail, model.moves));
+    end
+  endtask
+
+  task automatic clear_flags(logic [31:0] data, logic [7:0] expected, string what);
+    expect_write(REG_MOVED, data, 0, what);
+    model.clear_moved(data[7:0], cycle);
+    expect_read(REG_MOVED, expected, what);
+    if (model.moved != expected) fail($sformatf("%s: the model holds flags %b, not %b", what, model.moved, expected));
+  endtask
+
+  // a clearing write timed from the clocks to act in the cycle of the move plus the offset
+  // the request rises at the third fabric edge from here, and the clear acts three core edges after the first that sees it
+  // a request edge that falls on a core edge is avoided, since which of the two goes first is up to the simulator
+  task automatic clear_at_move(int rail, int offset, logic [7:0] mask);
+    longint period_ps = longint'(period_ns * 1000.0);
+    real    now_ns;
+    longint request_ps;
+    longint clear_cycle;
+    longint move_cycle;
+    longint credit_cycle;
+    do begin
+      @(posedge fabric_clk);
+      now_ns = $realtime;
+      request_ps = longint'(now_ns * 1000.0) + 3 * longint'(FABRIC_NS * 1000.0);
+    end while ((request_ps - period_ps / 2) % period_ps == 0);
+    clear_cycle = first_edge_after(request_ps) + 3;
+    move_cycle = clear_cycle + offset;
+    credit_cycle = move_cycle - model.flag_delay - model.credit_delay;
+    if (credit_cycle <= cycle + 1) fail($sformatf("the credit for a move in cycle %0d is due before the bench can send it", move_cycle));
+    release_rail(rail, credit_cycle);
+    ahb_write(REG_MOVED, mask);
+    if (ahb_error) fail("a write of MOVED ended with ERROR");
+    model.clear_moved(mask, clear_cycle);
+    if (model.moved_at[rail] != move_cycle) begin
+      fail($sformatf("the move of rail %0d set its flag in cycle %0d, not in the planned cycle %0d", rail, model.moved_at[rail], move_cycle));
+    end
+  endtask
+
+  // a MOVED read timed from the clocks to sample in the cycle of the move plus the offset
+  // the read samples the flags in the cycle after the request edge, as the registered clear acts
+  task automatic read_at_move(int rail, int offset);
+    longint      period_ps = longint'(period_ns * 1000.0);
+    real         now_ns;
+    longint      request_ps;
+    longint      sample_cycle;
+    longint      move_cycle;
+    longint      credit_cycle;
+    logic [31:0] expected;
+    do begin
+      @(posedge fabric_clk);
+      now_ns = $realtime;
+      request_ps = longint'(now_ns * 1000.0) + 3 * longint'(FABRIC_NS * 1000.0);
+    end while ((request_ps - period_ps / 2) % period_ps == 0);
+    sample_cycle = first_edge_after(request_ps) + 3;
+    move_cycle = sample_cycle + offset;
+    credit_cycle = move_cycle - model.flag_delay - model.credit_delay;
+    if (credit_cycle <= cycle + 1) fail($sformatf("the credit for a move in cycle %0d is due before the bench can send it", move_cycle));
+    release_rail(rail, credit_cycle);
+    ahb_read(REG_MOVED);
+    if (model.moved_at[rail] != move_cycle) begin
+      fail($sformatf("the move of rail %0d set its flag in cycle %0d, not in the planned cycle %0d", rail, model.moved_at[rail], move_cycle));
+    end
+    expected = model.moved_word_at(sample_cycle);
+    if (ahb_error || ahb_data !== expected) begin
+      fail($sformatf("a read of MOVED sampling %0d cycles from a move returned %h, expected %h", -offset, ahb_data, expected));
+    end
+  endtask
+
+  task automatic test_moved_flags();
+    int         order[8];
+    logic [7:0] flags;
+    longint     deadline;
+    precise = 1;
+    host_limit = 7;
+    engines_default();
+    wait_quiet();
+    regrant_pools();
+    expect_read(REG_MOVED, 0, "MOVED after a core reset");
+    for (int r = 0; r < 8; r++) order[r] = r;
+    for (int r = 7; r > 0; r--) begin
+      int k = rand_below(r + 1);
+      int swap = order[r];
+      order[r] = order[k];
+      order[k] = swap;
+    end
+
+    // a move sets the flag of the rail that lost the bank
+    starve_rail(order[0]);
+    release_rail(order[0], cycle + 2);
+    finish_moved_exchange(order[0]);
+    flags = 8'h1 << order[0];
+    expect_read(REG_MOVED, flags, "MOVED after one move");
+
+    // write one to clear, and START keeps the flags
+    clear_flags(~flags, flags, "MOVED written with the other bits");
+    clear_flags(0, flags, "MOVED written with zero");
+    starve_rail(order[1]);
+    release_rail(order[1], cycle + 2);
+    finish_moved_exchange(order[1]);
+    flags |= 8'h1 << order[1];
+    expect_read(REG_MOVED, flags, "MOVED after a second exchange");
+    clear_flags(8'h1 << order[0], 8'h1 << order[1], "MOVED written with the first flag");
+    clear_flags(32'hFFFF_FF00, 8'h1 << order[1], "MOVED written above bit 7");
+
+    // a move and a clear of its flag and of another in the same cycle
+    starve_rail(order[2]);
+    clear_at_move(order[2], 0, (8'h1 << order[2]) | (8'h1 << order[1]));
+    finish_moved_exchange(order[2]);
+    expect_read(REG_MOVED, 8'h1 << order[2], "MOVED after a move and a clear of its flag in one cycle");
+
+    // the clear a cycle after the move, then a cycle before it
+    starve_rail(order[3]);
+    clear_at_move(order[3], -1, 8'h1 << order[3]);
+    finish_moved_exchange(order[3]);
+    expect_read(REG_MOVED, 8'h1 << order[2], "MOVED after a clear in the cycle after the move");
+    starve_rail(order[4]);
+    clear_at_move(order[4], 1, (8'h1 << order[4]) | (8'h1 << order[2]));
+    finish_moved_exchange(order[4]);
+    expect_read(REG_MOVED, 8'h1 << order[4], "MOVED after a clear in the cycle before the move");
+
+    // a move and a clear of another flag in the same cycle
+    starve_rail(order[5]);
+    clear_at_move(order[5], 0, 8'h1 << order[4]);
+    finish_moved_exchange(order[5]);
+    flags = 8'h1 << order[5];
+    expect_read(REG_MOVED, flags, "MOVED after a move and a clear of another flag in one cycle");
+
+    // reads that sample a cycle after, in and before the move, whose flag shows only in the first
+    for (int offset = -1; offset <= 1; offset++) begin
+      int rail = order[offset < 0 ? 7 : offset == 0 ? 0 : 1];
+      starve_rail(rail);
+      read_at_move(rail, offset);
+      finish_moved_exchange(rail);
+      flags |= 8'h1 << rail;
+      expect_read(REG_MOVED, flags, $sformatf("MOVED after a read %0d cycles from a move", -offset));
+    end
+
+    // a fabric reset alone keeps the flags, and a move during it is kept too
+    fabric_reset_pulse(FABRIC_RESET_MIN);
+    wait_fabric_reset_end();
+    expect_read(REG_MOVED, flags, "MOVED after a fabric reset");
+    starve_rail(order[6]);
+    fork
+      fabric_reset_pulse(FABRIC_RESET_MIN);
+      begin
+        while (!fabric_in_reset) @(posedge fabric_clk);
+        release_rail(order[6], cycle + 2);
+        deadline = cycle + 1000;
+        while (model.moves == 0 && cycle < deadline) @(posedge core_clk);
+        if (!fabric_in_reset) fail("the move came after the fabric reset ended");
+      end
+    join
+    wait_fabric_reset_end();
+    finish_moved_exchange(order[6]);
+    flags |= 8'h1 << order[6];
+    expect_read(REG_MOVED, flags, "MOVED after a move during a fabric reset");
+
+    // accesses in a core reset end with ERROR, and the reset clears the flags
+    @(negedge core_clk);
+    core_rst_n = 0;
+    for (int k = 0; k < 20; k++) begin
+      ahb_read(REG_LINK);
+      if (ahb_data === 32'h0) break;
+    end
+    if (ahb_data !== 32'h0) fail("LINK stays 1 in a core reset");
+    ahb_read(REG_MOVED);
+    if (!ahb_error) fail("a read of MOVED in a core reset was not refused");
+    else if (ahb_first_error_wait != 0) fail($sformatf("a read of MOVED in a core reset waited %0d cycles", ahb_first_error_wait));
+    ahb_write(REG_MOVED, 32'hFF);
+    if (!ahb_error) fail("a write of MOVED in a core reset was not refused");
+    wait_cycles(CORE_RESET_MIN);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    while (core_in_reset) @(posedge core_clk);
+    ahb_read(REG_MOVED);
+    if (!ahb_error && ahb_data !== 32'h0) fail($sformatf("MOVED right after a core reset reads %h", ahb_data));
+    wait_link();
+    wait_quiet();
+    expect_read(REG_MOVED, 0, "MOVED after a core reset");
+    if (model.moved != 0) fail("the model kept its flags through a core reset");
+    finish_empty_exchange(rand_below(ranks), 4);
+    expect_read(REG_MOVED, 0, "MOVED after an exchange with no move");
+  endtask
+
+  task automatic set_moved_flag(int rail);
+    if (model.moved[rail]) return;
+    starve_rail(rail);
+    release_rail(rail, cycle + 2);
+    finish_moved_exchange(rail);
+  endtask
+
+  // MOVED after a write of the rail's bit, which either cleared that flag or left every flag
+  task automatic read_moved_after(int rail, string what, output bit cleared);
+    logic [31:0] flags = model.moved_word();
+    cleared = 0;
+    ahb_read(REG_MOVED);
+    if (ahb_error) begin
+      fail({"MOVED read after ", what, " ended with ERROR"});
+    end else if (ahb_data === (flags & ~(32'h1 << rail))) begin
+      model.clear_moved(8'h1 << rail, cycle);
+      cleared = 1;
+    end else if (ahb_data !== flags) begin
+      fail($sformatf("MOVED reads %h after %s, the flags were %h", ahb_data, what, flags));
+    end
+  endtask
+
+  // MOVED writes across a fabric reset, each clearing a flag that is set
+  task automatic test_fabric_reset_moved();
+    int          lead = 12;
+    int          first;
+    int          rail;
+    int          count = 0;
+    int          abandoned = 0;
+    bit          cleared;
+    bit          answered;
+    bit          error;
+    bit          refused_first;
+    logic [31:0] first_data;
+    longint      taken;
+    longint      last;
+    string       what;
+    fresh_start();
+    first = rand_below(8);
+
+    // address phase taken at each in-reset edge
+    for (int j = 0; j < 8; j++) begin
+      rail = (first + count++) % 8;
+      set_moved_flag(rail);
+      what = $sformatf("a MOVED write taken at in-reset edge %0d", j + 1);
+      program_set(lead, 0, 1, REG_MOVED, 32'h1 << rail);
+      reset_program(lead, -j);
+      if (!program_in_reset[lead]) fail({what, ": the address phase was not taken in the reset"});
+      check_program_end(lead, 1, what);
+      if (program_done[lead] != program_taken[lead] + 2) begin
+        fail($sformatf("%s ended %0d cycles after its address phase, not 2", what, program_done[lead] - program_taken[lead]));
+      end
+      read_moved_after(rail, what, cleared);
+      if (cleared) fail($sformatf("%s cleared the flag of rail %0d", what, rail));
+    end
+
+    // first in-reset edge c cycles after the address phase
+    for (int c = 1; c <= 6; c++) begin
+      rail = (first + count++) % 8;
+      set_moved_flag(rail);
+      what = $sformatf("a MOVED write with the reset from %0d cycles after its address phase", c);
+      program_set(lead, 0, 1, REG_MOVED, 32'h1 << rail);
+      reset_program(lead, c);
+      check_program_end(lead, c == 1, what);
+      read_moved_after(rail, what, cleared);
+      if (c == 1 && cleared) fail($sformatf("%s cleared the flag of rail %0d", what, rail));
+      if (c > 1 && !cleared) fail($sformatf("%s left the flag of rail %0d set", what, rail));
+    end
+
+    // master and bus reset with the block while the write waits
+    bus_reset_with_block = 1;
+    for (int fall_after = 0; fall_after <= 6; fall_after++) begin
+      rail = (first + count++) % 8;
+      set_moved_flag(rail);
+      what = $sformatf("a MOVED write with the pin falling %0d cycles after its address phase", fall_after);
+      repeat (8) @(posedge fabric_clk);
+      abandon_access(1, REG_MOVED, 32'h1 << rail, fall_after, 0, answered, error, taken);
+      if (!answered) abandoned++;
+      if (answered && error) fail({what, " ended with ERROR before the reset"});
+
+      // an ERROR at once in the first cycle after the reset shows the abandoned request still crossing
+      last = taken + longint'(fall_after) + longint'(FABRIC_RESET_MIN) + 2;
+      at_fabric_edge(last - 1, FABRIC_NS / 4);
+      ahb_read(REG_MOVED);
+      refused_first = ahb_error;
+      first_data = ahb_data;
+      if (ahb_taken_edge != fabric_last_edge + 1) fail({"the MOVED read after ", what, " was not taken in the first cycle after the reset"});
+      if (refused_first && answered) fail({"the first MOVED read after ", what, " ended with ERROR, with no request abandoned"});
+      if (refused_first && ahb_first_error_wait != 0) fail($sformatf("the first MOVED read after %s waited %0d cycles before its ERROR", what, ahb_first_error_wait));
+      fabric_settings_reset();
+      read_moved_after(rail, what, cleared);
+      if (!refused_first && first_data !== ahb_data) fail($sformatf("MOVED reads %h in the first cycle after %s, then %h", first_data, what, ahb_data));
+      if (!cleared && (answered || refused_first || fall_after > 0)) fail($sformatf("%s left the flag of rail %0d set, its request raised", what, rail));
+      if (!cleared) note({what, " left its flag set"});
+    end
+    bus_reset_with_block = 0;
+    note($sformatf("%0d MOVED writes abandoned by the master", abandoned));
+    expect_read(REG_MOVED, model.moved_word(), "MOVED at the end");
+  endtask
+
   // each test in a process of its own, which keeps the compiled processes small
   initial begin
     wait (tests_go);
@@ -1576,3 +1956,18 @@
     test_fabric_reset_abandon();
     finish();
   end
+
+  initial begin
+    wait (tests_go);
+    if (test != "moved_flags") wait (follow_go);
+    if (test == "moved_flags") begin
+      test_moved_flags();
+      finish();
+    end
+  end
+
+  initial begin
+    wait_turn("fabric_reset_moved");
+    test_fabric_reset_moved();
+    finish();
+  end
