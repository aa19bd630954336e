#!/usr/bin/env python3
import argparse
import math
import sys

DENSE_COLUMNS_ALLOWED = (20, 24, 28, 32)

ADDRESS_ID = 0x0000
ADDRESS_WINDOW = 0x0001
ADDRESS_CUT = (0x0002, 0x0003)
ADDRESS_SCALE = (0x0004, 0x0005, 0x0006)
ADDRESS_OVERFLOW = (0x0008, 0x0009)
ADDRESS_SEEDS = 0x000A
ADDRESS_RESULTS = 0x000B
ADDRESS_RBOUND = 0x0010
ADDRESS_TBOUND = 0x0040
ADDRESS_H = 0x0800
ADDRESS_W = 0x1000

RBOUND_COUNT = 33
TBOUND_COUNT = 9

# writable registers: address, write mask, reset value
REGISTER_LAYOUT = {ADDRESS_WINDOW: (0x77, 0x11)}
for address in ADDRESS_CUT:
    REGISTER_LAYOUT[address] = (0xF1F1F, 0x1F00)
for address in ADDRESS_SCALE:
    REGISTER_LAYOUT[address] = (0x1FFF, 0x1)
for k in range(RBOUND_COUNT):
    REGISTER_LAYOUT[ADDRESS_RBOUND + k] = (0x1FFFFF, 0)
for k in range(TBOUND_COUNT):
    REGISTER_LAYOUT[ADDRESS_TBOUND + k] = (0xFFF, 0)

# clk_hit is 20 ns and clk_core 40/3 ns
CORE_CYCLES_PER_HIT_CYCLE = 1.5

# Margins that keep a golden case independent of cycle-level timing. A hit is
# written into H between 1 and 40 core cycles after its clk_hit edge (plus any
# merge queueing), a seed is accepted within 8 cycles of being presented, and
# its lookup and window reads are over within 100 cycles of acceptance.
HIT_LATENCY_MIN = 1
HIT_LATENCY_MAX = 40
ACCEPT_SLACK = 8
LOOKUP_SLACK = 6
READ_SPAN = 100
SEED_SPACING = 200
REGISTER_WRITE_GUARD = 300
FIFO_LIMIT = 12
AGE_KEPT = 2048
AGE_GONE = 3072
AGE_GUARD = 4

RING_SIZE = 256
COUNT_MODULUS = 4096
BUCKETS = 64
READ_LIMIT = 64

STATUS_EMPTY = 1 << 0
STATUS_NONE_KEPT = 1 << 1
STATUS_TRUNCATED = 1 << 2
STATUS_STALE = 1 << 3
STATUS_SCORE_CLAMP = 1 << 4
STATUS_HIDDEN_CLAMP = 1 << 5


