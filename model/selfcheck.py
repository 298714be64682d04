# ==================================================================
# selfcheck.py  Model checks, each also shown to fail once
# ==================================================================

import contextlib
import math
import os
import random
import sys
import tempfile
import time

from . import cases, exact, geometry, mesh, shapes, walk, words


@contextlib.contextmanager
def patched(module, name, value):
    saved = getattr(module, name)
    setattr(module, name, value)
    try:
        yield
    finally:
        setattr(module, name, saved)


# ------------------------------------------------------------------
# Pair sources
# ------------------------------------------------------------------

def random_triangle(rng, limit, centre=(0, 0, 0), spread=None):
    spread = spread or limit
    while True:
        triangle = tuple(tuple(max(-limit, min(limit, c + rng.randint(-spread, spread)))
                               for c in centre) for _ in range(3))
        if not mesh.zero_area(triangle):
            return triangle


def unit_normal(triangle):
    n = geometry.cross(geometry.sub(triangle[1], triangle[0]),
                       geometry.sub(triangle[2], triangle[0]))
    length = math.sqrt(geometry.dot(n, n))
    return tuple(v / length for v in n)


def inside_point(rng, triangle):
    a, b = sorted((rng.random(), rng.random()))
    weights = (a, b - a, 1 - b)
    return tuple(sum(w * v[k] for w, v in zip(weights, triangle)) for k in range(3))


def posed_triangle(rng, limit=8192):
    """A link triangle posed by a random Q1.14 rotation about the origin."""
    while True:
        local = random_triangle(rng, limit, spread=rng.choice((40, 400, 4000, limit)))
        axis = (rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1))
        rotation = shapes.q14(shapes.axis_rotation(axis, rng.uniform(0, 2 * math.pi)))
        posed = tuple(geometry.pose_vertex(rotation, (0, 0, 0), v) for v in local)
        if all(geometry.in_range(v) for v in posed):
            return posed


def shifted(triangle, offset):
    moved = tuple(tuple(v[k] + offset[k] for k in range(3)) for v in triangle)
    if all(geometry.in_range(v) for v in moved):
        return moved
    return None


def near_contact_pair(rng):
    """A posed vertex or edge midpoint placed a few units from the environment
    triangle's plane, above a point of its interior or its edge."""
    scale = rng.choice((300, 3000, 16384))
    env = random_triangle(rng, 16384, centre=tuple(rng.randint(-12000, 12000) for _ in range(3)),
                          spread=scale)
    link = posed_triangle(rng)
    normal = unit_normal(env)
    target = inside_point(rng, env)
    if rng.random() < 0.3:
        i = rng.randrange(3)
        w = rng.random()
        target = tuple(env[i][k] * w + env[(i + 1) % 3][k] * (1 - w) for k in range(3))
    distance = rng.uniform(-4, 4)
    if rng.random() < 0.5:
        anchor = link[rng.randrange(3)]
    else:
        i = rng.randrange(3)
        anchor = tuple((link[i][k] + link[(i + 1) % 3][k]) / 2 for k in range(3))
    offset = tuple(round(target[k] + distance * normal[k] - anchor[k]) for k in range(3))
    return env, shifted(link, offset)


def coplanar_pair(rng):
    """Both triangles on one lattice plane, so that they are exactly coplanar."""
    basis_u = tuple(rng.randint(-3, 3) for _ in range(3))
    basis_v = tuple(rng.randint(-3, 3) for _ in range(3))
    if rng.random() < 0.4:
        basis_u, basis_v = (1, 0, 0), (0, 1, 0)

    # Parallel or zero bases give only zero-area triangles, so draw again
    if geometry.cross(basis_u, basis_v) == (0, 0, 0):
        return None, None
    origin = tuple(rng.randint(-4000, 4000) for _ in range(3))
    size = rng.choice((20, 300, 3000))

    def lattice_triangle(degenerate):
        while True:
            points = [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(3)]
            if degenerate:
                step = (rng.randint(-5, 5), rng.randint(-5, 5))
                start = points[0]
                points = [(start[0] + step[0] * t, start[1] + step[1] * t)
                          for t in (0, rng.randint(1, 40), rng.randint(-40, 40))]
            triangle = tuple(tuple(origin[k] + i * basis_u[k] + j * basis_v[k] for k in range(3))
                             for i, j in points)
            if not all(geometry.in_range(v) for v in triangle):
                return None
            if degenerate or not mesh.zero_area(triangle):
                return triangle

    env = lattice_triangle(False)
    link = lattice_triangle(rng.random() < 0.2)
    if env is None or any(abs(c) > 16384 for v in env for c in v) or mesh.zero_area(env):
        return None, None
    return env, link


