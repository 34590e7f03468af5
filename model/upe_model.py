#!/usr/bin/env python3
import argparse
import os
import zlib

MASK32 = 0xFFFFFFFF
STREAM_PRIME = 0xFFFE
STREAM_NONE = 0xFFFF

OP_OUT = 1
OP_IN = 2
OP_DROP = 3

RSP_FORWARD = 0
RSP_ACK = 1
RSP_NONE = 2

# drop reasons, as the bench builds the header
DROP_ADDRESS = 0
DROP_ENDPOINT = 1
DROP_TYPE = 2
DROP_SUBTYPE = 3
DROP_STREAM_RANGE = 4
DROP_IN_DPH = 5
DROP_LONG_DPH = 6
DROP_OUT_ACK = 7

COUNTERS = ("OUT_PACKETS", "OUT_CRC_ERRORS", "IN_PACKETS", "IN_RESENDS", "DROP_COUNT")


# PAYLOAD AND CRC

def pattern_byte(packet, index):
    x = (packet * 0x9E3779B1 + index * 0x85EBCA77 + 0x1234567) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x & 0xFF


def payload(packet, length):
    return bytes(pattern_byte(packet, i) for i in range(length))


def crc32(data):
    return zlib.crc32(data) & MASK32


# CONTEXTS

class Context:
    def __init__(self, pointer, remaining, sequence, reserved):
        self.pointer = pointer
        self.remaining = remaining
        self.sequence = sequence
        self.reserved = reserved
        self.retry = 0
        self.done = 0

    def pack(self, index):
        value = self.pointer & ((1 << 48) - 1)
        value |= (self.remaining & MASK32) << 48
        value |= (self.sequence & 31) << 80
        value |= (index & 0x7FF) << 85
        value |= self.retry << 96
        value |= self.done << 97
        value |= self.reserved << 98
        return value


def initial_context(index):
    """Firmware's image: every pointer alignment, sequences near the wrap, junk owner tags."""
    pointer = 0x0100_0000_0000 + index * 0x1_0000 + (index * 7) % 16
    sequence = (index * 3 + 27) % 32
    remaining = 0x0010_0000
    if index % 64 == 61:
        remaining = 200
    reserved = (index * 0x2545F491) & ((1 << 30) - 1)
    return Context(pointer, remaining, sequence, reserved)


def image_word(index):
    """The stored image carries a wrong owner tag, which the engine must replace at the fill."""
    context = initial_context(index)
    return context.pack(index ^ 0x2AA)


# ENGINE OUTCOMES

# Cache and slot residency are left out: a request may be answered NRDY and later ERDY at any time,
# and the host repeats it, so only the outcome of each request that the engine takes is modelled.
class Engine:
    def __init__(self):
        self.contexts = {}
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.outstanding = {}

    def context(self, index):
        if index not in self.contexts:
            self.contexts[index] = initial_context(index)
        return self.contexts[index]

    def out_packet(self, stream, sequence, length, crc_good):
        """Outcome of an OUT DPH that the engine takes (the stream active and idle)."""
        context = self.context(stream)
        expected = context.sequence
        if context.retry and sequence != expected:
            return dict(response=RSP_NONE)
        if sequence == (expected - 1) % 32:
            return dict(response=RSP_ACK, ack_sequence=expected, ack_retry=0)
        if sequence != expected:
            context.retry = 1
            return dict(response=RSP_ACK, ack_sequence=expected, ack_retry=1)
        lane = context.pointer & 15
        if not crc_good:
            context.retry = 1
            self.counts["OUT_CRC_ERRORS"] += 1
            return dict(response=RSP_FORWARD, ack_sequence=expected, ack_retry=1, lane=lane)
        context.sequence = (expected + 1) % 32
        context.pointer += length
        context.remaining = max(context.remaining - length, 0)
        context.done = int(context.remaining == 0)
        context.retry = 0
        self.counts["OUT_PACKETS"] += 1
        return dict(response=RSP_FORWARD, ack_sequence=(expected + 1) % 32, ack_retry=0, lane=lane)

    def in_packet(self, stream, length, resend, stale):
        """An IN packet sent on request, perhaps resent once, then acknowledged."""
        index = 1024 + stream
        context = self.context(index)
        sequence = context.sequence
        if stale:
            self.counts["DROP_COUNT"] += 1
        if resend:
            self.counts["IN_RESENDS"] += 1
        context.sequence = (sequence + 1) % 32
        context.pointer += length
        context.remaining -= length
        context.done = int(context.remaining == 0)
        self.counts["IN_PACKETS"] += 1
        return sequence

    def drop(self):
        self.counts["DROP_COUNT"] += 1


# CASE ENCODING

def encode(kind, pipe=0, stream=0, length=0, sequence=0, ack_sequence=0, ack_retry=0, response=0,
           bad_crc=0, lane=0, resend=0, final=0, stale=0, data=0, gap=0):
    word = kind << 60
    word |= pipe << 59
    word |= stream << 49
    word |= length << 38
    word |= sequence << 33
    word |= ack_sequence << 28
    word |= ack_retry << 27
    word |= response << 25
    word |= bad_crc << 24
    word |= lane << 20
    word |= resend << 19
    word |= final << 18
    word |= stale << 17
    word |= data << 16
    word |= gap
    return word


