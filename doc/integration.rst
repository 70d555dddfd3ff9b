.. ============================================================================
.. integration.rst  -  integration notes of the SSB search engine
.. ============================================================================

===============================================
GADFLY-SSE SSB search engine: integration notes
===============================================

1. Design
=========

``ssb_search`` is one flat sky130hd block of 2,374.98 x 1,591.20 um with eight
SRAM macros, clocked by ``clk`` at 75 MHz and ``hclk`` at 50 MHz. It has 143
signal pins on three edges, one supply pair fed at the ends of its met4 and
met5 straps, and two modes, ``func`` and ``shift``. Its function and registers
are given in the specification and the interface specification.

The block is delivered as a revision: the base, or one of the two ECO
revisions of section 8. ``make handoff`` builds the views of a revision from
its routed database (section 6). Which revisions are signed off, and by
which run, is stated in the README. Every figure below names the run and
commit that it comes from, and a figure that no record gives is left to the
views.

2. Pins and edges
=================

2.1 Placement
-------------

The pins are grouped by interface on the edges given in the following table.
Spans are measured along the edge from the south-west corner of the die.
Pins on the west edge are on met3, pins on the north and south edges on
met2. The exact position of each pin is in the LEF abstract.

============ ====== ===================== ===== =======================================
Interface    Edge   Span (um)             Pins  Ports
============ ====== ===================== ===== =======================================
front end    west   1,004.40 to 1,147.46  18    fe_i, fe_q, fe_valid, fe_strobe
test         west   438.60 to 586.90      34    scan_en, test_mode, scan_in, scan_out
AHB-Lite     south  1,406.10 to 1,641.86  89    hclk, hresetn, the AHB-Lite slave, irq
clock        north  2,336.96 to 2,363.32  2     clk, rst_n
============ ====== ===================== ===== =======================================

The front-end pins face the RF front end north of the FFT store, and the test
pins lie south of it. The AHB-Lite pins sit in the mouth between the buffer
banks and the metric column. ``clk`` is 37.10 um from the north-east corner,
beside the RF synthesizer's clock generator. These figures are from the pin
report of run R19 (commit 2d33ec3). The pin and grid scripts have not changed
since R15 (commit 4f10c02).

2.2 Port budgets
----------------

The block is timed with the port budgets of the following table. Each delay
is counted from the mean clock arrival at the block's registers, so the
top-level path outside the block may take the budget whatever the block's
insertion delay. Every input is driven by a sky130_fd_sc_hd__buf_4 and every
port carries 15 fF.

============================ ====== ============ ============ ============
Ports                        Clock  Input (ns)   Output (ns)  Mode
============================ ====== ============ ============ ============
fe_i, fe_q, fe_valid,        clk    0 to 5.3                  func
fe_strobe
AHB-Lite inputs, hresetn     hclk   0 to 10.0                 func
hrdata, hreadyout, hresp,    hclk                 0 to 9.0    func
irq
scan_in[0..14],              clk    0 to 2.0     0 to 2.0     func
scan_out[0..14]
scan_in[15], scan_out[15]    hclk   0 to 2.0     0 to 2.0     func
every port                   both   0 to 10.0    0 to 10.0    shift
rst_n                        none   10.0 bound                both
============================ ====== ============ ============ ============

The scan ports carry no information in function, and their 2 ns budget only
lets a chain start and end anywhere in the core. ``rst_n`` is asynchronous to
both clocks and is bounded to 10 ns with no hold check.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The clocks are given in the following table.

======== =============== ================ ============== ================
Port     Period (func)   Period (shift)   Uncertainty    Domain
======== =============== ================ ============== ================
clk      13.333 ns       40 ns            0.4 ns setup,  engine
                                          0.05 ns hold
hclk     20 ns           40 ns            0.4 ns setup,  AHB-Lite slave
                                          0.05 ns hold
======== =============== ================ ============== ================

