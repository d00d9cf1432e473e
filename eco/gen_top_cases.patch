# ==========================================================================
#  gen_top_cases.patch   ECO vectors with the M sweep and M of 12
# ==========================================================================

--- a/scripts/gen_top_cases.py
+++ b/scripts/gen_top_cases.py
@@ -5,6 +5,7 @@
 
 import argparse
 import cmath
+import copy
 import math
 import os
 import random
@@ -308,6 +309,13 @@
     return bins
 
 
+def stored_config(word):
+    """Returns the CARRIER_CONFIG value that a word write of word stores."""
+    registers = top.RegisterFile()
+    registers.write(carrier_config(0), word)
+    return registers.config[0]
+
+
 def default_settings(script, carriers=range(top.CARRIERS), limit=256, holdoff=8):
     settings = {}
     for c in carriers:
@@ -797,7 +805,7 @@
     for number in range(window):
         for c in range(4):
             if c in new_config:
-                other = top.CarrierConfig(new_config[c], settings[c][1])
+                other = top.CarrierConfig(stored_config(new_config[c]), settings[c][1])
                 item, states[(c, number)] = script.candidate_bin(c, number, other, group=c // 2)
                 bins.append(item)
             else:
@@ -841,7 +849,7 @@
     script.read(REG_DIVERGED, 0)
 
     script.note("largest denominators")
-    script.write(carrier_config(1), config_word(6, 0, k=0, holdoff=200))
+    script.write(carrier_config(1), config_word(4, 0, k=0, holdoff=200))
     script.write(carrier_init(1), init_word(0x7FFF, 256))
     script.command(0x2)
     script.top.settle()
@@ -854,15 +862,17 @@
     return script
 
 
-def largest_denominator_bins(script, c, numbers, probe, rounds=120):
+def largest_denominator_bins(script, c, numbers, probe, rounds=160, tries=16):
     """Bins that bring den to its two highest octaves (ed 8 and 9).
 
     The probe bin takes full-scale inputs with x1 = x2 straight after the
     init with P near 64 I, which puts den just over 256. The other bins are
-    trained with x2 = -x1 only, so P climbs towards its rails along x1 = x2
+    trained with x2 near -x1, so P climbs towards its rails along x1 = x2
     while B still fits, and each gets the same full-scale input once that
-    gives ed 9. Of m from 4 to 9, only m = 6 reached ed 9 within 100 rounds
-    in a trial search of the model.
+    gives ed 9. P stops at the last value under the rail that the division
+    by lambda reaches, which is too low for ed 9 in most bins when x2 is
+    exactly -x1. Each training bin is therefore the one of several inputs,
+    with x2 off -x1 by a random amount, that gives the largest den.
     """
     rng = script.rng
     tracker = script.top.carriers[c].tracker
@@ -883,9 +893,17 @@
                 pending.remove(number)
                 continue
             amplitude = 300 if turn < 6 else 2047
-            x1 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
-            x2 = (-x1[0], -x1[1])
-            d = (x1[1] // 4, -x1[0] // 4)
+            candidates = []
+            for _ in range(1 if turn < 6 else tries):
+                x1 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
+                spread = rng.choice((0, 0, 20, 60, 200, 600))
+                x2 = tuple(max(-2047, min(2047, -part + rng.randint(-spread, spread))) for part in x1)
+                d = (x1[1] // 4, -x1[0] // 4)
+                new, _ = model.update(tracker.state[number], *x1, *x2, *d, config.m, config.s)
+                trace = {}
+                model.update(new, *corner, *corner, 0, 0, config.m, config.s, trace=trace)
+                candidates.append((trace["den"], x1, x2, d))
+            _, x1, x2, d = max(candidates)
             bins.append(script.data_bin(c, number, gap=8, inputs=(x1, x2, d)))
         if not pending:
             print(f"  midblock: ed 9 after {turn + 1} rounds of {len(numbers)} bins", file=sys.stderr)
@@ -952,6 +970,8 @@
     script.read(carrier_dropped(1), 0)
     script.read(carrier_block(2), 0)
 
+    m_sweep(script)
+
     script.note("reserved fields")
     for c in range(4):
         script.write(carrier_config(c), 0xFF00F000 | config_word(c + 3, 7 - c, k=c, holdoff=0x10 * c + 1))
@@ -1035,10 +1055,85 @@
                  ("r", carrier_init(1))])
     script.top.transfer()
     script.poll_status(timeout=POLL_TIMEOUT)
+
+    m_traffic(script)
     script.end()
     return script
 
 
+def m_sweep(script):
+    """Writes every M to every carrier through each byte-lane pattern.
+
+    The three patterns that select byte 0 store min(M, 5). Each is followed by
+    a byte 1 and an upper halfword write whose bits 3:0 differ from the stored
+    M both as written and held to 5, and which must leave M alone. The M of
+    every read is checked here against that rule as well as the model.
+    """
+    order = (12, 0, 15, 1, 14, 2, 13, 3, 11, 4, 10, 5, 9, 6, 8, 7)
+    for c in range(4):
+        script.note(f"M held to 5, carrier {c}")
+        address = carrier_config(c)
+        for step, value in enumerate(order):
+            writes = ((config_word(value, step, k=15 - step, holdoff=0x11 * step), 2),
+                      (config_word(order[(step + 5) % 16], 15 - step, k=step), 1),
+                      (config_word(order[(step + 10) % 16], step ^ 5), 0))
+            operations = []
+            expected = []
+            for data, size in writes:
+                stored = min(data & 0xF, 5)
+                other = 2 if stored == 5 else 15 - stored
+                upper = config_word(other, 15 - step, k=step ^ 10, holdoff=0x11 * (15 - step))
+                operations += [("w", address, data, size), ("r", address),
+                               ("w", address + 1, upper, 0), ("r", address),
+                               ("w", address + 2, upper ^ 0x00330000, 1), ("r", address)]
+                expected += [stored] * 3
+            script.pipe(operations)
+            reads = [read_value & 0xF for op, _, _, read_value in script.lines[-len(operations):] if op == OP_READ]
+            if reads != expected:
+                raise ValueError(f"carrier {c}: the model reads M as {reads}, the rule gives {expected}")
+    script.poll_status(timeout=POLL_TIMEOUT)
+
+
+def m_traffic(script):
+    """Traffic with M written as 12, which the trackers must run at m = 5."""
+    script.note("M of 12 runs as 5")
+    for c in range(4):
+        address = carrier_config(c)
+        size = (2, 1, 0, 2)[c]
+        script.write(address, config_word(12, 2 + c, k=3, holdoff=4), size=size)
+        script.read(address)
+        script.write(carrier_init(c), init_word(0x0200 + 0x40 * c, 256))
+    script.write(REG_CONTROL, 0x00F)
+    script.top.transfer()
+    script.top.settle()
+    script.poll_status()
+    if any(carrier.config.m != 5 for carrier in script.top.carriers):
+        raise ValueError("M of 12 must reach the core as 5")
+
+    # The same inputs at m = 12 must give other words, or the run could not
+    # tell the two apart.
+    shadows = [copy.deepcopy(carrier.tracker) for carrier in script.top.carriers]
+    bins = []
+    differ = 0
+    for _ in range(3):
+        for number in range(24):
+            for c in range(4):
+                inputs = script.sample(c, number)
+                item = script.data_bin(c, number, gap=2, inputs=inputs)
+                config = script.top.carriers[c].config
+                output, _ = shadows[c].process(False, number, *inputs, 12, config.s, config.p0)
+                differ += model.output_to_wt(c, output) != item.word_a
+                bins.append(item)
+    print(f"  ahb: {differ} of {len(bins)} words differ at m = 12", file=sys.stderr)
+    if differ < len(bins) // 2:
+        raise ValueError("M of 12 traffic: too few words tell m = 5 from m = 12")
+    script.send(bins)
+    script.drain()
+    script.check_dropped()
+    for c in range(4):
+        script.read(carrier_config(c))
+
+
 def saturating_bins(script, c, numbers, slow=10, loud=3, amplitude=300):
     """Bins that drive the tracker of carrier c into every saturation.
 
@@ -1339,7 +1434,7 @@
         for number in range(4):
             for carrier in range(4):
                 if carrier == c:
-                    other = top.CarrierConfig(new[c], old[c][1])
+                    other = top.CarrierConfig(stored_config(new[c]), old[c][1])
                     item, _ = script.candidate_bin(carrier, number, other, kind=CANDFIX)
                     bins.append(item)
                 else:
