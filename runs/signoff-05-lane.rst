Lane sign-off with split clock gates: SIGNOFF PASS
==================================================

``signoff run signoff/vfpu_lane.toml --record`` on the lane rebuilt from
commit 225b2ce (27 clock gates, the tree built for the top's driver and
padded with x2 and x3 buffers) gave SIGNOFF PASS in 22 minutes. Excerpt:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 310 s
    PASS  bench        15 of 15 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 579 s
    PASS  drc          3 of 3 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  clocks       10 of 10 items passed, 1327 s
    SIGNOFF PASS vfpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01-lane
     - signoff-05-lane
   * - Setup slack, func SS
     - +34.2 ps
     - +35.7 ps
   * - Hold slack, func FF
     - +11.8 ps
     - +13.6 ps
   * - Mean clock arrival at SS, from the port with its small driver
     - 188 ps
     - 257 ps
   * - Clock skew
     - 26 ps
     - 24 ps
   * - Static drop, VDD and VSS
     - 0.52%
     - 0.50%, 0.56%
   * - Power on the workload (TT)
     - 33.2 mW
     - 33.4 mW
   * - Synthesized cells
     - 36,028
     - 35,813
   * - Placed cells, utilization
     - 38,755, 54.3%
     - 38,871, 54.9%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20 (slot draw)
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - over 99%
     - 99.7%, 99.5%

The mean arrival rose because the lane's port driver of the limits now feeds
the tree's five first buffers directly, since the tree was built for the
top's strong driver (clock-02-lane-gates). The survivors are answered in
mutants-01-survivors. The bench of this run is the one of 2b2f51b, with the
new reset, register and flag checks.

The whole run was repeated at commit af701c6, with the bench that adds the
AXI access at the first edge of a core reset, on the same build: SIGNOFF PASS
with the same figures, all twelve bench runs passing.
