#!/usr/bin/env python3
# RXSS model self-test

import sys
import time

import numpy as np

import rxss_model as m

CONFIG = {
    "enable": 0xFF,
    "sectors": 2,
    "passes": 1,
    "slot_length": 384,
    "window_start": 256,
    "window_length": 64,
}

# Ga128 and Gb128 as tabulated in IEEE 802.11ad, clause on Golay sequences,
# first chip in the most significant bit and +1 written as 1.
GA128_TABLE = 0xC059CF563FA6CF56C059CF56C05930A9
GB128_TABLE = 0x3FA630A9C05930A9C059CF56C05930A9

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    status = "ok  " if condition else "FAIL"
    print("%s %s%s" % (status, name, "" if condition else "  " + detail), flush=True)


def chips(table):
    return np.array([1 if table >> (127 - k) & 1 else -1 for k in range(128)])


def aperiodic(sequence):
    return np.correlate(sequence, sequence, "full")


def training_field(amplitude, offset, slot_length=384):
    # Place one [Ga, Gb] pair per slot so that it ends on tap WINDOW_START + offset.
    samples = np.zeros(m.SLOTS * slot_length, dtype=np.int64)
    for slot in range(m.SLOTS):
        last = slot * slot_length + 256 + offset
        samples[last - 255:last + 1] = amplitude * m.TRAINING
    return samples


def full_scale_record(slot):
    energy = 64 * (1 << 31)
    return m.Record(slot=slot, energy=energy >> m.ENERGY_SHIFT, peak_power=(1 << 31) >> m.PEAK_SHIFT, valid=True)


def candidate(energy, chain, sector, slot):
    return m.Candidate(m.Entry(energy=energy, count=1), chain, sector, slot)


def lane_case(delays, marker_shift, missing=()):
    # Build a one-sweep case of two fields with the given chain skews.
    config = dict(CONFIG)
    field_words = 2 * config["slot_length"]
    samples = training_field(20, 10)
    words = m.pack_words(samples, samples)
    lanes = []
    fields = [[0] * m.CHAINS, [0] * m.CHAINS]
    for chain in range(m.CHAINS):
        lane = [m.lane_line(1, 0, 0)] * 300
        for index in range(2):
            lane += [m.lane_line(1, 0, 0)] * (16 + marker_shift.get((index, chain), 0))
            fields[index][chain] = len(lane)
            start = 0 if (index, chain) in missing else 1
            lane += [m.lane_line(1, start if k == 0 else 0, int(w)) for k, w in enumerate(words)]
            lane += [m.lane_line(1, 0, 0)] * (16 - marker_shift.get((index, chain), 0))
        lanes.append(lane)
    length = max(len(lane) for lane in lanes)
    lanes = [lane + [m.lane_line(1, 0, 0)] * (length - len(lane)) for lane in lanes]
    setup = [0xFF, 2, 1, 384, 256, 64] + list(delays) + [length, 2, 1, 0, 0] + [0] * 13
    events = [m.Event(m.EVENT_START, field=0, offset=-200)]
    return m.Case(setup=setup, lanes=lanes, fields=fields, events=events), field_words


def insert_idle(case, chain, field_index, words, run=1):
    # Insert idle lines before field words and take as many pad lines after the field.
    lane = case.lanes[chain]
    marker = case.fields[field_index][chain]
    for word in sorted(words, reverse=True):
        for _ in range(run):
            lane.insert(marker + word, m.lane_line(0, 0, 0x0123456789ABCDEF))
    end = marker + 2 * CONFIG["slot_length"] + len(words) * run
    del lane[end:end + len(words) * run]


def reset_lane(case, chain, offset):
    case.events.append(m.Event(m.EVENT_LANE_RESET, chain, 0, offset, 60))


