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
LIB_CREDITS        = 4
TRIANGLE_QUEUE     = 4
GRANT_TO_DATA      = 4     # grant register, SRAM, read register, lane input register
GRANT_TO_CREDIT    = 1     # credit usable by the lane's issue logic
PORT_TO_STATION    = 1
DATA_TO_TEST       = 1     # posed node read before the box tests
TEST_TO_POP        = 1     # pushes written, popped in the next cycle
POOL_LATENCY       = 2
DISPATCH_TO_START  = 2     # dispatch register, lane query register

VERTEX_PRODUCTS    = 9
PLANE_PRODUCTS     = 6


# ------------------------------------------------------------------
# Crossbar
# ------------------------------------------------------------------

class Station:
    """Request station of one lane; entries wait until matched."""

    def __init__(self):
        self.entries = []

    def add(self, bank, ready, token):
        self.entries.append((ready, bank, token))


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


def match_per_bank(stations, cycle, turn, banks):
    """Library path: one match for each bank, a lane may win both."""
    grants = []
    count = len(stations)
    for bank in range(banks):
        for k in range(count):
            lane = (turn + k) % count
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


# ------------------------------------------------------------------
# Transform
# ------------------------------------------------------------------

class Transform:
    def __init__(self, work, start, library_base):
        self.work = work
        self.start = start
        self.offsets = deque(list(range(mesh.LINK_VERTICES)) +
                             [mesh.LINK_TRIANGLE_OFFSET + j for j in range(mesh.LINK_TRIANGLES)])
        self.library_base = library_base
        self.arrived = {}
        self.jobs = deque()
        self.queued = set()
        self.posed_at = {}
        self.plane_at = {}
        self.triangle_writes = deque()
        self.triangles_written = 0
        self.node_writes = 0

    def ready_jobs(self, cycle, triangles):
        for offset, when in list(self.arrived.items()):
            if when > cycle or offset in self.queued:
                continue
            if offset < mesh.LINK_VERTICES:
                self.jobs.append(["vertex", offset, VERTEX_PRODUCTS])
                self.queued.add(offset)
            else:
                j = offset - mesh.LINK_TRIANGLE_OFFSET
                corners = triangles[j]
                if all(self.posed_at.get(i, math.inf) <= cycle for i in corners):
                    self.jobs.append(["plane", j, PLANE_PRODUCTS])
                    self.queued.add(offset)

    def issue_products(self, cycle, multipliers):
        budget = multipliers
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

    def posing_done(self, cycle):
        return (len(self.posed_at) == mesh.LINK_VERTICES and
                max(self.posed_at.values()) <= cycle)


def link_triangles(images, link):
    _, triangles = mesh.unpack_link(images.library_words, link)
    return triangles


# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

class Lane:
    def __init__(self, index, images, multipliers, tester_fetches):
        self.index = index
        self.images = images
        self.multipliers = multipliers
        self.tester_fetches = tester_fetches

        self.env_credits = ENV_CREDITS
        self.lib_credits = LIB_CREDITS
        self.free_tags = ENV_TAGS
        self.credit_events = []
        self.lib_credit_events = []

        self.walking = None
        self.transform = None
        self.transform_query = None
        self.walk_end = None
        self.pool_until = -1
        self.fetch_serial = 0
        self.node_tests = 0
        self.reason = {"busy": 0, "latency": 0, "issue": 0, "tester": 0, "transform": 0}
        self.queries = []

    # Walk state for one query
    def begin_walk(self, query_index, work, cycle):
        self.walking = query_index
        self.work = work
        self.stack = [(walk.NODE, self.images.env_root, 0)]
        self.stack_ready = [cycle]
        self.triangle_queue = deque()
        self.fetches = {}
        self.tester_waiting = deque()
        self.tester_ready = deque()
        self.compute_until = -1
        self.compute_pair = None
        self.walk_start = cycle
        self.walk_tests = 0
        self.walk_pairs = 0
        self.hit = False

    def walk_idle(self):
        return (not self.stack and not self.triangle_queue and not self.tester_waiting and
                not self.tester_ready and self.compute_pair is None and
                not any(not discard for _, discard in self.fetches.values()))


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

class Result:
    pass


