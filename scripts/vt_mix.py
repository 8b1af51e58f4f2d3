#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RVT_MIN_SHARE = 0.30
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LOGIC = ("RVT", "LVT", "SLVT")
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "genvar", "integer", "initial", "always"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"\s*(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(%s)\s*(?:\[[^\]]*\]\s*)?\("
                      % (IDENTIFIER, IDENTIFIER), re.S)
SELF_TEST_CASES = (("vt_mixed.v", True), ("vt_slvt.v", False), ("vt_rvt20.v", False))
SEQUENTIAL = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([A-Za-z_][\w$]*)|(\S)")
TOP_LEVEL, SHARED, UNASSIGNED = "top level", "shared", "unassigned"
FOLD_SHARE = 0.01


class CheckError(Exception):
    pass


def classify(master):
    for prefix, kind in PHYSICAL:
        if master.startswith(prefix):
            return kind
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if match:
        return FLAVOURS[match.group(1)]
    # KLayout names the cells of DEF vias VIA_*, and DEF fill shapes sit in *_DEF_FILL.
    if master.startswith("VIA_") or master.endswith("_DEF_FILL"):
        return "via"
    return "macro"


# READERS
def read_verilog(path, top=None):
    text = open(path).read()
    text = re.sub(r"\(\*\s*\w.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules, bodies = {}, {}
    for match in re.finditer(r"\bmodule\s+(%s)(.*?)\bendmodule\b" % IDENTIFIER, text, re.S):
        cells = collections.Counter()
        instances, widths, assigns, inputs = [], {}, [], []
        for statement in match.group(2).split(";"):
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                master = instance.group(1).lstrip("\\")
                cells[master] += 1
                instances.append((master, instance.group(2).lstrip("\\"), statement[instance.end():]))
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if high is not None:
                        widths[name] = (int(high), int(low))
                    if kind == "input":
                        inputs.append(name)
            elif re.match(r"\s*assign\b", statement):
                assigns.append(statement.split("assign", 1)[1])
        name = match.group(1).lstrip("\\")
        modules[name] = cells
        bodies[name] = (instances, widths, assigns, inputs)
    if not modules:
        raise CheckError("no module in %s" % path)

    # Modules with no instances are black boxes (macros), so they count as leaves.
    parents = {name for name, cells in modules.items() if cells}
    used = {master for cells in modules.values() for master in cells}
    if top is None:
        tops = [name for name in parents if name not in used]
        if len(tops) != 1:
            raise CheckError("cannot tell the top module of %s (%s), give --top" % (path, " ".join(tops) or "none"))
        top = tops[0]
    if top not in modules:
        raise CheckError("no module %s in %s" % (top, path))

    def flatten(name, above):
        leaves = collections.Counter()
        for master, count in modules[name].items():
            if master in parents:
                if master in above:
                    raise CheckError("module %s instantiates itself" % master)
                for leaf, number in flatten(master, above | {master}).items():
                    leaves[leaf] += number * count
            else:
                leaves[master] += count
        return leaves

    # Connectivity is read from a flat top only, as synthesis and the flow write it.
    netlist = None
    if not any(master in parents for master in modules[top]):
        try:
            netlist = connect(*bodies[top])
        except (IndexError, ValueError) as error:
            raise CheckError("cannot read the connections of %s in %s (%s)" % (top, path, error))
    return top, flatten(top, {top}), netlist


def parse_bits(tokens, index, widths):
    escaped, number, word, symbol = tokens[index]
    if symbol == "{":
        bits = []
        while True:
            part, index = parse_bits(tokens, index + 1, widths)
            bits += part
            if tokens[index][3] == "}":
                return bits, index + 1
            if tokens[index][3] != ",":
                raise ValueError("unexpected %r in a concatenation" % "".join(tokens[index]))
    if number:
        size = number.split("'")[0] if "'" in number else ""
        return [None] * int(size or 32), index + 1
    name = escaped or word
    if not name:
        raise ValueError("unexpected %r" % symbol)
    index += 1
    if tokens[index][3] != "[":
        high, low = widths.get(name, (None, None))
        if high is None:
            return [name], index
    else:
        high = low = int(tokens[index + 1][1])
        index += 2
        if tokens[index][3] == ":":
            low = int(tokens[index + 1][1])
            index += 2
        if tokens[index][3] != "]":
            raise ValueError("unexpected %r in a select of %s" % ("".join(tokens[index]), name))
        index += 1
    step = 1 if high < low else -1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index


def expand(expression, widths):
    tokens = TOKEN.findall(expression)
    bits, index = parse_bits(tokens + [("", "", "", ";")], 0, widths)
    if index != len(tokens):
        raise ValueError("cannot read %r" % expression.strip())
    return bits


def connect(instances, widths, assigns, inputs):
    alias = {}
    for statement in assigns:
        left, right = statement.split("=", 1)
        left_bits, right_bits = expand(left, widths), expand(right, widths)
        if len(left_bits) != len(right_bits):
            raise ValueError("assign of %d bits to %d" % (len(right_bits), len(left_bits)))
        for target, source in zip(left_bits, right_bits):
            if target and source and target != source:
                alias[target] = source

    def resolve(key):
        while key in alias:
            key = alias[key]
        return key

    names, masters, net_index, nets = [], [], {}, []
    for cell, (master, name, connections) in enumerate(instances):
        names.append(name)
        masters.append(master)
        is_macro = classify(master) == "macro"
        tokens = TOKEN.findall(connections)
        index = 0
        while tokens[index][3] != ")":
            if tokens[index][3] != "." or tokens[index + 2][3] != "(":
                raise ValueError("unexpected %r in the pins of %s" % ("".join(tokens[index]), name))
            pin = tokens[index + 1][2]
            index += 3
            bits = []
            if tokens[index][3] != ")":
                bits, index = parse_bits(tokens, index, widths)
            if tokens[index][3] != ")":
                raise ValueError("unexpected %r on pin %s of %s" % ("".join(tokens[index]), pin, name))
            index += 1
            if tokens[index][3] == ",":
                index += 1
            for bit in bits:
                if bit is None:
                    continue
                key = resolve(bit)
                if key not in net_index:
                    net_index[key] = len(nets)
                    nets.append(([], [], []))
                drivers, loads, unknown = nets[net_index[key]]
                if is_macro:
                    unknown.append(cell)
                elif pin in OUTPUT_PINS:
                    drivers.append(cell)
                else:
                    loads.append(cell)

    # Macro pins have no direction here: a macro drives a net that no cell or input port drives, else it loads it.
    driven = {net_index.get(resolve(bit)) for port in inputs for bit in expand(port, widths)}
    wired = []
    for net, (drivers, loads, unknown) in enumerate(nets):
        if drivers or net in driven:
            wired.append((drivers, loads + unknown))
        else:
            wired.append((unknown, loads))
    return names, masters, wired


def read_def(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("no COMPONENTS section in %s" % path)
    cells = collections.Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[2]] += 1
    if sum(cells.values()) != int(section.group(1)):
        raise CheckError("%s declares %s components but lists %d" % (path, section.group(1), sum(cells.values())))
    return design.group(1) if design else "?", cells


def read_odb(path):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "2", os.path.abspath(__file__),
               "--odb-dump", os.path.abspath(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("openroad failed on %s: %s" % (path, error))
    return parse_odb_dump(path, result.stdout, result.stderr)


def parse_odb_dump(path, output, errors):
    top, cells, end = None, collections.Counter(), None
    names, masters, nets = [], [], []
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in ("BLOCK", "MASTER", "INST", "NET", "END"):
            continue
        try:
            if words[0] == "BLOCK" and len(words) == 2:
                top = words[1]
            elif words[0] == "MASTER" and len(words) == 3:
                cells[words[1]] = int(words[2])
            elif words[0] == "INST" and len(words) == 3:
                names.append(words[1].replace("\\", ""))
                masters.append(words[2])
            elif words[0] == "NET" and "/" in words:
                split = words.index("/")
                nets.append(([int(word) for word in words[1:split]], [int(word) for word in words[split + 1:]]))
            elif words[0] == "END" and len(words) == 3:
                end = (int(words[1]), int(words[2]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError("cannot read this line of the openroad dump of %s: %s" % (path, line[:200]))
    if top is None:
        raise CheckError("openroad could not read %s:\n%s" % (path, (output + errors)[-600:]))
    connected = sum(count for master, count in cells.items() if classify(master) in LOGIC + ("macro",))
    if end != (len(names), len(nets)) or len(names) != connected:
        raise CheckError("the openroad dump of %s is incomplete (%d of %d instances, %d nets, end %s)"
                         % (path, len(names), connected, len(nets), end))
    if any(cell >= len(names) for drivers, loads in nets for cell in drivers + loads):
        raise CheckError("the openroad dump of %s names an unknown instance" % path)
    return top, cells, (names, masters, nets)


def dump_odb(path):
    import odb
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit("no block in %s" % path)
    block = database.getChip().getBlock()
    cells = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    print("BLOCK", block.getName())
    for master, count in sorted(cells.items()):
        print("MASTER", master, count)

    # Logic cells and macros are numbered in the order of their INST lines, and NET lines list drivers / loads.
    index = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if classify(master) in LOGIC + ("macro",):
            index[inst.getId()] = len(index)
            print("INST", inst.getName(), master)
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers, loads = [], []
        for iterm in net.getITerms():
            cell = index.get(iterm.getInst().getId())
            if cell is None:
                continue
            direction = iterm.getIoType()
            if direction in ("OUTPUT", "INOUT"):
                drivers.append(str(cell))
            if direction in ("INPUT", "INOUT"):
                loads.append(str(cell))
        print("NET", " ".join(drivers), "/", " ".join(loads))
        nets += 1
    print("END", len(index), nets)


def read_gds(path, top=None):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("%s has no klayout module; run this script with $PYTHON_EXE" % sys.executable)
    layout = kdb.Layout()
    layout.read(path)
    if top is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError("%s has %d top cells, give --top" % (path, len(tops)))
        cell = tops[0]
    else:
        cell = layout.cell(top)
        if cell is None:
            raise CheckError("no cell %s in %s" % (top, path))
    # Only the top cell's own references are counted, as in a flat block.
    cells = collections.Counter()
    for instance in cell.each_inst():
        cells[layout.cell(instance.cell_index).name] += instance.cell_inst.size()
    return cell.name, cells


def read_layout(path, top=None):
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    name = path.lower()
    if name.endswith((".v", ".vg")):
        return "verilog", read_verilog(path, top)
    if name.endswith(".def"):
        return "def", read_def(path) + (None,)
    if name.endswith(".odb"):
        return "odb", read_odb(path)
    if name.endswith((".gds", ".gds2", ".gdsii", ".gds.gz")):
        return "gds", read_gds(path, top) + (None,)
    raise CheckError("unknown format: %s" % path)


# UNITS
# Registers, latches, clock gates and macros belong to the first two levels of their instance path,
# the second only where it is a sub-unit (u_*). Every other cell takes the units of the nearest of
# these that it drives, or, if it drives none, of the nearest that drive it. The walk has no depth
# limit because datapath cones here run up to 15 cells deep, and a limit of a few cells would leave
# a fifth of the logic unassigned.
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None if re.fullmatch(r"_\d+_", name) else TOP_LEVEL
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def nearest(seeds, neighbours):
    masks = dict(seeds)
    frontier = list(seeds)
    while frontier:
        reached = {}
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in masks:
                    reached[other] = reached.get(other, 0) | masks[cell]
        masks.update(reached)
        frontier = list(reached)
    return masks


def assign_units(netlist):
    names, masters, nets = netlist
    fanin = [[] for _ in names]
    fanout = [[] for _ in names]
    for drivers, loads in nets:
        for load in loads:
            fanin[load].extend(drivers)
        for driver in drivers:
            fanout[driver].extend(loads)

    bits, seeds = {}, {}
    for cell, master in enumerate(masters):
        if classify(master) == "macro" or (classify(master) in LOGIC and SEQUENTIAL.match(master)):
            unit = unit_of(names[cell])
            seeds[cell] = 0 if unit is None else bits.setdefault(unit, 1 << len(bits))
    downstream = nearest(seeds, fanin)
    upstream = nearest(seeds, fanout)

    labels = {0: UNASSIGNED}
    for mask in (set(downstream.values()) | set(upstream.values())) - {0}:
        units = {unit for unit, bit in bits.items() if mask & bit}
        parents = {unit.split(".")[0] for unit in units}
        if len(units) == 1:
            labels[mask] = units.pop()
        else:
            labels[mask] = parents.pop() if len(parents) == 1 else SHARED
    return [labels[downstream.get(cell) or upstream.get(cell) or 0] for cell in range(len(names))]


def unit_rows(netlist):
    rows = collections.defaultdict(lambda: [0, 0])
    for master, unit in zip(netlist[1], assign_units(netlist)):
        if classify(master) in LOGIC:
            rows[unit][0] += classify(master) == "LVT"
            rows[unit][1] += 1

    # Sub-units under 1% of the logic (clock gates, small register banks) are counted in their unit.
    logic = sum(count for _, count in rows.values())
    folded = collections.defaultdict(lambda: [0, 0])
    for unit, (lvt, count) in rows.items():
        if "." in unit and count < FOLD_SHARE * logic:
            unit = unit.split(".")[0]
        folded[unit][0] += lvt
        folded[unit][1] += count
    return dict(folded)


def report_units(netlist):
    rows = unit_rows(netlist)
    print("  LVT by unit. Registers, latches, clock gates and macros belong to the first two levels of")
    print("  their instance path. Every other cell takes the units of the nearest of these that it drives,")
    print("  or if it drives none, of the nearest that drive it. A cell so placed in several sub-units of")
    print("  one unit is counted in the unit, one in several units is shared, and one in none is")
    print("  unassigned. Sub-units under %.0f%% of the logic are counted in their unit." % (100 * FOLD_SHARE))
    print("  %-34s %7s %8s %7s" % ("unit", "LVT", "logic", "share"))
    last = (TOP_LEVEL, SHARED, UNASSIGNED)
    for unit in sorted(set(rows) - set(last)) + [unit for unit in last if unit in rows]:
        lvt, count = rows[unit]
        print("  %-34s %7d %8d %6.1f%%" % (unit, lvt, count, 100.0 * lvt / count))
    lvt, count = [sum(column) for column in zip(*rows.values())] if rows else (0, 0)
    print("  %-34s %7d %8d" % ("all", lvt, count))


# REPORT
def report(path, kind, top, cells, netlist=None):
    kinds = collections.Counter()
    macros = collections.Counter()
    for master, count in cells.items():
        kinds[classify(master)] += count
        if classify(master) == "macro":
            macros[master] += count
    logic = sum(kinds[flavour] for flavour in LOGIC)

    print("vt_mix: %s (%s, top %s)" % (os.path.relpath(path), kind, top))
    print("  %-8s %8s %8s" % ("flavour", "count", "share"))
    for flavour in LOGIC:
        share = "%.1f%%" % (100.0 * kinds[flavour] / logic) if logic else "-"
        print("  %-8s %8d %8s" % (flavour, kinds[flavour], share))
    print("  %-8s %8d" % ("logic", logic))
    for excluded in ("tap", "fill", "decap", "macro", "via"):
        if kinds[excluded]:
            print("  %-8s %8d %8s" % (excluded, kinds[excluded], "excluded"))
    if macros:
        print("  macros: " + ", ".join("%s x%d" % item for item in sorted(macros.items())))

    failures = []
    if logic == 0:
        failures.append("no logic instances")
    if kinds["SLVT"]:
        masters = sorted(master for master in cells if classify(master) == "SLVT")
        failures.append("%d SLVT instances (%s)" % (kinds["SLVT"], ", ".join(masters)))
    if logic and kinds["RVT"] < RVT_MIN_SHARE * logic:
        failures.append("RVT is %.1f%% of logic, under %.0f%%"
                        % (100.0 * kinds["RVT"] / logic, 100 * RVT_MIN_SHARE))
    for failure in failures:
        print("  FAIL " + failure)
    if not failures:
        print("  PASS no SLVT, RVT at least %.0f%% of logic" % (100 * RVT_MIN_SHARE))

    if netlist:
        report_units(netlist)
    else:
        print("  LVT by unit: not reported, the %s holds no flat netlist" % kind)
    return not failures


def check(paths, top):
    passed = 0
    for path in paths:
        try:
            kind, (name, cells, netlist) = read_layout(path, top)
            passed += report(path, kind, name, cells, netlist)
        except (CheckError, OSError) as error:
            print("vt_mix: %s\n  FAIL %s" % (path, error))
    print("vt_mix: %d passed, %d failed" % (passed, len(paths) - passed))
    return passed == len(paths)


# SELF-TEST
# Each test netlist is also written as DEF, GDS and ODB, and every reader must give the same counts.
# A flat netlist's ODB also carries its nets, so its units must match the netlist's.
def write_def(path, top, cells):
    names = ["%s_%d" % (master, index) for master, count in sorted(cells.items()) for index in range(count)]
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN %s ;\nUNITS DISTANCE MICRONS 1000 ;\n" % top)
        out.write("COMPONENTS %d ;\n" % len(names))
        for name in names:
            out.write("    - u_%s %s + PLACED ( 0 0 ) N ;\n" % (name, name.rsplit("_", 1)[0]))
        out.write("END COMPONENTS\nEND DESIGN\n")


def write_gds(path, top, cells):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell(top)
    for row, (master, count) in enumerate(sorted(cells.items())):
        cell = layout.create_cell(master)
        cell.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 54, 270))
        top_cell.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(0, 300 * row)),
                                          kdb.Vector(60, 0), kdb.Vector(0, 0), count, 1))
    layout.write(path)


