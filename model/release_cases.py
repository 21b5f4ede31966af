#!/usr/bin/env python3
"""Generate the bench's release cases."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import (AW_TABLE_HI, AW_TABLE_LO, H_PORT_RESET, H_WAIT_EVENTS, H_WAIT_LINKS, L_TX_STALL,
                          L_WAIT_PORT_RESET, PACKET_ACK, PACKET_ERDY, PACKET_NRDY, READ_LATENCY, STALL_AW, STALL_W,
                          Case, Ring, generator_main)
from make_cases import finish_data, latencies
from stream_model import normal_trb

# The bench gives the verdict of a release case when the host program raises this flag.
JUDGE = 63

# link device options of the release cases
LEAVE_WITHOUT_NRDY = 1 << 3
PORT_ABORT = 1 << 24
GRANT_AFTER_RESET = 1 << 25
AFTER_HELD_END = 1 << 26

# link opcodes: mark a stream of one direction as deselected without an NRDY, and take the first
# word of a packet that the engine holds at the link, then hold tx_ready low
L_DESELECTED = 0x40
L_TAKE_FIRST = 0x42

PACKET_PRIME = 5

# An expected residual with this top byte takes the residual the engine writes, which the
# case's own check judges.
ANY_RESIDUAL = 0xFF000000

# the IN TRB of release_port_reset_in: 46 full DPs and one that fills it
RESET_TRB_BYTES = 48000
RESET_TRB_PACKETS = 47

# fabric ID of TRB reads
TRB_READ_ID = 4

# the first TRBs of the selected stream in the first-DP cases: one longer than a DP, and one of a
# single DP followed by a TRB of another length
FIRST_LONG = (3000, 1024)
FIRST_SHORT = (512, 700)

# DPs of stream 1 that leave four completion events owed behind a ring of four entries, which
# holds three events
OWED_DPS = 7


def judge(case):
    case.host.append(H_WAIT_LINKS << 24)
    case.signal(JUDGE)


def set_option(case, link, thread, back, bits):
    """Set option bits in the word `back` places from the end of a link thread's program."""
    case.threads[link][thread][-back] |= bits


def deselected(case, link, thread, direction_in, stream):
    case.link(link, thread, [(L_DESELECTED << 24) | int(direction_in), stream])


def free_one_at_a_time(case, first, count):
    """Hand the event ring to the waiting events one entry at a time."""
    for number in range(first + 1, first + count + 1):
        case.host += [(H_WAIT_EVENTS << 24) | number]


