#!/usr/bin/env python3
"""design.json of a patched copy of the sources, with its paths into the copy."""

import argparse
import json
import os


def moved(path, source):
    copied = os.path.join(source, path)
    return copied if os.path.exists(copied) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key], args.source)
    missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(args.source)]
    if missing:
        raise SystemExit(f"eco design: not in the patched copy: {', '.join(missing)}")
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
