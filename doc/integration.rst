Integration of the PDCCH block
==============================

The modem places four copies of ``pdcch``, one for each monitored downlink
carrier. Each copy sits between the FFT demapper of its carrier on the west
and the polar decoder on the east. A copy is a flat hard block of
281.07 x 144.72 um (core 276.75 x 140.40 um) with eight SRAM macros, its
signal pins on M4 on the west and east edges, and its supply pins on M9. The
behaviour at the ports and registers is in *Interface of the PDCCH block*,
and the structure and budgets are in *PDCCH block specification*. Figures
below come from the release run named in the README unless a row says
otherwise.

Copies
------

The copies share nothing but the register ring and, for the ring, its
clock. Each has its own RE stream, CCE link, core clock and core reset.

Pins
----

Every signal pin is a 0.084 x 0.024 um M4 shape on the die edge. The
positions are the pin centres, from the south edge of the die. They are the
same in releases 1.1 and 1.2 and in the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - bus
     - pins
     - edge
     - y (um)
   * - ``re_tdata[127:0]``
     - 128
     - west
     - 30.54 to 102.25
   * - ``re_tvalid``, ``re_tlast``, ``re_tready``
     - 3
     - west
     - 61.93 to 70.67
   * - ``re_tuser[15:0]``
     - 16
     - west
     - 0.78 to 71.63
   * - ``core_clk``, ``core_rst_n``
     - 2
     - west
     - 77.58 and 64.33
   * - ``ring_clk``, ``ring_rst_n``
     - 2
     - west
     - 63.28 and 61.16
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - 9
     - west
     - 68.94 to 133.26
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - 9
     - west
     - 2.12 to 4.72
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - west
     - 4.33 to 140.36, each pair at the band of its chain
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - 73.74 and 58.67
   * - ``cce_data[755:0]``
     - 756
     - east
     - 2.27 to 142.48, in slot order from south to north
   * - ``cce_tag[15:0]``, ``cce_last``, ``cce_valid``, ``cce_ready``
     - 19
     - east
     - 70.72 to 73.98, between slots 2 and 3
   * - ``VDD``, ``VSS``
     - 17 straps each
     - whole core
     - M9, north to south, 1.6 um wide at a 16.2 um pitch

The abstract LEF keeps each layer covered but for a cut around every signal
pin, so a router at the top reaches each pin on M4 from outside the block.
The cut runs 72 nm beyond the pin on every side, which is the spacing that
M4 asks from a shape as wide as the cover, since routers take the cover at
its drawn width. M3 and M5 stay covered. A top's router reaches every pin
only while the copy's pins stand on the top's M4 tracks: in R0 the copy's
origin y must be a multiple of 48 nm, and in MX, since the height of
144.72 um is a whole number of pitches, 24 nm off that grid. ``make
check-abstract`` places the abstract in a small top on the tracks, finds an
access point on each of the 978 signal pins and routes a port to each with
no DRC marker. On the whole cover of before it fails by its own spacing
test, although a router on the tracks reached those pins too, since it
ignores a cover that lies right over a pin. Off the tracks neither abstract
gives access.

Port timing
-----------

Budgets count from the mean clock arrival at the copy's clock pins. The copy
assumes a BUFx2_ASAP7_75t_L driving every input and a load of 5 fF on every
output, and the neighbours must stay within these.

.. list-table::
   :header-rows: 1

   * - interface
     - func mode, outside the copy
     - shift mode, outside the copy
   * - RE stream (``re_tdata``, ``re_tvalid``, ``re_tlast``, ``re_tuser`` in,
       ``re_tready`` out)
     - 380 ps in and out on ``core_clk``
     - 3 ns in and out at 10 ns
   * - CCE link (``cce_data``, ``cce_tag``, ``cce_last``, ``cce_valid`` out,
       ``cce_ready`` in)
     - 420 ps in and out on ``core_clk``
     - 3 ns in and out at 10 ns
   * - register ring
     - 5 ns in and out on ``ring_clk``
     - 3 ns in and out at 10 ns
   * - scan ports
     - 380 ps in, 420 ps out on ``core_clk`` (held by case analysis)
     - 3 ns in and out on ``core_clk`` at 10 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - 941 ps from the pin to the synchronizers, no hold check
     - held released

