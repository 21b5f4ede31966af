#!/usr/bin/env python3
"""Generate the bench's cases on when the IN unit sends its ACKs."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import generator_main, L_TX_STALL, PACKET_ACK, Case, Ring
from make_cases import finish_data, latencies
from stream_model import other_trb

# bench opcode of these cases
L_ACK_PROMPT = 0x48

# TRBs of another type between the filled TRBs and the last one
WALK_ERRORS = 16

# port cycles from the held ACK of DP 0 to tx_ready rising, inside the walk over those TRBs
WALK_RELEASE = 400

# port cycles within which both held ACKs must reach the device
PROMPT_BOUND = 24


def ack_walk(case, first_index, device_ep, errors):
    """On each link, DPs 0 and 1 of 1,024 bytes each fill a TRB, with tx_ready low from the engine's
    first ACK on. The ACK of DP 0 waits at the link and the ACK of DP 1 behind it, while the engine
    walks over TRBs of another type to the next TRB it owns. tx_ready rises during that walk, and
    both ACKs must follow at once. Endpoints first_index to first_index + 3 take links 0 to 3."""
    stream = 1
    endpoints = [case.endpoint(first_index + link, link, device_ep, True) for link in range(4)]
    for endpoint in endpoints:
        ring = case.stream(endpoint, stream, Ring(case))
        case.add_trbs(ring, [1024, 1024], True, ioc=False)
        for _ in range(errors):
            ring.push(other_trb(9, 0))
        case.add_trbs(ring, [1024], True)
    for endpoint in endpoints:
        case.doorbell(endpoint.index, stream)

    # hold the first ACK, let it go, then hold the ACKs of DPs 0 and 1
    for link, endpoint in enumerate(endpoints):
        case.wait_prime(link, 0, endpoint, stream)
        case.link(link, 0, [(L_TX_STALL << 24) | 100])
        case.in_transfer(0, endpoint, stream, [1024] * 3)
        case.link_wait_held(link, 1, PACKET_ACK, endpoint, stream)
        case.link(link, 1, [L_TX_STALL << 24])
        case.link_delay(link, 1, 8)
        case.link(link, 1, [(L_TX_STALL << 24) | 100])
        case.link_wait_held(link, 1, PACKET_ACK, endpoint, stream)
        case.link_delay(link, 1, WALK_RELEASE)
        case.link(link, 1, [(L_ACK_PROMPT << 24) | (2 << 16) | PROMPT_BOUND, stream])


def in_ack_walk():
    """The walk of ack_walk on its own."""
    case = Case("in_ack_walk", watchdog=80000)
    case.name_scenario("ACK in TRB walk")
    latencies(case, 20, 20)
    case.event_ring(128)
    case.run()
    ack_walk(case, 0, 1, WALK_ERRORS)
    finish_data(case)
    return case


BUILDERS = {
    "in_ack_walk": in_ack_walk,
}


def main():
    generator_main(__doc__, BUILDERS, "model/in_ack_cases.py")


if __name__ == "__main__":
    main()
