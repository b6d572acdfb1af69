#!/usr/bin/env python3
"""Power readings of a sign-off power run."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_classes  # noqa: E402

FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw",
           "workload_ns")

UNITS = {
    "u_shading": "shading logic",
    "u_line_buffer": "line buffer logic",
    "u_disparity": "disparity search",
    "u_reconstruction": "reconstruction",
    "u_regs": "register block",
    "u_stream": "stream control",
    "u_clock_divider": "register clock gate",
    "u_eco1_defocus": "ECO 1 defocus counter",
}
MACRO_ROWS = {"u_shading": "shading tables (macros)", "u_line_buffer": "line buffer macros"}
HOLD_ROWS = {
    "SRAM inputs": "hold buffers, SRAM inputs",
    "scan connections": "hold buffers, scan connections",
    "register port": "hold buffers, register port",
    "other functional paths": "hold buffers, other paths",
}
FREE_TREE = "clock tree buffers (free-running)"
GATED_TREE = "gated clock tree buffers"
ROWS = (
    "shading logic", "shading tables (macros)", "line buffer logic", "line buffer macros",
    "disparity search", "reconstruction", "register block", "stream control",
    "register clock gate", "macro clock gates", "other clock gates", FREE_TREE, GATED_TREE,
    "macro clock buffers", *HOLD_ROWS.values(), "other repair cells", "spares and revision group", "tap/fill/tie",
    "ECO 1 defocus counter", "top-level logic", "port buffers",
)

# Prefixes of the resizer's repair buffers other than hold
REPAIR_NAME = re.compile(r"(rebuffer|split|load_slew|wire|max_cap|fanout|remap)\d+$")
SPARE_NAME = re.compile(r"(spare_c\d+_|revision_)")
PHYSICAL_NAME = re.compile(r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|FILLER_)")
TOP_SYNTH_NAME = re.compile(r"(_\d+_|[A-Za-z]\w*(\[\d+\])*\$_\w+)$")
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
REGISTER_MASTERS = ("SDFH", "DFF")


class ReadingError(Exception):
    pass


def fail(message):
    print(f"power_readings: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_readings: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Sign-off report and limits
def read_report(path):
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReadingError(f"{path}: not JSON ({error})")
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        raise ReadingError(f"{path}: no checks.power.figures")
    values = {}
    for key in FIGURES:
        entry = figures.get(key)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise ReadingError(f"{path}: no figure checks.power.figures.{key}.value")
        values[key] = float(entry["value"])
    if not isinstance(report.get("name"), str):
        raise ReadingError(f"{path}: no configuration name")
    return report["name"], values


def read_macro_limits(config_path, limits_path):
    if limits_path is None:
        try:
            config = tomllib.loads(config_path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ReadingError(f"{config_path}: {error}")
        if not isinstance(config.get("include"), str):
            raise ReadingError(f"{config_path}: names no limits file (include)")
        limits_path = ROOT / config["include"]
    try:
        limits = tomllib.loads(limits_path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadingError(f"{limits_path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise ReadingError(f"{limits_path}: no [power] macro_mw")
    for view, value in macro_mw.items():
        if not isinstance(value, (int, float)):
            raise ReadingError(f"{limits_path}: macro_mw.{view} is not a number")
    return limits_path, {view: float(value) for view, value in macro_mw.items()}


# Instance power
def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage, total)} in mW."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReadingError(f"{path}: line 1 is not the expected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ReadingError(f"{path}: line {number}: cannot read '{line.strip()[:80]}'")
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise ReadingError(f"{path}: line {number}: cannot read '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ReadingError(f"{path}: line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise ReadingError(f"{path}: line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise ReadingError(f"{path}: no instances")
    return rows


# Activity
def read_activity(path):
    """Return {pin or port: (transitions per second, duty)}."""
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = 0
    tail = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if tail is not None:
                if depth == 0 and text.strip():
                    raise ReadingError(f"{path}: line {number}: cannot read '{text[:80]}' after the closing loop")
                depth += text.count("{") - text.count("}")
                tail.append(text)
                continue
            match = entry.match(text)
            if match:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise ReadingError(f"{path}: line {number}: cannot read '{text[:80]}'")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            elif text.startswith("foreach "):
                # Accept the closing loop that applies the table, and nothing after it
                tail = [text]
                depth = text.count("{") - text.count("}")
            elif text.strip():
                raise ReadingError(f"{path}: line {number}: cannot read '{text[:80]}'")
    if not activity:
        raise ReadingError(f"{path}: no activity entries")
    if tail is not None and (depth != 0 or "::so::activity(" not in "\n".join(tail)):
        raise ReadingError(f"{path}: the closing loop is cut short or does not read the table")
    return activity


def pin_activity(activity, key):
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# Liberty
def liberty_tokens(path):
    text = path.read_text()
    pattern = re.compile(r'/\*.*?\*/|\\\n|\s+|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadingError(f"{path}: line {line}: cannot read '{text[position:position + 40]}'")
        if match.group(1):
            tokens.append(("word", match.group(1)[1:-1], position))
        elif match.group(2):
            tokens.append(("mark", match.group(2), position))
        elif match.group(3):
            tokens.append(("word", match.group(3), position))
        position = match.end()
    return text, tokens


def parse_liberty(path):
    """Return the library group as (name, args, {attribute: value}, [child groups])."""
    text, tokens = liberty_tokens(path)

    def error(index, message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise ReadingError(f"{path}: line {text.count(chr(10), 0, position) + 1}: {message}")

    def expect_word(index):
        if index >= len(tokens) or tokens[index][0] != "word":
            error(index, "a name was expected")
        return tokens[index][1]

    def is_mark(index, mark):
        return index < len(tokens) and tokens[index][:2] == ("mark", mark)

    def body(index, top=False):
        attributes = {}
        groups = []
        while index < len(tokens) if top else not is_mark(index, "}"):
            if index >= len(tokens):
                error(index, "the file ends inside a group")
            name = expect_word(index)
            index += 1
            if is_mark(index, ":"):
                value = expect_word(index + 1)
                index += 2
                if is_mark(index, ";"):
                    index += 1
                attributes.setdefault(name, []).append(value)
            elif is_mark(index, "("):
                index += 1
                args = []
                while not is_mark(index, ")"):
                    args.append(expect_word(index))
                    index += 1
                    if is_mark(index, ","):
                        index += 1
                    elif not is_mark(index, ")"):
                        error(index, f"cannot read the arguments of {name}")
                index += 1
                if is_mark(index, "{"):
                    inner, index = body(index + 1)
                    groups.append((name, args, *inner))
                    index += 1
                else:
                    if is_mark(index, ";"):
                        index += 1
                    attributes.setdefault(name, []).append(args)
            else:
                error(index, f"cannot read the statement {name}")
        return (attributes, groups), index

    (attributes, groups), index = body(0, top=True)
    if attributes or len(groups) != 1 or groups[0][0] != "library" or index != len(tokens):
        error(index, "the file is not one library group")
    return groups[0]


def numbers(path, owner, values):
    try:
        return [float(value) for argument in values for value in argument.replace(",", " ").split()]
    except ValueError:
        raise ReadingError(f"{path}: {owner} has a value that is not a number")


def unit_scale(path, text, units):
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise ReadingError(f"{path}: cannot read the unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def power_model(path):
    """Return the cell name, its leakage in mW, [(pin, when, rise pJ, fall pJ, slews)] and its pins."""
    _, _, library, cells = parse_liberty(path)
    voltage = unit_scale(path, library.get("voltage_unit", [""])[0], {"v": 1.0, "mv": 1e-3})
    load_unit = library.get("capacitive_load_unit", [[]])[0]
    if len(load_unit) != 2:
        raise ReadingError(f"{path}: no capacitive_load_unit")
    capacitance = unit_scale(path, "".join(load_unit), {"pf": 1e-12, "ff": 1e-15})
    leakage_unit = unit_scale(path, library.get("leakage_power_unit", [""])[0],
                              {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6, "pw": 1e-9})
    energy_pj = voltage * voltage * capacitance / 1e-12
    cells = [group for group in cells if group[0] == "cell"]
    if len(cells) != 1:
        raise ReadingError(f"{path}: {len(cells)} cells, where one was expected")
    name, args, attributes, groups = cells[0]
    if "cell_leakage_power" not in attributes:
        raise ReadingError(f"{path}: no cell_leakage_power")
    leakage = numbers(path, "cell_leakage_power", attributes["cell_leakage_power"])[0] * leakage_unit
    arcs = []
    pins = []
    for kind, pin_args, _, pin_groups in groups:
        if kind not in ("pin", "bus"):
            continue
        pins.append(pin_args[0])
        for group_kind, _, power_attributes, tables in pin_groups:
            if group_kind != "internal_power":
                continue
            when = power_attributes.get("when", ["none"])[0]
            energies = {}
            for table_kind, _, table_attributes, _ in tables:
                if "values" not in table_attributes:
                    raise ReadingError(f"{path}: {table_kind} of {pin_args[0]} has no values")
                energies[table_kind] = [value * energy_pj for value in
                                        numbers(path, table_kind, table_attributes["values"][0])]
                slews = numbers(path, "index_1", table_attributes.get("index_1", [[]])[0])
            for needed in ("rise_power", "fall_power"):
                if needed not in energies:
                    raise ReadingError(f"{path}: internal_power of {pin_args[0]} has no {needed}")
            arcs.append((pin_args[0], when, energies["rise_power"], energies["fall_power"], slews))
    return args[0], leakage, arcs, pins


# Clock network
def clock_network(components, ports, nets, masters, clock):
    """Walk the clock from its port and from every clock gate's output through buffers."""
    _, loads, pin_net = hold_classes.connectivity(components, ports, nets, masters)
    roots = [net for net, pairs in nets if ("PIN", clock) in pairs]
    if len(roots) != 1:
        raise ReadingError(f"the clock port {clock} is on {len(roots)} nets")

    def walk(net):
        buffers, registers, gates, macros, others = set(), set(), set(), set(), set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    others.add((inst, pin))
                    continue
                master = components[inst]
                if master.startswith("ICG") and pin == "CLK":
                    gates.add(inst)
                elif master.startswith(REGISTER_MASTERS) and pin == "CLK":
                    registers.add(inst)
                elif master.startswith("fakeram") and pin == "clk":
                    macros.add(inst)
                elif master.startswith(BUFFER_MASTERS):
                    buffers.add(inst)
                    for output, direction in masters[master][2].items():
                        if direction == "OUTPUT" and (inst, output) in pin_net:
                            pending.append(pin_net[(inst, output)])
                else:
                    others.add((inst, pin))
        return buffers, registers, gates, macros, others

    free = walk(roots[0])
    behind = {}
    for inst, master in components.items():
        if master.startswith("ICG"):
            output = pin_net.get((inst, "GCLK"))
            behind[inst] = walk(output) if output else (set(), set(), set(), set(), set())
    return free, behind


