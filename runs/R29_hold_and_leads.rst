.. ---------------------------------------------------------------------------
.. R29_hold_and_leads.rst   capture hold and SRAM leads of the 1.4 layouts
.. ---------------------------------------------------------------------------

=====================================================
R29 Capture hold and SRAM leads of the 1.4 layouts
=====================================================

R29 mended the two misses of R28's record runs and signed off both levels
again with ``--record``, at commit cfcd44c.  Both levels were laid out from
the floorplan (``make slice-gds slice-views top-gds THREADS=8``), and both
record runs ended SIGNOFF PASS and renewed runs/signoff.csv.

1. Capture to broadcast hold
============================

R28's worst hold at the top was +0.4 ps at FF, from the capture register
``u_fe_capture.sample_q[1]`` through nine delay cells into the broadcast's
first stage ``u_broadcast.spine_q[1]``.  The top's ECO stage had read the
same path at +25.1 ps.  The path was timed in the flow's timer on R28's
final database three ways, at FF.

.. code-block:: text

   parasitics                 corners loaded  spine_q[1]/CLK   slack
   flow's own extraction      ff              318.4 ps         +26.18 ps
   sign-off's FF.spef         ff              342.2 ps         +0.32 ps
   sign-off's SS and FF.spef  ss ff           342.2 ps         +0.32 ps

The whole difference lies in the extraction, as runs/R18 found for
finding F7: sign-off's extraction lumps a long run's load at its far end
and delays the main branch's far registers by 24 ps, while the interface
branch that clocks the capture registers is short and moves by less than
1 ps.  Loading two corners in one session changed nothing.  The slice's
and the top's timing views were already written one corner a session
from an SDC without the port drivers (``flow/slice/timing_view.tcl``), so
they do not carry slow delays into the fast view.  The cut layers'
resistances in the database were checked too: restoring them before
extraction left the slack at +26.18 ps.

A first fix gave the tree stage's capture padding a margin of 40 ps in
place of 25.  It changed nothing, because each capture register's chain of
delay cells is shared by all its loads and was already as long as the
setup of the other loads allows (6, 9, 6, 9 and 6 cells, as in R28).  It
was not kept.

The fix that was kept is in the ECO stage.  Every register that takes a
capture register's output (104 clock pins: the broadcast's first stage,
the AGC and the epoch timer) is repaired with 25 ps of hold uncertainty in
place of the SDC's 10 ps, which is lifted again after repair, so that the
stage aims at 40 ps on its own extraction on those paths and about 15 ps
remain at sign-off.  The ECO stage added 127 cells and rerouted 266 nets,
with no router violation.  Sign-off's FF figures on those paths moved as
follows.

.. code-block:: text

   endpoint                         R28        R29
   u_broadcast.spine_q[1]/D         +0.4 ps    +42.1 ps
   u_broadcast.spine_i[0]/D         -          +33.8 ps
   u_broadcast.spine_q[0]/D         -          +35.3 ps
   worst from a capture register    +0.4 ps    +30.2 ps (gain register shift path)

2. SRAM clock leads
===================

Lane 0's power RAM had a lead of 75.4 ps at SS, over the planned 35 to
75 ps.  The tree stage had hung its branch on the tree's root with a
BUFx12 at the tap, at an estimated lead of 83.3 ps, because every nearer
tap cost more in distance and lead together.

A first fix priced an estimated lead outside 35 to 75 ps at 10 ps a
picosecond.  Lane 0's RAM then took a leaf net at 40.5 ps estimated,
which the flow's extraction read at 33.9 ps after routing, under the
range.  It was not kept.  The estimate had come out up to 8.1 ps above the
routed lead, so the range on the estimates now starts at 45 ps, and each
tap is tried with a BUFx12, a BUFx8 and a BUFx4, since a weaker buffer on
a long branch delays the RAM's clock.  The estimated leads came out at
49.9 to 68.8 ps, with BUFx4 taps at three RAMs and BUFx8 at two.

3. Results
==========

Both record runs ended as follows.

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lindyhop_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are set beside R28's in the following table.  Skew, sinks and
leads come from ``flow/clock_tree.tcl`` on this build and the record runs'
parasitics, and the hold buffers from ``flow/cell_kinds.py``.

==================================  =====================  =====================
Figure                              R28                    R29
==================================  =====================  =====================
slice setup at SS, sign-off         +35.0 ps               +34.4 ps
slice hold, sign-off                +11.6 ps               +11.2 ps
top setup at SS, sign-off           +31.1 ps               +22.8 ps
top hold, sign-off                  +0.4 ps (FF)           +23.3 ps (FF)
slice power at TT                   40.841 mW              40.843 mW
block power at TT                   246.96 mW              246.98 mW
slice cells, synthesized            30,081                 30,081
top cells, synthesized              3,253                  3,348
slice cell area, routed             5,708.7 um2            5,710.9 um2
top cell area, routed               758.3 um2              746.3 um2
slice hold buffers                  1,270                  1,302
register skew at SS                 22.4 ps                22.6 ps
latest sink at SS                   248.0 ps               249.3 ps
SRAM clock leads, SS                40.9 to 75.4 ps        49.8 to 66.9 ps
SRAM clock leads, FF                23.5 to 47.7 ps        28.7 to 43.3 ps
==================================  =====================  =====================

The top's worst hold is now the ``tmark`` input into
``u_epoch_timer.tmark_sample`` at +23.3 ps, with register paths of the
broadcast and the merge queues at +23.7 to +24.1 ps.  The top's setup fell
by 8.3 ps.  Its worst path runs from the lockup latch
``scan_lockup_u_slice4_3`` into ``u_slice5``'s scan input in functional
mode, the long-net kind that the ECO stage's 27 ps setup margin covers
(runs/R18).  The top was synthesized again, since its synthesis reads the
slice's SS view, and came out 95 cells larger.  A sign-off slack run on the
top before the ECO change read the same +22.8 ps, so the setup loss comes
with the new slice views and the top's new netlist, not with the hold
repair.

The top's capture check (``make checks-capture-top CHECKS_TOP_STAGE=final``,
four patterns) passed on this build in 3,712.7 s, as the following lines
show.

.. code-block:: text

   lindyhop_acq: 42813 chained flops on 8 chains of 913 to 6016, 13 registers outside the chains, 533 spare cells passed over
   flop captures: 171073 compared, 171073 matched, 179 unpredictable
       unpredictable, loads from SRAM read data: 47 captures of 47 flops
       unpredictable, loads from a register outside the chains: 132 captures of 33 flops
   built gates seen both open and shut: 1686 of 2496
   scan capture lindyhop_acq: PASS, 171073 flop captures matched

4. Not run
==========

The release run, the hand-off, flat timing and the total IR drop were not
run on this build.  They follow in the release run from a fresh clone.
