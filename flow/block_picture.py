"""Picture of a merged block layout: placement, SRAMs and partitions over a dimmed upper grid.

Draws a merged GDS (for example build/demap/final.gds, which holds the hardened partitions'
layouts) with KLayout's LayoutView and the kit's layer properties, read where they lie. Standard
cells are drawn as filled boxes coloured by kind (flops, buffers and inverters, other logic, decaps,
taps; fillers left out), macro cells whose GDS is empty (the SRAMs) get their LEF outline, partitions
get an outline and a label, the upper grid M7 to M9 is dimmed and the lower routing is left out unless
asked for. Spare cell clusters (spare_<region>_<k>_<kind>_<n>) are read from the top's DEF and the
partition's DEF and marked by a square drawn over the cells. A legend with the counts read from the
layout goes under the die.

Run with KLayout's Python module, for example:
  $PYTHON_EXE flow/block_picture.py build/demap/final.gds --def build/demap/final.def \\
    --partition-def build/antenna/final.def --output build/checks/picture/demap_layout.png
"""

import argparse
import collections
import os
import re
import sys
import time

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Kit layers read from the GDS: the upper grid, the lower routing (only with --routing), the cell
# boundary (to size the cell boxes, not drawn) and the die area the merge writes
UPPER = [(70, 0), (80, 0), (90, 0)]
LOWER = [(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)]
BOUNDARY = (100, 0)
DIE = (235, 0)

# Picture-only layers, out of the kit's numbers
SRAM = (1000, 0)
LOGIC = (1001, 0)
FLOP = (1002, 0)
BUFFER = (1003, 0)
TAP = (1004, 0)
PARTITION = (1005, 0)
LABEL = (1006, 0)
PLATE = (1007, 0)
DECAP = (1008, 0)
SPARE = (1009, 0)
USED = (1010, 0)

KINDS = [  # first match wins; fillers get no box
    (re.compile(r"^FILLER"), None),
    (re.compile(r"^DECAP"), DECAP),
    (re.compile(r"^(TAPCELL|TIE)"), TAP),
    (re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)"), FLOP),
    (re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)"), BUFFER),
    (re.compile(r""), LOGIC),
]

GRID_DITHER = 3  # coarsely dotted, transparent: the cells show through
GRID_BRIGHTNESS = -70  # the kit's pale colours, a little darker so that they show on white

SPARE_NAME = re.compile(r"^spare_(.+_\d+)_([a-z0-9]+)_(\d+)$")  # cluster is <region>_<k>

# DEF orientations as KLayout rotation codes, applied about the origin
ORIENTATIONS = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
                "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FN": pya.DTrans.M90, "FE": pya.DTrans.M135}


def macro_sizes(lefs):
    """SIZE of every MACRO in the LEF files, in microns."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(def_path, keep):
    """The DEF's design name, die box and the placed components whose (instance, master) keep()
    accepts, as (instance, master, x, y, orientation) in microns."""
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    design, die, units = None, None, 1000.0
    found = []
    in_components = False
    statement = None
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END":
                    break
                if words[0] == "-":
                    if len(words) < 3:
                        sys.exit("%s: cannot read the component line: %s" % (def_path, line.strip()))
                    statement = line if keep(words[1], words[2]) else None
                elif statement is not None:
                    statement += line
                if statement is not None and line.rstrip().endswith(";"):
                    words = statement.split()
                    match = placement.search(statement)
                    if not match or match.group(3) not in ORIENTATIONS:
                        sys.exit("%s: component %s has no placement" % (def_path, words[1]))
                    found.append((words[1], words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                  match.group(3)))
                    statement = None
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
                die = pya.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
    if not in_components:
        sys.exit("%s: no COMPONENTS section" % def_path)
    return design, die, found


def def_transform(box, x, y, orientation):
    """The transformation that places a cell of the given box at (x, y) in the DEF's orientation."""
    turned = pya.DTrans(ORIENTATIONS[orientation], 0, 0)
    corner = (turned * box).p1
    return pya.DTrans(x - corner.x, y - corner.y) * turned


