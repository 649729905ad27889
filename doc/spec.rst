Specification of izoard-mre
===========================

The engine samples packet heads from two ingress tap lanes, keeps the
sampled heads in a shared buffer of reference-counted slots, and sends each
head to up to four destinations. Three of them are mirror channels to the
egress pipelines, and the fourth is a CPU punt channel on the host clock.
The chip carries four engines, one for each pair of ingress pipelines. Each
engine is one hardened block in ASAP7, built for 1.06 GHz at SS, 0.63 V and
100 C.

A tap lane delivers one beat of a head per cycle, 256 data bits with 64
bits of metadata, and it cannot be stalled. For every head the engine
returns a sample decision to the lane 4 cycles after the sop beat. A
sampled head is truncated to the length of its session (at most 8 beats,
256 bytes), written into a free slot, and queued once for every destination
in the session's mask. Each finished copy decrements the slot's count, and
the slot is freed when the count reaches zero. Configuration commands
arrive in band on lane 0, and read responses leave on the punt channel.

What is seen at the ports and registers, cycle by cycle, is given in the
interface specification and is not repeated here.

Levels and power domains
------------------------

We harden the switched domain as its own partition. Each level is then an
ordinary single-supply block, and the switched domain gets its own
placement region and power grid by construction.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 44

   * - level
     - module
     - instance
     - supply
     - domain
     - contents
   * - top
     - ``izoard_mre``
     -
     - VDD
     - PD_AO
     - tap lanes, samplers, session tables, configuration, isolation
       control, clamps
   * - partition
     - ``izoard_sw``
     - ``u_sw``
     - VDD_SW
     - PD_SW
     - write port, stripe arbiter, slot manager, copy queues, buffer, copy
       engines, mirror and punt ports, punt FIFO, partition registers

VSS is shared by both levels and joined in metal at the top. The supply
nets are named VDD, VDD_SW and VSS at both levels. The board regulator
turns VDD_SW off when no mirror session is active. Both domains, their
supply states and the isolation strategy are described in UPF, which is
delivered with these documents.

Every output of ``izoard_sw`` passes a clamp in the top level before it is
used or leaves the engine. A clamp is an ordinary AND cell behind the
wrapper ``mre_iso_clamp`` and holds its output low while isolation is
enabled. Inputs of the partition are not clamped. There are 1,055 clamps:

- three mirror channels of 259 bits (valid, sop, eop and data), 777
- the punt channel, 259
- ``sw_ready``, 1
- the scan outputs of the 18 switched chains, 18

The idle status is read through the partition's own status register
(0x10E), so the partition has no idle port.

Scan chains stay inside one level, and so inside one domain, and inside one
clock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - period
     - use
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - both levels
   * - ``host_clk``
     - 1.25 ns (800 MHz)
     - read side of the punt FIFO, the punt port and the enable of the
       punt clamps, asynchronous to ``clk``

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in every
mode. The two clocks meet only in these crossings, each through
``mre_sync`` or ``mre_reset_sync``:

- the punt FIFO's Gray write pointer into ``host_clk`` and its Gray read
  pointer into ``clk``
- the FIFO read side's ready, idle and request flags into ``clk``, and the
  write side's answer to the request into ``host_clk``
- the partition reset into ``host_clk`` for the FIFO's read side
- ``host_rst_n`` into ``clk`` for the FIFO's write side
- the isolation enable into ``host_clk`` for the punt clamps

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - source
     - what it resets
   * - ``rst_n``
     - pin, asserted asynchronously, released through ``mre_reset_sync``
     - everything on ``clk`` at both levels, with the session enables and
       the seeds. It closes the mirror clamps at once and the punt clamps
       through their ``host_clk`` synchronizer.
   * - ``host_rst_n``
     - pin, asserted asynchronously, released through ``mre_reset_sync``
       on ``host_clk``
     - read side of the punt FIFO and the punt port. It also reaches the
       write side through a synchronizer, and the write side discards
       from the moment it sees the reset.
   * - ``pwr_sw_rst_n``
     - power sequencer, synchronous to ``clk``
     - the partition, through ``sw_rst_n``
   * - ``sw_rst_n``
     - ``mre_iso_ctrl``
     - the partition on ``clk``, and through a synchronizer its
       ``host_clk`` side

``sw_rst_n`` is asserted while ``rst_n`` is low, while ``pwr_sw_rst_n`` is
low, or while the registered isolation enable is set. An isolated
partition is therefore always in reset and never completes a transfer into
closed clamps. It is released 8 cycles after the last of these conditions
ends, which is later than the punt clamps open.

The always-on side gates every ``wr*`` and ``cfg*`` transfer with
``sw_ready`` and with the next state of the release count, so a transfer
is sent only if the partition is still out of reset when it arrives. The
write port ignores beats until the first sop after its reset. The 32
session enables are flops cleared by ``rst_n`` and written with the row,
so a decision never reads an unwritten row. What a reset of one domain
alone does, and the power sequence, are given in the interface
specification (section "Resets, isolation and power sequence").

The isolation-enable registers on ``clk`` are set asynchronously to the
isolated state while ``rst_n`` is low. The enable of the punt clamps on
``host_clk`` is preset by ``host_rst_n`` only, and sees ``rst_n`` and
isolation through its two ``host_clk`` stages. The host therefore sees the
punt channel stop on a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 48 12

   * - mode
     - meaning
     - constraints
     - levels
   * - ``func``
     - both rails on
     - both clocks at speed
     - top, partition
   * - ``iso``
     - switched domain off and isolated
     - as ``func``, with case analysis holding the isolation enable at 1
       on ``pwr_iso_en`` and on the isolation-enable registers
     - top
   * - ``shift``
     - scan shift
     - both clocks at 4.0 ns (250 MHz), ``scan_en`` at 1, ``pwr_iso_en``
       at 0
     - top, partition

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - hold and setup
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop

Timing carries 5% OCV, early and late, on cells and nets at every corner,
with the kit's single set of RC rules.
The three macros have typical Liberty views only, so they carry a 10%
derate, and every figure that rests on them is an estimate.

Units
-----

Timing below counts from a sop beat on the tap pins in cycle t. Storage is
given in flops, from synthesis where a unit was counted there (see "Cells
and flops" below) and from the RTL otherwise.

Always-on level
~~~~~~~~~~~~~~~

Tap lane (``mre_tap_lane``, two)
   The lane registers each beat next to the west pins, tracks the open
   head and counts protocol faults. It holds the beats in a delay line
   until the sample decision is known, truncates the head to its session's
   length and forwards sampled beats on ``wrL_*``. A head is forwarded only
   while the partition is ready and stays out of reset. A head whose beats
   meet a switched reset or isolation is cut at that beat and counted as
   unavailable.

   The input register holds the beat in t+1, the delay line in t+2 and
   t+3, and the ``wrL_*`` register in t+4, the cycle in which the decision
   is on the pins. Each of the four stages is 323 bits wide (data,
   metadata and qualifiers), and the last one adds the mask, tag and end
   flag, so a lane holds about 1,320 flops.

Sampler (``mre_sampler``, two)
   The sampler reads its lane's session row from its own
   ``fakeregfile_32x46``, advances a 32-bit LFSR by 32 steps every cycle
   through a fixed XOR matrix, and samples when the session is enabled,
   its mask is not zero and the LFSR value is below the row's threshold.
   The decision never depends on buffer, queue or switched-domain state.

   The pipeline has four stages. The input register (end of t) drives the
   macro's read address, the macro read (end of t+1) returns the row, the
   row register (end of t+2) adds the session enable and the mask test, and
   the compare of ``lfsr(t+3)`` with the threshold is registered at the end
   of t+3. ``tapL_dec_valid`` is high in t+4. The sampler holds the LFSR,
   the row register and the decision, about 80 flops.

Configuration (``mre_config``)
   The unit decodes one command per configuration head on lane 0. In t+1
   the command is in lane 0's input register, and a session-row read uses
   lane 0's macro read port, which is free because the configuration head
   reads no row. The command completes at the end of t+2, where a session
   write goes into both session macros and the enable flop together, a
   seed write loads the lane's LFSR and read data are captured. A read
   leaves on ``cfg_*`` from a register in t+3, with the data of an
   always-on register attached. The unit holds the 32 session enables, two
   seeds, nine always-on counters, the command and the ``cfg_*`` register,
   about 540 flops.

Isolation control (``mre_iso_ctrl``)
   ``pwr_iso_en`` and ``pwr_sw_rst_n`` are registered on ``clk``. The
   isolation enable is held in eight registers. Seven lie along the east
   strip, each driving one seventh of the mirror clamps, and the eighth
   feeds the host-side synchronizer of the punt clamps and the partition
   reset, so the long wire is the one from the south pin to these
   registers. ``pwr_iso_en`` high in cycle c is registered at the end of c,
   the mirror clamps are closed from c+1, and the punt clamps from the
   second ``host_clk`` edge after that. The unit forms ``sw_rst_n`` and
   counts the 8 cycles of its release. It holds 19 flops.

Switched partition
~~~~~~~~~~~~~~~~~~

The partition registers every input except its clocks, resets and the
channels' ready inputs, and drives every output from a register. A beat
sent on ``wrL_*`` in t+4 is therefore in the partition's input register in
t+5.

Write port (``mre_write_port``)
   The write port gathers each lane's beats into stripes and requests a
   stripe write when a full stripe's head has its next beat or ends, or
   when its head ends. Each lane has two
   stripe registers, one filling while the other waits for its write. A head
   is admitted at its sop, in the cycle its sop beat is in the input
   register, when the slot manager offers it a slot, every destination
   queue in its mask has a credit, and the lane's stripe registers have
   room. Admission reads only registers. A head that fails is dropped and
   counted by reason. A head is pushed to all its destination queues from a
   register that is loaded when its last stripe write is granted. Each lane
   has its input register (334 bits), two stripe registers of 1,024 bits
   and two head descriptors of 74 bits. The stripe banks, descriptors and
   push register load through clock gates.

Stripe arbiter (``mre_stripe_arbiter``)
   The arbiter gives one buffer access per cycle to one of six requesters.
   Stripe writes go first (when both lanes wait, the lane that did not
   make the last stripe write goes first), then the copy engines in
   round-robin order. It is work-conserving, so no cycle is
   idle while a request waits. A request is granted in the cycle it is
   raised (t), the buffer's inputs are registered at the end of t, the
   macros are accessed at the end of t+1, their read data are registered
   at the end of t+2, and the engine sees them in t+3. It holds about 30
   flops besides the buffer's input and output registers.

Slot manager (``mre_slot_manager``)
   Allocation is served from a pool of four candidate slots, refilled
   from a 128-bit free map. Two pool positions are filled from the low end
   of the map and two from the high end. Lane 0 takes the first candidate
   from the low end and lane 1 the first from the high end, and lane 1 is
   refused the last candidate when lane 0 is admitted in the same cycle.
   At the push, the slot's 3-bit count is set to the number of
   destinations. Up to four completions per cycle arrive as registered
   one-hot vectors of 128 bits and are merged with the push in a
   single-cycle update of each count. A slot whose count reaches zero is
   back in the free map in the next cycle and can be allocated from the
   second cycle. Storage is the free map (128), the pool (32), the counts
   (384), the completion vectors (512) and the pipelined free-slot count
   for the status register, about 1,160 flops.

Copy queues (``mre_copy_queue``, four)
   Each queue is a FIFO of ``COPY_QUEUE_DEPTH`` entries (16), with its
   credit counter in the write port. An entry has 81 bits (slot 7, length
   3, tag 6, lane 1 and the sop metadata 64). Credits are taken at
   admission and returned at the pop. Entries are written through
   per-entry clock gates (``mre_clock_gate``). A queue holds 1,334 flops.

Copy engines (``mre_copy_engine``, four)
   There is one engine per destination. It requests the first stripe of
   the head at its queue's head into a free stripe line, sends a header
   word built from the queue entry, and streams the beats as the line
   fills. A head's second stripe is requested into the next free line. The
   entry stays at the queue head until its header is sent, and the pop
   then returns the credit. A line therefore never stores a header. The copy
   completes at the grant of its last stripe read, and the completion goes
   to the slot manager in the next cycle. An engine holds two stripe lines
   of 1,024 bits, each beat behind its own clock gate, and about 50 flops
   of control, 2,098 flops in all.

Mirror ports (``mre_mirror_port``, three)
   Each port is a valid/ready output stage with an output register and a
   skid register of 259 bits each, so ``mirM_ready`` only loads registers.
   A word entering the port is on the partition's output in the next
   cycle. A port holds 518 flops.

Punt FIFO (``mre_punt_fifo``)
   The FIFO holds 64 words of 256 bits in four ``fakeregfile_64x64``
   macros, each holding 64 bits of every word. The write side is on
   ``clk``, the read side on ``host_clk``, and 7-bit Gray pointers cross
   through ``mre_sync``. Configuration responses are merged into the punt
   stream between packets, ahead of a waiting packet. The write side
   discards from the moment it sees the host reset, or sees the read side
   stop being ready, including the rest of the packet it is writing, and
   stops only before a header once both sides are out of reset. Its
   pointers return to zero, and stay there, while the read side is not
   seen ready. After each reset the read side makes a new request and
   starts only once the write side has answered it with its pointers at
   zero, so no zero pointer or answer from before the reset can start it.
   A running read side thus never samples a pointer that jumps. After the
   write side's own reset, copies and responses wait for the read side.
   Words enter the macros through a 256-bit write
   stage, and the write side holds about 320 flops with its
   synchronizers.

Punt port (``mre_punt_port``)
   The host-side stage reads the FIFO ahead across packet boundaries, so
   packets leave back to back. ``punt_sop`` and ``punt_eop`` come from the
   header's length field, so the FIFO carries no side band. The macro's
   registered read data serve as the read-ahead stage, followed by an
   output and a skid register. It holds 522 flops on ``host_clk``.

Partition registers (``mre_sw_regs``)
   The twelve switched counters and the status register are read through
   ``cfg_*``. Read responses wait in a store of four, and a read that finds
   four responses held is dropped and counted at 0x10D. The idle status
   includes the mirror ports' output and skid registers. The counters, the
   response store and the request registers come to about 860 flops.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 8 12 32

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
     - use
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - 8
     - 11,235.8
     - buffer, four bank pairs, single port on ``clk``
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 234.1
     - 4
     - 936.3
     - punt FIFO, write on ``clk``, read on ``host_clk``
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 102.1
     - 2
     - 204.3
     - session table, one per lane, 1R1W on ``clk``
   * - total
     -
     -
     - 14
     - 12,376
     -

The buffer and FIFO macros are in the partition and the session macros in
the top. They sit behind the wrappers ``mre_buffer_ram``, ``mre_punt_ram``
and ``mre_session_ram``. The platform's simulation models cannot be used,
because the register files have the wrong ports and ``fakeram_256x128``
ORs each write into unknown contents. The project writes its own model of
every macro, with a plain write and read data registered on the clock
edge.

For static IR analysis the specification sets macro power at 3.0 mW per
buffer macro, 1.5 mW per FIFO macro and 0.8 mW per session macro, 31.6 mW
in all. Sign-off adds this figure to the power that the macro's Liberty
gives, and the platform views carry about 2.9 mW each in clock-pin power.
The flow therefore writes power views of the three macros at build time
with their internal power removed and their timing untouched, so the
analysed power of each macro is the specified figure.

Buffer organization
-------------------

The buffer holds 128 slots of 8 beats of 256 bits (32 KiB) in eight
``fakeram_256x128`` macros. Two macros side by side form one 256-bit bank,
and there are four banks. Beat k of slot s lives in bank k mod 4 at row
2s + k/4 (integer division), so a slot takes two rows of every bank.

A stripe is the same row in all four banks, four beats of one slot. Every
access moves one stripe, with 1 to 4 beat enables on a write, so in each
cycle the whole buffer serves exactly one requester. Heads of 1 to 4 beats
take one stripe, and longer heads two. There are no bank conflicts to
schedule, and the buffer reaches four beats per cycle by keeping every
cycle busy.

Ordering
--------

Copies leave in push order. A head is pushed to its queues when its last
stripe write is granted, and there is one grant per cycle, so the pushes
are totally ordered. Heads of one lane stay in arrival order.
Between lanes the order follows the heads' ends, so a short head can
overtake a longer head admitted earlier on the other lane.

Credits are taken at admission, lane 0 first, and a queue can never
overflow however far the push trails the admission. The outcome of every
case in which requests meet on one resource is given in the interface
specification (section "Outcomes where requests meet").

Sizes and margins
-----------------

Cells and flops
~~~~~~~~~~~~~~~

The counts below are from synthesis with a copy queue depth of 16 and the
wide data registers clock-gated (commit fc12711, run record "Sizing at
first synthesis"). Cells are counted without macros and include two tie
cells at each level.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 14

   * - level
     - logic
     - buffers
     - flops
     - clock gates
     - cells
   * - partition
     - 38,041
     - 3,667
     - 24,518
     - 129
     - 66,357
   * - top
     - 8,133
     - 431
     - 3,256
     - 0
     - 11,822
   * - engine
     - 46,174
     - 4,098
     - 27,774
     - 129
     - 78,179

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - partition unit
     - flops
   * - copy queues
     - 5,336
   * - copy engines
     - 8,392
   * - write port
     - 5,162
   * - mirror ports
     - 1,554
   * - slot manager, arbiter, punt FIFO and port, registers
     - 4,074

The engine is about 78,000 cells, 56% over the statement of work's
estimate of 50,000. The flops are the reason. The partition has 24,518
against the 20,000 of the plan, and ASAP7 has no enable flop, so a data
bit that loads on an enable costs an AO cell or a mux in front of it
unless its register is clock-gated. Besides the copy-queue entries and
the write port's stripe banks, which were gated from the start, we load
these registers through 45 more clock gates:

- the copy engines' stripe lines, one gate per 256-bit beat
- the write port's head descriptors and push entry
- the mirror and punt ports' output and skid registers

This took the partition from 89,218 to 66,357 cells with the same flops.
Both levels are within the sign-off ceilings of 88,000 cells for the
partition and 18,000 for the top.

Copy queue depth
~~~~~~~~~~~~~~~~

The statement of work accepts 16 to 48 entries per destination. The first
synthesis at the planned depth of 32 gave 102,513 partition cells and
29,834 flops, against about 44,000 cells planned for the partition. We
therefore set ``COPY_QUEUE_DEPTH`` to 16 (commit 4a1bf7b), the accepted
depth nearest the planned size. At depth 16 the partition came to 89,218
cells before the data registers were gated.

- At the design load a destination takes one copy every 12 cycles, so a
  queue of 16 absorbs a stall of its receiver for 192 cycles (181 ns)
  before heads drop for lack of credit.
- Four full queues hold 64 entries, and every admitted copy holds a
  credit. A copy whose header has already left keeps its slot until its
  read, one for each copy engine. With these, the four candidates in the
  allocation pool and the few slots still completing, at most about 75 of
  the 128 slots are ever held. The slots are never the first limit, and
  the last free slot cannot be reached at the ports.
- In the workload a destination holds about two credits at a time, so
  depth 16 meets the throughput.

The interface specification gives the depth, because the credits are
visible at the ports.

Decision latency
~~~~~~~~~~~~~~~~

The decision takes 4 cycles, against the 6 that the specification allows.
The stages are the input register, the macro read, the row register and
the compare, and the compare uses ``lfsr(t+3)``. The input register is
needed at the pins for the 302 ps budget, and the macro's output is
registered inside the macro, so no stage can be removed. The two spare
cycles are kept unused, and the latency is fixed at 4.

Stripe lines
~~~~~~~~~~~~

Each engine has two stripe lines (``LINES`` in ``mre_copy_engine``).
Under the workload each engine must send one copy (a header and 8 beats)
every 12 cycles. A fully booked buffer (4 stripe writes and 8 stripe reads
in 12 cycles) grants each engine two stripes in that time. A line can be
requested again about 8 cycles after its grant, which covers 3 cycles of
read latency, one to capture the data, four beats out, and the next
request raised in the cycle of the last beat. That leaves about 4 cycles
of round-robin wait per line, so two lines keep a request pending
whenever work is queued. By the same count two lines are enough for a
read latency of up to 6 cycles, and a third line would be needed only
beyond that.

An engine requests only into a free line, because ``mirM_ready`` may
stall it. The workload run of the testbench checks the count, since any
idle buffer cycle lowers the throughput figure below.

Throughput
~~~~~~~~~~

With one 8-beat head per lane every 12 cycles, each sent to two
destinations, the buffer takes 4 stripe writes and 8 stripe reads, which
is 12 accesses in 12 cycles and 4 beats per cycle. The testbench figure
``buffer_beats_per_kcycle`` is then 4000, and the limit is 4000, so there
is no margin. One idle cycle in the 12,000-cycle window reads as 3999. The
arbiter must be work-conserving, and the engines must keep requests
pending, for the figure to be met.

Punt load
~~~~~~~~~

In the workload lane 1's heads go to punt, one packet of 9 words every 12
``clk`` cycles (11.32 ns). The host takes a word every 1.25 ns, so a packet
takes 11.25 ns and the channel is 99.4% busy. One idle host cycle per packet
would make a packet 12.5 ns long. The backlog would then grow by about 0.09
packets per packet, the punt queue of 16 entries would fill after some
2,000 cycles, and heads would drop. The punt port therefore reads ahead
across packet boundaries and sends packets back to back.

Port budgets
~~~~~~~~~~~~

The specification gives each interface a delay outside the engine. What is
left inside is the period minus that delay and the 28 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - interface
     - outside
     - inside
     - what must fit inside
   * - tap lanes and decisions
     - 613 ps
     - 943 - 613 - 28 = 302 ps
     - input registers, session macros, sampler and decision registers
       within about 20 um of the west pins
   * - mirror channels
     - 424 ps
     - 943 - 424 - 28 = 491 ps
     - partition output register, clamp and port buffer to the pin, and
       ``mirM_ready`` to the skid register
   * - punt channel
     - 500 ps
     - 1250 - 500 - 28 = 722 ps
     - partition output register on ``host_clk``, punt clamp and port
       buffer, and ``punt_ready`` to its register
   * - power sequencer
     - 470 ps
     - 943 - 470 - 28 = 445 ps
     - from the south pins to registers spread along the east strip and
       the north band

Clock, reset and scan ports are not budgeted by the specification.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every path across the partition boundary is registered on both sides.
Inside the partition a port reaches its register through at most a
buffer, and in the top the other end is a register or, for the channels,
a clamp and a port buffer in front of the pin. The partition's own
constraints share each path between the two sides as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - partition ports
     - available
     - in the top
     - in the partition
     - outside delay in the partition's constraints
   * - ``wr*``, ``cfg_*``, ``sw_rst_n``, ``sw_ready``
     - 943 - 28 = 915 ps
     - 470 ps
     - 445 ps
     - 470 ps
   * - ``mir*`` outputs
     - 491 ps
     - 246 ps
     - 245 ps
     - 670 ps
   * - ``mirM_ready``
     - 491 ps
     - 176 ps
     - 315 ps
     - 600 ps
   * - ``punt_*``
     - 722 ps
     - 361 ps
     - 361 ps
     - 861 ps

The boundary ports share the full period about evenly. The channels share
the top's port budget, and the top's part covers the clamp, the port
buffer and the wire across the strip or band. The ready inputs keep more
inside the partition, since they end on the enables of the output clock
gates, which are clocked one leaf cluster ahead of the registers; the
top's part there is only a port buffer and about 10 um of wire.

The top's clock tree reaches ``u_sw/clk`` earlier than its own registers by
the mean clock arrival of the partition's registers at each corner, so
registers on both sides of the boundary see the same mean arrival. The
mean is written beside each timing view of the partition, since the view
itself gives only its earliest and latest register, and a few late macro
clocks pull their midpoint away from the mean. Without this, the partition's registers would be clocked late by
its insertion delay, and the boundary paths would need thousands of hold
buffers at FF. Hold across the boundary is checked by flat timing over both
levels in every mode and corner.

Partition clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters the partition on its south edge, beside ``sw_rst_n`` and
the scan pins, and ``host_clk`` on its north edge beside the punt pins.
Each clock is distributed as follows (flow/izoard_sw/cts.tcl and the
"CLOCK TREE" settings of flow/izoard_sw/setup.tcl):

- a BUFx16f root at the pin, and a tree built by the tool from clusters of
  at most 30 registers within 40 um, with branch buffers at most 60 um
  apart (BUFx12 and BUFx16f). Branch points may stand over the bank array,
  the straight way from the south pin to the north half; kept off it, they
  went round its edges and 266 registers came more than 47 ps after the
  mean, against 58 over it (runs/fifth-pass-studies.rst)
- clock gates at leaf level: a gate with more registers than one cluster
  is split into copies, each driving one cluster of neighbouring registers
  within a 100 um half perimeter, so an enable keeps nearly the whole
  period and no copy spans the block
- the SRAM clock pins off the register tree's balancing: each hangs from a
  register leaf through a BUFx4 and is delayed until its write data have
  60 ps of setup
- late leaves repaired after the tree: a leaf buffer more than 80 um from
  its branch whose registers arrive more than 25 ps after the mean is
  driven from the nearest branch that arrives at most 60 ps earlier, and
  delay buffers go in front of it until it is within 25 ps of the mean
- every clock net that drives no register directly (the trunk and branch
  nets, 148 in the fifth pass) carries a double-width, double-spacing rule
  on M4 to M7

This is the tool's tree with these rules, not a hand-drawn trunk with
balanced north and south taps. In the fifth pass's tree (stage report of
the partition's clock tree) three leaves were repaired, from 64.0, 61.5
and 72.4 ps late to 1.9, 9.3 and 13.4 ps early, and the registers' mean
arrival is 408.0 ps at SS and 263.0 ps at FF on ``clk``, 196.7 and
115.5 ps on ``host_clk``, at placement parasitics. At sign-off on the
routed partition the port skew is 46 ps against the 47 ps limit and the
clock slew 59 ps against 60 ps (runs/signoff-5.rst), against 91 and 206 ps
in the fourth pass.

Outline
~~~~~~~

The outline is fixed at RTL freeze at 172 x 344 um (59,168 um2), twice as
tall as wide, from the routed engine's area at 53% utilization; the
locked limits hold it. The core is inset 1 um, so it is 170 x 342 um.

The partition takes the area added over the fourth pass's 167 x 334 um.
There its 140 x 318 um region was 67% utilized by cells and macros once
routed, and its write port sent long nets round itself. The always-on
parts keep their widths, and the partition's region is what remains:

- across, 170 um of core is the west column (18 um, at least 16 um), the
  partition's 2 um halo, the partition (144 um), the halo again and the
  east strip (4 um)
- along, 342 um is the south band (4 um), the halo, the partition
  (330 um), the halo and the north band (4 um)

The partition is placed at (21, 7) um. Its core, inset 3 um for its ring,
is 138 x 324 um. At placement its cells and macros (25,736 um2) fill 58%
of it, against 61.7% at placement and 67% once routed in the fourth
pass.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - die (um)
     - commit
     - result
   * - 164 x 328
     - 69bc6df
     - engine at 53.1%, over the 53% limit
   * - 166 x 332
     - b1d3030
     - power grid failed, the north band's VDD straps could not be joined
       (PDN-0179)
   * - 167 x 334
     - 88d8fe2
     - grid built, engine and partition within their limits; the routed
       partition at 67% (fourth pass)
   * - 172 x 344
     - ebe30a7
     - fixed at RTL freeze; the routed engine at 52.5%, the partition at
       62.7% of its own core (fifth pass)

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% on each rail at 1.25 times the full-buffer
workload. Static drop is linear in current, so this is 2.4% at the
workload, which the testbench's workload run gives. The drops of the two
levels add, and we share the 2.4% as follows:

- the top holds 2.0% on VDD, VDD_SW and VSS, from the bump sites through
  the M8/M9 mesh to the cells of the top and to the partition's pins
- the partition holds 0.4% from its pins through its own ring and straps
  to its cells

The partition's share is small because its grid is short and fed from the
mesh directly above it. Sign-off analyses drop at the typical corner, where
2.0% is 14 mV and 0.4% is 2.8 mV.

The two analyses meet at the partition's M7 pins. At the top the sources
are the bump sites, and the partition draws its current at its pins. In
the partition's own run the sources are the points where the top's M8 rows
of VDD_SW and VSS cross its M7 pins of the same net, in its own frame,
because the via arrays there are the only way the current enters it.
``make bumps`` writes both lists from the top's grid.

At the top the partition is a hardened block, and the sign-off command
gives it by default the power of its own sign-off run. The top's analysis
therefore carries the partition's workload current on VDD_SW, and no
power figure for ``izoard_sw`` is set at the top.

Vt mix
~~~~~~

Flops, clock buffers and most logic are LVT. SLVT is used only where
repair needs it, at most 32% of cells, and is swapped back to LVT where
slack allows at the end. This follows "Combining Dual-Supply,
Dual-Threshold and Transistor Sizing for Power Reduction" (Section 5,
Conclusions and Future Work), which finds that the second threshold is the
last technique to apply in a high-activity block, where it consumes the
leftover slack.

Floorplan
---------

The figures below are at the outline of 172 x 344 um, with a core of 170
x 342 um, and x and y are measured from the die's lower left corner.
Rows and sites round each region by up to 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - region
     - size (um)
     - contents
   * - west always-on column
     - 18 x 342
     - lane 0 in the upper half and lane 1 in the lower half, each with its
       input registers at the pins, its session macro and sampler beside
       them, and its decision registers, with the configuration unit
       beside lane 0
   * - partition ``izoard_sw``
     - 144 x 330
     - at x = 21 to 165 and y = 7 to 337, with a 2 um halo on every side
   * - east always-on strip
     - 4 x 342
     - mirror clamps, their port buffers and isolation-enable registers
   * - north always-on band
     - 148 x 4
     - punt clamps, the host-side enable synchronizer and punt pins
   * - south always-on band
     - 148 x 4
     - power-sequencer, clock, reset and scan pins

Across the core this is 18 + 2 + 144 + 2 + 4 = 170 um, and along it
4 + 2 + 330 + 2 + 4 = 342 um.

Inside the partition the eight buffer macros form a 2 x 2 array of bank
pairs in the middle. Each pair is two macros facing a shared pin channel,
one of them mirrored (MY) so that both pin edges face the channel. Without
its channels the array is 67 x 168 um. Around it:

- the write port lies west of the array, next to the ``wr*`` and ``cfg*``
  pins
- the copy engines and mirror ports lie east of it, next to the ``mir*``
  pins
- the copy queues and slot manager lie south of it
- the punt FIFO macros, the punt port and the partition registers lie
  along the north edge, next to the ``punt_*`` pins

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - top-level pins
   * - west
     - ``tap0_*`` and its decision in the upper half, ``tap1_*`` and its
       decision in the lower half
   * - east
     - ``mir0_*``, ``mir1_*``, ``mir2_*``
   * - north
     - ``punt_*``, ``host_clk``, ``host_rst_n``
   * - south
     - ``pwr_iso_en``, ``pwr_sw_rst_n``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

Partition pins face the logic that uses them. ``wr*``, ``cfg*`` and
``sw_*`` are on its west edge, ``mir*`` on its east edge, ``punt_*``,
``host_clk`` and ``host_rst_n`` on its north edge, and ``clk``,
``sw_rst_n`` and the scan pins on its south edge. Signals are routed on
M1 to M7, and M8 and M9 carry power only.

Power grid
~~~~~~~~~~

Each level has M1/M2 rails and straps on M5 to M7. Following the thesis
chapter "Implementation Results" (Section 4.5, Figure 4.12), which gives
each voltage island its own power ring, the partition has a VDD_SW and VSS
ring on M6/M7 at its edge. The top has no ring. The east strip and the two
bands are narrower than a strap pitch and get a pair of VDD and VSS straps
each. M8 and M9 carry power only.

Currents at the workload
  The fourth pass's sign-off power at the typical corner gives the
  currents at 0.7 V: the partition 79.0 mW, so 113 mA on VDD_SW, and the
  top's own cells 13.6 mW, so 19 mA on VDD; VSS returns both, 132 mA.
  The SRAM power views keep 128.9 uW of leakage per macro, about 1.8 mW
  above the specified SRAM power, so these currents err high (an estimate:
  the SRAM Liberty is typical-only).

Bumps
  Bumps lie on a 40 um grid over the whole outline, with its phase fixed
  to the outline: the first site is 20 um from the west and south die
  edges, which gives columns at x = 20, 60, 100 and 140 and rows at y = 20
  to 300. Sites alternate between VSS and a supply along every row and
  column. The supply sites are assigned by current: VDD takes only the
  west column's four (x = 20, over the always-on column), and VDD_SW the
  twelve over the partition. This is 4.9 mA a bump on VDD, 9.4 mA on
  VDD_SW and 8.3 mA on each of the 16 VSS bumps. Each site feeds the M9
  straps of its net under its 16 um pad, at points 2 um apart along each
  strap, and these are the IR sources at the top. ``make bumps`` writes
  the map and the sources from the top's grid.

M9
  M9 is filled with 1.6 um straps, the deck's widest, at its 1.04 um
  spacing for wide lines: VSS alternates with VDD over the west column
  (x = 1.2 to 28 um) and over the east strip (x = 165.2 to 171 um), and
  with VDD_SW over the partition (x = 31 to 162 um). In each region a net
  holds 30% of the layer. pdngen drops without a message a strap that lies
  within about 2 um of a strap from another call, so the regions stand
  3 um apart.

M8
  M8 rows are 2 um wide with 1.2 um between them. Every 22.4 um they
  repeat VDD and three pairs of VSS and VDD_SW, so VDD_SW and VSS each hold
  27% of the layer and VDD 9%. From their offset a VDD and a VSS row cross
  each band. The rows carry each bump's current sideways to the M9 straps
  of other columns and down to M7.

Feeds into the partition
  The partition is fed where the top's M8 rows of VDD_SW and VSS cross its
  M7 pins of the same net, with full via arrays. With three rows of each
  net every 22.4 um, each M7 strap is fed every 7.5 um on average, against
  once every 30.7 um in the fourth pass, where a rough estimate put about
  2.5 mV on M7 alone.

Partition straps
  The partition's M5 straps are at 1.35 um pitch and its M6 straps at
  2.7 um, a quarter and a half of the top's. In the fourth and fifth passes
  the drop peaked at output and clock buffers, where the cell current
  meets the 28 ohm/um rails and 46 ohm via stacks between M5 straps; each
  halving of the M5 pitch halves that rail span and doubles the stacks.
  A wider M5 strap at the same pitch changed the estimate little. In the
  write port's channel west of the bank array, where the write lanes'
  inputs cross to the banks' pins, every other M5 and M6 strap is cut out
  again with its vias and stacks, since the global route overflowed there
  with the full grid. M7 is unchanged. The grid options and their
  estimates are in runs/signoff-6.rst.

Predicted drop
  The grid estimate (``make grid-estimate``, scripts/grid_estimate.tcl,
  the kit's sheet resistances with M7's for M8 and M9, the partition's
  79.0 mW drawn at its instance) gives VDD_SW at the top 0.68% on this
  grid at the grid stage, against 6.55% on the fourth pass's grid, whose
  own estimate matched sign-off's 6.55%. With five M8 rows every 22.4 um
  instead of seven it gave 2.04%. These are estimates; sign-off's ir check
  is the judge, and its figures are in the run records. The drop at each
  level is held against its share: 2.0% at the top and 0.4% in the
  partition, at the workload.

  Sign-off's ir check on the sixth pass's final layouts (runs/signoff-6.rst)
  gives the top VDD 1.06%, VDD_SW 0.69% and VSS 2.06%, the last at the
  partition's centre line described below, and the partition VDD_SW 0.29%
  and VSS 0.32%, within its 0.4% share. In the fifth pass, with the
  partition's M5 at 2.7 um and M6 at 5.4 um, the partition read 0.62% and
  0.53%, with its peaks at clock buffers.

  The estimate and sign-off both draw the hardened partition's whole
  current at one instance, and the solver sinks it along the line through
  the partition's centre (y = 172 um), where the largest currents appear
  on the M8 rows and M7 pins. The top's VDD_SW figure therefore depends on
  where the rows cross that line, which a distributed load would not. This
  is a weakness of both analyses, not checked by any other means here.

.. list-table:: Bump map
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 20
     - x = 60
     - x = 100
     - x = 140
   * - 300
     - VDD
     - VSS
     - VDD_SW
     - VSS
   * - 260
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 220
     - VDD
     - VSS
     - VDD_SW
     - VSS
   * - 180
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 140
     - VDD
     - VSS
     - VDD_SW
     - VSS
   * - 100
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 60
     - VDD
     - VSS
     - VDD_SW
     - VSS
   * - 20
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW

This gives 16 VSS, 4 VDD and 12 VDD_SW bumps.

Scan
----

Chains hold at most 1,500 flops each, and each lies in one level and one
clock. The counts below are from placement (commit 88d8fe2), before the
chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 20 18 18

   * - level
     - clock
     - chains
     - top scan ports
     - flops
     - flops per chain
   * - top
     - ``clk``
     - 4
     - 0 to 3
     - 3,236
     - 809
   * - partition
     - ``clk``
     - 17
     - 4 to 20
     - 23,942
     - 1,409
   * - partition
     - ``host_clk``
     - 1
     - 21
     - 538
     - 538

This gives the 22 scan ports of the interface specification, and the
partition's 18. Flops with an asynchronous reset have no scan twin in the
library and stay off the chains (6 in the partition and 20 at the top).

The isolation-enable registers and the host-side enable synchronizer are
not scanned. Shifting through them would close the clamps on the switched
chains' outputs, and a reset value of 0 would open the clamps while the
rail is off. The other synchronizers are left off the chains as well.
``pwr_iso_en`` is held at 0 in ``shift``. Scan ports are in the RTL at
both levels, with outputs tied low until the chains are stitched.

Protocol models
---------------

We check the slot protocol with two Murphi models, run by rumur, at the
smallest size at which requests collide: two lanes, two slots, two
destinations with one copy engine each, a copy queue depth of one and heads
of one or two stripes. ``make model`` builds both verifiers under
build/model/ (``-O2 -mcx16``, two threads), runs them, and then runs each
with one fault switched on, which must be reported as an error. It runs
outside CI.

The message model (model/slot_messages.m) treats allocate, stripe write,
push, copy read, completion and free as messages with any delay between
them. A slot moves through free, owned, queued and freeing, and a message
that arrives in a state that does not expect it is an error. Allocation
requests that wait together are served in one step, as in one cycle.

The pipeline model (model/slot_pipeline.m) fires one rule per clock cycle,
with sops, stripe fills and channel readiness as inputs. It holds the free
map, the counts, the credits, the copy queues, two stripe registers per
lane, the arbiter's turn pointers and the registered one-hot completions,
with no stall or bypass beyond those in the plan.

Both models check that a slot is held by one head at most, that its count
equals the copies outstanding (so it never frees with copies queued), that
no copy reads a slot after its free or reads data its head did not write,
that credits account for every admitted copy, and that from every state
every slot can be freed again. The message model also checks that each
destination receives its copies in the order in which their heads' last
stripes were written. The pipeline model also checks that no held stripe
is overwritten and that a push and a completion never meet on one slot.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (2 threads)
     - result
   * - slot messages
     - 4,937,587
     - 124 s
     - no error
   * - slot pipeline
     - 32,816
     - 51 s
     - no error
   * - lane 1 not refused on the last slot (both models)
     -
     - below 1 s
     - caught
   * - credits taken at push (both models)
     -
     - below 1 s
     - caught
   * - push at the first stripe (message model)
     -
     - below 1 s
     - caught

The models fix these rules, which the RTL follows:

- Lane 1 is refused the last free slot only when lane 0 is admitted in the
  same cycle. Both lanes choose from the free slots as they stood at the
  start of the cycle, and lane 1's credit check sees the credits lane 0
  took. At a queue depth of 16 the ports cannot reach the last free slot
  (see "Copy queue depth"). The models are therefore the only check of
  this rule, and the testbench cannot show it.
- A head is pushed when its last stripe's write is granted. Its count is set
  and its queue entries are written at that edge.
- Completions are registered once and merged at the next edge. A slot frees
  at the edge at which its count reaches zero. The models let it be
  allocated from the next cycle. The RTL refills a small pool of candidate
  slots from the free map, so a freed slot is allocated from the second
  cycle at the earliest, which only delays reuse. The models let a credit
  returned at a pop be taken from the next cycle, and the RTL returns it
  one cycle later, which only delays the credit.
- Every buffer access takes effect in grant order with one latency, so a
  copy may signal completion at its last read grant, before the data
  returns.
- A stripe write is requested only once its stripe is complete (full and
  followed by its head's next beat or end, or its head has ended), and then
  goes before every read.

The models leave out resets, isolation, the punt FIFO and responses,
room drops in the message model, and beat timing in the pipeline model. They
have two engines and counts up to two instead of four. Their liveness check
shows that every state can drain, not that the arbiter is fair. Two of
their counterexamples are directed cases of the testbench. Credits taken
at push would overflow the stalled queue of ``+test=queue``, and a push
before the last stripe would fail the short head that overtakes a long one
in ``+test=slots``. The third, the last free slot taken by both lanes, is
left to the models.

Results
-------

Placed timing is with ideal clocks and no parasitics and is not a
sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - check
     - result
     - run, commit
   * - testbench, twelve runs (``workload``, ``main_reset``,
       ``host_reset``, ``switch_reset``, ``power``, ``queue``, ``slots``,
       ``lfsr``, ``protocol``, ``config``, ``stress`` with seeds 1 and 2)
     - all pass at both levels, 27 and 30 s for the check with its build
     - sign-off bench, 6a4c4bb (runs/bench-1.rst)
   * - ``buffer_beats_per_kcycle``, and heads dropped in the workload
     - 4000 and 0
     - ``+test=workload``, 1a65ec1
   * - mutants caught at the top
     - 27 of 30, and 20 of 20 in control
     - sign-off mutants, 6a4c4bb
   * - mutants caught in the partition
     - 26 of 30, and 19 of 20 in control
     - sign-off mutants, 6a4c4bb
   * - a lane's sampled-event register that keeps its value through the
       main reset (``sampled_event`` in the tap lane, both lanes)
     - caught by ``+test=main_reset``, whose resets fall in cycles with a
       sampled decision; the other eleven runs pass
     - the twelve bench runs on that change, built as the sign-off
       builds them, 6a4c4bb
   * - worst setup slack at SS after placement
     - partition +8.2 ps on ``clk`` and positive on ``host_clk``, top
       met
     - placement, 88d8fe2
   * - early sign-off checks (constraints, exceptions, taps)
     - pass at both levels
     - sign-off early run, 88d8fe2

The mutants that survive at either level cannot be shown in a short run:

- Three need the free map almost empty (pool positions 0 to 2 empty,
  exactly one free slot, or slots 16 to 127 all held). At most about 76
  slots are ever held, so none of them can be reached.
- One inverts the reset of the lane 1 room-drop counter, which shows only
  after 65,536 room drops. A lane 1 drop needs a lane 0 write collision
  and reads that return credits, about 0.22 drops a cycle at best, so
  about 300,000 cycles would be needed.
- One holds a clock gate's test enable at 0, which shows only with
  ``scan_en`` high, and ``scan_en`` is held low in every functional mode.
- One reloads the read data of a buffer bank on write cycles. The
  arbiter captures read data one edge after the read, before any later
  write, so no output can change.
- One releases the host side of the punt FIFO's reset one ``host_clk``
  edge early. The first punt word after a host reset then comes about one
  host cycle sooner, still within the bound in the interface ("Resets,
  isolation and power sequence").

RTL freeze
----------

RTL freeze is declared after the first routed pass (runs/route-1.rst).
That pass called for no change to the RTL: the mirror ready paths were
closed by moving the partition's budget split (see "Partition boundary"),
and its other misses lie in the clock tree, the scan order and the
routing. From here a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit message. The queue
depth stays at 16 and the scan configuration at 22 chains. RTL coverage
is checked in CI by the sign-off command's coverage check at both levels.

The outline is fixed from the area measured on the routed databases of
the first pass by the utilization check: 17,681 um2 of standard cells in
both levels, 432 um2 of taps and 12,376 um2 of SRAMs, 30,489 um2 in all.
At 53% the core needs 57,526 um2, which twice as tall as wide gives a core
of 169.6 x 339.2 um. With the 1 um inset and rounded up, the die is 172 x
344 um (59,168 um2), whose 170 x 342 um core the same area fills to
52.4%. The first routed pass still ran on the 167 x 334 um outline, where
the engine fills 55.7% of the core, so the next floorplan moves to the
frozen outline.

Changes after freeze:

- ``sw_idle`` removed from the partition's ports (commit 27846af), for the
  reading of the fourth pass (doc/design_review.rst, "Reading of the
  fourth pass", case 1): it left the partition unclamped and unused.
