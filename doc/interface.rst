Interface
=========

This chapter gives what is seen at the ports and registers of ``hfc_top`` and
``hfc_slice``. A testbench can be written from it alone. Cycle numbers count
rising edges of ``clk`` unless ``pclk`` is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 840 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``descN_valid`` (N = 0 to 3)
     - in
     - 1
     - ``clk``
     - descriptor strobe of port N, at most one every two cycles
   * - ``descN_data``
     - in
     - 128
     - ``clk``
     - descriptor of port N, valid with ``descN_valid``
   * - ``timestamp``
     - in
     - 32
     - ``clk``
     - free-running arrival time from the time-sync block
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - class record available
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - class record
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - export block accepts the record
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - ``clk``, ``pclk``
     - scan chains: bits 8n to 8n+7 belong to slice n, bits 32 to 38 to the
       top's ``clk`` domain and bit 39 to its ``pclk`` domain

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits of ``descN_data``
     - Field
   * - 127:96
     - source address
   * - 95:64
     - destination address
   * - 63:48
     - source port
   * - 47:32
     - destination port
   * - 31:24
     - protocol
   * - 23:8
     - length in bytes
   * - 7:0
     - flags

The flow key is bits 127:24 (104 bits). Descriptors of one port must be at
least two cycles apart. A descriptor is accepted in every cycle in which
``descN_valid`` is high and the core domain is out of reset. It is never
stalled and never dropped. A descriptor on port N is counted in slice N.

The arrival time of a descriptor is ``timestamp`` as sampled at the top pins in
the same cycle as ``descN_valid`` for ports 0 and 2, and in the following cycle
for ports 1 and 3. Only its low 16 bits are kept.

Sketch update
-------------

Every accepted descriptor updates ``CM_ROWS`` count-min rows (2 in this
design) and two reversible-sketch rows of its slice. It belongs to the epoch in
force when it enters the slice (see Epochs).

Count-min rows
~~~~~~~~~~~~~~

Row r has 512 words, indexed by a 9-bit H3 hash of the key. Bit b of the index
is the parity of the key ANDed with the 104-bit seed ``CM_SEED[r][b]``. A word
holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update
   * - 63:36
     - byte count
     - old + length, saturating at 2^28 - 1
   * - 35:16
     - packet count
     - old + 1, saturating at 2^20 - 1
   * - 15:0
     - last arrival
     - arrival time of this descriptor

A word that has not been written in the current epoch reads as zero. Updates
are exact: every descriptor sees the effect of every earlier descriptor of its
slice and epoch, whatever their spacing and banks.

Reversible-sketch rows
~~~~~~~~~~~~~~~~~~~~~~

Each of the two rows has two banks of 512 buckets of 32-bit byte counters.
Bank e holds epoch e's counts (e is the epoch bit). The bucket index is a
modular hash of the key: the key is split into four 26-bit words (w0 = bits
103:78, w1 = 77:52, w2 = 51:26, w3 = 25:0). Index bits 8:6 come from w0, bits
5:4 from w1, bits 3:2 from w2 and bits 1:0 from w3. Bit b is the parity of its
word ANDed with the 26-bit seed ``RS_SEED[r][b]``. A bucket gains the
descriptor's length, saturating at 2^32 - 1. A bucket not written since its
bank became active reads as zero.

Promotion
~~~~~~~~~

After the update the slice takes the minimum byte count over the count-min
rows (``min_bytes``) and the minimum packet count (``min_packets``). The
descriptor is a candidate when ``min_bytes`` is at or above the slice's
``THRESHOLD``. A candidate whose key is held in the slice's repeat filter is
suppressed and counted in ``SUPPRESSED``. Otherwise a promotion is sent if the
promotion FIFO has room, and the key enters the repeat filter. A candidate that
finds the FIFO full is dropped and counted in ``PROMO_DROPS``, and does not
enter the filter, so that the flow's next descriptor tries again. A candidate
is decided six cycles after its descriptor is at the slice pins. Room is judged
from the FIFO's count at the start of that cycle, so a candidate that meets a
full FIFO is dropped even when ``promo_ready`` takes a record in the same
cycle. The sketch update itself is never dropped.

The repeat filter holds the keys of the last eight promotions of the slice in
the current epoch, replaced oldest first. It is emptied six cycles after an
epoch switch pulse at the slice pins, the cycle in which a descriptor that
arrived with the pulse is decided, so every candidate is checked against the
promotions of its own epoch only. A promotion decided in that cycle is sent,
but its key does not enter the filter, because the clear wins over an insert
in the same cycle.

