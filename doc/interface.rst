Interface of the PDCCH block
============================

The ``pdcch`` block takes the resource elements (REs) of one CORESET at a
time on an AXI4-Stream, estimates the channel from the PDCCH DMRS, turns the
data REs into QPSK LLRs and delivers one CCE per beat to the polar decoder for
every candidate of the configured search-space sets. Configuration and status
travel on an 8-bit register ring with its own clock. This note gives what is
seen at the ports and registers, fully enough to verify the block from it.
Every number that the testbench needs is stated here once.

Ports
-----

All ports are on ``core_clk`` unless the table says otherwise. Inputs are
sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - main clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, asserted asynchronously
   * - ``re_tdata[127:0]``
     - in
     - core
     - two REs from two antennas (see RE stream)
   * - ``re_tvalid``
     - in
     - core
     - beat valid
   * - ``re_tready``
     - out
     - core
     - beat accepted when ``re_tvalid`` and ``re_tready`` are high
   * - ``re_tlast``
     - in
     - core
     - last beat of a frame
   * - ``re_tuser[15:0]``
     - in
     - core
     - symbol index, slot and CORESET id
   * - ``cce_data[755:0]``
     - out
     - core
     - one CCE, 108 LLRs of 7 bits
   * - ``cce_tag[15:0]``
     - out
     - core
     - CORESET id, set, aggregation level, candidate, CCE index
   * - ``cce_last``
     - out
     - core
     - last beat of a candidate
   * - ``cce_valid``
     - out
     - core
     - beat valid
   * - ``cce_ready``
     - in
     - core
     - decoder accepts the beat
   * - ``ring_in_data[7:0]``
     - in
     - ring
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - ring
     - byte valid
   * - ``ring_out_data[7:0]``
     - out
     - ring
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - ring
     - byte valid
   * - ``scan_in[15:0]``
     - in
     - core
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - core
     - scan chain outputs
   * - ``scan_en``
     - in
     - core
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     -
     - test mode, low in functional mode; bypasses the reset synchronizers

In functional mode ``scan_en`` and ``test_mode`` are low and ``scan_in`` is
not used. The RTL ties ``scan_out`` low; the chains are stitched in the
layout.

RE stream
---------

A frame carries one CORESET, symbol by symbol, resource blocks (RBs) ascending
within a symbol, and six beats per RB. Beat ``b`` of an RB (0 to 5) carries
subcarriers ``2b`` (RE 0) and ``2b+1`` (RE 1) of that RB.

.. list-table::
   :header-rows: 1

   * - bits of ``re_tdata``
     - content
   * - 15:0 / 31:16
     - RE 0, antenna 0, I / Q
   * - 47:32 / 63:48
     - RE 0, antenna 1, I / Q
   * - 79:64 / 95:80
     - RE 1, antenna 0, I / Q
   * - 111:96 / 127:112
     - RE 1, antenna 1, I / Q

Samples are two's complement. ``re_tuser`` holds the symbol index ``l``
within the slot in bits 3:0 (0 to 13), the slot number ``n_s`` in bits 11:4
and the CORESET id ``p`` in bits 13:12. Bits 15:14 are ignored. The CORESET id
and the slot are taken from the frame's first beat, and the symbol index from
the first beat of each of the CORESET's symbols.

The configuration of CORESET ``p`` (registers below) gives ``N_RB`` and
``N_sym``, so a frame has ``E = 6 * N_RB * N_sym`` beats. Subcarriers 1, 5 and
9 of each RB carry the DMRS. The other nine are the REG's data REs, in the
order 0, 2, 3, 4, 6, 7, 8, 10, 11 (data index ``j`` = 0 to 8).

Flow control is AXI4-Stream: a beat moves when ``re_tvalid`` and
``re_tready`` are high on a rising edge, and the source holds its beat until
then. ``re_tready`` is low only in these cases:

* while the core is in reset, and after the core reset until the first
  configuration snapshot has arrived;
