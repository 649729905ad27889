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

The routed top with the routed partition merged in (fifth pass, run
signoff-5, layout of commit 802f055), drawn by `scripts/layout_image.py`
from the final GDS and DEF of both levels, as `make final` does in
`build/izoard_mre/reports/layout.png`: the always-on west column with the
two lanes and their session macros, the partition `izoard_sw` with its
eight buffer banks, four punt FIFO macros and standard cells shaded by
unit, the east clamp strip and the north and south bands, and the M8 rows
and M9 straps faint. The routing of the same layout is in
`runs/signoff-5-routing.png`.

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

The fifth pass (runs/signoff-5.rst) rebuilt both levels from an empty
build folder on the frozen outline of 172 x 344 um, with a new grid at
both levels, the partition's new clock plan, a global-route estimate
calibrated against extraction, and a second clock balance of the top on
its extraction. Each level had a whole sign-off run
(`signoff run -j 8 --record`), the partition's on 802f055 and the top's on
the same layout with the sign-off configuration of b5b31cd.

- Partition: `SIGNOFF FAIL izoard_sw`, only because its pending row for
  clocks no longer failed (port skew 46 ps against 47, clock slew 59 ps
  against 60, in the fourth pass 91 and 206 ps); the row is removed, and
  a second whole run on the same layout, not recorded, ended `SIGNOFF
  OPEN izoard_sw`. Open: setup -6.7 ps at SS on 2 endpoints, hold -9.3 ps at FF on 11,
  25 slew pins up to 341 ps at SS, IR drop VDD_SW 0.62% and VSS 0.53%
  against its 0.4% (0.81% and 0.93% before). DRC, LVS, routing,
  equivalence, gate-level runs, mutants, coverage, power, clocks and
  constraints pass.
- Top: `SIGNOFF FAIL izoard_mre` on slew (1 pin at 322 ps against 320)
  and on the locked goals `width_um` and `height_um`, which name figures
  the command does not measure (it measures the die at 172.0 x 344.0 um);
  both now have pending rows. Setup is met in every mode and corner
  (+5.2 ps at SS; -4.5 ps in the fourth pass), hold misses by 0.2 ps at FF
  on 3 tap inputs, and IR drop is VDD 1.19% and VDD_SW 0.69% against 2%
  (3.41% and 6.55% before). VSS reads 2.04% at `u_sw`, where the check
  draws the whole partition's current along its centre line; that row is
  listed as a limit of the tool, and `make check-ir-spread` stands in
  (see the table). DRC, LVS, routing, clocks and the rest pass.

The partition's ECO had to route every net again after its 635 delay
cells: its incremental route stopped on pins without access (DRT-1231) on
registers that no change touched, and after four attempts ended at 8,894
violations. Routing everything again moved the slack that the ECO had
fixed, so the partition ends with the setup, hold and slew misses above.
A second ECO pass on the full route's extraction is the next step.

Flat timing over both levels (`make check-flat-timing`) now also compares
the two levels' mean register clock arrival: 1.8 ps apart at SS and 4.9 ps
at FF in func and iso, after the top's ECO balanced its tree on the
extraction (48.3 ps apart before). Its worst paths are the partition's
own. `make handoff` wrote the hand-off views of this pass and read them
back against flat timing (doc/integration.rst); the Liberty views are
still optimistic for inputs by 10 to 33 ps in setup.

## Targets and results

