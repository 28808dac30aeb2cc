#!/usr/bin/env python3
# Echo canceller reference model

import argparse
import os
import sys

import numpy as np

# sizing
TAPS = 128
TX_PORTS = 3
RX_PORTS = 4
TAP_WORDS = 64
BLOCK_SAMPLES = 8
WINDOW_START = 4
HISTORY_GUARD = 256

# step size and regularisation
MU_FRAC = 5
MU_MAX = 12
STEP_RESET = 8
DELTA_RESET = 4096
DELTA_MIN = 16
DELTA_FLOOR_SHIFT = 6
ENABLE_RESET = 1

# arithmetic
SOLVER_FRAC = 15
UPDATE_SHIFT = 12
LAG_LIMIT = 1 << 33
WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
WORD_BITS = 24
TAP_MAX = (1 << 31) - 1
TAP_MIN = -(1 << 31)
RESIDUAL_MAX = (1 << 15) - 1
RESIDUAL_MIN = -(1 << 15)

# The reciprocal clamps below this pivot, so a smaller one means the
# regularisation no longer covers the pivot rounding.
PIVOT_MIN = 128

# configuration addresses
CONFIG_STEP = 0
CONFIG_DELTA = 1
CONFIG_ENABLE = 2
CONFIG_CLEAR = 3

# job modes
MODE_NONE = 0
MODE_UPDATE = 1
MODE_CLEAR = 2
MODE_NAMES = {MODE_NONE: "NONE", MODE_UPDATE: "UPDATE", MODE_CLEAR: "CLEAR"}

# receive pairing of a sample word
PAIR_SAMPLE = "sample"
PAIR_LOST = "lost"
PAIR_INACTIVE = "inactive"
PAIR_RESTART = "restart"
CORE_RESET = "core_reset"

# solver broadcast order
SOLVER_ORDER = ["P00", "P01", "P02", "P03", "P11", "P12", "P13", "P22", "P23", "P33"]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


class SolverLog:
    def __init__(self):
        self.saturations = []

    def sat24(self, value, name):
        if value > WORD_MAX:
            self.saturations.append(name)
            return WORD_MAX
        if value < WORD_MIN:
            self.saturations.append(name)
            return WORD_MIN
        return value


def mul(a, b):
    return (a * b) >> SOLVER_FRAC


def regularise(gram, delta):
    # raise delta to the floor
    diagonal_max = max(gram[i][i] for i in range(4))
    delta_eff = max(delta, diagonal_max >> DELTA_FLOOR_SHIFT)
    matrix = [[gram[i][j] + (delta_eff if i == j else 0) for j in range(4)] for i in range(4)]

    # normalise so the largest diagonal lies in [2^15, 2^16)
    largest = max(matrix[i][i] for i in range(4))
    exponent = largest.bit_length() - 16
    scaled = [[shift(matrix[i][j], exponent) for j in range(4)] for i in range(4)]
    return delta_eff, matrix, exponent, scaled


