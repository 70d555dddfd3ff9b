.. ============================================================================
.. spec.rst  -  SSB search engine datasheet
.. ============================================================================

===========================================
GADFLY-SSE SSB search engine: specification
===========================================

1. Design
=========

``ssb_search`` finds the synchronization signal blocks (SSB) of an NR-NTN
cell from a satellite terminal. It captures the PSS and SSS windows of 12
bursts from the RF front end, searches 8 predicted trajectories, 16 lags, 3
PSS roots and 4 residual-rate hypotheses for the strongest coherent PSS sums
across the bursts, keeps the best four candidates, and finds the cell-group
identity (N_ID1) of each with an SSS correlation. Firmware loads the
trajectories and reads the candidates over a 32-bit AHB-Lite slave.

The engine is one flat block in sky130hd with eight SRAM macros. It runs on
``clk`` at 75 MHz. The AHB-Lite slave runs on ``hclk`` at 50 MHz, asynchronous
to ``clk``. The parameter ``LAGS`` sets the number of lags that each lane
correlates in one pass. It is 4 in this implementation and may be set from 3
to 6.

The main figures are given in the following table.

=================================== ==================================
Figure                              Value
=================================== ==================================
Engine clock                        75 MHz (13.333 ns)
Fabric clock                        50 MHz (20 ns), asynchronous
Bursts per capture                  12
Samples per burst                   160 PSS window, 160 SSS window
Search space                        8 x 16 x 3 x 4 = 1,536 metrics
Candidates                          4, each with its N_ID1
PSS search time                     at most 16,000 cycles
Technology                          sky130hd, 8 SRAM macros
=================================== ==================================

2. Operation
============

2.1 Normal sequence
-------------------

Firmware writes the capture settings, the rate step and the eight
trajectories, sets ``CTRL.AUTO`` and writes ``CTRL.CAPTURE``. The capture
writer then stores the next 12 bursts. Each burst starts at an occasion
strobe. When the 12th burst is stored, the search starts by itself. It runs
96 rounds (at ``LAGS`` = 4), after which the peak sorter selects the four
best metrics and sets ``STATUS.CAND_READY``. The SSS stage then runs for each
candidate and sets ``STATUS.DONE``. ``irq`` follows the enabled flags.

A search can also be started on the buffer contents by ``CTRL.SEARCH``.
``CTRL.ABORT`` stops any capture, search or SSS stage and returns the engine
to idle.

2.2 Engine states
-----------------

The engine is in exactly one of the states of the following table.

=========== ==================================== ============================
State       Entered by                           Left when
=========== ==================================== ============================
idle        reset, abort, end of capture or SSS  CAPTURE or SEARCH accepted
capture     CAPTURE accepted                     12th burst stored, abort
search      SEARCH, or end of capture with AUTO  peak sorter done, abort
sss         peak sorter done                     last candidate done, abort
=========== ==================================== ============================

A capture that ends without ``AUTO`` returns the engine to idle. A
``CAPTURE`` or ``SEARCH`` command is accepted only in the idle state. Otherwise
it is rejected: nothing starts and ``STATUS.ERROR`` is set. The buffer banks are
therefore never written from the start of a search until the end of the SSS
stage, which reads them last.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are given in the following table.

========= ================ ================ ===================================
Port      Period (func)    Period (shift)   Logic
========= ================ ================ ===================================
``clk``   13.333 ns        40 ns            engine: all units but the slave
``hclk``  20 ns            40 ns            AHB-Lite slave, bridge fabric side
========= ================ ================ ===================================

The two clocks are asynchronous. Every signal that crosses between them goes
through a two-stage synchronizer (``sync_2ff``), or is held stable while a
synchronized qualifier says it may be sampled.

3.2 Resets
----------

``rst_n`` resets the engine domain. It is asynchronous to both clocks,
asserted asynchronously and released through a two-stage synchronizer
(``reset_sync``), so the engine leaves reset at the second ``clk`` rising
edge after ``rst_n`` rises (the third if the first stage resolves late).
``test_mode`` bypasses the synchronizer.

