.. ---------------------------------------------------------------------------
.. R12_top_signoff.rst   whole sign-off runs of the top
.. ---------------------------------------------------------------------------

=============================
R12 Whole sign-off of the top
=============================

The top of R11's fourth build (commit fcf8c44) was copied beside the slice
of R10, and the slice's second whole run, ``signoff run
signoff/acq_slice.toml -j 10 --out build/signoff/acq_slice``, ended in 47
minutes with all 28 checks passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed     the deck ran on 64 of the die's 320 windows
   PASS  record       17 of 17 items passed
   SIGNOFF PASS acq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's first whole run (``--record -j 8``) was stopped after 25 minutes,
once it had failed three checks on its configuration alone:

.. code-block:: text

   FAIL  rtl          fail registers: 855 of 862 registers' next states differ from the RTL
                      fail macros: 48 of 192 macro inputs differ from the RTL: u_slice5/scan_in[0] ...
   FAIL  equiv        (the same three items against the synthesized netlist)
   FAIL  crossings    fail unlisted/func: 223 crossings with no [[crossing]] entry

Commit a317a48 lists the scan added in the layout (scan_en and the slices'
scan_in pins held low) and the top's crossings; ``--only`` runs on the same
files then passed rtl and equiv (6 of 6 items each) and crossings (8 of 8).
The second whole run, ``signoff run signoff/lindyhop_acq.toml --record -j
9``, took 1 h 31 min with a largest process of 17.7 GB.  It passed 28
checks and failed one:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed          drc_violations=0
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed          router_violations=0
   PASS  power        4 of 4 items passed          each acq_slice counts with the 64.35 mW of its own run
   PASS  levels       1 of 1 items passed          all_levels_cells=241187
   PASS  coverage     lines 99.214 %, branches 98.656 %
   PASS  mutants      93.3 % all, 85 % control
   FAIL  ir           fail drop/VSS: 3.6513 % (at most 2.5), 25.6 mV at u_slice4 (423.9, 97.713)
   figures: setup_slack_ns=0.037211 hold_slack_ns=0.002646 power_mw=388.03 synth_cells=3339
   SIGNOFF FAIL lindyhop_acq (not signed off): 28 passed; failed: ir

Setup slack is +37.2 ps at SS, hold +2.6 ps (shift, FF) and +6.2 ps
(functional, FF).  VDD drops 2.165% (15.2 mV) at slice 5, within its 2.5%.
The worst drop on both rails is at the slices' supply nodes, where the
sign-off command lets each slice's 92 mA enter its M6 pins on one line
through the slice's centre.  The VDD straps of M7 cross the middle
column's slices on that line, and the VSS straps stand 5.4 um to either
side of it; VSS reads 25.6 mV at slices 1 and 4, against 6.2 mV on VDD
there, and 22.2 to 22.5 mV at the other four slices.  A scratch session of the same drop analysis on the sign-off
command's layout, with only the slices drawing current, read 26.5 mV at
slice 4 on VSS.  The router's own solver read 6.2 mV at the same node,
because it spreads a block's current over its pins.

The project's total check (``make ir-total``) adds the slice's own worst
drop to the top's at the slices:

.. code-block:: text

   VDD   total            17.496    2.4994  limit 3.00
   VSS   total            28.081    4.0116  limit 3.00
   FAIL VSS: top 3.6513% at u_slice4 plus slice 0.3603% is 4.0116%, over 3%
   ir total: FAIL

The top's drop on VSS stands in signoff/pending with these figures.  The
figures of the run went to runs/signoff.csv.
