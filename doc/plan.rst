.. ---------------------------------------------------------------------------
.. plan.rst   Lindyhop-ACQ specification, floorplan and clocking
.. ---------------------------------------------------------------------------

================================
Lindyhop-ACQ acquisition engine
================================

1. Overview
===========

Lindyhop-ACQ is the semi-coherent GPS L1 C/A acquisition engine of the
receiver chip.  It takes 2-bit I and Q samples at 16.368 Msps from the RF
front-end macro and searches six satellites at once.  Each of six identical
slices searches one PRN over 32 half-chip code phases and four Doppler bins
500 Hz apart.  Millisecond correlations are collected over 20-epoch windows,
tested against five bit-edge hypotheses, transformed by a 32-point FFT across
epochs, and summed in power over the windows of a dwell.  At the end of each
dwell a slice reports its largest power sum with its hypothesis, code phase,
Doppler bin and fine frequency, and a noise estimate.  The reports leave on a
64-bit valid/ready link to the tracking manager.  Settings and status travel
on an 8-bit register ring.

The block is built in ASAP7 at a core clock of 1.0476 GHz (954.6 ps), 64 times
the sample rate, in two levels: the slice partition ``acq_slice``, hardened
once and placed six times, and the top ``lindyhop_acq``, which holds the
front-end macro, the sample capture and broadcast, the epoch timer, the AGC,
the peak merge and the top's ring node.

The method of testing several bit-edge hypotheses over a window and of
resolving frequency by an FFT across coherent sums follows the reference
document on weak GNSS signal acquisition with bit-edge hypotheses, section
III (description of the algorithm).  The serial search over code phase and
Doppler bins follows *A New Fast Acquisition Algorithm for GPS Receivers*,
section 2.1.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks of the block are listed in the following table.

================  ===========  ==========================  ==================================
Clock             Period       Source                      Reaches
================  ===========  ==========================  ==================================
``clk_core``      954.6 ps     ``u_frontend/clk_out``      every core register, six slices
``clk_ring``      10 ns        port ``ring_clk``           ring nodes in the top and slices
``clk_scan``      10 ns        port ``scan_clk``           every register, shift mode only
``clk_frontend``  954.6 ps     ``u_frontend/clk_out``      the macro alone, shift mode only
================  ===========  ==========================  ==================================

The core and ring clocks are asynchronous.  The core clock is not a port of
the top.  It leaves the block only as the forwarded clocks ``link_clk`` (east
edge, beside the link) and ``mark_clk`` (north edge, beside the time mark),
which are taken from the main branch of the core tree.

2.2 Modes
---------

Two modes are timed.  In ``func``, ``test_mode`` and ``scan_en`` are 0.  In
``shift``, both are 1 and ``clk_scan`` reaches every register through one
clock mux at each tree root of the top.  The macro's own clock runs on in
shift as ``clk_frontend``, asynchronous to ``clk_scan``, and reaches only the
macro.  At the slice, ``clk_scan`` is
created on both ``clk`` and ``ring_clk`` in shift mode, because the top's
muxes feed the one scan clock into both trees.  The flow's constraints leave
``test_mode`` and ``scan_en`` free so that gated registers and shift paths
are timed and repaired.  Only the sign-off mode files hold them by case
analysis.

2.3 Resets
----------

The core and ring domains have their own reset inputs, ``core_rst_n`` and
``ring_rst_n``.  Each is asserted asynchronously and released through a
two-stage synchronizer in the top, and then acts as a synchronous reset in
its domain.  Registers use synchronous reset, because no ASAP7 scan flop has
an asynchronous one.  The synchronizers' stages and the link reset stage
below are the only flops with an asynchronous clear, and they stand outside
the scan chains.

The core reset reaches each slice through as many register stages as the
sample broadcast, so the first broadcast sample after a reset never meets a
slice still in reset.  The ring reset enters the ring at the top's node and
travels along the ring beside the data, one stage per node.
``ring_out_valid`` is also forced low at once by the top's raw ring reset,
and held low by the synchronized ring reset, which the raw reset clears,
until a ring edge has shut the exit for the reset's trip round the ring, so
a pulse with no ring edge inside lets no byte out.  The raw reset's pin
stands next to the port's in the ring group.  Both paths are bounded by
the 10 ns of the ring interface, and leave 4.97 ns from the pin and
4.96 ns from the synchronizer (runs/R31).

``trk_valid`` must fall as soon as ``core_rst_n`` falls.  Up to release 1.3
the link's valid was gated by the synchronized core reset itself, which
comes from the synchronizer beside the front-end macro in the west column.
The output was then timed from that synchronizer, across 566 um of the die
to the east edge (runs/R26), and a layout with the link pins at their fixed
places missed setup on that path (runs/R25, section 5).  From release 1.4 a
link reset stage beside the link register gates the port.  The synchronized
reset clears it asynchronously, and it is set at the next core edge after
the reset is released, two edges before the merge leaves its reset.  The
port is then timed from two registers next to its pin, and the path across
the die ends at the stage's clear pin, where it is checked for recovery
over a whole cycle.

A port accepts transfers from the fourth clock edge of its domain after its
reset input rises.  The synchronizer releases the reset after two edges, or
after three when its first stage resolves late, so the fourth edge is the
first that is safe in both cases.  ``ring_in_valid`` and ``tmark`` must stay
low until then.

What a reset of one domain alone does is given in doc/interface.rst, section
5.

3. Data flow
============

3.1 Top
-------

Samples flow from the front-end macro in the southwest corner, through the
capture registers beside its pins, along a spine between the two rows of
slices, and into each slice.  Reports flow back along the spine to the link
ports on the east edge.  The top's units are listed in the following table.

================  =========================================================
Unit              Function
================  =========================================================
``fe_capture``    registers the macro's samples and strobe at its pins and
                  drives its gain word, on the interface clock branch.  It
                  holds the gain pins at 32 while ``test_mode`` is 1
``agc``           counts magnitude bits over a period of 2^P samples and
                  steps the gain word toward a target, or holds the manual
                  gain
``epoch_timer``   counts samples per epoch, epochs and 20-epoch windows,
                  and restarts on a time mark
``broadcast``     carries sample, strobe, epoch and window flags to the six
                  slices through the same number of registers
``peak_merge``    a two-entry queue per slice column and a registered chain
                  along the spine to the link, round-robin at every merge
                  point, slice number in bits 63:61
``top_regs``      the top's ring node and the shadow crossing of its
                  settings into the core domain
``clock_reset``   scan clock muxes, reset synchronizers, forwarded clocks
================  =========================================================

3.2 Broadcast
-------------

Every slice receives each sample through four register stages: the capture
register at the macro pins, a register at the west end of the spine, one
register per slice column along the spine, and the slice input register.
The requirement allows six.  The epoch timer works on the captured sample
and adds the epoch and window flags at the second stage.  Slice enable gates
each slice's valid at the third stage.

3.3 Slice
---------

The slice pipeline is listed in data order in the following table.

================  ================  ===========================================
Unit              Rate              Function
================  ================  ===========================================
``slice_input``   every sample      slice input register of the broadcast
``code_gen``      every sample      C/A code of the PRN, a code NCO and a tap
                                    register of NUM_PHASES half-chips
``carrier_nco``   every sample      four carrier phases, mixing tables
``correlator``    every cycle       read, saturating add and write-back of one
                                    accumulator word
``epoch_dump``    each epoch start  rounding, clamp and transfer to the corner
                                    turn, while the new epoch starts from zero
