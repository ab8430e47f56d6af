Release 2.0: sign-off from a clean checkout
===========================================

Run s20 is ``make signoff RECORD=1 SIGNOFF_CORES=11`` on a clean clone of
commit 4b7474b, with the build folder linked to an empty folder. It is the
first whole sign-off with the adopted bench (*Bench: ring checks armed by
the ring reset*) and with the RTL checks that wait for reset (*RTL checks
at a random start*). It rebuilt release 1.1, release 1.2's ECO and the
1.2 GHz grade from the RTL to GDS and views in 59 minutes, ran the three
whole sign-offs one after the other, the own checks of the ECO's and the
grade's layouts beside them, and wrote both hand-off folders.

.. code-block:: text

   SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record

The make target exited 0 after 215 minutes. The flow took 59 of them, and
the three sign-offs 46, 51 and 52 minutes, the later two beside the first
release runs (below). Every own check passed on the ECO's and on the
grade's layout (``check-routed``, ``check-crossbar-routes``,
``check-abstract``, ``scan-sim``, ``scan-capture-sim``, ``reset-sim``,
``hash-check`` and ``sram-read-check``), and ``signoff/pending`` is
empty.

Rebuilt layouts
---------------

Every layout came out as before. The routed DEF and netlist of each
configuration, release 1.1's ``9_eco.def`` and the grade's, and the three
synthesized netlists are byte-equal to those of run s19's build (commit
8e74ee8, RTL before the change to the checks). The synthesized netlists'
sums are in *RTL checks at a random start*, the others here:

.. list-table::
   :header-rows: 1

   * - file
     - MD5 in s19 and s20
   * - 1.1 ``route/10_final.def``
     - ``cfcf195f3b5067841643e9cbc9d6ddd7``
   * - 1.1 ``route/10_final.v``
     - ``cdd95eb72417822c1bc0f6ff7061c5f1``
   * - 1.2 ``route/10_final.def``
     - ``cc9d342b3612defa23dc0cdf0ac17ef3``
   * - 1.2 ``route/10_final.v``
     - ``72969901459254109a6afc455923eea8``
   * - grade ``route/9_eco.def``
     - ``2132ab50256d223ed484b1513462585d``
   * - grade ``route/10_final.def``
     - ``b0c44e6be8dba402e9eb1b89fc31aa31``
   * - grade ``route/10_final.v``
     - ``15d85fbf3b575e39ea69e62ab70ba062``

The grade's ``9_eco`` and ``10_final`` summary lines are f4's, line for
line:

.. code-block:: text

   9_eco: setup WNS 18.6 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 15.0 ps at FF (TNS 0.0, 0.0); cell area 20074 um2, utilization 51.7%; shift mode setup WNS 4795.1 ps, hold WNS 29.9 ps at SS, 15.0 ps at FF; router DRC 0; 256 cells added for hold
   10_final: setup WNS 18.5 ps, TNS 0.0 ps at SS; hold WNS 29.9 ps at SS, 15.0 ps at FF (TNS 0.0, 0.0); cell area 20074 um2, utilization 51.7%; shift mode setup WNS 4795.1 ps, hold WNS 29.9 ps at SS, 15.0 ps at FF; router DRC 0

Since the layouts are unchanged, ``--record`` changed no row of
``runs/signoff.csv``.

Gate-level runs
---------------

With the adopted bench, ``gatesim`` passes in all three configurations,
24 of 24 items each: twelve tests from three random starts and from all
ones, on the synthesized and on the routed netlist. For the grade at
833 ps these are the 96 runs of which 60 failed in s19 with the bench
before its adoption.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1085 s      (pdcch_1g2, s20)

Mutants and coverage
--------------------

Each configuration's figures count 30 mutants and 20 in control. The
grade's draw in s20 is s19's, mutant for mutant, with line numbers moved by
the added checks; it adds mutant 31 in place of one proved equivalent.
Release 1.2's earlier figures are those of run s15, the grade's those of
s19.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught
     - control caught
     - lines
     - branches
   * - ``pdcch`` (1.1), s20 and s21
     - 90% (27 of 30)
     - 90% (18 of 20)
     - 99.08%
     - 98.39%
   * - ``pdcch-eco`` (1.2), s20
     - 86.7% (26 of 30)
     - 90% (18 of 20)
     - 99.08%
     - 98.39%
   * - ``pdcch-eco`` (1.2), s15
     - 86.7% (26 of 30)
     - 90% (18 of 20)
     - 99.07%
     - 98.37%
   * - ``pdcch_1g2`` (2.0), s20
     - 90% (27 of 30)
     - 95% (19 of 20)
     - 99.08%
     - 98.39%
   * - ``pdcch_1g2`` (2.0), s19
     - 86.7% (26 of 30)
     - 95% (19 of 20)
     - 99.07%
     - 98.37%

