.. ---------------------------------------------------------------------------
.. R01_first_synthesis.rst   first synthesis of both levels
.. ---------------------------------------------------------------------------

======================================
R01 First synthesis of both levels
======================================

The whole RTL of commit 6dca224 was synthesized at 954.6 ps with the SS
libraries of LVT and RVT cells, with registers kept as written, at
``NUM_PHASES`` 32 and 24 for the slice and with the slices and the front-end
macro as black boxes for the top.

The counts are listed in the following table, from build/acq_slice/
cell_counts.txt and the synthesis reports.

====================  ======  =========  ======  ======  =====
Level                 Cells   Registers  LVT     RVT     SLVT
====================  ======  =========  ======  ======  =====
acq_slice, 32         33,941  6,998      14,793  19,139  0
acq_slice, 24         33,803  6,990      -       -       0
lindyhop_acq, own     3,373   862        -       -       0
====================  ======  =========  ======  ======  =====

The slice count at 32 phases moved between 33,765 and 33,941 over the last
RTL edits of the lanes.  ``NUM_PHASES`` moves the count by less than that
noise, because the five FFT lanes (about 5,400 cells each) and the peak
tracker (about 1,400) hold most of the cells and do not depend on it.  The
parameter stays at 32, and doc/plan.rst section 6.1 corrects the planned
sizes to 34,000 a slice and 3,400 for the top.  Every ASAP7 flip-flop has only
an inverted output, and keeping each register's polarity costs one inverter a
flip-flop, about 7,000 cells a slice.

The synthesis estimate put the latest slice path in the stage-0 complex
multiplier of a lane, met with 7 ps to spare.  Not checked in this run:
equivalence of the netlist, which CI runs after global placement.
