PDCCH block specification
=========================

The ``pdcch`` block is the PDCCH DMRS channel estimator and candidate
assembler of an NR handset modem. The modem places four copies, one for each
monitored downlink carrier. Each copy takes the REs of one CORESET from the
FFT demapper on its west edge, estimates the channel from the DMRS, equalizes
the data REs into 7-bit QPSK LLRs and hands the polar decoder on its east edge
one CCE per beat for every PDCCH candidate. The block is flat, on ASAP7, with
``core_clk`` at 1.0625 GHz (941 ps), eight SRAM macros and about 48,000 cells.

What is seen at the ports and registers, and every formula of the data path,
is in the interface note (*Interface of the PDCCH block*). This note gives the
structure that implements it: units, memories, pipelines, clocks and resets,
floorplan and timing budgets.

The RTL was frozen at commit 71582fe, and with it the outline: a core of
276.75 x 140.40 um in a die of 281.07 x 144.72 um (section *Outline*). A
later RTL change needs a reason from a report, a review or a failing test,
and the bench's coverage runs in CI from the freeze on. Two faults found by
the second review of the plan (cases S3 and S4 of *Design review*) changed
the RTL after the freeze, in commits 560e517 and b86e4b3. The outline stayed
as frozen, and the synthesized netlist now fills 47.1% of it at the
floorplan.

Processing of one CORESET
-------------------------

#. **Ingest.** The frame arrives symbol by symbol. DMRS REs (subcarriers 1, 5
   and 9) go to the estimator. The nine data REs of each REG are packed two
   to a word and written to the RE buffer in five words, the fifth half used.
#. **Estimation.** The pilot generator is positioned at each symbol's first
   beat, which ingest holds in its input register meanwhile. LS values are
   summed per REG and antenna and written to the estimate memory, and the
   noise energy is summed per bundle. After the last beat a finalize pass
   averages the sums per group, computes the bundle noise scales with the
   divider, and writes one estimate word per REG and one scale word per
   bundle.
#. **Equalization.** In REG order, ``EQ_LANES`` lanes each do one complex
   multiply per cycle. Two REGs of LLRs make one LLR word.
#. **Assembly.** The candidate unit hashes (from the frame's first beat, done
   long before equalization ends), computes candidate starts, maps CCEs to
   bundles and issues bank reads. The crossbar aligns six REGs into one
   756-bit beat.

The RE buffer holds one CORESET and the LLR store two, so ingest of CORESET
``n+1`` overlaps assembly of ``n``.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``pdcch``
     - top: units, memories and their port multiplexers, reset gating of
       ``re_tready`` and ``cce_valid``
   * - ``pdcch_ingest``
     - AXI4-Stream slave, frame checks, pilot split, RE-buffer writes,
       frame context
   * - ``pdcch_dmrs_gen``
     - Gold sequence, c_init, jump to the CORESET's first CRB and across
       gaps between its RB groups, pilot signs
   * - ``pdcch_estimator``
     - LS, REG sums, noise energy, finalize pass with the divider
   * - ``pdcch_equalizer``
     - ``EQ_LANES`` lanes, MRC, scaling, LLR packing, LLR write buffer
   * - ``pdcch_candidates``
     - LLR half contexts, candidate starts, interleaver, read scheduling,
       replay
   * - ``pdcch_hash``
     - inside the candidate unit: CCE count, bundle count and interleaver
       columns, ``Y`` by square and multiply modulo 65537, and the
       remainders ``Y mod floor(N_CCE / AL)`` of the five levels and
       ``n_shift mod N_B``
   * - ``pdcch_crossbar``
     - bank capture registers, REG slot selection, output register, tags
   * - ``pdcch_ring``
     - ring node on ``ring_clk``
   * - ``pdcch_config``
     - configuration and status registers on ``ring_clk``
   * - ``pdcch_config_sync``
     - snapshot and status crossings, status counters
   * - ``pdcch_sram_256x128``, ``pdcch_sram_256x64``, ``pdcch_sram_64x256``
     - SRAM wrappers
   * - ``pdcch_clock_gate``, ``pdcch_sync``, ``pdcch_reset_sync``
     - clock gate, synchronizer and reset synchronizer wrappers

Memories
--------

The macros are single ported, without bit mask. Read data appears after the
clock edge that takes the address and is valid only in that cycle, so it is
registered in the cycle it appears. A word is never written and read in the
same cycle of one bank.

Each macro is clocked through a clock gate in its wrapper. The gate's enable
is the macro's ``ce`` and its test enable is ``scan_en``, as for the other
gates. The gate's latch is open while the clock is low, so a ``ce`` that is
high before a rising edge passes that edge, and every access gets its edge.
A cycle without ``ce`` brings no edge and leaves the read data as it was.
Outside a core reset, read data is taken only in the cycle after the read.
During a core reset the read-data registers' enables are forced on with the
other gates, so they take the held word, and each is loaded again by a read
before it is used. The macro acts only on edges with ``ce`` high, so it sees
exactly the accesses that it saw with a free-running clock. Unlike the
register gates, these gates are not forced open by the core reset, because
the macros hold nothing that the reset clears. We gate the macros because
their clock pins drew most of the block's power while the macros are idle
most of the time (run record *Release 1.1: SRAM clock gates and hold cells
at their cause*).

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ``u_re_buf_0`` to ``_3``
     - fakeram_256x128
     - REG ``r`` in bank ``r mod 4``, words ``5 (r div 4)`` to
       ``5 (r div 4) + 4``. Word ``w`` of a REG holds data REs ``2w``
       (bits 63:0) and ``2w+1`` (bits 127:64), each as antenna 0 I, Q,
       antenna 1 I, Q in 16-bit fields from the low end. Word 4 has RE 8
       in its low half.
   * - ``u_est_mem``
     - fakeram_256x64
     - words 0 to 191: REG sums during ingest, then estimates, one REG each,
       as antenna 0 I, Q, antenna 1 I, Q in 16-bit fields from the low end.
       Words 192 to 255: noise energy of bundle ``b`` at ``192 + b`` during
       ingest (bits 31:0), then its scale (bits 15:0).
   * - ``u_llr_bank_0`` to ``_2``
     - fakeram7_64x256
     - REG pair ``q`` (REGs ``2q`` and ``2q+1``) in bank ``q mod 3``, word
       ``q div 3``, plus 32 for half 1. REG ``2q`` in bits 125:0, REG
       ``2q+1`` in bits 253:128, the rest 0.

