Eight-lane derivative plan
==========================

The derivative carries the eight lanes that the statement of work planned:
24 register-file macros, 512-bit load and result ports, an 8x8 network, and 8
complex FP32 or 16 complex FP16 FMAs per cycle. Its top is module ``vfpu_slot``
at ``LANES`` = 8, signed off as ``vfpu_slot8``. Its lane is module
``vfpu_lane`` with release 1.0's RTL and netlist (``build/lane/synth``), laid
out again with an outline for eight lanes and signed off as ``vfpu_lane8``.
The function is release 1.1's, ``STATUS`` included, and ``ID`` reads
0x5646_0208. The targets are the release's, in
``signoff/vfpu_lane8.limits.toml`` and ``signoff/vfpu_slot8.limits.toml``,
with two more throughput goals for the whole slot (8 and 16 per cycle).

Releases 1.0 and 1.1 stay buildable from the same checkout, with the same
results. The derivative's sources are a copy of ``rtl/``, ``tb/``, ``model/``
and ``tests/`` under ``build/slot8/src``, to which make applies
``eco/status.patch`` and then ``slot8/lanes8.patch`` (``LANES`` = 8). Its layout
runs the release's own stage rules in a make of its own with
``BUILD=build/slot8`` (``slot8/slot8.mk``), so no file that a release stage
reads changes, and the lane's netlist and the cell list are read from the
release's folders, where their stamps find them unchanged.

No layout of the derivative has been run. The figures below come from the
floorplan script run on the release's lane netlist and on the eight-lane top
netlist, from the synthesis of that top (8,495 cells and 2,679 registers of
its own, against 6,111 at six lanes), and from release 1.0's measured figures,
scaled. They are estimates, and the drop and the paths through the macros
rest on the macro's typical-only model as well.

Lane outline
------------

The lane keeps the release's area and loses height. Its core holds the same
cells at 52%: 4,537 um2 of cells with every flop at its scan size, 58 um2 of
taps and 702 um2 of macros, so 10,187 um2. With four rows of lanes the slot's
1.3:1 rule (the specification, section Floorplan, "Sizes", with ``R`` = 4)
ties the lane's width to its height as ``W = 2.6 H + 13``, and the floorplan
script solves that for the core.

.. list-table:: Lane outline
   :header-rows: 1

   * - Item
     - Eight-lane lane
     - Release lane
   * - Die
     - 173.664 x 61.560 um, 10,690.8 um2
     - 146.718 x 72.630 um, 10,656.1 um2
   * - Core
     - 171.504 x 59.400 um, 10,187.3 um2
     - 144.558 x 70.470 um, 10,187 um2
   * - Utilization at the floorplan
     - 52.0%
     - 52.0%
   * - West edge, M4 tracks for ports
     - 1,240
     - 1,471

The macros keep the release's rule: ranked by the pins that meet a lane port,
placed from the west along the north edge, never turned by 90 degrees, with
keep-outs of 2.0 um at the sides and 2.16 um above and below.

.. list-table:: Macros (lower left corner, um)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pin edge faces
   * - ``u_regfile.u_ram_b`` (73 port pins)
     - 19.062, 32.448
     - R0
     - the west ports, across an 18 um channel
   * - ``u_regfile.u_ram_a``
     - 31.428, 32.448
     - MY
     - the shared channel east of it (39.79 to 57.78 um, 18 um)
   * - ``u_regfile.u_ram_c``
     - 57.780, 32.448
     - R0
     - the same shared channel

The macros end 0.03 um below the core's top edge. Below them lies a band of
rows 29.2 um tall, and east of ``u_ram_c`` the whole height of the core over
104 um, so the datapath fills the south band and the east. The distance from
the west ports to each macro's pin edge is the release's, because both
follow from the same rule and the edge is shorter, not farther away.

