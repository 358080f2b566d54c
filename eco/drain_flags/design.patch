diff --git a/design.json b/design.json
index 19245c5..36a973e 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,9 @@
       "+test=core_reset +seed=1",
       "+test=apb_reset +seed=1",
       "+test=single_row +seed=1",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=empty_flag +seed=1",
+      "+test=capped_flag +seed=1"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/design_1200.json b/design_1200.json
index ecaef81..a850445 100644
--- a/design_1200.json
+++ b/design_1200.json
@@ -60,7 +60,9 @@
       "+test=core_reset +seed=1 +period_ns=0.833",
       "+test=apb_reset +seed=1 +period_ns=0.833",
       "+test=single_row +seed=1 +period_ns=0.833",
-      "+test=random +seed=1 +period_ns=0.833"
+      "+test=random +seed=1 +period_ns=0.833",
+      "+test=empty_flag +seed=1 +period_ns=0.833",
+      "+test=capped_flag +seed=1 +period_ns=0.833"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/falakro_model.py b/model/falakro_model.py
index 53539b2..f17e5c9 100644
--- a/model/falakro_model.py
+++ b/model/falakro_model.py
@@ -14,6 +14,10 @@ SUM_BITS = 48
 COUNT_BITS = 16
 MEASURE_BITS = 32
 
+# Drain beat flags
+EMPTY_BIT = 10
+CAPPED_BIT = 11
+
 # Register addresses
 COMMAND = 0x000
 STATUS = 0x004
@@ -25,8 +29,8 @@ ERRORS = 0x018
 DROPPED = 0x01C
 REVISION = 0x024
 
-# Release 1.3, major number in bits 15:8 and minor in bits 7:0
-REVISION_VALUE = 0x0103
+# Release 1.4, major number in bits 15:8 and minor in bits 7:0
+REVISION_VALUE = 0x0104
 
 START = 1
 CLOSE = 2
@@ -90,9 +94,12 @@ def unpack_beat(data):
     return [(data >> (ROW_BITS * r)) & mask for r in range(BEAT_ROWS)]
 
 
-def pack_drain(index, count, total):
+def pack_drain(index, count, total, capped=False):
+    count = to_unsigned(count, COUNT_BITS)
     data = index & 0x3FF
-    data |= to_unsigned(count, COUNT_BITS) << 16
+    data |= int(count == 0) << EMPTY_BIT
+    data |= int(bool(capped)) << CAPPED_BIT
+    data |= count << 16
     data |= to_unsigned(to_signed(total, SUM_BITS), 64) << 32
     return data
 
@@ -104,6 +111,13 @@ def unpack_drain(data):
     return index, count, total
 
 
+def drain_flags(data):
+    """Return EMPTY, CAPPED and bits 15:12 of a drain beat."""
+    empty = bool((data >> EMPTY_BIT) & 1)
+    capped = bool((data >> CAPPED_BIT) & 1)
+    return empty, capped, (data >> 12) & 0xF
+
+
 def group_index(codes, radixes):
     c0, c1, c2 = codes
     r0, r1, _ = radixes
@@ -287,7 +301,7 @@ class Slice:
             raise RuntimeError(f"no drain in state {STATE_NAMES[self.state]}")
 
         index = self.drain_index
-        data = pack_drain(index, self.counts[index], self.sums[index])
+        data = pack_drain(index, self.counts[index], self.sums[index], self.capped)
         last = index == GROUPS - 1
         self.sums[index] = 0
         self.counts[index] = 0
diff --git a/model/replay.py b/model/replay.py
index d46d935..f65c1c7 100644
--- a/model/replay.py
+++ b/model/replay.py
@@ -29,6 +29,7 @@ from falakro_model import (
     STATE_NAMES,
     STATUS,
     Slice,
+    drain_flags,
     unpack_drain,
 )
 
@@ -70,6 +71,13 @@ LINE_FORMATS = {
 }
 
 
+def drain_text(data, last):
+    index, count, total = unpack_drain(data)
+    empty, capped, reserved = drain_flags(data)
+    return (f"group {index} count {count} sum {total} EMPTY {int(empty)} CAPPED {int(capped)} "
+            f"bits 15:12 {reserved:#x} tlast {int(last)}")
+
+
 class TraceError(Exception):
     pass
 
@@ -164,8 +172,8 @@ class Replay:
         self.pending = None
         self.cycles = []
         self.snapshots = []
-        self.counts = {"row beats": 0, "drain beats": 0, "counter reads": 0, "exact counter reads": 0,
-                       "other reads": 0, "writes": 0, "beats lost to reset": 0}
+        self.counts = {"row beats": 0, "drain beats": 0, "EMPTY beats": 0, "CAPPED beats": 0, "counter reads": 0,
+                       "exact counter reads": 0, "other reads": 0, "writes": 0, "beats lost to reset": 0}
 
     def copy(self):
         other = Replay.__new__(Replay)
@@ -313,12 +321,12 @@ class Replay:
             raise Mismatch(f"drain beat taken in state {STATE_NAMES[model.state]}")
         expected, expected_last = model.drain_beat()
         if (data, last) != (expected, expected_last):
