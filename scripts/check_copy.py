#!/usr/bin/env python3
"""Compare the locked testbench and limits files of a build copy with the project root."""

import argparse
import difflib
import os
import sys
from pathlib import Path

# A folder here stands for every file below it
LOCKED = ("tb", "signoff/cva_tile.limits.toml", "signoff/cva_top.limits.toml")

ID_FILE = "tb/cva_top_tb.sv"
ID_OLD = "  localparam logic [31:0] ID_VALUE = 32'h43564131;"
ID_NEW = "  localparam logic [31:0] ID_VALUE = 32'h43564132;"


def list_files(tree, locked):
    files = set()
    for name in locked:
        path = tree / name
        if not path.is_dir() or path.is_symlink():
            if os.path.lexists(path):
                files.add(name)
            continue
        for folder, subfolders, filenames in os.walk(path):
            # A linked folder is listed as a file, so reading it fails
            # instead of silently skipping what it holds.
            for entry in filenames + [s for s in subfolders if os.path.islink(os.path.join(folder, s))]:
                files.add(Path(folder, entry).relative_to(tree).as_posix())
    return files


def show(line):
    return line.decode("utf-8", "replace").rstrip("\r\n")


def is_allowed(root_line, copy_line, old, new):
    if not root_line.startswith(old) or not copy_line.startswith(new):
        return False
    return root_line[len(old):] == copy_line[len(new):] and root_line[len(old):] in (b"", b"\n", b"\r\n")


def compare_file(name, root_data, copy_data, allow):
    problems = []
    allowed = []
    root_lines = root_data.splitlines(keepends=True)
    copy_lines = copy_data.splitlines(keepends=True)

    if len(root_lines) != len(copy_lines):
        problems.append(f"{name}: {len(root_lines)} lines at the root, {len(copy_lines)} in the copy")

    matcher = difflib.SequenceMatcher(None, root_lines, copy_lines, autojunk=False)
    for tag, root_start, root_end, copy_start, copy_end in matcher.get_opcodes():
        if tag == "equal":
            continue

        if tag == "replace" and root_end - root_start == copy_end - copy_start:
            for offset in range(root_end - root_start):
                root_line = root_lines[root_start + offset]
                copy_line = copy_lines[copy_start + offset]
                number = root_start + offset + 1
                if allow[0] == name and root_start == copy_start \
                        and is_allowed(root_line, copy_line, allow[1], allow[2]):
                    allowed.append(number)
                else:
                    problems.append(f"{name}:{number}: root {show(root_line)!r}, copy {show(copy_line)!r}")
            continue

        for index in range(root_start, root_end):
            problems.append(f"{name}:{index + 1}: only at the root {show(root_lines[index])!r}")
        for index in range(copy_start, copy_end):
            problems.append(f"{name}:{index + 1}: only in the copy {show(copy_lines[index])!r}")

    return problems, allowed


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, type=Path, help="project root holding the locked files")
    parser.add_argument("--copy", required=True, type=Path, help="build copy, such as build/revision")
    parser.add_argument("--allow", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        default=[ID_FILE, ID_OLD, ID_NEW],
                        help="the one line the copy may change, as whole lines without the newline")
    args = parser.parse_args()
    allow = (args.allow[0], args.allow[1].encode(), args.allow[2].encode())

    for tree in (args.root, args.copy):
        if not tree.is_dir():
            print(f"check_copy: {tree} is not a folder")
            return 1

    root_files = list_files(args.root, LOCKED)
    copy_files = list_files(args.copy, LOCKED)
    if not any(name.startswith("tb/") for name in root_files):
        print(f"check_copy: no testbench files under {args.root / 'tb'}")
        return 1
    if allow[0] not in root_files:
        print(f"check_copy: {allow[0]} is not a locked file at the root")
        return 1

    problems = []
    allowed = []
    for name in LOCKED:
        if not os.path.lexists(args.root / name):
            problems.append(f"{name}: missing at the root")

    for name in sorted(root_files | copy_files):
        if name not in copy_files:
            problems.append(f"{name}: missing in the copy")
            continue
        if name not in root_files:
            problems.append(f"{name}: only in the copy")
            continue

        try:
            root_data = read(args.root / name)
            copy_data = read(args.copy / name)
        except OSError as error:
            problems.append(f"{name}: cannot read ({error.strerror}: {error.filename})")
            continue
        if root_data == copy_data:
            continue

        file_problems, file_allowed = compare_file(name, root_data, copy_data, allow)
        problems += file_problems
        allowed += [(name, number) for number in file_allowed]

    # Allowed change made once
    if len(allowed) != 1:
        problems.append(f"{allow[0]}: expected the change to {allow[2].decode()!r} exactly once, "
                        f"found it {len(allowed)} times")

    if problems:
        for problem in problems:
            print(f"check_copy: {problem}")
        plural = "" if len(problems) == 1 else "s"
        print(f"check_copy: FAIL, {len(problems)} difference{plural} in the locked files of {args.copy}")
        return 1

    name, number = allowed[0]
    print(f"check_copy: PASS, {len(root_files)} locked files compared with {args.root}, "
          f"the one allowed change at {name}:{number} ({allow[2].decode().strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
