#!/usr/bin/env python3
"""Monte Carlo of the root table placement of the specification (Root stash and relocation)."""
import argparse
import collections
import random

import numpy as np

MASK64 = (1 << 64) - 1
ROWS = 256
BANKS = 4
ROOTS = 1024
STEPS = 16


def xorshift(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def root_masks():
    state = 0x9E3779B97F4A7C15
    masks = []
    for _ in range(18):
        state = xorshift(state)
        masks.append(state & ((1 << 42) - 1))
    return masks


def parity(values):
    values = values ^ (values >> np.uint64(32))
    values = values ^ (values >> np.uint64(16))
    values = values ^ (values >> np.uint64(8))
    values = values ^ (values >> np.uint64(4))
    values = values ^ (values >> np.uint64(2))
    values = values ^ (values >> np.uint64(1))
    return values & np.uint64(1)


def hashes(roots, masks):
    words = np.array(roots, dtype=np.uint64)
    bits = [parity(words & np.uint64(mask)) for mask in masks]
    bank = bits[0] | (bits[1] << np.uint64(1))
    rows = []
    for way in range(2):
        row = np.zeros_like(words)
        for j in range(8):
            row |= bits[2 + 8 * way + j] << np.uint64(j)
        rows.append(row)
    return bank.astype(int), rows[0].astype(int), rows[1].astype(int)


def random_roots(generator):
    chosen = set()
    total = sum(26 ** length for length in range(1, 7))
    while len(chosen) < ROOTS:
        index = generator.randrange(total)
        length = 1
        while index >= 26 ** length:
            index -= 26 ** length
            length += 1
        text = ""
        for _ in range(length):
            text += chr(65 + index % 26)
            index //= 26
        chosen.add(text.ljust(6))
    roots = []
    for text in sorted(chosen):
        word = 0
        for i, char in enumerate(text):
            word |= ord(char) << (7 * i)
        roots.append(word)
    generator.shuffle(roots)
    return roots


def place(bank, row0, row1, walk):
    table = {}
    stash = []
    both_taken = 0
    longest = 0
    for root in range(len(bank)):
        slots = [(bank[root], 0, row0[root]), (bank[root], 1, row1[root])]
        free = [slot for slot in slots if slot not in table]
        if free:
            table[free[0]] = root
            continue
        both_taken += 1
        if not walk:
            stash.append(root)
            continue
        carried = root
        way = 0
        placed = False
        for step in range(STEPS):
            slot = (bank[carried], way, row0[carried] if way == 0 else row1[carried])
            evicted = table.get(slot)
            table[slot] = carried
            if evicted is None:
                placed = True
                longest = max(longest, step + 1)
                break
            carried = evicted
            way = 1 - way
        if not placed:
            stash.append(carried)
    return both_taken, len(stash), longest


def summary(name, values):
    counts = collections.Counter(values)
    print(f"{name}: mean {np.mean(values):.1f}, max {max(values)}")
    for value in sorted(counts):
        print(f"  {value:4d} {counts[value]:6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    masks = root_masks()
    without_walks = []
    found_taken = []
    stashed = []
    longest = []
    # roots are drawn uniformly over all strings of one to six letters
    for _ in range(args.sets):
        bank, row0, row1 = hashes(random_roots(generator), masks)
        count, _, _ = place(bank, row0, row1, walk=False)
        without_walks.append(count)
        # each walk runs to its end before the next insert
        count, left, steps = place(bank, row0, row1, walk=True)
        found_taken.append(count)
        stashed.append(left)
        longest.append(steps)

    print(f"{args.sets} sets of {ROOTS} roots, {BANKS} banks x 2 ways x {ROWS} rows, walks of at most {STEPS} steps")
    summary("roots that found both slots taken, no relocation", without_walks)
    summary("roots that found both slots taken, with relocation", found_taken)
    summary("roots left in the stash after their walks", stashed)
    summary("longest successful walk in steps", longest)


if __name__ == "__main__":
    main()
