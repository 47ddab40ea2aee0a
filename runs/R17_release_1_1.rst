.. ---------------------------------------------------------------------------
.. R17_release_1_1.rst   release 1.1: both levels at one commit, signed off
.. ---------------------------------------------------------------------------

=============================================================
R17 Release 1.1: both levels at one commit, signed off
=============================================================

R17 built and signed off both levels from a fresh clone of commit 20876cf,
with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14 THREADS=8``.  It is the first
release run with the SRAM clock gates of doc/plan.rst section 7.6, and it
compared its figures with runs/signoff.csv as R16 had recorded them.  The
run started at 21:22:39 UTC on 2026-12-22 and ended with every step passed
(``build/signoff/steps.txt``):

.. code-block:: text

   slice-gds      passed     129 s
   slice-views    passed      18 s
   top-gds        passed     116 s
   slice-signoff  passed    1156 s  SIGNOFF PASS
   top-signoff    passed    2937 s  SIGNOFF PASS
   checks         passed      50 s
   flat-timing    passed      64 s
   flat-reports   passed       0 s
   ir-total       passed      19 s
   total                    4489 s

Both levels met the release bars (record 17 of 17 at each level, so every
recorded figure lay within 2% of R16's) and the locked die-area goals.
The figures equal R16's from a separate build of the same design files.

Slice
=====

.. code-block:: text

   PASS  goals        die_area_um2 30275 (at most 30300)
   PASS  coverage     lines 99.082 %, branches 98.701 %
   PASS  mutants      96.667 % all (29 of 30), 75 % control (15 of 20)
   PASS  ir           VDD 0.32029 %, VSS 0.34 % (at most 0.5)
   PASS  drc          3 of 3 items passed; the deck ran on 64 of the die's 320 windows
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=39678 die_area_um2=30275 core_area_um2=29898 cell_area_um2=6515
            power_mw=41.805 setup_slack_ns=0.033899 hold_slack_ns=0.008003
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The bench's twelve runs took 34.9 s on the RTL (report.json,
rtl_simulation_s), and no note on their time was given.  The slice's ECO
stage added 60 BUFx2 and rerouted 120 nets (FF hold 7.3 to 12.0 ps in the
flow's timer; 0 router violations).

Top
===

.. code-block:: text

   PASS  levels       acq_slice report says PASS
   PASS  goals        bench_sample_rate_msps 16.368 (at least 16.368);
                      die_area_um2 2.7308e+05 (at most 2.731e+05)
   PASS  coverage     lines 99.301 %, branches 98.992 %
   PASS  mutants      90 % all (27 of 30), 80 % control (16 of 20, 1 other proved equivalent)
   PASS  ir           VDD 0.76943 %, VSS 1.3931 %, AVDD and AVSS 0 % (at most 2.5)
   PASS  drc          3 of 3 items passed; the deck ran on 558 of the die's 2788 windows
   PASS  power        each acq_slice counts with the 41.8 mW of its own run
   PASS  record       17 of 17 items passed
   figures: synth_cells=3375 die_area_um2=2.7308e+05 cell_area_um2=677.37
            power_mw=252.73 setup_slack_ns=0.04108 hold_slack_ns=0.003701
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst hold, 3.7 ps at FF, is on ``u_peak_merge.u_queue_west``
(``prefer_south`` to ``north_ready``); the flow's timer gave 15.0 ps after
the top's ECO stage, which added 7 BUFx2 and rerouted 14 nets.  The bench
took 33.2 s on the RTL.  The survivors of the top's draw, four of them new
with this release's RTL, are in tb/README.rst section 5 with their reasons.

Power
=====

.. code-block:: text

   level         R17 power_mw   R14 power_mw   target of release 1.1
   acq_slice     41.805         64.355         at most 45
   lindyhop_acq  252.73         388.03         at most 275

The slice's split by part is in runs/R16 (same figures): its SRAMs draw
6.95 mW from their views against 29.35 mW in 1.0, and 30.5 mW assumed.
The workload's energy is 48.99 uJ for the block (75.22 uJ in R14).

Own checks
==========

``make checks`` passed every step: the scan shift of both levels (8 chains
of 134 to 980 flops in the slice, 913 to 5,987 at the top, every bit on
time), the gain held in test mode (100000 at all 65,398 macro edges, 0
changes), the start-up check (20 control outputs known, no error line), the
floorplan (spine 10.800 um, channels 10.152 um, keep-out with 0 cells, 0
supply shapes and 0 foreign nets), the SLVT share (0.0%; 4,796 cells at the
top and 44,664 in each slice, 272,780 in all) and the broadcast latency (4
cycles to every slice).

Flat timing of both levels (``make flat-timing``):

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        26.63        0      91817     24.21        0      91762
   func   ss     frontend       93.42        0         11     24.21        0         11
   func   ff     overall       195.10        0      91817     12.05        0      91762
   func   ff     frontend      195.10        0         11     44.81        0         11
   shift  ss     overall        63.67        0      91809     32.14        0      91694
   shift  ss     frontend      224.71        0          5         -        0          0
   shift  ff     overall       230.24        0      91809     12.05        0      91694
   shift  ff     frontend      245.22        0          5         -        0          0
   flat timing: PASS

The total drop (``make ir-total``):

.. code-block:: text

   VDD   top at slice      5.386    0.7694  u_slice5 (258.012, 98.097)
   VDD   slice             2.242    0.3203
   VDD   total             7.628    1.0897  limit 3.00
   VSS   top at slice      9.752    1.3931  u_slice4 (423.900, 97.713)
   VSS   slice             2.380    0.3400
   VSS   total            12.132    1.7331  limit 3.00

Hand-off
========

``make handoff THREADS=4`` on the R17 build wrote the 32 files and their
MANIFEST (generated at commit 20876cf; ``sha256sum -c MANIFEST`` passed).
``view_timing.rpt``: 0 faults against 10 ps or 5%; the largest difference
is a clock-to-output arc, slice ``scan_out[4]`` 10.51 ps and top
``ring_out_data[3]`` 10.33 ps at SS, both within 5%.
``sdc_readback.rpt``: each written SDC gave the same worst setup and hold
slack as the project's SDC in both modes at both levels.

The DRC deck ran on the windows that the sign-off command draws; the other
windows of both levels were not checked in this run.