def solve(a):
    log = SolverLog()
    sat = log.sat24

    def mac_minus(c, x, y, name):
        return sat(c - mul(x, y), name)

    def mac_plus(c, x, y, name):
        return sat(c + mul(x, y), name)

    def rcp(d, name):
        if d <= 0:
            log.saturations.append(name)
            return WORD_MAX
        value = (1 << 30) // d
        if value > WORD_MAX:
            log.saturations.append(name)
            return WORD_MAX
        return value

    def neg(x, name):
        return sat(-x, name)

    # factor
    d0 = a[0][0]
    r0 = rcp(d0, "R0")
    l10 = sat(mul(a[1][0], r0), "L10")
    l20 = sat(mul(a[2][0], r0), "L20")
    l30 = sat(mul(a[3][0], r0), "L30")
    d1 = mac_minus(a[1][1], l10, a[1][0], "D1")
    r1 = rcp(d1, "R1")
    e21 = mac_minus(a[2][1], l20, a[1][0], "E21")
    e31 = mac_minus(a[3][1], l30, a[1][0], "E31")
    l21 = sat(mul(e21, r1), "L21")
    l31 = sat(mul(e31, r1), "L31")
    t = mac_minus(a[2][2], l20, a[2][0], "T22")
    d2 = mac_minus(t, l21, e21, "D2")
    r2 = rcp(d2, "R2")
    t = mac_minus(a[3][2], l30, a[2][0], "T32")
    e32 = mac_minus(t, l31, e21, "E32")
    l32 = sat(mul(e32, r2), "L32")
    t = mac_minus(a[3][3], l30, a[3][0], "T33a")
    t = mac_minus(t, l31, e31, "T33b")
    d3 = mac_minus(t, l32, e32, "D3")
    r3 = rcp(d3, "R3")

    # invert the unit lower factor
    m10 = neg(l10, "M10")
    m21 = neg(l21, "M21")
    m32 = neg(l32, "M32")
    m20 = mac_minus(neg(l20, "N20"), l21, m10, "M20")
    m31 = mac_minus(neg(l31, "N31"), l32, m21, "M31")
    t = mac_minus(neg(l30, "N30"), l31, m10, "T30")
    m30 = mac_minus(t, l32, m20, "M30")

    # scale by the reciprocal pivots
    f10 = sat(mul(r1, m10), "F10")
    f20 = sat(mul(r2, m20), "F20")
    f21 = sat(mul(r2, m21), "F21")
    f30 = sat(mul(r3, m30), "F30")
    f31 = sat(mul(r3, m31), "F31")
    f32 = sat(mul(r3, m32), "F32")

    # form the inverse
    p = {"P33": r3, "P23": f32, "P13": f31, "P03": f30}
    p["P22"] = mac_plus(r2, f32, m32, "P22")
    p["P12"] = mac_plus(f21, f31, m32, "P12")
    p["P02"] = mac_plus(f20, f30, m32, "P02")
    t = mac_plus(r1, f21, m21, "T11")
    p["P11"] = mac_plus(t, f31, m31, "P11")
    t = mac_plus(f10, f20, m21, "T01")
    p["P01"] = mac_plus(t, f30, m31, "P01")
    t = mac_plus(r0, f10, m10, "T00a")
    t = mac_plus(t, f20, m20, "T00b")
    p["P00"] = mac_plus(t, f30, m30, "P00")

    return p, [d0, d1, d2, d3], log.saturations


def inverse_matrix(p):
    full = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i, 4):
            full[i][j] = full[j][i] = p["P%d%d" % (i, j)]
    return full


def step_vector(p, exponent, errors, step):
    # G = P e exactly, then scale by the step code
    full = inverse_matrix(p)
    scaled = [sum(full[j][i] * errors[i] for i in range(4)) * step for j in range(4)]

    # Shift all four words by one amount, so that a large word is scaled down with the others
    # instead of being clipped on its own, which would turn the update away from P e.
    largest = max(abs(v) for v in scaled).bit_length()
    amount = max(exponent - 4, largest - (WORD_BITS - 1))
    q = [shift(v, amount) for v in scaled]
    return q, int(amount > exponent - 4)


def write_schedule(k):
    return [(7 - k) + 8 * (7 - i) for i in range(8)]


class Job:
    pass


