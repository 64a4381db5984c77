diff -ru a/model/eq_model.py b/model/eq_model.py
--- a/model/eq_model.py
+++ b/model/eq_model.py
@@ -15,13 +15,18 @@
 DECISION_LAG   = HALF_WINDOW + 1
 
 # Opcodes
-NOP        = 0
-SET_STEP   = 1
-TAP_RESET  = 2
-FREEZE     = 3
-RUN        = 4
-TAP_READ   = 5
-PHASE_READ = 6
+NOP          = 0
+SET_STEP     = 1
+TAP_RESET    = 2
+FREEZE       = 3
+RUN          = 4
+TAP_READ     = 5
+PHASE_READ   = 6
+QUALITY_READ = 7
+
+# Quality reply fields
+QUALITY_SUM_SHIFT   = 8
+QUALITY_COUNT_SHIFT = 20
 
 # Tap bank
 FILTERS        = ("XX", "XY", "YX", "YY")
@@ -221,8 +226,12 @@
         self.frozen          = False
         self.ring            = np.zeros((WINDOW, self.phases), dtype=np.int64)
         self.sums            = np.zeros(self.phases, dtype=np.int64)
+        self.valid_ring      = [0] * WINDOW
+        self.valid_count     = 0
         self.previous_index  = self.phases // 2
         self.quadrant        = 0
+        self.quality_sum     = 0
+        self.quality_count   = 0
         self.input_register  = None
         self.in_flight       = {}
         self.outputs         = {}
@@ -265,17 +274,20 @@
         self.input_register = None
         distances = np.zeros(self.phases, dtype=np.int64)
         packet = None
+        symbol_valid = slot is not None and slot[1] == SAMPLE
 
         # Input register stage
-        if slot is not None and slot[1] == SAMPLE:
+        if symbol_valid:
             distances = self.accept_samples(slot)
         elif slot is not None:
             packet = self.accept_packet(slot)
 
-        # Window sums
+        # Window sums and valid-symbol count
         oldest = cycle % WINDOW
         self.sums += distances - self.ring[oldest]
         self.ring[oldest] = distances
+        self.valid_count += int(symbol_valid) - self.valid_ring[oldest]
+        self.valid_ring[oldest] = int(symbol_valid)
 
         # Decision for the window centre
         self.decide(cycle - DECISION_LAG)
@@ -339,6 +351,8 @@
         index = int(np.argmin(self.sums))
         symbol_valid = slot is not None and slot["kind"] == SAMPLE
         self.unwrap(index, symbol_valid)
+        if symbol_valid:
+            self.quality_sum, self.quality_count = self.quality(index)
         if self.record:
             self.slots[m] = {"index": index, "quadrant": self.quadrant}
 
@@ -361,12 +375,17 @@
         if self.record:
             self.slots[m]["position"] = k
 
+    def quality(self, index):
+        return int(self.sums[index]), self.valid_count
+
     def reply(self, packet):
         opcode = packet["opcode"]
         if opcode == TAP_READ:
             data = packet["tap"]
         elif opcode == PHASE_READ:
             data = self.phase_index() << 8
+        elif opcode == QUALITY_READ:
+            data = self.quality_sum << QUALITY_SUM_SHIFT | self.quality_count << QUALITY_COUNT_SHIFT
         else:
             data = packet["status"] << 8
         return packet["low_byte"] | data
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,13 +15,14 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import ChannelSettings, pack_beat, transmit
-from eq_model import (FREEZE, NOP, OUTPUT_LATENCY, PHASE_READ, POSITIONS, RUN, SAMPLE, SET_STEP, TAP_READ,
-                      TAP_RESET, UPDATE_EDGE, PhaseSearch, derotate, phase_angle, phase_constants, simulate,
-                      slice_error)
+from eq_model import (FREEZE, HALF_WINDOW, NOP, OUTPUT_LATENCY, PHASE_READ, POSITIONS, QUALITY_READ, RUN, SAMPLE,
+                      SET_STEP, TAP_READ, TAP_RESET, UPDATE_EDGE, PhaseSearch, derotate, phase_angle,
+                      phase_constants, simulate, slice_error)
 
 ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES         = os.path.join(ROOT, "tests", "cases")
