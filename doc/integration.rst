Integration of izoard-mre
=========================

The engine is delivered to the chip top as one hardened block,
``izoard_mre``, which contains the switched partition ``izoard_sw``
(instance ``u_sw``) and its 14 memory macros. The chip carries four
engines, one for each pair of ingress pipelines, and every copy is the
same block. Tap lanes face west towards the ingress pipelines, mirror
channels east towards the egress pipelines, the punt channel north, and
clock, reset, power-sequencer and scan pins south.

Ports, registers and cycle timing are given in the interface
specification. Port budgets, the floorplan and the bump map are derived in
the specification. These notes say what the chip top must provide, what it
receives, and how the views were checked.

Every figure below names the run that made it. The figures marked
"pass 11" come from the eleventh layout pass: ``make handoff`` on the
layout of the flow of commit 3e4b953, with the top's ``final.odb``
9e40839f8d3e and the partition's 1c91790f8249 (the ninth pass's trial I,
rebuilt to the same file), and the sign-off reports of that pass
(runs/signoff-11.rst). Release 1.0 is the tenth pass's layout, and
figures marked "pass 10" come from it (flow of e1b6dd1, top ``final.odb``
54ce849dfd9f, runs/signoff-10.rst). Figures marked "pass 9" come from the ninth pass (runs/signoff-9.rst, flow of
13a1fec, top ``final.odb`` fb922d667187). Figures marked "pass 8" come from the eighth pass
(runs/signoff-8.rst, flow of 40a04c2, top ``final.odb`` 4cf634e7a953,
partition 5d3b734dee93), "pass 7" from the seventh (runs/signoff-7.rst),
"pass 6" from the sixth (runs/signoff-6.rst) and "pass 5" from the fifth
(runs/signoff-5.rst); they were not read again from the tenth pass's
views. The pin map and bump map did not change between these passes.
Figures still marked "pass 4" come from the fourth pass (outline 167 x
334 um) and were not measured again. Where a generated report holds a
figure, the report is named, and the report of the final run is the
reference.

Read-back of pass 11 (``build/handoff/reports/readback.txt``), the first
with derated check arcs in both levels' views: 32 interface checks
compared, 17 differ by more than 10 ps (24 in pass 10). Input setup is
now pessimistic at every interface, by 7 to 14 ps (tap inputs 8.4 and
8.7 ps, mirror ready 6.6 to 13.9 ps, ``punt_ready`` 11.3 ps, the
sequencer 9.5 ps, ``scan_in`` 7.2 ps), where pass 10 read it 21 to 37 ps
optimistic. The view therefore reads ``tap1_data[135]`` at -4.0 ps at SS,
where flat timing gives +4.4 ps. Input hold is optimistic by 8 to 20 ps
(30 to 45 ps in pass 10). Output setup agrees within 10 ps, and output
hold stays pessimistic by 20 to 51 ps, except the punt outputs, 67.2 ps
optimistic. The reset inputs read 146 and 403 ps optimistic in setup, as
before. The remaining input differences were not traced in this pass. A
likely part is the common clock path between a budget's reference
register and the capturing register, whose derate flat timing takes back
and a view can't. The flat side of this comparison reads the kit's
sequential libraries as they are, so in ``shift`` it does not time
registers behind a clock gate (the limit that ``make check-flat-timing``
works round). Its ``shift`` rows cover the ungated registers only.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
databases of both levels, after a sign-off run has left its extractions in
``build/signoff``. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``izoard_mre.gds``
     - the layout of the block with the partition merged in. The kit's
       memory macros have no layout, so they appear as empty cells of the
       macros' names, to be replaced at the chip top.
   * - ``izoard_sw.gds``
     - the partition alone
   * - ``izoard_mre.v``, ``izoard_sw.v``
     - the final Verilog netlists of both levels (``u_sw`` is an instance
       of ``izoard_sw``)
   * - ``izoard_mre.lef``
     - the block's abstract: size, signal pins, obstructions on every
       layer from M1 to M9, and VDD, VDD_SW and VSS pins on the M9 straps
   * - ``izoard_mre_bumps.csv``
     - the bump sites and their nets
   * - ``izoard_mre_{slow,typical,fast}.lib``
     - the timing model at SS, TT and FF, each written in a session with
       only that corner loaded, with VDD, VDD_SW and VSS as power and
       ground pins. The setup and hold arcs of the inputs carry the
       block's own derate (see below); the delay arcs do not, since
       the chip's derate applies to them.
   * - ``izoard_mre_{func,iso,shift}.sdc``
     - the constraints of each mode as plain SDC that sources no other
       file, with the reason of every exception as a comment above it
   * - ``izoard_mre_{func,iso,shift}_clocks.csv``
     - each clock's register arrival at each corner, and the arrival of
       the reference register of the port budgets
   * - ``izoard_mre.upf``
     - the power intent, generated from the project's power intent and
       checked against the final netlists and the LEF (see Power intent)
   * - ``izoard_mre_*.spef``, ``izoard_sw_*.spef``
     - the sign-off extraction of each level at each corner. The kit has
       one RC set, so the three files of a level are the same.
   * - ``reports/``
     - the pin map, the power-intent check and the read-back report