.. list-table:: Lane ports, west edge north to south on M4, clock on M5
   :header-rows: 1

   * - Group
     - Ports
     - Band (um from the south edge)
   * - micro-op (``uop_*``)
     - 34
     - 54.49 to 60.54
   * - load (``load_*``)
     - 71
     - 41.20 to 53.96
   * - ``b_out``
     - 64
     - 29.15 to 40.67
   * - ``b_in``
     - 64
     - 17.10 to 28.62
   * - result (``result_*``)
     - 73
     - 3.42 to 16.57
   * - ``rst_n``, ``scan_*``
     - 10
     - 1.26 to 2.89
   * - ``clk``, south edge
     - 1
     - x = 86.844, on an M5 track clear of the straps

The shorter edge gives 316 ports 1,240 M4 tracks, 3.9 tracks a port against
4.7 in the release. Pins stand 0.192 um (four tracks) apart in 250 places,
0.144 um (three tracks) in 60, and 0.53 um (11 tracks) separate the groups.
No two pins are closer than three tracks, so the top's router keeps two free
tracks beside every pin. The lane origins in the slot are multiples of
0.192 um, so every pin lies on an M4 track of the top.

The lane's own grid keeps the release's rails, M5 straps and macro straps.
The M6 straps, which are the lane's supply pins, are widened to 0.416 um
(see `Static drop at the top`_), and the lane has 11 of each net where the
release has 13. The lane's own drop is expected near the release's 0.56%,
because the pitches and the current density are the same.

Slot outline
------------

The floorplan script places the eight lanes in four rows of two east of the
strip, all in R0, with lane 0 and lane 1 in the north row.

.. list-table:: Slot outline
   :header-rows: 1

   * - Item
     - Value
     - Note
   * - Die
     - 399.360 x 306.432 um, 122,376.7 um2
     - aspect 1.303
   * - Strip
     - 39.936 um
     - 8,495 top cells, 12% of the strip's area
   * - Lane pitch
     - 185.664 um across, 73.536 um down
     -
   * - Channel between the columns
     - 12.000 um
     - at most 12 um, the specification's
   * - Channels between the rows
     - 11.976 um
     -
   * - North and south margins
     - 12.168 and 12.096 um
     -
   * - Lane origins
     - x 39.936 and 225.600, y 232.704, 159.168, 85.632 and 12.096 um
     - multiples of 0.192 um

Corridors
~~~~~~~~~

Above a lane the top routes only vertically on M7, so every east lane's
signals leave its west edge into the column channel, run north or south in it
on M3, M5 and M7, and turn west along a horizontal passage to the strip on M2,
M4 and M6. The west lanes face the strip directly. An east lane sends the
groups north of the middle of its edge (micro-op, load and ``b_out``, 169
signals) through the passage above it and the rest (``b_in``, result, reset
and scan, 147 signals) through the passage below it.

A passage of 11.976 um has about 266 signal tracks on M2 (six of the seven in
each row), 249 on M4 and 151 on M6 after the M6 straps of the chosen grid,
666 in all or 500 after the router's usual 25% reserve. The column channel
of 12.0 um has about 333 on M3, 233 on M5 and 129 on M7 after the M7 straps
and the clock trunk, 520 after the reserve.

.. list-table:: Horizontal passages from the column channel to the strip
   :header-rows: 1

   * - Passage
     - Carries
     - Signals
     - Usable tracks
   * - North margin (12.168 um)
     - north half of lane 1
     - 169
     - about 500
   * - Between rows 0 and 1
     - south half of lane 1, north half of lane 3
     - 316
     - 500
   * - Between rows 1 and 2
     - south half of lane 3, north half of lane 5
     - 316
     - 500
   * - Between rows 2 and 3
     - south half of lane 5, north half of lane 7
     - 316
     - 500
   * - South margin (12.096 um)
     - south half of lane 7
     - 147
     - about 500

The busiest passages carry one lane's worth, 316 signals on 63% of their
usable tracks, as in the release, where the same lane sent its 316 signals
through one passage of 500 tracks. Beside an east lane the column channel
carries only that lane's signals, at most 169 across any level, against 520.

