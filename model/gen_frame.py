"""Writes the vectors of one whole frame for the long bench, into a build folder."""

import argparse
import time
from pathlib import Path

import numpy as np

import cva_model as model
import gen_cases


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of one frame of the top.")
    parser.add_argument("--rows", type=int, default=model.MAX_ROWS)
    parser.add_argument("--passes", type=int, default=1)
    parser.add_argument("--set", type=int, default=0, dest="kernel_set")
    parser.add_argument("--seed", type=int, default=20270)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    start = time.perf_counter()
    rng = np.random.default_rng(arguments.seed)
    files, notes, _ = gen_cases.top_case(rng, arguments.rows, arguments.passes, arguments.kernel_set)

    # Each file is renamed into place once whole, config.hex last, so that a
    # stopped run never leaves a short file or a complete-looking folder
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in sorted(files, key=lambda name: name == "config.hex"):
        lines = files[name]
        partial = arguments.out / (name + ".part")
        with open(partial, "w") as handle:
            handle.write(gen_cases.HEADER.replace("gen_cases", "gen_frame") + "\n")
            for first in range(0, len(lines), 65536):
                handle.write("\n".join(lines[first:first + 65536]) + "\n")
        partial.rename(arguments.out / name)

    print(f"H={arguments.rows} P={arguments.passes} SET={arguments.kernel_set} seed {arguments.seed}")
    for note in notes:
        print(note)
    print(f"model and files took {time.perf_counter() - start:.0f} s")


if __name__ == "__main__":
    main()
