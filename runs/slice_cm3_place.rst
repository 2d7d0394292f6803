Slice outline and placement at three count-min rows
===================================================

Runs slice-p9 and slice-p10 placed the slice RTL of commit 9b243e0 with
``CM_ROWS=3`` on make's command line, in the flow variant ``cm3``. The slice
then holds ten ``fakeram_256x64`` banks and hashes the key five ways. Timing is
at SS in mode ``func`` with ``constraints/hfc_slice.func.sdc`` (25 ps setup
uncertainty, 5% derates, 10% on the banks), scan flip-flops and clock gates in,
ideal clocks and placement parasitics, by ``make slice-timing CM_ROWS=3``.
Bank figures rest on the banks' typical-only model and are estimates.

Synthesis gave 42,665 cells with the banks (``synth_stat.txt``) and 11,768
flip-flops, all swapped to SDFH after the floorplan.

Outline
-------

Run slice-p9 placed the netlist in the plan's outline of 151.632 x 145.152 um
(18 strap pitches tall) at 55.7%. ``make slice-outline CM_ROWS=3`` on that
placement asked for one 0.432 um step less, so the slice became
151.200 x 145.152 um, and run slice-p10 placed it again. On slice-p10 the
script gives::

    utilization: 56.0% (45780 cells, 7672 um2 of cells over 21635 um2 of core less 7925 um2 of macros and halos)
    outline: 7672 um2 of cells and 7925 um2 blocked, 21624 um2 of core at 56%
     pitches     height      width  utilization      spine     middle              top die    ratio      top um2
          17    137.088    159.840        56.1%     80.640    122.400    446.418 x 359.370    1.242       160429 top not near 1.2:1
          18    145.152    151.200        56.0%     72.576    131.040    437.778 x 367.200    1.192       160752
          19    153.216    142.992        56.1%     64.512    163.440    453.762 x 375.300    1.209       170297
    outline: slice 151.200x145.152 um gives the smallest top near 1.2:1

so the outline is now the script's fixed point. The specification's
floorplan chapter gives the whole table and the top's arithmetic.

Bank arrangement
----------------

Three count-min pairs at 10 um channels would leave about 10 um at each side
of the near tier and nothing between pairs, while one row's valid maps and
pipeline are 1,018 flip-flops. The near tier therefore takes the core width
less a halo at each side and gives the spare width to its channels; the
reversible-sketch pairs take the same channel and stand over the outer
count-min pairs (``flow/hfc_slice/macros.tcl``)::

    update channels 15.930 um, pairs 49.370 um
    placed cm\[1\].u_row.bank\[0\].u_bank.u_ram.u_ram MY    50.882   60.144   67.602  102.144
    placed rs\[1\].u_row.bank\[0\].u_bank.u_ram.u_ram MY    99.956  102.432  116.676  144.432

``make slice-density CM_ROWS=3`` (``scripts/placement_density.tcl``) gives the
cell density in bins of one strap pitch (tenths of the area that the banks
leave free, ``#`` over a bank) and where each row's registers lie. Each channel
runs at 40 to 60%, the band between the far pairs at about 50% and the pin
band at about 60% (rows of the map abridged)::

    density map, north at the top, bins of 8.064 um
     129.564  0#450#4545553#453#0
      97.308  0#140#2345331#331#0
      81.180  0#450###462###463#0
      56.988  0345233355332335410
      32.796  3555666656666655510
       0.540  1566666665666666661
    unit        registers   in channel   beside banks       away
    cm[0]            1018        46.7%          51.7%       1.7%
    cm[1]            1018        36.8%          60.0%       3.1%
    cm[2]            1018        48.9%          51.0%       0.1%
    rs[0]            1033        39.1%           0.3%      60.6%
    rs[1]            1029        37.5%           3.5%      59.0%

Every count-min row keeps at least 97% of its registers in its channel or in
the pin band straight below its own pair, the middle row included. The
reversible-sketch rows put about 60% of theirs in the band between the far
pairs. ``runs/hfc_slice_cm3_place.png`` shows slice-p10 with the registers
coloured by unit: the middle row (light blue) fills its channel and the foot
of the far band, the seed registers (red) take the pin band and the promotion
logic (green) its east end.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells placed
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - slice-p9
     - 151.632 x 145.152
     - 45,740
     - 55.7%
     - +1.2
     - 0.0
     - -6.5
     - 5.6%
   * - slice-p10
     - 151.200 x 145.152
     - 45,780
     - 56.0%
     - -2.4
     - -8.2
     - -6.3
     - 5.6%

The counts include 3,134 taps. Hold is at SS with ideal clocks, on the first
flip-flops of the scan chains, and is repaired after the tree. The 2.4 ps of
slice-p10 are well inside the 42 ps allowed before routing. Worst endpoints
of slice-p10 by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ps)
   * - register to register
     - ``cm[2].u_row.word_s4[46]``, from ``cm[2].u_row.index_s3[4]``
     - -2.4
   * - inputs
     - ``u_promotion.u_queue.read_pointer[1]``
     - +123.2
   * - to banks (estimate)
     - ``rs[0]`` bank 1 ``addr_in[4]``
     - +169.2
   * - outputs
     - ``promo_valid``
     - +235.4
   * - from banks (estimate)
     - ``rs[0].u_row.cfg_read_data[26]``
     - +304.8

