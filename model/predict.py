# ==================================================================
# predict.py  Cycle-approximate lane and crossbar throughput model
# ==================================================================

import argparse
import math
import sys
from collections import deque

from . import cases, mesh, walk, words

# ------------------------------------------------------------------
# Planned sizes and latencies
# ------------------------------------------------------------------

ENV_CREDITS        = 8
ENV_TAGS           = 16
GRANT_TO_DATA      = 4     # grant register, SRAM, read register, lane input register
PORT_TO_STATION    = 1
POOL_LATENCY       = 2

VERTEX_PRODUCTS    = 9
PLANE_PRODUCTS     = 6

ENV_BANKS          = 8
LIB_BANKS          = 2
SPILL_MARK         = 16
FILL_MARK          = 8


# ------------------------------------------------------------------
# Lane timing
# ------------------------------------------------------------------

class Timing:
    """Cycle counts of one lane design."""

    def __init__(self, name, **values):
        self.name = name
        self.__dict__.update(values)

    def but(self, name, **values):
        merged = dict(self.__dict__)
        merged.update(values)
        merged.pop("name")
        return Timing(name, **merged)


# The lane as section 4 of the specification describes it
SPECIFIED = Timing(
    "specified",
    push_delay       = 2,            # node data in the lane to the pop of its pushes
    credit_delay     = 1,            # grant to a credit usable by the issue logic
    lib_issue_delay  = 0,            # registers ahead of the library request port
    lib_credit_delay = 1,
    match            = "greedy",
    triangle_queue   = 4,
    tester           = "products",
    tester_fetches   = 1,
    tester_depth     = 1,            # pairs fetched ahead of the one under test
    triangle_store   = 0,            # environment triangles kept for the next pair
    transform        = "pipelined",
    node_write_port  = False,        # transform node writes need no cycle from the walk
    held_yield       = False,        # a held pair waits while a posed node write waits
    lib_credits      = 4,
    walk_start_delay = 1,            # swap to the first pop
    take_delay       = 2,            # swap to the start of the next transform
    swap_delay       = 0,            # end of walk to the swap
    stack_cache      = None,         # register cache entries under the reservation rule
)

# The frozen RTL (specification, section 10), measured from its simulation
FROZEN = Timing(
    "frozen",
    push_delay       = 3,
    credit_delay     = 3,
    lib_issue_delay  = 1,
    lib_credit_delay = 3,
    match            = "offer",
    triangle_queue   = 5,            # walk queue of 4 and the tester's own entry
    tester           = "phases",
    tester_fetches   = 1,
    tester_depth     = 1,
    triangle_store   = 0,
    transform        = "sequential",
    node_write_port  = False,
    held_yield       = False,
    lib_credits      = 4,
    walk_start_delay = 3,
    take_delay       = 4,
    swap_delay       = 2,
    stack_cache      = 48,
)

LANES = {"specified": SPECIFIED, "frozen": FROZEN}


# ------------------------------------------------------------------
# Triangle tester cost
# ------------------------------------------------------------------

def chunks(products, multipliers):
    return math.ceil(products / multipliers)


def pair_interval(style, multipliers):
    """Cycles between pair starts of an overlapped tester: the budget of at
    most 32 multiplier cycles a pair, or one window of 36 product slots."""
    if style == "budget":
        return 32 // multipliers
    return chunks(36, multipliers)


def tester_cost(style, products, multipliers):
    """Return (cycles to the decision, cycles to the next start, pool cycles)."""
    if style == "products":
        used = chunks(products, multipliers)
        return used + POOL_LATENCY, used + POOL_LATENCY, used

    sides = chunks(18, multipliers)
    if style == "phases":
        # Each phase waits for its own products, 6 cycles after its last
        # issue, and the cross products also pass the normal rounding.
        if products <= 18:
            length = sides + 6
            return length, length, sides
        if products == 36:
            later = chunks(12, multipliers) + chunks(6, multipliers)
            length = sides + 6 + later + 15
            return length, length, sides + later
        later = 2 * sides
        length = sides + 6 + later + 6
        return length, length, sides + later

    # Overlapped pairs, every pair entering at an interval start. A general
    # pair decides about three intervals later and a coplanar pair runs twice.
    interval = pair_interval(style, multipliers)
    if products <= 18:
        return sides + 6, interval, interval
    if products == 36:
        return 3 * interval + 6, interval, interval
    return 4 * interval + 6, 2 * interval, 2 * interval


# ------------------------------------------------------------------
# Crossbar
# ------------------------------------------------------------------

class Station:
    """Request station of one lane; entries wait until matched."""

    def __init__(self):
        self.entries = []

    def add(self, bank, ready, token):
        self.entries.append((ready, bank, token))


def bank_index(bank):
    kind, low = bank
    return low if kind == "node" else 4 + low


def match(stations, cycle, turn):
    """At most one grant per lane and per bank; lanes served in turn."""
    grants = []
    taken = set()
    count = len(stations)
    for k in range(count):
        lane = (turn + k) % count
        station = stations[lane]
        for position, (ready, bank, token) in enumerate(station.entries):
            if ready <= cycle and bank not in taken:
                taken.add(bank)
                del station.entries[position]
                grants.append((lane, token))
                break
    return grants


def rotate_pick(requests, first, width):
    for k in range(width):
        index = (first + k) % width
        if index in requests:
            return index
    return None