* for up to 64 cycles after the first beat of each CORESET symbol is taken,
  while the pilot generator is positioned from that beat's ``re_tuser``;
* for up to 64 cycles after the first beat of an RB group that follows a gap
  in the CORESET's RB groups is taken, while the pilot generator is moved
  across the gap (groups ahead of the first set bit are covered by the
  symbol's positioning);
* from the last beat of an accepted frame until the equalizer has read the
  RE buffer (the finalize pass, a wait for a free LLR half if both are in use,
  and the equalization itself);
* for at most one cycle after the last beat of a dropped frame (see Frames
  that are not taken).

Frames that are not taken
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is processed only when its CORESET's configuration is usable (see
CORESET rules) and ``re_tlast`` comes exactly on beat ``E``. Otherwise the
frame is consumed and dropped, ``FRAMES_DROPPED`` counts it (up to its limit
in release 1.2, see Status registers), and no CCE beat
comes from it:

* ``re_tlast`` before beat ``E`` (early end): the frame ends at that beat;
* no ``re_tlast`` on beat ``E`` (late end): the following beats are consumed
  up to and including the one with ``re_tlast``;
* an unusable configuration: beats are consumed up to and including the one
  with ``re_tlast``.

Processing of a CORESET
-----------------------

The formulas below define the LLRs bit for bit. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``floor`` rounds toward minus
infinity, and "rounded half up" means ``(x + 2^(k-1)) >>> k``.

Pilots
~~~~~~

The pilot sequence is the Gold sequence of TS 38.211, section 5.2.1, with
``N_C = 1600``, initialized per symbol as in section 7.4.1.3.1 for a normal
cyclic prefix::

    c_init = (2^17 * (14 * n_s + l + 1) * (2 * N_ID + 1) + 2 * N_ID) mod 2^31

``N_ID`` is the CORESET's scrambling id register. RB ``n`` of the CORESET
(0 to ``N_RB``-1, in stream order) lies on common resource block
``CRB(n)``. With a group map of 0 the CORESET is contiguous and
``CRB(n) = CRB_START + n``. Otherwise RB ``n`` lies in the CORESET's
``(n div 6)``-th RB group, counted from 0 in ascending order of the set bits
of the group map, and ``CRB(n) = CRB_START + 6 g + (n mod 6)`` where ``g``
is that set bit's position. The pilot of RB ``n`` at subcarrier ``4k+1``
(``k`` = 0, 1, 2) has index ``m = 3 * CRB(n) + k`` and signs
``s_a = 1 - 2 c(2m)`` and ``s_b = 1 - 2 c(2m+1)``.

Least squares and REG sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

For antenna ``a`` and received pilot ``y``, the scaled least-squares value
(``y`` times the conjugate pilot, times root two) is::

    z_I = s_a * y_I + s_b * y_Q
    z_Q = s_a * y_Q - s_b * y_I

REGs are numbered time first: REG ``r = n * N_sym + i`` for RB ``n`` and
CORESET symbol ``i`` (0 to ``N_sym``-1). Per REG, antenna and component, the
three pilots are summed and rounded half up by three bits to 16 bits::

    E_r = (z_0 + z_1 + z_2 + 4) >>> 3

The noise energy of a REG is taken from the differences of adjacent pilots,
with each difference rounded by six bits::

    q = (d + 32) >>> 6,   d in {z_1 - z_0, z_2 - z_1}
    e_r = sum over both antennas, both differences, I and Q, of q^2

Bundles and interleaving
~~~~~~~~~~~~~~~~~~~~~~~~

``N_CCE = floor(N_RB * N_sym / 6)``, and only REGs 0 to ``6 N_CCE - 1`` are
used. A non-interleaved CORESET has bundles of ``L = 6`` REGs. An interleaved
one has the bundle size ``L`` and interleaver rows ``R`` of its registers.
Bundle ``b`` holds REGs ``bL`` to ``bL+L-1`` and there are
``N_B = 6 N_CCE / L`` bundles. CCE ``j`` consists of bundles
``f(6j/L + k)`` for ``k`` = 0 to ``6/L - 1``, with TS 38.211, section 7.3.2.2::

    f(x) = (r * C + c + n_shift) mod N_B,  x = c * R + r,
    r = 0 .. R-1,  c = 0 .. C-1,  C = N_B / R

