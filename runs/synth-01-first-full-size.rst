First full-size synthesis and the choice of LANES
=================================================

Both levels were synthesized at full size from the first complete RTL with the
restricted cell list, the SS Liberty of RVT, LVT and SLVT, and the functional
constraints (``make synth-lane synth-top``). The top was built with its lanes
as black boxes, with ``LANES`` = 8 as planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
     - Equivalence
   * - ``vfpu_lane`` (3 macros)
     - 34,550
     - 3,559
     - 4,890, of which macros 688
     - 19.2%
     - proved, 20 s
   * - ``vfpu_slot`` own cells, 8 lanes
     - 8,401
     - 2,676
     - 1,270
     - 0.4%
     - proved, 5 s

The statement of work puts the slot at about 222,000 cells. ``LANES`` x lane +
top gives 284,801 for 8 lanes, about 250,250 for 7 and about 215,700 for 6, so
6 lanes come nearest (2.8% under) and ``LANES`` is set to 6.

The lane is 33% over its estimate of 26,000 cells. The breakdown by unit shows
where:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - two three-term trees (``vfpu_sum3``)
     - 18,635
   * - four 24x24 arrays (``vfpu_mul24``)
     - 12,937
   * - datapath glue (``vfpu_cfma``)
     - 1,275
   * - lane shell, register file wrapper and clock gates
     - 1,702

The arrays are close to what the plan expected. The three-term trees carry the
exactness rules of the sum (sign-aware sticky, exact compare of the terms below
the window, the third-term path) and both FP16 halves, and they are where the
excess lies. No function was cut or padded to move the count. The top's own
logic is 40% under its estimate of 14,000, mostly because the crossbar maps to
AND-OR selects rather than muxes.

Unchecked at this point: the synthesis estimate of slack (lane +1 ps, top
+161 ps) rests on the tool's own wire model and was not taken as a result.

After the choice, the committed RTL (cba8fbc, the final datapath and
``LANES`` = 6) synthesized to 36,031 lane cells and 6,029 of the top's own,
so the slot holds 6 x 36,031 + 6,029 = 222,215 cells. SLVT is 11.8% of the
lane's cells and 0.3% of the top's, and neither netlist holds a withdrawn
cell.
