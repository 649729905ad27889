Thirteenth pass
===============

This pass changes the ECO and final stages, after the twelfth pass's
sign-off showed misses at the partition's inputs that the flow had judged
met, and then runs ``make -j2 signoff`` from a clean checkout in an empty
build folder with an empty HOME. RTL, constraints and every stage up to
the detailed route are those of the twelfth pass.

Machine and tools
-----------------

``make machine`` (scripts/machine.sh), the first line of the run:

.. code-block:: text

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

``git clone`` of main at 2aa6e8d into an empty folder, then
``make -j2 signoff`` with HOME set to an empty folder, at 06:01. The
checkout was moved forward three times, each time before any stage that
reads the changed files had started:

.. list-table::
   :header-rows: 1

   * - time
     - checkout
     - files changed
     - state of the run
   * - 06:46
     - b39ec55
     - flow/common/eco.tcl, flow/common/final.tcl, the ECO sections of
       flow/izoard_sw/setup.tcl
     - partition in its global-route stage
   * - 06:49
     - bd88444
     - the ECO section of flow/izoard_mre/setup.tcl
     - partition in its global-route stage
   * - 08:55
     - f341dca
     - flow/common/eco.tcl, the ECO sections of both setup.tcl
     - the partition's ECO stage had spent an hour in its incremental
       global route (below); ``make -j2 signoff`` was stopped and started
       again, and ran that stage again from the route stage's database

The stamps follow the content of each stage's inputs (scripts/stamp.py),
and the ECO sections of setup.tcl are stamped apart from the rest, so no
stage that had run read a changed input: the layout is the one that a
clean ``make signoff`` of f341dca builds. Synthesis, placement, the tree,
global and detailed route of the partition gave the twelfth pass's
figures to 0.1 ps (tree +7.5 / -5.5 ps, first global route -117.4 ps,
end of global route -40.9 / -10.2 ps).

Reference register of the port budgets
--------------------------------------

The constraints time every port from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when they are read. The ECO and
final stages read them before the extraction, so the choice was made
without wire parasitics. ``scripts/reference_probe.tcl`` on the twelfth
pass's final databases:

.. list-table::
   :header-rows: 1

   * - level, read
     - reference register
     - arrival - mean, SS / FF
     - worst hold at FF from the ports probed
   * - izoard_sw, before the extraction
     - ``u_stripe_arbiter.rd_data[131]``
     - +31.9 / +25.3 ps
     - ``sw_rst_n`` removal -3.1 ps; ``cfg_data[3]`` -7.2 ps
   * - izoard_sw, after it
     - ``u_regs.resp_value_q[195]``
     - +0.2 / -0.0 ps
     - ``sw_rst_n`` removal -25.3 ps; ``cfg_data[3]`` -29.4 ps
   * - izoard_mre, before the extraction
     - ``u_config.cfg_addr[10]``
     - -9.4 / -10.3 ps
     - ``tap1_data[249]`` -14.1 ps
   * - izoard_mre, after it
     - ``u_lane0.stage3_data_q[143]``
     - -0.6 / +0.6 ps
     - ``tap1_data[249]`` -4.8 ps