``clk`` and ``hclk`` are asynchronous. Every signal between them crosses in
the block through a two-stage synchronizer, or is held while a synchronized
qualifier allows it to be sampled. No path between the two clocks leaves the
block. The block's constraints bound each crossing to 10 ns with
``set_max_delay -ignore_clock_latency`` and no hold check. A flat top-level
run must keep these bounds, and must not declare the two clocks as clock
groups or false paths between each other, because that would remove the
bounds.

3.2 Clock tree
--------------

``clk`` drives a tree from the north-east corner to every register and SRAM
clock pin. Its insertion delay is limited to 3.5 ns and its skew to 0.7 ns at
the slow corner. The routed tree, extracted by sign-off, gives 3.173 ns and
0.511 ns over 10,800 register and SRAM clock pins (run R22, commit 976b587,
check-clock), with a mean latency of 2.903 ns. ``hclk`` drives a small tree in the
south-east. The Liberty models carry the insertion delay of both clocks of
their revision at each corner (section 6.2).

4. Resets
=========

The block has one reset for each clock domain, as the following table gives.
Either may be asserted alone, in mid-traffic, and the other domain keeps
working.

========= ====== ===================================== =================================================
Reset     Domain Assertion and release                 Effect of this reset alone
========= ====== ===================================== =================================================
rst_n     clk    asserted asynchronously, released     Capture, search and SSS stage are abandoned and
                 through a two-stage synchronizer; the every engine register is reset. Front-end samples
                 engine leaves reset at the second     and strobes are ignored. AHB-Lite accesses to the
                 ``clk`` edge after ``rst_n`` rises    engine get an ERROR response once the slave has
                 (the third if the first stage         seen the reset, and for a bounded time after it
                 resolves late)                        ends (interface specification, section 3.2).
hresetn   hclk   asserted at any time, released on     The engine keeps running. An open register access
                 ``hclk`` as AHB-Lite requires, low    is done once or not at all and its result is
                 for at least one ``hclk`` edge        discarded. The slave holds ``hreadyout`` high,
                                                       ``hresp`` and ``irq`` low, and clears IRQ_EN. The
                                                       first transfer after the release is served, with
                                                       wait states until the engine side has seen it.
========= ====== ===================================== =================================================

After ``rst_n`` rises, a transfer whose address phase ends at one of the first
2 ``hclk`` edges gets ERROR, and one that ends at the 6th edge or later is
served. Firmware must retry an ERROR. ``rst_n`` must be low for at least two
``hclk`` periods for the ERROR bound to hold. In test mode both resets act
without their synchronizers, and the engine side of the register bridge is
reset by ``rst_n``. In test mode ``hresetn`` must be asserted only while
``rst_n`` is low, because it does not reset the engine side of the register
bridge.

5. Supply
=========

5.1 Grid and feed points
------------------------

The block has one supply pair, VDD and VSS. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. The grid is built as the
following table gives.

======== =========== ========= ========= =============================================
Layer    Direction   Width     Pitch     Ends at the die edge
======== =========== ========= ========= =============================================
met1     horizontal  0.48 um   row       none, rails only
met4     vertical    2.40 um   106.15 um north and south
met5     horizontal  1.60 um   54.40 um  west and east
======== =========== ========= ========= =============================================

The chip's straps must meet the block at the end of every met4 and met5 strap.
These strap ends are the supply pins of the LEF abstract, and they are the
feed points at which sign-off measures the drop. They are counted in the
following table (run R19, commit 2d33ec3, the same grid as R15).

====== =========== =========== =========== =========== =======
Net    met4 north  met4 south  met5 west   met5 east   Total
====== =========== =========== =========== =========== =======
VDD    10          10          29          29          78
VSS    9           9           29          29          76
====== =========== =========== =========== =========== =======

5.2 Power and IR drop
---------------------

