.. ============================================================================
.. r13_full_pass.rst  -  full pass from a clean checkout, 2f5a9a0
.. ============================================================================

=====================================================
R13 Full pass from a clean checkout, commit 2f5a9a0
=====================================================

R13 is the first pass from an empty build folder through every stage to
GDS, the whole ``signoff run`` and the project's own checks. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran in a fresh clone at commit
2f5a9a0 with an empty home folder. During global route the clone was
brought to commit de69349, which changes only the sign-off supply sources
(to the new die width) and the ``signoff`` target's prerequisites, so the
databases are those of 2f5a9a0.

Commit 2f5a9a0 changes three things against R12:

- Synthesis keeps the RTL names of register arrays (IM-09), so that the
  sign-off RTL comparison pairs every register.
- Soft blockages of 40 um lie beyond each corner of the FFT store's halo,
  where R12's detailed router left most of its markers.
- The detailed router stops after eight rounds, which took about 2.5 hours
  in R12, so that the pass reaches GDS and sign-off in one session.

1. Synthesis to global route
============================

The stages from synthesis to antenna repair took 58 minutes at 8 threads.
The figures are given in the following table against R12, whose database
came from R11.

================================================ ============== ==============
Figure                                           R12            R13
================================================ ============== ==============
Standard cells after synthesis                   70,105         70,187
Core, die (um)                                   2,356.12 x     2,355.66 x
                                                 1,569.44,      1,569.44,
                                                 2,375.44 x     2,374.98 x
                                                 1,591.20       1,591.20
Utilization at the floorplan                     44.08%         44.08%
Scan chains on clk, flops                        15 x 718-719   15 x 718-719
Scan chain on hclk, flops                        111            111
Setup / hold WNS after the clock tree (ns)       +0.027 / 0.035 -0.308 / 0.022
Global-route overflow (edges)                    22             13
Setup WNS / TNS after global-route repair (ns)   -0.113 / -11.0 -0.679 / -12.3
Setup WNS / TNS after antenna repair (ns)        -0.226 / -1.3  -0.746 / -6.8
Hold WNS after antenna repair (ns)               -0.022         -0.025
Antenna violations before / after repair (nets)  1,225 / 1      1,261 / 4
================================================ ============== ==============

The global route of R13 leaves 13 edges of overflow, nine of them on met3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            287690        154609           53.74%             1 /  0 /  1
   met2            299302        161130           53.84%             0 /  0 /  0
   met3            277003        120429           43.48%             1 /  0 /  9
   met4            174900         42977           24.57%             0 /  1 /  3
   met5             32175          7273           22.60%             0 /  0 /  0
   Total          1071070        486418           45.41%             2 /  1 / 13