Equalizer lanes
---------------

``EQ_LANES`` in the package is 4. The RTL takes 1, 2 or 4, because the lanes
work on the two antennas of an RE in pairs (a single lane alternates them),
and an assertion in the equalizer rejects any other value. A REG pair has 36
antenna products, so it takes ``36 / EQ_LANES`` cycles, 9 at four lanes. At
four lanes the equalizer needs two RE-buffer words in the cycle where a REG
ends, which the bank-per-REG layout of the RE buffer provides.

We synthesized the block at two and four lanes and placed both (run record
*Equalizer lanes*). Four lanes give 44,856 cells against 36,049 at two, which
is nearest to the 52,000 cells of the plan, and a full CORESET equalizes in
873 cycles, 3,492 lane-cycles against the specification's 3,600. Two lanes
take 1,737 cycles. Three lanes would split an RE's antennas across cycles and
were not built.

The equalizer writes one LLR word every ``36 / EQ_LANES`` cycles and
announces each write a cycle ahead. The candidate unit issues no read in the
write cycle, so while one CORESET is assembled and the next is equalized the
CCE link carries 8 beats in 9 cycles at four lanes (17 in 18 at two).

Internal interfaces
-------------------

All signals below are on ``core_clk``. ``rst_n`` is the synchronized core
reset. Pulses are one cycle long.

Front end to the rest
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``frame_start``
     - ingest, all
     - first beat of a frame taken. ``frame_ctx`` is valid from this cycle
       and held until the next ``frame_start``.
   * - ``frame_ctx``
     - ingest, all
     - ``frame_ctx_t``: CORESET id, slot, that CORESET's configuration, the
       sets, RNTI and LLR shift, from the snapshot held at the first beat
   * - ``frame_drop``
     - ingest, candidates and status
     - the frame is dropped (length or configuration)
   * - ``est_done``
     - estimator, equalizer
     - the frame was good and the finalize pass has ended
   * - ``eq_active``
     - equalizer, top
     - the equalizer owns the RE buffer and estimate memory ports, from
       ``est_done`` until ``eq_release``
   * - ``eq_release``
     - equalizer, ingest
     - the RE buffer and estimate memory have been read, and ingest may take
       the next frame
   * - ``eq_claim``, ``eq_claim_half``
     - equalizer, candidates
     - equalization starts writing into half ``eq_claim_half``, which
       ``llr_half_free`` showed free
   * - ``eq_half_done``
     - equalizer, candidates
     - every LLR word of the claimed half is written
   * - ``llr_half_free[1:0]``
     - candidates, equalizer
     - the half holds no CORESET
   * - ``llr_wr_announce``
     - equalizer, candidates
     - an LLR write happens in the next cycle
   * - ``llr_wr_en``, ``llr_wr_bank``, ``llr_wr_addr[5:0]``,
       ``llr_wr_data[255:0]``
     - equalizer, top
     - LLR write, with the half in the address
   * - ``llr_rd_en[2:0]``, ``llr_rd_addr[2:0][5:0]``
     - candidates, top
     - bank reads (edge E0), never in a write cycle
   * - ``llr_rd_data[2:0][255:0]``
     - top, crossbar
     - macro outputs (edge E1 to E2)
   * - ``ev_frame_done``, ``ev_al_skip``, ``eq_cycles``,
       ``eq_cycles_valid``
     - candidates and equalizer, config_sync
     - status events and the last equalization time
   * - ``cfg``, ``cfg_valid``
     - config_sync, ingest
     - the snapshot, and whether one has arrived since the core reset

The RE-buffer and estimate-memory ports of the front end and of the
equalizer are multiplexed in the top by ``eq_active``. Ingest writes at most
one RE-buffer word per cycle (``rebuf_we[3:0]``, ``rebuf_waddr``,
``rebuf_wdata``), and the equalizer reads with one address per bank
(``rebuf_re[3:0]``, ``rebuf_raddr[3:0]``). The estimator and the equalizer
each have a full port on the estimate memory (``ce``, ``we``, ``addr``,
``wdata``) and share its read data.

Ingest, pilot generator and estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame sizes are set three cycles after ``frame_start`` and held until
the next one. The pilot signals describe the beat in ingest's input
register, and a beat is a pilot beat when it carries subcarrier 1, 5 or 9
(beats 0, 2 and 4 of an RB).

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``frame_good``
     - ingest, estimator
     - the last beat came exactly on beat ``E`` of a usable CORESET, so the
       finalize pass may start
   * - ``frame_regs_used[7:0]``
     - ingest, estimator
     - ``6 N_CCE``, the REGs that the pass reads and writes
   * - ``frame_bundles[6:0]``
     - ingest, estimator
     - ``N_B``
   * - ``frame_symbols[1:0]``
     - ingest, estimator
     - ``N_sym``
   * - ``frame_run_ends[9:0]``
     - ingest, estimator
     - bit ``j`` set when the CORESET's ``j``-th RB group ends a run of
       adjacent groups; 0 without a group map. Complete at ``frame_good``,
       not three cycles after the frame's start like the sizes above
   * - ``frame_bundle_size[2:0]``
     - ingest, estimator
     - ``L`` (2, 3 or 6)
   * - ``frame_cces[5:0]``
     - ingest, estimator
     - ``N_CCE``
   * - ``frame_all_contiguous``
     - ingest, estimator
     - precoder granularity of all contiguous RBs
   * - ``gen_start``
     - ingest, pilot generator
     - a symbol's first beat was taken. The generator is seeded for
       ``gen_symbol`` and jumped to the CORESET's first CRB,
       ``CRB_START + 6 gen_first_group``.
   * - ``gen_first_group[5:0]``
     - ingest, pilot generator
     - position of the group map's first set bit, 0 without a map
   * - ``gen_skip``, ``gen_skip_groups[5:0]``
     - ingest, pilot generator
     - the first beat of a group after a gap was taken; the generator jumps
       ``6 gen_skip_groups`` RBs while ingest holds the beat
   * - ``gen_symbol[3:0]``
     - ingest, pilot generator
     - symbol index ``l`` from ``re_tuser`` of that beat
   * - ``gen_ready``
     - pilot generator, ingest
     - the generator is positioned. It is low in the cycle of
       ``gen_start``.
   * - ``pilot_valid``
     - ingest, estimator and pilot generator
     - the input register holds a pilot beat. The generator steps by one
       pilot on it.
   * - ``pilot_index[1:0]``
     - ingest, estimator
     - pilot ``k`` of the RB (0 to 2)
   * - ``pilot_data[63:0]``
     - ingest, estimator
     - RE 1 of the beat, both antennas
   * - ``pilot_reg[7:0]``
     - ingest, estimator
     - REG ``r`` of the pilot
   * - ``pilot_bundle[5:0]``
     - ingest, estimator
     - bundle of the pilot's REG
   * - ``pilot_fresh``
     - ingest, estimator
     - the pilot's RB is the first of its bundle in the CORESET's first
       symbol, so the bundle's noise sum starts from zero
   * - ``pilot_sign[1:0]``
     - pilot generator, estimator
     - ``c(2m)`` in bit 0 and ``c(2m+1)`` in bit 1 for the current pilot