Slot ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Tracks
   * - West, beside each lane row
     - M4
     - 272 a row (``load_data``, ``result_data`` and ``result_flags`` of its two
       lanes), 1,088 in all
     - 1,277 a row, 4.7 a pin
   * - West, in the channel between rows 1 and 2
     - M4
     - 67 (``issue_*``, ``load_valid``, ``load_index``, ``load_mask``,
       ``result_valid``, ``rst_n``)
     - 225, 3.4 a pin
   * - South, under the strip
     - M5
     - 99 (``s_axi_*``, ``axi_rst_n``) from x = 1.07 to 23.05 um, then 69
       (``scan_in[33:0]``, ``scan_out[33:0]``, ``scan_en``) to 38.84 um
     - about 0.22 um a pin, clear of the M5 straps
   * - North, at the east end
     - M5
     - ``axi_clk`` and ``clk`` at x = 391.40 and 398.32 um
     -

The west edge holds 1,155 pins on 6,384 M4 tracks, 18% of them. With four
rows the middle of the west edge falls in the channel between rows 1 and 2,
so the shared ports stand there and no lane row's band is disturbed.

Clock tree
----------

The H-tree keeps its shape: a trunk from the northeast pin along the north
margin and down the column channel to the middle of the rows, a leg to each
row channel, and a leg west and east to a buffer under each lane's clock pin.
``flow/htree.py`` on the eight-lane plan, with the lane's clock pin at the
middle of its south edge, gives these lengths:

.. list-table:: H-tree
   :header-rows: 1

   * - Item
     - Release (six lanes)
     - Eight lanes
   * - Wire from the ``clk`` pin to the farthest lane pin
     - 490.0 um
     - 571.0 um (outer rows), about 497 um (inner rows)
   * - Trunk
     - 320 um, 3 buffers
     - 361.7 um, 4 buffers at 120 um spacing, 3 at 125 um
   * - Longest row leg, shortest
     - 84.5 um, 0
     - 110.3 um, 36.8 um
   * - Lane leg
     - 79.3 um
     - 92.8 um
   * - Buffers to each lane pin
     - 6
     - 6, with ``HTREE_SEGMENT`` = 125 in the derivative's settings

The trunk is 1.7 um longer than three 120 um segments, so at the release's
spacing it would get a fourth buffer, a seventh stage of about 35 ps. The
derivative sets ``HTREE_SEGMENT`` to 125 um, and every lane pin again sees six
buffers, with no segment over 120.6 um.

Release 1.0 measured 249.0 to 259.6 ps from the ``clk`` pin to the lane pins
at SS, 175.1 to 175.3 ps inside a lane, 445.1 ps of insertion and 43.6 ps of
skew. We split the release's path into six buffer stages and about 50 ps of
wire, which is the Elmore delay of its legs with the platform's M7 resistance
at twice the width (6.3 ohm/um) and about 0.16 fF/um. The eight-lane legs
raise the wire's share by about 30% (15 ps), and the slower slews at the
buffer inputs cost about 2 ps a stage (12 ps), so the latest pin should see
259.6 + 15 + 12 = 286.6 ps. If the whole delay grew with the wire instead, it
would see 259.6 x 571 / 490 = 302.5 ps. That linear scaling is a cross-check,
not a bound. The Elmore delay of a segment grows with the square of its
length, and the driver at the trunk's end now loads 294 um of row legs
against 169 um.

.. list-table:: Clock estimate at SS
   :header-rows: 1

   * - Item
     - Budget
     - Estimate
     - Linear scaling
   * - ``clk`` pin to the latest lane pin
     - 300 ps
     - 286.6 ps
     - 302.5 ps
   * - Inside a lane
     - 180 ps
     - 177 ps
     - 178 ps
   * - Insertion, northeast pin to any flop
     - 595 ps
     - 464 ps
     - 481 ps
   * - Skew over all flops
     - 100 ps
     - 45 to 50 ps
     -

