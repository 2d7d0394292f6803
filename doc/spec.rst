Specification
=============

Flatonia-HFC is the heavy-flow classifier of a four-port 400GbE telemetry
probe. Every packet descriptor of a port is counted in that port's ingress
slice (``hfc_slice``), which keeps a count-min sketch and a reversible sketch
of the flows it sees. When a flow's estimate reaches a threshold, the slice
promotes the flow to the top (``hfc_top``). The top keeps a 1,024-flow
promotion table, classifies each newly promoted flow with an eight-tree random
forest, and sends a 64-bit class record to the export block. Software loads
seeds, thresholds and trees, switches epochs and reads the sketches over APB.

The slice is hardened once and placed four times (``u_slice0`` to
``u_slice3``). The top holds the slices as hard macros together with the
spine and the middle column. The design is built in ASAP7 with
OpenROAD-flow-scripts and closes at 840 ps (1.19 GHz) at SS, 0.63 V, 100 C.
The period follows from the line rate. A minimum-size frame occupies 84 bytes
on the wire (64 bytes, preamble and inter-frame gap), which is 672 bit times
or 1.68 ns at 400 Gb/s, so each port delivers at most one descriptor every two
cycles.

What is seen at the ports and registers is given in the Interface chapter,
which this chapter does not repeat. The Slice and Top chapters give the
micro-architecture of each level.

Data flow
---------

Descriptors enter on the west edge of the die, one stream a port, and each
stream is registered at the pins and sent to its slice. The slice hashes the
104-bit key ``CM_ROWS`` + 2 ways (four ways at ``CM_ROWS`` = 2, the value of
this release), updates ``CM_ROWS`` count-min rows and two reversible-sketch
rows, and takes the minimum byte estimate over the count-min
rows. A descriptor whose estimate is at or above the slice's ``THRESHOLD`` is
a promotion candidate. Promotions travel on a 232-bit valid and ready link to
the table in the middle column, where they are looked up one at a time. A
flow not yet scored in the current epoch is queued for scoring, and its class
is written back to its entry and sent out on the east edge as a class
record.

Back-pressure runs from ``rec_ready`` through the export FIFO, the forest, the
scoring queue and the table to ``promo_ready``. A slice whose promotion FIFO
is full drops the candidate and counts it. The descriptor inputs are never
stalled, so every descriptor is counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``hfc_slice``
     - 4
     - input registers, ``CM_ROWS`` + 2 hashes, ``CM_ROWS`` count-min rows and two
       reversible-sketch rows (eight 256x64 macros at ``CM_ROWS`` = 2), bank
       scheduler, promotion logic and FIFO, configuration port
   * - ``hfc_top``
     - 1
     - descriptor and timestamp registers, reset pipeline, promotion skid
       buffers, promotion table (four 256x256 macros), scoring queue, forest
       (eight 256x32 macros), export FIFO, APB slave and clock-domain crossing

Slice
-----

Pipeline
~~~~~~~~

The slice cannot stall its input. A descriptor passes seven stages, counted
from the cycle in which it is registered at the slice pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Descriptor and timestamp registered at the pins, with one copy of the
       key register for each hash tree. The descriptor takes the current
       epoch.
   * - S1
     - ``CM_ROWS`` + 2 hashes of the key (four at ``CM_ROWS`` = 2), each
       from its own key copy, and the indices registered.
   * - S2
     - The index register drives the bank address and the read is issued.
       The word's valid bit is looked up.
   * - S3
     - Read data registered beside the bank.
   * - S4
     - Forwarding compare and select onto the adder input, add, and the
       updated word registered.
   * - S5
     - Updated word written from its register, or buffered. Minimum over the
       count-min rows, threshold compare and repeat-filter lookup.
   * - S6
     - Promotion record in the output register, the FIFO bypassed when empty.

A descriptor at the slice pins in cycle 0 gives ``promo_valid`` at the slice
pins in cycle 7 when the promotion FIFO is empty. From the top's pins this is
cycle 8 for slices 0 and 2 and cycle 9 for slices 1 and 3, which leaves two
and one cycles of margin against the ten allowed.

S4 closes the read-modify-write loop through each bank, and it is the slice's
critical path. The forwarding compare works on registered addresses and
registered epoch bits, and the select and the adder are placed in the update
channel between the row's two banks. Every SRAM input (address, write data,
enables) is driven from a register through at most the read and write select.

Memories and word formats
~~~~~~~~~~~~~~~~~~~~~~~~~

Each count-min row has 512 words in two 256x64 banks. One bit of the 9-bit
index selects the bank and the other eight the address. A count-min word
holds the byte count, packet count and last arrival time in the format given
in the Interface chapter (Count-min rows). Each reversible-sketch row has two 256x64 banks,
one for each value of the epoch bit. A word holds two 32-bit byte counters,
so each bank has 512 buckets.

