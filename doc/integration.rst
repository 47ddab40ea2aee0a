.. ---------------------------------------------------------------------------
.. integration.rst   chip integration notes for Lindyhop-ACQ
.. ---------------------------------------------------------------------------

==============================
Lindyhop-ACQ integration notes
==============================

1. Overview
===========

Lindyhop-ACQ is handed to chip integration as the hardened block
``lindyhop_acq``.  It holds six placed copies of the hardened slice
``acq_slice`` and the RF team's front-end macro ``rf_frontend`` (instance
``u_frontend``), whose clock output is the root of the 1.0476 GHz core
clock.  The block reports to the tracking manager on its east edge, and takes
the time mark, the register ring, the resets and the test controls on its
north edge.  The core supply enters only at M9 bump pins.

Release 1.2 recovers area from release 1.1 and keeps its function, ports,
registers and port budgets.  The slice keeps the SRAM clock gates of 1.1
(doc/plan.rst section 7.6), builds clock gates from the load enables of its
registers (section 7.7) and stores every odd tap of its FFT delay lines
inverted (section 10).  The smaller slice gives a smaller block (section
2.1).  The east edge and the link pins on it have moved, the north edge
lies lower, and one bump column has gone, so the block has a new abstract.
Chip integration must take the abstract and every other view of release
1.2 in place of those of 1.1 (section 9).

Both levels of release 1.2 ended SIGNOFF PASS under the release bars in
run R21, from a fresh clone of commit 189e4ae.  Its layouts are byte for
byte those of run R20, made at commit 83d29d3.

Every figure below names the run that made it, in the text or in a Run
column.  Outside section 8 every such figure is from R21 and was read on
its build, and where sections 2 and 4 compare with release 1.1 they compare
with R17.  The outline, pin and bump figures come from the block's
abstract, its final DEF and the floorplan check.  The flat interface
figures, the port reports and the hand-off figures come from ``make
handoff`` on the R21 build, after its sign-off runs.  The flat timing and
the port reports read the parasitics that each level's sign-off run
extracted (runs/R18).  Section 8 sets the power of release 1.2 beside that
of 1.1 (R17) and 1.0 (R14).  The other figures of the earlier releases are
kept in runs/R14_release.rst, runs/R17_release_1_1.rst and the history of
this document.  Times are in ps at the block's pins and distances in um
from the block's southwest corner.

2. Outline and pins
===================

2.1 Outline
-----------

The block's outline and layers are listed in the following table (R21).

=========================  ==================================================
Item                       Value
=========================  ==================================================
outline                    665.28 x 397.44 um (264,409 um2), aspect 1.674
signal routing             M1 to M7
supply                     M8 and M9, bump pins on M9
abstract obstructions      M1 to M9 over the whole outline
slices                     north row ``u_slice0`` to ``u_slice2`` (MX), south
                           row ``u_slice5`` to ``u_slice3`` (R0), west to east
front-end macro            ``u_frontend``, R0, at (10, 10)
=========================  ==================================================

The block must be placed with its southwest corner toward the RF balls of the
package, because the front-end macro sits in that corner.  No chip wire may
cross the block on M1 to M9.  The outline is 10.80 um narrower and 6.48 um
lower than that of release 1.1, so a chip floorplan made for 1.1 must be
updated from the new abstract.

2.2 Pins
--------

Every signal pin lies on the east or the north edge, as listed in the
following table (R21).  Each pin is 0.024 um wide and 0.084 um deep, and the
positions are those of the pin centres along the edge.  Neighbouring pins
stand 0.096 um apart in the order given.  The south and west edges have no
pin.

=====  =====  =======================================================  ====================
Edge   Layer  Pins, in order                                           Position (um)
=====  =====  =======================================================  ====================
east   M4     ``link_clk``, ``trk_ready``, ``trk_valid``,              y 194.704 to 201.040
              ``trk_data[0]`` to ``trk_data[63]`` (67 pins)
north  M5     ``scan_clk``, ``test_mode``, ``scan_en``,                x 49.260 to 50.988
              ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
              (19 pins)
