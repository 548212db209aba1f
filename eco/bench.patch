--- a/tb/vertex_selector_bench.svh
+++ b/tb/vertex_selector_bench.svh
@@ -86,7 +86,8 @@
 
 // run settings
 string test = "";
-string cases = "tests/cases";
+// release 1.1 cases are generated into the source copy of the release under build/
+string cases = "build/eco1/src/tests/cases";
 string folder;
 real period_ns = 0.8695;
 real seed_period_ns = 1.28;
@@ -145,6 +146,7 @@
 longint count_errors = 0;
 longint count_late = 0;
 longint latency_max = 0;
+longint count_vetoes = 0;
 // other values that LATENCY_MAX may hold when a decision met its clear
 longint latency_options [$];
 
@@ -486,6 +488,9 @@
     count_errors++;
   if (got[120])
     count_late++;
+  // a veto clears accept and leaves the passing pairs in the word
+  if (!got[8] && got[32:28] != 0)
+    count_vetoes++;
   if (longint'(got[112:103]) > latency_max)
     latency_max = longint'(got[112:103]);
   foreach (latency_options[k])
@@ -807,6 +812,7 @@
       count_errors = 0;
       count_late = 0;
       latency_max = 0;
+      count_vetoes = 0;
     end
     1: rst_seed_n = 1'b1;
     default: rst_axi_n = 1'b1;
@@ -834,6 +840,7 @@
     1: return count_accepts;
     2: return count_errors;
     3: return count_late;
+    5: return count_vetoes;
     default: return latency_max;
   endcase
 endfunction
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -26,6 +26,8 @@
 LATE = 0x30
 LATENCY_MAX = 0x34
 STATUS = 0x38
+ACCEPT_VETO = 0x3C
+VETOES = 0x40
 ID_VALUE = 0x47464456
 OKAY = 0
 SLVERR = 2
@@ -36,10 +38,14 @@
       "clear_latency": 0x0C, "read_nonzero": 0x0D, "wait_cycles": 0x10, "wait_trk": 0x11, "wait_seed": 0x12,
       "wait_dec": 0x13, "hold_trk": 0x14, "hold_seed": 0x15, "reset": 0x16, "start": 0x17, "end": 0x18,
       "mark": 0x1A, "expect_trk": 0x1B, "write_read_issue": 0x1C, "write_half": 0x1D, "write_rest": 0x1E}
-COUNTER = {EVENTS: 0, ACCEPTS: 1, ERRORS: 2, LATE: 3, LATENCY_MAX: 4}
+COUNTER = {EVENTS: 0, ACCEPTS: 1, ERRORS: 2, LATE: 3, LATENCY_MAX: 4, VETOES: 5}
 RESET = {"core": 0, "seed": 1, "axi": 2}
 NONE = 0xFFFFFFFF
 
+# ACCEPT_VETO bits
+VETO = {flag: 1 << position for position, flag in enumerate(vm.ERROR_FLAGS)}
+VETO_ALL = 0x7F
+
 # run flags
 PRINT_LATENCY = 1
 PRINT_OUTSIDE = 2
@@ -90,7 +96,9 @@
         self.tables = copy_tables(tables)
         self.initial_tables = copy_tables(tables)
         self.per_lane = any(lane != tables[0] for lane in tables)
-        self.regs = dict(vm.DEFAULT_REGS)
+        self.regs = dict(vm.DEFAULT_REGS, **vm.VETO_DEFAULT_REGS)
+        # expected decisions since the last rst_core_n start here
+        self.counted = 0
         self.trk = []
         self.seed = []
         self.ops = []
@@ -142,7 +150,8 @@
         self.op("reset", data=length, strobe=RESET["core"])
         self.tracks_waiting = []
         self.seeds_waiting = []
-        self.regs = dict(vm.DEFAULT_REGS)
+        self.regs = dict(vm.DEFAULT_REGS, **vm.VETO_DEFAULT_REGS)
+        self.counted = len(self.dec)
         self.fresh = {"trk": True, "seed": True}
 
     # phases: the streams stop at the end of each phase, whose times count from its start
