# =============================================================================
# layout_picture.py : unit and congestion pictures of a level
# =============================================================================

# Usage: openroad -python flow/layout_picture.py units|congestion DATABASE PICTURE [WIDTH] [RUN]
#        openroad -python flow/layout_picture.py overflow DATABASE PICTURE WIDTH RUN REPORT
# WIDTH is the die's width in pixels. Text keeps its pixel size at every
# width, and a name that does not fit its box is left out.

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

kind, database_file, picture_file = sys.argv[1:4]
die_pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
run = sys.argv[5] if len(sys.argv) > 5 else ""

if not os.path.isfile(database_file):
    sys.exit("picture: %s not found" % database_file)
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
microns = block.getDbUnitsPerMicron()
scale = die_pixels / die.dx()
level = block.getName()

# =============================================================================
# Canvas
# =============================================================================

# KLayout draws the layers in the order they are made, the last on top.
# Its stroke font marks each text origin with a dot, which a patch in the
# plate's colour covers.
layout = kdb.Layout()
layout.dbu = 1.0 / microns
canvas = layout.create_cell(level)
layer_order = []
layer_index = {}


def colour(value):
    return int(value.lstrip("#"), 16) if isinstance(value, str) else value


def layer(key, fill, frame=None):
    if key not in layer_index:
        layer_index[key] = layout.layer(len(layer_order) + 1, 0)
        layer_order.append((layer_index[key], colour(fill), colour(frame or fill)))
    return canvas.shapes(layer_index[key])


def outline(key, box, ink, width_px):
    width = max(pixels(width_px), 1)
    shapes = layer(key, ink)
    shapes.insert(kdb.Box(box.left, box.bottom, box.right, box.bottom + width))
    shapes.insert(kdb.Box(box.left, box.top - width, box.right, box.top))
    shapes.insert(kdb.Box(box.left, box.bottom, box.left + width, box.top))
    shapes.insert(kdb.Box(box.right - width, box.bottom, box.right, box.top))


def pixels(count):
    return int(count / scale)


def text_width(string, size):
    return int(0.72 * size * len(string))


def label(string, x, y, size_px, ink="#000000", plate="#ffffff", vertical=False, centred=True):
    size = pixels(size_px)
    length = text_width(string, size)
    pad = pixels(3)
    if vertical:
        x0 = x + size // 2 if centred else x
        y0 = y - length // 2 if centred else y
        frame = kdb.Box(x0 - size - pad, y0 - pad, x0 + pad, y0 + length + pad)
        rotation = kdb.Trans.R90
    else:
        x0 = x - length // 2 if centred else x
        y0 = y - size // 2 if centred else y
        frame = kdb.Box(x0 - pad, y0 - pad, x0 + length + pad, y0 + size + pad)
        rotation = kdb.Trans.R0
    if plate:
        layer("plate " + plate, plate).insert(frame)
    strokes = layer("text " + ink, ink)
    for step in range(3):
        shape = kdb.Text(string, kdb.Trans(rotation, x0 + pixels(0.35 * step), y0))
        shape.size = size
        strokes.insert(shape)
    patch = kdb.Box(x0 - pixels(1.5), y0 - pixels(1.5), x0 + pixels(2.4), y0 + pixels(1.5))
    layer("patch " + (plate or "#ffffff"), plate or "#ffffff").insert(patch)
    return frame


def fits(string, size_px, box, vertical=False):
    along = box.height() if vertical else box.width()
    across = box.width() if vertical else box.height()
    return text_width(string, pixels(size_px)) + pixels(8) < along and pixels(size_px + 6) < across