def restart_case(slot_length, gap, before_end, argument, status=False):
    # Build two one-field sweeps whose second start is written before_end
    # lines before the first sweep's field ends, with gap lines between fields.
    samples = training_field(20, 10, slot_length)
    words = m.pack_words(samples, samples)
    lanes = []
    fields = [[0] * m.CHAINS for _ in range(3)]
    for chain in range(m.CHAINS):
        lane = [m.lane_line(1, 0, 0)] * 300
        for index in range(3):
            lane += [m.lane_line(1, 0, 0)] * (gap if index else 16)
            fields[index][chain] = len(lane)
            lane += [m.lane_line(1, 1 if k == 0 else 0, int(w)) for k, w in enumerate(words)]
        lane += [m.lane_line(1, 0, 0)] * 300
        lanes.append(lane)
    setup = [0xFF, 1, 1, slot_length, 256, 64] + [0] * 8 + [len(lanes[0]), 2, 1, 0, 0] + [0] * 13
    events = [
        m.Event(m.EVENT_START, field=0, offset=-200),
        m.Event(m.EVENT_START, field=1, offset=-gap - before_end, argument=argument),
    ]
    if status:
        events.append(m.Event(m.EVENT_STATUS, field=2, offset=100))
    return m.Case(setup=setup, lanes=lanes, fields=fields, events=events)


def run_or_none(case):
    try:
        return m.run_case(case)
    except m.ModelError as error:
        print("     model refused: %s" % error)
        return None


def refused(case):
    try:
        m.run_case(case)
    except m.ModelError:
        return True
    return False


