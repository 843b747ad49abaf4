#!/usr/bin/env python3
"""Bump feed points of the top's floorplan in the sign-off configuration."""

import argparse
import sys

BEGIN = "# begin generated feed points"
END = "# end generated feed points"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="feed points that the power stage wrote")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] table takes them")
    parser.add_argument("--check", action="store_true", help="only compare, and fail where they differ")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Take the source lines of the power stage's file
    with open(arguments.sources) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("sources.")]
    if len(lines) < 2:
        sys.exit(f"power_sources: {arguments.sources} holds {len(lines)} rails, not both")
    for line in lines:
        print(f"power_sources: {line.split('=')[0].strip()}, {line.count('[') - 1} points")

    # Find the generated block in the configuration
    with open(arguments.config) as handle:
        text = handle.read()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"power_sources: {arguments.config} has no '{BEGIN}' ... '{END}' block")
    block = BEGIN + "\n" + "\n".join(lines) + "\n"
    current = text[start:end]

    if arguments.check:
        if current != block:
            sys.exit(f"power_sources: the feed points in {arguments.config} differ from the floorplan's;"
                     " run make power-sources and commit the file")
        print(f"power_sources: {arguments.config} holds the floorplan's feed points")
        return

    with open(arguments.config, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"power_sources: wrote the feed points into {arguments.config}")


if __name__ == "__main__":
    main()
