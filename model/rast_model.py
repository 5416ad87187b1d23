#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rast_model.py
# Reference model of the Lairg-RAST rasterizer
# -----------------------------------------------------------------------------

import argparse
import collections
import itertools
import os
import sys
import time

WIDTH = 256
HEIGHT = 256
WORDS_PER_ROW = WIDTH // 4
FRAME_CYCLES = 4096
FIFO_DEPTH = 1024
HASH_COLUMNS = (1, 3, 6, 12)

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------

def hash_row(y, columns=HASH_COLUMNS):
    value = 0
    for bit in range(4):
        if (y >> bit) & 1:
            value ^= columns[bit]
    return value


def word_bank(xw, y, columns=HASH_COLUMNS):
    return (xw & 15) ^ hash_row(y & 15, columns)


def word_location(xw, y, columns=HASH_COLUMNS):
    bank = word_bank(xw, y, columns)
    return bank & 3, bank >> 2, (xw >> 4) * 256 + y


def frame_word(part_id, frame_cycle):
    y = frame_cycle >> 4
    group = frame_cycle & 15
    h = hash_row(y & 15)
    xw = 4 * group + (part_id ^ (h & 3))
    bank = (group & 3) ^ (h >> 2)
    address = (group >> 2) * 256 + y
    return xw, y, bank, address


# -----------------------------------------------------------------------------
# Segment steps
# -----------------------------------------------------------------------------

def segment_steps(x0, y0, x1, y1):
    """Yield the pixels (x, y, weight) of every step, after clipping."""
    dx = x1 - x0
    dy = y1 - y0
    x_major = abs(dx) >= abs(dy)
    if x_major:
        major0, major1, minor0, major_delta, minor_delta = x0, x1, y0, dx, dy
    else:
        major0, major1, minor0, major_delta, minor_delta = y0, y1, x0, dy, dx

    column0 = major0 >> 4
    column1 = major1 >> 4
    count = abs(column1 - column0)

    # one step with slope 0 inside a single major column
    if count == 0:
        count = 1
        sign = 1
        increment = 0
        position = minor0 * 65536
    else:
        sign = 1 if column1 > column0 else -1
        slope = abs(minor_delta) * 65536 // abs(major_delta)
        slope_sign = (minor_delta > 0) - (minor_delta < 0)
        offset = sign * (16 * column0 + 8 - major0)
        position = minor0 * 65536 + slope_sign * slope * offset
        increment = slope_sign * slope * 16

    for k in range(count):
        column = column0 + sign * k
        centred = position - 8 * 65536
        lower = centred >> 20
        fraction = (centred >> 16) & 15
        assert 0 <= column <= 255 and -1 <= lower <= 255
        pixels = []
        for minor, weight in ((lower, 15 - fraction), (lower + 1, fraction)):
            if weight == 0 or minor < 0 or minor > 255:
                continue
            if x_major:
                pixels.append((column, minor, weight))
            else:
                pixels.append((minor, column, weight))
        yield pixels
        position += increment


def segment_updates(x0, y0, x1, y1):
    """Word updates that close at each step when successive steps are merged."""
    step_words = [{(x >> 2, y) for x, y, _ in pixels} for pixels in segment_steps(x0, y0, x1, y1)]
    updates = []
    for k, words in enumerate(step_words):
        following = step_words[k + 1] if k + 1 < len(step_words) else set()
        updates.append(sorted(words - following))

    # a word is never re-entered once left, so each closes once
    closed = [word for step in updates for word in step]
    assert len(closed) == len(set(closed))
    return updates


# -----------------------------------------------------------------------------
# Raster
# -----------------------------------------------------------------------------

