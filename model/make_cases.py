#!/usr/bin/env python3
"""Generate the bench's test cases from the reference model."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import (AR_TABLE_HI, AR_TABLE_LO, AW_TABLE_HI, AW_TABLE_LO, CONTROL, DOORBELL,
                          ENDPOINT_BASE, ERROR_HIGH, ERROR_LOW, EVENT_DEQUEUE, EVENT_ENQUEUE,
                          H_CHECK_EVENTS, H_CORE_RESET, H_PORT_RESET, H_REG_RESET, H_WAIT_EVENTS,
                          H_WAIT_LINKS, ID, INTERLEAVE, IRQ_ENABLE, IRQ_STATUS, L_TX_STALL,
                          L_WAIT_CORE_RESET, L_WAIT_PORT_RESET, PACKET_ACK, PACKET_DP, PACKET_END, PACKET_ERDY,
                          PACKET_NRDY, READ_LATENCY, REORDER, STALL_AR, STALL_AW, STALL_W, STATUS, WRITE_LATENCY,
                          Case, Ring)
from stream_model import WINDOW, Endpoint, link_trb, normal_trb, other_trb, stream_context

BLOCK_ID = 0x58534501

# disabled IN endpoint on link 3, device endpoint 9, max_pstreams 5
SPARE_CONFIG = 0x00090532

# context fill latencies of the ERDY rounds after a fill
FILL_LATENCY = 2
FILL_ROUNDS = 16

# OUT ACKs at a link reset: the streams, the TRB, the DPs of the ACK and the delays of rst_port_n
ACK_RESET_STREAM = 20
ACK_RESET_TRB = 8192
ACK_RESET_DPS = 4
ACK_RESET_DELAYS = range(2, 14)

# an expected residual that the bench takes as written and judges in the case's own check
ANY_RESIDUAL = 0xFF000000


def reset_values(case):
    case.read(ID, BLOCK_ID)
    case.read(CONTROL, 0)
    case.read(STATUS, 0)
    case.read(EVENT_ENQUEUE, 0x80000000)
    case.read(IRQ_STATUS, 0)
    case.read(AR_TABLE_LO, 0x210F3210)
    case.read(AR_TABLE_HI, 0xFF3210F3)
    case.read(AW_TABLE_LO, 0x210F3210)
    case.read(AW_TABLE_HI, 0xFF3210F3)


def latencies(case, read, write):
    for fabric_id in range(6):
        case.knob(READ_LATENCY(fabric_id), read)
        case.knob(WRITE_LATENCY(fabric_id), write)


def data_links(case, out_lengths, in_lengths, device_packets, offsets=None, align=16, stream=1, error_at=None):
    """One OUT and one IN endpoint on every link, each with one stream."""
    streams = []
    for link in range(4):
        out_ep = case.endpoint(2 * link, link, 1 + link, False)
        in_ep = case.endpoint(2 * link + 1, link, 1 + link, True)
        out_ring = case.stream(out_ep, stream, Ring(case, 1, 128))
        in_ring = case.stream(in_ep, stream, Ring(case, 1, 128))
        case.add_trbs(out_ring, out_lengths[link], False, True, offsets, align)
        case.add_trbs(in_ring, in_lengths[link], True, True, offsets, align)
        streams.append((out_ep, in_ep))
    for link, (out_ep, in_ep) in enumerate(streams):
        case.doorbell(out_ep.index, stream)
        case.doorbell(in_ep.index, stream)
        case.wait_prime(link, 0, out_ep, stream)
        case.wait_prime(link, 1, in_ep, stream)
        case.out_transfer(0, out_ep, stream)
        case.in_transfer(1, in_ep, stream, device_packets[link], error_at=error_at)
    return streams


def full_packets(total):
    return [1024] * (total // 1024)


def rates(case):
    """Print each link's rate once both of its directions are done."""
    for link in range(4):
        flag = case.flag()
        case.link_signal(link, 1, flag)
        case.link_wait(link, 0, flag)
        case.link_rate(link)


def in_packets(lengths, margin):
    """Device DPs that fill each TRB: full packets, then a short one leaving margin bytes unwritten."""
    packets = []
    for length in lengths:
        packets += [1024] * (length // 1024)
        rest = length % 1024
        if rest:
            if not 0 < margin < rest:
                raise ValueError("the short packet must leave a residual and carry data")
            packets.append(rest - margin)
    return packets


def finish_data(case):
    case.wait_events()
    case.host.append(H_WAIT_LINKS << 24)
    case.check_memory()


def workload():
    case = Case("workload", watchdog=50000, figures=1)
    case.name_scenario("workload")
    latencies(case, 40, 24)
    case.event_ring(128)
    sizes = [[4096] * 6 for _ in range(4)]
    case.run()
    data_links(case, sizes, sizes, [full_packets(6 * 4096)] * 4)
    finish_data(case)
    return case


def erdy():
    case = Case("erdy", watchdog=80000, figures=2)
    case.name_scenario("ERDY latency")
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 1, Ring(case, 1, 64))
    buffers = [case.out_buffer(64) for _ in range(17)]
    case.event_ring(16)
    case.run()
    case.live = True
    start = 4000
    spacing = 1024 + 16
    done = None
    # the first round fills the context cache and is not measured
    for number in range(17):
        if done is not None:
            case.wait(done)
        done = case.flag()
        ring.push(normal_trb(buffers[number], 64, 0))
        case.doorbell(0, 1)
        case.wait_prime(0, 0, endpoint, 1)
        case.link_at(0, 0, start + number * spacing)
        case.out_transfer(0, endpoint, 1, credit=1, measure=number > 0)
        case.link_signal(0, 0, done)
    case.live = False

    # Ring each prefetch beside the context fill of another endpoint's stream, one
    # fill latency per round, so that some fill lands on the prefetch's last step.
    # The ERDY that follows must still find the TRB prefetched.
    case.name_scenario("ERDY after fill")
    later = [case.out_buffer(64) for _ in range(FILL_ROUNDS)]
    other = case.endpoint(1, 1, 2, False, max_pstreams=4)
    empty = case.allocate(16, 16)
    for number in range(FILL_ROUNDS):
        case.store(other.array + 16 * (2 + number), stream_context(empty, 1, 1))
    case.live = True
    start += 17 * spacing
    for number in range(FILL_ROUNDS):
        case.wait(done)
        done = case.flag()
        case.knob(READ_LATENCY(5), FILL_LATENCY + number)
        ring.push(normal_trb(later[number], 64, 0))
        case.doorbell(0, 1)
        case.doorbell(1, 2 + number)
        case.wait_prime(0, 0, endpoint, 1)
        case.wait_prime(1, 0, other, 2 + number)
        case.link_at(0, 0, start + number * spacing)
        case.out_transfer(0, endpoint, 1, credit=1, measure=True)
        case.link_signal(0, 0, done)
    case.live = False
    return case


