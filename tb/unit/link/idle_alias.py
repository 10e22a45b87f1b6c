#!/usr/bin/env python3
"""Idle block alignment check"""
import argparse
import itertools
import sys

WORD_BITS = 14
HEADER_IDLE = 0b10
HEADER_DATA = 0b01


def crc16_ccitt(value, width, crc=0xFFFF):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def covered(header, desc):
    return (header << 38) | (header << 36) | (header << 34) | (header << 32) | desc


def lane_words(header, desc):
    payload = (desc << 16) | crc16_ccitt(covered(header, desc), 40)
    return [(header << 12) | ((payload >> (12 * lane)) & 0xFFF) for lane in range(4)]


def rotate(word, shift):
    # Read the lane `shift` bits late in a stream of identical words
    mask = (1 << WORD_BITS) - 1
    return ((word << shift) | (word >> (WORD_BITS - shift))) & mask


def block_passes(words):
    headers = [word >> 12 for word in words]
    if headers[0] not in (HEADER_IDLE, HEADER_DATA) or len(set(headers)) != 1:
        return False
    payload = 0
    for lane, word in enumerate(words):
        payload |= (word & 0xFFF) << (12 * lane)
    return crc16_ccitt(covered(headers[0], payload >> 16), 40) == payload & 0xFFFF


def shift_vectors(spread):
    vectors = set()
    for base in range(WORD_BITS):
        for extra in itertools.product(range(spread + 1), repeat=4):
            vectors.add(tuple((base + e) % WORD_BITS for e in extra))
    vectors.discard((0, 0, 0, 0))
    return sorted(vectors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spread", type=int, default=2,
                        help="largest difference between two lanes' shifts, in bits")
    args = parser.parse_args()

    vectors = shift_vectors(args.spread)
    print(f"idle_alias: {len(vectors)} wrong alignments within {args.spread} bits, 512 sequences")
    # Read each idle block at every wrong alignment, as a run of repeated idle blocks
    aliases = []
    for seq in range(512):
        words = lane_words(HEADER_IDLE, seq)
        if not block_passes(words):
            print(f"idle_alias: FAIL idle block {seq} fails at its own alignment")
            return 1
        for vector in vectors:
            if block_passes([rotate(words[lane], vector[lane]) for lane in range(4)]):
                aliases.append((seq, vector))
        if seq % 128 == 127:
            print(f"idle_alias: sequences 0 to {seq} done, {len(aliases)} aliases")

    for seq, vector in aliases[:10]:
        print(f"idle_alias: idle block {seq} passes with lanes shifted {vector}")
    if aliases:
        print(f"idle_alias: FAIL {len(aliases)} aliases")
        return 1
    print("idle_alias: PASS no idle block passes at a wrong alignment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
