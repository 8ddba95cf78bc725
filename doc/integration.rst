Integrating vfpu_slot
=====================

The slot is a hard block with its own clock trees, power grid and scan
chains, and the chip places one of them beside each DSP core. Its issue, load
and result ports are on the west edge, which faces the core. The AXI4-Lite
slave, the register domain's reset and the scan ports are on the south edge
under the top-level strip, and both clocks enter at the north-east corner,
where the cluster's clock spine ends. The chip feeds the supply on the slot's
M9 straps and routes nothing over the slot.

What the ports do is specified in "Interface of vfpu_slot". The design behind
them, with its floorplan and clock tree, is in "NAUTICAL-VFPU slot
specification". The figures below come from the routed databases of commit
5abd6d1 unless a note says otherwise, and describe the six-lane slot of
releases 1.0 and 1.1. Release 2.0 is the same slot with eight lanes
(``vfpu_slot8``), whose outline, pins, clocks, supply, boundary and hand-off
are in `Release 2.0, the eight-lane slot`_. Where that section is silent,
the six-lane slot's notes hold for it too.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Size
     - Source
   * - Slot (``vfpu_slot``)
     - 345.408 x 265.920 um
     - ``SIZE`` in build/top/views/vfpu_slot.lef, ``DIEAREA`` in
       build/top/final.def
   * - Lane (``vfpu_lane``, six inside the slot)
     - 146.718 x 72.630 um
     - ``SIZE`` in build/lane/abstract/vfpu_lane.lef
   * - Origin
     - lower-left corner, ``FOREIGN vfpu_slot 0 0``
     - slot LEF

The slot was built and signed off in R0 (``N`` in DEF), and its LEF declares
no symmetry, so placers keep it in R0. The core therefore stands west of the
slot, and the clock spine should end near the slot's north-east corner.

Place the origin on a multiple of 0.048 um in both directions. That is the
pitch of the platform's M4 and M5 tracks, on which every signal pin lies, and
a slot placed off it leaves its pins between the chip's tracks. The lanes
inside the slot had this problem in the first routed top, where their pins
had no access point until the lane origins were put on the grid. Where the
chip continues its M9 straps into the slot's (see `Power`_), the x origin
must also be a multiple of the strap pitch, 10.8 um, which is itself a
multiple of 0.048 um. For example, for the slot of core 3 placed as the slot
places its own lanes:

.. code-block:: tcl

    # Slot of core 3, in R0
    place_macro -macro_name {u_vfpu_slot_3} -location {1296.000 518.400} -orientation R0 -exact

which DEF writes as ``- u_vfpu_slot_3 vfpu_slot + FIXED ( 1296000 518400 )
N ;``. Here 1296.0 um is 120 strap pitches, and 518.4 um is also a whole
number of 0.27 um rows.

Pins
----

Signal pins are minimum-width rectangles on the boundary, 0.024 um wide and
0.084 um deep, on M4 along the west edge and on M5 along the south and north
edges. The east edge has none. Positions are in um from the slot's origin and
were read from the slot's LEF (1,035 signal pins).

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Edge
     - Layer
     - Position
     - Pins
   * - West
     - M4
     - y 12.204 to 84.588
     - ``load_data``, ``result_data`` and ``result_flags`` of lanes 4 and 5
       (bottom row), in that order from the south
   * - West
     - M4
     - y 96.684 to 169.068
     - the same three buses of lanes 2 and 3 (middle row)
   * - West
     - M4
     - y 169.788 to 180.492
     - ``issue_instr[47:0]``, ``issue_stall``, ``issue_valid``,
       ``load_index``, ``load_mask``, ``load_valid``, ``result_valid``,
       ``rst_n``, in the row channel above the middle row
   * - West
     - M4
     - y 181.164 to 253.548
     - the same three buses of lanes 0 and 1 (top row)
   * - South
     - M5
     - x 1.068 to 24.732
     - ``axi_rst_n``, then the ``s_axi_*`` channels (write address, write
       data, write response, read address, read data)
   * - South
     - M5
     - x 24.924 to 38.844
     - ``scan_en``, ``scan_in[25:0]``, ``scan_out[25:0]``
   * - North
     - M5
     - x 337.452
     - ``axi_clk``
   * - North
     - M5
     - x 344.364
     - ``clk``, 1.04 um from the north-east corner

Within each lane's band the bits run upwards from bit 0, so lane *i*'s
``load_data[64i+63:64i]`` is one block of 64 pins. Lane rows stand at
y 12.096, 96.576 and 181.056 um, and each lane's data pins sit beside its own
row, which keeps the wires from the core to the strip short and straight.

Routing over the slot, keep-outs and halos
------------------------------------------

The slot routes its signals on M2 to M7 and carries its supply on M8 and M9,
with M7 straps over the lanes. Its LEF obstructs each of M1 to M9 over the
whole outline, so the chip may route neither signals nor supply over the
slot on any of these layers. Only the layer above M9 is left open, and the
chip can land its supply on the slot's M9 straps from there.

The slot has cells and supply rails up to its boundary. Its rows start at
x = 0, its M1 and M2 rails and its M6 and M8 straps run into the west edge,
and its M9 straps and the obstructions of the LEF reach 9 nm and 23 nm below
the south edge. The chip must therefore keep its own cells and rails off the
slot's edges. The LEF defines no halo, and we suggest the keep-out that the
slot itself keeps around each lane, 1.0 um at the west and east edges and
1.08 um (four rows) at the north and south edges. Routing to the pins passes
through the halo.

Power
-----

