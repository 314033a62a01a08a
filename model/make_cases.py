#!/usr/bin/env python3
# RXSS test case generator

import os
import shutil
import sys
import textwrap
import time

import numpy as np

import rxss_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"

SLOT_LENGTH = 384
LONG_SLOT_LENGTH = 1026
OVERFLOW_SHIFT = 550
LEAD_LINES = 96
ARM_LEAD = 160
GAP = 8
REPORT_GAP = 1000
TAIL = 64
NOISE_SIGMA = 2.0
IDLE_TRIES = 200

IDLE_NOTE = [
    "Every lane idles for four single lane clocks inside each field. Three",
    "of them sit before the same three words on every lane, at a point that",
    "moves from field to field, and the fourth before a random word of its",
    "own, which is the word after the marker on one lane in turn. Each lies",
    "in the part of a slot that its record reads, and each carries random",
    "data that differs from the words around it.",
]
PAUSE_NOTE = [
    "The last five to eight lines before every marker are idle as well.",
]


def entries(count):
    return count * m.ENTRY_PS


# Signal content
class Scene:
    def __init__(self, seed, sectors, window_start, window_length, fullscale=False, slot_length=SLOT_LENGTH):
        self.seed = seed
        self.slot_length = slot_length
        self.sectors = sectors
        self.window_start = window_start
        self.window_length = window_length
        self.fullscale = fullscale
        rng = np.random.default_rng([seed, 1])
        shape = (m.CHAINS, sectors, m.SLOTS)

        # draw weak beams everywhere
        self.amplitude = rng.uniform(4.0, 14.0, shape)
        self.phase = rng.uniform(0.0, 2 * np.pi, shape)
        self.peak = rng.integers(2, window_length - 6, shape)

        # draw each chain's multipath
        self.multipath = []
        for chain in range(m.CHAINS):
            second = rng.integers(3, 7)
            third = rng.integers(8, 15)
            taps = [(0, 1.0 + 0j)]
            taps.append((second, rng.uniform(0.2, 0.45) * np.exp(1j * rng.uniform(0, 2 * np.pi))))
            taps.append((third, rng.uniform(0.08, 0.2) * np.exp(1j * rng.uniform(0, 2 * np.pi))))
            self.multipath.append(taps)
        self.q_scale = np.ones(shape)
        self.copies = {}

    def set(self, chain, sector, slot, amplitude, peak=None):
        self.amplitude[chain, sector, slot] = amplitude
        if peak is not None:
            self.peak[chain, sector, slot] = peak

    def copy(self, target, source):
        self.copies[target] = source

    def slot_phase(self, chain, sector, slot):
        last_tap = self.window_start + int(self.peak[chain, sector, slot])
        return (255 - last_tap) % 256

    def field(self, chain, sector, instance=0):
        slot_length = self.slot_length
        taps = np.arange(slot_length)
        if self.fullscale:
            samples_i = np.zeros(m.SLOTS * slot_length, dtype=np.int64)
            samples_q = np.zeros(m.SLOTS * slot_length, dtype=np.int64)
            for slot in range(m.SLOTS):
                chips = m.TRAINING[(taps + self.slot_phase(chain, sector, slot)) % 256]
                amplitude = self.amplitude[chain, sector, slot]
                rotation = 1 if self.phase[chain, sector, slot] < np.pi else -1
                span = slice(slot * slot_length, (slot + 1) * slot_length)
                samples_i[span] = full_scale(chips, amplitude)
                samples_q[span] = full_scale(rotation * chips, amplitude * self.q_scale[chain, sector, slot])
        else:
            clean = np.zeros(m.SLOTS * slot_length, dtype=np.complex128)
            for slot in range(m.SLOTS):
                chips = m.TRAINING[(taps + self.slot_phase(chain, sector, slot)) % 256]
                gain = self.amplitude[chain, sector, slot] * np.exp(1j * self.phase[chain, sector, slot])
                clean[slot * slot_length:(slot + 1) * slot_length] = gain * chips
            received = np.zeros_like(clean)
            for delay, gain in self.multipath[chain]:
                received[delay:] += gain * clean[:len(clean) - delay]
            rng = np.random.default_rng([self.seed, 2, chain, sector, instance])
            received += rng.normal(0, NOISE_SIGMA, len(clean)) + 1j * rng.normal(0, NOISE_SIGMA, len(clean))
            samples_i = np.clip(np.round(received.real), -128, 127).astype(np.int64)
            samples_q = np.clip(np.round(received.imag), -128, 127).astype(np.int64)

        # copy slots that must tie exactly
        for (target_chain, target_sector, target_slot), source in self.copies.items():
            if (target_chain, target_sector) != (chain, sector):
                continue
            source_i, source_q = self.field(source[0], source[1], instance)
            source_span = slice(source[2] * slot_length, (source[2] + 1) * slot_length)
            target_span = slice(target_slot * slot_length, (target_slot + 1) * slot_length)
            samples_i[target_span] = source_i[source_span]
            samples_q[target_span] = source_q[source_span]
        return samples_i, samples_q


def full_scale(chips, amplitude):
    if amplitude >= 127:
        return np.where(chips > 0, 127, -128)
    return np.round(amplitude * chips).astype(np.int64)


# Case assembly
class Builder:
    def __init__(self, name, registers, delays, drift=1, seed=0):
        self.name = name
        self.registers = list(registers)
        self.delays = list(delays)
        self.drift = drift
        self.rng = np.random.default_rng([seed, 3])
        self.idle_rng = np.random.default_rng([seed, 5])
        self.idle_singles = 0
        self.idle_burst = 0
        self.idle_pause = 0
        self.lanes = [[] for _ in range(m.CHAINS)]
        self.base = 0
        self.fields = []
        self.lengths = []
        self.word_lines = []
        self.events = []
        self.description = []
        self.allow_uncertain = False
        self.deskew_overflow = 0

    def noise_lines(self, count):
        values = np.round(self.rng.normal(0, NOISE_SIGMA, (2, 4 * count))).astype(np.int64)
        words = m.pack_words(values[0], values[1])
        return [m.lane_line(1, 0, int(w)) for w in words]

    def pad(self, chain, line):
        lane = self.lanes[chain]
        if len(lane) > line:
            raise ValueError("%s: lane %d already at line %d, past %d" % (self.name, chain, len(lane), line))
        lane += self.noise_lines(line - len(lane))

    def advance(self, count):
        self.base += count

    def field(self, scene, sector, shift=None, missing=(), gap=GAP, instance=0):
        shift = shift or {}
        self.base += gap
        markers = [self.base + shift.get(chain, 0) for chain in range(m.CHAINS)]
        field_words = 2 * scene.slot_length
        idle = self.idle_words(markers, missing, scene.slot_length)
        count = len(idle[0])
        lines = []
        for chain in range(m.CHAINS):
            ready = len(self.lanes[chain])
            self.pad(chain, markers[chain])
            self.pause(chain, ready)
            samples_i, samples_q = scene.field(chain, sector, instance)
            words = [int(w) for w in m.pack_words(samples_i, samples_q)]
            start = 0 if chain in missing else 1
            lane = self.lanes[chain]
            chain_lines = []
            for k, word in enumerate(words):
                if k in idle[chain]:
                    lane.append(m.lane_line(0, 0, self.garbage(words[k - 1], word)))
                chain_lines.append(len(lane))
                lane.append(m.lane_line(1, start if k == 0 else 0, word))
            lines.append(chain_lines)
        self.fields.append(markers)
        self.lengths.append(field_words + count)
        self.word_lines.append(lines)
        self.base += field_words + count
        return len(self.fields) - 1

    def pause(self, chain, ready):
        # Idle the lane for the last lines before the marker. The length
        # steps down by one line each field, so the valid words in front of
        # the pause, and with them the elastic buffer pointers, differ.
        lane = self.lanes[chain]
        length = self.idle_pause - len(self.fields) % 4 if self.idle_pause else 0
        begin = max(len(lane) - length, ready)
        for line in range(begin, len(lane)):
            before = lane[line - 1] & m.DATA_MASK if line else 0
            lane[line] = m.lane_line(0, 0, self.garbage(before, lane[line] & m.DATA_MASK))

    def idle_words(self, markers, missing, slot_length):
        # Draw the words that an idle clock goes before on each lane. The
        # burst is common to every lane, so it adds no skew, and brings an
        # elastic buffer's read side up to its write side. One lane in turn
        # idles right after its marker word.
        visible = (self.registers[4] + self.registers[5]) // 4
        first = len(self.fields) % m.CHAINS
        delays = np.array(self.delays) + m.LINE_PS * np.array(markers)
        chains = [c for c in range(m.CHAINS) if c not in missing]
        burst = set()
        if self.idle_burst:
            slot = int(self.idle_rng.integers(0, m.SLOTS))
            begin = slot * slot_length // 4 + int(self.idle_rng.integers(2, visible - self.idle_burst))
            burst = set(range(begin, begin + self.idle_burst))
        count = self.idle_singles + len(burst)
        for _ in range(IDLE_TRIES):
            idle = []
            for chain in range(m.CHAINS):
                chosen = {1} if self.idle_singles and chain == first else set()
                chosen |= burst
                while len(chosen) < count:
                    slot = int(self.idle_rng.integers(0, m.SLOTS))
                    word = slot * slot_length // 4 + int(self.idle_rng.integers(0, visible))
                    if word > 0:
                        chosen.add(word)
                idle.append(chosen)
            if self.idle_skew(idle, delays, chains, 2 * slot_length) <= max(np.ptp(delays[chains]), m.DESKEW_DEPTH * m.ENTRY_PS):
                return idle
        raise ValueError("%s: no idle placement keeps the skew within the depth" % self.name)

    def idle_skew(self, idle, delays, chains, field_words):
        # Return the largest spread between the arrivals of one word.
        times = []
        for chain in chains:
            shifted = np.zeros(field_words, dtype=np.int64)
            for word in idle[chain]:
                shifted[word:] += 1
            times.append(delays[chain] + m.LINE_PS * (np.arange(field_words) + shifted))
        times = np.array(times)
        return float((times.max(axis=0) - times.min(axis=0)).max())

    def garbage(self, before, after):
        # Draw lane data for an idle clock that matches neither neighbour.
        while True:
            word = int(self.idle_rng.integers(0, 1 << 63)) << 1 | int(self.idle_rng.integers(0, 2))
            if word not in (before, after):
                return word

    def stop(self, field_index, chain, word, length):
        line = self.word_lines[field_index][chain][word]
        for k in range(line, line + length):
            self.lanes[chain][k] = m.lane_line(0, 0, 0)

    def event(self, kind, line, target=0, argument=0):
        self.events.append((line, kind, target, argument))

    def write(self, line, address, value):
        self.event(m.EVENT_WRITE, line, address, value)

    def restore(self, line):
        for address, value in zip(m.SETUP_ADDRESSES, self.registers):
            self.write(line, address, value)

    def marker(self, field_index, chain=0):
        return self.fields[field_index][chain]

    def field_end(self, field_index):
        return max(self.fields[field_index]) + self.lengths[field_index]

    def finish(self):
        # pad every lane to a common length
        last_event = max([line for line, *_ in self.events] + [0])
        length = max(self.base, last_event + 1) + TAIL
        for chain in range(m.CHAINS):
            self.pad(chain, length)

        # name each event by the field before it
        starts = [markers[0] for markers in self.fields]
        events = []
        for line, kind, target, argument in sorted(self.events, key=lambda e: e[0]):
            index = 0
            for k, start in enumerate(starts):
                if start <= line:
                    index = k
            events.append(m.Event(kind, target, index, line - starts[index], argument))
        setup = self.registers + self.delays + [length, len(self.fields), 0, 0, self.drift, self.deskew_overflow] + [0] * 12
        return m.Case(setup=setup, lanes=self.lanes, fields=self.fields, events=events)