``corner_turn``   32 writes an      24-epoch ring in three 256x64 RAMs, read
                  epoch             by cell for each window
``hyp_lane`` x5   one point a       sign flip, 32-point FFT, power and
                  cycle             saturating sum in its own 256x128
``peak_tracker``  each power store  largest sum and noise sum of the dwell's
                                    last window
``search_ctrl``   core clock        start handshake, arming, window counting,
                                    dwells and the report
``slice_regs``    ring clock        the slice's ring node
================  ================  ===========================================

4. Slice arithmetic
===================

This section is the bit-exact definition that the reference model
(model/) and the RTL both follow.  ``NUM_PHASES`` is the number of code
phases, 32 in this build (24 to 32 accepted).  A cell is one code phase and
one Doppler bin, cell = 4 x phase + bin, so there are 4 x NUM_PHASES cells.

4.1 Samples
-----------

Each 2-bit component is sign and magnitude.  Bit 1 set means negative, and
bit 0 set means magnitude 3, so the values are +-1 and +-3.

4.2 Search start
----------------

A start latches the slice's settings and loads the code generator, which
takes exactly 4,096 core cycles whatever the start chip.  On an idle slice
the load starts at most 16 core cycles after the ring edge at which the
slice's node takes the CONTROL write.  The slice then waits for the next
sample that carries a window start, natural or after a time mark.  That
sample is sample 0 of the search, and its accumulators start from zero.  A
window start that reaches the slice input register less than 4,096 core
cycles after that ring edge is never sample 0, and the first one 4,112 or
more cycles after it is, if none came between.

From then on, a sample that starts an epoch dumps the epoch just ended.  A
restart after a time mark clears the accumulators without a dump and
discards the partial window.  A window is the 20 epochs dumped between two
natural window starts, and is processed once the dump of its 20th epoch is
complete.  A restart does not move the code and carrier NCOs, which keep
running, and a dump clamp inside a discarded partial window does not set the
saturation flag.

4.3 Code
--------

The C/A Gold code uses G1 = 1 + x^3 + x^10 and G2 = 1 + x^2 + x^3 + x^6 +
x^8 + x^9 + x^10, both all ones at chip 0, and the standard phase-selector
taps of PRN 1 to 32.  Chip bit 0 counts as +1 and bit 1 as -1.  The code is
indexed in half-chips k from 0 to 2045.

With K0 = 2 x start chip + start half-chip, tap p of the tap register holds
the half-chip (K0 - p) mod 2046 at sample 0.  The code NCO is a 32-bit phase,
0 at sample 0, that adds CODE_RATE after each sample.  Each carry out is one
half-chip step, in which every tap takes the value of the tap before it and
tap 0 takes the next half-chip.  The reset rate 0x20000000 gives one
half-chip every 8 samples, which is 1.023 Mchip/s.

4.4 Carrier
-----------

Four 32-bit phases, one per Doppler bin b, start at 0 at sample 0 and add
CARRIER + OFFSET(b) after each sample, with OFFSET(b) = (2b - 3) x 65,601.
One unit of 65,601 is 250 Hz at 16.368 Msps, so the bins lie at -750, -250,
+250 and +750 Hz from the center.  The top four phase bits index the tables
below.

================  ======================================================
Table             Values for index 0 to 15
================  ======================================================
COS               7 6 4 1 -1 -4 -6 -7 -7 -6 -4 -1 1 4 6 7
SIN               1 4 6 7 7 6 4 1 -1 -4 -6 -7 -7 -6 -4 -1
================  ======================================================

The mixed sample of bin b is mI = sI x COS + sQ x SIN and mQ = sQ x COS -
sI x SIN.  Both are even and lie within +-30.

4.5 Correlator and dump
-----------------------

Accumulator word j of the 64x64 register file holds cells 2j (bits 31:0) and
2j+1 (bits 63:32), each with I in its low and Q in its high 16 bits, so one
code tap serves both cells of a word.  For each sample, each cell's I and Q
add the code tap times the mixed sample of its bin, and saturate at +-32,767.
The RAM is read and written in every cycle of each 64-cycle sample period in
a fixed order, and no word is read and written in the same cycle.

At an epoch start each cell's value is rounded and clamped to 8 bits.  With
shift s = DUMP_SHIFT, the rounded value is (x + 2^(s-1)) >> s (arithmetic)
for s > 0 and x for s = 0, clamped to +-127.  The clamp is symmetric, so a
later sign flip is exact.  A clamp sets the dwell's saturation flag.  The
word written back holds zero plus the product of the new epoch's first
sample.

4.6 Corner turn
---------------

Dumped epochs go to 24 slots in three 256x64 RAMs, slot s in RAM s div 8 at
address 32 x (s mod 8) + cell div 4.  A word holds four cells of one epoch,
cell 4w + k in bits 16k+15:16k with I in the low byte.  The slot counter is
0 at the search start and advances by one, modulo 24, for each dumped epoch.

A window's pass reads, for every cell in order, epochs 0 to 19 of the window
and emits 32 points, x[0..19] from the RAM and x[20..31] zero.  Writes have
priority over reads, and points are emitted only when valid.  A pass must
finish before the writer reaches its slots again, which leaves four epochs.
At the least epoch length of 64 samples that is 16,384 cycles, against about
4,200 for a pass.

4.7 Hypothesis lanes
--------------------

Lane h (0 to 4) negates the points from epoch 4h on.  It then computes a
32-point radix-2 decimation-in-frequency FFT in five stages, natural order
in and bit-reversed order out.  At stage s the span is L = 16 >> s, and for
each block of 2L points and n from 0 to L-1 the pair a = u[n], b = u[n+L]
becomes u[n] = a + b and u[n+L] = (a - b) x W32^(n x 2^s).  The twiddle
W32^k has WR = round(1024 cos(2 pi k/32)) and WI = round(-1024 sin(2 pi
k/32)), rounded half away from zero.  A complex product is
((ar wr - ai wi + 512) >> 10, (ar wi + ai wr + 512) >> 10) with arithmetic
shifts.  Every value fits 16 bits, so no stage scales.

Output position i holds bin k = bitreverse5(i).  The 16 central bins (k = 0
to 7 and 24 to 31) are kept in output order.  The first eight form half 0
(bins 0, 24, 4, 28, 2, 26, 6, 30 in slots 0 to 7), the next eight half 1
(bins 1, 25, 5, 29, 3, 27, 7, 31).  The fine bin number is f = k + 8 for k <
16 and f = k - 24 otherwise, so f = 8 is the Doppler bin's own frequency and
one step is 1/32 of the epoch rate.

The power of a bin is (Xr^2 + Xi^2) >> POWER_SHIFT, limited to 65,535.  Each
lane's 256x128 RAM holds at address 2 x cell + half the eight slots of a
power word, slot m in bits 16m+15:16m.  The first window of a dwell stores
the power.  Later windows store the saturating sum of the old word and the
power.  A stored 65,535 sets the dwell's saturation flag.

Summing each hypothesis across windows keeps the whole signal only when the
data bit edge falls on a window start.  With an edge at epoch 8 and half of
the bits changing sign, the best sum keeps 52% of the signal power (2.8 dB
lost), and 3.0 dB with the edge at epoch 10.  The reference document keeps
the maximum of each window instead, which loses nothing.  The loss lies
between 0 and 3 dB by edge position.

4.8 Peak tracker and report
---------------------------

Over the words stored in the dwell's last window, the peak is the largest
value.  Ties go to the smallest (cell, half, hypothesis, slot) in that
order.  The noise estimate is the sum of all values stored in that window,
over the five lanes, shifted right by 2.

