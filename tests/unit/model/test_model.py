# ===========================================================================
# test_model.py : directed timing checks of the canceller model
# ===========================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (FIRST_EDGE, FixedTracker, Stimulus, gaps, numbered_sample,
                      numbered_value, readback_words, status)
from model import pimc_model as pm
from model.pimc_model import simulate


def run(stim, tracker=None):
    trace = []
    outputs = simulate(stim.pins(), trace=trace, tracker=tracker or FixedTracker())
    return outputs, trace


def events(trace, kind):
    return [event for event in trace if event[0] == kind]


class Reset(unittest.TestCase):

    def test_first_accepted_word(self):
        stim = Stimulus(60)
        stim.packet(FIRST_EDGE - 1, pm.OP_READ_STATUS, tag=1)
        stim.packet(FIRST_EDGE, pm.OP_READ_STATUS, tag=2)
        outputs, _ = run(stim)

        self.assertEqual(outputs[:3], [None, None, None])
        self.assertTrue(all(output == (0, 0, 0) for output in outputs[3:FIRST_EDGE + 2]))
        words = readback_words(outputs)
        self.assertEqual([edge for edge, _ in words], [FIRST_EDGE + 2, FIRST_EDGE + 3, FIRST_EDGE + 4])
        self.assertTrue(all(pm.decode_readback(word)[0] == 2 for _, word in words))

    def test_reset_in_traffic(self):
        stim = Stimulus(200)
        for edge in range(30, 200, 4):
            stim.sample(edge, numbered_sample(edge))
            stim.receive(edge + 13, pm.receive_word((edge, 1), (2, 3)))
        pins = stim.pins()
        for edge in range(100, 116):
            pins[edge] = (0,) + pins[edge][1:]
        outputs = simulate(pins, tracker=FixedTracker())

        self.assertTrue(all(output == (0, 0, 0) for output in outputs[103:119]))
        self.assertEqual(outputs[102][0], 0)
        self.assertNotEqual(outputs[102], (0, 0, 0))
        # rst_n high again at 116, so words at 119 on are taken
        self.assertEqual(outputs[120][:2], (1, 0))
        self.assertEqual(pm.split_output(outputs[120][2])[0], (106, 1))


class Acceptance(unittest.TestCase):

    def test_sample_spacing(self):
        stim = Stimulus(80)
        stim.sample(30, numbered_sample(0))
        stim.sample(33, numbered_sample(1))
        stim.sample(34, numbered_sample(2))
        stim.packet(50, pm.OP_READ_STATUS, tag=9)
        outputs, trace = run(stim)

        self.assertEqual(status(outputs, 9)["TX_DROPPED"], 1)
        self.assertEqual([event[3] for event in events(trace, "frame")], [0, 1])
        self.assertEqual([event[1] for event in events(trace, "frame")], [31, 35])

    def test_write_timing(self):
        stim = Stimulus(200)
        stim.write(20, pm.FRAME_DELAY, 2)
        for n in range(12):
            stim.sample(30 + 10 * n, numbered_sample(n))
        stim.write(30 + 10 * 9 + 1, pm.DELAY_A0, 7)
        stim.write(30 + 10 * 10 + 2, pm.DELAY_A0, 3)
        _, trace = run(stim)

        reads = {event[2]: event[4] for event in events(trace, "history") if event[3] == 0}
        self.assertEqual(reads[9], numbered_value(2, 0))
        self.assertEqual(reads[10], numbered_value(3, 0))
        self.assertEqual(reads[11], numbered_value(8, 0))


class Readback(unittest.TestCase):

    def test_priority(self):
        stim = Stimulus(80)
        stim.packet(40, pm.OP_READ_STATUS, tag=5)
        stim.receive(41, pm.receive_word((1, 2), (3, 4)))
        stim.receive(42, pm.receive_word((5, 6), (7, 8)))
        stim.receive(45, pm.receive_word((9, 9), (9, 9)))
        outputs, _ = run(stim)

        self.assertEqual(outputs[42][:2], (1, 0))
        self.assertEqual(outputs[43][:2], (1, 0))
        self.assertEqual(pm.split_output(outputs[43][2]), ((5, 6), (7, 8)))
        self.assertEqual([edge for edge, _ in readback_words(outputs)], [44, 45, 47])
        self.assertEqual(outputs[46][:2], (1, 0))
        self.assertEqual(outputs[48], (0, 0, outputs[47][2]))

    def test_queue_full(self):
        stim = Stimulus(120)
        for tag in range(1, 5):
            stim.packet(59 + tag, pm.OP_READ_STATUS, tag=tag)
        stim.packet(100, pm.OP_READ_STATUS, tag=6)
        outputs, _ = run(stim)

        tags = [pm.decode_readback(word)[0] for _, word in readback_words(outputs)]
        self.assertEqual(tags, [1, 1, 1, 2, 2, 2, 3, 3, 3, 6, 6, 6])
        self.assertEqual(status(outputs, 6)["RDBK_DROPPED"], 1)

    def test_queue_full_under_traffic(self):
        stim = Stimulus(120)
        for edge in range(59, 71):
            stim.receive(edge, pm.receive_word((edge, 0), (0, 0)))
        for tag in range(1, 4):
            stim.packet(59 + tag, pm.OP_READ_STATUS, tag=tag)
        stim.packet(100, pm.OP_READ_STATUS, tag=6)
        outputs, _ = run(stim)

        words = readback_words(outputs)
        self.assertEqual(words[0][0], 72)
        self.assertEqual([pm.decode_readback(word)[0] for _, word in words], [1, 1, 1, 2, 2, 2, 6, 6, 6])
        self.assertEqual(status(outputs, 6)["RDBK_DROPPED"], 1)

    def test_coefficient_words(self):
        stim = Stimulus(60)
        stim.packet(30, pm.OP_READ_COEFFICIENTS, address=0x06, tag=0xA5)
        outputs, _ = run(stim)

        words = [pm.decode_readback(word) for _, word in readback_words(outputs)]
        self.assertEqual(words, [(0xA5, pm.KIND_COEFFICIENT, tap, 2 << 32) for tap in range(4)])


