Studies before the fifth pass
=============================

Three studies on the fourth pass's databases (commit a4921d1) decided the
grid plan, the partition's clock plan and the global-route estimate of the
fifth pass. Their databases are not kept; the scripts that made the
figures are committed.

Top grid options
----------------

``scripts/grid_estimate.tcl`` (now ``make grid-estimate``) on the top's
grid database at the 172 x 344 um outline, VDD_SW fed from the bump
sources written by ``make bumps``, the partition's 79.0 mW (its fourth-pass
sign-off power) drawn at ``u_sw``. Figures are estimates; sign-off's ir
check is the judge.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD_SW drop, estimate
   * - fourth pass: M8 rows of VDD, VSS and VDD_SW every 10.24 um, three
       1.6 um M9 straps a net under each pad half, VDD_SW bumps in two
       columns
     - 6.55% (sign-off read 6.55% on the same grid)
   * - M9 filled by region, five M8 rows every 22.4 um, VDD_SW bumps on
       every supply site over the partition
     - 2.04%
   * - M9 filled by region, seven M8 rows every 22.4 um (VDD and three
       pairs of VSS and VDD_SW), the same bumps
     - 0.68%, taken

In every option the largest currents lay on the M8 rows and M7 pins near
y = 172 um, the line through the partition's centre, where the solver
sinks the hardened block's whole current. The figure therefore moves with
where the rows cross that line (doc/spec.rst, "Power grid").

Partition clock tree
--------------------

On the fourth pass's stitched partition, ``clock_tree_synthesis`` with and
without its obstruction awareness, the other settings as in that pass:

.. list-table::
   :header-rows: 1

   * - branch points
     - registers over mean + 47 ps at SS
     - latest register
   * - kept off the bank array (fourth pass)
     - 266
     - 551 ps
   * - allowed over the bank array
     - 58
     - 515 ps, taken

The punt FIFO's late registers hung on a leaf that the tree reached from a
level-3 branch near (106, 99) um through wire buffers added by the tree
builder's net repair. The fifth pass's tree drives such a leaf from a
nearer branch that arrives early by at most 60 ps and puts delay buffers
in front of it until its registers are within 25 ps of the mean
(flow/izoard_sw/cts.tcl, "LATE LEAVES"). A first version without the 60 ps
window chose a branch 340 ps early for one leaf, so the window was added.
Clock-gate copies are held to a 100 um half perimeter, which took the
copies from 720 to 967.

Global-route estimate
---------------------

``scripts/rc_calibration.tcl`` timed the routed partition's worst paths on
the sign-off extraction and on a fresh global route of the same database,
and fitted layer RC values so that the two agree. A fit of each layer's R
and C to the extracted wires alone did not close the gap, because the
detailed route takes longer paths than the global route; the values fitted
on path delay did:

.. list-table::
   :header-rows: 1

   * - layer RC for the estimate
     - mean loss, estimate to extraction
     - largest loss
   * - kit values (fourth pass)
     - 55 ps
     - 119 ps
   * - fitted on path delay
     - 22 ps
     - 75 ps

The fitted values are set for the partition's global-route stage
(``groute_layer_rc`` in flow/izoard_sw/setup.tcl), with the 40 ps setup
margin and the 20% and 10% slew and load margins kept, since the largest
loss still exceeds the margin.