Sign-off measured 115.8 mW at the slow corner on the testbench's sustained
workload (run R22, commit 976b587), about 72 mA on each rail at 1.60 V. The
static drop from the feed points was 0.494% on VDD and 0.504% on VSS at the
slow corner with 5 mW per SRAM, against the specification's 3% per rail (run
R22, commit 976b587). The figure is an estimate, since the SRAM power is the
stated figure and not a model.

The drop of the chip's grid up to the feed points adds to the block's own.
The block therefore claims 1.0% of each rail for the chip budget, about twice
its measured drop, and the top must hold the drop at every feed point to its
own limit less 1.0%. The drop of each revision is taken from its own sign-off
run into the hand-off folder (``ir.rpt``, built by ``make handoff``).

6. Timing views
===============

6.1 Views of a revision
-----------------------

``make handoff`` builds the views of one revision into
``build/handoff/REVISION``, and then checks them (section 6.4). The revision
is chosen with ``HANDOFF_REVISION`` (``base``, ``eco1`` or ``eco2``). The
views are given in the following table.

================================ ================================================================
File                             Content
================================ ================================================================
ssb_search.gds                   layout of the routed, filled database
ssb_search.lef                   abstract: outline, signal pins, strap ends as supply pins, every
                                 used layer blocked over the outline
ssb_search.v                     netlist without fill, decap and tap cells
ssb_search_CORNER.lib            timing model of the ``func`` mode at one corner
ssb_search_CORNER.spef           parasitics of the routed layout at one corner
ssb_search_func.sdc              constraints of the functional mode
ssb_search_shift.sdc             constraints of scan shift
timing_func_CORNER.rpt           worst setup and hold slack, TNS and the worst path of each path
                                 group, ``func`` mode, at one corner
ir.rpt                           static drop and power lines of the revision's sign-off run
manifest.txt                     revision, commit, database, source of the parasitics, slack at
                                 each corner and a checksum of every file
================================ ================================================================

The corners are given in the following table, slowest first. The SRAMs have
only a typical view, which every corner reads with a 10% derate on the
macros.

=============== ===================================== ========== ================
Corner          Standard cells                        RC         Used for
=============== ===================================== ========== ================
ss_100C_1v60    sky130_fd_sc_hd__ss_100C_1v60         maximum    setup, hold, IR
tt_025C_1v80    sky130_fd_sc_hd__tt_025C_1v80         nominal    clock slew
ff_n40C_1v95    sky130_fd_sc_hd__ff_n40C_1v95         minimum    setup, hold
=============== ===================================== ========== ================

The SPEF of each corner is the one that the revision's sign-off run
extracted from its final layout (``build/signoff/ssb_search/parasitics`` for
the base), because the design was signed off with exactly those parasitics.
A sign-off SPEF older than the routed database is refused. Without a sign-off
run the views extract each corner with OpenRCX and the kit's rules of that
corner's RC. ``manifest.txt`` states which source was used. The worst slack
at each corner is left to the reports of the revision, built by
``make handoff``.

6.2 Liberty models
------------------

Each model describes ``ssb_search`` as one cell in the functional mode, and
is written in an OpenROAD session that loads its own corner alone, with the
routed parasitics of that corner. A session with several corners would give
every model the slow corner's clock-to-output and hide hold misses at the
top. The model is written from the functional constraints without
``set_driving_cell``, because the timing model would otherwise add the
driving cell's delay to every arc that starts at a clock port. The top
applies its own drivers.

The models are read as follows:

- The clock pins carry the insertion delay of the block's tree as
  ``min_clock_tree_path`` and ``max_clock_tree_path``, and the top balances
  its clock to the block's registers with it.
- Each output has a ``rising_edge`` arc from its clock. The arc includes the
  insertion delay, and is indexed by the output load.
- Each input has setup and hold constraints against its clock. The crossings
  and synchronizers lie inside the block and have no arc.
- The setup arc of ``rst_n`` against ``clk`` comes from the zero input delay
  that only gives its paths a start. The top treats ``rst_n`` as
  asynchronous, with the 10 ns bound of section 2.2.