OpenSTA's model writer sets the SDC's derates aside, and a chip's
derate scales delays but not check arcs, so input setup and hold read
from the bare model are optimistic by 5% of the data and clock paths
(the read-back figures of passes 5 to 10 predate this correction). The
session that writes each model therefore measures every input's setup
and hold margin again with the derates in force, and
``scripts/handoff_liberty.py`` writes those margins into the view. The
margins are kept beside the model, in
``build/izoard_mre/handoff/izoard_mre_<corner>_checks.csv``, with the
data and clock delays and the endpoint that set each one. The step fails
if a check arc has no margin or a margin has no arc. The partition's own
views, which the top's layout and sign-off read, are written the same
way since pass 11.

The Liberty views time the top level only, with the partition as its own
timing view. For hold across the partition boundary, and for any flat
timing at the chip top, both netlists and both SPEF files must be read
together, and the two SPEF files must be merged into one per corner,
since a second ``read_spef`` in OpenSTA replaces the first.

Figures that rest on the typical-only memory views are estimates. The
session, buffer and FIFO macros have no slow or fast view, so every corner
uses the typical one with a 10% derate.

Pin map
-------

Signal pins are on M4 (west and east edges) and M5 (north and south
edges), 0.084 um deep from the edge. The table is ``reports/pins.txt`` of
pass 5 (outline 172 x 344 um). Positions are the pin centres along the
edge, from the south-west corner. Pins of an interface are placed by the
pin placer inside their group's span, so their order inside the span is
not the bit order, and the chip top must connect by name.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 12 38

   * - interface
     - pins
     - side
     - layer
     - pitch
     - span along the edge (pass 5)
   * - tap lane 0
     - 325
     - west
     - M4
     - 0.096 um
     - y 172.0 to 203.1 um
   * - tap lane 1
     - 325
     - west
     - M4
     - 0.096 um
     - y 140.8 to 171.9 um
   * - mirror channel 0
     - 260
     - east
     - M4
     - 0.096 um
     - y 230.5 to 255.4 um
   * - mirror channel 1
     - 260
     - east
     - M4
     - 0.096 um
     - y 165.4 to 190.3 um
   * - mirror channel 2
     - 260
     - east
     - M4
     - 0.096 um
     - y 88.6 to 113.5 um
   * - punt channel
     - 260
     - north
     - M5
     - 0.096 um
     - x 73.9 to 98.8 um
   * - ``host_clk``, ``host_rst_n``
     - 2
     - north
     - M5
     - 0.096 um
     - x 105.1 to 105.2 um
   * - ``clk``
     - 1
     - south
     - M5
     -
     - x 9.0 um
   * - ``rst_n``
     - 1
     - south
     - M5
     -
     - x 85.9 um
   * - ``pwr_iso_en``, ``pwr_sw_rst_n``
     - 2
     - south
     - M5
     - 0.576 um
     - x 86.6 to 87.2 um
   * - scan (``scan_in``, ``scan_out``, ``scan_en``)
     - 45
     - south
     - M5
     - 0.096 um
     - x 2.0 to 87.3 um

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - clock
     - period
     - pin
     - relation
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - south
     - main clock of both levels
   * - ``host_clk``
     - 1.25 ns (800 MHz)
     - north
     - asynchronous to ``clk``, and the clock of the host's punt receiver

