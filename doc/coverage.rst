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
``build/signoff/ci-function``. It takes about three minutes with four threads,
most of it the Verilator build. The points that were not reached are listed in
``coverage/uncovered.txt`` under that folder.

Result
------

The figures below were given by ``signoff run signoff/hfc_top.toml --only
coverage`` in the run with the link-outcome cases of ``+test=latency``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Points
     - Coverage
     - Required
   * - Lines
     - 654
     - 654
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
an answer (``hfc_slice_config.v``, line 211) and ``promo_data`` while
``promo_valid`` is low after a short reset (``hfc_cm_row.v``, line 93). The
top reads neither in those cycles. The slice-level bench ``tb/hfc_slice_tb.sv``
runs as an extra bench of ``signoff/hfc_slice.toml`` and checks every cycle
that ``cfg_rdata`` changes only with ``cfg_ack`` and ``promo_data`` only with
``promo_valid``. With it the slice's check catches 30 of 30 and 20 of 20. The
specification leaves both outputs free between transfers, so these checks hold
the design to its present behaviour. The check on ``promo_data`` needs a
reset of exactly four cycles one cycle after a write, with a key that the
bench picks to share the first key's banks, so a change of the reset-time
pipeline would break it. An extra bench counts for mutants and coverage but
not at a release, where the top-level bench alone catches 18 of the 20 control
mutants. Neither extra-bench run has been simulated on a netlist.

At the top, ``hfc_tb`` catches 27 of 30 and 18 of 20, and one more control
mutant is proved equivalent (release run of top-r16e). Two control mutants of the slice seed words
(``hfc_slice_seeds.v``, line 68, the write strobe stuck at 1) let a read load
the word that it addresses. ``+test=apb_errors`` reads every slice seed twice
and catches both. Five survivors stand. The forest's idle flag with its slot
term stuck at 1 survives because this release's bench never reads ``STATUS``
while a lone flow walks its trees. For the other four no test at the top's
pins has been found:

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
   * - ``hfc_promotion.v``, line 87: slice 2's estimate gate loses its reset term
     - The estimate registers then load in every cycle. They are read only in
       the cycle after a descriptor at S4, which loads them in either case.
   * - ``hfc_tree.v``, line 27: tree 2's root read held on
     - The node memory then reads node 0 in every cycle that has no other
       read. No slot takes a word from such a cycle, and a node access over
       APB takes the address ahead of it.
