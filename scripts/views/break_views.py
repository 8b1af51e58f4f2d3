#!/usr/bin/env python3
import argparse
import re
import sys


def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit("break_views: no PIN %s in the LEF" % name)
    return match


# LEF
# in_data[5] moves to the north end of the west edge and in_data[9] 20 um into the block, the
# outline grows by 1 um, one VDD shape drops to M8 and the M3 obstruction goes.
def break_lef(source, target):
    text = open(source).read()
    for name, place in (("in_data[5]", "0 272.208 0.192 272.232"), ("in_data[9]", "20 28.32 20.192 28.344")):
        block = pin_block(text, name)
        moved = re.sub(r"RECT\s+0 [\d.]+ 0.192 [\d.]+ ;", "RECT  %s ;" % place, block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
    text, count = re.subn(r"SIZE ([\d.]+) BY", lambda match: "SIZE %g BY" % (float(match.group(1)) + 1.0), text)
    vdd = pin_block(text, "VDD")
    lowered = vdd.group(0).replace("    END\n  END VDD", "      LAYER M8 ;\n        RECT  10 10 11.6 200 ;\n    END\n  END VDD")
    text = text[:vdd.start()] + lowered + text[vdd.end():]
    text, removed = re.subn(r"    LAYER M3 ;\n     RECT [^\n]+\n", "", text)
    if count != 1 or removed != 1 or lowered == vdd.group(0):
        sys.exit("break_views: the LEF does not have the expected SIZE, VDD pin and M3 obstruction")
    open(target, "w").write(text)


# The LEF stops inside the port of in_valid.
def truncate_lef(source, target):
    text = open(source).read()
    block = pin_block(text, "in_valid")
    open(target, "w").write(text[:text.index("LAYER", block.start())])


# A statement that the abstract reader does not know, inside the macro.
def foreign_lef(source, target):
    text = open(source).read()
    text, count = re.subn(r"(  SIZE [^\n]+\n)", r"\1  PROPERTY dbf_note 1 ;\n", text)
    if count != 1:
        sys.exit("break_views: no SIZE in the LEF")
    open(target, "w").write(text)


# GDS
# A metal box beyond the east edge, the out_valid label moved 5 um north and the scan_in[3] pin
# shape deleted.
def break_gds(source, target, layer_map):
    import klayout.db as kdb

    layers = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
                  re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(layer_map).read()))
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    dbu = layout.dbu
    top.shapes(layout.layer(*layers["M2"])).insert(kdb.DBox(259.2, 100.0, 261.0, 101.0).to_itype(dbu))
    moved = deleted = 0
    for shape in list(top.shapes(layout.find_layer(*layers["M4.LABEL"])).each()):
        if shape.is_text() and shape.text.string == "out_valid":
            text = shape.text
            text.y += int(round(5.0 / dbu))
            shape.text = text
            moved += 1
    labels = layout.find_layer(*layers["M5.LABEL"])
    pins = layout.find_layer(*layers["M5.PIN"])
    for shape in top.shapes(labels).each():
        if shape.is_text() and shape.text.string == "scan_in[3]":
            point = kdb.Point(shape.text.x, shape.text.y)
            for pin in list(top.shapes(pins).each()):
                if pin.bbox().contains(point):
                    top.shapes(pins).erase(pin)
                    deleted += 1
    if moved != 1 or deleted != 1:
        sys.exit("break_views: the GDS has no out_valid label or scan_in[3] pin shape")
    layout.write(target)


# LIBERTY
# In the func model out_valid's late arcs come 50 ps early and out_line_end's 50 ps late in the
# max library, in_ready's early arcs come 50 ps late and the early clock tree path 50 ps short in
# the min library, and in_valid loses its setup arcs in both. In the shift model scan_out[0] comes
# 50 ps early in the max library, scan_out[1] 50 ps late in the min library, and scan_in[0] loses
# its setup arcs.
def pin_group(text, name):
    block = re.search(r'    pin\("%s"\) \{.*?\n    \}\n' % re.escape(name), text, re.S)
    if not block:
        sys.exit("break_views: no pin %s in the Liberty model" % name)
    return block


def moved(text, name, delta):
    block = pin_group(text, name)

    def later(match):
        values = ",".join("%.5f" % (float(value) + delta) for value in match.group(2).split(","))
        return '%svalues("%s")' % (match.group(1), values)

    changed = re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                     later, block.group(0))
    if changed == block.group(0):
        sys.exit("break_views: %s has no clock-to-output tables" % name)
    return text[:block.start()] + changed + text[block.end():]


def unchecked(text, name):
    block = pin_group(text, name)
    without = re.sub(r'      timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;.*?\n      \}\n', "",
                     block.group(0), count=1, flags=re.S)
    if without == block.group(0):
        sys.exit("break_views: %s has no setup arc" % name)
    return text[:block.start()] + without + text[block.end():]


def shorter_tree(text, delta):
    changed, count = re.subn(r'(timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)',
                             lambda match: "%s%.5f" % (match.group(1), float(match.group(2)) - delta), text)
    if count != 1:
        sys.exit("break_views: no min_clock_tree_path in the Liberty model")
    return changed


def break_liberty(sources, targets, faults):
    texts = {bound: open(sources[bound]).read() for bound in ("min", "max")}
    for bound, name, delta in faults["moved"]:
        texts[bound] = moved(texts[bound], name, delta)
    for bound in ("min", "max"):
        texts[bound] = unchecked(texts[bound], faults["unchecked"])
    if faults["tree"]:
        texts["min"] = shorter_tree(texts["min"], faults["tree"])
    for bound in ("min", "max"):
        open(targets[bound], "w").write(texts[bound])


def main():
    parser = argparse.ArgumentParser(description="Bad copies of the dbf views, for the read-back's self-test")
    parser.add_argument("kind", choices=("lef", "truncated-lef", "foreign-lef", "gds", "liberty", "shift-liberty"))
    parser.add_argument("source", help="view to break, the max library for a model")
    parser.add_argument("target")
    parser.add_argument("--layer-map")
    parser.add_argument("--min", nargs=2, metavar=("SOURCE", "TARGET"), help="the model's min library")
    arguments = parser.parse_args()
    if arguments.kind in ("liberty", "shift-liberty") and not arguments.min:
        parser.error("%s needs --min" % arguments.kind)
    if arguments.kind == "lef":
        break_lef(arguments.source, arguments.target)
    elif arguments.kind == "truncated-lef":
        truncate_lef(arguments.source, arguments.target)
    elif arguments.kind == "foreign-lef":
        foreign_lef(arguments.source, arguments.target)
    elif arguments.kind == "gds":
        if not arguments.layer_map:
            parser.error("gds needs --layer-map")
        break_gds(arguments.source, arguments.target, arguments.layer_map)
    else:
        sources = {"min": arguments.min[0], "max": arguments.source}
        targets = {"min": arguments.min[1], "max": arguments.target}
        if arguments.kind == "liberty":
            faults = {"moved": [("max", "out_valid", -50.0), ("max", "out_line_end", 50.0), ("min", "in_ready", 50.0)],
                      "unchecked": "in_valid", "tree": 50.0}
        else:
            faults = {"moved": [("max", "scan_out[0]", -50.0), ("min", "scan_out[1]", 50.0)],
                      "unchecked": "scan_in[0]", "tree": 0.0}
        break_liberty(sources, targets, faults)
    return 0


if __name__ == "__main__":
    sys.exit(main())
