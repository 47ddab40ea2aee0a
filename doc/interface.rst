.. ---------------------------------------------------------------------------
.. interface.rst   ports, registers and ordering rules
.. ---------------------------------------------------------------------------

===========================
Lindyhop-ACQ interface
===========================

1. Top ports
============

The ports of ``lindyhop_acq`` are listed by interface in the following
table.  Directions are the top's.  Times are at the block's pins.

=================  ====  =====  ==========  =====  ===========================================
Port               Dir   Width  Clock       Edge   Function
=================  ====  =====  ==========  =====  ===========================================
trk_valid          out   1      clk_core    east   report word valid
trk_data           out   64     clk_core    east   report word (section 4)
trk_ready          in    1      clk_core    east   the tracking manager takes the word
link_clk           out   1      forwarded   east   core clock for the link's receiver
tmark              in    1      clk_core    north  time mark, one cycle high
mark_clk           out   1      forwarded   north  core clock for the time-mark source
ring_clk           in    1      -           north  ring clock, 100 MHz
ring_rst_n         in    1      async       north  ring reset, active low
ring_in_data       in    8      clk_ring    north  ring byte in
ring_in_valid      in    1      clk_ring    north  ring byte valid
ring_out_data      out   8      clk_ring    north  ring byte out
ring_out_valid     out   1      clk_ring    north  ring byte valid
core_rst_n         in    1      async       north  core reset, active low
test_mode          in    1      -           north  test mode (0 in function)
scan_en            in    1      -           north  scan shift enable
scan_clk           in    1      -           north  scan clock, 100 MHz
scan_in            in    8      clk_scan    north  scan chain inputs
scan_out           out   8      clk_scan    north  scan chain outputs
=================  ====  =====  ==========  =====  ===========================================

The link is a valid/ready interface.  A word is transferred at a core edge
with trk_valid and trk_ready both high.  While trk_valid is high and
trk_ready is low, trk_valid and trk_data hold.  trk_valid is forced low as soon as core_rst_n falls, and
stays low until the merge leaves its reset, in the same cycle as the
slices leave theirs, three cycles after the synchronized core reset is
released.  trk_data has no reset and is unknown until the first
report.

The link and time-mark budgets (380 ps and 480 ps at the pins) are set
against the mean arrival of the core clock at the registers.  The forwarded
clocks leave with that arrival, so a neighbour times these ports from
link_clk and mark_clk.

2. Front-end macro pins
=======================

The pins of ``rf_frontend`` that the top uses are listed in the following
table.  They lie on the macro's east edge.

===============  ====  =====  =====================================================
Pin              Dir   Width  Timing at the pin
===============  ====  =====  =====================================================
clk_out          out   1      core clock root
sample_i         out   2      changes 120 ps or more, valid 620 ps at most after clk_out
sample_q         out   2      as sample_i
sample_strobe    out   1      as sample_i, high one cycle in 64, exactly 64 apart
gain             in    6      620 ps setup and 30 ps hold to clk_out, 32 in test mode
AVDD, AVSS       -     -      analog supply, M9 pins under four dedicated bumps
===============  ====  =====  =====================================================

In functional mode the gain pins carry the gain register, which is clocked
on the interface clock branch.  While ``test_mode`` is 1 every gain pin is
held at its bit of 32, the reset value of the gain word, whatever the scan
chains shift or capture.  The macro's clock keeps running and ``test_mode``
is not synchronized to it, so at each change of ``test_mode`` the macro can
take one word that mixes the old and the new gain for one cycle.
``core_rst_n`` must be low before ``test_mode`` falls and stay low for at
least four core cycles after it.  The gain register is then reset at the
first core edge after ``test_mode`` falls, so the macro sees at most one
cycle of the register's scan value before 32.

3. Register ring
================

3.1 Packets
-----------

The ring carries one byte and a valid bit per ``ring_clk`` cycle.  Each
node, the top's and one per slice, is exactly one register stage.  Bytes
pass the nodes in the order top, slice 0, 1, 2, 3, 4, 5, and then leave at
``ring_out``.  After a ring reset, ring_out_valid stays low until the reset
has travelled round the ring, so no byte from before the reset leaves.  A packet is three valid bytes in this order: command, address
and data.  Gaps with valid low may stand between bytes.  Each node counts
valid bytes modulo 3 from its reset, so software must send whole packets.

