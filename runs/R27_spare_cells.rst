.. ---------------------------------------------------------------------------
.. R27_spare_cells.rst   spare cell groups in both levels
.. ---------------------------------------------------------------------------

=====================================
R27 Spare cell groups in both levels
=====================================

R27 added the spares stage of doc/plan.rst section 6.6 to both levels and
took each level to its final database, with the scripts of commit c7f6b70.
That commit holds release 1.3's design otherwise: the top's RTL, its
constraints and both floorplan scripts (and so the pins) are those of
b89b81a, without the link reset stage and the fixed pin places of release
1.4.  The top's figures below therefore show the spares alone, and those of
release 1.4 come from its record runs (runs/R28).  The build started from a
copy of R25's build with ``make slice-final slice-gds THREADS=8`` and then
``make top-final top-gds THREADS=8``.  Each level's settings file is read by every
stage, so both levels reran from the floorplan.  The slice's layout up to
scan stitching came out byte for byte R25's, and so did its chains.  The
top was laid out again on the new slice views.

1. Sites
========

The first slice build sited groups only where a group could stand, 7 um
clear of every SRAM, and covered only those points.  ``checks/spares.py``
then found 59 cells more than 30 um from a group in the stage's own DEF
(up to 31.8 um), all between a RAM's halo and the sites' margin.  The stage
now covers every point up to the halos and keeps only the sites back, and
tries its lattice at 25 shifts.  The slice then took 32 groups, and the
farthest routed cell lies 26.7 um from one.

The top's first build put its merge-point groups in the spine's unit
regions, which keep other cells out.  Legalization pushed each group's
cells to both ends of its region, 19.6 to 36.4 um from the group's middle,
and the check failed the spread.  Sites in a region now join the region's
instance group.  The capture region's group had moved 35 um north, out of
the region, because the reach margin of 10 um was also taken from the
keep-out.  Sites now stand 3 um clear of the keep-out, half a group's
length.  The top then took 9 groups, one in each of the three merge queues'
regions, the link stage's, the capture region and the west column.

2. Results
==========

The figures of R25 and R27 are given in the following table.  Timing is
the flow timer's at its final stage unless the row says sign-off, and power
is the sign-off command's at TT on the workload.

================================  ===================  ===================
Figure                            R25                  R27
================================  ===================  ===================
Slice cells, routed               32,824               33,091, 416 spares
Slice hold buffers                1,427                1,270
Slice setup SS, flow              +33.0 ps             +28.4 ps
Slice hold FF, flow               +12.1 ps             +12.1 ps
Slice setup and hold, sign-off    +38.2, +11.8 ps      +35.0, +11.6 ps
Slice spares                      -                    32 groups, 49.0 um2
                                                       (0.86% of cells)
Farthest slice cell from a group  -                    26.7 um (30 um)
Slice power at TT                 40.886 mW            40.841 mW, spares
                                                       0.0005 mW
Top cells, routed                 5,158                5,268, 117 spares
Top setup SS, flow                +29.7 ps             +43.9 ps
Top hold FF, flow                 +25.1 ps             +25.1 ps
Top spares                        -                    9 groups, 13.8 um2
Farthest top register             -                    49.6 um (60 um)
Top setup and hold, sign-off      +25.7, +14.0 ps      +49.2, +12.4 ps
Block power at TT                 247.19 mW            246.97 mW, summed
================================  ===================  ===================

The slice's hold buffers and setup moved with the new placement, as they
did between R24's builds, and the spares themselves take no part in
either.  The slice's global route ended with 2 tracks of overflow on 2
edges (R25: 1), and detailed routing left no violation.  The spares' power
is their leakage alone, 0.48 uW over 416 cells.

3. Sign-off checks
==================

The sign-off command ran with ``--only`` on each level's final build, each
run in a folder of its own.  No check flagged a spare.

- slice: structure, equiv, rtl, lvs and routing passed, and antenna is not
  applicable in the kit.  The register comparison counts 7,006 registers,
  as in R25, because the spare flops drive nothing.  Placement, slack,
  electrical, constrained and clocks passed, with setup +35.0 ps and hold
  +11.6 ps (R25: +38.2 and +11.8 ps); the tied spare flops left no
  unconstrained endpoint.  Power was 40.841 mW at TT.
- top: structure, equiv, rtl, lvs and routing passed, and so did
  placement, slack, electrical, constrained and clocks, with setup
  +49.2 ps and hold +12.4 ps (R25: +25.7 and +14.0 ps).  Power was 1.921 mW
  for the top's own cells, of which the spares take 0.0001 mW.  The top's
  run counts each slice only by its view, because the slice's run under
  the build folder is R25's, so the block's power is taken as the top's
  own and six times the slice's, 1.921 + 6 x 40.841 = 246.97 mW (R25:
  247.19 mW).

The project's own checks (``make checks CHECKS_TOP_STAGE=final``) passed,
8 of 8, after the scan shift check learnt to count the spare flops apart:
it had failed the slice on its 32 spare flops, which stand in no chain.

4. Not run
==========

No whole sign-off ran on either level, no flat timing and no hand-off
views.  The slice's final report first came out without its clock latency
and skew sections.  The same stage run again on the same ECO database
wrote the same final DEF, checksum for checksum, with both sections in
full, and the cause of the empty sections was not found.