The report fields are listed in the following table.

=========  ==============================================================
Bits       Field
=========  ==============================================================
15:0       peak power
18:16      hypothesis, 0 to 4
23:19      code phase, 0 to NUM_PHASES-1
25:24      Doppler bin, 0 to 3
29:26      fine bin, 0 to 15
30         saturation in the dwell (dump clamp or stored 65,535)
31         overflow, sticky since the search started
59:32      noise estimate
60         0
63:61      slice number, inserted by the top
=========  ==============================================================

A slice holds one report until the top takes it.  If a later dwell finishes
first, the new report is dropped and the sticky overflow flag is set.  The
dwells of a search follow each other without a gap.

5. Top arithmetic
=================

5.1 Epoch timer
---------------

The timer counts captured samples.  A sample that starts an epoch carries
the epoch flag, and every 20th epoch start also the window flag.  The epoch
length comes from the shadow of EPOCH_LEN (reset 16,368, least 64), and a
new length takes effect at the next epoch start.  A time mark sampled at a
core edge restarts the count, and a restart is an epoch start, so a new
length takes effect there too.  The first sample captured at that edge or
later starts a new epoch and window and carries the window flag without the
epoch flag, which the slices read as a restart, unless it also ends the 20th
full epoch of a window: that sample is the window's natural start and
carries both flags, and the count restarts there.  After a core reset the
timer starts with such a restart at the first sample after the first shadow
load.

5.2 AGC
-------

Over each period of 2^P samples (P = 8 to 15) the AGC counts the magnitude
bits that are set, in I and Q, so the count lies between 0 and 2^(P+1).  The
count shifted right by P - 7 (0 to 256) is compared with AGC_TARGET.  A
larger count lowers the gain word by one, a smaller one raises it by one,
within 0 to 63.  The reset target of 0x55 (33%) is the usual share of
magnitude bits for a 2-bit quantizer.  With agc_enable at 0 the gain word is
MANUAL_GAIN.  The gain word resets to 32.

6. Sizes and floorplan
======================

6.1 Cell counts
---------------

The synthesis of both levels gives the counts in the following table (slow
corner, LVT and RVT cells, flip-flops before the scan swap, macros left
out).  ``NUM_PHASES`` moves the slice's count by less than the synthesis
noise, because the five FFT lanes, whose size does not depend on it, hold
most of the cells.  At release 1.0 the counts at 32 and 24 phases differed
by 17 cells, less than the 176 cells by which two syntheses at 32 phases
differed over small lane edits (runs/R01), so neither setting comes nearer
the estimate.  ``NUM_PHASES`` stays at 32, the planned value, which keeps
the full 16-chip search window.

=============  ==========  ==========  =========  ===================================
Level          1.1 cells   1.2 cells   Registers  Note
=============  ==========  ==========  =========  ===================================
acq_slice      39,678      30,081      6,998      32 phases, 416 clock gates built
lindyhop_acq   3,375       3,367       862        slices and macro as black boxes
whole block    241,443     183,853                six slices and the top
=============  ==========  ==========  =========  ===================================

The planned sizes of about 25,000 cells per slice and 13,000 for the top are
corrected to 30,100 and 3,400.  The kinds of cells of release 1.1 and the
syntheses that led to 1.2 are in runs/R19.  In 1.1 a slice held 3,235
multiplexers that fed registers their own values back under the FFT lanes'
enables, and 2,899 inverters that each stood alone behind a flip-flop, since
every ASAP7 flip-flop has only an inverted output and every register keeps
the polarity that the RTL gives it.  Release 1.2 builds clock gates from the
enables (section 7.7), which removes the multiplexers, and writes the FFT
delay lines with every odd tap inverted (section 10), which removes the
inverters between taps.  Of the remaining 30,081 cells, 6,998 are flip-flops,
429 are clock gates, 843 inverters still stand alone behind flip-flops
(before logic, other registers, SRAM pins and ports), and the rest is the lanes' arithmetic, the
correlator and the peak tracker.  Letting registers store their complement
would save about 290 more cells, but the sign-off register comparison
cannot then pair them with the RTL's registers (runs/R19), so polarity
stays as written.  The
top's units hold only capture, control and the merge, whose estimate of
3,000 to 5,000 cells was right.  No SLVT cell is used at either level.

6.2 Slice
---------

The slice holds nine SRAMs with their pins on M4 along one long side: five
256x128 (16.72 x 84 um), three 256x64 (16.72 x 42 um) and one 64x64 register
file (8.36 x 28 um), 9,363 um2 in all, with 574 um of pin edge.  Two 256x128
stand on each long (west and east) side with their pins facing inward.  The
fifth 256x128, the three 256x64 and the 64x64 form a back-to-back column in
the middle, so that each of the two logic channels faces pin edges on both
sides.  The 64x64 sits at the north end of the middle column, next to the
correlator and the port edge.

The outline is sized for 52% utilization, counting cells (flip-flops at their
scan size), taps and SRAMs over the core.  In release 1.2 the core is 150.98
x 187.38 um (28,291 um2), of which the SRAMs take 9,363 um2, the taps 105 um2
and the cells 5,250 um2, so the utilization at the floorplan is 52.0%.  The
die adds 0.54 um on every side, 152.06 x 188.46 um (28,658 um2).  Releases
1.0 and 1.1 had a core of 154.66 x 193.32 um for 6,078 um2 of cells.
Back-to-back SRAMs stand 0.216 um apart, because each one's M4 supply
stripes would otherwise break spacing to its neighbour's obstruction.  The
core is derived at an aspect of 1.24, which comes to 1.241 on the site and
row grid, within the 1.3:1 read as "near square" and no longer than 1.1's
1.250.  Every
signal pin lies on the north edge, which faces the spine in the bottom row
(R0) and, mirrored, in the top row (MX).  Signals route on M1 to M6, and the
supply pins are the M6 straps.

6.3 Top
-------

The top is a west column, which holds the front-end macro in its southwest
corner and the top's ring node, timer and north ports above it, and two rows
of three slices on either side of the spine.  The macro sits 10 um inside the
southwest corner, and its 10 um keep-out lies wholly inside the die, so the
west column is 170 um wide.  The capture registers and the AGC sit just east
of the keep-out, level with the macro pins.  The merge queues sit in the
spine beside each slice column, and the merge chain ends at the link ports on
the east edge.  Channels between slice columns are at most 12 um.

The requirements' "roughly 3:2" is read as within 15% of 1.5 (1.275 to
1.725).  In release 1.2 the slice's abstract is 152.06 x 188.46 um.  Three
columns with a channel of 10.37 um beside each and the 170 um west column
give a width of 665.28 um.  The rows below and above the slices are 4.32 um
and 5.94 um deep, as the 3:2 target asks, and the die is 397.44 um high
(264,409 um2).  The aspect is 1.674, 11.6% from 1.5.  The slices' corners
stay on the 2.16 um row pair, which with the slice's height of 188.46 um
leaves a spine of 10.26 um, the largest height on that step within the 12 um
limit.  Releases 1.0 and 1.1 had a die of 676.08 x 403.92 um with a 10.80 um
spine.

Only M7 crosses a slice, so every east-west net of the top runs in the
spine.  The 10.80 um spine of release 1.1 held 279 tracks on M2, 225 on M4
and 168 on M6, 672 in all, and its placement had 181 nets across the middle
of the west slice column, 283 across the middle column and 213 across the
east column, with the scan chains stitched, so the busiest cut used 42% of
the tracks.  The 10.26 um spine of release 1.2 has about 5% fewer tracks in
proportion to its height, and the same nets cross it.  Its cuts were not
counted again.  Its global route ended with one track of overflow on one
edge, as the routes of 1.1 did, and detailed routing left no violation
(runs/R20).

