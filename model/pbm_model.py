#!/usr/bin/env python3
# Saar-PBM reference model

import argparse
import random
import sys
from collections import deque

BEAT_BYTES = 32
BURST_BYTES = 64
MAX_BURSTS = 256
PORTS = 4
QUEUES = 8
DESCRIPTORS_PER_PORT = 256
QUEUE_ENTRIES = 256
SLOTS = 512
SLOT_CAP = 64
HEAD_DEPTH = 2
GATHER_BURSTS = 2
RX_FIFO_BEATS = 8
EGRESS_CREDITS = 4
PCLK_NS = 2.4824
BEATS_PER_MCLK = 1.0 / PCLK_NS
FULL_KEEP = (1 << BEAT_BYTES) - 1


def popcount(value):
    return bin(value).count("1")


def bank_of(addr):
    return ((addr & 7) + ((addr >> 8) & 7)) % 8


def burst_addr(index, burst):
    return (index << 8) | burst


def descriptor_index(port, local):
    return (port << 8) | local


def keep_bytes(count):
    return (1 << count) - 1


# bundle construction

def make_bundle_bytes(mask, seq, size, length=None):
    if length is None:
        length = size
    rng = random.Random(mask * 65537 + seq * 131 + size)
    header = mask.to_bytes(4, "little") + (length & 0xFFFF).to_bytes(2, "little") + (seq & 0xFFFF).to_bytes(2, "little")
    body = bytes(rng.getrandbits(8) for _ in range(max(0, size - 8)))
    return (header + body)[:size]


def make_beats(mask, seq, size, length=None, tuser_beat=None, keep_fault=None):
    data = make_bundle_bytes(mask, seq, size, length)
    beats = []
    count = (size + BEAT_BYTES - 1) // BEAT_BYTES
    for k in range(count):
        chunk = data[k * BEAT_BYTES:(k + 1) * BEAT_BYTES]
        keep = keep_bytes(len(chunk))
        chunk = chunk + bytes(BEAT_BYTES - len(chunk))
        last = k == count - 1
        beats.append([chunk, keep, tuser_beat == k, last])

    # apply a tkeep fault (beat, keep) for bad-rule cases
    if keep_fault is not None:
        beats[keep_fault[0]][1] = keep_fault[1]
    return [tuple(beat) for beat in beats]


def is_contiguous(keep):
    return keep != 0 and (keep & (keep + 1)) == 0


class Parsed:
    def __init__(self):
        self.mask = 0
        self.length = 0
        self.seq = 0
        self.byte_count = 0
        self.beats = 0
        self.bursts = 0
        self.last_bytes = 0
        self.bad = False
        self.reason = "good"
        self.drop = False
        self.data = b""


def parse_bundle(beats):
    result = Parsed()
    header = beats[0][0]
    result.mask = int.from_bytes(header[0:4], "little")
    result.length = int.from_bytes(header[4:6], "little")
    result.seq = int.from_bytes(header[6:8], "little")
    result.beats = len(beats)
    reasons = []

    # check every beat
    for k, (data, keep, user, last) in enumerate(beats):
        result.byte_count += popcount(keep)
        if user:
            reasons.append("tuser")
        if not last and keep != FULL_KEEP:
            reasons.append("keep")
        if last and not is_contiguous(keep):
            reasons.append("last_keep")
    if not beats[-1][3]:
        reasons.append("no_tlast")
    if result.length != result.byte_count:
        reasons.append("length")

    # cut at 256 bursts
    bursts = (len(beats) + 1) // 2
    if bursts > MAX_BURSTS:
        reasons.append("too_long")
        bursts = MAX_BURSTS
    result.bursts = bursts
    kept = beats[:2 * bursts]
    result.data = b"".join(data for data, _, _, _ in kept)
    tail = result.byte_count - (bursts - 1) * BURST_BYTES
    result.last_bytes = tail % BURST_BYTES if 0 < tail <= BURST_BYTES else 0

    result.bad = bool(reasons)
    result.reason = ",".join(sorted(set(reasons))) if reasons else "good"
    result.drop = result.bad or result.mask == 0
    if result.mask == 0 and not result.bad:
        result.reason = "zero_mask"
    return result


