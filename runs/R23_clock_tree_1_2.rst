.. ---------------------------------------------------------------------------
.. R23_clock_tree_1_2.rst   the slice's clock tree and hold buffers in 1.2
.. ---------------------------------------------------------------------------

=====================================================================
R23 Slice clock tree of release 1.2: where the hold buffers come from
=====================================================================

R23 measured the core clock tree of release 1.2 (commit 189e4ae) on R21's
routed slice and sign-off parasitics, and traced the slice's 5,557 hold
buffers to their ends.  The tree is balanced, with 29.3 ps of skew across
the registers at SS.  The hold buffers were bought by the gate assignment:
synthesis had split each load condition's registers among equal gates in
its netlist order, so neighbouring taps of a delay line and neighbouring
links of a scan chain stood on different gated branches, and most of their
hold ends lay between zero and the repair's 12 ps margin.

The figures come from these runs, all at commit 82586c9:

- ``make slice-clock-tree`` (``flow/clock_tree.tcl``) on R21's
  ``final.odb`` and sign-off ``SS.spef`` and ``FF.spef``.
- ``flow/cell_kinds.py --hold-groups`` on R21's ``final.v``.
- The tree stage ``flow/slice/cts.tcl`` rerun on R20's ``detail_place.odb``
  (the same database as R21's), which writes its hold ends before repair.
  The rerun gave 5,085 hold buffers at that stage, as R20 did, and
  ``flow/hold_classes.py`` summed its table at FF.

1. Tree
=======

The sinks of ``clk_core`` at SS and FF are given in the following table
(insertion in ps from the edge at the port, late arrivals with derates).

============================  =====  ===============  ======  ===============  ======
Kind                          Count  SS               Spread  FF               Spread
============================  =====  ===============  ======  ===============  ======
free registers                  657  237.9 to 260.5     22.6  141.0 to 152.6     11.6
registers behind built gates   6093  236.1 to 265.4     29.3  135.0 to 156.1     21.2
registers behind RTL gates      110  241.7 to 253.3     11.6  138.7 to 152.0     13.3
SRAM clock pins                  10  188.2 to 219.9     31.7  111.1 to 126.5     15.5
clock-gate clock pins           413  110.8 to 239.4    128.5  67.1 to 142.4      75.3
all registers                  6860  236.1 to 265.4     29.3  135.0 to 156.1     21.2
============================  =====  ===============  ======  ===============  ======

The tree has 653 cells on seven levels.  A register is five (2,181), six
(4,585) or seven (94) cells from the pin.  The five lane gates are tapped at
the trunk's end (clock pin 110.8 to 122.3 ps), so that a lane's registers,
behind two gates in series, arrive with the rest.  A built gate's own
spread is at most 4.6 ps (``clockgate$_67``), and its delay 26 to 37 ps.
The SRAM clock pins lead their registers by 29.5 to 59.3 ps at SS.  The
power RAMs of lanes 0 and 1 have 29.5 and 32.3 ps, against the 35.0 and
36.1 ps that the tree stage estimated and the 50 ps planned.

R20 gave the core clock's sinks as 120.8 to 302.2 ps at SS.  Those were the
tree stage's estimates on placement parasitics, and over all sinks, the
gates' clock pins included.  On the routed slice the latest sink is a
register at 265.4 ps.  The timer's own ``report_clock_skew`` gives 177.3 ps
for setup, since it takes gate clock pins as capture pins, so the skew
figure of this project is the spread of late arrivals over the registers.
Latest less earliest, with the derates of both, is 65.9 ps.

The following picture, drawn by ``make slice-clock-picture`` from R21's
``final.def``, shows the tree's nets and cells by level.

.. image:: ../doc/images/acq_slice_clock_tree_1_2.png
   :width: 400

2. Hold buffers by end
======================

``flow/cell_kinds.py --hold-groups`` gives the following groups, by the pin
that a chain of hold buffers delays and by the clock drivers of the two
registers.

===========================  ==================  =================  =======  ======
Delayed pin                  Capture clock       Launch             Buffers    Pins
===========================  ==================  =================  =======  ======
scan input                   behind built gate   from built gate       2099    2871
delay-line tap               behind built gate   from built gate       1575    2358
SRAM input past logic        -                   direct                1066     703
scan input                   behind tree         from built gate        140     146
scan input                   behind tree         from tree              138     131
register data                behind built gate   through logic          133     123
scan input                   behind built gate   from tree              128     113
SRAM input                   -                   through logic          125      86
others                       -                   -                      153     152
total                        -                   -                     5557    6683
===========================  ==================  =================  =======  ======

3,674 buffers (66%) stand on shift and tap paths from one built gate to
another.  The SRAM inputs take 1,209, which the 50 ps hold of the fake
SRAMs asks for at any tree.

3. Hold ends before repair
==========================

At the tree stage, before hold repair, the ends within 40 ps of hold at FF
are given in the following table (``flow/hold_classes.py``).

================  ==========================  =======  =======  ===========
Hold end          Clocks of the two ends      below 0  0 to 12  12 and over
================  ==========================  =======  =======  ===========
scan input        built gate to built gate         91     2639         1145
delay-line tap    built gate to built gate         27     2262          463
SRAM input        -                               226      405          337
scan input        built gate to tree               35      116           23
scan input        tree to tree                     11      105          203
scan input        same clock net                    0       17         2390
others            -                                33      157         1458
total             -                               423     5701         6019
================  ==========================  =======  =======  ===========

Of the 6,124 ends below the margin, 5,701 met hold before repair and were
buffered for the margin alone.  Between two ends on the same gate's net
only 17 lay below 12 ps, against 4,901 between two built gates.  The
tree stage inserted 5,085 hold buffers, 4,990 of them in its hold repair,
and the later stages another 472.

A typical tap pair shows the parts of the figure.  At FF the launch clock of
``u_stage1.delay_re[2][10]`` comes through ``clockgate$_119`` at 146.3 ps,
early, and the capture clock of ``delay_re[3][10]`` through
``clockgate$_116`` at 174.6 ps, late.  Of the 28.3 ps between them, 17.6 ps
is the pessimism of the common path to the lane gate, which the timer
credits back, and 10.7 ps is the skew and OCV of the two gates' own
branches.

.. code-block:: text

   clock to QN                       29.6
   skew and OCV of the branches     -10.7
   hold uncertainty                 -10.0
   library hold time                 -5.0
   slack before repair                4.0   (margin 12)

The same pair on one gate's net would have had about 1 ps of uncommon
branch and some 14 ps of slack, which needs no buffer.  Of the four other
parts, the uncertainty is the requirements' and the cell's hold time is the
library's.  The margin of 12 ps covers the difference between the flow's
and sign-off's hold that runs/R18 gives, and stays.

4. Cause and next step
======================

The tree builder balances every gate's branch, but it cannot choose which
registers a gate drives.  Synthesis had given a gate 16 registers of one
condition in its netlist order, so a lane's delay line of 16 taps
stood behind up to 21 gates, and its links of scan chains, stitched by
place, crossed between gates at almost every link.  The fix is to share
each condition's registers among its equal gates by place and data flow,
and to stitch each gate's registers as one run (doc/plan.rst section 7.5).
Nothing was changed in this run.