@@ -216,13 +225,15 @@
             number = vm.event_number(track_beats)
             first = ("trk", track_last) in self.first_after_reset or (
                 not missing and ("seed", seed_last) in self.first_after_reset)
-            words = [vm.decide(track_beats, None if missing else seed_beats, regs, self.tables, self.slots,
-                               first or number in reset_error, number in seed_error)
-                     for regs in ([either[number]] if either and number in either else []) + [self.regs]]
-            words = list(dict.fromkeys(words))
-            for position, word in enumerate(words):
+            results = [vm.evaluate(track_beats, None if missing else seed_beats, regs, self.tables, self.slots,
+                                   first or number in reset_error, number in seed_error)
+                       for regs in ([either[number]] if either and number in either else []) + [self.regs]]
+            words = list(dict.fromkeys((vm.encode_decision(result["decision"]), result["vetoed"])
+                                       for result in results))
+            for position, (word, cleared) in enumerate(words):
                 entry = {"word": word, "trk": track_last, "seed": seed_last, "any": missing,
-                         "bound": bound and not missing, "steady": number in steady, "queued": queued}
+                         "bound": bound and not missing, "steady": number in steady, "queued": queued,
+                         "vetoed": cleared}
                 if len(words) > 1:
                     entry["either"] = (len(words), position)
                 self.dec.append(entry)
@@ -233,9 +244,28 @@
         """One decision for each beat at which the track stream may resume after rst_core_n."""
         last = first + len(track_beats) - 1
         for position, cut in enumerate(range(cut_low, cut_low + cut_count)):
-            word = vm.decide(track_beats[cut - first:], seed_beats, self.regs, self.tables, self.slots, **flags)
-            self.dec.append({"word": word, "trk": last, "seed": seed_last, "any": False, "bound": False,
-                             "steady": False, "variant": (cut_count, position, cut_low)})
+            result = vm.evaluate(track_beats[cut - first:], seed_beats, self.regs, self.tables, self.slots, **flags)
+            self.dec.append({"word": vm.encode_decision(result["decision"]), "trk": last, "seed": seed_last,
+                             "any": False, "bound": False, "steady": False, "variant": (cut_count, position, cut_low),
+                             "vetoed": result["vetoed"]})
+
+    def model_counts(self):
+        """ACCEPTS and VETOES as the model gives them since the last rst_core_n."""
+        accepts = 0
+        vetoes = 0
+        position = self.counted
+        while position < len(self.dec):
+            entry = self.dec[position]
+            count = entry["variant"][0] if "variant" in entry else entry["either"][0] if "either" in entry else 1
+            outcomes = {(vm.decode_decision(choice["word"])["accept"], choice["vetoed"])
+                        for choice in self.dec[position:position + count]}
+            if len(outcomes) != 1:
+                raise AssertionError(f"{self.name}: the counts depend on which expected word comes")
+            accept, cleared = outcomes.pop()
+            accepts += accept
+            vetoes += cleared
+            position += count
+        return accepts, vetoes
 
     def decision_count(self):
         count = 0
@@ -263,6 +293,10 @@
         self.op("write", REGISTER[name], value, strobe=strobe, order=order)
         self.regs[name] = register_value(name, strobed(self.regs[name], value, strobe))
 
+    def write_veto(self, value, strobe=0xF, order=0):
+        self.op("write", ACCEPT_VETO, value, strobe=strobe, order=order)
+        self.regs["accept_veto"] = register_value("accept_veto", strobed(self.regs["accept_veto"], value, strobe))
+
     def set_registers(self, values):
         for name, value in values.items():
             self.write_register(name, value)
@@ -270,11 +304,17 @@
     def check_registers(self):
         for name, address in REGISTER.items():
             self.op("read", address, expected=self.regs[name])
+        self.op("read", ACCEPT_VETO, expected=self.regs["accept_veto"])
 
     def check_counters(self):
-        for address in (EVENTS, ACCEPTS, ERRORS, LATE, LATENCY_MAX):
+        for address in (EVENTS, ACCEPTS, ERRORS, LATE, LATENCY_MAX, VETOES):
             self.op("read_counter", address, data=COUNTER[address])
 
