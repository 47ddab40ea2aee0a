.. ---------------------------------------------------------------------------
.. R19_area_baseline.rst   cells of release 1.1 and the syntheses for 1.2
.. ---------------------------------------------------------------------------

==========================================================
R19 Area baseline of release 1.1 and trial syntheses
==========================================================

R19 counted the cells of release 1.1 by kind, from the synthesis and final
netlists of R17's build (commit 20876cf), and then ran trial syntheses of
the slice to find which settings remove the enable multiplexers and the
inverters behind flip-flops, and what the sign-off register comparison
proves of each result.  No layout was run here.

1. Cells of release 1.1
=======================

``flow/cell_kinds.py`` sorts the cells of a netlist by kind.  An inverter
counts as standing behind a flip-flop when the flip-flop's output drives it
alone (scan inputs and repair buffers on the way are passed over), and an
enable multiplexer is the cell in front of a register's D pin that also
reads the register's own output.  Hold buffers and the clock tree are
known by their instance names.  The slice's counts are listed in the
following table.

==================================================  ===========  =========  ===========  =========
Kind                                                Synth cells  Area um2   Final cells  Area um2
==================================================  ===========  =========  ===========  =========
flip-flops                                                6,998     2,041.4        6,998    2,561.2
inverters that a flip-flop's output drives alone          2,899       126.8        2,974      133.0
enable multiplexers in front of registers                 3,235       397.6        3,264      402.5
clock gates                                                  13         3.4           13        5.9
clock tree buffers and inverters                              0         0.0          382       61.5
hold buffers                                                  0         0.0        2,465      186.8
other buffers and inverters                               6,723       320.0        8,673      472.2
tie cells                                                     2         0.1           67        2.9
other logic                                              19,808     2,672.1       19,828    2,689.0
all but macros and physical cells                        39,678     5,561.4       44,664    6,515.0
==================================================  ===========  =========  ===========  =========

The top's counts, with the slices and the front-end macro left out, are
listed in the following table.

==================================================  ===========  =========  ===========  =========
Kind                                                Synth cells  Area um2   Final cells  Area um2
==================================================  ===========  =========  ===========  =========
flip-flops (lockup latches in the final count)              862       251.7          918      326.9
inverters that a flip-flop's output drives alone            201         8.8          211       10.6
enable multiplexers in front of registers                   312        38.2          309       37.7
clock gates                                                   0         0.0            0        0.0
clock tree buffers and inverters                              0         0.0          127       18.5
hold buffers                                                  0         0.0          465       34.9
other buffers and inverters                                 740        32.8        1,494       97.1
tie cells                                                     1         0.0            4        0.2
other logic                                               1,259       150.2        1,268      151.5
all but macros and physical cells                         3,375       481.7        4,796      677.4
==================================================  ===========  =========  ===========  =========

The slice's inverters behind flip-flops are fewer than the 7,000 that the
plan had assumed, because the enable multiplexers take the inverted output
of most registers that they feed back.  The two kinds together are 6,134
cells, 15% of the slice.

2. Trial syntheses of the slice
===============================

Each trial changed only the register rules of the synthesis script.  The
register comparison ran as ``signoff run --only rtl`` on a copy of the
configuration whose synthesis netlist and final DEF were the trial's
netlist (a DEF of the unplaced netlist), so it compared the trial with the
RTL of its own commit.  The results are listed in the following table
(cells without macros).

