diff --git a/design.json b/design.json
index 2864310..77c6444 100644
--- a/design.json
+++ b/design.json
@@ -76,10 +76,10 @@
       "+test=resets_core",
       "+test=resets_cfg",
       "+test=resets_both",
-      "+test=sweep_core",
-      "+test=sweep_cfg",
-      "+test=tree_mixed",
-      "+test=tree_static"
+      "+test=sweeps",
+      "+test=trees",
+      "+test=errors",
+      "+test=error_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/dpc_model.py b/model/dpc_model.py
index e1113cd..bbcc93a 100644
--- a/model/dpc_model.py
+++ b/model/dpc_model.py
@@ -16,6 +16,7 @@ SLVERR = 2
 CTRL = 0x00
 STATUS = 0x04
 INFO = 0x08
+ERROR = 0x0C
 TERM = 0x10
 TABLE = 0x14
 STAGE = (0x20, 0x24, 0x28, 0x2C)
@@ -23,6 +24,27 @@ STAGE = (0x20, 0x24, 0x28, 0x2C)
 TERM_FIELDS = 0x011FFFFF
 TABLE_FIELDS = 0x000107FF
 
+# ERROR bits
+UNMUTED = 1 << 0
+STROBE = 1 << 1
+INDEX = 1 << 2
+WADDR = 1 << 3
+RADDR = 1 << 4
+CORE = 1 << 5
+ERROR_FIELDS = 0x3F
+
+# Drain and answer times in clk_core edges. STATUS.MUTED reads 1 from the
+# tenth edge after the one that sets CTRL.MUTE, and a term or table write
+# accepted once drained is answered two clk_cfg cycles later.
+DRAIN_EDGES = 10
+ANSWER_EDGES = 4
+# The interface does not say how soon after the drain a waiting write is
+# answered, so allow this many edges more
+ANSWER_SLACK = 4
+
+# Drain edge while unmuted
+NEVER = 1 << 30
+
 # Vectors taken in this many edges after a configuration reset may or may
 # not be tagged, because the interface leaves the exact edge open.
 CFG_RESET_WINDOW = 6
@@ -80,8 +102,10 @@ class DpcModel:
         self.core_reset_edges = 0
         self.cfg_window_end = -1
         self.cfg_prior_mute = 1
+        self.ended = {}
         self.reset_registers()
         self.reset_core()
+        self.drain = (-1, -1)
 
     # Reset state
     def reset_registers(self):
@@ -89,6 +113,11 @@ class DpcModel:
         self.term_reg = 0
         self.table_reg = 0
         self.stage = [0, 0, 0, 0]
+        self.error = 0
+        self.error_unsure = 0
+        self.error_set = 0
+        self.error_clear = 0
+        self.waiting = None
 
     def reset_core(self):
         self.pointer = 0
@@ -96,6 +125,7 @@ class DpcModel:
         self.ctrl = 1
         self.ctrl_after = {}
         self.pipe = [(mute_word(0), True)] * 7
+        self.drain = (self.edge + 1, self.edge + 1 + DRAIN_EDGES)
         for lane in range(LANES):
             for cell in range(CELLS):
                 self.term[lane][cell] = [0, 0, 0]
@@ -104,22 +134,41 @@ class DpcModel:
 
     # Register access
     def read(self, addr):
+        """Give the response, the data and the mask of the bits that the data fix."""
         offset = addr & 0xFFFC
         if offset == CTRL:
-            return OKAY, self.ctrl
+            return OKAY, self.ctrl, 0xFFFFFFFF
         # Give the settled STATUS, because MUTED and BUSY move at edges that
         # the interface leaves open. Cases mask the bits in transition.
         if offset == STATUS:
-            return OKAY, 1 if self.ctrl else 0
+            return OKAY, 1 if self.ctrl else 0, 0xFFFFFFFF
         if offset == INFO:
-            return OKAY, 0x44500000 | self.terms
+            return OKAY, 0x44500000 | self.terms, 0xFFFFFFFF
+        if offset == ERROR:
+            return OKAY, self.error, 0xFFFFFFFF & ~self.error_unsure
         if offset == TERM:
-            return OKAY, self.term_reg
+            return OKAY, self.term_reg, 0xFFFFFFFF
         if offset == TABLE:
-            return OKAY, self.table_reg
+            return OKAY, self.table_reg, 0xFFFFFFFF
         if offset in STAGE:
-            return OKAY, self.stage[STAGE.index(offset)]
-        return SLVERR, 0
+            return OKAY, self.stage[STAGE.index(offset)], 0xFFFFFFFF
+        self.error_set |= RADDR
+        return SLVERR, 0, 0xFFFFFFFF
+
+    def refusal(self, offset, data, strb):
+        """Give the ERROR bits of the causes for which a write is refused."""
+        if offset in (CTRL, ERROR) or offset in STAGE:
+            return 0
+        if offset not in (TERM, TABLE):
+            return WADDR
+        causes = 0
+        if not self.ctrl:
+            causes |= UNMUTED
+        if strb != 0xF:
+            causes |= STROBE
+        if offset == TERM and data >> 16 & 3 >= self.terms:
+            causes |= INDEX
+        return causes
 
     def write(self, addr, data, strb=0xF, unsure=False):
         offset = addr & 0xFFFC
