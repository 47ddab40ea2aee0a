.. ---------------------------------------------------------------------------
.. R31_ring_exit_and_time_mark.rst   ring exit and time mark mends, new top
.. ---------------------------------------------------------------------------

==================================================
R31 Ring exit and time mark mends, new top layout
==================================================

R31 mended two faults at the ports of release 1.4, laid the top out anew
and signed both levels off with ``--record``.  The slice's netlist and
layout are byte for byte those of release 1.4.  The design is that of
commit eae4197, and the top's record was committed at 63106ee.

1. Faults and tests
===================

A ring reset pulse with no ``ring_clk`` edge inside it let a byte from
before the reset leave at ``ring_out``.  The ring exit was shut by the raw
pin, which is high again after the pulse, and by ``return_stale``, which is
set only at the next ring edge.  The synchronized ring reset, which the pin
clears at once and which stays low through the next two ring edges, now
gates the exit too.  The locked testbench's new step, ring reset D of the
``ring_reset`` run, places a pulse of a fifth of a ring period between two
ring edges while a byte stands at ``ring_out``.

A time mark on the sample that ends a window's 20th full epoch discarded
that window, because the pending mark suppressed the epoch flag and the
slices read the sample as a restart.  With a mark every 20 epochs no search
ended.  Such a sample now carries both flags and the count restarts there.
The reference model and plan section 5.1 say the same, and the new case
``tmark_periodic`` (marks every 20 epochs, a one-window and a two-window
search between them) joins the ``tmark`` run at both levels.  The other
cases written by ``model/gen_cases.py`` are unchanged.

The bench ran before and after the mends (``signoff run --only
lock,design,bench``) with the following results.

.. code-block:: text

   RTL of 1.4, new bench and case   14 of 16 items passed
     ring_reset: ERROR 63071000 ps  ring output: bench write top addr 05: command/addr out 40 c0, expected c0 05
     tmark:      ERROR 496149000 ps  missing report: end of case tmark_periodic: slice 0 00147f6427404146 ...
                 ERROR 496149000 ps  missing report: end of case tmark_periodic: slice 1 20274e6810b06179 ...
   RTL with both mends              16 of 16 items passed, coverage 3 of 3

The other places where a raw reset pin or a restart could act in the same
way were read in the RTL.  ``core_rst_n`` reaches only its synchronizer,
and ``trk_valid`` is gated by the link reset stage, which the synchronized
core reset clears and which stays clear until the merge has left its
synchronous reset, so a short core reset pulse lets no word out.  The
slices' ring nodes see only the reset that travels round the ring, one
register per node.  The epoch timer is the only place that classifies a
sample as a restart, and the slice already reads a sample with both flags
as a natural window start.

2. Crossing check and kept cells
================================

The first top layout with the mended exit failed the sign-off crossing
check with 60 paths from ``ring_rst_n`` into ring registers that no
crossing entry named.  Synthesis had rebuilt the ring reset's test bypass
(``rtl/reset_sync.sv``) with a consensus term, such as
``OA222(~test_mode | pin, test_mode | stage2, pin | stage2)``, whose third
leg takes the pin even with ``test_mode`` at 0.  The term is logically
redundant, but the check follows structure.  Keeping the exit's AND of the
two resets as a cell left 31 such paths.  The bypass mux is now an AO22
and an inverter instantiated by name, as at the clock roots, and the
exit's AND2 is kept too.  The pin then reaches only the synchronizer, the
bypass leg that ``test_mode`` turns off, and the exit.

The core reset shares the synchronizer module, and until now its pin had
reached the core registers through the same kind of merged mux, which the
configuration explained in an entry of scheme ``other``.  That entry now
matches nothing and was removed.  The crossing, structure, equivalence and
RTL comparison checks then passed, and the top came out at 3,251
synthesized cells, 97 fewer than R30's.  No ECO patch was written.

3. Results
==========