Data ports are registered at the copy's edge. ``re_tvalid``, ``re_tlast`` and
``cce_ready`` also reach a few gates of control inside the copy. The Liberty
models cover the func mode only. In shift mode the scan ports are timed by
the budgets above, with both clocks from one tester source.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941 ps) and ``ring_clk`` at 100 MHz. The two
are asynchronous, and no phase relation is needed between them. Inside a
copy only the configuration snapshot and the status cross between them,
through handshakes with synchronizers. The ``core_clk`` of the four copies
may come from one source or from several. Every ring hop is a transfer from
one copy's output register to the next copy's input logic on ``ring_clk``,
so the four copies should get ``ring_clk`` from one source with low skew.

The insertion delays below are from the clock pin to the register and SRAM
clock pins, measured on the final layout with its extracted parasitics, one
corner at a time (``make clock-report``). The skew is the spread of the
clock arrivals at the registers that take or drive each interface's ports.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` registers, min / mean / max (ps)
     - ``core_clk`` SRAM clock pins (ps)
     - ``ring_clk`` registers (ps)
   * - SS
     - 231.3 / 257.3 / 286.1
     - 214.4 / 230.9 / 243.3
     - 253.3 / 262.1 / 266.2
   * - TT
     - 180.1 / 196.6 / 216.6
     - 164.1 / 175.7 / 185.4
     - 192.5 / 200.8 / 203.1
   * - FF
     - 149.0 / 161.7 / 178.5
     - 134.5 / 144.2 / 152.6
     - 156.4 / 165.3 / 167.6

.. list-table::
   :header-rows: 1

   * - interface
     - port registers
     - skew at SS / TT / FF (ps)
   * - RE stream (``core_clk``)
     - 142 of 147 ports
     - 13.7 / 10.0 / 8.0
   * - CCE link (``core_clk``)
     - 773 of 775 ports
     - 4.7 / 4.2 / 4.1
   * - register ring (``ring_clk``)
     - 9 of 18 ports (the ``ring_out_*`` registers)
     - 0.3 / 0.4 / 0.3

There are 9,629 ``core_clk`` and 1,405 ``ring_clk`` register sinks, nearly all
behind clock gates. Each SRAM is clocked through a clock gate of its own,
which opens only in cycles with an access, and the gates are tapped from the
register tree so that the SRAM clock pins arrive 14 to 43 ps ahead of the
mean register arrival at SS, and 9 to 27 ps ahead at FF. Latency is taken midway between early and late arrival,
with no driving cell on the clock pin. A port counts as registered when only
buffers and inverters stand between it and a register, so ``re_tvalid``,
``re_tlast``, ``re_tready``, ``cce_ready``, ``cce_valid`` and the ring inputs,
which pass a few gates, are left out of the skew.

The chip's tree should balance each copy's clock pin to the latency above.
Hold inside a copy is kept at 10 ps or more at SS and FF, because flat timing
of the four copies has read 4 to 6 ps worse than the copy alone.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in the copy, so the release may
come at any time relative to the clock. The two may be asserted and released
in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - outcome at the ports
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles with the clock running
     - ``re_tready`` and ``cce_valid`` fall at once. Every CORESET in the
       copy is dropped, and the decoder sees the candidate in progress
       without its ``cce_last``. The ring and the configuration are kept.
       After the release ``re_tready`` stays low until the copy has taken a
       configuration snapshot.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles with the clock running (the testbench holds 4
       to 6)
     - ``ring_out_valid`` falls at the first or second ``ring_clk`` edge, the
       ring frame in progress is lost and the registers return to their
       reset values. The core goes on with the snapshot it holds.
   * - both, as at power-up
     - both of the above
     - every CORESET configuration is unusable until the host writes and
       commits one, and frames are dropped until then

From power-up ``cce_last`` and ``cce_tag`` are known from the 15th
``core_clk`` edge of the reset, and ``ring_out_data`` from the first
``ring_clk`` edges after the ring reset has passed its synchronizer. Both are
qualified by their valid signals, which are low from the start. A copy whose
ring node is in reset forwards nothing, so a ring reset of one copy
interrupts the ring for all four, and ``ring_rst_n`` should reach all copies
together.

Register ring
-------------