def release_write_order(name="release_write_order", held=True):
    """Context write-backs and events whose AWs start in a row behind payload bursts of link 2.

    Link 2 owns every AW slot, so its IN stream's payload bursts start first and the event and
    the write-back go round-robin behind them. Each round holds AW for 1,200 core cycles, two DP
    times of link 2, so that payload bursts fill every place of the AW path. Then a doorbell on
    link 1 evicts a dirty context and link 0's device acknowledges an OUT TRB with IOC, and AW is
    released. The two starts then follow the payload bursts in consecutive cycles, while their W
    beats are still owed. Before the hold, a lone event makes the write-back start first, and a
    lone write-back makes the event start first."""
    case = Case(name, watchdog=400000)
    case.name_scenario("W order")
    latencies(case, 20, 20)
    case.event_ring(256)
    rounds = 6
    out_ep = case.endpoint(0, 0, 1, False)
    owner = case.endpoint(1, 1, 2, False, max_pstreams=9)
    in_ep = case.endpoint(2, 2, 3, True)
    case.add_trbs(case.stream(out_ep, 1, Ring(case)), [256] * (2 * rounds), False)
    case.add_trbs(case.stream(in_ep, 1, Ring(case)), [16384] * 6, True, ioc=False)

    # two dirty contexts in each of the sets 2 to 13 of endpoint 1, and a stream that misses there
    sets = 2 * rounds
    victims = [(6 + number, 262 + number) for number in range(sets)]
    missing = [518 + number for number in range(sets)]
    for pair in victims:
        for stream in pair:
            case.add_trbs(case.stream(owner, stream, Ring(case)), [64], False, ioc=False)
    for stream in missing:
        case.stream(owner, stream, Ring(case))
    case.run()
    case.doorbell(out_ep.index, 1)
    case.wait_prime(0, 0, out_ep, 1)
    case.doorbell(in_ep.index, 1)
    case.wait_prime(2, 0, in_ep, 1)
    for pair in victims:
        for stream in pair:
            case.doorbell(owner.index, stream)
            case.wait_prime(1, 0, owner, stream)
            case.out_transfer(0, owner, stream)
    prepared = case.flag()
    case.link_signal(1, 0, prepared)
    case.wait(prepared)

    # link 2 owns every AW slot and moves data through every round
    case.write(AW_TABLE_LO, 0x22222222)
    case.write(AW_TABLE_HI, 0x22222222)
    case.in_transfer(0, in_ep, 1, [1024] * 96)
    case.delay(3000)

    def acknowledge():
        start = case.flag()
        acked = case.flag()
        case.link_wait(0, 0, start)
        case.out_transfer(0, out_ep, 1, limit=1)
        case.link_signal(0, 0, acked)
        case.signal(start)
        case.wait(acked)

    def evict(stream):
        case.doorbell(owner.index, stream)
        case.wait_prime(1, 0, owner, stream)

    used = 0
    for number in range(rounds):
        if number % 2 == 0:
            acknowledge()
        else:
            evict(missing[used])
            used += 1
        case.delay(300)
        case.knob(STALL_AW, 100 if held else 0)
        case.delay(1200)
        evict(missing[used])
        used += 1
        acknowledge()
        case.delay(200)
        case.knob(STALL_AW, 0)
        case.delay(1500)
    case.write(AW_TABLE_LO, 0x210F3210)
    case.write(AW_TABLE_HI, 0xFF3210F3)
    case.out_transfer(0, out_ep, 1)
    finish_data(case)
    judge(case)
    return case


def release_port_reset_in(name="release_port_reset_in", offsets=range(500, 1700, 60)):
    """Link resets while an IN DP is written and the next one waits in the other receive slot.

    Each round selects the IN stream of link 1, whose device sends the DPs of its grant, and
    resets the link at a later point of the DPs' writes. The W channel is slowed so that the four
    bursts of a DP take long. A DP that the engine has written in full before a reset can be kept,
    so the bench judges each code-26 residual against the ACKs the device holds and the DPs
    written, and the device resumes the stream where that event says it stopped, as software
    would tell it. After the last round the stream fills its TRB."""
    case = Case(name, watchdog=200000)
    case.name_scenario("IN port reset")
    latencies(case, 20, 20)
    case.event_ring(64)
    receiver = case.endpoint(1, 1, 2, True)
    case.add_trbs(case.stream(receiver, 9, Ring(case)), [RESET_TRB_BYTES], True)
    case.run()
    case.doorbell(receiver.index, 9)
    case.wait_prime(1, 0, receiver, 9)
    case.knob(STALL_W, 80)
    payloads = [bytes(case.random.getrandbits(8) for _ in range(1024)) for _ in range(RESET_TRB_PACKETS)]
    lengths = (8, 19, 30)
    for number, offset in enumerate(offsets):
        go = case.flag()
        case.link_wait(1, 0, go)
        case.in_transfer(0, receiver, 9, [1024] * RESET_TRB_PACKETS, killed=True, payloads=payloads)
        set_option(case, 1, 0, 2, PORT_ABORT | GRANT_AFTER_RESET)
        receiver.selected = 9
        case.engine.port_reset()
        endpoint, stream, pointer, residual, code = case.engine.events[-1]
        case.engine.events[-1] = (endpoint, stream, pointer, ANY_RESIDUAL, code)
        case.link(1, 0, [L_WAIT_PORT_RESET << 24, 9])
        case.signal(go)
        case.delay(offset)
        case.host += [(H_PORT_RESET << 24) | lengths[number % len(lengths)]]

        # let the device go on only once the code-26 event tells where the stream stopped
        case.host += [(H_WAIT_EVENTS << 24) | (len(case.engine.events) - case.ring_events_base)]
        case.delay(300)
    case.knob(STALL_W, 0)
    go = case.flag()
    case.link_wait(1, 0, go)
    case.in_transfer(0, receiver, 9, [1024] * RESET_TRB_PACKETS, payloads=payloads)
    set_option(case, 1, 0, 2, GRANT_AFTER_RESET)
    case.signal(go)
    finish_data(case)
    judge(case)
    return case