``hresetn`` resets the fabric domain directly. It is released synchronously to
``hclk`` by the system, as AHB-Lite requires, and is timed as an AHB-Lite
input. It must be low at one ``hclk`` rising edge at least. The engine side of
the register bridge sees it through a register on ``hclk`` and a second
``reset_sync`` on ``clk``, so that every such pulse also clears the engine
side of the handshake, and the port has no path into the ``clk`` domain. In
test mode the engine side of the bridge takes ``rst_n`` instead.

3.3 Reset of one domain alone
-----------------------------

With ``rst_n`` low, the capture and any search or SSS stage are abandoned,
every engine register returns to its reset value, front-end samples and
strobes are ignored, and every AHB-Lite access gets an ERROR response once the
fabric side has seen the reset. After ``rst_n`` rises, accesses are refused
for a bounded number of ``hclk`` cycles, given in section 9.4. Strobes are
ignored until firmware arms a capture, which needs an accepted AHB-Lite write.
``rst_n`` does not clear the buffer banks, so a ``SEARCH`` after it uses the
samples stored before it, with the timestamps at 0. A capture that ``rst_n``
cuts is incomplete.

With ``hresetn`` low, the engine keeps running. An open register access is
completed by the engine or abandoned, and its result is discarded. The
fabric side holds ``irq`` low and ``hreadyout`` high. The first AHB-Lite
access after ``hresetn`` rises is served normally: if the engine side has not
yet seen the fabric leave reset, the slave holds the access in wait states
until it has (section 9.3).

3.4 Modes
---------

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1, and both clocks run at 25 MHz. ``test_mode`` bypasses
both reset synchronizers and enables every clock gate.

3.5 Scan chains
---------------

Every register is a mux flop, and the flow stitches 16 chains by location
after placement. The chains are listed in the following table.

========== ======== ================= ========================================
Chains     Clock    Length            Placement
========== ======== ================= ========================================
0 to 14    clk      718 or 719 flops  three bands of five regions, south to
                                      north and west to east
15         hclk     111 flops         the fabric registers in the south-east
========== ======== ================= ========================================

``scan_in[k]`` feeds the first flop of chain k and ``scan_out[k]`` takes the
last flop's Q. A chain runs in columns 40 um wide, alternately up and down.
Each synchronizer's first stage is followed in its chain by its own second
stage, so that it still drives nothing but that stage, and no chain ends on
it. A register that starts a crossing is never the last of a chain, because
its crossing bound would then apply to the scan output. ``scan_en`` reaches
the SCE pins through a buffer tree built by position.

4. Units
========

The units and their instances are given in the following table.

============== ================== =============================================
Instance       Module             Function
============== ================== =============================================
u_ahb          ahb_slave          AHB-Lite slave, wait states, errors, irq
u_bridge       reg_bridge         request and acknowledge handshake
u_regs         reg_file           registers, commands, status flags
u_capture      capture_writer     strobe, windows, packing, timestamps
u_seq          search_sequencer   rounds, pass parameters, stage control
u_lane0..3     search_lane        bank reads, dechirp, correlators, drain
u_comb         burst_combiner     rate rotation, metric read-modify-write
u_sort         peak_sorter        squared magnitudes, best four
u_sss          sss_unit           FFT, phase reference, SSS correlation
u_buf0..3      mem_buffer         buffer bank with its port registers
u_met0..2      mem_metric         metric bank with its port registers
u_fftmem       mem_fft            FFT store with its port registers
============== ================== =============================================

The wrappers ``clock_gate``, ``sync_2ff`` and ``reset_sync`` hold the clock
gates and synchronizers. The unit ports are those of their instances in
``ssb_search``.

5. Memories
===========

5.1 Macros and port registers
-----------------------------

The memories are given in the following table.

============= ====================================== ==========================
Instance      Macro                                  Ports used
============= ====================================== ==========================
u_buf0..3     sky130_sram_2kbyte_1rw1r_32x512_8      port 0 read and write
u_met0..2     sky130_sram_2kbyte_1rw1r_32x512_8      port 1 read, port 0 write
u_fftmem      sky130_sram_1kbyte_1rw1r_32x256_8      port 1 read, port 0 write
============= ====================================== ==========================