SRAM contents survive reset, so every bank has a valid map in flip-flops. A
word whose valid bit is clear reads as zero, and a write sets its bit.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros a slice
     - Valid bits a slice
     - Cleared by
   * - count-min rows
     - 2 x ``CM_ROWS`` of 256x64
     - 512 a row, 1,024 at ``CM_ROWS`` = 2
     - reset and every epoch switch
   * - reversible-sketch rows
     - 4 of 256x64
     - 256 a bank, 1,024
     - reset, and for the bank that becomes active, every epoch switch

Bank scheduler and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single-port. On each bank a descriptor read has priority over a
write. A write that meets a read on its bank waits in the bank's one-entry
write buffer and is written in the next cycle in which the bank is free.
Descriptors are at least two cycles apart, so the bank is free in the cycle
after such a meeting, and the buffer never holds more than one write (the
Slice micro-architecture chapter gives the proof, and the bank model checks
it).
Reads of the frozen reversible-sketch bank from the configuration port take
only cycles in which the bank has neither a read nor a write.

A read whose address matches an in-flight or buffered write of the same epoch
takes the newest of those values instead of the bank's data. Updates are
therefore exact whatever the spacing of descriptors and their banks. A write
of another epoch is never forwarded.

Promotion
~~~~~~~~~

After the update the slice takes ``min_bytes``, the minimum byte count over
the count-min rows, and ``min_packets``, the minimum packet count. Every
descriptor whose ``min_bytes`` is at or above ``THRESHOLD`` is a candidate.
The slice's repeat filter holds the keys of its last eight promotions in the
current epoch, and a candidate whose key it holds is suppressed and counted in
``SUPPRESSED``. Any other candidate is sent, and its key replaces the oldest
in the filter. When the four-entry promotion FIFO is full the candidate is
dropped and counted in ``PROMO_DROPS`` and its key does not enter the filter,
so the flow's next descriptor tries again.

A flow that stays heavy is therefore promoted once an epoch while fewer than
nine heavy flows share the slice. With more, a flow whose key has left the
filter is promoted again, and the table drops the repeat (see Promotion
table). The record format and the eight features are given in the Interface
chapter (Promotion).

Configuration port
~~~~~~~~~~~~~~~~~~

The top reaches each slice's thresholds, seeds, counters and frozen
reversible-sketch banks through the slice's ``cfg_*`` port on the core clock.
One request is outstanding at a time, and every request is answered within 16
cycles. The word map is given in the Interface chapter (Slice cfg map).

Epochs
------

Software switches the epoch by writing ``CTRL.epoch_switch``. The top sends a
one-cycle pulse on ``epoch_switch`` that reaches all four slices and the table
in the same cycle. A descriptor at the slice pins in the cycle of the pulse
belongs to the old epoch, and every later one to the new epoch. The
descriptors of ports 1 and 3 pass one register more in the top than those of
ports 0 and 2, so at the top's pins their epoch boundary lies one cycle
earlier.

The switch travels down the slice pipeline in step with the descriptors. The
old epoch's descriptors, which entered S0 before the switch, complete against
the old epoch's words as if no switch had happened, and the new epoch's
descriptors start from zero. The rules below give this.

#. Every descriptor carries its epoch bit to its write, and every in-flight
   and buffered write keeps it. Forwarding needs a matching epoch.
#. The count-min valid maps are cleared, and the epoch against which a write
   may set a valid bit changes, when the switch reaches S2. By then every
   old-epoch descriptor has read its words, and no new-epoch descriptor has.
   Old-epoch writes that land later set no valid bit, so the new epoch never
   sees them.
#. A reversible-sketch write always goes to the bank of its own epoch and sets
   that bank's valid bit. The map of the bank that becomes active is cleared
   when the switch reaches S2. The other bank is frozen once the old epoch's
   last writes have landed, which is within 16 cycles of the switch.
#. The repeat filter is emptied when the switch reaches the promotion stage,
   so every candidate is filtered against the promotions of its own epoch.
#. The table starts a new scoring epoch in the cycle of the pulse.

Software reads the frozen banks during the following epoch and must finish
before it switches again, because the next switch makes that bank active and
clears its map. Switches are at least 16 cycles apart, because every APB write
takes longer than that.

Top
---

Descriptor and timestamp paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each descriptor port is registered at the west pins. Slices 0 and 2 are fed
from these registers, and slices 1 and 3 through a second register in the
middle column. ``timestamp`` is registered at the north pins and reaches all
four slices through the same number of registers, so each slice pairs its
descriptor with the timestamp of the same cycle at its own pins.

Promotion table
~~~~~~~~~~~~~~~

Each promotion link ends in a two-entry skid buffer beside the table. A
round-robin arbiter starts at most one lookup every two cycles. The table has
256 sets of four ways, one 256x256 macro a way. A way word holds the key, the
eight features and the class (236 of its 256 bits). The valid, pending and
scored bits of all 1,024 entries are flip-flops, cleared by reset. The set index is a
seeded H3 hash of the key. The outcome of every lookup is given in the
Interface chapter (Top: promotion table and scoring).

