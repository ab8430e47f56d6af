Release 2.0: the 1.2 GHz grade
==============================

The modem's next chip wants a faster grade of the block: ``core_clk`` at
833 ps (1.2 GHz) at the same corner, with release 1.2's function and the
same outline, port names, pin shapes and pin order, so that a chip can
place either grade in the same slot. Release 1.2 stays the 1.0625 GHz
product. The grade is built in a copy of its own from release 1.2's patched
RTL (*PDCCH block specification*, Speed grade at 1.2 GHz), and its sign-off
configuration ``pdcch_1g2`` includes the grade's locked limits.

Release 1.2 at 833 ps
---------------------

Release 1.2's routed layout, timed with the grade's constraints and release
1.2's sign-off parasitics at SS (``make grade-before``, no new layout):

.. code-block:: text

   pdcch_1g2_func.sdc: 10_final.odb at slow, WNS -84.4 ps, TNS -20611.1 ps, 682 failing ends
   unit               ends     TNS ps   WNS ps
   u_candidates        154    -4032.2    -84.4
   u_config              1      -10.6    -10.6
   u_config_sync         8     -157.2    -27.9
   u_crossbar            1      -45.8    -45.8
   u_dmrs_gen            3      -23.4    -16.9
   u_equalizer         405   -13347.3    -77.1
   u_estimator         107    -2963.1    -72.6
   u_ingest              3      -31.5    -14.5
   depth              ends     TNS ps   WNS ps
   4 to 7               11     -227.6    -45.8
   8 to 11               2      -17.5    -14.5
   12 to 15            135    -3181.3    -66.5
   16 to 19            407   -12347.8    -77.1
   20 to 23            119    -4472.7    -84.4
   24 to 27              8     -364.2    -56.8
   least slack from port        -45.8 ps, cce_ready to u_crossbar.u_out_gate.u_icg/ENA
   least slack to   port         53.3 ps, u_core_reset_sync.stage_q[1]$_DFF_PN0_/QN to re_tready
   least slack from sram        439.4 ps, u_re_buf_3.u_macro/rd_out[65] to u_equalizer.re_word_new[65]$_DFF_P_/D
   least slack to   sram        216.6 ps, u_equalizer.write_word[3]$_DFFE_PP_/QN to u_llr_bank_0.u_macro/addr_in[3]

The worst twenty paths, with their depth in cells after the launching
register:

.. list-table::
   :header-rows: 1

   * - paths
     - slack (ps)
     - depth
     - from, to
     - cells
   * - 1 to 4, 13 to 15
     - -84.4 to -69.3
     - 20 to 22
     - ``u_candidates.u_hash.product[0]`` to ``u_hash.y[1..14]``
     - the 17-bit reduction mod 65537: FAx1 carry chain, MAJx2, AO332x1,
       OAI21x1
   * - 5 to 7, 9 to 12, 16 to 20
     - -77.1 to -68.3
     - 16 to 19
     - ``u_equalizer.operand_y_*`` to ``partial_low`` and
       ``partial_high`` of lanes 0 to 3
     - the first partial-product stage: AND2/NAND2 partial products, FAx1
       compressors, a short carry chain
   * - 8
     - -72.6
     - 21
     - ``u_estimator.acc[3][2]`` to ``est_wdata[63]``
     - the LS sums rounded half up to 16 bits: FAx1 chain, XNOR2

The rest fail by less: the configuration snapshot's first chain flops from
``scan_in`` against the 833 ps crossing bound (-27.9 ps), ingest's frame
context from ``re_tuser`` (-14.5 ps), and ``cce_ready`` into the output
register's clock gate (-45.8 ps: its clock pin is 164 ps ahead of the mean
register arrival and the ICGx8DC's setup is 93 ps).

Plan
----