class History(unittest.TestCase):

    def test_delay_limits_at_frame_delay_zero(self):
        stim = Stimulus(1400)
        stim.write(20, pm.DELAY_B0, 255)
        stim.write(21, pm.DELAY_A1, 255)
        stim.write(22, pm.DELAY_B1, 1)
        for n in range(300):
            stim.sample(30 + 4 * n, numbered_sample(n))
        _, trace = run(stim)

        zero = (0, 0)
        for event in events(trace, "history"):
            n, antenna, band_a, band_b = event[2], event[3], event[4], event[5]
            if antenna == 0:
                self.assertEqual(band_a, numbered_value(n, 0))
                self.assertEqual(band_b, numbered_value(n - 255, 1) if n >= 255 else zero)
            else:
                self.assertEqual(band_a, numbered_value(n - 255, 2) if n >= 255 else zero)
                self.assertEqual(band_b, numbered_value(n - 1, 3) if n >= 1 else zero)

    def test_overwritten_entry(self):
        stim = Stimulus(1400)
        stim.write(20, pm.FRAME_DELAY, 40)
        stim.write(21, pm.DELAY_A1, 255)
        stim.write(22, pm.DELAY_B1, 245)
        for n in range(300):
            stim.sample(30 + 4 * n, numbered_sample(n))
        _, trace = run(stim)

        for event in events(trace, "history"):
            n = event[2]
            if event[3] == 1 and 245 <= n < 290:
                self.assertEqual(event[4], numbered_value(n + 1, 2))
                self.assertEqual(event[5], numbered_value(n - 245, 3))


class Pairing(unittest.TestCase):

    def traffic(self, offset, frame_delay, count=100):
        stim = Stimulus()
        stim.write(20, pm.FRAME_DELAY, frame_delay)
        edge = 30
        receive_edges = []
        for n, gap in enumerate(gaps(count)):
            stim.sample(edge, numbered_sample(n))
            stim.receive(edge + offset, pm.receive_word((n, -n), (-n, n)))
            receive_edges.append(edge + offset)
            edge += gap
        stim.packet(edge + offset + 20, pm.OP_READ_STATUS, tag=7)
        stim.extend(edge + offset + 40)
        outputs, _ = run(stim)
        return outputs, receive_edges

    def test_offsets(self):
        for offset in (13, 20):
            outputs, receive_edges = self.traffic(offset, offset - 13)
            for n, edge in enumerate(receive_edges):
                self.assertEqual(outputs[edge + 1][:2], (1, 0))
                self.assertEqual(pm.split_output(outputs[edge + 1][2]), ((n, -n), (-n, n)))
            counters = status(outputs, 7)
            self.assertEqual(counters["RX_UNPAIRED"], 0)
            self.assertEqual(counters["FRAME_UNPAIRED"], 0)

    def test_wrong_frame_delay(self):
        outputs, _ = self.traffic(20, 6)
        counters = status(outputs, 7)
        self.assertEqual(counters["RX_UNPAIRED"], 100)
        self.assertEqual(counters["FRAME_UNPAIRED"], 100)


class FrameDelayChange(unittest.TestCase):

    def test_overlap(self):
        stim = Stimulus(120)
        stim.sample(30, numbered_sample(0))
        stim.write(31, pm.FRAME_DELAY, 3)
        stim.sample(34, numbered_sample(1))
        stim.packet(100, pm.OP_READ_STATUS, tag=3)
        outputs, trace = run(stim)

        # Sample 0 meets the tap again at 34, three edges after its own frame
        self.assertEqual([(event[1], event[3]) for event in events(trace, "frame")], [(31, 0), (38, 1)])
        self.assertEqual([event[1] for event in events(trace, "overlap")], [34])
        self.assertEqual(status(outputs, 3)["FRAME_OVERLAP"], 1)

    def test_passed_tap(self):
        stim = Stimulus(120)
        stim.write(20, pm.FRAME_DELAY, 20)
        stim.sample(30, numbered_sample(0))
        stim.sample(34, numbered_sample(1))
        stim.write(36, pm.FRAME_DELAY, 2)
        stim.sample(38, numbered_sample(2))
        stim.packet(100, pm.OP_READ_STATUS, tag=3)
        outputs, trace = run(stim)

        # Samples 0 and 1 are older than the new tap, so they start no frame
        self.assertEqual([(event[1], event[3]) for event in events(trace, "frame")], [(41, 2)])
        self.assertEqual(status(outputs, 3)["FRAME_OVERLAP"], 0)