The classes that the specification's known risks and review finding D7 name were read with ``find_timing_paths`` on the same
session, ``-from`` or ``-to`` the registers of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Path
   * - hash trees from the five key copies
     - +133.5, +119.9, +148.2, +288.4, +251.9
     - copy 1: ``key[96]`` to ``cm[1].u_row.read_request_s1[1]``
   * - minimum over three rows, from row 0, 1, 2
     - +33.7, +92.9, +61.1
     - ``cm[0].u_row.word_s4[44]`` to ``u_promotion.gap_s5[3]``
   * - third row's update loop
     - -2.4
     - ``cm[2].u_row.index_s3[4]`` to ``cm[2].u_row.word_s4[46]``
   * - third row's bank reads (estimate)
     - +462.2, +493.0
     - ``rd_out`` to ``cm[2].u_row.read_word_s3``
   * - third row's bank inputs (estimate)
     - +252.7, +269.5
     - ``buffer_valid`` to ``addr_in``

The worst path is the forwarding compare and select that the requirements
name as a known risk: the in-flight index compare, an OR tree with a fanout of
21, and the adder's select onto the updated word::

     4   11.9  132.0   98.8   98.8 ^ cm[2].u_row.index_s3[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    21   18.3   85.3   82.9  305.5 v _44248_/Y (OR3x2_ASAP7_75t_SL)
    18   14.6   71.6   76.1  381.6 v place5485/Y (BUFx2_ASAP7_75t_L)
    19   32.9  102.7   65.6  732.2 v place4809/Y (BUFx3_ASAP7_75t_L)
     1    0.9   44.1   48.5  780.7 ^ _61827_/Y (NAND2x1_ASAP7_75t_R)
                              -2.4   slack (VIOLATED)

It is a loop inside one row, so a third row does not lengthen it, and the
middle row's same path has +38.5 ps. The outer rows' update registers
(``word_s4``) lie 93.5 um apart (centres at 30.6, 80.2 and 124.1, 82.4 um), and
the promotion stage's registers at 90.7, 51.3 um. The minimum's worst path,
from row 0, has 33.7 ps left, so no RTL change is asked for at this stage.

Checks
------

``scripts/check_floorplan.tcl`` on slice-p10 passed every item: the outline
151.200 x 145.152 um against ``DIE_AREA``, 56.0% utilization, 5.6% SLVT, ten
banks R0 or MY on M4 tracks, no cell in a halo, 494 pins on the south edge on
M3 and M5, both rails on M6 and symmetric under MX, ``MAX_ROUTING_LAYER`` M6,
and 11,768 of 11,768 scan flip-flops on eight chains. A copy of slice-p10 with
one bank turned R180 and left unfixed, ``promo_valid`` moved to the north edge
and one SI pin disconnected failed, with exit status 1::

    FAIL  orientation cm\[2\].u_row.bank\[1\].u_bank.u_ram.u_ram: R180, R0 or MY wanted
    FAIL  fixed cm\[2\].u_row.bank\[1\].u_bank.u_ram.u_ram: PLACED
    FAIL  keep-outs: 3014 cells inside a macro or its halo
    FAIL  pin sides: 494 signal pins, 1 off their edge promo_valid
    FAIL  chains: 10336 of 11768 scan flops on chains {chain 2 does not reach scan_out[2]}
    check_floorplan: 5 failed

``signoff run signoff/hfc_slice.toml --early`` on slice-p10's database passed
lock, placement (taps), exceptions, constrained and sdc, SIGNOFF PARTIAL.

Run times
---------

Stages of slice-p10 at 4 threads, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - synthesis (Yosys and the flow's own step)
     - 67 s
     - 0.8 GB
   * - floorplan, banks, taps and grid
     - 56 s
     - 0.9 GB
   * - global placement, with its timing-driven repair
     - 163 s
     - 1.4 GB
   * - resizing
     - 30 s
     - 1.0 GB
   * - detailed placement and setup repair
     - 56 s
     - 1.2 GB
   * - placed views, three corners (``make slice-views``)
     - 42 s
     -

What was not run
----------------

Hold was not judged beyond the ideal-clock figure above, nor the ``shift``
mode, nor the FF corner. No clock tree or route was built. The RTL default is
still two rows, so the base variant that CI places is the two-row slice in
this three-row outline (not placed here).
