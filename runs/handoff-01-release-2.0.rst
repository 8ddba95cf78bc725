handoff-01: the hand-off of release 2.0, the eight-lane derivative
==================================================================

``make handoff`` had no rule for the derivative. We gave it one (commits
757c138 and a6d8628) that runs the release's hand-off steps in the
derivative's own make, so the folders, stage settings and the routed stage
that finishing reads are the derivative's, and writes into
build/handoff-2.0/ with the sign-off names ``vfpu_lane8`` and ``vfpu_slot8``.
Release 2.0 adds the scan chains of each level, the slot's port budgets
against its clock pins at SS, TT and FF, and a stop on extraction rules with
more than one corner. Every layout stage of build/slot8 was found unchanged
with THREADS=8, and nothing was laid out again.

The run
-------

From a6d8628 in the working build folder, with nothing else of ours running
beside it:

.. code-block:: text

    /usr/bin/time -v make THREADS=8 handoff HANDOFF_RELEASE=2.0
    Elapsed (wall clock) time (h:mm:ss or m:ss): 11:35.48
    Maximum resident set size (kbytes): 1424548
    FIGURE fp32_fma_per_cycle 8.0000
    FIGURE fp16_fma_per_cycle 16.0000
    scan_chains: vfpu_lane 4 chains, 3559 of 3559 scan flops
    scan_chains: vfpu_slot 34 chains, 31151 of 31151 scan flops
    handoff budgets SS clk reference: 395.3 to 462.5 ps, midway 428.9 ps at u_collect.g_lane[7].data_q[21]$_DFF_P_/CLK
    handoff budgets SS load inputs: 527 ports on clk, setup 2.0 ps before the edge, hold 341.3 ps after it, slack 160.5 and 54.0 ps
    handoff budgets SS core domain outputs: 33 ports on clk, change 549.2 to 953.4 ps after the edge, slack 26.9 and 128.9 ps
    constraints: vfpu_slot.func.SS setup 26.783 / 26.783 / 26.925 ps, hold 35.044 / 35.044 / 34.924 ps (report / read back / clean)
    vfpu_slot8 sign-off run (build/signoff/vfpu_slot8/report.json, PASS): worst setup 27.3 ps, worst hold 10.8 ps
    collect: 39 files in build/handoff-2.0

A second run, plain ``make THREADS=8 handoff`` from d5486b2, gave the same
39 files byte for byte but for the two power reports, which differ as the
six-lane releases' do (see below). Its port budget report is the same, so
d5486b2 changed nothing in it.

The peak memory is that of the largest single process, which ``time``
reports for a tree of processes. The hand-off's sessions run with
HANDOFF_THREADS=4.

.. list-table:: Hand-off figures of release 2.0 (flow's timer, ps)
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Insertion at SS
     - Power and drop that count (sign-off)
   * - ``vfpu_lane8``
     - +19.6
     - +13.6
     - 260.4 to 301.7, skew 41.3
     - 33.30 mW, 0.65%
   * - ``vfpu_slot8``
     - +26.8 (``rst_n`` to ``issue_stall``)
     - +12.6
     - 449.0 to 477.6 to the flops, 288.7 to 298.7 to the lane pins
     - 273.33 mW, 1.09%

The lane's +19.6 ps at SS lies below sign-off's +37.2 ps. The flow's timer
takes the reference pin's early arrival at capture for output delays
(doc/integration.rst, section Constraints), and OpenSTA, which takes the
late one, read +25.9 ps from the same files. The rest of the gap to
sign-off was not traced.

Checks seen to fail
-------------------

Each new check was run once on a bad input:

- The port budget session on a written SS file with its reference pins
  removed stopped with ``Error: the min input delay of axi_rst_n has no
  reference pin``, and on one without the delays of ``load_data[3]`` with
  ``Error: load_data[3] has no max delay``.
- The report step given rules with ``DensityRate 3`` stopped with
  ``collect: FAIL ... holds 3 process corners, so each level needs a
  parasitics file for each corner``, and given a scan log cut after 20
  chains with ``collect: FAIL ... lists 20 chains in place of 34``.
- The eight-lane workload check, run on the six-lane workload log, printed
  ``handoff: FAIL the workload in build/handoff/work/activity/workload.log
  did not run 8 lanes``.

The first timed run stopped in the workload check itself: a comma in its
message split the make conditional that holds it. a6d8628 mends that.

Releases 1.1 and 1.0
--------------------

Both were built before the change, from a work tree of 112288c, and after it,
from 567e4ac, each with ``make THREADS=8 handoff HANDOFF_RELEASE=...`` into
build/handoff/, which release 2.0 no longer touches. We compared the
checksum lists, and where a checksum differed, the files themselves.

.. list-table::
   :header-rows: 1

   * - Release
     - Files equal byte for byte
     - Files that differ
     - summary.txt
     - Wall time, before and after
   * - 1.1
     - 34 of 36
     - the two power reports, in the drop analysis's run-time lines only
     - the same
     - 9:38 and 10:03, 9:40
   * - 1.0
     - 34 of 36
     - the same two, in the same lines only
     - the same
     - 9:32 and 8:29 (its second run before the change was not timed)

The lines that differ are the two log lines in which the drop analysis
gives its own wall time, CPU time and peak memory (1.95 s against 1.57 s of
wall time, for example). The two runs of each release before the change
differ from each other in the same two files, so no run of the power
reports repeats byte for byte. Every figure is the same.

Still open
----------

- The shift-mode constraints for a stock timer and the check of their timed
  endpoints against the flops are not written. ``HANDOFF_SHIFT_CHECK``
  names the target that will run them after the read-back.
- The TT table of the port budgets reads the project's constraints, since
  no TT file is written for the hand-off.
- The power reports hold the tool's own run time in the drop analysis's
  log lines, so their checksums differ from run to run.