def reset_core():
    case = Case("reset_core", watchdog=70000)
    case.name_scenario("core reset")
    latencies(case, 60, 30)
    out_ep = case.endpoint(0, 0, 1, False)
    in_ep = case.endpoint(1, 1, 2, True)
    out_ring = case.stream(out_ep, 1, Ring(case))
    in_ring = case.stream(in_ep, 1, Ring(case))
    case.add_trbs(out_ring, [8192] * 2, False, ioc=False)
    case.add_trbs(in_ring, [8192] * 2, True, ioc=False)
    # the interrupted IN buffers are not checked
    case.checks = []
    later_out = Ring(case)
    later_in = Ring(case)
    out_array = case.allocate(16 << 4, 64)
    in_array = case.allocate(16 << 4, 64)
    test_out = Endpoint(4, 0, 5, False, 3, case.allocate(16 << 4, 64))
    test_in = Endpoint(5, 1, 5, True, 3, case.allocate(16 << 4, 64))
    test_out_ring = Ring(case)
    test_in_ring = Ring(case)
    case.event_ring(16)
    case.run()
    case.doorbell(0, 1)
    case.doorbell(1, 1)
    case.wait_prime(0, 0, out_ep, 1)
    case.wait_prime(1, 0, in_ep, 1)
    case.out_transfer(0, out_ep, 1, killed=True)
    case.in_transfer(0, in_ep, 1, full_packets(16384), killed=True)

    # an endpoint register written last before the reset must read as zero after it
    spare = ENDPOINT_BASE + 16 * 19
    case.write(spare, SPARE_CONFIG)
    case.read(spare, SPARE_CONFIG)
    case.write(spare, SPARE_CONFIG)

    # reset in mid-transfer; a register read and an ERDY wait in the first cycle after it
    case.delay(3000)
    case.host += [(H_CORE_RESET << 24) | 16, ID, BLOCK_ID]
    case.engine.core_reset()
    for link in (0, 1):
        case.link(link, 0, [L_WAIT_CORE_RESET << 24])
    case.link_erdy(0, 0, 1, False, 1)
    case.link_quiet(0, 0, 400)
    reset_values(case)
    case.read(spare, 0)

    # configure again on fresh rings and move data both ways
    case.name_scenario("after core reset")
    out_ep = Endpoint(2, 2, 3, False, 3, out_array)
    in_ep = Endpoint(3, 3, 4, True, 3, in_array)
    for endpoint in (out_ep, in_ep):
        case.engine.add_endpoint(endpoint)
        base = ENDPOINT_BASE + 16 * endpoint.index
        case.write(base + 4, endpoint.array & 0xFFFFFFF0)
        case.write(base + 8, endpoint.array >> 32)
        case.write(base, endpoint.config_word())
    case.stream(out_ep, 2, later_out)
    case.stream(in_ep, 2, later_in)
    case.add_trbs(later_out, [4096, 3000], False)
    case.add_trbs(later_in, [4096, 2048], True)
    case.event_ring(16)
    case.run()
    case.doorbell(2, 2)
    case.doorbell(3, 2)
    case.wait_prime(2, 0, out_ep, 2)
    case.wait_prime(3, 0, in_ep, 2)
    case.out_transfer(0, out_ep, 2)
    case.in_transfer(0, in_ep, 2, [1024] * 6)
    moved = [case.flag() for _ in range(2)]
    for link, flag in zip((2, 3), moved):
        case.link_signal(link, 0, flag)
    for flag in moved:
        case.wait(flag)
    case.wait_events()

    # After a functional reset, test mode with scan_en low runs every tree from clk_core, so
    # the register port and the links move one word in each core cycle, and the bench takes
    # every core edge as an edge of both. Traffic at that rate shows that each test mux selects
    # the pin clock. The traffic is on links 0 and 1, which the first core reset left idle.
    case.name_scenario("test mode")
    case.host += [(H_CORE_RESET << 24) | 16, ID, BLOCK_ID]
    case.engine.core_reset()
    for link in (0, 1):
        case.link(link, 0, [L_WAIT_CORE_RESET << 24])
    case.test_mode(True)
    reset_values(case)
    for endpoint in (test_out, test_in):
        case.engine.add_endpoint(endpoint)
        base = ENDPOINT_BASE + 16 * endpoint.index
        case.write(base + 4, endpoint.array & 0xFFFFFFF0)
        case.write(base + 8, endpoint.array >> 32)
        case.write(base, endpoint.config_word())
    case.stream(test_out, 3, test_out_ring)
    case.stream(test_in, 3, test_in_ring)
    case.add_trbs(test_out_ring, [3000, 2048], False)
    case.add_trbs(test_in_ring, [2048, 1500], True)
    case.event_ring(16)
    case.run()
    case.doorbell(test_out.index, 3)
    case.doorbell(test_in.index, 3)
    case.wait_prime(0, 0, test_out, 3)
    case.wait_prime(1, 0, test_in, 3)
    case.out_transfer(0, test_out, 3)
    case.in_transfer(0, test_in, 3, in_packets([2048, 1500], 5))
    moved = [case.flag() for _ in range(2)]
    for link, flag in zip((0, 1), moved):
        case.link_signal(link, 0, flag)
    for flag in moved:
        case.wait(flag)
    case.wait_events()
    case.test_mode(False)
    case.read(ID, BLOCK_ID)
    finish_data(case)
    return case


def reset_port():
    case = Case("reset_port", watchdog=120000)
    case.name_scenario("port reset")
    latencies(case, 20, 20)
    endpoint = case.endpoint(0, 0, 1, False)
    ring = case.stream(endpoint, 7, Ring(case))
    case.add_trbs(ring, [4096] * 3, False)
    receiver = case.endpoint(1, 1, 2, True)
    case.add_trbs(case.stream(receiver, 9, Ring(case)), [4096] * 2, True, ioc=False)
    case.event_ring(16)
    case.run()
    # slow payload reads, so bursts are in flight when the reset comes
    case.knob(READ_LATENCY(0), 300)
    case.doorbell(0, 7)
    case.doorbell(1, 9)
    stalled = case.flag()
    case.wait_prime(0, 0, endpoint, 7)
    case.out_transfer(0, endpoint, 7, stall_at=5)
    case.link_signal(0, 0, stalled)
    # the IN device stops sending part way into the second TRB, leaving its stream selected
    held = case.flag()
    case.wait_prime(1, 0, receiver, 9)
    case.in_transfer(0, receiver, 9, [1024] * 5, limit=5, hold=True)
    case.link_signal(1, 0, held)
    case.engine.port_reset()
    case.link(0, 0, [L_WAIT_PORT_RESET << 24, 7])
    case.out_transfer(0, endpoint, 7, need_stopped=2)
    case.link(1, 0, [L_WAIT_PORT_RESET << 24, 9])
    case.in_transfer(0, receiver, 9, [1024] * 3, need_stopped=2)
    case.wait(stalled)
    case.wait(held)
    # EP_STATE while both streams stay selected and moving: each selected endpoint reads its own
    # stream, and an endpoint that no unit has selected reads 0
    case.read(ENDPOINT_BASE + 16 * endpoint.index + 12, (7 << 16) | 1)
    case.read(ENDPOINT_BASE + 16 * receiver.index + 12, (9 << 16) | 1)
    case.read(ENDPOINT_BASE + 16 * 2 + 12, 0)
    case.delay(20)
    case.host += [(H_PORT_RESET << 24) | 40]
    case.knob(READ_LATENCY(0), 20)
    ack_at_reset(case, ACK_RESET_DELAYS)
    finish_data(case)
    return case


def ack_at_reset(case, delays):
    """OUT ACKs that meet a link reset, on every link at once, one round for each delay.

    In each round every link selects a stream of its own, the device takes four DPs and
    acknowledges them in one ACK with NUMP 0, and rst_port_n falls the given number of core cycles
    after the host lets the ACKs go. The engine takes each ACK whole or drops it, so the code-26
    event shows all or none of the four DPs acknowledged, and the bench judges its residual. The
    delays reach both outcomes on every link."""
    case.name_scenario("ACK at reset")
    senders = [case.endpoint(2 + link, link, 3, False, max_pstreams=5) for link in range(4)]
    begin = case.flag()
    for link in range(2):
        done = case.flag()
        case.link_signal(link, 0, done)
        case.wait(done)
    for link in range(4):
        case.link_wait(link, 0, begin)
    case.wait_events()
    case.event_ring(64)
    case.signal(begin)
    for number, delay in enumerate(delays):
        stream = ACK_RESET_STREAM + number
        go = case.flag()
        for sender in senders:
            case.add_trbs(case.stream(sender, stream, Ring(case)), [ACK_RESET_TRB], False, ioc=False)
            case.doorbell(sender.index, stream)
            case.wait_prime(sender.link, 0, sender, stream)
            case.out_transfer(0, sender, stream, stall_at=0)
            case.link_wait(sender.link, 0, go)
            sequence = case.engine.sequence_number(sender, stream) + ACK_RESET_DPS
            case.link_transaction(sender.link, 0, PACKET_ACK, sender, stream, sequence=sequence, credit=0)
            case.link(sender.link, 0, [L_WAIT_PORT_RESET << 24, stream])

        # let the four DPs of every link reach the device, then queue the ACKs
        case.delay(3000)
        case.signal(go)
        if delay:
            case.delay(delay)
        first = len(case.engine.events)
        case.engine.port_reset()
        for index in range(first, len(case.engine.events)):
            endpoint, stream, pointer, residual, code = case.engine.events[index]
            case.engine.events[index] = (endpoint, stream, pointer, ANY_RESIDUAL, code)
        case.host += [(H_PORT_RESET << 24) | 40]
        case.delay(200)


