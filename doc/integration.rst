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

Release 1.5 keeps the ports, registers, port budgets and pins of release
1.4, and the outlines of both levels.  Its changes to the RTL lie in the
top alone.  The slice's design and flow are unchanged, and its layout
gives 1.4's figures.  The ring exit gates ``ring_out_valid`` with the synchronized ring
reset as well as the raw one, through a kept AND2 cell (section 6).  The
test bypass of each reset synchronizer is a kept AO22 cell.  The epoch
timer gives the sample after a time mark both the epoch and the window
flags when that sample is a window's natural start, and the count restarts
there (doc/plan.rst section 5.1).  The top was laid out anew, with the
outline, pins and bumps of 1.4 (section 2).  Chip integration must take
every view of release 1.5 in place of those of 1.4 (section 9).

The release run of 1.5 is R33, which builds both levels and runs their
sign-off from a fresh clone of commit d0cba3f with an empty build folder,
and ``make handoff`` runs on its build.  Its DEFs are byte for byte those
of the record run R31.

Every figure below names the run that made it, in the text or in a Run
column.  Every figure of release 1.5 is from R33, except where a figure
was measured only on R31's build of the same layouts, or only on release
1.4, which the text then says.  The outline, pin and bump figures come
from the block's abstract and its final DEF.  The flat interface figures
come from R33's flat timing, which the hand-off copies, and the port
reports and the other hand-off figures from ``make handoff`` on R33's
build.  The flat timing and the port reports read the parasitics that each
level's sign-off run extracted (runs/R18).  Section 8 sets the power of
release 1.5 beside that of 1.4 (R30), 1.3 (R24), 1.2 (R21), 1.1 (R17) and
1.0 (R14).  The other figures of the earlier releases are kept in
runs/R14_release.rst, runs/R17_release_1_1.rst, runs/R21_release_1_2.rst,
runs/R25_release_1_3.rst, runs/R30_release_1_4.rst and the history of this
document.  Times are in ps at the block's pins and distances in um from the
block's southwest corner.

2. Outline and pins
===================

2.1 Outline
-----------

The block's outline and layers are listed in the following table (R33).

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
cross the block on M1 to M9.  The outline and the places of the slices and
the macro are those of release 1.2.

2.2 Pins
--------

Every signal pin lies on the east or the north edge, as listed in the
following table (R33).  From release 1.4 each pin stands at a fixed place,
that of release 1.2, given by the floorplan script's pin table and held
there by the floorplan checks (doc/plan.rst section 6.4).  Each pin is
0.024 um wide and 0.084 um deep, and the positions are those of the pin
centres along the edge.  Neighbouring pins stand 0.096 um apart in the
order given.  The south and west edges have no pin.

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

Every pin stands where it stood in release 1.2, so a chip floorplan made
for 1.2, 1.4 or 1.5 serves all three.  Release 1.3 had its east pins
0.288 um (three pin pitches) further south, at y 194.416 to 200.752 um.
The north pins lie on the north edge at y = 397.44 um, and the east pins at
x = 665.28 um.  The floorplan check of R33 found all 109 pins at the places
of the pin table.  The function of each port is given in doc/interface.rst,
section 1.

2.3 Spare cells
---------------

Both levels carry groups of spare cells for a logic fix in the metal
layers alone (doc/plan.rst section 6.6).  Each group holds INVx1, INVx4,
BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 (which
serves as a 2:1 multiplexer) and one SDFHx1, all LVT, with one TIELOx1 and
one TIEHIx1 that tie every input.  Every output is open, and the flop's
clock is tied low, so a fix that uses it connects its clock to a leaf of
the tree that no clock gate switches, or to a gate with the enable that the
new register needs.  The groups are listed in the following table (R33).

================  ======  =====  ==========  =====================================
Level             Groups  Cells  Area (um2)  Reach
================  ======  =====  ==========  =====================================
``acq_slice``     32      416    48.99       every cell within 26.8 um (limit 30)
``lindyhop_acq``  9       117    13.78       every register within 47.9 um (limit
                                             60), one group at each merge point
