--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,10 +21,10 @@
 FIRST_BCID = 150
 OUT_DIR    = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
-# Sector A requires coincidence and sector B does not, so both settings of
-# COIN_REQ are checked in one stream. ORBIT_LEN is short so that the number
-# wraps several times.
-CONFIG = model.Config(sector_mask=0x0, coin_req=0x1, sw_lead=0, orbit_len=200,
+# Sector A requires coincidence and vetoes quality 1 and sector B does
+# neither, so both settings of each COIN_REQ field are checked in one stream.
+# ORBIT_LEN is short so that the number wraps several times.
+CONFIG = model.Config(sector_mask=0x0, coin_req=0x1, q1_veto=0x1, sw_lead=0, orbit_len=200,
                       pt_thr1=3, pt_thr2=7, pt_thr3=12)
 
 # Alignment events by crossing, with the number sent where it is fixed
@@ -308,6 +308,7 @@
 
             candidate = result.candidate
             window = WindowWord.unpack(tables.window[result.sector][model.window_entry(candidate)])
+            q1_veto = bool((CONFIG.q1_veto >> result.sector) & 1)
             window_entries[result.sector].add(model.window_entry(candidate))
             pt_entries[result.sector].add(model.pt_index(candidate) >> 3)
             figures[f"match level {result.level}"] += 1
@@ -318,19 +319,37 @@
             for s, segment in enumerate(segments):
                 if s in reach:
                     figures["wrap-sensitive pairs"] += wrap_sensitive(segment, window)
-                elif any(model.passes(segment, window, t) for t in range(result.level + 1, 4)):
+                elif any(model.passes(segment, window, t, q1_veto) for t in range(result.level + 1, 4)):
                     figures["passing segments out of reach"] += 1
 
             if result.level:
-                top = [s for s in reach if model.passes(segments[s], window, result.level)
+                top = [s for s in reach if model.passes(segments[s], window, result.level, q1_veto)
                        and segments[s].quality == segments[result.best].quality]
                 figures["quality ties"] += len(top) > 1
                 lower = [s for s in reach if s != result.best
-                         and model.passes(segments[s], window, max(1, result.level - 1))
-                         and not model.passes(segments[s], window, result.level)
+                         and model.passes(segments[s], window, max(1, result.level - 1), q1_veto)
+                         and not model.passes(segments[s], window, result.level, q1_veto)
                          and segments[s].quality > segments[result.best].quality]
                 figures["better quality at a lower level"] += bool(lower)
 
+            # Quality-1 veto
+            if q1_veto:
+                figures["vetoed quality-1 segments in a window"] += sum(
+                    segments[s].quality == 1 and any(model.passes(segments[s], window, t) for t in (1, 2, 3))
+                    for s in reach)
+                figures["match changed by the veto"] += (
+                    model.match(window, segments, result.sector) != (result.level, result.best))
+
+                # Best segments that a veto clearing quality bit 0 would change
+                if result.level:
+                    passing = [s for s in reach if model.passes(segments[s], window, result.level, True)]
+                    cleared = max(passing, key=lambda s: (segments[s].quality & 6, -s))
+                    figures["best decided by quality bit 0 under the veto"] += cleared != result.best
+            elif result.matched and segments[result.segment].quality == 1:
+                figures["quality-1 best segments without veto"] += 1
+                overlap = model.segment_range(1 - result.sector)
+                figures["quality-1 overlap segments best without veto"] += result.segment in overlap
+
         ranked = [r for r in output.results if r.pt]
         for a in ranked:
             for b in ranked:
@@ -354,6 +373,8 @@
         "wrap-sensitive pairs": 1, "passing segments out of reach": 1,
         "quality ties": 1, "better quality at a lower level": 1,
         "pt ties decided by matched": 1, "pt ties decided by index": 1,
+        "match changed by the veto": 1, "best decided by quality bit 0 under the veto": 1,
+        "quality-1 overlap segments best without veto": 1,
         "overlap segments best for both sectors": 2 * model.MATCH_SEGMENTS - 16,
     }
     for name, least in needs.items():
--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -209,6 +209,7 @@
 class Config:
     sector_mask: int = 0x3
     coin_req:    int = 0x3
+    q1_veto:     int = 0x0
     sw_lead:     int = 0
     orbit_len:   int = 3564
     pt_thr1:     int = 4
@@ -219,9 +220,20 @@
     def thresholds(self) -> tuple[int, int, int]:
         return (self.pt_thr1, self.pt_thr2, self.pt_thr3)
 
+    # COIN_REQ holds Q1_VETO in bits 3:2
     def registers(self) -> list[int]:
-        return [self.sector_mask, self.coin_req, self.sw_lead, self.orbit_len,
-                self.pt_thr1, self.pt_thr2, self.pt_thr3]
+        return [self.sector_mask, self.coin_req | self.q1_veto << 2, self.sw_lead,
+                self.orbit_len, self.pt_thr1, self.pt_thr2, self.pt_thr3]
+
+
+# History entries are (first cycle in which the registers hold the value,
+# value), in rising order. A crossing takes every field from the entry that
+# holds in its cycle 0, so a write never splits one crossing's fields.
+def config_in_cycle(history: list[tuple[int, Config]], cycle: int) -> Config:
+    held = [config for start, config in history if start <= cycle]
+    if not held:
+        raise ValueError(f"no configuration holds in cycle {cycle}")
+    return held[-1]
 
 
 @dataclass
@@ -265,8 +277,9 @@
 # ============================================================================
 # Window test and match level
 # ============================================================================
-def passes(segment: Segment, window: WindowWord, threshold: int) -> bool:
-    if segment.quality == 0:
+def passes(segment: Segment, window: WindowWord, threshold: int,
+           q1_veto: bool = False) -> bool:
+    if segment.quality == 0 or (q1_veto and segment.quality == 1):
         return False
     eta_hw, phi_hw, angle_hw = window.half_widths(threshold)
     return (abs(segment.eta - window.eta_c) <= eta_hw
@@ -275,10 +288,10 @@
 
 
 def match(window: WindowWord, segments: list[Segment], sector: int,
-          match_segments: int = MATCH_SEGMENTS) -> tuple[int, int]:
+          match_segments: int = MATCH_SEGMENTS, q1_veto: bool = False) -> tuple[int, int]:
     for threshold in (3, 2, 1):
         passing = [i for i in segment_range(sector, match_segments)
-                   if passes(segments[i], window, threshold)]
+                   if passes(segments[i], window, threshold, q1_veto)]
         if passing:
             best = max(passing, key=lambda i: (segments[i].quality, -i))
             return threshold, best