def reset_reg():
    case = Case("reset_reg", watchdog=50000)
    case.name_scenario("register reset")
    latencies(case, 30, 20)
    out_ep = case.endpoint(0, 0, 1, False)
    in_ep = case.endpoint(1, 1, 2, True)
    out_ring = case.stream(out_ep, 1, Ring(case))
    in_ring = case.stream(in_ep, 1, Ring(case))
    case.add_trbs(out_ring, [4096] * 4, False)
    case.add_trbs(in_ring, [4096] * 4, True)
    case.event_ring(16)
    case.run()
    case.doorbell(0, 1)
    case.doorbell(1, 1)
    case.wait_prime(0, 0, out_ep, 1)
    case.wait_prime(1, 0, in_ep, 1)
    case.out_transfer(0, out_ep, 1)
    case.in_transfer(0, in_ep, 1, full_packets(16384))
    case.delay(2000)
    case.host += [(H_REG_RESET << 24) | 3, ID, BLOCK_ID]
    case.read(CONTROL, 1)
    case.read(ENDPOINT_BASE, out_ep.config_word())
    case.read(ENDPOINT_BASE + 16, in_ep.config_word())
    case.wait_events()
    divider_loads(case)
    finish_data(case)
    return case


def cache():
    case = Case("cache", watchdog=100000)
    latencies(case, 20, 20)
    fill = case.endpoint(0, 0, 1, False)
    fill_ring = case.stream(fill, 9, Ring(case))
    case.add_trbs(fill_ring, [4096], False)
    fill_late = case.out_buffer(2048)
    shared = case.endpoint(1, 1, 2, False, max_pstreams=9)
    shared_rings = {}
    for stream in (5, 261, 517):
        shared_rings[stream] = case.stream(shared, stream, Ring(case))
        case.add_trbs(shared_rings[stream], [4096] * 2, False)
    shared_late = [case.out_buffer(1024) for _ in range(3)]
    switch = case.endpoint(2, 2, 3, False)
    for stream in (3, 4):
        case.add_trbs(case.stream(switch, stream, Ring(case)), [4096] * 2, False)
    stale = case.endpoint(3, 3, 4, False)
    stale_ring = case.stream(stale, 2, Ring(case))
    case.add_trbs(stale_ring, [2048], False)
    stale_late = case.out_buffer(2048)
    switch_in = case.endpoint(9, 0, 6, True)
    for stream in (3, 4):
        case.add_trbs(case.stream(switch_in, stream, Ring(case)), [4096] * 2, True)
    case.event_ring(64)
    case.run()

    # doorbell for a stream during its own context fill
    case.name_scenario("fill doorbell")
    case.knob(READ_LATENCY(5), 400)
    case.arm_ar(5, fill.array + 16 * 9)
    case.doorbell(0, 9)
    case.wait_ar()
    case.live = True
    fill_ring.push(normal_trb(fill_late, 2048, 0, True))
    case.live = False
    case.doorbell(0, 9)
    case.knob(READ_LATENCY(5), 20)
    done = case.flag()
    case.wait_prime(0, 0, fill, 9)
    case.wait_prime(0, 0, fill, 9)
    case.out_transfer(0, fill, 9)
    case.link_signal(0, 0, done)
    case.wait(done)

    # three streams of one cache set, one of them moving
    case.name_scenario("one cache set")
    case.doorbell(1, 5)
    case.delay(600)
    case.doorbell(1, 261)
    case.doorbell(1, 517)
    done = case.flag()
    case.wait_prime(1, 0, shared, 5)
    case.out_transfer(0, shared, 5, ack_delay=40)
    for stream in (261, 517):
        case.wait_prime(1, 0, shared, stream)
    for stream in (261, 517):
        case.out_transfer(0, shared, stream)
    case.link_signal(1, 0, done)
    case.wait(done)

    # each stream of the set again, so that dirty contexts are evicted in turn
    case.name_scenario("dirty victims")
    case.live = True
    for stream, buffer in zip((5, 261, 517), shared_late):
        shared_rings[stream].push(normal_trb(buffer, 1024, 0, True))
    case.live = False
    # slow write-back responses, so a lookup meets the write-back of its own context
    case.knob(WRITE_LATENCY(5), 300)
    for stream in (5, 261, 517):
        case.doorbell(1, stream)
        case.wait_prime(1, 0, shared, stream)
        case.out_transfer(0, shared, stream)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)
    case.knob(WRITE_LATENCY(5), 20)

    # NRDY for stream 3, then ERDY for stream 4 of the same endpoint
    case.name_scenario("NRDY 3, ERDY 4")
    case.doorbell(2, 3)
    case.doorbell(2, 4)
    done = case.flag()
    case.wait_prime(2, 0, switch, 3)
    case.wait_prime(2, 0, switch, 4)
    case.out_transfer(0, switch, 3, limit=2)
    case.out_transfer(0, switch, 4)
    case.out_transfer(0, switch, 3)
    case.link_signal(2, 0, done)
    case.wait(done)

    # the same on an IN endpoint above 7
    case.name_scenario("IN NRDY 3, ERDY 4")
    case.doorbell(9, 3)
    case.doorbell(9, 4)
    done = case.flag()
    case.wait_prime(0, 0, switch_in, 3)
    case.wait_prime(0, 0, switch_in, 4)
    case.in_transfer(0, switch_in, 3, [1024] * 2, limit=2)
    case.in_transfer(0, switch_in, 4, [1024] * 8)
    case.in_transfer(0, switch_in, 3, [1024] * 6)
    case.link_signal(0, 0, done)
    case.wait(done)

    # doorbell while a TRB fetch of the stream is out and comes back stale
    case.name_scenario("stale TRB")
    case.doorbell(3, 2)
    first = case.flag()
    case.wait_prime(3, 0, stale, 2)
    case.out_transfer(0, stale, 2)
    case.link_signal(3, 0, first)
    case.wait(first)
    case.knob(READ_LATENCY(4), 400)
    case.arm_ar(4, stale_ring.address())
    case.doorbell(3, 2)
    case.wait_ar()
    case.live = True
    stale_ring.push(normal_trb(stale_late, 2048, 0, True))
    case.live = False
    case.doorbell(3, 2)
    case.knob(READ_LATENCY(4), 20)
    ready = case.flag()
    case.signal(ready)
    case.wait_prime(3, 0, stale, 2)
    case.wait_prime(3, 0, stale, 2)
    case.link_wait(3, 0, ready)
    case.link_delay(3, 0, 600)
    case.out_transfer(0, stale, 2)
    done = case.flag()
    case.link_signal(3, 0, done)
    case.wait(done)
    case.wait_events()

    # an IN stream on link 0 moves while an ERDY of another endpoint waits on link 1
    case.name_scenario("IN beside wait")
    queued = case.endpoint(4, 1, 5, False, max_pstreams=9)
    case.add_trbs(case.stream(queued, 3, Ring(case)), [4096] * 2, False)
    case.add_trbs(case.stream(shared, 7, Ring(case)), [2048], False)
    case.add_trbs(case.stream(switch_in, 7, Ring(case)), [4096] * 2, True)
    case.doorbell(queued.index, 3)
    case.doorbell(shared.index, 7)
    case.doorbell(switch_in.index, 7)
    going = case.flag()
    done = case.flag()
    moved = case.flag()
    case.wait_prime(1, 0, queued, 3)
    case.wait_prime(1, 0, shared, 7)
    case.link_signal(1, 0, going)
    case.out_transfer(0, queued, 3, ack_delay=100)
    case.out_transfer(0, shared, 7, credit=1, waiting=True)
    case.link_signal(1, 0, done)
    case.link_wait(1, 1, going)
    case.link_delay(1, 1, 60)
    case.link_erdy(1, 1, shared.device_ep, False, 7)
    case.wait_prime(0, 0, switch_in, 7)
    case.link_wait(0, 0, going)
    case.link_delay(0, 0, 400)
    case.in_transfer(0, switch_in, 7, [1024] * 8)
    case.link_signal(0, 0, moved)
    case.wait(done)
    case.wait(moved)

    # three doorbell prefetches queue behind a slow TRB fetch; two of them share a
    # cache set with a fifth stream, which finds a victim only once both are released
    case.name_scenario("prefetch queue")
    queued_rings = {}
    for stream in (1, 2, 5, 261, 517):
        queued_rings[stream] = case.stream(queued, stream, Ring(case))
        case.add_trbs(queued_rings[stream], [1024], False)
    case.knob(READ_LATENCY(4), 400)
    case.arm_ar(4, queued_rings[1].start)
    case.doorbell(queued.index, 1)
    case.wait_ar()
    for stream in (2, 5, 261):
        case.doorbell(queued.index, stream)
    case.knob(READ_LATENCY(4), 20)
    for stream in (1, 2, 5, 261):
        case.wait_prime(1, 0, queued, stream)
    ready = case.flag()
    done = case.flag()
    case.link_signal(1, 0, ready)
    case.wait(ready)
    case.delay(800)
    case.doorbell(queued.index, 517)
    case.wait_prime(1, 0, queued, 517)
    for stream in (517, 1, 2, 5, 261):
        case.out_transfer(0, queued, stream)
    case.link_signal(1, 0, done)
    case.wait(done)
    case.wait_events()

    # With every AW slot free and AW held, the single-burst DPs of links 3, 2 and 1 fill
    # the AW slice and the table, then link 0 and the write-back of a dirty context of the
    # prefetch set wait. Round-robin after link 1 serves the write-back before link 0.
    case.name_scenario("AW round robin")
    receivers = [(switch_in, 104)] + [(case.endpoint(4 + link, link, 8, True), 100) for link in (1, 2, 3)]
    for endpoint, stream in receivers:
        case.add_trbs(case.stream(endpoint, stream, Ring(case)), [256], True, align=256)
    case.stream(queued, 773, Ring(case))
    for endpoint, stream in receivers:
        case.doorbell(endpoint.index, stream)
    for link, (endpoint, stream) in enumerate(receivers):
        case.wait_prime(link, 0, endpoint, stream)
    case.write(AW_TABLE_LO, 0xFFFFFFFF)
    case.write(AW_TABLE_HI, 0xFFFFFFFF)
    case.knob(STALL_AW, 100)
    starts = [case.flag() for _ in receivers]
    finished = [case.flag() for _ in receivers]
    for link, (endpoint, stream) in enumerate(receivers):
        case.link_wait(link, 0, starts[link])
        case.in_transfer(0, endpoint, stream, [200])
        case.link_signal(link, 0, finished[link])
    for link in (3, 2, 1, 0):
        case.signal(starts[link])
        case.delay(1500)
    case.doorbell(queued.index, 773)
    case.delay(500)
    case.aw_order([3, 2, 1, 5, 0])
    case.knob(STALL_AW, 0)
    for flag in finished:
        case.wait(flag)
    case.write(AW_TABLE_LO, 0x210F3210)
    case.write(AW_TABLE_HI, 0xFF3210F3)

    # three selections on link 3 that each open with a DP of two staging entries
    case.name_scenario("short first DP")
    short = receivers[3][0]
    for stream in (101, 102, 103):
        case.add_trbs(case.stream(short, stream, Ring(case)), [100], True)
        case.doorbell(short.index, stream)
    done = case.flag()
    for stream in (101, 102, 103):
        case.wait_prime(3, 0, short, stream)
    for stream in (101, 102, 103):
        case.in_transfer(0, short, stream, [24])
    case.link_signal(3, 0, done)
    case.wait(done)
    finish_data(case)
    return case


