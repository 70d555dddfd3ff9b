.. ============================================================================
.. r01_synthesis_script.rst  -  first synthesis and the ABC script
.. ============================================================================

=====================================
R01 First synthesis and ABC mapping
=====================================

The first full synthesis of ``ssb_search`` at LAGS = 4 used ORFS with
``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. It
gave far more cells than the plan, most of them NAND2 and inverters:

.. code-block:: text

   118023 2.93E+06 ssb_search
    40826   sky130_fd_sc_hd__nand2_1
    13361   sky130_fd_sc_hd__inv_1
    11605   sky130_fd_sc_hd__nand3_1

Without buffers and ties that is 114,135 cells, over the 108,000 that sign-off
allows at synthesis (1.5 times the locked 72,000). The area script's
``map -B 0.9`` keeps the AIG's NAND structure. The same RTL with ABC's speed
script (``ABC_AREA = 0``), which maps to complex cells, was run beside it.

======================== ============== ==============
Figure                   ABC_AREA = 1   ABC_AREA = 0
======================== ============== ==============
Cells                    118,023        70,714
Standard-cell area       747,254 um2    663,768 um2
======================== ============== ==============

``ABC_AREA = 0`` was kept. The per-unit counts of that run stand in the README.
Every unit but the small fabric ones is larger than the plan's estimate, the
lanes (7,650 each against 4,200), the combiner (12,392 against 6,500), the
peak sorter (11,582 against 2,400) and the SSS unit (8,525 against 3,800)
most of all, because each holds several 16 x 16 or 18 x 10 products with two
register stages. LAGS = 4 is the smallest setting that meets the 16,000-cycle
figure, so it is also the one nearest the planned 36,000 cells.

The RTL was that of commit e107a7c with a sequencer draft. Not checked in
this run: timing, which the placement runs judge.
