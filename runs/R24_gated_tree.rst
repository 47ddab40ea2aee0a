.. ---------------------------------------------------------------------------
.. R24_gated_tree.rst   the slice's gated clock tree of release 1.3
.. ---------------------------------------------------------------------------

==================================================================
R24 Slice clock tree of release 1.3: gate groups and SRAM branches
==================================================================

R24 changed how the slice's registers are shared among its built clock
gates and how its SRAM branches hang on the tree, and took the layout to a
record run at each level.  The routed slice holds 1,427 hold buffers
against 5,557 in 1.2, with 17.0 ps of register skew at SS on the sign-off
parasitics.  Three changes landed, each on a cause read from the runs:

- d04254c: the scan stitch stage shares each set of equal gates'
  registers out again by place, with direct register chains whole, and
  stitches each gate's registers as one run (doc/plan.rst section 7.5).
- 5c8f990: each SRAM clock branch hangs on a BUFx12 of its own at its tap,
  and the tree stage aims the leads at 65 ps within 200 um.
- 958ba7f: the ECO stage first repairs hold on the sign-off constraints of
  scan shift.

Every layout below was built by ``make slice-final THREADS=8`` from the
same synthesized netlist (30,081 cells), and each figure names the build
it came from.  A build that differs only by settings gives the same DEF
byte for byte when it is repeated.

1. Gate groups
==============

The first build with the gate groups alone held 1,964 hold buffers, with a
register skew of 19.8 ps on its own parasitics and sign-off slack of
+36.8 ps setup and +11.4 ps hold.  The independent read of the plan
(doc/design_review.rst section 9) then found faults in the grouping's edge
cases, and the build with them fixed held 1,557 hold buffers, but its
register skew was 56.5 ps.  The builds in between had shown 54.7 ps and
43.5 ps (the second with BUFx4 taken out of the tree's cells, which was not
kept).  The skew thus moved by tens of picoseconds between builds whose
trees the tree builder reported within 10 to 20 ps.

The tree stage's hold ends at FF before repair (``flow/hold_classes.py``
on ``hold_before_repair_ff.tsv``) are given in the following table for 1.2
and for the release layout.

=================================  =======  =======  ============  ============
Hold end                           1.2                1.3
---------------------------------  ----------------  --------------------------
Clocks of the two ends             below 0  0 to 12  below 0       0 to 12
=================================  =======  =======  ============  ============
shift, built gate to built gate         91     2639             3           152
tap, built gate to built gate           27     2262             0             0
SRAM inputs                            226      405            41           320
shift, tree to tree                     11      105             5           132
all ends                               423     5701            70           737
=================================  =======  =======  ============  ============

No tap pair lies below 12 ps any more, and 2,587 of them now stand on one
gate's net with 12 ps or more.  The largest group is 18 registers, no
chain was cut, and the core chains hold 969 to 985 flops.

2. SRAM branches
================

A scratch copy of the tree stage wrote its database right after the tree
builder and again before the repairs.  On placement estimates at SS the
registers' late arrivals spread 10.9 ps after the tree builder and 50.9 ps
once the SRAM branches hung on it.  Each branch had been a long wire from
its tap net to the BUFx12 or clock gate at the RAM, up to 120 um, and it
loaded a tree net that the builder had balanced for its registers alone.
The late registers of that build, 137 at 275 to 288 ps, sat in the middle
column beside the corner-turn RAMs whose branches were tapped there.

Each branch now starts with a BUFx12 at its tap, which moves with the tap
in the lead sweep.  The following table lists the builds that settled the
tap buffer, the lead and the reach (flow parasitics, SS).

==============================  =============  ===============  =============
Build                           Register skew  SRAM leads       Hold buffers
==============================  =============  ===============  =============
tap BUFx4, lead 50, 120 um      18.3           28.0 to 56.7     1,769
tap BUFx12, lead 50, 120 um     18.9           22.1 to 43.9     1,765
tap BUFx12, lead 65, 120 um     16.9           20.4 to 69.1     1,398
tap BUFx12, lead 65, 200 um     16.5           44.4 to 70.6     1,418
==============================  =============  ===============  =============

The tree stage's estimate of a lead came out 5 ps above the routed one on
average, and 9 ps at most, so a lead aimed at 50 ps left several RAMs near
25 ps.  With 120 um of reach, lane 1's power RAM found no tree net early
enough and kept 10 to 20 ps.  The last row is the release's.

3. Shift-mode hold
==================