def legend(entries, x, y, size_px=13):
    # entries: (text, fill colour or None for a heading, line style)
    step = pixels(size_px + 9)
    for text, fill, line in entries:
        if fill is None:
            label(text, x, y, size_px, centred=False)
        else:
            swatch = pixels(size_px + 2)
            if line:
                layer("legend " + fill, fill).insert(kdb.Box(x, y + swatch // 2 - pixels(1), x + swatch, y + swatch // 2 + pixels(1)))
            else:
                layer("legend " + fill, fill, "#303030").insert(kdb.Box(x, y, x + swatch, y + swatch))
            label(text, x + swatch + pixels(7), y + pixels(2), size_px, centred=False)
        y -= step
    return y


def save(width_px, height_px, box):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    for index, fill, frame in layer_order:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % (layout.get_info(index).layer)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(picture_file, width_px, height_px, 0, 3, 0, box.to_dtype(layout.dbu), False)
    print("picture: %s, %d x %d pixels" % (picture_file, width_px, height_px))


def frame_picture(legend_width_px, legend_height_px):
    # Legend to the right of a tall die and below a wide one
    margin = pixels(12)
    top_gap = pixels(30)
    if die.dy() >= die.dx():
        box = kdb.Box(die.xMin() - margin, die.yMin() - margin,
                      die.xMax() + pixels(legend_width_px) + 2 * margin, die.yMax() + top_gap)
        origin = (die.xMax() + 2 * margin, die.yMax() - pixels(16))
    else:
        box = kdb.Box(die.xMin() - margin, die.yMin() - pixels(legend_height_px) - 2 * margin,
                      die.xMax() + margin, die.yMax() + top_gap)
        origin = (die.xMin(), die.yMin() - 2 * margin - pixels(14))
    title = "%s  %s  %s%.3f x %.3f um" % (level, os.path.basename(database_file), "run %s  " % run if run else "",
                                          die.dx() / microns, die.dy() / microns)
    label(title, die.xMin(), die.yMax() + pixels(10), 14, centred=False)
    outline("die", die_box, "#000000", 2)
    return box, origin


def box_of(inst):
    box = inst.getBBox()
    return kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def size_of(box):
    return round(box.width() * scale), round(box.height() * scale)


# =============================================================================
# Macros and partitions
# =============================================================================

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
partitions = [inst for inst in macros if inst.getMaster().getName().startswith("mrs_")]
memories = [inst for inst in macros if inst not in partitions]


def fill_macros():
    for inst in partitions:
        layer("partition", "#e4e8ee").insert(box_of(inst))
    for inst in memories:
        layer("memory", "#5b6770").insert(box_of(inst))


def frame_macros():
    for inst in partitions:
        outline("partition frame", box_of(inst), "#1f2d3d", 2.5)
    for inst in memories:
        outline("memory frame", box_of(inst), "#000000", 1.5)


def name_macros():
    for inst in partitions:
        box = box_of(inst)
        name = "%s (%s)" % (inst.getName(), inst.getMaster().getName())
        if not fits(name, 16, box):
            name = inst.getName()
        label(name, box.center().x, box.center().y, 16)
    for inst in memories:
        box = box_of(inst)
        name = inst.getName().removesuffix(".u_macro")
        if fits(name, 10, box, vertical=True):
            label(name, box.center().x, box.center().y, 10, ink="#ffffff", plate="#5b6770", vertical=True)
            continue
        lines = name.split(".")
        if all(fits(line, 10, box, vertical=True) for line in lines) and pixels(16 * len(lines) + 6) < box.width():
            for number, line in enumerate(lines):
                offset = pixels(16) * (number - (len(lines) - 1) / 2)
                label(line, int(box.center().x + offset), box.center().y, 10, ink="#ffffff", plate="#5b6770", vertical=True)


# =============================================================================
# Units
# =============================================================================

palette = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948",
           "#b07aa1", "#ff9da7", "#9c755f", "#1f3a93", "#a0e85b", "#8b0000"]
clock_colour = "#1b1b1b"
loose_colour = "#c8c8c8"
grid_colours = {"M5": "#8a8a8a", "M6": "#a9a4d6", "M7": "#ee9aa0"}
register_master = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
clock_name = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clock_buffer)")


def instance_of(name):
    head = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return re.sub(r"_\d+$", "", head)


def unit_of(name):
    head = instance_of(name)
    if head.startswith("u_"):
        return re.sub(r"\d+$", "", head)
    return level + " own logic"


