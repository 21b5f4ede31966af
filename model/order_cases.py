#!/usr/bin/env python3
"""Generate the bench's order cases: two requests that meet on one resource."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import (AR_TABLE_HI, AR_TABLE_LO, H_WAIT_EVENTS, H_WAIT_LINKS, L_TX_STALL, READ_LATENCY,
                          STALL_AR, WRITE_LATENCY, Case, Ring, generator_main)
from make_cases import finish_data, latencies
from stream_model import normal_trb

# The bench judges an order case when the host program raises this flag.
JUDGE = 63


def judge(case):
    case.host.append(H_WAIT_LINKS << 24)
    case.signal(JUDGE)


def free_one_at_a_time(case, count):
    """Hand the event ring to the waiting events one entry at a time."""
    for number in range(1, count + 1):
        case.host += [(H_WAIT_EVENTS << 24) | number]


def waiting_erdys(name):
    """Three OUT endpoints of link 0 wait for one another's selections.

    Endpoint 0 is selected, and endpoint 2 sends its ERDY before endpoint 1. While each selected
    stream runs, the endpoint that was selected before it sends its ERDY again, so that endpoints
    0 and 1 take turns and endpoint 2 waits through every deselection until both run dry."""
    case = Case(name, watchdog=120000)
    case.name_scenario("waiting ERDYs")
    latencies(case, 20, 20)
    case.event_ring(64)
    first = case.endpoint(0, 0, 1, False)
    second = case.endpoint(1, 0, 2, False)
    third = case.endpoint(2, 0, 3, False)
    case.add_trbs(case.stream(first, 1, Ring(case)), [1024] * 6, False)
    case.add_trbs(case.stream(second, 2, Ring(case)), [1024] * 4, False)
    case.add_trbs(case.stream(third, 3, Ring(case)), [1024] * 2, False)
    case.run()
    for endpoint, stream in ((first, 1), (second, 2), (third, 3)):
        case.doorbell(endpoint.index, stream)
        case.wait_prime(0, 0, endpoint, stream)

    # ERDYs of the waiting endpoints, each while another stream is selected
    go = case.flag()
    turns = [case.flag() for _ in range(2)]
    case.link_wait(0, 1, go)
    case.link_delay(0, 1, 100)
    case.link_erdy(0, 1, third.device_ep, False, 3, case.engine.sequence_number(third, 3), credit=2)
    case.link_delay(0, 1, 50)
    case.link_erdy(0, 1, second.device_ep, False, 2, case.engine.sequence_number(second, 2), credit=2)

    # the selections in the order the engine makes them: the lowest endpoint index first
    case.link_signal(0, 0, go)
    case.out_transfer(0, first, 1, limit=2, ack_delay=300)
    case.link_signal(0, 0, turns[0])
    case.out_transfer(0, second, 2, credit=2, waiting=True, limit=2, ack_delay=300)
    case.link_wait(0, 1, turns[0])
    case.link_delay(0, 1, 100)
    case.link_erdy(0, 1, first.device_ep, False, 1, case.engine.sequence_number(first, 1), credit=2)
    case.link_signal(0, 0, turns[1])
    case.out_transfer(0, first, 1, credit=2, waiting=True, limit=2, ack_delay=300)
    case.link_wait(0, 1, turns[1])
    case.link_delay(0, 1, 100)
    case.link_erdy(0, 1, second.device_ep, False, 2, case.engine.sequence_number(second, 2), credit=2)
    case.out_transfer(0, second, 2, credit=2, waiting=True)
    case.out_transfer(0, third, 3, credit=2, waiting=True)
    case.out_transfer(0, first, 1)
    finish_data(case)
    judge(case)
    return case


def order_erdy():
    """Two ERDYs wait on link 0 while a third OUT endpoint is selected; the later one has the
    lower endpoint index and a higher DEVICE_EP. An IN stream of the same link runs meanwhile."""
    case = Case("order_erdy", watchdog=100000)
    case.name_scenario("waiting ERDYs")
    latencies(case, 20, 20)
    case.event_ring(64)
    holder = case.endpoint(4, 0, 1, False)
    lower = case.endpoint(7, 0, 5, False)
    higher = case.endpoint(9, 0, 2, False)
    beside = case.endpoint(12, 0, 1, True)
    case.add_trbs(case.stream(holder, 1, Ring(case)), [1024] * 4, False)
    case.add_trbs(case.stream(lower, 2, Ring(case)), [1024] * 2, False)
    case.add_trbs(case.stream(higher, 3, Ring(case)), [1024] * 2, False)
    case.add_trbs(case.stream(beside, 4, Ring(case)), [1024] * 2, True)
    case.run()
    for endpoint, stream in ((holder, 1), (lower, 2), (higher, 3), (beside, 4)):
        case.doorbell(endpoint.index, stream)
    for endpoint, stream in ((holder, 1), (lower, 2), (higher, 3)):
        case.wait_prime(0, 0, endpoint, stream)
    case.wait_prime(0, 1, beside, 4)

    go = case.flag()
    case.link_signal(0, 0, go)
    case.out_transfer(0, holder, 1, limit=3, ack_delay=500)
    case.out_transfer(0, lower, 2, credit=2, waiting=True)
    case.out_transfer(0, higher, 3, credit=2, waiting=True)
    case.out_transfer(0, holder, 1)
    case.link_wait(0, 1, go)
    case.link_delay(0, 1, 100)
    case.link_erdy(0, 1, higher.device_ep, False, 3, 0, credit=2)
    case.link_delay(0, 1, 50)
    case.link_erdy(0, 1, lower.device_ep, False, 2, 0, credit=2)
    case.in_transfer(1, beside, 4, [1024] * 2)
    finish_data(case)
    judge(case)
    return case


def order_erdy_turns():
    return waiting_erdys("order_erdy_turns")


def held_prime(name):
    """Link 0 holds tx_ready low with a PRIME in its transmit side when a second doorbell for it
    comes, then doorbells for links 1 and 2."""
    case = Case(name, watchdog=60000)
    case.name_scenario("held PRIME")
    latencies(case, 20, 20)
    endpoints = [case.endpoint(link, link, 1, False) for link in range(3)]
    for endpoint in endpoints:
        for stream in (1, 2):
            case.stream(endpoint, stream, Ring(case))
    case.run()
    stalled = case.flag()
    case.link_stall(0, 100)
    case.link_signal(0, 0, stalled)
    case.link_delay(0, 0, 2500)
    case.link_stall(0, 0)
    case.wait(stalled)
    case.delay(100)
    for endpoint, stream in ((endpoints[0], 1), (endpoints[0], 2), (endpoints[1], 1), (endpoints[2], 1)):
        case.doorbell(endpoint.index, stream)
        case.wait_prime(endpoint.link, 0, endpoint, stream)
    judge(case)
    return case


def order_prime():
    return held_prime("order_prime")


def order_prime_held():
    return held_prime("order_prime_held")


def order_events():
    """A ring of one free entry is full, and events of four links wait for it. Software frees one
    entry at a time. The event table lists the events in the order the engine writes them."""
    case = Case("order_events", watchdog=60000)
    case.name_scenario("events wait")
    latencies(case, 20, 20)
    case.event_ring(2)
    # link, delay of the ERDY in link cycles, endpoint
    links = [(3, 0, case.endpoint(7, 3, 1, True)), (0, 200, case.endpoint(4, 0, 1, True)),
             (2, 400, case.endpoint(2, 2, 1, False)), (1, 600, case.endpoint(1, 1, 1, False))]
    for _, _, endpoint in links:
        case.add_trbs(case.stream(endpoint, 1, Ring(case)), [1024], endpoint.direction_in)
    case.run()
    begin = case.flag()
    for link, delay, endpoint in links:
        case.doorbell(endpoint.index, 1)
        case.wait_prime(link, 0, endpoint, 1)
        case.link_wait(link, 0, begin)
        if delay:
            case.link_delay(link, 0, delay)
        if endpoint.direction_in:
            case.in_transfer(0, endpoint, 1, [1024])
        else:
            case.out_transfer(0, endpoint, 1)
    case.signal(begin)
    case.delay(4000)
    written = [7, 1, 2, 4]
    case.engine.events.sort(key=lambda event: written.index(event[0]))
    free_one_at_a_time(case, len(written))
    case.host.append(H_WAIT_LINKS << 24)
    case.check_memory()
    judge(case)
    return case


def order_event_turns():
    """A ring of one free entry is full. Link 0 has six TRBs acknowledged in a row, and link 3
    one, acknowledged before link 0's second. Software frees one entry at a time."""
    case = Case("order_event_turns", watchdog=60000)
    case.name_scenario("events wait")
    latencies(case, 20, 20)
    case.event_ring(2)
    busy = case.endpoint(0, 0, 1, False)
    single = case.endpoint(3, 3, 1, False)
    case.add_trbs(case.stream(busy, 1, Ring(case)), [1024] * 6, False)
    case.add_trbs(case.stream(single, 1, Ring(case)), [1024], False)
    case.run()
    begin = case.flag()
    for endpoint, delay in ((busy, 0), (single, 150)):
        case.doorbell(endpoint.index, 1)
        case.wait_prime(endpoint.link, 0, endpoint, 1)
        case.link_wait(endpoint.link, 0, begin)
        if delay:
            case.link_delay(endpoint.link, 0, delay)
        case.out_transfer(0, endpoint, 1)
    case.signal(begin)
    case.delay(3000)
    free_one_at_a_time(case, len(case.engine.events))
    judge(case)
    return case