# Classes of instances
def classify(name, cell, tree_class, hold_class):
    """Return the row of table 2 for an instance, or None."""
    top = name.split(".")[0] if "." in name else None
    leaf = name.rsplit(".", 1)[-1]
    if cell.startswith("fakeram"):
        return MACRO_ROWS.get(top) if name.count(".") == 2 and leaf == "u_macro" else None
    if cell.startswith("ICG"):
        if top == "u_clock_divider":
            return "register clock gate"
        if re.fullmatch(r"u_(shading|line_buffer)\.u_\w+\.u_clock_gate\.u_icg", name):
            return "macro clock gates"
        return "other clock gates" if leaf.startswith("clockgate") else None
    if top is None and SPARE_NAME.match(name):
        return "spares and revision group"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tap/fill/tie"
    if top is None and PHYSICAL_NAME.match(name):
        return "tap/fill/tie" if cell.startswith(("TAPCELL", "FILLER")) else None
    if top is None and re.fullmatch(r"hold\d+", name):
        return HOLD_ROWS.get(hold_class.get(name))
    if top is None and REPAIR_NAME.match(name):
        return "other repair cells"
    if top is None and name.startswith(("clkbuf_", "clkload")):
        return tree_class.get(name)
    if top is None and re.fullmatch(r"clock_macro_\d+", name):
        return "macro clock buffers"
    if top is None and re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if top in UNITS:
        return UNITS[top]
    if top is None and TOP_SYNTH_NAME.fullmatch(name):
        return "top-level logic"
    return None


