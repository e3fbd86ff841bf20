import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import jtl_model as jtl  # noqa: E402

ALL_LANES = (1 << jtl.LANES) - 1
W = 16


def lane_cycles(count, gate, active, drops=None, start=0):
    """Every lane valid with a start of multiframe every W cycles, except the lanes in drops[n]."""
    drops = drops or {}
    cycles = []
    for n in range(start, start + count):
        valid = ALL_LANES & ~drops.get(n, 0)
        somf = ALL_LANES if n % W == 0 else 0
        cycles.append(jtl.LaneCycle(valid, somf, value_at(gate, n), value_at(active, n)))
    return cycles


def value_at(value, n):
    return value(n) if callable(value) else value


def losses(reports, start=0):
    return {start + n: report.lost for n, report in enumerate(reports) if report.lost}


class LaneLossTest(unittest.TestCase):

    def test_mid_traffic_loss(self):
        active = 0x0F
        gate = 0x3F  # lanes 4 and 5 pending
        drops = {20: 0x04, 21: 0x04, 22: 0x04, 40: 0x24}
        reports = jtl.LaneSync().run(lane_cycles(64, gate, active, drops))

        self.assertEqual(losses(reports), {21: 0x04, 41: 0x04})
        self.assertEqual(reports[20].sync, 0x3F)
        self.assertEqual(reports[21].sync, 0x3B)
        self.assertEqual(reports[32].sync, 0x3B)
        self.assertEqual(reports[33].sync, 0x3F)
        self.assertEqual(reports[41].sync, 0x1B)

    def test_lane_leaves_and_joins_at_change(self):
        boundary = 48
        old, new = 0x0F, 0x1E  # lane 0 leaves, lane 4 joins

        def active(n):
            return old if n < boundary else new

        def gate(n):
            lanes = old if n < boundary + W else 0
            return lanes | (new if n >= 8 else 0)

        cases = {
            "loss at B - 2": (boundary - 2, 0x01),
            "loss at B - 1": (boundary - 1, 0x10),
        }
        for name, (cycle, lost) in cases.items():
            with self.subTest(case=name):
                reports = jtl.LaneSync().run(lane_cycles(80, gate, active, {cycle: 0x11}))
                self.assertEqual(losses(reports), {cycle + 1: lost})

    def test_change_to_disabled_set(self):
        boundary = 48

        def active(n):
            return 0x0F if n < boundary else 0

        def gate(n):
            return 0x0F if n < boundary + W else 0

        reports = jtl.LaneSync().run(lane_cycles(80, gate, active, {boundary - 2: 0x01}))
        self.assertEqual(losses(reports), {boundary - 1: 0x01})
        reports = jtl.LaneSync().run(lane_cycles(80, gate, active, {boundary - 1: 0x0F}))
        self.assertEqual(losses(reports), {})

    def test_link_drop_on_every_lane(self):
        active = 0x27
        gate = 0x2F  # lane 3 pending, lanes 6 and 7 closed
        drops = {0: 0x04, 10: ALL_LANES}  # lane 2 misses the start of multiframe
        reports = jtl.LaneSync().run(lane_cycles(14, gate, active, drops))
        self.assertEqual(losses(reports), {11: 0x23})

        collector = jtl.EventCollector()
        registers = jtl.ErrorRegisters()
        registers.edge(write=("IRQ_ENABLE", jtl.lane_lost_bits(ALL_LANES)))
        for report in reports:
            collector.add(jtl.lane_lost_bits(report.lost))
        registers.edge(snapshot=collector.snapshot())
        self.assertEqual(registers.error, 0x0023_0000)
        self.assertFalse(registers.irq)
        registers.edge(snapshot=collector.snapshot())
        self.assertEqual(registers.error, 0x0023_0000)
        self.assertTrue(registers.irq)

    def test_loss_with_clearing_write(self):
        drops = {5: 0x02, 20: 0x02}
        reports = jtl.LaneSync().run(lane_cycles(24, 0x03, 0x03, drops))
        self.assertEqual(losses(reports), {6: 0x02, 21: 0x02})

        collector = jtl.EventCollector()
        registers = jtl.ErrorRegisters()
        for report in reports[:10]:
            collector.add(jtl.lane_lost_bits(report.lost))
        registers.edge(snapshot=collector.snapshot())
        self.assertEqual(registers.error, 1 << 17)

        for report in reports[10:]:
            collector.add(jtl.lane_lost_bits(report.lost))
        registers.edge(snapshot=collector.snapshot(), write=("ERROR", 1 << 17))
        self.assertEqual(registers.error, 1 << 17)

        registers.edge(snapshot=collector.snapshot(), write=("ERROR", 1 << 17))
        self.assertEqual(registers.error, 0)

    def test_clear_leaves_other_bits(self):
        registers = jtl.ErrorRegisters()
        registers.edge(snapshot=jtl.lane_lost_bits(0x82) | jtl.DROPPED)
        registers.edge(snapshot=jtl.lane_lost_bits(0x08), write=("ERROR", 1 << 17))
        self.assertEqual(registers.error, jtl.lane_lost_bits(0x88) | jtl.DROPPED)
        registers.edge(write=("ERROR", 0xFF00_0000))
        self.assertEqual(registers.error, jtl.lane_lost_bits(0x88) | jtl.DROPPED)

    def test_loss_after_dclk_reset(self):
        lanes = jtl.LaneSync()
        collector = jtl.EventCollector()
        registers = jtl.ErrorRegisters()

        # Lane 3 lost, then the reset before a snapshot
        for report in lanes.run(lane_cycles(24, 0x0F, 0x0F, {20: 0x08})):
            collector.add(jtl.lane_lost_bits(report.lost))
        self.assertEqual(collector.events, jtl.lane_lost_bits(0x08))
        lanes.reset()
        collector.reset()

        # Link down and no set after the reset
        reports = lanes.run(lane_cycles(16, 0, 0, {n: ALL_LANES for n in range(16)}))
        self.assertEqual(losses(reports), {})

        # Commit at 8, B at 32, lane 0 lost at 40
        def gate(n):
            return 0x0F if n >= 8 else 0

        def active(n):
            return 0x0F if n >= 32 else 0

        reports = lanes.run(lane_cycles(48, gate, active, {40: 0x01}))
        self.assertEqual(losses(reports), {41: 0x01})
        for report in reports:
            collector.add(jtl.lane_lost_bits(report.lost))
        registers.edge(snapshot=collector.snapshot())
        self.assertEqual(registers.error, jtl.lane_lost_bits(0x01))

    def test_active_lane_needs_open_gate(self):
        cycle = jtl.LaneCycle(ALL_LANES, ALL_LANES, 0x07, 0x0F)
        with self.assertRaises(jtl.ScheduleError):
            jtl.LaneSync().step(cycle)


