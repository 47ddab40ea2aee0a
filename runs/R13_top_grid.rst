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
--record -j 9``, started at commit 64dd84e.