def unaligned():
    case = Case("unaligned", watchdog=50000)
    case.name_scenario("unaligned")
    latencies(case, 40, 24)
    case.event_ring(128)
    out_sizes = [[5000, 1500, 7000, 333, 4103], [3071, 4097, 2500, 6000, 1000],
                 [8000, 999, 4096, 2222, 3333], [1, 4095, 5555, 2049, 3000]]
    in_sizes = [[4096, 3000, 5000, 2048, 3100], [2048, 6144, 1500, 4096, 2600],
                [3000, 4096, 4096, 1100, 2100], [5000, 2048, 4096, 3500, 1024]]
    offsets = [4096 - 37, 5, 4096 - 515, 9, 2049, 4096 - 1]
    case.run()
    data_links(case, out_sizes, in_sizes, [in_packets(sizes, 7) for sizes in in_sizes],
               offsets=offsets, align=4096, error_at=6)
    rates(case)
    finish_data(case)
    return case


def flood():
    case = Case("flood", watchdog=50000)
    case.name_scenario("best effort flood")
    latencies(case, 40, 24)
    case.event_ring(256)
    sizes = [[1024] * 16 for _ in range(4)]
    background = []
    for number in range(16):
        endpoint = case.endpoint(8 + number, number % 4, 8 + number // 4, False)
        for stream in range(1, 5):
            ring = case.stream(endpoint, stream, Ring(case, 1, 8))
            case.add_trbs(ring, [256], False)
        background.append(endpoint)
    for endpoint in background:
        case.read(ENDPOINT_BASE + 16 * endpoint.index, endpoint.config_word())
    case.run()
    data_links(case, sizes, sizes, [full_packets(16 * 1024)] * 4)
    for stream in range(1, 5):
        for endpoint in background:
            case.doorbell(endpoint.index, stream)
    rates(case)
    finish_data(case)
    return case


def stalls():
    case = Case("stalls", watchdog=40000)
    case.name_scenario("random stalls")
    latencies(case, 30, 30)
    for knob, value in ((STALL_AW, 30), (STALL_W, 25), (STALL_AR, 30), (REORDER, 1), (INTERLEAVE, 1)):
        case.knob(knob, value)
    case.knob(READ_LATENCY(4), 10)
    case.knob(READ_LATENCY(5), 50)
    case.knob(WRITE_LATENCY(4), 5)
    case.event_ring(128)
    out_sizes = [[3000, 1024, 5000, 700], [4096, 2000, 333, 3000], [1500, 4096, 2049, 100],
                 [2048, 3000, 1024, 4000]]
    in_sizes = [[4096, 2100, 3000], [3072, 1500, 4096], [2048, 4096, 1000], [5000, 2048, 1024]]
    for link in range(4):
        case.link_stall(link, 30)
    case.run()
    data_links(case, out_sizes, in_sizes, [in_packets(sizes, 3) for sizes in in_sizes],
               offsets=[3, 0, 11, 4096 - 200], align=4096, error_at=4)
    finish_data(case)
    return case


def protocol():
    case = Case("protocol", watchdog=80000)
    case.name_scenario("registers")
    reset_values(case)
    case.read_error(0x0040)
    case.read_error(0x0006)
    case.read_error(0x2000)
    case.write_error(0x0042, 1)
    case.write_error(0x0C00, 1)
    case.read(DOORBELL, 0)
    case.write(CONTROL, 0xFFFFFFFE)
    case.read(CONTROL, 0)
    case.write(IRQ_ENABLE, 0xFFFFFFFF)
    case.read(IRQ_ENABLE, 7)
    case.write(IRQ_ENABLE, 7)
    case.write(EVENT_DEQUEUE, 0xFFFFF005)
    case.read(EVENT_DEQUEUE, 0x1005)
    for address, value, mask in ((0x0010, 0x12345678, 0xFFFFFFF0), (0x0014, 0xFFFFFFFF, 0xFFFF),
                                 (0x0018, 0xFFFFFFFF, 0x1FFF), (AR_TABLE_LO, 0x89ABCDEF, 0xFFFFFFFF),
                                 (AR_TABLE_HI, 0x76543210, 0xFFFFFFFF), (AW_TABLE_LO, 0xFEDCBA98, 0xFFFFFFFF),
                                 (AW_TABLE_HI, 0x01234567, 0xFFFFFFFF), (ENDPOINT_BASE + 16 * 31, 0xFFFFFFFE, 0x000F0F32),
                                 (ENDPOINT_BASE + 16 * 31 + 4, 0xFFFFFFFF, 0xFFFFFFF0),
                                 (ENDPOINT_BASE + 16 * 31 + 8, 0xFFFFFFFF, 0xFFFF)):
        case.write(address, value)
        case.read(address, value & mask)
        case.write(address, 0)
    case.write(AR_TABLE_LO, 0x210F3210)
    case.write(AR_TABLE_HI, 0xFF3210F3)
    case.write(AW_TABLE_LO, 0x210F3210)
    case.write(AW_TABLE_HI, 0xFF3210F3)
    case.read(AR_TABLE_LO, 0x210F3210)
    case.read(AR_TABLE_HI, 0xFF3210F3)
    case.read(AW_TABLE_LO, 0x210F3210)
    case.read(AW_TABLE_HI, 0xFF3210F3)
    case.read(ENDPOINT_BASE + 16 * 31 + 12, 0)

    # writes to read-only registers are answered and change nothing
    case.write(ID, 0)
    case.write(ENDPOINT_BASE + 16 * 31 + 12, 0xFFFFFFFF)
    case.read(ID, BLOCK_ID)
    case.read(ENDPOINT_BASE + 16 * 31 + 12, 0)
    latencies(case, 20, 20)

    # endpoints and rings
    held = case.endpoint(0, 0, 1, True)
    held_ring = case.stream(held, 1, Ring(case))
    case.add_trbs(held_ring, [2048, 3000], True)
    crc = case.endpoint(1, 1, 1, True)
    crc_ring = case.stream(crc, 2, Ring(case))
    case.add_trbs(crc_ring, [4096, 3000], True)
    retry = case.endpoint(2, 2, 1, False)
    case.add_trbs(case.stream(retry, 3, Ring(case)), [2048] * 3, False)
    resume = case.endpoint(3, 3, 1, True)
    case.add_trbs(case.stream(resume, 4, Ring(case)), [8192], True)
    walk = case.endpoint(4, 1, 2, False, max_pstreams=1)
    secondary = case.allocate(16 * 8, 64)
    walk_ring = case.stream(walk, 6, Ring(case, 2, 4), secondary=(secondary, 2))
    walk_buffers = [case.out_buffer(length) for length in (1000, 2000, 3000, 400, 1024, 700, 1300)]
    walk_ring.push(normal_trb(walk_buffers[0], 1000, 0, True))
    walk_ring.push(other_trb(9, 0))
    walk_ring.push(normal_trb(walk_buffers[1], 2000, 0, True))
    walk_ring.push(normal_trb(walk_buffers[2], 3000, 0, False))
    walk_ring.push(normal_trb(walk_buffers[3], 400, 0, True))
    faulty = case.endpoint(5, 2, 2, False)
    faulty_ring = case.stream(faulty, 5, Ring(case))
    faulty_buffer = case.out_buffer(2048)
    faulty_ring.push(normal_trb(faulty_buffer, 2048, 0, True))
    full = case.endpoint(6, 3, 2, False)
    case.add_trbs(case.stream(full, 6, Ring(case)), [512] * 6, False)

    # doorbells that are dropped
    case.name_scenario("doorbell errors")
    case.doorbell(0, 1)
    case.read(IRQ_STATUS, 0)
    case.run()
    case.doorbell(20, 1)
    case.read(IRQ_STATUS, 4)
    case.wait_irq(1)
    case.write(IRQ_STATUS, 4)
    case.read(IRQ_STATUS, 0)
    case.wait_irq(0)
    case.doorbell(0, 0)
    case.read(IRQ_STATUS, 4)
    case.write(IRQ_STATUS, 4)
    case.write(IRQ_ENABLE, 0)

    # event ring of four entries holds the stream until software frees it
    case.name_scenario("event ring full")
    case.event_ring(4)
    case.write(IRQ_ENABLE, 1)
    case.doorbell(6, 6)
    case.wait_prime(3, 0, full, 6)
    case.out_transfer(0, full, 6)
    case.host += [(H_WAIT_EVENTS << 24) | 3]
    case.wait_irq(1)
    case.read(EVENT_ENQUEUE, 0x80000003)
    case.write(IRQ_STATUS, 1)
    case.host += [(H_WAIT_EVENTS << 24) | 6]
    case.read(EVENT_ENQUEUE, 0x00000002)
    case.write(IRQ_ENABLE, 0)
    case.write(IRQ_STATUS, 1)
    case.host += [(H_CHECK_EVENTS << 24) | len(case.engine.events)]
    case.event_ring(64)

    # an IN event waits for the B responses of its data
    case.name_scenario("event after data")
    for fabric_id in range(4):
        case.knob(WRITE_LATENCY(fabric_id), 300)
    case.knob(WRITE_LATENCY(4), 0)
    case.doorbell(0, 1)
    case.wait_prime(0, 0, held, 1)
    case.in_transfer(0, held, 1, [1024, 1024, 1024, 1024, 500], error_at=3)
    done = case.flag()
    case.link_signal(0, 0, done)
    case.wait(done)
    for fabric_id in range(4):
        case.knob(WRITE_LATENCY(fabric_id), 20)

    # CRC errors on IN DPs, OUT retry, IN NRDY and resume
    case.name_scenario("retries")
    case.doorbell(1, 2)
    case.doorbell(2, 3)
    case.doorbell(3, 4)
    case.wait_prime(1, 0, crc, 2)
    case.in_transfer(0, crc, 2, [1024] * 4 + [1024, 1024, 1024], error_at=1)
    case.wait_prime(2, 0, retry, 3)
    case.out_transfer(0, retry, 3, retry_at=2)
    case.wait_prime(3, 0, resume, 4)
    case.in_transfer(0, resume, 4, [1024] * 3, limit=3, error_at=1)
    case.link_delay(3, 0, 100)
    case.in_transfer(0, resume, 4, [1024] * 5)
    flags = []
    for link in (1, 2, 3):
        flags.append(case.flag())
        case.link_signal(link, 0, flags[-1])
    for flag in flags:
        case.wait(flag)

    # invalid stream IDs, secondary array, TRB error, ring wrap
    case.name_scenario("ring walk")
    case.doorbell(4, 6)
    case.wait_prime(1, 0, walk, 6)
    case.out_transfer(0, walk, 6)
    first = case.flag()
    case.link_signal(1, 0, first)
    case.wait(first)
    case.live = True
    walk_ring.push(normal_trb(walk_buffers[4], 1024, 0, True))
    walk_ring.push(normal_trb(walk_buffers[5], 700, 0, True))
    walk_ring.push(normal_trb(walk_buffers[6], 1300, 0, True))
    case.live = False
    case.doorbell(4, 6)
    case.wait_prime(1, 0, walk, 6)
    case.out_transfer(0, walk, 6)
    case.out_transfer(0, walk, 34)
    case.out_transfer(0, walk, 3)
    second = case.flag()
    case.link_signal(1, 0, second)
    case.wait(second)

    # read error response: the data is used as returned
    case.name_scenario("fabric error")
    index = (faulty_buffer - WINDOW) >> 4
    case.knob(ERROR_LOW, index)
    case.knob(ERROR_HIGH, index + 10)
    case.doorbell(5, 5)
    case.wait_prime(2, 0, faulty, 5)
    case.out_transfer(0, faulty, 5)
    done = case.flag()
    case.link_signal(2, 0, done)
    case.wait(done)
    case.read(IRQ_STATUS, 2, 2)
    case.write(IRQ_STATUS, 2)
    case.knob(ERROR_LOW, 1)
    case.knob(ERROR_HIGH, 0)

    # more doorbells than the queue holds while link 0 cannot send
    case.name_scenario("doorbell queue")
    queued = case.endpoint(7, 0, 5, False, max_pstreams=4)
    begin = case.flag()
    stalled = case.flag()
    drained = case.flag()
    case.link_wait(0, 0, begin)
    case.link_stall(0, 100)
    case.link_signal(0, 0, stalled)
    case.link_delay(0, 0, 600)
    case.link_stall(0, 0)
    for stream in range(1, 17):
        case.wait_prime(0, 0, queued, stream)
    case.link_signal(0, 0, drained)
    case.signal(begin)
    case.wait(stalled)
    for stream in range(1, 17):
        case.doorbell(queued.index, stream)
    case.wait(drained)

    # NRDY and a retry on a link 1 OUT stream with DPs filled ahead
    case.name_scenario("link 1 OUT NRDY")
    resend = case.endpoint(10, 1, 3, False)
    case.add_trbs(case.stream(resend, 7, Ring(case)), [2048] * 4, False)
    case.doorbell(resend.index, 7)
    case.wait_prime(1, 0, resend, 7)
    case.out_transfer(0, resend, 7, limit=3)
    # Wait longer than one DP takes on the link before the next ERDY. A DP already on
    # the wire at the NRDY then arrives first and is dropped as left from the last selection.
    case.link_delay(1, 0, 400)
    case.out_transfer(0, resend, 7, retry_at=1)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)

    # IN data on link 1 while the W channel mostly stalls
    case.name_scenario("W stalls")
    slow = case.endpoint(11, 1, 4, True)
    slow_sizes = [4096, 3000]
    case.add_trbs(case.stream(slow, 8, Ring(case)), slow_sizes, True, offsets=[5, 4096 - 100], align=4096)
    case.knob(STALL_W, 90)
    case.doorbell(slow.index, 8)
    case.wait_prime(1, 0, slow, 8)
    case.in_transfer(0, slow, 8, in_packets(slow_sizes, 9))
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)
    case.knob(STALL_W, 0)
    case.wait_events()

    ring_corners(case, faulty.device_ep)
    case.wait_events()

    # an ERDY for a second OUT endpoint of link 0 waits for the first stream's END,
    # and the newer of two ERDYs for that endpoint is the one served
    case.name_scenario("waiting ERDY")
    first = case.endpoint(14, 0, 7, False)
    second = case.endpoint(15, 0, 8, False)
    case.add_trbs(case.stream(first, 1, Ring(case)), [2048, 2048], False)
    case.add_trbs(case.stream(second, 1, Ring(case)), [2048], False)
    case.stream(second, 2, Ring(case))
    case.doorbell(first.index, 1)
    case.doorbell(second.index, 1)
    going = case.flag()
    done = case.flag()
    case.wait_prime(0, 0, first, 1)
    case.wait_prime(0, 0, second, 1)
    case.link_signal(0, 0, going)
    case.out_transfer(0, first, 1, ack_delay=100)
    case.out_transfer(0, second, 1, credit=1, waiting=True)
    case.link_signal(0, 0, done)
    case.link_wait(0, 1, going)
    case.link_delay(0, 1, 60)
    case.link_erdy(0, 1, second.device_ep, False, 2)
    case.link_erdy(0, 1, second.device_ep, False, 1)
    case.wait(done)
    case.wait_events()

    # A transaction packet with rx_error is dropped, and the link layer delivers it again intact.
    # The errored copies carry a wrong sequence number, which would show if the engine took one.
    # The OUT device takes two DPs and acknowledges both in one ACK, then deselects the stream.
    # Every byte must arrive once and in order after the next ERDY.
    case.name_scenario("rx_error TPs")
    sender = case.endpoint(16, 2, 10, False)
    receiver = case.endpoint(17, 2, 10, True)
    case.add_trbs(case.stream(sender, 1, Ring(case)), [4096, 2048], False)
    case.add_trbs(case.stream(receiver, 1, Ring(case)), [4096, 4096], True)
    case.doorbell(sender.index, 1)
    case.doorbell(receiver.index, 1)
    case.wait_prime(2, 0, sender, 1)
    case.wait_prime(2, 0, receiver, 1)
    case.link_transaction(2, 0, PACKET_ERDY, sender, 1, case.engine.sequence_number(sender, 1), credit=2,
                          rx_error=True)
    case.link_transaction(2, 0, PACKET_ERDY, receiver, 1, case.engine.sequence_number(receiver, 1), credit=1,
                          rx_error=True)
    case.out_transfer(0, sender, 1, credit=2, waiting=True, errored_at=1)
    case.out_transfer(0, sender, 1)
    case.in_transfer(0, receiver, 1, [1024] * 3, waiting=True, errored_at=2)
    case.in_transfer(0, receiver, 1, [1024] * 5)
    done = case.flag()
    case.link_signal(2, 0, done)
    case.wait(done)
    case.wait_events()

    case.host.append(H_WAIT_LINKS << 24)
    case.check_memory()
    return case