def match_offer(stations, cycle, turn):
    """Each bank offers to one lane, then each lane accepts one offer.
    The oldest waiting entry for the accepted bank is granted."""
    count = len(stations)
    asking = [set() for _ in range(ENV_BANKS)]
    for lane, station in enumerate(stations):
        for ready, bank, _ in station.entries:
            if ready <= cycle:
                asking[bank_index(bank)].add(lane)
    offers = [set() for _ in range(count)]
    for bank in range(ENV_BANKS):
        lane = rotate_pick(asking[bank], ((turn >> 3) + bank) % count, count)
        if lane is not None:
            offers[lane].add(bank)
    grants = []
    for lane in range(count):
        bank = rotate_pick(offers[lane], ((turn & 7) + 2 * lane) % ENV_BANKS, ENV_BANKS)
        if bank is None:
            continue
        station = stations[lane]
        position = next(p for p, (ready, b, _) in enumerate(station.entries)
                        if ready <= cycle and bank_index(b) == bank)
        _, _, token = station.entries.pop(position)
        grants.append((lane, token))
    return grants


def match_per_bank(stations, cycle, turn, banks):
    """Library path: one match for each bank, a lane may win both."""
    grants = []
    count = len(stations)
    for bank in range(banks):
        for k in range(count):
            lane = (turn + 2 * bank + k) % count
            station = stations[lane]
            hit = next((p for p, (ready, b, _) in enumerate(station.entries)
                        if ready <= cycle and b == bank), None)
            if hit is not None:
                _, _, token = station.entries.pop(hit)
                grants.append((lane, token))
                break
    return grants


# ------------------------------------------------------------------
# Query work, from the reference model
# ------------------------------------------------------------------

class QueryWork:
    def __init__(self, images, word):
        fields = words.unpack_query(word)
        self.link = fields["link"]
        self.missing = not (images.link_present >> self.link) & 1
        self.posed = None
        self.out_of_range = False
        if not self.missing:
            self.posed = walk.transform(images, self.link, fields["rotation"],
                                        fields["translation"])
            self.out_of_range = self.posed.out_of_range
        self.walker = walk.Walk(images, self.posed) if self.posed else None
        self.tests = {}

    def expand(self, pair):
        return self.walker.expand(pair)

    def test(self, pair):
        if pair not in self.tests:
            self.tests[pair] = self.walker.test(pair)
        return self.tests[pair]


def fetch_order():
    return (list(range(mesh.LINK_VERTICES)) +
            [mesh.LINK_TRIANGLE_OFFSET + j for j in range(mesh.LINK_TRIANGLES)])


# ------------------------------------------------------------------
# Transform, pipelined as specified
# ------------------------------------------------------------------

class Transform:
    planes_after_pose = False

    def __init__(self, work, start, library_base, multipliers, triangles):
        self.work = work
        self.start = start
        self.offsets = deque(fetch_order())
        self.library_base = library_base
        self.multipliers = multipliers
        self.triangles = triangles
        self.arrived = {}
        self.jobs = deque()
        self.queued = set()
        self.posed_at = {}
        self.plane_at = {}
        self.triangle_writes = deque()
        self.triangles_written = 0
        self.leaves = 0
        self.refit_due = 0
        self.node_writes = 0

    def ready_jobs(self, cycle):
        for offset, when in list(self.arrived.items()):
            if when > cycle or offset in self.queued:
                continue
            if offset < mesh.LINK_VERTICES:
                self.jobs.append(["vertex", offset, VERTEX_PRODUCTS])
                self.queued.add(offset)
            else:
                j = offset - mesh.LINK_TRIANGLE_OFFSET
                corners = self.triangles[j]
                if self.planes_after_pose and not self.posing_done(cycle):
                    continue
                if all(self.posed_at.get(i, math.inf) <= cycle for i in corners):
                    self.jobs.append(["plane", j, PLANE_PRODUCTS])
                    self.queued.add(offset)

    def issue_products(self, cycle):
        budget = self.multipliers
        while budget and self.jobs:
            job = self.jobs[0]
            used = min(budget, job[2])
            job[2] -= used
            budget -= used
            if job[2] == 0:
                self.jobs.popleft()
                finished = cycle + POOL_LATENCY
                if job[0] == "vertex":
                    self.posed_at[job[1]] = finished
                else:
                    self.plane_at[job[1]] = finished
                    self.triangle_writes.append((finished, job[1]))

    def node_write_due(self):
        return self.refit_due > 0

    def posing_done(self, cycle):
        return (len(self.posed_at) == mesh.LINK_VERTICES and
                max(self.posed_at.values()) <= cycle)

    def step(self, cycle, pool_free, node_free, triangle_free):
        """Return the cycle in which the transform ends, or None."""
        self.ready_jobs(cycle)
        if pool_free:
            self.issue_products(cycle)
        if triangle_free and self.triangle_writes and self.triangle_writes[0][0] <= cycle:
            self.triangle_writes.popleft()
            self.triangles_written += 1
        if self.work.out_of_range and self.posing_done(cycle):
            return cycle + 1

        # Refit in triangle order, each right child writing its parent
        while (self.leaves < mesh.LINK_TRIANGLES and
               self.plane_at.get(self.leaves, math.inf) <= cycle):
            self.refit_due += refit_writes(self.leaves)
            self.leaves += 1
        if self.refit_due and node_free:
            self.refit_due -= 1
            self.node_writes += 1
        if self.triangles_written == mesh.LINK_TRIANGLES and self.node_writes == walk.LINK_NODES:
            return cycle + 1
        return None


