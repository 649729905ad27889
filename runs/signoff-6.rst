Sixth pass
==========

Both levels were rebuilt from an empty build folder with the partition's
grid at half its M5 and M6 pitch, hold repair at the partition's global
route aiming above the loss seen from global route to extraction, and a
second ECO pass at both levels on the first one's extraction.

Changes
-------

- Partition grid (76568e1, b8f2b6a): M5 straps at 1.35 um and M6 at
  2.7 um, with every other strap of both cut out of the write port's
  channel west of the bank array (below).
- Second ECO pass (76568e1): both levels end with ``eco2``, which judges
  the first pass's extraction and routes only its own changes, falling
  back to a route of every net if that route stops or ends with
  violations. The partition's first pass still routes every net.
- Hold at the partition's global route (76568e1, reverted in the next
  commit): a margin of 25 ps, 20 ps above the tree stage's for the loss
  from global route to extraction in the fifth pass, found 25,611
  endpoints under it, most of them shift paths, and the stage was stopped
  before its hold repair had ended. Hold is left to the ECO passes.

Partition grid options
----------------------

The fifth pass's partition, rebuilt in this session from an empty build
folder up to its tree stage (the same figures as that pass: setup +4.9 ps,
hold +5.4 / -0.0 ps), was given other grids by ``scripts/grid_option.tcl``
(the level's own grid script, run on the tree database with some settings
changed), and each was analysed by ``scripts/grid_estimate.tcl`` with the
sources of ``flow/izoard_sw/bumps.toml`` as 0.54 um squares on M7, the
``func`` constraints and the tool's default activity (83.2 mW in all). The
figures are estimates; sign-off's ir check is the judge. On the fifth
pass's final layout sign-off read VDD_SW 0.62% (4.36 mV at the punt FIFO's
read-clock buffer at (50.7, 324.3) um) and VSS 0.53%.

.. list-table::
   :header-rows: 1

   * - grid (width, pitch in um)
     - VDD_SW, worst
     - VSS, worst
     - worst clock buffer, VDD_SW / VSS
   * - fifth pass: M5 0.12 at 2.7, M6 0.288 at 5.4
     - 0.60%, 4.17 mV at the punt FIFO's read-clock buffer (50.7, 324.3)
     - 0.48%, 3.37 mV at an output buffer by the east edge (140.7, 97.7)
     - 4.17 / 3.36 mV
   * - M5 0.216 at 2.7
     - 0.59%, 4.15 mV at the same buffer
     - 0.40%
     - 4.15 / 2.78 mV
   * - M5 0.12 at 1.35
     - 0.39%, 2.71 mV in an XOR cluster at (23.2, 15.4)
     - 0.34%, 2.38 mV in the same cluster
     - 1.97 / 2.10 mV
   * - M5 0.12 at 1.35, M6 0.288 at 2.7, taken
     - 0.30%, 2.07 mV in the same cluster
     - 0.27%, 1.87 mV
     - 1.40 / 1.76 mV

A wider M5 strap at the same pitch changes little, so the drop at the
clock buffers lies in the M1/M2 rail span between M5 straps and its via
stacks, not in M5 itself. Halving the M5 pitch halves that span and
doubles the stacks; halving M6 as well gives margin for the difference
between the default activity and the workload's.

The half-pitch grid of both layers was then built from the grid stage on.
Its global route overflowed (GRT-0116, 129 congested cells, 374 in all),
all but a few west of the bank array between y = 160 and 220 um, where the
write lanes' inputs cross the channel from the west edge to the banks'
pins. ``scripts/groute_probe.tcl`` (a global route with the stage's layer
adjustments and congestion allowed) on that tree database, with grids
rebuilt by ``scripts/grid_option.tcl``:

.. list-table::
   :header-rows: 1

   * - grid
     - global route
     - estimate VDD_SW / VSS
   * - M5 at 1.35 um, M6 at 2.7 um everywhere
     - 374 overflow (the stage itself)
     -
   * - M5 at 1.35 um, M6 at 5.4 um
     - 30 congested cells, 114 overflow, in the same channel
     -
   * - fifth pass's grid
     - 0 overflow
     -
   * - M5 at 1.35 um and M6 at 2.7 um, every other strap of both cut out
       of the channel with its vias, M3/M4 stacks and pads, taken
     - 0 overflow
     - 0.24% / 0.25%

