#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
SKIPPED = {"reg", "logic", "parameter", "localparam", "defparam", "timeunit", "timeprecision"}


class NetlistError(Exception):
    pass


class ChainFault(Exception):
    pass


# CELL MODELS
def read_models(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            inputs, outputs = [], []
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", match.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", names)
                target = inputs if direction == "input" else outputs
                target += [name.strip() for name in names.split(",") if name.strip()]
            pins[match.group(1)] = (inputs, outputs)
    return pins


# NETLIST READER
def net_name(token):
    if token.startswith("\\"):
        token = token[1:]
        if not SIMPLE_NAME.match(token):
            return "\\" + token
    return token


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 32


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.instances = []
        self.find_module(top, path)
        self.read_body()

    def next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("the netlist ends inside module")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError("expected '%s', found '%s' near token %d" % (wanted, token, self.position))

    def skip_statement(self):
        while self.next() != ";":
            pass

    def find_module(self, top, path):
        for index in range(len(self.tokens) - 1):
            if self.tokens[index] == "module" and net_name(self.tokens[index + 1]) == top:
                self.position = index + 2
                self.read_header()
                return
        raise NetlistError("no module %s in %s" % (top, path))

    def read_header(self):
        if self.peek() == "(":
            self.next()
            kind = bus = None
            while True:
                token = self.next()
                if token == ")":
                    break
                if token in ("input", "output", "inout"):
                    kind, bus = token, None
                elif token == "[":
                    self.position -= 1
                    bus = self.read_range()
                elif token != "," and token not in ("wire", "reg", "logic", "signed"):
                    self.declare(kind, net_name(token), bus)
        self.expect(";")

    def declare(self, kind, name, bus):
        if bus:
            self.ranges[name] = bus
        if kind == "input":
            self.inputs += self.bits(name)
        elif kind == "output":
            self.outputs += self.bits(name)

    def read_range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def read_expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets += self.read_expression()
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise NetlistError("expected ',' or '}' in a concatenation, found '%s'" % token)
        if "'" in token:
            return ["'" + token] * constant_width(token)
        if token[0].isdigit():
            raise NetlistError("unsized constant %s in a connection" % token)
        name = net_name(token)
        if self.peek() != "[":
            return self.bits(name)
        self.next()
        first = int(self.next())
        token = self.next()
        if token == "]":
            return ["%s[%d]" % (name, first)]
        if token != ":":
            raise NetlistError("unexpected '%s' in a bit select of %s" % (token, name))
        last = int(self.next())
        self.expect("]")
        step = -1 if first >= last else 1
        return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]

    def read_declaration(self, kind):
        bus = self.read_range() if self.peek() == "[" else None
        while True:
            name = net_name(self.next())
            self.declare(kind, name, bus)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError("unexpected '%s' in the declaration of %s" % (token, name))

    def read_assign(self):
        while True:
            left = self.read_expression()
            self.expect("=")
            right = self.read_expression()
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d bits at %s" % (len(left), len(right), left[0]))
            self.assigns += zip(left, right)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError("unexpected '%s' after assign to %s" % (token, left[0]))

    def read_instance(self, cell):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = net_name(self.next())
        self.expect("(")
        connections = {}
        if self.peek() != ")":
            while True:
                if self.next() != ".":
                    raise NetlistError("instance %s connects by position" % name)
                pin = self.next()
                self.expect("(")
                connections[pin] = [] if self.peek() == ")" else self.read_expression()
                self.expect(")")
                if self.peek() != ",":
                    break
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, connections))

    def read_body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                self.read_declaration(token)
            elif token == "assign":
                self.read_assign()
            elif token in SKIPPED:
                self.skip_statement()
            else:
                self.read_instance(token)