The table scores a flow at most once an epoch while its entry stays in the
table. Each entry has a scored bit
in a flip-flop, set by the class write-back and cleared for every entry at
each epoch switch. A single epoch bit in the way word would not do, because a
flow scored in epoch e and promoted again in epoch e + 2 would look scored. A
hit on an entry that is not pending and whose scored bit is set is counted in
``REPEAT_DROPS`` and dropped. A hit
on a pending entry is counted in ``PENDING_DROPS`` and dropped, and victims
are chosen among the ways that are not pending, so no entry is replaced while
its flow waits to be scored.

A lookup waits while an earlier lookup or class write-back to the same set is
in flight. A lookup that cannot finish, because all four ways of its set are
pending or the scoring queue is full, leaves the lookup pipeline and releases
its set. It stays in its skid buffer and is retried later, and the link is
held meanwhile. Class write-backs have priority over new lookups at the entry
of the lookup pipeline. A waiting lookup therefore never blocks the
write-back that would free its set.

The outcome of a lookup reaches its skid buffer and the arbiter one cycle
after the table decides it, and it comes from registers. The link stays held
until then, so a finished record has left the head before the link can be
chosen again, and a record that waits is retried ahead of the records behind
it. Each record of a link is looked up in arrival order and finishes once.
A buffer that was full raises ``promo_ready`` two cycles after the decision
that frees its place.

Scoring
~~~~~~~

The scoring queue holds 16 flows, each as a table index with the flow's
features, so scoring never reads the table. The forest has eight tree units,
each with a 256x32 node memory. A node read takes one cycle. The node's
feature, threshold and left child are registered as its word arrives, and the
compare that picks the next node takes the next cycle, straight onto the
memory address, so one flow advances one tree level every two cycles. Two
flows are interleaved, which reads every node memory in every cycle. A walk is
at most eight levels, so each flow takes 16 cycles and the forest scores one
flow every eight cycles. The walk rule, the node word and the majority vote
are given in the Interface chapter.

Node memories are written over APB only while ``CTRL.forest_hold`` keeps the
forest idle. An access to them without the hold ends with ``apb_pslverr``.
Without this rule an APB access would either wait as long as scoring runs or
take a read slot from a traversal. ``forest_hold`` is set by reset, and the
tree memories have no reset, so software loads the trees and then clears the
hold.

Export
~~~~~~

When a flow's class is known, the class is written back into its entry's way
word by a read-modify-write through the lookup pipeline, which also clears the
pending bit and sets the scored bit. The class record enters the 16-entry
export FIFO that drives ``rec_valid`` and ``rec_data``. Records leave in
scoring order. The record format is given in the Interface chapter.

APB
~~~

The APB slave runs on ``pclk``, which is asynchronous to ``clk``. Each access
crosses to the core domain as a request with its address and data held, and
its answer returns as an acknowledgement with the read data held. Both
directions use two-flop synchronizers (``hfc_sync``). A master in the core
domain then reaches the top registers, the tree memories, the table entries
and each slice's ``cfg_*`` port. ``apb_pready`` stays low until the
acknowledgement has returned. The core-side bound of every access and the
error cases are given in the Interface chapter (APB register map, APB
timing).

Key recovery
------------

Two reversible-sketch rows of 512 buckets give 18 index bits, so about 2^86
keys share any pair of buckets, and a key cannot be read back from the
sketch alone. Software recovers heavy keys by testing candidate keys against
the heavy buckets of both rows. The candidates are the keys in the promotion
table, which are readable over APB, and any keys that software already knows.
Because each index bit of the modular hash depends on one 26-bit word of the
key, a candidate can be discarded as soon as one word maps outside the heavy
buckets. The read-out run checks this recovery with the reference model on
the workload's planted heavy keys.

Verification
------------

The forest's scoring must match the Python reference model
(``model/hfc_model.py``) across the sustained workload. The testbench's
``workload`` run (``+test=workload``) drives all four ports at line rate for
3,000 cycles (6,000 descriptors of random keys, heavy bursts and planted heavy
keys), with a burst in which the forest scores back to back. It compares every
class record on ``rec_data`` with the 210 records that the model expects for
the same stimulus (``tests/cases/workload_records.hex``, written by
``model/make_cases.py``), and it fails on a record that the model does not
give and on one that is missing. The records are compared as a multiset,
because the order of lookups among links is free (Interface, Top: promotion
table and scoring), and the workload's keys are chosen so that no table set
receives promotions from two ports. The run also compares the slice and top
counters with the model's and fails on a lost descriptor or a scoring interval
above eight cycles.

Sign-off runs the testbench in two checks. Both take every run that
``designs/hfc_top.json`` lists: ``workload``, ``bank``, ``epoch``,
``readout``, ``set_conflict``, ``tree_rewrite``, ``apb_errors``,
``backpressure``, ``reset_core``, ``reset_apb``, ``reset_min`` and
``latency``, each with its own seed.

.. list-table::
   :header-rows: 1

   * - Check
     - Design simulated
     - Runs
   * - ``bench``
     - the RTL
     - the twelve runs
   * - ``gatesim``
     - the synthesized netlist and the final routed netlist, each from three
       random starts and from all ones
     - the twelve runs on each netlist and start

