===============================================================================
interface.rst  Ports, frames, registers and tables of slc
===============================================================================

1 Overview
==========

The small-wheel coincidence unit ``slc`` takes one big-wheel frame and one
small-wheel frame every bunch crossing, which is every third cycle of
``core_clk``, and sends the four highest candidates of the crossing to the
central-trigger serializer exactly 8 core cycles after the big-wheel strobe.
A 32-bit AHB-Lite slave on ``hclk`` loads the window maps and pT tables and
holds the configuration and counters. This document gives everything that is
visible at the ports and registers. The algorithm, the pipeline and the
floorplan are given in the specification (Small-wheel coincidence unit:
specification).

The block is released in four revisions: ``slc``, ``slc_eco``, ``slc_frame``
and ``slc_qual``. They have the same ports, frames, registers and tables,
except the field order of the output slots, which ``slc_frame`` changes
(section 3), and the quality-1 veto in bits 3:2 of COIN_REQ, which
``slc_qual`` adds (section 5.1).
The pins and port budgets of each revision are given in Integration notes of
slc for the top level.

2 Ports
=======

Every port is listed in the table below. Inputs on ``core_clk`` are sampled on
its rising edge, and inputs on ``hclk`` on the rising edge of ``hclk``.

================  =====  =====  ==========  ===================================
Port              Dir    Bits   Clock       Description
================  =====  =====  ==========  ===================================
core_clk          in     1      -           Core clock, 120.24 MHz
core_rst_n        in     1      async       Core reset, low active
hclk              in     1      -           Fabric clock, 50 MHz
hresetn           in     1      hclk        AHB bus reset, low active
bw_strobe         in     1      core_clk    Big-wheel frame valid
bw_bcid           in     12     core_clk    Big-wheel crossing number
bw_frame          in     144    core_clk    Eight big-wheel candidates
sw_strobe         in     1      core_clk    Small-wheel frame valid
sw_bcid           in     12     core_clk    Small-wheel crossing number
sw_frame          in     336    core_clk    Sixteen small-wheel segments
cand_strobe       out    1      core_clk    Output frame valid, one cycle
cand_bcid         out    12     core_clk    Crossing number of the frame
cand_error        out    1      core_clk    Crossing failed alignment
cand_frame        out    76     core_clk    Four output candidates
ahb_sel           in     1      hclk        HSEL
ahb_addr          in     16     hclk        HADDR, byte address
ahb_trans         in     2      hclk        HTRANS
ahb_write         in     1      hclk        HWRITE
ahb_size          in     3      hclk        HSIZE
ahb_wdata         in     32     hclk        HWDATA
ahb_ready         in     1      hclk        HREADY of the bus
ahb_readyout      out    1      hclk        HREADYOUT
ahb_resp          out    1      hclk        HRESP, 1 is ERROR
ahb_rdata         out    32     hclk        HRDATA
test_mode         in     1      static      1 in scan modes
scan_en           in     1      shift       Scan shift enable
scan_in           in     8      shift       Scan chain inputs
scan_out          out    8      shift       Scan chain outputs
================  =====  =====  ==========  ===================================

In functional operation ``test_mode`` and ``scan_en`` must be 0, and
``scan_out`` is then 0. The outputs
``cand_bcid``, ``cand_error`` and ``cand_frame`` hold their values between
strobes. ``cand_strobe`` is 0 and the other candidate outputs are 0 during and
after a core reset until the first frame is sent.

3 Frames
========

Bit 0 of every field is its least significant bit, and entry 0 of a frame sits
at its low end. Big-wheel candidate i occupies ``bw_frame[18i+17:18i]`` with
the fields below. Candidates 0 to 3 belong to sector A and 4 to 7 to sector B.

=========  =====  =====================================================
Field      Bits   Meaning
=========  =====  =====================================================
roi        7:0    Region of interest, unsigned
delta_r    11:8   Unsigned
delta_phi  15:12  Unsigned
charge     16     Charge sign
valid      17     1 when the candidate is present
=========  =====  =====================================================