class Case:
    def __init__(self):
        self.engine = Engine()
        self.words = []

    def out(self, stream, length, sequence=None, bad_crc=False, gap=0):
        context = self.engine.context(stream)
        if sequence is None:
            sequence = context.sequence
        result = self.engine.out_packet(stream, sequence, length, not bad_crc)
        response = result["response"]
        self.words.append(encode(
            OP_OUT, 0, stream, length, sequence,
            ack_sequence=result.get("ack_sequence", 0), ack_retry=result.get("ack_retry", 0),
            response=response, bad_crc=int(bad_crc), lane=result.get("lane", 0),
            data=int(response == RSP_FORWARD and length > 0), gap=gap))

    def inp(self, stream, length, lane=0, resend=False, final=False, stale=False, open_end=False):
        """An open-ended chunk fills its 64 beats and has no TLAST."""
        assert lane + length <= 1024 or length == 0
        assert not open_end or lane + length == 1024
        sequence = self.engine.in_packet(stream, length, resend, stale)
        self.words.append(encode(OP_IN, 1, stream, length, sequence, lane=lane,
                                 resend=int(resend), final=int(final), stale=int(stale), gap=int(open_end) << 15))

    def drop(self, reason, pipe=0, stream=0, length=0):
        self.engine.drop()
        self.words.append(encode(OP_DROP, pipe, stream, length, lane=reason))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("%016x\n" % len(self.words))
            for word in self.words:
                handle.write("%016x\n" % word)
            for name in COUNTERS:
                handle.write("%016x\n" % self.engine.counts[name])


# CASES

OUT_STREAMS = [3, 100, 257, 511, 600, 777, 900, 1023]
IN_STREAMS = [5, 64, 130, 300, 450, 700, 850, 1000]


def workload():
    case = Case()
    for round_number in range(32):
        for position in range(8):
            case.out(OUT_STREAMS[position], 1024)
            case.inp(IN_STREAMS[position], 1024, final=(round_number == 31))
    return case


def crc():
    case = Case()
    # bad CRC on the first packet of a burst, and on a middle one
    for stream in (10, 11):
        case.out(stream, 256, bad_crc=True)
        case.out(stream, 256)
        for number in range(4):
            case.out(stream, 200 + number, bad_crc=(number == 1))
            if number == 1:
                case.out(stream, 201)
    # a repeat, a wrong number, a later packet while the retry is open, then the resend
    stream = 12
    case.out(stream, 64)
    expected = case.engine.context(stream).sequence
    case.out(stream, 64, sequence=(expected - 1) % 32)
    case.out(stream, 64, sequence=(expected + 5) % 32)
    case.out(stream, 64, sequence=(expected + 1) % 32)
    case.out(stream, 64)
    case.out(stream, 0, bad_crc=True)
    case.out(stream, 0)
    # IN resends and a stale acknowledgment
    for number in range(4):
        case.inp(20, 300 + number, resend=(number in (0, 2)), final=(number == 3))
        case.inp(21, 100, stale=(number == 1), final=(number == 3))
    return case


def edge():
    case = Case()
    lengths = [0, 1, 2, 3, 4, 5, 11, 12, 13, 15, 16, 17, 27, 28, 29, 31, 32, 33, 1009, 1020, 1021, 1022, 1023, 1024]
    out_streams = [40 + offset for offset in range(6)]
    for number, length in enumerate(lengths):
        case.out(out_streams[number % 6], length)
        case.out(out_streams[(number + 3) % 6], lengths[-1 - number])
    # remaining runs out (the image gives stream 61 only 200 bytes), and the sequence wraps
    for length in (64, 64, 64, 64, 16):
        case.out(61, length)
    for number in range(34):
        case.out(46, 16 + number)
    in_streams = [50 + offset for offset in range(4)]
    for number, length in enumerate([0, 1, 15, 16, 17, 100, 1000, 1008, 1023, 1024, 7, 33]):
        lane = (number * 5) % 16 if length + 15 <= 1024 and length > 0 else 0
        case.inp(in_streams[number % 4], length, lane=lane, final=(number >= 8))
    case.inp(54, 1024, open_end=True)
    case.inp(54, 1016, lane=8, open_end=True)
    case.inp(54, 20, final=True)
    # headers that must be dropped
    for reason in range(8):
        case.drop(reason, pipe=reason % 2, stream=70 + reason, length=1100 if reason == DROP_LONG_DPH else 32)
    return case


def slots():
    case = Case()
    streams = [200 + offset for offset in range(12)]
    for round_number in range(3):
        for stream in streams:
            case.inp(stream, 512 + 16 * round_number, final=(round_number == 2))
    for round_number in range(3):
        for stream in streams:
            case.out(stream, 128)
    return case


def backpressure():
    case = Case()
    for round_number in range(6):
        for position in range(4):
            case.out(OUT_STREAMS[position], 1024 - 100 * position)
            case.inp(IN_STREAMS[position], 1024 if position == 0 else 512 + position, final=(round_number == 5))
    return case


def thrash():
    case = Case()
    for round_number in range(2):
        for stream in range(0, 1024, 3):
            case.out(stream, 16 + (stream % 32))
    return case


CASES = {"workload": workload, "crc": crc, "edge": edge, "slots": slots,
         "backpressure": backpressure, "thrash": thrash}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases and the context image.")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(os.path.join(arguments.out, "contexts.hex"), "w") as handle:
        for index in range(2048):
            handle.write("%032x\n" % image_word(index))

    # CRC check values for the bench's own CRC-32
    with open(os.path.join(arguments.out, "crc_check.hex"), "w") as handle:
        for packet, length in ((1, 0), (2, 1), (3, 15), (4, 16), (5, 17), (6, 1024), (7, 333)):
            handle.write("%04x%04x%08x\n" % (packet, length, crc32(payload(packet, length))))

    for name, build in CASES.items():
        build().write(os.path.join(arguments.out, name + ".hex"))


if __name__ == "__main__":
    main()
