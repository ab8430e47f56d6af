First full sign-off run
=======================

Run s1 is the sign-off command's whole run (``signoff run
signoff/pdcch.toml``) on the routed layout r2, RTL 5defa0b, configuration at
commit 082748c. It took 23 minutes on 8 cores. The verdict was SIGNOFF FAIL:
23 checks passed, five failed, and the mutant check stood open on its listed
row.

Lines of the report
-------------------

::

    PASS  slack        39 of 39 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 843 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  lvs          7 of 7 items passed, 414 s
    FAIL  structure    5 of 7 items passed, 48 s
            fail latch: 3 latches not listed under [[allow]] what = "latch": inst5756, inst5801, inst5806
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": re_tuser[14], re_tuser[15]
    FAIL  crossings    10 of 11 items passed, 123 s
            fail reset/core_rst_n: core_rst_n reaches u_candidates.g_buffer[0].u_entry_gate.u_icg.ENA, which is no flip-flop, ... and 2083 more
    FAIL  drc          3 of 4 items passed, 1255 s
            fail rule/M7.W.2: 16 of 'Max. horizontal width of M7 : 640nm' at (140.86, 64.77) in pdcch, (140.86, 40.47) in pdcch, ... and 13 more; stock blocks have none
    FAIL  rtl          5 of 6 items passed, 1372 s
            fail registers: 264 of 9463 registers' next states differ from the RTL: u_equalizer.term_i[0][0], ... and 259 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pdcch: run once with --record, and commit it

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +41.7 / +204.2 / +270.7 ps
   * - hold slack, func, SS / FF
     - +19.3 / +5.9 ps
   * - hold slack, shift, SS / FF
     - +12.4 / +5.9 ps
   * - clock skew, port skew, clock slew at TT
     - 33.9 ps, 12.5 ps, 34.6 ps
   * - static IR drop, worst rail
     - 0.96% (6.7 mV), an estimate: SRAM power from Liberty and the specification's figures
   * - power on the workload
     - 42.3 mW, of which 33.7 mW in the macros (estimate)
   * - cells (synthesis), placed cells, utilization
     - 46,240; 56,497; 50.6%
   * - wire length, router violations
     - 450,635 um, 0
   * - coverage, lines / branches
     - 99.0% / 98.1%

Causes and fixes
----------------

* **structure**: three lockup latches were resized by timing repair and so
  took new generated names outside the list, and the two reserved bits of
  ``re_tuser`` are unread, as the interface note says. The stitch now names
  the latches ``scan_lockup_*`` and the configuration lists both bits with
  the reason (commit 71582fe).
* **crossings**: synthesis mapped the reset synchronizer's ``test_mode``
  bypass multiplexer into a gate whose extra term passes the reset pin to the
  logic while ``test_mode`` is low. The bypass is now written as an AND-OR
  that ``test_mode`` masks (commit 71582fe).
* **rtl**: the register-by-register comparison of the final netlist with the
  RTL found 264 equalizer registers recoded by synthesis. The equivalence
  checker proves the netlist equal to the RTL, so the configuration lists the
  equalizer under ``[[retimed]]`` (commit 71582fe). Not yet confirmed by a
  run.
* **drc**: 16 markers of M7's maximum width, all at x = 140.86 um. Not yet
  diagnosed; the column lies on the power grid's pitch, so a strap or via
  landing on M7 is the first suspect.
* **record**: the figures are recorded only by a whole run with
  ``--record``, which is left for the run that follows these fixes.

Run r3 took RTL 71582fe through the same flow, and ``signoff run
signoff/pdcch.toml --only structure,crossings`` then passed both checks on
it (7 of 8 and 11 of 12 items, the failing item in each being only the
pending row that no longer had anything under it, which was then removed).
The rtl, drc and record items wait for the next whole run.
