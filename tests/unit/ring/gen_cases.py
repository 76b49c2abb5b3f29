#!/usr/bin/env python3
"""Writes the ring unit testbench's traffic vectors and expected responses."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import ring  # noqa: E402

STUB_WORDS = 64
REFUSED_PAGE = 0xF


def stub_word(node, index):
    """Power-up contents of a stub register, the same as ring_stub.sv."""
    return ((0xA0 + node) << 24) | (index << 16) | ((index * 37 + node * 11) & 0xFFFF)


class Stub:
    def __init__(self, node):
        self.words = [stub_word(node, index) for index in range(STUB_WORDS)]

    def access(self, write, addr, data):
        if addr >> 12 == REFUSED_PAGE:
            return True, 0
        if addr >= STUB_WORDS:
            return False, 0
        if write:
            self.words[addr] = data
            return False, 0
        return False, self.words[addr]


def traffic(rng):
    def mapped():
        return rng.randrange(STUB_WORDS)

    # every node read, written and read back
    for hop in range(ring.NODES):
        for index in (0, STUB_WORDS - 1):
            yield hop, False, index
        yield hop, True, 5
        yield hop, False, 5

    # back-to-back writes to one node, then their read-back
    for hop in range(ring.NODES):
        addrs = [mapped() for _ in range(6)]
        for addr in addrs:
            yield hop, True, addr
        for addr in addrs:
            yield hop, False, addr

    # hop counts beyond the ring
    for hop in (5, 6, 9, 64, 127):
        yield hop, rng.random() < 0.5, mapped()

    # mixed traffic
    for _ in range(200):
        hop = rng.randrange(ring.NODES)
        kind = rng.random()
        if kind < 0.7:
            addr = mapped()
        elif kind < 0.85:
            addr = rng.randrange(STUB_WORDS, REFUSED_PAGE << 12)
        else:
            addr = rng.randrange(REFUSED_PAGE << 12, 0x10000)
        yield hop, rng.random() < 0.5, addr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stubs = [Stub(node) for node in range(ring.NODES)]
    chain = ring.Ring([stub.access for stub in stubs])

    lines = []
    for serial, (hop, write, addr) in enumerate(traffic(rng), start=1):
        # the serial in the upper half lets the testbench tell every access apart
        data = (serial << 16) | rng.randrange(0x10000)
        sent = ring.request(hop, write, addr, data)
        returned = chain.transfer(sent)
        word = bytes(sent.encode() + returned.encode())
        lines.append(word.hex())

    args.output.parent.mkdir(parents=True, exist_ok=True)
    header = f"{len(lines):032x}"
    args.output.write_text("\n".join([header] + lines) + "\n")


if __name__ == "__main__":
    main()
