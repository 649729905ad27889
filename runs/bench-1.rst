bench-1: the main_reset run with resets in sampled cycles
=========================================================

Commit 6a4c4bb, on this project's build machine (15-CPU AMD EPYC,
Verilator 5.046, Yosys 0.69, OpenROAD 26Q2, signoff 1.6d), from an empty
build folder. The commit changes only ``tb/izoard_mre_tb.sv`` and a
sentence of doc/interface.rst; the RTL and the flow are those of the
signed-off layout.

What changed in the bench
-------------------------

Each of the two main resets of ``+test=main_reset`` waits for a cycle in
which a lane's ``tapL_dec_sample`` port is high (lane 0 in the first
round, lane 1 in the second) and lets ``rst_n`` fall in that cycle. The
lane's sampled event for that decision would reach the "lane L heads
sampled" counter at the edge that ends the cycle, and the reset clears it,
so the checkpoints after each release hold 0x031 and 0x035 to a count
that starts from zero. The wait fails the run if no sampled decision
shows within 400 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - command
     - result
   * - ``signoff run -j 8 signoff/izoard_mre.toml --only
       lock,design,bench,mutants,coverage``
     - all pass; twelve bench runs in 27 s with the build; 100% of lines
       and branches; mutants 27 of 30 and 20 of 20 in control
   * - ``signoff run -j 6 signoff/izoard_sw.toml --only
       lock,design,bench,mutants,coverage``
     - all pass; 30 s; 100% of lines and branches; mutants 26 of 30 and
       19 of 20 in control
   * - ``signoff run signoff/izoard_sw.toml --only gatesim`` after ``make
       synth``
     - the twelve runs pass on the synthesized netlist from all four
       starts (seed1, seed2, seed3, ones); the final-netlist item errors,
       as no routed database was built
   * - ``signoff run signoff/izoard_mre.toml --only gatesim -D
       partition_views=build/izoard_sw/abstract`` after ``make abstract``
     - the same on the top's synthesized netlist, with the partition's
       views from placement; the final-netlist item errors for the same
       reason
   * - the twelve bench runs by hand, built with the sign-off's own
       Verilator command, with ``sampled_event <= 1'b0;`` removed from the
       reset branch of ``rtl/mre_tap_lane.sv`` (both lanes)
     - ``main_reset`` fails: 0x031 reads 3 against 2 after the first
       reset, 0x035 reads 2 against 1 after the second, and 0x035 reads 86
       against 85 at the run's last checkpoint; the other eleven pass. The
       bench of e30ff93 passed all twelve on that change.

The same mutant survivors as before remain at both levels (doc/spec.rst,
"Results"). The signed-off final netlists of the sixteenth and seventeenth
passes were not simulated with this bench.
