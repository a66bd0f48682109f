# Sestriere-XBAR reference model

import argparse
from dataclasses import dataclass, field

NUM_PORTS = 6
NUM_VC = 3
NUM_CLASSES = 4
ROUND = 256
GRANT_TO_PINS = 2
IDLE_LATENCY = 6
SLACK_MIN = -32768

HEAD_BIT = 119
TAIL_BIT = 118
STAMP_LSB = 102
ROUTE_LSB = 54
DATA_MASK = (1 << 120) - 1

ID_VALUE = 0x5842_0101
FAULT_MASK = 0x3FFF_FFFF
RATE_MASK = 0x1FF


def depth(num_vc):
    return 128 // num_vc


def check_num_vc(num_vc):
    if not 3 <= num_vc <= 6:
        raise ValueError(f"NUM_VC {num_vc} is not one of the specified values 3 to 6")
    return num_vc


def vc_class(vc, num_vc):
    if vc < 2:
        return vc
    if num_vc == 3:
        return 2
    if num_vc == 4:
        return vc
    if num_vc == 5:
        return 2 if vc == 2 else 3
    return 2 if vc < 4 else 3


# SEC-DED code

DATA_POSITIONS = [position for position in range(1, 128) if position & (position - 1)]
POSITION_OF_DATA = {position: index for index, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = []
for _k in range(7):
    _mask = 0
    for _index, _position in enumerate(DATA_POSITIONS):
        if (_position >> _k) & 1:
            _mask |= 1 << _index
    CHECK_MASKS.append(_mask)


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    data &= DATA_MASK
    check = 0
    for k, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << k
    check |= (parity(data) ^ parity(check)) << 7
    return check


def encode(data):
    data &= DATA_MASK
    return (check_bits(data) << 120) | data


@dataclass
class Decoded:
    kind: str
    data: int
    syndrome: int
    position: int


def decode(flit):
    """Classify a 128-bit flit and return its data with a single error corrected."""
    data = flit & DATA_MASK
    received = (flit >> 120) & 0x7F
    syndrome = (check_bits(data) & 0x7F) ^ received
    overall = parity(flit)
    if overall == 0 and syndrome == 0:
        return Decoded("clean", data, 0, 0)
    if overall == 0:
        return Decoded("double", data, syndrome, syndrome)
    if syndrome in POSITION_OF_DATA:
        data ^= 1 << POSITION_OF_DATA[syndrome]
    return Decoded("single", data, syndrome, syndrome)


# Flit fields

def is_head(data):
    return (data >> HEAD_BIT) & 1 == 1


def is_tail(data):
    return (data >> TAIL_BIT) & 1 == 1


def stamp(data):
    return (data >> STAMP_LSB) & 0xFFFF


def route_field(data, k):
    return (data >> (ROUTE_LSB + 3 * k)) & 0x7


def make_flit(head, tail, stamp_value=0, route=0, payload=0):
    data = payload & DATA_MASK
    data &= ~((1 << HEAD_BIT) | (1 << TAIL_BIT))
    data |= (int(head) << HEAD_BIT) | (int(tail) << TAIL_BIT)
    if head:
        data &= ~(((1 << 16) - 1) << STAMP_LSB)
        data &= ~(((1 << 48) - 1) << ROUTE_LSB)
        data |= (stamp_value & 0xFFFF) << STAMP_LSB
        data |= (route & ((1 << 48) - 1)) << ROUTE_LSB
    return encode(data)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def slack_at_entry(stamp_value, time_base):
    return signed16(stamp_value - time_base)


def slack_after(slack, cycles):
    return max(SLACK_MIN, slack - cycles)


# Register map

def rate_address(output, cls):
    return 0x040 + 16 * output + 4 * cls


def tx_count_address(output):
    return 0x100 + 4 * output


def rx_count_address(port):
    return 0x120 + 4 * port


def fault_bit(kind, port):
    offsets = {"SEC": 0, "DED": 1, "LINK": 2, "PKT": 3}
    if kind == "CREDIT":
        return 1 << (24 + port)
    return 1 << (4 * port + offsets[kind])


def rate_reset(cls):
    return (96, 64, 64, 32)[cls]


REGISTERS = {0x000: ("ID", "RO"), 0x004: ("CONFIG", "RO"), 0x008: ("FAULT", "W1C"), 0x00C: ("IRQ_EN", "RW")}
for _o in range(NUM_PORTS):
    for _c in range(NUM_CLASSES):
        REGISTERS[rate_address(_o, _c)] = (f"RATE_{_o}_{_c}", "RW")
    REGISTERS[tx_count_address(_o)] = (f"TX_COUNT_{_o}", "RW")
    REGISTERS[rx_count_address(_o)] = (f"RX_COUNT_{_o}", "RW")


def register_name(address):
    return REGISTERS[address][0] if address in REGISTERS else None


def transfer_must_fail(address, size):
    """ERROR that depends only on the transfer itself, not on resets."""
    return size != 2 or address % 4 != 0 or address not in REGISTERS


def reset_value(address, node_id, num_vc):
    name = register_name(address)
    if name == "ID":
        return ID_VALUE
    if name == "CONFIG":
        return (node_id & 0xF) | (num_vc << 8)
    if name.startswith("RATE_"):
        return rate_reset(int(name[-1]))
    return 0


def write_mask(address):
    name = register_name(address)
    if name == "IRQ_EN":
        return FAULT_MASK
    if name.startswith("RATE_"):
        return RATE_MASK
    if name.startswith("TX_COUNT") or name.startswith("RX_COUNT"):
        return 0xFFFF_FFFF
    return 0


# Allocation order

@dataclass
class Offer:
    port: int
    vc: int
    output: int
    cls: int
    slack: int
    in_credit: bool


def input_key(offer):
    return (not offer.in_credit, offer.cls, offer.slack, offer.vc)


def output_key(offer, pointer):
    return (not offer.in_credit, offer.cls, offer.slack, (offer.port - pointer) % NUM_PORTS)


def allocate(candidates, pointers):
    """One allocation cycle.

    candidates maps an input to its eligible flits (Offer), pointers maps (output, class)
    to the round-robin pointer. Returns the grants as a map from output to Offer, and
    moves the pointers of the outputs that granted.
    """
    first = {}
    second = {}
    for port, offers in candidates.items():
        if not offers:
            continue
        best = min(offers, key=input_key)
        first[port] = best
        others = [offer for offer in offers if offer.output != best.output]
        if others:
            second[port] = min(others, key=input_key)

    grants = {}
    for output in range(NUM_PORTS):
        firsts = [offer for offer in first.values() if offer.output == output]
        pool = firsts if firsts else [offer for offer in second.values() if offer.output == output]
        if not pool:
            continue
        winner = min(pool, key=lambda offer: output_key(offer, pointers.get((output, offer.cls), 0)))
        grants[output] = winner

    # A second offer is withdrawn when the same input's first offer won
    for output, offer in list(grants.items()):
        if first[offer.port] is not offer and grants.get(first[offer.port].output) is first[offer.port]:
            del grants[output]

    for output, offer in grants.items():
        pointers[(output, offer.cls)] = (offer.port + 1) % NUM_PORTS
    return grants


@dataclass
class Stream:
    """A backlogged input VC that always offers one flit to one output."""
    port: int
    vc: int
    output: int
    slack: int = 1000


def saturated_rounds(streams, rates, rounds, num_vc, start_phase=0):
    """Per-round grant counts per (output, class) for streams that never run dry.

    rates maps (output, class) to flit slots per round. A class that shares a VC with a
    lower class takes that class's rate and order. Streams that share an output VC are
    taken as one-flit packets, so ownership never blocks. Returns a list, one map per
    round, of (output, class) to grants.
    """
    pointers = {}
    results = []
    credit = {}
    counts = {}
    for cycle in range(start_phase, start_phase + rounds * ROUND):
        if cycle % ROUND == 0:
            credit = {key: min(value, 511) for key, value in rates.items()}
            counts = {}
            results.append(counts)
        candidates = {}
        for stream in streams:
            cls = vc_class(stream.vc, num_vc)
            in_credit = credit.get((stream.output, cls), 0) > 0
            candidates.setdefault(stream.port, []).append(
                Offer(stream.port, stream.vc, stream.output, cls, stream.slack, in_credit))
        for output, offer in allocate(candidates, pointers).items():
            key = (output, offer.cls)
            counts[key] = counts.get(key, 0) + 1
            if credit.get(key, 0) < ROUND:
                credit[key] = max(0, credit.get(key, 0) - 1)
    return results


# Switch replay

@dataclass
class Expected:
    flit: int
    vc: int
    output: int
    head: bool
    tail: bool
    rx_cycle: int


@dataclass
class InputState:
    in_packet: bool = False
    dropping: bool = False
    output: int = 0


@dataclass
class FaultEvent:
    mask: int
    early: int
    late: int | None
    note: str
    port: int | None = None
    vc: int | None = None


@dataclass
class SwitchModel:
    """Flit-level model of the switch, fed with the rx and tx pins in cycle order."""
    node_id: int
    num_vc: int = NUM_VC
    errors: list = field(default_factory=list)
    faults: list = field(default_factory=list)

    def __post_init__(self):
        self.depth = depth(check_num_vc(self.num_vc))
        self.clear()
        keys = [(p, v) for p in range(NUM_PORTS) for v in range(self.num_vc)]
        self.upstream = {key: self.depth for key in keys}
        self.downstream = {key: self.depth for key in keys}
        self.returned = {key: 0 for key in keys}
        self.accepted = {key: 0 for key in keys}
        self.rx_written = {p: [] for p in range(NUM_PORTS)}
        self.tx_sent = {p: [] for p in range(NUM_PORTS)}
        self.tx_log = {p: [] for p in range(NUM_PORTS)}
        self.spans = {}
        self.dry_since = {}
        self.dry = {}
        self.pending = []
        self.reset_first = None
        self.flushed = False
        self.reset_windows = []
        self.flits_in = 0
        self.flits_out = 0
        self.dropped = 0

    def clear(self):
        self.queues = {(p, v): [] for p in range(NUM_PORTS) for v in range(self.num_vc)}
        self.state = {(p, v): InputState() for p in range(NUM_PORTS) for v in range(self.num_vc)}
        self.owner = {(o, v): None for o in range(NUM_PORTS) for v in range(self.num_vc)}

    def error(self, cycle, message):
        self.errors.append(f"cycle {cycle}: {message}")

    def in_reset(self, cycle):
        return self.reset_first is not None and cycle >= self.reset_first

    def quiet(self, cycle):
        return self.reset_first is not None and cycle > self.reset_first

    # Resets
    def reset_start(self, cycle):
        self.reset_first = cycle
        self.flushed = False

    def advance(self, cycle):
        """Drop everything in the switch once the reset has taken hold."""
        if self.reset_first is not None and cycle > self.reset_first and not self.flushed:
            self.dropped += sum(len(queue) for queue in self.queues.values())
            self.clear()
            self.pending = []
            self.flushed = True

    def reset_end(self, cycle):
        self.advance(cycle)
        self.reset_windows.append((self.reset_first, cycle))
        for key in self.upstream:
            self.upstream[key] = self.depth
            self.downstream[key] = self.depth
            self.returned[key] = 0
            self.accepted[key] = 0
        self.reset_first = None

    def fault(self, kind, port, early, late, note, vc=None):
        event = FaultEvent(fault_bit(kind, port), early, late, note, port, vc)
        self.faults.append(event)
        if late is None:
            self.pending.append(event)
        return event

    # Buffer read side, taken in input VC order
    def read_flit(self, port, vc, flit, cycle):
        decoded = decode(flit)
        state = self.state[(port, vc)]
        if decoded.kind == "single":
            self.fault("SEC", port, cycle, None, "single error", vc)
        elif decoded.kind == "double":
            self.fault("DED", port, cycle, None, "double error", vc)
            self.read_damaged(port, vc, flit, cycle, state)
            return
        data = decoded.data
        head = is_head(data)
        tail = is_tail(data)

        # Take a clean flit inside an open packet
        if state.in_packet:
            if head:
                self.dropped += 1
                self.fault("PKT", port, cycle, None, "head inside a packet", vc)
                return
            state.in_packet = not tail
            self.queues[(port, vc)].append(Expected(flit, vc, state.output, False, tail, cycle))
            return

        # Take a clean body or tail flit while idle or dropping
        if not head:
            self.dropped += 1
            if state.dropping:
                state.dropping = not tail
            else:
                self.fault("PKT", port, cycle, None, "body or tail outside a packet", vc)
            return

        # Take a clean head, which ends any drop
        route = route_field(data, self.node_id)
        if route >= NUM_PORTS:
            self.dropped += 1
            self.fault("PKT", port, cycle, None, f"route value {route}", vc)
            state.dropping = not tail
            return
        state.output = route
        state.in_packet = not tail
        state.dropping = False
        self.queues[(port, vc)].append(Expected(flit, vc, route, True, tail, cycle))

    def read_damaged(self, port, vc, flit, cycle, state):
        """A flit with a double error: its head, tail and route bits are never used."""
        if state.in_packet:
            self.queues[(port, vc)].append(Expected(flit, vc, state.output, False, True, cycle))
        else:
            self.dropped += 1
        state.in_packet = False
        state.dropping = True

    def settle(self, port, vc, cycle):
        """A forwarded flit proves that every earlier flit of its input VC was read."""
        still = []
        for event in self.pending:
            if event.port == port and event.vc == vc:
                event.late = cycle
            else:
                still.append(event)
        self.pending = still

    # Pins
    def rx(self, cycle, port, vc, flit):
        if self.in_reset(cycle):
            return
        self.flits_in += 1
        if vc >= self.num_vc:
            self.fault("LINK", port, cycle, cycle + 2, f"VC tag {vc}")
            self.dropped += 1
            return
        if self.upstream[(port, vc)] == 0:
            self.fault("LINK", port, cycle, cycle + 2, "flit without credit")
            self.dropped += 1
            return
        self.upstream[(port, vc)] -= 1
        self.accepted[(port, vc)] += 1
        self.rx_written[port].append(cycle)
        self.read_flit(port, vc, flit, cycle)

    def rx_credit(self, cycle, port, bits):
        if self.quiet(cycle):
            self.error(cycle, f"input {port} returned credit {bits:x} around reset")
            return
        if self.in_reset(cycle):
            return
        for vc in range(self.num_vc):
            if (bits >> vc) & 1:
                self.returned[(port, vc)] += 1
                self.upstream[(port, vc)] += 1
                if self.returned[(port, vc)] > self.accepted[(port, vc)]:
                    self.error(cycle, f"input {port} VC {vc} returned a credit for a flit it never took")

    def tx_credit(self, cycle, output, bits):
        if self.in_reset(cycle):
            return
        for vc in range(self.num_vc):
            if (bits >> vc) & 1:
                if self.downstream[(output, vc)] >= self.depth:
                    self.fault("CREDIT", output, cycle, cycle + 2, f"credit overflow on VC {vc}")
                else:
                    if self.downstream[(output, vc)] == 0 and (output, vc) in self.dry_since:
                        self.dry.setdefault((output, vc), []).append((self.dry_since.pop((output, vc)), cycle))
                    self.downstream[(output, vc)] += 1

    def tx(self, cycle, output, vc, flit):
        if self.quiet(cycle):
            self.error(cycle, f"output {output} sent a flit around reset")
            return
        if vc >= self.num_vc:
            self.error(cycle, f"output {output} sent VC tag {vc}")
            return
        if self.downstream[(output, vc)] == 0:
            self.error(cycle, f"output {output} VC {vc} sent without credit")
        else:
            self.downstream[(output, vc)] -= 1
            if self.downstream[(output, vc)] == 0:
                self.dry_since[(output, vc)] = cycle
        self.flits_out += 1
        self.tx_sent[output].append(cycle)
        source = self.owner[(output, vc)]
        if source is None:
            matches = [p for p in range(NUM_PORTS)
                       if self.queues[(p, vc)] and self.queues[(p, vc)][0].flit == flit]
            if not matches:
                buried = [(p, k) for p in range(NUM_PORTS) for k, entry in enumerate(self.queues[(p, vc)])
                          if entry.flit == flit]
                if buried:
                    self.error(cycle, f"output {output} VC {vc} sent flit {buried[0][1]} of input {buried[0][0]} out of order")
                else:
                    self.error(cycle, f"output {output} VC {vc} sent a flit that the model does not forward: {flit:032x}")
                return
            source = matches[0]
            if not self.queues[(source, vc)][0].head:
                self.error(cycle, f"output {output} VC {vc} started with a body flit of input {source}")
                return
        else:
            queue = self.queues[(source, vc)]
            if not queue or queue[0].flit != flit:
                self.error(cycle, f"output {output} VC {vc}, owned by input {source}, sent an unexpected flit {flit:032x}")
                return
            if queue[0].head:
                self.error(cycle, f"output {output} VC {vc} took a new head of input {source} before the tail")
                return
        entry = self.queues[(source, vc)].pop(0)
        if entry.output != output:
            self.error(cycle, f"flit of input {source} VC {vc} left on output {output}, model routes it to {entry.output}")
        self.owner[(output, vc)] = None if entry.tail else source
        self.tx_log[output].append((cycle, source, vc))
        self.spans.setdefault((source, vc, output), []).append((entry.rx_cycle, cycle))
        self.settle(source, vc, cycle)

    def finish(self, cycle):
        for (port, vc), queue in self.queues.items():
            if queue:
                self.error(cycle, f"{len(queue)} flits of input {port} VC {vc} never left, first {queue[0].flit:032x}")
        for (port, vc), value in self.upstream.items():
            if value != self.depth:
                self.error(cycle, f"input {port} VC {vc} ended with {value} of {self.depth} upstream credits")


# Grants a round on output 4 with every class streaming, as the bench's rates run sets them
RATE_CASES = {
    3: ({(4, 0): 40, (4, 1): 60, (4, 2): 80, (4, 3): 50}, {(4, 0): 116, (4, 1): 60, (4, 2): 80}),
    4: ({(4, 0): 40, (4, 1): 60, (4, 2): 80, (4, 3): 50}, {(4, 0): 66, (4, 1): 60, (4, 2): 80, (4, 3): 50}),
}


def class_vc(cls, num_vc):
    """First VC of a class, or the highest VC where the class shares one."""
    for vc in range(num_vc):
        if vc_class(vc, num_vc) == cls:
            return vc
    return num_vc - 1


def damaged_case(num_vc, port, route, length, hit, bits, clean, other):
    """Replay one double-error case at node 2 on VC 0, flits in consecutive cycles from cycle 1.

    Flit hit of the damaged packet from port has the given bits flipped. clean lists the lengths of the
    packets behind it on the same VC, for output 1 where the route is not a port, and other then sends a
    one-flit packet to the same output VC. Every forwarded flit is sent on in input order.
    """
    switch = SwitchModel(node_id=2, num_vc=num_vc)
    out = route if route < NUM_PORTS else 1
    damaged = [make_flit(k == 0, k == length - 1, 500, route << 6, 0x100 + k) for k in range(length)]
    for bit in bits:
        damaged[hit] ^= 1 << bit
    assert decode(damaged[hit]).kind == "double"
    later = []
    for number, size in enumerate(clean):
        later += [make_flit(k == 0, k == size - 1, 500, out << 6, 0x200 + 16 * number + k) for k in range(size)]
    lone = make_flit(True, True, 500, out << 6, 0x300)
    arrivals = [(port, flit) for flit in damaged + later] + [(other, lone)]
    for cycle, (source, flit) in enumerate(arrivals, 1):
        switch.rx(cycle, source, 0, flit)
        switch.rx_credit(cycle + 2, source, 1)
    sent = [entry.flit for entry in switch.queues[(port, 0)]]
    for cycle, flit in enumerate(sent + [lone], 40):
        switch.tx(cycle, out, 0, flit)
    switch.finish(60)
    return switch, damaged, later, sent


def self_test(num_vc):
    """Spot checks of the code and the allocation order against the specification."""
    check_num_vc(num_vc)
    print(f"model self-test at NUM_VC {num_vc}, DEPTH {depth(num_vc)}")
    assert DATA_POSITIONS[0] == 3 and DATA_POSITIONS[1] == 5 and DATA_POSITIONS[3] == 7
    assert DATA_POSITIONS[119] == 127 and len(DATA_POSITIONS) == 120
    word = encode(0x123456789ABCDEF0123456789ABCDEF & DATA_MASK)
    assert parity(word) == 0 and decode(word).kind == "clean"
    for bit in range(128):
        result = decode(word ^ (1 << bit))
        assert result.kind == "single" and result.data == word & DATA_MASK, bit
    for bit_a, bit_b in ((0, 1), (5, 127), (120, 126), (119, 118)):
        result = decode(word ^ (1 << bit_a) ^ (1 << bit_b))
        assert result.kind == "double"

    # Check the class table
    table = {3: (0, 1, 2), 4: (0, 1, 2, 3), 5: (0, 1, 2, 3, 3), 6: (0, 1, 2, 2, 3, 3)}
    assert tuple(vc_class(vc, num_vc) for vc in range(num_vc)) == table[num_vc]
    assert reset_value(0x004, 9, num_vc) == 0x009 | (num_vc << 8)

    # Check round-robin and second offers
    pointers = {}
    offers = {p: [Offer(p, 0, 3, 0, 100, True)] for p in range(3)}
    order = [allocate(offers, pointers)[3].port for _ in range(6)]
    assert order == [0, 1, 2, 0, 1, 2], order
    rounds = saturated_rounds(
        [Stream(1, 0, 4), Stream(0, 1, 4), Stream(0, 2, 5)],
        {(4, 0): 192, (4, 1): 64, (5, 2): 64}, 2, num_vc)
    assert rounds[1] == {(4, 0): 192, (4, 1): 64, (5, 2): 192}, rounds[1]

    # Check per-class rates with every class streaming into output 4
    if num_vc in RATE_CASES:
        rates, expected = RATE_CASES[num_vc]
        streams = [Stream(3 - cls, class_vc(cls, num_vc), 4) for cls in range(NUM_CLASSES)]
        rounds = saturated_rounds(streams, rates, 2, num_vc)
        assert rounds[1] == expected, rounds[1]

    # Check cases A, B and C of the double-error containment
    switch, damaged, later, sent = damaged_case(num_vc, 3, 0, 2, 1, (118, 20), [1, 3], 2)
    assert not is_head(damaged[1]) and not is_tail(damaged[1])
    assert not switch.errors, switch.errors
    assert sent == damaged + later
    assert [source for _, source, _ in switch.tx_log[0]] == [3] * 6 + [2], switch.tx_log[0]
    assert [event.mask for event in switch.faults] == [fault_bit("DED", 3)], switch.faults
    for route in (1, 6, 7):
        switch, damaged, later, sent = damaged_case(num_vc, 5, route, 1, 0, (118, 20), [1, 1, 1, 1], 0)
        assert is_head(damaged[0]) and not is_tail(damaged[0])
        assert not switch.errors, switch.errors
        assert sent == later
        assert [source for _, source, _ in switch.tx_log[1]] == [5] * 4 + [0], switch.tx_log[1]
        assert [event.mask for event in switch.faults] == [fault_bit("DED", 5)], switch.faults
    switch, damaged, later, sent = damaged_case(num_vc, 2, 2, 4, 1, (119, 20), [2], 4)
    assert is_head(damaged[1]) and not is_tail(damaged[1])
    assert not switch.errors, switch.errors
    assert sent == damaged[:2] + later
    assert [source for _, source, _ in switch.tx_log[2]] == [2] * 4 + [4], switch.tx_log[2]
    assert switch.dropped == 2 and [event.mask for event in switch.faults] == [fault_bit("DED", 2)], switch.faults

    # Check the drop rows of the framing table on one VC
    switch = SwitchModel(node_id=2, num_vc=num_vc)
    flits = [make_flit(True, False, 500, 3 << 6, 1), make_flit(False, False, payload=2),
             make_flit(False, False, payload=3), make_flit(False, True, payload=4),
             make_flit(True, False, 500, 7 << 6, 5), make_flit(False, True, payload=6),
             make_flit(False, True, payload=7), make_flit(True, True, 500, 3 << 6, 8)]
    flits[0] ^= (1 << 5) | (1 << 40)
    flits[2] ^= (1 << 9) | (1 << 41)
    for cycle, flit in enumerate(flits):
        switch.rx(cycle, 1, 0, flit)
    assert [entry.flit for entry in switch.queues[(1, 0)]] == [flits[7]]
    assert [event.mask for event in switch.faults] == [fault_bit(kind, 1) for kind in ("DED", "DED", "PKT", "PKT")]
    print("model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--num-vc", type=int, default=NUM_VC, help=f"VCs a link (default {NUM_VC})")
    args = parser.parse_args()
    self_test(args.num_vc)


if __name__ == "__main__":
    main()
