Eighth pass
===========

The partition's route stage of the sixth pass (flow of 8c404df; its
database and extraction kept in the build folder) was taken through three
new trials of its first ECO, aimed at the seventh pass's open items: the
three mirror-port hold misses, the mirror ports' port skew, the write
lanes' clock slew and their data slew. Trial F2 was taken first and both
levels were signed off on it (flow of 991939b); trial G, which routes
every data net along the route stage's kept guides, was taken after it,
and both levels were built and signed off again (flow of 40a04c2). The
top was rebuilt from its tree stage on the partition's new views each
time.

Causes found in the seventh pass's layout
-----------------------------------------

Each was read from the seventh pass's final database and extraction with
a probe session (OpenROAD, one corner a session where clock arrival was
measured).

- Port skew and the three mirror-port hold misses have one cause. The
  four valid registers of mirror ports 0 and 1 (``skid_valid_q`` and
  ``out_valid``) hang from one leaf, ``clkbuf_leaf_27_clk_regs`` at
  (134.5, 167.9) um, fed from ``clkbuf_3_3_0_clk_regs`` at (91.4, 67.5)
  um: about 140 um of input wire on a net of 72 fF. The leaf's input
  arrives 24 ps after the registers' mean at FF and its own delay is 30 ps
  there (54 ps at SS), so the four registers are clocked 58 ps after the
  mean of all registers at FF (352.9 against 293.2 ps) and 60 ps at SS.
  Their ready inputs then miss hold, and ``gen_mirror[0]`` ``out_valid``
  breaks the 47.15 ps port skew limit. Four ``u_regs`` status counter
  registers in the south-west corner hang from a leaf
  (``clkbuf_leaf_89_clk_regs``) fed 90 um from its parent
  (``clkbuf_3_6_0_clk_regs``) and arrive as late (353.0 ps at FF); they
  are the other four of the eight port registers over the limit at FF.
  The tree stage had judged these leaves on placement parasitics, which
  read leaf 27's registers 41 ps earlier at FF than the extraction does
  (311.7 against 352.9 ps).
- A swap of leaf 27 to its SLVT twin (same footprint, so the wires and
  extraction stay) moved its registers 5 ps earlier at FF and 13 ps at SS.
  A repeater halfway along its input wire, judged with placement
  parasitics on both sides, gained nothing at SS (BUFx16f: 5 ps later) and
  a BUFx12f SLVT 5 ps; so the ECO swaps, and swaps the parent as well when
  a register is still late.
- ``gen_mirror[0]`` ``out_valid`` D keeps only 8.2 ps of setup at SS, so
  the valid registers can't be moved much earlier: a new parent from the
  nearby ungated nets of the main tree (339 to 365 ps at SS) would have
  clocked them about 100 ps earlier.
- Clock slew, 129.2 ps at TT: ``clknet_1_1__leaf`` of
  ``u_write_port.gen_lane[1].u_input_gate_split_2`` drives ten registers
  within 5 um of its leaf buffer and three (``in_data_q[119]`` to
  ``[121]``) 47 to 52 um north of it, and a dummy load, which is why the
  seventh pass's slow-leaf rule (all loads registers) left it.
- Data slew: none of the seventh pass's 56 slew pins lies on a net over
  220 ps at the route stage (222 nets over 220 ps there; the worst final
  net, ``net13964`` from a BUFx2 at (7.3, 175.8) um to four bank data
  registers 96 um north, is not among them). The ECO's route of every
  data net lengthens them, so the repeaters, chosen on the route stage's
  extraction, can't foresee them. Swapping the drivers of the final slew
  nets to SLVT, in a probe, cut the 56 pins to 45 and the worst from 474.5
  to 449.3 ps.
- Of the 2,025 nets with a driver of drive 3 or less and a load over 70
  um away, only those few break the limit after the route, so buffering
  by distance was not taken.

Trials of the first ECO
-----------------------

Both started from the sixth pass's route database and extraction (setup
+2.0 ps at SS, hold -26.2 ps at FF), ran at 7 threads, side by side, and
routed every data net again with the tree's wires kept, to 0 markers.
New in both (flow/common/eco.tcl): clock buffers above registers more
than 45 ps after the registers' mean are swapped to SLVT, leaf first,
then its parent (10 buffers: leaves 0, 3, 27, 82, 83, 85, 88 and 89 of
``clk_regs`` and their parents ``clkbuf_3_3_0`` and ``clkbuf_3_6_0``),
ahead of the setup swaps and the hold chains; a hold miss whose chain
with its margin costs more setup than the register has gets a chain for
the bare miss (3 inputs); the second pass swaps the drivers of nets over
the slew limit to SLVT. F1 also gave a slow leaf's registers farther than
25 um from it a leaf of their own (2 leaves split).

