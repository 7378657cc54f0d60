diff --git a/model/mte_model.py b/model/mte_model.py
index 813bef1..bdc893e 100644
--- a/model/mte_model.py
+++ b/model/mte_model.py
@@ -10,6 +10,9 @@ SAMPLES_PER_COLUMN = SAMPLES_PER_BEAT * BEATS_PER_COLUMN
 COLUMNS = 1024
 COUNT_MAX = (1 << 20) - 1
 RECORD_COUNT_MASK = (1 << 32) - 1
+ALLOW_FIELD_BITS = 20
+ALLOW_MASK = (1 << (3 * ALLOW_FIELD_BITS)) - 1
+ENGINE_ID = 0x4D54_4500_0002_0018
 
 
 @dataclass(frozen=True)
@@ -146,11 +149,20 @@ class MaskTestModel:
         self.clear_status()
         self.records_given = 0
         self.records_failed = 0
+        self.allow = 0
         self._clear_record()
 
     def set_span(self, column, word):
         self.spans[column] = word
 
+    def write_allow(self, word):
+        self.allow = word & ALLOW_MASK
+
+    @property
+    def allowance(self):
+        field_mask = (1 << ALLOW_FIELD_BITS) - 1
+        return tuple((self.allow >> (ALLOW_FIELD_BITS * region)) & field_mask for region in range(3))
+
     def clear_counters(self):
         self.counts = [[0, 0, 0] for _ in range(COLUMNS)]
         self.unsure_counts = [[0, 0, 0] for _ in range(COLUMNS)]
@@ -237,6 +249,7 @@ class MaskTestModel:
         self.clear_status()
         self.records_given = 0
         self.records_failed = 0
+        self.allow = 0
 
     def start(self, aligned=False):
         if aligned and self.drop_cause == "reset":
@@ -303,7 +316,8 @@ class MaskTestModel:
         above = sum(column.above for column in self.record_columns)
         center = sum(column.center for column in self.record_columns)
         below = sum(column.below for column in self.record_columns)
-        passed = not self.record_error and above == 0 and center == 0 and below == 0
+        within = all(total <= allowed for total, allowed in zip((above, center, below), self.allowance))
+        passed = not self.record_error and within
         result = RecordResult(self.record_error, passed, above, center, below, self.record_columns)
         self.results.append(result)
 