north  M5     ``core_rst_n``                                           x 61.164
north  M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,         x 127.308 to 129.132
              ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``,
              ``ring_out_data[0]`` to ``[7]`` (20 pins)
north  M5     ``mark_clk``, ``tmark``                                  x 146.028, 146.124
=====  =====  =======================================================  ====================

The east pins lie 4.416 um further south than in release 1.1.  The north
pins keep their x positions on the new north edge at y = 397.44 um.  The
function of each port is given in doc/interface.rst, section 1.

3. Front-end macro and keep-out
===============================

The front-end macro is 150 x 110 um and stands at (10, 10) to (160, 120).  It
blocks M1 to M7, and its interface pins lie on M4 at the north end of its
east edge.  A keep-out of 10 um surrounds it inside the block.  The region
from (0, 0) to (170, 130) holds no standard cell, no VDD or VSS shape and no
net other than the twelve interface nets of the macro, which leave through M4
corridors in the east strip of the keep-out to the capture registers just
outside it.  The floorplan check of the R21 build found no cell, no supply
shape and no foreign net in the keep-out, among all 202,530 signal shapes of
the top.

The macro's analog supply and ground come only from four dedicated bumps.
Their M9 pins are 16 x 16 um pads of the macro itself, brought out as pins of
the block, and are listed in the following table (R21).

=======  ==================  ======================
Net      Bump centre (um)    Pin
=======  ==================  ======================
AVSS     (65, 25)            M9, 16 x 16 um
AVDD     (105, 25)           M9, 16 x 16 um
AVDD     (65, 65)            M9, 16 x 16 um
AVSS     (105, 65)           M9, 16 x 16 um
=======  ==================  ======================

Over the keep-out the chip may place only these four bumps, each on its own
net.  It must place no VDD or VSS bump there, and no other bump, strap or
wire.  The eight other sites of the 40 um bump grid that fall over the
keep-out, at x = 25, 65, 105, 145 and y = 25, 65, 105 um, stay empty.
Inside the outline of the block, AVDD and AVSS reach nothing but these
bumps, and the chip must not join them to any other net over the block.

4. Supply
=========

4.1 Bumps
---------

VDD and VSS enter the block only at bump pins on M9, on a 40 um grid that
starts at (25, 25).  Bump columns alternate between VDD and VSS, and each pin
is a 4 x 16 um piece of the M9 strap under a 16 um pad.  The array is
listed in the following table (R21).

=====  =====  ===================================  ==============
Net    Bumps  Columns (bump centre x, um)          Rows (y, um)
=====  =====  ===================================  ==============
VDD    74     25, 105, 185 ... 585, every 80 um     25 to 385
VSS    74     65, 145, 225 ... 625, every 80 um     25 to 385
=====  =====  ===================================  ==============

In the four columns from x = 25 to 145 um the bumps start at y = 145 um,
above the keep-out.  Of the 160 grid sites, 148 carry a core bump, four
carry the analog bumps of section 3 and eight stay empty.  The VDD column
at x = 665 um of release 1.1 does not fit the narrower outline.  From M9
the core supply runs down through M8 strap pairs of 2 um every 6 um and M7
pairs every 5.4 um to the M6 strap pins of the slices and the rails of the
top.  The drop figures of section 4.2 assume that every one of the 148 core
bumps is connected.

4.2 IR drop
-----------

The requirements allow 3% static IR drop per rail, of 0.7 V, shared between
the levels because their drops add: 2.5% for the top, from the bumps to the
slice pins and the top's cells, and 0.5% inside a slice.  The top's drop is
computed with ideal supplies at three points under each bump, and the drop of
a slice from its M6 strap pins.  Both take the power of the workload (section
8) and the SRAM power that the requirements assume (4 mW per 256x128, 2.5 mW
per 256x64, 3 mW per 64x64).  Drop in the package and in the bump connections
of the chip is not included.  The figures are listed in the following table.

