Tenth pass
==========

The ninth pass signed the partition off (trial I, flow of 13a1fec) but
left flat timing failing on its layouts: hold -0.2 ps at FF on
``tap1_data[182]`` into ``u_lane1.stage1_data_q[182]``, and the
partition's mean clk arrival 10.6 ps before the top's at SS (limit 10).
The top's own setup margin was +0.3 ps (``tap0_data[61]``). This pass
changed only the top's flow (flow of e1b6dd1); the partition's databases,
views and sign-off run are the ninth pass's trial I.

Causes, from the ninth pass's top
---------------------------------

Both read from the top's logs and sign-off reports of the ninth pass, and
from a probe of its second ECO's database on its own extraction, with both
corners loaded as the ECO loads them.

- Balance step. The balance rounds move one side by one BUFx4 at a time,
  20 to 30 ps at SS. The first ECO's rounds for ``u_sw/clk`` read +10.2 ps
  after three buffers and -19.6 ps after a fourth, so the fourth came out
  again and the rounds stopped at +10.2 ps, outside their own tolerance of
  8 ps; the second ECO read +12.3 ps on the extraction and stopped the
  same way. The probe read the gap at SS and FF with the partition
  branch's root (BUFx16f) sized to each buffer: BUFx16f +12.3/+2.8 ps,
  BUFx12 +6.5/+0.4, BUFx8 +5.1/+0.0, BUFx4 -1.0/-2.6 ps. The question
  left open in the ninth pass (why the top did not follow at SS) has this
  answer: the balance was judged at SS only, and it stopped half a step
  away; at FF the same step is smaller.
- Tap input window. In the top's sign-off, ``tap0_data[61]`` had +0.3 ps
  of setup at SS and 27.7 ps of hold at FF: the input passes two HB4xp67
  delay cells (103 and 76 ps at SS) that the tree stage's hold repair put
  there on placement parasitics, and nothing in the flow aimed above zero
  setup. No tap input had both setup under 15 ps at SS and hold under 15
  ps at FF (87 endpoints under either), so the window had room for both
  margins.

Changes (flow/izoard_mre/clock_balance.tcl, setup.tcl, place.sdc)
-----------------------------------------------------------------

- Balance trim: after the rounds, the partition branch's root and each
  delay buffer of that clock's branches are sized in turn, among BUFx4 to
  BUFx16f, to the master that leaves the smaller gap at the worse of SS
  and FF. Resized buffers count as changed in the ECO, so they are
  legalised and their nets routed again.