class StreamedTransform(Transform):
    """Pipelined, but no plane starts before every vertex is posed."""

    planes_after_pose = True


# ------------------------------------------------------------------
# Transform, sequential as frozen
# ------------------------------------------------------------------

def refit_writes(triangle):
    """Node entries written after a leaf, climbing while it is a right child."""
    node = walk.LINK_NODES + triangle
    count = 0
    while node % 2 == 0 and node != 0:
        count += 1
        node = node // 2 - 1
    return count


class SequentialTransform:
    """Poses the vertices in order, then computes one plane at a time.
    Each plane waits for its normal, and the next triangle starts only
    when the writes of the previous one have ended."""

    POSE_TAIL   = 3      # last pose issue to the end of posing
    PLANE_TAIL  = 7      # last plane issue to the normal
    DRAIN_TAIL  = 1      # last write to the end of the transform

    def __init__(self, work, start, library_base, multipliers, triangles):
        self.work = work
        self.start = start
        self.offsets = deque(fetch_order())
        self.library_base = library_base
        self.pose_chunks = chunks(VERTEX_PRODUCTS, multipliers)
        self.plane_chunks = chunks(PLANE_PRODUCTS, multipliers)
        self.arrived = {}
        self.state = "pose"
        self.vertex = 0
        self.chunk = 0
        self.posed_at = None
        self.triangle = 0
        self.normal_at = None
        self.writes = deque()

    def triangles_in(self, cycle):
        return sum(1 for offset, when in self.arrived.items()
                   if offset >= mesh.LINK_TRIANGLE_OFFSET and when <= cycle) == mesh.LINK_TRIANGLES

    def node_write_due(self):
        return bool(self.writes) and self.writes[0] == "node"

    def write_step(self, node_free, triangle_free):
        if not self.writes:
            return
        kind = self.writes[0]
        if kind == "refit" or (kind == "triangle" and triangle_free) or (kind == "node" and node_free):
            self.writes.popleft()

    def step(self, cycle, pool_free, node_free, triangle_free):
        self.write_step(node_free, triangle_free)

        # Posing, a vertex at a time
        if self.state == "pose":
            if self.vertex < mesh.LINK_VERTICES:
                if self.arrived.get(self.vertex, math.inf) <= cycle:
                    if pool_free:
                        self.chunk += 1
                        if self.chunk == self.pose_chunks:
                            self.chunk = 0
                            self.vertex += 1
                            if self.vertex == mesh.LINK_VERTICES:
                                self.posed_at = cycle + self.POSE_TAIL
            elif cycle >= self.posed_at:
                self.state = "select"

        # Planes, one triangle at a time
        elif self.state == "select":
            if self.triangles_in(cycle - 1):
                if self.work.out_of_range:
                    return cycle + 1
                self.state = "plane"
                self.chunk = 0
        elif self.state == "plane":
            if self.chunk < self.plane_chunks:
                if pool_free:
                    self.chunk += 1
                    if self.chunk == self.plane_chunks:
                        self.normal_at = cycle + self.PLANE_TAIL
            elif cycle >= self.normal_at and not self.writes:
                self.writes.extend(["triangle", "refit"] +
                                   ["node", "refit"] * refit_writes(self.triangle))
                self.triangle += 1
                self.state = "select" if self.triangle < mesh.LINK_TRIANGLES else "drain"
        elif self.state == "drain" and not self.writes:
            return cycle + self.DRAIN_TAIL
        return None


# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

class Options:
    """Architecture variants; the defaults are the specified lane."""

    def __init__(self, contexts=1, halves=2, entry_cache=0, local_depth=2, merge=False,
                 pop_order="lifo", fifo_limit=None, push_order="forward"):
        self.contexts = contexts
        self.halves = halves
        self.entry_cache = entry_cache
        self.local_depth = min(local_depth, entry_cache)
        self.merge = merge
        self.pop_order = pop_order
        self.fifo_limit = fifo_limit
        self.push_order = push_order


class Context:
    """Walk state of one query."""

    def __init__(self, index):
        self.index = index
        self.walking = None
        self.walk_end = None
        self.hit = False
        self.stack = []
        self.spilled = 0
        self.pending = []
        self.fetches = {}
        self.triangle_queue = deque()

    def begin(self, query_index, work, cycle, root, half):
        self.walking = query_index
        self.work = work
        self.half = half
        self.stack = [(walk.NODE, root, 0)]
        self.stack_ready = [cycle]
        self.spilled = 0
        self.pending = []
        self.triangle_queue = deque()
        self.fetches = {}
        self.walk_start = cycle
        self.walk_tests = 0
        self.walk_pairs = 0
        self.walk_end = None
        self.hit = False
        self.cycles = {"issue": 0, "latency": 0, "tester": 0, "reserve": 0, "credit": 0,
                       "other": 0}


