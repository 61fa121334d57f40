#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-checks of the QM reference model
# =============================================================================

import os
import random
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import make_cases
import qm_model as qm

CASE_DIR = os.path.join(HERE, "..", "tests", "cases")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, wanted, what=""):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual!r}, expected {wanted!r}")


def near(actual, wanted, tolerance, what=""):
    if abs(actual - wanted) > tolerance * wanted:
        raise AssertionError(f"{what}: got {actual:.6f}, expected {wanted:.6f} within {tolerance:.0%}")


def write(pipe, words):
    for address, data in words:
        expect(pipe.access(address, data, 1)[1], 0, f"write {address:#06x}")


def key_descriptor(key, tclass=0, handle=0, decap=0):
    return qm.Descriptor(dst_addr=(key << 80) | 0x1234, handle=handle, tclass=tclass, decap=decap)


# =============================================================================
# Classification
# =============================================================================

@test
def hash_matches_mask_parity():
    rng = random.Random(7)
    keys = [0, (1 << 48) - 1] + [rng.getrandbits(48) for _ in range(500)]
    for key in keys:
        for way in range(qm.WAYS):
            direct = 0
            for bit, mask in enumerate(qm.HASH_MASKS[way]):
                direct |= (bin(key & mask).count("1") & 1) << bit
            expect(qm.set_index(way, key), direct, f"way {way} key {key:012x}")
    expect(qm.set_index(0, 1 << 47), 0b01100111, "way 0 top bit")


@test
def longest_match_and_ties():
    pipe = qm.Pipe()
    write(pipe, [qm.config_word(13)])
    write(pipe, qm.short_words(0, qm.ShortEntry(0x200100000000, 16, 0x11, 11)))
    write(pipe, qm.short_words(1, qm.ShortEntry(0x20010db8ffff, 32, 0x42, 7)))
    write(pipe, qm.short_words(3, qm.ShortEntry(0x20010db80000, 32, 0x33, 5)))
    write(pipe, qm.short_words(6, qm.ShortEntry(0x20010d000000, 24, 0x66, 9)))
    write(pipe, qm.short_words(2, qm.ShortEntry(0x20010db81200, 40, 0x22, 3, valid=0)))
    key = 0x20010db81234
    write(pipe, qm.locator_words(3, qm.set_index(3, key), qm.LocatorEntry(key, 0x77, 20)))

    cases = ((0x20010db81234, 20, 0x77, 0, 0),
             (0x20010db81235, 7, 0x42, 0, 1),
             (0x20010d991234, 9, 0x66, 0, 1),
             (0x2001ff000000, 11, 0x11, 0, 1),
             (0x2002ff000000, 13, 0, 1, 0))
    for key, slice_, flex_algo, miss, short in cases:
        match = pipe.classify(key_descriptor(key))
        expect((match.slice, match.flex_algo, match.miss, match.short),
               (slice_, flex_algo, miss, short), f"key {key:012x}")


@test
def enqueue_command_fields():
    pipe = qm.Pipe()
    write(pipe, qm.short_words(1, qm.ShortEntry(0x20010db8ffff, 32, 0x42, 7)))
    write(pipe, [qm.slice_map_word(7, 5, 3, 9)])
    for handle in range(3):
        pipe.enqueue(key_descriptor(0x0, handle=handle))
    command = pipe.enqueue(key_descriptor(0x20010db80001, tclass=5, handle=0xdeadbeef, decap=1))
    expect(hex(command), "0x1ea8473bdeadbeef", "enqueue command")
    expect(pipe.scheduler.queues[59].count, 1, "queue 59 count")
    expect(pipe.scheduler.queues[59].weight, 9, "queue 59 weight")


@test
def registers():
    pipe = qm.Pipe()
    write(pipe, qm.locator_words(2, 77, qm.LocatorEntry(0xabcd12345678, 0x5a, 17)))
    expect(pipe.access(qm.locator_address(2, 77, 0))[0], 0x12345678, "locator word 0")
    expect(pipe.access(qm.locator_address(2, 77, 1))[0], 0x915aabcd, "locator word 1")
    expect(pipe.access(0x0A02, 1, 1)[1], 1, "undecoded write")
    expect(pipe.access(0x0903)[1], 1, "short word 3")
    write(pipe, qm.short_words(20, qm.ShortEntry(0x777700000000, 16, 1, 17)))
    expect(pipe.access(0x0900 | (20 << 2) | 2), (0, 0), "short entry beyond SHORT_ENTRIES")

    block = qm.Block()
    block.ring(qm.ring_flit(2, 0x0A00, 21))
    expect([pipe.default_slice for pipe in block.pipes], [0, 21, 0, 0], "target routing")
    response = qm.decode_flit(block.ring(qm.ring_flit(3, 0x0A01, 0, write=0)))
    expect((response["response"], response["error"], response["target"]), (1, 0, 0), "status read")


