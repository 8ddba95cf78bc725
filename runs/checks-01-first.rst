First run of the project's own checks
=====================================

``make checks`` ran on the first routed databases of both levels (lane at
a87eb11, top from the first top route), with extracted parasitics, in
2 min 40 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - Pass. Worst setup / hold: func SS +21.6 / +33.7 ps, func FF +314.5 /
       +12.3 ps, shift SS +4458.0 / +33.7 ps, shift FF +4689.5 / +12.3 ps.
       The worst setup path lies inside a lane (``u_cfma.result[58]`` to
       ``u_imag.m1_s7[81]``).
   * - ``check-clock``, SS
     - Fail. Insertion 453.6 ps (limit 595) and skew 49.8 ps over 23,420
       sinks (limit 100) pass; top to each lane pin 245.7 to 253.2 ps within
       the 300 ps budget; lane pin to flops 200.4 to 201.8 ps against the
       180 ps budget.
   * - ``check-clock``, FF
     - Pass. Insertion 282.0 ps, skew 33.6 ps.
   * - ``check-cells``
     - SLVT 7.0% in the lane and 1.3% at the top, no withdrawn cell at either
       level, lane utilization 54.3%, widest channel 11.85 um. Fail on the top:
       every lane stands 0.138 um below its planned place in the floorplan.
   * - ``check-scan``
     - Pass. The lane's four chains (889 to 890 flops, all 3,559) and the flat
       slot's 26 chains (all 23,384 flops) shift a 96-bit pattern at 10 ns.
   * - ``check-reset-x``
     - Pass. The lane's one and the slot's seven control outputs are known in
       all 32 cycles after release from an all-X start.

Each check was run once on a bad input and failed: propagated clocks on
untreed databases (flat timing -16.7 ns), a missing SPEF, a routed lane under
an untreed top (insertion 3,935.5 ps), a lane DEF with one ``BUFx2`` changed
to ``FAx1`` (one withdrawn instance), a truncated DEF, one flop's ``SE`` tied
to 0 (one chain of four failed with X bits), a cut ``SI`` (chain 2 reaches
nothing after 192 flops), and a cut ``axi_rst_n`` (three control outputs
unknown for all 32 cycles).

A weakness of ``check-reset-x``: cutting the lane's own ``rst_n`` still
passes, because with every other input at 0 an unreset valid pipeline empties
itself. The check therefore covers state that holds itself, such as the AXI
handshake and the register-domain reset flag behind ``issue_stall``.