The macros register their inputs at the rising edge and give read data after
the falling edge. Every macro input is driven from a register in its wrapper,
and every macro output is registered in its wrapper before any logic. Seen
from a wrapper's ports, a request presented in cycle n is registered at the
end of cycle n, is taken by the macro at the end of cycle n+1, and its read
data is valid during cycle n+3 (read latency 3). A write presented in cycle n
is done in cycle n+2, and a read presented in cycle n+1 or later returns the
new data. A read of the same word presented in cycle n is not allowed. The
metric banks have one more register stage on the write port, so there a write
presented in cycle n is done in cycle n+3, a read presented in cycle n+2 or
later returns the new data, and reads of that word in cycles n and n+1 are not
allowed: the combiner forwards the value instead. Port 1 of the buffer banks
is tied inactive.

5.2 Buffer banks
----------------

Bank k holds the bursts b with b mod 4 = k. Burst b occupies words
160 x (b div 4) to 160 x (b div 4) + 159: the PSS window in the first 80 words
and the SSS window in the last 80. A word holds two samples, the even one in
bits 15:0 and the odd one in bits 31:16. A sample is {Q[7:0], I[7:0]}, I in the
low byte.

Lanes address the banks by sample. Sample address A (0 to 319 within a burst
region, plus 320 x (b div 4)) is word A >> 1, half A[0].

5.3 Metric banks
----------------

Metric bank r holds root r. A metric word is a complex sum, I in bits 15:0 and
Q in bits 31:16, both two's complement. During the PSS search the address is
{trajectory[2:0], lag[3:0], rate[1:0]}. During the SSS stage bank 0 holds the
SSS sums of candidate c at addresses 127 x c + m, for subcarrier m from 0 to
126.

5.4 FFT store
-------------

The FFT store has two halves of 128 words, half h at addresses 128 x h to
128 x h + 127. A word holds one complex value, I in bits 15:0 and Q in bits
31:16.

6. Arithmetic
=============

All arithmetic is two's complement. ``floor`` is rounding toward minus
infinity, which an arithmetic right shift gives. ``round(x)`` is
``floor(x + 0.5)``. ``sat16(x)`` clamps x to -32,768 and 32,767. The constant
tables are generated by the reference model and stand in the package
``ssb_tables_pkg``.

6.1 Sequences and tables
------------------------

The PSS sequence of root r (N_ID2 = r) is d_r(n) = 1 - 2 x((n + 43 r) mod 127)
for n = 0 to 126, with x(i + 7) = (x(i + 4) + x(i)) mod 2 and
[x(6) ... x(0)] = [1 1 1 0 1 1 0] (3GPP TS 38.211, section 7.4.2.2).

The SSS sequence of N_ID1 and N_ID2 is
d(n) = [1 - 2 x0((n + m0) mod 127)] [1 - 2 x1((n + m1) mod 127)], with
m0 = 15 floor(N_ID1 / 112) + 5 N_ID2 and m1 = N_ID1 mod 112,
x0(i + 7) = (x0(i + 4) + x0(i)) mod 2, x1(i + 7) = (x1(i + 1) + x1(i)) mod 2 and
[x(6) ... x(0)] = [0 0 0 0 0 0 1] for both (3GPP TS 38.211, section 7.4.2.3).

Both occupy the subcarriers 56 to 182 of the SS/PBCH block
(3GPP TS 38.211, section 7.4.3.1), whose centre is subcarrier 120. Element m
therefore lies in bin (m + 64) mod 128 of a 128-point FFT, and bin 63 is
empty.

The tables of ``ssb_tables_pkg`` are given in the following table.

================ ======== ================================================================
Table            Entries  Entry
================ ======== ================================================================
PSS_REF_I[r][n]  3 x 128  1 where Re s_r(n) < 0, with s_r(n) = sum over m of d_r(m) e^(j 2 pi (m - 64) n / 128)
PSS_REF_Q[r][n]  3 x 128  1 where Im s_r(n) < 0 (values within 1e-9 of zero count as positive)
NCO_COS[p]       256      round(127 cos(2 pi p / 256)), 8-bit
NCO_SIN[p]       256      round(127 sin(2 pi p / 256)), 8-bit
ROT_COS[p]       256      round(511 cos(2 pi p / 256)), 10-bit
ROT_SIN[p]       256      round(511 sin(2 pi p / 256)), 10-bit
FFT_W_RE[k]      64       round(16383 cos(2 pi k / 128)), 16-bit
FFT_W_IM[k]      64       -round(16383 sin(2 pi k / 128)), 16-bit
SSS_X0[i]        127      x0(i)
SSS_X1[i]        127      x1(i)
================ ======== ================================================================

