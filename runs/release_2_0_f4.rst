Release 2.0: the grade's clean-up in run f4
===========================================

Run s18 signed the 1.2 GHz grade off in every check but the bench's
gate-level runs, and left four items of its own: ``scan_en`` timed as a
functional input at 833 ps, clock gates swapped to SLVT, delay cells at the
end of the worst setup paths, and a hold gap at the SRAM data pins between
the flow's extraction and sign-off's. Run f4 lays the grade out again with
the first three changed. Every change is in ``grade/1g2`` (commit 79c16db):
the grade's copies of ``flow/load.tcl`` and ``flow/route_load.tcl`` are now
the flow's followed by the grade's, as its settings already were, so the
flow files that releases 1.1 and 1.2 rebuild from are untouched. The fourth
item needed no change and is explained below.

``scan_en``
-----------

The flow leaves ``scan_en`` free in func mode, so that shift paths are
timed in the same session. At 833 ps that timed the pin's 380 ps budget
into about 11,000 scan-enable pins as if it were a functional input.
Counting the tree after the timing-driven global placement of f3's
``3_scan_swap`` database, with the func constraints read three ways:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in func mode
     - buffers and inverters after global placement
   * - free (the flow)
     - 1,524
   * - free, with a setup false path from the pin
     - 328
   * - held at 0, as sign-off's func mode
     - 275

The grade now holds ``scan_en`` low in func mode, as sign-off does. Once
the tree stands, the shift-mode scenes read the shift constraints with
``scan_en`` free, so its change between shift and capture is timed at
10 ns and its hold into the scan-enable pins is still repaired. Placement
then builds 262 buffers (largest fanout 559), the repair after the tree
brings the largest fanout to 64 with 411 buffers, and the routed layout
keeps all 411 (``make grade-cell-report``; 1,574 in f3).

Clock gates
-----------

Synthesis had sized 37 clock gates as ``ICGx3`` SLVT and repair swapped
more, so f3 had 70 SLVT clock gates under LVT tree buffers. The grade now
bars ``ICG*_ASAP7_75t_SL`` in synthesis and every repair. f4's netlist has
125 clock gates, all LVT. None needed SLVT: the output register's gate,
whose enable ``cce_ready`` took SLVT gates in f3, meets 833 ps with an LVT
gate.

Delay cells at the worst setup ends
-----------------------------------

f3's worst setup path, +8.1 ps at SS into ``u_equalizer.weighted[0][35]``,
ended in two delay cells (``hold13911`` and ``hold16780``, 58 ps at SS).
Only one short path asked for them: ``product_high[0][27]`` straight into
the end's last gate, an XNOR, which held 28.3 ps at FF with the cells and
about 1 ps without. The long path enters that XNOR on its other pin, so the
cells that the hold repair put in front of the end delayed it too. The
next four ``core_clk`` ends were alike.

Before each hold repair the grade now takes every end under 40 ps of setup
slack that has delay cells right in front of it, removes them, and puts
the delay on the pin nearest the end on its worst hold path whose setup
slack keeps the end's old slack with 20 ps to spare. A cell that costs more
than that at SS is taken out again and the next pin upstream is tried.
Ends that find no such pin are left to the repair. Tried on f3's ECO
database with the flow's parasitics (not sign-off), the step took 129 cells
from 112 ends, placed 44 on short branches and left 8 ends to the repair.
The flow's setup WNS went from +4.0 to +16.6 ps, and
``weighted[0][35]`` from +4.0 to +60.8 ps with 15.9 ps of hold at FF.

In f4 the step had little to do: at the tree's repair no end had delay
cells yet, at global route 4 ends gave up one cell each and found no
branch, and at the ECO no end under 40 ps had a delay cell in front of it.
Sign-off's worst paths show the result:

.. list-table::
   :header-rows: 1

   * - run
     - five worst ``core_clk`` ends at SS (ps)
     - delay cells at their ends
   * - f3 (s18)
     - +8.1, +13.2, +13.4, +14.1, +15.8
     - 2 each
   * - f4 (s19)
     - +44.6, +45.2, +48.5, +50.7, +52.1
     - none

``weighted[0][35]`` itself is at +92.5 ps of setup and 26.8 ps of hold at
FF in f4, with no delay cell. The worst paths of f4 are now the scan inputs
into the first flop of their chains, under the 833 ps bound of the
crossings into ``ring_clk`` (+9.8 ps). Each is a single path from the pin,
and its delay cells are the shift-mode hold of that pin, so they have no
branch to move to.

