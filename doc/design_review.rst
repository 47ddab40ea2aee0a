.. ---------------------------------------------------------------------------
.. design_review.rst   plan review findings and their coverage
.. ---------------------------------------------------------------------------

=========================
Lindyhop-ACQ plan review
=========================

1. Scope
========

The plan of the acquisition engine was reviewed against the requirements
before design work began, by working concrete cases through it in three
classes: ordinary operation, limits and mode changes, and budgets.  A second
reading added five cases (S1 to S5).  Each fault below gives the failing case,
its severity, the fix now in the specification (doc/plan.rst and
doc/interface.rst), and the testbench run or flow run that covers it.  A run
named ``test=NAME`` is a run of the top-level testbench (tb/README.rst).  A
coverage entry marked *open* has no run yet and is listed in the pending files.

2. Ordinary operation
=====================

The faults found by working normal searches through the plan are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second dwell adds its power onto the first dwell's sums and reports
       the old peak.  From power-up every bin starts from random or saturated
       memory contents.
     - High
     - The first window of every dwell stores the squared magnitude without
       adding.
     - ``test=two_dwells`` (two dwells on different PRNs, model comparison),
       and every run in gate-level simulation from random memory contents.
   * - R2
     - Nine SRAMs with all pins on one long side need 574 um of facing edge;
       a 160 um square slice offers 320 um, and two 256x128 do not fit one
       side.
     - High
     - Slice about 150 by 180 um: two 256x128 on each long side facing
       inward, a back-to-back middle column for the rest.
     - runs/R02 and R04 (slice floorplan, placement and routing) and the
       floorplan check (orientation, pin side).
   * - R3
     - The kit's models do not match the macros: the register file model has
       other ports, and the fake RAM models OR each write into the old word,
       so a dump that writes zero plus a product never clears a word.
     - Medium
     - The project's own 1R1W and write-replace models carry the macros' own
       pin names; the write mask is tied high.
     - Every run (dump clears each accumulator word, model comparison); the
       sign-off macros check on pins.
   * - R4
     - One power sum per hypothesis across windows keeps only 52% of the
       signal power when the bit edge is at epoch 8 and half of the bits
       change sign (2.8 dB, 3.0 dB at epoch 10).
     - Medium
     - Kept as the requirements fix it.  The specification states a loss of
       0 to 3 dB by edge position against the per-window maximum.
     - ``test=bit_edge`` (edge at epoch 10 with random data bits, and at
       epoch 8).
   * - R5
     - Negating a clamped -128 gives -128, so one point keeps its sign in
       four lanes.
     - Low
     - The dump clamps symmetrically to +-127.
     - ``test=saturation``.

3. Limits, errors and mode changes
==================================

The faults found at limits, resets and mode changes are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - With a start toggle, a reset of either domain alone changes the
       synchronized value and starts a search.
     - High
     - The start is a request level, set by a ring write and cleared by the
       core's acknowledge.  A reset on either side means no request.
     - ``test=reset_core``, ``test=reset_ring``, ``test=handshake_reset``.
   * - R7
     - A full-scale matched input wraps an unsaturated 16-bit accumulator, and
       a strong signal saturates a 16-bit power bin within a few windows.
     - Medium-high
     - Saturating correlator add at +-32,767, a programmable power shift, and
       a saturation flag in the report.
     - ``test=saturation``.
   * - R8
     - Shift mode timed clk and ring_clk in phase, which the top cannot
       deliver; no lockup latches; an ICG with its test enable held at 1
       passes no edge in the timer.
     - Medium
     - Seven core chains and one ring chain per slice, a lockup latch at each
       slice's scan output, test_mode and scan_en left free in the flow's
       constraints.
     - checks/scan_shift.py through every chain of both levels on the
       routed netlists (runs/R11: eight chains of 913 to 5,987 flops, seven
       lockup latches each).  Flat shift-mode timing across both levels
       (flow/flat_timing.tcl, runs/R13): hold +32.8 ps at SS and +10.1 ps
       at FF, the scan hops between levels +86.3 and +32.4 ps.
   * - R9
     - Ring bytes leave slices 3 to 5 with ring_out_valid high after the top
       has reset, and a packet accepted right after release reaches a slice
       still in reset.
     - Medium
     - The ring reset travels with the data, ring_out_valid is also forced
       low by the top's raw ring reset, and ring_in is accepted from the
       fourth ring edge after release (S5).
     - ``test=reset_ring``.
   * - R10
     - A ring write of the manual gain from 31 to 32 changes six bits at once,
       and a core edge inside their arrival spread loads a torn word onto the
       macro pins.
     - Medium
     - Core-side shadow registers loaded from a held copy by a synchronized
       request (qualified crossing).  The epoch length takes effect at the
       next epoch start.
     - ``test=agc`` (gain and epoch-length writes during traffic), sign-off
       crossings check.