6.4 Pins
--------

Chip integration keeps a block's pins where they are from release to
release, so every signal pin of both levels stands at a fixed place.  Up to
release 1.3 the pin placer set each group within a span, and it placed the
group by the netlist, so the top's east group moved 0.288 um south when the
slice's views changed in 1.3.  From release 1.4 each floorplan script holds
a pin table, with each group's edge, layer, first pin and ports in order,
and places every pin from it.  The places are those of release 1.2.  The
pins of a group follow one another at 0.096 um, every second track of M4 or
M5, and each pin is 0.024 um wide and 0.084 um deep.  The floorplan checks
compare every pin's layer and shape with the table.

The groups of the top are given in the following table.  The link group
lies within the spine (y 192.780 to 203.040 um), level with the link
register, and the other groups lie on the north edge above the west column,
each over the units that it serves.

======  =====  =====  ===================  ====================================================
Group   Edge   Layer  First pin (um)       Ports, in order
======  =====  =====  ===================  ====================================================
link    east   M4     y 194.704            ``link_clk``, ``trk_ready``, ``trk_valid``,
                                           ``trk_data[0]`` to ``[63]``
test    north  M5     x 49.260             ``scan_clk``, ``test_mode``, ``scan_en``,
                                           ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
reset   north  M5     x 61.164             ``core_rst_n``
ring    north  M5     x 127.308            ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                           ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``,
                                           ``ring_out_data[0]`` to ``[7]``
mark    north  M5     x 146.028            ``mark_clk``, ``tmark``
======  =====  =====  ===================  ====================================================

The slice's groups lie on its north edge, which faces the spine, as given
in the following table.  The broadcast group stands above the correlator,
and the report group above the peak tracker.

==========  =====  ===================  ============================================================
Group       Layer  First pin (um)       Ports, in order
==========  =====  ===================  ============================================================
broadcast   M5     x 47.916             ``rst_n``, ``bc_valid``, ``bc_epoch``, ``bc_window``,
                                        ``bc_i[0:1]``, ``bc_q[0:1]``
clocks      M5     x 54.636             ``clk``, ``ring_clk``
report      M5     x 76.332             ``rpt_ready``, ``rpt_valid``, ``rpt_data[0]`` to ``[63]``
ring        M5     x 98.892             ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:7]``,
                                        ``ring_out_rst_n``, ``ring_out_valid``, ``ring_out_data[0:7]``
test        M5     x 124.716            ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
==========  =====  ===================  ============================================================

6.5 Power
---------

The top routes signals on M1 to M7.  M8 and M9 carry only supply.  The
core supply enters at an array of M9 bump pins on a 40 um grid, and each
slice is joined from M8 through M7 to its M6 straps.  No core strap, cell or
top signal enters the macro's keep-out.  AVDD and AVSS are M9 pins of the
macro under its four dedicated bumps, which lie on the same 40 um grid at
(65, 25), (105, 25), (65, 65) and (105, 65) um from the die's southwest
corner.

The IR-drop limit of 3% per rail is shared between the levels, whose drops
add: 2.5% for the top, from the bumps to the slice pins and the top's cells,
and 0.5% inside a slice, which is fed over its whole M6 strap set.  The SRAM
power assumed for the drop is 4 mW per 256x128, 2.5 mW per 256x64 and 3 mW
per 64x64.

6.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a small logic fix after
the layout is frozen can be made in the metal layers alone.  Every group
holds the cells of the following table, all of the first threshold (LVT),
as the registers are.  Each input is tied to one of the group's two tie
cells and each output is left open.

========  =========  ===========  ====================================
Kind      Cell       Area (um2)   Use
========  =========  ===========  ====================================
inv1      INVx1      0.044        an inverted enable or select
inv4      INVx4      0.087        a stronger inverter on a longer net
buf2      BUFx2      0.073        a repeater for a moved or added load
buf4      BUFx4      0.102        a repeater for the top's longer nets
nand2     NAND2x1    0.087        an added AND term
nor2      NOR2x1     0.087        an added OR term
aoi22     AOI22x1    0.146        a changed two-term condition
oai22     OAI22x1    0.146        a changed two-term condition
xor2      XOR2x1     0.175        a polarity under control, a compare
ao22      AO22x1     0.131        a 2:1 multiplexer, with inv1 on the
                                  select
flop      SDFHx1     0.365        one added register
tielo     TIELOx1    0.044        low inputs
tiehi     TIEHIx1    0.044        high inputs
========  =========  ===========  ====================================

The mix covers the usual fixes.  A changed condition is rebuilt from
NAND2, NOR2, AOI22 or OAI22 with the inverters.  An added term goes into an
existing enable through NAND2 or NOR2 and an inverter.  An inverted enable
takes INVx1, or XOR2 where the polarity must follow another signal.  One
added register takes the flop, with AO22 and INVx1 as its load multiplexer.
The kit's libraries have no multiplexer cell, so AO22 stands in for one.
The buffers drive the new wire where a fix moves a load.  A group takes
1.53 um2.

The groups' pitch follows from the delay that a metal-only fix can afford.
Such a fix should cost a path no more than a tenth of the 954.6 ps period,
about 95 ps, so that a path with the usual margin takes it without a
resize.  A spare at the Manhattan distance D from the cells that it joins
adds two wires of about D each and its own delay.  With the kit's mean
signal wire of 32.3 ohm and 0.173 fF per um and the LVT libraries at SS, a
BUFx2 spare at 30 um adds about 13 ps on its driver for the input wire, 36
ps of its own with the output wire, and 5 ps in the two wires' resistance,
about 54 ps in all.  A weak driver such as an INVx1 doubles the first part,
to about 67 ps, and a detour of a fifth in the metal-only route adds about
a fifth of the wire delay, so 30 um is the largest reach that keeps a fix
within the 95 ps.  At the top the fix can take a BUFx4 spare, which at 60
um adds about 26, 43 and 20 ps, about 89 ps, and the top's logic is spread
thinly along the spine, so its reach is 60 um and its groups stay few.  On
the routed layouts of the spares build (runs/R27), 124 of the slice's
22,925 endpoints (0.5%) and 16 of the top's 5,036 (0.3%) had less setup
slack than these delays at SS.  A fix on one of those needs the nearest
group or a stronger spare.

Groups are sited on a staggered lattice, with rows the reach apart and two
reaches between groups in a row, which leaves no point of the plane
farther than the reach from a group.  The lattice is taken 5 um short in
the slice and 10 um at the top, so that legalization cannot move a group
past its reach.  A lattice point on an SRAM or off the logic area is
dropped, the points that it leaves uncovered get groups of their own, and
the lattice is tried at 25 shifts to keep the count low.  At the top every
unit region gets a group at its middle, so each merge point of the spine
(the three merge queues and the link stage) has one, and the capture and
west column regions have theirs.  A group sited in a region joins the
region's instance group, because the regions keep other cells out.
Sites stand at least 3 um, half a group's length, clear of the keep-out.

The counts of the spares build are given in the following table.

==========  ======  =====  ==========  ==============  ===============  ===============
Level       Groups  Cells  Area (um2)  Share of cells  Farthest target  Reach
==========  ======  =====  ==========  ==============  ===============  ===============
acq_slice   32      416    49.0        0.86%           26.7 um (cell)   30 um, any cell
top         9       117    13.8        1.89%           49.6 um          60 um, registers
==========  ======  =====  ==========  ==============  ===============  ===============