Hold at the SRAM data pins
--------------------------

The flow read 2.7 ps more hold at FF than sign-off at
``u_re_buf_1.u_macro/wd_in[102]`` in f3 (12.1 against 9.4 ps), where
release 1.2 seemed to show 1 ps. The SRAM inputs of f3 were timed with the
flow's extraction and with sign-off's, in the flow's timer and in
sign-off's, and the two SPEF files were compared.

- Sign-off extracts the layout once for every corner: its SS, TT and FF
  files are the same, since the kit's rules have one model. The gap is
  not a corner effect, and via resistance agrees in both (17.2, 11.8, 8.2
  and 6.3 ohm a cut on the lower layers).
- Sign-off's extraction has 8% less total capacitance than the flow's
  (72.8 against 78.9 pF) but 58% more coupling (34.7 against 21.9 pF). Per
  um it is lower on M2 to M5 and equal or higher on M6 and M7, where the
  trunks to the SRAM clock taps run. That costs 0.9 ps at the worst end.
- Sign-off's extraction writes each straight wire as one resistor with its
  coupling at the far node. The 85 um M7 trunk to the taps is one
  1,065 ohm resistor with 1.6 fF at its end, where the flow's extraction
  spreads it over pieces of about 50 ohm. That costs 0.6 ps.
- Sign-off's timer loads the SRAM clock gate with the whole 25.2 fF pin
  when the near part of the net is under a thousandth of the far part,
  where the flow's timer takes 22.6 fF. That adds 0.85 ps of capture
  latency at ``u_re_buf_0`` to ``u_re_buf_2``.

At f3's worst SRAM end the parts add up to the 2.3 ps seen there (flow
15.04 ps, sign-off 12.72 ps). Release 1.2's gap is in fact larger at most
of its RE-buffer pins (3.2 ps mean, 6.3 ps largest), but its hold cells
left those pins 2.4 ps or more above the flow's worst slack, so it did not
show at the worst end. No change was made. The grade's ECO margin of 15 ps
covers the gap, and f4 keeps 12.7 ps at FF in sign-off. A flow that wants
sign-off's figure would time its final hold repair on an extraction made
the sign-off's way and keep about 1 ps more at gated SRAM clock pins.

f3 against f4
-------------

