#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
METALS = ["M%d" % level for level in range(1, 10)]


class CheckError(Exception):
    pass


# LEF
# Only the statements that an abstract of one block uses are read. Anything else stops the check,
# so that a pin or an obstruction is never skipped unread.
class Abstract:
    def __init__(self):
        self.name = None
        self.class_name = None
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    abstract = Abstract()
    scale = None
    stack = []
    pin = None
    layer = None
    ended = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = "%s line %d" % (os.path.basename(path), number)
        context = stack[-1] if stack else None

        if keyword == "END":
            if len(words) == 2 and words[1] == "LIBRARY" and not stack:
                ended = True
                continue
            if not stack:
                raise CheckError("%s: END with nothing open" % where)
            closed = stack.pop()
            if closed == "PIN":
                pin = None
            continue
        if ended:
            raise CheckError("%s: text after END LIBRARY" % where)

        if context is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if context is None and keyword == "UNITS":
            stack.append("UNITS")
        elif context == "UNITS" and keyword == "DATABASE" and len(words) == 3:
            scale = int(words[2])
        elif context is None and keyword == "MACRO" and len(words) == 2:
            if abstract.name is not None:
                raise CheckError("%s: a second MACRO %s" % (where, words[1]))
            abstract.name = words[1]
            stack.append("MACRO")
        elif context == "MACRO" and keyword == "FOREIGN":
            abstract.foreign = (words[1], float(words[2]), float(words[3])) if len(words) == 4 else (words[1], 0.0, 0.0)
        elif context == "MACRO" and keyword == "CLASS":
            abstract.class_name = " ".join(words[1:])
        elif context == "MACRO" and keyword == "ORIGIN" and len(words) == 3:
            if float(words[1]) != 0 or float(words[2]) != 0:
                raise CheckError("%s: ORIGIN %s %s is not 0 0" % (where, words[1], words[2]))
        elif context == "MACRO" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract.size = (float(words[1]), float(words[3]))
        elif context == "MACRO" and keyword in ("SYMMETRY", "SITE"):
            continue
        elif context == "MACRO" and keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            abstract.pins[words[1]] = pin
            stack.append("PIN")
        elif context == "PIN" and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif context == "PIN" and keyword == "USE":
            pin["use"] = words[1]
        elif context == "PIN" and keyword == "SHAPE":
            continue
        elif context == "PIN" and keyword == "PORT" and len(words) == 1:
            stack.append("PORT")
            layer = None
        elif context == "MACRO" and keyword == "OBS" and len(words) == 1:
            stack.append("OBS")
            layer = None
        elif context in ("PORT", "OBS") and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif context in ("PORT", "OBS") and keyword == "RECT" and len(words) == 5 and layer:
            box = tuple(float(value) for value in words[1:])
            if context == "PORT":
                pin["shapes"].append((layer, box))
            else:
                abstract.obstructions.setdefault(layer, []).append(box)
        else:
            raise CheckError("%s: cannot read '%s'" % (where, line))
    if stack:
        raise CheckError("%s ends inside %s" % (path, stack[-1]))
    if abstract.name is None or abstract.size is None:
        raise CheckError("%s has no MACRO with a SIZE" % path)
    if scale is None:
        raise CheckError("%s has no UNITS DATABASE MICRONS" % path)
    return abstract


# LAYER MAP
# The GDS was written with the layer map of the platform's KLayout technology, so it is read from there.
def read_layer_map(path):
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    text = open(path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise CheckError("no LEF/DEF layer map in %s" % path)
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))
    for metal in METALS:
        for name in (metal, metal + ".PIN", metal + ".LABEL"):
            if name not in layers:
                raise CheckError("the layer map in %s has no %s" % (path, name))
    return layers