Candidate unit to crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate unit issues a beat as one or more read groups. The ``issue_``
signals are registered with ``llr_rd_en`` at edge E0 and travel with the
read down the crossbar's pipeline. Beats are numbered modulo 16, and the
candidate unit keeps the last eight in a buffer until the output register
has taken them.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``issue_valid``
     - candidates, crossbar
     - a read group was issued
   * - ``issue_slot_load[5:0]``
     - candidates, crossbar
     - the REG slots that this group fills
   * - ``issue_slot_select[5:0][2:0]``
     - candidates, crossbar
     - for each slot, bank times 2 plus the REG half (0 for bits 125:0,
       1 for bits 253:128)
   * - ``issue_beat_done``
     - candidates, crossbar
     - the group is the beat's last, so the beat is complete after it
   * - ``issue_seq[3:0]``
     - candidates, crossbar
     - number of the beat
   * - ``issue_tag[15:0]``, ``issue_last``
     - candidates, crossbar
     - ``cce_tag`` and ``cce_last`` of the beat
   * - ``issue_final``
     - candidates, crossbar
     - the beat is the CORESET's last
   * - ``xbar_next_seq[3:0]``
     - crossbar, candidates
     - number of the beat that the output register takes next. Buffer
       entries below it are free.
   * - ``xbar_miss``
     - crossbar, candidates
     - the expected beat arrived complete while the output register held
       and was dropped. The candidate unit reloads it at once and issues
       its last read after the held beat is taken.
   * - ``xbar_taken``
     - crossbar, candidates
     - the decoder took a beat in the cycle before
   * - ``xbar_final_taken``
     - crossbar, candidates
     - that beat was a CORESET's last, so its LLR half can be released

Each LLR half has a context in the candidate unit: the frame context, the
hashing results and the five remainders. The half's configuration is copied
at ``eq_claim``. The hashing of a frame starts after ``frame_start`` when the
hashing unit is free, and its result goes to the half that the frame claims,
either when it ends or at the claim. A frame that is dropped before its
claim loses its job. A half that was claimed before its hashing started is
hashed later, the oldest first. A half is released when the beat with its
CORESET's last ``cce_last`` has been taken, or at once when the CORESET has
no candidate.

Timing of a CORESET
-------------------

The figures below follow from the RTL, and the measured ones come from the
testbench's ``test=workload`` run at commit 5e3cf1b (four lanes, full
CORESETs of 64 RBs by 3 symbols with bundles of six).

**Ingest.** A frame has ``6 N_RB N_sym`` beats. After a symbol's first beat
ingest holds that beat in its input register, with ``re_tready`` low, while
the pilot generator is seeded from c_init and jumped to the first CRB. The
jump takes one step for each 64, 8 or 1 RBs of the offset
``266 + CRB_START + 6 g0`` (``g0`` the first set bit of the group map, 0
without one), at most 29 steps and 21 within a carrier of 275 RBs, and
with the seed, the two pilot steps and the handshake a symbol costs at most
34 extra cycles. At the first beat of a group that follows a gap, ingest
holds the beat again while the generator jumps six RBs for each skipped
group, at most 15 steps and 17 cycles (measured for a gap of 41 groups).
Without a group map these holds never occur. The
configuration check of the frame's first beat runs alongside. A full frame
therefore takes 1,152 beats and at most 90 further cycles.

**Hashing.** The hashing unit takes at most 47 cycles from its start (see
Hashing) and runs alongside ingest.

**Finalize pass.** The pass has ``N_B + 1`` periods of ``P = 2L + 2``
cycles (8 when ``L = 2``, because the divider needs eight cycles a bundle).
A period has ``L`` slots that read the bundle's REG sums, one that reads its
noise energy, ``L`` that write the estimates of the bundle before, and one
that writes the scale of the bundle before. The last period only writes.
Each used REG is read and written once, and each bundle's noise is read and
its scale written once, exactly ``2 * 6 N_CCE + 2 N_B`` accesses of the
estimate memory. With the precoder granularity of all contiguous RBs the
estimate slots work run by run: they read every REG sum of a run of
adjacent RB groups, then write that run's estimates with the run's own
``R_n``, then go on to the next run. Each run beyond the first adds about 8
cycles (514 cycles against 441 for 180 REGs in ten runs).
``est_done`` follows 7 cycles after the pass.

.. list-table::
   :header-rows: 1

   * - full CORESET
     - ``N_B``
     - ``P``
     - pass (cycles)
     - accesses
   * - bundles of six
     - 32
     - 14
     - 462
     - 448
   * - bundles of three (interleaved)
     - 64
     - 8
     - 520
     - 512

**Equalization.** 873 cycles at four lanes for a full CORESET, 1,737 at two
(``equalize_cycles``), that is 1,728 data REs at ``EQ_LANES / 2`` REs a
cycle and 9 cycles of fill.

**Back-pressure and interval.** ``re_tready`` falls after a frame's last
beat and rises again when the equalizer has read the RE buffer, which is a
few cycles before its last LLR write. In the workload run it was low for
1,339 cycles after a full frame (``ingest_wait_cycles``), and full CORESETs
were taken every 2,565 cycles (``coreset_interval_cycles``).

The assembly of a CORESET overlaps the ingest and equalization of the next,
and gives up one cycle to each LLR word that the equalization writes (96
for a full CORESET). A CORESET whose assembly takes longer than the interval
(with many sets, up to 2,480 beats) keeps its half longer. The equalizer of
the next-but-one frame then waits for that half, and ``re_tready`` stays low
until it is free.

CCE read path
-------------

