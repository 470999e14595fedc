import heapq
import random

CORES = 6
WINDOW = 16
TABLE_ENTRIES = 24
BLOCK_CYCLES_PER_PERMUTATION = 36
TILE_ELEMENTS = 512
STREAM_ELEMENTS_PER_CYCLE = 2
SPINE_CYCLES = 20


class Scenario:
    def __init__(self, name, jitter, job_latency, slow_core_factor=1.0):
        self.name = name
        self.jitter = jitter
        self.job_latency = job_latency
        self.slow_core_factor = slow_core_factor


SCENARIOS = (
    Scenario("jitter 10%", 0.10, (600, 1200)),
    Scenario("jitter 40%", 0.40, (450, 2400)),
    Scenario("core 0 at half rate", 0.40, (450, 2400), slow_core_factor=2.0),
    Scenario("same, slow jobs", 0.40, (1000, 5000), slow_core_factor=2.0),
)


def simulate(n, chunk_log, length, scenario, seed):
    rng = random.Random(seed)
    chunks = 2**(n - chunk_log)
    leaves_per_chunk = 2**chunk_log
    chunk_permutations = leaves_per_chunk * length // 4 + leaves_per_chunk - 1
    core_cycles = BLOCK_CYCLES_PER_PERMUTATION * CORES
    stream_cycles = leaves_per_chunk * length // STREAM_ELEMENTS_PER_CYCLE
    tile_chunks = max(1, TILE_ELEMENTS // (leaves_per_chunk * length))

    def chunk_duration(k):
        scale = 1.0 + rng.uniform(-scenario.jitter, scenario.jitter)
        if k % CORES == 0:
            scale *= scenario.slow_core_factor
        return int(chunk_permutations * core_cycles * scale)

    events = []
    sequence = 0

    def push(time, level, index):
        nonlocal sequence
        heapq.heappush(events, (time, sequence, level, index))
        sequence += 1

    release = [None] * chunks
    finish = [None] * chunks
    core_free = [0] * CORES
    next_chunk = 0
    paired = [False] * chunks
    oldest_unpaired = 0
    table = set()
    peak = 0
    in_flight = 0
    peak_in_flight = 0

    def release_chunks(now):
        nonlocal next_chunk
        while next_chunk < chunks and next_chunk < oldest_unpaired + WINDOW:
            k = next_chunk
            start = now
            if k > 0:
                start = max(start, release[k - 1] + stream_cycles)
            # rows stall the in-order stream until the core's tile has room
            earlier = k - CORES * tile_chunks
            if earlier >= 0:
                start = max(start, finish[earlier])
            release[k] = start
            core = k % CORES
            begin = max(start + stream_cycles, core_free[core])
            finish[k] = begin + chunk_duration(k)
            core_free[core] = finish[k]
            push(finish[k] + SPINE_CYCLES, chunk_log, k)
            next_chunk += 1

    release_chunks(0)
    while events:
        now, _, level, index = heapq.heappop(events)
        if level > chunk_log:
            in_flight -= 1
        if level == n:
            continue
        sibling = (level, index ^ 1)
        if sibling in table:
            table.remove(sibling)
            in_flight += 1
            peak_in_flight = max(peak_in_flight, in_flight)
            push(now + rng.randint(*scenario.job_latency), level + 1, index >> 1)
            if level == chunk_log:
                paired[index] = paired[index ^ 1] = True
                while oldest_unpaired < chunks and paired[oldest_unpaired]:
                    oldest_unpaired += 1
        else:
            table.add((level, index))
            peak = max(peak, len(table))
        release_chunks(now)

    if next_chunk != chunks or table:
        raise AssertionError("tree did not complete")
    return peak, peak_in_flight


def maximal_blocks(done, count):
    """Complete aligned blocks whose parent block is not complete."""
    total = 0
    size = 1
    complete = [bool(done(i)) for i in range(count)]
    while size < count:
        parents = [complete[2 * i] and complete[2 * i + 1] for i in range(len(complete) // 2)]
        total += sum(1 for i, c in enumerate(complete) if c and not parents[i // 2])
        complete = parents
        size *= 2
    return total


def window_blocks(offset, available):
    """Most waiting blocks among chunks m .. m + available - 1, m = offset mod 16, m unpaired."""
    best = 0
    span = 16
    for mask in range(1 << available):
        if mask & 3 == 3:
            continue
        done = lambda i: offset <= i < offset + available and (mask >> (i - offset)) & 1
        best = max(best, maximal_blocks(done, 2 * span))
    return best


def zero_latency_bound(levels):
    """Exact peak with instant compressions: prefix blocks plus window blocks."""
    chunks = 2**levels
    cache = {}
    best, where = 0, 0
    for m in range(0, chunks, 2):
        available = min(WINDOW, chunks - m)
        key = (m % 16, available)
        if key not in cache:
            cache[key] = window_blocks(m % 16, available)
        total = bin(m).count("1") + cache[key]
        if total > best:
            best, where = total, m
    return best, where


def brute_force_bound(levels):
    chunks = 2**levels
    best = 0
    for m in range(0, chunks, 2):
        available = min(WINDOW, chunks - m)
        for mask in range(1 << available):
            if mask & 3 == 3:
                continue
            done = lambda i: i < m or (i - m < available and (mask >> (i - m)) & 1)
            best = max(best, maximal_blocks(done, chunks))
    return best
