.. ---------------------------------------------------------------------------
.. R05_top_placed.rst   top placement with the slice's views
.. ---------------------------------------------------------------------------

======================================
R05 Top placement with the slice views
======================================

``make top-place`` placed the top of commit b7519cf with the slice's
abstract and SS view from the placed slice (ideal clocks), and stitched the
top's scan segments (106 to 109 flip-flops on each chain, one lockup latch
per chain toward slice 0).

The first run missed setup on the link outputs:

.. code-block:: text

   worst slack max -69.4
   tns max -159.7

The spine region kept for the east merge queue ran to the die edge, and the
placer keeps other cells out of a region, so the link logic was left on top
of the slices and legalization moved it up to 77 um.  The spine regions are
now sized by their cells' area and centred on each column's report pins, the
link stage has a region of its own at the east end, and rows stop 0.54 um
from a slice instead of 2 um, which gave the spine and channels 40% more
rows.

The figures before and after are listed in the following table.

===========================  =========  ==========
Figure                       First run  Second run
===========================  =========  ==========
setup WNS at SS              -69.4 ps   +77.5 ps
setup TNS at SS              -159.7 ps  0
largest legalization move    77 um      43 um
===========================  =========  ==========

The floorplan report gives a die of 676.08 x 403.92 um (aspect 1.674),
channels of 10.15 um and a spine of 10.80 um.  The spine was first 12.96 um,
over the 12 um limit, and the north row now snaps down on the 2.16 um row
pair.  The IR estimate at 70 mW a slice read 1.21% on VDD and 3.07% on VSS,
both at the core clock mux, which drives the whole unbuffered clock net
before the tree; without that cell 0.85% and 0.95%.  The early sign-off run
passed lock, placement, constrained, exceptions and sdc.  Not checked here:
anything after the clock tree.
