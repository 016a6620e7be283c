--- a/model/fdc_model.py
+++ b/model/fdc_model.py
@@ -317,7 +317,7 @@
 class Config:
     period: int = 16
     a: int = 0x8000
-    q: int = 0x000
+    q: int = 0x160
     r: int = 0x1E0
     p0: int = 0x3FF
     noise: int = 0x1E0
@@ -458,7 +458,7 @@
             self.countdown = 2
         else:
             config = decode_payload(self.packet[1])
-            if config.period < 3 or config.a > 32768:
+            if config.period < 3 or config.a == 0 or config.a > 32768:
                 self._malformed()
                 return
             self.pending = config
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -369,6 +369,7 @@
         sync_packet(check_flip=1 << 95),
         config_packet(replace(config, period=2)),
         config_packet(replace(config, period=0)),
+        config_packet(replace(config, a=0)),
         config_packet(replace(config, a=32769)),
         config_packet(replace(config, a=0xFFFF)),
     ]
@@ -429,6 +430,19 @@
     scenario.packet(config_packet(tracking_config(period=5, a=32768)))
     scenario.packet(config_packet(tracking_config(period=3, a=32768), check_flip=1 << 90))
     scenario.blocks(9)
+
+    # A core reset clears st_cfg_error, so that an a = 0 packet is the only
+    # malformed packet left to set it. Its other fields would show if it
+    # were taken, and a = 0 would zero every block but the pilot blocks.
+    scenario.samples(60)
+    scenario.reset(fdc.KIND_CORE_RESET)
+    scenario.samples(1)
+    scenario.packet(config_packet(good))
+    scenario.packet(sync_packet())
+    scenario.blocks(3)
+    scenario.samples(50)
+    scenario.packet(config_packet(replace(wrong, a=0)))
+    scenario.blocks(5)
     return scenario
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,6 +11,7 @@
 import sys
 import tempfile
 import time
+from dataclasses import replace
 
 import numpy as np
 
@@ -475,6 +476,49 @@
             f"until a sample word, interruptions, back-to-back packets, resets, synchronization")
 
 
+@check
+def config_a_zero():
+    scenario = gen.case_config()
+    entries, _ = scenario.build()
+    last = max(i for i, e in enumerate(entries) if e[1] == fdc.KIND_CORE_RESET)
+    model = fdc.run(entries[:last + 1])
+    tagged = []
+    raised = []
+    for entry in entries[last + 1:]:
+        error = model.cfg_error
+        fdc.run([entry], model)
+        tagged = tagged + [entry[2]] if entry[2] >> 96 else []
+        if model.cfg_error and not error:
+            raised.append(fdc.decode_payload(tagged[-2] & fdc.MASK96))
+    require(len(raised) == 1 and raised[0].a == 0,
+            f"after the last core reset the flag rises on {raised}, not on one a = 0 packet")
+    good = gen.tracking_config(a=32768)
+    require(model.active == good and model.pending is None, "a = 0 packet changed the configuration")
+    return "after the last core reset only the a = 0 packet sets the flag; the configuration stays"
+
+
+@check
+def reset_q_shows():
+    require(fdc.RESET_CONFIG.q == 0x160 and fp_real(0x160) == 0.0625, "q does not reset to 0.0625")
+    _, output = gen.case_reset_core().build()
+    saved = fdc.RESET_CONFIG
+    fdc.RESET_CONFIG = replace(saved, q=0)
+    try:
+        _, output_q0 = gen.case_reset_core().build()
+    finally:
+        fdc.RESET_CONFIG = saved
+    words = [item for item in output if item[0] == "word"]
+    words_q0 = [item for item in output_q0 if item[0] == "word"]
+    require(len(words) == len(words_q0), "q reset changes the number of words")
+    blocks = {}
+    for index, (word, word_q0) in enumerate(zip(words, words_q0)):
+        if word != word_q0:
+            blocks[index // fdc.SAMPLES_PER_BLOCK] = blocks.get(index // fdc.SAMPLES_PER_BLOCK, 0) + 1
+    require(blocks, "reset_core gives the same output with q reset to 0")
+    return ("reset_core differs from q reset to 0 in output blocks "
+            + ", ".join(f"{block} ({count} words)" for block, count in sorted(blocks.items())))
+
+
 # ===========================================================================
 # Vectors
 # ===========================================================================
