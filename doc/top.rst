Top micro-architecture
======================

``hfc_top`` holds the four slices, the registers of the spine and the middle
column, the promotion table, the scoring queue, the forest, the export FIFO and
the APB slave. Everything except the APB slave runs on ``clk``. Cycle numbers
count rising edges of ``clk`` unless ``pclk`` is named.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``hfc_descriptor_register``
     - 6
     - one descriptor register, valid bit and gated 128-bit data
   * - ``hfc_skid_buffer``
     - 4
     - two-entry buffer at the table end of a promotion link
   * - ``hfc_table``
     - 1
     - arbiter, lookup pipeline, the four way macros and the set hash
   * - ``hfc_set_hash``
     - 1
     - H3 hash of the key with ``SET_SEED``
   * - ``hfc_table_state``
     - 1
     - valid, pending and scored bits and the victim pointer of every set
   * - ``hfc_score_queue``
     - 1
     - 16 flows, each an entry index, a port and eight features
   * - ``hfc_forest``
     - 1
     - two flow slots, walk schedule and export reservation
   * - ``hfc_tree``
     - 8
     - node memory, compare register and the per-flow class
   * - ``hfc_vote``
     - 1
     - majority vote and the write-back request
   * - ``hfc_export_fifo``
     - 1
     - 15 stored records and the output register at the east pins
   * - ``hfc_apb_slave``
     - 1
     - APB3 slave and the ``pclk`` side of the crossing
   * - ``hfc_control``
     - 1
     - core side of the crossing, top registers, set seeds, counters and the
       slice ``cfg_*`` master

Descriptor, timestamp and reset pipelines
-----------------------------------------

Each descriptor port is registered at the west pins. Slices 0 and 2 are fed
from these registers, and slices 1 and 3 through a second register in the
middle column. The low 16 bits of ``timestamp`` are registered once at the
north pins and drive all four slices, because the slice keeps only those
bits. The upper 16 bits of the slice ``timestamp`` input are tied to zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Registers to the slice
     - Timestamp seen by the slice
   * - 0, 2
     - 1
     - ``timestamp`` at the top pins in the descriptor's cycle
   * - 1, 3
     - 2
     - ``timestamp`` at the top pins in the following cycle

``rst_n`` enters a two-flop synchronizer (``hfc_sync``). Its output is
registered once more for each slice and for each unit of the top's core (four
promotion links, table, scoring queue, forest, export FIFO and control), and
these copies are the synchronous resets. Synthesis keeps every copy (the
``keep`` attribute), because it would merge them into one register, from
which the reset reached every register and the 348 gate enables through about
550 ps of buffering (run top-r7). The valid bits of the descriptor registers take the slice's
reset, so a descriptor is never taken while its slice is in reset. ``presetn``
enters its own synchronizer on ``pclk``.

Promotion links and arbitration
-------------------------------

Each link ends in a two-entry skid buffer beside the table. ``promo_ready`` is
the buffer's registered "not full", so the slice sees a register at its pin
and the second entry takes the record already on the wires when the buffer
fills. A record stays at the head of its buffer until its lookup finishes, and
the link is marked busy from the arbitration cycle until the outcome has
reached the buffer.

The outcome of a lookup is registered in stage E (``link_pop`` for a finished
lookup, ``link_release`` for every lookup) and acts on the buffer and the
arbiter in the cycle after, stage W. The buffer's clock-gate enables therefore
start from registers: its count, ``promo_ready``, ``link_pop`` and the slice's
``promo_valid`` register. A finished record leaves the head at the end of
stage W, and the link's busy bit clears at the same edge, so the next
arbitration cycle, two cycles after stage E, sees the next record or an empty
buffer.

.. list-table:: Skid buffer, one cycle (push is ``promo_valid`` and ``promo_ready``, pop is ``link_pop``)
   :header-rows: 1

   * - Count
     - Push
     - Pop
     - Head
     - Spare
     - Next count
   * - 0
     - 0
     - 0
     - held
     - held
     - 0
   * - 0
     - 1
     - 0
     - link record
     - held
     - 1
   * - 1
     - 0
     - 0
     - held
     - held
     - 1
   * - 1
     - 1
     - 0
     - held
     - link record
     - 2
   * - 1
     - 0
     - 1
     - held
     - held
     - 0
   * - 1
     - 1
     - 1
     - link record
     - held
     - 1
   * - 2
     - 0
     - 0
     - held
     - held
     - 2
   * - 2
     - 0
     - 1
     - spare
     - held
     - 1

