#!/usr/bin/env python3
"""Generate the bench's cases of a doorbell that meets the TRB read finding a stream's next slot empty."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import L_IN, L_OUT, NONE, READ_LATENCY, Case, ModelError, Ring, generator_main
from make_cases import finish_data, latencies
from release_cases import TRB_READ_ID
from stream_model import WINDOW, normal_trb

# host opcodes: hold the R beat of a watched read, and ring a doorbell at an offset from that beat
H_HOLD_AR = 0x41
H_DOORBELL_AT_BEAT = 0x42

# link opcodes: the packet where a session may end before the posted TRBs, and the words to skip
# unless it ended there
L_RACE = 0x43
L_UNLESS_EARLY = 0x44

# The model gives an R beat one core cycle after its latency, so TRB reads return 9 core cycles
# after their AR at the pins; the held read returns 9 to 12 after it.
TRB_LATENCY = 8

# core cycles from the held read's R beat to the edge that samples the doorbell
OFFSETS = range(-4, 5)

# the stream of the cases, on link 2
LINK = 2
DEVICE_EP = 2
STREAM = 4
OUT_ENDPOINT = 3
IN_ENDPOINT = 4

# TRB lengths: the first, and the one posted during the selection
OUT_LENGTHS = (521, 1300)
IN_LENGTHS = (1024, 1024)


def hold_ar(case, address):
    case.host += [(H_HOLD_AR << 24) | TRB_READ_ID, (address - WINDOW) >> 4]


def doorbell_at_beat(case, endpoint, stream, offset):
    case.engine.doorbell(endpoint.index, stream)
    case.host += [(H_DOORBELL_AT_BEAT << 24) | ((offset & 0xFF) << 8) | endpoint.index, stream]


def post(case, ring, buffer, length):
    case.live = True
    address = ring.push(normal_trb(buffer, length, 0, True))
    case.live = False
    return address


def raced_selection(case, endpoint, before, lengths):
    """The device's program for a selection that meets the doorbell: it moves every TRB, or it
    ends after `before` packets ahead of the doorbell's PRIME and the device selects the stream
    again on that PRIME. An IN device sends one DP of each length."""
    slot = case.slot(endpoint, STREAM)
    start = slot.position
    sequence = (case.engine.sequence_number(endpoint, STREAM) + before) % 32
    case.link(LINK, 0, [(L_RACE << 24) | (start + before)])
    if endpoint.direction_in:
        case.in_transfer(0, endpoint, STREAM, list(lengths))
    else:
        case.out_transfer(0, endpoint, STREAM)
    end_at = slot.position
    if end_at == start + before:
        raise ModelError("the doorbell must post TRBs beyond the race point")

    # take the posting doorbell's PRIME, in either order, then select again unless every TRB moved
    case.wait_prime(LINK, 0, endpoint, STREAM)
    if endpoint.direction_in:
        again = [(L_IN << 24) | slot.number, (endpoint.device_ep << 24) | STREAM, (NONE << 16) | end_at, NONE, 0,
                 (NONE << 16) | sequence]
    else:
        again = [(L_OUT << 24) | slot.number, (endpoint.device_ep << 24) | (4 << 16) | STREAM, (NONE << 16) | end_at,
                 (NONE << 16) | NONE, 0, 0, (NONE << 16) | sequence]
    case.link(LINK, 0, [(L_UNLESS_EARLY << 24) | len(again)] + again)


def buffers(case, direction_in, lengths, rounds):
    allocate = case.in_buffer if direction_in else case.out_buffer
    return [[allocate(length) for length in lengths] for _ in range(rounds)]


def setup(name, direction_in):
    case = Case(name, watchdog=150000)
    latencies(case, 20, 20)
    case.knob(READ_LATENCY(TRB_READ_ID), TRB_LATENCY)
    case.event_ring(64)
    if direction_in:
        endpoint = case.endpoint(IN_ENDPOINT, LINK, DEVICE_EP, True)
    else:
        endpoint = case.endpoint(OUT_ENDPOINT, LINK, DEVICE_EP, False)
    ring = case.stream(endpoint, STREAM, Ring(case))
    return case, endpoint, ring


def posted(name, direction_in):
    """Each round posts one TRB and rings, and the device selects the stream. Once the engine has
    read that TRB and sent the AR of the next slot, software posts a second TRB there and rings
    again, at one offset of OFFSETS from the R beat of that read, which returns the empty slot."""
    case, endpoint, ring = setup(name, direction_in)
    lengths = IN_LENGTHS if direction_in else OUT_LENGTHS
    rounds = buffers(case, direction_in, lengths, len(OFFSETS))
    case.run()
    direction = "IN" if direction_in else "OUT"
    for offset, (first, second) in zip(OFFSETS, rounds):
        case.name_scenario(f"{direction} posted {offset:+d}")
        done = case.flag()

        # post the first TRB and ring
        post(case, ring, first, lengths[0])
        hold_ar(case, ring.address())
        case.doorbell(endpoint.index, STREAM)

        # post the second TRB after the AR of its slot, and ring at the offset
        case.wait_ar()
        post(case, ring, second, lengths[1])
        doorbell_at_beat(case, endpoint, STREAM, offset)

        case.wait_prime(LINK, 0, endpoint, STREAM)
        raced_selection(case, endpoint, 1, lengths)
        case.link_signal(LINK, 0, done)
        case.wait(done)
    finish_data(case)
    return case


def empty(name, direction_in):
    """Each round the device selects the stream with its next slot empty. Once the engine has sent
    the AR of that slot, software posts a TRB there and rings, at one offset of OFFSETS from the R
    beat of that read, which returns the empty slot."""
    case, endpoint, ring = setup(name, direction_in)
    length = IN_LENGTHS[0] if direction_in else OUT_LENGTHS[0]
    rounds = buffers(case, direction_in, [length], len(OFFSETS))
    case.run()
    direction = "IN" if direction_in else "OUT"
    for offset, (buffer,) in zip(OFFSETS, rounds):
        case.name_scenario(f"{direction} empty {offset:+d}")
        selecting = case.flag()
        done = case.flag()

        # let the device select once the read of the empty slot is held
        hold_ar(case, ring.address())
        case.signal(selecting)
        case.link_wait(LINK, 0, selecting)
        case.wait_ar()
        post(case, ring, buffer, length)
        doorbell_at_beat(case, endpoint, STREAM, offset)

        raced_selection(case, endpoint, 0, [length])
        case.link_signal(LINK, 0, done)
        case.wait(done)
    finish_data(case)
    return case


BUILDERS = {
    "doorbell_fetch_out_posted": lambda: posted("doorbell_fetch_out_posted", False),
    "doorbell_fetch_out_empty": lambda: empty("doorbell_fetch_out_empty", False),
    "doorbell_fetch_in_posted": lambda: posted("doorbell_fetch_in_posted", True),
    "doorbell_fetch_in_empty": lambda: empty("doorbell_fetch_in_empty", True),
}


def main():
    generator_main(__doc__, BUILDERS, "model/doorbell_fetch_cases.py")


if __name__ == "__main__":
    main()
