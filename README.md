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

The routed top with the routed partition merged in (sixteenth pass, run
signoff-16, the RTL of 6a42c4d laid out with the flow of 1235d4d; release
1.0's top is the tenth pass's, in runs/signoff-10-routing.png),
drawn by `scripts/layout_image.py` from the final GDS and DEF of both
levels, as `make final` does in `build/izoard_mre/reports/layout.png`:
the always-on west column with the two lanes and their session macros,
the partition `izoard_sw` with its eight buffer banks, four punt FIFO
macros and standard cells shaded by unit, the east clamp strip and the
north and south bands, and the M8 rows and M9 straps faint. The routing
of the same layout is in `runs/signoff-16-routing.png`.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`, `power_intent.upf`), the RTL in
`rtl/`, the testbench in `tb/`, the reference and protocol models in
`model/`, the flow in `flow/` and `Makefile`, the sign-off configurations
in `signoff/`, and the run records in `runs/`.

## Status

Both levels are signed off on the sixteenth pass (runs/signoff-16.rst):
`SIGNOFF PASS izoard_sw` (27 passed) and `SIGNOFF PASS izoard_mre` (29
passed, levels and goals among them). The layout is the RTL of 6a42c4d
with the flow of 1235d4d. The pass is not a clean run from an empty build
folder: it takes the fifteenth pass's partition through a new fifth ECO
pass, run by hand with the stage's own command and taken in by make's
stamp step, and then runs the `make signoff` target's own steps (the
record says how).

- Partition: setup +11.2 ps at SS, hold +3.4 ps at TT and FF (at
  `cfg_data[52]` into `u_regs.req_data_q[52]`, the input that missed by
  2.6 ps before), port skew 37.1 ps against 47.15 ps, IR drop VSS 0.277%
  and VDD_SW 0.268% against 0.3%, power 81.0 mW.
- Top: setup +8.0 ps at SS (`pwr_iso_en` into `u_lane0.wr_eop`), hold
  +8.2 ps at FF, port skew 14.9 ps, IR drop VDD 1.131%, VDD_SW 0.700%
  and VSS 2.073% against 2.1% (at `u_sw`'s centre line, where the check
  draws the partition's whole current), power 94.8 mW.
- Reset, isolation, utilization, IR spread, flat timing in func, iso and
  shift, and scan shift over both levels (22 chains, 27,720 flops) pass.
  The hand-off views are written and read back in every mode and corner
  (12 of 32 interfaces differ from flat timing by more than 10 ps).

The fifth ECO pass (`eco5`) routes nothing. The partition's one miss was
an input whose register sits on a leaf below the branch that the third
pass delayed, clocked after the ports' reference register. A delay cell
there needs a route, and an incremental route on these databases never
ended clean, while a route of every net moved hold by up to 14 ps. The
pass swaps such a register's leaf clock buffer to its SLVT twin, which
keeps every wire, and keeps the swap only if hold over all the leaf's
registers rises. It swapped one leaf and moved that input from -1.2 to
+6.5 ps at SS on the extraction.

Power and IR drop rest on the SRAMs' power views, and slack on paths
that touch an SRAM on its typical-only Liberty, so those figures are
estimates. The thinnest margins are the partition's input hold (+3.4 ps) and the
top's VSS drop (2.073% against 2.1%), which is where the check draws the
partition's whole current on one line; `make check-ir-spread`, which
spreads that current over the partition's via arrays, gives 1.11%
(an estimate).

A clean `make signoff` of 6457d72 on a second build machine (15-CPU AMD
EPYC, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d) stopped at the
partition's global route, so neither level reached GDS there. Its first
global route read -105.1 ps of setup before repair (-99.5 ps on this
project's build machine, from the same tree-stage figures), its setup
repair reached +18 ps, and the stage ended at -184.6 ps setup and
-66.3 ps hold after its last legalization (an input buffer of
`wr0_data[237]` driving 60 fF at 388 ps of slew). The global-route stage
now moves hold buffers next to the register pins that need them, checks
every legalization, and repeats its last repair until the legalization
loses no setup; on the same tree database of 6457d72 it ends at +18.3 ps
setup and +0.6 ps hold. The seventeenth pass (runs/signoff-17.rst) is a
clean `make -j2 signoff` on this project's build machine, from an empty
build folder with an empty HOME, stopped once at the partition's final
stage and started again at 31b719b. It rebuilt the sixteenth pass's
layout (the partition's databases byte for byte through its final stage,
the top's DEF and netlist). Its own sign-off steps give `SIGNOFF PASS`
at both levels with the same figures, and its checks and hand-off pass.
A placement constraint that keeps
the write port's input registers next to the `wr*` pins is not in the
flow.

The bench of 6a4c4bb lets each main reset of `+test=main_reset` fall in
a cycle in which a lane shows a sampled decision, so a lane whose
sampled-event register keeps its value through the reset now fails that
run (seen on that change to `rtl/mre_tap_lane.sv`, with the other eleven
runs passing). With this bench the sign-off command's bench, coverage and
mutant checks pass at both levels, and its gate-level runs pass on both
levels' synthesized netlists from all four starts (the top's with the
partition's views from placement; runs/bench-1.rst). The signed-off final netlists were
simulated with the bench of 31b719b; they have not been simulated with
this one, as no routed layout was rebuilt for it.

Release 1.0 is the layout of commit e1b6dd1, built and checked by one
`make signoff` from a clean checkout in an empty build folder
(runs/release-1.0.rst, 5 hours). The partition was `SIGNOFF PASS`; the
top was `SIGNOFF OPEN` on its ir row and on the lock's goal names of that
time.

RTL freeze is declared (doc/spec.rst, "RTL freeze"). Since then the
unused `sw_idle` port was removed for a review finding, four faults were
mended in the twelfth pass (a full stripe's write requested late, reads
answered after a host reset while punt packets were in flight, the
switched reset one cycle behind the isolation clamps, and the host reset
used as data on `clk`), and then two reset faults of the punt FIFO, each
for a failing test. `signoff/pending` lists nothing. Every pass, with its
flow figures, is in runs/index.rst, and each has its record beside it.

## Targets and results

Figures come from the run and commit named beside them. Placed timing is
with ideal clocks and no parasitics, so it is not a sign-off figure, and
figures that rest on the SRAMs' typical-only Liberty are estimates.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| main clock 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C | sign-off setup, sixteenth pass: partition +11.2 ps, top +8.0 ps, flat timing +6.7 ps | signoff-16, 1235d4d | met, signed off |
| host clock 800 MHz, asynchronous | met in sign-off at both levels in every mode and corner | signoff-16, 1235d4d | met |
| hold at SS and FF, 8 ps uncertainty | sign-off, sixteenth pass: partition +3.4 ps at TT and FF (`cfg_data[52]` to `u_regs.req_data_q[52]_reg/D`, against its port budget; -2.6 ps at SS in the fifteenth pass), top +8.2 ps at FF, flat timing +6.9 ps | signoff-16, 1235d4d; signoff-15, 290eea1 | met, signed off |
| modes func, iso, shift | whole sign-off runs in every mode and corner at both levels; sdc, constrained, exceptions and corners pass | signoff-16, 1235d4d | `SIGNOFF PASS izoard_sw`, `SIGNOFF PASS izoard_mre` |
| tap lanes 613 ps in and out, mirror 424 ps, punt 500 ps of host_clk, pwr 470 ps | budgets in every mode's SDC; sixteenth pass: partition port skew 37.1 ps at SS against 47.15, top 14.9 ps; every port path meets setup and hold at both levels | signoff-16, 1235d4d | met |
| decision at most 6 cycles after arrival | 4 cycles, predicted to the cycle in every run | bench, 9e9393e | closed |
| buffer 4 beats per cycle (`bench_buffer_beats_per_kcycle` at least 4000) | 4000 | bench +test=workload, 1a65ec1 | closed |
| no drops at the design load (`bench_workload_drops` 0) | 0 | bench +test=workload, 1a65ec1 | closed |
| about 50,000 cells (estimate), copy queue depth 16 to 48 | 77,900 synthesized (66,200 partition, 11,700 top) at depth 16 | signoff-14, 6a42c4d (sizing, fc12711) | depth 16 is the accepted depth nearest the estimate |
| outline twice as tall as wide at 53% utilization | 172 x 344 um (59,168 um2), the frozen outline, and the locked goals `die_width_um`, `die_height_um` and `die_area_um2` pass; the routed engine fills 52.9% of its core, the partition 63.2% of its own | signoff-16 and make check-utilization, 1235d4d | met |
| tap lanes west, mirror east, punt north, power controls south | floorplan check passes at both levels | make check-floorplan, 88d8fe2 | closed at placement |
| signals on M1 to M7, M8 and M9 power only | routing, DRC and LVS pass at both levels | signoff-12, 4c85298 | closed |
| SLVT at most 32% of cells | 346 of 103,502 standard cells in the engine (0.3%), 186 of them in the partition | make check-utilization in the run of signoff-16, 1235d4d | met |
| bumps on a 40 um pitch, switched-rail bumps only over the partition | 32 sites, phase fixed to the outline: VSS 16, VDD 4 in the west column, VDD_SW 12 over the partition | make bumps, ebe30a7 | closed |
| static IR drop at most 3% at 1.25 times the workload (2.1% top, 0.3% partition at the workload) | partition VSS 0.277%, VDD_SW 0.268%; top VDD 1.131%, VDD_SW 0.700%, VSS 2.073% at u_sw's centre line, where the check draws the partition's whole current; with that current spread over the partition's via arrays, make check-ir-spread gives the top VDD 1.21%, VDD_SW 1.06%, VSS 1.11% (estimate) | signoff-16 and make check-ir-spread, 1235d4d | met |
| flat timing over both levels in every mode and corner | sixteenth pass: passes in func, iso and shift, setup +6.7 ps at SS, hold +6.9 ps, 0 unconstrained endpoints | make check-flat-timing in the run of signoff-16, 1235d4d | met |
| SRAM power 3.0, 1.5, 0.8 mW per macro | power views with internal power removed; each keeps 128.9 uW of leakage, about 1.8 mW over the specified total for the 14 macros, so power and IR figures err high (estimate, typical-only Liberty) | make views | open: kept on the safe side for IR |
| isolation check on the final netlist | passes on the final netlists: every clamped output low at all 1,692 samples with each u_sw output forced unknown, 196 decisions while isolated as predicted | make check-isolation in the run of signoff-16, 1235d4d | met |
| scan chains within one domain, at most 1,500 flops | 17 of up to 1,410 and 1 of 540 in the partition, 4 at the top; on the final netlists the shift simulation passes through all 22 chains (27,720 flops, 4,262 shift cycles), and the four-state reset check passes (17 control outputs known at 8,193 samples) | make check-scan and make check-reset in the run of signoff-16, 1235d4d | met |
| RTL coverage, 90% of lines and branches | 100% of lines and branches at both levels with the bench of 6a4c4bb, as with that of 31b719b (99.76% and 99.70% at the top, 99.67% and 99.63% in the partition with the bench of 1235d4d) | bench-1, 6a4c4bb; signoff-17, 31b719b; signoff-16, 1235d4d | met; in CI (make signoff-coverage) |
| mutants (26 of 30, 14 of 20 in control) | top 27 of 30 and 20 of 20, partition 26 of 30 and 19 of 20, with the bench of 6a4c4bb as with that of 31b719b; the survivors and why no short run shows them are in doc/spec.rst, "Results" (18 and 19 of 20 in control with the bench of 1235d4d) | bench-1, 6a4c4bb; signoff-17, 31b719b; signoff-16, 1235d4d | met |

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
stages are `synth`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `eco2`,
at the partition `eco3`, `eco4` and `eco5`, and `final`, each a target of
its own that saves a database in `build/LEVEL/`. The top ends with a second
ECO pass (`eco2`); at the partition the second pass only swaps cells to
SLVT, the third delays early port register branches, moves listed clock
buffers and adds delay chains, and the fourth swaps cells and adds delay
chains once more, each of these two routing every data net again; the
fifth routes nothing and swaps to SLVT the leaf clock buffers of port
registers whose input hold is short. Other targets: `make views` (the SRAM power views),
`make abstract`, `make partition-views`, `make bumps`, `make
grid-estimate` (the static drop of one supply at the top's placement, an
estimate for comparing grids), and `make model` (the two Murphi models,
about four minutes, outside CI). Among the checks, `make check-ir-spread`
stands in for sign-off's ir check at the top, which draws the hardened
partition's whole current along its centre line: it spreads that current
over the partition's via arrays (an estimate). `build/` holds every
result and is never committed.

`make machine` writes the build machine's CPU, CPU count and tool versions
to `build/machine.txt`, and `make signoff` does so first. The study
scripts in `scripts/` (`grid_option.tcl`, `groute_probe.tcl`,
`route_probe.tcl`, `hold_probe.tcl`, `rc_calibration.tcl`) are run by
hand, outside the build and CI, on the databases that the records name:
the M8 phase study at 3e4b953 (runs/signoff-11.rst), the route and hold
probes at the sixth and seventh passes (runs/signoff-6.rst,
runs/signoff-7.rst), and the RC calibration at a4921d1.
