.. ---------------------------------------------------------------------------
.. R20_area_layout.rst   layouts of release 1.2 and their sign-off runs
.. ---------------------------------------------------------------------------

==============================================================
R20 Layouts of release 1.2: gated slice, new outlines
==============================================================

R20 took both levels of release 1.2 through the flow (``make slice-gds
slice-views top-gds THREADS=8``), measured the slice's SRAM paths against
1.1's, and ran the sign-off command and the own checks.  The first layouts,
at commit 13e8ae3, showed four faults, each fixed before the final layouts
at commit 83d29d3 (section 2).  Figures without another mark are from the
final layouts.

1. Final layouts
================

The slice synthesized to 30,081 cells with 416 built gates (runs/R19), and
the floorplan derived a core of 150.984 x 187.380 um at 52.03% (cells
5,250.2 um2 at scan size, SRAMs 9,363.2 um2, taps 105.4 um2) and an aspect
of 1.241.  The stages' worst slack is listed in the following table (ps),
beside R17's build.

=============================  ===========  ===========  ===========  ===========
Stage                          Slice 1.2    Slice 1.1    Top 1.2      Top 1.1
=============================  ===========  ===========  ===========  ===========
clock tree, setup SS           +27.7        +28.4        +8.1         +5.3
global route, setup SS         +25.8        -            +26.3        +28.0
ECO, setup SS                  +31.4        +26.6        +30.1        +44.9
ECO, hold FF                   +12.1        +12.0        +25.0        +15.0
ECO, hold SS                   +32.5        +32.1        +41.2        +23.1
=============================  ===========  ===========  ===========  ===========

The tree builder balanced the gated branches against the free ones: the
slice's core clock reaches its sinks 120.8 to 302.2 ps after the port at SS,
the SRAM branches at the low end.  The taps give the SRAM clock pins leads of
35.0 to 58.7 ps (34.0 to 58.9 ps in 1.1).  Global routing ended with one or
two tracks of overflow at each level, as 1.1's did, and detailed routing and
the ECO stages left no violation.

The routed slice holds 37,153 cells against 44,664 in 1.1, among them 5,557
hold buffers against 2,465.  Of these, 4,002 feed registers behind the built
gates, and 2,852 feed the delay-line taps (``delay_re``, ``delay_im``).  The
taps now load each other with no cell between them, where 1.1's enable
multiplexers stood, so any skew between the gates of two taps falls on a
path of a clock-to-output delay alone.  The routed top holds 5,263 cells,
856 of them hold buffers (465 in 1.1), since its hold margin rose to 25 ps
(section 2).

``make slice-sram-paths`` gives the SRAM margins in the following table
(ps, worst over the RAMs of each kind), beside 1.1's from runs/R16.

====================================  ==========  ==========
Margin                                1.2 (R20)   1.1 (R16)
====================================  ==========  ==========
write setup, SS, gated RAMs           110.1       162.3
read setup, SS, gated RAMs            120.6       135.6
gate enable setup, SS                 173.5       200.2
write hold, FF, gated RAMs            15.6        15.1
write hold, FF, 64x64 accumulator     13.4        14.6
gate enable hold, FF                  127.5       121.0
====================================  ==========  ==========

Setup into the gated RAMs lost up to 52 ps, the most at lane 1's power RAM
(110.1 ps of write setup), whose paths were not traced further.  Every
margin stays positive, and the holds are within 1.2 ps of 1.1's.

The top's floorplan check gave a die of 665.28 x 397.44 um (264,409 um2),
aspect 1.674, channels of 10.368 um, a spine of 10.260 um, an empty keep-out
and all pins on the east and north edges.

2. First layouts and their faults
=================================

The top was first synthesized with the slice's rules and built 14 gates for
199 bits.  Its detailed placement missed setup by 634.7 ps on
``u_peak_merge.u_queue_west.count[0]`` to
``u_peak_merge.u_stage_middle.out_data[*]``, whose select logic the
synthesis had built anew around a gate, and the ECO stage still missed by
190.0 ps.  The same top synthesized with 1.1's rules missed by 29.3 ps at
placement and met +34.5 ps at global route, so the top keeps 1.1's rules
(``-gating 0``).

The top's worst setup was then on the lockup latches at the slices'
``scan_out``, which the scan stitch had placed at each slice's own pin.
Their path to the next slice's ``scan_in`` has half a cycle, and ran across
the spine through three repair buffers, +12.8 ps at the ECO stage.  The
latch now stands at the next slice's ``scan_in`` (or at the port), so the
long wire lies on the whole-cycle path into it, and the worst setup at the
ECO stage rose to +41.0 ps.

