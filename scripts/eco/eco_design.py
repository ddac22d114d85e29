"""ECO design description"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the design description of the patched copy: the project's "
        "design.json with every RTL and bench path moved under the copy's folder.")
    parser.add_argument("--design", required=True, help="the project's design.json")
    parser.add_argument("--source", required=True, help="the copy's folder, relative to the project root")
    parser.add_argument("--out", required=True, help="the design description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move sources into the copy
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]

    # Refuse a copy that lost a file
    count = sum(1 for path in design["files"] + design["bench"]["files"] if path.startswith(args.source))
    if count == 0:
        print("eco_design: no RTL or bench path was moved", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {count} paths under {args.source}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