# =============================================================================
# Placement
# =============================================================================

@test
def placement_load_never_loses_a_locator():
    rng = random.Random(11)
    table = qm.LocatorTable()
    pipe = qm.Pipe()
    moved = 0
    while len(table) < make_cases.USABLE_FILL:
        entry = qm.LocatorEntry(rng.getrandbits(48), rng.randrange(256), rng.randrange(32))
        writes = table.insert(entry)
        if writes is None:
            continue
        moved += len(writes) - 1
        for slot, placed in writes:
            write(pipe, qm.slot_writes_to_words([(slot, placed)]))
            for _, other in writes[:-1]:
                expect(pipe.classify(key_descriptor(other.prefix)).miss, 0, "moved locator")
    if moved == 0:
        raise AssertionError("no locator was moved")
    for key, (way, index) in table.where.items():
        match = pipe.classify(key_descriptor(key))
        entry = table.slots[way][index]
        expect((match.miss, match.short, match.slice), (0, 0, entry.slice), f"key {key:012x}")
        expect(table.lookup(key), entry, f"writer's copy of {key:012x}")


@test
def usable_fill_is_the_measured_minimum():
    figures = qm.fill_figures()
    expect(len(figures["counts"]), 20, "seeds")
    expect(figures["min"], make_cases.USABLE_FILL, "minimum fill")
    if not figures["min"] <= figures["median"] <= max(figures["counts"]):
        raise AssertionError("median outside range")


# =============================================================================
# Queue state and WDRR
# =============================================================================

@test
def wdrr_sequence_with_late_charges():
    enqueue = lambda cycle, queue, weight: (cycle, "enqueue", queue, weight)
    grant = lambda cycle: (cycle, "grant", 2)
    length = lambda cycle, bytes_, tag: (cycle, "length", bytes_, tag)
    events = ([enqueue(0, 16, 1)] * 2 + [enqueue(0, 17, 2)] * 3
              + [grant(1), grant(2), grant(3), grant(4)]
              + [length(6, 16000, 0), length(7, 16000, 1), length(8, 16000, 2), grant(8)]
              + [length(9, 9000, 3), enqueue(10, 17, 2), length(11, 9000, 4), grant(11)]
              + [length(12, 16383, 5), length(13, 100, 9), enqueue(14, 16, 1), grant(15), grant(16)]
              + [length(17, 5000, 6)]
              + [enqueue(20, 18, 1)] * 4 + [grant(21), grant(22), grant(23), grant(24)]
              + [length(30 + tag - 7, 16000, tag) for tag in range(7, 11)]
              + [enqueue(40, 18, 1), enqueue(40, 19, 0), grant(41), grant(42)])
    scheduler = qm.Scheduler()
    records = qm.run_schedule(events, scheduler)

    picks = [(cycle, queue, None if command is None else (qm.bits(command, 15, 8), qm.bits(command, 31, 16)))
             for kind, cycle, _, queue, command in records if kind == "pick"]
    wanted = [(1, 17, (0, 0)), (2, 17, (1, 1)), (3, 17, (2, 2)), (4, 16, (3, 0)),
              (8, 16, (4, 1)), (11, 17, (5, 3)), (15, 16, (6, 2)), (16, None, None),
              (21, 18, (7, 0)), (22, 18, (8, 1)), (23, 18, (9, 2)), (24, 18, (10, 3)),
              (41, 18, (11, 4)), (42, None, None)]
    expect(picks, wanted, "picks")

    queues = scheduler.queues
    expect([queues[queue].deficit for queue in (16, 17, 18)], [9768, 1153, 1536], "deficits")
    expect(queues[19].count, 1, "weight-zero queue keeps its packet")
    expect(scheduler.pointers[2], 2, "pointer")
    expect(scheduler.dropped, 1, "dropped lengths")