The sign-off runs of the first layouts (slice whole, top whole with
``--record``) passed every check of the slice but the record, and failed
three of the top:

- slack: hold missed by 7.1 ps at FF from ``u_fe_capture.sample_valid`` to
  ``scan_lockup_1/D``, four endpoints in all, where the ECO stage had read
  +15.1 ps.  The flow's timer on the sign-off parasitics read -6.8 ps on the
  same path: paths from the capture registers, launched on the short
  interface branch, into registers on the main branch, which the sign-off
  extraction delays, read 23 ps worse.  The top's hold margin is now 25 ps,
  the figure that R18 measured for ``out_valid``.
- drc: 56 markers of M4.S.2 at x = 92.7 um inside three slices, the east
  edge of the middle 256x128, where an M5 strap of the slice's grid crossed
  the RAM's M4 supply stripe 50 nm from its pin edge and dropped its via
  23 nm from the signal wires on the pins.  The slice's own sign-off did not
  draw that window.  The slice's grid now takes the first strap offset from
  0.3 um that keeps every strap a quarter micron clear of each fake RAM's
  pin edge, 0.570 um.
- ir: the configuration still named the VDD bump column at x = 665 um,
  which the narrower die no longer holds.  The sources now list the 74 VDD
  and 74 VSS bumps that the grid places.

The first sign-off of the slice read +34.2 ps of setup and +6.0 ps of hold
(at FF in shift mode, on ``ring_in_data[4]`` to
``u_slice_regs.selected_address[4]``), 40.81 mW, and that of the top 246.78
mW.

3. Sign-off runs
================

The final layouts' sign-off runs renewed runs/signoff.csv with
``--record``: the slice whole (``make slice-signoff SIGNOFF_ARGS=--record``,
SIGNOFF PASS, 29 checks passed), the top whole (``make top-signoff
SIGNOFF_ARGS=--record``), which passed every check but levels, since the
slice's run of that moment had judged only some checks of the new slice
GDS, and the top's power and size again (``--only power,size --record``)
once the slice's whole run had ended, because the top counts each slice
with its own run's power only when that run has judged the slice's GDS.
Their figures are listed in the following table, beside R17's.

==================================  ================  ================
Figure                              R20               R17 (1.1)
==================================  ================  ================
slice setup, worst                  +35.1 ps          +33.9 ps
slice hold, worst (FF, shift)       +5.5 ps           +8.0 ps
slice synthesized cells             30,081            39,678
slice die                           28,658 um2        30,275 um2
slice power at TT                   40.91 mW          41.80 mW
slice IR drop, VDD and VSS          0.320%, 0.349%    0.320%, 0.340%
slice coverage, lines and branches  99.08%, 98.70%    99.08%, 98.70%
slice mutants, all and control      96.7%, 75%        96.7%, 75%
top setup, worst                    +31.1 ps          +41.1 ps
top hold, worst (FF)                +21.7 ps          +3.7 ps
top synthesized cells               3,367             3,375
block die                           264,409 um2       273,083 um2
block power at TT                   247.39 mW         252.73 mW
top IR drop, VDD and VSS            not measured      0.769%, 1.393%
top mutants, all and control        90%, 80%          90%, 80%
==================================  ================  ================

The slice's worst hold lies in shift mode at FF on ``ring_in_data[4]`` to
``u_slice_regs.selected_address[4]``, a port path whose shift-mode budget
the ECO stage's constraints do not hold (runs/R18), 6.6 ps under the ECO
stage's +12.1 ps.  The slice's functional hold at FF is +11.6 ps.  The top's worst hold is 3.3 ps under its ECO stage's
+25.0 ps.  The top's whole run counted each slice at 0 mW, since the
slice's run of that moment had not judged the new slice GDS, so its IR drop
(0.610% and 0.770%) holds only the top's own cells and is not a figure of
the block.  The mutant survivors of both levels are those listed in
tb/README.rst section 5.

4. Own checks
=============

``make checks CHECKS_TOP_STAGE=final`` passed all six: scan shift of both
levels (the slice's eight chains of 134 to 980 flops, the top's of 913 to
5,987, gain held at 32), start-up, floorplan, SLVT share 0.0% and broadcast
latency 4 cycles to every slice.  The slice's scan check was also run on a
copy of its final netlist with the built gates' test enables tied low
again: all eight chains failed (``scan shift acq_slice: FAIL``), so the
check sees a gate that stays shut in shift.

5. Not checked
==============

The top's gated trial was not taken past the ECO stage, and its cause was
read from the path, not traced in the synthesis.  The hold buffers of the
slice were not reduced; a gate grouping that keeps neighbouring taps behind
one gate was not tried.  No simulation captures through the built gates.
