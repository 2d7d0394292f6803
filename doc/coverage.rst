Coverage
========

Code coverage of the RTL is measured by the ``coverage`` check of the
``signoff`` command on the top configuration, ``signoff/hfc_top.toml``. The
check builds the testbench ``hfc_tb`` with Verilator line coverage, runs it
once for each of the twelve plusarg sets that ``designs/hfc_top.json`` lists,
and merges the results. The project keeps no coverage script of its own.

What is counted
---------------

Every file under ``rtl/lib``, ``rtl/slice`` and ``rtl/top`` is counted. The
testbench and the SRAM and clock-gate models in ``tb/models`` are not. A
module counts once however many instances it has, so the four slices count as
one. A branch is each arm of an ``if`` or ``?:`` and each case item. Constant
functions are not counted, which leaves out the seed functions ``draw``,
``wide_seed`` and ``narrow_seed`` of ``hfc_slice_seeds`` and ``hfc_control``
(seven points).

Both lines and branches must reach 90%. A ``coverage_off`` pragma fails the
check. A point that no input can reach is instead excluded by a
``[[coverage.exclude]]`` entry in ``signoff/hfc_top.toml`` with its written
reason, and an entry that matches no point fails the check. The design has no
exclusions.

``make ci`` runs the check with the bench and the mutants, into
``build/signoff/ci-function``. In run top-f2 the three checks took 146 minutes
on two threads of a shared machine, most of it three Verilator builds of the
testbench of about 40 minutes each (runs/rows3_function.rst). The points that
were not reached are listed in ``coverage/uncovered.txt`` under that folder.

Result
------

The figures below were given by ``signoff run signoff/hfc_top.toml --only
lock,design,bench,mutants,coverage`` at three count-min rows (run top-f2).

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Points
     - Coverage
     - Required
   * - Lines
     - 669
     - 669
     - 100%
     - 90%
   * - Branches
     - 238
     - 241
     - 98.8%
     - 90%

Uncovered branches
------------------

Three branches are not taken by any run. Each can be reached, so none is
excluded.

.. list-table::
   :header-rows: 1

   * - Place
     - Branch not taken
     - Condition that no run creates
   * - ``hfc_cm_row.v`` line 120
     - byte count saturates
     - one count-min word passes 2^28 - 1 bytes in an epoch (4,097
       descriptors of 65,535 bytes)
   * - ``hfc_cm_row.v`` line 121
     - packet count saturates
     - one count-min word takes more than 2^20 - 1 descriptors in an epoch
   * - ``hfc_rs_row.v`` line 164
     - byte counter saturates
     - one reversible-sketch bucket passes 2^32 - 1 bytes in an epoch

Mutants
-------

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
in control logic, and runs every bench against each. A mutant that no run
catches is answered with a test.

At the slice, the top-level bench ``hfc_tb`` alone leaves two control mutants
that change only the slice's own pins: ``cfg_rdata`` returning to zero after
an answer (``hfc_slice_config.v``, line 213) and ``promo_data`` while
``promo_valid`` is low after a short reset (``hfc_cm_row.v``, line 93). The
top reads neither in those cycles. The slice-level bench ``tb/hfc_slice_tb.sv``
runs as an extra bench of ``signoff/hfc_slice.toml`` and checks every cycle
that ``cfg_rdata`` changes only with ``cfg_ack`` and ``promo_data`` only with
``promo_valid``. With it the slice's check catches 30 of 30 and 20 of 20 at
three rows (run slice-f1), with one more mutant proved equivalent. The
specification leaves both outputs free between transfers, so these checks hold
the design to its present behaviour. The check on ``promo_data`` needs a
reset of exactly four cycles one cycle after a write, with a key that the
bench picks to share the first key's banks, so a change of the reset-time
pipeline would break it. An extra bench counts for mutants and coverage but
not at a release, where the top-level bench alone catches 18 of the 20 control
mutants. Neither extra-bench run has been simulated on a netlist.

At the top, ``hfc_tb`` catches 27 of 30 and 18 of 20, and one more control
mutant is proved equivalent (run top-f2). Two control mutants of the slice
seed words (``hfc_slice_seeds.v``, line 70, the write strobe stuck at 1) let a
read load the word that it addresses. ``+test=apb_errors`` reads every slice
seed twice and catches both. The forest's idle flag with its slot term stuck
at 1 survived the first three-row run (top-f1), because ``STATUS`` was never
read while a lone flow walked its trees. ``+test=latency`` now reads it across
a lone flow's walk and catches it.

``+test=reset_core`` ends with two rounds, each a core reset followed by
eight records that queue in the export FIFO behind a low ``rec_ready``. The
eight must then leave in eight cycles, each once. Seven writes a round leave
the FIFO's write pointer off entry 0 at the second reset whatever it held at
the first, so a write pointer that keeps its value through a reset is read
out of step in one of the two rounds. The fault that removes the pointer's
reset (``hfc_export_fifo.v``, line 72) is not in sign-off's draw; with it
applied by hand, the bench fails in the second round on the seven records
that pass through the FIFO's entries, and the unchanged RTL passes every run.

Five survivors of sign-off's draw stand, and no test at the top's pins has
been found for them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no top-level test sees it
   * - ``hfc_apb_slave.v``, line 70: ``reset_n`` inverted in the request gate's enable
     - The core takes the request fields within three ``clk`` cycles of the
       request, long before the next ``pclk`` edge at which the mutant could
       load them again, so no APB access that keeps to the protocol shows it.
   * - ``hfc_export_fifo.v``, line 41: the reset term of entry 4's gate enable stuck at 0
     - Entry 4 is always written before it is read after a reset.
   * - ``hfc_promotion.v``, line 89: slice 2's estimate gate loses its reset term
     - The estimate registers then load in every cycle. They are read only in
       the cycle after a descriptor at S4, which loads them in either case.
   * - ``hfc_slice.v``, line 61: slice 0's last key copy's gate has its reset term stuck at 1
     - The copy and the S0 fields behind that gate then load in every cycle.
       S1 takes the fields only with a valid descriptor, which loads them in
       either case, and the copy's reversible-sketch index reaches the bank
       address, which the bank reads only on a descriptor's request, so only
       an idle bank's address pins change. The mutant looks equivalent, and
       sign-off's proof of it did not finish within its time limit.
   * - ``hfc_tree.v``, line 27: tree 2's root read held on
     - The node memory then reads node 0 in every cycle that has no other
       read. No slot takes a word from such a cycle, and a node access over
       APB takes the address ahead of it.
