Release 1.1: SRAM clock gates and hold cells at their cause
===========================================================

Release 1.0 (commit f6491c4, sign-off run s8) met every target, but its
power and its hold cells were out of proportion to the function. This record
gives where the cells and the power went in 1.0, before any change, and then
what release 1.1 changed and what it gained. No target was eased.

Release 1.0, before any change
------------------------------

The tables come from ``make cell-report`` and ``make power-split`` on the
routed layout and the sign-off run s8 of release 1.0. Hold ends were timed
at FF in each mode on that layout's extracted parasitics.

Placed cells by origin (fillers, taps and edge cells apart):

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - area (um2)
   * - synthesis: logic, registers, ties
     - 47,524
     - 8,047.0
   * - SRAM macros
     - 8
     - 10,988.5
   * - scan-enable tree
     - 818
     - 113.3
   * - lockup latches
     - 11
     - 2.4
   * - clock tree: buffers 519, clock gates 117, SRAM taps 8, ``ring_clk`` delay 4
     - 648
     - 138.0
   * - setup repair: buffers 2,576, remapped logic 724
     - 3,300
     - 245.2
   * - slew and load repair, tie copies
     - 97
     - 7.2
   * - hold repair
     - 7,911
     - 639.4
   * - port buffers, scan ports included
     - 960
     - 70.9
   * - spare cells
     - 288
     - 34.3
   * - hold pads of the ECO
     - 3
     - 0.2

Hold cells by the ends they protect. A chain is a run of hold cells in
series, and it is classed by the pins at its end:

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - cells
     - length 1 / 2 / 3 / 4 / 5+
     - area (um2)
     - main units
   * - scan-in hop within a chain
     - 3,492
     - 4,073
     - 2,987 / 432 / 70 / 3 / 0
     - 324.9
     - candidates, equalizer, configuration sync
   * - functional register, one clock
     - 990
     - 1,121
     - 859 / 131 / 0 / 0 / 0
     - 88.5
     - crossbar, candidates, equalizer
   * - register fed from the other clock
     - 699
     - 982
     - 434 / 247 / 18 / 0 / 0
     - 79.7
     - configuration sync
   * - input port
     - 237
     - 703
     - 80 / 12 / 13 / 100 / 32
     - 62.3
     - ingest
   * - SRAM input pin
     - 102
     - 103
     - 101 / 1 / 0 / 0 / 0
     - 7.6
     - LLR bank 2
   * - scan hop and functional register on one net
     - 566
     - 932
     - 230 / 306 / 30 / 0 / 0
     - 76.7
     - crossbar, equalizer, candidates

What asks for them, at FF (mean over each class's ends, at the end's worse
mode). "Need" is the least delay a path must have for zero hold slack:

.. list-table::
   :header-rows: 1

   * - class
     - capture minus launch clock (ps)
     - uncertainty less CRPR (ps)
     - pin hold (ps)
     - clock to output (ps)
     - need (ps)
   * - scan-in hop
     - 25.6
     - -7.3
     - 6.9
     - 33.4
     - -8.2
   * - one clock
     - 29.6
     - -4.7
     - 6.8
     - 33.9
     - -2.2
   * - input port
     - 26.6
     - 4.6
     - 6.7
     - port
     - +27.8
   * - SRAM input pin
     - -12.0
     - -0.4
     - 50.0
     - 35.3
     - +2.3

- Scan hops and one-clock ends would mostly meet hold with a bare wire. A
  hop between flops on different leaves of the tree pays about 10 ps of
  skew and derate after the reconvergence credit, and the repair's 15 ps
  margin (kept so that the block holds 10 ps at sign-off) then asks for a
  cell. The stitching by location made nearly every hop cross leaves.
- Every hold cell was a BUFx2 or BUFx4, because the kit's delay cells were
  barred with the other fractional cells. A need of 20 ps took a chain of
  two or three buffers.
- The 699 ends in the configuration sync take the snapshot and status from
  the other clock. They were timed for hold only in shift mode, where one
  tester source drives both clocks.
- Input ports have a real need: the ports' least input delay is 0 from the
  mean register arrival, and the ingest registers sit about 27 ps later in
  the tree.
- The SRAM pins' own 50 ps hold (typical-only views) asks for the rest.

Power on the sustained workload at TT, 42.58 mW in all:

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - SRAM clock pins (8 x 2.859)
     - 22.87
   * - SRAM data pins, switching into the macros, SRAM leakage
     - 1.23
   * - SRAM powers of the requirements, added for IR
     - 9.60
   * - clock tree (buffers, gates, taps)
     - 1.86
   * - registers
     - 3.51
   * - logic
     - 3.43
   * - leakage of the standard cells
     - 0.08

Each macro's Liberty charges 1.345 pJ on every clock edge, whatever
``ce_in`` is, so each macro drew 2.86 mW on its clock pin while its access
duty (cycles with ``ce`` high over the workload) was 40.2% for the estimate
memory and 13.7% for each RE-buffer and LLR bank. Data-pin energy was under
0.01 mW a macro, so holding ``wdata`` and ``addr`` still between accesses
would gain nothing.