=======  ===================================  ======================  ======================
Rail     Top, limit 2.5%                      Slice, limit 0.5%       Total, limit 3%
=======  ===================================  ======================  ======================
VDD      0.751%, 5.26 mV (R21)                0.320%, 2.24 mV (R21)   0.993%, 6.95 mV (R21)
VSS      1.373%, 9.61 mV at u_slice3 (R21)    0.349%, 2.44 mV (R21)   1.722%, 12.05 mV (R21)
AVDD     0% (R21)                             none                    0% (R21)
AVSS     0% (R21)                             none                    0% (R21)
=======  ===================================  ======================  ======================

``make ir-total`` adds the worst drop inside a slice to the top's drop at
each slice, where each slice's pins draw 58.4 mA of each rail in R21.  AVDD
and AVSS read 0% because the views of the macro
state no current (section 9.2).

5. Clocks and port timing
=========================

5.1 Clocks
----------

The clocks seen at the block's ports are listed in the following table.

============  =====  ===========  ========================================================
Clock         Port   Period       Relation
============  =====  ===========  ========================================================
clk_core      none   954.6 ps     root at ``u_frontend/clk_out``, reaches every core
                                  register
link_clk      out    954.6 ps     clk_core forwarded from the main branch of the core tree,
                                  times ``trk_valid``, ``trk_data`` and ``trk_ready``
mark_clk      out    954.6 ps     clk_core forwarded in the same way, times ``tmark``
ring_clk      in     10 ns        asynchronous to clk_core, times the ring ports
scan_clk      in     10 ns        reaches every register while test_mode is 1, times
                                  the scan ports
============  =====  ===========  ========================================================

The core clock is no port of the block.  A neighbour on the link or the time
mark times its transfers from link_clk or mark_clk at the pin of the block.
Both clocks leave at the mean arrival of the core clock at the registers,
against which the budgets of the link and the time mark are set.  In the flat
timing at SS, link_clk reaches its pin 434.70 ps (early) to 490.24 ps (late)
after the edge at ``clk_out``, and 271.93 to 306.58 ps at FF (R21).
The core, ring and scan clocks are asynchronous, and no path between them is
timed at the ports.  In shift mode the muxes at the tree roots select
scan_clk, which link_clk and mark_clk then carry, while the clock of the macro
(clk_frontend) runs on inside it.

5.2 Link and time mark
----------------------

The link has budgets of 380 ps in and out, and the time mark 480 ps in.  For an
output, the budget is the share of the period that the neighbour takes after
the data is valid.  ``trk_valid`` and ``trk_data`` must therefore be valid no
later than T - 380 - 30 = 544.6 ps after the link_clk edge at the pin, with
the 30 ps setup uncertainty, and change no earlier than the 10 ps hold
uncertainty after it.  The flat timing of both levels reads the netlists of
the routed levels with the parasitics of each level's sign-off run.  The
output window that it measures is listed in the following table (65 ports,
func mode).

===================================  ==============  ========  ========  ===============
Figure                               Limit           SS        FF        Run
===================================  ==============  ========  ========  ===============
valid after the link_clk edge        at most 544.6   502.29    310.91    R21
changes after the link_clk edge      at least 10     121.74    62.62     R21
setup margin                                         42.31     233.69    R21
hold margin                                          111.74    52.62     R21
setup slack, mean arrival (SDC)                      59.24     242.17    R21
hold slack, mean arrival (SDC)                       66.71     28.09     R21
===================================  ==============  ========  ========  ===============

For an input, the neighbour may take its budget after the forwarded edge
and may change the input at that edge.  The block then needs the setup and
hold at its pin that are listed in the following table (func mode).  The
setup may be at most the period less the budget, 574.6 ps for ``trk_ready``
and 474.6 ps for ``tmark``.  A negative hold means that the input may change
that long before the edge.

=========================  =========  ========  =======  ========  ========  ============
Figure                     Port       Clock     Limit    SS        FF        Run
=========================  =========  ========  =======  ========  ========  ============
setup needed at the pin    trk_ready  link_clk  574.6    263.84    143.15    R21
hold needed at the pin     trk_ready  link_clk  0        -136.34   -51.24    R21
setup margin               trk_ready  link_clk           310.76    431.45    R21
hold margin                trk_ready  link_clk           136.34    51.24     R21
setup needed at the pin    tmark      mark_clk  474.6    247.38    133.86    R21
hold needed at the pin     tmark      mark_clk  0        -101.15   -40.72    R21
setup margin               tmark      mark_clk           227.22    340.74    R21
hold margin                tmark      mark_clk           101.15    40.72     R21
=========================  =========  ========  =======  ========  ========  ============

