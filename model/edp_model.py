#!/usr/bin/env python3
"""Reference model of the expert dispatch slice"""

import argparse
import os
import sys

EXPERTS = 64
BEATS = 4
LANES = 16
TILES = 4
PRIORITY_MASK = 0x3FFF << 12
PAD_WORD = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

# Case file layout in 32-bit words, shared with the testbench
TABLE_BASE = 0x10
TABLE_STRIDE = 0x10
DATA_BASE = 0x400
MAX_BATCHES = (DATA_BASE - TABLE_BASE) // TABLE_STRIDE
CASE_WORDS = 1 << 18

GENERATOR = "model/edp_model.py --write-cases tests/cases"


# Key fields

def internal_form(key):
    return key ^ PRIORITY_MASK


def user_form(word):
    return word ^ PRIORITY_MASK


def make_key(expert, priority, token, choice):
    return (expert << 26) | (priority << 12) | (token << 1) | choice


def expert_of(key):
    return key >> 26


def token_of(key):
    return (key >> 1) & 0x7FF


# Register clamps

def clamp_capacity(value):
    return min(max(value, 1), 256)


def clamp_batch_size(value):
    return min(max(value - value % 16, 16), 4096)


class BatchResult:
    """Outcome of one batch as the interface specification states it"""

    def __init__(self, keys, capacity, batch_size):
        if len(keys) != batch_size:
            raise ValueError("batch of %d keys for BATCH_SIZE %d" % (len(keys), batch_size))
        if not 1 <= capacity <= 256:
            raise ValueError("CAPACITY %d out of range" % capacity)
        if batch_size % 16 or not 16 <= batch_size <= 4096:
            raise ValueError("BATCH_SIZE %d out of range" % batch_size)
        self.capacity = capacity
        self.batch_size = batch_size

        # Sort by the internal word, which is the key order
        self.order = sorted(keys, key=internal_form)

        # Rank each key within its expert
        self.ranks = []
        seen = [0] * EXPERTS
        for key in self.order:
            expert = expert_of(key)
            self.ranks.append(seen[expert])
            seen[expert] += 1

        # Keep ranks below CAPACITY
        self.kept = []
        for key, rank in zip(self.order, self.ranks):
            if rank < capacity:
                slot = expert_of(key) * capacity + rank
                self.kept.append((key, rank, slot))

        # List the expert buffer writes in issue order
        self.writes = []
        for key, rank, slot in self.kept:
            for beat in range(BEATS):
                self.writes.append((slot, beat, token_of(key)))

        # Count the kept keys of each expert
        self.counts = [min(seen[expert], capacity) for expert in range(EXPERTS)]


# Deterministic generator, stable across Python versions

class SplitMix:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, bound):
        return self.next() % bound

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]

    def weighted(self, weights):
        total = sum(weights)
        point = self.next() / float(1 << 64) * total
        for index, weight in enumerate(weights):
            point -= weight
            if point < 0:
                return index
        return len(weights) - 1


# Batch builders

def random_priority(rng):
    return rng.below(1 << 14)


