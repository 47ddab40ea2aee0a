.. ---------------------------------------------------------------------------
.. R26_output_ports.rst   output ports of both levels traced on R25
.. ---------------------------------------------------------------------------

=============================================================
R26 Output ports of both levels, traced on release 1.3
=============================================================

R26 traced every output port of the slice and the top on R25's build of
release 1.3 (commit b89b81a), to find each port that a reset or a distant
net reaches through gates alone.  It followed the layout of R25 section 5,
which missed setup by 30.6 ps on the path from the core reset synchronizer
to ``trk_valid`` once the link pins were held at 1.2's places.  The build
folder was read and not written.  The trace ran with the scripts of commit
a845aea, whose constraints, library lists and settings are those of
b89b81a, by this command:

.. code-block:: text

   make port-trace BUILD_DIR=<R25 build> PORT_TRACE_DIR=<output folder>

Each level was timed in a session of its own, at SS in functional mode
(``constraints/acq_slice_func.sdc``, and ``constraints/lindyhop_acq.sdc``
with ``SIGNOFF_MODE=func``).  Each session read the level's final database,
the SS parasitics of its sign-off run and, for the top, the slice's flow
view ``acq_slice_ss.lib``.  For each output, ``flow/port_trace.tcl`` lists
every startpoint of the fan-in cone and the worst setup path cell by cell.
Each cell's Manhattan distance from the port pin is given, measured from
the cell's output pin.  A startpoint counts as a reset when its name below
the first level of hierarchy contains rst or reset, and as far when its
output pin lies more than 100 um from the port pin.  Each such startpoint
also gets its own worst slack to the port.  ``flow/port_summary.py`` then
grouped the bits of a bus whose structure agrees, and set the slack that
sign-off read (``timing/func/SS/sta.tsv``) beside the router's.  The two
sessions took about 2 s each.

1. Slice
========

The slice's 83 outputs fall into the groups in the following table.
Distances are in um from the port pin, and slacks are setup slacks at SS
in ps.  The cells of a group are those of its worst bit's path.

===================  ===========================================  =====================================  ==================  ================  ================
Ports                Launching register                           Cells to the pin (um from it)          Reset or far        Router            Sign-off
===================  ===========================================  =====================================  ==================  ================  ================
``rpt_data[59:0]``   ``u_report_hold.report_word[*]``             SDFHx1 18, INVx1 5, BUFx2 2            none                212.8 to 245.2    240.8 to 273.2
``rpt_data[63:60]``  none (tied to 0)                             none                                   none                untimed           untimed
``rpt_valid``        ``u_report_hold.rpt_valid``                  SDFHx1 8, INVx1 2, BUFx2 2             none                226.9             254.9
``ring_out_data``    ``u_slice_regs.ring_out_data[*]``            SDFHx1 20, INVx1 8, BUFx2 5            none                3808.4 to 3813.7  3808.6 to 3813.8
``ring_out_valid``   ``u_slice_regs.ring_out_valid``              SDFHx1 18, INVx1 10, BUFx2 10          none                3797.6            3808.5
``ring_out_rst_n``   ``u_slice_regs.ring_out_rst_n``              SDFHx2 25, INVx1 24, BUFx2 24, BUFx2   own register only   3683.6            3694.5
                                                                  19
``scan_out[1:0]``    ``u_peak_tracker.gather_value[22], [29]``    SDFHx1 120, INVx1 105, INVx2 84,       launch 120 to 126   177.6 to 185.7    190.2 to 198.3
                                                                  BUFx2 2
``scan_out[6:2]``    last flop of each core chain                 SDFHx1 or x2 38 to 61, BUFx2 1 to 11   none                206.1 to 217.8    234.1 to 245.7
``scan_out[7]``      ``u_slice_regs.selected_write``              SDFHx1 46, BUFx2 2                     none                3785.0            3796.0
===================  ===========================================  =====================================  ==================  ================  ================

No reset reaches a slice output through gates.  ``ring_out_rst_n`` is the
ring reset retimed by its own register (``rtl/slice/slice_regs.sv`` line
155), and the only far startpoints are the last flops of chains 0 and 1,
which launch ``scan_out[1:0]`` from 120 to 126 um and keep 177.6 ps.
``rpt_data[63:60]`` are the zero bits of ``rtl/slice/report_hold.sv`` line
64, driven by buffers from one tie cell, so the timer holds them constant
and the slice's views carry no arc for them.

2. Top
======

The top's 84 outputs fall into the groups in the following table, in the
same units.

==================  =============================================  ========================================  ==========================================  ================  ================
Ports               Launching register                             Cells to the pin (um from it)             Reset or far (own slack, ps)                Router            Sign-off
==================  =============================================  ========================================  ==========================================  ================  ================
``trk_data[63:0]``  ``u_peak_merge.u_stage_link.out_data[*]``      SDFHx1 19, INVx1 10, BUFx2 8              none                                        304.5 to 344.4    322.4 to 362.2
``trk_valid``       ``u_clock_reset.u_core_reset_sync``            DFFASRHQNx1 566, BUFx6f 566, OA222x2      reset ``sync_stage2`` at 566 (70.0);        70.0              101.1
                    ``.sync_stage2``, and                          487, INVx8 426, INVx8 304, INVx8 185,     reset ``core_rst_n`` at 807 (untimed)
                    ``u_peak_merge.u_stage_link.out_valid`` at 14  AND2x4 20, BUFx6f 4
``ring_out_valid``  ``u_slice5`` (its ``ring_out_valid``),         acq_slice 356, BUFx2 314, NAND2x1 240,    reset ``ring_rst_n`` at 1 (5186.2);         4883.7            4921.9
                    ``u_top_regs.return_stale``                    INVx1 234, BUFx2 234, AND2x2 129, BUFx2   far ``u_slice5`` at 356 (4883.7);
                                                                   94, BUFx2 2                               far ``return_stale`` at 243 (5071.3)
