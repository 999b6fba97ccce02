#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.dont_write_bytecode = True

from model import packets  # noqa: E402
from model.tasks import task_words  # noqa: E402
from model.walker import EMPTY_TAG, form_tasks  # noqa: E402

MASK40 = (1 << 40) - 1
RECORD_PLANES = 16

# cycles from the TILE packet of the stray case's second tile to the edge where l2_arvalid rises
# for its missing record
STRAY_READ_CYCLES = 529


def fp32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def plane(a, b, c, spare=0):
    return (a & 0xFFFFFFFF) | ((b & 0xFFFFFFFF) << 32) | ((c & 0xFFFFFFFF) << 64) | ((spare & 0xFFFFFFFF) << 96)


def descriptor(count, fp16, junk=0):
    # bits 127:101 of the descriptor are ignored, so they carry junk
    return (count & 0xF) | ((fp16 & 1) << 4) | ((junk & 0x7FFFFFF) << 5)


# tag maps of one tile, 1024 tags in raster order

def mesh(first):
    """Four 16x16 squares, each split on its diagonal into two primitives."""
    tags = []
    for y in range(32):
        for x in range(32):
            square = (y // 16) * 2 + x // 16
            tags.append(first + 2 * square + (0 if x % 16 >= y % 16 else 1))
    return tags


def strips(first):
    """Eight vertical strips, four pixels wide."""
    return [first + x // 4 for y in range(32) for x in range(32)]


def one_pixel_per_quad(tags):
    """Keeps one pixel of every quad, turning with the quad position."""
    kept = [EMPTY_TAG] * 1024
    for quad_y in range(16):
        for quad_x in range(16):
            pixel = (quad_x + quad_y) % 4
            index = (2 * quad_y + pixel // 2) * 32 + 2 * quad_x + pixel % 2
            kept[index] = tags[index]
    return kept


def place(tags, tag, quad_x, quad_y):
    """Covers one whole quad with a tag."""
    for pixel in range(4):
        tags[(2 * quad_y + pixel // 2) * 32 + 2 * quad_x + pixel % 2] = tag
    return tags


def empty():
    return [EMPTY_TAG] * 1024


def quads(placements):
    """Tags from (tag, quad_x, quad_y, mask) placements, the rest empty."""
    tags = empty()
    for tag, quad_x, quad_y, mask in placements:
        for pixel in range(4):
            if mask >> pixel & 1:
                tags[(2 * quad_y + pixel // 2) * 32 + 2 * quad_x + pixel % 2] = tag
    return tags


def triangles(rng, pool, count, background=EMPTY_TAG):
    """Painter's order rasterisation of random triangles at pixel centres."""
    tags = [background] * 1024
    centres_x = np.tile(np.arange(32) + 0.5, 32)
    centres_y = np.repeat(np.arange(32) + 0.5, 32)
    for _ in range(count):
        tag = int(rng.choice(pool))
        size = rng.uniform(4, 40)
        origin = rng.uniform(-4, 36, 2)
        corners = origin + rng.uniform(-size, size, (3, 2))
        inside = np.ones(1024, dtype=bool)
        area = ((corners[1, 0] - corners[0, 0]) * (corners[2, 1] - corners[0, 1])
                - (corners[2, 0] - corners[0, 0]) * (corners[1, 1] - corners[0, 1]))
        if abs(area) < 1:
            continue
        for i in range(3):
            (x0, y0), (x1, y1) = corners[i], corners[(i + 1) % 3]
            edge = (x1 - x0) * (centres_y - y0) - (y1 - y0) * (centres_x - x0)
            inside &= edge * np.sign(area) >= 0
        for index in np.flatnonzero(inside):
            tags[index] = tag
    return tags


# records

def smooth_record(rng, count, fp16, centre=(64.0, 64.0), planes=RECORD_PLANES):
    """A perspective-correct primitive: 1/w and v/w planes in screen pixels."""
    inverse_w = 1.0 / rng.uniform(1.0, 30.0)
    slope = inverse_w * rng.uniform(-0.002, 0.002, 2)
    c = inverse_w - slope[0] * centre[0] - slope[1] * centre[1]
    record = [plane(fp32(slope[0]), fp32(slope[1]), fp32(c),
                    descriptor(count, fp16, int(rng.integers(0, 1 << 27))))]
    for _ in range(1, planes):
        scale = 10.0 ** rng.uniform(-2, 3) if not fp16 else rng.uniform(0.1, 200)
        value = rng.uniform(-scale, scale) * inverse_w
        gradient = rng.uniform(-scale, scale, 2) * inverse_w / 64.0
        c = value - gradient[0] * centre[0] - gradient[1] * centre[1]
        record.append(plane(fp32(gradient[0]), fp32(gradient[1]), fp32(c), int(rng.integers(0, 1 << 32))))
    return record


def raw_record(rng, count, fp16, planes=RECORD_PLANES):
    """Random coefficient patterns, exponents spread wide, some zero or denormal."""
    def pattern():
        choice = rng.integers(0, 10)
        if choice == 0:
            return int(rng.integers(0, 1 << 23)) | (int(rng.integers(0, 2)) << 31)
        exponent = int(rng.integers(60, 200)) if choice < 8 else int(rng.integers(0, 256))
        return (int(rng.integers(0, 2)) << 31) | (exponent << 23) | int(rng.integers(0, 1 << 23))

    record = [plane(pattern(), pattern(), pattern(), descriptor(count, fp16, int(rng.integers(0, 1 << 27))))]
    for _ in range(1, planes):
        record.append(plane(pattern(), pattern(), pattern(), int(rng.integers(0, 1 << 32))))
    return record


class Case:
    """One case file: tag stream, L2 image, bench options and expected shader words."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.lines = [f"# generated by tests/gen_cases.py from the reference model in model/ (case {name}, seed {seed})"]
        self.memory = {}
        self.failing = set()
        self.tiles = 0
        self.parity = 0
        self.epoch = 0
        self.base = 0
        self.length = RECORD_PLANES
        self.option("seed", seed)

    def option(self, name, value):
        self.lines.append(f"option {name} {value}")

    def command(self, text):
        self.lines.append(text)

    def address(self, tag, base=None):
        return ((self.base if base is None else base) + tag * 256) & MASK40

    def store(self, tag, record, base=None):
        address = self.address(tag, base)
        for k, word in enumerate(record):
            self.memory[address + 16 * k] = word
            self.lines.append(f"mem {address + 16 * k:010x} {word:032x}")

    def fail_fill(self, tag, beat, resp=2, base=None):
        address = self.address(tag, base)
        self.failing.add(address)
        self.lines.append(f"rerror {address:010x} {beat} {resp}")

    def early_last(self, tag, beat, extra=None, base=None):
        """RLAST on an early beat, then extra beats on the ID (by default the rest of the record)."""
        address = self.address(tag, base)
        self.failing.add(address)
        if extra is None:
            extra = self.length - 1 - beat
        self.lines.append(f"rlast {address:010x} {beat} {extra}")

    def stray(self, tag, cycles):
        """A beat with RLAST on the ID of the read of tag while its address waits, and l2_arready
        high again cycles after it. The beat belongs to no read, so the record is not failing."""
        self.lines.append(f"stray {self.address(tag):010x} {cycles}")

    def stray_ahead(self, tag, read_id, offset, lead):
        """A beat with RLAST on read_id, taken offset cycles after the next TILE packet, lead edges
        before l2_arvalid rises for the read of tag on that ID."""
        self.lines.append(f"stray_ahead {self.address(tag):010x} {read_id} {offset} {lead}")

    def slow(self, tag, cycles, base=None):
        self.lines.append(f"slow {self.address(tag, base):010x} {cycles}")

    def beat(self, beat, error=False):
        ctrl, data = beat
        self.lines.append(f"beat {ctrl} {data:016x} {1 if error else 0}")

    def expected(self, tags, x, y):
        """Expected words of a tile in formation order, the tile-end marker left out."""
        result = []
        for task in form_tasks(tags, self.parity)[:-1]:
            address = self.address(task["tag"])
            record = [self.memory[(address + 16 * k) & MASK40] for k in range(self.length)]
            words, _ = task_words(task, record, self.length, x, y, 1 if address in self.failing else 0)
            result.append((task, words))
        return result

    def tile(self, tags, x, y, inserted=None, beats=256):
        """Registers the tile's expected words, then sends it; inserted maps a beat number to extra beats.

        With fewer beats the tile is cut short, to be dropped by a reset."""
        index = self.tiles
        tasks = self.expected(tags, x, y)
        self.lines.append(f"tile {index} {self.parity} {x} {y} {self.base:010x} {self.length} {self.epoch} {len(tasks)}")
        for order, (_task, words) in enumerate(tasks):
            self.lines.append(f"task {order} {len(words)}")
            self.lines.extend(f"w {word:032x}" for word in words)
        self.beat(packets.tile(x, y))
        for number, beat in enumerate(packets.tile_beats(tags)[:beats]):
            for extra, error in (inserted or {}).get(number, []):
                self.beat(extra, error)
            self.beat(beat)
        self.tiles += 1
        self.parity ^= 1
        return index, tasks

    def set_base(self, address):
        self.beat(packets.base(address))
        self.base = address & 0xFFFFFFFF00
        self.epoch += 1

    def set_length(self, planes):
        self.beat(packets.length(planes))
        self.length = planes
        self.epoch += 1

    def invalidate(self):
        self.beat(packets.invalidate())
        self.epoch += 1

    def reset(self, cycles=10, probe=0):
        self.command(f"reset {cycles} {probe}")
        self.parity = 0
        self.base = 0
        self.length = RECORD_PLANES
        self.epoch += 1

    def write(self, folder):
        self.command("end")
        (folder / f"{self.name}.txt").write_text("\n".join(self.lines) + "\n")


# cases

def workload():
    case = Case("workload", 1)
    case.option("latency", 60)
    for tag in range(0x10, 0x18):
        case.store(tag, smooth_record(case.rng, 8, 0, (112.0, 112.0)))
    positions = [(3, 3), (4, 3), (3, 4), (4, 4), (5, 4)]
    for x, y in positions:
        case.tile(mesh(0x10), x, y)
    case.command("measure tile_cycles 0 4")
    case.command("mark_end workload_begin_ns 0")
    case.command("mark_end workload_end_ns 4")
    return case


def strips_case():
    case = Case("strips", 2)
    case.option("latency", 60)
    for tag in range(0x100, 0x108):
        case.store(tag, smooth_record(case.rng, 8, 0, (600.0, 200.0)))
    for x, y in [(18, 6), (19, 6), (20, 6), (18, 7), (19, 7)]:
        case.tile(strips(0x100), x, y)
    case.command("measure strips_tile_cycles 0 4")
    return case


def partial():
    case = Case("partial", 3)
    case.option("latency", 60)
    for tag in range(0x40, 0x48):
        case.store(tag, smooth_record(case.rng, 2, 0, (300.0, 300.0)))
    case.tile(one_pixel_per_quad(mesh(0x40)), 9, 9)
    case.command("wait done 0")
    for x, y in [(9, 10), (10, 9), (10, 10), (11, 9)]:
        case.tile(one_pixel_per_quad(mesh(0x40)), x, y)
        case.command("pace 2600")
    case.command("mark_end partial_begin_ns 1")
    case.command("mark_end partial_end_ns 4")
    return case


def idle():
    case = Case("idle", 4)
    case.option("latency", 30)
    case.store(0x20, smooth_record(case.rng, 2, 0, (1000.0, 1000.0)))
    case.store(0x21, smooth_record(case.rng, 2, 1, (1000.0, 1000.0)))
    case.command("idle 200")
    case.command("mark idle_begin_ns")
    case.command("idle 3000")
    case.command("mark idle_end_ns")

    # one quad from an idle block, then the same tags as hits into an idle pipeline
    case.tile(quads([(0x20, 5, 7, 0xF)]), 31, 31)
    case.command("wait done 0")
    case.tile(quads([(0x21, 9, 2, 0x6)]), 31, 32)
    case.command("wait done 0")
    for name, tag in [("first_word_cycles", 0x20), ("first_word_fp16", 0x21)]:
        case.command("idle 300")
        case.command(f"probe {name}")
        case.tile(quads([(tag, 15, 15, 0xF)]), 32, 31)
        case.command("wait done 0")
    case.command("same first_word_cycles first_word_fp16")
    case.command("idle 500")
    return case


def misses():
    case = Case("misses", 5)
    case.option("latency", 50)
    case.option("jitter", 40)
    case.option("interleave", 1)
    pool = list(range(0x200, 0x228))
    for tag in pool:
        count = int(case.rng.integers(1, 16))
        case.store(tag, smooth_record(case.rng, count, int(tag % 3 == 0), (700.0, 500.0)))

    # cold tiles with interleaved fills, FP16 and FP32
    case.tile(triangles(case.rng, pool, 40), 21, 15)
    case.tile(triangles(case.rng, pool, 40), 22, 15)
    case.command("wait done 0")

    # an error response: the fill's tasks carry the error bit
    case.reset()
    case.fail_fill(0x201, 2, 2)
    case.fail_fill(0x202, 0, 3)
    case.fail_fill(0x20B, RECORD_PLANES - 1, 2)
    layout = triangles(case.rng, [0x200, 0x201, 0x202, 0x203], 12)
    for number, tag in enumerate((0x201, 0x202, 0x20B)):
        place(layout, tag, 15, 13 + number)
    case.tile(layout, 2, 2)
    case.command("wait done 0")

    # a beat on an ID without an outstanding read
    case.reset()
    case.command("spurious 2")
    case.tile(triangles(case.rng, pool[:12], 20), 3, 2)
    case.command("wait done 0")

    # descriptor with N of 0
    case.reset()
    zero = smooth_record(case.rng, 0, 0, (100.0, 100.0))
    case.store(0x230, zero)
    case.tile(place(triangles(case.rng, [0x230, 0x204, 0x205], 10), 0x230, 7, 7), 4, 2)
    case.command("wait done 0")

    # N above the record length, and RLAST on an early beat
    case.reset()
    case.set_length(8)
    case.store(0x231, smooth_record(case.rng, 12, 1, (100.0, 100.0)))
    case.store(0x232, smooth_record(case.rng, 15, 0, (100.0, 100.0)))
    layout = triangles(case.rng, [0x231, 0x232, 0x206, 0x207], 10)
    case.tile(place(place(layout, 0x231, 0, 15), 0x232, 1, 15), 5, 2)
    case.command("wait done 0")
    case.reset()
    case.early_last(0x208, 3)
    case.tile(place(triangles(case.rng, [0x208, 0x209, 0x20A], 10), 0x208, 8, 8), 6, 2)
    return case


def replay():
    case = Case("replay", 6)
    case.option("latency", 400)
    case.option("progress", 4000)
    pool = list(range(0x300, 0x320))
    for tag in pool:
        case.store(tag, smooth_record(case.rng, int(case.rng.integers(1, 4)), int(tag & 1), (64.0, 64.0)))
    resident = set()

    # cold tile with 24 primitives, one row of quads each
    layout = [(pool[i], x, i % 16, 0xF) for i in range(24) for x in range(8 * (i // 16), 8 * (i // 16) + 8)]
    case.tile(quads(layout), 1, 1)
    resident.update(pool[:24])
    case.command("wait done 0")

    # hits behind misses: the first quads miss, the rest hit
    fresh = pool[24:28]
    for tag in fresh:
        case.slow(tag, 1200)
    layout = [(fresh[i], x, i, 0xF) for i in range(4) for x in range(4)]
    layout += [(pool[i], x, 4 + i, 0xF) for i in range(8) for x in range(12)]
    index, tasks = case.tile(quads(layout), 1, 2)
    first_miss = next(order for order, (task, _) in enumerate(tasks) if task["tag"] not in resident)
    last_hit = max(order for order, (task, _) in enumerate(tasks) if task["tag"] in resident)
    case.command(f"before {index} {last_hit} {first_miss}")
    resident.update(fresh)
    case.command("wait done 0")

    # one primitive missing twice in a row behind a backlog of hits
    case.option("latency", 150)
    twice = pool[28]
    layout = [(pool[i], x, i, 0xF) for i in range(6) for x in range(16)]
    layout += [(twice, x, 6, 0xF) for x in range(16)]
    layout += [(pool[29], x, 7, 0xF) for x in range(8)] + [(pool[30], x, 7, 0xF) for x in range(8, 16)]
    case.tile(quads(layout), 1, 3)
    case.command("wait done 0")

    # last task of a tile misses with a long latency, then an empty tile and one of the same parity
    late = pool[31]
    case.slow(late, 1500)
    case.option("latency", 40)
    layout = [(pool[i], x, i, 0xF) for i in range(4) for x in range(16)] + [(late, 15, 15, 0x1)]
    case.tile(quads(layout), 1, 4)
    case.tile(empty(), 1, 5)
    case.tile(quads([(pool[0], 3, 3, 0xF)]), 1, 6)
    case.command("wait done 0")

    # more primitives than slots: victims wrap around and evicted records are fetched again
    case.option("unique_fetch", 0)
    case.option("latency", 30)
    case.set_length(2)
    many = list(range(0x800, 0x880))
    for tag in many:
        case.store(tag, smooth_record(case.rng, 1, int(tag & 1), (64.0, 64.0), planes=2))
    case.tile(quads([(tag, i % 16, i // 16, 0xF) for i, tag in enumerate(many)]), 2, 1)
    case.tile(quads([(tag, i % 16, i // 16, 0x9) for i, tag in enumerate(many[:48])]), 2, 2)
    case.command("wait done 0")
    victim_lap(case)
    return case


def victim_lap(case):
    """Brings the victim pointer round to the ready slot of a task that still waits in the queue."""
    case.reset()
    case.option("unique_fetch", 1)
    case.option("latency", 40)
    case.set_length(4)
    resident = list(range(0x900, 0x940))
    shared = 0x940
    waiting = list(range(0x941, 0x94F))
    fresh = list(range(0x950, 0x95C))
    for tag in resident:
        case.store(tag, smooth_record(case.rng, 1, 0, (64.0, 64.0), planes=4))
    for tag in [shared] + waiting + fresh:
        case.store(tag, smooth_record(case.rng, int(case.rng.integers(1, 4)), int(tag & 1), (64.0, 64.0), planes=4))

    # every slot filled in order, resident[i] in slot i, with the pointer back on slot 0
    case.tile(quads([(tag, i % 16, i // 16, 0xF) for i, tag in enumerate(resident)]), 4, 1)
    case.command("wait done 0")

    # A miss between hits on the two slots at the pointer moves the pointer by three slots. The
    # first hit's slot is pinned while the hit is in C2 and the sequencer, the miss skips the slot
    # that the second hit matches in C1, and then takes the third. The walker hands a task on four
    # primitives after its own quad, so the eight empty quads in a group hold back the first hit of
    # the group before it. That hit then reaches C2 once the start interval of the hit ahead of it
    # is over and starts in the cycle it enters, which the skip needs.
    spacer = [None] * 8
    first = [shared]
    for group in range(14):
        first += [resident[3 * group + 1]] + spacer + [waiting[group], resident[3 * group + 2]]

    # The shared primitive's second task is queued while its fill is out, and the fill ends about
    # 80 cycles later. The queue then empties down to the last miss, whose fill takes 600 cycles,
    # and the second task waits behind it with its slot ready. The spacer and the four hits at the
    # end carry the last group out of the walker in time.
    first += [shared] + spacer + [resident[1], resident[2], resident[4], resident[5]]
    case.slow(shared, 230)
    case.slow(waiting[-1], 600)
    case.tile(quads([(tag, i % 16, i // 16, 0xF) for i, tag in enumerate(first) if tag is not None]), 4, 2)

    # The 80 empty quads leave time for the queue to empty. The groups then move the pointer from
    # slot 43 to slot 63, so the next fresh miss finds slot 0 just after the pointer, pinned only
    # by the waiting task, and must take slot 1.
    second = [None] * 80
    for group in range(7):
        second += [resident[43 + 3 * group]] + spacer + [fresh[group], resident[44 + 3 * group]]
    second += [fresh[7]] + spacer + fresh[8:]
    case.tile(quads([(tag, i % 16, i // 16, 0xF) for i, tag in enumerate(second) if tag is not None]), 4, 3)


def backpressure():
    case = Case("backpressure", 7)
    case.option("latency", 30)
    case.option("jitter", 60)
    case.option("interleave", 1)
    case.option("sh_ready", 35)
    case.option("arready", 50)
    case.option("gap", 30)
    for tag in range(0x400, 0x408):
        case.store(tag, smooth_record(case.rng, 4, 0, (500.0, 40.0)))
    pool = list(range(0x410, 0x430))
    for tag in pool:
        case.store(tag, smooth_record(case.rng, int(case.rng.integers(1, 9)), int(case.rng.integers(0, 2)), (500.0, 40.0)))
    case.tile(mesh(0x400), 15, 1)
    case.tile(mesh(0x400), 16, 1)
    case.tile(triangles(case.rng, pool, 30), 15, 2)

    # shader port stopped while more tiles arrive
    case.command("idle 200")
    case.command("stall 3000")
    case.tile(triangles(case.rng, pool, 30), 16, 2)
    case.tile(mesh(0x400), 17, 2)
    case.option("sh_ready", 60)
    case.tile(triangles(case.rng, pool, 30), 17, 3)
    room_edge(case)
    return case


def room_edge(case):
    """A hit of three FP32 quads that meets one word less room than it needs.

    Eight varyings give tasks of 33 words for four quads, 17 for two and 25 for three. With the
    shader port stopped, the first seven tasks of four quads fill one buffer to 231 words. The
    eighth does not fit and goes to the other buffer, and the first buffer goes to the read port,
    which cannot release it while the port is stopped. Five more tasks of four quads and the two
    tasks of two quads leave the second buffer 24 words of room: one less than the task of three
    quads needs, and more than twice its varyings. That task waits in C2 until the first buffer is
    released."""
    case.command("wait done 0")
    case.option("sh_ready", 100)
    case.option("arready", 100)
    case.option("gap", 0)
    case.option("jitter", 0)
    long_run, first_pair, second_pair, three = 0x440, 0x441, 0x442, 0x443
    for tag in (long_run, first_pair, second_pair, three):
        case.store(tag, smooth_record(case.rng, 8, 0, (700.0, 100.0)))

    # the four records resident, and both buffers empty again
    case.tile(quads([(tag, i, 0, 0xF) for i, tag in enumerate((long_run, first_pair, second_pair, three))]), 18, 3)
    case.command("wait done 0")
    case.command("idle 100")

    # 13 tasks of four quads in the first 52 quads, then the tasks of two, two and three quads,
    # which stay open to the end of the tile and leave in that order
    layout = [(long_run, i % 16, i // 16, 0xF) for i in range(52)]
    layout += [(first_pair, 4, 3, 0xF), (first_pair, 5, 3, 0xF), (second_pair, 6, 3, 0xF), (second_pair, 7, 3, 0xF)]
    layout += [(three, 8, 3, 0xF), (three, 9, 3, 0xF), (three, 10, 3, 0xF)]
    case.command("stall 3000")
    case.tile(quads(layout), 19, 3)


def control():
    case = Case("control", 8)
    case.option("latency", 80)
    tags = list(range(0x10, 0x18))
    other = 0x12_3456_7800
    top = 0xFF_FFFF_F000
    for tag in tags:
        case.store(tag, smooth_record(case.rng, 3, int(tag & 1), (100.0, 100.0)))
        case.store(tag, smooth_record(case.rng, 3, int(tag & 1), (100.0, 100.0)), other)
        case.store(tag, smooth_record(case.rng, 3, 0, (100.0, 100.0)), top)
    for tag in range(0x20, 0x24):
        case.store(tag, smooth_record(case.rng, 1, 0, (100.0, 100.0)))

    # configuration between tiles while earlier tiles are in flight
    case.tile(mesh(0x10), 1, 1)
    case.tile(mesh(0x10), 2, 1)
    case.set_base(other)
    case.tile(mesh(0x10), 3, 1)
    case.set_length(6)
    case.tile(mesh(0x10), 4, 1)
    case.invalidate()
    case.command("wait ready 0")
    for tag in tags:
        case.store(tag, smooth_record(case.rng, 3, int(tag & 1), (100.0, 100.0)))
    case.tile(mesh(0x10), 5, 1)
    case.set_base(top)
    case.set_length(16)
    case.tile(mesh(0x10), 6, 1)
    case.set_base(0)
    case.set_length(2)
    case.tile(quads([(0x20 + i, 4 * i, 4 * i, 0xF) for i in range(4)]), 7, 1)
    case.command("wait done 0")
    case.command("idle 100")
    case.set_length(16)
    case.invalidate()
    case.tile(quads([(0x20, 1, 1, 0xF)]), 8, 1)
    case.command("wait done 0")

    # rejected packets, each after a reset of its own
    rejected = [
        ("inside", packets.base(other)),
        ("inside", packets.tile(9, 9)),
        ("between", packets.control(0)),
        ("between", packets.control(7)),
        ("between", packets.length(17)),
        ("between", packets.length(1)),
        ("between", packets.data_beat([0x10, 0x11, 0x12, 0x13])),
    ]
    for where, beat in rejected:
        case.reset()
        if where == "inside":
            case.tile(mesh(0x10), 10, 10, {100: [(beat, True)]})
        else:
            case.beat(beat, True)
            case.tile(mesh(0x10), 10, 11)
        case.command("wait done 0")

    # configuration packets into an idle block, then R beats with no outstanding read
    case.reset()
    configuration_when_idle(case)
    case.reset()
    stray_beats(case)
    case.reset()
    reused_ids(case)
    return case


def reset_case():
    case = Case("reset", 9)
    case.option("latency", 300)
    pool = list(range(0x500, 0x518))
    for tag in pool:
        case.store(tag, smooth_record(case.rng, 2, 0, (200.0, 200.0)))

    # four reads outstanding, a TILE packet on the first reset edge, and an R beat on the ID of one
    # of those reads in the first cycle after reset
    case.tile(quads([(pool[i], i % 16, i // 16, 0xF) for i in range(24)]), 6, 6)
    case.command("wait reads 4")
    case.reset(10, 1)
    case.command("spurious 0")
    case.tile(mesh(0x500), 6, 7)
    case.command("wait done 0")

    # units idle and gated
    case.command("idle 400")
    case.reset(8, 1)
    case.tile(mesh(0x508), 7, 7)
    case.command("wait done 0")

    # read data flowing
    case.option("latency", 20)
    case.tile(triangles(case.rng, pool, 20), 8, 7)
    case.command("wait rvalid 0")
    case.reset(12, 0)
    case.tile(mesh(0x500), 8, 8)
    case.command("wait done 0")

    # shader words flowing
    case.option("sh_ready", 50)
    case.tile(mesh(0x500), 9, 8)
    case.command("wait sh_valid 0")
    case.reset(9, 1)
    case.option("sh_ready", 100)
    case.tile(mesh(0x508), 9, 9)
    case.command("wait done 0")

    # tag stream cut in the middle of a tile, with the tile before it still on the shader port
    case.tile(mesh(0x500), 10, 9)
    case.tile(mesh(0x508), 11, 9, beats=100)
    case.reset(8, 1)
    case.tile(mesh(0x508), 11, 9)
    return case


def reciprocal():
    case = Case("reciprocal", 10)
    corners = [0x00000000, 0x80000000, 0x00800000, 0x00800001, 0x80800000, 0x00FFFFFF, 0x3F800000, 0x3F800001,
               0x3F7FFFFF, 0x3FFFFFFF, 0x40000000, 0x40000001, 0xBF800000, 0xBFC00000, 0x40400000, 0x3EAAAAAB,
               0x7E800000, 0x7E800001, 0x7E7FFFFF, 0x7F000000, 0x7F7FFFFF, 0xFE800000, 0x7F800000, 0xFF800000,
               0x0F800000, 0x0F7FFFFF, 0x10000001, 0x5F000000, 0x5EFFFFFF, 0x33800000, 0xC1200000, 0x3DCCCCCD]
    varyings = [fp32(1.0), fp32(-3.0), 0x7F000000, 0x00800000, 0x00000000, 0x7F800000, fp32(65504.0), fp32(1.0e-5)]
    tags = []
    for i, inverse_w in enumerate(corners):
        for fp16 in (0, 1):
            tag = 0x600 + 2 * i + fp16
            record = [plane(0, 0, inverse_w, descriptor(len(varyings), fp16))]
            record += [plane(0, 0, value, 0) for value in varyings]
            record += [plane(0, 0, 0, 0)] * (RECORD_PLANES - len(record))
            case.store(tag, record)
            tags.append(tag)
    case.option("unique_fetch", 1)
    for half in range(2):
        chosen = tags[32 * half:32 * half + 32]
        layout = [(chosen[i], 2 * (i % 8) + 1, 4 * (i // 8) + 1, 0xF) for i in range(32)]
        case.tile(quads(layout), 40 + half, 40)
    case.command("wait done 0")

    # a sum that cancels below the smallest normal at pixel centre x = 320.5, as 1/w and as a varying
    case.reset()
    tiny_a = 0x00C00000
    tiny_c = fp32(-480.6875 * 2.0 ** -126)
    record = [plane(tiny_a, 0, tiny_c, descriptor(2, 0)), plane(tiny_a, 0, tiny_c, 0), plane(0, 0, fp32(2.0), 0)]
    case.store(0x680, record + [plane(0, 0, 0, 0)] * (RECORD_PLANES - len(record)))
    record = [plane(0, 0, fp32(0.5), descriptor(2, 1)), plane(tiny_a, 0, tiny_c, 0), plane(tiny_a, 0, fp32(1.0), 0)]
    case.store(0x681, record + [plane(0, 0, 0, 0)] * (RECORD_PLANES - len(record)))
    case.tile(quads([(0x680, 0, 0, 0xF), (0x681, 0, 1, 0xF)]), 10, 0)
    return case


def random_case():
    case = Case("random", 11)
    rng = case.rng
    case.option("unique_fetch", 0)
    pool = list(range(0x700, 0x760))
    bases = [0, 0x3F_0000_0000, int(rng.integers(0, 1 << 32)) << 8]
    for base in bases:
        for tag in pool:
            count = int(rng.integers(1, 16))
            if rng.random() < 0.3:
                record = raw_record(rng, count, int(rng.integers(0, 2)))
            else:
                record = smooth_record(rng, count, int(rng.integers(0, 2)), (2000.0, 1000.0))
            case.store(tag, record, base)
    for step in range(6):
        case.option("latency", int(rng.integers(5, 120)))
        case.option("jitter", int(rng.integers(0, 80)))
        case.option("interleave", int(rng.integers(0, 2)))
        case.option("sh_ready", int(rng.choice([100, 80, 50])))
        case.option("arready", int(rng.choice([100, 70, 40])))
        case.option("gap", int(rng.choice([0, 10, 40])))
        if step:
            case.set_base(bases[int(rng.integers(0, 3))])
            case.set_length(int(rng.integers(2, 17)))
        for _ in range(2):
            layout = triangles(rng, rng.choice(pool, int(rng.integers(2, 40)), replace=False), int(rng.integers(3, 60)),
                               int(rng.choice(pool)) if rng.random() < 0.3 else EMPTY_TAG)
            case.tile(layout, int(rng.integers(0, 128)), int(rng.integers(0, 128)))
    return case


def configuration_when_idle(case):
    case.option("latency", 40)
    other = 0x100
    for tag in (0x30, 0x40):
        case.store(tag, smooth_record(case.rng, 2, 0, (100.0, 100.0)))
        case.store(tag, smooth_record(case.rng, 2, 1, (100.0, 100.0)), other)
    layout = quads([(0x30, 3, 3, 0xF), (0x40, 4, 3, 0xF)])
    case.tile(layout, 1, 1)
    case.command("wait done 0")

    # each configuration packet into an idle block, with time to settle after it
    case.command("idle 50")
    case.invalidate()
    case.command("idle 50")
    case.set_length(16)
    case.command("idle 50")
    case.set_base(other)
    case.command("idle 50")
    case.tile(layout, 2, 1)
    case.command("wait done 0")


def stray_beats(case):
    case.option("latency", 40)
    cached = [0x100, 0x200, 0x300, 0x400]
    missing = 0x1000
    for tag in cached + [missing]:
        case.store(tag, smooth_record(case.rng, 15, 0, (100.0, 100.0)))
    first = [(cached[i % 4], i, 0, 0xF) for i in range(8)]
    second = list(first)
    second[5] = (missing, 5, 0, 0xF)

    # a beat on the ID of a read whose address waits for l2_arready
    case.tile(quads(first), 1, 1)
    case.command("wait done 0")
    case.stray(missing, 20)
    case.tile(quads(second), 2, 1)
    case.command("wait done 0")

    # a beat on the ID one edge before l2_arvalid rises for its read, and at that edge
    for lead in (1, 0):
        case.reset()
        case.tile(quads(first), 1, 1)
        case.command("wait done 0")
        case.stray_ahead(missing, 0, STRAY_READ_CYCLES - lead, lead)
        case.tile(quads(second), 2, 1)
        case.command("wait done 0")


def reused_ids(case):
    case.option("latency", 300)
    cached = [0x500, 0x501, 0x502, 0x503]
    first, second = 0x510, 0x511
    for tag in cached + [first, second]:
        case.store(tag, smooth_record(case.rng, 2, 0, (100.0, 100.0)))

    # Quad 100 misses first, its address waits and takes a stray beat, and quad 103 misses next.
    # Taking the stray beat as the first read's end would free the ID while the subordinate still
    # owes that read, and the next read on the ID would be filled with its record.
    row = [(cached[i % 4], i, 6, 0xF) for i in range(16)]
    case.tile(quads(row), 3, 3)
    case.command("wait done 0")
    row[4] = (first, 4, 6, 0xF)
    row[7] = (second, 7, 6, 0xF)
    case.stray(first, 20)
    case.tile(quads(row), 4, 3)
    case.command("wait done 0")

    # Five reads, the first going out well ahead of the others. It ends with an early RLAST and two
    # more beats on its ID once the other four have taken the remaining IDs or wait for one, so the
    # next read goes out on that ID while those beats are in the R buffer.
    case.reset()
    case.option("latency", 40)
    reads = list(range(0x600, 0x605))
    for tag in reads:
        case.store(tag, smooth_record(case.rng, int(case.rng.integers(1, 8)), int(tag & 1), (100.0, 100.0)))
    case.slow(reads[0], 300)
    for tag in reads[1:]:
        case.slow(tag, 600)
    case.early_last(reads[0], 5, 2)
    case.tile(quads([(tag, i, 0, 0xF) for i, tag in enumerate(reads)]), 5, 3)


CASES = {
    "workload": workload,
    "strips": strips_case,
    "partial": partial,
    "idle": idle,
    "misses": misses,
    "replay": replay,
    "backpressure": backpressure,
    "control": control,
    "reset": reset_case,
    "reciprocal": reciprocal,
    "random": random_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        CASES[name]().write(arguments.out)


if __name__ == "__main__":
    main()
