#!/usr/bin/env python3
"""Reference model self-test."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import Case, Ring
from stream_model import (ACCEPT, CODE_INVALID, CODE_SHORT, CODE_STOPPED, CODE_SUCCESS, CODE_TRB_ERROR, DROP,
                          RETRY, Engine, normal_trb, other_trb)

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def codes(case, endpoint, stream):
    return [(event[2], event[3], event[4]) for event in case.engine.events
            if event[0] == endpoint.index and event[1] == stream]


def out_stream_bytes(case, endpoint, stream, lengths, **session):
    """Every OUT byte arrives once, in order, in DPs of at most 1,024 bytes within one TRB."""
    ring = case.stream(endpoint, stream, Ring(case))
    case.add_trbs(ring, lengths, False)
    buffers = [case.memory.word(address) for address in ring.trbs]
    expected = b"".join(case.memory.read(trb & (2 ** 48 - 1), length) for trb, length in zip(buffers, lengths))
    case.engine.run = True
    case.engine.doorbell(endpoint.index, stream)
    received = bytearray()
    session_result = case.engine.out_session(endpoint.index, stream, **session)
    received += b"".join(packet.payload for packet in session_result.offered[:session_result.acked])
    while not session_result.ended:
        session_result = case.engine.out_session(endpoint.index, stream)
        received += b"".join(packet.payload for packet in session_result.offered[:session_result.acked])
    expect(bytes(received) == expected, f"OUT stream {stream}: bytes differ after {session}")
    for packet in session_result.offered:
        expect(1 <= len(packet.payload) <= 1024, "DP length out of range")
    expect([code for _, _, code in codes(case, endpoint, stream)] == [CODE_SUCCESS] * len(lengths),
           f"OUT stream {stream}: one success event per TRB")
    return ring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong", action="store_true", help="check one deliberately wrong expectation")
    arguments = parser.parse_args()

    # OUT: plain, NRDY part way, retry, with packets split at TRB ends
    case = Case("self_out")
    print("OUT streams")
    for stream, session in ((1, {}), (2, {"limit": 3}), (3, {"retry_at": 2}), (4, {"limit": 1, "retry_at": 0})):
        endpoint = case.endpoint(stream, 0, stream, False)
        out_stream_bytes(case, endpoint, stream, [5000, 1, 1024, 2047], **session)

    # IN: full packets, short packets with residuals, bytes past the TRB end dropped
    print("IN streams")
    case = Case("self_in")
    endpoint = case.endpoint(0, 1, 1, True)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, [2048, 3000, 1500], True)
    payloads = [bytes([n]) * 1024 for n in range(2)] + [bytes([7]) * 1024] * 2 + [bytes([9]) * 100] + \
               [bytes([5]) * 1024, bytes([6]) * 1024]
    case.engine.run = True
    accepted, ended = case.engine.in_session(0, 1, payloads)
    expect(accepted == 7 and ended, "IN stream takes every DP and ends")
    trbs = [case.memory.word(address) for address in ring.trbs]
    buffers = [trb & (2 ** 48 - 1) for trb in trbs]
    expect(case.memory.read(buffers[0], 2048) == bytes(1024) + bytes([1]) * 1024, "IN TRB 0 contents")
    expect(case.memory.read(buffers[1], 2148) == bytes([7]) * 2048 + bytes([9]) * 100, "IN TRB 1 contents")
    expect(case.memory.read(buffers[2], 1500) == bytes([5]) * 1024 + bytes([6]) * 476, "IN TRB 2 drops the excess")
    expected_events = [(ring.trbs[0], 0, CODE_SUCCESS), (ring.trbs[1], 3000 - 2148, CODE_SHORT),
                       (ring.trbs[2], 0, CODE_SUCCESS)]
    if arguments.wrong:
        expected_events[1] = (ring.trbs[1], 3000 - 2147, CODE_SHORT)
    expect(codes(case, endpoint, 1) == expected_events, "IN events: success, short with residual, success")

    # resolution: primary, secondary, invalid; a bad TRB type and a ring that wraps
    print("stream resolution and ring walk")
    case = Case("self_walk")
    endpoint = case.endpoint(4, 2, 2, False, max_pstreams=1)
    secondary = case.allocate(16 * 8, 64)
    ring = case.stream(endpoint, 6, Ring(case, 2, 4), secondary=(secondary, 2))
    buffers = [case.out_buffer(length) for length in (100, 200, 300, 400, 500, 600)]
    ring.push(normal_trb(buffers[0], 100, 0, True))
    ring.push(other_trb(9, 0))
    ring.push(normal_trb(buffers[1], 200, 0, True))
    ring.push(normal_trb(buffers[2], 300, 0, True))
    case.engine.run = True
    session = case.engine.out_session(4, 6)
    expect(session.ended and session.acked == 3, "secondary-array stream moves three TRBs")
    expect([code for _, _, code in codes(case, endpoint, 6)] == [CODE_SUCCESS, CODE_TRB_ERROR, CODE_SUCCESS,
                                                                 CODE_SUCCESS], "TRB error event in TRB order")
    ring.push(normal_trb(buffers[3], 400, 0, True))
    ring.push(normal_trb(buffers[4], 500, 0, True))
    ring.push(normal_trb(buffers[5], 600, 0, True))
    session = case.engine.out_session(4, 6)
    expect(session.ended and [len(p.payload) for p in session.offered] == [400, 500, 600],
           "the ring wraps through a toggling link TRB")
    expect(case.engine.positions[(4, 6)].cycle == 0, "cycle state inverted after the wrap")
    for stream in (3, 34):
        session = case.engine.out_session(4, stream)
        expect(session.ended and not session.offered, f"stream {stream} ends at once")
        expect(codes(case, endpoint, stream) == [(0, 0, CODE_INVALID)], f"stream {stream} is invalid")

    # port reset: the selected stream stops at its acknowledged position
    print("port reset")
    case = Case("self_reset")
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 7, Ring(case))
    case.add_trbs(ring, [4096] * 3, False)
    case.engine.run = True
    session = case.engine.out_session(0, 7, stall_at=5)
    expect(session.acked == 5 and not session.ended, "stall after five DPs")
    case.engine.port_reset()
    expect(codes(case, endpoint, 7)[-1] == (ring.trbs[1], 3072, CODE_STOPPED), "stopped at TRB 1 with 3,072 left")
    session = case.engine.out_session(0, 7)
    expect(session.ended and session.acked == 7, "the rest follows after the reset")

    # sequence numbers count the stream's DPs across selections and resets of the link
    print("sequence numbers")
    case = Case("self_sequence")
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 3, Ring(case))
    case.add_trbs(ring, [1024] * 40, False)
    case.engine.run = True
    session = case.engine.out_session(0, 3, limit=3)
    expect(session.sequence == 0, "first selection starts at sequence number 0")
    session = case.engine.out_session(0, 3, retry_at=1, limit=4)
    expect(session.sequence == 3, "a reselection carries on at the acknowledged DP count")
    session = case.engine.out_session(0, 3, stall_at=2)
    expect(session.sequence == 7, "a retry does not advance the sequence number")
    case.engine.port_reset()
    session = case.engine.out_session(0, 3, limit=25)
    expect(session.sequence == 9, "a link reset keeps the sequence number at the acknowledged position")
    session = case.engine.out_session(0, 3)
    expect(session.sequence == (9 + 25) % 32 and session.ended, "sequence numbers count modulo 32")
    case.engine.core_reset()
    case.engine.add_endpoint(endpoint)
    expect(case.engine.sequence_number(endpoint, 3) == 0, "a core reset starts every stream again at 0")

    # IN answers: a retry for rx_error and for a DP outside the grant or without a free buffer
    print("IN answers")
    expect(Engine.in_answer(5, 5, True, True, False) == ACCEPT, "expected DP inside the grant is accepted")
    expect(Engine.in_answer(5, 5, False, True, False) == RETRY, "expected DP outside the grant gets a retry")
    expect(Engine.in_answer(5, 5, True, False, False) == RETRY, "expected DP without a free buffer gets a retry")
    expect(Engine.in_answer(5, 5, True, True, True) == RETRY, "DP with rx_error gets a retry")
    expect(Engine.in_answer(4, 5, True, True, False) == DROP, "DP with another sequence number is dropped")
    expect(not Engine.takes_transaction(True) and Engine.takes_transaction(False),
           "a transaction packet with rx_error is dropped")
    case = Case("self_regrant")
    endpoint = case.endpoint(0, 1, 1, True)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, [4096], True)
    case.engine.run = True
    payloads = [bytes([n]) * 1024 for n in range(4)]
    accepted, ended = case.engine.in_session(0, 1, payloads, regrant_at=2, error_at=1)
    buffer = case.memory.word(ring.trbs[0]) & (2 ** 48 - 1)
    expect(accepted == 4 and ended and case.memory.read(buffer, 4096) == b"".join(payloads),
           "a DP resent after a retry lands once")
    expect(case.engine.sequence_number(endpoint, 1) == 4, "IN sequence number after four DPs")

    # doorbells
    print("doorbells")
    case = Case("self_doorbell")
    endpoint = case.endpoint(0, 0, 1, False)
    expect(not case.engine.doorbell(0, 1), "doorbell while RUN is 0 is dropped")
    expect(case.engine.irq_status == 0, "without an error")
    case.engine.run = True
    expect(not case.engine.doorbell(9, 1) and case.engine.irq_status == 4, "doorbell for a disabled endpoint")
    expect(case.engine.doorbell(0, 1) and case.engine.primes[0] == [(1, 0, 1)], "PRIME on the endpoint's link")

    if failures:
        print(f"SELF-TEST FAIL ({len(failures)} failed)")
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
