#!/usr/bin/env python3
"""Generate the bench's link cases of release 1.2: OUT credit, IN short packets, transmit order, resets."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_builder import (ID, IRQ_ENABLE, IRQ_STATUS, L_OUT, NONE, PACKET_NRDY, Case, ModelError, Ring,
                          generator_main)
from make_cases import BLOCK_ID, dropped_ack_row, finish_data, latencies

# bench opcodes of these cases
H_RESET_BETWEEN = 0x40
L_CREDIT_SHRINK = 0x41

# reset kinds of H_RESET_BETWEEN
RESET_CORE = 0
RESET_PORT = 1
RESET_REGISTER = 2

# port cycles in which no DP may follow an ACK that shrinks the credit
SHRINK_QUIET = 600


def reset_between(case, kind, cycles, address, expected):
    """Lower a reset pin in a core cycle that ends without an edge of its domain, hold it, then read."""
    case.host += [(H_RESET_BETWEEN << 24) | (cycles << 8) | kind, address, expected]


def out_copies_retry(case, thread, endpoint, stream, credit):
    """The device's program for the selection after ACKs dropped in a row: it answers each copy with
    ACK(expected, NUMP), then the first new DP with a retry ACK of the same number."""
    slot = case.slot(endpoint, stream)
    taken = slot.dropped
    base = slot.position - taken
    session = case.engine.out_session(endpoint.index, stream, credit, None, taken, None)
    for number, packet in enumerate(session.offered):
        case.add_packet(slot, base + number, packet.payload)
    if session.acked < taken or not session.ended:
        raise ModelError("the copies and the retried DP must all be acknowledged")
    slot.position = base + session.acked
    slot.dropped = 0
    options = (1 << 6) | (taken << 16)
    case.link(endpoint.link, thread, [
        (L_OUT << 24) | slot.number,
        (endpoint.device_ep << 24) | (credit << 16) | stream,
        (NONE << 16) | slot.position,
        (NONE << 16) | (base + taken),
        options,
        0,
        (NONE << 16) | session.sequence])


def dropped_retry(name, count, credit):
    """OUT ACKs dropped in a row, then a retry ACK after the answers to the copies."""
    # As in the dropped-ACK cases, the device takes the first count DPs and deselects the stream
    # before its ACKs arrive, so the engine drops every one. The next ERDY carries the engine's
    # number, the device answers each copy with ACK(count, NUMP) and the first new DP with
    # ACK(count, NUMP) and retry. The stream must end with every DP taken once and in order.
    case = Case(name, watchdog=200000)
    latencies(case, 20, 20)
    case.event_ring(64)
    case.run()
    endpoint = case.endpoint(0, 0, 1, False)
    stream = 1
    case.add_trbs(case.stream(endpoint, stream, Ring(case)), [256] * (count + 3), False)

    case.name_scenario(f"{count} dropped, retry {credit}")
    case.doorbell(endpoint.index, stream)
    case.wait_prime(0, 0, endpoint, stream)
    case.link_erdy(0, 0, endpoint.device_ep, False, stream, case.engine.sequence_number(endpoint, stream),
                   credit=count)
    case.link_delay(0, 0, 800)
    case.link_transaction(0, 0, PACKET_NRDY, endpoint, stream)
    case.out_dropped(0, endpoint, stream, count=count, credit=count)
    out_copies_retry(case, 0, endpoint, stream, credit)
    done = case.flag()
    case.link_signal(0, 0, done)
    case.wait(done)
    finish_data(case)
    return case


def out_credit_shrink():
    """ERDY(seq 0, NUMP 4), DPs 0 to 3, then ACK(1, NUMP 1) alone: no DP may start until the
    device's retry ACK(1, NUMP 4), after which the stream runs to its END."""
    case = Case("out_credit_shrink", watchdog=120000)
    case.name_scenario("credit shrinks")
    latencies(case, 20, 20)
    case.event_ring(64)
    case.run()
    endpoint = case.endpoint(0, 0, 1, False)
    stream = 1
    case.add_trbs(case.stream(endpoint, stream, Ring(case)), [1024] * 8, False)
    case.doorbell(endpoint.index, stream)
    case.wait_prime(0, 0, endpoint, stream)

    slot = case.slot(endpoint, stream)
    sequence = case.engine.sequence_number(endpoint, stream)
    session = case.engine.out_session(endpoint.index, stream, 4)
    if not session.ended or session.acked != 8:
        raise ModelError("the stream must end with all eight DPs acknowledged")
    for number, packet in enumerate(session.offered):
        case.add_packet(slot, number, packet.payload)
    case.link(0, 0, [(L_CREDIT_SHRINK << 24) | slot.number, (endpoint.device_ep << 24) | stream, SHRINK_QUIET,
                     sequence])
    slot.position = session.acked
    case.link(0, 0, [
        (L_OUT << 24) | slot.number,
        (endpoint.device_ep << 24) | (4 << 16) | stream,
        (NONE << 16) | slot.position,
        (NONE << 16) | NONE,
        1 << 4,
        0,
        (NONE << 16) | ((sequence + 1) % 32)])
    done = case.flag()
    case.link_signal(0, 0, done)
    case.wait(done)
    finish_data(case)
    return case