- Flow setup margin: the flow's own constraints carry 38 ps of setup
  uncertainty once the tree is built (sign-off's 28 ps and 10), so the
  tree stage's hold repair, the route stages' repair and the ECO's Vt
  swaps aim at +10 ps. The sign-off modes are unchanged.
- Hold margins: 8 ps in the tree and route stages (5 before), 9 ps in the
  ECO (6 before).

The top was built again from global placement (its flow constraints are
read there), on the partition's ninth-pass views. Stage figures are the
flow's own, with the 10 ps margin taken off the setup figures from the
tree on (so -6.3 ps here is +3.7 ps against sign-off's uncertainty):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (flow)
     - hold at FF
     - notes
   * - tree
     - -6.3 ps
     - +4.1 ps
     - balance: clk 2.3 ps apart at the worse corner (root BUFx12f), host_clk 1.6 ps
   * - global route
     - +0.3 ps
     - +5.7 ps
     - 0 overflow
   * - detailed route
     - -8.0 ps
     - -9.5 ps
     - 0 markers, 3.4 minutes
   * - first ECO
     - -1.1 ps
     - +7.7 ps
     - 2 clock delay buffers on clk's register side (gap 5.0 ps after the trim), host_clk's root resized (BUFx6f to BUFx16f, gap 2.6 ps), 76 cells to SLVT, 191 delay cells; 21 markers
   * - second ECO
     - 0.0 ps
     - +9.0 ps
     - clk gap 3.3 ps, 13 cells to SLVT, 5 delay cells, 0 markers

Sign-off
--------

``signoff run -j 8 --record signoff/izoard_mre.toml`` (about 1,300 s at 8
jobs): ``SIGNOFF OPEN izoard_mre`` (27 passed; open: ir, goals).

- slack passes in every mode and corner: setup +12.4 ps at SS
  (``tap0_data[253]`` to ``u_lane0.stage1_data_q[253]``; +0.3 ps in the
  ninth pass), hold +7.4 ps at FF (``tap1_data[178]`` to
  ``u_lane1.stage1_data_q[178]``; +3.9 ps).
- clocks pass (clock slew 31.1 ps, port skew 17.4 ps); electrical,
  levels, DRC, LVS, routing, equivalence and the rest pass.
- ir: VDD_SW and VDD pass, VSS 2.057% at ``u_sw`` (91.1, 172.1) um against
  2%, the reading of the fifth to ninth passes; retried with signoff 1.6d
  in this run, unchanged, so the row stays a ``tool:`` row with ``make
  check-ir-spread`` standing in.
- goals: ``width_um`` and ``height_um`` are not figures the command
  measures (die 172.0 x 344.0 um; ``die_area_um2`` 59,168 passes).
- power 94.11 mW at TT on the workload, the partition's 80.42 mW in it.
  Mean register clk arrival 437.7 ps at SS, 286.0 ps at FF (464.9 and
  298.3 ps in the ninth pass: the register side now carries two delay
  buffers from the ECO, three before).

Project checks
--------------

``make check-flat-timing`` on the sign-off parasitics of both levels
passes in func, iso and shift:

- setup +5.7 ps at SS (``tap0_data[253]`` to
  ``u_lane0.stage1_data_q[253]``), hold +6.7 ps at FF
  (``u_sw/u_stripe_arbiter.rd_data[236]`` to a lane 1 bank data
  register's SI, the partition's own worst hold path, +6.7 ps alone too);
  0 unconstrained endpoints.
- mean clk arrival of the partition's registers minus the top's: +4.2 ps
  at SS (441.9 against 437.7 ps), +3.0 ps at FF (289.0 against 286.0);
  host_clk -1.9 and +2.1 ps. Limit 10.

``make checks`` then ran in full on the same layouts, with ``make
handoff`` beside it, and passes:

- check-scan: the partition's 18 chains (24,480 flops) and the engine's 22
  chains on both final netlists (27,716 flops, longest 1,410, 4,262 shift
  cycles) shift every bit through.
- check-reset (17 control outputs known at all 8,193 samples) and
  check-isolation (every clamped output low at all 1,692 samples, 196
  decisions while isolated, 300 in all as predicted) pass.
- check-utilization: engine 52.7%, partition 63.0%; SLVT 424 of 102,211
  cells (0.4%), 112 of the top's own 15,295 (0.7%).
- check-ir-spread (estimate): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%.

Hand-off
--------

``make handoff`` rebuilt every view and read them back
(``build/handoff/reports/readback.txt``, top ``final.odb`` 54ce849dfd9f):
32 interface checks, 24 differ by more than 10 ps, as in the sixth to
ninth passes. The clocks' mean arrivals in ``izoard_mre_func_clocks.csv``
(``clk`` 437.7, 341.3 and 286.0 ps at SS, TT and FF) are the ones that
doc/integration.rst now gives.

``make iso-power`` (``signoff run --only power`` on
``signoff/izoard_mre_iso_power.toml``, mode ``iso``, workload
``+test=power``, 521.5 to 587.5 ns) reads 91.86 mW at TT: the partition's
80.42 mW from its own run, since the command takes no zero power for a
hardened block, and 11.4 mW for the always-on domain (13.7 mW in the
``func`` workload). The window is 70 cycles of light traffic (0.76 tap
beats a cycle against 1.29), so the figure is an estimate of the order
only.

Left open
---------

- The top's ir row (``tool:``) and goals row, as in the ninth pass.
- The hand-off read-back's 24 interface differences above 10 ps.
- The top's flow figures now carry a 10 ps setup margin. Its global route
  and ECO repair aim at it, which costs SLVT cells (89 swaps at the top
  against 28 in the ninth pass).