class Lane:
    def __init__(self, index, images, multipliers, timing, options):
        self.index = index
        self.images = images
        self.multipliers = multipliers
        self.timing = timing
        self.tester_fetches = timing.tester_fetches
        self.options = options

        self.env_credits = ENV_CREDITS
        self.lib_credits = timing.lib_credits
        self.free_tags = ENV_TAGS
        self.credit_events = []
        self.lib_credit_events = []

        self.contexts = [Context(k) for k in range(options.contexts)]
        self.transform = None
        self.transform_query = None
        self.ready = deque()
        self.halves_free = list(range(options.halves))
        self.swap_at = 0
        self.fetch_serial = 0
        self.fetched = {}
        self.node_tests = 0
        self.reason = {"busy": 0, "latency": 0, "issue": 0, "tester": 0, "transform": 0}
        self.queries = []
        self.walk_cycles = []

        # Shared triangle tester
        self.tester_ready = deque()
        self.triangle_store = []
        self.testing = []
        self.tester_next = 0
        self.pool_cycles = set()
        self.pair_cycles = []

        # Returned environment entries, least recently used first
        self.cache = {}
        self.local = deque()
        self.local_hits = 0
        self.max_stack = 0
        self.max_stack_sum = 0
        self.kinds = [0, 0, 0, 0]
        self.outstanding_sum = 0
        self.outstanding_cycles = 0
        self.outstanding_max = 0

    def walk_idle(self, context):
        return (not context.stack and not context.triangle_queue and not context.pending and
                not any(c is context for c, _, _ in self.tester_ready) and
                not any(c is context for _, c, _ in self.testing) and
                not any(c is context for c, _, _ in self.local) and
                not any(not discard for _, discard in context.fetches.values()))

    def node_fetches(self):
        return sum(1 for context in self.contexts
                   for p, d in context.fetches.values() if p[0] == walk.NODE)

    def touch(self, entry):
        self.cache[entry] = self.cache.pop(entry)

    def fill(self, entry):
        if not self.options.entry_cache:
            return
        if entry in self.cache:
            self.touch(entry)
            return
        if len(self.cache) >= self.options.entry_cache:
            pinned = {pair[1] for _, pair, _ in self.local}
            victim = next((e for e in self.cache if e not in pinned), None)
            if victim is None:
                return
            del self.cache[victim]
        self.cache[entry] = True

    def in_flight(self, entry):
        return any(p[0] == walk.NODE and p[1] == entry
                   for context in self.contexts for p, _ in context.fetches.values())


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

class Result:
    pass


def node_arrival(lane, context, pair, cycle, push_delay, node_macro_busy):
    node_macro_busy[lane.index] = True
    lane.node_tests += 1
    context.walk_tests += 1
    entry, node = pair[1], pair[2]
    lane.kinds[2 * lane.images.node(entry)["leaf"] + (node >= walk.LAST_LEVEL)] += 1
    pushes = context.work.expand(pair)
    if lane.options.push_order == "reverse":
        pushes = pushes[::-1]
    context.pending.append((cycle + push_delay, pushes))


def apply_pushes(lane, context, cycle):
    """Write the pushes that are due, so that the pair on top is always one
    that may be popped."""
    while context.pending and context.pending[0][0] <= cycle:
        _, pushes = context.pending.pop(0)
        for push in pushes:
            if push[0] == walk.TRIANGLE and len(context.triangle_queue) < lane.timing.triangle_queue:
                context.triangle_queue.append((cycle, push))
                continue
            context.stack.append(push)
            context.stack_ready.append(cycle)


def reservation_ok(lane, context, node_fetches):
    """Four free cache slots for every node fetch whose pushes are not
    written yet, the new one included."""
    size = lane.timing.stack_cache
    if size is None:
        return True
    cached = len(context.stack) - context.spilled
    return size - cached >= 4 * (node_fetches + len(context.pending) + 1)


def move_spill(context):
    cached = len(context.stack) - context.spilled
    if cached > SPILL_MARK:
        context.spilled += 1
    elif cached < FILL_MARK and context.spilled:
        context.spilled -= 1