The picture shows the global route with the SRAMs in blue, the blockages
in orange (the four squares at the FFT store's corners are new) and the
overflowing edges in red.

.. image:: r13_global_route.png

Setup after global-route repair is 0.57 ns worse than in R12. The worst
endpoints are the SSS unit's accumulators, whose words synthesis now maps
register by register (IM-09). Each is an enable flop, which scan insertion
turns into a ``sedfxbp_1`` with a setup time of 0.89 ns at the slow corner,
against 0.32 ns for the ``sdfxtp_1`` of a plain register. The path from
``u_sss/x0_window[0]`` runs through a ripple of nine ``maj3_4`` carry cells:

.. code-block:: text

   Endpoint                                   Required  Actual   Slack
   u_sss/accumulator[5][22]$_DFFE_PP_/D       16.50     17.24    -0.75 (VIOLATED)
   u_sss/accumulator[5][24]$_DFFE_PP_/D       16.50     17.18    -0.68 (VIOLATED)
   u_sss/accumulator[5][23]$_DFFE_PP_/D       16.51     17.16    -0.65 (VIOLATED)
   u_fftmem/write_data[15]$_DFF_P_/D          16.27     16.58    -0.31 (VIOLATED)

   -0.892   16.499   library setup time

The synthesized netlist holds 3,329 enable flops (``edfxtp_1``) and 5,511
plain ones.

2. Detailed route
=================

The router ran at 14 threads. Its first call stopped after round 8 with
1,220 markers. The antenna check then found 346 nets over the ratio, repair
put in 1,160 diodes, and the second call of the router began again at
51,925 markers and ended after its own round 8 with 2,773. The rounds are
given in the following table against R12's.

===== ================ ================ ================ ============
Round R12 violations   R13 first call   R13 after        R13 first
                                        antenna repair   call (min)
===== ================ ================ ================ ============
0     107,063          116,175          51,925           16.5
1     77,009           81,701           -                12
2     73,813           76,806           28,796           12
3     17,675           21,384           12,071           19
4     4,529            6,420            -                16
5     2,017            3,128            -                8
6     1,217            2,312            -                8
7     900              1,734            3,159            8
8     631              1,220            2,773            9
===== ================ ================ ================ ============

The whole route took 2 hours 50 minutes, of which the second call took 55
minutes. Of the 2,773 markers, 1,853 are shorts and 906 spacing errors,
2,038 of them on met1 and 684 on met2. They lie in two places, as the
counts by 100 um square show:

===================================== ========= =================================
Square (um)                           Markers   Nets
===================================== ========= =================================
(1600, 500), (1700, 500), (1800, 500) 1,441     peak sorter, combiner and metric
                                                read data in column gap 2 and
                                                at its west mouth
(900, 1000), (800, 900), (800, 1000)  784       lane 1, combiner and SSS nets at
                                                the north-west corner of the FFT
                                                store
===================================== ========= =================================

The soft blockages at the FFT store's corners did not clear the north-west
corner. Its markers are on nets of lane 1, the combiner and the SSS unit
that turn round the store there, so the likely cause is a lack of routing
room rather than the cells at the corner. The east half of R12's hotspot
moved into gap 2.
The picture shows the routed design with the 2,773 markers in red.

.. image:: r13_routed.png

The antenna repair after detailed route is the larger cost. Repair at
global route left 4 nets, but the detailed router's wires broke the rule on
346. Their 1,160 diodes moved cells, and the second call of the router
started again from 51,925 markers.

3. Sign-off
===========

The whole ``signoff run`` took 18 minutes at 14 jobs and ended in SIGNOFF
FAIL, with 22 checks passed and 7 failed:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, power, ir, corners,
         parasitics, constrained, exceptions, sdc, goals
   FAIL  routing      4 of 16 items passed, 497 s
   FAIL  antenna      0 of 1 items passed, 140 s
   FAIL  drc          3 of 10 items passed, 1008 s
   FAIL  lvs          10 of 11 items passed, 660 s
   FAIL  slack        44 of 48 items passed, 147 s
   FAIL  clocks       13 of 16 items passed, 238 s
   FAIL  electrical   6 of 19 items passed, 145 s
   figures: die_area_um2=3.7791e+06 core_area_um2=3.6971e+06 cell_area_um2=8.1344e+05
            power_mw=112.76 setup_slack_ns=-1.887 hold_slack_ns=-0.010234

Every failed item is in ``signoff/pending`` with its figure and cause. The
checks that passed for the first time on a routed design are rtl (7 of 7,
IM-09 closed), equiv, gatesim on the final netlist, power (112.8 mW), the
static IR drop at the slow corner with 5 mW for each SRAM, the grid and the
macros. The failures come from four causes:

- The router's markers give the routing, drc and lvs failures (443 shorts,
  352 DRC results, 45 shorted net groups) and the 111 antenna nets.
- Setup misses by 0.621 ns on 48 endpoints in the SSS unit, as at global
  route. The worst path runs through twelve ``maj3_4`` carry cells in
  series, 0.72 ns each:

  .. code-block:: text

     Startpoint: u_sss/product_re[0]$_DFFE_PP_
     Endpoint: u_fftmem/write_data[11]$_DFF_P_
          2    7.2018    0.1804    0.9795    5.7755 v u_sss/product_re[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_1)
          2   12.0995    0.1291    0.7236    7.1646 v u_sss/_11562_/X (sky130_fd_sc_hd__maj3_4)
          ...
          2   11.6547    0.1279    0.7241   13.6394 v u_sss/_11571_/X (sky130_fd_sc_hd__maj3_4)
                                            17.0851   data arrival time
                                            16.4645   data required time
                                            -0.6206   slack (VIOLATED)

- In the shift mode, rst_n reaches every reset pin through the reset
  buffer tree, because test_mode bypasses the synchronizers, and recovery
  misses by 1.887 ns on 1,070 pins. The tester holds rst_n high while the
  chains shift, but the shift mode's SDC does not say so yet.
- Electrical and clock edges: the scan enable's leaf buffers (buf_4) drive
  up to 165 SCE pins each and give 3.5 ns slews at the slow corner (8,219
  pins over 1.5 ns); the clock leaves of up to 51 registers give 402 ps at
  the typical corner against the 150 ps of the clocks check; one port
  register's clock is 0.585 ns off the mean against 0.5 ns; scan_in[12]
  meets its flop with no buffer.

4. Own checks
=============

