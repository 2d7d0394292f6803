Closure: misses and the attempts on them
========================================

Each class that sign-off failed at the release build (runs slice-r12 and
top-r9, commit 31ed800) is listed with its figure there, its cause as the
reports show it, and the attempts made on it, each with its run and record.
The build of commit 986e7a0 (runs slice-r13 and top-r10,
runs/build_986e7a0.rst) carried the threshold-voltage ECO, and its misses
are smaller and partly new: slice setup -4.3 ps on 2 endpoints; top setup
-1.9 ps on an input path, top hold -7.4 ps on a scan input path and top data
slew 345.9 ps on one pin. The build of commit bf16872 (runs slice-r14 and
top-r11, runs/build_bf16872.rst) signs off the slice; the top's setup is
closed there, and its hold and data slew misses stand on the same route. The
build of commit 39463ce (runs slice-r15 and top-r12, runs/build_39463ce.rst),
made on a copy of that build's results, signs off both levels, and the
project's own checks pass, flat timing included; ``signoff/pending`` is
empty. That build kept the stages whose inputs had not changed, so it is not
the clean build from an empty ``build/`` that a release needs.

hfc_slice
---------

All three classes below are closed in the build of commit bf16872 (run
slice-r14, SIGNOFF PASS): setup +2.3 ps, hold +4.0 ps and port skew 28.8 ps
at sign-off, by the ECO's port skew and clock-side setup steps on the routed
database (runs/vt_eco.rst).

Setup at SS, ``func``
~~~~~~~~~~~~~~~~~~~~~

Best: -16.0 ps on 14 of 20,197 endpoints (slice-r12). The worst path runs
from ``u_config.address[7]`` into the enable of a seed word's clock gate,
whose clock pin the tree reaches 160 ps before the launching register's (a
gate with its own short tree, driven from a leaf of the register tree). The
next are the key hash into ``cm[1].u_row.read_request_s1`` (-15.5 ps) and a
count-min bank's ``buffer_valid`` (-11.9 ps). All met at global route
(+0.1 ps after its repair) and lose 10 to 16 ps to the routed extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run, record
     - Outcome
   * - The seed read-back takes one more register stage (commit ba45f2e)
     - slice-r10, runs/slice_route.rst
     - the seed path (-54.9 ps at slice-r9) closed; the reversible-sketch row
       became the worst, -29.1 ps
   * - Far registers regrouped under leaf buffers of their own and outlying
       leaves fed from other tree nets (``flow/hfc_slice/clock_finish.tcl``,
       commit 2da5863)
     - slice-t13, slice-r11, runs/slice_clock_skew.rst
     - -74.8 to -2.9 ps after the tree; -16.3 ps routed (slice-r11)
   * - ECO round on the routed database: repair on the extracted parasitics,
       then detailed routing of the changed nets
     - slice-e1 to slice-e4, runs/slice_route.rst
     - repair reached +0.7 ps on slice-r9's extraction (slice-e4); no ECO
       detailed route completed (stopped after 72 min with 1,517
       violations in its second iteration)
   * - Tree trials: ICGx4 gates with a BUFx16f tree; 20 um sink clusters
     - slice-t11, slice-t12
     - the row path 51 ps worse before repair; no change; both stopped
   * - Threshold-voltage ECO after the final report: data cells on short
       paths one flavour faster, no wire moved (``flow/scripts/eco_vt.tcl``,
       commit baa31e4), with the SRAM clock pins' setup uncertainty restored
     - slice-e5, runs/vt_eco.rst
     - on slice-r12's database 17 swaps; sign-off setup +2.4 ps (was
       -16.0 ps); without the restored uncertainty sign-off read -11.9 ps into
       SRAM write data, which the flow had timed without uncertainty

Hold at FF
~~~~~~~~~~

