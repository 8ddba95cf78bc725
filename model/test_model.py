"""Self-test of the reference model: python3 -m unittest model.test_model"""

import math
import os
import struct
import unittest
from fractions import Fraction

from model.vfpu_model import (
    ADDR_CTRL, ADDR_FLAGS, ADDR_ID, BINARY16, BINARY32, CSEL_FORWARD, CSEL_NONE, EXPECT,
    INEXACT, INVALID, LANES, NET_BROADCAST, NET_OWN, NET_ROTATE, NET_SKEW, NO_ADDEND_FP16,
    NO_ADDEND_FP32, OP_FMA, OP_XFORM, OVERFLOW, RDN, RNE, RTZ, RUP, UNDERFLOW, Instruction,
    ModelError, Slot, cfma, encode, replay)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
PROGRAMS = ['r1_exact', 'fp32_random', 'fp16_random', 'backtoback', 'xform', 'network',
            'collisions', 'flags', 'core_reset', 'axi_reset', 'workload_fp32', 'workload_fp16']

TWO = Fraction(2)
MODES = (RNE, RTZ, RDN, RUP)


def f32(value):
    return encode(value, BINARY32)


def c32(real, imag=0):
    return f32(imag) << 32 | f32(real)


def h16(value):
    return encode(value, BINARY16)


def run(a, b, c=NO_ADDEND_FP32, rm=RNE, ftz=False, daz=False, **controls):
    return cfma(a, b, c, fp16=False, rm=rm, ftz=ftz, daz=daz, **controls)


class ExactSum(unittest.TestCase):
    def test_addend_below_products(self):
        for rm in MODES:
            word, flags = run(c32(1, 1), c32(1, 1), c32(TWO ** -100), rm)
            self.assertEqual(word, 0x40000000_0D800000)
            self.assertEqual(flags, 0)

    def test_products_below_addend_cancel(self):
        t = TWO ** -63
        for rm in MODES:
            word, flags = run(c32(t, t), c32(t, t), c32(1), rm)
            self.assertEqual(word & 0xFFFFFFFF, 0x3F800000)
            self.assertEqual(flags, 0)

    def test_residue_below_window(self):
        t = TWO ** -63
        a = c32(t * (1 + TWO ** -23), t)
        for rm in MODES:
            word, flags = run(a, c32(t, t), c32(1), rm)
            self.assertEqual(word & 0xFFFFFFFF, 0x3F800001 if rm == RUP else 0x3F800000)
            self.assertEqual(flags, INEXACT)

    def test_fp16_products_cancel(self):
        pair = h16(256) << 16 | h16(256)
        a = pair << 32 | pair
        tiny = h16(TWO ** -24) << 16 | h16(TWO ** -24)
        word, flags = cfma(a, a, tiny << 32 | tiny, fp16=True, rm=RNE, ftz=False, daz=False)
        self.assertEqual(word, 0x7C000001_7C000001)
        self.assertEqual(flags, (OVERFLOW | INEXACT) * 0x11)
        word, flags = cfma(a, a, tiny << 32 | tiny, fp16=True, rm=RTZ, ftz=True, daz=False)
        self.assertEqual(word, 0x7BFF0000_7BFF0000)
        self.assertEqual(flags, (OVERFLOW | INEXACT | UNDERFLOW) * 0x11)

    def test_checker_can_fail(self):
        t = TWO ** -63
        word, _ = run(c32(t * (1 + TWO ** -23), t), c32(t, t), c32(1), RUP)
        with self.assertRaises(AssertionError):
            self.assertEqual(word & 0xFFFFFFFF, 0x3F800000)