Sign-off, which chooses the register on its own extraction, read -26.4
and -30.5 ps at the partition and -5.3 ps at the top. So the partition's
ECO had judged its input hold 25 ps better than sign-off and added no
chain there, and the top's had judged it 9 ps worse and left the misses
for their setup. The ECO and final stages now read the extraction first,
then the constraints, then the extraction again for the constraints'
loads (b39ec55). The global-route and route stages still read the
constraints before any parasitics; their reference drifts too (56 ps in
the partition's global route, runs/signoff-12.rst), which this pass
leaves.

Incremental global route of the ECO
------------------------------------

With the reference corrected, the partition's first ECO chose 2,841 hold
delay cells, 498 more than the twelfth pass's, most of them at the
configuration inputs and at scan-chain heads beside the ``scan_in``
pins. Its incremental global route then did not end: the clean run's
stage spent 62 minutes in it and a trial on the same database 92 minutes
before each was stopped, and gdb showed FastRoute's maze routing under
``GlobalRouter::endIncremental``. A trial without the port register
leaves below was still there after 22 minutes, when it was stopped, so
the new clock nets are not what holds it; the added delay cells'
congestion is the likely cause, which no congestion map confirmed. With ``-congestion_iterations 10
-allow_congestion`` the route ended in 39 s with congestion left, and the
detailed router's first iteration progressed as in the twelfth pass
(36,237 violations at 90% against 41,924 at 100% there). Both levels now
set ``eco_groute_iterations`` to 10 (f341dca).

Port registers on their own leaf
--------------------------------

Sign-off holds every register on a port path within 5% of the period
(47.15 ps) of the mean clock arrival. In the twelfth pass mirror port 0's
valid registers were 78 to 85 ps after it, behind two wire repeaters of
their branch, and about twenty other port registers, most of them
scan-chain heads on the ungated leaves along the south edge, 38 to 62 ps
after it. Every ungated leaf near those heads is as late, and the gated
leaves near them belong to other clock gates, so no register can move to
a neighbouring leaf. The first ECO now gives the late port registers of
a leaf a new leaf buffer beside them, fed from the old leaf's input net
or up to three levels higher, at the level whose trial arrival (without
the new wires) comes nearest the mean, if it is within 38 ps
(``eco_port_clock_limit``) and their setup covers the shift. In the
clean run's ECO, mirror port 0's two valid registers took a leaf fed one
level up (8.0 ps from the mean in the trial), and seven other leaves'
port registers a split leaf (18.9 to 32.0 ps). Five leaves kept their
late port registers, all scan-chain heads or tails of the slot manager
and copy queue 1 along the south edge: their split leaf came to 43 ps in
the trial and a leaf one level up to 86 ps before the mean, neither
within 38 ps.

Other flow changes
------------------

- The ECO's slew repeaters and slew swaps take a driver's own pin over the
  limit as they take a load's (b39ec55). The top's twelfth pass kept
  ``_14724_/Y`` at 324.5 ps against 320 ps through both ECO passes,
  because only input pins were read.
- The top's first ECO gives a hold miss whose chain with the margin costs
  more setup than the register has a chain for the miss alone, as the
  partition's has since the ninth pass (bd88444). The message of bd88444
  says the flow saw +5 ps at ``tap1_data[249]`` with the old reading; the
  probe above shows -14.1 ps, and the message is wrong there.

Partition layout
----------------

From each stage's ``reports/STAGE_figures.txt``, SS setup and FF hold in
ps, 14 threads (the first ECO 7):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - area, um2
     - minutes, notes
   * - tree
     - +7.5
     - -5.5
     - 15,537
     - 11.0
   * - global route, end
     - -40.9
     - -10.2
     - 15,874
     - 50.5, overflow 0
   * - detailed route, extracted
     - -41.3
     - -18.8
     - 15,874
     - 33.7, 0 markers
   * - ECO, before its changes (constraints read on the extraction)
     - -41.3
     - -29.8 (SS -21.9)
     - 15,874
     -
   * - ECO, extracted
     - -263.2
     - -20.9
     - 16,060
     - 70.2 (the run after the restart); 9 SLVT swaps, 49 late clock
       buffers to SLVT, 8 port register leaves, 2,841 hold delay cells,
       3 slew repeaters, 2 leaves split, every net routed again, 0 markers
   * - second ECO, extracted
     - -171.7
     - -21.2
     - 16,060
     - 6.5; 22 SLVT swaps, 3 slow-net drivers to SLVT
   * - final
     - -171.7
     - -21.2
     - 16,060
     - 3.5

The ECO's hold chains, counted by the register or macro at their end in
the final database (the twelfth pass's in brackets): write port lanes 704
(446), copy engines 742 (738), copy queues 425 (421), configuration
request registers ``u_regs.req_data_q`` and ``req_addr_q`` 79 (2), slot
manager ``copies_q`` 61 (19) and ``done_vector_q`` 44 (11). The 258 more
chains at the write port's lane input registers sit along the west edge,
among the 512 input registers and the global-route stage's hold buffers.
There the detailed router, given the incremental route's overflow, drew
the nets from four chain ends to their registers around the congestion:
the chain cell ``eco_hold_0_2586`` was legalized 10.3 um east of
``u_write_port.gen_lane[0].in_meta_q[27]`` and drives 36.9 fF to it at
714 ps of slew, so the path from ``wr0_meta[27]`` misses setup by
263.2 ps; three more lane 0 inputs miss by 142.5, 17.2 and 7.2 ps. The
second ECO's swaps took the worst to -171.7 ps. That path already had
six hold buffers from the global-route stage.

The hold misses left at FF (-21.2 ps) are register-to-register paths in
``u_regs``' counters and the slot manager, where the capturing register
is clocked far after the launching one (``u_regs.gen_counter[5].low_q[3]``
at 237.0 ps into ``low_q[13]`` at 361.7 ps, against a mean near 275 ps).
Their cause was not found in this pass. One candidate: the ECO chose
its hold chains after the port register trials had connected and
disconnected pins of several leaf nets, ``clkbuf_leaf_83`` and ``_84``
among them, whose extraction OpenSTA then drops, so it timed those
leaves' registers without their clock wires.

Partition sign-off
------------------

``signoff run -j 4 signoff/izoard_sw.toml --out
build/signoff/izoard_sw_early``, started by hand in the run's checkout as
soon as the partition's GDS was written, while the top was laid out; the
run's own ``signoff run -j 8 --record`` of the same files follows once the
top's layout ends:

.. code-block:: text

   FAIL electrical: slew/func/SS 6 pins over; worst u_write_port.gen_lane[0].in_meta_q[27]_reg/D 0.6789 ns (at most 0.32);
                    capacitance 3 pins over; worst eco_hold_0_2586/Y 36.93 fF (at most 23.04)
   FAIL slack: setup/func/SS -0.17122 ns, wr0_meta[27] to u_write_port.gen_lane[0].in_meta_q[27]_reg/D; 2 of 51418 endpoints miss
               hold/func/FF -0.02041 ns, scan_in[2] to u_slot_manager.free_map_q[37]_reg/SI; 37 of 51401 endpoints miss
               hold/func/TT -0.001081 ns, u_slot_manager.group_count_q[51]_reg/QN to u_regs.gen_counter[7].low_q[14]_reg/SI
   FAIL clocks: port_skew/func/SS/clk 0.059679 ns (at most 0.04715), gen_mirror[0].u_mirror_port.skid_valid_q_reg/CLK; 5 of 1576 over
                port_skew/func/FF/clk 0.057913 ns, u_slot_manager.copies_q[187]_reg/CLK; 11 of 1576 over

Every other check passes, among them removal (the twelfth pass's
-26.4 ps at ``sw_rst_n``) and hold at the ``cfg_data`` inputs (-30.5 ps
there), which the corrected reference fixed. Against the twelfth pass:

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - twelfth pass
   * - setup, SS
     - -171.2 ps (2 endpoints, lane 0 inputs)
     - +7.6 ps
   * - hold, FF
     - -20.4 ps (37 endpoints)
     - -30.5 ps (207 endpoints)
   * - removal, FF
     - met
     - -26.4 ps
   * - port skew, clk
     - 59.7 ps at SS, 57.9 at FF (limit 47.15)
     - 78.1 ps
   * - slew and load
     - 6 pins over at SS (chain cells and their registers)
     - met
   * - cell area
     - 16,060 um2
     - 16,020 um2

``free_map_q[37]`` is one of the registers that the port register step
moved: its new leaf, a BUFx16f beside it fed over a long wire from
``clkbuf_3_4_0_clk_regs``'s net, takes 91.6 ps at FF with its slow input,
so the register is clocked at 356.8 ps against a mean of 274 ps, later
than on its old leaf. The step's trials read the new wires as nothing,
so they could not see this. It is switched off for the next layout
(6204931).

Top layout
----------

On the partition's final views (written one corner a session from its
final database), from the top's tree stage on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - area, um2
     - minutes, notes
   * - tree
     - -11.5
     - -3.0
     - 2,123
     - 10.4
   * - global route
     - +0.3
     - +1.7
     - 2,151
     - 1.8, overflow 0
   * - detailed route, extracted
     - -4.4
     - -15.5
     - 2,151
     - 6.1, 0 markers
   * - ECO, extracted
     - -3.8
     - +4.5
     - 2,168
     - 13.4; 207 SLVT swaps, 270 hold delay cells (1 for the miss
       alone), 14 inputs left for their setup, 109 DRC markers
   * - second ECO, extracted
     - -0.4
     - +4.1
     - 2,169
     - 9.4; 20 SLVT swaps, 9 hold delay cells, 0 markers
   * - final
     - -30.4
     - +4.1
     - 2,169
     - the setup figure is ``u_sw/scan_en``, which sign-off holds
       constant; the worst register path is -0.4 ps
       (``u_lane1.stage1_data_q[137]``)

The first ECO's detailed route ended with 109 markers (28 metal spacing,
15 shorts, 54 rechecks), where the twelfth pass's ended with none; its
incremental global route was capped at ten iterations with congestion
allowed, as the partition's (f341dca). That was set at the top without a
run that needed it. The second ECO's route cleared them.

