# Dahlgren-PDCCH

The PDCCH DMRS channel estimator and candidate assembler of an NR handset
modem, one flat block (`pdcch`) on ASAP7 at 1.0625 GHz (941 ps). It takes the
REs of one CORESET from the FFT demapper on a 128-bit AXI4-Stream, estimates
the channel from the DMRS, equalizes the data REs into 7-bit QPSK LLRs with
four complex-multiply lanes, and hands the polar decoder one CCE (756 bits)
per beat for every candidate of up to ten search-space sets. Configuration
and status travel on an 8-bit register ring with its own clock. The block
holds eight SRAM macros and about 45,000 cells.

![placed layout](doc/images/pdcch_placed.png)

The block is **not signed off**. It is placed at 941 ps on a designed
floorplan; the clock tree, routing, GDS and the sign-off run come next.

## Targets

Figures from commit 5e3cf1b: the bench's `test=workload` run and placement
run p2 (*Runs* in runs/). Slacks at placement use ideal clocks.

| target | limit | measured | state |
|---|---|---|---|
| equalize_cycles x eq_lanes, full CORESET | at most 3,600 | 873 x 4 = 3,492 | met (bench) |
| CCE cycles per beat, bundles of six | at most 1.0 | 446 / 446 = 1.0 | met (bench) |
| setup at SS, func mode | WNS >= 0 | +42.4 ps before the clock tree | open: needs the routed run |
| hold at SS and FF, all modes | WNS >= 0 | +12.6 ps at SS before the clock tree | open |
| port budgets (RE 380 ps, CCE 420 ps, ring 5 ns) | as stated | constrained; early check passes | open: needs the routed run |
| SLVT share | at most 32% of cells | 0% (LVT cells, RVT clock gates) | met at placement |
| CCE read path | at most 5 cycles | 4 cycles, RTL assertion in every bench run | met (bench) |
| crossbar nets, median routed length | within 1.3 x Manhattan | not routed | open |
| static IR drop | at most 2% per rail | not analysed | open |
| utilization at the start | 46% | 46.0% at the floorplan, 49% placed | met |
| cells | about 52,000 (ceiling 104,000) | 44,856 synthesized | within the ceiling |

## Building and testing

CI runs `make ci` (through `.ci/run`): the reference model's own check, the
sign-off's lock, design, bench and mutant checks, the flow through scan
stitching with its constraint, floorplan and equivalence checks, and the
sign-off's early check of the placed layout. `make help` lists the targets,
among them `make synth`, `make place` and `make picture`.

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, Verilator and the ASAP7 kit of the OpenROAD flow scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `files.f` |
| `model/` | the bit-exact reference model and its check |
| `tb/` | the top-level testbench and the SRAM models |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | the layout stages and the floorplan check |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
