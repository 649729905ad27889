First routed pass
=================

This pass took both levels from placement to GDS. It started from the
causes found in the first clock trees (cts-1.rst) and fixed them in the
constraints and the flow, not in the RTL.

Clock trees and global route
----------------------------

Four changes went into the constraints and the tree stage (commits
9deb9bd and 8e2c071):

- The flow's constraints no longer give ``scan_en`` a quarter of the
  period outside. Sign-off holds it constant in every mode, and repair had
  spent itself on its tree to 24,000 scan flops and 880 clock gates.
- The mirror ready inputs keep 315 ps inside the partition (600 ps
  outside), since they end on clock-gate enables that are clocked a leaf
  cluster ahead of the registers. The top keeps 176 ps for its buffer and
  wire.
- ``sw_rst_n`` into the host reset synchronizer has a bound of two clk
  periods. Its input delay counts from the registers' mean arrival, which
  ``-ignore_clock_latency`` leaves in, so one period could not be met.
- The tree builder buffers long branches itself (every 60 um). Before,
  buffers added after it on one long leaf wire left 56 punt FIFO
  registers 110 ps late, and hold repair could not close their scan
  paths.

The largest gain came from the scan order. Chains are stitched by
location before the tree exists, so neighbours in a chain hung on
different leaf nets, and 13,914 shift paths needed hold buffers. After the
tree, each chain now visits its flops one leaf net at a time (first and
last flop in place, so length and polarity are unchanged). A partition
chain of 1,408 flops now visits between 64 and 367 leaf nets.

.. list-table::
   :header-rows: 1

   * - partition, slow corner
     - cts-1 (b31e9cd)
     - this pass (8e2c071)
   * - register arrival, 1st to 99th percentile
     - 395 to 469 ps
     - 379 to 444 ps
   * - setup WNS after the tree
     - -190.7 ps
     - -55.0 ps
   * - TNS after the tree
     - -98.5 ns
     - -0.26 ns
   * - hold WNS after the tree, SS / FF
     - -122.8 / -104.4 ps
     - +6.7 / +1.2 ps
   * - hold endpoints and buffers at the tree
     - 13,914 and 14,970
     - 3,489 and 7,368
   * - cell area after the tree
     - 15,945 um2
     - 15,330 um2
   * - global route: setup WNS, hold WNS, overflow
     - -175.4 ps, -97.3 ps, 0 (stopped in hold repair)
     - -58.8 ps, +8.5 ps, 0

The partition's global route misses by 58.8 ps on the write data of a
buffer macro (``u_buffer_ram.u_bank2_lo/wd_in[70]``). The macro's clock
pin hangs on the clock-gate branch of the tree and is clocked at 289 ps,
170 ps ahead of the launching register, while its read paths keep more
than 500 ps. The detailed route starts from this database (limit -60 ps),
and the ECO stage delays such a macro's clock.

On the tree-stage netlists of both levels (8e2c071), the scan shift
simulation passes through the partition's 18 reordered chains (24,480
flops, 4,259 shift cycles at 4.0 ns), and the four-state reset check
passes: 17 control outputs are known at all 8,193 samples over 506 clk
cycles, where the stitched placement netlists of cts-1 left ``scan_out``
unknown. The top's netlist for that run had its band net renamed by hand,
as commit 486040a now does in the flow, since Icarus refused the net that
shared its buffer's name.

At the top, the one net between the west column and the east strip (the
reset of the seven clamp-enable registers) ran straight across the
partition and stopped the global route (GRT-0116, 245 gcells of overflow
on one net). It now reaches the east strip through a buffer pair at the
ends of the south band. With the partition's tree-stage views, the top's
global route then met hold with 0 overflow and missed setup by 3.5 ps.

Detailed route
--------------

The partition's first detailed route ran on eight threads beside other
work and took 34 minutes for its first iteration, which left 36,471
markers. A trial of the top on the partition's tree-stage views showed
why the route would not finish: the trunk's double-width rule left Rect
Only markers on M4 and M5 where its wires meet their vias, and the router
kept 46 of them through 16 iterations. Both routes were stopped. The
trunk now routes at the default width (its global route kept the wider
tracks), the router stops after 30 iterations, and the layout stages run
on fourteen threads (commit 34433f0). Without the rule the top's route
converged to 0 markers in its eighth iteration.

