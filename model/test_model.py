"""Tests of the check code and the transaction-level model."""

import random

import pytest

import csc_model as m
import rs

RAMP = list(range(64))


def random_line(rng):
    return rng.getrandbits(512)


def apply_mask(delta, mask):
    return rs.word_from_bytes(rs.masked(rs.line_from_int(delta), mask))


# Check code

def test_generator_polynomial():
    assert rs.GENERATOR == [0x01, 0x0F, 0x36, 0x78, 0x40]


def check_known_answers(check_word):
    assert check_word(RAMP) == 0x03A1D072
    assert check_word([0] * 63 + [1]) == 0x4078360F
    assert check_word([1] + [0] * 63) == 0x24D99B67


def test_known_answers():
    check_known_answers(rs.check_word)


def test_known_answers_reject_reversed_byte_order():
    # Byte 63 taken as the highest-order coefficient gives 0x261b6558 for the ramp line. Called outside
    # pytest.raises, check_known_answers stopped with an AssertionError on its first line, and this test keeps
    # that run so that the known answers are seen to pin the byte order.
    def reversed_order(line):
        return rs.check_word(list(reversed(line)))

    with pytest.raises(AssertionError):
        check_known_answers(reversed_order)


def test_worked_update():
    delta = (1 << 512) - 1
    mask = 0xF0
    parity = rs.masked_parity(delta, mask)
    assert parity == 0x924E00DC
    updated = [byte ^ 0xFF if 4 <= i < 8 else byte for i, byte in enumerate(RAMP)]
    assert rs.check_word(updated) == 0x91EFD0AE == rs.check_word(RAMP) ^ parity


def test_codewords_have_the_four_roots():
    rng = random.Random(1)
    for _ in range(50):
        line = [rng.randrange(256) for _ in range(64)]
        assert rs.syndromes(line + rs.check_bytes(line)) == [0, 0, 0, 0]


def test_parity_of_a_delta_is_the_change_of_the_check_word():
    rng = random.Random(2)
    for _ in range(200):
        line = random_line(rng)
        delta = random_line(rng)
        mask = rng.getrandbits(64)
        before = rs.check_word(rs.line_from_int(line))
        after = rs.check_word(rs.line_from_int(line ^ apply_mask(delta, mask)))
        assert rs.masked_parity(delta, mask) == before ^ after


def test_each_parity_bit_draws_on_about_half_the_delta():
    for row in rs.parity_matrix():
        assert 200 <= bin(row).count("1") <= 312


# Addresses

def test_address_example():
    addr = 0x01234567C80
    base = 0xC0000000000
    assert (m.slot_of(addr), m.port_of(addr), m.set_of(addr), m.tag_of(addr)) == (2, 1, 31, 0x0123456)
    assert m.check_line_address(base, addr) == 0xC01234567C0
    assert m.write_through_address(base, addr) == 0xC01234567C8
    assert m.bank_of(m.set_of(addr), 2) == 11
    assert m.bank_word_of(m.set_of(addr), m.slot_of(addr)) == 57


def test_check_line_stays_in_its_subchannel():
    rng = random.Random(3)
    for _ in range(500):
        base = rng.getrandbits(44) & ~0x7FF
        addr = rng.getrandbits(44)
        line = m.check_line_address(base, addr)
        assert (line >> 10) & 1 == m.port_of(addr)
        assert line & 0x3F == 0
        neighbour = (addr & ~0x3C0) | (rng.randrange(16) << 6)
        assert m.check_line_address(base, neighbour) == line


# Block behaviour

def lookup(block, addr, tag):
    block.request(m.LOOKUP, addr=addr, port=m.port_of(addr), tag=tag)


def update(block, addr, delta, mask=(1 << 64) - 1):
    block.request(m.UPDATE, addr=addr, delta=delta, mask=mask)


