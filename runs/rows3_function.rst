Function checks at three count-min rows (runs top-f1, top-f2 and slice-f1)
=========================================================================

The head builds ``CM_ROWS`` = 3, which ``rtl/slice/hfc_cm_rows.vh`` gives to
the RTL default, both testbenches and the reference model, and the cases were
generated again at three rows. Sign-off's function checks were run with
``--only lock,design,bench,mutants,coverage``: on the top at commit 1f23c05
(run top-f1, ``-j 3``), and after the testbench answer to its new survivor at
commit f9da1b5 on the top (run top-f2, ``-j 2``) and the slice (run slice-f1,
``-j 1``), the last two side by side. The machine was shared with a full
build throughout.

Mismatched row counts
---------------------

The testbench of top-f1 was run by hand against cases generated at two rows
from the same generator. Every run fails on the counters file's row word, and
the workload's records and counters show the two-row minimum against the
three-row RTL (210 records and 261 promotions expected, 201 and 249 seen)::

    BENCH FAIL workload: tests/cases/workload_counters.hex was generated for 2 count-min rows, the design has 3 (cycle 0)
    BENCH FAIL workload: workload: 33 records missing in all (cycle 28686)
    BENCH FAIL workload: workload PROMOTIONS 0: expected 0x00000044, seen 0x0000003f (cycle 28825)
    BENCH FAIL latency: shared_delta.hex does not fit row 1 (cycle 8552)

The slice testbench against a slice whose RTL default was set to 2 by hand
fails on the third row's reset seed::

    BENCH FAIL CM_SEED[2][0] word 1 at reset: expected 0xa95d2364, seen 0x00000000 (cycle 51)

``make cases-check`` fails on every case when the header is set to 2, and on a
generated file that the generator no longer writes. At two rows the generator
gives the release's cases again, apart from the banner, the row word and the
new ``shared_delta.hex``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - top-f1 (1f23c05)
     - top-f2 (f9da1b5)
     - slice-f1 (f9da1b5)
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
     - 12 of 12 runs and the slice testbench's 2 pass
   * - coverage, lines
     - 669 of 669
     - 669 of 669
     - 265 of 265
   * - coverage, branches
     - 238 of 241 (98.8%)
     - 238 of 241 (98.8%)
     - 93 of 96 (96.9%)
   * - mutants, all modules
     - 26 of 30 (26 needed)
     - 27 of 30
     - 30 of 30, 1 more proved equivalent
   * - mutants, control
     - 18 of 20, 1 more proved equivalent
     - 18 of 20, 1 more proved equivalent
     - 20 of 20 (18 by the top testbench alone)
   * - wall time
     - 111 min 39 s
     - 145 min 46 s
     - 143 min 49 s

The workload run loses no descriptor, scores at 8.0 cycles and matches the
model's 201 records in every run. The three branches left are the saturations
that were already left at two rows. Top-f1 left six survivors, two of them
new against the two-row record, and top-f2 left five, which the coverage
chapter lists. The forest's idle flag with its slot term stuck at 1
(``hfc_forest.v`` line 150) shows only while a lone flow walks its trees, so
``+test=latency`` now reads ``STATUS`` at a fixed ``pclk`` phase in 64 trials,
each with the flow's descriptor one cycle later, and needs the forest busy for
at least the 16 cycles of the walk. The testbench sees 20 busy cycles, and 4
with that mutant built in by hand, and top-f2 catches the mutant. The other
new survivor (``hfc_slice.v`` line 61) is described in the coverage chapter.

The four-state check on RTL (``make four-state``) passes at three rows at
commit 1f23c05: no control output is unknown in the 200 cycles after reset.

Time
----

Each run builds the testbench three times with Verilator, at most as many
builds at once as its thread count. The testbench's initial process is a
single function of 445,000 lines of C++ at three rows, against 418,000 at two,
and each build took about 30 minutes in top-f1 and about 40 in top-f2 and
slice-f1, most of the runs' time. CI runs the check without a thread count,
so its builds can run side by side. Its time at three rows has not been
measured.

Run top-f3 splits the testbench's processes. Each of the twelve tests now
runs in an initial process of its own, which starts once the common set-up has
read the plusargs, and the latency test's six further checks and the APB
test's table sweep run in processes of their own after it, one after another.
The simulator's compiler inlines each task with timing into the process that
calls it, so the code is the same, but it now lies in 21 C++ functions, the
largest 139,642 lines (the link outcome check) and the next 95,677 (the table
sweep). With sign-off's own build command (4 compile jobs, ``-O1``) on a
machine whose other 14 cores were busy, the build took 17 s to translate and
222 s to compile, against about 30 to 40 minutes a build before; with the
twelve tests alone split off, the compile took 499 s.

Each of the twelve runs gave the same output as a three-row build from before
the split (every ``FIGURE``, every failure line, ``BENCH PASS`` and the
``$finish`` time), apart from the file and line of ``$finish``. Then
``signoff run signoff/hfc_top.toml -j 2 --only lock,design,bench,mutants,coverage``
passed in 44 min 24 s on two cores beside a clean build: bench 16 of 16
items, coverage 3 of 3, mutants 27 of 30 and 18 of 20 with the same five
survivors as top-f1 and top-f2.

CI on a fresh clone of commit 4c0f615 (``bash .ci/run`` with an empty HOME,
``make ci NUM_CORES=8``) passed in 1,595 s (26 min 35 s), against 57 min on
commit 51449d2 before the split: cases, then the function check (bench
280 s, coverage 296 s, mutants 804 s, the same verdicts), four-state, the
slice's placement with its floorplan check and early sign-off, and the top's
early sign-off. The machine was shared with a clean build's slice final
stage and the start of the top's detailed route at the time.

Not run
-------

The gate-level runs, the flow and the rest of sign-off were not run. The
slice's placement in CI (``ci-slice-place``) and the top's early sign-off were
not run, because the slice outline and macro placement are still the two-row
release's. A two-row run of the same checks for comparison was stopped before
it finished.