With bundles of six the six REGs of CCE ``j`` are pairs ``3j`` to ``3j+2``,
word ``j`` of each bank, so one read of all three banks gives a beat.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - address registers at the banks load (issue)
   * - E1
     - macros latch the address, data out about 240 ps later (218 ps in
       the typical view, derated by 10%, an estimate)
   * - E2
     - bank registers capture 768 bits beside the macro pins
   * - E3
     - slot registers, where each of six 126-bit slots selects one of six
       REG halves
   * - E4
     - output registers at the east edge drive ``cce_data``

That is four cycles from issue to the port, and a fifth is kept in reserve
for wire. The bound of five cycles is an assertion in the crossbar. A CCE
that needs more than one word of a bank takes one cycle for each, and the
slot registers fill over those cycles. The output register holds its beat
while ``cce_valid`` is high and ``cce_ready`` low, the beats behind it are
dropped, and the candidate unit issues them again, in order, once the held
beat is taken. ``cce_ready`` reaches only the output register's clock-gate
enable and the replay control.

Hashing
-------

``Y_p,n_s`` is ``A_p^(n_s+1) * RNTI mod 65537``. ``pdcch_hash`` computes the
power by square and multiply over the nine bits of ``n_s + 1``. The squares
``A_p^(2^k) mod 65537`` are constants for each of the three values of
``A_p``, so each bit costs one product, or a product by 1 where the bit is
clear. A product takes three cycles (a two-stage 16x17 multiply, then the
reduction ``x mod 65537 = (x[15:0] - x[32:16]) mod 65537``).

A job runs in three parts, 47 cycles at most. The products are skipped when
every active set of the CORESET is common, and the job then takes 20 cycles.

A frame's job starts in the cycle after its first beat is taken, because the
unit is free then: the job of the frame before ended at that frame's claim or
was dropped with it. The five level remainders and the shift remainder are
divided side by side, so the result is ready 49 cycles after the first beat
for any number of sets and levels. A usable CORESET has at least one CCE, so
its frame has at least 36 beats, and the finalize pass after the last beat
takes at least 24 cycles with the estimate memory's 7 more. No half is
therefore claimed within 66 cycles of its frame's first beat (87 measured for
6 RBs by 1 symbol), and the result always waits in the unit until the claim.
A claimed half is never hashed from its own context, although the unit has
that path. A bench check bound into the candidate unit (``make hash-check``)
asserts it in every bench run.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - result
   * - derive
     - 3
     - ``N_CCE``, ``N_B`` and the interleaver columns ``C``
   * - products
     - 27
     - ``Y``, nine steps of three cycles
   * - division
     - 17
     - ``Y mod floor(N_CCE / AL)`` for the five levels and
       ``n_shift mod N_B``, by restoring division of one bit a cycle

LLR scaling
-----------

An LLR is ``v * scale_b`` rounded by ``LLR_SHIFT`` bits and limited to
plus or minus 63. The scale is inversely proportional to the bundle's noise
energy, so the LLRs grow in proportion to the SNR, and each 3 dB calls for
one more step of ``LLR_SHIFT``. The reset value of 15 suits an SNR of about
10 dB. At 20 dB it saturates most LLRs, and 17 or 18 suits better. The host
sets ``LLR_SHIFT`` for its operating point, and each CORESET keeps the value
of its snapshot.

A scratch bench around the reference model, which is not kept in the
repository, gave these figures for QPSK with ``|h| = 1`` on both antennas
(200 frames of 48 RBs by 2 symbols):

.. list-table::
   :header-rows: 1

   * - SNR
     - ``LLR_SHIFT``
     - LLRs saturated
   * - 10 dB
     - 15
     - none (mean ``|LLR|`` of 16)
   * - 20 dB
     - 15
     - 100%
   * - 20 dB
     - 17
     - 2.4%

Clocks and resets
-----------------

Each reset is asserted asynchronously and released through its own
two-stage synchronizer, which ``test_mode`` bypasses. All other registers
have synchronous resets or none, because ASAP7 has no scan flop with an
asynchronous reset. While the synchronized core reset is low, every clock
gate's enable is forced on, so held registers (the CCE output register
among them) take their reset values. ``re_tready`` and ``cce_valid`` are
ANDed with the synchronized core reset in the top, so they fall as the reset
pin falls. ``ring_out_valid`` is a register of the ring node, reset by the
synchronized ring reset, so it falls at the first or second ``ring_clk``
edge after the ring reset pin falls. The ring's data register has no reset,
so the next node sees a whole byte or no valid one.

After a core reset the core asks for a snapshot in the first cycle after the
release. The ring marks the snapshot that it starts while that request
stands, and the core keeps ``cfg_valid`` low until it has taken a marked one,
so a commit left pending across the reset cannot stand in for the answer.

The snapshot holding register on ``ring_clk`` is loaded from the registers
only by a snapshot that carries a commit, so between snapshots it holds the
last committed configuration. A snapshot that only answers the core's request
leaves it as it is and sends it again. A flag set by the ring reset and
cleared by every snapshot makes such an answer carry the registers' reset
values instead, because the holding register has no reset of its own. A core
reset alone therefore never brings writes that were not committed.

The configuration crosses from ``ring_clk`` to ``core_clk`` as a snapshot
held stable while a request is high, with a four-phase handshake (three
synchronizer stages into ``core_clk``, two into ``ring_clk``). Status
crosses back the same way, continuously. No other signal crosses.

Scan
~~~~

The block has full scan in 16 chains, with ``scan_in[15:0]``,
``scan_out[15:0]``, ``scan_en`` and ``test_mode``. The RTL ties
``scan_out`` low, and the chains are built in the layout:

* After the floorplan and power grid, every flop is rebuilt on its SDFH twin
  under the same name, with its scan enable on ``scan_en``. The four flops
  of the reset synchronizers have an asynchronous reset, have no scan twin
  and stay outside the chains.
* Every clock gate's test enable is ``scan_en``. The gates of the RTL have
  it from their wrapper, and those that synthesis infers are moved onto it.
* After the first global placement the flops are stitched by location. They
  are cut by height into 16 bands of equal count, within one flop. A chain
  starts at its ``scan_in`` on the west edge, takes the ``ring_clk`` flops
  of its band, runs east through the lower half of the band's ``core_clk``
  flops and back west through the upper half to its ``scan_out``.
* Where a chain passes from ``ring_clk`` to ``core_clk`` flops, a lockup
  latch on the last ``ring_clk`` flop's clock holds the bit for half a
  cycle.
