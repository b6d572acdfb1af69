#!/usr/bin/env python3
"""ASAP7 run-time platform, RVT and LVT only."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VTS = {"RVT": "R", "LVT": "L"}
CORNERS = ("SS", "TT", "FF")
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
MACROS = ("fakeram_256x64", "fakeram_256x128")

# Cells that no stage may pick. The xp and x1p sizes are barred as in the kit's own
# flow because they crowd M1 pin access. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no
# scan twin, so a register mapped to them could never join a chain.
DONT_USE = [
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
    "DFFASRHQNx1_ASAP7_75t_*",
    "*_ASAP7_75t_SL",
    "*_ASAP7_75t_SRAM",
]


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"platform: error: {message}", file=sys.stderr)
    sys.exit(1)


def collect_inputs(kit):
    """Return {output path relative to the platform: source path}."""
    lef = kit / "lef"
    lib = kit / "lib" / "NLDM"
    gds = kit / "gds"
    plan = {"lef/asap7_tech_1x_201209.lef": lef / "asap7_tech_1x_201209.lef"}
    for tag in VTS.values():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        plan[f"lef/{name}"] = lef / name
    for macro in MACROS:
        plan[f"lef/{macro}.lef"] = lef / f"{macro}.lef"
    for corner in CORNERS:
        for vt in VTS:
            for group, stamp in GROUPS.items():
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib"
                source = lib / name
                if not source.exists():
                    source = lib / f"{name}.gz"
                plan[f"lib/{corner}/{name}"] = source
    for macro in MACROS:
        plan[f"lib/macro/{macro}.lib"] = lib / f"{macro}.lib"
    for tag in VTS.values():
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        plan[f"gds/{name}"] = gds / name
    return plan


def read_source(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as stream:
            return stream.read()
    return path.read_bytes()


def write_if_changed(path, data):
    """Write data to path unless it already holds it; return True if written."""
    if path.exists() and path.stat().st_size == len(data):
        if hashlib.sha256(data).hexdigest() == sha256_file(path):
            return False
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".partial")
    scratch.write_bytes(data)
    os.replace(scratch, path)
    return True


def check_vt(relative, data):
    """Refuse any cell of another Vt flavour in a cell LEF or Liberty file."""
    if relative.startswith("lib/macro") or "fakeram" in relative or "tech" in relative:
        return
    if relative.endswith(".gds"):
        names = re.findall(rb"[A-Za-z0-9]+_ASAP7_75t_[A-Z]+", data)
    elif relative.endswith(".lef"):
        names = re.findall(rb"^MACRO\s+(\S+)", data, re.MULTILINE)
    else:
        names = re.findall(rb"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", data, re.MULTILINE)
    if not names:
        fail(f"{relative} holds no cell")
    flavours = {name.decode().rsplit("_", 1)[-1] for name in names}
    if not flavours <= set(VTS.values()):
        fail(f"{relative} holds cells of flavour {sorted(flavours)}")


def files_by_kind(plan):
    kinds = {
        "TECH_LEF": [],
        "SC_LEFS": [],
        "MACRO_LEFS": [],
        "MACRO_LIBS": [],
        "GDS": [],
    }
    for corner in CORNERS:
        kinds[f"LIBS_{corner}"] = []
    for relative in plan:
        if relative.startswith("lef/") and "tech" in relative:
            kinds["TECH_LEF"].append(relative)
        elif relative.startswith("lef/fakeram"):
            kinds["MACRO_LEFS"].append(relative)
        elif relative.startswith("lef/"):
            kinds["SC_LEFS"].append(relative)
        elif relative.startswith("lib/macro/"):
            kinds["MACRO_LIBS"].append(relative)
        elif relative.startswith("lib/"):
            kinds["LIBS_" + relative.split("/")[1]].append(relative)
        else:
            kinds["GDS"].append(relative)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "platform")
    parser.add_argument("--force", action="store_true", help="rebuild even if the inputs are unchanged")
    args = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    kit = flow_home / "platforms" / "asap7"
    if not kit.is_dir():
        fail(f"no ASAP7 platform in {kit}")
    if not (pdk_root / "asap7").is_dir():
        fail(f"no ASAP7 kit in {pdk_root / 'asap7'}")
    out = args.out.resolve()

    # check the inputs
    plan = collect_inputs(kit)
    missing = [str(source) for source in plan.values() if not source.is_file()]
    if missing:
        fail("missing input:\n  " + "\n  ".join(missing))

    # hash the inputs and this script
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    digest.update("\n".join(DONT_USE).encode())
    for relative, source in sorted(plan.items()):
        digest.update(f"{relative}\0{sha256_file(source)}\n".encode())
    inputs_hash = digest.hexdigest()

    # skip when nothing changed
    stamp = out / "inputs.sha256"
    manifest_path = out / "manifest.json"
    if not args.force and stamp.exists() and manifest_path.exists():
        if stamp.read_text().strip() == inputs_hash:
            manifest = json.loads(manifest_path.read_text())
            intact = all(
                (out / relative).is_file() and (out / relative).stat().st_size == entry["bytes"]
                for relative, entry in manifest["files"].items()
            )
            if intact:
                print(f"platform: up to date in {out}")
                return 0
    print(f"platform: building in {out} from {kit}")

    # copy, unzip and check each file
    files = {}
    for relative, source in sorted(plan.items()):
        data = read_source(source)
        check_vt(relative, data)
        written = write_if_changed(out / relative, data)
        files[relative] = {
            "source": str(source),
            "sha256": hashlib.sha256(data).hexdigest(),
            "bytes": len(data),
        }
        print(f"  {'wrote' if written else 'kept '} {relative}")

    # write the cell bar list
    dont_use = "\n".join(DONT_USE) + "\n"
    if write_if_changed(out / "dont_use.txt", dont_use.encode()):
        print("  wrote dont_use.txt")
    files["dont_use.txt"] = {
        "source": "flow/platform.py",
        "sha256": hashlib.sha256(dont_use.encode()).hexdigest(),
        "bytes": len(dont_use.encode()),
    }

    # write the file lists for make and Tcl
    kinds = files_by_kind(plan)
    make_lines = [f"# Generated by flow/platform.py from {kit}; do not edit.", f"PLATFORM_DIR := {out}"]
    tcl_lines = [f"# Generated by flow/platform.py from {kit}; do not edit.", f"set platform_dir {{{out}}}"]
    for kind, relatives in kinds.items():
        paths = [str(out / relative) for relative in relatives]
        make_lines.append(f"PLATFORM_{kind} := " + " ".join(paths))
        tcl_lines.append(f"set platform_{kind.lower()} [list " + " ".join(f"{{{path}}}" for path in paths) + "]")
    make_lines.append(f"PLATFORM_DONT_USE := {' '.join(DONT_USE)}")
    tcl_lines.append("set platform_dont_use [list " + " ".join(f"{{{pattern}}}" for pattern in DONT_USE) + "]")
    for name, text in (("platform.mk", make_lines), ("platform.tcl", tcl_lines)):
        body = ("\n".join(text) + "\n").encode()
        if write_if_changed(out / name, body):
            print(f"  wrote {name}")
        files[name] = {"source": "flow/platform.py", "sha256": hashlib.sha256(body).hexdigest(), "bytes": len(body)}

    # record the manifest last, so that a broken run is rebuilt
    manifest = {"generator": "flow/platform.py", "kit": str(kit), "inputs_sha256": inputs_hash, "files": files}
    write_if_changed(manifest_path, (json.dumps(manifest, indent=1, sort_keys=True) + "\n").encode())
    write_if_changed(stamp, (inputs_hash + "\n").encode())
    print(f"platform: {len(files)} files, inputs {inputs_hash[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
