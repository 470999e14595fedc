import random

CONTEXTS = 4
RESULT_OFFSET = 16
PARTIAL_LOOP = 17
EXTERNAL_CYCLES = 4
SETUP_CYCLES = 2
MERGER_DELAY = 40
WAIT_LIMIT = 64
TIMER_MODULUS = 64
RING = 32

FULL_SBOXES = 8
ROUNDS = 30
FIRST_PARTIAL = 4
LAST_PARTIAL = 25


def footprints(lanes):
    """Lane-slot offsets of one S-box for each lane choice, as (offset, lane mask) pairs."""
    if lanes == 2:
        return [((2, 0b01), (6, 0b11), (10, 0b01)),
                ((2, 0b10), (6, 0b11), (10, 0b10))]
    if lanes == 1:
        return [((2, 1), (6, 1), (7, 1), (11, 1))]
    raise ValueError("LANES must be 1 or 2")


# cycles that the revised rule allows from an expiry of the timer to the issue of the last leaf it ages
AGING_ALLOWANCE = {2: 12, 1: 20}


def aging_threshold(lanes):
    return WAIT_LIMIT - AGING_ALLOWANCE[lanes]


def aging_delay(lanes, aged):
    """Longest time from an expiry to the issue of the last of its aged leaves.

    Every pattern of S-boxes issued in the cycles up to the expiry is tried, the
    expiry's own cycle included, since bookings reach 11 cycles ahead. After the
    expiry only the aged leaves issue, each in the first cycle in which a
    footprint fits.
    """
    choices = footprints(lanes)
    history = max(offset for footprint in choices for offset, _ in footprint)

    def free(booked, cycle):
        for footprint in choices:
            if all(not booked.get(cycle + offset, 0) & mask for offset, mask in footprint):
                return footprint
        return None

    def book(booked, cycle, footprint):
        for offset, mask in footprint:
            booked[cycle + offset] = booked.get(cycle + offset, 0) | mask

    longest = 0
    for pattern in range(1 << history):
        booked = {}
        possible = True
        for bit in range(history):
            cycle = bit - history + 1
            if pattern >> bit & 1:
                footprint = free(booked, cycle)
                if footprint is None:
                    possible = False
                    break
                book(booked, cycle, footprint)
        if not possible:
            continue
        cycle = 0
        for _ in range(aged):
            cycle += 1
            while free(booked, cycle) is None:
                cycle += 1
            book(booked, cycle, free(booked, cycle))
        longest = max(longest, cycle)
    return longest


def is_partial(round_index):
    return FIRST_PARTIAL <= round_index <= LAST_PARTIAL


class Context:
    def __init__(self, number):
        self.number = number
        self.kind = None
        self.job = None
        self.state = "idle"
        self.round = 0
        self.left = 0
        self.ready = 0
        self.external_ready = 0
        self.finish_at = 0
        self.started = 0
        self.aged = False
        self.waiting_since = None

    def is_compression(self):
        return self.kind in ("compress", "merger", "saturating")

    def sbox_ready(self, cycle):
        return self.state == "round" and self.left > 0 and self.ready <= cycle