def simulate(case, multipliers, lanes=4, timing=SPECIFIED, push_delay=None,
             limit=2_000_000, options=None):
    options = options or Options()
    if push_delay is None:
        push_delay = timing.push_delay
    images = case.images()
    query_words = case.query_words()
    works = [QueryWork(images, w) for w in query_words]
    triangles_of = {}
    transform_class = {"pipelined": Transform, "streamed": StreamedTransform,
                       "sequential": SequentialTransform}[timing.transform]
    env_match = match if timing.match == "greedy" else match_offer

    units = [Lane(i, images, multipliers, timing, options) for i in range(lanes)]
    env_stations = [Station() for _ in range(lanes)]
    lib_stations = [Station() for _ in range(lanes)]
    in_flight = []            # (data cycle, lane, token)
    lib_in_flight = []
    answered = 0
    round_trips = []
    cycle = 0
    pending_dispatch = deque(range(len(query_words)))
    transform_spans = []
    hit_outstanding = []

    def take_query(lane, cycle):
        index = pending_dispatch.popleft()
        work = works[index]
        start = cycle + timing.take_delay
        lane.transform_query = index
        lane.transform_half = lane.halves_free.pop(0)
        if work.missing:
            lane.transform = None
            lane.transform_done = start
            return
        if work.link not in triangles_of:
            triangles_of[work.link] = link_triangles(images, work.link)
        lane.transform = transform_class(work, start, mesh.LINK_ENTRIES * work.link,
                                         multipliers, triangles_of[work.link])
        lane.transform_done = None
        transform_spans.append(lane.transform)

    for lane in units:
        take_query(lane, 0)

    while answered < len(query_words):
        cycle += 1
        if cycle > limit:
            raise RuntimeError(f"no progress after {limit} cycles")
        turn = cycle % lanes

        # Crossbar grants and returns
        for lane_index, token in env_match(env_stations, cycle, cycle % 32):
            lane = units[lane_index]
            lane.credit_events.append(cycle + timing.credit_delay)
            in_flight.append((cycle + GRANT_TO_DATA, lane_index, token))
        for lane_index, token in match_per_bank(lib_stations, cycle, turn, LIB_BANKS):
            lane = units[lane_index]
            lane.lib_credit_events.append(cycle + timing.lib_credit_delay)
            lib_in_flight.append((cycle + GRANT_TO_DATA, lane_index, token))

        arrivals = [item for item in in_flight if item[0] == cycle]
        in_flight = [item for item in in_flight if item[0] != cycle]
        lib_arrivals = [item for item in lib_in_flight if item[0] == cycle]
        lib_in_flight = [item for item in lib_in_flight if item[0] != cycle]

        for lane in units:
            lane.env_credits += sum(1 for when in lane.credit_events if when == cycle)
            lane.credit_events = [w for w in lane.credit_events if w != cycle]
            lane.lib_credits += sum(1 for when in lane.lib_credit_events if when == cycle)
            lane.lib_credit_events = [w for w in lane.lib_credit_events if w != cycle]

        for _, lane_index, (transform, offset) in lib_arrivals:
            if units[lane_index].transform is transform:
                transform.arrived[offset] = cycle + 1

        node_macro_busy = [False] * lanes
        triangle_macro_busy = [False] * lanes
        returned = [False] * lanes

        for _, lane_index, token in arrivals:
            lane = units[lane_index]
            kind, tag, issued, context = token
            returned[lane_index] = True
            lane.free_tags += 1
            round_trips.append(cycle - issued)
            entry = context.fetches.pop(tag, None)
            if context.walking is None:
                entry = None
            if kind == "node":
                lane.fill(lane.fetched.pop(tag))
            if entry is None or entry[1]:
                continue
            pair = entry[0]
            if kind == "node":
                node_arrival(lane, context, pair, cycle, push_delay, node_macro_busy)
            else:
                lane.tester_ready.append((context, pair, cycle + 1))
                if timing.triangle_store:
                    lane.triangle_store = (lane.triangle_store + [pair[1]])[-timing.triangle_store:]

        # Pairs whose entry is held in the lane use the box-test stage when
        # no return does
        for lane in units:
            if returned[lane.index]:
                continue
            if lane.timing.held_yield and lane.transform is not None and lane.transform.node_write_due():
                continue
            for position, (context, pair, ready) in enumerate(lane.local):
                if ready <= cycle and pair[1] in lane.cache:
                    del lane.local[position]
                    lane.touch(pair[1])
                    lane.local_hits += 1
                    node_arrival(lane, context, pair, cycle, push_delay, node_macro_busy)
                    break

        for lane in units:
            index = lane.index
            contexts = lane.contexts

            # Tester: decisions, then the next start
            for item in [t for t in lane.testing if t[0] <= cycle]:
                if item not in lane.testing:
                    continue
                lane.testing.remove(item)
                _, context, pair = item
                if not context.work.test(pair)[0] or context.hit:
                    continue
                context.hit = True
                hit_outstanding.append(len(context.fetches))
                for tag, (pending, _) in context.fetches.items():
                    context.fetches[tag] = (pending, True)
                context.stack.clear()
                context.stack_ready.clear()
                context.pending.clear()
                context.spilled = 0
                context.triangle_queue.clear()
                lane.tester_ready = deque(t for t in lane.tester_ready if t[0] is not context)
                lane.triangle_store = []
                lane.testing = [t for t in lane.testing if t[1] is not context]
                lane.local = deque(t for t in lane.local if t[0] is not context)
            if (cycle >= lane.tester_next and lane.tester_ready and
                    lane.tester_ready[0][2] <= cycle):
                context, pair, _ = lane.tester_ready.popleft()
                products = context.work.test(pair)[1]
                length, interval, pool = tester_cost(timing.tester, products, lane.multipliers)
                lane.testing.append((cycle + length, context, pair))
                lane.tester_next = cycle + interval
                first = cycle if timing.tester == "products" else cycle + 1
                lane.pool_cycles.update(range(first, first + pool))
                lane.pair_cycles.append((products, length))
                context.walk_pairs += 1
                triangle_macro_busy[index] = True
            lane.pool_cycles.discard(cycle - 1)

            # Walk end, then a free context takes the next posed half
            for context in contexts:
                if (context.walking is not None and context.walk_end is None and
                        (context.hit or lane.walk_idle(context))):
                    context.walk_end = cycle
                    lane.triangle_store = []
                    lane.queries.append((context.walking, context.walk_start, cycle,
                                         context.walk_tests, context.walk_pairs))
                    lane.walk_cycles.append(context.cycles)
                    lane.swap_at = cycle + timing.swap_delay
                    answered += 1
                if context.walking is not None and context.walk_end is not None:
                    if not any(not d for _, d in context.fetches.values()):
                        context.walking = None
                        lane.halves_free.append(context.half)
            if (lane.transform_query is not None and lane.transform_done is not None and
                    lane.transform_done <= cycle and cycle >= lane.swap_at and
                    (options.contexts > 1 or contexts[0].walking is None)):
                lane.ready.append((lane.transform_query, lane.transform_half))
                lane.transform_query = None
                lane.transform = None
            for context in contexts:
                while context.walking is None and lane.ready:
                    query_index, half = lane.ready.popleft()
                    work = works[query_index]
                    context.walk_end = None
                    if work.missing or work.out_of_range:
                        lane.queries.append((query_index, cycle, cycle, 0, 0))
                        answered += 1
                        lane.halves_free.append(half)
                    else:
                        context.begin(query_index, work, cycle + timing.walk_start_delay,
                                      images.env_root, half)
            if pending_dispatch and lane.transform_query is None and lane.halves_free:
                take_query(lane, cycle)

            # Environment port: tester fetch first, then one pop
            active = [c for c in contexts if c.walking is not None and not c.hit]
            order = active[cycle % len(active):] + active[:cycle % len(active)] if active else []
            issued = False
            for context in active:
                apply_pushes(lane, context, cycle)
            if active:
                outstanding = sum(1 for c in contexts for p, d in c.fetches.values()
                                  if not d and p[0] == walk.TRIANGLE)
                held = outstanding + len(lane.tester_ready)
                waiting = next((c for c in order
                                if c.triangle_queue and c.triangle_queue[0][0] <= cycle), None)
                if waiting is not None and held < timing.tester_depth + 1:
                    pair = waiting.triangle_queue[0][1]
                    if pair[1] in lane.triangle_store:
                        waiting.triangle_queue.popleft()
                        lane.tester_ready.append((waiting, pair, cycle + 1))
                    elif (outstanding < lane.tester_fetches and
                            lane.free_tags > 0 and lane.env_credits > 0):
                        waiting.triangle_queue.popleft()
                        issue_fetch(lane, env_stations, pair, cycle, "triangle", waiting)
                        issued = True

                node_fetches = lane.node_fetches()
                blocked = None
                for context in order:
                    position = pop_position(context, options)
                    cached = len(context.stack) - context.spilled
                    if not context.stack or context.stack_ready[position] > cycle or not cached:
                        continue
                    top = context.stack[position]
                    if top[0] == walk.TRIANGLE:
                        if len(context.triangle_queue) < timing.triangle_queue:
                            context.triangle_queue.append((cycle + 1, context.stack.pop(position)))
                            context.stack_ready.pop(position)
                            blocked = "busy"
                            break
                        blocked = blocked or "tester"
                        continue
                    held_local = (options.entry_cache and len(lane.local) < options.local_depth and
                                  (top[1] in lane.cache or
                                   (options.merge and lane.in_flight(top[1]))))
                    if held_local:
                        lane.local.append((context, context.stack.pop(position), cycle + 1))
                        context.stack_ready.pop(position)
                        blocked = "busy"
                        break
                    if (not issued and lane.free_tags > lane.tester_fetches and
                            lane.env_credits > lane.tester_fetches and
                            node_fetches < ENV_TAGS - lane.tester_fetches and
                            reservation_ok(lane, context, node_fetches)):
                        issue_fetch(lane, env_stations, context.stack.pop(position), cycle,
                                    "node", context)
                        context.stack_ready.pop(position)
                        blocked = "busy"
                        break
                    blocked = blocked or "issue"
                    if not reservation_ok(lane, context, node_fetches):
                        context.cycles["reserve"] += 1
                    elif lane.env_credits <= lane.tester_fetches:
                        context.cycles["credit"] += 1
                    else:
                        context.cycles["other"] += 1
                if blocked:
                    lane.reason[blocked] += 1
                    if blocked == "busy":
                        order[0].cycles["issue"] += 1
                    elif blocked == "tester":
                        order[0].cycles["tester"] += 1
                elif any(c.stack for c in active) or node_fetches or lane.local:
                    lane.reason["latency"] += 1
                    order[0].cycles["latency"] += 1
                else:
                    lane.reason["tester"] += 1
                    order[0].cycles["tester"] += 1
                if timing.stack_cache is not None:
                    for context in active:
                        move_spill(context)
            elif all(c.walking is None for c in contexts):
                lane.reason["transform"] += 1
            else:
                lane.reason["latency"] += 1

            if active:
                lane.outstanding_sum += node_fetches
                lane.outstanding_cycles += 1
                lane.outstanding_max = max(lane.outstanding_max, node_fetches)
            sizes = [len(c.stack) for c in contexts]
            lane.max_stack = max(lane.max_stack, max(sizes))
            lane.max_stack_sum = max(lane.max_stack_sum, sum(sizes))

        # Transforms use what the walk and the tester leave
        for lane in units:
            transform = lane.transform
            if transform is None or lane.transform_done is not None or cycle < transform.start:
                continue
            index = lane.index
            if transform.offsets and lane.lib_credits > 0:
                offset = transform.offsets.popleft()
                entry = transform.library_base + offset
                lane.lib_credits -= 1
                station_cycle = cycle + 1 + timing.lib_issue_delay + PORT_TO_STATION
                lib_stations[index].add(entry & 1, station_cycle, (transform, offset))
            node_free = timing.node_write_port or not node_macro_busy[index]
            done = transform.step(cycle, cycle not in lane.pool_cycles, node_free,
                                  not triangle_macro_busy[index])
            if done is not None:
                lane.transform_done = done
                transform.length = done - transform.start

    result = Result()
    result.cycles = cycle
    result.node_tests = sum(lane.node_tests for lane in units)
    result.rate = result.node_tests / cycle
    result.round_trip_max = max(round_trips) if round_trips else 0
    result.round_trip_mean = sum(round_trips) / len(round_trips) if round_trips else 0
    result.reason = {key: sum(lane.reason[key] for lane in units) for key in units[0].reason}
    result.queries = [q for lane in units for q in lane.queries]
    result.walk_cycles = [w for lane in units for w in lane.walk_cycles]
    result.pair_cycles = [p for lane in units for p in lane.pair_cycles]
    result.hit_outstanding = hit_outstanding
    spans = [t for t in transform_spans if hasattr(t, "length")]
    result.transform_mean = sum(t.length for t in spans) / len(spans)
    result.local_hits = sum(lane.local_hits for lane in units)
    result.max_stack = max(lane.max_stack for lane in units)
    result.max_stack_sum = max(lane.max_stack_sum for lane in units)
    result.kinds = [sum(lane.kinds[k] for lane in units) for k in range(4)]
    result.outstanding_mean = (sum(lane.outstanding_sum for lane in units) /
                               max(1, sum(lane.outstanding_cycles for lane in units)))
    result.outstanding_max = max(lane.outstanding_max for lane in units)
    return result


