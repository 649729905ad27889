from collections import deque
from dataclasses import dataclass, field
from typing import Optional

# LFSR

LFSR_MASK = 0xFFFF_FFFF
LFSR_TAPS = (31, 21, 1, 0)
RESET_SEEDS = (0x0000_0001, 0x0000_0002)
ZERO_SEED_LOAD = 0x0000_0001

# Bit i of the state after one clock is the parity of the state ANDed with
# row i, which is 32 single steps folded into one XOR network.
LFSR_CYCLE_ROWS = (
    0x8A0F_3DB5, 0x145E_7B6D, 0x28BC_F6DA, 0x5179_EDB4,
    0xA2F3_DB68, 0x45A7_B6D7, 0x8B4F_6DAE, 0x16DE_DB5B,
    0x2DBD_B6B6, 0x5B7B_6D6C, 0xB6F6_DAD8, 0x6DAD_B5B7,
    0xDB5B_6B6E, 0xB6F6_D6DB, 0x6DAD_ADB1, 0xDB5B_5B62,
    0xB6F6_B6C3, 0x6DAD_6D81, 0xDB5A_DB02, 0xB6F5_B603,
    0x6DAB_6C01, 0xDB56_D802, 0xB6ED_B003, 0x6D9B_6001,
    0xDB36_C002, 0xB62D_8003, 0x6C1B_0001, 0xD836_0002,
    0xB02C_0003, 0x6018_0001, 0xC030_0002, 0x8020_0003,
)


def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state):
    feedback = 0
    for tap in LFSR_TAPS:
        feedback ^= (state >> tap) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def lfsr_steps(state, count):
    for _ in range(count):
        state = lfsr_step(state)
    return state


def lfsr_advance(state):
    result = 0
    for bit, row in enumerate(LFSR_CYCLE_ROWS):
        result |= parity(state & row) << bit
    return result


def seed_load(value):
    value &= LFSR_MASK
    return value if value else ZERO_SEED_LOAD


# SESSION TABLE

SESSION_COUNT = 32
CONFIG_CODE = 0xFF


@dataclass
class SessionRow:
    enable: bool = False
    threshold: int = 0
    mask: int = 0              # bit 0 mir0, 1 mir1, 2 mir2, 3 punt
    length: int = 1            # beats, 1 to 8
    tag: int = 0

    def pack(self):
        return ((int(self.enable) << 45) | ((self.threshold & LFSR_MASK) << 13)
                | ((self.mask & 0xF) << 9) | (((self.length - 1) & 0x7) << 6)
                | (self.tag & 0x3F))

    @classmethod
    def unpack(cls, value):
        return cls(enable=bool((value >> 45) & 1),
                   threshold=(value >> 13) & LFSR_MASK,
                   mask=(value >> 9) & 0xF,
                   length=((value >> 6) & 0x7) + 1,
                   tag=value & 0x3F)


def sample_decision(code, enabled, row, lfsr_value):
    if code >= SESSION_COUNT or not enabled:
        return False
    return row.mask != 0 and lfsr_value < row.threshold


# CONFIGURATION COMMANDS

OP_WRITE = 1
OP_READ = 2
COMMAND_LATENCY = 2            # completes at the edge ending cycle t+2

ADDRESS_SESSION = 0x000
ADDRESS_SEED = 0x020
ADDRESS_LANE_COUNTERS = 0x030
ADDRESS_CONFIG_ERRORS = 0x038
ADDRESS_DROPS = 0x100
ADDRESS_COMPLETED = 0x108
ADDRESS_PUNT_DISCARDS = 0x10C
ADDRESS_READS_DROPPED = 0x10D
ADDRESS_STATUS = 0x10E

COUNTER_MASK = 0xFFFF_FFFF


def config_command(op, address, data=0, tag=0):
    """Sop data of a configuration head on lane 0."""
    return ((op & 0xF) | ((tag & 0xFF) << 8) | ((address & 0xFFFF) << 16)
            | ((data & 0xFFFF_FFFF_FFFF_FFFF) << 32))


def config_meta(port=0, timestamp=0):
    return (CONFIG_CODE << 56) | ((port & 0xFF) << 48) | (timestamp & 0xFFFF_FFFF_FFFF)


def head_meta(session, port=0, timestamp=0):
    return ((session & 0xFF) << 56) | ((port & 0xFF) << 48) | (timestamp & 0xFFFF_FFFF_FFFF)


