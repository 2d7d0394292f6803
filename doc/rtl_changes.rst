RTL changes after freeze
========================

The RTL was frozen at commit 0f1e835. After that, an RTL change needs a
reason from a report, a review or a failing test. The changes made are these.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - The sketch bank's overflow assertion is checked only after a reset has
       been seen.
     - Sign-off's gate-level runs start every register at random, and the
       assertion fired before the first reset. The assertion is not
       synthesized.
     - 1818c08
   * - The table's set-state clock gates open on the decide stage's lookup or
       write-back for the addressed set.
     - Their enables came through the whole lookup decision (-127.2 ps after
       the ECO repair of top-r5, run top-e1).
     - cde281d
   * - Slice register and seed reads take one more register stage, with the
       answer in cycle 4.
     - -54.9 ps on the seed read-back, ``u_config.address`` to
       ``u_seeds.read_data`` (slice-r9).
     - ba45f2e
   * - The table registers each lookup's pop and release one cycle after its
       outcome. The skid buffers' gates and state come from registers.
     - -176.9 ps on 4,417 endpoints from ``u_table.decide_hit`` to the skid
       buffers' gate enables (top-r6).
     - 917fc62
   * - The set-state lookup picks a column, registers the rows, then picks
       the row.
     - -14.8 ps at the first placement, closed only by placement repair.
     - 917fc62
   * - The tree compare registers the node's fields and picks the next
       address a cycle later. The APB read decode and register word are
       registered.
     - -11.2 ps and -15.8 ps at the first placement, closed only by placement
       repair.
     - 590c74a
   * - The scoring queue's entry gates and the table's way-write gate open on
       registered signals.
     - The same decision drove them (-100.1 ps at top-r6).
     - 61b2de0
   * - The synchronized core reset is registered once more for each unit of
       the top's core and each slice, and synthesis keeps every copy. The
       top's units leave reset one cycle later, with the slices.
     - Synthesis had merged the slices' four copies, and one register drove
       every reset and the 348 gate enables through about 550 ps of buffering
       (-40.9 ps, top-r7).
     - 62885d3
   * - Each descriptor port register takes a reset copy of its own, placed
       with it beside its pins.
     - Global placement had put port 3's register by its east slice, 290 um
       from its pins (-121.0 ps, top-t15).
     - 2ddfee7

The review of this round and its findings are rows R17 to R22 of
doc/design_review.rst.
