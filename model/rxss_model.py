# RXSS reference model

from dataclasses import dataclass, field, replace

import numpy as np

# Sizes
DESKEW_DEPTH = 16
WINDOW_MARGIN = 4
SKIP_ENTRIES = DESKEW_DEPTH + WINDOW_MARGIN + 4
STOP_LINES = 8
RESET_MARGIN = 16
CHAINS = 8
SLOTS = 8
BANK_WORDS = 256
ENERGY_SHIFT = 10
PEAK_SHIFT = 16
MAX_COUNT = 16
ENERGY_LIMIT = (1 << 32) - 1
RANKER_DEPTH = 16
BEAMS = 8
REPORT_WORDS = 17
REPORT_TAG = 0x52
DUMP_WORDS = 4096

# The low word of a bank entry is never all ones, because a count of 31 is
# impossible. Dump files use it to mark entries whose contents no sweep of
# the run has defined, and the testbench skips both words of such an entry.
UNKNOWN_WORD = 0xFFFFFFFF

# Timing in ps
LINE_PS = 2272
ENTRY_PS = LINE_PS // 2
CORE_PS = 1000
REPORT_BOUND_PS = 2200 * CORE_PS
RESTART_LEAD_PS = 60 * CORE_PS
REPORT_TAIL_PS = 300 * CORE_PS
ARM_LINES = 128
RESET_SEARCH_LINES = 100

# Registers
REGISTER_DEFAULTS = {
    0x03: 0xFF,
    0x04: 32,
    0x05: 1,
    0x06: 384,
    0x07: 256,
    0x08: 64,
}
SETUP_ADDRESSES = (0x03, 0x04, 0x05, 0x06, 0x07, 0x08)
START_REFUSED = 1 << 0
DUMP_REFUSED = 1 << 1
VALUE_REFUSED = 1 << 2
COMMAND_REFUSED = 1 << 3

# Event kinds
EVENT_END = 0
EVENT_START = 1
EVENT_DUMP = 2
EVENT_WRITE = 3
EVENT_LANE_RESET = 4
EVENT_CORE_RESET = 5
EVENT_CFG_RESET = 6
EVENT_HOLD = 7
EVENT_STATUS = 8
EVENT_COMMAND_RESET = 9
EVENT_COMMAND_CFG_RESET = 10

# A core reset timed against a command lasts the minimum length
COMMAND_RESET_PS = 60 * CORE_PS

# The core takes a command that waited through its reset within four core
# cycles of rst_core_n rising (three, and one more if the reset synchronizer's
# first stage resolves late), and a cfg reset that begins earlier counts as
# overlapping the core reset
COMMAND_TAKE_PS = 4 * CORE_PS

# Arguments of a start written as the running sweep ends: the case expects
# it taken in a cycle after the chains are disarmed, or refused before that
START_TAKEN_AT_END = 1
START_REFUSED_AT_END = 2


class ModelError(Exception):
    """Raised where the specification leaves the outcome to timing."""


# Golay pair
GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, +1, -1, -1)


def golay_recursion(x, delays=GOLAY_DELAYS, weights=GOLAY_WEIGHTS):
    a = np.asarray(x, dtype=np.int64)
    b = a.copy()
    for delay, weight in zip(delays, weights):
        b_delayed = np.zeros_like(b)
        b_delayed[delay:] = b[:-delay]
        a, b = weight * a + b_delayed, weight * a - b_delayed
    return a, b


def golay_pair(delays=GOLAY_DELAYS, weights=GOLAY_WEIGHTS):
    # The recursion's impulse response is the pair in reverse order, so the
    # same recursion is the matched filter of the transmitted sequences.
    impulse = np.zeros(128, dtype=np.int64)
    impulse[0] = 1
    a, b = golay_recursion(impulse, delays, weights)
    return a[::-1].copy(), b[::-1].copy()


GA128, GB128 = golay_pair()
TRAINING = np.concatenate([GA128, GB128])


# Correlator
def complementary_sum(x):
    y_a, y_b = golay_recursion(x)
    c = y_b.copy()
    c[128:] += y_a[:-128]
    return c


def complementary_sum_brute(x):
    x = np.asarray(x, dtype=np.int64)
    padded = np.concatenate([np.zeros(255, dtype=np.int64), x])
    c = np.zeros(len(x), dtype=np.int64)
    for n in range(len(x)):
        span = padded[n:n + 256]
        c[n] = np.dot(GA128, span[:128]) + np.dot(GB128, span[128:])
    return c


