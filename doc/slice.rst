Slice micro-architecture
========================

The ingress slice ``hfc_slice`` counts every descriptor of its port in
``CM_ROWS`` count-min rows and two reversible-sketch rows, and offers the flow
to the top when its minimum byte estimate reaches ``THRESHOLD``. A descriptor
enters at most every two cycles and is never stalled. The ports, the ``cfg``
map and the record formats are those of the interface chapter. This chapter
describes the structure in ``rtl/slice``.

``CM_ROWS`` is 3, the row count that ``rtl/slice/hfc_cm_rows.vh`` sets for the
RTL, the testbenches and the reference model, and 2 and 4 are also supported.
Each row, count-min or reversible, has two 256x64 banks, so the slice holds ten
banks and computes five hashes of the key. Releases 1.1 and 1.2 are the
two-row design, with eight banks and four hashes, built from their tags.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``hfc_slice``
     - edge registers, epoch register, descriptor pipeline S1 to S5, row and
       hash instances
   * - ``hfc_cm_hash``
     - nine-bit H3 index of one count-min row
   * - ``hfc_rs_hash``
     - nine-bit modular index of one reversible-sketch row
   * - ``hfc_cm_row``
     - index pipeline, two banks, read data register, forwarding and saturating
       update of one count-min row
   * - ``hfc_rs_row``
     - the same for one reversible-sketch row, plus its frozen-bank read for
       ``cfg``
   * - ``hfc_sketch_bank``
     - one 256x64 bank with its scheduler, one-entry write buffer, retired
       write register and 256-bit valid map
   * - ``hfc_promotion``
     - minimum, threshold compare and features (S5), promotion decision (S6)
   * - ``hfc_repeat_filter``
     - keys of the last eight promotions of the epoch
   * - ``hfc_promotion_queue``
     - four-entry FIFO and the output register that drives ``promo_*``
   * - ``hfc_slice_config``
     - ``cfg`` edge registers, decode, ``THRESHOLD``, status counters, read
       word and answer register
   * - ``hfc_slice_seeds``
     - ``CM_SEED`` and ``RS_SEED`` registers with their reset values, and one
       read register for each seed row

Pipeline
--------

A descriptor at the pins in cycle 0 is handled by stage Sk in cycle k, and the
registers that Sk loads are read in cycle k+1. With the promotion FIFO empty,
``promo_valid`` is high at the pins in cycle 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers loaded
     - Work
     - Logic depth, gates
   * - S0
     - ``CM_ROWS`` + 2 copies of the key, length, flags, ``timestamp[15:0]``,
       valid, switch
     - pins to registers, the descriptor takes the current epoch
     - 0 (1 for the clock-gate enables)
   * - S1
     - row indices, per-bank read requests, descriptor fields
     - ``CM_ROWS`` + 2 hashes, each from its own key copy
     - 8 (AND and a 104-input parity tree) plus 1 for the bank request
   * - S2
     - valid bit of the read word
     - index register drives the bank address, read issued, valid-map lookup
     - address select 2, valid map 8 (256 to 1)
   * - S3
     - read word beside the banks
     - bank select on the macro output
     - 1 after the macro's clock to output
   * - S4
     - updated word, its address and epoch, old arrival of each count-min row
     - forwarding compare and select, saturating add
     - count-min 14, reversible sketch 16
   * - S5
     - candidate, f0, f1, f4
     - bank write from the S4 register or into the buffer, minimum over rows,
       threshold compare
     - 11 (one 28-bit compare, select)
   * - S6
     - promotion output register or FIFO entry, filter entry
     - repeat-filter lookup, room check, record assembly
     - 12 (104-bit compare, decision, enable fan-out)

The depths are design estimates in two-input-gate levels for a delay-driven
mapping. They are not timing results.

The S4 path of a count-min row is four levels of compare (eight-bit address,
bank bit, epoch bit and valid bit against registered values), three levels of
select onto the adder, about six levels of prefix adder for the 28-bit byte
count and one level of saturation. The reversible-sketch row adds one level
for the counter half before its 32-bit adder and one for placing the result
back into the word.

Epochs
------

The epoch register flips one cycle after ``epoch_switch`` is registered. A
descriptor at the pins in the cycle of the pulse belongs to the old epoch, and
the next one to the new epoch. The switch then travels down the pipeline beside
the descriptors, so every descriptor of the old epoch completes against the old
epoch's words.

