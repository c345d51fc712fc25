#!/usr/bin/env python3
"""Content stamp of one flow stage: rewrites STAMP only when the stage's settings or input files change."""

import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

# Settings that ORFS reads in every OpenROAD stage but lists under none
SHARED = ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "DONT_USE_CELLS", "FLOW_SDC",
          "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "LIB_FILES", "PLATFORM"]

# Our stage names against the stage names of ORFS's variable list
ORFS_STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "final": ["final"],
}

TCL_REFERENCE = re.compile(r"[\w./-]+\.(?:tcl|sdc)")


def stage_variables(stage):
    table = yaml.safe_load(Path(os.environ["FLOW_HOME"], "scripts", "variables.yaml").read_text())
    names = set(SHARED)
    for name, entry in table.items():
        stages = entry.get("stages", [])
        if "All stages" in stages or set(stages) & set(ORFS_STAGES[stage]):
            names.add(name)
    return sorted(names)


def orfs_values(make_args, names):
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile")]
    command += make_args + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def referenced_files(path, root, seen):
    """A Tcl or SDC file of the project and the project files that it sources."""
    if path in seen:
        return
    seen.add(path)
    if path.suffix not in (".tcl", ".sdc") or root not in path.parents:
        return
    for token in TCL_REFERENCE.findall(path.read_text(errors="replace")):
        # A path under the project root is taken as it stands. Otherwise the
        # name is looked up beside the file and in flow/common.
        direct = root / token.lstrip("/")
        if token.startswith("/") and direct.is_file():
            referenced_files(direct.resolve(), root, seen)
            continue
        name = Path(token).name
        for folder in (path.parent, root / "flow" / "common"):
            candidate = folder / name
            if candidate.is_file():
                referenced_files(candidate.resolve(), root, seen)


def main():
    stage, stamp = sys.argv[1], Path(sys.argv[2])
    make_args = sys.argv[3:]
    root = Path.cwd().resolve()
    values = orfs_values(make_args, stage_variables(stage))

    digest = hashlib.sha256()
    files = set()
    for name in sorted(values):
        digest.update(f"{name}={values[name]}\n".encode())
        for token in values[name].split():
            path = Path(token)
            if path.is_file():
                referenced_files(path.resolve(), root, files)
    for path in sorted(files):
        digest.update(f"{path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp.name}: inputs changed")


if __name__ == "__main__":
    main()
