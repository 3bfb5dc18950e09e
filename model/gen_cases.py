#!/usr/bin/env python3

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import foe_ref as ref  # noqa: E402

MAGIC = 0xF0E0CA5E

TAG_HEAD = 0x00
TAG_FRAME = 0x01
TAG_DGRAM = 0x02
TAG_TXD = 0x03
TAG_TXF = 0x04
TAG_CMD = 0x05
TAG_END = 0x7F

OP = {
    "SEND_RX": 0x01, "SEND_TX": 0x02, "APB_WRITE": 0x03, "APB_READ": 0x04,
    "APB_POLL": 0x05, "WAIT_CYCLES": 0x06, "WAIT_IDLE": 0x07, "HOST_READY": 0x08,
    "MAC_TX_READY": 0x09, "CORE_RESET_ASSERT": 0x0A, "CORE_RESET_RELEASE": 0x0B,
    "CORE_RESET_PULSE": 0x0C, "APB_RESET_ASSERT": 0x0D, "APB_RESET_RELEASE": 0x0E,
    "CHECKPOINT": 0x0F, "WINDOW_START": 0x10, "FIGURES": 0x12,
    "EXPECT_QUIET": 0x13, "WAIT_DELIVERIES": 0x14, "WAIT_APB": 0x15, "END": 0x16,
    "WAIT_SENT": 0x17, "WAIT_RX_BEAT": 0x18,
    "WAIT_DMA_RX_MID": 0x1A, "WAIT_MAC_TX_MID": 0x1B, "MIN_COMPLETE": 0x1C,
    "SNAPSHOT": 0x1D, "RX_STALL_CHECK": 0x1E, "SCAN_APB_RESET": 0x1F,
    "WAIT_APB_ACCESS": 0x20, "SEND_RX_REPEAT": 0x21, "TX_PACE_CHECK": 0x22,
}

# apb command flags
EXPECT_ERROR = 0x100
ALLOW_ERROR = 0x200
NO_WAIT = 0x400
AFTER_CORE_RELEASE = 0x800

# apb read modes
READ_EXACT = 0
READ_RANGE = 1
READ_EITHER = 2
READ_BENCH = 3
READ_LIVE = 4
READ_ANY = 5

# bench counts for READ_BENCH and READ_LIVE
COUNT_DELIVERIES = 1
COUNT_RX_FRAMES = 2
COUNT_TX_FRAMES = 3

# ready modes
READY_ALWAYS = 0
READY_NEVER = 1
READY_RANDOM = 2

# datagram flags
DG_MUST_COMPLETE = 0x01
DG_EXACT = 0x02
DG_ALLOW_PRESSURE = 0x04
DG_ALLOW_TIMEOUT = 0x08

QUIET = 200
LOAD_DATAGRAMS = 40
WAIT_LIMIT = 400000

TIMER_TICK = 0x004
TIMEOUT = 0x008
VALID_LO = 0x00C
VALID_HI = 0x010
CONTROL = 0x014
FREE_GRANULES = 0x018
CONTEXTS_IN_USE = 0x01C
TEMPLATE_DATA = 0x040