The survivors are those of the earlier releases: 4, 21 and 28 in every
configuration, 92 in control in every configuration, and 110 in control in
release 1.1's, whose bench lacks release 1.2's replay check. The ring
mutants of the draw (6, 8, 11, 15 and 25, in the ring, the configuration
registers and the synchronizers) are all caught, by the ring reset,
backpressure and random tests, so arming the ring checks two ``ring_clk``
edges later cost no catch. The coverage moved by a few hundredths of a
point because the checks that now wait for reset add lines and branches,
all covered.

Two mutants change their verdict from run to run with the same draw and
the same RTL:

- Mutant 2 (the hashing multiplier's clock-gate enable with ``!rst_n``
  stuck) was proved equivalent in the grade's s20, set aside by rule in
  release 1.1's runs, and a survivor in the ECO's s20, as in s15 and in
  the grade's s19. That is the grade's move from 86.7% to 90%.
- Control mutant 91 (``diff_load = z_valid && (z_index != 2'd0)`` with the
  index test stuck at 1) was set aside by the sign-off's rule in release
  1.1's runs, in the grade's s20 and in s19, and survived in the ECO's s20
  and in partial runs of the ECO and the grade on commit 3087f9f.

No test was written for 91, because no input sequence lets it change an
output. With the mutant, the first pilot of each REG also loads the
difference register, and its squares are added to the noise energy of the
REG before. The write data register takes that energy at the end of the
fourth cycle after the REG's last pilot, and the next REG's first pilot
comes two beats after that pilot at the earliest (pilots at REs 1, 5 and 9,
two REs a beat). The mutant's first addition then changes the energy at
that same edge, so the register still takes the value from before it. The
next REG's second pilot restarts the energy, so the extra terms never
reach a write. This is argued from the RTL and not proved. The
sign-off's own rule, where it applied, reached the same verdict (the
mutant changes only a RAM's idle pins).

Hand-off
--------

The grade's hand-off folder, ``build/grade_1g2/handoff``, comes from s20's
build. Its manifest was compared with release 1.2's
(``build/eco/status_saturate/handoff``) by name, size and SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - against release 1.2
   * - ``pdcch.lef`` (abstract)
     - equal, byte for byte (186,176 bytes)
   * - ``own_checks.txt``
     - equal (the same eight checks, all passing)
   * - ``pdcch.gds``
     - differs (119,263,640 against 118,306,262 bytes)
   * - ``pdcch.v``, ``pdcch.spef``
     - differ
   * - ``pdcch.sdc``, ``pdcch_shift.sdc``
     - differ (the grade's period and bounds, and its own netlist's names)
   * - ``pdcch_ss.lib``, ``pdcch_tt.lib``, ``pdcch_ff.lib`` and the three
       ``pdcch_shift_*.lib``
     - differ
   * - ``signoff.log``, ``signoff_report.json``
     - differ (each configuration's own run)
   * - ``mapping.txt``
     - release 1.2 only (the ECO's spare mapping)

The abstract is equal because it holds only the outline, the pins and
obstructions that cover each of M1 to M8 over the whole die (on M4 in 720
pieces, around the pins), and all of these are release 1.2's in the
grade. The two abstracts have the same 980 pins (978 signal
pins and the two supplies). Against run s19's hand-off of the grade, only
the GDS (its date records), the sign-off log and the report differ.

Release runs
------------

The release runs are ``signoff run CONFIG --release`` on s20's build,
each with its own ``--out`` and ``-j 4``. They ran beside s20's later
sign-offs and beside each other, two at a time, since memory allowed no
more (at least 5.0 GB was left free).

.. code-block:: text

   s21  SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   s22  SIGNOFF PASS pdcch-eco: 31 passed; not applicable: antenna, rebuilt, levels
   s23  SIGNOFF PASS pdcch_1g2: 31 passed; not applicable: antenna, rebuilt, levels

s21 repeats the release run of release 1.1's configuration, which was not
repeated at release 1.2's commit. It matched every recorded figure (record
25 of 25) and caught its three planted faults (faults 3 of 3), in 81
minutes. s22, release 1.2's configuration, matched every recorded figure
(record 25 of 25), held the frozen table against release 1.1's layout (17
of 17) and caught its planted fault, in 87 minutes. In s22 the sign-off
proved mutant 2 equivalent, so the ECO's draw read 90% (27 of 30) there,
with 91 and 92 surviving in control (90%). s23, the grade's configuration,
matched every recorded figure (record 25 of 25), held the frozen table
against release 1.2's routed DEF and caught its planted fault, in 92
minutes. Nothing is pending in any configuration, so releases 1.1, 1.2 and
2.0 are signed off from the one checkout of 4b7474b.

Not run or not checked
----------------------

- Mutant 91 is argued above to change no output, and not proved.
  Mutants 4, 21, 28 and 92 are carried over from the earlier releases with
  no new test.
- The sign-off does not time ``scan_en``'s change, and the SRAM tap leads
  and the extraction gap at the SRAM data inputs were not looked at again;
  the layouts are those of s19.
- The hand-off folders were compared by manifest only, apart from the
  abstracts' pins and obstructions.
