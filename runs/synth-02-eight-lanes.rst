Synthesis of the slot at eight lanes
====================================

The eight-lane derivative's top (module ``vfpu_slot`` at ``LANES`` = 8, with
release 1.1's ``STATUS``) was synthesized from the derivative's sources under
``build/slot8/src`` with the release's script, cell list and constraints
(``make slot8-synth``, commit 2ca96b7). The lanes stay black boxes and the lane
netlist is release 1.0's, so only the top's own cells are new.

.. list-table:: The top's own cells
   :header-rows: 1

   * - Unit
     - Six lanes (release 1.1)
     - Eight lanes
   * - ``vfpu_xbar`` (network)
     - 2,078
     - 3,329
   * - ``vfpu_loadport``
     - 1,671
     - 2,223
   * - ``vfpu_collect``
     - 1,383
     - 1,816
   * - ``vfpu_issue``
     - 763
     - 899
   * - ``vfpu_csr``
     - 184
     - 188
   * - ``vfpu_reset`` and the top's glue
     - 38
     - 40
   * - All, as synthesis counts them
     - 6,117 (2,033 registers)
     - 8,495 (2,679 registers)
   * - Sign-off's count, without buffers and ties
     - 6,111
     - 8,487

The network grows with the square of the lane count and the ports with the
count, so the top grows by 39%. The sign-off limit on the top's own cells is
28,000 (twice the planned 14,000). Over all levels sign-off counts
8 x 35,722 + 8,479 = 294,255 cells for ``vfpu_slot8``, against 220,435 for
the six-lane slot of release 1.1. The first full-size synthesis of the
project, at eight lanes and on the RTL of that time, gave 8,401 top cells
(runs/ record synth-01-first-full-size).

Synthesis estimates the worst path, ``rst_n`` to ``issue_stall``, 5 ps short
of the 1,250 ps clock before layout, as at six lanes (7 ps). The routed slot
meets it with +28.0 ps (runs/ record slot8-01-first-pass).
