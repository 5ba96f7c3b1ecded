--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -96,8 +96,8 @@
     matched: int = 0
     segment: int = 0
 
-    LAYOUT = Layout(("roi", 0, 8), ("pt", 8, 4), ("charge", 12, 1),
-                    ("sector", 13, 1), ("matched", 14, 1), ("segment", 15, 4))
+    LAYOUT = Layout(("segment", 0, 4), ("matched", 4, 1), ("sector", 5, 1),
+                    ("charge", 6, 1), ("roi", 7, 8), ("pt", 15, 4))
 
 
 @dataclass(frozen=True)
--- a/model/test_slc_model.py
+++ b/model/test_slc_model.py
@@ -97,7 +97,7 @@
 
 def test_out_candidate_and_pt_word():
     slot = OutCandidate(roi=0x12, pt=9, charge=1, sector=1, matched=1, segment=13)
-    assert slot.pack() == 0x12 | 9 << 8 | 1 << 12 | 1 << 13 | 1 << 14 | 13 << 15
+    assert slot.pack() == 13 | 1 << 4 | 1 << 5 | 1 << 6 | 0x12 << 7 | 9 << 15
     assert PtWord.unpack(0x76543210).codes == (0, 1, 2, 3, 4, 5, 6, 7)
     assert PtWord((0xF,) + (0,) * 7).pack() == 0xF
 
