#!/usr/bin/env python3
# ============================================================
# gen_cases.py  Expected weights of the testbench's solved slots
# ============================================================
"""Expected weight words of the testbench's solved slots."""

# The stimulus generator below is the testbench's (tb/pimc_tb_pkg.sv),
# call for call, so both see the same elements. Each solved slot gets
# 848 words, chain-major, and a one-word file of its solve flags (bit 0
# pivot floor, bit 1 weight clamp, bit 2 reserved replica code).

import argparse
import multiprocessing
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import pimc_model  # noqa: E402

# ============================================================
# Frame sizes and profiles
# ============================================================
CHAINS = 8
PRBS = 106
TONES = 12
SYMBOLS = 14
MASK32 = 0xFFFFFFFF

PROFILE_PRB105 = 1
PROFILE_LIMITS = 2
PROFILE_EXTREME = 4
PROFILE_WIDE = 8
PROFILE_SPREAD = 16

REPLICA_CODES = (0, 1, 3)

DONT_CARE = 3 << 76


# ============================================================
# Random numbers
# ============================================================
def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def stream_seed(slot_seed, key, stream):
    return (slot_seed * 0x9E3779B1 + key * 0x85EBCA77 + stream * 0xC2B2AE3D + 1) & MASK32


class Rng:
    def __init__(self, seed):
        self.state = seed if seed != 0 else 0x6D2B79F5
        for _ in range(4):
            self.state = xorshift32(self.state)

    def next(self):
        self.state = xorshift32(self.state)
        return self.state

    def range(self, low, high):
        return low + self.next() % (high - low + 1)


def element_key(symbol, prb, tone):
    return ((symbol * 128) + prb) * 16 + tone


def replica_value(code):
    return {1: 1, 3: -1}.get(code, 0)


def saturate16(value):
    return max(-32768, min(32767, value))


