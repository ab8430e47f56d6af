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

SRAM clock gates
----------------

Each SRAM wrapper now clocks its macro through a clock gate enabled by the
macro's ``ce`` (commit 28424ea). The bench passed unchanged, as did mutants
(27 of 30, control 18 of 20) and coverage (99.1% of lines, 98.4% of
branches). The data pins cost under 0.01 mW a macro, so ``wdata`` and
``addr`` were left as they are.

The first clock tree run gave the gates' ICGx1 the macros' 25 fF clock pins,
at 169 ps and a 380 ps slew at SS::

    1   25.22  380.43  169.07 1314.65 ^ u_re_buf_0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree stage now sizes each SRAM gate to ICGx5, takes it off the tree with
the macro, places it beside the macro's clock pin and taps it from the
register tree as the macros were tapped before. The gate adds about 50 ps,
and the leads that the taps reached on the routed layout are smaller than
the 60 ps that they aim at (see below).

Hold cells at their cause
-------------------------

Each step was judged at the clock tree stage and then on the routed layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells after the tree
     - hold cells routed
     - area (um2)
   * - 1.0 (s8)
     - none
     - 6,483
     - 7,911
     - 639.4
   * - g5
     - delay cells after the tree and in the ECO, chains in leaf order,
       no shift-mode hold between the clocks on D pins
     - 2,610
     - 4,820
     - 334.4
   * - g6
     - delay cells on the global routes too
     - 2,610
     - 5,078
     - 314
   * - g7
     - late clock gates' own buffers bypassed
     - 2,430
     - 4,354
     - 271.5

- Delay cells. HB1xp67 to HB4xp67 give 11 to 30 ps at FF in one cell. The
  router reached their pins with no DRC marker in g5 to g7, and sign-off
  routing and DRC passed on g5 (run s10).
- Chain order. The tree stage put each chain in leaf order: hops between
  leaves fell from 4,597 to 1,037 with 1% less chain wire, and the scan-hop
  class from 4,073 cells to 1,473.
- Shift mode. The 699 ends in the configuration sync were buffered only
  because the flow times shift mode with both clocks from one source. The
  shift constraints now leave hold between the clocks unchecked on D pins,
  with the capture protocol as the reason, and ``make scan-capture-sim``
  shows that protocol on the routed netlist. The class is empty.
- Late gated branches. The dozen worst one-clock ends of g5 were all
  ``u_ingest.hold`` into ``u_ingest.rebuf_wdata``, which needed 15.6 to
  18.2 ps of delay with 43.6 to 45.4 ps of skew at FF. Skew of a clock
  gate's branch, not the margin, asked for their two cells each::

      13.14 ... u_ingest.u_hold_gate  -> hold[21]/CLK        153.27
      34.86 ... clkbuf_leaf_3_core_clk (fanout 1) -> u_write_gate -> rebuf_wdata[21]/CLK 197.73

  The tree builder had given 20 gates a buffer with the gate as its only
  load, which put their registers 20 to 39 ps behind the mean at SS. The
  tree stage bypasses such a buffer where the branch stays within 15 ps of
  the mean. The crossbar's one-clock chains fell from 513 to 113 at the tree
  stage. Setup in the flow's view fell from +31.4 to +20.7 ps. On g7 the
  dozen worst one-clock ends are in the candidate unit, with 39 to 47 ps of
  skew at FF and a need of 18 to 25 ps: ``u_hash.n_bundles`` sits behind an
  inferred gate that is clocked through the hashing unit's derive gate, five
  tree buffers down, and ``g_half[*].job_q`` takes ``u_ingest.frame_ctx``,
  whose gate's buffer was bypassed while the half's configuration gate kept
  its own (the buffer drives other loads too). These were left as they are.