* Once the clock tree is built, each chain's flops are put in a new order in
  two segments: the ``ring_clk`` flops up to the one that clocks the lockup
  latch, and the ``core_clk`` flops from the latch (or the chain's start) up
  to the chain's last flop. A segment takes the flops of one leaf of the tree
  after another, the nearest leaf first, and within a leaf the nearest flop
  next. A hop between two leaves pays their skew and the derate of both
  branches and then needs a hold buffer, while a hop within a leaf seldom
  does. Each chain keeps its flops, its ends and its latch, so the lengths
  stay balanced.
* A flop that takes data from the other clock (a synchronizer's first stage
  or a register of held crossing data) never ends a chain, so no scan
  output starts a crossing.
* Each scan port has its own buffer beside the pin.

In shift mode ``scan_en`` and ``test_mode`` are high, the resets are held
released, and both clocks run at 10 ns from one tester source, so the
passage from ``ring_clk`` to ``core_clk`` flops is timed for setup and hold.
Functional data between the two clocks (the configuration snapshot and the
status) ends on D pins, which no flop takes while ``scan_en`` is high. In
capture the tester pulses ``core_clk`` and ``ring_clk`` in separate cycles,
so such data is never launched and captured by one tester edge. The shift
constraints therefore leave its hold unchecked, with that reason, and
``make scan-capture-sim`` shows the protocol on the routed netlist: after a
capture pulse of one clock, every flop of the other clock unloads unchanged.

Sign-off holds ``scan_en`` by case analysis in both modes, so the tester's
change between shift and capture is timed apart from it. ``make
scan-enable-timing`` times ``scan_en`` into the scan enable pin of every
scan flop and clock gate of both clocks on the routed layouts of releases
1.1 and 1.2. It reads the shift constraints with ``scan_en`` free, at SS
and at FF, with the parasitics of each layout's sign-off run, and fails on
a negative slack or on a pin without a timed path. The grade's flow times
``scan_en`` the same way in its shift scenes.

Placement run p2 gave these figures:

.. list-table::
   :header-rows: 1

   * - item
     - p2
   * - flops swapped to SDFH
     - 10,168 (9,155 on ``core_clk``, 1,013 on ``ring_clk``)
   * - flops outside the chains
     - 4 (reset synchronizers, asynchronous reset)
   * - chain length
     - 635 to 636 flops
   * - lockup latches
     - 9
   * - inferred clock gates moved onto ``scan_en``
     - 33

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze (RTL commit 71582fe). The core held the
frozen netlist's synthesized cells and the macros at 46% utilization, in a
rectangle of about 2:1, long east to west. Its height was rounded to a
multiple of 2.16 um (eight rows), so that the core's top lies on the M4
track grid and macros flush with it keep their pins on tracks. The width was
rounded to the 0.054 um site. The die adds a margin of 2.16 um on every
side. The floorplan stage now takes the core size from the flow's settings
and only prints what the netlist alone would give.

.. list-table::
   :header-rows: 1

   * - quantity
     - frozen netlist
   * - standard cells after synthesis (45,448 cells)
     - 6,885.0 um2
   * - macros (4 x 16.72 x 84.0, 16.72 x 42.0, 3 x 33.25 x 46.8 um)
     - 10,988.5 um2
   * - core area at 46%
     - 38,855 um2
   * - core height, ``sqrt(area / 2)`` rounded to 2.16 um
     - 140.40 um (65 x 2.16)
   * - core width
     - 276.75 um
   * - die
     - 281.07 x 144.72 um
   * - utilization after scan swap and placement (g1)
     - 49.3%
   * - utilization routed, fill excluded (g1)
     - 50.8%

Columns and macros
~~~~~~~~~~~~~~~~~~

The layout follows the data flow from west to east. Every column between
macros or beside a core edge gets at least the 14 um macro gap, and the
equalizer column also holds the estimate memory beside it. The macros take
133.38 um of the width, the least column widths 86.72 um, and the 59.73 um
left is shared out as the table shows. The placer puts the logic into its
column from the connections. No region is fixed.

.. list-table::
   :header-rows: 1

   * - column, west to east
     - share of the rest
     - width (um)
     - contents
   * - I/O band
     - 0.15
     - 23.0
     - RE input registers, ring node and configuration, reset
       synchronizers, scan ports
   * - RE buffer banks 0 and 1
     -
     - 33.44
     - flush north, back edges abutted, bank 0 (R0) pins west toward
       ingest, bank 1 (MY) pins east
   * - RE write channel
     - 0.10
     - 20.0
     - banks 1 and 2 face each other across it
   * - RE buffer banks 2 and 3
     -
     - 33.44
     - flush north, bank 2 (R0) pins west, bank 3 (MY) pins east toward
       the equalizer
   * - equalizer
     - 0.35
     - 51.6
     - estimate memory (MY, pins east) flush south at its west side, the
       lanes east of it
   * - LLR banks 0 and 1
     -
     - 33.25
     - one column (MY, pins east), bank 0 flush north, bank 1 flush south,
       the LLR write buffer and the candidate unit in the 44.64 um between
   * - crossbar
     - 0.30
     - 31.9
     - bank and slot registers between the pins of all three LLR banks
   * - LLR bank 2
     -
     - 33.25
     - R0, pins west, in the middle of the height (45.7 um above and
       below). The crossbar's outputs pass north and south of it and over
       it on M5 to M7.
   * - east band
     - 0.10
     - 20.0
     - output registers, ``cce_ready`` logic, CCE pins

Ingest and the estimator sit in the strip south of the RE buffer, which
keeps the east-west datapath off the macros' tracks. Three LLR banks in one
column would need 140 um of height abutted, or 168 um with the 14 um
channels, more than the 138.24 um core. Two banks in one column need 107.6
um, so the arrangement fits any core height from about 110 um and the outline
can follow the utilization.

Every macro has its pins as M4 stubs on its west edge in R0, and is placed
in R0 or MY so that they face west or east. A macro abuts another on its back edge, stands flush with a core edge, or
keeps at least 14 um from the next macro and from the core edge. The
floorplan script puts a hard blockage into any narrower gap, since its rows
would be too short for taps and routes. At this size no gap needs one.

Pins
~~~~

Pins are on M4, on the west and east edges only. The west edge carries the
clocks, resets, RE stream and ring. The scan ports are also on the west
edge, each at the band of height of its chain. The east edge carries the
CCE link in slot order from south to north (``cce_data[377:0]``, then
``cce_valid``, ``cce_ready``, ``cce_last`` and ``cce_tag``, then
``cce_data[755:378]``), 775 pins over the whole edge at a pitch of 0.178 um.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
   * - M5
     - straps, also over the macros onto their M4 supply pins
     - 0.12, 5.4
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps under the M9 straps, joining M6 to M8
     - 0.544, 16.2
   * - M8
     - mesh, each strap centred on an M6 strap of its net
     - 1.6, 16.2
   * - M9
     - mesh, the block's supply pins
     - 1.6, 16.2

The mesh pitch is three M6 pitches. The 8.1 um from an M8 strap to the next
one of the other net is then three times the 2.7 um between M6 straps of
opposite nets, so every M8 strap lies over an M6 strap of its own net. M6
and M8 are joined only where an M7 strap crosses them. A via stack along the
whole overlap of an M6 and an M8 strap would leave a horizontal M7 bar, and
M7 may be at most 640 nm wide across its direction (rule M7.W.2). The M7
straps take about 7% of the M7 tracks.
Signals route on M1 to M7 (the router uses M2 to M7 with M1 for cell pins,
and the clock M4 to M7). M8 and M9 carry power only.

For static IR analysis we take each fakeram_256x128 at 1.4 mW, each
fakeram7_64x256 at 1.1 mW and the fakeram_256x64 at 0.7 mW, 9.6 mW for the
eight macros. These are estimates, because the macro views are typical only.
The specification's limit is a static drop of 2% per rail.

Timing plan
-----------

``core_clk`` is closed at SS, 0.63 V, 100 C with 28 ps setup and 8 ps hold
uncertainty and 5% OCV. A stage has about 735 ps of library delay at SS:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - scan-flop clock-to-output, derated
     - about -99
   * - setup
     - -25
   * - clock OCV
     - -15
   * - left for data, divided by 1.05 for the data derate
     - about 735

Multipliers are pipelined over at least two stages, and nothing relies on
retiming. The scale of the RE's bundle is registered once per lane. The
placed design, with scan flops, clock gates, OCV and uncertainty, must be
within 47 ps (5% of the period) of meeting setup before routing starts.
The macro arcs are derated by 10% either way instead of 5%, because their
views are typical only, and every slack through a macro is an estimate.

Ports
~~~~~

Port budgets count from the mean clock arrival, with a BUFx2_ASAP7_75t_L
driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - func mode
     - shift mode
   * - RE stream, in and ``re_tready`` out
     - 380 ps
     - 3 ns
   * - CCE link, out and ``cce_ready`` in
     - 420 ps
     - 3 ns
   * - register ring
     - 5 ns on ``ring_clk``
     - 3 ns
   * - scan ports
     - 380 ps in, 420 ps out
     - 3 ns
   * - resets
     - 941 ps to the synchronizers, no hold check
     - held released

Data ports are registered at the edges. ``re_tvalid``, ``re_tlast`` and
``cce_ready`` also reach a few gates of control and clock-gate enables in
what the budget leaves (561 ps and 521 ps), and ``re_tready`` and
``cce_valid`` leave a register through the reset gate.

Hold margin
~~~~~~~~~~~

The chip times its four instances flat, and hold inside a block reads 4 to
6 ps worse there than in the block alone, because the chip's clock tree and
the neighbours' parasitics move the arrivals. The block alone therefore keeps
at least 10 ps of hold slack at SS and FF in both modes. Repair after the
clock tree and on the global routes works to 15 ps, since detailed routing
moves hold by a few ps either way, and the hold ECO after detailed routing
mends every end under 12 ps.

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which give
11 to 30 ps at FF in one cell where buffers took chains of two or three.
They are barred from every other step, with the kit's other fractional
cells. The router reached their pins without a DRC marker.

SRAM hold
~~~~~~~~~

The macros' address and data inputs have about 50 ps of hold. The clock tree
stage takes the SRAMs' clock gates off the tree and taps each gate's clock
input from a net of the register tree, through a buffer beside the gate,
aiming the macro's clock pin 60 ps ahead of the mean register arrival at SS,
so that few hold buffers are needed. The macro read stage loses little by
it, because the macro's output delay leaves most of the cycle. The gate is
sized up to ICGx5, because an ICGx1 gave 169 ps and a 380 ps slew on the
macro's 25 fF clock pin at SS. The gate adds about 50 ps, so the taps must
come from nets higher in the tree than a plain buffer would need, and a tap
on the trunk loads it and moves every register's arrival. On the release
1.1 layout the pins therefore arrive only 14 to 43 ps ahead at SS and 9 to
27 ps ahead at FF, and hold into the macros is buffered where it fails at
FF. These figures rest on the typical-only views and are estimates.

The gate's enable is checked for setup against the gate's own early clock.
It comes from the bank's registered access signals through a few gates, and
keeps over 300 ps of slack at SS (run record *Release 1.1: SRAM clock
gates and hold cells at their cause*).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup at SS, hold at SS and FF, every mode
     - slack of 0 or more; hold 10 ps or more in the block alone
     - sign-off timing with extracted parasitics and 5% OCV
   * - equalizer lane-cycles of a full CORESET, CCE cycles per beat
     - 3,600 and 1.0
     - the bench's workload run, as sign-off goals
   * - CCE read path
     - 5 core cycles from issue to the port
     - an RTL assertion in every bench run
   * - SLVT share
     - 32% of the cells
     - ``make check-routed`` on the routed DEF, fill and taps not counted
   * - crossbar nets
     - median routed length at most 1.3 times Manhattan
     - ``make check-crossbar-routes``, described below
   * - static IR drop
     - 2% per rail
     - sign-off IR analysis, with the SRAM powers of the requirements
   * - die area
     - 40,676.5 um2, the outline frozen with the RTL
     - sign-off goal

The crossbar's nets are every signal net on a path from the read-data pins
of the three LLR banks to the ``cce_data`` and ``cce_tag`` ports, traced
through the routed netlist (gates, buffers and registers alike) with scan,
clock and clock-gate pins cut. A net's routed length is the sum of its wire
segments. Its Manhattan length is the pin-to-pin distance for two pins, and
an iterated 1-Steiner tree on the Hanan grid (Kahng and Robins) for more,
both between the centres of the pin shapes. Nets under 1 um are left out,
since there the pin access alone sets the ratio. The check prints the median,
the 90th percentile and the five worst nets.

ECO
---

Two kinds of change are made on the routed database rather than by a new
run of the flow.

The hold ECO is a stage of every run (``9_eco``). It times the detailed
routes with extracted parasitics and, if any end in either mode is under the
12 ps margin at SS or FF, runs one pass of hold repair. Cells that the
repair did not add or resize are locked while the new ones are legalized,
the nets whose pins changed or moved lose their wires, and only those nets
are routed again. The stage fails on any router DRC marker, and on setup
worse than the flow's limit for detailed routing.

A metal-only ECO changes the function or mends a late timing fault without
moving a cell, so the masks below the metal stay as they are. It uses the
spare cells (see the integration notes for their kinds and places), which
stand in 24 clusters spread over the core, with every input tied low by the
cluster's tie cell and the flops on ``core_clk``.

One such round has been made, for release 1.2 (``eco/status_saturate``),
which holds FRAMES_DROPPED and AL_SKIPPED at 255 (see the interface note,
Status registers). It went as follows, and a later round takes the same
steps with its own folder:

#. The RTL change (``rtl.patch``) and the bench change (``bench.patch``,
   a new test ``saturate`` and status checks that expect the held counts)
   are patches that make applies to a copy of ``rtl/``, ``tb/``, ``model/``
   and ``design.json`` under ``build/eco/``. The frozen sources and the
   flow's scripts stay as release 1.1 has them, so make still rebuilds
   release 1.1's database.
