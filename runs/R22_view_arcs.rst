.. ---------------------------------------------------------------------------
.. R22_view_arcs.rst   the slice's failing view arcs, cause and fix
.. ---------------------------------------------------------------------------

===================================================================
R22 Slice view arcs: output pin loads, not clock gates
===================================================================

The hand-off of R21 stopped at the view check on the clock-to-output of
``scan_out[2]`` and ``scan_out[4]`` at SS and TT (runs/R21).  R22 traced
both arcs on R21's routed slice and its sign-off parasitics, found the
cause in the check's reading of the views, and rebuilt the slice with its
output buffers held at their pins (commit 674b4da).  The check was
corrected in commit 30834ff.  The layout change was later withdrawn
(section 6), and the check's reading alone clears the faults.

1. The two arcs
===============

One timing session read ``final.odb`` of R21 with the SS libraries, the
slice SDC without its ``set_driving_cell`` lines, propagated clocks and the
sign-off ``SS.spef``, as ``flow/slice/timing_view.tcl`` does.  It wrote the
model, and the file was byte for byte the hand-off's ``acq_slice_ss.lib``.
Its port paths, with the output delay set to zero as the port reports set
it, are these:

.. code-block:: text

   scan_out[2]
     Cap    Slew   Delay    Time   Description
                   36.67  191.15 ^ clkbuf_leaf_15_clk/Y (BUFx12_ASAP7_75t_L)
           33.67    3.17  194.31 ^ clockgate$_56/CLK (ICGx8DC_ASAP7_75t_L)
    8.20   17.94   24.65  218.96 ^ clockgate$_56/GCLK (ICGx8DC_ASAP7_75t_L)
           18.10    0.99  219.95 ^ u_correlator.u_carrier_nco.g_bin[0].theta_carry[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    4.75   70.60   87.16  307.11 ^ u_correlator.u_carrier_nco.g_bin[0].theta_carry[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
           70.61    0.72  307.82 ^ output1779/A (BUFx2_ASAP7_75t_R)
   17.21  141.51   92.59  400.42 ^ output1779/Y (BUFx2_ASAP7_75t_R)
          146.10   14.69  415.10 ^ scan_out[2] (out)

   scan_out[4]
                   39.49  193.39 ^ clkbuf_leaf_13_clk/Y (BUFx8_ASAP7_75t_L)
           38.98    1.60  195.00 ^ clockgate$_74/CLK (ICGx5p33DC_ASAP7_75t_L)
    9.69   27.23   28.20  223.19 ^ clockgate$_74/GCLK (ICGx5p33DC_ASAP7_75t_L)
           27.40    1.28  224.47 ^ u_correlator.u_code_gen.phase[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1.13   27.51   65.45  289.92 ^ u_correlator.u_code_gen.phase[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           27.51    0.04  289.95 ^ output1781/A (BUFx2_ASAP7_75t_R)
   16.67  136.26   79.23  369.18 ^ output1781/Y (BUFx2_ASAP7_75t_R)
          139.64   12.50  381.68 ^ scan_out[4] (out)

Above the leaf buffers both clock paths run through four more buffers of
the core tree.  The port buffers ``output1779`` and ``output1781`` stood
43 and 29 um west of their pins, so each port net held 7.21 and 6.67 fF
of wire besides the SDC's 10 fF load.

The model gives ``scan_out[2]`` a pin capacitance of 7.2067 fF, and the
load index of its arcs starts at that value (7.2067, 23.04, 46.08,
92.16 fF), so the tables count the pin's own wire in their load.  At zero
external load the table gives 360.72 ps, or 378.76 ps with the late derate
of 1.05, where the same session timed 378.24 ps with ``set_load 0``.  A
netlist of one slice instance read with the view, 10 fF on the output and
the derate, put 17.21 fF on ``u_slice/scan_out[2]`` and timed 415.42 ps in
the router's timer and in sta alike, against 415.10 ps in the block.  The
view therefore holds the gate and the port wire.  The check read its tables
at 10 fF, which is 7.2 fF short of what a timer reads, and gave 389.00 ps.

2. Regression over the 79 arcs
==============================

The difference between the check's figure and the port report was set
against four properties of each of the 79 clock-to-output arcs at SS, in
the following table.  73 of the arcs start behind a clock gate, and the
largest differences follow the pin's capacitance alone.

=====================================  ============  =====  ==============
Property                               Slope         r2     Worst residual
=====================================  ============  =====  ==============
tail flop behind a gate (0 or 1)       +1.85 ps      0.014  24.88 ps
gate delay, CLK to GCLK                +0.09 ps/ps   0.028  24.67 ps
wire delay, port buffer to pin         -1.64 ps/ps   0.900  8.89 ps
pin capacitance in the view            -3.51 ps/fF   0.983  4.31 ps
=====================================  ============  =====  ==============

Read at 10 fF plus the pin's capacitance, every arc lies within +0.54 ps at
SS, +0.49 ps at TT and +0.40 ps at FF.  The arcs with the largest loads are
listed in the following table (SS, ps, pin capacitance in fF).

================  ====  ========  ======  ========  ========  ============
Arc               Gate  Gate dly  Pin C   Block     At 10 fF  At 10 fF + C
================  ====  ========  ======  ========  ========  ============
scan_out[2]       yes   24.65     7.207   415.10    -26.10    +0.32
scan_out[4]       yes   28.20     6.668   381.68    -23.93    +0.20
scan_out[0]       no    -         3.957   455.70    -9.15     +0.43
ring_out_rst_n    no    -         1.528   536.60    -5.24     +0.13
ring_out_data[2]  yes   21.06     1.270   422.82    -4.26     +0.15
scan_out[3]       yes   28.20     0.187   393.83    -0.18     +0.48
================  ====  ========  ======  ========  ========  ============

``scan_out[3]`` and ``scan_out[4]`` start behind the same gate
(``clockgate$_74``) and differ only in their port wire.  Two copies
settled the cause.  With ``clockgate$_74`` made an ICGx2p67DC, both arcs
grew by 13.30 ps in the view and in the block, and their differences stayed
at -0.18 and -23.93 ps.  With the two port nets' capacitance quartered in a
copy of the SPEF, the pin capacitances fell to 1.80 and 1.67 fF and the
differences to -6.30 and -5.72 ps.  The top's own views had the same fault
in a smaller way.  Their worst arc was ``ring_out_data[6]``, 8.83 ps short
at SS, and with the pins' capacitance added every arc of the top's three
views lies within +1.55 ps.

Each view session loads one corner.  The logs of the three sessions read
the SS, TT and FF libraries only, and each view's arcs are those of its
own corner (219 ps at FF against 389 ps at SS on ``scan_out[2]``).

3. Fix
======

``checks/view_timing.py`` reads each clock-to-output arc at the outside
load plus the output pin's capacitance, as a timer does.  Its tests have a
view whose pin holds 5 fF, which passes only with that reading, and a view
without the pin's capacitance against the same block, which fails.  On
R21's hand-off files the corrected check gave no fault in the six views,
and it failed on a copy of the SS view whose ``scan_out[2]`` capacitance
was set to zero:

.. code-block:: text

   FAIL clock_to_output scan_out[2] / clk rise: Liberty 389.00, block 415.10, beyond 20.8 ps
   view_timing: 1 fault(s), tolerance 10.0 ps or 5.0%, load 10.0 fF, clock-to-output derate 1.05

In the layout, ``buffer_ports`` had put each output buffer at its pin, and
``improve_placement`` in the detailed placement stage then pulled the
buffers of ``scan_out[0]``, ``scan_out[2]`` and ``scan_out[4]`` 16 to
19 um west, and the tree stage's setup repair another 7 to 27 um.
``flow/slice/detail_place.tcl`` now puts every output buffer at its pin
and holds it FIRM after the first legalization.  The 79 buffers stayed
within 1.5 um of their pins in the final database.  The chains and their
tails are unchanged, and the tails of ``scan_out[2]`` and ``scan_out[4]``
still stand behind ``clockgate$_56`` and ``clockgate$_74``.

4. Before and after
===================

``make slice-final THREADS=4`` rebuilt the slice from detailed placement
on in 67 s.  Its views and port reports were written from the flow's own
``final.spef`` at each corner (``SLICE_VIEW_SPEF``), since the new layout
has no sign-off parasitics.  For a like comparison, R21's layout was also
timed on its own ``final.spef``.  The figures are listed in the following
table (ps, fF).

=====================================  ======================  ======================  ======================
Figure                                 R21, sign-off RC        R21, flow RC            R22, flow RC
=====================================  ======================  ======================  ======================
pin capacitance, scan_out[2]           7.21                    7.13                    0.18
pin capacitance, scan_out[4]           6.67                    5.93                    0.14
largest pin capacitance, 79 outputs    7.21                    7.13                    0.28
clock-to-output, scan_out[2], SS       415.10                  414.38                  418.05
clock-to-output, scan_out[4], SS       381.68                  378.90                  418.71
slew at the scan_out[2] pin, SS        146.10                  -                       81.74
worst arc at 10 fF, SS, TT, FF         -26.10, -16.35, -11.53  -26.11, -16.30, -11.38  -0.60, -0.27, -0.19
worst arc at 10 fF + pin C             +0.54, +0.49, +0.40     +0.51, +0.45, +0.39     +0.64, +0.45, +0.37
faults, former reading                 4                       3                       0
faults, corrected reading              0                       0                       0
=====================================  ======================  ======================  ======================

The scan arcs grew by up to 40 ps on the flow's parasitics.  On
``scan_out[4]`` half of that is the tail flop, which now drives the long
wire to its buffer, and half the new tree's latency to that flop
(+17.4 ps).  The worst port slack under the slice's budgets is
``scan_out[0]`` at +145.6 ps setup at SS (+173.0 in R21), and the worst
output hold at FF rose from +36.0 to +38.4 ps.  The flow's own figures of
``final.rpt`` are listed in the following table (ps).  The rerun of R21's
commit in another folder gave R21's figures exactly, so the difference
comes from the change.

=======================  ==========  ==========
Figure                   R21         R22
=======================  ==========  ==========
setup SS                 +31.4       +25.9
hold SS                  +32.5       +33.7
setup FF                 +285.0      +278.9
hold FF                  +12.1       +12.0
cell area (um2)          15,481      15,433
cells without fill       37,162      36,756
router DRC, antennas     0, 0        0, 0
=======================  ==========  ==========

The worst setup path lies in lane 1's rotator and touches no port.  The
scan shift simulation of the routed slice passed (8 chains of 134 to
980 flops, every bit on time).

5. Not run
==========

The layout of section 4 had no sign-off run, and ``make handoff`` was not
run on it.

6. Layout change withdrawn
==========================

The same change, built together with the clock gate grouping of release
1.3 (doc/plan.rst section 7.5), was carried through the top.  With every
output buffer at its pin, each output's register drives the whole wire to
it, and ``rpt_valid``'s clock-to-output in the slice's SS view grew from
314.7 to 349.7 ps.  The top's final stage then missed setup by 328.5 ps on
two paths from ``u_slice5/rpt_valid`` into ``u_peak_merge.u_queue_west``,
where the same top on the slice without the change had met it by 48.9 ps.
The 35 ps of the arc explain only part of that miss, and the rest was not
traced.  The register skew of that slice at SS was 54.7 ps against 19.8 ps
without the change, which runs/R24 later traced to the SRAM clock branches
and not to the output buffers.  The change was withdrawn in commit 5025798, and the
output buffers stay where placement puts them.  The views then carry the
wire to each pin as its capacitance, which the corrected check reads.
