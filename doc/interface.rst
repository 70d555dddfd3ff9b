.. ============================================================================
.. interface.rst  -  ports and registers of the SSB search engine
.. ============================================================================

=============================================
GADFLY-SSE SSB search engine: interface
=============================================

1. Ports
========

``ssb_search`` has the ports of the following table. Inputs are sampled and
outputs driven on the rising edge of the clock in the third column.

=============== ===== ====== ======= ==============================================
Port            Dir   Width  Clock   Function
=============== ===== ====== ======= ==============================================
clk             in    1              engine clock, 75 MHz
rst_n           in    1      async   engine reset, active low
hclk            in    1              fabric clock, 50 MHz
hresetn         in    1      hclk    fabric reset, active low, released on hclk
fe_i            in    8      clk     sample I, two's complement
fe_q            in    8      clk     sample Q, two's complement
fe_valid        in    1      clk     fe_i and fe_q carry a sample
fe_strobe       in    1      clk     SSB occasion strobe, one cycle
hsel            in    1      hclk    AHB-Lite select
haddr           in    12     hclk    AHB-Lite address
htrans          in    2      hclk    AHB-Lite transfer type
hwrite          in    1      hclk    AHB-Lite write
hsize           in    3      hclk    AHB-Lite size
hwdata          in    32     hclk    AHB-Lite write data
hready          in    1      hclk    AHB-Lite ready of the bus
hrdata          out   32     hclk    AHB-Lite read data
hreadyout       out   1      hclk    AHB-Lite ready of this slave
hresp           out   1      hclk    AHB-Lite response, 1 for ERROR
irq             out   1      hclk    interrupt, active high, level
scan_en         in    1      both    scan shift enable, 0 in functional mode
test_mode       in    1      both    test mode, 0 in functional mode
scan_in         in    16     both    scan chain inputs
scan_out        out   16     both    scan chain outputs
=============== ===== ====== ======= ==============================================

Chains 0 to 14 of ``scan_in`` and ``scan_out`` shift on ``clk`` and chain 15
on ``hclk``. In functional mode ``scan_out`` carries no information. With
``test_mode`` high every clock gate is open, so the candidates and the SSS
results differ from functional mode. The states, the flags, the timestamps
and the registers work as in functional mode, except that ``rst_n`` and
``hresetn`` act without their synchronizers and the engine side of the
register bridge is reset by ``rst_n``.

In test mode ``hresetn`` must be asserted only while ``rst_n`` is low,
because it does not reset the engine side of the register bridge.

2. Front end
============

A sample is taken in every ``clk`` cycle with ``fe_valid`` high. The
strobe is a one-cycle pulse and may come with or without a sample. Sample
index 0 of a burst is the first valid sample in or after the strobe's cycle.
The windows of a burst and the timestamps are defined in the specification,
section 6.2.

The outcome of a strobe depends on the engine state as the following table
gives.

====================================================================== ==========================================
Strobe arrives                                                         Outcome
====================================================================== ==========================================
capture armed, no burst in progress                                    starts the next burst
during a burst (strobe to the cycle of the last SSS sample, inclusive) ignored, STATUS.STROBE_LOST set
idle, search or SSS stage                                              ignored, no flag
after the 12th burst                                                   ignored, no flag
in reset of the engine domain                                          ignored
====================================================================== ==========================================

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave follows the AMBA 3 AHB-Lite protocol specification. The response to
a transfer is given in the following table. Wait states are cycles with
``hreadyout`` low at the end of the data phase.

==================================================== =============================
Transfer                                             Response
==================================================== =============================
IDLE or BUSY                                         OKAY, no wait state
``hsize`` other than 2, or ``haddr[1:0]`` not 0      ERROR
IRQ_EN (0x00C)                                       OKAY, no wait state
any other address, engine ready                      OKAY after wait states
any other address, engine domain in reset            ERROR
engine domain reset while the transfer waits         ERROR
==================================================== =============================

An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low, then
``hresp`` high with ``hreadyout`` high. A transfer through the register bridge
takes a number of wait states that depends on the clock phases. No number is
guaranteed, but it is at most 16 while the engine is out of reset.

Read data is valid in the last cycle of the data phase. Write data is taken
from ``hwdata`` during the data phase, which AHB-Lite holds stable through the
wait states. Transfers may follow each other back to back, and the slave
samples an address phase only when ``hready`` is high.

3.2 Resets
----------

``hresetn`` low ends any transfer without a response, holds ``hreadyout``
high, ``hresp`` low and ``irq`` low, and clears IRQ_EN. An access of the
engine domain that was open then is either done once or not at all, and its
result is discarded. The first transfer after ``hresetn`` rises is served
normally, with wait states until the engine side has seen the fabric leave
reset.

With ``rst_n`` low, transfers get ERROR as given in the specification,
sections 3.3 and 9.4. A write that completed with OKAY has been done exactly
once. A read that completed with OKAY returns the register's value at some
cycle between the address phase and the response, never the value of an
earlier transfer.

3.3 Interrupt
-------------

``irq`` is high while any of STATUS bits 3 to 5 is set together with the same
bit of IRQ_EN. It follows a change of a STATUS flag or of IRQ_EN within 4
``hclk`` cycles.

