"""Reference model of the foe block as seen at its ports.

The receive model works at frame level with an ideal readout, which delivers
a job at the moment it is queued.  Where the block's timing can move a
delivery point (buffer pressure, timeout sweep), the model records how far
the ideal case stays from the threshold, and the testbench checks those
datagrams by host-side reassembly instead of by fixed delivery points.
"""

GRANULES = 256
GRANULE_BYTES = 128
MIN_FRAME = 60
MAX_FRAME = 1518
PRESSURE_GRANULES = 24
CONTEXT_GRANULE_CAP = 128
PARTIAL_BYTES = 16384
MAX_DATAGRAM = 65507
REORDER_CONTEXTS = 8
TEMPLATES = 64

STATUS_COMPLETE = 0
STATUS_UNFRAGMENTED = 1
STATUS_NON_IPV4 = 2
STATUS_PARTIAL_16K = 3
STATUS_PARTIAL_PRESSURE = 4
STATUS_TIMEOUT = 5

ID_VALUE = 0x464F0100

# frame faults injected on the stream, not in the bytes
FAULT_TUSER = 0x01
FAULT_KEEP_HOLE = 0x02
FAULT_KEEP_NONLAST = 0x04
FAULT_KEEP_EMPTY = 0x08

COUNTERS = [
    ("RX_FRAMES", 0x100),
    ("RX_DELIVERIES", 0x104),
    ("RX_DROP_MALFORMED", 0x108),
    ("RX_DROP_NO_BUFFER", 0x10C),
    ("RX_DROP_NO_ENTRY", 0x110),
    ("RX_DROP_DUPLICATE", 0x114),
    ("RX_DROP_NO_CONTEXT", 0x118),
    ("RX_TIMEOUTS", 0x11C),
    ("TX_DATAGRAMS", 0x120),
    ("TX_FRAMES", 0x124),
    ("TX_REJECTED", 0x128),
    ("TX_LENGTH_ERRORS", 0x12C),
]
COUNTER_ADDRESS = dict(COUNTERS)


def pattern(seed, index):
    x = (seed * 0x9E3779B1 + index * 0x85EBCA6B) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    return x & 0xFF


def pattern_bytes(seed, start, count):
    return bytes(pattern(seed, start + i) for i in range(count))


def pad_seed(seed):
    return seed ^ 0x5A5A5A5A


def ones_sum(data, initial=0):
    total = initial
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1] << 8
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    blank = bytearray(header)
    blank[10] = 0
    blank[11] = 0
    return (~ones_sum(blank)) & 0xFFFF


