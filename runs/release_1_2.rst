Release 1.2: status counters held at 255, a metal-only ECO
==========================================================

Release 1.1 (commit a5b864f, runs s11 and s12) was signed off and handed
off. Firmware that polls FRAMES_DROPPED and AL_SKIPPED reads them as error
counts, and modulo 256 a burst of 256 errors between two polls reads as
none. Release 1.2 holds both counts at 255 until a core reset, and makes the
change on release 1.1's routed layout with spare cells and metal alone.
FRAMES_DONE still wraps. This was the first use of the spare cells and of
the ECO procedure (*PDCCH block specification*, ECO).

Test first
----------

The bench patch adds test ``saturate`` to the run
``+test=frame_errors,empty_coreset,saturate`` (the bench stays at 12 runs)
and makes the status checks expect ``min(count, 255)`` for the two error
counts and ``count mod 256`` for FRAMES_DONE. The test drives 260 dropped
frames (one beat on an unusable CORESET) and 258 frames on one-CCE
CORESETs whose nine sets skip four levels each, reads both registers below
255 and after, sees FRAMES_DONE wrap to 2, and then takes a core reset alone
after saturation, one in mid-traffic, and a dropped frame offered in the
first cycle after the release.

Run on release 1.1's RTL with the patched bench, in the simulator:

.. code-block:: text

   ERROR core cycle 37575: FRAMES_DROPPED reads 4, expected 255 for 260 frames dropped
   ERROR core cycle 37650: AL_SKIPPED reads 72, expected 255 for 9288 levels skipped
   BENCH FAIL 2 errors in test saturate

On the patched RTL every run passes, in the sign-off's bench, and in its
gate-level runs on the patched synthesis and on the ECO's routed netlist
from four starts each (run s13). The sign-off's fault
``wrapping_error_counts`` takes the limit out of the patched copy, and the
bench fails on it. The changed run takes 61 us of simulated time instead of
24 us, and all 12 runs about 7.8 s in Verilator. Mutants drawn from the
patched RTL: 26 of 30 caught (86.7%, bar 85%) and 18 of 20 in control
(90%, bar 70%), with no mutant drawn in the changed counter logic. Survivor
2 is new against release 1.1's draw: ``rst_n`` stuck at 1 in the enable of
the hashing multiplier's clock gate, which keeps the gate shut during a core
reset. The registers behind that gate (``product_low``, ``product_high``,
``product``) have no reset, are loaded in the first two cycles of every
HASH step and are read only in its third cycle, so clocking them during a
reset changes no output. We argue that the mutant is equivalent, as for
21 and 28 of release 1.1; the sign-off's prover did not decide it within
its time, and no test can catch it. Coverage is 99.07% of lines
and 98.37% of branches, as in 1.1.

The patch
---------

``eco/status_saturate/rtl.patch`` adds ``&& frames_dropped_q != 8'hFF``
and ``&& al_skipped_q != 8'hFF`` to the two counters' enables in
``rtl/pdcch_config_sync.sv``. ``bench.patch`` changes ``tb/pdcch_tb.sv``
and ``design.json`` as above. make copies ``rtl/``, ``tb/``, ``model/`` and
``design.json`` to ``build/eco/status_saturate/tree``, applies both
patches there and synthesizes the copy with the flow's own script (48,464
cells against release 1.1's 48,359; the synthesis is not incremental, so
the counts differ by more than the change).

Mapping
-------