``promo_ready`` is registered as the next count not being 2, so no push
arrives at a count of 2, and a pop arrives only for a head that a lookup has
taken, so none arrives at a count of 0.

A new operation enters the lookup pipeline only in every second cycle (the
arbitration cycle). The order of priority is an APB read of a table entry, then
a class write-back, then a lookup. Lookups are taken in round-robin order among
the links whose head is valid and not busy. The pointer moves to the link after
the one taken.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - A
     - 0
     - arbitration, the chosen key registered
   * - H
     - 1
     - set hash registered (write-backs and reads carry their entry)
   * - R
     - 2
     - all four ways read at the set, the set's column picked in each of the
       16 state rows and the rows registered, same-set check
   * - D
     - 3
     - the set's state row picked, way outputs compared with the key, hits,
       state and the addressed way word registered
   * - E
     - 4
     - outcome, state update, scoring queue push, class record push
   * - W
     - 5
     - way written from the write register; the outcome reaches the skid
       buffer and the link is released

Reads take even cycles after arbitration and writes odd ones, so the single
port of each way macro never sees a read and a write together. Every macro
input comes from a pipeline register through one select. The clock gate of the
write register opens for every lookup and write-back in stage E, straight from
the stage's registers, because the lookup outcome settles too late for a gate
enable. The way write enables follow the outcome exactly, so a lookup that
queues no flow loads the write register but writes no way.

The state of the 256 sets is held as 16 rows of 16 sets (the row is set bits
7:4). Stage R selects set bits 3:0 in every row and registers the 16 row
words, and stage D selects the row, so the issued set drives four levels of
selection into a register rather than eight. An operation reads the state of
its set in stage R and the state changes only at the end of stage E. Because operations enter two cycles apart, only the
operation just ahead can still change the set. A lookup whose set equals that
of a lookup or write-back one slot ahead is cancelled in stage R. The link is
released and the lookup is taken again at a later arbitration cycle. APB reads
and write-backs are not checked. A write-back touches only its own pending
entry, which no lookup can replace, and an APB read sees the state and the
way word at the same point of the pipeline.

The outcome of a lookup follows the table of the Interface chapter (Top:
promotion table and scoring). A lookup that finds all four ways pending, or
that would queue a flow while the scoring queue is full, is not finished. It
leaves the pipeline in stage E, its link is released in stage W and the record
stays at the head of the skid buffer for a later retry. A promotion that
arrives in stage W of the retry goes into the spare entry behind it. Since write-backs win over
lookups at arbitration, a set whose ways are all pending is freed by the next
write-back to it. ``LOOKUPS`` counts every finished lookup, dropped or queued.

A fill or a replacement clears the scored bit, and a replaced entry also moves
the victim pointer. A hit that updates the features keeps the entry's class in
the way word until the flow is scored again. The scored bits of all entries are
cleared in the cycle of the ``epoch_switch`` pulse. A scored bit read before
that cycle is masked on its way through stages R and D. When a write-back
and the switch fall in the same cycle, the switch wins, and the flow can be
scored again in the new epoch.

The way word holds the key in bits 103:0, the features in 231:104 and the
class in 235:232. Bits 255:236 are written as zero. An APB read of an invalid
entry returns zero key and class bits.

Scoring queue and forest
------------------------

The scoring queue is a 16-entry FIFO of entry index, port and features. The
forest takes its head directly into one of two flow slots, so scoring never
reads the table. A push is the lookup outcome of stage E, which also settles
too late for a clock-gate enable, so the entry at the write pointer is clocked
in every cycle in which the queue is not full. That entry holds no flow until
it is pushed, and the table does not push into a full queue, so a load without
a push is not read.

Each tree reads its node memory in every cycle of a walk, alternating between
the two slots. A node read in one cycle returns its word in the next, where the
tree takes the class of a leaf, selects the node's feature from the slot's
features and registers it with the threshold and the left child. In the cycle
after that the compare chooses the next node and drives the memory address
directly, and the memory reads it at the end of that cycle. The read and the
compare thus each have a whole cycle, and each slot advances one level every
two cycles. A walk always reads eight levels and takes 16 cycles. A tree keeps
the class of the first leaf it meets, or the class of the eighth node.

