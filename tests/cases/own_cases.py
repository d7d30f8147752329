#!/usr/bin/env python3
# A two-tile toy of the block, written as sign-off output folders (layout/final.v,
# parasitics/CORNER.spef, ir/NET.voltage.csv) in the formats that OpenROAD writes. Each bad
# case differs from its good one in one figure.

import sys
from pathlib import Path

TILE = """module spray_tile (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire clk_buf;
 wire mid;
 wire mid_n;
 wire q_n;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core),
    .Y(clk_buf));
 SDFHx1_ASAP7_75t_R \\first$_DFF_P_  (.CLK(clk_buf),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(mid_n));
 INVx1_ASAP7_75t_SL inv (.A(mid_n),
    .Y(mid));
 SDFHx1_ASAP7_75t_R second (.CLK(clk_buf),
    .D(mid),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q_n));
 INVx1_ASAP7_75t_R out_inv (.A(q_n),
    .Y(q));
endmodule
"""

TOP = """module spray_top (clk_core,
    tm_clk,
    d,
    q,
    cb_out);
 input clk_core;
 input tm_clk;
 input d;
 output q;
 output cb_out;

 wire clk_top;
 wire tm_top;
 wire src_n;
 wire top_n;
 wire cb_n;
 wire [2:0] chain;

 BUFx4_ASAP7_75t_R clkbuf_top (.A(clk_core),
    .Y(clk_top));
 BUFx4_ASAP7_75t_R clkbuf_tm (.A(tm_clk),
    .Y(tm_top));
 SDFHx1_ASAP7_75t_R src_reg (.CLK(clk_top),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(src_n));
 INVx1_ASAP7_75t_R src_inv (.A(src_n),
    .Y(chain[0]));
 spray_tile u_tile0 (.clk_core(clk_top),
    .d(chain[0]),
    .q(chain[1]));
 spray_tile u_tile1 (.clk_core(clk_top),
    .d(chain[1]),
    .q(chain[2]));
 SDFHx1_ASAP7_75t_R top_reg (.CLK(clk_top),
    .D(chain[2]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(top_n));
 INVx1_ASAP7_75t_R out_inv (.A(top_n),
    .Y(q));
 SDFHx1_ASAP7_75t_R cb_reg (.CLK(tm_top),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(cb_n));
 INVx1_ASAP7_75t_R cb_inv (.A(cb_n),
    .Y(cb_out));
endmodule
"""

SPEF_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "hand-made"
*VENDOR "none"
*PROGRAM "own_cases.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER {divider}
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

SDC = """create_clock -name clk_core -period {period} [get_ports clk_core]
create_clock -name tm_clk -period {period} [get_ports tm_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports q]
set_output_delay -clock tm_clk 100 [get_ports cb_out]
set_load 4 [all_outputs]
"""


def spef_net(name, driver, loads, capacitance):
    """A net whose driver reaches each load through 20 ohm, its capacitance shared among its nodes."""
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {capacitance:g}", "*CONN"]
    lines += [f"{'*P' if ':' not in node else '*I'} {node} {way}" for node, way in nodes]
    lines.append("*CAP")
    lines += [f"{index} {node} {capacitance / len(nodes):.4f}" for index, (node, _) in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [f"{index} {driver[0]} {node} 20" for index, (node, _) in enumerate(loads, 1)]
    lines.append("*END\n")
    return "\n".join(lines)


def tile_spef(clock_capacitance):
    # The flop's name holds no slash, so the divider stays /. The | divider is tried by the top.
    nets = [
        ("clk_core", ("clk_core", "I"), [("clkbuf_0:A", "I")], 0.4),
        ("clk_buf", ("clkbuf_0:Y", "O"), [("first\\$_DFF_P_:CLK", "I"), ("second:CLK", "I")], clock_capacitance),
        ("d", ("d", "I"), [("first\\$_DFF_P_:D", "I")], 0.3),
        ("mid_n", ("first\\$_DFF_P_:QN", "O"), [("inv:A", "I")], 0.3),
        ("mid", ("inv:Y", "O"), [("second:D", "I")], 0.3),
        ("q_n", ("second:QN", "O"), [("out_inv:A", "I")], 0.3),
        ("q", ("out_inv:Y", "O"), [("q", "O")], 0.3),
    ]
    return SPEF_HEAD.format(design="spray_tile", divider="/") + "\n".join(spef_net(*net) for net in nets)


def top_spef(left_out=()):
    nets = [
        ("clk_core", ("clk_core", "I"), [("clkbuf_top:A", "I")], 0.4),
        ("clk_top", ("clkbuf_top:Y", "O"), [("src_reg:CLK", "I"), ("u_tile0:clk_core", "I"),
                                            ("u_tile1:clk_core", "I"), ("top_reg:CLK", "I")], 1.2),
        ("tm_clk", ("tm_clk", "I"), [("clkbuf_tm:A", "I")], 0.4),
        ("tm_top", ("clkbuf_tm:Y", "O"), [("cb_reg:CLK", "I")], 0.4),
        ("d", ("d", "I"), [("src_reg:D", "I"), ("cb_reg:D", "I")], 0.5),
        ("src_n", ("src_reg:QN", "O"), [("src_inv:A", "I")], 0.3),
        ("chain[0]", ("src_inv:Y", "O"), [("u_tile0:d", "I")], 0.5),
        ("chain[1]", ("u_tile0:q", "O"), [("u_tile1:d", "I")], 0.5),
        ("chain[2]", ("u_tile1:q", "O"), [("top_reg:D", "I")], 0.5),
        ("top_n", ("top_reg:QN", "O"), [("out_inv:A", "I")], 0.3),
        ("q", ("out_inv:Y", "O"), [("q", "O")], 0.3),
        ("cb_n", ("cb_reg:QN", "O"), [("cb_inv:A", "I")], 0.3),
        ("cb_out", ("cb_inv:Y", "O"), [("cb_out", "O")], 0.3),
    ]
    nets = [net for net in nets if net[0] not in left_out]
    return SPEF_HEAD.format(design="spray_top", divider="|") + "\n".join(spef_net(*net) for net in nets)


def voltage_file(rows):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"{name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')},{terminal},M1,{x:.4f},{y:.4f},{volts:.6f}"
              for name, terminal, x, y, volts in rows]
    return "\n".join(lines) + "\n"