def spare_clusters(cell, components, boundary):
    """Boxes of the cell's spare clusters, keyed by <region>_<k>, in the cell's coordinates. Every
    spare cell of the DEF must sit in the cell's layout: a GDS merged from an older partition
    layout than its DEF would otherwise get markers on cells that are not there."""
    layout = cell.layout()
    clusters = {}
    missing = []
    for instance, master, x, y, orientation in components:
        match = SPARE_NAME.match(instance)
        if not match:
            sys.exit("spare cell %s: name not of the form spare_<region>_<k>_<kind>_<n>" % instance)
        master_cell = layout.cell(master)
        if master_cell is None or master_cell.bbox(boundary).empty():
            sys.exit("spare cell %s: master %s not in the layout" % (instance, master))
        size = master_cell.dbbox(boundary)
        width, height = size.width(), size.height()
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        if not any(inst.cell_index == master_cell.cell_index() and
                   (inst.dcplx_trans * size).to_itype(layout.dbu) == box.to_itype(layout.dbu)
                   for inst in cell.each_overlapping_inst(box.enlarged(-0.01, -0.01))):
            missing.append(instance)
        key = match.group(1)
        clusters[key] = clusters[key] + box if key in clusters else box
    if missing:
        sys.exit("%d of %d spare cells of the DEF are not in the layout of %s (%s, ...)" % (
            len(missing), len(components), cell.name, ", ".join(missing[:3])))
    return clusters


def outline(layout, cell):
    """The cell's die area if it has one, else its bounding box, in microns."""
    index = layout.find_layer(*DIE)
    if index is not None and not cell.bbox(index).empty():
        return cell.dbbox(index)
    return cell.dbbox()


def frame(box, width, dbu):
    """A frame of the given line width just inside the box, in microns; a region in database units."""
    return pya.Region(box.to_itype(dbu)) - pya.Region(box.enlarged(-width, -width).to_itype(dbu))


def add_text(shapes, string, point, size, centred, dbu):
    """Text as filled polygons (KLayout's own font, capitals only), size the glyph cell's height in
    microns, centred on the point or starting there; returns the text's box."""
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, dbu, size / (generator.height() * generator.dbu()))
    box = region.bbox().to_dtype(dbu)
    dx = point.x - (box.center().x if centred else box.left)
    dy = point.y - box.center().y
    shapes.insert(region.moved(pya.DVector(dx, dy).to_itype(dbu)))
    return box.moved(dx, dy)


def style(node, colour, dither=0, frame_colour=None, width=1, visible=True, transparent=False):
    node.fill_color = colour
    node.frame_color = colour if frame_colour is None else frame_colour
    node.dither_pattern = dither  # 0 solid, 1 hollow
    node.width = width
    node.visible = visible
    node.transparent = transparent
    return node