6.2 Capture
-----------

The capture writer registers ``fe_i``, ``fe_q``, ``fe_valid`` and
``fe_strobe`` at the west edge. Only cycles with ``fe_valid`` carry a sample.
Sample index 0 of a burst is the first valid sample in or after the strobe's
cycle. The PSS window holds indexes ``PSS_DELAY`` to ``PSS_DELAY`` + 159, and
the SSS window the 160 indexes that start ``SSS_GAP`` samples after the end of
the PSS window. The burst ends with the last SSS sample stored.

The timestamp T_b of burst b is the number of valid samples from sample
index 0 of burst 0 to sample index 0 of burst b, modulo 2^20, so T_0 = 0.
Every burst must start within 2^20 valid samples (546 ms at 1.92 Msps) of
sample index 0 of burst 0.

6.3 Pass parameters
-------------------

Trajectory t has ``DELAY0`` (5 bits, unsigned), ``DRIFT`` (8 bits, signed, in
1/16 sample per burst), ``F0`` (24 bits, signed, in 2^-24 cycle per sample)
and ``R`` (16 bits, signed, in 2^-40 cycle per sample squared). Its phase is
F0 T + R T^2 / 2 cycles at time T, counted in valid samples from sample
index 0 of burst 0.

Burst b of trajectory t starts its passes at offset
s_b = clamp(DELAY0 + floor(DRIFT x b / 16), 0, 16) in its window. A pass whose
first sample has index D in its burst is given the trajectory's phase and
frequency at that sample. With T = T_b + D (21 bits, unsigned) the sequencer
computes:

- a = R x T, 37 bits signed
- start frequency f = F0 x 2^16 + a, 40 bits modulo 2^40
- g = F0 x 2^8 + floor(a / 2^9), signed
- start phase phi = floor(((g x T) mod 2^32) / 2^8), 24 bits

A PSS pass of lag group g has D = ``PSS_DELAY`` + s_b + ``LAGS`` x g, and an
SSS pass for lag l has D = ``PSS_DELAY`` + 160 + ``SSS_GAP`` + s_b + l. Every
pass therefore dechirps in the same absolute phase, so the SSS sums keep the
phase of the PSS sum that references them.

6.4 Lane dechirp
----------------

A lane pass reads K consecutive samples x(0) to x(K - 1) of one burst from its
bank, one per cycle, and runs a quadratic-phase NCO with phase P (24 bits),
frequency F (40 bits) and rate R. P(0) = phi and F(0) = f of the pass. For each sample
n:

- p = P(n) >> 16, c = NCO_COS[p], s = NCO_SIN[p]
- yI(n) = floor((xI c + xQ s) / 128), yQ(n) = floor((xQ c - xI s) / 128),
  9 bits signed
- P(n + 1) = (P(n) + floor(F(n) / 2^16)) mod 2^24,
  F(n + 1) = (F(n) + R) mod 2^40

6.5 PSS correlation
-------------------

A PSS pass for lag group g of trajectory t reads K = 128 + ``LAGS`` - 1
samples of burst b from sample address 320 x (b div 4) + s_b + ``LAGS`` x g.
For root r and lag i (0 to ``LAGS`` - 1), with A = -1 where PSS_REF_I[r][n] is
1 and +1 otherwise, and B likewise from PSS_REF_Q:

- C_I = sum over n = 0 to 127 of (A yI(n + i) + B yQ(n + i))
- C_Q = sum over n = 0 to 127 of (A yQ(n + i) - B yI(n + i))

C_I and C_Q are 18 bits signed (their magnitude never exceeds 32,640). The
pass is for lag l = ``LAGS`` x g + i.

6.6 Rate rotation and accumulation
----------------------------------

