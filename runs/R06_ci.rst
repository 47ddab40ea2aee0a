.. ---------------------------------------------------------------------------
.. R06_ci.rst   first complete CI run from a fresh clone
.. ---------------------------------------------------------------------------

===========================
R06 First complete CI run
===========================

``.ci/run`` ran in a fresh clone of commit 8cde832 with the CI files added,
with an empty HOME, and ``make ci`` ended with ``8 passed, 0 failed`` after
18 min 55 s.  The first run had failed the top's early sign-off, because the
top was then placed from slice views that CI does not build; the CI flow now
places the top from the placed slice's views.

The step times are listed in the following table.

================  ========  ===================================================
Step              Time      Result
================  ========  ===================================================
model             5 s       59 tests passed
top-bench         1108 s    lock, design, bench and mutants passed
slice-design      22 s      lock and design passed
slice-place       65 s      flow to scan stitching; placement check passed
slice-floorplan   5 s       utilization 52.5%, aspect 1.250, eight chains
slice-equiv       49 s      netlist after scan stitching equal to the RTL
slice-early       279 s     lock, placement, constrained, exceptions, sdc passed
top-early         291 s     lock, placement, constrained, exceptions, sdc passed
================  ========  ===================================================

The mutant draw passed at its bars, with 26 of 30 caught in all modules and
17 of 20 in control logic.  The survivors were in epoch_dump, merge_queue,
agc, the 256x128 wrapper, search_ctrl and hyp_lane, and get better tests.
The equivalence checker alone took 19 s on a quiet machine; with
glitch checking on (control rule) it gave no answer in 12.5 minutes, so that
rule stays off, and glitches on clocks and resets are not checked.
