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
# In the func model out_valid's late arcs grow by 50 ps and in_valid loses its setup arc. In the
# shift model scan_out[0] and scan_in[0] take these faults.
def break_liberty(source, target, late, unchecked):
    text = open(source).read()
    block = re.search(r'    pin\("%s"\) \{.*?\n    \}\n' % re.escape(late), text, re.S)
    if not block:
        sys.exit("break_views: no pin %s in the Liberty model" % late)

    def later(match):
        values = ",".join("%.5f" % (float(value) + 50.0) for value in match.group(2).split(","))
        return '%svalues("%s")' % (match.group(1), values)

    slower = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                    later, block.group(0))
    if slower == block.group(0):
        sys.exit("break_views: %s has no clock-to-output tables" % late)
    text = text[:block.start()] + slower + text[block.end():]
    block = re.search(r'    pin\("%s"\) \{.*?\n    \}\n' % re.escape(unchecked), text, re.S)
    if not block:
        sys.exit("break_views: no pin %s in the Liberty model" % unchecked)
    without = re.sub(r'      timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;.*?\n      \}\n', "",
                     block.group(0), count=1, flags=re.S)
    if without == block.group(0):
        sys.exit("break_views: %s has no setup arc" % unchecked)
    text = text[:block.start()] + without + text[block.end():]
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Bad copies of the dbf views, for the read-back's self-test")
    parser.add_argument("kind", choices=("lef", "truncated-lef", "foreign-lef", "gds", "liberty", "shift-liberty"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer-map")
    arguments = parser.parse_args()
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
    elif arguments.kind == "liberty":
        break_liberty(arguments.source, arguments.target, "out_valid", "in_valid")
    else:
        break_liberty(arguments.source, arguments.target, "scan_out[0]", "scan_in[0]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