Promotion record (``promo_data``, 232 bits): bits 231:128 are the key, and
feature f_k lies in bits 16k+15 to 16k.

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - f0
     - ``min_bytes`` divided by 64, saturating at 65535
   * - f1
     - ``min_packets``, saturating at 65535
   * - f2
     - length of this descriptor
   * - f3
     - flags, zero-extended
   * - f4
     - arrival gap: this arrival minus the last arrival held in the row that
       gave ``min_bytes`` (the lowest row on a tie), modulo 2^16, or 0 when that
       word read as zero
   * - f5
     - protocol, zero-extended
   * - f6
     - destination port
   * - f7
     - source port

Epochs
------

Writing 1 to ``CTRL.epoch_switch`` makes every slice and the table switch
epoch in the same cycle. Switches are at least 16 cycles apart, because every
APB write takes longer. A descriptor belongs to the epoch in force when it is
registered at the slice input (stage S0). At a switch:

- every count-min word reads as zero for descriptors of the new epoch, while
  descriptors of the old epoch still in the pipeline complete against the old
  epoch's words as if no switch had happened;
- the reversible-sketch bank of the old epoch is frozen once its last
  descriptor has been written, and the new epoch's bank starts from zero;
- the repeat filter is emptied;
- the table starts a new scoring epoch (see Promotion table).

Software reads the frozen bank over the ``cfg`` window during the next epoch.
Counts that the old epoch's last descriptors add reach the frozen bank within
16 cycles of the switch, and a read issued after that returns them. A
descriptor in the same cycle as the switch pulse at the slice pins belongs to
the old epoch.

The pulse (cycle s) is in the first cycle in which the core domain's
acknowledge of the ``CTRL`` write is high, so the switch has happened before
the write's APB transfer completes. At the top pins the last descriptor of the
old epoch is one in cycle s - 1 on ports 0 and 2 and one in cycle s - 2 on
ports 1 and 3, because those ports pass one register more on their way to the
slice. Every descriptor that reaches the top pins before the transfer begins
belongs to the old epoch, and every one after ``apb_pready`` to the new
epoch.

Top: promotion table and scoring
--------------------------------

Promotions from the four slices are looked up one at a time in a 1,024-entry
table of 256 sets by four ways. The set index is an H3 hash of the key with
the eight 104-bit seeds ``SET_SEED[b]``. Entry index e = 4 x set + way.
Each entry holds the key, the features, the class, a valid bit, a pending bit
(the flow waits to be scored) and a scored bit (the flow has been scored in
the current epoch). Every scored bit is cleared at each epoch switch.

.. list-table::
   :header-rows: 1

   * - Lookup finds
     - Outcome
   * - a valid entry with the key, pending
     - dropped, ``PENDING_DROPS`` + 1
   * - a valid entry with the key, not pending, scored bit set
     - dropped, ``REPEAT_DROPS`` + 1
   * - a valid entry with the key, not pending, scored bit clear
     - features replaced, entry pending, flow queued for scoring
   * - no entry with the key, an invalid way
     - the lowest invalid way is filled, pending, flow queued
   * - no entry with the key, all ways valid, some not pending
     - the set's victim is replaced, pending, flow queued
   * - no entry with the key, all four ways pending
     - the lookup waits and is retried; the link is held
   * - a flow to queue while the scoring queue is full
     - the lookup waits and is retried; the link is held

Each set has a 2-bit victim pointer, 0 after reset. The victim is the first
way at or after the pointer that is not pending, and the pointer then moves to
the way after the victim. Filling an invalid way leaves the pointer where it
is.

The table takes at most one operation every two cycles, in its arbitration
cycles. An APB read of a table entry is taken first, then a class write-back,
then a lookup. Lookups are taken in round-robin order among the links whose
head promotion is not already in the table, starting from the link after the
one last taken. A lookup whose set equals that of the lookup or write-back
taken one arbitration cycle before it is cancelled two cycles after it is
taken (stage R of the lookup pipeline), with no effect and no count, and its
promotion is taken again at a later arbitration cycle. APB reads and write-backs are never cancelled. The
promotions of one link are looked up, and finish, in their order on the link.
Within an epoch, two promotions of one key (from one or two slices) are looked
up one after the other, and the second finds the first's entry and is dropped,
as pending or, once the first has been scored, as scored, unless the first's
entry has been replaced, or a ``SET_SEED`` write has moved the key to another
set, in between. A class write-back
has priority over new lookups, so a waiting lookup never blocks the
write-back that would free its set.

A lookup taken at most three cycles before an epoch switch pulse, or after
it, sees the scored bits cleared by that switch. A lookup taken four or more
cycles before the pulse completes against the old epoch's scored bits.