class Ambiguous(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def hit_word(x, y, time, flags=0):
    return (flags & 0xF) << 28 | (time & 0xFFF) << 16 | (y & 0xFF) << 8 | (x & 0xFF)


def seed_word(track, centre_x, centre_y, time, momentum):
    return ((momentum & 0xFF) << 40 | (time & 0xFFF) << 28 | (centre_y & 0x3FF) << 18
            | (centre_x & 0x3FF) << 8 | (track & 0xFF))


def result_word(status, best, scores, track):
    word = (status & 0x3F) << 42 | (best & 3) << 40 | (track & 0xFF)
    for hypothesis in range(4):
        word |= (scores[hypothesis] & 0xFF) << (8 + 8 * hypothesis)
    return word


def hit_fields(word):
    return {"x": word & 0xFF, "y": (word >> 8) & 0xFF, "time": (word >> 16) & 0xFFF,
            "flags": (word >> 28) & 0xF}


def seed_fields(word):
    return {"track": word & 0xFF, "centre_x": (word >> 8) & 0x3FF,
            "centre_y": (word >> 18) & 0x3FF, "time": (word >> 28) & 0xFFF,
            "momentum": (word >> 40) & 0xFF}


def bucket_of(time):
    return (time >> 6) & (BUCKETS - 1)


# dense schedule

def schedule(dense_columns):
    if dense_columns not in DENSE_COLUMNS_ALLOWED:
        raise ValueError("DENSE_COLUMNS must be one of %s" % (DENSE_COLUMNS_ALLOWED,))
    lanes = dense_columns // 4
    layer1 = math.ceil(34 / lanes)
    layer2 = math.ceil(33 / lanes)
    occupancy = 8 * layer1 + layer2
    return {"Q": lanes, "C1": layer1, "C2": layer2, "D": occupancy,
            "first_word": 256, "last_word": 256 + occupancy - 1}


def dense_byte_places(dense_columns):
    """Yield (layer, output, input, address, macro, bit) for every used dense byte."""
    plan = schedule(dense_columns)
    lanes = plan["Q"]
    for group in range(8):
        for cycle in range(plan["C1"]):
            for lane in range(4):
                for multiplier in range(lanes):
                    column = cycle * lanes + multiplier
                    if column > 33:
                        continue
                    byte = 8 * lane + multiplier
                    yield (1, 4 * group + lane, column, 256 + group * plan["C1"] + cycle,
                           byte // 4, 8 * (byte % 4))
    for cycle in range(plan["C2"]):
        for lane in range(4):
            for multiplier in range(lanes):
                column = cycle * lanes + multiplier
                if column > 32:
                    continue
                byte = 8 * lane + multiplier
                yield (2, lane, column, 256 + 8 * plan["C1"] + cycle, byte // 4, 8 * (byte % 4))


def first_layer_words(first):
    """first[i][c] for index i (256) and channel c (32); returns {(macro, address): word}."""
    words = {}
    for index in range(256):
        for macro in range(8):
            word = 0
            for byte in range(4):
                word |= (first[index][4 * macro + byte] & 0xFF) << (8 * byte)
            words[(macro, index)] = word
    return words


def dense_words(layer1, layer2, dense_columns):
    """layer1[o][i] is 32 x 34 and layer2[c][j] is 4 x 33; returns {(macro, address): word}."""
    plan = schedule(dense_columns)
    words = {}
    for address in range(plan["first_word"], plan["last_word"] + 1):
        for macro in range(8):
            words[(macro, address)] = 0
    for layer, output, column, address, macro, bit in dense_byte_places(dense_columns):
        value = layer1[output][column] if layer == 1 else layer2[output][column]
        words[(macro, address)] |= (value & 0xFF) << bit
    return words


def image_words(first, layer1, layer2, dense_columns):
    words = first_layer_words(first)
    words.update(dense_words(layer1, layer2, dense_columns))
    return words


class WeightBank:
    def __init__(self):
        self.words = [[None] * 512 for _ in range(8)]
        self.cache = {}

    def write(self, macro, address, data):
        self.words[macro][address] = data & 0xFFFFFFFF
        self.cache = {}

    def load(self, words):
        for (macro, address), data in words.items():
            self.write(macro, address, data)

    def word(self, macro, address):
        data = self.words[macro][address]
        if data is None:
            raise Ambiguous("weight SRAM %d word %d was never written" % (macro, address))
        return data

    def first_layer(self, index):
        weights = []
        for macro in range(8):
            data = self.word(macro, index)
            for byte in range(4):
                weights.append(signed(data >> (8 * byte), 8))
        return weights

    def dense(self, dense_columns):
        if dense_columns not in self.cache:
            self.cache[dense_columns] = self.read_dense(dense_columns)
        return self.cache[dense_columns]

    def read_dense(self, dense_columns):
        layer1 = [[0] * 34 for _ in range(32)]
        layer2 = [[0] * 33 for _ in range(4)]
        for layer, output, column, address, macro, bit in dense_byte_places(dense_columns):
            value = signed(self.word(macro, address) >> bit, 8)
            if layer == 1:
                layer1[output][column] = value
            else:
                layer2[output][column] = value
        return layer1, layer2


# register file

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: layout[1] for address, layout in REGISTER_LAYOUT.items()}

    def write(self, address, data):
        if address in REGISTER_LAYOUT:
            self.values[address] = data & REGISTER_LAYOUT[address][0]

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        return other

    def window(self):
        value = self.values[ADDRESS_WINDOW]
        return value & 7, (value >> 4) & 7

    def cut(self, link):
        value = self.values[ADDRESS_CUT[link]]
        return value & 0x1F, (value >> 8) & 0x1F, (value >> 16) & 0xF

    def scale(self, layer):
        value = self.values[ADDRESS_SCALE[layer]]
        return value & 0xFF, (value >> 8) & 0x1F

    def rbounds(self):
        return [self.values[ADDRESS_RBOUND + k] for k in range(RBOUND_COUNT)]

    def tbounds(self):
        return [signed(self.values[ADDRESS_TBOUND + k], 12) for k in range(TBOUND_COUNT)]


# ingest, binner, requantization and scoring

def cut_keeps(word, cut):
    phase_low, phase_high, flag_mask = cut
    phase = (word >> 16) & 0x1F
    flags = (word >> 28) & 0xF
    return phase_low <= phase <= phase_high and (flags & flag_mask) == 0


def residuals(hit, seed):
    hit_values = hit_fields(hit)
    seed_values = seed_fields(seed)
    dx = 4 * hit_values["x"] - seed_values["centre_x"]
    dy = 4 * hit_values["y"] - seed_values["centre_y"]
    dt = signed(hit_values["time"] - seed_values["time"], 12)
    return dx * dx + dy * dy, dt


def bin_hit(hit, seed, rbounds, tbounds):
    r2, dt = residuals(hit, seed)
    keep = rbounds[0] <= r2 < rbounds[32] and tbounds[0] <= dt < tbounds[8]
    radius_bin = sum(1 for k in range(1, 32) if r2 >= rbounds[k])
    time_bin = sum(1 for k in range(1, 8) if dt >= tbounds[k])
    return keep, 8 * radius_bin + time_bin


def requantize(value, scale, shift):
    product = (max(value, 0) * scale) >> shift
    return min(127, product), product > 127


def score_value(total, scale, shift):
    product = (total * scale) >> shift
    return max(-128, min(127, product)), product > 127 or product < -128


def score_track(sums, momentum, registers, bank, dense_columns):
    scale0, shift0 = registers.scale(0)
    scale1, shift1 = registers.scale(1)
    scale2, shift2 = registers.scale(2)
    layer1, layer2 = bank.dense(dense_columns)

    activation = [requantize(signed(total, 16), scale0, shift0)[0] for total in sums]
    activation += [(momentum >> 1) & 0x7F, 64]

    hidden = []
    hidden_clamp = False
    layer1_sums = []
    for output in range(32):
        total = sum(layer1[output][i] * activation[i] for i in range(34))
        assert -(1 << 23) <= total < (1 << 23)
        layer1_sums.append(total)
        value, clamped = requantize(total, scale1, shift1)
        hidden.append(value)
        hidden_clamp = hidden_clamp or clamped
    hidden.append(64)

    layer2_sums = []
    for hypothesis in range(4):
        total = sum(layer2[hypothesis][j] * hidden[j] for j in range(33))
        assert -(1 << 23) <= total < (1 << 23)
        layer2_sums.append(total)
    scores = []
    score_clamp = False
    for total in layer2_sums:
        value, clamped = score_value(total, scale2, shift2)
        scores.append(value)
        score_clamp = score_clamp or clamped
    best = layer2_sums.index(max(layer2_sums))

    return {"activation": activation, "layer1_sums": layer1_sums, "hidden": hidden,
            "layer2_sums": layer2_sums, "scores": scores, "best": best,
            "score_clamp": score_clamp, "hidden_clamp": hidden_clamp}


# hit store

class BucketEntry:
    def __init__(self, start, end, written):
        self.start = start
        self.end = end
        self.written = written
        self.unsure = False


def age_state(written, low, high):
    """Validity of an entry last written in core interval written, looked at in [low, high]."""
    if written is None:
        return "unsure"
    oldest = high - written[0]
    youngest = low - written[1]
    if oldest < AGE_KEPT - AGE_GUARD:
        return "valid"
    if youngest > AGE_GONE + AGE_GUARD:
        return "gone"
    return "unsure"


class LinkStore:
    def __init__(self, link, memory):
        self.link = link
        self.memory = memory
        self.write_count = 0
        self.previous_bucket = None
        self.table = [None] * BUCKETS

    def forget_ages(self):
        for entry in self.table:
            if entry is not None:
                entry.written = None

    def store(self, word, written):
        bucket = bucket_of((word >> 16) & 0xFFF)
        count = self.write_count
        entry = self.table[bucket]
        if self.previous_bucket == bucket and entry is not None:
            state = age_state(entry.written, written[0], written[1])
            if entry.unsure and state != "gone":
                state = "unsure"
            if state == "gone":
                self.table[bucket] = BucketEntry(count, count + 1, written)
            else:
                entry.end = count + 1
                entry.written = written
                # the entry may have been restarted instead, so its start is unknown
                entry.unsure = state == "unsure"
        else:
            self.table[bucket] = BucketEntry(count, count + 1, written)
        self.previous_bucket = bucket
        self.memory[(self.link << 8) | (count % RING_SIZE)] = word
        self.write_count = count + 1

    def entry_state(self, bucket, low, high):
        entry = self.table[bucket]
        if entry is None:
            return "gone"
        state = age_state(entry.written, low, high)
        if entry.unsure and state != "gone":
            return "unsure"
        return state

    def lookup(self, buckets, low, high):
        valid = []
        for bucket in buckets:
            state = self.entry_state(bucket, low, high)
            if state == "unsure":
                raise Ambiguous("link %d bucket %d may or may not be aged out at the lookup"
                                % (self.link, bucket))
            if state == "valid":
                valid.append(bucket)
        if not valid:
            return None
        start = self.table[valid[0]].start
        end = self.table[valid[-1]].end
        return start, (end - start) % COUNT_MODULUS

    def read(self, count):
        word = self.memory.get((self.link << 8) | (count % RING_SIZE))
        if word is None:
            raise Ambiguous("link %d ring entry %d was never written" % (self.link, count % RING_SIZE))
        return word


class RichPid:
    def __init__(self, dense_columns=24):
        schedule(dense_columns)
        self.dense_columns = dense_columns
        self.bank = WeightBank()
        self.memory = {}
        self.reset()

    def reset(self):
        self.registers = Registers()
        self.links = [LinkStore(0, self.memory), LinkStore(1, self.memory)]
        self.seeds = 0
        self.results = 0

    # register port

    def write(self, address, data):
        if address >= ADDRESS_W:
            offset = address - ADDRESS_W
            self.bank.write(offset // 512, offset % 512, data)
        else:
            self.registers.write(address, data)

    def read(self, address):
        """Register read between sections, None where the value is unknown."""
        if address >= ADDRESS_W:
            offset = address - ADDRESS_W
            return self.bank.words[offset // 512][offset % 512]
        if ADDRESS_H <= address < ADDRESS_H + 512:
            return self.memory.get(address - ADDRESS_H)
        if address == ADDRESS_ID:
            return 0x50490100 | self.dense_columns
        if address in ADDRESS_OVERFLOW:
            return 0
        if address == ADDRESS_SEEDS:
            return self.seeds & 0xFFFF
        if address == ADDRESS_RESULTS:
            return self.results & 0xFFFF
        return self.registers.values.get(address, 0)

    # timed section

    def run_section(self, events, trace=None):
        """Play one section of timed events and return its result words in order.

        Events are ("hit", link, clk_hit cycle, word), ("seed", clk_core cycle, word)
        and ("write", clk_core cycle, address, data), with both clocks counted from
        the same instant. Every cycle count starts the section afresh.
        """
        for link in self.links:
            link.forget_ages()

        writes = sorted((event for event in events if event[0] == "write"), key=lambda e: e[1])
        seeds = sorted((event for event in events if event[0] == "seed"), key=lambda e: e[1])
        hits = [event for event in events if event[0] == "hit"]

        def registers_at(cycle):
            registers = self.registers.copy()
            for _, when, address, data in writes:
                if abs(when - cycle) < REGISTER_WRITE_GUARD:
                    raise Ambiguous("register write at %d too close to cycle %d" % (when, cycle))
                if when < cycle:
                    registers.write(address, data)
            return registers

        # ingest and merge
        kept = []
        for link in (0, 1):
            cycles = [event[2] for event in hits if event[1] == link]
            if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
                raise ValueError("hits of link %d must come in rising clk_hit cycles" % link)
            for _, _, cycle, word in (event for event in hits if event[1] == link):
                core_time = cycle * CORE_CYCLES_PER_HIT_CYCLE
                if cut_keeps(word, registers_at(core_time).cut(link)):
                    kept.append([math.ceil(core_time), link, cycle, word])
        kept.sort(key=lambda item: (item[0], item[1]))
        last_serve = None
        for item in kept:
            serve = item[0] if last_serve is None else max(item[0], last_serve + 1)
            last_serve = serve
            item.append(serve)
        queues = {0: [], 1: []}
        for available, link, cycle, word, serve in kept:
            queue = [other for other in queues[link] if other > available]
            queue.append(serve + HIT_LATENCY_MIN)
            queues[link] = queue
            if len(queue) > FIFO_LIMIT:
                raise Ambiguous("link %d FIFO may overflow near clk_hit cycle %d" % (link, cycle))
        pending = {0: [], 1: []}
        for available, link, cycle, word, serve in kept:
            written = (math.floor(cycle * CORE_CYCLES_PER_HIT_CYCLE) + HIT_LATENCY_MIN,
                       serve + HIT_LATENCY_MAX)
            pending[link].append((written, word))

        # seeds in order of acceptance
        results = []
        previous = None
        for _, cycle, word in seeds:
            if previous is not None and cycle - previous < SEED_SPACING:
                raise Ambiguous("seed at %d follows the previous one too closely" % cycle)
            previous = cycle
            registers = registers_at(cycle)
            quiet_low = cycle
            quiet_high = cycle + ACCEPT_SLACK + READ_SPAN
            for link in (0, 1):
                while pending[link] and pending[link][0][0][1] < quiet_low:
                    written, hit = pending[link].pop(0)
                    self.links[link].store(hit, written)
                if pending[link] and pending[link][0][0][0] <= quiet_high:
                    raise Ambiguous("link %d hit stored near the seed at %d" % (link, cycle))
            results.append(self.score_seed(word, registers, cycle, trace))

        for link in (0, 1):
            for written, hit in pending[link]:
                self.links[link].store(hit, written)
        return results

    def score_seed(self, seed, registers, cycle, trace):
        before, after = registers.window()
        seed_bucket = bucket_of(seed_fields(seed)["time"])
        buckets = [(seed_bucket - before + step) % BUCKETS for step in range(before + after + 1)]
        low = cycle
        high = cycle + ACCEPT_SLACK + LOOKUP_SLACK

        ranges = [link.lookup(buckets, low, high) for link in self.links]
        counts = [0 if span is None else span[1] for span in ranges]
        reads = [min(counts[0], READ_LIMIT)]
        reads.append(min(counts[1], READ_LIMIT - reads[0]))

        status = 0
        words = []
        for link in (0, 1):
            if counts[link] == 0:
                continue
            start = ranges[link][0]
            for step in range(reads[link]):
                words.append(self.links[link].read(start + step))
            behind = self.links[link].write_count - start
            if behind >= COUNT_MODULUS:
                raise Ambiguous("link %d write count wrapped past the range start" % link)
            if behind % COUNT_MODULUS > RING_SIZE:
                status |= STATUS_STALE
        if counts[0] + counts[1] > READ_LIMIT:
            status |= STATUS_TRUNCATED
        if not words:
            status |= STATUS_EMPTY

        rbounds = registers.rbounds()
        tbounds = registers.tbounds()
        sums = [0] * 32
        kept = 0
        indices = []
        for word in words:
            keep, index = bin_hit(word, seed, rbounds, tbounds)
            indices.append(index if keep else None)
            if keep:
                kept += 1
                weights = self.bank.first_layer(index)
                sums = [(total + weight) & 0xFFFF for total, weight in zip(sums, weights)]
        if kept == 0:
            status |= STATUS_NONE_KEPT

        fields = seed_fields(seed)
        scored = score_track(sums, fields["momentum"], registers, self.bank, self.dense_columns)
        if scored["score_clamp"]:
            status |= STATUS_SCORE_CLAMP
        if scored["hidden_clamp"]:
            status |= STATUS_HIDDEN_CLAMP
        self.seeds += 1
        self.results += 1
        result = result_word(status, scored["best"], scored["scores"], fields["track"])
        if trace is not None:
            trace.append({"seed": seed, "cycle": cycle, "counts": counts, "reads": reads,
                          "words": words, "indices": indices, "sums": sums, "status": status,
                          "result": result, **scored})
        return result


def print_schedule(stream=sys.stdout):
    stream.write("DENSE_COLUMNS  Q  C1  C2   D  dense words\n")
    for dense_columns in DENSE_COLUMNS_ALLOWED:
        plan = schedule(dense_columns)
        stream.write("%13d %2d %3d %3d %3d  %d to %d\n" % (
            dense_columns, plan["Q"], plan["C1"], plan["C2"], plan["D"],
            plan["first_word"], plan["last_word"]))


def main():
    parser = argparse.ArgumentParser(description="rich_pid reference model")
    parser.add_argument("--schedule", action="store_true",
                        help="print the dense schedule for every allowed DENSE_COLUMNS")
    arguments = parser.parse_args()
    if arguments.schedule:
        print_schedule()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