def credits_needed(mask):
    return [popcount((mask >> (8 * port)) & 0xFF) for port in range(PORTS)]


def subscribers(mask):
    return [(port, queue) for port in range(PORTS) for queue in range(QUEUES) if mask >> (8 * port + queue) & 1]


def burst_beats(burst, bursts, last_bytes):
    if burst != bursts - 1:
        return 2
    size = last_bytes if last_bytes else BURST_BYTES
    return 1 if size <= BEAT_BYTES else 2


# transaction-level expectation

def expected_streams(feeds):
    """Per (egress port, queue, ingress port): the list of bundle byte strings in order."""
    expect = {}
    for ingress, bundles in feeds.items():
        for beats in bundles:
            parsed = parse_bundle(beats)
            if parsed.drop:
                continue
            payload = parsed.data[:parsed.byte_count]
            for port, queue in subscribers(parsed.mask):
                expect.setdefault((port, queue, ingress), []).append(payload)
    return expect


# cycle-approximate block

class Bundle:
    def __init__(self, ident, ingress, beats):
        self.ident = ident
        self.ingress = ingress
        self.beats = beats
        self.parsed = parse_bundle(beats)
        self.index = None
        self.writes_done = 0
        self.ended = False
        self.gathered = 0


class Entry:
    def __init__(self, bundle, queue):
        self.bundle = bundle
        self.queue = queue
        self.index = bundle.index
        self.bursts = bundle.parsed.bursts
        self.last_bytes = bundle.parsed.last_bytes


class Window:
    def __init__(self, depth):
        self.depth = depth
        self.entries = [None] * depth
        self.pointer = 0

    def lookup(self, addr):
        for entry in self.entries:
            if entry is not None and entry[0] == addr:
                return entry[1]
        return None

    def insert(self, addr, slot):
        self.entries[self.pointer] = (addr, slot)
        self.pointer = (self.pointer + 1) % self.depth

    def clear_slot(self, slot):
        for k, entry in enumerate(self.entries):
            if entry is not None and entry[1] == slot:
                self.entries[k] = None


class Matcher:
    """Joins, one pick per cycle, slot counts and frees."""

    def __init__(self, window_depth=16, slots=SLOTS, slot_cap=SLOT_CAP, ports=PORTS):
        self.window = Window(window_depth)
        self.count = [0] * slots
        self.free = deque(range(slots))
        self.slot_cap = slot_cap
        self.ports = ports
        self.lists = [deque() for _ in range(ports)]
        self.pick_pointer = 0
        self.joins_total = 0
        self.reads_total = 0
        self.freed = []

    def cycle(self, heads, takes, bank_ok=lambda addr: True, can_pick=True):
        """heads: per port the front head address or None; takes: {slot: ports taking it this cycle}.
        Returns (joined ports, picked (port, addr, slot) or None)."""
        joins = {}
        joined = []
        waiting = []

        # join every matching front head
        for port in range(self.ports):
            addr = heads[port]
            if addr is None or len(self.lists[port]) >= self.slot_cap:
                continue
            slot = self.window.lookup(addr)
            if slot is None:
                waiting.append(port)
                continue
            joins[slot] = joins.get(slot, 0) + 1
            self.lists[port].append(slot)
            joined.append(port)

        # pick one new read, round robin
        picked = None
        if can_pick and self.free:
            for offset in range(self.ports):
                port = (self.pick_pointer + offset) % self.ports
                if port in waiting and bank_ok(heads[port]):
                    slot = self.free.popleft()
                    self.count[slot] = 1
                    self.window.insert(heads[port], slot)
                    self.lists[port].append(slot)
                    picked = (port, heads[port], slot)
                    self.pick_pointer = (port + 1) % self.ports
                    self.reads_total += 1
                    break

        # apply count + joins - takes, free at zero
        self.freed = []
        for slot in set(joins) | set(takes):
            self.count[slot] += joins.get(slot, 0) - len(takes.get(slot, ()))
            assert self.count[slot] >= 0, "slot count below zero"
            if self.count[slot] == 0:
                self.window.clear_slot(slot)
                self.free.append(slot)
                self.freed.append(slot)
        self.joins_total += len(joined)
        return joined, picked


