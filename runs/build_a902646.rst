Release 1.3: build of commit a902646 (runs slice-r19, top-r16, top-r16e)
========================================================================

Release 1.3 is this build. Both levels gave SIGNOFF PASS in their release
runs, every own check passed, and the hand-off was written (sections below).
The tag ``v1.3`` is on the release line's commit that records it, which
differs from a902646 only in its documents.

The two-row release line carries the top's SRAM hold checks at 55 ps
(commit 00ef737, runs/sram_hold_55.rst). Its build to global route (runs
slice-g2 and top-g3) was continued on the same machine and in the same
clone, checked out at c9face8, whose stage inputs are those of 00ef737: every
stage's input sum was unchanged, so ``make signoff NUM_CORES=10`` (from 15:41
of the day's clock) kept both levels' databases up to global route and
started at the slice's detailed route. The machine ran the flow's stages
about twice as slowly as the machines of releases 1.1 and 1.2.

The top's detailed route did not wait for the slice. Its router reads the
slice's abstract, which is the same file in the globally routed and the
routed slice's views, and no timing, so the project's own rule for
``5_route.odb`` was run beside the slice's detailed route on 4 threads against
the globally routed slice's views, and ``make signoff`` later found it up to
date. Together the two routes needed more memory than the machine has, so a
16 GB swap file was added to the machine; neither route paged.

The slice (slice-r19)
---------------------

The slice's layout inputs are release 1.2's, and so was every figure:

* detailed route 3 h 20 min on 10 threads (19.9 GB at its peak), against
  2 h 10 min in release 1.2's build; its violations went 14,865, 2,795,
  2,199, 240, 93, 62, 45, 45, 0, the sequence of releases 1.1 and 1.2
* final stage 242 s, threshold-voltage ECO 7 setup swaps (flow's setup
  -12.44 to +2.28 ps, hold +2.43 ps)
* sign-off run of ``make signoff``: SIGNOFF PASS, 27 checks, setup +2.3 ps
  at SS, hold +4.0 ps at FF, 57.08 mW with its SRAMs (estimate)
* own checks pass: four-state on RTL and the routed netlist, scan shift
  through 8 chains (9,700 flops, 2,490 shift cycles), utilization 53.9%
  placed and 63.0% routed, SLVT 5.0% placed and 6.2% routed, and the drop
  at 1.25 times peak power

The top at c9face8 (top-r16)
----------------------------

Detailed route 3 h 01 min on 4 threads (27.7 GB at its peak), to no
violations: 33,123, 6,181, 4,433, 156, 22, 0 (release 1.2's top went 32,197,
6,247, 4,483, 116, 4, 0; the hold repair at global route now works against
55 ps at the SRAM inputs). The final stage took 15 minutes. Its
threshold-voltage ECO, in the flow's figures::

    eco_vt: 230 setup and 170 hold swaps on 403 cells
    eco_vt: setup -58.59 to 6.23 ps, hold -20.36 to -6.69 ps

No pin came within the routed slew step's margin. The sign-off run inside
``make signoff`` failed one item::

    FAIL  slack        35 of 36 items passed, 578 s
            fail setup/func/SS: -0.001659 ns (at least 0), desc0_data[114] to u_port0.out_data[114]$_DFF_P_/D; 2 of 26765 endpoints miss, by 0.002847 ns in all

Hold passed at every corner in both modes (+3.9 ps at FF). The path is an
input port through seven buffers, six of them hold buffers, into a port
register. Its input delay is referred to a register's clock pin. Timed alone
on the final extraction at the slow corner, with either the flow's or the
``func`` constraints, it reads -2.69 ps, and with both corners loaded, as
the threshold-voltage ECO times it, +8.49 ps. The capture side is the same in
both (required time 1,272.31 ps). The launch differs, since the reference
pin's arrival is 11.2 ps earlier with both corners loaded::

    slow corner alone:    380.0000  963.9592 ^ input external delay
    both corners loaded:  380.0000  952.7748 ^ input external delay

The ECO's setup margin of 6 ps covered the 3.9 ps seen on a neighbouring path
in run top-r10, and not these 11.2 ps. The rest of that sign-off run was
stopped after its power check (2,144 s) once the ECO below had made its
database out of date.

ECO at a902646 (top-r16e)
-------------------------