def draw_units():
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
             and not inst.getMaster().isBlock()]
    unit = {}
    instances = {}
    partition_units = {unit_of(inst.getName()) for inst in partitions}
    for inst in cells:
        name = inst.getName()
        if clock_name.match(name):
            unit[name] = "clock tree"
        elif name.startswith("u_") or register_master.match(inst.getMaster().getName()):
            unit[name] = unit_of(name)
            if unit[name] in partition_units:
                unit[name] += " ports"
        instances[name] = inst

    # Port buffers and ties of a partition count as its own
    for inst in partitions:
        unit[inst.getName()] = unit_of(inst.getName()) + " ports"
        instances[inst.getName()] = inst

    # Neighbours through signal nets of small fanout; clock, reset and
    # scan-enable nets would join every unit
    neighbours = {name: [] for name in instances}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        members = [iterm.getInst().getName() for iterm in net.getITerms()]
        members = [name for name in members if name in instances and unit.get(name) != "clock tree"]
        if len(members) > 12:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    # Each unnamed cell joins the commonest unit among its named neighbours,
    # one ring of neighbours at a time
    while True:
        joined = {}
        for name in instances:
            if name in unit:
                continue
            votes = {}
            for other in neighbours[name]:
                if other in unit:
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                joined[name] = max(sorted(votes), key=lambda key: votes[key])
        if not joined:
            break
        unit.update(joined)

    counts = {}
    for inst in partitions:
        del instances[inst.getName()]
    for name in instances:
        counts[unit.get(name, "unassigned")] = counts.get(unit.get(name, "unassigned"), 0) + 1
    ordered = sorted((key for key in counts if key not in ("clock tree", "unassigned")), key=lambda key: -counts[key])
    colours = {key: palette[number % len(palette)] for number, key in enumerate(ordered)}
    colours["clock tree"] = clock_colour
    colours["unassigned"] = loose_colour
    for name, inst in instances.items():
        group = unit.get(name, "unassigned")
        layer("cells " + group, colours[group]).insert(box_of(inst))

    instance_counts = {}
    for name in instances:
        if name.startswith("u_"):
            instance_counts.setdefault(unit_of(name), set()).add(instance_of(name))
    entries = []
    for key in ordered + ["clock tree", "unassigned"]:
        if key not in counts:
            continue
        heads = sorted(instance_counts.get(key.removesuffix(" ports"), []))
        text = heads[0] if len(heads) == 1 else (key.removesuffix(" ports") + "0.." + str(len(heads) - 1) if heads else key)
        if key.endswith(" ports"):
            text += " ports"
        entries.append(("%s  %s cells" % (text, format(counts[key], ",")), colours[key], False))
        print("picture: unit %-20s %6d cells %s" % (text, counts[key], colours[key]))
    return entries