4. Budgets
==========

The faults found by recomputing the plan's budgets are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A 170 um macro column beside 160 um square slices gives a 691 by
       341 um top, about 2:1.
     - High
     - The slice's aspect is chosen within 1.3:1 to bring the top within 15%
       of 1.5.
     - runs/R05: slice 1.25, top 1.674, by flow/check_floorplan.py and
       checks/floorplan_top.py.
   * - R12
     - Six 66-bit report buses cannot cross a 12 um spine beside its own
       cells.
     - Medium
     - A two-entry queue beside each slice column and a registered chain
       along the spine.
     - runs/R09 and R11: the top routes with no overflow and no router
       marker.
   * - R13
     - The gain path budget left out the derate: 1.05 x (200 + 93 + 1) =
       308.7 ps against 304.6 ps.
     - Medium
     - Both interface budgets carry the derate; interface insertion about
       100 ps at SS; LVT interface registers.
     - runs/R13: interface branch 67.9 ps at SS; flat timing across both
       levels reads the front-end group at +117.5 ps setup and +24.8 ps
       hold at SS, and +205.5 and +36.7 ps at FF.
   * - R14
     - NUM_PHASES cannot move the cell count; the fake SRAMs' 50 ps input
       hold would need some 5,000 buffers per slice; the top's units are far
       below 13,000 cells.
     - Medium
     - SRAM clocks about 50 ps early in the slice tree; counts recorded at
       NUM_PHASES 24 and 32 at the first synthesis and the planned sizes
       corrected.
     - runs/R01 (counts at 24 and 32 phases), R04 (1,537 hold buffers
       after the slice tree, with SRAM clocks 38 to 58 ps early) and R10
       (1,822 hold buffers with a 12 ps margin, SRAM clocks 49 to 67 ps
       early).
   * - R15
     - The IR split did not follow where the drop arises.
     - Low
     - 2.5% for the top and 0.5% for a slice.
     - runs/R10: the slice reads 0.335% (VDD) and 0.360% (VSS) against its
       0.5% once the register file has its own M5 straps (0.778% in R08).
       runs/R12 read the top at 3.651% on VSS against its 2.5%; with M8
       straps of 2 um every 6 um and M7 pairs every 5.4 um, runs/R13 reads
       1.184% (VDD) and 2.144% (VSS), and the sum of both levels 1.519% and
       2.504% against 3% (checks/ir_total.py).

5. Second reading
=================

The five cases of the second reading, and their outcome on the design as it
stands, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core clock never leaves the block, so the tracking manager and the
       time-mark source have no clock of known phase for the 380 ps and
       480 ps budgets.
     - High
     - Forwarded core clocks link_clk (east) and mark_clk (north) from the
       main branch.  The port budgets stay against the mean clock arrival,
       which the forwarded clocks match within the port skew limit.
     - Testbench samples the link and drives tmark from the forwarded
       clocks.  runs/R13: in a session at SS alone link_clk reaches its
       port 12.9 ps and mark_clk 0.6 ps before the mean arrival at the
       top's registers, against the 47.7 ps port skew limit.
   * - S2
     - A core reset after the core took a start but before the acknowledge
       reached the ring leaves the request high, and the aborted search
       starts again after release.
     - High
     - After a core reset the slice acknowledges and discards any request
       still pending before it accepts a new one; core_ready reads 0 until
       then.
     - ``test=handshake_reset`` (core reset at each step of the handshake).
   * - S3
     - A time mark soon after a window start, or in mid-window, leaves the
       slice, the timer and the model free to choose.
     - Medium
     - A time mark discards the unfinished epoch and window; a pass already
       running completes; only 20 full epochs after the mark form a window.
     - ``test=tmark``.
   * - S4
     - After a core reset alone the shadows hold reset values while the ring
       registers keep the programmed ones.
     - Medium
     - The core asks for a reload after its reset; the AGC and the timer
       stay idle until it is taken.  A ring reset reloads the shadows with
       the reset values.
     - ``test=reset_core``, ``test=reset_ring``.
   * - S5
     - A synchronizer that releases one edge late loses the first transfer
       promised at the third edge.
     - Medium
     - Transfers are accepted from the fourth edge after release; ring_in
       valid and tmark stay low until then.
     - ``test=reset_core`` and ``test=reset_ring``, each with the release
       just before and just after a clock edge.

