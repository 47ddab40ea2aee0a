.. ---------------------------------------------------------------------------
.. R02_slice_placement.rst   slice floorplan and placement
.. ---------------------------------------------------------------------------

==================================
R02 Slice floorplan and placement
==================================

``make slice-place`` took the slice of commit bba194e from RTL through
floorplan, scan swap, power grid, global placement, scan stitching and
detailed placement with timing repair, in about a minute on four threads.

The floorplan report (build/acq_slice/floorplan.rpt) reads:

.. code-block:: text

   core                 151.200 x 189.000 um
   cell_area            5389.6 um2
   macro_area           9363.2 um2
   tap_area             106.3 um2
   utilization          52.00 %

Detailed placement raised the utilization to 52.7% through repair buffers.
The scan report gives seven core chains of 979 or 980 flip-flops and one ring
chain of 134.  The placed timing report (build/acq_slice/detail_place.rpt)
reads:

.. code-block:: text

   worst slack max 26.6
   tns max 0.0
   g_lane[2].u_hyp_lane.u_stage1.g_constant.u_rotator.g_three_pairs.real_724[10]  888.06  861.47  26.58
   g_lane[1].u_hyp_lane.u_stage0.g_multiply.u_multiplier.product_re[9]            901.23  873.65  27.58

The slowest paths all lie in the FFT lanes: the constant rotators of stages
1 and 2 and the stage-0 complex multiplier.  The figures before and after
repair are listed in the following table.

=============================  =========  =========
Figure                         Before     After
=============================  =========  =========
setup WNS at SS, ideal clocks  -58.2 ps   +26.6 ps
setup TNS                      -          0
utilization                    52.0%      52.7%
=============================  =========  =========

The floorplan check (flow/check_floorplan.py) passed on the placed DEF: aspect
1.25, every pin on the north edge, macro orientations as planned.  Not
checked: hold, which waits for the clock tree, and the placed DEF in the
early sign-off run, which CI runs.
