#!/usr/bin/env python3
"""Sample the machine's memory and its large processes, then sum them by sign-off check."""
import argparse
import os
import re
import sys
import time


# SAMPLING

def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0])
    used = values["MemTotal"] - values["MemAvailable"]
    swap = values["SwapTotal"] - values["SwapFree"]
    return used // 1024, swap // 1024


def processes(floor_mb):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as handle:
                status = handle.read()
            rss = re.search(r"^VmRSS:\s+(\d+)", status, re.M)
            if not rss or int(rss.group(1)) // 1024 < floor_mb:
                continue
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            cwd = os.readlink(f"/proc/{entry}/cwd")
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        found.append((int(entry), int(rss.group(1)) // 1024, cwd, command[:300]))
    return found


def sample(out, period, floor_mb, until_pid):
    with open(out, "a") as log:
        while until_pid is None or os.path.exists(f"/proc/{until_pid}"):
            stamp = time.strftime("%H:%M:%S", time.gmtime())
            used, swap = meminfo()
            log.write(f"M {stamp} used_mb={used} swap_mb={swap}\n")
            for pid, rss, cwd, command in processes(floor_mb):
                log.write(f"P {stamp} {pid} {rss} {cwd}\t{command}\n")
            log.flush()
            time.sleep(period)


# SUMMARY
# A process belongs to the sign-off check whose folder its working directory or command names,
# else to the own check or flow step that its command names, else to "other".

OWN = [("scan_shift", "scan_shift"), ("fourstate", "fourstate"), ("vt_mix", "vt_mix"),
       ("views_check", "scripts/views"), ("floorplan", "check_floorplan"), ("formal", "sby")]


def owner(cwd, command, signoff_out):
    for text in (cwd, command):
        match = re.search(re.escape(signoff_out.rstrip("/")) + r"/([A-Za-z_]+)", text)
        if match:
            return "signoff:" + match.group(1)
    for name, key in OWN:
        if key in command or key in cwd:
            return name
    if "signoff" in command:
        return "signoff:main"
    return "other"


def summarize(log_path, signoff_out):
    peak_used = (0, "", 0)
    peak_swap = (0, "")
    by_owner = {}
    current = {}
    stamp = None

    def close():
        for name, total in current.items():
            if total > by_owner.get(name, (0, ""))[0]:
                by_owner[name] = (total, stamp)

    with open(log_path) as handle:
        for line in handle:
            if line.startswith("M "):
                close()
                current = {}
                _, stamp, used, swap = line.split()
                used = int(used.split("=")[1])
                swap = int(swap.split("=")[1])
                if used + swap > peak_used[0] + peak_used[2]:
                    peak_used = (used, stamp, swap)
                if swap > peak_swap[0]:
                    peak_swap = (swap, stamp)
            elif line.startswith("P "):
                head, command = line.rstrip("\n").split("\t", 1)
                _, _, _, rss, cwd = head.split(" ", 4)
                name = owner(cwd, command, signoff_out)
                current[name] = current.get(name, 0) + int(rss)
    close()
    if stamp is None:
        print("sample_tree: no samples in " + log_path, file=sys.stderr)
        return 1
    print(f"machine peak used+swap {peak_used[0] + peak_used[2]} MiB at {peak_used[1]} "
          f"(used {peak_used[0]}, swap {peak_used[2]}); peak swap {peak_swap[0]} MiB")
    for name, (total, when) in sorted(by_owner.items(), key=lambda item: -item[1][0]):
        print(f"{name:28s} {total:7d} MiB at {when}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--sample", action="store_true", help="append samples until --until ends")
    parser.add_argument("--until", type=int, help="process id whose end stops sampling")
    parser.add_argument("--period", type=float, default=2.0)
    parser.add_argument("--floor", type=int, default=50, help="smallest process listed, MiB")
    parser.add_argument("--signoff-out", default="build/signoff/dbf")
    args = parser.parse_args()
    if args.sample:
        sample(args.log, args.period, args.floor, args.until)
        return 0
    return summarize(args.log, os.path.abspath(args.signoff_out))


if __name__ == "__main__":
    sys.exit(main())
