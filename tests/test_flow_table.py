import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from flow_table import (  # noqa: E402
    CHAIN_ENTRIES,
    CHAIN_MACRO,
    COUNT_MAX,
    COUNTER_NAMES,
    DEFAULT_SEEDS,
    Completion,
    Counters,
    FlowTable,
    Response,
    make_key,
    pack_row,
    row_link,
    row_link_valid,
    toeplitz_bucket,
)

ZERO_SEEDS = (0, 0, 0, 0)

# Register map of the Interface, section Register map
COUNT_WORDS = {
    0x080: "lookups",
    0x084: "hits",
    0x088: "learns",
    0x08C: "spills",
    0x090: "fulls",
    0x094: "chain_steps",
    0x098: "window_stalls",
}
CLEARING_WORDS = {address + 0x40: name for address, name in COUNT_WORDS.items()}


# HASH
def test_hash_of_key_bit_0():
    # Only key bit 0 is set, so bucket bit i is seed bit 103 + i.
    # Seed 0 bits 110..103 are bits 14..7 of 0x6d5a56da, which read 1010_1101.
    assert toeplitz_bucket(1, DEFAULT_SEEDS[0]) == 0xAD


def test_hash_of_key_bit_103():
    # Only key bit 103 is set, so bucket bit i is seed bit i: the low byte 0xb0.
    assert toeplitz_bucket(1 << 103, DEFAULT_SEEDS[0]) == 0xB0


def test_hash_is_linear_in_the_key():
    assert toeplitz_bucket(1 | (1 << 103), DEFAULT_SEEDS[0]) == 0xAD ^ 0xB0


def test_key_layout():
    key = make_key(0x0A000001, 0x0A000002, 0x1234, 0x0050, 6)
    assert key >> 72 == 0x0A000001
    assert key & 0xFF == 6


# PLACEMENT AND SPILL
def test_learns_fill_ways_then_spill_to_the_chain():
    # With zero seeds every key lands in bucket 0 of every sub-table.
    table = FlowTable(ZERO_SEEDS)
    expected = [0x000, 0x200, 0x400, 0x600, 0x001, 0x201, 0x401, 0x601, 0x800, 0x801]
    for key, index in zip(range(1, 11), expected):
        assert table.learn(key) == Response(False, True, False, index)

    head = table.read_row(0, 0)
    assert row_link_valid(head) and row_link(head) == 1
    newest = table.read_row(CHAIN_MACRO, 1)
    assert row_link_valid(newest) and row_link(newest) == 0
    assert not row_link_valid(table.read_row(CHAIN_MACRO, 0))

    assert table.lookup(9) == Response(True, False, False, 0x800)
    assert table.lookup(10) == Response(True, False, False, 0x801)
    assert table.lookup(1) == Response(True, False, False, 0x000)


def test_learn_of_a_present_key_hits():
    table = FlowTable(ZERO_SEEDS)
    assert table.learn(5).learned
    assert table.learn(5) == Response(True, False, False, 0x000)
    assert table.lookup(6) == Response(False, False, False, 0)


def test_table_full_after_every_way_and_chain_entry():
    table = FlowTable(ZERO_SEEDS)
    for key in range(1, 8 + CHAIN_ENTRIES + 1):
        assert table.learn(key).learned
    assert table.learn(100000) == Response(False, False, True, 0)
    assert table.lookup(100000) == Response(False, False, False, 0)
    assert table.lookup(8 + CHAIN_ENTRIES) == Response(True, False, False, 0x800 | (CHAIN_ENTRIES - 1))


# INDIRECT ACCESS AND CLEAR
def test_indirect_chain_write_frees_the_entry():
    table = FlowTable(ZERO_SEEDS)
    for key in range(1, 10):
        table.learn(key)
    table.write_row(CHAIN_MACRO, 0, 0)
    table.write_row(0, 0, pack_row(1, True))
    assert table.lookup(9).hit is False
    assert table.learn(11) == Response(False, True, False, 0x800)


def test_clear_empties_the_table():
    table = FlowTable(ZERO_SEEDS)
    for key in range(1, 12):
        table.learn(key)
    table.clear()
    assert table.lookup(1) == Response(False, False, False, 0)
    assert table.learn(1) == Response(False, True, False, 0x000)


# COUNTERS
def counted(revision="C", **counts):
    counters = Counters(revision)
    for name, count in counts.items():
        counters.run(count, {name})
    return counters


def test_counter_addresses_follow_the_register_map():
    counters = Counters("C")
    for count, name in enumerate(COUNT_WORDS.values(), start=1):
        for _ in range(count):
            counters.cycle({name})
    for count, address in enumerate(COUNT_WORDS, start=1):
        assert counters.transfer(address) == Completion(count, False)
    for count, address in enumerate(CLEARING_WORDS, start=1):
        assert counters.transfer(address) == Completion(count, False)


def test_increment_saturates_at_32_bits():
    counters = counted(window_stalls=COUNT_MAX - 1)
    assert counters.transfer(0x098) == Completion(0xFFFFFFFE, False)
    counters.cycle({"window_stalls"})
    assert counters.transfer(0x098) == Completion(0xFFFFFFFF, False)
    counters.cycle({"window_stalls"})
    assert counters.transfer(0x098) == Completion(0xFFFFFFFF, False)


def test_a_counter_that_counts_every_cycle_saturates_after_2_to_the_32_cycles():
    counters = counted(lookups=2**32 - 1)
    assert counters.values[0] == COUNT_MAX
    counters.run(1, {"lookups"})
    assert counters.values[0] == COUNT_MAX