The miss is a seventh of a stage over three arithmetic units, so the first
attempt was the Vt plan with synthesis aimed at the new period, and an RTL
change (one adder level of the hashing reduction across a register) was
kept for a second. The specification gives the plan. The grade's settings
(``grade/1g2``) follow the flow's: the 833 ps constraints, the SLVT twins
offered to synthesis (priced 4% above LVT) and to every repair step, and
SLVT fillers. Its floorplan takes release 1.2's pins from a table that make
writes from release 1.2's routed layout.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - f1, pins from the placer
     - f2, release 1.2's pins
     - f3, hold ECO at 15 ps
   * - synthesis, estimate of the layout
     - met with 4 ps to spare, 48,647 cells, 10.1% SLVT
     - same netlist
     - same netlist
   * - placement (flow constraints, ``scan_en`` free)
     - +25.1 ps, ``scan_en`` tree 776 buffers
     - +13.0 ps, ``scan_en`` tree 1,525 buffers
     - as f2
   * - clock tree
     - +2.5 ps
     - -12.4 ps (``scan_in`` into the first chain flops)
     - as f2
   * - global route
     - +6.5 ps, overflow 0
     - +1.2 ps, overflow 0
     - as f2
   * - detailed route
     - +17.0 ps, hold +11.5 at FF
     - +4.0 ps, hold +8.3 at FF, 5.6 in shift mode
     - as f2
   * - hold ECO and final
     - +17.0 ps, hold +24.6 / +12.1
     - +4.0 ps, hold +31.6 / +12.1, 32 cells added
     - +4.0 ps, hold +31.6 / +15.0, 131 cells added
   * - SLVT share, routed
     - 12.1% of 60,251 cells
     - 13.4% of 58,129 cells
     - 13.3% of 58,228 cells

f1 met the period at the first try, but its west pins, which the pin
placer puts for each netlist, differed from release 1.2's in 169 of 980
shapes (a compare of the two abstracts), so the frozen check would have
failed. The finish stage also stopped first with ``DPL-0050`` (no fillers
for SLVTN) until the grade's fillers took the SLVT kinds. f2 copies every
pin shape from release 1.2's layout. The floorplan then placed different
west pins for no netlist, and placement and timing moved with them: the
``scan_en`` tree doubled, because the flow times ``scan_en`` from its pin at
380 ps into every flop at 833 ps, and the worst clock-tree paths were the
scan inputs into the first flop of each chain, on ``ring_clk``, against the
833 ps crossing bound. Repair on the global routes cleared them. The
writer of the pin table first wrote one flat list, and the floorplan's
check of the table stopped on it (``the pin table names cce_data[0] ...``
with no layer), before the rows became lists.

Sign-off s17
------------