def is_always_on_address(address):
    return (address < ADDRESS_SESSION + SESSION_COUNT
            or address in (ADDRESS_SEED, ADDRESS_SEED + 1)
            or ADDRESS_LANE_COUNTERS <= address <= ADDRESS_CONFIG_ERRORS)


def is_partition_address(address):
    offset = address - ADDRESS_DROPS
    return ((0 <= offset < 8 and offset % 4 != 3)
            or ADDRESS_COMPLETED <= address <= ADDRESS_STATUS)


def is_writable_address(address):
    return address < ADDRESS_SESSION + SESSION_COUNT or address in (ADDRESS_SEED, ADDRESS_SEED + 1)


# PACKET HEADERS

KIND_HEAD = 1
KIND_RESPONSE = 2


def head_header(words, lane, tag, meta):
    return ((words & 0xF) | (KIND_HEAD << 4) | ((lane & 1) << 8) | ((tag & 0x3F) << 9)
            | ((meta & 0xFFFF_FFFF_FFFF_FFFF) << 64))


def response_header(tag, address, data, unmapped):
    return ((KIND_RESPONSE << 4) | ((tag & 0xFF) << 16) | ((address & 0xFFFF) << 24)
            | (int(unmapped) << 40) | ((data & 0xFFFF_FFFF_FFFF_FFFF) << 128))


def header_words(word):
    return word & 0xF


def parse_header(word):
    fields = {"words": word & 0xF, "kind": (word >> 4) & 0xF}
    if fields["kind"] == KIND_HEAD:
        fields.update(lane=(word >> 8) & 1, tag=(word >> 9) & 0x3F,
                      meta=(word >> 64) & 0xFFFF_FFFF_FFFF_FFFF)
    else:
        fields.update(tag=(word >> 16) & 0xFF, address=(word >> 24) & 0xFFFF,
                      unmapped=(word >> 40) & 1, data=(word >> 128) & 0xFFFF_FFFF_FFFF_FFFF)
    return fields


# PORT RECORDS

@dataclass
class Beat:
    sop: bool = False
    eop: bool = False
    data: int = 0
    meta: int = 0


@dataclass
class Word:
    sop: bool
    eop: bool
    data: int
    dont_care: int = 0         # bits whose value the design leaves unknown


@dataclass
class ForwardedBeat:
    """One cycle of a wrL_* port. end closes the open head before any beat."""
    valid: bool = False
    sop: bool = False
    eop: bool = False
    end: bool = False
    data: int = 0
    mask: int = 0
    tag: int = 0
    meta: int = 0


@dataclass
class ConfigRead:
    tag: int
    address: int
    always_on: bool
    unmapped: bool
    data: int = 0
    dont_care: int = 0


@dataclass
class CycleOutputs:
    dec_valid: list = field(default_factory=lambda: [False, False])
    dec_sample: list = field(default_factory=lambda: [False, False])
    mirror: list = field(default_factory=lambda: [None, None, None])
    sw_ready: bool = False


class ModelError(AssertionError):
    """The model reached a state that the specification rules out."""


# SWITCHED PARTITION

SLOT_COUNT = 128
BEATS_PER_SLOT = 8
BEATS_PER_STRIPE = 4
STRIPE_REGISTERS = 2
DESTINATIONS = 4
MIRRORS = 3
PUNT = 3
PUNT_FIFO_WORDS = 64
RESPONSES_HELD = 4

DROP_SLOT = 0
DROP_CREDIT = 1
DROP_ROOM = 2


@dataclass
class QueueEntry:
    slot: int
    beats: int
    tag: int
    lane: int
    meta: int


@dataclass(eq=False)
class OpenHead:
    slot: int
    mask: int
    tag: int
    meta: int
    lane: int
    beats: int = 0
    ended: bool = False


@dataclass
class Stripe:
    head: OpenHead
    index: int
    beats: dict = field(default_factory=dict)
    complete: bool = False
    last: bool = False


@dataclass
class CopyEngine:
    entry: Optional[QueueEntry] = None
    next_stripe: int = 0
    words: deque = field(default_factory=deque)


