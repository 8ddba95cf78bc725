Lane sign-off: SIGNOFF PASS
===========================

``signoff run signoff/vfpu_lane.toml --record`` on the lane rebuilt from
commit c84cf8e (the M5 straps over the macros in, the FF Liberty release
pinned) gave SIGNOFF PASS in about 25 minutes. Excerpt of its summary:

.. code-block:: text

    PASS  structure    6 of 6 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  routing      6 of 6 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 620 s
    PASS  bench        15 of 15 items passed, 680 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  drc          3 of 3 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 821 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  clocks       10 of 10 items passed, 1049 s
    SIGNOFF PASS vfpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01-lane
     - signoff-01-lane
   * - Setup slack, func SS
     - +34.9 ps
     - +34.2 ps
   * - Hold slack, FF
     - +11.2 ps
     - +11.8 ps
   * - Static IR drop
     - 1.70%
     - 0.52%
   * - Mean clock arrival, SS
     - 188 ps
     - 189 ps
   * - Clock skew
     - 26 ps
     - 26.1 ps
   * - Clock slew at TT
     - 41.7 ps
     - 42.2 ps
   * - Utilization
     - 54.5%
     - 54.3%
   * - Mutants caught
     - n/a
     - 93.3% of all, 95% in control logic

Router and DRC violations are zero, with 12,708 markers of the kind that
stock blocks also show. The figures went into runs/signoff.csv, which later
runs compare against. The lane's own clock insertion, 200 to 202 ps on late
wires at SS against the plan's 180 ps budget, is not a sign-off figure; it
stays open under the project's clock check.