def words_of(data):
    padded = bytes(data) + bytes((-len(data)) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


class RxDatagram:
    def __init__(self, case, length, source, destination, ident, protocol=17,
                 vlan=None, first_options=b"", options=b"", ttl=64, seed=None):
        self.case = case
        self.index = len(case.datagrams)
        case.datagrams.append(self)
        self.length = length
        self.key = (source, destination, ident, protocol)
        self.vlan = vlan
        self.first_options = first_options
        self.options = options
        self.ttl = ttl
        self.seed = case.new_seed() if seed is None else seed
        previous = case.keys.get(self.key)
        self.previous = previous.index if previous is not None else None
        self.frames = []
        self.uncertain = False
        self.abandoned = False
        self.complete_checkpoint = None

    def fragment(self, offset, length=None, mf=None, ttl=None, options=None, idle=0,
                 df=0, tos=0):
        if length is None:
            length = self.length - offset
        if mf is None:
            mf = 1 if offset + length < self.length else 0
        if options is None:
            options = self.first_options if offset == 0 else self.options
        source, destination, ident, protocol = self.key
        header = ref.ethernet_header(vlan=self.vlan) + ref.ipv4_header(
            source, destination, ident, protocol, length, offset, mf,
            df=df, ttl=self.ttl if ttl is None else ttl, tos=tos, options=options)
        pad = max(0, ref.MIN_FRAME - len(header) - length)
        frame = ref.Frame(header, self.seed, offset, length, pad, datagram=self,
                          idle_before=idle)
        return frame

    def split(self, size, order=None):
        offsets = list(range(0, self.length, size))
        frames = [self.fragment(o, min(size, self.length - o)) for o in offsets]
        if order is not None:
            frames = [frames[i] for i in order]
        return frames


class Case:
    def __init__(self, name, contexts, seed=1):
        self.name = name
        self.rx = ref.RxModel(contexts)
        self.txm = ref.TxModel()
        self.regs = ref.RegisterModel(self.rx, self.txm)
        self.frames = []
        self.datagrams = []
        self.txds = []
        self.txfs = []
        self.commands = []
        self.random = random.Random(seed)
        self.seed_counter = 0x1000 + seed * 0x10000 + sum(name.encode())
        self.keys = {}
        self.uncertain = False
        self.slack = 40
        self.checkpoints = 0
        self.delivered_marked = 0
        self.pressure_distance = {}
        self.exact_counters = True
        self.next_ident = 0x100
        self.watchdog = 2000000
        self.most_open = 0

    # seeds and identifications
    def new_seed(self):
        self.seed_counter = (self.seed_counter * 1103515245 + 12345) & 0xFFFFFFFF
        return self.seed_counter

    def ident(self):
        self.next_ident = (self.next_ident + 0x1F1) & 0xFFFF
        return self.next_ident

    def cmd(self, name, *args, flags=0):
        self.commands.append([OP[name] | flags] + [a & 0xFFFFFFFF for a in args])

    def datagram(self, length, source=0x0A000001, destination=0x0A000002, ident=None, **kw):
        if ident is None:
            ident = self.ident()
        dg = RxDatagram(self, length, source, destination, ident, **kw)
        if dg.key in self.keys and not kw.get("reuse_ok"):
            previous = self.keys[dg.key]
            assert previous.abandoned or previous.closed, "key reused while open"
        dg.closed = False
        self.keys[dg.key] = dg
        return dg

    def unfragmented(self, payload, vlan=None, options=b"", protocol=17, pad_to=60,
                     source=0x0A000101, destination=0x0A000102, idle=0, df=0, ttl=64):
        header = ref.ethernet_header(vlan=vlan) + ref.ipv4_header(
            source, destination, self.ident(), protocol, payload, options=options,
            df=df, ttl=ttl)
        pad = max(0, pad_to - len(header) - payload)
        return ref.Frame(header, self.new_seed(), 0, payload, pad, idle_before=idle)

    def non_ipv4(self, length, ethertype=0x0806, vlan=None, idle=0):
        header = ref.ethernet_header(ethertype=ethertype, vlan=vlan)
        return ref.Frame(header, self.new_seed(), 0, length - len(header), 0,
                         idle_before=idle)

    def raw(self, header, payload, pad=0, faults=0, idle=0):
        return ref.Frame(header, self.new_seed(), 0, payload, pad, faults=faults,
                         idle_before=idle)

    # receive
    def send(self, frames, idle=None, slack=None):
        if not frames:
            return
        first = len(self.frames)
        for n, frame in enumerate(frames):
            if frame.index is not None:
                frame = copy.copy(frame)
                frame.outcome = None
                frame.optional = False
            if idle is not None:
                frame.idle_before = idle
            if frame.datagram is not None and frame.datagram.closed:
                frame = self._late_fragment(frame)
            frame.index = len(self.frames)
            self.frames.append(frame)
            if self.uncertain:
                # drops that the model cannot place leave the table unknown until a flush
                self.rx.table_known = False
                frame.optional = True
                if frame.datagram is not None:
                    frame.datagram.uncertain = True
            if frame.datagram is not None:
                frame.datagram.frames.append(frame)
            self.rx.receive(frame)
            self.most_open = max(self.most_open, len(self.rx.entries))
            if frame.datagram is not None:
                self._note_pressure(slack)
                if frame.outcome == "complete":
                    frame.datagram.closed = True
        assert not self.rx.ambiguous, self.rx.ambiguous
        self.cmd("SEND_RX", first, len(frames))

    def send_repeated(self, frames, times):
        # dropped frames offered many times over from one record each
        first = len(self.frames)
        for frame in frames:
            frame.index = len(self.frames)
            self.frames.append(frame)
            for _ in range(times):
                assert self.rx.receive(frame) == "malformed"
        self.cmd("SEND_RX_REPEAT", first, len(frames), times)

    def _late_fragment(self, frame):
        # a fragment after its datagram closed opens a new datagram of the same key;
        # the gap lets the closing delivery leave before the bench maps the key anew
        old = frame.datagram
        source, destination, ident, protocol = old.key
        late = RxDatagram(self, old.length, source, destination, ident, protocol,
                          vlan=old.vlan, first_options=old.first_options, options=old.options,
                          ttl=old.ttl, seed=old.seed)
        late.closed = False
        self.keys[late.key] = late
        frame = copy.copy(frame)
        frame.datagram = late
        if not old.abandoned:
            frame.idle_before = max(frame.idle_before, 3 * old.length // 32 + 400)
        return frame

    def _note_pressure(self, slack):
        # a decision within the slack of the threshold may go either way in the block
        slack = self.slack if slack is None else slack
        for key, distances in list(self.rx.min_free.items()):
            dg = self.keys.get(key)
            if dg is None:
                continue
            margin = distances["pressure"] - slack
            self.pressure_distance[dg] = min(self.pressure_distance.get(dg, 1000), margin)
            if distances["reserve"] <= slack:
                dg.uncertain = True
        self.rx.min_free.clear()

    # transmit
    def tx(self, template, length, mss, sent=None, ident=None, udp_checksum=None,
           alternative=None, seed=None):
        if sent is None:
            sent = length
        if ident is None:
            ident = self.ident()
        if udp_checksum is None:
            udp_checksum = self.random.randrange(0x10000)
        descriptor = ref.TxDescriptor(template, length, mss, ident, udp_checksum)
        frames = self.txm.datagram(descriptor, sent)
        alt_frames = None
        if alternative is not None and frames is not None:
            alt_frames = ref.tx_segment(alternative, descriptor)
            assert len(alt_frames) == len(frames)
        index = len(self.txds)
        record = {"descriptor": descriptor, "sent": sent,
                  "seed": self.new_seed() if seed is None else seed,
                  "frames": len(frames) if frames else 0, "rejected": frames is None,
                  "first": len(self.txfs) if frames else 0xFFFFFFFF,
                  "alternative": alt_frames is not None}
        self.txds.append(record)
        for k, frame in enumerate(frames or []):
            alt = alt_frames[k].header if alt_frames else b""
            self.txfs.append((index, frame, alt))
        self.cmd("SEND_TX", index, 1)
        return record

    def send_tx_batch(self):
        # merge consecutive single SEND_TX commands
        merged = []
        for c in self.commands:
            if merged and (c[0] & 0xFF) == OP["SEND_TX"] and (merged[-1][0] & 0xFF) == OP["SEND_TX"] \
                    and merged[-1][1] + merged[-1][2] == c[1]:
                merged[-1][2] += c[2]
            else:
                merged.append(c)
        self.commands = merged

    # apb
    def write(self, address, data, flags=0):
        error = self.regs.write(address, data)
        self.cmd("APB_WRITE", address, data, flags=flags | (EXPECT_ERROR if error else 0))

    def read(self, address, flags=0):
        error, value = self.regs.read(address)
        mask = ref.REGISTERS.get(address & 0xFFC, (0, 0, 0, 0xFFFFFFFF))[3]
        if error:
            self.cmd("APB_READ", address, READ_EXACT, 0, 0xFFFFFFFF, flags=flags | EXPECT_ERROR)
        else:
            self.cmd("APB_READ", address, READ_EXACT, value, 0xFFFFFFFF if mask else 0,
                     flags=flags)

    def read_expect(self, address, value, mask=0xFFFFFFFF, flags=0):
        self.cmd("APB_READ", address, READ_EXACT, value, mask, flags=flags)

    def read_range(self, address, low, high, flags=0):
        self.cmd("APB_READ", address, READ_RANGE, low, high, flags=flags)

    def read_bench(self, address, code, offset=0, flags=0):
        self.cmd("APB_READ", address, READ_BENCH, code, offset, flags=flags)

    def read_live(self, address, code, slack=2, flags=0):
        self.cmd("APB_READ", address, READ_LIVE, code, slack, flags=flags)

    def write_template(self, index, data):
        for w in range(16):
            self.write(TEMPLATE_DATA + 4 * w, int.from_bytes(data[4 * w:4 * w + 4], "little"))
        self.write(CONTROL, index | 0x100)
        self.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)

    def set_valid(self, mask):
        self.write(VALID_LO, mask & 0xFFFFFFFF)
        self.write(VALID_HI, mask >> 32)

    def check_counters(self, ranges=None, skip=()):
        ranges = ranges or {}
        for name, address in ref.COUNTERS:
            if name in skip:
                continue
            if name == "RX_DELIVERIES":
                self.read_bench(address, COUNT_DELIVERIES)
            elif name in ranges:
                low, high = ranges[name]
                self.read_range(address, low, high)
            elif name == "RX_TIMEOUTS" and self.rx.timeouts_uncertain:
                value = self.regs.counter(name)
                self.read_range(address, value, value + self.rx.timeouts_uncertain)
            else:
                self.read(address)

    # sequencing
    def wait_idle(self, quiet=QUIET, limit=WAIT_LIMIT):
        self.cmd("WAIT_IDLE", quiet, limit)

    def checkpoint(self):
        for delivery in self.rx.deliveries[self.delivered_marked:]:
            delivery.checkpoint = self.checkpoints
        self.delivered_marked = len(self.rx.deliveries)
        self.cmd("CHECKPOINT", len(self.frames), len(self.datagrams), len(self.txfs))
        self.checkpoints += 1

    def settle(self):
        self.wait_idle()
        self.checkpoint()

    def flush(self, tick=64, timeout=1, wait=2600):
        # the old tick (up to 1,024 cycles) ends first, then the sweep takes up to 512
        old_tick = self.regs.values[TIMER_TICK]
        old_timeout = self.regs.values[TIMEOUT]
        self.write(TIMER_TICK, tick)
        self.write(TIMEOUT, timeout)
        self.cmd("WAIT_CYCLES", wait)
        self.rx.expire_all()
        for dg in self.datagrams:
            dg.closed = True
        self.wait_idle()
        self.checkpoint()
        self.write(TIMER_TICK, old_tick)
        self.write(TIMEOUT, old_timeout)

    def core_reset_assert(self, phase=370):
        for dg in self.datagrams:
            dg.abandoned = True
            dg.closed = True
        self.cmd("CORE_RESET_ASSERT", len(self.frames), len(self.txfs), len(self.datagrams), phase)
        self.rx.reset()
        self.txm.reset()
        self.regs.reset_core()
        self.delivered_marked = len(self.rx.deliveries)

    def core_reset_release(self, phase=370):
        self.cmd("CORE_RESET_RELEASE", phase)
        # an access beginning within three pclk cycles of the release ends with pslverr
        self.cmd("WAIT_CYCLES", 40)

    def core_reset_pulse(self, width_ps):
        for dg in self.datagrams:
            dg.abandoned = True
            dg.closed = True
        self.cmd("CORE_RESET_PULSE", width_ps, len(self.frames), len(self.txfs),
                 len(self.datagrams))
        self.cmd("WAIT_CYCLES", 40)
        self.rx.reset()
        self.txm.reset()
        self.regs.reset_core()
        self.delivered_marked = len(self.rx.deliveries)

    def end_checks(self, ranges=None):
        self.wait_idle()
        self.checkpoint()
        self.check_counters(ranges)
        self.read(FREE_GRANULES)
        self.read(CONTEXTS_IN_USE)

    # output
    def frame_class(self, frame):
        if frame.outcome == "deliver":
            return 2 if ref.parse_frame(frame.wire())["kind"] == "non_ipv4" else 1
        if frame.datagram is not None and frame.outcome != "malformed":
            return 3
        return 0

    def render(self):
        self.send_tx_batch()
        out = []

        def record(tag, body):
            out.append((tag << 24) | len(body))
            out.extend(w & 0xFFFFFFFF for w in body)

        self.cmd("END")
        record(TAG_HEAD, [MAGIC, len(self.frames), len(self.datagrams), len(self.txds),
                          len(self.txfs), len(self.commands), self.watchdog])
        for frame in self.frames:
            klass = self.frame_class(frame)
            exact = frame.exact_bytes if klass in (1, 2) else 0
            body = [len(frame.header) | (frame.faults << 8) | ((1 if frame.optional else 0) << 16)
                    | (klass << 24),
                    frame.payload_bytes | (frame.pad_bytes << 16),
                    frame.offset, frame.seed,
                    frame.idle_before | (exact << 16),
                    frame.datagram.index if frame.datagram is not None else 0xFFFFFFFF]
            body += words_of(frame.header)
            record(TAG_FRAME, body)
        deliveries = {}
        for delivery in self.rx.deliveries:
            if delivery.key is None:
                continue
            dg = delivery.pieces[0].frame.datagram
            deliveries.setdefault(dg, []).append(delivery)
        for dg in self.datagrams:
            own = deliveries.get(dg, [])
            flags = 0
            distance = self.pressure_distance.get(dg, 1000)
            near = distance <= 0
            pressure = near or any(d.status == ref.STATUS_PARTIAL_PRESSURE for d in own)
            complete = [d for d in own if d.status == ref.STATUS_COMPLETE]
            if dg.uncertain:
                flags = DG_ALLOW_PRESSURE | DG_ALLOW_TIMEOUT
            else:
                if complete and not dg.abandoned:
                    flags |= DG_MUST_COMPLETE
                if pressure:
                    flags |= DG_ALLOW_PRESSURE
                if any(d.status == ref.STATUS_TIMEOUT for d in own):
                    flags |= DG_ALLOW_TIMEOUT
                if not near and not dg.abandoned:
                    flags |= DG_EXACT
            trigger = complete[0].trigger if complete and not dg.uncertain else 0xFFFFFFFF
            done_cp = getattr(complete[0], "checkpoint", 0xFF) if complete else 0xFF
            source, destination, ident, protocol = dg.key
            if dg.uncertain:
                candidates = [f for f in dg.frames if f.outcome != "malformed"]
            else:
                candidates = [f for f in dg.frames if f.outcome in ("linked", "parked", "complete")]
            pieces = []
            if flags & DG_EXACT:
                for d in own:
                    pieces.append(d.offset | (d.status << 16) | (getattr(d, "checkpoint", 0xFF) << 24))
                    pieces.append(0xFFFFFFFF if d.trigger is None else d.trigger)
            body = [source, destination, ident | (protocol << 16) | (flags << 24),
                    dg.length, dg.seed, trigger, done_cp, len(candidates), len(pieces) // 2,
                    0xFFFFFFFF if dg.previous is None else dg.previous]
            body += [f.offset | (f.index << 16) for f in candidates]
            body += pieces
            # flow index where the model placed every fragment that reached the table
            flows = {f.flow for f in dg.frames if f.outcome in ("linked", "parked", "complete")}
            known = len(flows) == 1 and None not in flows
            body.append(flows.pop() if known else 0xFFFFFFFF)
            record(TAG_DGRAM, body)
        for record_tx in self.txds:
            word = record_tx["descriptor"].word()
            body = [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, (word >> 64) & 0xFFFFFFFF,
                    record_tx["sent"], record_tx["seed"],
                    record_tx["frames"] | (int(record_tx["rejected"]) << 16)
                    | (int(record_tx["alternative"]) << 17),
                    record_tx["first"]]
            record(TAG_TXD, body)
        for index, frame, alt in self.txfs:
            body = [len(frame.header) | (len(alt) << 8) | (index << 16),
                    frame.data_offset, frame.data_bytes]
            body += words_of(frame.header) + words_of(alt)
            record(TAG_TXF, body)
        for c in self.commands:
            record(TAG_CMD, c)
        record(TAG_END, [])
        return out

    def write_file(self, directory):
        words = self.render()
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py from model/foe_ref.py, do not edit\n")
            handle.write("// run %s: %d frames, %d datagrams, %d transmit datagrams, %d commands\n"
                         % (self.name, len(self.frames), len(self.datagrams), len(self.txds),
                            len(self.commands)))
            for w in words:
                handle.write("%08x\n" % w)
        return path, len(words)


# templates

def template_bytes(vlan=None, options=b"", df=0, udp_length=0, udp_checksum=0,
                   source=0xC0A80001, destination=0xC0A80002, ttl=64, tos=0,
                   source_port=0x3039, destination_port=0x1389, mac=0x02AABBCCDD01):
    header = ref.ethernet_header(destination=mac, source=mac + 0x100, vlan=vlan)
    header += ref.ipv4_header(source, destination, 0, 17, 8, df=df, ttl=ttl, tos=tos,
                              options=options)
    header += source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    header += udp_length.to_bytes(2, "big") + udp_checksum.to_bytes(2, "big")
    assert len(header) <= 64
    filler = bytes((0xE0 + i) & 0xFF for i in range(64 - len(header)))
    return header + filler


OPTIONS_4 = bytes([0x94, 0x04, 0x00, 0x00])          # router alert
OPTIONS_8 = bytes([0x07, 0x07, 0x04, 0x00, 0x00, 0x00, 0x00, 0x01])  # record route
OPTIONS_16 = bytes([0x01] * 15 + [0x00])
OPTIONS_20 = bytes([0x01] * 19 + [0x00])
OPTIONS_36 = bytes([0x01] * 35 + [0x00])
OPTIONS_40 = bytes([0x01] * 39 + [0x00])


def setup_templates(case, templates):
    mask = 0
    for index, data in templates.items():
        case.write_template(index, data)
        mask |= 1 << index
    case.set_valid(mask)
    return mask


def prologue(case):
    case.read(0x000)
    case.read(FREE_GRANULES)


# runs

def run_workload(case, rx_beats=9000, tx_beats=9000):
    templates = {0: template_bytes(), 1: template_bytes(vlan=0x0123)}
    setup_templates(case, templates)
    case.wait_idle()
    rng = case.random

    frames = []
    beats = 0
    open_datagrams = []
    source = 0x0A100000
    while beats < rx_beats:
        choice = rng.random()
        if choice < 0.70:
            count = rng.randrange(2, 6)
            size = 1480
            length = size * (count - 1) + rng.randrange(8, size + 1)
            source += 1
            dg = case.datagram(length, source=source, vlan=0x0200 if rng.random() < 0.2 else None)
            pieces = dg.split(size)
            if rng.random() < 0.3:
                k = rng.randrange(1, len(pieces))
                pieces[k - 1], pieces[k] = pieces[k], pieces[k - 1]
            open_datagrams.append(pieces)
        elif choice < 0.9:
            payload = rng.choice([26, 46, 100, rng.randrange(26, 1481), 1480, 1480])
            frames.append(case.unfragmented(payload, vlan=0x0300 if rng.random() < 0.2 else None))
        else:
            frames.append(case.non_ipv4(rng.choice([60, 64, 200, 1514]), ethertype=0x86DD))
        # interleave at most two open datagrams
        while len(open_datagrams) > 1 or (open_datagrams and rng.random() < 0.5):
            which = rng.randrange(len(open_datagrams))
            frames.append(open_datagrams[which].pop(0))
            if not open_datagrams[which]:
                open_datagrams.pop(which)
        beats = sum(f.beats() for f in frames)
    for pieces in open_datagrams:
        frames += pieces
    case.cmd("WINDOW_START")
    case.send(frames)

    tx_total = 0
    while tx_total < tx_beats:
        length = rng.choice([rng.randrange(3000, 20000), rng.randrange(20000, 40000), 1400])
        template = 0 if rng.random() < 0.8 else 1
        case.tx(template, length, 1472)
        tx_total += (length + 31) // 32
    case.send_tx_batch()
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.wait_idle()
    case.checkpoint()
    case.check_counters()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    case.cmd("FIGURES")


def run_frames(case):
    prologue(case)

    def good_frame():
        return case.unfragmented(64)

    sequence = []
    for payload in (26, 8, 0, 27, 29, 30, 31, 61, 62, 63, 93, 94, 95, 221, 222, 223, 1480, 1472):
        sequence.append(case.unfragmented(payload))
    sequence.append(case.unfragmented(1480, vlan=0x0ABC))
    sequence.append(case.unfragmented(2, vlan=0x0001))
    for options in (OPTIONS_4, OPTIONS_8, OPTIONS_20, OPTIONS_40):
        sequence.append(case.unfragmented(100, options=options))
        sequence.append(case.unfragmented(1480 - len(options), options=options))
    sequence.append(case.unfragmented(1476 - 36, options=OPTIONS_36, vlan=0x0777))
    sequence.append(case.unfragmented(200, protocol=6, df=1, ttl=1))
    for ethertype, length in ((0x0806, 60), (0x86DD, 1518), (0x88A8, 100), (0x0801, 61),
                              (0x0000, 64), (0x05DC, 128), (0x88CC, 1514)):
        sequence.append(case.non_ipv4(length, ethertype=ethertype))
    sequence.append(case.non_ipv4(1518, ethertype=0x0806, vlan=0x0100))
    sequence.append(case.non_ipv4(60, ethertype=0x8100, vlan=0x0101))
    case.send(sequence)

    # malformed and errored frames, each followed by a good one
    eth = ref.ethernet_header()
    bad = []

    def ip(**kw):
        fields = dict(source=0x0A000201, destination=0x0A000202, ident=case.ident(),
                      protocol=17, payload_bytes=40)
        fields.update(kw)
        return ref.ipv4_header(**fields)

    bad.append(case.raw(eth + ip(version=6), 40))
    bad.append(case.raw(eth + ip(ihl=4), 40))
    bad.append(case.raw(eth + ip(ihl=0), 40))
    bad.append(case.raw(eth + ip(checksum=0x1234), 40))
    header = bytearray(eth + ip())
    header[14 + 8] ^= 0x01
    bad.append(case.raw(bytes(header), 40))
    bad.append(case.raw(eth + ip(total_length=19, ihl=5), 40))
    bad.append(case.raw(eth + ip(total_length=61), 40))
    bad.append(case.raw(eth + ip(options=OPTIONS_40, payload_bytes=0, ihl=15,
                                 total_length=60)[:46], 0))
    bad.append(case.raw(eth + ip(offset_bytes=65528, mf=0, payload_bytes=16), 16, pad=10))
    bad.append(case.raw(eth + ip(offset_bytes=0, mf=1, payload_bytes=12), 12, pad=14))
    bad.append(case.raw(eth + ip(offset_bytes=0, mf=1, payload_bytes=0), 0, pad=26))
    bad.append(case.raw(eth + ip(offset_bytes=64, mf=0, payload_bytes=0), 0, pad=26))
    bad.append(case.raw(eth + ip(payload_bytes=1485), 1485))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806), 1505))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806), 1986))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806), 2100))
    bad.append(case.raw(eth + ip(payload_bytes=8980), 8980))
    bad.append(case.raw(eth + ip(payload_bytes=25), 25))
    bad.append(case.raw(eth + ip(payload_bytes=0, total_length=20)[:18], 0))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806), 6))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806)[:13], 0))
    for fault in (ref.FAULT_TUSER, ref.FAULT_KEEP_HOLE, ref.FAULT_KEEP_NONLAST, ref.FAULT_KEEP_EMPTY):
        bad.append(case.raw(eth + ip(payload_bytes=100), 100, faults=fault))
    bad.append(case.raw(ref.ethernet_header(ethertype=0x0806), 100, faults=ref.FAULT_TUSER))
    mixed = []
    for frame in bad:
        mixed += [frame, good_frame()]
    # two one-beat runts back to back
    mixed += [case.raw(ref.ethernet_header(ethertype=0x0806), 10),
              case.raw(ref.ethernet_header(ethertype=0x0806), 18), good_frame()]
    case.send(mixed)
    assert all(f.outcome == "malformed" for f in case.frames[-len(mixed):] if f.seed in
               {b.seed for b in bad})
    case.settle()
    case.check_counters()

    # fragments delivered byte for byte with their first fragment's headers
    dg = case.datagram(3000, vlan=0x0456, first_options=OPTIONS_8, options=b"")
    case.send(dg.split(1472))
    dg = case.datagram(2000, first_options=OPTIONS_20, options=OPTIONS_4, ttl=9)
    case.send(dg.split(1000, order=[1, 0]))
    dg = case.datagram(1001)
    case.send([dg.fragment(992), dg.fragment(0, 496), dg.fragment(496, 496)])
    dg = case.datagram(100, vlan=0x0001)
    case.send([dg.fragment(0, 8), dg.fragment(8, 8), dg.fragment(16)])
    case.send([good_frame() for _ in range(3)])
    case.end_checks()