@@ -127,21 +176,29 @@ class DpcModel:
         for byte in range(4):
             if strb >> byte & 1:
                 byte_mask |= 0xFF << (8 * byte)
+        causes = self.refusal(offset, data, strb)
+        if causes:
+            self.error_set |= causes
+            return SLVERR
         if offset == CTRL:
+            before = self.ctrl
             self.ctrl = (self.ctrl & ~byte_mask | data & byte_mask) & 1
+            if self.ctrl and not before:
+                self.drain = (self.edge + DRAIN_EDGES, self.edge + DRAIN_EDGES)
+            if not self.ctrl:
+                self.drain = (NEVER, NEVER)
             return OKAY
         if offset in STAGE:
             index = STAGE.index(offset)
             self.stage[index] = self.stage[index] & ~byte_mask | data & byte_mask
             return OKAY
-        if offset not in (TERM, TABLE):
-            return SLVERR
-        if strb != 0xF or not self.ctrl:
-            return SLVERR
+        if offset == ERROR:
+            if strb & 1:
+                self.error_clear |= data & ERROR_FIELDS
+            return OKAY
+        self.wait(addr, data)
         if offset == TERM:
             index = data >> 16 & 3
-            if index >= self.terms:
-                return SLVERR
             self.term_reg = data & TERM_FIELDS
             value = signed(data, 10)
             cell = data >> 10 & 0x3F
@@ -169,6 +226,32 @@ class DpcModel:
                 self.table[lane][row] = entries
         return OKAY
 
+    def wait(self, addr, data):
+        """Note the edges between which a term or table write can be answered."""
+        edge = self.edge
+        drain_first, drain_last = self.drain
+        first = max(edge + 2, drain_first)
+        last = edge + ANSWER_EDGES
+        if drain_last > edge:
+            last = drain_last + ANSWER_EDGES + ANSWER_SLACK
+        self.waiting = (edge, addr, data, first, last)
+
+    def end_write(self, cfg_edge):
+        """End a waiting write at the first clk_cfg edge that sees the core reset."""
+        if self.waiting is None:
+            return
+        edge, addr, data, first, last = self.waiting
+        self.waiting = None
+        if cfg_edge > last:
+            return
+        self.forget(addr, data)
+        if cfg_edge < first:
+            self.ended[edge] = SLVERR
+            self.error_set |= CORE
+        else:
+            self.ended[edge] = None
+            self.error_unsure |= CORE
+
     def forget(self, addr, data):
         """Mark the target of a dropped or failed term or table write."""
         offset = addr & 0xFFFC
@@ -242,19 +325,29 @@ class DpcModel:
         """Advance one clk_core edge.
 
         writes and reads are the AXI transfers accepted at this edge, as
-        (addr, data, strb, unsure) and addr. Returns the outputs just after
-        the edge, whether they are defined, and the responses.
+        (addr, data, strb, unsure) and addr. Even edges are clk_cfg edges.
+        Returns the outputs just after the edge, whether they are defined,
+        the write responses, and for reads the response, the data and the
+        mask of the bits that the data fix.
         """
         self.edge += 1
         edge = self.edge
 
         # Apply resets
+        if self.waiting is not None and edge > self.waiting[4]:
+            self.waiting = None
         if not cfg_rst_n:
             if self.cfg_window_end < edge - 1:
                 self.cfg_prior_mute = self.ctrl_after.get(edge - 1, 1)
                 self.cfg_window_end = edge + CFG_RESET_WINDOW - 1
+            if self.waiting is not None:
+                self.forget(*self.waiting[1:3])
             self.reset_registers()
+            if self.drain[1] >= edge:
+                self.drain = (edge, edge + DRAIN_EDGES + CFG_RESET_WINDOW)
         if not core_rst_n:
+            if edge % 2 == 0:
+                self.end_write(edge)
             self.core_reset_edges = 3
             self.reset_core()
         elif self.core_reset_edges:
@@ -265,6 +358,12 @@ class DpcModel:
         write_results = [self.write(*write) for write in writes]
         self.ctrl_after[edge] = self.ctrl
 
+        # Update ERROR, where a cause that sets a bit wins over a clear of it
+        self.error = self.error & ~self.error_clear | self.error_set
+        self.error_unsure &= ~(self.error_clear | self.error_set)
+        self.error_set = 0
+        self.error_clear = 0
+
         # Tag the vector
         in_reset = not core_rst_n or self.core_reset_edges > 0
         mute = self.ctrl_after.get(edge - 2, 1)
diff --git a/model/make_cases.py b/model/make_cases.py
index aaa4f7a..f4dcc49 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,8 +6,8 @@ import random
 import re
 import sys
 
-from dpc_model import (CTRL, INFO, LANES, SLVERR, STAGE, STATUS, TABLE, TERM,
-                       DpcModel, cell_span, pack_samples)
+from dpc_model import (CTRL, ERROR, INDEX, INFO, LANES, RADDR, SLVERR, STAGE, STATUS,
+                       STROBE, TABLE, TERM, WADDR, DpcModel, cell_span, pack_samples)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -99,6 +99,10 @@ class Op:
         self.plan = 0
         self.unsure = False
         self.expect = None
