"""Reference model of the vfpu_slot: exact complex FMA arithmetic and the slot.

The arithmetic is done on integers, never on floats. Every term of a real or
imaginary part is an exact integer times a power of two, so we add the three
terms exactly and round the sum once.

    from model.vfpu_model import cfma
    word, flags = cfma(a, b, c, fp16=False, rm=RNE, ftz=False, daz=False)

Arithmetic rules, per real and imaginary part (IEEE 754 binary32 and binary16):

* real = ar*br - ai*bi + cr and imag = ar*bi + ai*br + ci, rounded once.
  ``conj_b`` negates bi first, ``neg_p`` negates both products, ``neg_c`` the
  addend. The caller passes the addend word actually used; "no addend" is -0
  in every part (``NO_ADDEND_FP32``, ``NO_ADDEND_FP16``).
* Rounding modes 0 RNE, 1 RTZ, 2 RDN, 3 RUP. Flag bits 0 inexact,
  1 underflow, 2 overflow, 3 invalid. FP16 pair 0 goes to [3:0] and pair 1 to
  [7:4]. FP32 uses [3:0]. A complex result's flags are the OR of its parts.
* ``daz`` turns every subnormal input part (a, b and c words) into a zero of
  its sign before anything else.
* Tininess is detected before rounding: the exact result is nonzero and its
  magnitude is below the smallest normal. A tiny inexact result raises
  underflow. With ``ftz`` a tiny result becomes a zero of the exact result's
  sign and raises underflow and inexact.
* Overflow gives infinity or the largest finite number, as the rounding mode
  says, and raises overflow and inexact.
* Any NaN input to a part, or an invalid operation, gives the canonical quiet
  NaN (0x7FC00000, FP16 0x7E00). Invalid is raised for a signaling NaN among
  the part's five inputs, for infinity times zero in either product, and for
  infinities of opposite sign among the three terms when no NaN is present.
* An exact zero sum is -0 when every term is -0, or when the mode is RDN and
  the terms are not all of one sign, and +0 otherwise. A product's sign is the
  XOR of its factors' signs after the sign controls, and a zero product is a
  zero term.

The design review's exactness cases, worked by hand (FP32 unless noted):

* ar = br = ai = bi = 1.0, cr = 2^-100: real = 1 - 1 + 2^-100 = 2^-100
  exactly (0x0D800000), no flags.
* ar = br = ai = bi = 2^-63, cr = 1.0: both products are 2^-126 with opposite
  signs, real = 1.0 exactly (0x3F800000) with no inexact.
* ar = 2^-63(1 + 2^-23), the rest 2^-63, cr = 1.0: real = 1 + 2^-149, which
  is inexact. RUP gives 0x3F800001, the other modes 0x3F800000.
* FP16 a = b = 256(1+i), c = 2^-24(1+i): real = 65536 - 65536 + 2^-24 =
  2^-24 exactly (0x0001, tiny but exact, so no underflow). The imaginary
  part is 131072 + 2^-24 and overflows.

The slot model (``Slot``) is driven with the records of a test program, in
the order the testbench drives them, and fills in every EXPECT record and the
data of every AXI_READ. It counts clk edges. A LOAD or ISSUE goes in the
cycle after the previous one was accepted, an ISSUE waits while issue_stall
is high (3S edges after an XFORM of S steps), and IDLE n lets n edges pass.
From these edges it applies the interface timing exactly:

* a micro-op issued at edge m sees a load accepted at edge n when m >= n + 2,
* it sees the forwarding register and the accumulators as written by the
  micro-ops issued at m - 3 or earlier,
* CTRL and LANE_MASK are taken at the edge where its instruction is accepted.

After an AXI access, a WAIT or a reset, every earlier micro-op and load counts
as long finished. A core reset clears the forwarding registers, the
accumulators and FLAGS. A register reset returns CTRL and LANE_MASK to their
reset values. The model refuses a program whose outcome the format leaves
open (a read of a register never loaded, a FLAGS access with results still
in flight, a register reset while a transform expands, or a first micro-op
after a register reset that reads the register loaded just before it, since
the driver's wait for issue_stall may fall on either side) with ModelError.

    slot = Slot()
    slot.load(0, [word] * 8)
    slot.idle(1)
    slot.issue(Instruction(op=OP_FMA, ra=0, rb=0, csel=CSEL_NONE))
    slot.end()
    lines = list(slot.lines())

``replay(path)`` runs a program file through a new Slot, so the file can be
checked against the model.
"""

