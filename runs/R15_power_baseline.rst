.. ---------------------------------------------------------------------------
.. R15_power_baseline.rst   the slice's sign-off power of release 1.0, by part
.. ---------------------------------------------------------------------------

=========================================================
R15 Power baseline: release 1.0's slice power, by part
=========================================================

R15 rebuilt the slice of release 1.0 to GDS and views (``make slice-gds
slice-views THREADS=8``, commit 8142c0e, whose design files equal
0811f67's) and ran the sign-off command's power check alone on it
(``signoff run signoff/acq_slice.toml --only power -j 8``, 19:58 to 20:06
UTC on 2026-12-22).  The check took the activity of the workload run on the
final netlist, with extracted parasitics, at TT:

.. code-block:: text

   PASS  power        4 of 4 items passed, 457 s
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram_256x128, fakeram_256x64, fakeregfile_64x64 is only what
               Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=64.355

This equals R14's 64.355 mW.  ``flow/power_split.py`` split the check's
instance table (``power/instances.tsv``) by part, with each SRAM's chip
enable duty and its clock pin's rising edges per core cycle from the
activity that the power was computed with (``activity/activity.tcl``).
The tables below are its output (``python3 flow/power_split.py RUN_DIR
signoff/acq_slice.limits.toml 0.9546``):

.. code-block:: text

   ========================================  =================  ===========  ==========  ========  ===========  ===========
   Instance                                  Cell               Internal mW  Leakage mW  Total mW  Enable duty  Edges/cycle
   ========================================  =================  ===========  ==========  ========  ===========  ===========
   g_lane[0].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128    2.818        0.129       2.947     0.38%        1.0000
   g_lane[1].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128    2.818        0.129       2.947     0.38%        1.0000
   g_lane[2].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128    2.818        0.129       2.947     0.38%        1.0000
   g_lane[3].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128    2.818        0.129       2.947     0.38%        1.0000
   g_lane[4].u_hyp_lane.u_power_ram.u_macro  fakeram_256x128    2.818        0.129       2.947     0.38%        1.0000
   u_corner_turn.g_ram[0].u_ram.u_macro      fakeram_256x64     2.818        0.129       2.947     1.26%        1.0000
   u_corner_turn.g_ram[1].u_ram.u_macro      fakeram_256x64     2.818        0.129       2.947     1.26%        1.0000
   u_corner_turn.g_ram[2].u_ram.u_macro      fakeram_256x64     2.818        0.129       2.947     0.63%        1.0000
   u_correlator.u_ram.u_macro                fakeregfile_64x64  5.636        0.129       5.772     -            1.0000
   ========================================  =================  ===========  ==========  ========  ===========  ===========

   ===========================  ======  =========
   Part                         mW      Instances
   ===========================  ======  =========
   SRAMs, from their views      29.348  9
   flip-flops                   2.562   6998
   clock tree                   1.236   266
   clock gates                  0.007   5
   other buffers and inverters  0.267   13548
   other logic, fill and taps   0.435   447933
   SRAMs, assumed (macro_mw)    30.500  9
   total                        64.355
   ===========================  ======  =========

The clock tree counts the tree's buffers, the SRAMs' clock buffers and the
ring tree's delay buffers.  The views charge each SRAM 1.345 pJ for every
clock edge, with no condition on its chip enable, so every SRAM draws the
same internal power whatever its duty.  The eight single-port RAMs are
enabled in 0.38% to 1.26% of the cycles, yet their clock pins take an edge
in every cycle: 8 x 2.818 x (1 - duty) = 22.4 mW of the slice, and about
135 mW of the block's 388.03 mW, are clock edges at RAMs that do nothing.
The 64x64 is read and written in every cycle of the correlator.  The
assumed SRAM power of the requirements (4 mW a 256x128, 2.5 mW a 256x64, 3
mW the 64x64) is added to each instance by the sign-off configuration,
whatever its activity.  All SRAM figures are estimates that rest on the
fake views.

Decision: gate the clock of each single-port RAM with its chip enable
(doc/plan.rst section 7.6), for release 1.1.  The slice's outline stays as
1.0's.

The same build gave the SRAMs' read, write and enable slacks of release 1.0
(``flow/slice/sram_paths.tcl``, functional mode, one corner a session), the
margins that release 1.1 is held to; setup at SS and hold at FF, in ps:

.. code-block:: text

   sram                                      clock SS  write setup  read setup  clock FF  write hold
   g_lane[0].u_hyp_lane.u_power_ram.u_macro  172.1     119.9        146.9       102.8     19.6
   g_lane[1].u_hyp_lane.u_power_ram.u_macro  186.1     160.7        114.1       116.3     22.7
   g_lane[2].u_hyp_lane.u_power_ram.u_macro  176.4     126.2        146.6       103.1     19.9
   g_lane[3].u_hyp_lane.u_power_ram.u_macro  186.2     135.7        127.0       109.8     22.1
   g_lane[4].u_hyp_lane.u_power_ram.u_macro  188.6     131.4        164.8       112.3     19.7
   u_corner_turn.g_ram[0].u_ram.u_macro      186.2     305.7        491.1       112.4     30.0
   u_corner_turn.g_ram[1].u_ram.u_macro      182.7     383.7        539.7       109.1     23.6
   u_corner_turn.g_ram[2].u_ram.u_macro      181.6     289.2        499.8       112.2     19.5
   u_correlator.u_ram.u_macro                193.3     644.6        -           111.2     15.0