def short_trbs(name):
    """Links 0 and 1 move OUT streams of 16 TRBs of 64 bytes each while TRB reads take 300 core
    cycles, so each link asks for its next TRB as soon as the last one returns. Link 3's stream
    is selected meanwhile and needs a TRB read for its first DP."""
    case = Case(name, watchdog=80000)
    case.name_scenario("TRB reads wait")
    latencies(case, 20, 20)
    case.event_ring(16)
    short = [case.endpoint(link, link, 1, False) for link in (0, 1)]
    late = case.endpoint(3, 3, 1, False)
    for endpoint in short:
        case.add_trbs(case.stream(endpoint, 1, Ring(case)), [64] * 16, False, ioc=lambda number: number == 15)
    case.add_trbs(case.stream(late, 1, Ring(case)), [1024] * 2, False)
    case.run()
    case.knob(READ_LATENCY(4), 300)
    begin = case.flag()
    for endpoint in short:
        case.doorbell(endpoint.index, 1)
        case.wait_prime(endpoint.link, 0, endpoint, 1)
        case.link_wait(endpoint.link, 0, begin)
        case.out_transfer(0, endpoint, 1)
    case.delay(1500)
    case.signal(begin)
    case.delay(600)
    case.doorbell(late.index, 1)
    case.wait_prime(3, 0, late, 1)
    case.link_delay(3, 0, 100)
    case.out_transfer(0, late, 1)
    finish_data(case)
    judge(case)
    return case


