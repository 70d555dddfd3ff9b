.. ============================================================================
.. r02_first_placement.rst  -  first placement and its long paths
.. ============================================================================

=====================================
R02 First placement
=====================================

The first global placement (RTL of commit e107a7c, ``ABC_AREA = 0``) ended at
a setup WNS of -4.73 ns and a TNS of -591 ns at the slow corner, with
placement parasitics, 5% OCV and 0.4 ns uncertainty. The failing endpoints
fell into a few groups:

.. code-block:: text

   unit        failing  WNS (ns)  worst endpoint
   u_sort          222    -4.733  u_sort/magnitude[0][95]/D
   u_sss           235    -2.701  u_sss/accumulator[2][19]/D
   u_fftmem         10    -2.392  u_fftmem/write_data[15]/D
   u_bridge          4    -1.715  hresetn -> u_bridge/u_request_sync/stage1/SET_B

The sorter's worst path is its 32-bit sum of two squares, mapped as a ripple
of 22 ``maj3`` cells of about 0.72 ns each:

.. code-block:: text

   0.614  u_sort/square_i[0][62]/Q (sdfxtp_1)
   2.254  u_sort/_17147_/X (maj3_2)
   ...    21 more maj3_2
  17.185  u_sort/magnitude[0][95]/D
  -4.733  slack (VIOLATED)

ABC maps with the typical library, where a ``maj3`` takes about half its
slow-corner delay, and was given the full 13.333 ns as its target, so ripple
chains looked fast enough to it. The SSS accumulators and the FFT write path
failed the same way. The ``hresetn`` paths are the crossing into the engine's
reset synchronizer, held to the locked 10 ns maximum delay after a 10 ns
input budget; they take buffering of the port's high fanout.

Two fixes followed in commit a7bbbea: ABC's delay target is 6.0 ns
(``ABC_CLOCK_PERIOD_IN_PS``, in the library's unit), and the sorter forms the
sum of squares over two cycles, split at bit 16. Synthesis-level timing (no
placement, ideal clocks) moved as follows:

========== ======================= =======================
Unit       Before (ns, synthesis)  After (ns, synthesis)
========== ======================= =======================
u_sort     -3.687                  -1.300 (before the split)
u_sss      -1.663                  +0.298
u_fftmem   -1.535                  +0.721
========== ======================= =======================

R03 is the synthesis of a7bbbea: 70,707 cells, 665,984 um2 of standard cells,
a core of 2,353 x 1,569 um at 43.95% utilization. Its placement is the next
run. Not checked here: hold, congestion and the density map, which the
detailed placement gives.
