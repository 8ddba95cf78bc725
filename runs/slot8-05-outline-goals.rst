slot8-05: both derivative levels signed off with their outlines as goals
========================================================================

The derivative's limits now hold the outlines at freeze as goals on
``die_area_um2``: at most 10,690.8 um2 for ``vfpu_lane8`` (173.664 x 61.560
um) and at most 122,377.0 um2 for ``vfpu_slot8`` (399.360 x 306.432 um),
copied in with commit 112288c. We ran the sign-off command (1.6d) whole on
both levels of that commit, the lane first, on the databases of the clean
rebuild of 9ec27bc (runs/ record slot8-03-result-hold-eco). No layout, RTL
or script changed between the two.

.. code-block:: text

    signoff run signoff/vfpu_lane8.toml                       13 min 58 s, 5.7 GB at most
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vfpu_lane8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vfpu_slot8.toml                       27 min 37 s, 13.6 GB at most
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vfpu_slot8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The reports give the outlines to more places than the verdict lines:

.. list-table::
   :header-rows: 1

   * - Level
     - ``die_area_um2``
     - Goal
     - Setup SS, hold FF
     - Drop, power
   * - ``vfpu_lane8``
     - 10,690.756
     - at most 10,690.8
     - +37.2 ps, +13.0 ps
     - 0.65%, 33.30 mW
   * - ``vfpu_slot8``
     - 122,376.684
     - at most 122,377.0
     - +27.3 ps, +10.8 ps
     - 1.09%, 273.33 mW

The lane's goals item was not applicable before, since its limits had no
goal; it now counts among the 29 passed. Every other figure is that of the
clean rebuild, and the slot's record item compared them with runs/
signoff.csv. Other jobs ran beside both runs (a route of the slot in another
build folder and the hand-off's timing sessions), so the wall times are
longer than the command alone would take. The times and memory are those of
``/usr/bin/time -v``.
