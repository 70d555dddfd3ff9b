.. ============================================================================
.. clock_tree_study.rst  -  clk tree rebuilt to four levels below the trunk
.. ============================================================================

===========================================================
Clock tree study: four levels below the trunk, gates cloned
===========================================================

The engine clock ``clk`` reaches 10,783 registers and 16 SRAM clock pins
from a pin at the north-east corner. The specification limits its insertion
delay to 3.5 ns and its skew to 0.7 ns at the slow corner (design review,
DR-08). R09 measured 4.895 ns and 1.283 ns. This study rebuilds the tree in
``flow/clock_tree.tcl`` and measures it on the scan-stitched placement of
the current pass, whose stage sources equal those of commit 2f5a9a0 (the
content stamps match). Both trees below start from the same
``3_6_scan.odb``:

- Before: that pass's own ``4_cts.odb``, built by ``flow/clock_tree.tcl``
  at 2f5a9a0.
- After: ``4_cts.odb`` from this commit's ``flow/clock_tree.tcl``, built by
  ``make build/flow/results/4_cts.odb NUM_CORES=3``.

Every clock figure is from ``make check-clock CHECK_ODB=...`` (slow corner,
5% derate, placement parasitics) unless it says otherwise.

1. Where the delay went
=======================

Cell delay, not wire, made up the old tree's insertion. Each clkbuf_16
takes 0.38 to 0.69 ns at the slow corner, and every branch had eight cells
or more between the pin and the register. The latest pin of each kind
splits as follows on the before database.

=============================== ============= ============= =============
Segment (ns)                    Free-running  Gated         SRAM
=============================== ============= ============= =============
Pin and ``clock_entry``         0.687         0.687         0.687
Root cell                       0.543         0.655         -
Delay chain and macro feed      -             -             1.983
H-tree, 4 levels                1.724         -             -
Tree to the gates, 2 levels     -             1.270         -
Clock gate (sdlclkp_1)          -             0.504         -
Tree below the gate, 3 levels   -             1.584         -
Fan-out and leaf levels         1.393         -             -
Tree to the SRAM pins, 2 levels -             -             1.786
Insertion                       4.347         4.699         4.456
Of which wire                   0.178         0.233         0.381
Cells from pin to sink          8             8             12
=============================== ============= ============= =============

The free-running tree below ``clock_root`` had six levels:
``clkbuf_0`` about 600 um away at the centre of the sink region (a pure
repeater, 0.51 ns), three more H-tree levels (0.38 to 0.42 ns each), a
fan-out level driving 17 leaf cells (0.69 ns) and leaf cells of up to 52
registers (0.68 ns). The gated registers went through two tree levels to
the eight gates and three more below each gate. The trunk wire itself took
0.02 ns, so a faster trunk layer or a wider rule could not gain anything
worth having. The same trunk cell drives every branch, and placement
parasitics estimate every clock net on met3 in any case.

.. code-block:: text

   latest gated  u_sss/accumulator\[5\]\[22\]$_DFFE_PP_/CLK
     stage                              cell        cell   wire  out_at
     clock_entry                        clkbuf_16  0.558  0.020   0.667
     clock_gate_feed                    clkbuf_16  0.631  0.024   1.319
     clkbuf_0_clock_gate_feed_clk       clkbuf_16  0.538  0.006   1.880
     clkbuf_1_1_0_clock_gate_feed_clk   clkbuf_16  0.681  0.045   2.567
     u_sss/u_clock_gate/u_cell          sdlclkp_1  0.504  0.000   3.116
     clkbuf_0_u_sss\/datapath_clk       clkbuf_16  0.447  0.004   3.563
     clkbuf_2_0_0_u_sss\/datapath_clk   clkbuf_16  0.593  0.023   4.160
     clkbuf_leaf_28_u_sss\/datapath_clk clkbuf_16  0.515  0.002   4.697

2. The new tree
===============

The pin and the trunk take about 0.7 ns, which leaves 2.8 ns below the
trunk. A level takes 0.45 to 0.85 ns, so four levels fit and five do not.
The script therefore builds the tree itself rather than through
``clock_tree_synthesis``, as the following table shows, and every clock pin
sits behind the same four tree cells.

========== ==================== ============================================
Level      Cell                 Drives
========== ==================== ============================================
Root       4 x clkbuf_16        26 branch cells, all beside the root
Branch     clkbuf_16            4 clusters, up to 2 mm away
Cluster    clkbuf_16            8 leaves within 500 um
Leaf       clkbuf_16            up to 32 free-running registers, 150 um
Leaf       sdlclkp_4 (clone)    up to 10 gated registers, 150 um
Leaf       clkbuf_8             one SRAM clock pin
========== ==================== ============================================

The groups come from splitting the points at the median of the longer side
of their box. Each of the eight clock gates is cloned into leaves of its own
registers (427 gates in all, 72 for ``u_sss`` and 83 for combiner engine 0),
and every clone keeps the gate's GATE and SCE nets, so a gated register is
as deep as a free-running one. The sdlclkp_4 delay rises by about 3 ns per
pF, so a clone takes only 10 registers. The branch cells stand beside the
root, because one branch net of up to 2 mm costs less than a level of
repeaters. A single root cell took 0.64 ns with 26 branch loads, and four
take 0.47 ns.