def add_layer(view, spec, name, **kwargs):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % spec
    node.name = name
    view.insert_layer(view.end_layers(), style(node, **kwargs))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--def", dest="def_file",
                        help="the block's DEF, for the partitions' instance names and placement and the top's spares")
    parser.add_argument("--partition-def", help="the partition's DEF, for its spares (needs --def)")
    parser.add_argument("--used", help="list of the top's spare cells that a metal-only change used, marked apart")
    parser.add_argument("--lyp", default=os.path.join(PLATFORM, "KLayout", "asap7.lyp"), help="kit layer properties")
    parser.add_argument("--lef", nargs="*", default=[os.path.join(PLATFORM, "lef", "fakeram_256x128.lef")],
                        help="LEFs giving the outline of macros whose GDS cell is empty")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--oversampling", type=int, default=2, help="1 to 3, smoother edges when higher")
    parser.add_argument("--grid", choices=["over", "under", "hidden"], default="over",
                        help="M7 to M9 dimmed over the cells, dimmed under them, or hidden")
    parser.add_argument("--routing", action="store_true", help="draw M2 to M6 as well, faint, under the cells")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this window (microns), without legend, to look closer")
    args = parser.parse_args()
    if args.partition_def and not args.def_file:
        parser.error("--partition-def needs --def, which places the partition's copies")

    start = time.time()

    def report(what):
        print("%-40s %6.1f s" % (what, time.time() - start), flush=True)

    # Only the layers drawn or measured are read
    specs = UPPER + [BOUNDARY, DIE] + (LOWER if args.routing else [])
    layer_map = pya.LayerMap()
    for index, spec in enumerate(specs):
        layer_map.map(pya.LayerInfo(*spec), index)
    options = pya.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = pya.Layout()
    layout.read(args.gds, options)
    top = layout.top_cell()
    report("read %s (top %s)" % (args.gds, top.name))

    # Look everything up first, then insert: each insertion makes the next look-up rebuild the
    # bounding boxes of the whole hierarchy
    sizes = macro_sizes(args.lef)
    boundary = layout.find_layer(*BOUNDARY)
    boxes = []  # (cell, layer spec, box)
    srams = set()
    for cell in layout.each_cell():
        if cell.child_cells():
            continue
        if cell.bbox().empty():
            if cell.name in sizes:
                width, height = sizes[cell.name]
                boxes.append((cell, SRAM, pya.DBox(0, 0, width, height)))
                srams.add(cell.name)
            continue
        if boundary is None or cell.bbox(boundary).empty():
            continue
        kind = next(kind for pattern, kind in KINDS if pattern.match(cell.name))
        if kind:
            boxes.append((cell, kind, cell.dbbox(boundary)))
    partitions = {}  # the top's children that hold placed cells of their own
    for inst in top.each_inst():
        child = inst.cell
        if child.name not in partitions and child.child_cells() > 20:
            partitions[child.name] = outline(layout, child)
    die = outline(layout, top)
    placed = [(inst.cell.name, inst.dbbox()) for inst in top.each_inst() if inst.cell.name in partitions]
    sram_count = {name: sum(1 for inst in layout.cell(name).each_inst() if inst.cell.name in srams)
                  for name in partitions}
    top_srams = sum(1 for inst in top.each_inst() if inst.cell.name in srams)
    report("looked up %d partitions (%d copies), %d SRAM masters" % (len(partitions), len(placed), len(srams)))

    # Count the decaps at each level, a partition's once per copy
    copies = collections.Counter(name for name, box in placed)
    copies[top.name] = 1
    decaps = collections.Counter()
    decap_area = 0.0
    for cell, spec, box in boxes:
        if spec != DECAP:
            continue
        for parent in cell.each_parent_inst():
            level = layout.cell(parent.parent_cell_index()).name
            if level not in copies:
                sys.exit("decap %s is placed in %s, neither the top nor a partition" % (cell.name, level))
            number = parent.inst().size()
            decaps[level] += number
            decap_area += number * copies[level] * box.area()
    decap_total = sum(number * copies[level] for level, number in decaps.items())
    report("counted %d decaps, %.0f um2" % (decap_total, decap_area))

    # Read the top's DEF once: partition copies and the top's spares
    names = []
    clusters = {}
    spare_levels = []  # (level, clusters per copy, cells per copy, copies)
    if args.def_file:
        design, _, components = def_components(
            args.def_file, lambda name, master: master in partitions or name.startswith("spare_"))
        if design != top.name:
            sys.exit("%s: design %s, but the GDS top is %s" % (args.def_file, design, top.name))
        names = [component for component in components if component[1] in partitions]
        spares = [component for component in components if component[1] not in partitions]
        found = spare_clusters(top, spares, boundary)
        clusters.update(((top.name, key), box) for key, box in found.items())
        spare_levels.append((top.name, len(found), len(spares), 1))
        report("read %d partition copies and %d spare cells from %s" % (len(names), len(spares), args.def_file))

    # Place the partition's spares into every copy. The DEF placement must agree with the GDS
    # instance, orientation included, because a mirrored copy has the same box as an unmirrored one.
    if args.partition_def:
        design, partition_die, spares = def_components(
            args.partition_def, lambda name, master: name.startswith("spare_"))
        if design not in partitions:
            sys.exit("%s: design %s is no partition of %s" % (args.partition_def, design, top.name))
        corners = [partition_die.p1, partition_die.p2, pya.DPoint(partition_die.left, partition_die.top)]
        unmatched = [inst.dcplx_trans for inst in top.each_inst() if inst.cell.name == design]
        found = spare_clusters(layout.cell(design), spares, boundary)
        matched = 0
        for instance, master, x, y, orientation in names:
            if master != design:
                continue
            transform = def_transform(partition_die, x, y, orientation)
            match = [gds for gds in unmatched
                     if all((gds * corner).distance(transform * corner) < 0.001 for corner in corners)]
            if not match:
                sys.exit("%s (%s at %.3f %.3f) matches no copy of %s in the GDS" % (
                    instance, orientation, x, y, design))
            unmatched.remove(match[0])
            clusters.update(((instance, key), transform * box) for key, box in found.items())
            matched += 1
        if unmatched or not matched:
            sys.exit("%d copies of %s in the GDS have no component in %s" % (
                len(unmatched) or copies[design], design, args.def_file))
        spare_levels.append((design, len(found), len(spares), matched))
        report("read %d spare cells per copy from %s" % (len(spares), args.partition_def))

    layers = {spec: layout.layer(*spec)
              for spec in (SRAM, LOGIC, FLOP, BUFFER, TAP, PARTITION, LABEL, PLATE, DECAP, SPARE, USED)}
    for cell, spec, box in boxes:
        cell.shapes(layers[spec]).insert(box)
    line = die.width() / 400.0
    for name, box in partitions.items():
        layout.cell(name).shapes(layers[PARTITION]).insert(frame(box, line, layout.dbu))

    # Mark the spare clusters, a square at least a few um across, and twice that where spares were used
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
        unknown = sorted(name for name in used if not SPARE_NAME.match(name) or (top.name, SPARE_NAME.match(name).group(1))
                         not in clusters)
        if unknown:
            sys.exit("used spares that are no spare cells of the top's DEF: %s" % ", ".join(unknown[:3]))
    used_clusters = {(top.name, SPARE_NAME.match(name).group(1)) for name in used}
    mark = die.width() / 100.0
    for key, box in clusters.items():
        side = max(mark, box.width(), box.height()) * (2 if key in used_clusters else 1)
        top.shapes(layers[USED if key in used_clusters else SPARE]).insert(
            pya.DBox(box.center().x - side / 2, box.center().y - side / 2,
                     box.center().x + side / 2, box.center().y + side / 2))
    if used:
        report("marked %d used spares in %d clusters" % (len(used), len(used_clusters)))

    # Partition labels on white plates: instance names from the DEF, else the cell name
    label_size = die.width() / 42.0
    for master, box in placed:
        label = master
        for instance, name, x, y, orientation in names:
            if name == master and abs(x - box.left) < 1 and abs(y - box.bottom) < 1:
                label = instance
        text = add_text(top.shapes(layers[LABEL]), label, box.center(), label_size, True, layout.dbu)
        top.shapes(layers[PLATE]).insert(text.enlarged(label_size * 0.4, label_size * 0.3))

    # Legend under the die, wrapped to the die's width
    size = die.width() / 70.0
    row = size * 1.9
    items = [
        (FLOP, "flops, clock gates"),
        (BUFFER, "buffers, inverters"),
        (LOGIC, "other logic"),
        (TAP, "taps, ties"),
        (DECAP, "decaps, %d cells, %.0f um2" % (decap_total, decap_area)),
        (SRAM, "SRAM (%s)" % ", ".join(sorted(srams))),
        (PARTITION, "partition outline"),
        (UPPER[0], "M7-M9 grid, dimmed"),
    ]
    if spare_levels:
        items.append((SPARE, "spare clusters: " + ", ".join(
            "%s %s%d (%s%d cells)" % (level, "%d x " % number if number > 1 else "", cluster_count,
                                      "%d x " % number if number > 1 else "", cell_count)
            for level, cluster_count, cell_count, number in spare_levels)))
    if used:
        items.append((USED, "clusters of the %d spares that release 1.5 uses" % len(used)))
    x, y = die.left, die.bottom - row
    shapes = top.shapes(layers[LABEL])
    for spec, text in items:
        width = add_text(pya.Shapes(), text, pya.DPoint(0, 0), size, False, layout.dbu).width()
        if x + size * 2.1 + width > die.right and x > die.left:
            x, y = die.left, y - row
        swatch = pya.DBox(x, y - size * 0.45, x + size * 1.6, y + size * 0.45)
        if spec == PARTITION:
            top.shapes(layers[PARTITION]).insert(frame(swatch, line, layout.dbu))
        elif spec in (SPARE, USED):
            top.shapes(layers[spec]).insert(pya.DBox(swatch.center().x - size * 0.45, swatch.bottom,
                                                     swatch.center().x + size * 0.45, swatch.top))
        elif spec in UPPER:
            for upper in UPPER:  # the three layers over each other, as in the picture
                top.shapes(layout.layer(*upper)).insert(swatch)
        else:
            top.shapes(layers[spec]).insert(swatch)
        x = add_text(shapes, text, pya.DPoint(swatch.right + size * 0.5, y), size, False, layout.dbu).right
        x += size * 2.0
    y -= row
    summary = "%s %.1f x %.1f um: %d x partition %s (%s SRAMs each), %d SRAMs in the top" % (
        top.name, die.width(), die.height(), len(placed), ", ".join(sorted(partitions)),
        "/".join(str(n) for n in sram_count.values()), top_srams)
    add_text(shapes, summary, pya.DPoint(die.left, y), size, False, layout.dbu)
    legend_bottom = y - row * 0.6

    # The boundary layer only sized the cell boxes
    if boundary is not None:
        layout.clear_layer(boundary)
    report("inserted the picture's shapes")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", str(args.oversampling))
    view.show_layout(layout, False)
    view.load_layer_props(args.lyp)
    view.max_hier()

    # Kit layers: the lower routing faint if asked, the upper grid dimmed (moved after the picture
    # layers when drawn over the cells), everything else hidden
    grid = []
    for node in view.each_layer():
        spec = (node.source_layer, node.source_datatype)
        node.visible = False
        if args.routing and spec in LOWER:
            node.visible = True
            node.dither_pattern = 1
        elif spec in UPPER and args.grid != "hidden":
            node.dither_pattern = GRID_DITHER
            node.transparent = True
            node.fill_brightness = GRID_BRIGHTNESS
            node.frame_brightness = GRID_BRIGHTNESS
            node.width = 0
            node.visible = args.grid == "under"
            grid.append(node.dup())
    add_layer(view, DECAP, "decaps", colour=0xc3aeea)
    add_layer(view, TAP, "taps and ties", colour=0xa8a8a8)
    add_layer(view, LOGIC, "other logic", colour=0x3a9a4a)
    add_layer(view, BUFFER, "buffers and inverters", colour=0xf08c00)
    add_layer(view, FLOP, "flops and clock gates", colour=0x2450c8)
    add_layer(view, SRAM, "SRAM", colour=0xd02828, dither=5, frame_colour=0x900000, width=2)
    if args.grid == "over":
        for node in grid:
            node.visible = True
            view.insert_layer(view.end_layers(), node)
    add_layer(view, PARTITION, "partition", colour=0x000000)
    add_layer(view, DIE, "die", colour=0x000000, dither=1, width=1)
    add_layer(view, SPARE, "spare clusters", colour=0xff10c0, frame_colour=0x000000, width=1)
    add_layer(view, USED, "used spare clusters", colour=0x00c8ff, frame_colour=0x000000, width=2)
    add_layer(view, PLATE, "label plates", colour=0xffffff, frame_colour=0x000000, width=1)
    add_layer(view, LABEL, "labels", colour=0x000000, width=0)

    if args.window:
        target = pya.DBox(*args.window)
    else:
        margin = die.width() * 0.01
        target = pya.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height = int(round(args.width * target.height() / target.width()))
    view.zoom_box(target)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    view.save_image_with_options(args.output, args.width, height, 0, args.oversampling, 0, target, False)
    report("wrote %s (%d x %d px)" % (args.output, args.width, height))
    print("partitions %s: %d copies, %s SRAMs each; %d SRAMs in the top" % (
        ", ".join(sorted(partitions)), len(placed), "/".join(str(n) for n in sram_count.values()), top_srams))
    print("decaps: %d cells, %.0f um2 (%s)" % (decap_total, decap_area, ", ".join(
        "%s %s%d" % (level, "%d x " % copies[level] if copies[level] > 1 else "", number)
        for level, number in sorted(decaps.items()))))
    for level, cluster_count, cell_count, number in spare_levels:
        print("spares in %s: %d clusters, %d cells%s" % (
            level, cluster_count, cell_count, " per copy, %d copies" % number if number > 1 else ""))


if __name__ == "__main__":
    sys.exit(main())