The slice's spares are 0.86% of its 5,709 um2 of standard cells, within the
3% allowed.  The floorplan sizes the core from the synthesized netlist,
which has no spares, so the slice's outline, its channels and the
utilization of 52.0% at the floorplan are those of release 1.3.  Counted
with the spares, the utilization at the floorplan is 52.2%.  With its inputs
tied a spare only leaks.  On the spares build at TT (runs/R27) the slice's
416 spares draw 0.5 uW of its 40.84 mW and the top's 117 draw 0.1 uW, and
the block's 246.97 mW lie below release 1.3's 247.19 mW.

Spares are inserted after scan stitching and before detailed placement, so
no spare flop is ever stitched.  The flop's D, SI and SE and its clock are
tied low.  A tied clock keeps the flop off the clock tree, whose builder
stops on a dont_touch flop, and off the clock power.  A fix that uses the
flop connects its clock to the nearest leaf net of the tree that no clock
gate switches, or to the output of a gate whose enable the new register
needs.  In the slice that adds its clock pin and up to 30 um of wire, about
6 fF, to the leaf, and at the top up to 60 um, about 10 fF.  The leaf's
registers are then delayed by up to about 8 ps (14 ps at the top) behind a
BUFx4, and the new flop by that and its wire, so setup and hold of both
must be checked again.  The new register
also stays off the scan chains unless the fix restitches one.