+        self.link = NONE
+        self.loose = False
+        self.answer = None
+        self.edge = None
         self.__dict__.update(fields)
 
     def hex(self):
@@ -107,6 +111,7 @@ class Op:
         word |= self.high << 192 | self.after << 176 | self.addr << 160
         word |= (self.data & 0xFFFFFFFF) << 128 | self.mask << 96
         word |= self.strb << 88 | self.resp << 80 | self.delay << 72
+        word |= self.link << 56
         return f"{word:064x}"
 
 
@@ -191,7 +196,7 @@ class Case:
     # Register transfers
     def op(self, read, addr, data=0, strb=0xF, at=None, offer=None, low=0, high=0,
            resp=None, expect=None, delay=0, early=False, unsure=False, after=None,
-           earliest=None, cost=None):
+           earliest=None, cost=None, link=None, loose=False):
         index = len(self.ops)
         chained = after is None
         if chained:
@@ -207,7 +212,8 @@ class Case:
             mode, cycle, plan = MODE_ASAP, start, start + ACCEPT_EDGES
         op = Op(read=read, early=early, mode=mode, cycle=cycle, low=low, high=high,
                 after=after, addr=addr, data=data, strb=strb, resp=resp, delay=delay,
-                plan=plan, unsure=unsure, expect=expect)
+                plan=plan, unsure=unsure, expect=expect, loose=loose,
+                link=NONE if link is None else self.ops.index(link))
         self.ops.append(op)
 
         # Estimate when the master is free again
@@ -225,6 +231,18 @@ class Case:
     def read(self, addr, **options):
         return self.op(True, addr, **options)
 
+    def together(self, *transfers):
+        """Plan transfers at fixed edges once the last one is done.
+
+        Each transfer is (edges after the first, read, addr, data, strb).
+        """
+        edge = even_ceil(max(self.free + ACCEPT_EDGES, self.now))
+        before = len(self.ops) - 1
+        ops = []
+        for later, read, addr, data, strb in transfers:
+            ops.append(self.op(read, addr, data, strb, at=edge + later, after=before))
+        return ops
+
     def ctrl(self, mute, at=None):
         at = even_ceil(max(self.free + ACCEPT_EDGES, self.now)) if at is None else at
         self.write(CTRL, mute, at=at)
@@ -314,18 +332,28 @@ class Case:
                 [(op.addr, op.data, op.strb, op.unsure) for op in writes],
                 [op.addr for op in reads])
             for op, resp in zip(writes, write_results):
-                if op.resp is None:
-                    op.resp = resp
-            for op, (resp, value) in zip(reads, read_results):
+                op.answer = resp
+                op.edge = model.edge
+            for op, (resp, value, mask) in zip(reads, read_results):
                 if op.resp is None:
                     op.resp = resp
                 if op.expect is None:
-                    op.data, op.mask = value, 0xFFFFFFFF
+                    op.data, op.mask = value, mask
                 else:
                     op.data, op.mask = op.expect
             (sel, words) = result
             expected.append((defined, sel, words))
 
+        # Answer writes, with SLVERR where a core reset ends them
+        for op in self.ops:
+            if op.read or op.answer is None:
+                continue
+            ended = model.ended.get(op.edge, op.answer)
+            if op.resp is None:
+                if ended is None and not op.loose:
+                    raise ValueError(f"{self.name}: the response of the write at {op.plan} depends on an edge that the interface leaves open")
+                op.resp = RESP_CORE_RESET if ended is None else ended
+
         # Write the files
         folder = os.path.join(CASES, self.folder)
         os.makedirs(folder, exist_ok=True)
@@ -643,7 +671,7 @@ def axi(terms):
         case.write(TERM, 1 << 24 | 6 << 10 | terms << 16 | 0x55)
     case.write(STATUS, 0)
     case.write(INFO, 0)
-    for addr in (0x0C, 0x18, 0x1C, 0x30, 0x3C, 0x100, 0xFFFC):
+    for addr in (0x34, 0x18, 0x1C, 0x30, 0x3C, 0x100, 0xFFFC):
         case.write(addr, 0xFFFFFFFF)
         case.read(addr)
     case.read(TERM)
@@ -707,7 +735,7 @@ def prepare(case, terms):
     case.wait_ops()
 
 
-def after_reset(case, domain, addr, data=None):
+def after_reset(case, domain, addr, data=None, **options):
     """Offer a transfer in the first clk_cfg cycle after the reset pins rise."""
     release = case.now - 1
     first_cfg = even_ceil(release + 1)
@@ -718,9 +746,9 @@ def after_reset(case, domain, addr, data=None):
     offer = even_ceil(release)
     case.free = offer
     if data is None:
-        op = case.read(addr, offer=offer, low=forbidden, high=first_cfg + 4)
+        op = case.read(addr, offer=offer, low=forbidden, high=first_cfg + 4, **options)
     else:
-        op = case.write(addr, data, offer=offer, low=forbidden, high=first_cfg + 4)
+        op = case.write(addr, data, offer=offer, low=forbidden, high=first_cfg + 4, **options)
     case.free = max(case.free, first_cfg + 6 + SIMPLE_COST)
     return op
 
@@ -847,17 +875,8 @@ def resets_both(terms):
     case.finish()
 
 
-def sweep(terms, domain):
-    case = Case(f"sweep_{domain}", terms, 19 if domain == "core" else 20)
-    prepare(case, terms)
-    case.load_rows([0x00], 6)
-    case.wait_ops()
-    case.unmute()
-    case.stream(20, RESET_ROWS + [0x00])
-    case.mute(RESET_ROWS)
-    case.noise(24)
-
-    # Assert the reset after each clk_core edge of a term write, then of a table write
+def sweep(case, domain):
+    """Assert the reset after each clk_core edge of a term write, then of a table write."""
     targets = []
     for kind in ("term", "table"):
         for delay in range(10):
@@ -889,6 +908,19 @@ def sweep(terms, domain):
     case.unmute()
     case.stream(40, RESET_ROWS + [0x00])
     case.mute(RESET_ROWS)
+
+
+def sweeps(terms):
+    case = Case("sweeps", terms, 19)
+    prepare(case, terms)
+    case.load_rows([0x00], 6)
+    case.wait_ops()
+    case.unmute()
+    case.stream(20, RESET_ROWS + [0x00])
+    case.mute(RESET_ROWS)
+    for domain in ("core", "cfg"):
+        case.noise(24)
+        sweep(case, domain)
     case.finish()
 
 
@@ -915,42 +947,42 @@ def tree_values(seed):
     return cells, tables
 
 
-def tree(terms, style, seed):
-    case = Case(f"tree_{style}", terms, seed)
+def trees(terms):
+    case = Case("trees", terms, 22)
     planner = Planner(case, terms)
-
-    # Load the drawn terms, or in the static style their complements, so that most bits of a term or entry are
-    # 1 in one of the two runs. Static terms there are kept large and positive, because only those carry the
-    # term rows into the upper columns where they meet the table rows.
-    cells, tables = tree_values(TREE_SEED)
-    for cell, values in enumerate(cells):
-        if style == "static":
-            static = 0x100 | ~values[2] & 0xFF
-            rise = term_clip(values[0] + values[2] - static) if terms == 3 else ~values[0]
-            values = [rise, ~values[1], static]
-        planner.cell_terms[cell] = values
-        for index in range(terms):
-            case.load_term(cell, index, values[index])
-
-    # Load table rows for the middle two LSB quarters of every code
-    stage = None
-    for part, entries in zip((1, 2), tables):
-        if style == "static":
-            entries = [~entry for entry in entries]
-        for code in range(64):
-            row = code << 2 | part
-            stage = case.load_row(row, entries, stage=stage)
-            planner.tables[row] = entries
-    case.read(TERM)
-    case.wait_ops()
-
-    # Stream vectors whose words stay inside the range
-    case.unmute()
-    planner.stream(TREE_VECTORS)
-    edge = case.ctrl(1)
-    planner.stream(edge + 2 - case.now)
-    if style == "static":
-        tree_masks(case, planner, terms)
+    for style in ("mixed", "static"):
+        # Load the drawn terms, or in the static style their complements, so that most bits of a term or entry
+        # are 1 in one of the two runs. Static terms there are kept large and positive, because only those
+        # carry the term rows into the upper columns where they meet the table rows.
+        cells, tables = tree_values(TREE_SEED)
+        for cell, values in enumerate(cells):
+            if style == "static":
+                static = 0x100 | ~values[2] & 0xFF
+                rise = term_clip(values[0] + values[2] - static) if terms == 3 else ~values[0]
+                values = [rise, ~values[1], static]
+            planner.cell_terms[cell] = values
+            for index in range(terms):
+                case.load_term(cell, index, values[index])
+
+        # Load table rows for the middle two LSB quarters of every code
+        stage = None
+        for part, entries in zip((1, 2), tables):
+            if style == "static":
+                entries = [~entry for entry in entries]
+            for code in range(64):
+                row = code << 2 | part
+                stage = case.load_row(row, entries, stage=stage)
+                planner.tables[row] = entries
+        case.read(TERM)
+        case.wait_ops()
+
+        # Stream vectors whose words stay inside the range
+        case.unmute()
+        planner.last_code = 32
+        planner.stream(TREE_VECTORS)
+        edge = case.ctrl(1)
+        planner.stream(edge + 2 - case.now)
+    tree_masks(case, planner, terms)
     case.finish()
 
 
@@ -971,6 +1003,208 @@ def tree_masks(case, planner, terms):
     planner.stream(edge + 2 - case.now)
 
 