+    def check_model_counts(self):
+        accepts, vetoes = self.model_counts()
+        self.op("read", ACCEPTS, expected=accepts)
+        self.op("read", VETOES, expected=vetoes)
+
     def wait_decisions(self):
         self.op("wait_dec", data=self.decision_count())
 
@@ -289,7 +329,7 @@
 
     # files
 
-    def write(self, folder, command, wrong=False):
+    def write(self, folder, command, wrong=False, wrong_veto=False):
         folder.mkdir(parents=True, exist_ok=True)
         for old in folder.glob("*.hex"):
             old.unlink()
@@ -304,6 +344,18 @@
                 first = choices[0]
                 for entry in self.dec[first:first + self.dec[first]["either"][0]]:
                     entry["word"] ^= 1 << 19
+        if wrong_veto:
+            # the veto of the first vetoed decision left out, and one veto too many in the first read of VETOES
+            # that expects a value
+            header += "// deliberately wrong: the first vetoed decision is expected with accept set\n"
+            header += "// and the first read of VETOES with a value expects one more\n"
+            entry = next((entry for entry in self.dec if entry["vetoed"]), None)
+            read = next((op for op in self.ops if op["code"] == OP["read"] and op["address"] == VETOES
+                         and op["expected"]), None)
+            if entry is None or read is None:
+                raise AssertionError(f"{self.name}: no vetoed decision or no read of VETOES to make wrong")
+            entry["word"] |= 1 << 8
+            read["expected"] += 1
         table_words = []
         for lane in (self.initial_tables if self.per_lane else self.initial_tables[:1]):
             table_words += self.lane_words(lane)
@@ -612,6 +664,103 @@
         case.seeds_ending(seed_beats(seed_words, number, case.rng), first + len(beats) - 1 + lag)
 
 
