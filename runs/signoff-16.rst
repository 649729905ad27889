Sixteenth pass
==============

The fifteenth pass left the partition one hold endpoint short of
sign-off: -2.6 ps at SS from ``cfg_data[52]`` into
``u_regs.req_data_q[52]``. This pass adds a fifth ECO pass (``eco5``,
1235d4d) that routes nothing, runs it on the fifteenth pass's fourth ECO
database, and signs both levels off again. The RTL is that of 6a42c4d and
every earlier stage is the fifteenth pass's.

Cause and fix
-------------

The register's leaf, ``clkbuf_leaf_19_clk_regs``, lies below the branch
that the third ECO pass put behind an HB3xp67 to bring early port
registers into the port-skew window. Sign-off times the input from the
ports' reference register,
``gen_copy[2].u_copy_queue.gen_entry[6].entry_q[68]_reg``. In the hold
check at SS the leaf's late clock arrives 80 ps after that register's
early one (0.4671 against 0.3869 ns), so the HB1xp67 that the fourth pass
had put on the path still fell 2.6 ps short.

A delay cell needs a route, and neither kind of route served here: an
incremental route of one delay cell stopped on pins without access points
in each attempt (runs/signoff-15.rst), and a route of every net moved hold
by up to 14 ps in the third pass. An SLVT twin keeps its LVT cell's
footprint and pins, so swapping the leaf buffer clocks its registers
earlier with every wire left as it is. The new stage
(``flow/common/eco_leaves.tcl``) takes each register whose hold from an
input port is under 6 ps, swaps its leaf buffer to SLVT, and keeps the
swap only if the worst hold over every pin of the leaf's registers rises
and their setup stays above 20 ps. It judges hold with ``scan_en`` free,
so the shift paths out of the leaf's registers count too.

Machine and tools
-----------------

The build machine of the fifteenth pass (``build/machine.txt``):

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

A checkout of main with ``build`` linked to the fifteenth pass's build
folder. This is not a clean run from an empty build folder:

1. ``eco5`` was run by hand with the stage's own command and environment
   (14 threads), and taken in by make's stamp step (``make
   build/izoard_sw/stamps/eco5``). The stamps of every earlier stage were
   unchanged.
2. ``make -j2 final``: the partition's final stage, GDS and views, then the
   top from its tree stage, since the top reads the partition's views.
3. The partition's sign-off, ``signoff run -j 8 --record
   signoff/izoard_sw.toml``, by hand once its GDS was written, beside the
   top's layout; then the top's sign-off, ``make -j2 -k checks`` once the
   top's run had written its parasitics, and ``make handoff``.

Partition
---------