@test
def wdrr_grant_after_refill_round():
    # The testbench's refill trial: queue A (select 0) at a deficit of 1 with
    # sixteen dequeues uncharged, queue B (select 3) backlogged at 0. The first
    # charge leaves the slice waiting, one round refills both, and the next
    # grant takes B, the first queue after A.
    slice_ = 8
    queue_a = slice_ * qm.SLICE_QUEUES
    queue_b = queue_a + 3
    scheduler = qm.Scheduler()

    scheduler.step(enqueues=[(queue_a, 1)])
    picks, _ = scheduler.step(grants=[slice_])
    expect(picks[0][1], queue_a, "first pick")
    scheduler.step(lengths=[(16383, 0)])
    expect(scheduler.queues[queue_a].deficit, 1, "deficit of A")

    scheduler.step(enqueues=[(queue_a, 1)] * 17)
    for tag in range(1, 17):
        picks, _ = scheduler.step(grants=[slice_])
        expect(picks[0][1], queue_a, f"pick {tag}")
    scheduler.step(enqueues=[(queue_b, 1)])
    expect(scheduler.refills, 1, "refills before the charge")

    scheduler.step(lengths=[(8000, 1)])
    expect(scheduler.refills, 2, "one round")
    expect(scheduler.pointers[slice_], 1, "pointer")
    expect([scheduler.queues[queue].deficit for queue in (queue_a, queue_b)], [8385, 16384], "deficits")
    picks, _ = scheduler.step(grants=[slice_])
    expect(picks[0][1], queue_b, "pick after the round")


@test
def wdrr_byte_shares_follow_weights():
    weights = {0: 1, 1: 3, 2: 0, 3: 12, 4: 40}
    lengths = {0: 64, 1: 1500, 2: 512, 3: 9000, 4: 256}
    measured = qm.backlogged_shares(weights, lengths, grants=100000)
    for queue, share in qm.byte_shares(weights).items():
        if share == 0:
            expect(measured[queue], 0.0, f"queue {queue}")
        else:
            near(measured[queue], share, 0.02, f"queue {queue} share")


# =============================================================================
# Shaper
# =============================================================================

@test
def wait_over_one_turn_with_debt():
    expect(qm.node_wait(1500, 697, 0), (127, 525308), "first wait")
    expect(qm.node_wait(64, 697, 525308), (127, 49724), "second wait")
    expect(qm.node_wait(64, 697, 49724), (23, 124), "third wait")
    expect(qm.node_wait(64, 32, 0), (0, 2048), "sub-slot wait")
    expect(qm.node_wait(64, 32, 2048), (1, 0), "sub-slot debt")

    shaper = qm.Shaper()
    shaper.cost[37] = 697
    expect(shaper.charge(37, 1500), 127, "inserted slots")
    due = None
    for _ in range(300):
        shaper.next_slot()
        if not shaper.waiting(37):
            due = shaper.slot
            break
    expect((due, shaper.debt[37]), (255, 1020), "due slot and debt")

    shaper.cost[38] = 697
    shaper.charge(38, 1500)
    expect(shaper.charge(38, 64), 0, "charge while waiting")
    expect(shaper.debt[38], 525308 + 44608, "debt after charge while waiting")


@test
def bucket_level():
    shaper = qm.Shaper()
    shaper.access(qm.BUCKET_BASE + 5, (2 << 16) | 100, 1)
    for _ in range(30):
        shaper.next_slot()
    expect(shaper.level[5], 2048, "level capped at burst")
    shaper.charge(5 + 64, 1500)
    expect(shaper.level[5], 2048 - 24000, "level after charge")
    slots = 0
    while not shaper.bucket_open(5):
        shaper.next_slot()
        slots += 1
    expect(slots, 220, "slots to reopen")


@test
def node_and_bucket_rates():
    expect(qm.node_rate(64, 0), 1.0, "unshaped node")
    near(qm.node_rate(1500, 697), 4096 / (1500 * 697 * 4), 1e-9, "node rate")
    near(qm.bucket_rate(1500, 200), 200 / (64 * 1500), 1e-9, "bucket rate")
    for length, cost in ((1500, 697), (64, 512), (1500, 100), (256, 2000)):
        near(qm.simulate_node(length, cost), qm.node_rate(length, cost), 0.05, f"node {length} B cost {cost}")
    near(qm.simulate_node(1500, 10, fill=200, burst=100), qm.bucket_rate(1500, 200), 0.05, "bucket-limited node")