def ethernet_header(destination=0x020000000001, source=0x020000000002,
                    ethertype=0x0800, vlan=None):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    if vlan is not None:
        header += (0x8100).to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(source, destination, ident, protocol, payload_bytes,
                offset_bytes=0, mf=0, df=0, ttl=64, tos=0, options=b"",
                total_length=None, version=4, ihl=None, checksum=None):
    assert len(options) % 4 == 0
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 20 + len(options) + payload_bytes
    flags = (df << 14) | (mf << 13) | ((offset_bytes // 8) & 0x1FFF)
    header = bytearray()
    header += bytes([(version << 4) | (ihl & 0xF), tos])
    header += (total_length & 0xFFFF).to_bytes(2, "big")
    header += ident.to_bytes(2, "big")
    header += flags.to_bytes(2, "big")
    header += bytes([ttl, protocol, 0, 0])
    header += source.to_bytes(4, "big")
    header += destination.to_bytes(4, "big")
    header += options
    value = ipv4_checksum(header) if checksum is None else checksum
    header[10] = value >> 8
    header[11] = value & 0xFF
    return bytes(header)


class Frame:
    """One frame offered by the MAC: explicit header bytes, then payload
    bytes from pattern(seed, offset + i), then Ethernet padding."""

    def __init__(self, header, seed, offset, payload_bytes, pad_bytes=0,
                 faults=0, datagram=None, idle_before=0, note=""):
        self.header = bytes(header)
        self.seed = seed
        self.offset = offset
        self.payload_bytes = payload_bytes
        self.pad_bytes = pad_bytes
        self.faults = faults
        self.datagram = datagram
        self.idle_before = idle_before
        self.note = note
        self.index = None
        self.optional = False
        self.outcome = None
        self.exact_bytes = 0
        self.granules = 0
        self.flow = None

    def wire(self):
        return (self.header + pattern_bytes(self.seed, self.offset, self.payload_bytes)
                + pattern_bytes(pad_seed(self.seed), 0, self.pad_bytes))

    def length(self):
        return len(self.header) + self.payload_bytes + self.pad_bytes

    def beats(self):
        return (self.length() + 31) // 32


def parse_frame(data, faults=0):
    """Classify a received frame.  Returns a dict with 'kind' one of
    'malformed', 'non_ipv4', 'unfragmented', 'fragment'."""
    length = len(data)
    result = {"kind": "malformed", "stored": 0}
    if faults or length < MIN_FRAME or length > MAX_FRAME:
        return result
    ethertype = (data[12] << 8) | data[13]
    l2 = 14
    vlan = False
    if ethertype == 0x8100:
        ethertype = (data[16] << 8) | data[17]
        l2 = 18
        vlan = True
    if ethertype != 0x0800:
        return {"kind": "non_ipv4", "stored": length}
    if length < l2 + 20:
        return result
    version = data[l2] >> 4
    ihl = data[l2] & 0xF
    if version != 4 or ihl < 5 or length < l2 + ihl * 4:
        return result
    header = data[l2:l2 + ihl * 4]
    if ones_sum(header) != 0xFFFF:
        return result
    total_length = (header[2] << 8) | header[3]
    if total_length < ihl * 4 or total_length > length - l2:
        return result
    payload = total_length - ihl * 4
    flags = (header[6] << 8) | header[7]
    mf = (flags >> 13) & 1
    offset = (flags & 0x1FFF) * 8
    if offset + payload > 65535:
        return result
    if mf and (payload == 0 or payload % 8):
        return result
    if offset and payload == 0:
        return result
    key = (int.from_bytes(header[12:16], "big"), int.from_bytes(header[16:20], "big"),
           (header[4] << 8) | header[5], header[9])
    kind = "fragment" if (mf or offset) else "unfragmented"
    return {"kind": kind, "stored": l2 + total_length, "l2": l2, "vlan": vlan,
            "ihl": ihl, "payload": payload, "offset": offset, "mf": mf,
            "key": key, "payload_start": l2 + ihl * 4}


def flow_sets(key):
    """Candidate sets of a key: way 0 folds the eleven key bytes, way 1
    rotates byte i left by i mod 8 bits before folding."""
    source, destination, ident, protocol = key
    value = (source << 56) | (destination << 24) | (ident << 8) | protocol
    set0 = 0
    set1 = 0
    for i in range(11):
        byte = (value >> (8 * i)) & 0xFF
        turn = i % 8
        set0 ^= byte
        set1 ^= ((byte << turn) | (byte >> (8 - turn))) & 0xFF
    return set0, set1


def flow_index(way, table_set):
    return (way << 8) | table_set


def granules_for(stored):
    return max(1, (stored + GRANULE_BYTES - 1) // GRANULE_BYTES)


class Piece:
    def __init__(self, frame, offset, length, granules, last):
        self.frame = frame
        self.offset = offset
        self.length = length
        self.granules = granules
        self.last = last


class Context:
    def __init__(self, key, piece):
        self.key = key
        self.start = piece.offset
        self.end = piece.offset + piece.length
        self.pieces = [piece]
        self.last = piece.last
        self.granules = piece.granules


class Entry:
    def __init__(self, key, uncertain=False, flow=None):
        self.key = key
        self.next_offset = 0
        self.chain = []
        self.uncertain = uncertain
        self.flow = flow

    def pending_bytes(self):
        return sum(p.length for p in self.chain)

    def chain_granules(self):
        return sum(p.granules for p in self.chain)


class Delivery:
    def __init__(self, status, key, offset, pieces, frame=None, trigger=None):
        self.status = status
        self.key = key
        self.offset = offset
        self.pieces = pieces
        self.frame = frame
        self.trigger = trigger

    def payload_bytes(self):
        return sum(p.length for p in self.pieces)


class RxModel:
    def __init__(self, contexts=REORDER_CONTEXTS):
        self.context_limit = contexts
        self.reset()

    def reset(self):
        self.entries = {}
        self.slots = {}
        self.table_known = True
        self.contexts = []
        self.deliveries = []
        self.counters = {name: 0 for name, _ in COUNTERS if name.startswith("RX")}
        self.timeouts_uncertain = 0
        self.min_free = {}
        self.ambiguous = []

    # accounting
    def context_granules(self):
        return sum(c.granules for c in self.contexts)

    def held_granules(self):
        return (sum(e.chain_granules() for e in self.entries.values())
                + self.context_granules())

    def free_granules(self):
        return GRANULES - self.held_granules()

    def contexts_in_use(self):
        return len(self.contexts)

    def _deliver(self, status, key, pieces, trigger):
        delivery = Delivery(status, key, pieces[0].offset, list(pieces), trigger=trigger)
        self.deliveries.append(delivery)
        self.counters["RX_DELIVERIES"] += 1
        return delivery

    def _note_free(self, key, free, kind):
        # distance of one decision from the 12-granule threshold
        distances = self.min_free.setdefault(key, {"pressure": 1000.0, "reserve": 1000.0})
        distances[kind] = min(distances[kind], abs(free - (PRESSURE_GRANULES - 0.5)))

    def receive(self, frame):
        """Process one frame in arrival order.  Returns the outcome name."""
        self.counters["RX_FRAMES"] += 1
        info = parse_frame(frame.wire(), frame.faults)
        kind = info["kind"]
        if kind == "malformed":
            self.counters["RX_DROP_MALFORMED"] += 1
            frame.outcome = "malformed"
            return frame.outcome
        frame.granules = granules_for(info["stored"])
        if kind in ("non_ipv4", "unfragmented"):
            status = STATUS_NON_IPV4 if kind == "non_ipv4" else STATUS_UNFRAGMENTED
            frame.exact_bytes = info["stored"]
            delivery = Delivery(status, None, 0, [], frame=frame, trigger=frame.index)
            self.deliveries.append(delivery)
            self.counters["RX_DELIVERIES"] += 1
            frame.outcome = "deliver"
            return frame.outcome
        return self._fragment(frame, info)

    def _drop(self, frame, counter, outcome):
        self.counters[counter] += 1
        frame.outcome = outcome
        return outcome

    # table ways: a slot holds the key of its datagram, or MAYBE where an
    # entry may or may not have been taken
    MAYBE = "maybe"

    def _place(self, key):
        """Flow index of a new datagram, None where the model cannot tell,
        or "full" when both candidate entries are taken."""
        if not self.table_known:
            return None
        set0, set1 = flow_sets(key)
        first = self.slots.get((0, set0))
        second = self.slots.get((1, set1))
        if first is None:
            return flow_index(0, set0)
        if first is self.MAYBE or second is self.MAYBE:
            self.table_known = False
            return None
        if second is None:
            return flow_index(1, set1)
        return "full"

    def _hold_slot(self, entry, holder):
        if entry.flow is None or not self.table_known:
            return
        slot = (entry.flow >> 8, entry.flow & 0xFF)
        if holder is None:
            self.slots.pop(slot, None)
        else:
            self.slots[slot] = holder

    def _settle_entry(self, entry):
        if entry.uncertain:
            entry.uncertain = False
            self._hold_slot(entry, entry.key)

    def _fragment(self, frame, info):
        frame.flow = None
        key = info["key"]
        piece = Piece(frame, info["offset"], info["payload"], frame.granules,
                      info["mf"] == 0)
        entry = self.entries.get(key)
        if entry is None:
            flow = self._place(key)
            if flow == "full":
                return self._drop(frame, "RX_DROP_NO_ENTRY", "no_entry")
            entry = Entry(key, flow=flow)
            self.entries[key] = entry
            self._hold_slot(entry, key)
        frame.flow = entry.flow
        flow_contexts = [c for c in self.contexts if c.key == key]
        start = piece.offset
        end = piece.offset + piece.length

        if start < entry.next_offset:
            return self._drop(frame, "RX_DROP_DUPLICATE", "duplicate")

        for c in flow_contexts:
            if start < c.end and end > c.start:
                return self._drop(frame, "RX_DROP_DUPLICATE", "duplicate")

        if start > entry.next_offset:
            before = next((c for c in flow_contexts if c.end == start), None)
            after = next((c for c in flow_contexts if c.start == end), None)
            free_after = self.free_granules() - piece.granules
            self._note_free(key, free_after, "reserve")
            if self.context_granules() + piece.granules > CONTEXT_GRANULE_CAP \
                    or free_after < PRESSURE_GRANULES:
                self._uncertain_allocation(entry)
                return self._drop(frame, "RX_DROP_NO_CONTEXT", "no_context")
            if before is None and after is None:
                if len(self.contexts) >= self.context_limit:
                    self._uncertain_allocation(entry)
                    return self._drop(frame, "RX_DROP_NO_CONTEXT", "no_context")
                self.contexts.append(Context(key, piece))
            elif before is not None and after is not None:
                before.pieces += [piece] + after.pieces
                before.end = after.end
                before.last = after.last
                before.granules += piece.granules + after.granules
                self.contexts.remove(after)
            elif before is not None:
                before.pieces.append(piece)
                before.end = end
                before.last = piece.last
                before.granules += piece.granules
            else:
                after.pieces.insert(0, piece)
                after.start = start
                after.granules += piece.granules
            frame.outcome = "parked"
            self._settle_entry(entry)
            return frame.outcome

        self._settle_entry(entry)
        entry.chain.append(piece)
        entry.next_offset = end
        complete = piece.last
        merged = next((c for c in flow_contexts if c.start == entry.next_offset), None)
        if merged is not None and not complete:
            entry.chain += merged.pieces
            entry.next_offset = merged.end
            complete = merged.last
            self.contexts.remove(merged)
        frame.outcome = "linked"
        if complete:
            self._deliver(STATUS_COMPLETE, key, entry.chain, frame.index)
            for c in [c for c in self.contexts if c.key == key]:
                self.ambiguous.append(("context left behind the last fragment", frame.index))
                self.contexts.remove(c)
            self._hold_slot(entry, None)
            del self.entries[key]
            frame.outcome = "complete"
            return frame.outcome
        if entry.pending_bytes() >= PARTIAL_BYTES:
            self._deliver(STATUS_PARTIAL_16K, key, entry.chain, frame.index)
            entry.chain = []
            return frame.outcome
        free = self.free_granules()
        self._note_free(key, free, "pressure")
        if free < PRESSURE_GRANULES:
            self._deliver(STATUS_PARTIAL_PRESSURE, key, entry.chain, frame.index)
            entry.chain = []
        return frame.outcome

    def _uncertain_allocation(self, entry):
        # a miss whose fragment is dropped may or may not leave an entry
        if not entry.chain and entry.next_offset == 0 and \
                not any(c.key == entry.key for c in self.contexts):
            entry.uncertain = True
            self._hold_slot(entry, self.MAYBE)

    def _time_out(self, key):
        # one flow times out, and its chain leaves as a timeout piece
        entry = self.entries.pop(key)
        if entry.uncertain:
            self.timeouts_uncertain += 1
        else:
            self.counters["RX_TIMEOUTS"] += 1
        if entry.chain:
            self._deliver(STATUS_TIMEOUT, key, entry.chain, None)
        return entry

    def expire(self, keys):
        """The flows of these keys time out and no other (the bench waits past
        their timeouts and not past any other flow's)."""
        for key in keys:
            self._hold_slot(self._time_out(key), None)
            self.contexts = [c for c in self.contexts if c.key != key]

    def expire_all(self):
        """Every open flow times out (the bench waits past the timeout)."""
        for key in list(self.entries):
            self._time_out(key)
        self.contexts = []
        self.slots = {}
        self.table_known = True


# transmit

def template_layout(template):
    l2 = 18 if ((template[12] << 8) | template[13]) == 0x8100 else 14
    ihl = template[l2] & 0xF
    return l2, ihl, l2 + ihl * 4 + 8


class TxDescriptor:
    def __init__(self, template, length, mss, ident, udp_checksum):
        self.template = template
        self.length = length
        self.mss = mss
        self.ident = ident
        self.udp_checksum = udp_checksum

    def word(self):
        return ((self.template & 0x3F) | ((self.length & 0xFFFF) << 8)
                | ((self.mss & 0xFFFF) << 24) | ((self.ident & 0xFFFF) << 40)
                | ((self.udp_checksum & 0xFFFF) << 56))


class TxFrame:
    def __init__(self, header, data_offset, data_bytes):
        self.header = bytes(header)
        self.data_offset = data_offset
        self.data_bytes = data_bytes

    def length(self):
        return len(self.header) + self.data_bytes


def tx_rejected(template, descriptor):
    l2, ihl, header_bytes = template_layout(template)
    return (descriptor.length == 0 or ihl < 5 or descriptor.length > 65535 - ihl * 4 - 8
            or descriptor.mss % 8 != 0 or descriptor.mss < 16
            or l2 + ihl * 4 + descriptor.mss > MAX_FRAME
            or header_bytes > 64)


def tx_segment(template, descriptor):
    """Frames for one accepted datagram, as headers plus data ranges."""
    l2, ihl, header_bytes = template_layout(template)
    ip_start = l2
    udp_start = l2 + ihl * 4
    base = bytearray(template[:udp_start])
    udp = bytearray(template[udp_start:udp_start + 8])
    udp[4:6] = ((8 + descriptor.length) & 0xFFFF).to_bytes(2, "big")
    udp[6:8] = descriptor.udp_checksum.to_bytes(2, "big")
    frames = []
    mss = descriptor.mss
    if 8 + descriptor.length <= mss:
        pieces = [(0, descriptor.length, 0, 0)]
    else:
        pieces = [(0, mss - 8, 0, 1)]
        position = mss - 8
        k = 1
        while position < descriptor.length:
            count = min(mss, descriptor.length - position)
            more = 1 if position + count < descriptor.length else 0
            pieces.append((position, count, k * mss, more))
            position += count
            k += 1
    for index, (position, count, ip_offset, more) in enumerate(pieces):
        header = bytearray(base)
        ip_payload = count + (8 if index == 0 else 0)
        total = ihl * 4 + ip_payload
        header[ip_start + 2:ip_start + 4] = total.to_bytes(2, "big")
        header[ip_start + 4:ip_start + 6] = descriptor.ident.to_bytes(2, "big")
        flags = (more << 13) | (ip_offset // 8)
        header[ip_start + 6:ip_start + 8] = flags.to_bytes(2, "big")
        value = ipv4_checksum(header[ip_start:udp_start])
        header[ip_start + 10] = value >> 8
        header[ip_start + 11] = value & 0xFF
        if index == 0:
            header += udp
        frames.append(TxFrame(header, position, count))
    return frames


class TxModel:
    def __init__(self):
        self.reset()

    def reset(self):
        # template memory keeps its content through a core reset
        if not hasattr(self, "templates"):
            self.templates = [bytes(64) for _ in range(TEMPLATES)]
        self.valid = 0
        self.counters = {name: 0 for name, _ in COUNTERS if name.startswith("TX")}

    def datagram(self, descriptor, sent_bytes):
        template = self.templates[descriptor.template]
        if tx_rejected(template, descriptor):
            self.counters["TX_REJECTED"] += 1
            return None
        if sent_bytes != descriptor.length:
            self.counters["TX_LENGTH_ERRORS"] += 1
        frames = tx_segment(template, descriptor)
        self.counters["TX_DATAGRAMS"] += 1
        self.counters["TX_FRAMES"] += len(frames)
        return frames


# registers

REGISTERS = {
    0x000: ("ID", "ro", ID_VALUE, 0xFFFFFFFF),
    0x004: ("TIMER_TICK", "rw", 1024, 0x0000FFFF),
    0x008: ("TIMEOUT", "rw", 200, 0x000000FF),
    0x00C: ("TEMPLATE_VALID_LO", "rw", 0, 0xFFFFFFFF),
    0x010: ("TEMPLATE_VALID_HI", "rw", 0, 0xFFFFFFFF),
    0x014: ("TEMPLATE_CONTROL", "control", 0, 0x8000003F),
    0x018: ("FREE_GRANULES", "ro", GRANULES, 0x1FF),
    0x01C: ("CONTEXTS_IN_USE", "ro", 0, 0x1F),
}
for _word in range(16):
    REGISTERS[0x040 + 4 * _word] = ("TEMPLATE_DATA%d" % _word, "rw", 0, 0xFFFFFFFF)
for _name, _address in COUNTERS:
    REGISTERS[_address] = (_name, "counter", 0, 0xFFFFFFFF)


class RegisterModel:
    """APB view of the configuration registers.  Status registers and
    counters are read from the receive and transmit models."""

    def __init__(self, rx, tx):
        self.rx = rx
        self.tx = tx
        self.reset_core()

    def reset_core(self):
        self.values = {a: r[2] for a, r in REGISTERS.items() if r[1] == "rw"}
        self.control_index = 0
        self.staging = bytearray(64)
        self.counter_base = {name: 0 for name, _ in COUNTERS}
        self.tx.valid = 0

    def counter(self, name):
        model = self.rx if name.startswith("RX") else self.tx
        return (model.counters[name] - self.counter_base[name]) & 0xFFFFFFFF

    def write(self, address, data):
        """Returns True when the access completes with pslverr."""
        address &= 0xFFC
        entry = REGISTERS.get(address)
        if entry is None or entry[1] == "ro":
            return True
        name, kind, _, mask = entry
        if kind == "counter":
            model = self.rx if name.startswith("RX") else self.tx
            self.counter_base[name] = model.counters[name]
            return False
        if kind == "control":
            self.control_index = data & 0x3F
            if data & 0x100:
                self.tx.templates[self.control_index] = bytes(self.staging)
            elif data & 0x200:
                self.staging = bytearray(self.tx.templates[self.control_index])
                for w in range(16):
                    self.values[0x040 + 4 * w] = int.from_bytes(self.staging[4 * w:4 * w + 4], "little")
            return False
        self.values[address] = data & mask
        if 0x040 <= address <= 0x07C:
            w = (address - 0x040) // 4
            self.staging[4 * w:4 * w + 4] = (data & 0xFFFFFFFF).to_bytes(4, "little")
        if address == 0x00C:
            self.tx.valid = (self.tx.valid & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        if address == 0x010:
            self.tx.valid = (self.tx.valid & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
        return False

    def read(self, address):
        """Returns (pslverr, data)."""
        address &= 0xFFC
        entry = REGISTERS.get(address)
        if entry is None:
            return True, 0
        name, kind, reset, mask = entry
        if name == "ID":
            return False, ID_VALUE
        if name == "FREE_GRANULES":
            return False, self.rx.free_granules()
        if name == "CONTEXTS_IN_USE":
            return False, self.rx.contexts_in_use()
        if kind == "counter":
            return False, self.counter(name)
        if kind == "control":
            return False, self.control_index
        return False, self.values[address]
