Surviving mutants
=================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Its first run on the slot (commit cba8fbc) caught enough to
pass, but left three survivors, all in the lane datapath. A run on the lane
alone (the same testbench, lane modules only) left three more.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run, number
     - Mutant
     - Outcome
   * - slot 1
     - ``vfpu_adder.sv:48``, ``u_real.u_negate`` ``group_p[62]`` stuck at 0
     - Killed by the new alignment-sweep cases in ``r1_exact`` (8 mismatches).
   * - slot 3
     - ``vfpu_shr.sv:50``, ``u_imag.u_align2`` ``moved[0]`` inverted
     - Killed by the same cases (13 mismatches, a result one unit out or a
       wrong inexact flag).
   * - slot 7
     - ``vfpu_lzc.sv:29``, trailing-zero count of the FP16 product ar*br
     - Survives. Reasoned unreachable, see below.
   * - lane 6
     - ``vfpu_lzc.sv:26``, the same count in the other FP16 half
     - Survives. Reasoned unreachable, see below.
   * - lane 1
     - ``vfpu_sum3.sv:255``, bit 2 of ``near`` in ``reach1``
     - Survives. Reasoned unreachable, see below.
   * - lane 92
     - ``vfpu_lane.sv:92``, ``load_valid_s2`` stuck at 1
     - Survives. Reasoned unreachable, see below.

The new cases sweep one term (second product, first product or addend) 0 to
2p - 1 places below the top term with both sums exact, and cancel two
products to -u^2, +u^2 and -2u^2, in FP32 and FP16. With them the slot's
mutant check catches 29 of 30 over all modules and 20 of 20 in control logic.

The four survivors were answered by reasoning backed by simulation, not by a
proof:

- The trailing-zero counts (slot 7, lane 6) change the cut decision only for
  a product 46 or more places below the top term. In FP16 that needs the other
  product to be at least 2^18 while the addend is below 2^16, so the result
  always overflows, and an overflowed result depends only on its sign and the
  rounding mode. A harness that ran the real and the mutated datapath side by
  side saw the mutated signal differ 456 and 54 times in 200,000 targeted
  operations, with no output difference.
- ``near`` in ``reach1`` (lane 1) only moves the near limit when the addend is
  the top term, and the rounding is exact for any limit of p + 3 or more. The
  signal differed 8,175 times in 200,000 targeted operations with no output
  difference.
- ``load_valid_s2`` stuck at 1 (lane 92) rewrites the last accepted load into
  the register it already holds, and a read during a write returns the old
  word. At power-up it can only write a register that is loaded before it is
  read.

The lane-level mutant check was not run again after the new cases; its three
survivors were run directly against all twelve runs, which still pass.

Lane draw after the clock gate split
------------------------------------

The lane's whole sign-off at 225b2ce drew a new set and caught 27 of 30 over
all modules and 19 of 20 in control logic. Three survivors are the ones
above (lane 1, 5 and 92, the last two as the same trailing count and
``load_valid_s2``). The fourth is new:

- ``vfpu_round.sv:54``, ``u_real.u_round_low.msb[6]`` stuck at 0, in the
  rounder of the FP16 low pair. The FP16 magnitude has 64 bits, so ``msb``
  lies between 0 and 63 and bit 6 is set only for -1, the value for a zero
  magnitude. Then ``biased`` only has to stay below 1, which it does either
  way, and the rounded LSB is the larger of ``msb - 10`` and ``floor_lsb``.
  In FP16 ``floor_lsb`` is at least 3 (the smallest result LSB lies three or
  more places above the window's lowest bit, as the arithmetic plan derives
  for rule 2), so it wins for -1 and for -65 alike.

This one was reasoned from the RTL and was not simulated on its own.