class Block:
    def __init__(self, window_depth=16, read_latency=24, ready_rate=1.0, egress_rates=None,
                 ingress_rates=None, seed=1, bank_rule="cycles", policy="read_first"):
        self.rng = random.Random(seed)
        self.policy = policy
        self.bank_rule = bank_rule
        self.last_accept = 0
        self.deadlock = False
        self.cycle_count = 0
        self.read_latency = read_latency
        self.ready_rate = ready_rate
        self.ingress_rates = ingress_rates or [BEATS_PER_MCLK] * PORTS
        self.egress_rates = egress_rates or [BEATS_PER_MCLK] * PORTS
        self.next_ident = 0

        # ingress side
        self.pending = [deque() for _ in range(PORTS)]
        self.mac_bundle = [None] * PORTS
        self.mac_beat = [0] * PORTS
        self.mac_phase = [0.0] * PORTS
        self.mac_stalls = [0] * PORTS
        self.rx_fifo = [deque() for _ in range(PORTS)]
        self.gather = [[] for _ in range(PORTS)]
        self.writes = [deque() for _ in range(PORTS)]
        self.open_bundle = [None] * PORTS
        self.uncommitted = [deque() for _ in range(PORTS)]

        # descriptors and credits
        self.desc_free = [[True] * DESCRIPTORS_PER_PORT for _ in range(PORTS)]
        self.desc_pointer = [0] * PORTS
        self.desc_count = {}
        self.desc_used = 0
        self.desc_used_peak = 0
        self.queue_credits = [QUEUE_ENTRIES] * PORTS

        # queue managers
        self.queues = [deque() for _ in range(PORTS)]
        self.serving = [None] * PORTS
        self.serve_burst = [0] * PORTS
        self.head_reg = [deque() for _ in range(PORTS)]
        self.outstanding = [deque() for _ in range(PORTS)]

        # matcher, scheduler, controller, fan-out
        self.matcher = Matcher(window_depth)
        self.read_reg = None
        self.sched_pointer = 0
        self.bank_history = deque(maxlen=3)
        self.bank_cycles = deque(maxlen=3)
        self.command = None
        self.dram = {}
        self.responses = []
        self.slot_data = {}
        self.slot_ready = set()
        self.fan_pointer = 0
        self.egress_credits = [EGRESS_CREDITS] * PORTS
        self.egress_fifo = [deque() for _ in range(PORTS)]
        self.egress_phase = [self.rng.random() for _ in range(PORTS)]
        self.takes = {}
        self.tx_half = [0] * PORTS

        # results
        self.tx_beats = [[] for _ in range(PORTS)]
        self.delivered = [[] for _ in range(PORTS)]
        self.writes_accepted = 0
        self.reads_accepted = 0
        self.drops = 0
        self.bubbles = 0
        self.bubble_log = []
        self.idle_cycles = 0
        self.accept_log = []

    # feeding

    def feed(self, port, beats):
        bundle = Bundle(self.next_ident, port, beats)
        self.next_ident += 1
        self.pending[port].append(bundle)
        return bundle

    # descriptor allocation

    def allocate(self, port, mask):
        need = credits_needed(mask)
        if any(need[q] > self.queue_credits[q] for q in range(PORTS)):
            return None
        for offset in range(DESCRIPTORS_PER_PORT):
            local = (self.desc_pointer[port] + offset) % DESCRIPTORS_PER_PORT
            if self.desc_free[port][local]:
                self.desc_free[port][local] = False
                self.desc_pointer[port] = (local + 1) % DESCRIPTORS_PER_PORT
                for q in range(PORTS):
                    self.queue_credits[q] -= need[q]
                self.desc_used += 1
                self.desc_used_peak = max(self.desc_used_peak, self.desc_used)
                return descriptor_index(port, local)
        return None

    def free_descriptor(self, index):
        port = index >> 8
        assert not self.desc_free[port][index & 0xFF], "double free"
        self.desc_free[port][index & 0xFF] = True
        self.desc_count.pop(index, None)
        self.desc_used -= 1

    # MAC rx side at pclk rate

    def step_mac_rx(self, port):
        if self.mac_bundle[port] is None:
            if not self.pending[port]:
                self.mac_phase[port] = 0.0
                return
            self.mac_bundle[port] = self.pending[port].popleft()
            self.mac_beat[port] = 0
        self.mac_phase[port] += self.ingress_rates[port]
        if self.mac_phase[port] < 1.0:
            return
        if len(self.rx_fifo[port]) >= RX_FIFO_BEATS:
            self.mac_stalls[port] += 1
            self.mac_phase[port] = 1.0
            return
        self.mac_phase[port] -= 1.0
        bundle = self.mac_bundle[port]
        self.rx_fifo[port].append((bundle, self.mac_beat[port]))
        self.mac_beat[port] += 1
        if self.mac_beat[port] == len(bundle.beats):
            self.mac_bundle[port] = None

    # ingress beat into the gather buffer

    def step_ingress(self, port):
        if not self.rx_fifo[port] or len(self.writes[port]) >= GATHER_BURSTS:
            return
        bundle, beat = self.rx_fifo[port][0]

        # allocate at the header, stall if no descriptor or credits
        if beat == 0:
            index = self.allocate(port, bundle.parsed.mask)
            if index is None:
                return
            bundle.index = index
            self.uncommitted[port].append(bundle)
        self.rx_fifo[port].popleft()

        # gather two beats per burst, discard beats past the cut
        last = beat == len(bundle.beats) - 1
        if beat < 2 * MAX_BURSTS:
            self.gather[port].append(bundle.beats[beat][0])
            if len(self.gather[port]) == 2 or last or beat == 2 * MAX_BURSTS - 1:
                data = b"".join(self.gather[port]).ljust(BURST_BYTES, b"\0")
                addr = burst_addr(bundle.index, bundle.gathered)
                self.writes[port].append((addr, data, bundle))
                bundle.gathered += 1
                self.gather[port] = []
        if last:
            bundle.ended = True
            self.try_commit(port)

    def try_commit(self, port):
        while self.uncommitted[port]:
            bundle = self.uncommitted[port][0]
            if not bundle.ended or bundle.writes_done < bundle.parsed.bursts:
                return
            self.uncommitted[port].popleft()
            self.commit(bundle)

    def commit(self, bundle):
        parsed = bundle.parsed
        if parsed.drop:
            need = credits_needed(parsed.mask)
            for q in range(PORTS):
                self.queue_credits[q] += need[q]
            self.free_descriptor(bundle.index)
            self.drops += 1
            return
        self.desc_count[bundle.index] = popcount(parsed.mask)
        for port, queue in subscribers(parsed.mask):
            self.queues[port].append(Entry(bundle, queue))

    def release(self, port, entry):
        self.queue_credits[port] += 1
        self.desc_count[entry.index] -= 1
        if self.desc_count[entry.index] == 0:
            self.free_descriptor(entry.index)

    # queue manager: all queues of a port in enqueue order, one bundle at a time

    def step_queue(self, port):
        if self.serving[port] is None and self.queues[port]:
            self.serving[port] = self.queues[port].popleft()
            self.serve_burst[port] = 0
        entry = self.serving[port]
        if entry is None:
            return
        if len(self.head_reg[port]) >= HEAD_DEPTH or len(self.outstanding[port]) >= SLOT_CAP:
            return
        burst = self.serve_burst[port]
        self.head_reg[port].append(burst_addr(entry.index, burst))
        self.outstanding[port].append((entry, burst))
        self.serve_burst[port] += 1
        if self.serve_burst[port] == entry.bursts:
            self.serving[port] = None

    # return buffer and fan-out

    def step_responses(self):
        write_bank = None
        if self.responses and self.responses[0][0] <= self.cycle_count:
            _, slot, data = self.responses.pop(0)
            assert slot not in self.slot_ready, "response to a slot with data"
            self.slot_data[slot] = data
            self.slot_ready.add(slot)
            write_bank = slot & 1
        return write_bank

    def step_fanout(self, write_bank):
        lists = self.matcher.lists
        self.takes = {}
        chosen = None
        for offset in range(PORTS):
            port = (self.fan_pointer + offset) % PORTS
            if lists[port] and self.egress_credits[port] > 0:
                slot = lists[port][0]
                if slot in self.slot_ready and (slot & 1) != write_bank:
                    chosen = slot
                    self.fan_pointer = (port + 1) % PORTS
                    break
        if chosen is None:
            return
        takers = [p for p in range(PORTS) if lists[p] and lists[p][0] == chosen and self.egress_credits[p] > 0]
        self.takes[chosen] = takers
        for port in takers:
            lists[port].popleft()
            self.egress_credits[port] -= 1
            self.deliver(port, self.slot_data[chosen])
        if len(takers) == self.matcher.count[chosen]:
            self.slot_ready.discard(chosen)

    def deliver(self, port, data):
        entry, burst = self.outstanding[port].popleft()
        beats = burst_beats(burst, entry.bursts, entry.last_bytes)
        self.egress_fifo[port].append((entry, burst, data, beats))
        if burst == entry.bursts - 1:
            self.delivered[port].append(entry)
            self.release(port, entry)

    # egress FIFO drained at pclk rate, one credit per burst

    def step_egress(self, port):
        fifo = self.egress_fifo[port]
        if not fifo:
            self.egress_phase[port] = min(self.egress_phase[port], 1.0)
            return
        self.egress_phase[port] += self.egress_rates[port]
        while self.egress_phase[port] >= 1.0 and fifo:
            self.egress_phase[port] -= 1.0
            entry, burst, data, beats = fifo[0]
            if self.send_beat(port, entry, burst, data, beats):
                fifo.popleft()
                self.egress_credits[port] += 1

    def send_beat(self, port, entry, burst, data, beats):
        half = self.tx_half[port]
        last_burst = burst == entry.bursts - 1
        last = last_burst and half == beats - 1
        if last:
            size = entry.last_bytes if entry.last_bytes else BURST_BYTES
            keep = keep_bytes(size - BEAT_BYTES * half)
        else:
            keep = FULL_KEEP
        self.tx_beats[port].append((data[half * BEAT_BYTES:(half + 1) * BEAT_BYTES], keep, False, last))
        if half == beats - 1:
            self.tx_half[port] = 0
            return True
        self.tx_half[port] = half + 1
        return False

    # scheduler: command register, four-command bank rule

    def bank_legal(self, addr):
        bank = bank_of(addr)
        if self.bank_rule == "accepted":
            return bank not in self.bank_history
        return all(bank != used or self.cycle_count - cycle >= 4 for cycle, used in self.bank_cycles)

    def step_scheduler(self):
        if self.command is not None:
            if self.rng.random() >= self.ready_rate:
                return
            self.accept(self.command)
            self.command = None
        sources = []
        if self.read_reg is not None:
            sources.append(("read", self.read_reg[0]))
        else:
            sources.append(None)
        for port in range(PORTS):
            sources.append(("write", self.writes[port][0][0]) if self.writes[port] else None)
        offered = [k for k, source in enumerate(sources) if source is not None]
        if not offered:
            self.idle_cycles += 1
            return
        order = [(self.sched_pointer + offset) % len(sources) for offset in range(len(sources))]
        if self.policy == "read_first":
            order = [0] + [k for k in order if k != 0]
        for k in order:
            if sources[k] is not None and self.bank_legal(sources[k][1]):
                if k != 0 or self.policy != "read_first":
                    self.sched_pointer = (k + 1) % len(sources)
                if k == 0:
                    self.command = ("read",) + self.read_reg
                    self.read_reg = None
                else:
                    addr, data, bundle = self.writes[k - 1].popleft()
                    self.command = ("write", addr, data, bundle)
                if self.ready_rate >= 1.0:
                    self.accept(self.command)
                    self.command = None
                return
        self.bubbles += 1
        self.bubble_log.append(self.cycle_count)

    def accept(self, command):
        self.accept_log.append((self.cycle_count, command[0], command[1]))
        self.bank_history.append(bank_of(command[1]))
        self.bank_cycles.append((self.cycle_count, bank_of(command[1])))
        self.last_accept = self.cycle_count
        if command[0] == "write":
            _, addr, data, bundle = command
            self.dram[addr] = data
            self.writes_accepted += 1
            bundle.writes_done += 1
            self.try_commit(bundle.ingress)
        else:
            _, addr, slot = command
            self.reads_accepted += 1
            due = self.cycle_count + self.read_latency
            if self.responses:
                due = max(due, self.responses[-1][0] + 1)
            self.responses.append((due, slot, self.dram.get(addr, bytes(BURST_BYTES))))

    # matcher step

    def step_matcher(self):
        heads = [self.head_reg[p][0] if self.head_reg[p] else None for p in range(PORTS)]
        joined, picked = self.matcher.cycle(heads, self.takes, self.bank_legal, self.read_reg is None)
        for port in joined:
            self.head_reg[port].popleft()
        if picked is not None:
            port, addr, slot = picked
            self.head_reg[port].popleft()
            self.slot_ready.discard(slot)
            self.read_reg = (addr, slot)

    # one mclk cycle

    def step(self):
        write_bank = self.step_responses()
        self.step_fanout(write_bank)
        self.step_matcher()
        self.step_scheduler()
        for port in range(PORTS):
            self.step_mac_rx(port)
            self.step_ingress(port)
            self.step_queue(port)
            self.step_egress(port)
        self.cycle_count += 1

    def busy(self):
        return (any(self.pending) or any(b is not None for b in self.mac_bundle) or any(self.rx_fifo)
                or any(self.writes) or any(self.uncommitted) or any(self.queues)
                or any(s is not None for s in self.serving) or any(self.head_reg) or any(self.outstanding)
                or any(self.egress_fifo) or self.read_reg is not None or self.command is not None
                or self.responses)

    def run(self, max_cycles=1_000_000):
        while self.busy() and self.cycle_count < max_cycles:
            self.step()
            if self.stuck():
                return False
        return not self.busy()

    def stuck(self):
        # no legal command for 1000 cycles with commands waiting can't recover
        self.deadlock = self.cycle_count - self.last_accept > 1000 and (self.read_reg is not None or any(self.writes) or any(self.head_reg))
        return self.deadlock

    # results

    def tx_bundles(self, port):
        bundles = []
        current = b""
        for data, keep, user, last in self.tx_beats[port]:
            current += data[:popcount(keep)]
            if last:
                bundles.append(current)
                current = b""
        return bundles

    def check(self, feeds):
        """Compare every MAC tx stream with the transaction-level expectation; return a list of errors."""
        errors = []
        expect = expected_streams(feeds)
        got = {}
        for port in range(PORTS):
            sent = self.tx_bundles(port)
            if len(sent) != len(self.delivered[port]):
                errors.append(f"port {port}: {len(sent)} bundles on tx, {len(self.delivered[port])} delivered")
                continue
            for data, entry in zip(sent, self.delivered[port]):
                got.setdefault((port, entry.queue, entry.bundle.ingress), []).append(data)
        for key in sorted(set(expect) | set(got)):
            if expect.get(key, []) != got.get(key, []):
                errors.append(f"egress {key[0]} queue {key[1]} from ingress {key[2]}: "
                              f"{len(got.get(key, []))} bundles, expected {len(expect.get(key, []))}")
        if self.desc_used != 0:
            errors.append(f"{self.desc_used} descriptors still in use")
        if self.queue_credits != [QUEUE_ENTRIES] * PORTS:
            errors.append(f"queue credits {self.queue_credits}")
        if len(self.matcher.free) != SLOTS:
            errors.append(f"{SLOTS - len(self.matcher.free)} slots still in use")
        return errors

    def bursts_per_kcycle(self, start, stop):
        count = sum(1 for cycle, _, _ in self.accept_log if start <= cycle < stop)
        return round(1000 * count / (stop - start))