and ``f(x) = x`` without interleaving. ``n_shift`` is the CORESET's shift
index register.

Channel estimate and noise scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate of REG ``r`` averages the REG sums over a group ``G``: the
bundle of ``r`` for a precoder granularity of the REG bundle, or, for all
contiguous RBs, the used REGs of the run of contiguous RBs that holds ``r``.
A CORESET with a group map of 0 is one run. With a group map, a run is a
longest sequence of set bits at adjacent positions, and holds their RB
groups. With ``n = |G|`` and
``R_n = floor(2^16 / n)``, per antenna and component::

    h_r = (sum of E over G) * R_n, rounded half up by 16 bits

The noise scale of bundle ``b`` is, with ``e_b`` the sum of ``e_r`` over its
REGs::

    scale_b = min(65535, floor(L * 2^22 / (e_b + L)))

Equalization and LLRs
~~~~~~~~~~~~~~~~~~~~~

For each data RE of REG ``r`` (bundle ``b``), with received ``y_a`` and
estimate ``h_a`` of antenna ``a``::

    t_a,I = h_a,I * y_a,I + h_a,Q * y_a,Q
    t_a,Q = h_a,I * y_a,Q - h_a,Q * y_a,I
    v     = (t_0 + t_1) rounded half up by 14 bits        (I and Q apart)
    w     = v * scale_b
    x     = w rounded half up by LLR_SHIFT bits (w itself when LLR_SHIFT is 0)
    LLR   = x limited to -63 .. +63

The LLR of the first bit comes from the I part and that of the second bit
from the Q part. A positive LLR favours bit value 0.

CCE link
--------

Beat contents
~~~~~~~~~~~~~

A beat carries the six REGs of one CCE in the order of its bundles
``f(6j/L + k)``, ``k`` ascending, and ascending REG number within a bundle.
REG slot ``s`` (0 to 5) is ``cce_data[126 s + 125 : 126 s]``. Within a slot,
LLR ``2j`` (first bit) and LLR ``2j+1`` (second bit) of data RE ``j`` are at
bits ``7(2j) + 6 : 7(2j)`` and ``7(2j+1) + 6 : 7(2j+1)``, two's complement.

.. list-table::
   :header-rows: 1

   * - bits of ``cce_tag``
     - field
   * - 1:0
     - CORESET id ``p``
   * - 5:2
     - search-space set (0 to 9)
   * - 8:6
     - aggregation level index (0 to 4 for 1, 2, 4, 8, 16 CCEs)
   * - 11:9
     - candidate ``m``
   * - 15:12
     - CCE index within the candidate (0 to ``AL``-1)

``cce_last`` is high on the candidate's last CCE.

Candidates
~~~~~~~~~~

A set takes part in a CORESET when it is enabled and its CORESET field equals
the frame's CORESET id. For aggregation level ``AL`` with ``M`` candidates
(a register value above 8 counts as 8), candidate ``m`` (0 to ``M``-1) starts
at CCE (TS 38.213, section 10.1, with ``n_CI = 0``)::

    AL * ((Y + floor(m * N_CCE / (AL * M))) mod floor(N_CCE / AL))

and covers CCEs ``start`` to ``start + AL - 1``. ``Y = 0`` for a common set.
For a UE-specific set ``Y = Y_p,n_s``, with ``Y_p,-1 = RNTI``,
``Y_p,n = (A_p * Y_p,n-1) mod 65537`` and ``A_p`` = 39827, 39829, 39839 for
``P mod 3`` = 0, 1, 2, where ``P`` is the CORESET number of the CORESET's
CS_SHIFT_HI register (the configured ``controlResourceSetId``, 0 to 15), not
the local id ``p``. When ``floor(N_CCE / AL) = 0`` the level's candidates
are skipped, and ``AL_SKIPPED`` counts one for each such set and level with
``M > 0`` of a CORESET that is processed (up to its limit in release 1.2, see
Status registers). A dropped frame counts none.

