.. ============================================================================
.. r10_route_reserve.rst  -  global-route reserve trial, commit a4fb6d2
.. ============================================================================

==============================================
R10 Global-route reserve trial, commit a4fb6d2
==============================================

While R09's detailed route was in its second round, the global route of the
same clock-tree database (R09's ``4_cts.odb``) was run again with more of
met1 and met2 kept for the detailed router: 45% on met1, 35% on met2 and 15%
on met3 to met5, against the stock 20% on every layer. The aim was fewer of
the met1 shorts that R09's first detailed round left (72,519 of 127,545
violations).

The router's final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            221313        143220           64.71%             3 /  1 / 995
   met2            253124        169846           67.10%             1 /  3 / 258
   met3            246553        135902           55.12%             5 /  0 / 601
   met4            160623         57933           36.07%             1 /  2 / 65
   met5             32175         10581           32.89%             1 /  0 / 60

About 1,979 edges overflowed, against 40 in R09, and setup before repair was
-1.745 ns against -1.483 ns. The run was stopped during hold repair, and
commit 3dd3d64 reverts the change. The met1 shorts are not a matter of the
router's reserve alone: the rows beside the front-end pins and the FFT store
are up to 93% full (R09), which R11 addresses at placement.