Hypothesis h (0 to 3) of burst b has the rotation index
psi(b, h) = ((h - 2) x ``RATE_STEP`` x b^2) mod 256, with w = ROT_COS[psi] and
v = ROT_SIN[psi]. An operand L (18 bits signed) is rotated to

- rI = floor((LI w + LQ v) / 2^12), rQ = floor((LQ w - LI v) / 2^12)

For the PSS search L is (C_I, C_Q). Each update writes
M = r on the first update of an entry in a job (burst 0), and
M = (sat16(M_I + rI), sat16(M_Q + rQ)) otherwise. A job is one trajectory and
one lag group. The updates of one entry are applied in increasing burst order.
Lags above 15, which the last group reaches at every ``LAGS`` but 4, are
dropped.

6.7 Search schedule
-------------------

A search runs, in order, for t = 0 to 7, for g = 0 to G - 1
(G = ceil(16 / ``LAGS``)), and for j = 0 to 2, one round: lane k passes over
burst b = 4 j + k with trajectory t and lag group g. The next round's pass
starts while the combiner drains the last one. The combiner's engine for
root r drains a round in the order: lag i (outer), hypothesis h, lane k
(inner), so the four lanes' updates of one entry come on consecutive cycles.

6.8 Peak sorter
---------------

The sorter reads the three metric banks at addresses 0 to 511 together and
forms the magnitude I^2 + Q^2 (32 bits unsigned) of each metric. It takes them
in order of address, and within an address in order of root, and keeps the
four largest. The list starts empty, and the first four metrics taken fill
it. A metric enters the list only if it is strictly larger than an
entry, so of equal magnitudes the one taken first stays ahead. Candidate 0 is
the largest. Each candidate keeps its root, address, magnitude and complex
sum in the sorter's own registers, because the SSS sums overwrite bank 0.

6.9 SSS stage
-------------

For each candidate c in turn, with trajectory t, lag l and hypothesis h from
its address and root r:

1. For b = 0 to 11, lane (b mod 4) dechirps K = 128 samples of burst b from
   sample address 320 x (b div 4) + 160 + s_b + l with the pass parameters of
   (t, b), giving y(n) (section 6.4).
2. The SSS unit writes y(n) x 32 to half 0 of the FFT store at address
   bitrev7(n), and runs seven radix-2 stages. Stage s (0 to 6) reads half
   s mod 2 and writes the other half. For each butterfly of span 2^s, with
   twiddle index k = j x 2^(6 - s) for butterfly j within its group:
   t = (floor((bI WR - bQ WI) / 2^14), floor((bI WI + bQ WR) / 2^14)),
   upper = floor((a + t) / 2), lower = floor((a - t) / 2), per component,
   where WR = FFT_W_RE[k] and WI = FFT_W_IM[k]. The output X(k), in natural
   order, is in half 1.
3. For m = 0 to 126, combiner engine 0 rotates L = 4 X((m + 64) mod 128) by
   psi(b, h) and accumulates it at address 127 c + m of bank 0, writing
   without reading for b = 0 (section 6.6).
4. After burst 11, the SSS unit reads the sums S(m) and references them to
   the candidate's PSS sum P: z(m) = floor((S_I(m) P_I + S_Q(m) P_Q) / 2^15).
   For each N_ID1 from 0 to 335 it forms
   corr = sum over m of d(m) z(m) with the SSS sequence of N_ID1 and
   N_ID2 = r, and keeps the largest. A later N_ID1 replaces the kept one only
   if strictly larger.

7. Registers
============

The registers, their fields and the outcome of requests that meet on them are
given in the interface specification, section 4.

8. Unit interfaces
==================

8.1 Lanes and sequencer
-----------------------

The sequencer loads each lane's next pass on ``par_load[k]`` with
``par_addr`` (sample address), ``par_phase`` (phi), ``par_freq`` (f) and
``par_rate`` (R), and starts it on ``pass_start[k]`` with ``pass_sss``
selecting an SSS pass. A lane raises ``lane_busy`` from ``pass_start`` until
its results are in its holding registers. At the end of a PSS pass it pulses
``res_valid`` for one cycle as the accumulators move to the holding registers.
An SSS pass streams y(n) on ``sss_valid``, ``sss_index``, ``sss_i`` and
``sss_q``, which are 0 while ``sss_valid`` is low.