class KnownResults(unittest.TestCase):
    def test_fused_product(self):
        # 0.1f * 10 - 1 is exactly 2^-26, where a separate multiply gives 0
        word, flags = run(0x3DCCCCCD, 0x41200000, c32(-1))
        self.assertEqual(word & 0xFFFFFFFF, 0x32800000)
        self.assertEqual(flags, 0)

    def test_complex_product_and_controls(self):
        a, b, c = c32(1, 2), c32(3, 4), c32(1, 1)
        self.assertEqual(run(a, b)[0], c32(-5, 10))
        self.assertEqual(run(a, b, conj_b=True)[0], c32(11, 2))
        self.assertEqual(run(a, b, neg_p=True)[0], c32(5, -10))
        self.assertEqual(run(a, b, c, neg_c=True)[0], c32(-6, 9))

    def test_overflow_by_mode(self):
        largest = 0x7F7FFFFF
        expected = {RNE: 0x7F800000, RTZ: largest, RDN: largest, RUP: 0x7F800000}
        for rm in MODES:
            word, flags = run(largest, c32(2), rm=rm)
            self.assertEqual(word & 0xFFFFFFFF, expected[rm])
            self.assertEqual(flags, OVERFLOW | INEXACT)
        word, _ = run(largest | 1 << 31, c32(2), rm=RDN)
        self.assertEqual(word & 0xFFFFFFFF, 0xFF800000)

    def test_invalid_and_nan(self):
        self.assertEqual(run(c32(0), 0x7F800000), (0x7FC00000_7FC00000, INVALID))
        # inf*1 - inf*1 in the real part, inf*1 + inf*1 in the imaginary part
        word, flags = run(0x7F800000_7F800000, c32(1, 1))
        self.assertEqual(word, 0x7F800000_7FC00000)
        self.assertEqual(flags, INVALID)
        self.assertEqual(run(0x7FA00000, c32(1)), (0x7FC00000_7FC00000, INVALID))
        self.assertEqual(run(0x7FE00000, c32(1)), (0x7FC00000_7FC00000, 0))

    def test_subnormal_results(self):
        self.assertEqual(run(0x00000001, c32(1)), (0x00000001, 0))
        self.assertEqual(run(0x00000001, c32(Fraction(1, 2))), (0, UNDERFLOW | INEXACT))
        self.assertEqual(run(0x00000001, c32(Fraction(1, 2)), rm=RUP)[0], 0x00000001)
        self.assertEqual(run(0x00000001, c32(1), ftz=True), (0, UNDERFLOW | INEXACT))
        self.assertEqual(run(0x80000001, c32(1), ftz=True), (0x80000000, UNDERFLOW | INEXACT))
        self.assertEqual(run(0x00000001, c32(1), daz=True), (0, 0))

    def test_exact_zero_signs(self):
        self.assertEqual(run(0x80000000, c32(1))[0] & 0xFFFFFFFF, 0x80000000)
        self.assertEqual(run(c32(1), c32(1), c32(-1))[0] & 0xFFFFFFFF, 0)
        self.assertEqual(run(c32(1), c32(1), c32(-1), rm=RDN)[0] & 0xFFFFFFFF, 0x80000000)
        self.assertEqual(cfma(0, 0, NO_ADDEND_FP16, fp16=True, rm=RNE, ftz=False, daz=False),
                         (0, 0))

    def test_fp16_rounding(self):
        third = h16(Fraction(1, 3))
        self.assertEqual(third, 0x3555)
        one = h16(1)
        word, flags = cfma(one << 32, third << 32, NO_ADDEND_FP16, fp16=True, rm=RNE,
                           ftz=False, daz=False)
        self.assertEqual(word >> 32, third)
        self.assertEqual(flags, 0)


def words(value):
    return [value] * LANES


