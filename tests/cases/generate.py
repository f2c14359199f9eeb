#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import hru_model as model  # noqa: E402

KIND_END = 0x00
KIND_MASK = 0x01
KIND_VECTOR = 0x02
KIND_STRAY = 0x03
KIND_PHASE = 0x04

FLAG_INCOMPLETE = 1 << 0
FLAG_ALTERNATE = 1 << 1

PHASE_NO_DRAIN = 1 << 8

LEGAL_SIZES = [(code, k) for code in range(4) for k in range(model.K_RANGE[code][0], model.K_RANGE[code][1] + 1)]


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_element(rng, block_exp, style):
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(7)
    if style == "sparse" and rng.random() < 0.92:
        return bf16(sign, 0, 0)
    if style == "plain":
        return bf16(sign, max(1, block_exp - rng.randint(0, 8)), fraction)
    pick = rng.random()
    if pick < 0.02:
        return bf16(sign, 0, 0)
    if pick < 0.03:
        return bf16(sign, 0, fraction | 1)
    if pick < 0.035:
        return bf16(sign, 255, 0)
    if pick < 0.04:
        return bf16(sign, 255, fraction | 1)
    if pick < 0.05 and block_exp < 254:
        return bf16(sign, rng.randint(block_exp + 1, 254), fraction)
    if pick < 0.07:
        return bf16(sign, block_exp, fraction) if block_exp > 0 else bf16(sign, 0, 0)
    if pick < 0.09:
        return bf16(sign, max(1, block_exp - rng.randint(9, 20)), fraction)
    return bf16(sign, min(254, max(1, block_exp - rng.randint(0, 8))), fraction)