def order_fetch():
    return short_trbs("order_fetch")


def order_fetch_turns():
    return short_trbs("order_fetch_turns")


def order_cache():
    """Dirty contexts fill two cache sets of endpoint 1. With slow write responses, doorbells evict
    them: one fill reads beside a write-back, one stream is read again just after its write-back,
    and two write-backs come close together. Then ERDYs on links 2 and 1 miss on one set with
    slow context reads."""
    case = Case("order_cache", watchdog=80000)
    case.name_scenario("write-backs")
    latencies(case, 20, 20)
    case.event_ring(64)
    endpoint = case.endpoint(1, 1, 2, False, max_pstreams=9)
    # streams 5, 261 and 517 share set 1, and 6, 262 and 518 set 2
    moved = (5, 6, 262)
    for stream in moved:
        case.add_trbs(case.stream(endpoint, stream, Ring(case)), [256], False)
    for stream in (261, 517, 518):
        case.stream(endpoint, stream, Ring(case))
    case.run()
    for stream in moved:
        case.doorbell(endpoint.index, stream)
        case.wait_prime(1, 0, endpoint, stream)
        case.out_transfer(0, endpoint, stream)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)
    case.wait_events()
    # a clean context of set 1, used last
    case.doorbell(endpoint.index, 261)
    case.wait_prime(1, 0, endpoint, 261)
    case.delay(200)
    case.knob(WRITE_LATENCY(5), 300)
    for stream in (517, 5, 518, 6):
        case.doorbell(endpoint.index, stream)
        case.wait_prime(1, 0, endpoint, stream)
    case.delay(2000)
    case.knob(WRITE_LATENCY(5), 20)

    # link 2's stream 11 of endpoint 2 maps to set 3 of endpoint 1's stream 7
    case.name_scenario("two misses")
    other = case.endpoint(2, 2, 2, False, max_pstreams=9)
    case.add_trbs(case.stream(other, 11, Ring(case)), [256], False)
    case.add_trbs(case.stream(endpoint, 7, Ring(case)), [256], False)
    case.knob(READ_LATENCY(5), 200)
    begin = case.flag()
    case.link_wait(2, 0, begin)
    case.out_transfer(0, other, 11)
    case.link_wait(1, 0, begin)
    case.link_delay(1, 0, 10)
    case.out_transfer(0, endpoint, 7)
    case.signal(begin)
    finished = [case.flag() for _ in range(2)]
    case.link_signal(2, 0, finished[0])
    case.link_signal(1, 0, finished[1])
    for flag in finished:
        case.wait(flag)
    case.knob(READ_LATENCY(5), 20)
    finish_data(case)
    judge(case)
    return case


