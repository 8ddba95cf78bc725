STATUS as a functional ECO
==========================

Release 1.1 adds the read-only ``STATUS`` register and moves the version in
``ID`` to 2 (see the interface specification, sections Registers and Status).
Release 1.0 is signed off and its layout is released, so we make the change
the way a released block is changed: a patch to the RTL, and an ECO on the
routed top of release 1.0. The lanes, their databases and their views are not
touched. The released RTL and scripts stay as they are, so ``make`` still
rebuilds release 1.0 and then builds release 1.1 on top of it.

Logic
-----

``busy`` needs no register of its own. A micro-op is in the sequencer's port
register while ``held_valid`` is high, and it is on its way to the result port
register while one of the result collection's valid bits ``stage_valid[1]``
to ``stage_valid[9]`` is high. ``held_valid`` is set only for ``FMA`` and
``XFORM``, never for a no-operation instruction. ``stage_valid[1]`` is the
issue unit's ``uop_any``, which is ``held_valid`` delayed by one edge and does
not depend on the lane mask, so every micro-op, with all lanes masked too,
passes through exactly these ten registers, and the result port register takes
it at the edge after ``stage_valid[9]``. So

    busy = held_valid | stage_valid[1] | ... | stage_valid[9]

gives the edges of the specification: ``held_valid`` rises at the edge that
accepts an instruction, and ``stage_valid[9]`` of the last micro-op falls at the
edge that puts its beat on the port. A core reset clears ``held_valid`` at its
first edge and drops the rest of an expanding ``XFORM``. A micro-op already in
``stage_valid`` moves on, because each stage takes ``rst_n`` delayed by its own
depth, and only the result port register drops a beat at an edge where
``rst_n`` is low. A register reset touches none of these registers.