.. list-table:: Walk schedule of one tree with flows in slots A and B
   :header-rows: 1

   * - Cycle
     - Memory address
     - Memory read data
     - Compare register
   * - n
     - A, level k + 1 (compare of A)
     - B, level j
     - A, level k
   * - n + 1
     - B, level j + 1 (compare of B)
     - A, level k + 1
     - B, level j
   * - n + 2
     - A, level k + 2
     - B, level j + 1
     - A, level k + 1

A flow that starts in cycle n has node 0 on the memory address in cycle n + 1
and its word in cycle n + 2. The eighth node's word gives the class as it
arrives and is not registered, since no read follows it.

A flow starts when a slot is free, the queue is not empty, ``forest_hold`` is
0, the export FIFO has a place for the flow's record and no flow started in the
previous six cycles. Places in the export FIFO are counted from the start of a
flow to the transfer of its record on ``rec_*``, so the forest never stops
with a flow half walked. Under continuous load the starts alternate seven and
nine cycles apart, which is one flow every eight cycles.

When ``rec_ready`` stays low, the export FIFO fills and no walk starts. The
scoring queue then fills, lookups that would queue a flow wait in their skid
buffers, and ``promo_ready`` falls once a buffer holds two records. The
descriptor inputs are never held.

The vote takes three stages. The first counts, for each tree, how many trees
named the same class. The next two pick the tree with the highest count and,
among equal counts, the lowest class. The result is held as the write-back
request until the table takes it, which is at most four cycles later. The
spacing of starts keeps two results from meeting there.

The write-back reads the entry's way word, writes it back with the new class,
clears the pending bit, sets the scored bit and pushes the class record, whose
key fold and f0 and f1 come from the way word. ``STATUS`` bit 1 (forest idle)
is set when both slots and the vote are empty.

Node accesses over APB reach a tree only while ``forest_hold`` is 1 and both
slots are empty. The slots empty within 16 cycles of the hold being set, and
the next APB access reaches the core domain later than that.

Latency
-------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles, no contention
   * - promotion at the head of its skid buffer
     - ``rec_valid``
     - 31 when the head is valid in an arbitration cycle, else 32
   * - ``promo_valid`` at the slice pins
     - ``rec_valid``
     - 32 or 33
   * - promotion at the head of its skid buffer
     - outcome of its lookup (stage E)
     - 4 in an arbitration cycle, else 5
   * - outcome (stage E)
     - next record of the link at the head
     - 2
   * - outcome (stage E) of a full buffer's head
     - ``promo_ready`` high
     - 2
   * - outcome (stage E) of a lookup that waits
     - the same record taken again
     - 2, the next arbitration cycle, when nothing else is chosen

The figures follow from the stages above: five cycles to the queue push, one
to the start of the walk, sixteen for the walk, four for the vote and the
write-back request, and five through the lookup pipeline and the export output
register.

APB crossing
------------

The ``pclk`` side issues a request at the first ``pclk`` edge at which
``apb_psel`` is high, no answer is being given and no request is open, which is
normally the edge that ends the setup phase. It holds the word address, write
bit and write data in registers until the next request. The core side
registers them when the synchronized request is seen and answers with a
registered acknowledge, read data and error bit, which it holds until the
request falls. The ``pclk`` side answers on the rising edge of the synchronized
acknowledge, so a new request need not wait for the acknowledge to return to
zero. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are registers.

The core reset is synchronized into ``pclk`` as well. While it is seen, an
access ends with ``apb_pslverr`` in its first access-phase cycle, and an open
request is withdrawn and its access ends with ``apb_pslverr``. After a core
reset, the core side takes a new request only after it has seen the request
line low, so a withdrawn request is never executed late. Its answer registers
keep their value through a core reset, because the ``pclk`` side may be taking
an acknowledge that rose just before it.

