#!/usr/bin/env python3
import sys


def obstruction_layers(lines):
    """Layer name to its OBS lines, from a LEF of one macro."""
    layers = {}
    inside = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
            continue
        if inside and words[:1] == ["END"]:
            break
        if inside and words[:1] == ["LAYER"]:
            layer = words[1]
            layers[layer] = [line]
        elif inside and layer:
            layers[layer].append(line)
    return layers


def main(full_path, detail_path, out_path, top_routing_layer):
    full = open(full_path).read().splitlines(keepends=True)
    detail = open(detail_path).read().splitlines(keepends=True)
    full_layers = obstruction_layers(full)
    detail_layers = obstruction_layers(detail)

    # The level's own routing layers are blocked over the whole outline. The
    # layers above keep their shapes, which are the supply straps.
    names = list(full_layers)
    if top_routing_layer not in names:
        sys.exit(f"abstract: no obstruction on {top_routing_layer} in {full_path}")
    routed = names[:names.index(top_routing_layer) + 1]

    merged = []
    for layer, lines in full_layers.items():
        merged += lines if layer in routed else detail_layers.get(layer, [])

    start = next(i for i, line in enumerate(full) if line.split()[:1] == ["OBS"])
    end = next(i for i in range(start + 1, len(full)) if full[i].split()[:1] == ["END"])
    with open(out_path, "w") as out:
        out.writelines(full[:start + 1] + merged + full[end:])


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: abstract.py BLOCKED_LEF SHAPES_LEF OUT_LEF TOP_ROUTING_LAYER")
    main(*sys.argv[1:5])