class Raster:
    """Raster, registers and trace state as seen at the ports."""

    def __init__(self):
        self.pixels = bytearray(WIDTH * HEIGHT)
        self.gain = 1
        self.persist = 255
        self.draw = True
        self.display = True
        self.decay = True
        self.previous = None
        self.samples = 0
        self.segments = 0
        self.steps = 0
        self.updates = 0
        self.frames = 0

    def clear(self):
        self.pixels = bytearray(WIDTH * HEIGHT)
        self.previous = None

    # samples leave the FIFO in order, and DRAW is taken as each one leaves
    def sample(self, x, y):
        self.samples += 1
        if not self.draw:
            self.previous = None
            return
        if self.previous is not None:
            self.segment(self.previous[0], self.previous[1], x, y)
        self.previous = (x, y)

    def segment(self, x0, y0, x1, y1):
        self.segments += 1
        for pixels in segment_steps(x0, y0, x1, y1):
            self.steps += 1
            for x, y, weight in pixels:
                index = y * WIDTH + x
                self.pixels[index] = min(255, self.pixels[index] + weight * self.gain)
        self.updates += sum(len(step) for step in segment_updates(x0, y0, x1, y1))

    def word(self, xw, y):
        base = y * WIDTH + 4 * xw
        value = 0
        for lane in range(4):
            value |= self.pixels[base + lane] << (8 * lane)
        return value

    def words(self):
        return [self.word(xw, y) for y in range(HEIGHT) for xw in range(WORDS_PER_ROW)]

    def frame(self):
        """Return the 4,096 disp_data words, then scale the raster."""
        self.frames += 1
        output = []
        for frame_cycle in range(FRAME_CYCLES):
            y = frame_cycle >> 4
            base = y * WIDTH + 16 * (frame_cycle & 15)
            value = 0
            for j in range(16):
                value |= self.pixels[base + j] << (8 * j)
            output.append(value)
        if self.decay:
            scale = self.persist + 1
            self.pixels = bytearray(v * scale // 256 for v in self.pixels)
        return output


# -----------------------------------------------------------------------------
# Hash check
# -----------------------------------------------------------------------------

def diagonal_worst(table):
    """Largest count of one bank in 16 consecutive words of either diagonal."""

    # with both indices taken mod 16, a window depends only on y - x or y + x
    worst = 0
    for offset in range(16):
        rising = collections.Counter(u ^ table[(u + offset) & 15] for u in range(16))
        falling = collections.Counter(u ^ table[(offset - u) & 15] for u in range(16))
        worst = max(worst, max(rising.values()), max(falling.values()))
    return worst


def invertible(columns):
    span = {0}
    for column in columns:
        if column in span:
            return False
        span |= {value ^ column for value in span}
    return True


def check_hash(columns, search):
    failures = []

    def report(name, ok, figure):
        print(f"  {name:<44} {figure:<28} {'ok' if ok else 'FAIL'}")
        if not ok:
            failures.append(name)

    print(f"Hash columns {','.join(str(c) for c in columns)} on y[3:0]")

    # rows, every start, wrapping
    worst = 16
    for y in range(HEIGHT):
        for start in range(WORDS_PER_ROW):
            banks = {word_bank((start + i) % WORDS_PER_ROW, y, columns) for i in range(16)}
            worst = min(worst, len(banks))
    report("16 consecutive words of a row", worst == 16, f"min {worst} banks")

    # columns, every start, wrapping
    worst = 16
    for xw in range(WORDS_PER_ROW):
        for start in range(HEIGHT):
            banks = {word_bank(xw, (start + i) % HEIGHT, columns) for i in range(16)}
            worst = min(worst, len(banks))
    report("16 consecutive words of a column", worst == 16, f"min {worst} banks")

    # Wu step and horizontal neighbours
    same = sum(word_bank(xw, y, columns) == word_bank(xw, y + 1, columns)
               for xw in range(WORDS_PER_ROW) for y in range(HEIGHT - 1))
    report("vertical neighbours (Wu step)", same == 0, f"{same} pairs share a bank")
    same = sum(word_bank(xw, y, columns) == word_bank(xw + 1, y, columns)
               for xw in range(WORDS_PER_ROW - 1) for y in range(HEIGHT))
    report("horizontal neighbours", same == 0, f"{same} pairs share a bank")

    # word diagonals, every start, wrapping
    for direction, name in ((1, "rising"), (-1, "falling")):
        histogram = collections.Counter()
        for xw in range(WORDS_PER_ROW):
            for y in range(HEIGHT):
                counts = collections.Counter(
                    word_bank((xw + i) % WORDS_PER_ROW, (y + direction * i) % HEIGHT, columns)
                    for i in range(16))
                histogram[max(counts.values())] += 1
        worst = max(histogram)
        spread = ", ".join(f"{histogram[k]} at {k}" for k in sorted(histogram))
        report(f"16 diagonal words, {name}", worst <= 2, f"max {worst} ({spread})")

    # 4 x 4 blocks of words, every start
    worst = 16
    for xw in range(WORDS_PER_ROW):
        for y in range(HEIGHT):
            banks = {word_bank((xw + i) % WORDS_PER_ROW, (y + j) % HEIGHT, columns)
                     for i in range(4) for j in range(4)}
            worst = min(worst, len(banks))
    print(f"  {'4 x 4 words, any start (figure)':<44} min {worst} banks")

    # bijection of pixels to partition, bank, address and lane
    locations = set()
    in_range = True
    for y in range(HEIGHT):
        for x in range(WIDTH):
            partition, bank, address = word_location(x >> 2, y, columns)
            in_range &= partition < 4 and bank < 4 and address < 1024
            locations.add((partition, bank, address, x & 3))
    report("pixel to (partition, bank, address, lane)", in_range and len(locations) == WIDTH * HEIGHT,
           f"{len(locations)} distinct")

    # frame cycles, and the per-partition frame address sequence
    distinct = True
    matches = True
    visited = set()
    for frame_cycle in range(FRAME_CYCLES):
        y = frame_cycle >> 4
        partitions = {word_location(4 * (frame_cycle & 15) + i, y, columns)[0] for i in range(4)}
        distinct &= len(partitions) == 4
        if columns == HASH_COLUMNS:
            for part_id in range(4):
                xw, row, bank, address = frame_word(part_id, frame_cycle)
                matches &= word_location(xw, row) == (part_id, bank, address)
                matches &= 4 * (frame_cycle & 15) <= xw < 4 * (frame_cycle & 15) + 4
                visited.add((part_id, bank, address))
    report("4 words of a frame cycle, 4 partitions", distinct, "")
    if columns == HASH_COLUMNS:
        report("frame sequence of each partition", matches and len(visited) == 16384,
               f"{len(visited)} words read")

    # every invertible matrix on y[3:0]
    if search:
        started = time.time()
        matrices = [m for m in itertools.permutations(range(1, 16), 4) if invertible(m)]
        worst_counts = collections.Counter()
        passing = []
        for matrix in matrices:
            table = [hash_row(y, matrix) for y in range(16)]
            worst = diagonal_worst(table)
            worst_counts[worst] += 1
            if worst <= 2:
                passing.append(matrix)
        spread = ", ".join(f"{worst_counts[k]} at {k}" for k in sorted(worst_counts))
        print(f"Search over {len(matrices)} invertible matrices ({time.time() - started:.1f} s)")
        print(f"  diagonal worst case: {spread}")
        print(f"  {len(passing)} meet every property, for example "
              + " ".join("(" + ",".join(str(c) for c in m) + ")" for m in passing[:4]))
        report("columns are among them", tuple(columns) in passing, "")
        report("no matrix gives 16 banks on every diagonal", worst_counts[1] == 0, "")

    if failures:
        print(f"HASH FAIL: {len(failures)} properties fail")
        return 1
    print("HASH PASS")
    return 0


# -----------------------------------------------------------------------------
# Throughput model
# -----------------------------------------------------------------------------

class Random32:
    """xorshift32, so generated cases do not depend on the Python release."""

    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def below(self, limit):
        return self.next() % limit


def run_throughput(lanes, depth, cycles, warmup, seed, sort="head", refill="same", loop=6,
                   slot_depth=1, setup_latency=6, bubble=1):
    random = Random32(seed)
    sources = 2 * lanes
    update_delay = 3
    credit_delay = loop - update_delay
    ring_size = max(update_delay, credit_delay) + 1
    update_ring = [[] for _ in range(ring_size)]
    credit_ring = [[] for _ in range(ring_size)]

    # destinations are partition * 4 + port, queues hold bank numbers
    credits = [depth] * 16
    queues = [collections.deque() for _ in range(16)]
    xbar_pointer = [0] * 16
    bank_pointer = [0] * 16
    dest_sources = [[s for s in range(sources) if s % 4 == port] for part in range(4) for port in range(4)]

    # lanes and their two update slots
    slot = [collections.deque() for _ in range(sources)]
    slot_next = [0] * lanes
    lane_updates = [None] * lanes
    lane_index = [0] * lanes
    lane_free_at = [0] * lanes

    # FIFO and setup
    fifo = 0
    previous = None
    setup = collections.deque()

    steps = 0
    updates = 0
    grants = 0
    stalls = 0
    occupancy = 0
    peak = 0

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup
        ring = cycle % ring_size

        # updates reach the queues, credits reach the crossbar
        for dest, bank in update_ring[ring]:
            queues[dest].append(bank)
            assert len(queues[dest]) <= depth, "queue overflow"
        update_ring[ring] = []
        for dest in credit_ring[ring]:
            credits[dest] += 1
        credit_ring[ring] = []
        if measuring:
            for queue in queues:
                occupancy += len(queue)
                peak = max(peak, len(queue))

        # partition sort, one grant per bank and per port
        for part in range(4):
            base = part * 4
            port_used = [False] * 4
            for offset in range(4):
                bank = (cycle + offset) & 3
                pointer = bank_pointer[base + bank]
                for turn in range(4):
                    port = (pointer + turn) & 3
                    queue = queues[base + port]
                    if port_used[port] or not queue:
                        continue
                    if sort == "head":
                        if queue[0] != bank:
                            continue
                        queue.popleft()
                    else:
                        if bank not in queue:
                            continue
                        queue.remove(bank)
                    port_used[port] = True
                    bank_pointer[base + bank] = (port + 1) & 3
                    credit_ring[(cycle + credit_delay) % ring_size].append(base + port)
                    if measuring:
                        grants += 1
                    break

        # crossbar, round-robin per destination under credit
        room_before = [slot_depth - len(entries) for entries in slot]
        for dest in range(16):
            if credits[dest] == 0:
                continue
            candidates = dest_sources[dest]
            pointer = xbar_pointer[dest]
            chosen = None
            for turn in range(len(candidates)):
                s = candidates[(pointer + turn) % len(candidates)]
                if slot[s] and slot[s][0][0] == dest:
                    chosen = (pointer + turn) % len(candidates)
                    break
            if chosen is None:
                continue
            s = candidates[chosen]
            credits[dest] -= 1
            update_ring[(cycle + update_delay) % ring_size].append(slot[s].popleft())
            xbar_pointer[dest] = (chosen + 1) % len(candidates)

        # lanes step when their update slots can take the closed words
        for lane in range(lanes):
            if lane_updates[lane] is None:
                continue
            closing = lane_updates[lane][lane_index[lane]]
            first = 2 * lane + slot_next[lane]
            order = (first, first ^ 1)
            if refill == "next":
                room = [room_before[s] for s in order]
            else:
                room = [slot_depth - len(slot[s]) for s in order]
            targets = []
            for turn in range(2 * slot_depth):
                if room[turn & 1] > 0:
                    room[turn & 1] -= 1
                    targets.append(order[turn & 1])
            if len(closing) > len(targets):
                if measuring:
                    stalls += 1
                continue
            for word, s in zip(closing, targets):
                partition, bank, _ = word_location(*word)
                slot[s].append((partition * 4 + s % 4, bank))
                slot_next[lane] = 1 - (s & 1)
            lane_index[lane] += 1
            if measuring:
                steps += 1
                updates += len(closing)
            if lane_index[lane] == len(lane_updates[lane]):
                lane_updates[lane] = None
                lane_free_at[lane] = cycle + 1 + bubble

        # dispatch, one segment a cycle to the lowest free lane
        if setup and setup[0][0] <= cycle:
            for lane in range(lanes):
                if lane_updates[lane] is None and lane_free_at[lane] <= cycle:
                    lane_updates[lane] = setup.popleft()[1]
                    lane_index[lane] = 0
                    break

        # setup, one sample a cycle from the FIFO
        if fifo > 0 and len(setup) < setup_latency + 2:
            fifo -= 1
            sample = (random.below(4096), random.below(4096))
            if previous is not None:
                setup.append((cycle + setup_latency, segment_updates(*previous, *sample)))
            previous = sample

        # one random sample offered every cycle
        if fifo < FIFO_DEPTH:
            fifo += 1

    return {
        "lane_step_pct": 100.0 * steps / (lanes * cycles),
        "updates_per_step": updates / steps if steps else 0.0,
        "bank_load_pct": 100.0 * grants / (16 * cycles),
        "stall_pct": 100.0 * stalls / (lanes * cycles),
        "queue_mean": occupancy / (16 * cycles),
        "queue_peak": peak,
    }


def throughput(arguments):
    lane_counts = [int(v) for v in arguments.lanes.split(",")]
    depths = [int(v) for v in arguments.depths.split(",")]
    started = time.time()
    print(f"Random full-screen trace, {arguments.cycles} cycles after {arguments.warmup} of warm-up, "
          f"seed {arguments.seed}")
    print(f"Credit loop {arguments.loop} cycles, sort {arguments.sort}, slot depth {arguments.slot_depth}, "
          f"slot refill {arguments.refill}")

    def run(lanes, depth, loop):
        return run_throughput(lanes, depth, arguments.cycles, arguments.warmup, arguments.seed,
                              arguments.sort, arguments.refill, loop, arguments.slot_depth)

    def row(lanes, depth, loop, result):
        print(f"{lanes:>5} {depth:>11} {loop:>4} {result['lane_step_pct']:>13.1f} "
              f"{result['updates_per_step']:>12.3f} {result['bank_load_pct']:>13.1f} "
              f"{result['stall_pct']:>9.1f} {result['queue_mean']:>10.2f} {result['queue_peak']:>10}")

    header = (f"{'LANES':>5} {'QUEUE_DEPTH':>11} {'loop':>4} {'lane_step_pct':>13} {'updates/step':>12} "
              f"{'bank_load_pct':>13} {'stall_pct':>9} {'queue_mean':>10} {'queue_peak':>10}")
    print(header)
    results = {}
    for lanes in lane_counts:
        for depth in depths:
            results[(lanes, depth)] = run(lanes, depth, arguments.loop)
            row(lanes, depth, arguments.loop, results[(lanes, depth)])

    # the same at the planned lane count with one more register stage each way
    if 8 not in lane_counts:
        print(f"({time.time() - started:.0f} s)")
        return 0
    longer = {}
    for depth in depths:
        longer[depth] = run(8, depth, arguments.loop + 2)
        row(8, depth, arguments.loop + 2, longer[depth])
    print(f"({time.time() - started:.0f} s)")

    # smallest depth within one point of the deepest, with either loop
    chosen = None
    for depth in sorted(depths):
        figure = results[(8, depth)]["lane_step_pct"]
        slower = longer[depth]["lane_step_pct"]
        if (figure >= 75.0 and figure >= results[(8, max(depths))]["lane_step_pct"] - 1.0
                and slower >= longer[max(depths)]["lane_step_pct"] - 1.0):
            chosen = depth
            break
    if chosen is None:
        print("THROUGHPUT FAIL: no QUEUE_DEPTH reaches 75 % at LANES = 8")
        return 1
    meeting = [lanes for lanes in lane_counts if results[(lanes, chosen)]["lane_step_pct"] >= 75.0]
    print(f"RECOMMEND QUEUE_DEPTH = {chosen}, LANES = 8 ({results[(8, chosen)]['lane_step_pct']:.1f} %, "
          f"{longer[chosen]['lane_step_pct']:.1f} % with loop {arguments.loop + 2}); "
          f"LANES at 75 % or more: {', '.join(str(n) for n in meeting)}")
    return 0


# -----------------------------------------------------------------------------
# Golden cases
# -----------------------------------------------------------------------------

def pixel(value):
    return int(round(value * 16))


def golden_trace():
    samples = []

    # joints on one row
    samples += [(pixel(10), pixel(10)), (pixel(20), pixel(10)), (pixel(30), pixel(10))]

    # around the raster on its four edges, through both extreme coordinates
    samples += [(0, 0), (4095, 0), (4095, 4095), (0, 4095), (0, 0)]

    # stationary input, repeated until it saturates
    samples += [(pixel(100.625), pixel(50.25))] * 10

    # star from the centre, every octant and both directions
    centre = (pixel(128.5), pixel(128.5))
    for dx, dy in ((90, 0), (90, 37), (90, 90), (41, 90), (0, 90), (-23, 90), (-90, 90),
                   (-90, 55), (-90, 0), (-90, -12), (-90, -90), (-66, -90), (0, -90),
                   (7, -90), (90, -90), (90, -31), (3, 1), (-1, 2)):
        samples += [centre, (centre[0] + dx * 16 + 5, centre[1] + dy * 16 - 3)]
    samples.append(centre)

    # steps from a column edge in the negative direction, and one-column segments
    samples += [(pixel(64), pixel(200)), (pixel(40), pixel(176)), (pixel(40) + 15, pixel(176) + 9),
                (pixel(40) + 2, pixel(179)), (pixel(41) - 1, pixel(176))]

    # short random walk
    random = Random32(11)
    x, y = pixel(180.3), pixel(70.7)
    for _ in range(160):
        x = min(4095, max(0, x + random.below(81) - 40))
        y = min(4095, max(0, y + random.below(81) - 40))
        samples.append((x, y))

    # dense zigzag over a few pixels, to saturate
    for k in range(36):
        samples.append((pixel(200.2) + 23 * (k & 1), pixel(30.5) + 16 * (k // 12) + (k & 2)))

    # long random segments over the whole screen
    for _ in range(60):
        samples.append((random.below(4096), random.below(4096)))

    # along the edges again, inside and outside the last row and column
    samples += [(0, 16), (4095, 15), (4080, 4095), (15, 0), (4095, 4095)]
    return samples


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def golden(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    samples = golden_trace()

    raster = Raster()
    raster.gain = 3
    raster.persist = 128
    for x, y in samples:
        raster.sample(x, y)
    image = raster.words()
    first_frame = raster.frame()
    assert first_frame == [sum(image[4 * f + i] << (32 * i) for i in range(4)) for f in range(FRAME_CYCLES)]
    counters_first = (raster.samples, raster.segments, raster.steps, raster.updates)

    for x, y in samples:
        raster.sample(x, y)
    second = raster.words()

    write_lines(os.path.join(arguments.out, "golden_trace.hex"), [f"{x:03x}{y:03x}" for x, y in samples])
    write_lines(os.path.join(arguments.out, "golden_image.hex"), [f"{w:08x}" for w in image])
    write_lines(os.path.join(arguments.out, "golden_frame2.hex"), [f"{w:08x}" for w in second])

    saturated = sum(1 for w in image for lane in range(4) if (w >> (8 * lane)) & 255 == 255)
    lit = sum(1 for w in image for lane in range(4) if (w >> (8 * lane)) & 255)
    print(f"{len(samples)} samples; after one pass: samples {counters_first[0]}, segments "
          f"{counters_first[1]}, steps {counters_first[2]}, merged word updates {counters_first[3]}")
    print(f"first image: {lit} pixels lit, {saturated} saturated")
    print(f"after the second pass: segments {raster.segments}, steps {raster.steps}")
    print(f"wrote golden_trace.hex, golden_image.hex, golden_frame2.hex in {os.path.normpath(arguments.out)}")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lairg-RAST reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    hash_parser = commands.add_parser("check-hash", help="check the bank hash exhaustively")
    hash_parser.add_argument("--columns", default="1,3,6,12", help="hash columns for y bits 0..3")
    hash_parser.add_argument("--no-search", action="store_true", help="skip the search over matrices")

    rate_parser = commands.add_parser("throughput", help="cycle-level lane step rate")
    rate_parser.add_argument("--lanes", default="6,7,8,9,10")
    rate_parser.add_argument("--depths", default="4,6,8,12")
    rate_parser.add_argument("--cycles", type=int, default=20000)
    rate_parser.add_argument("--warmup", type=int, default=2000)
    rate_parser.add_argument("--seed", type=int, default=1)
    rate_parser.add_argument("--loop", type=int, default=6, help="credit loop in cycles")
    rate_parser.add_argument("--sort", choices=("head", "any"), default="head",
                             help="grant only queue heads, or any entry")
    rate_parser.add_argument("--refill", choices=("same", "next"), default="same",
                             help="a slot takes a new update on its transfer edge, or one later")
    rate_parser.add_argument("--slot-depth", type=int, default=1, help="entries in each update slot")

    golden_parser = commands.add_parser("golden", help="write the exact-image test cases")
    golden_parser.add_argument("--out", default=CASES_DIR)

    arguments = parser.parse_args()
    if arguments.command == "check-hash":
        columns = tuple(int(v) for v in arguments.columns.split(","))
        if len(columns) != 4 or not all(0 <= c < 16 for c in columns):
            parser.error("--columns takes four values from 0 to 15")
        return check_hash(columns, not arguments.no_search)
    if arguments.command == "throughput":
        if arguments.loop < 4 or arguments.slot_depth < 1:
            parser.error("--loop takes 4 or more, --slot-depth 1 or more")
        return throughput(arguments)
    return golden(arguments)


if __name__ == "__main__":
    sys.exit(main())