def link_chain(case, count, target):
    """A row of link TRBs, each in its own segment, ending at target; returns the first."""
    address = target
    for _ in range(count):
        segment = case.allocate(16, 16)
        case.store(segment, link_trb(address, 1))
        address = segment
    return address


def ring_corners(case, faulty_device_ep):
    """Rings that start empty, past their first TRB or behind link TRBs, on link 2."""
    case.name_scenario("ring corners")
    sender = case.endpoint(12, 2, 6, False)
    receiver = case.endpoint(13, 2, 6, True, max_pstreams=1)

    # OUT stream 1 has no TRB; stream 2 starts at the end of its first TRB and stream 3 inside it
    empty = case.allocate(16, 16)
    case.store(sender.array + 16 * 1, stream_context(empty, 1, 1))
    ring = Ring(case)
    ring.push(normal_trb(case.out_buffer(1024), 1024, 0, True))
    case.add_trbs(ring, [2000], False)
    case.store(sender.array + 16 * 2, stream_context(ring.start, 1, 1, ack_offset=1024))
    ring = Ring(case)
    case.add_trbs(ring, [2000, 1500], False)
    case.store(sender.array + 16 * 3, stream_context(ring.start, 1, 1, ack_offset=700))

    # OUT stream 4 sits behind three link TRBs, stream 5 behind four
    ring = Ring(case)
    case.add_trbs(ring, [1500], False)
    case.store(sender.array + 16 * 4, stream_context(link_chain(case, 3, ring.start), 1, 1))
    ring = Ring(case)
    case.add_trbs(ring, [1500], False)
    case.store(sender.array + 16 * 5, stream_context(link_chain(case, 4, ring.start), 1, 1))

    # IN stream 1 has a TRB of another type between two normal ones, stream 2 does not resolve
    # and stream 3 has no TRB
    ring = case.stream(receiver, 1, Ring(case))
    case.add_trbs(ring, [2048], True)
    ring.push(other_trb(9, 0))
    case.add_trbs(ring, [1500], True, ioc=False)
    empty = case.allocate(16, 16)
    case.store(receiver.array + 16 * 3, stream_context(empty, 1, 1))

    done = case.flag()
    for stream in (1, 2, 3):
        case.doorbell(sender.index, stream)
    case.doorbell(receiver.index, 1)
    case.doorbell(receiver.index, 3)
    for stream in (1, 2, 3):
        case.wait_prime(2, 0, sender, stream)
    case.wait_prime(2, 0, receiver, 1)
    case.wait_prime(2, 0, receiver, 3)

    # packets of a wrong layout or for no enabled endpoint are dropped without an answer
    case.link_raw(2, 0, 1, PACKET_ERDY, sender.device_ep, False, 2)
    case.link_raw(2, 0, 2, PACKET_ERDY, sender.device_ep, False, 2)
    case.link_erdy(2, 0, 9, False, 2)
    case.link_erdy(2, 0, faulty_device_ep, True, 2)
    for _ in range(3):
        case.link_raw(2, 0, 0, PACKET_DP, 9, True, 1)
    case.link_raw(2, 0, 3, PACKET_DP, receiver.device_ep, True, 1)
    case.link_raw(2, 0, 5, PACKET_DP, receiver.device_ep, True, 1)
    case.link_quiet(2, 0, 1000)
    # a DP cut short by the next packet's start; that next packet, an ERDY, is taken
    case.link_raw(2, 0, 4, PACKET_DP, 9, True, 1)
    case.out_transfer(0, sender, 1)
    case.out_transfer(0, sender, 2, credit=12)
    case.out_transfer(0, sender, 3)
    case.out_transfer(0, sender, 4)
    case.out_transfer(0, sender, 5)
    case.in_transfer(0, receiver, 1, [1024, 1024, 1024, 300], error_at=2)
    case.in_transfer(0, receiver, 2, [])
    case.in_transfer(0, receiver, 3, [])
    case.link_signal(2, 0, done)
    case.wait(done)