def wide_pair(rng):
    """Workcell-wide environment triangles against links near the range edge."""
    corners = [(-16384, rng.randint(-16384, 16384), rng.randint(-16384, 16384)),
               (16384, rng.randint(-16384, 16384), rng.randint(-16384, 16384)),
               (rng.randint(-16384, 16384), rng.choice((-16384, 16384)), rng.randint(-16384, 16384))]
    env = tuple(corners)
    if mesh.zero_area(env):
        return None, None
    link = posed_triangle(rng)
    reach = max(v[0] for v in link)
    offset = (32767 - reach, rng.randint(-12000, 12000), rng.randint(-12000, 12000))
    return env, shifted(link, offset)


def adversarial_pairs():
    """Hand-made shapes: wide triangles, range edges, slivers, touching."""
    big = ((-16384, 0, 0), (16384, 0, 0), (0, 16000, 0))
    pairs = [
        (big, ((-300, 4800, 0), (300, 4800, 0), (0, 5200, 0))),
        (big, ((-300, 4800, 1), (300, 4800, 1), (0, 5200, 1))),
        (big, ((-300, 4800, -1), (300, 4800, -1), (0, 5200, 2))),
        (big, ((12000, 10000, 0), (12600, 10000, 0), (12300, 10400, 0))),
        (big, ((16384, 0, 0), (20000, 0, 0), (18000, 3000, 0))),
        (big, ((16385, 0, 0), (20000, 0, 0), (18000, 3000, 0))),
        (big, ((32767, 4000, -300), (4389, 4000, 300), (32767, 4200, 300))),
        (big, ((32767, 4000, 1), (4389, 4000, 1), (32767, 4200, 2))),
        (big, ((-32768, 8000, -5), (32767, 8000, 5), (0, 8001, 0))),
        (big, ((-32768, 16001, -5), (32767, 16001, 5), (0, 16002, 0))),
        (big, ((0, 0, 0), (1, 0, 0), (2, 0, 0))),
        (big, ((0, -1, 0), (1, -1, 0), (2, -1, 0))),
        (big, ((5, 5, -3), (5, 5, 3), (5, 5, 0))),
    ]
    wall = ((16384, -16384, 0), (16384, 16384, 0), (16384, 0, 16384))
    for dx in range(-3, 4):
        pairs.append((wall, ((16384 + dx, 0, 8000), (32767, 100, 8000), (32767, -100, 8100))))
    sliver = ((-16384, 0, 0), (16384, 1, 0), (16384, 0, 1))
    for z in range(-2, 3):
        pairs.append((sliver, ((0, -100, z), (0, 100, z), (1, 0, z + 1))))
    return pairs


# ------------------------------------------------------------------
# Pair checks
# ------------------------------------------------------------------

def fixed_answer(env, link):
    env_normal, env_exact = geometry.plane(*env)
    link_normal, link_exact = geometry.plane(*link)
    hit, _ = geometry.triangle_test(env, env_normal, env_exact, link, link_normal, link_exact)
    return hit


def confirm_pairs(pairs, stop_at_first=False):
    """Every free answer must be exact-free. Returns (false frees, conservative, count)."""
    false_free = []
    conservative = 0
    count = 0
    for env, link in pairs:
        count += 1
        hit = fixed_answer(env, link)
        truth = exact.triangles_intersect(env, link)
        if truth and not hit:
            false_free.append((env, link))
            if stop_at_first:
                break
        elif hit and not truth:
            conservative += 1
    return false_free, conservative, count


def pair_stream(seed, count):
    rng = random.Random(seed)
    produced = 0
    while produced < count:
        kind = produced % 4
        if kind == 0:
            env = random_triangle(rng, 16384, spread=rng.choice((50, 2000, 16384)))
            link = shifted(posed_triangle(rng), tuple(rng.randint(-4000, 4000) for _ in range(3)))
        elif kind == 1:
            env, link = near_contact_pair(rng)
        elif kind == 2:
            env, link = coplanar_pair(rng)
        else:
            env, link = wide_pair(rng)
        if env is None or link is None:
            continue
        produced += 1
        yield env, link