The slot has one supply, ``VDD`` and ``VSS``, with no power domains and no
switches. Its supply pins are its M9 straps, which run north to south from
9 nm below the south edge to 0.231 um short of the north edge (y -0.009 to
265.689 um). A chip strap continued into them from the north must bridge
that gap.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Net
     - M9 straps (x range of each, k = 0 to 31)
   * - ``VSS``
     - 3.2 + 10.8k to 4.8 + 10.8k um, 32 straps
   * - ``VDD``
     - 6.4 + 10.8k to 8.0 + 10.8k um, 32 straps

Each strap is 1.6 um wide and the pair repeats every 10.8 um. Below them the
slot has an M8 mesh of the same width and pitch, M7 straps at 5.4 um that
land on the lanes' M6 supply pins, and the lanes' own grid (specification,
section Power). The LEF also lists the ends of the M1 and M2 rails and of the
M6 and M8 straps, where they meet the west edge, as shapes of the same pins.
These are slivers 18 to 40 nm wide on the edge, and the chip connects on M9
only.

The specification allows a static drop of 2.5% per rail from the supply to
any cell. Inside the slot it is shared out as 1.5% for the top's grid and
1.0% for a lane's grid, since the drops of the levels add. Sign-off measured
the two levels separately at 0.7 V, with 3 mW added to each register-file
macro:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the path
     - Share
     - Measured
   * - Lane grid, lane pins to cells
     - 1.0% (7.0 mV)
     - 0.56% (3.9 mV)
   * - Top grid, M9 straps to lane pins and strip cells
     - 1.5% (10.5 mV)
     - 1.47% (10.3 mV)
   * - Chip grid, supply to the M9 straps
     - what is left of 2.5%
     - 0.47% (3.3 mV) at most

Note that the two shares of the slot already add up to 2.5%, so the chip's
grid gets nothing by the budget. Only the measured figures leave it room,
0.47% of the supply or 3.3 mV, and that room shrinks if the slot draws more
than the 205 mW of its sustained workload. The top's analysis held each M9
strap at the supply over its whole length, so the chip should feed the straps
along their length from the layer above M9, not from their ends alone.
The chip's own drop analysis with the slot in place is the check that
counts.

The power and drop figures that count are those of the sign-off runs, and the
drop limits of the sign-off configurations (1.0% for a lane, 1.5% for the top)
apply to them. On the workload, sign-off gives 33.38 mW for a lane and
204.72 mW for the slot of release 1.0, in which each of the six lanes counts
with the lane's own figure. The hand-off's power and drop reports open with
these figures, read as published from the report of the release's sign-off
run, and ``make handoff`` stops if the report or one of its figures is
missing, or if the run was made on another layout than the one handed off.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Release 1.1
     - Release 1.0
   * - ``vfpu_lane``
     - build/signoff/vfpu_lane/report.json
     - build/signoff/vfpu_lane/report.json
   * - ``vfpu_slot``
     - build/signoff/vfpu_slot_eco/report.json
     - build/signoff/vfpu_slot/report.json

Below them the reports give the flow's own analysis, for the place of the
worst drop and the drop at each macro. Its power comes from the same
workload run on the routed netlists, each pin taking the toggles and duty of
its net from the dump, and lies within 1% of sign-off's (33.50 to 33.62 mW
for the six lanes and 206.17 mW for the slot of release 1.0). Its
drop does not, at 0.77% in a lane and 0.38% at the top. Neither
configuration names supply sources, so both analyses feed each net over the
level's own pins, but the flow takes the platform's resistance table, with
M8 and M9 scaled from M7, and draws each macro's current at one node near
the macro's centre, where sign-off takes the kit's own resistances and draws
the current through the macro's supply pins.

Clocks
------

``clk`` (800 MHz) and ``axi_clk`` (400 MHz) come from one PLL with their
rising edges aligned, and every path between them is timed with no
synchronizer. The chip must deliver them with that phase. Both pins are on the
north edge at its east end. The ``clk`` pin drives the root buffer of an
H-tree, which runs along the north margin and down the column channel to the
six lane clock pins. The strip's flops of both clocks hang on trees of their
own that are balanced to the lanes' flops.

The project's clock check on the routed, flat slot read the arrivals below
(late derate of 5%, extracted parasitics, counted from each clock pin).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - SS
     - FF
   * - Insertion, pin to the latest flop (limit 595 ps)
     - 445.1 ps
     - 275.5 ps
   * - Earliest flop
     - 401.5 ps
     - 251.5 ps
   * - Skew over all flops of both clocks (limit 100 ps)
     - 43.6 ps
     - 23.9 ps
   * - ``clk`` pin to the lane clock pins (limit 300 ps)
     - 249.0 to 259.6 ps
     - 156.4 to 166.5 ps
   * - Lane clock pin to its latest flop (limit 180 ps)
     - 175.1 to 175.3 ps
     - 108.9 to 109.1 ps
   * - ``axi_clk`` flops (56, all in the strip)
     - 435.4 to 439.1 ps
     - 270.7 to 273.1 ps

The port budgets of the slot's constraints count from the mean clock arrival
inside the slot, not from the clock pins. Each port delay is given against a
reference register, the one nearest to the mean of the arrivals (each taken
midway between early and late) over the slot's own registers, which include
every port register. The chip's registers that drive or capture the slot's
ports must therefore be clocked at the slot's mean arrival, which is the
arrival at the slot's clock pin plus the figure below. A chip register
clocked later than that loses the difference from the setup of its paths into
the slot and from the hold of the slot's paths into it, and one clocked
earlier loses it on the other side.

.. list-table:: Mean arrival inside the slot, from its clock pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk``
     - 413 ps
     - 314 ps
     - 257 ps
   * - ``axi_clk``
     - 422 ps
     - 323 ps
     - 267 ps