def reselect():
    case = Case("reselect", watchdog=160000)
    latencies(case, 20, 20)
    case.event_ring(64)
    case.run()

    # IN ACKs held at a stalled link, on every link before the other scenarios, with twelve TRBs
    # of another type to walk so that the walk's events fit in the ring
    from in_ack_cases import ack_walk
    case.name_scenario("ACK in TRB walk")
    ack_walk(case, 24, 15, 12)
    for link in range(4):
        walked = case.flag()
        case.link_signal(link, 0, walked)
        case.wait(walked)
    case.wait_events()

    dropped_acks(case)
    resend = case.endpoint(10, 1, 3, False)
    receiver = case.endpoint(11, 1, 4, True)

    # The link 1 OUT NRDY scenario of the protocol case, reselected 400, 100 and 0 port cycles
    # after the NRDY. At the shorter delays a DP of the earlier selection can still be on the
    # wire after the new ERDY, and the device then takes it by its sequence number.
    for delay, stream in ((400, 7), (100, 8), (0, 9)):
        case.name_scenario(f"OUT reselect {delay}")
        case.add_trbs(case.stream(resend, stream, Ring(case)), [2048] * 4, False)
        case.doorbell(resend.index, stream)
        case.wait_prime(1, 0, resend, stream)
        case.out_transfer(0, resend, stream, limit=3)
        if delay:
            case.link_delay(1, 0, delay)
        case.out_transfer(0, resend, stream, retry_at=1)
        done = case.flag()
        case.link_signal(1, 0, done)
        case.wait(done)

    # A DP held at the link with tx_ready low while the device deselects and reselects the stream
    # twice, then lets the DPs go. It must see every TRB's data exactly once.
    case.name_scenario("OUT DP held")
    stream = 10
    case.add_trbs(case.stream(resend, stream, Ring(case)), [2048] * 3, False)
    case.doorbell(resend.index, stream)
    case.wait_prime(1, 0, resend, stream)
    case.out_transfer(0, resend, stream, limit=2)
    case.link_delay(1, 0, 400)
    case.link_stall(1, 100)
    sequence = case.engine.sequence_number(resend, stream)
    case.link_erdy(1, 0, resend.device_ep, False, stream, sequence, credit=4)
    case.link_wait_held(1, 0, PACKET_DP, resend, stream)
    for _ in range(2):
        case.link_transaction(1, 0, PACKET_NRDY, resend, stream)
        case.link_erdy(1, 0, resend.device_ep, False, stream, sequence, credit=4)
    case.link_delay(1, 0, 100)
    case.link_stall(1, 0)
    case.out_transfer(0, resend, stream, credit=4, waiting=True)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)

    # An IN reselection with the engine's ACK held at the link, and a DP sent at once under that
    # earlier grant. The engine answers it with a retry unless it has granted it again in the
    # new selection. A full DP reaches the engine after its new grant, and a DP of 4 bytes
    # before it, so both answers are reached.
    case.name_scenario("IN earlier grant")
    case.add_trbs(case.stream(receiver, 3, Ring(case)), [4096] * 3, True)
    case.add_trbs(case.stream(receiver, 4, Ring(case)), [2048, 100, 2048], True)
    for stream, first, rest in ((3, [1024] * 3, [1024] * 9), (4, [1024] * 2, [4, 1024, 1024])):
        case.doorbell(receiver.index, stream)
        case.wait_prime(1, 0, receiver, stream)
        case.in_transfer(0, receiver, stream, first, limit=len(first))
        case.in_transfer(0, receiver, stream, rest, regrant=True)
        done = case.flag()
        case.link_signal(1, 0, done)
        case.wait(done)

    # Two IN DPs in a row arrive with rx_error under a grant of two. Only the first has the
    # expected number and gets the retry ACK, which restates the grant, and both are sent again.
    case.name_scenario("IN errored pair")
    case.add_trbs(case.stream(receiver, 5, Ring(case)), [4096], True)
    case.doorbell(receiver.index, 5)
    case.wait_prime(1, 0, receiver, 5)
    case.in_transfer(0, receiver, 5, [1024] * 4, error_at=0, error_count=2)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)

    # A short DP ends the only TRB of an IN stream while the next DP of its grant of two is on the
    # way. The next TRB's slot holds a TRB of software's, its cycle bit not yet flipped, whose
    # buffer must stay untouched. END answers the second DP, which lands in the TRB posted later.
    case.name_scenario("IN short, no TRB")
    ring = case.stream(receiver, 6, Ring(case))
    case.add_trbs(ring, [2048], True)
    stale = case.in_buffer(1024)
    case.store(ring.address(), normal_trb(stale, 1024, 0, True))
    posted = case.in_buffer(1024)
    payloads = [bytes(case.random.getrandbits(8) for _ in range(length)) for length in (300, 1024)]
    # slow ring reads, so that the second DP arrives while the next TRB is fetched
    case.knob(READ_LATENCY(4), 200)
    case.doorbell(receiver.index, 6)
    case.wait_prime(1, 0, receiver, 6)
    case.in_transfer(0, receiver, 6, None, payloads=payloads, overrun=True)
    ended = case.flag()
    case.link_signal(1, 0, ended)
    case.wait(ended)
    case.knob(READ_LATENCY(4), 20)
    case.live = True
    ring.push(normal_trb(posted, 1024, 0, True))
    case.live = False
    case.doorbell(receiver.index, 6)
    case.wait_prime(1, 0, receiver, 6)
    case.in_transfer(0, receiver, 6, None, payloads=payloads[1:])
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)

    # The END of an OUT stream waits at the stalled link with its first word offered when the
    # device sends NRDY for the stream. The END has started, so it must follow whole once the link
    # takes words again, and the PRIME and DPs of the next stream after it.
    case.name_scenario("END started")
    case.add_trbs(case.stream(resend, 13, Ring(case)), [64], False)
    case.add_trbs(case.stream(resend, 14, Ring(case)), [2048], False)
    case.doorbell(resend.index, 13)
    case.wait_prime(1, 0, resend, 13)
    primed = case.flag()
    case.link_signal(1, 0, primed)
    case.out_transfer(0, resend, 13, limit=1, ack_delay=300, leave=True)
    case.out_transfer(0, resend, 13, waiting=True)
    case.link_wait(1, 1, primed)
    case.link_delay(1, 1, 150)
    case.link(1, 1, [(L_TX_STALL << 24) | 100])
    case.link_wait_held(1, 1, PACKET_END, resend, 13)
    case.link_transaction(1, 1, PACKET_NRDY, resend, 13)
    case.link_delay(1, 1, 40)
    case.link(1, 1, [L_TX_STALL << 24])
    ended = case.flag()
    case.link_signal(1, 0, ended)
    case.wait(ended)
    case.doorbell(resend.index, 14)
    case.wait_prime(1, 0, resend, 14)
    case.out_transfer(0, resend, 14)
    done = [case.flag() for _ in range(2)]
    for thread, flag in enumerate(done):
        case.link_signal(1, thread, flag)
        case.wait(flag)

    # An OUT stream selected again by an ERDY without NRDY, with DPs fetched ahead
    case.name_scenario("OUT ERDY again")
    case.add_trbs(case.stream(resend, 12, Ring(case)), [4096] * 2, False)
    case.doorbell(resend.index, 12)
    case.wait_prime(1, 0, resend, 12)
    case.out_transfer(0, resend, 12, limit=3, again=True)
    case.out_transfer(0, resend, 12)
    done = case.flag()
    case.link_signal(1, 0, done)
    case.wait(done)

    # Streams whose sequence count passes 31, one each way at once. Each is selected again at 30
    # and at 31, so that its credit or grant window ends past the wrap.
    case.name_scenario("sequence wrap")
    case.add_trbs(case.stream(resend, 11, Ring(case)), [30 * 1024, 4096, 4096], False, ioc=False)
    case.add_trbs(case.stream(receiver, 7, Ring(case)), [30 * 1024, 4096, 4096], True, ioc=False)
    case.doorbell(resend.index, 11)
    case.doorbell(receiver.index, 7)
    case.wait_prime(1, 0, resend, 11)
    case.wait_prime(1, 0, receiver, 7)
    primed = case.flag()
    case.link_signal(1, 0, primed)
    case.link_wait(1, 1, primed)
    for limit in (30, 1):
        case.out_transfer(0, resend, 11, limit=limit)
        case.link_delay(1, 0, 400)
    case.out_transfer(0, resend, 11)
    for limit in (30, 1):
        case.in_transfer(1, receiver, 7, [1024] * limit, limit=limit)
    case.in_transfer(1, receiver, 7, [1024] * 7)
    done = [case.flag() for _ in range(2)]
    for thread, flag in enumerate(done):
        case.link_signal(1, thread, flag)
        case.wait(flag)
    finish_data(case)
    return case


