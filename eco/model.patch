# ----------------------------------------------------------------------------
# model.patch : saturated report count in the reference model
# ----------------------------------------------------------------------------
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -16,6 +16,7 @@
 REARM_DRAIN = 20
 LANE_LINK_OFFSET = 5
 TOP_LINK_OFFSET = 8
+SATURATED_MAX = 0xFFFF
 
 
 # ============================================================================
@@ -115,6 +116,14 @@
     return gain_word(saturate14(field_i + value_i), saturate14(field_q + value_q))
 
 
+def report_saturates(field, report):
+    if (report >> 42) & 1:
+        return False
+    field_i, field_q = gain_parts(field)
+    value_i, value_q = gain_parts(report & 0xFFFFFFF)
+    return any(total != saturate14(total) for total in (field_i + value_i, field_q + value_q))
+
+
 def report_apply_entry(entry, report):
     shift = 28 * ((report >> 34) & 0x3)
     field = (entry >> shift) & 0xFFFFFFF
@@ -122,6 +131,26 @@
     return entry | (report_apply(field, report) << shift)
 
 
+class SaturatedCount:
+
+    def __init__(self):
+        self.value = 0
+
+    def reset(self):
+        self.value = 0
+
+    def count(self, event):
+        if event:
+            self.value = min(SATURATED_MAX, self.value + 1)
+
+    # A read or write clears the count, and an event of the same cycle
+    # starts it again from one.
+    def access(self, event=False):
+        value = self.value
+        self.value = int(event)
+        return value
+
+
 def store_bank(entry):
     return entry % 16
 
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -369,5 +369,90 @@
         self.assertEqual((dm.store_bank(63), dm.store_row(63, 63)), (15, 255))
 
 
+# ============================================================================
+# Saturated report count
+# ============================================================================
+
+def add_report(value_i, value_q):
+    return dm.gain_word(value_i, value_q)
+
+
+def write_report(value_i, value_q):
+    return (1 << 42) | dm.gain_word(value_i, value_q)
+
+
+class SaturatedReports(unittest.TestCase):
+
+    # field, report, clamped
+    CASES = [
+        ((8000, 0), add_report(500, 0), True),
+        ((-8000, 100), add_report(-500, 100), True),
+        ((0, 8191), add_report(0, 1), True),
+        ((-1, -8192), add_report(1, -1), True),
+        ((8191, 8191), add_report(1, 1), True),
+        ((-8192, -8192), add_report(-8192, -8192), True),
+        ((8191, -8192), add_report(8191, -8192), True),
+        ((-8192, 8191), add_report(-1, 1), True),
+        ((8000, -8000), add_report(191, -192), False),
+        ((1, -1), add_report(8190, -8191), False),
+        ((-1, 0), add_report(-8191, 8191), False),
+        ((8191, -8192), add_report(0, 0), False),
+        ((8191, -8192), add_report(-8192, 8191), False),
+        ((100, 200), add_report(-50, 25), False),
+        ((8191, 8191), write_report(8191, 8191), False),
+        ((-8192, -8192), write_report(-8192, -8192), False),
+        ((8191, -8192), write_report(-8192, 8191), False),
+    ]
+
+    def test_each_part_and_bound(self):
+        for (field_i, field_q), report, clamped in self.CASES:
+            field = dm.gain_word(field_i, field_q)
+            self.assertEqual(dm.report_saturates(field, report), clamped, (field_i, field_q))
+
+    def test_count_of_the_cases(self):
+        count = dm.SaturatedCount()
+        for (field_i, field_q), report, clamped in self.CASES:
+            count.count(dm.report_saturates(dm.gain_word(field_i, field_q), report))
+        self.assertEqual(count.access(), 8)
+        self.assertEqual(count.access(), 0)
+
+    def test_both_parts_count_once(self):
+        count = dm.SaturatedCount()
+        field = dm.gain_word(8191, -8192)
+        for _ in range(3):
+            report = add_report(1, -1)
+            count.count(dm.report_saturates(field, report))
+            field = dm.report_apply(field, report)
+        self.assertEqual(dm.gain_parts(field), (8191, -8192))
+        self.assertEqual(count.value, 3)
+
+    def test_holds_at_all_ones(self):
+        count = dm.SaturatedCount()
+        for _ in range(dm.SATURATED_MAX - 1):
+            count.count(True)
+        self.assertEqual(count.value, 0xFFFE)
+        count.count(True)
+        count.count(True)
+        count.count(False)
+        self.assertEqual(count.value, 0xFFFF)
+        self.assertEqual(count.access(True), 0xFFFF)
+        self.assertEqual(count.value, 1)
+
+    def test_access_keeps_event_of_its_cycle(self):
+        count = dm.SaturatedCount()
+        for event in (True, False, True, True):
+            count.count(event)
+        self.assertEqual(count.access(True), 3)
+        count.count(True)
+        self.assertEqual(count.access(), 2)
+        self.assertEqual(count.access(), 0)
+
+    def test_reset(self):
+        count = dm.SaturatedCount()
+        count.count(True)
+        count.reset()
+        self.assertEqual(count.access(), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
