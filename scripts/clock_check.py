#!/usr/bin/env python3
"""Clock insertion delay, skew, port-register offset and clock slew of a routed layout."""

import argparse
import concurrent.futures
import math
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT_TCL = ROOT / "scripts" / "clock_report.tcl"
MODES = {
    "func": [ROOT / "constraints" / "cottbus_dpr_func.sdc"],
    "shift": [ROOT / "constraints" / "cottbus_dpr_shift.sdc"],
}
CORNERS = ("SS", "TT", "FF")
INSERTION_LIMITS_PS = {"clk": 350.0, "reg_clk": 420.0}
SKEW_LIMIT_PS = 80.0
PORT_OFFSET_LIMIT_PS = 30.0
LISTED = 10


def fail(message):
    print(f"clock_check: error: {message}", file=sys.stderr)
    sys.exit(1)


def name_value(text, option):
    if "=" not in text:
        fail(f"{option} takes NAME=VALUE, not {text}")
    name, value = text.split("=", 1)
    return name, value


def run_report(layout, spef, mode, sdc_files, corner, platform_tcl, free_ports, work):
    """Run one openroad session and return the path of its report."""
    work.mkdir(parents=True, exist_ok=True)
    report = work / "clock_report.txt"
    script = work / "run.tcl"
    script.write_text(
        f"set layout {{{layout}}}\n"
        f"set spef {{{spef}}}\n"
        f"set sdc_files [list {' '.join('{' + str(path) + '}' for path in sdc_files)}]\n"
        f"set mode {mode}\n"
        f"set corner {corner}\n"
        f"set platform_tcl {{{platform_tcl}}}\n"
        f"set report_file {{{report}}}\n"
        f"set free_ports [list {' '.join(free_ports)}]\n"
        f"source {{{REPORT_TCL}}}\n"
    )
    report.unlink(missing_ok=True)
    log = work / "openroad.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=stream,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, report, log


def read_report(path):
    """Parse a clock report into a dict of figures, in ps."""
    data = {"clocks": {}, "registers": {}, "macros": {}, "gates": {}, "gated_macros": {},
            "port_registers": {}, "slews": [],
            "slew_limits": {}, "unclocked": [], "complete": False}
    scale = None
    lines = path.read_text().splitlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "unit_time":
            scale = float(words[1]) / 1e-12
        elif kind == "clock":
            data["clocks"][words[1]] = {"period": float(words[2]), "rise": float(words[3])}
        elif kind in ("register", "macro"):
            data[kind + "s"].setdefault(words[1], {})[words[2]] = float(words[3])
        elif kind == "gate":
            data["gates"].setdefault(words[1], {})[words[2]] = float(words[3])
            data["gated_macros"][words[2]] = words[4]
        elif kind == "port_register":
            data["port_registers"].setdefault(words[2], set()).add(words[1])
        elif kind == "slew":
            clocks = words[3].split(",") if len(words) > 3 else []
            data["slews"].append((words[1], float(words[2]), clocks))
        elif kind == "slew_limit":
            data["slew_limits"][words[1]] = float(words[2])
        elif kind == "unclocked":
            data["unclocked"].append((words[1], words[2].split(",") if len(words) > 2 else ["-"]))
        elif kind == "done":
            data["complete"] = True
    if scale is None:
        scale = 1.0

    # express every time in ps, latencies net of the clock's rising edge
    for table in ("registers", "macros", "gates"):
        for clock, pins in data[table].items():
            rise = data["clocks"].get(clock, {}).get("rise", 0.0)
            for pin in pins:
                pins[pin] = (pins[pin] - rise) * scale
    data["slews"] = [(pin, slew * scale, clocks) for pin, slew, clocks in data["slews"]]
    data["slew_limits"] = {clock: limit * scale for clock, limit in data["slew_limits"].items()}
    return data