def run_min_frames(case):
    prologue(case)
    # The run settles between scenarios. At minimum size the readout walks no
    # faster than fragments arrive, so a chain of scenarios may fill the buffer.

    # one flow, back to back
    dg = case.datagram(24 * 120)
    case.send(dg.split(24))
    case.settle()
    # two flows interleaved
    a = case.datagram(24 * 60, source=0x0A000A01)
    b = case.datagram(24 * 60, source=0x0A000B01)
    frames = []
    for fa, fb in zip(a.split(24), b.split(24)):
        frames += [fa, fb]
    case.send(frames)
    case.settle()
    # gap fills at minimum size: f0, f2, f1, f3, f5, f4, ...
    dg = case.datagram(24 * 90)
    pieces = dg.split(24)
    order = [0]
    for k in range(1, 89, 2):
        order += [k + 1, k]
    order.append(89)
    case.send([pieces[i] for i in order])
    case.settle()
    # middle fragment last, then two flows parking back to back
    dg = case.datagram(72)
    case.send(dg.split(24, order=[0, 2, 1]))
    a = case.datagram(72, source=0x0A000C01)
    b = case.datagram(72, source=0x0A000D01)
    fa = a.split(24)
    fb = b.split(24)
    case.send([fa[2], fb[2], fa[0], fb[0], fa[1], fb[1]])
    a = case.datagram(120, source=0x0A000E01)
    b = case.datagram(120, source=0x0A000F01)
    fa = a.split(24)
    fb = b.split(24)
    case.send([fa[0], fb[0], fa[2], fb[2], fa[4], fb[4], fa[3], fb[3], fa[1], fb[1]])
    case.settle()
    # three-way merge and gap fill of a long context at minimum size
    dg = case.datagram(24 * 12)
    case.send(dg.split(24, order=[0, 2, 4, 6, 8, 10, 11, 9, 7, 5, 3, 1]))
    case.settle()
    # 2-beat and 3-beat frames mixed in one flow
    sizes = [24, 40, 24, 64, 64, 24, 24, 40, 56, 24, 48, 24, 24, 24, 64, 8]
    dg = case.datagram(sum(sizes))
    offset = 0
    frames = []
    for size in sizes:
        frames.append(dg.fragment(offset, size))
        offset += size
    case.send(frames)
    # one 2-beat delivery job every 2 cycles keeps up with the MAC
    case.settle()
    case.cmd("RX_STALL_CHECK", 1)
    case.send([case.unfragmented(26) for _ in range(300)])
    case.send([case.non_ipv4(60) for _ in range(100)])
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    # a one-beat runt right behind the last beat of a frame costs one cycle, no more
    case.settle()
    case.cmd("RX_STALL_CHECK", 1)
    frames = []
    for n in range(100):
        runt = case.raw(ref.ethernet_header(ethertype=0x0806), 10 + n % 8)
        frames += [case.unfragmented(26), case.non_ipv4(60), runt]
    frames += [case.unfragmented(26), case.raw(ref.ethernet_header(ethertype=0x0806), 4),
               case.raw(ref.ethernet_header(ethertype=0x0806), 12), case.unfragmented(26)]
    case.send(frames)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    # minimum unfragmented frames in between fragments of one flow
    dg = case.datagram(24 * 30)
    frames = []
    for f in dg.split(24):
        frames += [f, case.unfragmented(26)]
    case.send(frames)
    case.settle()

    # a repeat 4 cycles behind sees the held write-back (model case P1)
    p1 = case.datagram(48, source=0x0A000F11)
    repeat = p1.fragment(0, 24)
    repeat.idle_before = 2
    case.send([p1.fragment(0, 24), repeat, p1.fragment(24, 24)])
    p1b = case.datagram(136, source=0x0A000F12)
    case.send([p1b.fragment(0, 24), p1b.fragment(24, 88), p1b.fragment(112, 24)])
    case.settle()
    case.read(0x114)
    # Two and three flows 2 cycles apart (model cases P2 and P3). The hash
    # functions are not part of the interface, so many keys are tried in the
    # hope that some share a set.
    frames = []
    for n in range(100):
        a = case.datagram(48, source=0x0B100000 + n, destination=0x0C100000 + 3 * n)
        b = case.datagram(48, source=0x0B200000 + n, destination=0x0C200000 + 5 * n)
        frames += [a.fragment(0, 24), b.fragment(0, 24), a.fragment(24, 24), b.fragment(24, 24)]
    case.send(frames)
    case.settle()
    frames = []
    for n in range(60):
        a = case.datagram(48, source=0x0B300000 + n, destination=0x0C300000 + 7 * n)
        b = case.datagram(48, source=0x0B400000 + n, destination=0x0C400000 + 11 * n)
        c = case.datagram(48, source=0x0B500000 + n, destination=0x0C500000 + 13 * n)
        frames += [c.fragment(0, 24), a.fragment(0, 24), b.fragment(0, 24), a.fragment(24, 24),
                   b.fragment(24, 24), c.fragment(24, 24)]
    case.send(frames)
    case.settle()
    case.read(0x110)
    case.end_checks()


def run_reorder(case, contexts):
    prologue(case)
    # one flow with every other fragment missing: contexts run out
    size = 40
    count = 2 * contexts + 3
    c = case.datagram(size * count, source=0x0A001001)
    pieces = c.split(size)
    parked = [pieces[k] for k in range(2, count, 2)]
    case.send(parked[:contexts + 1])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(0x118)
    # in-order traffic still flows, and a new datagram out of order finds no context
    e = case.datagram(4000, source=0x0A001003)
    case.send(e.split(1480) + [case.unfragmented(300)])
    case.settle()
    d = case.datagram(size * 3, source=0x0A001002)
    dpieces = d.split(size)
    case.send([dpieces[1]])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    # gap fills merge contexts one by one
    fills = [pieces[k] for k in range(1, 2 * contexts + 1, 2)]
    case.send(fills)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.send([pieces[2 * contexts + 2]])
    case.send([pieces[2 * contexts + 1]])
    case.send([pieces[0]])
    case.send(dpieces)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)

    # reverse-order 32 KB datagram against the context cap
    big = case.datagram(32768, source=0x0A001004)
    pieces = big.split(1480)
    case.send(list(reversed(pieces[1:])), idle=40)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)
    case.read(0x118)
    case.send([pieces[0]])
    case.settle()
    case.read(FREE_GRANULES)
    dropped = sorted([f for f in pieces[1:] if f.outcome == "no_context"], key=lambda f: f.offset)
    case.send(dropped[:-1], idle=60, slack=1)
    # the pressure delivery drains before the fragment that joins the context
    case.settle()
    case.send(dropped[-1:])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # two flows parking back to back, normal and minimum size
    for size in (1480, 24):
        a = case.datagram(size * 3, source=0x0A001005 + size)
        b = case.datagram(size * 3, source=0x0A001006 + size)
        fa = a.split(size)
        fb = b.split(size)
        case.send([fa[2], fb[2], fa[1], fb[1], fa[0], fb[0]])
    # last fragment first with several contexts of one flow
    dg = case.datagram(1480 * 6 + 100, source=0x0A001007)
    case.send(dg.split(1480, order=[6, 4, 2, 0, 1, 5, 3]))
    case.settle()

    # gap fill in front of a two-fragment context (model case M3)
    m3 = case.datagram(3480, source=0x0A001101)
    case.send([m3.fragment(1480, 1480), m3.fragment(2960, 520), m3.fragment(0, 1480)])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # a timeout orphans the flow's context, and the same key then starts anew (M5)
    m5 = case.datagram(2960, source=0x0A001102)
    case.send([m5.fragment(1480, 1480)])
    case.flush()
    case.read(0x11C)
    case.read(CONTEXTS_IN_USE)
    case.send([m5.fragment(0, 1480)])
    case.flush()
    case.read(0x11C)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # one timeout orphans three contexts at once, and the reaper releases each exactly once
    spread = case.datagram(1480 * 7, source=0x0A001109)
    pieces = spread.split(1480)
    case.send([pieces[2], pieces[4], pieces[6]])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)
    case.flush()
    case.read(0x11C)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # An entry is reused while an orphan context waits for the reaper (M6).
    # The hash functions are not part of the interface, so the later datagrams
    # reuse the first one's key, which selects the same set in both ways.
    case.cmd("HOST_READY", READY_NEVER, 0)
    case.send([case.unfragmented(26) for _ in range(12)])
    m6 = case.datagram(2960, source=0x0A001103)
    source, destination, ident, protocol = m6.key
    case.send([m6.fragment(1480, 1480)])
    case.write(TIMER_TICK, 64)
    case.write(TIMEOUT, 1)
    case.cmd("WAIT_CYCLES", 2600)
    case.rx.expire_all()
    m6.closed = True
    for _ in range(2):
        again = case.datagram(48, source=source, destination=destination, ident=ident)
        case.send([again.fragment(0, 24)])
        case.cmd("WAIT_CYCLES", 2600)
        case.rx.expire_all()
        again.closed = True
    case.write(TIMER_TICK, 1024)
    case.write(TIMEOUT, 200)
    b = case.datagram(2000, source=source, destination=destination, ident=ident)
    case.send([b.fragment(0, 1480), b.fragment(1480, 520)])
    case.cmd("WAIT_CYCLES", 400)
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.settle()
    case.read(0x11C)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # gap fill with two link writes, and a repeat 2 cycles behind (P4, P5, P6)
    p4 = case.datagram(72, source=0x0A001104)
    second = p4.fragment(48, 24)
    second.idle_before = 2
    case.send([p4.fragment(0, 24), second, p4.fragment(24, 24)])
    p5 = case.datagram(72, source=0x0A001105)
    case.send([p5.fragment(24, 24), p5.fragment(24, 24)])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(0x114)
    case.send([p5.fragment(0, 24), p5.fragment(48, 24)])
    p6 = case.datagram(72, source=0x0A001106)
    case.send([p6.fragment(48, 24), p6.fragment(24, 24), p6.fragment(24, 24), p6.fragment(0, 24)])
    case.settle()
    case.read(0x114)
    pa = case.datagram(72, source=0x0A001107)
    pb = case.datagram(72, source=0x0A001108)
    case.send([pa.fragment(24, 24), pb.fragment(24, 24)])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.send([pa.fragment(0, 24), pa.fragment(48, 24), pb.fragment(0, 24), pb.fragment(48, 24)])
    case.settle()
    case.end_checks()