Top sign-off
------------

``signoff run -j 6 signoff/izoard_mre.toml --out
build/signoff/izoard_mre_early``, started by hand in the run's checkout on
the top's final files while the run signed off the partition:

.. code-block:: text

   SIGNOFF FAIL izoard_mre (not signed off): 27 passed; failed: levels; open: ir;
     not applicable: lock, frozen, antenna, rebuilt, faults
   fail drop/VSS: 2.1136 % (at most 2.1), 14.8 mV at u_sw (91.091, 172.113) [open: tool: ...]

Levels fails on the partition's verdict alone. Everything else passes:
setup +10.5 ps at SS and hold +5.0 ps at FF in every mode, port skew
21.3 ps, clock slew 32.2 ps, every slew and load pin (the twelfth pass's
pin at 324.5 ps is gone), drc, lvs, crossings 9 of 9, goals 8 of 8, power
96.4 mW. IR: VSS 2.11% on its tool row. The twelfth pass's top misses
(setup -0.5 ps and hold -5.3 ps at the lane 1 inputs) do not appear. Lock
is not applicable because the clean folder had no lock beside it;
``signoff lock`` in the project's own checkout gives ``LOCK PASS``.

The run's own ``signoff run -j 8 --record signoff/izoard_sw.toml`` on the
same files gave the hand-run partition verdict again: ``SIGNOFF FAIL
izoard_sw (not signed off): 23 passed; failed: slack, clocks,
electrical``. Its own top sign-off, the checks and the hand-off were
running when this was written.