Small-wheel segment i occupies ``sw_frame[21i+20:21i]`` with the fields below.

=========  =====  =====================================================
Field      Bits   Meaning
=========  =====  =====================================================
eta        6:0    Position in eta, unsigned, 0 to 127
phi        12:7   Position in phi within the sector, unsigned, 0 to 63
angle      17:13  Angle, two's complement, -16 to 15
quality    20:18  Unsigned, 0 means no segment
=========  =====  =====================================================

Output slot k occupies ``cand_frame[19k+18:19k]`` in every revision. Slot 0
holds the highest candidate. A slot whose pt field is 0 is empty, and all its
bits are 0. In ``slc_frame`` the pT code sits in the top bits of the slot, so
that the central-trigger serializer can compare slots without unpacking them.
The bits of each field in each revision are given below.

=========  ============  =========  ===========================================
Field      slc, slc_eco  slc_frame  Meaning
=========  ============  =========  ===========================================
roi        7:0           14:7       From the big-wheel candidate
pt         11:8          18:15      Output pT code, 0 marks an empty slot
charge     12            6          From the big-wheel candidate
sector     13            5          0 for sector A (candidates 0 to 3), 1 for
                                    sector B
matched    14            4          1 when the match level is 1 or more
segment    18:15         3:0        Index (0 to 15) of the best segment, 0 when
                                    unmatched
=========  ============  =========  ===========================================

4 Frame timing and alignment
============================

4.1 Big-wheel strobe
--------------------

Cycle 0 is the cycle in which ``bw_strobe`` is 1 at the port together with
``bw_bcid`` and ``bw_frame``. The strobe is accepted when it comes at least 3
cycles after the last accepted big-wheel strobe, or is the first since the
core reset ended. A strobe less than 3 cycles after the last accepted one is
dropped: it produces no output frame and increments BW_DROP_COUNT. Every
accepted strobe produces exactly one output frame, with ``cand_strobe`` at 1
in cycle 8 and ``cand_bcid`` equal to the accepted ``bw_bcid``. The latency is
therefore 8 cycles from the big-wheel strobe for every crossing, and the block
sustains one crossing every 3 cycles without a stall.

4.2 Small-wheel strobe
----------------------

A small-wheel strobe is accepted under the same 3-cycle rule, applied to
small-wheel strobes alone. A dropped small-wheel strobe increments
SW_DROP_COUNT and leaves the held frame unchanged. An accepted strobe loads
``sw_bcid`` and ``sw_frame`` into the held small-wheel frame.

SW_LEAD (0 or 1) gives the cycle in which the small-wheel frame of a crossing
arrives: cycle 0 (with the big-wheel frame) or cycle -1 (one cycle earlier).
The latency from either strobe to the output frame is therefore at most 9
cycles.

4.3 Alignment checks
--------------------

Each accepted big-wheel crossing is checked as below. A crossing that fails
any check is an error crossing. It is sent with ``cand_error`` at 1 and all
four slots empty, increments ERROR_COUNT, and sets ERROR_CAUSE.

==========  ===================================================================
Cause bit   Check
==========  ===================================================================
0 missing   A small-wheel strobe was accepted in cycle -SW_LEAD exactly
1 differs   The held small-wheel crossing number equals ``bw_bcid``
2 sequence  ``bw_bcid`` equals the successor of the last accepted big-wheel
            number: that number plus 1 in 12 bits, or 0 where this equals
            ORBIT_LEN
==========  ===================================================================

A number at or above ORBIT_LEN therefore counts on to 4095 before it wraps,
and ORBIT_LEN = 0 acts as 4096. The sequence check applies only when the previous accepted crossing since the
core reset exists and was not an error crossing. The last number is loaded
from every accepted crossing, error crossings included. Bit 1 is not set when
bit 0 is set. A crossing without its own small-wheel frame is always an error
crossing, so a dead small-wheel link never yields a good crossing from an old
frame.

