Design review
=============

The design review of the plan worked concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
finding below comes with its failing case, and the plan was fixed before
design work began. Findings R14 to R16 come from a second review of the plan
after the first fixes, and R17 to R21 from the review of the timing round of
RTL changes after the first full build (slice seed read-back stage, table
decision to the skid buffers a cycle later, set-state lookup in two stages,
registered tree compare and APB read decode, gate enables from registers).
Findings with a D number come from the review of the change to three
count-min rows (release 2.0). No target was relaxed by any fix.

The last column names the testbench run (``+test=NAME``), protocol model or
flow run that covers each case, and says what has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Key K arrives every two cycles with its count C above ``THRESHOLD``.
       D1 reads C, the epoch switch clears the valid map, and D2 of the same
       key reads zero but takes D1's C + len1 by forwarding. It writes
       C + len1 + len2 and sets the valid bit, so the new epoch starts at C.
       K is already above the threshold and is never promoted again. A
       buffered old-epoch write that drains after the clear does the same.
     - high
     - A descriptor takes its epoch at S0, and every in-flight and buffered
       write carries it. Forwarding and the setting of a valid bit need a
       matching epoch. A reversible-sketch write goes to the bank of its own
       epoch, and an old-epoch count-min write sets no valid bit.
     - ``+test=epoch`` sweeps the switch one cycle at a time through same-key
       streams at 2- and 3-cycle spacing on all ports, and checks the
       records, the new epoch's bytes and one promotion an epoch. The bank
       model (Protocol models) checks counts across a switch. Both pass.
   * - R2
     - Two rows of 512 buckets give 18 index bits, so about 2^86 keys share
       any pair of heavy buckets. Word-by-word inversion cannot return one
       key, and the fixed memories cannot hold keys.
     - high
     - Software tests candidate keys (the table's keys, readable over APB,
       and keys it already knows) against the heavy buckets of both rows, as
       the specification states under Key recovery.
     - ``+test=readout`` reads the frozen bank of slice 0, and the reference
       model recovers the three planted keys from it and reports the misses.
       It passes.
   * - R3
     - After ``rst_n`` the reversible-sketch banks and the table's valid bits
       keep their power-up contents. From the all-ones start of a gate-level
       simulation every way reads valid, and the first read-out holds
       0xFFFFFFFF plus the bytes.
     - high
     - Valid maps in flip-flops, cleared by reset, for every sketch bank
       (1,024 bits a slice besides the 1,536 count-min bits), and valid and
       pending bits in flip-flops for the table's 1,024 entries. Clearing
       the new active bank's map at the switch replaces a sweep.
     - ``+test=epoch``, ``+test=readout`` and ``+test=reset_core`` check
       results from the first epoch and after a core reset, and pass. Gate
       simulation from random and all-ones starts has not been run yet.
   * - R4
     - With ``rec_ready`` low the scoring queue stops. K0 misses into full
       set s and is queued as way w. K1 to K4 miss into s, and the
       round-robin victim returns to w, so K4 overwrites K0's entry. K0 is
       never scored and K4 is scored twice, and an eviction during scoring
       writes K0's class into K4's entry.
     - high
     - A pending bit for every entry. Victims skip pending ways, and a hit on
       a pending entry is counted and dropped. The scoring queue carries the
       features. The class write-back is a read-modify-write through the
       lookup pipeline under the same-set interlock. A lookup into a fully
       pending set is retried (R15).
     - ``+test=set_conflict`` sends five keys of one set with ``rec_ready``
       held low and expects one record with its own class for each. The table
       model (Protocol models) checks that no pending entry is evicted. Both
       pass.
   * - R5
     - Two interleaved flows read every node memory in every cycle. An APB
       node write either waits with ``apb_pready`` low for as long as scoring
       runs, or takes a slot so that a traversal reads a wrong node. A
       pending write that outlives a ``presetn`` pulse later completes the
       next access with stale data.
     - high
     - A forest hold bit. Node accesses are allowed only while it is set and
       end with ``apb_pslverr`` otherwise. Every core-side access has a
       stated maximum time, and the minimum ``presetn`` length covers it and
       both synchronizers.
     - ``+test=tree_rewrite`` rewrites every tree under hold during a backlog
       and checks the records against the old trees before the release and
       the new ones after. ``+test=reset_min`` asserts ``presetn`` in each
       cycle of a slice access and reads in the first cycle after the
       release. Both pass.
   * - R6
     - Promotion FIFO pointers gated by push and pop, or a threshold register
       gated by its write strobe, get no clock edge while reset is held,
       because the enable and ``scan_en`` are 0. They stay unknown,
       ``promo_valid`` is unknown at the pin, and in silicon a garbage
       promotion can be scored and exported.
     - high
     - Every clock-gate enable is ORed with its domain's synchronized reset,
       and the minimum reset length counts that stage.
     - ``scripts/four_state.sh`` runs the RTL in Icarus from all X with the
       minimum resets and checks every control output of the top and the
       slices for 200 cycles. It passes on the RTL, and it was seen to fail
       on a copy whose promotion valid lost its reset. The same bench on the
       placed netlists of both levels (``make four-state-netlist-slice`` and
       ``four-state-netlist-top``, doc/netlist_simulation.rst) passed, and
       the slice bench failed as it should with no clock edge in reset. The
       slice's reset now passes an edge register before the gate enables
       (runs/slice_cts.rst), which the RTL check passed again.
   * - R7
     - A 256x64 macro is 16.72 x 42 um with all its pins on one vertical M4
       edge. Three pairs across the first 117 um outline left 5.6 um
       channels, so five pairs needed three 42 um tiers (126 um) and left
       1 um of the 127 um height for the hash band. The first cell area of
       4,000 um2 was also low, because about 7,600 scan flip-flops alone take
       2,780 um2.
     - high
     - 10 um update channels with pairs abutted back to back (a 130.3 um far
       tier), two tiers, taps placed by the project's script in short rows,
       and the outline derived from the cell area. The slice is 132.192 x
       137.088 um and the die 386.5 x 318.9 um (Specification, Floorplan).
       The flip-flop inventory in the specification raises the cell area to
       about 5,700 um2, which fills that outline.
     - Run slice-p6 (runs/slice_cm2_place.rst) placed the slice in 132.192 x
       137.088 um at 55.1% with ``check_placement`` clean, the floorplan
       check passed and the early sign-off run gave SIGNOFF PARTIAL.
   * - R8
     - Macros alone give 160 mW, so the die runs near 2 W/mm2 and each VDD
       bump feeds about 5,000 um2. With one source point a bump, the drop
       from the bumps exceeds the first top share of 2.0%.
     - high
     - A dense M8 and M9 mesh over the whole die, several source points over
       each bump's pad on several straps of its own rail, and a split of
       0.25% for the slice and 2.15% for the top at peak power
       (Specification, Power grid and IR drop).
     - The floorplan drop analysis at 1.25 times power with the bump map
       (runs/top_floorplan_ir.rst) gives 1.57% on VDD and 1.34% on VSS at
       commit 925512f, against the top's 2.6875% share. These are estimates,
       with no workload activity. On the routed slice, with the workload's
       activity, sign-off read 0.408% on VDD and 0.838% on VSS at peak power
       against the slice's 0.25%, and the project's analysis 0.735% and 1.229%
       at 1.25 times (run slice-r8, runs/slice_route.rst). In the
       clean-checkout run slice-r9 these were 0.595% and 0.891% at peak and
       0.856% and 1.256% at 1.25 times. The slice share is not met. On the
       routed top (run top-r6) the project's analysis gives 1.278% on VDD and
       1.397% on VSS at 1.25 times, within the top's share, and sign-off's
       drop check passes.
   * - R9
     - SDFHx1 clock to QN at SS is 97 to 125 ps and setup 20 to 45 ps, so
       720 ps of logic left 95 ps for them and skew after the uncertainty,
       against up to 170 ps that the flip-flop alone needs. The input
       budgets also left out setup and the derate.
     - medium
     - About 610 ps register to register, S4 designed to 600 ps, about
       390 ps for the descriptor input and 350 ps for the timestamp
       (Specification, Timing budgets).
     - Placed timing at SS with derates and uncertainty: slice run slice-p6
       at -2.9 ps and top run top-place-b at -15.8 ps (runs/), within the 42
       ps allowed at placement. The routed slice misses by 54.9 ps on 71
       endpoints of the seed read-back (run slice-r9; 33.2 ps in slice-r8).
       The routed top misses by 176.9 ps on 4,417 endpoints (run top-r6;
       227.7 ps in top-r5), led by the skid buffers' spare-entry clock-gate
       enables, with no repair after its tree. The ECO round's repair on
       top-r5 reached -127.2 ps and stopped at the table state's gate
       enables, which now open straight from registers (commit cde281d, not
       yet routed).
       Figures to and from the SRAMs are estimates.
   * - R10
     - SRAM hold is 55 ps at every corner with the derate, and a scan
       flip-flop at FF gives 35 to 48 ps, so each of the 740 SRAM inputs of a
       slice and 1,400 of the top needs one to five hold buffers. Neither the
       cell budget nor the timing budget held them.
     - medium
     - Hold buffers are counted in the cell budget. The SRAM clock pins are
       moved onto the register tree after the tree is built. The S4 word is
       written from its own register in S5, and ``CM_ROWS`` is set on the
       projected placed count.
     - Hold work at FF with ideal clocks was counted at placement
       (runs/slice_placement.rst, runs/top_place.rst). After the tree each
       SRAM clock pin is driven by a buffer of its own, fed 55 ps ahead of the
       SRAM's drivers. With the chains ordered by clock net, run slice-c8
       closed hold at +10.0 ps with 2,225 buffers and global route added 206.
       The routed slice misses hold by 0.6 ps at one endpoint at FF (run
       slice-r9). Flat timing of the routed netlists (runs top-r6 and
       slice-r9) fails hold by 69.9 ps at SS and 46.9 ps at FF in ``func``,
       in the top; sign-off reads -27.5 ps at FF at the skid buffers'
       entries from the slices' promotion data.
   * - R11
     - The synchronizer released the top before the slices, so a descriptor
       taken on ``desc0`` in the first cycle reached slice 0's S0 while it
       was still in reset and was lost, while the slices fed through one more
       register counted theirs.
     - low
     - The top's descriptor input registers are released with the slices.
     - ``+test=reset_core`` sends a descriptor on all four ports at each edge
       after the release, checks that the first taken is counted on every
       port, and passes.
   * - R12
     - A scan flip-flop that registers ``scan_en`` drives its own scan enable
       and follows the shift data one cycle into shift.
     - low
     - ``scan_en`` is buffered to the scan enables and clock-gate test
       enables and never registered.
     - The scan shift simulation (``make scan-shift-slice``,
       ``scan-shift-top``) on the placed netlists passed every chain in
       Verilator (8 slice chains of 1,196 and 1,197 flops, 40 top chains
       with the slices in place). The netlist trace found that every
       ``scan_out`` kept the tie cell that drove it before stitching, a
       second driver that Icarus showed as unknown samples. The stitch
       script now removes those cells. ``scan_en`` is never registered.
   * - R13
     - Counted from the top's pins, the east slices reached the promotion
       port in exactly ten cycles, with no margin.
     - low
     - The promotion FIFO is bypassed when empty, which gives eight cycles
       for slices 0 and 2 and nine for slices 1 and 3.
     - ``+test=latency`` sends lone promotions in both cycle parities and
       checks the record latency stated in the Top micro-architecture
       chapter. It passes. The slice's share of the latency is not visible at
       the top's pins.
   * - R14
     - Under a threshold-crossing rule (previous minimum below
       ``THRESHOLD``, new minimum at or above it), heavy flow K shares its
       words in every count-min row with flow J. J's descriptor lifts the
       shared words over the threshold, so J crosses and is promoted. K's
       next descriptor finds its previous minimum already above the
       threshold, and K is never promoted in that epoch.
     - high
     - Every descriptor whose new minimum is at or above ``THRESHOLD`` is a
       candidate. Repeats are suppressed by full key in an eight-entry repeat
       filter a slice, emptied at each epoch switch, and a candidate dropped
       on a full FIFO stays out of the filter. The table scores a flow at
       most once an epoch and counts later hits in ``REPEAT_DROPS``.
     - ``+test=bank`` sends two keys that share every count-min word, and
       ``+test=latency`` lets flow G lift flow F's words in every row but the
       last to 2,800 bytes under a threshold of 3,000 and expects F to be
       promoted exactly once and G never. Both pass.
   * - R15
     - All four ways of set s are pending. A lookup of a fifth key of s waits
       in the lookup pipeline and holds s under the same-set interlock. The
       forest finishes one of the four flows, but its class write-back must
       enter the lookup pipeline for s and waits behind the lookup, so
       nothing frees the set and the table stops. A lookup waiting on a full
       scoring queue blocks the write-backs in the same way.
     - high
     - A lookup that cannot finish leaves the lookup pipeline, releases its
       set and is retried later from its skid buffer. Class write-backs have
       priority over new lookups at the pipeline entry.
     - ``+test=set_conflict`` fills a set with four pending flows, holds
       ``rec_ready`` low, offers a fifth key and a repeat from another link,
       and expects every record. The table model shows that removing the
       retry rule deadlocks. Both pass. The write-back priority is no longer
       model-checked (R21).
   * - R16
     - An epoch switch that clears the count-min valid maps at once catches
       old-epoch descriptors in S0 and S1 before their reads. They read zero,
       so their estimates restart from their own length, and a heavy flow
       whose last old-epoch descriptors fall there is not promoted and
       carries wrong features.
     - high
     - The switch travels down the pipeline with the descriptors. The valid
       map clear, and the epoch against which valid bits are set, take effect
       when the switch reaches S2, and the new active reversible-sketch
       bank's map is cleared then.
     - ``+test=epoch`` sweeps the switch through every cycle offset around
       same-key descriptors near the threshold. The bank model checks that
       the clear at S2 keeps old-epoch counts exact. Both pass.
   * - R17
     - In the routed top of run top-r6, the table's stage-E outcome
       (``decide_hit``) also reaches the set-state registers' data inputs
       (``scored`` -163.9 ps on 800 endpoints, ``pending`` -159.9 ps,
       ``valid`` -134.9 ps, ``victim`` -115.0 ps), and the skid count reaches
       ``hash_key`` (-151.0 ps). The round removes only the gate-enable paths
       from that outcome, so these remain.
     - timing
     - No RTL change. The paths lost most of their margin on the uncommon part
       of a clock tree 730 ps deep. The top's tree is now built from the
       floorplan, and at the tree of run top-r7 the worst setup slack of the
       whole top is -13.3 ps on one endpoint (a descriptor port's gate enable).
     - SS func sign-off of the next routed top, grouped by start and end
       register. Not yet run: top-r7 has reached only the tree and global
       route.
   * - R18
     - A slice register or seed read from APB is taken in c0, decoded in c1,
       sent in c2, and the slice answers in its fourth cycle, so the
       acknowledge is registered at the end of c6: 7 core cycles and, by the
       chapter's own formula, 6 ``pclk`` cycles, where the top chapter gave 6
       and 5.
     - documentation
     - The table of APB access times splits slice writes (6 and 5) from slice
       reads (7 and 6). The interface's bound of 19 core and 7 ``pclk``
       cycles holds.
     - The bench's APB accesses stay within 5 ``pclk`` cycles in every run; a
       core-side count for each target has not been written.
   * - R19
     - The top chapter gave the slices' first functional edge after reset as
       e0 + 3, the interface e0 + 4. The slice registers ``rst_n`` once more,
       so e0 + 4 is right. The specification and the top chapter also gave
       different accounts of the minimum ``rst_n`` length (40 cycles with a
       margin of 8, against 42 with a margin of 6).
     - documentation
     - Both chapters now give e0 + 4 and the hold-off account (42 cycles
       needed, 48 specified).
     - ``+test=reset_min`` and ``+test=reset_core`` pass. A sweep of the
       48-cycle reset over 40 start offsets during a slice read was run once
       outside the bench, with no error; it is not part of the bench.
   * - R20
     - The coverage chapter named source lines that moved with the round
       (``hfc_table.v`` 352 and 436, ``hfc_slice_config.v`` 164).
     - documentation
     - Lines updated (349, 443 and 211).
     - Read against the source at the commit of the fix.
   * - R21
     - The write-back priority of the table's lookup pipeline is no longer
       model-checked: with two links, the model without it passes (1,241,514
       states), because a retried or cancelled lookup always leaves a free
       arbitration cycle. Four links can take every cycle, and a model of
       three or four links does not finish in five minutes.
     - medium
     - None in the RTL, which keeps the priority. The table model's
       description says what it leaves out.
     - ``+test=set_conflict`` fills a set and holds the scoring queue with
       traffic from several links, and passes. A deadlock without the
       priority has not been shown or excluded for four links.
   * - R22
     - The reset copies of each unit (commit 62885d3) move the top's core one
       cycle later into and out of reset. A review of every transfer around
       reset entry and release found no fault. It found that ``rec_valid``
       now falls at the fourth edge after the pin, which the interface did not
       give, that the bench checks ``rec_valid`` low from exactly that edge
       with no slack, that the hold-off account keeps 42 cycles where 41
       would do, and that a tree-node write can still reach its SRAM in the
       cycle between the synchronized reset and the control's copy while the
       APB access ends with ``apb_pslverr``, as it could one cycle earlier
       before the change.
     - low
     - The interface gives the ``rec_valid`` entry delay. The accounts say
       41 cycles would do. The tree-node write in a refused access is not
       changed and is listed here.
     - ``+test=reset_core``, ``+test=reset_min`` and the rest of the bench
       pass (16 of 16), with coverage, mutants and the four-state check. An
       Icarus run of the whole top confirmed the release edges e0 + 1 to
       e0 + 4. The bench's ``rec_valid`` check has no slack left.
   * - D1
     - A three-row slice of about 151.6 x 145.2 um beside the 64.5 um spine
       leaves a 122.5 um middle column at 1.2:1, and the two cross in
       7,906 um2, 14% below the 9,160 um2 of the two-row release, in which the
       table's set state already reached 50 um into the west spine. At
       4,749 um2 (run top-place-c) it spread along the spine and missed by
       262.9 ps.
     - high
     - ``flow/hfc_top/outline.tcl`` grows the spine by whole strap pitches
       until spine and middle column cross in at least 64.512 x 141.984 um,
       with the column at least 115 um and the die near 1.2:1. With the
       151.200 x 145.152 um slice this gives a 72.576 um spine, a 131.040 um
       column (9,510 um2) and a die of 437.778 x 367.200 um. The floorplan
       check holds the rule on the placed top.
     - Run top-place-h (runs/top_cm3_place.rst) met setup at placement
       (+2.7 ps), but 1,680 of the 4,064 set-state registers lay in the west
       spine, up to 63.1 um beyond the crossing, pushed out by density and
       routability inflation rather than pulled by any net. The top's hook
       before global placement (``flow/hfc_top/pre_gp.tcl``) now fences the
       state into the crossing east of the table channel. In run top-place-k
       (runs/top_cm3_state.rst) every set-state register lies inside the
       crossing, and the floorplan check holds it. Setup at placement is
       -1.7 ps at SS, on the state's own inputs. The two-row top has not been
       placed with the fence, and no clock tree or route has been built on
       it.
   * - D2
     - The two-row release builds in about 4 h 44 min and a three-row build
       is estimated at about 5 h 28 min, so both in sequence need more than
       a session, and side by side the top's detailed route (about 30 GB)
       and the larger slice's (about 23 GB) exceed the machine's memory.
     - high
     - One design: the head becomes the three-row design, releases 1.1 and
       1.2 stay buildable from their tags (``v1.1``, ``v1.2``), and release
       1.2 is built and tagged before the first three-row commit.
     - Release 1.2's clean build (commit 6970db6, runs slice-r17 and top-r14,
       runs/build_6970db6.rst) gave SIGNOFF PASS in its release runs before
       the three-row commits joined the head. Release 2.0's first clean
       build, of commit f265b0e, was started at the beginning of a session
       (runs slice-r18 and top-r15, runs/build_f265b0e.rst): the slice's
       detailed route took 2 h 02 min and the top's 1 h 18 min at 35.0 GB,
       and the slice's sign-off run beside the top's detailed route had to be
       stopped for memory and run again after it. ``make signoff`` ended
       after 5 h 18 min with exit status 2, because the top's routed slew
       step failed its final stage, so neither level has a three-row
       sign-off and the build's full time is not measured; the record gives
       each stage's time and what had not run. The build of commit e3992fb
       (runs slice-r20 and top-r17, runs/build_e3992fb.rst) ran the slice's
       detailed route in 4 h 21 min on 6 threads beside the top's flow, and
       the top's in 1 h 29 min on 12 threads at 36.8 GB, restarted from its
       saved global route after a session ended during its first start; both
       levels' sign-off runs then completed, neither with SIGNOFF PASS, so a
       three-row build's full time in one run is still not measured.
   * - D3
     - The testbench held its own ``CM_ROWS`` = 2, and the reference model and
       the generated cases were made at two rows. With the RTL at three rows
       the reset read of slice 2's word 0x180 expects 0 and gets seed k = 18,
       every check of a written row-2 seed fails, and the model's two-row
       minimum promotes flows that the three-row minimum does not.
     - high
     - ``rtl/slice/hfc_cm_rows.vh`` holds the row count, and the RTL default,
       both testbenches and the reference model read it. No testbench
       overrides the parameter, so they agree by construction. The cases are
       generated again at three rows and carry the row count, the top
       testbench fails a run whose cases give another count, and
       ``make cases-check`` (in ``make ci``) fails when a committed case
       differs from its generator's output. The testbenches' shared-word
       keys, lifted-word flow, reset checks and seed checks take every row.
     - The top testbench's twelve runs and the slice testbench pass at three
       rows, with coverage and the mutant check on both levels (runs top-f2
       and slice-f1, runs/rows3_function.rst). With cases generated at two
       rows the workload run fails on the row word and on 33 missing records,
       and ``make cases-check`` fails with the header set to 2. CI at three
       rows has not been run.
   * - D4
     - The top's scripts find the slice by the exact name ``hfc_slice``. A
       slice built under another name stops the floorplan at "expected four
       hfc_slice instances", leaves the slice grid without vias from the
       slices' M6 pins to M7, and gives the drop script no power for it.
     - high
     - The design keeps the one name. The outline script takes the one block
       macro of the slice abstract, and the floorplan, grid, channel and
       drop scripts and the floorplan check take the one block macro with a
       ``promo_valid`` pin (``flow/hfc_top/slice_master.tcl``). The clock
       tree, routing, ECO, flat timing and routed drop scripts still name
       ``hfc_slice``.
     - The top floorplan and placement of runs top-fp-ir-d and top-place-h
       pass the floorplan check and ``signoff run --early``. Trial
       top-fp-renamed built the top's floorplan with the slice named
       ``hfc_slice_r3`` in its abstract, its models and the top's netlist:
       the slices sat as in top-fp-ir-d, the grid had the same vias on every
       layer (9,300 between M6 and M7) and the channel check passed. With
       two slice abstracts read the query stops. A top with a renamed slice
       has not been placed or signed off.
   * - D5
     - The slice's size limit of 52,000 cells admits 78,000 after synthesis,
       and the three-row slice synthesizes at 47,685 (commit a181e8f). The
       die-area goals hold the two-row outlines (18,122 um2 for the slice and
       140,949 um2 for the top), so they fail on the three-row layout.
     - medium
     - The size limits stay at twice the estimate, the rule for every size
       ceiling here, because synthesis settings alone move the count by
       half. The two-row die-area goals are listed in ``signoff/pending``
       with the new outline until the first full pass sets it, and the lock
       then takes the three-row outlines as its goals.
     - ``signoff/pending`` lists both two-row die-area goals with the
       three-row outlines, and the first full pass (runs slice-r18 and
       top-r15, runs/build_f265b0e.rst) ran ``signoff run`` on both levels
       against the lock's two-row goals. The lock does not yet hold the
       three-row outlines.
   * - D6
     - In a 151.6 um slice three count-min pairs at 10 um channels leave
       about 10 um at each side of the tier and none between pairs. One
       row's valid map and pipeline (about 970 flip-flops, 350 um2) exceed
       its channel's 330 um2.
     - low
     - The near tier takes the core width less a halo at each side and
       gives its spare width to the channels (15.930 um, about 578 um2 of
       rows beside the banks). The reversible-sketch pairs take the same
       channel over the outer count-min pairs, so the middle channel opens
       into the band between them.
     - Run slice-p10 (runs/slice_cm3_place.rst): each count-min row keeps
       97% or more of its 1,018 registers in its channel or in the pin band
       below its own pair, the middle row 36.8% and 60.0%. The density map
       shows the channels at 40 to 60%. The worst path, -2.4 ps at SS, is the
       third row's forwarding compare inside its update loop, within the
       42 ps allowed before routing.
   * - D7
     - The minimum compares every pair of rows in parallel, so a third row
       adds no level of logic, but the outer rows' update registers lie
       about 87 um apart against 43 um with two rows.
     - low
     - None needed at placement. The wire is timed, and the RTL would
       register nearer the promotion logic if it missed.
     - Run slice-p10: the outer rows' ``word_s4`` registers lie 93.5 um
       apart, and the worst path into the minimum's S5 registers has
       +33.7 ps from row 0, +92.9 ps from row 1 and +61.1 ps from row 2 at
       SS. On the routed slice of run slice-r18, with its extraction and
       final constraints at SS (``scripts/review_paths.tcl``), the minimum's
       worst path has +10.8 ps from row 0, +37.9 ps from row 1 and +74.7 ps
       from row 2, and setup of the whole slice has no violation in the
       flow's figures; the rows' update loops have +35.7, +28.5 and
       +20.3 ps.