Against the mean arrival, as the SDC sets the budgets, ``trk_ready`` has
243.81 ps of setup slack and 108.21 ps of hold slack at SS, and ``tmark``
155.65 and 83.95 ps (R21).  In shift mode the link and the time
mark are idle and keep only a bound of 5.5 ns without a hold check.  The
Liberty views of the block carry no arc of these ports against link_clk or
mark_clk.  The chip times them from the figures above or from the netlists,
parasitics and SDC (section 9).

5.3 Ring and scan ports
-----------------------

The ring ports have budgets of 4.5 ns in and out against ring_clk, and the
scan ports 4.5 ns against scan_clk in shift mode, both set against the mean
arrival of their clock at the block's registers.  The ring and scan clocks
enter at their own pins and cross a clock tree of the block before they
reach a register.  The inputs therefore need a long hold after the clock
edge at the pin.  The port reports of the hand-off time the routed top on
the parasitics of its sign-off run.  Their figures against each clock at
its own pin are listed in the following table, with derates and
reconvergence credit but without clock uncertainty (R21 hand-off,
``lindyhop_acq_ports_{ss,tt,ff}.txt``, the worst port of each group).
``scan_out`` changes after the falling edge of scan_clk.

=====================================  ==========  ==========  ========  ========  ========
Figure                                 Clock       SS          TT        FF        Ports
=====================================  ==========  ==========  ========  ========  ========
setup needed at the pin                ring_clk    13.75       -25.58    -43.49    ring_in
hold needed at the pin                 ring_clk    409.10      312.08    256.83    ring_in
valid after the edge                   ring_clk    1052.55     754.24    592.05    ring_out
changes after the edge                 ring_clk    801.62      580.04    453.11    ring_out
setup needed at the pin                scan_clk    -32.86      -60.45    -62.61    scan_in
hold needed at the pin                 scan_clk    502.27      384.21    320.30    scan_in
setup needed at the pin                scan_clk    754.53      488.11    351.06    scan_en
hold needed at the pin                 scan_clk    457.48      350.80    291.43    scan_en
valid after the falling edge           scan_clk    1060.22     787.12    631.56    scan_out
changes after the falling edge         scan_clk    862.22      644.49    519.45    scan_out
=====================================  ==========  ==========  ========  ========  ========

In the ring rows, ring_in stands for ``ring_in_data`` and ``ring_in_valid``
and ring_out for ``ring_out_data`` and ``ring_out_valid``.  Against the
budgets, the flat timing at SS leaves 4,880.02 ps of setup slack on the ring
inputs and 4,969.04 ps on the ring outputs in func mode, and 4,735.01 ps on
``scan_in`` and 59.27 ps on ``scan_out`` in shift mode (R21).

6. Resets
=========

The core and ring domains have their own reset inputs, ``core_rst_n`` and
``ring_rst_n``, both active low.  Each is asserted asynchronously and
released through a two-stage synchronizer, which releases after two edges of
its clock, or three when its first stage resolves late.  A reset input needs
no timing against any clock at the pin.  What each reset does is listed in
the following table.

==============  ======================================  ======================================
Reset           While asserted                          After release
==============  ======================================  ======================================
core_rst_n      every search aborts, held reports,      the merge leaves reset three cycles
                queues and overflow flags clear,        after the slices, the top's shadows
                ``trk_valid`` falls at once through     reload from the ring registers, and a
                a path without a clock, ring            slice's ``core_ready`` reads 1 once
                registers keep their values             its core side accepts a start
ring_rst_n      ring registers return to their reset    the reset travels round the ring, one
                values, start requests clear,           node per ring cycle, and
                ``ring_out_valid`` falls at once,       ``ring_out_valid`` stays low until it
                running searches finish and report      has passed all seven nodes
==============  ======================================  ======================================