``map_spares.py`` cut each counter's cone at registers and ports and
simulated both netlists over all 4,096 patterns of its 12 inputs (the eight
count bits, the event register, the reset synchronizer and the ports
``core_rst_n`` and ``test_mode``). Release 1.1's routed cones have 50 and 47
gates, the new synthesis 37 each, and all 16 next states changed. The
mapping that it wrote, all in cluster 12, whose centre is 2 to 11 um from
the counters:

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - instance
     - cluster
     - function
     - nets
   * - ``_057512_``
     -
     - moved
     - output ``Y`` from ``_016174_`` to ``eco_frames_dropped_old``
   * - ``spare_12_nor_0``
     - 12
     - NOR2
     - A ``_016196_``, B ``_016193_``, Y ``eco_frames_dropped_0``
   * - ``spare_12_mux_0``
     - 12
     - AO22
     - A1 ``net3417``, A2 ``eco_frames_dropped_old``, B1 ``net3417``,
       B2 ``eco_frames_dropped_0``, Y ``_016174_``
   * - ``spare_12_inv_0``
     - 12
     - INV
     - A ``_010671_``, Y ``eco_al_skipped_0``
   * - ``spare_12_inv_1``
     - 12
     - INV
     - A ``_016172_``, Y ``eco_al_skipped_1``
   * - ``spare_12_nand_0``
     - 12
     - NAND2
     - A ``_016070_``, B ``eco_al_skipped_1``, Y ``eco_al_skipped_2``
   * - ``spare_12_nand_1``
     - 12
     - NAND2
     - A ``eco_al_skipped_0``, B ``eco_al_skipped_2``, Y ``eco_al_skipped_3``
   * - ``_057476_``
     -
     - rewired
     - pin A from ``_010671_`` to ``eco_al_skipped_3``

The increment's existing terms serve as they stand: ``_016193_`` is the
inverted carry into bit 7 and ``_016196_`` and ``_016172_`` are bit 7 of
the count plus one. The mapping was simulated again with its edits over all
patterns and gave the new next state of all 16 registers.

Spares left: every cluster but 12 keeps its 2 inverters, 2 NANDs, 2 NORs,
1 mux, 2 buffers and 2 flops; cluster 12 keeps 1 NOR, 2 buffers and 2
flops. In all 282 are left: 46 inverters, 46 NANDs, 47 NORs, 23 muxes, 48
buffers and 48 flops.

Routing, and holding the layers above M4
-----------------------------------------

The first mappings were routed before the mapping knew which nets have
wires above M4. Each attempt was judged with ``signoff run --only frozen``
against release 1.1's DEF, holding V4 to M9:

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - try
     - what was done
     - frozen layers
   * - a1
     - rewire ``_057512_/A`` off ``_010672_`` (the inverted frame-drop
       event); every touched net's wires destroyed; all kept to M2 to M4
     - V4 and M5 changed: ``_010672_`` lost its VIA45 at (159.276, 70.188)
   * - a2
     - as a1, but nets that only gained a pin keep their wires
     - the same: ``_010672_`` still lost a pin, and lost its wires
   * - a3
     - new driver for ``_016174_``, so ``_010672_`` only gains a pin; layer
       range only on unwired nets
     - V4 and M5 changed: the router routed ``_010672_`` anew, then gave
       new branches of ``_010672_``, ``_016193_`` and ``net3417`` a VIA45
   * - a4
     - the mapping keeps off nets with wires above M4 and keeps the old
       driver on a net of its own; every touched net kept to M2 to M4, and
       nets that only gained a pin keep their wires
     - V4 to M9 unchanged

The cause in a1 to a3 was the frame-drop event's net, which reaches the
counter on M4 through a short M5 jog: any edit that cut a pin from it, or
a layer range on it, rerouted it whole. a4 reads the event through the old
AND gate's output instead, so that net is never touched. The router's
report of a4 (run e1):

.. code-block:: text

   eco: 6 spares used, 14 nets touched, 3 of them were wired
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M4
   Metal Spacing        1
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   10_final: setup WNS 20.7 ps, TNS 0.0 ps at SS; hold WNS 30.5 ps at SS, 13.8 ps at FF (TNS 0.0, 0.0); cell area 20069 um2, utilization 51.7%; shift mode setup WNS 4780.7 ps, hold WNS 30.5 ps at SS, 13.8 ps at FF; router DRC 0; 6 spares used, 14 nets rerouted

.. image:: ../doc/images/pdcch_eco.png
   :alt: the counters, cluster 12 and the touched nets