def link_triangles(images, link):
    _, triangles = mesh.unpack_link(images.library_words, link)
    return triangles


def pop_position(context, options):
    if options.pop_order == "fifo" and (options.fifo_limit is None or
                                        len(context.stack) <= options.fifo_limit):
        return 0
    return -1


def issue_fetch(lane, stations, pair, cycle, kind, context):
    # Tags are numbered by a running count, because only the count of free
    # tags limits issue
    lane.fetch_serial += 1
    tag = lane.fetch_serial
    lane.free_tags -= 1
    lane.env_credits -= 1
    context.fetches[tag] = (pair, False)
    entry = pair[1]
    if kind == "node":
        lane.fetched[tag] = entry
    bank = (kind, entry & 3)
    port_cycle = cycle + 1
    stations[lane.index].add(bank, port_cycle + PORT_TO_STATION, (kind, tag, port_cycle, context))


# ------------------------------------------------------------------
# Walk length needed
# ------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col and rows[col][col]:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def needed_walk(result, lanes, target):
    """Fit lane cycles per query as a + b*tests + c*pairs, then solve for
    the mean walk length at which the lanes reach the target."""
    samples = [(end - start, tests, pairs) for _, start, end, tests, pairs in result.queries]

    # The fit covers the walk alone, so the lane time between walks is added
    # to its constant term
    spacing = result.cycles * lanes / len(result.queries)
    tests = sum(s[1] for s in samples) / len(samples)
    pairs = sum(s[2] for s in samples) / len(samples)
    columns = [(1.0, s[1], s[2]) for s in samples]
    normal = [[sum(c[i] * c[j] for c in columns) for j in range(3)] for i in range(3)]
    right = [sum(c[i] * s[0] for c, s in zip(columns, samples)) for i in range(3)]
    a, b, c = solve(normal, right)
    overhead = spacing - (a + b * tests + c * pairs) + a
    ratio = pairs / tests if tests else 0.0
    slope = b + c * ratio
    per_lane = target / lanes
    if per_lane * slope >= 1.0:
        return None, overhead, slope
    return per_lane * overhead / (1.0 - per_lane * slope), overhead, slope


