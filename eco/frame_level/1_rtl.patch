diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -41,6 +41,11 @@
      - ``model/timing.py``
      - ``convergence_cycles(chain)``, ``research_publications(chain)``, ``Timing(high_rate)``
      - core cycles of convergence signals, ring writes and the publication of re-search frames
+   * - Interrupt (from release 1.4)
+     - ``model/interrupt.py``
+     - ``IrqEnable``, ``irq_status(pending, frame_level, flags)``, ``Interrupt``, then ``step`` per ``clk_sys`` edge,
+       ``interrupt(cycles)``
+     - ``IRQ_ENABLE`` readback, ``IRQ_STATUS`` and ``irq`` in each ``clk_sys`` cycle
 
 Samples are tuples ``(re, im)`` of Python integers. ``>>`` on Python integers is the arithmetic shift of the
 specification.
@@ -58,6 +63,7 @@
    python3 -m model.units monitor --in adc.txt --out records.txt
    python3 -m model.units despreader --in ring.txt --out frames.txt --records records.txt --chips chips.txt
    python3 -m model.units chain --in adc.txt --out frames.txt --rate high --coef channel0.txt
+   python3 -m model.interrupt --in cycles.txt --out irq.txt
 
 .. list-table:: Options
    :header-rows: 1
@@ -111,6 +117,13 @@
      - chain
      - ``CTRL``; default 0x00004107, the reset value with ``RX_EN`` set
 
