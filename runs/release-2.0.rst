Release 2.0: make signoff from a clean checkout, the release runs and the hand-offs
===================================================================================

Release 2.0 was cut from commit 3e0d6d9. We cloned it into an empty folder
on this 15-core, 47 GB machine, made ``build`` a link to an empty folder, and
ran ``make signoff`` with THREADS=8 and nothing else of ours running: the
lane and both six-lane slots (releases 1.0 and 1.1, with ``make eco-base``
finding release 1.0's slot equal to the release run's), the derivative's
lane and slot from their sources to GDS, the sign-off command (1.6d) whole
on all five levels, ``make checks``, ``make eco-checks`` and ``make
slot8-checks``. Then, each with its own output folder, ``signoff run
--release`` on the five levels one at a time, and beside them ``make
handoff`` of releases 2.0, 1.1 and 1.0, one after another (the plan of
finding D22 in doc/design_review.rst). A sampler wrote the machine's used
memory (``free -m``, without buffers and cache) every 30 s from the start to
the end. CI did not run beside any of it.

Verdicts and wall times
-----------------------

.. code-block:: text

    make signoff THREADS=8                                                1 h 50 min 10 s
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco: the slot under build/top is release 1.0
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks: PASS                                   (release 1.0's slot)
    checks: PASS                                   (the ECO'd slot)
    eco: scan chains as in release 1.0 (count, lengths and inversions)
    SIGNOFF PASS vfpu_lane8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfpu_slot8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: PASS                                   (make slot8-checks)

    signoff run signoff/vfpu_lane.toml --release --out build/signoff-release/vfpu_lane          16 min 32 s
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vfpu_slot.toml --release --out build/signoff-release/vfpu_slot          21 min 31 s
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/vfpu_slot_eco.toml --release --out build/signoff-release/vfpu_slot_eco  21 min 30 s
    PASS  frozen       7 of 7 items passed, 191 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults

    signoff run signoff/vfpu_lane8.toml --release --out build/signoff-release/vfpu_lane8        12 min 4 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vfpu_lane8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vfpu_slot8.toml --release --out build/signoff-release/vfpu_slot8        29 min 14 s
    SIGNOFF PASS vfpu_slot8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    make handoff THREADS=8                       17 min 43 s, collect: 43 files in build/handoff-2.0
    make handoff THREADS=8 HANDOFF_RELEASE=1.1   10 min 49 s, collect: 36 files in build/handoff
    make handoff THREADS=8 HANDOFF_RELEASE=1.0   11 min 59 s, collect: 36 files in build/handoff

The whole run took 3 h 31 min, from 10:48:48 to 14:19:51. The release runs
of the lane and the six-lane slots took 3 to 4 minutes longer than in
release 1.1 (13 min 7 s, 17 min 1 s and 17 min 17 s), the first two with the
hand-offs beside them. The ``record`` item, which compares the main figures with
runs/signoff.csv within 2%, passed in all ten sign-off runs.

Memory
------

The machine's used memory peaked at 30.8 GB of its 47 GB (65%), at 12:14:21,
while ``make signoff`` laid out the derivative. With the hand-offs beside
the release runs it reached 24.7 GB (13:18:53), and in the derivative slot's
release run, alone, 30.7 GB (13:55:54). The largest single processes, as
``/usr/bin/time -v`` reports them: 14.6 GB in ``make signoff``, 14.8 GB in
the derivative slot's release run, 10.8 GB in the six-lane slots' and
1.5 GB in a hand-off.

.. code-block:: text

    phase                                      peak used (MB)   at
    make signoff THREADS=8                     30813            12:14:21
    release runs with the hand-offs beside     24728            13:18:53
    release runs alone (13:19:30 to 14:19:51)  30705            13:55:54

CI beside ``make signoff`` had taken up to 44.6 GB (finding D22), so the
plan of D22 kept this run 16 GB under the machine's memory.

Checksums of the derivative
---------------------------

The derivative's databases of this run were compared with those of the
earlier clean rebuild of commit 9ec27bc (runs/ record slot8-03-result-hold-eco
and slot8-05-outline-goals), whose design inputs are the release commit's:
between the two commits only the hand-off's scripts, a check's report text,
make's help text, the locked limits and the documents changed. The earlier
rebuild's folder was lost when the machine restarted, and of its checksums
only the first eight hex digits of each remained in our notes, so the
comparison is of those digits. All six agree:

.. code-block:: text

    sha256 of this run                                                 earlier rebuild
    5536862a80b8842cd1c00bbddb1a01953ba9b0ab2254e4377bd4c14dc94784e0  5536862a  slot8/lane/final.def
    b48c6ec3397546ce98ecaa2c9f7a06cc4630a938bb3bccd3c4276959c0b13e5b  b48c6ec3  slot8/lane/final.gds
    5ab2529f98d41c8a49caad50f9c2ca4f20e1c91a3adde105ca0e69b2d1eb30a0  5ab2529f  slot8/top/5_route.def
    9d919f65810d8a7e34ba6b944db71f4feacad03d10e344ae702086061ae796da  9d919f65  slot8/top/5_1_eco.def
    2eb9e2849441a8ea67afa49eb9efa8aeb8cf0b6b81e3044c65746fe1179c52ca  2eb9e284  slot8/top/final.def
    438b03c21f117300b9531e5d137aec4b3cb936b1204d9b1b491fd66798673f7a  438b03c2  slot8/top/final.gds

The full sums of this run are above for the next comparison. The figures of
every sign-off report of this run are those of the earlier rebuild as well
(below).

Figures
-------

.. list-table:: Figures of the sign-off reports, the same in make signoff and in the release runs
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Drop
     - Power
     - Die, um2
     - Cells, synthesized and placed
     - Mutants, all and control
     - Lines, branches
   * - ``vfpu_lane``
     - +35.7 ps
     - +13.6 ps
     - 0.56%
     - 33.38 mW
     - 10,656.1
     - 35,813, 38,871
     - 27/30, 19/20
     - 99.7%, 99.5%
   * - ``vfpu_slot``
     - +22.4 ps
     - +12.7 ps
     - 1.47%
     - 204.72 mW
     - 91,850.9
     - 6,114, 14,181
     - 29/30, 20/20
     - 99.8%, 99.6%
   * - ``vfpu_slot_eco``
     - +22.4 ps
     - +6.6 ps
     - 1.47%
     - 204.72 mW
     - 91,850.9
     - 6,111, 14,209
     - 29/30, 20/20
     - 99.8%, 99.6%
   * - ``vfpu_lane8``
     - +37.2 ps
     - +13.0 ps
     - 0.65%
     - 33.30 mW
     - 10,690.756
     - 35,813, 38,892
     - 27/30, 19/20
     - 99.7%, 99.5%
   * - ``vfpu_slot8``
     - +27.3 ps
     - +10.8 ps
     - 1.09%
     - 273.33 mW
     - 122,376.684
     - 8,487, 24,559
     - 29/30, 20/20
     - 99.8%, 99.6%

All ten runs found 0 DRC violations and 0 router violations, and LVS clean.
The deck ran on a sample of each die's windows, the same in both runs of a
level: 36 of 120 (lane), 189 of 945 (both six-lane slots), 36 of 126 (lane8)
and 248 of 1,240 (slot8).

``make checks`` and ``make eco-checks`` gave the flat six-lane slot +22.6 ps
of setup at SS and +13.0 ps (ECO'd +8.4 ps) of hold at FF, as in release
1.1. ``make slot8-checks`` gave the flat eight-lane slot +26.8 ps of setup
at SS and +13.7 ps of hold at FF, insertion 422.1 to 477.6 ps with 55.5 ps
of skew at SS, SLVT 10.9% in the lane and 1.3% at the top with 0 withdrawn
cells, 4 scan chains in the lane and 34 in the slot over 31,151 of 31,151
scan flops, and the lane's views with FF clock-to-output 145.7 to 434.3 ps
against 254.7 to 689.4 ps at SS, each corner written in a session of its
own.

Hand-off of release 2.0
-----------------------

The summary of build/handoff-2.0 (figures in ps):

.. code-block:: text

    vfpu_lane8  func SS setup 19.6 hold 30.0, func FF setup 182.5 hold 13.6
    vfpu_slot8  func SS setup 26.8 hold 35.0, func FF setup 52.3 hold 12.6
    vfpu_lane8 sign-off run (build/signoff/vfpu_lane8/report.json): 33.30 mW, drop 0.65%; flow's analysis 33.39 to 33.50 mW, 0.77%
    vfpu_slot8 sign-off run (build/signoff/vfpu_slot8/report.json): 273.33 mW, drop 1.09%; flow's analysis 275.05 mW, 0.28%
    vfpu_lane8 cells: SLVT 10.9% by count, 9.4% by area, 0 withdrawn instances
    vfpu_slot8 cells: SLVT 1.3% by count, 1.0% by area, 0 withdrawn instances
    vfpu_lane8 scan: 4 chains of 889 to 890 flops, 3559 of 3559 scan flops on them
    vfpu_slot8 scan: 34 chains of 58 to 2621 flops, 31151 of 31151 scan flops on them
    vfpu_lane8 shift mode in a stock timer: SS 3559 of 3559 flops timed, FF 3559 of 3559 flops timed
    vfpu_slot8 shift mode in a stock timer: SS 2679 of 2679 flops timed, FF 2679 of 2679 flops timed
    vfpu_lane8 nearest shape to each edge (um): west 0.000 (M4), south 0.000 (M5), east 1.080 (BOUNDARY), north 1.003 (M3)
    vfpu_slot8 nearest shape to each edge (um): west 0.000 (BOUNDARY), south -0.023 (M5), east 0.030 (BOUNDARY), north 0.000 (M5)
    SS  clk  395.3 to 462.5, midway 428.9 at u_collect.g_lane[7].data_q[21]$_DFF_P_/CLK   (port budgets' reference)
    collect: 43 files in build/handoff-2.0

The written constraints read back in the flow's timer within 0.1 ps in all
8 cases, and the clean OpenSTA session matched within 0.5 ps in 3 and found
its cause for the other 5 (doc/integration.rst, section Constraints). These
figures are those of the runs/ record handoff-01-release-2.0 and of the
hand-off test of commit 5e9c060.

Releases 1.1 and 1.0 built their hand-offs as before, 36 files each in
build/handoff, with the sign-off figures of the ECO'd slot (+22.4 ps,
+6.6 ps) and of release 1.0's slot (+22.4 ps, +12.7 ps) beside the lane's
(+35.7 ps, +13.6 ps).

Not run here
------------

CI, which runs on its own from a clean clone of the commit that adds this
record, and ``make pictures`` and ``make
slot8-pictures``, whose pictures come from databases that these runs
rebuilt unchanged.
