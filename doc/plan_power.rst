The slot has one supply, VDD and VSS, with no power domains. Each lane has its
own grid ending in M6 supply pins, and the top's grid lands on those pins from
M7 and is fed from M8 and M9.

Lane grid
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - vertical
     - 0.12 um, 0.072 um apart
     - 5.4 um
     - straps, also across the macros
   * - M6
     - horizontal
     - 0.288 um, 0.096 um apart
     - 5.4 um
     - straps and the lane's supply pins

The macros bring their supply on M4 bars that run across them. The lane's M5
straps cross every macro at least once (8.36 um against a 5.4 um pitch) and
join those bars with vias. The strap geometry is written by
``flow/floorplan.py`` beside the floorplan, so ports and the clock pin are
placed between straps.

Slot grid
~~~~~~~~~

The strip and the channels have the lane's rails and M5 and M6 straps. Above
them the top adds three layers that also cross the lanes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a pair
     - Role
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - straps that land on the lanes' M6 pins
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - mesh and the slot's supply pins

The vias from M6 to M7 are placed at a cut pitch of 0.078 um and those from M8
to M9 at 0.114 um, because the default arrays break the kit's cut spacing on
those layers.

Static drop
~~~~~~~~~~~

The limit of 2.5% of the supply is split into 1.0% inside a lane and 1.5% in
the top, since the two drops add. At the typical corner (0.7 V) that is 7.0 mV
and 10.5 mV. Sign-off adds 3 mW to the Liberty power of each register-file
macro. The figures below are the estimate we sized the straps with, not a
result.

We take a lane at about 29 mW (20 mW of logic, a planning figure, and 9 mW in
its macros) spread over its core of 10,187 um2, which is 2.85 uW/um2 or
4.1 uA/um2 at 0.7 V, and the platform's wire resistance per micron of each
layer (about 70, 19 and 12 ohm/um for minimum-width M1/M2, M5 and M6, and
12.5 ohm/um on M7), scaled to the strap width. A segment fed at both ends
with a uniform load drops I R / 8.

.. list-table:: Lane drop estimate
   :header-rows: 1

   * - Segment
     - Current
     - Resistance
     - Drop
   * - M1 and M2 rail between M5 straps (5.4 um)
     - 6 uA
     - 125 ohm
     - 0.1 mV
   * - M5 strap between M6 straps (5.4 um)
     - 0.12 mA
     - 21 ohm
     - 0.3 mV
   * - M6 strap between M7 straps (10.8 um)
     - 0.24 mA
     - 14 ohm
     - 0.4 mV

That is about 0.8 mV, 0.12% of the supply, against the lane's 1.0%. The
macros draw about six times the logic's current density. With only the lane's
own M5 pitch over them, one strap pair crossed each 8.36 um macro and
sign-off read 1.70% at a macro, so the macro grid adds its own M5 straps at
1.08 um. Sign-off then reads 0.52% for the lane.

The whole slot draws about 0.2 W, or 0.29 A at 0.7 V. A first estimate that
spread this current evenly over the die gave about 2 mV at the top. That was
far too low: each lane takes its 47 mA through the M7 straps that cross it,
and sign-off's analysis draws it where the lane stands, not spread over the
die. With M7 at 10.8 um and M8 and M9 at 21.6 um, sign-off read 21 mV (3.0%)
at the lanes' centres once each lane drew the 33 mW of its own run. Halving
the three pitches halves the resistance from the M9 pins to each lane's M6
pins, and the drop of that grid, checked by sign-off's power and drop checks
with the lanes' power, is 1.44% on VDD and 1.46% on VSS, just within the
top's 1.5%. The margin is small. The M7 straps take 27% of that layer, which
the top's signals use little (2.3% of its tracks in the global route).

At the top the lanes are the only macros, and sign-off loads each lane
instance with the total power of the lane's own run on the sustained workload:
33.2 mW, of which 22.3 mW are its three register-file macros (7.4 mW each,
their Liberty power and the added 3 mW). The top's analysis therefore carries
all 18 macros and every lane cell, 199 mW in the six lanes, through the M7
straps into each lane's M6 pins. The two levels' drops add to about 2.0%
(0.52% in the lane and 1.46% at the top, each from its own sign-off run),
within the specification's 2.5%.
