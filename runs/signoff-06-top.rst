Top sign-off with the split lane and the stall constraints: SIGNOFF OPEN
========================================================================

``signoff run signoff/vfpu_slot.toml --record`` on the top rebuilt from
commit 225b2ce, beside the lane's SIGNOFF PASS (signoff-05-lane), took 28
minutes. Every check passed except one item of the exception check:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 255 s
    FAIL  exceptions   2 of 3 items passed, 497 s
            fail paths: 1 of 5 exceptions match no path in any mode: set_false_path at flow/sdc/vfpu_slot.func.sdc:46
    PASS  sdc          21 of 21 items passed, 504 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL vfpu_slot (not signed off): 28 passed; failed: exceptions

The failing item is the cut of the ``clk`` copy of ``rst_n`` to
``issue_stall``, which the slack check of this same run needs
(issue-stall-01-constraints). Its 'tool:' rows went into signoff/pending while
the run was under way, after it had read the list, so this run still said
FAIL. The whole run repeated on the same build at commit 602f2e7 gave the same
figures and the verdict with the list read:

.. code-block:: text

    SIGNOFF OPEN vfpu_slot (not signed off): 28 passed; open: exceptions; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03-top
     - signoff-06-top
   * - Setup slack, func SS
     - +106.4 ps
     - +27.8 ps (``rst_n`` to ``issue_stall``), +67.0 ps into registers
   * - Hold slack
     - +9.4 ps
     - +13.6 ps (FF)
   * - Static drop, VDD and VSS
     - 1.44%, 1.46%
     - 1.45%, 1.47%
   * - Clock skew, the top's registers
     - 26.2 ps
     - 22.2 ps
   * - Placed cells of the top
     - 15,356
     - 14,301
   * - Cells of all levels
     - 221,433
     - 220,422
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path is now the pin-to-pin path, against its 85 ps budget.

Repeated once more at commit af701c6 with the newer bench, after the lane's
repeat: SIGNOFF OPEN, the same figures, the exception item its one open
item. CI passed from a clean checkout of af701c6 in 26 minutes.