Two steps then even out the arrivals. Leaves whose cell takes less than
0.36 ns step down a size (349 resizes in two passes). Clusters whose
earliest pin is more than 0.3 ns before the latest pin get a clkbuf_2 ahead
of them in each pass, unless that would move their own latest pin past it:

.. code-block:: text

   7159 free-running registers on 336 leaf cells
   779 leaves on 103 clusters
   103 clusters on 26 branches
   leaf sizing pass 1: 237 leaves made smaller
   leaf sizing pass 2: 112 leaves made smaller
   balance pass 1: 71 clusters start before 2.847 ns
   ...
   balance pass 5: 0 clusters start before 2.847 ns

Each gate's enable now drives up to 83 clones, so ``repair_design`` runs
before timing repair. It buffered 11 nets:

.. code-block:: text

   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 23 buffers in 11 nets.

The latest pin is now in the south-west corner, below the farthest branch:

.. code-block:: text

   latest free  u_buf2/rd_data\[11\]$_DFFE_PP_/CLK
     stage                              cell        cell   wire  out_at
     clock_entry                        clkbuf_16  0.571  0.022   0.680
     clock_root_0                       clkbuf_16  0.470  0.002   1.172
     clock_branch_0                     clkbuf_16  0.745  0.097   1.918
     clock_cluster_0                    clkbuf_16  0.646  0.003   2.661
     clock_leaf_24                      clkbuf_8   0.488  0.002   3.152

   PASS  clk insertion 3.154 ns (limit 3.50)
   PASS  clk skew 0.477 ns (limit 0.70)

3. Results
==========

The following table compares the two stage databases. Slack is after the
stage's ``repair_timing``, with placement parasitics and both corners
loaded, so hold is set by the fast corner.

===================================== ============= =============
Figure                                Before        After
===================================== ============= =============
clk insertion (ns)                    4.699         3.154
clk skew (ns)                         1.146         0.477
Earliest clk pin (ns)                 3.554         2.677
SRAM clock pins (ns)                  4.133-4.456   2.713-3.117
Cells from pin to register            8 (12 SRAM)   5, and up to 4
                                                    delay cells
Clock buffers / clock gates           699 / 8       634 / 427
Setup WNS / TNS before repair (ns)    -2.466 / -    -2.390 / -388.5
Setup WNS / TNS after repair (ns)     -0.308 / -0.8 -0.375 / -2.3
Hold WNS before / after repair (ns)   -0.231 / 0.022 -0.214 / 0.066
Hold buffers inserted                 617           25
Design area (um2, macros included)    3,003,932     3,001,953
===================================== ============= =============

The worst setup path after repair is the same in both, from
``u_sss/x0_window[0]`` into ``u_sss/accumulator[5][22]``. In the old tree
both registers hung below the SSS gate and shared six cells, so the timer
gave back 0.339 ns of reconvergence pessimism against a launch 0.436 ns
after the capture. In the new tree they share only the trunk and get
0.065 ns back against a launch 0.232 ns after the capture, so the path ends
0.067 ns worse.

The sign-off equivalence check passes on the after database (``signoff run
--only equiv`` with ``[files] odb`` pointed at it, 38 s):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 38 s
   clocks pass 10894 of 10894 registers' clocks and edges proved equal to the synthesised netlist

4. What failed
==============

Each variant in the following table was built on the same scan-stitched
database and measured the same way. The first four were measured before
timing repair, the last two after the whole stage.

============================================== ========== ======== ============
Variant                                        Insertion  Skew     Verdict
============================================== ========== ======== ============
Old tree, clusters of 100 within 200 um,       4.918      1.623    fails
``-balance_levels``
Own leaves and clones, upper tree from         4.859      1.144    fails
``clock_tree_synthesis`` (clusters of 10)
Four levels, one root cell, no balance         3.544      1.117    fails
Four root cells, balance window 0.5 ns         3.166      0.496    passes
Balance window 0.25 ns                         3.821      0.621    fails
Balance on placement and global-route          3.164      0.620    passes,
parasitics together                                                dropped
============================================== ========== ======== ============

With its own leaves as sinks, ``clock_tree_synthesis`` still built its root
buffer, three H-tree levels and a cluster level above them, five levels
below the root, and groups of gated registers without a span limit put
0.17 pF on one clone (1.0 ns). The H-tree's depth follows the number of
clusters, so larger clusters trade an H-tree level for a slower leaf. With
a window of 0.25 ns, clusters whose own pins spread by more than that kept
taking delay cells, and the latest pin rose with every pass. The window of
0.5 ns passed, but its setup WNS after repair was -0.553 ns.

5. Not checked
==============

Detailed routing, extraction and sign-off timing were not run on the new
tree. Global routing alone (the settings of ``flow/global_route.tcl``,
without its repair) gives the following clock figures, with the clock
estimated from the routes.

================================ ========== ==========
Global-route parasitics          Before     After
================================ ========== ==========
clk insertion (ns)               4.961      3.275
clk skew (ns)                    1.441      0.665
================================ ========== ==========

The routed skew is the open risk. The branch nets that pass the macros
show up to twice the wire delay of their estimate once routed, which moved
pins by up to 0.25 ns either way, and in the variants tried the skew with
global-route parasitics ranged from 0.665 to 0.849 ns. The clusters may therefore need
balancing again on routed parasitics. The cloned gates add 419 cells, and
their enables were timed only at placement. Hold at the fast corner was
read at placement parasitics only.