def ir_files(folder, drops, supply=0.7):
    """Voltage files in which each instance's supply loses, and its ground gains, half of its drop in %."""
    for net in ("VDD", "VSS"):
        rows = []
        for index, (name, percent) in enumerate(drops.items()):
            half = supply * percent / 200
            rows.append((name, net, 1.0 + index, 2.0, supply - half if net == "VDD" else half))
        write(folder / "ir" / f"{net}.voltage.csv", voltage_file(rows))


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    root = Path(sys.argv[1])

    # flat timing and skew: the bad tile has 60 fF on its clock net
    for case, clock_capacitance in (("good", 1.0), ("bad", 60.0)):
        folder = root / "flat" / case
        write(folder / "spray_tile" / "layout" / "final.v", TILE)
        write(folder / "spray_top" / "layout" / "final.v", TOP)
        for corner in ("SS", "FF"):
            write(folder / "spray_tile" / "parasitics" / f"{corner}.spef", tile_spef(clock_capacitance))
            write(folder / "spray_top" / "parasitics" / f"{corner}.spef", top_spef())
    # the unannotated top's parasitics leave out the net between the two tiles, whose
    # drivers are then partly annotated
    folder = root / "flat" / "unannotated"
    write(folder / "spray_tile" / "layout" / "final.v", TILE)
    write(folder / "spray_top" / "layout" / "final.v", TOP)
    for corner in ("SS", "FF"):
        write(folder / "spray_tile" / "parasitics" / f"{corner}.spef", tile_spef(1.0))
        write(folder / "spray_top" / "parasitics" / f"{corner}.spef", top_spef(left_out=("chain[1]",)))
    write(root / "flat" / "func.sdc", SDC.format(period=840))
    write(root / "flat" / "shift.sdc", SDC.format(period=10000))

    # clock-cell drop: the bad top loses 1.2% at u_tile1
    for case, at_tile in (("good", 0.7), ("bad", 1.2)):
        folder = root / "ir" / case
        write(folder / "spray_tile" / "layout" / "final.v", TILE)
        write(folder / "spray_top" / "layout" / "final.v", TOP)
        ir_files(folder / "spray_tile", {"clkbuf_0": 0.4, "first$_DFF_P_": 0.5, "inv": 0.3, "second": 0.45,
                                         "out_inv": 0.2})
        ir_files(folder / "spray_top", {"clkbuf_top": 0.6, "clkbuf_tm": 0.5, "src_reg": 0.6, "src_inv": 0.6,
                                        "u_tile0": 0.5, "u_tile1": at_tile, "top_reg": 0.7, "out_inv": 0.7,
                                        "cb_reg": 0.9, "cb_inv": 0.9})

    # a voltage file with an unreadable voltage on its third line
    unparsed = root / "ir" / "unparsed"
    for level in ("spray_tile", "spray_top"):
        for path in (root / "ir" / "good" / level).rglob("*"):
            if path.is_file():
                write(unparsed / path.relative_to(root / "ir" / "good"), path.read_text())
    voltage = unparsed / "spray_tile" / "ir" / "VDD.voltage.csv"
    lines = voltage.read_text().splitlines()
    lines[2] = lines[2].rsplit(",", 1)[0] + ",n/a"
    write(voltage, "\n".join(lines) + "\n")

    # load latency: a bench that would pass 7 cycles
    write(root / "bench" / "bad.log", "\n".join([
        "test load_latency seed 1 quadrant 3 clk_core 0.840 ns tm_clk 0.909 ns",
        "FIGURE load_latency_cycles 7",
        "FIGURE cycles 188",
        "2184 stamped descriptors checked, 105 cells passed, 0 errors",
        "BENCH PASS",
        "",
    ]))
    write(root / "bench" / "unparsed.log", "\n".join([
        "test load_latency seed 1 quadrant 3 clk_core 0.840 ns tm_clk 0.909 ns",
        "FIGURE load_latency_cycles 4",
        "load latency 4 cycles",
        "BENCH PASS",
        "",
    ]))


if __name__ == "__main__":
    main()
