Bench: ring checks armed by the ring reset
==========================================

The bench's ring monitor checks two things at every ``ring_clk`` edge:
``ring_out_valid`` must be low after an edge in the ring reset, and it must
follow a byte on ``ring_in`` one cycle before. Both checks used to start
with ``armed``, which ``start_resets`` sets three ``core_clk`` edges after
it asserts both resets at 1 ns. At 941 ps that is 3.294 ns, after the first
``ring_clk`` edge at 3.217 ns. At the 1.2 GHz grade's 833 ps it is
2.916 ns, before that edge, so the monitor judged ``ring_out_valid`` while
the ring node's output register still held its start value. On RTL the
simulator starts it at 0 and nothing shows. In the gate-level runs it
starts at 1 from the all-ones start and from some random ones, and the
grade's ``gatesim`` failed with one line at core cycle 4:

.. code-block:: text

   ERROR core cycle 4: ring_out_valid without a byte on ring_in one cycle before
   BENCH FAIL 1 errors in test ring_reset

The block is not at fault. The interface (*Interface of the PDCCH block*,
Resets) lets ``ring_out_valid`` fall at the first or second ``ring_clk``
edge after the ring reset is asserted, and the sign-off's guide asks a
bench to judge no output before reset has acted.

The change
----------

The bench is locked, so the change was first committed as a patch for the
lock, ``tb/changes/ring_checks_after_ring_reset.patch`` (commit 02ad7d9,
``patch -p1`` on ``tb/pdcch_tb.sv``). The lock adopted it unchanged. From
commit f24304c on, ``tb/pdcch_tb.sv`` is the locked copy that holds it, and
the patch is removed (see Adoption below). Only the start of the ring
checks moves:

- The ring monitor counts the ``ring_clk`` edges at which ``ring_rst_n`` is
  low, from the assertion on, and arms the ring checks at the third edge of
  a test's first ring reset. Nothing in it depends on the core period.
- The ring checks stay armed through later ring resets, so the reset check
  judges every edge of a mid-run reset from the second on, as before.
- ``restart_bench`` clears the arming and the count together with
  ``armed``, and every test of a list arms again in its own start reset.
- ``armed`` keeps its timing and now guards only the core-side checks.
- The start reset holds ``ring_rst_n`` low for at least four ``ring_clk``
  edges at any core period. The bench fails with ``bench: ring checks not
  armed before the ring reset release`` if the checks are still unarmed
  when it releases the reset, so they cannot be skipped without a trace.

The third edge was chosen because the monitor reads ``ring_out_valid`` as it
stood before each edge. A block that clears the register at the second
edge, as the interface allows, still shows its start value at the second
edge, and only from the third edge on does every conforming block show the
reset. At the first ring reset of a test, the second edge is therefore no
longer judged. At 941 ps the old bench did judge it. The block's fall at the
first edge is still checked at every mid-run ring reset, by
``ring_reset_assert`` and by the monitor from the second edge on.

Release 1.2's ``eco/status_saturate/bench.patch`` applied on top of the
changed bench with ``patch -p1``, with offsets of up to 16 lines and no fuzz,
so its tests are unchanged. Applying the two patches in either order gave
the same file.

Evidence
--------

These runs are not sign-off. They are ``signoff run CONFIG --only bench``
or ``--only gatesim`` with ``-j 7`` on copies in ``build/benchfix``: the
RTL and model copied from each configuration's tree, the repository's bench
with the patch (and ``bench.patch`` for release 1.2 and the grade), and
configurations copied from ``signoff/`` under names of their own, with
their ``[[fault]]`` entries left out. They read the existing netlists in
place. The periods of 0.700 and 1.250 ns come from copied design files
whose first clock has that period, which the sign-off passes to the bench
as ``+period_ns``. A gate-level run is one of twelve tests on one of two
netlists (synthesized and final) from one of four starts (three random and
all ones).