def draw_power_grid():
    # Straps only: the M1 and M2 rails follow every row and would hide the
    # cells. A VDD and VSS pair is drawn as one line a pixel wide, and a layer
    # whose pairs lie closer than 10 pixels is left out.
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getWireShapeType() != "STRIPE":
                    continue
                name = shape.getTechLayer().getName()
                if name not in grid_colours:
                    continue
                if shape.getDX() < shape.getDY():
                    strap = (True, (shape.xMin() + shape.xMax()) // 2, shape.yMin(), shape.yMax())
                else:
                    strap = (False, (shape.yMin() + shape.yMax()) // 2, shape.xMin(), shape.xMax())
                straps.setdefault(name, []).append(strap)
    entries = []
    half = max(pixels(0.5), 1)
    for name in sorted(straps):
        lines = []
        for vertical, middle, low, high in sorted(straps[name], key=lambda strap: strap[1]):
            if not any(vertical == other[0] and middle - other[1] < pixels(4) and low < other[3] and other[2] < high
                       for other in lines[-8:]):
                lines.append((vertical, middle, low, high))
        centres = sorted({line[1] for line in lines})
        pitches = sorted(b - a for a, b in zip(centres, centres[1:]))
        pitch = pitches[len(pitches) // 2] if pitches else die.dx()
        if pitch * scale < 10:
            print("picture: %s straps %.1f pixels apart, left out" % (name, pitch * scale))
            continue
        shapes = layer("grid " + name, grid_colours[name])
        for vertical, middle, low, high in lines:
            if vertical:
                shapes.insert(kdb.Box(middle - half, low, middle + half, high))
            else:
                shapes.insert(kdb.Box(low, middle - half, high, middle + half))
        entries.append(("%s VDD and VSS straps" % name, grid_colours[name], True))
    return entries


def units_picture():
    fill_macros()
    entries = [("Cells by unit", None, False)]
    entries += draw_units()
    grid = draw_power_grid()
    entries.append(("fill cells, left white", "#ffffff", False))
    frame_macros()
    name_macros()
    entries += [("", None, False), ("Macros and power grid" if macros else "Power grid", None, False)]
    if partitions:
        entries.append(("partition %s" % partitions[0].getMaster().getName(), "#e4e8ee", False))
    if memories:
        entries.append(("SRAM %s" % memories[0].getMaster().getName(), "#5b6770", False))
    entries += grid
    width_px = max(text_width(text, 13) for text, _, _ in entries) + 60
    if die.dy() < die.dx():
        rows = (len(entries) + 1) // 2
        box, (x, y) = frame_picture(0, rows * 22 + 36)
        legend(entries[:rows], x, y)
        legend(entries[rows:], x + die.dx() // 2, y)
    else:
        box, (x, y) = frame_picture(width_px, 0)
        legend(entries, x, y)
    save(*size_of(box), box)


# =============================================================================
# Congestion
# =============================================================================

# Global routing stores, per gcell and layer, its capacity and a usage that
# counts the tracks taken by blockages and power straps as used. Over a
# macro, the layers it obstructs are left out, since the level has no tracks
# there.
bands = [(0.5, "#f7f7f7"), (0.6, "#d9f0a3"), (0.7, "#addd8e"), (0.8, "#fee08b"),
         (0.9, "#fdae61"), (1.0, "#f46d43"), (9.9, "#a50026")]


def congestion_picture():
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("picture: %s has no global route" % database_file)
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    routing = [layer_ for layer_ in database.getTech().getLayers() if layer_.getType() == "ROUTING"]
    obstructed = {}
    for inst in macros:
        obstructed[inst.getName()] = {shape.getTechLayer().getName() for shape in inst.getMaster().getObstructions()
                                      if shape.getTechLayer() is not None}

    covered = {}
    for inst in macros:
        box = inst.getBBox()
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                if box.xMin() <= (xs[i] + xs[i + 1]) // 2 < box.xMax() and box.yMin() <= (ys[j] + ys[j + 1]) // 2 < box.yMax():
                    covered[i, j] = obstructed[inst.getName()]

    # Panels side by side for a tall die, one above the other for a wide one
    panels = [("horizontal", "HORIZONTAL"), ("vertical", "VERTICAL")]
    if die.dy() >= die.dx():
        step = kdb.Vector(die.dx() + pixels(40), 0)
    else:
        step = kdb.Vector(0, -die.dy() - pixels(50))
    worst = {}
    for number, (title, direction) in enumerate(panels):
        shift = step * number
        layers_used = [item for item in routing if item.getDirection() == direction
                       and any(grid.getCapacity(item, i, j) > 0 for i in range(0, len(xs) - 1, 7) for j in range(0, len(ys) - 1, 7))]
        names = ", ".join(item.getName() for item in layers_used)
        regions = {}
        peak = 0.0
        over = 0
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                skip = covered.get((i, j), ())
                capacity = usage = 0
                for item in layers_used:
                    if item.getName() in skip:
                        continue
                    capacity += grid.getCapacity(item, i, j)
                    usage += grid.getUsage(item, i, j)
                if capacity == 0:
                    continue
                ratio = usage / capacity
                peak = max(peak, ratio)
                over += usage > capacity
                band = next(index for index, (limit, _) in enumerate(bands) if ratio <= limit)
                regions.setdefault(band, kdb.Region()).insert(kdb.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]).moved(shift))
        for band, region in sorted(regions.items()):
            layer("band %d" % band, bands[band][1]).insert(region.merged())
        for inst in macros:
            outline("macro frame", box_of(inst).moved(shift), "#000000", 1.5)
        outline("die", die_box.moved(shift), "#000000", 2)
        label("%s layers %s" % (title, names), die.xMin() + shift.x, die.yMax() + shift.y + pixels(10), 14, centred=False)
        worst[title] = (peak, over)
        print("picture: %s layers %s, highest usage %.0f%%, %d gcells over capacity" % (title, names, 100 * peak, over))

    for inst in partitions:
        box = box_of(inst)
        for number in range(len(panels)):
            label(inst.getName(), box.center().x + step.x * number, box.center().y + step.y * number, 13)

    panel_box = die_box + die_box.moved(step * (len(panels) - 1))
    x = panel_box.right + pixels(24)
    y = die.yMax() - pixels(8)
    entries = [("%s  %s" % (level, os.path.basename(database_file)), None, False)]
    if run:
        entries.append(("run " + run, None, False))
    entries += [("", None, False), ("Usage / capacity", None, False)]
    lower = 0
    for limit, fill in bands:
        text = "above %d%%" % (100 * lower) if limit > 1 else "%d to %d%%" % (100 * lower, 100 * limit)
        entries.append((text, fill, False))
        lower = limit
    entries += [("", None, False), ("Usage counts blockages", None, False), ("and power straps.", None, False)]
    if macros:
        entries += [("Over a macro, only the", None, False), ("layers it leaves free", None, False), ("are counted.", None, False)]
    entries.append(("", None, False))
    for title, (peak, over) in worst.items():
        entries.append(("%s: peak %d%%," % (title, round(100 * peak)), None, False))
        entries.append(("  %d gcells over capacity" % over, None, False))
    bottom = legend(entries, x, y)
    width_px = max(text_width(text, 13) for text, _, _ in entries) + 60
    box = kdb.Box(panel_box.left - pixels(12), min(panel_box.bottom - pixels(12), bottom), x + pixels(width_px), die.yMax() + pixels(30))
    save(*size_of(box), box)


# =============================================================================
# Overflow
# =============================================================================

# A database that read its global route back from segments keeps no gcell
# usage, so the overflow is drawn from the router's congestion report, which
# gives each gcell over capacity with its direction and overflow.
overflow_bands = [(1, "#fdae61"), (2, "#f46d43"), (99, "#a50026")]


def overflow_picture(report_file):
    if not os.path.isfile(report_file):
        sys.exit("picture: %s not found" % report_file)
    text = open(report_file).read()
    items = text.split("violation type:")[1:]
    if "violation type:" not in text and text.strip():
        sys.exit("picture: %s is not a congestion report" % report_file)
    panels = [("horizontal", "Horizontal congestion"), ("vertical", "Vertical congestion")]
    if die.dy() >= die.dx():
        step = kdb.Vector(die.dx() + pixels(40), 0)
    else:
        step = kdb.Vector(0, -die.dy() - pixels(50))
    counts = {title: [0] * len(overflow_bands) for title, _ in panels}
    for item in items:
        kind_line = item.split("\n")[0].strip()
        amount = re.search(r"overflow:(\d+)", item)
        corner = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", item)
        number = next((index for index, (_, name) in enumerate(panels) if name == kind_line), None)
        if amount is None or corner is None or number is None:
            sys.exit("picture: unparsed entry in %s: %s" % (report_file, item.strip().splitlines()[0]))
        overflow = int(amount.group(1))
        band = next(index for index, (limit, _) in enumerate(overflow_bands) if overflow <= limit)
        counts[panels[number][0]][band] += 1
        x0, y0, x1, y1 = (round(float(value) * microns) for value in corner.groups())
        grow = pixels(1)
        box = kdb.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow).moved(step * number)
        layer("overflow %d" % band, overflow_bands[band][1]).insert(box)

    for number, (title, _) in enumerate(panels):
        shift = step * number
        for inst in partitions:
            layer("partition", "#e4e8ee").insert(box_of(inst).moved(shift))
            outline("partition frame", box_of(inst).moved(shift), "#1f2d3d", 1.5)
        for inst in memories:
            outline("memory frame", box_of(inst).moved(shift), "#000000", 1.5)
        outline("die", die_box.moved(shift), "#000000", 2)
        label("%s congestion" % title, die.xMin() + shift.x, die.yMax() + shift.y + pixels(10), 14, centred=False)
        for inst in partitions:
            box = box_of(inst)
            label(inst.getName(), box.center().x + shift.x, box.center().y + shift.y, 13)

    panel_box = die_box + die_box.moved(step * (len(panels) - 1))
    x = panel_box.right + pixels(24)
    y = die.yMax() - pixels(8)
    entries = [("%s  %s" % (level, os.path.basename(database_file)), None, False)]
    if run:
        entries.append(("run " + run, None, False))
    entries += [("", None, False), ("Gcells over capacity", None, False), ("by tracks over", None, False)]
    lower = 1
    for limit, fill in overflow_bands:
        name = "%d" % limit if limit == lower else "%d or more" % lower
        entries.append(("%s: %s" % (name, " / ".join(str(counts[title][overflow_bands.index((limit, fill))])
                                                     for title, _ in panels)), fill, False))
        lower = limit + 1
    entries += [("", None, False), ("Counts: horizontal / vertical", None, False),
                ("Marks are enlarged by a pixel.", None, False)]
    for title, _ in panels:
        print("picture: %s, %d gcells over capacity" % (title, sum(counts[title])))
    bottom = legend(entries, x, y)
    width_px = max(text_width(text, 13) for text, _, _ in entries) + 60
    box = kdb.Box(panel_box.left - pixels(12), min(panel_box.bottom - pixels(12), bottom), x + pixels(width_px), die.yMax() + pixels(30))
    save(*size_of(box), box)


if kind == "units":
    units_picture()
elif kind == "congestion":
    congestion_picture()
elif kind == "overflow":
    if len(sys.argv) < 7:
        sys.exit("picture: overflow needs a congestion report")
    overflow_picture(sys.argv[6])
else:
    sys.exit("picture: unknown kind %s" % kind)
