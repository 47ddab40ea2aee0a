.. ---------------------------------------------------------------------------
.. R07_bench_speed.rst   testbench run time
.. ---------------------------------------------------------------------------

=========================
R07 Testbench run time
=========================

The twelve bench runs took 135.5 s together in the sign-off build (the
figure rtl_simulation_s), against the 40 s that keeps gate-level runs and
mutants practical.  Verilator spent the time evaluating the 300 gated clocks
of the FFT lanes, each a trigger of its own, in every cycle, lanes idle or
not.

Three changes followed: one clock gate per lane with register enables for
point advance and slot writes (commit 34dd88b), cheaper bench and model
wake-ups and fewer lane checks in the simulation (same commit), and shorter
cases (commit 73e25f7), in which starts are armed closer to their window and
the workload runs one dwell of two windows.

The figures after each step are listed in the following table.

===============================  ==================  =================
Step                             rtl_simulation_s    Core cycles
===============================  ==================  =================
before                           135.5 s             3.96 M
one clock gate per lane          62.2 s              3.96 M
fewer wake-ups and checks        57.6 s              3.96 M
shorter cases                    40.5 to 44.5 s      2.88 M
===============================  ==================  =================

The last figures were taken on a loaded machine, where the old bench took
164 to 183 s, so the runs take about a quarter of the old time.  The lane
enables cost 5,800 cells a slice (33,941 to 39,734) and 4.8% more area, and
gained 4 ps of placed slack.  The goal of under 40 s is not firmly met.  The sign-off command notes it
without failing, and the README lists it as open.