# ------------------------------------------------------------------
# Per-query cycles
# ------------------------------------------------------------------

def query_table(result, lanes):
    walked = [q for q in result.queries if q[3]]
    count = len(walked)
    mean = lambda values: sum(values) / max(1, len(values))
    general = [length for products, length in result.pair_cycles if products == 36]
    early = [length for products, length in result.pair_cycles if products <= 18]
    rows = [
        ("lane cycles a query", result.cycles * lanes / len(result.queries)),
        ("transform", result.transform_mean),
        ("walk, start to end", mean([end - start for _, start, end, _, _ in walked])),
        ("  issuing or popping", mean([w["issue"] for w in result.walk_cycles])),
        ("  stack empty, fetches out", mean([w["latency"] for w in result.walk_cycles])),
        ("  triangle pair on top, queue full", mean([w["tester"] for w in result.walk_cycles])),
        ("  stack slots reserved", mean([w["reserve"] for w in result.walk_cycles])),
        ("  no credit", mean([w["credit"] for w in result.walk_cycles])),
        ("node-pair tests", mean([q[3] for q in walked])),
        ("triangle pairs", mean([q[4] for q in walked])),
        ("tester, general pair", mean(general)),
        ("tester, early exit", mean(early)),
    ]
    print(f"   per walked query ({count} queries):")
    for name, value in rows:
        print(f"   {name:<36} {value:8.1f}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.predict")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--multipliers", type=int, nargs="*", default=[4, 5, 6, 7, 8])
    parser.add_argument("--lane", choices=sorted(LANES), default="specified",
                        help="lane timing: as specified, or as the frozen RTL")
    parser.add_argument("--tester-fetches", type=int, default=None,
                        help="fetches the triangle tester may have outstanding")
    parser.add_argument("--push-delay", type=int, default=None,
                        help="cycles from node data in the lane to the pop of its pushes")
    parser.add_argument("--target", type=float, default=2.5)

    # Changes to the lane
    parser.add_argument("--tester", choices=("products", "phases", "budget", "window"),
                        default=None,
                        help="tester timing: products / M, frozen phases, or overlapped pairs "
                             "every 32 // M cycles (budget) or every ceil(36 / M) (window)")
    parser.add_argument("--transform", choices=("pipelined", "streamed", "sequential"),
                        default=None,
                        help="transform timing: pipelined planes, planes after the posing, "
                             "or one plane at a time")
    parser.add_argument("--node-write-port", action="store_true",
                        help="posed node writes of the transform never wait for the walk")
    parser.add_argument("--library-credits", type=int, default=None)
    parser.add_argument("--held-yield", action="store_true",
                        help="a pair held in the entry cache waits while a posed node write waits")

    # Architecture variants
    parser.add_argument("--contexts", type=int, default=1,
                        help="queries walked at once in a lane")
    parser.add_argument("--halves", type=int, default=2,
                        help="halves of the posed macros")
    parser.add_argument("--entry-cache", type=int, default=0,
                        help="returned environment entries held in the lane")
    parser.add_argument("--local-depth", type=int, default=2,
                        help="popped pairs waiting for a held entry")
    parser.add_argument("--merge-in-flight", action="store_true",
                        help="a pair whose entry is being fetched waits for it")
    parser.add_argument("--pop-order", choices=("lifo", "fifo"), default="lifo")
    parser.add_argument("--fifo-limit", type=int, default=None,
                        help="pop the oldest pair only while the stack holds at most this many")
    parser.add_argument("--push-order", choices=("forward", "reverse"), default="forward",
                        help="reverse pops child pair (0,0) first")
    parser.add_argument("--detail", action="store_true",
                        help="print stack depth, held-entry tests and pair kinds")
    parser.add_argument("--queries", action="store_true",
                        help="print the mean cycles of a walked query")
    args = parser.parse_args(argv)
    if args.contexts > args.halves:
        parser.error("every walked query needs a half of its own")
    options = Options(args.contexts, args.halves, args.entry_cache, args.local_depth,
                      args.merge_in_flight, args.pop_order, args.fifo_limit, args.push_order)
    timing = LANES[args.lane]
    changes = {key: value for key, value in (("tester", args.tester),
                                             ("transform", args.transform),
                                             ("tester_fetches", args.tester_fetches),
                                             ("lib_credits", args.library_credits),
                                             ("node_write_port", args.node_write_port or None),
                                             ("held_yield", args.held_yield or None))
               if value is not None}
    if args.tester in ("budget", "window"):
        changes.update(tester_depth=2, triangle_store=2)
    if changes:
        timing = timing.but(timing.name + " changed", **changes)

    case = cases.CASES[args.case]()
    print(f"case {args.case}, {len(case.queries)} queries, {args.lanes} lanes, "
          f"lane {args.lane}, tester {timing.tester} with {timing.tester_fetches} fetch, "
          f"transform {timing.transform}")
    print(f"{'M':>2} {'cycles':>7} {'node tests':>10} {'per cycle':>9} "
          f"{'rt mean':>7} {'rt max':>6} {'pop':>4} {'wait':>4} {'issue':>5} {'tester':>6} "
          f"{'xform':>5} {'xf len':>6} {'cost':>5} {'walk needed':>11}")
    below = False
    for multipliers in args.multipliers:
        result = simulate(case, multipliers, args.lanes, timing, args.push_delay,
                          options=options)
        total = sum(result.reason.values())
        share = {k: 100.0 * v / total for k, v in result.reason.items()}
        needed, _, slope = needed_walk(result, args.lanes, args.target)
        needed_text = "unreachable" if needed is None else f"{needed:.0f}"
        below |= result.rate < args.target
        print(f"{multipliers:2d} {result.cycles:7d} {result.node_tests:10d} "
              f"{result.rate:9.3f} {result.round_trip_mean:7.2f} {result.round_trip_max:6d} "
              f"{share['busy']:3.0f}% {share['latency']:3.0f}% {share['issue']:4.0f}% "
              f"{share['tester']:5.0f}% {share['transform']:4.0f}% {result.transform_mean:6.1f} "
              f"{slope:5.2f} {needed_text:>11}")
        if args.detail:
            kinds = ", ".join(f"{name} {100.0 * n / result.node_tests:.0f}%" for name, n in
                              zip(("neither", "link leaf", "env leaf", "both"), result.kinds))
            print(f"   stack max {result.max_stack} a walk, {result.max_stack_sum} a lane, "
                  f"held-entry tests {result.local_hits}, pairs by leaf: {kinds}")
            print(f"   node fetches outstanding while walking: mean "
                  f"{result.outstanding_mean:.1f}, max {result.outstanding_max}")
        if args.queries:
            query_table(result, args.lanes)
    walked = [q for q in result.queries if q[3]]
    per_lane = args.target / args.lanes
    print(f"transform of {result.transform_mean:.0f} cycles a query caps the lanes below "
          f"{args.target} for walks under {per_lane * result.transform_mean:.0f} node tests")
    print(f"mean walk {sum(q[3] for q in walked) / len(walked):.1f} node tests, "
          f"{sum(q[4] for q in walked) / len(walked):.1f} triangle pairs per walked query")
    print(f"PREDICT {'BELOW' if below else 'MEETS'} {args.target} node-pair tests per cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
