#!/usr/bin/env python3
"""Write random lane<l>.in sample files for the LVDS source."""

import argparse
import pathlib
import random

LENGTHS = (1000, 997, 1021, 1009)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    folder = pathlib.Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for port, length in enumerate(LENGTHS):
        lines = []
        for _ in range(length):
            lines.append("%d %d" % (generator.randint(-2048, 2047), generator.randint(-2048, 2047)))
        (folder / ("lane%d.in" % port)).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
