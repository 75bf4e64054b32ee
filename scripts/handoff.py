#!/usr/bin/env python3
"""Gather the hand-off set into one folder and write its manifest."""

import argparse
import datetime
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

GDS_HEADER = b"\x00\x06\x00\x02"


class HandoffError(Exception):
    pass


def check_view(source, name, level):
    """Reject a view that is missing, empty or plainly not what its name says."""
    if not source.is_file():
        raise HandoffError(f"{name}: {source} is missing")
    if source.stat().st_size == 0:
        raise HandoffError(f"{name}: {source} is empty")

    suffix = Path(name).suffix
    if suffix == ".gds":
        with open(source, "rb") as handle:
            if handle.read(4) != GDS_HEADER:
                raise HandoffError(f"{name}: {source} does not start with a GDS header")
        return

    # A SPEF's header is enough; names are compared without quotes.
    with open(source, errors="replace") as handle:
        text = handle.read(1 << 16) if suffix == ".spef" else handle.read()
    plain = text.replace('"', "")
    expected = {
        ".lef": [f"MACRO {level}", "END LIBRARY"],
        ".lib": ["library (", f"cell ({level})"],
        ".spef": ["*SPEF", f"*DESIGN {level}"],
        ".v": [f"module {level}", "endmodule"],
        ".sdc": ["create_clock"],
    }.get(suffix, [])
    for word in expected:
        if word not in plain:
            raise HandoffError(f"{name}: {source} has no '{word}'")
    if suffix == ".txt" and not [line for line in text.splitlines() if line and not line.startswith("#")]:
        raise HandoffError(f"{name}: {source} lists nothing")


def check_clocks(source, name, clocks):
    """Reject a functional SDC whose clocks are not at the periods of the release."""
    text = source.read_text(errors="replace")
    for clock, period in clocks.items():
        found = re.findall(rf"^\s*create_clock\s+-name\s+{re.escape(clock)}\s+-period\s+(\S+)", text, re.MULTILINE)
        if not found:
            raise HandoffError(f"{name}: {source} creates no clock {clock}")
        variables = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.MULTILINE))
        for value in found:
            # A period given as a Tcl variable takes the value that the file sets
            name_match = re.fullmatch(r"\$\{?(\w+)\}?", value)
            if name_match:
                if name_match.group(1) not in variables:
                    raise HandoffError(f"{name}: {source} clocks {clock} at {value}, which the file does not set")
                value = variables[name_match.group(1)]
            try:
                value_ps = float(value)
            except ValueError:
                raise HandoffError(f"{name}: {source} clocks {clock} at {value}, which is not a number")
            if abs(value_ps - period) > 1e-6:
                raise HandoffError(f"{name}: {source} clocks {clock} at {value}, not {period:g}")


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git {' '.join(args)} failed: {error}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(out, entries, run, notes):
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = [
        "Reacher-CVA hand-off set",
        "",
        f"run     {run}",
        f"commit  {commit}",
        f"tree    {'dirty, ' + str(len(changes)) + ' paths changed' if changes else 'clean'}",
        f"made    {made}",
    ]
    lines += [f"        {change}" for change in changes]
    if notes:
        lines.append("")
        lines += [f"note    {note}" for note in notes]

    # Files
    lines += ["", f"{'file':<40} {'bytes':>12}  {'sha256':<64}  from"]
    for name, source in entries:
        target = out / name
        lines.append(f"{name:<40} {target.stat().st_size:>12}  {sha256(target)}  {source}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--note", action="append", default=[], help="line for the manifest")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=PERIOD",
                        help="period that every functional SDC of the set gives the clock, in its own unit")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE",
                        help="file of the set, as its path in the folder and the file it is copied from")
    args = parser.parse_args()

    entries = []
    for pair in args.files:
        name, _, source = pair.partition("=")
        if not name or not source:
            print(f"handoff: '{pair}' is not NAME=SOURCE")
            return 1
        entries.append((name, Path(source)))

    clocks = {}
    for pair in args.clock:
        clock, _, period = pair.partition("=")
        try:
            clocks[clock] = float(period)
        except ValueError:
            print(f"handoff: '{pair}' is not NAME=PERIOD")
            return 1

    # The old set goes first, so that a failed run leaves none, and the new one
    # is built beside it and renamed only once it is whole.
    staging = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.rmtree(staging, ignore_errors=True)
    try:
        for name, source in entries:
            check_view(source, name, Path(name).parts[0])
            if name.endswith(".func.sdc"):
                check_clocks(source, name, clocks)
        for name, source in entries:
            target = staging / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
        text = manifest(staging, entries, args.run, args.note)
    except HandoffError as error:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"handoff: {error}")
        return 1

    (staging / "MANIFEST.txt").write_text(text)
    staging.rename(args.out)
    print(f"handoff: {len(entries)} files in {args.out}, manifest {args.out / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
