Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it, working concrete cases through it. The specification that followed
(*PDCCH block specification* and *Interface of the PDCCH block*) was then
reviewed the same way before its RTL was complete. Each row gives the
failing case, the fix, and the bench run or flow run that covers it. Runs of
the testbench are named by their plusargs (``test=workload`` and so on).
Every bench run named here passes on the frozen RTL (commit 71582fe) in the
sign-off's bench check of run s2, and on its routed netlist in the gate-level
check of the same run. Flow runs are named as in *Runs*.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - CORESET ``n`` is still being assembled when CORESET ``n+1`` starts,
       so a snapshot applied between CORESETs never finds a gap or changes
       ``n`` mid-assembly; hashing for slot ``s+1`` overwrote ``Y`` of
       slot ``s``.
     - Each LLR half has its own context, filled at the frame's start and
       when its hashing ends.
     - ``test=commit``
   * - R2
     - serious
     - The last read of CORESET ``n`` is issued and its half released;
       ``cce_ready`` drops for 300 cycles and equalization of ``n+2``
       overwrites the half, so replayed beats carry ``n+2``'s LLRs.
     - A half is released only when the beat with the CORESET's final
       ``cce_last`` is taken.
     - ``test=backpressure``
   * - R3
     - serious
     - A registered ``re_tready`` with a synchronous reset is still high
       at the next edge and a beat is lost; a held CCE beat's clock gate
       stays closed, so a stale beat is taken after the reset.
     - ``re_tready`` and ``cce_valid`` are ANDed with the synchronized
       reset, which asserts asynchronously, and the reset forces every
       clock-gate enable on.
     - ``test=core_reset``; the four-state reset simulation of the routed
       netlist (``make reset-x``)
   * - R4
     - serious
     - After a core reset ``re_tready`` rises before the first snapshot,
       and a frame is taken with no configuration.
     - ``re_tready`` stays low until the first snapshot has arrived.
     - ``test=core_reset``
   * - R5
     - serious
     - At four lanes, a REG's five words in one bank take five cycles,
       960 cycles for a CORESET, 3,840 lane-cycles against 3,600.
     - REG ``r`` is in bank ``r mod 4``; the equalizer reads two banks in
       the cycle where a REG ends.
     - ``test=workload`` at the chosen lane count; synthesis of four lanes
       (run p2, *Equalizer lanes*)
   * - R6
     - serious
     - LS sums of three pilots need 19 bits per component, 76 per REG,
       against a 64-bit word.
     - Sums are rounded half up to 16 bits before the write, in the model
       too.
     - ``test=full_scale``
   * - R7
     - serious
     - An LLR write takes bank 1 while CCE 0 of an AL 2 candidate is
       issued; it is reissued after CCE 1 and the beats leave out of order.
     - Writes are announced a cycle ahead and no read issues in that cycle.
     - ``test=overlap``
   * - R8
     - serious
     - An AL 16 candidate at full rate spans 15 cycles from first to last
       beat, so the ratio reads 15/16.
     - The window counts last minus first plus one.
     - ``test=workload``
   * - R9
     - minor
     - The finalize pass needs 450 to 520 accesses, so ``re_tready`` is
       low for about 2,300 cycles, not 1,900.
     - The specification derives the figure.
     - ``test=workload``
   * - R10
     - minor
     - A stage of 800 ps of library delay misses by 66 ps at SS; the
       hashing step had two cycles for a two-stage multiply.
     - The stage budget is 735 ps, and a hashing step takes three cycles.
     - placed runs p2 and p3 and routed run g1 at SS (*Runs*)
   * - R11
     - minor
     - The keep-out rule rejected back-to-back RE-buffer pairs, and three
       stacked LLR banks were said to need 148 um.
     - Back edges may abut; 140 um abutted, 168 um with channels.
     - floorplan check in CI, and on the routed layout g1

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - ``A_p`` was taken from the local CORESET id. A UE with CORESETs 1
       and 4 needs 39829 for both; CORESET 4 got another constant and
       every UE-specific candidate moved (CCE 20 became 13 or 28).
     - ``A_p`` follows the configured CORESET number in CS_SHIFT_HI.
     - ``test=commit``, random runs
   * - F2
     - serious
     - Hashing by ``n_s + 1`` steps takes up to 768 cycles; a 6-RB,
       one-symbol frame in slot 200 is equalized long before, and the next
       frame restarts the single hashing unit.
     - Square and multiply with the squares of ``A_p`` as constants, at
       most 47 cycles, and a hashing job kept for each LLR half, so a new
       frame never cancels the hashing of one already claimed.
     - random runs
   * - F3
     - serious
     - A commit lands while the first beat waits for the pilot generator;
       the pilots use the old ``N_ID`` and the frame the new one.
     - A frame binds to the snapshot held when its first beat is taken, and the pilot generator is positioned after that beat.
     - ``test=commit``
   * - F4
     - serious
     - The overlap rate of 17 in 18 holds only at two lanes.
     - One write every ``36 / EQ_LANES`` cycles; lanes are 1, 2 or 4.
     - ``test=overlap``
   * - F5
     - minor
     - The finalize time was not given.
     - Derived in the specification from the access count.
     - ``test=workload``
   * - F6
     - serious
     - The specification lacked clocks, resets, scan, the stage budget and
       the floorplan figures.
     - Sections added.
     - reading
   * - F7
     - serious
     - After a commit and a later uncommitted write, a core reset could
       bring either value.
     - The post-reset snapshot carried the registers' values when it was
       sent. The second review of the plan (case S3 below) replaced that by
       the configuration of the last commit.
     - ``test=core_reset``, ``test=uncommitted_reset``
   * - F8 to F22
     - minor
     - Replay gap, idle bound, queued commits, CONTROL bits, both resets,
       ring-reset outcome, torn status reads, AL_SKIPPED count, maxima for
       latencies, reset during a candidate, interleaver ranges, ring output
       gating, cycles per CCE, burst window, ring byte details.
     - Each stated in the interface note.
     - ``test=ring_reset``, ``test=commit``, ``test=frame_errors``,
       ``test=backpressure``