def deselect(name, by_nrdy, ring_size=4):
    """The event ring is full while OUT stream 1 of endpoint 0 on link 0 runs with IOC TRBs.

    The device acknowledges DP 5 and 7 port cycles later deselects stream 1, by ERDY for stream 2
    of the same endpoint or by NRDY. An IN stream of link 0 and a second OUT endpoint of link 0
    have no IOC TRBs, and their devices select them while stream 1's events wait. Software
    frees the ring only once every link program has finished, so those streams must move while
    it is full."""
    case = Case(name, watchdog=200000)
    case.name_scenario("ring full")
    latencies(case, 20, 20)
    case.event_ring(ring_size)
    endpoint = case.endpoint(0, 0, 1, False)
    other = case.endpoint(1, 0, 2, False)
    beside = case.endpoint(2, 0, 1, True)
    case.add_trbs(case.stream(endpoint, 1, Ring(case)), [1024] * 10, False, ioc=lambda number: number >= 1)
    case.add_trbs(case.stream(endpoint, 2, Ring(case)), [1024] * 3, False, ioc=False)
    case.add_trbs(case.stream(other, 5, Ring(case)), [1024] * 3, False, ioc=False)
    case.add_trbs(case.stream(beside, 4, Ring(case)), [1024] * 3, True, ioc=False)
    case.run()
    for ep, stream, thread in ((endpoint, 1, 0), (endpoint, 2, 0), (other, 5, 0), (beside, 4, 1)):
        case.doorbell(ep.index, stream)
        case.wait_prime(0, thread, ep, stream)

    # stream 1 fills the ring, and its device leaves it after DP 5 with the link stalling
    late = case.flag()
    case.link_stall(0, 60)
    case.out_transfer(0, endpoint, 1, limit=6)
    if not by_nrdy:
        set_option(case, 0, 0, 3, LEAVE_WITHOUT_NRDY)
        case.link_delay(0, 0, 7)
        case.link_erdy(0, 0, endpoint.device_ep, False, 2, case.engine.sequence_number(endpoint, 2), credit=4)
        deselected(case, 0, 0, False, 1)
    case.link_signal(0, 0, late)
    case.link_delay(0, 0, 20)
    case.link_stall(0, 0)
    if not by_nrdy:
        case.out_transfer(0, endpoint, 2, waiting=True)
    case.out_transfer(0, other, 5)
    case.link_wait(0, 1, late)
    case.in_transfer(1, beside, 4, [1024] * 3)
    case.host.append(H_WAIT_LINKS << 24)
    case.signal(JUDGE)
    free_one_at_a_time(case, 0, len(case.engine.events))
    case.check_memory()
    case.host.append(H_WAIT_LINKS << 24)
    return case


def release_deselect_erdy():
    return deselect("release_deselect_erdy", False)


def release_deselect_nrdy():
    return deselect("release_deselect_nrdy", True)