Scan shift has no model. The top times shift flat, with the netlist, the SPEF
and ``ssb_search_shift.sdc``.

6.3 Constraints
---------------

The constraints of each mode are written by ``write_sdc`` after the mode's
constraint files are read on the routed database with all three corners
loaded. They are those that sign-off reads, given in the following table.

====== =================================================== =====================================
Mode   Constraint files                                    Case analysis
====== =================================================== =====================================
func   func.sdc, ssb_search.sdc, common.sdc                scan_en = 0, test_mode = 0
shift  shift.sdc, common.sdc                               scan_en = 1, test_mode = 1, rst_n = 1
====== =================================================== =====================================

Each port delay names the register whose clock arrives nearest the mean at
every corner as its ``-reference_pin``. The written files therefore name pins
inside the block and apply to its netlist, alone or as an instance in a flat
top-level run. The crossing bounds, derates and slew limit are written with
them.

6.4 Check
---------

``make check-handoff`` checks that the views of a revision are complete and
agree with each other:

- Every view is present and not empty.
- The LEF has exactly the netlist's ports with their directions, and one
  power and one ground pin.
- The GDS has one top cell, ``ssb_search``, within the LEF outline.
- Each SPEF is of ``ssb_search`` and has the netlist's ports.
- Each Liberty model has the netlist's ports and is read by OpenSTA. The
  clock-to-output of every registered output at 15 fF falls from the slow to
  the typical to the fast corner.
- Each mode's SDC is read on the netlist without a warning, with the clock
  periods of the sign-off limits.
- Each timing report gives the worst setup and hold slack.

``make check-handoff-broken`` runs the check on two damaged copies and passes
only if it fails on both: a fast model written with the slow corner loaded,
and a LEF without ``scan_out[3]``.

7. Scan and test mode
=====================

Every register is a mux flop, and 16 chains are stitched by location after
placement. The chains are given in the following table (run R13, commit
2f5a9a0).

========== ======== ================= ========================================
Chains     Clock    Length            Placement
========== ======== ================= ========================================
0 to 14    clk      718 or 719 flops  three bands of five regions, south to
                                      north and west to east
15         hclk     111 flops         the fabric registers in the south-east
========== ======== ================= ========================================

``scan_in[k]`` feeds the first flop of chain k through a port buffer, and
``scan_out[k]`` is the last flop's Q. The tester shifts with ``scan_en`` and
``test_mode`` high and both clocks at 25 MHz, and holds ``rst_n`` high during
the shift. ``test_mode`` enables every clock gate and bypasses both reset
synchronizers. The capture cycle is taken with ``scan_en`` low. With
``test_mode`` high every clock gate is open, so the candidates and the SSS
results differ from functional mode (in the eco2 revision STATUS.SATURATED
too). The states, the other flags, the timestamps and the registers work as
in functional mode. In functional mode both pins must be held low.

8. ECO revisions
================

Two functional ECOs follow the netlist freeze. Each is a revision of its own,
built by the ECO stage from the base routed database with its macros, pins,
outline, clock tree and placement frozen, and at most 300 cells added or
moved. Its LEF therefore has the base's outline and pins, and the top can
take any revision without a change to its floorplan. The revisions are given
in the following table.

========== ================================================ =============================================
Revision   Change                                           When to take it
========== ================================================ =============================================
base       the frozen design                                until one of the changes is wanted
eco1       rotated lane results rounded to nearest in the   once the revised fixed-point model is approved
           combiner, ahead of its metric loop
eco2       sticky STATUS.SATURATED flag, set when a metric  for the next stepping
           sum saturates, cleared by writing one
========== ================================================ =============================================

Each ECO starts from the base, so either can ship alone. No routed revision
holds both. An ECO revision is signed off with its own configuration, and
``make handoff HANDOFF_REVISION=eco1`` (or ``eco2``) builds its views from
``build/eco/eco1/flow`` and its sign-off run.