@@ -352,7 +365,8 @@
     level = best = code = reach = 0
     if not blocked:
         window = WindowWord.unpack(tables.window[sector][window_entry(candidate)])
-        level, best = match(window, segments, sector, match_segments)
+        q1_veto = bool((config.q1_veto >> sector) & 1)
+        level, best = match(window, segments, sector, match_segments, q1_veto)
         code = pt_code(tables, sector, candidate)
         reach = reached(code, config.thresholds)
 
--- a/model/test_slc_model.py
+++ b/model/test_slc_model.py
@@ -350,6 +350,114 @@
 
 
 # ============================================================================
+# Quality-1 veto
+# ============================================================================
+Q1 = replace(CENTRE, quality=1)
+
+
+# Candidate 0 of sector A and candidate 4 of sector B against one window
+def veto_case(config, segments, codes=(9, 10)):
+    word = window()
+    a = Candidate(roi=1, valid=1)
+    b = Candidate(roi=2, valid=1)
+    tables = tables_with(entries=[(0, 1, 0, word), (1, 2, 0, word)],
+                         codes=[(0, a, codes[0]), (1, b, codes[1])])
+    output, _ = run(config, tables, [a, Candidate(), Candidate(), Candidate(), b], segments)
+    return output.results[0], output.results[4]
+
+
+@pytest.mark.parametrize("quality, q1_veto, result", [
+    (0, False, False), (0, True, False), (1, False, True), (1, True, False),
+    (2, True, True), (3, True, True), (7, True, True),
+])
+def test_veto_window_test(quality, q1_veto, result):
+    segment = replace(CENTRE, quality=quality)
+    assert all(model.passes(segment, window(), t, q1_veto) is result for t in (1, 2, 3))
+
+
+def test_coin_req_word_carries_veto():
+    assert Config(coin_req=0x1, q1_veto=0x2).registers()[1] == 0x9
+    assert Config(coin_req=0x3, q1_veto=0x3).registers()[1] == 0xF
+    assert Config().registers()[1] == 0x3
+
+
+def test_veto_sector_a():
+    # Overlap segment 7, seen by both sectors
+    result_a, result_b = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=0x1), at(7, Q1))
+    assert (result_a.level, result_a.matched, result_a.pt) == (0, 0, 9)
+    assert (result_b.level, result_b.matched, result_b.segment) == (3, 1, 7)
+
+    # A quality-1 segment at threshold 3 gives way to a quality-2 one at threshold 1
+    segments = at(2, Q1)
+    segments[4] = Segment(eta=66, phi=32, angle=0, quality=2)
+    result_a, _ = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=0x1), segments)
+    assert (result_a.level, result_a.segment) == (1, 4)
+    result_a, _ = veto_case(Config(sector_mask=0, coin_req=0), segments)
+    assert (result_a.level, result_a.segment) == (3, 2)
+
+
+def test_veto_sector_b():
+    result_a, result_b = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=0x2), at(7, Q1))
+    assert (result_a.level, result_a.matched, result_a.segment) == (3, 1, 7)
+    assert (result_b.level, result_b.matched, result_b.pt) == (0, 0, 10)
+
+    result_a, result_b = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=0x2), at(13, Q1))
+    assert (result_a.level, result_b.level) == (0, 0)
+    result_a, result_b = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=0x1), at(13, Q1))
+    assert (result_a.level, result_b.level, result_b.segment) == (0, 3, 13)
+
+
+@pytest.mark.parametrize("quality", range(1, 8))
+def test_veto_both_sectors(quality):
+    config = Config(sector_mask=0, coin_req=0x3, q1_veto=0x3, pt_thr1=4, pt_thr2=8, pt_thr3=12)
+    result_a, result_b = veto_case(config, at(7, replace(CENTRE, quality=quality)), codes=(13, 14))
+    if quality == 1:
+        assert [(r.level, r.pt, r.matched, r.row) for r in (result_a, result_b)] == [(0, 0, 0, 2)] * 2
+    else:
+        assert [(r.level, r.pt, r.matched, r.segment) for r in (result_a, result_b)] == [
+            (3, 13, 1, 7), (3, 14, 1, 7)]
+
+
+def test_veto_keeps_raw_quality_for_best():
+    # Segments 3 (quality 2) and 8 (quality 3) both pass. A quality with bit
+    # 0 cleared would read 2 for both and give segment 3.
+    segments = at(3, replace(CENTRE, quality=2))
+    segments[8] = replace(CENTRE, quality=3)
+    for q1_veto in range(4):
+        result_a, result_b = veto_case(Config(sector_mask=0, coin_req=0, q1_veto=q1_veto), segments)
+        assert (result_a.level, result_a.segment) == (3, 8)
+        assert (result_b.level, result_b.segment) == (3, 8)
+
+
+def test_veto_write_during_traffic():
+    # COIN_REQ goes from 0x0 to 0xF in cycle 7 while a crossing starts every
+    # third cycle. Each crossing shows both fields old or both new, never
+    # the old coincidence with the new veto (pt 13, unmatched).
+    history = [(0, Config(sector_mask=0, coin_req=0x0)),
+               (7, Config(sector_mask=0, coin_req=0x3, q1_veto=0x3))]
+    word = window()
+    a = Candidate(roi=1, valid=1)
+    tables = tables_with(entries=[(0, 1, 0, word)], codes=[(0, a, 13)])
+    state = AlignState()
+    seen = []
+    for n, cycle in enumerate(range(0, 15, 3)):
+        config = model.config_in_cycle(history, cycle)
+        segments = model.pack_sw_frame(at(7, Q1))
+        output, state = model.crossing(config, tables, 100 + n, model.pack_bw_frame([a] + [Candidate()] * 7),
+                                       100 + n, segments, True, state)
+        assert output.cause == 0
+        result = output.results[0]
+        seen.append((result.pt, result.matched))
+    assert seen == [(13, 1)] * 3 + [(0, 0)] * 2
+
+    # A write that lands in a crossing's cycle 0 holds for that crossing
+    assert model.config_in_cycle(history, 7).q1_veto == 0x3
+    assert model.config_in_cycle(history, 6).q1_veto == 0x0
+    with pytest.raises(ValueError):
+        model.config_in_cycle(history[1:], 6)
+
+
+# ============================================================================
 # Ranking
 # ============================================================================
 # Candidate i has code codes[i] (None when not valid) and matches when in matched