def in_fill(name, trb_lengths, packets, ioc):
    """One IN stream whose TRBs the device's DPs fill exactly, the last DP of each shorter than 1,024."""
    case = Case(name, watchdog=80000)
    case.name_scenario("short DP fills")
    latencies(case, 20, 20)
    case.event_ring(64)
    case.run()
    endpoint = case.endpoint(0, 0, 1, True)
    stream = 1
    case.add_trbs(case.stream(endpoint, stream, Ring(case)), trb_lengths, True, ioc=ioc)
    case.doorbell(endpoint.index, stream)
    case.wait_prime(0, 0, endpoint, stream)
    case.in_transfer(0, endpoint, stream, packets)
    done = case.flag()
    case.link_signal(0, 0, done)
    case.wait(done)
    finish_data(case)
    return case


def in_fill_ioc():
    """A 500-byte DP into a TRB of 100 bytes with IOC: code 1, residual 0, the rest dropped."""
    return in_fill("in_fill_ioc", [100], [500], True)


def in_fill_no_ioc():
    """The same with IOC clear: no event."""
    return in_fill("in_fill_no_ioc", [100], [500], False)


def in_fill_two_dps():
    """A TRB of 1,500 bytes with IOC, filled by DPs of 1,024 and 476 bytes."""
    return in_fill("in_fill_two_dps", [1500], [1024, 476], True)


def tx_after_ack():
    """One link with an OUT and an IN stream of 1,024-byte DPs at a read latency of 40."""
    case = Case("tx_after_ack", watchdog=60000)
    case.name_scenario("ACK then OUT DP")
    latencies(case, 40, 24)
    case.event_ring(64)
    case.run()
    out_ep = case.endpoint(0, 0, 1, False)
    in_ep = case.endpoint(1, 0, 1, True)
    case.add_trbs(case.stream(out_ep, 1, Ring(case)), [4096] * 4, False)
    case.add_trbs(case.stream(in_ep, 1, Ring(case)), [4096] * 4, True)
    case.doorbell(out_ep.index, 1)
    case.doorbell(in_ep.index, 1)
    case.wait_prime(0, 0, out_ep, 1)
    case.wait_prime(0, 1, in_ep, 1)
    case.out_transfer(0, out_ep, 1)
    case.in_transfer(1, in_ep, 1, [1024] * 16)
    finish_data(case)
    return case


def reset_edges():
    """Each reset pin falls in a core cycle that ends without an edge of its domain's clock: rst_reg_n
    with reg_irq high, then rst_port_n and rst_core_n with link0_rx_ready high on an idle link."""
    case = Case("reset_edges", watchdog=60000)
    case.name_scenario("reset edges")
    latencies(case, 20, 20)
    case.event_ring(16)
    case.write(IRQ_ENABLE, 1)
    case.run()
    endpoint = case.endpoint(0, 0, 1, False)
    case.add_trbs(case.stream(endpoint, 1, Ring(case)), [1024], False)
    case.doorbell(endpoint.index, 1)
    case.wait_prime(0, 0, endpoint, 1)
    case.out_transfer(0, endpoint, 1)
    finish_data(case)
    case.wait_irq(1)

    # the register reset leaves IRQ_STATUS alone, so reg_irq rises again after it
    reset_between(case, RESET_REGISTER, 16, ID, BLOCK_ID)
    case.wait_irq(1)
    case.read(IRQ_STATUS, 1)
    case.write(IRQ_STATUS, 1)
    case.wait_irq(0)

    case.name_scenario("port, core resets")
    reset_between(case, RESET_PORT, 16, ID, BLOCK_ID)
    case.read(IRQ_STATUS, 0)
    reset_between(case, RESET_CORE, 16, ID, BLOCK_ID)
    case.engine.core_reset()
    case.read(IRQ_STATUS, 0)
    return case


def reset_core_irq():
    """rst_core_n falls in a core cycle that ends without a clk_port edge, with reg_irq and
    link0_rx_ready high, so that both windows of rst_core_n find an output to hold low."""
    case = Case("reset_core_irq", watchdog=60000)
    case.name_scenario("core reset, irq")
    latencies(case, 20, 20)
    case.event_ring(16)
    case.write(IRQ_ENABLE, 1)
    case.run()
    endpoint = case.endpoint(0, 0, 1, False)
    case.add_trbs(case.stream(endpoint, 1, Ring(case)), [1024], False)
    case.doorbell(endpoint.index, 1)
    case.wait_prime(0, 0, endpoint, 1)
    case.out_transfer(0, endpoint, 1)
    finish_data(case)
    case.wait_irq(1)
    reset_between(case, RESET_CORE, 16, ID, BLOCK_ID)
    case.engine.core_reset()
    case.read(IRQ_STATUS, 0)
    return case


BUILDERS = {}
for count, word in ((2, "two"), (4, "four")):
    for credit in (2, 3):
        name = f"dropped_acks_{word}_nump{credit}"
        BUILDERS[name] = (lambda name, count, credit: lambda: dropped_ack_row(name, count, credit))(name, count, credit)
    for credit in (1, 2, 3, 4):
        name = f"dropped_retry_{word}_nump{credit}"
        BUILDERS[name] = (lambda name, count, credit: lambda: dropped_retry(name, count, credit))(name, count, credit)
BUILDERS.update({
    "out_credit_shrink": out_credit_shrink,
    "in_fill_ioc": in_fill_ioc,
    "in_fill_no_ioc": in_fill_no_ioc,
    "in_fill_two_dps": in_fill_two_dps,
    "tx_after_ack": tx_after_ack,
    "reset_edges": reset_edges,
    "reset_core_irq": reset_core_irq,
})


def main():
    generator_main(__doc__, BUILDERS, "model/release_cases_link.py")


if __name__ == "__main__":
    main()
