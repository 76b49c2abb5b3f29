#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def delete_cluster(text, cluster):
    start, end = section(text, "COMPONENTS")
    body = text[start:end]
    pattern = re.compile(rf"^\s*- {re.escape(cluster)}_\S+ .*?;\n", re.M | re.S)
    body, count = pattern.subn("", body)
    if count == 0:
        raise SystemExit(f"spare_faults: no cell of {cluster}")
    text = text[:start] + body + text[end:]
    start, end = section(text, "NETS")
    body = re.sub(rf"\( {re.escape(cluster)}_\S+ \S+ \) ?", "", text[start:end])
    return text[:start] + body + text[end:], f"{count} cells of {cluster} deleted"


def clock_spare(text):
    spare = re.search(r"^\s*- (spare_\S+) sg13g2_dfrbp_1 ", text, re.M)
    if not spare:
        raise SystemExit("spare_faults: no spare flip-flop")
    name = spare.group(1)
    start, end = section(text, "NETS")
    body = text[start:end]
    body, count = re.subn(rf"\( {re.escape(name)} CLK \) ?", "", body)
    if count != 1:
        raise SystemExit(f"spare_faults: {name}/CLK is on no net")
    clock = re.search(r"^(\s*- (\S+) )(.*?\( (?!spare_)\S+ CLK \))", body, re.M)
    if not clock:
        raise SystemExit("spare_faults: no register clock net")
    body = body[:clock.end(1)] + f"( {name} CLK ) " + body[clock.end(1):]
    return text[:start] + body + text[end:], f"{name}/CLK moved onto {clock.group(2)}"


def unlist_spare(text, spare):
    kept = [line for line in text.splitlines(keepends=True) if line.split()[:1] != [spare]]
    if len(kept) == len(text.splitlines()):
        raise SystemExit(f"spare_faults: {spare} is not in the used list")
    return "".join(kept), f"{spare} taken off the used list"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--used")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["cluster", "clock", "unlisted"], required=True)
    parser.add_argument("--cluster", default="spare_c001")
    parser.add_argument("--spare")
    args = parser.parse_args()
    if args.fault == "unlisted":
        if not args.used or not args.spare:
            parser.error("the fault unlisted takes --used and --spare")
        text, what = unlist_spare(open(args.used).read(), args.spare)
    elif not args.def_path:
        parser.error(f"the fault {args.fault} takes --def")
    elif args.fault == "cluster":
        text, what = delete_cluster(open(args.def_path).read(), args.cluster)
    else:
        text, what = clock_spare(open(args.def_path).read())
    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare_faults: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