def random_block_exp(rng, style):
    if style == "overflow":
        return rng.randint(250, 255)
    if style == "underflow":
        return rng.randint(1, 16)
    return rng.randint(118, 140)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.masks = [dict() for _ in range(4)]
        self.vector_count = 0

    # records

    def load_mask(self, slot, count, constant_low=False):
        low = self.rng.getrandbits(48)
        for word in range(count):
            value = self.rng.getrandbits(64)
            if constant_low:
                value = (value & ~((1 << 48) - 1)) | low
            self.masks[slot][word] = value
            self.words.append((KIND_MASK << 120) | (slot << 72) | (word << 64) | value)

    def ensure_mask(self, slot, elements):
        needed = (elements + 63) // 64
        missing = [word for word in range(needed) if word not in self.masks[slot]]
        if missing:
            self.load_mask_words(slot, missing)

    def load_mask_words(self, slot, word_list):
        for word in word_list:
            value = self.rng.getrandbits(64)
            self.masks[slot][word] = value
            self.words.append((KIND_MASK << 120) | (slot << 72) | (word << 64) | value)

    def mask_bits(self, slot, count):
        words = [self.masks[slot].get(word, 0) for word in range((count + 63) // 64)]
        return model.mask_bits_from_words(words, count)

    # full-scale inputs whose signs cancel the mask, so that the butterfly
    # and array sums reach their top bits
    def extreme_elements(self, slot, n, block_exp):
        bits = self.mask_bits(slot, n)
        return [bf16(bits[index], block_exp, 127) for index in range(n)]

    def phase(self, tag=0, drain=True, payload=0):
        self.words.append((KIND_PHASE << 120) | (payload << 32) | (0 if drain else PHASE_NO_DRAIN) | tag)

    def stray(self, last=False, value=None):
        self.words.append((KIND_STRAY << 120) | int(last))
        self.words.append(self.rng.getrandbits(128) if value is None else value)

    def vector(self, m_code, k, slot=None, style="dense", block_exp=None, sent=None, group=0,
               first_again=0, pause=0, incomplete=False, alternate=None):
        rng = self.rng
        if slot is None:
            slot = rng.randint(0, 3)
        if block_exp is None:
            block_exp = random_block_exp(rng, style)
        header = model.Header(m_code, k, block_exp, slot)
        legal = header.legal()
        n = header.n if legal else 8 * (sent or 1)
        beats_expected = n // 8
        if sent is None:
            sent = beats_expected
        elements = [random_element(rng, block_exp, style) for _ in range(8 * sent)]
        good = legal and sent == beats_expected and not incomplete
        if good:
            self.ensure_mask(slot, n)
        if good and style == "extreme":
            elements = self.extreme_elements(slot, n, block_exp)
        tiles = []
        alternate_tiles = []
        if good:
            result = model.rotate(header, elements[:n], self.mask_bits(slot, n))
            tiles = model.tiles(header, result)
            if alternate is not None:
                word, value = alternate
                saved = self.masks[slot][word]
                self.masks[slot][word] = value
                other = model.rotate(header, elements[:n], self.mask_bits(slot, n))
                self.masks[slot][word] = saved
                alternate_tiles = model.tiles(header, other)
        flags = (FLAG_INCOMPLETE if incomplete else 0) | (FLAG_ALTERNATE if alternate_tiles else 0)
        record = (KIND_VECTOR << 120) | (pause << 80) | (flags << 72) | (group << 64)
        record |= (first_again << 48) | (len(tiles) << 32) | (sent << 16) | header.encode()
        self.words.append(record)
        self.words.extend(model.beats(elements))
        self.words.extend(tiles)
        self.words.extend(alternate_tiles)
        if good:
            self.vector_count += 1
        return header

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as stream:
            stream.write("// generated by tests/cases/generate.py, do not edit\n")
            for word in self.words + [KIND_END << 120]:
                stream.write("%032x\n" % word)


def small_code_k(rng):
    return rng.choice([(0, 3), (0, 4), (1, 3), (2, 3), (3, 3), (0, 5), (1, 4)])


# runs

def workload():
    case = Case("workload", 1)
    # only the top 16 bits vary between words, so each word costs one ring write
    case.load_mask(0, model.MASK_WORDS, constant_low=True)
    case.phase()
    for _ in range(4):
        case.vector(3, 9, slot=0, style="plain", group=1)
    case.phase()
    return case


def sizes():
    case = Case("sizes", 2)
    rng = case.rng
    case.load_mask(0, model.MASK_WORDS)
    for slot in (1, 2, 3):
        case.load_mask(slot, 16)
    case.phase()
    for code, k in LEGAL_SIZES:
        n = model.M_BY_CODE[code] << k
        slot = 0 if n > 1024 else rng.randint(1, 3)
        style = rng.choice(["dense", "dense", "sparse", "overflow", "underflow"])
        case.vector(code, k, slot=slot, style=style)
    case.phase()
    group = 1
    for code, k, count in [(0, 3, 3), (0, 4, 3), (0, 7, 3), (0, 9, 3), (0, 10, 3), (0, 13, 2),
                           (1, 10, 2), (2, 9, 2), (3, 9, 2), (1, 3, 3), (2, 3, 3), (3, 3, 3)]:
        n = model.M_BY_CODE[code] << k
        slot = 0 if n > 1024 else 1
        for _ in range(count):
            case.vector(code, k, slot=slot, group=group)
        group += 1
    case.phase()
    return case


def mixed():
    case = Case("mixed", 3)
    rng = case.rng
    case.load_mask(0, model.MASK_WORDS)
    case.load_mask(1, 4)
    case.load_mask(2, 4)
    case.phase()
    order = [(3, 9, 0), (3, 3, 1), (0, 3, 2), (0, 3, 1), (1, 3, 2), (2, 3, 1), (3, 3, 2),
             (3, 9, 0), (0, 3, 1), (3, 9, 0), (3, 3, 2), (0, 13, 0), (1, 3, 1), (1, 10, 0),
             (0, 4, 2), (0, 3, 1), (2, 9, 0), (2, 3, 2), (0, 3, 1), (3, 3, 1)]
    for code, k, slot in order:
        case.vector(code, k, slot=slot, style=rng.choice(["dense", "sparse"]))
    case.phase()
    for _ in range(12):
        code, k = small_code_k(rng)
        case.vector(code, k, slot=rng.randint(1, 2))
    case.vector(3, 9, slot=0)
    case.vector(0, 3, slot=1)
    case.phase()
    case.vector(3, 9, slot=0, style="extreme")
    case.vector(1, 10, slot=0, style="extreme")
    case.vector(0, 13, slot=0, style="extreme")
    case.phase()
    return case


def stalls():
    case = Case("stalls", 4)
    rng = case.rng
    case.load_mask(0, model.MASK_WORDS)
    case.load_mask(1, 16)
    case.phase()
    order = [(3, 9, 0), (0, 3, 1), (1, 10, 0), (3, 3, 1), (0, 13, 0), (2, 6, 1), (1, 4, 1),
             (0, 3, 1), (0, 10, 0), (2, 3, 1), (3, 5, 1), (0, 5, 1), (3, 9, 0), (1, 3, 1)]
    for code, k, slot in order:
        case.vector(code, k, slot=slot)
    for _ in range(10):
        code, k = small_code_k(rng)
        case.vector(code, k, slot=1)
    case.phase()
    return case


def errors():
    case = Case("errors", 5)
    rng = case.rng
    case.load_mask(0, model.MASK_WORDS)
    case.load_mask(1, 4)
    case.phase()

    # every illegal m code and k pair, each followed by a good vector
    illegal = [(code, k) for code in range(4) for k in range(16) if (code, k) not in LEGAL_SIZES]
    for index, (code, k) in enumerate(illegal):
        case.vector(code, k, sent=1 + index % 3)
        code_good, k_good = small_code_k(rng)
        case.vector(code_good, k_good, slot=1)
        if index % 8 == 7:
            case.phase()
    case.phase()

    # in_last early, on the first beat and in the middle of a butterfly frame
    for code, k, sent in [(3, 9, 100), (3, 9, 1), (0, 4, 1), (1, 10, 777), (2, 8, 31), (0, 13, 1023)]:
        case.vector(code, k, sent=sent)
        case.vector(3, 3, slot=1)
    case.phase()

    # in_last missing at n/8, one with in_first inside the tail
    for code, k, extra in [(3, 3, 1), (0, 3, 5), (1, 9, 3), (3, 9, 2)]:
        beats = (model.M_BY_CODE[code] << k) // 8
        case.vector(code, k, sent=beats + extra, first_again=beats)
        case.vector(0, 4, slot=1)
    case.phase()

    # beats between vectors without in_first
    case.stray()
    case.vector(1, 3, slot=1)
    case.stray(last=True)
    case.stray()
    case.vector(3, 9, slot=0)
    case.phase()

    # every kind together, so that all three bits are set at once
    case.vector(2, 12, sent=2)
    case.vector(0, 5, sent=1)
    case.stray(last=True)
    case.vector(2, 3, slot=1)
    case.phase()
    return case


def ring():
    case = Case("ring", 6)
    case.load_mask(1, model.MASK_WORDS)
    case.load_mask(2, 8)
    case.phase()
    case.vector(0, 3, slot=2)
    case.vector(1, 3, slot=2)
    case.phase(1)

    # slot 1 stays busy while the upstream pauses
    case.vector(3, 9, slot=1, pause=100)
    case.phase(2, drain=False)
    case.phase()
    case.vector(3, 9, slot=1)
    case.phase(3)

    # a mask write that races the opening of a vector on its slot
    for _ in range(8):
        value = case.rng.getrandbits(64)
        case.phase(4, payload=value)
        case.vector(3, 4, slot=2, alternate=(0, value))
        case.masks[2][0] = value
        case.phase(5)
    return case


def reset_core():
    case = Case("reset_core", 7)
    case.load_mask(0, 16)
    case.phase()

    # reset in the middle of a vector with the upstream still streaming
    case.vector(1, 6, slot=0)
    case.vector(3, 9, slot=0, incomplete=True, group=2)
    case.phase(1, drain=False)
    case.vector(1, 6, slot=0)
    case.vector(0, 3, slot=0)
    case.phase(2)

    # reset while idle, then a vector from the first cycle of in_ready
    case.vector(2, 4, slot=0)
    case.phase()

    # reset with the egress full and the hold set
    case.vector(0, 10, slot=0, incomplete=True, group=4)
    case.phase(3, drain=False)
    case.vector(0, 3, slot=0)
    case.vector(1, 5, slot=0)
    case.phase()
    return case


def reset_ring():
    case = Case("reset_ring", 8)
    case.load_mask(0, 16)
    case.phase()
    for _ in range(80):
        code, k = small_code_k(case.rng)
        case.vector(code, k, slot=0)
    case.phase(1, drain=False)
    case.phase()
    return case


def reset_both():
    case = Case("reset_both", 9)
    rng = case.rng
    case.load_mask(0, 16)
    case.phase()
    for round_index in range(4):
        for _ in range(rng.randint(2, 6)):
            code, k = rng.choice([(0, 3), (0, 4), (1, 3), (2, 3), (3, 3), (0, 10), (1, 6), (3, 5)])
            case.vector(code, k, slot=0)
        case.phase(1 + round_index, drain=False)
        case.vector(1, 3, slot=0)
        case.phase()
    case.phase(9)
    case.vector(2, 3, slot=0)
    case.phase()
    return case


def ring_pair():
    case = Case("ring_pair", 11)
    case.load_mask(0, 4)
    case.phase()
    case.vector(0, 4, slot=0)
    case.phase(1)
    case.vector(1, 3, slot=0)
    case.phase(2)
    return case


# each round resets the core at a tile of its first vector or a beat of its
# second, plus a few cycles. The vectors have 96 beats or more, so the input
# still runs while the first one leaves.
def reset_edges():
    case = Case("reset_edges", 12)
    rng = case.rng
    case.load_mask(0, 32)
    case.phase()
    for round_index in range(24):
        for _ in range(rng.randint(3, 4)):
            code, k = rng.choice([(0, 10), (1, 6), (3, 5), (2, 6), (1, 7)])
            case.vector(code, k, slot=0)
        output_point = round_index % 2
        point = rng.randint(0, 90)
        payload = point | rng.randint(0, 12) << 8 | rng.randint(0, 3) << 16 | output_point << 24
        case.phase(1, drain=False, payload=payload)
        case.vector(1, 3, slot=0)
        case.phase()
    case.phase(2)
    return case


STYLES = ["dense", "dense", "sparse", "plain", "overflow", "underflow", "extreme"]
ILLEGAL_SIZES = [(code, k) for code in range(4) for k in range(16) if (code, k) not in LEGAL_SIZES]


def random_size(rng, largest):
    return rng.choice([(code, k) for code, k in LEGAL_SIZES if model.M_BY_CODE[code] << k <= largest])


# a legal vector, an illegal header, a short or long vector, or a stray beat
def random_record(case, slots):
    rng = case.rng
    pick = rng.random()
    slot = rng.choice(slots)
    largest = 4096 if slot == 0 else 1024
    if pick < 0.6:
        code, k = random_size(rng, largest)
        case.vector(code, k, slot=slot, style=rng.choice(STYLES))
    elif pick < 0.7:
        code, k = rng.choice(ILLEGAL_SIZES)
        case.vector(code, k, slot=slot, sent=rng.randint(1, 6))
    elif pick < 0.8:
        code, k = random_size(rng, largest)
        beats = (model.M_BY_CODE[code] << k) // 8
        if beats > 1:
            case.vector(code, k, slot=slot, sent=rng.randint(1, beats - 1))
    elif pick < 0.9:
        code, k = random_size(rng, largest)
        beats = (model.M_BY_CODE[code] << k) // 8
        case.vector(code, k, slot=slot, sent=beats + rng.randint(1, 4))
    else:
        case.stray(last=rng.random() < 0.5)


def random_mix():
    case = Case("random", 10)
    rng = case.rng
    case.load_mask(0, 64)
    case.load_mask(1, 16)
    case.load_mask(2, 16)
    case.phase()

    # slot 3 is written while vectors on the other slots stream
    for _ in range(12):
        random_record(case, [0, 1, 2])
    case.load_mask(3, 16)
    for _ in range(12):
        random_record(case, [0, 1, 2, 3])
    case.phase()

    # register reads while streaming
    case.phase(2, drain=False)
    for _ in range(30):
        random_record(case, [0, 1, 2, 3])
    case.phase(3, drain=False)
    case.phase()

    # core resets at generated moments, each after a few records
    for _ in range(12):
        for _ in range(rng.randint(2, 5)):
            random_record(case, [0, 1, 2, 3])
        delay = rng.randint(0, 40) | rng.choice([0, 0, 8, 40, 120, 250]) << 8 | rng.randint(0, 15) << 16
        case.phase(1, drain=False, payload=delay)
    for _ in range(4):
        random_record(case, [0, 1, 2, 3])
    case.phase()
    return case


RUNS = [workload, sizes, mixed, stalls, errors, ring, reset_core, reset_ring, reset_both, random_mix, ring_pair,
        reset_edges]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    for build in RUNS:
        build().write(folder)


if __name__ == "__main__":
    main()