# scenarios

def random_size(rng, small):
    if small:
        return 64
    return rng.choice([64, 128, 256, 512, 1024, 1500, 4096, 9000]) + rng.randrange(0, 64)


def scenario_multicast(args):
    rng = random.Random(args.seed)
    rates = [BEATS_PER_MCLK * (1 + (port - 1.5) * 100e-6) for port in range(PORTS)]
    block = Block(args.window, args.latency, egress_rates=rates, seed=args.seed, bank_rule=args.bank_rule)
    feeds = {port: [] for port in range(PORTS)}
    for port in range(PORTS):
        for seq in range(args.bundles):
            beats = make_beats(0x01010101 << port, seq, random_size(rng, args.small))
            feeds[port].append(beats)
            block.feed(port, beats)
    done = block.run(args.cycles)
    report(block, feeds, done)
    print(f"FIGURE reads_per_kburst {round(1000 * block.reads_accepted / max(1, block.writes_accepted))}")


def scenario_unicast(args):
    rng = random.Random(args.seed)
    block = Block(args.window, args.latency, seed=args.seed, bank_rule=args.bank_rule)
    feeds = {port: [] for port in range(PORTS)}
    for port in range(PORTS):
        for seq in range(args.bundles):
            beats = make_beats(1 << (8 * port + seq % QUEUES), seq, random_size(rng, args.small))
            feeds[port].append(beats)
            block.feed(port, beats)
    done = block.run(args.cycles)
    report(block, feeds, done)
    start = 2000
    stop = min(start + 10000, block.cycle_count)
    if stop - start < 10000:
        print(f"ERROR run too short for a 10000-cycle window ({block.cycle_count} cycles)")
        sys.exit(1)
    print(f"FIGURE bursts_per_kcycle {block.bursts_per_kcycle(start, stop)} (cycles {start} to {stop})")


