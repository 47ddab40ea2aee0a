.. ---------------------------------------------------------------------------
.. R03_bench.rst   first sign-off run of the testbench
.. ---------------------------------------------------------------------------

===================================
R03 First sign-off run of the bench
===================================

``signoff run signoff/lindyhop_acq.toml --only bench`` built the top-level
testbench of commit bba194e in Verilator and ran its twelve runs.  Every run
ended in BENCH PASS, and the workload measured 16.3681 Msps, the figure
bench_sample_rate_msps, against the goal of 16.368.  The report's bench
check read:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 98 s
           fail clock/scan_clk: period_ns is null; the runs applied 10.0 ns
           note: the runs took 165 s in all; over 40 s makes gatesim and mutants slow

The design description listed no period for the scan clock, which the
bench toggles at 10 ns in every run.  It now lists 10 ns.  The runs take
165 s together against the 40 s that keeps gate-level simulation and mutants
practical.  Verilator runs the RTL at about 10,000 core cycles a second, and
a profile of the bench shows the time in the evaluation of the 300 gated
clocks of the FFT lanes.  That is the next fix.