def dropped_acks(case):
    """OUT ACKs that reach the engine while their stream is not selected, on links 0, 2 and 3."""
    # Each stream runs one selection to its END, so its sequence count is 1, and gets more TRBs.
    # The device selects it again with tx_ready held low until the engine holds DP 1 at the link,
    # deselects it and lets DP 1 go, and takes and acknowledges DP 1 while the stream is not
    # selected. The engine drops that ACK and sends DP 1 again in the next selection, and the
    # device answers the copy with ACK(2, NUMP). In the first two scenarios the copy is all that
    # the engine may send, under a credit of 1 or as the stream's last DP, so only the answer
    # moves the stream on.
    waiting = case.endpoint(0, 0, 1, False)
    other = case.endpoint(1, 0, 2, False)
    alone = case.endpoint(2, 3, 1, False)
    lookup = case.endpoint(3, 2, 1, False, max_pstreams=9)
    rings = {}
    for endpoint, stream in ((waiting, 1), (alone, 1), (lookup, 5)):
        rings[endpoint.index] = case.stream(endpoint, stream, Ring(case))
        case.add_trbs(rings[endpoint.index], [256], False)
    case.add_trbs(case.stream(other, 2, Ring(case)), [256] * 2, False)
    # streams of the lookup stream's cache set, with no TRB
    evicting = (261, 517, 773)
    for stream in evicting:
        case.stream(lookup, stream, Ring(case))
    later = {index: [case.out_buffer(256) for _ in range(1 if index == alone.index else 3)] for index in rings}

    def first_selection(endpoint, stream):
        case.doorbell(endpoint.index, stream)
        case.wait_prime(endpoint.link, 0, endpoint, stream)
        case.out_transfer(0, endpoint, stream)
        done = case.flag()
        case.link_signal(endpoint.link, 0, done)
        case.wait(done)
        case.live = True
        for buffer in later[endpoint.index]:
            rings[endpoint.index].push(normal_trb(buffer, 256, 0, True))
        case.live = False
        case.doorbell(endpoint.index, stream)
        case.wait_prime(endpoint.link, 0, endpoint, stream)

    def hold_first_dp(endpoint, stream):
        case.link_stall(endpoint.link, 100)
        case.link_erdy(endpoint.link, 0, endpoint.device_ep, False, stream,
                       case.engine.sequence_number(endpoint, stream), credit=2)
        case.link_wait_held(endpoint.link, 0, PACKET_DP, endpoint, stream)
        case.link_transaction(endpoint.link, 0, PACKET_NRDY, endpoint, stream)

    def finish(link):
        done = case.flag()
        case.link_signal(link, 0, done)
        case.wait(done)

    # The ACK arrives while another endpoint of the link is selected and the stream's ERDY waits.
    # That endpoint is selected once DP 1 has left, before the stream's ERDY is sent, because the
    # order in which two waiting ERDYs are served is not the question here.
    case.name_scenario("ACK, ERDY waits")
    case.doorbell(other.index, 2)
    case.wait_prime(0, 0, other, 2)
    first_selection(waiting, 1)
    hold_first_dp(waiting, 1)
    case.link_erdy(0, 0, other.device_ep, False, 2, case.engine.sequence_number(other, 2), credit=2)
    case.link_delay(0, 0, 100)
    case.link_stall(0, 0)
    case.link_delay(0, 0, 200)
    case.link_erdy(0, 0, waiting.device_ep, False, 1, case.engine.sequence_number(waiting, 1), credit=1)
    case.out_dropped(0, waiting, 1, credit=1)
    case.out_transfer(0, other, 2, credit=2, waiting=True)
    case.out_transfer(0, waiting, 1, credit=1, waiting=True, copy=True)
    finish(0)

    # The ACK arrives after NRDY, with no ERDY, and DP 1 is the stream's last. The next ERDY
    # carries the engine's number, since the device knows that the engine dropped the ACK.
    case.name_scenario("ACK, no ERDY")
    first_selection(alone, 1)
    hold_first_dp(alone, 1)
    case.link_delay(3, 0, 100)
    case.link_stall(3, 0)
    case.out_dropped(0, alone, 1, credit=2)
    case.out_transfer(0, alone, 1, credit=2, copy=True)
    finish(3)

    # The ACK arrives while the ERDY's context fetch is outstanding. Doorbells for three streams
    # of the same cache set evict the stream's context after its NRDY, and the refetch is slow.
    case.name_scenario("ACK in lookup")
    first_selection(lookup, 5)
    hold_first_dp(lookup, 5)
    deselected = case.flag()
    evicted = case.flag()
    fetching = case.flag()
    case.link_delay(2, 0, 50)
    case.link_signal(2, 0, deselected)
    case.wait(deselected)
    for stream in evicting:
        case.doorbell(lookup.index, stream)
    case.delay(800)
    case.knob(READ_LATENCY(5), 1200)
    case.arm_ar(5, lookup.array + 16 * 5)
    case.signal(evicted)
    case.link_wait(2, 0, evicted)
    case.link_erdy(2, 0, lookup.device_ep, False, 5, case.engine.sequence_number(lookup, 5), credit=2)
    case.wait_ar()
    case.knob(READ_LATENCY(5), 20)
    case.signal(fetching)
    case.link_wait(2, 0, fetching)
    case.link_stall(2, 0)
    case.out_transfer(0, lookup, 5, credit=2, waiting=True, copy=True)
    for stream in evicting:
        case.wait_prime(2, 0, lookup, stream)
    finish(2)


