#!/usr/bin/env python3
"""Fail when a library, abstract or netlist read by the flow or by signoff holds a 128x64 macro."""

import argparse
import glob
import gzip
import json
import mmap
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
WITHDRAWN = re.compile(rb"\b\w*128x64\w*\b")

# orfs variables whose files synthesis and the flow read
FLOW_VARIABLES = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "LIB_FILES", "WC_NLDM_LIB_FILES",
                  "TC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "GDS_FILES", "ADDITIONAL_GDS", "VERILOG_FILES",
                  "LATCH_MAP_FILE", "CLKGATE_MAP_FILE", "ADDER_MAP_FILE", "SDC_FILE", "SYNTH_CANONICALIZE_TCL"]

# variables that a flow configuration may export without naming files
FLOW_SETTINGS = {"DESIGN_NAME", "PLATFORM", "PLATFORM_DIR", "SYNTH_HDL_FRONTEND", "ABC_CLOCK_PERIOD_IN_PS", "CORNER",
                 "ASAP7_USE_VT", "SYNTH_HIERARCHICAL", "SYNTH_MINIMUM_KEEP_SIZE", "SYNTH_ARGS"}

# signoff keys of a block ('signoff help settings'): those that name files, and the others
SIGNOFF_FILES = set("""
design files.synth files.odb files.def files.gds platform.lef platform.gds platform.netlist corner[].lib
corner[].extra_lib corner[].rcx macro[].lef macro[].gds macro[].lib macro[].model macro[].netlist macro[].report
mode[].sdc sim.models extra_bench[].files extra_bench[].inc frozen.start rebuilt[].committed rebuilt[].built
decks.own fault[].patch fault[].needs
""".split())
SIGNOFF_SETTINGS = set("""
kind kit name vars patience limits cells related_clocks allow[].names allow[].reason allow[].what corner[].name
corner[].rc corner[].role coverage.exclude[].module coverage.exclude[].reason coverage.exclude[].signal
coverage.exclude[].text crossing[].from crossing[].gated_by crossing[].modes crossing[].reason crossing[].scheme
crossing[].stages crossing[].to decks.density decks.ends_at_def decks.extra_rules decks.magic decks.replaced
decks.waiver[].box decks.waiver[].cell decks.waiver[].reason decks.waiver[].rule extra_bench[].defines
extra_bench[].plusargs extra_bench[].timescale extra_bench[].top fault[].build fault[].command fault[].fails
fault[].name fault[].release fault[].says frozen.except frozen.keep frozen.layers frozen.reason goal[].figure
goal[].max goal[].min goal[].value inserted[].hold inserted[].ports inserted[].reason inserted[].stage macro[].name
mode[].corners mode[].name mode[].vars mutants.keep[].module mutants.keep[].reason power.corner power.from_ns
power.macro_mw power.mode power.sources power.to_ns power.volts power.workload retimed[].reason retimed[].registers
routing.top_layer routing.top_supply_layer sim.delay_ps timing.analog_port[].name timing.analog_port[].reason
timing.clock[].modes timing.clock[].name timing.clock[].optional timing.clock[].period_ns
timing.clock[].uncertainty_ns timing.depth_derates timing.macro_pin[].name timing.macro_pin[].reason
timing.max_delay_ns timing.max_fanout timing.max_slew_ns timing.mesh timing.offset[].name timing.offset[].reason
timing.port[].against timing.port[].both_edges timing.port[].driver timing.port[].input_ns timing.port[].input_pct
timing.port[].load_ff timing.port[].modes timing.port[].name timing.port[].optional timing.port[].output_ns
timing.port[].output_pct timing.slower_variant.reason timing.slower_variant.scale
""".split())

# An early run has no layout, decks or project checks, so it reads none of these.
EARLY_UNREAD = {"platform.gds", "platform.netlist", "macro[].gds", "macro[].netlist", "macro[].report",
                "frozen.start", "rebuilt[].committed", "rebuilt[].built", "decks.own", "fault[].patch", "fault[].needs"}

# design.json keys ('signoff help function'): the sources, and the others, which name no library or netlist
DESIGN_FILES = ["files", "verilog", "inc", "bench.files", "bench.inc", "flow.config", "flow.sdc"]
DESIGN_SETTINGS = {"top", "language", "defines", "clocks", "reset", "more_resets", "bench.top", "bench.data",
                   "bench.seconds", "bench.plusargs", "bench.defines", "bench.timescale", "bench.instance", "spec",
                   "model", "macros", "platform", "goal", "lineage"}

