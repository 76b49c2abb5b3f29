import argparse
import json
import pathlib
import subprocess
import sys
import time

TIMEOUT_MINUTES = {"flow": 120, "mutants": 60}


def pending_rows(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def bench_passed(report):
    try:
        checks = json.loads(report.read_text())["checks"]
    except (OSError, ValueError, KeyError):
        return False
    return checks.get("bench", {}).get("status") == "pass"


def run_step(step, out, make):
    log = out / f"{step}.log"
    kind = step.split("-")[0]
    minutes = TIMEOUT_MINUTES.get(kind, 30)
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            done = subprocess.run([*make, f"ci-{step}"], stdout=stream, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=minutes * 60)
            passed = done.returncode == 0
            words = "" if passed else f"exit {done.returncode}"
        except subprocess.TimeoutExpired:
            passed, words = False, f"stopped after {minutes} minutes"
    lines = log.read_text(errors="replace").splitlines()
    if not passed:
        words += "; " + " | ".join(line.strip() for line in lines[-4:] if line.strip())
    return passed, words, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--make", default="make")
    parser.add_argument("steps", nargs="+")
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    rows = pending_rows(options.pending)
    make = options.make.split()
    counts = {"passed": 0, "failed": 0, "skipped": 0, "open": 0}

    # A failing step that signoff/pending lists is open, and one that passes while listed fails, so that its row is removed.
    for step in options.steps:
        key = f"ci-{step}"
        if step.startswith("mutants-"):
            level = step.removeprefix("mutants-")
            if not bench_passed(options.out / f"function-{level}" / "report.json"):
                print(f"SKIP  {step}: the bench of {level} does not pass yet", flush=True)
                counts["skipped"] += 1
                continue

        passed, words, seconds, log = run_step(step, options.out, make)
        if passed and key in rows:
            print(f"FAIL  {step} ({seconds:.0f} s): it passes, so remove its row from {options.pending}", flush=True)
            counts["failed"] += 1
        elif passed:
            print(f"PASS  {step} ({seconds:.0f} s)", flush=True)
            counts["passed"] += 1
        elif key in rows:
            print(f"OPEN  {step} ({seconds:.0f} s): {rows[key]}; {words}; see {log}", flush=True)
            counts["open"] += 1
        else:
            print(f"FAIL  {step} ({seconds:.0f} s): {words}; see {log}", flush=True)
            counts["failed"] += 1

    print(f"{counts['open']} steps open, as {options.pending} lists them")
    print(f"ci: {counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
