# ==================================================================
# words.py  Query, result and hit-list word packing
# ==================================================================

from .mesh import field, signed

Q14_ONE = 1 << 14


def pack_query(rotation, translation, link, query_id):
    word = 0
    for k, value in enumerate(rotation):
        word |= field(value, 16) << (16 * k)
    for k, value in enumerate(translation):
        word |= field(value, 16) << (144 + 16 * k)
    return word | (link & 7) << 192 | (query_id & 0xFFFF) << 200


def unpack_query(word):
    return {
        "rotation": tuple(signed(word >> (16 * k), 16) for k in range(9)),
        "translation": tuple(signed(word >> (144 + 16 * k), 16) for k in range(3)),
        "link": (word >> 192) & 7,
        "id": (word >> 200) & 0xFFFF,
    }


def pack_result(query_id, collide, out_of_range=False, missing_link=False,
                env_triangle=0, link_triangle=0, node_tests=0):
    return ((query_id & 0xFFFF) | int(collide) << 16 | int(out_of_range) << 17 |
            int(missing_link) << 18 | env_triangle << 19 | link_triangle << 29 |
            min(node_tests, 0xFFFF) << 34)


def pack_hit(query_index, env_triangle, link_triangle):
    return query_index << 16 | env_triangle << 5 | link_triangle


HIT_LIST_END = 0xFFFFFFFF