def simulate(case, multipliers, lanes=4, tester_fetches=1, push_delay=DATA_TO_TEST + TEST_TO_POP,
             limit=2_000_000):
    images = case.images()
    query_words = case.query_words()
    works = [QueryWork(images, w) for w in query_words]
    triangles_of = {}

    units = [Lane(i, images, multipliers, tester_fetches) for i in range(lanes)]
    env_stations = [Station() for _ in range(lanes)]
    lib_stations = [Station() for _ in range(lanes)]
    in_flight = []            # (data cycle, lane, token)
    lib_in_flight = []
    next_query = 0
    answered = 0
    round_trips = []
    cycle = 0
    pending_dispatch = deque(range(len(query_words)))
    transform_spans = []
    hit_outstanding = []

    def take_query(lane, cycle):
        index = pending_dispatch.popleft()
        work = works[index]
        start = cycle + DISPATCH_TO_START
        lane.transform_query = index
        if work.missing:
            lane.transform = None
            lane.transform_done = start
            return
        if work.link not in triangles_of:
            triangles_of[work.link] = link_triangles(images, work.link)
        lane.transform = Transform(work, start, mesh.LINK_ENTRIES * work.link)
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
        for lane_index, token in match(env_stations, cycle, turn):
            lane = units[lane_index]
            lane.credit_events.append(cycle + GRANT_TO_CREDIT)
            in_flight.append((cycle + GRANT_TO_DATA, lane_index, token))
        for lane_index, token in match_per_bank(lib_stations, cycle, turn, 2):
            lane = units[lane_index]
            lane.lib_credit_events.append(cycle + GRANT_TO_CREDIT)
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
        pool_busy = [False] * lanes

        for _, lane_index, token in arrivals:
            lane = units[lane_index]
            kind, tag, issued = token
            lane.free_tags += 1
            round_trips.append(cycle - issued)
            entry = lane.fetches.pop(tag, None) if lane.walking is not None else None
            if entry is None or entry[1]:
                continue
            pair = entry[0]
            if kind == "node":
                node_macro_busy[lane_index] = True
                lane.node_tests += 1
                lane.walk_tests += 1
                pushes = lane.work.expand(pair)
                visible = cycle + push_delay
                for push in pushes:
                    lane.stack.append(push)
                    lane.stack_ready.append(visible)
            else:
                lane.tester_ready.append((pair, cycle + 1))

        for lane in units:
            index = lane.index

            # Tester: compute, then fetch
            if lane.walking is not None and not lane.hit:
                if lane.compute_pair is not None and cycle >= lane.compute_until:
                    hit = lane.work.test(lane.compute_pair)[0]
                    lane.compute_pair = None
                    if hit:
                        lane.hit = True
                        hit_outstanding.append(len(lane.fetches))
                        for tag, (pair, _) in lane.fetches.items():
                            lane.fetches[tag] = (pair, True)
                        lane.stack.clear()
                        lane.stack_ready.clear()
                        lane.triangle_queue.clear()
                        lane.tester_waiting.clear()
                        lane.tester_ready.clear()
                if (not lane.hit and lane.compute_pair is None and lane.tester_ready and
                        lane.tester_ready[0][1] <= cycle):
                    pair, _ = lane.tester_ready.popleft()
                    products = lane.work.test(pair)[1]
                    length = math.ceil(products / lane.multipliers)
                    lane.compute_pair = pair
                    lane.compute_until = cycle + length + POOL_LATENCY
                    lane.pool_until = cycle + length
                    lane.walk_pairs += 1
                    triangle_macro_busy[index] = True
            if lane.pool_until > cycle:
                pool_busy[index] = True

            # Walk end and swap
            if lane.walking is not None and (lane.hit or lane.walk_idle()) and lane.walk_end is None:
                lane.walk_end = cycle
                lane.queries.append((lane.walking, lane.walk_start, cycle,
                                     lane.walk_tests, lane.walk_pairs))
                answered += 1
            if lane.walking is not None and lane.walk_end is not None:
                if not any(not d for _, d in lane.fetches.values()):
                    lane.walking = None
            if (lane.walking is None and lane.transform_query is not None and
                    lane.transform_done is not None and lane.transform_done <= cycle):
                work = works[lane.transform_query]
                query_index = lane.transform_query
                lane.transform_query = None
                lane.transform = None
                lane.walk_end = None
                if work.missing or work.out_of_range:
                    lane.queries.append((query_index, cycle, cycle, 0, 0))
                    answered += 1
                else:
                    lane.begin_walk(query_index, work, cycle + 1)
                if pending_dispatch:
                    take_query(lane, cycle)

            # Environment port: tester fetch first, then one pop
            issued = False
            if lane.walking is not None and not lane.hit:
                outstanding = sum(1 for p, d in lane.fetches.values()
                                  if not d and p[0] == walk.TRIANGLE)
                held = outstanding + len(lane.tester_ready)
                if (lane.triangle_queue and outstanding < lane.tester_fetches and
                        held < lane.tester_fetches + 1 and
                        lane.free_tags > 0 and lane.env_credits > 0):
                    pair = lane.triangle_queue.popleft()
                    issue_fetch(lane, env_stations, pair, cycle, "triangle")
                    issued = True

                node_fetches = sum(1 for p, d in lane.fetches.values() if p[0] == walk.NODE)
                if lane.stack and lane.stack_ready[-1] <= cycle:
                    top = lane.stack[-1]
                    if top[0] == walk.TRIANGLE:
                        if len(lane.triangle_queue) < TRIANGLE_QUEUE:
                            lane.triangle_queue.append(lane.stack.pop())
                            lane.stack_ready.pop()
                            lane.reason["busy"] += 1
                        else:
                            lane.reason["tester"] += 1
                    elif (not issued and lane.free_tags > lane.tester_fetches and
                          lane.env_credits > lane.tester_fetches and
                          node_fetches < ENV_TAGS - lane.tester_fetches):
                        issue_fetch(lane, env_stations, lane.stack.pop(), cycle, "node")
                        lane.stack_ready.pop()
                        lane.reason["busy"] += 1
                    else:
                        lane.reason["issue"] += 1
                elif lane.stack or node_fetches:
                    lane.reason["latency"] += 1
                else:
                    lane.reason["tester"] += 1
            elif lane.walking is None:
                lane.reason["transform"] += 1
            else:
                lane.reason["latency"] += 1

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
                lib_stations[index].add(entry & 1, cycle + 1 + PORT_TO_STATION,
                                        (transform, offset))
            transform.ready_jobs(cycle, triangles_of[transform.work.link])
            if not pool_busy[index]:
                transform.issue_products(cycle, lane.multipliers)
            if (not triangle_macro_busy[index] and transform.triangle_writes and
                    transform.triangle_writes[0][0] <= cycle):
                transform.triangle_writes.popleft()
                transform.triangles_written += 1
            all_planes = transform.triangles_written == mesh.LINK_TRIANGLES
            if transform.work.out_of_range and transform.posing_done(cycle):
                lane.transform_done = cycle + 1
                continue
            if all_planes and not node_macro_busy[index]:
                transform.node_writes += 1
                if transform.node_writes == walk.LINK_NODES:
                    lane.transform_done = cycle + 1
                    transform.length = cycle + 1 - transform.start

    result = Result()
    result.cycles = cycle
    result.node_tests = sum(lane.node_tests for lane in units)
    result.rate = result.node_tests / cycle
    result.round_trip_max = max(round_trips) if round_trips else 0
    result.round_trip_mean = sum(round_trips) / len(round_trips) if round_trips else 0
    result.reason = {key: sum(lane.reason[key] for lane in units) for key in units[0].reason}
    result.queries = [q for lane in units for q in lane.queries]
    result.hit_outstanding = hit_outstanding
    lengths = [t.length for t in transform_spans if hasattr(t, "length")]
    result.transform_mean = sum(lengths) / len(lengths)
    return result