====  =========================================  =======  =========  =====  ===========================
Run   Rules                                      Cells    Registers  Gates  Register comparison
====  =========================================  =======  =========  =====  ===========================
t1    kept, polarity not bound                   39,678   6,998      13     same netlist as 1.1
t2    free, polarity free                        38,717   6,974      13     fail: 5,929 of 6,878 differ
t3    free, polarity free, gates (ICGx1)         30,830   6,974      953    fail: 6,440 of 6,898 differ
t8    free, polarity free, gates (ICGx3)         30,823   6,974      429    fail: 6,340 of 6,896 differ
t4    kept, gates (ICGx1)                        33,778   6,998      958    not run
t5    free, same polarity, gates (ICGx1)         33,410   6,974      953    pass
s2    free, same polarity, gates (least area)    32,882   6,974      429    not run
s6    as s2, high effort                         32,429   6,974      429    not run
x1    as s6, delay lines of 1.2                  29,798   6,974      429    not run
x2    as x1, polarity free                       29,510   6,974      429    not run
1.2   as x1, every register kept                 30,081   6,998      429    pass
====  =========================================  =======  =========  =====  ===========================

The gates remove the enable multiplexers in every trial, and the sign-off
command proves them as the enables that they replace (t5, 1.2).  The
comparison fails wherever registers may store their complement (t2, t3,
t8).  The register record of t2 lists 5,708 of its 6,974 registers as
stored inverted, and the failing registers are those and the ones that
read them, so the command pairs a register only with one that stores the
same value.  The polarity therefore stays as the RTL gives it.

With the same polarity and the gates, 2,773 inverters stood each between
one flip-flop and the next (s6), almost all in the FFT stages' delay lines,
where each tap loads the tap before it.  The multiplexers of 1.1 had taken
the inverted output there.  The delay lines of release 1.2 store every odd
tap inverted in the RTL (``rtl/slice/fft_stage.sv``), so that each tap
loads the previous tap's inverted output, and x1 has 2,631 cells fewer
than s6.  Letting registers store their
complement on top of that would save 288 more cells (x2), which the
comparison cannot follow.

The register rules of 1.1 also kept equal and constant registers, which
the free rules drop (24 registers in the slice and 29 at the top).  Release 1.2 keeps them, for 283 more cells in the slice, so that
the registers, the scan chains and the top's placement groups stay those
of 1.1.  Efforts high and max gave the same netlist.  The gate cell chosen
by least area per register is ICGx4, about 16 registers a gate.

3. Release 1.2 synthesis
========================

The release 1.2 synthesis gives the counts in the following table.  The
top reads the new slice's views.  Its trial with gates built 14 gates for
199 bits and kept the multiplexers of 384 bits whose enables the synthesis
found late or untimed, for 3,164 cells.  That netlist missed setup by 600
ps at placement on the merge's select logic (runs/R20), so the top of 1.2
keeps the register rules of 1.1 and builds no gates.

==================================================  =========  ===============  =========
Kind                                                acq_slice  top with gates   top (1.2)
==================================================  =========  ===============  =========
flip-flops                                              6,998              862        862
inverters that a flip-flop's output drives alone          843                -        183
enable multiplexers in front of registers                  71                -        302
clock gates                                               429               14          0
other buffers and inverters                             5,470                -        743
other logic and ties                                   16,270                -      1,273
all but macros                                         30,081            3,164      3,363
==================================================  =========  ===============  =========

The top of the table read the slice's views of R20's first layout; on the
views of its final layout the same synthesis gives 3,367 cells.  The
register comparison of the 1.2 slice netlist passed with 443 of 22,141
compare points resting on random cycles, against 435 in R17.  Which
constraints make the top's 384 enables late or untimed was not traced.

4. Commands
===========

The trial scripts were copies of ``tools/synth.tcl`` with the register
rules replaced, run from the repository root as the slice synthesis is
(``make slice-synth``).  Cell kinds::

    python3 flow/cell_kinds.py NETLIST acq_slice LEF...

with the kit's LVT and RVT cell LEFs and the three SRAM LEFs (for the
top, the front-end LEF and the slice's abstract).

5. Not checked
==============

The register comparison did not run on t4, s2, s6, x1 or x2, nor on the top's
trial with gates.  The trials were synthesis only, and their cell counts
after layout were not measured.  The kinds of the top's trial with gates
were not split.