def scenario_bad(args):
    block = Block(args.window, args.latency, seed=args.seed, bank_rule=args.bank_rule)
    feeds = {port: [] for port in range(PORTS)}
    cases = [
        make_beats(0x0F, 1, 47 * 32, tuser_beat=46),
        make_beats(0x00000000, 2, 300),
        make_beats(0x01010101, 3, 257 * 64),
        make_beats(0x01, 4, 200, length=201),
        make_beats(0x01, 5, 200, keep_fault=(2, 0xFFFF)),
    ]
    for seq in range(6, 6 + args.bundles):
        cases.append(make_beats(0x01020408, seq, 64 * (1 + seq % 5)))
    for number, beats in enumerate(cases):
        feeds[0].append(beats)
        block.feed(0, beats)
        parsed = parse_bundle(beats)
        if number < 5:
            print(f"bundle seq {parsed.seq}: {parsed.byte_count} bytes, {parsed.bursts} bursts, {parsed.reason}")
    done = block.run(args.cycles)
    report(block, feeds, done)


def scenario_stall(args):
    rates = [0.0] + [BEATS_PER_MCLK] * (PORTS - 1)
    block = Block(args.window, args.latency, egress_rates=rates, seed=args.seed, bank_rule=args.bank_rule)
    feeds = {port: [] for port in range(PORTS)}
    rng = random.Random(args.seed)
    for port in range(PORTS):
        for seq in range(args.bundles):
            beats = make_beats(0x01010101 << port, seq, random_size(rng, args.small))
            feeds[port].append(beats)
            block.feed(port, beats)
    for _ in range(args.stall):
        block.step()
    print(f"after {args.stall} cycles with MAC 0 stalled: port 0 holds {len(block.matcher.lists[0])} slots, "
          f"{SLOTS - len(block.matcher.free)} slots in use, {block.desc_used} descriptors in use")
    block.egress_rates[0] = BEATS_PER_MCLK
    done = block.run(args.cycles)
    report(block, feeds, done)


