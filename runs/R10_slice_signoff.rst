.. ---------------------------------------------------------------------------
.. R10_slice_signoff.rst   slice with the register file's straps, whole sign-off
.. ---------------------------------------------------------------------------

============================================
R10 Slice with denser straps, whole sign-off
============================================

R08 left the slice's drop at 0.778% (VDD) and 0.728% (VSS) against its
0.5%, at the centre of the 64x64 register file.  A scratch session of the
router's drop analysis on the power-grid database, with only the register
file drawing its 8.8 mW and every other cell at zero, showed that the
register file alone caused almost all of it, and how M5 straps over it
change that (mV):

============================  ======  ======
Grid over the register file   VDD     VSS
============================  ======  ======
core straps, 2.7 um pitch     5.28    4.79
own M5 straps, 0.9 um pitch   2.24    3.38
own M5 straps, 0.6 um pitch   1.64    1.98
============================  ======  ======

Commit be8846e gives the register file its own grid of M5 straps at 0.6 um,
joined to its M4 stripes and to the M6 straps above, and raises the slice's
hold margin from 5 to 12 ps, since flat timing reads hold inside a block
some 5 ps worse than the block alone.  ``make slice-gds slice-views`` took
5.5 minutes on four threads.  The flow's final timing (ps):

========  =======  =======  =====================
Corner    Check    WNS      Note
========  =======  =======  =====================
SS        setup    +31.8
SS        hold     +32.8
FF        setup    +283.9
FF        hold     +10.1    1,822 hold buffers
========  =======  =======  =====================

With the 5 ps margin the same grid gave +6.9 ps at FF with 631 hold
buffers.  ``signoff run signoff/acq_slice.toml --record -j 8`` then ran
whole in 1 h 7 min (largest process 7.5 GB).  Every check passed but two,
which failed only on the pending rows of R08 that nothing failed under any
more:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed       drc_violations=0
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 98.967 %, branches 98.485 %
   PASS  mutants      90 % all (27 of 30), 75 % control (15 of 20)
   FAIL  ir           drop/VDD pass 0.33486 %, drop/VSS pass 0.36029 %,
                      pending/drop/VDD fail: nothing fails under the pending row
   FAIL  record       pending/* fail: nothing fails under the pending row acq_slice:record
   figures: setup_slack_ns=0.0356 hold_slack_ns=0.010008 power_mw=64.354
            core_area_um2=29898 synth_cells=39781 wire_length_um=1.9863e+05

The worst drop moved to an SRAM clock buffer beside the register file
(2.34 mV on VDD, 2.52 mV on VSS).  The figures went to runs/signoff.csv,
and the slice's rows left signoff/pending.  A second whole run on the same
files, which the top's levels check reads, follows in the next record.