Figures come from the run and commit named beside them. Placed timing is
with ideal clocks and no parasitics, so it is not a sign-off figure, and
figures that rest on the SRAMs' typical-only Liberty are estimates.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| main clock 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C | sign-off setup: partition -6.7 ps (2 of 51,432 endpoints, 11.3 ps in all; the write port's stripe register into the write data of bank 3); top +5.2 ps in every mode; flat timing: see check-flat-timing below | signoff-5, partition 802f055, top b5b31cd | open (signoff/pending) |
| host clock 800 MHz, asynchronous | met in sign-off at both levels in every mode and corner | signoff-5, 802f055 and b5b31cd | met |
| hold at SS and FF, 8 ps uncertainty | sign-off: partition -9.3 ps at FF (11 of 51,416 endpoints, a write-lane data register into its neighbour's scan input), -2.1 ps at TT; top -0.2 ps at FF (3 tap inputs) | signoff-5, 802f055 and b5b31cd | open (signoff/pending) |
| modes func, iso, shift | whole sign-off runs in every mode and corner at both levels; sdc, constrained, exceptions, clocks and corners pass at both | signoff-5, 802f055 and b5b31cd | open: slack, electrical and IR at both levels (signoff/pending) |
| tap lanes 613 ps in and out, mirror 424 ps, punt 500 ps of host_clk, pwr 470 ps | budgets in every mode's SDC; sign-off at the top meets setup on every port and misses hold by 0.2 ps on 3 tap inputs at FF; flat timing meets setup at the tap inputs | signoff-5, b5b31cd; make check-flat-timing, 802f055 | open (signoff/pending) |
| decision at most 6 cycles after arrival | 4 cycles, predicted to the cycle in every run | bench, 9e9393e | closed |
| buffer 4 beats per cycle (`bench_buffer_beats_per_kcycle` at least 4000) | 4000 | bench +test=workload, 9e9393e | closed |
| no drops at the design load (`bench_workload_drops` 0) | 0 | bench +test=workload, 9e9393e | closed |
| about 50,000 cells (estimate), copy queue depth 16 to 48 | 78,188 synthesized (66,366 partition, 11,822 top) at depth 16 | signoff-5, 802f055 (sizing, fc12711) | depth 16 is the accepted depth nearest the estimate |
| outline twice as tall as wide at 53% utilization | 172 x 344 um (59,168 um2), the frozen outline; the routed engine fills 52.5% of its core, the partition 62.7% of its own | signoff-5 and make check-utilization, 802f055 | met (the locked goals width_um and height_um name no measured figure, signoff/pending) |
| tap lanes west, mirror east, punt north, power controls south | floorplan check passes at both levels | make check-floorplan, 88d8fe2 | closed at placement |
| signals on M1 to M7, M8 and M9 power only | routing, DRC and LVS pass at both levels (0 router markers in the final databases) | signoff-5, 802f055 and b5b31cd | closed |
| SLVT at most 32% of cells | 265 of 100,141 standard cells in the engine (0.3%), 186 of them in the partition | make check-utilization, 802f055 | met |
| bumps on a 40 um pitch, switched-rail bumps only over the partition | 32 sites, phase fixed to the outline: VSS 16, VDD 4 in the west column, VDD_SW 12 over the partition | make bumps, ebe30a7 | closed |
| static IR drop at most 3% at 1.25 times the workload (2.0% top, 0.4% partition at the workload) | partition VDD_SW 0.62%, VSS 0.53%; top VDD 1.19%, VDD_SW 0.69% (drawing the partition's 79.6 mW), VSS 2.04% at u_sw's centre line, where the check draws the partition's whole current; with that current spread over the partition's via arrays, make check-ir-spread gives the top VDD 1.19%, VDD_SW 1.04%, VSS 1.04% (estimate) | signoff-5 and make check-ir-spread, 802f055 and b5b31cd | open: the partition's two nets; the top's VSS listed as a tool limit, with the project's estimate standing in (signoff/pending) |
| flat timing over both levels in every mode and corner | func and iso: setup -6.7 ps at SS and hold -9.3 ps at FF, both the partition's own paths; the tap inputs meet setup (the fourth pass's -54.7 ps is gone); the two levels' mean clk arrival 1.8 ps apart at SS and 4.9 ps at FF (limit 10); shift: setup met, hold -5.7 ps at FF inside the partition, mean clk arrival 6.3 ps apart at SS and 11.4 ps at FF (over the limit) | make check-flat-timing, 802f055 | open (signoff/pending) |
| SRAM power 3.0, 1.5, 0.8 mW per macro | power views with internal power removed; each keeps 128.9 uW of leakage, about 1.8 mW over the specified total for the 14 macros, so power and IR figures err high (estimate, typical-only Liberty) | make views | open: kept on the safe side for IR |
| isolation check on the final netlist | passes on the final netlists: every clamped output low at all 1,692 samples with each u_sw output forced unknown, 196 decisions while isolated and 300 in all as predicted | make check-isolation, 802f055 | met |
| scan chains within one domain, at most 1,500 flops | 17 of 1,405 to 1,410 and 1 of 538 in the partition, 4 of 809 at the top, each ending on a register that reset clears; on the final netlists the shift simulation passes through all 22 chains (27,716 flops, 4,262 shift cycles), and the four-state reset check passes (17 control outputs known at 8,193 samples) | make check-scan and check-reset, 802f055 | met |
| RTL coverage, 90% of lines and branches | top: lines 99.76%, branches 99.70%; partition: lines 99.67%, branches 99.63% | signoff-5, 802f055 and b5b31cd | met; in CI (make signoff-coverage) |
| mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 17 of 20; partition 26 of 30 and 18 of 20 | signoff-5, 802f055 and b5b31cd | met |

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
stages are `synth`, `place`, `stitch`, `cts`, `groute`, `route`, `eco` and
`final`, each a target of its own that saves a database in
`build/LEVEL/`; a level may take a second ECO pass (`eco2`), which this
pass does not use. Other targets: `make views` (the SRAM power views),
`make abstract`, `make partition-views`, `make bumps`, `make
grid-estimate` (the static drop of one supply at the top's placement, an
estimate for comparing grids), and `make model` (the two Murphi models,
about four minutes, outside CI). Among the checks, `make check-ir-spread`
stands in for sign-off's ir check at the top, which draws the hardened
partition's whole current along its centre line: it spreads that current
over the partition's via arrays (an estimate). `build/` holds every
result and is never committed.
