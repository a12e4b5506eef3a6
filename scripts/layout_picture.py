import re
import sys
from collections import defaultdict

import odb
import klayout.db as kdb
import klayout.lay as lay

HEIGHT_PX = 800
MARGIN_UM = 30.0
PIN_TICK_UM = 3.0
LABEL_UM = 3.6
CALLOUT_BELOW_UM = 2.5
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("M6", "M7")

# Layer number, fill, frame, frame width in pixels, stipple (0 solid, 1 hollow), in drawing order
STYLE = {
    "rows": (2, "#e1e8d8", "#e1e8d8", 0, 0),
    "macro": (3, "#c9d5ea", "#2f4f86", 1, 0),
    "die": (1, "#ffffff", "#404040", 1, 1),
    "trunk": (4, "#d7191c", "#d7191c", 1, 0),
    "callout": (9, "#2f4f86", "#2f4f86", 0, 0),
    "pins": (5, "#b07a1e", "#b07a1e", 1, 0),
    "macro_text": (6, "#1b2f55", "#1b2f55", 0, 0),
    "pin_text": (7, "#7a5210", "#7a5210", 0, 0),
    "legend_text": (8, "#303030", "#303030", 0, 0),
}


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def label(string, size_um, dbu, anchor, halign, valign, vertical=False):
    text = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if vertical else kdb.Trans.R0, anchor.x, anchor.y))
    text.size = round(size_um * dbu)
    text.halign = halign
    text.valign = valign
    return text


def macro_label(name, long_um, short_um):
    # The name is broken at dots into as many lines as give the largest text that fits the macro. The
    # figures are the stroke font's advance and line pitch as fractions of the text size.
    name = name.replace("\\", "")
    parts = re.split(r"(?=\.)", name)
    best = (0.0, name)
    for count in range(1, 5):
        lines = []
        for part in parts:
            if lines and len(lines[-1]) + len(part) <= len(name) / count + 3:
                lines[-1] += part
            else:
                lines.append(part)
        size = min(LABEL_UM, 0.92 * long_um / (0.8 * max(map(len, lines))), 0.85 * short_um / (1.5 * len(lines)))
        if size > best[0]:
            best = (size, "\n".join(lines))
    return best


def trunk_shapes(block):
    shapes = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != TRUNK_RULE or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() not in TRUNK_LAYERS:
                    continue
                shapes.append(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def pin_groups(block, die):
    # Signal pins by edge and name prefix.
    groups = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        prefix = re.match(r"[a-z]+_", bterm.getName())
        groups[(side, prefix.group(0) if prefix else bterm.getName())].append((x, y))
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python scripts/layout_picture.py ODB PNG")
    odb_path, png = sys.argv[1:]
    block = load_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(block.getName())
    layers = {key: layout.layer(style[0], 0) for key, style in STYLE.items()}

    # DIE AND STANDARD-CELL ROWS
    top.shapes(layers["die"]).insert(die)
    rows = kdb.Region()
    for row in block.getRows():
        rows.insert(box_of(row.getBBox()))
    top.shapes(layers["rows"]).insert(rows.merged())

    # MACROS
    # A macro too narrow for a readable name gets it beyond the nearest edge, below the pin names, with a
    # leader. The leftmost name goes farthest out, so that no leader crosses another name.
    center = kdb.HAlign.HAlignCenter
    middle = kdb.VAlign.VAlignCenter
    narrow = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = box_of(inst.getBBox())
        top.shapes(layers["macro"]).insert(box)
        vertical = box.height() > box.width()
        long_um = max(box.width(), box.height()) / dbu
        short_um = min(box.width(), box.height()) / dbu
        size, text = macro_label(inst.getName(), long_um, short_um)
        if size < CALLOUT_BELOW_UM:
            narrow.append((box, inst.getName().replace("\\", "")))
            continue
        top.shapes(layers["macro_text"]).insert(label(text, size, dbu, box.center(), center, middle, vertical))

    pitch = round(1.5 * LABEL_UM * dbu)
    leader = round(0.15 * dbu)
    start = round((PIN_TICK_UM + 3 * LABEL_UM) * dbu)
    for south in (True, False):
        group = sorted((item for item in narrow if (item[0].center().y < die.center().y) == south),
                       key=lambda item: item[0].left, reverse=True)
        for index, (box, name) in enumerate(group):
            x = box.center().x
            if south:
                y = die.bottom - start - index * pitch
                top.shapes(layers["callout"]).insert(kdb.Box(x - leader, y, x + leader, box.bottom))
            else:
                y = die.top + start + index * pitch
                top.shapes(layers["callout"]).insert(kdb.Box(x - leader, box.top, x + leader, y))
            text = label(name, LABEL_UM, dbu, kdb.Point(x + 3 * leader, y), kdb.HAlign.HAlignLeft, middle)
            top.shapes(layers["macro_text"]).insert(text)

    # CLOCK TRUNK ON M6 AND M7
    for shape in trunk_shapes(block):
        top.shapes(layers["trunk"]).insert(shape)

    # PINS
    # Each pin is a tick outward from its edge, and each group is named once beside its ticks.
    tick = round(PIN_TICK_UM * dbu)
    gap = round(1.5 * dbu)
    half = round(0.02 * dbu)
    for (side, prefix), points in pin_groups(block, die).items():
        for x, y in points:
            if side == "west":
                mark = kdb.Box(die.left - tick, y - half, die.left, y + half)
            elif side == "east":
                mark = kdb.Box(die.right, y - half, die.right + tick, y + half)
            elif side == "south":
                mark = kdb.Box(x - half, die.bottom - tick, x + half, die.bottom)
            else:
                mark = kdb.Box(x - half, die.top, x + half, die.top + tick)
            top.shapes(layers["pins"]).insert(mark)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        mid_x = (min(xs) + max(xs)) // 2
        mid_y = (min(ys) + max(ys)) // 2
        if side == "west":
            text = label(prefix, LABEL_UM, dbu, kdb.Point(die.left - tick - gap, mid_y), kdb.HAlign.HAlignRight, middle)
        elif side == "east":
            text = label(prefix, LABEL_UM, dbu, kdb.Point(die.right + tick + gap, mid_y), kdb.HAlign.HAlignLeft, middle)
        elif side == "south":
            text = label(prefix, LABEL_UM, dbu, kdb.Point(mid_x, die.bottom - tick - gap), center, kdb.VAlign.VAlignTop)
        else:
            text = label(prefix, LABEL_UM, dbu, kdb.Point(mid_x, die.top + tick + gap), center, kdb.VAlign.VAlignBottom)
        top.shapes(layers["pin_text"]).insert(text)

    # LEGEND
    margin = round(MARGIN_UM * dbu)
    legend = "red: clock trunk nets on M6 and M7\nblue: macros, by instance\ngreen: standard-cell rows"
    corner = kdb.Point(die.left - margin + gap, die.top + margin - gap)
    top.shapes(layers["legend_text"]).insert(
        label(legend, LABEL_UM, dbu, corner, kdb.HAlign.HAlignLeft, kdb.VAlign.VAlignTop))

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, (number, fill, frame, width, stipple) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.width = width
        props.dither_pattern = stipple
        props.name = key
        view.insert_layer(view.end_layers(), props)

    frame = kdb.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    width_px = round(HEIGHT_PX * frame.width() / frame.height())
    view.save_image_with_options(png, width_px, HEIGHT_PX, 0, 2, 0, kdb.DBox(frame) * layout.dbu, False)


if __name__ == "__main__":
    main()