import re
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

RNE = 0
RTZ = 1
RDN = 2
RUP = 3

INEXACT = 1
UNDERFLOW = 2
OVERFLOW = 4
INVALID = 8

NO_ADDEND_FP32 = 0x8000000080000000
NO_ADDEND_FP16 = 0x8000800080008000


def package_lanes():
    """LANES as the RTL package sets it, so the model always matches the build."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "vfpu_pkg.sv"
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text())
    if found is None:
        raise RuntimeError(f"no LANES in {package}")
    return int(found.group(1))


LANES = package_lanes()
MASK64 = (1 << 64) - 1


# Binary formats

@dataclass(frozen=True)
class Format:
    width: int
    exponent_bits: int
    precision: int

    @property
    def bias(self):
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def emin(self):
        return 1 - self.bias

    @property
    def emax(self):
        return self.bias

    @property
    def fraction_bits(self):
        return self.precision - 1

    @property
    def exponent_all_ones(self):
        return (1 << self.exponent_bits) - 1

    @property
    def quiet_nan(self):
        return (self.exponent_all_ones << self.fraction_bits) | (1 << (self.fraction_bits - 1))

    @property
    def infinity(self):
        return self.exponent_all_ones << self.fraction_bits

    @property
    def largest(self):
        return self.infinity - 1

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)


BINARY32 = Format(32, 8, 24)
BINARY16 = Format(16, 5, 11)


@dataclass(frozen=True)
class Value:
    """One decoded input: kind is 'zero', 'finite', 'inf' or 'nan'."""

    kind: str
    sign: int
    significand: int = 0
    exponent: int = 0
    signaling: bool = False

    def negated(self, flip):
        if not flip:
            return self
        return Value(self.kind, self.sign ^ 1, self.significand, self.exponent, self.signaling)


def decode(bits, fmt, daz=False):
    sign = bits >> (fmt.width - 1) & 1
    biased = bits >> fmt.fraction_bits & fmt.exponent_all_ones
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if biased == fmt.exponent_all_ones:
        if fraction == 0:
            return Value('inf', sign)
        quiet = fraction >> (fmt.fraction_bits - 1) & 1
        return Value('nan', sign, signaling=not quiet)
    if biased == 0:
        if fraction == 0 or daz:
            return Value('zero', sign)
        return Value('finite', sign, fraction, fmt.emin - fmt.fraction_bits)
    significand = fraction | (1 << fmt.fraction_bits)
    return Value('finite', sign, significand, biased - fmt.bias - fmt.fraction_bits)


# Rounding

def round_to_format(sign, magnitude, exponent, fmt, rm, ftz):
    """Round sign * magnitude * 2^exponent (magnitude > 0). Returns (bits, flags)."""
    top = exponent + magnitude.bit_length() - 1
    tiny = top < fmt.emin
    sign_bits = fmt.sign_bit if sign else 0
    if tiny and ftz:
        return sign_bits, UNDERFLOW | INEXACT

    quantum = max(top - fmt.precision + 1, fmt.emin - fmt.precision + 1)
    if quantum <= exponent:
        kept = magnitude << (exponent - quantum)
        remainder = 0
        half = 1
    else:
        shift = quantum - exponent
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)

    round_up = False
    if remainder:
        if rm == RNE:
            round_up = remainder > half or (remainder == half and kept & 1 == 1)
        elif rm == RDN:
            round_up = sign == 1
        elif rm == RUP:
            round_up = sign == 0
    if round_up:
        kept += 1
        if kept.bit_length() > fmt.precision:
            kept >>= 1
            quantum += 1

    flags = INEXACT if remainder else 0
    if tiny and remainder:
        flags |= UNDERFLOW

    if quantum + kept.bit_length() - 1 > fmt.emax:
        to_infinity = rm == RNE or (rm == RUP and sign == 0) or (rm == RDN and sign == 1)
        bits = fmt.infinity if to_infinity else fmt.largest
        return sign_bits | bits, flags | OVERFLOW | INEXACT

    if kept.bit_length() == fmt.precision:
        biased = quantum + fmt.fraction_bits + fmt.bias
        bits = (biased << fmt.fraction_bits) | (kept & ((1 << fmt.fraction_bits) - 1))
    else:
        bits = kept
    return sign_bits | bits, flags


# One real or imaginary part

def sum3(fmt, products, addend, rm, ftz):
    """Exact sum of two products and an addend, rounded once.

    products holds two (x, y, flip) tuples, the term being flip ? -(x*y) : x*y.
    addend is a decoded Value with its sign controls applied.
    """
    inputs = [v for x, y, _ in products for v in (x, y)] + [addend]
    invalid = any(v.kind == 'nan' and v.signaling for v in inputs)
    any_nan = any(v.kind == 'nan' for v in inputs)
    for x, y, _ in products:
        if {x.kind, y.kind} == {'inf', 'zero'}:
            invalid = True
    if any_nan or invalid:
        return fmt.quiet_nan, INVALID if invalid else 0

    # Terms as (kind, sign, significand, exponent)
    terms = []
    for x, y, flip in products:
        sign = x.sign ^ y.sign ^ flip
        if x.kind == 'inf' or y.kind == 'inf':
            terms.append(('inf', sign, 0, 0))
        elif x.kind == 'zero' or y.kind == 'zero':
            terms.append(('zero', sign, 0, 0))
        else:
            terms.append(('finite', sign, x.significand * y.significand, x.exponent + y.exponent))
    terms.append((addend.kind, addend.sign, addend.significand, addend.exponent))

    infinite_signs = {sign for kind, sign, _, _ in terms if kind == 'inf'}
    if len(infinite_signs) == 2:
        return fmt.quiet_nan, INVALID
    if infinite_signs:
        sign = infinite_signs.pop()
        return (fmt.sign_bit if sign else 0) | fmt.infinity, 0

    finite = [t for t in terms if t[0] == 'finite']
    total = 0
    low = 0
    if finite:
        low = min(t[3] for t in finite)
        for _, sign, significand, exponent in finite:
            scaled = significand << (exponent - low)
            total += -scaled if sign else scaled

    if total == 0:
        signs = [t[1] for t in terms]
        negative = all(signs) or (rm == RDN and len(set(signs)) == 2)
        return (fmt.sign_bit if negative else 0), 0

    sign = 1 if total < 0 else 0
    return round_to_format(sign, abs(total), low, fmt, rm, ftz)


# Complex FMA on lane words

def complex_pair(fmt, a, b, c, rm, ftz, daz, neg_p, neg_c, conj_b):
    """One complex a*b + c on words of 2*fmt.width bits. Returns (word, flags)."""
    w = fmt.width
    low_mask = (1 << w) - 1
    ar = decode(a & low_mask, fmt, daz)
    ai = decode(a >> w & low_mask, fmt, daz)
    br = decode(b & low_mask, fmt, daz)
    bi = decode(b >> w & low_mask, fmt, daz).negated(conj_b)
    cr = decode(c & low_mask, fmt, daz).negated(neg_c)
    ci = decode(c >> w & low_mask, fmt, daz).negated(neg_c)
    p = int(neg_p)

    real, real_flags = sum3(fmt, [(ar, br, p), (ai, bi, p ^ 1)], cr, rm, ftz)
    imag, imag_flags = sum3(fmt, [(ar, bi, p), (ai, br, p)], ci, rm, ftz)
    return imag << w | real, real_flags | imag_flags


def cfma(a, b, c, *, fp16, rm, ftz, daz, neg_p=False, neg_c=False, conj_b=False):
    """Complex a*b + c on 64-bit lane words. Returns (result word, 8 flag bits)."""
    if not fp16:
        return complex_pair(BINARY32, a, b, c, rm, ftz, daz, neg_p, neg_c, conj_b)
    word = 0
    flags = 0
    for pair in range(2):
        shift = 32 * pair
        part, part_flags = complex_pair(BINARY16, a >> shift & 0xFFFFFFFF, b >> shift & 0xFFFFFFFF,
                                        c >> shift & 0xFFFFFFFF, rm, ftz, daz, neg_p, neg_c, conj_b)
        word |= part << shift
        flags |= part_flags << (4 * pair)
    return word, flags


def no_addend(fp16):
    return NO_ADDEND_FP16 if fp16 else NO_ADDEND_FP32


# Conversions for building operands

def encode(value, fmt, rm=RNE):
    """Nearest encoding of an exact rational (Fraction or int); used to build tests."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator
    shift = fmt.precision + 3 + denominator.bit_length() - numerator.bit_length()
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -shift)
    # one extra bit below the quotient keeps the discarded part sticky
    magnitude = quotient * 2 + (1 if remainder else 0)
    bits, _ = round_to_format(sign, magnitude, -shift - 1, fmt, rm, False)
    return bits