# signoff's own views of asap7 where a configuration names none
KIT = "$FLOW_HOME/platforms/asap7"
SIGNOFF_KIT = {
    "lef": [f"{KIT}/lef/asap7_tech_1x_201209.lef", f"{KIT}/lef/asap7sc7p5t_28_*_1x_220121a.lef"],
    "gds": [f"{KIT}/gds/asap7sc7p5t_28_*_220121a.gds"],
    "netlist": [],
    "lib": [f"{KIT}/lib/NLDM/asap7sc7p5t_{part}_{{flavour}}_{{corner}}_nldm_{end}" for part, end in (
        ("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
        ("SIMPLE", "211120.lib.gz"))],
    "corners": ["SS", "TT", "FF"],
    "rcx": f"{KIT}/rcx_patterns.rules",
}
# Signoff loads the flavours that the netlist uses, so all four are read here.
SIGNOFF_FLAVOURS = ["RVT", "LVT", "SLVT", "SRAM"]
MACRO_FOLDERS = ["$FLOW_HOME/platforms/ihp-sg13g2", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram",
                 "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros", KIT]


class CheckError(Exception):
    pass


def substitute(value, variables, open_names=()):
    if isinstance(value, dict):
        return {key: substitute(entry, variables, open_names) for key, entry in value.items()}
    if isinstance(value, list):
        return [substitute(entry, variables, open_names) for entry in value]
    if not isinstance(value, str):
        return value

    def replace(match):
        name = match[1] or match[2]
        if name in open_names:
            raise CheckError(f"vars.{name} refers to itself")
        return substitute(str(variables[name]), variables, (*open_names, name)) if name in variables else match[0]

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, value)


def expand(pattern, base=ROOT):
    """The files that a path, a pattern or a folder names, or the path itself when nothing is there."""
    path = Path(base, substitute(str(pattern), {"FLOW_HOME": FLOW_HOME, "PDK_ROOT": PDK_ROOT}))
    found = [path] if path.exists() else [Path(match) for match in sorted(glob.glob(str(path), recursive=True))]
    files = [inner for one in found for inner in (sorted(one.rglob("*")) if one.is_dir() else [one]) if not inner.is_dir()]
    return [str(file) for file in files] or [str(path)]


def as_list(value):
    if value is None:
        return []
    if isinstance(value, dict):
        return list(value.values())
    return [value] if isinstance(value, str) else list(value)


def values_at(table, key):
    """Every value under a dotted key, where NAME[] steps into each table of an array."""
    head, _, rest = key.partition(".")
    value = table.get(head.removesuffix("[]")) if isinstance(table, dict) else None
    if value is None:
        return []
    entries = value if head.endswith("[]") else [value]
    return [found for entry in entries for found in (values_at(entry, rest) if rest else [entry])]


def unknown_keys(table, known, prefix=""):
    for key, value in table.items():
        name = prefix + key
        if name in known:
            continue
        if isinstance(value, list) and all(isinstance(entry, dict) for entry in value) \
                and any(other.startswith(name + "[].") for other in known):
            for entry in value:
                yield from unknown_keys(entry, known, name + "[].")
        elif isinstance(value, dict) and any(other.startswith(name + ".") for other in known):
            yield from unknown_keys(value, known, name + ".")
        else:
            yield name


# flow configurations

def flow_files(config, defines, platform):
    try:
        text = Path(config).read_text()
    except OSError as error:
        raise CheckError(f"{config}: {error}") from None
    unknown = sorted(set(re.findall(r"^\s*export\s+(\w+)", text, re.M)) - set(FLOW_VARIABLES) - FLOW_SETTINGS)
    if unknown:
        raise CheckError(f"{config} exports {', '.join(unknown)}, which this check cannot tell from a setting")

    # Only the variables given here may reach the flow's make, not those of the make that runs this check.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    names = FLOW_VARIABLES + ["PLATFORM_DIR"]
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={config}",
               "WORK_HOME=/tmp/kwle-check-kit", *(f"{name}={value}" for name, value in defines.items()),
               *(f"print-{name}" for name in names)]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"cannot read the flow's variables from {config}:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.split()
    if sorted(values) != sorted(names):
        raise CheckError(f"{config}: the flow printed no value for {', '.join(sorted(set(names) - set(values)))}")

    if [os.path.realpath(path) for path in values["PLATFORM_DIR"]] != [os.path.realpath(platform)]:
        raise CheckError(f"{config} reads the platform {' '.join(values['PLATFORM_DIR'])}, not {platform}")
    found = [("flow configuration", config)]
    for name in FLOW_VARIABLES:
        found += [(f"flow {name}", path) for value in values[name] for path in expand(value)]
    return found


# signoff configurations