+def send_event(case, beats, seed_list, start):
+    """Tracks from the given cycle with the list ending 20 cycles before them; returns the next event's start."""
+    case.tracks(beats, start)
+    case.seeds_ending(seed_list, start + len(beats) - 1 - 20)
+    return start + len(beats) + 120
+
+
+def flagged_event(case, number, flag=None):
+    """An event that the model accepts without a mask and whose only error flag is the given one, or none.
+
+    reset_error is set by the reset before the event, so that event is checked with it.
+    """
+    rng = case.rng
+    for _ in range(200):
+        words, seed_words = physics_event(rng, case.tables, 260 if flag == "track_overflow" else 256,
+                                          9 if flag == "seed_overflow" else 4,
+                                          matches=(7, 8) if flag == "bundle_overflow" else (2, 3, 4),
+                                          cone=case.regs["cone_r2"])
+        beats = track_beats(words, number)
+        if flag == "track_format":
+            beats[10] = (0b0101, False, number, beats[10][3])
+        seed_list = seed_beats(seed_words, number, rng)
+        decision = vm.evaluate(beats, seed_list, dict(case.regs, accept_veto=0), case.tables, case.slots,
+                               reset_error=flag == "reset_error")["decision"]
+        if decision["accept"] and vm.error_flags(decision) == (VETO[flag] if flag else 0):
+            return beats, seed_list
+    raise AssertionError(f"{case.name}: no accepted event with {flag or 'no'} error flag")
+
+
+def seed_error_event(case, number):
+    """An event with the taus among the last four of eight seeds, accepted with seed_error alone when
+    its list is cut after four seeds."""
+    rng = case.rng
+    for _ in range(200):
+        words, seed_words = physics_event(rng, case.tables, 256, 8, cone=case.regs["cone_r2"])
+        beats = track_beats(words, number)
+        seed_list = seed_beats(seed_words[2:6] + seed_words[:2] + seed_words[6:], number, rng)
+        decision = vm.evaluate(beats, seed_list[4:], dict(case.regs, accept_veto=0), case.tables, case.slots,
+                               seed_error=True)["decision"]
+        if decision["accept"] and vm.error_flags(decision) == VETO["seed_error"]:
+            return beats, seed_list
+    raise AssertionError(f"{case.name}: no accepted event with seed_error alone")
+
+
+def check_vetoed(case, expected, what):
+    if [entry["vetoed"] for entry in case.dec[-len(expected):]] != expected:
+        raise AssertionError(f"{case.name}: {what} not vetoed as planned under ACCEPT_VETO {case.regs['accept_veto']}")
+
+
+def veto_flags(case, flags, number):
+    """Each flag's event under its own mask bit, vetoed, and under every other bit, accepted, each
+    followed by an event without flags."""
+    for flag in flags:
+        for veto in (VETO[flag], VETO_ALL & ~VETO[flag]):
+            case.write_veto(veto)
+            case.phase()
+            start = send_event(case, *flagged_event(case, number, flag), 40)
+            send_event(case, *flagged_event(case, number + 1), start)
+            case.decide()
+            check_vetoed(case, [veto == VETO[flag], False], flag)
+            case.wait_decisions()
+            number += 2
+    return number
+
+
+def veto_write_in_flight(case, number):
+    """ACCEPT_VETO written while an event with seed_overflow is gathered, once to veto the flag and once to stop.
+
+    The event decided before the write must keep the old mask and the event held back until the write
+    has been answered must take the new one. Only the event in gathering may take either.
+    """
+    for new in (VETO["seed_overflow"], 0):
+        case.phase()
+        events = [flagged_event(case, number + k, "seed_overflow") for k in range(3)]
+        send_event(case, *events[0], 40)
+        case.decide()
+        case.wait_decisions()
+        send_event(case, *events[1], 440)
+        last = len(case.trk) - 1
+        case.hold("trk", len(case.trk))
+        case.op("wait_trk", data=last + 1)
+        case.op("wait_cycles", data=10)
+        old = dict(case.regs)
+        case.write_veto(new)
+        case.release("trk")
+        before = len(case.dec)
+        case.decide(either={number + 1: old})
+        if len(case.dec) - before != 2:
+            raise AssertionError(f"{case.name}: event {number + 1} decided alike under both masks")
+        send_event(case, *events[2], 560)
+        case.decide()
+        check_vetoed(case, [bool(new)], "the event after the write")
+        case.wait_decisions()
+        number += 3
+    return number
+
+
 def review_case_core(case, number):
     """List n complete and tracks n cut by rst_core_n: missing_seeds and reset_error, then traffic goes on."""
     rng = case.rng
@@ -715,6 +864,25 @@
         case.op("read", REGISTER["d0_max"], expected=case.regs["d0_max"])
         case.write_register("d0_max", 700 + order)
         case.op("read", REGISTER["d0_max"], expected=case.regs["d0_max"])
+
+    # the first event after rst_core_n carries reset_error, vetoed under its own mask bit and accepted
+    # under every other bit, and rst_core_n clears ACCEPT_VETO and VETOES
+    number = 60
+    for veto in (VETO["reset_error"], VETO_ALL & ~VETO["reset_error"]):
+        case.write_veto(veto)
+        case.op("read", ACCEPT_VETO, expected=case.regs["accept_veto"])
+        case.phase()
+        start = send_event(case, *flagged_event(case, number, "reset_error"), 40)
+        send_event(case, *flagged_event(case, number + 1), start)
+        case.decide()
+        check_vetoed(case, [veto == VETO["reset_error"], False], "reset_error")
+        case.wait_decisions()
+        case.check_counters()
+        case.check_model_counts()
+        case.core_reset(16)
+        case.op("read", ACCEPT_VETO, expected=0)
+        case.op("read", VETOES, expected=0)
+        number += 2
     case.finish()
 
 
@@ -757,6 +925,30 @@
     review_case_seed(case, 60)
     case.wait_decisions()
     case.check_counters()