def write_case(builder, case, result, summary):
    folder = os.path.join(CASES, builder.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # fill in the counts and the status reads
    case.setup[16] = len(result.reports)
    case.setup[17] = len(result.dumps)
    reads = iter(result.status_reads)
    for event in case.events:
        if event.kind == m.EVENT_STATUS:
            event.argument = next(reads)

    def save(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    save("setup.hex", ["%08x" % word for word in case.setup])
    for chain in range(m.CHAINS):
        save("lane_%d.hex" % chain, ["%017x" % line for line in case.lanes[chain]])
    save("fields.hex", [" ".join("%08x" % line for line in markers) for markers in case.fields])
    rows = []
    for event in case.events + [m.Event(m.EVENT_END)]:
        words = [event.kind, event.target, event.field, event.offset & 0xFFFFFFFF, event.argument]
        rows.append(" ".join("%08x" % word for word in words))
    save("events.hex", rows)
    for k, report in enumerate(result.reports):
        save("report_%d.hex" % k, ["%08x" % word for word in report])
    for k, dump in enumerate(result.dumps):
        save("dump_%d.hex" % k, ["%08x" % word for word in dump])
    save("README.md", readme(builder, case, result, summary))


def readme(builder, case, result, summary):
    lines = [
        "# Case %s" % builder.name,
        "",
        "Generated by `%s`. The next run overwrites every file here." % COMMAND,
        "",
    ]
    lines += builder.description
    lines += ["", "| sweep | fields | chains not aligned | report |", "|---|---|---|---|"]
    report = 0
    for number, sweep in enumerate(result.sweeps):
        notes = []
        for decision in sweep.fields:
            for chain, reason in decision.notes:
                notes.append("field %d, chain %d, %s" % (decision.index, chain, reason))
            for chain in decision.uncertain:
                notes.append("field %d, chain %d, between the bounds" % (decision.index, chain))
        if sweep.aborted:
            outcome = "aborted"
        else:
            outcome = "report_%d.hex" % report
            report += 1
        fields = "%d to %d" % (sweep.fields[0].index, sweep.fields[-1].index) if sweep.fields else "none"
        lines.append("| %d | %s | %s | %s |" % (number, fields, "<br>".join(notes) or "none", outcome))
    lines += ["", summary]
    return lines


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def aligned(result, sweep, field_position):
    return result.sweeps[sweep].fields[field_position].aligned


# Runs
def workload():
    registers = [0xFF, 32, 1, SLOT_LENGTH, 256, 64]
    delays = [3408, 0, 12496, entries(16), 7952, 15904, 1136, 10224]
    build = Builder("workload", registers, delays, seed=11)
    scene = Scene(11, 32, 256, 64)

    # place strong beams that share chains and sectors
    for chain, sector, slot, amplitude in [
        (3, 7, 2, 60), (3, 12, 5, 57), (5, 7, 4, 55), (0, 20, 1, 53),
        (6, 20, 6, 50), (1, 3, 0, 48), (2, 28, 7, 46), (4, 15, 3, 44),
        (7, 9, 2, 42), (6, 25, 5, 40), (5, 30, 1, 38), (7, 31, 0, 36),
        (2, 0, 4, 34), (0, 16, 6, 100),
    ]:
        scene.set(chain, sector, slot, amplitude)

    # tie a beam with its twin on another sector and another chain
    scene.copy((1, 11, 0), (1, 3, 0))
    scene.copy((0, 15, 3), (4, 15, 3))
    build.description = [
        "A full sweep of 32 sectors, 8 weight vectors and 8 chains with fields",
        "8 lane words apart and chain skews up to 16 entries. Chain 1's beam on",
        "sector 3, slot 0 is repeated exactly on sector 11, and chain 4's beam on",
        "sector 15, slot 3 on chain 0, so the ranker sees exact ties. The beam of",
        "chain 0 on sector 16, slot 6 clips.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    for sector in range(32):
        build.field(scene, sector)
    build.event(m.EVENT_DUMP, build.field_end(31) + 40)
    return build


def passes():
    registers = [0xFF, 4, 1, SLOT_LENGTH, 336, 48]
    delays = [0, 4544, 2272, 9088, 13632, 1136, 6816, 11360]
    build = Builder("passes", registers, delays, seed=12)
    build.idle_singles = 1
    build.idle_burst = 3
    scene = Scene(12, 4, 336, 48)
    for chain, sector, slot, amplitude in [
        (0, 0, 3, 50), (1, 1, 4, 47), (2, 2, 5, 45), (3, 3, 6, 43),
        (4, 0, 7, 41), (5, 1, 0, 40), (6, 3, 1, 39), (7, 2, 2, 37),
        (7, 0, 4, 52), (2, 1, 6, 49),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "A one-pass sweep of 4 sectors (window 336, 48 taps, ending with the",
        "slot, so the next field starts before the slot-7 records are written",
        "and the descriptor queue holds two fields), then a two-pass",
        "sweep of 2 sectors on the same banks. Every field follows the previous",
        "one with no lane word between them. In the second sweep chain 7 is",
        "disabled, chain 3 misses its marker in the first pass of sector 1,",
        "and chain 5 misses its marker in the last pass of sector 0. The dump",
        "after the second sweep holds two-pass sums for sectors 0 and 1, with",
        "zero entries for chain 7 and one-pass sums with the chain error flag",
        "where a record was lost, and the first sweep's records for sectors 2",
        "and 3.",
    ] + IDLE_NOTE

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD)
    for sector in range(4):
        build.field(scene, sector, gap=0)
    start = build.field_end(3) + REPORT_GAP
    build.write(start - 40, 0x04, 2)
    build.write(start - 40, 0x05, 2)
    build.write(start - 40, 0x03, 0x7F)
    build.event(m.EVENT_START, start)
    build.base = start + ARM_LEAD
    build.field(scene, 0, gap=0, instance=1)
    build.field(scene, 1, gap=0, instance=1, missing={3})
    build.field(scene, 0, gap=0, instance=2, missing={5})
    build.field(scene, 1, gap=0, instance=2)
    build.event(m.EVENT_DUMP, build.field_end(7) + 40)
    return build


def skew():
    registers = [0xFF, 3, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 2272, 4544, 1136, 9088, 5680, entries(16), 3408]
    build = Builder("skew", registers, delays, seed=13)
    scene = Scene(13, 3, 256, 64)
    for chain, sector, slot, amplitude in [
        (6, 1, 3, 60), (6, 2, 5, 58), (6, 0, 1, 56), (2, 0, 4, 54),
        (2, 1, 6, 70), (0, 2, 0, 45), (4, 1, 2, 42), (1, 0, 7, 40),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 6's lane is delayed by exactly 16 entries (18,176 ps) for the",
        "whole run. In field 1 the markers of chains 6 and 0 are also 6 and 14",
        "lane words late in the stream, both 27 entries after chain 3's, so both",
        "are skipped there and aligned again in field 2. In field 3, chain 2's",
        "marker is placed 150 lane words ahead of the other chains' markers, and",
        "the second sweep is started 20 words after it. Chain 2 has missed that",
        "marker, so it is skipped for field 3 and aligned from field 4 on. Chains",
        "6 and 2 carry the strongest beams, so both losses and both returns show",
        "in the reports.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - 16)
    build.field(scene, 0, gap=16)
    build.field(scene, 1, gap=16, shift={0: 14, 6: 6})
    build.field(scene, 2, gap=16)

    start = build.field_end(2) + REPORT_GAP
    build.write(start - 40, 0x04, 2)
    build.base = start + 130 - 16
    build.event(m.EVENT_START, start)
    build.field(scene, 0, gap=16, shift={2: -150}, instance=1)
    build.field(scene, 1, gap=16, instance=1)
    return build


def tolerance():
    registers = [0xFF, 6, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 1136, 568, entries(14), 2272, 0, 1704, 1136]
    build = Builder("tolerance", registers, delays, seed=14)
    build.allow_uncertain = True
    scene = Scene(14, 6, 256, 64)
    for sector in range(6):
        for slot in range(m.SLOTS):
            scene.set(3, sector, slot, 5.0)
    for chain, sector, slot, amplitude in [
        (0, 0, 0, 50), (1, 1, 1, 49), (2, 2, 2, 48), (4, 3, 3, 47),
        (5, 4, 4, 46), (6, 5, 5, 45), (7, 0, 6, 44), (0, 1, 7, 43),
        (1, 2, 0, 42), (2, 3, 1, 41), (4, 4, 2, 40), (5, 5, 3, 39),
        (6, 0, 4, 38), (7, 1, 5, 37), (0, 2, 6, 36), (1, 3, 7, 35),
        (2, 4, 0, 34), (4, 5, 1, 33),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 3's lane is delayed by 14 entries and its marker moves one lane",
        "word (2 entries) later in each field: 14, 16, 18, 20, 22 and 24 entries",
        "after chain 0's. Fields 0 and 1 must be aligned, field 5 must be",
        "skipped, and fields 2 to 4 lie between the bounds, where the expected",
        "files assume alignment and a flagged record is also accepted. Chain 3's",
        "beams are too weak to reach the ranker's list, so the report does not",
        "depend on the outcome between the bounds.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    for sector in range(6):
        build.field(scene, sector, shift={3: sector})
    build.event(m.EVENT_DUMP, build.field_end(5) + 40)
    return build


def faults():
    registers = [0xFF, 4, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 1136, 568, 2272, 0, 0, 0, 1136]
    build = Builder("faults", registers, delays, seed=15)
    build.idle_singles = 1
    build.idle_burst = 3
    build.idle_pause = 8
    scene = Scene(15, 4, 256, 64)
    for chain, sector, slot, amplitude in [
        (2, 0, 5, 58), (5, 1, 6, 56), (5, 1, 0, 30), (6, 2, 7, 54),
        (6, 2, 1, 35), (2, 1, 2, 52), (5, 2, 3, 50), (6, 3, 4, 48),
        (0, 3, 1, 45), (1, 0, 0, 42), (3, 2, 2, 40), (4, 1, 4, 38),
        (7, 3, 6, 36),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 2's marker of field 0 is missing. A lane stops for 40 lane clocks",
        "at sample 376 of a slot in three fields: chain 0 in slot 2 of field 0,",
        "chain 5 in slot 1 of field 1 and chain 3 in slot 0 of field 2. Chain 6's",
        "lane is reset for 60 ns once it has sent word 286 of field 2 (sample 376",
        "of slot 2). Each of these chains keeps the slots up to the one in which",
        "it stopped or was reset and is aligned again in the next field.",
    ] + IDLE_NOTE + PAUSE_NOTE

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0, missing={2})
    build.field(scene, 1)
    build.field(scene, 2)
    build.field(scene, 3)
    build.stop(0, 0, 2 * 96 + 94, 40)
    build.stop(1, 5, 96 + 94, 40)
    build.stop(2, 3, 94, 40)
    build.event(m.EVENT_LANE_RESET, build.word_lines[2][6][2 * 96 + 95], 6, 60)
    build.event(m.EVENT_DUMP, build.field_end(3) + 40)
    return build


def rearm():
    registers = [0xF7, 2, 1, SLOT_LENGTH, 262, 30]
    delays = [1136, 0, 4544, 9088, 2272, 6816, 0, 3408]
    build = Builder("rearm", registers, delays, seed=16)
    build.idle_singles = 1
    build.idle_burst = 3
    build.idle_pause = 8
    scene = Scene(16, 2, 262, 30)
    for chain, sector, slot, amplitude in [
        (3, 0, 2, 60), (3, 1, 5, 58), (0, 1, 1, 50), (1, 0, 3, 48),
        (4, 1, 6, 46), (5, 0, 7, 44), (6, 1, 0, 42), (7, 0, 4, 40),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 3 is disabled in the first sweep (window 262, 30 taps) and enabled",
        "in the second. Two fields pass between the sweeps while no sweep runs,",
        "and the second sweep is started while the second of them is on the air.",
        "Chain 3 carries the strongest beams, which appear only in the second",
        "report. A third sweep of the same 2 sectors runs with SLOT_LENGTH",
        "1026, so each field holds 4,104 entries and the partitions' entry",
        "counters pass 4,096 before the field ends.",
    ] + IDLE_NOTE + PAUSE_NOTE

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0)
    build.field(scene, 1)
    build.field(scene, 1, instance=1)
    build.field(scene, 0, instance=1)
    start = build.marker(3) + 400
    build.write(start - 40, 0x03, 0xFF)
    build.event(m.EVENT_START, start)
    build.field(scene, 0, instance=2)
    build.field(scene, 1, instance=2)
    check(build.marker(4) - start >= 128 + 100, "rearm: second sweep too close to its start")

    # run a sweep with slots longer than 1024 samples
    long_scene = Scene(16, 2, 262, 30, slot_length=LONG_SLOT_LENGTH)
    for chain, sector, slot, amplitude in [(3, 1, 7, 60), (0, 0, 6, 55), (5, 1, 2, 50)]:
        long_scene.set(chain, sector, slot, amplitude)
    start = build.field_end(5) + REPORT_GAP
    build.write(start - 40, 0x06, LONG_SLOT_LENGTH)
    build.event(m.EVENT_START, start)
    build.base = start + ARM_LEAD - GAP
    build.field(long_scene, 0, instance=3)
    build.field(long_scene, 1, instance=3)
    return build


def resets():
    registers = [0xFF, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [entries(8), 568, 1136, 0, 0, 1704, 568, 1136]
    build = Builder("resets", registers, delays, seed=17)
    scene = Scene(17, 2, 256, 64)
    for chain, sector, slot, amplitude in [
        (1, 0, 0, 40), (1, 0, 4, 60), (4, 1, 1, 30), (4, 1, 6, 57),
        (0, 1, 3, 75), (2, 0, 5, 48), (3, 1, 2, 46), (5, 0, 6, 44),
        (6, 1, 7, 42), (7, 0, 1, 40),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Four sweeps of 2 sectors. The command toggle is 1 after the first and",
        "third start and 0 after the second and fourth. Chain 0's lane is the",
        "latest, 8 entries behind chain 3's, so its credits pace every advance.",
        "Sweep A: chain 0's lane is reset at sample 376 of slot 5 of field 0,",
        "and the cfg side is reset during field 1, after which the registers",
        "are written again. Chain 0 carries the strongest beam of field 1,",
        "which reaches the report only if chain 0 searched again at once after",
        "the reset and took the next marker. Sweep B is ended by a core reset in its first field, and so is",
        "sweep C. The start of sweep D is written 2 lines into the core reset",
        "that ends sweep C, so the core takes it in its first cycle after the",
        "reset, while the partitions are still in reset. Sweep D: the cfg side",
        "is reset in field 0 and chain 4's lane at sample 376 of slot 1 of",
        "field 1. Every reset lasts 60 ns. Sweeps B and C send no report.",
    ]

    # sweep A
    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0)
    build.field(scene, 1)
    build.event(m.EVENT_LANE_RESET, build.word_lines[0][0][5 * 96 + 95], 0, 60)
    build.event(m.EVENT_CFG_RESET, build.marker(1) + 300, 0, 60)
    build.restore(build.marker(1) + 340)

    # sweeps B and C end in core resets, the second with the next start inside it
    start = build.field_end(1) + REPORT_GAP
    build.event(m.EVENT_START, start)
    build.base = start + ARM_LEAD - GAP
    build.field(scene, 0, instance=1)
    build.event(m.EVENT_CORE_RESET, build.marker(2) + 300, 0, 60)
    build.event(m.EVENT_START, build.marker(2) + 340)
    build.field(scene, 1, instance=1)
    build.event(m.EVENT_CORE_RESET, build.marker(3) + 300, 0, 60)
    build.event(m.EVENT_START, build.marker(3) + 302)

    # sweep D
    build.field(scene, 0, instance=2)
    build.field(scene, 1, instance=2)
    build.event(m.EVENT_CFG_RESET, build.marker(4) + 200, 0, 60)
    build.restore(build.marker(4) + 240)
    # lane 0 runs 4 lines behind lane 4, and events follow lane 0
    build.event(m.EVENT_LANE_RESET, build.marker(5) + 96 + 90, 4, 60)
    build.event(m.EVENT_STATUS, build.field_end(5) + 40)
    return build


def reset_all():
    registers = [0xFF, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [2272, 0, 6816, 11360, 1136, 4544, 9088, 13632]
    build = Builder("reset_all", registers, delays, seed=18)
    scene = Scene(18, 2, 256, 64)
    for chain, sector, slot, amplitude in [
        (0, 0, 0, 50), (1, 1, 1, 48), (2, 0, 2, 46), (3, 1, 3, 44),
        (4, 0, 4, 42), (5, 1, 5, 40), (6, 0, 6, 38), (7, 1, 7, 36),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "A sweep is started and every reset (core, cfg and all eight lanes) is",
        "asserted together for 60 ns in the middle of its first field. The",
        "registers are written again and a new sweep of 2 sectors follows, whose",
        "report and dump are compared.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 1, instance=1)
    line = build.marker(0) + 300
    for chain in range(m.CHAINS):
        build.event(m.EVENT_LANE_RESET, line, chain, 60)
    build.event(m.EVENT_CORE_RESET, line, 0, 60)
    build.event(m.EVENT_CFG_RESET, line, 0, 60)
    build.restore(line + 40)
    build.event(m.EVENT_START, line + 60)
    build.field(scene, 0)
    build.field(scene, 1)
    build.event(m.EVENT_DUMP, build.field_end(2) + 40)
    return build


def conflicts():
    registers = [0xFF, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 3408, 1136, 6816, 2272, 9088, 4544, 568]
    build = Builder("conflicts", registers, delays, seed=19)
    scene = Scene(19, 2, 256, 64)

    # fill the ranker's list with sector 0 alone
    for chain in range(m.CHAINS):
        scene.set(chain, 0, chain, 60 - 2 * chain)
        scene.set(chain, 0, (chain + 3) % m.SLOTS, 44 - chain)
    build.description = [
        "Before the sweep, a start with WINDOW_START + WINDOW_LENGTH beyond the",
        "slot and a start with no chain enabled are refused. During the sweep a",
        "dump is refused and SECTOR_COUNT is written, which the running sweep",
        "ignores. res_ready is held low for 4,000 ns from word 600 of the last",
        "field, and a start during that hold is refused. After the report a dump",
        "is taken and a start during the dump is refused. Then an unknown",
        "command and out-of-range register values are refused. Every refusal is",
        "read back from STATUS.",
        "Two slots of every chain on sector 0 carry the 16 strongest beams, so",
        "the ranker's list holds sector 0 alone when sector 1 arrives. The",
        "selection walks the whole list and the report holds one beam.",
    ]

    # refusals before the sweep
    line = 40
    build.write(line, 0x07, 330)
    build.event(m.EVENT_START, line + 2)
    build.event(m.EVENT_STATUS, line + 8)
    build.write(line + 10, 0x07, 256)
    build.write(line + 12, 0x03, 0)
    build.event(m.EVENT_START, line + 14)
    build.event(m.EVENT_STATUS, line + 20)
    build.write(line + 22, 0x03, 0xFF)

    # sweep with a refused dump
    start = line + 240
    build.event(m.EVENT_START, start)
    build.base = start + ARM_LEAD - GAP
    build.field(scene, 0)
    build.field(scene, 1)
    build.event(m.EVENT_DUMP, build.marker(0) + 200)
    build.event(m.EVENT_STATUS, build.marker(0) + 210)
    build.write(build.marker(1) + 100, 0x04, 5)
    build.event(m.EVENT_HOLD, build.marker(1) + 600, 0, 4000)

    # start during the held report
    end = build.field_end(1)
    build.event(m.EVENT_START, end + 1100)
    build.event(m.EVENT_STATUS, end + 1110)

    # dump, start during the dump, bad values
    build.event(m.EVENT_DUMP, end + 1650)
    build.event(m.EVENT_START, end + 1700)
    build.event(m.EVENT_STATUS, end + 1706)
    build.write(end + 1710, 0x01, 3)
    build.write(end + 1712, 0x01, 0)
    build.write(end + 1714, 0x04, 33)
    build.write(end + 1716, 0x04, 0)
    build.write(end + 1718, 0x05, 17)
    build.write(end + 1720, 0x06, 385)
    build.write(end + 1722, 0x06, 382)
    build.write(end + 1724, 0x07, 255)
    build.write(end + 1726, 0x08, 66)
    build.write(end + 1728, 0x08, 3)
    build.write(end + 1730, 0x03, 0x100)
    build.event(m.EVENT_STATUS, end + 1740)
    return build


def fullscale():
    registers = [0xFF, 1, 16, SLOT_LENGTH, 256, 64]
    delays = [0, 2272, 4544, 6816, 9088, 1136, 3408, 5680]
    build = Builder("fullscale", registers, delays, seed=20)
    build.idle_singles = 1
    build.idle_burst = 3
    build.idle_pause = 8
    scene = Scene(20, 1, 256, 64, fullscale=True)
    scene.amplitude = np.random.default_rng([20, 4]).uniform(60.0, 118.0, scene.amplitude.shape)

    # tie the strongest beams exactly
    for chain, slot in [(4, 6), (2, 3), (1, 7), (1, 5), (6, 0)]:
        scene.set(chain, 0, slot, 128, 30)
        scene.phase[chain, 0, slot] = 1.0

    # clip I alone on a few weaker beams
    for chain, slot, peak in [(2, 4, 5), (5, 1, 40), (0, 0, 20)]:
        scene.set(chain, 0, slot, 128, peak)
        scene.q_scale[chain, 0, slot] = 0.5
    build.description = [
        "Sixteen passes of one sector. Five beams carry clipped full-scale",
        "training (I and Q at -128 and +127) with identical samples in every",
        "pass: chain 1 slots 5 and 7, chain 2 slot 3, chain 4 slot 6 and chain 6",
        "slot 0. The ranker must order them by chain and then weight vector, so",
        "the report holds chain 1, slot 5. Three more beams clip on I only",
        "(chain 2 slot 4, chain 5 slot 1, chain 0 slot 0) and every other beam",
        "carries unclipped training. Ties between sectors are in `workload`.",
        "Note that the window energy of clean training is the power of its",
        "single peak, so the bank energies stay far below 2^31.",
    ] + IDLE_NOTE + PAUSE_NOTE

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    for position in range(16):
        build.field(scene, 0, instance=position)
    build.event(m.EVENT_DUMP, build.field_end(15) + 40)
    return build


def overflow():
    registers = [0x7F, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 1136, 2272, 3408, 4544, 5680, 6816, 0]
    build = Builder("overflow", registers, delays, seed=21)
    scene = Scene(21, 2, 256, 64)
    for chain, sector, slot, amplitude in [
        (7, 0, 3, 70), (0, 1, 4, 50), (1, 0, 5, 48), (2, 1, 6, 46),
        (3, 0, 7, 44), (4, 1, 0, 42), (5, 0, 1, 40), (6, 1, 2, 38),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 7 is disabled and the testbench clocks lane 7 faster than",
        "440 MHz until its elastic buffer overflows. The expected report and",
        "records are those of the other seven chains, with chain 7's records",
        "invalid and without chain error. Lane 7 carries the strongest beam,",
        "which must not appear in the report. Chain 0's marker comes %d lane" % OVERFLOW_SHIFT,
        "words (%d entries) after the other chains' markers in both fields, so" % (2 * OVERFLOW_SHIFT),
        "chain 0 is skipped, searches again after half a field and writes its",
        "own field while the other chains' field still runs. Nothing reads it,",
        "so its deskew buffer overflows in each field, and CHAIN_FLAGS must",
        "show that overflow at the end.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0, shift={0: OVERFLOW_SHIFT})
    build.field(scene, 1, shift={0: OVERFLOW_SHIFT})
    build.advance(OVERFLOW_SHIFT)
    build.deskew_overflow = 0x01
    return build


def beyond():
    registers = [0xFF, 4, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 3408, 1136, 9088, entries(17), 5680, 2272, 12496]
    build = Builder("beyond", registers, delays, seed=21)
    build.allow_uncertain = True
    scene = Scene(21, 4, 256, 64)
    for chain, sector, slot, amplitude in [
        (4, 0, 2, 62), (4, 1, 6, 60), (4, 2, 0, 58), (4, 3, 4, 56),
        (1, 0, 5, 50), (6, 1, 3, 48), (0, 2, 7, 46), (7, 3, 1, 44),
    ]:
        scene.set(chain, sector, slot, amplitude)
    build.description = [
        "Chain 4's lane is delayed by 17 entries (19,312 ps), one entry beyond",
        "the deskew depth, for a whole sweep of 4 sectors with drifting lane",
        "phases. Chain 0 has no delay. The skew lies between the bounds, where",
        "the model cannot decide the outcome, and the expected files assume",
        "that chain 4 is aligned in every field. A field in which it is",
        "skipped shows as flagged records of chain 4 in the dump and as lost",
        "beams in the report, because chain 4 carries the strongest beam of",
        "every sector.",
    ]

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    for sector in range(4):
        build.field(scene, sector)
    build.event(m.EVENT_DUMP, build.field_end(3) + 40)
    return build


RUNS = [workload, passes, skew, tolerance, faults, rearm, resets, reset_all, conflicts, fullscale, overflow, beyond]


# Lane reset in the marker window
# Each case resets lane 1 for 60 ns at a lane 0 line after lane 0's marker
# of field 0, and lane 0's own delay moves the reset in steps of one core
# cycle. The offsets in the table were read from the bench as the cycle of
# aln_flush at the top less that of the window's close. Seeds 1 to 6 gave the
# same offsets, because the delays sit in the middle of each cycle.
RESET_WINDOW = "reset_window"
RESET_WINDOW_SEED = 2
RESET_WINDOW_CASES = [
    ("close_early_3", 11, 2494, -3),
    ("close_early_2", 11, 3494, -2),
    ("close_early_1", 11, 4494, -1),
    ("close_exact", 11, 5494, 0),
    ("close_late_1", 11, 6494, 1),
    ("close_late_2", 11, 7494, 2),
    ("close_late_3", 11, 8494, 3),
    ("window_slot_0", 70, 1200, None),
    ("window_slot_4", 4 * 96 + 70, 1200, None),
]


def reset_line_slot(reset_line):
    return reset_line * 4 // SLOT_LENGTH


def reset_window_case(name, reset_line, lane_delay, offset):
    registers = [0xFF, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [lane_delay, 2272, 0, 1136, 3408, 568, 1704, 1136]
    build = Builder("%s/%s" % (RESET_WINDOW, name), registers, delays, seed=31)
    scene = Scene(31, 2, 256, 64)
    for chain, sector, slot, amplitude in [(1, 0, 2, 60), (0, 0, 3, 58), (2, 1, 4, 56), (3, 0, 5, 54), (5, 0, 6, 52)]:
        scene.set(chain, sector, slot, amplitude)
    if offset is None:
        place = "inside the record window of slot %d, so chain 1 keeps the records of the slots before it" % reset_line_slot(reset_line)
    elif offset == 0:
        place = "so that its flush reaches the top in the cycle in which the marker window closes, and chain 1 loses every record of field 0"
    else:
        place = "so that its flush reaches the top %d core cycles %s the marker window closes, and chain 1 loses every record of field 0" % (
            abs(offset), "before" if offset < 0 else "after")
    build.description = textwrap.wrap(
        "Chain 7's marker of field 0 is missing, so the marker window closes on chain 2's credit count. "
        "Chain 1's lane is reset for 60 ns from lane 0's line %d after its marker, with lane 0 delayed by %d ps, %s. "
        "Chain 1 is aligned again in field 1, and the other chains keep all their records." % (reset_line, lane_delay, place), 74)

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0, missing={7})
    build.field(scene, 1)
    build.event(m.EVENT_LANE_RESET, build.marker(0) + reset_line, 1, 60)
    build.event(m.EVENT_DUMP, build.field_end(1) + 40)
    return build


def reset_window_readme(rows):
    lines = [
        "# Lane reset in the marker window",
        "",
        "Generated by `%s`. The next run overwrites every file here." % COMMAND,
        "",
        "Each folder is one case, which you run with",
        "`+cases=tests/cases/%s +test=NAME +seed=%d`. The offset is the core" % (RESET_WINDOW, RESET_WINDOW_SEED),
        "cycle in which chain 1's `aln_flush` reaches the top, less the cycle in",
        "which the marker window closes. The bench gave the same offsets for",
        "every seed from 1 to 6, because each delay sits in the middle of its",
        "cycle, but another lane phase could still move an offset by one.",
        "",
        "| case | reset line | lane 0 delay (ps) | offset | lines |",
        "|---|---|---|---|---|",
    ]
    for name, reset_line, lane_delay, offset, length in rows:
        lines.append("| %s | %d | %d | %s | %d |" % (name, reset_line, lane_delay, "window" if offset is None else "%d" % offset, length))
    with open(os.path.join(CASES, RESET_WINDOW, "README.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Start in the cycles around the disarm
# Chains 0 and 1 send fields of SLOT_LENGTH 1024 back to back, and the second
# start is written 13 lines before lane 0's marker of the field that arrives
# as the first sweep ends. Both lanes are moved by whole core cycles, which
# moves the disarm against the cfg_clk edge that samples the write. The take
# cycles in the table were read from the bench with seed 1 as the cycle of the
# take less the first disarmed cycle.
RESTART = "restart"
RESTART_SEED = 1
RESTART_SLOT_LENGTH = 1024
RESTART_CASES = [
    ("disarm_minus_1", 2000, -1),
    ("disarm", 1000, 0),
    ("disarm_plus_1", 0, 1),
    ("disarm_plus_2", -1000, 2),
    ("disarm_plus_3", -2000, 3),
]


def restart_case(name, shift, take):
    registers = [0x03, 1, 1, RESTART_SLOT_LENGTH, 256, 64]
    delays = [18468 + shift, 10608 + shift, 0, 0, 0, 0, 0, 0]
    build = Builder("%s/%s" % (RESTART, name), registers, delays, drift=0, seed=41)
    scene = Scene(41, 2, 256, 64, slot_length=RESTART_SLOT_LENGTH)
    taken = take > 0
    if taken:
        outcome = ("taken %d cycle%s after the first disarmed cycle. The second sweep takes the third and fourth "
                   "fields, and every field of chains 0 and 1 is aligned" % (take, "" if take == 1 else "s"))
    else:
        outcome = "refused, %s, because the first sweep still runs" % (
            "in the first disarmed cycle" if take == 0 else "in the cycle before the disarm")
    build.description = textwrap.wrap(
        "Chains 0 and 1 run with SLOT_LENGTH 1024 and fields back to back. A sweep of one sector is followed "
        "by a start of a sweep of two sectors, written 13 lines before lane 0's marker of the field that "
        "arrives as the first sweep ends, with both lanes delayed by %d ps more than in disarm_plus_1. "
        "The start is %s. Lane 0 idles alone before words 2,038 and 2,042 of the third field." % (shift, outcome), 74)

    # first sweep, one sector
    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0)
    build.write(build.marker(0) + 100, 0x04, 2)

    # second field between the sweeps, then the two fields of the second sweep
    build.field(scene, 1, gap=0)
    argument = m.START_TAKEN_AT_END if taken else m.START_REFUSED_AT_END
    build.event(m.EVENT_START, build.marker(1) - 13, argument=argument)
    build.field(scene, 0, gap=0, instance=1)
    build.event(m.EVENT_STATUS, build.marker(2) + 100)

    # idle lane 0 for single clocks late in the third field
    lane = build.lanes[0]
    for word in (2042, 2038):
        line = build.word_lines[2][0][word]
        idle = build.garbage(lane[line - 1] & m.DATA_MASK, lane[line] & m.DATA_MASK)
        lane.insert(line, m.lane_line(0, 0, idle))
    build.field(scene, 1, shift={0: 2}, gap=0, instance=1)

    build.event(m.EVENT_DUMP, build.field_end(3) + 600)
    return build


def restart_readme(rows):
    lines = [
        "# Start around the disarm",
        "",
        "Generated by `%s`. The next run overwrites every file here." % COMMAND,
        "",
        "Each folder is one case, which you run with",
        "`+cases=tests/cases/%s +test=NAME +seed=%d`. The take is the core" % (RESTART, RESTART_SEED),
        "cycle in which the second start is taken or refused, less the first",
        "cycle in which the chains are disarmed after the first sweep. The RTL",
        "of release 1.1 counts two credits too many for chain 0 on a take one",
        "cycle after the disarm, so disarm_plus_1 fails there. The takes were",
        "read with seed 1 only. Another seed moves the lane phases and can move",
        "a take by one cycle.",
        "",
        "| case | lane delay added (ps) | take | outcome | lines |",
        "|---|---|---|---|---|",
    ]
    for name, shift, take, length in rows:
        lines.append("| %s | %d | %d | %s | %d |" % (name, shift, take, "taken" if take > 0 else "refused", length))
    with open(os.path.join(CASES, RESTART, "README.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Marker window limit
# Slots of 400 samples with the window at 300 and 40 taps. In back_to_back
# chain 7 runs 4 lane words ahead of chains 0 to 6 and each field follows the
# last with no word between them, so chain 7's next marker already waits when
# a field ends. In first_reset and first_stop chain 4's marker comes first,
# chain 0's 14 entries later and the others' 1.5 to 6 entries later, with
# 300 ns between fields.
WINDOW_LIMIT = "window_limit"
LIMIT_SLOT_LENGTH = 400
FIELD_GAP = 132
LATE_LINES = 15
SPREAD_DELAYS = [entries(14), 1704, 3408, 6816, 0, 5112, 2272, 5680]

# Lane 0 runs 15,904 ps behind lane 4, so these lines of lane 0 put the
# start of each lane reset 13.6 to 22.7 ns after chain 4's marker.
FIRST_RESET_LINES = [-1, 0, 1, 2, 3]

# first_stop silences one chain for a whole field, and that chain's discard
# after the skip takes the next field's marker as well.
FIRST_STOP_SILENT = {0: 1, 2: 3, 4: 6}
FIRST_SECTORS = 6

# The model and the bench count a stopped lane's lost words into the lines
# after its last field, so the dump waits until those lines have passed.
STOP_DUMP_LINES = 100


def limit_scene(seed, sectors):
    scene = Scene(seed, sectors, 300, 40, slot_length=LIMIT_SLOT_LENGTH)
    rng = np.random.default_rng([seed, 6])
    for sector in range(sectors):
        for chain in rng.choice(m.CHAINS, 3, replace=False):
            scene.set(int(chain), sector, int(rng.integers(0, m.SLOTS)), float(rng.uniform(30.0, 60.0)))
    return scene


def back_to_back_case(name, late):
    registers = [0xFF, 4, 1, LIMIT_SLOT_LENGTH, 300, 40]
    delays = [entries(8)] * 7 + [0]
    build = Builder("%s/%s" % (WINDOW_LIMIT, name), registers, delays, seed=51)
    scene = limit_scene(51, 4)
    for sector, slot in enumerate((2, 5, 1, 6)):
        scene.set(7, sector, slot, 64.0)
    if late:
        what = ("Chain 3's marker comes %d lane words (%d entries) after those of chains 0 to 6 from field 1 on, "
                "so chain 3 is skipped in fields 1 to 3" % (LATE_LINES, 2 * LATE_LINES))
    else:
        what = "Chain 3 sends fields 1 and 3 with lane_start low on the marker word, so it is skipped in both"
    build.description = textwrap.wrap(
        "Four fields of SLOT_LENGTH 400 (window 300, 40 taps) follow each other with no lane word between them. "
        "Chain 7's lane runs 4 lane words (8 entries, 9,088 ps) ahead of chains 0 to 6, which are in step, so "
        "chain 7's next marker and several entries behind it wait in its deskew buffer when a field ends. "
        "%s, and the marker window closes on the count of the fullest chain. Chain 7 is aligned in every field "
        "and carries the strongest beam of each sector." % what, 74)

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - GAP)
    build.field(scene, 0)
    for sector in range(1, 4):
        if late:
            build.field(scene, sector, shift={3: LATE_LINES}, gap=0)
        else:
            build.field(scene, sector, missing={3} if sector % 2 else (), gap=0)
    build.event(m.EVENT_DUMP, build.field_end(3) + 40)
    return build


def spread_fields(build, scene, sectors):
    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - FIELD_GAP)
    for sector in range(sectors):
        build.field(scene, sector, gap=FIELD_GAP)


def first_reset_case():
    registers = [0xFF, FIRST_SECTORS, 1, LIMIT_SLOT_LENGTH, 300, 40]
    build = Builder("%s/first_reset" % WINDOW_LIMIT, registers, SPREAD_DELAYS, seed=52)
    scene = limit_scene(52, FIRST_SECTORS)
    build.description = textwrap.wrap(
        "A sweep of 6 sectors, SLOT_LENGTH 400 (window 300, 40 taps) and 300 ns between fields. Chain 4's "
        "marker reaches its lane port first, chain 0's 14 entries (15.9 ns) later and the other chains' 1.5 to "
        "6 entries later. In every field chain 4's lane is reset for 60 ns, from 13.6 to 22.7 ns after its "
        "marker, inside the marker window. Chain 4 loses every record of every field, and the other chains "
        "are aligned in every field.", 74)
    spread_fields(build, scene, FIRST_SECTORS)
    for index in range(FIRST_SECTORS):
        build.event(m.EVENT_LANE_RESET, build.marker(index) + FIRST_RESET_LINES[index % len(FIRST_RESET_LINES)], 4, 60)
    build.event(m.EVENT_DUMP, build.field_end(FIRST_SECTORS - 1) + 40)
    return build


def first_stop_case():
    registers = [0xFF, FIRST_SECTORS, 1, LIMIT_SLOT_LENGTH, 300, 40]
    build = Builder("%s/first_stop" % WINDOW_LIMIT, registers, SPREAD_DELAYS, seed=53)
    scene = limit_scene(53, FIRST_SECTORS)
    build.description = textwrap.wrap(
        "The fields and skews of first_reset without the lane resets. In every field chain 4's lane stops for "
        "40 lane clocks after 1 to 6 words of the field, so chain 4 is dropped and loses the field. In fields "
        "0, 2 and 4 one chain (1, 3 and 6 in turn) sends nothing, so the marker window "
        "closes on a count. That chain is skipped there and in the next field, whose marker falls into its "
        "discard. Every other chain is aligned.", 74)
    spread_fields(build, scene, FIRST_SECTORS)
    for index in range(FIRST_SECTORS):
        build.stop(index, 4, 1 + index % 6, 40)
    for index, chain in FIRST_STOP_SILENT.items():
        lines = build.word_lines[index][chain]
        build.stop(index, chain, 0, lines[-1] + 1 - lines[0])
    build.event(m.EVENT_DUMP, build.field_end(FIRST_SECTORS - 1) + STOP_DUMP_LINES)
    return build


WINDOW_LIMIT_CASES = [
    ("back_to_back_missing", lambda: back_to_back_case("back_to_back_missing", False)),
    ("back_to_back_late", lambda: back_to_back_case("back_to_back_late", True)),
    ("first_reset", first_reset_case),
    ("first_stop", first_stop_case),
]


# Lane stop after a start on the count
# Every marker comes within 3 entries of the first, except that of one late
# chain, which is 30 entries late or carries no lane_start, so each window
# closes on the count. In every field one other lane stops after its first
# or second word. A seeded draw picks the lane, the word and the length.
STOP_AFTER_COUNT = "stop_after_count"
STOP_DELAYS = [1136, 0, 2272, 568, 3408, 1704, 2840, 1136]
STOP_AFTER_COUNT_CASES = [
    ("late_384", 384, 5, True, 71),
    ("unmarked_464", 464, 2, False, 72),
]


def stop_after_count_case(name, slot_length, late_chain, late, seed):
    registers = [0xFF, 12, 1, slot_length, 256, 64]
    build = Builder("%s/%s" % (STOP_AFTER_COUNT, name), registers, STOP_DELAYS, seed=seed)
    scene = Scene(seed, 12, 256, 64, slot_length=slot_length)
    rng = np.random.default_rng([seed, 7])
    for sector in range(12):
        for chain in rng.choice(m.CHAINS, 3, replace=False):
            scene.set(int(chain), sector, int(rng.integers(0, m.SLOTS)), float(rng.uniform(30.0, 60.0)))

    build.event(m.EVENT_START, LEAD_LINES)
    build.advance(LEAD_LINES + ARM_LEAD - FIELD_GAP)
    stops = []
    others = [c for c in range(m.CHAINS) if c != late_chain]
    for sector in range(12):
        if late:
            index = build.field(scene, sector, shift={late_chain: LATE_LINES}, gap=FIELD_GAP)
        else:
            index = build.field(scene, sector, missing={late_chain}, gap=FIELD_GAP)
        chain = int(rng.choice(others))
        word = int(rng.integers(1, 3))
        length = int(rng.integers(40, 61))
        build.stop(index, chain, word, length)
        stops.append("%d/%d/%d" % (chain, word, length))
    if late:
        what = ("Chain %d's marker comes %d lane words (%d entries) late in its stream, so it is always skipped"
                % (late_chain, LATE_LINES, 2 * LATE_LINES))
    else:
        what = "Chain %d sends every marker word with lane_start low, so it is skipped in every field" % late_chain
    build.description = textwrap.wrap(
        "A sweep of 12 sectors with SLOT_LENGTH %d and 300 ns between fields. Every marker reaches its lane "
        "port within 3 entries of the first. %s, and each marker window closes on the count of the fullest "
        "chain. In every field one other lane stops after its first or second word for 40 to 60 lane clocks "
        "(chain/words sent/lane clocks, field by field: %s). Only the stopped chain loses the field, and every "
        "other chain is aligned." % (slot_length, what, ", ".join(stops)), 74)
    build.event(m.EVENT_DUMP, build.field_end(11) + STOP_DUMP_LINES)
    return build


# Core reset between a command's take and its cfg_ack
# Each case resets the core for 60 ns, a fixed time after cfg_req of a
# command rose: a start, a dump, a start refused for its window, and a dump
# written while a sweep runs, whose sweep the reset ends.
CORE_RESET_COMMAND = "core_reset_command"
COMMAND_RESET_DELAYS = [38, 42, 46, 50]


def core_reset_command_case(delay):
    registers = [0xFF, 2, 1, SLOT_LENGTH, 256, 64]
    delays = [0, 1136, 2272, 568, 1704, 3408, 0, 1136]
    build = Builder("%s/reset_%d" % (CORE_RESET_COMMAND, delay), registers, delays, seed=61)
    scene = Scene(61, 2, 256, 64)
    for chain, sector, slot, amplitude in [(2, 0, 3, 60), (5, 1, 6, 58), (0, 0, 1, 55), (7, 1, 4, 52)]:
        scene.set(chain, sector, slot, amplitude)
    argument = delay * 1000
    build.description = textwrap.wrap(
        "Four commands are written with the core reset for 60 ns from %d ns after cfg_req rose, which is "
        "after the core has taken each command and before its cfg_ack. The cfg side sends each command "
        "again after the reset and cfg_ack follows then. A start with no sweep running runs a sweep of 2 "
        "sectors, whose report is compared. A dump after that report gives dump_0. A start with "
        "WINDOW_START 330 is refused again after the reset, and STATUS shows START_REFUSED. A dump written "
        "during the first field of a third sweep is refused by the core, the reset ends that sweep, and the "
        "dump is taken after the reset (dump_1, in which sector 0 is undefined)." % delay, 74)

    # start
    build.event(m.EVENT_COMMAND_RESET, LEAD_LINES, 1, argument)
    build.advance(LEAD_LINES + ARM_LEAD + 64 - GAP)
    build.field(scene, 0)
    build.field(scene, 1)

    # dump once the report has left
    line = build.field_end(1) + 1100
    build.event(m.EVENT_COMMAND_RESET, line, 2, argument)

    # start refused for its window
    line += 2300
    build.write(line, 0x07, 330)
    build.event(m.EVENT_COMMAND_RESET, line + 2, 1, argument)
    build.event(m.EVENT_STATUS, line + 4)
    build.write(line + 6, 0x07, 256)
    build.write(line + 8, 0x04, 1)

    # dump during a sweep, which the reset ends
    line += 200
    build.event(m.EVENT_START, line)
    build.base = line + ARM_LEAD - GAP
    index = build.field(scene, 0, instance=1)
    build.event(m.EVENT_COMMAND_RESET, build.marker(index) + 200, 2, argument)
    return build


# Cfg reset after a command's core reset
# Each case resets the core for 60 ns from 46 ns after cfg_req of a command
# rose, then the cfg side for 60 ns in the first, second or third cfg_clk
# cycle after the core reset ends. The bench raises cfg_req on a falling
# cfg_clk edge, so the core reset ends 1 ns after a rising edge, and each gap
# lies 2 ns after a falling edge and 3 ns before the rising edge at 9, 19 or
# 29 ns, where the cfg side first sees the reset.
CFG_RESET_COMMAND = "cfg_reset_command"
CFG_RESET_COMMAND_DELAY = 46
CFG_RESET_COMMAND_GAPS = [6, 16, 26]


def cfg_reset_command_case(gap):
    registers = [0xFF, 1, 1, SLOT_LENGTH, 256, 64]
    delays = [1136, 0, 2272, 568, 1704, 0, 3408, 1136]
    build = Builder("%s/gap_%d" % (CFG_RESET_COMMAND, gap), registers, delays, seed=62)
    scene = Scene(62, 1, 256, 64)
    for chain, slot, amplitude in [(3, 2, 60), (6, 5, 57), (1, 0, 54), (4, 7, 51)]:
        scene.set(chain, 0, slot, amplitude)
    delay = CFG_RESET_COMMAND_DELAY * 1000
    build.description = textwrap.wrap(
        "A start refused for its window sets the command toggle to 1. Then a start and a dump are each "
        "written with the core reset for 60 ns from %d ns after cfg_req rose, after the core has taken "
        "the command, and the cfg side reset for 60 ns from %d ns after the core reset ends, before "
        "cfg_ack. The cfg reset abandons the transfer and returns the registers to their defaults. The "
        "core must still execute each command once after its reset: the sweep of 1 sector runs with the "
        "configuration programmed before and reports, and the dump leaves whole." % (CFG_RESET_COMMAND_DELAY, gap), 74)

    # refused start
    build.write(40, 0x07, 330)
    build.event(m.EVENT_START, 42)
    build.write(44, 0x07, 256)
    build.event(m.EVENT_STATUS, 46)

    # start across both resets
    build.event(m.EVENT_COMMAND_RESET, LEAD_LINES, 1, delay)
    build.event(m.EVENT_COMMAND_CFG_RESET, LEAD_LINES, 0, gap * 1000)
    build.advance(LEAD_LINES + ARM_LEAD + 64 - GAP)
    build.field(scene, 0)

    # dump across both resets once the report has left
    line = build.field_end(0) + 1100
    build.event(m.EVENT_COMMAND_RESET, line, 2, delay)
    build.event(m.EVENT_COMMAND_CFG_RESET, line, 0, gap * 1000)
    return build


def group_readme(group, title, text, header, rows):
    lines = [
        "# %s" % title,
        "",
        "Generated by `%s`. The next run overwrites every file here." % COMMAND,
        "",
    ]
    lines += text
    lines += ["", "| %s |" % " | ".join(header), "|%s" % ("---|" * len(header))]
    for row in rows:
        lines.append("| %s |" % " | ".join(str(value) for value in row))
    with open(os.path.join(CASES, group, "README.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Checks of each run's intent
def expect(name, result):
    fields = [d for sweep in result.sweeps for d in sweep.fields]

    def chain_aligned(index, chain):
        return next(d for d in fields if d.index == index).aligned[chain]

    if name == "workload":
        check(all(all(d.aligned) for d in fields), "workload: every field aligned")
    if name == "skew":
        check(all(chain_aligned(0, c) for c in range(8)), "skew: depth aligned")
        check(not chain_aligned(1, 6) and chain_aligned(2, 6), "skew: chain 6 skipped once")
        check(not chain_aligned(1, 0) and chain_aligned(2, 0), "skew: chain 0 skipped once")
        check(not chain_aligned(3, 2) and chain_aligned(4, 2), "skew: chain 2 joins at field 4")
    if name == "tolerance":
        check(chain_aligned(1, 3) and not chain_aligned(5, 3), "tolerance: bounds")
    if name == "faults":
        check(not chain_aligned(0, 2) and chain_aligned(1, 2), "faults: missing marker")
        lost = {d.index: d.lost_from for d in fields}
        check(lost[0][0] == 3 and lost[1][5] == 2 and lost[2][3] == 1 and lost[2][6] == 3, "faults: lost slots")
        check(all(chain_aligned(3, c) for c in range(8)), "faults: every chain back in field 3")
    if name == "overflow":
        check(not any(d.aligned[0] for d in fields), "overflow: chain 0 skipped in every field")
    if name == "rearm":
        long_fields = [d for d in result.sweeps[-1].fields]
        check(result.sweeps[-1].config["slot_length"] == LONG_SLOT_LENGTH, "rearm: long slots in the last sweep")
        check(len(long_fields) == 2 and all(all(d.aligned) for d in long_fields), "rearm: long fields aligned")
    if name.startswith(RESET_WINDOW + "/"):
        reset_line = next(row[1] for row in RESET_WINDOW_CASES if name.endswith("/" + row[0]))
        lost = reset_line_slot(reset_line)
        check(fields[0].lost_from[1] == lost and chain_aligned(1, 1), "%s: chain 1 loses slots %d to 7 of field 0 and is back in field 1" % (name, lost))
        check(all(fields[0].lost_from[c] == m.SLOTS for c in range(m.CHAINS) if c != 1), "%s: other chains keep field 0" % name)
    if name.startswith(RESTART + "/"):
        take = next(row[2] for row in RESTART_CASES if name.endswith("/" + row[0]))
        check(len(result.reports) == (2 if take > 0 else 1), "%s: %d reports" % (name, len(result.reports)))
        check(all(d.aligned[0] and d.aligned[1] for d in fields), "%s: chains 0 and 1 aligned in every field" % name)
        check(result.status_reads == [0 if take > 0 else m.START_REFUSED], "%s: START_REFUSED read as expected" % name)
    if name.startswith(WINDOW_LIMIT + "/back_to_back"):
        check(all(d.aligned[7] and d.lost_from[7] == m.SLOTS for d in fields), "%s: chain 7 aligned in every field" % name)
        skipped = {1, 2, 3} if name.endswith("_late") else {1, 3}
        check(all(d.aligned[3] == (d.index not in skipped) for d in fields), "%s: chain 3 skipped in fields %s" % (name, sorted(skipped)))
    if name in (WINDOW_LIMIT + "/first_reset", WINDOW_LIMIT + "/first_stop"):
        check(all(d.aligned[4] and d.lost_from[4] == 0 for d in fields), "%s: chain 4 loses every field" % name)
        silent = {}
        if name.endswith("first_stop"):
            for index, chain in FIRST_STOP_SILENT.items():
                silent[index] = silent[index + 1] = chain
        for d in fields:
            full = [c for c in range(m.CHAINS) if c not in (4, silent.get(d.index))]
            check(all(d.aligned[c] and d.lost_from[c] == m.SLOTS for c in full), "%s: field %d aligned" % (name, d.index))
            if d.index in silent:
                check(not d.aligned[silent[d.index]], "%s: field %d skips chain %d" % (name, d.index, silent[d.index]))
    if name.startswith(STOP_AFTER_COUNT + "/"):
        late_chain = next(row[2] for row in STOP_AFTER_COUNT_CASES if name.endswith("/" + row[0]))
        for d in fields:
            check(not d.aligned[late_chain], "%s: chain %d skipped in field %d" % (name, late_chain, d.index))
            lost = [c for c in range(m.CHAINS) if d.aligned[c] and d.lost_from[c] < m.SLOTS]
            check(len(lost) == 1 and d.lost_from[lost[0]] == 0, "%s: one chain stopped in field %d" % (name, d.index))
            check(sum(d.aligned) == m.CHAINS - 1, "%s: field %d aligned but for the late chain" % (name, d.index))
    if name.startswith(CORE_RESET_COMMAND + "/"):
        check(len(result.reports) == 1 and len(result.dumps) == 2, "%s: one report and two dumps" % name)
        check(sum(s.aborted for s in result.sweeps) == 1, "%s: the reset ends the third sweep" % name)
        check(result.status_reads == [m.START_REFUSED], "%s: START_REFUSED read after the refused start" % name)
    if name.startswith(CFG_RESET_COMMAND + "/"):
        check(len(result.reports) == 1 and len(result.dumps) == 1, "%s: one report and one dump" % name)
        check(result.sweeps[0].config["sectors"] == 1, "%s: the sweep keeps the configuration programmed before" % name)
        check(result.status_reads == [m.START_REFUSED], "%s: START_REFUSED read after the refused start" % name)
    if name == "resets":
        check(len(result.reports) == 2 and sum(s.aborted for s in result.sweeps) == 2, "resets: two aborted sweeps")
        lost = {d.index: d.lost_from for d in fields}
        check(lost[0][0] == 6 and chain_aligned(1, 0), "resets: chain 0 loses slots 6 and 7 and is back in field 1")


def check_invalid_slots(name, case, result):
    # Keep clipped samples out of slots whose records are invalid, because
    # the saturated flag of such a record is 0 here and the specification
    # does not say whether the unused samples count.
    alignment = m.Alignment(case, [])
    for sweep in result.sweeps:
        config = sweep.config
        slot_length = config["slot_length"]
        window_end = config["window_start"] + config["window_length"]
        for decision in sweep.fields:
            for chain in range(m.CHAINS):
                first_lost = decision.lost_from[chain] if decision.aligned[chain] else 0
                if first_lost == m.SLOTS:
                    continue
                samples_i, samples_q = alignment.field_samples(chain, case.fields[decision.index][chain], slot_length)
                for slot in range(first_lost, m.SLOTS):
                    span = slice(slot * slot_length, slot * slot_length + window_end)
                    clipped = np.isin(samples_i[span], (-128, 127)) | np.isin(samples_q[span], (-128, 127))
                    check(not clipped.any(), "%s: field %d chain %d slot %d clips but is invalid" % (name, decision.index, chain, slot))


def generate(build):
    case = build.finish()
    result = m.run_case(case, allow_uncertain=build.allow_uncertain)
    expect(build.name, result)
    check_invalid_slots(build.name, case, result)
    return case, result


def main():
    global CASES
    began = time.time()
    if len(sys.argv) > 1:
        CASES = os.path.abspath(sys.argv[1])
    os.makedirs(CASES, exist_ok=True)
    rows = []
    total_lines = 0
    for run in RUNS:
        build = run()
        case, result = generate(build)
        lines = case.setup[14]
        total_lines += lines
        summary = "\n".join([
            "| lines | fields | reports | dumps |",
            "|---|---|---|---|",
            "| %d | %d | %d | %d |" % (lines, len(case.fields), len(result.reports), len(result.dumps)),
        ])
        write_case(build, case, result, summary)
        rows.append((build.name, lines, len(case.fields), len(result.reports), len(result.dumps)))
        print("%-10s %6d lines %3d fields %d reports %d dumps" % rows[-1], flush=True)
    print("%-10s %6d lines" % ("total", total_lines))

    # write the lane reset group
    group = []
    for name, reset_line, lane_delay, offset in RESET_WINDOW_CASES:
        build = reset_window_case(name, reset_line, lane_delay, offset)
        case, result = generate(build)
        summary = "| lines | fields | reports | dumps |\n|---|---|---|---|\n| %d | %d | %d | %d |" % (
            case.setup[14], len(case.fields), len(result.reports), len(result.dumps))
        write_case(build, case, result, summary)
        group.append((name, reset_line, lane_delay, offset, case.setup[14]))
        print("%s/%-14s %6d lines" % (RESET_WINDOW, name, case.setup[14]), flush=True)
    reset_window_readme(group)

    # write the restart group
    restarts = []
    for name, shift, take in RESTART_CASES:
        build = restart_case(name, shift, take)
        case, result = generate(build)
        summary = "| lines | fields | reports | dumps |\n|---|---|---|---|\n| %d | %d | %d | %d |" % (
            case.setup[14], len(case.fields), len(result.reports), len(result.dumps))
        write_case(build, case, result, summary)
        restarts.append((name, shift, take, case.setup[14]))
        print("%s/%-14s %6d lines" % (RESTART, name, case.setup[14]), flush=True)
    restart_readme(restarts)

    # write the groups of the marker window limit, the stop after a start
    # on the count and the core reset during a command
    groups = [
        (WINDOW_LIMIT, WINDOW_LIMIT_CASES),
        (STOP_AFTER_COUNT, [(row[0], lambda row=row: stop_after_count_case(*row)) for row in STOP_AFTER_COUNT_CASES]),
        (CORE_RESET_COMMAND,
         [("reset_%d" % delay, lambda delay=delay: core_reset_command_case(delay)) for delay in COMMAND_RESET_DELAYS]),
        (CFG_RESET_COMMAND,
         [("gap_%d" % gap, lambda gap=gap: cfg_reset_command_case(gap)) for gap in CFG_RESET_COMMAND_GAPS]),
    ]
    counts = [len(rows), len(group), len(restarts)]
    folders = [(RESET_WINDOW, len(group), sum(row[4] for row in group)),
               (RESTART, len(restarts), sum(row[3] for row in restarts))]
    for folder, runs in groups:
        table = []
        for name, run in runs:
            build = run()
            case, result = generate(build)
            summary = "| lines | fields | reports | dumps |\n|---|---|---|---|\n| %d | %d | %d | %d |" % (
                case.setup[14], len(case.fields), len(result.reports), len(result.dumps))
            write_case(build, case, result, summary)
            flags = " ".join("%02x" % (report[0] & 0xFF) for report in result.reports) or "none"
            table.append((name, case.setup[14], len(case.fields), len(result.reports), len(result.dumps), flags))
            print("%s/%-20s %6d lines" % (folder, name, case.setup[14]), flush=True)
        group_readme(folder, GROUP_TITLES[folder], textwrap.wrap(GROUP_NOTES[folder] % folder, 74),
                     ["case", "lines", "fields", "reports", "dumps", "chain flags"], table)
        counts.append(len(table))
        folders.append((folder, len(table), sum(row[1] for row in table)))
    write_index(rows, total_lines, folders)
    print("generated %d runs and %s cases in groups in %.1f s" % (
        counts[0], " + ".join(str(count) for count in counts[1:]), time.time() - began))
    return 0


GROUP_TITLES = {
    WINDOW_LIMIT: "Marker window limit",
    STOP_AFTER_COUNT: "Lane stop after a start on the count",
    CORE_RESET_COMMAND: "Core reset during a command",
    CFG_RESET_COMMAND: "Cfg reset after a command's core reset",
}
GROUP_NOTES = {
    WINDOW_LIMIT: "Each folder is one case, which you run with `+cases=tests/cases/%s +test=NAME`. "
                  "The marker window must close on the count of the chain that holds the most entries, "
                  "whichever chain's marker opened it and whichever chain lost its marker inside it. The "
                  "chain flags are those of each report header.",
    STOP_AFTER_COUNT: "Each folder is one case, which you run with `+cases=tests/cases/%s +test=NAME`. "
                      "A lane that stops in the first words after a start on the count must cost only its "
                      "own chain's records, with no deskew buffer overflow on a healthy chain. The chain "
                      "flags are those of each report header.",
    CORE_RESET_COMMAND: "Each folder is one case, which you run with `+cases=tests/cases/%s +test=NAME`. "
                        "The case name gives the time from the rise of cfg_req to the core reset in ns. No "
                        "cfg_ack may come while the cfg side sees the core in reset, and every command must "
                        "be carried out after the reset. The chain flags are those of each report header.",
    CFG_RESET_COMMAND: "Each folder is one case, which you run with `+cases=tests/cases/%s +test=NAME`. "
                       "The case name gives the time from the end of the core reset to the start of the cfg "
                       "reset in ns. Event 9 writes each command with its core reset, and event 10 on the same "
                       "line asserts rst_cfg_n for 60 ns its argument's time in ps after that core reset ends. "
                       "Each command must be carried out once after the core reset, and no cfg_ack may come "
                       "during or after the cfg reset for the transfer that it abandoned. The chain flags are "
                       "those of each report header.",
}


def write_index(rows, total_lines, folders):
    lines = [
        "# Test cases",
        "",
        "Every file below this folder is generated by `%s` from the" % COMMAND,
        "reference model. To change a case, you change the generator and run it",
        "again. Its seeds are fixed, and the output is the same on every run.",
        "",
        "The file formats, events and runs are described in the RXSS verification",
        "document. Three conventions are added here.",
        "",
        "- A dump entry that no sweep of the run has defined (power-up contents,",
        "  or the sectors of a sweep that a core reset ended) is written as two",
        "  words of `ffffffff`. The low word of a real entry is never all ones,",
        "  because its count cannot exceed 16. You must skip both words of such",
        "  an entry when you compare.",
        "- A single line with `lane_valid` low inside a field is an idle clock,",
        "  and its `lane_data` is random. The field's samples are the words of",
        "  the lines with `lane_valid` high. Eight or more such lines in a row are",
        "  a stopped lane, which stands for words that the lane never sent.",
        "- In `overflow`, chain 7 is disabled and lane 7 is the lane to run fast.",
        "",
        "Some frames leave after the last line of the streams (a dump takes 4,096",
        "core cycles), so the testbench must keep the clocks running after the",
        "streams end until every expected frame has arrived.",
        "",
        "| run | lines | fields | reports | dumps |",
        "|---|---|---|---|---|",
    ]
    for row in rows:
        lines.append("| %s | %d | %d | %d | %d |" % row)
    lines.append("| total | %d | | | |" % total_lines)
    lines += [
        "",
        "The folders below hold groups of cases, one case to a subfolder, and",
        "each has a README that lists its cases. The bench runs of `design.json`",
        "play them after a run's own case, with `+tests=`.",
        "",
        "| group | cases | lines |",
        "|---|---|---|",
    ]
    for folder in folders:
        lines.append("| %s | %d | %d |" % folder)
    with open(os.path.join(CASES, "README.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