6. Review of the landed design
==============================

A reading of the design after both levels had passed sign-off gave five
findings (F1 to F5).  F1 changed the RTL after its freeze; its specification
was read once against the requirements and the changed sections before the
RTL was written.  The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The gain register is in a scan chain, and nothing holds the macro's
       gain pins in test mode, so during shift they follow the scan data and
       after capture they hold a pattern's bits while the macro's clock runs.
     - Major
     - While ``test_mode`` is 1 the gain pins read 32, the gain word's reset
       value, through one kit gate a pin (``rtl/test_hold.sv``, instantiated
       in ``fe_capture``).  The core reset is held across the fall of
       ``test_mode`` (doc/plan.rst section 8, doc/interface.rst section 2).
     - The routed top's shift check asserts that the gain taken at every
       macro edge reads 32 with no change (checks/scan_shift.py); on the
       routed netlist before the change it failed with 6,056 changes; in
       R14 it read 100000 at all 65,398 edges with 0 changes.  The
       test-mode part of the ``agc`` run checks the pins at RTL.  Flat
       timing of the front-end group in R14: func +96.0 ps setup and
       +21.2 ps hold at SS, +196.6 and +48.7 ps at FF, no violation.
   * - F2
     - Shift mode named ``clk_scan`` at ``u_frontend/clk_out``, where the
       hardware has the macro's free-running clock.
     - Minor
     - Shift mode creates ``clk_frontend`` at the macro's clock pin,
       asynchronous to ``clk_scan``.  The gain pins are constant there, and
       the samples' hold exception gives way to the clock groups.
     - Sign-off timing and crossings in shift mode accept the clock, listed
       under ``[[timing.clock]]`` of the top's configuration (R14, SIGNOFF
       PASS).  Flat timing in shift mode keeps the samples' setup bound
       (+227.5 ps at SS in R14) and times no hold there.
   * - F3
     - Neither level had an ECO stage: the last repair ran at global route
       and the routed database was taken as final.
     - Major
     - ``flow/slice/eco.tcl`` and ``flow/top/eco.tcl`` between detailed
       routing and the final stage: repair at SS and FF on extracted
       parasitics, incremental routing of the touched nets, and ``eco.rpt``
       with every change.
     - ``eco.rpt`` of each level in R14: the slice added 61 BUFx2 and
       rerouted 122 nets (FF hold 10.1 to 12.0 ps), the top added 7 and
       resized 1, rerouted 16 nets (FF hold 12.9 to 15.1 ps); 0 router
       violations at both levels.
   * - F4
     - Surviving mutants had no test that could see them: a dwell count of
       9 or more (search_ctrl.sv:187), a ring reset within one core cycle
       of the start take (search_ctrl.sv:98), a lane clock gate held open
       (clock_gate.sv:12), peak_tracker.sv:80 and search_ctrl.sv:197.
     - Major
     - The case ``many_dwells`` (9 dwells of 2 windows, settings rewritten
       during the search, a core reset after the second report) joins the
       ``two_dwells`` run, and a test-mode part ends the ``agc`` run.  The
       sign-off command takes at most twelve runs, so both ride on existing
       runs.  Each mutant was applied by hand to a copy of the RTL.
     - ``two_dwells`` fails with search_ctrl.sv:187 and :197.  The three
       others change no port or register that the specification defines;
       their reasons stand in full in tb/README.rst section 5.
   * - F5
     - The README opened with the slice's picture.
     - Minor
     - The README opens with the assembled block drawn from its merged GDS
       (``make top-gds-picture``); the slice's picture stays in doc/images.
     - doc/images/lindyhop_acq_assembled.png, drawn from R14's merged
       GDS.

