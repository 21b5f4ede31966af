#!/usr/bin/env python3
"""Generate the bench's cases of an OUT END withdrawn while a packet ahead of it is held at the link."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import H_WAIT_EVENTS, L_OUT, NONE, Case, ModelError, Ring, generator_main
from make_cases import finish_data, latencies
from release_cases import judge
from stream_model import normal_trb

# link opcodes: one round of the sweep, and the check that the sweep reached its case
L_END_WITHDRAW = 0x45
L_END_WITHDRAW_REACH = 0x46
L_END_RESELECT = 0x47

# link 3 with an OUT and an IN endpoint of DEVICE_EP 2
LINK = 3
DEVICE_EP = 2
OUT_ENDPOINT = 14
IN_ENDPOINT = 15
STREAM = 17
OTHER_STREAM = 18
IN_STREAM = 2
CREDIT = 4

# The OUT unit hands the END over about 5 port cycles after it takes the last ACK, so idle gaps of
# 0 to 9 port cycles before the deselecting packet put the hand-over from 2 port cycles after
# that packet's last word to 7 before it.
GAPS = range(0, 10)

# port cycles that tx_ready stays low after the deselecting packet's last word
LOWS = range(0, 13)

# Port cycles from the NRDY's last word to the first word of the ERDY that selects the stream
# again. The ERDY is taken from 3 to 10 port cycles after the NRDY, on both sides of the bound.
ERDY_GAPS = range(1, 9)

# gaps before the NRDY in the reselect sweep, which put the END's hand-over from 2 port cycles
# after the NRDY to 7 before it
RESELECT_GAPS = (0, 1, 2, 4, 9)

# words of the IN ACK that the link takes before it holds the rest
TAKEN = (2, 1)

# bytes of the TRB that each round posts
DP_BYTES = 64

# Wait 500 core cycles from a round's completion event to the next round's doorbell, longer than
# the device takes to settle after the deselecting packet, so that the next PRIME never queues
# behind the held IN ACK.
ROUND_PAUSE = 500


def hold_ack(case, endpoint, stream, credit, session):
    """Select the stream and take its one DP, holding the ACK."""
    slot = case.slot(endpoint, stream)
    base = slot.position
    for number, packet in enumerate(session.offered):
        case.add_packet(slot, base + number, packet.payload)
    case.link(LINK, 0, [
        (L_OUT << 24) | slot.number,
        (endpoint.device_ep << 24) | (credit << 16) | stream,
        (NONE << 16) | NONE,
        (base << 16) | NONE,
        0,
        0,
        (NONE << 16) | session.sequence])
    slot.position = base + session.acked


def begin_round(case, out_ep, ring, buffer):
    """Post one TRB and ring, and let the device take its one DP with the ACK held."""
    case.live = True
    ring.push(normal_trb(buffer, DP_BYTES, 0, True))
    case.live = False
    case.doorbell(out_ep.index, STREAM)
    case.wait_prime(LINK, 0, out_ep, STREAM)
    session = case.engine.out_session(out_ep.index, STREAM, CREDIT)
    if session.acked != 1 or not session.ended:
        raise ModelError("each round moves one DP and ends the stream")
    hold_ack(case, out_ep, STREAM, CREDIT, session)


def withdraw(case, out_ep, in_ep, by_erdy, taken, gap, low):
    """Acknowledge the DP with the IN ACK held, deselect, and hold tx_ready low for low port cycles."""
    slot = case.slot(out_ep, STREAM)
    other_sequence = case.engine.sequence_number(out_ep, OTHER_STREAM) if by_erdy else 0
    in_sequence = case.engine.sequence_number(in_ep, IN_STREAM)
    case.link(LINK, 0, [
        (L_END_WITHDRAW << 24) | (int(by_erdy) << 20) | (taken << 16) | slot.number,
        (out_ep.device_ep << 24) | (CREDIT << 16) | STREAM,
        (gap << 16) | low,
        (in_ep.device_ep << 24) | (in_sequence << 16) | IN_STREAM,
        (other_sequence << 24) | (CREDIT << 16) | OTHER_STREAM])


def other_selection(case, endpoint):
    """The ERDY for the other stream selects it, and its empty ring ends it at once."""
    session = case.engine.out_session(endpoint.index, OTHER_STREAM, CREDIT)
    if session.offered or not session.ended:
        raise ModelError("the other stream must have no TRB")
    slot = case.slot(endpoint, OTHER_STREAM)
    case.link(LINK, 0, [
        (L_OUT << 24) | slot.number,
        (endpoint.device_ep << 24) | (CREDIT << 16) | OTHER_STREAM,
        (NONE << 16) | slot.position,
        (NONE << 16) | NONE,
        1 << 4,
        0,
        (NONE << 16) | session.sequence])


def reselect(case, out_ep, in_ep, ring, taken, gap, erdy_gap, low):
    """Acknowledge the DP with the IN ACK held, NRDY, and ERDY for the same stream erdy_gap port
    cycles later. The new selection finds the ring empty and ends at once."""
    slot = case.slot(out_ep, STREAM)
    in_sequence = case.engine.sequence_number(in_ep, IN_STREAM)
    session = case.engine.out_session(out_ep.index, STREAM, CREDIT)
    if session.offered or not session.ended:
        raise ModelError("the reselected stream must have no TRB")
    base = ring.segments[0]
    case.link(LINK, 0, [
        (L_END_RESELECT << 24) | (taken << 16) | slot.number,
        (out_ep.device_ep << 24) | (CREDIT << 16) | STREAM,
        (gap << 16) | low,
        (in_ep.device_ep << 24) | (in_sequence << 16) | IN_STREAM,
        (session.sequence << 24) | (erdy_gap << 16),
        ((16 * ring.segment_trbs) << 16) | (base >> 32),
        base & 0xFFFFFFFF])


def sweep(name, by_erdy, lows=LOWS):
    """Each round posts one TRB of one DP for OUT stream 17 and rings. The device selects the
    stream, takes the DP and holds its ACK. It then selects IN stream 2 with tx_ready low, takes
    the first words of the engine's ACK and holds the rest. It acknowledges the DP, which ends the
    stream's TRBs, and after a gap deselects stream 17 by NRDY, or by ERDY for stream 18 of the
    same endpoint, whose ring is empty. tx_ready rises after a number of port cycles. The END of
    stream 17 must start within 8 port cycles of the deselecting packet's last word or never."""
    case = Case(name, watchdog=2000000)
    case.name_scenario("END withdrawn")
    latencies(case, 20, 20)
    rounds = [(taken, gap, low) for taken in TAKEN for gap in GAPS for low in lows]
    case.event_ring(256)
    out_ep = case.endpoint(OUT_ENDPOINT, LINK, DEVICE_EP, False)
    in_ep = case.endpoint(IN_ENDPOINT, LINK, DEVICE_EP, True)
    ring = case.stream(out_ep, STREAM, Ring(case))
    case.stream(out_ep, OTHER_STREAM, Ring(case))
    case.add_trbs(case.stream(in_ep, IN_STREAM, Ring(case)), [4096], True)
    buffers = [case.out_buffer(DP_BYTES) for _ in rounds]
    case.run()

    for number, ((taken, gap, low), buffer) in enumerate(zip(rounds, buffers)):
        begin_round(case, out_ep, ring, buffer)
        withdraw(case, out_ep, in_ep, by_erdy, taken, gap, low)
        if by_erdy:
            other_selection(case, out_ep)

        # wait for the round's event, then let the device settle
        case.host += [(H_WAIT_EVENTS << 24) | (number + 1)]
        case.delay(ROUND_PAUSE)

    case.link(LINK, 0, [L_END_WITHDRAW_REACH << 24])
    finish_data(case)
    judge(case)
    return case


