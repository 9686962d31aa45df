"""Transaction-level reference model of the montbard-ft flow table."""

from dataclasses import dataclass

SUB_TABLES = 4
WAYS = 2
BUCKETS = 256
CHAIN_ENTRIES = 256
CHAIN_MACRO = 8
KEY_BITS = 104

KEY_MASK = (1 << KEY_BITS) - 1
VALID_BIT = 104
LINK_VALID_BIT = 105
LINK_SHIFT = 106

DEFAULT_SEEDS = (
    0x6D5A56DA_255B0EC2_4167253D_43A38FB0,
    0xD0CA2BCB_AE7B30B4_77CB2DA3_8030F20C,
    0x9E3779B9_7F4A7C15_F39CC060_5CEDC834,
    0xB7E15162_8AED2A6A_BF715880_9CF4F3C7,
)

COUNTER_NAMES = ("lookups", "hits", "learns", "spills", "fulls", "chain_steps", "window_stalls")
COUNT_ADDRESS = 0x080
CLEARING_ADDRESS = 0x0C0
COUNT_MAX = 0xFFFFFFFF
REVISIONS = ("A", "B", "C")


@dataclass(frozen=True)
class Response:
    hit: bool
    learned: bool
    full: bool
    index: int


@dataclass(frozen=True)
class Completion:
    data: int | None
    error: bool


def make_key(src_addr, dst_addr, src_port, dst_port, protocol):
    return (src_addr << 72) | (dst_addr << 40) | (src_port << 24) | (dst_port << 8) | protocol


def toeplitz_bucket(key, seed):
    # Bucket bit i is the parity of the key ANDed with the seed window ending at bit 103 + i.
    bucket = 0
    for i in range(8):
        bit = 0
        for j in range(KEY_BITS):
            if (key >> j) & 1:
                bit ^= (seed >> (KEY_BITS - 1 + i - j)) & 1
        bucket |= bit << i
    return bucket


def main_index(sub_table, bucket, way):
    return (sub_table << 9) | (bucket << 1) | way


def chain_index(entry):
    return 0x800 | entry


def pack_row(key, valid, link_valid=False, link=0):
    row = key & KEY_MASK
    row |= int(valid) << VALID_BIT
    row |= int(link_valid) << LINK_VALID_BIT
    if link_valid:
        row |= link << LINK_SHIFT
    return row


def row_key(row):
    return row & KEY_MASK


def row_valid(row):
    return bool((row >> VALID_BIT) & 1)


def row_link_valid(row):
    return bool((row >> LINK_VALID_BIT) & 1)


def row_link(row):
    return (row >> LINK_SHIFT) & 0xFF


