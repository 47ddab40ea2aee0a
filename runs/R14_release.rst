.. ---------------------------------------------------------------------------
.. R14_release.rst   clean sign-off of both levels at one commit, release bars
.. ---------------------------------------------------------------------------

======================================================
R14 Release run: both levels at one commit, signed off
======================================================

R14 built and signed off both levels from a fresh clone of commit 0811f67,
with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14``.  It is the first run with the gain
hold of test mode (doc/plan.rst section 8), the ECO stage of both layout
flows and the shift-mode clock of the macro.  The run started at
14:05:17 UTC on 2026-12-22 and ended at 16:32:46 with every step passed
(``build/signoff/steps.txt``):

.. code-block:: text

   slice-gds      passed     248 s
   slice-views    passed      33 s
   top-gds        passed     266 s
   slice-signoff  passed    2412 s  SIGNOFF PASS
   top-signoff    passed    5577 s  SIGNOFF PASS
   checks         passed     130 s
   flat-timing    passed     139 s
   flat-reports   passed       0 s
   ir-total       passed      44 s
   total                    8849 s

Both sign-off runs applied the release bars, under which every recorded
figure must lie within 2% of runs/signoff.csv, and both met the die-area
goals of the locked limits.  runs/signoff.csv was recorded by ``--record``
runs on an earlier build of the same files, and R14 gave the same values
(slice setup 0.035607 ns, hold 0.011413 ns, 39,781 synthesized cells; top
setup 0.049457 ns, hold 0.008428 ns, 3,317 cells; the top's power 388.03
against 388.036 mW, which the earlier record took from R13's whole-block
run).  With the thread count pinned, the flow and the sign-off command
repeated these figures exactly; the run-to-run noise seen is zero, and the
release bars allow 2%.

Slice
=====

.. code-block:: text

   PASS  goals        1 of 1 items passed          die_area_um2 30275 (at most 30300)
   PASS  coverage     lines 99.082 %, branches 98.701 %
   PASS  mutants      93.333 % all (28 of 30), 80 % control (16 of 20)
   PASS  ir           VDD 0.33486 %, VSS 0.36029 % (at most 0.5)
   PASS  drc          3 of 3 items passed; the deck ran on 64 of the die's 320 windows
   PASS  record       17 of 17 items passed
   note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_sample_rate_msps=16.368 synth_cells=39781 die_area_um2=30275
            core_area_um2=29898 cell_area_um2=6450 power_mw=64.355
            setup_slack_ns=0.035607 hold_slack_ns=0.011413
   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage repaired hold at FF on the extracted routed slice and routed
the touched nets again (``build/acq_slice/eco.rpt``):

.. code-block:: text

   instances_added 61 (BUFx2), resized 0, removed 0, moved 0; nets_rerouted 122
   router_drc 0, antenna_nets 0, slew and capacitance violators 0
   corner  check  wns_before  wns_after
   ss      setup       31.8       31.8
   ss      hold        32.8       32.8
   ff      setup      283.9      283.9
   ff      hold        10.1       12.0

Top
===

.. code-block:: text

   PASS  levels       acq_slice report says PASS
   PASS  goals        bench_sample_rate_msps 16.368 (at least 16.368);
                      die_area_um2 2.7308e+05 (at most 2.731e+05)
   PASS  coverage     lines 99.301 %, branches 98.992 %
   PASS  mutants      93.333 % all (28 of 30), 85 % control (17 of 20)
   PASS  ir           VDD 1.1843 %, VSS 2.1437 %, AVDD and AVSS 0 % (at most 2.5)
   PASS  drc          3 of 3 items passed; the deck ran on 558 of the die's 2788 windows
   PASS  record       17 of 17 items passed
   figures: synth_cells=3317 die_area_um2=2.7308e+05 cell_area_um2=683.38
            power_mw=388.03 setup_slack_ns=0.049457 hold_slack_ns=0.008428
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ECO stage (``build/lindyhop_acq/eco.rpt``):

.. code-block:: text

   instances_added 7 (BUFx2), resized 1, removed 0, moved 0; nets_rerouted 16
   router_drc 0, antenna_nets 0, slew and capacitance violators 0
   corner  check  wns_before  wns_after
   ss      setup       49.0       49.0
   ss      hold        20.3       20.3
   ff      setup      196.4      196.4
   ff      hold        12.9       15.1

The DRC deck ran on the windows that the sign-off command draws; the other
windows of both levels were not checked in this run.

Own checks
==========

``make checks`` on the final databases passed every step: the scan shift
of both levels (8 chains of 134 to 980 flops in the slice, 913 to 5,987 at
the top), the gain held in test mode (the gain taken at each of the
macro's 65,398 edges during the shift read 100000, with 0 changes), the
start-up check (20 control outputs known), the floorplan (aspect 1.674,
spine 10.800 um, channels 10.152 um, keep-out with 0 cells, 0 supply shapes
and 0 foreign nets), the SLVT share (0.0%; 4,740 cells at the top and
43,929 in each slice, 268,314 in all) and the broadcast latency (4 cycles
to every slice).

Flat timing of both levels (``make flat-timing``) passed every group in both
modes at SS and FF; the lines of the overall and front-end groups:

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        31.79        0      91769     21.18        0      91714
   func   ss     frontend       96.04        0         11     21.18        0         11
   func   ff     overall       196.62        0      91769     12.04        0      91714
   func   ff     frontend      196.62        0         11     48.72        0         11
   shift  ss     overall        69.94        0      91761     32.78        0      91646
   shift  ss     frontend      227.51        0          5         -        0          0
   shift  ff     overall       243.93        0      91761     12.04        0      91646
   shift  ff     frontend      243.93        0          5         -        0          0
   flat timing: PASS

In shift mode the front-end group keeps the samples' setup bound and times
no hold check, since the macro's clock is asynchronous to the scan clock
there.  The total drop (``make ir-total``):

.. code-block:: text

   VDD   top at slice      8.290    1.1843  u_slice5 (258.012, 98.097)
   VDD   slice             2.344    0.3349
   VDD   total            10.634    1.5191  limit 3.00
   VSS   top at slice     15.006    2.1437  u_slice4 (423.900, 97.713)
   VSS   slice             2.522    0.3603
   VSS   total            17.528    2.5040  limit 3.00
   ir total: PASS

The merged GDS of this build gave doc/images/lindyhop_acq_assembled.png
(``make top-gds-picture``).

Hand-off
========

``make handoff`` on the R14 build, after its sign-off, wrote the 32 files of
``build/handoff/`` and their ``MANIFEST``, which ``sha256sum -c MANIFEST``
passed.  ``view_timing.rpt`` found 0 faults against 10 ps or 5%: the
largest difference is the slice's ``scan_out[2]``, whose clock-to-output in
the SS view is 17.31 ps short of the routed slice, and at the top
``ring_out_data[0]``, 10.64 ps short at SS; 184 arcs against link_clk and
mark_clk are not in the block's views.  ``sdc_readback.rpt`` gave the same
worst slack under the written and the project's SDC at SS in both modes at
both levels (slice func +35.52 ps setup, top func +43.65 ps setup, on the
hand-off netlists and SPEF).