class ApecModel:
    def __init__(self, mu_max=MU_MAX, strict=True, keep_jobs=False):
        self.mu_max = mu_max
        self.strict = strict
        self.keep_jobs = keep_jobs
        self.job_record = []
        self.reset()

    def reset(self):
        # configuration
        self.staged_step = STEP_RESET
        self.staged_delta = DELTA_RESET
        self.staged_enable = ENABLE_RESET
        self.staged_clear = 0
        self.step = STEP_RESET
        self.delta = DELTA_RESET
        self.enable = ENABLE_RESET
        self.pending_clear = 0
        self.skip_next = 0

        # history, lags and taps
        self.n = 0
        self.history = np.zeros((TX_PORTS, HISTORY_GUARD + 4096), dtype=np.int64)
        self.lags = [0, 0, 0, 0]
        self.lag_history = []
        self.taps = np.zeros((RX_PORTS, TX_PORTS, TAPS), dtype=np.int64)
        self.errors = []
        self.block_flagged = 0
        self.jobs = {}

        # statistics
        self.smallest_pivot = None
        self.solver_saturations = 0
        self.step_saturations = 0
        self.tap_saturations = 0
        self.residual_saturations = 0
        self.log = []

    # configuration words

    def config_word(self, tdata, tlast):
        address = (tdata >> 32) & 0xF
        value = tdata & 0xFFFFFFFF
        if address == CONFIG_STEP:
            self.staged_step = min(value & 0x3F, self.mu_max)
        elif address == CONFIG_DELTA:
            self.staged_delta = max(value, DELTA_MIN)
        elif address == CONFIG_ENABLE:
            self.staged_enable = value & 1
        elif address == CONFIG_CLEAR:
            if value & 1:
                self.staged_clear = 1
        if tlast:
            self.step = self.staged_step
            self.delta = self.staged_delta
            self.enable = self.staged_enable
            if self.staged_clear:
                self.pending_clear = 1
            self.staged_clear = 0

    # history access, age 0 is x(n)

    def _grow(self):
        wider = np.zeros((TX_PORTS, self.history.shape[1] * 2), dtype=np.int64)
        wider[:, :self.history.shape[1]] = self.history
        self.history = wider

    def x_at(self, time):
        return self.history[:, HISTORY_GUARD + time]

    def window(self, newest, length):
        end = HISTORY_GUARD + newest + 1
        return self.history[:, end - length:end][:, ::-1]

    # sample words

    def sample(self, tdata, pairing=PAIR_SAMPLE, rx=0):
        n = self.n
        if HISTORY_GUARD + n + 1 >= self.history.shape[1]:
            self._grow()
        x = [signed(tdata >> (12 * p), 12) for p in range(TX_PORTS)]
        self.history[:, HISTORY_GUARD + n] = x

        # desired samples and flag
        if pairing in (PAIR_SAMPLE, PAIR_RESTART):
            d = np.array([signed(rx >> (12 * k), 12) for k in range(RX_PORTS)], dtype=np.int64)
        else:
            d = np.zeros(RX_PORTS, dtype=np.int64)
        flag = 0 if pairing == PAIR_SAMPLE else 1

        # filter with the taps written before this pass
        w18 = self.taps >> 14
        y = np.einsum("kpt,pt->k", w18, self.window(n, TAPS))
        raw = 16 * d - (y >> 13)
        e = np.clip(raw, RESIDUAL_MIN, RESIDUAL_MAX)
        self.residual_saturations += int(np.count_nonzero(raw != e))
        residual = [int(v) for v in e]

        # Gram lags
        for lag in range(4):
            now = int(np.dot(self.x_at(n), self.x_at(n - lag)))
            old = int(np.dot(self.x_at(n - TAPS), self.x_at(n - TAPS - lag)))
            self.lags[lag] += now - old
            assert abs(self.lags[lag]) < LAG_LIMIT, "lag %d leaves 34 bits at n=%d" % (lag, n)
        self.lag_history.append(list(self.lags))
        if len(self.lag_history) > 4:
            self.lag_history.pop(0)

        # residual history
        self.errors.append(residual)
        if len(self.errors) > 4:
            self.errors.pop(0)
        self.block_flagged |= flag

        # tap writes of this pass
        self._write_pass(n)

        # solver job at the end of a block
        if n % BLOCK_SAMPLES == BLOCK_SAMPLES - 1:
            self._start_job(n)
            self.block_flagged = 0

        self.n = n + 1
        tdata_out = 0
        for k in range(RX_PORTS):
            tdata_out |= (residual[k] & 0xFFFF) << (16 * k)
        return tdata_out, flag

    def _start_job(self, n0):
        job = Job()
        job.n0 = n0
        job.step = self.step
        job.delta = self.delta
        job.enable = self.enable

        # mode and skip rule
        if self.pending_clear:
            job.mode = MODE_CLEAR
            self.pending_clear = 0
            self.skip_next = 1
        elif self.skip_next or self.block_flagged or not self.enable:
            job.mode = MODE_NONE
            self.skip_next = 0
        else:
            job.mode = MODE_UPDATE
            self.skip_next = 0

        # Gram matrix from the lag history, newest last
        lag_at = lambda lag, age: self.lag_history[-1 - age][lag]
        job.gram = [[lag_at(abs(i - j), min(i, j)) for j in range(4)] for i in range(4)]
        job.delta_eff, job.matrix, job.exponent, job.scaled = regularise(job.gram, job.delta)
        job.p, job.pivots, saturations = solve(job.scaled)
        job.solver_saturations = saturations

        # pivot and saturation checks
        pivot = min(job.pivots)
        if self.smallest_pivot is None or pivot < self.smallest_pivot:
            self.smallest_pivot = pivot
        if pivot < PIVOT_MIN:
            message = "job n0=%d: pivot %d below %d" % (n0, pivot, PIVOT_MIN)
            self.log.append(message)
            if self.strict:
                raise AssertionError(message)
        if saturations:
            self.solver_saturations += len(saturations)
            self.log.append("job n0=%d: solver saturation at %s" % (n0, ",".join(saturations)))

        # step vector per receive port
        job.errors = []
        job.q = []
        for k in range(RX_PORTS):
            errors = [self.errors[-1 - i][k] for i in range(4)]
            q, saturated = step_vector(job.p, job.exponent, errors, job.step)
            if saturated:
                self.step_saturations += saturated
            job.errors.append(errors)
            job.q.append(q)

        # tap increments from the regressors at n0
        regressor = np.zeros((TX_PORTS, TAPS, 4), dtype=np.int64)
        for j in range(4):
            regressor[:, :, j] = self.window(n0 - j, TAPS)
        q = np.array(job.q, dtype=np.int64)
        job.increment = np.einsum("ptj,kj->kpt", regressor, q) >> UPDATE_SHIFT
        self.jobs[n0] = job
        if self.keep_jobs:
            self.job_record.append(job)

    def window_job(self, n):
        k = (n - BLOCK_SAMPLES - WINDOW_START + 1) % BLOCK_SAMPLES
        n0 = n - WINDOW_START - k
        return self.jobs.get(n0), k

    def _write_pass(self, n):
        job, k = self.window_job(n)
        if job is None:
            return
        if k == BLOCK_SAMPLES - 1:
            del self.jobs[job.n0]
        if job.mode == MODE_NONE:
            return
        words = np.array(write_schedule(k))
        index = np.concatenate([2 * words, 2 * words + 1])
        if job.mode == MODE_CLEAR:
            self.taps[:, :, index] = 0
            return
        raw = self.taps[:, :, index] + job.increment[:, :, index]
        clipped = np.clip(raw, TAP_MIN, TAP_MAX)
        self.tap_saturations += int(np.count_nonzero(raw != clipped))
        self.taps[:, :, index] = clipped

    # whole streams

    def run(self, tx_words, pairings, on_pass=None):
        residuals = []
        pairing_iter = iter(pairings)
        for word in tx_words:
            if word == CORE_RESET:
                self.reset()
                continue
            tuser, tlast, tdata = word
            if tuser:
                self.config_word(tdata, tlast)
                continue
            pairing, rx = next(pairing_iter)
            residuals.append(self.sample(tdata, pairing, rx))
            if on_pass is not None:
                on_pass(self)
        return residuals

    def tap_words(self, rx_port, tx_port):
        taps = self.taps[rx_port, tx_port]
        return [((int(taps[2 * m + 1]) & 0xFFFFFFFF) << 32) | (int(taps[2 * m]) & 0xFFFFFFFF)
                for m in range(TAP_WORDS)]

    def summary(self):
        return ("passes %d, smallest pivot %s, saturations: solver %d, step vector %d, tap %d, residual %d"
                % (self.n, self.smallest_pivot, self.solver_saturations, self.step_saturations,
                   self.tap_saturations, self.residual_saturations))


