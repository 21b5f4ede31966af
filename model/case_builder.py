"""Test case builder: programs for the bench, with the model's expected results."""

import argparse
import random

from stream_model import (SEQUENCE_MODULO, WINDOW, WINDOW_BYTES, Engine, Endpoint, Memory, ModelError,
                          link_trb, normal_trb, stream_context)

MAGIC = 0x53454331
NONE = 0xFFFF

# register addresses
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
EVENT_DEQUEUE = 0x001C
EVENT_ENQUEUE = 0x0020
IRQ_STATUS = 0x0024
IRQ_ENABLE = 0x0028
AR_TABLE_LO = 0x0030
AR_TABLE_HI = 0x0034
AW_TABLE_LO = 0x0038
AW_TABLE_HI = 0x003C
DOORBELL = 0x0800
ENDPOINT_BASE = 0x1000

# host opcodes
H_WRITE = 0x01
H_READ = 0x02
H_READ_ERROR = 0x03
H_WRITE_ERROR = 0x04
H_DOORBELL = 0x05
H_WAIT_EVENTS = 0x06
H_DELAY = 0x07
H_MEMORY = 0x08
H_KNOB = 0x09
H_ARM_AR = 0x0A
H_WAIT_AR = 0x0B
H_SIGNAL = 0x0C
H_WAIT = 0x0D
H_CHECK_MEMORY = 0x0F
H_EVENT_RING = 0x10
H_CHECK_EVENTS = 0x11
H_NAME = 0x12
H_WAIT_IRQ = 0x13
H_REG_RESET = 0x16
H_CORE_RESET = 0x17
H_PORT_RESET = 0x18
H_WAIT_LINKS = 0x1B
H_AW_ORDER = 0x1C
H_TEST_MODE = 0x1D
H_DIVIDER_LOAD = 0x1E
H_END = 0xFF

# link opcodes
L_WAIT_PRIME = 0x01
L_OUT = 0x02
L_IN = 0x03
L_DELAY = 0x04
L_AT = 0x05
L_SIGNAL = 0x06
L_WAIT = 0x07
L_WAIT_PORT_RESET = 0x08
L_TX_STALL = 0x09
L_QUIET = 0x0A
L_WAIT_CORE_RESET = 0x0B
L_RATE = 0x0C
L_ERDY = 0x0D
L_RAW = 0x0E
L_TRANSACTION = 0x0F
L_WAIT_HELD = 0x10
L_END = 0xFF

# link packet types
PACKET_DP = 1
PACKET_ACK = 2
PACKET_NRDY = 3
PACKET_ERDY = 4
PACKET_END = 6

# memory model knobs
def READ_LATENCY(fabric_id):
    return fabric_id


def WRITE_LATENCY(fabric_id):
    return 16 + fabric_id


STALL_AW = 32
STALL_W = 33
STALL_AR = 34
REORDER = 35
INTERLEAVE = 36
ERROR_LOW = 37
ERROR_HIGH = 38


class Ring:
    """A transfer ring as software keeps it: segments joined by link TRBs, the last one toggling."""

    def __init__(self, case, segments=1, segment_trbs=64):
        self.case = case
        self.segments = [case.allocate(16 * segment_trbs, 16) for _ in range(segments)]
        self.segment_trbs = segment_trbs
        self.segment = 0
        self.slot = 0
        self.cycle = 1
        self.start = self.segments[0]
        self.trbs = []

    def address(self):
        return self.segments[self.segment] + 16 * self.slot

    def push(self, value):
        address = self.address()
        self.case.store(address, value | (self.cycle << 96))
        self.trbs.append(address)
        self.slot += 1
        if self.slot == self.segment_trbs - 1:
            last = self.segment == len(self.segments) - 1
            target = self.segments[0 if last else self.segment + 1]
            self.case.store(self.address(), link_trb(target, self.cycle, toggle=last))
            if last:
                self.cycle ^= 1
            self.segment = 0 if last else self.segment + 1
            self.slot = 0
        return address


class Slot:
    def __init__(self, number):
        self.number = number
        self.packets = []
        self.position = 0
        # DPs the device took whose ACK the engine dropped
        self.dropped = 0