def run_duplicates(case):
    prologue(case)
    size = 96
    j = case.datagram(size * 6, source=0x0A002001)
    p = j.split(size)
    overlap_inside = j.fragment(3 * size + 48, size)
    spanning = j.fragment(3 * size - 48, 2 * size)
    ending_inside = j.fragment(2 * size + 48, size)
    into_linked = j.fragment(size + 48, size)
    case.send([p[0], p[1], p[1], p[0], p[3], p[3], overlap_inside, spanning, ending_inside,
               into_linked, j.fragment(0, 2 * size)])
    case.settle()
    case.read(0x114)
    case.send([p[2], p[4], p[2], p[5]])
    case.settle()
    # bridge over two contexts, and a duplicate last fragment
    k = case.datagram(size * 7, source=0x0A002002)
    q = k.split(size)
    case.send([q[0], q[2], q[4], k.fragment(2 * size + 48, 2 * size), q[6], q[6],
               k.fragment(size * 5, size * 2), q[5], q[3], q[1]])
    case.settle()
    # an in-order fragment that overlaps a context is a duplicate (model case M1)
    m1 = case.datagram(2224, source=0x0A002003)
    case.send([m1.fragment(736, 744), m1.fragment(1480, 744), m1.fragment(0, 1480),
               m1.fragment(0, 736)])
    case.settle()
    case.read(0x114)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    # the same unfragmented frame twice is delivered twice
    frame = case.unfragmented(300)
    again = ref.Frame(frame.header, frame.seed, 0, frame.payload_bytes, frame.pad_bytes)
    case.send([frame, again])
    # late duplicates after completion open new flows that time out
    j.closed = True
    late_first = case.datagram(j.length, source=0x0A002001, ident=j.key[2], seed=j.seed)
    late_middle_dg = case.datagram(k.length, source=0x0A002002, ident=k.key[2], seed=k.seed)
    case.send([late_first.fragment(0, size), late_middle_dg.fragment(size * 2, size)])
    case.settle()
    case.read(0x110)
    case.read(CONTEXTS_IN_USE)
    case.flush()
    case.end_checks()


def run_large(case):
    prologue(case)
    # 64 KB datagram with out-of-order fragments around the 16 KB point
    big = case.datagram(65528, source=0x0A003001)
    p = big.split(1480)
    order = list(range(0, 11)) + [13, 11, 12] + list(range(14, len(p)))
    case.send([p[i] for i in order])
    case.settle()
    # a datagram that spans two 16 KB deliveries with a context beyond each
    big = case.datagram(40000, source=0x0A003002, first_options=OPTIONS_8)
    p = big.split(1472)
    order = list(range(0, 10)) + [12, 10, 11] + list(range(13, 22)) + [24, 22, 23] \
        + list(range(25, len(p)))
    assert sorted(order) == list(range(len(p)))
    case.send([p[i] for i in order])
    case.settle()
    case.read(FREE_GRANULES)

    # contexts hold 108 granules and one datagram 132 in order: a further
    # out-of-order fragment would leave 4 free, so it is dropped, and the
    # in-order data still moves by the 16 KB rule
    x = case.datagram(1480 * 21 + 200, source=0x0A003007)
    px = x.split(1480)
    y = case.datagram(1480 * 20, source=0x0A003008)
    py = y.split(1480)
    parked = [2, 3, 5, 6, 8, 9, 11, 12, 14]
    case.send([px[k] for k in parked] + py[0:11], idle=60, slack=1)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)
    case.send([px[20]], idle=60, slack=1)
    case.settle()
    case.read(0x118)
    case.read(FREE_GRANULES)
    case.send([py[11]], idle=60, slack=1)
    case.settle()
    case.read(FREE_GRANULES)
    case.send([px[20], px[21]] + [px[k] for k in range(20) if k not in parked] + py[12:],
              idle=60, slack=1)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)

    # thresholds with the block quiet at every decision: pressure at 23 free
    # granules, the context cap at 128 and 129 granules, and the 16 KB rule at
    # 16,376 and 16,384 bytes (the sequence was sized for a 12-granule threshold,
    # so it no longer lands on 24 free or on the reserve boundary)
    v = case.datagram(1480 * 21 + 88 * 12, source=0x0A003009)
    v_big = [v.fragment(1480 * k, 1480) for k in range(21)]
    v_small = [v.fragment(1480 * 21 + 88 * k, 88) for k in range(12)]
    w = case.datagram(1480 * 20 + 88 * 10, source=0x0A00300A)
    w_big = [w.fragment(1480 * k, 1480) for k in range(10)] \
        + [w.fragment(1480 * 10 + 88 * 5 + 1480 * k, 1480) for k in range(10)]
    w_small = [w.fragment(1480 * 10 + 88 * k, 88) for k in range(5)] \
        + [w.fragment(1480 * 20 + 88 * 5 + 88 * k, 88) for k in range(5)]
    quiet = dict(idle=80, slack=0)
    v_parked = [2, 3, 5, 6, 8, 9, 11, 12, 19, 20]
    case.send([v_big[k] for k in v_parked] + w_big[0:10], **quiet)
    case.settle()
    case.read(FREE_GRANULES)
    case.send(w_small[0:4], **quiet)
    case.settle()
    case.read(FREE_GRANULES)
    case.send(w_small[4:5], **quiet)
    case.settle()
    case.read(FREE_GRANULES)
    case.send(w_big[10:20], **quiet)
    case.settle()
    case.send(v_small[0:5], **quiet)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)
    case.read(0x118)
    case.send(w_small[5:6], **quiet)
    case.settle()
    case.send(v_small[4:9], **quiet)
    case.settle()
    case.read(FREE_GRANULES)
    case.read(0x118)
    case.send(w_small[6:10] + [v_big[k] for k in range(21) if k not in v_parked] + v_small[8:12], **quiet)
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    k16 = case.datagram(1480 * 11 + 104 + 1000, source=0x0A00300B)
    pieces16 = [k16.fragment(1480 * k, 1480) for k in range(11)]
    pieces16 += [k16.fragment(1480 * 11, 96), k16.fragment(1480 * 11 + 96, 8),
                 k16.fragment(1480 * 11 + 104)]
    case.send(pieces16[:12], **quiet)
    case.settle()
    case.read_bench(0x104, COUNT_DELIVERIES)
    case.send(pieces16[12:], **quiet)
    case.settle()

    # a gap fill that crosses 16 KB completes the datagram (model case M2)
    m2 = case.datagram(18260, source=0x0A00300D)
    case.send([m2.fragment(17760, 500)] + [m2.fragment(1480 * k, 1480) for k in range(12)])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # timeout delivery of in-order bytes, and a flow holding only a context
    case.write(TIMER_TICK, 64)
    case.write(TIMEOUT, 6)
    t = case.datagram(1480 * 8, source=0x0A003005)
    p = t.split(1480)
    u = case.datagram(1480 * 3, source=0x0A003006)
    q = u.split(1480)
    case.send(p[0:4] + [p[6], q[2]])
    case.cmd("EXPECT_QUIET", 4 * 64, 1)
    case.cmd("WAIT_DELIVERIES", 1, 1024 + 6 * 64 + 2 * 64 + 1200)
    case.rx.expire_all()
    t.closed = True
    u.closed = True
    case.wait_idle(quiet=1200)
    case.checkpoint()
    case.read(0x11C)
    case.read(CONTEXTS_IN_USE)
    case.read(FREE_GRANULES)
    case.write(TIMER_TICK, 1024)
    case.write(TIMEOUT, 200)

    # a timed-out delivery releases its head granule (model case M4), and two
    # flows that stop in the middle are swept (model case P7)
    m4 = case.datagram(3480, source=0x0A00300E)
    case.send([m4.fragment(0, 1480), m4.fragment(2960, 520)])
    case.flush()
    case.read(0x11C)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    p7a = case.datagram(48, source=0x0A00300F)
    p7b = case.datagram(48, source=0x0A003010)
    case.send([p7a.fragment(24, 24), p7b.fragment(24, 24)])
    case.flush()
    case.read(0x11C)
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # Flow table ways. X and Y hold the way-0 entries, so A and B go to way 1
    # at sets that differ only in bit 6, C finds both of its entries taken and
    # is dropped, and the 296-byte fragments of A and B end at offsets with
    # bit 5 of the 8-byte unit set. F then lands in way 1 at X's set, so one
    # sweep slot times out X and F together.
    ways_flows(case)

    # more than 256 open flows: two-fragment datagrams, all first fragments first
    flows = []
    for n in range(320):
        dg = case.datagram(48, source=0x0B000000 + n * 7, destination=0x0C000000 + n, ident=n)
        flows.append(dg)
    case.uncertain = True
    first = len(case.datagrams) - len(flows)
    case.send([dg.fragment(0, 24) for dg in flows], idle=6)
    case.send([dg.fragment(24, 24) for dg in flows], idle=2)
    case.wait_idle()
    case.cmd("MIN_COMPLETE", first, len(flows), 257)
    case.uncertain = False
    case.flush()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    case.read(0x100)
    case.read(0x108)
    case.read(0x10C)
    case.read(0x114)
    case.read_bench(0x104, COUNT_DELIVERIES)
    for name, address in ref.COUNTERS:
        if name.startswith("RX"):
            case.write(address, 0)
    case.cmd("SNAPSHOT")

    # two 64 KB datagrams interleaved at the line rate: buffer pressure, no drop
    a = case.datagram(65528, source=0x0A003003)
    b = case.datagram(65528, source=0x0A003004)
    frames = []
    for fa, fb in zip(a.split(1480), b.split(1480)):
        frames += [fa, fb]
    case.send(frames)
    case.end_checks()


def find_source(rng, taken, destination, ident, wanted):
    # a new source address whose key's two sets meet the condition
    while True:
        source = rng.randrange(1 << 32)
        if source not in taken and wanted(*ref.flow_sets((source, destination, ident, 17))):
            taken.add(source)
            return source


def ways_flows(case):
    # destinations with bit 31 set, which enters the way-1 set through a rotated byte
    destination = 0xC0A80102
    ident = 0x5A01

    def sets(source):
        return ref.flow_sets((source, destination, ident, 17))

    rng = random.Random(0x5A01)
    taken = set()
    x_source = find_source(rng, taken, destination, ident, lambda s0, s1: True)
    x_set = sets(x_source)[0]
    a_source = find_source(rng, taken, destination, ident,
                           lambda s0, s1: s0 == x_set and not s1 & 0x40)
    a_set = sets(a_source)[1]
    b_source = find_source(rng, taken, destination, ident,
                           lambda s0, s1: s1 == a_set | 0x40 and s0 != x_set)
    y_set = sets(b_source)[0]
    y_source = find_source(rng, taken, destination, ident,
                           lambda s0, s1: s0 == y_set and s1 not in (a_set, a_set | 0x40))
    c_source = find_source(rng, taken, destination, ident,
                           lambda s0, s1: s0 == x_set and s1 == a_set)
    f_source = find_source(rng, taken, destination, ident,
                           lambda s0, s1: s0 == x_set and s1 == x_set)
    size = 296
    x = case.datagram(size * 4, source=x_source, destination=destination, ident=ident)
    y = case.datagram(size * 4, source=y_source, destination=destination, ident=ident)
    a = case.datagram(size * 4, source=a_source, destination=destination, ident=ident)
    b = case.datagram(size * 4, source=b_source, destination=destination, ident=ident)
    c = case.datagram(size * 4, source=c_source, destination=destination, ident=ident)
    pa = a.split(size)
    pb = b.split(size)
    case.send([x.fragment(0, size), y.fragment(0, size), pa[0], pb[0], c.fragment(0, size)])
    case.settle()
    case.read(0x110)
    case.read(CONTEXTS_IN_USE)
    case.send([pa[1], pb[1], pa[2], pb[2], pa[3], pb[3]])
    case.settle()
    case.read(FREE_GRANULES)

    # F holds 48 pending bytes in way 1 when the flush times it out
    f = case.datagram(96, source=f_source, destination=destination, ident=ident)
    case.send([f.fragment(0, 24), f.fragment(24, 24)])
    case.settle()
    case.flush()
    case.read(0x11C)
    case.read(FREE_GRANULES)


