#!/usr/bin/env python3
"""Tables of the reset trees from the sessions of scripts/reset_tree.tcl."""

import argparse
import pathlib
import sys

COLUMNS = ["sinks", "depth", "least_depth", "fanout", "cells", "slew"]


class Missing(Exception):
    pass


def read_session(path, session, syncs):
    if not path.is_file():
        raise Missing(f"{path}: no table")
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    if not lines or lines[0] != ["session", *session]:
        raise Missing(f"{path}: the first line is not the session {' '.join(session)}")
    if lines[-1] != ["end"]:
        raise Missing(f"{path}: the table stops short")
    resets = {}
    for words in lines[1:-1]:
        if words[0] != "reset" or len(words) != 23:
            raise Missing(f"{path}: unread line {' '.join(words)}")
        sync, net = words[1], words[2]
        fields = dict(zip(words[3:15:2], words[4:15:2]))
        if list(fields) != COLUMNS:
            raise Missing(f"{path}: unread line {' '.join(words)}")
        checks = {}
        for start in (15, 19):
            name, slack, count, startpoint = words[start:start + 4]
            checks[name] = (None if slack == "none" else float(slack), int(count), startpoint)
        resets[sync] = {"net": net, **fields, "checks": checks}
    for sync in syncs:
        if sync not in resets:
            raise Missing(f"{path}: no reset {sync}")
        reset = resets[sync]
        sinks = int(reset["sinks"])
        mode = session[2]
        required = ["recovery", "removal"] if mode == "func" else ["recovery"]
        for check in required:
            slack, count, _ = reset["checks"][check]
            if slack is None or count != sinks:
                raise Missing(f"{path}: {sync} has {check} checks at {count} of {sinks} clear pins")
    return resets


def slack(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--syncs", nargs="+", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    try:
        for level in args.levels:
            sessions = {}
            for corner in args.corners:
                for mode in args.modes:
                    path = args.tables / level / f"{corner}_{mode}.tsv"
                    sessions[corner, mode] = read_session(path, [level, corner, mode, args.source], args.syncs)
            for sync in args.syncs:
                shapes = {tuple(session[sync][column] for column in ["net", *COLUMNS[:5]])
                          for session in sessions.values()}
                if len(shapes) != 1:
                    raise Missing(f"{level} {sync}: the sessions disagree on the tree")
                first = next(iter(sessions.values()))[sync]
                row = [args.label, level, sync, first["net"], first["sinks"],
                       f"{first['least_depth']} to {first['depth']}", first["fanout"],
                       first["cells"].replace(",", " ")]
                row += [f"{float(sessions[corner, args.modes[0]][sync]['slew']):.3f}" for corner in args.corners]
                for mode in args.modes:
                    for corner in args.corners:
                        row.append(slack(sessions[corner, mode][sync]["checks"]["recovery"][0]))
                for mode in args.modes:
                    for corner in args.corners:
                        row.append(slack(sessions[corner, mode][sync]["checks"]["removal"][0]))
                rows.append(row)
    except Missing as error:
        sys.exit(f"reset tree: FAIL {error}")

    header = ["layout", "level", "reset", "net", "clear pins", "depth", "largest fanout", "cells"]
    header += [f"worst slew {corner}" for corner in args.corners]
    header += [f"recovery {mode} {corner}" for mode in args.modes for corner in args.corners]
    header += [f"removal {mode} {corner}" for mode in args.modes for corner in args.corners]
    text = "\n".join("\t".join(row) for row in [header, *rows]) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
