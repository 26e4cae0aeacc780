#!/usr/bin/env python3
"""Writes the patched copy of rtl/, tb/ and designs/ for an ECO.

    python3 eco/source.py --patch eco/eco1.patch --output build/eco1/source
    python3 eco/source.py --patch eco/eco1.patch --exclude rtl/kwle_distributor.sv --output OTHER
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ("rtl", "tb", "designs")
DESIGN = "designs/kwle.json"


class PatchError(Exception):
    pass


def fail(message):
    print(f"eco/source.py: error: {message}", file=sys.stderr)
    sys.exit(1)


def patch_path(line, strip):
    """The path of a ---/+++ line after stripping `strip` leading components, None for /dev/null."""
    name = line[4:].rstrip("\n")
    # diff -u puts a tab and a date after the name
    name = name.split("\t")[0]
    if name == "/dev/null":
        return None
    parts = name.split("/")
    if len(parts) <= strip:
        raise PatchError(f"cannot strip {strip} component(s) from {name!r}")
    return "/".join(parts[strip:])


HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def split_patch(text):
    """The patch as a list of (path, lines) sections, one for each file, in order.

    Hunks are read by their line counts, so a removed line that begins with '--' is never taken
    for the next file's header."""
    lines = text.splitlines(keepends=True)
    sections = []
    pending = []            # lines ahead of the next '---' (diff or git headers)
    i = 0
    while i < len(lines):
        line = lines[i]
        if line.startswith("--- ") and i + 1 < len(lines) and lines[i + 1].startswith("+++ "):
            old = patch_path(line, 1)
            new = patch_path(lines[i + 1], 1)
            path = new if new is not None else old
            if path is None:
                raise PatchError(f"line {i + 1}: neither side names a file")
            body = pending + [line, lines[i + 1]]
            pending = []
            hunks = 0
            i += 2
            while i < len(lines) and lines[i].startswith("@@"):
                match = HUNK.match(lines[i])
                if not match:
                    raise PatchError(f"line {i + 1}: malformed hunk header {lines[i].rstrip()!r}")
                old_left = int(match.group(1)) if match.group(1) is not None else 1
                new_left = int(match.group(2)) if match.group(2) is not None else 1
                body.append(lines[i])
                hunks += 1
                i += 1
                while old_left > 0 or new_left > 0:
                    if i >= len(lines):
                        raise PatchError(f"{path}: the patch ends inside a hunk")
                    line = lines[i]
                    if line.startswith("\\"):
                        pass
                    elif line.startswith(" ") or line in ("\n", "\r\n"):
                        old_left -= 1
                        new_left -= 1
                    elif line.startswith("-"):
                        old_left -= 1
                    elif line.startswith("+"):
                        new_left -= 1
                    else:
                        raise PatchError(f"line {i + 1}: {path}: hunk shorter than its header says")
                    if old_left < 0 or new_left < 0:
                        raise PatchError(f"line {i + 1}: {path}: hunk longer than its header says")
                    body.append(line)
                    i += 1
                while i < len(lines) and lines[i].startswith("\\"):
                    body.append(lines[i])
                    i += 1
            if hunks == 0:
                raise PatchError(f"{path}: no hunk")
            sections.append((path, body))
        else:
            pending.append(line)
            i += 1
    if any(line.strip() and not line.startswith(("diff ", "Only in ", "index ", "new file", "deleted file"))
           for line in pending):
        raise PatchError("text after the last hunk is not part of a unified diff")
    if not sections:
        raise PatchError("no unified diff in the patch")
    return sections


def run_patch(copy, patch_file, dry_run):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", copy, "-i", patch_file]
    if dry_run:
        command.append("--dry-run")
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise PatchError("patch -p1 does not apply cleanly:\n" + output.rstrip())
    inexact = [line for line in output.splitlines() if "offset" in line or "fuzz" in line]
    if inexact:
        raise PatchError("patch -p1 applies only with offsets or fuzz, so the files it was made from "
                         "are not the released ones:\n" + "\n".join(inexact))
    return output