def run_backpressure(case):
    prologue(case)
    templates = {0: template_bytes(), 2: template_bytes(vlan=0x0042)}
    setup_templates(case, templates)

    # buffer full while the host holds off: pressure jobs wait, then no buffer
    case.cmd("HOST_READY", READY_NEVER, 0)
    case.uncertain = True
    group = [case.datagram(1480 * 16, source=0x0A004001 + n) for n in range(4)]
    frames = []
    splits = [g.split(1480) for g in group]
    for k in range(16):
        for s in splits:
            frames.append(s[k])
    case.send(frames)
    case.cmd("WAIT_CYCLES", 3000)
    case.read_range(0x10C, 1, 64)
    case.read_range(FREE_GRANULES, 0, 24)
    case.cmd("HOST_READY", READY_RANDOM, 128)
    case.wait_idle()
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.uncertain = False
    case.flush()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    case.read(0x100)
    case.read(0x108)
    case.read(0x114)
    case.read_range(0x10C, 1, 64)
    case.read_bench(0x104, COUNT_DELIVERIES)
    case.write(0x104, 0)
    for name in ("RX_DROP_NO_BUFFER", "RX_DROP_NO_CONTEXT", "RX_TIMEOUTS", "RX_DROP_NO_ENTRY"):
        case.write(ref.COUNTER_ADDRESS[name], 0)
    case.cmd("SNAPSHOT")
    case.wait_idle()

    # mixed 2-beat and 3-beat frame phases with host and MAC back-pressure
    case.cmd("HOST_READY", READY_RANDOM, 100)
    case.cmd("MAC_TX_READY", READY_RANDOM, 150)
    patterns = [[24, 40], [40, 40, 24, 24], [24, 24, 24, 40], [40, 24, 40, 24, 24, 40, 40]]
    for n, sizes in enumerate(patterns):
        sizes = sizes * 6 + [16]
        a = case.datagram(sum(sizes), source=0x0A004100 + n)
        b = case.datagram(sum(reversed(sizes)), source=0x0A004200 + n)
        fa = []
        offset = 0
        for s in sizes:
            fa.append(a.fragment(offset, s))
            offset += s
        fb = []
        offset = 0
        for s in reversed(sizes):
            fb.append(b.fragment(offset, s))
            offset += s
        frames = []
        for x, y in zip(fa, fb):
            frames += [x, y]
            if case.random.random() < 0.3:
                frames.append(case.unfragmented(case.random.choice([26, 40, 58])))
        case.send(frames)
    # gap fills at mixed phases
    sizes = [24, 40] * 10
    dg = case.datagram(sum(sizes), source=0x0A004300)
    offsets = []
    offset = 0
    for s in sizes:
        offsets.append((offset, s))
        offset += s
    pieces = [dg.fragment(o, s) for o, s in offsets]
    order = [0]
    for k in range(1, len(pieces) - 1, 2):
        order += [k + 1, k]
    order.append(len(pieces) - 1)
    case.send([pieces[i] for i in order])
    # transmit under MAC back-pressure at the same time
    for length in (1, 100, 3000, 9000, 1472 - 8, 20000):
        case.tx(0, length, 1472)
        case.tx(2, length, 520)
    # large frames at under half the line rate, below the host's rate, so no frame is dropped
    case.cmd("HOST_READY", READY_RANDOM, 200)
    for n in range(20):
        dg = case.datagram(4000 + 8 * n, source=0x0A004400 + n)
        case.send(dg.split(1480) + [case.unfragmented(case.random.randrange(26, 1480))], idle=60)
    case.wait_idle(quiet=400)
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    case.checkpoint()

    # 300 two-beat frames, then 300 three-beat frames, five times over at the full
    # bus rate with the host always ready: bank conflicts must not build a backlog
    case.settle()
    case.cmd("RX_STALL_CHECK", 1)
    for _ in range(5):
        case.send([case.unfragmented(26) for _ in range(300)])
        case.send([case.unfragmented(50) for _ in range(300)])
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.settle()
    case.read(0x10C)
    case.read(FREE_GRANULES)
    case.end_checks()


def run_tx_corners(case):
    prologue(case)
    templates = {
        0: template_bytes(),
        1: template_bytes(vlan=0x0FFF, df=1),
        2: template_bytes(options=OPTIONS_20),
        3: template_bytes(vlan=0x0001, options=OPTIONS_16, tos=0xB8),
        4: template_bytes(udp_length=1488, udp_checksum=0xBEEF),
        32: template_bytes(ttl=1, source_port=0x0035),
        63: template_bytes(vlan=0x0ABC, df=1, options=OPTIONS_4),
        6: template_bytes(options=OPTIONS_4),
    }
    setup_templates(case, templates)
    case.wait_idle()
    # lengths around one frame and the first fragment boundary
    for mss in (16, 24, 1472):
        for length in (1, mss - 9, mss - 8, mss - 7, mss, mss + 1, 2 * mss - 8, 2 * mss - 7, 3 * mss):
            if length >= 1:
                case.tx(0, length, mss)
    for mss in range(16, 136, 8):
        case.tx(0, 300, mss)
    case.tx(0, 100, 16)
    # at MSS 16 every frame has 2 beats and one leaves every 5 cycles
    case.settle()
    case.cmd("TX_PACE_CHECK", 5)
    case.tx(0, 2000, 16)
    case.tx(1, 1000, 16)
    case.settle()
    case.cmd("TX_PACE_CHECK", 0)
    # each header length with its largest MSS (1514 and 1518-byte frames) and 8 more
    for index in (0, 1, 2, 3, 63, 32, 6):
        l2, ihl, header = ref.template_layout(templates[index])
        mss = (ref.MAX_FRAME - l2 - 4 * ihl) // 8 * 8
        case.tx(index, 5000, mss)
        case.tx(index, 7, mss)
        case.tx(index, 5000, mss + 8)
        case.tx(index, 200, 16)
    case.tx(0, 3000, 1480)
    case.tx(1, 3000, 1480)
    case.tx(6, 3000, 1480)
    # the template's stored UDP length is replaced
    case.tx(4, 100, 1472)
    case.tx(4, 3000, 1472)
    # descriptor checks
    for length, mss in ((0, 1472), (65508, 1472), (65535, 1472), (100, 8), (100, 0),
                        (100, 20), (100, 1473), (100, 1488), (100, 0xFFF8)):
        case.tx(0, length, mss, sent=max(1, min(length, 200)))
    # a template whose header passes 64 bytes
    case.write_template(7, template_bytes(options=OPTIONS_4)[:14] + ref.ipv4_header(
        0xC0A80001, 0xC0A80002, 0, 17, 8, options=OPTIONS_40)[:50])
    case.set_valid(case.txm.valid | (1 << 7))
    case.tx(7, 100, 1400)
    # a template whose IHL is 4
    short_ihl = bytearray(template_bytes())
    short_ihl[14] = 0x44
    case.write_template(8, bytes(short_ihl))
    case.set_valid(case.txm.valid | (1 << 8))
    case.tx(8, 100, 1400)
    case.tx(0, 1000, 1472)
    # length errors
    case.tx(0, 3000, 1472, sent=2000)
    case.tx(0, 1000, 1472, sent=1500)
    case.tx(0, 1, 16, sent=33)
    case.tx(0, 64, 16, sent=1)
    case.tx(0, 500, 1472)
    case.settle()
    case.check_counters()
    # largest legal datagram under MAC back-pressure
    case.cmd("MAC_TX_READY", READY_RANDOM, 180)
    case.tx(0, 65507, 1480)
    case.tx(0, 65508, 1480)
    case.tx(6, 65503, 1480)
    case.tx(6, 65504, 1480)
    case.tx(2, 65487, 1456)
    case.settle()
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    # a datagram on an invalid template waits until the template is valid
    case.write_template(5, template_bytes(vlan=0x0555))
    case.tx(5, 3000, 1472)
    case.tx(0, 100, 1472)
    case.cmd("EXPECT_QUIET", 600, 2)
    case.set_valid(case.txm.valid | (1 << 5))
    case.end_checks()


def mixed_traffic(case, frames_wanted, tx_count, tx_length=12000, templates=(0,)):
    rng = case.random
    frames = []
    while len(frames) < frames_wanted:
        if rng.random() < 0.5:
            dg = case.datagram(rng.randrange(1500, 6000), source=0x0A100000 + case.new_seed() % 0x10000)
            frames += dg.split(1480)
        else:
            frames.append(case.unfragmented(rng.randrange(26, 1481)))
    case.send(frames)
    for n in range(tx_count):
        case.tx(templates[n % len(templates)], tx_length, 1472)
    case.send_tx_batch()


