#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Limits in ps, against the block as signed off. The min and max libraries are set to the
# block's derated figures at the reference load, so the chip keeps no margin of its own for the
# copies. TOLERANCE bounds the models' optimism. PESSIMISM bounds their pessimism, which costs the
# chip slack but never hides a miss, so it is twice TOLERANCE.
TOLERANCE = 5.0
PESSIMISM = 10.0
# out_type[0] is tied low, since the types in use are 0 and 2, so it has no arc. In func each
# scan_out is the AND of its chain's end with scan_en, which func holds at 0.
CONSTANT_PORTS = {"out_type[0]"}
FUNC_CONSTANT_PORTS = {"scan_out[%d]" % chain for chain in range(8)}
FLAGS = {"in_line_end": "input flags", "in_stripe_start": "input flags", "in_stripe_end": "input flags",
         "out_line_end": "output flags", "out_stripe_start": "output flags", "out_stripe_end": "output flags"}
ORDER = ["in_data", "in_type", "input flags", "in_valid", "out_ready", "in_ready", "out_data", "out_type",
         "output flags", "out_valid", "scan_in", "scan_out"]
FIGURES = {("max", "input"): "setup", ("min", "input"): "hold", ("max", "output"): "clock to output, late",
           ("min", "output"): "clock to output, early"}


class CheckError(Exception):
    pass