.. list-table::
   :header-rows: 1

   * - configuration
     - netlist or RTL
     - ``core_clk`` period (ns)
     - runs passed
     - time
   * - ``pdcch_1g2``
     - both netlists, four starts
     - 0.833
     - 96 of 96
     - 618 s
   * - ``pdcch_1g2``
     - RTL
     - 0.833
     - 12 of 12
     - 110 s
   * - ``pdcch_1g2``
     - RTL
     - 0.700
     - 12 of 12
     - 93 s
   * - ``pdcch_1g2``
     - RTL
     - 1.250
     - 12 of 12
     - 105 s
   * - ``pdcch``
     - both netlists, four starts
     - 0.941
     - 96 of 96
     - 709 s
   * - ``pdcch``
     - RTL
     - 0.941
     - 12 of 12
     - 102 s
   * - ``pdcch``
     - RTL
     - 0.700
     - 12 of 12
     - 96 s
   * - ``pdcch``
     - RTL
     - 1.250
     - 12 of 12
     - 97 s
   * - ``pdcch-eco``
     - both netlists, four starts
     - 0.941
     - 96 of 96
     - 658 s
   * - ``pdcch-eco``
     - RTL
     - 0.941
     - 12 of 12
     - 100 s

The grade's bench on RTL at 0.833 ns is the same bench that ``pdcch_1g2``
runs, on release 1.2's RTL.

