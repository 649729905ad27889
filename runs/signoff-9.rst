Ninth pass
==========

The partition's route stage of the sixth pass (its database and
extraction kept in the build folder) was taken through two more trials of
its first ECO, on the eighth pass's kept guides, aimed at its two open
items: clock slew at three write-lane input registers and data slew on
one write-lane net. Trial H1 was taken and both levels were signed off on
it (flow of e0e2279); its one remaining miss led to trial I (flow of
13a1fec), which was taken and signed off in turn: the partition passes.
The top was rebuilt from its tree stage on the partition's new views each
time.

Changes (flow/common/eco.tcl, flow/izoard_sw/setup.tcl)
-------------------------------------------------------

- Leaf split (``eco_leaf_split_distance`` 25 um), written in the eighth
  pass and left off after its one trial on fresh guides: a slow leaf's
  registers farther than 25 um from it get a leaf of their own, the same
  cell, beside them and fed from the leaf's input net. Two leaves were
  split: ``clkbuf_1_1__f_u_write_port.gen_lane[1].u_input_gate_split_2_clk``
  (12 registers, 128.1 ps of clock slew at SS on the route stage's
  extraction, 3 of them far: ``in_data_q[119]`` to ``[121]``) and
  ``clkbuf_1_1__f_u_stripe_arbiter.u_data_gate_split_13_clk`` (4
  registers, 60.6 ps, 1 far), which the slow-leaf rule had moved instead
  in the eighth pass.