def read_table(path, views):
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    header = {}
    rows = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            words = line[1:].split()
            header.update(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in views or fields[2] not in ("input", "output") \
                or fields[3] not in ("max", "min"):
            raise CheckError("%s line %d: cannot read '%s'" % (path, number, line))
        view, port, direction, delay, slack, far, macro, budget = fields
        rows[(view, port, delay)] = {"direction": direction, "slack": None if slack == "none" else float(slack),
                                     "far": far, "macro": macro == "1", "budget": budget == "1"}
    for key in ("period", "setup_uncertainty", "hold_uncertainty", "mode", "corner"):
        if key not in header:
            raise CheckError("%s has no %s in its header" % (path, key))
    if not rows:
        raise CheckError("%s holds no rows" % path)
    return header, rows


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return FLAGS.get(base, base)


# The figure that a chip engineer reads: setup and hold at an input, clock to output at an
# output, each counted from the clock edge at clk. The model's optimism is its slack less the
# block's, whatever the figure.
def figure(direction, delay, slack, header):
    period = float(header["period"])
    if delay == "max":
        return period - float(header["setup_uncertainty"]) - slack
    hold = float(header["hold_uncertainty"])
    return -slack - hold if direction == "input" else slack + hold


def compare(block_path, model_path, tolerance, pessimism):
    block_header, block = read_table(block_path, ("signed", "nominal"))
    model_header, model = read_table(model_path, ("model",))
    for key in ("period", "setup_uncertainty", "hold_uncertainty", "mode", "corner"):
        if block_header[key] != model_header[key]:
            raise CheckError("the block and model tables differ in %s" % key)

    constant = CONSTANT_PORTS | (FUNC_CONSTANT_PORTS if block_header["mode"] == "func" else set())
    worst = {}
    misses = {}

    def miss(kind, port, delay, amount=None):
        entry = misses.setdefault((kind, group_of(port), delay), [0, port, amount])
        entry[0] += 1
        if amount is not None and (entry[2] is None or abs(amount) > abs(entry[2])):
            entry[1:] = [port, amount]

    for (view, port, delay), signed in sorted(block.items()):
        if view != "signed":
            continue
        nominal = block.get(("nominal", port, delay))
        mine = model.get(("model", port, delay))
        if nominal is None or mine is None:
            miss("unlisted", port, delay)
            continue
        if signed["slack"] is None:
            if signed["budget"] and port not in constant:
                miss("untimed", port, delay)
            if mine["slack"] is not None:
                miss("model only", port, delay)
            continue
        if mine["slack"] is None:
            miss("no model arc", port, delay)
            continue
        optimism = mine["slack"] - signed["slack"]
        error = mine["slack"] - nominal["slack"]
        direction = signed["direction"]
        # Each group shows its port of least signed-off slack, and its largest optimism and
        # pessimism wherever they fall.
        key = (group_of(port), delay)
        entry = worst.setdefault(key, {"slack": None, "optimism": None, "pessimism": None, "error": 0.0,
                                       "macro": False})
        if entry["slack"] is None or signed["slack"] < entry["slack"]:
            entry.update(slack=signed["slack"], port=port, direction=direction,
                         model=figure(direction, delay, mine["slack"], block_header),
                         block=figure(direction, delay, signed["slack"], block_header),
                         nominal=figure(direction, delay, nominal["slack"], block_header))
        if entry["optimism"] is None or optimism > entry["optimism"]:
            entry.update(optimism=optimism, optimistic_port=port)
        if entry["pessimism"] is None or -optimism > entry["pessimism"]:
            entry.update(pessimism=-optimism, pessimistic_port=port)
        entry["error"] = max(entry["error"], abs(error))
        entry["macro"] = entry["macro"] or signed["macro"] or nominal["macro"]
        if optimism > tolerance:
            miss("optimistic", port, delay, optimism)
        if -optimism > pessimism:
            miss("pessimistic", port, delay, -optimism)
    for (view, port, delay) in model:
        if ("signed", port, delay) not in block:
            miss("unlisted", port, delay)

    # The model's clock tree paths against the signed-off block's earliest and latest register clock.
    latency = {}
    for name, header in (("model", model_header), ("signed", block_header), ("nominal", block_header)):
        for bound in ("early", "late"):
            key = "latency_%s_%s" % (name, bound)
            if key in header:
                latency[(name, bound)] = float(header[key])
    latency_faults = []
    for bound in ("early", "late"):
        if (("model", bound) not in latency) or (("signed", bound) not in latency):
            latency_faults.append("no %s insertion delay in the %s table"
                                  % (bound, "model" if ("model", bound) not in latency else "block"))
        elif abs(latency[("model", bound)] - latency[("signed", bound)]) > tolerance:
            latency_faults.append("the model's %s clock tree path, %.1f ps, differs from the signed-off block's "
                                  "%.1f ps by more than %.0f ps"
                                  % (bound, latency[("model", bound)], latency[("signed", bound)], tolerance))

    texts = {
        "unlisted": "%s: %s rows in one table only",
        "untimed": "%s: a budget in the SDC but no %s path in the block's own timing",
        "model only": "%s: a %s arc in the model but no path in the block",
        "no model arc": "%s: a %s path in the block but no arc in the model",
        "optimistic": "%s: the model's %s figure is optimistic against the signed-off block",
        "pessimistic": "%s: the model's %s figure is pessimistic against the signed-off block",
    }
    faults = []
    for (kind, group, delay), (count, port, amount) in sorted(misses.items()):
        ports = "%s (%d port%s)" % (group, count, "" if count == 1 else "s")
        text = texts[kind] % (ports, delay)
        if amount is not None:
            limit = tolerance if kind == "optimistic" else pessimism
            text += ", worst %s by %.1f ps (limit %.0f ps)" % (port, amount, limit)
        elif count > 1 or port != group:
            text += ", such as %s" % port
        faults.append(text)
    return block_header, worst, latency, faults + latency_faults


def positive(value):
    return value if value > 0 else 0.0


def print_table(header, worst, latency):
    print("views_timing: %s mode at the %s corner, ps, counted from the clock edge at clk"
          % (header["mode"], header["corner"]))
    print("  %-13s %-23s %-17s %8s %8s %8s %9s %10s %8s" % ("ports", "figure", "worst port", "model", "block",
                                                            "nominal", "optimism", "pessimism", "|error|"))
    keys = sorted(worst, key=lambda key: (ORDER.index(key[0]) if key[0] in ORDER else len(ORDER), key[0], key[1]))
    for key in keys:
        entry = worst[key]
        print("  %-13s %-23s %-17s %8.1f %8.1f %8.1f %9.1f %10.1f %8.1f%s" % (
            key[0], FIGURES[(key[1], entry["direction"])], entry["port"], entry["model"], entry["block"],
            entry["nominal"], positive(entry["optimism"]), positive(entry["pessimism"]), entry["error"],
            "  estimate (macro)" if entry["macro"] else ""))
    if all((view, bound) in latency for view in ("model", "signed", "nominal") for bound in ("early", "late")):
        print("views_timing: rising clock at the registers, ps: model %.1f to %.1f, block %.1f to %.1f as signed off "
              "and %.1f to %.1f without derates" % tuple(latency[(view, bound)] for view in ("model", "signed", "nominal")
                                                         for bound in ("early", "late")))
    if keys:
        optimistic = max(keys, key=lambda key: worst[key]["optimism"])
        pessimistic = max(keys, key=lambda key: worst[key]["pessimism"])
        print("views_timing: largest optimism %.1f ps (%s, %s) and largest pessimism %.1f ps (%s, %s) against the "
              "signed-off block; %.1f ps at most from the block without derates"
              % (positive(worst[optimistic]["optimism"]), worst[optimistic]["optimistic_port"], optimistic[1],
                 positive(worst[pessimistic]["pessimism"]), worst[pessimistic]["pessimistic_port"], pessimistic[1],
                 max(worst[key]["error"] for key in keys)))


def main():
    parser = argparse.ArgumentParser(description="Port timing of the dbf model against the block")
    parser.add_argument("block", help="table of timing.tcl on the block")
    parser.add_argument("model", help="table of timing.tcl on the model")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--pessimism", type=float, default=PESSIMISM)
    arguments = parser.parse_args()
    try:
        header, worst, latency, faults = compare(arguments.block, arguments.model, arguments.tolerance,
                                                 arguments.pessimism)
    except (CheckError, OSError, ValueError) as error:
        print("views_timing: FAIL, cannot run: %s" % error)
        return 1
    print_table(header, worst, latency)
    if not worst:
        faults.append("no port is timed in both the block and the model")
    for fault in faults:
        print("views_timing: FAIL, %s" % fault)
    if faults:
        return 1
    print("views_timing: PASS, every budgeted port timed in both, at most %.0f ps optimistic and %.0f ps "
          "pessimistic against the signed-off block" % (arguments.tolerance, arguments.pessimism))
    return 0


if __name__ == "__main__":
    sys.exit(main())