def to_fraction(bits, fmt):
    """Exact value of an encoding; None for a NaN, a string for an infinity."""
    v = decode(bits, fmt)
    if v.kind == 'nan':
        return None
    if v.kind == 'inf':
        return '-inf' if v.sign else '+inf'
    if v.kind == 'zero':
        return Fraction(0)
    magnitude = Fraction(v.significand) * Fraction(2) ** v.exponent
    return -magnitude if v.sign else magnitude


# Instructions

OP_NOP = 0
OP_FMA = 1
OP_XFORM = 2

NET_OWN = 0
NET_BROADCAST = 1
NET_ROTATE = 2
NET_SKEW = 3

CSEL_REGISTER = 0
CSEL_FORWARD = 1
CSEL_NONE = 2


@dataclass(frozen=True)
class Instruction:
    op: int = OP_FMA
    fp16: int = 0
    ra: int = 0
    rb: int = 0
    rc: int = 0
    csel: int = CSEL_REGISTER
    acc_we: int = 0
    acc: int = 0
    neg_p: int = 0
    neg_c: int = 0
    conj_b: int = 0
    net: int = NET_OWN
    sel: int = 0
    steps: int = 1

    def encode(self):
        assert 1 <= self.steps <= 16
        fields = [
            (46, 2, self.op), (45, 1, self.fp16), (39, 6, self.ra), (33, 6, self.rb),
            (27, 6, self.rc), (24, 3, self.csel), (23, 1, self.acc_we), (21, 2, self.acc),
            (20, 1, self.neg_p), (19, 1, self.neg_c), (18, 1, self.conj_b),
            (16, 2, self.net), (13, 3, self.sel), (9, 4, self.steps - 1),
        ]
        word = 0
        for low, width, value in fields:
            assert 0 <= value < (1 << width), (low, value)
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        def bits(low, width):
            return word >> low & ((1 << width) - 1)
        return cls(op=bits(46, 2), fp16=bits(45, 1), ra=bits(39, 6), rb=bits(33, 6),
                   rc=bits(27, 6), csel=bits(24, 3), acc_we=bits(23, 1), acc=bits(21, 2),
                   neg_p=bits(20, 1), neg_c=bits(19, 1), conj_b=bits(18, 1),
                   net=bits(16, 2), sel=bits(13, 3), steps=bits(9, 4) + 1)

    def micro_op_count(self):
        if self.op == OP_FMA:
            return 1
        if self.op == OP_XFORM:
            return 3 * self.steps
        return 0