Beats leave in this order: CORESETs in frame order; within a CORESET, sets
0 to 9; within a set, aggregation levels 1 to 16; within a level, candidates
by ``m``; within a candidate, CCEs ascending. Overlapping candidates carry the
same LLRs again. A CORESET whose sets give no candidate sends nothing.

Flow control
~~~~~~~~~~~~

Valid/ready as on AXI4-Stream. Once ``cce_valid`` is high it stays high, and
``cce_data``, ``cce_tag`` and ``cce_last`` stay unchanged, until the beat is
taken or the core is reset. ``cce_ready`` may be low for any number of
cycles, also within a candidate. No beat is lost, repeated or reordered.
After a beat is taken following a wait, the next one appears at most ten
cycles later, since the beats behind it are read again from the LLR store.
A core reset ends the stream at once, and the decoder sees the candidate in
progress without its ``cce_last``.

Rate
~~~~

Assembly of a CORESET starts only after its last LLR word is written. With
``cce_ready`` high and bundles of six, one beat leaves every cycle, across
candidate, level and set boundaries of one CORESET. While the next CORESET
is being equalized, one cycle in every ``36 / EQ_LANES`` carries an LLR write
and no beat is read in it: at four lanes the link carries 8 beats in 9
cycles, and at two 17 in 18. A CCE of interleaved bundles of three or two takes as many cycles as
the largest number of distinct words that it needs from one LLR bank, at
most two and three cycles. When the next CORESET's LLRs are written and
hashed before the last beat of the current one is taken, its first beat
follows within 16 cycles.

Register ring
-------------

Frames
~~~~~~

The ring passes bytes from node to node. Every byte goes from ``ring_in`` to
``ring_out`` one ``ring_clk`` cycle later. A frame is four bytes on
consecutive cycles with ``ring_in_valid`` high, and ``ring_in_valid`` low
ends it.

``ring_out_data`` is defined only while ``ring_out_valid`` is high, and the
next node must not sample it otherwise. Its register has no reset and loads
every cycle, so after power-up it can stay unknown until the ring reset has
passed its synchronizer (the first ``ring_clk`` edges). The four-state
simulation of the routed netlist shows it unknown at the first ring sample,
with ``ring_out_valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - from the host
     - as forwarded
   * - 0
     - bit 7 write, bit 6 taken (0), bit 5 reserved (passed unchanged),
       bits 4:0 hop count
     - see below
   * - 1
     - register address
     - unchanged
   * - 2
     - write data (any value for a read)
     - a read's data from the target (0 with an error). A write's data
       passes unchanged, also with an error, and so does byte 2 at every
       other node.
   * - 3
     - 0
     - bit 0 acknowledge, bit 1 error, set by the target

