# ==================================================================
# exact.py  Exact triangle intersection by Minkowski difference
# ==================================================================

from itertools import combinations


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1], a[2] - b[2])


def _dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def _cross(a, b):
    return (a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0])


def _det(a, b, c):
    return _dot(a, _cross(b, c))


def _sign(value):
    return (value > 0) - (value < 0)


# ------------------------------------------------------------------
# Separating axes
# ------------------------------------------------------------------

def _separated(first, second):
    # Any axis with disjoint projections proves the triangles apart. The
    # list need not be complete, because the hull test below decides the
    # pairs that no axis separates.
    edges_first = [_sub(first[(i + 1) % 3], first[i]) for i in range(3)]
    edges_second = [_sub(second[(i + 1) % 3], second[i]) for i in range(3)]
    axes = [_cross(edges_first[0], edges_first[1]),
            _cross(edges_second[0], edges_second[1])]
    axes += [_cross(e, f) for e in edges_first for f in edges_second]
    for axis in axes:
        if axis == (0, 0, 0):
            continue
        first_values = [_dot(axis, v) for v in first]
        second_values = [_dot(axis, v) for v in second]
        if max(first_values) < min(second_values) or max(second_values) < min(first_values):
            return True
    return False


# ------------------------------------------------------------------
# Origin in the convex hull of a point set
# ------------------------------------------------------------------

def _origin_in_tetrahedron(a, b, c, d):
    volume = _det(_sub(b, a), _sub(c, a), _sub(d, a))
    if volume == 0:
        return False
    origin = (0, 0, 0)
    expected = _sign(volume)
    corners = [a, b, c, d]
    for k in range(4):
        replaced = list(corners)
        replaced[k] = origin
        p, q, r, s = replaced
        part = _sign(_det(_sub(q, p), _sub(r, p), _sub(s, p)))
        if part != 0 and part != expected:
            return False
    return True


def _origin_in_triangle(a, b, c, normal):
    area = _dot(normal, _cross(_sub(b, a), _sub(c, a)))
    if area == 0:
        return False
    expected = _sign(area)
    for p, q in ((a, b), (b, c), (c, a)):
        part = _sign(_dot(normal, _cross(p, q)))
        if part != 0 and part != expected:
            return False
    return True


def origin_in_hull(points):
    base = points[0]
    offsets = [_sub(p, base) for p in points]
    first = next((d for d in offsets if d != (0, 0, 0)), None)
    if first is None:
        return base == (0, 0, 0)

    second = next((d for d in offsets if _cross(first, d) != (0, 0, 0)), None)
    if second is None:
        # Collinear set
        if _cross(first, base) != (0, 0, 0):
            return False
        values = [_dot(first, p) for p in points]
        return min(values) <= 0 <= max(values)

    normal = _cross(first, second)
    if all(_dot(normal, d) == 0 for d in offsets):
        # Coplanar set
        if _dot(normal, base) != 0:
            return False
        return any(_origin_in_triangle(a, b, c, normal)
                   for a, b, c in combinations(points, 3))

    return any(_origin_in_tetrahedron(a, b, c, d)
               for a, b, c, d in combinations(points, 4))


# ------------------------------------------------------------------
# Triangle pair
# ------------------------------------------------------------------

def triangles_intersect(first, second):
    """True when the closed triangles share a point, degenerate ones too."""
    if _separated(first, second):
        return False
    difference = sorted({_sub(p, q) for p in first for q in second})
    return origin_in_hull(difference)
