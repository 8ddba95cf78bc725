Release 1.1: make signoff from a clean checkout, and the release runs
=====================================================================

Release 1.1 was cut from commit b017d0d. We cloned it into an empty folder,
made ``build`` a link to an empty folder, and ran ``make signoff`` with the
default THREADS=8 on this 15-core machine: both levels of release 1.0 from
their sources to GDS, the sign-off command (1.6d) whole on the lane and on
the slot, the ECO of release 1.1 on the rebuilt slot (after ``make eco-base``
found it equal to the release run byte for byte), the command on the ECO'd
slot, ``make checks`` and ``make eco-checks``. Then, each with its own output
folder, ``signoff run --release`` on the lane, the slot and the ECO'd slot,
and last ``make handoff``. CI (``.ci/run``) ran from another clean checkout
of the same commit during the first part of ``make signoff``.

An earlier candidate, commit 6802030, passed ``make signoff`` whole
(64 min 25 s, with nothing beside it), but its flat check of the ECO'd slot
counted one driver without parasitics: release 1.0's tie cell for ID bit 9,
which the ECO left in place. Its release runs were stopped, the sweep was
mended in b017d0d (runs/ record eco-01-status), and everything below is of
b017d0d.

.. code-block:: text

    make signoff                                                          66 min 39 s
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco: the slot under build/top is release 1.0
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks: PASS                                   (release 1.0's slot)
    checks: PASS                                   (the ECO'd slot)
    eco: scan chains as in release 1.0 (count, lengths and inversions)

    signoff run signoff/vfpu_lane.toml --release --out build/signoff-release/vfpu_lane          13 min 7 s
    SIGNOFF PASS vfpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vfpu_slot.toml --release --out build/signoff-release/vfpu_slot          17 min 1 s
    SIGNOFF PASS vfpu_slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/vfpu_slot_eco.toml --release --out build/signoff-release/vfpu_slot_eco  17 min 17 s
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS vfpu_slot_eco: 31 passed; not applicable: antenna, rebuilt, faults

    make handoff                                                          9 min 5 s, 36 files in build/handoff/
    Hand-off figures, release 1.1
    vfpu_slot sign-off run (build/signoff/vfpu_slot_eco/report.json, PASS): worst setup 22.4 ps, worst hold 6.6 ps

The item ``record``, which compares the main figures with runs/signoff.csv
within 2%, passed in every run of the three configurations. The ECO'd
slot's row was recorded before the tie cell fix; its figures moved by less
than that (hold 6.79 to 6.60 ps, one cell of 0.04 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - make signoff
     - Release runs
   * - Setup slack, func SS: lane, slot, ECO'd slot
     - +35.7, +22.4, +22.4 ps
     - +35.7, +22.4, +22.4 ps
     - +35.7, +22.4, +22.4 ps
   * - Hold slack, FF: lane, slot, ECO'd slot
     - +13.6, +12.7, +6.6 ps
     - +13.6, +12.7, +6.6 ps
     - +13.6, +12.7, +6.6 ps
   * - Static drop: lane, slot, ECO'd slot
     - 0.56%, 1.47%, 1.47%
     - 0.56%, 1.47%, 1.47%
     - 0.56%, 1.47%, 1.47%
   * - Power on the workload: lane, slot, ECO'd slot
     - 33.38, 204.72, 204.72 mW
     - 33.38, 204.72, 204.72 mW
     - 33.38, 204.72, 204.72 mW
   * - Synthesized cells: lane, top, patched top
     - 35,813, 6,114, 6,111
     - 35,813, 6,114, 6,111
     - 35,813, 6,114, 6,111
   * - Frozen figures of the ECO'd slot: added, removed, resized, moved,
       rerouted
     - 34, 6, 4, 0, 76
     - 34, 6, 4, 0, 76
     - 34, 6, 4, 0, 76
   * - Mutants caught, all and control: lane, slot, ECO'd slot
     - 27/30 19/20, 29/30 20/20, 29/30 20/20
     - the same
     - the same
   * - Flat slot (``make checks``, ``make eco-checks``): setup SS, hold FF
     - +22.6, +13.0 ps; ECO'd +22.6, +8.4 ps
     - the same
     - not run
   * - Insertion and skew at SS, both slots
     - 445.1 ps, 43.6 ps
     - the same
     - not run

The hand-off of release 1.1 reads the ECO'd slot's sign-off report for its
figures (204.72 mW and 1.47%, which the limits apply to) beside the flow's
own analysis (206.17 mW and 0.38% at the top). Its written constraints read
back in the flow's timer within 0.1 ps in all 8 cases; the clean OpenSTA
session matched within 0.5 ps in 2 and found one of its two known causes for
the other 6 (doc/integration.rst, section Constraints).

Not run here: CI's own run of the stop, and ``make pictures``, whose pictures
come from release 1.0's databases, which these runs rebuilt unchanged.