#. The patched copy is synthesized with the flow's synthesis script. Its
   netlist is the reference of the equivalence check.
#. ``map_spares.py`` takes the changed registers' fan-in cones from release
   1.1's routed netlist and from the new synthesis, cut at registers and
   ports, and simulates both over every pattern of their inputs (12 for each
   counter). For each gate input pin and each gate output of the old cone
   it works out the function that the pin or net would need for every
   register to get its new next state, with the don't-care patterns where
   the value does not matter, and builds that function as a tree of the
   spare kinds over nets that the old cone already has. The nearest cluster
   that can hold a tree wins, then the fewest cells. Nets that have wires
   on M5 and above are used only where nothing else serves, because each
   touched net is routed again. The edited cone is simulated once more
   against the new netlist before the mapping is written.
#. ``eco.tcl`` opens release 1.1's ``10_final.odb`` and makes the edits:
   a spare's inputs leave the tie net for the mapped nets, a rewired pin
   changes net, and a net that takes a new driver keeps its old driver on a
   net of its own where the tree uses it. Nets that lost a pin lose their
   wires. Nets that only gained a pin keep theirs and get a new branch.
   Every touched net is kept to M2 to M4, incremental global routing and
   detailed routing route them, and the stage fails on any router DRC
   marker or on any cell added, removed, moved or resized.