These figures are the sign-off command's clock arrivals for the slot
(``clock_arrival_clk_func_SS_ns`` and the like in its report of the run at
5abd6d1, functional mode). Each figure holds at its own corner. Setup is
judged at SS, so the SS figure sets the chip's target for setup, and the FF
figure is the one that hold at FF is judged against. A chip tree balanced at
one corner will follow the slot's change between corners only as far as its
cells scale like the slot's LVT clock buffers, so the chip's timing must be
checked at each corner. The Liberty views give the spread of the slot's
clock paths as minimum and maximum clock tree arcs, and a tree builder that takes the pin's insertion
delay from them should be given the mean figure instead.

Resets
------

Each clock domain has its own reset, active low and synchronous, because no
ASAP7 scan flop has an asynchronous reset. The chip must generate ``rst_n``
from a ``clk`` register and ``axi_rst_n`` from an ``axi_clk`` register, since
both are timed as ordinary inputs of their clock (50% of the period, see
`Port budgets`_).

``rst_n`` resets the core domain. It must be held low for at least 10
``clk`` edges after power-up, the shortest reset that clears every micro-op
in flight from any start state, and for at least 2 ``clk`` edges at any later
reset. A reset of one edge is outside this rule: a micro-op issued at the
first edge that accepts an instruction after it samples the accumulators and
the forwarding register at the edge that clears them, and so reads their
values from before the reset instead of +0 (interface specification, section
Resets). The register files, ``CTRL`` and ``LANE_MASK`` keep their contents.
``axi_rst_n`` resets the register domain (``CTRL``, ``LANE_MASK``, the
AXI4-Lite handshake state) at the first ``axi_clk`` edge at which it is
low. Either reset can be asserted
while the other domain runs, and they can be released in either order.

The AXI ready outputs are low after the first ``axi_clk`` edge of a core
reset and after every later ``axi_clk`` edge at which ``rst_n`` is still
low, and while the register domain is in reset ``issue_stall`` stays high, so
no port takes a transfer that the logic behind it cannot serve. One access
is still taken at the start of a core reset: an access whose ready output
rose at the last ``axi_clk`` edge before the reset is accepted at the
reset's first ``axi_clk`` edge and completes with its response (interface
specification, section AXI4-Lite slave). The interface specification gives
every cycle of this (sections Issue port, AXI4-Lite slave and Resets).

The reset pins also reach logic directly. The ``rst_n`` pin goes through one
gate to ``issue_stall``, so that the issue port closes in the very cycle a
core reset begins, and it is sampled by the ``axi_clk`` registers of the
AXI ready outputs.

Issue stall from rst_n
~~~~~~~~~~~~~~~~~~~~~~

The path from ``rst_n`` to ``issue_stall`` is the slot's only path with no
register at either end. Both of its ends are the chip's registers, clocked at
the slot's mean ``clk`` arrival, and its budget is what the two port budgets
leave of the 1,250 ps period:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - ``rst_n`` input delay, 50%
     - 625 ps
   * - ``issue_stall`` output delay, 40%
     - 500 ps
   * - Setup uncertainty
     - 40 ps
   * - Left for the path inside the slot, at the late derate of 5%
     - 1,250 - 625 - 500 - 40 = 85 ps
   * - Needed for hold, at the early derate of 5% (``rst_n`` may change at
       the clock arrival itself and ``issue_stall`` must hold 0 ps after it)
     - 8 ps, the hold uncertainty

The routed path is an input buffer, one gate and an output buffer, 62.6 ps
at SS, which leaves +22.4 ps of setup slack at SS. In the slot's functional
constraints (flow/sdc/vfpu_slot.func.sdc) the path is bounded from port to
port with ``set_max_delay`` and ``set_min_delay`` from ``rst_n`` to
``issue_stall``. The bounds are one period plus the reference register's late
clock arrival, and that register's early arrival, so that together with the
two port delays the path gets exactly the 85 ps and 8 ps above. The timing
views keep the path as a combinational arc (negative unate), which the
chip's own timing then covers between its two registers. In the shift mode
the path is not timed, because the core does not read ``issue_stall`` while
the slot shifts.

Port budgets
------------

Every port has a budget, a share of its clock's period that lies outside the
slot. It is a contract between the chip and the slot. The slot meets its own
share in every mode and corner of its sign-off, and the chip must meet the
rest. An input delay of X% means the chip delivers the data at the slot's pin
at most X% of the period after the slot's mean clock arrival. An output delay
of Y% means the chip needs the data Y% of the period before the next edge, and
the slot delivers it by then. Every minimum delay is 0, so an input may change
at the mean arrival itself and an output is not expected to hold past it.

.. list-table:: Functional mode (``clk`` 1,250 ps, ``axi_clk`` 2,500 ps)
   :header-rows: 1
   :widths: 16 34 12 19 19

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Issue
     - ``issue_valid``, ``issue_instr``
     - ``clk``
     - 45%, 562.5 ps
     -
   * - Issue
     - ``issue_stall``
     - ``clk``
     -
     - 40%, 500 ps
   * - Load
     - ``load_valid``, ``load_index``, ``load_mask``, ``load_data``
     - ``clk``
     - 50%, 625 ps
     -
   * - Result
     - ``result_valid``, ``result_data``, ``result_flags``
     - ``clk``
     -
     - 40%, 500 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 55%, 1,375 ps
     - 55%, 1,375 ps
   * - Core domain, others
     - ``rst_n``, ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - ``clk``
     - 50%, 625 ps
     - 50%, 625 ps
   * - Register domain, others
     - ``axi_rst_n``, ``scan_in[25]``, ``scan_out[25]``
     - ``axi_clk``
     - 50%, 1,250 ps
     - 50%, 1,250 ps

In the shift mode both clocks run at 10 ns and every port has 50%, 5,000 ps,
each way. The slot's constraints add the same margins to every port path:

- a ``BUFx2_ASAP7_75t_R`` driving every input, the clock pins included,
- 3 fF of load on every output,
- 40 ps of setup and 8 ps of hold uncertainty,
- derates of 5% early and late on cells and wires.

The budgets are in flow/sdc/vfpu_slot.ports.sdc, the shares in
flow/sdc/vfpu_slot.func.sdc and flow/sdc/vfpu_slot.shift.sdc, the driver in
flow/sdc/drivers.sdc and the margins in flow/sdc/common.sdc. The reference
register is found by a procedure of the sign-off installation, which these
files source, so they can only be read where it is installed. The hand-off
carries them written out from the routed slot instead (see `Constraints`_).

Scan
----

Every flop is a scan flop (SDFH, with a ``QN`` output only) and every clock
gate has ``scan_en`` as its test enable. There are 26 chains, stitched by
location after placement, and each holds the flops of one clock, so no chain
needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Chain
     - Flops of
     - Length
     - Inverts end to end
   * - 4i (i = 0 to 5)
     - lane *i*, chain 0
     - 889 flops
     - yes
   * - 4i + 1 to 4i + 3
     - lane *i*, chains 1 to 3
     - 890 flops
     - no
   * - 24
     - the strip's ``clk`` flops
     - 1,977 flops
     - yes
   * - 25
     - the strip's ``axi_clk`` flops
     - 56 flops
     - no

Lengths and inversions are those that the project's scan check
(``checks/scan_chains.py``) traced in the routed netlists. Every link
inverts, since the flops have only ``QN``, so a bit shifted into a chain of n
flops leaves it inverted n times. Chain 25 is clocked by ``axi_clk`` and its
two ports follow that clock's budgets.

Shift runs at 100 MHz with both clocks at 10 ns and their rising edges
aligned, and ``scan_en`` held at 1. ``scan_en`` is the slot's only test
control, and the chip must hold it at 0 in functional operation. Capture
with ``scan_en`` at 0 is timed by the functional mode. The project's shift
simulation ran the chains with ``rst_n`` and ``axi_rst_n`` held low and every
other functional input at 0, and it checked connection and order only, not
capture. A full load of the longest chain takes 1,977 shift cycles, 19.8 us.

In the functional mode the ``scan_in`` ports are still timed into their first
flop and the ``scan_out`` ports out of their last, because the kit's scan
flops check their scan input whatever ``scan_en`` is. The chip's connections
to them must meet the budgets above in both modes.

Views
-----

``make handoff HANDOFF_RELEASE=1.1`` collects every file that the chip
receives into build/handoff/, with the timing, power and drop, and cell
reports of both levels, a summary of their figures (summary.txt) and a
checksum list (SHA256SUMS). Release 1.1 is the slot with the ``STATUS``
register added as a functional ECO on the routed slot of release 1.0, and
``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0 into the same folder,
which each run empties first. The lane and the constraints are the same in
both releases. Plain ``make handoff`` builds release 2.0, the eight-lane
slot, into a folder of its own (see `Release 2.0, the eight-lane slot`_).

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - File under build/handoff/
     - Release 1.1
     - Release 1.0
     - Made by
   * - vfpu_slot/vfpu_slot.gds
     - build/eco/top/final.gds
     - build/top/final.gds
     - ``make eco-gds``, ``make top-gds``
   * - vfpu_slot/vfpu_slot.lef, vfpu_slot_SS.lib, _TT.lib, _FF.lib
     - build/eco/top/views/
     - build/top/views/
     - ``make eco-views``, ``make top-views``
   * - vfpu_slot/vfpu_slot.v, .spef
     - build/eco/top/final.v, final.spef
     - build/top/final.v, final.spef
     - the slot's finishing stage
   * - vfpu_slot/sdc/vfpu_slot.MODE.CORNER.sdc
     - written from build/eco/top/6_final.odb
     - written from build/top/6_final.odb
     - ``make handoff``
   * - vfpu_lane/vfpu_lane.gds, .lef, _SS.lib, _TT.lib, _FF.lib, .v, .spef
     - build/lane/final.gds, abstract/, final.v, final.spef
     - the same
     - ``make lane-gds``, ``make lane-abstract``
   * - vfpu_lane/sdc/vfpu_lane.MODE.CORNER.sdc
     - written from build/lane/6_final.odb
     - the same
     - ``make handoff``
   * - cells/
     - build/cells/ and flow/cells/restricted_cells.py
     - the same
     - ``make cells``

The files serve the chip's steps as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step in the chip
     - Files
     - Notes
   * - Floorplan, placement, routing
     - vfpu_slot.lef
     - Outline, signal pins, M9 supply pins and the obstructions above
   * - Timing with the slot as a block
     - vfpu_slot_SS.lib, _TT.lib, _FF.lib
     - One view per corner, each written in a session of its own, from the
       routed slot with extracted parasitics and without port drivers.
       ``rst_n`` to ``issue_stall`` is a combinational arc.
   * - Timing of the slot itself, or flat across the boundary
     - vfpu_slot.v, .spef and sdc/, vfpu_lane.v, .spef and the lane's views
     - The slot's constraints were checked with the lanes read as their
       Liberty views (see `Constraints`_). Flat, link ``vfpu_slot`` with its
       six ``vfpu_lane`` instances and read the lane's SPEF once per instance
       (``-path g_lane[i].u_lane``), as the project's flat timing check does.
   * - GDS merge, DRC and LVS
     - vfpu_slot.gds
     - The six lanes' layouts are merged in. The 18 register-file macros
       (``fakeregfile_64x64``) are empty cells, because the kit has no layout
       for them, so DRC and LVS must treat them as black boxes.
   * - Gate-level simulation
     - the netlists above and rtl/macro_models/fakeregfile_64x64.sv
     - The kit's own model of the macro has other ports, so the project's
       model stands in for it.

