Every flop is a scan flop and every clock gate has a test enable, so one shift
mode reaches every register of the slot. The RTL has no scan logic of its own.
It declares the scan ports, ties the scan outputs low and instantiates every
clock gate through ``vfpu_icg``. The layout flow then swaps the flops and
stitches the chains.

Clock gating
~~~~~~~~~~~~

Each pipeline stage group is clocked through ``vfpu_icg``, which holds one
``ICGx1_ASAP7_75t_L`` (LVT, as every clock cell). The stage's valid drives
``ENA`` and ``scan_en`` drives ``SE``, so in shift every gate is open and every
flop takes the shift clock. The timer passes no clock through a gate whose
``SE`` is held at 1, so the layout flow times the functional mode, where
``scan_en`` is held at 0. Sign-off times the shift mode as well.

Scan flops
~~~~~~~~~~

Synthesis maps every register to a DFFHQN flop (QN output). After the outline
and before the taps, ``flow/scan_swap.tcl`` replaces each DFFHQNx1, x2 or x3 by
the SDFHx1, x2 or x3 of the same Vt, keeps its connections and ties ``SE`` to
``scan_en``. Any other flop stops the stage, since the kit has no scan flop
with a Q output or an asynchronous reset. No flop of the design has one, as
all resets are synchronous.

The floorplan sizes the lane with every flop already counted at its scan
size, so the swap does not move utilization away from 52%.

Chains
~~~~~~

``flow/scan_stitch.tcl`` runs between a first and a second global placement.
It finds the clock of each scan flop by tracing its clock pin back through
clock gates and buffers to a clock port. The flops of each clock are cut into
one stripe per chain, of equal flop counts, each stripe running away from the
edge that holds the scan ports (the lane's west edge, the slot's south edge).
A chain walks out along one half of its stripe and back along the other, in a
serpentine over 6 um columns, so both of its ends lie near the ports. Each
flop's ``SI`` takes the previous flop's ``QN`` net, and the first takes the
chain's ``scan_in`` port. The driver that synthesis left on the chain's
``scan_out`` port (a buffer of a tie cell) is removed with its tie cell, and a
BUFx2 from the last flop's ``QN`` takes its place. The second global placement
then places the new links.

Ends near the ports matter in functional timing too. The kit's SDFH flops
carry a setup and hold check on ``SI`` that does not depend on ``SE``, beside
the ones that do, so holding ``scan_en`` at 0 leaves the path from a
``scan_in`` port to the first flop timed, and the lane's timing view keeps it.
With one long serpentine a lane chain could start 170 um from its port, and
the lane's view asked up to 235 ps of setup at ``scan_in`` and gave up to
305 ps from the clock to ``scan_out``. The top, with half the period outside
the slot and its scan ports under the strip, missed these paths to the far
lanes by up to 126 ps. With chains that start and end near the west edge the
view asks 55 to 110 ps and gives 145 to 275 ps, the top meets the paths, and
no exception is needed.

The shift mode has one exception, the path from ``rst_n`` to
``issue_stall``. With half of the 10 ns period outside the slot at each of
its ends it has no time at all. It starts and ends at ports, so no register
of the slot captures it, and the core does not read ``issue_stall`` while
``scan_en`` is high (see the interface's scan section). No value on that path
is sampled in this mode, so it is false there. Every register path keeps its
shift timing.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Flops
   * - ``vfpu_lane``
     - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3
     - every lane flop, a quarter in each
   * - ``vfpu_slot``
     - chain 4 x LANES
     - the top's ``clk`` flops
   * - ``vfpu_slot``
     - chain 4 x LANES + 1
     - the top's ``axi_clk`` flops

At the top, chain 4i + k is lane i's chain k, wired port to port in the RTL.
Since each chain holds the flops of one clock, no lockup latch is needed.
``clk`` and ``axi_clk`` are related clocks with no synchronizer between them,
so no chain ends on a synchronizer's first stage.

SDFH flops have only a QN output, so every link inverts. A bit shifted in at
``scan_in`` appears at flop j of a chain inverted j times counted from the
first flop (the first flop holds the bit's inverse), and at ``scan_out`` after
n flops inverted n times. A shift test must expect that pattern.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches every flop and every clock gate, about 3,600 pins in a
lane. It is held by case analysis in functional timing, and repair would
leave such a net alone, so the detailed placement stage runs repair with
ports under case analysis included, which builds a buffer tree on it.

Checks
~~~~~~

``flow/check_floorplan.py`` follows every chain from its ``scan_in`` port
through ``SI`` and ``QN`` (and any buffers that repair put between them) to its
``scan_out`` port, and fails if a chain breaks, loops or leaves out a scan
flop, or if any flop is not a scan flop.
