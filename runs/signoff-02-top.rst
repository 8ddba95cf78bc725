Top sign-off: every check but static drop
=========================================

``signoff run signoff/vfpu_slot.toml --record`` on the top rebuilt from
commit c84cf8e, after the lane's SIGNOFF PASS (signoff-01-lane), gave
SIGNOFF FAIL on one check, ``ir``, with 28 passed. Excerpt:

.. code-block:: text

    PASS  structure    7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 100 s
    PASS  crossings    2 of 2 items passed, 160 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  bench        16 of 16 items passed, 459 s
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 527 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  lvs          7 of 7 items passed, 952 s
    FAIL  ir           0 of 2 items passed, 1146 s
            fail drop/VDD: 3.0039 % (at most 1.5), 21 mV at g_lane[0].u_lane (113.322, 215.433)
            fail drop/VSS: 3.054 % (at most 1.5), 21.4 mV at g_lane[2].u_lane (113.322, 130.569)
    PASS  mutants      2 of 2 items passed, 1613 s
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL vfpu_slot (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +140.0 ps
   * - Hold slack, FF
     - +8.1 ps
   * - Mean clock arrival at the strip's flops, SS
     - 398 ps
   * - Clock skew (the top's own registers), port skew
     - 23.9 ps, 9.3 ps
   * - Power on the workload, lanes included
     - 203.4 mW
   * - Cells of every level
     - 221,433
   * - Mutants caught
     - 96.7% of all, 100% in control logic

The structure entries made since the first top run took that check to a
pass, and ``levels`` found the lane's passing run on this GDS and RTL.

Static drop. The first top run read 0.31%, because the lanes' timing views
carry no power and each lane drew nothing. With the lane's own run found,
each lane draws the 33 mW of its workload and the drop is 3.0%, twice the
top's 1.5% share, worst at the lanes' centres. The lanes take their supply
from M7 straps at a 10.8 um pitch, fed by an M8 and M9 mesh at 21.6 um. A
denser grid (M7 at 5.4 um, M8 and M9 at 10.8 um) is being tried.