# vector files

def residual_values(tdata):
    return [signed(tdata >> (16 * k), 16) for k in range(RX_PORTS)]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def tx_word(value):
    return (value >> 37) & 1, (value >> 36) & 1, value & ((1 << 36) - 1)


def run_case(prefix, model=None):
    model = model or ApecModel()
    tx_words = [tx_word(v) for v in read_hex(prefix + "_tx.hex")]
    rx = read_hex(prefix + "_rx.hex")
    residuals = model.run(tx_words, [(PAIR_SAMPLE, d) for d in rx])
    return model, residuals


def main():
    parser = argparse.ArgumentParser(description="Run the echo canceller model on a vector case.")
    parser.add_argument("case", help="case prefix, for example tests/cases/workload")
    parser.add_argument("--print", action="store_true", help="print every residual")
    parser.add_argument("--jobs", action="store_true", help="print every solver job")
    args = parser.parse_args()

    model = ApecModel(strict=False, keep_jobs=args.jobs)
    print("running %s" % args.case)
    model, residuals = run_case(args.case, model)
    if args.print:
        for n, (tdata, tuser) in enumerate(residuals):
            print("%5d %d %s" % (n, tuser, " ".join("%6d" % e for e in residual_values(tdata))))
    if args.jobs:
        for job in model.job_record:
            print("n0=%d mode=%s c=%d delta_eff=%d s=%d pivots=%s P=%s q=%s"
                  % (job.n0, MODE_NAMES[job.mode], job.step, job.delta_eff, job.exponent, job.pivots,
                     [job.p[name] for name in SOLVER_ORDER], job.q))
    for line in model.log:
        print(line)
    print(model.summary())

    # compare with the expected residuals when present
    expected_path = args.case + "_res.hex"
    if not os.path.exists(expected_path):
        print("no %s, nothing compared" % expected_path)
        return 0
    expected = read_hex(expected_path)
    got = [(tuser << 64) | tdata for tdata, tuser in residuals]
    if len(expected) != len(got):
        print("FAIL: %d residuals expected, %d produced" % (len(expected), len(got)))
        return 1
    mismatches = [n for n in range(len(got)) if got[n] != expected[n]]
    if mismatches:
        print("FAIL: %d residuals differ, first at %d" % (len(mismatches), mismatches[0]))
        return 1
    print("PASS: %d residuals match %s" % (len(got), expected_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