# Program records

END = 0
LOAD = 1
ISSUE = 2
IDLE = 3
AXI_WRITE = 4
AXI_READ = 5
EXPECT = 6
CORE_RESET = 7
AXI_RESET = 8
WAIT = 9
FLUSH = 10

RECORD_BITS = 600
RECORD_DIGITS = RECORD_BITS // 4

ADDR_CTRL = 0x00
ADDR_LANE_MASK = 0x04
ADDR_FLAGS = 0x08
ADDR_ID = 0x0C
ID_VALUE = 0x56460100


class Record:
    """One line of a program; an EXPECT payload is filled in when its micro-op runs."""

    def __init__(self, kind, payload=0, comment=None):
        self.kind = kind
        self.payload = payload
        self.comment = comment

    def text(self):
        assert 0 <= self.payload < (1 << 596)
        return '%0*x' % (RECORD_DIGITS, self.kind << 596 | self.payload)


def pack_words(words, width):
    value = 0
    for i, word in enumerate(words):
        value |= word << (width * i)
    return value


def unpack_words(value, width, count=LANES):
    return [value >> (width * i) & ((1 << width) - 1) for i in range(count)]


def read_program(path):
    """Records of a program file as (kind, payload) pairs, comments skipped."""
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            value = int(line, 16)
            records.append((value >> 596, value & ((1 << 596) - 1)))
    return records


