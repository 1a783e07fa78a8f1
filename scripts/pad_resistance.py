#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pad_resistance.py
# Bond pad to core-side port resistance of an analog pad
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy

try:
    import klayout.db as db
except ImportError:
    sys.exit("pad_resistance: FAIL, no klayout module in this Python (run it with $PYTHON_EXE)")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import metal_resistance as stack

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

IO_GDS      = os.path.join(PDK, "libs.ref/sg13g2_io/gds/sg13g2_io.gds")
LAYER_FILE  = os.path.join(PDK, "libs.tech/klayout/tech/sg13g2.lyp")
BONDPAD_GDS = os.path.join(FLOW, "platforms/ihp-sg13g2/gds/bondpad_70x70.gds")

PAD_CELL     = "sg13g2_IOPadAnalog"
BONDPAD_CELL = "bondpad_70x70"

# The chip's pad script (flow/sweetgale/pads.tcl) places every bond pad 5 um
# in from the I/O cell's west edge and 70 um below its outer edge, so that it
# abuts the cell's 3 um pad pin.
BONDPAD_OFFSET_UM = (5.0, -70.0)

# pad pin ports of the LEF view, cell frame, um
CORE_PORT_UM   = (26.105, 179.0, 50.875, 180.0)
BOTTOM_PORT_UM = (5.0, 0.0, 75.0, 3.0)
PORT_LAYERS    = ("Metal2", "Metal3")

CORNER_SQUARES = 0.56
TOLERANCE      = 0.02


# ---- Layers -----------------------------------------------------------------

