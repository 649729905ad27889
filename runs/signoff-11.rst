Eleventh pass
=============

The build machine was replaced, so both levels were built again from
synthesis in an empty build folder. The partition's flow is the tenth
pass's, and its ``final.odb`` came out the same file as in the release
(sha256 1c91790f8249). This pass changed the timing views that the
partition hands to the top, and with them the top's layout (flow of
3e4b953). It also tried the top's ir row again and measured how the
check's figure depends on the phase of the M8 rows.

Cause: timing views without the derate
--------------------------------------

The hand-off read-back of passes 5 to 10 found the engine's Liberty views
optimistic for inputs, by 21 to 37 ps in setup and 30 to 45 ps in hold,
while outputs agreed within 8 ps in setup. OpenSTA's model writer
(``MakeTimingModel::saveSdc``) moves the SDC's derating factors aside
while it times the model, so every arc of a view written by
``write_timing_model`` is underated. A reader's cell-delay derate puts
the 5% back on the delay arcs (clock to output), which is why outputs
agreed. It does not scale setup and hold arcs, so an input's check loses
5% of its data and clock paths. The same holds for the partition's own
views, which the top's tree, routing and sign-off read.

Fix (flow/common/check_margins.tcl, abstract.tcl, handoff.tcl,
scripts/handoff_liberty.py): after the model is written, the same session
times every input again from an unclocked arrival at 0 with the derates
in force, as the model writer does, and keeps the worst setup and hold
margin for each pin, clock edge and input edge. handoff_liberty.py writes
these into the view's check arcs and stops on an arc without a margin or
a margin without an arc (``make handoff-checks-case``). The models before
patching are unchanged byte for byte, and with the derates removed the
measured margins equal the model's values within 0.001 ps on every arc of
the partition at placement and after its tree.

.. list-table:: Check arcs raised in the partition's views
   :header-rows: 1

   * - views
     - arcs
     - SS
     - TT
     - FF
   * - placement (abstract/)
     - 3,066
     - +0.8 to +31.4 ps
     - +0.6 to +25.1 ps
     - +0.4 to +21.4 ps
   * - final stage (views/), read from the tree on
     - 3,138
     - +9.0 to +46.0 ps
     - +6.9 to +39.6 ps
     - +5.8 to +36.3 ps

``scan_en`` into the partition is the largest case: its hold arc at FF
rose from 208.7 to 229.0 ps (5% of 323.3 ps of clock and 92.6 ps of data
to ``u_slot_manager.done_vector_q[50]``).

Top layout
----------

The top was built from synthesis on the new views (its scan, floorplan
and placement read the placement views). Stage figures are the flow's own;
from the tree on its setup figures carry the flow's 10 ps margin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (flow)
     - hold at FF
     - notes
   * - tree
     - -11.2 ps
     - -7.1 ps
     - 7.3 minutes
   * - global route
     - +1.2 ps
     - -42.0 ps
     - 0 overflow; hold repair left ``u_sw/scan_en`` at -42.0 ps
       (RSZ-0064), the new hold arc above
   * - detailed route
     - -8.6 ps
     - -27.4 ps
     - 0 markers, 5.0 minutes
   * - first ECO
     - -9.6 ps
     - +6.8 ps
     - clk gap 0.2 ps after the trim, 80 cells to SLVT, 220 delay cells,
       0 markers
   * - second ECO
     - -0.9 ps
     - +8.8 ps
     - 7 cells to SLVT, 7 delay cells, 0 markers

The tenth pass's ECOs needed 191 and 5 delay cells and 76 and 13 SLVT
swaps. The ``scan_en`` hold arc is timed only in the flow, whose
constraints leave ``scan_en`` free; sign-off's modes hold it constant.

Sign-off
--------

``signoff run -j 4 --record signoff/izoard_sw.toml``: ``SIGNOFF PASS
izoard_sw`` (27 passed, the lock among them), with the tenth pass's
figures (setup +18.8 ps, hold +6.7 ps, power 80.42 mW), since its
layout is the same file.

``signoff run -j 8 --record signoff/izoard_mre.toml`` (about 30 minutes,
beside other runs): ``SIGNOFF OPEN izoard_mre (not signed off): 27
passed; open: ir, goals``.

- slack passes in every mode and corner, now timed against the
  partition's derated views: setup +4.4 ps at SS (``tap1_data[135]`` to
  ``u_lane1.stage1_data_q[135]``; +12.4 ps in the tenth pass), hold
  +9.0 ps at FF (``u_lane1.stage1_data_q[241]`` to
  ``u_lane1.stage2_data_q[241]``; +7.4 ps).
- clocks pass: clock slew 28.7 ps, port skew 26.2 ps at SS (limit 47.2).
  Mean register clk arrival 455.5 ps at SS, 353.8 at TT, 295.3 at FF.
- ir: VDD 1.09%, VDD_SW 0.69%, VSS 2.057% at ``u_sw`` (91.1, 172.1) um,
  the reading of the fifth to tenth passes.
- goals: "this run measured no figure width_um"; the run measures
  ``die_width_um`` and ``die_height_um``, and ``die_area_um2`` 59,168
  passes.
- power 94.15 mW at TT on the workload, the partition's 80.42 mW in it.
- DRC, LVS, routing, equivalence, gate-level simulation, mutants and the
  rest pass.

M8 row phase and the ir check
-----------------------------