def issue_fetch(lane, stations, pair, cycle, kind):
    # Tags are numbered by a running count, because only the count of free
    # tags limits issue
    lane.fetch_serial += 1
    tag = lane.fetch_serial
    lane.free_tags -= 1
    lane.env_credits -= 1
    lane.fetches[tag] = (pair, False)
    entry = pair[1]
    bank = (kind, entry & 3)
    port_cycle = cycle + 1
    stations[lane.index].add(bank, port_cycle + PORT_TO_STATION, (kind, tag, port_cycle))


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
# Main
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.predict")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--multipliers", type=int, nargs="*", default=[4, 5, 6, 7, 8])
    parser.add_argument("--tester-fetches", type=int, default=1,
                        help="fetches the triangle tester may have outstanding")
    parser.add_argument("--push-delay", type=int, default=DATA_TO_TEST + TEST_TO_POP,
                        help="cycles from node data in the lane to the pop of its pushes")
    parser.add_argument("--target", type=float, default=2.5)
    args = parser.parse_args(argv)

    case = cases.CASES[args.case]()
    print(f"case {args.case}, {len(case.queries)} queries, {args.lanes} lanes, "
          f"tester fetches {args.tester_fetches}")
    print(f"{'M':>2} {'cycles':>7} {'node tests':>10} {'per cycle':>9} "
          f"{'rt mean':>7} {'rt max':>6} {'pop':>4} {'wait':>4} {'issue':>5} {'tester':>6} "
          f"{'xform':>5} {'xf len':>6} {'cost':>5} {'walk needed':>11}")
    below = False
    for multipliers in args.multipliers:
        result = simulate(case, multipliers, args.lanes, args.tester_fetches, args.push_delay)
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