class SlotTiming(unittest.TestCase):
    def setUp(self):
        self.slot = Slot()
        self.slot.load(0, words(c32(1)))
        self.slot.load(1, words(c32(2)))
        self.slot.load(2, words(c32(3)))
        self.slot.wait()

    def beats(self):
        self.slot.end()
        return [beat[0][0] for beat in self.slot.beats]

    def test_load_then_read(self):
        self.slot.load(1, words(c32(5)))
        self.slot.issue(Instruction(ra=0, rb=1, csel=CSEL_NONE))
        self.slot.load(1, words(c32(7)))
        self.slot.idle(1)
        self.slot.issue(Instruction(ra=0, rb=1, csel=CSEL_NONE))
        self.assertEqual(self.beats(), [c32(2), c32(7)])

    def test_forwarding_distance(self):
        for index in range(3):
            self.slot.issue(Instruction(ra=0, rb=index, csel=CSEL_NONE))
        self.slot.issue(Instruction(ra=0, rb=0, csel=CSEL_FORWARD))
        self.slot.issue(Instruction(ra=0, rb=0, csel=CSEL_FORWARD))
        self.assertEqual(self.beats()[3:], [c32(2), c32(3)])

    def test_accumulator_distance(self):
        self.slot.issue(Instruction(ra=0, rb=2, csel=CSEL_NONE, acc_we=1, acc=1))
        self.slot.issue(Instruction(ra=0, rb=0, csel=5))
        self.slot.issue(Instruction(ra=0, rb=0, csel=5))
        self.slot.issue(Instruction(ra=0, rb=0, csel=5))
        self.assertEqual(self.beats()[1:], [c32(1), c32(1), c32(4)])

    def test_transform_stall_and_chains(self):
        first = self.slot.issue(Instruction(op=OP_XFORM, steps=1, ra=0, rb=0, csel=CSEL_NONE))
        second = self.slot.issue(Instruction(ra=0, rb=0, csel=CSEL_FORWARD))
        self.assertEqual(second - first, 3)
        self.assertEqual(self.beats(), [c32(1), c32(2), c32(3), c32(2)])

    def test_unloaded_register(self):
        self.slot.issue(Instruction(op=OP_XFORM, steps=2, ra=0, rb=0, csel=CSEL_NONE))
        self.assertRaises(ModelError, self.slot.end)

    def test_network_modes(self):
        for index in range(8):
            self.slot.load(10 + index, [c32(100 * index + lane) for lane in range(LANES)])
        self.slot.idle(1)
        for net, sel in ((NET_BROADCAST, 5), (NET_ROTATE, 3), (NET_SKEW, 1)):
            self.slot.issue(Instruction(ra=0, rb=10, csel=CSEL_NONE, net=net, sel=sel))
        self.slot.end()
        beats = [beat[0] for beat in self.slot.beats]
        self.assertEqual(beats[0], [c32(5)] * LANES)
        self.assertEqual(beats[1], [c32((lane + 3) % LANES) for lane in range(LANES)])
        self.assertEqual(beats[2], [c32(100 * lane + (lane + 1) % LANES) for lane in range(LANES)])

    def test_registers(self):
        self.assertEqual(self.slot.axi_read(ADDR_ID), 0x56460100 | LANES)
        self.slot.axi_write(ADDR_CTRL, 0xFF)
        self.assertEqual(self.slot.axi_read(ADDR_CTRL), 0xF)
        self.slot.issue(Instruction(ra=0, rb=0, rc=1, csel=0))
        self.assertRaises(ModelError, self.slot.axi_read, ADDR_FLAGS)

    def test_core_reset(self):
        self.slot.issue(Instruction(ra=0, rb=1, csel=CSEL_NONE, acc_we=1, acc=0))
        self.slot.core_reset(10)
        self.slot.issue(Instruction(ra=0, rb=1, csel=4))
        self.slot.issue(Instruction(ra=0, rb=1, csel=CSEL_FORWARD))
        self.assertEqual(self.beats()[1:], [c32(2), c32(2)])
        kinds = [record.kind for record in self.slot.records if record.kind is not None]
        self.assertEqual(kinds[-7:], [7, 10, 2, EXPECT, 2, EXPECT, 0])

    def test_instruction_fields(self):
        instruction = Instruction(op=OP_XFORM, fp16=1, ra=63, rb=1, rc=2, csel=6, acc_we=1,
                                  acc=3, neg_p=1, neg_c=0, conj_b=1, net=3, sel=5, steps=16)
        self.assertEqual(Instruction.decode(instruction.encode()), instruction)
        self.assertEqual(Instruction(op=OP_FMA, ra=1).encode(), 1 << 46 | 1 << 39)


def single(value):
    """FP32 bits of an exactly representable number, through the host's float."""
    bits, = struct.unpack('<I', struct.pack('<f', float(value)))
    assert Fraction(struct.unpack('<f', struct.pack('<I', bits))[0]) == Fraction(value)
    return bits


def pair(real, imag=0):
    return single(imag) << 32 | single(real)


def real_part(word):
    return Fraction(struct.unpack('<f', struct.pack('<I', word & 0xFFFFFFFF))[0])


