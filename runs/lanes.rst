Equalizer lanes
===============

The plan sets ``EQ_LANES`` to 2 and lets the first synthesis move it within
1 to 4 to come nearest the planned 52,000 cells. Lanes pair up the two
antennas of an RE, so the RTL takes 1, 2 or 4.

We synthesized the full block at 941 ps on the slow corner with both lane
counts and took each through floorplan, scan insertion and detailed
placement. The equalizer alone was also synthesized at 1, 2 and 4 lanes.

.. list-table::
   :header-rows: 1

   * - lanes
     - equalizer cells alone
     - block cells (synthesis)
     - flops
     - equalize_cycles
     - lane-cycles (limit 3,600)
     - placed WNS (ps)
   * - 1
     - 6,477
     - not synthesized whole
     -
     - 3,466
     - 3,466
     -
   * - 2
     - 10,362
     - 36,049
     - 9,141
     - 1,737
     - 3,474
     - +39.9
   * - 4
     - 19,206
     - 44,856
     - 10,172
     - 873
     - 3,492
     - +42.4

Four lanes come nearest the plan, 14% under it, and still hold the
lane-cycle bound with 3% to spare. A block of three lanes would have come
closer in cells, but it would equalize one and a half REs a cycle, splitting
an RE's two antennas across cycles, and we did not build it. We set
``EQ_LANES`` to 4. The remaining gap to 52,000 is in the estimate of the
plan, not a missing function: every unit of the plan is present.

The equalize cycles come from the bench's workload run (EQ_CYCLES over the
ring) at 2 and 4 lanes, and from the equalizer's own unit bench at 1 lane.
The placed slacks are before the clock tree, with ideal clocks.