class Case:
    def __init__(self, name, watchdog=400000, figures=0, seed=None):
        self.name = name
        self.watchdog = watchdog
        self.figures = figures
        self.random = random.Random(seed if seed is not None else name)
        self.image = Memory()
        self.memory = Memory()
        self.engine = Engine(self.memory)
        self.host = []
        self.threads = [[[], []] for _ in range(4)]
        self.slots = {}
        self.data = bytearray()
        self.free = WINDOW + 0x1000
        self.checks = []
        self.flags = 0
        self.live = False
        self.ring_size = 0
        self.events_waited = 0

    # memory layout
    def allocate(self, size, align=16, offset=0):
        address = (self.free + align - 1) // align * align + offset
        self.free = (address + size + 15) // 16 * 16 + 16
        if self.free > WINDOW + WINDOW_BYTES:
            raise ModelError("case does not fit in memory")
        return address

    def store(self, address, value):
        self.memory.write_word(address, value)
        if self.live:
            index = (address - WINDOW) >> 4
            self.host += [(H_MEMORY << 24) | index] + [(value >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
        else:
            self.image.write_word(address, value)

    def store_bytes(self, address, payload):
        if self.live:
            raise ModelError("buffers are filled before the case starts")
        self.memory.write(address, payload)
        self.image.write(address, payload)

    def flag(self):
        self.flags += 1
        if self.flags > 63:
            raise ModelError("out of flags")
        return self.flags

    # host program
    def name_scenario(self, text):
        raw = text.encode()[:16].ljust(16, b"\0")
        self.host += [H_NAME << 24] + [int.from_bytes(raw[4 * i:4 * i + 4], "little") for i in range(4)]

    def write(self, address, value):
        self.host += [H_WRITE << 24, address, value]

    def read(self, address, expected, mask=0xFFFFFFFF):
        self.host += [H_READ << 24, address, expected, mask]

    def read_error(self, address):
        self.host += [H_READ_ERROR << 24, address]

    def write_error(self, address, value):
        self.host += [H_WRITE_ERROR << 24, address, value]

    def knob(self, knob, value):
        self.host += [(H_KNOB << 24) | knob, value]

    def delay(self, cycles):
        self.host += [(H_DELAY << 24) | cycles]

    def signal(self, flag):
        self.host += [(H_SIGNAL << 24) | flag]

    def wait(self, flag):
        self.host += [(H_WAIT << 24) | flag]

    def arm_ar(self, fabric_id, address):
        self.host += [(H_ARM_AR << 24) | fabric_id, (address - WINDOW) >> 4]

    def wait_ar(self):
        self.host += [H_WAIT_AR << 24]

    def wait_irq(self, level):
        self.host += [(H_WAIT_IRQ << 24) | level]

    def aw_order(self, ids):
        """The next AW handshakes carry these IDs, in order."""
        if not 0 < len(ids) <= 8:
            raise ModelError("an AW order check covers one to eight AWs")
        self.host += [(H_AW_ORDER << 24) | len(ids), sum(fabric_id << (4 * i) for i, fabric_id in enumerate(ids))]

    def test_mode(self, on):
        """Raise or lower test_mode, with scan_en low; the bench then takes every clk_core edge as a
        clk_port and clk_reg edge."""
        self.host += [(H_TEST_MODE << 24) | int(on)]

    def load_dividers(self, offset, address, expected):
        """Pulse divider_sync while rst_port_n and rst_reg_n are low, offset core edges past the last
        load modulo 4, raise both resets after edge 11 of the pulse, then read a register in the
        first clk_reg cycle after the reset ends."""
        if not 0 <= offset <= 3:
            raise ModelError("the offset of a divider load is taken modulo 4")
        self.host += [(H_DIVIDER_LOAD << 24) | offset, address, expected]

    def run(self, on=True):
        self.engine.run = on
        self.write(CONTROL, int(on))

    def event_ring(self, size):
        base = self.allocate(16 * size, 64)
        self.ring_size = size
        self.events_waited = len(self.engine.events)
        self.ring_events_base = len(self.engine.events)
        self.host += [(H_EVENT_RING << 24) | size, (base - WINDOW) >> 4]

    def wait_events(self):
        """Wait for every event the model has produced since the ring was set up, and free the ring."""
        count = len(self.engine.events) - self.ring_events_base
        self.host += [(H_WAIT_EVENTS << 24) | count]
        self.host += [(H_CHECK_EVENTS << 24) | len(self.engine.events)]

    def endpoint(self, index, link, device_ep, direction_in, max_pstreams=3):
        array = self.allocate(16 << (max_pstreams + 1), 64)
        endpoint = Endpoint(index, link, device_ep, direction_in, max_pstreams, array)
        self.engine.add_endpoint(endpoint)
        base = ENDPOINT_BASE + 16 * index
        self.write(base + 4, array & 0xFFFFFFF0)
        self.write(base + 8, array >> 32)
        self.write(base, endpoint.config_word())
        return endpoint

    def stream(self, endpoint, stream, ring, secondary=None):
        """Point a stream's context at a ring, through a secondary array when one is given."""
        power = endpoint.max_pstreams + 1
        primary = endpoint.array + 16 * (stream % (1 << power))
        if secondary is None:
            self.store(primary, stream_context(ring.start, 1, 1))
        else:
            array, size_code = secondary
            self.store(primary, stream_context(array, 0, size_code))
            self.store(array + 16 * (stream >> power), stream_context(ring.start, 1, 0))
        return ring

    def doorbell(self, endpoint_index, stream):
        self.engine.doorbell(endpoint_index, stream)
        self.host += [(H_DOORBELL << 24) | endpoint_index, stream]

    # buffers
    def out_buffer(self, length, offset=0, align=16):
        address = self.allocate(length, align, offset)
        self.store_bytes(address, bytes(self.random.getrandbits(8) for _ in range(length)))
        return address

    def in_buffer(self, length, offset=0, align=16):
        address = self.allocate(length, align, offset)
        first = address & ~0xF
        last = (address + length + 15) & ~0xF
        self.store_bytes(first, bytes(self.random.getrandbits(8) for _ in range(last - first)))
        self.checks.append(((first - WINDOW) >> 4, (last - first) >> 4))
        return address

    def add_trbs(self, ring, lengths, direction_in, ioc=True, offsets=None, align=16):
        for number, length in enumerate(lengths):
            offset = offsets[number % len(offsets)] if offsets else 0
            if direction_in:
                buffer = self.in_buffer(length, offset, align)
            else:
                buffer = self.out_buffer(length, offset, align)
            flag = ioc if isinstance(ioc, bool) else ioc(number)
            ring.push(normal_trb(buffer, length, 0, flag))

    def check_memory(self):
        for index, count in self.checks:
            self.host += [(H_CHECK_MEMORY << 24) | index, count]
        self.checked = len(self.checks)

    # device programs
    def slot(self, endpoint, stream):
        key = (endpoint.index, stream)
        if key not in self.slots:
            self.slots[key] = Slot(len(self.slots))
        return self.slots[key]

    def add_packet(self, slot, index, payload):
        if index < len(slot.packets):
            if slot.packets[index][1] != payload:
                raise ModelError(f"slot {slot.number} packet {index} changed")
            return
        if index != len(slot.packets):
            raise ModelError("slot packets out of order")
        slot.packets.append((len(self.data), payload))
        self.data += payload

    def link(self, link, thread, words):
        self.threads[link][thread] += words

    def wait_prime(self, link, thread, endpoint, stream):
        self.link(link, thread, [(L_WAIT_PRIME << 24) | (endpoint.device_ep << 8) | int(endpoint.direction_in), stream])

    def out_transfer(self, thread, endpoint, stream, credit=4, limit=None, retry_at=None, stall_at=None,
            measure=False, need_stopped=None, ack_delay=0, killed=False, waiting=False, errored_at=None,
            again=False, copy=False, leave=False):
        """The device's program for one OUT selection.

        errored_at: the device takes this DP of the session and the next, acknowledges both in one ACK
        and then deselects the stream with NRDY. Both arrive with rx_error first, and the link layer
        delivers each again.
        again: at the limit the device sends the next ERDY without an NRDY before it.
        leave: at the limit the device leaves the stream without an NRDY.
        copy: the engine must send a copy of a DP in this session, because the device's ACK of that
        DP reaches the engine while the stream is not selected, here or in out_dropped.
        The session starts at the engine's acknowledged position, so DPs taken in out_dropped arrive
        again as copies."""
        slot = self.slot(endpoint, stream)
        taken = slot.dropped
        base = slot.position - taken
        sequence = self.engine.sequence_number(endpoint, stream)
        if errored_at is not None:
            if limit is not None or credit < 2:
                raise ModelError("the ACK with rx_error covers two DPs and ends the session")
            limit = errored_at + 2
        if killed:
            packets, _ = self.engine.out_packets(endpoint, stream, self.engine.position(endpoint, stream))
            for number, packet in enumerate(packets):
                self.add_packet(slot, base + number, packet.payload)
            end_at = NONE
        else:
            session = self.engine.out_session(endpoint.index, stream, credit, limit, retry_at, stall_at)
            sequence = session.sequence
            for number, packet in enumerate(session.offered):
                self.add_packet(slot, base + number, packet.payload)
            if session.acked < taken:
                raise ModelError("the copies of the DPs whose ACK was dropped must be acknowledged")
            slot.position = base + session.acked
            slot.dropped = 0
            end_at = slot.position if session.ended else NONE
            if errored_at is not None and session.acked != limit:
                raise ModelError("the ACK with rx_error must come before the stream's last DP")
        # the session goes on as modelled only because the engine drops the packets with rx_error
        if errored_at is not None and self.engine.takes_transaction(True):
            raise ModelError("packets with rx_error taken")
        if (again or leave) and limit is None:
            raise ModelError("the device leaves the stream without NRDY at the limit")
        if taken and (killed or retry_at is not None or errored_at is not None):
            raise ModelError("a session with copies of DPs whose ACK was dropped is an ordinary one")
        options = (int(need_stopped is not None) | (int(measure) << 1) | (int(killed) << 2) | (int(leave) << 3)
                   | (int(waiting) << 4) | (int(again) << 5) | (int(copy) << 6) | ((need_stopped or 0) << 8)
                   | (taken << 16))
        self.link(endpoint.link, thread, [
            (L_OUT << 24) | slot.number,
            (endpoint.device_ep << 24) | (credit << 16) | stream,
            ((NONE if limit is None else base + limit) << 16) | end_at,
            ((NONE if stall_at is None else base + stall_at) << 16) | (NONE if retry_at is None else base + retry_at),
            options,
            ack_delay,
            ((NONE if errored_at is None else base + errored_at) << 16) | sequence])

    def out_dropped(self, thread, endpoint, stream, count=1, credit=4):
        """The device takes the next DPs of an OUT stream that the engine has not selected, one of them
        held at the link from an earlier selection, and acknowledges each. The engine drops those ACKs,
        so its acknowledged position stays, and the device answers the copies that the next selection
        sends (out_transfer). The device sends no ERDY or NRDY here."""
        slot = self.slot(endpoint, stream)
        position = self.engine.position(endpoint, stream)
        if position is None or not 1 <= count <= 4 - slot.dropped:
            raise ModelError("at most four DPs of a resolved stream are taken ahead of the engine")
        packets, _ = self.engine.out_packets(endpoint, stream, position)
        base = slot.position - slot.dropped
        if len(packets) < slot.dropped + count:
            raise ModelError("the stream has fewer DPs than the device takes")
        for number in range(slot.dropped + count):
            self.add_packet(slot, base + number, packets[number].payload)
        options = (1 << 3) | (1 << 4) | (slot.dropped << 16)
        self.link(endpoint.link, thread, [
            (L_OUT << 24) | slot.number,
            (endpoint.device_ep << 24) | (credit << 16) | stream,
            ((slot.position + count) << 16) | NONE,
            (NONE << 16) | NONE,
            options,
            0,
            (NONE << 16) | self.engine.sequence_number(endpoint, stream)])
        slot.position += count
        slot.dropped += count

    def in_transfer(self, thread, endpoint, stream, lengths, limit=None, error_at=None, need_stopped=None, killed=False,
                    hold=False, regrant=False, errored_at=None, waiting=False, error_count=1, overrun=False,
                    payloads=None):
        """The device's program for one IN selection.

        regrant: the device selects the stream with tx_ready held low, waits until the engine's
        first ACK is held at the link, sends NRDY and ERDY, then the first DP at once under that
        ACK's grant, and lets the ACK go.
        errored_at: after the ACK of this DP of the session, the device deselects the stream with an
        NRDY that arrives with rx_error first and then again from the link layer.
        waiting: an ERDY sent before has selected the stream already.
        error_count: the DPs from error_at on that arrive once with rx_error.
        overrun: the device sends every DP under its grant, also past the stream's last TRB; the
        engine answers those with END alone.
        payloads: the DPs' bytes, in place of random ones, for a DP sent again in a later selection."""
        if errored_at is not None:
            if limit is not None:
                raise ModelError("the NRDY with rx_error ends the session")
            limit = errored_at + 1
        slot = self.slot(endpoint, stream)
        base = slot.position
        sequence = self.engine.sequence_number(endpoint, stream)
        if payloads is None:
            payloads = [bytes(self.random.getrandbits(8) for _ in range(length)) for length in lengths]
        for number, payload in enumerate(payloads):
            self.add_packet(slot, base + number, payload)
        if killed:
            end_at = NONE
        else:
            accepted, ended = self.engine.in_session(endpoint.index, stream, payloads, limit, error_at, hold,
                                                     0 if regrant else None, error_count, overrun)
            if overrun and (limit is not None or not ended or accepted == len(payloads)):
                raise ModelError("an overrun sends DPs past the stream's last TRB")
            slot.position = base + accepted
            end_at = slot.position if ended else NONE
            if errored_at is not None and accepted != limit:
                raise ModelError("the NRDY with rx_error must come before the stream's last DP")
        if errored_at is not None and self.engine.takes_transaction(True):
            raise ModelError("packets with rx_error taken")
        options = (int(need_stopped is not None) | (int(killed) << 2) | (int(hold) << 3) | (int(waiting) << 4)
                   | (int(regrant) << 5) | (int(overrun) << 6) | ((need_stopped or 0) << 8))
        if overrun:
            limit = len(payloads)
        self.link(endpoint.link, thread, [
            (L_IN << 24) | slot.number,
            (endpoint.device_ep << 24) | stream,
            ((NONE if limit is None else base + limit) << 16) | end_at,
            NONE if error_at is None else (error_count << 16) | (base + error_at),
            options,
            ((NONE if errored_at is None else base + errored_at) << 16) | sequence])

    def link_delay(self, link, thread, port_cycles):
        self.link(link, thread, [(L_DELAY << 24) | port_cycles])

    def link_at(self, link, thread, core_edge):
        self.link(link, thread, [(L_AT << 24) | core_edge])

    def link_signal(self, link, thread, flag):
        self.link(link, thread, [(L_SIGNAL << 24) | flag])

    def link_wait(self, link, thread, flag):
        self.link(link, thread, [(L_WAIT << 24) | flag])

    def link_stall(self, link, percent):
        self.link(link, 0, [(L_TX_STALL << 24) | percent])

    def link_erdy(self, link, thread, device_ep, direction_in, stream, sequence=0, credit=1):
        self.link(link, thread, [(L_ERDY << 24) | int(direction_in), (device_ep << 24) | stream,
                                 (credit << 8) | sequence])

    def link_transaction(self, link, thread, packet_type, endpoint, stream, sequence=0, credit=0, retry=False,
                         rx_error=False):
        """A transaction packet from the device outside a transfer program, optionally with rx_error.

        The caller's transfers account for the effect of a packet that the engine takes."""
        if packet_type not in (PACKET_ACK, PACKET_NRDY, PACKET_ERDY):
            raise ModelError(f"a device sends no transaction packet of type {packet_type}")
        if sequence >= SEQUENCE_MODULO:
            raise ModelError("sequence numbers are five bits")
        header0 = (packet_type << 28) | (endpoint.device_ep << 24) | (int(endpoint.direction_in) << 23) | stream
        header1 = (int(retry) << 10) | (credit << 5) | sequence
        self.link(link, thread, [(L_TRANSACTION << 24) | int(rx_error), header0, header1])

    def link_wait_held(self, link, thread, packet_type, endpoint, stream):
        """Wait until the engine holds a packet of this type and stream at the link, not taken."""
        self.link(link, thread, [(L_WAIT_HELD << 24) | packet_type,
                                 (endpoint.device_ep << 24) | (int(endpoint.direction_in) << 23) | stream])

    def link_raw(self, link, thread, kind, packet_type, device_ep, direction_in, stream):
        """A packet that the engine drops, by layout or because no enabled endpoint matches."""
        self.link(link, thread, [(L_RAW << 24) | kind,
                                 (packet_type << 28) | (device_ep << 24) | (int(direction_in) << 23) | stream])

    def link_quiet(self, link, thread, port_cycles):
        self.link(link, thread, [(L_QUIET << 24) | port_cycles])

    def link_rate(self, link):
        self.link(link, 0, [L_RATE << 24])

    # files
    def finish(self):
        self.host.append(H_WAIT_LINKS << 24)
        self.host.append((H_CHECK_EVENTS << 24) | len(self.engine.events))
        self.host.append(H_END << 24)
        for link in range(4):
            for thread in range(2):
                self.threads[link][thread].append(L_END << 24)
        words = [0] * 16
        program = []

        def place(block):
            start = 16 + len(program)
            program.extend(block)
            return start

        words[0] = MAGIC
        words[1] = place(self.host)
        for link in range(4):
            for thread in range(2):
                words[2 + 2 * link + thread] = place(self.threads[link][thread])
        table = []
        for endpoint, stream, pointer, residual, code in self.engine.events:
            table += [(stream << 16) | (endpoint << 8) | code, pointer & 0xFFFFFFFF, pointer >> 32, residual]
        words[10] = place(table)
        words[11] = len(self.engine.events)
        words[12] = self.watchdog
        words[13] = self.figures
        packets = []
        slots = [None] * len(self.slots)
        for slot in self.slots.values():
            slots[slot.number] = (len(packets) // 2, len(slot.packets))
            for offset, payload in slot.packets:
                packets += [len(payload), offset]
        words[14] = place(packets)
        words[15] = place([word for pair in slots for word in pair])
        return words + program

    def write_files(self, directory, command):
        header = f"// generated by {command}; do not edit\n"
        program = self.finish()
        if len(program) > 65536 or len(self.data) > (1 << 20):
            raise ModelError(f"case {self.name} too large")
        with open(f"{directory}/{self.name}.cmd", "w") as out:
            out.write(header)
            out.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in program)
        with open(f"{directory}/{self.name}.dat", "w") as out:
            out.write(header)
            for start in range(0, len(self.data), 32):
                out.write(" ".join(f"{byte:02x}" for byte in self.data[start:start + 32]) + "\n")
        with open(f"{directory}/{self.name}.mem", "w") as out:
            out.write(header)
            write_image(out, self.image, range(WINDOW_BYTES // 16), skip_zero=True)
        with open(f"{directory}/{self.name}.exp", "w") as out:
            out.write(header)
            indices = sorted({i for index, count in self.checks for i in range(index, index + count)})
            write_image(out, self.memory, indices, skip_zero=False)


def write_image(out, memory, indices, skip_zero):
    expected_next = None
    for index in indices:
        value = int.from_bytes(memory.data[16 * index:16 * index + 16], "little")
        if skip_zero and value == 0:
            continue
        if index != expected_next:
            out.write(f"@{index:x}\n")
        out.write(f"{value:032x}\n")
        expected_next = index + 1


def generator_main(description, builders, generator):
    """Write the named cases, or all of them, as a case generator's command line asks."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.cases or list(builders):
        case = builders[name]()
        case.write_files(arguments.out, generator)
        print(f"case {name}: {len(case.engine.events)} events, {len(case.slots)} streams, "
              f"{len(case.data)} payload bytes")
