# ==================================================================
# walk.py  Link transform and simultaneous hierarchy walk
# ==================================================================

from dataclasses import dataclass, field as dataclass_field

from . import geometry, mesh, words

NODE = 0
TRIANGLE = 1
LINK_NODES = 31
LAST_LEVEL = 15


# ------------------------------------------------------------------
# Unit contents after a load
# ------------------------------------------------------------------

class Images:
    def __init__(self, node_words, triangle_words, library_words, env_root, link_present):
        self.node_words = list(node_words)
        self.triangle_words = list(triangle_words)
        self.library_words = list(library_words)
        self.env_root = env_root
        self.link_present = link_present
        self._nodes = {}
        self._triangles = {}

    def node(self, entry):
        if entry not in self._nodes:
            if entry >= len(self.node_words):
                raise IndexError(f"node-pair entry {entry} was not loaded")
            self._nodes[entry] = mesh.unpack_node(self.node_words[entry])
        return self._nodes[entry]

    def triangle(self, entry):
        if entry not in self._triangles:
            if entry >= len(self.triangle_words):
                raise IndexError(f"triangle entry {entry} was not loaded")
            self._triangles[entry] = mesh.unpack_triangle(self.triangle_words[entry])
        return self._triangles[entry]


# ------------------------------------------------------------------
# Transform
# ------------------------------------------------------------------

@dataclass
class PosedLink:
    vertices: list
    out_of_range: bool
    triangles: list = dataclass_field(default_factory=list)
    boxes: list = dataclass_field(default_factory=list)

    def node_entry(self, node):
        return self.boxes[2 * node + 1], self.boxes[2 * node + 2]


def transform(images, link, rotation, translation):
    vertices, triangles = mesh.unpack_link(images.library_words, link)
    posed = [geometry.pose_vertex(rotation, translation, v) for v in vertices]
    if not all(geometry.in_range(v) for v in posed):
        return PosedLink(posed, True)

    result = PosedLink(posed, False)
    for indices in triangles:
        corners = tuple(posed[i] for i in indices)
        normal, exact = geometry.plane(*corners)
        result.triangles.append((corners, normal, exact))

    # Implicit heap: nodes 31..62 are the leaves
    boxes = [None] * (2 * LINK_NODES + 1)
    for j, (corners, _, _) in enumerate(result.triangles):
        boxes[LINK_NODES + j] = geometry.triangle_box(corners)
    for n in reversed(range(LINK_NODES)):
        boxes[n] = geometry.box_union(boxes[2 * n + 1], boxes[2 * n + 2])
    result.boxes = boxes
    return result


# ------------------------------------------------------------------
# One query
# ------------------------------------------------------------------

class Walk:
    def __init__(self, images, posed):
        self.images = images
        self.posed = posed

    def expand(self, pair):
        """Pushes made when a node pair's data returns, in push order."""
        _, entry, node = pair
        env = self.images.node(entry)
        env_boxes = env["boxes"]
        link_boxes = self.posed.node_entry(node)
        overlap = [[geometry.boxes_overlap(env_boxes[i], link_boxes[j]) for j in range(2)]
                   for i in range(2)]
        children = env["children"]
        link_leaves = node >= LAST_LEVEL
        pushes = []
        if not env["leaf"] and not link_leaves:
            for i in range(2):
                for j in range(2):
                    if overlap[i][j]:
                        pushes.append((NODE, children[i], 2 * node + 1 + j))
        elif not env["leaf"]:
            for i in range(2):
                if overlap[i][0] or overlap[i][1]:
                    pushes.append((NODE, children[i], node))
        elif not link_leaves:
            for j in range(2):
                if overlap[0][j] or overlap[1][j]:
                    pushes.append((NODE, entry, 2 * node + 1 + j))
        else:
            for i in range(2):
                for j in range(2):
                    if overlap[i][j]:
                        pushes.append((TRIANGLE, children[i], 2 * node + 1 + j - LINK_NODES))
        return pushes

    def test(self, pair):
        _, entry, link_triangle = pair
        env, env_normal, env_exact = self.images.triangle(entry)
        link, link_normal, link_exact = self.posed.triangles[link_triangle]
        return geometry.triangle_test(env, env_normal, env_exact, link, link_normal, link_exact)


@dataclass
class Answer:
    query_id: int
    collide: bool = False
    out_of_range: bool = False
    missing_link: bool = False
    node_tests: int = 0
    triangle_pairs: int = 0
    hits: list = dataclass_field(default_factory=list)
    first_hit: tuple = None
    hit_depth: int = 0
    max_stack: int = 0
    reached: list = dataclass_field(default_factory=list)
    posed: PosedLink = None

    def result_word(self):
        if self.collide:
            return words.pack_result(self.query_id, True, self.out_of_range)
        return words.pack_result(self.query_id, False, missing_link=self.missing_link,
                                 node_tests=self.node_tests)


def run_query(images, query, keep_reached=False):
    """Answer one query word. The walk explores every reachable pair, so the
    hit list and the free node-pair count do not depend on the order."""
    fields = words.unpack_query(query)
    answer = Answer(fields["id"])
    link = fields["link"]
    if not (images.link_present >> link) & 1:
        answer.missing_link = True
        return answer

    posed = transform(images, link, fields["rotation"], fields["translation"])
    answer.posed = posed
    if posed.out_of_range:
        answer.collide = True
        answer.out_of_range = True
        return answer

    walk = Walk(images, posed)
    stack = [(NODE, images.env_root, 0)]
    while stack:
        answer.max_stack = max(answer.max_stack, len(stack))
        pair = stack.pop()
        if pair[0] == NODE:
            answer.node_tests += 1
            stack.extend(walk.expand(pair))
            continue
        answer.triangle_pairs += 1
        hit, _ = walk.test(pair)
        if keep_reached:
            answer.reached.append((pair[1], pair[2], hit))
        if hit:
            if answer.first_hit is None:
                answer.first_hit = (pair[1], pair[2])
                answer.hit_depth = answer.node_tests
            answer.hits.append((pair[1], pair[2]))
    answer.collide = bool(answer.hits)
    return answer