4. Registers
============

4.1 Map
-------

The registers of the engine domain are reset by ``rst_n`` and IRQ_EN by
``hresetn``. The registers are word-sized and word-aligned at ``haddr[11:0]``. They are
given in the following table. Unlisted addresses read 0 and ignore writes.

========== ============= ====== ======================================================
Offset     Name          Access Fields
========== ============= ====== ======================================================
0x000      ID            RO     [31:16] 0x55B5, [15:8] 0x01, [7:0] LAGS
0x004      CTRL          RW     [0] CAPTURE (W1), [1] SEARCH (W1), [2] AUTO, [3] ABORT (W1)
0x008      STATUS        RO/W1C [0] CAP_BUSY, [1] SEARCH_BUSY, [2] SSS_BUSY,
                                [3] CAND_READY (W1C), [4] DONE (W1C), [5] ERROR (W1C),
                                [6] reserved, [7] STROBE_LOST (W1C), [11:8] BURSTS
0x00C      IRQ_EN        RW     [3] CAND_READY, [4] DONE, [5] ERROR (fabric domain)
0x010      CAPCFG        RW     [9:0] PSS_DELAY, [25:16] SSS_GAP
0x014      RATE_STEP     RW     [7:0] RATE_STEP
0x018      PSS_CYCLES    RO     [19:0] cycles from search start to CAND_READY
0x040+4b   TIMESTAMP b   RO     [19:0] T_b, b = 0 to 11 (a burst that the last capture did
                                not reach keeps its earlier T_b)
0x100+16t  TRAJ t DELAY  RW     [4:0] DELAY0, [15:8] DRIFT
0x104+16t  TRAJ t FREQ   RW     [23:0] F0
0x108+16t  TRAJ t RATE   RW     [15:0] R
0x200+16c  CAND c INFO   RO     [8:0] address, [13:12] root, [24:16] N_ID1, [31] SSS_VALID
0x204+16c  CAND c MAG    RO     [31:0] magnitude
0x208+16c  CAND c PSS    RO     [15:0] P_I, [31:16] P_Q
0x20C+16c  CAND c SSS    RO     [31:0] SSS correlation, sign-extended from 25 bits
========== ============= ====== ======================================================

W1 bits start a command when written with 1 and read 0. W1C bits are cleared
by writing 1. A flag that is set and cleared in the same cycle stays set.
Fields not listed read 0. Every register resets to 0 except ID. N_ID1 and
CAND c SSS are valid only while SSS_VALID is 1.

4.2 Fields
----------

The fields that act on the engine are described in the following table.

============== ========== =====================================================
Field          Access     Function
============== ========== =====================================================
CTRL.CAPTURE   W1         arm a capture of 12 bursts
CTRL.SEARCH    W1         start a search on the buffer contents
CTRL.AUTO      RW         start the search when a capture completes
CTRL.ABORT     W1         stop any capture, search or SSS stage
STATUS.BUSY    RO         bits 0 to 2: capture, search with sort, SSS stage
CAND_READY     W1C        set when the peak sorter completes
DONE           W1C        set when the SSS stage completes. The last
                          candidate's SSS_VALID can be set a few cycles before
                          DONE.
ERROR          W1C        set when a command is rejected
STROBE_LOST    W1C        set by a strobe during a burst
BURSTS         RO         bursts completed by the current or last capture. It
                          can count the 12th burst up to one cycle before
                          CAP_BUSY falls.
PSS_CYCLES     RO         clk cycles, counted from search start and stopped at
                          CAND_READY or ABORT
============== ========== =====================================================

4.3 Requests that meet
----------------------

Where two requests meet on one register, flag or resource, the outcome is as
the following table gives.

============================================== ==================================================
Requests                                       Outcome
============================================== ==================================================
W1C of a flag and its setting, same cycle      the flag stays set
CAPTURE or SEARCH while not idle               rejected, ERROR set, nothing starts
CAPTURE and SEARCH in one write                rejected, ERROR set, nothing starts
ABORT with CAPTURE or SEARCH in one write      the abort is done, the commands are ignored
ABORT while idle                               no effect
trajectory, CAPCFG or RATE_STEP write while    accepted, the results of the capture, search
not idle                                       or SSS stage that is running are undefined
capture write and lane read of one bank        never meet: captures are refused while busy
four lane updates of one metric entry          applied in burst order, forwarded in the loop
sorter, combiner and SSS reads of one bank     never meet: the stages run one after another
candidate read from search start to the sort   previous candidates, SSS_VALID 0
candidate register read during the sort        the sorter's current content, final at CAND_READY
candidate read after an ABORT of a search      undefined until the next CAND_READY
write to a read-only register                  OKAY, ignored
access to an unlisted address                  OKAY, reads 0, writes ignored
============================================== ==================================================

A CTRL write always writes AUTO, also when its command is rejected or ignored.

A trajectory's registers are read when the parameters of a round that uses it
are computed, at most one round ahead. Firmware must not write a trajectory,
CAPCFG or RATE_STEP while the engine is not idle, because the search and the
SSS stage read them as they run and a capture takes CAPCFG when it starts.