A port takes its first transfer at the fourth edge of its clock after its
reset input rises, counted from the first edge after the release:
``tmark`` and ``trk_ready`` on the core clock, as seen on mark_clk and
link_clk, and ``ring_in_data`` and ``ring_in_valid`` on ring_clk.
``tmark`` and ``ring_in_valid`` must stay low until then.  After a core
reset the epoch timer restarts by itself at the first sample after the
first shadow load, so a time mark sent before that load changes nothing.
``trk_data`` has no reset and is unknown until the first report.  The
effect of each reset alone, and the ring packet framing after a ring reset,
are given in doc/interface.rst, sections 3 and 5.

7. Test
=======

7.1 Modes
---------

Two modes are timed, func and shift.  The test controls select the states
listed in the following table.

=========  ===========  =========  ============================================  ============
State      test_mode    scan_en    Clocks at the registers                       Gain pins
=========  ===========  =========  ============================================  ============
function   0            0          core clock from the macro, ring_clk           gain register
shift      1            1          scan_clk everywhere, at most 100 MHz          32
capture    1            0          scan_clk everywhere                           32
=========  ===========  =========  ============================================  ============

``test_mode`` changes only between test sessions, while scan_clk is stopped
and ``core_rst_n`` is asserted.  To leave test mode, ``core_rst_n`` must be
low before ``test_mode`` falls and stay low for at least four core cycles
after it.  The clock of the macro keeps running, and at each change of
``test_mode`` the macro can take, for one cycle, a gain word that mixes the
old and the new value.  A shift leaves pattern bits in every register.  The
core registers are reset on the way out of test mode, but the ring registers
keep their pattern bits until a ring reset or until they are written again.
The shift simulation has no capture pulse, and capture is not timed as a
mode of its own.

7.2 Chains
----------

The block has eight chains, seven in the core domain and one in the ring
domain.  Chain k runs from ``scan_in[k]`` through the top's segment and then
chain k of slices 0 to 5 to ``scan_out[k]``, with a lockup latch at the end
of the top's segment and one after each slice, seven a chain and 56 in all.
The chains are listed in the following table (R21).

=====  ======  ===========  =========  ===========  =======  =========
Chain  Domain  Top segment  Per slice  Flops        Latches  Output
=====  ======  ===========  =========  ===========  =======  =========
0      core    106          979        5,980        7        true
1      core    107          980        5,987        7        inverted
2      core    106          980        5,986        7        true
3      core    107          980        5,987        7        inverted
4      core    106          980        5,986        7        true
5      core    107          980        5,987        7        inverted
6      core    107          980        5,987        7        inverted
7      ring    109          134        913          7        inverted
=====  ======  ===========  =========  ===========  =======  =========

The chains hold 42,813 scan flops.  A chain whose output is inverted
delivers the complement of the bits shifted in.  At 100 MHz the longest
chain takes 59.87 us to load.  The shift simulation of the routed top of R21
sent a pattern through every chain while the front-end model changed its
samples all through the shift, and received every chain's pattern bit for
bit, while the gain taken at each of the macro's 65,398 edges read 100000
(32) with no change.

7.3 Gain word in test mode
--------------------------

The gain register is a scan flop, and during shift and after capture it
carries pattern bits.  The gain pins of the macro are analog controls.
While ``test_mode`` is 1 each pin is therefore held at its bit of 32, the
reset value of the gain word, by one kit gate between the register and the
pin, as listed in the following table.

========  ========================================  ==================
Bits      Gate                                      Value in test mode
========  ========================================  ==================
5         OR2 of the register bit and test_mode      1
4 to 0    AND2 of the register bit and the           0
          inverse of test_mode
========  ========================================  ==================

In function the gates pass the register.  The gain register is reset at the
first core edge after ``test_mode`` falls, so the macro sees at most one
cycle of the register's scan value before 32.  The R21 build holds these
gates, and the gain path's flat timing in R21 leaves +104.84 ps of setup and
+121.28 ps of hold at SS, and +199.06 and +46.03 ps at FF, in func mode.

8. Power
========