def read_spare_flops(path):
    """Return the flops of a spare map, by instance name."""
    if path is None:
        return set()
    if not path.is_file():
        fail(f"no spare map {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",")[:3] != ["cluster", "instance", "master"]:
        fail(f"{path}: no header line cluster,instance,master,...")
    flops = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 8:
            fail(f"{path}: line not understood: {line}")
        if fields[2].startswith(("SDFH", "DFF")):
            flops.add(fields[1])
    print(f"clock_check: {len(flops)} spare flops in {path.name}")
    return flops


def read_used_spares(path):
    """Return the spares that a used list names, by instance name."""
    if not path.is_file():
        fail(f"no used spare list {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",") != ["cluster", "instance", "master", "kind", "function"]:
        fail(f"{path}: no header line cluster,instance,master,kind,function")
    used = set()
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 5:
            fail(f"{path}: line not understood: {line}")
        used.add(fields[1].replace("\\", ""))
    return used


def judge(data, limits, label, corner=None):
    """Print the figures of one mode and corner and return the list of failures."""
    failures = []

    def failed(text):
        failures.append(f"{label}: {text}")
        print(f"  FAIL {text}")

    if not data["complete"]:
        failed("the report is incomplete")
        return failures
    if not data["registers"]:
        failed("no register clock pin found")

    # insertion delay and skew, by clock, with the clock's macro clock pins beside its registers
    means = {}
    for clock in sorted(set(data["registers"]) | set(data["macros"])):
        pins = data["registers"].get(clock, {})
        untimed = sorted(pin for pin, value in pins.items() if not math.isfinite(value))
        if untimed:
            failed(f"{clock}: {len(untimed)} registers have no clock arrival: " + ", ".join(untimed[:LISTED]))
            pins = {pin: value for pin, value in pins.items() if math.isfinite(value)}
            data["registers"][clock] = pins
        if pins:
            values = list(pins.values())
            mean = statistics.fmean(values)
            means[clock] = mean
            latest = max(values)
            skew = latest - min(values)
            limit = limits["insertion"].get(clock)
            print(f"  {clock:8s} {len(values):6d} registers  mean {mean:7.1f}  min {min(values):7.1f}  "
                  f"max {latest:7.1f}  skew {skew:6.1f} ps")
            if limit is None:
                failed(f"{clock}: no insertion limit is set for this clock")
            elif latest > limit:
                worst = sorted(pins.items(), key=lambda item: -item[1])[:LISTED]
                failed(f"{clock}: insertion {latest:.1f} ps over {limit:.0f} ps at " +
                       ", ".join(f"{pin} {value:.1f}" for pin, value in worst if value > limit))
            if skew > limits["skew"]:
                failed(f"{clock}: skew {skew:.1f} ps over {limits['skew']:.0f} ps")

        # clock gates that clock a macro, against the register mean; other gates are listed
        gates = {}
        other_gates = []
        for pin, value in sorted(data["gates"].get(clock, {}).items()):
            macro = data["gated_macros"].get(pin, "-")
            offset = f", {value - means[clock]:+6.1f} ps from the register mean" if clock in means else ""
            if not math.isfinite(value):
                failed(f"{clock}: clock gate {pin} has no clock arrival")
            elif macro == "-":
                other_gates.append(value)
            else:
                print(f"  {clock:8s} macro gate {pin} {value:7.1f} ps{offset}, clocks {macro}")
                gates[pin] = value
        if other_gates:
            print(f"  {clock:8s} {len(other_gates)} other clock gates  min {min(other_gates):7.1f}  "
                  f"max {max(other_gates):7.1f} ps, their registers judged above")

        # macro clock pins against the register mean, and the skew over registers, macro
        # gates and macro clock pins, or registers and macro clock pins alone where the
        # gates' clock pins are tree nodes
        macros = data["macros"].get(clock, {})
        untimed = sorted(pin for pin, value in macros.items() if not math.isfinite(value))
        if untimed:
            failed(f"{clock}: {len(untimed)} macros have no clock arrival: " + ", ".join(untimed[:LISTED]))
        macros = {pin: value for pin, value in macros.items() if math.isfinite(value)}
        if not macros:
            continue
        mean = means.get(clock)
        for pin, value in sorted(macros.items()):
            offset = f", {value - mean:+6.1f} ps from the register mean" if mean is not None else ", no registers"
            print(f"  {clock:8s} macro {pin} {value:7.1f} ps{offset}")
        outside = limits["gates_outside_skew"]
        arrivals = [(value, pin, "macro") for pin, value in macros.items()]
        if not outside:
            arrivals += [(value, pin, "macro gate") for pin, value in gates.items()]
        arrivals += [(value, pin, "register") for pin, value in pins.items()]
        earliest, latest = min(arrivals), max(arrivals)
        skew = latest[0] - earliest[0]
        gate_words = f", {len(gates)} macro gates" if gates and not outside else ""
        print(f"  {clock:8s} {len(pins):6d} registers{gate_words} and {len(macros)} macros  min {earliest[0]:7.1f}  "
              f"max {latest[0]:7.1f}  skew {skew:6.1f} ps")
        if gates and outside:
            first = min((value, pin) for pin, value in gates.items())
            leads = [macros[data["gated_macros"][pin] + "/clk"] - value for pin, value in gates.items()
                     if data["gated_macros"][pin] + "/clk" in macros]
            lead_words = f", {min(leads):.1f} to {max(leads):.1f} ps ahead of their macro clock pins" if leads else ""
            print(f"  {clock:8s} {len(gates)} macro gates beside the skew  min {first[0]:7.1f}  "
                  f"max {max(gates.values()):7.1f} ps, earliest {first[1]} {first[0] - earliest[0]:+.1f} ps from the "
                  f"earliest register or macro pin{lead_words}")
        if skew > limits["skew"]:
            ends = []
            for word, (value, pin, kind) in (("earliest", earliest), ("latest", latest)):
                offset = f" ({value - mean:+.1f} ps from the register mean)" if mean is not None else ""
                ends.append(f"{word} {kind} {pin} {value:.1f} ps{offset}")
            failed(f"{clock}: skew with the macro clock pins {skew:.1f} ps over {limits['skew']:.0f} ps, " +
                   ", ".join(ends))

    # the planned number of macro clock pins and macro clock gates
    if limits["macro_count"] is not None:
        macro_count = sum(len(pins) for pins in data["macros"].values())
        gate_count = sum(1 for pin, macro in data["gated_macros"].items() if macro != "-")
        print(f"  {macro_count} macro clock pins and {gate_count} macro clock gates, {limits['macro_count']} of each planned")
        if macro_count != limits["macro_count"] or gate_count != limits["macro_count"]:
            failed(f"{macro_count} macro clock pins and {gate_count} macro clock gates where "
                   f"{limits['macro_count']} of each are planned")

    # a clock pin tied low passes only on an unused flop of the spare map
    tied_spares = []
    for pin, drivers in data["unclocked"]:
        instance = pin.rsplit("/", 1)[0].replace("\\", "")
        if instance in limits["spare_flops"] and len(drivers) == 1 and drivers[0].startswith("TIELO"):
            tied_spares.append(pin)
        else:
            failed(f"register clock pin {pin} has no clock (driven by {','.join(drivers)})")
    if tied_spares:
        print(f"  {len(tied_spares)} unused spare flops of the map with their clock pin tied low")

    # registers on port paths against their clock's mean
    offsets = []
    for pin, ports in data["port_registers"].items():
        for clock, pins in data["registers"].items():
            if pin in pins:
                offsets.append((abs(pins[pin] - means[clock]), pins[pin] - means[clock], pin, clock, ports))
    offsets.sort(key=lambda item: -item[0])
    if offsets:
        largest = offsets[0]
        print(f"  {len(offsets)} port registers, largest offset {largest[1]:+.1f} ps at {largest[2]} ({largest[3]})")
    over = [item for item in offsets if item[0] > limits["port_offset"]]
    if over:
        failed(f"{len(over)} port registers more than {limits['port_offset']:.0f} ps from their clock's mean: " +
               ", ".join(f"{pin} {offset:+.1f} ({','.join(sorted(ports)[:2])})"
                         for _, offset, pin, _, ports in over[:LISTED]))
    macro_ports = [(pin, clock) for pin in data["port_registers"]
                   for clock, pins in data["macros"].items() if pin in pins]
    for pin, clock in macro_ports:
        print(f"  macro on a port path: {pin} ({clock}), not judged")

    # clock slew at each macro clock pin, against the corner's limit where one is given
    macro_pins = {pin for pins in data["macros"].values() for pin in pins}
    macro_slews = sorted((pin, slew) for pin, slew, _ in data["slews"] if pin in macro_pins)
    slew_limit = limits["macro_slew"].get(corner) if corner else None
    if slew_limit is not None and len(macro_slews) != len(macro_pins):
        failed(f"{len(macro_pins) - len(macro_slews)} macro clock pins have no slew in the report")
    for pin, slew in macro_slews:
        bound = f" (limit {slew_limit:.0f} ps)" if slew_limit is not None else ""
        print(f"  macro clock pin {pin} slew {slew:.1f} ps{bound}")
        if slew_limit is not None and slew > slew_limit:
            failed(f"macro clock pin {pin} slew {slew:.1f} ps over {slew_limit:.0f} ps at {corner}")

    # clock slew at every tree pin
    if not data["slews"]:
        failed("no clock tree pin found")
    else:
        worst = max(data["slews"], key=lambda item: item[1])
        print(f"  {len(data['slews'])} clock tree pins, largest slew {worst[1]:.1f} ps at {worst[0]}")
        over = []
        for pin, slew, clocks in data["slews"]:
            bounds = [data["slew_limits"][clock] for clock in clocks if clock in data["slew_limits"]]
            if limits["slew"] is not None:
                bounds.append(limits["slew"])
            if bounds and slew > min(bounds):
                over.append((slew, pin, min(bounds)))
        if not data["slew_limits"] and limits["slew"] is None:
            print("  the constraints set no clock-path transition limit")
        over.sort(reverse=True)
        if over:
            failed(f"{len(over)} clock tree pins over their slew limit: " +
                   ", ".join(f"{pin} {slew:.1f}/{limit:.0f}" for slew, pin, limit in over[:LISTED]))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--def", dest="def_file", type=Path, help="routed layout (DEF)")
    layout.add_argument("--odb", type=Path, help="routed layout (OpenROAD database)")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics, one file for every corner or CORNER=FILE")
    parser.add_argument("--mode", action="append",
                        help="MODE=SDC[,SDC] (default: func and shift from constraints/)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--platform-tcl", type=Path, default=ROOT / "build" / "platform" / "platform.tcl")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "clock_check")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--insertion", action="append", default=[],
                        help="CLOCK=PS, insertion delay limit (default clk=350, reg_clk=420)")
    parser.add_argument("--skew", type=float, default=SKEW_LIMIT_PS, help="skew limit, ps")
    parser.add_argument("--port-offset", type=float, default=PORT_OFFSET_LIMIT_PS,
                        help="largest distance of a port register from its clock's mean arrival, ps")
    parser.add_argument("--slew", type=float, help="clock slew limit in ps, tighter than the constraints'")
    parser.add_argument("--macro-slew", action="append", default=[],
                        help="CORNER=PS, slew limit at the macro clock pins at that corner")
    parser.add_argument("--spare-map", type=Path,
                        help="spare map (CSV); its flops may have their clock pin tied low")
    parser.add_argument("--used-spares", type=Path,
                        help="used spares (CSV); a flop of the list is held to its clock like any register")
    parser.add_argument("--report", action="append", default=[],
                        help="MODE_CORNER=FILE: judge a clock report already written, without a session")
    parser.add_argument("--gates-outside-skew", action="store_true",
                        help="leave the macro clock gates' clock pins out of the skew over registers and macro "
                        "clock pins and report their arrivals beside it")
    parser.add_argument("--macro-count", type=int,
                        help="number of macro clock pins, and of clock gates that clock a macro, that a report must show")
    parser.add_argument("--free-port", action="append", default=None,
                        help="port whose case analysis is taken off (default scan_en)")
    args = parser.parse_args()
    if args.used_spares and not args.spare_map:
        fail("--used-spares needs --spare-map")
    spare_flops = read_spare_flops(args.spare_map)
    if args.used_spares:
        used = spare_flops & read_used_spares(args.used_spares)
        spare_flops -= used
        print(f"clock_check: {len(used)} of them used in {args.used_spares.name}, {len(spare_flops)} may have a tied clock")
    limits = {"insertion": dict(INSERTION_LIMITS_PS), "skew": args.skew,
              "port_offset": args.port_offset, "slew": args.slew, "spare_flops": spare_flops,
              "macro_slew": {}, "gates_outside_skew": args.gates_outside_skew, "macro_count": args.macro_count}
    for text in args.insertion:
        clock, value = name_value(text, "--insertion")
        limits["insertion"][clock] = float(value)
    for text in args.macro_slew:
        corner, value = name_value(text, "--macro-slew")
        limits["macro_slew"][corner] = float(value)

    # judge reports already written
    if args.report:
        failures = []
        for text in args.report:
            label, path = name_value(text, "--report")
            if not Path(path).is_file():
                fail(f"no clock report {path}")
            print(f"{label}:")
            corner = label.rsplit("_", 1)[-1] if "_" in label else None
            failures += judge(read_report(Path(path)), limits, label, corner)
        if failures:
            print(f"clock_check: FAIL, {len(failures)} findings")
            return 1
        print("clock_check: PASS")
        return 0

    # gather the inputs
    if not (args.def_file or args.odb) or not args.spef:
        fail("give the layout (--def or --odb) and its parasitics (--spef), or reports (--report)")
    layout_path = (args.def_file or args.odb).resolve()
    if not layout_path.is_file():
        fail(f"no layout {layout_path}")
    if not args.platform_tcl.is_file():
        fail(f"no platform file list {args.platform_tcl}; run make platform")
    spefs = {}
    for text in args.spef:
        if "=" in text:
            corner, path = name_value(text, "--spef")
            spefs[corner] = Path(path).resolve()
        else:
            spefs.update({corner: Path(text).resolve() for corner in args.corners})
    modes = {}
    if args.mode:
        for text in args.mode:
            mode, files = name_value(text, "--mode")
            modes[mode] = [Path(path).resolve() for path in files.split(",")]
    else:
        modes = MODES
    for corner in args.corners:
        if corner not in spefs:
            fail(f"no parasitics for corner {corner}")
        if not spefs[corner].is_file():
            fail(f"no parasitics file {spefs[corner]}")
    for files in modes.values():
        for path in files:
            if not path.is_file():
                fail(f"no constraints file {path}")
    free_ports = args.free_port if args.free_port is not None else ["scan_en"]

    # run every mode and corner, one session each
    print(f"clock_check: {layout_path.name}, modes {' '.join(modes)}, corners {' '.join(args.corners)}")
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, sdc_files in modes.items():
            for corner in args.corners:
                work = args.out.resolve() / f"{mode}_{corner}"
                runs[mode, corner] = pool.submit(run_report, layout_path, spefs[corner], mode, sdc_files,
                                                 corner, args.platform_tcl.resolve(), free_ports, work)

    # judge each
    failures = []
    for (mode, corner), future in runs.items():
        label = f"{mode} {corner}"
        print(f"{label}:")
        status, report, log = future.result()
        if status != 0 or not report.is_file():
            print(f"  FAIL openroad exited with {status}, see {log}")
            failures.append(f"{label}: the report could not be made")
            continue
        failures += judge(read_report(report), limits, label, corner)

    if failures:
        print(f"clock_check: FAIL, {len(failures)} findings")
        return 1
    print("clock_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
