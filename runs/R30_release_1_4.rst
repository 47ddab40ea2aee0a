.. ---------------------------------------------------------------------------
.. R30_release_1_4.rst   release 1.4: both levels at one commit, signed off
.. ---------------------------------------------------------------------------

=============================================================
R30 Release 1.4: both levels at one commit, signed off
=============================================================

R30 built and signed off both levels from a fresh clone of commit d1c08de,
with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14 THREADS=8``.  It is the release run
of the 1.4 design: pins held at release 1.2's places, ``trk_valid`` gated
by the link reset stage, spare groups in both levels, the scan chain
tables, and the SRAM taps and capture hold repair of runs/R29.  It
compared its figures with runs/signoff.csv as R29 had recorded them.
Before it, ``signoff lock`` passed in the clone.  The run started at 20:36
UTC on 2026-12-23 and ended with every step passed
(``build/signoff/steps.txt``):

.. code-block:: text

   slice-gds      passed     148 s
   slice-views    passed      15 s
   top-gds        passed     133 s
   slice-signoff  passed    1100 s  SIGNOFF PASS
   top-signoff    passed    3069 s  SIGNOFF PASS
   checks         passed      97 s
   flat-timing    passed      61 s
   flat-reports   passed       0 s
   ir-total       passed      19 s
   total                    4642 s

Both levels met the release bars (record 17 of 17 at each level) and the
locked die-area goals.  The final DEFs of both levels are byte for byte
those of R29's build.

.. code-block:: text

   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

1. Figures
==========

The main figures of both runs are listed in the following table.

==================================  =====================  =====================
Figure                              acq_slice              lindyhop_acq
==================================  =====================  =====================
setup at SS, sign-off               +34.4 ps               +22.8 ps
hold, sign-off                      +11.2 ps (FF)          +23.3 ps (FF)
power at TT                         40.843 mW              246.98 mW (block)
cells, synthesized                  30,081                 3,348
cells, routed                       33,100                 5,514
cell area, routed                   5,710.9 um2            746.3 um2
die area                            28,658 um2             264,409 um2
testbench on the RTL                29.8 s                 30.0 s
lines and branches covered          99.08% and 98.70%      99.30% and 98.99%
mutants caught, all and control     96.7% and 75%          90% and 80%
DRC windows run                     61 of 304              536 of 2,680
==================================  =====================  =====================

The routed cell counts come from ``flow/cell_kinds.py`` on the final
netlists, without macros and physical cells.

2. Own checks, flat timing and IR drop
======================================

The own checks passed, 10 of 10: the scan shift simulation of both routed
levels on their chain tables (slice 8 chains of 134 to 985 flops, top 8
chains of 913 to 6,016), the slice's capture simulation (12 patterns,
83,668 captures matched, 248 unpredictable, 377 of 416 built gates seen
open and shut), the start-up check (20 control outputs known), the link
reset check, the top's floorplan check, the SLVT share (0%), the broadcast
latency (4 cycles to every slice) and the spares of both levels (slice
every cell within 26.8 um of a group, 48.99 um2 or 0.86% of the cell area;
top every register within 48.6 um, 13.78 um2, one group in each merge
region, none in the keep-out).  The top's capture simulation runs apart
from ``make checks``.  It passed on R29's build with four patterns (runs/R29).

Flat timing passed.  Its worst figures are listed in the following table.

.. code-block:: text

   mode   corner  setup_ps  hold_ps
   func   SS        +13.44   +29.56
   func   FF       +194.01   +11.97
   shift  SS        +46.68   +29.56
   shift  FF       +208.40   +11.97

The worst flat setup lies on the scan group (the top's nets into the
slices' scan inputs), and the worst hold inside the slices.  The flat
front-end interface reads the samples at +251.00 ps of setup and +45.85 ps
of hold at SS, and the gain word at +93.56 and +120.07 ps.

The total static IR drop passed with the following shares of the 0.7 V
supply.

.. code-block:: text

   VDD   slice   0.3654%   top anywhere   0.6717%   total   1.0371%   limit 3.00
   VSS   slice   0.3630%   top at slice   1.3709%   total   1.7339%   limit 3.00

3. Hand-off
===========

``make handoff THREADS=8`` on the release build wrote every view and its
MANIFEST, which ``sha256sum -c`` verified.  The view check compared each
level's Liberty views with the routed block's port timing at SS, TT and FF
and found no fault, the largest difference being 1.64 ps
(``ring_out_data[5]`` clock-to-output at SS).  The written SDC files gave
the same worst slacks as the project's SDC at both levels and both modes.
The hand-off now carries each level's scan chain table and DEF
SCANCHAINS section and its list of spare groups.

4. Not run
==========

The sign-off command's DRC deck ran on the windows that it draws, 61 of
the slice's 304 and 536 of the top's 2,680.  The other windows were not
checked.  The top's capture simulation did not run on the release build
itself, whose DEFs equal R29's.