+
+    # seed_error from a list cut after four seeds, vetoed under its own mask bit and accepted under every
+    # other bit, and the next event without flags
+    number = 70
+    for veto in (VETO["seed_error"], VETO_ALL & ~VETO["seed_error"]):
+        case.write_veto(veto)
+        case.phase()
+        beats, seed_list = seed_error_event(case, number)
+        first, _ = case.tracks(beats, 40)
+        cut_first, cut_last = case.seeds(seed_list, 50)
+        send_event(case, *flagged_event(case, number + 1), 40 + 112)
+        case.hold("seed", cut_first + 4)
+        case.op("wait_seed", data=cut_first + 4)
+        case.op("wait_trk", data=first + 30)
+        case.op("reset", data=12, strobe=RESET["seed"])
+        case.release("seed")
+        position = [last for _, last in case.seeds_waiting].index(cut_last)
+        case.seeds_waiting[position] = (seed_list[4:], cut_last)
+        case.decide(seed_error={number})
+        check_vetoed(case, [veto == VETO["seed_error"], False], "seed_error")
+        case.wait_decisions()
+        number += 2
+    case.check_counters()
+    case.check_model_counts()
     case.finish()
 
 
@@ -793,6 +985,12 @@
     case.decide()
     case.wait_decisions()
     case.check_counters()
+
+    # rst_axi_n leaves ACCEPT_VETO and VETOES
+    case.write_veto(0x2A)
+    case.op("reset", data=5, strobe=RESET["axi"])
+    case.op("read", ACCEPT_VETO, expected=case.regs["accept_veto"])
+    case.op("read_counter", VETOES, data=COUNTER[VETOES])
     case.finish()
 
 
@@ -804,7 +1002,7 @@
     # identity, defaults and address bits 1:0
     case.op("read", ID + 3, expected=ID_VALUE)
     case.check_registers()
-    for address in (EVENTS, ACCEPTS, ERRORS, LATE, LATENCY_MAX, STATUS):
+    for address in (EVENTS, ACCEPTS, ERRORS, LATE, LATENCY_MAX, STATUS, VETOES):
         case.op("read", address, expected=0)
 
     # byte strobes, widths and either order of address and data
@@ -819,12 +1017,20 @@
         case.write_register(name, vm.DEFAULT_REGS[name], order=2)
     case.check_registers()
 
+    # ACCEPT_VETO keeps bits 6:0 under the byte strobes
+    for position, (value, strobe) in enumerate(((0xFFFFFFFF, 0b1111), (0x2A, 0b1110), (0xFFFFFF80, 0b0001),
+                                                (0x55, 0b0001), (0, 0b1111))):
+        case.write_veto(value, strobe, order=position % 3)
+        case.op("read", ACCEPT_VETO + position % 4, expected=case.regs["accept_veto"])
+
     # read-only and unmapped addresses, with address and data in every order
-    for position, address in enumerate((ID, CONFIG, EVENTS, ACCEPTS, ERRORS, LATE, STATUS)):
+    for position, address in enumerate((ID, CONFIG, EVENTS, ACCEPTS, ERRORS, LATE, STATUS, VETOES)):
         case.op("write", address, 0xFFFFFFFF, resp=SLVERR, order=position % 3)
+    case.op("read", VETOES, expected=0)
     case.op("read", ID, expected=ID_VALUE)
     case.op("read", CONFIG, expected=config_value(case.slots), mask=0x7F)
-    for position, address in enumerate((0x003C, 0x0040, 0x0100, 0x1008, 0x3FFC, 0x9000, 0x9008, 0xC000, 0xFFFC)):
+    for position, address in enumerate((0x0044, 0x0048, 0x007C, 0x0100, 0x1008, 0x3FFC, 0x9000, 0x9008, 0xC000,
+                                        0xFFFC)):
         case.op("write", address, 0x12345678, resp=SLVERR, order=position % 3)
         case.op("read", address, resp=SLVERR, mask=0)
     case.op("write_read_issue", ID, 0xFFFFFFFF, expected=ID)
@@ -954,6 +1160,9 @@
         case.wait_decisions()
         case.op("read_counter", LATENCY_MAX, data=COUNTER[LATENCY_MAX])
         number += 2
+
+    veto_write_in_flight(case, number)
+    case.check_counters()
     case.op("read", STATUS, expected=0, mask=0x3F)
     case.finish()
 
