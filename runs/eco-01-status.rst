ECO 01: STATUS on the routed slot of release 1.0
================================================

Release 1.1 adds ``STATUS`` (``busy`` at 0x10) and ID version 2 as a
functional ECO on the routed top of release 1.0 (doc/plan_eco.rst). The
lanes are untouched. This record covers the patch, the trials of the layout
stage, the review's effect on the goals and the sign-off runs of the ECO'd
slot, all on the databases of release 1.0 rebuilt from its sources, which
``make eco-base`` found equal byte for byte to those of the release run.

Patch
-----

``make eco-patch`` simulated the 5,734 endpoints of the released and the
patched synthesis (6,114 and 6,111 cells) on 4,096 random words each. Three
endpoints changed, as the plan expected, and their cones hold 27 cells:

.. code-block:: text

    5734 endpoints, 3 changed: u_csr.s_axi_rdata[0]$_DFF_P_/D, u_csr.s_axi_rdata[8]$_DFF_P_/D,
        u_csr.s_axi_rdata[9]$_DFF_P_/D
    27 cells in their cones
    INVx1 12, AND4x1 5, AND3x1 2, NOR2x1 2, OR4x1 2, OR2x2 1, AO21x1 1, AO332x1 1, TIELOx1 1

A structural comparison of the cones, tried first, called 516 endpoints
changed (1,543 cells): synthesis of the patched RTL rebuilt the read
multiplexer and parts of the network and issue logic into other but equal
gates. The comparison by simulation replaced it before any layout.

Layout stage
------------

``flow/top_eco.tcl`` on ``build/top/6_final.odb``, 8 threads. The stage takes
13 s, and finishing, GDS and views 40 s more.

.. code-block:: text

    5_route: 27 cells added, 5 removed, 29 nets unrouted
    remove hold11515 BUFx2, hold10094 BUFx2, u_csr._245_ AO32x1, u_collect._1853_ INVx1, u_csr._244_ AO32x1
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.          (the two long nets of busy)
    [INFO RSZ-0132] Resized 4 instances.
    [INFO RSZ-0032] Inserted 5 hold buffers.               (read data paths from the address inputs)
    detailed route: 0 violations
    6_final slow: worst setup 22.57 ps, worst hold 44.82 ps
    6_final fast: worst setup 223.08 ps, worst hold 8.90 ps

The repair after routing first reads a setup miss of -151 ps on
``issue_stall``: the stall's port-to-port bound is set from the reference
pin's latency and is read again only after the final extraction, where the
path shows +22.6 ps as in release 1.0. The repair could not move it and
touched nothing for it.

Release 1.0 held 5 ps of hold margin at the top, and the new read data path
to ``s_axi_rdata[9]`` came out at +8.9 ps in the flow and +6.8 ps at
sign-off's FF corner. A second trial kept 15 ps for the ECO's repair. The
repair acts on the whole block, so it raised every release path under 15 ps
as well (466 hold buffers, 233 cells resized). That trial was dropped, and
the stage keeps the release's margins. The figures here are from the third
run, which repeated the first's counts and path slacks.

The new cells stand along the west strip, between the issue unit's and the
result collection's valid registers and the register block at the bottom
left (doc/images/slot_eco.png). The path of ``busy`` in the ECO'd slot,
read on its extracted parasitics with the flow's timer:

.. code-block:: text

    stage_valid[4] (clk, launch 1250 ps) -> eco_7 -> eco_8 -> eco_9 -> eco_13 -> eco_15 (busy)
        -> load_slew12386 -> eco_24 -> hold12389 -> s_axi_rdata[0] (axi_clk, 2500 ps)
    SS setup: arrival 2209.7 ps, required 2826.7 ps, slack +617.0 ps
    SS hold, s_axi_araddr[4] -> s_axi_rdata[0]: +64.3 ps; FF hold: +21.1 ps
    FF hold into s_axi_rdata[9]: +8.9 ps

Goals
-----