def tap_power(samples_i, samples_q):
    c_i = complementary_sum(samples_i)
    c_q = complementary_sum(samples_q)
    return c_i * c_i + c_q * c_q


# Records and bank entries
@dataclass
class Record:
    slot: int
    energy: int = 0
    peak_power: int = 0
    peak_delay: int = 0
    valid: bool = False
    saturated: bool = False
    chain_error: bool = False

    def pack(self):
        word = (self.energy & 0xFFFFFFFF) << 32
        word |= (self.peak_power & 0xFFFF) << 16
        word |= (self.peak_delay & 0xFF) << 8
        word |= int(self.valid) << 7
        word |= int(self.saturated) << 6
        word |= int(self.chain_error) << 5
        word |= self.slot & 7
        return word

    @staticmethod
    def unpack(word):
        return Record(
            slot=word & 7,
            energy=word >> 32,
            peak_power=(word >> 16) & 0xFFFF,
            peak_delay=(word >> 8) & 0xFF,
            valid=bool(word >> 7 & 1),
            saturated=bool(word >> 6 & 1),
            chain_error=bool(word >> 5 & 1),
        )


@dataclass
class Entry:
    energy: int = 0
    peak_power: int = 0
    peak_delay: int = 0
    saturated: bool = False
    chain_error: bool = False
    count: int = 0

    @property
    def valid(self):
        return self.count >= 1

    def low_word(self):
        word = (self.peak_power & 0xFFFF) << 16
        word |= (self.peak_delay & 0xFF) << 8
        word |= int(self.valid) << 7
        word |= int(self.saturated) << 6
        word |= int(self.chain_error) << 5
        word |= self.count & 0x1F
        return word

    def pack(self):
        return (self.energy & 0xFFFFFFFF) << 32 | self.low_word()


def invalid_record(slot, enabled):
    return Record(slot=slot, chain_error=enabled)


def slot_record(power, samples_i, samples_q, slot, config):
    slot_length = config["slot_length"]
    window_start = config["window_start"]
    window_length = config["window_length"]
    first = slot * slot_length
    window = power[first + window_start:first + window_start + window_length]
    energy = int(window.sum())
    peak_index = int(np.argmax(window))
    peak = int(window[peak_index])

    # check clipping from the slot's first sample to the window's end
    end = first + window_start + window_length
    span = np.concatenate([samples_i[first:end], samples_q[first:end]])
    saturated = bool(np.any((span == -128) | (span == 127)))

    return Record(
        slot=slot,
        energy=energy >> ENERGY_SHIFT,
        peak_power=peak >> PEAK_SHIFT,
        peak_delay=peak_index,
        valid=True,
        saturated=saturated,
    )


def field_records(samples_i, samples_q, config):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    if len(samples_i) != SLOTS * config["slot_length"]:
        raise ValueError("field has %d samples" % len(samples_i))
    power = tap_power(samples_i, samples_q)
    return [slot_record(power, samples_i, samples_q, w, config) for w in range(SLOTS)]


# Crossbar
def bank_of(chain, slot):
    return (chain + slot) % CHAINS


def bank_address(sector, slot):
    return sector * SLOTS + slot


# Banks
class Banks:
    def __init__(self):
        self.entries = [[None] * CHAINS for _ in range(BANK_WORDS)]

    def accumulate(self, sector, chain, record, first_pass):
        address = bank_address(sector, record.slot)
        if first_pass:
            entry = Entry(
                energy=record.energy if record.valid else 0,
                peak_power=record.peak_power if record.valid else 0,
                peak_delay=record.peak_delay if record.valid else 0,
                saturated=record.saturated,
                chain_error=record.chain_error,
                count=1 if record.valid else 0,
            )
        else:
            entry = self.entries[address][chain]
            if entry is None:
                raise ModelError("accumulate onto an unknown entry")
            entry = replace(entry)
            if record.valid:
                total = entry.energy + record.energy
                if total > ENERGY_LIMIT:
                    total = ENERGY_LIMIT
                    entry.saturated = True
                entry.energy = total
                entry.count += 1
                entry.saturated |= record.saturated
                if record.peak_power > entry.peak_power:
                    entry.peak_power = record.peak_power
                    entry.peak_delay = record.peak_delay
            entry.chain_error |= record.chain_error
        self.entries[address][chain] = entry
        return entry

    def forget(self, sectors):
        for address in range(sectors * SLOTS):
            self.entries[address] = [None] * CHAINS

    def dump_words(self):
        words = []
        for address in range(BANK_WORDS):
            for chain in range(CHAINS):
                entry = self.entries[address][chain]
                if entry is None:
                    words += [UNKNOWN_WORD, UNKNOWN_WORD]
                else:
                    words += [entry.energy, entry.low_word()]
        return words


