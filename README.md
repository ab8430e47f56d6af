# Dahlgren-PDCCH

The PDCCH DMRS channel estimator and candidate assembler of an NR handset
modem, one flat block (`pdcch`) on ASAP7 at 1.0625 GHz (941 ps). It takes the
REs of one CORESET from the FFT demapper on a 128-bit AXI4-Stream, estimates
the channel from the DMRS, equalizes the data REs into 7-bit QPSK LLRs with
four complex-multiply lanes, and hands the polar decoder one CCE (756 bits)
per beat for every candidate of up to ten search-space sets. Configuration
and status travel on an 8-bit register ring with its own clock. The block
holds eight SRAM macros and about 46,000 cells.

![placed layout](doc/images/pdcch_placed.png)

The block is **not signed off**. It is placed, clock-tree built and routed
at 941 ps on a designed floorplan, and its first whole sign-off run (s1)
passed 23 checks and failed five: an unlisted structure item, the core reset
crossing, 16 DRC markers of one M7 width rule, the register-by-register RTL
comparison of the equalizer, and the figure record. The structure and crossing
faults are fixed, and both checks pass on the routed layout r3 of the fixed
RTL; the other three stand in `signoff/pending` with their causes, for the
next whole run.

## Targets

Sign-off figures come from run s1 (routed layout r2, RTL 5defa0b) and bench
figures from the `test=workload` run at the same RTL; both are recorded in
runs/ (*Runs* and *First full sign-off run*).

| target | limit | measured | state |
|---|---|---|---|
| equalize_cycles x eq_lanes, full CORESET | at most 3,600 | 873 x 4 = 3,492 | met (sign-off goal) |
| CCE cycles per beat, bundles of six | at most 1.0 | 446 / 446 = 1.0 | met (sign-off goal) |
| setup at SS, all modes | slack >= 0 | +41.7 ps func, +4.6 ns shift | met (sign-off slack) |
| hold at SS and FF, all modes | slack >= 0 | +5.9 ps worst (FF) | met (sign-off slack) |
| port budgets (RE 380 ps, CCE 420 ps, ring 5 ns) | as stated | port skew 12.5 ps | met (sign-off sdc, clocks) |
| SLVT share | at most 32% of cells | no SLVT cell in the flow's libraries | met; own count script still to write |
| CCE read path | at most 5 cycles | 4 cycles, RTL assertion in every bench run | met (bench) |
| crossbar nets, median routed length | within 1.3 x Manhattan | not measured | open |
| static IR drop | at most 2% per rail | 0.96% (estimate: SRAM power) | met (sign-off ir) |
| DRC and LVS | none beyond a stock block's | LVS clean; 16 M7.W.2 markers | open |
| utilization at the start | 46% | 46.0% at the floorplan, 50.6% routed | met |
| cells | about 52,000 (ceiling 104,000) | 46,240 synthesized | within the ceiling |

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
