Hold at the top's SRAM inputs against 55 ps (runs slice-g2, top-g2, top-g3)
===========================================================================

The specification gives the SRAM macros, whose Liberty model is typical-only,
a setup and a hold of 55 ps: the library's 50 ps grown by 10%. The slice's
derate file grew both checks of its banks. The top's grew only the setup
check (``set_timing_derate -cell_check -late 1.10``), so sign-off, the flow's
repairs and ECOs and flat timing checked hold at the top's 1,412 SRAM inputs
(four 256x256 ways, eight 256x32 tree memories) against 50 ps, in both modes
at every corner. Release 1.2's top was signed off so.

``constraints/hfc_top.derate.sdc`` now also sets ``-cell_check -early 1.10``
on both SRAM masters (commit 91c9d58 on the head; 00ef737 on the two-row
release line). Every flow script and ECO sources that file, and flat timing
and both modes' sign-off constraints read it through
``hfc_top.common.sdc``. The timing models (``flow/hfc_slice/views.tcl``,
``scripts/top_timing_model.tcl``) are written by ``write_timing_model``,
which sets derates aside, and no input port of either level reaches an SRAM
input: a minimum-delay search from every input but ``clk`` to every SRAM
input found no path on the slice at global route (8 banks) or on the top
after its clock tree (12 macros). No check at an SRAM input enters either
model.

What was run
------------

``make signoff NUM_CORES=10`` on a fresh clone of commit 00ef737 (release
1.2's record commit fc73d98 with the constraint change), started at 10:41
with an empty ``build/``. This machine ran each stage about twice as slowly
as the machines of the earlier builds. Synthesis of the slice, alone on the
machine, took 115 s against 52 s in release 1.2's build:

.. list-table:: Stage times against release 1.2's build (runs/build_6970db6.rst)
   :header-rows: 1

   * - Stage
     - slice, here
     - slice, release 1.2
     - top, here (4 threads)
     - top, release 1.2
   * - synthesis
     - 115 s
     - 52 s
     - 251 s
     - 83 s
   * - placement (global, resize, detailed)
     - 225 s, 58 s, 113 s
     - 115 s, 24 s, 58 s
     - 828 s, 71 s, 196 s
     - 427 s, 33 s, 93 s
   * - clock tree
     - 1,803 s
     - 729 s
     - 1,179 s
     - 566 s
   * - global route with repair
     - 1,237 s
     - 406 s
     - 4,463 s
     - 2,050 s

The top's stages ran beside a second top (below) and, up to its clock tree,
beside a CI run on 8 threads. At these speeds the slice's detailed route
(2 h 10 min in release 1.2) would have ended at about 16:00, and the top's
detailed route, final stage and sign-off could not have followed within the
session. The slice's detailed route was therefore stopped at 11:49, two
minutes in, and ``make signoff`` ended after the top's global route with exit
status 2. No level was routed and no sign-off ran.

Release 1.2's top itself (commit fc73d98, the old derate) was built to global
route beside it in a second clone, from the same slice results (the slice's
inputs are the same in both), on 4 threads: 2 h 02 min (run top-g2).

Both tops were then timed with the head's ``flow/scripts/timing.tcl`` at
FF on their stored global routes, with the new constraints of 00ef737 (the
SRAM hold figures of ``scripts/sram_hold.tcl``, in both modes), and at SS in
``func``. The slices are read as their globally routed views. These are the
flow's parasitic estimates, not sign-off's extraction; every figure at an SRAM
pin rests on the typical-only model and is an estimate.

Hold at the SRAM inputs, FF, global route
-----------------------------------------

``shift`` gives the same figures as ``func`` at every SRAM input.

Release 1.2's top (run top-g2, flow repaired against 50 ps checks)::

    SRAM hold, 4 fakeram7_256x256, 1068 input pins: constrained: slack 22.9 ps, check 55.0 ps at u_table.way[0].u_sram.u_ram/wd_in[57]; library check: slack 27.9 ps, check 50.0 ps at u_table.way[0].u_sram.u_ram/wd_in[57]
    SRAM hold, 8 fakeram7_256x32, 344 input pins: constrained: slack 20.7 ps, check 55.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[4]; library check: slack 25.7 ps, check 50.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[4]

Release line with the change (run top-g3, commit 00ef737, flow repaired
against 55 ps checks)::

    SRAM hold, 4 fakeram7_256x256, 1068 input pins: constrained: slack 25.4 ps, check 55.0 ps at u_table.way[0].u_sram.u_ram/wd_in[70]; library check: slack 30.4 ps, check 50.0 ps at u_table.way[0].u_sram.u_ram/wd_in[70]
    SRAM hold, 8 fakeram7_256x32, 344 input pins: constrained: slack 26.7 ps, check 55.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[3]; library check: slack 31.7 ps, check 50.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[3]

The check grows from 50.0 to 55.0 ps and each slack falls by 5.0 ps. On
release 1.2's top the SRAM inputs keep +22.9 ps (ways) and +20.7 ps (tree
memories) at global route against the 55 ps check: the flow repairs them with
a hold uncertainty of 23 ps on the SRAM clock pins against sign-off's 8 ps
(``constraints/hfc_top.flow.sdc``). With the change they hold 2.5 ps (ways)
and 6.0 ps (tree memories) more at global route. At SS the SRAM inputs hold by +84.2 and +95.5 ps
(top-g2) and +87.6 and +111.4 ps (top-g3).

After its clock tree, before the global route's hold repair, the same report
read -21.0 and -17.3 ps on top-g2 and -16.5 and -12.2 ps on top-g3 against
55 ps (placement estimates): with the change, the clock tree stage's hold
repair had given the SRAM inputs 4.5 and 5.1 ps more.

Flow's figures after repair at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - setup, SS
     - hold, FF
     - hold buffers (clock tree, global route)
   * - top-g2 (50 ps)
     - -22.8 ps
     - +6.5 ps
     - 3,773, 1
   * - top-g3 (55 ps)
     - -22.7 ps
     - +6.2 ps
     - 3,809, 2

What these runs do not show
---------------------------

* Hold at the SRAM inputs after detailed routing, with sign-off's extraction,
  on either top. Release 1.2's routed top (run top-r14, hold +4.4 ps at FF
  in sign-off, against 50 ps at its SRAM inputs) has not been timed with the
  55 ps check: its database was not kept, and rebuilding it to detailed route
  did not fit the session on this machine. Whether it meets the 55 ps check
  is open.
* Sign-off of the two-row release line with the change (release 1.3 once
  built): ``make signoff`` of its commit has to run from an empty
  ``build/``, and on this machine it takes longer than a session.
* The head's three-row top: not built in this session, so its hold miss
  (-2.2 ps in run top-r15, ``signoff/pending``) has not been measured against
  55 ps.

The head's three-row top was routed and signed off with the 55 ps checks
later, in the build of e3992fb (run top-r17, runs/build_e3992fb.rst); its
SRAM hold lines at FF, against both checks, are kept there.