Best: -0.4 ps on 1 endpoint (slice-r12), a shift path into
``rs[0].u_row.bank[0].u_bank.buffer_address[4]/SI``, repaired to the 10 ps
margin at global route and 10.4 ps worse routed. The SRAM write-data inputs
that missed by 2.4 ps at slice-r11 pass with 15 ps more margin on the SRAM
inputs alone (commit 31ed800); a 20 ps margin on every path (commit 7cff6d2)
was replaced before any build.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run, record
     - Outcome
   * - 15 ps more hold margin on the SRAM inputs by an uncertainty on their
       clock pins (commit 31ed800)
     - slice-r12, runs/release_1_0.rst
     - the SRAM inputs pass; one shift path -0.4 ps
   * - Threshold-voltage ECO: cells on the hold path one flavour slower where
       their setup allows (``flow/scripts/eco_vt.tcl``)
     - slice-e5, runs/vt_eco.rst
     - 2 swaps; sign-off hold +2.2 ps at FF on slice-r12's database

Port skew at SS
~~~~~~~~~~~~~~~

Best: 42.4 ps on 15 registers (slice-r8); now 44.7 ps on 36 of 722 port
registers (slice-r12) against 42 ps, TT and FF passing. The pin-edge key
registers come early at SS: ``key_register[0].key[73]`` at 294.8 ps against
a mean of 339.4 ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run, record
     - Outcome
   * - Leaf regrouping (as above)
     - slice-r11, runs/slice_clock_skew.rst
     - 53.0 ps on 104 registers, against 43.2 ps on 19 at slice-r10: the
       regrouping moved the registers' mean and left the key registers early

A second attempt, after the release, puts a delay buffer ahead of each clock
gate or leaf that clocks early port registers alone
(``SLICE_PORT_SKEW_BALANCE``, off by default in
``flow/hfc_slice/clock_finish.tcl``), and takes it out again where it would
push the unit's latest register more than 21 ps past the mean or leave a
path launched from it short of setup. It was run through the tree stage
only, from the release build's placement, and measured with
``scripts/port_skew.tcl``, which gives sign-off's figures on the routed
slice-r12 (44.7, 34.2 and 31.0 ps):