def write_odb(path, source):
    import odb
    top, cells, netlist = read_verilog(source)
    if netlist:
        names, masters, nets = netlist
    else:
        names = ["u_%s_%d" % (master, index) for master, count in sorted(cells.items()) for index in range(count)]
        masters = [name[2:].rsplit("_", 1)[0] for name in names]
        nets = []

    # Each master gets as many output (O*) and input (I*) pins as its busiest instance uses.
    counts = [[0, 0] for _ in names]
    for drivers, loads in nets:
        for cell in drivers:
            counts[cell][0] += 1
        for cell in loads:
            counts[cell][1] += 1
    pins = {master: [0, 0] for master in cells}
    for master, (outputs, inputs) in zip(masters, counts):
        pins[master] = [max(pins[master][0], outputs), max(pins[master][1], inputs)]

    database = odb.dbDatabase.create()
    technology = odb.dbTech.create(database, "tech")
    library = odb.dbLib.create(database, "cells", technology, ",")
    chip = odb.dbChip.create(database, technology)
    block = odb.dbBlock.create(chip, top)
    library_masters = {}
    for master_name, (outputs, inputs) in sorted(pins.items()):
        master = odb.dbMaster.create(library, master_name)
        master.setWidth(54)
        master.setHeight(270)
        master.setType("BLOCK" if classify(master_name) == "macro" else "CORE")
        for index in range(outputs):
            odb.dbMTerm.create(master, "O%d" % index, "OUTPUT", "SIGNAL")
        for index in range(inputs):
            odb.dbMTerm.create(master, "I%d" % index, "INPUT", "SIGNAL")
        master.setFrozen()
        library_masters[master_name] = master
    instances = [odb.dbInst.create(block, library_masters[master], name) for name, master in zip(names, masters)]

    used = [[0, 0] for _ in names]
    for number, (drivers, loads) in enumerate(nets):
        net = odb.dbNet.create(block, "n%d" % number)
        for cell in drivers:
            instances[cell].findITerm("O%d" % used[cell][0]).connect(net)
            used[cell][0] += 1
        for cell in loads:
            instances[cell].findITerm("I%d" % used[cell][1]).connect(net)
            used[cell][1] += 1
    odb.write_db(database, path)


