.. ============================================================================
.. r04_placement.rst  -  detailed placement of the first fixed netlist
.. ============================================================================

=====================================
R04 Placement of commit a7bbbea
=====================================

The netlist of R03 was placed with the committed flow (``make place``, 8
threads, 55 minutes from an empty build folder: synthesis 6.3, floorplan to
grid 0.7, global placement 42.8, detailed placement 2, reports 4). The
floorplan follows the plan (``runs/floorplan.png``); ``make check-floorplan``
passed every item and skipped the scan chains, which are not stitched yet.

Timing after detailed placement, with placement parasitics, scan flops, clock
gates, 5% OCV and 0.4 ns setup uncertainty, at the slow corner:

.. code-block:: text

   setup WNS (slow)               -2.270 ns
   setup TNS (slow)                -14.5 ns
   hold WNS (fast)                -0.111 ns

   unit                    failing   TNS (ns)  WNS (ns)  worst path
   u_bridge                      4       -9.0    -2.270  hresetn -> u_bridge/u_request_sync/stage1/SET_B
   u_hrst_sync                   2       -2.9    -1.459  hresetn -> u_hrst_sync/u_sync/q/RESET_B
   u_sort                       27       -2.6    -0.483  u_sort/square_q[0][31] -> u_sort/low_sum[0][33]

Every path below -0.67 ns starts at ``hresetn``. The port carries the locked
AHB-Lite input budget of 10 ns, and its path into the engine's reset
synchronizer is a crossing held to the locked 10 ns maximum delay, so the
input budget alone used the whole bound. No placement can meet that. The
fix, in commit 195a898, registers ``hresetn`` on ``hclk`` before it clears
the engine side of the bridge, so the crossing starts at a register, and
gives the bridge's engine side ``rst_n`` in test mode. An ``hresetn`` pulse
must now cover an ``hclk`` rising edge, as the specification states.

The worst logic path, -0.483 ns, is within the 5% bound (-0.67 ns).

Density and global-route overflow per region (quick global route on the
placement, nets over 300 pins left out):

.. code-block:: text

   region                    cells (um2)   rows (um2)  density   overflow
   whole core                     964588      1390679    69.4%        446
   band                           736922       966946    76.2%        404
   strip north of FFT              61508        71775    85.7%        151
   strip south of FFT              60574        74385    81.4%        148
   channel buf2-buf3                   0            0     0.0%         13
   trunk channel                   71131        99183    71.7%          0
   AHB-Lite mouth                  58222        98572    59.1%          0
   gap 1                           47741        74321    64.2%          0
   gap 2                           47873        78037    61.3%          0

The band is at 76%, against the plan's 65% (DR-06), because the netlist
holds 666,000 um2 of cells against the planned 480,000, and scan flops, taps
and the placer's repair buffers added 19%. The mouths and channels that
DR-09 was about carry no overflow. The overflow in the band and beside the
FFT store is expected to grow after the clock tree: it is the first thing to
judge in the routing run.

The ECO reserve holds 966, 966 and 961 um2 of decap cells beside the three
combiner engines' loop registers.

Not run: the clock tree, routing and anything after them.
