#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

# FLIT
IDLE = 0x0F
DATA = 0x3C
REPLAY = 0x5A
TRAIN = 0xC3
FLIT_TYPES = (IDLE, DATA, REPLAY, TRAIN)

TRAIN_MARKER = 0x5A3C_96E1_0FF0_C3A5_7E81_1EE1
PAYLOAD_BYTES = 12
SEQ_SPACE = 256
HALF_WINDOW = 128

TRAIN_PERIOD = 16
RETRY_CYCLES = 128
MAX_TRIES = 8

# A port that enters TRAIN ignores received flits for this long, more than twice
# the one-way latency, so that no flit sent before either end restarted is used.
RESTART_GUARD_CYCLES = 64

MASK_128 = (1 << 128) - 1


def crc16(value, bits=112):
    crc = 0xFFFF
    for position in range(bits - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    return crc16(int.from_bytes(data, "big"), 8 * len(data)) if data else 0xFFFF


def pack_flit(kind, seq, payload=0):
    head = (kind << 104) | ((seq & 0xFF) << 96) | (payload & ((1 << 96) - 1))
    return (head << 16) | crc16(head)


def unpack_flit(flit):
    head = flit >> 16
    good = (flit & 0xFFFF) == crc16(head)
    kind = (flit >> 120) & 0xFF
    if kind not in FLIT_TYPES:
        good = False
    return {
        "good": good,
        "type": kind,
        "seq": (flit >> 112) & 0xFF,
        "payload": (flit >> 16) & ((1 << 96) - 1),
    }


def payload_from_bytes(values):
    return sum((value & 0xFF) << (8 * k) for k, value in enumerate(values))


def payload_bytes(payload):
    return [(payload >> (8 * k)) & 0xFF for k in range(PAYLOAD_BYTES)]


def train_flit(aligned):
    return pack_flit(TRAIN, 1 if aligned else 0, TRAIN_MARKER)


def lanes(flit):
    return [(flit >> (32 * k)) & 0xFFFF_FFFF for k in range(4)]


def join_lanes(words):
    return sum((word & 0xFFFF_FFFF) << (32 * k) for k, word in enumerate(words))


def train_marker_match(lane, word):
    reference = lanes(train_flit(False))[lane]
    if lane == 3:
        mask = 0xFF00_FFFF
    elif lane == 0:
        mask = 0xFFFF_0000
    else:
        mask = 0xFFFF_FFFF
    return (word & mask) == (reference & mask)


def seq_compare(received, expected):
    distance = (received - expected) % SEQ_SPACE
    if distance == 0:
        return "in_order"
    if distance < HALF_WINDOW:
        return "newer"
    return "older"


# SCHEDULE WORD, GATHER AND SCATTER
def make_schedule_word(gather_selects, scatter_selects, enables, flags=0):
    word = 0
    for k, select in enumerate(gather_selects):
        word |= (select & 0x1F) << (5 * k)
    for j, select in enumerate(scatter_selects):
        word |= (select & 0xF) << (60 + 4 * j)
    for j, enable in enumerate(enables):
        word |= (1 if enable else 0) << (108 + j)
    word |= (flags & 0xFF) << 120
    return word


def split_schedule_word(word):
    return {
        "gather": [(word >> (5 * k)) & 0x1F for k in range(PAYLOAD_BYTES)],
        "scatter": [(word >> (60 + 4 * j)) & 0xF for j in range(PAYLOAD_BYTES)],
        "enable": [(word >> (108 + j)) & 1 for j in range(PAYLOAD_BYTES)],
        "flags": (word >> 120) & 0xFF,
    }


def scatter_fields(word):
    return (word >> 60) & ((1 << 60) - 1)


def gather(word, net_bus):
    fields = split_schedule_word(word)
    return payload_from_bytes([(net_bus >> (8 * g)) & 0xFF for g in fields["gather"]])


def scatter(word, payload):
    fields = split_schedule_word(word)
    values = payload_bytes(payload)
    out = 0
    for j in range(PAYLOAD_BYTES):
        select = fields["scatter"][j]
        if fields["enable"][j] and select < PAYLOAD_BYTES:
            out |= values[select] << (8 * j)
    return out


# WORKLOAD
WORKLOAD_SLOTS = 64
VECTOR_WORDS = 2048
PARTNER = {0: 1, 1: 0, 2: 3, 3: 2}


def workload_schedule(port, slot):
    return make_schedule_word(
        [(5 * slot + 3 * port + 7 * k) % 32 for k in range(PAYLOAD_BYTES)],
        [(slot + port + 5 * j) % 12 for j in range(PAYLOAD_BYTES)],
        [(slot + j + port) % 7 != 0 for j in range(PAYLOAD_BYTES)],
        (slot + 16 * port) % 256,
    )


def workload_nets(index, slots=WORKLOAD_SLOTS):
    slot, cycle = index % slots, index // slots
    return sum(((13 * g + 29 * slot + 71 * cycle + 5) % 256) << (8 * g) for g in range(32))


def workload_net_out(port, index, slots=WORKLOAD_SLOTS):
    slot = index % slots
    payload = gather(workload_schedule(PARTNER[port], slot), workload_nets(index, slots))
    return scatter(workload_schedule(port, slot), payload)


def write_vectors(directory, words=VECTOR_WORDS):
    os.makedirs(directory, exist_ok=True)
    for port in range(4):
        path = os.path.join(directory, f"workload_q{port}.hex")
        with open(path, "w") as handle:
            for index in range(words):
                handle.write(f"{workload_net_out(port, index):024x}\n")


# LINK: RECEIVER (CHECKER)
class Receiver:
    def __init__(self):
        self.restart()

    def restart(self):
        self.expected = 0
        self.waiting = False
        self.timer = 0
        self.tries = 0
        self.crc_errors = 0
        self.failed = False

    def _error(self, actions):
        if not self.waiting:
            self.waiting = True
            self.timer = RETRY_CYCLES
            self.tries = 1
            actions["replay_request"] = self.expected

    def receive(self, fields):
        """Checker rules in DATA. Returns the actions for the port."""
        actions = {}
        if not fields["good"]:
            self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
            self._error(actions)
            return actions
        kind, seq = fields["type"], fields["seq"]
        if kind == TRAIN:
            if not (seq & 1):
                actions["restart"] = True
            return actions
        if kind == REPLAY:
            actions["replay"] = seq
            return actions
        order = seq_compare(seq, self.expected)
        if order == "in_order":
            if kind == DATA:
                actions["accept"] = fields["payload"]
                self.expected = (self.expected + 1) % SEQ_SPACE
            self.waiting = False
            self.tries = 0
        elif order == "newer" and not self.waiting:
            self._error(actions)
        return actions

    def tick(self):
        """Retry timer, once a cycle. Returns a REPLAY request, a failure or nothing."""
        if not self.waiting:
            return {}
        self.timer -= 1
        if self.timer > 0:
            return {}
        if self.tries + 1 > MAX_TRIES:
            self.failed = True
            return {"restart": True}
        self.tries += 1
        self.timer = RETRY_CYCLES
        return {"replay_request": self.expected}


# LINK: TRANSMITTER (FRAMER)
class Transmitter:
    def __init__(self):
        self.history = [None] * SEQ_SPACE
        self.restart()

    def restart(self):
        self.next = 0
        self.fifo = deque()
        self.walk = None
        self.replay_request = None
        self.resending = False

    @property
    def resend_in_progress(self):
        return self.resending and (self.walk is not None or bool(self.fifo))

    def decode_replay(self, seq):
        if seq == self.next:
            self.walk = None
        else:
            self.walk = seq
            self.resending = True

    def send(self):
        """One flit for the TX lane register in DATA."""
        self.resending = self.resend_in_progress
        if self.replay_request is not None:
            flit = pack_flit(REPLAY, self.replay_request)
            self.replay_request = None
            return flit
        if self.walk is not None:
            flit = self.history[self.walk]
            self.walk = (self.walk + 1) % SEQ_SPACE
            if self.walk == self.next:
                self.walk = None
            return flit
        if self.fifo:
            flit = pack_flit(DATA, self.next, self.fifo.popleft())
            self.history[self.next] = flit
            self.next = (self.next + 1) % SEQ_SPACE
            return flit
        return pack_flit(IDLE, self.next)


# LINK: PORT
class LinkPort:
    """Training, checker and framer of one port, one flit in and out per cycle."""

    def __init__(self, name=""):
        self.name = name
        self.receiver = Receiver()
        self.transmitter = Transmitter()
        self.accepted = []
        self.restarts = 0
        self.enter_train()
        self.restarts = 0

    def enter_train(self):
        self.state = "TRAIN"
        self.heard = False
        self.guard = RESTART_GUARD_CYCLES
        self.train_count = 0
        self.receiver.restart()
        self.transmitter.restart()
        self.restarts += 1

    @property
    def link_up(self):
        return self.state == "DATA"

    def push_payload(self, payload):
        """A gathered payload at T + 3, dropped while in TRAIN."""
        if self.state == "DATA":
            self.transmitter.fifo.append(payload)

    def _enter_data(self):
        self.state = "DATA"
        self.receiver.restart()
        self.transmitter.restart()

    def receive(self, flit):
        fields = unpack_flit(flit)
        if self.state == "TRAIN":
            if self.guard > 0 or not fields["good"]:
                return
            if fields["type"] == TRAIN:
                # The flit that completes training is used for the entry only
                if self.heard and fields["seq"] & 1:
                    self._enter_data()
                else:
                    self.heard = True
            elif self.heard:
                self._enter_data()
            return

        actions = self.receiver.receive(fields)
        if actions.get("restart"):
            self.enter_train()
            return
        if "replay_request" in actions:
            self.transmitter.replay_request = actions["replay_request"]
        if "replay" in actions:
            self.transmitter.decode_replay(actions["replay"])
        if "accept" in actions:
            self.accepted.append(actions["accept"])

    def send(self):
        if self.state == "TRAIN":
            if self.guard > 0:
                self.guard -= 1
            slot = self.train_count % TRAIN_PERIOD == 0
            self.train_count += 1
            return train_flit(self.heard) if slot else 0
        actions = self.receiver.tick()
        if actions.get("restart"):
            self.enter_train()
            return 0
        if "replay_request" in actions:
            self.transmitter.replay_request = actions["replay_request"]
        return self.transmitter.send()

    def freeze_request(self, enable=True, queue_count=0, queue_limit=34):
        """frz_req[0] (global) and frz_req[1] (local), before the boundary register."""
        resend = self.transmitter.resend_in_progress
        global_cause = enable and (self.receiver.waiting or resend or not self.link_up)
        local_cause = enable and queue_count >= queue_limit
        return int(global_cause) | (int(local_cause) << 1)


class Channel:
    """Lanes from one port to its partner, with a latency and chosen bit errors."""

    def __init__(self, latency):
        self.line = deque([0] * latency)
        self.sent = 0
        self.flips = {}

    def corrupt(self, flit_number, mask=1 << 40):
        self.flips[flit_number] = mask

    def step(self, flit):
        flit ^= self.flips.pop(self.sent, 0)
        self.sent += 1
        self.line.append(flit & MASK_128)
        return self.line.popleft()


def run_link(cycles, payloads=(), latency=(6, 6), errors=((), ()), restarts=(),
             ports=None, channels=None, feed_from=0):
    """Two ports joined by channels. payloads[i] are offered to both ports in cycle
    feed_from + i while both are in DATA. errors[p] lists numbers of flits sent
    by port p to corrupt. restarts lists (cycle, port)."""
    ports = ports or (LinkPort("a"), LinkPort("b"))
    channels = channels or (Channel(latency[0]), Channel(latency[1]))
    for side in (0, 1):
        for number in errors[side]:
            channels[side].corrupt(number)
    restart_at = {}
    for cycle, side in restarts:
        restart_at.setdefault(cycle, []).append(side)
    offered = 0
    for cycle in range(cycles):
        for side in restart_at.get(cycle, []):
            ports[side].enter_train()
        if cycle >= feed_from and offered < len(payloads) and all(p.link_up for p in ports):
            for port in ports:
                port.push_payload(payloads[offered])
            offered += 1
        outgoing = [port.send() for port in ports]
        arriving = [channels[side].step(outgoing[side]) for side in (0, 1)]
        ports[1].receive(arriving[0])
        ports[0].receive(arriving[1])
    return ports


# SCATTER PAIRING
class ScatterUnit:
    """Scatter queue and receive payload buffer of one port."""

    def __init__(self, queue_depth=40, buffer_depth=34, queue_limit=34):
        self.queue_depth = queue_depth
        self.buffer_depth = buffer_depth
        self.queue_limit = queue_limit
        self.queue = deque()
        self.buffer = deque()
        self.failed = None

    def push_fields(self, fields):
        if len(self.queue) == self.queue_depth:
            self.failed = "scatter queue overflow"
            return
        self.queue.append(fields)

    def push_payload(self, payload):
        if len(self.buffer) == self.buffer_depth:
            self.failed = "receive payload buffer overflow"
            return
        self.buffer.append(payload)

    def step(self):
        """One cycle: pops a pair when both are waiting and returns net_out or None."""
        if self.queue and self.buffer:
            fields = self.queue.popleft()
            payload = self.buffer.popleft()
            return scatter(fields << 60, payload)
        return None

    @property
    def local_freeze(self):
        return len(self.queue) >= self.queue_limit


# FREEZE
def freeze_stage(frz_requests, run, aborted, hold_in_q):
    """tmx_freeze: next values of the hold_out and freeze registers."""
    hold_out = any(request & 1 for request in frz_requests) or not run or aborted
    freeze = hold_out or any(request & 2 for request in frz_requests) or hold_in_q
    return int(hold_out), int(freeze)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Babusar-TMX reference model")
    parser.add_argument("--vectors", metavar="DIR",
                        help="write workload_q0..3.hex, the expected net_out words")
    parser.add_argument("--words", type=int, default=VECTOR_WORDS)
    args = parser.parse_args(argv)
    if args.vectors:
        write_vectors(args.vectors, args.words)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
