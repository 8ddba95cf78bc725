Lane clock insertion against its 180 ps budget
==============================================

The project's clock check reads 200.4 to 201.8 ps from each lane's clock pin
to its latest flop at SS on late wires, against the plan's 180 ps share of the
595 ps insertion limit. The whole slot is within its limits (454.0 ps of
insertion and 52.4 ps of skew at SS), so only the split between the levels is
missed.

Where the time goes, on the routed lane at SS, timed from the lane's port:

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay (ps)
   * - port driver and wire
     - 21
   * - root buffer (BUFx12f)
     - 36
   * - instantiated ICGx1 gate
     - 21 to 28
   * - three buffer levels behind the large gates (534 to 982 flops each)
     - about 120

The tree builder puts a buffer behind every ICGx1, since the x1 gate cannot
drive a tree, and that costs a whole level. The small gated branches are also
padded, and after routing some of that padding overshoots.

Attempts, each routed and checked the same way:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Attempt
     - Lane insertion at SS (ps)
     - Other effects
   * - Eight tree settings (slew target, skew limit, cluster size, leaf
       buffer, buffer list, inverters)
     - 203 to 229
     -
   * - Tree built for the top's BUFx16f at the clock pin instead of the
       constraints' BUFx2
     - 195.2 to 198.7
     - setup +19.4 ps
   * - That, every gate resized to ICGx8DC (LVT) with its buffer removed,
       the gated buffers held and the ungated tree built again
     - 175.4 to 179.2
     - setup +20.9 ps (from +22.5), FF hold +11.6 ps (from +12.5), hold
       buffers 3,208 (from 1,509), cells 40,558 (from 38,755)

The last attempt meets the budget by 0.8 ps at worst, doubles the hold
buffers and adds 4.7% of cells, for reasons not yet found, so it was not
taken into the flow. The miss stays in signoff/pending with its figure.
Sizing each gate to its own load, and balancing the small gated branches and
one macro that sit 15 to 20 ps behind the large ones, are the next steps.
