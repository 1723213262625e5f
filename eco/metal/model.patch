--- a/model/csc_model/regs.py
+++ b/model/csc_model/regs.py
@@ -0,0 +1,73 @@
+"""Cycle model of the ID and interrupt registers (csc_regs) and of the Doppler backlog behind IRQ_STATUS bit 6."""
+
+ID = 0x000
+IRQ_STATUS = 0x010
+IRQ_ENABLE = 0x014
+
+DOP_DROP = 1 << 0
+SYN_OVERRUN = 1 << 1
+SEARCH_OVERRUN = 1 << 2
+SEARCH_DONE = 1 << 3
+NO_CANDIDATE = 1 << 4
+FRAME_START = 1 << 5
+DOP_BACKLOG = 1 << 6
+
+# ID and implemented IRQ_STATUS bits
+RELEASES = {
+    "1.0": (0x4353_4301, 0x3F),
+    "1.1": (0x4353_4301, 0x3F),
+    "1.2": (0x4353_4302, 0x7F),
+}
+
+FIFO_DEPTH = 4
+
+
+class DopplerBacklog:
+    """Records in the Doppler FIFO and the dop_ output register, one call per clk edge."""
+
+    def __init__(self):
+        self.count = 0
+        self.valid = False
+        self.drop = False
+
+    @property
+    def waiting(self):
+        return self.count + int(self.valid)
+
+    @property
+    def full(self):
+        return self.count == FIFO_DEPTH and self.valid
+
+    def events(self):
+        """IRQ_STATUS event bits of the current cycle."""
+        return (DOP_DROP if self.drop else 0) | (DOP_BACKLOG if self.full else 0)
+
+    def step(self, push=False, ready=False):
+        """One edge, with a record pushed and dop_tready as given."""
+        write = push and self.count < FIFO_DEPTH
+        read = self.count != 0 and (not self.valid or ready)
+        self.drop = push and not write
+        self.count += int(write) - int(read)
+        self.valid = read or (self.valid and not ready)
+
+
+class Registers:
+    """ID, IRQ_STATUS, IRQ_ENABLE and the core's irq flop, one call per clk edge."""
+
+    def __init__(self, release="1.2"):
+        self.id, self.bits = RELEASES[release]
+        self.status = 0
+        self.enable = 0
+        self.irq = False
+
+    def read(self, address):
+        return {ID: self.id, IRQ_STATUS: self.status, IRQ_ENABLE: self.enable}[address]
+
+    def step(self, events=0, write=None):
+        """One edge. events holds the event bits of the cycle, write an (address, data) pair in its execute cycle."""
+        address, data = write if write is not None else (None, 0)
+        clear = data if address == IRQ_STATUS else 0
+        self.irq = bool(self.status & self.enable)
+        self.status = ((self.status & ~clear) | events) & self.bits
+        if address == IRQ_ENABLE:
+            self.enable = data & self.bits
--- a/model/tests/test_regs.py
+++ b/model/tests/test_regs.py
@@ -0,0 +1,153 @@
+import random
+
+import pytest
+
+from csc_model.ramp import DOPPLER_CAPACITY, Ramp
+from csc_model.regs import (
+    DOP_BACKLOG,
+    DOP_DROP,
+    FIFO_DEPTH,
+    FRAME_START,
+    ID,
+    IRQ_ENABLE,
+    IRQ_STATUS,
+    SEARCH_DONE,
+    DopplerBacklog,
+    Registers,
+)
+
+
+def edge(backlog, registers, push=False, ready=False, events=0, write=None):
+    registers.step(backlog.events() | events, write)
+    backlog.step(push, ready)
+
+
+def fill(backlog, registers, records):
+    for _ in range(records):
+        edge(backlog, registers, push=True)
+        edge(backlog, registers)
+
+
+def test_id_by_release():
+    assert Registers().read(ID) == 0x4353_4302
+    assert Registers("1.1").read(ID) == 0x4353_4301
+    assert Registers("1.0").read(ID) == 0x4353_4301
+
+
+def test_backlog_sets_bit_after_first_full_cycle():
+    backlog = DopplerBacklog()
+    registers = Registers()
+    fill(backlog, registers, DOPPLER_CAPACITY - 1)
+    assert backlog.waiting == DOPPLER_CAPACITY - 1 and not backlog.full
+    assert registers.status == 0
+
+    edge(backlog, registers, push=True)
+    assert (backlog.count, backlog.valid) == (FIFO_DEPTH, True)
+    assert backlog.full and registers.status == 0
+    edge(backlog, registers)
+    assert registers.status == DOP_BACKLOG
+
+
+def test_drop_follows_backlog_bit():
+    backlog = DopplerBacklog()
+    registers = Registers()
+    fill(backlog, registers, DOPPLER_CAPACITY)
+    assert registers.status == DOP_BACKLOG
+
+    edge(backlog, registers, push=True)
+    assert backlog.drop and backlog.waiting == DOPPLER_CAPACITY
+    assert registers.status == DOP_BACKLOG
+    edge(backlog, registers)
+    assert registers.status == DOP_BACKLOG | DOP_DROP
+
+
+def test_clear_holds_while_backlog_full():
+    backlog = DopplerBacklog()
+    registers = Registers()
+    fill(backlog, registers, DOPPLER_CAPACITY)
+    for _ in range(3):
+        edge(backlog, registers, write=(IRQ_STATUS, DOP_BACKLOG))
+        assert registers.status == DOP_BACKLOG
+
+    # a clear in the last full cycle still loses
+    edge(backlog, registers, ready=True, write=(IRQ_STATUS, DOP_BACKLOG))
+    assert backlog.waiting == DOPPLER_CAPACITY - 1
+    assert registers.status == DOP_BACKLOG
+    edge(backlog, registers, write=(IRQ_STATUS, DOP_BACKLOG))
+    assert registers.status == 0
+    edge(backlog, registers)
+    assert registers.status == 0
+
+
+@pytest.mark.parametrize("bit", range(7))
+def test_event_beats_clear_on_every_bit(bit):
+    registers = Registers()
+    registers.step(events=1 << bit)
+    registers.step(events=1 << bit, write=(IRQ_STATUS, 0xFFFF_FFFF))
+    assert registers.read(IRQ_STATUS) == 1 << bit
+    registers.step(write=(IRQ_STATUS, 1 << bit))
+    assert registers.read(IRQ_STATUS) == 0
+
+
+def test_clear_leaves_bits_written_zero():
+    registers = Registers()
+    registers.step(events=0x7F)
+    registers.step(write=(IRQ_STATUS, DOP_BACKLOG | FRAME_START))
+    assert registers.read(IRQ_STATUS) == 0x1F
+    registers.step(write=(IRQ_STATUS, ~SEARCH_DONE & 0xFFFF_FFFF))
+    assert registers.read(IRQ_STATUS) == SEARCH_DONE
+
+
+def test_backlog_raises_irq_only_when_enabled():
+    backlog = DopplerBacklog()
+    registers = Registers()
+    edge(backlog, registers, write=(IRQ_ENABLE, 0x3F))
+    fill(backlog, registers, DOPPLER_CAPACITY)
+    edge(backlog, registers)
+    assert registers.status == DOP_BACKLOG and not registers.irq
+
+    edge(backlog, registers, write=(IRQ_ENABLE, 0xFFFF_FFFF))
+    assert registers.read(IRQ_ENABLE) == 0x7F and not registers.irq
+    edge(backlog, registers)
+    assert registers.irq
+
+    # irq falls one edge after the clear
+    edge(backlog, registers, ready=True)
+    edge(backlog, registers, write=(IRQ_STATUS, DOP_BACKLOG))
+    assert registers.status == 0 and registers.irq
+    edge(backlog, registers)
+    assert not registers.irq
+
+
+def test_release_1_1_has_no_bit_6():
+    backlog = DopplerBacklog()
+    registers = Registers("1.1")
+    edge(backlog, registers, write=(IRQ_ENABLE, 0x7F))
+    fill(backlog, registers, DOPPLER_CAPACITY + 1)
+    assert registers.read(IRQ_ENABLE) == 0x3F
+    assert registers.read(IRQ_STATUS) == DOP_DROP
+
+
+def test_capacity_agrees_with_chirp_model():
+    ramp = Ramp(last_chirp=255)
+    ramp.set_run(True)
+    backlog = DopplerBacklog()
+    drops = 0
+    for _ in range(DOPPLER_CAPACITY + 3):
+        ramp.strobe()
+        backlog.step(push=True)
+        drops += backlog.drop
+        for _ in range(28):
+            backlog.step()
+        assert backlog.waiting == ramp.doppler_held
+        assert backlog.full == (ramp.doppler_held == DOPPLER_CAPACITY)
+    assert drops == ramp.dop_drops == 3
+
+
+def test_four_in_fifo_means_output_register_full():
+    rng = random.Random(7)
+    backlog = DopplerBacklog()
+    for _ in range(20000):
+        backlog.step(push=rng.random() < 0.5, ready=rng.random() < 0.3)
+        assert backlog.count <= FIFO_DEPTH
+        assert backlog.count < FIFO_DEPTH or backlog.valid
