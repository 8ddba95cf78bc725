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
the north margin to the strip and down the 12 um channel between the lane
columns, and it branches to the six lane clock pins, which sit at the middle
of each lane's south edge, so that every lane pin sees the same number of
buffers and nearly the same wire. The strip's own flops hang on a branch that
is balanced to the lanes' flops, not to their clock pins: a lane's flops lie
its own insertion delay (about 150 ps) behind its pin, so the strip's branch
is delayed by the same amount.

Inside a lane the tree is shallow, with the clock gates of the pipeline
stages as its first level. The three macros' clock pins are hung on the
register tree after clock tree synthesis, so that the macros are clocked with
the flops around them and not on a tree of their own.

Lane ports are registered inside the lane, and port budgets are shared out
across the lane boundary as 40% of the period inside the lane, 50% inside the
top, and 10% (125 ps) kept for the clock offset between the levels and for
OCV on the unshared part of the tree (design review R7). The lane's constraints
therefore put 60% of the period (750 ps) outside each of its ports.
