Release 1.0
===========

Release 1.0 is the layout of commit e1b6dd1. We cloned that commit into
an empty folder with an empty build folder and ran ``make signoff`` once,
with nothing carried over from the working builds. The run started at
19:22 and ended at 00:26 (5 hours 5 minutes), beside other work on the
same 15 cores.

Layout
------

Every stage ran from synthesis on. The stage figures of both levels equal
those of the stage-by-stage builds recorded in runs/signoff-9.rst (trial
I, partition) and runs/signoff-10.rst (top), and both final databases are
the same files (sha256 ``final.odb``: top 54ce849dfd9f, partition
1c91790f8249), so the records of those passes describe this layout.

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - tree
     - global route
     - detailed route
     - first ECO
     - second ECO
     - GDS at
   * - izoard_sw
     - 7.7
     - 17.1
     - 34.4
     - 58.6
     - 4.9
     - 21:35
   * - izoard_mre
     - 6.3
     - 0.6
     - 3.5
     - 9.9
     - 6.6
     - 22:11

Synthesis, placement, scan insertion and stitching of both levels took
about 1 hour 20 minutes before the partition's tree stage.

Sign-off
--------

``make signoff`` ran ``signoff run -j 8 --record`` on each level, the
partition first, then ``make checks`` and ``make handoff``, and exited 0
(the top's OPEN verdict exits 0).

- izoard_sw: ``SIGNOFF PASS izoard_sw`` (26 passed). Setup +18.8 ps at
  SS, hold +6.7 ps at FF, clock slew 50.6 ps, port skew 45.3 ps, IR VSS
  0.29%, power 80.42 mW, DRC 0. ``signoff run --release`` on the same
  build (its own output folder, 6 jobs) gives ``SIGNOFF PASS izoard_sw``
  (27 passed, the run record among them).
- izoard_mre: ``SIGNOFF OPEN izoard_mre`` (26 passed; open: ir, goals).
  Setup +12.4 ps at SS, hold +7.4 ps at FF, clock slew 31.1 ps, port skew
  17.4 ps, IR VDD 1.06%, VDD_SW 0.69%, VSS 2.06%, power 94.11 mW, DRC 0,
  die 172.0 x 344.0 um.

The lock check is not applicable in the release folder, because the
command compares the project with a lock folder beside the project's
root, which a clone elsewhere does not have. In the working folder it
passes ("LOCK PASS", 2 locked files unchanged).

Project checks and hand-off
---------------------------

Every project check passes on the release layout: flat timing in func,
iso and shift (both levels' mean clk arrival within 10 ps), scan shift
through the 18 and 22 chains, the four-state reset check, the isolation
check (every clamped output low at all 1,692 samples), utilization and
SLVT share, and the IR spread estimate. ``make handoff`` built every
view and read them back (every mode and corner read and timed); 32
interface checks compared, 24 differ by more than 10 ps, as recorded in
doc/integration.rst.

What the release is not
-----------------------

The release is not signed off. The partition passes with no pending row,
under the release bars too. The top is ``SIGNOFF OPEN`` on two rows of
``signoff/pending``:

- ir, a ``tool:`` row. The check draws the hardened partition's whole
  current where its M7 pins cross the line through its centre and reads
  VSS 2.06% (14.4 mV at ``u_sw``) against 2%. ``make check-ir-spread``
  stands in (VDD 1.26%, VDD_SW 1.05%, VSS 1.01%, an estimate).
- goals. The locked goals ``width_um`` and ``height_um`` name figures
  that the command does not measure. The die is 172.0 x 344.0 um and
  ``die_area_um2`` 59,168 passes.

So ``signoff run --release`` was run at the partition only. Figures that
rest on the SRAM macros' typical-only Liberty (power, IR drop) are
estimates.