Review of the changes after integration
---------------------------------------

Four changes followed the specification's review: four equalizer lanes,
hashing by square and multiply on the configured CORESET number, a
registered ring output, and a snapshot asked for only after the core reset.
They were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A commit's snapshot is still pending when the core reset asserts 5 ns
       after it, and a later write is not committed. The core took the old
       commit after the release and stopped asking, so the first frame saw
       the commit or the later write depending on 15 ns of timing.
     - The ring marks a snapshot started while the core asks, and the core
       waits for a marked one.
     - ``test=core_reset``
   * - D2
     - serious
     - The interface note said that the core asks for its snapshot from the
       moment its reset asserts, while the RTL asks after the release.
     - The interface note states the rule of the RTL.
     - reading
   * - D3
     - serious
     - A ring reset asserted 0.5 ns before an edge resets half of the
       output byte's bits; the next copy takes a corrupted byte as valid
       and writes a value nobody sent.
     - The ring's data register has no reset, so a byte is whole or not
       valid; ``ring_out_valid`` falls at the first or second edge.
     - ``test=ring_reset``
   * - D4
     - minor
     - The workload run failed only above 1,800 equalize cycles at four
       lanes, twice the bound.
     - The bench holds ``equalize_cycles * eq_lanes`` to 3,600.
     - ``test=workload``

Second review of the plan
-------------------------

A second reading of the plan against the requirements, after the RTL freeze,
gave four cases. Each got a directed bench run, which was run on the frozen
RTL first. Two held already, and two failed and were fixed in the RTL, the
interface note and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - CORESET 0 is held by ``cce_ready`` low while a small CORESET 1 is
       equalized into the other half, and frame 2 starts. If a half's
       context were filled at the frame's start, CORESET 0's remaining
       beats would carry frame 2's tags.
     - None needed. A frame's context is kept as a pending context with its
       own hashing job, and is copied into a half only when equalization
       claims that half after its release.
     - ``test=held_half``, which passed on the frozen RTL
   * - S2
     - serious
     - A CORESET that gives no candidate (6 RBs by 1 symbol with only AL 4,
       or a CORESET id with no set) never sends a final ``cce_last``, so
       its half would never be released and the third such frame would
       hang the block.
     - None needed. A half whose candidate list is empty is released once
       its generation ends.
     - ``test=empty_coreset``, which passed on the frozen RTL
   * - S3
     - serious
     - Configuration A is committed, part of B is written without a commit,
       and the core is reset alone. The answer to the core's request
       carried the live registers, so frames ran on a mix of A and B.
     - The snapshot holding register is loaded from the registers only by
       a commit's snapshot and is sent again as the answer, with the reset
       values after a ring reset.
     - ``test=uncommitted_reset`` (failed on the frozen RTL),
       ``test=core_reset``
   * - S4
     - serious
     - A CORESET with a gap in its RB groups (CRBs 0 to 5 and 12 to 17)
       got the pilots of CRBs 6 to 11 above the gap, so every estimate and
       LLR there was wrong, and a model written from the same plan agreed.
     - A 45-bit group map per CORESET (CS_GROUPS). The pilot generator jumps
       across each gap while ingest holds the beat, and all-contiguous
       averages end at the gaps.
     - ``test=gaps`` (failed on the frozen RTL), with a sign check that
       does not use the model; the model's own check