The configuration used by a crossing (SECTOR_MASK, COIN_REQ, PT_THR1 to
PT_THR3, SW_LEAD and ORBIT_LEN) is the value of the registers in cycle 0 of
that crossing.

5 Registers
===========

Registers are 32 bits wide and live in the core domain. Bits not listed read 0
and ignore writes. The register space is 0x0000 to 0x7FFF. An address in it
that is not listed below gives an ERROR response, as does a write to a
read-only register. RC: a read leaves the counter unchanged, and a write of
any value clears it.

============  ===============  ======  ============  ============================
Address       Name             Access  Reset         Bits
============  ===============  ======  ============  ============================
0x0000        ID               RO      0x534C4301    31:0 block identifier
0x0004        SECTOR_MASK      RW      0x3           1:0 sector B, A masked
0x0008        COIN_REQ         RW      0x3           1:0 coincidence required
0x000C        SW_LEAD          RW      0x0           0 small-wheel lead
0x0010        ORBIT_LEN        RW      0xDEC (3564)  11:0 crossings an orbit
0x0014        PT_THR1          RW      0x4           3:0 pT code of threshold 1
0x0018        PT_THR2          RW      0x8           3:0 pT code of threshold 2
0x001C        PT_THR3          RW      0xC           3:0 pT code of threshold 3
0x0020        STATUS           RO      0x3           1:0 table port free, B, A
0x0024        ERROR_CAUSE      RO      0x0           2:0 cause of last error
0x0030        CROSSING_COUNT   RC      0             31:0 accepted crossings
0x0034        ERROR_COUNT      RC      0             31:0 error crossings
0x0038        BW_DROP_COUNT    RC      0             31:0 dropped big-wheel strobes
0x003C        SW_DROP_COUNT    RC      0             31:0 dropped small-wheel strobes
============  ===============  ======  ============  ============================

Bit 0 of SECTOR_MASK and COIN_REQ is sector A and bit 1 is sector B. While a
sector is masked its candidates are sent as empty slots, its tables are not
read by the trigger path, and its tables can be accessed from AHB. STATUS bit s
is 1 when sector s is masked and no crossing of that sector occupies its tables.
The counters are 32 bits and wrap modulo 2^32. CROSSING_COUNT, ERROR_COUNT and
ERROR_CAUSE change from cycle 3 of the crossing (cycle 0 being that of its
big-wheel strobe), and BW_DROP_COUNT and SW_DROP_COUNT from the second cycle
after the dropped strobe.

5.1 Quality-1 veto
------------------

In ``slc_qual`` COIN_REQ has the fields given below. The earlier revisions
have only bits 1:0.

=====  ========  ======  =====  =============================================
Bits   Field     Access  Reset  Function
=====  ========  ======  =====  =============================================
1:0    COIN_REQ  RW      0x3    Coincidence required, bit 0 sector A
3:2    Q1_VETO   RW      0x0    Quality-1 segments vetoed, bit 2 sector A
=====  ========  ======  =====  =============================================

While the Q1_VETO bit of a sector is 1, a small-wheel segment of quality 1
passes no threshold for that sector's candidates. Segments of quality 2 to 7
and the other sector are unaffected, and the best segment is still the one of
highest quality among those that pass. A crossing uses the value that
COIN_REQ holds in its cycle 0, as for every configuration register.

Note for software. From ``slc_qual`` on, bits 3:2 of COIN_REQ take writes and
read back, where the earlier revisions ignore them and read 0. A word with
either bit set arms the veto of its sector, so software must write 0 to bits
3:2 unless it means to veto, and a read-back check must compare bits 3:0.

6 Tables
========