- Slew repeaters for part of a net's loads. The eighth pass left
  ``u_write_port.gen_lane[0].in_data_q[136]`` without a repeater: its
  INVx2 at (12.2, 190.9) um drives two bank data registers 43 um south
  with 47 and 49 ps of hold at FF, under the 60 ps guard, and six 25 to 55
  um north with 97 to 104 ps, which read up to 389.5 ps of slew at SS
  (probe on the eighth pass's final database). Loads under the guard now
  stay on the driver and the repeater drives the others; a net whose
  held load got a delay chain keeps its wire whole.

Trials of the first ECO
-----------------------

Both started from the sixth pass's route database and extraction and ran
at 7 threads side by side, with the flow of the eighth pass's trial G and
the partial repeater; H1 also split leaves. Figures are the stages' own,
with scan_en free for hold.

.. list-table::
   :header-rows: 1

   * - trial
     - first ECO: setup at SS, hold at FF
     - after the second pass
     - delay cells, repeaters
   * - G (eighth pass)
     - -0.3 ps, +2.1 ps
     - +2.7 ps, +4.9 ps
     - 2,423, 5
   * - H1 (leaf split, taken)
     - +2.6 ps, +1.7 ps
     - +2.6 ps, +4.1 ps (1 slew driver to SLVT)
     - 2,423, 6 (1 for part of its loads)
   * - H2 (no split)
     - -24.4 ps, +0.7 ps
     - +2.5 ps, +4.0 ps (4 cells to SLVT)
     - 2,423, 6 (1 for part of its loads)

Each first ECO took about 49 minutes and routed to 0 markers. A probe of
H1's second pass (its own extraction, SS) read the three far registers'
clock slew at 11 ps and one data pin over 320 ps: ``eco_hold_0_197/A``,
345.6 ps.

Sign-off of H1 (flow of e0e2279)
--------------------------------

``signoff run -j 8 --record`` on each level, the partition first; its
pending row for clocks was removed before the run.

Partition: ``SIGNOFF OPEN izoard_sw`` (26 passed; open: electrical),
1,649 s at 8 jobs.

- slack passes in every mode and corner: setup +2.6 ps at SS
  (``u_write_port.data_stripe_q`` to ``u_bank1_lo/wd_in[14]``), hold +4.1
  ps at FF (``gen_copy[1]`` ``beat_data_q[169]`` to ``gen_copy[0]``
  ``beat_data_q[155]`` SI).
- clocks pass: clock slew 50.0 ps at TT against 60 ps (121.9 ps on the
  three far write-lane registers before), port skew 44.0 ps at FF against
  47.15 ps (``u_regs.gen_counter[8].high_q[1]``; 40.7 ps before), 29.3 ps
  at SS.
- electrical: 1 pin over the 320 ps slew limit at SS, none at TT (319.1
  ps) or FF (304.7 ps): ``eco_hold_0_197/A``, 345.6 ps (open). It is the
  input of the delay chain that the ECO put at ``u_bank1_lo/wd_in[13]``;
  the net into it, from ``place12419`` (BUFx3, swapped to SLVT by the
  second pass) at (17.2, 246.5) um, 80 um long, ran mostly on M6 at the
  route stage (guide 79.8 um of M6; 1.1 kOhm in the extraction, 78 ps of
  slew at the macro pin) and came back from the ECO's incremental global
  route with a guide over M2 to M7 (5.0 kOhm). ``in_data_q[136]``, the
  eighth pass's net, passes.
- ir: VDD_SW 0.28%, VSS 0.30% (limit 0.4%). power 80.57 mW at TT on the
  workload. DRC, LVS, routing, equivalence, gate-level runs, mutants,
  coverage, crossings, constraints and exceptions pass.

Top: ``SIGNOFF OPEN izoard_mre`` (26 passed; open: ir, levels, goals).
The tree stage and everything after it were run again on the partition's
new views: tree -4.4 ps, global route +3.2 ps with 0 overflow, detailed
route -2.6/-3.7 ps and 0 markers, first ECO 3 clock delay buffers, 31
cells to SLVT and 94 delay cells, second 12 SLVT and 6 delay cells, 0
markers.

- slack passes in every mode and corner: setup +2.9 ps at SS
  (``tap0_data[61]`` to ``u_lane0.stage1_data_q[61]``), hold +3.5 ps at
  FF (``tap1_data[113]`` to ``u_lane1.stage1_data_q[113]``); clocks and
  electrical pass.
- ir: VDD 1.06%, VDD_SW 0.70%, VSS 2.06% at ``u_sw`` (91.1, 172.1) um
  against 2%: the same reading as in the fifth to eighth passes, where the
  check draws the partition's whole current on its centre line; retried
  with signoff 1.6d in this whole run, unchanged, so the row stays a
  ``tool:`` row.
- levels: the partition's run is open. goals: ``width_um`` and
  ``height_um`` are not figures the command measures (die 172.0 x 344.0
  um; ``die_area_um2`` 59,168 passes).
- power 94.23 mW at TT on the workload, the partition's 80.57 mW in it.

Project checks and hand-off (layouts of e0e2279)
------------------------------------------------

``make checks`` ran alone after both sign-off runs, with ``make handoff``
beside it.

- check-flat-timing passes in func, iso and shift: setup +2.6 ps at SS
  (``u_sw/u_write_port.data_stripe_q`` to ``u_bank1_lo/wd_in[14]``), hold
  +3.6 ps at FF (``tap1_data[113]`` to ``u_lane1.stage1_data_q[113]``), 0
  unconstrained endpoints; mean clk arrival of the partition's registers
  minus the top's -5.3 ps at SS and +1.6 ps at FF (limit 10).
- check-reset and check-isolation pass (17 control outputs known at all
  8,193 samples; every clamped output low at all 1,692 samples, 196
  decisions while isolated, 300 in all as predicted).
- check-utilization passes: partition 63.0%, engine 52.7%; SLVT 313 of
  86,916 cells in the partition, 357 of 101,999 in the engine (0.4%).
- check-ir-spread passes (estimate): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%
  with the partition's 80.6 mW spread over its via arrays.
- check-scan: the partition's 18 chains pass (24,480 flops, 4,262 shift
  cycles), and the engine's 22 chains pass on both final netlists (27,716
  flops, longest 1,410).

``make handoff`` built every view and read them back
(``build/handoff/reports/readback.txt``): 32 interface checks, 24 differ
by more than 10 ps, as in the sixth to eighth passes; the figures are in
doc/integration.rst.

Chain guides (trial I, flow of 13a1fec)
---------------------------------------

The one pin left open above came from the ECO's incremental global route:
a net whose only change is a delay chain at one of its loads is a changed
net, so it got a new guide, and here one over lower layers. The ECO now
keeps such a net's route-stage guide (``eco_keep_chain_guides``), read
before any change, and joins it to each chain's input by a guide on every
signal layer, M1 to M7, over the box from the input to the load's old
pin, widened by one global-route cell (0.57 um). Nets that a slew
repeater splits take their new guide.

A first attempt kept the old guide with the new guide's boxes within 10 um
of the chain's input or the load's old pin: its detailed route stopped on
81 of the 2,353 nets (DRT-0218, a guide that reaches no pin) and was not
taken. Trial I, with the joining stack, started from the same route
database as H1 and ran at 7 threads beside this pass's project checks:
2,353 nets kept their guides, the first ECO took 48 minutes to 0 markers
and ended at setup +17.7 ps at SS and hold +6.0 ps at FF (H1: +2.6 and
+1.7 ps), and the second pass at +15.4 and +6.7 ps with no net over the
slew limit on its extraction (no driver to swap, nothing else changed).
The partition was built from it to GDS and the top from its tree stage.

