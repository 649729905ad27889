Interface of izoard-mre
=======================

This note gives what is seen at the ports of the engine and at its
configuration registers, with exact cycles, so that a testbench can be
written from it alone. The plan and its derivations are in the
specification; the partition boundary is given at the end because the
partition is also verified where it stands.

Cycle numbering
---------------

All main-domain timing is counted in rising edges of ``clk``. "A beat in
cycle t" means the beat is on the pins during cycle t and is captured at
the rising edge that ends cycle t. Host-domain timing is counted in edges
of ``host_clk``.

The main reset ``rst_n`` is asserted asynchronously and released through a
two-stage synchronizer. When ``rst_n`` rises between edges, the logic
leaves reset at the second rising edge after that, so the first rising edge
at which registers change from their reset values is the third one. The
testbench must release every reset away from the clock edges.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - main clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - async
     - main reset, active low
   * - ``host_clk``
     - in
     -
     - host clock, 800 MHz (1.25 ns), asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - async
     - host reset, active low
   * - ``pwr_iso_en``
     - in
     - clk
     - isolation enable from the power sequencer, active high
   * - ``pwr_sw_rst_n``
     - in
     - clk
     - switched-domain reset from the power sequencer, active low
   * - ``tapL_valid``, ``tapL_sop``, ``tapL_eop``
     - in
     - clk
     - beat qualifiers of tap lane L (L = 0, 1)
   * - ``tapL_data[255:0]``
     - in
     - clk
     - beat data
   * - ``tapL_meta[63:0]``
     - in
     - clk
     - head metadata, read on the sop beat only
   * - ``tapL_dec_valid``, ``tapL_dec_sample``
     - out
     - clk
     - sample decision of lane L
   * - ``mirM_valid``, ``mirM_sop``, ``mirM_eop``
     - out
     - clk
     - mirror channel M (M = 0, 1, 2)
   * - ``mirM_data[255:0]``
     - out
     - clk
     - mirror beat
   * - ``mirM_ready``
     - in
     - clk
     - receiver accepts the beat
   * - ``punt_valid``, ``punt_sop``, ``punt_eop``
     - out
     - host_clk
     - CPU punt channel
   * - ``punt_data[255:0]``
     - out
     - host_clk
     - punt word
   * - ``punt_ready``
     - in
     - host_clk
     - host accepts the word
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional modes
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     -
     - scan chains (0 to 3 always-on on ``clk``, 4 to 20 switched on
       ``clk``, 21 switched on ``host_clk``); outputs are low until the
       chains are stitched

Tap lanes
---------

A head is the sequence of valid beats of one lane from a beat with
``tapL_sop`` to the next beat with ``tapL_eop``. A one-beat head has both.
Beats of a head may be separated by cycles with ``tapL_valid`` low. The
lanes cannot be stalled. Qualifiers and data are ignored while
``tapL_valid`` is low.

The sop beat's metadata is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``meta[63:56]``
     - session code: 0 to 31 select a session row; 8'hFF on lane 0 is a
       configuration command; every other code is never sampled
   * - ``meta[55:48]``
     - ingress port
   * - ``meta[47:0]``
     - timestamp

Protocol faults are handled as follows and counted in the lane's
protocol-error counter:

- A valid beat without ``sop`` while no head is open is ignored.
- A beat with ``sop`` while a head is open ends the open head after its
  last beat received. That head is delivered with the beats it has, and
  the new head starts normally.

Beats after the session's length are discarded (truncation, not a fault).
A head shorter than the session's length is delivered with the beats it
has.

Sample decision
---------------

For every sop beat in cycle t on lane L, ``tapL_dec_valid`` is high in
cycle t+4 with ``tapL_dec_sample`` giving the decision, and
``tapL_dec_valid`` is low in every other cycle. ``tapL_dec_sample`` is
low whenever ``tapL_dec_valid`` is low. The decision never depends on the
buffer, the queues or the state of the switched domain.

The head is sampled when all of the following hold:

