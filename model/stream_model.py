"""Stream engine reference model."""

WINDOW = 0x8A5300100000
WINDOW_BYTES = 1 << 20

TRB_NORMAL = 1
TRB_LINK = 6

PACKET_BYTES = 1024
MAX_AHEAD = 4
MAX_LINKS = 3
SEQUENCE_MODULO = 32

CODE_SUCCESS = 1
CODE_TRB_ERROR = 5
CODE_SHORT = 13
CODE_STOPPED = 26
CODE_INVALID = 34

# answers to an IN DP
ACCEPT = "accept"
RETRY = "retry"
DROP = "drop"


class ModelError(Exception):
    pass


class Memory:
    def __init__(self):
        self.data = bytearray(WINDOW_BYTES)

    def offset(self, address, length=1):
        if address < WINDOW or address + length > WINDOW + WINDOW_BYTES:
            raise ModelError(f"address {address:#x} outside memory")
        return address - WINDOW

    def write(self, address, payload):
        start = self.offset(address, len(payload))
        self.data[start:start + len(payload)] = payload

    def read(self, address, length):
        start = self.offset(address, length)
        return bytes(self.data[start:start + length])

    def word(self, address):
        return int.from_bytes(self.read(address & ~0xF, 16), "little")

    def write_word(self, address, value):
        self.write(address & ~0xF, value.to_bytes(16, "little"))

    def copy(self):
        other = Memory()
        other.data[:] = self.data
        return other


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def stream_context(dequeue, cycle=1, context_type=1, ack_offset=0):
    return (cycle & 1) | (context_type << 1) | ((dequeue >> 4) << 4) | (ack_offset << 64)


def normal_trb(buffer, length, cycle, ioc=False):
    return buffer | ((length & 0x1FFFF) << 64) | (cycle << 96) | (int(ioc) << 101) | (TRB_NORMAL << 106)


def link_trb(target, cycle, toggle=False):
    return target | (cycle << 96) | (int(toggle) << 97) | (TRB_LINK << 106)


def other_trb(kind, cycle):
    return (cycle << 96) | (kind << 106)


def event_entry(pointer, stream, residual, code, cycle, endpoint):
    return (pointer | (stream << 48) | (residual << 64) | (code << 88) | (cycle << 96)
            | (32 << 106) | (endpoint << 112))


class Endpoint:
    def __init__(self, index, link, device_ep, direction_in, max_pstreams, array):
        self.index = index
        self.link = link
        self.device_ep = device_ep
        self.direction_in = direction_in
        self.max_pstreams = max_pstreams
        self.array = array
        self.enabled = True
        self.selected = None

    def config_word(self):
        return (int(self.enabled) | (int(self.direction_in) << 1) | (self.link << 4)
                | (self.max_pstreams << 8) | (self.device_ep << 16))


class Position:
    def __init__(self, trb, offset, cycle):
        self.trb = trb
        self.offset = offset
        self.cycle = cycle

    def copy(self):
        return Position(self.trb, self.offset, self.cycle)

    def __eq__(self, other):
        return (self.trb, self.offset, self.cycle) == (other.trb, other.offset, other.cycle)

    def __repr__(self):
        return f"Position({self.trb:#x}, {self.offset}, {self.cycle})"


class Packet:
    """One DP: the TRB it belongs to, where in it, and its bytes."""

    def __init__(self, trb, offset, payload, last_of_trb):
        self.trb = trb
        self.offset = offset
        self.payload = payload
        self.last_of_trb = last_of_trb


class Session:
    def __init__(self, offered, seen, acked, ended, sequence=0):
        self.offered = offered
        self.seen = seen
        self.acked = acked
        self.ended = ended
        self.sequence = sequence


