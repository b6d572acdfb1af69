#!/usr/bin/env python3
# Forced defocused-quad count, netlist

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"count_force_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Writes the count-forcing module for a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--register", default="u_eco1_defocus.count_q")
    parser.add_argument("--bits", type=int, default=24)
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    text = args.netlist.read_text()

    # find the register's flops and every net's readers
    flop_name = re.compile(re.escape("\\" + args.register) + r"\[(\d+)\]")
    flops = {}
    readers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
        match = flop_name.match(name)
        if match:
            bit = int(match.group(1))
            if bit in flops:
                fail(f"bit {bit} of {args.register} is held by two cells")
            flops[bit] = (cell, name, pins)
    if sorted(flops) != list(range(args.bits)):
        fail(f"{args.register} has flops for bits {sorted(flops)}, {args.bits} expected")

    # A flop whose D or clock net reaches another register would pass the forced value
    # or edge on to it, so such a netlist is refused.
    names = {name for _, name, _ in flops.values()}
    for bit, (cell, name, pins) in sorted(flops.items()):
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if output is None or "D" not in pins or "CLK" not in pins:
            fail(f"{name} ({cell}) has no D, CLK and Q or QN pins")
        others = [n for n, p in readers[pins["D"]] if n != name and p in ("D", "CLK")]
        if others:
            fail(f"the D net of {name} also feeds {others[0]}")
        clocked = [n for n, p in readers[pins["CLK"]] if p == "CLK" and n not in names]
        if clocked:
            fail(f"the clock net of {name} also clocks {clocked[0]}, which a forced edge would reach")

    # Write the module: it reads the count from the flops, forces each D pin to the
    # target's bit and gives the flops one clock edge of their own while clk is low.
    lines = ["// Forced defocused-quad count, netlist", "", "`timescale 1ns/1ps", "",
             "module wide_count_force;", "", f"  logic [{args.bits - 1}:0] value;", "",
             "  always @(negedge dpr_tb_pkg::clk) begin",
             "    if (dpr_wide_probe_pkg::count_request) begin",
             "      #(dpr_tb_pkg::period_ns / 4.0);"]
    for bit, (cell, name, pins) in sorted(flops.items()):
        invert = "~" if "QN" in pins else ""
        lines.append(f"      value[{bit}] = {invert}{name} .{'QN' if invert else 'Q'};")
    lines += ["      dpr_wide_probe_pkg::count_before = longint'(value);",
              "      dpr_wide_probe_pkg::count_cycle = dpr_tb_pkg::cycle;",
              f"      value = {args.bits}'(dpr_wide_probe_pkg::count_target);"]
    for bit, (cell, name, pins) in sorted(flops.items()):
        lines.append(f"      force {name} .D = value[{bit}];")
    lines.append("      #(dpr_tb_pkg::period_ns / 32.0);")
    for bit, (cell, name, pins) in sorted(flops.items()):
        lines.append(f"      force {name} .CLK = 1'b1;")
    lines.append("      #(dpr_tb_pkg::period_ns / 32.0);")
    for bit, (cell, name, pins) in sorted(flops.items()):
        lines.append(f"      force {name} .CLK = 1'b0;")
    lines.append("      #(dpr_tb_pkg::period_ns / 32.0);")
    for bit, (cell, name, pins) in sorted(flops.items()):
        lines.append(f"      release {name} .CLK;")
        lines.append(f"      release {name} .D;")
    lines += ["      dpr_wide_probe_pkg::count_request = 1'b0;",
              "      dpr_wide_probe_pkg::count_done = 1'b1;",
              "    end", "  end", "", "endmodule", "",
              "bind cottbus_dpr wide_count_force wide_count_force ();", ""]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"count_force_netlist: {args.bits} flops of {args.register} in {args.netlist}")


if __name__ == "__main__":
    main()
