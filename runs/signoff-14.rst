Fourteenth pass
===============

This pass lays out the RTL with the punt FIFO's two reset mends (6a42c4d):
the read side starts only on the write side's answer to a request made
after its reset, and after the write side's own reset copies and
responses wait for the read side instead of being discarded. The flow is
that of 30e25a2 (the thirteenth pass's, with the ECO's port register step
off). The bench, crossing and document changes that follow (0c92174,
96bd1ed) change no layout input.

Machine and tools
-----------------

``build/machine.txt``, written by the run's first step:

.. code-block:: text

   date: 2026-12-25 14:45 UTC
   cpu: AMD EPYC, family 25, model 1, 15 CPUs
   memory: 47 GiB
   os: Debian GNU/Linux 13 (trixie)
   openroad: 26Q2
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   klayout: KLayout 0.30.8

How the run was made
--------------------

``git clone`` of main at 6a42c4d beside the lock, with ``build`` linked to
the build folder of the thirteenth pass, then ``make -j2 signoff`` at
14:45. The stamps follow the content of each stage's inputs, so every
stage of both levels was built again from synthesis (the partition's RTL
changed, and the top reads the partition's views); only the platform
copies and the macro views were taken as they were. This is not a clean
run from an empty build folder.

RTL checks on 6a42c4d and its bench (0c92174)
---------------------------------------------

- Bench: all eleven tests pass on seeds 1 to 8 (a Verilator build of the
  bench, run by hand). ``short_host_resets`` failed on 15 of 16 seeds on the
  RTL before the mend, ``reads_with_slow_host`` on every seed tried (1 to 3).
- ``signoff run --only lock,design,bench,mutants``: pass at both levels;
  mutants at the partition 26 of 30, with the same four survivors as
  before (slot manager pool and node bits, a counter's reset, a clock
  gate's test enable).
- ``signoff run --only coverage``: pass at both levels.
- ``signoff run --only crossings`` on the new netlist (the partition's
  placed database): 8 of 8 pass, the request and the answer each taken by
  their entry. Run on the thirteenth pass's database, which has neither
  register, the two new entries fail as matching nothing.

Partition layout
----------------

Stage figures from the flow's own reports (``build/izoard_sw/reports``,
``*_figures.txt``): setup at SS and hold at FF in ps, the flow's
constraints with ``scan_en`` free up to the route stage and held low in
the ECO stages, cell area in um2, minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - area
     - minutes
     - thirteenth pass (setup SS / hold FF)
   * - tree
     - -2.6
     - +5.0
     - -2.8
     - 15,437
     - 10.7
     - +7.5 / -5.5
   * - global route
     - +28.2
     - +15.5
     - -3.8
     - 15,574
     - 23.8
     - -40.9 / -10.2
   * - detailed route
     - -26.6
     - -14.7
     - -27.9
     - 15,574
     - 32.7
     - -41.3 / -18.8
   * - first ECO
     - -6.2
     - +1.3
     - -19.3
     - 15,760
     - 58.1
     - -263.2 / -20.9
   * - second ECO
     - +0.5
     - +1.3
     - -19.3
     - 15,760
     - 5.5
     - -171.7 / -21.2

The global route ended with no overflow and +28.2 ps, 69 ps better than
the thirteenth pass's on the same flow, from a placement that the RTL
change moved. The detailed route's worst setup paths are the
``scan_en`` paths to the copy engines' clock-gate test enables, which the
ECO, timing with ``scan_en`` held low as sign-off's functional mode does,
read at +8.2 ps. The first ECO chose 2,844 hold delay cells (2,841 in the
thirteenth pass) and split 9 leaves; its capped incremental global route
took 8 s and its detailed route, of every net, ended with no marker. The
write port's lane 0 inputs that missed setup by up to 171.7 ps in the
thirteenth pass met it here.

The second ECO left hold under 0 ps at four endpoints at FF, all scan and
data inputs of lane 0's bank registers behind leaves that the first ECO
split (``scripts/hold_probe.tcl`` on ``eco2``, scan_en free: SI -19.3,
-10.8 and -6.3 ps, D -2.4 ps), and 13 register and macro inputs under
6 ps.

Partition sign-off
------------------

``signoff run -j 8 --record signoff/izoard_sw.toml`` from the run's
``make signoff`` (the checkout at 96bd1ed by then, whose bench and
documents differ from 6a42c4d; an earlier hand-run on 6a42c4d's bench
gave the same figures and failed ``design`` on a bench that reached inside
the design, which 0c92174 removed):

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.019338 ns, u_stripe_arbiter.rd_data[76]_reg/QN to
                 u_write_port.gen_lane[0].gen_stripe[1].gen_bank[2].bank_data_q[57]_reg/SI; 4 of 51437 endpoints miss
                 (hold/func/TT -12.5 ps, 2 endpoints; shift mode the same)
   FAIL  ir      drop/VSS: 0.33114 % (at most 0.3), 2.32 mV at clkbuf_3_5_0_clk (44.226, 236.52)
   FAIL  clocks  port_skew/func/SS/clk: 0.060925 ns (at most 0.04715), u_write_port.in_valid_q[0]_reg/CLK at 0.3603,
                 mean 0.4212; 72 of 1575 port registers over (TT 54.3 ps, 8 over; FF 50.7 ps, 6 over)
   SIGNOFF FAIL izoard_sw (not signed off): 24 passed; failed: ir, slack, clocks

Setup passes (+0.5 ps at SS), and electrical (no slew or load pin over),
drc, lvs, routing, equiv, gatesim, crossings, power (81.0 mW) and the
rest pass. Against the thirteenth pass, setup went from -171.2 to +0.5 ps
and hold at FF from -20.4 to -19.3 ps; port skew is 60.9 ps where it was
59.7, but now from port registers clocked early (the write port's lane 0
input valid register 61 ps before the mean at SS) where they were late;
IR at VSS, 0.29% in the twelfth pass, is 0.331% against 0.3%.

Third ECO pass, trial
---------------------

A third ECO pass (``eco3``: the second pass's extraction, delay chains
where hold is under 6 ps, no clock moved, only its own changes routed) was
run by hand at 6 threads on the run's ``eco2`` database in a scratch build
folder, with the stage's own command. It chose 14 delay cells and routed
69 nets again. The detailed route's first attempt ended on five pins
without access points (DRT-1231), on nets that it had not touched; the
second, with those nets' wires taken out, was at 593 violations at 80% of
its first iteration when the machine ran out of memory while the run's
sign-off was running beside it, and the kernel ended it. The stage is in
the tree (``make build/izoard_sw/eco3.odb``), and the final stage still
reads ``eco2``.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - area
     - minutes
   * - tree
     - -35.0
     - +26.8
     - -3.0
     - 2,129
     - 7.2
   * - global route
     - -8.2
     - -6.2
     - -31.4
     - 2,157
     - 1.0
   * - detailed route
     - -11.4
     - -4.3
     - -14.2
     - 2,157
     - 5.2
   * - first ECO
     - -7.7
     - +31.0
     - +6.4
     - 2,171
     - 8.4
   * - second ECO
     - -7.7
     - +31.0
     - +8.1
     - 2,171
     - 6.9
   * - final
     - -15.6
     - +31.0
     - +8.1
     - 2,171
     - 0.5

The first ECO swapped 54 cells to SLVT and added 226 hold delay cells, the
second swapped 10 more and added 14. The final stage's -15.6 ps is the
``scan_en`` input of ``u_sw``, which the flow times with ``scan_en`` free;
its worst functional path is ``u_lane0.wr_eop`` at -7.7 ps.

Top sign-off
------------

``signoff run -j 8 --record signoff/izoard_mre.toml`` from the run:

.. code-block:: text

   FAIL  levels  izoard_sw: build/signoff/izoard_sw/report.json says FAIL
   SIGNOFF FAIL izoard_mre (not signed off): 28 passed; failed: levels

Every other check passes: setup +2.35 ps at SS and hold +8.1 ps at FF in
every mode, port skew 15.2 ps, clock skew 39.4 ps, power 94.8 mW, drc and
lvs. The ir check passes too: VDD 1.131%, VDD_SW 0.699% and VSS 2.073%
against 2.1%, the last still at ``u_sw`` (91.091, 172.113), where the check
draws the partition's whole current at one point. The check notes that
nothing fails under its pending row, so the row is removed.

The ir check retried
--------------------

With signoff 1.6d, ``signoff run --only ir`` on the thirteenth pass's top
(the clean run's folder, f341dca) still reads VSS 2.1136% at ``u_sw``
(91.091, 172.113) and stays open under the tool row; on this pass's top it
reads 2.0727% and passes. The check is the same; only the layout
differs (the partition's power is 81.0 mW here, 82.3 mW in the twelfth
pass).

Project checks
--------------

``make checks`` from the run (96bd1ed's checkout, the layout of 6a42c4d):

.. code-block:: text

   PASS reset-check izoard_mre: 17 control outputs known at all 8193 samples over 506 clk cycles from reset
        (RTL, and the final netlists)
   PASS isolation-check izoard_mre: every clamped output low at all 1692 samples with each u_sw output forced
        unknown; 196 decisions while isolated (42 sampled) and 300 in all as predicted
   PASS utilization izoard_sw: 63.2%; izoard_mre with izoard_sw: 52.9%; SLVT 0.3% of 103400 standard cells (339)
   PASS ir-spread: VDD 1.21%, VDD_SW 1.06%, VSS 1.11% (estimate, u_sw's 81.0 mW over its via arrays)
   FAIL flat-timing func, iso, shift: fast hold slack is -19.3 ps (u_sw/u_stripe_arbiter.rd_data[76]_reg/QN to
        u_sw/u_write_port.gen_lane[0].gen_stripe[1].gen_bank[2].bank_data_q[57]_reg/SI); setup +0.5 ps at SS;
        0 unconstrained endpoints
   PASS scan-shift izoard_sw: 18 chains, 24484 flops, longest 1410 (4262 shift cycles at 4.0 ns)
   PASS scan-shift izoard_mre: 22 chains, 27720 flops, longest 1410 (4262 shift cycles at 4.0 ns)

The flat timing miss is the partition's own sign-off hold miss; every
path across the boundary meets.

The run's ``signoff run --record`` wrote runs/signoff.csv (the
partition's excepted endpoints are 96, 88 before).

Hand-off
--------

The run's own ``make handoff`` step overlapped a hand-run of the same
target in the same checkout, started to save time, and its comparison
failed on rows that the two runs had written over each other ("55 rows are
in one view only"), so the run ended with ``signoff: failed: izoard_sw
izoard_mre checks handoff``. ``make handoff`` was then run again alone,
from an empty ``build/handoff``: every read-back (three modes, three
corners) and the flat timing pass, 13 of the 32 interfaces differ from
flat timing by more than 10 ps (17 in the thirteenth pass), 24 rows are
timed in one view only, and the UPF is written with 2 differences from the
power intent, as before.