The first slice record run on the release layout passed with +1.6 ps of
hold at FF in shift mode, from ``ring_in_data[7]`` to ``code_rate[15]``,
where the ECO stage had read +12.1 ps.  In shift the one scan clock drives
both trees, and the port budgets count from the mean arrival over all
registers, so a ring input is timed against the core tree's mean while its
register is clocked by the ring tree.  The flow's constraints keep the two
trees as two clocks and never time that path.  The ECO stage now repairs
hold once on the sign-off constraints of shift first, which inserted 27
buffers (the flow read -0.9 ps on that mode before), and sign-off then read
+11.8 ps in both modes, 0.3 ps under the ECO stage's +12.1.

4. Release layout
=================

The following table compares the release layouts of 1.2 (R21) and 1.3
(the record run of commit 958ba7f).  Tree figures come from ``make slice-clock-tree`` on the sign-off
parasitics, counts from ``flow/cell_kinds.py``.

====================================  ==============  ==============
Figure                                1.2             1.3
====================================  ==============  ==============
hold buffers                          5,557           1,427
routed cells without fill             37,153          32,824
cell area (um2)                       6,012.0         5,690.0
register insertion, SS (ps)           236.1 to 265.4  236.1 to 253.1
register skew, SS (ps)                29.3            17.0
latest less earliest, SS (ps)         65.9            57.2
register insertion, FF (ps)           135.0 to 156.1  135.9 to 150.1
SRAM leads, SS (ps)                   29.5 to 59.3    43.6 to 70.3
SRAM leads, FF (ps)                   17.7 to 33.0    25.8 to 41.7
widest built gate's spread, SS (ps)   4.6             5.8
worst built gate enable setup, SS     147.9           165.1
slice setup SS, sign-off (ps)         +35.1           +38.2
slice hold FF, sign-off (ps)          +5.5            +11.8
slice power TT (mW)                   40.91           40.89
====================================  ==============  ==============

The enable margins are the flow's on its own parasitics.  ``make
slice-sram-paths`` gives the SRAM margins of the following table (ps, worst
over the gated RAMs, and the accumulator apart), beside 1.2's from R20.

==================================  ==========  ==========
Margin                              1.3         1.2 (R20)
==================================  ==========  ==========
write setup, SS                     102.7       110.1
read setup, SS                      138.1       120.6
gate enable setup, SS               161.9       173.5
write hold, FF                      15.7        15.6
write hold, FF, 64x64 accumulator   16.9        13.4
gate enable hold, FF                125.0       127.5
==================================  ==========  ==========

The larger leads cost 7.4 ps of write setup at the worst RAM and gave
17.5 ps of read setup.

``flow/power_split.py`` on the slice's record run gives the power at TT on
the workload by part in the following table (mW), beside R21's.

===========================  ======  ======
Part                         1.3     1.2
===========================  ======  ======
SRAMs, from their views      6.946   6.946
flip-flops                   1.588   1.577
clock tree                   1.101   1.086
clock gates                  0.181   0.182
other buffers and inverters  0.204   0.252
other logic, fill and taps   0.366   0.366
SRAMs, assumed (macro_mw)    30.500  30.500
total                        40.886  40.910
===========================  ======  ======

The clock tree's share rose by 15 uW with the ten tap buffers, and the
buffers' fell by 48 uW with the hold buffers.

5. Record runs
==============

``make slice-signoff SIGNOFF_ARGS=--record`` and then ``make top-signoff
SIGNOFF_ARGS=--record`` on the release layout (commit 958ba7f) ended SIGNOFF
PASS at both levels (29 steps each) and renewed runs/signoff.csv.  Their
figures are listed in the following table beside R21's.

===============================  ==========  ==========
Figure                           1.3         1.2 (R21)
===============================  ==========  ==========
slice setup SS (ps)              +38.2       +35.1
slice hold FF (ps)               +11.8       +5.5
slice cell area (um2)            5,690.0     6,012.0
slice wire (um)                  170,019     173,208
slice power TT (mW)              40.886      40.910
top synthesized cells            3,255       3,367
top routed cells                 5,158       5,263
top hold buffers                 898         856
top setup SS (ps)                +25.7       +31.1
top hold FF (ps)                 +14.0       +21.7
block power TT (mW)              247.195     247.394
===============================  ==========  ==========

The top's synthesis reads the slice's views, and its netlist came out 112
cells smaller on the new ones.  The top's worst hold is from
``u_fe_capture.sample_valid`` to ``u_broadcast.spine_valid``, the capture
registers into the main branch, 11.1 ps under the ECO stage's +25.1 ps,
which the top's margin of 25 ps covers (F7 states 23 ps for that class).
Its worst setup is 4.0 ps under the flow's +29.7 ps.

6. Not run
==========

No simulation captures through the built gates, as in 1.2.  The builds of
sections 1 and 2 other than the last had no sign-off run.