The register-file macro has a timing view at the typical corner only, and
the slot's SS and FF figures use that view at every corner with a 10%
derate. Every figure that rests on it is therefore an estimate, which
covers the lanes' paths through the macros in the lane's views and in the
slot's flat timing. The slot's views were written against the platform's
standard-cell libraries AO 211120, INVBUF 220122, OA 211120, SEQ 220123 and
SIMPLE 211120, and a flat session should read the same versions.

Constraints
-----------

The project's constraints find the port budgets' reference register and the
bounds of ``rst_n`` to ``issue_stall`` from the clock arrivals of the routed
tree (see `Port budgets`_). The hand-off therefore carries them as the timer
holds them. For each level, mode and corner, the flow's timer reads the
project's constraints on the routed database, with the tree marked as built
and the extracted parasitics loaded, and writes them out with ``write_sdc``.
The files hold plain SDC, with every reference pin named and every bound a
number, for example in the slot's functional mode at SS (release 1.0):

.. code-block:: tcl

    set_max_delay\
        -from [get_ports {rst_n}]\
        -to [get_ports {issue_stall}] 1685.725983
    set_input_delay 625.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_load.port_data[0]$_DFF_P_/CLK}] [get_ports {rst_n}]

Both the register and the bounds are found at each corner, so a file holds
for its own corner (SS or FF) only, and a session that times both corners
reads each file into a mode of its own.

``make handoff`` stops unless every written file passes three checks. It is
searched for anything beyond plain SDC, that is a command that SDC does not
define, a variable, a procedure call or a file path. The flow's timer reads
it back on the routed database and must find the worst setup and hold slack
of the hand-off timing report within 0.1 ps. And a plain OpenSTA session
(``sta`` 3.1.0, no project script) reads it with nothing but the hand-off's
netlist, parasitics and, at the top, the lane's views, and the kit's Liberty
files that the flow's session read. That session must end without an error,
find every object that the file names and annotate every driver. Its
warnings about the kit's Liberty and the black boxes that it makes of fill
and tap cells, which have no Liberty view, are listed in the timing report.

OpenSTA's slack must come within 0.5 ps of the report, because it finds each
stage's effective load in a slightly different way (0.15 ps at most in
release 1.0). Two of its behaviours move the slack further, and its session
measures both, so that a larger gap has to be put down to one of them:

- In the shift mode ``scan_en`` is held at 1 by case analysis. OpenSTA then
  disables the kit's clock gate's unconditional arc from ``CLK`` to
  ``GCLK``, because the condition of the gate's conditional arc holds, and
  that arc carries the falling edge only. Every register behind one of the
  clock gates (all 27 gates of the lane, all 37 of the top) then drops out of
  the analysis, and the lane's shift setup slack reads 9,508.6 ps at SS
  instead of 4,557.7 ps. The flow's timer and the sign-off command pass both
  edges, and OpenROAD 26Q2 behaves as OpenSTA does.
- An output delay with a reference pin is timed from the pin's late clock
  arrival at capture, where the flow's timer takes the early one. Setup
  slack to the outputs grows by the pin's spread between the two, 48.3 ps at
  SS and 22.0 ps at FF for the lane's reference register, which moves the
  lane's worst setup slack at FF from 167.8 ps to 189.8 ps. The sign-off
  command reads 190.0 ps there, as OpenSTA does, so the hand-off report's
  figure is the more pessimistic one.

.. list-table:: Worst slack of release 1.0 (ps), hand-off report and OpenSTA
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level, mode, corner
     - Setup
     - OpenSTA
     - Hold
     - OpenSTA
     - Cause of a larger gap
   * - lane, func, SS
     - 22.6
     - 23.5
     - 37.6
     - 37.6
     - output delays
   * - lane, func, FF
     - 167.8
     - 189.8
     - 13.7
     - 13.7
     - output delays
   * - lane, shift, SS
     - 4,557.7
     - 9,508.6
     - 37.6
     - 84.4
     - clock gates
   * - lane, shift, FF
     - 4,667.8
     - 9,741.5
     - 13.7
     - 32.5
     - clock gates
   * - slot, func, SS
     - 22.6
     - 22.7
     - 38.5
     - 38.4
     -
   * - slot, func, FF
     - 49.8
     - 49.8
     - 14.4
     - 14.5
     -
   * - slot, shift, SS
     - 4,451.0
     - 9,023.3
     - 44.6
     - 56.5
     - clock gates
   * - slot, shift, FF
     - 4,683.8
     - 9,478.0
     - 14.4
     - 18.9
     - clock gates

A chip that times the slot in the shift mode with OpenSTA or OpenROAD must
therefore check that the clock reaches the registers behind the slot's
clock gates with its rising edge, for example with ``report_arrival`` on a
lane register's clock pin, and must not take the missing paths as met. The
flow's timer read the same files back with every slack within 0.1 ps of the
report.

Release 2.0, the eight-lane slot
--------------------------------

``make handoff`` builds release 2.0 by default: the eight-lane derivative,
``vfpu_lane8`` and ``vfpu_slot8``, into build/handoff-2.0/. The six-lane
releases keep build/handoff/, so a run of one release never clears the
other's files. The derivative's rule runs the release's hand-off steps in
the derivative's own make (``S8_MAKE`` in slot8/slot8.mk), so every level,
view and stage setting is the derivative's. In particular the netlists,
parasitics and written constraints come from the finishing stage, which
reads whichever routed stage the derivative's settings name
(``TOP_ROUTED_STAGE`` and ``LANE_ROUTED_STAGE``, both ``5_1_eco`` today),
and summary.txt states that stage for each level.

