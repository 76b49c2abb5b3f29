#!/usr/bin/env python3
import argparse
import filecmp
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes the design description of the changed top.")
    parser.add_argument("--base", type=Path, required=True, help="design JSON of the base top")
    parser.add_argument("--source-root", type=Path, required=True, help="patched copy of the sources")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb", "tests", "model"],
                        help="folders that the patched copy holds")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run that the change adds")
    parser.add_argument("--plusargs", default="", help="plusargs that every run of the patched bench takes")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    design = json.loads(options.base.read_text())
    missing = []

    def patched(name):
        if Path(name).parts[0] not in options.folders:
            return name
        path = options.source_root / name
        if not path.exists():
            missing.append(str(path))
        return str(path)

    def patched_list(names):
        return [patched(name) for name in names or []]

    design["files"] = patched_list(design["files"])
    design["inc"] = patched_list(design["inc"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = patched_list(design["bench"].get(key))
    runs = design["bench"]["plusargs"] + [run for run in options.run if run not in design["bench"]["plusargs"]]
    design["bench"]["plusargs"] = [f"{run} {options.plusargs}".strip() for run in runs]
    if isinstance(design["model"], list):
        design["model"] = patched_list(design["model"])
    elif design["model"]:
        design["model"] = patched(design["model"])

    if missing:
        sys.exit("eco design: the patched copy lacks " + ", ".join(missing))

    # a copy without the change would sign off the base under the changed top's name
    base_rtl = json.loads(options.base.read_text())["files"]
    if all(filecmp.cmp(old, new, shallow=False) for old, new in zip(base_rtl, design["files"])):
        sys.exit(f"eco design: no RTL file in {options.source_root} differs from the checkout")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
