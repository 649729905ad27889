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

The routed top with the routed partition merged in (fifteenth pass, run
signoff-15, the RTL of 6a42c4d laid out with the flow of 290eea1; release
1.0's top is the tenth pass's, in runs/signoff-10-routing.png),
drawn by `scripts/layout_image.py` from the final GDS and DEF of both
levels, as `make final` does in `build/izoard_mre/reports/layout.png`:
the always-on west column with the two lanes and their session macros,
the partition `izoard_sw` with its eight buffer banks, four punt FIFO
macros and standard cells shaded by unit, the east clamp strip and the
north and south bands, and the M8 rows and M9 straps faint. The routing
of the same layout is in `runs/signoff-15-routing.png`.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`, `power_intent.upf`), the RTL in
`rtl/`, the testbench in `tb/`, the reference and protocol models in
`model/`, the flow in `flow/` and `Makefile`, the sign-off configurations
in `signoff/`, and the run records in `runs/`.

## Status

The fifteenth pass (runs/signoff-15.rst) takes the fourteenth pass's
partition (the layout of 6a42c4d; the RTL is unchanged) through two more
ECO passes, now part of the flow (c973aa4, 290eea1). The third delays the
branches of the register tree whose port registers were clocked early
(an HB3xp67 or a BUFx2 ahead of four branch buffers, chosen by trial on
the extraction), moves two clock buffers off a ground rail that they
shared, adds delay chains and routes every data net again along its kept
guide; the fourth swaps cells near setup misses to SLVT, adds delay chains
where that route left hold short, and routes the same way. An incremental
route of either pass's changes alone did not end clean: it stopped on pins
without access points on nets that no change touched, and then kept 390
and 160 violations. The ECO stages were run by hand with their own
commands and taken into the build folder by make's stamp step, and the
rest as the `make signoff` target's own steps (the record says how); a
`make` at the current commit builds this layout.

- Partition: `SIGNOFF FAIL izoard_sw` on slack alone (26 passed): hold
  misses by 2.6 ps at SS at one endpoint, `cfg_data[52]` to
  `u_regs.req_data_q[52]_reg/D`, a register under the branch that the
  third pass delayed. Port skew passes (37.1 ps against 47.15; 60.9 in the
  fourteenth pass), IR passes (VSS 0.277% against 0.3%; 0.331%), setup
  +11.2 ps, and electrical, drc, lvs and the rest pass.
- Top: `SIGNOFF FAIL izoard_mre` on the levels check alone (28 passed):
  setup +5.2 ps, hold +9.0 ps, port skew 15.0 ps, ir VSS 2.073% against
  2.1%.
- Reset, isolation, utilization, IR spread, scan shift (22 chains) and
  flat timing pass; flat timing, which times the partition's inputs from the top's
  drivers rather than from its port budget, has no path under +3.1 ps of
  setup or +7.0 ps of hold. The hand-off passes (12 of 32 interfaces
  differ from flat timing by more than 10 ps).
- A fifth ECO pass for the last miss, tried by hand with an incremental
  route, stopped on pins without access points in each attempt and was
  not taken into the flow.

The thirteenth pass (runs/signoff-13.rst) is a clean `make -j2 signoff`:
a clone of main in an empty build folder with an empty HOME, on a 15-CPU
AMD EPYC (family 25, model 1) with OpenROAD 26Q2, Yosys 0.69 and signoff
1.6d. Its checkout was moved forward three times, each time before any
stage that reads the changed files had started, and once the run was
stopped in the partition's first ECO and started again from it, so its
layout is the one that a clean `make signoff` of f341dca builds. Every
partition stage up to the detailed route repeated the twelfth pass's
figures to 0.1 ps. The ECO and final stages now read the constraints
after the extraction, so that the ports' reference register is chosen on
the routed clocks as sign-off chooses it: read before, the twelfth pass's
ECO had chosen a register 25 ps after the mean at FF and judged the
partition's input hold that much better than sign-off. With that the
removal miss at `sw_rst_n` and the hold misses at `cfg_data` are gone, but
the ECO added 498 more hold delay cells, 258 of them at the write port's
input registers along the west edge, its incremental global route no
longer ended (capped now at ten congestion iterations), and the detailed
router drew four nets round the congestion. The partition's sign-off
(run by hand on the same files while the top was laid out, as
`build/signoff/izoard_sw_early`) fails: setup -171.2 ps at `wr0_meta[27]`
(2 endpoints), slew and load at the chain cells that drive them, hold
-20.4 ps at FF (37 endpoints, among them registers that a new port-skew
step gave a leaf of their own, which came out later than before), and
port skew 59.7 ps against 47.15 (78.1 before). The top's layout ended at
-0.4 ps of setup and +4.1 ps of hold in the flow. Its sign-off, also run
by hand on the run's files, is `SIGNOFF FAIL izoard_mre` on the levels
check alone (the partition's verdict), with ir open on its tool row (VSS
2.11%): setup +10.5 ps, hold +5.0 ps, port skew 21.3 ps, and every slew
pin, drc and lvs pass. The run's own sign-off steps gave the same
verdicts (`SIGNOFF FAIL izoard_sw`: slack, clocks, electrical;
`SIGNOFF FAIL izoard_mre`: levels, ir open), so the clean run reached
both levels' sign-off. Reset, isolation, utilization and IR spread pass;
flat timing fails on hold inside the partition (-12.1 ps at FF in
`u_regs`' counters, beside the leaves that the port-skew step changed)
with setup +3.9 ps. Scan shift over both levels (22 chains) and the
hand-off pass. The run ended with `signoff: failed: izoard_sw izoard_mre
checks`.

After f341dca the port-skew step is off (6204931), since it made some
registers later. That commit also had the global-route and route stages
read the constraints on parasitics; on the thirteenth pass's tree
database that global route reached +6.8 ps at its setup repair (-43.9
before) and added 679 hold cells (2,376 before), but the legalizations
after its repairs then read -572.9, -439.4 and -627.1 ps, and the trial
was stopped without converging (runs/signoff-13.rst): the cliff that the
second machine showed at 6457d72 appears on this machine too once the
stage's hold repair changes. That change is taken back, so those stages
are f341dca's again. A `make` at 30e25a2 built the partition
again from its first ECO.

The twelfth pass (runs/signoff-12.rst), the layout before this one, lays out the RTL with four mends:
a full stripe's write requested late, reads answered after a host reset
while punt packets were in flight, the switched reset one cycle behind the
isolation clamps, and the host reset used as data on `clk` straight from
a reset synchronizer. Each has a testbench case that fails before the mend.
The bench, coverage and mutant checks pass at both levels on this RTL
(mutants: partition 26 of 30, top 27 of 30). The partition was built from
synthesis with the changed global-route stage and signed off:
`SIGNOFF FAIL izoard_sw` (25 passed; failed: slack, clocks). Setup passes
(+7.6 ps at SS) and IR passes (0.29% against 0.3%), but hold misses at
the configuration inputs (`cfg_data[3]` into `u_regs.req_data_q[3]`,
-30.5 ps at FF, 207 endpoints), removal misses at `sw_rst_n` into the
reset synchronizer (-26.4 ps at FF), and the port skew of mirror port 0's
skid register is 78.1 ps against 47.15 ps. The top, laid out on the
partition's final views, is `SIGNOFF FAIL izoard_mre` (24 passed; failed:
slack, electrical, levels; open: ir). It misses setup by 0.5 ps at
`tap1_data[204]` (3 endpoints), hold by 5.3 ps at `tap1_data[249]` (6
endpoints) and the slew limit at one pin (324.5 ps against 320 ps), and
its levels check fails on the partition's verdict. The lock's outline
goals now pass, so their pending row is removed, and the ir row stays a
tool row (VSS 2.11% against 2.1%). Flat timing misses by 4.0 ps in setup
and 3.5 ps in hold at the same tap inputs, while hold across the
boundary into the partition's configuration registers has +26.6 ps.
Isolation, four-state reset, utilization and IR spread pass on the new
netlists. The thirteenth pass above worked on those misses. The layouts
of the earlier passes below are of the earlier RTL.

A clean `make signoff` of 6457d72 on a second build machine (15-CPU AMD
EPYC, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d) stopped at the
partition's global route, so neither level reached GDS there. Its first
global route read -105.1 ps of setup before repair (-99.5 ps on this
pass's machine, from the same tree-stage figures), its setup repair
reached +18 ps, and the stage ended at -184.6 ps setup and -66.3 ps hold
after its last legalization (an input buffer of `wr0_data[237]` driving
60 fF at 388 ps of slew). The machine of the twelfth and thirteenth
passes cannot show that failure.
The global-route stage now checks every legalization and repeats its last
repair until the legalization loses no setup: on the same tree database of
6457d72 it ends at +18.3 ps setup and +0.6 ps hold where it ended at
-5.8 and -7.2 ps. The thirteenth pass's clean run went through the
partition's global route with the twelfth pass's figures, but no clean
`make signoff` has passed since 6457d72's failure.

Release 1.0 is the layout of commit e1b6dd1, built and checked by one
`make signoff` from a clean checkout in an empty build folder
(runs/release-1.0.rst, 5 hours). It is not signed off. The partition is
`SIGNOFF PASS`, under the release bars too. The top is `SIGNOFF OPEN` on
the ir row, a limit of the check (VSS 2.06% where it draws the
partition's whole current on one line, with `make check-ir-spread`
standing in at 1.01%, an estimate), and on the locked goals' names,
which the command does not measure. Every project check and the hand-off
views pass on the release layout. The figures of the tenth pass below are
the release's, since both final databases are the same files.

The eleventh pass (runs/signoff-11.rst, flow of 3e4b953) is the state
of main after the release. Both levels were built again from synthesis on
a new build machine, and the partition's `final.odb` came out the same
file as the release's. The timing views that the partition hands to the
top, and the engine's hand-off views, now carry the block's own 5% derate
in their setup and hold arcs, which OpenSTA's model writer had left out,
so the top was laid out and signed off against derated partition inputs.
The top is `SIGNOFF OPEN izoard_mre` on the same two rows (27 passed;
setup +4.4 ps at SS, hold +9.0 ps at FF). The hand-off read-back now
differs by more than 10 ps at 17 of 32 interfaces (24 before), with input
setup on the pessimistic side. A study of the M8 rows' phase showed the
ir check's VSS and VDD_SW figures trading up to 1.4 points with the same
metal, which keeps that row a limit of the check.

The design is not signed off. RTL freeze is declared (doc/spec.rst, "RTL
freeze"). Since then the unused `sw_idle` port was removed for a review
finding, the four faults above were mended, and then the punt FIFO's two
reset faults of the fourteenth pass, each for a failing test. RTL
coverage runs in CI. `signoff/pending` lists nothing now: the top's ir
row was removed once the check passed on the fourteenth pass's layout,
and the partition's one hold miss of the fifteenth pass (2.6 ps) is not
listed, so both levels report `SIGNOFF FAIL`.

The tenth pass (runs/signoff-10.rst) changed only the top's flow (commit
e1b6dd1): the balance of the top's registers against the partition's mean
clock arrival now ends with a trim of its buffers' sizes (it had stopped
10.2 ps away, half a delay buffer's step), and the top's flow aims at 10
ps of setup beyond sign-off's uncertainty and keeps 8 to 9 ps of hold.
The top was built again from global placement on the ninth pass's
partition and signed off: `SIGNOFF OPEN izoard_mre` (27 passed; open: ir,
goals), setup +12.4 ps at SS and hold +7.4 ps at FF in every mode and
corner (+0.3 and +3.9 ps before). Flat timing over both levels now passes
in every mode: setup +5.7 ps, hold +6.7 ps, the two levels' mean clk
arrival 4.2 ps apart at SS and 3.0 ps at FF (limit 10).

The ninth pass (runs/signoff-9.rst) kept the sixth pass's partition up
to its route stage and took its first ECO, on the route stage's kept
global-route guides, through four trials. The one taken last (I, flow of
13a1fec) gives a slow clock leaf's registers more than 25 um away a leaf
of their own, gives a long net's repeater only the loads that keep the
hold guard, and keeps the route-stage guide of every net that only gains a
delay chain, joined to the chain's input. The top was rebuilt from its
tree stage on the partition's new views. Each level had a whole sign-off
run (`signoff run -j 8 --record`) on the layouts of the flow of 13a1fec.

- Partition: `SIGNOFF PASS izoard_sw` (27 passed), with no pending row,
  and `SIGNOFF PASS` again under the release bars (`signoff run
  --release`, 28 passed). Setup +18.8 ps and hold +6.7 ps in every mode
  and corner, worst slew 311.1 ps against 320 ps, clock slew 50.6 ps
  against 60 ps, port skew 45.3 ps against 47.15 ps, IR drop VDD_SW
  0.27%, VSS 0.29% against 0.4%.
- Top (tenth pass, above): `SIGNOFF OPEN izoard_mre` (27 passed; open:
  ir, goals). Electrical and clocks pass, levels passes on the
  partition's PASS. IR drop: VDD and VDD_SW pass, VSS 2.06% at `u_sw`'s
  centre line, where the check draws the whole partition's current
  (retried with signoff 1.6d in the ninth and tenth passes' whole runs,
  unchanged, so it stays a `tool:` row with `make check-ir-spread`
  standing in). The goals `width_um` and `height_um` are
  not measured by the command (it measures the die at 172.0 x 344.0 um),
  so the lock's names stay listed as a pending item.

The layouts of the flow of e0e2279, one trial earlier, are also recorded
in runs/signoff-9.rst: partition open on one slew pin, 345.6 ps, whose
cause the last trial removed.

The partition's ECO routes every data net again, keeping the clock tree's
wires and every unchanged net's global-route guide from the route stage:
the router, reading a routed database back, does not route a few data
nets again among the data wires it keeps (`scripts/route_probe.tcl` stops
on pins without access points with nothing else changed), and a route of
every net on fresh guides had drawn some write-lane nets twice as long as
the route stage (944 ps of slew where it had 252 ps). Its second pass only
swaps cells.

Flat timing over both levels (`make check-flat-timing`) passes on the
tenth pass's layouts in func, iso and shift: setup +5.7 ps at SS
(`tap0_data[253]` into lane 0), hold +6.7 ps at FF (inside the
partition), every endpoint constrained, and the partition's mean clk
arrival 4.2 ps after the top's at SS and 3.0 ps at FF. On the ninth
pass's layouts it had failed (hold -0.2 ps on `tap1_data[182]`, the means
10.6 ps apart at SS), which the tenth pass's balance trim and margins
closed (runs/signoff-10.rst). The check times the gated registers
in shift too: it reads the sequential libraries with the clock gates'
enable condition taken off their clock arc (`scripts/gate_arc_lib.py`),
which OpenSTA read as unknown with scan_en at 1. The other checks, `make
handoff` and the read back of its views are recorded in
runs/signoff-10.rst.

## Targets and results

Figures come from the run and commit named beside them. Placed timing is
with ideal clocks and no parasitics, so it is not a sign-off figure, and
figures that rest on the SRAMs' typical-only Liberty are estimates.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| main clock 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C | sign-off setup, fifteenth pass: partition +11.2 ps, top +5.2 ps, flat timing +3.1 ps. Fourteenth pass: partition +0.5 ps, top +2.35 ps | signoff-15, 290eea1; signoff-14, 6a42c4d | met (not signed off: the partition fails on one hold endpoint) |
| host clock 800 MHz, asynchronous | met in sign-off at both levels in every mode and corner | signoff-12, 4c85298 | met |
| hold at SS and FF, 8 ps uncertainty | sign-off, fifteenth pass: partition -2.6 ps at SS at one endpoint (`cfg_data[52]` to `u_regs.req_data_q[52]_reg/D`, against its port budget), top +9.0 ps, flat timing +7.0 ps. Fourteenth pass: partition -19.3 ps at FF (4 endpoints) | signoff-15, 290eea1; signoff-14, 6a42c4d | open at the partition (2.6 ps) |
| modes func, iso, shift | whole sign-off runs in every mode and corner at both levels; sdc, constrained, exceptions and corners pass | signoff-15, 290eea1 | not signed off: `SIGNOFF FAIL izoard_sw` (slack); `SIGNOFF FAIL izoard_mre` on levels alone |
| tap lanes 613 ps in and out, mirror 424 ps, punt 500 ps of host_clk, pwr 470 ps | budgets in every mode's SDC; fifteenth pass: partition port skew 37.1 ps at SS against 47.15 (60.9 in the fourteenth pass, before the third ECO pass delayed the early branches), top 15.0 ps; every port path meets setup at both levels, and hold except the partition's `cfg_data[52]` (-2.6 ps) | signoff-15, 290eea1 | port skew met; one input hold miss open |
| decision at most 6 cycles after arrival | 4 cycles, predicted to the cycle in every run | bench, 9e9393e | closed |
| buffer 4 beats per cycle (`bench_buffer_beats_per_kcycle` at least 4000) | 4000 | bench +test=workload, 1a65ec1 | closed |
| no drops at the design load (`bench_workload_drops` 0) | 0 | bench +test=workload, 1a65ec1 | closed |
| about 50,000 cells (estimate), copy queue depth 16 to 48 | 77,900 synthesized (66,200 partition, 11,700 top) at depth 16 | signoff-14, 6a42c4d (sizing, fc12711) | depth 16 is the accepted depth nearest the estimate |
| outline twice as tall as wide at 53% utilization | 172 x 344 um (59,168 um2), the frozen outline, and the locked goals `die_width_um`, `die_height_um` and `die_area_um2` pass; the routed engine fills 52.9% of its core, the partition 63.2% of its own | signoff-15 and make check-utilization, 290eea1 | met |
| tap lanes west, mirror east, punt north, power controls south | floorplan check passes at both levels | make check-floorplan, 88d8fe2 | closed at placement |
| signals on M1 to M7, M8 and M9 power only | routing, DRC and LVS pass at both levels | signoff-12, 4c85298 | closed |
| SLVT at most 32% of cells | 341 of 103,492 standard cells in the engine (0.3%), 185 of them in the partition | make check-utilization in the run of signoff-15, 290eea1 | met |
| bumps on a 40 um pitch, switched-rail bumps only over the partition | 32 sites, phase fixed to the outline: VSS 16, VDD 4 in the west column, VDD_SW 12 over the partition | make bumps, ebe30a7 | closed |
| static IR drop at most 3% at 1.25 times the workload (2.1% top, 0.3% partition at the workload) | partition VSS 0.277%, VDD_SW 0.268% (0.331% in the fourteenth pass, before the third ECO pass moved two clock buffers off a shared rail); top VDD 1.131%, VDD_SW 0.700%, VSS 2.073% at u_sw's centre line, where the check draws the partition's whole current; with that current spread over the partition's via arrays, make check-ir-spread gives the top VDD 1.21%, VDD_SW 1.06%, VSS 1.11% (estimate) | signoff-15 and make check-ir-spread, 290eea1 | met |
| flat timing over both levels in every mode and corner | fifteenth pass: passes in func, iso and shift, setup +3.1 ps at SS, hold +7.0 ps, 0 unconstrained endpoints. Fourteenth pass: hold -19.3 ps | make check-flat-timing in the run of signoff-15, 290eea1 | met |
| SRAM power 3.0, 1.5, 0.8 mW per macro | power views with internal power removed; each keeps 128.9 uW of leakage, about 1.8 mW over the specified total for the 14 macros, so power and IR figures err high (estimate, typical-only Liberty) | make views | open: kept on the safe side for IR |
| isolation check on the final netlist | passes on the final netlists: every clamped output low at all 1,692 samples with each u_sw output forced unknown, 196 decisions while isolated as predicted | make check-isolation in the run of signoff-15, 290eea1 | met |
| scan chains within one domain, at most 1,500 flops | 17 of up to 1,410 and 1 of 540 in the partition, 4 at the top; on the final netlists the shift simulation passes through all 22 chains (27,720 flops, 4,262 shift cycles), and the four-state reset check passes (17 control outputs known at 8,193 samples) | make check-scan and make check-reset in the run of signoff-15, 290eea1 | met |
| RTL coverage, 90% of lines and branches | coverage check passes at both levels on the RTL of 6a42c4d; figures of 1a65ec1: top lines 99.75%, branches 99.69%; partition lines 99.66%, branches 99.62% | signoff-14 (check), signoff-12 (figures) | met; in CI (make signoff-coverage) |
| mutants (26 of 30, 14 of 20 in control) | mutant check passes at both levels on the RTL of 6a42c4d, partition 26 of 30 with the same four survivors as before; signoff-12 figures: top 27 of 30 and 19 of 20, partition 26 of 30 and 18 of 20 | signoff-14, 6a42c4d; signoff-12 | met |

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