The M5 straps' stacks down to the rails put pads on M3 and M4, so halving
M5 alone took horizontal tracks too. The channel lies away from the drop's
peaks, so keeping the fifth pass's pitch there costs the estimate nothing
visible.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage, 14 threads
     - setup WNS at SS
     - hold WNS SS / FF
     - notes
   * - tree
     - +1.0 ps
     - +10.9 / +0.3 ps
     - 7 minutes (fifth pass +4.9 ps, +5.4 / -0.0 ps)
   * - global route
     - -5.8 ps
     - +19.2 / -7.2 ps
     - -99.5 ps before repair; overflow 0; 16 minutes (fifth pass
       +15.5 ps, +8.7 / +1.7 ps)
   * - detailed route, extracted
     - +2.0 ps
     - -1.8 / -26.2 ps
     - 0 markers, 34 minutes
   * - ECO, extracted
     - -97.2 ps
     - +8.3 / -12.7 ps
     - 735 delay cells and 5 slew repeaters chosen on the route's
       extraction, every net routed again, 0 markers, 40 minutes; the
       worst path is a write-data pin of bank 1 (``u_bank1_lo/wd_in[79]``),
       then -46.7 ps on the same bank
   * - second ECO, first judgement
     - -10.2 ps after 109 SLVT swaps
     - -12.7 ps at FF
     - 360 delay cells, 13 slew repeaters, 1,745 nets to route again

The second ECO's incremental route stopped on pins without access
(DRT-1231) twice, each time on the scan input or scan enable of a
register that no change had touched (``gen_copy[1].u_copy_queue``
``entry_q[45]`` SI, ``gen_copy[2].u_copy_engine`` ``beat_data_q[107]``
SE); the third attempt passed pin access and ended its 30 iterations at
9,467 violations (4,826 shorts, 2,555 end-of-line keep-outs, 1,091 metal
spacing), most of them in the write port's channel west of the bank array
and many against VSS and VDD_SW, though the first ECO's route of every net
had left 0 there. The stage then fell back to a route of every net, as
written.