# Tables
def table(headers, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    widths = [max(len(str(row[index])) for row in [headers, *rows]) for index in range(len(headers))]

    def line(row):
        cells = [str(cell).rjust(width) if align else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, right)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(headers), rule, *(line(row) for row in rows)])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_name(name):
    return name.split(".")[0] if "." in name else "top level"


def mw(value):
    return f"{value:.4f}"


def share(value, total):
    return f"{100.0 * value / total:.2f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, help="sign-off output folder of a power run")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the measured layout's DEF")
    parser.add_argument("--out", type=Path, required=True, help="text file for the tables")
    parser.add_argument("--instances", type=Path, help="instance power (default: POWER_DIR/power/instances.tsv)")
    parser.add_argument("--config", type=Path, help="sign-off configuration (default: from report.json)")
    parser.add_argument("--limits", type=Path, help="limits file with [power] macro_mw (default: the configuration's)")
    parser.add_argument("--kit-libs", type=Path, default=ROOT / "build" / "platform" / "lib" / "macro",
                        help="folder of the kit's macro Liberty files")
    parser.add_argument("--lef", type=Path, nargs="+", help="LEF files (default: build/platform/lef/*.lef)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power_readings", help="scratch folder")
    parser.add_argument("--clock", default="clk", help="core clock port")
    args = parser.parse_args()

    power_dir = args.power_dir
    instances_path = args.instances or power_dir / "power" / "instances.tsv"
    report_path = power_dir / "report.json"
    activity_path = power_dir / "activity" / "activity.tcl"
    lefs = args.lef or sorted((ROOT / "build" / "platform" / "lef").glob("*.lef"))
    if not lefs:
        fail("no LEF files; run make platform or give --lef")
    for path in [report_path, instances_path, activity_path, args.def_file, *lefs]:
        if not path.is_file():
            fail(f"no file {path}")
    if args.limits is not None and not args.limits.is_file():
        fail(f"no file {args.limits}")

    try:
        # Read the report and the fixed macro figures
        progress(f"reading {report_path}")
        name, figures = read_report(report_path)
        config_path = args.config or ROOT / "signoff" / f"{name}.toml"
        if args.limits is None and not config_path.is_file():
            fail(f"no file {config_path}")
        limits_path, macro_mw = read_macro_limits(config_path, args.limits)
        progress(f"fixed macro power from {limits_path}: "
                 + ", ".join(f"{view} {value} mW" for view, value in sorted(macro_mw.items())))

        # Read the instance power
        progress(f"reading {instances_path}")
        instances = read_instances(instances_path)
        progress(f"{len(instances)} instances")

        # Read the layout
        progress(f"reading {len(lefs)} LEF files and {args.def_file}")
        masters = hold_classes.read_lefs(lefs)
        try:
            components, ports, nets = hold_classes.read_def(args.def_file)
        except hold_classes.DefError as error:
            raise ReadingError(f"{args.def_file}: {error}")
        plain_components = {plain(inst): master for inst, master in components.items()}
        if len(plain_components) != len(components):
            raise ReadingError(f"{args.def_file}: two components share a name without escapes")
        progress(f"{len(components)} components, {len(nets)} nets")

        # Walk the clock tree
        try:
            free, behind = clock_network(components, ports, nets, masters, args.clock)
        except hold_classes.DefError as error:
            raise ReadingError(f"{args.def_file}: {error}")
        tree_class = {plain(inst): FREE_TREE for inst in free[0]}
        for gate, reached in behind.items():
            for inst in reached[0]:
                tree_class.setdefault(plain(inst), GATED_TREE)
        progress(f"clock {args.clock}: {len(free[0])} buffers, {len(free[1])} registers, "
                 f"{len(free[2])} clock gates, {len(free[3])} macros and {len(free[4])} other loads "
                 f"on the free-running tree")
        others = sorted(f"{plain(inst)}/{pin}" for reached in [free, *behind.values()] for inst, pin in reached[4])
        if others:
            progress(f"{len(others)} loads on clock nets that are no clock pin: {', '.join(others[:5])}")

        # Class the hold buffers by their chains
        args.work.mkdir(parents=True, exist_ok=True)
        hold_list = args.work / "hold_list.tsv"
        command = [sys.executable, str(ROOT / "scripts" / "hold_classes.py"), str(args.def_file),
                   "--list", str(hold_list), "--lef", *map(str, lefs)]
        progress("classing hold buffers: " + " ".join(command[1:4]) + " ...")
        run = subprocess.run(command, capture_output=True, text=True)
        (args.work / "hold_classes.txt").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            sys.stderr.write(run.stderr)
            raise ReadingError("the hold buffers could not be classed")
        hold_class = {}
        for number, line in enumerate(hold_list.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) < 3 or fields[2] not in HOLD_ROWS:
                raise ReadingError(f"{hold_list}: line {number}: cannot read '{line[:80]}'")
            hold_class[plain(fields[0])] = fields[2]
        progress(f"{len(hold_class)} hold buffers classed")

        # Class every instance
        row_of = {}
        unclassed = []
        for inst, (cell, *_) in instances.items():
            row = classify(inst, cell, tree_class, hold_class)
            if row is None:
                unclassed.append(f"{inst} ({cell})")
            row_of[inst] = row
        if unclassed:
            for line in unclassed[:20]:
                print(f"power_readings: FAIL no class for {line}", file=sys.stderr)
            raise ReadingError(f"no class for {len(unclassed)} of the {len(instances)} instances")
        missing = sorted(set(plain_components) - set(instances))
        extra = sorted(set(instances) - set(plain_components))
        if missing or extra:
            raise ReadingError(f"{len(missing)} components of the DEF have no power row "
                               f"({', '.join(missing[:3])}), {len(extra)} rows are not in the DEF "
                               f"({', '.join(extra[:3])})")
        for inst, (cell, *_) in instances.items():
            if plain_components[inst] != cell:
                raise ReadingError(f"{inst} is {cell} in the power rows and {plain_components[inst]} in the DEF")
            if cell not in masters:
                raise ReadingError(f"no LEF for {cell}")
        progress(f"every instance classed into {len(set(row_of.values()))} rows")

        # Read the activity
        progress(f"reading {activity_path}")
        activity = read_activity(activity_path)
        progress(f"{len(activity)} pins and ports with activity")
        clock_density, _ = pin_activity(activity, args.clock)

        # Read the macro power models
        macros = sorted(inst for inst, (cell, *_) in instances.items() if cell.startswith("fakeram"))
        views = sorted({instances[inst][0] for inst in macros})
        for view in views:
            if view not in macro_mw:
                raise ReadingError(f"{limits_path}: no macro_mw.{view}")
        models = {}
        view_pins = {}
        signoff_models = {}
        for path in sorted((power_dir / "power").glob("macro*.lib")):
            progress(f"reading {path}")
            view, leakage, arcs, _ = power_model(path)
            signoff_models[view] = (path, leakage, arcs)
        for view in views:
            path = args.kit_libs / f"{view}.lib"
            if not path.is_file():
                raise ReadingError(f"no file {path}")
            progress(f"reading {path}")
            name_read, leakage, arcs, pins = power_model(path)
            if name_read != view:
                raise ReadingError(f"{path} holds {name_read}, not {view}")
            models[view] = (path, leakage, arcs)
            view_pins[view] = pins
            if view not in signoff_models:
                raise ReadingError(f"{power_dir / 'power'} holds no Liberty view of {view}")
    except ReadingError as error:
        fail(str(error))

    out = []

    # Write the power by group
    total = figures["power_mw"]
    view_share = {inst: instances[inst][4] for inst in macros}
    fixed_share = {inst: macro_mw[instances[inst][0]] for inst in macros}
    sums = [sum(row[index] for row in instances.values()) for index in range(1, 5)]
    fixed_total = sum(fixed_share.values())
    views_total = sum(view_share.values())
    out.append(f"Power readings of {power_dir}")
    out.append(f"Workload {figures['workload_ns']:.0f} ns, total {total:.3f} mW at TT, "
               f"{len(instances)} instances, layout {args.def_file}")
    out.append("")
    out.append("1. Power by group (mW), from report.json, the macro group split by instances.tsv "
               f"and {limits_path.relative_to(ROOT) if limits_path.is_relative_to(ROOT) else limits_path}")
    out.append("")
    rows = [
        ["internal", mw(figures["internal_power_mw"]), mw(sums[0]), share(figures["internal_power_mw"], total)],
        ["switching", mw(figures["switching_power_mw"]), mw(sums[1]), share(figures["switching_power_mw"], total)],
        ["leakage", mw(figures["leakage_power_mw"]), mw(sums[2]), share(figures["leakage_power_mw"], total)],
        ["fixed macro share", "-", mw(fixed_total), share(fixed_total, total)],
        ["total", mw(total), mw(sums[3] + fixed_total), "100.00%"],
    ]
    out.append(table(["by kind", "report", "instances.tsv", "share"], rows))
    out.append("")
    macro_figure = figures["macro_power_mw"]
    rows = [
        ["clock", mw(figures["clock_power_mw"]), share(figures["clock_power_mw"], total)],
        ["sequential", mw(figures["sequential_power_mw"]), share(figures["sequential_power_mw"], total)],
        ["combinational", mw(figures["combinational_power_mw"]), share(figures["combinational_power_mw"], total)],
        ["macro", mw(macro_figure), share(macro_figure, total)],
        ["  views' share (instances.tsv)", mw(views_total), share(views_total, total)],
        ["  fixed share (macro_mw per instance)", mw(fixed_total), share(fixed_total, total)],
        ["total", mw(total), "100.00%"],
    ]
    out.append(table(["by group", "mW", "share"], rows))
    checks = [
        ("total", total, sums[3] + fixed_total),
        ("macro group", macro_figure, views_total + fixed_total),
        ("groups", total, sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                                      "combinational_power_mw", "macro_power_mw"))),
    ]
    for label, reported, summed in checks:
        if abs(reported - summed) > 1e-4 * max(1.0, abs(reported)):
            fail(f"the {label} does not add up: {reported:.6f} mW reported, {summed:.6f} mW summed")
    out.append("")
    out.append("The total is the instances' sum plus the fixed share, and the macro group is the "
               "views' share plus the fixed share, each within 0.01%.")
    out.append("")

    # Sum the instances by row
    per_row = {row: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for row in ROWS}
    for inst, (cell, internal, switching, leakage, inst_total) in instances.items():
        entry = per_row[row_of[inst]]
        entry[0] += 1
        entry[1] += masters[cell][0]
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += inst_total
    rows = []
    for row in ROWS:
        count, area, internal, switching, leakage, row_total = per_row[row]
        rows.append([row, count, f"{area:.2f}", mw(internal), mw(switching), mw(leakage), mw(row_total),
                     share(row_total, total)])
    rows.append(["instances (sum)", len(instances), f"{sum(entry[1] for entry in per_row.values()):.2f}",
                 mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), share(sums[3], total)])
    rows.append(["fixed macro share", len(macros), "-", "-", "-", "-", mw(fixed_total), share(fixed_total, total)])
    rows.append(["total", "", "", "", "", "", mw(total), "100.00%"])
    out.append("2. Power by unit (mW) summed over instances.tsv, with the cell area (um2) from the LEF")
    out.append("")
    out.append(table(["row", "count", "area", "internal", "switching", "leakage", "total", "share"], rows))
    out.append("")
    out.append("Each instance is in exactly one row. Clock gates named clockgate* are the synthesis's "
               "and are taken out of their units. Tie cells outside the spares are under tap/fill/tie. "
               "Hold buffers take the class of their chain as scripts/hold_classes.py gives it.")
    out.append("")

    # List the power of each macro
    rows = []
    for inst in macros:
        cell, internal, switching, leakage, view_total = instances[inst]
        rows.append([inst, cell, mw(internal), mw(switching), mw(leakage), mw(view_total),
                     mw(fixed_share[inst]), mw(view_total + fixed_share[inst]),
                     share(view_total + fixed_share[inst], total)])
    rows.append(["total", "", "", "", "", mw(views_total), mw(fixed_total), mw(views_total + fixed_total),
                 share(views_total + fixed_total, total)])
    out.append("3. Power of each macro instance (mW)")
    out.append("")
    out.append(table(["instance", "view", "internal", "switching", "leakage", "view", "fixed", "sum", "share"],
                     rows, [False, False] + [True] * 7))
    out.append("")

    # List each view's power model
    out.append("4. Power model of each macro view, from the kit's Liberty (energy in pJ per transition "
               "at each input slew of the table)")
    out.append("")
    rows = []
    for view in views:
        path, leakage, arcs = models[view]
        for pin, when, rise, fall, slews in arcs:
            rows.append([view, pin, when, " ".join(f"{value:g}" for value in rise),
                         " ".join(f"{value:g}" for value in fall), " ".join(f"{value:g}" for value in slews)])
        rows.append([view, "(cell)", "-", "leakage", f"{leakage:.4f} mW", ""])
    out.append(table(["view", "pin", "when", "rise_power", "fall_power", "slews ns"], rows,
                     [False, False, False, True, True, True]))
    out.append("")
    for view in views:
        path, leakage, arcs = models[view]
        signoff_path, signoff_leakage, signoff_arcs = signoff_models[view]
        same = "the same power model as" if (leakage, arcs) == (signoff_leakage, signoff_arcs) \
            else "a power model that differs from"
        out.append(f"{path} has {same} {signoff_path.name}, the view that sign-off read.")
        carrying = [pin for pin in view_pins[view] if any(arc[0] == pin for arc in arcs)]
        silent = [pin for pin in view_pins[view] if pin not in carrying]
        out.append(f"{view} carries energy on {', '.join(carrying)} and none on "
                   f"{', '.join(silent) if silent else 'any other pin'}.")
    out.append("")

    # Read the access duty of each macro
    clock_rises = clock_density / 2
    rows = []
    for inst in macros:
        cell = instances[inst][0]
        _, ce_duty = pin_activity(activity, f"{inst}.ce_in")
        _, we_duty = pin_activity(activity, f"{inst}.we_in")
        clk_density, _ = pin_activity(activity, f"{inst}.clk")
        clock_arcs = [arc for arc in models[cell][2] if arc[0] == "clk"]
        if any(arc[1] != "none" for arc in clock_arcs):
            fail(f"{cell}: the clk pin's energy depends on a when condition, which these readings do not weigh")
        clock_mw = sum(arc[2][0] * clk_density / 2 + arc[3][0] * clk_density / 2 for arc in clock_arcs) * 1e-9
        rows.append([inst, f"{ce_duty:.4f}", f"{we_duty:.4f}", f"{clk_density:.4g}", f"{clk_density / 2:.4g}",
                     f"{clock_rises:.4g}", f"{clk_density / 2 / clock_rises:.3f}",
                     f"{ce_duty * clock_rises:.4g}", mw(clock_mw), mw(instances[inst][1])])
    out.append(f"5. Access duty of each macro on the workload, against {args.clock} at {clock_density:.4g} "
               f"transitions/s")
    out.append("")
    out.append(table(["instance", "ce_in duty", "we_in duty", "clk pin trans/s", "clk pin rises/s",
                      f"{args.clock} port rises/s", "ratio", "ce_in high cycles/s", "clk pin mW", "view internal mW"],
                     rows))
    out.append("")
    out.append("The duty is the share of time high, which for these registered enables is the share of "
               "cycles. A rise is half a transition. The clk pin power is the Liberty energy on the "
               "clk pin times its rises and falls, independent of ce_in.")
    out.append("")

    # Follow each clock gate to its registers
    registers = {plain(inst) for inst, master in components.items() if master.startswith(REGISTER_MASTERS)}
    spare_registers = {inst for inst in registers if SPARE_NAME.match(inst)}
    working = registers - spare_registers
    free_registers = {plain(inst) for inst in free[1]}
    behind_any = set()
    nested = 0
    gate_rows = []
    by_gate_unit = {}
    for gate in sorted(behind, key=lambda inst: natural(plain(inst))):
        buffers, gated, inner_gates, gated_macros, _ = behind[gate]
        name = plain(gate)
        gated = {plain(inst) for inst in gated}
        behind_any |= gated
        nested += len(inner_gates)
        ena_density, ena_duty = pin_activity(activity, f"{name}.ENA")
        _, se_duty = pin_activity(activity, f"{name}.SE")
        gclk_density, _ = pin_activity(activity, f"{name}.GCLK")
        unit = unit_name(name)
        gate_rows.append([name, components[gate], f"{ena_duty:.4f}", f"{ena_density:.4g}", f"{se_duty:.4f}",
                          f"{gclk_density / 2 / clock_rises:.4f}", len(gated), len(buffers), len(gated_macros)])
        entry = by_gate_unit.setdefault(unit, [0, 0, 0.0, 1.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += len(gated)
        entry[2] += ena_duty * len(gated)
        entry[3] = min(entry[3], ena_duty)
        entry[4] = max(entry[4], ena_duty)
        entry[5] = max(entry[5], se_duty)
    out.append("6. Clock gates: enable duty (ENA), test enable (SE) and the registers behind each gate, "
               "found through buffers from GCLK in the DEF")
    out.append("")
    rows = [
        ["registers (SDFH* and DFF* cells)", len(registers), "", share(len(registers), len(registers))],
        ["  spare flops", len(spare_registers), "", share(len(spare_registers), len(registers))],
        ["  working registers", len(working), "100.00%", share(len(working), len(registers))],
        ["working registers behind a clock gate", len(behind_any & working),
         share(len(behind_any & working), len(working)), share(len(behind_any & working), len(registers))],
        ["working registers on the free-running tree", len(free_registers & working),
         share(len(free_registers & working), len(working)), share(len(free_registers & working), len(registers))],
        ["working registers on neither", len(working - behind_any - free_registers),
         share(len(working - behind_any - free_registers), len(working)),
         share(len(working - behind_any - free_registers), len(registers))],
    ]
    out.append(table(["registers", "count", "of working", "of all"], rows))
    out.append("")
    out.append(f"Clock gates: {len(behind)}, of which {len(free[2])} hang on the free-running tree and {nested} "
               f"behind another gate. Macro clock pins behind a gate: "
               f"{sum(len(reached[3]) for reached in behind.values())}.")
    out.append("")
    rows = []
    units = sorted({unit_name(inst) for inst in working}, key=lambda unit: (unit == "top level", unit))
    for unit in units:
        members = {inst for inst in working if unit_name(inst) == unit}
        gated = len(members & behind_any)
        rows.append([unit, len(members), gated, len(members & free_registers), share(gated, len(members))])
    rows.append(["total", len(working), len(behind_any & working), len(free_registers & working),
                 share(len(behind_any & working), len(working))])
    out.append(table(["unit of the register", "working registers", "behind a gate", "free-running",
                      "share behind"], rows))
    out.append("")
    rows = []
    for unit in sorted(by_gate_unit, key=lambda unit: (unit == "top level", unit)):
        gates, gated, weighted, low, high, se_high = by_gate_unit[unit]
        rows.append([unit, gates, gated, f"{weighted / gated:.4f}" if gated else "-", f"{low:.4f}",
                     f"{high:.4f}", f"{se_high:.4f}"])
    out.append(table(["unit of the gate", "gates", "registers behind", "mean ENA duty", "lowest", "highest",
                      "highest SE duty"], rows))
    out.append("")
    out.append("The mean ENA duty is weighted by the registers behind each gate.")
    out.append("")
    bins = [(0.0, 0.0, "0 (never enabled)"), (0.0, 0.1, "above 0 to 0.1"), (0.1, 0.25, "0.1 to 0.25"),
            (0.25, 0.5, "0.25 to 0.5"), (0.5, 0.75, "0.5 to 0.75"), (0.75, 0.9, "0.75 to 0.9"),
            (0.9, 1.0, "0.9 to below 1"), (1.0, 1.0, "1 (always enabled)")]
    rows = []
    for low, high, label in bins:
        if low == high:
            picked = [row for row in gate_rows if float(row[2]) == low]
        elif high == 1.0:
            picked = [row for row in gate_rows if low < float(row[2]) < high]
        else:
            picked = [row for row in gate_rows if low < float(row[2]) <= high]
        gated = sum(row[6] for row in picked)
        rows.append([label, len(picked), gated, share(gated, len(working))])
    out.append(table(["ENA duty", "gates", "registers behind", "of working registers"], rows))
    out.append("")
    out.append("Each clock gate (GCLK rises as a share of the clock's rises)")
    out.append("")
    out.append(table(["gate", "cell", "ENA duty", "ENA trans/s", "SE duty", "GCLK rises", "registers",
                      "buffers", "macros"], gate_rows, [False, False] + [True] * 7))
    out.append("")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    progress(f"tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
