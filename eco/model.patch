--- a/model/ofdmrx_model.py
+++ b/model/ofdmrx_model.py
@@ -410,8 +410,12 @@
                 raise ValueError(f"band {self.band}: {waiting - position_in_period} words waiting at word "
                                  f"{word.index}, close to the FIFO depth")
 
-            # A gap flag is ignored in acquisition. On a word dropped before symbol 0 it is a loss of sync.
+            # A gap flag on any word popped before symbol 0 is a loss of sync, except on word 0 of an
+            # acquisition, which is the flagged word that started it.
             if state == "acquire":
+                if word.gap and acquisition:
+                    self.lose_sync(words, word, pop, end_cycle)
+                    return
                 acquisition.append(word)
                 words_since += 1
                 ready = pop + 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import ofdmrx_model as model  # noqa: E402
 
-GENERATOR = "python3 model/gen_cases.py"
+GENERATOR = "make eco-cases"
 
 CORE_PERIOD_PS = 941.0
 SMP_PERIOD_PS = 1882.0
@@ -221,6 +221,7 @@
         self.corrections = []
         self.loss_near_first_beat = False  # band run: a loss may come near a first beat (see band_loss)
         self.release_exact = False         # every symbol after a reset is required
+        self.count_sync_entries = False    # band run: expected.json gives the rises of stat_sync
 
     # stream and timing
 
@@ -487,11 +488,14 @@
 
 
 # Bounds on what a band counts between the two resets of an over-rate stretch, where its FIFO stays full.
-# Acquisition pops one word every two cycles and needs 140 of them, the decision takes at most
-# DECIDE_LIMIT cycles (the longest timing variant), and the first word popped after it carries the gap
-# flag, so each acquisition ends in a loss of sync within two more pops. A drop is counted unless the read
+# Acquisition pops one word every two cycles, so the FIFO fills within about 2 * FIFO_DEPTH cycles of the
+# first word, and from then on every word written follows a drop and carries the gap flag. The band pops
+# the first of them once the words ahead of it have drained, about 4 * FIFO_DEPTH cycles after the first
+# word, and restarts its acquisition on that word and on every word after it, one every two cycles, so
+# it never completes an acquisition. FILL_SLACK covers the pointer synchronizers, which make the FIFO
+# look full a few words early, and the phase of the converter clock. A drop is counted unless the read
 # side's reset comes while its toggle is still crossing.
-DECIDE_LIMIT = 16
+FILL_SLACK = 8
 TOGGLE_IN_FLIGHT = 3
 
 
@@ -510,11 +514,11 @@
         if first_word < fast_first or last_word + RELEASE_SPREAD >= fast_first + fast_count:
             raise RuntimeError(f"{run.name}: band {band} is out of reset outside its over-rate stretch")
         cycles = core_cycle(second[0]) - core_cycle(smp_edge_ps(plan, first_word)) - VARIANTS[0].fifo
