import random

from mre_model import (
    ADDRESS_COMPLETED, ADDRESS_LANE_COUNTERS, ADDRESS_PUNT_DISCARDS, ADDRESS_READS_DROPPED,
    ADDRESS_SEED, ADDRESS_STATUS, Beat, CONFIG_CODE, DROP_ROOM, Engine, KIND_HEAD, KIND_RESPONSE,
    LFSR_MASK, OP_READ, OP_WRITE, PUNT_FIFO_WORDS, RESET_SEEDS, SLOT_COUNT,
    SessionRow, config_command, config_meta, head_meta, lfsr_advance, lfsr_step,
    lfsr_steps, parse_header, sample_decision, seed_load,
)

MAXIMUM = 0xFFFF_FFFF
MIR0, MIR1, MIR2, PUNT = 1, 2, 4, 8


# BENCH

class Bench:
    def __init__(self, queue_depth=32):
        self.engine = Engine(queue_depth)
        self.taps = {}
        self.outputs = {}
        self.mirror = [[], [], []]
        self.punt = []
        self.mir_ready = [True, True, True]
        self.punt_ready = True
        self.host_rst = False

    @property
    def now(self):
        return self.engine.cycle_number

    def put(self, lane, beats, at=None, gap=0):
        start = self.now if at is None else at
        cycle = start
        for beat in beats:
            assert (cycle, lane) not in self.taps
            self.taps[(cycle, lane)] = beat
            cycle += 1 + gap
        return start

    def step(self, **inputs):
        cycle = self.now
        taps = (self.taps.pop((cycle, 0), None), self.taps.pop((cycle, 1), None))
        out = self.engine.cycle(taps[0], taps[1], mir_ready=tuple(self.mir_ready), **inputs)
        self.outputs[cycle] = out
        for channel, word in enumerate(out.mirror):
            if word is not None:
                self.mirror[channel].append(word)
        word = self.engine.host_cycle(self.punt_ready, self.host_rst)
        if word is not None:
            self.punt.append(word)
        return out

    def run(self, cycles, **inputs):
        for _ in range(cycles):
            self.step(**inputs)

    def run_to(self, cycle):
        while self.now < cycle:
            self.step()

    def settle(self):
        while not self.engine.sw_ready():
            self.step()
        self.step()

    def command(self, op, address, data=0, tag=0, at=None):
        beat = Beat(sop=True, eop=True, data=config_command(op, address, data, tag), meta=config_meta())
        return self.put(0, [beat], at)

    def session(self, number, mask=MIR0, threshold=MAXIMUM, length=8, tag=0, enable=True):
        row = SessionRow(enable=enable, threshold=threshold, mask=mask, length=length, tag=tag)
        self.command(OP_WRITE, number, row.pack())
        self.run(3)

    def seed(self, lane, value, at=None):
        return self.command(OP_WRITE, ADDRESS_SEED + lane, value, at=at)

    def head(self, lane, session, beats, at=None, eop=True):
        start = self.now if at is None else at
        words = [Beat(sop=k == 0, eop=eop and k == beats - 1, data=head_data(lane, start, k),
                      meta=head_meta(session, port=lane + 3, timestamp=start) if k == 0 else 0)
                 for k in range(beats)]
        return self.put(lane, words, start)

    def drain(self, limit=4000):
        for _ in range(limit):
            engine = self.engine
            if (engine.partition.idle() and not engine.partition.completions and not self.taps
                    and not engine.pending_forward and not engine.pending_decisions):
                return
            self.step()
        raise AssertionError("partition never went idle")

    def decision(self, lane, cycle):
        out = self.outputs[cycle]
        return out.dec_valid[lane], out.dec_sample[lane]

    def packets(self, words):
        packets, current = [], None
        for word in words:
            if word.sop:
                current = []
            current.append(word)
            if word.eop:
                packets.append(current)
                current = None
        return packets


def head_data(lane, start, index):
    return (lane << 200) | (start << 16) | index


def lfsr_at(seed, cycle):
    state = seed
    for _ in range(cycle):
        state = lfsr_advance(state)
    return state


# LFSR

