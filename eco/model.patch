diff -ru a/model/test_vsb_model.py b/model/test_vsb_model.py
--- a/model/test_vsb_model.py
+++ b/model/test_vsb_model.py
@@ -191,6 +191,54 @@
             self.assertEqual(model.Config.from_registers({**model.RESET_VALUES, **config.registers()}), config)
 
 
+class ErrorCounts(unittest.TestCase):
+    def test_bit_one_counts(self):
+        counts = model.ErrorCounts()
+        for response in (model.OKAY, model.EXOKAY, model.SLVERR, model.DECERR):
+            counts.accept(bresp=response)
+            counts.accept(rresp=response)
+        self.assertEqual((counts.writes, counts.reads), (2, 2))
+
+    def test_first_middle_and_last_beat(self):
+        # The bench's read bursts of 16 beats with an error on beat 0, 8 and 15
+        counts = model.ErrorCounts()
+        for errored in (0, 8, 15):
+            for beat in range(16):
+                counts.accept(rresp=model.SLVERR if beat == errored else model.OKAY)
+        self.assertEqual((counts.writes, counts.reads), (0, 3))
+
+    def test_both_in_one_cycle(self):
+        counts = model.ErrorCounts()
+        counts.accept(bresp=model.DECERR, rresp=model.SLVERR)
+        self.assertEqual(counts.registers(), {model.WRITE_ERRORS: 1, model.READ_ERRORS: 1})
+
+    def test_saturates_and_holds(self):
+        counts = model.ErrorCounts()
+        for _ in range(model.COUNTER_LIMIT - 1):
+            counts.accept(bresp=model.SLVERR, rresp=model.DECERR)
+        self.assertEqual((counts.writes, counts.reads), (0xFFFE, 0xFFFE))
+        for _ in range(100):
+            counts.accept(bresp=model.SLVERR, rresp=model.DECERR)
+        self.assertEqual((counts.writes, counts.reads), (0xFFFF, 0xFFFF))
+
+    def test_reset_clears(self):
+        counts = model.ErrorCounts()
+        counts.accept(bresp=model.SLVERR, rresp=model.SLVERR)
+        counts.reset()
+        counts.accept(rresp=model.DECERR)
+        self.assertEqual((counts.writes, counts.reads), (0, 1))
+
+    def test_read_packets(self):
+        registers = model.Registers()
+        counts = model.ErrorCounts()
+        counts.accept(bresp=model.SLVERR)
+        registers.status.update(counts.registers())
+        for address in (model.INFO, model.WRITE_ERRORS, model.READ_ERRORS, model.STRIDE):
+            registers.apply(model.read_packet(address))
+        self.assertEqual(registers.readback, [(model.INFO, 0x020A), (model.WRITE_ERRORS, 1), (model.READ_ERRORS, 0),
+                                              (model.STRIDE, 5)])
+
+
 class Vectors(unittest.TestCase):
     def test_check_finds_a_changed_vector(self):
         with tempfile.TemporaryDirectory() as folder:
diff -ru a/model/vsb_model.py b/model/vsb_model.py
--- a/model/vsb_model.py
+++ b/model/vsb_model.py
@@ -15,7 +15,11 @@
 BASE_HI = (0x05, 0x07, 0x09)
 H_FRONT, H_SYNC, H_BACK, V_FRONT, V_SYNC, V_BACK = range(0x10, 0x16)
 GEN = 0x20
+WRITE_ERRORS = 0x31
+READ_ERRORS = 0x32
 INFO = 0x3F
+VERSION = 2
+STAGE_BANKS = 10
 
 RESET_VALUES = {
     CTRL: 0, LIVE_WIDTH: 640, LIVE_HEIGHT: 480, STRIDE: 5,
@@ -24,6 +28,7 @@
 }
 
 OPCODE_WRITE, OPCODE_COMMIT, OPCODE_READ = 1, 2, 3
+OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3
 SUBSAMPLE_CODES = {1: 0, 2: 1, 4: 2}
 
 # SIZES
@@ -334,6 +339,44 @@
     return PROJECTION_NONE if quotient == PROJECTION_NONE else quotient + 1
 
 
+# STATUS
+COUNTER_LIMIT = 0xFFFF
+
+
+def info_value(stage_banks=STAGE_BANKS):
+    return VERSION << 8 | stage_banks
+
+
+def is_error(response):
+    """Bit 1 of BRESP or RRESP tells SLVERR and DECERR from OKAY and EXOKAY."""
+    return bool(response & 2)
+
+
+class ErrorCounts:
+    """WRITE_ERRORS and READ_ERRORS, cleared by sys_rst_n and held at 0xFFFF.
+
+    A response counts when it is accepted with bit 1 of its response set. It is otherwise taken as
+    OKAY, so the counts change no commit and no data.
+    """
+
+    def __init__(self):
+        self.writes = 0
+        self.reads = 0
+
+    def reset(self):
+        self.writes = self.reads = 0
+
+    def accept(self, bresp=None, rresp=None):
+        """One fab_clk cycle: the B response and the R beat accepted in it, None for none."""
+        if bresp is not None and is_error(bresp):
+            self.writes = min(self.writes + 1, COUNTER_LIMIT)
+        if rresp is not None and is_error(rresp):
+            self.reads = min(self.reads + 1, COUNTER_LIMIT)
+
+    def registers(self):
+        return {WRITE_ERRORS: self.writes, READ_ERRORS: self.reads}
+
+
 # COMMAND PACKETS
 def write_packet(address, data):
     return [(OPCODE_WRITE << 12) | address, data & 0xFFFF]
@@ -360,6 +403,7 @@
         self.generation = 0
         self.bad_packets = 0
         self.readback = []
+        self.status = {INFO: info_value()}
 
     def store(self, address, data):
         """A WRITE's value as the register keeps it: unused bits cleared, codes and sizes limited."""
@@ -372,6 +416,12 @@
             data = min(data, 4320)
         return data
 
+    def read(self, address):
+        """A READ returns the staged copy of a configuration register, else the status value."""
+        if address in self.staged:
+            return self.staged[address]
+        return self.status.get(address, 0)
+
     def apply(self, words):
         words = list(words)
         while words:
@@ -388,7 +438,7 @@
             elif opcode == OPCODE_COMMIT:
                 self.pending = dict(self.staged)
             elif opcode == OPCODE_READ:
-                self.readback = readback_queue(self.readback + [(address, self.staged.get(address, 0))])
+                self.readback = readback_queue(self.readback + [(address, self.read(address))])
             else:
                 self.bad_packets += 1
 