The top's route then stopped at filler placement (DPL-0050): rows that
hold SLVT cells need SLVT fillers, and only LVT fillers were listed. That
stop would have cost the partition's route too, which was restarted with
both lists (commit 0fc9988).

Both levels then routed to 0 markers, the partition in seven iterations
(66 minutes for the stage on fourteen threads) and the top in eight. The
partition's setup read worse once extracted than at global route, and the
ECO that was to take it (macro clock delays, setup and hold repair on the
routed database) did not run in this pass. At the top the ECO added 117
cells and its incremental global route ended congested (GRT-0116), so the
top also went to GDS from its route.

.. list-table::
   :header-rows: 1

   * - after detailed route, extracted
     - izoard_sw
     - izoard_mre
   * - setup WNS, slow
     - -106.3 ps
     - -13.6 ps
   * - TNS, slow
     - -9.33 ns
     - -0.08 ns
   * - hold WNS, slow / fast
     - -17.0 / -28.1 ps
     - +0.9 / -8.1 ps
   * - router markers, antenna rounds
     - 0, 0
     - 0, 0
   * - standard-cell area
     - 15,409 um2
     - 2,271 um2 of its own

The top was built on the views written from the partition's tree stage
and signed off with the views written from the routed
partition, one corner to a session. The utilization check on the routed
databases gives 66.7% for the partition and 55.7% for the engine, and 132
SLVT cells of 102,474. On the final netlists the four-state reset check
(17 control outputs known at all 8,193 samples) and the isolation check
(every clamped output low at all 1,692 samples, 300 decisions as
predicted) pass.

Sign-off
--------

Both levels had a whole ``signoff run`` on these databases (commit
465f2e8), the partition first, the top reading the views written from the
routed partition. Each figure below is from those runs, on the slow corner
for setup unless named.

.. list-table::
   :header-rows: 1

   * - check
     - izoard_sw
     - izoard_mre
   * - slack
     - setup -106.3 ps (389 of 51,292 endpoints); hold -21.7 ps at FF on
       scan inputs (125 endpoints)
     - setup -20.8 ps in func and iso (29 of 7,372); hold -5.9 ps at FF
       (14 endpoints)
   * - electrical
     - 476 pins over the 320 ps slew limit, worst 613 ps on clock-gate SE
       pins
     - one pin over, 446 ps
   * - ir (static, at the workload)
     - VDD_SW 7.33%, VSS 3.53% (limit 0.4%)
     - VDD 3.58%, VSS 2.33% (limit 2%); VDD_SW read with ``u_sw`` at 0 W,
       since this run began before the partition's had finished
   * - gatesim
     - 0 of 24 runs: the channel monitor flags the clamps at cycle 0,
       before reset, on synthesized and final netlists alike
     - 24 of 24
   * - rtl
     - 6 of 7: ``sw_rst_n`` is declared synchronous in the design file but
       only clears the reset synchronizers
     - pass
   * - clocks
     - port skew 121 ps against 47 ps (4 punt FIFO pointer registers on a
       late leaf cluster); clock slew 205 ps at TT against 60 ps (101
       pins)
     - pass
   * - drc
     - pass (90 windows)
     - one M8.S.5 marker (M8 spacing) at (89.80, 332.36) in the top's grid
       at the north edge (116 of 578 windows)
   * - power at the workload
     - 78.7 mW
     - 14.4 mW, as the top's run reports it
   * - routing, lvs, equiv, grid, macros, crossings, sdc, constrained,
       exceptions
     - pass
     - pass

Verdicts: izoard_sw FAIL (gatesim, rtl, ir, slack, clocks, electrical;
mutants open), izoard_mre FAIL (ir, drc, slack, electrical, levels). The
figures are in runs/signoff.csv.

The project's own checks on the final netlists: scan shift passes
through the partition's 18 chains (24,480 flops, 4,259 shift cycles), the
reset and isolation checks pass, and utilization and the SLVT share pass.
Flat timing over both final netlists with sign-off's parasitics misses:
setup -162.4 ps in func and iso (a tap input into a lane's first stage),
hold -205.2 ps at SS and -156.1 ps at FF across the boundary, and hold
-132.8 ps in shift at FF. Flat timing reads the partition's own routed
tree, while the top was balanced on its tree-stage views, so the boundary
hold misses are expected to fall once the top is rebuilt on the routed
views.