The chip top must treat the two clocks as asynchronous. Every crossing
between them is inside the engine. The block's views assume a setup
uncertainty of 28 ps and a hold uncertainty of 8 ps on both clocks, and
the chip top must not time the block's ports with less. In scan shift both
clocks run at 4.0 ns (250 MHz).

Insertion delay
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers,
so the chip top's tree must reach ``clk`` and ``host_clk`` early by the
mean insertion delay below at each corner. The table is
``izoard_mre_func_clocks.csv`` of pass 11, the register arrivals of the
top level with the partition timed by its views. The sign-off run of pass
11 measured the same means (455.5, 353.8 and 295.3 ps for ``clk``). In
flat timing of both levels (``make check-flat-timing``, pass 11) the
partition's registers lie 2.0 ps (SS) and 1.0 ps (FF) after these means
for ``clk``, and 1.8 ps before (SS) and 0.8 ps after (FF) for
``host_clk``, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - corner
     - mean
     - earliest
     - latest
     - registers
   * - ``clk``
     - SS
     - 455.5 ps
     - 429.3 ps
     - 478.7 ps
     - 3,254
   * - ``clk``
     - TT
     - 353.8 ps
     - 337.6 ps
     - 375.9 ps
     - 3,254
   * - ``clk``
     - FF
     - 295.3 ps
     - 283.0 ps
     - 317.2 ps
     - 3,254
   * - ``host_clk``
     - SS
     - 190.9 ps
     - 190.9 ps
     - 190.9 ps
     - 2
   * - ``host_clk``
     - TT
     - 141.5 ps
     - 141.4 ps
     - 141.5 ps
     - 2
   * - ``host_clk``
     - FF
     - 112.4 ps
     - 112.4 ps
     - 112.5 ps
     - 2

Note that the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the Liberty views do not give this insertion delay. ``write_timing_model``
measures them to the block's macro and partition clock pins, which the
top's tree reaches first, and to the latest register, and gives for
``clk`` a minimum of 25.3, 21.0 and 18.6 ps and a maximum of 515.8,
400.3 and 334.6 ps at SS, TT and FF (pass 5). A chip clock tree that
balances on these arcs must be given the means above instead.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and the same in every mode. The SDC of
each mode names the register nearest that mean as the reference pin of
its port delays. A tool that reads the block's netlist uses it as written.
A tool that reads the Liberty view instead has no such pin, and must add
the reference register's arrival at the corner (the rows with a pin in
``izoard_mre_<mode>_clocks.csv``) to the input delays and subtract it from
the output delays. The read-back below does exactly that.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - clock
     - outside (max / min)
     - reference (pass 4)
   * - tap lanes in and decisions out
     - ``clk``
     - 613 / 0 ps
     - ``u_lane1.stage3_data_q[31]_reg/CLK``
   * - mirror channels in and out
     - ``clk``
     - 424 / 0 ps
     - the same
   * - ``pwr_iso_en``, ``pwr_sw_rst_n``
     - ``clk``
     - 470 / 0 ps
     - the same
   * - punt channel in and out
     - ``host_clk``
     - 500 / 0 ps
     - ``u_iso_ctrl.u_host_open_sync.stage1_reg/CLK``
   * - scan chains 0 to 20, ``scan_en``
     - ``clk``
     - 235.75 / 0 ps
     - as ``clk``
   * - scan chain 21
     - ``host_clk``
     - 312.5 / 0 ps
     - as ``host_clk``
   * - ``rst_n``, ``host_rst_n``
     - none
     - 943 ps maximum delay, no hold check
     -

Drivers and loads at the ports
------------------------------

The block's constraints assume the following at every port, and its views
are built with them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ports
     - assumption
     - reason
   * - every input
     - driven by the equivalent of BUFx2_ASAP7_75t_L
     - the neighbouring blocks are expected to drive each port from a small
       buffer at their own edge, so the input slew is that of a modest
       driver and the block does not rely on a strong one
   * - every output
     - 5 fF load
     - one cell input of about 0.5 fF in the neighbouring block plus about
       25 um of routing at about 0.17 fF/um