def dropped_ack_row(name, count, credit):
    """OUT ACKs dropped in a row, then the copies under an ERDY of the given credit."""
    # The device selects the stream with a credit of count, takes the DPs that it allows, and
    # deselects the stream with NRDY before it answers them. Its ACKs then reach the engine while
    # the stream is not selected, and the engine drops every one. The next ERDY carries the
    # engine's acknowledged number, as the interface specification requires, so the engine's
    # first DPs are copies, which the device answers with ACK(expected, NUMP).
    case = Case(name, watchdog=200000)
    latencies(case, 20, 20)
    case.event_ring(64)
    case.run()
    endpoint = case.endpoint(0, 0, 1, False)
    stream = 1
    case.add_trbs(case.stream(endpoint, stream, Ring(case)), [256] * (count + 3), False)

    case.name_scenario(f"{count} dropped NUMP {credit}")
    case.doorbell(endpoint.index, stream)
    case.wait_prime(0, 0, endpoint, stream)
    case.link_erdy(0, 0, endpoint.device_ep, False, stream, case.engine.sequence_number(endpoint, stream),
                   credit=count)
    # Wait until every DP of the credit has reached the device, since NRDY frees a DP not yet sent
    case.link_delay(0, 0, 800)
    case.link_transaction(0, 0, PACKET_NRDY, endpoint, stream)
    case.out_dropped(0, endpoint, stream, count=count, credit=count)
    case.out_transfer(0, endpoint, stream, credit=credit, copy=True)
    done = case.flag()
    case.link_signal(0, 0, done)
    case.wait(done)
    finish_data(case)
    return case


def dropped_acks_two_nump1():
    return dropped_ack_row("dropped_acks_two_nump1", 2, 1)


def dropped_acks_two_nump4():
    return dropped_ack_row("dropped_acks_two_nump4", 2, 4)


def dropped_acks_four_nump1():
    return dropped_ack_row("dropped_acks_four_nump1", 4, 1)


def dropped_acks_four_nump4():
    return dropped_ack_row("dropped_acks_four_nump4", 4, 4)


def divider_loads(case):
    """The start-up sequence of the integration rules on a running core, with divider_sync in phase,
    then two and three core edges out of phase; endpoints 8 to 15 and a new event ring."""
    endpoints = []
    for link in range(4):
        endpoints.append((case.endpoint(8 + 2 * link, link, 5 + link, False),
                          case.endpoint(9 + 2 * link, link, 5 + link, True)))
    offsets = (0, 2, 3)
    for stream in range(1, len(offsets) + 1):
        for out_ep, in_ep in endpoints:
            case.add_trbs(case.stream(out_ep, stream, Ring(case)), [2048, 700], False)
            case.add_trbs(case.stream(in_ep, stream, Ring(case)), [2048, 1024], True)
    case.event_ring(64)
    begin = case.flag()
    case.signal(begin)
    for link in range(4):
        for thread in range(2):
            case.link_wait(link, thread, begin)
    for stream, offset in enumerate(offsets, 1):
        case.name_scenario(f"divider load {offset}")
        waiting = [case.flag() for _ in range(8)]
        done = [case.flag() for _ in range(8)]
        for link, (out_ep, in_ep) in enumerate(endpoints):
            case.doorbell(out_ep.index, stream)
            case.doorbell(in_ep.index, stream)
            # each thread sends its ERDY as the link reset ends
            for thread, endpoint in enumerate((out_ep, in_ep)):
                case.wait_prime(link, thread, endpoint, stream)
                case.link_signal(link, thread, waiting[2 * link + thread])
                case.link(link, thread, [L_WAIT_PORT_RESET << 24, stream])
            case.out_transfer(0, out_ep, stream)
            case.in_transfer(1, in_ep, stream, [1024] * 3)
            for thread in range(2):
                case.link_signal(link, thread, done[2 * link + thread])
        for flag in waiting:
            case.wait(flag)
        case.load_dividers(offset, ID, BLOCK_ID)
        case.read(CONTROL, 1)
        for out_ep, in_ep in endpoints:
            case.read(ENDPOINT_BASE + 16 * out_ep.index, out_ep.config_word())
        for flag in done:
            case.wait(flag)
        case.wait_events()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    builders = {
        "workload": workload,
        "erdy": erdy,
        "reset_core": reset_core,
        "reset_port": reset_port,
        "reset_reg": reset_reg,
        "cache": cache,
        "unaligned": unaligned,
        "flood": flood,
        "stalls": stalls,
        "protocol": protocol,
        "reselect": reselect,
        "dropped_acks_two_nump1": dropped_acks_two_nump1,
        "dropped_acks_two_nump4": dropped_acks_two_nump4,
        "dropped_acks_four_nump1": dropped_acks_four_nump1,
        "dropped_acks_four_nump4": dropped_acks_four_nump4,
    }
    names = arguments.cases or list(builders)
    for name in names:
        case = builders[name]()
        case.write_files(arguments.out, "model/make_cases.py")
        print(f"case {name}: {len(case.engine.events)} events, {len(case.slots)} streams, "
              f"{len(case.data)} payload bytes")


if __name__ == "__main__":
    main()