def read_signoff(path, parents, sources, variables):
    """A configuration with its included files, merged as signoff merges them."""
    resolved = path.resolve()
    if resolved in parents:
        raise CheckError(f"{path} includes itself")
    if resolved in sources:
        return {}
    sources.append(resolved)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}") from None
    variables = config.get("vars", {}) | variables
    included = substitute(config.pop("include", []), variables)
    whole = {}
    for other in as_list(included):
        merge(whole, read_signoff(ROOT / other, (*parents, resolved), sources, variables), "", other)
    return merge(whole, config, "", path)


def merge(into, other, prefix, source):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, f"{prefix}{key}.", source)
        elif prefix + key == "corner":
            named = {entry.get("name"): entry for entry in into[key]}
            for entry in value:
                if entry.get("name") in named:
                    merge(named[entry["name"]], entry, f"corner {entry['name']}: ", source)
                else:
                    into[key].append(entry)
        elif isinstance(value, list) and isinstance(into[key], list) and all(isinstance(entry, dict) for entry in value + into[key]):
            into[key] = into[key] + value
        elif value != into[key]:
            raise CheckError(f"{source}: {prefix}{key} is already set, to another value, by an included file")
    return into


def shipped(name, pattern):
    """A kit macro's view, found where signoff looks for it."""
    places = [f"{folder}/{pattern}" for folder in MACRO_FOLDERS] + [f"$FLOW_HOME/platforms/sky130ram/{name}/{Path(pattern).name}"]
    for place in places:
        hits = sorted(glob.glob(substitute(place, {"FLOW_HOME": FLOW_HOME, "PDK_ROOT": PDK_ROOT}), recursive=True))
        if hits:
            return hits
    return []


def signoff_files(path, defines, early):
    sources = []
    config = read_signoff(ROOT / path, (), sources, defines)
    variables = config.get("vars", {})
    for name in defines:
        if name not in variables:
            raise CheckError(f"{path}: -D {name}, but [vars] has no such entry")
    config = substitute(config, {"FLOW_HOME": FLOW_HOME, "PDK_ROOT": PDK_ROOT} | variables | defines)
    unknown = sorted(set(unknown_keys(config, SIGNOFF_FILES | SIGNOFF_SETTINGS)))
    if unknown:
        raise CheckError(f"{path}: this check cannot read {', '.join(unknown)}")
    if config.get("kind") != "block" or config.get("kit") != "asap7":
        raise CheckError(f"{path}: this check knows only an asap7 block's views, not kind {config.get('kind')}, kit {config.get('kit')}")
    if early:
        kind = Path(early).suffix[1:]
        if kind not in ("odb", "def", "v"):
            raise CheckError(f"--early takes an .odb, .def or synthesised .v file, not {early}")
        config["files"] = {"synth" if kind == "v" else kind: os.path.abspath(early)}

    found = [("signoff configuration", str(source)) for source in sources]
    unread = []

    def add(key, label, patterns):
        listed = unread if early and key in EARLY_UNREAD else found
        listed += [(label, file) for pattern in as_list(patterns) for file in expand(pattern)]

    for view, pattern in config.get("files", {}).items():
        add(f"files.{view}", f"signoff files.{view}", pattern)

    platform = config.get("platform", {})
    for view in ("lef", "gds", "netlist"):
        add(f"platform.{view}", f"signoff platform.{view}", platform.get(view) or SIGNOFF_KIT[view])

    for corner in config.get("corner") or [{"name": name} for name in SIGNOFF_KIT["corners"]]:
        name = corner.get("name", "")
        stem = re.sub(r"_rc(min|nom|max)$", "", name)
        stem = {"WC": "SS", "TC": "TT", "BC": "FF"}.get(stem, stem)
        libs = corner.get("lib") or [lib.format(flavour=flavour, corner=stem)
                                     for flavour in SIGNOFF_FLAVOURS for lib in SIGNOFF_KIT["lib"]]
        add("corner[].lib", f"signoff corner {name}", libs + as_list(corner.get("extra_lib")))
        add("corner[].rcx", f"signoff corner {name} rcx", corner.get("rcx") or SIGNOFF_KIT["rcx"])

    # a macro's view that its entry leaves out is the kit's, where the kit ships one
    for macro in config.get("macro", []):
        name = macro["name"]
        views = {"lef": shipped(name, f"lef/{name}.lef")[:1], "gds": shipped(name, f"gds/{name}.gds")[:1],
                 "model": shipped(name, f"verilog/{name}.*v"),
                 "lib": shipped(name, f"lib/**/{name}.lib") or shipped(name, f"lib/{name}_*.lib")}
        for view in ("lef", "gds", "lib", "model", "netlist", "report"):
            add(f"macro[].{view}", f"signoff macro {name}.{view}", macro.get(view, views.get(view)))

    for key in ("mode[].sdc", "sim.models", "extra_bench[].files", "extra_bench[].inc", "frozen.start",
                "rebuilt[].committed", "rebuilt[].built", "decks.own", "fault[].patch", "fault[].needs"):
        for value in values_at(config, key):
            add(key, f"signoff {key}", value)

    design = config.get("design", "design.json")
    add("design", "signoff design", design)
    try:
        design_json = json.loads((ROOT / design).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: design {design}: {error}") from None
    unknown = sorted(set(unknown_keys(design_json, set(DESIGN_FILES) | DESIGN_SETTINGS)))
    if unknown:
        raise CheckError(f"{design}: this check cannot read {', '.join(unknown)}")
    for key in DESIGN_FILES:
        for value in values_at(design_json, key):
            add(key, f"design {key}", value)
    return found, unread


# files

def holds(path):
    with open(path, "rb") as file:
        if os.fstat(file.fileno()).st_size == 0:
            return []
        if file.read(2) == b"\x1f\x8b":
            file.seek(0)
            data = gzip.decompress(file.read())
        else:
            data = mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ)
        if data.find(b"128x64") < 0:
            return []
        return sorted({match.decode() for match in WITHDRAWN.findall(data)})


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(f"{ROOT}/") else path