.. list-table:: Port skew after the tree, placement estimates
   :header-rows: 1

   * - Run
     - SS, TT, FF
     - Setup after the tree's repair
     - Hold buffers
   * - step off (the release's tree)
     - 41.2, 29.9, 23.4 ps
     - -23.0 ps
     - 3,317
   * - step on, without the setup test (``key_register[0]`` and the
       ``u_config`` request gate delayed)
     - 23.1, 16.8, 13.9 ps
     - -23.0 ps; -83.6 ps at an unrepaired global route against -72.7 ps,
       from the ``u_config.address`` paths
     - 3,527
   * - step on, with the setup test (``key_register[0]`` alone)
     - not measured
     - -23.0 ps
     - 3,356

The late side (``key_register[1]`` and the ``u_config`` answer registers,
about 33 ps late routed) is untouched by the step. The guarded step was
routed in the build of commit 986e7a0 (below).

A third attempt works on the routed database: the ECO's port skew step
(``flow/scripts/eco_port_skew.tcl``) makes the clock cells of early port
registers one flavour slower and those of late ones faster, which moves no
wire. On slice-r12's database (run slice-e6, runs/vt_eco.rst) it made the
gate tree of ``key_register[0]`` R instead of L and one leaf of
``key_register[1]`` SL, and sign-off read port skew 31.2 ps at SS, with
setup and hold passing after the data swaps. It entered the flow in commit
1853fb3, after the build of commit 986e7a0 had started.

hfc_top
-------

Setup at SS, ``func``
~~~~~~~~~~~~~~~~~~~~~

Best: -100.2 ps on 1,077 of 26,765 endpoints (top-r9). The worst paths run
between registers that the tree clocks far apart: ``u_queue.read_pointer[2]``
at 638 ps into ``u_forest.slot[0].flow[3]`` at 490 ps (top-r9), and
``u_table.issue_set[1]`` at 646 ps into ``u_table.u_state.row_state[105]`` at
564 ps (top-r8), where hold repair had also put 95 ps of buffers on the
capture side. The tree spreads the top's registers over 545 to 702 ps at the
tree (top-r9, deviation 27.0 ps).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run, record
     - Outcome
   * - ECO repair on the routed database
     - top-e1, top-e2, runs/top_route.rst
     - -227.7 to -127.2 ps by repair (top-e1); no ECO detailed route
       completed
   * - RTL: the table's decision, the skid buffers' and the queue's gate
       enables, the set-state lookup, the tree compare and the APB read
       from registers (917fc62, 590c74a, 61b2de0)
     - top-c7, top-g9, runs/top_r7.rst
     - -176.9 ps (top-r6) to -13.3 ps after the tree (top-c7)
   * - A tree from the floorplan: trunk, hub, slice branches and ICGx4 gates
     - top-t1a to top-t4, runs/top_clock_tree.rst
     - registers from 709 to 558 ps at SS; port skew within 42 ps at the tree
   * - Reset copies for every unit and every port register, placed at their
       pins (62885d3, 2ddfee7)
     - top-t15 to top-t19, runs/top_reset.rst
     - reset and port inputs off the worst paths; -48.1 ps at global route
       (top-t19)
   * - Register tree balance: delay ahead of early gates, or leaf buffers and
       gates fed from other nets (``TOP_TREE_BALANCE``)
     - top-t20 to top-t22, runs/top_tree_balance.rst
     - deviation 19.8 to 12.6 and 13.6 ps; TNS on placement estimates -7.5 to
       -2.4 and -0.5 ns; worse on the global route's parasitics; with clock
       wires at the route's RC the untouched tree reads best, so the balance
       corrected partly an artefact of the estimates; not routed
   * - Resistance-aware global route (``ENABLE_RESISTANCE_AWARE``)
     - top-t23
     - from top-r9's placement, setup ahead of the repair at global route
       -42.4 ps (TNS -0.5 ns) against -69.6 ps (-10.7 ns), no overflow
   * - Threshold-voltage ECO after the final report (``flow/scripts/eco_vt.tcl``)
     - top-e3, runs/vt_eco.rst
     - on top-r9's database 582 setup swaps; sign-off setup +2.0 ps (was
       -100.2 ps)

Hold at FF
~~~~~~~~~~

Best: -4.5 ps on 1 endpoint (top-r9), a shift path into
``u_control.set_seed[1].seed_word_register[0].value[5]/SI``. The forest
SRAM's write enable that missed by 3.0 ps at top-r8 passes with 15 ps more
margin on the SRAM inputs alone (commit 31ed800); the hold repair at global
route, added after top-r6 (-27.5 ps on 419 endpoints), stands. The
threshold-voltage ECO (run top-e3, runs/vt_eco.rst) made 12 cells slower on
the hold paths that the flow's constraints show (-10.1 ps there, with
``scan_en`` free), and sign-off read hold +0.6 ps at FF on top-r9's database.

In the build of commit 986e7a0 (top-r10) the ECO left hold at -7.4 ps on
two paths from ``scan_in[35]`` and ``[36]`` into a queue entry's scan input,
through two wire buffers that are R already; the build of bf16872 (top-r11)
has the same route and the same miss. Global-route parasitics overstated
those nets (+39.5 ps at global route, -11.0 ps extracted under the flow's
constraints), so the repair at global route left them. Attempts, each on
top-r10's routed database (runs/vt_eco.rst):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Outcome at sign-off
   * - capturing clock cells one flavour faster, two levels up the tree
     - top-e6
     - -4.6 ps at FF (-0.6 ps at TT)
   * - and the capturing register one flavour slower (R)
     - top-e9
     - -2.2 ps at FF, TT and SS passing
   * - and the clock step three levels up
     - top-e11
     - +0.8 ps: the slack check passes (commit 6c1fc84)
   * - 50 ps more hold margin at global route on the 8 registers behind the
       ``scan_in`` ports
     - top-t25, top-r12
     - with the ECO of 6c1fc84, hold +4.4 ps at FF in the build of 39463ce
       (top-r12), on another path (``u_queue.entry[1].value[54]`` into
       ``entry[11].value[32]/SI``): closed

