Build of commit 39463ce (runs slice-r15 and top-r12)
====================================================

``make signoff NUM_CORES=10`` at commit 39463ce, in a clone whose ``build/``
was a copy of the build of commit bf16872 (runs/build_bf16872.rst), started
at 23:00 of the day's clock. This is not a clean build: each stage whose
inputs had the same content as at bf16872 was kept, as the project's make
rules decide by content. Kept: the slice up to its detailed route, the
slice's views of its global route, and the top up to its clock tree. Run
again: the slice's final stage (its ECO script changed), and the top from
global route on (its repair at global route changed in 90bf828, its ECO in
146f2c6, 6c1fc84 and e670092). The clone's tracked files were given a date
older than the copied results first, since a fresh clone's dates had made
the top's channel report, and so its placement, look out of date.

The same build ran in four pieces, because the slew ECO of e670092 was
written while the first ran, and because the first ``make signoff`` ran the
top's sign-off with two stale rows in ``signoff/pending`` (both closed by
then; sign-off fails a row under which nothing fails):

1. the first block of ``make signoff`` by hand at 47ef042 (23:00 to 23:28):
   the slice's final stage and views, and the top's global route on 4
   threads beside it;
2. the slice's sign-off and own checks beside the top's detailed route,
   ``make top-route`` (23:28 to 00:19);
3. ``make signoff`` at 1456443 (00:19): the top's final stage, then its
   sign-off, stopped at 00:46 once slack and electrical had failed on the
   stale rows only;
4. ``make signoff`` at 39463ce (00:46 to 02:05): every stage up to date; the
   slice's sign-off and own checks again, the top's sign-off and own
   checks, and the hand-off. This run's reports are the ones below.

Between 47ef042 and 39463ce only the README, the specification and the
pending list changed, none of them a stage input. The hand-off manifest in
``build/handoff`` names commit 39463ce as dirty, with one tracked file
changed: sign-off's ``--record`` had rewritten ``runs/signoff.csv``, which
is committed after the build. ``/usr/bin/time`` gives the last piece 1 h 19
min of wall time and 15 GB at most.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - slice final report, ECO, final report again, GDS
     - 252 s
   * - slice views
     - 57 s
   * - top global route with its repair, 4 threads
     - 28 minutes (repair 1,210 s: slew 588 s, hold 555 s)
   * - top detailed route
     - 51 minutes, to no violations (32,197, 6,247, 4,483, 116, 4, 0)
   * - top final report, ECO, final report again, slew check, GDS
     - 16 minutes (00:19 to 00:35)
   * - slice sign-off and own checks, beside nothing else
     - about 24 minutes
   * - top sign-off
     - 37 minutes (2,203 s)
   * - top own checks and hand-off
     - about 16 minutes

hfc_slice (slice-r15): SIGNOFF PASS
-----------------------------------

The slice's ECO, now the script of commit e670092, made the swaps of
slice-r14 again (setup -12.44 to +2.28 ps, hold +2.43 ps), and its routed
netlist is the same file as slice-r14's. Sign-off gives **SIGNOFF PASS**
with slice-r14's figures (runs/build_bf16872.rst): 27 checks pass, setup +2.3
ps, hold +4.0 ps at FF, port skew 28.8 ps, clock slew 31.1 ps, data slew
268.6 ps, IR 0.641% and 0.740%, 57.08 mW, mutants 30 of 30 and 20 of 20. Its
own checks pass with the same figures: four-state on RTL and routed
netlist, scan shift through 8 chains, drop at 1.25 times VDD 0.871% and VSS
1.032% (1.375% allowed), utilization 53.9% placed and 63.0% routed, SLVT
5.0% and 6.2%.

hfc_top (top-r12): SIGNOFF PASS
-------------------------------

Global route, with the repair of 90bf828 (slew 45% inside the limit, 50 ps
more hold margin on the 8 registers behind ``scan_in``), repeated run
top-t25: 798 slew violations, 1,237 buffers in 711 nets, setup -22.84 ps
after repair, hold +6.51 ps at FF, no overflow. The detailed route differs
from top-r11's from its first iteration.