UNIT_TEST = r"""
module vt_units (clk, a, y, z, w);
  input clk;
  input a;
  output y;
  output z;
  output w;

  wire n1, n2, n3, n4, n5, n6, n8, n10, n11, n12, n13, n14;
  wire q_loader, q_bank, q_count, q_blend, q_loose;
  wire [63:0] read_data;

  NAND2xp5_ASAP7_75t_L _1_ (.A(a), .B(q_count), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_store.u_loader.row[0]$_DFF_P_  (.CLK(clk), .D(n2), .QN(q_loader));
  AND2x2_ASAP7_75t_L _3_ (.A(q_loader), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \u_store.u_bank.valid$_DFF_P_  (.CLK(clk), .D(n3), .QN(q_bank));
  DFFHQNx1_ASAP7_75t_R \u_store.count$_DFF_P_  (.CLK(clk), .D(n3), .QN(q_count));
  XOR2xp5_ASAP7_75t_R _4_ (.A(q_bank), .B(q_blend), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \u_blend.q$_DFF_P_  (.CLK(clk), .D(n4), .QN(q_blend));
  BUFx2_ASAP7_75t_R hold5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L _6_ (.A(q_blend), .Y(n6));
  assign y = n6;
  BUFx2_ASAP7_75t_L _7_ (.A(a), .Y(z));
  NOR2xp33_ASAP7_75t_R _8_ (.A(read_data[0]), .B(q_loose), .Y(w));
  DFFHQNx1_ASAP7_75t_R _9_ (.CLK(clk), .D(a), .QN(q_loose));
  INVx1_ASAP7_75t_R _10_ (.A(a), .Y(n10));
  DFFHQNx1_ASAP7_75t_R \u_blend.gen_lane[0].sum$_DFF_P_  (.CLK(clk), .D(n10), .QN());
  DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk), .D(a), .QN());
  DFFHQNx1_ASAP7_75t_R \u_blend.u_flag$_DFF_P_  (.CLK(clk), .D(a), .QN());
  TIELOx1_ASAP7_75t_R _11_ (.L(n11));
  INVx1_ASAP7_75t_R _13_ (.A(a), .Y(n13));
  assign n14 = n13;
  DFFHQNx1_ASAP7_75t_R \u_blend.gen_lane[2].sum$_DFF_P_  (.CLK(clk), .D(n14), .QN());
  OR2x2_ASAP7_75t_L _12_ (.A(q_blend), .B(q_bank), .Y(n12));
  DFFHQNx1_ASAP7_75t_R \u_store.u_loader.row[1]$_DFF_P_  (.CLK(clk), .D(n12), .QN());
  DFFHQNx1_ASAP7_75t_R \u_blend.gen_lane[1].sum$_DFF_P_  (.CLK(clk), .D(n12), .QN());
  fakeram_256x64 \u_store.u_bank.u_ram  (.clk(clk), .ce_in(n11), .we_in(n5), .addr_in({q_bank, q_count, 6'd0}),
    .wd_in({63'd0, a}), .rd_out(read_data));

endmodule
"""
UNIT_ROWS = {"u_store.u_loader": [1, 4], "u_store": [1, 2], "u_store.u_bank": [0, 4], "u_blend": [1, 9],
             TOP_LEVEL: [0, 1], SHARED: [1, 1], UNASSIGNED: [1, 2]}
