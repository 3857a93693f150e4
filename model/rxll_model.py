#!/usr/bin/env python3
# RXLL reference model

import argparse
import random
import sys
import zlib

FLIT_BYTES = 80
CRC_BYTES = 70
INTERLEAVES = 3
CLASS_NAMES = ["HOM", "DRS", "NDR", "SNP", "NCS", "NCB"]
BEATS = {"x20": 2, "x10": 4}
WINDOW = {"x20": 128, "x10": 64}

# GF(256) tables on x^8+x^4+x^3+x^2+1
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def alpha_power(p):
    return GF_EXP[p % 255]


def interleave_positions(k):
    return list(range(k, FLIT_BYTES, INTERLEAVES))


# Header packing

def pack_header(seq, ack, descriptors, credit=(0, 0, 0), flit_type=1):
    """descriptors: four (valid, class, vn); credit: (count, class, vn)."""
    value = flit_type & 0xF
    value |= (seq & 0xFF) << 4
    value |= (ack & 0xFF) << 12
    for slot, (valid, msg_class, vn) in enumerate(descriptors):
        field = (valid & 1) | ((msg_class & 7) << 1) | ((vn & 1) << 4)
        value |= field << (20 + 5 * slot)
    count, crd_class, crd_vn = credit
    value |= (count & 0xF) << 40
    value |= (crd_class & 7) << 44
    value |= (crd_vn & 1) << 47
    return value


def unpack_header(data):
    value = int.from_bytes(bytes(data[0:6]), "little")
    descriptors = []
    for slot in range(4):
        field = (value >> (20 + 5 * slot)) & 0x1F
        descriptors.append((field & 1, (field >> 1) & 7, (field >> 4) & 1))
    return {
        "type": value & 0xF,
        "seq": (value >> 4) & 0xFF,
        "ack": (value >> 12) & 0xFF,
        "descriptors": descriptors,
        "credit": ((value >> 40) & 0xF, (value >> 44) & 7, (value >> 47) & 1),
    }


# Encoding

def fec_check_bytes(data, k):
    positions = interleave_positions(k)
    n = len(positions)
    sum0 = 0
    sum1 = 0
    for p in range(n - 2):
        byte = data[positions[p]]
        sum0 ^= byte
        sum1 ^= gf_mul(byte, alpha_power(p))

    # Solve x + y = sum0 and x a^(n-2) + y a^(n-1) = sum1
    low = alpha_power(n - 2)
    denominator = gf_mul(low, 1 ^ alpha_power(1))
    y = gf_div(sum1 ^ gf_mul(sum0, low), denominator)
    x = sum0 ^ y
    return positions[n - 2], x, positions[n - 1], y


def encode(header, slots):
    """header: 48-bit int; slots: four 16-byte sequences. Returns 80 bytes."""
    data = bytearray(FLIT_BYTES)
    data[0:6] = header.to_bytes(6, "little")
    for slot in range(4):
        data[6 + 16 * slot:22 + 16 * slot] = bytes(slots[slot])
    crc = zlib.crc32(bytes(data[0:CRC_BYTES]))
    data[70:74] = crc.to_bytes(4, "little")
    for k in range(INTERLEAVES):
        first, x, second, y = fec_check_bytes(data, k)
        data[first] = x
        data[second] = y
    return bytes(data)


def make_flit(seq, ack, descriptors, slots, credit=(0, 0, 0), flit_type=1):
    return encode(pack_header(seq, ack, descriptors, credit, flit_type), slots)


# Decoding

def syndromes(data, k):
    sum0 = 0
    sum1 = 0
    for p, index in enumerate(interleave_positions(k)):
        sum0 ^= data[index]
        sum1 ^= gf_mul(data[index], alpha_power(p))
    return sum0, sum1