Commit a902646 raises the top's ``ECO_SETUP_MARGIN`` to 14 ps, the 11.2 ps
above plus the ECO's usual 2 ps. The changed setting alters only the input
sum of the top's final stage, so ``make top-final`` ran that stage again on
the same routed database (15 minutes), in a copy of the build. The ECO
swaps flavours in place and moves no wire::

    eco_vt: 387 setup and 170 hold swaps on 541 cells
    eco_vt: setup -58.59 to 14.04 ps, hold -20.36 to -6.69 ps
    eco_vt: cells by flavour R 87120, L 147519, SL 11399

The SL count rose by 86 cells. No pin came within the slew step's margin.
The flow's hold figure of -6.69 ps is also a two-corner figure, and sign-off
reads +3.9 ps at FF.

Sign-off's timing, from the release run of the top below (the same figures as
the ``make top-signoff`` run on a clone of a902646 beside the project, which
was stopped in its drc when the session ended):

.. list-table:: Worst slack in sign-off, top-r16e
   :header-rows: 1

   * - Mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +7.1 ps
     - +138.7 ps
     - +203.9 ps
     - +18.7 ps
     - +10.1 ps
     - +3.9 ps
   * - shift
     - +621.0 ps
     - +684.5 ps
     - +717.3 ps
     - +18.7 ps
     - +10.1 ps
     - +3.9 ps

The worst setup path is the input rec_ready into ``u_forest.reserved[2]``,
and the worst hold path ``u_control.node_data[25]`` into
``link[1].u_skid.head_data[163]``. Release 1.2's top (top-r14) read setup
+6.2 ps and hold +4.4 ps. Paths through the SRAMs rest on their typical-only
model and are estimates.

Hold at the SRAM inputs, routed top
-----------------------------------

Flat timing (``make flat-timing-ff-func``, both netlists with their
parasitics, FF, ``func``) on top-r16e, with the constrained 55 ps check and
the library's 50 ps (``scripts/sram_hold.tcl``)::

    SRAM hold, 4 fakeram7_256x256, 1068 input pins: constrained: slack 24.8 ps, check 55.0 ps at u_table.way[3].u_sram.u_ram/wd_in[217]; library check: slack 29.8 ps, check 50.0 ps at u_table.way[3].u_sram.u_ram/wd_in[217]
    SRAM hold, 8 fakeram7_256x32, 344 input pins: constrained: slack 19.0 ps, check 55.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[3]; library check: slack 24.0 ps, check 50.0 ps at u_forest.tree[5].u_tree.u_sram.u_ram/addr_in[3]
    flat ff func: setup WNS 204.6 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 204.6 ps, 0 violating, hold WNS 2.4 TNS 0.0 ps, 0 violating, worst u_slice1 > top, inside the top WNS 3.9 ps, 0 violating, SRAM hold fakeram7_256x256 24.8 ps, fakeram7_256x32 19.0 ps, 0 unconstrained, PASS

The 5 ps check grows every slack at an SRAM input by 5.0 ps, and none comes
near a miss. At global route these inputs read +25.4 and +26.7 ps (top-g3).
The flat hold minimum, +2.4 ps, lies on the slice's promotion queue into the
top's skid buffer (``u_slice1/u_promotion.u_queue.promo_data[33]`` to
``link[1].u_skid.spare_data[33]``). The four flat runs (``make flat-timing``, 22:17 to 22:29) all pass with no endpoint unconstrained::

    flat ss func: setup WNS 3.5 TNS 0.0 ps, 0 violating, worst u_slice1, inside the top WNS 8.1 ps, 0 violating, hold WNS 9.9 TNS 0.0 ps, 0 violating, worst u_slice3 > top, inside the top WNS 18.7 ps, 0 violating, SRAM hold fakeram7_256x256 91.8 ps, fakeram7_256x32 103.3 ps, 0 unconstrained, PASS
    flat ss shift: setup WNS 617.5 TNS 0.0 ps, 0 violating, worst top > u_slice1, inside the top WNS 621.0 ps, 0 violating, hold WNS 9.9 TNS 0.0 ps, 0 violating, worst u_slice3 > top, inside the top WNS 18.7 ps, 0 violating, SRAM hold fakeram7_256x256 91.8 ps, fakeram7_256x32 103.3 ps, 0 unconstrained, PASS
    flat ff func: setup WNS 204.6 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 204.6 ps, 0 violating, hold WNS 2.4 TNS 0.0 ps, 0 violating, worst u_slice1 > top, inside the top WNS 3.9 ps, 0 violating, SRAM hold fakeram7_256x256 24.8 ps, fakeram7_256x32 19.0 ps, 0 unconstrained, PASS
    flat ff shift: setup WNS 717.3 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 717.3 ps, 0 violating, hold WNS 2.4 TNS 0.0 ps, 0 violating, worst u_slice1 > top, inside the top WNS 3.9 ps, 0 violating, SRAM hold fakeram7_256x256 24.8 ps, fakeram7_256x32 19.0 ps, 0 unconstrained, PASS