Each sector has two copies of its window map (512 x 64) and two copies of its
pT table (512 x 32). The trigger path reads copy 0 for candidates 0 and 1 of
the sector and copy 1 for candidates 2 and 3, so software loads both copies
with the same contents. A copy is read only for a candidate whose valid bit is
1, in an unmasked sector. Each copy is read and written separately. The table
space is 0x8000 to 0xFFFF, decoded as below.

========  ==================================================================
Address   Meaning
========  ==================================================================
15        1 for the table space
14        Sector, 0 is A and 1 is B
13        0 for the window map, 1 for the pT table
12        Copy, 0 or 1
11:3      Window map entry, with bit 2 selecting bits 31:0 (0) or 63:32 (1)
10:2      pT table entry. Bit 11 must be 0, else the access gives ERROR
========  ==================================================================

The base addresses are therefore 0x8000 and 0x9000 for the window maps of
sector A, 0xA000 and 0xB000 for its pT tables, and 0xC000, 0xD000, 0xE000 and
0xF000 for sector B. A write of half a window word leaves the other half
unchanged. The contents after power-up are undefined and are not changed by
either reset.

A window map entry is addressed by {roi, charge} of the candidate (entry bits
8:1 are roi and bit 0 is charge) and holds the fields below. The centres have
the format of the segment field that they are compared with.

=========  ======  ===============================================
Field      Bits    Meaning
=========  ======  ===============================================
eta_c      6:0     Window centre in eta, unsigned
phi_c      12:7    Window centre in phi, unsigned
angle_c    17:13   Window centre in angle, two's complement
eta_hw1    22:18   Half-width in eta, threshold 1, unsigned
phi_hw1    26:23   Half-width in phi, threshold 1, unsigned
angle_hw1  31:27   Half-width in angle, threshold 1, unsigned
eta_hw2    36:32   Threshold 2
phi_hw2    40:37   Threshold 2
angle_hw2  45:41   Threshold 2
eta_hw3    50:46   Threshold 3
phi_hw3    54:51   Threshold 3
angle_hw3  59:55   Threshold 3
reserved   63:60   Stored and read back, not used
=========  ======  ===============================================

A pT table entry holds eight 4-bit codes, code j at bits 4j+3:4j. The pT index
of a candidate is the 12-bit value {roi[7:4], delta_r, delta_phi}. Its bits
11:3 give the entry and bits 2:0 give j.

7 AHB-Lite slave
================

7.1 Transfers
-------------

A transfer starts when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are 1
at a rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait OKAY
response. Only word transfers (``ahb_size`` = 2) to word-aligned addresses are
supported. Any other size, or ``ahb_addr[1:0]`` other than 0, gives an ERROR
response without an access. ``ahb_wdata`` is sampled in the first cycle of the
data phase.

Every other transfer is carried to the core domain and answered there. The
slave inserts wait states (``ahb_readyout`` at 0) until the core has answered,
then ends the transfer with OKAY (``ahb_readyout`` 1, ``ahb_resp`` 0, and for a
read the data on ``ahb_rdata``) or with the two-cycle ERROR response
(``ahb_resp`` 1 with ``ahb_readyout`` 0, then ``ahb_resp`` 1 with
``ahb_readyout`` 1). ``ahb_rdata`` is 0 outside the last cycle of a read with an
OKAY response. A register access takes about 10 hclk cycles, and a table access
a few core cycles more.

7.2 Table access
----------------

An access to the table space of an unmasked sector gives ERROR and leaves the
table unchanged. An access to a masked sector waits until no crossing of that
sector occupies its tables (at most 6 core cycles after the mask was set), then
reads or writes the addressed copy. Crossings accepted while a sector is masked
never read its tables, so table access and trigger reads never meet on one
memory.

7.3 Responses while a side is in reset
--------------------------------------