The files carry the sign-off names, but the layouts were made from the
modules ``vfpu_lane`` and ``vfpu_slot`` at ``LANES`` = 8, and every file
keeps those names inside: the GDS cells, the LEF macros, the Liberty cells,
the netlists' modules and the parasitics' ``*DESIGN``. A chip links
``vfpu_slot`` from vfpu_slot8.v and reads the lane's views as cell
``vfpu_lane``. Note that a six-lane and an eight-lane slot can't be linked
into one netlist without renaming one of them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File under build/handoff-2.0/
     - From
     - Made by
   * - vfpu_slot8/vfpu_slot8.gds
     - build/slot8/top/final.gds, the eight lanes merged in
     - ``make slot8-top``
   * - vfpu_slot8/vfpu_slot8.lef, _SS.lib, _TT.lib, _FF.lib
     - build/slot8/top/views/
     - ``make slot8-top``
   * - vfpu_slot8/vfpu_slot8.v, .spef
     - build/slot8/top/final.v, final.spef
     - the slot's finishing stage
   * - vfpu_slot8/sdc/vfpu_slot8.MODE.CORNER.sdc
     - written from build/slot8/top/6_final.odb
     - ``make handoff``
   * - vfpu_lane8/vfpu_lane8.gds, .lef, _SS.lib, _TT.lib, _FF.lib, .v,
       .spef, sdc/
     - build/slot8/lane/final.gds, abstract/, final.v, final.spef, and
       constraints written from 6_final.odb
     - ``make slot8-lane``, ``make handoff``
   * - timing, power_ir and cells reports of each level
     - as in release 1.1
     - ``make handoff``
   * - vfpu_lane8.scan.rpt, vfpu_slot8.scan.rpt
     - the routed netlists, traced by checks/scan_chains.py
     - ``make handoff``
   * - vfpu_slot8.port_budgets.rpt
     - flow/handoff/port_budgets.tcl on the routed slot at SS, TT and FF
     - ``make handoff``
   * - vfpu_lane8.shift_coverage.rpt, vfpu_slot8.shift_coverage.rpt
     - flow/handoff/shift_coverage.tcl in OpenSTA on the hand-off's files
     - ``make handoff``
   * - vfpu_lane8.edges.rpt, vfpu_slot8.edges.rpt
     - flow/handoff/edges.py on each level's GDS and LEF
     - ``make handoff``
   * - cells/, summary.txt, SHA256SUMS
     - as in release 1.1
     - ``make handoff``

The workload that the power reports rest on is the bench's ``workload`` run
from the derivative's own sources (build/slot8/src, with its cases generated
at eight lanes). The hand-off stops unless that run prints
``FIGURE fp32_fma_per_cycle 8.0000``. The power and drop figures that count
are the sign-off runs', 33.30 mW and 0.65% for a lane and 273.33 mW and 1.09%
for the slot (build/signoff/vfpu_lane8/ and vfpu_slot8/report.json).
The figures in this section come from the databases of commit 9ec27bc,
which later clean rebuilds repeated byte for byte.

Outline, pins and clock entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-lane slot is 399.360 x 306.432 um, with its origin at the
lower-left corner and no symmetry, like the six-lane slot. Its strip is
39.936 um wide along the west edge, and the lanes (173.664 x 61.560 um each)
stand in four rows of two, with lane rows at y 12.096, 85.632, 159.168 and
232.704 um and the east column at x 225.600 um. Pins are the same
minimum-width rectangles as in `Pins`_, on M4 along the west edge and on M5
along the south and north edges, and the east edge has none. Positions are
in um from the slot's origin and were read from the slot's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Edge
     - Layer
     - Position
     - Pins
   * - West
     - M4
     - y 12.204 to 73.500
     - ``load_data``, ``result_data`` and ``result_flags`` of lanes 6 and 7
       (bottom row), 128, 128 and 16 pins, in that order from the south
   * - West
     - M4
     - y 85.740 to 147.036
     - the same three buses of lanes 4 and 5
   * - West
     - M4
     - y 147.756 to 158.556
     - ``issue_instr[47:0]``, ``issue_stall``, ``issue_valid``,
       ``load_index[5:0]``, ``load_mask[7:0]``, ``load_valid``,
       ``result_valid``, ``rst_n``, in the row channel above lanes 4 and 5
   * - West
     - M4
     - y 159.276 to 220.572
     - the same three buses of lanes 2 and 3
   * - West
     - M4
     - y 232.812 to 294.108
     - the same three buses of lanes 0 and 1 (top row)
   * - South
     - M5
     - x 1.068 to 23.052
     - ``axi_rst_n``, then the ``s_axi_*`` channels (write address, write
       data, write response, read address, read data)
   * - South
     - M5
     - x 23.196 to 38.844
     - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
   * - North
     - M5
     - x 391.404
     - ``axi_clk``
   * - North
     - M5
     - x 398.316
     - ``clk``, 1.04 um from the north-east corner

The load and result buses are 512 bits wide (``load_data[511:0]``,
``result_data[511:0]``, ``result_flags[63:0]``), and ``load_mask`` has one
bit per lane. Lane *i*'s bits form one block beside its own row, from bit
0 upwards.

Both clocks enter at the north-east corner. The ``clk`` pin drives the root
of an H-tree along the north margin and down the column channel to the eight
lane clock pins, and the strip's flops hang on trees of their own. The
project's clock check on the routed, flat slot read these arrivals, counted
from each clock's pin (``make slot8-checks``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - SS
     - FF
   * - Insertion, ``clk`` pin to its flops (limit 595 ps)
     - 422.1 to 477.6 ps
     - 270.2 to 294.9 ps
   * - Skew over the 31,141 ``clk`` flops (limit 100 ps)
     - 55.5 ps
     - 24.7 ps
   * - ``clk`` pin to the lane clock pins
     - 276.8 to 287.0 ps
     - 178.6 to 188.4 ps
   * - Lane clock pin to its latest flop
     - 177.7 to 177.9 ps
     - 106.4 to 106.5 ps
   * - ``axi_clk`` pin to its 58 flops
     - 458.9 to 463.0 ps
     - 290.4 to 292.5 ps