================  ======  =====  ==========  =====================================

Every spare's name starts with ``spare_``, followed by its group and kind
(``spare_g07_nand2``), and ``<level>_spares.tsv`` of the hand-off lists each
group's planned site and cells.  The spares stand outside the scan chains,
draw only leakage (0.48 uW in a slice and 0.13 uW in the top, about 3 uW in
the block), and are dont_touch in the layout database.  A fix must be
checked again by the whole sign-off, and a register added from a spare flop
stays off the chains unless the fix restitches one.

3. Front-end macro and keep-out
===============================

The front-end macro is 150 x 110 um and stands at (10, 10) to (160, 120).  It
blocks M1 to M7, and its interface pins lie on M4 at the north end of its
east edge.  A keep-out of 10 um surrounds it inside the block.  The region
from (0, 0) to (170, 130) holds no standard cell, no VDD or VSS shape and no
net other than the twelve interface nets of the macro, which leave through M4
corridors in the east strip of the keep-out to the capture registers just
outside it.  The floorplan check of the R33 build found no cell, no supply
shape and no foreign net in the keep-out, among all 196,613 signal shapes
of the top, and the spares check found no spare cell there.

The macro's analog supply and ground come only from four dedicated bumps.
Their M9 pins are 16 x 16 um pads of the macro itself, brought out as pins of
the block, and are listed in the following table (R33).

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
listed in the following table (R33).

=====  =====  ===================================  ==============
Net    Bumps  Columns (bump centre x, um)          Rows (y, um)
=====  =====  ===================================  ==============
VDD    74     25, 105, 185 ... 585, every 80 um     25 to 385
VSS    74     65, 145, 225 ... 625, every 80 um     25 to 385
=====  =====  ===================================  ==============

The array is that of release 1.2.  In the four columns from x = 25 to
145 um the bumps start at y = 145 um, above the keep-out.  Of the 160 grid
sites, 148 carry a core bump, four carry the analog bumps of section 3 and
eight stay empty.  From M9 the core supply runs down through M8 strap pairs
of 2 um every 6 um and M7 pairs every 5.4 um to the M6 strap pins of the
slices and the rails of the top.  The drop figures of section 4.2 assume
that every one of the 148 core bumps is connected.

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
VDD      0.672%, 4.70 mV at u_slice5 (R33)    0.365%, 2.56 mV (R33)   1.037%, 7.26 mV (R33)
VSS      1.371%, 9.60 mV at u_slice3 (R33)    0.363%, 2.54 mV (R33)   1.734%, 12.14 mV (R33)
AVDD     0% (R33)                             none                    0% (R33)
AVSS     0% (R33)                             none                    0% (R33)
=======  ===================================  ======================  ======================

``make ir-total`` adds the worst drop inside a slice to the top's drop at
each slice, where each slice's pins draw 58.3 mA of each rail (R33).  AVDD
and AVSS read 0% because the views of the macro state no current (section
9.2).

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
timing at SS, link_clk reaches its pin 450.90 ps (early) to 507.85 ps (late)
after the edge at ``clk_out``, and 276.49 to 311.41 ps at FF (R33).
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
valid after the link_clk edge        at most 544.6   205.97    105.92    R33
changes after the link_clk edge      at least 10     110.40    58.11     R33
setup margin                                         338.63    438.68    R33
hold margin                                          100.40    48.11     R33
setup slack, mean arrival (SDC)                      317.47    427.14    R33
hold slack, mean arrival (SDC)                       62.74     32.32     R33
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
setup needed at the pin    trk_ready  link_clk  574.6    298.04    154.75    R33
hold needed at the pin     trk_ready  link_clk  0        -166.55   -63.27    R33
setup margin               trk_ready  link_clk           276.56    419.85    R33
hold margin                trk_ready  link_clk           166.55    63.27     R33
setup needed at the pin    tmark      mark_clk  474.6    253.99    122.18    R33
hold needed at the pin     tmark      mark_clk  0        -88.96    -15.20    R33
setup margin               tmark      mark_clk           220.61    352.42    R33
hold margin                tmark      mark_clk           88.96     15.20     R33
=========================  =========  ========  =======  ========  ========  ============