The goals on the frozen figures were first written from the patch's size
after the first trial (40 cells added, 80 nets rerouted). The independent
review of the plan (doc/design_review.rst, finding E2) counted the nets anew
by path: 79 before any rip-up of neighbours. The goals in
signoff/vfpu_slot_eco.toml are the plan's recount, with a fifth as margin,
and were set before the runs below.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Goal
     - ECO'd slot
   * - ``cells_added``
     - at most 45
     - 34 (27 of the cones, 5 hold and 2 slew buffers)
   * - ``cells_removed``
     - at most 10
     - 5, and 6 once the tie cell below is removed
   * - ``cells_resized``
     - at most 8
     - 4
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 95
     - 76

Sign-off
--------

The first whole run of ``signoff/vfpu_slot_eco.toml`` (trial layout, the
patch holding the RTL only) failed the bench, and with it gate simulation,
coverage and mutants: ``protocol`` and ``flags`` still expected ID version 1,
and the run ``status`` did not exist yet. It also failed ``design``, since
the command allows twelve bench runs and the ECO's design file listed
thirteen. Every layout, timing and decks check passed. The patch then took
the bench's STATUS and ID cases, which ``protocol`` runs as well, and the
reference model and cases of ID version 2.

The run with ``--record`` at commit faa34b1, on the same layout:

.. code-block:: text

    PASS  frozen       7 of 7 items passed          note: placement: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed          (against the patched synthesis)
    PASS  rtl          6 of 6 items passed          (against the patched RTL)
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed          survivor 7 (all): vfpu_lzc.sv:29, as in release 1.0
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS vfpu_slot_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 slot
     - ECO'd slot
   * - Setup slack, SS (``rst_n`` to ``issue_stall``)
     - +22.4 ps
     - +22.4 ps
   * - Hold slack, FF
     - +12.7 ps
     - +6.8 ps (the new path into ``s_axi_rdata[9]``)
   * - Static drop
     - 1.4719%
     - 1.4719%
   * - Power on the workload
     - 204.722 mW
     - 204.722 mW
   * - Synthesized cells (the command's count of all levels)
     - 6,114 (220,438)
     - 6,111 (220,435)
   * - Placed standard cells at the top
     - 14,181
     - 14,210 (14,209 after the tie cell fix)
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - DRC, LVS
     - clean
     - clean

``make eco-checks`` passed on the ECO'd slot: flat timing +22.6 ps setup at
SS and +8.9 ps hold at FF (+8.4 ps after the tie cell fix), insertion 445.1 ps and skew 43.6 ps at SS, cells
(SLVT 1.5%, none withdrawn), scan shift through all 26 chains with the same
count, lengths and inversions as release 1.0, the four-state reset and the
views.

A tie cell left in place
------------------------

The first clean build of release 1.1 (commit 6802030) passed ``make
signoff`` whole, but its flat check of the ECO'd slot counted one driver
without parasitics where release 1.0 had none:

.. code-block:: text

    Found 1 unannotated drivers.
     u_csr.s_axi_rdata\[9\]$_DFF_P__6377/L

That is release 1.0's tie cell for the constant 0 of ``s_axi_rdata[9]``
(version bit 1 of ``ID``). The ECO moved the register to its new cone and
left the tie cell driving a net with no load, because the dead-gate sweep
took only masters of type ``CORE`` and a tie cell is ``CORE_TIELOW``. The
sweep now takes tie cells too (commit b017d0d), the cell is removed, and the
frozen table lists it with the other five. The stage then gives:

.. code-block:: text

    5_route: 27 cells added, 6 removed, 28 nets unrouted
    6_final fast: worst setup 223.08 ps, worst hold 8.40 ps

and the sign-off command's frozen figures are 34 cells added, 6 removed, 4
resized, none moved and 76 nets rerouted, with hold +6.6 ps at FF. The
release runs of commit b017d0d (runs/ record release-1.1) give these
figures; the ``--record`` run above is of the layout before the fix.

Not checked
-----------

The test coverage of the new gates under scan capture is not measured,
since the project runs no pattern generation, and the ``busy`` paths run
between the two clocks' chains. The ECO's hold margin on the new path at FF
(+6.6 ps after the fix) is about half the release's.