``make own-checks`` ran after sign-off on the same build:

.. code-block:: text

   PASS check-scan 16 chains flushed, 10894 flops, engine chains 718 to 719, fabric chain 111, 0 inverted
   PASS check-xprop hreadyout, hresp, irq and scan_out known for 40 hclk cycles after reset, 6 reads known
   PASS check-cells 70,195 instances in the synthesized netlist (70,187 standard cells, 8 macros), ceiling 72,000
   PASS check-outline core 1.501 and die 1.493 width over height (1.50 +- 2 %), 143 pins on their planned sides
   PASS check-utilization 44.08 % (667,643 um2 of synthesized cells in 1,514,585 um2 of core less SRAMs), target 44 +- 1
   FAIL check-clock 3 items failed: clk reaches 10858 sinks, but 10799 register and SRAM clock pins take it;
        clk insertion 4.743 ns (limit 3.50); clk skew 1.195 ns (limit 0.70)
   PASS check-eco every item passes

check-clock counted the 59 antenna diodes on the routed clock nets as
sinks. Commit 9146d5d counts them as loads. Run on the same database with
the slow SPEF that sign-off extracted, the check then gives an insertion of
5.101 ns and a skew of 1.390 ns, which stay open (DR-08). The figures in
the run were taken with global-route parasitics, because the final
database still holds the global route and ``make signoff`` gives the check
no SPEF.

5. Global route of the rebuilt clock tree
=========================================

The clock tree study rebuilt the ``clk`` tree with four levels below the
trunk and the clock gates cloned into the leaves (3.154 ns and 0.477 ns
with placement parasitics on this pass's placement). Its clock-tree
database was taken through global route and antenna repair at 3 threads,
with the stages of commit 6c8f2d7:

================================================ ============== ==============
Figure                                           R13            Rebuilt tree
================================================ ============== ==============
Global-route overflow (edges)                    13             118
Overflow on met3 / met4 / met5 (edges)           9 / 3 / 0      79 / 34 / 4
Setup WNS before repair (ns)                     -1.457         -1.526
Setup WNS / TNS after antenna repair (ns)        -0.746 / -6.8  -0.769 / -10.1
Hold WNS after antenna repair (ns)               -0.025         +0.039
================================================ ============== ==============

The rebuilt tree holds hold better but costs 105 edges of overflow, most of
them on met3 and met4. The global route's guides show where the extra
wire goes. Summed over their guides, the clock nets grow from 376,946 um
to 417,559 um. The nets into the clock gates' GATE and SCE pins grow from
6,258 um to 59,788 um, because they now reach 427 gate clones instead of
8 gates. The next pass must spread the clone enables (a buffer for each
cluster of clones, for example) and the 26 branch nets, which all leave
the root at the west mouth of gap 1, before the rebuilt tree is routed.

6. Changes checked on R13's database
====================================

Three changes from this record were checked on R13's own build after the
run:

- The shift mode's SDC now holds rst_n high by case analysis, as the tester
  does, and the crossing entry that listed rst_n in the shift mode is gone,
  since nothing is left for it to match. ``signoff run --only
  crossings,constrained,slack,sdc,exceptions`` on R13's routed database
  then finds no recovery miss in the shift mode, and sdc, exceptions and
  constrained still pass.
  With the crossing entry removed, crossings passes 10 of 10 items,
  constrained 19 of 19, and slack's only open items are R13's setup and
  hold misses.
- The scan enable tree's leaf tiles are 50 um and its middle tiles 200 um
  (commit c20dff5). Scan stitching of R13's detailed placement with them
  gives a worst SCE slew of 1.814 ns at the slow corner with placement
  parasitics, against 3.295 ns, and 8 SCE pins over 1.5 ns, against 7,332.
  The 8 are the clock gates' SCE pins on test_mode.
- Each scan input gets a buf_4 beside its pin at scan stitching. In R13
  scan_in[12] reached its first SCD straight from the port, with 11
  antenna diodes on the way, while the other scan inputs had picked up hold
  buffers. On R13's placement the stitched design passes the floorplan
  check, check-scan and ``signoff run --early``.

7. What follows
===============

- Routing room at the FFT store's north-west corner and at the west mouth
  of column gap 2, and antenna margin at global route so that repair after
  detailed route puts in far fewer diodes.
- The rebuilt clock tree, with its branch nets spread (section 5), and
  clock leaves small enough for 150 ps edges at the typical corner.
- The test_mode net's slew at the clock gates.
- The SSS unit's carry chains: the setup miss of 0.62 ns is for synthesis
  or for an RTL change with a reason from this report.
