The foundry's yield-approved list for this product withdraws three groups of
ASAP7 cells, and no level of the slot may hold an instance of any of them,
clock-tree, hold and ECO buffers included. The remaining RVT, LVT and SLVT
cells stay as released. We do not keep a hand-typed list. The script
``flow/cells/restricted_cells.py`` (``make cells``) reads the cell LEFs and
the SS and FF Liberty files of the three Vts from the installed kit, finds
each group from the pin functions, checks the result against the cell names
and writes the lists that every stage reads. The SRAM-flavour cells are not
read.

Withdrawn groups
~~~~~~~~~~~~~~~~

Drive below x1
   Every cell with a logic function whose drive in the name is below x1
   (``xp2``, ``xp25``, ``xp33``, ``xp5``, ``xp67``, ``xp75``). This covers
   combinational cells, the half adder ``HAxp5`` and the delay cells
   ``HB1xp67`` to ``HB4xp67``. Cells without a function stay, so
   ``FILLERxp5``, ``FILLER``, the taps and the decaps remain. Fractional sizes
   above x1, such as ``NAND2x1p5`` and ``CKINVDCx5p33``, remain too.

Full adder and majority
   Every cell with an output that is the majority of three inputs, in either
   polarity. That is ``FAx1`` (its carry ``CON``), ``MAJx2``, ``MAJx3`` and
   ``MAJIxp5``. The half adder is not in this group, since it has two inputs
   and no majority output, and an XOR and an AND cell give the same function.
   It goes all the same, as a cell below x1.

Three three-input groups
   Read strictly: every cell whose single output is the AND-OR or OR-AND of
   three disjoint groups of three inputs, in either output polarity. That is
   ``AOI333xp33``, ``OAI333xp33``, ``AO333x1``, ``AO333x2``, ``OA333x1`` and
   ``OA333x2``. Cells with a smaller group, such as ``AO332`` or ``OA331``,
   stay.

The script stops with an error when a kit file is missing, when a name and
its function disagree about a group (``MAJ`` without a majority output, say),
or when any group comes out empty at any Vt. A cell that meets two rules is
counted under the first in the order above.

.. list-table:: Cells withdrawn from the kit
   :header-rows: 1

   * - Group
     - RVT
     - LVT
     - SLVT
     - Total
   * - Full adder and majority
     - 4
     - 4
     - 4
     - 12
   * - Three three-input groups
     - 6
     - 6
     - 6
     - 18
   * - Drive below x1 (other than the above)
     - 58
     - 58
     - 58
     - 174
   * - Withdrawn
     - 68
     - 68
     - 68
     - 204
   * - Kept
     - 157
     - 157
     - 157
     - 471

Three further cells of each Vt are below x1 as well (``MAJIxp5``,
``AOI333xp33`` and ``OAI333xp33``), so 61 cells of each Vt meet that rule.

Note what is left for the datapath. Of the AOI and OAI families only
``AOI21x1``, ``AOI22x1``, ``AOI211x1``, ``AOI221x1``, ``OAI21x1`` and
``OAI22x1`` remain, besides ``XOR2`` and ``XNOR2`` at x1 and x2, so the
multiplier compressors are built from these. Hold repair uses ``BUFx2`` and
larger, since the delay cells are gone.

Cells the flow does not use
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same run lists cells that stay in the restricted set but that the flow
leaves out for reasons of its own. They are kept apart from the withdrawn
list, in ``other_dont_use.csv``, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Cells
     - Stages
     - Reason
   * - ``SDFHx*``, ``SDFLx*``
     - synthesis
     - Scan flops are placed by the scan swap after the floorplan, so
       synthesis maps every register to a plain flop.
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``
     - all
     - No scan flop has the same clock edge, output polarity and pins, so the
       scan swap could not replace them.
   * - ``DFFHQNV2Xx*``, ``DFFHQNV4Xx*``, ``DFFHQNH2V2Xx*``
     - all
     - Multi-bit flops, with no scan twin. Their timing views are marked
       FAKE in the kit.
   * - ``DFHV2Xx*``
     - all
     - LEF view only, no Liberty, so they cannot be timed.
   * - ``DHLx*``, ``DLLx*``
     - all
     - The design has no latch outside the clock gates, and a latch would
       hold state that no scan chain reaches.
   * - ``ICGx*``
     - all
     - Every clock gate is instantiated in the RTL through ``vfpu_icg``, and
       no stage may infer or add one. The instantiated gates stay.

Files
~~~~~

The lists are written to ``build/cells/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``withdrawn.txt``
     - The withdrawn cells, one name a line.
   * - ``dont_use.txt``
     - Withdrawn cells and those the flow does not use at any stage. Every
       stage from the scan swap on reads it: repair, clock tree, hold, fill
       and ECO.
   * - ``dont_use_synth.txt``
     - The same plus the scan flops, for synthesis.
   * - ``dont_use.tcl``
     - The three lists as the Tcl variables ``withdrawn_cells``,
       ``dont_use_cells`` and ``synth_dont_use_cells``.
   * - ``cells.mk``
     - The same as the make variables ``WITHDRAWN_CELLS``,
       ``DONT_USE_CELLS`` and ``SYNTH_DONT_USE_CELLS``.
   * - ``kept.txt``
     - The restricted set, one name a line.
   * - ``removed.csv``
     - Each withdrawn cell with its Vt, group and reason.
   * - ``other_dont_use.csv``
     - The patterns above with their stages, cell counts and reasons.
   * - ``counts.csv``
     - The counts of the table above.

Vt policy
~~~~~~~~~

SLVT cells may make up at most 25% of the standard cells at each level,
counted on the netlist of that level alone, without macros and lane
partitions. Synthesis reads the SS Liberty of all three Vts and chooses among
them by timing and leakage, and its ``vt.rpt`` gives the share of each. Clock
buffers, clock inverters and clock gates are LVT at both levels, as the
insertion budget needs. The first synthesis gave an SLVT share of 19.2% in
the lane and 0.4% at the top. Should the SLVT share of a level come near the cap,
that level is synthesized from RVT and LVT alone (``make synth-lane
SYNTH_VTS="RVT LVT"``).