Run s17 was the whole sign-off of f2 in the working build, at commit
a08f7a0. It passed 29 checks, frozen (ports, pins, pin order, outline
against release 1.2's routed DEF) among them, and failed gatesim and record
(no row for ``pdcch_1g2`` yet):

.. code-block:: text

   setup/func/SS   0.008089 ns, u_equalizer.product_low[0][8]$_DFF_P_/QN to u_equalizer.weighted[0][35]$_DFF_P_/D
   hold/func/FF    0.00938 ns, u_ingest.rebuf_wdata[102]$_DFF_P_/QN to u_re_buf_1.u_macro/wd_in[102]
   hold/shift/FF   0.00938 ns, u_ingest.rebuf_wdata[102]$_DFF_P_/QN to u_re_buf_1.u_macro/wd_in[102]
   hold/func/SS    0.030964 ns
   FAIL  gatesim   0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: BENCH FAIL 1 errors in test workload,
           after: ERROR core cycle 4: ring_out_valid without a byte on ring_in one cycle before
   SIGNOFF FAIL pdcch_1g2 (not signed off): 29 passed; failed: gatesim, record

Hold at FF, 9.4 ps, is below the 10 ps that the block keeps for the chip's
flat timing, at an SRAM data input where the flow's own extraction read
12.1 ps. The grade's hold ECO now aims at 15 ps (f3).

Every one of the gate-level failures is the same line at core cycle 4. Of
the 96 runs (two netlists, twelve tests, four start states), 60 failed,
each with that line alone, and 36 passed, all from random starts. The
bench arms its checks three core edges after asserting the resets at 1 ns,
which at 833 ps is 2.916 ns, and the first ``ring_clk`` edge comes at
3.217 ns. The ring monitor then judges ``ring_out_valid`` in its start
state, before the reset's first edge. At 941 ps the bench arms at 3.294 ns,
after that edge, so release 1.2 never meets it. The interface lets
``ring_out_valid`` fall at the first or second ``ring_clk`` edge after the
reset is asserted, the grade keeps release 1.2's function, and the bench is
locked, so the item stands in ``signoff/pending``. The reviewer ran the
sign-off's final-netlist bench from one start: it fails at 0.833 ns and
passes at 0.941 ns.

The fix, f3
-----------

f3 is f2 with the grade's hold ECO at 15 ps: the stages up to detailed
routing rebuilt to the same figures, and the ECO added 131 cells instead of
32 (cell area +7 um2). ``signoff run --only slack,electrical`` on f3:

.. code-block:: text

   setup/func/SS   0.008084 ns, u_equalizer.product_low[0][8]$_DFF_P_/QN to u_equalizer.weighted[0][35]$_DFF_P_/D
   hold/func/SS    0.030965 ns, u_config_sync.cfg_q[444]$_DFFE_PP_/QN to u_equalizer.last_word[1]$_DFFE_PP_/SI
   hold/func/FF    0.012724 ns, u_ingest.rebuf_wdata[127]$_DFF_P_/QN to u_re_buf_1.u_macro/wd_in[127]
   hold/shift/FF   0.012724 ns, u_ingest.rebuf_wdata[127]$_DFF_P_/QN to u_re_buf_1.u_macro/wd_in[127]
   setup/shift/SS  4.8178 ns
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 941 ps
     - release 1.2 at 833 ps
     - grade, f3
   * - setup at SS (sign-off)
     - +24.0 ps
     - -84.4 ps
     - +8.1 ps
   * - hold at SS and FF, both modes
     - +29.8 / +12.8 ps
     - as at 941 ps
     - +31.0 / +12.7 ps
   * - ``cce_ready`` into the output register's gate
     - +62.2 ps
     - -45.8 ps
     - +37.5 ps
   * - RE inputs (``re_tuser`` into ingest's frame context)
     - +93.5 ps
     - -14.5 ps
     - +26.1 ps
   * - scan inputs into the first chain flops, crossing bound
     - +80.1 ps
     - -27.9 ps
     - +17.0 ps
   * - into the SRAMs, from the SRAMs
     - 
     - +216.6 / +439.4 ps
     - +201.3 / +471.6 ps
   * - ``re_tready``, CCE outputs
     - +161.3 / +198.5 ps
     - +53.3 / +90.5 ps
     - +154.3 / +119.2 ps

The port and gate rows of release 1.2 come from the same retiming of its
layout with run s15's parasitics at SS, those of the grade from f3's
sign-off parasitics at SS, in sessions of one corner.

The worst setup path at SS is now the equalizer's scaling multiply
(``product_low`` to ``weighted``, 29 cells, all SLVT), and its last two
cells are hold cells (HB2 and HB1, 58 ps) that the end's other, short paths
ask for. The hashing reduction, release 1.2's worst path, keeps more.

SLVT by unit, leakage and hold cells
------------------------------------

``make grade-cell-report`` on f3 counts 7,766 SLVT cells of 58,228 (13.3%,
fill and taps not counted); ``make check-routed`` gives the same share
against the 32% limit. The specification has the table by unit: 60% of the
SLVT cells are in the equalizer (22.5% of its cells), 12% in the estimator,
11% in the candidate unit and 7% in the crossbar. ``make grade-leakage``:

.. code-block:: text

   release 1.2:  10_final.odb at typical, 1.095 mW in all   L 0.064   macro 1.031
   grade 1g2:    10_final.odb at typical, 1.173 mW in all   L 0.057   SL 0.085   macro 1.031
   release 1.2:  10_final.odb at slow,    1.655 mW in all   L 0.624   macro 1.031
   grade 1g2:    10_final.odb at slow,    2.105 mW in all   L 0.554   SL 0.520   macro 1.031

Hold cells by the ends they protect, at FF (``make grade-cell-report``),
against release 1.1's layout, which release 1.2 keeps:

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 cells
     - 1.2 area (um2)
     - grade cells
     - grade area (um2)
   * - scan-in hop within a chain
     - 1,473
     - 90.8
     - 1,484
     - 92.4
   * - functional register, one clock
     - 1,766
     - 106.7
     - 1,169
     - 70.6
   * - input port
     - 299
     - 23.6
     - 390
     - 33.5
   * - SRAM input pin
     - 619
     - 37.7
     - 275
     - 16.8
   * - other and mixed
     - 197
     - 12.9
     - 332
     - 20.0
   * - all
     - 4,354
     - 271.5
     - 3,650
     - 233.3

The SRAM clock pins now stand 48 to 59 ps ahead of the mean register
arrival at SS (232 ps against 285 ps), near the 60 ps aimed at, where
release 1.1's taps reached 14 to 43 ps, so the SRAM inputs need fewer than
half the cells. SRAM input pins still need 11.6 ps of delay on average at
FF, and that is where the least hold slack stands.

Clock tree
----------

``make grade-clock-report`` (latency from the clock port, rising edge,
midway between early and late arrival):

.. code-block:: text

   core_clk at slow, 9629 register sinks, latency 252.3, 285.3, 306.5 ps
   core_clk at fast, 9629 register sinks, latency 154.2, 174.5, 187.7 ps
   RE stream at slow, 142 port registers on core_clk, 288.0 to 296.2 ps, skew 8.2 ps
   CCE link at slow, 773 port registers on core_clk, 252.3 to 260.3 ps, skew 8.0 ps
   register ring at slow, 9 port registers on ring_clk, 257.8 to 261.9 ps, skew 4.1 ps

Sign-off's port register skew, against the mean of all registers, is
33.0 ps (limit 41.65 ps, 5% of 833 ps), against release 1.2's 25.4 ps: the
CCE link's registers stand behind the output gate, which is clocked early.
The register latency spread at FF is 33.8 ps against release 1.2's
29.0 ps; the reviewer put the 70 SLVT clock gates back to LVT in a session
of its own, and the spread narrowed by 0.7 ps only.

Release run s18
---------------

Run s18 was ``make signoff RECORD=1 SIGNOFF_CORES=11`` on a clean clone
of commit da180f1 with an empty build folder, in 202 minutes. It rebuilt
release 1.1, the ECO of release 1.2 and the grade, and ran the three whole
sign-offs one after the other:

.. code-block:: text

   SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN pdcch_1g2 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, record

- Release 1.1's and the ECO's ``10_final.def`` and ``10_final.v``, and 1.1's
  synthesized netlist, are s15's byte for byte (their GDS files differ only
  in the date records), and ``--record`` left their rows in
  ``runs/signoff.csv`` as they were.
- The grade's ``10_final.def`` is f3's byte for byte. Its figures:
  setup +8.1 ps at SS and +4.82 ns in shift mode, hold +31.0 ps at SS and
  +12.7 ps at FF in both modes, port register skew 33.0 ps, power 24.66 mW
  on the workload at TT (1.20 mW of it leakage, with the SRAMs), cell area
  8,940.7 um2, static IR drop 0.69% on the worse rail, mutants 86.7% and
  90% in control, frozen 4 of 4 against release 1.2's routed DEF.
- Of its 96 gate-level runs, 72 failed, each with only
  ``ERROR core cycle 4: ring_out_valid without a byte on ring_in one cycle
  before``, and 24 passed. The row in ``signoff/pending`` makes that check
  open.
- Every own check passed on the ECO's and the grade's layouts, and both
  hand-off folders were written. The make target exited 2, since it asks
  for SIGNOFF PASS from all three configurations.

Not done or not checked
-----------------------

- ``signoff run --release`` of ``pdcch_1g2`` was not run: with the open
  gate-level item it cannot pass the release bars.
- Mutant 110 was not drawn in s18's draws, so the sign-off has not measured
  the interleave test's new replay check. It was seen to fail the mutant in
  the simulator and in Verilator, outside the sign-off.
- The grade's gate-level runs are judged by the sign-off only through the
  failing bench, so the grade's netlists have no full gate-level pass.
  The 24 passing runs and the single failing line of the others are what
  we have.
- The cause of the 2.7 ps between the flow's and the sign-off's extraction
  at the SRAM data pins was not looked into. The ECO's margin covers it.
- The ``scan_en`` tree's extra buffers, which the flow's timing of
  ``scan_en`` at 833 ps asks for, were left.
- Flat timing of four copies of either grade and ATPG were not run. SRAM
  timing and power rest on typical-only views and are estimates.