7. Release 1.1: SRAM clock gates
================================

Release 1.1 gates the clock of each single-port RAM with its chip enable
(doc/plan.rst section 7.6), a change after the RTL freeze whose reason is
the slice's power report (runs/R15).  Its specification was read once
against the requirements and the changed sections before the RTL was
written, by working cases through the plan, the wrappers, the SRAM models
and the slice's clock tree script.  The read found no case in which a RAM's
access, address, data or read output differs from release 1.0, and six
faults in the plan and the first drafts:

- G1: the tree script took an SRAM's own clock pin off the tree, so behind
  a gate it found only the gate's output to tap and the RAM's clock would
  have come about 75 ps after its registers.  The script now takes the
  gate's clock pin off and taps it (flow/slice/cts.tcl).
- G2: the enable's budget at the gate left out the branch's delay.  The
  plan now derives it; the gate drives the RAM's pin itself as an ICGx4,
  in the place of the clock buffer, which shortens the branch.
- G3: the power figures were not marked as estimates on the fake views;
  the plan now marks them.
- G4: the plan named a run record before it existed; R15 to R17 now hold
  the figures.
- G5: section 10 of the plan did not record the change, and the corner
  turn's new ``test_mode`` port was not named; both are in the plan now.
- G6: the wrappers' assertion fired on the unknown edges of a gate whose
  enable is unknown before reset, in a four-state simulation.  It now
  leaves out edges at an unknown clock pin, and the start-up check fails
  on any error line of its log.

