RTL checks at a random start
============================

The RTL carries four groups of simulation checks inside the design: the
estimator's schedule checks on the finalize pass, the equalizer's state
check, the ingest's frame check (``usable_check``) and the crossbar's read
path bound. Each was gated with the synchronized core reset alone, so a
check ran in every cycle in which ``rst_n`` was high.

The sign-off's gate-level runs start the netlists from random states, and
the four-state simulator can start the RTL the same way
(``--two-state=random:N`` on the block). Such a start can leave the
synchronizer's output high, and the state registers in any value, before
the bench asserts ``core_rst_n`` at 1 ns. The checks then judged a state
that the block never reaches from reset. In the ring reset test at
0.833 ns, with the bench before its adoption, random starts 1 to 8 gave:

.. list-table::
   :header-rows: 1

   * - start
     - check that fired before the reset
   * - 4
     - estimator, ``assert (scale_valid)``, at 417 ps
   * - 6
     - ingest, ``usable_check``
   * - 7
     - equalizer, ``assert (!est_done || state == STATE_IDLE)``
   * - 1, 2, 3, 5, 8
     - none

The bench printed its verdict as usual (starts 1, 5 and 7 failed on the
ring checks, whose fix is in *Bench: ring checks armed by the ring reset*),
and the simulator exited 1 where an assertion had fired. The block is not
at fault. The checks were.

Fix
---

Commit 3087f9f gives each of the four groups a register, set at the first
``clk`` edge at which ``rst_n`` is low, and the checks wait for it (the
crossbar's property takes it into its ``disable iff``). The register and
the checks stand inside ```ifndef SYNTHESIS``, which the synthesis tool
defines, so the netlists can't change. The synthesized netlists of all
three configurations were built again from the changed RTL and compared
with those of run s19's build (the RTL of 8e74ee8):

.. list-table::
   :header-rows: 1

   * - configuration
     - netlist
     - MD5 before and after
   * - ``pdcch``
     - ``build/synth/pdcch.v``
     - ``6730744d743d71caa7fd0baa8b9a1cc7``
   * - ``pdcch-eco``
     - the ECO tree's ``build/synth/pdcch.v``
     - ``c0c9c1e02ec4dea2bfd18d1834005d4c``
   * - ``pdcch_1g2``
     - the grade tree's ``build/synth/pdcch.v``
     - ``2e98093991c7d52e5f7cfb449778d0a2``

The sign-off's ``lock`` and ``design`` checks pass on the changed RTL.

A first run of the sign-off's coverage check on 3087f9f counted one new
branch uncovered: the equalizer's check had an ``else`` that only a start
with ``rst_n`` high can take, which the bench never gives (98.24% of
branches, against 98.37% before). Commit 4b7474b tests ``reset_seen`` and
``rst_n`` in one condition there, as the estimator does. The code is still
outside synthesis, and the netlists of the release 2.0 sign-off are
compared with these in *Release 2.0: sign-off from a clean checkout*.

Runs after the fix
------------------

With the adopted bench and the changed RTL, random starts 1 to 12 of the
ring reset test at 0.833 ns all pass, with no assertion and exit 0, both at
3087f9f and again at 4b7474b.

The checks still act after reset. The planted fault
``tests/cases/schedule_checks/scale_after_noise.patch`` writes each
bundle's noise scale in the slot after the noise read, before the divider
has finished. In the four-state simulator at 0.941 ns:

.. list-table::
   :header-rows: 1

   * - test
     - start
     - result
   * - ``interleave``
     - the simulator's own (X)
     - ``assert (scale_valid)`` fails at 5,502,498 ps, bench fails, exit 1
   * - ``interleave``
     - random 4
     - the same assertion at the same time, bench fails, exit 1
   * - ``workload``
     - X and random 4
     - bench fails on LLR values (21 errors), no assertion

.. code-block:: text

   ERROR: .../rtl/pdcch_estimator.sv:686: [ProcAssertFail] immediate assertion failed
          Time: 5502498  Scope: pdcch_tb.dut.u_estimator
   ERROR core cycle 6217: frame 0 beat 0 of 93: ... first LLR difference in slot 0 LLR 0: expected 17, got 15

Not run or not checked
----------------------

- The workload test catches the planted fault only through the outputs.
  Why its CORESETs leave ``scale_valid`` set when the early write comes
  was not traced.
- The changed RTL was run from random starts only in the ring reset test
  at 0.833 ns. Its whole bench, mutants, coverage and gate-level runs are
  those of the release 2.0 sign-off (*Release 2.0: sign-off from a clean
  checkout*).
- The runs before the fix used the bench before its adoption. The issue
  does not depend on the bench, because every firing came before the core
  reset.