def order_fabric():
    """Every AR slot belongs to link 2 and AR is held. Link 0's DP and TRB read fill the AR
    slice, link 3's DP start waits in the table, then link 1 and link 2 ask in that order."""
    case = Case("order_fabric", watchdog=60000)
    case.name_scenario("owned slots")
    latencies(case, 20, 20)
    case.event_ring(16)
    endpoints = [case.endpoint(link, link, 1, False) for link in range(4)]
    for endpoint in endpoints:
        case.add_trbs(case.stream(endpoint, 1, Ring(case)), [256] * 2, False, align=256)
    case.run()
    for endpoint in endpoints:
        case.doorbell(endpoint.index, 1)
        case.wait_prime(endpoint.link, 0, endpoint, 1)
    case.delay(1000)
    case.write(AR_TABLE_LO, 0x22222222)
    case.write(AR_TABLE_HI, 0x22222222)
    case.knob(STALL_AR, 100)
    begin = case.flag()
    for link, delay in ((0, 0), (3, 100), (1, 200), (2, 300)):
        case.link_wait(link, 0, begin)
        if delay:
            case.link_delay(link, 0, delay)
        case.out_transfer(0, endpoints[link], 1)
    case.signal(begin)
    case.delay(1200)
    case.knob(STALL_AR, 0)
    case.host.append(H_WAIT_LINKS << 24)
    case.write(AR_TABLE_LO, 0x210F3210)
    case.write(AR_TABLE_HI, 0xFF3210F3)
    finish_data(case)
    judge(case)
    return case


def order_prefetch():
    """The device selects a stream while the TRB read of its doorbell prefetch is out."""
    case = Case("order_prefetch", watchdog=40000)
    case.name_scenario("prefetch meets ERDY")
    latencies(case, 20, 20)
    case.event_ring(16)
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, [1024] * 2, False)
    case.run()
    case.knob(READ_LATENCY(4), 400)
    case.arm_ar(4, ring.start)
    case.doorbell(endpoint.index, 1)
    case.wait_ar()
    fetching = case.flag()
    case.signal(fetching)
    case.wait_prime(0, 0, endpoint, 1)
    case.link_wait(0, 0, fetching)
    case.out_transfer(0, endpoint, 1)
    finish_data(case)
    case.knob(READ_LATENCY(4), 20)
    judge(case)
    return case


def order_doorbell_end():
    """An OUT stream's END waits behind a PRIME held at link 0 when a doorbell posts a new TRB."""
    case = Case("order_doorbell_end", watchdog=60000)
    case.name_scenario("doorbell at END")
    latencies(case, 20, 20)
    case.event_ring(16)
    endpoint = case.endpoint(0, 0, 1, False)
    other = case.endpoint(1, 0, 2, False)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, [1024], False)
    case.stream(other, 9, Ring(case))
    posted = case.out_buffer(1024)
    case.run()
    case.doorbell(endpoint.index, 1)
    case.wait_prime(0, 0, endpoint, 1)
    begin = case.flag()
    stalled = case.flag()
    resumed = case.flag()
    case.link_wait(0, 1, begin)
    case.link_delay(0, 1, 600)
    case.link(0, 1, [(L_TX_STALL << 24) | 100])
    case.link_signal(0, 1, stalled)
    case.link_wait(0, 1, resumed)
    case.link_delay(0, 1, 100)
    case.link(0, 1, [L_TX_STALL << 24])
    case.wait_prime(0, 1, other, 9)
    case.wait_prime(0, 1, endpoint, 1)
    case.signal(begin)
    case.wait(stalled)
    case.doorbell(other.index, 9)
    case.delay(2000)
    case.live = True
    ring.push(normal_trb(posted, 1024, 0, True))
    case.live = False
    case.doorbell(endpoint.index, 1)
    case.signal(resumed)
    case.link_wait(0, 0, begin)
    case.out_transfer(0, endpoint, 1, ack_delay=1000)
    finish_data(case)
    judge(case)
    return case


BUILDERS = {
    "order_erdy": order_erdy,
    "order_erdy_turns": order_erdy_turns,
    "order_prime": order_prime,
    "order_prime_held": order_prime_held,
    "order_events": order_events,
    "order_event_turns": order_event_turns,
    "order_fetch": order_fetch,
    "order_fetch_turns": order_fetch_turns,
    "order_cache": order_cache,
    "order_fabric": order_fabric,
    "order_prefetch": order_prefetch,
    "order_doorbell_end": order_doorbell_end,
}


def main():
    generator_main(__doc__, BUILDERS, "model/order_cases.py")


if __name__ == "__main__":
    main()