def decode(data):
    """Returns (passes, corrected bytes, corrected byte count)."""
    fixed = bytearray(data)
    uncorrectable = False
    corrections = 0
    for k in range(INTERLEAVES):
        sum0, sum1 = syndromes(fixed, k)
        if sum0 == 0 and sum1 == 0:
            continue
        positions = interleave_positions(k)
        if sum0 == 0 or sum1 == 0:
            uncorrectable = True
            continue
        p = (GF_LOG[sum1] - GF_LOG[sum0]) % 255
        if p >= len(positions):
            uncorrectable = True
            continue
        fixed[positions[p]] ^= sum0
        corrections += 1
    crc_ok = zlib.crc32(bytes(fixed[0:CRC_BYTES])) == int.from_bytes(fixed[70:74], "little")
    type_ok = (fixed[0] & 0xF) == 1
    passes = (not uncorrectable) and crc_ok and type_ok
    return passes, bytes(fixed), corrections


# Lane mapping

def lane_bytes(mode, lane, beat):
    """Flit byte indices carried by a lane (0 to 19 in x20, 0 to 9 in x10) in one beat."""
    if mode == "x20":
        return 4 * lane + 2 * beat, 4 * lane + 2 * beat + 1
    return 8 * lane + 2 * beat, 8 * lane + 2 * beat + 1


def to_beats(data, mode):
    """Returns {half: [160-bit beat per beat]}; x10 gives the beats of one half."""
    halves = {}
    half_count = 2 if mode == "x20" else 1
    for half in range(half_count):
        beats = []
        for beat in range(BEATS[mode]):
            word = 0
            for lane in range(10):
                low, high = lane_bytes(mode, lane + 10 * half, beat)
                word |= data[low] << (16 * lane)
                word |= data[high] << (16 * lane + 8)
            beats.append(word)
        halves[half] = beats
    return halves


def from_beats(halves, mode):
    data = bytearray(FLIT_BYTES)
    for half, beats in halves.items():
        for beat, word in enumerate(beats):
            for lane in range(10):
                low, high = lane_bytes(mode, lane + 10 * half, beat)
                data[low] = (word >> (16 * lane)) & 0xFF
                data[high] = (word >> (16 * lane + 8)) & 0xFF
    return bytes(data)


# Error patterns

def single_byte_error(index, value):
    mask = bytearray(FLIT_BYTES)
    mask[index] = value
    return bytes(mask)


def lane_burst_error(mode, lane, start, values):
    """Three consecutive bytes on one lane, starting at the lane's byte number start."""
    carried = []
    for beat in range(BEATS[mode]):
        carried.extend(lane_bytes(mode, lane, beat))
    mask = bytearray(FLIT_BYTES)
    for offset, value in enumerate(values):
        mask[carried[start + offset]] = value
    return bytes(mask)


def uncorrectable_error(index, values):
    """Two bytes of one interleave, three bytes apart."""
    mask = bytearray(FLIT_BYTES)
    mask[index] = values[0]
    mask[index + 3] = values[1]
    return bytes(mask)


def apply_error(data, mask):
    return bytes(a ^ b for a, b in zip(data, mask))


# Link behaviour, one step per flit time

class Port:
    def __init__(self, window, timeout_steps=1 << 20):
        self.window = window
        self.expected = 0
        self.present = {}
        self.request = None
        self.timer = 0
        self.fails = 0
        self.last_rmt_ack = 255
        self.timeout_steps = timeout_steps
        self.delivered = []
        self.requests = []
        self.rmt_acks = []
        self.rmt_credits = []
        self.duplicates = 0

    def _commit(self, seq):
        self.delivered.append(seq)
        self.present.pop(seq % self.window, None)
        self.expected = (self.expected + 1) & 0xFF
        self.request = None
        self.timer = 0

    def step(self, arrival=None):
        """arrival: None or (passes, seq, ack, credit). Returns nothing; fills the logs."""
        bus_taken = False

        # Drain on the registered state
        entry = self.present.get(self.expected % self.window)
        if entry is not None and entry["seq"] == self.expected:
            self._commit(self.expected)
            bus_taken = True

        # Judge the stage K flit after the drain
        if arrival is not None:
            passes, seq, ack, credit = arrival
            if not passes:
                self.fails += 1
            else:
                if 1 <= ((ack - self.last_rmt_ack) & 0xFF) <= 128:
                    self.last_rmt_ack = ack
                    self.rmt_acks.append(ack)
                distance = (seq - self.expected) & 0xFF
                accepted = False
                if distance == 0 and not bus_taken:
                    self._commit(seq)
                    accepted = True
                elif distance < self.window and (seq % self.window) not in self.present:
                    self.present[seq % self.window] = {"seq": seq}
                    accepted = True
                else:
                    self.duplicates += 1
                if accepted and credit[0] != 0:
                    self.rmt_credits.append(credit)

        # Raise or repeat the replay request
        waiting = self.present or self.fails > 0
        head_missing = (self.expected % self.window) not in self.present
        if self.request is None:
            if head_missing and waiting:
                self._raise(repeat=False)
        else:
            self.timer += 1
            if self.timer >= self.timeout_steps:
                self._raise(repeat=True)

    def _raise(self, repeat):
        self.request = self.expected
        self.timer = 0
        self.requests.append(self.expected)

        # Take nothing on a repeat, so that a failure seen while the request
        # is outstanding is still requested when the drain stops
        if not repeat and self.fails > 0:
            self.fails -= 1


