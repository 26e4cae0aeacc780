import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def read_pins(path):
    with open(path) as file:
        lines = file.read().splitlines()
    match = re.match(r"# (\S+), die ([\d.]+) x ([\d.]+) um", lines[0]) if lines else None
    if not match:
        fail(f"{path} does not begin with the design and its die")
    pins = []
    for line in lines[1:]:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}: unparsed line '{line}'")
        pins.append(fields)
    if not pins:
        fail(f"{path} lists no pin")
    return match.group(1), float(match.group(2)), float(match.group(3)), pins


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# supply feed points of the top's IR check, one a line
def feeds(arguments):
    with open(arguments.power, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    rows = []
    for net in sorted(sources):
        for point in sources[net]:
            if len(point) != 3:
                fail(f"{arguments.power}: feed point {point} of {net} is not [layer, x, y]")
            layer, x, y = point
            rows.append(f"{net:<4} {layer:<3} {x:9.3f} {y:9.3f}")
    if not rows:
        fail(f"{arguments.power} holds no feed point")
    with open(arguments.output, "w") as file:
        file.write(f"# supply feed points of {arguments.design}, from {arguments.power}\n")
        file.write("# net layer x_um y_um\n")
        file.write("\n".join(rows) + "\n")
    print(f"handoff: {len(rows)} feed points in {arguments.output}")


def lef(arguments):
    design, width, height, pins = read_pins(arguments.pins)
    with open(arguments.lef) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text, re.S | re.M)
    if not macro:
        fail(f"{arguments.lef} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size or abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        fail(f"{arguments.lef}: size {size.groups() if size else None} differs from the die {width} x {height}")

    layers = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin)
        layers[name] = (set(re.findall(r"LAYER (\S+) ;", pin)), use.group(1) if use else "SIGNAL")
    for name, direction, layer, *_ in pins:
        if name not in layers:
            fail(f"{arguments.lef} lacks the pin {name}")
        if layer not in layers[name][0]:
            fail(f"{arguments.lef}: pin {name} is not on {layer}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in layers or layers[net][1] != use:
            fail(f"{arguments.lef} has no {use.lower()} pin {net}")
        if layers[net][0] != {arguments.power_layer}:
            fail(f"{arguments.lef}: {net} is on {sorted(layers[net][0])}, not only on {arguments.power_layer}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in arguments.obstruct.split() if layer not in blocked]
    if missing:
        fail(f"{arguments.lef} has no obstruction on {' '.join(missing)}")
    print(f"handoff: {arguments.lef}, {len(pins)} signal pins, obstructions on {arguments.obstruct}, "
          f"supplies on {arguments.power_layer}")


def liberty(arguments):
    design, _, _, pins = read_pins(arguments.pins)
    with open(arguments.lib) as file:
        text = file.read()
    library = f"{design}_shift_{arguments.corner}" if arguments.mode == "shift" else f"{design}_{arguments.corner}"
    if not re.match(rf"library \({re.escape(library)}\)", text):
        fail(f"{arguments.lib} is not the library {library}")
    if not re.search(rf'cell ?\("?{re.escape(design)}"?\)', text):
        fail(f"{arguments.lib} has no cell {design}")
    named = set(re.findall(r'\b(?:pin|bus) ?\("?([^")]+)"?\)', text))
    missing = sorted({base_name(pin[0]) for pin in pins} - named)
    if missing:
        fail(f"{arguments.lib} lacks {len(missing)} ports: {' '.join(missing[:5])}")
    arcs = len(re.findall(r"\btiming ?\(\)", text))
    delays = []
    for clock in arguments.clocks.split():
        group = re.search(rf'pin ?\("?{clock}"?\) ?\{{(.*?)\n    \}}', text, re.S)
        paths = {}
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                              group.group(1)) if group else None
            if not found:
                fail(f"{arguments.lib} gives {clock} no {kind} insertion delay")
            paths[kind] = float(found.group(1))
        if paths["min"] > paths["max"]:
            fail(f"{arguments.lib}: {clock} has a min insertion delay of {paths['min']:.1f} ps, "
                 f"above its max of {paths['max']:.1f} ps")
        delays.append(f"{clock} {paths['min']:.1f} to {paths['max']:.1f} ps")
    print(f"handoff: {arguments.lib}, {arcs} arcs, insertion delay {', '.join(delays)}")


# The pin file's first line names the database that it was read from, so only the design, the die and
# the pins are compared.
def same_pins(arguments):
    design, width, height, pins = read_pins(arguments.pins)
    reference = read_pins(arguments.reference)
    if (design, width, height) != reference[:3]:
        fail(f"{arguments.pins} is {design} on a {width} x {height} um die, {arguments.reference} "
             f"{reference[0]} on {reference[1]} x {reference[2]} um")
    differ = [index for index, (pin, old) in enumerate(zip(pins, reference[3])) if pin != old]
    if differ or len(pins) != len(reference[3]):
        first = differ[0] if differ else min(len(pins), len(reference[3]))
        found = " ".join(pins[first]) if first < len(pins) else "no pin"
        expected = " ".join(reference[3][first]) if first < len(reference[3]) else "no pin"
        fail(f"pin order of {arguments.pins} differs from {arguments.reference} in {len(differ)} of "
             f"{len(reference[3])} pins, first at pin {first + 1}: '{found}' against '{expected}'")
    print(f"handoff: pin order unchanged, {len(pins)} pins of {design} in {arguments.pins} as in {arguments.reference}")


def gds(arguments):
    import klayout.db as db

    design, width, height, _ = read_pins(arguments.pins)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{arguments.gds} has the top cells {tops}, not {design} alone")
    box = layout.top_cell().dbbox()
    if box.empty() or box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 \
            or box.top > height + 0.001:
        fail(f"{arguments.gds}: extent {box} is not inside the die {width} x {height}")

    # The block's cell must carry the block's own layout, shape for shape on each layer and instance
    # for instance, so that the top was not streamed with an empty or older block.
    if arguments.block:
        name, path = arguments.block.split("=")
        block = db.Layout()
        block.read(path)
        expected = summary(block, block.top_cell())
        if block.top_cell().name != name:
            fail(f"{path} is the layout of {block.top_cell().name}, not {name}")
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            fail(f"{arguments.gds} holds no layout of {name}")
        found = summary(layout, cell)
        if found != expected:
            differ = sorted(key for key in set(found) | set(expected) if found.get(key) != expected.get(key))
            fail(f"{arguments.gds}: cell {name} differs from {path} in {len(differ)} layers or children, "
                 f"first {differ[:3]}")
        print(f"handoff: {arguments.gds} holds {name} as in {path}, {sum(expected.values())} shapes and instances")
    print(f"handoff: {arguments.gds}, top cell {design}, {box.width():.3f} x {box.height():.3f} um")


def summary(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index).size()
        if shapes:
            counts[f"{info.layer}/{info.datatype}"] = counts.get(f"{info.layer}/{info.datatype}", 0) + shapes
    for instance in cell.each_inst():
        key = f"cell {instance.cell.name}"
        counts[key] = counts.get(key, 0) + instance.size()
    return counts


CONTENTS = [
    (r"\.lef$", "abstract LEF"),
    (r"_shift_(SS|TT|FF)\.lib$", "Liberty timing model, shift mode, {0}"),
    (r"_(SS|TT|FF)\.lib$", "Liberty timing model, {0}"),
    (r"_(SS|TT|FF)\.spef$", "parasitics, {0} (one rule set for all corners)"),
    (r"_(func|shift)\.sdc$", "constraints, mode {0}, resolved"),
    (r"\.v$", "netlist"),
    (r"\.gds$", "layout"),
    (r"\.pins$", "pin order"),
    (r"_feeds\.txt$", "supply feed points"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(arguments):
    git = lambda *words: subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    lines = ["hand-off views of kwle and kwle_partition",
             f"commit {git('rev-parse', 'HEAD').strip()}"]
    if changed:
        lines.append(f"checkout differs from the commit in {len(changed)} files: "
                     + " ".join(line[3:] for line in changed))
    for level, folder in (("partition", arguments.partition), ("top", arguments.top)):
        lines.append(f"{level} run {folder}, final.odb sha256 {sha256(os.path.join(folder, 'final.odb'))}")
    ecos = dict(eco.split("=") for eco in arguments.eco)
    for level, database in ecos.items():
        lines.append(f"{level} database {database}, sha256 {sha256(database)}")
    lines.append("")

    rows = []
    for level in ("partition", "top", *ecos):
        folder = os.path.join(arguments.handoff, level)
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            content = next((text.format(*match.groups()) for pattern, text in CONTENTS
                            if (match := re.search(pattern, name))), None)
            if content is None:
                fail(f"{path} is no hand-off view")
            if os.path.getsize(path) == 0:
                fail(f"{path} is empty")
            rows.append((f"{level}/{name}", str(os.path.getsize(path)), sha256(path), content))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    for row in rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3])
    with open(os.path.join(arguments.handoff, "MANIFEST"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {os.path.join(arguments.handoff, 'MANIFEST')}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("feeds")
command.add_argument("--power", required=True)
command.add_argument("--design", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=feeds)
command = commands.add_parser("lef")
command.add_argument("--lef", required=True)
command.add_argument("--pins", required=True)
command.add_argument("--obstruct", required=True)
command.add_argument("--power-layer", required=True)
command.set_defaults(run=lef)
command = commands.add_parser("liberty")
command.add_argument("--lib", required=True)
command.add_argument("--pins", required=True)
command.add_argument("--corner", required=True)
command.add_argument("--clocks", required=True)
command.add_argument("--mode", choices=("func", "shift"), default="func")
command.set_defaults(run=liberty)
command = commands.add_parser("same-pins")
command.add_argument("--pins", required=True)
command.add_argument("--reference", required=True)
command.set_defaults(run=same_pins)
command = commands.add_parser("gds")
command.add_argument("--gds", required=True)
command.add_argument("--pins", required=True)
command.add_argument("--block", help="NAME=GDS of a block whose layout the cell NAME must hold")
command.set_defaults(run=gds)
command = commands.add_parser("manifest")
command.add_argument("--handoff", required=True)
command.add_argument("--partition", required=True)
command.add_argument("--top", required=True)
command.add_argument("--eco", action="append", default=[], help="NAME=ODB of an ECO top written in the folder NAME")
command.set_defaults(run=manifest)
arguments = parser.parse_args()
arguments.run(arguments)
