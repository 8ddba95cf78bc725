Top sign-off with the combinational issue stall: SIGNOFF FAIL
=============================================================

``signoff run signoff/vfpu_slot.toml --record`` on the top rebuilt from
commit 2b2f51b (stall ORed with the ``rst_n`` pin, skewed network), beside
the lane's SIGNOFF PASS on the unchanged lane, took 36 minutes. Every check
of the function, the layout, the drop and the decks passed. Three failed on
the constraints of the new pin-to-pin path:

.. code-block:: text

    FAIL  slack        33 of 36 items passed, 284 s
            fail output_setup/shift/SS: -0.093973 ns (at least 0), rst_n to issue_stall
    FAIL  exceptions   2 of 3 items passed, 540 s
            fail paths: 2 of 4 exceptions match no path in any mode
    FAIL  sdc          20 of 21 items passed, 564 s
            fail uncertainty/func: slot_ports: no [[timing.clock]] gives uncertainty_ns
    PASS  ir           2 of 2 items passed
            note: each vfpu_lane counts with the 33.22 mW of its own run
    SIGNOFF FAIL vfpu_slot (not signed off): 26 passed; failed: slack, sdc, exceptions

Shift gives each port half of its 10 ns period, which leaves a pin-to-pin
path nothing, the new virtual clock had no limits in the configuration, and
both cuts were written with ``-through`` on the port. The fixes are in
issue-stall-01-constraints: the path is cut in shift, where the interface
now states that the ports carry no transfers, the virtual clock takes the
core clock's limits, and the cuts were rewritten. This run's figures stood in
runs/signoff.csv until the next top run.
