Design review
=============

The architecture plan was reviewed against the statement of work before any
design work. Each finding below was shown with a failing case. The table keeps
the case, its severity, the fix now in the specification, and the test or run
that covers it. The last column says "open" where that test or run has not
passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ar = br = ai = bi = 1.0, cr = 2^-100: the real part is exactly 2^-100,
       but a window anchored at the products rounds it to 0. With all four at
       2^-63 and cr = 1.0 the products fall below the window with opposite
       signs and the exact 1.0 is flagged inexact; with ar = 2^-63(1 + 2^-23)
       the sum is 1 + 2^-149 and RUP must give 0x3F800001.
     - high
     - Three exactness rules of the three-term sum, derived with the window
       width in the plan's "Arithmetic" section.
     - Testbench run ``r1_exact``: every R1 case and its variants in every
       rounding mode, FP32 and FP16 (a = b = 256(1 + i), c = 2^-24), against
       the exact reference model. Passes (sign-off bench check at commit
       cba8fbc).
   * - R2
     - Twelve registers between the issue pins and the result pins.
     - high
     - The top's micro-op register drives the macro read addresses directly.
     - The testbench's latency assertion, in every run: each beat exactly at
       t + 11 + k. Passes in all twelve runs at cba8fbc.
   * - R3
     - r1*r2+r3 then r4*r5+r6 back to back computed r4*r2+r6, because a and c
       were not held beside b.
     - high
     - A lane register for a and c at edge 3, beside the crossbar register.
     - Testbench run ``backtoback``: distinct registers on every operand.
       Passes at cba8fbc.
   * - R4
     - Lane ports on the south edge put about 630 nets into one channel with
       560 usable tracks.
     - high
     - Lane ports on the west edge; each east lane has a channel of its own.
     - Global route of the top with zero overflow and its congestion map
       (doc/images/slot_congestion.png, runs/ record route-02-top).
   * - R5
     - Counting from the first instruction to the last result gives
       N/(N + 11), below 1 for every N.
     - medium
     - The latency is subtracted, so a stream without bubbles gives exactly
       1 and 2.
     - Testbench run ``workload`` and the goals
       ``bench_fp32_fma_per_lane_cycle`` and
       ``bench_fp16_fma_per_lane_cycle``. 1.0 and 2.0 at cba8fbc.
   * - R6
     - Lane area sized at 0.5 um2 a cell put the first outline near 19%
       utilization.
     - high
     - Lane outline derived from the synthesized area at 52% utilization.
     - The floorplan check at placement (passes, 52.9% on the first placed
       lane), and the outline stated at RTL freeze in the README. The lane
       is now 146.718 x 72.630 um from the synthesized area at 52%, with
       52.0% at the floorplan and 54.9% routed in ``make checks``.
   * - R7
     - A 60/40 split of the lane-boundary budget gave -80 ps flat with 100 ps
       of clock offset and 20 ps of OCV, while each level passed alone.
     - medium
     - Lane 40%, top 50%, and 125 ps kept between them.
     - Flat timing of the whole slot with each level's parasitics. Met on
       the first routed databases (func SS +21.6 ps setup, FF +12.3 ps hold,
       runs/ record checks-01-first) and at 225b2ce (+24.4 ps and +8.9 ps).
   * - R8
     - An ideal RVT tree gives 415 ps to the farthest lane pin plus 190 ps in
       the lane, 604 ps against 595 ps.
     - medium
     - LVT clock buffers and gates; 300 ps to the lane pin and 180 ps inside.
     - The insertion and skew script on the routed flat design: 438.7 ps
       and 36.9 ps at SS, with 253 to 264 ps to the lane pins and 175.1 ps
       inside each lane, after the lane's large gated groups were split
       (runs/ records checks-01-first, clock-02-lane-gates and
       signoff-07-rebuild).
   * - R9
     - With a registered reset, an instruction captured at the first reset
       edge is accepted and lost, and a load in the first cycle after release
       is dropped.
     - high
     - Port valid flops take ``rst_n`` from its pin, later stages a copy
       delayed by their depth.
     - Testbench runs ``core_reset`` and ``protocol``: resets in mid-traffic
       and a transfer in the first cycle after each reset. Pass at
       cba8fbc.
   * - R10
     - During a core reset alone AXI accesses to the flags were accepted;
       during an AXI reset alone issue sampled registers at reset values.
     - high
     - AXI ready outputs low while the core is in reset; ``issue_stall`` high
       while the register domain is in reset.
     - Testbench runs ``axi_reset`` and ``protocol``: AXI traffic during a
       core reset, issue traffic during an AXI reset. Pass at cba8fbc.
   * - R11
     - The plan's "twice" was read as the synthesis ceiling.
     - none
     - Wording made plain: the locked ``cells`` is twice each estimate, and
       sign-off allows synthesis up to 1.5 times that.
     - No test needed. The synthesized cell counts are recorded in runs/.
   * - R12
     - A matrix loaded one row per write has row 0 of its transpose in one
       lane, whose b copy has one read port. Rotation with skewed addresses
       then gives each lane an element of a different transposed row, a
       diagonal, and nothing realigns it.
     - high
     - The interface specification states the layout: row *q* is loaded
       rotated by *q* lanes. The rotation advances with the step, ``net`` 2
       reads rows and ``net`` 3 reads columns, one whole row of the matrix
       or of its transpose per cycle.
     - The model's self-test (every column of a skewed matrix, the wrap after
       LANES steps, the specification's example) and testbench run
       ``network`` (column and row reads by ``FMA`` and ``XFORM``). Pass at
       2b2f51b.
   * - R13
     - With the core held in reset alone, ``issue_stall`` rose one edge
       after ``rst_n`` fell, so at the first reset edge the core saw valid
       without stall and counted an instruction that the slot dropped. The
       first edge of a register reset did the same.
     - high
     - ``issue_stall`` is the OR of its register, the ``rst_n`` pin and the
       register domain's reset flag. The pin-to-pin path is bounded from
       port to port with the budgets of both ports (runs/ records
       issue-stall-01-constraints and issue-stall-02-exception-check).
     - Testbench run ``protocol``: a bench-wide assertion that no handshake
       happens with ``rst_n`` low, and instructions held on the port across
       each reset, accepted exactly once at the edge the specification
       gives. Pass at 2b2f51b.
   * - R14
     - An AXI ready output raised at the last ``axi_clk`` edge before a core
       reset still completes its access at the reset's first edge.
     - low
     - None in the logic: the port budgets leave no time for a path from the
       ``rst_n`` pin to the ready outputs. The interface specification
       states the outcome (the write or read completes, a clear of
       ``FLAGS`` has no effect).
     - Testbench run ``protocol``: a write of ``CTRL``, a read of ``FLAGS``
       and a clear of ``FLAGS`` accepted at the reset's first edge, each with
       its stated outcome, and a later access held off until after release.
       Pass at 69ed280.

