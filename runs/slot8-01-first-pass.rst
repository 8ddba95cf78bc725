Eight-lane derivative: first full pass
======================================

The first full pass of ``vfpu_lane8`` and ``vfpu_slot8`` followed the plan
(doc/plan_slot8.rst) and its review. Both levels went from the floorplan to
GDS at full size (eight lanes, 24 register-file macros, 512-bit load and
result ports) with 8 threads, and ``signoff run`` was run whole on each. The
lane needed one fix, the slot one fix before sign-off, and both then gave
SIGNOFF PASS. Commits 0c860e5 (plan) to 8c3a6a9.

Floorplans
----------

``flow/floorplan.py`` at eight lanes gave the plan's outlines:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Utilization
   * - ``vfpu_lane8``
     - 173.664 x 61.560 um, 10,690.8 um2
     - 171.504 x 59.400 um, 10,187.3 um2
     - 52.0% at the floorplan, 53.0% placed, 54.6% routed
   * - ``vfpu_slot8``
     - 399.360 x 306.432 um, 122,376.7 um2, aspect 1.303
     - the die; strip 39.936 um, channels 12.000 and 11.976 um
     - the eight lanes and 23,262 top cells

The lane's placement check passed with its three macros clear of their
keep-outs, 317 ports on their planned edges and 4 chains of 889 to 890
flops. The slot's passed with 1,325 ports on their edges and its two chains
(2,621 and 58 flops). A lane takes about a minute from the floorplan to its
views, and the slot about two.

Lane
----

The routed lane read +19.6 ps of setup at SS and +13.6 ps of hold at FF in
the flow, with 38,891 cells (SLVT 10.9%). Its first whole sign-off run
failed two checks:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 33 pins over; worst g_gate[2].u_icg_s7.u_cell/SE 0.3389 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for vfpu_lane8

The flow times ``scan_en`` under case analysis, so routing never sees its
tree, and on the wider lane the branches to the clock gates' test enables
came out slow. The top has lifted the case for one repair round since
release 1.0; the lane never needed it. ``slot8/lane_eco.tcl`` does the same
on the routed lane as a stage of its own (``5_1_eco``, which only the
derivative runs): one buffer, no new router marker, and the electrical check
passed. The second whole run, with ``--record``, gave SIGNOFF PASS.

Slot
----

The first routed slot left one router marker: an M6 spacing fault 0.063 um
wide between the southwest lane's edge and a top M6 strap, which the plan's
grid had widened to 0.416 um with the lanes' pins. The top's own straps went
back to the release's 0.288 um (``slot8/pdn_top.tcl``), the lanes' pins kept
0.416 um, and the route then left no marker. After the lane's ECO the slot
was built again: +21.0 ps of setup and +13.5 ps of hold in the flow, 23,262
cells (SLVT 1.3%). The H-tree has five buffers from the ``clk`` pin to each
lane pin and 16 in all. Its first whole sign-off run gave SIGNOFF PASS, with
the lane's run as the macro's report (levels passed).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``vfpu_lane8``
     - ``vfpu_slot8``
     - Release 1.1 (lane, slot)
   * - Verdict
     - PASS, 27 checks
     - PASS, 29 checks
     - PASS, PASS
   * - Setup at SS
     - +37.2 ps
     - +28.0 ps (``rst_n`` to ``issue_stall``)
     - +35.7, +22.4 ps
   * - Hold at FF
     - +13.0 ps
     - +7.9 ps (``load_data[389]`` to its port register)
     - +13.6, +6.6 ps
   * - Static drop
     - 0.65% (4.56 mV)
     - 1.09% (7.61 mV); plan's estimate 1.07%
     - 0.56%, 1.47%
   * - Power on the workload
     - 33.30 mW
     - 273.05 mW, 266.36 mW of it in the lanes
     - 33.38, 204.72 mW
   * - Throughput, FP32 and FP16
     - 1 and 2 per lane cycle
     - 1 and 2 per lane, 8 and 16 per cycle
     - 1 and 2 per lane
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 27 and 19, 29 and 20
   * - Line and branch coverage
     - 99.7%, 99.5%
     - 99.8%, 99.6%
     - 99.7% and 99.5%, 99.8% and 99.6%
   * - Cells (sign-off's count)
     - 35,813 synthesized
     - 8,487 at the top, 294,255 over all levels
     - 35,813, 6,111 and 220,435
   * - Run time, 8 threads
     - 9 min 40 s
     - 19 min 46 s
     -

The lane's mutants in that run still let ``valid_s8`` stuck at 1 in
accumulator 0's write survive. The derivative's cases have since gained a
core reset behind a write of each accumulator (commit 2db0e90), which kills
hand-made copies of that mutant at six and eight lanes; the sign-off runs of
``make signoff`` draw the mutants again on those cases. The slot's one
survivor, in an FP16 trailing-zero count, runs beside the original lane in
``make survivors`` (runs/ record mutants-01-survivors).

Project checks
--------------

``make slot8-checks`` on the routed levels passed every check:

.. code-block:: text

    flat func SS (extracted parasitics, ..., 8 lanes): worst setup 27.6 ps, worst hold 30.0 ps
    flat func FF (extracted parasitics, ..., 8 lanes): worst setup 52.8 ps, worst hold 0.2 ps
    clock tree SS: clk  31141 sinks  424.6 to 471.7 ps  skew 47.2 ps
    clock tree SS: lane pins 279.3 to 291.0 ps, inside a lane 177.7 to 177.9 ps
    check_cells: vfpu_lane 38892 cells, SLVT 10.9%; vfpu_slot 23262 cells, SLVT 1.3%
    SCAN PASS: 4 chains; SCAN PASS: 34 chains
    checks: PASS

The insertion stays within 595 ps by 123 ps and the skew within 100 ps; the
lane pins take up to 291.0 ps of their 300 ps share and a lane's tree 177.9
of its 180 ps. The plan estimated 286.6 ps to the latest lane pin.

The thinnest margin of the pass is the flat hold at FF, +0.2 ps, from a
result collection register of lane 5 to ``result_data[328]``. Output delays
are referenced to the clock's mean arrival, which in the flat netlist falls
among the lanes' flops at 293.8 ps, while the strip's register is launched
at 240.3 ps under the early derate. The top's own sign-off, which times the
lanes by their views, reads +7.9 ps on another path. A trial with a 15 ps
hold margin for the slot's routed repair added 781 hold buffers and left the
flat figure at +0.2 ps, because the repair does not see that reference, so
the trial was dropped.

Not done in this pass
---------------------

The outlines above are stated as those at the derivative's freeze; they are
not in the locked limits yet. The hand-off views and reports of release 1.1
(``make handoff``) have no counterpart for the derivative.
