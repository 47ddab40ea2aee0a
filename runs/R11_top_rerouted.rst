.. ---------------------------------------------------------------------------
.. R11_top_rerouted.rst   top with lockups at every slice, rebuilt to GDS
.. ---------------------------------------------------------------------------

============================================
R11 Top with a lockup latch after each slice
============================================

The top was built again from synthesis to GDS on the slice of R10 in a
build folder of its own, four times, each about five minutes on four
threads.  Each build answered a finding of the one before:

=======  ==========================================  ==================================
Build    Change                                      Finding
=======  ==========================================  ==================================
1        lockup latch at each slice's scan_out        sign-off: hold -3.6 ps at FF,
         (9de5f89), front-end samples' hold left      capture register to the
         unchecked in shift mode (b972897)            broadcast's first stage
2        hold margin 15 ps at the top (50344a2)       router: 12 markers left, M4
                                                      rectangles only, at the macro pins
3        macro pins one M4 wire tall (bb69907)        route clean; mark_clk 51 ps
                                                      before the mean arrival at SS
4        buffers ahead of a forwarding buffer         mark_clk 13 ps, link_clk 6 ps
         that its tap leaves early (fcf8c44)          early, in a session at SS alone
=======  ==========================================  ==================================

The first build's sign-off run of the timing checks (``--only
slack,clocks,constrained,exceptions,sdc``) passed clocks, constrained,
exceptions and sdc.  The -177 ps of shift-mode hold at the macro's sample
pins (R09) was gone, and one path missed:

.. code-block:: text

   fail hold/func/FF: -0.003636 ns (at least 0), u_fe_capture.sample_q[0]$_DFF_P_/QN
        to u_broadcast.spine_q[0]$_DFF_P_/D; 1 of 1928 endpoints miss

The flow's own timer had read +6.7 ps of hold at FF there.  With 15 ps of
margin, hold repair padded that path with three more buffers, and a session
with the fast corner alone read +62.8 ps on it and +15.3 ps as the worst
functional hold.  The second build's router then ended with twelve markers
(``Rect Only`` on M4, one at each signal pin of the front-end macro, where
the 24 nm wire left a 72 nm pin).  The kit's SRAM pins are one wire tall,
and the macro's pins now are too, so the third build routed clean.

The fourth build's figures are listed below.  Its flow timing (ps):

========  =======  =======
Corner    Check    WNS
========  =======  =======
SS        setup    +18.3
SS        hold     +21.1
FF        setup    +211.1
FF        hold     +10.7
========  =======  =======

The worst setup path runs from the sample-valid capture register through
its delay chain and three hold buffers into the AGC; in the third build,
with other hold buffers, it read +39.7 ps.  The clock report gives these
late arrivals at SS (ps):

.. code-block:: text

   ss       interface registers          69.9       70.0       70.2
   ss       main registers              464.5      491.7      499.7
   ss       slice clk pins              271.0      275.4      281.9
   ss       ring registers              531.0      547.9      549.5
   ss       slice ring_clk pins         330.4      336.1      345.7
   ss       link_clk port               479.0      479.0      479.0
   ss       mark_clk port               471.4      471.4      471.4

The tree has 99 buffers over 921 sinks, hold repair added 434 buffers, and
83 delay cells pad the capture registers' outputs.  Global routing ended
with no overflow, and detailed routing with no marker.  The shift
simulation of the routed top (checks/scan_shift.py) passed all eight
chains, 913 to 5,987 flops long with seven lockup latches each, while the
front-end's sample outputs changed 465 to 523 times and the strobe 2,044
times.  ``make checks CHECKS_TOP_STAGE=final`` passed all five steps on
the fourth build:

.. code-block:: text

   === scan-slice passed in 8 s
   scan shift acq_slice: PASS, 8 chains of 134 to 980 flops
   === scan-top passed in 27 s
   scan shift lindyhop_acq: PASS, 8 chains of 913 to 5987 flops
   === startup passed in 1 s
   start-up unknowns: PASS, 20 control outputs known
   === floorplan-top passed in 74 s
   top floorplan: PASS
   === slvt-share passed in 5 s
   slvt share: PASS, 0.0% overall, limit 28%

``make flat-timing`` timed both levels flat on the fourth build, one
corner a session, with each slice copy's parasitics read by
``read_spef -path`` and the slice's own exceptions applied in each copy
(2 min 45 s).  No endpoint fails in any group:

.. code-block:: text

   mode   corner group       setup_ps  failing  endpoints   hold_ps  failing  endpoints
   func   ss     overall        19.75        0      91769     22.51        0      91714
   func   ss     frontend      126.55        0         11     22.51        0         11
   func   ss     broadcast     225.85        0         42    145.70        0         42
   func   ss     merge         136.77        0        774     92.45        0        774
   func   ss     scan           44.09        0        104     86.41        0        104
   func   ss     slices         31.78        0      89772     32.79        0      89742
   func   ff     overall       211.48        0      91769     10.07        0      91714
   func   ff     frontend      211.48        0         11     33.01        0         11
   shift  ss     overall        88.48        0      91767     32.79        0      91652
   shift  ss     scan         4473.83        0        104     86.41        0        104
   shift  ff     overall       260.78        0      91767     10.07        0      91652
   shift  ff     scan         4709.60        0        104     27.53        0        104
   flat timing: PASS

In shift mode the front-end group times hold at 6 of its 11 endpoints,
the gain pins; the samples' hold into the capture registers is not
checked in that mode (doc/plan.rst section 8).  The slices' worst hold
at FF reads 10.07 ps flat, against 10.01 ps in the slice's own sign-off
run (R10).

