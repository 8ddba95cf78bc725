Runs
====

One line for each run that decided something. Slack is at SS in the
functional mode. "Ideal" means before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 10 10 10 10 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `mul-01-cut-point <mul-01-cut-point.rst>`_
     - 387603d
     - synthesis, one array
     - +268
     - 0
     - +54.6 ideal
     - n/a
     - n/a
     - 367 um2, 3,106 cells
   * - `synth-01-first-full-size <synth-01-first-full-size.rst>`_
     - RTL of a69b4c1 before its last edits, 8 lanes
     - synthesis, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 34,550 cells, top 8,401
   * - `synth-01-first-full-size <synth-01-first-full-size.rst>`_ (6 lanes)
     - cba8fbc
     - synthesis, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 36,031 cells, top 6,029, slot 222,215
   * - `place-01-lane-and-top <place-01-lane-and-top.rst>`_ (lane)
     - RTL of a69b4c1 before its last edits
     - detailed placement
     - +33.1 ideal
     - 0
     - not run
     - not run
     - not run
     - 172.3 x 61.3 um, 52.9%
   * - `place-01-lane-and-top <place-01-lane-and-top.rst>`_ (top, 8 lanes)
     - RTL of cfed006 before its last edits
     - detailed placement
     - -125.8 ideal
     - -890.6
     - not run
     - not run
     - not run
     - 396.7 x 305.7 um
   * - `place-02-six-lanes <place-02-six-lanes.rst>`_ (lane)
     - d547474
     - detailed placement
     - +61.2 ideal
     - 0
     - not run
     - not run
     - not run
     - 146.8 x 72.6 um, 53.1%
   * - `place-02-six-lanes <place-02-six-lanes.rst>`_ (top)
     - d547474
     - detailed placement
     - +49.1 ideal
     - 0
     - not run
     - not run
     - not run
     - 345.4 x 265.9 um
   * - `route-01-lane <route-01-lane.rst>`_
     - a87eb11
     - routed, whole sign-off
     - +34.9
     - 0
     - +11.2 FF
     - 0
     - 0
     - 38,738 cells, 54.5%
   * - `checks-01-first <checks-01-first.rst>`_ (flat slot)
     - a87eb11 and the first top route
     - routed, flat timing
     - +21.6
     - 0
     - +12.3 FF
     - n/a
     - n/a
     - n/a
   * - `route-02-top <route-02-top.rst>`_
     - c84cf8e
     - routed, GDS
     - +93.1
     - 0
     - +14.5 FF
     - 0
     - 0
     - 345.4 x 265.9 um, 13,700 cells
   * - `signoff-01-lane <signoff-01-lane.rst>`_
     - c84cf8e
     - SIGNOFF PASS
     - +34.2
     - 0
     - +11.8 FF
     - 0
     - 0
     - 38,755 cells, 54.3%
   * - `clock-01-lane-tree <clock-01-lane-tree.rst>`_
     - a3396f3, scratch copies
     - routed lane, three tree attempts
     - +20.9 best
     - 0
     - +11.6 FF
     - 0
     - 0
     - 40,558 cells with the gate resize
   * - `signoff-02-top <signoff-02-top.rst>`_
     - c84cf8e
     - SIGNOFF FAIL on ir alone
     - +140.0
     - 0
     - +8.1 FF
     - 0
     - 0
     - 221,433 cells all levels
   * - `ir-01-top-grid <ir-01-top-grid.rst>`_
     - 7de21a1
     - routed top, drop check
     - +77.9
     - 0
     - +12.5 FF
     - 0
     - 0
     - drop 1.44% of 1.5%
   * - `signoff-03-top <signoff-03-top.rst>`_
     - 7de21a1
     - SIGNOFF PASS
     - +106.4
     - 0
     - +9.4
     - 0
     - 0
     - 221,433 cells all levels
   * - `signoff-04-top-stall <signoff-04-top-stall.rst>`_
     - 2b2f51b
     - SIGNOFF FAIL on the stall path's constraints
     - -94.0 (shift)
     - -94.0
     - +14.1
     - 0
     - 0
     - top 6,113 synthesized cells
   * - `issue-stall-01-constraints <issue-stall-01-constraints.rst>`_
     - 2b2f51b to eb6492d, scratch copies
     - routed top, seven constraint sets
     - +30.7 on the path
     - 0
     - +16.1 FF on the path
     - 0
     - 0
     - n/a
   * - `clock-02-lane-gates <clock-02-lane-gates.rst>`_
     - 0a5e55c, b51e751, scratch copies
     - routed slot, clock check
     - +22.6 (lane, flow)
     - 0
     - +13.7 FF
     - 0
     - 0
     - 38,871 lane cells, lane tree 175.1 ps
   * - `signoff-05-lane <signoff-05-lane.rst>`_
     - 225b2ce
     - SIGNOFF PASS
     - +35.7
     - 0
     - +13.6 FF
     - 0
     - 0
     - 38,871 cells, 54.9%
   * - `signoff-06-top <signoff-06-top.rst>`_
     - 225b2ce
     - SIGNOFF OPEN on one exception item, a 'tool:' row
     - +27.8
     - 0
     - +13.6 FF
     - 0
     - 0
     - 220,422 cells all levels
   * - `signoff-07-rebuild <signoff-07-rebuild.rst>`_
     - 1352363 (lane), 13868e3 (top), again at 114616b (lane) and 184a615 (top), and both at 4ff4ec4
     - SIGNOFF PASS lane, SIGNOFF OPEN top on the 'tool:' row
     - +35.7 lane, +27.8 top
     - 0
     - +13.6 FF
     - 0
     - 0
     - 38,871 lane cells, 220,422 all levels
   * - `issue-stall-02-exception-check <issue-stall-02-exception-check.rst>`_
     - 4ff4ec4 databases, constraints of 2e28fd0 and 5abd6d1
     - sign-off checks slack, exceptions, constraints and SDC
     - +27.8
     - 0
     - +13.6 FF
     - 0
     - n/a
     - exception item closed by a port-to-port bound
   * - `signoff-08-outline <signoff-08-outline.rst>`_
     - 5abd6d1
     - SIGNOFF PASS lane and top, with the outline goals
     - +35.7 lane, +22.4 top
     - 0
     - +12.7 FF
     - 0
     - 0
     - 220,438 cells all levels, 247,407 standard cells in the final netlists
   * - `release-1.0 <release-1.0.rst>`_
     - 1b21a71, from a clean checkout
     - SIGNOFF PASS lane and top, in make signoff and with --release
     - +35.7 lane, +22.4 top
     - 0
     - +12.7 FF
     - 0
     - 0
     - every figure as in signoff-08-outline
   * - `eco-01-status <eco-01-status.rst>`_
     - faa34b1, and b017d0d for the tie cell
     - SIGNOFF PASS of the ECO'd slot, frozen against release 1.0
     - +22.4 top
     - 0
     - +6.8 FF, +6.6 FF after b017d0d
     - 0
     - 0
     - 34 cells added, 5 removed (6 after b017d0d), 4 resized, 76 nets rerouted
   * - `release-1.1 <release-1.1.rst>`_
     - b017d0d, from a clean checkout
     - SIGNOFF PASS lane, slot and ECO'd slot, in make signoff and with --release
     - +35.7 lane, +22.4 slot and ECO'd slot
     - 0
     - +13.6 lane, +12.7 slot, +6.6 ECO'd slot
     - 0
     - 0
     - ECO 34 cells added, 6 removed, 4 resized, 76 nets rerouted
   * - `synth-02-eight-lanes <synth-02-eight-lanes.rst>`_
     - 2ca96b7
     - synthesis of the top at eight lanes
     - -5 estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - top 8,487 cells (6,111 at six lanes)
   * - `slot8-01-first-pass <slot8-01-first-pass.rst>`_
     - 0c860e5 to 8c3a6a9
     - SIGNOFF PASS ``vfpu_lane8`` (second run) and ``vfpu_slot8`` (first)
     - +37.2 lane, +28.0 top
     - 0
     - +13.0 lane, +7.9 top, +0.2 flat at FF
     - 0
     - 0, after one M6 fix
     - lane 10,690.8 um2, slot 122,376.7 um2
   * - `slot8-02-clean-rebuild <slot8-02-clean-rebuild.rst>`_
     - 0b5affe, from a clean checkout
     - make signoff: SIGNOFF PASS lane, slot, ECO'd slot, ``vfpu_lane8``, ``vfpu_slot8``
     - +37.2 lane8, +27.2 slot8; releases as before
     - 0
     - +13.0 lane8, +10.8 slot8, +2.3 flat at FF
     - 0
     - 0
     - lane 10,690.8 um2, slot 122,376.7 um2
   * - `slot8-03-result-hold-eco <slot8-03-result-hold-eco.rst>`_
     - 9ec27bc
     - ECO stage on the routed slot; SIGNOFF PASS ``vfpu_slot8``, and all
       five levels in make signoff from a clean checkout
     - +27.3 slot8, +26.8 flat
     - 0
     - +10.8 slot8, +13.7 flat at FF (+2.3 before)
     - 0
     - 0
     - 1,154 buffers added, cell area +84.1 um2
   * - `slot8-04-port-reference <slot8-04-port-reference.rst>`_
     - 112288c, scratch sessions only
     - routed slot before and after its ECO stage, no new route
     - n/a
     - n/a
     - router +35.0, flat +2.3 on ``result_valid`` at FF before the ECO stage
     - n/a
     - n/a
     - no change, the ECO stage stays
   * - `slot8-04-port-reference <slot8-04-port-reference.rst>`_ (lane-pin route)
     - 174e357 with trial result port budgets, not committed
     - routed slot without its ECO stage; make slot8-checks PASS
     - +24.2 flat
     - 0
     - +13.7 flat at FF, +34.2 on the result port
     - 0
     - 0 router markers, no sign-off DRC
     - 24,532 cells, 2,997.6 um2 (ECO'd slot 24,559, 2,992.5 um2)
   * - `slot8-05-outline-goals <slot8-05-outline-goals.rst>`_
     - 112288c
     - SIGNOFF PASS ``vfpu_lane8`` and ``vfpu_slot8`` with the outlines as
       goals
     - +37.2 lane8, +27.3 slot8
     - 0
     - +13.0 lane8, +10.8 slot8
     - 0
     - 0
     - lane 10,690.756 um2, slot 122,376.684 um2
   * - `handoff-01-release-2.0 <handoff-01-release-2.0.rst>`_
     - a6d8628
     - hand-off of release 2.0 (``vfpu_lane8``, ``vfpu_slot8``), 39 files
     - +19.6 lane8, +26.8 slot8 (flow's timer)
     - 0
     - +13.6 lane8, +12.6 slot8 at FF
     - n/a
     - n/a
     - n/a
   * - `release-2.0 <release-2.0.rst>`_
     - 3e0d6d9, from a clean checkout
     - SIGNOFF PASS on all five levels, in make signoff and with --release;
       hand-offs 2.0, 1.1 and 1.0
     - +35.7 lane, +22.4 slots, +37.2 lane8, +27.3 slot8
     - 0
     - +13.6 lane, +12.7 slot, +6.6 ECO'd slot, +13.0 lane8, +10.8 slot8
     - 0
     - 0
     - peak memory 30.8 of 47 GB; derivative DEFs and GDS as before