The ECO read setup -71.26 ps and hold -19.80 ps under the flow's
constraints. Its slew step found no pin within 10 ps of the limit; its data
steps made 230 cells faster and 125 slower; its clock-side hold step made
25 leaf and branch buffers of the skid buffers' clock gates
(``link[0..3].u_skid``) SL, which took hold from -15.80 ps to -1.24 ps by
its own measure. Setup ended at +6.18 ps. The slew ECO with routing
(``flow/scripts/eco_slew.tcl``) found no pin over 310 ps and left the
database alone, so no ECO route ran.

Sign-off gives **SIGNOFF PASS** on ``hfc_top``: 28 checks pass, levels
included, and lock, frozen, antenna, rebuilt, faults and record have
nothing to judge.

.. list-table:: Sign-off of top-r12
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - +6.2 ps, ``u_table.decide_port[0]`` into ``u_table.write_data[171]``
   * - hold, ``func`` and ``shift``
     - +22.8, +12.9, +4.4 ps at SS, TT, FF; at FF
       ``u_queue.entry[1].value[54]`` into ``u_queue.entry[11].value[32]/SI``
   * - data slew
     - 270.5 ps at SS at most (320 ps allowed)
   * - clock slew at TT, port skew at SS
     - 47.8 ps (60 ps allowed), 24.8 ps (42 ps allowed)
   * - IR drop at peak
     - VDD 0.966%, VSS 1.050% (1.3% allowed)
   * - power, sign-off workload at SS
     - 318.9 mW with its slices (estimate: typical-only SRAM models)
   * - size
     - 43,620 cells (63,000 allowed, 42,000 planned)
   * - mutants
     - 27 of 30, control 19 of 20
   * - coverage
     - lines 100% (669), branches 98.8% (238 of 241)
   * - DRC, LVS, routing, equivalence, bench, gate-level runs, crossings,
       structure, constraints, clocks, macros, grid, corners, parasitics,
       exceptions, levels, goals
     - pass

.. list-table:: Own checks of top-r12
   :header-rows: 1

   * - Check
     - Figure
   * - four-state on the routed netlist
     - pass
   * - scan shift, routed netlists of the top and slices
     - pass: 40 chains, 50,962 flops, 3,514 shift cycles (Verilator build
       349 s)
   * - flat timing, both levels' netlists and extractions (``build/flat``)
     - pass in all four runs. SS ``func``: setup +3.5 ps (inside
       ``u_slice1``; +6.2 ps inside the top), hold +10.6 ps (``u_slice3``
       into the top; +22.8 ps inside the top). FF ``func``: setup +210.3 ps,
       hold +4.4 ps. ``shift``: setup +599.6 and +717.4 ps, hold as
       ``func``. No endpoint unconstrained.
   * - drop at 1.25 times peak power (``scripts/ir_routed.tcl``)
     - VDD 0.778%, VSS 0.849% (1.625% allowed), estimates; 250.8 mW at peak
       with each slice at 47.1 mW
   * - plain channels between slices
     - 0 um in all four (10 um allowed)
   * - utilization, SLVT share (``build/figures/hfc_top.rpt``)
     - 20.1% routed (71,783 cells), SLVT 6.1%

The flat hold across the slice edge, -6.5 ps at SS into
``link[3].u_skid.spare_data`` in top-r11, reads +10.6 ps here. Under the
flow's constraints, which read the slice's Liberty view as sign-off does,
the ECO saw these paths at -15.8 ps, and its clock-side hold step made
their capturing clock buffers SL.

Pictures
--------

``runs/hfc_slice_route.png`` and ``runs/hfc_top_route.png`` are drawn from
this build's final databases by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` (the rules of ``make
runs/hfc_slice_route.png`` and ``make runs/hfc_top_route.png``).
