#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# no bytecode cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
OWN_CELLS = "tb/scan_shift_cells.v"
CLOCKS = {"clk_core", "tm_clk"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def cell_library(netlists, out):
    # the kit ships RVT models only, so every file is renamed for each Vt in use
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    vts = set()
    for path in netlists:
        with open(path) as handle:
            vts |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", handle.read()))
    files = []
    os.makedirs(out, exist_ok=True)
    sources = [os.path.join(kit, name) for name in KIT_FILES] + [OWN_CELLS]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"no cell models at {source}")
        with open(source) as handle:
            text = handle.read()
        for vt in sorted(vts):
            # the kit guards its primitives with defines, so each copy may carry them again
            target = os.path.join(out, f"{vt}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(target)
    return files


def dut_instance(module):
    lines = []
    for port in module.ports:
        direction = module.direction[port]
        if port in CLOCKS:
            net = "clk"
        elif port in ("scan_en", "scan_in", "scan_out"):
            net = port
        elif direction == "input":
            net = "'0"
        else:
            net = ""
        lines.append(f"    .{port}({net})")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="netlist of spray_tile, for a top level")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")

    # chains in the netlist
    try:
        modules = scan_netlist.parse(args.netlist)
        if len(modules) != 1:
            fail(f"{args.netlist} holds {len(modules)} modules, not one")
        (top,) = modules.values()
        library, tile_records = {}, None
        if args.tile_netlist:
            tiles = scan_netlist.parse(args.tile_netlist)
            if "spray_tile" not in tiles:
                fail(f"{args.tile_netlist} has no module spray_tile")
            library = tiles
            tile_module = tiles["spray_tile"]
            tile_width = len(tile_module.bits("scan_out"))
            tile_records, _, tile_off, _, _ = scan_netlist.trace(tile_module, {}, tile_width)
            for record in tile_records:
                if record["error"]:
                    fail(f"tile chain {record['chain']}: {record['error']}")
            if tile_off:
                fail(f"{len(tile_off)} tile flops on no chain, such as {tile_off[0]}")
        records, flops, off_chain, tile_names, used = scan_netlist.trace(
            top, library, args.chains, tile_records)
    except scan_netlist.NetlistError as error:
        fail(str(error))

    print(f"netlist {args.netlist}: {top.name}, {len(flops)} scan flops of its own")
    problems = []
    for record in records:
        tiles = "".join(f", {name} chain {inner} ({count} flops)"
                        for name, inner, count, _ in record["tiles"])
        state = record["error"] or "traced"
        print(f"chain {record['chain']}: {record['flops']} flops, {record['inverters']} inverters, "
              f"{record['buffers']} buffers{tiles}: {state}")
        if record["error"]:
            problems.append(f"chain {record['chain']} {record['error']}")
        elif tile_records is not None:
            # chains 8t to 8t + 7 pass through tile t, and the rest are the top's own
            tile_width = len(tile_records)
            expected = ([f"u_tile{record['chain'] // tile_width}"]
                        if record["chain"] < tile_width * len(tile_names) else [])
            passed = [name for name, _, _, _ in record["tiles"]]
            if passed != expected:
                problems.append(f"chain {record['chain']} passes {passed or 'no tile'}, "
                                f"not {expected or 'no tile'}")
    if off_chain:
        problems.append(f"{len(off_chain)} flops on no chain, such as {off_chain[0]}")
    for name in tile_names:
        count = sum(1 for tile, _ in used if tile == name)
        if tile_records is not None and count != len(tile_records):
            problems.append(f"{name}: {count} of its {len(tile_records)} chains reach the top ports")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        fail(f"{len(problems)} problems in the chain trace")

    # testbench inputs
    with open(os.path.join(args.out, "scan_shift_chains.svh"), "w") as handle:
        lengths = ", ".join(f"16'd{record['flops']}" for record in reversed(records))
        inverted = "".join(str((record["flops"] + record["inverters"]) % 2) for record in reversed(records))
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam logic [CHAINS-1:0] INVERTED = {args.chains}'b{inverted};\n")
    with open(os.path.join(args.out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(dut_instance(top))

    # build and run
    cells = cell_library(netlists, os.path.join(args.out, "cells"))
    binary = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", args.out, "-o", binary,
                       "tb/scan_shift_tb.sv"] + netlists + cells
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        fail("Icarus Verilog is not on the path")
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print(open(os.path.join(args.out, "compile.log")).read()[-3000:])
        fail("iverilog could not build the testbench")
    built = time.time()

    run_log = os.path.join(args.out, "run.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {args.timeout} s")
    finished = time.time()
    output = open(run_log).read()
    print(output, end="")
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")

    passed = len(re.findall(r"^PASS  chain ", output, re.M))
    lines = output.splitlines()
    if result.returncode or "SCAN SHIFT PASS" not in lines or "SCAN SHIFT FAIL" in lines:
        fail("the simulation did not pass")
    if passed != args.chains:
        fail(f"{passed} of {args.chains} chains passed")
    print(f"SCAN SHIFT PASS: {args.chains} chains of {top.name}")


if __name__ == "__main__":
    main()
