"""Rewrite the bench vectors in tests/cases: python3 model/gen_cases.py

Other TAPS values go elsewhere, for example --taps 5 --out build/model/taps5.
"""

import argparse
import re
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pimc_model as pm

SETUP = 0xFFFF
AFTER = 0xFFFE
OP_WRITE = 1
OP_READ = 2
OP_LENGTH = 3
OP_END = 15

LANDING = range(1, 33)
FLUSH_PERIODS = 32
BRANCH_SPACING = 100
BUS_SPACING = 40
READ_SPACING = 20
READ_WINDOW = 24
READ_DRAIN = 12
PAUSES = (500, 1520)
PAUSE_PERIODS = 100
FROZEN = ((540, 600), (750, 800))
NEAR_STEP = 32

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"

COSINE = (16384, 15137, 11585, 6270, 0)


def cosine16(k):
    k %= 16
    if k <= 4:
        return COSINE[k]
    if k <= 8:
        return -COSINE[8 - k]
    return cosine16(16 - k)


def rotate(sample, k):
    c = cosine16(k)
    s = cosine16(k - 4)
    return (sample[0] * c - sample[1] * s) >> 14, (sample[0] * s + sample[1] * c) >> 14


# stimulus

def lowpass_noise(rng, length):
    kernel = [math.comb(16, k) for k in range(17)]
    white = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(length + 16)]
    return [
        (sum(c * s[0] for c, s in zip(kernel, white[n:n + 17])), sum(c * s[1] for c, s in zip(kernel, white[n:n + 17])))
        for n in range(length)
    ]