@@ -1261,6 +1470,24 @@
     review_case_seed(case, 50)
     case.wait_decisions()
     case.check_counters()
+
+    # an event without its list has no pair to pass, so the mask bit of missing_seeds never clears an accept
+    number = 60
+    for veto in (VETO["missing_seeds"], VETO_ALL & ~VETO["missing_seeds"]):
+        case.write_veto(veto)
+        case.phase()
+        words, _ = physics_event(rng, case.tables, 256, 8)
+        case.tracks(track_beats(words, number), 40)
+        send_event(case, *flagged_event(case, number + 1), 40 + 120)
+        case.decide()
+        missing, _ = [vm.decode_decision(entry["word"]) for entry in case.dec[-2:]]
+        if not missing["missing_seeds"] or missing["accept"] or missing["pass_pairs"]:
+            raise AssertionError("event without its list not decided with missing_seeds alone")
+        check_vetoed(case, [False, False], "missing_seeds")
+        case.wait_decisions()
+        number += 2
+    case.check_counters()
+    case.check_model_counts()
     case.finish()
 
 
@@ -1318,6 +1545,20 @@
     case.decide(bound=True)
     case.wait_decisions()
     case.check_counters()
+
+    # the flags that an event sets by itself, each under its own mask bit and every other bit, then a mask
+    # that vetoes nothing
+    number = veto_flags(case, ("track_overflow", "seed_overflow", "bundle_overflow", "track_format"), 150)
+    case.write_veto(VETO_ALL)
+    case.phase()
+    start = 40
+    for position in range(2):
+        start = send_event(case, *flagged_event(case, number + position), start)
+    case.decide()
+    check_vetoed(case, [False, False], "events without flags")
+    case.wait_decisions()
+    case.check_counters()
+    case.check_model_counts()
     case.finish()
 
 
@@ -1327,10 +1568,10 @@
 SEEDS = {name: 1000 + position for position, name in enumerate(RUNS)}
 
 
-def generate(name, seed_slots, folder, command, wrong=False):
+def generate(name, seed_slots, folder, command, wrong=False, wrong_veto=False):
     case = Case(name, seed_slots, SEEDS[name], vm.make_tables(17) if name == "random" else vm.make_tables())
     BUILDERS[name](case)
-    case.write(folder / name, command, wrong)
+    case.write(folder / name, command, wrong, wrong_veto)
     return case
 
 
@@ -1340,6 +1581,8 @@
     parser.add_argument("--seed-slots", type=int, default=5, help="SEED_SLOTS of the design under test")
     parser.add_argument("--wrong", action="store_true",
                         help="invert one bit of the first expected decision and of the first with a choice of words")
+    parser.add_argument("--wrong-veto", action="store_true",
+                        help="expect accept on the first vetoed decision and one more veto at the first read of VETOES")
     parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to generate")
     arguments = parser.parse_args()
     command = "python3 tests/cases/gen_cases.py"
@@ -1350,14 +1593,17 @@
         command += f" --out {arguments.out}"
     if arguments.wrong:
         command += " --wrong"
+    if arguments.wrong_veto:
+        command += " --wrong-veto"
     for name in arguments.runs:
         if name not in BUILDERS:
             parser.error(f"unknown run {name}")
         chosen = "" if arguments.runs == list(RUNS) else "".join(f" {run}" for run in arguments.runs)
-        case = generate(name, arguments.seed_slots, out, command + chosen, arguments.wrong)
+        case = generate(name, arguments.seed_slots, out, command + chosen, arguments.wrong, arguments.wrong_veto)
         flags = [vm.decode_decision(entry["word"]) for entry in case.dec]
         print(f"{name}: {len(case.trk)} track beats, {len(case.seed)} seed beats, {case.decision_count()} decisions, "
-              f"{sum(f['accept'] for f in flags)} accepted, {len(case.ops)} operations")
+              f"{sum(f['accept'] for f in flags)} accepted, {sum(entry['vetoed'] for entry in case.dec)} vetoed, "
+              f"{len(case.ops)} operations")
 
 
 if __name__ == "__main__":