The record runs ended as follows.

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL lindyhop_acq (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
     fail acq_slice: build/signoff/acq_slice/report.json says PASS, but changed since: rtl/reset_sync.sv, rtl/top/top_regs.sv

The slice's record run was made before the kept cells, whose files its
bench reads, so the top's levels check refused it.  Every other check of
the top passed.  The slice's layout and figures did not change, and the
release run R32 signed both levels off together.

The top's figures are set beside R30's in the following table.  The routed
cells come from ``flow/cell_kinds.py``.

==================================  =====================  =====================
Figure                              R30                    R31
==================================  =====================  =====================
top setup at SS, sign-off           +22.8 ps               +48.2 ps
top hold, sign-off                  +23.3 ps (FF)          +22.6 ps (FF)
block power at TT                   246.98 mW              246.93 mW
top cells, synthesized              3,348                  3,251
top cells, routed                   5,514                  5,447
top hold buffers                    -                      1,039
top cell area, routed               746.3 um2              756.0 um2
flat setup at SS                    +13.44 ps              +34.35 ps
flat hold at FF                     +11.97 ps              +11.97 ps
IR drop total, VDD and VSS          1.037%, 1.734%         1.037%, 1.734%
==================================  =====================  =====================

The top's worst setup still lies on the nets from the lockup latches into
the slices' scan inputs (``scan_lockup_u_slice3_6`` into ``u_slice4``,
func SS), now 25.4 ps higher, and its worst hold on the held settings into
the core's shadow registers in shift mode (``u_top_regs.held_settings[3]``
into ``shadow_settings[3]``, FF).  The flat setup is now set by the slices,
+34.35 ps in func SS.  The output port trace (``make port-trace``) gives
the ring exit's reset paths 4,973.5 ps of slack from the pin and 4,964.8 ps
from the synchronizer against the ring interface's bound.

4. Own checks
=============

The top's capture check (``make checks-capture-top CHECKS_TOP_STAGE=final``,
four patterns) passed on this build in 3,189.9 s, as the following lines
show.

.. code-block:: text

   lindyhop_acq: 42813 chained flops on 8 chains of 913 to 6016, 13 registers outside the chains, 533 spare cells passed over
   flop captures: 171089 compared, 171089 matched, 163 unpredictable
       unpredictable, loads from SRAM read data: 31 captures of 31 flops
       unpredictable, loads from a register outside the chains: 132 captures of 33 flops
   built gates seen both open and shut: 1686 of 2496
   scan capture lindyhop_acq: PASS, 171089 flop captures matched

The new STATUS timing bench (``checks/status_timing/``, ``make
checks-status-timing``) measures on the RTL, over random phases of the two
clocks, the ring edges from the rise of ``core_rst_n`` until core_ready
reads 1 for good, and the reads of busy 0 between two queued searches.  A
run of 1,000 trials of each kind gave the following maxima.

.. code-block:: text

   top core_ready, long reset                 4 ring edges
   top core_ready, short pulses               7 ring edges
   top core_ready, settings load in flight    7 ring edges
   slice core_ready, no start pending         4 ring edges
   slice core_ready, start pending            8 ring edges
   slice busy reads of 0 between searches     3, with bit 1 reading 1 at each

The simulation resolves no synchronizer late, so doc/interface.rst adds one
ring cycle for each synchronizer on the path (11, 6 and 12 ring cycles, and
five reads).  The check fails on a bound one edge below the measured
maximum (``2b slice core_ready, start pending, max 8 ring edges ... bound
7``, ``status timing: FAIL``).  The bench also found that a start written
at the one ring edge where STATUS reads busy 1 and pending 1 after the
core took the request joins that request (193 of 193 such writes), which
the interface's table of meetings now states.

5. Not run
==========

The sign-off DRC deck ran on its sampled windows only.  The capture check
ran on this build, whose DEFs R32 reproduced byte for byte, and not on the
release build itself.  Metastability is not simulated in the STATUS timing
bench.