def round_single(value, mode):
    """FP32 bits of a nonzero value in the normal range, rounded by mode."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / TWO ** (exponent - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest:
        half = Fraction(1, 2)
        if mode == RNE:
            up = rest > half or (rest == half and kept % 2 == 1)
        else:
            up = (mode == RUP and sign == 0) or (mode == RDN and sign == 1)
        kept += int(up)
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    return sign << 31 | (exponent + 127) << 23 | (kept - (1 << 23))


class SkewedMatrix(unittest.TestCase):
    """Row q of X in register BASE + q, lane (c + q) mod LANES holding X[q][c].

    Every a is 1 and there is no addend, so each result is the b that the
    lane received (an XFORM adds up its chain's b values step by step).
    """

    BASE = 40

    def setUp(self):
        self.slot = Slot()
        self.lanes = self.slot.lanes
        self.matrix = [[pair(1 + 16 * q + c, q - c) for c in range(self.lanes)]
                       for q in range(self.lanes)]
        for index in range(self.BASE):
            self.slot.load(index, [pair(1)] * self.lanes)
        for q, row in enumerate(self.matrix):
            skewed = [None] * self.lanes
            for c, element in enumerate(row):
                skewed[(c + q) % self.lanes] = element
            self.slot.load(self.BASE + q, skewed)
        self.slot.wait()

    def beats(self):
        self.slot.end()
        return [beat[0] for beat in self.slot.beats]

    def steps(self, beats, chain=0):
        """b of each step of one chain, from the running sums."""
        sums = [[real_part(word) for word in beat] for beat in beats[chain::3]]
        previous = [[0] * self.lanes] + sums[:-1]
        return [[now - before for now, before in zip(row, earlier)]
                for row, earlier in zip(sums, previous)]

    def real(self, q, c):
        return real_part(self.matrix[q][c])

    def test_column_fma(self):
        for sel in range(8):
            self.slot.issue(Instruction(op=OP_FMA, ra=0, rb=self.BASE, csel=CSEL_NONE,
                                        net=NET_SKEW, sel=sel))
        for sel, beat in enumerate(self.beats()):
            c = sel % self.lanes
            self.assertEqual(beat, [self.matrix[i][c] for i in range(self.lanes)])

    def test_column_walk_wraps(self):
        first = self.lanes - 2
        count = self.lanes + 3
        self.slot.issue(Instruction(op=OP_XFORM, steps=count, ra=0, rb=self.BASE,
                                    csel=CSEL_NONE, net=NET_SKEW, sel=first))
        beats = self.beats()
        self.assertEqual(len(beats), 3 * count)
        for chain in range(3):
            for s, received in enumerate(self.steps(beats, chain)):
                c = (first + s) % self.lanes
                self.assertEqual(received, [self.real(i, c) for i in range(self.lanes)])

    def test_row_fma_and_walk(self):
        for q in range(self.lanes):
            self.slot.issue(Instruction(op=OP_FMA, ra=0, rb=self.BASE + q, csel=CSEL_NONE,
                                        net=NET_ROTATE, sel=q))
        self.slot.issue(Instruction(op=OP_XFORM, steps=self.lanes - 1, ra=0, rb=self.BASE + 1,
                                    csel=CSEL_NONE, net=NET_ROTATE, sel=1))
        beats = self.beats()
        for q in range(self.lanes):
            self.assertEqual(beats[q], self.matrix[q])
        for s, received in enumerate(self.steps(beats[self.lanes:])):
            self.assertEqual(received, [self.real(1 + s, i) for i in range(self.lanes)])

    def test_broadcast_and_own_lane_in_a_walk(self):
        self.slot.issue(Instruction(op=OP_XFORM, steps=3, ra=0, rb=self.BASE, csel=CSEL_NONE,
                                    net=NET_BROADCAST, sel=self.lanes + 1))
        self.slot.issue(Instruction(op=OP_XFORM, steps=3, ra=0, rb=self.BASE, csel=CSEL_NONE,
                                    net=NET_OWN, sel=3))
        beats = self.beats()
        for s, received in enumerate(self.steps(beats[:9])):
            # lane 1 of row s holds X[s][(1 - s) mod LANES]
            self.assertEqual(received, [self.real(s, (1 - s) % self.lanes)] * self.lanes)
        for s, received in enumerate(self.steps(beats[9:])):
            self.assertEqual(received, [self.real(s, (i - s) % self.lanes)
                                        for i in range(self.lanes)])

    def test_interface_example(self):
        # 6 lanes, sel 2, rb 10: at step 1 lane 5 takes lane 2, register 15, X[5][3]
        slot = Slot(lanes=6)
        matrix = [[pair(1 + 16 * q + c) for c in range(6)] for q in range(6)]
        for q in range(6):
            slot.load(10 + q, [matrix[q][(lane - q) % 6] for lane in range(6)])
        for index in range(20, 26):
            slot.load(index, [pair(1)] * 6)
        slot.wait()
        self.assertEqual(slot.registers[2][15], matrix[5][3])
        slot.issue(Instruction(op=OP_XFORM, steps=2, ra=20, rb=10, csel=CSEL_NONE,
                               net=NET_SKEW, sel=2))
        slot.end()
        beats = [beat[0] for beat in slot.beats]
        self.assertEqual(beats[0][5], matrix[5][2])
        self.assertEqual(real_part(beats[3][5]) - real_part(beats[0][5]), 1 + 16 * 5 + 3)


class WindowEnd(unittest.TestCase):
    """Two small terms that the window cuts, against an anchor on a midpoint."""

    ANCHOR = 1 + TWO ** -12
    UNIT = TWO ** -123

    def check(self, product_scale, addend_scale, expected):
        ai = product_scale * TWO ** -63
        bi = TWO ** -60
        cr = addend_scale * self.UNIT
        value = self.ANCHOR * self.ANCHOR - ai * bi + cr
        a = pair(self.ANCHOR, ai)
        b = pair(self.ANCHOR, bi)
        for rm in MODES:
            with self.subTest(product=product_scale, addend=addend_scale, rm=rm):
                self.assertEqual(round_single(value, rm), expected[rm])
                word, flags = cfma(a, b, single(cr), fp16=False, rm=rm, ftz=False, daz=False)
                self.assertEqual(word & 0xFFFFFFFF, expected[rm])
                self.assertEqual(flags, INEXACT)
                # the same sum as the imaginary part: ar*bi + ai*br + ci
                imag_a = pair(self.ANCHOR, -ai)
                imag_b = pair(bi, self.ANCHOR)
                word, _ = cfma(imag_a, imag_b, single(cr) << 32, fp16=False, rm=rm, ftz=False,
                               daz=False)
                self.assertEqual(word >> 32, expected[rm])

    def test_midpoint_plus_a_quarter(self):
        self.assertEqual(round_single(self.ANCHOR * self.ANCHOR + self.UNIT / 4, RNE), 0x3F801001)
        self.check(Fraction(5, 4), Fraction(3, 2),
                   {RNE: 0x3F801001, RTZ: 0x3F801000, RDN: 0x3F801000, RUP: 0x3F801001})

    def test_midpoint_minus_a_quarter(self):
        self.check(Fraction(3, 2), Fraction(5, 4),
                   {RNE: 0x3F801000, RTZ: 0x3F801000, RDN: 0x3F801000, RUP: 0x3F801001})

    def test_small_terms_cancel(self):
        self.check(Fraction(3, 2), Fraction(3, 2),
                   {RNE: 0x3F801000, RTZ: 0x3F801000, RDN: 0x3F801000, RUP: 0x3F801001})


class Programs(unittest.TestCase):
    def test_programs_match_model(self):
        for name in PROGRAMS:
            with self.subTest(program=name):
                path = os.path.join(CASES, name + '.hex')
                with open(path) as handle:
                    lines = handle.read().splitlines()
                self.assertIn('generated by model/gen_cases.py', lines[0].lower())
                records = [line for line in lines if not line.startswith('//')]
                self.assertTrue(all(len(line) == 150 for line in records))
                self.assertLess(len(records), 3000)
                recorded, produced = replay(path)
                self.assertEqual(recorded, produced)


if __name__ == '__main__':
    unittest.main()
