# Dahlgren-PDCCH

The PDCCH DMRS channel estimator and candidate assembler of an NR handset
modem, one flat block (`pdcch`) on ASAP7 at 1.0625 GHz (941 ps), with a
second grade at 1.2 GHz (833 ps) that fits the same slot. It takes the
REs of one CORESET from the FFT demapper on a 128-bit AXI4-Stream, estimates
the channel from the DMRS, equalizes the data REs into 7-bit QPSK LLRs with
four complex-multiply lanes, and hands the polar decoder one CCE (756 bits)
per beat for every candidate of up to ten search-space sets. Configuration
and status travel on an 8-bit register ring with its own clock. The block
holds eight SRAM macros, 48,359 synthesized cells and 58,236 placed cells
after the clock tree, repair, hold cells and 288 spare cells.

![routed layout by unit](doc/images/pdcch_units.png)

The picture shows the routed block (281.07 x 144.72 um) with the SRAMs in
grey and the registers of each unit in colour: ingest orange, estimator
cyan, equalizer blue, candidate unit magenta, crossbar green, ring and
configuration yellow, spare cells white, other cells dark grey. The RE
stream, ring and scan pins are the red marks on the west edge, the CCE link
the red band on the east edge.

## Releases

| release | grade | commit | what changed | run behind its figures |
|---|---|---|---|---|
| 1.0 | 1.0625 GHz | f6491c4 | first signed-off block: outline frozen, 10 ps of hold kept for flat timing, spare cells, abstract and hand-off views | s8 (`make signoff RECORD=1`), s9 (`signoff run --release`) |
| 1.1 | 1.0625 GHz | a5b864f | SRAM clocks gated by their access; hold cells at their cause (delay cells, scan chains in clock-leaf order, no shift-mode hold between the clocks on D pins, late clock gates' buffers bypassed); checks for the scan capture protocol and for SRAM read timing | s11 (`make signoff RECORD=1`), s12 (`signoff run --release`) |
| 1.2 | 1.0625 GHz | 03e598c | metal-only ECO on 1.1's layout: FRAMES_DROPPED and AL_SKIPPED hold at 255 (six spare cells, 14 nets rerouted on M2 to M4, V4 to M9 and the base layers unchanged); timing models of shift mode | s15 (`make signoff RECORD=1`), s16 (`signoff run --release` of the ECO) |
| 2.0 | 1.2 GHz (`pdcch_1g2`) | 4b7474b | release 1.2's function laid out again for `core_clk` at 833 ps in release 1.2's outline and pins: synthesis aimed at 833 ps with SLVT offered, SLVT by repair on failing paths (15.3% of cells), hold ECO at 15 ps; `scan_en` held low in func mode, clock gates kept LVT, delay cells moved off setup-critical ends (layout f4, grade code of 79c16db); the bench with the ring checks armed by the ring reset, and the RTL's own checks waiting for reset | s20 (`make signoff RECORD=1`), s21 to s23 (`signoff run --release` of each configuration) |

Release 2.0 is the 1.2 GHz grade (`pdcch_1g2`), built from commit
4b7474b in a copy of its own (`build/grade_1g2`) from release 1.2's
patched RTL, with the flow's scripts and the grade's settings and
procedures in `grade/1g2/` (*PDCCH block specification*, Speed grade at
1.2 GHz; records *Release 2.0: the 1.2 GHz grade*, *Release 2.0: the
grade's clean-up in run f4* and *Release 2.0: sign-off from a clean
checkout*). Release 1.2's layout missed 833 ps by 84.4 ps in the hashing
reduction, the equalizer's first multiply stage and the estimator's
rounding. Synthesis aimed at 833 ps with the SLVT twins offered, and SLVT
swaps in repair, met it with no RTL change. The layout (run f4) holds
`scan_en` low in func mode as sign-off does (411 buffers in its tree),
keeps every clock gate LVT, and moves hold delay off the ends of
setup-critical paths. The outline, port names, pin shapes and pin order
are release 1.2's (the sign-off's frozen check against its routed DEF),
and the grade's abstract is release 1.2's, byte for byte.

