Both levels rebuilt from a clean build folder: lane PASS, top OPEN
=================================================================

We rebuilt both levels from an empty build folder (``make lane-gds
lane-abstract top-gds top-congestion``, 3 minutes 21 seconds with 8 threads
a stage) and ran the sign-off command of this release (1.6d) whole on each,
the lane first because the top's drop analysis reads the lane's power from
the lane's run. The lane ran on the sources of commit 1352363 and the top on
13868e3, which adds only the slot's hand-off views.

.. code-block:: text

    SIGNOFF PASS vfpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    OPEN  exceptions   2 of 3 items passed, 339 s
            fail paths: 1 of 5 exceptions match no path in any mode: set_false_path at flow/sdc/vfpu_slot.func.sdc:46 [open: tool: ...]
    SIGNOFF OPEN vfpu_slot (not signed off): 29 passed; open: exceptions; not applicable: frozen, antenna, rebuilt, faults

The lane took 16 minutes and the top 27. Every figure that the command
records came out as in signoff-05-lane and signoff-06-top, so the rebuilt
databases time as the earlier ones did:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, func SS
     - +35.7 ps
     - +27.8 ps (``rst_n`` to ``issue_stall``)
   * - Hold slack, FF
     - +13.6 ps
     - +13.6 ps
   * - Power
     - 33.38 mW
     - 204.74 mW
   * - Wire length
     - 1.9046e+05 um
     - 3.4351e+05 um
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20

The mutant survivors are the ones that runs/ record mutants-01-survivors
lists. Before the whole top run, ``signoff run --only exceptions`` retried
the 'tool:' row on this release of the command. It gave the same item open,
so both rows stay in signoff/pending.

Project checks
--------------

``make checks`` on the rebuilt databases at 13868e3 passed every check, the
new check of the hand-off views included:

.. code-block:: text

    flat func SS (...): worst setup 24.4 ps (total 0.0 ps), worst hold 34.6 ps (total 0.0 ps)
    flat func FF (...): worst setup 52.5 ps (total 0.0 ps), worst hold 8.9 ps (total 0.0 ps)
    clock tree SS: all                    23423     401.8     438.7      36.9
    views vfpu_lane: FF clock-to-output 145.7 to 466.7 ps, 317 pins
    views vfpu_slot: FF clock-to-output 291.4 to 571.7 ps, 1035 pins
    checks: PASS

Flat timing matches the earlier figures. The clock check reads 438.7 ps of
insertion and 36.9 ps of skew at SS, with 252.7 to 263.6 ps to the lane pins
and 175.1 ps inside each lane, where the README gave 436.0 ps, 34.6 ps and
250 to 261 ps at 225b2ce. The sign-off figures of the top agree to the last
digit with that run, so the top's layout is the same. We did not find which
earlier database the older clock figures came from. The README now gives
this run's figures.

With the near-limit cases in the bench
--------------------------------------

Commit b494f98 added the near-limit cases to ``r1_exact`` (runs/ record
mutants-01-survivors), so both levels were signed off again, whole and with
``--record``. Those runs had the first form of the cases, 64 micro-ops in
every rounding mode with and without flush to zero and all four sign
controls, which took ``r1_exact`` past the model self-test's bound of 3,000
records. The cases were then cut to the 16 micro-ops that the bench keeps. The lane gave SIGNOFF PASS in 16 minutes with every recorded
figure unchanged. Its mutant draw is the same and the same four mutants
survive, since the adder mutant at ``vfpu_sum3.sv:255`` changes ``reach1``
alone in the command's netlist. The top gave SIGNOFF OPEN in 26 minutes,
again with its one exception item open and every recorded figure unchanged,
and its one survivor is the same.

.. code-block:: text

    SIGNOFF PASS vfpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN vfpu_slot (not signed off): 28 passed; open: exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 305 of 306 lines and 187 of 188 branches at the lane. The line
left is ``rtl/lane/vfpu_lane.sv:230``, the lane's decode of micro-op
``csel`` 3 as "no addend". The issue unit sends ``csel`` 2 for both "no
addend" codes of the instruction, so the line cannot be reached through the
slot, where the bench drives the lane. ``make survivors`` now drives the lane
directly with ``csel`` 3 and finds it equal to ``csel`` 2 (runs/ record
mutants-01-survivors).

With the cases cut to 16 micro-ops (commit 4ff4ec4) both levels ran whole
once more: the lane SIGNOFF PASS in 17 minutes and the top SIGNOFF OPEN in
25, with the same open item, the same survivors and every recorded figure
unchanged. ``make checks`` at the same commit passed with the figures above.