-RUN_NAMES     = ("workload", "convergence", "phase_slips", "gaps", "config", "reset", "latency", "start")
+RUN_NAMES     = ("workload", "convergence", "phase_slips", "gaps", "config", "reset", "latency", "start",
+                 "quality")
 START_LOW     = 4
 RESET_HOLD    = 6
 DRAIN         = 48
@@ -471,6 +472,164 @@
     return run
 
 
+QUALITY_SYMBOLS = 3600
+QUALITY_BURST   = 20
+QUALITY_SLIPS   = 3
+SLIP_SEARCH     = 1500
+SLIP_TRIALS     = 4
+
+
+def quality_stimulus(phases, slip_symbols):
+    run = Run("quality", phases, FAST_PHASE, QUALITY_SYMBOLS, seed=19)
+    run.start()
+
+    # Reads before the first symbol, the first in the first accepted cycle
+    run.idle(2)
+    run.packet(QUALITY_READ)
+    run.idle(1)
+    run.packet(PHASE_READ)
+    run.packet(QUALITY_READ)
+    run.idle(3)
+    run.packet(QUALITY_READ)
+    run.packet(PHASE_READ)
+
+    # First symbols, then reads while the taps still converge
+    for count in (1, 2, 5, 30):
+        run.traffic(count)
+        run.packet(QUALITY_READ)
+    run.traffic(300)
+    run.packet(QUALITY_READ)
+    run.traffic(300)
+
+    # Read burst, one burst of reads alone and one that ends in PHASE_READ
+    for _ in range(QUALITY_BURST):
+        run.packet(QUALITY_READ)
+    run.traffic(40)
+    for _ in range(QUALITY_BURST // 2):
+        run.packet(QUALITY_READ)
+    run.packet(PHASE_READ)
+    run.traffic(40)
+
+    # PHASE_READ and QUALITY_READ in consecutive cycles, both orders
+    for first, second in ((QUALITY_READ, PHASE_READ), (PHASE_READ, QUALITY_READ)) * 2:
+        run.packet(first)
+        run.packet(second)
+        run.traffic(37)
+
+    # Between a bubble and a symbol
+    for leading, trailing in ((1, 0), (0, 1), (3, 2), (1, 1), (17, 0)):
+        run.idle(leading)
+        run.packet(QUALITY_READ)
+        run.idle(trailing)
+        run.sample_beat()
+        run.packet(QUALITY_READ)
+        run.traffic(35)
+
+    # Periodic gaps, one idle beat in three, with reads in every position of the pattern
+    for repeat in range(60):
+        run.traffic(2)
+        if repeat % 5 == 0:
+            run.packet(QUALITY_READ)
+        elif repeat % 5 == 2:
+            run.packet(QUALITY_READ)
+            run.sample_beat()
+            continue
+        else:
+            run.idle(1)
+        if repeat % 7 == 3:
+            run.packet(QUALITY_READ)
+    run.idle(LONG_GAP)
+    run.packet(QUALITY_READ)
+    run.traffic(100)
+
+    # Phase slips, each read in the slots that follow the symbol whose decision moves q
+    orders = ((QUALITY_READ, PHASE_READ), (PHASE_READ, QUALITY_READ))
+    origin = run.next_symbol
+    run.slip_range = range(origin, origin + SLIP_SEARCH)
+    while run.next_symbol < origin + SLIP_SEARCH:
+        run.sample_beat()
+        if run.next_symbol - 1 in slip_symbols:
+            for opcode in orders[len([k for k in slip_symbols if k < run.next_symbol - 1]) % 2]:
+                run.packet(opcode)
+    run.traffic(40)
+
+    # Full-scale samples, whose window sums run high
+    run.full_scale(48)
+    run.packet(QUALITY_READ)
+    run.full_scale(8)
+    run.packet(PHASE_READ)
+    run.packet(QUALITY_READ)
+    run.traffic(40)
+
+    # Minimum reset in mid-traffic, reads in the first accepted cycle and between the first symbols
+    run.reset_pulse(MINIMUM_RESET)
+    run.traffic(2)
+    run.packet(QUALITY_READ)
+    run.sample_beat()
+    run.packet(QUALITY_READ)
+    run.traffic(5)
+    run.packet(QUALITY_READ)
+    run.traffic(60)
+
+    # Minimum reset inside a read burst, then idle beats before the first symbol
+    for _ in range(4):
+        run.packet(QUALITY_READ)
+    run.reset_pulse(MINIMUM_RESET, (QUALITY_READ, 0))
+    for _ in range(3):
+        run.packet(QUALITY_READ)
+    run.idle(20)
+    run.packet(QUALITY_READ)
+
+    # Short windows of one and six symbols
+    for count in (1, 6):
+        run.traffic(count)
+        run.packet(QUALITY_READ)
+        run.idle(HALF_WINDOW + 1)
+    run.traffic(3)
+    run.packet(QUALITY_READ)
+    run.traffic(40)
+    run.packet(QUALITY_READ)
+    run.finish()
+    return run
+
+
+def slip_symbols(phases, run):
+    # Symbols whose decision moves the quadrant count
+    _, model = simulate(run.beats, phases, record=True)
+    decided = [(slot, model.slots[slot]["quadrant"]) for slot in sorted(run.symbol_of_slot)
+               if "position" in model.slots.get(slot, {})]
+    found = []
+    for (_, before), (slot, after) in zip(decided, decided[1:]):
+        if after != before:
+            found.append(run.symbol_of_slot[slot])
+    return found
+
+
+def build_quality(phases):
+    plain = quality_stimulus(phases, set())
+    chosen = []
+    for candidate in slip_symbols(phases, plain):
+        if candidate not in plain.slip_range or (chosen and candidate - chosen[-1] < 100):
+            continue
+
+        # The reads are bubbles in the slip symbol's own window and can move the slip by a symbol
+        # or two, so the reads follow it until they land after it
+        for _ in range(SLIP_TRIALS):
+            trial = slip_symbols(phases, quality_stimulus(phases, set(chosen + [candidate])))
+            if candidate in trial:
+                chosen.append(candidate)
+                break
+            later = [k for k in trial if candidate < k <= candidate + SLIP_TRIALS]
+            if not later:
+                break
+            candidate = later[0]
+        if len(chosen) == QUALITY_SLIPS:
+            break
+    if len(chosen) < 2:
+        raise RuntimeError(f"quality: found {len(chosen)} phase slips for reads, 2 needed")
+    return quality_stimulus(phases, set(chosen))
+
+
 BUILDERS = {
     "workload":    build_workload,
     "convergence": build_convergence,
@@ -480,6 +639,7 @@
     "reset":       build_reset,
     "latency":     build_latency,
     "start":       build_start,
+    "quality":     build_quality,
 }
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,13 +10,15 @@
 import sys
 import traceback
 
+import numpy as np
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases
-from eq_model import (FREEZE, NOP, OUTPUT_LATENCY, PHASE_READ, POSITIONS, SAMPLE, SET_STEP, TAP_READ, TAP_RESET,
-                      UNITY_TAP, WINDOW, EqEngineModel, distance_width, fir_output, output_decision, output_error,
-                      phase_angle, phase_constants, round_k, sat, signed, simulate, slice_error, slice_level,
-                      unpack_samples)
+from eq_model import (FREEZE, HALF_WINDOW, NOP, OUTPUT_LATENCY, PHASE_READ, POSITIONS, QUALITY_READ, SAMPLE,
+                      SET_STEP, TAP_READ, TAP_RESET, UNITY_TAP, WINDOW, EqEngineModel, distance_width, fir_output,
+                      output_decision, output_error, phase_angle, phase_constants, round_k, sat, signed, simulate,
+                      slice_error, slice_level, unpack_samples)
 
 SETTLED_SYMBOLS = 1000
 BLOCK           = 200
@@ -24,6 +26,7 @@
 LOOP_LIMIT      = 44
 TIE_MARGIN      = 1e-6
 FIR_OUTPUT      = 5
+QUALITY_BURST   = 16
 
 CHECKS = []
 
@@ -78,6 +81,39 @@
         return super().step(rst_n, in_valid, in_type, in_data)
 
 
+class EveryClockQuality(EqEngineModel):
+    # Quality registers loaded on every slot, bubbles too
+    def decide(self, m):
+        super().decide(m)
+        self.quality_sum   = int(np.min(self.sums))
+        self.quality_count = self.valid_count
+
+
+class ShortWindowCount(EqEngineModel):
+    # Count that leaves out the newest slot of the window, m + 15
+    def quality(self, index):
+        total, count = super().quality(index)
+        return total, count - self.valid_ring[self.cycle % WINDOW]
+
+
+class DistanceRecord(EqEngineModel):
+    # Distances of every accepted symbol by slot, and the cycles of the internal reset
+    def __init__(self, phases, record=False):
+        self.distances_of = {}
+        self.reset_cycles = []
+        super().__init__(phases, record)
+
+    def clear(self):
+        if hasattr(self, "distances_of"):
+            self.reset_cycles.append(self.cycle)
+        super().clear()
+
+    def accept_samples(self, slot):
+        distances = super().accept_samples(slot)
+        self.distances_of[slot[0]] = distances
+        return distances
+
+
 # ------------------------------------------------------------------------------
 # Common routines
 # ------------------------------------------------------------------------------
@@ -429,6 +465,155 @@
     return worst[1] <= SER_LIMIT, f"start run at B 12 to {counts[-1]}, worst SER {worst[1]:.2e} at B {worst[0]}"
 
 
+def quality_reads(run, outputs):
+    # (packet slot, sum, count, latest valid symbol or None, bits set outside the fields) of every reply
+    found = []
+    phases = run.phases
+    width = distance_width(phases) + 5
+    for slot, low, data in replies(outputs, QUALITY_READ):
+        symbol = None
+        for cycle in range(slot - 1, 1, -1):
+            if run.internal_reset(cycle):
+                break
+            _, valid, kind, _ = run.beats[cycle]
+            if valid and kind == SAMPLE:
+                symbol = cycle
+                break
+        above = (data >> width) & ((1 << (12 - width)) - 1) | data >> 18
+        found.append((slot, data & ((1 << width) - 1), (data >> 12) & 0x3F, symbol, above))
+    return found
+
+
+def window_count(run, symbol):
+    # Valid symbols of slots m - 16 to m + 15, none from before the last reset
+    count = 0
+    for cycle in range(symbol, symbol - (WINDOW - HALF_WINDOW), -1):
+        if cycle < 2 or run.internal_reset(cycle):
+            break
+        _, valid, kind, _ = run.beats[cycle]
+        count += valid and kind == SAMPLE
+    for cycle in range(symbol + 1, symbol + HALF_WINDOW + 1):
+        _, valid, kind, _ = run.beats[cycle]
+        count += valid and kind == SAMPLE
+    return count
+
+
+@check
+def quality_count_from_stream(inject):
+    run = built("quality")
+    outputs, _ = outputs_of("quality", ShortWindowCount if inject else EqEngineModel)
+    reads = quality_reads(run, outputs)
+    wrong = []
+    for slot, total, count, symbol, above in reads:
+        wanted = 0 if symbol is None else window_count(run, symbol)
+        if count != wanted or above:
+            wrong.append(slot)
+    counts = sorted({count for _, _, count, _, _ in reads})
+    return reads and not wrong, f"{len(reads)} reads, counts {counts[0]} to {counts[-1]}" + (
+        f", wrong at slots {wrong[:5]}" if wrong else "")
+
+
+@check
+def quality_sum_from_distances(inject):
+    # Each sum against the smallest window sum formed anew from the distances of the window's symbols
+    run = built("quality")
+    outputs, model = simulate(run.beats, run.phases, model_class=DistanceRecord)
+    if inject:
+        outputs, _ = outputs_of("quality", EveryClockQuality)
+    wrong = []
+    reads = quality_reads(run, outputs)
+    for slot, total, count, symbol, _ in reads:
+        wanted = 0
+        if symbol is not None:
+            sums = np.zeros(run.phases, dtype=np.int64)
+            for cycle in range(symbol - (WINDOW - HALF_WINDOW - 1), symbol + HALF_WINDOW + 1):
+                if cycle in model.distances_of and not any(symbol >= r > cycle for r in model.reset_cycles):
+                    sums += model.distances_of[cycle]
+            wanted = int(np.min(sums))
+        if total != wanted:
+            wrong.append(slot)
+    highest = max(total for _, total, _, _, _ in reads)
+    return reads and not wrong and highest >= 1 << (distance_width(run.phases) + 4), (
+        f"{len(reads)} sums, largest {highest}" + (f", wrong at slots {wrong[:5]}" if wrong else ""))
+
+
+@check
+def quality_meeting_requests(inject):
+    # Bursts hold one reading and lower the count by one per packet in the window, reads with PHASE_READ
+    # in both orders and across a phase slip, and zeros after reset
+    run = built("quality")
+    outputs, model = outputs_of("quality", EveryClockQuality if inject else EqEngineModel)
+    reads = quality_reads(run, outputs)
+    by_slot = {slot: (total, count, symbol) for slot, total, count, symbol, _ in reads}
+    phase_slots = {slot for slot, _, _ in replies(outputs, PHASE_READ)}
+    problems = []
+
+    # Bursts
+    bursts = 0
+    for slot, total, count, symbol, _ in reads:
+        if symbol is None or slot - 1 in by_slot:
+            continue
+        length = 0
+        while slot + length in by_slot:
+            length += 1
+        if length < QUALITY_BURST:
+            continue
+        bursts += 1
+        readings = {by_slot[slot + k][:2] for k in range(length)}
+        wanted = WINDOW - min(length, HALF_WINDOW) if slot == symbol + 1 else count
+        if len(readings) != 1 or count != wanted:
+            problems.append(f"burst at {slot} reads {sorted(readings)}, count {wanted} expected")
+
+    # Met with PHASE_READ and across a slip
+    before = sum(1 for slot in by_slot if slot + 1 in phase_slots)
+    after = sum(1 for slot in by_slot if slot - 1 in phase_slots)
+    symbols = sorted(run.symbol_of_slot)
+    slips = 0
+    for slot, (_, _, symbol) in by_slot.items():
+        if symbol is None or symbol not in run.symbol_of_slot or symbol == symbols[0]:
+            continue
+        earlier = symbols[symbols.index(symbol) - 1]
+        if model.slots[symbol]["quadrant"] != model.slots[earlier]["quadrant"] and (
+                slot + 1 in phase_slots or slot - 1 in phase_slots):
+            slips += 1
+
+    # Zeros with no symbol since the reset
+    empty = [slot for slot, (total, count, symbol) in by_slot.items() if symbol is None]
+    if any(by_slot[slot][:2] != (0, 0) for slot in empty):
+        problems.append("a read with no symbol since the reset is not zero")
+    ok = not problems and bursts >= 1 and before >= 2 and after >= 2 and slips >= 2 and len(empty) >= 3
+    return ok, (f"{bursts} bursts, {before} reads before and {after} after PHASE_READ, {slips} across a slip, "
+                f"{len(empty)} with no symbol since reset") + (f", {problems[0]}" if problems else "")
+
+
+@check
+def quality_fields_every_phase_count(inject):
+    # Sum in bits 8 up to W + 12, count in 25:20, at every B
+    results = []
+    counts = list(range(12, 25))
+    for phases in counts:
+        run = gen_cases.Run("fields", phases, gen_cases.MIXING, 80, seed=20)
+        run.start()
+        run.idle(2)
+        run.traffic(40)
+        symbol = run.cycle - 1
+        run.packet(QUALITY_READ)
+        run.traffic(40)
+        run.finish()
+        outputs, _ = simulate(run.beats, phases)
+        data = replies(outputs, QUALITY_READ)[0][2]
+        if inject and phases == 24:
+            data <<= 1
+        width = distance_width(phases) + 5
+        total = data & ((1 << width) - 1)
+        count = (data >> 12) & 0x3F
+        zero = (data >> width) & ((1 << (12 - width)) - 1)
+        results.append(phases if zero or count != window_count(run, symbol) or not total
+                       else None)
+    wrong = [phases for phases in results if phases is not None]
+    return not wrong, "B 12 to 24" + (f", wrong at B {wrong}" if wrong else "")
+
+
 @check
 def cases_up_to_date(inject):
     stale = []
diff -ru a/tb/eq_engine_tb.sv b/tb/eq_engine_tb.sv
--- a/tb/eq_engine_tb.sv
+++ b/tb/eq_engine_tb.sv
@@ -29,11 +29,26 @@
   localparam int  SYMBOL_DIGITS    = 4;
 
   // Opcodes
-  localparam logic [3:0] SET_STEP  = 4'd1;
-  localparam logic [3:0] TAP_RESET = 4'd2;
-  localparam logic [3:0] FREEZE    = 4'd3;
-  localparam logic [3:0] RUN       = 4'd4;
-  localparam logic [3:0] TAP_READ  = 4'd5;
+  localparam logic [3:0] SET_STEP     = 4'd1;
+  localparam logic [3:0] TAP_RESET    = 4'd2;
+  localparam logic [3:0] FREEZE       = 4'd3;
+  localparam logic [3:0] RUN          = 4'd4;
+  localparam logic [3:0] TAP_READ     = 4'd5;
+  localparam logic [3:0] PHASE_READ   = 4'd6;
+  localparam logic [3:0] QUALITY_READ = 4'd7;
+
+  // Quality reply
+  localparam int  HALF_WINDOW      = 15;
+  localparam int  WINDOW           = 32;
+  localparam int  QUALITY_BURST    = 16;
+
+  // Case folder from the project's root. A source copy that carries cases
+  // of its own names their folder in CASE_FOLDER_PATH
+`ifdef CASE_FOLDER_PATH
+  localparam string CASE_FOLDER = `CASE_FOLDER_PATH;
+`else
+  localparam string CASE_FOLDER = "tests/cases/";
+`endif
 
   typedef logic [83:0] hex_line_t;
 
@@ -72,6 +87,7 @@
   // ==========================================================================
 
   string       test_name;
+  int          phases      = 0;
   real         period_ns;
   int          period_ps;
   int          cycles      = 0;
@@ -181,10 +197,29 @@
     $fclose(file);
   endtask
 
+  // BPS_PHASES from the header of stim.hex
+  task automatic read_phases(input string path);
+    int    file;
+    string text;
+
+    file = $fopen(path, "r");
+    if (file == 0)
+      return;
+    while (phases == 0 && $fgets(text, file) > 0) begin
+      if (text.len() < 3 || text.substr(0, 1) != "//")
+        break;
+      for (int i = 0; i + 10 < text.len(); i++)
+        if (text.substr(i, i + 9) == "BPS_PHASES")
+          void'($sscanf(text.substr(i + 10, text.len() - 1), "%d", phases));
+    end
+    $fclose(file);
+  endtask
+
   task automatic load_case();
     string directory;
 
-    directory = {"tests/cases/", test_name, "/"};
+    directory = {CASE_FOLDER, test_name, "/"};
+    read_phases({directory, "stim.hex"});
     read_hex({directory, "stim.hex"},   STIMULUS_DIGITS, stimulus);
     read_hex({directory, "expect.hex"}, EXPECTED_DIGITS, expected);
     read_hex({directory, "tx.hex"},     SYMBOL_DIGITS,   transmitted);
@@ -653,6 +688,164 @@
   endtask
 
   // ==========================================================================
+  // Quality readback
+  // ==========================================================================
+
+  // Latest valid symbol before a packet with no reset in between, or -1
+  function automatic int quality_symbol(int packet_slot);
+    for (int slot = packet_slot - 1; slot > first_reset; slot--) begin
+      if (reset_active(slot))
+        return -1;
+      if (slot_accepted(slot) && !beat_type(slot))
+        return slot;
+    end
+    return -1;
+  endfunction
+
+  // Valid symbols in the window of slot m, those before the last reset left out
+  function automatic int window_count(int symbol_slot);
+    int count;
+
+    count = 0;
+    for (int slot = symbol_slot; slot >= symbol_slot - (WINDOW - HALF_WINDOW - 1) && slot > first_reset; slot--) begin
+      if (reset_active(slot))
+        break;
+      if (slot_accepted(slot) && !beat_type(slot))
+        count++;
+    end
+    for (int slot = symbol_slot + 1; slot <= symbol_slot + HALF_WINDOW && slot < cycles; slot++)
+      if (slot_accepted(slot) && !beat_type(slot))
+        count++;
+    return count;
+  endfunction
+
+  // Sum and count of every QUALITY_READ reply, with the count taken from the stimulus alone
+  task automatic check_quality();
+    int          sum_width;
+    int          symbol_slot;
+    int          count;
+    int          reads;
+    int          burst;
+    int          longest_burst;
+    int          idle_reads;
+    int          first_cycle_reads;
+    int          pairs[2];
+    int          previous_symbol;
+    int          lowest;
+    int          highest;
+    logic [47:0] reply;
+    logic [47:0] wanted;
+    logic [47:0] previous_reply;
+    logic [31:0] field_mask;
+    int          sum;
+    int          wanted_sum;
+    int          got_count;
+    int          wanted_count;
+
+    if (!pair_replies())
+      return;
+    if (phases < 12 || phases > 24) begin
+      report_failure("stim.hex gives no BPS_PHASES of 12 to 24");
+      return;
+    end
+    sum_width  = 84 / phases + 5;
+    field_mask = (32'(1) << sum_width) - 1;
+
+    reads             = 0;
+    burst             = 0;
+    longest_burst     = 0;
+    idle_reads        = 0;
+    first_cycle_reads = 0;
+    pairs             = '{0, 0};
+    previous_symbol   = -2;
+    previous_reply    = '0;
+    lowest            = WINDOW;
+    highest           = 0;
+    foreach (packet_slots[i]) begin
+      reply = observed_data[reply_cycles[i]];
+      if (reply[3:0] != QUALITY_READ) begin
+        burst = 0;
+        continue;
+      end
+      reads++;
+      if (i > 0 && packet_slots[i - 1] == packet_slots[i] - 1)
+        burst++;
+      else
+        burst = 1;
+      if (burst > longest_burst)
+        longest_burst = burst;
+
+      wanted       = expected[reply_cycles[i]][47:0];
+      sum          = int'(reply[8 +: 12] & field_mask[11:0]);
+      wanted_sum   = int'(wanted[8 +: 12] & field_mask[11:0]);
+      got_count    = int'(reply[25:20]);
+      wanted_count = int'(wanted[25:20]);
+      symbol_slot  = quality_symbol(packet_slots[i]);
+      count        = symbol_slot < 0 ? 0 : window_count(symbol_slot);
+
+      // Fields
+      if (reply[19:8] & ~field_mask[11:0])
+        report_failure($sformatf("quality reply to slot %0d: sum bits above %0d are set", packet_slots[i],
+                                 8 + sum_width - 1));
+      if (reply[47:26] != '0)
+        report_failure($sformatf("quality reply to slot %0d: bits 47:26 are not zero", packet_slots[i]));
+      if (sum != wanted_sum)
+        report_failure($sformatf("quality sum of the reply to slot %0d is %0d, expected %0d", packet_slots[i],
+                                 sum, wanted_sum));
+      if (got_count != count)
+        report_failure($sformatf("quality count of the reply to slot %0d is %0d, expected %0d (symbol slot %0d)",
+                                 packet_slots[i], got_count, count, symbol_slot));
+      if (wanted_count != count)
+        report_failure($sformatf("expect.hex gives quality count %0d to slot %0d, the stimulus %0d",
+                                 wanted_count, packet_slots[i], count));
+      if (sum > got_count * ((1 << (sum_width - 5)) - 1))
+        report_failure($sformatf("quality sum %0d of slot %0d exceeds %0d distances at their largest", sum,
+                                 packet_slots[i], got_count));
+
+      // Bubbles hold the quality of the latest valid symbol
+      if (symbol_slot < 0) begin
+        idle_reads++;
+        if (reply[39:8] != '0)
+          report_failure($sformatf("quality reply to slot %0d is not zero with no symbol since the reset",
+                                   packet_slots[i]));
+      end
+      if (symbol_slot >= 0 && symbol_slot == previous_symbol && reply[39:8] != previous_reply[39:8])
+        report_failure($sformatf("quality replies to slots %0d and %0d differ with no symbol between them",
+                                 packet_slots[i - 1], packet_slots[i]));
+      if (packet_slots[i] > first_reset + 1 && reset_active(packet_slots[i] - 1))
+        first_cycle_reads++;
+
+      // Met with PHASE_READ in the cycle before or after
+      if (i > 0 && packet_slots[i - 1] == packet_slots[i] - 1 &&
+          observed_data[reply_cycles[i - 1]][3:0] == PHASE_READ)
+        pairs[1]++;
+      if (i + 1 < packet_slots.size() && packet_slots[i + 1] == packet_slots[i] + 1 &&
+          observed_data[reply_cycles[i + 1]][3:0] == PHASE_READ)
+        pairs[0]++;
+
+      if (count < lowest)
+        lowest = count;
+      if (count > highest)
+        highest = count;
+      previous_symbol = symbol_slot;
+      previous_reply  = reply;
+    end
+
+    $display("quality reads %0d, counts %0d to %0d, longest burst %0d, %0d with no symbol since reset",
+             reads, lowest, highest, longest_burst, idle_reads);
+    $display("quality reads in the first cycle after reset %0d, before PHASE_READ %0d, after it %0d",
+             first_cycle_reads, pairs[0], pairs[1]);
+    if (reads == 0)
+      report_failure("the quality case has no QUALITY_READ reply");
+    if (longest_burst < QUALITY_BURST)
+      report_failure($sformatf("the quality case has no burst of %0d reads", QUALITY_BURST));
+    if (idle_reads == 0 || first_cycle_reads == 0)
+      report_failure("the quality case reads nothing in the first cycle after a reset");
+    if (pairs[0] == 0 || pairs[1] == 0)
+      report_failure("the quality case does not meet PHASE_READ in both orders");
+  endtask
+
+  // ==========================================================================
   // Clock and watchdogs
   // ==========================================================================
 
@@ -743,6 +936,10 @@
     // scan_out is tied low only in the RTL. Once the chains are stitched it
     // carries the last flop of each chain, so it is not compared
     compared++;
+    if (got !== expected[cycle][49:0] && expected[cycle][49:48] == 2'b11 &&
+        expected[cycle][3:0] == QUALITY_READ)
+      $display("quality reply in cycle %0d: expected sum %0d count %0d, got sum %0d count %0d", cycle,
+               expected[cycle][19:8], expected[cycle][25:20], out_data[19:8], out_data[25:20]);
     if (got !== expected[cycle][49:0]) begin
       mismatches++;
       $display("mismatch in cycle %0d: expected valid %b type %b data %012h, got valid %b type %b data %012h scan_out %02h",
@@ -821,6 +1018,7 @@
       "phase_slips": check_symbols();
       "convergence": check_symbols();
       "reset":       check_reset();
+      "quality":     check_quality();
       default:       ;
     endcase
   endtask
diff -ru a/tests/formal/select_unwrap.sby b/tests/formal/select_unwrap.sby
--- a/tests/formal/select_unwrap.sby
+++ b/tests/formal/select_unwrap.sby
@@ -21,8 +21,8 @@
 copy gold gate
 
 # Comparison of the upward step
-select -assert-count 1 gate/t:$gt gate/a:src=*:117.* %i
-rename -enumerate -pattern upward_% gate/t:$gt gate/a:src=*:117.* %i
+select -assert-count 1 gate/t:$gt gate/a:src=*:132.* %i
+rename -enumerate -pattern upward_% gate/t:$gt gate/a:src=*:132.* %i
 mutate -mode const0 -module gate -cell upward_0 -port A -portbit 17
 
 # Both copies from a start of zeros