While ``hresetn`` is 0 the slave accepts no transfer, ``ahb_readyout`` is 1,
``ahb_resp`` is 0 and ``ahb_rdata`` is 0. A transfer that starts in the first
cycle after ``hresetn`` rises is served normally.

While the core is in reset, and until its reset has ended and been seen by the
fabric side (at most 6 hclk cycles after the core reset synchronizer releases),
every transfer that needs the core gets the two-cycle ERROR response, so the
bus never hangs. A transfer in its wait states when the core reset is asserted
ends by the fourth ``hclk`` edge after the assertion. It ends with the
two-cycle ERROR response, unless the core had answered it before the reset. The fabric side learns of the core
reset through a three-flop chain, so such an answer can still end the transfer
with OKAY, at the latest in the cycle after the third ``hclk`` edge that
follows the assertion. A read then returns the value from before the reset,
and a write has taken effect. A write that ends with ERROR because of
a core reset may or may not have taken effect. A write that had reached the
core when ``hresetn`` was asserted completes in the core, although the master
sees no response.

8 Concurrent events
===================

The outcome is fixed wherever two requests can meet on one register or
resource, as the table below gives.

=============================================  ===================================
Case                                           Outcome
=============================================  ===================================
Table access and trigger read of one table     Cannot meet: access needs the
                                               sector masked and its tables free
Mask set with crossings in flight              Crossings accepted before the
                                               write keep their unmasked outcome,
                                               the access waits for them
Mask cleared with crossings in flight          Crossings accepted before the
                                               write stay masked (empty slots)
Configuration write during a crossing          The crossing uses the values of
                                               its cycle 0, so a crossing whose
                                               strobe comes during the transfer
                                               may see the old or new value
Counter read while it counts                   The value of one core cycle within
                                               the transfer's wait states
Counter write (clear) while it counts          The clear wins and that cycle's
                                               increment is lost
Strobes of both frames in one cycle            Both are accepted as for any cycle
Core reset during an AHB transfer              ERROR, or OKAY with an answer
                                               from before the reset (7.3)
Fabric reset during an AHB transfer            Transfer abandoned, a write that
                                               reached the core completes
=============================================  ===================================

9 Resets and modes
==================

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``core_clk``. It clears the pipeline tokens and control flags,
the configuration, the counters and the output registers, and leaves the
tables unchanged. The wide data registers of the pipeline have no reset,
because no token can read them before a crossing has loaded them. While it is 0 no frame is accepted and no frame is sent. A
big-wheel strobe in the first cycle after the synchronizer releases (the third
``core_clk`` edge after ``core_rst_n`` rises) is accepted as the first crossing,
with no sequence check. Strobes of either link at the first and second
``core_clk`` edges after ``core_rst_n`` rises are ignored and counted nowhere.
The fabric side answers ERROR to transfers needing the
core while it is in reset (section 7.3).

``hresetn`` is the AHB bus reset. It is asserted asynchronously and released
synchronously to ``hclk``, and it resets only the AHB slave. A reset of one
side alone never changes a value that the other side is still sampling.

Both clocks must run while either reset is asserted. Each reset must be held
for at least the length below, which covers its synchronizers and every
handshake that it must clear.

=============  ==================  ================================================
Reset          Minimum length      Reason
=============  ==================  ================================================
core_rst_n     120 ns (6 hclk)     The fabric side sees the core reset through
                                   three flops and abandons the request before the
                                   core leaves reset and could see it again
hresetn        160 ns (8 hclk)     A request that reached the core is answered and
                                   the handshake has returned to idle before the
                                   slave can start the next one
=============  ==================  ================================================

In scan mode (``test_mode`` 1) the core reset synchronizer passes
``core_rst_n`` directly. In shift (``scan_en`` 1) every clock gate is open,
``core_rst_n`` and ``hresetn`` are both held high, and the eight chains shift
from ``scan_in`` to ``scan_out``. Chains 0 to 6 are clocked by ``core_clk``
and chain 7 by ``hclk``.