The power of the block at the workload is listed in the following table.
The workload is the testbench run with all six slices searching (one dwell
of two windows each), in func mode at TT, with the core clock at 954.6 ps
and ring_clk at 10 ns, over 193.85 us.  The activity comes from a
simulation without cell delays, which leaves glitch power out.  Release
1.1 gates the clock of each single-port RAM with its chip enable
(doc/plan.rst section 7.6).  Release 1.2 keeps those gates and adds the
register clock gates and the inverted delay-line taps of sections 7.7 and
10.  The figures of 1.2 stand beside those of 1.1 and 1.0.

==========================================  ===========  ===========  ===========
Part                                        1.2 (mW)     1.1 (mW)     1.0 (mW)
==========================================  ===========  ===========  ===========
whole block                                 247.39       252.73       388.03
six slices, each                            40.91        41.80        64.36
of which each slice's SRAMs, from views     6.95         6.95         29.35
of which each slice's SRAMs, assumed        30.50        30.50        30.50
the top's own cells                         1.93         1.90         1.90
front-end macro                             not counted  not counted  not counted
==========================================  ===========  ===========  ===========

The 1.2 figures are those of run R21, the 1.1 figures those of R17 and the
1.0 figures those of R14.  The figure of the block counts each slice with
the power of its own run.  At 0.7 V the
247.39 mW is a supply current of about 353 mA, 58 mA of it in each slice.
The energy of the workload is 47.96 uJ (48.99 uJ in 1.1 and 75.22 uJ in
1.0).  A slice draws 0.89 mW less than in 1.1, all of it outside the
SRAMs.

Each SRAM's power is formed in two parts.  The first is its view's: the
internal energy of its clock edges, at the rate at which the workload's
activity gives them at its clock pin, and its leakage.  The following
figures are those of R21, which match R17's.  The views charge
1.345 pJ to every edge whether or not the RAM is enabled, so a RAM on the
free clock draws 2.82 mW (the 64x64, with two clock pins, 5.64 mW), and a
gated RAM draws in proportion to its access duty: 0.011 mW for a lane's
256x128 at 0.38% and 0.036 mW for a corner-turn 256x64 at 1.26%, with
0.129 mW of leakage each.  The second is the requirements' assumed power
of each SRAM, 4 mW a 256x128, 2.5 mW a 256x64 and 3 mW the 64x64, which the
sign-off configuration adds to each instance whatever its activity
(``[power] macro_mw`` of the locked limits): 30.5 mW a slice.  The IR drop
of section 4 is computed from the sum of both.  The views of the front-end
macro state no power and leave it out of the total.  Every figure of this
section is an estimate, because the SRAM power comes from fake views of one
typical corner.

9. Views
========

9.1 Files
---------

``make handoff`` writes the hand-off files into ``build/handoff/``, beside a
``MANIFEST`` of their SHA-256 checksums, which ``sha256sum -c MANIFEST``
verifies.  The files are listed in the following table.

=========================================  ====================================================
File                                       Contents
=========================================  ====================================================
``lindyhop_acq.gds``                       block layout with the six slices merged, front-end
                                           macro and SRAM cells empty
``lindyhop_acq.lef``                       block abstract (section 2)
``lindyhop_acq_{ss,tt,ff}.lib``            block timing views, ring, scan and reset arcs
``lindyhop_acq.v``                         routed top netlist, slices as cells, without fill
                                           and tap cells
``lindyhop_acq_{ss,tt,ff}.spef``           top parasitics from its sign-off run, slices excluded
``lindyhop_acq_{func,shift}.sdc``          top constraints of each mode, every value resolved
``lindyhop_acq_ports_{ss,tt,ff}.txt``      port timing of the routed top on its sign-off
                                           parasitics, against each clock at its pin, without
                                           clock uncertainty
``acq_slice.gds``                          slice layout, SRAM cells empty
``acq_slice.lef``                          slice abstract, M1 to M6 blocked over the slice
``acq_slice_{ss,tt,ff}.lib``               slice timing views
``acq_slice.v``                            routed slice netlist, without fill and tap cells
``acq_slice_{ss,tt,ff}.spef``              slice parasitics from its sign-off run
``acq_slice_{func,shift}.sdc``             slice constraints of each mode, every value resolved
``interfaces.rst``                         summary of the interface timing across both levels
``interfaces_{func,shift}_{ss,ff}.rpt``    interface timing of each mode and corner
``sdc_readback.rpt``                       worst slack under the written and the project's SDC
``view_timing.rpt``                        Liberty views against the routed levels
=========================================  ====================================================