The ir row was tried again with signoff 1.6d on this layout, unchanged.
Beside it, we measured how the check's figure for the partition's rails
moves with the phase of the top's M8 rows. ``scripts/grid_option.tcl``
rebuilt the top's grid on its grid-stage database with the rows changed,
and ``scripts/grid_estimate.tcl`` gave the static drop with the
partition's 80.4 mW drawn at its instance and the committed bump sources.
On the committed grid the estimate reads VSS 2.04% and VDD_SW 0.69%,
against sign-off's 2.06% and 0.69%, and its worst node is the partition's
own terminal at (91.7, 172.1) um, where the solver draws the block's
whole current.

.. list-table::
   :header-rows: 1

   * - M8 rows (width, spacing, offset from the core's edge, um)
     - VSS
     - VDD_SW
   * - 2.0, 1.2, 1.12
     - 1.98%
     - 0.70%
   * - 2.0, 1.2, 1.32 (committed)
     - 2.04%
     - 0.69%
   * - 2.0, 1.2, 1.52
     - 2.04%
     - 0.66%
   * - 2.0, 1.2, 2.32
     - 2.01%
     - 0.74%
   * - 2.0, 1.2, 2.72
     - 2.04%
     - 1.02%
   * - 2.0, 1.2, 3.12
     - 1.81%
     - 1.44%
   * - 2.0, 1.2, 3.52
     - 1.56%
     - 1.69%
   * - 2.0, 1.23, 1.34, with the order VDD VSS VDD_SW VDD_SW VSS VDD_SW
       VSS, which puts the centre line between a VDD_SW and a VSS row
     - 1.50%
     - 2.04%

Offsets of 0.52, 0.92, 1.92, 3.92 and 4.32 um leave a band without a VDD
or a VSS row and stop pdngen (PDN-0179). Each net has the same metal in
every row of the table, yet the two rails trade about 1.4 points as the
rows move by 2 um. A load spread over the partition's area would not
depend on the rows' phase, so the figure is set by the check's point
load, and the row stays a ``tool:`` row. We did not move the rows to suit
the check: the grid keeps its phase, and ``make check-ir-spread`` stands
in.

Project checks
--------------

``make checks`` ran on these layouts, its flat timing, utilization and
IR-spread targets in a second ``make`` beside the first, and every check
passes:

- check-flat-timing passes in func, iso and shift: setup +0.5 ps at SS
  (``tap1_data[135]`` to ``u_lane1.stage1_data_q[135]``, the top's own
  worst path, +4.4 ps in its sign-off), hold +6.7 ps at FF (inside the
  partition, as in the tenth pass). The partition's mean clk arrival lies
  2.0 ps after the top's at SS and 1.0 ps at FF (limit 10); host_clk -1.8
  and +0.8 ps. Sign-off at the top now reads this path 3.9 ps better than
  flat timing, where the tenth pass read its worst path 6.7 ps better.
- check-scan: 18 chains in the partition (24,480 flops) and 22 chains on
  both final netlists (27,716 flops, 4,262 shift cycles) shift every bit
  through.
- check-reset (17 control outputs known at all 8,193 samples) and
  check-isolation (every clamped output low at all 1,692 samples, 196
  decisions while isolated, 300 in all as predicted).
- check-utilization: engine 52.7%, partition 63.0%; SLVT 404 of 102,344
  cells (0.4%), 92 of the top's own 15,428 (0.6%).
- check-ir-spread (estimate): VDD 1.18%, VDD_SW 1.05%, VSS 1.05%.

Hand-off
--------

``make handoff`` built every view and read them back
(``build/handoff/reports/readback.txt``, top ``final.odb``
9e40839f8d3e). The top's check arcs rose by +2.1 to +34.1 ps at SS,
+1.5 to +25.8 at TT and +1.2 to +21.2 at FF (2,707 arcs).

.. list-table:: Read-back, abstract slack less flat slack at the worst port
   :header-rows: 1

   * - interfaces
     - pass 10
     - pass 11
   * - input setup (tap, mirror ready, sequencer, scan)
     - 21 to 37 ps optimistic
     - 7 to 14 ps pessimistic
   * - input hold
     - 30 to 45 ps optimistic
     - 8 to 20 ps optimistic
   * - output setup
     - within 8 ps
     - within 10 ps
   * - output hold (punt apart)
     - 27 to 47 ps pessimistic
     - 20 to 51 ps pessimistic
   * - punt output hold
     - 48.6 ps optimistic
     - 67.2 ps optimistic
   * - interfaces over 10 ps
     - 24 of 32
     - 17 of 32

The view reads ``tap1_data[135]`` at -4.0 ps of setup at SS, where flat
timing gives +4.4 ps. The remaining input differences were not traced. A
likely part is the clock path that a budget's reference register shares
with the capturing register, whose derate flat timing takes back and a
view can't.

``make iso-power`` (``signoff run --only power``, mode ``iso``, the same
70-cycle window) reads 91.89 mW at TT, the partition's 80.42 mW from its
own run in it, so the always-on domain draws 11.5 mW against 13.7 mW in
the ``func`` workload (11.4 mW in the tenth pass), an estimate.

Left open
---------

- The top's ir row (``tool:``) and goals row.
- The read-back's 17 interface differences above 10 ps, the punt outputs'
  hold among them.
- Flat setup at the tap inputs is down to +0.5 ps (+5.7 ps in the tenth
  pass). The top's flow aims 10 ps beyond sign-off against the views, and
  sign-off reads the path 3.9 ps better than flat timing.