def release_deselect_end():
    """The END of OUT stream 1 waits in link 0's transmit side behind a PRIME that the link
    holds, when software posts a new TRB for the stream without a doorbell and the device
    sends NRDY and ERDY for it. The new selection must move the new TRB."""
    case = Case("release_deselect_end", watchdog=80000)
    case.name_scenario("END held")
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
    queued = case.flag()
    reselected = case.flag()

    # the link holds tx_ready low with the PRIME of stream 9 presented
    case.link_wait(0, 1, begin)
    case.link_delay(0, 1, 600)
    case.link(0, 1, [(L_TX_STALL << 24) | 100])
    case.link_signal(0, 1, stalled)
    case.link_wait(0, 1, reselected)
    case.link_delay(0, 1, 200)
    case.link(0, 1, [L_TX_STALL << 24])
    case.wait_prime(0, 1, other, 9)

    # the device acknowledges DP 0 while the PRIME is held, so the END waits behind it
    case.link_wait(0, 0, begin)
    case.out_transfer(0, endpoint, 1, limit=1, ack_delay=1000)
    set_option(case, 0, 0, 3, LEAVE_WITHOUT_NRDY)
    case.link_delay(0, 0, 200)
    case.link_signal(0, 0, queued)
    case.signal(begin)
    case.wait(stalled)
    case.doorbell(other.index, 9)
    case.wait(queued)
    case.live = True
    ring.push(normal_trb(posted, 1024, 0, True))
    case.live = False
    case.delay(100)
    case.signal(reselected)
    case.link_wait(0, 0, reselected)
    case.link_transaction(0, 0, PACKET_NRDY, endpoint, 1)
    case.link_transaction(0, 0, PACKET_ERDY, endpoint, 1, sequence=case.engine.sequence_number(endpoint, 1),
                          credit=4)
    case.out_transfer(0, endpoint, 1, waiting=True)
    set_option(case, 0, 0, 3, AFTER_HELD_END)
    finish_data(case)
    judge(case)
    return case


def take_first(case, link, thread, packet_type, endpoint, stream):
    """Wait until the engine holds this packet at the link, take its first word, then hold tx_ready low."""
    case.link(link, thread, [(L_TAKE_FIRST << 24) | packet_type,
                             (endpoint.device_ep << 24) | (int(endpoint.direction_in) << 23) | stream])