BAD_VERILOG = "module vt_bad (a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_R u_inv (.A(a y), .Y(y));\nendmodule\n"


def build_odb(source, target):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "2", os.path.abspath(__file__),
               "--odb-write", target, source]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if not os.path.isfile(target):
        raise CheckError("openroad wrote no %s:\n%s" % (target, (result.stdout + result.stderr)[-600:]))


def self_test():
    work = os.path.join(ROOT, "build", "vt_mix")
    os.makedirs(work, exist_ok=True)
    wrong = []
    units = os.path.join(work, "vt_units.v")
    with open(units, "w") as out:
        out.write(UNIT_TEST)
    cases = [(os.path.join(ROOT, "tests", "checks", netlist), should_pass) for netlist, should_pass in SELF_TEST_CASES]
    for source, should_pass in cases + [(units, True)]:
        stem = os.path.join(work, os.path.basename(source)[:-2])
        try:
            top, cells, netlist = read_verilog(source)
            write_def(stem + ".def", top, cells)
            write_gds(stem + ".gds", top, cells)
            if os.path.exists(stem + ".odb"):
                os.remove(stem + ".odb")
            build_odb(source, stem + ".odb")
        except (CheckError, OSError, ImportError, subprocess.TimeoutExpired) as error:
            wrong.append("%s: cannot build the test layouts (%s)" % (source, error))
            continue
        rows = unit_rows(netlist) if netlist else None
        for path in (source, stem + ".def", stem + ".gds", stem + ".odb"):
            try:
                kind, (name, read, read_netlist) = read_layout(path)
            except (CheckError, OSError) as error:
                wrong.append("%s: %s" % (path, error))
                continue
            if read != cells:
                wrong.append("%s: the %s reader disagrees with the netlist" % (path, kind))
            if kind == "odb" and rows and unit_rows(read_netlist) != rows:
                wrong.append("%s: the units from the database disagree with the netlist" % path)
            if report(path, kind, name, read, read_netlist) != should_pass:
                wrong.append("%s: should %s" % (os.path.relpath(path), "pass" if should_pass else "fail"))
        if source == units and rows != UNIT_ROWS:
            wrong.append("%s: units %s, expected %s" % (source, rows, UNIT_ROWS))

    names = ["u_big.u_wide.row%d" % index for index in range(150)] + ["u_big.u_narrow.row"]
    rows = unit_rows((names, ["DFFHQNx1_ASAP7_75t_L"] * len(names), []))
    if rows != {"u_big.u_wide": [150, 150], "u_big": [1, 1]}:
        wrong.append("a sub-unit under %.0f%% of the logic is not counted in its unit: %s" % (100 * FOLD_SHARE, rows))

    # Inputs that cannot be read must fail, down to an ODB dump cut short by one net.
    bad_verilog = os.path.join(work, "vt_bad.v")
    bad_odb = os.path.join(work, "vt_bad.odb")
    with open(bad_verilog, "w") as out:
        out.write(BAD_VERILOG)
    with open(bad_odb, "wb") as out:
        out.write(b"not a database\n" * 64)
    for path in (os.path.join(work, "vt_missing.odb"), bad_verilog, bad_odb):
        if check([path], None):
            wrong.append("%s: should fail" % path)
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "2", os.path.abspath(__file__),
               "--odb-dump", os.path.join(work, "vt_units.odb")]
    try:
        lines = subprocess.run(command, capture_output=True, text=True, timeout=600).stdout.splitlines()
        last_net = max(index for index, line in enumerate(lines) if line.startswith("NET "))
        parse_odb_dump("cut dump", "\n".join(lines[:last_net] + lines[last_net + 1:]), "")
        wrong.append("a dump without its last net should fail")
    except CheckError as error:
        print("vt_mix: cut dump\n  FAIL %s" % error)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        wrong.append("cannot dump vt_units.odb (%s)" % error)

    for line in wrong:
        print("self-test: " + line)
    print("vt_mix self-test %s" % ("failed" if wrong else "passed: the SLVT and 20% RVT cases fail, the unit table "
                                   "is as expected from the netlist and the database, and bad inputs fail"))
    return not wrong


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of an ASAP7 netlist or layout")
    parser.add_argument("paths", nargs="*", help="Verilog netlist, DEF, ODB or GDS")
    parser.add_argument("--top", help="top module or cell, when the file has several")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--odb-dump", help=argparse.SUPPRESS)
    parser.add_argument("--odb-write", nargs=2, help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    # The ODB work runs inside openroad -python, where this script calls itself.
    if arguments.odb_dump:
        dump_odb(arguments.odb_dump)
        return 0
    if arguments.odb_write:
        write_odb(*arguments.odb_write)
        return 0

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.paths:
        parser.error("give a netlist, DEF, ODB or GDS")
    return 0 if check(arguments.paths, arguments.top) else 1


if __name__ == "__main__":
    sys.exit(main())
