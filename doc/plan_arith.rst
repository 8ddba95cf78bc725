Each part (real or imaginary, and in FP16 each pair's part) is the sum of
three terms: two products and the addend. ``vfpu_cfma`` unpacks the operands
and runs the four significand arrays, and one ``vfpu_sum3`` tree per part
aligns the terms in a window of 128 bits under the largest one, adds them
exactly and rounds once. A full fixed-point window would need over 400 bits in
FP32, so the window is narrower and three rules make its rounded result equal
to the correctly rounded exact sum for every input. This section derives the
rules and the window width.

Terms
~~~~~

We write p for the precision (24 in FP32, 11 in FP16) and emin for the
smallest normal exponent (-126, -14). Inputs are not normalized. A subnormal
input keeps its leading zeros and takes the exponent emin, and with ``daz`` it
is a zero of its own sign. A product of significands is an exact integer of
2p bits, so every term is an integer times a power of two:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Term
     - Value
     - Bound u (term below 2^u)
     - Weight of its LSB
   * - product
     - M * 2^(ea+eb-2p+2), M < 2^2p
     - ea + eb + 2
     - 2^(u-2p)
   * - addend
     - M * 2^(ec-p+1), M < 2^p
     - ec + 1
     - 2^(u-p)

A product with normal factors is at least 2^(u-2), one with a single subnormal
factor at least 2^(u-p-1). The hardware carries u as a biased code V:
``Ea + Eb`` for a product and ``Ec + 126`` (FP16 ``Ec + 14``) for the addend,
where E is the exponent field with a subnormal read as 1. So u = V - 252 in
FP32 and u = V - 28 in FP16. A zero term gets V = 0, below every nonzero term.

Window
~~~~~~

The anchor x is the largest u. Every term is shifted right by s = x - u from
the top of the window, so its top bit (weight 2^(u-1)) lands at bit 124 - s
in FP32 and at bit 58 - s of its half in FP16. The window LSB then has weight
2^L with L = x - W.

.. list-table::
   :header-rows: 1

   * - Quantity
     - FP32
     - FP16 (each half)
   * - Window bits, sign included
     - 128
     - 64
   * - W = x - L
     - 125
     - 59
   * - Largest shift that keeps a product whole
     - 77
     - 37
   * - Largest shift that keeps an addend whole
     - 101
     - 48
   * - K, the reach of a near term (2p + 5)
     - 53
     - 27
   * - Rule 2 test bit (window below 2^(L+n))
     - n = 50
     - not needed

We name the terms T1, T2 and T3 in falling order of u. Ties go to product 1,
then product 2, then the addend. A term is near when s <= K. The sum has
three cases:

- T2 and T3 are near. Both are whole inside the window (K < 77 and K < 37),
  so the window sum is exact.
- T2 is near and T3 is not. T3 stays at its own shift and its bits below L
  are cut. This is the only term with bits below the window, so the cut part
  has T3's sign and a plain zero test (the sticky bit).
- Neither is near. Rule 1 below applies.

A cut term works as follows. If T3 is negative and its cut part is nonzero, it
enters the adder as its one's complement without the +1. The missing unit less
the cut part is a positive amount below 2^L. So in every case the exact sum is
V = S + e, where S is the window sum and e is zero or lies strictly between 0
and 2^L, with e nonzero exactly when the sticky bit is set. A negative S with
the sticky bit set likewise gives the magnitude ~S and keeps the sticky bit.
Rounding from S and the sticky bit is exact when the result's round bit lies at
or above bit L.

Rule 1: two terms below the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When neither T2 nor T3 is near, both are moved up together. T2 goes to shift
K + 1 and T3 to shift K + 1 + (u2 - u3). Their distance is kept, so their sum
is multiplied by a power of two. That changes neither its sign nor its zero
test, and the adder forms both exactly, as a subtraction of the two aligned
significands.

This is enough because the result depends on T2 + T3 only through that sign
and zero test. Both terms lie below 2^(x-K-1), so the moved sum lies below
2^(x-K). That is below T1's LSB (at least 2^(x-2p)), so it cannot reach a
rounding boundary from a T1 that is not on one. T1 itself is at least
2^(x-p-1), so the result's ulp is at least 2^(x-2p-1) and the moved sum stays
within a quarter ulp of a T1 that is on a boundary (a quarter, because below a
power of two the next boundary is the midpoint of the finer binade). Both
conditions hold for K >= 2p + 3. A T1 that is a subnormal addend, or a product
of two subnormals, is not covered by these bounds, but there the moved sum
lies far below 2^G, where G = emin - p + 1 is the smallest result LSB (2^-149,
2^-24). We take K = 2p + 5.

Example: ar = br = ai = bi = 2^-63 and cr = 1.0. Both products are 2^-126
with opposite signs, at s = 125 from the addend. They are moved to s = 54,
where they cancel in the adder, so the real part is exactly 1.0 with no
inexact flag. With ar = 2^-63(1 + 2^-23) their difference, 2^-149, is moved up
by 2^71 and stays positive and nonzero. The sum is 1 plus a positive amount,
which gives 0x3F800001 in RUP and 0x3F800000 with inexact in the other modes.

Two small terms that each straddle the window's end are handled by the same
move. Take ar = br = 1 + 2^-12, so that ar*br = 1 + 2^-11 + 2^-24 lies exactly
halfway between two FP32 values, with ai = 1.25 * 2^-63, bi = 2^-60 and
cr = 1.5 * 2^-123. The anchor is x = 2, so L = -123, and the two small terms
are -1.25 and +1.5 units of 2^L, each cut by the window at its own position.
Neither is near (s = 123 and 124), so both move to shifts 54 and 55, where they
are whole and sum to +2^-125 before the move. RNE therefore rounds up to
0x3F801001 with inexact. Sticky bits taken from each cut term separately could
not give the sign of this remainder.

Window width
~~~~~~~~~~~~

With T2 near and a nonzero cut part of T3, the round bit must lie at or
above L. Let D = T1 + T2, exact in the window. If D is nonzero, then
``|D|`` >= 2^(x-3p-1). Either u2 <= x - p - 2, and then T2 is below half the
least value of T1, or u2 >= x - p - 1, and then D is a nonzero multiple of
the LSB of T1 or of T2, both at least 2^(x-3p-1). A cut product satisfies
u3 - 2p < L, so ``|T3|`` < 2^(L+2p). The sum therefore exceeds 2^(L+2p) when
x - 3p - 1 >= L + 2p + 1, that is W >= 5p + 2. Its round bit then lies p
places below its top, at or above L. We need 122 in FP32 and 57 in FP16, and
the layout gives 125 and 59. The same W covers the sum itself:
``|V|`` < 3 * 2^x, so its bits end at 2^(x+1), below the sign bit.

Rule 2: two terms that cancel exactly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If D = 0 the result is T3 alone, which the window may have cut. In FP16 this
never matters, since x <= 32 gives L <= -27, below the lowest round bit
(2^-25), and the window result is exact. In FP32 the tree keeps the lowest term
whole (a resolved product, or the addend's significand), with its own exponent
and sign, at edge 7. At edge 8 it replaces the window sum when:

- exactly two terms are near, the sticky bit is set and L >= -149 (V of the
  anchor at least 228), and
- the magnitude is below 2^(L+50), that is bits 126 to 50 are zero.

After an exact cancellation the window holds T3's part and at most one unit,
below 2^(L+48) + 2^L. Otherwise ``|D|`` >= 2^(x-3p-1) = 2^(L+52) and it holds more
than 2^(L+52) - 2^(L+48) - 2^L, above 2^(L+51). The two cases are therefore
apart. The lowest term then goes through the same normalization and rounding,
with its own exponent as anchor, so a subnormal or tiny result is handled as
usual.

Examples: with ar = br = 1, ai = bi = 2^-70 and cr = -1, the products 1 and
the addend -1 cancel, and the real part is -2^-140 exactly (0x80000200), with
no flag. With ar = br = ai = bi = 1 and cr = 2^-100, the addend is not near
(s = 101) but still whole in the window, and the real part is 2^-100
(0x0D800000) from the plain sum. In FP16, a = b = 256(1+i) with c = 2^-24 gives
a real part of exactly 2^-24 (0x0001) by the same plain sum.

Rule 3: products cut by the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrays deliver each product as a sum and a carry row. The tree adds the
two rows before alignment, so a product that the window cuts has no carry
left below the window to lose. Its cut part is tested by its trailing zeros.
For FP16 the adder is cut at bit 24, so that each half product is resolved on
its own.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work done before the edge
   * - 5
     - Unpack a and b (``daz``, ``conj_b``, hidden bits) into the arrays;
       classes of the eight operand parts.
   * - 6
     - Products in carry-save form; product codes V, signs (``neg_p``, and the
       minus of ai*bi in the real part), zero, infinity and invalid classes.
   * - 7
     - Products resolved. The addend arrives about 120 ps into the cycle and
       is unpacked (``daz``, ``neg_c``). Order of the terms, shifts and the
       rule 1 clamp, three aligned terms, cut sticky bits, the lowest term for
       rule 2, special results.
   * - 8
     - Negative terms complemented, 3:2 reduction, one 128-bit adder, the
       magnitude, leading and trailing zero counts, the rule 2 choice.
   * - 9
     - Rounding position, kept bits, increment, exponent, overflow, special
       results, flags. This is the result and forwarding register.

The forwarded result enters edge 7 three cycles after its own edge 7. The
loop of alignment, addition and rounding takes three edges, so it cannot be
pipelined further.

To keep the carry-ins to two, the tree adds the magnitudes and negates the
result when every nonzero term is negative. Otherwise at most two terms are
complemented. Their +1s go into the free LSB of the carry row and into the
adder's carry-in.

Rounding and flags
~~~~~~~~~~~~~~~~~~

Let j be the position of the magnitude's leading one. The result LSB lies at
bit max(j - p + 1, G - L), and its round bit just below it. The increment
follows the mode (RNE, RTZ, RDN, RUP) from the LSB, the round bit and a sticky
bit made of the bits below the round bit and the window's own sticky bit. The
exponent field starts from the biased exponent less one, and the significand
with its hidden bit is added on top. A carry out of the fraction moves into
the exponent, also from a subnormal to the smallest normal.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Condition
     - Result and flags (bit 0 inexact, 1 underflow, 2 overflow, 3 invalid)
   * - NaN input
     - Canonical quiet NaN (0x7FC00000, FP16 0x7E00). Invalid if any of the
       part's five inputs (ar, br, ai, bi and its own addend part) is a
       signaling NaN.
   * - Invalid operation
     - Quiet NaN and invalid: infinity times zero in either product,
       whatever NaN is present, or infinities of opposite sign among the
       three terms with no NaN present.
   * - Infinite term
     - Infinity of that sign, no flag.
   * - Exact zero
     - -0 if every term is negative (zero terms included), or in RDN if the
       terms are not all of one sign. +0 otherwise. No flag.
   * - Tiny
     - The exact sum is nonzero and below 2^emin, judged before rounding. With
       ``ftz`` the result is a zero of the exact sum's sign with underflow and
       inexact. Without it, underflow is raised when the result is inexact.
   * - Overflow
     - Biased exponent of 255 (31) or more after rounding. RNE gives infinity,
       RTZ the largest finite, RDN and RUP infinity towards their own
       direction and the largest finite otherwise. Overflow and inexact.

A product's sign is the XOR of its factors' signs after ``conj_b`` and
``neg_p``, and a zero product is a zero term with that sign. The addend's
sign includes ``neg_c``. A complex result's flags are the OR of those of its
real and imaginary parts.

FP16 split
~~~~~~~~~~

In FP16 the 128-bit window splits into two halves of 64 bits: pair 1 in bits
127 to 64 and pair 0 in bits 63 to 0. Each half has its own order, shifts and
anchor from its own exponent set, and the same rules with the FP16 constants
above. The shifters stop bits at bit 64, and the adders cut the carry there,
with the high half's carry-ins put in at bit 64. Each half has its own
magnitude, leading and trailing zero counts and rounder. The arrays deliver
pair 0 in product bits 21 to 0 and pair 1 in bits 45 to 24. These are placed
with their top bits at bits 58 and 122.
