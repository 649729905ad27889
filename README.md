# izoard-mre

izoard-mre is the sampled-packet mirror and replication engine of a switch
ASIC, one of four on the chip, in ASAP7 at 1.06 GHz. Two ingress tap lanes
deliver packet heads, per-lane samplers decide from a session table and an
LFSR whether to keep each head, and the kept heads are stored in a shared
buffer of 128 reference-counted slots. A copy scheduler sends each head to
up to three mirror channels toward the egress pipelines and to a CPU punt
channel on the host clock. The buffer, scheduler, channels and punt FIFO
form a switched power domain (`izoard_sw`, hardened as a partition) that
the board can turn off behind clamps in the always-on top (`izoard_mre`).

![izoard_mre floorplan](doc/layout.png)

The routed top with the routed partition merged in (sixth pass, run
signoff-6, layout of the flow of commit 8c404df; the picture's caption
names cecd03b, the commit checked out when it was drawn, which changed only
a run record), drawn by `scripts/layout_image.py` from the final GDS and
DEF of both levels, as `make final` does in
`build/izoard_mre/reports/layout.png`: the always-on west column with the
two lanes and their session macros, the partition `izoard_sw` with its
eight buffer banks, four punt FIFO macros and standard cells shaded by
unit, the east clamp strip and the north and south bands, and the M8 rows
and M9 straps faint. The routing of the same layout is in
`runs/signoff-6-routing.png`.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`, `power_intent.upf`), the RTL in
`rtl/`, the testbench in `tb/`, the reference and protocol models in
`model/`, the flow in `flow/` and `Makefile`, the sign-off configurations
in `signoff/`, and the run records in `runs/`.

## Status

The design is not signed off. RTL freeze is declared (doc/spec.rst, "RTL
freeze"), with one change since, the unused `sw_idle` port removed for a
review finding. RTL coverage runs in CI. Every miss is listed in
`signoff/pending` with its figure.

The sixth pass (runs/signoff-6.rst) rebuilt both levels from an empty
build folder with the partition's M5 and M6 straps at half their pitch
(cut back in the write port's channel, where the full grid overflowed
global routing) and a second ECO pass at both levels. Each level had a
whole sign-off run (`signoff run -j 8 --record`) on the layouts of the
flow of 8c404df.

- Partition: `SIGNOFF FAIL izoard_sw`. IR drop is now met, VDD_SW 0.29%
  and VSS 0.32% against its 0.4% (0.62% and 0.53% in the fifth pass), and
  the run failed on that check only because its pending row no longer
  failed (the row is removed). Clocks failed: clock slew 62.6 ps on 2 of
  24,518 register clock pins against 60 ps (port skew 39.7 ps passes); the
  row is added. Open: setup -10.2 ps at SS on 1 endpoint (write port into
  bank 1's write data), hold -12.7 ps at FF on 96 (write-lane bank data
  registers into their neighbours' scan inputs), 46 slew pins up to
  548 ps. DRC, LVS, routing, equivalence, gate-level runs, mutants,
  coverage, power and constraints pass.
- Top: `SIGNOFF FAIL izoard_mre`. Setup (+5.7 ps) and hold (+2.9 ps) are
  met in every mode and corner and no pin breaks the slew limit; those
  checks failed only on their stale pending rows, now removed. Clocks
  failed on one pin: the reset synchronizer's register in the south band
  sees 96.3 ps of clock slew, since it hangs directly on a branch net about
  108 um from its driver. IR drop: VDD 1.06%, VDD_SW 0.69%, VSS 2.06% at
  `u_sw`'s centre line, where the check draws the whole partition's
  current (retried this pass, unchanged, so it stays a `tool:` row with
  `make check-ir-spread` standing in: VDD 1.26%, VDD_SW 1.05%, VSS
  1.01%). The goals `width_um` and `height_um` are still not measured by
  the command (it measures the die at 172.0 x 344.0 um).

The partition's first ECO routed every net again after its 735 delay
cells, which moved the slack it had fixed (setup +2.0 to -97.2 ps). Its
second ECO chose 360 delay cells and 13 repeaters, but their incremental
route ended at 9,467 violations and a route of every net at 9,468, where
the first pass's had ended at 0; the second pass was cut back to Vt swaps,
which need no routing (setup back to -10.2 ps). The cause of the failing
routes is not found yet.

Flat timing over both levels (`make check-flat-timing`): func and iso
fail on the partition's own -10.2 ps setup and -12.7 ps hold; the two
levels' mean clk arrival is 9.8 ps apart at SS and 3.0 ps at FF. Shift
fails on hold (-1.9 ps inside the partition) and on arrival (14.5 ps at
SS). In shift the check times only the 2,619 partition registers that no
clock gate holds (OpenSTA passes no edge through a gate whose enable is
held at 1), so its shift figures cover part of the design. `make handoff`
and the other checks are recorded in runs/signoff-6.rst.

## Targets and results

Figures come from the run and commit named beside them. Placed timing is
with ideal clocks and no parasitics, so it is not a sign-off figure, and
figures that rest on the SRAMs' typical-only Liberty are estimates.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| main clock 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C | sign-off setup: partition -10.2 ps (1 of 51,406 endpoints; the write port's lane register into the write data of bank 1); top +5.7 ps in every mode; flat timing: see check-flat-timing below | signoff-6, 8c404df | open (signoff/pending) |
| host clock 800 MHz, asynchronous | met in sign-off at both levels in every mode and corner | signoff-6, 8c404df | met |
| hold at SS and FF, 8 ps uncertainty | sign-off: partition -12.7 ps at FF (96 of 51,390 endpoints, write-lane bank data registers into their neighbours' scan inputs), -4.8 ps at TT; top +2.9 ps, met | signoff-6, 8c404df | open at the partition (signoff/pending) |
| modes func, iso, shift | whole sign-off runs in every mode and corner at both levels; sdc, constrained, exceptions and corners pass at both | signoff-6, 8c404df | open: partition slack, slew and clock slew; top clock slew on one pin, IR as a tool limit (signoff/pending) |
| tap lanes 613 ps in and out, mirror 424 ps, punt 500 ps of host_clk, pwr 470 ps | budgets in every mode's SDC; sign-off at the top meets setup and hold on every port; flat timing meets them at the tap inputs | signoff-6, 8c404df; make check-flat-timing | met at the top |
| decision at most 6 cycles after arrival | 4 cycles, predicted to the cycle in every run | bench, 9e9393e | closed |
| buffer 4 beats per cycle (`bench_buffer_beats_per_kcycle` at least 4000) | 4000 | bench +test=workload, 9e9393e | closed |
| no drops at the design load (`bench_workload_drops` 0) | 0 | bench +test=workload, 9e9393e | closed |
| about 50,000 cells (estimate), copy queue depth 16 to 48 | 78,188 synthesized (66,366 partition, 11,822 top) at depth 16 | signoff-6, 8c404df (sizing, fc12711) | depth 16 is the accepted depth nearest the estimate |
| outline twice as tall as wide at 53% utilization | 172 x 344 um (59,168 um2), the frozen outline; the routed engine fills 52.5% of its core, the partition 62.7% of its own | signoff-6, 8c404df | met (the locked goals width_um and height_um name no measured figure, signoff/pending) |
| tap lanes west, mirror east, punt north, power controls south | floorplan check passes at both levels | make check-floorplan, 88d8fe2 | closed at placement |
| signals on M1 to M7, M8 and M9 power only | routing, DRC and LVS pass at both levels | signoff-6, 8c404df | closed |
| SLVT at most 32% of cells | 459 of 100,303 standard cells in the engine (0.5%), 411 of them in the partition | make check-utilization, 8c404df | met |
| bumps on a 40 um pitch, switched-rail bumps only over the partition | 32 sites, phase fixed to the outline: VSS 16, VDD 4 in the west column, VDD_SW 12 over the partition | make bumps, ebe30a7 | closed |
| static IR drop at most 3% at 1.25 times the workload (2.0% top, 0.4% partition at the workload) | partition VDD_SW 0.29%, VSS 0.32%; top VDD 1.06%, VDD_SW 0.69% (drawing the partition's 80.4 mW), VSS 2.06% at u_sw's centre line, where the check draws the partition's whole current; with that current spread over the partition's via arrays, make check-ir-spread gives the top VDD 1.26%, VDD_SW 1.05%, VSS 1.01% (estimate) | signoff-6 and make check-ir-spread, 8c404df | met at the partition; the top's VSS listed as a tool limit, with the project's estimate standing in (signoff/pending) |
| flat timing over both levels in every mode and corner | func and iso: setup -10.2 ps at SS and hold -12.7 ps at FF, both the partition's own paths; the two levels' mean clk arrival 9.8 ps apart at SS and 3.0 ps at FF (limit 10); shift: hold -1.9 ps at FF inside the partition, mean clk arrival 14.5 ps apart at SS (over the limit); in shift only registers that no clock gate holds are timed | make check-flat-timing, 8c404df | open (signoff/pending) |
| SRAM power 3.0, 1.5, 0.8 mW per macro | power views with internal power removed; each keeps 128.9 uW of leakage, about 1.8 mW over the specified total for the 14 macros, so power and IR figures err high (estimate, typical-only Liberty) | make views | open: kept on the safe side for IR |
| isolation check on the final netlist | passes on the final netlists: every clamped output low at all 1,692 samples with each u_sw output forced unknown, 196 decisions while isolated and 300 in all as predicted | make check-isolation, 8c404df | met |
| scan chains within one domain, at most 1,500 flops | 17 of 1,405 to 1,410 and 1 of 538 in the partition, 4 of 809 at the top, each ending on a register that reset clears; on the final netlists the shift simulation passes through all 22 chains (27,716 flops, 4,262 shift cycles), and the four-state reset check passes (17 control outputs known at 8,193 samples) | make check-scan and check-reset, 8c404df | met |
| RTL coverage, 90% of lines and branches | top: lines 99.76%, branches 99.70%; partition: lines 99.67%, branches 99.63% | signoff-6, 8c404df | met; in CI (make signoff-coverage) |
| mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 17 of 20; partition 26 of 30 and 18 of 20 | signoff-6, 8c404df | met |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, the ORFS
ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur (Debian
package) for `make model`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutant checks and its RTL coverage check at both levels, the
flow through placement of both levels with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the floorplan and scan target check (and its bad input), and the sign-off
command's early constraint checks on both placed databases. It ends with a
line `ci: N passed, N failed`.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off of the partition and then of the top (`--record` writes
`runs/signoff.csv`), the project's own checks (`make checks`) and the
top's hand-off views (`make handoff`: GDS, LEF, Liberty at three corners,
netlists, SPEF and each mode's SDC, in `build/handoff/`). The layout
stages are `synth`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `eco2` and
`final`, each a target of its own that saves a database in
`build/LEVEL/`; each level ends with a second ECO pass (`eco2`), which at
the partition only swaps cells to SLVT. Other targets: `make views` (the SRAM power views),
`make abstract`, `make partition-views`, `make bumps`, `make
grid-estimate` (the static drop of one supply at the top's placement, an
estimate for comparing grids), and `make model` (the two Murphi models,
about four minutes, outside CI). Among the checks, `make check-ir-spread`
stands in for sign-off's ir check at the top, which draws the hardened
partition's whole current along its centre line: it spreads that current
over the partition's via arrays (an estimate). `build/` holds every
result and is never committed.