At SS the SRAM inputs hold by +91.8 ps (ways) and +103.3 ps (tree memories)
against 55 ps. Release 1.2's flat runs read hold +10.6 ps at SS and +4.4 ps
at FF.

Release 1.2's top
-----------------

Release 1.2's top (run top-g2) was detailed-routed on 6 threads from 18:48 in
its own clone. Its first iteration left 32,197 violations, the count of
releases 1.1 and 1.2 on 10 threads. It was held while the release line's
sign-off run needed the memory and stopped at 20:35 in its second
iteration, because it could not have ended within the session. Release 1.2's
routed top has still not been timed against 55 ps.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on each level from a clone of
70633e0 beside the project, with ``build/`` linked to this build, so that the
lock is compared. 70633e0 differs from a902646 only in README.md. The slice's
run (22:17 to 22:49) and then the top's (22:49 to
00:02) gave::

    SIGNOFF PASS hfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's levels check read the slice's release run. Both record checks
compared the figures with the committed runs/signoff.csv, which holds
release 1.2's, and passed (top setup +7.1 against +6.2 ps, hold +3.9 against
+4.4 ps, within 2% of the period).

.. list-table:: Sign-off figures of the release runs
   :header-rows: 1

   * - Figure
     - hfc_slice (slice-r19)
     - hfc_top (top-r16e)
   * - setup at SS, hold at FF
     - +2.3 ps, +4.0 ps
     - +7.1 ps, +3.9 ps
   * - clock slew, port skew at SS (``func``)
     - 31.1 ps, 28.8 ps
     - 48.5 ps, 30.4 ps
   * - data slew
     - 268.6 ps
     - 265.7 ps
   * - IR drop at peak, VDD and VSS
     - 0.641%, 0.740%
     - 0.966%, 1.050%
   * - power at peak, SS (estimate)
     - 57.08 mW
     - 318.85 mW with its slices
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 27 of 30, 18 of 20 (one more proved equivalent)
   * - coverage, lines and branches
     - 100%, 96.9%
     - 100%, 98.8%

A release run counts only the top-level bench for mutants. The slice's
control mutants 97 (``hfc_cm_row.v:93``) and 107 (``hfc_slice_config.v:200``)
survive it, and the slice's own bench caught both in slice-r19's run inside
``make signoff`` (20 of 20). The top's survivors are 3 (``hfc_forest.v:150``,
the idle flag's slot term), 11 (``hfc_apb_slave.v:70``), 16
(``hfc_export_fifo.v:41``), 91 (``hfc_promotion.v:87``) and 101
(``hfc_tree.v:27``). The head's ``+test=latency`` catches mutant 3; the
release line's bench does not have that test.

Own checks
----------

On the top, in the same build: four-state on the routed netlist and scan
shift through 40 chains (50,962 flops, 3,514 shift cycles) pass, utilization
is 20.1% routed (71,816 cells), SLVT 6.2%, and each plain channel between
slices is 0 um. The four flat runs are above. The drop analysis at 1.25 times
peak power (``make top-ir``, against the release run's activity) gives VDD
1.144% and VSS 1.237% at 475.6 mW (1.625% allowed), and ``make slice-ir``
VDD 0.681% and VSS 0.765% at 89.5 mW (1.375% allowed), both estimates and
both release 1.2's figures. The slice's other own checks ran in slice-r19
(above).

Hand-off
--------

``make handoff`` passed on this build from the clone of 70633e0. Both timing
models give the database's clock tree paths within 0.5 ps (8 at each
corner), and the unannotated drivers are 734 in the slice and 1,028 in the
top, each in a class that carries no timing. The top's mean clock arrivals
without a driver are 526.2 ps (SS) and 331.1 ps (FF) for ``clk`` and 112.2
and 71.1 ps for ``pclk``. doc/integration.rst gives the rest of its figures
on this build.

Not run
-------

* a clean ``make signoff`` of a902646 in one run: this build continued an
  earlier one, and the top's final stage ran again on its routed database