Clock ports are the exception. The Liberty views are written with no
driving cell on any input, because the chip top's own timing accounts for
the stage that drives each port. If the chip top drives a port from a
weaker cell, or loads an output with more, the port budgets no longer hold
and the views must be rebuilt with the real figures.

Resets and the power sequence
-----------------------------

``rst_n`` and ``host_rst_n`` are active low and asserted asynchronously.
The engine synchronizes their release, so the chip top may release them
at any time. ``pwr_iso_en`` and ``pwr_sw_rst_n`` come from the chip's
power sequencer and must be launched from registers on ``clk``, within
the 470 ps budget above.

What each reset does alone is given in the interface specification
(section "Resets, isolation and power sequence"). For the chip top the
power-down sequence is:

1. Software disables every session and reads the status register (0x10E)
   until the idle bit is 1.
2. The sequencer sets ``pwr_iso_en``. The mirror outputs are held low from
   the next ``clk`` cycle, the punt outputs from the second ``host_clk``
   edge after that, and the switched domain enters reset.
3. The sequencer lowers ``pwr_sw_rst_n``.
4. The board regulator turns VDD_SW off.

Power-up is the reverse. The regulator turns VDD_SW on, and the rail must
be within its operating range before the sequencer raises
``pwr_sw_rst_n`` and then lowers ``pwr_iso_en``. The switched domain
leaves reset 8 ``clk`` cycles after the last of ``rst_n``,
``pwr_sw_rst_n`` and ``pwr_iso_en`` releases it, and a head whose sop
comes 9 or more cycles after that release is forwarded (interface
specification, "Resets, isolation and power sequence").

While the switched domain is off or isolated, decisions on the tap lanes
continue, and every output of the switched domain is held low. A mirror or
punt packet that is cut by isolation or a reset ends without ``eop``, and
its receiver must discard it. In scan shift ``pwr_iso_en`` must be held at
0.

Scan
----

The block has 22 chains, each inside one level and one clock. Every
chain starts at ``scan_in[n]`` and ends at ``scan_out[n]``, shifts on the
rising edge, and ``scan_en`` high selects shift. The isolation-enable
registers and the synchronizers are not scanned. The lengths are those of
``scan_chains.txt`` of both levels in pass 4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - level
     - clock
     - length (pass 4)
   * - 0 to 3
     - top
     - ``clk``
     - 809 each
   * - 4 to 20
     - partition
     - ``clk``
     - 1,407 to 1,409
   * - 21
     - partition
     - ``host_clk``
     - 538

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - supply
     - state
     - current at the workload (pass 5, TT, 0.7 V)
     - use
   * - VDD
     - always on
     - about 20 mA (13.7 mW)
     - the top level, with the tap lanes, samplers, session macros,
       configuration, isolation control and clamps
   * - VDD_SW
     - switched by the board regulator
     - about 114 mA (79.6 mW)
     - the partition, at the same voltage as VDD
   * - VSS
     - always on
     - about 133 mA
     - shared by both and joined in metal inside the block

The currents are the sign-off power of the workload run (``+test=workload``,
mode ``func``, TT) divided by 0.7 V. VDD_SW is the partition's own run
(79.58 mW), which the top's IR analysis draws on VDD_SW. VDD is the
top's run (93.28 mW) less the partition's 79.58 mW, and rests on the
typical-only session macros, so it is an estimate; the SRAM views keep
their Liberty leakage, so every figure here errs high. Both rails are at the same voltage, so there are no
level shifters.