def run_apb(case):
    for address in sorted(ref.REGISTERS):
        case.read(address)
    # field masks and read-only registers
    case.write(TIMER_TICK, 0xFFFFFFFF)
    case.read(TIMER_TICK)
    case.write(TIMER_TICK, 0x12345)
    case.read(TIMER_TICK)
    case.write(TIMEOUT, 0x1FF)
    case.read(TIMEOUT)
    case.write(TIMEOUT, 0x0)
    case.read(TIMEOUT)
    case.write(TIMEOUT, 200)
    case.write(TIMER_TICK, 1024)
    case.write(VALID_LO, 0xA5A5A5A5)
    case.write(VALID_HI, 0x5A5A5A5A)
    case.read(VALID_LO)
    case.read(VALID_HI)
    case.write(VALID_LO, 0)
    case.write(VALID_HI, 0)
    for address in (0x000, FREE_GRANULES, CONTEXTS_IN_USE):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    # unmapped addresses and ignored low address bits
    for address in (0x020, 0x03C, 0x080, 0x0FC, 0x130, 0x13C, 0x200, 0x800, 0xFFC):
        case.read(address)
        case.write(address, 0xDEADBEEF)
    case.read_expect(0x001, ref.ID_VALUE)
    case.read_expect(0x003, ref.ID_VALUE)
    case.write(TIMER_TICK | 0x2, 0x0777)
    case.read(TIMER_TICK)
    case.write(TIMER_TICK, 1024)
    # template staging, commit and read-back
    first = template_bytes(vlan=0x0909, options=OPTIONS_8, ttl=33)
    case.write_template(9, first)
    case.read(CONTROL)
    for w in range(16):
        case.read(TEMPLATE_DATA + 4 * w)
    second = template_bytes(ttl=99)
    case.write_template(10, second)
    case.write(CONTROL, 9 | 0x200)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.read(CONTROL)
    for w in range(16):
        case.read(TEMPLATE_DATA + 4 * w)
    case.write_template(11, first)
    for w in range(16):
        case.write(TEMPLATE_DATA + 4 * w, w * 0x01010101)
    case.write(CONTROL, 11 | 0x300)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.read(CONTROL)
    case.write(CONTROL, 10 | 0x200)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.write(CONTROL, 11 | 0x200)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    for w in range(16):
        case.read(TEMPLATE_DATA + 4 * w)
    case.set_valid((1 << 9) | (1 << 10))
    case.tx(9, 2000, 800)
    case.tx(10, 2000, 800)
    case.settle()

    # counters count, clear on any write and keep counting
    frames = [case.unfragmented(100), case.non_ipv4(80),
              case.raw(ref.ethernet_header(ethertype=0x0806), 10)]
    dg = case.datagram(3000)
    frames += dg.split(1480)
    case.send(frames)
    case.tx(9, 100, 16)
    case.tx(9, 100, 12)
    case.tx(9, 100, 16, sent=50)
    case.settle()
    case.check_counters()
    for name in ("RX_FRAMES", "RX_DROP_MALFORMED", "TX_FRAMES", "TX_REJECTED"):
        case.write(ref.COUNTER_ADDRESS[name], 0x12345678)
    case.write(0x104, 0)
    case.cmd("SNAPSHOT")
    case.check_counters()
    case.send([case.unfragmented(60), case.raw(ref.ethernet_header(), 5)])
    case.tx(10, 100, 16)
    case.settle()
    case.check_counters()

    # counters read while traffic flows
    rng = case.random
    frames = []
    for n in range(60):
        frames.append(case.unfragmented(rng.randrange(26, 600)))
    case.send(frames)
    for n in range(6):
        case.tx(9, 3000, 800)
    case.send_tx_batch()
    for n in range(6):
        case.read_live(0x100, COUNT_RX_FRAMES)
        case.read_live(0x104, COUNT_DELIVERIES)
        case.read_live(0x124, COUNT_TX_FRAMES)
    case.settle()
    case.check_counters()

    # status registers with a parked fragment
    dg = case.datagram(1480 * 3)
    p = dg.split(1480)
    case.send([p[2]])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)
    case.send([p[0], p[1]])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # template rewrite while datagrams use it
    old = template_bytes(ttl=7)
    new = template_bytes(vlan=0x0070, ttl=70, options=OPTIONS_4)
    case.write_template(7, old)
    case.set_valid((1 << 9) | (1 << 10) | (1 << 7))
    case.settle()
    for w in range(16):
        case.write(TEMPLATE_DATA + 4 * w, int.from_bytes(new[4 * w:4 * w + 4], "little"))
    for n in range(60):
        case.tx(7, 600 + 8 * n, 256, alternative=new)
    case.send_tx_batch()
    case.cmd("WAIT_CYCLES", 400)
    case.write(CONTROL, 7 | 0x100)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.settle()
    for n in range(4):
        case.tx(7, 900, 256)
    case.settle()

    # A template load goes ahead of the next datagram's template fetch, so
    # back-to-back datagrams hold it off for one datagram at most. Their short
    # last fragments let the next descriptor wait for the template already.
    sent_before = case.regs.counter("TX_DATAGRAMS")
    for n in range(LOAD_DATAGRAMS):
        case.tx(9, 1464 + 8 * (1 + n % 3), 1472)
    case.send_tx_batch()
    case.cmd("WAIT_CYCLES", 100)
    case.write(CONTROL, 10 | 0x200)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.read_range(0x120, sent_before, sent_before + LOAD_DATAGRAMS // 2)
    for w in range(16):
        case.read(TEMPLATE_DATA + 4 * w)
    case.settle()

    # counters count on past 65,535
    case.write(0x100, 0)
    case.write(0x108, 0)
    runts = [case.raw(ref.ethernet_header(ethertype=0x0806), 10),
             case.raw(ref.ethernet_header(ethertype=0x0806), 2)]
    case.send_repeated(runts, 32769)
    case.settle()
    case.read(0x100)
    case.read(0x108)
    case.write(0x108, 0)
    case.read(0x108)

    # the timer tick acts as at least 64 cycles
    case.write(TIMER_TICK, 1)
    case.write(TIMEOUT, 8)
    dg = case.datagram(1480 * 2)
    case.send([dg.fragment(0, 1480)])
    case.cmd("EXPECT_QUIET", 6 * 64, 1)
    case.cmd("WAIT_DELIVERIES", 1, 1024 + 9 * 64 + 1400)
    case.rx.expire_all()
    dg.closed = True
    case.settle()
    case.read(0x11C)
    case.write(TIMER_TICK, 1024)
    case.write(TIMEOUT, 200)
    case.end_checks()


def run_core_reset(case):
    prologue(case)
    templates = {0: template_bytes(), 3: template_bytes(vlan=0x0033)}
    mask = setup_templates(case, templates)
    case.settle()

    # core reset in mid-traffic with accesses in flight
    case.write(TIMER_TICK, 3000)
    case.write(TIMEOUT, 111)
    case.read(TIMER_TICK)
    mixed_traffic(case, 60, 4, templates=(0, 3))
    case.cmd("WAIT_CYCLES", 500)
    case.cmd("WAIT_DMA_RX_MID", 20000)
    case.cmd("APB_READ", 0x000, READ_EXACT, ref.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT | ALLOW_ERROR)
    case.cmd("APB_WRITE", TIMER_TICK, 5000, flags=NO_WAIT | ALLOW_ERROR)
    case.cmd("WAIT_CYCLES", 12)
    case.core_reset_assert(phase=370)
    case.cmd("WAIT_CYCLES", 150)
    case.cmd("APB_READ", 0x000, READ_EXACT, 0, 0xFFFFFFFF, flags=EXPECT_ERROR)
    case.cmd("APB_WRITE", TIMEOUT, 9, flags=EXPECT_ERROR)
    # traffic and an access offered in the first cycle after release
    frames = [case.unfragmented(200), case.non_ipv4(90)]
    dg = case.datagram(2000)
    frames += dg.split(1480)
    case.send(frames)
    case.tx(0, 3000, 1472)
    case.cmd("APB_READ", TIMER_TICK, READ_EXACT, 0, 0xFFFFFFFF,
             flags=NO_WAIT | EXPECT_ERROR | AFTER_CORE_RELEASE)
    case.core_reset_release(phase=370)
    case.cmd("WAIT_APB")
    case.read(TIMER_TICK)
    case.read(TIMEOUT)
    case.read(VALID_LO)
    case.cmd("EXPECT_QUIET", 300, 2)
    case.set_valid(mask)
    case.settle()
    case.check_counters()
    case.read(FREE_GRANULES)

    # core reset while an access waits for the core side, which ends it with pslverr
    case.cmd("APB_READ", CONTEXTS_IN_USE, READ_EXACT, 0, 0xFFFFFFFF, flags=NO_WAIT | EXPECT_ERROR)
    case.cmd("WAIT_APB_ACCESS", 2000)
    case.cmd("WAIT_CYCLES", 10)
    case.core_reset_assert(phase=370)
    case.cmd("WAIT_APB")
    case.cmd("WAIT_CYCLES", 30)
    case.core_reset_release(phase=370)
    case.read(TIMER_TICK)
    case.set_valid(mask)
    case.settle()

    # core reset with deliveries and transmit frames held by back-pressure
    case.cmd("HOST_READY", READY_RANDOM, 60)
    case.cmd("MAC_TX_READY", READY_RANDOM, 90)
    case.uncertain = True
    mixed_traffic(case, 40, 3, templates=(3, 0))
    case.uncertain = False
    case.cmd("WAIT_CYCLES", 800)
    case.cmd("WAIT_MAC_TX_MID", 20000)
    case.core_reset_assert(phase=810)
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    case.cmd("WAIT_CYCLES", 3)
    case.send([case.unfragmented(26), case.unfragmented(1480)])
    case.core_reset_release(phase=120)
    case.set_valid(mask)
    case.tx(0, 5000, 1472)
    case.settle()
    case.check_counters()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # core reset while a frame is half received and parked contexts exist
    dg = case.datagram(1480 * 4)
    p = dg.split(1480)
    case.send([p[2], p[0]])
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.write(TIMER_TICK, 2000)
    case.send([p[1]])
    case.cmd("WAIT_RX_BEAT", len(case.frames) - 1, 20, 20000)
    case.core_reset_assert(phase=500)
    case.cmd("WAIT_CYCLES", 40)
    case.send([case.unfragmented(100), p[3]])
    case.tx(0, 700, 1472)
    case.core_reset_release(phase=900)
    case.read(TIMER_TICK)
    case.set_valid(mask)
    case.settle()
    case.read(CONTEXTS_IN_USE)
    case.flush()
    case.end_checks()


def run_apb_reset(case):
    prologue(case)
    templates = {0: template_bytes(), 1: template_bytes(vlan=0x0111)}
    mask = setup_templates(case, templates)
    case.write(TIMER_TICK, 3000)
    case.write(TIMEOUT, 150)
    case.settle()

    # apb reset in mid-traffic and mid-access, access in the first cycle after
    case.write(0x124, 0)
    mixed_traffic(case, 60, 6, tx_length=9000, templates=(0, 1))
    case.cmd("WAIT_CYCLES", 300)
    case.cmd("APB_READ", 0x100, READ_ANY, 0, 0, flags=NO_WAIT)
    case.cmd("WAIT_CYCLES", 25)
    case.cmd("APB_RESET_ASSERT")
    case.cmd("WAIT_CYCLES", 60)
    case.cmd("APB_READ", 0x000, READ_EXACT, ref.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT)
    case.cmd("APB_RESET_RELEASE")
    case.cmd("WAIT_APB")
    case.read(TIMER_TICK)
    case.read(TIMEOUT)
    case.read(VALID_LO)
    case.read(CONTROL)
    case.settle()
    case.check_counters()

    # an abandoned write takes effect or not, and is never replayed
    case.cmd("APB_WRITE", TIMER_TICK, 4000, flags=NO_WAIT)
    case.cmd("WAIT_CYCLES", 35)
    case.cmd("APB_RESET_ASSERT")
    case.cmd("WAIT_CYCLES", 30)
    case.cmd("APB_RESET_RELEASE")
    case.cmd("APB_READ", TIMER_TICK, READ_EITHER, 3000, 4000)
    case.write(TIMER_TICK, 3000)
    case.write(0x124, 0)
    case.write(0x100, 0)
    for n in range(3):
        case.tx(1, 6000, 1472)
    case.send_tx_batch()
    case.send([case.unfragmented(1000) for _ in range(20)])
    case.cmd("WAIT_CYCLES", 200)
    case.cmd("APB_RESET_ASSERT")
    case.cmd("WAIT_CYCLES", 15)
    case.cmd("APB_RESET_RELEASE")
    case.read(0x000)
    case.settle()
    case.check_counters()

    # short core reset during an apb access
    mixed_traffic(case, 30, 2, templates=(0,))
    case.cmd("WAIT_CYCLES", 300)
    case.cmd("APB_READ", 0x000, READ_EXACT, ref.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT | ALLOW_ERROR)
    case.cmd("APB_READ", TIMER_TICK, READ_EXACT, 1024, 0xFFFFFFFF,
             flags=NO_WAIT | ALLOW_ERROR | AFTER_CORE_RELEASE)
    case.cmd("WAIT_CYCLES", 8)
    case.core_reset_pulse(300)
    case.cmd("APB_READ", TIMER_TICK, READ_EXACT, 1024, 0xFFFFFFFF, flags=NO_WAIT)
    case.send([case.unfragmented(64), case.unfragmented(1200)])
    case.tx(0, 2000, 1472)
    case.cmd("WAIT_APB")
    case.cmd("WAIT_CYCLES", 50)
    case.read(TIMER_TICK)
    case.read(VALID_LO)
    case.set_valid(mask)
    case.settle()
    case.check_counters()

    # apb reset while a staging write waits behind a template load on the core side
    case.tx(0, 30000, 1472)
    case.cmd("WAIT_MAC_TX_MID", 20000)
    case.write(CONTROL, 1 | 0x200)
    loaded = case.regs.values[TEMPLATE_DATA + 12]
    case.cmd("APB_WRITE", TEMPLATE_DATA + 12, 0x5EC0FFEE, flags=NO_WAIT)
    case.cmd("WAIT_CYCLES", 60)
    case.cmd("APB_RESET_ASSERT")
    case.cmd("WAIT_CYCLES", 30)
    case.cmd("APB_RESET_RELEASE")
    # the next access waits for the abandoned write and must get its own response
    case.read(0x000)
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.cmd("APB_READ", TEMPLATE_DATA + 12, READ_EITHER, loaded, 0x5EC0FFEE)
    case.write(TEMPLATE_DATA + 12, loaded)
    case.read(CONTROL)
    case.settle()
    case.check_counters()

    # in scan mode the apb reset follows presetn directly
    case.cmd("SCAN_APB_RESET", 20)
    case.read(0x000)
    case.read(TIMER_TICK)
    case.settle()

    # apb reset while idle, then at once an access
    case.cmd("APB_RESET_ASSERT")
    case.cmd("WAIT_CYCLES", 20)
    case.cmd("APB_WRITE", TIMEOUT, 77, flags=NO_WAIT)
    case.regs.write(TIMEOUT, 77)
    case.cmd("APB_RESET_RELEASE")
    case.cmd("WAIT_APB")
    case.read(TIMEOUT)
    case.end_checks()


def run_apb_held(case):
    first = template_bytes(ttl=45)
    case.write_template(0, first)
    case.set_valid(1)

    # a staging write behind a load that a stalled datagram holds off
    # the write completes only after the load, so the reads queued behind it
    # find busy at 0 and the written word
    marked = 0x5EC0FFEE
    case.tx(0, 6000, 1472)
    case.cmd("WAIT_MAC_TX_MID", 2000)
    case.cmd("MAC_TX_READY", READY_NEVER, 0)
    case.write(TEMPLATE_DATA + 8, 0)
    case.write(CONTROL, 0x200)
    case.write(TEMPLATE_DATA + 12, marked, flags=NO_WAIT)
    case.read_expect(CONTROL, 0, 0x8000003F, flags=NO_WAIT)
    case.read(0x020, flags=NO_WAIT)
    case.read(TEMPLATE_DATA + 12, flags=NO_WAIT)
    case.read(TEMPLATE_DATA + 8, flags=NO_WAIT)
    case.cmd("WAIT_CYCLES", 400)
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    case.cmd("WAIT_APB")
    case.settle()

    # a commit behind a load, then a datagram on the committed template
    case.tx(0, 6000, 1472)
    case.cmd("WAIT_MAC_TX_MID", 2000)
    case.cmd("MAC_TX_READY", READY_NEVER, 0)
    case.write(CONTROL, 0x200)
    case.write(CONTROL, 1 | 0x100, flags=NO_WAIT)
    case.read_expect(CONTROL, 1, 0x3F, flags=NO_WAIT)
    case.read(0x130, flags=NO_WAIT)
    case.read(TEMPLATE_DATA + 12, flags=NO_WAIT)
    case.cmd("WAIT_CYCLES", 400)
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    case.cmd("WAIT_APB")
    case.cmd("APB_POLL", CONTROL, 0x80000000, 0, 2000)
    case.set_valid(3)
    case.tx(1, 2000, 800)
    case.settle()
    case.check_counters(skip=[name for name, _ in ref.COUNTERS if name.startswith("RX")])


def run_random(case):
    prologue(case)
    rng = case.random
    templates = {}
    for index in (0, 1, 2, 17, 40, 63):
        templates[index] = template_bytes(
            vlan=rng.choice([None, 0x0100 + index]),
            options=rng.choice([b"", OPTIONS_4, OPTIONS_8]),
            df=rng.randrange(2), ttl=rng.randrange(1, 256))
    setup_templates(case, templates)
    case.settle()
    open_flows = []
    pending = []
    paced = False
    source = 0x0A200000
    for step in range(700):
        roll = rng.random()
        if roll < 0.30 and len(open_flows) < 2:
            source += 1
            size = rng.choice([8, 16, 24, 40, 64, 256, 512, 1024, 1472])
            length = rng.randrange(size, min(6000, size * 12))
            dg = case.datagram(length, source=source, vlan=rng.choice([None, None, 0x0222]),
                               first_options=rng.choice([b"", OPTIONS_4]))
            pieces = dg.split(size)
            style = rng.random()
            if style < 0.3 and len(pieces) > 2:
                k = rng.randrange(1, len(pieces))
                pieces[k - 1], pieces[k] = pieces[k], pieces[k - 1]
            elif style < 0.45:
                head = pieces[:4]
                rng.shuffle(head)
                pieces[:4] = head
            elif style < 0.55:
                pieces.reverse()
            # a repeat right after its original, never after the last piece, stays a duplicate
            if rng.random() < 0.15 and len(pieces) > 1:
                k = rng.randrange(len(pieces) - 1)
                pieces.insert(k + 1, pieces[k])
            open_flows.append(pieces)
        elif roll < 0.55:
            pending.append(case.unfragmented(rng.randrange(0, 1481),
                                             vlan=rng.choice([None, 0x0333]),
                                             options=rng.choice([b"", b"", OPTIONS_8])))
        elif roll < 0.60:
            pending.append(case.non_ipv4(rng.randrange(60, 1519), ethertype=rng.choice([0x0806, 0x86DD])))
        elif roll < 0.66:
            eth = ref.ethernet_header()
            kind = rng.randrange(5)
            if kind == 0:
                header = eth + ref.ipv4_header(1, 2, 3, 17, 100, checksum=0x0001)
                pending.append(case.raw(header, 100))
            elif kind == 1:
                pending.append(case.raw(eth, rng.randrange(0, 45)))
            elif kind == 2:
                pending.append(case.raw(eth + ref.ipv4_header(1, 2, 3, 17, 100), 100,
                                        faults=rng.choice([1, 2, 4, 8])))
            elif kind == 3:
                pending.append(case.raw(ref.ethernet_header(ethertype=0x0806), rng.randrange(1505, 1700)))
            else:
                header = eth + ref.ipv4_header(1, 2, 3, 17, 20, mf=1)
                pending.append(case.raw(header, 20, pad=6))
        elif roll < 0.78:
            template = rng.choice(sorted(templates))
            _, _, header = ref.template_layout(templates[template])
            mss = rng.choice([16, 64, 256, 1000, (ref.MAX_FRAME - header) // 8 * 8])
            length = rng.choice([1, 7, rng.randrange(1, 3000), rng.randrange(1, 12000)])
            sent = length
            if rng.random() < 0.05:
                sent = max(1, length + rng.randrange(-40, 40))
            if rng.random() < 0.04:
                mss = rng.choice([8, 20, 1600])
            case.tx(template, length, mss, sent=sent)
        elif roll < 0.82:
            case.read_live(0x100, COUNT_RX_FRAMES)
        elif roll < 0.85:
            # with the host slower than the line, frames are spaced so the buffer never fills
            paced = rng.random() < 0.5
            case.cmd("HOST_READY", READY_RANDOM if paced else READY_ALWAYS, rng.randrange(180, 256))
            case.cmd("MAC_TX_READY", rng.choice([READY_ALWAYS, READY_RANDOM]), rng.randrange(100, 256))
        # move some fragments out
        for _ in range(rng.randrange(0, 4)):
            if open_flows:
                which = rng.randrange(len(open_flows))
                pending.append(open_flows[which].pop(0))
                if not open_flows[which]:
                    open_flows.pop(which)
        if len(pending) > 6 or (pending and rng.random() < 0.3):
            if paced:
                for frame in pending:
                    frame.idle_before = max(frame.idle_before, frame.beats() + 2)
            case.send(pending)
            pending = []
    for pieces in open_flows:
        pending += pieces
    case.send(pending)
    case.send_tx_batch()
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.cmd("MAC_TX_READY", READY_ALWAYS, 0)
    case.settle()
    case.check_counters()
    case.flush()
    case.end_checks()
    assert case.most_open <= 2, case.most_open


def run_rx_free_ring(case, frames_wanted=3000, group=8):
    prologue(case)

    # A parked fragment holds one granule for the whole run, so that FREE_GRANULES
    # stays below 256 and the poll below, which matches 128 to 255, cannot wait
    # on an idle block.
    case.write(TIMER_TICK, 0xFFFF)
    held = case.datagram(48, source=0x0A005001)
    case.send([held.fragment(24, 24)])
    case.settle()
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)

    # unfragmented IPv4 and non-IPv4 frames under random host stalls
    rng = case.random
    sent = 0
    while sent < frames_wanted:
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("APB_POLL", FREE_GRANULES, 0x180, 0x080, 4000)
        case.cmd("HOST_READY", READY_RANDOM, rng.randrange(102, 206))
        frames = []
        for _ in range(min(group, frames_wanted - sent)):
            idle = 0 if rng.random() < 0.5 else rng.randrange(20)
            if rng.random() < 0.5:
                frames.append(case.unfragmented(rng.randrange(0, 1481), idle=idle))
            else:
                frames.append(case.non_ipv4(rng.randrange(60, 1519), idle=idle))
        case.send(frames)
        sent += len(frames)
        case.read_range(FREE_GRANULES, 0, 256, flags=NO_WAIT)
        case.read_expect(0x10C, 0, flags=NO_WAIT)
        case.read_range(FREE_GRANULES, 0, 256, flags=NO_WAIT)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.settle()
    case.read(FREE_GRANULES)
    case.read(0x10C)

    case.send([held.fragment(0, 24)])
    case.write(TIMER_TICK, 1024)
    case.end_checks()


def run_rx_line_rate_jobs(case, frames_wanted=600):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Every eighth frame is the next 1,480-byte fragment of a 64 KB datagram,
    # and the others are 60-byte frames. With 24 bytes of preamble, FCS and gap
    # a frame, gaps of 2 and 16 idle cycles offer about 94% of the 200 Gb/s
    # line rate at 980 ps and 98% at 943 ps.
    first = case.datagram(65000, source=0x0A006001)
    second = case.datagram(1480 * 31, source=0x0A006002)
    pieces = first.split(1480) + second.split(1480)
    frames = []
    idle = 0
    for n in range(frames_wanted):
        if n % 8 == 7:
            frame = pieces.pop(0)
            frame.idle_before = idle
            idle = 16
        else:
            frame = case.unfragmented(26, idle=idle)
            idle = 2
        frames.append(frame)
    assert not pieces

    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.settle()

    # The longest delivery, a 16 KB piece of about 560 beats, followed by
    # 60-byte frames at the full line rate of 980 ps, one every 3.43 cycles,
    # which brings about 165 delivery jobs during that delivery.
    third = case.datagram(1480 * 12 + 8, source=0x0A006003)
    frames = third.split(1480)
    last = frames.pop()
    frames += [case.unfragmented(26) for _ in range(200)] + [last]
    line_rate(frames, 0.98)
    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.end_checks()


def run_rx_non_ipv4_jobs(case):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # A 16 KB delivery, then 200 60-byte non-IPv4 frames at the full line rate
    # of 980 ps. About 165 of their jobs wait during that delivery, which the
    # 192 free-ring rows hold only at one row a job.
    big = case.datagram(1480 * 12 + 8, source=0x0A009001)
    frames = big.split(1480)
    last = frames.pop()
    frames += [case.non_ipv4(60) for _ in range(200)] + [last]
    line_rate(frames, 0.98)
    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.end_checks()


def run_rx_job_handover(case, frames_wanted=1500):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Sections of 1,500 minimum frames, 0 to 3 idle cycles apart, with the host
    # ready at random in 62% to 88% of the cycles, so that the readout side
    # keeps filling and the spilled rows keep draining. A job pushed while the
    # last spilled row is read, and refused a ring write, waits on the push
    # side until that row lands, and a push in the cycle of its move must
    # queue behind it.
    rng = case.random
    for ready, idle_max in ((224, 1), (192, 2), (160, 4), (192, 3), (176, 3)):
        frames = []
        for _ in range(frames_wanted):
            if rng.random() < 0.5:
                frames.append(case.unfragmented(26, idle=rng.randrange(idle_max)))
            else:
                frames.append(case.non_ipv4(60, idle=rng.randrange(idle_max)))
        case.cmd("HOST_READY", READY_RANDOM, ready)
        case.send(frames)
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("HOST_READY", READY_ALWAYS, 0)
        case.settle()
    case.end_checks()


def line_rate(frames, period_ns, gbps=200, overhead=24):
    # each frame starts at the first cycle edge after the line's time for the frames before it
    wire_ns = 0.0
    cycle = 0
    for frame in frames:
        start = max(cycle, math.ceil(wire_ns / period_ns - 1e-9))
        frame.idle_before = start - cycle
        cycle = start + frame.beats()
        wire_ns += (frame.length() + overhead) * 8 / gbps


def run_rx_small_fragments(case, frames_wanted=4000):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # datagrams of 10 to 40 in-order fragments of 16 bytes, each a 60-byte frame
    rng = case.random
    frames = []
    while len(frames) < frames_wanted:
        count = rng.randrange(10, 41)
        dg = case.datagram(16 * count, source=0x0A007001)
        frames += dg.split(16)

    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames, idle=0)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.end_checks()


def run_rx_gap_fills(case, frames_wanted=4000):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Datagrams of 10 to 40 fragments of 16 bytes, each a 60-byte frame, sent in
    # groups of two or four: the odd fragments of a group are parked first, and
    # each even one then fills the gap ahead of a context with two link writes
    # (one at the start of a datagram). Groups of four bring two such fills
    # back to back.
    rng = case.random
    frames = []
    while len(frames) < frames_wanted:
        count = rng.randrange(10, 41)
        size = rng.choice((2, 4))
        dg = case.datagram(16 * count, source=0x0A008001)
        order = []
        for start in range(0, count, size):
            group = list(range(start, min(count, start + size)))
            order += group[1::2] + group[0::2]
        frames += dg.split(16, order=order)

    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames, idle=0)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.settle()

    # Eight gap fills back to back, each group followed by three unfragmented
    # frames of 5 to 14 beats, whose intra-frame links meet the fills' link
    # writes. This takes the link-write queue to its bound of 7 entries.
    frames = []
    for _ in range(12):
        dg = case.datagram(16 * 16, source=0x0A008002)
        frames += dg.split(16, order=list(range(1, 16, 2)) + list(range(0, 16, 2)))
        frames += [case.unfragmented(rng.randrange(100, 400)) for _ in range(3)]
    case.send(frames, idle=0)
    case.end_checks()