-        acquisition = 2 * model.ACQ_WORDS
-        loss_low = max(0, (cycles - 4) // (acquisition + DECIDE_LIMIT + 4))
-        loss_high = (cycles + 2) // acquisition
-        pops_low = (cycles - DECIDE_LIMIT * (loss_high + 1) - 4) // 2
-        pops_high = cycles // 2 + 2 * (loss_high + 1) + 2
+        fill = 4 * model.FIFO_DEPTH
+        loss_low = max(0, (cycles - fill - 2 * FILL_SLACK) // 2)
+        loss_high = max(0, (cycles - fill + 2 * FILL_SLACK) // 2)
+        pops_low = (cycles - 4) // 2
+        pops_high = cycles // 2 + 2
         offered_low = last_word - (first_word + RELEASE_SPREAD) + 1
         offered_high = last_word - first_word + 1
         losses[0] += loss_low
@@ -752,6 +756,13 @@
     symbols, optional = merge_band_outputs(run, simulations)
     nominal = simulations[0]
     side = nominal.sides[0]
+    # The partition bench drives cfg_freq_init before the reset, so the RTL's first acquisition loads it
+    # while the model's starts from 0. Symbols of that first acquisition would differ.
+    if run.config.freq_init[band] and any(symbol.period == 0 for symbol in symbols):
+        raise RuntimeError(f"{run.name}: a symbol of the first acquisition with a nonzero freq_init")
+    entries = [sum(1 for event in s.sides[0].events if event[1] == "sync") for s in simulations]
+    if run.count_sync_entries and len(set(entries)) != 1:
+        raise RuntimeError(f"{run.name}: entries into sync differ between timing variants: {entries}")
     steps = [(step["direction"], step["issued_tx_symbol"]) for step in side.steps]
     if any([(step["direction"], step["issued_tx_symbol"]) for step in s.sides[0].steps] != steps
            for s in simulations):
@@ -799,6 +810,8 @@
         "steps": [step["direction"] for step in side.steps],
         "step_landing_symbols": [step["issued_tx_symbol"] + 1 for step in side.steps],
     }
+    if run.count_sync_entries:
+        results["sync_entries"] = entries[0]
     with open(os.path.join(folder, "scenario.json"), "w") as handle:
         json.dump(scenario, handle, indent=1)
         handle.write("\n")
@@ -979,13 +992,17 @@
     run.final_writes = [(0x3C, 0), (0x3D, 0x1234), (0x31, 0)]
     runs.append(run)
 
+    # The second gap takes three words out of band 2's acquisition after the loss, so that its flagged word
+    # is word 70 of that acquisition and the restart reloads the preset frequency.
     plans = standard_plans()
-    plans[2].lost = [(word_index(40, 4), 10)]
+    plans[2].lost = [(word_index(40, 4), 10), (word_index(44, 4), 3)]
     runs.append(Run("resync", 80, plans, seed=12, ramp=0.02,
                     config=edge_config(freq_init=[0, 0, -3000, 0]),
                     description="Band 2 loses sync just after its pilot sum reached the joint estimate, so the "
-                                "correction for that symbol reaches a band that is out of sync, then acquires "
-                                "again from its preset frequency and rejoins."))
+                                "correction for that symbol reaches a band that is out of sync. A gap of three "
+                                "words in the middle of its next acquisition restarts it while the other three "
+                                "bands stay in sync, and it acquires again from its preset frequency and "
+                                "rejoins."))
 
     return runs
 
@@ -1046,16 +1063,41 @@
     run.single_band = 0
     runs.append(run)
 
-    # Twenty lost words keep the count of popped words in step with the transmitted positions, so the
-    # framing stays right across each gap.
     plans = standard_plans()
     plans[0].lost = [(word_index(3, 5), model.SYMBOL_WORDS)]
     run = Run("band_acq_gap", 24, plans, seed=30,
-              description="One band with a symbol's worth of words lost in the middle of its acquisition, "
-                          "where the gap flag is ignored.")
+              description="One band with a symbol's worth of words lost in the middle of its acquisition. "
+                          "The flagged word restarts the acquisition as its word 0 and counts one loss, so "
+                          "the first symbol out is transmitted symbol 12, three symbols later than when the "
+                          "flag was ignored.")
     run.single_band = 0
     runs.append(run)
 
+    # Restarts of acquisition, in one stream since the bench allows one more run. Each lost stretch ends at
+    # the flagged word named here, counted from the entry into acquisition that it restarts:
+    #   word 70, after 3 lost words, with a nonzero preset frequency
+    #   word 1, the first word after that restart
+    #   words 40 and, from there, 60, two restarts in one window
+    #   word 139, the last word popped in acquisition
+    # The band then acquires and sends symbols. Later it loses sync inside a symbol, and from that flagged
+    # word on a gap comes every 145 accepted words, with 15 words lost each time so that every acquisition
+    # sees the same framing. Its flagged words lie at position 7, so p = 13 and every gap lands on word 145,
+    # after p is known and before symbol 0. stat_sync rises and falls with each, and the band reaches symbol
+    # 0 only after the last.
+    plans = standard_plans()
+    plans[0].lost = ([(75, 3), (79, 2), (121, 1), (182, 5), (326, 7), (word_index(36, 12), 15)]
+                     + [(word_index(37, 7) + 160 * k - 15, 15) for k in (1, 2, 3)])
+    run = Run("band_acq_restart", 80, plans, seed=32, config=model.Config(freq_init=[1200, 0, 0, 0]),
+              description="One band restarting its acquisition on the gap flag, with a preset frequency: a gap "
+                          "of 3 words on word 70 of its first acquisition, one on the first word after that "
+                          "restart, two in one window and one on word 139. After it has acquired and sent "
+                          "symbols, a loss inside a symbol and then gaps every 145 words, each landing after "
+                          "p is known and before symbol 0, so that stat_sync rises and falls with each and no "
+                          "symbol leaves until the gaps stop.")
+    run.single_band = 0
+    run.count_sync_entries = True
+    runs.append(run)
+
     plans = standard_plans()
     plans[0].lost = [(word_index(7, 7), model.SYMBOL_WORDS)]
     run = Run("band_align_gap", 24, plans, seed=31,