def release_held_end(name="release_held_end", reselect=True):
    """The END of OUT stream 1 waits in link 0's transmit side behind a PRIME whose first word the
    link has taken, with tx_ready low from then on.

    Two rounds run alike. In each, the device takes DP 0 of the selection while the link is still
    ready, then the link takes the first word of the PRIME of stream 9 and stalls, and the device
    acknowledges the DP, so the stream's TRBs end. In the first round the link raises tx_ready at the
    point where the second round's NRDY comes, and the END must follow the PRIME at once, which shows
    that the END is the packet the link takes next. In the second round software posts a TRB without
    a doorbell, the device sends NRDY and ERDY for stream 1 and only then raises tx_ready. The END of
    the old selection must never be sent, and the new selection moves the posted TRB."""
    case = Case(name, watchdog=120000)
    case.name_scenario("END held at link")
    latencies(case, 20, 20)
    case.event_ring(16)
    endpoint = case.endpoint(0, 0, 1, False)
    other = case.endpoint(1, 0, 2, False)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, [1024], False)
    case.stream(other, 9, Ring(case))
    again = case.out_buffer(1024)
    posted = case.out_buffer(1024)
    case.run()
    case.doorbell(endpoint.index, 1)
    case.wait_prime(0, 0, endpoint, 1)

    for number in range(2):
        last = number == 1 and reselect
        begin = case.flag()
        stalled = case.flag()
        acked = case.flag()
        ready = case.flag()
        release = case.flag()

        # stall once DP 0 has gone, take the PRIME's first word, stall until released
        case.link_wait(0, 1, begin)
        case.link_delay(0, 1, 600)
        case.link(0, 1, [(L_TX_STALL << 24) | 100])
        case.link_signal(0, 1, stalled)
        take_first(case, 0, 1, PACKET_PRIME, other, 9)
        case.link_wait(0, 1, release)
        case.link(0, 1, [L_TX_STALL << 24])
        case.wait_prime(0, 1, other, 9)

        # acknowledge DP 0 under the stall, so the END comes behind the PRIME
        case.link_wait(0, 0, begin)
        case.out_transfer(0, endpoint, 1, limit=1, ack_delay=1000)
        set_option(case, 0, 0, 3, LEAVE_WITHOUT_NRDY)
        case.link_signal(0, 0, acked)
        case.link_wait(0, 0, ready)
        if last:
            case.link_delay(0, 0, 4)
            case.link_transaction(0, 0, PACKET_NRDY, endpoint, 1)
            case.link_transaction(0, 0, PACKET_ERDY, endpoint, 1, sequence=case.engine.sequence_number(endpoint, 1),
                                  credit=4)
            case.link_delay(0, 0, 50)
        case.link_signal(0, 0, release)

        # post a TRB without a doorbell once the END waits
        case.signal(begin)
        case.wait(stalled)
        case.doorbell(other.index, 9)
        case.wait(acked)
        case.delay(400)
        if last:
            case.live = True
            ring.push(normal_trb(posted, 1024, 0, True))
            case.live = False
        case.signal(ready)
        case.wait(release)

        # take the END, or after the reselection the posted TRB's DP and then the END
        case.out_transfer(0, endpoint, 1, waiting=True)
        if last:
            set_option(case, 0, 0, 3, AFTER_HELD_END)
        if number == 0:
            case.delay(1000)
            case.live = True
            ring.push(normal_trb(again, 1024, 0, True))
            case.live = False
            case.doorbell(endpoint.index, 1)
            case.wait_prime(0, 0, endpoint, 1)
    finish_data(case)
    judge(case)
    return case


def release_event_queue(name="release_event_queue", ring_size=4):
    """OUT stream 1 of link 0 runs 12 TRBs of one DP each, all with IOC, into a ring of four entries,
    which holds three events. The device acknowledges every DP at once, so the OUT unit comes to owe
    four events and stops starting DPs. Software frees the ring one entry at a time only after 12,000
    core cycles."""
    case = Case(name, watchdog=200000)
    case.name_scenario("event queue full")
    latencies(case, 20, 20)
    case.event_ring(ring_size)
    endpoint = case.endpoint(0, 0, 1, False)
    case.add_trbs(case.stream(endpoint, 1, Ring(case)), [1024] * 12, False)
    case.run()
    case.doorbell(endpoint.index, 1)
    case.wait_prime(0, 0, endpoint, 1)
    case.out_transfer(0, endpoint, 1)
    case.delay(12000)
    free_one_at_a_time(case, 0, len(case.engine.events) - case.ring_events_base)
    finish_data(case)
    judge(case)
    return case


def release_fetch_share(name="release_fetch_share", polls=120):
    """Links 0 and 1 select OUT streams without TRBs again as soon as each END comes, so each
    selection needs a TRB read, while the IN stream of link 3 has 20 TRBs. TRB reads take 300
    core cycles."""
    case = Case(name, watchdog=400000)
    case.name_scenario("TRB read share")
    latencies(case, 20, 20)
    case.event_ring(64)
    pollers = [case.endpoint(link, link, 1, False) for link in (0, 1)]
    late = case.endpoint(3, 3, 1, True)
    for endpoint in pollers:
        case.stream(endpoint, 1, Ring(case))
    case.add_trbs(case.stream(late, 1, Ring(case)), [1024] * 20, True)
    case.run()
    case.knob(READ_LATENCY(4), 300)
    case.doorbell(late.index, 1)
    case.wait_prime(3, 0, late, 1)
    begin = case.flag()
    for endpoint in pollers:
        case.link_wait(endpoint.link, 0, begin)
        for _ in range(polls):
            case.out_transfer(0, endpoint, 1)
    case.signal(begin)
    case.link_wait(3, 0, begin)
    case.link_delay(3, 0, 1000)
    case.in_transfer(0, late, 1, [1024] * 20)
    finish_data(case)
    judge(case)
    return case