+The interrupt model counts ``clk_sys`` cycles from the release of ``rst_sys_n``. Each input line is one cycle:
+``FRAME_STATUS.PENDING``, the ``IRQ_STATUS`` flags in bits 4:1, and the ``IRQ_ENABLE`` word of a write that ends
+in that cycle, or ``-``. Each output line holds ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` as seen in that cycle, so
+a write shows in ``IRQ_ENABLE`` and ``IRQ_STATUS.FRAME`` on the next line and in ``irq`` on the line after.
+``python3 tests/model/run_interrupt.py`` holds the model to the rules of ``FRAME_LEVEL`` and shows that a fault
+put into it is caught.
+
 The canceller prints ``converged at canceller sample N`` for each convergence signal. The monitor writes one line
 per record: the input sample index ``c`` at which it is delivered, the 32-bit record as delivered, and 1 when it
 asks ring control to set the burst flag of the record before it. The despreader and the chain write one line per
diff -ruN a/model/interrupt.py b/model/interrupt.py
--- a/model/interrupt.py
+++ b/model/interrupt.py
@@ -0,0 +1,95 @@
+import argparse
+import sys
+
+ENABLE_BITS = 0x1F
+FLAG_BITS = 0x1E
+LEVEL_SHIFT = 8
+LEVEL_BITS = 0x7
+
+
+class IrqEnable:
+    def __init__(self):
+        self.clear()
+
+    # rst_sys_n only, a core reset keeps both fields
+    def clear(self):
+        self.enable = 0
+        self.frame_level = 0
+
+    def write(self, word):
+        self.enable = word & ENABLE_BITS
+        self.frame_level = (word >> LEVEL_SHIFT) & LEVEL_BITS
+
+    def read(self):
+        return self.frame_level << LEVEL_SHIFT | self.enable
+
+
+def frame_flag(pending, frame_level):
+    return int(pending > frame_level)
+
+
+def irq_status(pending, frame_level, flags=0):
+    return (flags & FLAG_BITS) | frame_flag(pending, frame_level)
+
+
+class Interrupt:
+    def __init__(self):
+        self.irq_enable = IrqEnable()
+        self.irq = 0
+
+    def clear(self):
+        self.irq_enable.clear()
+        self.irq = 0
+
+    def status(self, pending, flags=0):
+        return irq_status(pending, self.irq_enable.frame_level, flags)
+
+    def step(self, pending, flags=0, write=None):
+        """One clk_sys edge. pending and flags are held in the cycle that the edge ends, and write is the
+        IRQ_ENABLE word of a transfer that ends in that cycle. Returns irq after the edge."""
+        self.irq = int(self.status(pending, flags) & self.irq_enable.enable != 0)
+        if write is not None:
+            self.irq_enable.write(write)
+        return self.irq
+
+
+def interrupt(cycles):
+    """(IRQ_STATUS, IRQ_ENABLE, irq) in each clk_sys cycle from a rst_sys_n release, for cycles of
+    (pending, flags, write or None)."""
+    model = Interrupt()
+    rows = []
+    for pending, flags, write in cycles:
+        rows.append((model.status(pending, flags), model.irq_enable.read(), model.irq))
+        model.step(pending, flags, write)
+    return rows
+
+
+def read_cycles(path):
+    cycles = []
+    with open(path) as handle:
+        for line in handle:
+            if not line.strip() or line.startswith("#"):
+                continue
+            pending, flags, write = line.split()
+            cycles.append((int(pending, 0), int(flags, 0), None if write == "-" else int(write, 0)))
+    return cycles
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="IRQ_STATUS, IRQ_ENABLE and irq per clk_sys cycle")
+    parser.add_argument("--in", dest="input", required=True,
+                        help="one clk_sys cycle a line: PENDING, IRQ_STATUS flags, IRQ_ENABLE word written or -")
+    parser.add_argument("--out", dest="output", required=True)
+    arguments = parser.parse_args(argv)
+
+    rows = interrupt(read_cycles(arguments.input))
+    command = "python3 -m model.interrupt " + " ".join(sys.argv[1:] if argv is None else argv)
+    with open(arguments.output, "w") as handle:
+        handle.write("# " + command + "\n")
+        handle.write("# irq_status irq_enable irq\n")
+        for status, enable, irq in rows:
+            handle.write(f"0x{status:02x} 0x{enable:08x} {irq}\n")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/rtl/rx_apb_regs.sv b/rtl/rx_apb_regs.sv
--- a/rtl/rx_apb_regs.sv
+++ b/rtl/rx_apb_regs.sv
@@ -132,6 +132,7 @@
   logic [4:1]  irq_flags;
   logic [4:0]  irq_status;
   logic [4:0]  irq_enable;
+  logic [2:0]  frame_level;
 
   // address decode
   assign sys_space       = apb_paddr[11:5] == 7'd0;
@@ -163,7 +164,7 @@
   assign write_commit = apb_psel && apb_penable && apb_pready && apb_pwrite;
 
   // clk_sys registers
-  assign irq_status = {irq_flags, frame_pending != 4'd0};
+  assign irq_status = {irq_flags, frame_pending > {1'b0, frame_level}};
 
   always_comb begin
     case (apb_paddr[4:2])
@@ -171,7 +172,7 @@
       3'd1: sys_read_data = {31'd0, rate_sel};
       3'd2: sys_read_data = {28'd0, pending, !sys_core_rst_n, rate_lo, rate_hi};
       3'd3: sys_read_data = {27'd0, irq_status};
-      3'd4: sys_read_data = {27'd0, irq_enable};
+      3'd4: sys_read_data = {21'd0, frame_level, 3'd0, irq_enable};
       3'd5: sys_read_data = {17'd0, frame_head, frame_pending, frame_rd_count, frame_wr_count};
       default: sys_read_data = 32'd0;
     endcase
@@ -213,9 +214,10 @@
   // a flag set in the cycle of its write-one-to-clear stays set
   always_ff @(posedge sys_clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
-      irq_flags  <= '0;
-      irq_enable <= '0;
-      irq        <= 1'b0;
+      irq_flags   <= '0;
+      irq_enable  <= '0;
+      frame_level <= '0;
+      irq         <= 1'b0;
     end else begin
       for (int flag = 1; flag <= 4; flag++) begin
         if (write_commit && irq_status_hit && apb_pwdata[flag]) begin
@@ -235,7 +237,8 @@
         irq_flags[4] <= 1'b1;
       end
       if (write_commit && irq_enable_hit) begin
-        irq_enable <= apb_pwdata[4:0];
+        irq_enable  <= apb_pwdata[4:0];
+        frame_level <= apb_pwdata[10:8];
       end
       irq <= |(irq_status & irq_enable);
     end
diff -ruN a/tests/model/run_interrupt.py b/tests/model/run_interrupt.py
--- a/tests/model/run_interrupt.py
+++ b/tests/model/run_interrupt.py
@@ -0,0 +1,118 @@
+#!/usr/bin/env python3
+"""Holds the interrupt model to the rules of IRQ_ENABLE.FRAME_LEVEL, then to the same rules with one fault put into
+the model at a time, each of which must be caught."""
+import sys
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parents[2]
+sys.path.insert(0, str(ROOT))
+
+from model import interrupt
+
+# written word, readback
+READBACK = [
+    (0x00000000, 0x000),
+    (0x0000001F, 0x01F),
+    (0x00000700, 0x700),
+    (0x000000E0, 0x000),
+    (0xFFFFF800, 0x000),
+    (0xFFFFFFFF, 0x71F),
+    (0x000005A5, 0x505),
+]
+
+# pending, flags, IRQ_ENABLE write; then IRQ_STATUS, IRQ_ENABLE and irq seen in each cycle
+TRACE = [
+    (3, 0x00, 0x201, 0x01, 0x000, 0),
+    (3, 0x00, None, 0x01, 0x201, 0),
+    (3, 0x00, None, 0x01, 0x201, 1),
+    (2, 0x00, None, 0x00, 0x201, 1),
+    (2, 0x00, 0x101, 0x00, 0x201, 0),
+    (2, 0x00, None, 0x01, 0x101, 0),
+    (2, 0x02, 0x702, 0x03, 0x101, 1),
+    (8, 0x02, None, 0x03, 0x702, 1),
+    (8, 0x00, 0x001, 0x01, 0x702, 1),
+    (0, 0x00, None, 0x00, 0x001, 0),
+    (1, 0x00, 0x700, 0x01, 0x001, 0),
+    (1, 0x00, None, 0x00, 0x700, 1),
+    (1, 0x00, None, 0x00, 0x700, 0),
+]
+
+
+def check():
+    misses = []
+
+    register = interrupt.IrqEnable()
+    for word, expected in READBACK:
+        register.write(word)
+        if register.read() != expected:
+            misses.append(f"IRQ_ENABLE written 0x{word:08x} reads 0x{register.read():03x}, not 0x{expected:03x}")
+    register.clear()
+    if register.read() != 0:
+        misses.append("IRQ_ENABLE is not 0 after rst_sys_n")
+
+    for level in range(8):
+        for pending in range(9):
+            expected = 1 if pending > level else 0
+            if interrupt.irq_status(pending, level) != expected:
+                misses.append(f"FRAME at FRAME_LEVEL {level} and PENDING {pending} is not {expected}")
+
+    # at the reset value the flag is release 1.3's
+    for pending in range(9):
+        if interrupt.Interrupt().status(pending) != (pending != 0):
+            misses.append(f"FRAME at the reset value and PENDING {pending} differs from release 1.3")
+
+    model = interrupt.Interrupt()
+    model.step(1, 0, 0x001)
+    model.step(1, 0)
+    model.clear()
+    if (model.irq, model.irq_enable.read()) != (0, 0):
+        misses.append("irq or IRQ_ENABLE is not 0 after rst_sys_n")
+
+    rows = interrupt.interrupt([(pending, flags, write) for pending, flags, write, *_ in TRACE])
+    for cycle, (row, step) in enumerate(zip(rows, TRACE)):
+        if tuple(row) != tuple(step[3:]):
+            misses.append(f"cycle {cycle}: status, enable, irq {row}, not {step[3:]}")
+    return misses
+
+
+def mutant_step(self, pending, flags=0, write=None):
+    if write is not None:
+        self.irq_enable.write(write)
+    self.irq = int(self.status(pending, flags) & self.irq_enable.enable != 0)
+    return self.irq
+
+
+MUTANTS = [
+    ("FRAME set at PENDING equal to FRAME_LEVEL", interrupt, "frame_flag",
+     lambda pending, level: int(pending >= level)),
+    ("FRAME_LEVEL taken from bits 7:5", interrupt, "LEVEL_SHIFT", 5),
+    ("bits 7:5 kept", interrupt, "ENABLE_BITS", 0xFF),
+    ("a write reaches irq one cycle early", interrupt.Interrupt, "step", mutant_step),
+]
+
+
+def main():
+    outcomes = []
+    misses = check()
+    for miss in misses:
+        print(f"  {miss}")
+    outcomes.append(("the model follows the rules", not misses))
+
+    for name, owner, attribute, value in MUTANTS:
+        original = getattr(owner, attribute)
+        setattr(owner, attribute, value)
+        try:
+            caught = bool(check())
+        finally:
+            setattr(owner, attribute, original)
+        outcomes.append((f"caught: {name}", caught))
+
+    for name, passed in outcomes:
+        print(f"{'PASS' if passed else 'FAIL'} {name}")
+    passed = sum(1 for _, ok in outcomes if ok)
+    print(f"{passed} passed, {len(outcomes) - passed} failed")
+    return 0 if passed == len(outcomes) else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