Global route with the constraints read on parasitics (not in a layout)
----------------------------------------------------------------------

After the run, the global-route stage was changed to read the constraints
after its first global route and estimate, and the route stage after its
extraction (6204931). The stage was run by hand on the thirteenth pass's
tree database (``make -o build/izoard_sw/cts.odb
build/izoard_sw/groute.odb``, 14 threads):

.. list-table::
   :header-rows: 1

   * - step
     - constraints read first (twelfth and thirteenth passes)
     - read after the first global route
   * - first global route
     - -117.4 ps, hold -24.5 ps
     - -91.5 ps, hold -17.6 ps
   * - setup repair
     - -43.9 ps
     - +6.8 ps
   * - hold repair
     - 2,376 cells, hold +5.0 ps
     - 679 cells, hold +5.0 ps
   * - hold repair, legalized
     - -44.7 ps, 131 slew misses
     - -572.9 ps, 367 slew misses, 159 cells moved 5 um or more
       (farthest 6.6 um)

So read on parasitics, the stage needs far fewer hold buffers, but the
legalizations after its repairs lose hundreds of ps at once: the closing
rounds reached -4.0 ps of setup at the moved cells' pins and +6.5 ps after
repair 2, and the legalizations that followed read -439.4 ps (round 1)
and -627.1 ps (round 2), with one cell moved 5 um or more. Round 3's
repair reached -374.1 ps, and its legalization had not ended 25 minutes
later, when the trial was stopped by hand to free the machine for the
run's checks. The new order is therefore not ready for a layout: the
cliff after the last legalization, which the second machine showed at
6457d72, appears here too once the stage's hold repair changes. The
change was taken back after the trial, and those two stages are
f341dca's again.

The run's own sign-off and checks
---------------------------------

The run's own sign-off steps (``signoff run -j 8 --record``) gave:

.. code-block:: text

   SIGNOFF FAIL izoard_sw (not signed off): 23 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL izoard_mre (not signed off): 26 passed; failed: levels; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both repeat the hand-run verdicts; the run reached both levels' sign-off.
Its project checks (``make -k checks``), in the order they ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS: 17 control outputs known at all 8,193 samples
   * - isolation
     - PASS: every clamped output low at all 1,692 samples, 196 decisions
       while isolated as predicted
   * - utilization
     - PASS: partition 63.8%, engine 53.4%; SLVT 796 of 106,620 standard
       cells (0.7%)
   * - IR spread (estimate)
     - PASS: VDD 1.24%, VDD_SW 1.08%, VSS 1.07%
   * - flat timing (func, iso, shift)
     - FAIL: setup +3.9 ps at SS (``tap1_data[137]`` into lane 1), hold
       -12.1 ps at FF inside the partition
       (``u_regs.gen_counter[7].low_q[6]`` into ``low_q[13]``, in the leaves
       that the port register step changed), 0 unconstrained endpoints
   * - scan shift, partition
     - PASS: 18 chains, 24,480 flops, every bit out after exactly its
       chain's length (4,259 shift cycles)

   * - scan shift, both levels
     - PASS: 22 chains, 27,716 flops, every bit out after exactly its
       chain's length
   * - hand-off (``make handoff``)
     - PASS: UPF written, flat port timing and the read-back of the LEF,
       Liberty and SDC views in every mode and corner; the comparison
       lists 17 of 32 interface checks differing by more than 10 ps, as in
       the eleventh pass

The run ended at 13:23 with ``signoff: failed: izoard_sw izoard_mre
checks`` (exit 2): both levels' sign-off verdicts and the flat timing
check failed, as above; every other step passed.
