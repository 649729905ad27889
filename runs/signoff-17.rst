Seventeenth pass: a clean make signoff
======================================

This pass is one ``make -j2 signoff`` from a clean checkout in an empty
build folder with an empty HOME, to show that the flow rebuilds the
sixteenth pass's signed-off layout from committed files alone. It changes
nothing in the design or the flow.

Machine and tools
-----------------

``build/machine.txt``, written by ``scripts/machine.sh`` at the start of
each make step:

.. code-block:: text

   date: 2026-12-26 03:38 UTC (first start), 07:11 UTC (second)
   cpu: AMD EPYC, family 25, model 1, 15 CPUs
   memory: 47 GiB
   os: Debian GNU/Linux 13 (trixie)
   openroad: 26Q2
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   klayout: KLayout 0.30.8
   python: Python 3.11.7

How the run was made
--------------------

``git clone`` of main at e6c2681 into an empty folder beside the lock,
``build`` linked to an empty folder, then ``make -j2 signoff`` with HOME
set to an empty folder, at 03:38. The fifth ECO pass (1235d4d) was
committed while the run was in the partition's global route. Once the
partition's fourth ECO pass had ended, the run was stopped in the first
seconds of the partition's final stage, the checkout was moved to
31b719b, and ``make -j2 signoff`` was started again at 07:11. Make took
every finished stage as built, since none of their inputs had changed,
and went on from the fifth ECO pass. Between the two commits only the
Makefile's new stage, the new section of the partition's settings, the
new stage script, two bench checks, documents and records changed.

Other work ran on the machine beside it (the sixteenth pass's top layout,
sign-off runs and checks), which slowed it but cannot change its results
at the flow's fixed thread counts.

Reproduction
------------

Every partition stage up to the fifth ECO pass wrote the same database,
byte for byte, as the sixteenth pass's build folder (md5 of
``cts.odb`` through ``eco5.odb``; ``stitch.odb`` and the synthesized
netlists at both levels too), and the same flow figures. The global
route's steps repeat the fifteenth and sixteenth passes' to the 0.1 ps:

.. code-block:: text

   groute step: first global route         setup -87.9 ps, hold -44.6 ps, slew misses 267, 93539 cells
   groute step: hold repair, legalized     setup -4.6 ps, hold -3.8 ps, slew misses 92, 94584 cells
   groute step: final repair 1, legalized  setup 28.2 ps, hold -3.8 ps, slew misses 4, 94689 cells
   groute step: final repair 2, legalized  setup 28.2 ps, hold -3.8 ps, slew misses 0, 94698 cells
   groute: worst register path slack 28.2 ps

The partition's final database, DEF, netlist, LEF and timing views are
the same files as the sixteenth pass's; its GDS differs only in the date
fields of its library and structure records. At the top, the DEF and
netlist written by the final stage are the same files, and every stage's
flow figures are the same, though the databases differ in bytes.

Sign-off
--------

The run's own sign-off steps (``signoff run -j 8 --record``):

.. code-block:: text

   SIGNOFF PASS izoard_sw: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS izoard_mre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that ``--record`` writes to ``runs/signoff.csv`` equals the
sixteenth pass's. The bench of this run has the two checks added after
the sixteenth pass's sign-off, and with them:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup SS
     - +11.2 ps
     - +8.0 ps
   * - hold
     - +3.4 ps
     - +8.2 ps
   * - port skew
     - 37.1 ps
     - 14.9 ps
   * - IR drop, worst rail
     - 0.277% (VSS)
     - 2.073% (VSS)
   * - power
     - 81.0 mW
     - 94.8 mW
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - RTL lines and branches covered
     - 100%, 100%
     - 100%, 100%

Project checks and hand-off
---------------------------

The run's ``make checks`` and ``make handoff`` steps:

.. code-block:: text

   PASS reset-check izoard_mre: 17 control outputs known at all 8193 samples over 506 clk cycles from reset
   PASS isolation-check izoard_mre: every clamped output low at all 1692 samples with each u_sw output forced unknown
   PASS utilization izoard_sw, izoard_mre
   PASS ir-spread: VDD, VDD_SW, VSS within 2.0% (estimate)
   PASS flat-timing func, iso, shift: setup +6.7 ps at SS, hold +6.9 ps
   PASS scan-shift izoard_sw: 18 chains, 24484 flops; izoard_mre: 22 chains, 27720 flops
   PASS handoff-readback (three modes, three corners), handoff-flat, handoff-upf (2 differences from the power intent)
   32 interface checks compared, 12 differ by more than 10 ps, 24 rows timed in one view only

The run ended at 09:44 with no failed step: its list of failed steps is
empty, and the target printed no ``signoff: failed`` line. It took 3.5
hours before the stop and 2.5 hours after it, with the sixteenth pass's
runs on the same machine for much of the first part.

What is open
------------

- The run was stopped and started again once, at a new commit. Every
  stage before the stop was taken as built, since none of its inputs had
  changed.
- The write port's input registers are not held next to the ``wr*`` pins.
  In the final partition the ``wr*`` inputs reach their first register
  at a median of 15 um from the pin and up to 141 um away (a probe by
  hand, not in the tree).
- Only this machine was used. The run does not show that another machine
  gives the same layout.