A node whose frame has taken = 0 and hop count 0 is the target. It executes
the frame and forwards byte 0 with taken set. A node that sees taken = 0 and
a hop count above 0 forwards it decremented. A taken frame passes unchanged.
The target sets acknowledge. It sets error for an unmapped address or a write
to a read-only register, and changes no register then. A write takes effect
when byte 2 arrives. A frame shorter than three bytes executes nothing, and
bytes after the fourth pass unchanged. Reserved register bits read as 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0xC5
     - block identifier
   * - 0x01
     - LANES
     - RO
     - EQ_LANES
     - equalizer lanes of this build: 1, 2 or 4 (the lanes work on the
       two antennas of an RE in pairs)
   * - 0x02
     - CONTROL
     - RW
     - 0x00
     - write: bit 0 commits the configuration; read: bit 0 a snapshot is
       pending (set by the commit, cleared once the core has taken it),
       bit 1 a commit is waiting for the snapshot in transfer to end (a
       pending commit's, the one that the core asks for after its reset,
       or one that a ring reset cancelled)
   * - 0x03
     - LLR_SHIFT
     - RW
     - 0x0F
     - 4:0 LLR shift
   * - 0x04, 0x05
     - RNTI_LO, RNTI_HI
     - RW
     - 0x00
     - RNTI bits 7:0 and 15:8
   * - 0x08
     - FRAMES_DONE
     - RO
     - 0x00
     - CORESETs whose assembly has ended (last beat taken, or nothing to
       send), modulo 256, counted as they end. A CORESET with nothing to
       send ends when its candidates have been generated, which can be
       before an older CORESET's last beat is taken. A value of ``n``
       therefore does not mean that the first ``n`` CORESETs have ended.
   * - 0x09
     - FRAMES_DROPPED
     - RO
     - 0x00
     - frames dropped; from release 1.2 it holds at 255 (see Status
       registers), release 1.1 counts modulo 256
   * - 0x0A
     - AL_SKIPPED
     - RO
     - 0x00
     - aggregation levels skipped; from release 1.2 it holds at 255,
       release 1.1 counts modulo 256
   * - 0x0C, 0x0D
     - EQ_CYCLES_LO, _HI
     - RO
     - 0x00
     - cycles from the first RE-buffer read to the last LLR write of the
       last equalized CORESET, both included (a wait for a free LLR half
       comes before the first read and is not counted). Only the used REGs
       are equalized, one REG pair every ``36 / EQ_LANES`` cycles, which
       gives ``3 N_CCE * 36 / EQ_LANES + 9`` for a CORESET of ``N_CCE``
       CCEs (one cycle more at one lane)
   * - 0x10 + 8p
     - CS_NRB
     - RW
     - 0x00
     - 6:0 ``N_RB`` of CORESET ``p`` (0 to 3)
   * - 0x11 + 8p
     - CS_MODE
     - RW
     - 0x00
     - 1:0 ``N_sym``; 2 interleaved; 4:3 bundle size ``L`` (0: 2, 1: 3,
       2: 6); 6:5 rows ``R`` (0: 2, 1: 3, 2: 6); 7 precoder granularity of
       all contiguous RBs
   * - 0x12 + 8p, 0x13 + 8p
     - CS_SHIFT_LO, _HI
     - RW
     - 0x00
     - shift index ``n_shift``, bits 7:0; in _HI, bit 0 is ``n_shift``
       bit 8 and bits 7:4 the CORESET number ``P`` used for hashing
   * - 0x14 + 8p, 0x15 + 8p
     - CS_CRB_LO, _HI
     - RW
     - 0x00
     - ``CRB_START``, bits 7:0 and bit 8: the CRB of the CORESET's first RB,
       or with a group map the CRB where group 0 starts
   * - 0x16 + 8p, 0x17 + 8p
     - CS_NID_LO, _HI
     - RW
     - 0x00
     - DMRS scrambling id ``N_ID``, bits 7:0 and 15:8
   * - 0x40 + 4s
     - SS_CFG
     - RW
     - 0x00
     - set ``s`` (0 to 9): 0 enable; 1 common set; 3:2 CORESET id
   * - 0x41 + 4s
     - SS_CAND01
     - RW
     - 0x00
     - 3:0 candidates at AL 1; 7:4 at AL 2
   * - 0x42 + 4s
     - SS_CAND23
     - RW
     - 0x00
     - 3:0 candidates at AL 4; 7:4 at AL 8
   * - 0x43 + 4s
     - SS_CAND4
     - RW
     - 0x00
     - 3:0 candidates at AL 16
   * - 0x70 + 8p to 0x75 + 8p
     - CS_GROUPS_0 to _5
     - RW
     - 0x00
     - group map of CORESET ``p``, bits 44:0, eight bits a register from
       bit 0 (bits 7:5 of CS_GROUPS_5 are not stored and read 0); bit ``g`` set means the six
       RBs from ``CRB_START + 6 g`` belong to the CORESET, and a map of 0
       means ``N_RB`` contiguous RBs from ``CRB_START``