# CHECKS
def check(lef_path, gds_path, layer_map_path, macro_lefs):
    import klayout.db as kdb

    faults = []
    notes = []
    abstract = read_lef(lef_path)
    layers = read_layer_map(layer_map_path)
    if not os.path.isfile(gds_path):
        raise CheckError("no file %s" % gds_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    dbu = layout.dbu

    def to_dbu(box):
        return kdb.Box(*[int(round(value / dbu)) for value in box])

    def index(name):
        layer, datatype = layers[name]
        found = layout.find_layer(layer, datatype)
        return found

    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells, not one" % (gds_path, len(tops)))
    top = tops[0]
    if top.name != abstract.name:
        faults.append("the top cell is %s, not %s" % (top.name, abstract.name))
    if abstract.foreign and (abstract.foreign[0] != top.name or abstract.foreign[1:] != (0.0, 0.0)):
        faults.append("FOREIGN %s %g %g does not name the top cell at its origin" % abstract.foreign)

    # OUTLINE
    outline = to_dbu((0.0, 0.0) + abstract.size)
    bbox = top.bbox()
    if bbox != outline:
        faults.append("the top cell spans %s um, not the LEF outline %s um" % (bbox.to_dtype(dbu), outline.to_dtype(dbu)))
    if "DIEAREA" in layers and index("DIEAREA") is not None:
        die = kdb.Region(top.shapes(index("DIEAREA")))
        if die.bbox() != outline:
            faults.append("the die-area shape spans %s um, not the outline" % die.bbox().to_dtype(dbu))
    else:
        notes.append("no die-area shape to compare")

    # PINS
    pin_boxes = {metal: [] for metal in METALS}
    labels = {}
    for metal in METALS:
        label_layer = index(metal + ".LABEL")
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, kdb.Point(shape.text.x, shape.text.y)))
    matched = 0
    for pin in abstract.pins.values():
        if not pin["shapes"]:
            faults.append("LEF pin %s has no shape" % pin["name"])
        on_pin = False
        for metal, box in pin["shapes"]:
            if metal not in METALS:
                faults.append("LEF pin %s has a shape on %s, which the GDS check does not map" % (pin["name"], metal))
                continue
            wanted = to_dbu(box)
            pin_boxes[metal].append(wanted)
            pin_layer = index(metal + ".PIN")
            shapes = [] if pin_layer is None else list(top.shapes(pin_layer).each_overlapping(wanted))
            if not any(shape.is_box() and shape.box == wanted for shape in shapes):
                faults.append("%s: no %s pin shape at %s um in the GDS" % (pin["name"], metal, wanted.to_dtype(dbu)))
            else:
                matched += 1
            for label_metal, point in labels.get(pin["name"], []):
                if label_metal == metal and wanted.contains(point):
                    on_pin = True
        if not on_pin:
            faults.append("%s: no label on any of its LEF pin shapes in the GDS" % pin["name"])
        for label_metal, point in labels.get(pin["name"], []):
            if not any(metal == label_metal and to_dbu(box).contains(point) for metal, box in pin["shapes"]):
                faults.append("%s: a label at (%.3f, %.3f) um on %s lies off its LEF pin shapes"
                              % (pin["name"], point.x * dbu, point.y * dbu, label_metal))
    for name in labels:
        if name not in abstract.pins:
            faults.append("the GDS labels %s, which is no LEF pin" % name)
    extra = 0
    for metal in METALS:
        pin_layer = index(metal + ".PIN")
        if pin_layer is None:
            continue
        for shape in top.shapes(pin_layer).each():
            if not (shape.is_box() and shape.box in pin_boxes[metal]):
                extra += 1
                if extra <= 5:
                    faults.append("a %s pin shape at %s um has no LEF pin" % (metal, shape.bbox().to_dtype(dbu)))
    notes.append("%d LEF pin shapes matched in the GDS, %d labels" % (matched, sum(len(found) for found in labels.values())))

    # COVER
    # Every metal shape of the layout must lie under the abstract's obstruction or pin shapes of
    # its layer, or the chip could route into it.
    cover_faults = 0
    open_metals = {}
    for metal in METALS:
        cover = kdb.Region()
        for box in abstract.obstructions.get(metal, []):
            cover.insert(to_dbu(box))
        for box in pin_boxes[metal]:
            cover.insert(box)
        search = kdb.Region(bbox.enlarged(1000, 1000)) - cover
        outside = kdb.Region()
        for name in (metal, metal + ".PIN"):
            layer = index(name)
            if layer is None:
                continue
            shapes = kdb.Region(kdb.RecursiveShapeIterator(layout, top, layer, search, True))
            outside += shapes & search
        if not outside.is_empty():
            cover_faults += 1
            faults.append("%d %s shapes of the GDS lie outside the LEF's obstruction and pins, within %s um"
                          % (outside.count(), metal, outside.bbox().to_dtype(dbu)))
        open_area = kdb.Region(outline) - cover
        if not open_area.is_empty():
            open_metals.setdefault((open_area.area(), cover.bbox()), []).append(metal)
    if cover_faults == 0:
        for (area, blocked), metals in sorted(open_metals.items()):
            notes.append("%s: %.1f um2 of the outline lies outside the obstruction %s um and holds no metal in the GDS"
                         % (" ".join(metals), area * dbu * dbu, blocked.to_dtype(dbu)))

    # BLACK BOXES
    macros = set()
    for macro_lef in macro_lefs:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", open(macro_lef).read(), re.M))
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.bbox().empty() and cell.parent_cells() > 0:
            empty.append(cell.name)
    for name in sorted(empty):
        if name in macros:
            notes.append("%s is a black box in the GDS (no layout)" % name)
        else:
            faults.append("cell %s is empty and is no SRAM macro" % name)

    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="GDS of the dbf block against its abstract LEF")
    parser.add_argument("--lef", default=os.path.join(ROOT, "build", "views", "dbf.lef"))
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "views", "dbf.gds"))
    parser.add_argument("--layer-map", default=os.path.join(ROOT, "build", "platform", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--macro-lef", action="append", default=None, help="LEF of a macro that may be a black box")
    arguments = parser.parse_args()
    macro_lefs = arguments.macro_lef or [os.path.join(ROOT, "build", "platform", "asap7", "lef", name)
                                        for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]

    print("views_layout: %s against %s" % (arguments.gds, arguments.lef))
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("views_layout: FAIL, cannot run: %s has no klayout module; run this script with $PYTHON_EXE" % sys.executable)
        return 1
    try:
        for macro_lef in macro_lefs:
            if not os.path.isfile(macro_lef):
                raise CheckError("no file %s" % macro_lef)
        faults, notes = check(arguments.lef, arguments.gds, arguments.layer_map, macro_lefs)
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print("views_layout: FAIL, cannot run: %s" % error)
        return 1
    for note in notes:
        print("views_layout: note, %s" % note)
    for fault in faults:
        print("views_layout: FAIL, %s" % fault)
    if faults:
        return 1
    print("views_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