Inside the lane the tree is the release's, built again on a lane whose
farthest flop lies 148.4 um (Manhattan) from the clock pin against 146.0 um,
so we allow 2 to 3 ps more than the measured 175.3 ps. The strip's trees are
delayed to the lanes' flops as in the release, and the row and lane buffers
are sized to bring the inner rows, whose legs are 73.5 um shorter, level with
the outer ones, so the skew stays near the release's. The linear scaling
passes the top's share by 2.5 ps. The 300 ps and 180 ps shares are limits of
the project's clock check, not of the sign-off configuration. Should the
clock check read more than 300 ps, the trunk's nets get a wider rule than
twice the width, since the insertion limit leaves more than 100 ps.

Static drop at the top
----------------------

The top's share of the static drop is 1.5% (10.5 mV at 0.7 V), and release
1.0 read 1.47% (10.30 mV) with six lanes, at a lane's supply pins. The
eight-lane lane draws the same current (the same netlist on the same
workload, 33.38 mW or 47.7 mA, of which the three macros draw 22.32 mW with
the 3 mW a macro that sign-off adds) through 11 M6 pins of each net instead
of 13, so each pin carries 18% more, and the lanes' centres fall differently
on the straps. We sized the grid with ``flow/ir_estimate.py`` before any
layout, and aimed at no more than about 1.1%, a quarter of the share kept as
margin.

The script builds the resistor mesh that the sign-off drop analysis solves.
Each lane draws its current at the middle of its M6 pins, one node on every
pin, all at one voltage. That is how the analysis's own report spreads a
lane's current (3.5 to 3.8 mA at the middle node of each of the thirteen
pins in release 1.0). The pins lead to the M7 straps that cross them through
vias, the M7 straps to every M8 strap, and the M8 straps to every M9 strap,
which is held at the supply, as in the analysis. Wires take the analysis's
sheet resistances (M6 0.38, M7 and M8 0.401 ohm per square). Vias take its
resistance per cut (8.2 ohm from M6 to M8, 6.3 ohm from M8 to M9) over the
cuts that the grid's cut pitches give: 28 from M6 to M7 (35 on a 0.416 um pin),
147 from M7 to M8 and 196 from M8 to M9. The top's own cells, 4 mW in the
strip, are left out.

On release 1.0's geometry the mesh reads 11.06 mV where sign-off read
10.30 mV (VSS at lane 2), so every estimate below is scaled by
10.30 / 11.06 = 0.931. Scaled, nine of the twelve lane and net figures of the
release fall within about 0.4 mV of sign-off's, and the three lowest (VSS at
the east lanes) are read 0.8 to 1.4 mV high.

.. list-table:: Static drop estimates, worst lane and net
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Grid
     - Worst drop
   * - Release 1.0, six lanes (calibration)
     - 13 pins of 0.288 um, M7 0.544 um at 5.4 um, M8 and M9 1.6 um at
       10.8 um
     - 10.30 mV, 1.47% (sign-off: 10.30 mV)
   * - Released grid at eight lanes
     - the same, with 11 pins
     - 12.45 mV, 1.78% (VSS, lane 5)
   * - M8 and M9 at 5.4 um alone
     - 11 pins of 0.288 um
     - 9.95 mV, 1.42%
   * - Pins of 0.416 um alone
     - M8 and M9 at 10.8 um
     - 9.75 mV, 1.39%
   * - Chosen
     - 11 pins of 0.416 um, M7 as released, M8 and M9 1.6 um at 5.4 um
     - 7.51 mV, 1.07% (VSS, lane 5)

Most of the drop lies in the few microns of M6 pin between a lane's middle
and the nearest M7 straps, and in the M7 run to the nearest M8 strap. Wider
pins shorten the first, and M8 at half the pitch the second. M8 and M9 carry
no signals, so their pitch costs nothing but the mesh. With the chosen widths
and pitches the estimate stays between 0.98% and 1.08% for every M7 offset
tried (every 0.6 um over the pitch) and every M8 and M9 offset tried (every
0.9 um), so it does not rest on where the lanes' middles happen to fall.