def prefetch_first_trb(case, endpoint, stream, ring, prefetched=True):
    """Ring the stream's doorbell, wait for the prefetch read of its first TRB, then watch that TRB
    again, so that the bench sees a second read of it. Without the wait, the watch takes the
    prefetch read itself."""
    case.arm_ar(TRB_READ_ID, ring.trbs[0])
    case.doorbell(endpoint.index, stream)
    if prefetched:
        case.wait_ar()
    case.arm_ar(TRB_READ_ID, ring.trbs[0])


def release_first_dp_owed(name, lengths, ring_size=4):
    """The first DP of a selection made while the link's OUT direction owes four completion events.

    Link 1 has OUT endpoints 4 and 6. Stream 1 of endpoint 4 runs 1,024-byte TRBs with IOC into a
    ring of four entries, and its device takes seven DPs, so the OUT unit owes four events, then
    sends NRDY. The ERDY(17, seq 0, NUMP 4) of endpoint 6, waiting since the start, then selects
    stream 17 on a context hit with its first TRB, which has IOC, prefetched by the doorbell. That
    TRB's first DP must wait for room and then carry the TRB's first bytes. Software frees the ring
    4,000 core cycles after the NRDY."""
    case = Case(name, watchdog=120000)
    case.name_scenario("first DP owed")
    latencies(case, 20, 20)
    case.event_ring(ring_size)
    leaving = case.endpoint(4, 1, 4, False)
    waiting = case.endpoint(6, 1, 6, False)
    case.add_trbs(case.stream(leaving, 1, Ring(case)), [1024] * 10, False)
    ring = case.stream(waiting, 17, Ring(case))
    case.add_trbs(ring, list(lengths), False)
    case.run()
    case.doorbell(leaving.index, 1)
    prefetch_first_trb(case, waiting, 17, ring)
    begin = case.flag()
    deselected = case.flag()
    sequence = case.engine.sequence_number(waiting, 17)

    # the device selects stream 1 and leaves it once four events are owed
    case.wait_prime(1, 0, leaving, 1)
    case.wait_prime(1, 0, waiting, 17)
    case.link_wait(1, 0, begin)
    case.out_transfer(0, leaving, 1, limit=OWED_DPS)
    case.link_signal(1, 0, deselected)
    case.out_transfer(0, waiting, 17, waiting=True)

    # the ERDY of stream 17 waits behind stream 1
    case.link_wait(1, 1, begin)
    case.link_delay(1, 1, 40)
    case.link_erdy(1, 1, waiting.device_ep, False, 17, sequence, credit=4)

    case.delay(100)
    case.signal(begin)
    case.wait(deselected)
    case.delay(4000)
    free_one_at_a_time(case, 0, len(case.engine.events) - case.ring_events_base)
    finish_data(case)
    judge(case)
    return case


def release_first_dp_nump0(name, lengths, nump=0, prefetched=True):
    """The first DP of a selection made without credit.

    ERDY(1, seq 0, NUMP 0) selects OUT stream 1 of link 0 on a context hit with its first TRB
    prefetched by the doorbell. The device gives credit 300 port cycles later with ACK(0, NUMP 1),
    and grants each further DP with the ACK of the one before. The first DP must carry the TRB's
    first bytes."""
    case = Case(name, watchdog=80000)
    case.name_scenario("first DP NUMP 0")
    latencies(case, 20, 20)
    case.event_ring(64)
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 1, Ring(case))
    case.add_trbs(ring, list(lengths), False)
    case.run()
    prefetch_first_trb(case, endpoint, 1, ring, prefetched)
    begin = case.flag()
    sequence = case.engine.sequence_number(endpoint, 1)
    case.wait_prime(0, 0, endpoint, 1)
    case.link_wait(0, 0, begin)
    case.link_transaction(0, 0, PACKET_ERDY, endpoint, 1, sequence=sequence, credit=nump)
    case.link_delay(0, 0, 300)
    case.link_transaction(0, 0, PACKET_ACK, endpoint, 1, sequence=sequence, credit=1)
    case.out_transfer(0, endpoint, 1, credit=1, waiting=True)
    if prefetched:
        case.delay(100)
    case.signal(begin)
    finish_data(case)
    judge(case)
    return case


