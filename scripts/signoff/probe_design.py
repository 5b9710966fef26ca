# Probe designs for the timing self-tests

import argparse
import os

CELL = {
    "flop": "DFFHQNx1_ASAP7_75t_R",
    "buffer": "BUFx2_ASAP7_75t_R",
    "root": "BUFx4_ASAP7_75t_R",
    "weak": "HB1xp67_ASAP7_75t_R",
    "inverter": "INVx1_ASAP7_75t_R",
}

# Flaws of the bad probe, each aimed at one check.
GOOD = {"engine_root": "root", "root_load_ff": 4.0, "trunk_buffers": 2, "late_flop_buffers": 0,
        "boundary_inverters": 12}
BAD = {"engine_root": "weak", "root_load_ff": 90.0, "trunk_buffers": 45, "late_flop_buffers": 12,
       "boundary_inverters": 240}

ENGINE_FLOPS = 8


def chain(lines, prefix, master, count, source):
    net = source
    for k in range(count):
        output = "%s_%d" % (prefix, k)
        lines.append("  wire %s;" % output)
        lines.append("  %s %s_cell_%d (.A(%s), .Y(%s));" % (CELL[master], prefix, k, net, output))
        net = output
    return net


# write the engine netlist
def engine_netlist(flaws):
    lines = ["module probe_engine (clk, d, q);", "  input clk;", "  input d;", "  output q;",
             "  wire clk_root;"]
    lines.append("  %s u_root (.A(clk), .Y(clk_root));" % CELL[flaws["engine_root"]])
    late_clock = chain(lines, "late_clock", "buffer", flaws["late_flop_buffers"], "clk_root")
    data = "d"
    for k in range(ENGINE_FLOPS):
        output = "stage_%d" % k
        clock = late_clock if k == ENGINE_FLOPS - 1 else "clk_root"
        lines.append("  wire %s;" % output)
        lines.append("  %s flop_%d (.CLK(%s), .D(%s), .QN(%s));" % (CELL["flop"], k, clock, data, output))
        data = chain(lines, "logic_%d" % k, "inverter", 2, output)
    lines.append("  assign q = %s;" % data)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# write the top netlist with four engines
def top_netlist(flaws):
    lines = ["module probe_top (clk, din, dout);", "  input clk;", "  input din;", "  output dout;"]
    trunk = chain(lines, "trunk", "buffer", flaws["trunk_buffers"], "clk")
    lines.append("  wire top_clock, launch, captured;")
    lines.append("  %s u_top_root (.A(%s), .Y(top_clock));" % (CELL["root"], trunk))
    lines.append("  %s launch_flop (.CLK(top_clock), .D(din), .QN(launch));" % CELL["flop"])
    into_engine = chain(lines, "boundary", "inverter", flaws["boundary_inverters"], "launch")
    previous = into_engine
    for k in range(4):
        lines.append("  wire engine_out_%d;" % k)
        lines.append("  probe_engine u_engine%d (.clk(top_clock), .d(%s), .q(engine_out_%d));" % (k, previous, k))
        previous = "engine_out_%d" % k
    lines.append("  %s capture_flop (.CLK(top_clock), .D(%s), .QN(captured));" % (CELL["flop"], previous))
    lines.append("  assign dout = captured;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "%s"
*DATE "0"
*VENDOR "canberra-fec"
*PROGRAM "scripts/signoff/probe_design.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""


# Write one clock net as a star of equal resistors around a single node.
def star_net(net, driver, loads, capacitance):
    lines = ["*D_NET %s %.3f" % (net, capacitance), "*CONN"]
    lines.append(("*P %s I" % driver) if ":" not in driver else ("*I %s O" % driver))
    lines.extend("*I %s I" % load for load in loads)
    lines.append("*CAP")
    lines.append("1 %s:1 %.3f" % (net, capacitance))
    lines.append("*RES")
    lines.append("1 %s %s:1 0.05" % (driver, net))
    for k, load in enumerate(loads):
        lines.append("%d %s:1 %s 0.05" % (k + 2, net, load))
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def engine_spef(flaws):
    loads = ["flop_%d:CLK" % k for k in range(ENGINE_FLOPS - 1)]
    loads.append("late_clock_cell_0:A" if flaws["late_flop_buffers"] else "flop_%d:CLK" % (ENGINE_FLOPS - 1))
    text = SPEF_HEADER % "probe_engine" + "*PORTS\nclk I\nd I\nq O\n\n"
    text += star_net("clk", "clk", ["u_root:A"], 1.0)
    text += star_net("clk_root", "u_root:Y", loads, flaws["root_load_ff"])
    return text


def top_spef(flaws):
    text = SPEF_HEADER % "probe_top" + "*PORTS\nclk I\ndin I\ndout O\n\n"
    loads = ["launch_flop:CLK", "capture_flop:CLK"] + ["u_engine%d:clk" % k for k in range(4)]
    text += star_net("top_clock", "u_top_root:Y", loads, 6.0)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a small two-level probe design for the timing self-tests")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="write the probe with one flaw for each check")
    args = parser.parse_args()
    flaws = BAD if args.bad else GOOD
    os.makedirs(args.out, exist_ok=True)
    files = {
        "probe_engine.v": engine_netlist(flaws),
        "probe_top.v": top_netlist(flaws),
        "probe_engine.spef": engine_spef(flaws),
        "probe_top.spef": top_spef(flaws),
        "probe.sdc": "create_clock -name core_clk -period 1000 [get_ports clk]\nsource %s\n"
                     % os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                    "constraints", "long_life.tcl"),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print("probe design (%s) written to %s" % ("bad" if args.bad else "good", args.out))


if __name__ == "__main__":
    main()