The bench now arms its ring checks at the third `ring_clk` edge of the
ring reset, so that they allow the fall that the interface permits at any
core period (record *Bench: ring checks armed by the ring reset*); with
the old bench the grade's gate-level runs failed at start-up. The RTL's
own simulation checks now wait for the block's reset, with the netlists
unchanged (record *RTL checks at a random start*). Run s20, `make signoff
RECORD=1` on a clean checkout of 4b7474b with an empty build folder,
rebuilt releases 1.1 and 1.2 and the grade, each routed layout byte-equal
to run s19's, and gave SIGNOFF PASS for all three configurations, with
every own check passing:

    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pdcch-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pdcch_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record

The release runs of the three configurations on that build (s21 to s23)
gave:

    SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pdcch-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pdcch_1g2: 31 passed; not applicable: antenna, rebuilt, levels

In run s23 the grade read +9.8 ps of setup at SS (the worst `core_clk`
path +44.6 ps), +12.7 ps of hold at FF, 15.3% SLVT, cell area 8,935 um2
and 24.6 mW on the workload at TT (limits 9,380 um2 and 29.0 mW).

No configuration lists registers under `[[retimed]]` (record *Retimed
registers and scan enable timing*). The rtl checks of release 1.2 and the
grade pass. Release 1.1's rtl check fails on the equalizer's 264
antenna-term registers, because it reads the RTL through a second,
optimising pass in which the partial-product registers that feed them find
no partner by name. Release 1.2's check pairs the same netlist registers
with the same equalizer RTL and passes. A narrower entry cannot stand in,
because the check's random runs never move the equalizer's datapath. The
item stands in `signoff/pending` as a fault of the sign-off command, so
release 1.1's configuration gives SIGNOFF OPEN and release 1.1 is not
signed off at the head. In its place the equivalence checker proves
release 1.1's netlist, stitched after global placement, equal to its RTL,
and the sign-off's equiv check proves the routed netlist equal to the
synthesized one. `make signoff` builds the three layouts and their views,
proves release 1.1's and the grade's stitched netlists equal to their RTL,
runs the sign-off of each configuration and the own checks of the ECO and
the grade, times `scan_en` into every scan enable pin of releases 1.1 and
1.2 on the routed layouts at SS and FF with the sign-off's parasitics, and
writes the hand-off folders of the ECO and the grade. Run s28, `make
signoff` on a clean checkout of commit 15e8710 with an empty build folder,
rebuilt the three layouts byte for byte and gave:

    SIGNOFF OPEN pdcch (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pdcch-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pdcch_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    scan enable timing of 1.1 and 1.2: pass

Every own check passed and both hand-off folders were written. The worst
`scan_en` pin of `ring_clk` had +6,467.5 ps of setup at SS and +71.0 ps of
hold at FF, and of `core_clk` +6,520.6 ps and +47.6 ps, the same in 1.1
and 1.2.

The commits of releases 1.0 (f6491c4), 1.1 (a5b864f) and 1.2 (03e598c)
hold the bench before its adoption, so a checkout of any of them fails
`signoff lock` against today's lock, and every sign-off run there fails
with it. The head rebuilds release 1.1's and release 1.2's layouts byte
for byte (runs s20 and s28) and judges them with the adopted bench, which
signs off release 1.2 and leaves release 1.1 with the one open item above.
Release 1.0's layout is built only from its own commit.

Release 1.2 is built from commit 03e598c. It is release 1.1's routed layout
with one change made in spare cells and metal alone: the error counts
FRAMES_DROPPED and AL_SKIPPED hold at 255 until a core reset instead of
wrapping (*Interface of the PDCCH block*, Status registers). The RTL and
bench changes are patches in `eco/status_saturate/` that make applies to a
copy, so release 1.1's sources and flow are unchanged and `make` still
rebuilds its database. The ECO's own configuration
(`signoff/pdcch_eco.toml`) holds the same limits, a frozen table against
1.1's layout (ports, placement, base layers, pins, outline, clock tree and
the layers V4 to M9) and goals of no cell added, removed, moved or resized.
The record is *Release 1.2: status counters held at 255, a metal-only ECO*.
`make signoff RECORD=1` on a clean checkout of commit 03e598c (run s15)
rebuilt release 1.1 to the byte, then the ECO, gave
`SIGNOFF PASS pdcch: 29 passed` and `SIGNOFF PASS pdcch-eco: 30 passed`, and
passed every own check on the ECO's layout. `signoff run --release` of the
ECO's configuration on that build (run s16) gave
`SIGNOFF PASS pdcch-eco: 31 passed`, with every recorded figure matched and
nothing pending, so release 1.2 is signed off. An earlier clean run (s14)
was stopped on a fault of the make rules, now mended, and its record says
why.

