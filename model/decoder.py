# canberra-fec window decoder model

import argparse
import importlib.util
import pathlib
import sys
import time

import numpy as np


def load_code():
    # Load code.py under another name, because a plain import of "code" may
    # find the standard library module of that name instead
    path = pathlib.Path(__file__).with_name("code.py")
    spec = importlib.util.spec_from_file_location("fec_code", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


code = load_code()

Z = code.Z
COLUMNS = code.COLUMNS
ROWS = code.ROWS
EDGES = code.EDGES
INFO_COLUMNS = code.INFO_COLUMNS
CHAINS = 4
RATE = INFO_COLUMNS / COLUMNS
LLR_MIN = -8
LLR_MAX = 7
Q_LIMIT = 31
R_LIMIT = 15
P_LIMIT = 63
WORDS_IN = 2 * COLUMNS
WORDS_OUT = 2 * INFO_COLUMNS
FRAME_WORDS_IN = CHAINS * WORDS_IN
FRAME_WORDS_OUT = CHAINS * WORDS_OUT
LATENCY_FRAMES = 4
HISTOGRAM_WORDS = 256
CORR_SUM_WORD = 248
SHIFT_COUNT_WORD = 252
WORD_MASK = 0xFFFFFFFF

# The quantizer takes LLR = clamp(floor(QUANT_GAIN * 2 y / sigma^2 + 0.5), -8, 7).
# Gains of 1 to 1.5 leave far fewer errors than 0.5 with this decoder.
QUANT_GAIN = 1.0

TABLE = code.edge_table()
EDGE_D = np.array([[d for d, j, s in TABLE[r]] for r in range(ROWS)])
EDGE_J = np.array([[j for d, j, s in TABLE[r]] for r in range(ROWS)])
EDGE_S = np.array([[s for d, j, s in TABLE[r]] for r in range(ROWS)])
VARIABLE = (np.arange(Z)[None, :, None] + EDGE_S[:, None, :]) % Z
EDGE_NUMBER = np.arange(EDGES)


class Config:
    RESET_THRESH = (32, 64, 128, 256, 512, 1024, 2048, 4095)
    RESET_TABLE = (0x80, 0x70, 0x71, 0x61, 0x62, 0x52, 0x53, 0x43)

    def __init__(self):
        self.ctrl = 0x1
        self.fixed_norm = 0x61
        self.thresh = list(self.RESET_THRESH)
        self.norm_table = list(self.RESET_TABLE)

    def copy(self):
        other = Config()
        other.ctrl = self.ctrl
        other.fixed_norm = self.fixed_norm
        other.thresh = list(self.thresh)
        other.norm_table = list(self.norm_table)
        return other

    def write(self, address, data):
        # Keep only the mapped bits
        if address == 0x004:
            self.ctrl = data & 0x1
        elif address == 0x020:
            self.fixed_norm = data & 0xF3
        elif 0x040 <= address < 0x060:
            self.thresh[(address - 0x040) // 4] = data & 0xFFF
        elif 0x060 <= address < 0x080:
            self.norm_table[(address - 0x060) // 4] = data & 0xF3
        else:
            raise ValueError(f"address {address:#05x} is not a configuration register")

    def select(self, unsatisfied):
        if self.ctrl & 0x1:
            entry = next((i for i, limit in enumerate(self.thresh) if unsatisfied <= limit), 7)
            field = self.norm_table[entry]
        else:
            entry = 0
            field = self.fixed_norm
        offset = field & 0x3
        scale = min(8, max(4, (field >> 4) & 0xF))
        return entry, offset, scale


def encode(info):
    chains, frames = info.shape[:2]
    bits = np.zeros((chains, frames, COLUMNS, Z), dtype=np.uint8)
    bits[:, :, :INFO_COLUMNS] = info
    m = np.arange(Z)
    for t in range(frames):
        for r in range(ROWS):
            # Solve the row for its parity column
            parity_column = code.PARITY_COLUMNS[r]
            total = np.zeros((chains, Z), dtype=np.uint8)
            for d, j, s in TABLE[r]:
                if (d, j) == (0, parity_column) or t - d < 0:
                    continue
                total ^= bits[:, t - d, j, (m + s) % Z]
            bits[:, t, parity_column, (m + code.SHIFTS[0][parity_column]) % Z] = total
    return bits


def syndrome_weight(bits):
    chains, frames = bits.shape[:2]
    m = np.arange(Z)
    weight = 0
    for c in range(frames):
        for r in range(ROWS):
            total = np.zeros((chains, Z), dtype=np.uint8)
            for d, j, s in TABLE[r]:
                if c - d >= 0:
                    total ^= bits[:, c - d, j, (m + s) % Z]
            weight += int(total.sum())
    return weight


def sigma_for(ebn0_db):
    return np.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def channel(bits, ebn0_db, rng, gain=QUANT_GAIN):
    # Send bit 0 as +1
    sigma = sigma_for(ebn0_db)
    received = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.shape)
    scaled = gain * 2.0 * received / sigma ** 2
    return np.clip(np.floor(scaled + 0.5), LLR_MIN, LLR_MAX).astype(np.int8)


class CheckStore:
    def __init__(self, chains, positions):
        shape = (chains, positions, ROWS, Z)
        self.r1 = np.zeros(shape, dtype=np.int16)
        self.r2 = np.zeros(shape, dtype=np.int16)
        self.idx = np.zeros(shape, dtype=np.int16)
        self.sp = np.zeros(shape, dtype=np.uint8)
        self.qsign = np.zeros(shape + (EDGES,), dtype=np.uint8)

    def copy(self):
        other = CheckStore.__new__(CheckStore)
        for name in ("r1", "r2", "idx", "sp", "qsign"):
            setattr(other, name, getattr(self, name).copy())
        return other


class Stats:
    def __init__(self):
        self.q_saturated = 0
        self.p_saturated = 0
        self.edges = 0


def output_magnitude(minimum, offset, scale):
    return np.clip((scale * minimum) // 8 - offset, 0, R_LIMIT)


def layer_update(app, store, c, r, t, offset, scale, stats=None, r2_saturated=None):
    # Gather the APP values of the 24 edges of every check
    positions = c - EDGE_D[r]
    states = np.array([code.variable_state(p, t) for p in positions])
    gather = np.maximum(positions, 0)
    p_in = app[:, gather[None, :], EDGE_J[r][None, :], VARIABLE[r]].astype(np.int16)

    # Form the edge inputs
    if c == t + 3:
        raw = p_in
    else:
        old_magnitude = np.where(EDGE_NUMBER == store.idx[:, c, r, :, None],
                                 store.r2[:, c, r, :, None], store.r1[:, c, r, :, None])
        old_sign = store.sp[:, c, r, :, None] ^ store.qsign[:, c, r]
        raw = p_in - np.where(old_sign == 1, -old_magnitude, old_magnitude)
    active = states == code.ACTIVE
    q = np.clip(raw, -Q_LIMIT, Q_LIMIT)
    q = np.where(states == code.FROZEN, np.where(p_in < 0, -Q_LIMIT, Q_LIMIT), q)
    q = np.where(states == code.KNOWN_ZERO, Q_LIMIT, q)

    # Reduce, taking idx from the processing order of each half
    magnitude = np.abs(q)
    sign = (q < 0).astype(np.uint8)
    min1 = magnitude.min(axis=-1)
    forward = magnitude.argmin(axis=-1)
    backward = EDGES - 1 - magnitude[..., ::-1].argmin(axis=-1)
    half = np.arange(Z) % 2
    idx = np.where(half == 0, forward, backward)
    idx = np.where(min1 == Q_LIMIT, 0, idx)
    others = np.where(EDGE_NUMBER == idx[..., None], Q_LIMIT + 1, magnitude)
    min2 = np.minimum(others.min(axis=-1), Q_LIMIT)
    sp = (sign.sum(axis=-1) % 2).astype(np.uint8)

    # Form the messages and update the active edges
    r1 = output_magnitude(min1, offset, scale)
    r2 = output_magnitude(min2, offset, scale)
    if r2_saturated is not None:
        # Give each check its own saturated R2, which models a fault in the clamp
        r2 = np.where((scale * min2) // 8 - offset > R_LIMIT, r2_saturated, r2)
    new_magnitude = np.where(EDGE_NUMBER == idx[..., None], r2[..., None], r1[..., None])
    new_sign = sp[..., None] ^ sign
    message = np.where(new_sign == 1, -new_magnitude, new_magnitude)
    updated = q + message
    if active.any():
        p_out = np.clip(updated[..., active], -P_LIMIT, P_LIMIT)
        app[:, positions[active][None, :], EDGE_J[r][active][None, :], VARIABLE[r][:, active]] = p_out

    # Store the check state for the next shift
    store.r1[:, c, r] = r1
    store.r2[:, c, r] = r2
    store.idx[:, c, r] = idx
    store.sp[:, c, r] = sp
    store.qsign[:, c, r] = sign

    # Count saturation
    if stats is not None:
        stats.edges += int(active.sum()) * Z * app.shape[0]
        stats.q_saturated += int((np.abs(raw[..., active]) > Q_LIMIT).sum())
        stats.p_saturated += int((np.abs(updated[..., active]) > P_LIMIT).sum())
    return sp.sum(axis=-1).astype(np.int64)


def layer_update_scalar(app, store, c, r, t, offset, scale, stats=None, tie_flip=False):
    chains = app.shape[0]
    unsatisfied = np.zeros(chains, dtype=np.int64)
    for chain in range(chains):
        for m in range(Z):
            # Form the edge inputs
            half = m % 2
            q = [0] * EDGES
            places = [None] * EDGES
            states = [None] * EDGES
            for e, (d, j, s) in enumerate(TABLE[r]):
                p = c - d
                state = code.variable_state(p, t)
                states[e] = state
                v = (m + s) % Z
                places[e] = (p, j, v)
                if state == code.KNOWN_ZERO:
                    q[e] = Q_LIMIT
                    continue
                value = int(app[chain, p, j, v])
                if state == code.FROZEN:
                    q[e] = -Q_LIMIT if value < 0 else Q_LIMIT
                    continue
                if c == t + 3:
                    raw = value
                else:
                    magnitude = int(store.r2[chain, c, r, m] if e == store.idx[chain, c, r, m]
                                    else store.r1[chain, c, r, m])
                    negative = int(store.sp[chain, c, r, m]) ^ int(store.qsign[chain, c, r, m, e])
                    raw = value - (-magnitude if negative else magnitude)
                if stats is not None and abs(raw) > Q_LIMIT:
                    stats.q_saturated += 1
                q[e] = max(-Q_LIMIT, min(Q_LIMIT, raw))

            # Reduce in the order of the half
            min1 = Q_LIMIT
            min2 = Q_LIMIT
            idx = 0
            sp = 0
            order = range(EDGES) if half == 0 else range(EDGES - 1, -1, -1)
            for e in order:
                magnitude = abs(q[e])
                replaces = magnitude <= min1 if tie_flip else magnitude < min1
                if replaces:
                    min2 = min1
                    min1 = magnitude
                    idx = e
                elif magnitude < min2:
                    min2 = magnitude
                sp ^= 1 if q[e] < 0 else 0

            # Form the messages and update the active edges
            r1 = min(R_LIMIT, max(0, (scale * min1) // 8 - offset))
            r2 = min(R_LIMIT, max(0, (scale * min2) // 8 - offset))
            for e in range(EDGES):
                negative = sp ^ (1 if q[e] < 0 else 0)
                magnitude = r2 if e == idx else r1
                message = -magnitude if negative else magnitude
                if states[e] == code.ACTIVE:
                    total = q[e] + message
                    if stats is not None:
                        stats.edges += 1
                        if abs(total) > P_LIMIT:
                            stats.p_saturated += 1
                    p, j, v = places[e]
                    app[chain, p, j, v] = max(-P_LIMIT, min(P_LIMIT, total))
                store.qsign[chain, c, r, m, e] = 1 if q[e] < 0 else 0
            store.r1[chain, c, r, m] = r1
            store.r2[chain, c, r, m] = r2
            store.idx[chain, c, r, m] = idx
            store.sp[chain, c, r, m] = sp
            unsatisfied[chain] += sp
    return unsatisfied


class Histograms:
    def __init__(self):
        self.unsat = [0] * HISTOGRAM_WORDS
        self.corr = [0] * HISTOGRAM_WORDS

    def copy(self):
        other = Histograms()
        other.unsat = list(self.unsat)
        other.corr = list(self.corr)
        return other

    def count_shift(self, unsatisfied, corrected):
        for engine, (u, k) in enumerate(zip(unsatisfied, corrected)):
            self.unsat[u >> 2] = (self.unsat[u >> 2] + 1) & WORD_MASK
            self.corr[k >> 3] = (self.corr[k >> 3] + 1) & WORD_MASK
            self.corr[CORR_SUM_WORD + engine] = (self.corr[CORR_SUM_WORD + engine] + k) & WORD_MASK
        self.corr[SHIFT_COUNT_WORD] = (self.corr[SHIFT_COUNT_WORD] + 1) & WORD_MASK


class Result:
    pass


def output_words(decisions):
    words = []
    weights = 1 << np.arange(32, dtype=np.uint64)
    for chain in range(decisions.shape[0]):
        for j in range(INFO_COLUMNS):
            for part in range(2):
                bits = decisions[chain, j, 32 * part:32 * part + 32].astype(np.uint64)
                words.append(int((bits * weights).sum()))
    return words


def decode(llr, configs, histograms=None, layer=layer_update, row_order=None):
    # configs maps each shift at which a commit takes effect to the active set
    row_order = code.ROW_ORDER if row_order is None else row_order
    chains, frames = llr.shape[:2]
    app = llr.astype(np.int16)
    store = CheckStore(chains, frames)
    histograms = Histograms() if histograms is None else histograms.copy()
    stats = Stats()
    channel_bits = (llr < 0).astype(np.uint8)
    result = Result()
    result.words = []
    result.norms = []
    result.unsatisfied = []
    result.corrected = []
    active = None
    previous = 0
    for n in range(frames):
        # Commit, then select the norm from U of the last shift
        if n in configs:
            active = configs[n]
        entry, offset, scale = active.select(previous)
        result.norms.append((entry, offset, scale))
        # Run the layers
        t = n - 3
        unsatisfied = np.zeros(chains, dtype=np.int64)
        for c, r in code.shift_layers(n, row_order):
            unsatisfied += layer(app, store, c, r, t, offset, scale, stats)
        # Retire position t - 1
        corrected = np.zeros(chains, dtype=np.int64)
        if t >= 1:
            retired = t - 1
            decisions = (app[:, retired] < 0).astype(np.uint8)
            corrected = (decisions != channel_bits[:, retired]).sum(axis=(1, 2))
            result.words += output_words(decisions[:, :INFO_COLUMNS])
        # Count the shift
        histograms.count_shift([int(u) for u in unsatisfied], [int(k) for k in corrected])
        result.unsatisfied.append([int(u) for u in unsatisfied])
        result.corrected.append([int(k) for k in corrected])
        previous = int(unsatisfied.sum())
    result.histograms = histograms
    result.stats = stats
    result.app = app
    return result


def stream_words(llr):
    chains, frames = llr.shape[:2]
    nibbles = (llr.astype(np.int16) & 0xF).astype(np.uint64)
    words = []
    for f in range(frames):
        for chain in range(chains):
            for j in range(COLUMNS):
                for part in range(2):
                    values = nibbles[chain, f, j, 32 * part:32 * part + 32]
                    word = 0
                    for k in range(31, -1, -1):
                        word = (word << 4) | int(values[k])
                    words.append(word)
    return words


def expected_words(info, frames_out):
    words = []
    for f in range(frames_out):
        words += output_words(info[:, f])
    return words


def main():
    parser = argparse.ArgumentParser(description="Decode random frames and report the error rate.")
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--ebn0", type=float, default=5.0, help="Eb/N0 in dB")
    parser.add_argument("--gain", type=float, default=QUANT_GAIN, help="quantizer gain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=1)
    args = parser.parse_args()

    errors = 0
    bits_out = 0
    corrected = []
    start = time.time()
    for run in range(args.runs):
        rng = np.random.default_rng([args.seed, run])
        info = rng.integers(0, 2, size=(CHAINS, args.frames, INFO_COLUMNS, Z), dtype=np.uint8)
        bits = encode(info)
        llr = channel(bits, args.ebn0, rng, args.gain)
        result = decode(llr, {0: Config()})
        frames_out = args.frames - LATENCY_FRAMES
        sent = np.array(expected_words(info, frames_out), dtype=np.uint64)
        got = np.array(result.words, dtype=np.uint64)
        diff = sent ^ got
        errors += sum(bin(int(x)).count("1") for x in diff)
        bits_out += frames_out * CHAINS * INFO_COLUMNS * Z
        corrected += [k for row in result.corrected[LATENCY_FRAMES:] for k in row]
        print(f"run {run}: {sum(bin(int(x)).count('1') for x in diff)} bit errors, "
              f"norm entries {[entry for entry, o, k in result.norms]}")
    print(f"Eb/N0 {args.ebn0} dB, gain {args.gain}: {errors} errors in {bits_out} bits, "
          f"corrected bits per position mean {np.mean(corrected):.1f}, min {min(corrected)}, max {max(corrected)}, "
          f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
