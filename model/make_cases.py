#!/usr/bin/env python3
import argparse
import collections
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rich_pid_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")
RANDOM_SEED = 0x52494348

OP_RESET = 0x1
OP_WRITE = 0x2
OP_READ = 0x3
OP_START = 0x4
OP_HIT = 0x5
OP_SEED = 0x6
OP_EXPECT = 0x7
OP_FLUSH = 0x8
OP_END = 0xF

KINDS = {
    "random": 1, "bucket_edges": 2, "truncation": 3, "empty": 4, "bounds": 5,
    "clamps": 6, "ties": 7, "momentum": 8, "links": 9, "stale": 10, "ageing": 11,
    "bucket_order": 12, "cut": 13,
}

SECTION_REGISTERS = ([model.ADDRESS_CUT[0], model.ADDRESS_CUT[1], model.ADDRESS_WINDOW]
                     + list(model.ADDRESS_SCALE)
                     + [model.ADDRESS_RBOUND + k for k in range(model.RBOUND_COUNT)]
                     + [model.ADDRESS_TBOUND + k for k in range(model.TBOUND_COUNT)])

PLANNING_COLUMNS = 24


# geometry helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def pixel_for(offset):
    """Return (pixel, centre) with 4*pixel - centre == offset inside the field ranges."""
    low = max(0, math.ceil(offset / 4))
    high = min(255, (offset + 1023) // 4)
    if low > high:
        raise ValueError("offset %d cannot be reached" % offset)
    pixel = (low + high) // 2
    return pixel, 4 * pixel - offset


def two_squares(value):
    for dx in range(min(math.isqrt(value), 1020), -1, -1):
        rest = value - dx * dx
        dy = math.isqrt(rest)
        if dy * dy == rest and dy <= 1020:
            return dx, dy
    return None


def reachable(target, step):
    """Nearest r2 from target in the direction of step that a hit can produce."""
    value = target
    while not two_squares(value):
        value += step
    return value


def ring_bounds(inner, step, rng=None):
    bounds = []
    radius = inner
    for _ in range(model.RBOUND_COUNT):
        bounds.append(int(16 * radius * radius))
        radius += step if rng is None else step * rng.uniform(0.6, 1.4)
    return bounds


def time_bounds(low, step, rng=None):
    bounds = []
    value = low
    for _ in range(model.TBOUND_COUNT):
        bounds.append(int(value))
        value += step if rng is None else max(1, round(step * rng.uniform(0.5, 1.5)))
    return bounds


def registers_for(window=(1, 1), cuts=((0, 31, 0), (0, 31, 0)), scales=((1, 0),) * 3,
                  rbounds=None, tbounds=None):
    values = {model.ADDRESS_WINDOW: window[0] | window[1] << 4}
    for link in (0, 1):
        low, high, mask = cuts[link]
        values[model.ADDRESS_CUT[link]] = low | high << 8 | mask << 16
    for layer in range(3):
        scale, shift = scales[layer]
        values[model.ADDRESS_SCALE[layer]] = scale | shift << 8
    rbounds = rbounds or [0] * model.RBOUND_COUNT
    tbounds = tbounds or [0] * model.TBOUND_COUNT
    for k in range(model.RBOUND_COUNT):
        values[model.ADDRESS_RBOUND + k] = rbounds[k] & 0x1FFFFF
    for k in range(model.TBOUND_COUNT):
        values[model.ADDRESS_TBOUND + k] = tbounds[k] & 0xFFF
    return values


def ring_hits(rng, centre_x, centre_y, time, count, radius, spread=20, noise=0.2, flags=0.1):
    hits = []
    for _ in range(count):
        if rng.random() < noise:
            x = rng.randrange(256)
            y = rng.randrange(256)
            when = time + rng.randint(-300, 300)
        else:
            angle = rng.uniform(0, 2 * math.pi)
            distance = radius + rng.gauss(0, 1.5)
            x = round(centre_x / 4 + distance * math.cos(angle))
            y = round(centre_y / 4 + distance * math.sin(angle))
            when = time + round(rng.gauss(0, spread))
        marks = rng.choice((1, 2, 4, 8)) if rng.random() < flags else 0
        hits.append(model.hit_word(clamp(x, 0, 255), clamp(y, 0, 255), when, marks))
    return hits


def split_links(rng, hits, share=0.5):
    return [(0 if rng.random() < share else 1, hit) for hit in hits]


# section planning

class Section:
    def __init__(self, kind, registers, base, rng):
        self.kind = kind
        self.registers = dict(registers)
        self.rng = rng
        self.base = copy.deepcopy(base)
        self.base.reset()
        for address, data in self.registers.items():
            self.base.write(address, data)
        self.events = []
        self.cursor = 20
        self.last_seed = -model.SEED_SPACING
        self.offset = rng.randrange(4096)
        self.last_time = {0: -(1 << 30), 1: -(1 << 30)}
        self.track = 0

    def now(self):
        return (self.cursor + self.offset) % 4096

    def absolute(self, hit):
        now = self.cursor + self.offset
        return now + model.signed(((hit >> 16) & 0xFFF) - now, 12)

    def idle(self, core_cycles):
        self.cursor += math.ceil(core_cycles / model.CORE_CYCLES_PER_HIT_CYCLE)

    def evaluate(self, events, trace=None):
        trial = copy.deepcopy(self.base)
        return trial.run_section(events, trace)

    def place(self, link_hits, together=False, keep_order=False):
        per_link = {0: [hit for link, hit in link_hits if link == 0],
                    1: [hit for link, hit in link_hits if link == 1]}
        # a link delivers its hits in time order, so a late hit is left out
        for link in (0, 1):
            timed = [(self.absolute(hit), hit) for hit in per_link[link]]
            if not keep_order:
                timed.sort(key=lambda item: item[0])
                timed = [item for item in timed if item[0] >= self.last_time[link]]
            per_link[link] = [hit for _, hit in timed]
            if timed:
                self.last_time[link] = max(self.last_time[link], max(item[0] for item in timed))
        both = per_link[0] and per_link[1]
        stride = 2 if both else 1
        events = []
        last = self.cursor
        for link in (0, 1):
            shift = 1 if both and link == 1 and not together else 0
            for position, hit in enumerate(per_link[link]):
                cycle = self.cursor + shift + stride * position
                events.append(("hit", link, cycle, hit))
                last = max(last, cycle)
        return events, last

    def add(self, link_hits, seed, together=False, keep_order=False, settle=0):
        """Add the hits of one track and its seed, retrying after an idle gap if unsure."""
        for attempt in range(4):
            events, last = self.place(link_hits, together, keep_order)
            seed_cycle = max(math.ceil(last * model.CORE_CYCLES_PER_HIT_CYCLE)
                             + model.HIT_LATENCY_MAX + 8 + settle,
                             self.last_seed + model.SEED_SPACING)
            trial = self.events + events + [("seed", seed_cycle, seed)]
            try:
                self.evaluate(trial)
            except model.Ambiguous as reason:
                if attempt == 3:
                    raise RuntimeError("%s track %d stays ambiguous: %s"
                                       % (self.kind, self.track, reason))
                self.idle(1200)
                continue
            self.events = trial
            self.last_seed = seed_cycle
            quiet = seed_cycle + model.ACCEPT_SLACK + model.READ_SPAN + 4
            self.cursor = math.ceil(quiet / model.CORE_CYCLES_PER_HIT_CYCLE) + 1
            self.track += 1
            return seed_cycle
        return None

    def hits_only(self, link_hits, keep_order=False):
        events, last = self.place(link_hits, keep_order=keep_order)
        self.events += events
        self.cursor = last + 1

    def next_track(self):
        return self.track & 0xFF

    def tune(self, fixed=None, limit0=110, limit1=110, limit2=100):
        """Choose SCALE0..2 so that typical values land inside the INT8 ranges."""
        fixed = fixed or {}

        def percentile(values, fraction):
            values = sorted(values)
            if not values:
                return 0
            return values[min(len(values) - 1, int(fraction * len(values)))]

        def choose(peak, limit):
            scale = self.rng.randint(40, 255)
            shift = 0
            while peak * scale >> shift > limit and shift < 31:
                shift += 1
            return scale, shift

        for layer in range(3):
            if layer in fixed:
                scale, shift = fixed[layer]
            else:
                trace = []
                self.evaluate(self.events, trace)
                if layer == 0:
                    peak = percentile([model.signed(v, 16) for t in trace for v in t["sums"]
                                       if 0 < model.signed(v, 16)], 0.9)
                    scale, shift = choose(peak, limit0)
                elif layer == 1:
                    peak = percentile([v for t in trace for v in t["layer1_sums"] if v > 0], 0.9)
                    scale, shift = choose(peak, limit1)
                else:
                    peak = percentile([abs(v) for t in trace for v in t["layer2_sums"]], 0.9)
                    scale, shift = choose(peak, limit2)
            value = scale | shift << 8
            self.registers[model.ADDRESS_SCALE[layer]] = value
            self.base.write(model.ADDRESS_SCALE[layer], value)

    def plan(self):
        return ("section", self.kind, dict(self.registers), list(self.events))


class Planner:
    def __init__(self):
        self.rng = random.Random(RANDOM_SEED)
        self.actions = []
        self.model = model.RichPid(PLANNING_COLUMNS)
        self.weights = None

    def load(self, first, layer1, layer2):
        self.weights = (first, layer1, layer2)
        self.actions.append(("load", first, layer1, layer2))
        self.model.bank.load(model.image_words(first, layer1, layer2, PLANNING_COLUMNS))

    def dense(self, layer1, layer2):
        self.actions.append(("dense", layer1, layer2))
        self.model.bank.load(model.dense_words(layer1, layer2, PLANNING_COLUMNS))

    def section(self, kind, registers):
        return Section(kind, registers, self.model, self.rng)

    def finish(self, section):
        self.actions.append(section.plan())
        self.model.reset()
        for address, data in section.registers.items():
            self.model.write(address, data)
        self.model.run_section(section.events)


def random_weights(rng, first_range, dense_range, extremes=0.0):
    def draw(low, high):
        if rng.random() < extremes:
            return rng.choice((-128, 127))
        return rng.randint(low, high)

    first = [[draw(*first_range) for _ in range(32)] for _ in range(256)]
    layer1 = [[draw(*dense_range) for _ in range(34)] for _ in range(32)]
    layer2 = [[draw(*dense_range) for _ in range(33)] for _ in range(4)]
    return first, layer1, layer2


def random_registers(rng):
    window = (rng.choice((0, 1, 1, 2, 3, 4, 7)), rng.choice((0, 1, 1, 2, 3, 4, 7)))
    cuts = []
    for _ in (0, 1):
        cuts.append((rng.choice((0, 0, 1, 2)), rng.choice((31, 31, 30, 29)),
                     rng.choice((0, 0, 1, 8, 9))))
    rbounds = ring_bounds(rng.uniform(2, 8), rng.uniform(1.2, 2.4), rng)
    if rng.random() < 0.5:
        repeat = rng.randrange(1, 31)
        rbounds[repeat + 1] = rbounds[repeat]
    tbounds = time_bounds(-rng.randint(60, 300), rng.randint(15, 75), rng)
    return registers_for(window, cuts, ((1, 0),) * 3, rbounds, tbounds)


def random_track(section, rng, hits_low=0, hits_high=40, share=0.5, background=6):
    time = section.now()
    centre_x = rng.randint(240, 780)
    centre_y = rng.randint(240, 780)
    count = rng.randint(hits_low, hits_high)
    hits = ring_hits(rng, centre_x, centre_y, time, count, rng.uniform(8, 60))
    hits += ring_hits(rng, rng.randint(0, 1023), rng.randint(0, 1023), time,
                      rng.randint(0, background), 30, noise=1.0)
    seed = model.seed_word(section.next_track(), centre_x, centre_y, time, rng.randrange(256))
    return split_links(rng, hits, share), seed


# case kinds

def plan_random(planner, sections=2, tracks=24):
    rng = planner.rng
    for _ in range(sections):
        section = planner.section("random", random_registers(rng))
        for _ in range(tracks):
            link_hits, seed = random_track(section, rng)
            section.add(link_hits, seed)
        section.tune()
        planner.finish(section)


def plan_bucket_edges(planner):
    rng = planner.rng
    registers = registers_for((2, 1), rbounds=[0] + ring_bounds(3, 2)[1:32] + [0x1FFFFF],
                              tbounds=time_bounds(-1024, 256))
    section = planner.section("bucket_edges", registers)
    before, after = 2, 1
    for index in range(16):
        if index < 2:
            section.offset = (64 * index + 30 - section.cursor) % 4096
        time = section.now()
        bucket = model.bucket_of(time)
        first = ((bucket - before) % 64) * 64
        last = ((bucket + after) % 64) * 64 + 63
        edges = [first - 1, first, first + 1, last - 1, last, last + 1]
        edges += [first + 64 * rng.randint(0, before + after) + rng.choice((0, 63))
                  for _ in range(4)]
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        hits = []
        for when in edges:
            hit = ring_hits(rng, centre_x, centre_y, 0, 1, rng.uniform(6, 40), noise=0, flags=0)[0]
            hits.append((hit & ~(0xFFF << 16)) | (when & 0xFFF) << 16)
        seed = model.seed_word(section.next_track(), centre_x, centre_y, time, rng.randrange(256))
        section.add(split_links(rng, hits, 0.5 if index % 3 == 0 else (1.0 if index % 3 == 1 else 0.0)),
                    seed)
    section.tune()
    planner.finish(section)


def plan_truncation(planner):
    rng = planner.rng
    registers = registers_for((1, 1), rbounds=ring_bounds(3, 2), tbounds=time_bounds(-128, 32))
    section = planner.section("truncation", registers)
    for count0, count1 in ((70, 0), (64, 0), (65, 0), (40, 40), (0, 80), (30, 34), (30, 35),
                           (64, 1), (0, 64), (63, 2)):
        time = section.now()
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        radius = rng.uniform(10, 40)
        hits = [(0, hit) for hit in ring_hits(rng, centre_x, centre_y, time, count0, radius,
                                              spread=15, noise=0.1, flags=0)]
        hits += [(1, hit) for hit in ring_hits(rng, centre_x, centre_y, time, count1, radius,
                                               spread=15, noise=0.1, flags=0)]
        # keep every hit inside the seed's own bucket so that the counts are exact
        hits = [(link, (hit & ~(0xFFF << 16)) | (((time & ~63) + 16 + position % 32) & 0xFFF) << 16)
                for position, (link, hit) in enumerate(hits)]
        seed = model.seed_word(section.next_track(), centre_x, centre_y, (time & ~63) + 32,
                               rng.randrange(256))
        section.add(hits, seed)
    section.tune()
    planner.finish(section)


def plan_empty(planner):
    rng = planner.rng
    rbounds = ring_bounds(4, 2)
    registers = registers_for((1, 1), cuts=((0, 31, 8), (0, 31, 8)), rbounds=rbounds,
                              tbounds=time_bounds(-40, 10))
    section = planner.section("empty", registers)
    for index in range(14):
        variant = index % 7
        section.offset += 256
        time = (section.now() & ~63) + 32
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        momentum = rng.randrange(256)
        hits = []
        seed_time = time
        if variant in (0, 3):
            hits = split_links(rng, ring_hits(rng, centre_x, centre_y, time, 20, 25, spread=12,
                                              noise=0, flags=0))
        elif variant == 1:
            seed_time = time + 128
        elif variant == 2:
            for _ in range(12):
                offset = rng.randint(71, 74)
                x = centre_x // 4 + offset if centre_x // 4 + offset < 256 else centre_x // 4 - offset
                hits.append((rng.randrange(2), model.hit_word(x, centre_y // 4,
                                                              time + rng.randint(-30, 30))))
        elif variant == 4:
            for _ in range(12):
                hit = ring_hits(rng, centre_x, centre_y, 0, 1, 25, noise=0, flags=0)[0]
                hits.append((rng.randrange(2),
                             (hit & ~(0xFFF << 16))
                             | ((time + rng.choice((40, 41, 60, 90, -41, -60, -90))) & 0xFFF) << 16))
        elif variant == 5:
            hits = [(link, hit | 8 << 28) for link, hit in
                    split_links(rng, ring_hits(rng, centre_x, centre_y, time, 12, 25, spread=12,
                                               noise=0, flags=0))]
        else:
            hits = [(1, hit) for hit in ring_hits(rng, centre_x, centre_y, time, 10, 60, spread=12,
                                                  noise=0, flags=0)]
            hits = [(link, hit | 8 << 28) if position % 2 else (link, hit)
                    for position, (link, hit) in enumerate(hits)]
        seed = model.seed_word(section.next_track(), centre_x, centre_y, seed_time, momentum)
        section.add(hits, seed)
    section.tune()
    planner.finish(section)


def plan_bounds(planner):
    rng = planner.rng
    rbounds = [reachable(value, 1) for value in ring_bounds(5, 2)]
    tbounds = time_bounds(-140, 35)
    registers = registers_for((2, 2), rbounds=rbounds, tbounds=tbounds)
    section = planner.section("bounds", registers)

    def single(r2, dt):
        time = (section.now() & ~63) + 32
        dx, dy = two_squares(r2)
        dx = dx if rng.random() < 0.5 else -dx
        dy = dy if rng.random() < 0.5 else -dy
        x, centre_x = pixel_for(dx)
        y, centre_y = pixel_for(dy)
        hit = model.hit_word(x, y, time + dt)
        seed = model.seed_word(section.next_track(), centre_x, centre_y, time, rng.randrange(256))
        section.add([(rng.randrange(2), hit)], seed)

    def inside_time():
        bin_index = rng.randrange(8)
        return rng.randint(tbounds[bin_index] + 2, tbounds[bin_index + 1] - 2)

    def inside_radius():
        bin_index = rng.randrange(32)
        value = rng.randint(rbounds[bin_index] + 2, rbounds[bin_index + 1] - 2)
        while not two_squares(value):
            value += 1
        return value

    def around(value):
        return reachable(value - 1, -1), value, reachable(value + 1, 1)

    for k in range(model.RBOUND_COUNT):
        for r2 in around(rbounds[k]):
            single(r2, inside_time())
    for k in range(model.TBOUND_COUNT):
        for step in (-1, 0, 1):
            single(inside_radius(), tbounds[k] + step)
    section.tune(fixed={0: (1, 0)})
    planner.finish(section)

    # extreme bounds: the top of the radius range and signed time bounds near the window
    rbounds = [reachable(value, 1) for value in
               [16] + ring_bounds(20, 7)[1:32] + [2_000_000]]
    tbounds = [-450] + time_bounds(-300, 70)[1:8] + [460]
    registers = registers_for((7, 7), rbounds=rbounds, tbounds=tbounds)
    section = planner.section("bounds", registers)
    for k in (0, 1, 31, 32):
        for r2 in around(rbounds[k]):
            single(r2, inside_time())
    for k in (0, 8):
        for step in (-1, 0, 1):
            single(inside_radius(), tbounds[k] + step)
    section.tune(fixed={0: (1, 0)})
    planner.finish(section)


def plan_clamps(planner):
    rng = planner.rng
    for fixed, stretch in (({}, 1), ({}, 2), ({0: (255, 0)}, 0)):
        section = planner.section("clamps", random_registers(rng))
        for _ in range(10):
            link_hits, seed = random_track(section, rng, 4, 40)
            section.add(link_hits, seed)
        if stretch == 1:
            section.tune(limit1=20 * 127)
        elif stretch == 2:
            section.tune(limit2=6 * 127)
        else:
            section.tune(fixed=fixed, limit1=400, limit2=400)
        planner.finish(section)


def plan_ties(planner):
    rng = planner.rng
    first, layer1, layer2 = planner.weights
    patterns = []
    rows = [list(row) for row in layer2]
    rows[2] = list(rows[1])
    rows[1][32] = rows[2][32] = 127
    patterns.append((rows, {}))
    rows = [list(layer2[0]) for _ in range(4)]
    patterns.append((rows, {}))
    rows = [list(row) for row in layer2]
    rows[3] = list(rows[0])
    rows[0][32] = rows[3][32] = 127
    patterns.append((rows, {2: (0, 0)}))
    rows = [[0] * 32 + [bias] for bias in (5, 9, 9, 2)]
    patterns.append((rows, {}))
    for rows, fixed in patterns:
        planner.dense(layer1, rows)
        section = planner.section("ties", random_registers(rng))
        for _ in range(5):
            link_hits, seed = random_track(section, rng, 0, 30)
            section.add(link_hits, seed)
        section.tune(fixed=fixed)
        planner.finish(section)
    planner.dense(layer1, layer2)


def plan_momentum(planner):
    rng = planner.rng
    section = planner.section("momentum", random_registers(rng))
    for momentum in (0, 1, 2, 3, 126, 127, 128, 129, 253, 254, 255, 0, 255):
        link_hits, seed = random_track(section, rng, 0 if momentum in (0, 255) else 5, 30)
        fields = model.seed_fields(seed)
        seed = model.seed_word(fields["track"], fields["centre_x"], fields["centre_y"],
                               fields["time"], momentum)
        section.add(link_hits, seed)
    section.tune()
    planner.finish(section)


def plan_links(planner):
    rng = planner.rng
    section = planner.section("links", random_registers(rng))
    for index in range(12):
        share = (0.0, 1.0, 0.5, 0.5)[index % 4]
        link_hits, seed = random_track(section, rng, 10, 40, share=share, background=0)
        section.add(link_hits, seed, together=index % 4 == 3)
    section.tune()
    planner.finish(section)


def plan_stale(planner):
    rng = planner.rng
    registers = registers_for((0, 0), rbounds=ring_bounds(3, 2), tbounds=time_bounds(-64, 16))
    section = planner.section("stale", registers)

    def filler(link, count, time):
        return [(link, model.hit_word(rng.randrange(256), rng.randrange(256),
                                      time + 64 + position))
                for position in range(count)]

    for own, other, link, extra in ((10, 247, 0, 0), (10, 246, 0, 0), (6, 251, 1, 70),
                                    (300, 0, 0, 0)):
        time = (section.now() & ~63) + 32
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        hits = ring_hits(rng, centre_x, centre_y, time, own + extra, 20, spread=6, noise=0,
                         flags=0)
        track_hits = [(link, hit) for hit in hits[:own]]
        track_hits += [(0, hit) for hit in hits[own:]]
        section.hits_only(track_hits)
        if other:
            section.hits_only(filler(link, other, time), keep_order=True)
        seed = model.seed_word(section.next_track(), centre_x, centre_y, time, rng.randrange(256))
        section.add([], seed)
        section.offset += 512
    section.tune()
    planner.finish(section)


def plan_ageing(planner):
    rng = planner.rng
    registers = registers_for((1, 1), rbounds=ring_bounds(3, 2), tbounds=time_bounds(-128, 32))
    section = planner.section("ageing", registers)
    for index, (gap, same_bucket) in enumerate(((3300, False), (1900, False), (3300, True),
                                                (1500, True))):
        time = ((16 * index + 8) * 64 + 32) & 0xFFF
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        older = time - (0 if same_bucket else 64)
        section.hits_only([(0, hit) for hit in
                           ring_hits(rng, centre_x, centre_y, older, 6, 20, spread=4, noise=0,
                                     flags=0)], keep_order=True)
        section.idle(gap - 60)
        newer = ring_hits(rng, centre_x, centre_y, time, 6, 20, spread=4, noise=0, flags=0)
        section.add([(0, hit) for hit in newer], model.seed_word(
            section.next_track(), centre_x, centre_y, time, rng.randrange(256)), keep_order=True)
    section.tune()
    planner.finish(section)


def plan_bucket_order(planner):
    rng = planner.rng
    registers = registers_for((1, 1), rbounds=[0] + ring_bounds(3, 2)[1:32] + [0x1FFFFF],
                              tbounds=time_bounds(-1024, 256))
    section = planner.section("bucket_order", registers)
    layouts = (((0, 3), (1, 3), (0, 2)), ((0, 3), (1, 3), (0, 2)), ((0, 3), (1, 3), (0, 2)),
               ((1, 3), (5, 2), (0, 4)), ((0, 2), (1, 2), (0, 2), (1, 2)))
    seed_steps = (0, -1, 2, 0, 1)
    for index, (layout, seed_step) in enumerate(zip(layouts, seed_steps)):
        section.offset += 768
        base = (section.now() & ~63) + 2 * 64
        centre_x = rng.randint(300, 700)
        centre_y = rng.randint(300, 700)
        hits = []
        for step, count in layout:
            for hit in ring_hits(rng, centre_x, centre_y, 0, count, 20, noise=0, flags=0):
                when = base + 64 * step + rng.randrange(64)
                hits.append((0, (hit & ~(0xFFF << 16)) | (when & 0xFFF) << 16))
        seed = model.seed_word(section.next_track(), centre_x, centre_y,
                               base + 64 * seed_step + 32, rng.randrange(256))
        section.add(hits, seed, keep_order=True)
    section.tune()
    planner.finish(section)


def plan_cut(planner):
    rng = planner.rng
    registers = random_registers(rng)
    registers[model.ADDRESS_CUT[0]] = 3 | 28 << 8 | 0b0101 << 16
    registers[model.ADDRESS_CUT[1]] = 0 | 15 << 8 | 0b1000 << 16
    section = planner.section("cut", registers)
    for _ in range(12):
        link_hits, seed = random_track(section, rng, 10, 30)
        marked = []
        for link, hit in link_hits:
            phase = rng.choice((0, 2, 3, 4, 14, 15, 16, 27, 28, 29, 31))
            flags = rng.choice((0, 0, 1, 2, 4, 8, 5, 10))
            hit = (hit & ~(0x1F << 16) & 0x0FFFFFFF) | phase << 16 | flags << 28
            marked.append((link, hit))
        section.add(marked, seed)
    section.tune()
    planner.finish(section)


def plan():
    planner = Planner()
    rng = planner.rng
    planner.load(*random_weights(rng, (-128, 127), (-128, 127)))
    plan_random(planner)
    plan_bucket_edges(planner)
    plan_truncation(planner)
    plan_empty(planner)
    plan_bounds(planner)
    plan_links(planner)
    plan_stale(planner)
    plan_ageing(planner)
    plan_bucket_order(planner)
    plan_cut(planner)
    planner.load(*random_weights(rng, (-40, 40), (-60, 60), extremes=0.05))
    plan_random(planner)
    plan_clamps(planner)
    plan_ties(planner)
    plan_momentum(planner)
    return planner.actions


# rendering

class CaseFile:
    def __init__(self, dense_columns):
        self.dense_columns = dense_columns
        self.model = model.RichPid(dense_columns)
        self.records = []
        self.sections = 0
        self.tracks = collections.Counter()

    def record(self, opcode, payload=0):
        self.records.append(opcode << 76 | payload)

    def reset(self):
        self.record(OP_RESET)
        self.model.reset()

    def write(self, address, data):
        self.record(OP_WRITE, address << 32 | data)
        self.model.write(address, data)

    def read(self, address):
        expected = self.model.read(address)
        if expected is None:
            raise RuntimeError("read of 0x%04x has no known value" % address)
        self.record(OP_READ, address << 32 | expected)

    def words(self, words, check_every=97):
        for position, ((macro, address), data) in enumerate(sorted(words.items())):
            self.write(model.ADDRESS_W + 512 * macro + address, data)
        for position, (macro, address) in enumerate(sorted(words)):
            if position % check_every == 0:
                self.read(model.ADDRESS_W + 512 * macro + address)

    def section(self, kind, registers, events):
        self.reset()
        for address in SECTION_REGISTERS:
            self.write(address, registers[address])
        self.sections += 1
        self.record(OP_START, KINDS[kind] << 16 | self.sections)
        results = iter(self.model.run_section(events))

        def when(event):
            if event[0] == "hit":
                return (event[2] * model.CORE_CYCLES_PER_HIT_CYCLE, 0, event[1])
            return (event[1], 1, 0)

        for event in sorted(events, key=when):
            if event[0] == "hit":
                self.record(OP_HIT, event[1] << 56 | event[2] << 32 | event[3])
            else:
                self.record(OP_SEED, event[1] << 48 | event[2])
                self.record(OP_EXPECT, next(results))
                self.tracks[kind] += 1
        self.record(OP_FLUSH)
        for address in (model.ADDRESS_SEEDS, model.ADDRESS_RESULTS) + model.ADDRESS_OVERFLOW:
            self.read(address)
        for link in (0, 1):
            count = self.model.links[link].write_count
            for back in (1, 2, 17):
                if count >= back:
                    self.read(model.ADDRESS_H + (link << 8) + (count - back) % 256)

    def render(self, actions):
        self.reset()
        self.read(model.ADDRESS_ID)
        for action in actions:
            if action[0] == "load":
                self.words(model.image_words(action[1], action[2], action[3], self.dense_columns))
            elif action[0] == "dense":
                plan = model.schedule(self.dense_columns)
                words = model.dense_words(action[1], action[2], self.dense_columns)
                words = {key: data for key, data in words.items()
                         if key[1] >= plan["first_word"] + 8 * plan["C1"]}
                self.words(words, check_every=13)
            else:
                self.section(action[1], action[2], action[3])
        self.record(OP_END)

    def text(self):
        lines = ["// generated by model/make_cases.py for DENSE_COLUMNS %d, do not edit"
                 % self.dense_columns]
        lines += ["%020x" % word for word in self.records]
        return "\n".join(lines) + "\n"


def file_name(dense_columns):
    return os.path.join(CASE_DIRECTORY, "golden_c%d.hex" % dense_columns)


def build():
    actions = plan()
    files = {}
    expected = None
    for dense_columns in model.DENSE_COLUMNS_ALLOWED:
        case_file = CaseFile(dense_columns)
        case_file.render(actions)
        results = [word for word in case_file.records if word >> 76 == OP_EXPECT]
        if expected is not None and results != expected:
            raise RuntimeError("results differ at DENSE_COLUMNS %d" % dense_columns)
        expected = results
        files[file_name(dense_columns)] = case_file
    return files


def main():
    parser = argparse.ArgumentParser(description="write the golden case files of rich_pid")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in memory and compare with the committed files")
    parser.add_argument("--summary", action="store_true", help="print the tracks by kind")
    arguments = parser.parse_args()

    files = build()
    if arguments.summary:
        case_file = next(iter(files.values()))
        for kind, count in sorted(case_file.tracks.items(), key=lambda item: KINDS[item[0]]):
            print("%-14s %4d" % (kind, count))
        print("%-14s %4d" % ("total", sum(case_file.tracks.values())))
        for path, case_file in files.items():
            print("%s %d records" % (os.path.relpath(path, ROOT), len(case_file.records)))

    failed = False
    for path, case_file in files.items():
        text = case_file.text()
        if arguments.check:
            try:
                with open(path) as stream:
                    same = stream.read() == text
            except OSError:
                same = False
            if not same:
                print("%s differs from the generator" % os.path.relpath(path, ROOT))
                failed = True
        else:
            with open(path, "w") as stream:
                stream.write(text)
    if arguments.check:
        print("case files %s" % ("differ" if failed else "match"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
