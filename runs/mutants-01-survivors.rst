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
   * - slot8 5
     - ``vfpu_lzc.sv:29``, the same count for the FP16 product ar*bi
       (``u_imag``)
     - Survives. Reasoned unreachable, see "Eight-lane slot" below.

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

Side by side with the original lane
-----------------------------------

The arguments above were first backed by an experiment that was not kept.
``make survivors`` (checks/survivors) now runs the original lane beside a
patched copy for each mutant, on 210,000 operations in four jobs of seven
stimulus phases: random FP32 and FP16, an addend on top in each format,
FP16 products far apart with long runs of trailing zeros, FP16 pairs that
cancel to zero, and loads with idle gaps, masked lanes and resets. For each
mutant it counts the operations where the mutated signal differs
("excited"), where the next register stage differs ("propagated") and where
an output differs. Each patch states how it is held to the one instance that
the draw named. Three mutants that are known to be observable serve as
controls, and the run fails unless each of them is seen at the outputs. It
also fails on a patch that no longer applies, on an unknown output of the
original lane, and on a survivor that is never excited.

The draws are those of signoff-07-rebuild: the lane's at 1352363 and the
slot's at 13868e3.

.. code-block:: text

    mutant                operations  excited propagated mismatches  verdict
    control_msb5              210000   134835     100288     101845  observed
    control_near2_shared      210000    28819      14805          8  observed
    control_near5             210000    63573      26193        314  observed
    csel3_as_none             210000     4589          0          0  not observed
    load_valid_s2             210000    97675          0          0  not observed
    msb6_low                  210000    18661          0          0  not observed
    near_reach1               210000    28819      13418          0  not observed
    trail_pair0               210000    38136       2042          0  not observed
    trail_pair1               210000    31164        578          0  not observed
    survivors: PASS

The run took about 100 seconds on four CPUs. What it showed, survivor by
survivor:

- ``vfpu_sum3.sv:255`` (lane survivor 1, near bit 2 inverted in ``v1 +
  near``) holds as the draw made it. In the sign-off run's mutated netlist
  that adder feeds only the subtraction of ``reach1``, and ``near_reach1``
  changes just that use: 28,819 excitations, 13,418 changed edge-7
  registers, no output difference. ``high1c`` starts from the same sum,
  though, and a reading in which one adder feeds both is observable: with
  the first product on top and both ar*br and cr past its near limit, rule 1
  places cr by ``high1c``, cr moves four places against ar*br, and their sum
  can turn sign. The side-by-side run found six such FP32 operations in
  210,000, two of them with the addend from a register. Those two triples of
  words now stand in ``r1_exact`` in every rounding mode, plain and with the
  negation each was found with, and with the shared adder patched into the
  RTL that run fails with 6 mismatches. That
  reading is the control ``control_near2_shared``. The lane's whole sign-off
  with those cases still reports survivor 1, as the netlist reading
  predicts.
- The FP16 trailing counts hold. ``trail_pair1`` is the lane's survivor 5
  (``zero[137]``, that is ``zero[1][9]``, inverted in the AND of line 26) and
  ``trail_pair0`` the slot's survivor 7 (``value[467]``, that is the select
  ``zero[2][5]`` of level 3, group 2, inverted as the condition of line 29).
  The count changes the cut decision 578 and 2,042 times, always for
  results that overflow, and no output changes.
- ``msb[6]`` stuck at 0 in the low rounder (lane survivor 32) is excited
  18,661 times and never reaches a register. The simpler reason: bit 6 is
  set only for a zero magnitude, and then ``subnormal`` and ``tiny`` come
  from ``magnitude_zero`` and the shifted word is zero for any shift, so
  ``msb`` does not matter. The bound on ``floor_lsb`` given above holds only
  for finite operands, since an infinite or NaN anchor gives 1, but those
  results are special in any case.
- ``csel3_as_none`` is no mutant of the draw. It answers the one line that
  the bench leaves uncovered, the lane's decode of micro-op ``csel`` 3
  (``vfpu_lane.sv:230``), which the slot never sends. The copy turns
  ``csel`` 3 into ``csel`` 2 at the lane's input, and the stimulus sends
  ``csel`` 3 in 4,589 operations with no difference in the addend, so
  ``csel`` 3 gives exactly what ``csel`` 2 gives, which the bench checks
  against the model. With ``csel`` 3 turned into 0 instead, the harness
  fails with 1,353 mismatches in 56,000 operations.
- ``load_valid_s2`` stuck at 1 (lane survivor 92) needs a second reason.
  Besides rewriting the last load, the mutant also writes a load that
  arrives while the lane's ``rst_s2_n`` is low, which the original lane
  drops. The slot never sends one, because its load port gates each lane's
  load valid with the same reset stage (``rst_stage1``). A run that sent
  loads into a lane in reset, outside the slot's protocol, saw 16 mismatches
  on ``b_out``.

Eight-lane slot
---------------

The first whole sign-off run of vfpu_slot8, whose lanes are the release's
lane RTL unchanged, caught 29 of 30 over all modules and 20 of 20 in control
logic. Its one survivor (5) is the trailing-zero count again, this time in
the imaginary tree: ``vfpu_lzc.sv:29``,
``g_lane[6].u_lane.u_cfma.u_imag.g_trail16[0].u_trail_p1.value[466]``
inverted at the output of a 2-bit select. Flattened as for ``trail_pair0``,
bit 466 is ``value[3][2][1]``, the select's bit 1 for level 3, group 2, and
its only reader is the level-4 select of group 1. The mutant moves the count
of the FP16 product ar*bi in pair 0 by 2 whenever that product has 8 to 15
trailing zeros. Because the product is kept up to a shift of 37 plus the
count, the cut decision changes only at shifts of 46 and above (for 8
trailing zeros the mutant keeps it up to 47 instead of 45). The argument
given above for the real tree therefore carries over with ai*br as the top
term, which must be at least 2^18 while the addend stays below 2^16, so the
result overflows.

``make survivors`` runs it as ``trail_imag0``. The existing phases hardly
place ar*bi far enough below ai*br, so we added an eighth phase
(``trail16_imag``) that builds the ``trail16`` operands with br and bi
swapped and the imaginary addend near the top. It runs after the other
seven, whose stimulus and per-phase counts stay as they were, and each run
now has 240,000 operations. The run took 105 seconds on four CPUs.

.. code-block:: text

    mutant                operations  excited propagated mismatches  verdict
    control_msb5              240000   164835     128296     129853  observed
    control_near2_shared      240000    29066      14806          8  observed
    control_near5             240000    64053      26196        314  observed
    csel3_as_none             240000     4589          0          0  not observed
    load_valid_s2             240000   102595          0          0  not observed
    msb6_low                  240000    18661          0          0  not observed
    near_reach1               240000    29066      13418          0  not observed
    trail_imag0               240000    64000       2450          0  not observed
    trail_pair0               240000    48036       2042          0  not observed
    trail_pair1               240000    34066        578          0  not observed
    survivors: PASS

The count of ``trail_imag0`` differs in 64,000 operations and changes the
edge-7 registers of ``u_imag`` in 2,450 (2,449 in ``trail16_imag`` and one
in the loads phase), with no output difference. A copy of the testbench,
which was not kept, sorted the 589 changed cuts of the first job (seed 1).
They all had shifts between 46 and 52, and their results were 566
overflows and 23 infinities or NaNs.