class FlowTable:
    def __init__(self, seeds=DEFAULT_SEEDS):
        self.seeds = list(seeds)
        self.clear()

    # MAINTENANCE
    def clear(self):
        self.rows = [[0] * BUCKETS for _ in range(SUB_TABLES * WAYS + 1)]
        self.chain_free = [True] * CHAIN_ENTRIES

    def set_seed(self, sub_table, seed):
        self.seeds[sub_table] = seed & ((1 << 128) - 1)

    def read_row(self, macro, row):
        return self.rows[macro][row]

    def write_row(self, macro, row, value):
        self.rows[macro][row] = value & ((1 << 128) - 1)
        if macro == CHAIN_MACRO:
            self.chain_free[row] = not row_valid(value)

    # REQUESTS
    def buckets(self, key):
        return [toeplitz_bucket(key, self.seeds[t]) for t in range(SUB_TABLES)]

    def lookup(self, key):
        return self.request(key, learn=False)

    def learn(self, key):
        return self.request(key, learn=True)

    def request(self, key, learn):
        key &= KEY_MASK
        buckets = self.buckets(key)

        # main table
        for t in range(SUB_TABLES):
            for w in range(WAYS):
                row = self.rows[2 * t + w][buckets[t]]
                if row_valid(row) and row_key(row) == key:
                    return Response(True, False, False, main_index(t, buckets[t], w))

        # chain from the head kept in sub-table 0 way 0
        head_row = self.rows[0][buckets[0]]
        entry = row_link(head_row) if row_link_valid(head_row) else None
        steps = 0
        while entry is not None and steps < CHAIN_ENTRIES:
            row = self.rows[CHAIN_MACRO][entry]
            if row_valid(row) and row_key(row) == key:
                return Response(True, False, False, chain_index(entry))
            entry = row_link(row) if row_link_valid(row) else None
            steps += 1

        if not learn:
            return Response(False, False, False, 0)

        # least-loaded bucket, ties to the lowest sub-table, way 0 before way 1
        best = None
        for t in range(SUB_TABLES):
            free_ways = [w for w in range(WAYS) if not row_valid(self.rows[2 * t + w][buckets[t]])]
            load = WAYS - len(free_ways)
            if free_ways and (best is None or load < best[0]):
                best = (load, t, free_ways[0])
        if best is not None:
            _, t, w = best
            macro = 2 * t + w
            old = self.rows[macro][buckets[t]]
            if macro == 0:
                new = pack_row(key, True, row_link_valid(old), row_link(old))
            else:
                new = pack_row(key, True)
            self.rows[macro][buckets[t]] = new
            return Response(False, True, False, main_index(t, buckets[t], w))

        # spill: lowest free chain entry becomes the bucket's new head
        if True not in self.chain_free:
            return Response(False, False, True, 0)
        entry = self.chain_free.index(True)
        self.rows[CHAIN_MACRO][entry] = pack_row(key, True, row_link_valid(head_row), row_link(head_row))
        self.chain_free[entry] = False
        self.rows[0][buckets[0]] = pack_row(row_key(head_row), row_valid(head_row), True, entry)
        return Response(False, True, False, chain_index(entry))


class Counters:
    def __init__(self, revision):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.values = [0] * len(COUNTER_NAMES)

    # DECODE
    def increments(self, events):
        unknown = set(events) - set(COUNTER_NAMES)
        if unknown:
            raise ValueError(f"unknown counters {sorted(unknown)}")
        return [name in events for name in COUNTER_NAMES]

    def decode(self, address):
        if not COUNT_ADDRESS <= address < CLEARING_ADDRESS + 0x20:
            raise ValueError(f"address {address:#05x} is not a counter word")
        word = address >> 2
        for base, clearing in ((COUNT_ADDRESS, False), (CLEARING_ADDRESS, True)):
            index = word - (base >> 2)
            if 0 <= index < len(COUNTER_NAMES) and (self.revision == "C" or not clearing):
                return index, clearing
        return None

    # ONE CORE CYCLE
    def cycle(self, events=(), address=None, write=False, counter_clear=False, core_reset=False):
        increments = self.increments(events)

        # register file access, answered from the values before this edge
        completion = None
        restart = None
        if address is not None:
            target = self.decode(address)
            if core_reset or target is None:
                completion = Completion(0, True)
            elif write:
                completion = Completion(None, True)
            else:
                index, clearing = target
                completion = Completion(self.values[index], False)
                if clearing:
                    restart = index

        # next state
        for index, increment in enumerate(increments):
            if core_reset or counter_clear:
                self.values[index] = 0
            elif index == restart:
                self.values[index] = int(increment)
            elif increment and self.values[index] != COUNT_MAX:
                self.values[index] += 1
        return completion

    def run(self, cycles, events=()):
        # Closed form of `cycles` calls of cycle(events), for runs up to saturation.
        for index, increment in enumerate(self.increments(events)):
            if increment:
                self.values[index] = min(self.values[index] + cycles, COUNT_MAX)

    # BUS TRANSFERS
    def transfer(self, address, write=False, events=(), apb_reset=False):
        # An APB reset alone, once the command has reached the core, drops only the answer. The core still
        # performs the access exactly once, so a clearing read restarts its counter and the count is lost.
        completion = self.cycle(events, address, write)
        if apb_reset:
            return None
        return completion