The power of the always-on domain in ``iso`` mode, with VDD_SW off, is
measured by ``make iso-power`` (``signoff/izoard_mre_iso_power.toml``)
over the first rail-off spell of the bench's power test, from the fall of
``pwr_sw_rst_n`` to its rise (70 cycles of ``clk``, 521.5 to 587.5 ns).
Sign-off has no notion of a rail that is off and takes no zero power for
a hardened block, so its figure (91.89 mW in pass 11, 91.86 mW in pass 10, TT) still holds the
partition's own 80.42 mW, and we read the always-on domain as the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pass 11, TT
     - ``iso``, rail off
     - ``func`` workload
   * - always-on domain
     - 11.5 mW (11.4 mW in pass 10)
     - 13.7 mW
   * - tap beats a cycle
     - 0.76
     - 1.29
   * - decisions a cycle
     - 0.30
     - 0.16

The window is short and its traffic is not the design load (more, shorter
packets, and the tree still drives the partition's clock pins at their
Liberty capacitance), so 11.4 mW is an estimate of the order only; it
rests on the session macros' typical-only views as well. A long isolated
spell at the design load needs a test of its own in the bench.

Bumps and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The chip top must connect a bump of the right net at every site of
``izoard_mre_bumps.csv``. The sites lie on a 40 um grid from (20, 20) um,
VSS and a supply alternating in each column: 16 VSS, 4 VDD in the west
column (x = 20 um) and 12 VDD_SW over the partition (x = 60, 100 and
140 um). Each site lies on an M9
supply pin of its net in the LEF, with the 16 um pad fully on the strap,
as ``reports/pins.txt`` checks.

The specification allows 3% static drop on each rail at 1.25 times the
full-buffer workload, counted from the bump sites. Static drop is linear
in current, so 3% at 1.25 times the current is 3 / 1.25 = 2.4% at the
workload, which is the run that sign-off analyses. The drops of the two
levels add, so the 2.4% is shared:

- the top holds 2.0% on VDD, VDD_SW and VSS, from the bump sites through
  the M8/M9 mesh to its cells and to the partition's pins (14 mV at TT)
- the partition holds 0.4% from its pins through its own ring and straps
  to its cells (2.8 mV at TT)

In pass 5 sign-off reads the top VDD 1.19%, VDD_SW 0.69% and VSS 2.04%,
the last where the check draws the partition's whole current along its
centre line, and the partition VDD_SW 0.62% and VSS 0.53%. With the
partition's current spread over its via arrays (``make
check-ir-spread``, an estimate) the top reads VDD 1.19%, VDD_SW 1.04% and
VSS 1.04%. The drop of the package and the chip's bump layer is outside
this budget and is the chip top's own.

Power intent
------------

The project's power intent describes the two domains, the supply ports and
nets, the switched rail's states (ON and OFF against VDD always ON) and the
isolation strategy on the partition's outputs. Its supply ports match the
LEF, and ``u_sw`` is the partition's instance in the netlist. It does not
match the netlist in its clamp cells: synthesis mapped the clamps to
NOR2x1 cells with an inverted data input (1,037), AND2x2 (17) and AND3x1
(1), where the intent names AND2x2, AND2x4 and AND2x6 (pass 5). The
clamps are enabled by the registered copies of ``pwr_iso_en`` through
buffer trees, which the intent states, and ``pwr_iso_en`` stays the
strategy's logical signal. The hand-off UPF is therefore generated by
``scripts/handoff_upf.py``, which checks the netlists and the LEF and
writes the intent with the clamp cells found, and ``reports/upf.txt``
lists the differences.

Read-back
---------

``make handoff`` reads the views back as the chip top would: the hand-off
LEF and one corner's Liberty are read into OpenROAD, the block is placed
alone in a netlist whose ports carry its pins' names, and the ports are
timed under each mode's SDC at SS, TT and FF. The LEF and the Liberty must
agree on every signal and supply pin, and a view that can't be read stops
the step. The reference is flat timing of both final netlists with the
merged sign-off extraction under the same SDC. ``reports/readback.txt``
gives the difference at the worst port of each interface, and
``reports/readback.csv`` every mode and corner. ``make handoff-case``
shows the read-back failing on a truncated Liberty view
(``tests/cases/handoff_truncated.lib``), and ``make handoff-checks-case``
the Liberty step failing on margins that leave check arcs without a value
(``tests/cases/handoff_derate_missing.csv``).