def release_first_dp_owed_long():
    return release_first_dp_owed("release_first_dp_owed_long", FIRST_LONG)


def release_first_dp_owed_short():
    return release_first_dp_owed("release_first_dp_owed_short", FIRST_SHORT)


def release_first_dp_nump0_long():
    return release_first_dp_nump0("release_first_dp_nump0_long", FIRST_LONG)


def release_first_dp_nump0_short():
    return release_first_dp_nump0("release_first_dp_nump0_short", FIRST_SHORT)


# Copies that miss what their case must reach, each expected to fail on the check of its reach:
# no AW hold, link resets before any DP, a ring with room for every event, polls that stop
# before link 3's stream has moved, an ERDY that grants a DP, and an ERDY at the PRIME, before the
# prefetch has read the TRB.
def release_write_order_unheld():
    return release_write_order("release_write_order_unheld", held=False)


def release_port_reset_in_early():
    return release_port_reset_in("release_port_reset_in_early", offsets=(500, 560))


def release_deselect_erdy_roomy():
    return deselect("release_deselect_erdy_roomy", False, ring_size=64)


def release_fetch_share_brief():
    return release_fetch_share("release_fetch_share_brief", polls=5)


def release_held_end_unheld():
    return release_held_end("release_held_end_unheld", reselect=False)


def release_event_queue_roomy():
    return release_event_queue("release_event_queue_roomy", ring_size=64)


def release_first_dp_owed_roomy():
    return release_first_dp_owed("release_first_dp_owed_roomy", FIRST_LONG, ring_size=64)


def release_first_dp_nump0_granted():
    return release_first_dp_nump0("release_first_dp_nump0_granted", FIRST_LONG, nump=1)


def release_first_dp_nump0_early():
    return release_first_dp_nump0("release_first_dp_nump0_early", FIRST_LONG, prefetched=False)


BUILDERS = {
    "release_write_order": release_write_order,
    "release_port_reset_in": release_port_reset_in,
    "release_deselect_erdy": release_deselect_erdy,
    "release_deselect_nrdy": release_deselect_nrdy,
    "release_deselect_end": release_deselect_end,
    "release_fetch_share": release_fetch_share,
    "release_held_end": release_held_end,
    "release_event_queue": release_event_queue,
    "release_first_dp_owed_long": release_first_dp_owed_long,
    "release_first_dp_owed_short": release_first_dp_owed_short,
    "release_first_dp_nump0_long": release_first_dp_nump0_long,
    "release_first_dp_nump0_short": release_first_dp_nump0_short,
    "release_write_order_unheld": release_write_order_unheld,
    "release_port_reset_in_early": release_port_reset_in_early,
    "release_deselect_erdy_roomy": release_deselect_erdy_roomy,
    "release_fetch_share_brief": release_fetch_share_brief,
    "release_held_end_unheld": release_held_end_unheld,
    "release_event_queue_roomy": release_event_queue_roomy,
    "release_first_dp_owed_roomy": release_first_dp_owed_roomy,
    "release_first_dp_nump0_granted": release_first_dp_nump0_granted,
    "release_first_dp_nump0_early": release_first_dp_nump0_early,
}


def main():
    generator_main(__doc__, BUILDERS, "model/release_cases.py")


if __name__ == "__main__":
    main()
