.. ---------------------------------------------------------------------------
.. README.rst   table of the layout and sign-off runs
.. ---------------------------------------------------------------------------

=================
Lindyhop-ACQ runs
=================

Each run that decided something has a record in this folder.  Slack is in
picoseconds at SS with 5% OCV and 30 ps setup uncertainty, from the flow's own
timer unless the record says sign-off.  Hold is not judged before the clock
tree.  A dash means the stage did not reach that figure.

The runs are listed in the following table.

=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
Run    Commit   Level       Stage reached      WNS       TNS      Hold    Overflow  DRC    Area (um2)
=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
R01    6dca224  both        synthesis          +7 est.   0        -       -         -      14,053 cells
R02    bba194e  acq_slice   detailed place     +26.6     0        -       -         -      28,577 core
R03    bba194e  both        bench (sign-off)   -         -        -       -         -      -
=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
