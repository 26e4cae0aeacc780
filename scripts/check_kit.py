#!/usr/bin/env python3
"""Fail when a library, abstract or netlist read by the flow or by signoff holds a 128x64 macro."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WITHDRAWN = re.compile(rb"\b\w*128x64\w*\b")

# orfs variables whose files synthesis and the flow read
FLOW_VARIABLES = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES", "ADDITIONAL_LIBS", "WC_NLDM_LIB_FILES",
                  "TC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "GDS_FILES", "ADDITIONAL_GDS", "VERILOG_FILES",
                  "LATCH_MAP_FILE", "CLKGATE_MAP_FILE", "ADDER_MAP_FILE"]

# signoff's own views of the kit where a configuration has no [platform]
SIGNOFF_KIT = {
    "lef": ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
            "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"],
    "gds": ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"],
    "lib": ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*"],
}


def expand(pattern, variables):
    for key, value in variables.items():
        pattern = pattern.replace(f"${key}", value).replace(f"${{{key}}}", value)
    pattern = os.path.expandvars(pattern)
    path = pattern if os.path.isabs(pattern) else str(ROOT / pattern)
    found = sorted(glob.glob(path, recursive=True))
    return found or [path]


def platform_files(platform):
    return [("kit", str(path)) for path in sorted(Path(platform).rglob("*")) if path.is_file()]


def flow_files(config, platform):
    targets = [f"print-{name}" for name in FLOW_VARIABLES]
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={config}",
               f"PLATFORM_DIR={platform}", "WORK_HOME=/tmp/kwle-check-kit", *targets]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL: cannot read the flow's variables from {config}:\n{result.stderr}")
    found = []
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in FLOW_VARIABLES:
            found += [(f"flow {name}", path) for path in value.split()]
    return found


def signoff_files(config_path):
    config = tomllib.loads(Path(config_path).read_text())
    variables = {"FLOW_HOME": FLOW_HOME, "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk")}
    variables |= {key: str(value) for key, value in config.get("vars", {}).items()}
    found = []

    def add(label, patterns):
        for pattern in [patterns] if isinstance(patterns, str) else patterns:
            found.extend((label, path) for path in expand(pattern, variables))

    platform = config.get("platform", {})
    for view in ("lef", "gds", "netlist"):
        add(f"signoff platform.{view}", platform.get(view, SIGNOFF_KIT.get(view, [])))
    if not any(corner.get("lib") for corner in config.get("corner", [])):
        add("signoff kit lib", SIGNOFF_KIT["lib"])
    for corner in config.get("corner", []):
        add(f"signoff corner {corner.get('name')}", corner.get("lib", []) + corner.get("extra_lib", []))

    # a macro named without views takes the kit's, as signoff finds them
    for macro in config.get("macro", []):
        name = macro["name"]
        kit = "$FLOW_HOME/platforms/asap7"
        views = {"lef": [f"{kit}/lef/{name}.lef"], "lib": [f"{kit}/lib/**/{name}.lib"],
                 "model": [f"{kit}/verilog/{name}.*v"]}
        for view in ("lef", "gds", "lib", "model", "netlist"):
            given = macro.get(view, views.get(view, []))
            if isinstance(given, dict):
                given = list(given.values())
            add(f"signoff macro {name}.{view}", given)

    files = config.get("files", {})
    if "synth" in files:
        add("signoff files.synth", files["synth"])
    design = config.get("design", "design.json")
    design_path = ROOT / design
    if design_path.exists():
        design_json = json.loads(design_path.read_text())
        add("design files", design_json.get("files") or [])
        add("design verilog", design_json.get("verilog") or [])
    else:
        found.append(("signoff design", str(design_path)))
    return found


def read(path):
    data = Path(path).read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=str(ROOT / "build/kit"), help="kit copy that the flow reads")
    parser.add_argument("--flow", action="append", default=[], help="ORFS config.mk")
    parser.add_argument("--signoff", action="append", default=[], help="signoff configuration")
    parser.add_argument("--netlist", action="append", default=[], help="netlist written by the flow")
    arguments = parser.parse_args()

    platform = str(Path(arguments.platform).resolve())
    if not Path(platform, "config.mk").is_file():
        sys.exit(f"FAIL: {platform} is no platform folder (no config.mk)")

    listed = platform_files(platform)
    for config in arguments.flow:
        listed += flow_files(str(Path(config).resolve()), platform)
    for config in arguments.signoff:
        listed += signoff_files(config)
    listed += [("netlist", str(Path(path).resolve())) for path in arguments.netlist]

    seen = set()
    failures = 0
    for label, path in listed:
        if path in seen:
            continue
        seen.add(path)
        if not Path(path).is_file():
            print(f"MISSING  {label:32} {path}")
            failures += 1
            continue
        hits = sorted({match.decode() for match in WITHDRAWN.findall(read(path))})
        if hits:
            print(f"HOLDS    {label:32} {path}: {' '.join(hits)}")
            failures += 1
        elif label != "kit":
            print(f"clean    {label:32} {path}")

    kit_count = sum(1 for label, _ in listed if label == "kit")
    print(f"{len(seen)} files read ({kit_count} in {platform}), {failures} failing")
    if failures:
        print("KIT CHECK FAIL")
        return 1
    print("KIT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