class ErrorRegisterTest(unittest.TestCase):

    def test_interrupt_one_cycle_after_bits(self):
        registers = jtl.ErrorRegisters()
        registers.edge(write=("IRQ_ENABLE", 0xFFFF_FFFF))
        self.assertEqual(registers.irq_enable, jtl.ERROR_BITS)

        registers.edge(snapshot=jtl.lane_lost_bits(0x40))
        self.assertFalse(registers.irq)
        registers.edge()
        self.assertTrue(registers.irq)

        registers.edge(write=("IRQ_ENABLE", 0xFF << jtl.LANE_SKEW_SHIFT))
        self.assertTrue(registers.irq)
        registers.edge()
        self.assertFalse(registers.irq)

        registers.edge(write=("IRQ_ENABLE", jtl.lane_lost_bits(0x40)))
        registers.edge(write=("ERROR", jtl.lane_lost_bits(0x40)))
        self.assertTrue(registers.irq)
        registers.edge()
        self.assertFalse(registers.irq)

    def test_reserved_bits(self):
        registers = jtl.ErrorRegisters()
        registers.edge(snapshot=0xFFFF_FFFF)
        self.assertEqual(registers.error, 0x00FF_FF07)

    def test_apb_reset(self):
        registers = jtl.ErrorRegisters()
        registers.edge(write=("IRQ_ENABLE", jtl.lane_lost_bits(ALL_LANES)))
        registers.edge(snapshot=jtl.lane_lost_bits(0x10))
        registers.edge()
        self.assertTrue(registers.irq)

        registers.reset()
        self.assertEqual((registers.error, registers.irq_enable, registers.irq), (0, 0, False))

        registers.edge(snapshot=jtl.lane_lost_bits(0x10))
        registers.edge()
        self.assertEqual(registers.error, jtl.lane_lost_bits(0x10))
        self.assertFalse(registers.irq)


if __name__ == "__main__":
    unittest.main()