-            index, count, total = unpack_drain(data)
-            model_index, model_count, model_total = unpack_drain(expected)
-            raise Mismatch(f"drain beat gave group {index} count {count} sum {total} tlast {int(last)}, "
-                           f"the model group {model_index} count {model_count} sum {model_total} "
-                           f"tlast {int(expected_last)}")
+            raise Mismatch(f"drain beat gave {drain_text(data, last)}, "
+                           f"the model {drain_text(expected, expected_last)}")
+        empty, capped, _ = drain_flags(data)
         self.counts["drain beats"] += 1
+        self.counts["EMPTY beats"] += int(empty)
+        self.counts["CAPPED beats"] += int(capped)
         self.snapshot(event.cycle)
         return [self]
 
@@ -495,7 +503,8 @@ def main(argv=None):
         except (OSError, TraceError) as error:
             counts, problem = None, str(error)
         if counts:
-            print(f"{path}: {counts['row beats']} row beats, {counts['drain beats']} drain beats, "
+            print(f"{path}: {counts['row beats']} row beats, {counts['drain beats']} drain beats "
+                  f"({counts['EMPTY beats']} EMPTY, {counts['CAPPED beats']} CAPPED), "
                   f"{counts['counter reads']} counter reads ({counts['exact counter reads']} exact), "
                   f"{counts['other reads']} other reads, {counts['writes']} writes, "
                   f"{counts['beats lost to reset']} beats lost to resets")
diff --git a/model/test_model.py b/model/test_model.py
index 296df45..69529f4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,6 +18,7 @@ from falakro_model import (
     DROPPED,
     ERRORS,
     FLUSH,
+    COUNT_BITS,
     GROUPS,
     IDLE,
     OPEN,
@@ -32,6 +33,7 @@ from falakro_model import (
     UPDATE,
     Slice,
     bank_of,
+    drain_flags,
     group_index,
     group_index_expanded,
     pack_beat,
@@ -115,9 +117,19 @@ def test_row_and_drain_packing():
     assert pack_beat([0] * 7 + [1 << 80]) == 1 << 647
 
     assert pack_drain(5, 2, -3) == 0xFFFF_FFFF_FFFF_FFFD_0002_0005
-    assert pack_drain(1023, 0, 0) == 0x3FF
+    assert pack_drain(1023, 0, 0) == 0x7FF
     assert unpack_drain(0xFFFF_FFFF_FFFF_FFFD_0002_0005) == (5, 2, -3)
 
+    # EMPTY in bit 10 and CAPPED in bit 11, with the fields left as they were
+    assert pack_drain(1023, 0, 0, capped=True) == 0xFFF
+    assert pack_drain(7, 1, 0, capped=True) == 0x0001_0807
+    assert pack_drain(300, 0x8000, -1, capped=False) == 0xFFFF_FFFF_FFFF_FFFF_8000_012C
+    assert unpack_drain(0xFFF) == (1023, 0, 0)
+    assert drain_flags(0xFFF) == (True, True, 0)
+    assert drain_flags(0x0001_0807) == (False, True, 0)
+    assert drain_flags(0x8000_012C) == (False, False, 0)
+    assert drain_flags(0xF000) == (False, False, 0xF)
+
 
 # Register access and refusals
 def test_reset_values_and_clear():
@@ -192,18 +204,18 @@ def register_values(model):
 
 
 def check_revision(model, label):
-    assert read(model, REVISION) == 0x0103, label
-    assert read(model, REVISION | 0x3) == 0x0103, label
+    assert read(model, REVISION) == 0x0104, label
+    assert read(model, REVISION | 0x3) == 0x0104, label
     before = register_values(model)
-    for data in (0, 1, 2, 0x0104, 0xFFFFFFFF):
+    for data in (0, 1, 2, 0x0103, 0x0104, 0xFFFFFFFF):
         assert model.apb_write(REVISION, data), f"{label}: REVISION write of {data:#x} taken"
     assert register_values(model) == before, label
-    assert read(model, REVISION) == 0x0103, label
-    print(f"  {label}: REVISION reads 0x0103, writes refused")
+    assert read(model, REVISION) == 0x0104, label
+    print(f"  {label}: REVISION reads 0x0104, writes refused")
 
 
 def test_revision_in_every_state():
-    assert REVISION_VALUE == 0x0103
+    assert REVISION_VALUE == 0x0104
     model = Slice()
     check_revision(model, "CLEAR")
     model.finish_clear()
@@ -224,14 +236,14 @@ def test_revision_in_every_state():
     # The neighbours of REVISION stay unmapped
     for address in (0x020, 0x028, 0x800, 0xFFC):
         assert model.apb_read(address) == (0, True)
-        assert model.apb_write(address, 0x0103)
+        assert model.apb_write(address, 0x0104)
 
     # No access is taken in reset
     model.assert_reset()
     assert model.apb_read(REVISION) == (None, True)
     assert model.apb_write(REVISION, 0)
     model.release_reset()
-    assert read(model, REVISION) == 0x0103
+    assert read(model, REVISION) == 0x0104
 
 
 def test_core_reset_mid_batch():
@@ -320,7 +332,7 @@ def test_cap_drain_beat_and_dropped_saturation():
 
     assert not model.apb_write(COMMAND, CLOSE)
     beats = model.drain_all()
-    assert beats[57] == (0xFFFF_FFFF_FFFD_0003_FFFF_0039, False)
+    assert beats[57] == (0xFFFF_FFFF_FFFD_0003_FFFF_0839, False)
 
 
 def test_sign_extension_of_negative_sums():
@@ -342,12 +354,133 @@ def test_drain_order_tlast_and_clear():
     assert [unpack_drain(data)[0] for data, _ in beats] == list(range(1024))
     assert [last for _, last in beats] == [False] * 1023 + [True]
     assert beats[1023][0] == 0x20_0008_03FF
-    assert all(data == index for index, (data, _) in enumerate(beats[:1023]))
+    assert all(data == index | 0x400 for index, (data, _) in enumerate(beats[:1023]))
 
     # The next batch starts from zero
     assert not model.apb_write(COMMAND, START)
     assert not model.apb_write(COMMAND, CLOSE)
-    assert all(data == index for index, (data, _) in enumerate(model.drain_all()))
+    assert all(data == index | 0x400 for index, (data, _) in enumerate(model.drain_all()))
+
+
+# Drain flags
+def doubling_batch(extra_selected):
+    """Give group k exactly 2**k rows for k from 0 to 15, 65,535 rows, and one more row if asked."""
+    model = open_batch((4, 4, 64))
+    rng = random.Random(11)
+    rows = []
+    for group in range(16):
+        rows += [pack_row(group % 4, (group // 4) % 4, group // 16, to_measure(rng))] * (1 << group)
+    rows.append(pack_row(0, 2, 62, 5, select=int(extra_selected)))
+    assert len(rows) == 65536
+    for first in range(0, len(rows), 8):
+        model.take_beat(rows[first:first + 8])
+    return model
+
+
+def check_flags(beats, capped):
+    for index, (data, last) in enumerate(beats):
+        empty, capped_flag, reserved = drain_flags(data)
+        _, count, _ = unpack_drain(data)
+        assert empty == (count == 0), (index, count)
+        assert capped_flag == capped, index
+        assert reserved == 0, index
+        assert last == (index == GROUPS - 1), index
+
+
+def test_empty_on_every_count_bit():
+    model = doubling_batch(extra_selected=False)
+    assert read(model, ROWS) == 65535
+    assert read(model, DROPPED) == 0
+    assert read(model, STATUS) == OPEN
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    check_flags(beats, capped=False)
+
+    counts = [unpack_drain(data)[1] for data, _ in beats]
+    assert counts[:16] == [1 << group for group in range(16)]
+    assert not any(counts[16:])
+    assert [drain_flags(data)[0] for data, _ in beats] == [False] * 16 + [True] * 1008
+
+    # A zero test that leaves out any one count bit misses on exactly one of these beats
+    for bit in range(COUNT_BITS):
+        missed = [index for index, count in enumerate(counts) if count and not count & ~(1 << bit) & 0xFFFF]
+        assert missed == [bit], (bit, missed)
+    print("  every count bit from 0 to 15 is the only bit set on one non-empty beat")
+
+
+def test_capped_on_every_beat_one_row_past_the_cap():
+    model = doubling_batch(extra_selected=True)
+    assert read(model, ROWS) == 65535
+    assert read(model, DROPPED) == 1
+    assert read(model, STATUS) == OPEN | 0x100
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    check_flags(beats, capped=True)
+    counts = [unpack_drain(data)[1] for data, _ in beats]
+    assert counts[:16] == [1 << group for group in range(16)]
+    assert not any(counts[16:])
+    assert beats[1023] == (0xFFF, True)
+    assert read(model, STATUS) == IDLE | 0x100
+
+    # START clears CAPPED, so the next drain shows it on no beat
+    assert not model.apb_write(COMMAND, START)
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    check_flags(beats, capped=False)
+    assert all(data == index | 0x400 for index, (data, _) in enumerate(beats))
+
+
+def test_all_groups_empty():
+    model = open_batch((16, 8, 8))
+    model.take_beat([pack_row(1, 1, 1, 9, select=0)] * 8)
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    assert len(beats) == GROUPS
+    check_flags(beats, capped=False)
+    assert all(drain_flags(data)[0] for data, _ in beats)
+    assert beats[1023] == (0x7FF, True)
+
+
+def test_last_beat_empty_below_1024_groups():
+    model = open_batch((10, 10, 10))
+    rows = [pack_row(group % 10, (group // 10) % 10, group // 100, group - 500) for group in range(1000)]
+    for first in range(0, 1000, 8):
+        model.take_beat(rows[first:first + 8])
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    check_flags(beats, capped=False)
+    empty = [index for index, (data, _) in enumerate(beats) if drain_flags(data)[0]]
+    assert empty == list(range(1000, 1024))
+    assert beats[1023] == (0x7FF, True)
+    assert beats[999][0] == pack_drain(999, 1, 499)
+
+
+def test_capped_clears_at_a_core_reset():
+    model = open_batch((4, 4, 4))
+    full = [pack_row(1, 2, 3, -3)] * 8
+    for _ in range(8193):
+        model.take_beat(full)
+    assert read(model, STATUS) == OPEN | 0x100
+    assert not model.apb_write(COMMAND, CLOSE)
+    model.finish_flush()
+    first = [model.drain_beat() for _ in range(500)]
+    assert all(drain_flags(data)[1] for data, _ in first)
+
+    # Reset in mid-drain, then a batch that stays below the cap
+    model.assert_reset()
+    model.release_reset()
+    assert read(model, STATUS) == CLEAR
+    model.finish_clear()
+    assert read(model, STATUS) == IDLE
+    for address, radix in zip((RADIX0, RADIX1, RADIX2), (10, 10, 10)):
+        assert not model.apb_write(address, radix)
+    assert not model.apb_write(COMMAND, START)
+    model.take_beat([pack_row(9, 9, 9, 1)] * 8)
+    assert not model.apb_write(COMMAND, CLOSE)
+    beats = model.drain_all()
+    check_flags(beats, capped=False)
+    assert beats[999][0] == pack_drain(999, 8, 8)
+    assert beats[1023] == (0x7FF, True)
 
 
 # Cycle model
diff --git a/model/test_replay.py b/model/test_replay.py
index 4b646c0..47bd7cc 100644
--- a/model/test_replay.py
+++ b/model/test_replay.py
@@ -189,6 +189,119 @@ def test_refusal_of_a_taken_write_is_caught():
     assert problem and "was refused, the model has it taken" in problem, problem
 
 
+# Drain flags
+def flip_drain_bit(lines, bit, choose):
+    """Flip one bit of drain_tdata on the first drain beat that choose() accepts."""
+    index = next(index for index, line in enumerate(lines) if " drain " in line and choose(int(line.split()[2], 16)))
+    fields = lines[index].split()
+    fields[2] = f"{int(fields[2], 16) ^ (1 << bit):024x}"
+    lines[index] = " ".join(fields)
+    return lines
+
+
+def count_of(data):
+    return (data >> 16) & 0xFFFF
+
+
+def test_altered_drain_flags_are_caught():
+    path = batch_trace().save("clean.trace")
+    counts, problem = replay_trace(path)
+    assert problem is None, problem
+    with open(path) as handle:
+        zero = sum(1 for line in handle if " drain " in line and count_of(int(line.split()[2], 16)) == 0)
+    assert counts["EMPTY beats"] == zero and 0 < zero < 1024, zero
+    assert counts["CAPPED beats"] == 0
+
+    cases = {
+        "empty_cleared.trace": (10, lambda data: count_of(data) == 0, "EMPTY 0"),
+        "empty_set.trace": (10, lambda data: count_of(data) != 0, "EMPTY 1"),
+        "capped_set.trace": (11, lambda data: True, "CAPPED 1"),
+        "reserved_set.trace": (12, lambda data: count_of(data) != 0, "bits 15:12 0x1"),
+        "last_reserved_set.trace": (15, lambda data: data & 0x3FF == 1023, "bits 15:12 0x8"),
+    }
+    for name, (bit, choose, text) in cases.items():
+        problem = replayed(edited(path, name, lambda lines: flip_drain_bit(lines, bit, choose)))
+        assert problem and "drain beat gave group" in problem and text in problem, (name, problem)
+        print(f"  {name}: {problem[:120]}")
+
+
+def capped_trace():
+    """Cap a batch, reset the core in its drain, and drain a batch below the cap."""
+    writer = TraceWriter()
+    writer.power_on()
+    for address, radix in ((RADIX0, 16), (RADIX1, 8), (RADIX2, 8)):
+        writer.access(True, address, radix)
+    writer.access(True, COMMAND, START)
+    rows = [pack_row(row, 3, 5, -7) for row in range(8)]
+    for _ in range(8193):
+        writer.beat(rows)
+    writer.cycle += 10
+    for address in (ROWS, DROPPED, STATUS):
+        writer.access(False, address)
+    writer.access(True, COMMAND, CLOSE)
+    writer.drain()
+    writer.cycle += 10
+    writer.access(False, STATUS)
+
+    writer.access(True, COMMAND, START)
+    for _ in range(8193):
+        writer.beat(rows)
+    writer.access(True, COMMAND, CLOSE)
+    writer.model.finish_flush()
+    for _ in range(600):
+        data, last = writer.model.drain_beat()
+        writer.cycle += 1
+        writer.add(f"drain {data:024x} {int(last)}")
+    writer.add("core_reset 0")
+    writer.model.assert_reset()
+    writer.cycle += 3
+    writer.add("core_reset 1")
+    writer.model.release_reset()
+    writer.cycle += 200
+    writer.model.finish_clear()
+    writer.access(False, STATUS)
+    for address, radix in ((RADIX0, 10), (RADIX1, 10), (RADIX2, 10)):
+        writer.access(True, address, radix)
+    writer.access(True, COMMAND, START)
+    writer.beat([pack_row(9, 9, 9, 1)] * 8)
+    writer.access(True, COMMAND, CLOSE)
+    writer.drain()
+    writer.access(False, STATUS)
+    return writer
+
+
+def test_capped_drains_and_a_core_reset():
+    path = capped_trace().save("capped.trace")
+    counts, problem = replay_trace(path)
+    assert problem is None, problem
+    assert counts["CAPPED beats"] == 1024 + 600
+    assert counts["EMPTY beats"] == (1024 - 8) + 600 + 1023
+
+    # Clear CAPPED on a beat of the first capped drain, and set it on the last beat after the reset
+    def drain_lines(lines):
+        return [index for index, line in enumerate(lines) if " drain " in line]
+
+    def clear_capped_in_first_drain(lines):
+        index = drain_lines(lines)[700]
+        fields = lines[index].split()
+        fields[2] = f"{int(fields[2], 16) & ~(1 << 11):024x}"
+        lines[index] = " ".join(fields)
+        return lines
+
+    def capped_after_reset(lines):
+        index = drain_lines(lines)[-1]
+        fields = lines[index].split()
+        fields[2] = f"{int(fields[2], 16) | (1 << 11):024x}"
+        lines[index] = " ".join(fields)
+        return lines
+
+    for name, edit in (("capped_cleared.trace", clear_capped_in_first_drain),
+                       ("capped_after_reset.trace", capped_after_reset)):
+        problem = replayed(edited(path, name, edit))
+        assert problem and "drain beat gave group" in problem and "CAPPED" in problem, (name, problem)
+        print(f"  {name}: {problem[:120]}")
+
+
 # Traces that cannot be judged
 def test_broken_traces_fail():
     path = batch_trace().save("clean.trace")
@@ -343,7 +456,7 @@ def test_revision_reads_and_refused_writes():
     assert counts["other reads"] >= 4
 
     def change_revision(lines):
-        return [line.replace("apb_end 0 024 00000000 00000103", "apb_end 0 024 00000000 00000104") for line in lines]
+        return [line.replace("apb_end 0 024 00000000 00000104", "apb_end 0 024 00000000 00000103") for line in lines]
 
     problem = replayed(edited(path, "revision_value.trace", change_revision))
     assert problem and "read of REVISION" in problem, problem
diff --git a/rtl/agg_drain.sv b/rtl/agg_drain.sv
index 5ded03c..95ad43c 100644
--- a/rtl/agg_drain.sv
+++ b/rtl/agg_drain.sv
@@ -16,7 +16,8 @@ module agg_drain
   output logic                   drain_tvalid,
   input  logic                   drain_tready,
   output logic [95:0]            drain_tdata,
-  output logic                   drain_tlast
+  output logic                   drain_tlast,
+  input  logic                   capped
 );
 
   localparam int FIFO_DEPTH = 3;
@@ -54,6 +55,7 @@ module agg_drain
   logic [15:0]      out_count_q;
   logic             out_free;
   logic [63:0]      out_next;
+  logic             drain_empty;
 
   // Count entries 0 to 127 of every bank in CLEAR, and groups 0 to 1,023 in DRAIN
   always_ff @(posedge clk) begin
@@ -173,6 +175,9 @@ module agg_drain
 
   assign drain_tvalid = out_valid_q;
   assign drain_tlast = out_last_q;
-  assign drain_tdata = {{16{out_sum_q[47]}}, out_sum_q, out_count_q, 6'd0, out_index_q};
+  // Flags for the result merger: EMPTY (bit 10) for a zero count, CAPPED (bit 11) for a batch cut at the row cap.
+  // Both are decoded from registers that hold while drain_tready is low.
+  assign drain_empty = out_count_q == '0;
+  assign drain_tdata = {{16{out_sum_q[47]}}, out_sum_q, out_count_q, 4'd0, capped, drain_empty, out_index_q};
 
 endmodule
diff --git a/rtl/agg_pkg.sv b/rtl/agg_pkg.sv
index 15d79b4..241b6a6 100644
--- a/rtl/agg_pkg.sv
+++ b/rtl/agg_pkg.sv
@@ -16,6 +16,6 @@ package agg_pkg;
 
   // Release revision read from REVISION: bits 15:8 the major and bits 7:0 the minor number. The metal sets it
   // (agg_revision), and a metal-only change of a bit changes this value to match.
-  localparam logic [15:0] REVISION = 16'h0103;
+  localparam logic [15:0] REVISION = 16'h0104;
 
 endpackage
diff --git a/rtl/falakro_agg.sv b/rtl/falakro_agg.sv
index f954358..f68b40e 100644
--- a/rtl/falakro_agg.sv
+++ b/rtl/falakro_agg.sv
@@ -218,7 +218,8 @@ module falakro_agg
     .drain_tvalid   (drain_tvalid),
     .drain_tready   (drain_tready),
     .drain_tdata    (drain_tdata),
-    .drain_tlast    (drain_tlast)
+    .drain_tlast    (drain_tlast),
+    .capped         (capped)
   );
 
   agg_ctrl #(
diff --git a/tb/README.rst b/tb/README.rst
index 15a264b..0704135 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,13 @@ every drained group and the ROWS, ERRORS, DROPPED and STATUS registers
 with it. The bench runs on Verilator (``--binary --timing``) and on the
 project's four-state simulator.
 
+Every drained beat also carries two flags, which the bench checks on
+each beat. EMPTY (bit 10) must be high exactly when the beat's count
+field is zero. CAPPED (bit 11) must equal CAPPED of the batch being
+drained, as the scoreboard found it from the rows taken, not as a STATUS
+read gives it. Bits 15:12 must be zero. The check that ``drain_tdata``
+holds while ``drain_tready`` is low covers both flags.
+
 The bench drives every input on the falling edge of its clock and decides
 on a transfer from the values just before the next rising edge. core_clk
 runs at 941 ps, or at ``+period_ns``, and apb_clk at 10 ns, started 3.217
@@ -90,8 +97,8 @@ Runs
      - Every command, radix write, read-only and unmapped access in CLEAR,
        IDLE, OPEN, FLUSH and DRAIN, with the drain stalled after group
        300. Each refused access must change nothing. REVISION must read
-       0x0103 in every state, and refuse writes of 1 and 2, each followed
-       with no idle cycle by a read that still gives 0x0103.
+       0x0104 in every state, and refuse writes of 1 and 2, each followed
+       with no idle cycle by a read that still gives 0x0104.
      - 32,000
    * - ``+test=core_reset``
      - ``core_rst_n`` alone while rows flow and during a drain, during APB
@@ -116,6 +123,30 @@ Runs
      - Six batches of random radixes, rows, gaps and stalls, with refused
        commands and resets in some of them. Give ``+seed=N`` for others.
      - 14,300 to 28,300 over seeds 1 to 20
+   * - ``+test=empty_flag``
+     - Group k gets exactly 2^k rows for k = 0 to 15 (65,535 rows, the
+       cap exactly), so each count bit is the only bit set on one beat
+       and a zero test that leaves out any bit fails. Then a batch with
+       every group empty, and one over 10 x 10 x 10 that hits groups 0
+       to 999, whose last beat is EMPTY with ``drain_tlast``.
+     - 40,400
+   * - ``+test=capped_flag``
+     - The same batch with one more selected row, so CAPPED is high on
+       every beat, then an empty batch with CAPPED low. A capped batch
+       whose drain is held on group 600 and cut by a core reset, and a
+       10 x 10 x 10 batch after it with CAPPED low on every beat.
+     - 51,100
+
+In the two flag runs each drain is held by ``drain_tready`` at chosen
+groups and at random. A drain fails if its count of EMPTY beats differs
+from the groups that the scoreboard holds empty, if CAPPED is not on
+every beat or on none as the batch requires, or if its last beat is not
+group 1,023 with ``drain_tlast``. The run also fails unless the drain
+was held on beats with each combination of flags that the batch offers.
+The 2^k batches take about 33,000 cycles, because group 15 gets 32,768
+rows and its bank takes one update a cycle. Lanes 0 to 3 carry group 15,
+lanes 4 and 5 group 14, lane 6 group 13 and lane 7 the other groups, so
+the other banks work alongside it.
 
 Every run also checks, on every cycle, that ``row_ready`` is low unless a
 batch is open, that no handshake rises while its domain is in reset, and
diff --git a/tb/falakro_agg_tb.sv b/tb/falakro_agg_tb.sv
index 1a36973..a191379 100644
--- a/tb/falakro_agg_tb.sv
+++ b/tb/falakro_agg_tb.sv
@@ -14,7 +14,7 @@ module falakro_agg_tb;
   localparam logic [11:0] ERRORS_ADDRESS = 12'h018;
   localparam logic [11:0] DROPPED_ADDRESS = 12'h01C;
   localparam logic [11:0] REVISION_ADDRESS = 12'h024;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
 
   // Commands and batch states
   localparam logic [31:0] COMMAND_START = 32'd1;
@@ -351,6 +351,11 @@ module falakro_agg_tb;
   bit drain_held = 1'b0;
   logic [95:0] drain_held_data;
   logic drain_held_last;
+  int drain_empty_beats = 0;
+  int drain_capped_beats = 0;
+  logic [95:0] drain_last_data = '0;
+  logic drain_last_flag = 1'b0;
+  int held_cycles [4] = '{0, 0, 0, 0};
   longint drain_first_cycle = 0;
   bit drain_tready_dropped = 1'b0;
 
@@ -375,8 +380,22 @@ module falakro_agg_tb;
       fail($sformatf("drain beat has group %0d, expected group %0d", index, drain_index));
       index = drain_index;
     end
-    if (data[15:10] != 6'd0)
-      fail($sformatf("drain group %0d: bits 15:10 are 0x%0h, expected 0", index, data[15:10]));
+    if (data[15:12] !== 4'd0)
+      fail($sformatf("drain group %0d: bits 15:12 are 0x%0h, expected 0", index, data[15:12]));
+    if (data[10] !== (data[31:16] == 16'd0))
+      fail($sformatf("drain group %0d: EMPTY is %b with count %0d", index, data[10], count));
+    if (data[11] !== model_capped)
+      fail($sformatf("drain group %0d: CAPPED is %b, expected %b for this batch", index, data[11], model_capped));
+
+    // Count the flags of each drain for the directed runs
+    if (drain_index == 0) begin
+      drain_empty_beats = 0;
+      drain_capped_beats = 0;
+    end
+    drain_empty_beats += int'(data[10] === 1'b1);
+    drain_capped_beats += int'(data[11] === 1'b1);
+    drain_last_data = data;
+    drain_last_flag = last;
     if (count != model_count[index] || sum != model_sum[index])
       fail($sformatf("drain group %0d: count %0d sum %0d, expected count %0d sum %0d",
                      index, count, sum, model_count[index], model_sum[index]));
@@ -437,6 +456,8 @@ module falakro_agg_tb;
           drain_held = 1'b1;
           drain_held_data = drain_tdata;
           drain_held_last = drain_tlast;
+          if (!$isunknown(drain_tdata[11:10]))
+            held_cycles[drain_tdata[11:10]]++;
         end
       end
     end
@@ -1252,6 +1273,215 @@ module falakro_agg_tb;
     finish_batch("batch after a capped batch");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Drain flags
+  //--------------------------------------------------------------------------
+
+  localparam int HELD_PLAIN = 0;
+  localparam int HELD_EMPTY = 1;
+  localparam int HELD_CAPPED = 2;
+  localparam int HELD_EMPTY_CAPPED = 3;
+  localparam int DOUBLING_EXTRA_GROUP = 1000;
+
+  // Give lane 7 of the doubling batch 4,096 beats of group 12, then 2,048 of group 11, and so on down to one beat
+  // of group 0. The last beat, 8,191, has no group there.
+  function automatic int doubling_lane7_group(int beat);
+    int first;
+    first = 0;
+    for (int group = 12; group >= 0; group--) begin
+      if (beat < first + (1 << group))
+        return group;
+      first += 1 << group;
+    end
+    return -1;
+  endfunction
+
+  // Queue 8,192 beats in which group k gets exactly 2^k rows for k = 0 to 15. Lanes 0 to 3 carry group 15, lanes 4
+  // and 5 group 14, lane 6 group 13 and lane 7 the rest, so that the banks of the large groups work in parallel.
+  // Row 7 of the last beat goes to group 1,000 and is selected only when the batch must cross the cap.
+  task automatic queue_doubling_batch(bit extra_selected);
+    logic [647:0] beat;
+    int group;
+    for (int index = 0; index < 8192; index++) begin
+      for (int row = 0; row < 8; row++) begin
+        group = row < 4 ? 15 : (row < 6 ? 14 : (row == 6 ? 13 : doubling_lane7_group(index)));
+        if (group < 0)
+          beat[81 * row +: 81] = beat_maker::row_for_group(radix_view[0], radix_view[1], DOUBLING_EXTRA_GROUP,
+                                                           random_measure(), extra_selected);
+        else
+          beat[81 * row +: 81] = row_for_group(group, random_measure());
+      end
+      beat_queue.push_back(beat);
+    end
+  endtask
+
+  task automatic clear_held_cycles();
+    held_cycles = '{0, 0, 0, 0};
+  endtask
+
+  function automatic int empty_groups();
+    int total;
+    total = 0;
+    for (int group = 0; group < GROUPS; group++)
+      total += int'(model_count[group] == 0);
+    return total;
+  endfunction
+
+  // Hold the drain at each listed group for some cycles, in rising order, with drain_tready random in between
+  task automatic drain_with_holds(int holds [], int hold_cycles, int low_percent);
+    tready_low_percent = low_percent;
+    foreach (holds[n]) begin
+      tready_stop_index = holds[n];
+      wait (drain_index == holds[n]);
+      wait_core_cycles(hold_cycles);
+    end
+    tready_stop_index = GROUPS;
+    wait_for_drain();
+    tready_low_percent = 0;
+  endtask
+
+  // Close, drain with holds, and check the flag counts of the drain and its last beat
+  task automatic flagged_drain(string label, int holds [], int low_percent);
+    int expected_empty;
+    bit expected_capped;
+    wait_rows_sent(200000);
+    wait_core_cycles(20);
+    check_counters({label, " before CLOSE"}, STATE_OPEN);
+    expected_empty = empty_groups();
+    expected_capped = model_capped;
+    tready_stop_index = holds.size() > 0 ? holds[0] : GROUPS;
+    close_batch();
+    drain_with_holds(holds, 30, low_percent);
+    check_counters(label);
+    if (drain_empty_beats != expected_empty)
+      fail($sformatf("%s: %0d EMPTY beats, expected %0d", label, drain_empty_beats, expected_empty));
+    if (drain_capped_beats != (expected_capped ? GROUPS : 0))
+      fail($sformatf("%s: %0d CAPPED beats, expected %0d", label, drain_capped_beats, expected_capped ? GROUPS : 0));
+    if (drain_last_data[9:0] !== 10'(GROUPS - 1) || drain_last_flag !== 1'b1)
+      fail($sformatf("%s: the last beat taken was group %0d with tlast %b", label, drain_last_data[9:0],
+                     drain_last_flag));
+    note($sformatf("%s: %0d rows, %0d dropped, %0d EMPTY and %0d CAPPED beats, last beat EMPTY %b", label,
+                   model_rows, model_dropped, drain_empty_beats, drain_capped_beats, drain_last_data[10]));
+  endtask
+
+  // Fail unless the drain was held on beats with each wanted pair of flags
+  task automatic check_held(string label, int kinds []);
+    string names [4] = '{"plain", "EMPTY", "CAPPED", "EMPTY and CAPPED"};
+    foreach (kinds[n])
+      if (held_cycles[kinds[n]] == 0)
+        fail($sformatf("%s: the drain was never held on %s beats", label, names[kinds[n]]));
+    note($sformatf("%s: held %0d cycles on plain, %0d on EMPTY, %0d on CAPPED and %0d on EMPTY and CAPPED beats",
+                   label, held_cycles[HELD_PLAIN], held_cycles[HELD_EMPTY], held_cycles[HELD_CAPPED],
+                   held_cycles[HELD_EMPTY_CAPPED]));
+  endtask
+
+  task automatic doubling_batch(bit extra_selected, string label);
+    int holds [];
+    if (extra_selected)
+      note("group k gets 2^k rows for k = 0 to 15, and one more row");
+    else
+      note("group k gets 2^k rows for k = 0 to 15");
+    set_radixes(4, 4, 64);
+    start_batch();
+    queue_doubling_batch(extra_selected);
+    clear_held_cycles();
+    holds = '{3, 15, 16, 700, GROUPS - 1};
+    flagged_drain(label, holds, 30);
+    if (model_rows != ROW_CAP || model_dropped != int'(extra_selected))
+      fail($sformatf("bench: %s has %0d rows and %0d dropped", label, model_rows, model_dropped));
+  endtask
+
+  task automatic test_empty_flag();
+    int holds [];
+    watchdog_ns = 100000.0;
+    check_read(REVISION_ADDRESS, REVISION_VALUE, 1'b0, "REVISION");
+
+    doubling_batch(1'b0, "2^k rows to group k, at the cap");
+    check_held("2^k rows at the cap", '{HELD_PLAIN, HELD_EMPTY});
+
+    note("every group empty");
+    set_radixes(16, 8, 8);
+    start_batch();
+    repeat (20)
+      beat_queue.push_back(random_beat(0, 30));
+    clear_held_cycles();
+    holds = '{0, 512, GROUPS - 1};
+    flagged_drain("every group empty", holds, 0);
+    if (drain_empty_beats != GROUPS)
+      fail("every group empty: not every beat was EMPTY");
+    check_held("every group empty", '{HELD_EMPTY});
+
+    note("radixes 10 x 10 x 10, every group hit, groups 1,000 to 1,023 empty");
+    set_radixes(10, 10, 10);
+    start_batch();
+    for (int index = 0; index < 125; index++) begin
+      logic [647:0] beat;
+      for (int row = 0; row < 8; row++)
+        beat[81 * row +: 81] = row_for_group((8 * index + 125 * row) % 1000, random_measure());
+      beat_queue.push_back(beat);
+    end
+    queue_random_beats(100, 80, 10);
+    clear_held_cycles();
+    holds = '{999, 1000, GROUPS - 1};
+    flagged_drain("10 x 10 x 10", holds, 20);
+    if (drain_empty_beats != GROUPS - 1000 || drain_last_data[10] !== 1'b1)
+      fail($sformatf("10 x 10 x 10: %0d EMPTY beats and last beat EMPTY %b, expected 24 and 1", drain_empty_beats,
+                     drain_last_data[10]));
+    check_held("10 x 10 x 10", '{HELD_PLAIN, HELD_EMPTY});
+  endtask
+
+  task automatic test_capped_flag();
+    int holds [];
+    watchdog_ns = 140000.0;
+    check_read(REVISION_ADDRESS, REVISION_VALUE, 1'b0, "REVISION");
+
+    doubling_batch(1'b1, "2^k rows to group k, one row past the cap");
+    check_held("2^k rows past the cap", '{HELD_CAPPED, HELD_EMPTY_CAPPED});
+
+    // START clears CAPPED, so an empty batch right after shows it on no beat
+    note("empty batch after the capped batch");
+    set_radixes(16, 8, 8);
+    start_batch();
+    clear_held_cycles();
+    holds = '{GROUPS - 1};
+    flagged_drain("empty batch after a capped batch", holds, 10);
+    check_held("empty batch after a capped batch", '{HELD_EMPTY});
+
+    note("capped batch, core reset while its drain is held on a CAPPED beat");
+    set_radixes(8, 16, 8);
+    start_batch();
+    repeat (8193)
+      beat_queue.push_back(striped_beat(0));
+    wait_rows_sent();
+    wait_core_cycles(20);
+    check_counters("capped batch before CLOSE", STATE_OPEN);
+    if (!model_capped)
+      fail("bench: the striped batch did not reach the cap");
+    clear_held_cycles();
+    tready_low_percent = 30;
+    tready_stop_index = 600;
+    close_batch();
+    wait (drain_index == 600);
+    wait_core_cycles(40);
+    if (drain_tvalid !== 1'b1 || drain_tdata[11] !== 1'b1)
+      fail($sformatf("before the reset: drain_tvalid %b, CAPPED %b, expected both 1", drain_tvalid, drain_tdata[11]));
+    check_held("capped drain before the reset", '{HELD_CAPPED});
+    core_reset(2);
+    tready_stop_index = GROUPS;
+    tready_low_percent = 0;
+    wait_clear_done();
+    check_reset_values("after a core reset in a capped drain");
+
+    note("batch after the reset, radixes 10 x 10 x 10");
+    set_radixes(10, 10, 10);
+    start_batch();
+    queue_random_beats(300, 90, 5);
+    clear_held_cycles();
+    holds = '{0, 1023};
+    flagged_drain("batch after a core reset in a capped drain", holds, 30);
+    check_held("batch after the reset", '{HELD_PLAIN, HELD_EMPTY});
+  endtask
+
   //--------------------------------------------------------------------------
   // Commands in every batch state
   //--------------------------------------------------------------------------
@@ -1976,7 +2206,7 @@ module falakro_agg_tb;
     power_on();
     test_ready = 1'b1;
     if (!(test_name inside {"workload", "hot", "drain", "range", "cap", "commands", "core_reset", "apb_reset",
-                            "single_row", "random"})) begin
+                            "single_row", "random", "empty_flag", "capped_flag"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2078,6 +2308,24 @@ module falakro_agg_tb;
     end
   end
 
+  initial begin
+    wait (test_ready);
+    if (test_name == "empty_flag") begin
+      seed_process(0);
+      test_empty_flag();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "capped_flag") begin
+      seed_process(0);
+      test_capped_flag();
+      end_test();
+    end
+  end
+
   // Stop a run that hangs
   initial begin
     do