.. list-table:: Chosen grid of the derivative
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch of a pair
     - Offset
     - Role
   * - M6
     - horizontal
     - 0.416 um
     - 0.096 um
     - 5.4 um
     - 0.513 um
     - lane straps and supply pins, 11 of each net. The top's M6 straps in
       the strip and channels use the same setting.
   * - M7
     - vertical
     - 0.544 um
     - 0.384 um
     - 5.4 um
     - 2.0 um
     - as released, landing on the lanes' M6 pins
   * - M8
     - horizontal
     - 1.6 um
     - 1.1 um
     - 5.4 um
     - 4.0 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 1.1 um
     - 5.4 um
     - 4.0 um
     - mesh and the slot's supply pins, 73 pairs and a 74th VSS strap at
       the east edge

The spacing of M8 and M9 is 1.1 um because metal over 1.0 um wide needs 1.0 um
to its neighbour over a long run in the kit's rules, and 1.6 + 1.1 + 1.6 + 1.1
fills the 5.4 um pitch with 1.1 um on both sides of each strap. The cut
pitches stay 0.078 um from M6 to M7 and 0.114 um from M8 to M9.

The cost in routing is small. In the lane a pair of M6 straps now blocks about
16 of the 84 M6 tracks in each 5.4 um, which leaves 81% of them against 85%
in the release. M7 is unchanged: its straps block about 25 of 84 tracks in
each 5.4 um, which leaves about 59 (70%), some 1,900 M7 tracks over the width
of a lane and about 129 in the column channel. The release's top used 2.3% of
its M7 tracks. With the lane's own drop near 0.56%, the two levels add to
about 1.6% against the specification's 2.5%.

``flow/ir_estimate.py`` reads the slot's ``floorplan.json`` and the flow's
strap settings, which ``--strap`` overrides. For example, the chosen grid:

.. code-block:: text

    python3 flow/ir_estimate.py --plan build/slot8/top/floorplan/floorplan.json \
        --lane-mw 33.38 --scale 0.931 --strap M6=0.416,0.096,5.4,0.513 \
        --strap M8=1.6,1.1,5.4,4.0 --strap M9=1.6,1.1,5.4,4.0

Timing across the lane boundary
-------------------------------

The lane's ports keep their budgets: 60% of the period (750 ps) outside each
port, as ``signoff/vfpu_lane8.toml`` sets, and the top keeps the port budgets
of its constraints and limits. What changes is
wire. The lane is 27 um wider, the east lanes stand 27 um farther from the
strip, and the outer rows are 26 um farther from the middle of the strip than
the release's outer rows. We scale release 1.0's sign-off slacks at SS by the
added wire at 0.8 ps/um, the rate seen between two of the release's own paths
(the functional ``scan_in`` paths to lanes 4 and 0 differ by 129 ps over
169 um).

.. list-table:: Boundary paths at SS
   :header-rows: 1
   :widths: 40 18 18 24

   * - Path
     - Release 1.0
     - Added wire
     - Eight lanes, estimate
   * - Lane: ``uop_raddr_*`` to the macros' address registers
     - +60.6 ps
     - none
     - +60 ps
   * - Lane: b macro to ``b_out``
     - +168.4 ps
     - none
     - +168 ps
   * - Lane: result register to ``result_data`` (far side of the datapath)
     - +182.3 ps
     - 27 um
     - +160 ps
   * - Top: east lane's ``b_out`` to the crossbar register
     - +192.9 ps (from lane 3)
     - 27 um across, up to 52 um in the strip
     - +130 ps
   * - Top: crossbar register to ``b_in`` of an east lane
     - +376.5 ps
     - 27 to 79 um
     - +310 ps
   * - Top: micro-op copy to an east lane's ``uop_*``
     - +335.3 ps
     - 27 um
     - +310 ps
   * - Top: lane ``result_valid`` to result collection
     - +340.5 ps
     - up to 79 um
     - +280 ps
   * - Top: functional ``scan_in`` to the east lanes
     - +142.2 ps (lane 1), +103.7 ps (lane 3)
     - 78 um (lane 1), 89 um (lane 3)
     - +79 ps (lane 1), +32 ps (lane 3)