Every spare cell and tie net is dont_touch, so no repair, resizing, hold
buffering or buffer removal touches it, and every spare's name starts with
``spare_`` (group 7's NAND2 is ``spare_g07_nand2``).  The spares stage writes
its list of groups and cells (``spares.tsv``), and ``checks/spares.py``
holds the final DEF of each level to that list: every spare present with
its planned cell, every input on a tie cell, every output open, no spare
flop on a chain, and the reach and area above.

7. Clock tree and budgets
=========================

7.1 Front-end interface
-----------------------

The front-end macro is the root of ``clk_core``, so its clock pin switches
at the ideal edge while every register of the top sees the edge one
insertion delay later.  The interface branch, the core tree's scan mux and
one buffer beside the macro pins, clocks only the capture and gain
registers.  Its insertion at the registers is called L below.

The macro's views give the same figures at every corner, and such a view is
derated by 10% each way.  The macro's outputs therefore change no earlier
than 0.90 x 120 = 108 ps and are valid no later than 0.90 x 620 = 682 ps
after ``clk_out``.  The macro's setup (620 ps) and hold (30 ps) are checks
and are not derated.  Cells and wires of the top are derated by 5%.  T is
954.6 ps, the setup uncertainty 30 ps and the hold uncertainty 10 ps.

The four interface checks are derived in the following table, with the
figures of the LVT scan flop at SS and FF.

=========================  ===========================================  ======================================
Check                      Condition                                    Consequence
=========================  ===========================================  ======================================
gain setup at the macro    1.05 (L + t_cq + w) <= T - 620 - 30          L + t_cq + w <= 290 ps at SS; with the
                           = 304.6 ps                                   flop and its output inverter at about
                                                                        130 ps and the test hold gate at about
                                                                        50 ps, L <= 110 ps
gain hold at the macro     0.95 (L + t_cq + w) >= 30 + 10 = 40 ps       met by the flop alone (t_cq about
                                                                        37 ps at FF)
sample setup               682 + 1.05 w + t_su <= T - 30 + 0.95 L       met with more than 200 ps to spare
sample hold                108 + 0.95 w >= 1.05 L + t_hold + 10         L <= 90 ps (t_hold = 3 ps)
=========================  ===========================================  ======================================

The sample hold check binds, and it binds at SS, where L is largest while
the macro's 108 ps stays the same.  The interface insertion is therefore
held to 90 ps at SS, which also leaves the gain setup check 20 ps to spare.
The scan mux and the branch buffer take 62 ps at SS in RVT and 42 ps in LVT,
so they stand next to the macro pins, and the interface branch is a tree of
its own that is not balanced against the main branch.

7.2 Capture to broadcast
------------------------

The capture registers launch on the interface branch, and the first
broadcast register at the west end of the spine captures on the main branch,
whose insertion L_m is balanced against the slices' own insertion.  Hold at
that register requires 0.95 (L + t_cq + d) >= 1.05 L_m + t_hold + 10, so each
of the seven broadcast bits needs d = (1.05 L_m + t_hold + 10) / 0.95 - L -
t_cq of its own delay, about 213 ps at SS for L = 60 ps, t_cq = 72 ps and
L_m = 300 ps.  Hold repair supplies it as delay cells.  The setup side then
keeps more than 500 ps.

The sign-off extraction delays the main branch's far registers more than
the flow's own extraction does, and not the short interface branch.  On
the 1.4 layout of runs/R28 sign-off therefore read this hold 24.7 ps below
the ECO stage (+0.4 ps at FF), nearly all of the stage's 25 ps hold margin.
The ECO stage now repairs every register that takes a capture register's
output with 25 ps of hold uncertainty in place of the SDC's 10 ps, and
lifts it again after repair, so that about 15 ps remain at sign-off.

7.3 Top port budgets
--------------------

The link (380 ps in and out), the time mark (480 ps in) and the ring (4.5 ns
in and out) are set against the mean clock arrival at the registers of their
clock.  The scan ports have 4.5 ns against ``clk_scan`` in shift mode.  Ports
that a mode does not use keep 5.5 ns without a hold check.  The two resets
are bounded to one core period to their synchronizers.

7.4 Slice port budgets
----------------------

Every slice port is timed against the mean clock arrival at the slice's
registers, so the slice tree's insertion does not enter the budgets.  Each
core port has a register of the top next to the slice pin, the broadcast's
column register or the merge queue.  The budgets are listed in the following
table, as the share of the period that the outside of the slice uses.

=======================================  ========  ==========  ==========
Ports                                    Clock     Input max   Output max
=======================================  ========  ==========  ==========
``rst_n``, ``bc_*``, ``rpt_ready``       clk_core  300 ps
``rpt_valid``, ``rpt_data``              clk_core              500 ps
``scan_in[6:0]``, ``scan_out[6:0]``      clk_core  300 ps      500 ps
``ring_rst_n``, ``ring_in_*``            clk_ring  6.0 ns
``ring_out_*``                           clk_ring              6.0 ns
``scan_in[7]``, ``scan_out[7]``          clk_ring  6.0 ns      6.0 ns
``scan_in`` in shift                     clk_scan  6.0 ns
``scan_out`` in shift                    clk_scan              4.0 ns
other data ports in shift                clk_scan  5.0 ns      5.0 ns
=======================================  ========  ==========  ==========

The column register's clock-to-output (80 to 95 ps at SS), a port buffer
(about 45 ps) and up to 30 um of spine wire settle the pin 1.05 x 140 = 147
ps after the top's register is clocked, or 177 ps with 30 ps of port skew.
The input budget of 300 ps leaves the top 120 ps of margin, and the slice
T - 300 - 30 = 624.6 ps from pin to register.  The report output budget
leaves the slice 424.6 ps, against about 247 ps of clock-to-output, wire to
the north edge and port buffer, and the merge queue 470 ps against about 210
ps for its pin buffer, enqueue select and setup.  A ring hop from one node's
output register to the next node's input register gives each slice 4 ns and
the top's wire I + O - T = 2 ns.

Settings, the start request, the acknowledge and the status bits cross
between ``clk_ring`` and ``clk_core`` through synchronizers and a qualified
crossing.  These paths are bounded to one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

7.5 Slice clock tree
--------------------

The core clock enters the slice at ``clk`` on the north edge, at (54.6,
188.4) um on the 152.1 x 188.5 um die, and reaches 6,860 registers, ten SRAM
clock pins and 413 clock gates.  The tree builder builds one tree from the
pin, with BUFx12, BUFx8 and BUFx4 cells on wires priced at M5, and the
layout then hangs the SRAM branches on it.  Its levels on the routed 1.3
slice are given in the following table, with the late arrival at SS at the
outputs of each level's cells (``make slice-clock-tree-flow``, runs/R24).

=====  ==========================================================  ==============
Level  Cells                                                       Output, ps
=====  ==========================================================  ==============
1      the root BUFx12 below the pin                               64.5
2      seven trunk buffers                                         99.6 to 110.2
3      branch buffers, the five lane gates, four SRAM gates and     130.4 to 175.9
       the SRAM branches' tap buffers
4      cluster buffers and the other four SRAM gates               167.7 to 215.1
5      leaf buffers and 225 built gates                            207.7 to 246.9
6      175 built gates and leaf buffers                            241.0 to 252.7
=====  ==========================================================  ==============

A register is five or six cells from the pin.  A lane's registers stand
behind two gates in series, the lane's own gate at level 3 and a built gate
at level 5 or 6, and the tree builder balances that branch against the free ones
by tapping the lane gate's clock pin early.  A built gate is one cell with a
delay of 25 to 39 ps at SS.  It drives 3 to 18 registers over a box whose
longer side is 5.9 um at the median and 42.1 um at most, so a gate stands
in the place of a leaf buffer.

Of the 92 sets of built gates that share a load condition, 22 hold 2 to 58
equal gates (346 gates in all).  Synthesis gives each gate up to 16 of the
condition's registers in the order of its netlist, so the layout shares
them out again.  After global placement each such set's registers are
grouped into as many clusters as the set has gates, by cuts across the
longer side of their spread, and a chain of registers whose output drives
the next one's D directly (the taps of a delay line, 2 to 16 long) stays
whole in one cluster.  A longer chain would be cut into runs of consecutive
taps.  Each cluster goes to the nearest gate, which moves to the cluster's
middle.  The scan chains then take the registers of one gate as a run of
consecutive links (section 8).  A tap pair and a shift path therefore stand
on one gate's branch, where the skew is the gate's own spread of a few
picoseconds, and only the paths between clusters see the skew between
branches.  Registers joined through logic are grouped by place alone.

Skew matters for hold because so many of these paths are a clock-to-output
delay with no logic.  At FF a tap pair has 29.6 ps from clock to QN, and
the hold uncertainty (10 ps), the library's hold time (5.0 ps) and the
repair's margin (12 ps) leave 2.6 ps for skew and OCV between the two
branches.  In 1.2 5,701 hold ends lay between zero and the margin before
repair, 4,901 of them on shift and tap paths between two built gates
(runs/R23).

The fake SRAMs need 50 ps of input hold at every corner.  Their clock pins
hang on the slice tree ahead of the registers that drive them, so that part
of that hold is met by skew.  Each SRAM's branch is a BUFx12 at its clock
pin, or the RAM's clock gate in the buffer's place (section 7.6), driven by
a buffer at the tap, so that the branch's long wire does not load the tree
net.  The tap is the tree net within 200 um, and the tap buffer is a BUFx12,
BUFx8 or BUFx4, whose arrival gives the pin the nearest lead to 65 ps on the
tree stage's estimates, wire priced in.  A lead outside 45 to 75 ps on the
estimates costs 10 ps a picosecond beyond it, because an estimate came out
up to 8.1 ps above the routed lead.  With the BUFx12 alone and no such
cost, lane 0's power RAM took the tree's root at 83.3 ps estimated and
75.4 ps routed (runs/R28).  The routed leads were 44.4 to 70.6 ps at SS
and 26.8 to 42.1 ps at FF in runs/R24, so at FF the rest of the 50 ps was
met by 825 hold buffers (1,209 in 1.2).  With the three buffer sizes they
are 49.8 to 66.9 ps at SS and 28.7 to 43.3 ps at FF (runs/R29).
Without the tap buffers the branches had slowed their tree nets' registers
and widened the register skew from 10.9 to 50.9 ps (runs/R24).

The targets of the tree at SS, measured on the routed slice with the
sign-off parasitics by ``make slice-clock-tree``, are given in the
following table.  Skew is the spread of the late arrivals over the
registers, SRAM clock pins and gate clock pins apart.  Hold buffers are
counted by ``flow/cell_kinds.py``, and 2,465 is release 1.1's count.

==========================  ===============  ==============
Figure                      Target           1.2 (runs/R23)
==========================  ===============  ==============
register insertion          at most 270 ps   236.1 to 265.4
register skew               at most 60 ps    29.3
latest sink                 below 302.2 ps   265.4
SRAM clock lead             35 to 75 ps      29.5 to 59.3
hold buffers                at most 2,465    5,557
==========================  ===============  ==============

The register insertion follows from five or six cells of 30 to 45 ps with
their wires from the pin to the far corner, 286 um away.  The tree builder
is given 30 ps of skew, one cell's delay, and the target of 60 ps leaves
room for routing.  The latest less the earliest arrival, with the late and
the early derates, is reported beside the skew (65.9 ps in 1.2).  1.2's
tree met the insertion and skew targets, and the figure of 120.8 to 302.2
ps in runs/R20 was the tree stage's estimate over all sinks, gate clock
pins included.  Its hold buffers came from the gate assignment, which the
tree builder does not change.

7.6 SRAM clock gates
--------------------

The eight single-port RAMs of a slice, the three 256x64 of the corner turn
and the 256x128 of each lane, are accessed in few cycles.  Over the
workload run their chip enables are high in 0.38% of the cycles for each
power RAM, and in 1.26%, 1.26% and 0.63% for the three corner-turn RAMs
(runs/R15).  Their views give each clock edge the same energy whether the
RAM is enabled or not, so in release 1.0 about 22.5 mW of a slice's 64.36 mW
at TT (runs/R14) were clock edges at idle RAMs.  Each of these RAMs
therefore takes its clock through a clock gate of its own:

- The gate is an ICG cell behind the ``clock_gate`` wrapper, as the lanes'
  gates are, instantiated in the RAM wrappers ``rtl/ram_sp_256x64.sv`` and
  ``rtl/ram_sp_256x128.sv``.  Its enable is the RAM's chip enable of the
  cycle, the same signal that reaches the RAM's ``ce_in``, and its test
  enable is ``test_mode``, which reaches the corner turn through a port of
  its own.
- The RAM's access, address and data are those of release 1.0, cycle for
  cycle.  A cycle with the chip enable high gives the RAM its clock edge as
  before; a cycle without it gives none, where the RAM did nothing at that
  edge in 1.0.  The read data holds its last read word either way, since
  the RAM changes ``rd_out`` only on a read.
- The gate's latch is open while the clock is low and holds the enable
  through the high phase.  The enable must therefore settle before the
  rising edge at the gate's clock pin, as ``ce_in`` had to at the RAM's pin:
  the clock-gating setup check of the gate, timed at SS with OCV and
  uncertainty like any register input.  The gate's clock pin leads the
  registers by the RAM's lead and the gate's own delay, about 75 ps at SS,
  and the gate asks about 60 ps of setup, so an enable path has about 790
  ps of the 954.6 ps period, some 40 ps less than the same path had to
  ``ce_in`` in 1.0.  The corner turn's enables are its
  write and fetch selects, a few gates from registers; a lane's is its
  advance flag and slot flags, a 13-bit count compare of about 300 ps.  The
  layout's slack on these paths is in runs/R16.  A reset or any other input
  that changes the enable while the clock is high acts at the next edge
  only, so no clock pulse at a RAM is cut short.
- In ``test_mode`` the gates pass every edge, so in shift and capture the
  RAMs see the scan clock as in release 1.0.
- Each gate stands at its RAM's clock pin in the place of the RAM's clock
  buffer (section 7.5), and the clock tree script gives it the drive of an
  ICGx4, which drives the pin as the buffer did, so that a gated branch is
  no longer than an ungated one.  The script takes the gate's clock pin
  off the tree before the tree is built and taps it afterwards, as it does
  with an ungated RAM's buffer, so the RAM's clock pin keeps its lead of
  about 50 ps and the RAMs' read and write paths keep the margins that they
  had in 1.0.
- The 64x64 accumulator RAM is read and written in every cycle of the
  correlator, so a gate would save nothing there; it stays on the free
  clock.

Without the idle edges a slice should draw about 42 mW at TT on the
workload and the block about 253 mW (runs/R17 gives the sign-off figures).
These figures, like every SRAM power figure of the block, are estimates:
they rest on the fake SRAM views, which charge the same energy to every
clock edge, and on the assumed SRAM power of the requirements, which the
sign-off configuration adds to each instance whatever its activity.  A real
macro's energy for an edge without an access is not known here.  Nothing
seen at the ports or registers changes, so doc/interface.rst is unchanged;
the power figures of doc/integration.rst section 8 change with the layout.

7.7 Register clock gates
------------------------

The synthesis turns the load conditions of registers into clock gates, in
place of the multiplexers that fed each register its own value back.  A set
of registers that loads under one condition shares an ICG cell, which the
synthesis picks by the least area per register (ICGx4), and the layout
sizes like any other cell.  The slice's gates are listed in the following
table.

==================================  =====  =============  ============================
Clock of the gate                   Gates  Register bits  Registers a gate
==================================  =====  =============  ============================
behind a lane's own gate (5 lanes)  340    5,341          68 gates a lane, 12 to 16
core clock                          60     752            3 to 16
ring clock                          16     120            4 to 10
==================================  =====  =============  ============================

In all, 416 gates take 6,213 of the slice's 6,998 register bits, 14.9 a
gate on average.  A lane's pipeline registers therefore see two gates in
series.  The remaining registers load every cycle, or keep a multiplexer
because their enable is shared by too few bits to pay for a gate (50 bits,
among them each lane's ``busy`` and ``flushing`` and the search control's
clamps).  The top builds no gates and keeps the register rules of release
1.1.  With gates, its merge's select logic was built anew and missed setup
by 600 ps at placement, where the same top without them missed by 29 ps
before repair (runs/R20), and the gates would have saved only 211 cells.

- A gate's enable is the register's load condition of the cycle.  A
  synchronous reset is an arm of that condition, so the gate is open in
  every cycle of a reset and the register takes its reset value as in 1.1.
- The gate's latch holds the enable through the high phase, so the enable
  must settle before the rising edge at the gate's clock pin.  That pin
  leads the gated registers by the gate's own branch, and the clock-gating
  setup check times the enable at SS like any register
  input.  Of the 416 enables, 306 are one gate deep.  The deepest, 3 to 13
  gates, are the lanes' slot and power-write loads, which come from the
  13-bit count compare of section 7.6, about 300 ps.  The enable paths come
  from registers on the same tree or from the slice's ports, so hold on
  them is not at risk.
- The synthesis ties each gate's test enable low.  The scan swap joins it
  to ``scan_en``, so every gate passes the clock through the whole shift,
  and in capture (``scan_en`` low) the registers load as in functional
  mode.  The gates of the RTL (lanes and RAMs) keep ``test_mode``.
- The tree builder builds each gate's branch behind its clock pin, and
  balances the gated registers against the free ones by giving the gates
  earlier taps.  The layout shares a condition's registers out again among
  its equal gates by place (section 7.5), so a gate's count of registers in
  the table above is the synthesis's.  A gate's enable then runs to the
  middle of its new cluster, and the clock-gating setup check times it
  there (runs/R24 gives the margins).

The register comparison of the sign-off command and the equivalence proof
both treat a gate as the enable that it replaces, and both compare with
``scan_en`` held at 0.  The join of the test enables to ``scan_en`` is
therefore covered by the shift simulation of each routed level, and
capture through the gates by the capture simulation (section 8.2).  The start-up
check simulates the RTL, which has no built gates.  The gate-level runs of
the testbench at sign-off start the final netlists from random register
and latch states, so a gate left shut through the reset would leave its
registers at random values and fail the runs that read them.

8. Scan and test
================

Every register is a scan flop except those in the following list, which
stand outside the chains.

- The stages of the two reset synchronizers and the link reset stage
  (section 2.3), whose asynchronous clear no ASAP7 scan flop has.
- The first stage of every other synchronizer, so that no chain ends on
  one: the top's settings handshake (``u_request_sync``, ``u_ack_sync``,
  ``u_need_sync``) and, in each slice, the search request and the four
  ring-to-core synchronizers of ``u_slice_regs``.