def rewrite_design(copy, prefix):
    """Points the copied design file's source paths into the copy; returns the paths rewritten."""
    path = os.path.join(copy, DESIGN)
    with open(path) as handle:
        design = json.load(handle)
    moved = []

    def inside(entry):
        return os.path.normpath(entry).split(os.sep)[0] in COPIED and not os.path.isabs(entry)

    def move(holder, key):
        if holder is None or holder.get(key) is None:
            return
        entries = []
        for entry in holder[key]:
            if inside(entry):
                if not os.path.exists(os.path.join(copy, entry)):
                    raise PatchError(f"{DESIGN} names {entry}, which the copy does not hold")
                entries.append(f"{prefix}/{os.path.normpath(entry)}")
                moved.append(entry)
            else:
                entries.append(entry)
        holder[key] = entries

    for key in ("files", "inc"):
        move(design, key)
    for key in ("files", "inc"):
        move(design.get("bench"), key)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--patch", required=True, help="unified diff for patch -p1 from the project's root")
    parser.add_argument("--output", required=True, help="folder of the copy (emptied first)")
    parser.add_argument("--exclude", action="append", default=[], metavar="FILE",
                        help="leave the patch's changes to FILE (a path from the root) out; repeatable")
    args = parser.parse_args()

    output = os.path.abspath(args.output)
    relative = os.path.relpath(output, ROOT)
    # the output is emptied, so inside the project it must lie under build/, and never hold the project
    if not relative.startswith("..") and (relative.split(os.sep)[0] != "build" or relative == "build"):
        fail(f"--output {args.output} would overwrite the project's own files: give a folder under build/")
    if ROOT == output or ROOT.startswith(output + os.sep):
        fail(f"--output {args.output} holds the project")
    prefix = output if relative.startswith("..") else relative

    # a failed run leaves no copy, so nothing stale looks finished
    if os.path.isdir(output) and not os.path.islink(output):
        shutil.rmtree(output)
    elif os.path.lexists(output):
        os.remove(output)
    parent = os.path.dirname(output)
    os.makedirs(parent, exist_ok=True)
    work = tempfile.mkdtemp(prefix=os.path.basename(output) + ".partial.", dir=parent)
    try:
        with open(args.patch) as handle:
            sections = split_patch(handle.read())
        paths = [path for path, _ in sections]
        for path in paths:
            if os.path.isabs(path) or ".." in path.split("/") or path.split("/")[0] not in COPIED:
                raise PatchError(f"the patch changes {path}, which lies outside {', '.join(COPIED)}")
        excluded = [os.path.normpath(path) for path in args.exclude]
        for path in excluded:
            if path not in paths:
                raise PatchError(f"--exclude {path}: the patch does not change it (it changes {', '.join(paths)})")
        kept = [(path, body) for path, body in sections if path not in excluded]

        copy = os.path.join(work, "copy")
        os.makedirs(copy)
        for folder in COPIED:
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder), symlinks=False)

        applied = os.path.join(work, "applied.patch")
        with open(applied, "w") as handle:
            for _, body in kept:
                handle.writelines(body)
        if kept:
            run_patch(copy, applied, dry_run=True)
            log = run_patch(copy, applied, dry_run=False)
        else:
            log = ""
        moved = rewrite_design(copy, prefix)

        os.rename(copy, output)
    except (PatchError, OSError, ValueError) as error:
        shutil.rmtree(work, ignore_errors=True)
        fail(f"{args.patch}: {error}\nno copy written at {args.output}")
    shutil.rmtree(work, ignore_errors=True)

    for line in log.splitlines():
        print(f"  {line}")
    for path in excluded:
        print(f"  left out: {path}")
    print(f"{args.output}: {', '.join(COPIED)} with {args.patch} applied "
          f"({len(kept)} of {len(sections)} files); {DESIGN} points {len(moved)} paths into the copy")


if __name__ == "__main__":
    main()