class Core:
    """One core's issue select, lanes and contexts, stepped one cycle at a time.

    rule: "oldest" (base revision), "revised" (compressions first, blocked
    while any aging flop is set), "weak" (blocked until one aged leaf has
    issued) or "revised_plain" (as revised, but leaves by age alone).
    """

    def __init__(self, lanes, chunk_log, rule="oldest", leaf_permutations=2,
                 compression_contexts=0, saturating=False, seed=1):
        self.footprints = footprints(lanes)
        self.aging_threshold = aging_threshold(lanes)
        self.chunk_log = chunk_log
        self.rule = rule
        self.leaf_permutations = leaf_permutations
        self.rng = random.Random(seed)
        self.slots = [0] * RING
        self.contexts = [Context(k) for k in range(CONTEXTS)]
        self.next_leaf = 0
        self.pending = set()
        self.merger_jobs = []
        self.timer = 0
        self.blocking = False
        self.cycle = 0
        self.completed = 0
        self.completion_cycles = []
        self.longest_leaf_wait = 0

        # fixed compression load: contexts that only compress, the rest only hash leaves
        self.fixed_load = compression_contexts > 0
        for context in self.contexts[:compression_contexts]:
            if saturating:
                # a requester that never finishes and has an S-box ready every cycle
                context.kind = "saturating"
                context.state = "round"
                context.left = 10**9
                context.ready = self.rng.randrange(4)
                context.started = -1
            else:
                context.kind = "compress"
                context.job = [1, 0]
                self.start_permutation(context, self.rng.randrange(200))

    # work assignment

    def start_permutation(self, context, cycle):
        context.state = "external"
        context.round = 0
        context.external_ready = cycle + SETUP_CYCLES
        context.started = cycle

    def take_work(self, context, cycle):
        if self.merger_jobs and self.merger_jobs[0] <= cycle and not self.fixed_load:
            self.merger_jobs.pop(0)
            context.kind = "merger"
            context.job = None
        else:
            context.kind = "leaf"
            context.job = [0, self.next_leaf, self.leaf_permutations]
            self.next_leaf += 1
        self.start_permutation(context, cycle)

    def finish_permutation(self, context, cycle):
        self.completed += 1
        self.completion_cycles.append(cycle)

        if context.kind == "leaf":
            context.job[2] -= 1
            if context.job[2] > 0:
                self.start_permutation(context, cycle)
                return

        # a fixed load keeps every context on its own kind of work
        if self.fixed_load:
            if context.kind == "compress":
                self.start_permutation(context, cycle)
            else:
                self.take_work(context, cycle)
            return

        node = None
        if context.kind == "leaf":
            node = (0, context.job[1])
        elif context.kind == "compress":
            node = (context.job[0], context.job[1])

        if node is not None:
            level, index = node
            if level == self.chunk_log:
                self.merger_jobs.append(cycle + MERGER_DELAY)
            elif (level, index ^ 1) in self.pending:
                # the sibling is waiting, so this context compresses the pair at once
                self.pending.remove((level, index ^ 1))
                context.kind = "compress"
                context.job = [level + 1, index >> 1]
                self.start_permutation(context, cycle)
                return
            else:
                self.pending.add(node)

        self.take_work(context, cycle)

    # issue select

    def free_footprint(self, cycle):
        for footprint in self.footprints:
            if all(not self.slots[(cycle + offset) % RING] & mask for offset, mask in footprint):
                return footprint
        return None

    def choose(self, ready):
        if self.rule == "oldest":
            return min(ready, key=lambda c: (c.started, c.number))
        compressions = [c for c in ready if c.is_compression()]
        leaves = [c for c in ready if not c.is_compression()]
        if compressions and not self.blocking:
            return min(compressions, key=lambda c: (c.started, c.number))
        if not leaves:
            return None
        if self.rule == "revised_plain":
            return min(leaves, key=lambda c: (c.started, c.number))
        return min(leaves, key=lambda c: (not c.aged, c.started, c.number))

    def issue(self, context, cycle, footprint):
        for offset, mask in footprint:
            slot = (cycle + offset) % RING
            assert not self.slots[slot] & mask, "lane slot granted twice"
            self.slots[slot] |= mask

        if not context.is_compression():
            self.longest_leaf_wait = max(self.longest_leaf_wait, cycle - context.waiting_since)
            if context.aged and self.rule == "weak":
                self.blocking = False
            context.aged = False
            if self.rule in ("revised", "revised_plain"):
                self.blocking = any(c.aged for c in self.contexts)
            context.waiting_since = None

        if context.kind == "saturating":
            context.ready = cycle + 1
            return

        context.left -= 1
        if is_partial(context.round):
            context.round += 1
            context.left = 1 if is_partial(context.round) else FULL_SBOXES
            context.ready = cycle + PARTIAL_LOOP
        elif context.left == 0:
            context.round += 1
            context.state = "external_after"
            context.external_ready = cycle + RESULT_OFFSET
        else:
            context.ready = cycle + 1

    def step(self):
        cycle = self.cycle
        self.slots[(cycle - 1) % RING] = 0

        # permutation ends and new work
        for context in self.contexts:
            if context.state == "finishing" and context.finish_at == cycle:
                context.state = "idle"
                self.finish_permutation(context, cycle)
        for context in self.contexts:
            if context.state == "idle":
                self.take_work(context, cycle)

        # one external layer start per cycle, oldest first
        requests = [c for c in self.contexts
                    if c.state in ("external", "external_after") and c.external_ready <= cycle]
        if requests:
            context = min(requests, key=lambda c: (c.started, c.number))
            if context.round == ROUNDS:
                context.state = "finishing"
                context.finish_at = cycle + EXTERNAL_CYCLES
            else:
                context.state = "round"
                context.ready = cycle + EXTERNAL_CYCLES
                context.left = 1 if is_partial(context.round) else FULL_SBOXES

        # one S-box issue per cycle
        ready = [c for c in self.contexts if c.sbox_ready(cycle)]
        for context in ready:
            if not context.is_compression() and context.waiting_since is None:
                context.waiting_since = cycle
        chosen = None
        footprint = self.free_footprint(cycle) if ready else None
        if footprint:
            chosen = self.choose(ready)
            if chosen is not None:
                self.issue(chosen, cycle, footprint)

        # aging timer of the revised rule
        if self.rule != "oldest":
            waiting = [c for c in ready if not c.is_compression() and c is not chosen]
            if self.timer == self.aging_threshold:
                for context in waiting:
                    context.aged = True
                if waiting:
                    self.blocking = True
                self.timer = 0
            elif waiting:
                self.timer = (self.timer + 1) % TIMER_MODULUS

        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def steady_rate(lanes, chunk_log, rule="oldest", permutations=2400, warmup=400, seed=1):
    core = Core(lanes, chunk_log, rule=rule, seed=seed)
    while core.completed < warmup + permutations:
        core.step()
    start = core.completion_cycles[warmup - 1]
    end = core.completion_cycles[warmup + permutations - 1]
    return (end - start) / permutations, core


def leaf_wait(rule, saturating, lanes=2, compression_contexts=2, cycles=20000, seed=1):
    core = Core(lanes, chunk_log=1, rule=rule, compression_contexts=compression_contexts,
                saturating=saturating, seed=seed)
    # leaf contexts start at random phases so that their rounds drift against the timer
    for context in core.contexts[compression_contexts:]:
        core.take_work(context, core.rng.randrange(200))
    core.run(cycles)
    open_waits = [core.cycle - c.waiting_since for c in core.contexts
                  if c.waiting_since is not None]
    return max([core.longest_leaf_wait] + open_waits), core


def single_latency(lanes):
    """Cycles of one permutation with the other three contexts idle."""
    core = Core(lanes, chunk_log=1, compression_contexts=1)
    for context in core.contexts[1:]:
        context.state = "parked"
    core.contexts[0].kind = "compress"
    core.start_permutation(core.contexts[0], 0)
    while core.completed == 0:
        core.step()
    return core.completion_cycles[0]
