The slot is a rectangle 1.3 times as wide as it is tall. A strip about 40 um
wide runs the full height of its west edge and holds all top-level logic. The
lanes stand east of it in four rows of two, all in R0, with 12 um channels
between them and a 12 um margin along the north and south edges. The east
lanes touch the east edge of the die, so the width is the strip, two lanes and
one channel.

The floorplan is computed by ``flow/floorplan.py`` from the synthesized
netlist and the LEFs, and the floorplan stage sources the Tcl that it writes.
Nothing in it is typed in by hand except the rules below, so a new synthesis
moves every size with it.

Sizes
~~~~~

We start from the lane, because the slot's outline follows from it. The lane's
core must hold its cells at 52% utilization, counting every flop at the size of
its scan flop (an SDFHx1 is 0.365 um2 against 0.292 um2 for the DFFHQNx1 that
synthesis leaves), the tap cells and the three macros:

.. math::

   A_{core} = (A_{cells} + A_{taps} + 3 \times 8.36 \times 28) / 0.52

With ``R`` lane rows (``LANES`` / 2), a lane of width ``W`` and height ``H``
gives a die of ``40 + 2W + 12`` by ``R H + 12 (R - 1) + 24``. Holding that to
1.3:1 makes the width a linear function of the height,

.. math::

   W = 0.65 R \cdot H + (1.3 (12 (R - 1) + 24) - 52) / 2

which for ``R = 4`` is ``W = 2.6 H + 13``. The script solves
``(W - 2.16)(H - 2.16) = A_core`` for ``H`` (the lane's core sits 1.08 um inside
its outline on every side), rounds the core height to whole rows of 0.27 um
and then sets the core width to the sites that the area needs. The
utilization at the floorplan therefore comes out at 52.0% and the slot's aspect
within a few tenths of a percent of 1.3.

For example, the planning estimate of 8,800 um2 of lane core gives
``H = 57.3`` um and ``W = 161.9`` um, and so a die of about 376 x 289 um. The
figures of each synthesis are in the floorplan record
(``build/lane/floorplan/floorplan.json``) and in the run records.

.. list-table:: Slot outline rules
   :header-rows: 1

   * - Item
     - Value
     - Note
   * - Aspect
     - 1.3:1, wider than tall
     - the specification's
   * - Top strip
     - 39.94 um
     - 40 um on the 0.192 um grid
   * - Channels between lanes
     - 11.90 um
     - at most 12 um, on the 0.192 um grid
   * - North and south margins
     - 12.10 um
     -
   * - Lane origins
     - multiples of 0.192 um
     - the common pitch of M4, M5, M6 and M7, so that lane pins and straps
       land on the slot's tracks
   * - Lane utilization
     - 52% at the floorplan
     - the specification's. The placement check allows 51% to 56%, since
       repair adds buffers after the floorplan.

Channels
~~~~~~~~

A channel of 11.90 um holds 330 tracks on M2 or M3 (0.036 um pitch), 248 on
M4 or M5 (0.048 um) and 186 on M6 or M7 (0.064 um). A horizontal channel thus
offers 764 tracks on M2, M4 and M6, and the vertical channel between the
columns as many on M3, M5 and M7. After the router's usual 25% reserve about
570 are usable, against about 315 signals of one lane. Each east lane takes
its own horizontal channel from the strip, so no channel carries more than
one lane's ports. Above a lane the top routes only vertically on M7, since the
lane uses M1 to M6.

Lane
~~~~

Data enter and leave a lane on its west edge. The read addresses go from the
ports straight to the macros' address registers, and operand b leaves the b
copy's macro unregistered for the crossbar, so the macros stand near the west
edge, along the north edge of the lane, and the datapath fills the south half
and everything east of them.

The macros are never turned by 90 degrees, because their pins are all on one
edge (the left edge in R0, on M4, clock pins included). The script ranks them
by how many of their pins meet a lane port and places them from the west:

.. list-table:: Macro placement in the lane
   :header-rows: 1

   * - Rank
     - Macro (today)
     - Orientation
     - Pin edge faces
   * - 1 (most port pins)
     - ``u_regfile.u_ram_b``
     - R0
     - the west ports, across an 18 um channel
   * - 2
     - ``u_regfile.u_ram_a``
     - MY, back to back with the first
     - the shared channel east of it
   * - 3
     - ``u_regfile.u_ram_c``
     - R0
     - the same shared channel, 18 um wide

The a and c macros face each other, so the a and c registers at edge 3 and
the write data that all three copies share sit between them. Each macro has a
keep-out of 2.0 um on its sides and 2.16 um above and below, in which the rows
are cut, so no cell can block a pin. The 18 um channels leave rows of 14 um
between keep-outs, which get their own taps.

A macro has about 78 inputs that switch (read and write addresses, write data
and the two enables). At five BUFx2 cells (0.087 um2 each) of hold repair per
input, that is 34 um2, against about 500 um2 of rows in the channel in front
of its pins.

.. list-table:: Lane ports
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - West, north to south
     - M4
     - ``uop_*``, ``load_*``, ``b_out``, ``b_in``, ``result_*``, then
       ``rst_n`` and ``scan_*``. Groups are spread over bands in proportion
       to their size, with eight tracks between them.
   * - South, middle
     - M5
     - ``clk``, on a track clear of the M5 straps

Signal routing in the lane uses M2 to M6, with M1 inside the cells. Clock nets
use M4 to M6.

Slot
~~~~

The lane instances are sorted by their index and placed in rows of two from
the north-west corner, lane 0 and lane 1 in the top row. Their keep-outs are
1.0 um at the sides and 1.08 um above and below, so the rails of the top end
short of each lane and every rail piece reaches a strap.

.. list-table:: Slot ports
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West, beside each lane row
     - M4
     - ``load_data`` and ``result_data`` and ``result_flags`` of that row's two lanes
   * - West, middle
     - M4
     - ``issue_*``, ``load_valid``, ``load_index``, ``load_mask``,
       ``result_valid``, ``rst_n``
   * - South, under the strip
     - M5
     - ``s_axi_*``, ``axi_rst_n``, then ``scan_*``
   * - North, at the east end
     - M5
     - ``axi_clk`` and ``clk``

Signal routing at the top uses M2 to M7. M8 and M9 carry power only.
