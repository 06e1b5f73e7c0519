"""Transaction-level reference model of Chiffchaff-CSC: which transactions leave the block, and their contents."""

from dataclasses import dataclass, field

import rs

ADDRESS_MASK = (1 << 44) - 1
SLOTS = 16
SETS = 64
WAYS = 4

LOOKUP = 0
UPDATE = 1
CONFIGURE = 2
STATUS = 3

FILL_LATENCY = 5
FILL_CREDITS = 4
WT_CREDITS = 8
FILL_BUFFERS = 8
CHECK_QUEUE_DEPTH = 32
MISS_ENTRIES = 16
WT_QUEUE_DEPTH = 8
GENERATIONS = 8
COUNTER_MAX = 0xFFFF


class ProtocolError(Exception):
    """The environment broke one of the scheduler's or PHY's rules."""


class NotAccepted(Exception):
    """A request was offered while req_ready would be 0."""


# Address fields

def slot_of(addr):
    return (addr >> 6) & 0xF


def set_of(addr):
    return (addr >> 10) & 0x3F


def tag_of(addr):
    return (addr >> 16) & 0xFFFFFFF


def port_of(addr):
    return (addr >> 10) & 1


def line_of(addr):
    """Identity of a check line: addr[43:10]."""
    return (addr & ADDRESS_MASK) >> 10


def check_line_address(check_base, addr):
    offset = ((addr >> 15) << 11) | (((addr >> 10) & 1) << 10) | (((addr >> 11) & 0xF) << 6)
    return (check_base + offset) & ADDRESS_MASK


def write_through_address(check_base, addr):
    return (check_line_address(check_base, addr) + 4 * slot_of(addr)) & ADDRESS_MASK


def bank_of(set_index, way):
    return (way << 2) | (set_index & 3)


def bank_word_of(set_index, slot):
    return ((set_index >> 2) << 3) | (slot >> 1)


def words_from_line(data):
    return [(data >> (32 * s)) & 0xFFFFFFFF for s in range(SLOTS)]


def line_from_words(words):
    value = 0
    for s, word in enumerate(words):
        value |= word << (32 * s)
    return value


# Records of what the block sends

@dataclass
class FillRequest:
    port: int
    tag: int
    addr: int


@dataclass
class WriteThrough:
    addr: int
    data: int


@dataclass
class DecoderLine:
    port: int
    chk_ok: int
    tag: int
    data: int

    @property
    def check_word(self):
        return self.data >> 512


# Internal state

@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    words: list = field(default_factory=lambda: [0] * SLOTS)


@dataclass
class Fill:
    """A fill request and, once it arrives, its line, held in a fill buffer of the pool."""
    line: int
    port: int
    head: int
    generation: int
    data: object = None


@dataclass
class MissEntry:
    line: int
    slot: object = None
    parity: int = 0


@dataclass
class CheckEntry:
    tag: int
    slot: int
    word: int
    fill: object = None


@dataclass
class Install:
    line: int
    words: list
    updated: set
    fill: Fill


