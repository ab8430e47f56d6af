Runs
====

One row per layout run. Slacks are at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, in func mode. Before the clock tree the clocks
are ideal. Area is the placed standard-cell area plus macros. From the clock
tree on, hold is given at SS and FF, and the routed figures are on extracted
parasitics.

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
   * - r1, first route
     - 03a43ca
     - routed, filled, GDS
     - not recorded
     - +25.2
     - 0
     - +17.7 at SS, +7.1 at FF
     - 0
     - 0
     - 19,637 (50.5% utilization)
     - *Clock tree and shift-mode hold*; sign-off misses hold in shift mode by 39 ps
   * - r2, ring_clk delayed, shift mode repaired
     - 5defa0b (snapshot reply bit, ring data register without reset)
     - routed, filled, GDS
     - 46,248
     - +33.7
     - 0
     - +19.8 at SS, +6.0 at FF (shift mode +15.2, +6.0)
     - 0
     - 0
     - 19,707 (50.6% utilization)
     - *Clock tree and shift-mode hold*
   * - s1, first full sign-off run on r2
     - 5defa0b
     - sign-off
     - 46,240
     - +41.7 (sign-off, extracted)
     - 0
     - +19.3 at SS, +5.9 at FF (shift +12.4, +5.9)
     - 0
     - 16 (M7.W.2)
     - 19,557 (cells 8,568 and macros 10,988; 50.6% utilization)
     - *First full sign-off run*
   * - r3, reset bypass as AND-OR, fixed scan names
     - 71582fe
     - routed, filled, GDS; sign-off structure and crossings pass
     - 45,440 (first given as 46,240, the count of s1's RTL)
     - +36.2 (flow, extracted)
     - 0
     - +12.6 at SS, +4.9 at FF (shift +4.0, +2.6)
     - 0
     - router 0; the deck not run
     - 19,686 (50.7% utilization)
     - *First full sign-off run*, causes and fixes
   * - g1, M7 straps join M6 to M8
     - 71582fe (frozen)
     - routed, filled, GDS; sign-off DRC passes
     - 45,440
     - +30.5 (flow, extracted)
     - 0
     - +11.1 at SS, +5.3 at FF (shift +9.9, +5.3)
     - 0
     - router 0; deck 0 judged markers
     - 19,727 (50.8% utilization)
     - *Whole sign-off run on the routed layout g1*
   * - s2, whole sign-off run on g1
     - 71582fe (frozen)
     - sign-off, SIGNOFF OPEN (mutants listed)
     - 45,440
     - +35.4 (sign-off, extracted)
     - 0
     - +10.0 at SS, +5.4 at FF (shift the same)
     - 0
     - 0
     - 19,577 (cells 8,588 and macros 10,988; 50.8% utilization)
     - *Whole sign-off run on the routed layout g1*
   * - s3, make signoff from a clean checkout
     - 71582fe (frozen), commit f51365d
     - GDS, views, sign-off OPEN (mutants listed), own checks pass
     - 45,440
     - +35.4 (sign-off, extracted)
     - 0
     - +10.0 at SS, +5.4 at FF
     - 0
     - 0
     - as s2 (layout identical to g1)
     - *Whole sign-off run on the routed layout g1*
   * - g3, review changes S3 and S4
     - b86e4b3
     - routed, filled, GDS
     - 48,329
     - +34.0 (flow, extracted)
     - 0
     - +14.1 at SS, +0.3 at FF
     - 0
     - router 0
     - 20,151 (51.9% utilization)
     - *Review changes, hold ECO and sign-off run s5*
   * - s4, make signoff on g3's commit
     - b86e4b3
     - sign-off, stopped after two misses
     - 48,329
     - not read
     - 0
     - -0.25 at FF (one scan input)
     - 0
     - 0
     - as g3
     - *Review changes, hold ECO and sign-off run s5*; bench runs over 12
   * - s5, with the hold ECO stage
     - ec82bd8
     - sign-off, all checks pass but a stale pending row
     - 48,321
     - +44.6 (sign-off, extracted)
     - 0
     - +15.4 at SS, +5.8 at FF
     - 0
     - 0
     - 20,152 (cells 9,013 and macros 10,988 in sign-off's count; 51.9%)
     - *Review changes, hold ECO and sign-off run s5*
   * - s6, make signoff from a clean checkout
     - b86e4b3, commit 88209f0
     - SIGNOFF PASS, own checks pass
     - 48,321
     - +44.6 (sign-off, extracted)
     - 0
     - +15.4 at SS, +5.8 at FF
     - 0
     - 0
     - as s5 (identical layout)
     - *Review changes, hold ECO and sign-off run s5*
   * - g4, spare cells and a 15 ps hold margin
     - b86e4b3, commit 3edda25
     - routed, hold ECO with pads, fill
     - 48,321
     - +29.7 (flow, extracted)
     - 0
     - +31.0 at SS, +12.2 at FF
     - 0
     - 0
     - 20,437 (52.6%)
     - *Hold margin, spare cells and sign-off runs s7 to s9*
   * - s7, whole sign-off of g4
     - b86e4b3, commit 3edda25
     - all checks pass but the record, which held s5's figures
     - 48,321
     - +35.6 (sign-off, extracted)
     - 0
     - +29.1 at SS, +11.4 at FF
     - 0
     - 0
     - 20,286 (cells 9,298 and macros 10,988 in sign-off's count; 52.6%)
     - *Hold margin, spare cells and sign-off runs s7 to s9*
   * - s8, make signoff RECORD=1 from a clean checkout (release 1.0)
     - b86e4b3, commit f6491c4
     - SIGNOFF PASS, own checks pass, hand-off folder
     - 48,321
     - +35.6 (sign-off, extracted)
     - 0
     - +29.1 at SS, +11.4 at FF
     - 0
     - 0
     - as s7 (identical layout)
     - *Hold margin, spare cells and sign-off runs s7 to s9*
   * - s9, signoff run --release on s8's build
     - b86e4b3, commit f6491c4
     - SIGNOFF PASS with the release bars, nothing pending
     - 48,321
     - +35.6 (sign-off, extracted)
     - 0
     - +29.1 at SS, +11.4 at FF
     - 0
     - 0
     - as s7 (identical layout)
     - *Hold margin, spare cells and sign-off runs s7 to s9*
   * - g5, SRAM clock gates, scan order by leaf, delay cells after the tree
     - 28424ea, commit eeae15f
     - routed, hold ECO, fill
     - 48,359
     - +29.8 (flow, extracted)
     - 0
     - +31.0 at SS, +12.4 at FF
     - 0
     - 0
     - 20,153 (51.9%)
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - g6, delay cells on the global routes too
     - 28424ea, commit f31e58d
     - routed, no ECO needed, fill
     - 48,359
     - +31.4 (flow, extracted)
     - 0
     - +30.5 at SS, +12.6 at FF
     - 0
     - 0
     - 20,131 (51.8%)
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - g7, late clock gates' buffers bypassed
     - 28424ea, commit a5b864f
     - routed, hold ECO, fill
     - 48,359
     - +20.7 (flow, extracted)
     - 0
     - +30.5 at SS, +13.8 at FF
     - 0
     - 0
     - 20,069 (51.7%)
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - s10, whole sign-off of g5
     - 28424ea, commit 7c82e87
     - every group passed but record (the four figures that changed)
     - 48,359
     - +34.9 (sign-off, extracted)
     - 0
     - +29.9 at SS, +11.4 at FF
     - 0
     - 0
     - 9,014 cell area
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - s11, make signoff RECORD=1 from a clean checkout (release 1.1)
     - 28424ea, commit a5b864f
     - SIGNOFF PASS, record written, every own check passed
     - 48,359
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - 20,069 (51.7%), cell area 8,930
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - s12, signoff run --release on s11's build
     - 28424ea, commit a5b864f
     - SIGNOFF PASS with the release bars (30 passed, record 25 of 25, faults 3 of 3), nothing pending
     - 48,359
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - as s11 (same layout)
     - *Release 1.1: SRAM clock gates and hold cells at their cause*
   * - e1, status counter ECO on g7's layout (release 1.1), spares and metal only
     - 94b2b1e (patched copy of 28424ea's RTL)
     - routed ECO, 6 spares, 14 nets rerouted on M2 to M4
     - 48,464 (patched synthesis)
     - +20.7 (flow, extracted)
     - 0
     - +30.5 at SS, +13.8 at FF
     - 0
     - 0
     - 20,069 (51.7%), no cell changed
     - *Release 1.2: status counters held at 255, a metal-only ECO*
   * - s13, whole sign-off of e1 (configuration pdcch-eco)
     - commit 09b835f
     - every group passed but record (no row yet for pdcch-eco)
     - 48,464
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - cell area 8,930, V4 to M9 unchanged
     - *Release 1.2: status counters held at 255, a metal-only ECO*
   * - s14, make signoff RECORD=1 from a clean checkout (stopped)
     - commit 94b2b1e
     - release 1.1 SIGNOFF PASS; the ECO's own checks rebuilt 1.1 from the patched RTL under the sign-off, and the run was stopped
     - 48,359 and 48,464
     - not used
     -
     -
     -
     -
     - not used
     - *Release 1.2: status counters held at 255, a metal-only ECO*
   * - s15, make signoff RECORD=1 from a clean checkout (release 1.2)
     - commit 03e598c
     - SIGNOFF PASS for 1.1 (29 passed) and for the ECO (30 passed), record of pdcch-eco written, every own check passed
     - 48,359 and 48,464
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - 20,069 (51.7%), cell area 8,930, V4 to M9 unchanged
     - *Release 1.2: status counters held at 255, a metal-only ECO*
   * - s16, signoff run --release of pdcch-eco on s15's build
     - commit 03e598c
     - SIGNOFF PASS with the release bars (31 passed, record 25 of 25, faults 1 of 1), nothing pending
     - 48,464
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - as s15 (same layout)
     - *Release 1.2: status counters held at 255, a metal-only ECO*
   * - f1, 1.2 GHz grade: synthesis at 833 ps with SLVT offered, release 1.2's floorplan, pins from the placer
     - commit 00a44bb's flow on the ECO's patched RTL (a08f7a0's tree), before the pin table
     - routed and filled; stopped before sign-off, 169 of 980 pin shapes differ from release 1.2's
     - 48,647 (10.1% SLVT)
     - +17.0 (flow, extracted)
     - 0
     - +24.6 at SS, +12.1 at FF
     - 0
     - 0
     - 20,188 (52.0%), SLVT 12.1% of 60,251 cells
     - *Release 2.0: the 1.2 GHz grade*
   * - f2, as f1 with release 1.2's pins, shape for shape
     - commit 00a44bb (ECO's patched RTL)
     - routed, filled, views
     - 48,647
     - +4.0 (flow, extracted)
     - 0
     - +31.6 at SS, +12.1 at FF
     - 0
     - 0
     - 20,073 (51.7%), SLVT 13.4% of 58,129 cells
     - *Release 2.0: the 1.2 GHz grade*
   * - s17, whole sign-off of f2 (configuration pdcch_1g2)
     - commit a08f7a0
     - SIGNOFF FAIL: gatesim (the bench's start-up race at 833 ps) and record (no row yet); 29 passed, hold 9.4 ps at FF
     - 48,639
     - +8.1 (sign-off, extracted)
     - 0
     - +31.0 at SS, +9.4 at FF
     - 0
     - 0
     - cell area 8,933.8, power 24.66 mW
     - *Release 2.0: the 1.2 GHz grade*
   * - f3, as f2 with the grade's hold ECO at 15 ps
     - commit da180f1 (ECO's patched RTL)
     - routed, filled, views; sign-off slack and electrical passed
     - 48,647
     - +8.1 (sign-off, extracted)
     - 0
     - +31.0 at SS, +12.7 at FF
     - 0
     - 0
     - 20,080 (51.7%), SLVT 13.3% of 58,228 cells
     - *Release 2.0: the 1.2 GHz grade*
   * - s18, make signoff RECORD=1 from a clean checkout (releases 1.1, 1.2 and 2.0)
     - commit da180f1
     - SIGNOFF PASS pdcch (29) and pdcch-eco (30), unchanged; SIGNOFF OPEN pdcch_1g2 (29 passed, gatesim open); every own check passed
     - 48,359, 48,464 and 48,639
     - +24.0 (1.2), +8.1 (grade)
     - 0
     - +31.0 at SS, +12.7 at FF (grade)
     - 0
     - 0
     - grade cell area 8,940.7, power 24.66 mW, SLVT 13.3%
     - *Release 2.0: the 1.2 GHz grade*
   * - f4, as f3 with ``scan_en`` held low in func mode, clock gates kept LVT and delay cells moved off setup-critical ends
     - commit da180f1 (ECO's patched RTL), grade code 79c16db
     - routed, filled, views; sign-off slack, electrical, clocks, power, placement and frozen passed
     - 48,650
     - +9.8 (sign-off, extracted; worst ``core_clk`` path +44.6)
     - 0
     - +29.9 at SS, +12.7 at FF
     - 0
     - 0
     - 20,074 (51.7%), SLVT 15.3% of 57,984 cells
     - *Release 2.0: the grade's clean-up in run f4*
   * - s19, make grade-signoff RECORD=1 (the grade alone, layout f4)
     - commit 8e74ee8
     - SIGNOFF OPEN pdcch_1g2 (29 passed, gatesim open: 60 of 96 runs fail on the bench's start-up race); every own check passed
     - 48,650
     - +9.8 (sign-off)
     - 0
     - +29.9 at SS, +12.7 at FF
     - 0
     - 0
     - cell area 8,934.9, power 24.63 mW, SLVT 15.3%
     - *Release 2.0: the grade's clean-up in run f4*
   * - s20, make signoff RECORD=1 from a clean checkout (releases 1.1, 1.2 and 2.0, adopted bench)
     - commit 4b7474b
     - SIGNOFF PASS for 1.1 (29 passed), 1.2 (30 passed) and the grade (30 passed, gatesim 24 of 24), every own check passed, nothing pending; every routed DEF equal to s19's
     - 48,359, 48,464 and 48,650
     - +24.0 (1.1, 1.2) and +9.8 (grade), sign-off
     - 0
     - +29.8 / +12.8 (1.1, 1.2), +29.9 / +12.7 (grade), at SS / FF
     - 0
     - 0
     - as s19 and s15 (same layouts)
     - *Release 2.0: sign-off from a clean checkout*
   * - s21, signoff run --release of pdcch on s20's build
     - commit 4b7474b
     - SIGNOFF PASS with the release bars (30 passed, record 25 of 25, faults 3 of 3), nothing pending
     - 48,359
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - as s20 (same layout)
     - *Release 2.0: sign-off from a clean checkout*
   * - s22, signoff run --release of pdcch-eco on s20's build
     - commit 4b7474b
     - SIGNOFF PASS with the release bars (31 passed, record 25 of 25, frozen 17 of 17, faults 1 of 1), nothing pending
     - 48,464
     - +24.0 (sign-off, extracted)
     - 0
     - +29.8 at SS, +12.8 at FF
     - 0
     - 0
     - as s20 (same layout)
     - *Release 2.0: sign-off from a clean checkout*
   * - s23, signoff run --release of pdcch_1g2 on s20's build
     - commit 4b7474b
     - SIGNOFF PASS with the release bars (31 passed, record 25 of 25, frozen 4 of 4, gatesim 24 of 24, faults 1 of 1), nothing pending
     - 48,650
     - +9.8 (sign-off)
     - 0
     - +29.9 at SS, +12.7 at FF
     - 0
     - 0
     - as s20 (same layout)
     - *Release 2.0: sign-off from a clean checkout*
   * - s24, signoff run --only rtl of each configuration without its [[retimed]] entry, on this session's build
     - b129b87 (layouts byte-equal to s20's)
     - rtl: pdcch FAIL (264 of 10,215 registers differ, term_i and term_q); pdcch-eco and pdcch_1g2 PASS, 7 of 7 items
     - 48,359 / 48,464 / 48,650
     - as s20
     - as s20
     - as s20
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - s24b, the same check of pdcch again
     - b129b87
     - rtl FAIL, the same 264 registers
     - 48,359
     - as s20
     - as s20
     - as s20
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - s25, rtl of pdcch with term_i and term_q under [[retimed]]
     - b129b87
     - rtl ERROR: nothing behind the entry changed in the random cycles
     - 48,359
     - as s20
     - as s20
     - as s20
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - s26, rtl of pdcch with partial_high and partial_low under [[retimed]]
     - b129b87
     - rtl ERROR: nothing behind the entry changed in the random cycles
     - 48,359
     - as s20
     - as s20
     - as s20
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - t1, scan_en timed into every scan enable pin of pdcch and pdcch-eco, shift mode, sign-off parasitics
     - b129b87
     - pass at SS and FF on both layouts, no ECO needed
     - 48,359 / 48,464
     - shift: +6,467.5 (setup of scan_en)
     - 0
     - +75.1 at SS, +47.6 at FF (scan_en); ring_clk pins +120.9 and +71.0
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - s27, rtl of pdcch with nothing under [[retimed]] and the item pending
     - 15e8710's configuration on b129b87's build
     - rtl OPEN (5 of 6 items, the pending tool: row); pdcch-eco's rtl with the row listed PASS, 7 of 7
     - 48,359
     - as s20
     - as s20
     - as s20
     - 0
     - 0
     - as s20 (same layout)
     - *Retimed registers and scan enable timing*
   * - s28, make signoff SIGNOFF_CORES=11 from a clean checkout
     - commit 15e8710
     - SIGNOFF OPEN for 1.1 (29 passed, rtl open on its pending tool: row), SIGNOFF PASS for 1.2 (31 passed) and the grade (31 passed), record 25 of 25 each; both equivalence proofs, scan enable timing and every own check passed; every routed DEF equal to s20's
     - 48,359, 48,464 and 48,650
     - +24.0 (1.1, 1.2) and +9.8 (grade), sign-off
     - 0
     - +29.8 at SS, +12.8 at FF (1.2); +29.9, +12.7 (grade)
     - 0
     - 0
     - as s20 (same layouts)
     - *Retimed registers and scan enable timing*
   * - s29, rtl of pdcch again, signoff 1.6d, to retry the pending tool: row
     - 1589c3e (flow inputs as 15e8710)
     - rtl OPEN (5 of 6 items), the same 264 registers, term_i and term_q
     - 48,359
     - +20.7 (flow, 10_final)
     - 0
     - +30.5 at SS, +13.8 at FF (flow, 10_final)
     - 0
     - 0
     - not compared with s20's layout
     - *Retimed registers and scan enable timing*