Against the mean arrival, as the SDC sets the budgets, ``trk_ready`` has
217.40 ps of setup slack and 123.89 ps of hold slack at SS, and ``tmark``
157.72 and 88.78 ps (R33).  In shift mode the link and the time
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
reconvergence credit but without clock uncertainty (R33 hand-off,
``lindyhop_acq_ports_{ss,tt,ff}.txt``, the worst port of each group).
``scan_out`` changes after the falling edge of scan_clk.

=====================================  ==========  ==========  ========  ========  ========
Figure                                 Clock       SS          TT        FF        Ports
=====================================  ==========  ==========  ========  ========  ========
setup needed at the pin                ring_clk    71.79       13.43     -14.29    ring_in
hold needed at the pin                 ring_clk    345.79      271.08    226.61    ring_in
valid after the edge                   ring_clk    1071.79     765.92    596.30    ring_out
changes after the edge                 ring_clk    797.49      580.51    454.95    ring_out
setup needed at the pin                scan_clk    73.74       1.83      -26.65    scan_in
hold needed at the pin                 scan_clk    482.51      372.32    317.75    scan_in
setup needed at the pin                scan_clk    872.21      536.14    377.87    scan_en
hold needed at the pin                 scan_clk    360.51      288.24    256.56    scan_en
valid after the falling edge           scan_clk    1065.38     796.26    642.83    scan_out
changes after the falling edge         scan_clk    889.62      669.37    543.88    scan_out
=====================================  ==========  ==========  ========  ========  ========

In the ring rows, ring_in stands for ``ring_in_data`` and ``ring_in_valid``
and ring_out for ``ring_out_data`` and ``ring_out_valid``.  The ring_out
rows include the path from the ring reset synchronizer through the exit's
reset gate to ``ring_out_valid`` (section 6).  Against the budgets, the
flat timing at SS leaves 4,838.42 ps of setup slack on the ring inputs and
4,915.81 ps on the ring outputs in func mode, and 4,646.22 ps on
``scan_in`` and 63.40 ps on ``scan_out`` in shift mode (R33).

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
core_rst_n      every search aborts, held reports,      the merge leaves reset with the
                queues and overflow flags clear,        slices, the top's shadows
                ``trk_valid`` falls at once through     reload from the ring registers, and a
                a path without a clock, ring            slice's ``core_ready`` reads 1 once
                registers keep their values             its core side accepts a start
ring_rst_n      ring registers return to their reset    the reset travels round the ring, one
                values, start requests clear,           node per ring cycle, and
                ``ring_out_valid`` falls at once,       ``ring_out_valid`` stays low until it
                running searches finish and report      has passed all seven nodes
==============  ======================================  ======================================

``ring_out_valid`` passes a kept AND2 of the raw and the synchronized ring
reset.  The raw reset clears the synchronized one at once, and the
synchronized reset then holds ``ring_out_valid`` low until a ring edge has
shut the exit for the reset's trip round the ring, so a ring reset pulse
with no ring edge inside it lets no byte out.

``trk_valid`` falls through the clear of the link reset stage, a flop
beside the link that the synchronized core reset clears.  The timer does
not follow a clear pin to the flop's output, so that fall is not timed at
the pin.  It comes about 1.1 ns at SS and 0.6 ns at FF after ``core_rst_n``
falls, within two cycles of the core clock.  These figures are sums over
R29's top, the layout of release 1.4, on its sign-off parasitics, and were
not measured on the layout of 1.5: the port's buffered net to the
synchronizer (283.7 and 162.5 ps), the synchronizer's clear-to-output arc
(81.4 and 42.9 ps), its net to the stage's clear pin (600.8 and 352.8 ps),
the stage's clear-to-output arc (76.3 and 40.1 ps) and the output gate to
the pin (92.2 and 44.2 ps).  The nets' delays are those of the released
edge, which the timer does report, taken for the falling one.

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
The chains are listed in the following table (R33).

