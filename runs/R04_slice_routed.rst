.. ---------------------------------------------------------------------------
.. R04_slice_routed.rst   slice clock tree, routing and views
.. ---------------------------------------------------------------------------

=======================================
R04 Slice clock tree, routing and views
=======================================

The slice of commit b7519cf (with the lane enables of 34dd88b) went from
placement through clock tree, global and detailed routing, fill, extraction,
the GDS merge and one timing view per corner, in about 6 minutes on four
threads.

The clock tree hangs each SRAM's clock pin on the register tree through a
buffer of its own, on the branch whose lead comes closest to 50 ps.  Hanging
the pins directly on the tree loaded its branches so much that hold repair
needed 4,404 buffers; with the buffered pins it needed 1,537, about 240 of
them on scan-in pins.  The SRAM clock leads came out between 38 and 58 ps at
SS.  The ring tree is delayed by eight buffers at its root to reach the core
tree's mean arrival, because the first sign-off run failed output hold on
ring_out in shift mode by 14 ps.  Back-to-back SRAMs stand 0.216 um apart,
because their M4 supply stripes against the neighbour's obstruction gave 419
spacing markers.

The figures by stage are listed in the following table (ps, flow timer,
5% OCV).

=================  ========  =======  ========  =======  =========
Stage              Setup SS  Hold SS  Setup FF  Hold FF  Area um2
=================  ========  =======  ========  =======  =========
placed             +30.3     -        -         -        15,745
clock tree         +21.0     +24.6    +257      +5.5     15,849
global route       +19.9     +26.0    +277      +6.9     15,883
final, extracted   +24.0     +26.8    +284      +5.9     15,883
=================  ========  =======  ========  =======  =========

Global routing began with 9,810 overflowing tracks and ended with none; the
router left no violation.  ``signoff run --only timing,layout`` then passed
slack (36 of 36 items), clocks, electrical, sdc, constrained, exceptions,
corners, parasitics, placement, grid, macros and routing, with these figures:

.. code-block:: text

   setup slack  +30.1 ps SS, +253 ps TT
   hold slack   +5.6 ps (FF, shift), +12.3 ps (TT, func)
   clock skew   28 ps, port skew 16 ps, clock slew 26 ps

Power and IR drop could not run in that pass, because the slice's bench
description lacked the front-end package; it now lists it.  Not run here:
DRC and LVS, which the whole sign-off run of R07 covers.