In pass 5 (``readback.txt``, every mode; the difference is abstract
slack less flat slack at the worst port of each interface) the abstract
agrees with flat timing within 8 ps for output setup at every interface
(mirror 2.8 to 3.6 ps, punt 7.1 ps, tap decisions 2.1 and 2.7 ps). It is
optimistic for inputs by 10 to 33 ps in setup (tap lanes 21.0 and 24.7 ps,
mirror ready 12.5 to 23.2 ps, punt ready 10.3 ps, sequencer 24.4 ps, scan
32.6 ps) and by 21
to 49 ps in hold, and for output hold by 24 and 64 ps on the mirror 1 and
punt channels; it is pessimistic for the other outputs' hold by 35 to
49 ps. 25 of the 32 interface checks differ by more than 10 ps. Until the
views are rebuilt so that these agree, the chip top must not take input
slack from the Liberty views, and must time the tap and mirror ports
flat. The reset paths (``rst_n``, ``host_rst_n``) are bounded by a maximum
delay that the abstract does not reproduce (425 and 177 ps apart), so they
are checked flat only.

The Liberty views are written under the layout's constraints, in which
``scan_en`` and ``pwr_iso_en`` are free, so the abstract times the scan
inputs in ``func`` and the functional paths in ``shift``, which the flat
timing of those modes holds constant. Such rows are timed in one view only
and are listed apart.

What is not signed off
----------------------

The twelfth pass (runs/signoff-12.rst) lays out the mended RTL and has
had no ``make handoff`` run, so none of its views is described here. It
is not signed off at either level: the partition misses hold at its
configuration inputs (-30.5 ps at FF), removal at ``sw_rst_n`` (-26.4 ps)
and the port skew limit at mirror port 0 (78.1 ps against 47.15 ps), and
the top misses setup by 0.5 ps and hold by 5.3 ps at ``tap1_data`` and
the slew limit at one pin (324.5 ps against 320 ps).

In pass 11 the partition is signed off (``SIGNOFF PASS izoard_sw``; its
layout is the ninth pass's, rebuilt to the same file, which release 1.0
also passed under the release bars) and the top is not. These are the
top's open items (runs/signoff-11.rst), with their figures.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - check
     - pass 11
   * - top
     - static IR drop
     - VSS 2.06% at ``u_sw``'s centre line against 2.0%, a limit of the
       check (the project's spread estimate is in the README's table)
   * - top
     - goals
     - the locked goals ``width_um`` and ``height_um`` name figures that
       the command does not measure; the die is 172.0 x 344.0 um
   * - top
     - power in ``iso`` mode
     - estimate only, over a 70-cycle window (below)
   * - top
     - Liberty read-back
     - 17 of 32 interfaces differ from flat timing by more than 10 ps
       (above)

Setup and hold are met in every mode and corner at both levels in pass 11
(top +4.4 and +9.0 ps against the partition's derated views, partition
+18.8 and +6.7 ps), clocks and electrical pass at both (partition clock
slew 50.6 ps, port skew 45.3 ps against 47.15 ps), and the partition's
static IR drop is within its share (VDD_SW 0.27%, VSS 0.29%). Flat timing
of both levels passes in every mode (setup +0.5 ps at SS on
``tap1_data[135]``, hold +6.7 ps at FF; runs/signoff-11.rst).

What the chip top provides
--------------------------

- VDD and VSS always on, and VDD_SW from a regulator that turns it off
  only after the power sequence has isolated the partition and put it in
  reset.
- ``clk`` and ``host_clk``, asynchronous to each other, each reaching the
  block early by the mean insertion delay of its corner, with ``host_clk``
  also clocking the host's punt receiver. ``host_clk`` may stop only
  while ``host_rst_n`` is low.
- ``pwr_iso_en`` and ``pwr_sw_rst_n`` from the power sequencer, within
  the budget that the specification gives them.
- Tap lanes that present beats as the interface specification defines
  them, and ingress pipelines that take the sample decision in the cycle
  that it gives.
- Mirror and punt receivers that discard a packet ending without ``eop``.
  To reach the design throughput the mirror receivers must be ready and
  the host must take a punt word every host cycle.
- The scan connections of the 22 chains, ``scan_en``, and ``pwr_iso_en``
  held at 0 during shift.