class Transmitter:
    """Sends a script of new flits, answers requests after a delay, then idles.

    Replays can be held while new flits remain or until the port has raised a
    number of requests, and the late flits are held back until the port has
    raised late_after requests.
    """

    def __init__(self, script, answer_delay=3, hold_replays=False, replay_fails=(),
                 answer_after=0, late=(), late_after=0):
        self.script = list(script)
        self.answer_delay = answer_delay
        self.hold_replays = hold_replays
        self.replay_fails = list(replay_fails)
        self.answer_after = answer_after
        self.late = list(late)
        self.late_after = late_after
        self.requests_seen = 0
        self.pending = []
        self.sent = set()
        self.ack = 255

    def next_send(self, step):
        self.ack = (self.ack + 1) & 0xFF
        if self.late and self.requests_seen >= self.late_after:
            self.script.extend(self.late)
            self.late = []
        ready = [item for item in self.pending if item[0] <= step]
        if self.requests_seen < self.answer_after:
            ready = []
        if ready and not (self.hold_replays and self.script):
            item = ready[0]
            self.pending.remove(item)
            seq = item[1]
            passes = True
            if seq in self.replay_fails:
                self.replay_fails.remove(seq)
                passes = False
            return (passes, seq, self.ack, self.credit_of(seq))
        if self.script:
            seq, passes = self.script.pop(0)
            self.sent.add(seq)
            return (passes, seq, self.ack, self.credit_of(seq))
        return None

    @staticmethod
    def credit_of(seq):
        return (1 + seq % 15, seq % 6, (seq // 6) & 1)

    def request(self, step, seq):
        self.requests_seen += 1
        if seq in self.sent:
            self.pending.append((step + self.answer_delay, seq))


def run_link(script, window, steps=200, timeout_steps=1 << 20, answer_delay=3,
             hold_replays=False, replay_fails=(), answer_after=0, late=(), late_after=0):
    port = Port(window, timeout_steps)
    port.expected = script[0][0] if script else 0
    transmitter = Transmitter(script, answer_delay, hold_replays, replay_fails,
                              answer_after, late, late_after)
    pipeline = [None, None]
    for step in range(steps):
        sent = transmitter.next_send(step)
        pipeline.append(sent)
        arrival = pipeline.pop(0)
        before = len(port.requests)
        port.step(arrival)
        for seq in port.requests[before:]:
            transmitter.request(step, seq)
    return port


# Directed link cases, relative to a start number

# Requests seen before the timer case sends its next flit, and before the
# repeat case answers any request
TIMER_LATE_AFTER = 5
REPEAT_ANSWER_AFTER = 2

# Flits of the acknowledge case, the first one corrupted
OLD_ACK_FLITS = 6

# Flits parked behind the first failure, and the failing flits sent after them
LONG_DRAIN_PARKED = 100
LONG_DRAIN_TAIL = 12


def case_r2(start=40):
    script = [(start + i, i not in (0, 5)) for i in range(6)]
    return run_link(script, 128, hold_replays=True)


def case_fail_in_drain(start=10):
    script = [(start + i, i != 0) for i in range(9)]
    script.append((start + 9, False))
    return run_link(script, 128, hold_replays=True)


def case_timer(start=20, timeout_steps=50, late_after=TIMER_LATE_AFTER):
    script = [(start + i, i != 0) for i in range(3)]
    late = [(start + 3, True)]
    return run_link(script, 128, steps=400, timeout_steps=timeout_steps, replay_fails=[start],
                    late=late, late_after=late_after)


def case_repeat_keeps_fail(start=30, timeout_steps=50):
    script = [(start, False), (start + 1, False)]
    return run_link(script, 128, steps=300, timeout_steps=timeout_steps,
                    answer_after=REPEAT_ANSWER_AFTER)


def case_old_ack(start=10):
    script = [(start + i, i != 0) for i in range(OLD_ACK_FLITS)]
    return run_link(script, 128)


def case_long_drain(start=10):
    parked = LONG_DRAIN_PARKED
    script = [(start + i, i not in (0, parked + 1)) for i in range(parked + 4)]
    late = [(start + parked + 4 + i, False) for i in range(LONG_DRAIN_TAIL)]
    return run_link(script, 128, steps=800, hold_replays=True, late=late, late_after=1)


# Self-test

class SelfTestError(Exception):
    pass


def check(condition, what):
    if not condition:
        raise SelfTestError(what)


def random_flit(rng, seq=None, ack=None):
    descriptors = [(rng.randrange(2), rng.randrange(6), rng.randrange(2)) for _ in range(4)]
    slots = [bytes(rng.randrange(256) for _ in range(16)) for _ in range(4)]
    credit = (rng.randrange(16), rng.randrange(6), rng.randrange(2))
    seq = rng.randrange(256) if seq is None else seq
    ack = rng.randrange(256) if ack is None else ack
    return make_flit(seq, ack, descriptors, slots, credit)


def known_answer_flit():
    descriptors = [(1, 0, 0), (1, 1, 1), (0, 2, 0), (1, 5, 1)]
    slots = [bytes((16 * slot + i) & 0xFF for i in range(16)) for slot in range(4)]
    return make_flit(0x5A, 0xC3, descriptors, slots, (7, 3, 1))


# Known answers. The flit tail was confirmed by an exhaustive search of the
# check bytes, so it does not rest on the solver below.
KNOWN_CRC_CHECK = 0xCBF43926
KNOWN_FLIT_TAIL = "e12086bd4f734aee4def"


def self_test(seed):
    rng = random.Random(seed)

    print("self-test: GF(256) and CRC constants")
    check(GF_EXP[8] == 0x1D, "alpha^8 is not 0x1D")
    check(GF_EXP[255] == 1, "alpha^255 is not 1")
    check(zlib.crc32(b"123456789") == KNOWN_CRC_CHECK, "CRC-32 check value")
    for a in range(1, 256):
        check(gf_mul(a, gf_div(1, a)) == 1, "GF inverse of %d" % a)

    print("self-test: known-answer flit")
    flit = known_answer_flit()
    tail = flit[70:80].hex()
    check(tail == KNOWN_FLIT_TAIL, "known flit tail %s, expected %s" % (tail, KNOWN_FLIT_TAIL))
    header = unpack_header(flit)
    check(header["seq"] == 0x5A and header["ack"] == 0xC3, "header fields")
    check(header["credit"] == (7, 3, 1), "header credit")

    print("self-test: clean flits pass with zero syndromes")
    for _ in range(200):
        flit = random_flit(rng)
        for k in range(INTERLEAVES):
            check(syndromes(flit, k) == (0, 0), "nonzero syndrome on a clean flit")
        passes, fixed, corrections = decode(flit)
        check(passes and fixed == flit and corrections == 0, "clean flit decode")

    print("self-test: every single-byte error is corrected")
    flit = random_flit(rng)
    for index in range(FLIT_BYTES):
        for value in (0x01, 0x80, rng.randrange(1, 256)):
            passes, fixed, corrections = decode(apply_error(flit, single_byte_error(index, value)))
            check(passes and fixed == flit and corrections == 1, "single error at byte %d" % index)

    print("self-test: three-byte lane bursts in both modes")
    for mode, lanes in (("x20", 20), ("x10", 10)):
        span = 2 * BEATS[mode]
        for lane in range(lanes):
            for start in range(span - 2):
                values = [rng.randrange(1, 256) for _ in range(3)]
                mask = lane_burst_error(mode, lane, start, values)
                passes, fixed, corrections = decode(apply_error(flit, mask))
                check(passes and fixed == flit and corrections == 3,
                      "%s burst lane %d start %d" % (mode, lane, start))

    print("self-test: two errors in one interleave fail")
    for index in range(FLIT_BYTES - 3):
        mask = uncorrectable_error(index, (rng.randrange(1, 256), rng.randrange(1, 256)))
        passes, _, _ = decode(apply_error(random_flit(rng), mask))
        check(not passes, "double error at bytes %d and %d passed" % (index, index + 3))

    print("self-test: wrong type fails")
    bad = make_flit(1, 2, [(1, 0, 0)] * 4, [bytes(16)] * 4, flit_type=2)
    check(not decode(bad)[0], "type 2 flit passed")

    print("self-test: lane mapping round trip")
    for mode in ("x20", "x10"):
        flit = random_flit(rng)
        check(from_beats(to_beats(flit, mode), mode) == flit, "%s lane map" % mode)
    beats = to_beats(bytes(range(FLIT_BYTES)), "x20")
    check(beats[1][0] & 0xFFFF == (41 << 8) | 40, "x20 half B lane 0 beat 0")
    beats = to_beats(bytes(range(FLIT_BYTES)), "x10")
    check((beats[0][3] >> 16) & 0xFFFF == (15 << 8) | 14, "x10 lane 1 beat 3")

    print("self-test: link case R2")
    port = case_r2(40)
    check(port.requests == [40, 45], "R2 requests %s" % port.requests)
    check(port.delivered == list(range(40, 46)), "R2 order %s" % port.delivered)

    print("self-test: last flit fails during a drain")
    port = case_fail_in_drain(10)
    check(port.requests == [10, 19], "drain failure requests %s" % port.requests)
    check(port.delivered == list(range(10, 20)), "drain failure order")

    print("self-test: timer repeat after a failed replay")
    port = case_timer(20, 50)
    check(port.requests == [20, 20, 23, 23, 23], "timer requests %s" % port.requests)
    check(port.delivered == [20, 21, 22, 23], "timer order %s" % port.delivered)
    check(port.request is None and port.fails == 0, "timer case left a request or a failure")

    print("self-test: a repeat keeps the failure count (R2)")
    port = case_repeat_keeps_fail(30, 50)
    check(port.requests == [30, 30, 31], "repeat requests %s" % port.requests)
    check(port.delivered == [30, 31], "repeat order %s" % port.delivered)

    print("self-test: replay carries the current acknowledge")
    port = case_old_ack(10)
    check(all(1 <= ((b - a) & 0xFF) <= 128 for a, b in zip(port.rmt_acks, port.rmt_acks[1:])),
          "forwarded acknowledge went back: %s" % port.rmt_acks)
    check(port.delivered == list(range(10, 10 + OLD_ACK_FLITS)), "old ack order")
    check(port.requests == [10], "old ack requests %s" % port.requests)
    credits = sum(c[0] for c in port.rmt_credits)
    check(credits == sum(1 + s % 15 for s in range(10, 10 + OLD_ACK_FLITS)), "header credits forwarded once")

    print("self-test: one request for each failed flit behind a long drain")
    port = case_long_drain(10)
    tail_first = 10 + LONG_DRAIN_PARKED + 4
    expected = [10, 10 + LONG_DRAIN_PARKED + 1] + list(range(tail_first, tail_first + LONG_DRAIN_TAIL))
    check(port.requests == expected, "long drain requests %s" % port.requests)
    check(port.delivered == list(range(10, tail_first + LONG_DRAIN_TAIL)), "long drain order")
    check(port.request is None and port.fails == 0, "long drain left a request or a failure")

    print("self-test: random reorder at line rate")
    for trial in range(50):
        count = 120
        script = [(i, rng.random() > 0.1) for i in range(count)]
        port = run_link(script, 128, steps=2000, timeout_steps=100)
        check(port.delivered == list(range(count)), "trial %d order" % trial)


def main():
    parser = argparse.ArgumentParser(description="RXLL reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 0
    try:
        self_test(args.seed)
    except SelfTestError as error:
        print("self-test FAILED: %s" % error)
        return 1
    print("self-test PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
