.. ---------------------------------------------------------------------------
.. R33_release_1_5.rst   release run of 1.5 from a fresh clone
.. ---------------------------------------------------------------------------

==========================================
R33 Release run of 1.5 from a fresh clone
==========================================

R33 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14 THREADS=8``
on a fresh clone of commit d0cba3f, with an empty build folder and the
locked files beside the clone, after ``signoff lock`` had passed.  Every
step passed, as the following summary shows.

.. code-block:: text

   slice-gds      passed     187 s
   slice-views    passed      17 s
   top-gds        passed     135 s
   slice-signoff  passed    1243 s  SIGNOFF PASS
   top-signoff    passed    2972 s  SIGNOFF PASS
   checks         passed     132 s
   flat-timing    passed      65 s
   flat-reports   passed       0 s
   ir-total       passed      22 s
   total                    4773 s

Both levels met the release bars and the locked die-area goals.  The final
DEFs of both levels are byte for byte those of R31's and R32's builds.

.. code-block:: text

   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

1. Figures
==========

The main figures of both runs are listed in the following table.

==================================  =====================  =====================
Figure                              acq_slice              lindyhop_acq
==================================  =====================  =====================
setup at SS, sign-off               +34.4 ps               +48.2 ps
hold, sign-off                      +11.2 ps (FF)          +22.6 ps (FF)
power at TT                         40.843 mW              246.93 mW (block)
cells, synthesized                  30,081                 3,251
cells, routed                       33,100                 5,447
cell area, routed                   5,710.9 um2            756.0 um2
die area                            28,658 um2             264,409 um2
testbench on the RTL                25.5 s               30.5 s
lines and branches covered          99.31% and 99.13%      99.48% and 99.33%
mutants caught, all and control     96.7% and 75%          90% and 80%
DRC windows run                     61 of 304              536 of 2,680
==================================  =====================  =====================

The routed cell counts come from ``flow/cell_kinds.py`` on the final
netlists, without macros and physical cells.  The top's worst setup lies
on the nets from the lockup latches into the slices' scan inputs in func
mode, and its worst hold on the held settings into the core's shadow
registers in shift mode (runs/R31).

2. Own checks, flat timing and IR drop
======================================

The own checks passed, 11 of 11, among them the STATUS timing bench on the
RTL (maxima of 4 and 7 ring edges at the top, 4 and 8 in a slice, 3 reads
of busy 0 between queued searches) and the link reset check with the kit
cell models.  The top's spares lie within 47.9 um of every register.  The
top's capture simulation runs apart from ``make checks`` and passed on
R31's build (runs/R31).

Flat timing passed.  Its worst figures are listed in the following table.

.. code-block:: text

   mode   corner  setup_ps  hold_ps
   func   SS        +34.35   +29.56
   func   FF       +200.55   +11.97
   shift  SS        +63.40   +29.56
   shift  FF       +227.74   +11.97

The worst flat setup and hold lie inside the slices.  The front-end
interface has +110.37 ps of setup and +42.07 ps of hold at SS.

The total static IR drop passed with the following shares of the 0.7 V
supply.

.. code-block:: text

   VDD   slice   0.3654%   top anywhere   0.6716%   total   1.0370%   limit 3.00
   VSS   slice   0.3630%   top at slice   1.3707%   total   1.7337%   limit 3.00

3. Hand-off
===========

``make handoff THREADS=8`` on the release build wrote every view and its
MANIFEST, which ``sha256sum -c`` verified.  The view check found no fault,
the largest difference being 4.37 ps (``ring_in_valid`` hold at SS).

4. Not run
==========

The sign-off command's DRC deck ran on the windows that it draws, 61 of
the slice's 304 and 536 of the top's 2,680.  The other windows were not
checked.  The top's capture simulation did not run on the release build
itself, whose DEFs equal R31's.