class Tracker(unittest.TestCase):
    """Samples every 5 edges from 26 at W = 24, so frame k starts at 38 + 5k."""

    def traffic(self, length=800, skip_receive=()):
        stim = Stimulus(length)
        stim.write(FIRST_EDGE, pm.FRAME_DELAY, 11)
        stim.write(FIRST_EDGE + 1, pm.TRK_CTRL, 1)
        for k, edge in enumerate(range(26, length - 30, 5)):
            stim.sample(edge, numbered_sample(k))
            if k not in skip_receive:
                stim.receive(edge + 24, pm.receive_word((k, 0), (0, k)))
        return stim

    def test_snapshot_commit_and_clear(self):
        stim = self.traffic()
        stim.packet(243, pm.OP_READ_STATUS, tag=1)
        stim.packet(244, pm.OP_READ_STATUS, tag=2)
        stim.packet(402, pm.OP_READ_STATUS, tag=3)
        stim.packet(403, pm.OP_READ_STATUS, tag=4)
        stim.packet(409, pm.OP_READ_COEFFICIENTS, address=0, tag=5)
        stim.packet(410, pm.OP_READ_COEFFICIENTS, address=0, tag=6)
        stim.packet(500, pm.OP_WRITE, pm.TRK_CTRL, data=3)
        stim.packet(509, pm.OP_READ_COEFFICIENTS, address=0, tag=7)
        stim.packet(510, pm.OP_READ_COEFFICIENTS, address=0, tag=8)
        stim.packet(790, pm.OP_READ_STATUS, tag=9)
        stimulus_tracker = FixedTracker()
        outputs, trace = run(stim, stimulus_tracker)

        frames = {event[2]: event for event in events(trace, "frame")}
        snapshots = [(frames[event[2]][1], event[3]) for event in events(trace, "snapshot")]
        self.assertEqual(snapshots[:2], [(83, 0), (403, 1)])
        self.assertEqual(snapshots[2], (568, 0))
        self.assertEqual([event[1] for event in events(trace, "update")][:2], [96, 416])
        self.assertEqual([(event[1], event[3]) for event in events(trace, "commit")], [(410, 0)])
        self.assertEqual([event[1] for event in events(trace, "init")], [FIRST_EDGE, 502])
        self.assertEqual([event[1] for event in events(trace, "frame") if event[7]], [38, 503])

        self.assertEqual(status(outputs, 1)["RECURSION_CYCLES"], 0)
        self.assertEqual(status(outputs, 2)["RECURSION_CYCLES"], 148)
        self.assertEqual(status(outputs, 3)["UPDATES"], 0)
        self.assertEqual(status(outputs, 4)["UPDATES"], 1)
        self.assertEqual(status(outputs, 9)["UPDATES"], 1)

        coefficients = {}
        for _, word in readback_words(outputs):
            tag, kind, tap, payload = pm.decode_readback(word)
            if kind == pm.KIND_COEFFICIENT:
                value = (pm.arith.signed(payload, 16), pm.arith.signed(payload >> 16, 16))
                coefficients.setdefault(tag, []).append(value)
        self.assertEqual(coefficients[5], [(0, 0)] * 4)
        self.assertEqual(coefficients[6], [(17, -1), (18, -2), (19, -3), (20, -4)])
        self.assertEqual(coefficients[7], coefficients[6])
        self.assertEqual(coefficients[8], [(0, 0)] * 4)

        snap_z, shift, error, trk_r, trk_q = stimulus_tracker.updates[0]
        self.assertEqual((shift, trk_r, trk_q), (5, 0x100, 0))
        self.assertEqual(error, (36, 0))

    def test_abandon(self):
        stim = self.traffic(length=300, skip_receive=(9,))
        stim.packet(290, pm.OP_READ_STATUS, tag=1)
        outputs, trace = run(stim)

        frames = {event[2]: event for event in events(trace, "frame")}
        self.assertEqual([event[1] for event in events(trace, "abandon")], [96])
        self.assertEqual([frames[event[2]][1] for event in events(trace, "snapshot")], [83, 98])
        counters = status(outputs, 1)
        self.assertEqual((counters["SNAP_ABANDONED"], counters["FRAME_UNPAIRED"],
                          counters["RX_UNPAIRED"]), (1, 1, 0))

    def test_with_tracker_numerics(self):
        from model import tracker_math

        stim = self.traffic(length=1200)
        stim.packet(1190, pm.OP_READ_STATUS, tag=1)
        outputs = simulate(stim.pins())

        counters = status(outputs, 1)
        self.assertEqual(counters["UPDATES"], 3)
        self.assertEqual(counters["RECURSION_CYCLES"], tracker_math.RECURSION_CYCLES(4))


if __name__ == "__main__":
    unittest.main()