The ring is a daisy chain through the four copies and back to the host:
host, copy 0, copy 1, copy 2, copy 3, host. Each node forwards every byte
one ``ring_clk`` cycle later, so a frame passes the four copies in four
cycles. A frame is addressed by its hop count (byte 0, bits 4:0). The host
sends hop count ``k`` to reach copy ``k``. A node decrements the count of a
frame that is not yet taken, and the node that sees 0 executes the frame,
sets its taken bit, puts the read data of a read into byte 2 and sets the
acknowledge in byte 3. A frame that returns to the host untaken addressed no
copy.

A commit reaches the copy's core within 16 ``ring_clk`` cycles of byte 2 of
the commit frame, and the CORESETs whose first beat is taken afterwards use
it. A CORESET already started keeps its own configuration.

Throughput and back-pressure
----------------------------

The figures below are for four equalizer lanes, from the RTL and the
testbench's sustained workload of full CORESETs (64 RBs by 3 symbols,
bundles of six).

.. list-table::
   :header-rows: 1

   * - seen by
     - figure
   * - decoder
     - one CCE beat per cycle with bundles of six, up to two cycles with
       interleaved bundles of three and up to three with bundles of two
   * - decoder
     - 8 beats in 9 cycles while the next CORESET is being equalized
   * - decoder
     - after ``cce_ready`` has been low, the next beat within ten cycles of
       the held one being taken
   * - demapper
     - ``re_tready`` low for up to 34 cycles after the first beat of each
       CORESET symbol, and up to 17 after the first beat of an RB group that
       follows a gap
   * - demapper
     - ``re_tready`` low for about 1,339 cycles after the last beat of a full
       frame, and a full CORESET taken every 2,565 cycles
   * - demapper
     - ``re_tready`` low longer when both LLR halves still hold CORESETs,
       that is when the decoder takes their beats more slowly than the
       frames arrive

Placement of the four copies
----------------------------

Each copy keeps the RE stream on its west edge and the CCE link on its east
edge, so it may be placed in R0 or MX (mirrored about the x axis, which puts
``cce_data[0]`` at the north end). MY and R180 put the pins on the wrong
sides. The copies can stand in a column, each beside its own demapper and
decoder.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - halo
     - 5 um of the top's placement blockage on the west and east edges, for
       the port buffers and the wires into the pins; 2 um on the north and
       south edges
   * - routing over the copy
     - none on M1 to M8, which the abstract covers; the copy's M9 straps
       are its supply pins
   * - supply
     - the copy's M9 straps run north to south over the whole core, 1.6 um
       wide at a 16.2 um pitch with the first 4.0 um from the core's west
       edge; the top continues them past the copy's north and south edges
       at that pitch and offset, or feeds them from above
   * - layers inside the copy
     - M1 to M7 for signals and clocks, M1, M2, M5, M6, M7 and M8 for the
       grid, M9 for the supply pins

Power and IR drop
-----------------

The supply pins are the M9 straps of the copy's mesh (1.6 um wide at a
16.2 um pitch), for VDD and VSS. For static IR analysis we take each
fakeram_256x128 at 1.4 mW, each fakeram7_64x256 at 1.1 mW and the
fakeram_256x64 at 0.7 mW, 9.6 mW for the eight macros of a copy.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the testbench's sustained workload, TT, 941 ps
     - 23.3 mW, of it 14.7 mW in the SRAMs (9.6 mW of the requirements'
       estimates, 3.9 mW on their gated clock pins), 1.8 mW in the clock
       tree and 1.1 mW leakage
   * - static IR drop, VDD / VSS, fed at the M9 pins
     - 0.63% (4.4 mV) / 0.58% (4.0 mV)
   * - share of the 2% left for the chip grid to the M9 pins
     - 1.37% on VDD, 1.42% on VSS

Both figures are estimates, since they rest on the macros' views and the
requirements' SRAM powers.

The specification's limit on static IR drop is 2% per rail for the
hierarchy, and the drops of the chip grid and the copy's grid add. The copy
alone takes the share in the table, fed at its M9 pins, so the rest of the 2%
is left for the chip's grid down to those pins.

Scan
----

Each copy has 16 scan chains with ``scan_in[15:0]`` and ``scan_out[15:0]`` on
the west edge, ``scan_en`` and ``test_mode``. The chains are balanced to
within one flop, and each holds the flops of one band of the core's height.

