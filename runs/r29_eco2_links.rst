.. ============================================================================
.. r29_eco2_links.rst  -  run R29, ECO 2 with nearest clock and scan links
.. ============================================================================

====================================================================
R29: ECO 2 on R26's base with its registers' clock and scan mended
====================================================================

1. Run
======

R29 stages ECO 2 again on R26's routed base and its sign-off extraction,
with ``make signoff-eco2 SIGNOFF_FLAGS=--record`` and the base named by its
folder as in R28, from a fresh clone of f93a736 with an empty build folder
of its own, started at 21:27 on 25 December at 7 threads. f93a736 and its
parent 4d0d9f0 mend the choice of the new registers' clock, reset, scan link
and scan-enable leaf (R28, section 4).

2. New registers
================

The stage placed the four registers and linked them as follows (R28's
choice in brackets).

=========================================== ============================== ================================== ===============
Register                                    Clock peer                     Scan link (added length)           Scan enable
=========================================== ============================== ================================== ===============
``u_comb/g_engine[0].loop_saturated``       ``u_sort/high_q[0][1]``        ahead of ``g_engine[1].rotated_i   leaf_536, 86 um
                                                                           [15]`` (0 um)
``u_comb/g_engine[1].loop_saturated``       ``u_met1/write_data[0]``       ahead of ``g_engine[1].rotated_i   leaf_539, 74 um
                                            (``pending_data[31]``)         [8]`` (44 um; R28 1,758 um)        (leaf_544,
                                                                                                              912 um)
``u_comb/g_engine[2].loop_saturated``       ``u_met1/read_in_flight``      ahead of ``g_engine[2].history_i   leaf_187, 36 um
                                                                           [14]`` (42 um)
``u_regs/flag_saturated``                   ``u_regs/rate_table[68]``      behind ``u_regs/rate_table[116]``  leaf_126, 78 um
                                                                           (0 um)
=========================================== ============================== ================================== ===============