All other addresses are unmapped.

CORESET rules
~~~~~~~~~~~~~

A CORESET's configuration is usable when all of these hold, and a frame on
an unusable one is dropped:

* ``1 <= N_RB <= 64`` and ``1 <= N_sym <= 3``;
* ``N_CCE >= 1``;
* with a group map other than 0: ``N_RB`` is six times the number of its set
  bits;
* when interleaved: ``L`` is 2 or 6 for one or two symbols and 3 or 6 for
  three symbols, the rows code is 0 to 2, and ``N_B`` is a multiple of
  ``R``. Without interleaving the bundle and rows fields are ignored.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

The core works from a snapshot of the registers. A commit (CONTROL bit 0)
sends the snapshot across to the core, which also asks for one after its own
reset. A frame uses the snapshot that the core holds on the edge that takes its
first beat, for its whole life, assembly included. The pilot generator is
positioned from that snapshot after the beat is taken, so a snapshot that
arrives during the positioning does not touch the frame. A commit while a snapshot is
pending is remembered, further commits merge with it, and one snapshot is
sent once the pending one is done, with the registers' values at the time it
is sent. Registers written while a snapshot is pending change at once, and
reach the core with the next commit's snapshot, which carries every write
made before it is sent. The snapshot that the core asks for
after its reset carries the configuration of the last commit whose snapshot
was sent, or the registers' reset values if no commit has been sent since
the ring reset. A write that no commit's snapshot has carried never reaches
the core this way. The core's
request stands until it is served, also across a ring reset, and a commit
made while the core is in reset is delivered after the core reset ends. A
snapshot reaches the core at most 16 ``ring_clk`` cycles after byte 2 of the
commit frame, when nothing was pending. With nothing pending and the core out
of reset, CONTROL bit 0 clears within 10 ``ring_clk`` cycles of byte 2. It
clears at the fourth ``ring_clk`` edge after byte 2 unless the snapshot that
the core asks for after its own reset is still in transfer.

Status registers
~~~~~~~~~~~~~~~~

The status registers (0x08 to 0x0D) are copies of counters in the core,
renewed continuously, so a copy is at most 24 ``ring_clk`` cycles old.
Reading EQ_CYCLES_LO latches EQ_CYCLES_HI, so the pair is read low byte
first. After a ring reset the copies read 0 until the next renewal. The
status request passes two ``ring_clk`` synchronizer stages again after the
release, so a read whose first byte the node takes on the third ``ring_clk``
edge after the release, the first that it can take, still reads 0.

FRAMES_DONE is a progress count, read by difference, and counts modulo 256
in every release. The two error counts differ by release:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - register
     - release 1.0 and 1.1
     - release 1.2
   * - FRAMES_DROPPED
     - counts modulo 256
     - counts up to 255 and then holds at 255
   * - AL_SKIPPED
     - counts modulo 256
     - counts up to 255 and then holds at 255

In release 1.2 an event that finds its counter at 255 is not counted, and
only a core reset returns the counter to 0. A value of 255 therefore means
255 or more events since the last core reset, and a host that reads the
counts by difference sees no new errors once one has reached 255. No
register tells the releases apart (ID and LANES read the same), so a host
driver learns the release from the chip's documentation.

