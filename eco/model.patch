diff --git a/model/asmrx_model.py b/model/asmrx_model.py
--- a/model/asmrx_model.py
+++ b/model/asmrx_model.py
@@ -30,9 +30,10 @@ class Config:
     attempt_limit: int = 44
     proportional: int = 3
     integral: int = 6
+    drop_count: int = 0
 
     def loop_register(self):
-        return (self.proportional & 7) | ((self.integral & 7) << 4)
+        return (self.proportional & 7) | ((self.integral & 7) << 4) | ((self.drop_count & 31) << 8)
 
 
 @dataclass
@@ -77,7 +78,7 @@ class TeamUnits:
 
     def demodulate(self, samples, offset, frequency, config):
         result = self.demod_model.demodulate(channel.stream_words(samples), offset, frequency,
-                                             config.proportional, config.integral)
+                                             config.proportional, config.integral, config.drop_count)
         return result.llr, (result.amplitude, result.phase, result.freq), result.cycles
 
     def decode(self, words):
diff --git a/model/demod.py b/model/demod.py
--- a/model/demod.py
+++ b/model/demod.py
@@ -2,11 +2,14 @@
 
 Entry points:
 
-``demodulate(words, offset, freq, kp_select=3, ki_select=6)``
+``demodulate(words, offset, freq, kp_select=3, ki_select=6, drop_count=0)``
     ``words`` are the 128 slot-buffer words of the stream and half (sample
     ``4w + j`` in bits ``16j + 15`` to ``16j``), ``offset`` the sample offset
     of symbol 0 (0 to 144), ``freq`` the search frequency (16-bit, signed
-    or unsigned). Returns a ``Demodulation`` with
+    or unsigned), ``drop_count`` the LOOP register's data-symbol count (0
+    keeps both gains; otherwise symbol ``32 + drop_count`` and every later
+    one use ``kp_select + 2`` and ``ki_select + 2``). Returns a
+    ``Demodulation`` with
 
     * ``amplitude``, ``phase``, ``freq``: the estimates at ``done``
     * ``writes``: the LLR writes in order, as ``(cycle, address, wdata, wmask)``
@@ -136,7 +139,7 @@ def on_time_samples(words, offset):
     return samples
 
 
-def demodulate(words, offset, freq, kp_select=3, ki_select=6):
+def demodulate(words, offset, freq, kp_select=3, ki_select=6, drop_count=0):
     freq &= 0xFFFF
     samples = on_time_samples(words, offset)
     step = (freq + 8192) & 0xFFFF
@@ -184,7 +187,8 @@ def demodulate(words, offset, freq, kp_select=3, ki_select=6):
             dibit = TRAINING_DIBITS[n]
         else:
             dibit = (int(y_i < 0), int(y_q < 0))
-        proportional, integral = loop_terms(phase_error(y_i, y_q, dibit), k, kp_select, ki_select)
+        drop = 2 if drop_count and n >= code.TRAINING_SYMBOLS + drop_count else 0
+        proportional, integral = loop_terms(phase_error(y_i, y_q, dibit), k, kp_select + drop, ki_select + drop)
         correction += signed(integrator, 16) + proportional
         phi = (phi + step + integrator + proportional) & 0xFFFF
         integrator = (integrator + integral) & 0xFFFF
