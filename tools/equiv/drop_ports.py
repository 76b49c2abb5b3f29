#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"drop_ports: no module {top}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            raise SystemExit(f"drop_ports: {top} has no port {port}")
        names.remove(port)
        header = ", ".join(names)

        # the port's net stays as a wire, so every connection to it still reads
        declaration = re.compile(rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        if not declaration.search(body):
            raise SystemExit(f"drop_ports: {port} is not an output of {top}")
        wire = re.compile(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", body)

    return text[:start.end()] + header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    text = open(source).read()
    with open(target, "w") as out:
        out.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
