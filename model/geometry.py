# ==================================================================
# geometry.py  Fixed-point posing, planes, box and triangle tests
# ==================================================================

COORD_MIN = -32768
COORD_MAX = 32767
DIFF_MIN = -65536
DIFF_MAX = 65535
SIGN_THRESHOLD = 3 << 16

EMPTY_BOX = (COORD_MAX, COORD_MAX, COORD_MAX, COORD_MIN, COORD_MIN, COORD_MIN)


# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

def sub(a, b):
    d = (a[0] - b[0], a[1] - b[1], a[2] - b[2])
    for value in d:
        if not DIFF_MIN <= value <= DIFF_MAX:
            raise ValueError(f"difference {value} exceeds 17 bits")
    return d


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0])


# ------------------------------------------------------------------
# Posing
# ------------------------------------------------------------------

def pose_vertex(rotation, translation, vertex):
    posed = []
    for k in range(3):
        row = rotation[3 * k:3 * k + 3]
        acc = row[0] * vertex[0] + row[1] * vertex[1] + row[2] * vertex[2]
        posed.append(translation[k] + ((acc + 8192) >> 14))
    return tuple(posed)


def in_range(vertex):
    return all(COORD_MIN <= value <= COORD_MAX for value in vertex)


# ------------------------------------------------------------------
# Planes and sign test
# ------------------------------------------------------------------

def rounded_cross(u, w):
    c = cross(u, w)
    m = max(abs(c[0]), abs(c[1]), abs(c[2]))
    shift = max(0, m.bit_length() - 16)
    return tuple(value >> shift for value in c), shift == 0


def plane(a, b, c):
    return rounded_cross(sub(b, a), sub(c, a))


def sign_test(u, normal, exact):
    s = dot(u, normal)
    if exact:
        return (s > 0) - (s < 0)
    if s >= SIGN_THRESHOLD:
        return 1
    if s <= -SIGN_THRESHOLD:
        return -1
    return 0


# ------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------

def triangle_box(triangle):
    xs = [v[0] for v in triangle]
    ys = [v[1] for v in triangle]
    zs = [v[2] for v in triangle]
    return (min(xs), min(ys), min(zs), max(xs), max(ys), max(zs))


def box_union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), min(a[2], b[2]),
            max(a[3], b[3]), max(a[4], b[4]), max(a[5], b[5]))


def boxes_overlap(a, b):
    return (a[0] <= b[3] and b[0] <= a[3] and
            a[1] <= b[4] and b[1] <= a[4] and
            a[2] <= b[5] and b[2] <= a[5])


# ------------------------------------------------------------------
# Triangle test
# ------------------------------------------------------------------

# Rows are keyed by the sign triple, values give the vertex order of the
# first and second triangle as index tuples.
OUTER_PERMUTATION = {
    (1, 1, -1): ((2, 0, 1), (0, 2, 1)),
    (1, -1, 1): ((1, 2, 0), (0, 2, 1)),
    (1, -1, -1): ((0, 1, 2), (0, 1, 2)),
    (-1, -1, 1): ((2, 0, 1), (0, 1, 2)),
    (-1, 1, -1): ((1, 2, 0), (0, 1, 2)),
    (-1, 1, 1): ((0, 1, 2), (0, 2, 1)),
}

INNER_PERMUTATION = {
    (1, 1, -1): ((0, 2, 1), (2, 0, 1)),
    (1, -1, 1): ((0, 2, 1), (1, 2, 0)),
    (1, -1, -1): ((0, 1, 2), (0, 1, 2)),
    (-1, -1, 1): ((0, 1, 2), (2, 0, 1)),
    (-1, 1, -1): ((0, 1, 2), (1, 2, 0)),
    (-1, 1, 1): ((0, 2, 1), (0, 1, 2)),
}


def check_min_max(a1, b1, c1, a2, b2, c2):
    normal, exact = rounded_cross(sub(a2, b1), sub(a1, b1))
    if sign_test(sub(b2, b1), normal, exact) == 1:
        return False
    normal, exact = rounded_cross(sub(a2, a1), sub(c1, a1))
    return sign_test(sub(c2, a1), normal, exact) != 1


def orient2d(a, b, c, u, v):
    return (b[u] - a[u]) * (c[v] - a[v]) - (b[v] - a[v]) * (c[u] - a[u])


def sign(value):
    return (value > 0) - (value < 0)


def coplanar_test(env, env_normal, link):
    magnitudes = [abs(value) for value in env_normal]
    axis = magnitudes.index(max(magnitudes))
    u, v = [k for k in range(3) if k != axis]

    o1 = [[orient2d(env[j], env[(j + 1) % 3], link[i], u, v) for i in range(3)]
          for j in range(3)]
    o2 = [[orient2d(link[j], link[(j + 1) % 3], env[i], u, v) for i in range(3)]
          for j in range(3)]

    # Vertex inside or on the other triangle
    for i in range(3):
        column = [o1[j][i] for j in range(3)]
        if all(value >= 0 for value in column) or all(value <= 0 for value in column):
            return True
        column = [o2[j][i] for j in range(3)]
        if all(value >= 0 for value in column) or all(value <= 0 for value in column):
            return True

    # Edge crossings
    for j in range(3):
        for m in range(3):
            across_env = sign(o1[j][m]) * sign(o1[j][(m + 1) % 3])
            across_link = sign(o2[m][j]) * sign(o2[m][(j + 1) % 3])
            if across_env <= 0 and across_link <= 0:
                return True
    return False


def triangle_test(env, env_normal, env_exact, link, link_normal, link_exact):
    """Return (hit, products) for an environment and a posed link triangle."""
    p1, q1, r1 = env
    p2, q2, r2 = link

    # Link vertices against the environment plane
    link_signs = tuple(sign_test(sub(vertex, p1), env_normal, env_exact)
                       for vertex in link)
    if link_signs in ((1, 1, 1), (-1, -1, -1)):
        return False, 9

    # Environment vertices against the link plane
    env_signs = tuple(sign_test(sub(vertex, p2), link_normal, link_exact)
                      for vertex in env)
    if env_signs in ((1, 1, 1), (-1, -1, -1)):
        return False, 18

    if link_signs == (0, 0, 0) and env_signs == (0, 0, 0):
        return coplanar_test(env, env_normal, link), 54
    if 0 in link_signs or 0 in env_signs:
        return True, 18

    # Canonical form
    first_order, second_order = OUTER_PERMUTATION[env_signs]
    first = [env[k] for k in first_order]
    second = [link[k] for k in second_order]
    second_signs = tuple(link_signs[k] for k in second_order)
    first_order, second_order = INNER_PERMUTATION[second_signs]
    a1, b1, c1 = [first[k] for k in first_order]
    a2, b2, c2 = [second[k] for k in second_order]
    return check_min_max(a1, b1, c1, a2, b2, c2), 36