class ChiffchaffModel:
    def __init__(self):
        self.fills = []
        self.write_throughs = []
        self.decoder = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.check_base = 0
        self.cache = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.entries = [None] * MISS_ENTRIES
        self.generation = [0] * MISS_ENTRIES
        self.pending = {}
        self.resend = []
        self.fill_buffers = []
        self.arrived = []
        self.install = None
        self.check_queue = [[], []]
        self.wt_queue = []
        self.fill_credits = FILL_CREDITS
        self.wt_credits = WT_CREDITS
        self.port_in_reset = [False, False]
        self.faulted = [False, False]
        self.control = None
        self.counters = {"dropped": 0, "mismatch_a": 0, "mismatch_b": 0,
                         "flushed_a": 0, "flushed_b": 0, "stale": 0,
                         "fill_requests": 0, "write_throughs": 0}

    def port_reset(self, port):
        """The port's reset as the core sees it begins."""
        self.port_in_reset[port] = True
        self.faulted[port] = False
        self._count("flushed_a" if port == 0 else "flushed_b", len(self.check_queue[port]))
        self.check_queue[port] = []

        # fills of this port that are not yet installing are lost
        self.arrived = [fill for fill in self.arrived if fill.port != port]
        self.fill_buffers = [fill for fill in self.fill_buffers if fill.port != port]
        lines = {entry.line for entry in self.entries if entry is not None and entry.line & 1 == port}
        for line in sorted(lines):
            self.pending.pop(line, None)
            self._retire_line(line)
        self._settle()

    def port_reset_end(self, port):
        self.port_in_reset[port] = False
        self._settle()

    def _retire_line(self, line):
        """Bump the generations of a line's entries, free those without an update."""
        holds_update = False
        for index in self._entries_of(line):
            self.generation[index] = (self.generation[index] + 1) % GENERATIONS
            if self.entries[index].slot is None:
                self.entries[index] = None
            else:
                holds_update = True
        if holds_update and line not in self.resend:
            self.resend.append(line)

    # Resources, as req_ready sees them

    def free_entries(self):
        return sum(1 for entry in self.entries if entry is None)

    def wt_reserved(self):
        updated = sum(1 for entry in self.entries if entry is not None and entry.slot is not None)
        if self.install is not None:
            updated += len(self.install.updated)
        return len(self.wt_queue) + updated

    def free_fill_buffers(self):
        return FILL_BUFFERS - len(self.fill_buffers)

    def can_accept(self):
        if self.control is not None:
            return False
        if any(not self.port_in_reset[port_of(line << 10)] for line in self.resend):
            return False
        return (min(CHECK_QUEUE_DEPTH - len(queue) for queue in self.check_queue) > 0
                and self.free_entries() > 0
                and self.fill_credits > 0
                and self.free_fill_buffers() > 0
                and self.wt_reserved() < WT_QUEUE_DEPTH)

    def drained(self):
        return (not any(self.entries) and self.install is None and not self.arrived
                and not self.wt_queue and not self.check_queue[0] and not self.check_queue[1])

    # Requests

    def request(self, op, addr=0, port=0, tag=0, delta=0, mask=0):
        if not self.can_accept():
            raise NotAccepted(op)
        addr &= ADDRESS_MASK
        if op == LOOKUP:
            self._lookup(addr, port, tag)
        elif op == UPDATE:
            self._update(addr, rs.masked_parity(delta, mask))
        else:
            self.control = (op, addr, port, tag)
        self._settle()

    def _lookup(self, addr, port, tag):
        if port != port_of(addr) or tag & 0x80 or self.port_in_reset[port] or self.faulted[port]:
            self._count("dropped")
            return
        line, slot = line_of(addr), slot_of(addr)
        queue = self.check_queue[port]

        way = self._find(addr)
        if way is not None:
            self._touch(set_of(addr), way)
            queue.append(CheckEntry(tag, slot, self.cache[set_of(addr)][way].words[slot]))
            return
        if self.install is not None and self.install.line == line:
            queue.append(CheckEntry(tag, slot, self.install.words[slot]))
            return

        fill = self.pending.get(line)
        if fill is None:
            if self._entries_of(line):
                raise ProtocolError("lookup for a line whose fill waits to be resent")
            fill = self._miss(addr, None)
        queue.append(CheckEntry(tag, slot, self._folded(line, slot), fill))

    def _update(self, addr, parity):
        line, slot = line_of(addr), slot_of(addr)

        way = self._find(addr)
        if way is not None:
            words = self.cache[set_of(addr)][way].words
            words[slot] ^= parity
            self._touch(set_of(addr), way)
            self._push_wt(write_through_address(self.check_base, addr), words[slot])
            return
        if self.install is not None and self.install.line == line:
            self.install.words[slot] ^= parity
            self.install.updated.add(slot)
            return

        for index in self._entries_of(line):
            if self.entries[index].slot == slot:
                self.entries[index].parity ^= parity
                return
        for index in self._entries_of(line):
            if self.entries[index].slot is None:
                self.entries[index].slot = slot
                self.entries[index].parity = parity
                return
        if self._entries_of(line):
            self.entries[self._allocate(line)] = MissEntry(line, slot, parity)
            return
        self._miss(addr, (slot, parity))

    def _miss(self, addr, update):
        """First missing request to a line: take its head entry and send the fill."""
        line = line_of(addr)
        index = self._allocate(line)
        entry = MissEntry(line)
        if update is not None:
            entry.slot, entry.parity = update
        self.entries[index] = entry
        if self.port_in_reset[port_of(addr)]:
            self.resend.append(line)
            return None
        return self._send_fill(line, index)

    def _allocate(self, line):
        for index, entry in enumerate(self.entries):
            if entry is None:
                return index
        raise NotAccepted("miss queue full")

    def _send_fill(self, line, head):
        port = line & 1
        fill = Fill(line, port, head, self.generation[head])
        self.fill_credits -= 1
        self.fill_buffers.append(fill)
        self.pending[line] = fill
        addr = check_line_address(self.check_base, line << 10)
        self.fills.append(FillRequest(port, 0x80 | (fill.generation << 4) | head, addr))
        self._count("fill_requests")
        return fill

    def _send_resends(self):
        for line in list(self.resend):
            port = line & 1
            if self.port_in_reset[port]:
                continue
            if self.fill_credits == 0 or self.free_fill_buffers() == 0:
                continue
            self.resend.remove(line)
            self._send_fill(line, min(self._entries_of(line)))

    def _entries_of(self, line):
        return [i for i, entry in enumerate(self.entries) if entry is not None and entry.line == line]

    def _folded(self, line, slot):
        for index in self._entries_of(line):
            if self.entries[index].slot == slot:
                return self.entries[index].parity
        return 0

    # Cache

    def _find(self, addr):
        for way, entry in enumerate(self.cache[set_of(addr)]):
            if entry.valid and entry.tag == tag_of(addr):
                return way
        return None

    def _touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits & ~2) | (2 if way == 0 else 0)
        else:
            bits &= ~1
            bits = (bits & ~4) | (4 if way == 2 else 0)
        self.plru[set_index] = bits

    def _plru_way(self, set_index):
        bits = self.plru[set_index]
        if bits & 1 == 0:
            return 1 if bits & 2 else 0
        return 3 if bits & 4 else 2

    def victim(self, set_index):
        # The block also skips ways hit in Q2 or Q3, which depends on timing. We take the choice that it makes
        # when no such hit is in flight.
        ways = self.cache[set_index]
        for way, entry in enumerate(ways):
            if not entry.valid:
                return way
        eligible = [way for way, entry in enumerate(ways) if not self._wt_waiting(set_index, entry)]
        if not eligible:
            return None
        choice = self._plru_way(set_index)
        return choice if choice in eligible else eligible[0]

    def _wt_waiting(self, set_index, entry):
        base = check_line_address(self.check_base, (entry.tag << 16) | (set_index << 10))
        return any(0 <= (item.addr - base) & ADDRESS_MASK < 64 for item in self.wt_queue)

    # Read ports

    def read_line(self, port, tag, data):
        """A whole line from a read port, in arrival order on that port."""
        if self.port_in_reset[port]:
            raise ProtocolError("beat on a port in reset")
        if tag & 0x80:
            self._fill_arrives(port, tag, data)
        else:
            self._data_arrives(port, tag, data)
        self._settle()

    def _fill_arrives(self, port, tag, data):
        head, generation = tag & 0xF, (tag >> 4) & 0x7
        for fill in self.pending.values():
            if (fill.data is None and fill.port == port and fill.head == head
                    and fill.generation == generation):
                fill.data = words_from_line(data)
                self.arrived.append(fill)
                return
        self._count("stale")

    def _start_install(self):
        while self.install is None and self.arrived:
            fill = self.arrived.pop(0)
            del self.pending[fill.line]
            words = list(fill.data)
            updated = set()
            for index in self._entries_of(fill.line):
                entry = self.entries[index]
                if entry.slot is not None:
                    words[entry.slot] ^= entry.parity
                    updated.add(entry.slot)
                self.entries[index] = None
            self.install = Install(fill.line, words, updated, fill)
            self._finish_install()

    def _finish_install(self):
        install = self.install
        addr = install.line << 10
        set_index = set_of(addr)
        way = self.victim(set_index)
        if way is None:
            return
        self.cache[set_index][way] = Way(True, tag_of(addr), list(install.words))
        self._touch(set_index, way)
        self.install = None
        for slot in sorted(install.updated):
            self._push_wt(write_through_address(self.check_base, addr | (slot << 6)), install.words[slot])
        self._release_fill(install.fill)

    def _release_fill(self, fill):
        """A fill buffer is free once its line is valid and no waiting lookup needs it."""
        if self.install is not None and self.install.fill is fill:
            return
        if self.pending.get(fill.line) is fill:
            return
        if any(entry.fill is fill for queue in self.check_queue for entry in queue):
            return
        if fill in self.fill_buffers:
            self.fill_buffers.remove(fill)

    def _data_arrives(self, port, tag, data):
        queue = self.check_queue[port]
        name = "mismatch_a" if port == 0 else "mismatch_b"
        if self.faulted[port] or not queue or queue[0].tag != tag:
            self.faulted[port] = True
            self._count(name)
            self.decoder.append(DecoderLine(port, 0, tag, data))
            return
        entry = queue.pop(0)
        word = entry.word
        if entry.fill is not None:
            if entry.fill.data is None:
                raise ProtocolError("data line ahead of its fill")
            word ^= entry.fill.data[entry.slot]
        self.decoder.append(DecoderLine(port, 1, tag, (word << 512) | data))
        if entry.fill is not None:
            self._release_fill(entry.fill)

    # Write-throughs and credits

    def _push_wt(self, addr, data):
        self.wt_queue.append(WriteThrough(addr, data))
        self._drain_wt()

    def _drain_wt(self):
        while self.wt_queue and self.wt_credits > 0:
            self.wt_credits -= 1
            self.write_throughs.append(self.wt_queue.pop(0))
            self._count("write_throughs")

    def _settle(self):
        """Let everything that waits on a resource move on, then apply a waiting configuration."""
        while True:
            before = (len(self.write_throughs), len(self.fills), len(self.resend), len(self.arrived),
                      self.install is None, self.control is None)
            self._drain_wt()
            self._send_resends()
            if self.install is not None:
                self._finish_install()
            self._start_install()
            self._try_control()
            after = (len(self.write_throughs), len(self.fills), len(self.resend), len(self.arrived),
                     self.install is None, self.control is None)
            if after == before:
                return

    def wt_credit(self):
        if self.wt_credits == WT_CREDITS:
            raise ProtocolError("write-through credit beyond the initial count")
        self.wt_credits += 1
        self._settle()

    def fill_credit(self):
        if self.fill_credits == FILL_CREDITS:
            raise ProtocolError("fill credit beyond the initial count")
        self.fill_credits += 1
        self._settle()

    # Configuration and status

    def _try_control(self):
        if self.control is None or not self.drained():
            return
        op, addr, port, tag = self.control
        self.control = None
        if op == CONFIGURE:
            self.check_base = addr & ~0x7FF & ADDRESS_MASK
            self.cache = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
            self.plru = [0] * SETS
        else:
            self.decoder.append(DecoderLine(port, 1, 0x80 | (tag & 0x7F), self.status_word()))

    def status_word(self):
        counters = self.counters
        return (self.check_base
                | counters["dropped"] << 48
                | counters["mismatch_a"] << 64
                | counters["mismatch_b"] << 80
                | counters["flushed_a"] << 96
                | counters["flushed_b"] << 112
                | counters["stale"] << 128
                | counters["fill_requests"] << 144
                | counters["write_throughs"] << 160)

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)