def main():
    began = time.time()

    # Golay pair
    print("golay pair", flush=True)
    total = aperiodic(m.GA128) + aperiodic(m.GB128)
    check("Ga128 and Gb128 complementary at lag 0", total[127] == 256, "sum %d" % total[127])
    check("Ga128 and Gb128 complementary off lag 0", not np.any(np.delete(total, 127)), "largest %d" % np.abs(np.delete(total, 127)).max())
    check("Ga128 matches the standard's table", np.array_equal(m.GA128, chips(GA128_TABLE)))
    check("Gb128 matches the standard's table", np.array_equal(m.GB128, chips(GB128_TABLE)))

    # matched filter relation
    print("correlator", flush=True)
    rng = np.random.default_rng(7)
    x = rng.integers(-128, 128, 1200)
    y_a, y_b = m.golay_recursion(x)
    n = 700
    check("y_a(n) correlates Ga128 with x(n-127..n)", y_a[n] == np.dot(m.GA128, x[n - 127:n + 1]))
    check("y_b(n) correlates Gb128 with x(n-127..n)", y_b[n] == np.dot(m.GB128, x[n - 127:n + 1]))
    check("recursion equals brute force on random data", np.array_equal(m.complementary_sum(x), m.complementary_sum_brute(x)))
    small = rng.integers(-3, 4, 900)
    check("recursion equals brute force on small values", np.array_equal(m.complementary_sum(small), m.complementary_sum_brute(small)))

    # peak of a training pair in the stream
    amplitude = 37
    stream = np.concatenate([rng.integers(-2, 3, 300), amplitude * m.TRAINING, rng.integers(-2, 3, 100)])
    c = m.complementary_sum(stream)
    expected_tap = 300 + 255
    check("training pair peaks at 256 x amplitude", c[expected_tap] - m.complementary_sum(np.concatenate([stream[:300], np.zeros(356, dtype=np.int64)]))[expected_tap] == 256 * amplitude)
    check("training pair peaks on its last sample", int(np.argmax(np.abs(c))) == expected_tap, "peak at %d" % int(np.argmax(np.abs(c))))
    clean = np.concatenate([np.zeros(300, dtype=np.int64), amplitude * m.TRAINING])
    check("peak is exactly 256 x amplitude without noise", m.complementary_sum(clean)[expected_tap] == 256 * amplitude)

    # records from a field
    print("records", flush=True)
    offset = 21
    field_i = training_field(40, offset)
    field_q = -training_field(25, offset)
    records = m.field_records(field_i, field_q, CONFIG)
    peak = (256 * 40) ** 2 + (256 * 25) ** 2
    check("peak delay is the pair's last tap", all(r.peak_delay == offset for r in records), str([r.peak_delay for r in records]))
    check("peak power is P >> 16", records[3].peak_power == peak >> 16, "%d" % records[3].peak_power)
    power = m.tap_power(field_i, field_q)
    window = power[3 * 384 + 256:3 * 384 + 320]
    check("energy is the window sum >> 10", records[3].energy == int(window.sum()) >> 10)
    check("records carry their slot", [r.slot for r in records] == list(range(8)))
    check("unclipped field is not saturated", not any(r.saturated for r in records))
    clipped = field_i.copy()
    clipped[2 * 384 + 5] = -128
    records = m.field_records(clipped, field_q, CONFIG)
    check("clipped sample flags its slot only", [r.saturated for r in records] == [w == 2 for w in range(8)])
    late = field_i.copy()
    late[2 * 384 + 320] = 127
    check("clipping after the window is ignored", not m.field_records(late, field_q, CONFIG)[2].saturated)
    tie = np.zeros(8 * 384, dtype=np.int64)
    tie_records = m.field_records(tie, tie, CONFIG)
    check("equal powers give the earliest tap", tie_records[0].peak_delay == 0)

    # record layout
    record = m.Record(slot=5, energy=0x12345678, peak_power=0xABCD, peak_delay=63, valid=True, saturated=True)
    word = record.pack()
    check("record packing", word == 0x12345678_ABCD_3F_C5, "%016x" % word)
    check("record unpacking", m.Record.unpack(word) == record)
    check("invalid record of an enabled chain", m.invalid_record(3, True).pack() == 0x23)
    check("invalid record of a disabled chain", m.invalid_record(3, False).pack() == 0x03)

    # energy scaling at full scale
    print("accumulation", flush=True)
    check("full-scale record energy is 2^27", full_scale_record(0).energy == 1 << 27)
    banks = m.Banks()
    entry = banks.accumulate(0, 0, full_scale_record(0), True)
    for _ in range(15):
        entry = banks.accumulate(0, 0, full_scale_record(0), False)
    check("16 full-scale records sum to 2^31", entry.energy == 1 << 31, "%d" % entry.energy)
    check("16 full-scale records do not saturate", not entry.saturated)
    check("16 records count 16", entry.count == 16 and entry.low_word() & 0x1F == 16)
    check("a shift of 9 would overflow", 16 * ((64 << 31) >> 9) > m.ENERGY_LIMIT)
    banks.entries[0][0].energy = m.ENERGY_LIMIT - 5
    entry = banks.accumulate(0, 0, m.Record(slot=0, energy=10, valid=True), False)
    check("sum saturates at 2^32 - 1", entry.energy == m.ENERGY_LIMIT and entry.saturated)

    # update rule
    banks = m.Banks()
    old = banks.accumulate(4, 2, m.Record(slot=1, energy=999, peak_power=50, peak_delay=9, valid=True), True)
    entry = banks.accumulate(4, 2, m.Record(slot=1, energy=7, peak_power=3, peak_delay=2, valid=True, saturated=True), True)
    check("first pass overwrites", entry.energy == 7 and entry.count == 1 and entry.peak_delay == 2 and entry.saturated)
    entry = banks.accumulate(4, 2, m.invalid_record(1, True), False)
    check("invalid record adds nothing", entry.energy == 7 and entry.count == 1 and entry.peak_power == 3)
    check("invalid record ORs chain error", entry.chain_error and entry.valid)
    entry = banks.accumulate(4, 2, m.Record(slot=1, energy=5, peak_power=3, peak_delay=40, valid=True), False)
    check("equal peak keeps the older delay", entry.peak_delay == 2 and entry.count == 2 and entry.energy == 12)
    entry = banks.accumulate(4, 2, m.Record(slot=1, energy=5, peak_power=4, peak_delay=40, valid=True), False)
    check("larger peak replaces the delay", entry.peak_delay == 40 and entry.peak_power == 4)
    entry = banks.accumulate(5, 3, m.invalid_record(6, True), True)
    check("first-pass invalid record writes a zero entry", entry.pack() == 0x20)
    check("old entry untouched by other addresses", old.energy == 999)

    # crossbar and dump
    check("crossbar sends chain c slot w to bank (c + w) mod 8", [m.bank_of(c, 5) for c in range(8)] == [5, 6, 7, 0, 1, 2, 3, 4])
    check("bank address is sector x 8 + slot", m.bank_address(4, 1) == 33)
    words = banks.dump_words()
    check("dump has 4,096 words", len(words) == m.DUMP_WORDS)
    index = 2 * (33 * 8 + 2)
    check("dump places address 33 chain 2", words[index] == 17 and words[index + 1] == banks.entries[33][2].low_word())
    check("dump marks unwritten entries", words[0] == m.UNKNOWN_WORD and words[1] == m.UNKNOWN_WORD)

    # ranker order and ties
    print("ranker", flush=True)
    ranker = m.Ranker()
    entries = [
        candidate(500, 3, 1, 2),
        candidate(500, 1, 7, 0),
        candidate(500, 1, 2, 6),
        candidate(500, 1, 2, 4),
        candidate(900, 6, 0, 0),
        candidate(100, 0, 0, 0),
    ]
    for item in entries:
        ranker.insert(item)
    order = [(c.chain, c.sector, c.slot) for c in ranker.items]
    check("ties break by chain, sector, weight vector", order == [(6, 0, 0), (1, 2, 4), (1, 2, 6), (1, 7, 0), (3, 1, 2), (0, 0, 0)], str(order))
    ranker = m.Ranker()
    for energy in range(40):
        ranker.insert(candidate(energy, energy % 8, energy % 32, 0))
    check("ranker keeps the best 16", [c.entry.energy for c in ranker.items] == list(range(39, 23, -1)))

    # disjoint selection
    ranker = m.Ranker()
    for item in [
        candidate(90, 0, 5, 0),
        candidate(80, 0, 6, 1),
        candidate(70, 1, 5, 2),
        candidate(60, 2, 7, 3),
        candidate(50, 2, 8, 4),
        candidate(40, 3, 6, 5),
    ]:
        ranker.insert(item)
    beams = [(b.chain, b.sector) for b in ranker.select()]
    check("selection skips shared chains and sectors", beams == [(0, 5), (2, 7), (3, 6)], str(beams))
    ranker = m.Ranker()
    for chain in range(8):
        for sector in range(2):
            ranker.insert(candidate(100 - chain - 10 * sector, chain, sector, 0))
    check("selection stops at the shared sectors", len(ranker.select()) == 2)
    ranker = m.Ranker()
    for chain in range(8):
        ranker.insert(candidate(200 - chain, chain, chain + 10, chain))
    ranker.insert(candidate(500, 0, 9, 0))
    check("selection stops at eight beams", len(ranker.select()) == 8)

    # report framing
    beams = [m.Candidate(m.Entry(energy=0xCAFE, peak_delay=17, saturated=True, count=16), 5, 31, 6)]
    words = m.report_words(beams, 0x24)
    check("report has 17 words", len(words) == m.REPORT_WORDS)
    check("report header", words[0] == 0x52001024, "%08x" % words[0])
    check("beam description", words[2] == 0xD0111F65, "%08x" % words[2])
    check("missing beams are zero", not any(words[3:]))

    # lane words
    print("lane words", flush=True)
    samples_i = rng.integers(-128, 128, 64)
    samples_q = rng.integers(-128, 128, 64)
    packed = m.pack_words(samples_i, samples_q)
    unpacked_i, unpacked_q = m.unpack_words(packed)
    check("lane word round trip", np.array_equal(unpacked_i, samples_i) and np.array_equal(unpacked_q, samples_q))
    check("sample 0 I in the low byte", int(m.pack_words([-1, 0, 0, 2], [0, 3, 0, 0])[0]) == 0x0002_0000_0300_00FF)

    # alignment
    print("alignment", flush=True)
    depth = m.DESKEW_DEPTH * m.ENTRY_PS
    case, _ = lane_case([0, depth, 0, 0, 0, 0, 0, 0], {})
    result = m.run_case(case)
    aligned = [f.aligned for f in result.sweeps[0].fields]
    check("skew of exactly the depth is aligned", all(all(a) for a in aligned))
    check("aligned sweep has no chain flags", result.reports[0][0] & 0xFF == 0)
    case, _ = lane_case([0] * 8, {(0, 4): 12})
    result = m.run_case(case)
    aligned = [f.aligned for f in result.sweeps[0].fields]
    check("marker 24 entries late is skipped", not aligned[0][4] and all(aligned[1]))
    check("skipped chain is flagged", result.reports[0][0] & 0xFF == 0x10)
    case, _ = lane_case([0] * 8, {(0, 4): 10})
    try:
        m.run_case(case)
        check("skew between the bounds is refused", False)
    except m.ModelError:
        check("skew between the bounds is refused", True)
    case, _ = lane_case([0] * 8, {}, missing={(1, 6)})
    result = m.run_case(case)
    check("missing marker skips the chain", not result.sweeps[0].fields[1].aligned[6])

    # idle clocks and stopped lanes
    print("idle clocks", flush=True)
    plain = m.run_case(lane_case([0] * 8, {})[0])
    case, _ = lane_case([0] * 8, {})
    insert_idle(case, 2, 0, [1, 60, 62, 700])
    result = m.run_case(case)
    field = result.sweeps[0].fields[0]
    check("single idle clocks lose no sample", result.reports == plain.reports and all(field.aligned) and min(field.lost_from) == m.SLOTS)
    case, _ = lane_case([0] * 8, {})
    insert_idle(case, 2, 0, [60], run=2)
    check("two idle clocks in a row are refused", refused(case))
    case, _ = lane_case([0] * 8, {})
    insert_idle(case, 5, 0, [94], run=m.STOP_LINES)
    result = m.run_case(case)
    check("a stopped lane loses the slots after the stop", result.sweeps[0].fields[0].lost_from[5] == 1)
    case, _ = lane_case([0, depth, 0, 0, 0, 0, 0, 0], {})
    insert_idle(case, 1, 0, [10])
    check("idle clocks past the depth are refused", refused(case))
    case, _ = lane_case([0, depth, 0, 0, 0, 0, 0, 0], {})
    insert_idle(case, 1, 0, [10])
    for chain in (0, 2, 3, 4, 5, 6, 7):
        insert_idle(case, chain, 0, [9])
    check("idle clocks on every chain keep the skew", not refused(case))

    # lane resets at any point of a field
    print("lane resets", flush=True)
    case, _ = lane_case([0] * 8, {})
    reset_lane(case, 3, 5)
    result = run_or_none(case)
    check("reset in the marker window is accepted", result is not None)
    if result is not None:
        fields = result.sweeps[0].fields
        lost = fields[0].lost_from
        check("reset in the marker window loses the whole field", lost[3] == 0 and all(lost[c] == m.SLOTS for c in range(8) if c != 3), str(lost))
        check("chain reset in the marker window is flagged", result.reports[0][0] & 0xFF == 0x08, "%08x" % result.reports[0][0])
        check("chain reset in the marker window is back in the next field", fields[1].aligned[3] and fields[1].lost_from[3] == m.SLOTS)
    for offset, lost, name in [
        (70, 0, "reset in the window of slot 0 loses the whole field"),
        (3 * 96 + 70, 3, "reset in the window of slot 3 keeps slots 0 to 2"),
        (2 * 96 + 90, 3, "reset after the window of slot 2 keeps slots 0 to 2"),
    ]:
        case, _ = lane_case([0] * 8, {})
        reset_lane(case, 3, offset)
        result = run_or_none(case)
        found = None if result is None else result.sweeps[0].fields[0].lost_from[3]
        check(name, found == lost, "first lost slot %s" % found)
    case, _ = lane_case([0] * 8, {})
    reset_lane(case, 3, 2 * 96 + 80)
    check("reset at the end of a window is refused", refused(case))
    case, _ = lane_case([0] * 8, {})
    reset_lane(case, 3, 7 * 96 + 90)
    check("reset after the last window is refused", refused(case))
    late = 25 * m.ENTRY_PS
    case, _ = lane_case([0] + [3 * m.ENTRY_PS] * 4 + [late] + [3 * m.ENTRY_PS] * 2, {})
    result = run_or_none(case)
    check("late chain skipped with the first chain kept", result is not None and not result.sweeps[0].fields[0].aligned[5])
    reset_lane(case, 0, 5)
    check("reset of the first chain that moves the window is refused", refused(case))

    # stops before a window ends
    print("stops before a window ends", flush=True)
    for word, lost, name in [
        (1, 0, "stop after the marker word loses the whole field"),
        (2 * 96 + 10, 2, "stop before the window of slot 2 keeps slots 0 and 1"),
    ]:
        case, _ = lane_case([0] * 8, {})
        insert_idle(case, 5, 0, [word], run=m.STOP_LINES)
        result = run_or_none(case)
        found = None if result is None else result.sweeps[0].fields[0].lost_from[5]
        check(name, found == lost, "first lost slot %s" % found)
        if result is not None:
            check(name.split(" loses")[0].split(" keeps")[0] + ": chain back in the next field",
                  result.sweeps[0].fields[1].aligned[5] and result.sweeps[0].fields[1].lost_from[5] == m.SLOTS)
    case, _ = lane_case([0] * 8, {})
    insert_idle(case, 5, 0, [(2 * 384 + 320) // 4], run=m.STOP_LINES)
    check("stop at the end of a window is refused", refused(case))

    # commands with a core reset after their take
    print("commands across a core reset", flush=True)
    case, _ = lane_case([0] * 8, {})
    case.events = [m.Event(m.EVENT_COMMAND_RESET, 1, 0, -200, 42000)]
    result = run_or_none(case)
    check("start across a core reset runs its sweep", result is not None and result.reports == plain.reports)
    if result is not None:
        check("start across a core reset is taken after the reset",
              result.sweeps[0].take_time == case.event_time(case.events[0]) + 42000 + m.COMMAND_RESET_PS)
    case, _ = lane_case([0] * 8, {})
    case.events.append(m.Event(m.EVENT_COMMAND_RESET, 2, 0, 100, 42000))
    result = run_or_none(case)
    check("dump across a core reset ends the running sweep", result is not None and not result.reports
          and len(result.sweeps) == 1 and result.sweeps[0].aborted)
    check("dump across a core reset is taken after the reset", result is not None and len(result.dumps) == 1
          and set(result.dumps[0]) == {m.UNKNOWN_WORD})
    case, _ = lane_case([0] * 8, {})
    case.events = [
        m.Event(m.EVENT_WRITE, 0x07, 0, -220, 330),
        m.Event(m.EVENT_COMMAND_RESET, 1, 0, -200, 42000),
        m.Event(m.EVENT_STATUS, 0, 0, -100),
    ]
    result = run_or_none(case)
    check("start across a core reset is refused for its window", result is not None and not result.sweeps
          and result.status_reads == [m.START_REFUSED])
    case, _ = lane_case([0] * 8, {})
    case.events = [m.Event(m.EVENT_COMMAND_RESET, 3, 0, -200, 42000)]
    check("unknown command across a core reset is refused", refused(case))

    # commands with a cfg reset after their core reset
    print("commands across a core reset and a cfg reset", flush=True)
    case, _ = lane_case([0] * 8, {})
    case.events = [
        m.Event(m.EVENT_COMMAND_RESET, 1, 0, -200, 42000),
        m.Event(m.EVENT_COMMAND_CFG_RESET, 0, 0, -200, 16000),
    ]
    result = run_or_none(case)
    check("start across both resets runs its sweep", result is not None and result.reports == plain.reports)
    check("start across both resets keeps the configuration programmed before",
          result is not None and result.sweeps[0].config["sectors"] == 2)
    case, _ = lane_case([0] * 8, {})
    case.events = [
        m.Event(m.EVENT_WRITE, 0x07, 0, -300, 330),
        m.Event(m.EVENT_COMMAND_RESET, 1, 0, -280, 42000),
        m.Event(m.EVENT_COMMAND_CFG_RESET, 0, 0, -280, 16000),
        m.Event(m.EVENT_STATUS, 0, 0, -220),
        m.Event(m.EVENT_WRITE, 0x04, 0, -210, 2),
        m.Event(m.EVENT_START, 0, 0, -200),
    ]
    result = run_or_none(case)
    check("refused start across both resets leaves no refusal bit", result is not None and result.status_reads == [0])
    check("cfg reset returns WINDOW_START to its default", result is not None and len(result.sweeps) == 1
          and result.sweeps[0].config["window_start"] == 256)
    case, _ = lane_case([0] * 8, {})
    case.events += [
        m.Event(m.EVENT_COMMAND_RESET, 2, 1, 2000, 46000),
        m.Event(m.EVENT_COMMAND_CFG_RESET, 0, 1, 2000, 26000),
    ]
    result = run_or_none(case)
    check("dump across both resets leaves once", result is not None and len(result.dumps) == 1 and len(result.reports) == 1)
    case, _ = lane_case([0] * 8, {})
    case.events = [
        m.Event(m.EVENT_COMMAND_RESET, 1, 0, -200, 42000),
        m.Event(m.EVENT_COMMAND_CFG_RESET, 0, 0, -200, 2000),
    ]
    check("cfg reset within four core cycles of the core reset is refused", refused(case))
    case, _ = lane_case([0] * 8, {})
    case.events = [
        m.Event(m.EVENT_COMMAND_RESET, 1, 0, -200, 42000),
        m.Event(m.EVENT_COMMAND_CFG_RESET, 0, 0, -190, 16000),
    ]
    check("cfg reset timed from a core reset on another line is refused", refused(case))
    case, _ = lane_case([0] * 8, {})
    case.events.append(m.Event(11, 0, 0, 0, 0))
    check("unknown event kind is refused", refused(case))

    # starts written as a sweep ends
    print("starts at the end of a sweep", flush=True)
    taken = m.START_TAKEN_AT_END
    result = run_or_none(restart_case(1024, 0, 12, taken))
    check("start taken at the disarm is accepted", result is not None and len(result.reports) == 2)
    if result is not None and len(result.sweeps) == 2:
        check("field whose marker meets the disarm is missed", result.sweeps[1].fields[0].index == 2)
        later = restart_case(1024, 0, 0, 0)
        later.events[1] = m.Event(m.EVENT_START, field=1, offset=1000)
        check("start taken at the disarm sweeps as a later start", m.run_case(later).reports == result.reports)
    result = run_or_none(restart_case(1024, 300, 12, taken))
    check("start taken at the disarm takes the next field", result is not None and len(result.sweeps) == 2 and result.sweeps[1].fields[0].index == 1)
    check("start taken at the disarm with a marker near the take is refused", refused(restart_case(1024, 60, 12, taken)))
    check("start marked for the disarm but written early is refused", refused(restart_case(1024, 0, 40, taken)))
    check("start taken at the disarm with the report still leaving is refused", refused(restart_case(384, 0, 12, taken)))
    check("unmarked start at the end of a sweep is refused", refused(restart_case(1024, 0, 12, 0)))
    result = run_or_none(restart_case(1024, 0, 12, m.START_REFUSED_AT_END, status=True))
    check("start refused at the disarm leaves one sweep", result is not None and len(result.reports) == 1)
    check("start refused at the disarm sets START_REFUSED", result is not None and result.status_reads == [m.START_REFUSED])
    case = restart_case(1024, 0, 12, taken)
    case.events[0].argument = taken
    check("start marked for the disarm with no sweep running is refused", refused(case))

    passed = sum(results)
    failed = len(results) - passed
    print("self-test took %.1f s" % (time.time() - began))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
