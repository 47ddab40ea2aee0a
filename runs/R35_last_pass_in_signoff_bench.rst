.. ---------------------------------------------------------------------------
.. R35_last_pass_in_signoff_bench.rst   the case last_pass in the sign-off bench
.. ---------------------------------------------------------------------------

==========================================================
R35 The case last_pass in the sign-off bench, with a fault
==========================================================

R35 ran the sign-off command's lock, design, bench, coverage and mutant
steps at both levels on the RTL of commit a386adf, in which the case
``last_pass`` lies in tests/cases and the ``saturation`` run of both
levels' bench plays it after ``saturation``
(``+test=saturation +case=saturation,last_pass +gaps=0 +seed=4``).  It
ran the bench step again on a copy of that tree with one line of the RTL
changed, and the test command ``make ci`` on a fresh clone of 7528dcc.  No
layout was made, so the bench has not run on the synthesized or final
netlists.  The RTL and the constraints are those of release 1.5.

1. The case and the run that plays it
=====================================

``python3 model/gen_cases.py`` writes ``last_pass`` into tests/cases with
the other cases, and ``signoff lock`` passed with 0 of 31 locked files
missing or changed, tests/cases/last_pass and tests/cases/README.rst
among them.  Before the choice of run, the simulator played ``last_pass``
after the first cases of three runs, on the RTL and with the fault of
section 2.  All three passed on the RTL and failed with the fault, with
the same three errors.

.. code-block:: text

   run (plusargs)                                              RTL    fault
   +test=saturation +case=saturation,last_pass +gaps=0 +seed=4   PASS   FAIL (3 errors)
   +test=two_dwells +case=two_dwells,many_dwells,last_pass ...   PASS   FAIL (3 errors)
   +test=bit_edge +case=bit_edge,last_pass +ready=70 +seed=2     PASS   FAIL (3 errors)

The ``saturation`` run was chosen, since it was the shortest of the three
and stays shorter than ``two_dwells`` with the case added (4.5 s against
5.8 s on the RTL); ``two_dwells`` is the longest run that passed on both
netlists of release 1.5 (runs/R33).  The saturation run without the case
passes with the fault, as before.

2. The fault
============

The copy changed the FINISHING state of rtl/slice/search_ctrl.sv, line 120:

.. code-block:: text

   old: FINISHING: if (result_valid)  state_next = IDLE;
   new: FINISHING: if (!(result_valid))  state_next = IDLE;

The sign-off command's bench step, ``--only design,bench`` with an output
folder of its own, failed at both levels on that copy, in the saturation
run only:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 40 s
         fail run/test=saturation,case=saturation,last_pass,gaps=0,seed=4: BENCH FAIL (3 errors)

   ERROR 283151000 ps  ring output: case read at 1562 slice 0 addr 01: data 04, expected 05 mask 0f
   ERROR 283271000 ps  ring output: case read at 1564 slice 1 addr 01: data 05, expected 07 mask 0f
   ERROR 285140000 ps  report: slice 1 report 1: got 200dfe0030301f5f (slice 1 peak 8031 ...
                       expected 2038063d30307d7d (slice 1 peak 32125 ...
   BENCH FAIL (3 errors)
   SIGNOFF FAIL lindyhop_acq (not signed off): 1 passed; failed: bench
   SIGNOFF FAIL acq_slice (not signed off): 1 passed; failed: bench

Slice 0 reads idle where the case expects busy, slice 1 reads its queued
start gone where the case expects it pending, and slice 1's first report
of the case carries the queued search's power shift.

3. The RTL
==========

On the unchanged RTL both levels passed:

.. code-block:: text

   acq_slice     lock 3/3, design 14/14, bench 16/16, coverage 3/3, mutants 2/2
   lindyhop_acq  lock 3/3, design 14/14, bench 16/16, coverage 3/3, mutants 2/2

=================================  ==============  ==============
Figure                             acq_slice       lindyhop_acq
=================================  ==============  ==============
lines and branches covered         99.31, 99.13%   99.48, 99.33%
mutants caught, all and control    96.7% and 75%   90% and 80%
testbench on the RTL, run alone    37.6 s          35.0 s
=================================  ==============  ==============

The coverage and mutant figures and the survivors equal R33's.  The
mutant draws do not hold search_ctrl.sv:120, so their figures cannot show
the new case.  The bench times are ``rtl_simulation_s`` of a bench run of
each level with no other run beside it; the slice's bench took 32.6 s at
faf2007 the same way on the same machine, so the case adds about 5 s.
The bench, coverage and mutant run above was made with both levels side
by side, and gave 38.1 s and 38.5 s.

4. Test command
===============

``make ci`` on a fresh clone of 7528dcc, with an empty build folder and an
empty home folder, passed every step in 674 s, ``.ci/run`` included.  The
lock step is not applicable there, since the clone has no locked files
beside it; it passed in the working copy (section 1).

.. code-block:: text

   slice-place      passed      37 s
   slice-floorplan  passed       3 s
   slice-equiv      passed      23 s
   slice-early      passed      71 s
   top-early        passed      45 s
   model            passed     184 s
   top-bench        passed     430 s
   slice-design     passed      45 s
   total                       659 s
   8 passed, 0 failed

The model and check tests passed 180 of 180.  The top's bench, coverage
and mutant steps passed with the survivors of section 3.