Flow figures (``build/izoard_sw/reports/*_figures.txt``): setup at SS and
hold at SS and FF in ps on the stage's own extraction; area in um2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - area
     - minutes
   * - fourth ECO (fifteenth pass)
     - +11.2
     - -1.2
     - +0.6
     - 15,769
     - 30.1
   * - fifth ECO
     - +11.2
     - +6.5
     - +3.3
     - 15,769
     - 4.0
   * - final
     - +11.2
     - +6.5
     - +3.3
     - 15,769
     - 2.3

From ``build/izoard_sw/logs/eco5.log``:

.. code-block:: text

   eco: leaf clkbuf_leaf_19_clk_regs for u_regs.req_data_q[52]_reg/D (hold -1.2 ps to 3.3): registers' hold -1.2 to 3.3 ps, setup 178.8 to 172.7 ps, kept
   eco: 1 leaf clock buffers to SLVT

``signoff run -j 8 --record signoff/izoard_sw.toml`` (about 2,050 s):

.. code-block:: text

   PASS  slack   hold/func/SS 6.5 ps, TT 3.4 ps, FF 3.4 ps, cfg_data[52] to u_regs.req_data_q[52]_reg/D (shift the same);
                 setup/func/SS 11.2 ps, gen_copy[0].u_copy_engine.send_line_q_reg/QN to gen_mirror[0].u_mirror_port.out_data[235]_reg/D
   PASS  clocks  port_skew/func/SS/clk 37.1 ps (at most 47.15), gen_mirror[1].u_mirror_port.out_data[88]_reg; clock slew 49.7 ps at TT
   PASS  ir      drop/VSS 0.277% (1.94 mV), drop/VDD_SW 0.268% (1.87 mV), against 0.3%
   PASS  mutants 26 of 30 caught, 18 of 20 in control
   SIGNOFF PASS izoard_sw: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fifteenth pass
     - this pass
   * - hold, worst corner
     - -2.6 ps (SS)
     - +3.4 ps (TT, FF)
   * - setup SS
     - +11.2 ps
     - +11.2 ps
   * - port skew
     - 37.1 ps
     - 37.1 ps
   * - IR drop VSS / VDD_SW
     - 0.277% / 0.268%
     - 0.277% / 0.268%
   * - power
     - 81.0 mW
     - 81.0 mW
   * - verdict
     - FAIL (slack)
     - PASS

The worst hold is still the same input, now +3.4 ps at TT and FF. Port
skew is set by mirror port 1's early output registers, which the swap
does not touch.

Top
---

The top was laid out again from its tree stage, since it reads the
partition's views. Flow figures as above:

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
     - 7.6
   * - global route
     - -8.2
     - -3.3
     - -31.4
     - 2,156
     - 1.1
   * - detailed route
     - -11.4
     - -1.8
     - -14.5
     - 2,156
     - 7.2
   * - first ECO
     - -2.0
     - +31.0
     - +7.5
     - 2,169
     - 10.0
   * - second ECO
     - -1.7
     - +31.0
     - +7.9
     - 2,170
     - 7.8

The tree and global-route figures equal the fifteenth pass's. The first
ECO swapped 58 cells to SLVT and added 211 hold delay cells, the second
swapped 9 more and added 11. The final stage reads -24.1 ps on the
``scan_en`` input of ``u_sw``, which the flow times with ``scan_en`` free
and sign-off holds by case analysis.

``signoff run -j 8 --record signoff/izoard_mre.toml`` (about 1,530 s):

.. code-block:: text

   PASS  slack   setup/func/SS 8.0 ps, pwr_iso_en to u_lane0.wr_eop_reg/D; hold/func/FF 8.2 ps, tap0_data[178] to u_lane0.stage1_data_q[178]_reg/D
   PASS  clocks  port_skew/func/SS/clk 14.8 ps (at most 47.15); clock slew 34.9 ps at TT
   PASS  ir      drop/VDD 1.131%, drop/VSS 2.073% (14.5 mV at u_sw), drop/VDD_SW 0.700%, against 2.1%
   PASS  levels  1 of 1 items passed
   SIGNOFF PASS izoard_mre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against the fifteenth pass, setup went from +5.2 to +8.0 ps and hold
from +9.0 to +8.2 ps, and the levels check passes on the partition's
PASS. Power is 94.8 mW, drc and lvs pass.

Project checks
--------------

``make -j2 -k checks`` on the same layouts:

.. code-block:: text

   PASS reset-check izoard_mre: 17 control outputs known at all 8193 samples over 506 clk cycles from reset
   PASS isolation-check izoard_mre: every clamped output low at all 1692 samples with each u_sw output forced
        unknown; 196 decisions while isolated (42 sampled) and 300 in all as predicted
   PASS utilization izoard_sw: 63.2%; izoard_mre with izoard_sw: 52.9%; SLVT 0.3% of 103502 standard cells (346)
   PASS ir-spread: VDD 1.21%, VDD_SW 1.06%, VSS 1.11% (estimate, u_sw's 81.0 mW over its via arrays)
   PASS flat-timing func, iso, shift: no negative setup or hold slack at slow and fast; func setup +6.7 ps at SS
        (pwr_iso_en to u_lane0.wr_eop_reg/D), hold +6.9 ps; 0 unconstrained endpoints
   PASS scan-shift izoard_sw: 18 chains, 24484 flops, longest 1410 (4262 shift cycles at 4.0 ns)
   PASS scan-shift izoard_mre: 22 chains, 27720 flops, longest 1410 (4262 shift cycles at 4.0 ns)

Flat timing's worst hold is inside the partition (+6.9 ps at SS, a
write port scan input), 3.5 ps better than the partition's own +3.4 ps,
which is an input against its port budget.

Testbench
---------

Two checks were added to the bench after the layout's sign-off runs
(d3d49c2, e9129ea), inside the ``slots`` and ``config`` runs, since the
bench already has the most runs that the sign-off command takes:

- Both lanes start a one-beat head, or one lane alone does, and both
  start another in the next cycle. Every head must be delivered and no
  drop counter may move. Both lanes taking slots in one cycle leave the
  pool in a state in which an inverted ``avail_two`` refuses lane 1.
- With mir2 stalled and its queue full, 65,600 one-beat heads on lane 0
  are dropped for want of a credit. Register 0x101 must give exactly the
  heads not delivered, so its carry past 65,535 is checked. The ``config``
  run grows from about 3,500 to 69,600 cycles, about 1 s in Verilator.

``signoff run --only bench,coverage,mutants`` on that bench: partition 26
of 30 and 19 of 20 in control (18 before), top 27 of 30 and 20 of 20 (19
before). ``signoff run --only gatesim`` passes at both levels on it (259 s
and 63 s). The survivors are listed in doc/spec.rst, "Results".

Hand-off
--------

``make handoff``, alone, after the checks: every read-back (three modes,
three corners) and the flat timing pass, 12 of the 32 interfaces differ
from flat timing by more than 10 ps (as in the fifteenth pass), 24 rows
are timed in one view only, and the UPF is written with 2 differences
from the power intent, as before.

What is open
------------

- This is not a clean run from an empty build folder.
- The partition's input hold at ``cfg_data[52]`` passes by 3.4 ps, and
  the top's VSS drop reads 2.073% against 2.1%.
- The third pass's HB3xp67 (81.2 ps at SS) ahead of a branch of 270
  registers stays. A tree that clocks the port registers near the mean
  from the start would need neither it nor the leaf swap.
- An incremental detailed route on the routed partition still stops on
  pins without access points. This pass needed none.