#. The ECO's sign-off configuration (``signoff/pdcch_eco.toml``) includes
   the same limits. Its ``[frozen]`` table, against release 1.1's
   ``10_final.def``, keeps the ports, placement, base layers, pins, pin
   order, outline and clock tree, and the layers V4 to M9. Its goals hold
   cells added, removed, moved and resized at 0. The final netlist is proved
   equal to the patched RTL's synthesis and to the patched RTL, and the
   project's own checks run on the new layout as on a full run.

The mapping of release 1.2 used six spares of cluster 12, which stands
between the two counters:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - instance
     - function
     - connections
   * - ``_057512_``
     - (AND2 of 1.1)
     - output moved from ``_016174_`` (count hold of FRAMES_DROPPED) to
       ``eco_frames_dropped_old``
   * - ``spare_12_nor_0``
     - NOR2
     - ``_016196_`` (bit 7 of the count plus one) and
       ``_016193_`` (the inverted carry into bit 7) to
       ``eco_frames_dropped_0``, which is 1 at 255
   * - ``spare_12_mux_0``
     - AO22
     - ``net3417`` (core reset, high when running) with
       ``eco_frames_dropped_old`` and with ``eco_frames_dropped_0``,
       driving ``_016174_``
   * - ``spare_12_inv_0``
     - INV
     - ``_010671_`` (AL skip event, inverted) to ``eco_al_skipped_0``
   * - ``spare_12_inv_1``
     - INV
     - ``_016172_`` (bit 7 of the count plus one) to
       ``eco_al_skipped_1``
   * - ``spare_12_nand_0``
     - NAND2
     - ``_016070_`` (bit 7), ``eco_al_skipped_1`` to ``eco_al_skipped_2``
   * - ``spare_12_nand_1``
     - NAND2
     - ``eco_al_skipped_0``, ``eco_al_skipped_2`` to ``eco_al_skipped_3``,
       which pin A of ``_057476_`` (count hold of AL_SKIPPED) takes in
       place of ``_010671_``

Net and gate names are those of release 1.1's routed netlist, where they
are the synthesis's numbers. The run record of release 1.2 gives the
router's report, the frozen figures and the timing of the new paths.

Speed grade at 1.2 GHz
----------------------

A second grade of the block runs ``core_clk`` at 833 ps (1.2 GHz) at the
same corner. It has release 1.2's function, clocks, modes, port names,
outline, pin shapes and pin order, so a chip can place either grade in the
same slot. Its sign-off configuration is ``signoff/pdcch_1g2.toml``, with
limits that differ from the block's only in the period and in the maximum
delay of the crossings and reset inputs (833 ps). The port budgets stay in
absolute time, so the RE stream leaves 453 ps inside the block and the CCE
link 413 ps.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 833
   * - setup uncertainty
     - -28
   * - scan-flop clock-to-output, derated
     - about -99
   * - setup
     - -25
   * - clock OCV
     - -15
   * - left for data, divided by 1.05 for the data derate
     - about 634

Release 1.2 at 833 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layout, timed with the grade's constraints and
release 1.2's sign-off parasitics at SS (``make grade-before``), misses
by 84.4 ps, with 682 ends failing and a TNS of -20.6 ns.

.. list-table::
   :header-rows: 1

   * - unit of the end
     - failing ends
     - TNS (ns)
     - worst (ps)
   * - equalizer
     - 405
     - -13.3
     - -77.1
   * - candidate unit (hashing)
     - 154
     - -4.0
     - -84.4
   * - estimator
     - 107
     - -3.0
     - -72.6
   * - configuration and status
     - 9
     - -0.2
     - -27.9
   * - crossbar, pilot generator, ingest
     - 7
     - -0.1
     - -45.8