Review of release 1.1
---------------------

Release 1.1 clocks each SRAM through a clock gate, orders the scan chains by
clock leaf after the tree, leaves hold between the clocks untimed on
functional data in shift mode and repairs hold with the kit's delay cells.
These changes were reviewed the same way, by a reviewer who had no part in
them, working cases through the requirements, the specification and the
routed layout of run g5. It found no serious fault. The cases worked without
a fault were ``ce`` rising and falling around the gate's latch, the first
cycle after a reset and an access in it, power-up with an unknown ``ce``,
the gate's enable timing at SS and FF, shift and capture with the gated
clocks, equivalence, the chain order and its shift simulation, and the
shift-mode exception under the capture protocol.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - minor
     - The SRAM clock taps aim 60 ps ahead of the mean register arrival at
       SS, but the routed leads were 20 to 44 ps. The first pass tapped the
       trunk, which raised the mean by 27 ps, and the second accepted late
       arrivals for shorter tap wires.
     - None in the flow. The leads that were reached are stated in the
       specification and the integration notes, and hold into the macros
       is repaired where it fails.
     - sign-off slack at FF; ``make clock-report``
   * - T2
     - minor
     - The specification said that no register takes the held read data of
       an idle macro, but during a core reset the read-data registers'
       enables are forced on and they take it.
     - The specification says so, and that each is loaded again by a read
       before use.
     - ``test=core_reset``, ``make sram-read-check``
   * - T3
     - minor
     - With the macro clock gated, the SRAM models' unknown read data
       after an idle edge is never reached, so a register that loads its
       read data a cycle late passes the bench. The bench's beat compare
       also lets unknown bits through.
     - ``make sram-read-check`` runs the bench with read data made unknown
       outside the cycle after a read, and fails on any unknown bit of a
       CCE beat.
     - sign-off fault ``late_read_load``, which the plain bench passes
   * - T4
     - minor
     - The SRAM clock gates drive only the macros' clock pins, which scan
       does not observe, so a gate stuck closed is not found by scan.
     - None. The integration notes state the gap.
     - not covered

Review of release 1.2
---------------------

