#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

# setup is signed off at SS (and TT when it is run), hold at every corner
SETUP_CORNERS = {"SS", "TT"}

RESULT = {
    "annotation": re.compile(r"RESULT annotation (\S+) (\S+) (\d+) (\d+)$"),
    "registers": re.compile(r"RESULT registers (\S+) (\S+) (\d+) (\d+)$"),
    "skew": re.compile(r"RESULT skew (\S+) (\S+) (-?[\d.]+) (\S+) (\S+)$"),
    "slack": re.compile(r"RESULT slack (\S+) (\S+) (-?[\d.]+|INF|-INF) (-?[\d.]+|INF|-INF)$"),
}
TOOL_ERROR = re.compile(r"^(Error|\[ERROR)")


class Unmeasured(Exception):
    pass


def session(args, mode, corner, sdc):
    """One sta run with one mode and one corner loaded; its RESULT lines by kind."""
    log = args.out / f"{args.section}.{mode}.{corner}.log"
    environment = os.environ | {
        "SECTION": args.section, "MODE": mode, "CORNER": corner, "OUT_DIR": str(args.out / "liberty" / f"{mode}.{corner}"),
        "TILES": str(args.tiles), "SDC": " ".join(sdc),
        "TILE_NETLIST": str(args.tile / "layout" / "final.v"), "TOP_NETLIST": str(args.top / "layout" / "final.v"),
        "TILE_SPEF": str(args.tile / "parasitics" / f"{corner}.spef"),
        "TOP_SPEF": str(args.top / "parasitics" / f"{corner}.spef"),
    }
    command = ["sta", "-threads", str(args.threads), "-no_splash", "-exit", str(args.script)]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Unmeasured(f"{mode} {corner}: time-out after {args.timeout:g} s; see {log}")

    found = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if TOOL_ERROR.match(line):
            raise Unmeasured(f"{mode} {corner}: {line.strip()}; see {log}")
        if not line.startswith("RESULT "):
            continue
        kind = line.split()[1]
        match = RESULT.get(kind) and RESULT[kind].match(line)
        if not match or match[1] != mode or match[2] != corner or kind in found:
            raise Unmeasured(f"{mode} {corner}: unparsed line {number} of {log}: {line}")
        found[kind] = match.groups()[2:]
    if status != 0:
        raise Unmeasured(f"{mode} {corner}: sta stopped with status {status}; see {log}")
    needed = {"annotation", "registers", "skew" if args.section == "skew" else "slack"}
    if missing := sorted(needed - found.keys()):
        raise Unmeasured(f"{mode} {corner}: no {', '.join(missing)} result; see {log}")

    unannotated, partial = map(int, found["annotation"])
    registers, unclocked = map(int, found["registers"])
    if unannotated or partial:
        raise Unmeasured(f"{mode} {corner}: {unannotated} unannotated and {partial} partly annotated drivers; see {log}")
    if not registers or unclocked:
        raise Unmeasured(f"{mode} {corner}: {unclocked} of {registers} register clock pins unclocked; see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("section", choices=["skew", "timing"])
    parser.add_argument("--tile", type=Path, required=True, help="signoff output folder of spray_tile")
    parser.add_argument("--top", type=Path, required=True, help="signoff output folder of spray_top")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--script", type=Path, default=Path(__file__).with_name("check_flat.tcl"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    modes = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        modes.setdefault(mode, []).append(path)
    if args.section == "skew":
        modes = {mode: files for mode, files in modes.items() if mode == "func"}
    name, limit = ("skew", "100ps") if args.section == "skew" else ("flat-timing", "0ps")

    figures = []
    try:
        if not modes:
            raise Unmeasured("no SDC for mode func")
        runs = [(mode, corner, files) for mode, files in modes.items() for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(session, args, mode, corner, files) for mode, corner, files in runs]
        for (mode, corner, files), future in zip(runs, futures):
            found = future.result()
            if args.section == "skew":
                skew, earliest, latest = found["skew"]
                figures.append(float(skew))
                print(f"{name}: {mode} {corner} {float(skew):.1f} ps, earliest {earliest}, latest {latest}")
                continue
            setup, hold = (float(value) for value in found["slack"])
            if abs(setup) == float("inf") or abs(hold) == float("inf"):
                raise Unmeasured(f"{mode} {corner}: no timed path (setup {setup}, hold {hold})")
            judged = [hold] + [setup] * (corner in SETUP_CORNERS)
            figures.append(min(judged))
            print(f"{name}: {mode} {corner} setup {setup:.1f} ps{'' if corner in SETUP_CORNERS else ' (not judged)'}, "
                  f"hold {hold:.1f} ps")
    except Unmeasured as problem:
        print(f"{name}: {problem}")
        print(f"CHECK {name} FAIL none {limit}")
        return 1

    if args.section == "skew":
        worst = max(figures)
        ok = worst <= 100.0
    else:
        worst = min(figures)
        ok = worst >= 0.0
    print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {worst:.1f}ps {limit}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
