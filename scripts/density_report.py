import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

LINE = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")


def markers(path):
    counts = {}
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="density figures of one level from the kit's density deck")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run-dir", type=pathlib.Path, required=True)
    options = parser.parse_args()

    logs = sorted(options.run_dir.glob("*_density.log"))
    databases = sorted(options.run_dir.glob("*_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        print(f"density {options.level}: FAIL no single density report in {options.run_dir}")
        return 1

    layers = []
    for line in logs[0].read_text(errors="replace").splitlines():
        match = LINE.search(line)
        if match:
            name, value, low, high = match.groups()
            layers.append((name, float(value), low and float(low), high and float(high)))
    if not layers:
        print(f"density {options.level}: FAIL no density figure in {logs[0]}")
        return 1

    failed = []
    print(f"{'layer':12} {'density':>8} {'min':>7} {'max':>7}  result")
    for name, value, low, high in layers:
        ok = (low is None or value >= low) and (high is None or value <= high)
        if not ok:
            failed.append(name)
        limits = f"{low if low is not None else '-':>7} {high if high is not None else '-':>7}"
        print(f"{name:12} {value:7.2f}% {limits}  {'pass' if ok else 'fail'}")

    counts = markers(databases[0])
    for category, count in sorted(counts.items()):
        print(f"markers {category}: {count}")

    if failed or counts:
        print(f"density {options.level}: FAIL {len(failed)} layers out of range, {sum(counts.values())} markers")
        return 1
    print(f"density {options.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