def token_pair_batch(rng, batch_size, weights):
    """Two keys per token, to two different experts drawn by weight"""
    tokens = list(range(2048))
    rng.shuffle(tokens)
    keys = []
    for token in tokens[:batch_size // 2]:
        first = rng.weighted(weights)
        second_weights = list(weights)
        second_weights[first] = 0
        second = rng.weighted(second_weights)
        high = random_priority(rng)
        low = rng.below(high + 1)
        keys.append(make_key(first, high, token, 0))
        keys.append(make_key(second, low, token, 1))
    rng.shuffle(keys)
    return keys


def skewed_weights(rng, offset):
    ranking = list(range(EXPERTS))
    rng.shuffle(ranking)
    weights = [0.0] * EXPERTS
    for position, expert in enumerate(ranking):
        weights[expert] = 1.0 / (position + offset)
    return weights


def uniform_keys(rng, count, experts):
    keys = []
    for _ in range(count):
        expert = experts[rng.below(len(experts))]
        keys.append(make_key(expert, random_priority(rng), rng.below(2048), rng.below(2)))
    return keys


def interleave(shares):
    """Place tile t's share in lanes 4t to 4t+3 of each beat"""
    rows = len(shares[0]) // 4
    keys = []
    for row in range(rows):
        for tile in range(TILES):
            keys.extend(shares[tile][4 * row:4 * row + 4])
    return keys


def fetch_block(rng, run_length, expert, base, gap=None):
    """Two runs of one merge pass in which A's first row spans many rows of B

    A = (b, b, b, c, c+1, ...) and B = (b+1, b+2, ...), with c above every key
    of B, as in the run fetch hang of the design review.
    """
    low = (expert << 26) | base
    high = low + (run_length + 1 if gap is None else gap)
    run_a = [low, low, low] + [high + i for i in range(run_length - 3)]
    run_b = [low + 1 + i for i in range(run_length)]
    rng.shuffle(run_a)
    rng.shuffle(run_b)
    return [user_form(word) for word in run_a + run_b]


class Batch:
    def __init__(self, keys, capacity_write, batch_size_write=None):
        self.keys = keys
        self.capacity_write = capacity_write
        self.batch_size_write = len(keys) if batch_size_write is None else batch_size_write
        self.capacity = clamp_capacity(capacity_write)
        self.batch_size = clamp_batch_size(self.batch_size_write)
        self.result = BatchResult(keys, self.capacity, self.batch_size)


# Cases, one for each bench run

def case_workload():
    rng = SplitMix(1001)
    batches = []
    for _ in range(4):
        weights = skewed_weights(rng, 8)
        batches.append(Batch(token_pair_batch(rng, 4096, weights), 80))
    return "four batches of 4,096 skewed keys at CAPACITY 80", batches


def run_fetch_share(rng, tile):
    """A share of 1,024 keys with run fetch blocks at passes 2, 3, 5 and 6"""
    share = uniform_keys(rng, 1024, list(range(EXPERTS)))
    share[0:32] = fetch_block(rng, 16, 0, 2, 38)
    share[64:128] = fetch_block(rng, 32, 1 + tile, 100)
    share[256:512] = fetch_block(rng, 128, 9, 200 + 64 * tile)
    share[512:1024] = fetch_block(rng, 256, 63 - tile, 8)
    return share


def case_sort_time():
    rng = SplitMix(1002)
    all_experts = list(range(EXPERTS))
    batches = [
        Batch(token_pair_batch(rng, 4096, [1.0] * EXPERTS), 16),
        Batch(uniform_keys(rng, 16, all_experts), 64),
        Batch(sorted(uniform_keys(rng, 4096, all_experts), key=internal_form), 2),
        Batch(sorted(uniform_keys(rng, 4096, all_experts), key=internal_form, reverse=True), 2),
        Batch([make_key(12, 99, 5, 1)] * 4096, 1),
        Batch(interleave([run_fetch_share(rng, tile) for tile in range(TILES)]), 2),
        Batch(uniform_keys(rng, 2048, all_experts), 4),
        Batch(uniform_keys(rng, 64, all_experts), 4),
    ]
    return "batches of 16 to 4,096 keys, each on an idle slice", batches


def case_reset_ring():
    rng = SplitMix(1003)
    weights = [1.0] * EXPERTS
    batches = [
        Batch(token_pair_batch(rng, 4096, weights), 12),
        Batch(uniform_keys(rng, 16, list(range(EXPERTS))), 64, 16),
        Batch(uniform_keys(rng, 32, [5, 6]), 3, 32),
        Batch(uniform_keys(rng, 64, list(range(EXPERTS))), 64, 64),
    ]
    return "batches around a reset of the ring domain", batches


def case_reset_clk():
    rng = SplitMix(1004)
    weights = skewed_weights(rng, 4)
    batches = [
        Batch(token_pair_batch(rng, 4096, weights), 64),
        Batch(token_pair_batch(rng, 4096, weights), 64),
        Batch(uniform_keys(rng, 16, list(range(EXPERTS))), 64, 16),
        Batch(token_pair_batch(rng, 4096, weights), 64),
        Batch(uniform_keys(rng, 16, list(range(EXPERTS))), 64, 16),
        Batch(uniform_keys(rng, 16, [0, 63]), 2, 16),
        Batch(token_pair_batch(rng, 1024, weights), 20, 1024),
    ]
    return "batches around resets of the clk domain", batches


def case_descriptors():
    rng = SplitMix(1005)
    weights = skewed_weights(rng, 6)
    batches = [
        Batch(uniform_keys(rng, 4096, list(range(0, EXPERTS, 3))), 64),
        Batch(token_pair_batch(rng, 2048, weights), 32, 2048),
        Batch(uniform_keys(rng, 16, list(range(EXPERTS))), 300, 20),
        Batch(token_pair_batch(rng, 992, weights), 3, 1000),
        Batch(uniform_keys(rng, 64, list(range(8))), 0, 64),
        Batch(uniform_keys(rng, 32, list(range(EXPERTS))), 256, 40),
        Batch(token_pair_batch(rng, 160, weights), 7, 160),
        Batch(token_pair_batch(rng, 512, weights), 100, 512),
        Batch(uniform_keys(rng, 48, list(range(EXPERTS))), 50, 48),
    ]
    return "back-to-back batches of different CAPACITY and BATCH_SIZE, and the descriptor queue", batches


def dense_share(rng, experts, count, copies=1, priority=0x155):
    """A tile share of consecutive internal words in each expert, shuffled

    The heads of the two runs of a merge job then differ only in their low bits.
    """
    share = []
    for expert in experts:
        for index in range(count):
            share.extend([make_key(expert, priority, index >> 1, index & 1)] * copies)
    rng.shuffle(share)
    return share


def case_run_fetch():
    rng = SplitMix(1006)
    batches = []

    # Place run fetch blocks at several merge passes in every tile
    shares = [run_fetch_share(rng, tile) for tile in range(TILES)]
    batches.append(Batch(interleave(shares), 16))

    # Add the same pattern in a small batch, 8 rows for each tile
    shares = [fetch_block(rng, 16, tile, 2, 38) for tile in range(TILES)]
    batches.append(Batch(interleave(shares), 4))

    # Add random batches of varied size and shape
    all_experts = list(range(EXPERTS))
    batches.append(Batch(token_pair_batch(rng, 4096, skewed_weights(rng, 2)), 12))
    batches.append(Batch(uniform_keys(rng, 272, all_experts), 9))
    presorted = sorted(uniform_keys(rng, 1024, all_experts), key=internal_form)
    batches.append(Batch(presorted, 5))
    reverse = sorted(uniform_keys(rng, 2048, all_experts), key=internal_form, reverse=True)
    batches.append(Batch(reverse, 6))
    batches.append(Batch(uniform_keys(rng, 4096, [17, 18, 19]), 130))
    batches.append(Batch(uniform_keys(rng, 48, all_experts), 1))
    clustered = [make_key(40, 7, rng.below(8), 0) for _ in range(512)]
    batches.append(Batch(clustered, 200))

    # Follow with small batches back to back
    for size, capacity in ((16, 1), (32, 2), (16, 64), (48, 3), (16, 5), (64, 1), (16, 16), (32, 256)):
        batches.append(Batch(uniform_keys(rng, size, all_experts[:8]), capacity))

    # Sort descending shares of 24, 48, 76 and 96 rows
    # Run A then lies above run B in every job, so the fetch ends each job on run A, and the
    # single-run job that closes a pass starts while run A's queue is still full.
    for size in (384, 768, 1216, 1536):
        reverse = sorted(uniform_keys(rng, size, all_experts), key=internal_form, reverse=True)
        batches.append(Batch(reverse, 256))

    # Keep every key of shares made of consecutive internal words, once and twice each
    shares = [dense_share(rng, range(4 * tile, 4 * tile + 4), 128) for tile in range(TILES)]
    batches.append(Batch(interleave(shares), 128))
    shares = [dense_share(rng, [tile], 128, 2) for tile in range(TILES)]
    batches.append(Batch(interleave(shares), 256))
    return "run fetch cases of the design review, descending and dense shares, and random batches", batches


def spread_share(rng, size, counts, sink_expert):
    """A tile share with the given number of keys of each expert, filled with a sink"""
    share = []
    for expert, count in counts.items():
        for _ in range(count):
            share.append(make_key(expert, random_priority(rng), rng.below(2048), rng.below(2)))
    while len(share) < size:
        share.append(make_key(sink_expert, random_priority(rng), rng.below(2048), rng.below(2)))
    rng.shuffle(share)
    return share


def hot_share(rng, hot_expert, hot_count, other_count, sink_expert):
    """A tile share of one hot expert, few keys of the others, and a sink"""
    counts = {expert: other_count for expert in range(EXPERTS) if expert not in (hot_expert, sink_expert)}
    counts[hot_expert] = hot_count
    return spread_share(rng, 1024, counts, sink_expert)


def case_hot_expert():
    rng = SplitMix(1007)
    batches = []

    # Use CAPACITY 64 with 512 keys of expert 32 in each tile
    shares = [hot_share(rng, 32, 512, 5, 63) for _ in range(TILES)]
    batches.append(Batch(interleave(shares), 64))

    # Use CAPACITY 128 with 128 keys of expert 40 in each tile
    shares = [hot_share(rng, 40, 128, 5, 63) for _ in range(TILES)]
    batches.append(Batch(interleave(shares), 128))

    # Fill tile 0 with expert 30 at CAPACITY 256, the longest skip
    # The other tiles hold 300 keys of it each, so the spine must stop them.
    shares = [[make_key(30, random_priority(rng), rng.below(2048), rng.below(2)) for _ in range(1024)]]
    shares += [hot_share(rng, 30, 300, 5, 63) for _ in range(TILES - 1)]
    batches.append(Batch(interleave(shares), 256))

    # End one batch with a full expert 5 and begin the next with expert 5
    counts = {expert: 50 for expert in range(5)}
    shares = [spread_share(rng, 512, counts, 5) for _ in range(TILES)]
    batches.append(Batch(interleave(shares), 64))
    counts = {expert: 10 for expert in range(6, 21)}
    counts[5] = 16
    shares = [spread_share(rng, 256, counts, 63) for _ in range(TILES)]
    batches.append(Batch(interleave(shares), 64))

    # Fill expert 9 at once in a small batch, then keep it in the next
    batches.append(Batch(uniform_keys(rng, 64, [9]), 1))
    batches.append(Batch(uniform_keys(rng, 16, [8, 9, 9, 9, 10]), 16))
    batches.append(Batch(uniform_keys(rng, 32, [9]), 2))
    batches.append(Batch(uniform_keys(rng, 32, [9, 63]), 32))

    # Hold tile 0's drain with 1,024 kept keys while the other tiles drop theirs at once
    # Tile 0 still drains it when the next batch is sorted, so the batch after that must wait
    # for a free SRAM although the other tiles are ready.
    all_experts = list(range(EXPERTS))
    for _ in range(2):
        held = [make_key(1 + index // 64, random_priority(rng), rng.below(2048), rng.below(2)) for index in range(1024)]
        rng.shuffle(held)
        shares = [held] + [uniform_keys(rng, 1024, [0]) for _ in range(TILES - 1)]
        batches.append(Batch(interleave(shares), 64))
        batches.append(Batch(uniform_keys(rng, 4096, all_experts), 4))
        batches.append(Batch(uniform_keys(rng, 1024, all_experts), 4))
    return "hot experts at CAPACITY 64, 128 and 256, a full expert across two batches, and a held drain", batches


# Batches of the corners case after the first seven, each group run on its own
CORNER_BLOCK_END_BATCHES = 8
CORNER_PARTIAL_BLOCK_BATCHES = 3


def case_corners():
    rng = SplitMix(1008)
    batches = [
        Batch(uniform_keys(rng, 4096, [21]), 1),
        Batch(uniform_keys(rng, 4096, [63]), 256),
        Batch(uniform_keys(rng, 16, [0]), 1),
        Batch(uniform_keys(rng, 16, [0]), 256),
        Batch(uniform_keys(rng, 1024, [0, 63]), 256),
        Batch(token_pair_batch(rng, 2048, skewed_weights(rng, 3)), 40),
    ]

    # Step the expert by one more bit at each row boundary of every share
    # A tile must restart the rank at each new expert, however few bits it differs in.
    shares = []
    for _ in range(TILES):
        share = []
        for expert in (0, 1, 3, 7, 15, 31, 63):
            share += uniform_keys(rng, 8, [expert])
        rng.shuffle(share)
        shares.append(share)
    batches.append(Batch(interleave(shares), 4))

    # End a dropped run at row 51, the last row of block 12, with kept keys from row 52
    # Tile t holds 208 keys of expert t and 4 keys of each of 12 later experts. Each batch
    # runs alone, and CAPACITY steps from 4 to 11, so that the jump over the run comes in
    # a different cycle in each.
    for capacity in range(4, 4 + CORNER_BLOCK_END_BATCHES):
        shares = []
        for tile in range(TILES):
            later = range(4 + 12 * tile, 16 + 12 * tile)
            named = [(tile, 208, 0, 0x3FFF)] + [(expert, 4, 0, 0x3FFF) for expert in later]
            shares.append(named_share(rng, named, [], 256))
        batches.append(Batch(interleave(shares), capacity, 1024))

    # End a share of 162 rows two rows into block 40, after a dropped run of rows 0 to 159
    # Three batches in a row place the sorted share in each SRAM that can hold it.
    for _ in range(CORNER_PARTIAL_BLOCK_BATCHES):
        shares = []
        for tile in range(TILES):
            later = range(40 + 4 * tile, 44 + 4 * tile)
            named = [(tile, 640, 0, 0x3FFF)] + [(expert, 2, 0, 0x3FFF) for expert in later]
            shares.append(named_share(rng, named, [], 648))
        batches.append(Batch(interleave(shares), 16, 2592))
    return ("CAPACITY 1 and 256, one expert, key gaps, experts one bit apart, varied read latency, "
            "dropped runs that end at a block boundary, and shares that end inside a block"), batches


def case_registers():
    rng = SplitMix(1009)
    batches = [
        Batch(uniform_keys(rng, 4096, list(range(EXPERTS))), 1),
        Batch(uniform_keys(rng, 16, list(range(EXPERTS))), 64),
    ]
    return "batches for the ring register checks", batches


def case_pad_keys():
    rng = SplitMix(1010)
    pad = user_form(PAD_WORD)
    all_experts = list(range(EXPERTS))
    batches = []

    # Use pad-word keys in a share padded from 12 to 16
    keys = uniform_keys(rng, 48, all_experts)
    for index in (0, 5, 6, 7, 17, 30, 31, 47):
        keys[index] = pad
    batches.append(Batch(keys, 4))

    # Use only pad-word keys
    batches.append(Batch([pad] * 16, 16))
    batches.append(Batch([pad] * 16, 5))

    # Mix pad-word keys with heavy drops in a few other experts
    keys = uniform_keys(rng, 4096, [1, 2, 61, 62])
    for index in range(0, 4096, 37):
        keys[index] = pad
    batches.append(Batch(keys, 256))

    # Repeat each key four times in a batch of equal keys
    base = uniform_keys(rng, 256, all_experts)
    keys = base * 4
    rng.shuffle(keys)
    batches.append(Batch(keys, 6))

    # Send the pad word in every lane of a full batch
    batches.append(Batch([pad] * 4096, 100))
    return "keys equal to the pad word and equal keys", batches


def named_share(rng, named, fill_experts, size=1024):
    """A tile share with the named keys and a random fill of other experts

    named lists (expert, count, lowest priority, highest priority). The fill
    draws its experts from fill_experts only, so that each named expert has
    exactly the named number of keys in the share.
    """
    share = []
    for expert, count, low, high in named:
        for _ in range(count):
            share.append(make_key(expert, rng.between(low, high), rng.below(2048), rng.below(2)))
    while len(share) < size:
        expert = fill_experts[rng.below(len(fill_experts))]
        share.append(make_key(expert, random_priority(rng), rng.below(2048), rng.below(2)))
    rng.shuffle(share)
    return share


# Dropped runs: whole tile shares of one expert below the priorities that fill it
DROPPED_LOW = (0x0000, 0x0FFF)
DROPPED_HIGH = (0x2000, 0x3FFF)
DROPPED_X = 20

# Each layout names, per tile, the whole-share expert (or None) and the experts
# of which the tile carries 16 keys of high priority
DROPPED_LAYOUTS = [
    ("a", "tile 3 all expert 63", [(None, [63]), (None, [63]), (None, [63]), (63, [])]),
    ("a0", "tile 0 all expert 0", [(0, []), (None, [0]), (None, [0]), (None, [0])]),
    ("amid", "tile 1 all expert 31 (control)", [(None, [31]), (31, []), (None, [31]), (None, [31])]),
    ("b", "tiles 0 and 1 all expert %d and %d" % (DROPPED_X, DROPPED_X + 1),
     [(DROPPED_X, []), (DROPPED_X + 1, []), (None, [DROPPED_X, DROPPED_X + 1]),
      (None, [DROPPED_X, DROPPED_X + 1])]),
    ("c", "tiles 0, 1 and 2 all expert %d, %d and %d" % (DROPPED_X, DROPPED_X + 1, DROPPED_X + 2),
     [(DROPPED_X, []), (DROPPED_X + 1, []), (DROPPED_X + 2, []),
      (None, [DROPPED_X, DROPPED_X + 1, DROPPED_X + 2])]),
    ("d", "every expert full at CAPACITY 9, its surplus in all four tiles", None),
    ("e", "tiles 0, 1 and 2 all expert 63", [(63, []), (63, []), (63, []), (None, [63])]),
]


def spread_batch(rng):
    """64 keys of each expert at CAPACITY 9, so that 576 are kept

    Tiles 1 to 3 carry 16 keys of each expert at high priority and tile 0 its
    16 lowest, so that each expert fills from three tiles at once and every
    tile still holds keys of it to drop.
    """
    shares = []
    for tile in range(TILES):
        priorities = DROPPED_LOW if tile == 0 else DROPPED_HIGH
        share = [make_key(expert, rng.between(*priorities), rng.below(2048), rng.below(2))
                 for expert in range(EXPERTS) for _ in range(16)]
        rng.shuffle(share)
        shares.append(share)
    return Batch(interleave(shares), 9)


def dropped_batch(rng, layout):
    if layout is None:
        return spread_batch(rng)
    hot = set()
    for whole, sprinkled in layout:
        if whole is not None:
            hot.add(whole)
        hot.update(sprinkled)
    fill = [expert for expert in range(EXPERTS) if expert not in hot]
    shares = []
    for whole, sprinkled in layout:
        if whole is not None:
            named = [(whole, 1024) + DROPPED_LOW]
        else:
            named = [(expert, 16) + DROPPED_HIGH for expert in sprinkled]
        shares.append(named_share(rng, named, fill))
    return Batch(interleave(shares), 16)


# Draws of the drain part of the dropped_runs case, three batches each
DRAIN_DRAWS = 8
DRAIN_LATER_SIZES = (64, 32, 48)


def drain_share(rng, last_expert):
    """Tile 2's share of batch A: 64 keys whose last sorted row CAPACITY 4 leaves out whole

    48 keys of experts 55 to 59, four of 60, four of 61 and eight of the last
    expert, so that sorted rows 14 and 15 hold the last expert's ranks 0 to 3
    and 4 to 7.
    """
    share = uniform_keys(rng, 48, list(range(55, 60)))
    share += uniform_keys(rng, 4, [60]) + uniform_keys(rng, 4, [61])
    share += uniform_keys(rng, 8, [last_expert])
    rng.shuffle(share)
    return share


def drain_batches():
    """Batches of the drain part, which the bench starts after the dropped runs"""
    rng = SplitMix(1013)
    low_experts = list(range(55))
    all_experts = list(range(EXPERTS))
    batches = []
    for draw in range(DRAIN_DRAWS):
        # Batch A: tile 2 ends on a row that CAPACITY 4 leaves out, the other tiles keep nearly all
        shares = [uniform_keys(rng, 64, low_experts) for _ in range(TILES)]
        shares[2] = drain_share(rng, 62 + draw % 2)
        batches.append(Batch(interleave(shares), 4))

        # Batches B and C: random keys, queued behind A
        batches.append(Batch(uniform_keys(rng, 16, all_experts), 4))
        batches.append(Batch(uniform_keys(rng, DRAIN_LATER_SIZES[draw % 3], all_experts), 4))
    return batches


# Batch sizes of case f. Each batch starts in the lowest free SRAM, and an odd
# pass count leaves the sorted share in the second SRAM, so SRAM A holds only
# shares of 6 passes or fewer. A 2,048-key batch after a 4,096-key one leaves
# tile 2's sorted share in A, and the four batches drain from B, A, C and B.
# From a full kept queue even a run of 128 rows, left out one row per cycle,
# fits in the 296 queued cycles. So the batch in A follows one that keeps 16
# keys and starts with an empty queue. At CAPACITY 9, the least at which a
# batch can keep the 576 keys that hold the write rate, the 18 kept keys of
# experts 0 and 1 give 72 write cycles, far short of the run's 122 rows.
#
# Tile 2's keys arrive sorted, so each merge pass takes its first run before
# its second and writes SRAM A from its second row to its last with no pause.
# Its 20 keys of expert 0 fill the rows up to that pause, so that a block
# takes the last key's expert only if the tile follows the writes themselves.
SRAM_SIZES = (4096, 2048, 4096, 4096)
SRAM_HEAD = 20
SRAM_TAIL = 4


def sram_batch(rng, size, light):
    """Tile 2's share a run of expert 1 below 16 keys of high priority in each other tile

    A light batch at CAPACITY 16 has only expert 0, tile 2's share all of it
    at low priority, so that it keeps 16 keys and the next batch starts with
    an empty kept queue. The other batches run at CAPACITY 9. Tile 2 holds
    SRAM_HEAD keys of expert 0 before its run and SRAM_TAIL keys of expert 63
    after it, and the other tiles fill with experts 2 to 63.
    """
    share = size // TILES
    shares = []
    for tile in range(TILES):
        if light:
            fill = [0]
            named = [(0, share) + DROPPED_LOW] if tile == 2 else [(0, 16) + DROPPED_HIGH]
        else:
            fill = list(range(2, EXPERTS))
            if tile == 2:
                named = [(0, SRAM_HEAD) + DROPPED_HIGH, (1, share - SRAM_HEAD - SRAM_TAIL) + DROPPED_LOW,
                         (EXPERTS - 1, SRAM_TAIL) + DROPPED_HIGH]
            else:
                named = [(1, 16) + DROPPED_HIGH]
        keys = named_share(rng, named, fill, share)
        if tile == 2 and not light:
            # Send tile 2's keys in sorted order, so that each merge pass takes the first run before the second
            keys.sort(key=internal_form)
        shares.append(keys)
    return Batch(interleave(shares), 16 if light else 9)


def sram_batches():
    """Batches of case f, which the case file holds after the drain draws"""
    rng = SplitMix(1014)
    return [sram_batch(rng, size, index == 0) for index, size in enumerate(SRAM_SIZES)]


def case_dropped_runs():
    rng = SplitMix(1011)
    batches = []

    # Four back-to-back batches of each layout, a fresh random fill in each
    for _, _, layout in DROPPED_LAYOUTS:
        for _ in range(4):
            batches.append(dropped_batch(rng, layout))
    names = "; ".join("%s: %s" % (name, text) for name, text, _ in DROPPED_LAYOUTS)

    # Append the drain draws, with their own generator so that the layouts stay as they are
    batches += drain_batches()

    # Append case f after the drain draws, so that the drain part keeps its batch indices
    batches += sram_batches()
    return ("runs of dropped keys, four batches of 4,096 keys for each layout, at CAPACITY 16 unless named (%s). "
            "Then eight draws of three queued batches at CAPACITY 4 for the drain part: 256 keys whose tile 2 share "
            "ends on a row left out by rank, then 16 keys, then 64, 32 or 48 keys. Then case f: batches of 4,096, "
            "2,048, 4,096 and 4,096 keys that tile 2 drains from SRAM B, A, C and B, the first at CAPACITY 16 with "
            "only expert 0, the others at CAPACITY 9 with tile 2's share sorted, 20 keys of expert 0, a run of "
            "expert 1 left out and 4 keys of expert 63"% names), batches


def case_status_reset():
    rng = SplitMix(1012)
    all_experts = list(range(EXPERTS))
    batches = [Batch(uniform_keys(rng, 32, all_experts), 64)]
    batches += [Batch(uniform_keys(rng, 16, all_experts), 64) for _ in range(3)]
    return "a 32-key batch before clk resets, and three 16-key batches before ring resets", batches


CASES = {
    "workload": case_workload,
    "sort_time": case_sort_time,
    "reset_ring": case_reset_ring,
    "reset_clk": case_reset_clk,
    "descriptors": case_descriptors,
    "run_fetch": case_run_fetch,
    "hot_expert": case_hot_expert,
    "corners": case_corners,
    "registers": case_registers,
    "pad_keys": case_pad_keys,
    "dropped_runs": case_dropped_runs,
    "status_reset": case_status_reset,
}


# Case files

def case_words(batches):
    """Return the case as a map of word address to value"""
    if len(batches) > MAX_BATCHES:
        raise ValueError("too many batches")
    words = {0: len(batches)}
    address = DATA_BASE
    for index, batch in enumerate(batches):
        result = batch.result
        table = TABLE_BASE + TABLE_STRIDE * index
        key_offset = address
        kept_offset = key_offset + batch.batch_size
        count_offset = kept_offset + len(result.kept)
        address = count_offset + EXPERTS
        entry = [batch.capacity_write, batch.batch_size_write, batch.capacity,
                 batch.batch_size, key_offset, kept_offset, len(result.kept), count_offset]
        for field, value in enumerate(entry):
            words[table + field] = value
        for position, key in enumerate(batch.keys):
            words[key_offset + position] = key
        for position, (key, rank, slot) in enumerate(result.kept):
            words[kept_offset + position] = (slot << 16) | token_of(key)
        for expert, count in enumerate(result.counts):
            words[count_offset + expert] = count
    if address > CASE_WORDS:
        raise ValueError("case needs %d words" % address)
    return words


def format_case(name, description, batches):
    words = case_words(batches)
    lines = [
        "// Generated by %s. Do not edit." % GENERATOR,
        "// Case %s: %s" % (name, description),
        "// Word 0 holds the batch count. Each batch has a table entry of 16 words at",
        "// 0x10 + 16 * batch: CAPACITY written, BATCH_SIZE written, CAPACITY, BATCH_SIZE,",
        "// key offset, kept offset, kept count, count offset. Keys are in user form,",
        "// beat b lane i at key offset + 16 * b + i. A kept entry is {slot, token}",
        "// in bits 29:16 and 10:0, in write order. Counts are for experts 0 to 63.",
    ]
    previous = None
    for address in sorted(words):
        if previous is None or address != previous + 1:
            lines.append("@%08x" % address)
        lines.append("%08x" % words[address])
        previous = address
    return "\n".join(lines) + "\n"


def parse_case(text):
    """Read a case file back into a map of word address to value"""
    words = {}
    address = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        for item in line.split():
            if item.startswith("@"):
                address = int(item[1:], 16)
            else:
                value = int(item, 16)
                if value > MASK32:
                    raise ValueError("line %d: word too wide" % number)
                words[address] = value
                address += 1
    return words


def check_case_words(words):
    """Recompute every batch of a parsed case with the model; return the errors"""
    errors = []
    count = words.get(0, 0)
    if not 1 <= count <= MAX_BATCHES:
        return ["batch count %d" % count]
    for index in range(count):
        table = TABLE_BASE + TABLE_STRIDE * index
        entry = [words.get(table + field) for field in range(8)]
        if None in entry:
            errors.append("batch %d: table entry incomplete" % index)
            continue
        capacity_write, size_write, capacity, size, key_offset, kept_offset, kept_count, count_offset = entry
        if capacity != clamp_capacity(capacity_write):
            errors.append("batch %d: CAPACITY %d is not the clamp of %d" % (index, capacity, capacity_write))
        if size != clamp_batch_size(size_write):
            errors.append("batch %d: BATCH_SIZE %d is not the clamp of %d" % (index, size, size_write))
            continue
        keys = [words.get(key_offset + i) for i in range(size)]
        if None in keys:
            errors.append("batch %d: keys missing" % index)
            continue
        result = BatchResult(keys, clamp_capacity(capacity), size)
        if kept_count != len(result.kept):
            errors.append("batch %d: %d kept keys, model %d" % (index, kept_count, len(result.kept)))
        for position, (key, rank, slot) in enumerate(result.kept):
            expected = (slot << 16) | token_of(key)
            found = words.get(kept_offset + position)
            if found != expected:
                errors.append("batch %d: kept entry %d is %s, model %08x"
                              % (index, position, "missing" if found is None else "%08x" % found, expected))
                break
        for expert in range(EXPERTS):
            found = words.get(count_offset + expert)
            if found != result.counts[expert]:
                errors.append("batch %d: count of expert %d is %s, model %d" % (index, expert, found, result.counts[expert]))
                break
    return errors


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, builder in CASES.items():
        description, batches = builder()
        path = os.path.join(folder, name + ".hex")
        with open(path, "w") as handle:
            handle.write(format_case(name, description, batches))
        kept = sum(len(batch.result.kept) for batch in batches)
        print("wrote %s: %d batches, %d kept keys" % (path, len(batches), kept))


# Self-test

def brute_force_ranks(keys):
    """Rank by counting the keys of the same expert that come first"""
    ranks = []
    for index, key in enumerate(keys):
        ahead = 0
        for other_index, other in enumerate(keys):
            if expert_of(other) != expert_of(key):
                continue
            if internal_form(other) < internal_form(key):
                ahead += 1
            elif other == key and other_index < index:
                ahead += 1
        ranks.append(ahead)
    return ranks


def self_test(folder):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # Check the key order on a hand-made batch
    keys = [
        make_key(3, 100, 7, 0),
        make_key(1, 5, 9, 1),
        make_key(3, 200, 8, 0),
        make_key(3, 100, 6, 1),
        make_key(1, 5, 9, 0),
        make_key(3, 100, 6, 0),
        make_key(0, 0, 2047, 1),
        make_key(3, 1, 1, 1),
    ] + [make_key(63, 0, 2047, 1)] * 8
    result = BatchResult(keys, 2, 16)
    order = [(expert_of(k), (k >> 12) & 0x3FFF, token_of(k), k & 1) for k in result.order[:8]]
    expect(order == [(0, 0, 2047, 1), (1, 5, 9, 0), (1, 5, 9, 1), (3, 200, 8, 0),
                     (3, 100, 6, 0), (3, 100, 6, 1), (3, 100, 7, 0), (3, 1, 1, 1)],
           "key order %s" % order)
    expect(result.ranks[:8] == [0, 0, 1, 0, 1, 2, 3, 4], "ranks %s" % result.ranks[:8])
    expect([slot for _, _, slot in result.kept] == [0, 2, 3, 6, 7, 126, 127],
           "slots %s" % [slot for _, _, slot in result.kept])
    expect(result.writes[:5] == [(0, 0, 2047), (0, 1, 2047), (0, 2, 2047), (0, 3, 2047), (2, 0, 9)],
           "writes %s" % result.writes[:5])
    expected_counts = [0] * EXPERTS
    expected_counts[0] = 1
    expected_counts[1] = 2
    expected_counts[3] = 2
    expected_counts[63] = 2
    expect(result.counts == expected_counts, "counts %s" % result.counts)
    expect(internal_form(make_key(63, 0, 2047, 1)) == PAD_WORD, "pad word")

    # Check the clamps
    expect([clamp_capacity(v) for v in (0, 1, 256, 257, 511)] == [1, 1, 256, 256, 256], "CAPACITY clamp")
    expect([clamp_batch_size(v) for v in (0, 8, 31, 32, 4100, 8191)] == [16, 16, 16, 32, 4096, 4096],
           "BATCH_SIZE clamp")

    # Compare ranks with a brute-force count on random batches
    rng = SplitMix(7)
    for trial in range(20):
        size = 16 * rng.between(1, 12)
        experts = list(range(rng.between(1, EXPERTS)))
        keys = uniform_keys(rng, size, experts)
        keys += keys[:rng.below(8)]
        keys = keys[:size]
        capacity = rng.between(1, 8)
        result = BatchResult(keys, capacity, size)
        ranks = brute_force_ranks(result.order)
        expect(ranks == result.ranks, "trial %d: ranks differ from a brute-force count" % trial)
        expect(sum(result.counts) == len(result.kept), "trial %d: counts do not add up" % trial)
        slots = [slot for _, _, slot in result.kept]
        expect(len(set(slots)) == len(slots), "trial %d: a slot is used twice" % trial)

    # Check that the run fetch block really spans three rows of B
    block = [internal_form(k) for k in fetch_block(SplitMix(3), 16, 0, 2, 38)]
    run_a = sorted(block[:16])
    run_b = sorted(block[16:])
    expect(run_a[:5] == [2, 2, 2, 40, 41] and run_b[:12] == list(range(3, 15)),
           "run fetch block %s %s" % (run_a[:4], run_b[:12]))

    # Check the case files against the model
    for name, builder in CASES.items():
        path = os.path.join(folder, name + ".hex")
        if not os.path.exists(path):
            failures.append("%s is missing" % path)
            continue
        with open(path) as handle:
            text = handle.read()
        if not text.startswith("// Generated by %s" % GENERATOR):
            failures.append("%s does not name its generator" % path)
        try:
            words = parse_case(text)
        except ValueError as error:
            failures.append("%s: %s" % (path, error))
            continue
        for error in check_case_words(words):
            failures.append("%s: %s" % (path, error))
        description, batches = builder()
        if text != format_case(name, description, batches):
            failures.append("%s differs from the generator's output" % path)
        print("checked %s" % path)

    for message in failures:
        print("FAIL: %s" % message)
    print("self-test %s" % ("FAILED" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the expert dispatch slice")
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the bench cases")
    parser.add_argument("--self-test", action="store_true", help="check the model and the case files")
    parser.add_argument("--cases", metavar="FOLDER", default="tests/cases", help="case files for --self-test")
    arguments = parser.parse_args()
    if arguments.write_cases:
        write_cases(arguments.write_cases)
    if arguments.self_test:
        if not self_test(arguments.cases):
            return 1
    if not arguments.write_cases and not arguments.self_test:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
