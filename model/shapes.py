# ==================================================================
# shapes.py  Workcell primitives, link meshes and rotations
# ==================================================================

import math

from .mesh import Link
from .words import Q14_ONE


# ------------------------------------------------------------------
# Rotations
# ------------------------------------------------------------------

def axis_rotation(axis, angle):
    x, y, z = axis
    length = math.sqrt(x * x + y * y + z * z)
    x, y, z = x / length, y / length, z / length
    c, s = math.cos(angle), math.sin(angle)
    t = 1.0 - c
    return [[t * x * x + c, t * x * y - s * z, t * x * z + s * y],
            [t * x * y + s * z, t * y * y + c, t * y * z - s * x],
            [t * x * z - s * y, t * y * z + s * x, t * z * z + c]]


def rotation_z(angle):
    return axis_rotation((0, 0, 1), angle)


def rotation_y(angle):
    return axis_rotation((0, 1, 0), angle)


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def aligning_rotation(source, target):
    """Rotation that turns direction source onto direction target."""
    a = normalize(source)
    b = normalize(target)
    axis = (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])
    cosine = max(-1.0, min(1.0, sum(p * q for p, q in zip(a, b))))
    if math.sqrt(sum(v * v for v in axis)) < 1e-12:
        return identity() if cosine > 0 else axis_rotation(perpendicular(a), math.pi)
    return axis_rotation(axis, math.acos(cosine))


def identity():
    return [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]


def normalize(v):
    length = math.sqrt(sum(value * value for value in v))
    return tuple(value / length for value in v)


def perpendicular(v):
    other = (1.0, 0.0, 0.0) if abs(v[0]) < 0.9 else (0.0, 1.0, 0.0)
    return (v[1] * other[2] - v[2] * other[1],
            v[2] * other[0] - v[0] * other[2],
            v[0] * other[1] - v[1] * other[0])


def q14(matrix):
    return tuple(round(matrix[i][j] * Q14_ONE) for i in range(3) for j in range(3))


def apply(matrix, point, offset=(0, 0, 0)):
    return tuple(round(sum(matrix[i][k] * point[k] for k in range(3)) + offset[i])
                 for i in range(3))


# ------------------------------------------------------------------
# Environment primitives
# ------------------------------------------------------------------

def panel(origin, edge_u, edge_v, steps_u, steps_v):
    def corner(i, j):
        return tuple(round(origin[k] + edge_u[k] * i / steps_u + edge_v[k] * j / steps_v)
                     for k in range(3))
    triangles = []
    for i in range(steps_u):
        for j in range(steps_v):
            a, b = corner(i, j), corner(i + 1, j)
            c, d = corner(i + 1, j + 1), corner(i, j + 1)
            triangles.append((a, b, c))
            triangles.append((a, c, d))
    return triangles


def box(low, high, steps=(1, 1, 1)):
    x0, y0, z0 = low
    x1, y1, z1 = high
    sx, sy, sz = steps
    dx, dy, dz = x1 - x0, y1 - y0, z1 - z0
    triangles = []
    triangles += panel((x0, y0, z0), (0, dy, 0), (dx, 0, 0), sy, sx)
    triangles += panel((x0, y0, z1), (dx, 0, 0), (0, dy, 0), sx, sy)
    triangles += panel((x0, y0, z0), (dx, 0, 0), (0, 0, dz), sx, sz)
    triangles += panel((x0, y1, z0), (0, 0, dz), (dx, 0, 0), sz, sx)
    triangles += panel((x0, y0, z0), (0, 0, dz), (0, dy, 0), sz, sy)
    triangles += panel((x1, y0, z0), (0, dy, 0), (0, 0, dz), sy, sz)
    return triangles


def tube(start, end, radius, sides, rings):
    """Open prism along start..end, walls only."""
    axis = tuple(e - s for s, e in zip(start, end))
    frame = aligning_rotation((1.0, 0.0, 0.0), axis)
    length = math.sqrt(sum(v * v for v in axis))

    def point(ring, side):
        angle = 2 * math.pi * side / sides
        local = (length * ring / rings, radius * math.cos(angle), radius * math.sin(angle))
        return apply(frame, local, start)

    triangles = []
    for ring in range(rings):
        for side in range(sides):
            a, b = point(ring, side), point(ring, side + 1)
            c, d = point(ring + 1, side + 1), point(ring + 1, side)
            triangles.append((a, b, c))
            triangles.append((a, c, d))
    return triangles


def moved(triangles, matrix, offset):
    return [tuple(apply(matrix, v, offset) for v in t) for t in triangles]


# ------------------------------------------------------------------
# Links
# ------------------------------------------------------------------

def prism_link(length, radius_start, radius_end, frame=None, offset=(0, 0, 0)):
    """Hexagonal prism of three rings along local x: 18 vertices, 32 triangles."""
    frame = frame or identity()
    vertices = []
    for ring in range(3):
        radius = radius_start + (radius_end - radius_start) * ring / 2
        for side in range(6):
            angle = math.pi * side / 3
            local = (length * ring / 2, radius * math.cos(angle), radius * math.sin(angle))
            vertices.append(apply(frame, local, offset))
    triangles = []
    for ring in range(2):
        for side in range(6):
            a, b = 6 * ring + side, 6 * ring + (side + 1) % 6
            c, d = b + 6, a + 6
            triangles.append((a, b, c))
            triangles.append((a, c, d))
    for cap in (0, 12):
        for k in range(1, 5):
            triangles.append((cap, cap + k, cap + k + 1))
    return Link(vertices, triangles)


def plate_link(width, height, columns=6, rows=4, extra=()):
    """Flat grid in the local z = 0 plane, centred on the origin.

    Each grid square gives both diagonal splits, so the first 32 triangles
    overlap in pairs. Extra vertices and triangles (indices relative to the
    first extra vertex) replace the last grid triangles.
    """
    vertices = []
    for j in range(rows):
        for i in range(columns):
            vertices.append((round(-width / 2 + width * i / (columns - 1)),
                             round(-height / 2 + height * j / (rows - 1)), 0))
    triangles = []
    for j in range(rows - 1):
        for i in range(columns - 1):
            a = j * columns + i
            b, c, d = a + 1, a + columns + 1, a + columns
            triangles += [(a, b, c), (a, c, d), (a, b, d), (b, c, d)]
    extra_vertices, extra_triangles = extra if extra else ((), ())
    base = len(vertices)
    vertices += list(extra_vertices)
    shifted = [tuple(base + i for i in t) for t in extra_triangles]
    keep = 32 - len(shifted)
    # Interleave so that every grid square keeps at least one split
    ordered = triangles[0::4] + triangles[1::4] + triangles[2::4] + triangles[3::4]
    return Link(vertices, ordered[:keep] + shifted)
