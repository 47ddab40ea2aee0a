.. ---------------------------------------------------------------------------
.. R25_release_1_3.rst   release 1.3: both levels at one commit, signed off
.. ---------------------------------------------------------------------------

=============================================================
R25 Release 1.3: both levels at one commit, signed off
=============================================================

R25 built and signed off both levels from a fresh clone of commit b89b81a,
with ``build/`` linked to an empty folder, by ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14 THREADS=8``.  It is the release run
of the gated clock tree of doc/plan.rst section 7.5, and it compared its
figures with runs/signoff.csv as R24 had recorded them.  Before it,
``signoff lock`` passed in the clone.  The run started at 08:47 UTC on
2026-12-23 and ended with every step passed (``build/signoff/steps.txt``):

.. code-block:: text

   slice-gds      passed     118 s
   slice-views    passed      12 s
   top-gds        passed     108 s
   slice-signoff  passed    1073 s  SIGNOFF PASS
   top-signoff    passed    2604 s  SIGNOFF PASS
   checks         passed      48 s
   flat-timing    passed      58 s
   flat-reports   passed       1 s
   ir-total       passed      19 s
   total                    4041 s

Both levels met the release bars (record 17 of 17 at each level) and the
locked die-area goals.  The final DEFs and the slice's timing views of the
run are byte for byte those of R24's build, and its GDS files hold the same
layout (KLayout's layout comparison), differing only in the date stamps of
their records.  A first start of the release at 08:25 was stopped after
its slice sign-off, when the top's link pins were seen to have moved
(section 5), and its results were discarded.

1. Slice
========

.. code-block:: text

   PASS  coverage     lines 99.082 %, branches 98.701 %
   PASS  mutants      96.667 % all (29 of 30), 75 % control (15 of 20)
   PASS  ir           VDD 0.32029 %, VSS 0.33986 % (at most 0.5)
   PASS  drc          3 of 3 items passed; the deck ran on 61 of the die's 304 windows
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=30081 die_area_um2=28658 cell_area_um2=5690
            power_mw=40.886 setup_slack_ns=0.038168 hold_slack_ns=0.011771
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The worst hold, 11.8 ps at FF, is the same in both modes, and the shift
port path that had set 1.2's 5.5 ps is now repaired on the shift
constraints (runs/R24 section 3).  The bench's twelve runs took 25.8 s on
the RTL.

2. Top
======

.. code-block:: text

   PASS  levels       acq_slice report says PASS
   PASS  coverage     lines 99.301 %, branches 98.992 %
   PASS  mutants      90 % all (27 of 30), 80 % control (16 of 20, 1 other proved equivalent)
   PASS  ir           VDD 0.67229 %, VSS 1.3721 %, AVDD and AVSS 0 % (at most 2.5)
   PASS  drc          3 of 3 items passed; the deck ran on 536 of the die's 2680 windows
   PASS  record       17 of 17 items passed
   figures: synth_cells=3255 die_area_um2=2.6441e+05 cell_area_um2=713.78
            power_mw=247.19 setup_slack_ns=0.025688 hold_slack_ns=0.013966
   SIGNOFF PASS lindyhop_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst hold, 14.0 ps at FF, is on the capture registers' paths
into the main branch, as in 1.2.  The bench took 36.9 s on the RTL.  The
survivors of both draws are listed in tb/README.rst section 5 with their
reasons; none is new with this release.

3. Own checks, flat timing and IR drop
======================================

Every own check passed: scan shift of both levels (8 chains of 134 to 985
flops in the slice, 913 to 6,016 in the block) with the gain held at 32
over all 65,701 edges of the shift, start-up with 20 control outputs
known, the floorplan of the top (no cell, supply shape or foreign net in
the keep-out among 196,388 signal shapes, channels of 10.368 um, spine of
10.260 um), SLVT share 0.0% and a broadcast latency of 4 cycles to every
slice.  The flat timing read each level's sign-off parasitics, as in the
following excerpt (ps).

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        15.17        0      94313     33.79        0      93676
   func   ss     frontend      113.12        0         11     48.26        0         11
   func   ss     scan           15.17        0        104     69.29        0        104
   func   ff     overall       202.46        0      94313     11.78        0      93676
   func   ff     frontend      202.46        0         11     43.36        0         11
   shift  ss     overall        77.56        0      94305     33.79        0      93608
   shift  ff     overall       244.43        0      94305     11.78        0      93608
   flat timing: PASS

The worst flat setup lies on the paths from the top's scan lockup latches
into the slices' ``scan_in`` pins in functional mode (the scan group), 7.1
ps under 1.2's +22.3 ps.  The total static drop is 0.993% on VDD and
1.712% on VSS, against 3% (``ir total: PASS``; the slice's pins draw 58.4
mA on each rail).

4. Hand-off
===========

``make handoff THREADS=8`` ran on R25's build at commit b89b81a and wrote
all 32 files and the MANIFEST, which ``sha256sum -c`` verified.  The view
check passed at SS, TT and FF at both levels, with the tolerance of 10 ps
or 5% unchanged:

.. code-block:: text

   acq_slice_ss.lib against acq_slice_ss_ports.txt
     clock_to_output     79     0.44    -0.01     0.62  scan_out[6] / clk (411.85 against 411.23)
   lindyhop_acq_ss.lib against lindyhop_acq_ss_ports.txt
     hold                31     0.34     0.00     5.21  ring_in_valid / ring_clk (361.32 against 356.11)
   view_timing: 0 fault(s), tolerance 10.0 ps or 5.0%, load 10.0 fF, clock-to-output derate 1.05

The largest difference of any arc is 5.21 ps (1.5%), on the block's
``ring_in_valid`` hold at SS.  The SDC read-back gave equal worst slack
for every level and mode.

5. Link pins
============

The top's 67 east pins (``link_clk``, ``trk_ready``, ``trk_valid``,
``trk_data``) lie 0.288 um south of 1.2's, three pin places.  The
floorplan gives them a span 18.26 um high beside the spine, and the pin
placer sets the group within it by the netlist, which the new slice views
changed (3,255 synthesized cells against 3,367).  A layout built in
another folder with the span cut to the group's own 6.34 um, centred on
the spine, put every signal pin back on its 1.2 place, but after
detailed routing it missed setup by 30.6 ps on the path from
``u_clock_reset.u_core_reset_sync.sync_stage2`` to ``trk_valid``: an OA222
at x = 180 um and 465 um of buffered wire to the AND2 at the pin.  Global
routing had read +21.0 ps, and the ECO stage closed it to +0.1 ps only, so
that layout was not released.  The pins of release 1.3 therefore stand
0.288 um south of 1.2's, as doc/integration.rst section 2.2 gives them.

6. Against release 1.2
======================

The main figures of the two releases are listed in the following table.

================================  ===============  ===============
Figure                            1.3 (R25)        1.2 (R21)
================================  ===============  ===============
slice hold buffers                1,427            5,557
slice routed cells                32,824           37,153
slice register skew at SS, ps     17.0             29.3
slice power, mW at TT             40.89            40.91
block power, mW at TT             247.19           247.39
slice setup / hold, ps            +38.2 / +11.8    +35.1 / +5.5
top setup / hold, ps              +25.7 / +14.0    +31.1 / +21.7
flat setup / hold, ps             +15.2 / +11.8    +22.3 / +11.6
hand-off view faults              0                4
================================  ===============  ===============

The tree figures come from ``make slice-clock-tree`` on R24's build, whose
layout R25 reproduces.

7. Not checked
==============

The DRC deck ran on the sampled windows named above only.  No simulation
captures through the clock gates that the synthesis built.  The link pins
were not brought back to 1.2's places.