.. list-table::
   :header-rows: 1

   * - Cycle (pulse at the pins in cycle s)
     - Event
   * - s + 1
     - switch registered, the epoch register flips at the end of the cycle
   * - s + 2
     - ``STATUS`` bit 0 shows the new epoch. The switch is at S2. The count-min
       valid maps and the valid map of the new epoch's reversible-sketch bank
       are cleared at the end of the cycle, and the count-min map epoch flips.
       ``cfg`` reads go to the newly frozen bank from this cycle on
   * - s + 5
     - the last write of the old epoch leaves S5 and is written into its bank
   * - s + 6
     - the switch is at S6 and the repeat filter is emptied at the end of the
       cycle. An insert of an old-epoch key in the same cycle is discarded
   * - s + 3 and later
     - a frozen-bucket request at the pins returns the complete old-epoch count

Every write carries the epoch of its descriptor. A count-min write sets its
valid bit only when that epoch equals the map epoch, so an old-epoch write that
retires after the clear stays invisible to the new epoch. A reversible-sketch
write goes to the bank of its own epoch and always sets that bank's bit. Switches
at least 16 cycles apart are assumed, so no write of the epoch before last is
ever in flight.

Bank scheduler
--------------

Each bank serves one access a cycle in this order:

#. the descriptor read, driven from the S1 index register
#. the write buffer
#. the write in the row's S4 register, written directly when the buffer is empty
#. a ``cfg`` read of the frozen bank (reversible-sketch rows only)

A write from the S4 register that cannot be written is pushed into the buffer.
Every macro input comes from a register through the address and write-data
select only, and the select inputs are register bits.

The buffer holds one entry, which is enough. Reads on a bank come only from
descriptors, so two reads on one bank are at least two cycles apart. A write
is pushed only in a cycle with a read on its bank. The next cycle has no read,
and it has no new write, because writes of one row are also two cycles apart.
The entry is therefore written in that cycle and the buffer is empty again. A
``cfg`` read never delays a write. An assertion in ``hfc_sketch_bank`` fails
when a write would be pushed into a full buffer. The bank model passed with a
buffer of one entry in a run outside ``make model`` (see Protocol models).

Forwarding
----------

A descriptor at S4 in cycle t read its bank at the end of cycle t-2, when no
write could use that bank. The buffer is empty at t, because it holds an entry
only in the cycle after a read on its bank, and no read falls in t-1. No write
leaves S5 in cycle t either. The one write that the read can have missed is
therefore the one retired in cycle t-1, which each bank keeps in its retired
register for a cycle.

The S4 stage takes the retired word when the retired register is valid, its
address and bank equal the descriptor's registered index and its epoch equals
the descriptor's registered epoch. In a reversible-sketch row the bank is the
epoch, so the bank and the address are compared. Otherwise the word read from
the bank is taken when its valid bit was set, and zero when it was clear. The
forwarded word is a whole word, so two buckets that share a reversible-sketch
word see each other's counts.

Valid maps
----------

Every bank has 256 valid bits in flip-flops, one per word, cleared by reset.
A bit is set at the end of the cycle in which its word is written, under the
epoch rule above, and the clear wins over a set in the same cycle. Reversible
buckets i and i + 1 for even i share word i / 2 and its valid bit, with bucket
i in bits 31:0.

Promotion
---------

S5 compares every pair of count-min rows. The row whose new byte count is
smallest, the lower row on a tie, gives ``min_bytes`` and f4, and the packet
minimum is found the same way. The descriptor is a candidate when every row's
byte count is at or above ``THRESHOLD``, which equals ``min_bytes`` at or above
it. The gap of each row is computed beside the compares and then selected. An
old word reads as zero exactly when its packet count is zero, because a written
word counts at least one packet.

S6 looks the key up in the repeat filter. A candidate that hits is suppressed.
A candidate that misses is sent when the FIFO holds fewer than four records,
and its key then replaces the oldest filter entry. Otherwise it is dropped.

The link holds up to five records, one in the output register and four in the
FIFO. A record goes straight into the output register when the FIFO is empty
and the output register is empty or being taken. Room is judged from the
FIFO count at the start of the cycle, so a candidate that meets a full FIFO is
dropped even when ``promo_ready`` frees a place in the same cycle.

``promo_ready`` is the one functional input that is not registered first. It
drives the load enable of the output register and the FIFO pointers through
three gates, because a registered ready would let the top take the same record
twice.

Configuration port
------------------

