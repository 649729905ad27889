Fifteenth pass
==============

This pass takes the fourteenth pass's partition (the layout of 6a42c4d)
through two more ECO passes and signs both levels off again. The RTL is
unchanged. The flow is that of 290eea1: the third ECO pass (``eco3``)
delays the branches of the register tree whose port registers were clocked
early and moves two clock buffers off a shared ground rail, puts delay
chains where hold is short, and routes every data net again along its kept
guide; the fourth (``eco4``) swaps cells near setup misses to SLVT, adds
delay chains where the third pass's route left hold short, and routes the
same way. The partition's final stage now reads ``eco4``.

Machine and tools
-----------------

``build/machine.txt``, written by ``scripts/machine.sh`` at the start of
the run's make step:

.. code-block:: text

   date: 2026-12-26 00:46 UTC
   cpu: AMD EPYC, family 25, model 1, 15 CPUs
   memory: 47 GiB
   os: Debian GNU/Linux 13 (trixie)
   openroad: 26Q2
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   klayout: KLayout 0.30.8

How the run was made
--------------------

The fourteenth pass's clone beside the lock, moved to 290eea1, with
``build`` linked to that pass's build folder. This is not a clean run
from an empty build folder, and not the ``make signoff`` target in one
piece; each step below was the target's own command:

1. ``eco3`` and ``eco4`` were run by hand with the stage's own command and
   environment (``flow/common/eco.tcl``, ``ECO_SOURCE``/``ECO_STAGE``, 14
   threads, the flow's ``LAYOUT_THREADS``) in a scratch build folder that
   held links to the run's ``eco2`` database and extraction, while the
   third pass's settings were being found. Their databases, extractions,
   logs and reports were then copied into the build folder, and their
   stamps written by make's own stamp step (``make
   build/izoard_sw/stamps/eco3``, then ``eco4``), so that make took them as
   built. The scripts and settings that made them are those of 290eea1.
2. The same stamp step was run for ``eco`` and ``eco2``, whose stamps
   changed only because ``flow/common/eco.tcl`` did: the new steps run only
   where the third and fourth passes set their variables, and the setup
   margin of the SLVT swaps defaults to the old 0 ps, so those two stages
   would give the same databases. They were not run again.