def layer_numbers(path):
    """Drawing layer and datatype of the metal, via and passivation layers."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pad_resistance: FAIL, cannot read the layer table: {error}")
    found = dict(re.findall(r"<name>(\w+)\.drawing</name>\s*<source>(\d+/\d+)", text))
    numbers = {}
    for name in [*stack.ROUTING_LAYERS, *stack.CUT_LAYERS, "Passiv"]:
        if name not in found:
            sys.exit(f"pad_resistance: FAIL, {name}.drawing is not in {path}")
        layer, datatype = found[name].split("/")
        numbers[name] = (int(layer), int(datatype))
    return numbers


def read_cell(path, name, numbers, offset_um=(0.0, 0.0)):
    """Merged region per layer of a flattened cell, moved by offset_um."""
    if not os.path.isfile(path):
        sys.exit(f"pad_resistance: FAIL, no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"pad_resistance: FAIL, no cell {name} in {path}")
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"pad_resistance: FAIL, {path} has a database unit of {layout.dbu} um, not 0.001")
    move = db.Vector(um(offset_um[0]), um(offset_um[1]))
    regions = {}
    for layer, (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        regions[layer] = region.merged().moved(move)
    return regions


def um(value):
    return int(round(value * 1000))


def box(coords_um):
    return db.Region(db.Box(*(um(value) for value in coords_um)))


# ---- Pad node ---------------------------------------------------------------

def metal_node(regions, seeds):
    """Metal polygons joined to the seed regions through drawn cuts."""
    node = {layer: regions[layer].interacting(seeds[layer]) if layer in seeds else db.Region()
            for layer in stack.ROUTING_LAYERS}
    changed = True
    while changed:
        changed = False
        for cut in stack.CUT_LAYERS:
            below, above = stack.CUT_BETWEEN[cut]
            cuts = regions[cut]
            grown_above = (node[above] + regions[above].interacting(cuts.interacting(node[below]))).merged()
            grown_below = (node[below] + regions[below].interacting(cuts.interacting(node[above]))).merged()
            if grown_above.area() != node[above].area() or grown_below.area() != node[below].area():
                changed = True
            node[above], node[below] = grown_above, grown_below
    node_cuts = {}
    for cut in stack.CUT_LAYERS:
        below, above = stack.CUT_BETWEEN[cut]
        node_cuts[cut] = regions[cut].interacting(node[below]).interacting(node[above])
    return node, node_cuts


# ---- Resistor grid ----------------------------------------------------------

class Grid:
    """Nodes at the cell centres of one raster per metal layer."""

    def __init__(self, node, cuts, terminals, pitch_um, origin_um, size, corner):
        self.pitch = um(pitch_um)
        self.origin = (um(origin_um[0]), um(origin_um[1]))
        self.columns, self.rows = size
        cell_area = float(self.pitch) ** 2
        layers = stack.ROUTING_LAYERS

        # nodes
        coverage = {layer: self.raster(node[layer], 0, 0) / cell_area for layer in layers}
        index = {}
        layer_of, row_of, column_of = [], [], []
        count = 0
        for number, layer in enumerate(layers):
            active = coverage[layer] > 1e-9
            numbers = numpy.full(active.shape, -1, dtype=numpy.int64)
            numbers[active] = numpy.arange(count, count + active.sum())
            count += int(active.sum())
            index[layer] = numbers
            rows, columns = numpy.nonzero(active)
            layer_of.append(numpy.full(rows.size, number))
            row_of.append(rows)
            column_of.append(columns)
        self.size = count
        self.index = index
        self.layer = numpy.concatenate(layer_of)
        self.row = numpy.concatenate(row_of)
        self.column = numpy.concatenate(column_of)

        # terminal cells: more than half covered by the terminal's shapes
        self.fixed = numpy.zeros(count, dtype=bool)
        self.potential = numpy.zeros(count)
        self.terminal_nodes = []
        for value, shapes in terminals:
            nodes = [numpy.zeros(0, dtype=numpy.int64)]
            for layer, region in shapes.items():
                share = self.raster(region & node[layer], 0, 0) / cell_area
                nodes.append(index[layer][(share > 0.5) & (index[layer] >= 0)])
            nodes = numpy.concatenate(nodes)
            if nodes.size == 0:
                sys.exit(f"pad_resistance: FAIL, terminal at {value} V covers no grid node at {pitch_um} um")
            if self.fixed[nodes].any():
                sys.exit("pad_resistance: FAIL, the two terminals overlap")
            self.fixed[nodes] = True
            self.potential[nodes] = value
            self.terminal_nodes.append(nodes)

        # edges: conductance of the face between two cells, or of the cuts in one cell
        first, second, conductance, group = [], [], [], []
        for number, layer in enumerate(layers):
            sheet = stack.SHEET_OHM[corner][layer]
            numbers = index[layer]
            face = self.raster(node[layer], self.pitch // 2, 0, columns=self.columns - 1) / cell_area
            self.add_faces(numbers[:, :-1], numbers[:, 1:], face, sheet, number, first, second, conductance, group)
            face = self.raster(node[layer], 0, self.pitch // 2, rows=self.rows - 1) / cell_area
            self.add_faces(numbers[:-1, :], numbers[1:, :], face, sheet, number, first, second, conductance, group)
        for number, cut in enumerate(stack.CUT_LAYERS, start=len(layers)):
            below, above = stack.CUT_BETWEEN[cut]
            counts = self.cut_counts(cuts[cut])
            where = counts > 0
            lower, upper = index[below][where], index[above][where]
            if (lower < 0).any() or (upper < 0).any():
                sys.exit(f"pad_resistance: FAIL, a {cut} cut falls outside its metal at {pitch_um} um")
            first.append(lower)
            second.append(upper)
            conductance.append(counts[where] / stack.VIA_OHM[corner][cut])
            group.append(numpy.full(lower.size, number))
        self.first = numpy.concatenate(first)
        self.second = numpy.concatenate(second)
        self.conductance = numpy.concatenate(conductance)
        self.group = numpy.concatenate(group)
        self.groups = [*layers, *stack.CUT_LAYERS]

        # The terminal's potential holds from its edge, so an in-plane edge
        # into a terminal cell is only half a cell long.
        in_plane = self.group < len(layers)
        into = in_plane & (self.fixed[self.first] != self.fixed[self.second])
        self.conductance[into] *= 2.0

    def raster(self, region, dx, dy, columns=None, rows=None):
        columns = self.columns if columns is None else columns
        rows = self.rows if rows is None else rows
        origin = db.Point(self.origin[0] + dx, self.origin[1] + dy)
        step = db.Vector(self.pitch, self.pitch)
        return numpy.array(region.rasterize(origin, step, step, columns, rows), dtype=float)

    def add_faces(self, a, b, face, sheet, number, first, second, conductance, group):
        where = (a >= 0) & (b >= 0) & (face > 1e-9)
        first.append(a[where])
        second.append(b[where])
        conductance.append(face[where] / sheet)
        group.append(numpy.full(int(where.sum()), number))

    def cut_counts(self, cuts):
        counts = numpy.zeros((self.rows, self.columns))
        centres = numpy.array([[polygon.bbox().center().x, polygon.bbox().center().y] for polygon in cuts.each()],
                              dtype=float).reshape(-1, 2)
        if centres.size:
            column = numpy.floor((centres[:, 0] - self.origin[0]) / self.pitch).astype(int)
            row = numpy.floor((centres[:, 1] - self.origin[1]) / self.pitch).astype(int)
            numpy.add.at(counts, (row, column), 1)
        return counts

    def laplacian(self, values):
        flow = self.conductance * (values[self.first] - values[self.second])
        return numpy.bincount(self.first, flow, self.size) - numpy.bincount(self.second, flow, self.size)

    def solve(self, tolerance=1e-10, limit=5000):
        """Conjugate gradients on the free nodes, preconditioned by a multigrid cycle."""
        diagonal = numpy.bincount(self.first, self.conductance, self.size) + \
            numpy.bincount(self.second, self.conductance, self.size)
        usable = ~self.fixed & (diagonal > 0)
        number = numpy.full(self.size, -1, dtype=numpy.int64)
        number[usable] = numpy.arange(int(usable.sum()))
        inner = usable[self.first] & usable[self.second]
        level = Level(number[self.first[inner]], number[self.second[inner]], self.conductance[inner],
                      diagonal[usable], self.layer[usable], self.row[usable], self.column[usable])
        cycle = Multigrid(level)

        rhs = -self.laplacian(numpy.where(self.fixed, self.potential, 0.0))[usable]
        values = numpy.zeros(level.size)
        residual = rhs.copy()
        search = cycle.apply(residual)
        product = residual @ search
        target = tolerance * numpy.linalg.norm(rhs)
        steps = 0
        while numpy.linalg.norm(residual) > target:
            if steps >= limit:
                sys.exit(f"pad_resistance: FAIL, no convergence after {limit} steps")
            image = level.apply(search)
            alpha = product / (search @ image)
            values += alpha * search
            residual -= alpha * image
            preconditioned = cycle.apply(residual)
            next_product = residual @ preconditioned
            search = preconditioned + (next_product / product) * search
            product = next_product
            steps += 1
        self.values = self.potential.copy()
        self.values[usable] = values
        self.steps = steps
        return self.result()

    def result(self):
        drop = self.values[self.first] - self.values[self.second]
        power = self.conductance * drop ** 2
        total = power.sum()
        if total <= 0:
            sys.exit("pad_resistance: FAIL, no current flows between the terminals")
        imbalance = self.laplacian(self.values)
        current_high = imbalance[self.terminal_nodes[0]].sum()
        current_low = -imbalance[self.terminal_nodes[1]].sum()
        if abs(current_high - current_low) > 1e-6 * current_high or abs(total - current_high) > 1e-6 * total:
            sys.exit(f"pad_resistance: FAIL, currents disagree ({current_high:.9g}, {current_low:.9g}, {total:.9g} A)")
        resistance = 1.0 / total
        shares = {name: power[self.group == number].sum() * resistance ** 2 for number, name in enumerate(self.groups)}
        return resistance, shares


# ---- Multigrid --------------------------------------------------------------

class Level:
    """Conductance matrix of the free nodes, as a diagonal and edges."""

    def __init__(self, first, second, conductance, diagonal, layer, row, column):
        self.first, self.second, self.conductance = first, second, conductance
        self.diagonal = diagonal
        self.layer, self.row, self.column = layer, row, column
        self.size = diagonal.size

    def apply(self, values):
        return self.diagonal * values - numpy.bincount(self.first, self.conductance * values[self.second], self.size) \
            - numpy.bincount(self.second, self.conductance * values[self.first], self.size)

    def coarser(self):
        """Join 2 x 2 cells of one layer, keeping the matrix exact for constants on each group."""
        key = (self.layer << 42) | ((self.row // 2) << 21) | (self.column // 2)
        unique, self.parent = numpy.unique(key, return_inverse=True)
        a, b = self.parent[self.first], self.parent[self.second]
        inside = a == b
        diagonal = numpy.bincount(self.parent, self.diagonal, unique.size) \
            - 2.0 * numpy.bincount(a[inside], self.conductance[inside], unique.size)
        mask = (1 << 21) - 1
        return Level(a[~inside], b[~inside], self.conductance[~inside], diagonal,
                     unique >> 42, (unique >> 21) & mask, unique & mask)


class Multigrid:
    """Symmetric V-cycle with Jacobi smoothing and a dense solve at the bottom."""

    SMALLEST = 2000
    DAMPING = 0.6

    def __init__(self, level):
        self.levels = [level]
        while level.size > self.SMALLEST:
            coarse = level.coarser()
            if coarse.size > 0.9 * level.size:
                break
            self.levels.append(coarse)
            level = coarse
        matrix = numpy.diag(level.diagonal)
        numpy.add.at(matrix, (level.first, level.second), -level.conductance)
        numpy.add.at(matrix, (level.second, level.first), -level.conductance)

        # A metal island with no terminal leaves the matrix singular, and a
        # tiny shift keeps it invertible without moving the answer.
        matrix += numpy.eye(level.size) * 1e-12 * level.diagonal.mean()
        self.bottom = numpy.linalg.inv(matrix)

    def apply(self, rhs, depth=0):
        level = self.levels[depth]
        if depth == len(self.levels) - 1:
            return self.bottom @ rhs
        weight = self.DAMPING / level.diagonal
        values = weight * rhs
        correction = numpy.bincount(level.parent, rhs - level.apply(values), self.levels[depth + 1].size)
        values += self.apply(correction, depth + 1)[level.parent]
        values += weight * (rhs - level.apply(values))
        return values


def grid_extent(regions, pitch_um):
    """Origin and size in cells of a grid on the cell frame over every region."""
    bbox = db.Box()
    for region in regions:
        bbox += region.bbox()
    origin = (pitch_um * numpy.floor(bbox.left / 1000 / pitch_um), pitch_um * numpy.floor(bbox.bottom / 1000 / pitch_um))
    columns = int(numpy.ceil((bbox.right / 1000 - origin[0]) / pitch_um))
    rows = int(numpy.ceil((bbox.top / 1000 - origin[1]) / pitch_um))
    return origin, (columns, rows)


def solve_pitches(node, cuts, terminals, pitches, corner, report=True):
    results = []
    for pitch in pitches:
        start = time.time()
        origin, size = grid_extent(list(node.values()), pitch)
        grid = Grid(node, cuts, terminals, pitch, origin, size, corner)
        resistance, shares = grid.solve()
        if report:
            print(f"  pitch {pitch:6.4f} um  nodes {grid.size:9d}  steps {grid.steps:5d}  "
                  f"R {resistance * 1000:9.2f} mohm  {time.time() - start:6.1f} s")
        results.append((pitch, resistance, shares))
    return results


# ---- Self-test --------------------------------------------------------------

def self_test(pitch_um, corner_squares):
    sheet = stack.SHEET_OHM["slow"]["Metal2"]
    empty = {layer: db.Region() for layer in [*stack.ROUTING_LAYERS, *stack.CUT_LAYERS]}

    # off the grid and as narrow as the pad's own Metal2 fingers
    bar = dict(empty, Metal2=box((0.105, 0, 0.715, 44)))
    bar_terminals = [(1.0, {"Metal2": box((0, 0, 1, 2))}), (0.0, {"Metal2": box((0, 42, 1, 44))})]

    # Arms run 22 um from each terminal to the outer corner and are 4 um
    # wide, so the straight parts hold 2 x 18 / 4 squares and the bend the rest.
    bend = dict(empty, Metal2=(box((0, 0, 24, 4)) + box((20, 0, 24, 24))).merged())
    bend_terminals = [(1.0, {"Metal2": box((0, 0, 2, 4))}), (0.0, {"Metal2": box((20, 22, 24, 24))})]

    # name, shapes, terminals, straight squares, expected squares beyond them
    cases = [
        ("bar 40 x 0.61 um", bar, bar_terminals, 0.0, 40 / 0.61),
        ("L bend corner", bend, bend_terminals, 2 * 18 / 4, corner_squares),
    ]
    failed = 0
    print(f"self-test: Metal2 at {sheet} ohm/sq, pitch {pitch_um} um, tolerance {TOLERANCE:.0%}")
    for name, shapes, terminals, straight, expected in cases:
        node = {layer: shapes[layer] for layer in stack.ROUTING_LAYERS}
        cuts = {cut: shapes[cut] for cut in stack.CUT_LAYERS}
        (_, resistance, _), = solve_pitches(node, cuts, terminals, [pitch_um], "slow", report=False)
        squares = resistance / sheet - straight
        error = squares / expected - 1
        verdict = "pass" if abs(error) <= TOLERANCE else "FAIL"
        failed += verdict == "FAIL"
        print(f"  {name:16s} R {resistance * 1000:8.2f} mohm  squares {squares:7.3f}  "
              f"expected {expected:7.3f}  {error:+6.2%}  {verdict}")
    print("self-test: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ---- Pad --------------------------------------------------------------------

def pad_resistance(args):
    numbers = layer_numbers(args.layers)
    regions = read_cell(args.gds, args.cell, numbers)

    seeds = {layer: box(args.port) for layer in PORT_LAYERS}
    core_terminal = {layer: box(args.port) for layer in PORT_LAYERS}
    if args.no_bondpad:
        bond_terminal = {layer: box(BOTTOM_PORT_UM) for layer in stack.ROUTING_LAYERS[1:]}
        where = "the pad pin's bottom port (y 0 to 3 um, Metal2 to TopMetal2)"
    else:
        bondpad = read_cell(args.bondpad, BONDPAD_CELL, numbers, BONDPAD_OFFSET_UM)
        for layer in numbers:
            regions[layer] = (regions[layer] + bondpad[layer]).merged()
        opening = bondpad["Passiv"]
        if opening.is_empty():
            sys.exit(f"pad_resistance: FAIL, {BONDPAD_CELL} has no passivation opening")
        bond_terminal = {"TopMetal2": opening}
        where = f"TopMetal2 under the passivation opening of {BONDPAD_CELL} at {BONDPAD_OFFSET_UM} um"

    node, cuts = metal_node(regions, seeds)
    if all(node[layer].is_empty() for layer in PORT_LAYERS):
        sys.exit(f"pad_resistance: FAIL, no metal of {args.cell} under the port {args.port}")
    if not any(node[layer].interacting(shapes).count() for layer, shapes in bond_terminal.items()):
        sys.exit(f"pad_resistance: FAIL, the port {args.port} has no metal path to {where}")

    print(f"{args.cell}: pad node from {where}")
    print(f"  to the core-side port x {args.port[0]} to {args.port[2]} um, y {args.port[1]} to {args.port[3]} um "
          f"on {' and '.join(PORT_LAYERS)}, {args.corner} corner")
    for layer in stack.ROUTING_LAYERS:
        if not node[layer].is_empty():
            print(f"  {layer:10s} {node[layer].count():4d} polygons {node[layer].area() / 1e6:9.1f} um2")
    for cut in stack.CUT_LAYERS:
        if not cuts[cut].is_empty():
            print(f"  {cut:10s} {cuts[cut].count():5d} cuts")

    terminals = [(1.0, bond_terminal), (0.0, core_terminal)]
    results = solve_pitches(node, cuts, terminals, [args.pitch, args.pitch / 2], args.corner)

    (_, coarse, _), (pitch, fine, shares) = results[-2], results[-1]
    change = fine / coarse - 1
    print(f"share by layer at {pitch} um (power / I^2):")
    for name, share in shares.items():
        if share > 0:
            print(f"  {name:10s} {share * 1000:9.2f} mohm  {share / fine:6.1%}")
    print(f"resistance: {fine:.3f} ohm at {pitch} um, {coarse:.3f} ohm at {args.pitch} um ({change:+.2%})")
    if abs(change) > TOLERANCE:
        print(f"pad_resistance: FAIL, halving the pitch moves the result by more than {TOLERANCE:.0%}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="DC resistance of an I/O pad's bond pad node")
    parser.add_argument("--gds", default=IO_GDS)
    parser.add_argument("--cell", default=PAD_CELL)
    parser.add_argument("--layers", default=LAYER_FILE, help="KLayout layer properties of the kit")
    parser.add_argument("--bondpad", default=BONDPAD_GDS)
    parser.add_argument("--no-bondpad", action="store_true", help="take the pad pin's bottom port as the terminal")
    parser.add_argument("--port", type=lambda text: tuple(float(value) for value in text.split(",")),
                        default=CORE_PORT_UM, help="core-side port x0,y0,x1,y1 in um")
    parser.add_argument("--corner", choices=sorted(stack.SHEET_OHM), default="slow")
    parser.add_argument("--pitch", type=float, default=0.25, help="grid pitch in um, checked against half of it")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--corner-squares", type=float, default=CORNER_SQUARES,
                        help="expected squares of a square bend in the self-test")
    args = parser.parse_args()

    start = time.time()
    status = self_test(args.pitch, args.corner_squares) if args.self_test else pad_resistance(args)
    print(f"time: {time.time() - start:.1f} s")
    sys.exit(status)


if __name__ == "__main__":
    main()
