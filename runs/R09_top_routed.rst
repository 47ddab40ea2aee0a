.. ---------------------------------------------------------------------------
.. R09_top_routed.rst   top clock tree, routing and sign-off of timing and layout
.. ---------------------------------------------------------------------------

===================================
R09 Top clock tree and routing
===================================

The top of commit 02515bd went through clock tree, routing, fill and the GDS
merge with the routed slice's views.  The clock tree report of the final
database gives these insertions at SS:

.. code-block:: text

   ss       interface registers          71.0       71.2       71.3
   ss       main registers              502.5      518.0      530.8
   ss       slice clk pins              288.1      291.9      293.9
   ss       link_clk port               517.8      517.8      517.8

The interface branch stays within the 90 ps that the sample hold check
allows (doc/plan.rst section 7.1), and the slice pins lead the top's
registers by about the slice's own insertion.  The flow's final timing is
listed in the following table (ps).

========  =======  =======  ======
Corner    Check    WNS      TNS
========  =======  =======  ======
SS        setup    +13.5    0
SS        hold     +18.8    0
FF        setup    +204.9   0
FF        hold     +6.6     0
========  =======  =======  ======

``signoff run --only timing,layout`` then passed placement, grid,
electrical, corners, macros, constrained, clocks, sdc, exceptions and
routing, and failed four checks:

.. code-block:: text

   fail hold/shift/SS: -0.17731 ns, u_frontend/sample_i[1] to u_fe_capture.sample_i[1]
   fail SS: 8 of 5309 loaded nets have no or partial parasitics: scan_lockup_0 ...
   error run: ... Failed to detect width for identifier \scan_lockup_0

In shift mode the capture registers are clocked by the scan clock through
the mux while the macro's outputs still follow its own clock, so the sample
hold check fails there by 177 ps at SS.  The lockup latches' output nets
are named like their instances, which the netlist reader of the power check
refuses, and which leaves them without parasitics.  Both stand in
signoff/pending with their figures.  Not run: drc, lvs, the functional
checks and the flat timing across both levels.