``ring_out_data``   ``u_slice5`` (its ``ring_out_data[*]``)        acq_slice 356, BUFx2 350 to 18 (5)        far ``u_slice5`` at 356                     4913.5 to 4952.3  4951.8 to 4990.2
``scan_out[7:0]``   ``scan_lockup_u_slice5_*``                     DLLx1 446, INVx4 446, INVx8 354, INVx6    far lockup latches at 373 to 446            5196.2 to 5237.2  5196.2 to 5237.2
                                                                   232, INVx6 137, BUFx6f 6
``link_clk``        forwarded ``clk_core``                         rf_frontend 593, AO22x2 574, BUFx12 567   none                                        clock             clock
                                                                   to 161 (8), BUFx4 1, BUFx3 1
``mark_clk``        forwarded ``clk_core``                         rf_frontend 304, AO22x2 307, BUFx12 414   none                                        clock             clock
                                                                   to 285 (5), BUFx4 141, BUFx2 141,
                                                                   BUFx3 4
==================  =============================================  ========================================  ==========================================  ================  ================

The scan outputs are timed in functional mode only by the idle bound of
5.5 ns, and the ring outputs by their 4.5 ns budget, so their far
startpoints leave more than 4.8 ns.  The two forwarded clocks have no data
path; their rows list the cells of the core tree between the macro and
the pin.

3. Ports reached by a reset or a distant net
============================================

Two top ports are reached by a reset through gates, and no slice port is.

``trk_valid`` is the AND2x4 at the pin of ``link_valid`` and the core
reset, as ``rtl/top/peak_merge.sv`` line 134 writes it (``assign trk_valid
= link_valid & rst_n``), with ``rst_n`` connected to ``core_sync_rst_n`` in
``rtl/top/lindyhop_acq.sv`` line 183.  That net leaves the synchronizer in
the west column through the test bypass of ``rtl/reset_sync.sv`` line 27
(``assign rst_n = test_mode ? async_rst_n : sync_stage2``), which synthesis
built as the OA222x2 ``_3747_`` at x = 180 um.  Three INVx8 then carry it
465 um east to the AND2x4 ``_3749_``.  The path from ``sync_stage2`` is the
worst of every top output, at 70.0 ps by the router and 101.1 ps by
sign-off, against 304.5 ps for the worst bit of ``trk_data``.  The same
gates carry ``core_rst_n`` from the pin at 807 um through the bypass,
which the SDC leaves untimed (``set_false_path -from $reset_inputs`` to the
link outputs).  The behaviour is specified: doc/interface.rst section 1
forces ``trk_valid`` low as soon as ``core_rst_n`` falls.  It is the
release of the synchronized reset that makes the path long, since the
launching flop of ``link_valid`` stands 14 um from the pin.

``ring_out_valid`` is the AND2x2 ``_3752_``, 129 um from the pin, of
``ring_return_valid`` from slice 5, ``~return_stale`` and the raw
``ring_rst_n`` pin, as ``rtl/top/top_regs.sv`` line 182 writes it (``assign
ring_exit_valid = ring_return_valid & ~return_stale & ring_port_rst_n``),
with ``ring_port_rst_n`` connected to the ``ring_rst_n`` port in
``rtl/top/lindyhop_acq.sv`` line 199.  The SDC bounds the reset's way to
``10 ns`` (``set_max_delay $ring_period`` from ``ring_rst_n`` to
``ring_out_valid``), and the path keeps 5186.2 ps.  Slice 5's output pin
(356 um) and ``u_top_regs.return_stale`` (243 um) reach the same gate and
keep 4883.7 and 5071.3 ps.

The other far startpoints launch their port without a gate of another
source: slice 5's ring outputs at 356 um, the scan lockup latches at 373
to 446 um, and the slice's chain ends at 120 to 126 um.

4. Router and sign-off figures
==============================

The router read every output that is timed against a clock worse than
sign-off did, and the paths under a delay bound alone within 0.1 ps of it.
The differences are listed in the following table, in ps.

==========================  =====  ===============  ==================
Outputs                     Ports  Router is worse  Largest on
==========================  =====  ===============  ==================
slice, ``clk_core``         68     12.6 to 28.1     ``scan_out[5]``
slice, ``clk_ring``         11     0.0 to 11.0      ``scan_out[7]``
top, ``clk_core``           65     17.6 to 31.1     ``trk_valid``
top, ``clk_ring``           9      37.9 to 38.3     ``ring_out_data[2]``
top, delay bound only       8      -0.1 to 0.1      ``scan_out[4]``
==========================  =====  ===============  ==================

The SDC times these ports against the mean clock arrival of the level's
registers, and the two timers chose a different reference register for
it.  For ``clk_core`` at the top the router took
``u_peak_merge.u_queue_middle.entry[1][38]`` and sign-off
``u_peak_merge.u_queue_west.entry[0][0]``, which changes the capture
arrival and the common clock path taken off (36.5 ps of credit on the
router's ``trk_valid`` path).  The cause of the rest of the spread was not
traced.  The sign-off column is the figure that the release was judged
on.

5. Not checked
==============

Hold at FF and the shift mode were not traced.  A reset is recognised by
its startpoint's name, since the routed nets carry generated names, so
the trace's per-port table (the TSV) names no reset net apart from the slice's
own ``ring_out_rst_n`` net.  The trace reads the slice through its flow
view at the top, so paths inside a slice to its pins appear in section 1
only.  No layout was changed.