The core bound counts the cycles from the one in which the synchronized
request is first seen to the edge that registers the acknowledge. The ``pclk``
bound counts access-phase cycles, from the edge that ends the setup phase. It
allows 840 ps of wire each way (the crossing's maximum delay), three ``clk``
edges to synchronize the request and three ``pclk`` edges for the
acknowledge, one of them for a metastable first stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Core cycles, at most
     - Access-phase ``pclk`` cycles, at most
   * - top registers, seeds, and every access refused by decode
     - 3
     - 5
   * - tree node memories
     - 5
     - 5
   * - table entries
     - 7
     - 6
   * - slice ``cfg`` words, register and seed writes
     - 6
     - 5
   * - slice ``cfg`` words, register and seed reads
     - 7
     - 6
   * - slice ``cfg`` words, any (slice answers within 16 cycles)
     - 19
     - 7

The core side decodes the address in the cycle after it registers it, and
registers the decoded target and the word of the addressed top register. The
answer is loaded from these registers, and writes to the top registers take
effect as it is loaded, so a top-register access or a refused one is answered
one cycle after decode. The word of a tree read is registered in the core side
as it leaves the node memory, and the answer is loaded from that register in
the next cycle. A table read waits at most one cycle for an arbitration cycle
and needs five more to reach stage E, where its word is taken. A slice access spends one cycle in decode, sends ``cfg_req`` from a
register, and registers the slice's ``cfg_ack``. The slice's bound of 16
cycles therefore gives 19 at the top. The transfer in pclk cycles is
ceil((4.2 + 0.84 N) / 10) + 4 for N core cycles.

Resets
------

The synchronized core reset falls within three ``clk`` edges of the pin. Its
copies fall at the next edge and clear the top's registers at the edge after,
including those behind a clock gate, because every gate enable is ORed with
the reset. After the pin
rises, let e0 be the first edge that samples it high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e0 + 1
     - synchronized reset released
   * - e0 + 2
     - reset copies released
   * - e0 + 3
     - first functional edge of the top's registers; first descriptor taken
       (descriptors sampled at earlier edges are ignored)
   * - e0 + 4
     - first functional edge of the slices, as the first descriptor reaches
       them
   * - two or three ``pclk`` edges after e0 + 1
     - APB accesses are no longer refused

The minimum ``rst_n`` length is 48 ``clk`` cycles. The slices need no drain,
because every valid bit is reset and the promotion links and ``cfg_*`` ports
have both ends in the core domain. What sets the length is the APB crossing.
The ``pclk`` side can issue a request until it has seen the core reset, and
the core domain must still be in reset when that request arrives. The core side
then holds it off until the request line falls, so it is never executed after
the reset. The steps below run from the fall of the synchronized core reset.

.. list-table:: ``rst_n``, counted from the synchronized core reset
   :header-rows: 1

   * - Step
     - Time, at most
   * - wire to the ``pclk`` synchronizer
     - 0.84 ns
   * - first sample, one more for a metastable sample, second stage, during
       which a request can still be issued (3 ``pclk`` edges)
     - 30 ns
   * - request wire and the ``clk`` synchronizer, with a metastable sample
       (1 wire cycle and 3 edges)
     - 3.36 ns
   * - total
     - 34.2 ns (41 cycles)

The synchronized reset rises and falls through the same two flops, so its
length equals that of ``rst_n`` within one cycle, and 42 cycles are needed.
The 48 cycles of the Interface chapter leave a margin of six cycles. The
control unit's reset copy follows the synchronizer by one cycle, so the control
leaves reset a cycle later than this account assumes, and 41 cycles would do.
The count is kept at 42. Without
the hold-off, the withdrawn request would also have to return through the
``clk`` synchronizer before the reset ended, and 54 cycles would be needed.

The minimum ``presetn`` length is 8 ``pclk`` cycles. An access passed to the
core domain must have finished and its acknowledge must have been seen by the
synchronizer before the ``pclk`` side leaves reset, or a later request could
take that acknowledge as its answer.

.. list-table:: ``presetn``, counted in ``pclk`` edges
   :header-rows: 1

   * - Step
     - Edges, at most
   * - pin sampled, synchronized, request cleared
     - 4
   * - access in progress completes in the core domain (3.4 ns to see the
       request fall, 16 ns for a slice access) and its acknowledge is
       synchronized, with one edge for a metastable sample
     - 5
   * - acknowledge recorded as seen
     - 1
   * - less the two edges that the synchronizer adds after the pin rises
     - -2
   * - total
     - 8

When both resets are asserted, each is held for at least 8 ``pclk`` cycles.