Setup after the ECO
~~~~~~~~~~~~~~~~~~~

In top-r10 the ECO took setup from -67.0 ps to +2.0 ps under the flow's
constraints, and sign-off read -1.9 ps on one input-port path
(``desc0_valid`` into ``u_port0.out_valid``): the flow's constraints and the
``func`` constraints differ on input ports by about 4 ps there. The top's ECO
margin is 6 ps since commit bf16872, and the build of that commit (top-r11)
reads +5.3 ps at sign-off: closed.

Data slew at SS
~~~~~~~~~~~~~~~

New in top-r10, and the same in top-r11: 345.9 ps on ``place17343/A``
against 320 ps, at the far end of ``net17344``, 150 um from ``place17345``
(BUFx3). Global-route parasitics gave the pin 204 ps (30.1 fF of wire
against 40.1 fF extracted), inside the 35% margin of the repair there.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Outcome
   * - the driver one flavour faster (L to SL) in the ECO
     - top-e6
     - 330.3 ps at sign-off
   * - the driver ahead of it one flavour faster too
     - top-e6 database, report only
     - 0.02 ps: the wire's own resistance and capacitance set the slew
   * - wires cut at 120 um at global route (``repair_design
       -max_wire_length``)
     - top-t24
     - 1,216 buffers; setup at global route -22.6 to -68.3 ps through the new
       R repeaters; dropped
   * - a buffer halfway on the routed wire, the two nets routed again
       (``flow/scripts/eco_slew.tcl``)
     - top-e12
     - the route stopped on two untouched scan-enable pins without access
       point (DRT-1231); with their nets routed again too it finished clean;
       sign-off's electrical check passes, and hold moved to -0.43 ps at FF
   * - repair 45% inside the limit at global route
     - top-t25, top-r12
     - 1,237 buffers, setup at global route -22.8 ps (was -22.6 ps), no
       overflow (commit 90bf828); in the build of 39463ce (top-r12) the worst
       data slew is 270.5 ps, no pin comes within 10 ps of the limit, and
       the slew ECO with routing, a step of the top's final stage since
       commit e670092, had nothing to do: closed

Clock slew at TT
~~~~~~~~~~~~~~~~

84.0 ps on 12 of 12,162 clock pins (top-r9), new in that build. The cut of
long leaf nets left out the leaves of the gates' own trees; commit 167a2f7
includes them, and top-r10 (build of commit 986e7a0) reads 47.1 ps: closed.

Flat timing
~~~~~~~~~~~

The four runs on top-r9 with slice-r12 agree with sign-off inside each level
(the setup and hold rows above and the slice's hold row); no path across a
slice edge misses at FF, and no endpoint is unconstrained. The constraint and
reference changes that brought the two into agreement are in
doc/flat_timing.rst.

On top-r11 with slice-r14, flat hold missed by -6.5 ps at SS on 9 endpoints:
the two ``scan_in`` paths, and ``u_slice3``'s promotion data into
``link[3].u_skid.spare_data``, which sign-off passed on the slice's Liberty
view. In top-r12 the ECO's clock-side hold step (commit 6c1fc84) made 25 of
the skid buffers' clock buffers SL, and all four runs pass: hold +10.6 ps at
SS (``u_slice3`` into the top) and +4.4 ps at FF, no endpoint unconstrained.
A trial that repaired the hold of the 1,056 registers behind the slices'
outputs with 15 ps more margin at global route (top-t26) took the hold
repair from 555 s to 4,513 s and left -8.5 ps within its margin; it was not
adopted.