The grade's gate-level runs in the table read the netlists that stood in
the grade's build at the time, before its layout f4 was final. They were
run again on the netlists of run s19's build, which is the f4 layout
(*Release 2.0: the grade's clean-up in run f4*), in the same kind of run
with ``-j 6``: all 96 runs pass, every test from all four starts on both
netlists, in 463 s.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 463 s Times are wall times of the whole partial run,
Verilator's build included.

The grade's changed bench also ran on its RTL in the four-state simulator
(four states, three runs at a time with two threads each): its twelve runs
pass at 0.833, 0.700 and 1.250 ns, in about 10 s for each period. From a
random two-state start of the block (starts 1, 2 and 3, at 0.833 ns) its
36 runs pass in that simulator too.

Bad input
---------

The unchanged bench on the grade at 833 ps, in the same kind of run
(``gatesim`` only, 709 s), fails 60 of its 96 runs, each with the single
line above: every run from the all-ones start and from one random start on
each netlist, and from a second random start on the final netlist. The
other 36 pass. Run s18's logs show the same line in 72 of 96. Which random
starts give a 1 in the register changes between builds. On the f4
netlists of run s19's build the unchanged bench fails 60 of 96 runs again,
both in a partial run of this kind (``-j 4``, 697 s) and in s19's own
``gatesim``: every test from random start 1 and the all-ones start on the
synthesized netlist, and from random starts 1 and 2 and the all-ones start
on the final netlist.

The failure also shows on RTL. In the four-state simulator, from random
two-state start 1 of the block at 0.833 ns, the unchanged bench fails all
twelve runs with the same line at core cycle 4, and it passes from starts 2
and 3. The changed bench passes from all three starts.

Planted faults
--------------

Two faults in a copy of ``rtl/pdcch_ring.sv``, kept as
``tests/cases/ring_checks/ring_valid_ignores_reset.patch`` and
``ring_valid_without_byte.patch``. Each was run with the changed bench on
the release 1.1 RTL at 0.941 ns, with the tests ``ring_reset`` and
``core_reset,uncommitted_reset``. To repeat one on a copy, from the
repository's root:

.. code-block:: sh

   mkdir -p /tmp/ring_fault && cp -r rtl tb model /tmp/ring_fault/
   patch -d /tmp/ring_fault -p1 < tests/cases/ring_checks/ring_valid_ignores_reset.patch

and point a copied design file at the copy. Before the adoption, the ring
check patch was applied to the copy's bench first. The results:

- ``ring_valid_ignores_reset`` (the output valid register has no reset, so
  a byte that arrives in the ring reset is forwarded as valid): the ring
  reset test fails, and the list of two core reset tests passes, since it
  drives no byte during a ring reset.

  .. code-block:: text

     ERROR core cycle 38207: ring_out_valid did not fall at the first ring_clk edge of the ring reset
     ERROR core cycle 38218: ring_out_valid high after a ring_clk edge in the ring reset
     ERROR core cycle 38292: ring_out_valid high after a ring_clk edge in the ring reset
     ERROR core cycle 38383: byte 0 of a frame running at the ring reset release was forwarded
     ERROR core cycle 38574: byte 0 of a frame in the first cycle after the ring reset was forwarded
     BENCH FAIL 5 errors in test ring_reset

- ``ring_valid_without_byte`` (``ring_out_valid`` stays high one cycle
  after every frame of four bytes or more): both runs fail at the first
  ring frame and stop after 21 errors.

  .. code-block:: text

     ERROR core cycle 535: ring_out_valid without a byte on ring_in one cycle before
     ERROR core cycle 540: write with hop 5: ring_out_valid still high after the frame
     BENCH FAIL 21 errors in test ring_reset
     BENCH FAIL 21 errors in test core_reset

The bench's own check of the arming was seen to fail on a copy of the
changed bench that arms at the fifth edge of the reset, which the start
reset never reaches. Both tests of the list fail, so the check runs on
every test:

.. code-block:: text

   ERROR core cycle 41: bench: ring checks not armed before the ring reset release
   BENCH FAIL 2 errors in tests core_reset, uncommitted_reset

Not run or not checked
----------------------

- No sign-off was run. The grade's whole sign-off, coverage and mutants of
  the changed bench, and the sign-off's own faults with it were not run.
- In the four-state simulator, only the grade's bench ran, and only on RTL.
- Gate-level runs at periods other than the configurations' own were not
  run.
- A ring node whose valid register has no reset is caught only by the
  ``ring_reset`` test, where bytes arrive during a ring reset. The start
  reset can't show it, because no byte is in flight then.
- The ring checks still hold the block to a fall at the first ``ring_clk``
  edge of a mid-run ring reset, stricter than the interface's first or
  second edge. The block meets it because its reset synchronizer asserts
  with the pin. It was left as it is.
- From random two-state start 4, in the ring reset run at 0.833 ns, the
  estimator's schedule assertion at line 678 of ``rtl/pdcch_estimator.sv``
  (``assert (scale_valid)``) fails at 417 ps, the first ``core_clk`` edge,
  before the bench asserts the core reset at 1 ns. The bench still prints
  ``BENCH PASS``, and the simulator exits 1. It fails the same way with the
  unchanged bench, so it has nothing to do with this change. The cause and
  its fix are in the record *RTL checks at a random start*.

Adoption
--------

The lock took the change unchanged. Commit f24304c copies the locked bench
into ``tb/`` (``signoff lock`` passes), removes the patch and drops the
pending row of the grade's ``gatesim``. The locked file equals the old bench
with the patch applied, byte for byte.

Release 1.2's ``bench.patch`` was regenerated against the adopted bench in
the same commit. It now applies without offsets, and the patched bench and
design file that it yields are byte-equal to those that the old patch gave
on the adopted bench.

The two planted ring faults were run again against the adopted bench, in
the four-state simulator at 0.941 ns on the RTL at f24304c, with the two
test lists of the table above. Both are still caught, with the same lines
as before, and the unchanged RTL passes both lists:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ring_reset``
     - ``core_reset,uncommitted_reset``
   * - unchanged
     - pass
     - pass
   * - ``ring_valid_ignores_reset``
     - fail, 5 errors (first at core cycle 38207)
     - pass
   * - ``ring_valid_without_byte``
     - fail, 21 errors (first at core cycle 535)
     - fail, 21 errors (first at core cycle 535)

The sign-off's gate-level, mutant and coverage runs with the adopted bench
are those of the release 2.0 sign-off (*Release 2.0: sign-off from a clean
checkout*).
