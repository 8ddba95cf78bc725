``clk`` (1.25 ns) and ``axi_clk`` (2.5 ns) come from one PLL with their rising
edges aligned, and both enter at the northeast corner of the die, where the
cluster's clock spine ends. They are related clocks of fixed phase. Every path
between them is timed as a synchronous path, so there is no synchronizer and
no false path between the two domains. A path from ``clk`` to ``axi_clk`` or
back has 1.25 ns at worst, the same as a path inside ``clk``.

In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1 by case
analysis. In ``func`` ``scan_en`` is held at 0.

Every clock buffer and clock gate is LVT at both levels. An RVT tree does not
reach the lanes within the insertion limit (design review R8), and SLVT clock
cells would eat into the SLVT share for little gain.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Budget
   * - Insertion, northeast pin to any flop
     - 595 ps
   * - Top tree, clock pin to each lane's clock pin
     - 300 ps at most
   * - Lane tree, lane clock pin to any flop or macro
     - 180 ps at most
   * - Skew over all flops of all lanes and the top
     - 100 ps
   * - Setup and hold uncertainty
     - 40 ps and 8 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the macro

The 595 ps limit leaves 115 ps above the 480 ps of the two trees for the
strip's own buffers and for the difference between corners.

The top's tree is an H-tree from the northeast corner. Its trunk runs along
the north margin to the 12 um channel between the lane columns and down that
channel to the middle of the rows, and it branches to the six lane clock
pins, which sit at the middle of each lane's south edge, so that every lane
pin sees the same number of buffers and nearly the same wire. The strip's own
flops hang on a branch that is balanced to the lanes' flops, not to their
clock pins: a lane's flops lie its own insertion delay (about 150 ps) behind
its pin, so the strip's branch is delayed by the same amount.

The H-tree is laid by script, not by the tree builder. ``flow/htree.py``
derives its geometry from the floorplan. In the middle of the rows the trunk
splits into three legs, up and down the column channel to the channels under
the top and bottom rows and a short one to the middle row's channel. In each
row channel the leg splits again, west and east, to a buffer right under
each lane's clock pin. Every lane pin sees six LVT ``BUFx16f`` buffers (the
root beside the ``clk`` pin, three on the trunk, one for the row and one for
the lane) at most 120 um apart, and about 490 um of wire. The buffers are
fixed on their sites and the tree's nets are routed on M6 and M7 at twice
their width and spacing. The middle row's leg is 85 um shorter than the
others, so each row and lane buffer is then given the size (x6f to x16f) that
brings its lane pins level with the latest one.

The strip's trees are grown by the tree builder from each clock pin, with the
lanes' pins taken off ``clk`` for the time, so that the branches behind the
clock gates are balanced with the rest. The strip's flops of both clocks are
aimed at the middle of the band between the shortest and the longest clock
path of the lane's timing view (147 and 186 ps at SS). The difference is made
up by LVT ``BUFx2`` delay buffers at each clock pin, ahead of the strip's
tree. The routing stage sets their number again on a fresh estimate, because
the estimate within the clock tree stage reads the strip's long trunk about
50 ps slow. With the routed lane views the slot came out as below (nominal,
without derates, extracted after routing). Figures inside the lanes come from
their timing views, so the totals are estimates.

.. list-table:: Slot clock arrivals
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - ``clk`` pin to the six lane pins
     - 231 to 237 ps
     - 147 to 154 ps
   * - Lane flops (view's shortest and longest path added)
     - 378 to 423 ps
     - 232 to 264 ps
   * - Strip flops, ``clk`` and ``axi_clk``
     - 374 to 394 ps
     - 231 to 246 ps
   * - Spread over all flops
     - 50 ps
     - 33 ps

Inside a lane the tree is shallow, with the clock gates of the pipeline
stages as its first level. The three macros' clock pins are hung on the
register tree after clock tree synthesis, so that the macros are clocked with
the flops around them and not on a tree of their own.

In the routed lane the clock pin drives five LVT buffers that feed the 27
clock gates and the ungated flops, and two levels stand behind each gate,
163 buffers for 3,559 flops. The tree is built for the large buffer of
the top's tree that drives the lane's clock pin in the slot, so it has no
root buffer of its own, and the integrator must drive the pin as strongly
(BUFx16f or stronger). Each macro gets a clock buffer of its own beside its
pins. It is fed from a nearby ungated net of the tree, and delay buffers go in
front of it until the macro's clock arrives within 15 ps of the flops' mean.

The first routed lane missed its 180 ps share by about 20 ps at SS, because
the edge 5 to 8 groups of 390 to 980 flops each needed a third buffer level
behind their single gate, and the tree builder balanced every other branch to
them. Those stages now have a gate per multiplier array, per window half or
per tree (see the lane's clock gates), so two levels serve every gate. With
the tree built for the real driver and padded in finer steps (x2 and x3
buffers), the project's clock check reads 175.1 ps from the lane's clock pin
to its latest flop at SS on late wires, 108.9 ps at FF.

Sign-off of the lane alone drives its clock port with the small port driver
of its limits. It then reads a mean arrival of 257 ps at SS, 176 ps at TT and
131 ps at FF, counted from the port with that driver, and 24 ps between the
earliest and the latest flop.

Lane ports are registered inside the lane, and port budgets are shared out
across the lane boundary as 40% of the period inside the lane, 50% inside the
top, and 10% (125 ps) kept for the clock offset between the levels and for
OCV on the unshared part of the tree (design review R7). The lane's constraints
therefore put 60% of the period (750 ps) outside each of its ports.