Release 1.1 is built from commit a5b864f, and the commits after it add only
documents and the records of its runs. `make signoff RECORD=1` on a clean
checkout of it (run s11) rebuilt the block to GDS and the hand-off views, gave
SIGNOFF PASS and passed every own check, and `signoff run --release`
(run s12) gave `SIGNOFF PASS pdcch: 30 passed` with the release bars,
every recorded figure matched and nothing pending. Its one RTL change after the freeze clocks each SRAM
through a clock gate enabled by the macro's access, because the SRAM clock
pins drew 22.9 of the 42.6 mW of release 1.0 while the macros were idle in
60% to 86% of the cycles. The outline is as frozen. Release 1.0 stays
buildable from its commit. `make handoff` gathers the views for chip
integration (*Integration of the PDCCH block*).

Closed: every target below for release 1.2 and for the 1.2 GHz grade,
each signed off from one clean checkout, and for release 1.1 every check
but the rtl check's pending item; in 1.1 and 1.2 `scan_en` timed into every
scan enable pin of both clocks on the routed layout; in
the grade, 833 ps met at SS with 15.3% SLVT and no RTL change, 10 ps of
hold kept at FF, release 1.2's outline, pins and abstract, power and area
within the grade's limits, `scan_en` timed as sign-off times it, no SLVT
clock gate, no delay cell at the end of the worst `core_clk` paths, and
the SRAM hold gap between the flow's extraction and sign-off's explained;
the bench's ring checks armed by the ring reset, and the RTL's checks
waiting for reset; in 1.2 the status counters' change as a metal-only ECO
with no cell changed and the layers from V4 up as in 1.1, and shift-mode
timing models; in 1.1 power and the hold cells' area cut from 1.0
(*Release 1.1: SRAM clock gates and hold cells at their cause*), 10 ps of
hold left for the chip's flat timing, an abstract whose pins a top can
reach, spare cells for metal-only ECOs, and the integration notes.

Open, and written down in the run records and the design review:
- Release 1.1's configuration gives SIGNOFF OPEN on its rtl check's
  pending item, described above, so `make signoff` exits with a failure.
- The SRAM clock taps lead by 14 to 43 ps at SS in 1.1 and 1.2, and by 13
  to 43 ps in the grade, instead of the 60 ps aimed at. The cause of the
  change from the grade's earlier layout f3 (48 to 59 ps) was not traced.
- Sign-off holds `scan_en` by case analysis in both modes. In the grade its
  change between shift and capture is timed only by the flow's shift
  scenes at 10 ns, with the flow's extraction. In releases 1.1 and 1.2
  `make scan-enable-timing` times it on the routed layouts with the
  sign-off's parasitics.
- The gap between the flow's extraction and sign-off's at the SRAM data
  inputs was analysed on the grade's layout f3, not on f4.
- A ring node whose valid register has no reset is caught only by the
  `ring_reset` test.