Most failing paths have 12 to 23 cells. The worst are the hashing step's
reduction mod 65537 from ``product`` into ``y`` (22 cells), the equalizer's first partial-product stage (16 to
20 cells) and the estimator's rounding of the LS sums (21 cells). Three
short paths fail too. ``cce_ready`` reaches the output register's clock
gate through three gates and misses by 45.8 ps, because the gate's clock
pin is 164 ps ahead of the mean register arrival and its setup is 93 ps.
``re_tuser`` reaches ingest's frame context and its gate 14 ps late. The
scan inputs reach the first flops of their chains, on ``ring_clk``, up to
28 ps beyond the 833 ps bound of the crossings. The SRAMs keep 439 ps of
slack on their read data and 217 ps on their inputs, and ``re_tready``
keeps 53 ps.

Plan
~~~~

The 84 ps are a seventh of a stage, spread over three arithmetic units, so
the Vt plan below, with synthesis aimed at the new period, came first, and
an RTL change (moving one adder level of the hashing reduction across a
register) was kept for the case that it failed.

- Synthesis is run at 833 ps with the SLVT twins of the LVT cells offered
  beside them. It prices an SLVT cell as 4% larger than its LVT twin, so it
  takes SLVT where the period asks for speed and keeps LVT elsewhere. The
  structure stays that of release 1.2 (area within 0.2%).
- Every repair step may swap a cell on a failing path to SLVT, which needs
  no new placement because the twins share a footprint.
- Flops and clock buffers stay LVT unless a repair swaps them, and RVT
  stays barred.
- The outline, macro places and orientations, power grid, 16 scan
  chains, clock gating, SRAM clock gates and taps and the 288 spare cells
  in 24 clusters are built by the same scripts and settings as for release
  1.2, and the pins are copied shape for shape from its routed layout. The
  macros stand exactly where release 1.2's do.
- No RTL change is made.

As built
~~~~~~~~

The plan met the period at its first attempt, and no RTL change was made.
Synthesis at 833 ps kept release 1.2's structure (48,650 cells against
48,464, area within 0.2%) and put about a tenth of the cells on SLVT. The
layout of run f4 (grade code of commit 79c16db) differs from the first
layouts in three points that the plan left open:

- ``scan_en`` is held low in func mode, as sign-off holds it, and is timed
  free only in the shift-mode scenes at 10 ns once the clock tree stands.
  Timing it at 833 ps into every scan-enable pin had built 1,574 buffers;
  f4 has 411 (release 1.2: 787).
- The clock gates stay LVT: SLVT clock gates are barred in synthesis and
  in every repair, and none is needed, since ``cce_ready`` reaches the
  output register's gate with 97.7 ps to spare at SS.
- Before each hold repair, an end with under 40 ps of setup slack gives up
  the delay cells right in front of it, and the delay goes on the short
  branch that asks for it, where the setup slack allows. The worst
  ``core_clk`` register paths then end in no delay cell.

The repairs after placement took the SLVT share of the routed layout to
15.3% (8,878 of 57,984 cells, fill and taps not counted), against the limit
of 32%. By unit (``make grade-cell-report``, run s19's build, which s20
rebuilt byte for byte), with each
cell counted in the module that holds it:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share of the unit
     - share of all SLVT
   * - equalizer
     - 20,236
     - 6,010
     - 29.7%
     - 67.7%
   * - estimator and pilot generator
     - 7,073
     - 1,411
     - 19.9%
     - 15.9%
   * - candidate unit
     - 7,788
     - 818
     - 10.5%
     - 9.2%
   * - ingest
     - 3,691
     - 412
     - 11.2%
     - 4.6%
   * - ring, configuration and status
     - 8,171
     - 112
     - 1.4%
     - 1.3%
   * - crossbar
     - 7,928
     - 78
     - 1.0%
     - 0.9%
   * - port buffers
     - 1,586
     - 24
     - 1.5%
     - 0.3%
   * - SRAM wrappers
     - 1,210
     - 13
     - 1.1%
     - 0.1%
   * - top level (spare cells and ties)
     - 301
     - 0
     - 0%
     - 0%
   * - all
     - 57,984
     - 8,878
     - 15.3%
     - 100%

The equalizer's partial-product and scaling stages hold most of it, then
the estimator's rounding and the hashing reduction. Flops and clock
buffers stayed LVT except where a repair swapped a flop on a critical path,
and all 125 clock gates are LVT.

SLVT costs leakage. The standard cells leak 0.144 mW at TT (0.087 mW of it
in SLVT) and 1.083 mW at SS (0.531 mW in SLVT), against 0.064 and
0.624 mW in release 1.2 (``make grade-leakage``; the SRAMs add 1.031 mW
from their typical view). At TT that is a small part of the workload's
power, 24.6 mW (runs s19 and s20) against the limit of 29.0 mW.

SLVT also shortens short paths at FF. The grade's hold ECO aims at 15 ps
instead of 12, because sign-off reads up to 2.7 ps less hold than the
flow's extraction at the SRAM data inputs (*Design review*, G6).
The least hold slack at sign-off, 12.7 ps at FF in both modes, is at an
SRAM data input of ``u_re_buf_1``.

The other paths fit as planned (sign-off at SS, runs s19 and s20):

- The worst ``core_clk`` register paths keep 44.6 to 52.1 ps, in the
  equalizer's partial products and the hashing step.
- ``cce_ready`` into the output register's clock gate keeps 97.7 ps.
- The RE inputs keep 61.1 ps inside the 453 ps that the 380 ps budget
  leaves (``re_tvalid`` into ingest's ready register), and the CCE
  outputs, registered at the edge, keep 155.0 ps (``cce_valid`` through
  the reset gate).
- The SRAMs keep over 230 ps of setup on their inputs and over 500 ps on
  their read data, and their gates' enables over 220 ps.
- The scan inputs reach the first flop of their chains within the 833 ps
  crossing bound with 9.8 ps to spare. These are the block's worst setup
  paths: each is a single path from its pin, and its delay cells hold
  that pin in shift mode.

Sign-off
~~~~~~~~

Run s20 (``make signoff RECORD=1`` on a clean checkout of commit 4b7474b)
rebuilt the grade's layout byte for byte as f4 and signed it off, with its
gate-level runs passing from every start on both netlists. The grade's
release run on that build, s23, passed too. Both are recorded in *Release 2.0:
sign-off from a clean checkout*.