The copies are renewed as before. During a core reset and after it, they
show counts from before the reset until the first renewal after the release,
which starts 64 ``core_clk`` cycles after the release and reaches the copies
a handshake later. A renewal that the reset cut short can still complete on
the ring side, so the copies may show the last counts before the reset
rather than those of the renewal before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - equalizer write and CCE read on one LLR bank
     - The write is announced a cycle ahead and no CCE read is issued in
       its cycle, so beats keep their order; one cycle in every
       ``36 / EQ_LANES`` carries no beat (8 beats in 9 at four lanes).
   * - commit during a CORESET
     - The CORESET keeps the snapshot it started with, through assembly.
       Frames whose first beat is taken after the new snapshot arrives use
       it.
   * - ``cce_ready`` low in the middle of a candidate
     - The beat on the port is held; later beats of the candidate follow in
       order once it is taken.
   * - ``cce_ready`` low while a beat of bundles of three or two is being
       gathered over several cycles
     - No effect on its contents; the beat is presented complete and held.
   * - ring write while a snapshot is pending
     - The register changes at once; the pending snapshot carries the
       values of its commit.
   * - back-to-back CORESETs on one CORESET id
     - Each frame has its own snapshot, slot and hashing; one in the next
       slot gets its own ``Y``.
   * - a frame arrives while two CORESETs are still being assembled or
       held
     - ``re_tready`` stays low after that frame's last beat until an LLR
       half is free, which happens when the last beat of the older
       CORESET has been taken.

Resets
------

``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles with the
clock running. From power-up, ``cce_last`` and ``cce_tag`` are known only from
the 15th edge of the reset, because the registers behind them are cleared by
being clocked and have no reset of their own. They are qualified by
``cce_valid``, which is low from the reset's assertion.

``core_rst_n`` alone: ``re_tready`` and ``cce_valid`` fall as the reset is
asserted, without waiting for a clock edge. Every CORESET in the block is
dropped, whatever its state, and the status counters restart at 0, also from
255. The first event after the release counts one. The ring,
its registers and its snapshot are untouched. The reset is released through a
synchronizer on ``core_clk``. In the first cycle after the release the core
asks for a snapshot. With the ring running and out of reset, ``re_tready``
rises within 12 ``ring_clk`` cycles of the release, even when a commit's
snapshot is in transfer. The answer carries the committed configuration: the
values of the last commit whose snapshot has been sent, or the registers'
reset values when none has been sent since the ring reset. A commit whose
snapshot starts while the core asks is itself the answer. A snapshot that a
commit left pending is applied first if it comes first, but ``re_tready``
stays low until the answer has arrived, so the first frame always sees a
committed configuration and never a write that no commit's snapshot has
carried. A beat offered in the first cycle after the release is therefore
taken only once that answer is in.

``ring_rst_n`` alone: ``ring_out_valid`` falls at the first or second
``ring_clk`` edge after the reset is asserted (the reset pin passes a
synchronizer) and stays low through the reset. A byte already on its way is
either forwarded whole or not at all, the frame
in progress is lost, and the registers return to their reset values.
A pending commit is cancelled, and so is a waiting one. The core then holds
either its old snapshot or the committed one, whole and never a mix, and its
traffic goes on. The committed configuration that a later core reset would
bring returns to the reset values. After the release the node takes a frame
only once it has seen ``ring_in_valid`` low. A frame that was already running
at the release, or whose first byte comes before the third ``ring_clk`` edge
after the release, is dropped whole and not forwarded.

Both resets together, as at power-up: the core's request for a snapshot
stands until the ring is out of reset and serves it, in either order of
release, and the snapshot then carries the registers' reset values, on which
every CORESET is unusable. Frames are dropped until the host commits a
configuration.

No port takes a transfer while the logic behind it is in reset. With
``test_mode`` high the reset synchronizers pass the reset pins directly.

Throughput figures
------------------

The testbench reports these from its sustained run:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``equalize_cycles``
     - EQ_CYCLES read from the ring after a full CORESET (64 RBs, 3 symbols)
   * - ``eq_lanes``
     - the LANES register
   * - ``cce_burst_cycles``
     - cycles from the first to the last beat of one CORESET's assembly,
       both included, with bundles of six, ``cce_ready`` high and no frame
       offered on the RE stream after that CORESET's frame
   * - ``cce_burst_beats``
     - beats in that window

The specification's bounds are ``equalize_cycles * eq_lanes <= 3600`` and
``cce_burst_cycles / cce_burst_beats <= 1.0``.