The tightest lane paths do not move, because the macros keep their distance
from the west edge. The network's ``b_out`` path keeps about 130 ps. It failed
by 119 ps in a trial placement during release 1.0's development, while
``LANES`` was still 8 and before the ports had buffers (runs/ record
place-01-lane-and-top).

The functional ``scan_in`` paths from the south-edge scan ports are the ones
to watch. The passage below lane 1 lies 51.5 um higher than in the release
and the one below lane 3 62.5 um higher, and the lane is 26.9 um wider, so
these paths gain about 78 and 89 um. Note that the 0.8 ps/um rate comes from
the west column, and in the release lane 1 had 38.5 ps more slack than lane 3
although it lies about 85 um farther from the ports, so slack does not follow
distance on these paths. Placement repair buffers them as in the release.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Ports
   * - 32 lane chains, 4 a lane (chain 4i + k is lane i's chain k)
     - 889 or 890 each
     - ``scan_in[31:0]``, ``scan_out[31:0]``
   * - Chain 32, the top's ``clk`` flops
     - about 2,621
     - ``scan_in[32]``, ``scan_out[32]``
   * - Chain 33, the top's ``axi_clk`` flops
     - about 58
     - ``scan_in[33]``, ``scan_out[33]``

That is 34 chains on 69 south-edge pins with ``scan_en``. The top's ``clk``
chain grows from 1,977 flops with the extra lanes' port, crossbar and result
registers, and it is the longest: 26.2 us a load at the 10 ns shift period.
The specification sets no limit on a chain's length, and the interface fixes
the number of chains at 4 x ``LANES`` + 2, so chain 32 stays whole.
The shift check judges 96 bits after each chain's length, as before.

Continuous integration
----------------------

CI ran about 18 minutes at the last release, beside a ``make signoff``, and the
slots' mutant runs took most of it. The derivative adds three jobs: the
sign-off command's function checks (lock, design, bench, mutants, coverage) on
``vfpu_slot8`` and on ``vfpu_lane8``, and the early check of the placed
eight-lane lane. The slot's function checks simulate eight lanes instead of
six, about 1.3 times the six-lane slot's work, the lane's repeat the lane's
own, and the placed lane is the release's 66 s flow with its early check.
Added as they stand, they raise the work of CI's function checks by about two
thirds, so we expect CI near 25 to 30 minutes under the same load, above its
20 minute aim.

We therefore keep the cheap checks of every level in CI and move the mutants
and coverage of the frozen ones out. CI runs lock, design, bench, mutants and
coverage on ``vfpu_lane`` and ``vfpu_slot8``, and lock, design and bench on
``vfpu_lane8`` and on the two released six-lane configurations (``vfpu_slot``
and ``vfpu_slot_eco``), whose RTL is frozen by their releases. The mutants and
coverage of those three run in ``make signoff``, where they run whole anyway,
``vfpu_lane8``'s through ``make slot8-signoff``, which ``make signoff`` runs
after releases 1.0 and 1.1.

CI also runs ``make slot8-early``. It places the eight-lane lane and runs the
floorplan and scan-target check (``flow/check_floorplan.py``) on it, proves the
placed lane netlist equal to the RTL, and runs the lane's early sign-off. It
then runs the top's early sign-off on its synthesized netlist with the routed
lane's views.

``vfpu_lane8`` has release 1.0's lane RTL, bench and netlist, so the
derivative's patches must leave the lane alone. The step that builds the
derivative's sources stops if they change anything under ``rtl/lane`` or
``rtl/common``. The README gives CI's time from the first run after the
change.

Registers and resets
--------------------

``ID`` reads 0x5646_0208: ``LANES`` = 8 in [7:0] and version 2 in [15:8].
``LANE_MASK`` has 8 bits, [7:0], which reset to 0xFF and still lie in byte 0,
so ``s_axi_wstrb[0]`` alone decides a write. ``FLAGS`` is the OR over eight
lanes, and ``STATUS`` is release 1.1's. The interface specification, section
Registers, gives the map.

Nothing changes in the reset scheme. Every stage takes ``rst_n`` delayed by its
own depth in the pipeline, and the lanes take the depth-1 copy, so a reset acts
by depth, not by lane count. Two more lanes add loads to the depth-1 net and
nothing else. A reset of 10 edges is still the shortest that clears everything
in flight, and each reset still closes the other domain's port.
``make slot8-sim`` runs every testbench run at eight lanes, and
``test=status`` besides. They include ``protocol``, with its register and
core resets while work is in flight and the first read after each, and
``core_reset`` and ``axi_reset``, each reset alone in mid-traffic with a
transfer in the first cycle after it ends. The sign-off bench check of
``vfpu_slot8`` runs its 12 configured runs.

RTL freeze and outlines
-----------------------

The derivative's RTL is release 1.1's with ``LANES`` = 8. It is frozen when the
first full pass of both levels passes the bench, gate simulation,
equivalence, the RTL check, structure and crossings. The outlines at freeze
are those that this pass gives, and they join
``signoff/vfpu_lane8.limits.toml`` and ``signoff/vfpu_slot8.limits.toml`` as
goals on ``die_area_um2`` then.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Floorplan's figure today
     - At freeze, from the first full pass
   * - ``vfpu_lane8``
     - 173.664 x 61.560 um, 10,690.8 um2
     - the same, frozen at commit 8c3a6a9 (sign-off's ``die_area_um2``
       10,691)
   * - ``vfpu_slot8``
     - 399.360 x 306.432 um, 122,376.7 um2
     - the same, frozen at commit 8c3a6a9 (sign-off's ``die_area_um2``
       122,377)

First pass
----------

The first full pass of both levels and its measured figures are recorded in
runs/ record slot8-01-first-pass. The lane pins see 279.3 to 291.0 ps of
clock at SS against the 286.6 ps estimate. ``vfpu_lane8``'s own drop is 0.65%
against the expected 0.56%, and the slot's is 1.09% against the estimated
1.07%.

Towards closure
---------------

The plan's port budgets (section Timing across the lane boundary) hold at
the top, but flat timing across the hierarchy found hold at FF on the
result port only 2.3 ps above 0 after the clean rebuild (runs/ record
slot8-02-clean-rebuild). The slot therefore gains an ECO stage on its routed
database, ``slot8/top_eco.tcl``: two buffers ahead of each result port
buffer, the same on every port, which cost about 52 ps of the result
ports' 381 ps of setup at SS and raise the flat hold to +13.7 ps, now
inside a lane (runs/ record slot8-03-result-hold-eco).

The routing stage's repair cannot see these paths, and the reason is the pin
that carries the port budgets' reference, not the mean behind it. Each
session takes the register clock pin nearest the mean clock arrival. With
the lanes as views, the router's sessions and sign-off average the top's own
registers and pick a strip register. The router's pin shares the strip's
tree with the result registers down to its fourth level of buffers. The flat
timing averages every flop and picks a lane flop, which shares only the
``clk`` pin with the strip. The two means differ by 1 ps at FF (263.9 and
264.8 ps), but on the hold path to ``result_valid`` the router takes 24.6 ps
of reconvergence credit against its pin and the flat timing none, and the
flat pin arrives 8.2 ps later. The router reads +35.0 ps where the flat
timing reads +2.3 ps. A reference averaged over every flop still lands on a
strip register and leaves the router's view at +34.4 ps. A lane's clock pin
as the reference would need one offset for both corners and the lanes'
internal arrival as placed in the slot, and it still read +11.9 ps, so the
ECO stage stays (runs/ record slot8-04-port-reference).