class ModelError(Exception):
    """A program that the model can't predict exactly, or an illegal one."""


# Slot

@dataclass
class MicroOp:
    edge: int
    fp16: int
    rm: int
    ftz: int
    daz: int
    lane_mask: int
    ra: int
    rb: int
    rotation: int
    addend: tuple
    acc_write: int
    neg_p: int
    neg_c: int
    conj_b: int
    net: int
    sel: int
    expect: Record = None
    uncertain_register: int = None


class Slot:
    """Record-level model of vfpu_slot as the testbench drives it.

    Time is counted in clk edges. ``time`` is the earliest edge at which the
    next LOAD or ISSUE record can be accepted, ``issue_free`` the first edge
    with issue_stall low. Micro-ops run lazily, in edge order, once every load
    that could reach their read edge is known.
    """

    SETTLE_EDGES = 64

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.full_mask = (1 << lanes) - 1
        self.registers = [[None] * 64 for _ in range(lanes)]
        self.forward = [0] * lanes
        self.accumulators = [[0] * 4 for _ in range(lanes)]
        self.ctrl = 0
        self.lane_mask = self.full_mask
        self.flags = 0
        self.time = 0
        self.issue_free = 0
        self.pending_loads = []
        self.pending_writes = []
        self.pending_uops = []
        self.records = []
        self.beats = []
        self.settled = True
        self.after_axi_reset = False
        self.uncertain_register = None

    # record drivers

    def comment(self, text):
        self.records.append(Record(None, comment=text))

    def load(self, index, words, mask=None):
        if self.after_axi_reset:
            self.uncertain_register = index
        mask = self.full_mask if mask is None else mask
        assert len(words) == self.lanes
        self._run_until(self.time)
        self.pending_loads.append((self.time, index, mask, list(words)))
        payload = pack_words(words, 64) | mask << 512 | index << 520
        self.records.append(Record(LOAD, payload))
        self.time += 1

    def issue(self, instruction):
        edge = max(self.time, self.issue_free)
        self._run_until(edge)
        self.records.append(Record(ISSUE, instruction.encode()))
        uncertain = self.uncertain_register
        self.after_axi_reset = False
        self.uncertain_register = None
        self.time = edge + 1
        count = instruction.micro_op_count()
        if instruction.op == OP_XFORM:
            self.issue_free = edge + count
        if count:
            self.settled = False
        for k in range(count):
            uop = self._expand(instruction, k, edge)
            if k == 0:
                uop.uncertain_register = uncertain
            uop.expect = Record(EXPECT)
            self.records.append(uop.expect)
            self.pending_uops.append(uop)
        return edge

    def idle(self, cycles):
        assert cycles >= 1
        self.records.append(Record(IDLE, cycles))
        self.time += cycles

    def axi_write(self, address, data, strobe=0xF):
        if address == ADDR_FLAGS and not self.settled:
            raise ModelError('a FLAGS write needs a WAIT after the last result-producing ISSUE')
        self._settle()
        self.after_axi_reset = False
        self.records.append(Record(AXI_WRITE, address | data << 8 | strobe << 40))
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        if address == ADDR_CTRL:
            self.ctrl = (self.ctrl & ~byte_mask | data & byte_mask) & 0xF
        elif address == ADDR_LANE_MASK:
            self.lane_mask = (self.lane_mask & ~byte_mask | data & byte_mask) & self.full_mask
        elif address == ADDR_FLAGS:
            self.flags &= ~(data & byte_mask) & 0xFF
        self._jump()

    def axi_read(self, address):
        if address == ADDR_FLAGS and not self.settled:
            raise ModelError('a FLAGS read needs a WAIT after the last result-producing ISSUE')
        self._settle()
        self.after_axi_reset = False
        value = self.register_value(address)
        self.records.append(Record(AXI_READ, address | value << 8))
        self._jump()
        return value

    def register_value(self, address):
        return {
            ADDR_CTRL: self.ctrl,
            ADDR_LANE_MASK: self.lane_mask,
            ADDR_FLAGS: self.flags,
            ADDR_ID: ID_VALUE | self.lanes,
        }.get(address, 0)

    def wait(self):
        self._settle()
        self.records.append(Record(WAIT))
        self.settled = True
        self._jump()

    def core_reset(self, cycles=12):
        assert cycles >= 10
        self._settle()
        self.records.append(Record(CORE_RESET, cycles))
        self.records.append(Record(FLUSH))
        self.pending_writes = []
        self.forward = [0] * self.lanes
        self.accumulators = [[0] * 4 for _ in range(self.lanes)]
        self.flags = 0
        self.settled = True
        self.time += cycles
        self._jump()
        self.issue_free = self.time + 1

    def axi_reset(self, cycles=2):
        assert cycles >= 1
        if self.time < self.issue_free:
            raise ModelError('AXI_RESET while a transform is expanding has no fixed timing')
        self._settle()
        self.records.append(Record(AXI_RESET, cycles))
        self.ctrl = 0
        self.lane_mask = self.full_mask
        self.time += 2 * cycles
        self._jump()
        self.after_axi_reset = True

    def end(self):
        self._settle()
        self.records.append(Record(END))

    # replay of a program file

    def drive(self, kind, payload):
        """Apply one record read from a file; EXPECT and FLUSH are regenerated."""
        if kind == LOAD:
            words = unpack_words(payload, 64, self.lanes)
            self.load(payload >> 520 & 0x3F, words, payload >> 512 & 0xFF)
        elif kind == ISSUE:
            self.issue(Instruction.decode(payload & ((1 << 48) - 1)))
        elif kind == IDLE:
            self.idle(payload & 0xFFFFFFFF)
        elif kind == AXI_WRITE:
            self.axi_write(payload & 0xFF, payload >> 8 & 0xFFFFFFFF, payload >> 40 & 0xF)
        elif kind == AXI_READ:
            self.axi_read(payload & 0xFF)
        elif kind == CORE_RESET:
            self.core_reset(payload & 0xFFFFFFFF)
        elif kind == AXI_RESET:
            self.axi_reset(payload & 0xFFFFFFFF)
        elif kind == WAIT:
            self.wait()
        elif kind == END:
            self.end()
        elif kind not in (EXPECT, FLUSH):
            raise ModelError('unknown record kind %d' % kind)

    # output

    def lines(self):
        for record in self.records:
            if record.kind is None:
                yield '// ' + record.comment
            else:
                yield record.text()

    # internals

    def _jump(self):
        """Past this point every earlier micro-op counts as long issued."""
        self.time = max(self.time, self.issue_free) + self.SETTLE_EDGES
        self.issue_free = self.time

    def _settle(self):
        self._run_until(None)
        for load in self.pending_loads:
            self._write_registers(*load)
        self.pending_loads = []

    def _run_until(self, edge):
        # a load accepted at edge n or later only reaches micro-ops issued at n + 2 or later
        while self.pending_uops and (edge is None or self.pending_uops[0].edge <= edge + 1):
            self._execute(self.pending_uops.pop(0))

    def _write_registers(self, edge, index, mask, words):
        for lane in range(self.lanes):
            if mask >> lane & 1:
                self.registers[lane][index] = words[lane]

    def _expand(self, instruction, k, edge):
        step, chain = divmod(k, 3)
        ctrl = self.ctrl
        if instruction.op == OP_FMA:
            ra, rb = instruction.ra, instruction.rb
            rc, acc_base = instruction.rc, instruction.csel - 4
            acc_write = instruction.acc if instruction.acc_we else None
        else:
            ra = (instruction.ra + k) % 64
            rb = instruction.rb if instruction.net == NET_SKEW else (instruction.rb + step) % 64
            rc = (instruction.rc + chain) % 64
            acc_base = (instruction.csel - 4 + chain) % 4
            last = step == instruction.steps - 1
            acc_write = (instruction.acc + chain) % 4 if instruction.acc_we and last else None

        if instruction.op == OP_XFORM and step > 0:
            addend = ('forward',)
        elif instruction.csel == CSEL_REGISTER:
            addend = ('register', rc)
        elif instruction.csel == CSEL_FORWARD:
            addend = ('forward',)
        elif instruction.csel in (2, 3):
            addend = ('none',)
        else:
            addend = ('accumulator', acc_base)

        return MicroOp(edge=edge + k, fp16=instruction.fp16, rm=ctrl & 3, ftz=ctrl >> 2 & 1,
                       daz=ctrl >> 3 & 1, lane_mask=self.lane_mask, ra=ra, rb=rb,
                       rotation=(instruction.sel + step) % self.lanes, addend=addend,
                       acc_write=acc_write, neg_p=instruction.neg_p, neg_c=instruction.neg_c,
                       conj_b=instruction.conj_b, net=instruction.net, sel=instruction.sel)

    def _read_register(self, lane, index, edge, uncertain=None):
        if index == uncertain:
            raise ModelError('the first micro-op after AXI_RESET reads register %d, whose load '
                             'just before it may land on either side of its read' % index)
        value = self.registers[lane][index]
        if value is None:
            raise ModelError('micro-op at edge %d reads lane %d register %d before any load'
                             % (edge, lane, index))
        return value

    def _network_read(self, uop, lane):
        """Source lane and register of lane's operand b."""
        if uop.net == NET_OWN:
            return lane, uop.rb
        if uop.net == NET_BROADCAST:
            return uop.sel % self.lanes, uop.rb
        source = (lane + uop.rotation) % self.lanes
        if uop.net == NET_ROTATE:
            return source, uop.rb
        # column of a skewed matrix: source lane l holds row (l - r) mod LANES
        return source, (uop.rb + (source - uop.rotation) % self.lanes) % 64

    def _execute(self, uop):
        m = uop.edge
        while self.pending_loads and self.pending_loads[0][0] <= m - 2:
            self._write_registers(*self.pending_loads.pop(0))
        visible = [w for w in self.pending_writes if w[0] <= m - 3]
        self.pending_writes = [w for w in self.pending_writes if w[0] > m - 3]
        for _, lane, target, value in visible:
            if target == 'forward':
                self.forward[lane] = value
            else:
                self.accumulators[lane][target] = value

        results = []
        flags = []
        for lane in range(self.lanes):
            if not uop.lane_mask >> lane & 1:
                results.append(0)
                flags.append(0)
                continue
            source, b_index = self._network_read(uop, lane)
            a = self._read_register(lane, uop.ra, m, uop.uncertain_register)
            b = self._read_register(source, b_index, m, uop.uncertain_register)
            kind = uop.addend[0]
            if kind == 'register':
                c = self._read_register(lane, uop.addend[1], m, uop.uncertain_register)
            elif kind == 'forward':
                c = self.forward[lane]
            elif kind == 'accumulator':
                c = self.accumulators[lane][uop.addend[1]]
            else:
                c = no_addend(uop.fp16)
            word, lane_flags = cfma(a, b, c, fp16=bool(uop.fp16), rm=uop.rm, ftz=bool(uop.ftz),
                                    daz=bool(uop.daz), neg_p=bool(uop.neg_p),
                                    neg_c=bool(uop.neg_c), conj_b=bool(uop.conj_b))
            results.append(word)
            flags.append(lane_flags)
            self.pending_writes.append((m, lane, 'forward', word))
            if uop.acc_write is not None:
                self.pending_writes.append((m, lane, uop.acc_write, word))

        for lane_flags in flags:
            self.flags |= lane_flags
        self.beats.append((results, flags))
        uop.expect.payload = pack_words(results, 64) | pack_words(flags, 8) << 512


def replay(path, lanes=LANES):
    """Run a program file through a fresh model and return (file records, model records).

    Both are lists of (kind, payload) for every record that is not a comment.
    """
    recorded = read_program(path)
    slot = Slot(lanes)
    for kind, payload in recorded:
        slot.drive(kind, payload)
    produced = [(r.kind, r.payload) for r in slot.records if r.kind is not None]
    return recorded, produced