3. ``make -j2 final`` (partition final, GDS and views, then the top from
   synthesis, since the top reads the partition's views).
4. The partition's sign-off, ``signoff run -j 8 --record
   signoff/izoard_sw.toml --out build/signoff/izoard_sw``, by hand as soon
   as the partition's GDS was written, beside the top's layout.
5. The top's sign-off, then ``make checks`` and ``make handoff``.

A clean ``make signoff`` at 290eea1 runs the same stages in the same
order and at the same thread counts.

Partition ECO passes
--------------------

Flow figures (``build/izoard_sw/reports/*_figures.txt``): setup at SS and
hold at SS and FF in ps on the stage's own extraction, with ``scan_en``
held low; area in um2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - area
     - minutes
   * - second ECO (fourteenth pass)
     - +0.5
     - +1.3
     - -19.3
     - 15,760
     - 5.5
   * - third ECO
     - -4.8
     - -8.3
     - -3.1
     - 15,767
     - 31.2
   * - fourth ECO
     - +11.2
     - -1.2
     - +0.6
     - 15,769
     - 30.1
   * - final
     - +11.2
     - -1.2
     - +0.6
     - 15,769
     - 2.8

Third pass. On the second pass's extraction the early-branch step found
four branches whose port registers lay more than 38 ps before the
registers' mean and all of whose registers lay at least 20 ps before it,
and tried its masters on each, least delay first:

.. code-block:: text

   branch (registers, on ports, earliest)                       kept        ports from the mean (trial)
   clkbuf_0_gen_mirror[1].u_mirror_port.u_out_gate_split_1_clk  BUFx2       28.5 ps (was 38.2)
     (29, 29, 38.2 ps)
   clkbuf_leaf_30_clk_regs (2, 2, 60.0 ps)                      HB3xp67     29.5 ps (was 60.0)
   clkbuf_3_6_0_clk_regs (240, 22, 45.7 ps)                     BUFx2       26.9 ps (was 45.7)
   clkbuf_3_5_0_clk_regs (270, 70, 60.9 ps)                     HB3xp67     31.0 ps (was 60.9)

The branches' output setup stayed at 33.1 ps or more on each trial. The
rail step moved ``clkbuf_3_4_0_clk`` up and
``clkbuf_2_2__f_u_punt_port.u_out_gate_split_5_clk`` down by two rows.
The hold step then chose 83 delay cells for inputs under 6 ps.

Its route was tried three ways:

- Incremental (its 89 new and moved cells, 121 beside them, 398 nets).
  The first attempt stopped on five pins without access points
  (DRT-1231), on scan-enable, scan-in and data pins of copy-engine, copy
  queue and mirror registers that no change had touched, the same five as
  in the fourteenth pass's trial. With those cells' nets taken out, the
  second attempt fell from 1,690 violations to 390 by its fourth iteration
  and stayed at 390 to its thirtieth, most of them shorts and end-of-line
  keep-outs in the write port's channel by the west edge (x under 20 um).
  The stage then began its fallback, a route of every net on fresh global
  guides, which was stopped, since such a route moved the slack in earlier
  passes.
- Incremental, with the wires of every net that the router's report named
  taken out after each attempt: the next attempt ended with the same 390
  violations at the same places, twice, and the trial was stopped.
- Every data net along its kept guide, with the wires of clock nets that
  no change touched kept, as the first pass routes (the stage as
  committed): no violation after 30 iterations.

On its extraction every port register lay within 37.4 ps of the mean
(a probe script outside the tree, with the ECO's own port-register and
clock-arrival measures), but the
HB3xp67 behind ``clkbuf_3_5_0_clk_regs`` read 81.2 ps at SS and 51.2 ps
at FF, and hold was under 0 ps at five inputs of the configuration
request registers under it (``scripts/hold_probe.tcl``'s measure, with
the extraction read before the constraints: SI of ``req_data_q[14]``
-8.3 ps from a lane 1 input register on the same scan chain, D of
``req_data_q[40]`` -6.8 ps from ``cfg_data[40]``, and three more to
-0.2 ps). Setup was -4.8 ps at mirror port 1's ``out_data[156]``, +0.5 ps
before the route.

Fourth pass. It swapped 2 cells to SLVT (setup +13.0 ps on the
extraction before routing) and chose 41 delay cells for inputs under 8 ps.
A trial with an incremental route of its changes (7 delay cells at a 3 ps
margin) stopped on a pin without an access point in each of its first two
attempts (``u_stripe_arbiter.rd_data[257]_reg/SE``, then a copy engine's
scan enable), and its third ended with 160 violations from its third
iteration to its thirtieth, most on the nets that the retries had taken
out; its timing was +13.0 ps of setup and +4.1 / +3.5 ps of hold, but it
could not be used. The stage as committed routes every data net again
and ended with no violation; the flow then read one hold miss, -1.2 ps
at SS at ``u_regs.req_data_q[52]_reg/D``.

Partition sign-off
------------------

``signoff run -j 8 --record signoff/izoard_sw.toml`` (1,655 s):

.. code-block:: text

   FAIL  slack   hold/func/SS: -0.00256 ns (at least 0), cfg_data[52] to u_regs.req_data_q[52]_reg/D;
                 1 of 51437 endpoints miss (TT -0.54 ps, the same endpoint; FF +0.57 ps; shift mode the same)
   PASS  clocks  port_skew/func/SS/clk 37.1 ps (at most 47.15), gen_mirror[1].u_mirror_port.out_data[88]_reg
                 at 0.3841, mean 0.4212; TT 30.8 ps, FF 27.3 ps; clock slew 49.7 ps at TT
   PASS  ir      drop/VSS 0.277% (1.94 mV at clock_u_punt_fifo_u_ram_u_ram2_wclk), drop/VDD_SW 0.268%
   SIGNOFF FAIL izoard_sw (not signed off): 26 passed; failed: slack

Setup passes at +11.2 ps (SS), electrical, drc, lvs, routing, equiv,
gatesim, crossings and mutants pass, and power is 81.0 mW. Against the
fourteenth pass, hold went from -19.3 ps at FF on 4 endpoints to -2.6 ps
at SS on one, port skew from 60.9 to 37.1 ps and the VSS drop from
0.331% to 0.277%. The one miss is an input path: ``cfg_data[52]``
through its input buffer and one HB1xp67 that the fourth pass added, to
a register under the branch that the third pass put behind an HB3xp67
(81.2 ps of cell delay at SS on the extraction).
Sign-off times the port from
``gen_copy[2].u_copy_queue.gen_entry[6].entry_q[68]_reg``. The fourth pass
chose the chain for a miss under its 8 ps margin on the third pass's
extraction; after its own route the flow read -1.2 ps there and sign-off
-2.6 ps.

Top layout
----------

The top was laid out again from synthesis, since it reads the partition's
new views. Flow figures as above:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - area
     - minutes
   * - tree
     - -35.0
     - +26.8
     - -3.0
     - 2,129
     - 6.6
   * - global route
     - -8.2
     - -3.3
     - -31.4
     - 2,156
     - 0.9
   * - detailed route
     - -11.6
     - -1.6
     - -14.4
     - 2,156
     - 4.1
   * - first ECO
     - -4.5
     - +31.0
     - +4.9
     - 2,168
     - 6.8
   * - second ECO
     - -4.3
     - +31.0
     - +8.7
     - 2,169
     - 6.8
   * - final
     - -22.9
     - +31.0
     - +8.7
     - 2,169
     - 0.5

The first ECO swapped 56 cells to SLVT and added 203 hold delay cells,
the second swapped 7 more and added 9. The final stage's -22.9 ps is the
``scan_en`` input of ``u_sw``, which the flow times with ``scan_en`` free
and sign-off holds by case analysis; its worst functional paths are
``u_lane0.wr_eop`` at -4.3 ps and ``u_lane1.forward_open_q`` at -1.8 ps.

A fifth ECO pass, trial
-----------------------

To mend the last hold miss without moving the slack again, a fifth pass
was tried by hand on the fourth pass's database in a scratch folder, with
a scratch copy of the flow (not committed): the fourth pass's settings at
a 4 ps margin and an incremental route of its changes, and a retry that
takes out only the net of a pin without an access point instead of every
net of its cell. It chose one delay cell and routed 7 nets again. Its
first attempt stopped on two such pins (a lane 0 bank register's data
input and a copy queue register's scan enable), its second on a third
(a lane 1 bank register's scan enable), none of them on a net that the
pass had changed; the trial was stopped in its third attempt to free the
machine for the run's checks. On these databases, an incremental detailed
route has not once ended clean in this pass or the last.

Top sign-off
------------

``signoff run -j 8 --record signoff/izoard_mre.toml``, by hand once the
top's GDS was written, beside ``make checks``:

.. code-block:: text

   FAIL  levels  izoard_sw: build/signoff/izoard_sw/report.json says FAIL
   SIGNOFF FAIL izoard_mre (not signed off): 28 passed; failed: levels

Every other check passes: setup +5.2 ps at SS and hold +9.0 ps in every
mode, port skew 15.0 ps, clock skew 39.7 ps, power 94.8 mW, drc and lvs.
The ir check reads VDD 1.131%, VDD_SW 0.700% and VSS 2.073% against 2.1%,
the last at ``u_sw`` (91.091, 172.113), where the check draws the
partition's whole current.

Project checks
--------------

``make -j2 -k checks`` (290eea1, the layout above):

.. code-block:: text

   PASS reset-check izoard_mre: 17 control outputs known at all 8193 samples over 506 clk cycles from reset
   PASS isolation-check izoard_mre: every clamped output low at all 1692 samples with each u_sw output forced
        unknown; 196 decisions while isolated (42 sampled) and 300 in all as predicted
   PASS utilization izoard_sw: 63.2%; izoard_mre with izoard_sw: 52.9%; SLVT 0.3% of 103492 standard cells (341)
   PASS ir-spread: VDD 1.21%, VDD_SW 1.06%, VSS 1.11% (estimate, u_sw's 81.0 mW over its via arrays)
   PASS flat-timing func, iso, shift: no negative setup or hold slack at slow and fast; func setup +3.1 ps at SS
        (pwr_iso_en to u_lane0.wr_eop_reg/D), hold +7.0 ps; 0 unconstrained endpoints
   PASS scan-shift izoard_sw: 18 chains, 24484 flops, longest 1410 (4262 shift cycles at 4.0 ns)
   PASS scan-shift izoard_mre: 22 chains, 27720 flops, longest 1410 (4262 shift cycles at 4.0 ns)

Flat timing passes where the partition's sign-off fails: over both
levels the partition's ``cfg_data`` inputs are timed from what drives them
in the top, not from the partition's port budget, and no hold path is
under 7.0 ps. The partition's miss is against that budget, which its own
sign-off holds it to.

Hand-off
--------

``make handoff``, alone, after the top's sign-off: every read-back (three
modes, three corners) and the flat timing pass, 12 of the 32 interfaces
differ from flat timing by more than 10 ps (13 in the fourteenth pass),
24 rows are timed in one view only, and the UPF is written with 2
differences from the power intent, as before.

What is open
------------

- The partition's hold at ``cfg_data[52]`` to ``u_regs.req_data_q[52]``
  (-2.6 ps at SS against its port budget). A pass that mends it must not
  route every net again, which moved hold by up to 14 ps here, and the
  incremental route does not end clean on these databases: its pins
  without access points are the limit to remove first.
- The third pass puts a branch of 270 registers behind an HB3xp67 (81.2 ps
  of cell delay at SS) to bring its 70 port registers into the port-skew
  window, and hold into that branch then needs chains; a tree that clocks
  the port registers near the mean from the start would need neither.
- This is not a clean run from an empty build folder, and the global
  route's legalization cliff that a second machine showed at 6457d72 is
  not removed.