The three parasitics files of a level are equal, because the kit has one
set of extraction rules.  The following figures come from ``make handoff``
on the R21 build.  The written SDC files gave the same worst slack as the
project's SDC on the hand-off netlists at SS in both modes
(``sdc_readback.rpt``).  The block's Liberty views lie within 10 ps or 5% of
the routed top at every corner.  Their largest difference is on
``ring_out_data[6]`` against scan_clk, whose clock-to-output in the view is
8.83 ps (0.7%) short at SS.

The slice's views failed the same comparison on four arcs.  The
clock-to-output of ``scan_out[2]`` and ``scan_out[4]`` in the view is short
of the routed slice at SS and TT, by up to 26.1 ps (6.3%) on
``scan_out[2]`` at SS, where 20.8 ps is allowed.  The hand-off's slice views
are written on the slice's sign-off parasitics, as its port reports are.
The views hold these arcs correctly.  Each view gives an output pin the
capacitance of the slice's own wire from its port buffer to the pin
(7.2 fF on ``scan_out[2]`` and 6.7 fF on ``scan_out[4]``), which a timer
that reads the view adds to the outside load, and the check read the
tables at 10 fF alone (runs/R22).  The check now adds the pin's capacitance.
The
flat timing reads the netlists and meets every path from the slices'
``scan_out`` pins.  Because the comparison failed, make stopped before it copied
``view_timing.rpt`` and wrote the ``MANIFEST``.  The hand-off of R21 thus
holds 31 of its 32 files without checksums, and ``sha256sum -c`` was not
run.

9.2 Estimates
-------------

The SRAMs of the slice are represented by views of one typical corner
(0.7 V, 25 C), which the SS and FF timing reuse.  The following figures rest
on them and are estimates:

- the slice's timing at SS and FF through the SRAM pins, and with it the
  slice's Liberty views and every slack of the sign-off and flat timing that
  passes an SRAM
- the power of section 8
- the IR drop of section 4.2, which takes the SRAM power that the
  requirements assume

The front-end macro's abstract and timing views were written from the
requirements (150 x 110 um, M1 to M7 blocked, pins on the east side, samples
changing after 120 ps and valid by 620 ps, gain setup 620 ps and hold
30 ps), with the same figures at every corner.  The following figures rest on
them and are estimates:

- the timing of the front-end pins, where the flat timing of R21 measured
  +104.8 ps on the gain setup and +42.8 ps on the sample hold at SS
- every clock insertion measured from ``u_frontend/clk_out``, where the core
  clock is defined, such as the link_clk figures of section 5.1
- the macro's power, which the views leave out, and the 0% drop on AVDD and
  AVSS
- the keep-out's pin corridors, which follow the abstract's pin positions

The port figures of section 5 run between the block's pins and registers of
the top or of the slices' ring and scan nodes, and rest on neither model.

10. Open items
==============

The items that remain open are the following:

- The hand-off has not run since R21, whose view check failed on
  ``scan_out[2]`` and ``scan_out[4]`` because it left out the output pins'
  own capacitance (section 9.1, runs/R22), so no ``MANIFEST`` exists yet.
- The DRC deck of the sign-off command runs on a sample of windows that it
  draws, 536 of the 2,680 of the top and 61 of the 304 of the slice in R21.
  The other windows were not checked.
- The block's Liberty views carry no arc of the link and time-mark ports
  against link_clk and mark_clk (section 5.2).  The port tables and the
  flat figures of section 5 stand in for them.
- The SRAM and front-end views are estimates (section 9.2).

The testbench's twelve runs took 24.8 s at the slice and 24.9 s at the top
in R21 (``rtl_simulation_s`` of each level's sign-off report), under the
40 s that the sign-off command advises for gate-level runs and mutants.
