Seventh pass
============

The partition's route stage of the sixth pass (flow of 8c404df; its
database and extraction kept in the build folder) was taken through new
trials of its first ECO, to find why the sixth pass's ECO moved the slack
it had fixed and why the second pass could not be routed. The top was
rebuilt on the partition's new views with a buffer for its stray reset
synchronizer, and the flat timing check was mended for the shift mode.

Why the sixth pass's ECO moved its slack
----------------------------------------

Three causes were found, each from a report or a probe of this pass.

- Setup, -97.2 ps at ``u_bank1_lo/wd_in[79]``: the hold chain at that pin
  was an HB1xp67, costed at 20 ps at the slow corner for a register's
  load, but a macro's data input is 5 fF (the SRAM view), and the cell
  drove it in 72 ps. The other bank 1 write-data misses (-46.7 ps and
  down) had the same cause.
- Hold, -12.7 ps on 95 endpoints: ``scripts/hold_probe.tcl`` on the route
  stage's and the ECO's extraction compared each endpoint's hold slack
  before and after the ECO's route of every net. Endpoints without a new
  cell moved by up to -30 ps; 5% of the write port's bank 2 registers by
  more than -19.6 ps, against -1.6 to -4.8 ps at the 5% point elsewhere.
  Every endpoint that failed after the ECO but 3 had had more than the
  ECO's 6 ps margin before it. The route of every net had routed the tree
  again, and the clocks of the bank 2 registers came later (one pair: 68
  ps between the launching and capturing registers' clocks at FF).
- The second pass's route: ``scripts/route_probe.tcl`` takes the wires out
  of 20 two-pin data nets of a routed database, changes nothing else, and
  routes. On the route stage's database it stopped within the first
  fifth of its first iteration on pins without access points (DRT-1231:
  ``gen_copy[0].u_copy_queue`` ``entry_q[67]`` D, then a write-lane bank
  register's SE). A probe of the same kind on the first ECO's database (an
  earlier form of the script, with the stage's layer adjustments left
  out) stopped likewise, on ``bank_data_q[9]`` SE and ``gen_copy[1]``
  ``entry_q[45]`` SI, the pin on which the sixth pass's second ECO had
  stopped too. Whether the stopping pins lie on the nets taken out was not
  checked. So the router does not route a few data nets again among data
  wires that it reads back, whatever the ECO changes; with only the
  tree's wires read back (trials C to D2 below) it routed every data net to
  0 markers each time. The partition's second
  pass therefore stays a pass of Vt swaps.

Trials of the first ECO
-----------------------

Each trial started from the sixth pass's route database and extraction
(setup +2.0 ps at SS, hold -26.2 ps at FF), ran at 7 threads, two at a
time, and routed every data net again. Figures are the stage's own, on its
extraction at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - trial
     - tree wires
     - hold margin, macro / register
     - chosen
     - setup
     - hold at FF
     - slew pins over 320 ps at SS
   * - sixth pass
     - routed again
     - 6 / 6 ps
     - 735 delay cells, 5 BUFx4
     - -97.2 ps
     - -12.7 ps
     - 46 (sign-off)
   * - A
     - routed again
     - 6 / 12 ps, macro pins driven by a BUFx2
     - 2,950 delay cells, 44 BUFx4 (nets over 256 ps)
     - -257.6 ps
     - -9.9 ps
     -
   * - C
     - kept
     - 6 / 8 ps, macro pins driven by a BUFx2
     - 1,346 delay cells, 44 BUFx4 (nets over 256 ps)
     - -31.7 ps
     - -7.3 ps (1 endpoint; 5 under 0)
     - 129
   * - D1
     - kept
     - 12 / 8 ps
     - 1,652 delay cells, 5 BUFx12f (nets over 320 ps), 1 leaf moved
     - -104.6 ps
     - -6.1 ps (a scan input; scan enables to -6.6 ps with scan_en free)
     - 54
   * - D2, taken
     - kept
     - 12 / 10 ps
     - 2,454 delay cells, 5 BUFx12f, 1 leaf moved
     - +2.8 ps
     - -22.2 ps (3 mirror-port valid registers' data inputs; -6.8 ps on a
       scan input)
     - 56

Trial A's route of every net, the tree included, put bank 1's write data
at -257.6 ps: BUFx4 repeaters halfway along the write port's long nets had
taken over loads that an INVx4 or BUFx5 had driven, each 70 to 86 ps into
up to 61 fF, and the route moved the rest. Keeping the tree's wires (C)
held hold within 7.3 ps of its margin on every endpoint, where the sixth
pass had 95 endpoints down to -12.7 ps, and the router ended at 0
violations with the tree's wires read back. Its setup miss was the same
repeaters' (``eco_slew_21`` and ``eco_slew_12`` on the path to
``wd_in[79]``), and its slew pins rose to 129, most of them at the write
port's bank data registers, whose lane input nets the repeaters skip for
their loads' hold (the guard of 60 ps).

D1 and D2 differ only in the register margin, yet D1's route sent the
write port's lane-select net (``_080545_``, an INVx4 with 62.7 fF) round
the channel, 187 ps of wire at 561 ps of slew, and bank 1's write data
lost 104.6 ps; D2's did not. A route of every data net thus still moves
single nets by tens of picoseconds; only the tree is held. D2's hold
misses at three mirror-port valid registers (``gen_mirror[0]`` and ``[1]``
``skid_valid_q``, ``gen_mirror[1]`` ``out_valid``; -18.9, -11.6 and
-11.5 ps on the route's extraction already) are the ECO's own choice: a
chain for the miss and the 10 ps margin (an HB4xp67 and an HB1xp67, 78 ps
at SS) with the 20 ps guard would have cost more than their 66 to 90 ps of
setup slack, so they were left ("5 inputs left for their setup"), where
D1's 8 ps margin still fitted. A chain for the bare miss would have
fitted; the ECO does not yet fall back to one. The scan-enable pins that
D1 lists are held constant in both sign-off modes, so sign-off does not
time them. ``gen_copy[2].u_copy_queue`` ``entry_q[44]`` SI missed by -6
to -7 ps in C, D1 and D2 alike.

D2 was taken (``eco_hold_register_margin`` 10) and its database copied
into the build folder as the stage's result after its stamp was updated;
the partition's first ECO runs at 7 threads in the Makefile, as the
trials did, so that make repeats it. The second pass found nothing to
swap (setup +2.8 ps) and left hold at -22.2 ps at FF.

Partition sign-off
------------------

``signoff run -j 8 --record`` of the partition on its final layout (flow of
1d917c5; started by hand beside the top's layout stages, with the pending
list of that commit, whose rows still gave the sixth pass's figures) ended
``SIGNOFF OPEN izoard_sw``: 24 passed; open: slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - sixth pass (8c404df)
     - this pass
   * - setup at SS
     - -10.2 ps, 1 endpoint
     - +2.8 ps, met in every mode and corner
   * - hold at FF
     - -12.7 ps, 96 endpoints
     - -18.6 ps, 4 of 51,390 endpoints (53.4 ps in all), all from input
       ports: ``mir0_ready`` and ``mir1_ready`` into three mirror-port
       valid registers (-18.6, -16.2, -15.4 ps) and ``scan_in[16]`` into
       ``gen_copy[2].u_copy_queue`` ``entry_q[44]`` SI (-3.1 ps); -3.4 ps
       at TT on 2
   * - slew over 320 ps at SS
     - 46 pins, worst 548 ps
     - 56 pins, worst 474.5 ps (``bank_data_q[78]`` D of write lane 1);
       30 at TT, 26 at FF
   * - clock slew at TT
     - 62.6 ps on 2 pins
     - 129.2 ps on 3 of 24,518 pins (``u_write_port.gen_lane[1]``
       ``in_data_q[119]`` CLK)
   * - port skew
     - 39.7 ps
     - 50.7 ps at SS against 47.15 (4 of 1,576 port registers,
       ``gen_mirror[0].u_mirror_port.out_valid`` after the mean)
   * - IR, VDD_SW / VSS
     - 0.29 / 0.32%
     - 2.20 / 2.11 mV, 0.31 / 0.30%, met
   * - power
     - 80.4 mW
     - 80.4 mW (estimate: typical-only SRAM Liberty)
   * - DRC, LVS, routing, equivalence, gate-level runs, mutants, coverage
     - pass
     - pass

Setup is closed; hold is down to four endpoints, left by the ECO's own
choice above. The clock figures are the route stage's tree, which the
first ECO now keeps: on the route stage's own extraction
``in_data_q[119]`` CLK already read 128.1 ps at SS (133.8 ps on the final
extraction), on a leaf net of lane 1's input gate with 28.4 fF of wire
and 13 loads, which the ECO's leaf move skipped because not all its loads
are registers; ``gen_mirror[0]`` ``out_valid`` CLK arrived at 499.8 ps at
SS on the route's extraction, late already. In the sixth pass the ECO's
route of the tree had mended both by chance (62.6 ps, 39.7 ps) and moved
hold instead.

Top sign-off
------------

``signoff run -j 8 --record`` of the top on the same layouts, with the
``izoard_mre:clocks`` row removed beforehand, ended ``SIGNOFF OPEN
izoard_mre``: 26 passed; open: ir, levels, goals.

- The tree stage buffered ``u_reset_sync.stage1_reg`` (106.5 um from its
  driver, a BUFx4 at (29.1, 35.7) um), and clocks passes: no register
  clock pin over 60 ps.
- Setup +6.0 ps and hold +0.5 ps in every mode and corner; no pin over the
  slew limit. Stages: tree -9.4 ps, global route +0.8 ps (overflow 0),
  route -9.1 ps (0 markers), ECO -2.8 ps with 2 clock balance buffers, 116
  SLVT swaps and 107 delay cells (101 markers after 2 route retries),
  second ECO 0.0 ps with 22 swaps and 3 delay cells, 0 markers. DRC, LVS
  and routing pass on the final layout.
- IR: VDD 7.41 mV (1.06%), VDD_SW 4.86 mV (0.69%), VSS 14.4 mV (2.06%) at
  ``u_sw`` (91.1, 172.1) um, the centre-line effect of the fifth and sixth
  passes, retried and unchanged, so the ``tool:`` row stays.
- Levels: the partition's run is open. Goals: ``width_um`` and
  ``height_um`` are still not measured by the command.
- Power 94.0 mW.

Flat timing and the project's checks
------------------------------------

``make -k checks`` on the final netlists and databases (flow of 1d917c5),
with the flat check reading the sequential libraries that
``scripts/gate_arc_lib.py`` writes (the clock gates' clock arc without its
enable condition; commit 707f1d7). On the sixth pass's layouts that change
alone had turned the shift figures from 39,885 untimed endpoints, hold
-1.9 ps and an arrival gap of 14.5 ps at SS into 0 untimed endpoints, hold
-12.7 ps (the partition's write-lane scan input, as its own sign-off read)
and 9.8 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - mean clk arrival, partition minus top, SS / FF
   * - func, iso
     - +2.8 ps (inside the partition, ``gen_mirror[2]`` ``out_data[204]``)
     - +0.9 ps (``tap1_meta[57]`` into ``u_lane1``)
     - -0.9 / +1.7 ps
   * - shift
     - met (+417.8 ps)
     - +0.9 ps
     - -0.9 / +1.7 ps

All three modes pass, with 0 unconstrained endpoints. The partition's
four hold misses at sign-off all start at its input ports and their
budgets; from the top's real paths they meet hold.

- ``check-ir-spread`` (estimate, the partition's 80.4 mW spread over its
  675 VDD_SW and 660 VSS via arrays): VDD 1.26%, VDD_SW 1.05%, VSS 1.01%,
  within 2.0%.
- Scan shift: all 22 chains (27,716 flops, longest 1,410, 4,262 shift
  cycles) pass; the partition alone, 18 chains and 24,480 flops.
- Four-state reset: 17 control outputs known at all 8,193 samples.
- Isolation: every clamped output low at all 1,692 samples with each
  ``u_sw`` output forced unknown; 196 decisions while isolated, 300 in all,
  as predicted.
- Utilization: the engine 52.7% of its core, the partition 63.0% of its
  own; 447 of 102,079 standard cells SLVT (0.4%).
- ``make handoff`` built every view and read it back (doc/integration.rst,
  "pass 7"): 32 interface checks, 24 differ by more than 10 ps, as in the
  sixth pass. Its flat side still reads the kit's sequential libraries, so
  its ``shift`` rows time only ungated registers; not changed in this pass.

Next
----

- Partition hold: when a chain for an endpoint's miss and margin does not
  fit its setup slack less the guard, fall back to a chain for the miss
  alone (this would have fitted the three mirror-port valid registers).
- Partition clocks: the route stage's tree now reaches sign-off unchanged,
  so its weak nets must be mended in the ECO: route again, with a moved or
  added leaf buffer, the tree nets whose register pins read more than the
  limit (the leaf of lane 1's input gate at 128 ps on the route's
  extraction was skipped because not all its loads are registers), and
  look at the late ``gen_mirror[0]`` ``out_valid`` leaf for port skew.
- Partition slew: the write lanes' input nets to their bank data
  registers, skipped by the repeaters for their loads' hold; a repeater
  per cluster of loads, with delay cells at the loads it speeds up.
- The hand-off read-back's flat side in ``shift`` (gated registers).
- A whole run of each level on an updated pending list, then release 1.0.