# Ranker
@dataclass
class Candidate:
    entry: Entry
    chain: int
    sector: int
    slot: int

    def key(self):
        return (-self.entry.energy, self.chain, self.sector, self.slot)


class Ranker:
    def __init__(self):
        self.items = []

    def insert(self, candidate):
        self.items.append(candidate)
        self.items.sort(key=Candidate.key)
        del self.items[RANKER_DEPTH:]

    def select(self):
        beams = []
        used_chains = set()
        used_sectors = set()
        for candidate in self.items:
            if candidate.chain in used_chains or candidate.sector in used_sectors:
                continue
            beams.append(candidate)
            used_chains.add(candidate.chain)
            used_sectors.add(candidate.sector)
            if len(beams) == BEAMS:
                break
        return beams


# Result frames
def report_words(beams, chain_flags):
    words = [REPORT_TAG << 24 | len(beams) << 12 | (chain_flags & 0xFF)]
    for index in range(BEAMS):
        if index >= len(beams):
            words += [0, 0]
            continue
        beam = beams[index]
        entry = beam.entry
        description = 1 << 31
        description |= int(entry.saturated) << 30
        description |= int(entry.chain_error) << 29
        description |= (entry.count & 0x1F) << 24
        description |= (entry.peak_delay & 0xFF) << 16
        description |= (beam.sector & 0x1F) << 8
        description |= (beam.slot & 7) << 4
        description |= beam.chain & 7
        words += [entry.energy, description]
    return words


