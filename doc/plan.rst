NAUTICAL-VFPU slot specification
================================

The slot is the complex fused multiply-add unit of a VLIW DSP core. Each of its
``LANES`` lane partitions (``vfpu_lane``) computes one complex FP32 a*b + c per
cycle, or two complex FP16 ones, with a single rounding of each real and
imaginary part. The top level (``vfpu_slot``) takes instructions from the core,
expands transform instructions into micro-ops, moves operand b between lanes,
collects results and holds the AXI4-Lite registers. The design is built for
ASAP7 at 800 MHz at the SS corner (0.63 V, 100 C).

What is seen at the ports, the instruction encoding, the registers and the
outcome of colliding requests are given in the interface specification
(doc/interface.rst). This document covers the inside: pipeline, arithmetic,
lane partition, clocks, resets, floorplan, power, scan and the cell list.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Where
   * - ``LANES``
     - 6, chosen from the first synthesis (6 to 8 allowed)
     - ``vfpu_pkg``
   * - Registers per lane
     - 64 of 64 bits, three copies
     - ``vfpu_regfile``
   * - Accumulators per lane
     - 4
     - ``vfpu_lane``
   * - Issue-to-result latency
     - 11 cycles
     - whole slot

Pipeline
--------

Edge 0 is the edge that accepts an instruction at the issue port. A micro-op
passes the registers below at the edges given, one edge per stage, whatever
the mode. A transform's micro-op k passes each of them k edges later.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Level
     - Register that captures
   * - 0
     - top
     - Issue port register: instruction, ``CTRL`` and ``LANE_MASK``.
   * - 1
     - top
     - Sequencer micro-op register. It drives every lane's read addresses and
       micro-op fields.
   * - 2
     - lane
     - Read-address registers inside the three macros, and the lane's copy of
       the micro-op. The top keeps its own copy of the network select.
   * - 3
     - top, lane
     - Crossbar output register for b (top); register for a and c (lane).
   * - 4
     - lane
     - Operand register: a, c and b from the crossbar.
   * - 5
     - lane
     - Unpacked operands and the first half of the multiplier arrays.
   * - 6
     - lane
     - Four products in carry-save form, product exponents and special cases.
   * - 7
     - lane
     - Aligned terms. The addend (register c, forwarded result, accumulator or
       -0) is chosen, unpacked and aligned in this cycle.
   * - 8
     - lane
     - Sum of the three terms, and the leading-zero count.
   * - 9
     - lane
     - Normalized and rounded result and flags: lane result register, which
       is also the forwarding register, and the accumulators.
   * - 10
     - top
     - Result port register and sticky flags.

The macro samples its read address at edge 2 and its data are valid about
0.25 ns later (0.227 ns clock to output in the macro's typical view) and stay
until the next read. Operand b leaves the source lane unregistered, crosses
the network and is captured at the top at edge 3. Operands a and c are
captured inside the lane at edge 3 beside it, so that all three operands of
one micro-op stay together.

A load accepted at edge n is captured by the top's column register at edge
n + 1, by the lane's load register at edge n + 2 and written into the three
macros at edge n + 3.

The loop of align, add, normalize and round takes three edges (7, 8 and 9).
A dependent accumulation issues every third cycle, so its result leaves the
forwarding register at edge 9 and enters the align stage of the micro-op
three edges behind it at edge 10, which is that micro-op's edge 7.

Arithmetic
----------

Each lane computes, for each complex pair,

- real part: ar*br - ai*bi + cr,
- imaginary part: ar*bi + ai*br + ci,

with each part rounded once. ``conj_b`` negates bi before this, ``neg_p``
negates both products and ``neg_c`` negates the addend. In FP16 mode the lane
computes two such pairs side by side, each on its own halves of the words.

.. include:: plan_arith.rst

Lane partition
--------------

.. include:: plan_lane.rst

Top level
---------

.. include:: plan_top.rst

Clocks
------

.. include:: plan_clock.rst

Resets
------

.. include:: plan_reset.rst

Floorplan
---------

.. include:: plan_floorplan.rst

Power
-----

.. include:: plan_power.rst

Scan and clock gating
---------------------

.. include:: plan_scan.rst

Restricted cell list
--------------------

.. include:: plan_cells.rst

Checks of our own
-----------------

.. include:: plan_checks.rst