The chains of release 1.1, from the chain list that the clock tree stage
writes once it has put each chain in leaf order:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``ring_clk`` flops at its start
     - lockup latches
   * - 0
     - 686
     - 0
     - 0
   * - 1
     - 686
     - 1
     - 1
   * - 2
     - 686
     - 0
     - 0
   * - 3
     - 686
     - 0
     - 0
   * - 4
     - 686
     - 0
     - 0
   * - 5
     - 686
     - 61
     - 1
   * - 6
     - 686
     - 68
     - 1
   * - 7
     - 686
     - 72
     - 1
   * - 8
     - 686
     - 106
     - 1
   * - 9
     - 686
     - 154
     - 1
   * - 10
     - 685
     - 172
     - 1
   * - 11
     - 685
     - 212
     - 1
   * - 12
     - 685
     - 176
     - 1
   * - 13
     - 685
     - 85
     - 1
   * - 14
     - 685
     - 132
     - 1
   * - 15
     - 685
     - 152
     - 1

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and resets
   * - functional
     - low
     - low
     - ``core_clk`` at 941 ps, ``ring_clk`` at 10 ns
   * - shift
     - high
     - high
     - both clocks at 10 ns from one source, both resets held high
   * - capture
     - low
     - high
     - one pulse of ``core_clk`` or of ``ring_clk`` per tester cycle, never
       both, both resets held high

In test mode the reset synchronizers pass the reset pins straight through.
A chain that holds ``ring_clk`` flops starts with them and passes to
``core_clk`` flops through a lockup latch, so both clocks must come from one
tester source in shift mode. Every clock gate is held open by ``scan_en``,
the SRAMs' gates too.

In capture ``scan_en`` is low for the capture cycle and only one of the two
clocks is pulsed in it, so ``core_clk`` and ``ring_clk`` never pulse in the
same capture cycle. Data that one clock's flops take from the other's was
launched at least one tester cycle earlier, so the shift constraints time no
hold between the clocks on functional data. ``make scan-capture-sim`` loads
the chains of the routed netlist, captures on each clock in turn and checks
that every flop of the clock that was not pulsed unloads unchanged. No ATPG
patterns were made for the copy, and capture timing is not characterized.
The SRAM clock gates drive only the macros' clock pins, which scan does not
observe, so a gate stuck closed is not found by scan and needs a memory test
of the copy.

Spare cells
-----------

For metal-only ECOs the copy holds 288 spare cells (0.5% of its cells) in 24
clusters on a grid of 8 columns and 3 rows over the core. A cluster whose
grid point falls on a macro moves east or west to the nearest free point.
Every input of a spare is tied low by its cluster's own tie cell, the flops
are clocked by ``core_clk`` and have their data tied low, and no output is
connected. The cells are marked so that repair and buffering leave them
alone, and they are named ``spare_NN_KIND_I``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in each cluster
   * - inverter
     - INVx2_ASAP7_75t_L
     - 2
   * - NAND
     - NAND2x1_ASAP7_75t_L
     - 2
   * - NOR
     - NOR2x1_ASAP7_75t_L
     - 2
   * - mux (with a spare inverter for the select)
     - AO22x1_ASAP7_75t_L
     - 1
   * - buffer
     - BUFx4_ASAP7_75t_L
     - 2
   * - flop
     - DFFHQNx1_ASAP7_75t_L
     - 2
   * - tie low
     - TIELOx1_ASAP7_75t_L
     - 1

The cluster centres, before legalization moved each cell by a few um:

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - clusters (x, um)
   * - 25.56
     - 19.46, 54.05, 88.64, 131.24, 157.83, 198.43, 227.02, 261.61
   * - 72.36
     - 19.46, 62.05, 74.64, 123.24, 157.83, 192.43, 222.02, 262.61
   * - 119.16
     - 19.46, 62.05, 74.64, 123.24, 157.83, 198.43, 227.02, 261.61

Release 1.2 used six spares of cluster 12 (x 157.83, y 72.36 um), which
stands between the two status counters: both inverters, both NANDs, the mux
and one NOR. Cluster 12 has one NOR, two buffers and two flops left, and the
copy 282 spares: 46 inverters, 46 NANDs, 47 NORs, 23 muxes, 48 buffers and
48 flops. The mapping is in the specification (ECO) and in ``mapping.txt``
of the hand-off folder.

Hand-off views
--------------