The order of lookups from different links depends on the cycles in which their
promotions reach the table and on cancels, so for a verifier that order is
free, and only the order within each link is fixed. Where the order decides an
outcome (which of two promotions of one key is dropped, which way a flow
fills, which entry is the victim), a check must accept either order, or use
traffic in which no set receives promotions from two links. Class records of
different links may therefore leave in any order, and the testbench compares
them as a multiset.

The scoring queue holds 16 flows in order. The forest scores one flow every
eight cycles. Each of the eight trees is walked from node 0: a node whose leaf
bit is set gives the tree's class, otherwise feature ``f[feature]`` is
compared with the node's threshold, and the walk continues at ``left`` when the
feature is below the threshold and at ``left + 1`` (modulo 256) otherwise. At most eight
nodes are read a tree, and the eighth node read gives its class whatever its
leaf bit. The flow's class is the class named by most trees, the lower class
on a tie.

When a flow's class is known, the class is written back into its entry, the
pending bit is cleared, the scored bit is set and a class record is put into
the 16-entry export FIFO. When the record enters the FIFO in the cycle of an
epoch switch pulse, the switch wins: the scored bit stays clear, and the flow
can be scored again in the new epoch. Records leave in scoring order, which
is the order in which lookups queued their flows, on ``rec_valid`` and
``rec_ready`` (a transfer in each cycle in which both are high). A record
offered on ``rec_valid`` stays on ``rec_data``, unchanged, until it is taken. When the
export FIFO is full the forest stops, and the back-pressure reaches
``promo_ready`` of the slices, never the descriptor inputs.