+ERROR_ROWS = [0x80, 0xA0]
+CLEAR_ALL = 0x3F
+
+
+def refuse(case, addr, data, strb, read_at):
+    """Refuse a write with a read of ERROR read_at edges later, then read and clear what it set."""
+    case.together((0, False, addr, data, strb), (read_at, True, ERROR, 0, 0xF))
+    case.read(ERROR)
+    case.write(ERROR, CLEAR_ALL & ~RADDR)
+
+
+def raise_causes(case, over):
+    """Set STROBE, INDEX, WADDR and RADDR, and UNMUTED while unmuted."""
+    case.load_term(9, over, 0x155, strb=0b0111)
+    case.write(INFO, 0)
+    case.read(0x18)
+
+
+def errors(terms):
+    case = Case("errors", terms, 24)
+    over = min(terms, 3)
+
+    # Reset value, address aliases and reserved bits
+    case.read(ERROR)
+    case.read(ERROR | 3)
+    case.write(ERROR | 1, 0xFFFFFFFF)
+    case.read(ERROR | 2)
+
+    # A refused read sets RADDR at its edge, over a clear at the same edge
+    case.together((0, True, 0x18, 0, 0xF), (0, False, ERROR, RADDR, 0xF))
+    case.read(ERROR)
+    case.write(INFO, 0x44500000)
+    case.together((0, True, 0x1C, 0, 0xF), (0, False, ERROR, RADDR | WADDR, 0xF))
+    case.read(ERROR)
+    case.together((0, True, 0x30, 0, 0xF), (2, False, ERROR, RADDR, 0x1))
+    case.read(ERROR)
+    case.together((0, False, ERROR, RADDR, 0xF), (2, True, 0x800C, 0, 0xF))
+    case.read(ERROR)
+
+    # Each cause of a refused write alone, then two at once, with RADDR kept set
+    refusals = [
+        (TERM, 1 << 24 | 5 << 10 | 0x011, 0b1110),
+        (TABLE, 1 << 16 | 0x80, 0b0111),
+        (TABLE, 2 << 8 | 0x40, 0b0000),
+        (TERM, 1 << 24 | over << 16 | 7 << 10 | 0x022, 0xF),
+        (TERM, 3 << 16 | 2 << 18 | 8 << 10 | 0x033, 0xF),
+        (STATUS, 0, 0xF),
+        (INFO, 0x44500000, 0xF),
+        (0x38, 0xFFFFFFFF, 0x0),
+        (0x400C, CLEAR_ALL, 0xF),
+        (TERM, 2 << 18 | over << 16 | 0x044, 0b1011),
+    ]
+    for addr, data, strb in refusals:
+        refuse(case, addr, data, strb, 0)
+        refuse(case, addr, data, strb, 2)
+
+    # Reads of ERROR and clears at one edge
+    raise_causes(case, over)
+    case.together((0, False, ERROR, STROBE | WADDR, 0xF), (0, True, ERROR, 0, 0xF))
+    case.read(ERROR)
+    raise_causes(case, over)
+    case.together((0, False, ERROR, INDEX | RADDR, 0xF), (2, True, ERROR, 0, 0xF))
+    case.read(ERROR)
+    case.read(ERROR)
+
+    # Strobes and data of writes to ERROR
+    for strb in range(16):
+        if strb & 1:
+            raise_causes(case, over)
+        data = 0xFFFFFFC0 | case.rng.getrandbits(6) if strb % 3 else 0xFFFFFFFF
+        case.write(ERROR, data, strb=strb)
+        case.read(ERROR)
+    raise_causes(case, over)
+    case.write(ERROR, 0)
+    case.write(ERROR, 0xFFFFFFC0)
+    case.read(ERROR)
+    case.write(ERROR, CLEAR_ALL, strb=0b0001)
+    case.read(ERROR)
+
+    # Refused term and table writes while unmuted, then a set over a clear of UNMUTED
+    case.load_rows(ERROR_ROWS, 5)
+    case.wait_ops()
+    case.unmute()
+    unmuted = [
+        (TERM, 1 << 24 | 3 << 10 | 0x0F0, 0xF),
+        (TABLE, 1 << 16 | 0xA0, 0xF),
+        (TERM, 5 << 18 | over << 16 | 0x0F1, 0b0111),
+        (TABLE, 3 << 8 | 0x80, 0b1110),
+    ]
+    for addr, data, strb in unmuted:
+        refuse(case, addr, data, strb, 0)
+        refuse(case, addr, data, strb, 2)
+    case.together((0, False, TERM, 1 << 24, 0xF), (0, True, 0x20C, 0, 0xF))
+    case.read(ERROR)
+    case.read(TERM)
+    case.read(TABLE)
+    case.stream_until(case.free + 8, ERROR_ROWS)
+    case.mute(ERROR_ROWS)
+    case.read(ERROR)
+    case.finish()
+
+
+def set_all_but_core(case, over, rows):
+    """Set every ERROR bit but CORE while unmuted and streaming."""
+    case.unmute()
+    case.stream(10, rows)
+    raise_causes(case, over)
+    case.load_row(0x80, [3] * 16, lane=1)
+    case.stream_until(case.free, rows)
+
+
+def error_resets(terms):
+    case = Case("error_resets", terms, 25, random_start=True)
+    over = min(terms, 3)
+
+    # Both resets at the minimum length from a random start: ERROR reads 0
+    case.read(ERROR)
+    prepare(case, terms)
+
+    # Core reset alone in mid-traffic at the minimum length: ERROR keeps its value
+    set_all_but_core(case, over, RESET_ROWS)
+    case.stream(20, RESET_ROWS)
+    case.core_reset(8)
+    after_reset(case, "core", ERROR)
+    case.read(CTRL)
+    case.noise(12)
+
+    # Core reset in mid-traffic, then ERROR cleared in the first cycle
+    case.unmute()
+    case.stream(30, RESET_ROWS)
+    case.core_reset(8)
+    after_reset(case, "core", ERROR, RADDR | STROBE)
+    case.read(ERROR)
+    case.noise(12)
+
+    # Core reset while a term write waits for the drain: SLVERR and CORE
+    case.unmute()
+    case.stream(30, RESET_ROWS)
+    edge = case.mute(RESET_ROWS)
+    case.load_term(6, 0, 0x0AA, lane=3, at=edge + 6, after=len(case.ops) - 1)
+    case.noise_until(edge + 7)
+    case.core_reset(8)
+    after_reset(case, "core", ERROR)
+    case.load_term(6, 0, 0x011, lane=3)
+    case.wait_ops()
+
+    # Configuration reset alone in mid-traffic with every bit set: ERROR reads 0
+    set_all_but_core(case, over, RESET_ROWS)
+    case.read(ERROR)
+    case.stream(20, RESET_ROWS)
+    case.cfg_reset(8)
+    after_reset(case, "cfg", ERROR)
+    case.read(CTRL)
+    case.noise_until(case.free)
+
+    # Configuration reset while a table write waits: the write sets no bit,
+    # and a refusal in the first cycle sets its own
+    set_all_but_core(case, over, RESET_ROWS)
+    edge = case.mute(RESET_ROWS)
+    case.write(TABLE, 1 << 16 | 0x40, at=edge + 6, after=len(case.ops) - 1, resp=RESP_DROPPED)
+    case.noise_until(edge + 7)
+    case.cfg_reset(8)
+    after_reset(case, "cfg", INFO, 0)
+    case.read(ERROR)
+    case.load_rows([0x40], 6)
+    case.wait_ops()
+
+    # Both resets at the minimum length while a term write waits: no CORE
+    set_all_but_core(case, over, RESET_ROWS)
+    edge = case.mute(RESET_ROWS)
+    case.load_term(6, 1, 0x0BB, at=edge + 6, after=len(case.ops) - 1, resp=RESP_DROPPED)
+    case.noise_until(edge + 7)
+    case.core_reset(8, cfg=True)
+    after_reset(case, "both", ERROR)
+    case.load_term(6, 1, 0x3F5)
+    case.wait_ops()
+
+    # Core reset at edges around the answer of a term write, drained and
+    # draining: where the interface leaves the order open, CORE must follow
+    # the response
+    for lane, (drained, offset) in enumerate(((True, 1), (True, 2), (True, 4), (True, 5),
+                                              (False, 1), (False, 2), (False, 3), (False, 15))):
+        if drained:
+            edge = even_ceil(max(case.free + ACCEPT_EDGES, case.now))
+        else:
+            case.unmute()
+            case.stream(20, RESET_ROWS)
+            edge = case.mute(RESET_ROWS) + 6
+        target = case.load_term(11, 1, 0x0CC, lane=lane, at=edge, after=len(case.ops) - 1, loose=True)
+        case.noise_until(edge + offset)
+        case.core_reset(8)
+        after_reset(case, "core", ERROR, link=target)
+        case.write(ERROR, CLEAR_ALL)
+        case.load_term(11, 1, 0x0DD, lane=lane)
+        case.wait_ops()
+    case.unmute()
+    case.stream(30, RESET_ROWS)
+    case.mute(RESET_ROWS)
+    case.finish()
+
+
+
 def main():
     terms = design_terms()
     workload(terms)