# ============================================================
# Slot plan
# ============================================================
class SlotPlan:
    def __init__(self, seed, profile):
        self.seed = seed
        self.profile = profile

        table = Rng(stream_seed(seed, 0x10000, 9))
        self.alloc_low = table.range(0, 105)
        if profile & PROFILE_WIDE:
            length = table.range(30, 70)
        else:
            length = table.range(0, 48)
        if profile & PROFILE_LIMITS and length < 10:
            length = 10
        if profile & PROFILE_PRB105:
            length = max(length, 1)
            self.alloc_low = PRBS - length
        self.alloc_high = min(self.alloc_low + length, PRBS)

        table = Rng(stream_seed(seed, 0x10001, 9))
        self.replica = [[[None] * TONES for _ in range(PRBS)] for _ in range(2)]
        for d in range(2):
            for p in range(PRBS):
                for t in range(TONES):
                    v = table.next()
                    code_i = 2 if profile & PROFILE_LIMITS and t == 0 else REPLICA_CODES[v % 3]
                    self.replica[d][p][t] = (code_i, REPLICA_CODES[v // 3 % 3])

        table = Rng(stream_seed(seed, 0x10002, 9))
        self.weight = [[[None] * 3 for _ in range(PRBS)] for _ in range(CHAINS)]
        for c in range(CHAINS):
            for p in range(PRBS):
                for k in range(3):
                    limit = 524288 if self.small_basis(p) else 400
                    if profile & PROFILE_SPREAD:
                        limit = 1 << (4 + (p // 3 + c) % 8) if k == p % 3 else 16
                    w_i = table.range(-limit, limit)
                    w_q = table.range(-limit, limit)
                    self.weight[c][p][k] = (w_i, w_q)

        table = Rng(stream_seed(seed, 0x10003, 9))
        self.user = [[None] * PRBS for _ in range(CHAINS)]
        for c in range(CHAINS):
            for p in range(PRBS):
                u_i = table.range(-3000, 3000)
                u_q = table.range(-3000, 3000)
                self.user[c][p] = (u_i, u_q)

    def allocated(self, prb):
        return self.alloc_low <= prb < self.alloc_high

    def blank(self, prb):
        return bool(self.profile & PROFILE_LIMITS) and prb < 4

    def small_basis(self, prb):
        return bool(self.profile & PROFILE_LIMITS) and 4 <= prb < 8

    def mask_class(self, symbol, prb):
        if prb >= PRBS or self.blank(prb):
            return 0
        if self.allocated(prb):
            return {2: 2, 11: 3}.get(symbol, 0)
        return 1

    def element(self, symbol, chain, prb, tone):
        key = element_key(symbol, prb, tone)
        basis_rng = Rng(stream_seed(self.seed, key, 8))
        noise_rng = Rng(stream_seed(self.seed, key, chain))
        amplitude = 8 if self.small_basis(prb) else 2047
        b_i = []
        b_q = []
        p_i = 0
        p_q = 0
        for k in range(3):
            b_i.append(basis_rng.range(-amplitude, amplitude))
            b_q.append(basis_rng.range(-amplitude, amplitude))
            if k == 2 and self.profile & PROFILE_SPREAD and prb % 4 == 3:
                b_i[2] = (7 * b_i[1] + b_i[2]) >> 3
                b_q[2] = (7 * b_q[1] + b_q[2]) >> 3
            if prb < PRBS:
                w_i, w_q = self.weight[chain][prb][k]
                p_i += w_i * b_i[k] - w_q * b_q[k]
                p_q += w_i * b_q[k] + w_q * b_i[k]

        n1 = noise_rng.next()
        n2 = noise_rng.next()
        n3 = noise_rng.next()
        v_i = ((p_i + 128) >> 8) + n1 % 64 - 32
        v_q = ((p_q + 128) >> 8) + n2 % 64 - 32

        class_code = self.mask_class(symbol, prb)
        if prb < PRBS and class_code >= 2:
            code_i, code_q = self.replica[class_code - 2][prb][tone]
            r_i = replica_value(code_i)
            r_q = replica_value(code_q)
            u_i, u_q = self.user[chain][prb]
            v_i += u_i * r_i - u_q * r_q
            v_q += u_i * r_q + u_q * r_i
        elif prb < PRBS and self.allocated(prb):
            d_i = 1 if n3 & 1 else -1
            d_q = 1 if n3 & 2 else -1
            u_i, u_q = self.user[chain][prb]
            v_i += u_i * d_i - u_q * d_q
            v_q += u_i * d_q + u_q * d_i

        if self.profile & PROFILE_EXTREME and 8 <= prb < 12:
            v_i = 32767 if n3 & 4 else -32768
            v_q = 32767 if n3 & 8 else -32768

        return (symbol, chain, prb, tone, saturate16(v_i), saturate16(v_q),
                tuple(b_i), tuple(b_q))

    def mask_table(self):
        return [[self.mask_class(s, p) for p in range(PRBS)] for s in range(SYMBOLS)]


# ============================================================
# Element streams
# ============================================================
def symbol_stream(symbols):
    for symbol in symbols:
        for chain in range(CHAINS):
            for prb in range(PRBS):
                for tone in range(TONES):
                    yield (symbol, chain, prb, tone)


def full_stream():
    return symbol_stream(range(SYMBOLS))


# A short slot leaves out whole symbols after symbol 0. The element that
# follows a gap names PRB 0, whose words are therefore not checked.
SHORT_TOUCHED = [0]

# The order run breaks a short slot in the same way as the testbench: a
# skipped tone, a repeated tone, a tone replaced by an element of PRB
# 120, a run repeated until its sums saturate, and the last element of
# symbol 12 left out.
ORDER_SYMBOLS = [0, 1, 2, 12, 13]
ORDER_SKIP = [(1, 2, 30, 5), (12, 7, 105, 11)]
ORDER_REPEAT = [(2, 5, 60, 7)]
ORDER_REPLACE = {(1, 1, 80, 3): (1, 1, 120, 3)}
ORDER_RUN_REPEAT = ((2, 0, 40, 11), 60)
ORDER_TOUCHED = [0, 30, 40, 60, 80, 105]


def order_stream():
    for index in symbol_stream(ORDER_SYMBOLS):
        if index in ORDER_SKIP:
            continue
        if index in ORDER_REPLACE:
            yield ORDER_REPLACE[index]
            continue
        yield index
        if index in ORDER_REPEAT:
            yield index
        if index == ORDER_RUN_REPEAT[0]:
            symbol, chain, prb, _ = index
            for _ in range(ORDER_RUN_REPEAT[1]):
                for tone in range(TONES):
                    yield (symbol, chain, prb, tone)


# ============================================================
# Solved slots of each run
# ============================================================
# name, seed, profile, load_basis, load_replica, stream (full, order or
# the symbols of a short slot)
SOLVED = [
    ("workload_a",      101, 0,              0x000100, 0x000020, "full"),
    ("workload_b",      102, 0,              0x000100, 0x000020, "full"),
    ("reset_core_b",    202, PROFILE_SPREAD, 0x7FFFFF, 0x000000, (0, 2, 12)),
    ("reset_ring_a",    301, PROFILE_SPREAD, 0x000100, 0x000004, (0, 12)),
    ("descriptors_b",   402, PROFILE_SPREAD, 0x000100, 0x000004, (0, 1, 2, 12)),
    ("gated_symbol0_b", 502, PROFILE_WIDE,   0x000100, 0x000004, (0, 2, 12)),
    ("late_symbol12_a", 601, PROFILE_PRB105, 0x000100, 0x000004, (0, 12)),
    ("overrun_a",       701, 0,              0x000100, 0x000004, (0, 12)),
    ("overrun_b",       702, 0,              0x000100, 0x000004, (0, 12)),
    ("load_limits_a",   801, PROFILE_LIMITS, 0x000000, 0x000000, (0, 2, 12)),
    ("order_a",         901, 0,              0x000100, 0x000004, "order"),
    ("reset_in_mask_n", 1102, PROFILE_PRB105, 0x000100, 0x000004, (0, 2, 11, 12)),
]


def expected_words(plan, load_basis, load_replica, stream):
    touched = []
    if stream == "order":
        indices = [i for i in order_stream() if i[2] < PRBS]
        touched = ORDER_TOUCHED
    elif stream == "full":
        indices = full_stream()
    else:
        indices = symbol_stream(stream)
        touched = SHORT_TOUCHED
    elements = [plan.element(*i) for i in indices]
    replica = plan.replica
    raised = set()
    acc = pimc_model.accumulate_slot(elements, plan.mask_table(), replica, flags=raised)
    words, pivot_floor, weight_clamp = pimc_model.solve_slot(acc, load_basis, load_replica)
    replica_code = "REPLICA_CODE" in raised
    for chain in range(CHAINS):
        for prb in touched:
            words[(chain, prb)] = DONT_CARE
    return words, pivot_floor, weight_clamp, replica_code


def write_case(name, words, pivot_floor, weight_clamp, replica_code):
    header = "// generated by tests/cases/gen_cases.py, do not edit\n"
    lines = [header]
    for chain in range(CHAINS):
        for prb in range(PRBS):
            lines.append("%020x\n" % words[(chain, prb)])
    (CASES / (name + ".hex")).write_text("".join(lines))
    flags = (1 if pivot_floor else 0) | (2 if weight_clamp else 0) | (4 if replica_code else 0)
    (CASES / (name + ".flags.hex")).write_text(header + "%x\n" % flags)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="solved slots to write (default all)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--element", nargs=6, type=int, metavar=("SEED", "PROFILE", "SYMBOL", "CHAIN", "PRB", "TONE"),
                        help="print one element and exit")
    args = parser.parse_args()

    if args.element:
        seed, profile, symbol, chain, prb, tone = args.element
        print(SlotPlan(seed, profile).element(symbol, chain, prb, tone))
        return 0

    cases = [case for case in SOLVED if not args.names or case[0] in args.names]
    with multiprocessing.Pool(args.jobs) as pool:
        for line in pool.imap(make_case, cases):
            print(line)
    return 0


def make_case(case):
    name, seed, profile, load_basis, load_replica, stream = case
    plan = SlotPlan(seed, profile)
    words, pivot_floor, weight_clamp, replica_code = expected_words(plan, load_basis, load_replica, stream)
    write_case(name, words, pivot_floor, weight_clamp, replica_code)
    return "%-16s pivot_floor=%d weight_clamp=%d replica_code=%d" % (name, pivot_floor, weight_clamp, replica_code)


if __name__ == "__main__":
    sys.exit(main())