- Mutant survivors in run s20: 4, 21 and 28 in every configuration, and
  2 (the hashing multiplier's clock-gate enable, argued to change no
  output) in release 1.2's. In control, 92 in every configuration, 110
  (the candidate unit's `fire`) in release 1.1's, whose bench lacks 1.2's
  replay check, and 91 (the estimator's `diff_load` at the first pilot of
  a REG) in release 1.2's. 91 is argued, not proved, to change no output,
  and the sign-off's rule set it aside in the other two configurations.
- The step that moves delay cells to short branches runs before each hold
  repair, not after it.
- No register tells release 1.1 from 1.2 or from the grade, and during and
  just after a core reset the ring's status copies show counts from before
  it.
- A stuck SRAM clock gate is not seen by scan. The bench's beat compare
  lets unknown bits through, which `make sram-read-check` covers beside it.
- The DRC deck runs on the windows that the sign-off draws, about 1,190
  compare points of the RTL check rest on random cycles, and timing and
  power through the SRAMs rest on typical-only views.
- Flat timing of four copies and ATPG were not run.

## Targets

Figures of the 1.2 GHz grade come from run s20 (`make signoff RECORD=1`
on a clean checkout of commit 4b7474b), whose figures are in
`runs/signoff.csv` under `pdcch_1g2`, and from the grade's reports of run
s19's build, whose layout s20 rebuilt byte for byte; those of release 1.2
from s20 too. Run s28 rebuilt the same layouts and matched every recorded
figure, and the `scan_en` row comes from it. Release 1.1's figures are
release 1.2's but for the ECO's rows. The runs are recorded in runs/
(*Runs* and the release records).

| target | limit | 1.2 GHz grade | release 1.2 | state of the grade |
|---|---|---|---|---|
| core_clk period | 833 ps (grade), 941 ps (1.2) | 833 ps | 941 ps | as the limits |
| equalize_cycles x eq_lanes, full CORESET | at most 3,600 | 873 x 4 = 3,492 | 3,492 | met (sign-off goal) |
| CCE cycles per beat, bundles of six | at most 1.0 | 446 / 446 = 1.0 | 1.0 | met (sign-off goal) |
| die area, frozen outline | at most 40,676.5 um2 | 40,676.45 um2 | 40,676.45 | met (sign-off goal) |
| outline, ports, pins, pin order | release 1.2's (grade) | unchanged against 1.2's routed DEF | | met (sign-off frozen) |
| setup at SS, all modes | slack >= 0 | +9.8 ps func (worst `core_clk` register path +44.6 ps), +4.80 ns shift | +24.0 ps, +4.78 ns | met (sign-off slack) |
| hold at SS and FF, all modes | slack >= 0, 10 ps kept for flat timing | +29.9 ps at SS, +12.7 ps at FF, both modes | +29.8 / +12.8 ps | met, 12.7 ps kept |
| `scan_en` into scan enable pins, shift mode | setup and hold slack >= 0 | timed by the flow's shift scenes | +6,467.5 ps setup at SS, +47.6 ps hold at FF (`ring_clk` pins +6,467.5 and +71.0) | met in the flow |
| port budgets (RE 380 ps, CCE 420 ps, ring 5 ns) | as stated | core_clk port skew 22.5 ps at SS, 12.6 ps at FF (limit 41.65) | 25.4 ps | met (sign-off sdc, clocks) |
| SLVT share | at most 32% of cells | 15.3% of 57,984 cells, 68% of it in the equalizer; no SLVT clock gate | 0.0% | met (`make check-routed`, `make grade-cell-report`) |
| CCE read path | at most 5 cycles | 4 cycles, RTL assertion in every bench run | 4 | met (bench) |
| crossbar nets, median routed length | within 1.3 x Manhattan | 0.99 over 7,379 nets, 90th percentile 1.05 | 0.99 | met (`make check-crossbar-routes`) |
| static IR drop | at most 2% per rail | 0.73% on the worse rail (estimate: SRAM power) | 0.63% / 0.58% | met (sign-off ir) |
| DRC and LVS | none beyond a stock block's | 0 judged DRC markers, LVS clean | clean | met (sign-off drc, lvs) |
| power on the workload, TT | 29.0 mW (grade), 32.0 mW (1.2) | 24.6 mW (estimate: SRAM views) | 23.3 mW | met (sign-off power) |
| leakage of the cells, TT and SS | listed | 0.144 and 1.083 mW (0.064 and 0.624 in 1.2) | | `make grade-leakage` |
| cell area | 9,380 um2 (grade), 9,298 um2 (1.2) | 8,935 um2 | 8,930 um2 | met (sign-off figure) |
| gate-level runs of the bench | pass from every start state | 96 of 96 runs pass (12 tests, four starts, synthesized and routed netlists) | pass | met (sign-off gatesim) |
| ECO of 1.2: cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 | |
| status counters | FRAMES_DROPPED and AL_SKIPPED hold at 255 | as 1.2 (bench on RTL) | `test=saturate` passes on RTL, synthesis and routed netlist | met (bench, fault) |
| utilization | 46% at the start | 51.7% routed in the frozen outline | 51.7% | outline as frozen |
| cells | about 52,000 (ceiling 104,000) | 48,650 synthesized, 57,984 placed | 48,464 / 58,236 | within the ceiling |
| mutants | 85% caught, 70% in control | 90% (27 of 30), control 95% (19 of 20) | 86.7% (26 of 30), control 90% (18 of 20) | met (sign-off mutants) |

## Building and testing

CI runs `make ci` (through `.ci/run`): the reference model's own check, the
sign-off's lock, design, bench, mutant and coverage checks, the same lock,
design and bench checks of release 1.2's configuration on its patched copy,
the hashing carry-over check, the SRAM read data check, the flow through
scan stitching with its constraint, floorplan and equivalence checks, the
planted faults of the project's own checks and of the spare mapping, and
the sign-off's early check of the placed layout.

`make signoff` rebuilds release 1.1's layout to GDS, release 1.2's ECO on
it (the patched copy, its synthesis, the spare mapping, the routed change,
GDS and views) and the 1.2 GHz grade (its copy, synthesis, layout, GDS and
views), proves release 1.1's and the grade's netlists, stitched after
global placement, equal to their RTL, runs the whole sign-off of each
configuration, one after the other, and the project's own checks on the
ECO's and the grade's layouts beside them (`check-routed`,
`check-crossbar-routes`, `check-abstract`, `scan-sim`, `scan-capture-sim`,
`reset-sim`, `hash-check`, `sram-read-check`), times `scan_en` into every
scan enable pin of releases 1.1 and 1.2 with their sign-off runs'
parasitics (`scan-enable-timing`, with its planted fault), and gathers both
hand-off folders (`build/eco/status_saturate/handoff`,
`build/grade_1g2/handoff`); it passes only on SIGNOFF PASS from all three
configurations with every own check passing. `make grade-signoff` does the
grade alone, and the grade's flow targets are those of the block with a
`grade-` prefix (`make grade-route`, `make grade-cell-report` and so on).
`make eco-views` builds release 1.2's GDS, LEF, Liberty at SS, TT and FF
for the func and the shift mode, SDC of both modes, netlist and SPEF, and
`make grade-all-views` the same for the grade. `make views` and `make
handoff` do the same for release 1.1, and `make clock-report`, `make
worst-paths`, `make cell-report` and `make power-split` write their
reports of release 1.1's layout. `make help` lists the other targets.

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, KLayout's Python module, Verilator and the ASAP7 kit of the
OpenROAD flow scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `files.f` |
| `model/` | the bit-exact reference model and its check |
| `tb/` | the top-level testbench, the hashing and SRAM read data checks, the reset, scan shift and scan capture simulations, the SRAM models |
| `constraints/` | the SDC for the `func` and `shift` modes, and the grade's `func` SDC at 833 ps |
| `flow/`, `scripts/` | the layout stages, the hand-off views, the reports and the layout checks |
| `tests/cases/` | inputs written for the project's own checks and the sign-off's planted faults |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configurations of releases 1.1 (`pdcch.toml`), 1.2 (`pdcch_eco.toml`) and the 1.2 GHz grade (`pdcch_1g2.toml`), the locked limits and the pending list |
| `eco/` | release 1.2's ECO: its RTL and bench patches, spare mapping, layout script and make rules |
| `grade/` | the 1.2 GHz grade's settings and make rules |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