# CONNECTIVITY
class Design:
    def __init__(self, netlist, models):
        self.drivers = {}
        self.cells = {}
        for bit in netlist.inputs:
            self.add_driver(bit, ("input", bit))
        for left, right in netlist.assigns:
            self.add_driver(left, ("assign", right))
        missing = set()
        for cell, name, connections in netlist.instances:
            if cell not in models:
                missing.add(cell)
                continue
            inputs, outputs = models[cell]
            self.cells[name] = (cell, connections, inputs)
            for pin in outputs:
                for bit in connections.get(pin, []):
                    self.add_driver(bit, ("cell", name, pin))
        if missing:
            raise NetlistError("no model for %s" % ", ".join(sorted(missing)))
        self.enable_memo = {}

    def add_driver(self, bit, driver):
        self.drivers.setdefault(bit, []).append(driver)

    def driver(self, bit):
        found = self.drivers.get(bit, [])
        if not found:
            raise ChainFault("net %s has no driver" % bit)
        if len(found) > 1:
            raise ChainFault("net %s has %d drivers" % (bit, len(found)))
        return found[0]

    def pin(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        if len(bits) != 1:
            raise ChainFault("pin %s of %s is not connected" % (pin, name))
        return bits[0]

    def is_scan_enable(self, bit):
        # Follows buffers, inverters and assigns only, in either polarity.
        start = bit
        seen = set()
        while bit not in self.enable_memo and bit not in seen:
            seen.add(bit)
            found = self.drivers.get(bit, [])
            if len(found) != 1:
                break
            driver = found[0]
            if driver[0] == "input":
                self.enable_memo[bit] = bit == SCAN_ENABLE
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell, connections, inputs = self.cells[driver[1]]
            if len(inputs) != 1 or len(connections.get(inputs[0], [])) != 1:
                break
            bit = connections[inputs[0]][0]
        result = self.enable_memo.get(bit, False)
        self.enable_memo[start] = result
        return result

    def trace_back(self, bit, sink, seen_nets):
        # Walks from a net back through buffers, inverters, assigns and scan_en gates to the
        # flop or input port that drives it.
        while True:
            if bit.startswith("'"):
                raise ChainFault("%s is tied to %s" % (sink, bit[1:]))
            if bit in seen_nets:
                raise ChainFault("loop through net %s" % bit)
            seen_nets.add(bit)
            driver = self.driver(bit)
            if driver[0] == "input":
                return driver
            if driver[0] == "assign":
                sink = "net " + bit
                bit = driver[1]
                continue
            name = driver[1]
            cell, connections, inputs = self.cells[name]
            if SCAN_FLOP.match(cell):
                return driver
            if len(inputs) == 2:
                inputs = [pin for pin in inputs if not self.is_scan_enable(self.pin(name, pin))]
            if len(inputs) == 1:
                sink = "%s of %s" % (inputs[0], name)
                bit = self.pin(name, inputs[0])
                continue
            raise ChainFault("net %s is driven by %s (%s), not by a scan flop, buffer or scan_en gate"
                             % (bit, name, cell))

    def trace(self, index, owners):
        flops = []
        seen_nets = set()
        bit = "%s[%d]" % (SCAN_OUT, index)
        sink = "output " + bit
        while True:
            driver = self.trace_back(bit, sink, seen_nets)
            if driver[0] == "input":
                if driver[1] != "%s[%d]" % (SCAN_IN, index):
                    raise ChainFault("the chain starts at input %s" % driver[1])
                if not flops:
                    raise ChainFault("no scan flop between %s[%d] and %s[%d]" % (SCAN_IN, index, SCAN_OUT, index))
                return flops
            name = driver[1]
            if name in owners:
                if owners[name] == index:
                    raise ChainFault("loop through flop %s" % name)
                raise ChainFault("flop %s is on chain %d too" % (name, owners[name]))
            owners[name] = index
            flops.append(name)
            sink = "SI of " + name
            bit = self.pin(name, "SI")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        netlist = Netlist(arguments.netlist, arguments.top)
        design = Design(netlist, models)
    except (NetlistError, OSError, ValueError) as error:
        print("trace: cannot read %s: %s" % (arguments.netlist, error))
        return 2

    chains = sorted(int(bit[len(SCAN_OUT) + 1:-1]) for bit in netlist.outputs
                    if re.fullmatch(r"%s\[\d+\]" % SCAN_OUT, bit))
    if chains != list(range(len(chains))) or not chains:
        print("trace: %s has no scan_out bus from bit 0 up" % arguments.netlist)
        return 2

    owners = {}
    lengths = {}
    faults = 0
    for index in chains:
        try:
            lengths[index] = len(design.trace(index, owners))
            print("trace: chain %d, %d flops" % (index, lengths[index]))
        except ChainFault as fault:
            print("FAIL chain %d: %s" % (index, fault))
            faults += 1

    scan_flops = sum(1 for cell, _, _ in design.cells.values() if SCAN_FLOP.match(cell))
    print("trace: %d scan flops, %d of them on no chain" % (scan_flops, scan_flops - len(owners)))
    if scan_flops != len(owners):
        print("FAIL chains: %d scan flops are on no chain" % (scan_flops - len(owners)))
        faults += 1
    if faults:
        return 1

    with open(arguments.output, "w") as output:
        for index in chains:
            output.write("chain %d %d\n" % (index, lengths[index]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