def transmit(rng, length, peak):
    first = lowpass_noise(rng, length)
    second = lowpass_noise(rng, length)
    carriers = [
        (a[0] + b[0], a[1] + b[1])
        for a, b in ((rotate(first[n], n), rotate(second[n], -2 * n)) for n in range(length))
    ]
    top = max(max(abs(i), abs(q)) for i, q in carriers)
    return [pm.pack(i * peak // top, q * peak // top) for i, q in carriers]


def envelope(words, floor):
    level = []
    for word in words:
        i, q = pm.unpack(word)
        level.append(floor + math.isqrt(i * i + q * q) * (4095 - floor) // 46341)
    padded = [level[0]] + level + [level[-1]]
    return [min(4095, (padded[n] + 2 * padded[n + 1] + padded[n + 2]) // 4) for n in range(len(level))]


def true_taps(rng, taps, scales):
    weights = []
    for t in range(pm.TERMS):
        for d in range(taps):
            limit = scales[t] >> d
            weights.append((rng.randrange(-limit, limit + 1), rng.randrange(-limit, limit + 1)))
    return weights


def intermodulation(taps, weights, delay_iq, delay_env, samples):
    truth = pm.Branch(taps)
    for k, (wi, wq) in enumerate(weights):
        truth.write(pm.tap_offset(k, 0), wi)
        truth.write(pm.tap_offset(k, 1), wq)
    truth.write(pm.DELAY_IQ, delay_iq)
    truth.write(pm.DELAY_ENV, delay_env)
    estimates = []
    for tx, tx_valid, env, env_valid in samples:
        truth.step(tx, tx_valid, env, env_valid, 0, 0)
        estimates.append(truth.estimate)
    return estimates


def receive(rng, estimates, noise):
    return [
        pm.pack(pm.saturate(ei + rng.randrange(-noise, noise + 1), 16), pm.saturate(eq + rng.randrange(-noise, noise + 1), 16))
        for ei, eq in estimates
    ]


def strobe(rng, length, start, run_range, gap_range):
    valid = [0] * length
    n = start
    while n < length:
        run = rng.randrange(*run_range)
        for m in range(n, min(length, n + run)):
            valid[m] = 1
        n += run + rng.randrange(*gap_range)
    return valid


def rms(words):
    total = 0
    for word in words:
        i, q = pm.unpack(word)
        total += i * i + q * q
    return math.isqrt(total // max(1, 2 * len(words)))


# scenario

class Scenario:
    def __init__(self, name, seed, length, taps, summary):
        self.name = name
        self.seed = seed
        self.length = length
        self.taps = taps
        self.summary = summary
        self.streams = [None] * pm.BRANCHES
        self.setup = []
        self.mid = []
        self.mid_reads = []
        self.after = []
        self.notes = []
        self.checks = []

    def write(self, branch, offset, data, when=SETUP):
        address = pm.branch_address(branch, offset) if branch is not None else offset
        if when == SETUP:
            self.setup.append((OP_WRITE, address, data))
        elif when == AFTER:
            self.after.append((OP_WRITE, address, data))
        else:
            self.mid.append((when, address, data))

    def read(self, branch, offset, when=AFTER):
        address = pm.branch_address(branch, offset) if branch is not None else offset
        if when == SETUP:
            self.setup.append((OP_READ, address, None))
        elif when == AFTER:
            self.after.append((OP_READ, address, None))
        else:
            assert branch is not None, f"{self.name}: mid-stream read of a global register"
            self.mid_reads.append((when, address))

    def read_branch(self, branch, taps=True):
        for offset in (pm.BCTRL, pm.DELAY_IQ, pm.DELAY_ENV, pm.UPDATES):
            self.read(branch, offset)
        if taps:
            for k in range(pm.TERMS * self.taps):
                self.read(branch, pm.tap_offset(k, 0))
                self.read(branch, pm.tap_offset(k, 1))

    def stream(self, branch, tx, tx_valid, env, env_valid, rx, rx_valid):
        assert all(len(column) == self.length for column in (tx, tx_valid, env, env_valid, rx, rx_valid))
        self.streams[branch] = list(zip(tx, tx_valid, env, env_valid, rx, rx_valid))


def signature(branch):
    depth = pm.FIR_OFFSET + branch.taps + 1
    return (
        branch.terms[-depth:], branch.hist_valid[-depth:], [list(w) for w in branch.weights], branch.power,
        branch.first, branch.second, branch.updates, branch.adapt, branch.mu_shift, branch.delay_iq,
        branch.delay_env, branch.refill, list(branch.pending), sorted(branch.scheduled), branch.clean,
    )


def branch_registers(branch):
    offsets = [pm.BCTRL, pm.DELAY_IQ, pm.DELAY_ENV, pm.UPDATES]
    offsets += [pm.tap_offset(k, part) for k in range(branch.tap_count) for part in (0, 1)]
    return [branch.read(offset) for offset in offsets]


def run(scenario):
    model = pm.Model(scenario.taps)
    control = [(SETUP, OP_LENGTH, 0, scenario.length)]

    for op, address, data in scenario.setup:
        if op == OP_WRITE:
            model.write(address, data)
        else:
            data = model.read(address)
        control.append((SETUP, op, address, data))

    mid = [(when, OP_WRITE, address, data) for when, address, data in scenario.mid]
    mid += [(when, OP_READ, address, None) for when, address in scenario.mid_reads]
    mid.sort(key=lambda entry: entry[0])
    last_when, last_op = -BUS_SPACING, OP_WRITE
    for when, op, _, _ in mid:
        spacing = BUS_SPACING if last_op == OP_WRITE else READ_SPACING
        assert when - last_when >= spacing, f"{scenario.name}: bus accesses at {last_when} and {when} too close"
        last_when, last_op = when, op

    outputs = []
    read_values = {}
    for b in range(pm.BRANCHES):
        branch = model.branches[b]
        writes = [(when, address & 0xFF, data) for when, address, data in sorted(scenario.mid) if address >> 8 == b + 1]
        for first, second in zip(writes, writes[1:]):
            assert second[0] - first[0] >= BRANCH_SPACING, f"{scenario.name}: branch {b} writes too close"
        for when, offset, data in writes:
            branch.write(offset, data, when + LANDING[0])

        # a mid-stream read sits in a receive pause, so that its value holds over its whole window
        reads = [(when, address) for when, address in scenario.mid_reads if address >> 8 == b + 1]
        assert not (reads and writes), f"{scenario.name}: branch {b} has both mid-stream reads and writes"
        for when, address in reads:
            assert READ_DRAIN <= when and when + READ_WINDOW < scenario.length, f"{scenario.name}: read at {when}"
            assert not any(entry[5] for entry in scenario.streams[b][when - READ_DRAIN:when + READ_WINDOW + 1]), (
                f"{scenario.name}: branch {b} read at {when} outside a receive pause"
            )
        seen = {when: set() for when, _ in reads}

        snapshots = {}
        signatures = []
        results = []
        for n, inputs in enumerate(scenario.streams[b]):
            if n in [when + LANDING[0] for when, _, _ in writes]:
                snapshots[n] = copy.deepcopy(branch)
            results.append(branch.step(*inputs))
            signatures.append(signature(branch))
            for when, address in reads:
                if when - 1 <= n <= when + READ_WINDOW:
                    seen[when].add(branch.read(address & 0xFF))
        for when, address in reads:
            assert len(seen[when]) == 1, f"{scenario.name}: branch {b} read at {when} sees {sorted(seen[when])}"
            read_values[when, address] = seen[when].pop()
        nominal = copy.deepcopy(branch)
        nominal.idle(FLUSH_PERIODS)
        final = branch_registers(nominal)

        check = [1] * scenario.length
        for when, offset, data in writes:
            start = when + LANDING[0]
            uncertain = []
            for landing in LANDING[1:]:
                other = copy.deepcopy(snapshots[start])
                other.scheduled.remove((start, offset, data))
                other.scheduled.append((when + landing, offset, data))
                for n in range(start, scenario.length):
                    if other.step(*scenario.streams[b][n]) != results[n]:
                        uncertain.append(n)
                    settled = n > when + landing + pm.REFILL_PERIODS + pm.FIR_OFFSET + scenario.taps
                    if settled and signature(other) == signatures[n]:
                        break
                else:
                    other.idle(FLUSH_PERIODS)
                    if branch_registers(other) != final:
                        raise AssertionError(f"{scenario.name}: branch {b} write at {when} changes the final registers")
            for n in uncertain:
                check[n] = 0
            if uncertain:
                scenario.notes.append(
                    f"branch {b}: write of {data:#x} to offset {offset:#04x} at period {when}, "
                    f"outputs of periods {min(uncertain)} to {max(uncertain)} unchecked ({len(set(uncertain))})"
                )
            else:
                scenario.notes.append(
                    f"branch {b}: write of {data:#x} to offset {offset:#04x} at period {when}, no output depends on its landing"
                )

        model.branches[b] = nominal
        outputs.append(results)
        scenario.checks.append(check)

    for when, op, address, data in mid:
        control.append((when, op, address, data if op == OP_WRITE else read_values[when, address]))

    for op, address, data in scenario.after:
        if op == OP_WRITE:
            model.write(address, data)
        else:
            data = model.read(address)
        control.append((AFTER, op, address, data))
    control.append((AFTER, OP_END, 0, 0))
    return model, outputs, control


def write_files(scenario, model, outputs, control, directory, figures):
    header = f"// generated by {COMMAND}, do not edit\n"
    lines = []
    for n in range(scenario.length):
        for b in range(pm.BRANCHES):
            tx, tx_valid, env, env_valid, rx, rx_valid = scenario.streams[b][n]
            out, out_valid = outputs[b][n]
            word = (tx << 96) | (env << 84) | (tx_valid << 83) | (env_valid << 82) | (rx_valid << 81)
            word |= (scenario.checks[b][n] << 80) | (rx << 48) | (out << 16) | (out_valid << 15)
            lines.append(f"{word:032x}\n")
    with open(os.path.join(directory, scenario.name + ".stim.hex"), "w") as stim:
        stim.write(header)
        stim.writelines(lines)

    with open(os.path.join(directory, scenario.name + ".ctl.hex"), "w") as ctl:
        ctl.write(header)
        for when, op, address, data in control:
            ctl.write(f"{(when << 48) | (op << 44) | (address << 32) | data:016x}\n")

    unchecked = sum(c.count(0) for c in scenario.checks)
    text = [
        f"scenario {scenario.name}, generated by {COMMAND}",
        f"seed {scenario.seed}, TAPS {scenario.taps}, {scenario.length} periods, "
        f"{unchecked} of {4 * scenario.length} outputs unchecked",
        "",
        scenario.summary,
        "",
    ]
    for b, branch in enumerate(model.branches):
        stats = branch.stats
        text.append(
            f"branch {b}: UPDATES {branch.updates}, estimate saturations {stats['estimate saturated']}, "
            f"output saturations {stats['output saturated']}, tap saturations {stats['tap saturated']}"
        )
    text += [""] + figures + scenario.notes
    with open(os.path.join(directory, scenario.name + ".info"), "w") as info:
        info.write("\n".join(text).rstrip() + "\n")


# scenarios

def workload(taps):
    scenario = Scenario("workload", 1, 1700, taps, (
        "All four branches stream with adaptation on. The transmit signal is two carriers of "
        "low-pass noise with peaks at 32700, the supply follows its magnitude, and the receive samples are "
        "the basis terms through fixed taps plus noise of 16 LSB. rx_in_valid is low in two pauses of "
        f"{PAUSE_PERIODS} periods, from periods {PAUSES[0]} and {PAUSES[1]}, while the transmit and supply "
        "streams run on. UPDATES of every branch is read in each pause, once the updater has drained, so "
        "that the tap update rate between the pauses is exact."
    ))
    rng = random.Random(scenario.seed)
    delays = [(37, 36 << 8 | 0x80), (150, 148 << 8 | 0x40), (290, 293 << 8 | 0xC3), (411, 409 << 8 | 0x1F)]
    mu_shift = 1
    fills = []
    for b, (delay_iq, delay_env) in enumerate(delays):
        tx = transmit(rng, scenario.length, 32700)
        env = envelope(tx, 1100)
        ones = [1] * scenario.length
        rx_valid = [int(not any(p <= n < p + PAUSE_PERIODS for p in PAUSES)) for n in range(scenario.length)]
        weights = true_taps(rng, taps, (1 << 25, 1 << 23, 1 << 25))
        estimates = intermodulation(taps, weights, delay_iq, delay_env, list(zip(tx, ones, env, ones)))
        rx = receive(rng, estimates, 16)
        scenario.stream(b, tx, ones, env, ones, rx, rx_valid)
        scenario.write(b, pm.DELAY_IQ, delay_iq)
        scenario.write(b, pm.DELAY_ENV, delay_env)
        scenario.write(b, pm.BCTRL, mu_shift << 8 | 1)
        scenario.read(b, pm.BCTRL, SETUP)
        for pause in PAUSES:
            scenario.read(b, pm.UPDATES, pause + READ_DRAIN + READ_SPACING * b)
        scenario.read_branch(b)
        fills.append(max(delay_iq, (delay_env >> 8) + 1) + 1)
    history_fill = max(fills)
    assert scenario.length - history_fill >= 2 * pm.HISTORY_DEPTH
    assert PAUSES[0] > history_fill + pm.FIR_OFFSET + taps + pm.UPDATE_LAG
    assert READ_DRAIN + READ_SPACING * (pm.BRANCHES - 1) + READ_WINDOW < PAUSE_PERIODS
    return scenario, history_fill


def workload_figures(scenario, model, outputs, control, history_fill):
    start = PAUSES[0] + PAUSE_PERIODS
    end = PAUSES[1]
    reads = sorted((when, address, data) for when, op, address, data in control if op == OP_READ and when < AFTER)
    rates = set()
    for b in range(pm.BRANCHES):
        first, last = [(when, data) for when, address, data in reads if address == pm.branch_address(b, pm.UPDATES)]
        samples = sum(entry[5] for entry in scenario.streams[b][first[0]:last[0]])
        rates.add(f"{(last[1] - first[1]) / samples:.4f}")
    assert len(rates) == 1, rates
    figures = [
        f"history fill ends by period {history_fill}, and every history is rewritten "
        f"{(scenario.length - history_fill) // pm.HISTORY_DEPTH} times after it",
        f"tap updates per sample between the pauses: {rates.pop()} on every branch",
    ]
    for b in range(pm.BRANCHES):
        rx = [entry[4] for entry in scenario.streams[b]]
        out = [word for word, _ in outputs[b]]
        figures.append(
            f"branch {b}: receive rms {rms(rx[start:start + 256])}, output rms over periods {start} to {start + 255}: "
            f"{rms(out[start:start + 256])}, over periods {end - 256} to {end - 1}: {rms(out[end - 256:end])}"
        )
    return figures


def gaps(taps):
    scenario = Scenario("gaps", 2, 800, taps, (
        "Independent gaps in tx_valid, env_valid and rx_in_valid, with streams that start in different "
        "periods and adaptation on. Samples whose valid is low carry random data, which must be ignored "
        "by the histories and by the updater, while rx_out still carries the cancelled rx_in."
    ))
    rng = random.Random(scenario.seed)
    delays = [(0, 0x40), (3, 2 << 8 | 0x80), (12, 15 << 8 | 0x10), (40, 38 << 8 | 0xF0)]
    starts = [(0, 0, 4), (5, 9, 2), (23, 17, 30), (61, 64, 50)]
    for b, (delay_iq, delay_env) in enumerate(delays):
        tx = transmit(rng, scenario.length, 30000)
        env = envelope(tx, 900)
        tx_valid = strobe(rng, scenario.length, starts[b][0], (20, 150), (1, 7))
        env_valid = strobe(rng, scenario.length, starts[b][1], (15, 120), (1, 5))
        rx_valid = strobe(rng, scenario.length, starts[b][2], (10, 90), (1, 9))
        weights = true_taps(rng, taps, (1 << 25, 1 << 23, 1 << 25))
        estimates = intermodulation(taps, weights, delay_iq, delay_env, list(zip(tx, tx_valid, env, env_valid)))
        rx = receive(rng, estimates, 16)
        tx = [word if valid else rng.getrandbits(32) for word, valid in zip(tx, tx_valid)]
        env = [level if valid else rng.getrandbits(12) for level, valid in zip(env, env_valid)]
        rx = [word if valid else rng.getrandbits(32) for word, valid in zip(rx, rx_valid)]
        scenario.stream(b, tx, tx_valid, env, env_valid, rx, rx_valid)
        scenario.write(b, pm.DELAY_IQ, delay_iq)
        scenario.write(b, pm.DELAY_ENV, delay_env)
        scenario.write(b, pm.BCTRL, 3 << 8 | 1)
        scenario.read_branch(b)
        scenario.notes.append(
            f"branch {b}: valid periods tx {sum(tx_valid)}, env {sum(env_valid)}, rx_in {sum(rx_valid)}; "
            f"first valid periods {tx_valid.index(1)}, {env_valid.index(1)}, {rx_valid.index(1)}"
        )
    return scenario


def extreme_word(rng):
    return rng.choice((0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000, 0x7FFF0000, 0x00008000))


def saturation(taps):
    scenario = Scenario("saturation", 3, 600, taps, (
        "Full-scale and -32768 samples. Branches 0 and 1 are frozen with large taps (branch 1 at the "
        "limits of 28 bits), so that the estimate and the output saturate. Branches 2 and 3 adapt with "
        "MU_SHIFT 0 against a receive signal that the estimate cannot reach, so that the 28-bit taps "
        "saturate, and then see full-scale transmit samples through the saturated taps."
    ))
    rng = random.Random(scenario.seed)
    length = scenario.length
    ones = [1] * length
    tap_count = pm.TERMS * taps

    tx = [extreme_word(rng) if rng.randrange(3) == 0 else rng.getrandbits(32) for _ in range(length)]
    env = [4095 if rng.randrange(3) == 0 else rng.randrange(4096) for _ in range(length)]
    rx = [extreme_word(rng) if rng.randrange(2) == 0 else rng.getrandbits(32) for _ in range(length)]
    scenario.stream(0, tx, ones, env, ones, rx, ones)
    for k in range(tap_count):
        scenario.write(0, pm.tap_offset(k, 0), rng.getrandbits(28))
        scenario.write(0, pm.tap_offset(k, 1), rng.getrandbits(28))
    scenario.write(0, pm.DELAY_IQ, 2)
    scenario.write(0, pm.DELAY_ENV, 1 << 8 | 0x80)

    corners = (0x80008000, 0x7FFF8000, 0x80007FFF, 0x7FFF7FFF)
    tx = [corners[(n // 50) % 4] for n in range(length)]
    env = [4095 if (n // 200) % 2 == 0 else 1 for n in range(length)]
    rx = [corners[(n // 70) % 4] for n in range(length)]
    scenario.stream(1, tx, ones, env, ones, rx, ones)
    for k in range(tap_count):
        scenario.write(1, pm.tap_offset(k, 0), 0x7FFFFFF if k % 2 == 0 else 0x8000000)
        scenario.write(1, pm.tap_offset(k, 1), 0x8000000 if k % 3 == 0 else 0x7FFFFFF)

    for b, (dc, target) in ((2, (pm.pack(200, 0), 0x7FFF8000)), (3, (pm.pack(-150, 90), 0x80007FFF))):
        tx = [dc if n < 300 else (extreme_word(rng) if rng.randrange(4) == 0 else rng.getrandbits(32)) for n in range(length)]
        env = [4095 if n < 300 else rng.randrange(4096) for n in range(length)]
        rx = [target if n < 300 else pm.pack(-pm.unpack(target)[0] - 1, -pm.unpack(target)[1] - 1) for n in range(length)]
        scenario.stream(b, tx, ones, env, ones, rx, ones)
        scenario.write(b, pm.DELAY_ENV, 1 << 8 if b == 2 else 0x20)
        scenario.write(b, pm.BCTRL, 1)

    for b in range(pm.BRANCHES):
        scenario.read_branch(b)
    return scenario


def delay(taps):
    scenario = Scenario("delay", 4, 900, taps, (
        "Delay changes while streaming, with taps written in setup and adaptation frozen. The delays "
        "include 0, 511, odd and even values, and DELAY_ENV with integer 511 and a non-zero fraction, "
        "whose older sample reads as zero. Branch 0 raises DELAY_IQ from 9 to 511, so that it reads "
        "samples again that it has read before. Outputs that depend on where a write lands in its "
        "window of periods p + 1 to p + 32 are unchecked."
    ))
    rng = random.Random(scenario.seed)
    initial = [(9, 0), (4, 10 << 8 | 0x80), (1, 0x01), (100, 101 << 8 | 0x55)]
    changes = [
        (100, 0, pm.DELAY_ENV, 511 << 8 | 0x5A), (140, 1, pm.DELAY_IQ, 7), (180, 2, pm.DELAY_ENV, 1 << 8),
        (220, 3, pm.DELAY_IQ, 99), (300, 0, pm.DELAY_IQ, 511), (340, 1, pm.DELAY_ENV, 6 << 8 | 0x80),
        (380, 2, pm.DELAY_ENV, 2 << 8 | 0xC0), (420, 3, pm.DELAY_ENV, 511 << 8 | 0x01), (540, 1, pm.DELAY_IQ, 300),
        (580, 0, pm.DELAY_IQ, 0), (620, 2, pm.DELAY_IQ, 511), (660, 3, pm.DELAY_IQ, 2),
        (700, 0, pm.DELAY_ENV, 0xFF), (740, 1, pm.DELAY_ENV, 257 << 8 | 0x01), (780, 2, pm.DELAY_ENV, 510 << 8 | 0xFF),
        (820, 3, pm.DELAY_ENV, 3 << 8 | 0x7F),
    ]
    ones = [1] * scenario.length
    for b, (delay_iq, delay_env) in enumerate(initial):
        tx = transmit(rng, scenario.length, 32000)
        env = envelope(tx, 700)
        rx = transmit(rng, scenario.length, 4000)
        scenario.stream(b, tx, ones, env, ones, rx, ones)
        for k, (wi, wq) in enumerate(true_taps(rng, taps, (1 << 26, 1 << 25, 1 << 26))):
            scenario.write(b, pm.tap_offset(k, 0), wi & 0xFFFFFFF)
            scenario.write(b, pm.tap_offset(k, 1), wq & 0xFFFFFFF)
        scenario.write(b, pm.DELAY_IQ, delay_iq)
        scenario.write(b, pm.DELAY_ENV, delay_env)
    for when, b, offset, data in changes:
        scenario.write(b, offset, data, when)
    for b in range(pm.BRANCHES):
        scenario.read_branch(b, taps=False)
    return scenario


def tap_writes(taps):
    scenario = Scenario("taps", 5, 900, taps, (
        "Adaptation on, with bus writes to taps while streaming, which are ignored, and a rewrite of BCTRL "
        "with its own value. Branch 1 then clears ADAPT_EN in a receive pause, receives while frozen, takes a tap "
        "write that now lands, and restarts adaptation with MU_SHIFT 15 in a second pause, so that its UPDATES "
        f"stop while it is frozen. The pauses are periods {FROZEN[0][0]} to {FROZEN[0][1] - 1} and "
        f"{FROZEN[1][0]} to {FROZEN[1][1] - 1}. After the stream the adapted taps are read, ADAPT_EN is cleared, "
        "and taps are written and read back. Setup also reads the global registers and writes registers with "
        "bits that do not exist."
    ))
    rng = random.Random(scenario.seed)
    tap_count = pm.TERMS * taps
    ones = [1] * scenario.length
    delays = [(2, 3 << 8 | 0x80), (9, 8 << 8 | 0x11), (0, 0), (21, 19 << 8 | 0xEE)]
    mu_shifts = [2, 3, 1, 4]

    scenario.read(None, pm.ID, SETUP)
    scenario.read(None, pm.PARAM, SETUP)
    scenario.read(None, pm.STATUS, SETUP)
    scenario.write(None, pm.SCRATCH, 0xA5C3_0F69)
    scenario.read(None, pm.SCRATCH, SETUP)

    for b, (delay_iq, delay_env) in enumerate(delays):
        tx = transmit(rng, scenario.length, 31000)
        env = envelope(tx, 1000)
        weights = true_taps(rng, taps, (1 << 25, 1 << 23, 1 << 25))
        estimates = intermodulation(taps, weights, delay_iq, delay_env, list(zip(tx, ones, env, ones)))
        rx = receive(rng, estimates, 16)
        rx_valid = [int(b != 1 or not any(start <= n < end for start, end in FROZEN)) for n in range(scenario.length)]
        scenario.stream(b, tx, ones, env, ones, rx, rx_valid)
        scenario.write(b, pm.tap_offset(b, 0), 0x0123456)
        scenario.write(b, pm.tap_offset(tap_count - 1, 1), 0xFEDCBA9)
        scenario.write(b, pm.DELAY_IQ, delay_iq | 0xFFFFFE00)
        scenario.write(b, pm.DELAY_ENV, delay_env | 0xFFFE0000)
        scenario.write(b, pm.BCTRL, 0xFFFFF0F0 | mu_shifts[b] << 8 | 1)
        scenario.read(b, pm.BCTRL, SETUP)
        scenario.read(b, pm.DELAY_IQ, SETUP)
        scenario.read(b, pm.DELAY_ENV, SETUP)

    scenario.write(0, pm.tap_offset(0, 0), 0x7FFFFFF, 150)
    scenario.write(1, pm.tap_offset(5, 1), 0x8000000, 250)
    scenario.write(2, pm.tap_offset(tap_count - 1, 0), 0x1234567, 350)
    scenario.write(3, pm.tap_offset(2, 1), 0xFFFFFFF, 400)
    scenario.write(0, pm.tap_offset(tap_count // 2, 1), 0x0000001, 450)
    scenario.write(3, pm.BCTRL, mu_shifts[3] << 8 | 1, 510)
    scenario.write(1, pm.BCTRL, mu_shifts[1] << 8, 560)
    scenario.write(1, pm.tap_offset(1, 0), 0x2000000, 660)
    scenario.write(1, pm.BCTRL, 15 << 8 | 1, 760)

    values = (0x0ABCDEF1, 0xF0000005, 0x7FFFFFF, 0x8000000, 0xFFFFFFFF, 0, 0x5A5A5A5)
    for b in range(pm.BRANCHES):
        scenario.read_branch(b)
        scenario.write(b, pm.BCTRL, mu_shifts[b] << 8, AFTER)
        scenario.write(b, pm.UPDATES, 0, AFTER)
        for k in range(tap_count):
            scenario.write(b, pm.tap_offset(k, k % 2), values[(k + b) % len(values)], AFTER)
        scenario.read_branch(b)
    return scenario


def short(taps):
    scenario = Scenario("short", 6, 300, taps, (
        "A short adaptive stream on all four branches, replayed after resets and while sync is pulsed. "
        "Its expected values are those of a fresh start."
    ))
    rng = random.Random(scenario.seed)
    ones = [1] * scenario.length
    delays = [(1, 0x80), (6, 5 << 8 | 0x3C), (17, 18 << 8), (33, 30 << 8 | 0xA1)]
    for b, (delay_iq, delay_env) in enumerate(delays):
        tx = transmit(rng, scenario.length, 32000)
        env = envelope(tx, 1000)
        weights = true_taps(rng, taps, (1 << 25, 1 << 23, 1 << 25))
        estimates = intermodulation(taps, weights, delay_iq, delay_env, list(zip(tx, ones, env, ones)))
        rx = receive(rng, estimates, 16)
        scenario.stream(b, tx, ones, env, ones, rx, ones)
        scenario.write(b, pm.DELAY_IQ, delay_iq)
        scenario.write(b, pm.DELAY_ENV, delay_env)
        scenario.write(b, pm.BCTRL, 2 << 8 | 1)
        scenario.read(b, pm.UPDATES)
        scenario.read(b, pm.tap_offset(0, 0))
        scenario.read(b, pm.tap_offset(pm.TERMS * taps - 1, 1))
    return scenario


def rounding(taps):
    scenario = Scenario("rounding", 7, 800, taps, (
        "The transmit and supply samples are each held for 2 * TAPS periods, and the two delays are equal, "
        "so that in most periods all delays of a term see the same sample. The taps of each term are "
        "random but add up to 2^16 or -2^16 in I and in Q, except that the I parts of the x|x|^2 taps add "
        "up to one less. Each sum of products is then 2^16 times an integer less one small basis term, "
        "while the partial products carry random low bits, and about a third of the sums lie within a few "
        "units of a multiple of 2^17, the estimate's step, on either side. An error of either sign in the "
        "low bits of the accumulation then moves the estimate by one. The taps are written as wf * 2^10, "
        "and a transmit peak of 3000 keeps the estimate and the output below saturation."
    ))
    rng = random.Random(scenario.seed)
    ones = [1] * scenario.length
    hold = 2 * taps
    spread = min(1 << 14, (1 << 16) // taps)
    delays = [(2, 2 << 8), (5, 5 << 8), (11, 11 << 8), (0, 0)]
    for b, (delay_iq, delay_env) in enumerate(delays):
        values = transmit(rng, scenario.length // hold + 1, 3000)
        levels = envelope(values, 2000)
        tx = [values[n // hold] for n in range(scenario.length)]
        env = [levels[n // hold] for n in range(scenario.length)]
        rx = [pm.pack(rng.randrange(-4000, 4001), rng.randrange(-4000, 4001)) for _ in range(scenario.length)]
        scenario.stream(b, tx, ones, env, ones, rx, ones)
        for t in range(pm.TERMS):
            for part in (0, 1):
                total = (rng.choice((1, -1)) << 16) - (t == 0 and part == 0)
                wf = [rng.randrange(-spread, spread) for _ in range(taps - 1)]
                wf.append(total - sum(wf))
                for d in range(taps):
                    scenario.write(b, pm.tap_offset(t * taps + d, part), (wf[d] << pm.FIR_SHIFT) & 0xFFFFFFF)
        scenario.write(b, pm.DELAY_IQ, delay_iq)
        scenario.write(b, pm.DELAY_ENV, delay_env)
        scenario.read(b, pm.tap_offset(0, 0))
        scenario.read(b, pm.tap_offset(pm.TERMS * taps - 1, 1))
    return scenario


def rounding_figures(scenario, model):
    step = 1 << pm.ESTIMATE_SHIFT
    figures = []
    for b, branch in enumerate(model.branches):
        near = 0
        for j in range(scenario.length):
            sums = [0, 0]
            for k, (wi, wq) in enumerate(branch.weights):
                ui, uq = branch.term(k // branch.taps, j - pm.FIR_OFFSET - k % branch.taps)
                wfi = wi >> pm.FIR_SHIFT
                wfq = wq >> pm.FIR_SHIFT
                sums[0] += ui * wfi - uq * wfq
                sums[1] += ui * wfq + uq * wfi
            near += sum(value != 0 and abs(value - round(value / step) * step) <= NEAR_STEP for value in sums)
        if near * 5 < 2 * scenario.length:
            raise AssertionError(f"rounding: branch {b} has only {near} sums near a multiple of 2^17")
        figures.append(f"branch {b}: {near} of {2 * scenario.length} sums lie within {NEAR_STEP} of a non-zero multiple of 2^17")
    return figures


def reaches(name, branches):
    if name == "saturation":
        return (
            all(branches[b].stats["estimate saturated"] for b in (0, 1, 3))
            and all(branches[b].stats["output saturated"] for b in (0, 1))
            and all(branches[b].stats["tap saturated"] for b in (2, 3))
        )
    if name == "delay":
        return not any(branch.updates for branch in branches)
    if name == "rounding":
        return not any(
            branch.updates or branch.stats["estimate saturated"] or branch.stats["output saturated"] for branch in branches
        )
    return all(branch.updates for branch in branches)


def package_taps():
    with open(os.path.join(ROOT, "rtl", "pimc_pkg.sv")) as package:
        found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", package.read())
    if not found:
        raise SystemExit("TAPS not found in rtl/pimc_pkg.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=package_taps(), choices=(3, 4, 5))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    taps = arguments.taps

    scenario, history_fill = workload(taps)
    model, outputs, control = run(scenario)
    if not reaches(scenario.name, model.branches):
        raise AssertionError("workload: no tap updates")
    figures = workload_figures(scenario, model, outputs, control, history_fill)
    write_files(scenario, model, outputs, control, arguments.out, figures)

    for build in (gaps, saturation, delay, tap_writes, short, rounding):
        scenario = build(taps)
        model, outputs, control = run(scenario)
        if not reaches(scenario.name, model.branches):
            raise AssertionError(f"{scenario.name}: the scenario misses what it is meant to reach")
        figures = rounding_figures(scenario, model) if scenario.name == "rounding" else []
        write_files(scenario, model, outputs, control, arguments.out, figures)

    for name in sorted(pm.extremes):
        low, high = pm.extremes[name]
        print(f"{name:24s} {low:>14d} {high:>14d}")


if __name__ == "__main__":
    main()