def test_missing_lookup_gets_the_fill_slot_and_folded_updates():
    block = m.ChiffchaffModel()
    addr = 0x0000_0001_0440
    fill_line = m.line_from_words([0x1000 + s for s in range(16)])
    update(block, addr, 0xAB)
    lookup(block, addr, 7)
    assert len(block.fills) == 1
    request = block.fills[0]
    assert request.port == 1 and request.tag & 0x80 and request.addr == m.check_line_address(0, addr)

    block.read_line(1, request.tag, fill_line)
    block.read_line(1, 7, 0x55)
    expected = 0x1000 + m.slot_of(addr) ^ rs.masked_parity(0xAB, (1 << 64) - 1)
    assert block.decoder[-1] == m.DecoderLine(1, 1, 7, (expected << 512) | 0x55)
    assert block.write_throughs == [m.WriteThrough(m.write_through_address(0, addr), expected)]


def test_back_to_back_updates_of_one_word_send_cumulative_write_throughs():
    block = m.ChiffchaffModel()
    addr = 0x2000
    lookup(block, addr, 1)
    block.read_line(0, block.fills[0].tag, 0)
    block.read_line(0, 1, 0)
    update(block, addr, 0x1, 0x1)
    update(block, addr, 0x100, 0x2)
    first = rs.masked_parity(0x1, 0x1)
    assert [wt.data for wt in block.write_throughs] == [first, first ^ rs.masked_parity(0x100, 0x2)]


def test_victim_with_a_waiting_write_through_is_not_evicted():
    block = m.ChiffchaffModel()
    block.wt_credits = 0
    lines = [(tag << 16) for tag in range(5)]
    for index, addr in enumerate(lines[:4]):
        lookup(block, addr, index)
        block.read_line(0, block.fills[-1].tag, 0)
        block.fill_credit()
        block.read_line(0, index, 0)

    # way 0 is the pseudo-LRU choice, but its line has a write-through waiting
    update(block, lines[0], 1, 1)
    for index in (1, 2, 3):
        lookup(block, lines[index], 10 + index)
    assert block._plru_way(0) == 0
    lookup(block, lines[4], 9)
    block.read_line(0, block.fills[-1].tag, 0)
    assert [way.tag for way in block.cache[0]] == [0, 4, 2, 3]

    # with every way excluded the install waits for a credit
    for addr in lines:
        if block._find(addr) is not None:
            update(block, addr, 1, 1)
    block.fill_credit()
    lookup(block, 5 << 16, 10)
    block.read_line(0, block.fills[-1].tag, 0)
    assert block.install is not None
    block.wt_credits = m.WT_CREDITS - 1
    block.wt_credit()
    assert block.install is None and block._find(5 << 16) is not None


def test_configuration_write_invalidates_and_sets_the_base():
    block = m.ChiffchaffModel()
    lookup(block, 0x40, 1)
    block.request(m.CONFIGURE, addr=0xFFF_FFFF_FFFF)
    assert not block.can_accept()
    block.read_line(0, block.fills[0].tag, 0)
    block.read_line(0, 1, 0)
    assert block.can_accept()
    assert block.check_base == 0xFFF_FFFF_F800
    assert not any(way.valid for ways in block.cache for way in ways)


def test_status_reply_layout():
    block = m.ChiffchaffModel()
    block.request(m.CONFIGURE, addr=0x123_4567_8000)
    lookup(block, 0x400, 0x80)
    block.request(m.LOOKUP, addr=0x400, port=0, tag=1)
    block.read_line(1, 9, 0)
    block.request(m.STATUS, port=1, tag=0xC5)
    reply = block.decoder[-1]
    assert (reply.port, reply.chk_ok, reply.tag) == (1, 1, 0xC5)
    assert reply.data & ((1 << 44) - 1) == 0x123_4567_8000
    assert (reply.data >> 48) & 0xFFFF == 2
    assert (reply.data >> 80) & 0xFFFF == 1
    assert reply.data >> 144 == 0


def status_fields(block, port=0, tag=0x40):
    block.request(m.STATUS, port=port, tag=tag)
    data = block.decoder[-1].data
    return (data >> 144) & 0xFFFF, (data >> 160) & 0xFFFF, data >> 176


