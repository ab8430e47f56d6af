Retimed registers and scan enable timing
========================================

Two sign-off settings were weaker than the README said. Every configuration
listed the whole equalizer under ``[[retimed]]``, so that the sign-off's rtl
check compared none of its registers one by one. The reason given, that
synthesis recodes the partial-product registers and that the equivalence
checker proves the placed netlist, held only in part, and only for release
1.1. And ``scan_en`` into the ``ring_clk`` scan flops and clock gates was
timed in no scene of releases 1.1 and 1.2: sign-off holds it by case
analysis in both modes, the flow's func scenes take its setup into
``ring_clk`` off, the func constraints' hold false path between the clocks
covers it, and the flow's shift scenes keep it at 1.

Runs s24 to s27 and t1 used one build made on this machine from commit
b129b87, whose flow inputs are release 2.0's. Every routed DEF and netlist
is byte-equal to run s20's (the MD5 sums in *Release 2.0: sign-off from a
clean checkout*), and so is release 1.1's synthesized netlist. Run s28 is
``make signoff`` on a clean checkout of commit 15e8710, which rebuilt the
same layouts byte for byte.

The rtl check without the entry (run s24)
-----------------------------------------

``signoff run --only rtl`` ran on each configuration with its
``[[retimed]]`` entry taken out:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict of the check
     - registers
     - compare points on random cycles
   * - ``pdcch`` (1.1)
     - FAIL, 5 of 6 items
     - 264 of 10,215 next states differ
     - (not reached)
   * - ``pdcch-eco`` (1.2)
     - PASS, 7 of 7 items
     - 9,796 of 10,983 proved
     - 1,187 of 35,141, 0 differences in 64 runs
   * - ``pdcch_1g2`` (grade)
     - PASS, 7 of 7 items
     - 9,800 of 10,983 proved
     - 1,183 of 35,141, 0 differences in 64 runs

::

    FAIL  rtl          5 of 6 items passed, 799 s
            fail registers: 264 of 10215 registers' next states differ from the RTL: u_equalizer.term_i[0][0], ... and 259 more
            note: 770 registers of the RTL have no partner: u_equalizer.partial_high[0][94], u_equalizer.partial_high[0][93], ... and 765 more
            note: 780 registers of the final netlist have no partner: scan_lockup_10_6, scan_lockup_11_7, ... and 775 more

The 264 registers are exactly ``term_i`` and ``term_q``, 132 each (four
lanes of 33 bits), as in run s1. None is another equalizer register. The
registers without a partner are the equalizer's ``partial_high`` and
``partial_low``, 768 on each side, which the check names by lane and
bit in the RTL (``partial_high[0][94]``) and the netlist by lane, product
and bit (``partial_high[0][0][0]``), with one register of the RTL's
``reg_total`` and of the ingest's ``check_regs``, and the netlist's
lockup latches. Synthesis keeps all 384 bits of each array and the names
of ``term_i`` and ``term_q``. So the antenna terms differ only because
their sources find no partner, and the netlist recodes nothing there.

A second run of release 1.1's check (s24b) gave the same result. It reads
release 1.1's RTL through a second, optimising pass (the folder
``read_slang-optimised`` of its run folder, 10,215 registers), which the
other two configurations never reach (10,983 registers). The two netlists
of releases 1.1 and 1.2 hold the same 11,034 register and latch names, and
the two RTLs differ only in the saturation of the two status counters, so
why release 1.1's check takes that pass was not traced.

Narrower entries (runs s25 and s26)
-----------------------------------

Two narrower entries were tried on release 1.1 with ``signoff run
--only rtl``. Both ended in an error of the check, not a verdict:

.. list-table::
   :header-rows: 1

   * - run
     - ``[[retimed]]`` registers
     - result
   * - s25
     - ``u_equalizer.term_i*``, ``u_equalizer.term_q*``
     - ERROR after 1,118 s: nothing behind them (``combined_value``, 80
       registers) changed in the random cycles
   * - s26
     - ``u_equalizer.partial_high*``, ``u_equalizer.partial_low*``
     - ERROR after 1,071 s: nothing behind them (``term_i`` and
       ``term_q``, 264 registers) changed in the random cycles

::

    ERROR rtl          0 of 1 items passed, 1118 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_equalizer.combined_value[0][0], ... and 77 more); check the design's clocks and each reset's level

So nothing in the equalizer's datapath moved in the check's random runs.
We take the cause to be that no frame reaches the equalizer without a
committed configuration, which random values at the ports do not make; this
was not traced in the check's own files. What a ``[[retimed]]`` entry puts
on the random runs therefore cannot be judged there for any part of the
datapath. The old entry, ``u_equalizer.*``, passed, so some logic behind
the equalizer's registers did move; ``combined_value`` and the terms were
behind it too, and were no more compared then than in runs s25 and s26.

Outcome (run s27)
-----------------

Release 1.2 and the grade list nothing under ``[[retimed]]``, since their
checks pass without an entry. Release 1.1 lists nothing either, because its
netlist recodes no register, and its rtl check fails on the 264 antenna
terms. The failure stands in ``signoff/pending`` as ``pdcch:rtl:registers``
with a reason that starts with ``tool:``, because the same netlist
registers and the same equalizer RTL pass release 1.2's check, and because
the equivalence checker proves release 1.1's netlist equal to its RTL.
``signoff run signoff/pdcch.toml --only rtl`` then gave:

