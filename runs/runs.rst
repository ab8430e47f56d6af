Runs
====

One row per layout run. Slacks are at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, in func mode. Before the clock tree the clocks
are ideal. Area is the placed standard-cell area plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - p1, two lanes
     - cadb057 with the assembly units then in the work tree
     - detailed placement
     - 36,049
     - +39.9
     - 0
     - +13.2
     - not routed
     - not routed
     - 16,545 (core 268.60 x 133.92 um)
     - *Equalizer lanes*
   * - p2, four lanes
     - 5e3cf1b
     - detailed placement
     - 44,856
     - +42.4
     - 0
     - +12.6
     - not routed
     - not routed
     - 18,993 (core 279.83 x 138.24 um, 49% utilization)
     - *Equalizer lanes*
   * - p3, four lanes
     - e26b1e6 (ring output registered)
     - detailed placement
     - 44,856
     - +33.9
     - 0
     - +17.4
     - not routed
     - not routed
     - as p2
     - none; the early sign-off check passes on its stitched layout