The command byte is laid out as in the following table.

=====  ==============================================================
Bits   Field
=====  ==============================================================
7      1 write, 0 read
6      done, 0 when sent
5:3    0
2:0    hop count: 0 the top, 1 to 6 slice 0 to 5
=====  ==============================================================

A node whose command has done = 0 and hop = 0 is addressed.  It forwards
the command with done set, latches the address, and on the data byte either
writes the register and forwards the data unchanged, or replaces the data
with the register's value.  A node that is not addressed forwards hop - 1 if
done is 0, and the command unchanged if done is 1.  A write to an unmapped
or read-only address is ignored, and a read of an unmapped address returns
0x00.  A packet whose hop count exceeds 6 leaves with done = 0.  The latency
from ``ring_in`` to ``ring_out`` is seven ``ring_clk`` cycles.

3.2 Top registers (hop 0)
-------------------------

The registers of the top's node are listed in the following table.  Bits
that a row does not name are ignored on a write and read 0.

=======  ==============  =======  ======  ====================================================
Addr     Name            Reset    Access  Function
=======  ==============  =======  ======  ====================================================
0x00     ID              0xA7     R       identity
0x01     CONTROL         0x01     RW      bit 0 agc_enable: AGC drives the gain word
0x02     MANUAL_GAIN     0x20     RW      bits 5:0, the gain word while agc_enable is 0
0x03     AGC_TARGET      0x55     RW      target count (plan section 5.2)
0x04     AGC_PERIOD      0x0A     RW      bits 3:0 P, a period of 2^P samples; below 8 acts as 8
0x05     EPOCH_LEN_LO    0xF0     RW      epoch length in samples, bits 7:0
0x06     EPOCH_LEN_HI    0x3F     RW      bits 15:8; a length below 64 acts as 64
0x07     SLICE_ENABLE    0x3F     RW      bit k passes samples to slice k
0x08     STATUS          -        R       bit 0 core_ready
=======  ==============  =======  ======  ====================================================

The core uses shadow copies of registers 0x01 to 0x07.  The ring side keeps
a held copy that changes only while no load request is outstanding, raises a
request level, and drops it when it sees the core's synchronized
acknowledge.  The core copies the held copy when it sees the synchronized
request.  A load is requested after every write to one of these registers,
after every ring reset, and after every core reset.  A new epoch length takes
effect at the next epoch start.  Each byte of EPOCH_LEN is loaded on its own,
so a length written as two bytes can be in force half-written for one epoch.
A change of length is followed by a time mark, which starts the new length at
once.  While agc_enable is 0 the AGC's gain follows MANUAL_GAIN, so the AGC
continues from the gain word at the pins when it is enabled again, and after a
ring reset alone.  A disabled slice receives no samples, so its
search pauses until it is enabled again.  A pause that covers a sample with
an epoch or window flag leaves that search's reports undefined.  The search
still ends, and the next search is not affected.

core_ready reads 1 once the core is out of reset and has taken its first
load.  After ``core_rst_n`` rises, the top's core_ready reads 1 within 11
ring cycles.  A slice's core_ready reads 1 within 6 ring cycles, or within 12
when its start request was pending at the reset.  For up to four ring cycles
after ``core_rst_n`` falls, core_ready can still read 1 from before the reset.

3.3 Slice registers (hops 1 to 6)
---------------------------------

The registers of each slice's node are listed in the following table.
Multi-byte values are little endian.  Bits that a row does not name are
ignored on a write and read 0.