Partition: ``SIGNOFF PASS izoard_sw`` (27 passed), 1,626 s at 8 jobs, its
pending rows removed before the run.

- slack: setup +18.8 ps at SS (``mir2_ready`` to the enable of
  ``gen_mirror[2]``'s output clock gate), hold +6.7 ps at FF
  (``u_stripe_arbiter.rd_data[236]`` to a lane 1 bank data register's SI),
  every mode and corner.
- electrical: no pin over a limit; worst slew 311.1 ps at SS against 320
  (``_080218_/A``).
- clocks: clock slew 50.6 ps at TT against 60; port skew 45.3 ps at FF
  against 47.15 (``u_regs.gen_counter[8].high_q[1]``, the status counters
  of the seventh pass's late leaf; 44.0 ps in H1), 30.6 ps at SS.
- ir: VDD_SW 0.27%, VSS 0.29% against 0.4%. power 80.42 mW at TT on the
  workload. DRC, LVS, routing, equivalence, gate-level runs, mutants,
  coverage, crossings, constraints and exceptions pass.

Top: ``SIGNOFF OPEN izoard_mre`` (27 passed; open: ir, goals), about
1,290 s at 8 jobs, its pending row for levels removed before the run. The
tree stage and everything after it were run again on the partition's new
views: tree -4.4 ps, global route +3.2 ps with 0 overflow, detailed route
+0.3/-3.3 ps and 0 markers, first ECO 3 clock delay buffers, 19 cells to
SLVT and 99 delay cells, second 9 SLVT and 4 delay cells, 0 markers.

- levels passes: the partition's run says PASS.
- slack passes in every mode and corner: setup +0.3 ps at SS
  (``tap0_data[61]`` to ``u_lane0.stage1_data_q[61]``), hold +3.9 ps at
  FF (``tap1_data[182]`` to ``u_lane1.stage1_data_q[182]``); clocks
  (clock slew 31.2 ps, port skew 18.7 ps at FF) and electrical pass.
- ir: VDD 1.06%, VDD_SW 0.69%, VSS 2.06% at ``u_sw`` (91.1, 172.1) um
  against 2%, unchanged from the fifth pass on; retried with signoff 1.6d
  in this run, so the row stays a ``tool:`` row with ``make
  check-ir-spread`` standing in.
- goals: ``width_um`` and ``height_um`` are not figures the command
  measures (die 172.0 x 344.0 um; ``die_area_um2`` 59,168 passes).
- power 94.08 mW at TT on the workload, the partition's 80.42 mW in it.

The partition was also run with the release bars (``signoff run
--release``, its own output folder, not recorded): ``SIGNOFF PASS
izoard_sw`` (28 passed, the run record among them).

``make handoff`` ran on trial I's layouts and read every view back: 32
interface checks, 24 differ by more than 10 ps (doc/integration.rst).

Project checks on trial I's layouts
-----------------------------------

``make checks`` ran alone after both whole runs (``make handoff``
beside it). It fails, on flat timing:

- check-flat-timing fails in func, iso and shift: hold -0.2 ps at FF on
  ``tap1_data[182]`` to ``u_lane1.stage1_data_q[182]`` (the top's own run
  reads +3.9 ps on that path), and the partition's mean clk arrival lies
  10.6 ps before the top's at SS (454.2 against 464.9 ps; limit 10), 2.8
  ps at FF. Setup passes flat: +8.3 ps at SS on ``tap0_data[61]``. Against
  H1's layouts the partition's mean at SS moved 6.5 ps earlier (from 460.7
  ps) and the top's stayed (465.9 to 464.9 ps), although the top was
  rebuilt from its tree stage on trial I's views; the tap inputs' budgets
  count from the mean of both levels, so flat hold on the top's inputs is
  4.1 ps worse than at the top alone. Why the top's balance did not follow
  at SS was not established in this pass (the gap is 2.8 ps at FF).
- check-scan (18 and 22 chains), check-reset, check-isolation pass as on
  H1's layouts; check-utilization passes (partition 63.0%, engine 52.7%,
  SLVT 312 of 86,916 and 341 of 101,996 cells); check-ir-spread passes
  (estimate): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%.
