Top sign-off: SIGNOFF PASS
==========================

``signoff run signoff/vfpu_slot.toml --record`` on the top rebuilt from
commit 7de21a1 (denser M7, M8 and M9 straps), with the lane's SIGNOFF PASS on
the same lane GDS beside it, gave SIGNOFF PASS in 34 minutes. The pending
row for the drop had been taken off (the run before this one passed both drop
items and flagged the row as stale). Excerpt:

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  slack        36 of 36 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vfpu_slot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02-top
     - signoff-03-top
   * - Setup slack, func SS
     - +140.0 ps
     - +106.4 ps
   * - Hold slack
     - +8.1 ps
     - +9.4 ps
   * - Static drop, VDD and VSS
     - 3.00%, 3.05%
     - 1.44%, 1.46%
   * - Clock skew, the top's registers
     - 23.9 ps
     - 26.2 ps
   * - Placed cells of the top
     - 13,700
     - 15,356
   * - Cells of all levels
     - 221,433
     - 221,433

runs/signoff.csv holds these figures. With the lane's run (signoff-01-lane,
repeated on the rebuilt lane with the same figures) both levels are signed
off by the sign-off command. The project's clock check still fails on the
lane's own share of the insertion (clock-01-lane-tree), which stays in
signoff/pending.