The sequencer keeps ``round_traj``, ``round_group`` and ``round_index`` (j) of
the pass in flight from its ``pass_start`` until the next ``pass_start``; the
combiner latches them on ``res_valid``. The next pass starts no earlier than
the cycle after ``res_valid``.

8.2 Combiner drain
------------------

The combiner drives ``drain_lag`` to all lanes. Each lane returns, in the same
cycle, its holding registers of that lag for the three roots on
``drain_i[r]`` and ``drain_q[r]``. The combiner finishes draining a round
before the next ``res_valid``, and raises ``comb_busy`` while any update is in
its pipeline.

8.3 SSS path
------------

The sequencer starts each SSS pass only when the SSS unit asserts
``sss_ready``, and gives the header ``sss_cand``, ``sss_burst``, ``sss_rate``
with the pass. The SSS unit sends the 127 rotated-to-be values to the
combiner on ``sss_upd_valid``, ``sss_upd_index`` (m), ``sss_upd_i``,
``sss_upd_q``, with ``sss_upd_cand``, ``sss_upd_burst``, ``sss_upd_rate`` and
``sss_upd_first``. It starts the correlation of a candidate after burst 11 only
when ``comb_busy`` is low, and raises ``sss_done`` for one cycle when the
correlation of the candidate in ``sss_cand`` ends.

8.4 Metric bank port 1
----------------------

Port 1 of each metric bank is shared by the combiner, the peak sorter and
(bank 0) the SSS unit. Each requester drives its address as 0 while its read
enable is low, and the wrapper ORs the requests. The stages never overlap.

9. AHB-Lite slave and register bridge
=====================================

9.1 Transfers
-------------

The slave accepts a transfer in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY response.
Only word transfers (``hsize`` = 2) at word-aligned addresses are supported;
any other gets an ERROR response. ``IRQ_EN`` is served in the fabric domain
with no wait state. Every other register access crosses the bridge and is
held in wait states until the engine has done it. An ERROR response is two
cycles long, with ``hresp`` high in both and ``hreadyout`` low in the first.

9.2 Handshake
-------------

The bridge carries one access at a time with a four-phase request and
acknowledge handshake. The fabric side holds address, write data and
direction in registers without reset while the request is open, and the
engine side holds the read data while the acknowledge is high. The engine
does the access once per rising request: it acts on a request only after it
has seen the request low since its last reset of either kind.

9.3 Engine availability
-----------------------

The engine side sends two levels to the fabric side. ``engine_alive`` is low
only while the engine domain is in reset. ``engine_ready`` is low in reset of
either domain and goes high only once the engine side has seen the request low
after that reset. The fabric side synchronizes both. Its ``engine_ready``
synchronizer is reset by ``hresetn`` and its ``engine_alive`` synchronizer is
not, so that right after ``hresetn`` the fabric side knows whether the engine
is up but never trusts an acknowledge state from before its reset.

For a new register access the slave starts a request when the synchronized
``engine_ready`` is high and the synchronized acknowledge is low. It answers
ERROR when the synchronized ``engine_alive`` is low. Otherwise it holds the
access in wait states until one of the two holds. If ``engine_ready`` falls
while a request is open and no acknowledge has come, the fabric side drops
the request and ends the transfer with ERROR. Because ``hresetn`` also clears
``engine_ready`` through the engine side's reset synchronizer, a stale
acknowledge of a transfer cut off by ``hresetn`` can never complete a later
transfer.

9.4 Refusal window after rst_n
------------------------------

Counting ``hclk`` rising edges after ``rst_n`` rises, a transfer whose address
phase ends at one of the first 2 edges gets ERROR, and one whose address
phase ends at the 6th edge or later is served. Between the two, either
response may come, depending on the phase of the clocks and on how the
synchronizers resolve. These bounds hold in functional mode at the clock
periods of section 3.1. The ERROR bound holds when ``rst_n`` has been low for
at least two ``hclk`` periods. After a shorter pulse the fabric side may not
see the reset at all, and the transfer is then held in wait states and
served. Firmware must retry an ERROR.

10. Floorplan and clocking
==========================

10.1 Outline
------------

