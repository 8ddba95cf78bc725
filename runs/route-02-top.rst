First routed top
================

The top went from its placement through the clock tree, global and detailed
routing, fill and a GDS merged with the routed lane (``make top-gds
top-congestion``). The whole build of both levels from the sources takes
3 min 46 s. Figures below are from the rebuild at commit c84cf8e.

The first routed attempt stopped in detailed routing (1,896 lane
pins with no access point). The lane origins were counted down from the north
edge, and the lane's height (72.63 um) is no multiple of the 0.192 um grid, so
every lane pin lay off the M4 tracks. The origins now count up from the south
margin, and the lanes stand on the grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - TNS
     - SS hold (ps)
     - FF hold (ps)
   * - detailed placement, ideal clocks
     - +98.5
     - 0
     - n/a
     - n/a
   * - global route and repair
     - +93.7
     - 0
     - +42.0
     - +13.8
   * - detailed route and repair
     - +93.1
     - 0
     - +44.0
     - +14.5

The clock tree is an H-tree from the northeast ``clk`` pin, 13 BUFx16f along
the north margin and down the column channel on M6 and M7 at twice width and
spacing, three, one and one to each lane pin. The lane pins see 250.4 ps on
average at SS (budget 300 ps), and the lanes' views put their flops 147 to
186 ps behind their pins. The strip's ``clk`` and ``axi_clk`` trees are
delayed to 416.5 and 412.8 ps to meet the lanes' flops.

Global routing ended with no overflow after three extra iterations (1,144
tracks short on the first routes). The fullest area is 103% of what detailed
routing can fill, on 0.1% of the die, at the strip's edge beside the middle
lane row. The congestion map is doc/images/slot_congestion.png: the row
channels, which carry the east lanes' signals, are the busiest. Detailed
routing left no marker. The top has 13,700 cells, SLVT 1.2%, and no withdrawn
cell.

The first whole sign-off run of the top (before the structure entries were
added) passed every layout, timing and deck check: setup +103.3 ps at SS,
hold +13.6 ps, static drop 0.28% and 0.31% against 1.5%, LVS, and DRC on 189
of 945 windows with only the kit's stock markers. It failed structure (36
unread inputs and 4 constant outputs, all by design and now listed with
reasons), levels (the lane's passing run was not under build/signoff) and
record. The drop figure leaves out the lanes' own current, because the
lanes' timing views carry no power.