- Tried and dropped: a tree skew bound of 20 ps instead of 40 (2,680 hold
  cells after the tree and 898 tree buffers against 560); setup repair on the
  global routes only on a miss (hold at FF fell to +4.1 ps there all the
  same, from the routes' parasitics); a single hold pass on the global routes
  (525 ends left under the margin, RSZ-0064).

Hold cells by the ends they protect, release 1.0 against 1.1 (run g7, the
layout of the release run):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - scan-in hop within a chain
     - 4,073
     - 324.9
     - 1,473
     - 90.8
   * - functional register, one clock
     - 1,121
     - 88.5
     - 1,766
     - 106.7
   * - register fed from the other clock
     - 982
     - 79.7
     - 0
     - 0
   * - input port
     - 703
     - 62.3
     - 299
     - 23.6
   * - SRAM input pin
     - 103
     - 7.6
     - 619
     - 37.7
   * - output port
     - 0
     - 0
     - 27
     - 1.6
   * - scan hop and functional register on one net
     - 932
     - 76.7
     - 170
     - 11.3
   * - all
     - 7,914
     - 639.4
     - 4,354
     - 271.5

The hold cells' area fell by 58%, their count by 45%. What is left, at FF:

- One-clock ends need no delay on average (need 0.0 +- 8.5 ps) but 1,198 of
  1,219 would end under the repair's 15 ps margin with a bare wire. About
  30 ps of capture-after-launch arrival, most of it the derate on branches
  that part high in the tree, asks for the cell. The candidate unit holds
  711 of these cells.
- SRAM input pins need 22 ps on average: the pins' own 50 ps hold, with the
  SRAM clock now 7 ps after the launching registers at FF instead of 12 ps
  before. The gate's delay took the taps' lead (review finding T1).
- Input ports need 34 ps: their least input delay is 0 at the mean
  arrival, and the ingest input registers stand about 22 ps later.

Sign-off runs s10 to s12
------------------------

Run s10 was the whole sign-off of g5 in the development tree. Every group
passed but ``record``, which held the figures of 1.0 and failed on the four
that the release set out to change::

    fail cell_area_um2: 9013.9, recorded as 9298 (within 186)
    fail excepted_endpoints: 2159, recorded as 1454 (within 0.02)
    fail exceptions: 14, recorded as 12 (within 0.02)
    fail power_mw: 23.337, recorded as 42.58 (within 0.852)

The two new exceptions are the shift-mode hold exceptions between the clocks.
Run s11 was ``make signoff RECORD=1`` on a clean checkout of a5b864f, with
its own empty build folder. It rebuilt the block from the RTL to the GDS
and the views (routed DEF identical to g7), gave
``SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record``, wrote the record into ``runs/signoff.csv``, and passed
every own check: check-routed, check-crossbar-routes, check-abstract,
scan-sim, scan-capture-sim, reset-sim, hash-check and sram-read-check. Run
s12, ``signoff run --release`` on s11's build, matched every recorded figure
and passed the three planted faults, with nothing pending::

    PASS  faults       3 of 3 items passed, 149 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (s8)
     - 1.1 (s11)
   * - power on the workload, TT
     - 42.58 mW
     - 23.26 mW
   * - SRAM clock pins
     - 22.87 mW
     - 3.89 mW
   * - SRAM data pins, switching, SRAM leakage
     - 1.23 mW
     - 1.17 mW
   * - SRAM powers of the requirements
     - 9.60 mW
     - 9.60 mW
   * - clock tree
     - 1.86 mW
     - 1.78 mW
   * - registers
     - 3.51 mW
     - 3.50 mW
   * - logic
     - 3.43 mW
     - 3.25 mW
   * - leakage of the standard cells
     - 0.08 mW
     - 0.07 mW
   * - cell area
     - 9,298 um2
     - 8,930 um2
   * - placed cells (synthesized)
     - 61,560 (48,321)
     - 58,236 (48,359)
   * - setup at SS, func
     - +35.6 ps
     - +24.0 ps
   * - hold at SS / FF, both modes
     - +29.1 / +11.4 ps
     - +29.8 / +12.8 ps
   * - static IR drop, VDD / VSS
     - 0.98% / 0.72%
     - 0.63% / 0.58%
   * - port register skew, ``core_clk``
     - 12.5 ps
     - 25.4 ps
   * - routed utilization
     - 52.6%
     - 51.7%
   * - crossbar median / 90th percentile
     - 0.99 / 1.02
     - 0.99 / 1.02
   * - mutants, control
     - 90%, 90%
     - 90%, 90%

The worst setup path is now the hashing unit's multiply into ``y`` (22
cells, 772 ps of cells and under 5 ps of wire), 24.0 ps at SS. Its clock
gate's branch moved to the mean with the bypass, and 1.0's worst paths in
the equalizer follow at +32 to +36 ps. The worst enable of an SRAM's clock gate
keeps 422 ps of setup slack at SS (``u_llr_bank_0``, run s11). Hold at FF is
+12.8 ps, at the SRAM write data of the RE buffer (``make worst-paths``).
The port register skew doubled, within its limit of 47 ps, because the RE
stream's input registers moved with their gates.

Not done or not checked
-----------------------

- The SRAM clock taps aim 60 ps ahead of the mean register arrival at SS
  and reach 14 to 43 ps, so the SRAM input class grew from 103 to 619 hold
  cells. A tap from higher in the tree loads the trunk and moves every
  register (review finding T1).
- Hold repair on the global routes placed about four cells for each end
  under the margin, padding ends that already met it; one pass alone left
  the worst end under the margin. Left as it is.
- Cells off the critical cones were not moved to RVT for leakage: the
  standard cells' leakage is 0.07 mW at TT. Every cell is LVT or RVT, and the
  SLVT share is 0.0%.
- A stuck SRAM clock gate is not found by scan (review finding T4).
- The bench lets unknown bits through its beat compare. ``make
  sram-read-check`` covers that beside the locked bench.