The latency at the ``clk`` pin that the port budgets count from is the
reference register's arrival, which `Port budgets against the clock pins`_
gives with the windows. The sign-off command's mean clock arrival over the
slot's own registers is the figure to balance the chip's port registers to:

.. list-table:: Mean arrival inside the eight-lane slot, from its clock pin
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 438.6 ps
     - 332.9 ps
     - 272.9 ps
   * - ``axi_clk``
     - 439.8 ps
     - 339.8 ps
     - 281.5 ps

Supply and drop
~~~~~~~~~~~~~~~

The slot's supply pins are its M9 straps, 1.6 um wide and at a pitch of
5.4 um for a pair, half the six-lane slot's pitch. They run north to south
from 9 nm below the south edge to 0.243 um short of the north edge (y -0.009
to 306.189 um).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Net
     - M9 straps (x range of each)
   * - ``VSS``
     - 3.2 + 5.4k to 4.8 + 5.4k um, k = 0 to 73, 74 straps
   * - ``VDD``
     - 5.9 + 5.4k to 7.5 + 5.4k um, k = 0 to 72, 73 straps

Below them lie an M8 mesh of the same width and pitch, M7 straps at 5.4 um
that land on the lanes' M6 supply pins (0.416 um wide), and the lanes' own
grids. A chip that continues its M9 straps into the slot's must place the
slot's x origin on a multiple of 10.8 um, the least common multiple of the
5.4 um strap pitch and the 0.048 um track pitch.

The drop budget is shared as in `Power`_. With eight lanes, sign-off measured
at 0.7 V, with 3 mW added to each register-file macro:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the path
     - Share
     - Measured
   * - Lane grid, lane pins to cells
     - 1.0% (7.0 mV)
     - 0.65% (4.6 mV)
   * - Top grid, M9 straps to lane pins and strip cells
     - 1.5% (10.5 mV)
     - 1.09% (7.6 mV)
   * - Chip grid, supply to the M9 straps
     - what is left of 2.5%
     - 0.76% (5.3 mV) at most

The slot draws 273.33 mW on its sustained workload, against 204.72 mW with
six lanes. The top's analysis held every M9 strap at the supply over its
whole length, so the chip should feed the straps along their length from the
layer above M9.

Boundary
~~~~~~~~

The east lanes end 0.096 um from the slot's east edge, but their own shapes
stop 1.176 um from it, at the lanes' 1.08 um core margin. Nearer the edge lie
the top's own shapes. Its standard-cell rows run across the whole die, and
where they are free of lanes (the south and north margins and the three
channels between lane rows) they end 0.030 um from the east edge with a tap
cell, whose well, fin, select, M1 and M2 shapes reach that far. The M1 and M2
rails of those rows do too. M3 to M6 stop 0.695 um or more from the east
edge, M7 1.960 um, and the M8 and M9 straps 0.360 um. The west edge has the
rows' starts and rails at 0.000 um, as in the six-lane slot. The hand-off's
vfpu_slot8.edges.rpt gives the nearest shape to each edge by layer.

The chip must keep a keep-out of 1.0 um on every layer along the east edge,
as the slot keeps around each lane, and no abutment there. The rows end on
the slot's own 0.054 um site grid, which is not a whole number of sites from
the east edge, so a neighbour's cells would break the kit's exact gate
pitch at the seam. A neighbour's M8 or M9 shape must stand 1.0 um from the
slot's 1.6 um straps, which end 0.360 um inside the edge, so it needs at
least 0.640 um of its own. At the other edges the six-lane slot's advice
holds: 1.0 um at the west edge and 1.08 um (four rows) at the north and
south edges. As in the six-lane slot, some shapes lie just outside the
outline at the south edge, up to 0.023 um below it on M5 and 0.009 um for
the M9 straps (the negative figures of vfpu_slot8.edges.rpt), so each
keep-out counts from the outline and covers them.

The slot's drop and DRC figures stop at its outline. The drop analysis draws
only the slot's own current and takes the supply at its M9 straps, so a
neighbour's current through a shared grid is not in it. The DRC of the
sign-off command ran on the slot's GDS alone, on 248 of its 1,240 windows,
and checks no neighbour, so spacing across the edge is the chip's check.

Parasitics
~~~~~~~~~~

Each level has one SPEF, and it serves SS, TT and FF alike. The kit's
extraction rules (rcx_patterns.rules) hold one process corner, so the flow
extracts once and the wires' resistance and capacitance don't change with
the corner. Only the cells' Liberty does. The sign-off command also extracts
once, and its SS, TT and FF files are the same byte for byte. ``make
handoff`` stops if the rules file holds more than one corner, because each
level would then need a file per corner.

Port budgets against the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of `Port budgets`_ hold for the eight-lane slot with the same
shares, counted from a reference register inside the slot (see
`Constraints`_). vfpu_slot8.port_budgets.rpt turns them into figures at the
slot's pins, so the core's side can be timed against the slot without the
project's flow. For each corner it gives the reference register of each
clock with its clock arrival from the clock pin, and for each port group the
delays as set, the window at the pins and the slack. Every window counts
from the clock edge at the slot's clock pins. The reference register is
chosen again at each corner, so it differs between them.

