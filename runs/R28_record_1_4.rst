.. ---------------------------------------------------------------------------
.. R28_record_1_4.rst   record runs of the release 1.4 layouts
.. ---------------------------------------------------------------------------

==========================================
R28 Record runs of the release 1.4 layouts
==========================================

R28 signed off both levels of the 1.4 design with ``make slice-signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` and then ``make top-signoff``
with the same arguments, at commit 1bbc296, whose layout files are those of
the release 1.4 design: fixed pins at 1.2's places, the link reset stage in
the link's region, and spare groups in both levels.  The build was laid out
from the floorplan at that commit (``make slice-final slice-gds slice-views
top-final top-gds THREADS=8``), and the slice's final DEF and GDS were byte
for byte those of the first 1.4 build.  Both runs renewed
runs/signoff.csv.  Pictures were drawn from this build.

1. Results
==========

Both levels ended SIGNOFF PASS, as the following lines of the two runs
show.

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lindyhop_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are set beside those of release 1.3 in the following table.

==================================  =====================  =====================
Figure                              1.3 (R25)              1.4 layouts (R28)
==================================  =====================  =====================
slice setup at SS, sign-off         +38.2 ps               +35.0 ps
slice hold, sign-off                +11.8 ps               +11.6 ps
top setup at SS, sign-off           +25.7 ps               +31.1 ps
top hold, sign-off                  +14.0 ps               +0.4 ps (FF)
slice power at TT                   40.886 mW              40.841 mW
block power at TT                   247.19 mW              246.96 mW
slice cells, synthesized            30,081                 30,081
slice cell area, routed             5,690 um2              5,708.7 um2
top cell area, routed               -                      758.3 um2
slice hold buffers                  1,427                  1,270
register skew at SS                 17.0 ps                22.4 ps
latest sink at SS                   253.1 ps               248.0 ps
SRAM clock leads, SS                43.6 to 70.3 ps        40.9 to 75.4 ps
SRAM clock leads, FF                25.8 to 41.7 ps        23.5 to 47.7 ps
==================================  =====================  =====================

The skew, sinks and leads come from ``make slice-clock-tree`` on this
build and the hold buffers from ``flow/cell_kinds.py``.  The own checks of
``make checks`` passed on the first 1.4 build.  On this one the slice's
shift check read its chain table and passed (8 chains of 134 to 985
flops), its capture check passed (12 patterns, 83,668 captures matched,
248 unpredictable, 377 of 416 built gates seen open and shut), and so did
the spares checks (slice every cell within 26.7 um of a group, 0.86% of the cell
area; top every register within 48.2 um, a group in each merge region,
none in the keep-out).

2. Misses
=========

The top's worst hold at FF, +0.4 ps, lies from the capture register
``u_fe_capture.sample_q[1]`` through nine delay cells into the broadcast's
first stage ``u_broadcast.spine_q[1]``.  It passes, but it leaves none of
the 25 ps that the top's ECO stage keeps for the difference between its
timer and sign-off (finding F7), since the ECO stage read that path at
+25.1 ps.  The next worst hold end is +3.9 ps, on the same kind of path.
This record first named the link reset stage's removal check as the worst
hold, which was a misreading: that check heads the report's asynchronous
group at +262 ps.  runs/R29 gives the fix.

The lead of lane 0's power RAM is 75.4 ps at SS, 0.4 ps above the
planned 35 to 75 ps, after the spares moved its tap.  No attempt was made
to bring it back.

3. Not run
==========

No release run (``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone), no ``make handoff`` and no flat timing or total IR drop ran on
these layouts.  The top's capture simulation passed with one pattern
(1,467 s, 42,749 captures matched) on a copy of these layouts, whose top
DEF is the same, not with the four that its make target runs.
