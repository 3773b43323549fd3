# ============================================================================
# capture_error_model.patch : frame error trigger of release 1.2, model
# ============================================================================

--- a/model/clampa_model.py
+++ b/model/clampa_model.py
@@ -8,6 +8,8 @@
 SOFT_MIN = -(1 << 12)
 SOFT_MAX = (1 << 12) - 1
 TIMESTAMP_MASK = (1 << 24) - 1
+RING_WORDS = 128
+POST_MAX = 256
 
 STATUS_GOOD = 0
 STATUS_CRC = 1
@@ -39,12 +41,20 @@
         self.crc_seed = 0xFF
         self.symbol_table = list(DEFAULT_SYMBOLS)
         self.filter_coeff = [16] * filter_taps
+        # CAPTURE_CONTROL and CAPTURE_POST
+        self.trigger_error = 0
+        self.trigger_bus = 0
+        self.capture_post = 0x80
 
 
 def clamp_symbols(n):
     return n if 4 <= n <= 8 else 8
 
 
+def clamp_post(post):
+    return min(max(post, 1), POST_MAX)
+
+
 def clamp_k(k):
     return min(max(k, 2), 12)
 
@@ -517,3 +527,62 @@
         "status": (word >> 32) & 7,
         "frame": word & 0xFFFFFFFF,
     }
+
+
+# ----------------------------------------------------------------------------
+# Capture ring with trigger on error
+# ----------------------------------------------------------------------------
+
+def bus_completions(datapath, bus):
+    """(status, sample index) of each frame of a bus, the index counting the
+    bus's own accepted samples."""
+    index_of_word = {}
+    count = 0
+    for word_index, (channel, _, _, _, _) in enumerate(datapath.trace):
+        if channel == bus:
+            index_of_word[word_index] = count
+            count += 1
+    return [((word >> 32) & 7, index_of_word[word_index])
+            for channel, word, word_index in datapath.frames if channel == bus]
+
+
+def error_capture(config, samples, completions, armed_from=0, uncounted=0):
+    """Stop point and ring content of the trigger bus for an error trigger.
+
+    samples holds (sample, sync) of the trigger bus in arrival order and
+    completions (status, index of the completing sample). Capture is armed
+    from sample armed_from with no other trigger. uncounted is the number of
+    trigger-bus samples read in the 16 cycles after the completing one,
+    which the sample order alone cannot give (0 at 6 MS/s per channel).
+    Returns None without a trigger, else (stop, ring): the index of the last
+    sample written and the ring's (index, sample, sync) entries, oldest
+    first."""
+    if not config.trigger_error:
+        return None
+    trigger = next((index for status, index in completions
+                    if status != STATUS_GOOD and index >= armed_from), None)
+    if trigger is None:
+        return None
+    stop = trigger + uncounted + clamp_post(config.capture_post)
+    if stop >= len(samples):
+        return None
+
+    # Words are written in pairs from the arm on, so the last word may hold
+    # one sample
+    last_word = (stop - armed_from) // 2
+    oldest = armed_from + 2 * max(last_word - (RING_WORDS - 1), 0)
+    ring = [(index,) + tuple(samples[index]) for index in range(oldest, stop + 1)]
+    return stop, ring
+
+
+def ring_words(ring):
+    """Ring entries packed as the 32-bit words of section 7.3."""
+    words = []
+    for first in range(0, len(ring), 2):
+        _, sample, sync = ring[first]
+        word = (sync << 15) | sample
+        if first + 1 < len(ring):
+            _, sample, sync = ring[first + 1]
+            word |= (sync << 31) | (sample << 16)
+        words.append(word)
+    return words