The outline is a rectangle of 1.5:1. The core is sized so that the
standard-cell area of the frozen netlist fills 44% of the core less the macro
area. With the 667,643 um2 of cells of the frozen netlist (R13) and
2,182,482 um2 of SRAM, the core is 667,643 / 0.44 + 2,182,482 = 3,699,852
um2, that is 2,355.66 x 1,569.44 um on the site and row grid (3,697,067 um2).
The die adds 9.66 um on each side and 10.88 um at the top and bottom for
pins, 2,374.98 x 1,591.20 um (3,779,068 um2). The outline stays fixed when
later synthesis settings change the cell area: the netlist of the SSS adder
mapping (R17, 669,576 um2) fills it at 44.21%.

10.2 Arrangement
----------------

The floorplan follows the data flow from west to east. The macros are placed
as given in the following table (lower-left corner in um).

============ ============ ========= =========== ======================================
Instance     Orientation  x         y           Place
============ ============ ========= =========== ======================================
u_buf0       MY           9.66      1,157.46    north edge, west
u_buf1       R0           713.00    1,157.46    north edge, beside u_buf0 (20 um channel)
u_buf2       R180         9.66      12.06       south edge, west
u_buf3       MX           713.00    12.06       south edge, beside u_buf2 (20 um channel)
u_fftmem     R0           40.02     596.90      west end of the band (30 um channel)
u_met0       R0           1,651.86  1,136.76    metric column, north
u_met1       MX           1,651.86  619.26      metric column, middle
u_met2       R0           1,651.86  39.66       metric column, south
============ ============ ========= =========== ======================================

The band between the buffer rows is 729 um high and holds the lanes, the
sequencer, the capture writer, the registers, the peak sorter, the SSS unit
and the combiner. The FFT store sits at the west end of the band, beside
lanes 0 and 2, so that the drain buses of all four lanes reach the combiner
in the east without passing it. Its write port's side pins face a 30 um
channel on the west edge, and the strips above and below it are 163 um and
168 um high. The trunk channel and the AHB-Lite mouth between the buffer
banks and the metric column are 256 um wide.

Gap 2 of the metric column takes the read ports of ``u_met1`` and ``u_met2``,
64 data bits read by both the combiner and the peak sorter, with their read
stages. Gap 1 takes the write ports of ``u_met0`` and ``u_met1`` and the clock
root. The column therefore keeps channels of 27 um (north), 101 um (gap 1),
163 um (gap 2), 29 um (south) and 30 um (east). The outer channels carry
only the pins of one port face each. Each SRAM has a halo of 10 um beside it and 5.44 um above and below. About
1,000 um2 of rows are held beside each combiner engine's loop registers for
the ECOs.

The pins lie as follows: the front end on the west edge north of the FFT
store, test pins on the west edge south of it, the AHB-Lite interface with
``irq``, ``hclk`` and ``hresetn`` on the south edge inside the AHB-Lite mouth,
and ``clk`` and ``rst_n`` on the north edge within 50 um of the north-east
corner.

The power grid has met1 followpins, met4 vertical and met5 horizontal straps,
with met4 to met5 connections over the macros, and is fed at the strap ends
on all four edges. The static drop is limited to 3% of each rail. The first
grid, with 1.6 um straps every 27 um on both layers, dropped 0.34% (R13),
and each of its met4 straps put a via stack on every rail, which blocked met2
and met3 where the band is most congested. The drop along the straps grows
with pitch over width, so met4 straps of 2.4 um every 106 um (2.6 times the
resistance per micron of width) and met5 straps of 1.6 um every 54.4 um
(twice) are expected to drop about 1%, a third of the limit. The first and
last met4 straps stand in the rows beside the FFT store's west channel and
the metric column's east channel, which no other strap crosses.

10.3 Clocking
-------------

``clk`` enters at the north-east corner. One clkbuf_16 beside the pin drives
the trunk, about 1 mm with double width and spacing, to the root cells at the
west mouth of gap 1.

Below the trunk every clock pin sits behind four tree cells, as the
following table shows. Each root cell drives the branch cells of one sector,
and a branch cell stands halfway between the root and its clusters, so that
the long wire is shared in a few root nets. Each clock gate is cloned at the
cluster level in place of a cluster buffer, and every clone keeps the gate's
GATE and SCE nets. A gated register is therefore as deep as a free-running
one, and an enable net reaches at most 17 gates.

