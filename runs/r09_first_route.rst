.. ============================================================================
.. r09_first_route.rst  -  first routed pass, commits ff7d7b4 to ea2eeaf
.. ============================================================================

=================================================
R09 First routed pass, commits ff7d7b4 to ea2eeaf
=================================================

The run starts again at the floorplan, at 8 threads, with three changes that
R07 and R08 called for:

- The design-wide slew limit of 0.5 ns became the library's 1.5 ns, and the
  run-time SRAM views hold the address and mask pins to 0.5 ns instead of the
  kit's 0.04 ns (IM-08, commits 64a83c3 and ff7d7b4). The kit's
  ``default_max_transition`` binds outputs only, so the views must state the
  limit on the pins themselves.
- The crossing exceptions from ``hresetn_sampled``, the held request
  registers and ``bus_rdata`` end at the receiving clock, so the scan links
  of those registers keep a hold check (IM-05, commit 64a83c3).
- The clock trunk has one clkbuf_16, beside the pin (commit 8d64e0c).

Synthesis gives the same netlist as R07 (70,105 cells, 667,967 um2).

1. Placement and slew repair
============================

Under the design-wide 0.5 ns limit, R08's timing-driven placement repaired:

.. code-block:: text

   [INFO RSZ-0034] Found 14798 slew violations.
   [INFO RSZ-0039] Resized 14698 instances.
   [INFO RSZ-0038] Inserted 6902 buffers in 12003 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 164023.938 um^2 (+20.83%)

With the library's limit the same step gives:

.. code-block:: text

   [INFO RSZ-0034] Found 425 slew violations.
   [INFO RSZ-0039] Resized 362 instances.
   [INFO RSZ-0038] Inserted 583 buffers in 478 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 3806.797 um^2 (+0.48%)

``make report-density`` (``scripts/row_density.tcl``) gives the cell area in
the rows, taps included. The rows hold 1,392,845 um2.

================================== ===================== =====================
Database                           R08 (0.5 ns limit)    R09
================================== ===================== =====================
Scan stitched (``3_6_scan.odb``)   -                     795,961 um2, 57.1%
Clock tree (``4_cts.odb``)         986,823 um2, 70.8%    819,478 um2, 58.8%
Buffers (``buf_*``) at the tree    20,831, 127,312 um2   5,192, 32,496 um2
                                                         (after scan)
================================== ===================== =====================

The plan holds the band to about 65% after scan (DR-06), which R09 meets on
average. Of 571 squares of 50 um, 116 are above 75% after scan, the densest
at 93% beside the front-end pins on the west edge and in the south strip
beside the FFT store.

Setup after detailed placement is -0.050 ns (TNS -0.2 ns, eight endpoints in
the SSS unit), -0.225 ns after scan stitching.

2. Clock tree
=============

After the tree and its repair, with placement parasitics: setup WNS
-0.112 ns, TNS -0.1 ns, hold +0.023 ns. ``make check-clock`` on
``4_cts.odb``:

.. code-block:: text

   FAIL check-clock 2 items failed: clk insertion 4.895 ns (limit 3.50); clk skew 1.283 ns (limit 0.70)

Taking out the second trunk cell saved only 0.06 ns: the entry cell now
drives 0.28 pF (1 mm of trunk and three clkbuf_16 inputs) with a slew of
0.44 ns, and the three cells at the root each take 0.58 ns. The latest pin is
in the SSS unit behind its clock gate:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time
        1  0.028  0.139  0.099  13.432 ^ clk (in)
        3  0.282  0.435  0.505  13.937 ^ clock_entry/X (clkbuf_16)
        1  0.221  0.348  0.584  14.521 ^ clock_gate_feed/X (clkbuf_16)
        2  0.167  0.272  0.504  15.025 ^ clkbuf_0_clock_gate_feed_clk/X (clkbuf_16)
        4  0.288  0.445  0.563  15.589 ^ clkbuf_1_1_0_clock_gate_feed_clk/X (clkbuf_16)
        1  0.015  0.244  0.499  16.088 ^ u_sss/u_clock_gate/u_cell/GCLK (sdlclkp_1)
        2  0.102  0.179  0.376  16.464 ^ clkbuf_0_u_sss/datapath_clk/X (clkbuf_16)
       14  0.430  0.648  0.668  17.132 ^ clkbuf_1_0__f_u_sss/datapath_clk/X (clkbuf_16)
       14  0.088  0.165  0.537  17.669 ^ clkbuf_leaf_24_u_sss/datapath_clk/X (clkbuf_16)

Eight levels of about 0.5 ns each lie between the pin and the register: the
eight clock gates alone sit two levels below the gate feed, and each gated
tree has three. DR-08 stays failed.

3. Global route
===============

With the stock reserve of 20% on every layer, five minutes of routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            334031        180761           54.12%             1 /  0 / 10
   met2            316338        179196           56.65%             0 /  1 / 1
   met3            243865         98601           40.43%             1 /  0 / 25
   met4            149425         35800           23.96%             0 /  1 / 1
   met5             32175          6956           21.62%             1 /  0 / 3
   Total          1075834        501314           46.60%             3 /  2 / 40

against 1,603 edges in R08 after two hours. The picture (``make pictures``
writes it) shows the overflowing edges in red: north-west of the FFT store,
in the strip south of it, and at the west mouth of gap 2.

.. image:: r09_global_route.png

With global-route parasitics setup was -1.483 ns before repair and
-0.038 ns after it (four endpoints); hold was -0.228 ns before and repaired
with 234 buffers.

The stage then stopped in antenna repair after inserting 3,273 diodes:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``repair_antennas`` clears the router's permission to leave overflow unless
it is given ``-allow_congestion`` itself. Commit 3214386 adds it and moves
legalization, the incremental route and antenna repair into a stage of their
own (``flow/route_antennas.tcl``), which starts from the saved
``5_1_grt_repaired.odb``. That stage then took 23 minutes: five rounds of
jumpers and diodes took the antenna violations from 1,261 to 3:

.. code-block:: text

   [INFO GRT-0012] Found 1261 antenna violations.
   [INFO GRT-0302] Inserted 1223 jumpers for 974 nets.
   ...
   [INFO GRT-0015] Inserted 24 diodes.
   [INFO ANT-0002] Found 2 net violations.
   worst slack max -0.223
   worst slack min -0.069
   tns max -4.1

4. Detailed route
=================

The first attempt stopped at once, since this OpenROAD refuses the router's
own layer options:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Commit a594e27 sets the layers with ``set_routing_layers``. The scan-link
hold fix put a delay cell in front of 29 scan data pins in one round. The
first round of detailed routing took 35 minutes and left 127,545
violations, most of them met1 shorts:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Metal Spacing        0      0  16196      0   5132      0   1826      0    148      0    149
   Short                0     17  72519    113  12598      0   5242      3    135      9    123

The rounds so far, each at 8 threads with R10 and R11 running beside it
for part of the time:

===== ========== =========== ===========
Round Minutes    Violations  met1 shorts
===== ========== =========== ===========
0     35.5       127,545     72,519
1     38.2       93,294      62,349
2     35.7       89,222      -
3     56.3       23,693      13,095
===== ========== =========== ===========

The route was in its fifth round (16,130 violations at 70%, 3 hours 10
minutes after it started) when this record was written. Antenna repair, fill, GDS and the whole ``signoff run``
follow it in the same ``make gds``.