def scenario_bus(args):
    window = 10000
    start = 2000
    cases = [("cycles", "read_first"), ("cycles", "round_robin"), ("accepted", "read_first")]
    for rule, policy in cases:
        for size in (1500, 64):
            for reads in (False, True):
                rng = random.Random(args.seed)
                block = Block(args.window, args.latency, seed=args.seed, bank_rule=rule, policy=policy)
                bundles = (start + window) // 5 // ((size + BURST_BYTES - 1) // BURST_BYTES) + 50
                for port in range(PORTS):
                    for seq in range(bundles):
                        mask = 1 << (8 * port) if reads else 0
                        block.feed(port, make_beats(mask, seq, size + (rng.randrange(0, 64) if size > 64 else 0)))
                while block.cycle_count < start + window and not block.stuck():
                    block.step()
                label = (f"rule {rule}, {policy}, {size}-byte bundles, "
                         + ("unicast writes and reads" if reads else "writes only"))
                if block.deadlock:
                    print(f"bus {label}: deadlock at cycle {block.cycle_count}, "
                          f"last command accepted at cycle {block.last_accept}")
                    continue
                accepted = sum(1 for cycle, _, _ in block.accept_log if start <= cycle < start + window)
                bubbles = sum(1 for cycle in block.bubble_log if start <= cycle < start + window)
                print(f"bus {label}: {round(1000 * accepted / window)} commands/kcycle, "
                      f"bubble rate {bubbles / window:.4f} ({bubbles} in cycles {start} to {start + window})")