.. list-table::
   :header-rows: 1

   * - trial
     - first ECO: setup at SS, hold at FF
     - after the second pass
     - delay cells
   * - seventh pass (D2)
     - +2.8 ps, -22.2 ps
     - +2.8 ps, -22.2 ps
     - 2,454
   * - F1 (with leaf split)
     - -69.4 ps, -6.8 ps
     - -13.2 ps, -2.5 ps (133 cells to SLVT, 20 drivers)
     - 2,423
   * - F2 (taken first)
     - -57.6 ps, -5.0 ps
     - +0.5 ps, -3.4 ps (98 cells to SLVT, 17 drivers)
     - 2,423
   * - G (F2 on kept guides, taken)
     - -0.3 ps, +2.1 ps
     - +2.7 ps, +4.9 ps (1 cell to SLVT, 1 driver)
     - 2,423

Figures are the stages' own, with scan_en free for hold. The first ECO's
worst setup in F1, ``u_bank3_hi/wd_in[22]``, is a route of the full data
net: the BUFx2 at the end of its hold chain, costed at 33 ps, took 66.6
ps with a 207 ps input slew from a 68.8 ps wire that the route drew to
it; the other misses were bank write-data pins and lane 0 bank-gate
enables, none beside a split leaf. With every data net routed again, no
two trials have the same wires, so F1 and F2 do not show what the split
costs; it is left off in the flow.

Kept guides
-----------