The change's failing cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - (a) A RAM accessed in the first cycle after an idle stretch gets no
       clock edge, and its write is lost or its read is stale.
       (b) The gate's enable comes too late for its setup at the gate,
       whose clock pin runs ahead of the registers.
       (c) In test mode and scan shift the RAMs see no clock.
       (d) A reset during an access cuts a RAM's clock pulse short or
       drops the access.
       (e) A RAM takes clock edges in cycles without an access, so the
       power is not recovered.
     - Major
     - Each single-port RAM wrapper gates the RAM's clock with the RAM's
       own chip enable of the cycle through the ``clock_gate`` wrapper,
       whose latch holds the enable through the high phase, and takes
       ``test_mode`` as the test enable.  The gate stands at the RAM's
       clock pin and is tapped from the tree for the 1.0 lead.  The
       wrappers assert that no edge reaches a RAM's clock pin without an
       access or test mode.
     - (a) Every bench run, whose searches write and read the corner turn
       and power RAMs after idle stretches between dwells and passes and
       check every report bit for bit, on the RTL and on the synthesized
       and final netlists (R16: bench 16 of 16, gatesim 24 of 24).
       (b) The sign-off slack check, which times the gates' enables at SS
       and FF with OCV and uncertainty (R16: slice 36 of 36 slack items),
       and ``make slice-sram-paths``: enable setup 200.2 ps or more at SS.
       (c) The gates' test enables are ``test_mode`` in the final netlist
       as in the RTL (equivalence, R16); shift mode, with ``test_mode``
       held at 1, times the gated branches at SS and FF (slack, R16); the
       test-mode part of the ``agc`` run drives ``test_mode`` high while
       the core runs on the scan clock, with no assertion failing.  No run
       checks a RAM's access in test mode, and the RAMs are in no chain.
       (d) The ``resets``, ``core_reset`` and ``start_reset`` runs, which
       reset the core during searches.
       (e) The wrappers' assertion in every bench run, seen failing with a
       RAM on the free clock and with a gate enable stuck high (the
       slice's two faults, R16: 2 of 2); the power check's activity gives
       each gated RAM's clock pin edges in exactly the share of cycles of
       its chip enable (runs/R16).

8. Release 1.2: area recovery and timer correlation
===================================================

Release 1.2 builds clock gates from the register enables, writes the FFT
delay lines with every odd tap inverted, and derives both outlines anew
for the smaller slice (doc/plan.rst sections 6.1, 6.2, 6.3, 7.7 and 10).
Its specification was read once against the requirements, the
architecture, the rest of the plan, the RTL and the synthesized netlists
before the flow change was committed.  The read simulated the 1.1 and 1.2
delay-line stages side by side for stages 0 to 3 over 200,000 random
cycles with equal outputs, traced the synchronous resets into the gates'
enables (27 bits, all in their gates' enables), and found eight faults:

- H1: the plan and the settings still gave the 1.1 outlines.  Sections 6.2,
  6.3 and 10 now give the 1.2 outlines from the build.
- H2: the plan said that no enable keeps a multiplexer and that every
  enable is one or two gates deep.  Section 7.7 now gives the 50 bits that
  keep one and the depths (306 of 416 one gate, the deepest 3 to 13).
- H3: the gate counts mixed trial figures with the release's; section 7.7
  now lists 6,213 of 6,998 bits by clock.
- H4: no record held the 1.2 layout.  runs/R20 holds it, with the SRAM
  margins against 1.1's.
- H5: the plan did not say which check covers the join of the gates' test
  enables to ``scan_en`` or capture through them.  Section 7.7 now names
  the shift simulation for the first and states that no simulation covers
  the second.
- H6: the claim that every port is as in 1.1 named no run.  Section 10 and
  F8 name the testbench on the 1.2 RTL and netlists.
- H7: this section did not exist.
- H8: style faults, among them a generate block named for the wrong case
  in ``fft_stage.sv``.

The failing cases of the release are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - The flow's own timer reads hold up to 11 ps kinder than sign-off.
       R17's top read +15.0 ps at FF after its ECO stage and +12.05 ps in
       the flat timing, where sign-off read +3.7 ps on
       ``u_peak_merge.u_queue_west`` (``prefer_south`` to
       ``north_ready``).  Sign-off's extraction lumps a long run's load at
       its far end, which delays the spine's capture branch by 14.5 ps,
       and the ECO stage picked the port budgets' reference register
       before extraction, which read hold from ``trk_ready`` and ``tmark``
       23 ps kinder.
     - Major
     - Flat timing, the hand-off's port reports and the top's timing views
       read each level's sign-off parasitics of the corner and fail when a
       file is missing.  The ECO and final stages read the constraints
       again after extraction.  The top's ECO stage closes setup to 27 ps
       and hold to 25 ps, which cover the largest differences measured
       (26.9 ps of setup on the nets to the slices' scan inputs in R18,
       23 ps of hold from the capture registers into the main branch in
       R20); the slice keeps 10 and 12 ps, which cover its 5.0 ps of
       functional hold at FF and its 6.6 ps in shift mode.  ``make
       timing-correlation`` sets the flow's slack beside sign-off's at
       every endpoint.
     - runs/R18: flat timing on R17's build reads +3.70 ps of hold at FF,
       equal to sign-off, and fails with one sign-off parasitics file
       removed.  runs/R20 and R21 give each level's ECO and sign-off
       figures side by side: the slice's sign-off hold is 6.6 ps under its
       ECO stage's, the top's 3.3 ps.
   * - F8
     - (a) A register that stores its complement comes out of reset or
       out of the scan chain inverted.
       (b) A built gate's enable misses its setup at SS, or the gate
       stays shut in scan shift.
       (c) A built gate is shut in the cycle of a reset, so its registers
       keep old values.
       (d) An equivalence point is left undecided and read as a pass.
       (e) The smaller slice loses its SRAM margins or does not route.
       (f) A pin of the top moves against chip integration's notes.
       (g) The odd delay-line taps change what a stage puts out.
     - Major
     - Every register keeps its polarity and every register stays, so
       that the sign-off register comparison pairs them all; the delay
       line stores odd taps inverted in the RTL itself.  The gates' test
       enables are joined to ``scan_en``.  The outline is derived anew for
       52% and the top follows from it; doc/integration.rst gives the new
       outline and pins.
     - (a) The register comparison (rtl) of each level, which compares
       the final netlist with the RTL register by register from matching
       reset states, and the scan shift simulation of both routed levels.
       (b) The sign-off slack check, which times the gates' enables at SS
       with OCV and uncertainty, and the scan shift simulation, which
       shifts every chain through the routed slice with the gates' test
       enables on ``scan_en``.
       (c) The register comparison, whose next states include the reset
       cycles, and the gate-level runs of the testbench on the synthesized
       and final netlists, which start from random states.
       (d) The equivalence step, which passes only on the equivalence tool's exit 0,
       and the sign-off equivalence check, which fails on an undecided
       point.
       (e) ``make slice-sram-paths`` (runs/R20) and the routing, DRC and
       slack checks of the slice.
       (f) The hand-off's view check and the abstract of the release run,
       and doc/integration.rst section 2.
       (g) Every testbench run on the 1.2 RTL and netlists, which checks
       every report and ring read bit for bit against the reference
       model, and the side-by-side simulation of the read.

9. Release 1.3: gated clock tree and hand-off views
===================================================

Release 1.3 shares each load condition's registers out again among its
equal built gates by place and stitches each gate's registers as one run of
a scan chain, hangs each SRAM clock branch on a buffer of its own at its
tap, and reads the views' clock-to-output arcs with the output pin's own
capacitance (doc/plan.rst sections 7.5, 7.7 and 8, runs/R22 to R24).  The
plan of the tree was read once against the requirements, the architecture,
runs/R18, R20 and R23, and the code of the grouping before the flow change
was committed.  The read timed both layouts on their own databases and
found thirteen faults, all fixed:

- H1: skew had no definition.  Section 7.5 now defines it as the spread of
  late arrivals over the registers and reports the latest less the
  earliest, with both derates, beside it.
- H2: the stage table quoted figures that no record held.  It now comes
  from ``make slice-clock-tree-flow`` on the 1.3 slice (runs/R24).
- H3: the SRAM lead was set at SS while the SRAMs' hold binds at FF, and the
  bound of 2,465 hold buffers had no source.  Section 7.5 gives the leads
  at both corners, the hold buffers that cover the rest at FF, and 2,465 as
  release 1.1's count.
- H4: a chain longer than a gate's share was split into single registers.
  It is now cut into runs of at most 16 consecutive taps.
- H5: the cut could leave a group empty or unbalanced.  Each cut is now
  the one nearest its target that leaves every group a member, and a set
  with no more items than gates stays as synthesized.
- H6: any load on a gate's output was taken as a register.  The stage now
  stops on a load that is no register's clock pin.
- H7: the gates' moves and their enables' setup had no figure.  runs/R24
  gives both.
- H8: the hold arithmetic of a tap pair did not add up.  Section 7.5 gives
  the sum.
- H9: the insertion's derivation used a wrong distance.
- H10: stale and overstated text in sections 7.5 and 7.7, and no rule of
  chain order in section 8.
- H11: the stage's banner and a comment named the wrong run.
- H12: the chains' lengths changed.  The core chains hold 969 to 985 flops
  (979 to 980 in 1.2).
- H13: this section did not exist.

The failing cases of the release are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - (a) A chain's last flop stands behind a clock gate whose delay the
       view leaves out, so the top reads the slice's ``scan_out`` early.
       (b) The check reads a view's arc without the capacitance that the
       view gives the output pin, and fails a right view or passes a wrong
       one.
       (c) A chain's tail moves with the new order, and the top's shift
       then fails at the next slice's lockup latch.
     - Major
     - The views were right and the check was wrong (runs/R22): the check
       now reads each clock-to-output arc at the outside load plus the
       pin's capacitance.  The tails stay where the place-ordered chains
       end them, and the top's scan stitch still puts each slice's lockup
       latch at the next slice's ``scan_in``.
     - (a) The hand-off's view check of the release build, which compares
       every arc of the six views with the port reports within 10 ps or
       5%, less than the 25 to 39 ps of a gate.  R22's controls:
       ``scan_out[3]`` and ``scan_out[4]`` behind one gate, one failing
       and one passing under the former reading, and a gate made slower,
       whose arcs grew alike in view and block.
       (b) ``tests/test_view_timing.py``: a view with a 5 fF pin passes
       only when read with it, and a view without the pin's capacitance
       fails against the same block.
       (c) The scan shift simulation of the routed top, every chain bit for
       bit through all six slices.
   * - F10
     - (a) A gate moved to the middle of its new cluster misses its
       enable's setup at SS.
       (b) A tap pair of a delay line on two gated branches misses hold
       at FF with OCV.
       (c) An SRAM clock pin loses its lead when the tree moves, and its
       inputs miss hold.
       (d) An SRAM branch hung on a tree net slows that net's registers and
       widens the skew.
       (e) Registers moved between gates that are not equal change
       function.
     - Major
     - Gates are shared only within a set of the same clock, enable and
       test enable, traced through buffers and inverter pairs, and keep
       their count.  Tap chains stay whole under one gate.  Each SRAM
       branch hangs on a tap buffer, and its tap is chosen by its measured
       lead.
     - (a) The sign-off slack check, which times every clock-gating check
       at SS with OCV and uncertainty; runs/R24 gives the worst built
       gate's enable margin before and after.
       (b) The sign-off slack check at FF, and ``flow/hold_classes.py`` on
       the tree stage's ends before repair.
       (c) ``make slice-clock-tree`` (the leads at SS and FF), ``make
       slice-sram-paths`` (write hold at FF) and the sign-off hold at FF.
       (d) ``make slice-clock-tree``: the register skew at SS on the
       sign-off parasitics.
       (e) The sign-off equivalence and register comparison of the slice,
       and the gate-level runs of the testbench on its final netlist.

10. Release 1.4: fixed pins, the link's output path, spares and scan hand-off
=============================================================================

Release 1.4 holds every pin of both levels at release 1.2's places from a
table in each floorplan script, gates ``trk_valid`` by a link reset stage
beside the link instead of the synchronized core reset from the west
column, adds groups of spare cells to both levels, and hands off each
level's scan chains as a table that the shift and capture simulations read
(doc/plan.rst sections 2.3, 6.4, 6.6 and 8, runs/R26 and R27).  The changed
plan was read once against the requirements, the architecture, the
interface notes and the code, with the first 1.4 layouts at hand, before
the record runs.  The read found 21 faults, listed below with what became
of each:

- G1: the link reset stage stood 275 um from the pin, where its clear net
  had pulled it.  It now joins the link's placement region and stands 20
  um from the pin (flow/top/settings.tcl).
- G2: runs/R27 gave top figures from a build with release 1.3's top.  It
  now says so, and the 1.4 figures come from runs/R28.
- G3: the pin check compared the layout only with the script's own table,
  so an edited table moved pins unseen.  Both floorplan checks now also
  hold every pin to a reference list of 1.2's places (checks/pins/),
  written from a rebuild of commit 189e4ae.
- G4: doc/integration.rst section 2.2 gave 1.3's pin places.  It now gives
  1.4's.
- G5: the capture check traces the cause of an unknown reference value
  through the whole fan-in without the test-mode constants, so an unknown
  from another source in the same cone would be taken as explained.  Not
  fixed; listed in the README's open items.
- G6: the chain tables were not yet written by make nor read by the
  checks, and had no tests.  Both are now in place, with tests.
- G7: ``ring_out_valid`` keeps the raw ring reset's gate.  Kept, with the
  reason in plan section 2.3 and row F11 (c).
- G8: the link reset bench drove the merge's reset directly and ran in
  functional mode only.  It now enters through the reset synchronizer in
  both modes, and a test fails it when the stage never releases.
- G9: with the false path gone, the asynchronous fall of ``trk_valid`` is
  not timed, since the timer does not follow the clear-to-output arc.
  doc/integration.rst section 6 says so.
- G10 to G12: plan section 8 did not list every flop outside the chains,
  section 10 lacked the 1.4 change, and the interface notes put the merge's
  release three cycles after the slices'.  All corrected.
- G13 and G14: the spares' reach was not derived from a delay budget, and
  the spare flop's clock plan named any leaf and 6 fF at the top.  Plan 6.6
  now derives the reach from a tenth of the period and names an ungated
  leaf and 10 fF.
- G15 and G16: pins were not held to their tracks, and the pin layers were
  set in two places.  The floorplan checks now fail a pin off its layer's
  tracks, and the unused settings are gone.
- G17: spare flops were exempt from the shift check by name alone.  The
  shift check now fails a spare flop on a chain, and checks/spares.py holds
  every spare to its stage's list.
- G18: the chain table's DEF section carries no shift clock or mode, which
  DEF has no syntax for, and writes escaped names where the table does not.
  The table carries the clock and mode settings.  The name form is not
  changed.
- G19: checks/spares.py had no test for a group spread too wide, a spare
  missing from the plan or a mix that differs from the settings.  The
  check already failed on each, and tests/test_spares.py now holds a test
  of each, added after release 1.4 without a change to the check.
- G20 and G21: this section was written by the change's author and lumped
  three cases into one row, and some files opened with a summary.  The
  section was written anew and the openings removed.

The record runs of runs/R28 then showed two misses, both mended in
runs/R29.  The top's hold from a capture register into the broadcast's
first stage read +0.4 ps at sign-off against +25.1 ps in the ECO stage,
since sign-off's extraction delays the main branch's far registers and not
the short interface branch.  The ECO stage now repairs the capture
registers' loads with 15 ps more hold uncertainty.  Lane 0's power RAM had
an SRAM clock lead of 75.4 ps, over the planned 75 ps, and the tree stage
now prices leads outside the range and tries three tap buffer sizes (row
F14).

The failing cases of the release are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F11
     - (a) ``trk_valid`` stays high in the first cycle of a core reset,
       because its gate was removed and no register clears it at once.
       (b) A pin moves when a slice's views change, because the pin
       placer sets a group within its span by the netlist.
       (c) An output is timed from a reset net across the die.
     - Major
     - (a) The link reset stage clears at once with the core reset and
       gates the port beside the link.
       (b) Every pin stands at a fixed place from the floorplan script's
       table.
       (c) The link reset stage stands in the link's region.  The ring
       exit's reset comes from the adjacent pin under a 10 ns bound.
     - (a) ``make checks-link-reset`` in both modes, and its tests, which
       fail it when valid waits for a clock edge or the stage never
       releases.
       (b) ``flow/check_floorplan.py`` (CI) and ``checks/floorplan_top.py``
       against the table and checks/pins/; tests fail them on a moved pin,
       an edited table and a pin off track, and the 1.3 top fails on its 67
       link pins.
       (c) ``make port-trace`` (runs/R26 and R28).
   * - F12
     - (a) A spare's input floats.
       (b) A spare flop stands on a chain.
       (c) A repair step removes or resizes a spare.
     - Major
     - Every input is tied to the group's TIELO or TIEHI and every output
       is open.  Spares are inserted after scan stitching with the flop's
       D, SI, SE and clock tied.  Every spare and tie net is dont_touch.
     - ``make checks-spares-slice`` and ``checks-spares-top`` on the final
       DEF against the stage's list; ``tests/test_spares.py`` fails the
       check on a floating input, a spare flop on a chain or driving one,
       a resized spare and a removed one.  The shift check fails a spare
       flop on a chain (``tests/test_checks.py``).
   * - F13
     - (a) A gated register captures while its gate is disabled.
       (b) A chain file's order differs from the layout.
     - Major
     - (a) The capture simulation compares every flop with the
       synthesized netlist after a capture with ``scan_en`` low, and
       requires each kind of built gate open and shut at least once.
       (b) The shift and capture checks trace the chains from the netlist,
       fail on any difference from the table, and shift by the table's
       order.
     - (a) ``make checks-capture-slice`` and ``checks-capture-top``;
       ``test_scan_capture_fails_on_gated_register_capturing_while_its_gate_is_shut``,
       and a slice netlist with one gate's enable tied high (14 captures
       differ).
       (b) ``test_scan_shift_fails_on_chain_table_out_of_order``,
       ``test_scan_capture_fails_on_chain_table_that_differs_from_the_layout``,
       and a slice table with two flops swapped.
   * - F14
     - (a) Hold between the interface branch and the main branch is
       repaired to the ECO stage's margin on the flow's own extraction,
       and sign-off's extraction takes nearly all of it (+0.4 ps).
       (b) An SRAM's clock tap is chosen on estimates, and the routed lead
       leaves the planned range.
     - Minor
     - (a) The capture registers' loads are repaired with 25 ps of hold
       uncertainty in the ECO stage (doc/plan.rst section 7.2).
       (b) The tree stage tries each tap with three buffer sizes and
       prices an estimated lead outside 45 to 75 ps (section 7.5).
     - runs/R29: the record runs read the capture-to-broadcast hold at
       +33.8 to +43.6 ps at FF and the SRAM leads at 49.8 to 66.9 ps at
       SS.  Each first fix that failed is recorded there.