# =============================================================================
# Case files
# =============================================================================

def read_hex(path, digits):
    with open(path) as source:
        lines = source.read().splitlines()
    if "generated by model/make_cases.py" not in lines[0]:
        raise AssertionError(f"{path}: no generator line")
    data = [line for line in lines if line and not line.startswith("//")]
    for line in data:
        expect(len(line), digits, f"{path}: line width")
    values = [int(line, 16) for line in data]
    expect(values[0], len(values) - 1, f"{path}: count")
    return values[1:]


def replay(name):
    flits = read_hex(os.path.join(CASE_DIR, f"{name}_ring.hex"), make_cases.FLIT_DIGITS)
    descriptors = read_hex(os.path.join(CASE_DIR, f"{name}_desc.hex"), make_cases.DESC_DIGITS)
    commands = read_hex(os.path.join(CASE_DIR, f"{name}_enq.hex"), make_cases.ENQ_DIGITS)
    expect(len(commands), len(descriptors), f"{name}: enqueue count")

    block = qm.Block()
    for flit in flits:
        request = qm.decode_flit(flit)
        expect((request["write"], request["response"], request["error"]), (1, 0, 0), f"{name}: request")
        if not 1 <= request["target"] <= qm.PIPES:
            raise AssertionError(f"{name}: target {request['target']}")
        expect(qm.decode_flit(block.ring(flit))["error"], 0, f"{name}: ring error")

    sequences = [0] * qm.PIPES
    matches = []
    for word, command in zip(descriptors, commands):
        pipe = word >> 256
        expect(command >> 64, pipe, f"{name}: pipe field")
        expect(qm.bits(command, 63, 59), sequences[pipe] % 32, f"{name}: sequence")
        sequences[pipe] += 1
        descriptor = qm.Descriptor.unpack(word & ((1 << 256) - 1))
        expect(block.pipes[pipe].enqueue(descriptor), command & ((1 << 64) - 1), f"{name}: command")
        matches.append((pipe, qm.locator_key(descriptor.dst_addr), command & ((1 << 64) - 1)))
    return block, matches


def short_matches(pipe, key):
    found = []
    for index, entry in enumerate(pipe.short):
        shift = 48 - entry.length
        if entry.valid and entry.length <= 48 and (entry.prefix >> shift) == (key >> shift):
            found.append((entry.length, index))
    return found


@test
def match_fill_case():
    block, matches = replay("match_fill")
    for number, pipe in enumerate(block.pipes):
        placed = {entry.prefix for way in pipe.ways for entry in way if entry.valid}
        expect(len(placed), make_cases.USABLE_FILL, f"pipe {number} locators")
        hit = {key for pipe_number, key, command in matches
               if pipe_number == number and not qm.bits(command, 57, 56)}
        expect(placed - hit, set(), f"pipe {number} locators never hit")
        kinds = {qm.bits(command, 57, 56) for pipe_number, _, command in matches if pipe_number == number}
        expect(kinds, {0, 1, 2}, f"pipe {number} hit, miss and short")
        weights = [weight for _, weight in pipe.slice_map]
        if min(weights) == 0:
            raise AssertionError(f"pipe {number} slice map has weight 0")
        expect(sum(entry.valid for entry in pipe.short), 16, f"pipe {number} short entries")


@test
def match_short_case():
    block, matches = replay("match_short")
    seen = set()
    for number, key, command in matches:
        found = short_matches(block.pipes[number], key)
        lengths = [length for length, _ in found]
        if qm.bits(command, 56, 56):
            seen.add("miss")
        elif not qm.bits(command, 57, 57) and found:
            seen.add("locator over short")
        if len(lengths) != len(set(lengths)) and max(lengths) == sorted(lengths)[-2]:
            seen.add("tie")
        if len(set(lengths)) >= 3:
            seen.add("nested")
        if 48 in lengths and qm.bits(command, 57, 57):
            seen.add("short /48")
    expect(seen, {"miss", "locator over short", "tie", "nested", "short /48"}, "coverage")
    expect(len(matches) >= 200, True, "descriptor count")


# =============================================================================
# Main
# =============================================================================

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print(f"pass  {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL  {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