The picture (``make eco-picture``, from the ECO's DEF) shows the window
from (138, 60) to (172, 78) um: the 16 counter flops in yellow, the six
used spares in red beside the rest of cluster 12 in magenta, and the whole
of every touched net on M2 (blue), M3 (green) and M4 (orange), old branches
included.

Three nets lost a pin (``_016174_``, ``_010671_`` and the tie net
``spare_12_low``) and were routed anew. Six new nets were routed, and five
nets that only gained a pin kept their wires and got a branch. The stage
took 2 minutes on 8 threads.

Frozen figures
--------------

From the sign-off's frozen check (run s13), against release 1.1's
``10_final.def``: ports, placement, base layers, pins, pin order, outline
and clock tree unchanged; layers V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9
with 0 changes; ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=14``. ``changed_layers.py`` counts the nets
whose wiring changed on the other layers: V1 14, M2 14, V2 13, M3 13, V3 8,
M4 8, and none on M1. A chip that has release 1.1 needs new masks for V1 to
V3 and M2 to M4 only.

Timing of the new paths
-----------------------

The worst paths through the new nets, timed by the ECO stage on its own
extraction (``reports/10_final_eco_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - scene
     - check
     - slack
     - path
   * - SS, func
     - setup
     - +271.5 ps
     - ``u_core_reset_sync.stage_q[1]`` to ``frames_dropped_q[3]``
   * - SS, func
     - hold
     - +121.9 ps
     - ``u_candidates.ev_al_skip`` to ``al_skipped_q[5]``
   * - FF, func
     - hold
     - +64.4 ps
     - ``u_candidates.ev_al_skip`` to ``al_skipped_q[5]``
   * - SS, shift
     - setup
     - +9,429.5 ps
     - ``al_skipped_q[0]`` to ``al_skipped_q[6]``
   * - FF, shift
     - hold
     - +64.4 ps
     - ``u_candidates.ev_al_skip`` to ``al_skipped_q[5]``

The block's worst paths are those of release 1.1 (hashing multiply for
setup, an RE-buffer write for hold at FF).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (s11)
     - release 1.2 (s13)
   * - setup at SS, func
     - +24.0 ps
     - +24.0 ps
   * - hold at SS / FF, both modes
     - +29.8 / +12.8 ps
     - +29.8 / +12.8 ps
   * - port register skew, core_clk, SS
     - 25.4 ps
     - 25.4 ps
   * - IR drop VDD / VSS
     - 0.63% / 0.58%
     - 0.63% / 0.58%
   * - power on the workload, TT
     - 23.26 mW
     - 23.26 mW
   * - cell area
     - 8,930.4 um2
     - 8,930.4 um2 (no cell changed)
   * - wire length
     - 467,690 um
     - 467,790 um
   * - synthesized cells
     - 48,359
     - 48,464 (patched synthesis, the equivalence reference)
   * - mutants, all / control
     - 90% / 90%
     - 86.7% / 90%
   * - spare cells free
     - 288
     - 282

Sign-off
--------

Run s13 was the whole sign-off of the ECO's first complete layout (e1) in
the working build: every check passed but ``record``, which had no row yet
for the new configuration (``runs/signoff.csv has no row for pdcch-eco``).
Lines of its report:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 755 s
   PASS  equiv        6 of 6 items passed, 992 s
           registers pass 10983 of 10983 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 3369 s
   PASS  goals        7 of 7 items passed, 0 s
           cells_added pass 0 (at most 0)
   PASS  faults       1 of 1 items passed, 132 s
   PASS  slack        39 of 39 items passed, 1568 s
   PASS  gatesim      24 of 24 items passed, 1668 s

The project's own checks on e1 (``make eco-own-checks``) all passed:

.. code-block:: text

   FLOORPLAN CHECK PASS: build/eco/status_saturate/route/10_final.def
   CROSSBAR ROUTES PASS: median ratio 0.99, 90th percentile 1.02, 7656 nets, limit 1.3
   ABSTRACT ACCESS PASS: 978 of 978 pins
   SCAN SHIFT PASS: 16 chains
   SCAN CAPTURE PASS: 1391 ring bits after the core capture, 9579 core bits after the ring capture
   RESET X PASS: 662 core and 62 ring cycles, cce_ready 0
   hash check: 12 runs passed
   sram read check: 12 runs passed

A failed release run, s14
-------------------------

Run s14 was ``make signoff RECORD=1`` on a clean checkout of commit 94b2b1e
with an empty build folder. Release 1.1's layout was rebuilt byte for byte
(``10_final.def`` and ``10_final.v`` equal to run s11's), and the ECO's
mapping and DEF equal to those of e1. Its sign-off of release 1.1 gave
``SIGNOFF PASS pdcch: 29 passed``, but the own checks on the ECO layout,
which run beside the sign-off, failed:

.. code-block:: text

   map spares: u_config_sync.frames_dropped_q: 8 registers, 49 gates in the old cone, 37 in the new, 12 inputs, next state changed in 0
   map spares: u_config_sync.frames_dropped_q has the same next state in both netlists
   own check check-routed: FAIL
   own check scan-capture-sim: FAIL

The own checks were called with ``RTL_FILE_LIST`` pointing at the patched
copy, for the simulations. The synthesis stamp of the frozen sources reads
the same variable, so the first check's make resynthesized release 1.1 from
the patched RTL and rebuilt its layout under both sign-off runs. The ECO
mapping then compared the patched netlist with itself, and scan capture ran
the ECO netlist against chains of the rebuilt layout. Run s14 was stopped,
and its figures are not used. The simulations now take their RTL from
``SIM_RTL_LIST`` (commits 3c29a39 and 03e598c), which leaves the synthesis
stamp alone, and the release run was made again from commit 03e598c.

The release run, s15
--------------------

Run s15 was ``make signoff RECORD=1`` on a clean checkout of commit
03e598c with an empty build folder, 14 sign-off cores. It rebuilt release
1.1 (``10_final.def`` and ``10_final.v`` equal to run s11's) and the ECO
(mapping and DEF equal to e1's), ran both configurations one after the
other with the own checks on the ECO layout beside them, and wrote the
ECO's hand-off folder. Release 1.1's 23 recorded figures came out as
recorded, and the 23 of ``pdcch-eco`` were written to ``runs/signoff.csv``
(which is why the hand-off manifest names commit 03e598c "with uncommitted
changes": the run itself wrote the record). ``make signoff`` exited 0.

.. code-block:: text

   SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       17 of 17 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 2659 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 100 s
   own check check-routed: pass
   own check check-crossbar-routes: pass
   own check check-abstract: pass
   own check scan-sim: pass
   own check scan-capture-sim: pass
   own check reset-sim: pass
   own check hash-check: pass
   own check sram-read-check: pass

Its figures are those of s13 to the last digit: setup +24.0 ps (func, SS)
and +4.78 ns (shift), hold +29.8 ps at SS and +12.8 ps at FF in both modes,
IR drop 0.63% and 0.58%, core_clk port skew 25.4 ps, power 23.26 mW, cell
area 8,930.4 um2, mutants 86.7% and 90% (survivors 2, 4, 21 and 28, and in
control 92 and 110, with 91 set aside by rule), coverage 99.07% and 98.37%.
Survivor 110 (``!group_done`` stuck at 0 in the candidate unit's ``fire``)
is new in this draw and was not looked into.

The manifest's notes:

.. code-block:: text

   mask layers changed against release 1.1: V1 (14 nets), M2 (14 nets), V2 (13 nets), M3 (13 nets), V3 (8 nets), M4 (8 nets); unchanged by the frozen check: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
   spares used: inv 2, mux 1, nand 2, nor 1;spares left: buf 48, flop 48, inv 46, mux 23, nand 46, nor 47

The release run, s16
--------------------

Run s16 was ``signoff run signoff/pdcch_eco.toml --release`` on s15's build
and record, 15 cores:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 116 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pdcch-eco: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is pending. Release 1.2 is signed off.

Not checked
-----------

- The release run of release 1.1's configuration was not repeated at
  1.2's commit. Its layout in s15 is s11's to the byte, s15 gave it
  SIGNOFF PASS with every recorded figure unchanged, and s12 is its release
  run.
- No bench run puts a counted event in the same cycle as a core reset's
  assertion. The reviewer checked that case on the cones and in a unit
  simulation only.
- Survivor 2 is argued equivalent and not tested. Survivor 110 was not
  looked into. 4, 21, 28 and 92 are carried over from release 1.1.
- The shift-mode timing models were written, but no top was timed with
  them. The writer leaves out the hold exceptions between the clocks on
  D pins.
- The carry-overs of release 1.1 stand: DRC on the windows that the
  sign-off draws, 1,188 compare points on random cycles, typical-only SRAM
  views, no flat timing of four copies, no ATPG.
