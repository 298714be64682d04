# ==================================================================
# mesh.py  Environment hierarchy and link library images
# ==================================================================

from . import geometry

ENV_LIMIT = 16384
LINK_LIMIT = 8192
ENTRIES = 1024
MAX_DEPTH = 10
LIBRARY_ENTRIES = 512
LINK_VERTICES = 24
LINK_TRIANGLES = 32
LINK_ENTRIES = 64
LINK_TRIANGLE_OFFSET = 32


class MeshError(ValueError):
    pass


# ------------------------------------------------------------------
# Field packing
# ------------------------------------------------------------------

def field(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise MeshError(f"value {value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_vector(vertex):
    return field(vertex[0], 16) | field(vertex[1], 16) << 16 | field(vertex[2], 16) << 32


def unpack_vector(word):
    return (signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16))


def pack_box(box):
    return pack_vector(box[0:3]) | pack_vector(box[3:6]) << 48


def unpack_box(word):
    return unpack_vector(word) + unpack_vector(word >> 48)


def node_word(box0, box1, child0, child1, leaf):
    return (pack_box(box0) | pack_box(box1) << 96 |
            child0 << 192 | child1 << 202 | int(leaf) << 212)


def unpack_node(word):
    mask96 = (1 << 96) - 1
    return {
        "boxes": (unpack_box(word & mask96), unpack_box((word >> 96) & mask96)),
        "children": ((word >> 192) & 0x3FF, (word >> 202) & 0x3FF),
        "leaf": bool((word >> 212) & 1),
    }


def triangle_word(triangle, normal, exact):
    word = 0
    for k, vertex in enumerate(triangle):
        word |= pack_vector(vertex) << (48 * k)
    for k, value in enumerate(normal):
        word |= field(value, 17) << (144 + 17 * k)
    return word | int(exact) << 195


def unpack_triangle(word):
    vertices = tuple(unpack_vector(word >> (48 * k)) for k in range(3))
    normal = tuple(signed(word >> (144 + 17 * k), 17) for k in range(3))
    return vertices, normal, bool((word >> 195) & 1)


def zero_area(triangle):
    u = geometry.sub(triangle[1], triangle[0])
    w = geometry.sub(triangle[2], triangle[0])
    return geometry.cross(u, w) == (0, 0, 0)


# ------------------------------------------------------------------
# Environment hierarchy
# ------------------------------------------------------------------

class Environment:
    """Complete hierarchy over 2^D leaves, placed at strided entries."""

    def __init__(self, triangles, node_stride=1, node_offset=0,
                 triangle_stride=1, triangle_offset=0, root_last=False):
        self.source = [tuple(tuple(v) for v in t) for t in triangles]
        count = len(self.source)
        if count == 0:
            raise MeshError("environment holds no triangle")
        if count > ENTRIES:
            raise MeshError(f"{count} triangles exceed the {ENTRIES} that the memory holds")
        for index, triangle in enumerate(self.source):
            for vertex in triangle:
                if any(abs(value) > ENV_LIMIT for value in vertex):
                    raise MeshError(f"triangle {index} leaves the workcell range")
            if zero_area(triangle):
                raise MeshError(f"triangle {index} has zero area")

        self.triangle_entry = [triangle_offset + triangle_stride * i for i in range(count)]
        if self.triangle_entry[-1] >= ENTRIES:
            raise MeshError(f"{count} triangles do not fit the triangle memory")

        self.depth = max(1, (count - 1).bit_length())
        if self.depth > MAX_DEPTH:
            raise MeshError(f"hierarchy depth {self.depth} exceeds {MAX_DEPTH}")
        leaves = 1 << self.depth
        internal = leaves - 1
        node_index = [(internal - 1 - k) if root_last else k for k in range(internal)]
        self.node_entry = [node_offset + node_stride * i for i in node_index]
        if max(self.node_entry) >= ENTRIES:
            raise MeshError(f"{internal} node pairs do not fit the node memory")

        # Leaf order and subtree boxes
        self.slots = self._order(list(range(count)), self.depth)
        boxes = [None] * (internal + leaves)
        for slot, index in enumerate(self.slots):
            boxes[internal + slot] = (geometry.EMPTY_BOX if index is None
                                      else geometry.triangle_box(self.source[index]))
        for k in reversed(range(internal)):
            boxes[k] = geometry.box_union(boxes[2 * k + 1], boxes[2 * k + 2])

        # Node-pair entries
        self.nodes = {}
        for k in range(internal):
            leaf = 2 * k + 1 >= internal
            children = []
            for child in (2 * k + 1, 2 * k + 2):
                if not leaf:
                    children.append(self.node_entry[child])
                elif self.slots[child - internal] is None:
                    children.append(0)
                else:
                    children.append(self.triangle_entry[self.slots[child - internal]])
            self.nodes[self.node_entry[k]] = node_word(
                boxes[2 * k + 1], boxes[2 * k + 2], children[0], children[1], leaf)
        self.root = self.node_entry[0]

        # Triangle entries
        self.triangles = {}
        for index, triangle in enumerate(self.source):
            normal, exact = geometry.plane(*triangle)
            self.triangles[self.triangle_entry[index]] = triangle_word(triangle, normal, exact)

    def _order(self, indices, depth):
        if depth == 0:
            return [indices[0] if indices else None]
        if len(indices) > 1:
            centres = {i: tuple(sum(v[k] for v in self.source[i]) for k in range(3))
                       for i in indices}
            spans = [max(c[k] for c in centres.values()) - min(c[k] for c in centres.values())
                     for k in range(3)]
            axis = spans.index(max(spans))
            indices = sorted(indices, key=lambda i: (centres[i][axis], i))
        half = (len(indices) + 1) // 2
        return self._order(indices[:half], depth - 1) + self._order(indices[half:], depth - 1)

    def node_image(self):
        return [self.nodes.get(entry, 0) for entry in range(max(self.nodes) + 1)]

    def triangle_image(self):
        return [self.triangles.get(entry, 0) for entry in range(max(self.triangles) + 1)]


# ------------------------------------------------------------------
# Link library
# ------------------------------------------------------------------

class Link:
    def __init__(self, vertices, triangles):
        self.vertices = [tuple(v) for v in vertices]
        self.triangles = [tuple(t) for t in triangles]
        if len(self.vertices) > LINK_VERTICES:
            raise MeshError(f"link has {len(self.vertices)} vertices")
        if len(self.triangles) != LINK_TRIANGLES:
            raise MeshError(f"link has {len(self.triangles)} triangles")
        for vertex in self.vertices:
            if any(abs(value) > LINK_LIMIT for value in vertex):
                raise MeshError(f"link vertex {vertex} is out of range")
        for index, triangle in enumerate(self.triangles):
            if any(not 0 <= i < len(self.vertices) for i in triangle):
                raise MeshError(f"link triangle {index} names a missing vertex")
            if zero_area([self.vertices[i] for i in triangle]):
                raise MeshError(f"link triangle {index} has zero area")

    def entries(self):
        words = [0] * LINK_ENTRIES
        for i, vertex in enumerate(self.vertices):
            words[i] = pack_vector(vertex)
        for j, (i0, i1, i2) in enumerate(self.triangles):
            words[LINK_TRIANGLE_OFFSET + j] = i0 | i1 << 5 | i2 << 10
        return words


def library_image(links):
    """links maps a link number (0..7) to a Link."""
    image = [0] * (LINK_ENTRIES * (max(links) + 1))
    for number, link in links.items():
        image[LINK_ENTRIES * number:LINK_ENTRIES * (number + 1)] = link.entries()
    return image


def unpack_link(image, number):
    base = LINK_ENTRIES * number
    vertices = [unpack_vector(image[base + i]) for i in range(LINK_VERTICES)]
    triangles = []
    for j in range(LINK_TRIANGLES):
        word = image[base + LINK_TRIANGLE_OFFSET + j]
        triangles.append((word & 31, (word >> 5) & 31, (word >> 10) & 31))
    return vertices, triangles
