Twelfth pass
============

This pass lays out the RTL with four mends (a full stripe's write
requested late, reads answered after a host reset with punt packets in
flight, the switched reset one cycle behind the isolation clamps, and the
host reset used as data on ``clk`` straight from a reset synchronizer),
with the global-route stage changed after a clean rebuild on a second
machine stopped there. Both levels were built from synthesis in an empty
build folder.

Machine and tools
-----------------

``make machine`` (scripts/machine.sh) on the build machine of this pass:

.. code-block:: text

   cpu: AMD EPYC, family 25, model 1, 15 CPUs
   memory: 47 GiB
   os: Debian GNU/Linux 13 (trixie)
   openroad: 26Q2
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   klayout: KLayout 0.30.8
   python: Python 3.11.7

The second machine, on which ``make signoff`` of 6457d72 stopped, was
also a 15-CPU AMD EPYC with OpenROAD 26Q2, Yosys 0.69 and signoff 1.6d.
Its CPU family and model were not recorded.

Global route: the cliff after the last legalization
---------------------------------------------------

On the second machine the partition's tree stage gave the same figures as
every earlier rebuild (setup +1.0 ps, hold +10.9 / +0.3 ps, 15,404 um2),
but its first global route read -105.1 ps before repair where this
machine and the earlier ones read -99.5 ps. Its setup repair reached
+18 ps (1,241 endpoints), hold repair added 535 buffers, and after the
last repair, incremental route and legalization the stage ended at
-184.6 ps setup and -66.3 ps hold, below its limit of -60 ps. The worst
path had the input buffer of ``wr0_data[237]`` (``input533``) driving
60 fF at 388 ps of slew through 278 ps of wire to ``hold18822`` beside the
register. No repair followed that legalization.

What depends on the machine. The stage was repeated here on the tree
database of 6457d72 (md5 eaa534082c7c) and gave -99.5 ps before
repair, -5.8 ps setup and -7.2 ps hold at its end, as the earlier records.
The first global route alone was run again with ``-threads`` 14 and 8,
with ``OMP_NUM_THREADS=4``, with the process bound to 4 CPUs, with an
empty environment and HOME, with a 3,000-character variable added to the
environment, and from a checkout path 30 characters longer. Every one
wrote the same route guides (md5 2641d4eb8eec) and -99.5 ps. The stages
pin their thread count (``-threads`` from the Makefile), so neither the
CPU count nor the environment moves the route on this machine. The flow
had repeated exactly across machines before (the partition's
``final.odb`` of pass 11 equalled release 1.0's, built on another
machine), and the second machine's tree figures equal this one's, so it
parts from the others inside the first global route. This machine cannot
show its failure. The likeliest
cause is floating-point results that differ between CPU models in the
router; that was not shown.

In this machine's run of the same stage, the path of the second machine's
worst endpoint has the same cells (``hold23636``, ``hold18821``,
``hold23637``, ``input533``, ``hold18822``), with ``input533`` driving
5.5 fF and +192.6 ps of slack, and the write port's 512 lane input
registers lie a median 8.4 um from their pins (90% within 36 um, the
farthest 64 um).

Fix (flow/common/groute.tcl, commits b1a30f8 and 50cceda):

- every step prints its setup at SS, hold at FF, slew misses and cell
  count, so that two machines' runs can be compared step by step;
- every legalization reports the cells it moved 5 um or more, the
  farthest, and the worst setup at their pins;
- hold buffers whose only load is a register input are moved next to
  that pin before legalization (52 in the run below);
- the last repair and legalization repeat, up to three rounds, until the
  legalization loses no more than 5 ps of setup and leaves no slew miss.

Before and after on this machine, from the same tree database of 6457d72
(md5 eaa534082c7c), at 14 threads:

.. list-table::
   :header-rows: 1

   * - step
     - before (6457d72)
     - after (50cceda)
   * - first global route
     - -99.5 ps, hold -13.3 ps
     - the same
   * - setup repair
     - +19.1 ps
     - +19.1 ps
   * - hold repair, legalized
     - not printed
     - -0.3 ps, hold -2.1 ps, 129 slew misses, 152 cells moved 5 um or
       more (farthest 6.5 um)
   * - last repair, legalized
     - not printed
     - round 1: +18.3 ps, hold +0.6 ps, 24 slew misses; round 2: +18.3
       ps, no slew miss, nothing moved
   * - end of stage
     - setup -5.8 ps, hold -7.2 ps at FF, 15,512 um2, 18.5 minutes
     - setup +18.3 ps, hold +0.6 ps at FF, 15,509 um2, 22.2 minutes

RTL mends
---------

Each mend has a testbench case that fails on the RTL before it and passes
after it, at both levels (the commits give the failing output):

- Write port (ea6c958, ``mre_write_port``): a stripe closed by
  its head's next beat or end asks for its write in that cycle. Case in
  ``test_slots``: heads of 2, 4 and 5 beats with and without eop, each
  followed by one-beat heads on the same lane; 10 heads dropped for
  stripe room with the buffer idle before, none after.