===========  ==============  ===========  ======  ==============================================
Addr         Name            Reset        Access  Function
===========  ==============  ===========  ======  ==============================================
0x00         CONTROL         0x00         RW1     write bit 0 = 1 raises the start request; reads bit 0 = request pending
0x01         STATUS          -            R       bit 0 busy, bit 1 request pending, bit 2 core_ready, bit 3 overflow
0x02         PRN             0x01         RW      bits 5:0, PRN 1 to 32; 0 and above 32 act as 1
0x03         CODE_START_LO   0x00         RW      start chip, bits 7:0
0x04         CODE_START_HI   0x00         RW      bits 1:0 start chip bits 9:8 (1023 acts as 0), bit 4 start half-chip
0x08-0x0B    CODE_RATE       0x20000000   RW      code NCO word per sample
0x0C-0x0F    CARRIER         0x00000000   RW      carrier center NCO word per sample
0x10         DUMP_SHIFT      0x00         RW      bits 3:0
0x11         POWER_SHIFT     0x00         RW      bits 3:0
0x12         WINDOWS         0x01         RW      windows per dwell, 1 to 255; 0 acts as 1
0x13         DWELLS          0x01         RW      dwells per search, 1 to 255; 0 acts as 1
===========  ==============  ===========  ======  ==============================================

Bit 0 of STATUS, busy, reads 1 from the core's acceptance of a start,
through the code load and the wait for a window start, until the report of
the search's last dwell is formed (held or dropped).  Between two queued
searches it can read 0 for up to five ring cycles, or not at all, and bit 1
then reads 1.

Bit 3 of STATUS is the search's sticky overflow flag, which the later reports
of the search carry in bit 31.  The core's acceptance of the next start and a
core reset clear it, and a read or a ring reset does not.  Note that a search
whose last report is dropped shows the drop only in this bit, until the next
search starts.

4. Report word
==============

The report word on ``trk_data`` is laid out as in plan section 4.8.  Bits
63:61 carry the number of the slice that made it.

5. Resets
=========

The effect of each reset alone is given in the following table.

==================  ======================================================================
Reset               Effect
==================  ======================================================================
core_rst_n alone    every search aborts; held reports, queues and overflow flags clear;
                    trk_valid low; ring registers keep their values; the top's shadows
                    reload from the ring registers before the AGC and the timer run; a
                    start request still pending is acknowledged and discarded
ring_rst_n alone    ring registers return to reset values; start requests clear;
                    ring_out_valid low; the top's shadows reload with the reset values;
                    a running search finishes and reports with its own settings
==================  ======================================================================

A port takes its first transfer at the fourth edge of its clock after its
reset input rises: ``ring_in_*`` on ``ring_clk``, ``tmark`` and
``trk_ready`` on the core clock.  ``ring_in_valid`` and ``tmark`` must be low
before then.  A slice's core_ready, in its STATUS register, shows when its
core side accepts a start.

6. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==================================  ===================================================================
Meeting                             Outcome
==================================  ===================================================================
accumulator RAM, read and write     fixed schedule: word t is read in cycle t and written back a few
                                    cycles later; a read and a write never meet on one word
corner turn, writer and reader      the write goes first and the read waits a cycle; a pass reads its
                                    window's slots, which the writer reaches again only four epochs later
power RAM, read and write           one read-modify-write per power word, in order; a pass never
                                    touches a word twice in flight
ring write against the core's       settings are copied only from the held copy, which does not change
update of a setting                 while a request is outstanding; a later write raises a new request
slice setting written while a       the write is ignored and the register keeps its value
start request is pending
start written while busy            the request stays pending until the search ends, then starts; a
                                    start written while CONTROL bit 0 reads 1 joins the pending
                                    request, except at the ring edge at which the core's acknowledge
                                    clears the bit, the last at which it reads 1, where the start is a
                                    new request
merge arbitration                   round-robin at each merge point; reports of one slice leave in order,
                                    between slices the order is free
link back-pressure                  reports wait in the column queues and then in the slices; a slice
                                    whose report is still held when a later dwell ends drops the new
                                    report and sets its sticky overflow flag.  Each column queue holds
                                    two reports, shared by the column's two slices, the spine has one
                                    register at the middle merge point and one at the link, and each
                                    slice holds one report of its own
time mark                           the unfinished epoch and window are discarded; a pass already
                                    running completes; the next 20 full epochs form a window
ring reset against a start request  a request that the core has taken before the reset runs with the
                                    settings written before it, and one not yet taken is cleared.
                                    Within the crossing's few core cycles either may happen, and the
                                    settings are never mixed
==================================  ===================================================================
