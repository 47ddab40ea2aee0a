.. ---------------------------------------------------------------------------
.. R08_slice_signoff.rst   first whole sign-off run of the slice
.. ---------------------------------------------------------------------------

=====================================
R08 First whole sign-off of the slice
=====================================

``signoff run signoff/acq_slice.toml -j 8`` ran every check on the routed
slice of commit 73e25f7 in 1 h 14 min, with a peak of 8.3 GB.  It passed 21
checks, among them slack (36 of 36 items), clocks, electrical, sdc,
constrained, exceptions, routing, drc, lvs, equiv, rtl, gatesim (24 of 24),
coverage and mutants, and failed six:

.. code-block:: text

   fail constant_output: 4 constant outputs not listed: rpt_data[60] .. rpt_data[63]
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_report_hold.overflow,
        u_search_ctrl.busy
   fail clock/ring_clk: period_ns is 10.0; the runs applied 0.954 ns
   error run: the workload's power is not known (period/ring_clk ...)
   error run: runs/signoff.csv has no row for acq_slice

The report's bits 60 to 63 are constant at the slice by the report format,
and the top inserts the slice number, so they are listed with that reason.
The busy and overflow levels cross to the ring through synchronizers and are
now listed with the acknowledge.  The command appends the first clock's
period, the slice's 954.6 ps, as the bench's ring period; each run of the
slice's bench now names the ring period of 10 ns first.  The shift-mode hold
exception between the two trees was narrowed to functional D pins, with its
proof written beside it, so scan inputs stay timed.

The checks that changed were run again with ``--only``.  Structure,
crossings, bench and power then passed (power 64.4 mW on the workload), and
IR drop failed:

.. code-block:: text

   fail drop/VDD: 0.778 % (at most 0.5), 5.45 mV at u_correlator.u_ram.u_macro
   fail drop/VSS: 0.72786 % (at most 0.5), 5.09 mV at u_correlator.u_ram.u_macro

The drop peaks at the 64x64 register file, whose 5.8 mW of Liberty power and
the 3 mW that the specification assumes for it enter at its centre on its
thin M4 stripes.  Every other point lies under 0.37%.  Both rails and the
record of the figures stand in signoff/pending.

The figures before and after are listed in the following table.

==============  ==========  ===========
Check           Whole run   After fixes
==============  ==========  ===========
structure       fail        pass
crossings       fail        pass
bench           fail        pass
power           error       pass, 64.4 mW
ir              error       fail, 0.778%
record          error       open
==============  ==========  ===========