The fallback route of every net ended at 9,468 violations too, where the
first ECO's route of every net, from the same kind of start, had ended at
0; the cause was not found in this pass. The partition's second ECO pass
was therefore cut back to the Vt swaps alone (setup.tcl, "ECO SECOND
PASS"), which change no wire: from the first ECO's database and
extraction, 109 cells to SLVT, setup -97.2 -> -10.2 ps at SS, hold
unchanged at -12.7 ps at FF, 0 markers. The 360 delay cells and 13
repeaters that it had chosen are not in the layout.

``signoff run -j 8 --record`` of the partition on its final layout (flow
of 8c404df; the run was started by hand beside the top's layout stages,
with the pending list of that commit) ended ``SIGNOFF FAIL izoard_sw``:
23 passed; ir failed only because its pending row no longer failed, and
clocks failed on clock slew; slack and electrical open.

.. list-table::
   :header-rows: 1

   * - item
     - fifth pass (802f055)
     - this pass
   * - IR, VDD_SW / VSS
     - 0.62 / 0.53%
     - 0.29 / 0.32% (2.02 / 2.21 mV), within this level's 0.4%: met, row
       removed
   * - setup at SS
     - -6.7 ps, 2 endpoints
     - -10.2 ps, 1 of 51,406 endpoints (``u_write_port.data_lane_q`` into
       ``u_bank1_lo`` write data bit 79)
   * - hold at FF
     - -9.3 ps, 11 endpoints
     - -12.7 ps, 96 of 51,390 endpoints (write-lane bank data registers
       into their neighbours' scan inputs); -4.8 ps at TT on 12
   * - slew over 320 ps at SS
     - 25 pins, worst 341 ps
     - 46 pins, worst 548 ps (a write-lane bank data register's D)
   * - port skew at SS, clock slew at TT
     - 46 ps, 59 ps
     - 39.7 ps (limit 47), 62.6 ps on 2 of 24,518 pins (limit 60)
   * - power
     - 79.6 mW
     - 80.4 mW (estimate: typical-only SRAM Liberty)
   * - DRC, LVS, routing, equivalence, gate-level runs, mutants
     - pass
     - pass

The grid plan closed the partition's IR drop. Its slack, slew and clock
slew are worse than the fifth pass's: the first ECO's route of every net
moved the slack it had fixed (setup +2.0 -> -97.2 ps, put back to -10.2 ps
by swaps only), and the second ECO's delay cells and repeaters could not
be routed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage, 14 threads
     - setup WNS at SS
     - hold WNS SS / FF
     - notes
   * - tree
     - -4.4 ps
     - +22.3 / +3.0 ps
     -
   * - global route
     - +2.7 ps
     - +20.1 / -13.1 ps
     - overflow 0
   * - detailed route, extracted
     - -3.2 ps
     - +21.6 / -6.9 ps
     - 0 markers
   * - ECO, extracted
     - -4.7 ps
     - +17.5 / +5.5 ps
     - registers 63.7 ps before the partition's mean clk arrival on the
       extraction, 7.6 ps after it with 3 delay buffers; 36 SLVT swaps,
       101 delay cells, one route retry (DRT-1231), 490 router markers
   * - second ECO, extracted
     - +0.3 ps
     - +17.5 / +6.1 ps
     - 11 SLVT swaps, 1 delay cell, one route retry, 5 router markers

``signoff run -j 8 --record`` of the top on the same layouts ended
``SIGNOFF FAIL izoard_mre``: 23 passed; slack and electrical failed only
because their pending rows no longer failed (both rows are removed:
setup +5.7 ps and hold +2.9 ps in every mode and corner, no slew pin over
the limit), and clocks failed on one pin; ir, levels and goals open.

- Clock slew 96.3 ps at TT at ``u_reset_sync.stage1_reg``, a register of
  the south band at (48.8, 2.2) um that hangs directly on a branch net of
  the west tap tree driven from (8.5, 69.9) um. Not mended in this pass.
- IR: VDD 1.06%, VDD_SW 0.69%, VSS 2.06% (14.4 mV at ``u_sw`` (91.1,
  172.1) um), the same centre-line effect as in the fifth pass, so the
  ``tool:`` row stays after this retry.
- Goals: ``width_um`` and ``height_um`` are still not measured (the run
  measures ``die_width_um`` 172.0 and ``die_height_um`` 344.0 um;
  ``die_area_um2`` 59,168 passes).
- DRC, LVS, routing, equivalence, gate-level runs, mutants, coverage:
  pass. Power 94.0 mW.

Flat timing and the project's checks
------------------------------------

``make -k checks`` on the final netlists and databases (flow of 8c404df):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - mean clk arrival, partition minus top, SS / FF
   * - func, iso
     - -10.2 ps (the partition's write port into bank 1)
     - -12.7 ps (the partition's write-lane scan inputs)
     - -9.8 / -3.0 ps
   * - shift
     - met
     - -1.9 ps (inside the partition, ``u_slot_manager``)
     - -14.5 / +3.0 ps (over the 10 ps limit at SS)

In shift, 39,885 endpoints are unconstrained and the partition's mean
arrival is taken over 2,619 of its 23,964 registers: OpenSTA passes no
clock edge through a clock gate whose enable is held at 1 (shift holds
``scan_en`` at 1), so the flat check's shift figures cover only the
registers that no gate holds. This weakness of the project's own check
was found in this pass by reading its figures; the fifth pass's shift
figures rest on the same limit. Sign-off times those registers in shift.

- ``check-ir-spread`` (estimate, the partition's 80.4 mW spread over its
  675 VDD_SW and 660 VSS via arrays): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%,
  within 2.0%.
- Scan shift: all 22 chains (27,716 flops, longest 1,410, 4,262 shift
  cycles) pass.
- Four-state reset: 17 control outputs known at all 8,193 samples.
- Isolation: every clamped output low at all 1,692 samples with each
  ``u_sw`` output forced unknown; 196 decisions while isolated, 300 in all,
  as predicted.
- Utilization: the engine 52.5% of its core, the partition 62.7% of its
  own; 459 of 100,303 standard cells SLVT (0.5%).
- ``make handoff`` built every view and read it back (doc/integration.rst,
  "pass 6").

Sign-off on the updated pending list
------------------------------------

After the rows were updated, the checks they name were run again on the
same layouts (``signoff run -j 6 --only``, ``--out
build/signoff/izoard_sw_2`` and ``izoard_mre_2``, not recorded):

- ``izoard_sw`` (ir, clocks, slack, electrical): ``SIGNOFF PARTIAL``; ir
  passes; slack, clocks and electrical open with the figures above.
- ``izoard_mre`` (ir, clocks, slack, electrical, goals): ``SIGNOFF
  PARTIAL``; slack and electrical pass; ir, clocks and goals open.

A whole run of either level on the updated list was not made in this
pass.

Next
----

- Find why the partition's second ECO could not be routed, incrementally
  or in full, where the first ECO's route of every net ended at 0: its
  violations lie mostly in the write port's channel, many against VSS and
  VDD_SW, so the cut-back straps and their leftover shapes are the first
  suspect.
- Keep new delay cells off the registers they sit beside (placement
  padding): the DRT-1231 stops were on scan pins of untouched registers
  next to new cells.
- Choose the first ECO's cells with margins that cover the shift of a
  route of every net (setup moved by 99 ps on one bank write-data net).
- A leaf buffer for the top's reset synchronizer in the south band, and
  the partition's two clock-slew pins.
- The flat check's shift mode times only registers that no clock gate
  holds.