def matrix_of(function):
    return [function(1 << j) for j in range(32)]


def matrix_apply(columns, state):
    result = 0
    for j in range(32):
        if (state >> j) & 1:
            result ^= columns[j]
    return result


def matrix_multiply(left, right):
    return [matrix_apply(left, column) for column in right]


def matrix_power(columns, exponent):
    result = [1 << j for j in range(32)]
    while exponent:
        if exponent & 1:
            result = matrix_multiply(columns, result)
        columns = matrix_multiply(columns, columns)
        exponent >>= 1
    return result


def test_lfsr_cycle_matrix_equals_32_single_steps():
    states = [1 << j for j in range(32)] + [LFSR_MASK]
    generator = random.Random(7)
    states += [generator.getrandbits(32) for _ in range(2000)]
    for state in states:
        assert lfsr_advance(state) == lfsr_steps(state, 32), hex(state)


def test_lfsr_single_step_is_maximal_length():
    step = matrix_of(lfsr_step)
    period = 2 ** 32 - 1
    identity = [1 << j for j in range(32)]
    assert matrix_power(step, period) == identity
    for prime in (3, 5, 17, 257, 65537):
        assert matrix_power(step, period // prime) != identity, prime


def test_lfsr_step_matches_the_polynomial():
    assert lfsr_step(0x8000_0000) == 0x0000_0001
    assert lfsr_step(0x0020_0000) == 0x0040_0001
    assert lfsr_step(0x0000_0002) == 0x0000_0005
    assert lfsr_step(0x0000_0001) == 0x0000_0003
    assert lfsr_step(0x0000_0004) == 0x0000_0008


def test_lfsr_reset_seeds_and_one_advance_per_cycle():
    bench = Bench()
    assert RESET_SEEDS == (1, 2)
    for cycle in range(6):
        assert bench.engine.lfsr == [lfsr_at(1, cycle), lfsr_at(2, cycle)]
        bench.step()
    bench.step(rst=True)
    assert bench.engine.lfsr == [1, 2]


# SAMPLE DECISION

def test_threshold_zero_never_samples():
    row = SessionRow(enable=True, threshold=0, mask=MIR0)
    generator = random.Random(3)
    for state in [1, 2, LFSR_MASK] + [generator.getrandbits(32) | 1 for _ in range(1000)]:
        assert not sample_decision(0, True, row, state)


def test_threshold_maximum_samples_all_but_one_state():
    row = SessionRow(enable=True, threshold=MAXIMUM, mask=MIR0)
    assert not sample_decision(0, True, row, 0xFFFF_FFFF)
    for state in (1, 0x7FFF_FFFF, 0xFFFF_FFFE):
        assert sample_decision(0, True, row, state)

    bench = Bench()
    bench.session(5, threshold=MAXIMUM)
    seed_cycle = bench.seed(1, 0xFFFF_FFFF)
    bench.head(1, 5, 1, at=seed_cycle)
    bench.head(1, 5, 1, at=seed_cycle + 1)
    bench.run_to(seed_cycle + 8)
    assert bench.decision(1, seed_cycle + 4) == (True, False)
    assert bench.decision(1, seed_cycle + 5) == (True, True)


def test_decision_in_cycle_t_plus_4_from_lfsr_t_plus_3():
    bench = Bench()
    bench.session(0, threshold=MAXIMUM)
    start = bench.now + 2
    for sop in range(start, start + 200):
        value = lfsr_at(2, sop + 3)
        if value < lfsr_at(2, sop + 2) and value < lfsr_at(2, sop + 4):
            break
    bench.session(0, threshold=lfsr_at(2, sop + 3) + 1)
    assert bench.now <= sop
    bench.head(1, 0, 1, at=sop)
    bench.run_to(sop + 8)
    for cycle in range(sop, sop + 8):
        expected = (True, True) if cycle == sop + 4 else (False, False)
        assert bench.decision(1, cycle) == expected, cycle


def test_seed_write_loads_at_edge_ending_t_plus_2():
    bench = Bench()
    sop = bench.seed(1, 0x1234_5678)
    bench.run_to(sop + 3)
    assert bench.engine.lfsr[1] == 0x1234_5678
    sop = bench.seed(1, 0)
    bench.run_to(sop + 3)
    assert bench.engine.lfsr[1] == 1
    assert seed_load(0) == 1
    bench.step()
    assert bench.engine.lfsr[1] == lfsr_advance(1)


def test_session_write_seen_from_sop_at_t_plus_2():
    bench = Bench()
    row = SessionRow(enable=True, threshold=MAXIMUM, mask=MIR0, length=1)
    write = bench.command(OP_WRITE, 9, row.pack())
    bench.head(1, 9, 1, at=write + 1)
    bench.head(1, 9, 1, at=write + 2)
    bench.run_to(write + 8)
    assert bench.decision(1, write + 5) == (True, False)
    assert bench.decision(1, write + 6) == (True, True)


def test_enables_cleared_by_reset_and_codes_never_sampled():
    bench = Bench()
    bench.session(3, mask=MIR0)
    bench.session(4, mask=0)
    bench.session(7, mask=MIR0, enable=False)
    sop = bench.now
    bench.head(0, 3, 1, at=sop)
    bench.head(1, 4, 1, at=sop)
    bench.head(0, 35, 1, at=sop + 1)
    bench.head(1, CONFIG_CODE, 1, at=sop + 1)
    bench.head(0, 7, 1, at=sop + 2)
    bench.run_to(sop + 8)
    assert bench.decision(0, sop + 4) == (True, True)
    assert bench.decision(1, sop + 4) == (True, False)
    assert bench.decision(0, sop + 5) == (True, False)
    assert bench.decision(1, sop + 5) == (True, False)
    assert bench.decision(0, sop + 6) == (True, False)

    bench.step(rst=True)
    bench.head(0, 3, 1)
    sop = bench.now
    bench.run(6)
    assert bench.decision(0, sop + 4) == (True, False)


def test_configuration_head_is_seen_and_decided_but_never_sampled():
    bench = Bench()
    bench.session(CONFIG_CODE % 32, mask=MIR0)
    bench.run(4)
    sop = bench.command(OP_WRITE, 0x100 | CONFIG_CODE)
    bench.run_to(sop + 8)
    for cycle in range(sop, sop + 8):
        expected = (True, False) if cycle == sop + 4 else (False, False)
        assert bench.decision(0, cycle) == expected, cycle
    assert bench.engine.seen[0] == 2
    assert bench.engine.config_errors == 1


# CONFIGURATION READS

def read_response(bench, address, tag=0x5A, at=None):
    count = len(bench.punt)
    sop = bench.command(OP_READ, address, tag=tag, at=at)
    bench.run_to(sop + 6)
    assert len(bench.punt) == count + 1
    return bench.punt[-1]


def test_header_only_response_framing():
    bench = Bench()
    bench.settle()
    bench.seed(0, 0xCAFE_0001)
    bench.run(3)
    word = read_response(bench, ADDRESS_SEED, tag=0x5A)
    assert word.sop and word.eop
    fields = parse_header(word.data)
    assert fields == {"words": 0, "kind": KIND_RESPONSE, "tag": 0x5A, "address": ADDRESS_SEED,
                      "unmapped": 0, "data": 0xCAFE_0001}
    assert word.data >> 192 == 0

    word = read_response(bench, 0x103, tag=0x11)
    assert word.sop and word.eop
    fields = parse_header(word.data)
    assert (fields["unmapped"], fields["data"], fields["address"]) == (1, 0, 0x103)


def test_read_right_after_a_one_beat_write_returns_the_old_row():
    bench = Bench()
    bench.settle()
    old = SessionRow(enable=True, threshold=7, mask=MIR1, length=3, tag=9)
    new = SessionRow(enable=False, threshold=8, mask=PUNT, length=5, tag=10)
    bench.session(2, old.mask, old.threshold, old.length, old.tag)
    write = bench.command(OP_WRITE, 2, new.pack())
    bench.command(OP_READ, 2, tag=1, at=write + 1)
    bench.command(OP_READ, 2, tag=2, at=write + 2)
    bench.run_to(write + 8)
    first, second = (parse_header(word.data)["data"] for word in bench.punt[-2:])
    assert first == old.pack()
    assert second == new.pack()


def test_four_responses_held_and_a_fifth_dropped():
    bench = Bench()
    bench.settle()
    bench.punt_ready = False
    start = bench.now
    reads = PUNT_FIFO_WORDS + 5
    for index in range(reads):
        bench.command(OP_READ, ADDRESS_STATUS, tag=index & 0xFF, at=start + index)
    bench.run_to(start + reads + 4)
    assert bench.engine.partition.reads_dropped == 1
    bench.punt_ready = True
    bench.run(reads + 4)
    tags = [parse_header(word.data)["tag"] for word in bench.punt]
    assert tags == list(range(reads - 1))
    word = read_response(bench, ADDRESS_READS_DROPPED)
    assert parse_header(word.data)["data"] == 1


def test_response_goes_first_at_a_packet_boundary():
    bench = Bench()
    bench.session(1, mask=PUNT, length=1)
    bench.settle()
    bench.punt_ready = False
    packets = PUNT_FIFO_WORDS // 2 + 1
    start = bench.now
    for index in range(packets):
        bench.head(0, 1, 1, at=start + 2 * index)
    bench.run_to(start + 2 * packets + 20)
    bench.command(OP_READ, ADDRESS_STATUS, tag=0x77)
    bench.run(6)
    bench.punt_ready = True
    bench.run(PUNT_FIFO_WORDS + 10)
    kinds = [parse_header(packet[0].data)["kind"] for packet in bench.packets(bench.punt)]
    assert kinds == [KIND_HEAD] * (packets - 1) + [KIND_RESPONSE, KIND_HEAD]


# ADMISSION

def fill_slots(bench, leave):
    """Holds slots with every channel stalled until only leave are free."""
    partition = bench.engine.partition
    for number, mask in enumerate((MIR0, MIR1, MIR2, PUNT)):
        bench.session(number, mask=mask, length=1)
    bench.settle()
    bench.mir_ready = [False, False, False]
    bench.punt_ready = False
    while partition.free_slots() > leave:
        destination = next(d for d in range(4) if partition.credits[d] > 0)
        bench.head(0, destination, 1)
        bench.run(8)
    return partition


def test_one_free_slot_with_both_lanes_at_sop():
    bench = Bench()
    partition = fill_slots(bench, 1)
    assert sum(partition.credits) >= 1
    open_destination = next(d for d in range(4) if partition.credits[d] > 0)
    last_free = partition.free.index(True)
    sop = bench.now
    bench.head(0, open_destination, 1, at=sop)
    bench.head(1, open_destination, 1, at=sop)
    bench.run(10)
    assert partition.drops[1] == [1, 0, 0]
    assert partition.drops[0] == [0, 0, 0]
    assert not partition.free[last_free]
    assert partition.count[last_free] == 1


def test_last_slot_goes_to_lane_1_when_lane_0_drops_for_credit():
    bench = Bench()
    partition = fill_slots(bench, 1)
    full = next(d for d in range(4) if partition.credits[d] == 0)
    open_destination = next(d for d in range(4) if partition.credits[d] > 0)
    sop = bench.now
    bench.head(0, full, 1, at=sop)
    bench.head(1, open_destination, 1, at=sop)
    bench.run(10)
    assert partition.drops[0] == [0, 1, 0]
    assert partition.drops[1] == [0, 0, 0]
    assert partition.free_slots() == 0


def test_queue_credits_run_out_and_return_at_pop():
    bench = Bench()
    bench.session(0, mask=MIR0, length=1)
    bench.settle()
    partition = bench.engine.partition
    bench.mir_ready[0] = False
    for index in range(40):
        bench.head(0, 0, 1, at=bench.now + 2 * index)
    bench.run(100)
    assert partition.drops[0] == [0, 7, 0]
    assert partition.credits[0] == 0
    bench.mir_ready[0] = True
    bench.drain()
    assert len(bench.packets(bench.mirror[0])) == 33
    assert partition.credits[0] == 32
    assert partition.free_slots() == SLOT_COUNT
    bench.head(0, 0, 1)
    bench.drain()
    assert len(bench.packets(bench.mirror[0])) == 34


def test_last_credit_goes_to_lane_0():
    bench = Bench()
    bench.session(0, mask=MIR0, length=1)
    bench.settle()
    partition = bench.engine.partition
    bench.mir_ready[0] = False
    for index in range(32):
        bench.head(0, 0, 1, at=bench.now + 2 * index)
    bench.run(80)
    assert partition.credits[0] == 1
    sop = bench.now
    bench.head(0, 0, 1, at=sop)
    bench.head(1, 0, 1, at=sop)
    bench.run(10)
    assert partition.drops[0] == [0, 0, 0]
    assert partition.drops[1] == [0, 1, 0]
    bench.mir_ready[0] = True
    bench.drain()
    assert partition.free_slots() == SLOT_COUNT


def test_drop_reasons_are_checked_slot_first():
    bench = Bench()
    partition = fill_slots(bench, 0)
    full = next(d for d in range(4) if partition.credits[d] == 0)
    bench.head(1, full, 1)
    bench.run(10)
    assert partition.drops[1] == [1, 0, 0]


def test_room_drops_back_to_back_one_beat_heads():
    bench = Bench()
    bench.session(0, mask=MIR0, length=1)
    bench.session(1, mask=MIR1, length=1)
    bench.settle()
    start = bench.now
    for index in range(24):
        bench.head(0, 0, 1, at=start + index)
        bench.head(1, 1, 1, at=start + index)
    bench.drain()
    partition = bench.engine.partition
    admitted = [len(bench.packets(bench.mirror[0])), len(bench.packets(bench.mirror[1]))]
    assert partition.drops[0][DROP_ROOM] + partition.drops[1][DROP_ROOM] > 0
    assert admitted[0] + partition.drops[0][DROP_ROOM] == 24
    assert admitted[1] + partition.drops[1][DROP_ROOM] == 24
    for channel in (0, 1):
        for packet in bench.packets(bench.mirror[channel]):
            header = parse_header(packet[0].data)
            assert packet[1].data == head_data(channel, header["meta"] & 0xFFFF, 0)


# ORDER, COUNTS AND FRAMING

def test_short_head_overtakes_a_longer_one_from_the_other_lane():
    bench = Bench()
    bench.session(0, mask=MIR0, length=8)
    bench.settle()
    bench.mir_ready[0] = False
    sop = bench.now
    bench.head(0, 0, 8, at=sop)
    bench.head(1, 0, 1, at=sop + 1)
    bench.head(1, 0, 1, at=sop + 3)
    bench.run(30)
    bench.mir_ready[0] = True
    bench.drain()
    lanes = [parse_header(packet[0].data)["lane"] for packet in bench.packets(bench.mirror[0])]
    assert lanes == [1, 1, 0]


def test_mirror_header_and_truncated_data():
    bench = Bench()
    bench.session(6, mask=MIR2 | MIR1, length=3, tag=0x2B)
    bench.settle()
    sop = bench.head(1, 6, 5)
    bench.drain()
    for channel in (1, 2):
        packets = bench.packets(bench.mirror[channel])
        assert len(packets) == 1
        header = parse_header(packets[0][0].data)
        assert header == {"words": 3, "kind": KIND_HEAD, "lane": 1, "tag": 0x2B,
                          "meta": head_meta(6, port=4, timestamp=sop)}
        assert packets[0][0].data >> 128 == 0
        assert (packets[0][0].data >> 15) & ((1 << 49) - 1) == 0
        assert [word.data for word in packets[0][1:]] == [head_data(1, sop, k) for k in range(3)]
    assert bench.mirror[0] == []


def test_count_set_at_push_and_slot_freed_after_last_copy():
    bench = Bench()
    bench.session(0, mask=MIR0 | MIR1, length=8)
    bench.session(1, mask=MIR1, length=1)
    bench.settle()
    partition = bench.engine.partition
    bench.mir_ready[1] = False
    bench.head(1, 1, 1)
    bench.run(2)
    bench.head(0, 0, 8)
    bench.run(40)
    held = [slot for slot in range(SLOT_COUNT) if not partition.free[slot]]
    assert held == [0]
    assert partition.count[0] == 1
    assert len(bench.packets(bench.mirror[0])) == 1
    bench.mir_ready[1] = True
    bench.drain()
    assert partition.count[0] == 0
    assert partition.free_slots() == SLOT_COUNT
    word = read_response(bench, ADDRESS_COMPLETED + 1)
    assert parse_header(word.data)["data"] == 2


def test_slot_reuse_carries_the_new_data():
    bench = Bench()
    bench.session(0, mask=MIR0, length=2)
    bench.settle()
    first = bench.head(0, 0, 2)
    bench.drain()
    second = bench.head(0, 0, 2)
    bench.drain()
    packets = bench.packets(bench.mirror[0])
    assert [word.data for word in packets[1][1:]] == [head_data(0, second, k) for k in range(2)]
    assert first != second


# PROTOCOL FAULTS AND RESETS

def test_protocol_errors_and_head_ended_by_a_new_sop():
    bench = Bench()
    bench.session(0, mask=MIR0, length=8)
    bench.settle()
    start = bench.now
    bench.put(0, [Beat(data=1)], at=start)
    first = bench.head(0, 0, 3, at=start + 1, eop=False)
    second = bench.head(0, 0, 2, at=start + 4)
    bench.drain()
    assert bench.engine.protocol_errors[0] == 2
    packets = bench.packets(bench.mirror[0])
    assert [len(packet) for packet in packets] == [4, 3]
    assert [word.data for word in packets[0][1:]] == [head_data(0, first, k) for k in range(3)]
    assert [word.data for word in packets[1][1:]] == [head_data(0, second, k) for k in range(2)]


def test_switched_reset_loses_heads_and_reads_and_counts_them():
    bench = Bench()
    bench.session(0, mask=MIR0, length=4)
    bench.settle()
    sop = bench.head(0, 0, 4)
    bench.run(2)
    bench.run(3, pwr_sw_rst=True)
    bench.command(OP_READ, ADDRESS_STATUS)
    bench.run(4)
    assert bench.engine.unavailable[0] == 2
    assert bench.mirror[0] == []
    bench.settle()
    assert bench.engine.partition.drops == [[0, 0, 0], [0, 0, 0]]
    bench.head(0, 0, 4)
    bench.drain()
    assert len(bench.packets(bench.mirror[0])) == 1
    assert sop < bench.now


def test_response_discarded_while_the_packet_in_flight_is():
    bench = Bench()
    bench.session(1, mask=PUNT, length=8)
    bench.settle()
    bench.head(1, 1, 8)
    while bench.engine.partition.punt_words_left != 7:
        bench.step()
    bench.host_rst = True
    bench.command(OP_READ, ADDRESS_STATUS, tag=0x33)
    bench.run(4)
    bench.host_rst = False
    after = len(bench.punt)
    bench.drain()
    assert len(bench.punt) == after
    word = read_response(bench, ADDRESS_PUNT_DISCARDS)
    assert parse_header(word.data)["data"] == 2


def test_host_reset_in_mid_packet_leaves_only_whole_packets():
    bench = Bench()
    bench.session(1, mask=PUNT, length=8)
    bench.settle()
    start = bench.now
    for index in range(4):
        bench.head(0, 1, 8, at=start + 12 * index)
    while bench.engine.partition.punt_words_left != 4:
        bench.step()
    bench.host_rst = True
    bench.run(3)
    bench.host_rst = False
    after = len(bench.punt)
    bench.drain()
    packets = bench.packets(bench.punt[after:])
    assert len(packets) == 3
    assert sum(len(packet) for packet in packets) == len(bench.punt) - after
    for packet in packets:
        assert packet[0].sop and len(packet) == parse_header(packet[0].data)["words"] + 1
    assert bench.engine.partition.free_slots() == SLOT_COUNT
    word = read_response(bench, ADDRESS_PUNT_DISCARDS)
    assert parse_header(word.data)["data"] == 1