def test_status_reply_counts_fill_requests_and_write_throughs():
    block = m.ChiffchaffModel()
    first = 0x0000
    second = 0x0400
    third = 0x0000_0001_0000

    # two misses, one per port, and a lookup that joins the first
    lookup(block, first, 1)
    lookup(block, second, 2)
    lookup(block, first | 0x40, 3)
    block.read_line(0, block.fills[0].tag, 0)
    block.read_line(1, block.fills[1].tag, 0)
    for port, tag in ((0, 1), (0, 3), (1, 2)):
        block.read_line(port, tag, 0)

    # two hits and a missing update, which sends its write-through at the install
    update(block, first, 0x1, 0x1)
    update(block, second, 0x2, 0x1)
    update(block, third, 0x3, 0x1)
    block.read_line(0, block.fills[2].tag, 0)
    assert (len(block.fills), len(block.write_throughs)) == (3, 3)

    # a port reset clears neither counter
    block.port_reset(1)
    block.port_reset_end(1)
    assert status_fields(block) == (3, 3, 0)

    update(block, first, 0x4, 0x1)
    assert status_fields(block) == (3, 4, 0)
    block.core_reset()
    assert status_fields(block) == (0, 0, 0)


def test_traffic_counters_saturate():
    # The counters start one below the limit, since 65,536 updates through the parity code take about 20 s.
    block = m.ChiffchaffModel()
    block.counters["fill_requests"] = m.COUNTER_MAX - 1
    block.counters["write_throughs"] = m.COUNTER_MAX - 1
    for index in range(2):
        addr = index << 16
        lookup(block, addr, 1)
        block.read_line(0, block.fills[-1].tag, 0)
        block.read_line(0, 1, 0)
        update(block, addr, 0x1, 0x1)
    assert (len(block.fills), len(block.write_throughs)) == (2, 2)
    assert status_fields(block) == (m.COUNTER_MAX, m.COUNTER_MAX, 0)


def test_tag_mismatch_faults_the_port_until_its_reset():
    block = m.ChiffchaffModel()
    lookup(block, 0x80, 3)
    block.read_line(0, block.fills[0].tag, 0)
    block.read_line(0, 4, 0x77)
    assert block.decoder[-1] == m.DecoderLine(0, 0, 4, 0x77)
    lookup(block, 0x80, 5)
    block.read_line(0, 3, 0x77)
    assert block.decoder[-1].chk_ok == 0
    block.port_reset(0)
    block.port_reset_end(0)
    lookup(block, 0x80, 6)
    block.read_line(0, 6, 0)
    assert block.decoder[-1].chk_ok == 1
    counters = block.counters
    assert (counters["mismatch_a"], counters["dropped"], counters["flushed_a"]) == (2, 1, 1)


def test_port_reset_retires_fills_and_resends_lines_with_updates():
    block = m.ChiffchaffModel()
    held = 0x0000_0003_0000
    plain = 0x0000_0004_0000
    update(block, held, 0x5)
    lookup(block, plain, 2)
    stale = [request.tag for request in block.fills]
    block.port_reset(0)
    for _ in stale:
        block.fill_credit()
    block.port_reset_end(0)
    assert len(block.fills) == 3
    resent = block.fills[-1]
    assert resent.addr == m.check_line_address(0, held) and resent.tag != stale[0]
    block.read_line(0, stale[0], 0)
    assert block.counters["stale"] == 1 and block.counters["flushed_a"] == 1
    block.read_line(0, resent.tag, 0)
    assert block.write_throughs[-1].data == rs.masked_parity(0x5, (1 << 64) - 1)


# Random traffic against a channel that keeps the scheduler's rules

