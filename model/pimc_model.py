"""Bit-accurate sample-period model of Burlap-PIMC."""

import collections
import random
import sys

BRANCHES = 4
TERMS = 3
HISTORY_DEPTH = 512
CLEAN_LIMIT = 1023
FIR_OFFSET = 6
UPDATE_LAG = 5
REFILL_PERIODS = 4
TAP_BITS = 28
FIR_SHIFT = 10
ESTIMATE_SHIFT = 17
POWER_OFFSET = 64

ID_VALUE = 0x50494D43
ID = 0x000
PARAM = 0x004
STATUS = 0x008
SCRATCH = 0x00C

BCTRL = 0x00
DELAY_IQ = 0x04
DELAY_ENV = 0x08
UPDATES = 0x0C
TAP_BASE = 0x40

BCTRL_RESET = 0x400


class WidthError(AssertionError):
    pass


extremes = {}


def fit(name, value, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        kind = "signed" if signed else "unsigned"
        raise WidthError(f"{name} = {value} does not fit {bits} bits {kind}")
    seen = extremes.get(name)
    if seen is None:
        extremes[name] = (value, value)
    elif value < seen[0] or value > seen[1]:
        extremes[name] = (min(seen[0], value), max(seen[1], value))
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def branch_address(branch, offset):
    return 0x100 * (branch + 1) + offset


def tap_offset(k, part):
    return TAP_BASE + 8 * k + (4 if part else 0)


def multipliers(taps):
    return (3 * taps + 3) // 4


def interpolate(near, far, fraction):
    product = fit("interpolation product", fraction * (far - near), 21)
    return fit("eh", near + (product >> 8), 12, signed=False)


def basis(xi, xq, e):
    p = fit("p", (xi * xi + xq * xq) >> 15, 17, signed=False)
    t1 = (fit("t1", (xi * p) >> 16, 16), fit("t1", (xq * p) >> 16, 16))
    t2 = (fit("t2", (xi * e) >> 12, 16), fit("t2", (xq * e) >> 12, 16))
    t3 = (fit("t3", (t1[0] * e) >> 12, 16), fit("t3", (t1[1] * e) >> 12, 16))
    return t1, t2, t3


def term_power(term):
    return fit("q", (term[0] >> 8) ** 2 + (term[1] >> 8) ** 2, 16, signed=False)


def reciprocal(power):
    v = power + POWER_OFFSET
    exponent = v.bit_length() - 1
    mantissa = (v >> (exponent - 4)) & 15
    table = fit("T", 4096 // (16 + mantissa), 9, signed=False)
    return exponent, table


class Branch:
    def __init__(self, taps=4):
        self.taps = taps
        self.tap_count = TERMS * taps
        self.first_span = 2 * multipliers(taps)
        self.second_span = self.tap_count - self.first_span
        self.reset()

    def reset(self):
        self.period = 0
        self.tx = []
        self.env = []
        self.clean = 0
        self.delay_iq = 0
        self.delay_env = 0
        self.refill = 0
        self.terms = []
        self.hist_valid = []
        self.power = 0
        self.weights = [[0, 0] for _ in range(self.tap_count)]
        self.first = 0
        self.second = 0
        self.updates = 0
        self.adapt = 0
        self.mu_shift = (BCTRL_RESET >> 8) & 15
        self.pending = collections.deque()
        self.scheduled = []
        self.estimate = (0, 0)
        self.stats = collections.Counter()

    # registers

    def write(self, offset, data, period=None):
        if period is None:
            self._apply(offset, data, refill=False)
        else:
            self.scheduled.append((period, offset, data))

    def _apply(self, offset, data, refill):
        if offset == BCTRL:
            self.adapt = data & 1
            self.mu_shift = (data >> 8) & 15
        elif offset == DELAY_IQ:
            self.delay_iq = data & 0x1FF
            self.refill = REFILL_PERIODS if refill else 0
        elif offset == DELAY_ENV:
            self.delay_env = data & 0x1FFFF
            self.refill = REFILL_PERIODS if refill else 0
        elif offset == UPDATES:
            pass
        elif TAP_BASE <= offset < TAP_BASE + 8 * self.tap_count and offset % 4 == 0:
            if not self.adapt:
                k, part = divmod(offset - TAP_BASE, 8)
                self.weights[k][part // 4] = to_signed(data, TAP_BITS)
        else:
            raise KeyError(f"no branch register at offset {offset:#x}")

    def read(self, offset):
        if offset == BCTRL:
            return (self.mu_shift << 8) | self.adapt
        if offset == DELAY_IQ:
            return self.delay_iq
        if offset == DELAY_ENV:
            return self.delay_env
        if offset == UPDATES:
            return self.updates
        if TAP_BASE <= offset < TAP_BASE + 8 * self.tap_count and offset % 4 == 0:
            k, part = divmod(offset - TAP_BASE, 8)
            return self.weights[k][part // 4] & 0xFFFFFFFF
        raise KeyError(f"no branch register at offset {offset:#x}")

    # history

    def _stored(self, samples, period, age):
        index = period - age
        if age >= HISTORY_DEPTH or index < 0:
            return 0
        return samples[index]

    def _history(self, n):
        if self.refill:
            self.refill -= 1
            return (0, 0), 0, 0
        delay_env = self.delay_env >> 8
        fraction = self.delay_env & 0xFF
        x = self._stored(self.tx, n, self.delay_iq)
        near = self._stored(self.env, n, delay_env)
        far = self._stored(self.env, n, delay_env + 1)
        valid = int(self.clean > max(self.delay_iq, delay_env + 1))
        return x or (0, 0), interpolate(near, far, fraction), valid

    def term(self, t, m):
        if m < 0:
            return (0, 0)
        return self.terms[m][t]

    def valid_at(self, m):
        return m >= 0 and self.hist_valid[m]

    # one sample period

    def step(self, tx_word, tx_valid, env, env_valid, rx_word, rx_valid):
        n = self.period

        for entry in [s for s in self.scheduled if s[0] == n]:
            self._apply(entry[1], entry[2], refill=True)
            self.scheduled.remove(entry)

        while self.pending and self.pending[0][0] == n:
            _, k, delta_i, delta_q = self.pending.popleft()
            if self.adapt:
                self._update(k, delta_i, delta_q)

        # samples
        self.tx.append(unpack(tx_word) if tx_valid else (0, 0))
        self.env.append(fit("env", env, 12, signed=False) if env_valid else 0)
        self.clean = min(self.clean + 1, CLEAN_LIMIT) if tx_valid and env_valid else 0

        # basis
        x, e, valid = self._history(n)
        self.terms.append(basis(x[0], x[1], e))
        self.hist_valid.append(valid)

        # estimate and canceller
        regressors = [[self.term(t, n - FIR_OFFSET - d) for d in range(self.taps)] for t in range(TERMS)]
        acc_i = 0
        acc_q = 0
        for t in range(TERMS):
            for d in range(self.taps):
                ui, uq = regressors[t][d]
                wi, wq = self.weights[t * self.taps + d]
                wfi = fit("wf", wi >> FIR_SHIFT, 18)
                wfq = fit("wf", wq >> FIR_SHIFT, 18)
                acc_i += ui * wfi - uq * wfq
                acc_q += ui * wfq + uq * wfi
        fit("acc", acc_i, 64)
        fit("acc", acc_q, 64)
        est_i = saturate(acc_i >> ESTIMATE_SHIFT, 16)
        est_q = saturate(acc_q >> ESTIMATE_SHIFT, 16)
        self.stats["estimate saturated"] += (est_i != acc_i >> ESTIMATE_SHIFT) + (est_q != acc_q >> ESTIMATE_SHIFT)
        self.estimate = (est_i, est_q)
        ri, rq = unpack(rx_word)
        yi = saturate(ri - est_i, 16)
        yq = saturate(rq - est_q, 16)
        self.stats["output saturated"] += (yi != ri - est_i) + (yq != rq - est_q)

        # running power
        newest = n - FIR_OFFSET
        oldest = newest - self.taps
        self.power += sum(term_power(self.term(t, newest)) - term_power(self.term(t, oldest)) for t in range(TERMS))
        direct = sum(term_power(u) for row in regressors for u in row)
        if self.power != direct or self.power < 0:
            raise AssertionError(f"running power {self.power} against {direct} at period {n}")

        # update
        if rx_valid:
            first = self.first
            second = self.first_span + self.second
            gate = self.adapt and all(self.valid_at(n - FIR_OFFSET - d) for d in range(self.taps))
            if gate:
                exponent, table = reciprocal(self.power)
                es_i = fit("es", (yi * table) >> 7, 18)
                es_q = fit("es", (yq * table) >> 7, 18)
                shift = max(0, exponent + self.mu_shift - 10)
                for k in (first, second):
                    ui, uq = regressors[k // self.taps][k % self.taps]
                    delta_i = fit("update sum", es_i * ui + es_q * uq, 64) >> shift
                    delta_q = fit("update sum", es_q * ui - es_i * uq, 64) >> shift
                    self.pending.append((n + UPDATE_LAG, k, delta_i, delta_q))
            self.first = (self.first + 1) % self.first_span
            self.second = (self.second + 1) % self.second_span

        self.period += 1
        return pack(yi, yq), rx_valid

    def _update(self, k, delta_i, delta_q):
        weight = self.weights[k]
        for part, delta in enumerate((delta_i, delta_q)):
            total = weight[part] + delta
            weight[part] = saturate(total, TAP_BITS)
            self.stats["tap saturated"] += weight[part] != total
        self.updates = (self.updates + 1) & 0xFFFFFFFF
        self.stats["updates"] += 1
        self.stats[f"tap {k} updates"] += 1

    def idle(self, periods):
        for _ in range(periods):
            self.step(0, 0, 0, 0, 0, 0)


class Model:
    def __init__(self, taps=4):
        self.taps = taps
        self.branches = [Branch(taps) for _ in range(BRANCHES)]
        self.scratch = 0

    def _decode(self, address):
        if address & 3:
            raise KeyError(f"unaligned address {address:#x}")
        region = address >> 8
        if 1 <= region <= BRANCHES:
            return self.branches[region - 1], address & 0xFF
        if region == 0 and address in (ID, PARAM, STATUS, SCRATCH):
            return None, address
        raise KeyError(f"unmapped address {address:#x}")

    def write(self, address, data, period=None):
        branch, offset = self._decode(address)
        if branch is not None:
            branch.write(offset, data, period)
        elif offset == SCRATCH:
            self.scratch = data & 0xFFFFFFFF

    def read(self, address):
        branch, offset = self._decode(address)
        if branch is not None:
            return branch.read(offset)
        return {ID: ID_VALUE, PARAM: self.taps | BRANCHES << 4, STATUS: 0, SCRATCH: self.scratch}[offset]


# self-test

def _random_word(rng):
    pick = rng.randrange(8)
    if pick == 0:
        return rng.choice((0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000))
    if pick == 1:
        return rng.getrandbits(32) & 0x00FF00FF
    return rng.getrandbits(32)


def _direct_history(branch, n, delay_iq, delay_env, clean):
    def sample(samples, age):
        return samples[n - age] if age < HISTORY_DEPTH and n - age >= 0 else 0

    x = sample(branch.tx, delay_iq) or (0, 0)
    near = sample(branch.env, delay_env >> 8)
    far = sample(branch.env, (delay_env >> 8) + 1)
    eh = near + ((delay_env & 0xFF) * (far - near) >> 8)
    return x, eh, int(clean > max(delay_iq, (delay_env >> 8) + 1))


def _self_test_stream(taps, seed, periods=2500):
    rng = random.Random(seed)
    branch = Branch(taps)
    branch.write(BCTRL, 1 | rng.randrange(16) << 8)
    last_landing = -REFILL_PERIODS
    gap_rate = (30, 300, 3000)[seed % 3]
    clean = 0
    for n in range(periods):
        if n % 400 == 17:
            offset = rng.choice((DELAY_IQ, DELAY_ENV))
            limit = 512 if seed % 3 == 0 else 40
            data = rng.randrange(limit) if offset == DELAY_IQ else rng.randrange(limit << 8)
            branch.write(offset, data, n)
            last_landing = n
        if n % 700 == 350:
            branch.write(BCTRL, rng.randrange(16) << 8, n)
            branch.write(tap_offset(rng.randrange(branch.tap_count), rng.randrange(2)), rng.getrandbits(32), n + 1)
            branch.write(BCTRL, 1 | rng.randrange(16) << 8, n + 2)
        tx_valid = int(rng.randrange(gap_rate) != 0)
        env_valid = int(rng.randrange(gap_rate) != 0)
        branch.step(_random_word(rng), tx_valid, rng.randrange(4096), env_valid, _random_word(rng), int(rng.randrange(20) != 0))
        clean = min(clean + 1, CLEAN_LIMIT) if tx_valid and env_valid else 0
        if n - last_landing < REFILL_PERIODS:
            expected = ((0, 0), 0, 0)
        else:
            expected = _direct_history(branch, n, branch.delay_iq, branch.delay_env, clean)
        seen = branch.terms[n], branch.hist_valid[n]
        if seen != (basis(expected[0][0], expected[0][1], expected[1]), expected[2]):
            raise AssertionError(f"history at period {n}: {seen} against {expected}")
    return branch


def _convergence(taps, seed, periods=3000):
    rng = random.Random(seed)
    truth = Branch(taps)
    adaptive = Branch(taps)
    for k in range(truth.tap_count):
        scale = (1 << 25) if k // taps == 1 else (1 << 26)
        for part in range(2):
            truth.write(tap_offset(k, part), rng.randrange(-scale, scale))
    adaptive.write(BCTRL, 1 | 2 << 8)
    history = collections.deque([0, 0, 0], maxlen=3)
    energy_first = energy_last = energy_in = 0
    for n in range(periods):
        white = (rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
        history.append(white)
        xi = sum(s[0] for s in history if s) // 3
        xq = sum(s[1] for s in history if s) // 3
        e = min(4095, 900 + (abs(xi) + abs(xq)) // 10)
        word = pack(xi, xq)
        truth.step(word, 1, e, 1, 0, 1)
        rx = pack(saturate(truth.estimate[0] + rng.randrange(-4, 5), 16), saturate(truth.estimate[1] + rng.randrange(-4, 5), 16))
        out, _ = adaptive.step(word, 1, e, 1, rx, 1)
        yi, yq = unpack(out)
        ri, rq = unpack(rx)
        if n >= periods - 500:
            energy_last += yi * yi + yq * yq
            energy_in += ri * ri + rq * rq
        elif 200 <= n < 700:
            energy_first += yi * yi + yq * yq
    return energy_in, energy_first, energy_last, adaptive


def self_test():
    for mantissa_power in range(0, 1 << 20, 97):
        exponent, table = reciprocal(mantissa_power)
        product = table * (mantissa_power + POWER_OFFSET)
        if not 4065 << (exponent - 4) <= product < (17 << (exponent + 4)):
            raise AssertionError(f"reciprocal of {mantissa_power}: {table} << {exponent}")
    corners = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767), (0, -32768)]
    for xi, xq in corners:
        for e in (0, 1, 2048, 4095):
            basis(xi, xq, e)
    for taps in (3, 4, 5):
        for seed in range(3):
            branch = _self_test_stream(taps, 100 * taps + seed)
            counts = [branch.stats[f"tap {k} updates"] for k in range(branch.tap_count)]
            print(f"taps {taps} seed {seed}: updates {branch.updates}, per tap {min(counts)} to {max(counts)}")
        energy_in, energy_first, energy_last, adaptive = _convergence(taps, taps)
        ratio = energy_in // max(1, energy_last)
        print(f"taps {taps}: receive energy {energy_in}, error energy early {energy_first}, late {energy_last}")
        if energy_last * 20 > energy_in:
            raise AssertionError(f"taps {taps}: no convergence, energy ratio {ratio}")
        span = adaptive.first_span
        expected = [adaptive.stats["updates"] // 2 // span] * span
        counts = [adaptive.stats[f"tap {k} updates"] for k in range(span)]
        if max(counts) - min(counts) > 1 or abs(counts[0] - expected[0]) > 1:
            raise AssertionError(f"taps {taps}: first-tap schedule uneven {counts}")
    for name in sorted(extremes):
        low, high = extremes[name]
        print(f"{name:24s} {low:>14d} {high:>14d}")
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
