slot8-03: an ECO stage on the routed slot for hold at the result port
=====================================================================

The thinnest margin of the derivative after its clean rebuild (runs/
record slot8-02-clean-rebuild) was the flat hold at FF, +2.3 ps, and all
five of the worst hold paths ended on the result port. This run finds the
cause, puts the fix into a scripted ECO stage on the routed slot (commit
9ec27bc) and signs the slot off again.

Cause
-----

A scratch session of the flat timing (the netlists and parasitics that
``make slot8-checks`` reads, one corner loaded, functional mode) listed the
worst setup and hold slack of every output port of the slot:

.. code-block:: text

    port                     flat hold at FF   flat setup at SS
    result_valid                  +2.3 ps          +490.3 ps
    result_data[223]              +6.0 ps          +477.1 ps
    result ports under 10 ps      9 of 577
    result ports under 15 ps      118 of 577
    result_flags[34]                                +381.5 ps  (the least setup of a result port)

Each of these paths runs from a collection register of the strip through
its inverter and the port buffer to the pin, 62 ps at FF. The register is
launched at 240.7 to 243.1 ps of clock latency under the early derate,
while the output delay counts from the clock's mean arrival over all flops,
291.8 ps, which the lanes' 28,472 flops set behind their own trees. The
slot's routing stage times the lanes by their views, in which those trees
are hidden, so its repair sees these paths with slack to spare; the 15 ps
hold margin tried in the first pass added 781 buffers elsewhere and left
them as they were (runs/ record slot8-01-first-pass). Setup on the same
ports has at least 381 ps to give.

Fix
---

``slot8/top_eco.tcl`` is a stage 5_1_eco between routing and finishing of
the derivative's slot (``TOP_ROUTED_STAGE`` and ``TOP_ECO_TCL`` in
flow/top_backend.mk, set in ``S8_SETTINGS``; the releases keep 5_route). On
the routed slot it holds every placed cell, puts two BUFx2 (RVT) ahead of
each of the 577 result port buffers, the same on every port so that the
bus stays aligned, legalizes the 1,154 new cells (at most 3 um from their
port buffers), and routes the changed nets again from an incremental global
route. The stage took under a minute; the router left 12 spacing markers
after its first pass and 0 after its second.

.. code-block:: text

    5_1_eco_before fast: worst setup 233.06 ps, worst hold 13.74 ps
    5_1_eco: 1154 buffers of BUFx2_ASAP7_75t_R, 2 ahead of each of 577 result port buffers
    5_1_eco: 0 router markers left
    5_1_eco slow: worst setup 26.78 ps, worst hold 41.39 ps
    5_1_eco fast: worst setup 233.08 ps, worst hold 13.74 ps
    5_1_eco: 24559 cells, RVT 93.2%, LVT 5.5%, SLVT 1.3%

The stage's own message "0 nets unrouted" counts the wires that the script
destroyed itself: the buffer insertion had already taken the wires off the
577 changed nets under the incremental route, and the router wired them
again.

Results
-------

The same scratch session on the ECO'd slot:

.. code-block:: text

    result_valid                 +23.8 ps at FF    +437.8 ps at SS
    result_data[223]             +27.9 ps
    result ports under 15 ps      0 of 577
    result_flags[34]                                +329.4 ps  (the least setup of a result port)

``signoff run signoff/vfpu_slot8.toml --record`` on the ECO'd slot (25 min
28 s, with ``make slot8-checks`` and a rebuild of the release slots beside
it for part of that time) wrote the slot's rows of runs/signoff.csv:

.. code-block:: text

    SIGNOFF PASS vfpu_slot8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack output_setup/func/SS 0.027259 ns (at least 0), rst_n to issue_stall
    slack hold/func/FF 0.010832 ns (at least 0), load_data[10] to u_load.port_data[10]$_DFF_P_/D
    slack output_hold/func/FF 0.017018 ns (at least 0), rst_n to issue_stall

Setup +27.3 ps, hold +10.8 ps, drop 1.0877%, 273.33 mW on the workload
(+0.18 mW), cell area 2,992.5 um2 (+84.1 um2, the 1,154 buffers; +101 um2
against the first pass's recorded 2,895.5 um2), 24,559 placed cells, mutants
29 of 30 and 20 of 20, DRC and LVS clean. ``make slot8-checks`` passed:

.. code-block:: text

    flat func SS (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 26.8 ps, worst hold 30.0 ps
    flat func FF (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 52.3 ps, worst hold 13.7 ps
    clock tree SS: clk                    31141     422.1     477.6      55.5
    check_cells: vfpu_slot 24559 cells, RVT 93.2%, LVT 5.5%, SLVT 1.3% (limit 25%)
    check_floorplan: utilization 72.5% of a 122377 um2 core
    views vfpu_slot: FF clock-to-output 320.9 to 642.8 ps, 1325 pins
    checks: PASS

The flat hold at FF went from +2.3 to +13.7 ps, and its worst path is now
inside lane 4, from ``addend_fixed_s6[32]`` to an accumulator register, as
in the lane alone (+13.0 ps). The clock tree is untouched.

The releases read the changed finishing script too. Rebuilt with it, release
1.0's slot, release 1.1's ECO'd slot and both GDS files came out equal byte
for byte to those of runs/ record slot8-02-clean-rebuild, and ``make
eco-base`` passed.

From a clean checkout
---------------------

Commit 9ec27bc was then cloned into an empty folder and ``make signoff``
ran with THREADS=8 from an empty build folder, CI (``.ci/run``, from another
clean checkout of the same commit) beside its first 20 minutes:

.. code-block:: text

    make signoff (THREADS=8)                                   1 h 52 min 35 s, exit 0
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco: the slot under build/top is release 1.0
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks: PASS                                   (release 1.0's slot, flat hold +13.0 ps)
    checks: PASS                                   (the ECO'd slot, flat hold +8.4 ps)
    eco: scan chains as in release 1.0 (count, lengths and inversions)
    SIGNOFF PASS vfpu_lane8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfpu_slot8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat func FF (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 52.3 ps, worst hold 13.7 ps
    checks: PASS                                   (the derivative)

Every figure above came out the same, the slot's record item included, and
so did every release figure of the README. The derivative's slot DEFs
(5_route, 5_1_eco, 6_final) equal those of the run above byte for byte, and
release 1.0's and release 1.1's slot databases and all GDS files equal those
of runs/ record slot8-02-clean-rebuild. Sign-off runs, from first file to
report: ``vfpu_lane`` 20 min 42 s (with CI beside it), ``vfpu_slot`` 18 min
43 s, ``vfpu_slot_eco`` 19 min 40 s, ``vfpu_lane8`` 13 min 23 s,
``vfpu_slot8`` 26 min 11 s. CI passed in 19 min 27 s; with both running the
machine's memory in use peaked at 44.6 GB of its 47 GB (sampled every 30 s).

The routed slot's picture in doc/images was drawn again from the ECO'd slot
(``make slot8-pictures``); the placed and congestion pictures came out the
same, pixel for pixel.
