Static drop of the top with the lanes' power
============================================

The top's first whole run read 0.31% of static drop, because the lanes'
timing views carry no power and the lanes drew nothing. Once the lane's own
passing run was found beside the top's, each lane drew the 33 mW of its
workload and the drop rose to 3.0%, twice the top's 1.5% share:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1146 s
            fail drop/VDD: 3.0039 % (at most 1.5), 21 mV at g_lane[0].u_lane (113.322, 215.433)
            fail drop/VSS: 3.054 % (at most 1.5), 21.4 mV at g_lane[2].u_lane (113.322, 130.569)

The worst points are the lanes' centres. A lane takes its 47 mA through the
M7 straps that cross it, which land on its thirteen M6 pins of each net, and
the M7 straps are fed by the M8 and M9 mesh. The plan's estimate had spread
the slot's current evenly over the die and so put the top's drop near 2 mV.

Fix (commit 7de21a1): M7 straps at a 5.4 um pitch instead of 10.8 um, and the
M8 and M9 mesh at 10.8 um instead of 21.6 um, widths unchanged.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M7 10.8 um, M8 and M9 21.6 um (signoff-02-top)
     - 3.00%, 21.0 mV
     - 3.05%, 21.4 mV
   * - M7 5.4 um, M8 and M9 10.8 um
     - 1.44%, 10.1 mV
     - 1.46%, 10.2 mV

The second line comes from ``signoff run --only power,ir`` on a copy of the
project built with the new pitches, with the lanes' 33.2 mW given in that
copy's configuration, because the copy's lane GDS differed from the one the
lane's run was made on by its timestamps alone. The fix leaves 0.04% of
margin. The routed top's setup slack went from +93.1 ps to +77.9 ps at SS and
its hold at FF stayed at +12.5 ps.
