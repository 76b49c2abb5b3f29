"""Packet-level model of the register ring (doc/interface.rst, Register ring).

A packet is a list of eight byte values. Ring.transfer() takes one request
from the ring master and returns the packet that leaves the last node, with
every node's register access performed through its callback.
"""

from dataclasses import dataclass

PACKET_BYTES = 8
NODES = 5
HOP_MASK = 0x7F

# ring_clk cycles from a node's rx pins to its tx pins, also for a busy or
# reset answer, which leaves in place of the request
FORWARD_CYCLES = 2
RING_PASS_CYCLES = FORWARD_CYCLES * NODES

STATUS_NONE = 0
STATUS_DONE = 1
STATUS_BUSY = 2
STATUS_RESET = 3
STATUS_REFUSED = 4

STATUS_NAMES = {
    STATUS_NONE: "none",
    STATUS_DONE: "done",
    STATUS_BUSY: "busy",
    STATUS_RESET: "reset",
    STATUS_REFUSED: "refused",
}

# hop count of each node, in ring order
NODE_NAMES = ("top", "u_chan0", "u_chan1", "u_chan3", "u_chan2")


@dataclass(frozen=True)
class Packet:
    response: bool
    hop: int
    write: bool
    status: int
    addr: int
    data: int

    def encode(self):
        return [
            (int(self.response) << 7) | (self.hop & HOP_MASK),
            (int(self.write) << 7) | (self.status & 0x7),
            (self.addr >> 8) & 0xFF,
            self.addr & 0xFF,
            (self.data >> 24) & 0xFF,
            (self.data >> 16) & 0xFF,
            (self.data >> 8) & 0xFF,
            self.data & 0xFF,
        ]


def decode(raw):
    if len(raw) != PACKET_BYTES:
        raise ValueError(f"a packet has {PACKET_BYTES} bytes, not {len(raw)}")
    if any(value < 0 or value > 0xFF for value in raw):
        raise ValueError("packet bytes must be 0 to 255")
    if raw[1] & 0x78:
        raise ValueError(f"byte 1 bits [6:3] must be 0, got {raw[1]:#04x}")
    return Packet(
        response=bool(raw[0] >> 7),
        hop=raw[0] & HOP_MASK,
        write=bool(raw[1] >> 7),
        status=raw[1] & 0x7,
        addr=(raw[2] << 8) | raw[3],
        data=(raw[4] << 24) | (raw[5] << 16) | (raw[6] << 8) | raw[7],
    )


def request(hop, write, addr, data):
    if not 0 <= hop <= HOP_MASK:
        raise ValueError(f"hop count {hop} out of range")
    return Packet(False, hop, bool(write), STATUS_NONE, addr & 0xFFFF, data & 0xFFFFFFFF)


def response(write, status, addr, data):
    return Packet(True, 0, bool(write), status, addr & 0xFFFF, data & 0xFFFFFFFF)


class Node:
    """One node. access(write, addr, data) returns (refused, rdata) for a
    performed access. A node whose core side is in reset, or that is still
    completing its previous transfer, answers without calling it."""

    def __init__(self, access):
        self.access = access
        self.core_in_reset = False
        self.busy = False

    def handle(self, packet):
        if packet.response:
            return packet
        if packet.hop > 0:
            return Packet(False, packet.hop - 1, packet.write, packet.status, packet.addr, packet.data)
        if self.core_in_reset:
            return response(packet.write, STATUS_RESET, packet.addr, packet.data)
        if self.busy:
            return response(packet.write, STATUS_BUSY, packet.addr, packet.data)
        refused, rdata = self.access(packet.write, packet.addr, packet.data)
        if refused:
            return response(packet.write, STATUS_REFUSED, packet.addr, packet.data)
        data = packet.data if packet.write else rdata
        return response(packet.write, STATUS_DONE, packet.addr, data)


class Ring:
    def __init__(self, accesses):
        if len(accesses) != NODES:
            raise ValueError(f"the ring has {NODES} nodes")
        self.nodes = [Node(access) for access in accesses]

    def transfer(self, packet):
        for node in self.nodes:
            packet = node.handle(packet)
        return packet
