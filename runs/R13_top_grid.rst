.. ---------------------------------------------------------------------------
.. R13_top_grid.rst   top with the denser M7 and M8 grid, whole sign-off
.. ---------------------------------------------------------------------------

====================================
R13 Top with a denser grid, sign-off
====================================

R12 left the top's VSS drop at 3.65% against its 2.5%, at the slices'
supply nodes.  The sign-off command's drop analysis lets each slice's
92 mA enter its M6 pins on one line through the slice's centre, so the
current crosses M8 sideways from the bump columns and then runs along the
slice's M6 pins to the nearest M7 strap.  Scratch runs of the same analysis
(OpenROAD's solver, on the grid as the power-grid stage leaves it, with
only the six slices drawing their 64.35 mW each and the bumps' points as
sources) compared these grids (mV at the slices' nodes):

=======================================================  ============  ===========
Grid                                                     VSS           VDD
=======================================================  ============  ===========
M8 pairs of 1.6 um every 10 um, M7 pairs every 10.8 um   22.2 to 25.5  6.2 to 15.1
M8 pairs of 2.0 um every 6 um                            15.4 to 19.2  4.7 to 12.8
the same, with M9 straps of 8 um                         14.7 to 18.6  4.4 to 11.9
M8 pairs of 2.0 um every 6 um, M7 pairs every 5.4 um     13.6 to 15.0  4.1 to 8.3
=======================================================  ============  ===========

The first row reproduces the sign-off run's 25.6 mV.  M8 takes no strap
wider than 2 um, which then needs 1 um of spacing.  Commit 5e62cdb builds
the last grid, whose 15.0 mV is 2.14% of 0.7 V.  The top was rebuilt from
its floorplan in 3 minutes on four threads and routed clean (no router
marker, global route overflow of 3 tracks on 3 edges).  The flow's timing
(ps):

========  =======  =======
Corner    Check    WNS
========  =======  =======
SS        setup    +33.9
SS        hold     +23.8
FF        setup    +205.2
FF        hold     +11.7
========  =======  =======

The tree has 143 buffers and hold repair added 457.  In a session at SS
alone, link_clk reaches its port 12.9 ps and mark_clk 0.6 ps before the
mean arrival at the top's registers, and neither needs a delay buffer.
``make checks CHECKS_TOP_STAGE=final`` passed its five steps, and
``make flat-timing`` passed every group in both modes at SS and FF:

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        31.78        0      91769     24.78        0      91714
   func   ss     frontend      117.52        0         11     24.78        0         11
   func   ff     overall       205.49        0      91769     10.07        0      91714
   func   ff     frontend      205.49        0         11     36.72        0         11
   shift  ss     scan         4508.95        0        104     86.27        0        104
   shift  ff     overall       255.19        0      91767     10.07        0      91652
   shift  ff     scan         4723.93        0        104     32.35        0        104
   flat timing: PASS

The whole sign-off run of this top, ``signoff run signoff/lindyhop_acq.toml
--record -j 9`` at commit 64dd84e, took 1 h 10 min with a largest process
of 17.5 GB, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           4 of 4 items passed
   PASS  drc          3 of 3 items passed          drc_violations=0
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed          router_violations=0
   PASS  levels       1 of 1 items passed          all_levels_cells=241187
   PASS  mutants      93.3 % all, 85 % control
   PASS  coverage     lines 99.214 %, branches 98.655 %
   figures: setup_slack_ns=0.033683 hold_slack_ns=0.010176 power_mw=388.04 synth_cells=3339
   SIGNOFF PASS lindyhop_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +33.7 ps at SS and hold +10.2 ps at FF, both functional.
The DRC deck ran on 558 of the die's 2,788 windows, as the command draws
them; the other windows were not checked in this run.  The project's total
check (``make ir-total``) passes on both rails:

.. code-block:: text

   VDD   top at slice      8.290    1.1843  u_slice5 (258.012, 98.097)
   VDD   total            10.634    1.5191  limit 3.00
   VSS   top at slice     15.006    2.1437  u_slice4 (423.900, 97.713)
   VSS   total            17.528    2.5040  limit 3.00
   ir total: PASS

The figures of the run replace R12's in runs/signoff.csv.