F2's sign-off (below) showed the write-lane nets drawn twice as long by
the ECO's route as by the route stage: ``net14033``, a BUFx3 at (7.0,
131.5) um driving four bank data registers at (8, 256) um, had 33.7 fF of
wire and 252 ps of slew at the route stage and 60.4 fF and 944.1 ps after
the ECO. The ECO had routed every net globally again before its detailed
route. A probe (an incremental global route started on the route stage's
database, one delay cell added, every data wire taken out, the incremental
route ended) showed that the database keeps a guide for each of its 85,253
nets and that the incremental route gives new guides only to the changed
nets, in under a second. Trial G is F2 with that (``eco_keep_guides``): the
detailed router routes every data net whose wires were taken out along its
route-stage guide. Its first ECO took 61 minutes at 7 threads, to 0 markers, and
its first ECO left 7 slew pins over 320 ps (one lane 0 net, 389.5 ps,
whose repeater the ECO had left for its loads' hold), against 88 in F2.

Sign-off of F2 (flow of 991939b)
--------------------------------

``signoff run -j 8 --record`` on each level. The partition:
``SIGNOFF OPEN izoard_sw`` (24 passed; open: slack, clocks, electrical).
Setup +0.5 ps at SS; hold -3.4 ps at FF on 3 of 51,390 endpoints (5.1 ps
in all: ``u_stripe_arbiter.rd_data[89]`` into a lane 1 bank data
register's SI, ``scan_in[16]`` into ``gen_copy[2]`` ``entry_q[44]`` SI,
-1.5 ps, and a lane 0 bank data register into ``u_bank0_lo``, -0.2 ps);
the mirror ports' valid registers met hold and port skew passed at every
corner; clock slew 127.0 ps at TT on the 3 far write-lane input registers;
slew 85 pins over 320 ps at SS, worst 944.1 ps. Flat timing (``make
check-flat-timing``) failed on the first of those hold misses (-3.4 ps at
FF in every mode; setup +0.5 ps). The top's first run of this pass
started before the partition's had ended and drew no current for the
partition (VDD_SW 0%, VSS 0.60%); it was run again after it and is not
counted. These figures are superseded by G's below.

Sign-off of G (flow of 40a04c2)
-------------------------------

The partition was run twice: the first run failed on its pending row for
slack, which no longer failed ("nothing fails under the pending row
izoard_sw:slack: remove the row"), and was stopped; the row was removed
(commit 55d5b86) and the partition was run again whole.

Partition: ``SIGNOFF OPEN izoard_sw`` (25 passed; open: clocks,
electrical), 1,364 s at 8 jobs.

- slack passes in every mode and corner: setup +2.7 ps at SS
  (``u_write_port.data_stripe_q`` to ``u_bank1_hi/wd_in[111]``), hold
  +4.9 ps at FF (``scan_in[3]`` to ``gen_copy[2]`` ``entry_q[80]`` SI).
  Against the seventh pass: setup +2.8 ps, hold -18.6 ps on 4 endpoints.
- clocks: port skew passes at every corner (worst 40.7 ps against 47.15
  ps at SS, ``u_write_port.gen_lane[1].in_data_q[119]``; 50.7 ps at
  ``gen_mirror[0]`` ``out_valid`` before). Clock slew 121.9 ps at TT
  against 60 ps on 3 of 24,518 register clock pins, the three far
  write-lane input registers above (open).
- electrical: 7 pins over the 320 ps slew limit at SS, none at TT or FF,
  all on ``u_write_port.gen_lane[0].in_data_q[136]``, worst 389.5 ps
  (open). The net read 372.5 ps at the route stage and the ECO gave it no
  repeater, since a load of it keeps less than the 60 ps hold guard.
- ir: VDD_SW 0.31%, VSS 0.30% (limit 0.4%). power 80.56 mW at TT on the
  workload. DRC, LVS, routing, equivalence, gate-level runs, mutants,
  coverage, crossings, constraints and exceptions pass.

Top: ``SIGNOFF OPEN izoard_mre`` (26 passed; open: ir, levels, goals).
The tree stage and everything after it were run again on the partition's
new views (3 clock delay buffers to balance the partition, 24 + 3 cells
to SLVT and 106 + 5 delay cells in the two ECO passes, 0 markers).

- slack passes in every mode and corner: setup +2.4 ps at SS
  (``tap0_data[59]`` to ``u_lane0.stage1_data_q[59]``), hold +2.5 ps
  (``tap1_data[7]`` to ``u_lane1.stage1_data_q[7]``); clocks and
  electrical pass.
- ir: VDD 1.06%, VDD_SW 0.70%, VSS 2.06% at ``u_sw`` (91.1, 172.1) um
  against 2%, where the check draws the partition's whole 80.6 mW on the
  line through its centre. The row stays a ``tool:`` row: retried with
  signoff 1.6d (``--only ir,goals``) on the seventh pass's layout at the
  start of this pass (2.0557%) and in both whole runs of this pass.
- levels: the partition's run is open. goals: ``width_um`` and
  ``height_um`` are not figures the command measures (die 172.0 x 344.0
  um, ``die_area_um2`` 59,168 passes).
- power 94.22 mW at TT on the workload, the partition's 80.56 mW in it.

Flow timing of the final stage reads -48.8 ps of setup at the top, on
``u_sw/scan_en``: the flow times with ``scan_en`` free, and sign-off holds
it constant in every mode.

Project checks and hand-off (layouts of 40a04c2)
------------------------------------------------

``make checks`` was first started twice at once by mistake; the two runs
wrote the top's scan simulation into the same folder, and one stopped on
a syntax error in the compiled simulation. Both were stopped, and the
checks were run again alone: ``check-scan`` in one make, the other five
targets in a second one beside it.

- check-flat-timing passes in func, iso and shift: setup +2.7 ps at SS
  (``u_sw/u_write_port.data_stripe_q`` to ``u_bank1_hi/wd_in[111]``), hold
  +3.0 ps at FF (``tap1_data[7]`` to ``u_lane1.stage1_data_q[7]``), 0
  unconstrained endpoints; mean clk arrival of the partition's registers
  minus the top's -3.9 ps at SS and +1.7 ps at FF (limit 10). In F2's
  layout it had failed on the partition's -3.4 ps hold miss.
- check-reset and check-isolation pass (17 control outputs known at all
  8,193 samples; every clamped output low at all 1,692 samples, 196
  decisions while isolated, 300 in all as predicted).
- check-utilization passes: partition 63.0%, engine 52.7%; SLVT 314 of
  86,913 cells in the partition, 342 of 102,007 in the engine (0.3%).
- check-ir-spread passes (estimate): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%
  with the partition's 80.6 mW spread over its via arrays.
- check-scan: the partition's 18 chains pass (24,480 flops, 4,262 shift
  cycles), and the engine's 22 chains pass on both final netlists (27,716
  flops, longest 1,410).

``make handoff`` built every view and read them back
(``build/handoff/reports/readback.txt``): 32 interface checks, 24 differ
by more than 10 ps, as in the sixth and seventh passes; the figures are
in doc/integration.rst.

Open and next
-------------

Open at the partition: clock slew on the 3 far write-lane input
registers (121.9 ps at TT) and the slew of one write-lane net at SS (7
pins, 389.5 ps). At the top: the ir check's VSS reading (``tool:``), the
partition's open run (levels) and the goals' names. Next, in order: the
leaf split again, now on kept guides, where a trial's routes no longer
differ from the route stage's; a repeater for ``in_data_q[136]`` at its
far cluster of loads, the near loads left on the driver, so that the hold
guard applies only to the loads that it drives; then one whole run of each
level.