Four further cases were checked against the design without a change:

- Two small terms that each straddle the window's end, with a halfway
  anchor. Rule 1 of the arithmetic plan moves both terms up whole when
  neither is near, so their exact remainder decides the rounding. Run
  ``r1_exact`` holds the case and its family in every mode.
- An AXI write or a register reset during a transform. ``CTRL`` and
  ``LANE_MASK`` are sampled once, at acceptance. Run ``protocol`` writes
  both, and resets the register domain, in the middle of a 16-step
  ``XFORM``.
- A ``FLAGS`` clear lasting two core cycles. The clear is a toggle that the
  core side turns into a pulse of one ``clk`` cycle, and a set in that cycle
  wins. Run ``protocol`` times a flagged beat at w, w + 1 and w + 2 against
  the clear.
- The top's drop analysis with too little lane current. Sign-off loads each
  lane with its own run's whole power (33.2 mW, 22.3 mW of it in the three
  macros), as the power plan states.

Release 1.1: STATUS and its ECO
-------------------------------

The interface specification and the ECO plan (doc/plan_eco.rst) of release
1.1 were reviewed by a reviewer who had no part in them and was given those
two documents alone. The review began after a first trial of the ECO's
layout stage and before the layout run of the release (runs/ record
eco-01-status), and the plan's goals were recounted from its findings. The reviewer worked concrete
cases with edge numbers through resets, requests that meet, the ``clk`` to
``axi_clk`` path of ``busy``, scan and the top's drop margin. The table keeps
each finding, its severity as the review gave it, the fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Version bit 1 (``s_axi_rdata[9]``) loads a constant in release 1.0
       and bit 0 does in 1.1, and bit 8 of 1.0 has the same next state as
       several bits of 0x5646. Synthesis that drops constant registers or
       merges equal ones would leave the ECO without its flip-flops.
     - high
     - None in the design: synthesis keeps every register under its own
       name and polarity (the synthesis script's register policy). The plan
       says so, and the patch step stops on a register that only one
       netlist has.
     - ``make eco-patch``: 5,734 endpoints in both netlists, 3 changed
       (``s_axi_rdata[0]``, ``[8]``, ``[9]``). Sign-off equivalence and
       rtl checks of ``vfpu_slot_eco`` pass (runs/ record eco-01-status).
   * - E2
     - The goal on rerouted nets counted 6 register outputs where the logic
       has 10, left out the other leaves of ``s_axi_rdata[0]`` and the
       inputs of resized cells (about 84 against 80), and the goal on added
       cells had no margin.
     - medium
     - Goals recounted by path and net in the plan: at most 45 cells added
       and 95 nets rerouted.
     - Sign-off goals check of ``vfpu_slot_eco`` (34 added, 76 rerouted).
   * - E3
     - Resizing under locked placement, fill after the ECO and the clock
       nets were not worked out for the frozen comparison.
     - medium
     - Repair sizes cells in place, fill is not a start cell of the
       comparison, and the clock tree is among the kept items. The repair
       keeps the release's margins, because a 15 ps hold margin tried for
       the new paths raised every release path under it (466 buffers).
     - Sign-off frozen check (placement, clock tree, pins, outline) and
       placement check of ``vfpu_slot_eco``; 4 cells resized in place.
   * - E4
     - The dead-gate sweep could remove spare or tie cells, or a scan
       multiplexer in front of a read data register.
     - medium
     - The sweep starts only from nets whose loads the ECO changed, never
       removes registers, clock gates, taps or lanes, and lists what it
       removes. Every flip-flop is a scan flop with its multiplexer inside.
     - ``reports/5_route.eco.rpt`` (6 cells removed, all of the old cones, the tie cell of the old constant among them);
       ``make eco-checks``: scan shift through all 26 chains, and the chain
       table equal to release 1.0's.
   * - E5
     - Leaves joined by name could take an inverted, buffered or merged
       register, or the wrong branch of a port buffer.
     - medium
     - A leaf is the named pin of the register of that name, so its
       polarity is the one that the patched cone expects. A port is taken
       at its port buffer's output, where the released logic reads it.
     - Sign-off equivalence of the ECO'd slot against the patched
       synthesis, and its rtl check against the patched RTL.
   * - E6
     - Random simulation can miss a changed endpoint (estimated 2% to 14%
       for one of them), and the miss would show only at sign-off.
     - medium
     - For this patch each changed bit differs at one read address, a
       chance of 1 in 256 a word, so 4,096 words miss it with a chance of
       about 1e-7. The report lists the changed endpoints. A miss in
       general fails sign-off equivalence, as the plan says.
     - ``make eco-patch`` report: exactly the three expected endpoints.
   * - E7
     - ``STATUS`` had reset value 0, but neither reset clears ``busy``: an
       ``XFORM`` of 16 steps accepted at a register reset's first edge is
       still counted by the first read after it.
     - medium
     - The register table now refers to the Status section, which gives
       the case.
     - Testbench run ``protocol`` (its STATUS cases): register resets with
       work in flight and the first read after each.
   * - E8
     - A core reset of one edge between two ``axi_clk`` edges is never seen
       by the register domain, against three statements that the ready
       outputs are held low.
     - medium
     - The specification says that the register domain sees ``rst_n`` only
       at ``axi_clk`` edges.
     - Testbench run ``protocol``: one-edge core resets at both parities.
   * - E9
     - The reset's first ``axi_clk`` edge is R0 or R0 + 1 by parity, and in
       the second case a ``FLAGS`` read there already returns 0.
     - medium
     - Both cases are stated in the AXI4-Lite section.
     - Testbench run ``protocol``: accesses at the reset's first
       ``axi_clk`` edge for R0 of both parities.
   * - E10
     - The first read after a core reset shows earlier work only for resets
       of up to 6 or 7 edges by parity, not 10 as the text suggested.
     - low
     - The Status section gives the rule (a read at R0 + 9 or earlier) and
       the lengths with their parity.
     - Testbench run ``protocol``: core resets of 2, 6, 7, 8 and 10 edges
       at both parities, with the first read after each.
   * - E11
     - The plan did not say whether a no-operation instruction sets
       ``held_valid``.
     - medium
     - The plan states it: only ``FMA`` and ``XFORM`` set it.
     - Testbench run ``protocol``: no-operation instructions alone and
       behind an ``FMA``, at both parities.
   * - E12
     - If ``uop_any`` depended on the lane mask, ``busy`` would miss
       micro-ops with every lane masked.
     - medium
     - The plan states that it does not, and names what it is.
     - Testbench run ``protocol``: ``FMA`` and ``XFORM`` with
       ``LANE_MASK`` = 0 and with one lane.
   * - E13
     - The listed cases read only at the edges where ``busy`` changes, so
       dropping one valid bit from the OR would go unseen. Reads beside
       writes of ``CTRL``, ``LANE_MASK`` and ``FLAGS`` and the decode of
       nearby addresses were not tested.
     - medium
     - More cases in the bench.
     - Testbench run ``protocol``: one ``FMA`` read at every offset from -2
       to 13 of its acceptance, reads beside those writes, and reads of
       0x01, 0x02, 0x0D, 0x0F, 0x11, 0x13, 0x14, 0x18, 0x90 and 0xFC.
       Sign-off mutants of ``vfpu_slot_eco``.
   * - E14
     - The timing of the ``busy`` path across the die was assumed, not
       shown.
     - medium
     - Measured on the ECO'd slot: launch at the ``clk`` edge before the
       ``axi_clk`` edge (1.25 ns), slack +617 ps at SS, hold +21.1 ps at FF
       into ``s_axi_rdata[0]``. The constraints relate the two clocks, with
       no clock group or false path between them.
     - Sign-off slack check of ``vfpu_slot_eco``; the path reports in runs/
       record eco-01-status.
   * - E15
     - Capture across the two clocks' chains is not observed by a one-clock
       capture, no pattern generation measures the new gates, and a
       sentence on shift mode was wrong.
     - medium
     - The plan now says so and the sentence is gone. Test coverage of
       the new gates stays unmeasured, because the project runs no pattern
       generation.
     - Open: no ATPG. Chain table and shift through every chain in
       ``make eco-checks``.
   * - E16
     - The drop argument ("the new cells switch only when busy or the
       address changes") was wrong, and 0.03 points of margin needed a
       measurement and a rule.
     - medium
     - The plan gives the measurement, its settings and the action if the
       limit is passed.
     - Sign-off ir check of ``vfpu_slot_eco``: 1.472%, the same as release
       1.0 to four digits.
   * - E17
     - It was unclear whether the ECO starts from the released database or
       from a rebuild, and a rebuild that differs would break the frozen
       comparison.
     - medium
     - The ECO starts from the rebuilt database only when its final
       database and DEF equal the release run's byte for byte
       (``eco/release-1.0.sha256``); else ``make eco-base`` stops it.
     - ``make eco-base``, shown failing on an altered DEF.
   * - E18
     - Wording of the Status table and the hold buffer count.
     - low
     - Reworded.
     -

Eight-lane derivative: the plan
-------------------------------

The plan of the eight-lane derivative (``vfpu_lane8``, ``vfpu_slot8``) was
reviewed by a reviewer who had no part in it and was given the statement of
work, the interface specification and the plan alone. The review came after
the plan and before the derivative's layout runs. Every figure in it is
arithmetic on the plan's own numbers, with no tool run on the project. The
table keeps each finding, its severity as the review gave it, the fix or the
reason for none, and the test or run that covers it. The measured figures
come from the first full pass of both levels (runs/ record
slot8-01-first-pass).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan took all of ``vfpu_lane8``'s function checks out of CI, lock
       and design included, and ran no early check of ``vfpu_slot8``, no
       equivalence check of the placed eight-lane lane and no floorplan
       check on it. A landing that relaxed ``vfpu_lane8``'s limits file, or
       that left a supply unconnected in the eight-lane top, would have
       passed CI.
     - high
     - CI keeps lock, design and bench of ``vfpu_lane8`` and of the released
       slots, and runs lock, design, bench, mutants and coverage on
       ``vfpu_lane`` and ``vfpu_slot8``. It also runs ``make slot8-early``,
       which places the eight-lane lane with its floorplan and scan-target
       check (``flow/check_floorplan.py``), proves the placed lane netlist
       equal to the RTL, and runs the early sign-off of the lane and then of
       the top, on its synthesized netlist with the routed lane's views. The
       derivative's source step stops if the patches change ``rtl/lane`` or
       ``rtl/common``.
     - ``make ci``, whose time the README gives (runs/ record
       slot8-01-first-pass). The source step's guard was shown failing on a
       copy with one line added to ``vfpu_lzc.sv``.
   * - D2
     - The plan said that no layout of the derivative had been run, yet
       quoted a "first eight-lane trial placement" in which ``b_out`` to the
       crossbar failed by 119 ps. The swing to the estimated +130 ps (249 ps)
       was put down to port buffers without a figure, on wires the reviewer
       put at about 490 um to the crossbar register and 225 um from it.
     - medium
     - That trial belongs to release 1.0's development, when ``LANES`` was
       still 8 (runs/ record place-01-lane-and-top). The plan now says so.
     - Sign-off slack check of ``vfpu_slot8``, which passed: setup +28.0 ps
       at SS, worst on the ``rst_n`` to ``issue_stall`` feedthrough, and
       hold +7.9 ps at FF, from ``load_data[389]`` to its port register.
       Flat timing in ``make slot8-checks`` across the hierarchy, all eight
       lanes: worst functional setup +27.6 ps at SS and hold +0.2 ps at FF,
       the latter on a result register of lane 5 to ``result_data[328]``
       (runs/ record slot8-01-first-pass). The clean rebuild of runs/ record
       slot8-02-clean-rebuild passed again: +27.2 ps and +10.8 ps at the
       top, +26.7 ps and +2.3 ps flat, the latter from the strip's
       ``result_valid`` register to its port. After the slot's ECO stage
       for the result port (runs/ record slot8-03-result-hold-eco) the
       flat hold is +13.7 ps, inside a lane, and the top's +27.3 ps and
       +10.8 ps.
   * - D3
     - The plan added 68 um to both functional ``scan_in`` paths. The
       passages below lanes 1 and 3 lie 51.5 and 62.5 um higher than in the
       release and the lane is 26.9 um wider, so the paths gain about 78 and
       89 um, which at 0.8 ps/um leave +79 ps (lane 1) and +32 ps (lane 3)
       against the plan's +50 to +90 ps. The rate comes from the west
       column, and in the release lane 1 had 38.5 ps more slack than lane 3
       although it lies about 85 um farther from the ports.
     - medium
     - The plan takes the 78 and 89 um and those slack estimates, and says
       where the rate comes from and why it may not hold.
     - As for D2.
   * - D4
     - A busy passage takes 316 signals on 63% of its 500 usable tracks only
       with M2's 266 tracks, for runs of 174 to 186 um. Without M2 it has
       300 tracks after the reserve. The three corners where the row legs
       leave the column channel also hold the clock trunk, a branch buffer
       and its via stack, and the track table deducted nothing for the clock
       legs.
     - medium
     - None. M2 is a signal layer at the top. Global route of ``vfpu_slot8``
       had no overflow on any layer, and detailed routing left 0 violations
       after the top's M6 change of D6.
     - The routed ``vfpu_slot8`` and its congestion map
       (doc/images/slot8_congestion.png), which shows the row passages west
       of the column channel and the middle of the strip hottest.
   * - D5
     - The clock estimate of 285 ps left 15 ps against the 300 ps share, and
       its parts add to 259.6 + 15 + 12 = 286.6 ps. Its "bound" of 302.5 ps
       scaled the delay linearly with length, although a segment's Elmore
       delay grows with the square of its length, and the driver at the
       trunk's end loads 294 um of row legs against 169 um.
     - medium
     - The plan gives 286.6 ps and calls the linear figure a cross-check.
       The 300 ps and 180 ps shares are limits of the project's clock check
       (``checks/checks.mk``), not of the sign-off configuration.
     - ``make slot8-checks`` at SS: 279.3 to 291.0 ps from the ``clk`` pin to
       the lane pins (share 300 ps), 177.7 to 177.9 ps inside a lane
       (180 ps), insertion 424.6 to 471.7 ps (595 ps) and skew 47.2 ps
       (100 ps); in runs/ record slot8-02-clean-rebuild 276.8 to 287.0 ps,
       177.7 to 177.9 ps, 422.1 to 477.6 ps and 55.5 ps.
   * - D6
     - The 1.0 um spacing of wide metal was given with no rule name and 0.1 um
       of margin, the lanes' M6 pins at 0.416 um with 0.096 um spacing were a
       width that the release's DRC never saw, and the via counts on the new
       widths could not be checked.
     - medium
     - None before layout. The first routed ``vfpu_slot8`` had one M6
       spacing fault, where a top M6 strap widened to 0.416 um stood
       0.063 um from the southwest lane's edge. The top's own M6 straps went
       back to 0.288 um (``slot8/pdn_top.tcl``), the lanes' M6 pins stayed
       0.416 um, and the route then left 0 violations.
     - Sign-off drc and grid checks of both levels. ``vfpu_lane8`` passed
       drc, grid and lvs, and ``vfpu_slot8`` drc and grid.
   * - D7
     - The drop model left out the strip's cells (4 mW), did not say whether
       the lane's 33.38 mW included the 3 mW a macro that sign-off adds, and
       only expected the lane's own 0.56%.
     - medium
     - The plan says that the lane's figure includes the macros. On the
       workload ``vfpu_lane8`` draws 33.30 mW, of which its three macros
       take 22.33 mW with sign-off's added 3 mW each. The strip's cells are
       in the sign-off analysis.
     - Sign-off ir checks. ``vfpu_lane8`` drops 0.65% (4.56 mV) against its
       1.0%. ``vfpu_slot8`` drops 1.09% (7.61 mV, VSS at lane 5)
       against the plan's 1.07% and the 1.5% share.
   * - D8
     - The lane is release 1.0's netlist, but the derivative's sources are
       ``rtl/`` with two patches applied, and nothing showed that neither
       patch touches the lane or adds logic that depends on ``LANES``. With
       the lane's function checks out of CI, such a change would show only
       in ``make slot8-signoff``.
     - medium
     - The source step's guard of D1.
     - The guard, shown failing as in D1. Sign-off equiv and levels checks
       of ``vfpu_slot8``, which read the lane as release 1.0's netlist.
   * - D9
     - The area east of ``u_ram_c`` grows from about 77 to 104.4 um wide and
       the south band shrinks from about 39 to 29.2 um, but only the
       boundary paths were estimated, not the paths from the macros' read
       ports to the far multiplier columns or the accumulator loop.
     - medium
     - None needed.
     - Whole sign-off of ``vfpu_lane8``: setup +37.2 ps at SS (release lane
       +35.7 ps) and hold +13.0 ps at FF (release +13.6 ps). SLVT is 10.9%
       of its cells against the 25% limit (release 5.3%).
   * - D10
     - The interface specification said that ``LANES`` is 6, so a bench
       written from it for ``vfpu_slot8`` had none of the derivative's widths
       (``load_mask`` 8, ``load_data`` and ``result_data`` 512,
       ``result_flags`` 64, ``scan_in`` and ``scan_out`` 34, ``LANE_MASK``
       [7:0] with reset 0xFF).
     - medium
     - The interface specification gives a table of the configurations with
       ``LANES``, ``ID`` and these widths. The reviewer's ``net`` 3 case at
       eight lanes was consistent.
     - The widths match the port lists of the synthesized six-lane and
       eight-lane tops.
   * - D11
     - It was unclear whether ``make signoff`` covers ``vfpu_lane8`` and
       ``vfpu_slot8``.
     - medium
     - ``make signoff`` runs the derivative's levels and its checks
       (``make slot8-signoff``) after releases 1.0 and 1.1. The plan says
       so.
     - ``make signoff``.
   * - D12
     - The depth-1 ``rst_n`` copy reaches eight lanes, about 280 um from the
       middle of the strip for lanes 1 and 7, and the ``rst_n`` to
       ``issue_stall`` feedthrough keeps 85 ps only while both pins stand
       together.
     - low
     - None needed. The floorplan script puts ``rst_n`` and
       ``issue_stall`` in the same pin group in the middle channel.
     - Flat timing of ``make slot8-checks``: the feedthrough has +27.6 ps
       at SS. The sign-off slack check of ``vfpu_slot8`` finds it the worst
       setup path, +28.0 ps at SS.
   * - D13
     - Chain 32 holds about 2,621 flops, 2.95 times a lane chain, and the
       plan gave no chain-length target.
     - low
     - The specification sets no chain length. The plan says so.
     - ``make slot8-checks``: scan shift passes on all 34 chains, chain 32
       with 2,621 flops.
   * - D14
     - With a 4.0 um offset, a 4.3 um pair and a 5.4 um pitch only 73 M9
       pairs fit in 399.36 um, against the plan's 74.
     - low
     - The routed DEF holds 73 VDD and 74 VSS straps on M9 (and 56 of each
       on M8). VSS comes first in a pair, so the 74th is a lone VSS strap
       centred at 398.2 um. The plan now gives that count.
     - Sign-off drc and grid checks of ``vfpu_slot8``.
   * - D15
     - Figures that did not match their own data: the gaps between pin
       groups, the clock wire to the inner rows' lane pins, the drop
       scale, the release passage's signal count and the clock estimate.
     - low
     - Corrected in the plan: 0.53 um (11 tracks) between groups, 571 um
       at the outer rows and about 497 um at the inner rows, the scale
       10.30 / 11.06 = 0.931 with the drop table read again at it (7.51 mV
       for the chosen grid), 316 signals in a release passage, and
       286.6 ps.
     -
   * - D16
     - The east lanes end 0.096 um from the die edge (225.6 + 173.664 =
       399.264 um against 399.36 um), and the plan said nothing of a ring,
       boundary cells or DRC there.
     - low
     - None. The floorplan rule puts the east lanes' edge on the die edge.
     - Sign-off drc check of ``vfpu_slot8``, passed. The command ran the
       deck on 248 of the die's 1,240 windows, as it samples a top.
   * - D17
     - ``make slot8-sim`` ran only ``core_reset`` and ``axi_reset``, while
       the interface ties most reset and ``STATUS`` cases to ``protocol``.
     - low
     - The plan now lists every run.
     - ``make slot8-sim``: every bench run at eight lanes and
       ``test=status``, all 13 passed, ``protocol`` reading ``LANE_MASK`` as
       0xFF after a register reset. The sign-off bench of ``vfpu_slot8``
       runs the 12 configured runs.

The review worked these cases without a fault: the lane and slot outlines
with their channels, margins and lane origins on the 0.192 um grid, the
macro places and channels, the lane's pin count and track spans, the track
totals of the passages and the column channel, the slot's port counts, the
H-tree's geometry, the drop arithmetic including its insensitivity to where
the lanes' middles fall on the straps, the boundary slack arithmetic, the
register map at eight lanes (``ID``, ``LANE_MASK``, ``FLAGS``, ``STATUS``),
``rst_n`` alone and ``axi_rst_n`` alone during an ``FMA`` stream and during
an ``XFORM``, the scan chain and pin counts, and the CI time arithmetic.

Eight-lane derivative: what landed
----------------------------------

After the derivative's first pass and the slot's ECO stage had landed, a
reading of the landed repository gave six findings for release 2.0. The
reader had the repository alone. The table keeps each finding with its
severity as given, the fix or the reason for none, and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - D18
     - The slot's ECO stage adds 1,154 BUFx2 on the result port because the
       routing stage times the result ports from another clock reference
       than the flat timing. The fix was taken to belong in the constraints
       that the router's repair reads: the flat timing's reference, one
       route with it, and the figures against the ECO stage's.
     - medium
     - Measured first: the router's sessions and sign-off average the top's
       own registers, the flat timing every flop, and the means differ by
       1 ps at FF. The gap is the reference pin. The router's is a strip
       register on the result registers' own tree, which earns 24.6 ps of
       reconvergence credit on the hold path, and the flat timing's is a
       lane flop with none. One route with the result budgets counted from
       a lane's clock pin gave the same flat hold (+13.7 ps, inside a lane)
       with 1,219 hold buffers on the result paths, 5.1 um2 more area and
       0.03 mW more power than the ECO stage, so the ECO stage stays. The
       plan (section Towards closure) says why the repair cannot see these
       paths.
     - runs/ record slot8-04-port-reference: scratch sessions of the three
       timers, the trial route, ``make slot8-checks`` on it (PASS) and the
       sign-off power group. The kept slot: ``make slot8-checks`` (flat
       hold +13.7 ps) and runs/ record slot8-05-outline-goals.
   * - D19
     - An integrator reads the slot's I/O budgets against some clock
       latency at its ``clk`` pin, and the hand-off did not state it.
     - medium
     - The hand-off of release 2.0 has a port budget report of the slot:
       for each corner the reference register of each clock with its
       arrival from the clock pin, and for each port group the delays as
       set, the window at the pins counted from the clock pin's edge, and
       the slack. doc/integration.rst gives the windows at SS and FF.
     - ``make handoff`` (release 2.0), vfpu_slot8.port_budgets.rpt.
   * - D20
     - A stock OpenSTA reading the hand-off's shift-mode constraints drops
       every register behind a clock gate, because ``scan_en`` held at 1 on
       the port turns off the gate's unconditional clock arc. Open since
       release 1.1.
     - medium
     - Release 2.0's shift-mode files hold ``scan_en`` on the scan enable
       pins of the flops and lanes instead of the port, leave the clock
       gates' test pins free and keep the port untimed by a false path
       (flow/handoff/shift_constraints.tcl). A plain OpenSTA session on the
       hand-off's files then counts the flops whose scan input has both
       checks, and the hand-off stops unless every flop is counted
       (flow/handoff/shift_coverage.tcl). On the flow's own shift files the
       count fails: 1 of 3,559 flops in the lane, 36 of 2,679 at the top.
     - ``make handoff`` (release 2.0): 3,559 of 3,559 flops of
       ``vfpu_lane8`` and 2,679 of 2,679 of ``vfpu_slot8`` timed, with all
       1,392 inputs of the lane views checked, at SS and at FF.
   * - D21
     - The east lanes stand 0.096 um from the die edge, and the notes did not
       say what the slot needs from its neighbour at that edge, or where its
       drop and DRC figures stop.
     - low
     - doc/integration.rst (section Boundary of the eight-lane slot) asks
       for a 1.0 um keep-out on every layer at the east edge, from the
       kit's 1.0 um spacing of wide M8 and M9 and the slot's own shapes,
       and states that the drop and DRC figures cover the slot's own
       outline only. The hand-off reports the nearest shape to each edge,
       by layer.
     - ``make handoff`` (release 2.0), vfpu_slot8.edges.rpt.
   * - D22
     - CI beside ``make signoff`` took up to 44.6 of the machine's 47 GB.
     - low
     - The release run of five levels runs ``make signoff`` alone with
       THREADS=8, then the five release runs one at a time, with
       ``make handoff`` of 2.0, 1.1 and 1.0 one after another beside them
       (the hand-off's largest session held 1.4 GB in the runs/ record
       handoff-01-release-2.0). CI runs on its own, after it. Memory is
       sampled every 30 s.
     - runs/ record release-2.0, with the peak.
   * - D23
     - The README opened with release 1.1 while release 2.0 was to be the
       latest.
     - low
     - The README opens with the design as released in 2.0, its routed
       picture and its targets against measured figures, and keeps
       releases 1.1 and 1.0 in sections of their own.
     - README.