Release 1.2 holds FRAMES_DROPPED and AL_SKIPPED at 255, made as a metal-only
ECO on release 1.1's routed layout. A reviewer who had no part in it read the
RTL and bench patches, the spare mapping script, the layout script, the
mapping it produced and the interface text against each other. It found no
fault in the function. It worked each counter at 254 and at 255 with an
event, at 255 with events in consecutive cycles, an event in the cycle of the
core reset's assertion and in the first cycle after its release, and a ring
read while the copy is renewed. It compared both counters' cones of the ECO's
routed netlist with the saturating rule over all 4,096 patterns of their 12
inputs (no mismatch, and five on release 1.1's netlist), found no loop, no
undriven input and no old gate left unused, and ran the patched bench on the
ECO's routed netlist in the simulator (every run passed; ``saturate`` failed
on release 1.1's netlist).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - minor
     - A counter at 254 takes an event, the core's status register takes
       255 and raises its request, and the core reset is asserted one
       cycle after the ring's first synchronizer stage has caught the
       request. The ring still completes the renewal, so during the reset
       its copy reads 255, where the interface said it kept the value from
       before.
     - The interface (Status registers) says that the copies show counts
       from before the reset, possibly those of a renewal that the reset
       cut short, until the first renewal after the release.
     - not covered by a bench run (a unit simulation of the reviewer's)
   * - E2
     - minor
     - The spare mapping checked only the changed registers, so an edit on
       a net that also fed another register would have changed that
       register without notice (a two-register case of a shared AND gate).
       Release 1.2's mapping is not affected.
     - The mapping refuses edit points whose changed nets reach anything
       outside the changed registers' cones.
     - ``make map-spares-fault`` (CI) on ``tests/cases/map_spares``
   * - E3
     - minor
     - The specification's mapping table called two nets carry terms, but
       both are bit 7 of the count plus one. Read literally, the counter
       would hold at 128.
     - The table names them as such.
     - not needed
   * - E4
     - minor
     - The interface said that FRAMES_DROPPED counts every dropped frame,
       which a counter held at 255 does not.
     - The sentence refers to the limit in release 1.2.
     - ``test=saturate``
   * - E5
     - minor
     - The integration notes said that every spare has its inputs tied
       low, 288 in all, after six were used.
     - The notes give the used spares and what is left by kind.
     - not needed
   * - E6
     - minor
     - No register tells release 1.1 from 1.2 (ID and LANES are equal), so
       a host reading 255 can't tell whether the count holds or wrapped.
     - The interface says so, and that a driver takes the release from the
       chip's documentation. No further ECO was made for it.
     - not covered

Review of the 1.2 GHz grade
---------------------------

The grade runs ``core_clk`` at 833 ps with release 1.2's function and pins.
A reviewer who had no part in it read the grade's constraints against
release 1.2's, its settings and Vt plan, its sign-off configuration and the
first whole sign-off of its layout (run s17), and timed that layout in
sessions of its own on the sign-off's database and parasitics, one corner
each. It worked FF hold on the cones that took SLVT (least 13.6 ps in both
modes), the SRAM paths (202 ps of setup into the macros at SS, 471 ps on
their read data, 131 ps of hold at FF on it, and 221 ps on the SRAM gates'
enables), the clock-gate enables (``cce_ready`` into the output register's
gate +37.3 ps, ``re_tvalid`` into ingest's gates +78.5 ps), the 833 ps
bounds of the resets and crossings (least +16.6 ps, from ``scan_in[4]`` to
the first flop of its chain) and the port budgets (RE inputs +50.1 ps,
``cce_ready`` +37.3 ps, port register skew 33.0 ps). The grade's SDC
differs from release 1.2's only in the period and the three bounds, and
every exception keeps its reason.

Rows G3 to G6 were found after that review, in the grade's own figures,
and were fixed or explained in run f4 (record *Release 2.0: the grade's
clean-up in run f4*). Rows G7 and G8 came with the bench's adoption and
apply to all three configurations (records *Bench: ring checks armed by the
ring reset* and *RTL checks at a random start*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - Hold at FF in both modes is 9.4 ps, below the 10 ps kept for the
       chip's flat timing, from ``u_ingest.rebuf_wdata[102]`` into
       ``u_re_buf_1.u_macro/wd_in[102]``: data at 221.6 ps against a
       required 212.2 ps (macro clock at 165.5 ps, 50 ps library hold,
       8 ps uncertainty, 11.3 ps of reconvergence credit). The flow's own
       extraction gave 12.1 ps on the same path, and its hold ECO stopped
       at 12 ps.
     - The grade's hold ECO aims at 15 ps.
     - run s18, sign-off slack at FF in both modes
   * - G2
     - serious
     - Gate-level runs fail at core cycle 4 with ``ring_out_valid without a
       byte on ring_in one cycle before``. At 833 ps the bench's
       ``start_resets`` arms its checks at 2.916 ns, three core edges after
       the resets at 1 ns, and the first ``ring_clk`` edge comes at
       3.217 ns, so the ring monitor judges the node's output register in
       its start state. At 941 ps the bench arms at 3.294 ns, after that
       edge. The sign-off's final-netlist bench fails at 0.833 ns and
       passes at 0.941 ns from the same start.
     - None in the grade, which keeps release 1.2's function. The
       interface lets ``ring_out_valid`` fall at the first or second
       ``ring_clk`` edge of the reset. The bench's ring checks now start
       at the third ``ring_clk`` edge of the ring reset, counted on
       ``ring_clk``, so they hold at any core period (row G7).
     - run s20: the sign-off's gatesim of ``pdcch_1g2`` passes, 24 of 24
       items (every test from four starts on both netlists); the bench
       before the change failed 60 of the 96 runs (record *Bench: ring
       checks armed by the ring reset*)
   * - G3
     - minor
     - The flow left ``scan_en`` free in func mode, so at 833 ps it timed
       the pin's 380 ps budget into about 11,000 scan-enable pins, and
       timing-driven global placement built a tree of 1,524 buffers
       (1,574 routed, release 1.2 has 787). Sign-off holds ``scan_en`` by
       case analysis in both modes.
     - The grade's copy of the flow holds ``scan_en`` low in func mode and
       times it free in shift-mode scenes at 10 ns once the tree stands, so
       its hold into the scan-enable pins is still repaired.
     - run f4: 411 buffers routed (``make grade-cell-report``)
   * - G4
     - minor
     - Synthesis sized 37 clock gates as SLVT and repair swapped more, so
       f3 had 70 SLVT clock gates among LVT tree buffers, whose delay
       does not move alike with theirs over the corners (run s18:
       ``core_clk`` port register skew 33.0 ps at SS, 20.2 ps at FF).
     - The grade bars SLVT clock gates in synthesis and in every repair. No
       clock gate of the grade needs SLVT, as the output register's gate
       enable (``cce_ready``) meets 833 ps with an LVT gate (97.7 ps of
       setup slack at SS in s19).
     - run f4: no SLVT clock gate; s19: port register skew 22.5 ps at SS,
       12.6 ps at FF
   * - G5
     - minor
     - f3's worst setup path (+8.1 ps at SS, into
       ``u_equalizer.weighted[0][35]``) ended in two delay cells (58 ps at
       SS). Only the path from ``product_high[0][27]`` into the end's last
       gate (one XNOR) asked for them, and the next four ``core_clk`` ends
       were alike.
     - Before each hold repair, an end under 40 ps of setup slack gives up
       the delay cells in front of it, and its delay goes on the pin nearest
       the end on its worst hold path that keeps the end's setup slack. On
       f3's ECO database that end went from +4.0 to +60.8 ps of setup in
       the flow's timing, with 15.9 ps of hold at FF.
     - s19: the five worst ``core_clk`` paths (+44.6 to +52.1 ps at SS)
       end in no delay cell
   * - G6
     - minor
     - The flow read 2.7 ps more hold than sign-off at FF at
       ``u_re_buf_1.u_macro/wd_in[102]`` (12.1 against 9.4 ps), where
       release 1.2 showed about 1 ps. Sign-off extracts the layout once
       for every corner, with 8% less total capacitance but 58% more
       coupling than the flow's extraction, puts each straight wire's
       coupling at its far node, and its timer loads the SRAM clock gate
       with the whole 25 fF pin. The SRAM's capture clock comes later:
       about 1.5 ps from the extraction (0.9 ps from the layers' totals,
       0.6 ps from the far-node coupling) and 0.85 ps from the timer, at
       f3's worst SRAM end.
       In release 1.2 the gap was larger at most SRAM pins (3.2 ps mean)
       but hidden by hold cells that left those pins 2.4 ps above the
       flow's worst slack.
     - None needed. The grade's hold ECO margin of 15 ps covers it. A
       flow that wants sign-off's figure would time its hold ECO on an
       extraction made the sign-off's way and keep about 1 ps more at
       gated SRAM clock pins.
     - analysis of f3's sign-off database; s19: hold 12.7 ps at FF, at an
       SRAM data input of ``u_re_buf_1``
   * - G7
     - serious
     - The bench armed its ring checks three ``core_clk`` edges after the
       start reset, so at 833 ps it judged ``ring_out_valid`` before the
       first ``ring_clk`` edge of the ring reset, while the node's
       register still held its start value (row G2). At 941 ps the same
       checks judged the second edge, which the interface also leaves
       free.
     - The bench's ring checks are armed at the third ``ring_clk`` edge
       of the test's first ring reset and stay armed through later ring
       resets. The bench fails if they are unarmed when it releases the
       ring reset. The change is in the bench from commit f24304c on, and
       release 1.2's bench patch was regenerated on it.
     - run s20: gatesim of all three configurations passes; the two
       planted ring faults of ``tests/cases/ring_checks`` are caught by
       the adopted bench; mutants and coverage of all three configurations
       in s20 (record *Release 2.0: sign-off from a clean checkout*)
   * - G8
     - minor
     - From random two-state starts of the four-state simulator, the
       estimator's schedule check (``assert (scale_valid)``, start 4, at
       417 ps), the ingest's frame check (start 6) and the equalizer's
       state check (start 7) fired before the bench asserted the core
       reset. They were gated with the synchronized reset alone, which a
       random start can leave high.
     - Each check waits for a register, in simulation only, that is set at
       the first edge with the reset asserted (commits 3087f9f and
       4b7474b). The synthesized netlists of all three configurations are
       unchanged, byte for byte.
     - random starts 1 to 12 of the ring reset test at 0.833 ns pass; the
       planted fault ``tests/cases/schedule_checks/scale_after_noise.patch``
       still fires the ``scale_valid`` check after reset
