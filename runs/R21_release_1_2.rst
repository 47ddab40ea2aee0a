.. ---------------------------------------------------------------------------
.. R21_release_1_2.rst   release 1.2: both levels at one commit, signed off
.. ---------------------------------------------------------------------------

=============================================================
R21 Release 1.2: both levels at one commit, signed off
=============================================================

R21 built and signed off both levels from a fresh clone of commit 189e4ae,
with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14 THREADS=8``.  It is the release run
of the area recovery of doc/plan.rst sections 6 and 7.7, and it compared
its figures with runs/signoff.csv as R20 had recorded them.  Before it,
``signoff lock`` passed in the clone, and copying the locked files over it
changed only their dates.  The run started at 03:14 UTC on 2026-12-23 and
ended with every step passed (``build/signoff/steps.txt``):

.. code-block:: text

   slice-gds      passed     123 s
   slice-views    passed      15 s
   top-gds        passed     109 s
   slice-signoff  passed    1107 s  SIGNOFF PASS
   top-signoff    passed    3169 s  SIGNOFF PASS
   checks         passed      45 s
   flat-timing    passed      66 s
   flat-reports   passed       0 s
   ir-total       passed      21 s
   total                    4655 s

Both levels met the release bars (record 17 of 17 at each level) and the
locked die-area goals.  The final DEFs and the slice's timing views of the
run are byte for byte those of R20's build, made from commit 83d29d3 in
another folder.

1. Slice
========

.. code-block:: text

   PASS  goals        die_area_um2 28658 (at most 30300)
   PASS  coverage     lines 99.082 %, branches 98.701 %
   PASS  mutants      96.667 % all (29 of 30), 75 % control (15 of 20)
   PASS  ir           VDD 0.32029 %, VSS 0.34886 % (at most 0.5)
   PASS  drc          3 of 3 items passed; the deck ran on 61 of the die's 304 windows
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=30081 die_area_um2=28658 core_area_um2=28291 cell_area_um2=6012
            power_mw=40.910 setup_slack_ns=0.035111 hold_slack_ns=0.005496
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The worst hold, 5.5 ps, is at FF in shift mode on the port path
``ring_in_data[4]`` to ``u_slice_regs.selected_address[4]``; the slice's
functional hold at FF is 11.6 ps.  The bench's twelve runs took 24.8 s on
the RTL.

2. Top
======

.. code-block:: text

   PASS  levels       acq_slice report says PASS
   PASS  goals        bench_sample_rate_msps 16.368 (at least 16.368);
                      die_area_um2 2.6441e+05 (at most 2.731e+05)
   PASS  coverage     lines 99.301 %, branches 98.992 %
   PASS  mutants      90 % all (27 of 30), 80 % control (16 of 20, 1 other proved equivalent)
   PASS  ir           VDD 0.75114 %, VSS 1.3731 %, AVDD and AVSS 0 % (at most 2.5)
   PASS  drc          3 of 3 items passed; the deck ran on 536 of the die's 2680 windows
   PASS  power        each acq_slice counts with the 40.91 mW of its own run
   PASS  record       17 of 17 items passed
   figures: synth_cells=3367 die_area_um2=2.6441e+05 cell_area_um2=721.75
            power_mw=247.39 setup_slack_ns=0.031133 hold_slack_ns=0.021692
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst setup, 31.1 ps at SS, lies on the lockup latches' paths
into the slices' ``scan_in``, and its worst hold, 21.7 ps at FF, on the
capture registers' paths into the main branch, which R20's first layout
had missed by 7.1 ps.  The survivors of both draws are listed in
tb/README.rst section 5 with their reasons; none is new with this release.

3. Own checks, flat timing and IR drop
======================================

Every own check passed: scan shift of both levels with the gain held in
test mode, start-up, floorplan, SLVT share 0.0% and a broadcast latency of
4 cycles to every slice.  The flat timing read each level's sign-off
parasitics, as in the following excerpt (ps).

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        22.33        0      94313     32.38        0      93676
   func   ss     frontend      104.84        0         11     42.78        0         11
   func   ff     overall       199.06        0      94313     11.57        0      93676
   func   ff     frontend      199.06        0         11     46.03        0         11
   shift  ss     overall        59.27        0      94305     32.38        0      93608
   shift  ff     overall       241.66        0      94305     11.57        0      93608
   flat timing: PASS

The total static drop is 0.993% on VDD and 1.722% on VSS, against 3%
(``ir total: PASS``; the slice's pins draw 58.4 mA on each rail).

4. Against release 1.1
======================

The main figures of the two releases are listed in the following table.

==============================  ===============  ===============
Figure                          1.2 (R21)        1.1 (R17)
==============================  ===============  ===============
slice synthesized cells         30,081           39,678
slice routed cells              37,153           44,664
slice die, um2                  28,658           30,275
block die, um2                  264,409          273,083
slice power, mW at TT           40.91            41.80
block power, mW at TT           247.39           252.73
slice setup / hold, ps          +35.1 / +5.5     +33.9 / +8.0
top setup / hold, ps            +31.1 / +21.7    +41.1 / +3.7
flat setup / hold, ps           +22.3 / +11.6    +26.6 / +12.1
==============================  ===============  ===============

The flat figures of 1.2 rest on the sign-off parasitics, and those of 1.1
on the flow's own extraction (runs/R18).

5. Hand-off
===========

``make handoff THREADS=4`` ran on R21's build at commit e578f20, which
writes the slice's hand-off views on the slice's sign-off parasitics and
changes nothing that sign-off reads.  It wrote 31 of the 32 files and
stopped at the view check, so no MANIFEST was written:

.. code-block:: text

   FAIL clock_to_output scan_out[2] / clk rise: Liberty 389.00, block 415.10, beyond 20.8 ps
   FAIL clock_to_output scan_out[4] / clk rise: Liberty 357.75, block 381.68, beyond 19.1 ps
   FAIL clock_to_output scan_out[2] / clk rise: Liberty 281.45, block 297.80, beyond 14.9 ps
   FAIL clock_to_output scan_out[4] / clk rise: Liberty 259.86, block 274.93, beyond 13.7 ps
   view_timing: 4 fault(s), tolerance 10.0 ps or 5.0%, load 10.0 fF, clock-to-output derate 1.05

The two faults at SS and two at TT are the slice's clock-to-output on
``scan_out[2]`` and ``scan_out[4]``.  The last flop of each of these chains
stands behind a clock gate that the synthesis built (``clockgate$_56``, an
ICGx8DC, and ``clockgate$_74``, an ICGx5p33DC), and the views leave out
about the gate's delay, which the port reports count.  The same faults
stood with the views on the flow's own extraction (26.8 ps at SS), so the
parasitics are not their cause.  Every arc of the block's own views lies
within the tolerance, the worst ``ring_out_data[6]`` against the ring
clock, 3.0 ps at FF, and the SDC read-back gave equal slack in both modes.
The top's sign-off and the flat timing time the netlists and not these
views, so the release's figures are not affected.  Moving the chains' last
flops out from behind the gates would need a new layout and release run,
and was not done.  runs/R22 later traced both faults to the check, which
had read the views without the capacitance that they give each output pin,
and not to the gates, whose delay the views hold.

6. Not checked
==============

The DRC deck ran on the sampled windows named above only.  No simulation
captures through the clock gates that the synthesis built.  The 31,000-cell
target is met; the requirements' estimate of 25,000 is not, for the reason
given in doc/plan.rst section 6.1.
