Design review of izoard-mre
===========================

The plan was reviewed before design work by readers who had no part in
it. They had the statement of work and the plan only, worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. Findings that more than
one reader made are merged. Every fix below is in the specification or the
interface specification, and each names the testbench run (``+test=NAME``)
or the check that covers it. The testbench runs named here pass. On the
final netlists of the second routed pass the four-state reset check, the
isolation check and the scan shift simulation through all 22 chains pass,
and the sign-off grid and power checks pass while IR drop misses at both
levels (runs/signoff-2.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 26 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Queue space was checked at sop but taken at the push, 8 or more
       cycles later. With mir0 holding 31 of 32 entries and
       ``mir0_ready`` low, one head is admitted and a second is admitted
       three cycles later against the same free entry. Its push
       overflows, a count never reaches zero, and after 128 such events
       every head drops.
     - serious
     - Credits per queue, taken at admission (lane 0 first) and returned
       at the pop.
     - ``+test=queue``, with each destination in turn stalled until its
       queue fills, both lanes sending to it, then released. No overflow, drops
       counted by reason, every slot free after the drain.
   * - 2
     - With one slot free and a sop on both lanes in one cycle, the
       lowest and the highest free slot are the same. Both heads write
       it, four copies are queued against a count of 2, and the slot is
       freed with copies still queued.
     - serious
     - Lane 1 is refused the last free slot, and counts a drop, when lane
       0 is admitted in the same cycle. The RTL follows this rule.
     - Both Murphi models (specification, section "Protocol models"),
       which catch lane 1 taking the last slot. The testbench cannot show
       the case, because with four queues of 16 at most about 75 slots
       are ever held and the last free slot cannot be reached at the
       ports. ``+test=slots`` checks instead that the slots are never the
       first limit with every channel stalled.
   * - 3
     - A host reset alone, with read pointer 20 and write pointer 28,
       makes the read pointer jump through the Gray synchronizer while
       writing goes on. After release the host reads stale words, takes a
       data word for a header and loses framing for good. Resuming writes
       in mid-packet does the same.
     - serious
     - ``host_rst_n`` is also synchronized into ``clk``. While the read
       side is not ready both pointers are held at zero and the write side
       discards; the read side starts only on the write side's answer to a
       request made after its reset. The host receives only whole packets.
     - ``+test=host_reset``, with a host reset in mid-traffic and with
       host resets of 0.1 to 2 ns as a copy starts into the empty FIFO.
       Every later punt packet is whole and starts with a header, and
       every slot count returns to zero.
   * - 4
     - The session macros have no reset. The first head after main reset
       reads an unwritten row, so its decision is unknown in four-state
       simulation and random in silicon.
     - serious
     - 32 session-enable flops, cleared by ``rst_n``, written with the row
       and ANDed into the decision.
     - The four-state reset check, and ``+test=main_reset`` with a head in
       the first cycle after main reset ends.
   * - 5
     - ``pwr_sw_rst_n`` falls two cycles after a head's sop, and the rest
       of its beats still enter the partition in reset, which then sees a
       tail without a sop. Configuration requests enter the same way.
     - serious
     - The top gates every ``wr*`` and ``cfg*`` transfer with the
       partition's reset state and drops the rest of the head. The write
       port ignores beats until the first sop after its reset.
     - ``+test=switch_reset``, with the switched reset alone in
       mid-traffic and a head in the first cycle after it ends.
   * - 6
     - On the first outline of 156 x 312 um, all 32 sites of a half-pitch
       40 um bump grid lie over the partition, so VDD has no source. At
       the best phase it gets four bumps on the west edge, 140 um from the
       clamp strip.
     - serious
     - The grid's phase is fixed to the outline. VDD takes the west-most
       and east-most supply columns, only VDD_SW is kept over the
       partition, and VDD reaches the strips on M8/M9.
     - Sign-off grid and IR checks at both levels with the bump sites as
       sources, and the bump map in the specification.
   * - 7
     - The plan promised admission order with lane 0 first, but queues are
       filled at the push. With both lanes at sop in one cycle, lane 1 can
       be pushed first, and a short head overtakes a long one.
     - moderate
     - Copies leave in push order, which is total because there is one
       stripe write per cycle.
     - The scoreboard of every run checks that the heads of one lane
       reach each destination in order. ``+test=slots`` has a short head
       overtaking a long one from the other lane, and ``+test=switch_reset``
       has both lanes' first stripe writes in one cycle.
   * - 8
     - The platform's model of ``fakeram_256x128`` ORs each write into
       unknown contents, so the first read returns X and a reused slot
       returns the OR of two heads.
     - moderate
     - The project writes its own model of every macro.
     - ``+test=slots``, which reuses a slot with different data.
   * - 9
     - An LFSR stepped once per cycle gives correlated consecutive values.
       At threshold 2^22 (rate 1/1024), back-to-back 2-beat heads are
       sampled with probability 1/4.
     - moderate
     - The LFSR advances 32 steps per cycle.
     - The reference model matches the LFSR sequence exactly, and
       ``+test=lfsr`` measures the sampled fraction of back-to-back short
       heads against the threshold.
   * - 10
     - The punt channel is 99.4% busy at the design load. One idle host
       cycle per packet makes a packet 12.5 ns long against 11.32 ns, the
       punt queue fills within a few thousand cycles, and the workload
       drops heads.
     - moderate
     - The punt port reads ahead across packet boundaries and sends
       packets back to back.
     - ``+test=workload`` fails on an idle host cycle between punt packets
       while the next copy is waiting, and on any drop.
   * - 11
     - The partition could not see isolation. At power-down a copy in
       flight drains into the closed clamp, at power-up a response can
       straddle the opening of the punt clamp, and nothing tells software
       that the partition is idle.
     - moderate
     - The partition is held in reset while isolated and released after
       the host-side clamp opens. An idle status is added, and the power
       sequence is specified.
     - The isolation check, and ``+test=power`` with power-down and
       power-up under traffic.
   * - 12
     - The isolation-enable registers sat on the always-on chains.
       Shifting ones through them closes the clamps on the switched
       chains' scan outputs, so the shift simulation fails. A reset value
       of 0 would open the clamps while the rail is off.
     - moderate
     - The registers are not scanned and are set to the isolated state
       by ``rst_n``. ``pwr_iso_en`` is held at 0 in shift.
     - The scan shift simulation through every chain.
   * - 13
     - Both lanes sending 1-beat sampled heads every cycle need two stripe
       writes per cycle against one, so a lane's held stripe is
       overwritten.
     - moderate
     - Admission also requires room in the lane's stripe register.
     - ``+test=queue`` with back-to-back 1-beat heads on both lanes.
       Drops are counted and no copy is corrupted.
   * - 14
     - Sign-off adds the specified macro power to the power in the
       macros' Liberty, and the platform views carry about 2.9 mW of
       clock-pin power each, so SRAM power would be more than twice the
       specified 31.6 mW.
     - moderate
     - Power views are built with internal power removed and timing
       untouched, and the specified figures stay as they are.
     - The sign-off power report, in which macro power equals the
       specified figures.
   * - 15
     - The partition holds about 20,000 to 24,000 flops, not 17,000, and
       the first floorplan (16 + 2 + 130 + 2 + 4 = 154 um) did not fit its
       own 153 um core. Twelve switched chains of 1,500 flops hold only
       18,000.
     - moderate
     - Recount, size the outline from the placed area (now 167 x 334 um),
       and size the scan ports from the first synthesis.
     - The synthesis and placement counts in the specification and their
       run records, and the floorplan and scan check in CI.
   * - 16
     - A top-level tree that balances ``u_sw/clk`` as one sink clocks the
       partition's registers late by its insertion delay, and about 650
       boundary bits then need some 8,500 hold buffers at FF.
     - moderate
     - The top's tree reaches ``u_sw/clk`` early by the partition's
       insertion delay at each corner, and boundary paths are registered
       on both sides.
     - Flat timing over both levels in every mode and corner, and the
       top's cell count after hold repair.
   * - 17
     - A session enabled with mask 0 is admitted, pushed nowhere, and its
       slot never frees. A zero seed locks the LFSR at 0, so every enabled
       session samples every head.
     - minor
     - Mask 0 is not sampled, and a zero seed is replaced by a fixed
       nonzero value.
     - ``+test=lfsr``, with a session of mask 0 and a zero seed.

The throughput was recomputed and holds. Four stripe writes and eight
stripe reads fill 12 cycles in 12, so the throughput figure reaches 4000
with no margin, and one idle cycle in the window reads as 3999.

Second reading
--------------

A second reading of the plan found five more cases. The fixes of cases 1,
2, 4 and 5 are in the RTL and the interface specification, and case 3 is
handled by the sign-off command in the top's power analysis, as the fifth
pass's run record shows.

.. list-table::
   :header-rows: 1
   :widths: 4 26 9 22 23 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - Main reset presets the host-side enable of the punt clamps
       directly, so the punt outputs fall asynchronously to ``host_clk``
       and the host can capture a changing word or a metastable valid.
     - serious
     - The host-side enable is preset by ``host_rst_n`` only, and main
       reset and isolation reach it through its ``host_clk``
       synchronizer (``mre_iso_ctrl``).
     - ``+test=main_reset``, in which the punt clamps must close on the
       second ``host_clk`` edge after ``rst_n`` falls, and the isolation
       check.
     - fixed
   * - 2
     - A host reset in mid-packet, with discarding that starts only
       between packets, lets the write side finish the current packet
       into the reset FIFO. After release the host receives a tail without
       a header.
     - serious
     - The write side discards from the moment the main side sees the
       host reset, including the rest of the current packet, and stops
       only before a header once both sides are out of reset.
     - ``+test=host_reset`` with a host reset in mid-packet.
     - fixed
   * - 3
     - The top-level IR analysis has no source for the partition's VDD_SW
       current, so the drop on VDD_SW at the top leaves out the
       partition's load.
     - serious
     - At the top the sign-off command gives a hardened block the power
       of its own sign-off run by default, so the top's analysis carries
       the partition's workload current on VDD_SW.
     - The sign-off IR check at the top.
     - fixed: in the fifth pass the top's VDD_SW analysis draws 79.6 mW,
       the partition's own sign-off power (runs/signoff-5.rst), for a
       drop of 0.69%; in the first pass the runs overlapped and gave
       ``u_sw`` 0 W, so they must go in order, as ``make signoff`` runs them
   * - 4
     - The idle status leaves out the mirror ports. With a receiver's
       ready low, a port still holds the end of a packet while idle reads
       1, and power-down cuts the packet.
     - moderate
     - Idle also requires the mirror ports' output and skid registers to
       be empty.
     - ``+test=power``, which polls the idle bit while a mirror channel
       is stalled on its last beat.
     - fixed
   * - 5
     - Configuration reads that arrive while punt is busy wait for a
       packet boundary with no storage, so a second read is lost or
       overwrites the first.
     - moderate
     - Four responses are held, and a fifth read is dropped and counted
       at 0x10D.
     - ``+test=config``, with eight reads in successive cycles while the
       host holds ``punt_ready`` low. At least four are kept in command
       order and the rest are counted as dropped.
     - fixed

Reading of the fourth pass
--------------------------

A reading of the fourth pass's layout and power views found two more
cases.

.. list-table::
   :header-rows: 1
   :widths: 4 26 9 22 23 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - ``sw_idle`` left the partition and was left unconnected and
       unclamped at the top. An unclamped switched output floats when the
       rail is off; with no load it did no harm, but any later use at the
       top would have read an unknown value.
     - minor
     - The port is removed (RTL changed after freeze for this finding).
       The idle status stays in the partition's status register at
       0x10E, where the host reads it.
     - ``+test=power``, which polls the idle bit through 0x10E; the
       isolation check, which forces every remaining partition output
       unknown and checks the clamps.
     - fixed
   * - 2
     - The SRAM power views keep the kit's 128.9 uW of leakage per
       macro, about 1.8 mW above the specified SRAM power, so every power
       and IR figure errs high.
     - minor
     - Kept, since it errs on the safe side for IR. Every power figure
       that includes the SRAMs says so and is marked an estimate (the
       SRAM Liberty is typical-only).
     - the power and IR figures in the run records and the README
     - noted