::

    OPEN  rtl          5 of 6 items passed, 806 s
            fail registers: 264 of 10215 registers' next states differ from the RTL: u_equalizer.term_i[0][0], ... and 259 more [open: tool: ...]

The same check of release 1.2's configuration with that row in the list
passed, 7 of 7 items.

Run s29 tried the pending row again with the same sign-off command
(signoff 1.6d), on a later build of the same flow inputs on another
machine. It gave the same verdict on the same 264 registers
(``OPEN  rtl  5 of 6 items passed, 1297 s``), with 770 RTL registers and
780 netlist registers left without a partner, as before.

Equivalence
-----------

The equivalence checker proves release 1.1's netlist, stitched after global
placement, equal to its RTL in CI (``make equiv EQUIV_STAGE=5_scan_stitch``).
Release 1.2's equalizer is release 1.1's: the ECO changes only the cones
of the two status counters (six spare cells). The grade's netlist, which
synthesis made again at 833 ps with SLVT, had no recorded proof. Both
proofs now run in ``make signoff``, and the grade's in ``make
grade-signoff``. Each proof passed in about 15 seconds, on the build of
runs s24 to s27 and again in run s28, with ``scan_en`` held at 0 and the
registers compared as a whole rather than paired one to one.

Scan enable timing (run t1)
---------------------------

``flow/scan_enable_timing.tcl`` loads a routed database, reads the shift
constraints at one corner with the case analysis on ``scan_en`` removed,
reads a SPEF, and times every end that ``scan_en`` reaches for setup and
hold. It fails on a negative slack, on an end without a timed path, or
when either clock has no end. Run t1 used the sign-off's own parasitics,
written by ``signoff run --only parasitics`` of each configuration:

.. list-table::
   :header-rows: 1

   * - ends of ``scan_en``
     - count
     - setup at SS (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``ring_clk`` scan flops
     - 1,391
     - +6,487.1
     - +6,696.6
     - +120.9
     - +71.0
   * - ``ring_clk`` clock gates
     - 3
     - +6,467.5
     - +6,688.4
     - +269.3
     - +159.8
   * - ``core_clk`` scan flops
     - 9,579
     - +6,520.6
     - +6,708.3
     - +75.1
     - +47.6
   * - ``core_clk`` clock gates
     - 122
     - +6,522.5
     - +6,710.3
     - +155.0
     - +93.1

Releases 1.1 and 1.2 gave the same figures to the tenth of a picosecond,
since the ECO touches no net of ``scan_en``'s tree. The worst hold end on
``ring_clk`` is ``u_config.cfg_q[103]``'s scan enable, and on ``core_clk``
the equalizer's ``operand_odd[1]``. With the flow's own extraction of
release 1.1 the figures were within 2.1 ps of these. Nothing failed, so no
ECO was needed.

``make scan-enable-timing-fault`` adds ``tests/cases/scan_enable_timing/
late_enable.sdc`` (``scan_en`` changing 9,950 ps after the edge and 1 ns
before it), and the script then fails, with every group negative (setup
-161.9 ps and hold -1,135.2 ps on the ``ring_clk`` flops at SS).

``make signoff`` now runs ``make scan-enable-timing`` on both layouts after
the three sign-off runs, with their parasitics, and the fault beside it.

Sign-off (run s28)
------------------

Run s28 was ``make signoff SIGNOFF_CORES=11`` on a clean checkout of
commit 15e8710 with an empty build folder. It rebuilt the three layouts
byte for byte, passed both equivalence proofs, and took 64 minutes from the
first sign-off run to the hand-off folders:

::

    SIGNOFF OPEN pdcch (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pdcch-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pdcch_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    scan enable timing of 1.1 and 1.2: pass

Every own check passed on the ECO's and the grade's layouts, both hand-off
folders were written, and ``record`` matched 25 of 25 figures in each
configuration, with ``runs/signoff.csv`` unchanged. The scan enable timing
gave the figures of run t1 to the tenth of a picosecond, and its planted
fault failed as it should. The make target exited 1, by its rule that every
configuration must give SIGNOFF PASS. The grade's rtl check passed with 9,800
of 10,983 registers proved and release 1.2's with 9,796, both with no
difference in 64 random runs. Mutants were 90% (27 of 30) in every
configuration, and control 90% in release 1.1 and 95% in the other two.
Mutants 4, 21 and 28 and control mutant 92 survived in every
configuration, and 110 in release 1.1's control, as in run s20. Mutant 91
was set aside by the sign-off's rule in all three this time, and mutant 2
was proved equivalent in release 1.2 and the grade.

Not checked
-----------

- Why release 1.1's rtl check takes the optimising pass and release 1.2's
  does not was not traced.
- In release 1.1 the equalizer's datapath from the partial products on is
  covered by the equivalence checker's proof and the sign-off's equiv
  check, not by the sign-off's rtl check. The same was true under the old
  entry.
- The grade's ``scan_en`` is timed only by its flow's shift scenes, with the
  flow's extraction, and not by this script.
- In func mode ``scan_en`` is held low, as sign-off holds it. Its change
  there is not timed, since the tester changes it only in test mode.