- The spare flops (section 6.6), one in each spare group.

A slice has eight chains: seven in the core domain and one in the ring
domain, so no chain changes tree inside a slice.  Chain k of the top runs
through the top's own segment and then through chain k of slices 0 to 5,
with a lockup latch at each slice's ``scan_out``.  A slice's chains are
stitched by place, each down the west half of a strip of the core and back
up its east half, and the registers of one built gate form one run of
consecutive links, so that a shift path crosses from one gated branch to
another once per gate.  Clock gates are ICG cells.
The gates of the RTL have their test enable on ``test_mode``, and those that
the synthesis builds from register enables have it on ``scan_en`` (section
7.7).

The top's segment of each chain ends in a lockup latch at slice 0's
``scan_in``, and each slice's ``scan_out`` has its own, clocked from the
net that clocks that slice's part of the chain: seven latches a chain, 56
in all.  In shift mode the front-end macro runs on, but its samples reach
only the capture registers' data pins, which the scan enable deselects, so
their hold is not checked in that mode.  The shift simulation of the routed
top sends random samples from the front-end model all through the shift,
counts the changes of each sample output, and still receives every chain's
pattern bit for bit.

The gain register is a scan flop like any other, so during shift and after
capture its output carries pattern bits.  The macro's gain pins are
analog controls, and they must not follow the chains.  While ``test_mode``
is 1 each gain pin is therefore held at its bit of 32, the gain word's reset
value, by one gate between the gain register and the pin: an OR2 on bit 5
and an AND2 with the inverted ``test_mode`` on bits 4 to 0.  The gates are
kit cells instantiated by name in ``rtl/test_hold.sv``, as the clock
wrappers are, and are placed with the capture registers beside the macro
pins.  In functional mode they pass the register's output and add one cell
delay to the gain setup path (section 7.1).  In shift mode the gain pins are
constant and are not timed.

``test_mode`` changes only between test sessions, while the scan clock is
stopped and the core reset is asserted.  The macro's clock keeps running, so
each change is asynchronous to it, and the macro can take one word that
mixes the old and the new gain for one cycle.  ``core_rst_n`` must be low
before ``test_mode`` falls and stay low for at least four core cycles after
it.  The reset synchronizer passes the raw reset in test mode, so the gain
register is reset at the first core edge after ``test_mode`` falls, and the
macro sees at most one cycle of the register's scan value before 32.