- Punt FIFO (13c267b): a response held or arriving while the engine
  discards is dropped and counted at once. Case
  ``reads_behind_punt_packets`` in ``test_host_reset``: 10 of 24 reads
  answered before, none after.
- Host reset into ``clk`` (13c267b): ``u_host_seen_sync`` is a plain
  two-stage synchronizer. The sign-off crossing check, with the split
  entries now in signoff/izoard_sw.toml, fails on the netlist before the
  mend (``host_rst_n`` into ``u_host_seen_sync.stage2_reg`` unlisted) and
  passes after it. The tap lane's beat index and head length no longer
  load through ``switched_up``.
- Isolation (7179c11): ``pwr_iso_en`` joins the hold of ``sw_rst_n``, so
  the domain enters reset at the edge that closes the mirror clamps. Case
  ``isolation_across_head`` in ``test_power``: a one-cycle pulse lost a
  word into the closed clamp before (receiver accepted 8 of 9 words).

The bench also checks the first sop admitted after each kind of reset,
exact to the cycle (t+9), which catches a partition mutant that releases
the reset one cycle early. On the RTL of 1a65ec1, ``signoff run --only
lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines / branches
     - mutants, all / control
   * - izoard_sw
     - 16 of 16 items
     - 99.66% / 99.62%
     - 26 of 30 / 18 of 20
   * - izoard_mre
     - 16 of 16 items
     - 99.75% / 99.69%
     - 27 of 30 / 19 of 20

Partition layout
----------------

At 14 threads, SS setup and FF hold in ps, from each stage's
``reports/STAGE_figures.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - area, um2
     - minutes
   * - tree
     - +7.5
     - -5.5 (SS +7.6)
     - 15,537
     - 13.7
   * - first global route
     - -117.4
     - -24.5
     - 15,537
     - 8.6
   * - global route, end
     - -40.9
     - -10.2
     - 15,874
     - 67.3
   * - detailed route, extracted
     - -41.3
     - -18.8
     - 15,874
     - 39.5, 0 markers

The mended write port adds a same-cycle path from a lane's input
registers through the stripe's write request to the push register
(``gen_lane[0].in_sop_q`` to ``push_entry[26]``, -41.3 ps after the
route) and to the bank clock gates' enables (-117.4 ps at the first
global route). The global-route stage's three closing rounds each left 8
to 12 slew misses after legalization, so the stage printed that it had
not converged and went on, since its worst path was inside the limit of
-60 ps. Hold repair at global route found 1,432 endpoints (330 on the
earlier RTL), most of them scan shift paths in the write port's bank data
registers, which took most of the stage's 67 minutes.

The stage judges the mirror ready inputs against the clock arrival of the
reference register that the constraints choose when they are read. In
the global-route stage that register's arrival grew from 446.5 to 502.5 ps
as the stage went on, so the stage read ``mir1_ready`` into the mirror
port's clock gates at -40.9 ps. Read again on the stage's database with
placement parasitics, the same path has +15.3 ps.
   * - ECO, extracted
     - -24.8
     - +0.6
     - 16,020
     - 68.8; 9 SLVT swaps, 49 late clock buffers to SLVT, 2,343 hold
       delay cells, 2 leaves split, every net routed again, 0 markers
   * - second ECO, extracted
     - -13.6
     - -7.2
     - 16,020
     - no cell left to swap on the worst path (``mir1_ready`` into the
       mirror port's clock gates, already SLVT)
   * - final
     - -13.6
     - -9.7
     - 16,020
     - 2.2

The second ECO and the final stage read the constraints again, and with
them choose a new reference register for the port budgets, so their
figures at the ports differ from the first ECO's.

Partition sign-off
------------------

``signoff run -j 6 --record signoff/izoard_sw.toml`` on the final database
of the flow above (constraints of cecded9):

.. code-block:: text

   SIGNOFF FAIL izoard_sw (not signed off): 25 passed; failed: slack, clocks
   fail hold/func/FF: -0.030541 ns (at least 0), cfg_data[3] to u_regs.req_data_q[3]_reg/D; 207 of 51401 endpoints miss
   fail removal/func/FF: -0.026427 ns (at least 0), sw_rst_n to u_rst_sync.stage1_reg/RESETN; 2 of 2 endpoints miss
   fail port_skew/func/SS/clk: 0.078069 ns (at most 0.04715), gen_mirror[0].u_mirror_port.skid_valid_q_reg/CLK at 0.498, mean 0.4199

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - pass 11 (earlier RTL)
   * - setup, SS
     - +7.6 ps
     - +18.8 ps
   * - hold, FF
     - -30.5 ps (inputs ``cfg_data``), shift the same
     - +6.7 ps
   * - port skew, clk
     - 78.1 ps (limit 47.15)
     - 45.3 ps
   * - clock slew
     - 49.1 ps
     - 50.6 ps
   * - IR drop (limit 0.3%)
     - 0.29% (2.05 mV)
     - 0.27 / 0.29%
   * - power
     - 82.3 mW
     - 80.4 mW
   * - cell area
     - 16,020 um2, 63.8%
     - 15,665 um2

Every other check passes: bench, coverage, mutants (26 of 30, 18 of 20),
gatesim, equiv, rtl, crossings (7 of 7, with the split ``host_rst_n``
entries), lvs, drc, routing, electrical, power, ir, sdc, constrained and
exceptions. The hold and removal misses are boundary inputs judged from
the reference register's clock arrival (in the second ECO's report at
FF, 277 ps, where ``u_regs`` is clocked at 313 ps). The first ECO saw them met, since it
judged the ports from the reference chosen when its constraints were
read. The port skew miss is mirror port 0's skid register, 78 ps after
the mean. Neither was worked on in this pass.