class Engine:
    """Transaction-level model of what the engine shows at its ports and in memory."""

    def __init__(self, memory):
        self.memory = memory
        self.endpoints = {}
        self.run = False
        self.events = []
        self.primes = [[] for _ in range(4)]
        self.irq_status = 0
        self.positions = {}
        self.sequences = {}
        self.sent = []

    # configuration
    def add_endpoint(self, endpoint):
        self.endpoints[endpoint.index] = endpoint

    def core_reset(self):
        self.endpoints = {}
        self.run = False
        self.positions = {}
        self.sequences = {}
        self.irq_status = 0

    # A DP's sequence number is its packet count in the stream, from the stream's first DP, and
    # does not restart at a selection. ERDY carries the number at the acknowledged position.
    def sequence_number(self, endpoint, stream):
        return self.sequences.get((endpoint.index, stream), 0) % SEQUENCE_MODULO

    def advance_sequence(self, endpoint, stream):
        key = (endpoint.index, stream)
        self.sequences[key] = self.sequences.get(key, 0) + 1

    @staticmethod
    def takes_transaction(rx_error):
        """A transaction packet that arrives with rx_error is dropped with no effect."""
        return not rx_error

    @staticmethod
    def in_answer(sequence, expected, inside_grant, buffer_free, rx_error):
        """The engine's answer to an IN DP of the selected stream."""
        if rx_error:
            return RETRY
        if sequence != expected:
            return DROP
        if not inside_grant or not buffer_free:
            return RETRY
        return ACCEPT

    # stream ID resolution
    def resolve(self, endpoint, stream):
        power = endpoint.max_pstreams + 1
        primary = stream % (1 << power)
        address = endpoint.array + 16 * primary
        context = self.memory.word(address)
        kind = field(context, 3, 1)
        if kind == 1:
            return address
        if 2 <= kind <= 7:
            secondary = stream >> power
            if secondary >= (1 << (kind + 1)):
                return None
            array = field(context, 47, 4) << 4
            address = array + 16 * secondary
            if field(self.memory.word(address), 3, 1) != 0:
                return None
            return address
        return None

    def position(self, endpoint, stream):
        key = (endpoint.index, stream)
        if key not in self.positions:
            address = self.resolve(endpoint, stream)
            if address is None:
                return None
            context = self.memory.word(address)
            self.positions[key] = Position(field(context, 47, 4) << 4, field(context, 80, 64), context & 1)
        return self.positions[key]

    # ring walk: the next normal TRB that belongs to the engine, after link TRBs and bad types
    def owned_trb(self, endpoint, stream, position):
        links = 0
        for _ in range(4096):
            trb = self.memory.word(position.trb)
            if field(trb, 96, 96) != position.cycle:
                return None
            kind = field(trb, 111, 106)
            if kind == TRB_LINK:
                # a fourth link TRB in a row is taken as a TRB that is not owned
                if links == MAX_LINKS:
                    return None
                links += 1
                position.trb = field(trb, 47, 4) << 4
                position.offset = 0
                if field(trb, 97, 97):
                    position.cycle ^= 1
                continue
            links = 0
            if kind == TRB_NORMAL:
                if position.offset < (field(trb, 80, 64) or 65536):
                    return trb
                # acknowledged to its end already: passed over without an event
                position.trb += 16
                position.offset = 0
                continue
            self.event(endpoint, stream, position.trb, 0, CODE_TRB_ERROR)
            position.trb += 16
            position.offset = 0
        raise ModelError("ring without end")

    def event(self, endpoint, stream, pointer, residual, code):
        self.events.append((endpoint.index, stream, pointer, residual, code))

    # registers
    def doorbell(self, index, stream):
        endpoint = self.endpoints.get(index)
        if not self.run:
            return False
        if endpoint is None or not endpoint.enabled or stream == 0:
            self.irq_status |= 4
            return False
        self.primes[endpoint.link].append((endpoint.device_ep, int(endpoint.direction_in), stream))
        return True

    # OUT: the packets from the acknowledged position up to the first TRB the engine does not own
    def out_packets(self, endpoint, stream, position):
        packets = []
        walk = position.copy()
        while True:
            trb = self.owned_trb_peek(walk)
            if trb is None:
                return packets, walk
            length = field(trb, 80, 64) or 65536
            buffer = field(trb, 47, 0)
            size = min(PACKET_BYTES, length - walk.offset)
            payload = self.memory.read(buffer + walk.offset, size)
            packets.append(Packet(walk.trb, walk.offset, payload, walk.offset + size == length))
            walk.offset += size
            if walk.offset == length:
                walk.trb += 16
                walk.offset = 0

    def owned_trb_peek(self, walk):
        links = 0
        for _ in range(4096):
            trb = self.memory.word(walk.trb)
            if field(trb, 96, 96) != walk.cycle:
                return None
            kind = field(trb, 111, 106)
            if kind == TRB_LINK:
                if links == MAX_LINKS:
                    return None
                links += 1
                walk.trb = field(trb, 47, 4) << 4
                walk.offset = 0
                if field(trb, 97, 97):
                    walk.cycle ^= 1
                continue
            links = 0
            if kind == TRB_NORMAL and walk.offset < (field(trb, 80, 64) or 65536):
                return trb
            walk.trb += 16
            walk.offset = 0
        raise ModelError("ring without end")

    # advance the acknowledged position past one acknowledged DP
    def acknowledge_out(self, endpoint, stream, position, packet):
        trb = self.owned_trb(endpoint, stream, position)
        if trb is None or position.trb != packet.trb or position.offset != packet.offset:
            raise ModelError(f"acknowledged DP at {packet.trb:#x}+{packet.offset} is not at {position}")
        length = field(trb, 80, 64) or 65536
        position.offset += len(packet.payload)
        if position.offset == length:
            if field(trb, 101, 101):
                self.event(endpoint, stream, position.trb, 0, CODE_SUCCESS)
            position.trb += 16
            position.offset = 0

    def out_session(self, index, stream, credit=4, limit=None, retry_at=None, stall_at=None):
        """The device selects an OUT stream and acknowledges each DP in order.

        limit: NRDY once this many DPs of the session are acknowledged.
        retry_at: answer this DP of the session with retry once.
        stall_at: stop acknowledging at this DP of the session.
        Returns the DPs on offer from the acknowledged position, the DPs the device takes in
        order (with resends), how many it acknowledged, whether END follows, and the sequence
        number that the ERDY carries."""
        endpoint = self.endpoints[index]
        sequence = self.sequence_number(endpoint, stream)
        position = self.position(endpoint, stream)
        if position is None:
            self.event(endpoint, stream, 0, 0, CODE_INVALID)
            return Session([], [], 0, True, sequence)
        endpoint.selected = stream
        window = min(credit, MAX_AHEAD)
        if window == 0:
            raise ModelError("OUT session without credit")
        packets, _ = self.out_packets(endpoint, stream, position)
        seen = []
        acked = 0
        retried = False
        while acked < len(packets):
            if stall_at is not None and acked >= stall_at:
                seen.append(packets[acked])
                return Session(packets, seen, acked, False, sequence)
            seen.append(packets[acked])
            if retry_at is not None and acked == retry_at and not retried:
                retried = True
                continue
            self.acknowledge_out(endpoint, stream, position, packets[acked])
            self.advance_sequence(endpoint, stream)
            acked += 1
            if limit is not None and acked >= limit:
                self.deselect(endpoint)
                return Session(packets, seen, acked, False, sequence)
        # every DP acknowledged and the next TRB not owned: skip bad TRBs for their events
        self.owned_trb(endpoint, stream, position)
        self.deselect(endpoint)
        return Session(packets, seen, acked, True, sequence)

    def deselect(self, endpoint):
        endpoint.selected = None

    # IN: the device's DPs land from the acknowledged position
    def in_session(self, index, stream, payloads, limit=None, error_at=None, hold=False, regrant_at=None,
                   error_count=1, overrun=False):
        """The device selects an IN stream and sends its DPs.

        payloads: the device's DP payloads for this session, in order.
        limit: NRDY after this many DPs are accepted, or with hold, stop sending and keep the stream selected.
        error_at: this DP of the session, and the error_count - 1 after it, arrive once with rx_error.
        overrun: the DPs after the stream's last TRB are refused, and END follows.
        regrant_at: the device sends this DP of the session under the grant of an earlier
        selection, before the engine grants it again.
        Returns how many DPs were accepted and whether END follows."""
        endpoint = self.endpoints[index]
        position = self.position(endpoint, stream)
        if position is None:
            self.event(endpoint, stream, 0, 0, CODE_INVALID)
            return 0, True
        endpoint.selected = stream
        accepted = 0
        number = 0
        errored = set()
        regranted = False
        while number < len(payloads):
            payload = payloads[number]
            if limit is not None and accepted >= limit:
                if not hold:
                    self.deselect(endpoint)
                return accepted, False
            trb = self.owned_trb(endpoint, stream, position)
            if trb is None and overrun:
                break
            if trb is None:
                raise ModelError(f"IN stream {stream} has no TRB for DP {number}")
            if not 1 <= len(payload) <= PACKET_BYTES:
                raise ModelError("DP length out of range")

            # answer the DP; the device sends it again after a retry
            expected = self.sequence_number(endpoint, stream)
            inside_grant = not (number == regrant_at and not regranted)
            rx_error = error_at is not None and 0 <= number - error_at < error_count and number not in errored
            answer = self.in_answer(expected, expected, inside_grant, True, rx_error)
            regranted = regranted or number == regrant_at
            if rx_error:
                errored.add(number)
            if answer != ACCEPT:
                continue

            length = field(trb, 80, 64) or 65536
            buffer = field(trb, 47, 0)
            room = length - position.offset
            kept = payload[:room]
            self.memory.write(buffer + position.offset, kept)
            position.offset += len(kept)
            # a TRB whose bytes are all written completes, whatever the DP's length
            if position.offset == length:
                if field(trb, 101, 101):
                    self.event(endpoint, stream, position.trb, 0, CODE_SUCCESS)
                position.trb += 16
                position.offset = 0
            elif len(payload) < PACKET_BYTES:
                self.event(endpoint, stream, position.trb, length - position.offset, CODE_SHORT)
                position.trb += 16
                position.offset = 0
            self.advance_sequence(endpoint, stream)
            accepted += 1
            number += 1
        if limit is not None and accepted >= limit:
            if not hold:
                self.deselect(endpoint)
            return accepted, False
        if self.owned_trb(endpoint, stream, position) is not None:
            raise ModelError(f"IN stream {stream} still owns TRBs after the device's last DP")
        self.deselect(endpoint)
        return accepted, True

    # port reset: every selected stream on the link stops at its acknowledged position
    def port_reset(self):
        for endpoint in self.endpoints.values():
            if endpoint.selected is None:
                continue
            stream = endpoint.selected
            position = self.position(endpoint, stream)
            trb = self.memory.word(position.trb)
            length = field(trb, 80, 64) or 65536
            self.event(endpoint, stream, position.trb, length - position.offset, CODE_STOPPED)
            self.deselect(endpoint)