def check_tables():
    """Small exact normals: with no zero sign the test must equal the exact one."""
    rng = random.Random(11)
    mismatches = 0
    for _ in range(6000):
        env = random_triangle(rng, 20)
        link = random_triangle(rng, 20)
        env_normal, env_exact = geometry.plane(*env)
        link_normal, link_exact = geometry.plane(*link)
        signs = [geometry.sign_test(geometry.sub(v, env[0]), env_normal, env_exact) for v in link]
        signs += [geometry.sign_test(geometry.sub(v, link[0]), link_normal, link_exact) for v in env]
        if 0 in signs:
            continue
        if fixed_answer(env, link) != exact.triangles_intersect(env, link):
            mismatches += 1
    return mismatches == 0, f"{mismatches} mismatches against the exact test"


def check_random_pairs():
    false_free, conservative, count = confirm_pairs(pair_stream(21, 24000))
    return not false_free, (f"{count} pairs, {len(false_free)} false free, "
                            f"{conservative} conservative hits")


def check_adversarial():
    false_free, conservative, count = confirm_pairs(adversarial_pairs())
    return not false_free, (f"{count} pairs, {len(false_free)} false free, "
                            f"{conservative} conservative hits")


# ------------------------------------------------------------------
# Case checks
# ------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != cases.HEADER:
        raise ValueError(f"{path}: missing generator line")
    return lines[1:]


def check_case_query(images, answer, query):
    """Walk completeness and exact confirmation for one walked query."""
    posed = answer.posed
    reached = {(env_triangle, link_triangle): hit
               for env_triangle, link_triangle, hit in answer.reached}
    link_box = posed.boxes[0]
    problems = []
    conservative = 0
    intersecting = 0
    for entry in range(len(images.triangle_words)):
        word = images.triangle_words[entry]
        if word == 0:
            continue
        env, _, _ = images.triangle(entry)
        env_box = geometry.triangle_box(env)
        if not geometry.boxes_overlap(env_box, link_box):
            continue
        for j, (link, _, _) in enumerate(posed.triangles):
            if not geometry.boxes_overlap(env_box, posed.boxes[walk.LINK_NODES + j]):
                continue
            if (entry, j) not in reached:
                problems.append(f"pair ({entry}, {j}) has overlapping boxes but is not reached")
                continue
            truth = exact.triangles_intersect(env, link)
            intersecting += truth
            if truth and not reached[(entry, j)]:
                problems.append(f"pair ({entry}, {j}) intersects but is answered free")
            elif reached[(entry, j)] and not truth:
                conservative += 1
    if intersecting and not answer.collide:
        problems.append("free answer for an intersecting pose")
    return problems, conservative, intersecting


def check_case(name, folder, sample=1):
    case = cases.CASES[name]()
    answers = [walk.run_query(case.images(), word, keep_reached=True)
               for word in case.query_words()]
    problems = []

    # Files match the generator
    expected = cases.case_files(case, answers)
    for file_name, lines in expected.items():
        path = os.path.join(folder, name, file_name)
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
        elif read_hex(path) != lines:
            problems.append(f"{path} differs from the generator")
    if problems:
        return problems, {}

    # Answers from the files alone
    def load(file_name):
        return [int(line, 16) for line in read_hex(os.path.join(folder, name, file_name))]

    config = load("config.hex")
    images = walk.Images(load("env_nodes.hex"), load("env_tris.hex"), load("library.hex"),
                         config[3], config[4])
    queries = load("queries.hex")
    counts = [len(images.node_words), len(images.triangle_words),
              len(images.library_words), len(queries)]
    if counts != [config[0], config[1], config[2], config[5]]:
        problems.append(f"config {config} does not match the file lengths {counts}")
    replay = [walk.run_query(images, word, keep_reached=True) for word in queries]
    if [a.result_word() for a in replay] != load("expect.hex"):
        problems.append("answers from the files differ from expect.hex")

    stats = {"pairs": 0, "conservative": 0, "queries": 0}
    for index, (answer, word) in enumerate(zip(replay, queries)):
        if answer.posed is None or answer.out_of_range or index % sample:
            continue
        query_problems, conservative, _ = check_case_query(images, answer, word)
        problems += [f"query {index}: {p}" for p in query_problems]
        stats["pairs"] += len(answer.reached)
        stats["conservative"] += conservative
        stats["queries"] += 1
    return problems, stats


def check_cases(folder=cases.DEFAULT_FOLDER):
    messages = []
    ok = True
    for name in cases.CASES:
        problems, stats = check_case(name, folder)
        if problems:
            ok = False
            messages += [f"{name}: {p}" for p in problems[:5]]
        else:
            messages.append(f"{name}: {stats['queries']} queries walked, "
                            f"{stats['pairs']} pairs, {stats['conservative']} conservative")
    return ok, "; ".join(messages)