``make handoff`` builds the views of the routed copy into ``build/handoff``
with a manifest of every file, its size, its SHA-256 and the commit that
built it.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pdcch.gds``
     - the layout merged with the cell layouts; the SRAMs stay abstract
   * - ``pdcch.lef``
     - the abstract with pin cuts, supply pins on M9
   * - ``pdcch_ss.lib``, ``pdcch_tt.lib``, ``pdcch_ff.lib``
     - timing models of the func mode, each written in a session that held
       its corner alone, from the SDC without the ports' driving cells
   * - ``pdcch_shift_ss.lib``, ``pdcch_shift_tt.lib``, ``pdcch_shift_ff.lib``
     - from release 1.2, timing models of the shift mode, written the same
       way; the writer leaves out the hold exceptions between the clocks on
       D pins (``-through`` and ``-to``), so these models are tighter than
       the block
   * - ``pdcch.v``
     - the netlist without fill and taps, spare cells included
   * - ``pdcch.spef``
     - parasitics of the final layout, extracted with the kit's one set of
       RC rules (typical)
   * - ``pdcch.sdc``, ``pdcch_shift.sdc``
     - the constraints of the func and shift modes
   * - ``signoff_report.json``, ``signoff.log``, ``own_checks.txt``
     - the sign-off report of the release run and the results of the
       project's own checks
   * - ``mapping.txt``
     - from release 1.2, the spare mapping of the ECO and the spares left

Release 1.2 is release 1.1's layout with a metal-only ECO, so the base
layers, the cells and their places, the pins, the outline and the clock tree
are those of release 1.1. ``make signoff`` builds its folder in
``build/eco/status_saturate/handoff``, and its manifest names the mask
layers that changed: only M2 to M4 and the cuts V1 to V3 (14 nets
rerouted), while the sign-off's frozen check found V4 to M9 unchanged. A
chip that has taken in release 1.1 needs new masks for M2 to M4 and V1 to V3
only.

The 1.2 GHz grade
-----------------

The grade (``pdcch_1g2``) is release 1.2's function laid out again for
``core_clk`` at 833 ps. It fits the same slot: the outline, the port names,
every pin shape and the pin order are release 1.2's, which the sign-off's
frozen check holds against release 1.2's routed DEF, and ``make
check-abstract`` finds access to all 978 signal pins of each abstract. The
port budgets are the same absolute figures, so the neighbours see no change
in func mode beyond the faster clock, and shift mode is the same.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 1.2 GHz grade
   * - ``core_clk``
     - 941 ps
     - 833 ps
   * - reset and crossing bound
     - 941 ps
     - 833 ps
   * - layout
     - release 1.1's, with a metal-only ECO
     - its own synthesis, placement, tree and routes
   * - cells with SLVT
     - none
     - 15.3% (8,878 of 57,984), 68% of them in the equalizer; all
       clock gates LVT
   * - hold kept at SS and FF, both modes
     - 12.8 ps at FF, 29.8 ps at SS
     - 12.7 ps at FF, 29.9 ps at SS
   * - power on the workload at TT
     - 23.3 mW
     - 24.6 mW (runs s19 and s20)
   * - leakage of the cells at TT and SS
     - 0.064 and 0.624 mW
     - 0.144 and 1.083 mW
   * - timing models
     - Liberty of both modes at SS, TT and FF
     - the same, from the grade's layout
   * - ``core_clk`` port register skew at SS and FF
     - 25.4 ps at SS
     - 22.5 and 12.6 ps
   * - ``scan_en`` buffer tree
     - 787 buffers
     - 411 buffers

A chip must take the timing models, netlist, SPEF and GDS of the grade that
it places. The two grades' netlists and layouts differ in every cell, so an
ECO made on one does not carry over to the other. The grade has its own 288
spare cells in the same 24 clusters. ``make signoff`` builds the grade's
hand-off folder in ``build/grade_1g2/handoff``, with the same files as
release 1.2's but for the ECO's spare mapping. The abstract (``pdcch.lef``)
is release 1.2's, byte for byte, so a floorplan made with either grade
holds for both. Every other view is the grade's own (run s20).

What rests on estimates
-----------------------

- The SRAM timing views are typical only. Sign-off derates their arcs by
  10% either way at every corner, and every slack through a macro is an
  estimate.
- The SRAM power in the IR analysis is the figure of the requirements, not a
  simulation of the macros.
- The SRAM layouts are abstracts in the GDS, so DRC and LVS inside them were
  not run.
- Release 1.1's timing models cover the func mode only. Release 1.2 adds
  shift-mode models, and capture in shift mode is not characterized.
- Flat timing of the four copies at a chip top was not run here.