def reselect_sweep(name, erdy_gaps=ERDY_GAPS):
    """Each round posts one TRB of one DP for OUT stream 17, and the device takes the DP with the
    IN ACK of stream 2 held as in the sweep above. After the ACK that ends the stream's TRBs it
    sends NRDY, then ERDY for stream 17 again 1 to 8 port cycles later, while tx_ready stays low 0
    to 12 port cycles past the NRDY. The END of the old selection must start within 8 port cycles
    of the NRDY or never, and the new selection, which finds the ring empty, must send exactly one
    END after its TRB read."""
    case = Case(name, watchdog=4000000)
    case.name_scenario("END reselected")
    latencies(case, 20, 20)
    rounds = [(taken, gap, erdy_gap, low) for taken in TAKEN for gap in RESELECT_GAPS for erdy_gap in erdy_gaps
              for low in LOWS]
    case.event_ring(256)
    out_ep = case.endpoint(OUT_ENDPOINT, LINK, DEVICE_EP, False)
    in_ep = case.endpoint(IN_ENDPOINT, LINK, DEVICE_EP, True)
    ring = case.stream(out_ep, STREAM, Ring(case))
    case.add_trbs(case.stream(in_ep, IN_STREAM, Ring(case)), [4096], True)
    buffers = [case.out_buffer(DP_BYTES) for _ in rounds]
    case.run()

    for number, ((taken, gap, erdy_gap, low), buffer) in enumerate(zip(rounds, buffers)):
        begin_round(case, out_ep, ring, buffer)
        reselect(case, out_ep, in_ep, ring, taken, gap, erdy_gap, low)

        # wait for the round's event, then let the device settle
        case.host += [(H_WAIT_EVENTS << 24) | (number + 1)]
        case.delay(ROUND_PAUSE)

    case.link(LINK, 0, [L_END_WITHDRAW_REACH << 24])
    finish_data(case)
    judge(case)
    return case


# Copies that miss their case, each expected to fail on the check of its reach: tx_ready never
# stays low past the bound, or the reselecting ERDY always comes after it.
BUILDERS = {
    "release_end_withdraw_nrdy": lambda: sweep("release_end_withdraw_nrdy", False),
    "release_end_withdraw_erdy": lambda: sweep("release_end_withdraw_erdy", True),
    "release_end_withdraw_nrdy_brief": lambda: sweep("release_end_withdraw_nrdy_brief", False, range(0, 2)),
    "release_end_withdraw_reselect": lambda: reselect_sweep("release_end_withdraw_reselect"),
    "release_end_withdraw_reselect_late": lambda: reselect_sweep("release_end_withdraw_reselect_late", range(7, 9)),
}


def main():
    generator_main(__doc__, BUILDERS, "model/end_withdraw_cases.py")


if __name__ == "__main__":
    main()