The read multiplexer of the register block gets one more entry, address 0x10
with ``{31'b0, busy}``, and the ``ID`` constant changes. Only three registers
of the slot get new next-state logic: ``s_axi_rdata[0]`` (the ``STATUS`` entry),
``s_axi_rdata[8]`` (version bit 0, now constant 0) and ``s_axi_rdata[9]``
(version bit 1, now set for address 0x0C). Synthesis keeps every register of
the RTL under its own name and polarity, with no merging of equal or constant
registers, so both netlists have a flip-flop of their own for each of the 32
read data bits. The patch step below confirms it: it stops on any register
that only one of the netlists has.

``busy`` is read like ``FLAGS``: a path from ``clk`` registers to the
``axi_clk`` read data register. The two clocks come from one PLL with aligned
rising edges and are related in the constraints, with no clock group or false
path between them, so the path is timed with one ``clk`` cycle (launch at the
``clk`` edge before an ``axi_clk`` edge) and needs no synchronizer. Its hold
check is the same-edge check that ``FLAGS`` already has. ``busy`` reaches
only the data input of ``s_axi_rdata[0]`` through the read multiplexer, so a
glitch on it can't be captured.

Scan
----

The ECO adds no flip-flop, so the scan chains, their order and their ports are
those of release 1.0. Every flip-flop of the slot is a scan flop with its
multiplexer inside the cell, so moving a data input to a new cone leaves the
scan path alone. The new gates lie between existing scan flops (the ten valid
registers on the ``clk`` chains, the address inputs, and the read data
registers on the ``axi_clk`` chain). The ``busy`` paths run from one clock's
chains to the other's, so a capture that pulses one clock at a time does not
observe them. The project runs no pattern generation, so the test coverage of
the new gates is not measured. ``make eco-checks`` shifts through every chain
of the ECO'd slot and compares the count, lengths and inversions of its chains
with those of release 1.0.

Patch and layout
----------------

The patch (``eco/status.patch``) holds the RTL and testbench changes and is
applied to a copy of ``rtl/`` and ``tb/`` under ``build/eco/src``. The steps,
each a make target of ``eco/eco.mk``:

#. Synthesis of the patched top with the release's script, constraints and
   cell list (``make eco-synth``).
#. The patch of the netlist (``make eco-patch``, ``eco/cones.py``). Every
   endpoint of the two synthesized netlists (register and clock gate inputs,
   lane inputs, output ports) is simulated on the same 4,096 random words, with
   registers, lanes and input ports as leaves. An endpoint whose responses
   differ has changed logic, and its whole fan-in cone is taken from the
   patched netlist. The script refuses a patch that adds or removes registers
   or ports. For STATUS each changed bit differs whenever the 8-bit read
   address takes one value, so a word finds it with a chance of 1 in 256 and
   4,096 words miss it with a chance of about 1e-7. In general a changed
   endpoint that the words missed would keep its old cone, and the sign-off
   equivalence against the patched synthesis would then fail after the
   layout run. The report lists the changed endpoints, and for this patch they
   are exactly ``s_axi_rdata[0]``, ``[8]`` and ``[9]``.
#. The layout ECO (``make eco-route``, ``flow/top_eco.tcl``) on the final
   database of release 1.0. ``make`` rebuilds that database from the
   committed sources, and the stage first checks that its final database and
   DEF are byte for byte those of the release run (``eco/release-1.0.sha256``).
   Fill is removed and every placed cell is locked.
   The cones are built from their netlist, with leaves joined by register
   and port names (an input port behind its port buffer, where the released
   logic reads it), and the three endpoints move to the new cones. A leaf is
   the named pin (``QN`` of the register of that name), so its polarity is the
   one that the patched netlist's own cone expects. The dead-gate sweep starts
   only from the nets whose loads the ECO changed and removes a gate when none
   of its outputs reaches a pin or a port, then looks at that gate's drivers.
   Registers, clock gates, taps and the lanes are never removed, and each
   removed gate is listed in ``reports/5_route.eco.rpt``. The new cells start
   at the mean position of what they connect to, and the legalizer moves only
   them. Every net whose pins changed loses its wires, and the incremental
   global route and the detailed router take them again. The routed-timing
   repair then buffers and sizes what the extracted wires need, in place.
   It acts only on violations, and the release had none, so it reaches only
   the new paths and the nets that gained loads.
#. Finishing, GDS with the lanes merged, and the slot's LEF and timing views,
   by the release's own scripts and recipes on the ECO's folder
   (``make eco-gds eco-views``).

Sign-off
--------

``signoff/vfpu_slot_eco.toml`` includes the slot's locked limits unchanged. Its
``files.synth`` is the patched synthesis, its design file names the patched
RTL and bench, and its ``[frozen]`` table starts from the final DEF of release
1.0 and keeps ports, pin shapes, pin order, outline, placement and the clock
tree. Cells that the ECO removes, and fill cells that make room for the new
ones, are listed under ``except`` with the reason.

Goals on the frozen figures follow from the patch's size, which
``eco-patch`` reports before any layout: 27 cells in the cones of 3 endpoints.
A resized cell keeps its place, and the frozen placement comparison allows a
new master at the same place. Fill is not a start cell of the comparison.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Figure
     - Goal
     - Reasoning
   * - ``cells_added``
     - at most 45
     - The 27 cells of the cones, up to 3 hold buffers on each of the two
       paths from the address inputs (to ``s_axi_rdata[0]`` and ``[9]``; the
       released read data paths carried 2, because the address inputs have no
       minimum input delay, and ``[8]`` is now a constant), and up to 2
       buffers on each of the 2 long nets of the cone, from the issue unit's
       ``held_valid`` and from the OR of the valid bits to the register block.
       That is 37, with a fifth again as margin.
   * - ``cells_removed``
     - at most 10
     - The released cones' own gates: the multiplexer gates of the three bits
       and their hold buffers. Gates shared with other bits stay.
   * - ``cells_resized``
     - at most 8
     - Drivers of the leaf nets that gain loads: the address port buffers and
       existing hold buffers on the address paths.
   * - ``cells_moved``
     - 0
     - Every start cell is locked during placement.
   * - ``nets_rerouted``
     - at most 95
     - The 27 new nets, the nets of up to 10 new buffers, 21 leaf nets that
       gain a load (the 10 valid registers, ``CTRL[0]``, ``LANE_MASK[0]``
       and ``FLAGS[0]``, and the 8 address bits), the 3 old data nets, up to
       10 nets that lose a load when dead gates go and up to 8 input nets of
       resized cells: 79, with a fifth again for nets that the router takes
       up around them.

The slot's static drop was 1.47% against its 1.5% share at release 1.0,
which leaves 0.03 points, about 2% of the drop. The new cells are about 35
small gates against 14,000 at the top and six lanes. Their inner nodes toggle
with the valid bits while work flows, and the leaf nets that gain loads cost
a little more, so the new current is of the order of 0.1% of the slot's. The
sign-off run of the ECO'd slot measures the drop again on the same workload,
with the same sources and settings as release 1.0, and the limit stays 1.5%.
Should it be exceeded, the cells that the drop map shows in the hot spot
would be moved out of it in a second ECO round, since the budget of the chip
can't give more.

Verification
------------

The bench gains the run ``status`` and the ``ID`` checks of the patch. The
ECO's configuration runs the bench, mutants and coverage on the patched RTL,
equivalence of the final database against the patched synthesis, the rtl
check against the patched RTL, and every layout check. ``make checks`` runs on
the ECO'd slot as well as on release 1.0.