- the session code s is below 32;
- session s is enabled (its enable bit was written as 1 since the last
  main reset);
- the destination mask of row s is not zero;
- ``lfsr_L(t+3) < threshold(s)``, compared as unsigned 32-bit numbers.

Configuration heads and heads with other codes get ``dec_sample`` low.

LFSR
~~~~

Each lane has a 32-bit state register. One step is the Fibonacci shift
``next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}``
(polynomial x^32 + x^22 + x^2 + x + 1). ``lfsr_L(c)`` is the register's
value during cycle c.

- While in reset the state is the lane's reset seed: 32'h1 for lane 0 and
  32'h2 for lane 1.
- At every rising edge of ``clk`` out of reset the state advances by 32
  steps, unless a seed write to that lane completes at that edge, in
  which case it is loaded with the written seed. A written seed of zero
  loads 32'h1.

Session table
~~~~~~~~~~~~~

Each of the 32 session rows holds 46 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45
     - enable
   * - 44:13
     - threshold (32 bits)
   * - 12:9
     - destination mask: bit 9 mir0, bit 10 mir1, bit 11 mir2, bit 12
       punt
   * - 8:6
     - length in beats, minus one (1 to 8 beats)
   * - 5:0
     - mirror tag

After main reset every session is disabled. The other fields of a row
are unknown until the row is written, and are never used while the row is
disabled.

Configuration
-------------

A head on lane 0 with session code 8'hFF carries one command in its sop
beat. Further beats of the head are ignored. A configuration head is
never sampled or mirrored. Code 8'hFF on lane 1 is an ordinary unsampled
head.