# Lane words
def pack_words(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    pairs = (samples_i & 0xFF) | (samples_q & 0xFF) << 8
    pairs = pairs.reshape(-1, 4).astype(np.uint64)
    words = np.zeros(len(pairs), dtype=np.uint64)
    for k in range(4):
        words |= pairs[:, k] << np.uint64(16 * k)
    return words


def unpack_words(words):
    words = np.asarray(words, dtype=np.uint64)
    samples_i = np.zeros((len(words), 4), dtype=np.int64)
    samples_q = np.zeros((len(words), 4), dtype=np.int64)
    for k in range(4):
        samples_i[:, k] = (words >> np.uint64(16 * k)) & np.uint64(0xFF)
        samples_q[:, k] = (words >> np.uint64(16 * k + 8)) & np.uint64(0xFF)
    samples_i = np.where(samples_i > 127, samples_i - 256, samples_i)
    samples_q = np.where(samples_q > 127, samples_q - 256, samples_q)
    return samples_i.reshape(-1), samples_q.reshape(-1)


DATA_MASK = (1 << 64) - 1


def lane_line(valid, start, data):
    return int(valid) << 65 | int(start) << 64 | int(data)


# Registers
def value_allowed(address, value):
    if address == 0x03:
        return 0 <= value <= 0xFF
    if address == 0x04:
        return 1 <= value <= 32
    if address == 0x05:
        return 1 <= value <= 16
    if address == 0x06:
        return 384 <= value <= 4094 and value % 2 == 0
    if address == 0x07:
        return 256 <= value <= 4094 and value % 2 == 0
    if address == 0x08:
        return 2 <= value <= 64 and value % 2 == 0
    return True


def latch_config(registers):
    return {
        "enable": registers[0x03],
        "sectors": registers[0x04],
        "passes": registers[0x05],
        "slot_length": registers[0x06],
        "window_start": registers[0x07],
        "window_length": registers[0x08],
    }


# Run description
@dataclass
class Event:
    kind: int
    target: int = 0
    field: int = 0
    offset: int = 0
    argument: int = 0


@dataclass
class Case:
    setup: list
    lanes: list
    fields: list
    events: list

    @property
    def delays(self):
        return self.setup[6:14]

    def line_time(self, chain, line):
        return line * LINE_PS + self.delays[chain]

    def event_line(self, event):
        return self.fields[event.field][0] + event.offset

    def event_time(self, event):
        return self.line_time(0, self.event_line(event))

    def chain_line_at(self, chain, time):
        return (time - self.delays[chain]) / LINE_PS


@dataclass
class FieldResult:
    index: int
    sector: int
    pass_index: int
    aligned: list
    lost_from: list
    notes: list = field(default_factory=list)
    uncertain: list = field(default_factory=list)


@dataclass
class SweepResult:
    config: dict
    take_time: int
    fields: list = field(default_factory=list)
    chain_flags: int = 0
    report: list = None
    aborted: bool = False


@dataclass
class RunResult:
    reports: list = field(default_factory=list)
    dumps: list = field(default_factory=list)
    status_reads: list = field(default_factory=list)
    sweeps: list = field(default_factory=list)


# Alignment
class Alignment:
    """Decides for each field and chain whether the chain is aligned."""

    def __init__(self, case, lane_resets):
        self.case = case
        self.lane_resets = lane_resets
        self.blocked_until = [None] * CHAINS

    def marker_present(self, chain, line):
        lane = self.case.lanes[chain]
        return line < len(lane) and (lane[line] >> 64) == 3

    def field_end_time(self, chain, marker_line, slot_length):
        return self.case.line_time(chain, self.field_lines(chain, marker_line, slot_length)[-1] + 1)

    def field_lines(self, chain, marker_line, slot_length):
        # Collect the field's valid words, stopping early at the next marker
        # because a stopped lane loses the words it did not send.
        lane = self.case.lanes[chain]
        lines = []
        line = marker_line
        while len(lines) < 2 * slot_length:
            if line >= len(lane):
                raise ModelError("lane %d ends inside a field" % chain)
            if line > marker_line and lane[line] >> 64 == 3:
                break
            if lane[line] >> 65:
                lines.append(line)
            line += 1
        return lines

    def field_samples(self, chain, marker_line, slot_length):
        lane = self.case.lanes[chain]
        lines = self.field_lines(chain, marker_line, slot_length)
        words = [lane[line] & ((1 << 64) - 1) for line in lines]
        words += [0] * (2 * slot_length - len(words))
        return unpack_words(np.array(words, dtype=np.uint64))

    def stop_position(self, chain, marker_line, slot_length):
        # Return the field sample at which a stopped lane is dropped. A single
        # line with lane_valid low is an idle clock and loses no sample, while
        # STOP_LINES or more in a row stand for words that the lane never sent.
        lane = self.case.lanes[chain]
        words = 0
        line = marker_line
        while words < 2 * slot_length:
            if lane[line] >> 65:
                words += 1
                line += 1
                continue
            run = 0
            while line + run < len(lane) and not lane[line + run] >> 65:
                run += 1
            if run >= STOP_LINES:
                return 4 * words, line + run
            if run > 1:
                raise ModelError("lane %d idles for %d lines in a row inside a field" % (chain, run))
            line += run
        return None, None

    def words_before(self, chain, marker_line, time):
        # Count the field's words that reach the lane port before a time.
        lane = self.case.lanes[chain]
        end = self.case.chain_line_at(chain, time)
        whole = int(np.floor(end))
        valid = sum(lane[line] >> 65 for line in range(marker_line, min(whole, len(lane))))
        if whole < len(lane) and lane[whole] >> 65:
            valid += end - whole
        return valid

    def word_skew(self, markers, kept, slot_length):
        # Return the largest spread in ps between the arrivals of one field
        # word on the aligned chains, over the words that they keep.
        count = 2 * slot_length
        times = np.full((CHAINS, count), np.nan)
        for chain, words in kept.items():
            lines = self.field_lines(chain, markers[chain], slot_length)[:words]
            times[chain, :len(lines)] = [self.case.line_time(chain, line) for line in lines]
        present = ~np.isnan(times)
        several = present.sum(axis=0) >= 2
        if not several.any():
            return 0.0, 0.0
        spread = np.nanmax(times[:, several], axis=0) - np.nanmin(times[:, several], axis=0)
        return float(spread[0]) if several[0] else 0.0, float(spread.max())

    def decide(self, sweep, field_index, position, config):
        case = self.case
        slot_length = config["slot_length"]
        markers = case.fields[field_index]
        result = FieldResult(
            index=field_index,
            sector=position % config["sectors"],
            pass_index=position // config["sectors"],
            aligned=[False] * CHAINS,
            lost_from=[SLOTS] * CHAINS,
        )
        enabled = [bool(config["enable"] >> c & 1) for c in range(CHAINS)]
        catching = {}
        for chain in range(CHAINS):
            if not enabled[chain]:
                continue
            line = markers[chain]
            arrival = case.line_time(chain, line)
            reason = None
            if not self.marker_present(chain, line):
                reason = "missing marker"
            elif position == 0 and arrival < sweep.take_time:
                reason = "marker before the start"
            elif position == 0 and arrival < sweep.take_time + ARM_LINES * LINE_PS:
                raise ModelError("chain %d marker too close to the start" % chain)
            if reason is None:
                for reset_chain, begin, end in self.lane_resets:
                    if reset_chain == chain and begin < arrival < end + RESET_SEARCH_LINES * LINE_PS:
                        reason = "lane reset before the marker"
            if reason is None and self.blocked_until[chain] is not None:
                discard_end = self.blocked_until[chain]
                if line < discard_end - 8:
                    reason = "marker inside the discard"
                elif line < discard_end + 8:
                    raise ModelError("chain %d marker at the end of its discard" % chain)
            if reason is None:
                catching[chain] = arrival
            else:
                result.notes.append((chain, reason))
        self.blocked_until = [None] * CHAINS
        if not catching:
            raise ModelError("field %d has no aligned chain" % field_index)

        # compare each marker with the first one
        first = min(catching.values())
        late = self.late_chains(catching, first)

        # A chain whose lane is reset before the window closes loses its
        # marker and count, and the window then closes on the other chains,
        # so refuse a case in which their later close changes an outcome.
        close_time = first + (1 + DESKEW_DEPTH + WINDOW_MARGIN) * ENTRY_PS
        early_resets = {}
        for reset_chain, begin, end in self.lane_resets:
            if reset_chain in catching and catching[reset_chain] <= begin < close_time + WINDOW_MARGIN * ENTRY_PS:
                early_resets[reset_chain] = end
        others = {c: t for c, t in catching.items() if c not in early_resets}
        if early_resets and others:
            moved = self.late_chains(others, min(others.values()))
            if moved != tuple({c for c in group if c in others} for group in late):
                raise ModelError("field %d: a lane reset in the marker window moves the window" % field_index)

        skipped, between = late
        for chain, arrival in sorted(catching.items()):
            if chain in skipped:
                result.notes.append((chain, "late by %.1f entries" % ((arrival - first) / ENTRY_PS)))
                continue
            if chain in between:
                result.uncertain.append(chain)
            result.aligned[chain] = True

        # a skipped chain discards half a field from the window's close
        for chain in range(CHAINS):
            if enabled[chain] and not result.aligned[chain]:
                skip_line = case.chain_line_at(chain, close_time)
                self.blocked_until[chain] = self.discard_end(chain, skip_line, slot_length)

        # find stopped lanes
        kept = {}
        stop_times = {}
        for chain in range(CHAINS):
            if not result.aligned[chain]:
                continue
            line = markers[chain]
            kept[chain] = 2 * slot_length
            stop, resume_line = self.stop_position(chain, line, slot_length)
            if stop is not None:
                result.lost_from[chain] = self.lost_slot(chain, stop, stop, config, "stop")
                result.notes.append((chain, "lane stopped at field sample %d" % stop))
                self.blocked_until[chain] = self.discard_end(chain, resume_line, slot_length)
                kept[chain] = stop // 4
                stop_times[chain] = case.line_time(chain, self.field_lines(chain, line, slot_length)[stop // 4 - 1] + 1)

        # find lane resets inside the field
        for chain in list(kept):
            line = markers[chain]
            end_time = self.field_end_time(chain, line, slot_length)
            arrival = case.line_time(chain, line)
            for reset_chain, begin, end in self.lane_resets:
                if reset_chain != chain or not arrival <= begin < end_time:
                    continue

                # bound the lockstep position by the slowest chain still running
                running = [c for c in kept if c not in stop_times or stop_times[c] > begin]
                slowest = min(self.words_before(c, markers[c], begin) for c in running)
                own = self.words_before(chain, line, begin)
                high = 4 * own
                low = 4 * slowest - 32
                lost = self.lost_slot(chain, low, high, config, "reset")
                result.lost_from[chain] = min(result.lost_from[chain], lost)
                result.notes.append((chain, "lane reset near field sample %d" % high))
                kept[chain] = min(kept[chain], int(np.floor(own)))

                # The flush may reach the top before the window closes, which
                # skips the chain, so count its discard from the later of the
                # close and the reset's end.
                if chain in early_resets:
                    resume = max(close_time, early_resets[chain])
                    self.blocked_until[chain] = self.discard_end(chain, case.chain_line_at(chain, resume), slot_length)

        # Idle clocks inside the field delay a chain against the others, and
        # the skew they add counts against the deskew depth like marker skew.
        marker_skew, largest = self.word_skew(markers, kept, slot_length)
        if largest > max(marker_skew, DESKEW_DEPTH * ENTRY_PS):
            raise ModelError("field %d: idle clocks take the chain skew to %.1f entries" % (field_index, largest / ENTRY_PS))
        return result

    def late_chains(self, catching, first):
        # Return the chains skipped as late and those between the bounds.
        skipped = set()
        between = set()
        for chain, arrival in catching.items():
            lateness = (arrival - first) / ENTRY_PS
            if lateness >= SKIP_ENTRIES:
                skipped.add(chain)
            elif lateness > DESKEW_DEPTH:
                between.add(chain)
        return skipped, between

    def discard_end(self, chain, from_line, slot_length):
        # Count half a field of valid words on the chain's lane.
        lane = self.case.lanes[chain]
        line = int(np.ceil(from_line))
        words = 0
        while words < slot_length and line < len(lane):
            if lane[line] >> 65:
                words += 1
            line += 1
        return line

    def lost_slot(self, chain, low, high, config, what):
        slot_length = config["slot_length"]
        window_end = config["window_start"] + config["window_length"]

        # A reset drops the chain at once, in the marker window too, so every
        # slot whose window has not ended by then is lost.
        if what == "reset":
            def slots_done(position):
                if position < window_end:
                    return 0
                return min(SLOTS, int((position - window_end) // slot_length) + 1)
            lost = slots_done(low - 8)
            if slots_done(high + RESET_MARGIN) != lost:
                raise ModelError("chain %d reset at samples %d to %d meets the end of a window" % (chain, low, high))

            # After the last window the drop loses no record, but it still
            # sets the chain's flag if it comes before the field's last advance.
            if lost == SLOTS:
                raise ModelError("chain %d reset at samples %d to %d comes after the last window" % (chain, low, high))
            return lost

        # A stop before the window's last tap loses the slot itself, because
        # the advances wait at the stop until the chain is dropped.
        slot = int(low // slot_length)
        if high <= slot * slot_length + window_end - 8:
            return slot
        if low < slot * slot_length + window_end + 8 or high > (slot + 1) * slot_length:
            raise ModelError("chain %d %s at samples %d to %d is not between a window's end and its slot's end" % (chain, what, low, high))
        return slot + 1


# Run model
class RunModel:
    def __init__(self, case, allow_uncertain=False):
        self.case = case
        self.allow_uncertain = allow_uncertain
        self.registers = dict(REGISTER_DEFAULTS)
        for address, value in zip(SETUP_ADDRESSES, case.setup[0:6]):
            self.registers[address] = value
        self.sticky = 0
        self.banks = Banks()
        self.result = RunResult()
        self.sweep = None
        self.sweep_fields = None
        self.next_field = 0
        self.frames = []
        self.core_reset_end = None
        self.holds = []
        self.lane_resets = []
        for event in case.events:
            time = case.event_time(event)
            if event.kind == EVENT_HOLD:
                self.holds.append((time, time + event.argument * 1000))
            if event.kind == EVENT_LANE_RESET:
                self.lane_resets.append((event.target, time, time + event.argument * 1000))
        self.alignment = Alignment(case, self.lane_resets)

    # frame and sweep state
    def frame_done_bound(self, ready):
        done = ready
        for begin, end in self.holds:
            if begin <= done and end > ready:
                done = max(done, end + 100 * CORE_PS)
        return done

    def report_held(self, ready_low, time):
        return any(begin <= ready_low and end > time for begin, end in self.holds)

    def sweep_end_time(self):
        config = self.sweep.config
        last = self.sweep_fields[-1]
        return max(
            self.alignment.field_end_time(c, self.case.fields[last][c], config["slot_length"])
            for c in range(CHAINS)
            if config["enable"] >> c & 1
        )

    def state(self, time):
        """Return 'busy' or 'idle', or raise where the outcome depends on timing."""
        if self.sweep is not None:
            end = self.sweep_end_time()
            if time < end:
                return "busy"
            if self.report_held(end, time):
                return "busy"
            if time < self.frame_done_bound(end + REPORT_BOUND_PS):
                raise ModelError("event at %d ps meets the end of a sweep" % time)
            self.finish_sweep()
        for busy_until, done_after in self.frames:
            if time < busy_until:
                return "busy"
            if time < done_after:
                raise ModelError("event at %d ps meets the end of a frame" % time)
        self.frames = []
        return "idle"

    def take_sweep(self, time):
        config = latch_config(self.registers)
        sweep = SweepResult(config=config, take_time=time)
        first = None
        for index in range(self.next_field, len(self.case.fields)):
            markers = self.case.fields[index]
            arrivals = [
                self.case.line_time(c, markers[c])
                for c in range(CHAINS)
                if config["enable"] >> c & 1 and self.alignment.marker_present(c, markers[c])
            ]
            if arrivals and max(arrivals) >= time:
                first = index
                break
        count = config["sectors"] * config["passes"]
        if first is None or first + count > len(self.case.fields):
            raise ModelError("sweep at %d ps has too few fields" % time)
        self.sweep = sweep
        self.sweep_fields = list(range(first, first + count))
        self.next_field = first + count
        self.alignment.blocked_until = [None] * CHAINS

    def finish_sweep(self):
        sweep = self.sweep
        config = sweep.config
        ranker = Ranker()
        last_pass = config["passes"] - 1
        for position, index in enumerate(self.sweep_fields):
            decision = self.alignment.decide(sweep, index, position, config)
            if decision.uncertain and not self.allow_uncertain:
                raise ModelError("field %d has chains between the deskew bounds" % index)
            sweep.fields.append(decision)
            markers = self.case.fields[index]
            for chain in range(CHAINS):
                enabled = bool(config["enable"] >> chain & 1)
                if enabled and (not decision.aligned[chain] or decision.lost_from[chain] < SLOTS):
                    sweep.chain_flags |= 1 << chain
                if decision.aligned[chain]:
                    samples_i, samples_q = self.alignment.field_samples(chain, markers[chain], config["slot_length"])
                    records = field_records(samples_i, samples_q, config)
                else:
                    records = [None] * SLOTS
                for slot in range(SLOTS):
                    if records[slot] is None or slot >= decision.lost_from[chain]:
                        records[slot] = invalid_record(slot, enabled)
                    entry = self.banks.accumulate(decision.sector, chain, records[slot], decision.pass_index == 0)
                    if decision.pass_index == last_pass and entry.valid:
                        ranker.insert(Candidate(entry, chain, decision.sector, slot))
        sweep.report = report_words(ranker.select(), sweep.chain_flags)
        self.result.reports.append(sweep.report)
        self.result.sweeps.append(sweep)
        self.sweep = None

    def abort(self):
        sweep = self.sweep
        sweep.aborted = True
        self.result.sweeps.append(sweep)
        self.banks.forget(sweep.config["sectors"])
        self.next_field = self.sweep_fields[0]
        self.sweep = None

    def restart(self, time, outcome):
        """Return the take time of a start written as the sweep ends, or None.

        The case states whether the start is taken in a cycle after the
        chains are disarmed or refused before that. The model cannot place
        the disarm to a cycle, so it checks only that the start is written
        near the end and, for a take, that the report has left and no marker
        arrives near the take. The testbench shows whether the case is right.
        """
        if self.sweep is None:
            raise ModelError("start at %d ps is marked for the end of a sweep, but no sweep runs" % time)
        end = self.sweep_end_time()
        if not end - RESTART_LEAD_PS <= time < end:
            raise ModelError("start at %d ps is not written as the sweep ends" % time)
        if outcome == START_REFUSED_AT_END:
            return None

        # The report must have left before the last field ends.
        config = self.sweep.config
        tail = config["slot_length"] - config["window_start"] - config["window_length"]
        window_end = end - tail // 4 * LINE_PS
        if end - window_end < REPORT_TAIL_PS or self.report_held(window_end, end):
            raise ModelError("start at %d ps may find the report still leaving" % time)
        self.finish_sweep()

        # The take comes after the last line, so a marker on that line is
        # flushed with the disarm.
        return end + 1

    # commands
    def command(self, code, time, outcome=0):
        if self.core_reset_end is not None and time < self.core_reset_end:
            time = self.core_reset_end
        if code == 1:
            config = latch_config(self.registers)
            if outcome in (START_TAKEN_AT_END, START_REFUSED_AT_END):
                time = self.restart(time, outcome)
                if time is None:
                    self.sticky |= START_REFUSED
                    return
            elif self.sweep is not None and self.sweep_end_time() - RESTART_LEAD_PS <= time < self.sweep_end_time():
                raise ModelError("start at %d ps meets the end of a sweep" % time)
            busy = self.state(time) == "busy"
            bad = config["enable"] == 0 or config["window_start"] + config["window_length"] > config["slot_length"]
            if busy or bad:
                self.sticky |= START_REFUSED
            else:
                self.take_sweep(time)
        elif code == 2:
            # The testbench holds a dump until the reports before it have left.
            if self.sweep is not None:
                end = self.sweep_end_time()
                if time >= end:
                    time = max(time, self.frame_done_bound(end + REPORT_BOUND_PS))
            if self.state(time) == "busy":
                self.sticky |= DUMP_REFUSED
            else:
                self.result.dumps.append(self.banks.dump_words())
                busy_until = time + DUMP_WORDS * CORE_PS
                self.frames.append((busy_until, self.frame_done_bound(busy_until + 500 * CORE_PS)))

    def write(self, address, value, time):
        if address == 0x01:
            if value in (1, 2):
                self.command(value, time)
            else:
                self.sticky |= COMMAND_REFUSED
        elif address == 0x02:
            self.sticky &= ~(value >> 8 & 0xF)
        elif address in SETUP_ADDRESSES:
            if value_allowed(address, value):
                self.registers[address] = value
            else:
                self.sticky |= VALUE_REFUSED

    def core_reset(self, time, length):
        if self.sweep is not None:
            end = self.sweep_end_time()
            if time < end or self.report_held(end, time):
                self.abort()
            elif time < self.frame_done_bound(end + REPORT_BOUND_PS):
                raise ModelError("core reset meets the end of a sweep")
            else:
                self.finish_sweep()
        for busy_until, done_after in self.frames:
            if time < done_after:
                raise ModelError("core reset while a dump leaves")
        self.frames = []
        self.core_reset_end = time + length

    def command_reset(self, code, time, delay):
        """Write a command and reset the core delay ps after its request.

        The reset comes after the core has taken the command and before its
        cfg_ack, so the cfg side sends the command again after the reset and
        the core executes it then, as if it had been written in the reset.
        """
        if code not in (1, 2):
            raise ModelError("command %d cannot be timed against a core reset" % code)
        self.core_reset(time + delay, COMMAND_RESET_PS)
        self.command(code, time + delay)

    def cfg_reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.sticky = 0

    def command_cfg_reset(self, before, event):
        """Reset the cfg side the argument's time after a command's core reset ends.

        The core has taken the command in its first cycles after its reset,
        with the configuration programmed before, so the command is executed
        once. A transfer still open is abandoned without cfg_ack and sets no
        refusal bit, and the registers and sticky bits return to their
        defaults, so the outcome does not depend on whether cfg_ack came
        first. A cfg reset that begins less than four core cycles after the
        core reset ends counts as overlapping it, and the command can then be
        lost.
        """
        if before is None or before.kind != EVENT_COMMAND_RESET or self.case.event_line(before) != self.case.event_line(event):
            raise ModelError("cfg reset after a core reset does not follow a command reset on its line")
        if event.argument < COMMAND_TAKE_PS:
            raise ModelError("cfg reset %d ps after the core reset overlaps it" % event.argument)
        self.cfg_reset()

    def run(self):
        lines = [self.case.event_line(e) for e in self.case.events]
        if lines != sorted(lines):
            raise ModelError("events out of order")
        before = None
        for event in self.case.events:
            time = self.case.event_time(event)
            if event.kind == EVENT_START:
                self.command(1, time, event.argument)
            elif event.kind == EVENT_DUMP:
                self.command(2, time)
            elif event.kind == EVENT_WRITE:
                self.write(event.target, event.argument, time)
            elif event.kind == EVENT_CORE_RESET:
                self.core_reset(time, event.argument * 1000)
            elif event.kind == EVENT_COMMAND_RESET:
                self.command_reset(event.target, time, event.argument)
            elif event.kind == EVENT_COMMAND_CFG_RESET:
                self.command_cfg_reset(before, event)
            elif event.kind == EVENT_CFG_RESET:
                self.cfg_reset()
            elif event.kind == EVENT_STATUS:
                self.result.status_reads.append(self.sticky)
                self.sticky = 0
            elif event.kind not in (EVENT_LANE_RESET, EVENT_HOLD):
                raise ModelError("event kind %d is unknown" % event.kind)
            before = event
        if self.sweep is not None:
            self.finish_sweep()
        return self.result


def run_case(case, allow_uncertain=False):
    return RunModel(case, allow_uncertain).run()