class Partition:
    """Transaction-level model of izoard_sw.

    Admission reads the tables as they stand at the start of the cycle in
    which the sop reaches the partition, lane 0 first. A stripe is written
    once it is full or its head has ended, one access per cycle, writes
    first with the lanes alternating, then copy reads in round-robin order.
    A head is pushed when its last stripe is written. An engine pops only
    after its previous packet has left it, and completes at its last read.
    Completions reach the counts one cycle after that read, and a slot whose
    count reaches zero can be allocated from the following cycle. The punt
    FIFO is crossed without latency.
    """

    def __init__(self, queue_depth=32):
        self.queue_depth = queue_depth
        self.reset()

    def reset(self):
        self.free = [True] * SLOT_COUNT
        self.count = [0] * SLOT_COUNT
        self.credits = [self.queue_depth] * DESTINATIONS
        self.queues = [deque() for _ in range(DESTINATIONS)]
        self.buffer = [[None] * BEATS_PER_SLOT for _ in range(SLOT_COUNT)]
        self.heads = [None, None]
        self.discarding = [True, True]
        self.stripes = [deque(), deque()]
        self.write_turn = 0
        self.read_turn = 0
        self.engines = [CopyEngine() for _ in range(DESTINATIONS)]
        self.completions = []
        self.responses = deque()
        self.punt_fifo = deque()
        self.punt_words_left = 0
        self.punt_discarding = False
        self.punt_packet_counted = False
        self.host_words_left = 0
        self.drops = [[0, 0, 0], [0, 0, 0]]
        self.completed = [0] * DESTINATIONS
        self.punt_discards = 0
        self.reads_dropped = 0

    # STATUS

    def free_slots(self):
        return sum(self.free)

    def idle(self):
        return (all(head is None for head in self.heads)
                and not any(self.stripes)
                and not any(self.queues)
                and all(engine.entry is None and not engine.words for engine in self.engines)
                and not self.punt_fifo and not self.responses)

    def register(self, address):
        offset = address - ADDRESS_DROPS
        if 0 <= offset < 8 and offset % 4 != 3:
            return self.drops[offset // 4][offset % 4]
        if ADDRESS_COMPLETED <= address < ADDRESS_COMPLETED + DESTINATIONS:
            return self.completed[address - ADDRESS_COMPLETED]
        if address == ADDRESS_PUNT_DISCARDS:
            return self.punt_discards
        if address == ADDRESS_READS_DROPPED:
            return self.reads_dropped
        if address == ADDRESS_STATUS:
            return int(self.idle()) | (self.free_slots() << 8)
        raise ModelError(f"partition has no register 0x{address:03x}")

    def _count(self, value):
        return (value + 1) & COUNTER_MASK

    # ADMISSION

    def _admit(self, lane, beat, free, lane0_slot):
        """Drop reason and slot for a sop, checked in the specified order.

        Both lanes search the free map as it stood at the start of the cycle,
        so lane 1 must step over the slot that lane 0 takes. Credits are
        read after lane 0 has taken its own.
        """
        order = range(SLOT_COUNT) if lane == 0 else reversed(range(SLOT_COUNT))
        candidates = [s for s in order if free[s] and s != lane0_slot]
        if not candidates:
            return DROP_SLOT, None
        for destination in range(DESTINATIONS):
            if (beat.mask >> destination) & 1 and self.credits[destination] == 0:
                return DROP_CREDIT, None
        if len(self.stripes[lane]) >= STRIPE_REGISTERS:
            return DROP_ROOM, None
        return None, candidates[0]

    def _take(self, lane, beat, slot):
        self.free[slot] = False
        for destination in range(DESTINATIONS):
            if (beat.mask >> destination) & 1:
                self.credits[destination] -= 1
        self.heads[lane] = OpenHead(slot=slot, mask=beat.mask, tag=beat.tag, meta=beat.meta, lane=lane)
        self.discarding[lane] = False

    # WRITE PORT

    def _end_head(self, lane):
        head = self.heads[lane]
        if head is None or head.ended:
            return
        head.ended = True
        held = [stripe for stripe in self.stripes[lane] if stripe.head is head]
        if held:
            held[-1].complete = True
            held[-1].last = True
        else:
            self._push(head)

    def _store_beat(self, lane, beat):
        head = self.heads[lane]
        index = head.beats
        if index >= BEATS_PER_SLOT:
            raise ModelError(f"lane {lane} head longer than a slot")
        if index % BEATS_PER_STRIPE == 0:
            if len(self.stripes[lane]) >= STRIPE_REGISTERS:
                raise ModelError(f"lane {lane} would overwrite a held stripe")
            self.stripes[lane].append(Stripe(head=head, index=index // BEATS_PER_STRIPE))
        stripe = self.stripes[lane][-1]
        stripe.beats[index] = beat.data
        head.beats += 1
        if len(stripe.beats) == BEATS_PER_STRIPE:
            stripe.complete = True

    def _push(self, head):
        destinations = [d for d in range(DESTINATIONS) if (head.mask >> d) & 1]
        entry = QueueEntry(slot=head.slot, beats=head.beats, tag=head.tag, lane=head.lane, meta=head.meta)
        if self.count[head.slot] != 0:
            raise ModelError(f"push onto slot {head.slot} with copies outstanding")
        for destination in destinations:
            if len(self.queues[destination]) >= self.queue_depth:
                raise ModelError(f"queue {destination} overflows")
            self.queues[destination].append(entry)
        self.count[head.slot] = len(destinations)
        if self.heads[head.lane] is head:
            self.heads[head.lane] = None

    # ARBITER

    def _grant(self):
        writers = [lane for lane in (0, 1) if self.stripes[lane] and self.stripes[lane][0].complete]
        if len(writers) == 2:
            lane = self.write_turn
            self.write_turn = 1 - lane
            return ("write", lane)
        if writers:
            return ("write", writers[0])
        for offset in range(DESTINATIONS):
            engine = (self.read_turn + offset) % DESTINATIONS
            if self._wants_read(self.engines[engine]):
                self.read_turn = (engine + 1) % DESTINATIONS
                return ("read", engine)
        return None

    def _wants_read(self, engine):
        return engine.entry is not None and engine.next_stripe * BEATS_PER_STRIPE < engine.entry.beats

    def _write_stripe(self, lane):
        stripe = self.stripes[lane].popleft()
        for index, data in stripe.beats.items():
            self.buffer[stripe.head.slot][index] = data
        if stripe.last:
            self._push(stripe.head)

    def _read_stripe(self, destination):
        engine = self.engines[destination]
        entry = engine.entry
        if self.free[entry.slot] or self.count[entry.slot] == 0:
            raise ModelError(f"slot {entry.slot} read after free")
        first = engine.next_stripe * BEATS_PER_STRIPE
        last = min(first + BEATS_PER_STRIPE, entry.beats)
        for index in range(first, last):
            engine.words.append(Word(sop=False, eop=index == entry.beats - 1,
                                     data=self.buffer[entry.slot][index]))
        engine.next_stripe += 1
        if last == entry.beats:
            self.completions.append((destination, entry.slot))
            engine.entry = None

    # COUNT UPDATE

    def _apply_completions(self, completions):
        for destination, slot in completions:
            if self.count[slot] == 0:
                raise ModelError(f"completion of slot {slot} with no copy outstanding")
            self.count[slot] -= 1
            self.completed[destination] = self._count(self.completed[destination])
        for _, slot in completions:
            if self.count[slot] == 0:
                self.free[slot] = True

    # COPY ENGINES

    def _pop(self):
        for destination, engine in enumerate(self.engines):
            if engine.entry is None and not engine.words and self.queues[destination]:
                entry = self.queues[destination].popleft()
                self.credits[destination] += 1
                engine.entry = entry
                engine.next_stripe = 0
                header = head_header(entry.beats, entry.lane, entry.tag, entry.meta)
                engine.words.append(Word(sop=True, eop=False, data=header))

    # PUNT STREAM

    def _punt_write(self, host_in_reset):
        if self.punt_discarding and self.responses:
            self.responses.popleft()
            self.punt_discards = self._count(self.punt_discards)
            return
        if self.punt_words_left == 0:
            if self.punt_discarding and not host_in_reset:
                self.punt_discarding = False
            if self.responses and not self.punt_discarding:
                if len(self.punt_fifo) < PUNT_FIFO_WORDS:
                    self.punt_fifo.append(self.responses.popleft())
                return
        engine = self.engines[PUNT]
        if not engine.words:
            return
        if not self.punt_discarding and len(self.punt_fifo) >= PUNT_FIFO_WORDS:
            return
        word = engine.words.popleft()
        if self.punt_words_left == 0:
            self.punt_words_left = header_words(word.data)
            self.punt_packet_counted = False
        else:
            self.punt_words_left -= 1
        if not self.punt_discarding:
            self.punt_fifo.append(word)
        elif not self.punt_packet_counted:
            self.punt_discards = self._count(self.punt_discards)
            self.punt_packet_counted = True

    def host_reset(self):
        """Host reset as the main side sees it: pointers to zero, discard from here."""
        self.punt_fifo.clear()
        self.host_words_left = 0
        if not self.punt_discarding:
            self.punt_discarding = True
            self.punt_packet_counted = self.punt_words_left != 0
            if self.punt_packet_counted:
                self.punt_discards = self._count(self.punt_discards)

    def host_cycle(self, punt_ready):
        """One host_clk cycle; punt_sop and punt_eop come from the header's length."""
        if not punt_ready or not self.punt_fifo:
            return None
        word = self.punt_fifo.popleft()
        sop = self.host_words_left == 0
        if sop:
            self.host_words_left = header_words(word.data)
        else:
            self.host_words_left -= 1
        return Word(sop=sop, eop=self.host_words_left == 0, data=word.data, dont_care=word.dont_care)

    # CONFIGURATION READS

    def config_read(self, request):
        if len(self.responses) >= RESPONSES_HELD:
            self.reads_dropped = self._count(self.reads_dropped)
            return
        dont_care = 0
        if request.unmapped:
            data = 0
        elif request.always_on:
            data, dont_care = request.data, request.dont_care
        else:
            data = self.register(request.address)
        header = response_header(request.tag, request.address, data, request.unmapped)
        self.responses.append(Word(sop=True, eop=True, data=header, dont_care=dont_care << 128))

    # CYCLE

    def cycle(self, beats, mir_ready, host_in_reset=False):
        """One clk cycle with each lane's ForwardedBeat; returns the mirror Words moved."""
        for lane in (0, 1):
            beat = beats[lane]
            if beat.end or (beat.valid and beat.sop):
                self._end_head(lane)

        free = list(self.free)
        lane0_slot = None
        for lane in (0, 1):
            beat = beats[lane]
            if not (beat.valid and beat.sop):
                continue
            reason, slot = self._admit(lane, beat, free, lane0_slot)
            if reason is None:
                self._take(lane, beat, slot)
                if lane == 0:
                    lane0_slot = slot
            else:
                self.drops[lane][reason] = self._count(self.drops[lane][reason])
                self.discarding[lane] = True
        grant = self._grant()

        for lane in (0, 1):
            beat = beats[lane]
            head = self.heads[lane]
            if not beat.valid or self.discarding[lane] or head is None or head.ended:
                continue
            self._store_beat(lane, beat)
            if beat.eop:
                self._end_head(lane)

        completions, self.completions = self.completions, []
        if grant is not None and grant[0] == "write":
            self._write_stripe(grant[1])
        elif grant is not None:
            self._read_stripe(grant[1])
        self._apply_completions(completions)
        self._pop()
        self._punt_write(host_in_reset)

        moved = [None] * MIRRORS
        for channel in range(MIRRORS):
            engine = self.engines[channel]
            if engine.words and mir_ready[channel]:
                moved[channel] = engine.words.popleft()
        return moved


# ENGINE

FORWARD_DELAY = 5              # tap beat to wrL_* in this model, the design may differ
SW_RESET_RELEASE = 8           # quiet cycles before the partition takes heads again


@dataclass(eq=False)
class LaneHead:
    code: int
    meta: int
    sop_cycle: int
    beats: int = 0
    row: Optional[SessionRow] = None
    enabled: bool = False
    sampled: bool = False
    forwarding: bool = False
    cut: bool = False
    closed: bool = False


@dataclass
class PendingRead:
    sop_cycle: int
    tag: int
    address: int
    request: Optional[ConfigRead] = None


class Engine:
    """Cycle model of izoard_mre from its ports.

    Decisions, the session table, seeds, configuration commands and the
    always-on counters are exact to the cycle. Everything behind the wrL_*
    ports is the transaction-level Partition, whose cycles are one legal
    schedule of many, so a bench compares only order, contents and counts
    there.

    cycle() runs one clk cycle. Its rst argument is the main reset after the
    synchronizer: registers take their reset values at the edge that ends a
    cycle with rst set, and the outputs of that cycle are low. When rst_n
    rises during cycle r, rst is set up to cycle r+1. A new Engine stands in
    the first cycle after reset. host_cycle() runs one host_clk cycle.

    The decision for a sop in cycle t uses the session table as it stands
    after the edge ending cycle t, so a command with its sop in cycle t-2 is
    seen and one in cycle t-1 is not. Configuration reads sample the table
    and the always-on registers at that same point, which gives the old row
    to a read right after a one-beat write of that row.
    """

    def __init__(self, queue_depth=32):
        self.partition = Partition(queue_depth)
        self.cycle_number = 0
        self._reset()

    def _reset(self):
        self.lfsr = list(RESET_SEEDS)
        self.seeds = list(RESET_SEEDS)
        self.rows = [None] * SESSION_COUNT
        self.enables = [False] * SESSION_COUNT
        self.pending_writes = []
        self.pending_reads = []
        self.pending_decisions = []
        self.pending_outputs = {}
        self.pending_forward = deque()
        self.lane_heads = [None, None]
        self.seen = [0, 0]
        self.sampled = [0, 0]
        self.unavailable = [0, 0]
        self.protocol_errors = [0, 0]
        self.config_errors = 0
        self.iso_registered = False
        self.sw_quiet = 0
        self.host_in_reset = False
        self.partition.reset()

    # STATUS

    def sw_ready(self):
        return self.sw_quiet >= SW_RESET_RELEASE

    def register(self, address):
        """Value and unknown bits of an always-on register."""
        if address < SESSION_COUNT:
            enable = int(self.enables[address]) << 45
            row = self.rows[address]
            if row is None:
                return enable, (1 << 45) - 1
            return (row.pack() & ~(1 << 45)) | enable, 0
        if address in (ADDRESS_SEED, ADDRESS_SEED + 1):
            return self.seeds[address - ADDRESS_SEED], 0
        if ADDRESS_LANE_COUNTERS <= address < ADDRESS_CONFIG_ERRORS:
            lane, index = divmod(address - ADDRESS_LANE_COUNTERS, 4)
            table = (self.seen, self.sampled, self.unavailable, self.protocol_errors)[index]
            return table[lane], 0
        if address == ADDRESS_CONFIG_ERRORS:
            return self.config_errors, 0
        raise ModelError(f"no always-on register 0x{address:03x}")

    def _count(self, table, lane):
        table[lane] = (table[lane] + 1) & COUNTER_MASK

    # TAP LANES

    def _tap(self, lane, beat, cycle):
        if beat is None:
            return
        head = self.lane_heads[lane]
        if beat.sop:
            self._count(self.seen, lane)
            if head is not None:
                self._count(self.protocol_errors, lane)
                self.pending_forward.append((cycle + FORWARD_DELAY, lane, head, None, None))
            head = LaneHead(code=(beat.meta >> 56) & 0xFF, meta=beat.meta, sop_cycle=cycle)
            self.lane_heads[lane] = head
            if lane == 0 and head.code == CONFIG_CODE:
                self._command(beat.data, cycle)
            self.pending_decisions.append((cycle + 3, lane, head))
        elif head is None:
            self._count(self.protocol_errors, lane)
            return
        if not (lane == 0 and head.code == CONFIG_CODE):
            self.pending_forward.append((cycle + FORWARD_DELAY, lane, head, head.beats, beat))
        head.beats += 1
        if beat.eop:
            self.lane_heads[lane] = None

    # CONFIGURATION

    def _command(self, data, cycle):
        op = data & 0xF
        tag = (data >> 8) & 0xFF
        address = (data >> 16) & 0xFFFF
        value = (data >> 32) & 0xFFFF_FFFF_FFFF_FFFF
        if op == OP_WRITE and is_writable_address(address):
            self.pending_writes.append((cycle + COMMAND_LATENCY, address, value))
        elif op == OP_READ:
            self.pending_reads.append(PendingRead(sop_cycle=cycle, tag=tag, address=address))
        else:
            self.config_errors = (self.config_errors + 1) & COUNTER_MASK

    def _apply_writes(self, cycle):
        """Writes completing at this edge; returns the seeds loaded."""
        loads = {}
        remaining = []
        for complete, address, value in self.pending_writes:
            if complete != cycle:
                remaining.append((complete, address, value))
            elif address < SESSION_COUNT:
                self.rows[address] = SessionRow.unpack(value & ((1 << 46) - 1))
                self.enables[address] = bool((value >> 45) & 1)
            else:
                self.seeds[address - ADDRESS_SEED] = value & LFSR_MASK
                loads[address - ADDRESS_SEED] = seed_load(value)
        self.pending_writes = remaining
        return loads

    def _sample_registers(self, cycle):
        for read in self.pending_reads:
            if read.sop_cycle != cycle:
                continue
            if is_always_on_address(read.address):
                data, dont_care = self.register(read.address)
                read.request = ConfigRead(read.tag, read.address, True, False, data, dont_care)
            else:
                unmapped = not is_partition_address(read.address)
                read.request = ConfigRead(read.tag, read.address, False, unmapped)
        for _, lane, head in self.pending_decisions:
            if head.sop_cycle == cycle and head.code < SESSION_COUNT:
                head.row = self.rows[head.code]
                head.enabled = self.enables[head.code]

    def _issue_reads(self, cycle):
        remaining = []
        for read in self.pending_reads:
            if read.sop_cycle + COMMAND_LATENCY != cycle:
                remaining.append(read)
            elif self.sw_ready():
                self.partition.config_read(read.request)
            else:
                self._count(self.unavailable, 0)
        self.pending_reads = remaining

    # SAMPLER

    def _decide(self, cycle):
        remaining = []
        for due, lane, head in self.pending_decisions:
            if due != cycle:
                remaining.append((due, lane, head))
                continue
            head.sampled = sample_decision(head.code, head.enabled, head.row, self.lfsr[lane])
            if head.sampled:
                self._count(self.sampled, lane)
            self.pending_outputs[(cycle + 1, lane)] = head.sampled
        self.pending_decisions = remaining

    # FORWARDING

    def _forward(self, cycle):
        beats = [ForwardedBeat(), ForwardedBeat()]
        while self.pending_forward and self.pending_forward[0][0] == cycle:
            _, lane, head, index, beat = self.pending_forward.popleft()
            out = beats[lane]
            if index is None:
                if head.forwarding and not head.closed and not head.cut:
                    out.end = True
                    head.closed = True
                continue
            if not head.sampled or head.cut or head.closed:
                continue
            if not self.sw_ready():
                if index == 0 or head.forwarding:
                    self._count(self.unavailable, lane)
                head.cut = True
                continue
            out.valid = True
            out.data = beat.data
            if index == 0:
                head.forwarding = True
                out.sop = True
                out.mask = head.row.mask
                out.tag = head.row.tag
                out.meta = head.meta
            if beat.eop or index == head.row.length - 1:
                out.eop = True
                head.closed = True
        return beats

    # CYCLE

    def cycle(self, tap0=None, tap1=None, rst=False, pwr_sw_rst=False, pwr_iso_en=False,
              mir_ready=(True, True, True)):
        """One clk cycle; pwr_sw_rst stands for pwr_sw_rst_n low."""
        cycle = self.cycle_number
        self.cycle_number += 1
        outputs = CycleOutputs()
        if rst:
            self._reset()
            self.iso_registered = True
            return outputs

        if pwr_sw_rst or self.iso_registered:
            self.sw_quiet = 0
        elif self.sw_quiet < SW_RESET_RELEASE:
            self.sw_quiet += 1
        outputs.sw_ready = self.sw_ready()

        for lane in (0, 1):
            sample = self.pending_outputs.pop((cycle, lane), None)
            if sample is not None:
                outputs.dec_valid[lane] = True
                outputs.dec_sample[lane] = sample

        self._decide(cycle)
        self._tap(0, tap0, cycle)
        self._tap(1, tap1, cycle)
        forwarded = self._forward(cycle)
        self._issue_reads(cycle)
        if self.sw_ready():
            outputs.mirror = self.partition.cycle(forwarded, mir_ready, self.host_in_reset)
        else:
            self.partition.reset()

        # EDGE
        loads = self._apply_writes(cycle)
        self._sample_registers(cycle)
        for lane in (0, 1):
            self.lfsr[lane] = loads[lane] if lane in loads else lfsr_advance(self.lfsr[lane])
        self.iso_registered = pwr_iso_en
        return outputs

    def host_cycle(self, punt_ready=True, host_rst=False):
        """One host_clk cycle; returns the punt Word moved, if any."""
        if host_rst:
            self.host_in_reset = True
            self.partition.host_reset()
            return None
        self.host_in_reset = False
        if not self.sw_ready():
            return None
        return self.partition.host_cycle(punt_ready)

    def run(self, cycles, **inputs):
        return [self.cycle(**inputs) for _ in range(cycles)]
