Clock tree and shift-mode hold
==============================

Run r1 took the placed design of RTL 03a43ca through the clock tree,
routing and fill. The first route met every target of the flow and failed
sign-off on hold in shift mode. This record covers that failure, and the two
choices made in the tree on the way to it.

Shift-mode hold
---------------

The first route was repaired in func mode only, where ``core_clk`` and
``ring_clk`` are asynchronous and the SDC cuts hold between them. The tree
builder balanced each clock on its own, and ``ring_clk`` came out about 70 ps
earlier than ``core_clk`` at SS. In shift mode both clocks come from one
tester source and are timed together, so every bit of the configuration
snapshot missed hold into ``core_clk``. Sign-off (``--only
slack,electrical,clocks``) reported::

    fail hold/shift/SS: -0.038658 ns (at least 0), u_config_sync.snap_q[450]$_DFFE_PP_/QN to u_config_sync.cfg_q[450]$_DFFE_PP_/D; 474 of 21967 endpoints miss, by 7.234 ns in all
    fail hold/shift/FF: -0.032307 ns (at least 0), u_config_sync.snap_q[436]$_DFFE_PP_/QN to u_config_sync.cfg_q[436]$_DFFE_PP_/D; 475 of 21967 endpoints miss, by 9.012 ns in all

Two changes followed:

* After the tree is built, BUFx4 cells at the root of the ``ring_clk`` tree
  bring its mean register arrival at SS up to that of ``core_clk``, to within
  half a buffer. This cleared the snapshot paths. Eleven endpoints still
  missed by up to 7 ps: the first ``ring_clk`` flop of some chains, behind
  their ``scan_in`` ports, and a few status bits from ``core_clk`` into
  ``ring_clk``.
* The flow now times shift mode in scenes of its own at SS and FF once the
  tree stands, so both hold repairs see these paths. This is run r2.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - ring_clk delayed
     - shift scenes in repair
   * - mean register arrival at SS after the tree, core_clk / ring_clk (ps)
     - 285.8 / 217.2
     - 285.8 / 284.5
     - 302.4 / 300.5
   * - shift hold WNS at SS / FF, flow (ps)
     - -40.5 / -33.3
     - -4.0 / -7.3
     - +15.2 / +6.0
   * - shift hold WNS at SS / FF, sign-off (ps)
     - -38.7 / -32.3
     - not run
     - +12.4 / +5.9
   * - func setup WNS at SS, routed (ps)
     - +25.2
     - +36.9
     - +33.7
   * - cell area (um2)
     - 19,637
     - 19,629
     - 19,707

The first two columns are on RTL 03a43ca, the last on 5defa0b, which adds the
snapshot's reply bit and takes the reset off the ring's data register. The
flow's shift-mode hold was within 2 ps of sign-off's at SS and 1 ps at FF on
the first route.

SRAM clock taps
---------------

The SRAM clock pins are taken off the tree before it is built and tapped
from it afterwards, each by a buffer of its own beside the pin, about 60 ps
ahead of the mean register arrival at SS. The ungated part of the
``core_clk`` tree has only its upper levels, so the nets to tap from lie 25 to
120 um from the pins. We tried three ways of choosing them:

.. list-table::
   :header-rows: 1

   * - choice of tree net
     - SRAM lead at SS (ps)
     - effect on the tree
   * - nearest six nets arriving 10 to 90 ps ahead of the target, BUFx4
     - 28 to 50
     - none seen
   * - any net up to 160 ps ahead, three buffer sizes, 20 um of wire
       counted as 1 ps
     - within 6 ps of 60
     - seven taps on one level-1 net, 100 to 187 um long; the latest
       register at SS moved from 317 to 355 ps and the mean by 5.6 ps
   * - nets 15 to 90 ps ahead, three sizes, 10 um counted as 1 ps, chosen
       twice against the moved mean
     - 50 to 61 (FF: 25 to 43)
     - mean moved by under 1 ps

We kept the last. A shared trunk for the SRAMs would hit the target more
closely and was not tried.

What was not checked
--------------------

Sign-off's slack, electrical and clocks checks pass on r2 (setup +41.7 ps at
SS, hold +5.9 ps at FF, clock slew 34.6 ps at TT, port skew 12.5 ps). The
SRAM views are typical only, so every slack through a macro is an estimate.
The placement, routing, DRC and LVS groups of sign-off were not run.