diff --git a/model/test_mte_model.py b/model/test_mte_model.py
index 1254739..72ae152 100644
--- a/model/test_mte_model.py
+++ b/model/test_mte_model.py
@@ -3,8 +3,10 @@
 import random
 
 from mte_model import (
+    ALLOW_MASK,
     COLUMNS,
     COUNT_MAX,
+    ENGINE_ID,
     MaskTestModel,
     Span,
     column_violations,
@@ -14,6 +16,7 @@ from mte_model import (
 )
 
 LOW = 1000
+SPREAD_TOTALS = (2, 8, 4)
 
 
 def flat(value, changes=None):
@@ -46,6 +49,33 @@ def one_beat_record(model, samples):
     return model.beat(samples, column_last=True, record_last=True)
 
 
+def allow_word(above, center, below):
+    return above | (center << 20) | (below << 40)
+
+
+def spread_model():
+    return model_with(span_word(above=2000, center=(600, 700), below=500))
+
+
+def spread_record(model):
+    # Peak once, dip twice into the center and twice below it
+    result = one_beat_record(model, flat(LOW, {2: 2000, 6: 650, 8: 650, 12: 400, 14: 400}))
+    assert (result.above, result.center, result.below) == SPREAD_TOTALS
+    return result
+
+
+def judged(fields):
+    model = spread_model()
+    model.write_allow(allow_word(*fields))
+    return spread_record(model).passed
+
+
+def open_but(region, value):
+    fields = [COUNT_MAX] * 3
+    fields[region] = value
+    return fields
+
+
 def test_beat_packing():
     samples = [index * 257 for index in range(16)]
     assert unpack_samples(pack_samples(samples)) == samples
@@ -392,3 +422,157 @@ def test_inverted_center_can_queue_a_clear_column():
     samples = flat(2000, {3: 2500, 10: 1500})
     assert column_violations(span, samples, None, None) == (0, 0, 0)
     assert envelope_hits(span, samples, None, None)
+
+
+def test_allow_fields():
+    model = MaskTestModel()
+    assert model.allow == 0
+    model.write_allow(allow_word(1, 2, 3))
+    assert model.allowance == (1, 2, 3)
+    assert model.allow == 1 | (2 << 20) | (3 << 40)
+
+    model.write_allow((1 << 64) - 1)
+    assert model.allow == ALLOW_MASK == (1 << 60) - 1
+    assert model.allowance == (COUNT_MAX,) * 3
+
+
+def test_allowance_at_zero():
+    for region in range(3):
+        assert not judged(open_but(region, 0))
+    assert not judged((0, 0, 0))
+
+
+def test_allowance_at_the_total():
+    for region in range(3):
+        assert judged(open_but(region, SPREAD_TOTALS[region]))
+    assert judged(SPREAD_TOTALS)
+
+
+def test_allowance_one_below_the_total():
+    for region in range(3):
+        assert not judged(open_but(region, SPREAD_TOTALS[region] - 1))
+        fields = list(SPREAD_TOTALS)
+        fields[region] -= 1
+        assert not judged(fields)
+
+
+def test_allowance_at_the_field_maximum():
+    for region in range(3):
+        fields = list(SPREAD_TOTALS)
+        fields[region] = COUNT_MAX
+        assert judged(fields)
+    assert judged((COUNT_MAX,) * 3)
+
+
+def test_allowance_never_passes_an_error():
+    model = spread_model()
+    model.write_allow(ALLOW_MASK)
+    for _ in range(16):
+        model.beat(flat(LOW))
+    result = model.beat(flat(LOW), column_last=True, record_last=True)
+    assert result.error
+    assert not result.passed
+
+    model.beat(flat(LOW))
+    result = model.abort()
+    assert (result.error, result.passed) == (True, False)
+    assert model.records_failed == 2
+
+
+def test_failed_records_follow_the_allowance():
+    model = spread_model()
+    model.write_allow(allow_word(*SPREAD_TOTALS))
+    spread_record(model)
+    spread_record(model)
+    model.write_allow(allow_word(2, 7, 4))
+    spread_record(model)
+    assert (model.records_given, model.records_failed) == (3, 1)
+
+
+def test_allowance_applies_at_the_record_end():
+    model = model_with(span_word(above=2000), span_word(above=2000))
+    model.beat(flat(LOW, {5: 2000}), column_last=True)
+    model.write_allow(allow_word(2, 0, 0))
+    result = model.beat(flat(LOW), column_last=True, record_last=True)
+    assert result.above == 2
+    assert result.passed
+
+    model.beat(flat(LOW, {5: 2000}), column_last=True)
+    model.write_allow(0)
+    result = model.beat(flat(LOW), column_last=True, record_last=True)
+    assert not result.passed
+
+
+def test_zero_allowance_keeps_the_old_rule():
+    generator = random.Random(5)
+    spans = []
+    for _ in range(8):
+        if generator.random() < 0.2:
+            spans.append(generator.getrandbits(64))
+            continue
+        center_low = generator.randint(1900, 2000)
+        spans.append(Span(
+            above=generator.randint(2600, 3000),
+            center_low=center_low,
+            center_high=center_low + generator.randint(50, 200),
+            below=generator.randint(700, 999),
+            above_enabled=generator.random() < 0.8,
+            center_enabled=generator.random() < 0.8,
+            below_enabled=generator.random() < 0.8,
+        ).word())
+    model = model_with(*spans)
+
+    for _ in range(600):
+        # Offer a record of up to eight columns
+        length = generator.randint(1, 8)
+        for number in range(length):
+            beats = 17 if generator.random() < 0.03 else generator.choice([1, 1, 2, 4, 16])
+            for index in range(beats):
+                samples = [generator.randint(1000, 1700) for _ in range(16)]
+                if generator.random() < 0.1:
+                    samples[generator.randrange(16)] = generator.randrange(4096)
+                final = index == beats - 1
+                model.beat(samples, column_last=final, record_last=final and number == length - 1)
+
+            # Abort some records midway
+            if number < length - 1 and generator.random() < 0.02:
+                model.abort()
+                model.beat(flat(LOW), column_last=True, record_last=True)
+                break
+
+    # Check every result against the old rule
+    kinds = set()
+    for result in model.results:
+        totals = (result.above, result.center, result.below)
+        assert result.passed == (not result.error and totals == (0, 0, 0))
+        kinds.add((result.error, result.passed, sum(total > 0 for total in totals)))
+    assert model.records_failed == sum(not result.passed for result in model.results)
+
+    # Cover clean, cut and single-region records
+    assert (False, True, 0) in kinds
+    assert (True, False, 0) in kinds
+    assert (False, False, 1) in kinds
+    assert (False, False, 3) in kinds or (False, False, 2) in kinds
+
+
+def test_reset_clears_the_allowance():
+    model = spread_model()
+    model.write_allow(ALLOW_MASK)
+    assert spread_record(model).passed
+    model.beat(flat(LOW))
+    model.reset()
+    assert model.allow == 0
+    assert model.allowance == (0, 0, 0)
+
+    model.start(aligned=True)
+    assert not spread_record(model).passed
+    assert (model.records_given, model.records_failed) == (1, 1)
+
+
+def test_engine_id():
+    assert ENGINE_ID == 0x4D54_4500_0002_0018
+    assert ENGINE_ID >> 40 == int.from_bytes(b"MTE", "big")
+    version = (ENGINE_ID >> 16) & 0xFF
+    queue_depth = ENGINE_ID & 0xFF
+    assert (version, queue_depth) == (2, 24)
+    assert (ENGINE_ID >> 8) & 0xFF == 0