def test_run_is_the_same_as_single_cycles():
    stepped = counted(hits=COUNT_MAX - 3)
    for _ in range(6):
        stepped.cycle({"hits", "spills"})
    jumped = counted(hits=COUNT_MAX - 3)
    jumped.run(6, {"hits", "spills"})
    assert jumped.values == stepped.values == [0, COUNT_MAX, 0, 6, 0, 0, 0]


def test_plain_read_does_not_clear():
    counters = counted(learns=5)
    assert counters.transfer(0x088) == Completion(5, False)
    assert counters.transfer(0x088, events={"learns"}) == Completion(5, False)
    assert counters.transfer(0x088) == Completion(6, False)


def test_clearing_read_returns_the_count_and_restarts():
    counters = counted(spills=7)
    assert counters.transfer(0x0CC) == Completion(7, False)
    assert counters.transfer(0x08C) == Completion(0, False)


def test_clearing_read_counts_an_event_of_the_same_cycle_once():
    counters = counted(fulls=7)
    assert counters.transfer(0x0D0, events={"fulls"}) == Completion(7, False)
    assert counters.transfer(0x090) == Completion(1, False)


def test_clearing_read_restarts_only_its_own_counter():
    counters = Counters("C")
    counters.run(3, set(COUNTER_NAMES))
    assert counters.transfer(0x0C4, events=set(COUNTER_NAMES)) == Completion(3, False)
    assert counters.values == [4, 1, 4, 4, 4, 4, 4]


@pytest.mark.parametrize("events, after", [(set(), 0), ({"chain_steps"}, 1)])
def test_clearing_read_of_a_saturated_counter(events, after):
    counters = counted(chain_steps=2**40)
    assert counters.transfer(0x0D4, events=events) == Completion(0xFFFFFFFF, False)
    assert counters.transfer(0x094) == Completion(after, False)


def test_sums_of_clearing_reads_equal_every_event():
    generator = random.Random(3)
    counters = Counters("C")
    events = dict.fromkeys(COUNTER_NAMES, 0)
    read = dict.fromkeys(COUNTER_NAMES, 0)
    for _ in range(20000):
        now = {name for name in COUNTER_NAMES if generator.random() < 0.5}
        for name in now:
            events[name] += 1
        if generator.random() < 0.2:
            address = generator.choice(list(CLEARING_WORDS))
            completion = counters.transfer(address, events=now)
            assert not completion.error
            read[CLEARING_WORDS[address]] += completion.data
        else:
            counters.cycle(now)
    for address, name in COUNT_WORDS.items():
        read[name] += counters.transfer(address).data
    assert read == events
    assert min(events.values()) > 9000


def test_counter_clear_clears_every_counter():
    counters = Counters("C")
    counters.run(9, set(COUNTER_NAMES))
    counters.cycle(counter_clear=True)
    assert counters.values == [0] * 7
    counters.cycle({"hits"})
    assert counters.values == [0, 1, 0, 0, 0, 0, 0]


def test_core_reset_clears_every_counter_and_refuses_the_access():
    counters = Counters("C")
    counters.run(9, set(COUNTER_NAMES))
    completion = counters.cycle(set(COUNTER_NAMES), address=0x0C0, core_reset=True)
    assert completion == Completion(0, True)
    assert counters.values == [0] * 7


# Priority per counter: core reset, counter_clear, clearing read, increment
@pytest.mark.parametrize(
    "address, counter_clear, core_reset, after",
    [
        (None, False, False, 10),
        (0x080, False, False, 10),
        (0x0C0, False, False, 1),
        (None, True, False, 0),
        (0x0C0, True, False, 0),
        (None, False, True, 0),
        (0x0C0, False, True, 0),
        (0x0C0, True, True, 0),
    ],
)
def test_priority_of_reset_clear_read_and_increment(address, counter_clear, core_reset, after):
    counters = counted(lookups=9)
    counters.cycle({"lookups"}, address, counter_clear=counter_clear, core_reset=core_reset)
    assert counters.values[0] == after


@pytest.mark.parametrize("address", list(COUNT_WORDS) + list(CLEARING_WORDS))
def test_write_to_a_counter_or_an_alias_is_an_error(address):
    counters = Counters("C")
    counters.run(4, set(COUNTER_NAMES))
    assert counters.transfer(address, write=True).error
    assert counters.values == [4] * 7


@pytest.mark.parametrize("revision", ["A", "B"])
def test_revisions_a_and_b_end_an_alias_read_with_an_error(revision):
    counters = Counters(revision)
    counters.run(4, set(COUNTER_NAMES))
    for address in CLEARING_WORDS:
        assert counters.transfer(address) == Completion(0, True)
    assert counters.values == [4] * 7
    assert counters.transfer(0x080) == Completion(4, False)


@pytest.mark.parametrize("revision", ["A", "B", "C"])
@pytest.mark.parametrize("address", [0x09C, 0x0BC, 0x0DC])
def test_words_beside_the_counters_are_not_in_the_map(revision, address):
    counters = Counters(revision)
    counters.run(4, set(COUNTER_NAMES))
    assert counters.transfer(address) == Completion(0, True)
    assert counters.values == [4] * 7


def test_apb_reset_drops_a_clearing_read_after_the_core_has_taken_it():
    counters = counted(hits=1_000_000)
    assert counters.transfer(0x0C4, events={"hits"}, apb_reset=True) is None
    counters.run(25, {"hits"})
    assert counters.transfer(0x0C4) == Completion(26, False)