=====  ======  ===========  =========  ===========  =======  =========
Chain  Domain  Top segment  Per slice  Flops        Latches  Output
=====  ======  ===========  =========  ===========  =======  =========
0      core    106          985        6,016        7        true
1      core    107          979        5,981        7        inverted
2      core    106          985        6,016        7        true
3      core    107          984        6,011        7        inverted
4      core    106          969        5,920        7        true
5      core    107          983        6,005        7        inverted
6      core    107          974        5,951        7        inverted
7      ring    109          134        913          7        inverted
=====  ======  ===========  =========  ===========  =======  =========

The chains hold 42,813 scan flops, and their lengths are those of releases
1.3 and 1.4.  A chain whose output is inverted delivers the complement of
the bits shifted in.  At 100 MHz the longest chain takes 60.16 us to load.
The shift simulation of the routed top of R33 sent a pattern through every
chain while the front-end model changed its samples all through the shift,
and received every chain's pattern bit for bit, while the gain taken at
each of the macro's 65,701 edges read 100000 (32) with no change.

The capture simulation shifts random states in, gives one capture clock
with ``scan_en`` low and compares every chained flop with the synthesized
netlist clocked from the same state (doc/plan.rst section 8.2).  The
slice's 12 patterns matched 83,668 captures in R33.  The top's 4 patterns
matched 171,089 captures on R31's build of the same layouts, and were not
run in R33.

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
cycle of the register's scan value before 32.  The R33 build holds these
gates, and the gain path's flat timing in R33 leaves +110.37 ps of setup and
+106.41 ps of hold at SS, and +200.55 and +40.15 ps at FF, in func mode.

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
10.  Release 1.3 keeps all of them and changes the slice's clock tree
(doc/plan.rst section 7.5).  Release 1.4 keeps that tree, sizes the SRAM
clock taps anew and adds the spare cells and the link reset stage.
Release 1.5 keeps the slice of 1.4 and lays out the top anew.  The figures
of 1.5 stand beside those of 1.4, 1.3, 1.2, 1.1 and 1.0.

==========================================  ===========  ===========  ===========  ===========  ===========  ===========
Part                                        1.5 (mW)     1.4 (mW)     1.3 (mW)     1.2 (mW)     1.1 (mW)     1.0 (mW)
==========================================  ===========  ===========  ===========  ===========  ===========  ===========
whole block                                 246.93       246.98       247.19       247.39       252.73       388.03
six slices, each                            40.84        40.84        40.89        40.91        41.80        64.36
of which each slice's SRAMs, from views     6.95         6.95         6.95         6.95         6.95         29.35
of which each slice's SRAMs, assumed        30.50        30.50        30.50        30.50        30.50        30.50
the top's own cells                         1.87         1.93         1.88         1.93         1.90         1.90
front-end macro                             not counted  not counted  not counted  not counted  not counted  not counted
==========================================  ===========  ===========  ===========  ===========  ===========  ===========

The 1.5 figures are those of the release run R33, the 1.4 figures those
of R30, the 1.3 figures those of R24, the 1.2 figures those of R21, the
1.1 figures those of R17 and the 1.0 figures those of R14.  The figure of
the block counts each slice with the power of its own run.  At 0.7 V the
246.93 mW is a supply current of about 353 mA, 58 mA of it in each slice.
The energy of the workload is 47.87 uJ (47.88 uJ in 1.4, 47.92 uJ in 1.3,
47.96 uJ in 1.2, 48.99 uJ in 1.1 and 75.22 uJ in 1.0).  A slice draws what
it drew in 1.4, 0.04 mW less than in 1.3, all of it outside the SRAMs and
most of it in the clock tree, which draws 1.060 mW against 1.101 mW.
These parts come from ``flow/power_split.py`` on R33's slice run and from
runs/R24.  The top's own cells draw 1.872 mW against 1.926 mW in 1.4.