class Configuration(argparse.Action):
    def __call__(self, parser, namespace, value, option):
        entry = {"kind": self.dest, "path": value, "defines": {}, "early": None}
        getattr(namespace, self.dest).append(entry)
        namespace.last = entry


class Define(argparse.Action):
    def __call__(self, parser, namespace, value, option):
        name, equals, setting = value.partition("=")
        if not getattr(namespace, "last", None):
            parser.error(f"{option} {value} needs a --flow or --signoff before it")
        if not (name and equals):
            parser.error(f"{option} {value}: give NAME=VALUE")
        namespace.last["defines"][name] = setting


class Early(argparse.Action):
    def __call__(self, parser, namespace, value, option):
        if getattr(namespace, "last", None) is None or namespace.last["kind"] != "signoff":
            parser.error(f"{option} {value} needs a --signoff before it")
        namespace.last["early"] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=str(ROOT / "build/kit"), help="kit copy that the flow reads")
    parser.add_argument("--flow", dest="flow", action=Configuration, default=[], help="ORFS config.mk")
    parser.add_argument("--signoff", dest="signoff", action=Configuration, default=[], help="signoff configuration")
    parser.add_argument("-D", action=Define, metavar="NAME=VALUE",
                        help="a make variable of the --flow, or a [vars] entry of the --signoff, named before it")
    parser.add_argument("--early", action=Early, metavar="DATABASE",
                        help="the --signoff before it as an early run on this .odb, .def or .v reads it")
    parser.add_argument("--netlist", action="append", default=[], help="netlist or database written by the flow")
    parser.add_argument("--view", action="append", default=[], help="abstract or timing view that a stage reads")
    arguments = parser.parse_args()

    platform = os.path.abspath(arguments.platform)
    if not Path(platform, "config.mk").is_file():
        sys.exit(f"FAIL: {platform} is no platform folder (no config.mk)")

    listed = [("kit", str(path)) for path in sorted(Path(platform).rglob("*")) if path.is_file()]
    unread = []
    failures = 0
    for entry in arguments.flow + arguments.signoff:
        try:
            if entry["kind"] == "flow":
                listed += flow_files(os.path.abspath(entry["path"]), entry["defines"], platform)
            else:
                found, left_out = signoff_files(entry["path"], entry["defines"], entry["early"])
                listed += found
                unread += left_out
        except CheckError as error:
            print(f"FAIL     {error}")
            failures += 1
    listed += [("netlist", os.path.abspath(path)) for path in arguments.netlist]
    listed += [("view", os.path.abspath(path)) for path in arguments.view]

    seen = set()
    read = []
    for label, path in listed:
        real = os.path.realpath(path)
        if real in seen:
            continue
        seen.add(real)
        if not Path(path).is_file():
            print(f"MISSING  {label:32} {shown(path)}")
            failures += 1
            continue
        if label != "kit" and Path(path).stat().st_size == 0:
            print(f"EMPTY    {label:32} {shown(path)}")
            failures += 1
            continue
        hits = holds(path)
        read.append(real)
        if hits:
            print(f"HOLDS    {label:32} {shown(path)}: {' '.join(hits)}")
            failures += 1
        elif label != "kit":
            print(f"clean    {label:32} {shown(path)}")
    for label, path in unread:
        if os.path.realpath(path) not in seen:
            print(f"early    {label:32} {shown(path)}: not read by an early run")

    kit_count = sum(1 for path in read if path.startswith(f"{os.path.realpath(platform)}/"))
    print(f"{len(read)} files read ({kit_count} in {shown(platform)}, {len(read) - kit_count} others), {failures} failing")
    if failures:
        print("KIT CHECK FAIL")
        return 1
    print("KIT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