def run_rx_fragment_frame_mix(case, frames_wanted=2000, share=0.3):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Datagrams of 10 to 40 fragments of 16 bytes, each a 60-byte frame, with
    # 60-byte unfragmented frames in about 30% of the places. Each unfragmented
    # frame is a delivery job of its own, queued while the fragments keep link
    # writes coming. The first part sends each datagram in order, the second
    # with adjacent fragments swapped, so that every second fragment fills a gap.
    rng = case.random
    for swapped in (False, True):
        frames = []
        pieces = []
        while len(frames) < frames_wanted or pieces:
            if not pieces:
                count = rng.randrange(10, 41)
                dg = case.datagram(16 * count, source=0x0A00A001)
                order = None
                if swapped:
                    order = [k ^ 1 if k ^ 1 < count else k for k in range(count)]
                pieces = dg.split(16, order=order)
            if rng.random() < share:
                frames.append(case.unfragmented(26))
            else:
                frames.append(pieces.pop(0))

        case.cmd("RX_STALL_CHECK", 1)
        case.send(frames, idle=0)
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("RX_STALL_CHECK", 0)
        case.settle()
    case.end_checks()


def run_rx_gap_fill_runs(case, frames_wanted=3000):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Datagrams of 8 to 16 fragments of 16 bytes, each a 60-byte frame, sent as
    # their odd fragments and then their even ones. The odd ones take up to
    # every reorder context, and each even one after the first then fills the
    # gap between the chain and the next context with two link writes, so that
    # 3 to 7 such fills follow each other at one beat per cycle.
    rng = case.random
    most = 2 * case.rx.context_limit
    frames = []
    while len(frames) < frames_wanted:
        count = rng.randrange(8, most + 1)
        dg = case.datagram(16 * count, source=0x0A00B001)
        frames += dg.split(16, order=list(range(1, count, 2)) + list(range(0, count, 2)))

    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames, idle=0)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.end_checks()


def run_rx_gap_fill_sixes(case, frames_wanted=4000):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Datagrams of 12 to 36 fragments of 16 bytes, each a 60-byte frame, each
    # with addresses of its own. Every group of six goes as fragments 1, 3, 5,
    # 0, 2 and 4, so that runs of three gap fills follow each other at one beat
    # per cycle, above the line rate. The frames must all be taken within the
    # cycles of 94% of the bus rate and every datagram must be reassembled.
    frames = []
    n = 0
    while len(frames) < frames_wanted:
        count = 6 * case.random.randrange(2, 7)
        dg = case.datagram(16 * count, source=0x0A00E001 + n, destination=0x0A80E001 + 5 * n)
        order = [start + k for start in range(0, count, 6) for k in (1, 3, 5, 0, 2, 4)]
        frames += dg.split(16, order=order)
        n += 1
    beats = sum(frame.beats() for frame in frames)

    case.send(frames, idle=0)
    case.cmd("WAIT_SENT", math.ceil(beats / 0.94))
    case.end_checks()