Tree node word (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - leaf
   * - 30:28
     - feature select
   * - 27:12
     - threshold
   * - 11:4
     - left child
   * - 3:0
     - class

Class record (``rec_data``, 64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - class
   * - 59:58
     - port (slice) that sent the promotion
   * - 57:48
     - table entry index
   * - 47:32
     - f0
   * - 31:16
     - f1
   * - 15:0
     - key fold: the XOR of the key's 16-bit slices, bits 103:96 zero-extended

APB register map
----------------

Addresses are byte addresses. Every register is 32 bits. An access to an
address not in the table, a write to a read-only location, a tree access while
``CTRL.forest_hold`` is 0, and every access while the core domain is in reset
complete with ``apb_pslverr`` and have no effect. A read that ends in an error
returns 0. Bits that a register's description does not name read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x48464301
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``forest_hold``: the forest takes no new flow while set; bit 1
       ``epoch_switch``: writing 1 switches the epoch, reads 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x2
     - bit 0 current epoch, bit 1 forest idle, bits 12:8 scoring queue
       occupancy
   * - 0x000C
     - ``LOOKUPS``
     - RO
     - 0
     - lookups completed, wrapping
   * - 0x0010
     - ``PENDING_DROPS``
     - RO
     - 0
     - promotions dropped on a pending entry
   * - 0x0014
     - ``REPEAT_DROPS``
     - RO
     - 0
     - promotions dropped on an entry scored in this epoch
   * - 0x0018
     - ``RECORDS``
     - RO
     - 0
     - class records put into the export FIFO
   * - 0x0020 + 16b + 4w
     - ``SET_SEED[b]`` word w
     - RW
     - see Seeds
     - set-hash seed b (0 to 7), bits 32w+31 to 32w (w = 3 holds bits 103:96
       in its bits 7:0, and its other bits read 0)
   * - 0x2000 + 0x400t + 4n
     - tree t node n
     - RW
     - none
     - node memory of tree t (0 to 7), node n (0 to 255); only while
       ``forest_hold`` is 1
   * - 0x4000 + 16e + 4w
     - table entry e
     - RO
     - see text
     - w = 0 to 2: key bits 32w+31 to 32w; w = 3: bits 7:0 key bits 103:96,
       bit 8 valid, bit 9 pending, bits 13:10 class, bit 14 scored
   * - 0x8000 + 0x2000n + 4a
     - slice n ``cfg`` word a
     - as the slice
     - as the slice
     - slice n (0 to 3), word address a below 0x800 in the slice map

Counters are 32 bits, wrap, and are cleared only by the core reset. A read of
``STATUS`` or of a counter returns the value held in the core domain's decode
cycle, the cycle after the one in which the synchronized request is first
seen and two cycles before the core acknowledge rises. An event in that cycle
or later is not in the value read. Setting ``forest_hold`` lets flows already
in the forest finish, and ``STATUS`` bit 1 shows when it is idle. Tree
memories have no reset: software loads the trees before it clears
``forest_hold``.

A write to ``CTRL`` or ``SET_SEED`` takes effect at the edge that raises the
core acknowledge, and a write to a slice ``cfg`` word one cycle before the
slice's ``cfg_ack``, so every write has taken effect before its APB transfer
completes. A lookup taken in the arbitration cycle that ends at that edge, or
later, is hashed with the new ``SET_SEED`` word, and one taken earlier with
the old. A seed is written one word at a time, so lookups between the writes
of its words use a mix of old and new words. The table is not rehashed.
Entries made under the old seed stay in their sets, where a later lookup of
the same key may miss them and take a second entry. A write to a slice's
``THRESHOLD`` or seeds applies to every descriptor that reaches the top pins
after the transfer has completed and to none that reached them before it
began, and the exact cycle is given at the slice pins (Slice ports).

An APB read of a table entry is taken at the next arbitration cycle, ahead of
write-backs and lookups. It returns the entry as left by every lookup and
write-back taken two or more arbitration cycles before it, and unchanged by
the one taken in the arbitration cycle just before it and by every later one.
The key, valid, pending, class and scored bits of one read therefore come from
one point, and a lookup or write-back on the same entry is seen whole or not at
all. Which of the two a read sees, for an operation in flight during its APB
transfer, is free for a verifier. Like a lookup, a read taken at most three
cycles before an epoch switch pulse, or after it, returns the scored bit
cleared by that switch. The four words of an entry are four separate reads
and may fall on either side of an update.

Slice ``cfg`` map
~~~~~~~~~~~~~~~~~

Word addresses. Unmapped words below 0x800 read 0 and ignore writes at the
slice, and the top answers them with ``apb_pslverr``. Bits that a register's
description does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``THRESHOLD``
     - RW
     - 0x0FFFFFFF
     - promotion threshold in bytes, bits 27:0
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - bit 0 current epoch
   * - 0x002
     - ``DESCRIPTORS``
     - RO
     - 0
     - descriptors counted
   * - 0x003
     - ``PROMOTIONS``
     - RO
     - 0
     - promotions sent
   * - 0x004
     - ``PROMO_DROPS``
     - RO
     - 0
     - candidates dropped on a full promotion FIFO
   * - 0x005
     - ``SUPPRESSED``
     - RO
     - 0
     - candidates suppressed by the repeat filter
   * - 0x100 + 0x40r + 4b + w
     - ``CM_SEED[r][b]`` word w
     - RW
     - see Seeds
     - count-min row r (0 to 3), index bit b (0 to 8), bits 32w+31 to 32w
       (w = 3 holds bits 103:96 in its bits 7:0, and its other bits read 0);
       rows at or above ``CM_ROWS`` read 0 and ignore writes
   * - 0x200 + 0x10r + b
     - ``RS_SEED[r][b]``
     - RW
     - see Seeds
     - reversible-sketch row r (0, 1), index bit b, bits 25:0
   * - 0x400 + 0x200r + i
     - frozen bucket i of row r
     - RO
     - 0
     - counter of bucket i (0 to 511) in the frozen bank of row r

Seeds
~~~~~

Seeds reset to values drawn from the 64-bit linear congruential sequence
x(0) = 0x9E3779B97F4A7C15, x(n+1) = 6364136223846793005 x(n) +
1442695040888963407 modulo 2^64. Seed k takes draws 2k and 2k+1: a 104-bit
seed is {x(2k)[63:24], x(2k+1)} and a 26-bit seed is x(2k)[63:38].
``CM_SEED[r][b]`` is seed k = 9r + b (r = 0 to 3), ``RS_SEED[r][b]`` is k = 36 + 9r + b and
``SET_SEED[b]`` is k = 54 + b. Every slice has the same reset seeds.

APB timing
----------

Transfers follow APB3. ``apb_pready`` stays low in the access phase until the
core domain has answered. An access reaches the core domain through a
request and acknowledge handshake with two-flop synchronizers in each
direction. The core-side work takes at most the cycles below, and the whole
transfer then ends within the stated number of ``pclk`` cycles after the
access phase begins. The bounds allow 840 ps of wire each way and one
metastable sample on each side of the crossing.

.. list-table::
   :header-rows: 1

   * - Target
     - Core cycles, at most
     - ``pclk`` cycles, at most
   * - top registers, seeds, and every access refused by decode
     - 3
     - 5
   * - tree node memories
     - 5
     - 5
   * - table entries
     - 7
     - 6
   * - slice ``cfg`` words
     - 19
     - 7

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` alone
     - 48 ``clk`` cycles
     - every core-domain register: sketch valid maps, counters, thresholds,
       seeds, table valid and pending bits, queues and FIFOs, the forest and
       ``CTRL``; the SRAM contents are kept but read as empty
   * - ``presetn`` alone
     - 8 ``pclk`` cycles
     - the APB slave and the crossing; an access in progress ends in the core
       domain, and its answer is discarded
   * - both
     - the longer of the two
     - all of the above

While ``rst_n`` is low the descriptor inputs are ignored, ``rec_valid`` is 0
from the fourth ``clk`` edge after the pin falls (the fifth after a metastable
first sample)
and APB accesses end with ``apb_pslverr``. While ``presetn`` is low,
``apb_pready`` is 0 from the third ``pclk`` edge after the pin falls (the
fourth after a metastable first sample). The core reset is synchronized, so its release is seen
a few cycles after the pin rises. Let e0 be the first ``clk`` edge that
samples ``rst_n`` high:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e0 + 1
     - synchronized core reset released
   * - e0 + 3
     - first descriptor taken (descriptors sampled at earlier edges are
       ignored)
   * - e0 + 4
     - slices leave reset, as the first descriptor reaches them
   * - two or three ``pclk`` edges after e0 + 1
     - APB accesses are no longer refused

An APB access whose setup phase starts in the first ``pclk`` cycle after
``presetn`` rises is taken normally, and may end one ``pclk`` cycle after its
bound in APB timing (two after a metastable first sample). A descriptor in the first cycle in which
it is taken is counted on every port.

Slice ports (``hfc_slice``)
---------------------------

Every pin is on the edge that faces the spine. Every functional input and
output is registered inside the slice, except ``scan_en`` (buffered straight
to the scan enables) and ``promo_ready`` (it enables the promotion output
register and the FIFO pointers through a few gates, because a registered
ready would let a record be taken twice). ``rst_n`` passes one register at
the edge before it reaches the slice's registers and clock-gate enables.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 128
     - descriptor, as at the top
   * - ``timestamp``
     - in
     - 32
     - arrival time for the descriptor in the same cycle
   * - ``epoch_switch``
     - in
     - 1
     - one-cycle pulse; the epoch flips after it
   * - ``promo_valid``, ``promo_data``, ``promo_ready``
     - out, out, in
     - 1, 232, 1
     - promotion link, valid and ready
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - one-cycle request pulse with its fields; one request at a time
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle answer, within 16 cycles of the request (see below)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

A ``cfg_req`` at the slice pins in cycle 0 is answered with ``cfg_ack`` in the
cycle below. A read of ``STATUS`` or of a counter returns the value that it
holds in cycle 2. ``DESCRIPTORS`` holds a descriptor at the pins in cycle d
from cycle d + 2, and ``PROMOTIONS``, ``PROMO_DROPS`` and ``SUPPRESSED`` hold
its decision from cycle d + 8. A write loads its register at the end of cycle 1. A
descriptor at the slice pins in cycle 1 or later is hashed with the new
``CM_SEED`` or ``RS_SEED`` word, and one in cycle 0 or earlier with the old.
``THRESHOLD`` is compared five cycles after a descriptor reaches the pins, so
every descriptor at the pins in cycle -3 or later, including those already in
the pipeline, is compared with the new value. A seed changed within an epoch
sends later descriptors of a flow to other words and buckets, and the counts
of earlier descriptors stay where they were.

.. list-table::
   :header-rows: 1

   * - Request
     - ``cfg_ack`` in cycle
   * - write to any word
     - 3
   * - read of a register, seed or unmapped word
     - 4
   * - read of a frozen bucket
     - 5 to 7

A write is answered with ``cfg_rdata`` at 0. Out of reset, ``cfg_rdata``
changes only in a cycle in which ``cfg_ack`` is high and otherwise holds the
last answer. A reset sets it to 0 at the second ``clk`` edge that samples
``rst_n`` low, and it stays 0 until the first answer after the reset. Out of
reset, ``promo_data`` changes only in a cycle in which ``promo_valid`` is
high. It therefore holds the last record offered while ``promo_valid`` is low,
and a record that has not been taken stays until ``promo_ready`` is high.

A descriptor at the slice pins in cycle 0 gives ``promo_valid`` at the slice
pins in cycle 7 when the promotion FIFO is empty. Counted from the top's pins
that is cycle 8 for slices 0 and 2 and cycle 9 for slices 1 and 3. The link
holds five records (the output register and a four-entry FIFO). A slice's
``rst_n`` needs to be low for two cycles only, and the top holds it for the
whole core reset.