Flow summaries (the flow's extraction):

.. code-block:: text

   f3 10_final: setup WNS 4.0 ps, TNS 0.0 ps at SS; hold WNS 31.6 ps at SS, 15.0 ps at FF; cell area 20080 um2, utilization 51.7%
   f4 7_cts:    setup WNS 1.0 ps, TNS 0.0 ps at SS; hold WNS 27.9 ps at SS, 14.8 ps at FF; cell area 19928 um2, utilization 51.3%
   f4 9_route:  setup WNS 36.9 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 11.3 ps at FF; shift mode hold WNS -0.2 ps at FF
   f4 9_eco:    setup WNS 18.6 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 15.0 ps at FF; 256 cells added for hold
   f4 10_final: setup WNS 18.5 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 15.0 ps at FF; cell area 20074 um2, utilization 51.7%

The ECO added more cells than f3's (256 against 131). Shift mode now times
``scan_en`` into the scan-enable pins, which f3's ECO did not see in its
shift scenes; the ECO's cells were not split by the ends they serve.

Sign-off of both layouts, f3 in run s18 and f4 in run s19 (the figures of
``runs/signoff.csv`` and the reports of those runs), and the grade's own
reports of each:

.. list-table::
   :header-rows: 1

   * - figure
     - f3 (s18)
     - f4 (s19)
     - limit
   * - setup at SS, func
     - +8.1 ps (``weighted[0][35]``)
     - +9.8 ps (``scan_in[7]`` into ``u_ring.out_data_q[2]``)
     - at least 0
   * - worst ``core_clk`` register path at SS
     - +8.1 ps
     - +44.6 ps
     -
   * - setup at SS, shift
     - +4.82 ns
     - +4.80 ns
     - at least 0
   * - hold at SS, both modes
     - +31.0 ps
     - +29.9 ps
     - at least +10 ps
   * - hold at FF, both modes
     - +12.7 ps
     - +12.7 ps (``u_re_buf_1.u_macro/wd_in[50]``)
     - at least +10 ps
   * - SLVT share
     - 13.3% of 58,228 cells
     - 15.3% of 57,984 cells
     - at most 32%
   * - SLVT clock gates
     - 70
     - 0 (125 clock gates, all LVT)
     -
   * - ``scan_en`` tree, routed buffers
     - 1,574
     - 411
     - (release 1.2: 787)
   * - cell area
     - 8,940.7 um2
     - 8,934.9 um2
     - at most 9,380 um2
   * - power on the workload at TT
     - 24.66 mW
     - 24.63 mW
     - at most 29.0 mW
   * - leakage of the cells at TT and SS
     - 0.142 and 1.074 mW
     - 0.144 and 1.083 mW
     -
   * - ``core_clk`` port register skew at SS and FF
     - 33.0 and 20.2 ps
     - 22.5 and 12.6 ps
     - at most 41.65 ps
   * - SRAM clock lead over the register mean at SS
     - 48 to 59 ps
     - 13 to 43 ps
     - (60 ps aimed at)
   * - static IR drop, worse rail
     - 0.69%
     - 0.73%
     - at most 2%
   * - routed wire length
     - 472,199 um
     - 472,356 um
     -
   * - frozen check against release 1.2's routed DEF
     - passed
     - passed
     -

Cell area falls by only 5.8 um2, although f4 routes 1,163 fewer
scan-enable buffers (about 150 um2 at f4's mean of 0.126 um2 a buffer):
the two runs differ in every repair, and f3's cells by origin were not
kept, so the rest of the difference was not split up. Power falls by
0.03 mW. The ``core_clk`` port register skew is lower in f4, whose tree
has no SLVT clock gate, but the two trees differ in every branch, so the
fall is not all the clock gates'. The SRAM clock lead is close to release
1.2's 14 to 43 ps again, from f3's 48 to 59 ps; the cause was not
traced. Hold at the SRAM inputs stays at 12.7 ps or more at FF.

f4 is kept. It meets every target of the grade, with more setup slack on
the ``core_clk`` paths, a smaller ``scan_en`` tree, no SLVT clock gate and a
lower port register skew, for a little more SLVT (15.3% against 13.3%) and hold at
SS 1.1 ps lower.

Sign-off s19
------------

``make grade-signoff RECORD=1 SIGNOFF_CORES=11`` at commit 8e74ee8, on a
build folder that started empty, rebuilt release 1.1, release 1.2's ECO
and the grade (its flow summaries equal f4's to the tenth of a ps), then
ran the grade's whole sign-off and its own checks beside it, and wrote
the hand-off folder. The sign-off ends:

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 1228 s
   PASS  slack        39 of 39 items passed, 1615 s
   PASS  clocks       16 of 16 items passed, 2256 s
   PASS  rtl          7 of 7 items passed, 2725 s
   PASS  faults       1 of 1 items passed, 168 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pdcch_1g2 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, record

The 29 checks that passed are those of s18. ``gatesim`` fails 60 of its
96 runs with the one line of the start-up race (each of the twelve tests on
the synthesized netlist from random start 1 and the all-ones start, and on
the final netlist from random starts 1 and 2 and the all-ones start); the
other 36 pass. Its pending row names the bench change and its commit. All
eight own checks passed (``check-routed``, ``check-crossbar-routes``,
``check-abstract``, ``scan-sim``, ``scan-capture-sim``, ``reset-sim``,
``hash-check``, ``sram-read-check``). The picture ``doc/images/pdcch_1g2.png``
is drawn from this build.

Not run or not checked
----------------------

- The step that moves delay cells to short branches runs before each hold
  repair, not after it, so cells that the repair itself puts at an end are
  not moved. In f4 none of them is at a ``core_clk`` end under 40 ps.
- The ``scan_en`` tree's timing at 10 ns is the flow's. Sign-off holds
  ``scan_en`` by case analysis in both modes and does not time its change.
- The SRAM hold gap was analysed on f3's layout, not on f4's.
- s19 rebuilt releases 1.1 and 1.2 only as the grade's inputs; their
  sign-off was not run again, and they were not compared with s18's
  builds byte for byte.
- A clean-checkout ``make signoff`` with the f4 layout and the grade's
  ``signoff run --release`` were not run.