def report(block, feeds, done):
    if block.deadlock:
        errors = [f"scheduler deadlock at cycle {block.cycle_count}: every waiting command is in a blocked bank"]
    else:
        errors = block.check(feeds) if done else ["did not drain"]
    print(f"cycles {block.cycle_count}, writes {block.writes_accepted}, reads {block.reads_accepted}, "
          f"joins {block.matcher.joins_total}, drops {block.drops}")
    print(f"descriptors in use at the end {block.desc_used} (peak {block.desc_used_peak}), "
          f"bank-rule bubbles {block.bubbles}")
    for error in errors:
        print(f"ERROR {error}")
    print("CHECK " + ("PASS" if not errors else "FAIL"))
    if errors:
        sys.exit(1)


SCENARIOS = {
    "multicast": scenario_multicast,
    "unicast": scenario_unicast,
    "bad": scenario_bad,
    "stall": scenario_stall,
    "bus": scenario_bus,
}


def main():
    parser = argparse.ArgumentParser(description="Saar-PBM reference model")
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--window", type=int, default=16)
    parser.add_argument("--latency", type=int, default=24)
    parser.add_argument("--bundles", type=int, default=100)
    parser.add_argument("--cycles", type=int, default=2_000_000)
    parser.add_argument("--stall", type=int, default=20000)
    parser.add_argument("--small", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bank-rule", choices=["cycles", "accepted"], default="cycles")
    args = parser.parse_args()
    SCENARIOS[args.scenario](args)


if __name__ == "__main__":
    main()