Top layout
----------

The top was laid out on the partition's final views (written from its
final database), from its tree stage on; its synthesis and placement ran
with the constraints before 4c85298, its tree and later stages with them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - area, um2
     - notes
   * - tree
     - -11.5
     - -41.6
     - 2,125
     - 8.2 minutes
   * - global route
     - +0.7
     - -36.9
     - 2,181
     - overflow 0
   * - detailed route, extracted
     - -1.6
     - -27.2
     - 2,181
     - 0 markers
   * - ECO, extracted
     - -11.9
     - -14.1
     - 2,202
     - 45 SLVT swaps, 336 hold delay cells
   * - second ECO, extracted
     - -0.3
     - -14.1
     - 2,203
     - 18 SLVT swaps, 10 hold delay cells, 0 markers
   * - final
     - -33.9
     - -14.1
     - 2,203
     - the setup figure is ``u_sw/scan_en``, which sign-off holds
       constant; the worst register path is -0.3 ps

Top sign-off
------------

``signoff run -j 8 --record signoff/izoard_mre.toml`` on the final
database (constraints of 4c85298):

.. code-block:: text

   SIGNOFF FAIL izoard_mre (not signed off): 24 passed; failed: slack, electrical, levels, goals; open: ir
   fail setup/func/SS: -0.00051 ns (at least 0), tap1_data[204] to u_lane1.stage1_data_q[204]_reg/D; 3 of 7372 endpoints miss
   fail hold/func/FF: -0.005298 ns (at least 0), tap1_data[249] to u_lane1.stage1_data_q[249]_reg/D; 6 of 7370 endpoints miss
   fail slew/func/SS: 1 pins over; worst _14724_/Y 0.3245 ns (at most 0.32)
   fail izoard_sw: build/signoff/izoard_sw/report.json says FAIL
   fail pending/*: nothing fails under the pending row izoard_mre:goals: remove the row
   fail drop/VSS: 2.1053 % (at most 2.1), 14.7 mV at u_sw (91.091, 172.113) [open: tool: ...]

The goals now pass with the lock's names ``die_width_um`` and
``die_height_um`` (172.0 x 344.0 um, 59,168 um2), so the pending row of
the goals is removed. IR drop: VDD 1.15% and VDD_SW 0.71% pass against
2.1%; VSS reads 2.11% at ``u_sw``'s centre line, the tool row that stays
pending. Clock slew 31.9 ps, port skew 20.7 ps and clock skew 44.0 ps
pass. Power 96.2 mW. Every other check passes, crossings 9 of 9 among
them.

Project checks
--------------

Run with ``make -o build/izoard_sw/final.odb -o build/izoard_mre/final.odb
TARGET``, since the constraint changes above make the stamps ask for new
layouts of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (func, iso, shift)
     - FAIL: setup -4.0 ps at SS (``tap1_data[204]`` into lane 1), hold
       -3.5 ps at FF (``tap1_data[249]``), 0 unconstrained endpoints;
       hold across the boundary from ``u_config`` into ``u_regs`` has
       +26.6 ps, so the partition's input hold misses are misses against
       its budget, not in the engine; mean clk arrival of the partition
       4.0 ps after the top's at SS and 1.5 ps at FF (limit 10)
   * - isolation
     - PASS: every clamped output low at all 1,692 samples
   * - four-state reset
     - PASS: 17 control outputs known at all 8,193 samples
   * - utilization
     - PASS: partition 63.8%, engine 53.4%, SLVT 615 of 106,475 standard
       cells (0.6%)
   * - IR spread (estimate)
     - PASS: VDD 1.24%, VDD_SW 1.07%, VSS 1.07%
   * - scan shift
     - PASS: 18 chains in the partition (24,480 flops) and 22 over both
       levels (27,716 flops), every bit out after exactly its chain's
       length (4,259 shift cycles)

Not run on this layout: ``make handoff`` and its read-back, ``make
iso-power``, and a release run.