class Channel:
    """Data memory, DRAM check region and an in-order scheduler for each port."""

    def __init__(self, rng, block):
        self.rng = rng
        self.block = block
        self.data = {}
        self.dram = {}
        self.reads = [[], []]
        self.fill_seen = 0
        self.wt_seen = 0
        self.fill_owed = 0
        self.wt_owed = 0

    def data_line(self, addr):
        key = addr & ~0x3F
        if key not in self.data:
            self.data[key] = self.rng.getrandbits(512)
            word_addr = m.write_through_address(self.block.check_base, addr)
            self.dram.setdefault(word_addr, rs.check_word(rs.line_from_int(self.data[key])))
        return self.data[key]

    def collect(self):
        for request in self.block.fills[self.fill_seen:]:
            self.reads[request.port].append(("fill", request.tag, request.addr))
            self.fill_owed += 1
        self.fill_seen = len(self.block.fills)
        for item in self.block.write_throughs[self.wt_seen:]:
            self.dram[item.addr] = item.data
            self.wt_owed += 1
        self.wt_seen = len(self.block.write_throughs)

    def check_line(self, addr):
        words = [self.dram.get(addr + 4 * s, 0) for s in range(16)]
        return m.line_from_words(words)

    def return_one(self, port):
        kind, tag, value = self.reads[port].pop(0)
        if kind == "fill":
            self.block.read_line(port, tag, self.check_line(value))
        else:
            data = value
            self.block.read_line(port, tag, data)
            answer = self.block.decoder[-1]
            assert answer.chk_ok == 1 and answer.tag == tag
            assert answer.check_word == rs.check_word(rs.line_from_int(data))
        self.collect()

    def step(self):
        choice = self.rng.random()
        if choice < 0.25 and self.fill_owed:
            self.fill_owed -= 1
            self.block.fill_credit()
        elif choice < 0.5 and self.wt_owed:
            self.wt_owed -= 1
            self.block.wt_credit()
        else:
            port = self.rng.randrange(2)
            if self.reads[port]:
                self.return_one(port)
        self.collect()

    def drain(self):
        for _ in range(100000):
            if not (self.reads[0] or self.reads[1] or self.fill_owed or self.wt_owed):
                return
            self.step()
        raise AssertionError("channel did not drain")


def random_traffic(seed, steps, resets, keep_fills=False):
    rng = random.Random(seed)
    block = m.ChiffchaffModel()
    channel = Channel(rng, block)
    tags = [0, 0]
    # four sets and a few tags each, so that lines collide, miss and are evicted
    addresses = [(tag << 16) | (s << 10) | (slot << 6)
                 for tag in range(6) for s in (0, 1, 4, 5) for slot in (0, 1, 7, 15)]
    for addr in addresses:
        channel.data_line(addr)

    for _ in range(steps):
        if resets and rng.random() < 0.01:
            port = rng.randrange(2)
            kept = [item for item in channel.reads[port] if keep_fills and item[0] == "fill"]
            channel.reads[port] = kept
            block.port_reset(port)
            block.port_reset_end(port)
            channel.collect()
            continue
        if not block.can_accept() or rng.random() < 0.4:
            channel.step()
            continue
        addr = rng.choice(addresses)
        line = channel.data_line(addr)
        if rng.random() < 0.5:
            port = m.port_of(addr)
            tags[port] = (tags[port] + 1) % 128
            block.request(m.LOOKUP, addr=addr, port=port, tag=tags[port])
            channel.collect()
            channel.reads[port].append(("data", tags[port], line))
        else:
            delta = rng.getrandbits(512)
            mask = rng.getrandbits(64) if rng.random() < 0.7 else (1 << 64) - 1
            block.request(m.UPDATE, addr=addr, delta=delta, mask=mask)
            channel.data[addr & ~0x3F] ^= apply_mask(delta, mask)
            channel.collect()

    channel.drain()
    assert block.drained()
    for addr, line in channel.data.items():
        word_addr = m.write_through_address(block.check_base, addr)
        assert channel.dram[word_addr] == rs.check_word(rs.line_from_int(line)), hex(addr)
    return block


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_keeps_dram_and_answers_current(seed):
    block = random_traffic(seed, 4000, resets=False)
    assert block.counters["dropped"] == 0


@pytest.mark.parametrize("seed", [4, 5])
def test_random_traffic_with_port_resets(seed):
    block = random_traffic(seed, 4000, resets=True)
    assert block.counters["flushed_a"] + block.counters["flushed_b"] > 0


def test_fills_kept_across_a_port_reset_are_dropped_as_stale():
    block = random_traffic(6, 4000, resets=True, keep_fills=True)
    assert block.counters["stale"] > 0


def test_committed_vectors_agree_with_the_code():
    path = m.__file__.rsplit("/", 2)[0] + "/tests/cases/rs_vectors.txt"
    with open(path) as vectors:
        rows = [line.split() for line in vectors if not line.startswith("//")]
    assert len(rows) >= 300
    for line, delta, mask, check, parity, after in rows:
        line, delta, mask = int(line, 16), int(delta, 16), int(mask, 16)
        assert int(check, 16) == rs.check_word(rs.line_from_int(line))
        assert int(parity, 16) == rs.masked_parity(delta, mask)
        assert int(after, 16) == int(check, 16) ^ int(parity, 16)