========== ============================ ===============================================
Level      Cell                         Drives
========== ============================ ===============================================
Root       clkbuf_16, one per sector    up to 6 branch cells
Branch     clkbuf_16                    4 clusters or clock gates
Cluster    clkbuf_16                    up to 8 free-running leaves within 500 um
Gate       sdlclkp_4 (clone)            up to 4 leaves of its own registers within 300 um
Leaf       clkbuf_16, or clkbuf_8 for   up to 20 registers within 140 um
           10 registers or fewer
Leaf       clkbuf_16                    one SRAM clock pin
========== ============================ ===============================================

On the placement of run R13 the tree has 7 root cells, 41 branches, 75
clusters, 89 gates and 779 leaves. Branches, and then clusters and gates,
whose earliest pin comes more than 0.3 ns before the latest pin of the
unbalanced tree get a clkbuf_2 delay cell ahead of them in each pass, 146 in
all.

The root and branch nets are routed with double spacing. Every clock net
above the leaves routes on met3 to met5, and the global router puts nearly all of that wire on met3 (horizontal)
and met4 (vertical), so the placement estimate of those nets uses these two
layers. Leaf nets route on the signal layers. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``, with ``test_mode``
on SCE. ``hclk`` drives a small tree in the south-east.

The tree must keep insertion delay within 3.5 ns and skew within 0.7 ns at
the slow corner, counting the SRAM clock pins. The sign-off clocks check
also holds every register clock pin to 150 ps of slew at the typical corner,
and every port register's clock arrival to 0.5 ns of the mean. The targets
at placement are derived from these limits in the following table.

==================== ========== ========== ==================================================
Figure               Limit      Target at  Margin
                                placement
==================== ========== ========== ==================================================
Insertion (ss)       3.5 ns     3.2 ns     0.3 ns for the routed wire. The global route
                                           added 0.11 to 0.19 ns to this tree, and
                                           extraction added 0.14 ns to the global route's
                                           figure in R13.
Skew (ss)            0.7 ns     0.55 ns    The global route widened the skew by up to 0.12 ns.
Clock pin slew (tt)  150 ps     120 ps     30 ps for the routed wire of the leaf nets.
==================== ========== ========== ==================================================

A clkbuf_16 gives about 25 ps plus 0.93 ns per pF of clock slew at the
typical corner, so it reaches 150 ps at 0.134 pF. A leaf of 20 registers
(1.7 fF each) and about 250 um of wire (0.17 fF per um) loads it with about
0.08 pF, which gives 100 ps. A clkbuf_8 gives about 22 ps plus 1.57 ns per
pF, and a leaf of 10 registers loads it with about 0.045 pF, which gives
about 90 ps.

11. Timing budget
=================

At the slow corner (ss, 1.60 V, 100 C) the usable engine cycle is 13.333 ns
less 0.4 ns of uncertainty, 12.93 ns, less 5% derate on the path. A full
adder or a 4-input mux takes about 1.2 ns there, so an unbroken carry chain
of more than about eight bits needs a parallel-prefix adder or a register
stage. Every multiplier has two register stages, and every path that crosses
the band has a register at each end.

The port budgets leave the following time inside the block, as given in the
following table.

=================================== ========== =========== ================
Interface                           Budget     Clock       Inside the block
=================================== ========== =========== ================
Front end inputs                    5.3 ns     clk         7.6 ns
AHB-Lite inputs, hresetn            10 ns      hclk        9.6 ns
AHB-Lite outputs, irq               9 ns       hclk        10.6 ns
Crossings, rst_n                    10 ns max  none        10 ns
=================================== ========== =========== ================

The SRAMs have only a typical timing view, so their delays carry a 10%
derate and the SRAM read paths are estimates. ``hresetn`` reaches the
``clk`` domain only through a register on ``hclk``, because its AHB-Lite
input budget would use up the whole 10 ns crossing bound. The combiner's
loop stage keeps at least 1.5 ns of setup slack for the rounding of the
first ECO.