The request fields are registered at the edge. A write loads its register in
the next cycle and is answered from the answer register one cycle later.

A read of a register, seed or unmapped word passes two register stages before
the answer register. The first stage holds one word beside each seed row (32
bits for a count-min row and 26 for a reversible-sketch row), into which only
the seed word that matches the full address is ORed, and a one-hot select of
the six registers. The second stage ORs the row words and the selected
register into the read word. The first cycle thus gathers the seeds of one
row at each register and the second only a few words. When all 936 x
``CM_ROWS`` + 468 seed bits were selected in one cycle from the address
register, the routed slice missed setup by 54.9 ps on that path (run
slice-r9).

A frozen-bucket read is issued to the bank at the lowest priority and its
word is registered beside the bank, masked by its valid bit. The bank is
chosen in every cycle as the bank of the other epoch, so a read that waits
across a switch reads the newly frozen bank, which is busy for at most two
cycles after the switch. The ``CM_SEED`` words of rows at or above
``CM_ROWS`` read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Access
     - ``cfg_ack`` at the pins, cycles after ``cfg_req``
   * - write to any word
     - 3
   * - read of a register, seed or unmapped word
     - 4
   * - frozen bucket, no switch in the last six cycles
     - 5
   * - frozen bucket, at most
     - 7

Clock gating
------------

Every gate is an ``hfc_clock_gate`` whose enable is ORed with the inverted
edge-registered reset and whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
   * - each key copy, the S0 fields with the last copy
     - ``desc_valid`` at the pin
   * - descriptor fields of S1 to S5
     - valid bit of the stage before
   * - read word, updated word of each row
     - valid bit of S2, S3
   * - buffer entry, retired register of each bank
     - their load conditions
   * - valid map of each bank, eight groups of 32 bits
     - a write into the group, or the clear
   * - each 32-bit seed word, ``THRESHOLD``, each status counter
     - its write or count event
   * - ``cfg`` request fields, answer register, frozen-bucket word
     - ``cfg_req`` at the pin, an answer, a bucket fetch
   * - seed row words and register select, read word
     - a read other than a bucket read, in its first and second stage
   * - features of S5, each filter entry, each FIFO entry, output register
     - their load conditions

Reset
-----

``rst_n`` passes one register at the edge (``reset_n``) before it reaches the
slice, because it feeds every clock-gate enable, and a gate samples its enable
about a clock-tree branch earlier than the registers behind it. The slice
needs ``rst_n`` low for two cycles, so that its outputs are known when
``rst_n`` rises. Every control register has a
synchronous reset, and every gated group is clocked during reset, so one edge
of ``reset_n`` clears the valid maps, pipeline valid bits, buffers, filter,
FIFO, counters and ``cfg`` state and loads ``THRESHOLD`` and the seeds with
their reset values. Descriptors, switch pulses and ``cfg`` requests are
ignored while ``reset_n`` is low, which ends one cycle after ``rst_n`` rises,
and every port accepts a transfer from then on. The bank contents are kept and read as empty.

Scan
----

``scan_out`` is tied low and ``scan_in`` is unread until the chains are
stitched after placement. ``scan_en`` reaches every gate's test enable
unregistered. ``timestamp[31:16]`` is unused, because only the low 16 bits of
the arrival time are kept.

Size
----

The figures below come from Yosys 0.69 (``chformal -remove``,
``synth -flatten``, ``dfflibmap`` and ``abc -D 840``) against the ASAP7 RVT SS
libraries, without scan insertion, buffering or hold repair, of the RTL with
the two-stage seed read-back. They are estimates.

.. list-table::
   :header-rows: 1

   * - ``CM_ROWS``
     - Flip-flops
     - Clock gates
     - 256x64 banks
     - Cells, macros included
     - Cell area, um2
   * - 2
     - 9,700
     - 213
     - 8
     - 32,189
     - 5,448
   * - 3
     - 11,768
     - 272
     - 10
     - 40,835
     - 6,765
   * - 4
     - 13,836
     - 331
     - 12
     - 49,278
     - 8,080

The design is built at ``CM_ROWS`` = 3. At ``CM_ROWS`` = 2 the flip-flops are
the seeds (2,340), valid maps (2,048), bank buffers and retired registers
(1,176), promotion FIFO and output register (888 after merging the key bits
that the features repeat), repeat filter (843), key copies and descriptor
pipeline (about 1,180), the seed rows' read words (116) and the row, ``cfg``
and counter registers.
