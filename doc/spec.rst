PDCCH block specification
=========================

The ``pdcch`` block is the PDCCH DMRS channel estimator and candidate
assembler of an NR handset modem. The modem places four copies, one for each
monitored downlink carrier. Each copy takes the REs of one CORESET from the
FFT demapper on its west edge, estimates the channel from the DMRS, equalizes
the data REs into 7-bit QPSK LLRs and hands the polar decoder on its east edge
one CCE per beat for every PDCCH candidate. The block is flat, on ASAP7, with
``core_clk`` at 1.0625 GHz (941 ps), eight SRAM macros and about 52,000 cells.

What is seen at the ports and registers, and every formula of the data path,
is in the interface note (*Interface of the PDCCH block*). This note gives the
structure that implements it: units, memories, pipelines, clocks and resets,
floorplan and timing budgets.

Processing of one CORESET
-------------------------

#. **Ingest.** The frame arrives symbol by symbol. DMRS REs (subcarriers 1, 5
   and 9) go to the estimator. The nine data REs of each REG are packed two
   to a word and written to the RE buffer in five words, the fifth half used.
#. **Estimation.** The pilot generator is positioned at each symbol's first
   beat. LS values are summed per REG and antenna and written to the estimate
   memory, and the noise energy is summed per bundle. After the last beat a
   finalize pass averages the sums per group, computes the bundle noise
   scales with the divider, and writes one estimate word per REG and one
   scale word per bundle.
#. **Equalization.** In REG order, ``EQ_LANES`` lanes each do one complex
   multiply per cycle. Two REGs of LLRs make one LLR word.
#. **Assembly.** The candidate unit hashes (during ingest and finalize),
   computes candidate starts, maps CCEs to bundles and issues bank reads.
   The crossbar aligns six REGs into one 756-bit beat.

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
       ``re_tready``, ``cce_valid`` and ``ring_out_valid``
   * - ``pdcch_ingest``
     - AXI4-Stream slave, frame checks, pilot split, RE-buffer writes,
       frame context
   * - ``pdcch_dmrs_gen``
     - Gold sequence, c_init, jump to the CORESET's first CRB, pilot signs
   * - ``pdcch_estimator``
     - LS, REG sums, noise energy, finalize pass with the divider
   * - ``pdcch_equalizer``
     - ``EQ_LANES`` lanes, MRC, scaling, LLR packing, LLR write buffer
   * - ``pdcch_candidates``
     - hashing, candidate starts, interleaver, read scheduling, replay, LLR
       half contexts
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
     - first beat of a frame taken; ``frame_ctx`` is valid from this cycle
       and held until the next ``frame_start``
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
     - the RE buffer and estimate memory have been read; ingest may take the
       next frame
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
     - LLR write; the address includes the half
   * - ``llr_rd_en[2:0]``, ``llr_rd_addr[2:0][5:0]``
     - candidates, top
     - bank reads (edge E0); never in a write cycle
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
``rebuf_wdata``); the equalizer reads with one address per bank
(``rebuf_re[3:0]``, ``rebuf_raddr[3:0]``). The estimator and the equalizer
each have a full port on the estimate memory (``ce``, ``we``, ``addr``,
``wdata``) and share its read data.

Each LLR half has a context in the candidate unit: the frame context, ``Y``
and ``Y mod floor(N_CCE / AL)`` for the five levels. The candidate unit keeps
one pending context, filled at ``frame_start`` (hashing starts there), moved
into the claimed half at ``eq_claim`` and completed when hashing ends, and
dropped at ``frame_drop``. A half is released when the beat with its
CORESET's last ``cce_last`` has been taken, or at once when the CORESET has
no candidate.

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
     - macros latch the address, data out about 240 ps later
   * - E2
     - bank registers capture 768 bits beside the macro pins
   * - E3
     - slot registers: each of six 126-bit slots selects one of six REG
       halves
   * - E4
     - output registers at the east edge drive ``cce_data``

That is four cycles from issue to the port, and a fifth is kept in reserve
for wire. The bound of five cycles is an assertion in the RTL. A CCE that
needs more than one word of a bank takes one cycle for each, and the slot
registers fill over those cycles. The output register holds its beat while
``cce_valid`` is high and ``cce_ready`` low, the beats behind it are dropped,
and the candidate unit issues them again, in order, once the held beat is
taken. ``cce_ready`` reaches only the output register's clock-gate enable and
the replay control.

Hashing
-------

``Y_p,n_s`` is ``A^(n_s+1) * RNTI mod 65537``. We compute the power by
square and multiply over the nine bits of ``n_s + 1``, three cycles for each
product (a two-stage 16x17 multiply, then the reduction
``x mod 65537 = (x[15:0] - x[32:16]) mod 65537``). With the five remainders
``Y mod floor(N_CCE / AL)`` the pending context is complete within 100 cycles
of ``frame_start``. The next ``frame_start`` comes more than 100 cycles
later (36 beats of the smallest CORESET, then its finalize pass and the 54
cycles of its equalization), and an assertion in the candidate unit checks
this.

Clocks and resets
-----------------

Each reset is asserted asynchronously and released through its own
two-stage synchronizer, which ``test_mode`` bypasses. All other registers
have synchronous resets or none, because ASAP7 has no scan flop with an
asynchronous reset. While the synchronized core reset is low, every clock
gate's enable is forced on, so held registers (the CCE output register
among them) take their reset values. ``re_tready``, ``cce_valid`` and
``ring_out_valid`` are ANDed with their synchronized resets in the top, so
they fall as the reset pin falls.

The configuration crosses from ``ring_clk`` to ``core_clk`` as a snapshot
held stable while a request is high, with a four-phase handshake (three
synchronizer stages into ``core_clk``, two into ``ring_clk``). Status
crosses back the same way, continuously. No other signal crosses.