The shift simulation of the routed top asserts that no gain pin changes
while ``test_mode`` is 1, and a testbench run holds ``test_mode`` at 1 while
the core runs and checks the gain at the pins.

8.1 Chain tables
----------------

Each level's chains are traced from its final database by
flow/scan_chains.tcl and written twice: as a chain table, which the scan
checks read, and as a DEF ``SCANCHAINS`` section with the same order.  The
hand-off carries both files of both levels.  The table opens with the
settings of the following table.

================  ==============================================================
Line              Contents
================  ==============================================================
``design``        the level, which names the table in a block element
``shift_clock``   the ports that carry ``clk_scan`` in shift mode
``mode shift``    ``test_mode 1 scan_en 1``
``mode capture``  ``test_mode 1 scan_en 0``, as in production test
``chains``        the number of chains
``spare_cells``   the instances named ``spare_*``, which stay outside the chains
================  ==============================================================

Each chain then has a header line with its ports, the root of its clock,
its length in bits, its lockup latches and its inversions from ``scan_in``
to ``scan_out``, and one line an element in shift order.  The columns of an
element line are given in the following table.

==========  ====================================================================
Column      Contents
==========  ====================================================================
position    1 at ``scan_in``
kind        ``flop``, ``lockup`` (a latch) or ``block`` (a slice at the top)
path        inverters on the wire from the previous element's output
instance    instance name as in the hand-off netlist, without escapes
master      cell or block
input       ``SI``, ``D`` or the slice's ``scan_in[k]``
output      ``QN``, ``Q`` or the slice's ``scan_out[k]``
bits        1 for a flop, 0 for a latch, the slice chain's length for a block
==========  ====================================================================

A closing ``end`` line gives the inverters before ``scan_out``.  A flop
stores the value at its ``SI``, so its value as shifted in is the bit at
``scan_in`` inverted once for each ``QN`` and each inverter before it.  The
top's chain k holds its own segment, a lockup latch, and then chain k of
slices 0 to 5, each behind a lockup latch.  The shift check fails when the
table's order, latches or polarity differ from the netlist's connectivity,
and takes each chain's length and polarity from the table, so the shift
simulation proves the table.

8.2 Capture simulation
----------------------

The capture check (checks/scan_capture.py) simulates each routed level
beside its synthesized netlist.  It shifts a random state in by the
table's order, applies one capture clock with ``scan_en`` low, ``test_mode``
high, the resets released and random values on the other inputs, and
shifts the result out while the next state goes in.  The synthesized
netlist is loaded with the same state by name and clocked once with the
same inputs, and every chained flop is compared with it.  Each SRAM and the
front-end macro of the reference reads as its twin in the routed level.  A
flop is unpredictable when its reference value is unknown, which must trace
to an SRAM's read data or to a register outside the chains (the first
synchronizer stages and the reset synchronizers).  The gates of the RTL
have their test enable on ``test_mode``, so they are open in every capture.
The check fails unless the registers behind built gates of each kind (on
``clk``, on ``ring_clk`` and behind a gate of the RTL) capture both with the
gate open and with it shut.  Its tests cover a register that captures while
its gate is shut and a table whose order differs from the layout.  The
cause of an unknown is traced through the whole fan-in without the test
constants, so an unknown from another source in the same cone would also
pass as explained.  The slice's twelve patterns run among the own checks.
The simulator falls into a slower mode on the top's bench, about 25 minutes
a pattern, so the top's four patterns run apart
(``make checks-capture-top``).

9. Verification
===============

The reference model in model/ is bit-exact with the RTL and writes the
stimulus and the expected reports and ring reads of each testbench run into
tests/cases/.  The top-level testbench (tb/) drives the front-end model and
the ring, and checks every link word and every ring read.  Short epochs of
64 samples keep each run within a few seconds.  The runs are listed in
tb/README.rst.

10. RTL freeze
==============

The RTL was frozen at commit 34dd88b, which gated each FFT lane's clock once
and advanced the lane by enables.  The layout and sign-off runs R04 to R13
changed no RTL file.  One change followed, for review finding F1
(doc/design_review.rst section 6): commit 52c9b97 holds the front-end's gain
pins at 32 in test mode through ``rtl/test_hold.sv`` in ``fe_capture``, and
changes nothing else.  A later change needs a reason from a report, a review
finding or a failing test, and names it in its commit.

Release 1.1 made one such change, for the slice's power report of R14 (22.5
mW of its 64.36 mW were clock edges at idle RAMs, section 7.6): each
single-port RAM wrapper gained a clock gate on the RAM's chip enable, with
``test_mode`` as its test enable, and the corner turn a ``test_mode`` port.
The RAMs' access, address and data, and every port and register, are as
in 1.0.  The slice's outline is kept as 1.0's (flow/slice/settings.tcl).

Release 1.2 made a second change, for the cell counts of runs/R19: the
delay line of each FFT stage (``rtl/slice/fft_stage.sv``) stores its odd
taps inverted, and the stage inverts the last tap back where it reads the
head of the line.  Every tap then loads the inverted output of the tap
before it, which an ASAP7 flip-flop gives directly, where the line written
in true form needed an inverter between every two taps, 2,773 in a slice.
The values that leave each stage, and every port, are those of 1.1 cycle
for cycle, and so are the register names.  The lanes' clock gates of
section 7.7 are built by the synthesis from the enables of the RTL, so they
needed no RTL change.  The slice's outline is derived anew for 52% at the
floorplan with the smaller cell area (section 6.2).

The final counts and areas are listed in the following table.  Synthesis
counts come from the sign-off command's size and levels checks, which
leave out the macros, and layout counts are the instances of the routed
netlists without fill, tap cells and macros (release 1.2 from runs/R20;
release 1.1's R17 gave 39,678 and 44,664 for the slice and 3,375 and 4,796
for the top, and release 1.0's R14 39,781, 43,929, 3,317 and 4,740).

=============  ===========  ===========  =====================  ===============
Level          Synthesis    Layout       Outline (um)           Area (um2)
=============  ===========  ===========  =====================  ===============
acq_slice      30,081       37,153       core 150.98 x 187.38,  core 28,291,
                                         die 152.06 x 188.46    die 28,658
lindyhop_acq   3,367        5,263        die 665.28 x 397.44    die 264,409
whole block    183,853      228,181      die 665.28 x 397.44    die 264,409
=============  ===========  ===========  =====================  ===============

The slice's core is sized for 52% utilization at the floorplan, 52.0% in
release 1.2, at an aspect of 1.241, and its die adds a 0.54 um margin on
every side.  The top's die follows from three slice columns, the 170 um
west column, 10.37 um channels and the 10.26 um spine, with an aspect of
1.674.  The layout counts include the scan swap, the clock trees, the hold
buffers, the ECO stage's hold buffers (40 in the slice, 34 in the top) and,
at the top, the 56 lockup latches and the capture padding.  Releases 1.0
and 1.1 had the outlines of the locked die-area goals, 30,275 um2 for the
slice and 273,082 um2 for the top.

Release 1.4 makes one change, for the path from the core reset synchronizer
to ``trk_valid`` (runs/R25 section 5 and runs/R26): a link reset stage in
``rtl/top/peak_merge.sv`` beside the link register gates the port in place
of the synchronized core reset (section 2.3).  The port still falls as soon
as ``core_rst_n`` falls and takes its first transfer when it did, and every
other port and register of the RTL is as in 1.3.

