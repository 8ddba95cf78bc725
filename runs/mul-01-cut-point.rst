Multiplier array cut point
==========================

The 24x24 array was synthesized alone at SS with the restricted cells for four
places of the edge-5 register, with 150 ps of unpack logic in front of the
operands and a 1250 ps clock. Slack is from a path report with ideal clocks,
then from the synthesis tool's estimate with wires.

.. list-table::
   :header-rows: 1

   * - Cut point
     - Cells
     - Area (um2)
     - Registers
     - Stage 1 / stage 2 slack (ps)
     - Estimate with wires (ps)
   * - operands at edge 5
     - 3,039
     - 332.0
     - 137
     - 1030 / 138
     - 4
   * - after compressor level 1
     - 3,391
     - 408.8
     - 394
     - 465 / 476
     - 424
   * - after level 2 (chosen)
     - 3,106
     - 367.4
     - 262
     - 268 / 830
     - 226
   * - after level 3
     - 3,090
     - 354.6
     - 220
     - 88 / 931
     - 26
   * - radix-4 Booth, FP32 only, operands at edge 5
     - 2,282
     - 275.0
     - 137
     - 1030 / 119
     - 5

Registering the operands gives the smallest array but leaves 4 ps once wires
are counted. The cut after the second 4:2 level keeps over 200 ps in both
stages for 125 more flops. Booth recoding saves a quarter of the cells in FP32,
but the FP16 split would need mode-dependent sign corrections in every row and
cut carries at bit 24 in each level, so the AND array was kept. No split Booth
array was built to measure that cost.

The chosen array has no SLVT cell and no withdrawn cell. Its function was
checked on 140,136 products against the multiplication operator in both modes,
in RTL and on the synthesized netlist.
