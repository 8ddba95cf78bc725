First routed lane and its whole sign-off run
============================================

The lane went from detailed placement through the clock tree, global and
detailed routing, fill, GDS and routed timing views (``make lane-gds
lane-views``, commit a87eb11), in about 1.5 minutes, and then through a whole
``signoff run signoff/vfpu_lane.toml``, which takes 24 to 25 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - TNS
     - SS hold (ps)
     - FF hold (ps)
   * - clock tree, estimated wires
     - +46.3
     - 0
     - +26.7
     - +15.0
   * - global route
     - +27.4
     - 0
     - +24.1
     - +5.1
   * - after repair on the global route
     - +14.9
     - 0
     - +29.2
     - +13.3
   * - detailed route, extracted
     - +21.5
     - 0
     - +28.4
     - +12.3
   * - sign-off
     - +34.9
     - 0
     - +31.4
     - +11.2

Global routing had no overflow (the fullest cells, about 118%, lie in the
channels at the macro pins), and the detailed route left no marker. SLVT is
7.0% of the 38,738 cells and no withdrawn cell is placed, counting the clock,
hold and repair buffers (about 1,500 hold buffers, mostly on scan paths and
macro inputs). Sign-off read a mean clock arrival of 188 ps at SS, 26 ps of
skew, 41.7 ps of clock slew at TT and 17.6 ps of port skew; the macros are
clocked within -7 to +8 ps of the flops' mean.

The whole run failed on:

- ``ir``: drop/VDD 1.67% and drop/VSS 1.70% against the lane's 1.0% share,
  11.9 mV at ``u_regfile.u_ram_c``. The lane's M5 pitch left one strap pair
  over each 8.36 um macro, so each macro's 3 mW went through one via stack.
  Fix (commit 1a68f64): M5 straps at 1.08 um in the macro grid, joined to M4
  and M6. A trial of the drop check alone read 0.69%.
- ``record``: no row in runs/signoff.csv yet.

The first of the two runs also failed bench, coverage, gatesim and sdc,
because the RTL went from 8 to 6 lanes while it ran (lanes 6 and 7 of the
expected beats were zero) and the lane's port budgets were not yet in its
configuration. The second run passed all four.

The lane's own tree puts the latest flop about 205 ps behind the clock pin at
SS, against the plan's 180 ps lane budget (about 145 ps at TT). Eight tree
settings (slew target, skew limit, cluster size, leaf buffer, buffer list,
inverters) gave 203 to 229 ps. The instantiated ICGx1 gates are the first
level of the tree and the cell list keeps every clock-gate cell out of
repair, so a larger gate was not tried.
