slot8-02: make signoff from a clean checkout, releases and derivative
======================================================================

Commit 0b5affe (the derivative's RTL freeze at 8c3a6a9 and documents since)
was cloned into an empty folder, ``build`` was made a link to an empty
folder, and ``make signoff`` ran with THREADS=8 on this 15-core machine:
releases 1.0 and 1.1 from their sources to GDS with the sign-off command
(1.6d) whole on ``vfpu_lane``, ``vfpu_slot`` and ``vfpu_slot_eco``, ``make
eco-base``, ``make checks`` and ``make eco-checks``; then the derivative's
lane and slot from their sources to GDS, the command whole on ``vfpu_lane8``
and ``vfpu_slot8``, and ``make slot8-checks``. CI (``.ci/run``, from another
clean checkout of the same commit) ran beside its first 20 minutes.

The first pass's build folder (runs/ record slot8-01-first-pass) was lost
with the machine before this run, so nothing below was compared with it
file by file.

.. code-block:: text

    make signoff (THREADS=8)                                   1 h 47 min 43 s, exit 0
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco: the slot under build/top is release 1.0
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks: PASS                                   (release 1.0's slot)
    checks: PASS                                   (the ECO'd slot)
    eco: scan chains as in release 1.0 (count, lengths and inversions)
    SIGNOFF PASS vfpu_lane8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfpu_slot8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: PASS                                   (the derivative)

Releases 1.0 and 1.1 took 65 minutes of it, the derivative 43. The sign-off
runs took, from their first file to their report: ``vfpu_lane`` 20 min 37 s
(with CI beside it), ``vfpu_slot`` 18 min 52 s, ``vfpu_slot_eco`` 19 min
23 s, ``vfpu_lane8`` 10 min 33 s, ``vfpu_slot8`` 24 min 57 s. The largest
process held 14.4 GB; the machine's memory in use peaked at 42.2 GB while CI
ran beside the lane's sign-off (sampled every 30 s with ``free``).

Releases 1.0 and 1.1
--------------------

Every figure of the README's release table came out the same: setup
+35.7 ps (lane) and +22.4 ps (both slots), hold +13.6, +12.7 and +6.6 ps,
drop 0.5631% and 1.4719%, power 33.38 and 204.72 mW, 35,813 lane and 6,114
and 6,111 top cells synthesized, 38,871 lane and 14,181 and 14,209 top
instances placed, mutants 27 of 30 and 19 of 20 (lane), 29 of 30 and 20 of
20 (slots). ``make eco-base`` found release 1.0's slot equal byte for byte
to the release run's.

The derivative
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``vfpu_lane8``
     - ``vfpu_slot8``
     - First pass (lane, slot)
   * - Verdict
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, PASS
   * - Setup at SS
     - +37.2 ps
     - +27.2 ps (``rst_n`` to ``issue_stall``)
     - +37.2, +28.0 ps
   * - Hold at FF
     - +13.0 ps
     - +10.8 ps
     - +13.0, +7.9 ps
   * - Static drop
     - 0.6514% (4.56 mV)
     - 1.0877% (7.61 mV)
     - 0.65%, 1.09%
   * - Power on the workload
     - 33.30 mW
     - 273.16 mW
     - 33.30, 273.05 mW
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 27 and 18, 29 and 20
   * - Line and branch coverage
     - 99.67%, 99.47%
     - 99.79%, 99.56%
     - the same
   * - Cells
     - 35,813 synthesized, 38,892 placed
     - 8,487 synthesized, 23,405 placed, 294,255 over all levels
     - lane the same, slot 23,262 placed

The lane came out as in the first pass to the last digit of every figure
but its control mutants. The core-reset case behind each accumulator's
write, which slot8/lanes8.patch added after the first pass (commit
2db0e90), now catches the mutant that left accumulator 0's ``valid_s8``
stuck at 1; the survivors are those of the released lane (all: 1, 5, 32;
control: 92).

The slot's layout differs from the first pass's: 143 more placed cells,
+10.8 ps of hold for +7.9, -0.8 ps of setup and 0.11 mW more power. Its
inputs at this commit were rebuilt a second time in another folder, from
the top's floorplan to its GDS (``make slot8-top`` after removing the
top's stage stamps, 5 minutes), and every DEF from 1_floorplan to 6_final
came out equal byte for byte to this run's. The figures of this commit
therefore repeat. Which input of the first pass's top differed could not
be found, since its build folder is gone; its figures stand in runs/
record slot8-01-first-pass as those of that build.

``make slot8-checks``:

.. code-block:: text

    check_cells: vfpu_lane 38892 cells, RVT 61.8%, LVT 27.3%, SLVT 10.9% (limit 25%)
    check_cells: vfpu_slot 23405 cells, RVT 92.9%, LVT 5.8%, SLVT 1.4% (limit 25%)
    check_floorplan: utilization 54.6% of a 10187 um2 core                (lane)
    check_floorplan: widest channel between blocks 12.000 um              (slot)
    flat func SS (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 26.7 ps, worst hold 30.0 ps
    flat func FF (extracted parasitics, 0 drivers unannotated, propagated clocks, 8 lanes): worst setup 52.3 ps, worst hold 2.3 ps
    clock tree SS: clk                    31141     422.1     477.6      55.5
    clock tree SS: lane pins 276.8 to 287.0 ps, inside a lane 177.7 to 177.9 ps
    SCAN PASS: 4 chains; SCAN PASS: 34 chains
    RESET PASS: 1 control outputs known after reset; RESET PASS: 7 ...
    checks: PASS

The insertion stays within 595 ps by 117 ps and the skew within 100 ps by
44.5 ps. The flat hold at FF is again the thinnest margin, +2.3 ps, and the
five worst hold paths all end on the result port: ``result_valid`` (+2.3
ps) and ``result_data[223]``, ``[217]``, ``[235]`` and ``[225]`` (+6.0 to
+8.1 ps), each launched by a collection register of the strip at 240.7 to
243.1 ps of clock latency and referenced to the mean arrival among all
flops, 291.8 ps, which the lanes' flops set in the flat netlist. The top's
own repair times the lanes by their views and so does not see that
reference (runs/ record slot8-01-first-pass). These paths are the
derivative's first closure item.

The pictures of the derivative in doc/images (placed lane and slot, the
slot's global-route congestion and the routed slot) were drawn again by
``make slot8-pictures`` from the second build of the top, whose DEFs equal
this run's, and replace the first pass's.

Not run here: ``signoff run --release`` and ``make handoff``, which the
derivative does not have yet, and ``make pictures``, whose pictures come
from release 1.0's databases, which this run rebuilt unchanged.
