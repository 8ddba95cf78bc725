Placement with six lanes
========================

After ``LANES`` went to 6, both levels were placed again from the committed
synthesis (lane 36,031 cells, top 6,029), with three changes drawn from the
first run's failing paths and picture.

- Top logic was kept in the west strip: hard placement blockages over the
  channels and margins until the placement is legal, then made soft so that
  repair buffers can use the channels. Soft blockages from the start let 129
  flops into the channels, and a fence around the strip left no room for the
  port and repair buffers.
- Every port gets a buffer, so the lane's macro output no longer drives the
  long wire to the strip, and placement runs setup repair.
- The scan stitcher starts and ends each chain near its scan ports. The
  functional-mode ``scan_in`` path was long because a chain could start
  170 um from its port. The kit's scan flops check SI setup both with and
  without an SE condition, so holding ``scan_en`` at 0 leaves a check on
  SI; the path is met, not excepted.

.. list-table::
   :header-rows: 1

   * - Path or figure
     - place-01 (8 lanes)
     - place-02 (6 lanes)
   * - Lane worst slack / TNS
     - +33.1 ps / 0
     - +61.2 ps / 0
   * - Top worst slack / TNS
     - -125.8 ps / -890.6 ps
     - +49.1 ps / 0
   * - Lane ``b_out`` to crossbar register
     - -119 ps
     - +289.4 ps
   * - Functional ``scan_in`` to the far lane
     - -126 ps
     - +92.3 ps
   * - Top flops in the channels
     - 129
     - 0

Slack is at SS with ideal clocks, 40 ps uncertainty and the derates. The lane
is 146.8 x 72.6 um (52.0% at floorplan, 53.1% placed) and the die 345.4 x
265.9 um (1.299:1), with channels of 11.82 um between the columns and
11.85 um between the rows. The top holds 13,380 cells after placement, of
which 9,402 are port and repair buffers.

The lane through placement (``make ci-flow``, synthesis included) takes 66 s.
The placed lane netlist was proved equal to the RTL (scan_en held at 0, scan
outputs left out) in 21 s. Hold, the clock tree and routing congestion were
not looked at in this run.