Each SRAM's power is formed in two parts.  The first is its view's: the
internal energy of its clock edges, at the rate at which the workload's
activity gives them at its clock pin, and its leakage.  The following
figures are those of R33, which match R30's, R24's, R21's and R17's.
The views charge 1.345 pJ to every edge whether or not the RAM is enabled,
so a RAM on the free clock draws 2.82 mW (the 64x64, with two clock pins,
5.64 mW), and a gated RAM draws in proportion to its access duty: 0.011 mW
for a lane's 256x128 at 0.38% and 0.036 mW for a corner-turn 256x64 at
1.26%, with 0.129 mW of leakage each.  The second is the requirements'
assumed power of each SRAM, 4 mW a 256x128, 2.5 mW a 256x64 and 3 mW the
64x64, which the sign-off configuration adds to each instance whatever its
activity (``[power] macro_mw`` of the locked limits): 30.5 mW a slice.  The
IR drop of section 4 is computed from the sum of both.  The views of the
front-end macro state no power and leave it out of the total.  Every figure
of this section is an estimate, because the SRAM power comes from fake
views of one typical corner.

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
``<level>_scan_chains.{txt,def}``          each level's scan chains in shift order, as a table
                                           and as a DEF SCANCHAINS section (section 7.2)
``<level>_spares.tsv``                     each level's spare groups, their planned sites and
                                           cells (section 2.3)
``interfaces.rst``                         summary of the interface timing across both levels
``interfaces_{func,shift}_{ss,ff}.rpt``    interface timing of each mode and corner
``sdc_readback.rpt``                       worst slack under the written and the project's SDC
``view_timing.rpt``                        Liberty views against the routed levels
=========================================  ====================================================

The three parasitics files of a level are equal, because the kit has one set
of extraction rules.  The following figures come from ``make handoff`` on
R33's build at commit d0cba3f.  The written SDC files gave the same worst
slack as the project's SDC on the hand-off netlists at SS in both modes
(``sdc_readback.rpt``).  The hand-off's slice views are written on the
slice's sign-off parasitics, as its port reports are.  The Liberty views of
both levels lie within 10 ps or 5% of the routed levels at every corner, and
the view check found no fault (``view_timing.rpt``).  The block's largest
difference is the hold of ``ring_in_valid`` against ring_clk at SS, which
the view gives 4.37 ps (1.42%) larger than the routed top.  The slice's
largest is the clock-to-output of ``ring_out_data[3]`` against ring_clk at
TT, 0.44 ps (0.16%) longer in the view.  ``make handoff`` then wrote the
``MANIFEST`` over all 38 files, and ``sha256sum -c MANIFEST`` on R33's
hand-off folder found every checksum correct.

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

- the timing of the front-end pins, where the flat timing of R33 measured
  +110.37 ps on the gain setup and +42.07 ps on the sample hold at SS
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

- The DRC deck of the sign-off command runs on a sample of windows that it
  draws, 536 of the 2,680 of the top and 61 of the 304 of the slice in R33.
  The other windows were not checked.
- The block's Liberty views carry no arc of the link and time-mark ports
  against link_clk and mark_clk (section 5.2).  The port tables and the
  flat figures of section 5 stand in for them.
- The SRAM and front-end views are estimates (section 9.2).

The testbench's twelve runs took 25.5 s at the slice and 30.5 s at the top
in R33 (``rtl_simulation_s`` of each level's sign-off report), under the
40 s that the sign-off command advises for gate-level runs and mutants.