def run_rx_job_fence(case, datagrams=16):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Datagrams of one size at a time, 16-byte fragments in 60-byte frames with
    # adjacent fragments swapped, so that every second fragment fills the gap
    # ahead of a context with two link writes. Three short deliveries (a 60-byte
    # unfragmented or non-IPv4 frame, or a complete datagram of two fragments)
    # sit at the same place in each datagram, and one idle cycle comes before
    # each datagram. They wait at the head of the job queue behind the walk of
    # the datagram before, while the fills of the next one keep bringing link
    # writes that must not hold them.
    rng = case.random
    for count, place, small in ((10, 3, False), (16, 6, False), (24, 12, True)):
        frames = []
        for _ in range(datagrams):
            dg = case.datagram(16 * count, source=0x0A00C001)
            pieces = dg.split(16, order=[k ^ 1 for k in range(count)])
            jobs = []
            for n in range(3):
                if small and n == 1:
                    pair = case.datagram(32, source=0x0A00C002)
                    jobs += pair.split(16)
                elif rng.random() < 0.5:
                    jobs.append(case.unfragmented(26))
                else:
                    jobs.append(case.non_ipv4(60))
            pieces[place:place] = jobs
            pieces[0].idle_before = 1
            frames += pieces

        case.cmd("RX_STALL_CHECK", 1)
        case.send(frames)
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("RX_STALL_CHECK", 0)
        case.settle()
    case.end_checks()


def run_rx_line_rate_pairs(case):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # The 1,480-byte fragments of a 64 KB datagram, each followed by 8 60-byte
    # frames, and the 12th, 24th and 36th, which each start a 16 KB piece, by
    # 180. The 60-byte frames are datagrams of two 16-byte fragments, a quarter
    # of them last fragment first, so that each is a two-row delivery and 90 of
    # them arrive while a piece is read out.
    rng = case.random
    big = case.datagram(65000, source=0x0A00D000)
    fragments = big.split(1480)
    counts = [180 if k % 12 == 11 else 8 for k in range(len(fragments))]
    total = sum(counts) // 2
    swapped = set(rng.sample(range(total), total // 4))
    frames = []
    n = 0
    for fragment, count in zip(fragments, counts):
        frames.append(fragment)
        for _ in range(count // 2):
            pair = case.datagram(32, source=0x0A00D001 + n, destination=0x0A80D001 + 3 * n)
            order = [1, 0] if n in swapped else None
            frames += pair.split(16, order=order)
            n += 1
    line_rate(frames, 0.98)

    case.cmd("RX_STALL_CHECK", 1)
    case.send(frames)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.end_checks()


def run_rx_line_rate_pieces(case, datagrams=90):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # Eleven 1,480-byte fragments of a 64 KB datagram and the first fragments
    # of 90 datagrams of twelve 16-byte fragments leave 34 granules free. The
    # big datagram's 12th fragment then starts a 16 KB piece, and the other
    # fragments of the 90 follow in rounds at the line rate. While the piece
    # is read out, fewer than 24 granules are free, so each of them is
    # delivered alone for buffer pressure, a two-row job behind the piece.
    # Which ones are, and which small frames find no buffer or no context,
    # depends on the readout's timing, so the 90 datagrams are checked only
    # by their deliveries.
    big = case.datagram(65000, source=0x0A00E000)
    fragments = big.split(1480)[:12]

    # each datagram takes a way-0 set of its own, so that none finds both ways taken
    rng = case.random
    taken = set()
    sets = {ref.flow_sets(big.key)[0]}
    small = []
    for n in range(datagrams):
        destination = 0x0A80E001 + 3 * n
        ident = case.ident()
        source = find_source(rng, taken, destination, ident, lambda s0, s1: s0 not in sets)
        sets.add(ref.flow_sets((source, destination, ident, 17))[0])
        small.append(case.datagram(16 * 12, source=source, destination=destination, ident=ident))
    pieces = [dg.split(16) for dg in small]
    start = fragments[:11] + [p[0] for p in pieces]
    rounds = [p[k] for k in range(1, 12) for p in pieces]
    line_rate(start + fragments[11:] + rounds, 0.98)

    case.cmd("RX_STALL_CHECK", 1)
    case.send(start)
    case.send(fragments[11:])
    case.uncertain = True
    case.send(rounds)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("RX_STALL_CHECK", 0)
    case.wait_idle()
    case.uncertain = False

    # the flush times out the big datagram and every small one left open
    case.flush()
    frames = len(rounds)
    case.check_counters({"RX_DROP_NO_BUFFER": (0, frames), "RX_DROP_NO_CONTEXT": (0, frames),
                         "RX_TIMEOUTS": (1, 1 + datagrams)})
    case.read(FREE_GRANULES)
    case.read(CONTEXTS_IN_USE)


def run_rx_reaper_room(case, stale_set=5, first=100, windows=10, hold=440):
    # The registers are written without waiting, so that the frames are queued while the
    # table initializes. No slot is then free for a sweep before the first gap below, and
    # each gap takes one sweep, so the sweep reaches the stale flow's set in about its
    # sixth window.
    case.write(TIMER_TICK, 64, flags=NO_WAIT)
    case.write(TIMEOUT, 2, flags=NO_WAIT)

    # a flow with a chain and all 8 reorder contexts
    rng = case.random
    destination = 0x0A80F001
    ident = case.ident()
    source = find_source(rng, set(), destination, ident, lambda s0, s1: s0 == stale_set)
    stale = case.datagram(24 * 18, source=source, destination=destination, ident=ident)
    case.send([stale.fragment(48 * k, 24) for k in range(9)])

    # it expires while minimum frames take every slot
    case.send([case.unfragmented(26) for _ in range(first)])
    case.rx.expire_all()
    stale.closed = True

    # Each window opens with three idle slots, and while the host holds off and jobs wait in
    # the rows, only the last of them has room for a sweep. Minimum frames then keep a
    # request in every slot. Once the sweep has timed out the stale flow, the reaper must
    # release two of its orphans within five slots, against the room that these requests
    # leave, so that both fragments of the probe that follows park. A probe that finds no
    # context keeps a chain that the next window's probe, a new datagram of the same key,
    # would complete with its own bytes. Before that sweep the expired entry still holds the
    # key and the probe's frames are dropped as no entry, and the window in which it comes
    # is not known exactly, so the probes are uncertain.
    probes = []
    for window in range(windows):
        case.send([case.unfragmented(26, idle=6)] + [case.unfragmented(26) for _ in range(4)])
        if window > 0:
            probe = case.datagram(96, source=source, destination=destination, ident=ident)
            probes.append(probe)
            case.uncertain = True
            case.send([probe.fragment(24, 24), probe.fragment(72, 24), probe.fragment(0, 24),
                       probe.fragment(48, 24)])
            case.uncertain = False
        case.send([case.unfragmented(26) for _ in range(3)])

    # the host stops shortly before the first window and takes the rows only after the last
    case.cmd("WAIT_CYCLES", hold)
    case.cmd("HOST_READY", READY_NEVER, 0)
    case.cmd("WAIT_SENT", WAIT_LIMIT)
    case.cmd("HOST_READY", READY_ALWAYS, 0)
    case.settle()

    # the probes after the sweep complete
    case.cmd("MIN_COMPLETE", probes[0].index, len(probes), 3)
    case.flush()
    case.end_checks({"RX_DROP_NO_ENTRY": (0, 4 * len(probes))})


def run_rx_reset_sweep(case, frames_wanted=120, waits=range(60, 701, 40), widths=(183, 652)):
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)

    # First fragments of 120 datagrams, each of its own key, then a core reset of two or three
    # cycles while the sweep times them out. A sweep cut by the reset must time out nothing
    # after it and release no granule a second time. The pulse falls between two clock edges
    # or across one, over a spread of waits after the last frame.
    count = 0
    for wait in waits:
        for width in widths:
            case.write(TIMER_TICK, 64)
            case.write(TIMEOUT, 2)
            frames = []
            for _ in range(frames_wanted):
                dg = case.datagram(32, source=0x0A120000 + count,
                                   destination=0x0A920000 + 3 * count)
                frames.append(dg.fragment(0, 16))
                count += 1

            # the sweep times out some of them before the pulse, which ones depends on the wait
            case.uncertain = True
            case.send(frames, idle=0)
            case.uncertain = False
            case.cmd("WAIT_SENT", WAIT_LIMIT)
            case.cmd("WAIT_CYCLES", wait)
            case.core_reset_pulse(width)
            case.cmd("EXPECT_QUIET", 1500, 1)
            case.read_expect(FREE_GRANULES, 256)
            case.read_expect(CONTEXTS_IN_USE, 0)
            case.check_counters()
    case.end_checks()


def run_rx_way_ages(case, sets=(0x05, 0x9A, 0xF3), tick=64, timeout=80):
    # Two entries of one set index, one in each way, with ages far apart. The sweep reads
    # both ways of a set in one slot and must time out each by its own stamp, and a request
    # must judge the way that holds its key by that way's stamp. With TIMEOUT 80 and a tick
    # of 64 an entry expires 5,057 to 5,120 cycles after its last fragment, and an idle sweep
    # reaches it within 512 cycles of that.
    prologue(case)
    case.cmd("WAIT_CYCLES", 400)
    case.write(TIMER_TICK, tick)
    case.write(TIMEOUT, timeout)
    rng = case.random
    taken = set()
    destination = 0x0A6E0001
    for index in sets:
        # the entry of way 0 is the older one: it must be timed out within 6,100 cycles of its
        # only fragment, and the entry of way 1, 2,900 cycles old then, completes afterwards
        ident = case.ident()
        older = case.datagram(48, destination=destination, ident=ident,
                              source=find_source(rng, taken, destination, ident,
                                                 lambda s0, s1: s0 == index))
        younger = case.datagram(48, destination=destination, ident=ident,
                                source=find_source(rng, taken, destination, ident,
                                                   lambda s0, s1: s0 == index and s1 == index))
        case.send([older.fragment(0, 24)])
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("WAIT_CYCLES", 3200)
        case.send([younger.fragment(0, 24)])
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("WAIT_CYCLES", 2900)
        case.rx.expire([older.key])
        older.closed = True
        case.settle()
        case.check_counters()
        case.send([younger.fragment(24, 24)])
        case.settle()

        # the entry of way 1 is the older one: the entry of way 0 is hit every 1,500 cycles
        # while the entry of way 1 gets no fragment for 7,500 cycles and is timed out. The
        # second fragment of the timed-out datagram then starts a new entry in way 1 and
        # waits in a context, and the datagram of way 0 completes.
        ident = case.ident()
        kept = case.datagram(24 * 10, destination=destination, ident=ident,
                             source=find_source(rng, taken, destination, ident,
                                                lambda s0, s1: s0 == index))
        left = case.datagram(48, destination=destination, ident=ident,
                             source=find_source(rng, taken, destination, ident,
                                                lambda s0, s1: s0 == index and s1 == index))
        pieces = kept.split(24)
        case.send([pieces[0]])
        case.cmd("WAIT_SENT", WAIT_LIMIT)
        case.cmd("WAIT_CYCLES", 200)
        case.send([left.fragment(0, 24)])
        for piece in pieces[1:6]:
            case.cmd("WAIT_SENT", WAIT_LIMIT)
            case.cmd("WAIT_CYCLES", 1500)
            case.send([piece])
        case.rx.expire([left.key])
        left.closed = True
        case.settle()
        case.check_counters()
        case.send([left.fragment(24, 24), pieces[6]])
        for piece in pieces[7:]:
            case.cmd("WAIT_SENT", WAIT_LIMIT)
            case.cmd("WAIT_CYCLES", 1500)
            case.send([piece])
        case.settle()

        # the entry that waits in a context is timed out without a delivery
        case.flush()
    case.end_checks()


RUNS = {
    "workload": run_workload,
    "frames": run_frames,
    "min_frames": run_min_frames,
    "reorder": None,
    "duplicates": run_duplicates,
    "large": run_large,
    "backpressure": run_backpressure,
    "tx_corners": run_tx_corners,
    "apb": run_apb,
    "core_reset": run_core_reset,
    "apb_reset": run_apb_reset,
    "apb_held": run_apb_held,
    "random_seed1": run_random,
    "rx_free_ring": run_rx_free_ring,
    "rx_line_rate_jobs": run_rx_line_rate_jobs,
    "rx_small_fragments": run_rx_small_fragments,
    "rx_gap_fills": run_rx_gap_fills,
    "rx_non_ipv4_jobs": run_rx_non_ipv4_jobs,
    "rx_job_handover": run_rx_job_handover,
    "rx_fragment_frame_mix": run_rx_fragment_frame_mix,
    "rx_gap_fill_runs": run_rx_gap_fill_runs,
    "rx_job_fence": run_rx_job_fence,
    "rx_line_rate_pairs": run_rx_line_rate_pairs,
    "rx_line_rate_pieces": run_rx_line_rate_pieces,
    "rx_reaper_room": run_rx_reaper_room,
    "rx_gap_fill_sixes": run_rx_gap_fill_sixes,
    "rx_reset_sweep": run_rx_reset_sweep,
    "rx_way_ages": run_rx_way_ages,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--contexts", type=int, default=ref.REORDER_CONTEXTS)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    names = args.only or list(RUNS)
    total = 0
    for name in names:
        case = Case(name, args.contexts)
        if name == "reorder":
            run_reorder(case, args.contexts)
        else:
            RUNS[name](case)
        path, count = case.write_file(args.out)
        total += count
        print("%-18s %7d words %5d frames %4d datagrams %4d tx" % (
            name, count, len(case.frames), len(case.datagrams), len(case.txds)))
    print("total %d words" % total)


if __name__ == "__main__":
    main()