.. list-table::
   :header-rows: 1

   * - sop data bits
     - field
   * - ``[3:0]``
     - op: 1 write, 2 read; other values are counted as errors and
       ignored
   * - ``[15:8]``
     - tag, returned in the read response
   * - ``[31:16]``
     - register address
   * - ``[95:32]``
     - write data (64 bits, the register's width right-aligned)

Other bits of the sop beat, and write data above the register's width,
are ignored.

Timing. A command whose sop beat is on lane 0 in cycle t completes at the
edge that ends cycle t+2:

- a session-row write is seen by every head, on either lane, whose sop is
  in cycle t+2 or later, and by none whose sop is in cycle t+1 or earlier;
- a seed write loads the lane's state at that edge, so
  ``lfsr_L(t+3)`` is the written seed;
- a session-row read returns the row as it was before a write completing
  at the same edge (a read in the head right after a one-beat write of
  the same row returns the old row);
- a seed read returns every seed write before it, the one in the head
  right before it included.

Reads are answered on the punt channel. A read is lost while the
switched domain is in reset or isolated (counted as unavailable on lane
0). The partition holds up to four responses that have not yet entered
the punt stream. A read that arrives while four are held is dropped and
counted; the responses already held are not disturbed. Responses leave in
the order of their commands.

A write to a read-only or unmapped address, and any command with another
op, is ignored and counted in the configuration error counter.

Register map
~~~~~~~~~~~~

All counters are 32 bits, cleared by the reset of their domain, wrap at
2^32 and are read-only.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - address
     - access
     - register
   * - 0x000 + s
     - RW
     - session row s (s = 0 to 31); a read returns bit 45 from the enable
       register
   * - 0x020 + L
     - RW
     - LFSR seed of lane L; a read returns the last seed written (the
       reset seed before that)
   * - 0x030 + 4L
     - RO
     - lane L heads seen (sop beats, configuration heads included)
   * - 0x031 + 4L
     - RO
     - lane L heads sampled
   * - 0x032 + 4L
     - RO
     - lane L heads, or rests of heads, dropped because the switched
       domain was in reset, isolated or not ready; on lane 0 also
       configuration reads lost that way
   * - 0x033 + 4L
     - RO
     - lane L protocol errors
   * - 0x038
     - RO
     - configuration errors
   * - 0x100 + 4L
     - RO
     - lane L heads dropped at admission: no free slot
   * - 0x101 + 4L
     - RO
     - lane L heads dropped at admission: a destination queue had no
       credit
   * - 0x102 + 4L
     - RO
     - lane L heads dropped at admission: the lane's stripe registers
       were full
   * - 0x108 + d
     - RO
     - copies completed for destination d (0 mir0, 1 mir1, 2 mir2, 3
       punt)
   * - 0x10C
     - RO
     - punt packets and configuration responses discarded because of a
       host reset
   * - 0x10D
     - RO
     - configuration reads dropped because four responses were held
   * - 0x10E
     - RO
     - status: bit 0 idle, bits 15:8 number of free slots (0 to 128)

Registers from 0x100 live in the switched domain and are reset by its
reset. Every address not listed is unmapped: a read returns data 0 with
the error bit set.

The partition is idle when no head is in flight in the write port, every
copy queue is empty, every copy engine is idle, the mirror ports' output
and skid registers are empty, the punt FIFO is empty on both sides and no
response is held. A status read whose sop is in cycle t samples idle in
cycle t+3 and the free-slot count in cycle t+1. The idle bit is 0 without
a break from the cycle in which a forwarded head enters the partition
until the last word of its last copy has been transferred, so reads
issued in successive cycles across one head see it at 0 in one unbroken
run. Idle is 1 again at most 5 cycles after the last word on any channel
has been transferred.

Packets on the mirror and punt channels
---------------------------------------

Every packet is a header word followed by its data words. ``sop`` is high
on the header and ``eop`` on the last word (both on a header-only
packet). A word is transferred in a cycle with ``valid`` and ``ready``
high. ``valid`` may fall between words of a packet, and a word with
``valid`` high stays unchanged until it is transferred.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - ``[3:0]``
     - data words that follow (1 to 8 for a head copy, 0 for a
       response)
   * - ``[7:4]``
     - kind: 1 head copy, 2 configuration read response
   * - ``[8]``
     - lane of the head (head copy)
   * - ``[14:9]``
     - mirror tag of the session (head copy)
   * - ``[23:16]``
     - tag of the command (response)
   * - ``[39:24]``
     - register address (response)
   * - ``[40]``
     - unmapped address (response)
   * - ``[127:64]``
     - metadata of the head's sop beat (head copy)
   * - ``[191:128]``
     - register data, right-aligned (response)

All other header bits are zero. The data words of a head copy are the
head's beats as received, after truncation.

Destinations and order
~~~~~~~~~~~~~~~~~~~~~~

A sampled head that is admitted is sent once to each destination of its
session's mask (bit 9 mir0 to bit 12 punt), with the mask and tag read at
its sop. Every destination receives its copies in push order, which is the
order in which the heads' last beats were written into the buffer. Heads
of one lane reach each destination in their arrival order. Between lanes
the order follows the heads' ends, so a short head on one lane can
overtake a longer head that began earlier on the other lane.

Configuration responses enter the punt stream only between packets, in
command order. When a response is held in the cycle before a packet
boundary, it goes first and the next packet follows it.

Admission and drops
~~~~~~~~~~~~~~~~~~~

A sampled head is admitted at its sop when all of these hold, checked in
this order, with the first that fails giving the drop reason:

1. a slot is free (lane 0 takes slots from the low end of the free map
   and lane 1 from the high end; when both lanes are admitted in the same
   cycle and one slot is free, lane 0 takes it and lane 1 drops). A copy
   completes when its stripes have been read, so with its receiver
   stalled a copy engine frees the slots of up to two copies whose words
   it still holds. A mirror port may hold words of one more completed
   copy, and the punt FIFO of as many as fit in it.
2. every destination queue in the mask has a credit (a queue holds 16
   entries, ``COPY_QUEUE_DEPTH``; credits are taken at admission, lane 0
   first within a cycle, and returned when the entry's header leaves the
   copy engine). A destination stalled while empty takes
   ``COPY_QUEUE_DEPTH`` copies and those whose headers have left its copy
   engine. That is one copy for a mirror channel, whose port holds two
   words, and for punt every copy whose header is among the 67 words that
   fill the 64-word FIFO and three output registers.
3. the lane's stripe registers have room for the head's first stripe.
   Each lane has two stripe registers. A stripe requests its write once
   it is complete, which is known when it is full and its head's next
   beat or end has arrived, or when its head has ended. Its register takes
   a new head's first beat from the cycle after the write is granted.

A dropped head is counted once, by lane and reason, and nothing of it is
sent. When both lanes send one-beat heads in every cycle, they need two
stripe writes per cycle against one, so heads drop for want of room and
a held stripe is never overwritten.

Throughput
~~~~~~~~~~

With one 8-beat head per lane every 12 cycles, each to two destinations,
every cycle of the buffer moves four beats and no head drops, as long as
the mirror receivers are ready and the host takes a punt word every host
cycle. Punt packets then leave back to back, with no host cycle without
``punt_valid`` between two packets while the FIFO holds words.

Resets, isolation and power sequence
------------------------------------

No port accepts a transfer while the logic behind it is in reset.

Main reset (``rst_n``). Everything is reset: sessions are disabled, seeds
return to their reset values, counters clear, the switched domain is
reset and its clamps close. The mirror clamps close at once
(asynchronously), so ``mirM_valid`` is low while ``rst_n`` is low. The
punt clamps close at the second ``host_clk`` edge after ``rst_n`` falls,
so the host sees the punt channel stop on a clock edge. Decisions stop:
``tapL_dec_valid`` is low from the first rising edge of ``clk`` after
``rst_n`` falls. A sampled decision shown in the cycle in which ``rst_n``
falls is cleared with the counters, so each "lane L heads sampled"
counter reads zero when the reset ends. A sop beat in the first cycle
after reset ends is handled normally (it meets disabled sessions).

Switched reset (``pwr_sw_rst_n``). The switched domain is held in reset
while ``pwr_sw_rst_n`` is low, while ``rst_n`` is low, or while isolation
is enabled, and leaves reset 8 cycles after the last of these ends. It
enters reset at the rising edge of ``clk`` that ends the cycle after
``pwr_sw_rst_n`` is first low, and at once when ``rst_n`` falls. All
heads, copies, responses and counters in it are lost. The always-on side
forwards nothing while the switched domain is in reset or not ready. A
head whose beats meet the reset is cut there: the rest of it is not
forwarded, and it is counted as dropped (unavailable). The first head to
be forwarded afterwards is one whose sop comes after the domain is ready.
Let cycle t be the first in which none of the three conditions holds,
which after a main reset is the first cycle after it ends. A head whose
sop is in cycle t+9 or later finds the domain ready, whichever condition
ended last, and a sampled head whose sop comes between the reset and
cycle t+8 is counted as unavailable. A configuration read whose sop is in
cycle t+10 or later is answered, and one whose sop comes between the
reset and cycle t+9 is lost and counted as unavailable.
Decisions are unaffected. The channels' ``valid`` outputs are low from
the first edge of their clock after the switched domain enters reset.
Punt packets and responses that reach the punt FIFO before its host side
has left the switched reset wait for it, so none is discarded.

Host reset (``host_rst_n``). The host side of the punt FIFO and the punt
port are reset, and the punt clamps close at once. They leave reset, and
the punt clamps open, at the second rising edge of ``host_clk`` after
``host_rst_n`` rises. The main side sees both edges of the host reset
through a two-stage synchronizer on ``clk``; a host reset too short for
it is seen when the host side stops being ready, a few cycles later. A
configuration read whose sop is in cycle c is discarded if ``host_rst_n``
is still low at the rising edge of ``clk`` that ends cycle c+1. Once the main side sees the
host reset, the punt engine discards the rest of the packet it is
writing and every later packet, counting each packet from which it
discarded words. Responses held or arriving while it discards are
discarded and counted the same way. It stops discarding at the first
packet boundary after both sides of the FIFO have left reset, so the
host always receives whole packets that begin with a header. With
``host_clk`` at 800 MHz, both sides have left reset at most 13 cycles of
``clk`` after ``host_rst_n`` rises, so discarding ends then or at the end
of the packet then being written. Words already in the FIFO or the punt
port are lost and not counted. Copies to
punt keep completing, so slots still free. Mirror channels are
unaffected.

Isolation (``pwr_iso_en``). When ``pwr_iso_en`` is registered high, every
output of the switched domain is forced low at the always-on side: mirror
valid, sop, eop and data from the next cycle, punt outputs from the second
``host_clk`` edge after that. The switched domain enters reset at the
rising edge of ``clk`` that registers ``pwr_iso_en`` high. Isolation in
mid-packet therefore ends a channel's packet without ``eop``, and the
receiver must discard such a packet. Decisions are unaffected.

The power sequence is:

1. Software disables every session and reads the status register until
   the idle bit is 1.
2. The sequencer sets ``pwr_iso_en``.
3. It lowers ``pwr_sw_rst_n``.
4. It turns the switched rail off.

Power-up is the reverse: rail on, ``pwr_sw_rst_n`` high, ``pwr_iso_en``
low. The switched domain leaves reset 8 cycles after ``pwr_iso_en`` falls,
which is later than the punt clamps open, and then the first sop may be
admitted.

In scan shift, ``pwr_iso_en`` is held at 0.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both lanes at sop in one cycle
     - both are admitted if each finds a slot, credits and room; lane 0
       takes its slot and credits first
   * - the last free slot
     - lane 0 takes it, lane 1 drops (no slot)
   * - the last credit of a queue
     - lane 0 takes it, lane 1 drops (no credit)
   * - a session row written and read in one cycle
     - the read (a decision or a configuration read) sees the old row;
       see the configuration timing above
   * - two completions of one slot in one cycle
     - both count; the slot frees when its count reaches zero and can be
       allocated from the second cycle after that
   * - a completion and a push in one cycle
     - both take effect; they never meet on one slot
   * - a configuration response and a punt packet
     - the response goes first at the next packet boundary
   * - stripe access by both lanes and copy engines
     - one access per cycle: stripe writes first, and when both lanes wait,
       the lane that did not make the last stripe write goes first, lane 0
       after the switched domain leaves reset; then reads, copy engines in
       round-robin order; no cycle is idle while a request waits (the
       order among the copy engines is free to the testbench)

Partition boundary
------------------

``izoard_sw`` is instance ``u_sw`` of the top. It registers every input
but its clocks, resets and the channels' ready inputs, and drives every
output from a register. The top forwards only heads that the partition
may admit.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - meaning
   * - ``clk``, ``host_clk``
     - in
     - clocks
   * - ``sw_rst_n``
     - in
     - reset of the switched domain, from the top, synchronous to
       ``clk``
   * - ``host_rst_n``
     - in
     - host reset. ``punt_valid`` falls at the first ``host_clk`` edge
       after ``host_rst_n`` falls (the top's clamps close at once).
   * - ``wrL_valid``, ``wrL_sop``, ``wrL_eop``, ``wrL_data[255:0]``
     - in
     - forwarded beats of a sampled head; ``eop`` also on the beat where
       truncation ends the head
   * - ``wrL_end``
     - in
     - the open head ends after the last beat already sent; may come with
       a sop beat, and then applies first
   * - ``wrL_mask[3:0]``, ``wrL_tag[5:0]``, ``wrL_meta[63:0]``
     - in
     - destination mask, mirror tag and metadata, valid with a sop beat
   * - ``cfg_valid``, ``cfg_tag[7:0]``, ``cfg_addr[15:0]``
     - in
     - a configuration read to answer
   * - ``cfg_ao``, ``cfg_err``, ``cfg_data[63:0]``
     - in
     - the read was of an always-on register (data given), or of an
       unmapped address; otherwise the partition reads its own register
   * - ``sw_ready``
     - out
     - the partition is out of reset and accepts heads and reads
   * - ``mirM_*``, ``punt_*``
     - out, in
     - the channels, before their clamps
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - scan (17 chains on ``clk``, chain 17 on ``host_clk``)