In the release 1.0 build of commit 31ed800 (runs slice-r12 and top-r9), the
top's sign-off passed the bench on every run of the RTL, the ``workload``
comparison included (no descriptor lost, a scoring interval of 8.0 cycles),
and its 24 gate-level runs on the synthesized and the final routed netlists.
The slice's own bench and its 24 gate-level runs passed on its netlists in the
same build.

Resets
------

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and
asynchronous at the top pins. Each enters a two-flop synchronizer in its own
clock domain. Every flip-flop has a synchronous reset or none, because the
ASAP7 scan flip-flops (SDFH) have no reset pin. Every clock-gate enable is
ORed with its domain's synchronized reset, so registers behind a closed gate
still see the reset. Both clocks must run while either reset is asserted.

The synchronized core reset is registered once more for each slice and for
each unit of the top's core (the four promotion links, the table, the scoring
queue, the forest, the export FIFO and the control), and each copy lies among
the registers and gate enables that it resets. The top's core and its
descriptor registers so leave reset in the same cycle, and each slice registers
the reset once more at its edge. The top's descriptor input
registers are released with the slices, so no descriptor is taken while the
slice behind it is in reset. What each reset clears, and what
the ports do during and after it, is given in the Interface chapter (Resets).

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every core-domain register, including the sketch valid maps,
the table's valid and pending bits, thresholds, seeds, counters, queues and
FIFOs, and ``CTRL``. The SRAM contents are kept, but every sketch word and
table entry reads as empty. The tree memories keep their nodes, and because
``forest_hold`` returns to 1, the forest stays idle until software clears it.
An APB access that meets the core reset ends with ``apb_pslverr``, and the
APB slave withdraws its request before the core domain leaves reset, so that
no stale request is executed afterwards.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` clears the APB slave and the ``pclk`` side of the crossing. An
access already passed to the core domain completes there, and its answer is
discarded. The core domain keeps running and counting.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths are 48 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles
for ``presetn``. When both are asserted, each is held for at least 8 ``pclk``
cycles (80 ns). Each length covers the synchronizers, the pipeline registers,
the clock-gate stage and the handshakes that the reset must clear.

The core reset reaches the top's units and the slices one cycle after the
synchronizer, and the registers behind a clock gate at the first gated edge
after the gate opens. The slice pipelines need no drain, because every valid
bit is reset, and the promotion links and ``cfg_*`` ports have both ends in
the core domain. What sets the length is the APB crossing. The ``pclk`` side
can issue a request until it has seen the core reset, and the core domain must
still be in reset when that request arrives. The core side then holds the
request off until its line falls, so it is never executed after the reset.
Counted from the synchronized core reset, the pin's wire to the ``pclk``
synchronizer, three ``pclk`` edges in which a request can still be issued and
the request's way back through the ``clk`` synchronizer take at most 34.2 ns
(41 cycles). The synchronized reset is as long as the pin's within one cycle,
so 42 cycles are needed, and the 48 cycles (40.3 ns, just over four ``pclk``
periods) leave a margin of six. The control unit's copy of the reset follows
the synchronizer by one cycle, so the control leaves reset a cycle later than
this account assumes and 41 cycles would do. The count is kept at 42. The APB slave reads the synchronizer's output, one
cycle ahead of the copies, but a request still passes the two stages of the
``clk`` synchronizer, so none reaches the control unit before it leaves
reset. The step-by-step account is in the top-level
chapter (Resets).

The ``presetn`` steps below are added as if they ran one after another, which
bounds the worst case.

.. list-table:: ``presetn``, counted in ``pclk`` cycles
   :header-rows: 1

   * - Step
     - Cycles, at most
   * - pin sampled and passed through the two-flop synchronizer
     - 3
   * - access in progress completes in the core domain (request crossing of
       3 ``clk`` cycles and a slice ``cfg`` access of 16, 16 ns)
     - 2
   * - its acknowledgement returns through the ``pclk`` synchronizer
     - 3
   * - total
     - 8

A reset of these lengths leaves no handshake half done, so every port
accepts a transfer in the first cycle after either reset ends.

Floorplan
---------

The data flows from west to east. The four slices sit 2 x 2 around a
horizontal spine, and a middle column holding the table and the forest
divides the west pair from the east pair. Slices 0 (north-west) and 1
(north-east) are placed R0 with their pins on the south edge. Slices 2 and 3
are placed MX, so their pins face north. Each slice abuts the spine and the
middle column, so no plain channel separates two slices. The descriptors for
the east slices cross the middle column inside the spine, and the four
promotion links reach the table from both sides.

Slice outline
~~~~~~~~~~~~~

A 256x64 macro (``fakeram_256x64``) is 16.72 x 42 um with all its pins on one
vertical M4 edge, so it is placed R0 or MY only. The two banks of a row face
each other across the row's 10 um update channel, one MY and one R0, and
neighbouring pairs abut back to back. A pair is 2 x 16.72 + 10 = 43.44 um
wide. At ``CM_ROWS`` = 2 the two count-min pairs form the near tier, nearer the
pins, and the two reversible-sketch pairs the far tier along the edge opposite
the pins, each tier 86.88 um wide and centred, with about 22 um of logic on
either side. The hash band runs along the pin edge.

The core width is three pairs (130.32 um, the widest tier at ``CM_ROWS`` = 3)
rounded up to a whole number of 0.432 um steps,
the common multiple of the 0.054 um site and the 0.144 um pitch shared by M3
and M5, which gives 131.328 um. The die adds 0.432 um on each side, for
132.192 um. The height is a whole number of 8.064 um pitches, the pitch of the
top's M7 straps, so that the slice's supply pattern is the same under
R0 and MX. The core is inset 0.54 um at the top and the bottom. The number
of pitches is the smallest whose placeable area (core less macros and their
1.08 um halos) holds the cell area at 56% utilization.

.. list-table:: Slice height against cell area (``CM_ROWS`` = 3)
   :header-rows: 1

   * - Pitches
     - Die height (um)
     - Core area (um2)
     - Placeable area (um2)
     - Cell area at 56% (um2)
   * - 16
     - 129.024
     - 16,803
     - 9,098
     - 5,095
   * - 17
     - 137.088
     - 17,862
     - 10,157
     - 5,688
   * - 18
     - 145.152
     - 18,921
     - 11,217
     - 6,281

The placeable area subtracts 7,022 um2 of macros and 682 um2 of halos. The
cell estimate of Size (about 5,700 um2) fills 17 pitches, so the slice is
132.192 x 137.088 um (18,122 um2), with its pins on a 132.192 um edge. The
outline is reset from the first synthesis by the same table, to the height
that brings utilization nearest 56%, and it is locked as a die-area goal at
RTL freeze. The table is worked for ``CM_ROWS`` = 3, with ten macros. At
``CM_ROWS`` = 2 the eight macros and their halos take 6,265 um2 of the
17,836 um2 core, and the placed cells of run slice-r11 fill 53.9% of the
11,571 um2 left.

Slice utilization is measured on the placed design after placement repair and
before the clock tree, with taps counted and fill and decap left out. That is
the figure by which the outline was sized and the one held to 56%. The clock
tree and hold repair add to it, and the routed figure is reported beside it.
The outline itself is held by the die-area goal. Short rows in the update channels and beside the banks get taps
from the project's own tap script, because the stock tap step skips rows
shorter than 14 um.

The slice has 494 signal pins. They are placed in pairs of one M5 and one M3
pin, one pair every 0.432 um, with a gap of three pairs between interfaces.
The 259 pair positions take about 112 um of the 132 um pin edge.

Top outline
~~~~~~~~~~~

The 516 descriptor pins on the west edge need a spine of at least 40 um. They
alternate between M4, every third 0.048 um track, and M6, every second
0.064 um track. The 258 pins on M4 take 37.2 um, and those on M6 take 33.0 um.
The spine is at least 64 um tall, however, because the table's set state
(3,840 registers and their set selects) sits where the spine crosses the
middle column, between the four ways. With a 40 um spine it found no room
there and spread along the spine, up to 130 um from the ways (run
top-place-c). The middle column is at least 115 um wide. Its two table
way pairs (2 x 33.25 um around an 18 um table channel, 84.5 um) and its two
tree pairs (2 x 8.36 um around a 10 um forest channel, 26.7 um) take 111.2 um.

Both sizes are rounded so that the slices sit a whole number of strap
pitches apart. The spine becomes 8 pitches (64.512 um), so the core is
2 x 137.088 + 64.512 = 338.688 um tall, 338.850 um in whole rows, and with a
2.16 um inset on every side the die is 343.170 um tall. The middle column then
takes the width that brings the die nearest 1.2:1 (143.1 um), and the slice
step (slice width and middle column) is rounded to 34 pitches (274.176 um),
which leaves 141.984 um for the middle column. The core is
2 x 132.192 + 141.984 = 406.368 um wide, 406.404 um in whole sites, and the
die is 410.724 x 343.170 um (0.141 mm2), a ratio of 1.197:1.
``flow/hfc_top/outline.tcl`` derives both sizes from the slice's abstract, so
they follow the slice outline when it is reset.

Pins and layers
~~~~~~~~~~~~~~~

The descriptor pins are on the west edge within the spine and the class
record pins on the east edge within the spine, both alternating on M4 and M6.
APB, the clocks, the resets and ``timestamp`` are on the north edge, and the
scan pins on the south edge, both on M5 within the span of the middle column.
Slices route signals on M2 to M6, and the top on M2 to M7. M8 and M9 carry
power only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 840 ps
     - 10 ns
     - the top's core domain and every slice
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the top's APB slave only

``scan_en`` is 0 in ``func`` and 1 in ``shift``. The ``func`` constraints
hold the pin at 0 by case analysis. The ``shift`` constraints hold the ``SE``
pin of every scan flip-flop at 1 instead and leave ``scan_en`` free, because
OpenSTA passes no clock edge through an ICG whose ``SE`` is held at 1, which
would leave every register behind a clock gate untimed. The clock gates'
``SE`` pins are then timed from ``scan_en`` like the other scan inputs. There
is no divided or generated clock. The slice has one clock, so every
clock-domain crossing is in the top.

Every clock gate is an ICG cell behind ``hfc_clock_gate``, with ``scan_en`` on
its test enable. The top's clock tree is balanced against each slice's
internal insertion delay, so that top and slice registers see the clock
together. The SRAM clock pins are moved onto the register tree after the tree
is built, which keeps the hold repair at the SRAM inputs small. Hold is closed
at FF with minimum RC.

Scan
----

Scan is mux-scan with SDFH flip-flops throughout, using the shift and capture
scheme of *Testing and Design for Testability* (chapter 7, section 7, "Design
for testability", scan design). With ``scan_en`` at 1 every flip-flop of a
chain shifts from ``scan_in`` towards ``scan_out``, and with ``scan_en`` at 0
one functional clock captures the logic's response. In ``shift`` the tester
drives ``clk`` and ``pclk`` at 10 ns on the same edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Pins at the top
   * - slice n (n = 0 to 3)
     - 8 on ``clk``
     - ``scan_in[8n+7:8n]``, ``scan_out[8n+7:8n]``
   * - top
     - 7 on ``clk``
     - ``scan_in[38:32]``, ``scan_out[38:32]``
   * - top
     - 1 on ``pclk``
     - ``scan_in[39]``, ``scan_out[39]``

No chain crosses a clock domain, so no lock-up latch is needed. Flip-flops are
swapped to scan flip-flops after the floorplan, and the chains are stitched by
location after global placement by a project script. No chain ends on a
synchronizer's first stage, because that stage may capture an unsettled value
that the tester would then read directly. ``scan_en`` is never registered. It is buffered
straight to the scan enables and the clock-gate test enables, because a
registered ``scan_en`` would follow the shift data one cycle into shift.

Power grid and IR drop
----------------------

Supply enters from a bump array at 50 um pitch over the whole block, VDD and
VSS alternating. Each VDD bump therefore feeds about 2 x 50 x 50 = 5,000 um2
of die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails
     - rails in the top's own rows
   * - M4
     - macro supply pins
     - macro supply pins
   * - M5
     - straps at 4.032 um pitch
     - straps in the spine and the middle column
   * - M6
     - straps at 4.032 um pitch, the slice's supply pins
     - straps in the spine and the middle column
   * - M7
     - none
     - straps at 8.064 um pitch over the whole die, slices included
   * - M8, M9
     - none
     - 2.0 um straps over the whole die, a VDD and a VSS strap every 6.048 um

The slice's VDD straps lie on the odd half pitches and its VSS straps on the
whole pitches counted from its pin edge. The slice is a whole number of
pitches tall and each slice origin lies on the top's strap pitch, so every
instance, R0 or MX, meets the same grid. A bump's pad covers several M9
straps of its own rail, and the top's sign-off takes several source points
over each pad.

Power is taken at SS. Each macro counts with at least 3 mW a 256x64, 6 mW a
256x256 and 2 mW a 256x32 at 1.19 GHz, and each standard cell with 0.7 uW.
These are estimates.

.. list-table:: Peak workload power (estimates)
   :header-rows: 1

   * - Part
     - Macros (mW)
     - Cells (mW)
     - Total (mW)
   * - one slice
     - 30.0
     - 18.2
     - 48.2
   * - four slices
     - 120.0
     - 72.8
     - 192.8
   * - top, own
     - 40.0
     - 9.8
     - 49.8
   * - die
     - 160.0
     - 82.6
     - 242.6

Over 0.141 mm2 this is about 1.7 W/mm2. The die takes 8 x 7 bumps, 28 of
them VDD, so each VDD bump supplies about 8.7 mW (14 mA at 0.63 V) at peak.

The specification limits static IR drop to 3% per rail at 1.25 times the peak
workload's power. The drops of the two levels add, so the limit is shared.
Sign-off measures the drop at the peak workload's own power, so its limits
are the shares divided by 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Share at 1.25 x peak
     - Sign-off limit at peak
   * - slice
     - its M6 pins
     - 1.375% (8.66 mV)
     - 1.1% (6.93 mV)
   * - top
     - the bumps
     - 1.625% (10.24 mV)
     - 1.3% (8.19 mV)

The slice's path is short, since every cell is within about 2 um of an M5
strap and the slice's pins are the M6 straps that the top's M7 straps feed,
4.032 um apart. It still carries eight macros and the densest logic of the die
on M1 rails, so it is given 1.1%. The top's path runs from bumps 50 um apart
through M9, M8 and M7 and carries the current of the whole die, and it is
given 1.3%. An IR run on the top's floorplan database with
the grid and the bump map comes before placement, and a project script repeats
the analysis at 1.25 times peak power and writes a report for each level with
both rails, the bump map and the workload activity.

Timing budgets
--------------

All figures are at SS. The setup uncertainty is 25 ps and the hold
uncertainty 8 ps. Cells and nets take a 5% OCV derate (0.95 early, 1.05 late).
The SRAM macros have a typical-only Liberty model, so their arcs take
10% (0.90 early, 1.10 late), and their setup and hold checks grow by 10%. Every SRAM figure below rests on that model
and is an estimate.

.. list-table:: Cell and macro figures
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - SDFHx1 clock to QN
     - 100 to 125 ps
     - ASAP7 SS Liberty, typical loads and slews
   * - SDFHx1 setup
     - 20 to 45 ps
     - ASAP7 SS Liberty
   * - SRAM clock to output
     - 240 ps (estimate)
     - 218 ps typical, 10% derate
   * - SRAM setup and hold
     - 55 ps each (estimate)
     - 50 ps typical, 10% derate, at every corner

.. list-table:: Path budgets
   :header-rows: 1

   * - Path
     - Budget
     - Arithmetic
   * - register to register
     - about 610 ps of logic and wire
     - 840 - 25 - 125 - 45 = 645 ps, less the 5% late derate
   * - S4 of the sketch update
     - 600 ps
     - 10 ps inside the register-to-register budget, because the loop
       through the bank cannot be retimed
   * - register to SRAM input (estimate)
     - about 590 ps
     - 840 - 25 - 125 - 55 = 635 ps, less the derate (605 ps), with 15 ps
       kept for skew between a register and the SRAM clock pin
   * - SRAM output to register (estimate)
     - about 500 ps
     - 840 - 25 - 240 - 45 = 530 ps, less the derate
   * - descriptor pin to input register
     - about 390 ps
     - 840 - 380 - 25 - 45
   * - timestamp pin to input register
     - about 350 ps
     - 840 - 420 - 25 - 45
   * - clock to class-record pin
     - 475 ps, clock to output included
     - 840 - 340 - 25
   * - APB pins to and from ``pclk`` registers
     - 5,475 ps
     - 10,000 - 4,500 - 25
   * - scan pins in ``shift``
     - 5,975 ps
     - 10,000 - 4,000 - 25

The external budgets at the top's pins are given in the Integration notes.
Each slice port is registered just inside the slice, except ``scan_en``, and
each level is constrained as if the other used 45% of the period (378 ps) on
its side of the slice pin. The two halves leave 840 - 2 x 378 = 84 ps, which
covers the setup uncertainty and the capturing register's setup (70 ps at
most). The split does not see the skew between the top's tree and a slice's
tree, so a flat timing run across both levels checks the whole paths between
top and slice registers.

SRAM inputs need hold buffers at FF. Hold at an SRAM pin is 55 ps (estimate),
while a scan flip-flop at FF gives 35 to 48 ps clock to output, so each input
takes one to five buffers. A slice has 8 x (8 + 64 + 2) = 592 SRAM inputs,
and the top has 4 x (8 + 256 + 2) + 8 x (8 + 32 + 2) = 1,400. The buffers are
counted in the cell estimates below.

Timing exceptions
~~~~~~~~~~~~~~~~~

There is no multicycle path. Within one clock, only the setup checks of the
scan pins in ``func`` are false. The other exceptions are at the asynchronous
boundaries.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - ``pclk`` registers to ``clk`` and ``clk`` registers to ``pclk``
     - ``set_max_delay 840 -ignore_clock_latency``, no hold check
     - The clocks are asynchronous. Requests and acknowledgements pass
       two-flop synchronizers, and the data they qualify is held until the
       far side has taken it, so one core cycle bounds the skew between a
       request and its data. The exceptions start at registers, so that
       ``scan_en``, which the tester sets against ``clk``, is timed into the
       clock gates of the ``pclk`` domain in ``shift``.
   * - ``rst_n`` and ``presetn`` pins
     - ``set_max_delay 840 -ignore_clock_latency``, no hold check
     - Each reset is asynchronous and enters a two-flop synchronizer, so one
       core cycle bounds its wire.
   * - ``scan_in`` to the scan flip-flops and the scan flip-flops to
       ``scan_out``, in ``func``, at both levels
     - ``set_false_path -setup``, hold checked
     - ``scan_en`` is 0 by case analysis, so every scan flip-flop captures
       ``D`` and no value on ``scan_in`` is captured. ``scan_out`` is strobed
       only in ``shift``, where these paths are timed at 10 ns.

The flow's constraints (``constraints/*.flow.sdc``) time the functional clock
with ``scan_en`` free, so that hold is repaired on the shift paths too. They
leave out the setup of ``scan_en`` and of the scan pins at 840 ps, which binds
in neither mode, so that no placement or clock-tree repair is spent on it.
They also give the paths into the SRAMs 15 ps more hold margin than the
others: an uncertainty of 23 ps on the SRAMs' clock pins takes the place of
the clock's 8 ps for the paths they capture. Hold into SRAM write data read
12.4 ps worse routed than at global route, where repair had met it with the
10 ps margin (run slice-r11), and the SRAM's 55 ps input hold comes from its
typical-only model. A pin's uncertainty replaces the clock's for setup as
well, so the same pins take the clock's 25 ps setup uncertainty again (run
slice-e5). Sign-off reads the ``func`` and ``shift`` constraints, which carry
neither this margin nor the free ``scan_en``.

The last setup and hold misses of a routed level are closed by threshold
flavour: after the final report, ``flow/scripts/eco_vt.tcl`` makes cells on
paths short of the margin (2 ps; 6 ps for setup at the top, whose input
ports read about 4 ps worse under ``func``) one flavour faster (setup) or
slower (hold, the capturing register included) on the final extraction.
Paths whose data cells can go no further are helped from the clock side
(setup at both levels, hold at the top), and at the top the drivers of nets
within 10 ps of the 320 ps slew limit go faster. The R, L and SL cells of
the platform share outline and pins, so no wire moves (runs/vt_eco.rst).
A flavour cannot mend a long wire. At global route the top therefore
repairs slew 45% inside the limit, since global-route parasitics understated
one long net's slew by 41% (run top-r10), and repairs the hold of the
registers behind its ``scan_in`` ports with 50 ps more margin, since they
overstated those nets (runs/vt_eco.rst). Where a pin of the routed top is
still within 10 ps of the slew limit after the flavour ECO,
``flow/scripts/eco_slew.tcl`` puts a buffer halfway to the net's farthest
load, legalizes the new cells alone and routes the touched nets again; the
final report and the flavour ECO then run once more, since the new route
moves hold by a fraction of a picosecond (run top-e12).

SLVT cells are at most 28% of each level's cells.

Size
----

The cell counts of the requirements are estimates, with hold buffers included.
``CM_ROWS`` moves the size most, and the design is built with 2 count-min rows
(see ``CM_ROWS`` below), so a slice holds eight 256x64 banks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Cells built
     - Macros at ``CM_ROWS`` = 2
   * - slice
     - 26,000
     - 38,210 after synthesis, 42,552 placed
     - 8 x 256x64
   * - top, own
     - 14,000
     - 42,142 after synthesis at RTL freeze, the size limit being 42,000
     - 4 x 256x256, 8 x 256x32
   * - unique
     - 40,000
     - 80,352 after synthesis
     - 3 masters
   * - placed
     - 118,000
     - 4 slices and the top's own cells
     - 44

The slice's figures come from the cell-count run at commit a181e8f
(runs/slice_cell_count.rst). The top's own count is larger than its estimate
because the table's valid, pending and scored bits, the scoring queue and the
skid buffers are flip-flop storage.

The slice's flip-flops follow from this specification.

.. list-table:: Slice flip-flops at ``CM_ROWS`` = 2
   :header-rows: 1

   * - Group
     - Flip-flops
   * - count-min valid maps, 2 x 512
     - 1,024
   * - reversible-sketch valid maps, 4 x 256
     - 1,024
   * - count-min seeds, 2 x 9 x 104
     - 1,872
   * - reversible-sketch seeds, 2 x 9 x 26
     - 468
   * - S0 key copies (4 x 104) with length, flags and arrival
     - 456
   * - S1 to S5 descriptor stages
     - 704
   * - row registers (indices, read data, updated word), 4 rows
     - about 660
   * - write buffer (one entry) and retired-write register, 8 banks x 2 x
       73 bits
     - 1,168
   * - promotion stage, output register and four-entry FIFO
     - about 1,250
   * - repeat filter, 8 keys with valid bits
     - 840
   * - configuration (threshold, counters, port registers)
     - about 250
   * - total
     - about 9,700

The synthesized slice has 10,163 flip-flops (runs/slice_cell_count.rst). The
difference from this inventory lies in the seed registers' write and
read-back staging and the promotion logic's wider registers.

At 0.36 um2 an SDFHx1, these take about 3,700 um2. The other 28,000 cells of
the synthesized slice carry the hash trees, the valid-map access, forwarding,
the adders, the repeat-filter compare and the clock gates, and placement adds
the taps and repair buffers. The outline was sized from the first synthesis
by the table of the slice floorplan, at 56% placed utilization.

``CM_ROWS``
~~~~~~~~~~~

``CM_ROWS`` accepts 2 to 4, with two banks a row. Throughput is the same for
every value, and the estimate error follows the row count. Each count-min row
costs a slice two macros, about 2,000 flip-flops (its valid map, its nine
seeds, its key copy, its registers and its write buffers) and, with its hash
tree and valid-map logic, roughly 5,000 cells. The far tier holds one pair a
row, so ``CM_ROWS`` = 4 widens the slice to four pairs (173.76 um), while
``CM_ROWS`` = 2 leaves the near tier's 86.88 um as the widest.

``CM_ROWS`` is set after the first synthesis to the value whose projected
placed cell count, with the growth seen at the first placement, comes nearest
26,000 a slice. The first synthesis gave 38,210 cells at 2 rows, 47,685 at 3
and 57,013 at 4, and placement added about 11%, so the design uses 2 rows.
A slice then holds eight 256x64 banks, and the design 44 macros.