def check_wide_contact():
    """A small flat plate inside a workcell-wide triangle must collide."""
    case = cases.CASES["wide"]()
    answer = walk.run_query(case.images(), case.query_words()[0])
    return answer.collide, f"wide query 0 answers {'collide' if answer.collide else 'free'}"


def check_builder():
    problems = []
    flat = ((0, 0, 0), (10, 0, 0), (20, 0, 0))
    for name, triangles in (("zero area", [flat]),
                            ("1025 triangles", [((i, 0, 0), (i + 1, 0, 0), (i, 1, 0))
                                                for i in range(1025)]),
                            ("workcell range", [((0, 0, 0), (16385, 0, 0), (0, 1, 0))])):
        try:
            mesh.Environment(triangles)
            problems.append(f"{name} accepted")
        except mesh.MeshError:
            pass
    full = mesh.Environment([((i, 0, 0), (i + 1, 0, 0), (i, 1, 0)) for i in range(1024)])
    if full.depth != mesh.MAX_DEPTH or len(full.nodes) != 1023:
        problems.append(f"1024 triangles give depth {full.depth}, {len(full.nodes)} entries")
    return not problems, "; ".join(problems) or "refusals and the depth-10 tree as specified"


# ------------------------------------------------------------------
# Checks that must fail
# ------------------------------------------------------------------

def broken_sign_test(u, normal, exact_flag):
    s = geometry.dot(u, normal)
    return (s > 0) - (s < 0)


def mutant_sign_test():
    with patched(geometry, "sign_test", broken_sign_test):
        false_free, _, count = confirm_pairs(pair_stream(21, 24000), stop_at_first=True)
    return bool(false_free), f"false free caught after {count} pairs"


def mutant_tables():
    table = dict(geometry.INNER_PERMUTATION)
    first, second = table[(1, -1, -1)]
    table[(1, -1, -1)] = (first, (1, 0, 2))
    with patched(geometry, "INNER_PERMUTATION", table):
        ok, message = check_tables()
    return not ok, message


def mutant_walk():
    original = walk.Walk.expand

    def dropping(self, pair):
        pushes = original(self, pair)
        return pushes[:-1] if len(pushes) == 4 else pushes

    with patched(walk.Walk, "expand", dropping):
        problems, _ = check_case_query_only("smoke")
    return bool(problems), f"{len(problems)} problems found"


def check_case_query_only(name):
    case = cases.CASES[name]()
    images = case.images()
    problems = []
    for index, word in enumerate(case.query_words()):
        answer = walk.run_query(images, word, keep_reached=True)
        if answer.posed is None or answer.out_of_range:
            continue
        query_problems, _, _ = check_case_query(images, answer, word)
        problems += [f"query {index}: {p}" for p in query_problems]
    return problems, None


def mutant_files():
    with tempfile.TemporaryDirectory() as folder:
        case = cases.CASES["smoke"]()
        answers = cases.evaluate(case)
        cases.write_case(case, answers, os.path.join(folder, "smoke"))
        path = os.path.join(folder, "smoke", "expect.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines[3] = f"{int(lines[3], 16) ^ (1 << 34):016x}"
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        problems, _ = check_case("smoke", folder)
    return bool(problems), f"{len(problems)} problems found"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

CHECKS = [
    ("permutation tables against the exact test", check_tables),
    ("random pairs confirmed exactly", check_random_pairs),
    ("adversarial pairs confirmed exactly", check_adversarial),
    ("case files, walk completeness, exact confirmation", check_cases),
    ("wide triangle with a flat plate collides", check_wide_contact),
    ("mesh builder refusals and depth", check_builder),
    ("mutant: swapped permutation row is caught", mutant_tables),
    ("mutant: sign test without margin is caught", mutant_sign_test),
    ("mutant: walk that drops a push is caught", mutant_walk),
    ("mutant: corrupted expect.hex is caught", mutant_files),
]


def main():
    failed = 0
    for title, check in CHECKS:
        start = time.time()
        try:
            ok, message = check()
        except Exception as error:
            ok, message = False, f"{type(error).__name__}: {error}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {title}  ({time.time() - start:.1f} s)")
        print(f"      {message}")
    print(f"SELFCHECK {'FAIL' if failed else 'PASS'}  {len(CHECKS) - failed} of {len(CHECKS)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