For example, at SS the ``clk`` budgets count from
``u_collect.g_lane[7].data_q[21]$_DFF_P_/CLK``, which the clock reaches
395.3 to 462.5 ps after the ``clk`` pin (midway 428.9 ps). The load port's
50% is 625 ps after that arrival, and the routed slot needs ``load_*`` at
its pins 2.0 ps before the next ``clk`` edge and held until 341.3 ps after
it, which leaves 160.5 ps of setup and 54.0 ps of hold slack. The windows
at SS and FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Port group
     - Clock
     - SS
     - FF
   * - Issue inputs (setup before, hold after the edge)
     - ``clk``
     - -12.7, 328.0
     - -45.2, 223.8
   * - Load inputs
     - ``clk``
     - 2.0, 341.3
     - -21.4, 231.6
   * - AXI inputs
     - ``axi_clk``
     - 133.8, 338.3
     - 25.0, 236.6
   * - ``axi_rst_n``, ``scan_in[33]``
     - ``axi_clk``
     - 28.6, 331.5
     - -16.8, 239.2
   * - Other core inputs (``rst_n``, ``scan_en``, ``scan_in[32:0]``)
     - ``clk``
     - 105.4, 335.7
     - 31.4, 225.9
   * - ``issue_stall`` (earliest, latest change after the edge)
     - ``clk``
     - 544.9 to 775.8
     - 319.5 to 445.6
   * - Result outputs
     - ``clk``
     - 564.6 to 765.8
     - 323.6 to 424.9
   * - AXI outputs
     - ``axi_clk``
     - 521.8 to 664.6
     - 313.5 to 385.2
   * - ``scan_out[33]``
     - ``axi_clk``
     - 547.9 to 639.4
     - 326.1 to 373.9
   * - ``scan_out[32:0]``
     - ``clk``
     - 549.2 to 953.4
     - 320.4 to 559.2

A negative setup figure lets the input arrive after the edge, because the
capturing register's clock arrives later still. ``issue_stall`` is launched
by registers of both clocks. The path from ``rst_n`` to ``issue_stall`` is
given apart, 41.2 to 55.9 ps at SS. Some ports reach no register and have
no window: ``issue_instr[8:0]``, ``s_axi_wdata[31:8]``,
``s_axi_wstrb[3:1]``, ``s_axi_bresp`` and ``s_axi_rresp``, and ``scan_en``,
which the functional mode holds at 0.

Scan chains
~~~~~~~~~~~

The slot has 34 chains. Chains 4i to 4i + 3 run through lane *i* with 889,
890, 890 and 890 flops, chain 32 holds the strip's 2,621 ``clk`` flops and
chain 33 its 58 ``axi_clk`` flops, whose ports follow that clock's budgets.
A full load of the longest chain takes 2,621 shift cycles, 26.2 us at
100 MHz. The scan reports list every chain with its ports, length and
whether it inverts end to end.

Shift mode in a stock timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the shift-mode files hold ``scan_en`` at 1 on the pins that
select the scan input, not on the port. These are the ``SE`` pin of every
scan flop and the ``scan_en`` pin of every lane, 3,559 pins in the lane and
2,687 at the top. The clock gates' test pins are left free, and a false path
from the ``scan_en`` port keeps it untimed, as it is in both modes. OpenSTA
then finds no constant on the gates' test enable, so it keeps their
unconditional arc and passes both clock edges.
flow/handoff/shift_constraints.tcl writes these files from the flow's own
shift-mode files. It follows the ``scan_en`` tree through its buffers and
inverters and keeps the value that the port's case analysis gave each pin.
The flow's timer reads them back with the slack of the hand-off report, and
OpenSTA differs from it only through the output delays' reference pin, as
for the other files.

flow/handoff/shift_coverage.tcl then counts, in a plain OpenSTA session on
the hand-off's files, the flops whose scan input has both a setup and a hold
check, and the hand-off stops unless every flop is counted. At the top it
also requires a check on every input of the lane views and a launch on every
output, because the lanes' own flops are timed through those arcs. The
counts are in each level's shift_coverage report:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Flops
     - Timed in OpenSTA
   * - ``vfpu_lane8``
     - SS, FF
     - 3,559
     - 3,559
   * - ``vfpu_slot8``
     - SS, FF
     - 2,679, and 8 lane views with 1,392 inputs and 1,128 outputs
     - 2,679, and every view input and output

On the flow's own shift-mode files the same count finds 1 of 3,559 flops
timed in the lane and 36 of 2,679 at the top. A chip that times the slot in
its own shift mode must hold ``scan_en`` at the same pins, or the registers
behind the slot's clock gates will drop out of its analysis. Releases 1.0
and 1.1 keep their files as handed off, with the caveat of `Constraints`_.

Open items
----------

Both levels pass the sign-off command whole, and its list of open items is
empty. The items below stand without failing a check:

- Figures that rest on the register-file macro's typical-only timing view
  are estimates, as `Views`_ says.
- The supply budget leaves the chip's grid nothing of the 2.5% by shares,
  and 0.47% by the measured drops (see `Power`_). The chip's own drop
  analysis with the slot in place decides.
- The flow's own drop analysis in the hand-off differs from sign-off's
  (0.38% against 1.47% at the top, 0.77% against 0.56% in a lane), as
  `Power`_ explains. The reports carry the sign-off figures, which are the
  ones to budget against.
- In the shift-mode files of releases 1.0 and 1.1, OpenSTA passes only the
  falling clock edge through the kit's clock gates, as OpenROAD does. Release
  2.0's files hold ``scan_en`` on the scan enable pins and time every flop
  (see `Shift mode in a stock timer`_). In all releases OpenSTA times output
  delays with a reference pin from the pin's late clock arrival, so its slack
  differs from the hand-off report's (see `Constraints`_).
- The eight-lane slot's supply budget leaves the chip's grid 0.76% of the
  2.5% by the measured drops (see `Supply and drop`_).
- The halo suggested under `Routing over the slot, keep-outs and halos`_
  was not checked by any run.
