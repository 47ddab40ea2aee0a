.. ---------------------------------------------------------------------------
.. R16_gated_rams.rst   release 1.1 candidate: SRAM clock gates, record runs
.. ---------------------------------------------------------------------------

=====================================================================
R16 SRAM clock gates: layout of both levels and the record runs
=====================================================================

R16 built both levels with the SRAM clock gates of doc/plan.rst section 7.6
(commits c7bd1ee, d8ba47b, b7aa614 and 05100ca; ``make slice-gds
slice-views top-gds THREADS=8``) and renewed runs/signoff.csv from three
sign-off runs with ``--record``, 20:40 to 21:27 UTC on 2026-12-22:

- the slice, whole (``make slice-signoff SIGNOFF_ARGS=--record``);
- the top, with ``--only bench,size,placement,routing,power,slack,
  constrained,exceptions,record``, the checks that give the recorded
  figures; it ran beside the slice's run and so counted no slice power;
- the top, with ``--only power`` after the slice's run had ended, which
  renewed the top's power_mw with each slice at its own run's power.

The top's other checks (DRC, LVS, IR, mutants, coverage, gate-level runs,
levels and the rest) were not run in R16; the release run judges them.

Slice
=====

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     lines 99.082 %, branches 98.701 %
   PASS  mutants      96.667 % all (29 of 30), 75 % control (15 of 20)
   PASS  ir           VDD 0.32029 %, VSS 0.34 % (at most 0.5)
   PASS  drc          3 of 3 items passed; the deck ran on 64 of the die's 320 windows
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   PASS  goals        1 of 1 items passed          die_area_um2 30275 (at most 30300)
   figures: synth_cells=39678 die_area_um2=30275 core_area_um2=29898 cell_area_um2=6515
            power_mw=41.805 setup_slack_ns=0.033899 hold_slack_ns=0.008003
   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two faults are the wrappers' assertion at work: with the 256x64
wrapper's RAM on the free clock, or the 256x128 wrapper's gate enable tied
high (tests/faults/), every bench run fails on "clock edge at the RAM
without an access".  The slice's outline is 1.0's (core 154.656 x 193.320
um, die 30,275 um2); its utilization at the floorplan is 52.0%.

Power by part (``flow/power_split.py`` on the run's power folder), against
R15:

.. code-block:: text

   Instance                                  Cell               Total mW  Enable duty  Edges/cycle   R15 total
   g_lane[0..4].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128  0.140 each  0.38%    0.0038        2.947 each
   u_corner_turn.g_ram[0].u_ram.u_macro      fakeram_256x64     0.165     1.26%        0.0126        2.947
   u_corner_turn.g_ram[1].u_ram.u_macro      fakeram_256x64     0.165     1.26%        0.0126        2.947
   u_corner_turn.g_ram[2].u_ram.u_macro      fakeram_256x64     0.147     0.63%        0.0063        2.947
   u_correlator.u_ram.u_macro                fakeregfile_64x64  5.772     -            1.0000        5.772

   Part                         mW      Instances   R15 mW
   SRAMs, from their views      6.947   9           29.348
   flip-flops                   2.559   6998        2.562
   clock tree                   1.083   382         1.236
   clock gates                  0.012   13          0.007
   other buffers and inverters  0.270   14112       0.267
   other logic, fill and taps   0.434   445719      0.435
   SRAMs, assumed (macro_mw)    30.500  9           30.500
   total                        41.805              64.355

Each gated RAM's clock pin takes a rising edge in exactly the share of
cycles in which its chip enable is high, so the gates pass no idle edge.
The SRAMs' power from their views fell from 29.35 to 6.95 mW.  The tree
builder used more, smaller buffers than in 1.0 (382 against 266), with
less power.

SRAM paths
==========

``make slice-sram-paths`` on the final slice, functional mode, setup at SS
and hold at FF, in ps (1.0's figures in R15):

.. code-block:: text

   sram                                      write setup  read setup  enable setup  write hold  enable hold
   g_lane[0].u_hyp_lane.u_power_ram.u_macro  224.1        138.9       232.7         15.3        123.2
   g_lane[1].u_hyp_lane.u_power_ram.u_macro  162.3        135.6       251.8         29.7        152.9
   g_lane[2].u_hyp_lane.u_power_ram.u_macro  167.1        164.4       215.8         15.3        155.6
   g_lane[3].u_hyp_lane.u_power_ram.u_macro  200.4        168.9       205.7         20.7        156.7
   g_lane[4].u_hyp_lane.u_power_ram.u_macro  166.7        170.9       226.5         15.1        150.2
   u_corner_turn.g_ram[0].u_ram.u_macro      328.0        479.4       309.4         17.8        137.8
   u_corner_turn.g_ram[1].u_ram.u_macro      264.8        534.5       200.2         18.8        121.0
   u_corner_turn.g_ram[2].u_ram.u_macro      223.8        485.2       315.8         17.0        138.7
   u_correlator.u_ram.u_macro                639.2        -           -             14.6        -

The gates' enables meet their setup at SS with OCV and uncertainty by 200.2
ps or more.  The worst write setup of the gated RAMs is 162.3 ps (119.9 in
1.0) and the worst read setup 135.6 ps (114.1).  Write hold at FF lies
between 15.1 and 29.7 ps at the gated RAMs, against 19.5 to 30.0 in 1.0;
the lanes' lost up to 4.6 ps, and every RAM input still holds more than the
slice's worst hold at sign-off (8.0 ps).  The tree script's leads at the
RAM pins (``build/acq_slice/sram_clocks.rpt``) are 34.0 to 58.9 ps, against
49.1 to 67.0 in 1.0, since this tree's taps run later against the
registers; the hold repair therefore added 2,246 buffers against 1,822.
A first layout with the gate ahead of the 1.0 clock buffer gave leads of
23.3 to 46.6 ps and 2,410 hold buffers; the gate now drives the pin itself
as an ICGx4.

Top
===

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        each acq_slice counts with the 41.8 mW of its own run
   figures: synth_cells=3375 die_area_um2=2.7308e+05 cell_area_um2=677.37
            power_mw=252.73 setup_slack_ns=0.04108 hold_slack_ns=0.003701

The block draws 252.73 mW at TT on the workload, against 388.03 mW in R14.
The top's worst hold is 3.7 ps at FF, on
``u_peak_merge.u_queue_west.prefer_south`` to ``north_ready``, against 8.4
ps in R14; the flow's own timer gave 15.0 ps after the top's ECO stage.
The top's synthesis gave 3,375 cells against 3,317, from the slice's new
timing views.
