.. ---------------------------------------------------------------------------
.. R34_last_pass_case.rst   the own case last_pass, with and without a fault
.. ---------------------------------------------------------------------------

=====================================================
R34 The own case last_pass, with and without a fault
=====================================================

R34 ran the own case ``last_pass`` of checks/cases on the top's bench, at
commit 83928d8, against the RTL and against a copy of the RTL with one
line changed, and ran the test command ``make ci`` on a fresh clone of that
commit with an empty build folder.  No layout or sign-off run was made; the
RTL, the constraints and the locked files are those of release 1.5.

1. The fault
============

The copy changed the FINISHING state of rtl/slice/search_ctrl.sv, line 120:

.. code-block:: text

   old: FINISHING: if (result_valid)  state_next = IDLE;
   new: FINISHING: if (!(result_valid))  state_next = IDLE;

The search then leaves FINISHING in the cycle after it enters it, so busy
falls when the last window's pass starts, about 64 samples before the
report is formed, and a start written while busy is taken during that pass.
Every run of the locked bench passes with it, since none reads STATUS
during a last pass or queues a start with new settings.

2. Results
==========

``make checks-cases`` plays each case of checks/cases with ``+test=NAME
+seed=13``.  On the RTL of 83928d8:

.. code-block:: text

   BENCH PASS
   simulator exit 0
   case last_pass: PASS

On the copy with the fault:

.. code-block:: text

   ERROR 96031000 ps  ring output: case read at 1562 slice 0 addr 01: data 04, expected 05 mask 0f
   ERROR 96181000 ps  ring output: case read at 1564 slice 1 addr 01: data 05, expected 07 mask 0f
   ERROR 98007000 ps  report: slice 1 report 0: got 200dfe0030301f5f (slice 1 peak 8031 ...
                      expected 2038063d30307d7d (slice 1 peak 32125 ...
   BENCH FAIL (3 errors)
   case last_pass: FAIL

Slice 0 reads idle 32 samples after its window's end, where the case
expects busy; slice 1 reads its queued start gone, where the case expects
it pending; and slice 1's first report carries the power shift of the
queued search, whose settings the early take copied during the pass.  The
same target with a case name that does not exist fails as well (``BENCH
FAIL``, ``case no_such_case: FAIL``).

How far the slice stays busy was probed on the RTL by moving the case's
first read: reads started 44, 56 and 62 samples after the window's end
returned busy, and reads at 66 and 70 returned idle, against the model's
bound of 44 samples (64 samples to the earliest report, less 20 of
margin).

3. Test command
===============

``make ci`` on a fresh clone of 83928d8 with an empty build folder and an
empty home folder passed every step in 597 s.

.. code-block:: text

   slice-place      passed      29 s
   slice-floorplan  passed       3 s
   slice-equiv      passed      17 s
   slice-early      passed      57 s
   top-early        passed      39 s
   model            passed     150 s
   top-bench        passed     408 s
   cases            passed       4 s
   slice-design     passed      35 s
   total                       597 s
   9 passed, 0 failed

The model and check tests passed 181 of 181.  The sign-off command's
bench, coverage and mutant steps on the top (``--only
lock,design,bench,coverage,mutants``, run in the working copy where the
locked files are compared) passed, with 90% of all mutants and 80% of
control mutants caught, as in R33.