@@ -982,10 +1216,10 @@ def main():
     resets_core(terms)
     resets_cfg(terms)
     resets_both(terms)
-    sweep(terms, "core")
-    sweep(terms, "cfg")
-    tree(terms, "mixed", 22)
-    tree(terms, "static", 23)
+    sweeps(terms)
+    trees(terms)
+    errors(terms)
+    error_resets(terms)
 
 
 if __name__ == "__main__":
diff --git a/rtl/top/dpc_axi_slave.v b/rtl/top/dpc_axi_slave.v
index abfd831..167a756 100644
--- a/rtl/top/dpc_axi_slave.v
+++ b/rtl/top/dpc_axi_slave.v
@@ -53,6 +53,7 @@ module dpc_axi_slave (
     reg        read_valid;
     reg [1:0]  read_resp;
     reg [31:0] read_data;
+    reg [5:0]  error_flags;
 
     // Gate every output with the resets, so that ready and valid fall as soon as a reset asserts
     wire accept_enable = rst_n & core_rst_n;
@@ -72,11 +73,12 @@ module dpc_axi_slave (
     wire write_term = write_word == 14'h0004;
     wire write_table = write_word == 14'h0005;
     wire write_stage = write_word[13:2] == 12'h002;
+    wire write_error = write_word == 14'h0003;
     wire full_strobe = &axi_wstrb;
     wire term_okay = write_term & full_strobe & ctrl_mute & (axi_wdata[17:16] < `DPC_TERMS);
     wire table_okay = write_table & full_strobe & ctrl_mute;
     wire command = term_okay | table_okay;
-    wire write_okay = write_ctrl | write_stage | command;
+    wire write_okay = write_ctrl | write_stage | write_error | command;
 
     wire write_accept = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
     wire write_pending = cmd_req | write_valid;
@@ -200,6 +202,7 @@ module dpc_axi_slave (
             14'h0000: read_value = {31'd0, ctrl_mute};
             14'h0001: read_value = {30'd0, cmd_req, ~core_run};
             14'h0002: read_value = {16'h4450, 14'd0, 2'd`DPC_TERMS};
+            14'h0003: read_value = {26'd0, error_flags};
             14'h0004: read_value = {7'd0, term_all, 3'd0, term_lane, term_index, term_cell, term_value};
             14'h0005: read_value = {15'd0, table_all, 5'd0, table_lane, table_row};
             14'h0008: read_value = stage_data[31:0];
@@ -230,6 +233,27 @@ module dpc_axi_slave (
         end
     end
 
+    // Error register: one sticky bit for each cause of SLVERR, set at the
+    // edge that raises the response, cleared by writing 1 to it. Setting
+    // wins over clearing at one edge.
+    wire write_command = write_term | write_table;
+    wire [5:0] error_set;
+    assign error_set[0] = write_accept & write_command & ~ctrl_mute;
+    assign error_set[1] = write_accept & write_command & ~full_strobe;
+    assign error_set[2] = write_accept & write_term & (axi_wdata[17:16] >= `DPC_TERMS);
+    assign error_set[3] = write_accept & ~(write_ctrl | write_stage | write_error | write_command);
+    assign error_set[4] = read_accept & ~read_okay;
+    assign error_set[5] = cmd_req & ~core_rst_n;
+    wire [5:0] error_clear = (write_accept & write_error & axi_wstrb[0]) ? axi_wdata[5:0] : 6'd0;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            error_flags <= 6'd0;
+        end else begin
+            error_flags <= (error_flags & ~error_clear) | error_set;
+        end
+    end
+
     // Merge the written bytes into a staging word
     function [31:0] merge_bytes;
         input [31:0] old_word;
diff --git a/tb/vidalia_dpc_tb.sv b/tb/vidalia_dpc_tb.sv
index a48dc52..5249f4c 100644
--- a/tb/vidalia_dpc_tb.sv
+++ b/tb/vidalia_dpc_tb.sv
@@ -4,7 +4,7 @@
 
 module vidalia_dpc_tb;
 
-    localparam int MAX_CYCLES = 16384;
+    localparam int MAX_CYCLES = 32768;
     localparam int MAX_OPS = 1024;
     localparam int MAX_REPORTS = 20;
     localparam logic [135:0] STIM_IDLE = {4'b0011, 132'b0};
@@ -19,6 +19,7 @@ module vidalia_dpc_tb;
     localparam int RESP_SLVERR = 2;
     localparam int RESP_CORE_RESET = 8'h10;
     localparam int RESP_DROPPED = 8'h20;
+    localparam int NO_LINK = 16'hFFFF;
 
     // Ports
     logic         clk_core = 1'b0;
@@ -94,6 +95,7 @@ module vidalia_dpc_tb;
     logic [31:0]  info_mem [0:15];
 
     string test_name = "workload";
+    string cases_root = "tests/cases/";
     bit    verbose = 1'b0;
     real   period_ns = 0.8889;
     real   drive_ns;
@@ -127,6 +129,7 @@ module vidalia_dpc_tb;
     // Master state
     bit    op_started [0:MAX_OPS-1];
     bit    op_done [0:MAX_OPS-1];
+    logic [1:0] op_bresp [0:MAX_OPS-1];
     int    next_op = 0;
     int    write_latency = 1;
     int    read_latency = 1;
@@ -143,6 +146,8 @@ module vidalia_dpc_tb;
     int    r_held = 0;
     logic [33:0] r_last = '0;
     logic [31:0] last_rdata = '0;
+    bit    awready_before = 1'b0;
+    bit    arready_before = 1'b0;
 
     // Figures
     real   load_start_ns = -1.0;
@@ -206,6 +211,10 @@ module vidalia_dpc_tb;
         return int'(op_mem[i][79:72]);
     endfunction
 
+    function automatic int op_link(int i);
+        return int'(op_mem[i][71:56]);
+    endfunction
+
     // Cells of one lane that are on
     function automatic logic [63:0] cell_span(int start, int count);
         logic [127:0] ones;
@@ -374,10 +383,21 @@ module vidalia_dpc_tb;
     // Check a write response
     function automatic void finish_write(int accept_edge);
         int expected;
+        int offset;
+        bit prompt;
         expected = op_resp(b_wait);
         if (expected == RESP_CORE_RESET) begin
             expected = core_fall_edge > b_accept_edge && core_fall_edge <= b_rise_edge ? RESP_SLVERR : RESP_OKAY;
         end
+
+        // Refusals and register writes are answered at the accepting edge,
+        // unless a core reset met the write first
+        offset = int'(op_mem[b_wait][175:160]) & 16'hFFFC;
+        prompt = expected == RESP_SLVERR || (expected == RESP_OKAY && (offset == 0 || (offset >= 'h20 && offset <= 'h2C)));
+        if (prompt && !(core_fall_edge > b_accept_edge && core_fall_edge <= b_rise_edge) && b_rise_edge != b_accept_edge) begin
+            fail($sformatf("transfer %0d to 0x%04h: BVALID rose after edge %0d, accepted at %0d", b_wait,
+                           op_mem[b_wait][175:160], b_rise_edge - base, b_accept_edge - base));
+        end
         if (verbose) begin
             $display("[%s] transfer %0d write 0x%04h accepted %0d response %0d BRESP %0d", test_name, b_wait,
                      op_mem[b_wait][175:160], b_accept_edge - base, accept_edge - base, axi_bresp);
@@ -386,6 +406,7 @@ module vidalia_dpc_tb;
             fail($sformatf("transfer %0d to 0x%04h: BRESP %0d, expected %0d", b_wait,
                            op_mem[b_wait][175:160], axi_bresp, expected));
         end
+        op_bresp[b_wait] = axi_bresp;
         op_done[b_wait] = 1'b1;
         b_wait = -1;
     endfunction
@@ -401,6 +422,11 @@ module vidalia_dpc_tb;
         end else if (expected != RESP_DROPPED && ((axi_rdata ^ op_mem[r_wait][159:128]) & mask) != 0) begin
             fail($sformatf("transfer %0d from 0x%04h: read 0x%08h, expected 0x%08h under mask 0x%08h",
                            r_wait, op_mem[r_wait][175:160], axi_rdata, op_mem[r_wait][159:128], mask));
+        end else if (expected != RESP_DROPPED && op_link(r_wait) != NO_LINK &&
+                     axi_rdata[5] != (op_bresp[op_link(r_wait)] == 2'(RESP_SLVERR))) begin
+            // ERROR.CORE must agree with the response of the write that the core reset met
+            fail($sformatf("transfer %0d: ERROR.CORE is %0d, but transfer %0d was answered %0d",
+                           r_wait, axi_rdata[5], op_link(r_wait), op_bresp[op_link(r_wait)]));
         end
         last_rdata = axi_rdata;
         op_done[r_wait] = 1'b1;
@@ -429,6 +455,14 @@ module vidalia_dpc_tb;
         if (checks_on && axi_awvalid && axi_wvalid && (axi_awready != axi_wready)) begin
             fail("AWREADY and WREADY differ");
         end
+        if (checks_on && axi_awready && awready_before) begin
+            fail("AWREADY high for a second clk_cfg cycle");
+        end
+        if (checks_on && axi_arready && arready_before) begin
+            fail("ARREADY high for a second clk_cfg cycle");
+        end
+        awready_before = axi_awready;
+        arready_before = axi_arready;
 
         // Write response
         if (axi_bvalid && checks_on) begin
@@ -661,7 +695,7 @@ module vidalia_dpc_tb;
         string folder;
         string variant;
         int handle;
-        folder = {"tests/cases/", test_name};
+        folder = {cases_root, test_name};
         variant = $sformatf("%s/t%0d", folder, design_terms);
         handle = $fopen({variant, "/info.hex"}, "r");
         if (handle != 0) begin
@@ -704,6 +738,7 @@ module vidalia_dpc_tb;
         op_mem[0][191:176] = 16'hFFFF;
         op_mem[0][159:128] = 32'h1;
         op_mem[0][91:88] = 4'hF;
+        op_mem[0][71:56] = 16'(NO_LINK);
         op_mem[1] = '0;
         op_mem[1][250:248] = 3'b101;
         op_mem[1][239:224] = 16'd28;
@@ -711,10 +746,12 @@ module vidalia_dpc_tb;
         op_mem[1][175:160] = 16'h0008;
         op_mem[1][159:128] = 32'h4450_0000;
         op_mem[1][127:96] = 32'hFFFF_0000;
+        op_mem[1][71:56] = 16'(NO_LINK);
         op_count = 2;
         for (int i = 0; i < MAX_OPS; i++) begin
             op_started[i] = 1'b0;
             op_done[i] = 1'b0;
+            op_bresp[i] = '0;
         end
 
         if (random_start) begin
@@ -746,6 +783,7 @@ module vidalia_dpc_tb;
         int period_ps;
         int random_case;
         void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("cases=%s", cases_root));
         verbose = $test$plusargs("verbose");
         void'($value$plusargs("period_ns=%f", period_ns));
         period_ps = int'(period_ns * 1000.0 + 0.5);
@@ -764,7 +802,7 @@ module vidalia_dpc_tb;
         begin
             string folder;
             int handle;
-            folder = {"tests/cases/", test_name, "/info.hex"};
+            folder = {cases_root, test_name, "/info.hex"};
             handle = $fopen(folder, "r");
             if (handle != 0) begin
                 $fclose(handle);
