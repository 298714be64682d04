# ==================================================================
# rc_correlation.py  Resistance and capacitance per layer of a routed
#                    block, fitted from its extracted SPEF
# ==================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -exit -no_init -no_splash scripts/rc_correlation.py \
#       ROUTED.odb ROUTED.spef
#
# For every routed signal net it measures the wire length on each layer
# M2 to M5 and counts the vias V1 to V4 from the database, reads the
# net's total wire capacitance and the sum of its resistors from the
# SPEF (names compared without their escapes), and fits the capacitance and resistance per micrometre of each
# layer and per via by least squares over the nets with more than 5 um
# of wire. It prints the fit next to the platform's values, which the
# flow's global-route estimate uses. It stops with an error when a net
# of the database is missing from the SPEF, or when too few nets remain
# for the fit.

import sys
import odb

LAYERS = ["M2", "M3", "M4", "M5"]
VIAS = ["V1", "V2", "V3", "V4"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# The platform's per-layer values (ohm/um, fF/um), as the flow sets them
PLATFORM = {"M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955),
            "M4": (20.3083, 0.189434), "M5": (19.3005, 0.171593)}


def wire_lengths(net):
    """Length per layer (um) and via count per lower layer of a net."""
    lengths = {name: 0.0 for name in METALS}
    vias = {name: 0 for name in METALS}
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0])
                                   + abs(point[1] - previous[1])) / 1000.0
            previous = tuple(point)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            lower = layer
            layer = decoder.getLayer().getName()
            vias[min(lower, layer, key=METALS.index)] += 1
    return lengths, vias


def read_spef(path):
    """Total wire capacitance (fF) and resistor sum (ohm) of each net."""
    names = {}
    nets = {}
    section = None
    in_map = False
    with open(path) as spef:
        header = spef.read(4096)
        if "*C_UNIT 1 PF" not in header or "*R_UNIT 1 OHM" not in header:
            raise SystemExit("rc_correlation: the SPEF's units are not PF and OHM")
        spef.seek(0)
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = names.get(key, key)
                nets[current] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit("rc_correlation: unparsed resistor line: " + line.strip())
                nets[current][1] += float(fields[3])
    return nets


def least_squares(rows, targets):
    """Solve the normal equations by Gaussian elimination."""
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise SystemExit("rc_correlation: the fit is singular")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size):
                    matrix[r][c] -= factor * matrix[column][c]
                vector[r] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: rc_correlation.py ROUTED.odb ROUTED.spef")
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    if database is None:
        raise SystemExit("rc_correlation: cannot read " + sys.argv[1])
    block = database.getChip().getBlock()
    spef = read_spef(sys.argv[2])
    rows, caps, resistances = [], [], []
    total_nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        total_nets += 1
        name = net.getName().replace("\\", "")
        if name not in spef:
            raise SystemExit("rc_correlation: net missing from the SPEF: " + net.getName())
        lengths, vias = wire_lengths(net)
        if sum(lengths.values()) <= 5.0:
            continue
        rows.append([lengths[name] for name in LAYERS] + [vias[name] for name in ["M1", "M2", "M3", "M4"]])
        caps.append(spef[name][0])
        resistances.append(spef[name][1])
    if len(rows) < 1000:
        raise SystemExit("rc_correlation: only %d nets longer than 5 um" % len(rows))
    cap_fit = least_squares(rows, caps)
    res_fit = least_squares(rows, resistances)
    print("rc_correlation: %d routed signal nets, %d with more than 5 um fitted" % (total_nets, len(rows)))
    print("%-6s %14s %14s %14s %14s" % ("layer", "R fit ohm/um", "R platform", "C fit fF/um", "C platform"))
    for i, name in enumerate(LAYERS):
        print("%-6s %14.2f %14.2f %14.4f %14.4f" % (name, res_fit[i], PLATFORM[name][0],
                                                   cap_fit[i], PLATFORM[name][1]))
    for i, name in enumerate(VIAS):
        print("%-6s %14.2f %14s %14.4f %14s" % (name, res_fit[len(LAYERS) + i], "ohm/via",
                                               cap_fit[len(LAYERS) + i], "fF/via"))


main()
