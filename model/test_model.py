# canberra-fec model tests

import argparse
import functools
import sys
import time

import numpy as np

import decoder as model

code = model.code


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def random_store(rng, chains, positions):
    store = model.CheckStore(chains, positions)
    shape = store.r1.shape
    store.r1[:] = rng.integers(0, 16, size=shape)
    store.r2[:] = np.maximum(store.r1, rng.integers(0, 16, size=shape))
    store.idx[:] = rng.integers(0, model.EDGES, size=shape)
    store.sp[:] = rng.integers(0, 2, size=shape)
    store.qsign[:] = rng.integers(0, 2, size=store.qsign.shape)
    return store


def same_state(app_a, store_a, app_b, store_b):
    differences = []
    if not np.array_equal(app_a, app_b):
        differences.append("APP")
    for name in ("r1", "r2", "idx", "sp", "qsign"):
        if not np.array_equal(getattr(store_a, name), getattr(store_b, name)):
            differences.append(name)
    return differences


def test_encoder(tally, rng):
    # Check that every codeword satisfies its checks and a flipped bit does not
    info = rng.integers(0, 2, size=(model.CHAINS, 6, model.INFO_COLUMNS, model.Z), dtype=np.uint8)
    bits = model.encode(info)
    tally.check(model.syndrome_weight(bits) == 0, "encoder: all checks of 6 positions and 4 chains satisfied")
    tally.check(np.array_equal(bits[:, :, :model.INFO_COLUMNS], info), "encoder: information columns kept")
    bits[1, 3, 22, 17] ^= 1
    tally.check(model.syndrome_weight(bits) == 3, "encoder: one flipped bit leaves three unsatisfied checks")


def test_quantizer(tally, rng):
    bits = rng.integers(0, 2, size=(4, 4, model.COLUMNS, model.Z), dtype=np.uint8)
    llr = model.channel(bits, 2.0, rng)
    tally.check(llr.min() == model.LLR_MIN and llr.max() == model.LLR_MAX,
                f"quantizer: range {llr.min()} to {llr.max()} at 2 dB")
    clean = model.channel(bits, 200.0, rng)
    tally.check(np.array_equal(clean < 0, bits == 1), "quantizer: bit 1 gives a negative LLR without noise")


def test_layers(tally, rng, trials, tie_flip):
    # Compare the vector layer with the scalar one on random states
    scalar = functools.partial(model.layer_update_scalar, tie_flip=tie_flip)
    mismatches = []
    kinds = set()
    start = time.time()
    for trial in range(trials):
        chains = 2
        positions = 10
        n = int(rng.integers(0, positions))
        layers = code.shift_layers(n)
        c, r = layers[int(rng.integers(0, len(layers)))]
        t = n - 3
        spread = int(rng.choice([3, 12, 63]))
        app = rng.integers(-spread, spread + 1, size=(chains, positions, model.COLUMNS, model.Z)).astype(np.int16)
        store = random_store(rng, chains, positions)
        offset = int(rng.integers(0, 4))
        scale = int(rng.integers(4, 9))
        app_v = app.copy()
        store_v = store.copy()
        stats_v = model.Stats()
        unsat_v = model.layer_update(app_v, store_v, c, r, t, offset, scale, stats_v)
        app_s = app.copy()
        store_s = store.copy()
        stats_s = model.Stats()
        unsat_s = scalar(app_s, store_s, c, r, t, offset, scale, stats_s)
        differences = same_state(app_v, store_v, app_s, store_s)
        if not np.array_equal(unsat_v, unsat_s):
            differences.append("unsatisfied count")
        if (stats_v.q_saturated, stats_v.p_saturated, stats_v.edges) != \
                (stats_s.q_saturated, stats_s.p_saturated, stats_s.edges):
            differences.append("saturation counts")
        states = {code.variable_state(c - d, t) for d in range(3)}
        kinds.add(("first" if c == t + 3 else "stored", tuple(sorted(states))))
        if differences:
            mismatches.append((trial, n, c, r, differences))
        if (trial + 1) % 20 == 0:
            print(f"      {trial + 1} of {trials} random layers compared, {time.time() - start:.1f} s", flush=True)
    for trial, n, c, r, differences in mismatches[:3]:
        print(f"      trial {trial}: shift {n}, layer (c {c}, row {r}) differs in {', '.join(differences)}")
    tally.check(len(kinds) >= 5, f"random layers reach {len(kinds)} combinations of first use and edge states")
    tally.check(not mismatches, f"vector and scalar layer agree on {trials} random layers "
                f"({len(mismatches)} differ)")


def test_stream(tally, rng, tie_flip):
    # Compare whole streams decoded with the two layer functions
    info = rng.integers(0, 2, size=(2, 8, model.INFO_COLUMNS, model.Z), dtype=np.uint8)
    llr = model.channel(model.encode(info), 4.5, rng)
    config = model.Config()
    fast = model.decode(llr, {0: config})
    slow = model.decode(llr, {0: config}, layer=functools.partial(model.layer_update_scalar, tie_flip=tie_flip))
    same = (fast.words == slow.words and fast.unsatisfied == slow.unsatisfied and
            fast.corrected == slow.corrected and fast.norms == slow.norms and
            fast.histograms.unsat == slow.histograms.unsat and fast.histograms.corr == slow.histograms.corr)
    tally.check(same, "8 frames of 2 chains at 4.5 dB: words, counts, norms and histograms agree")
    tally.check(len(fast.words) == 4 * 2 * model.WORDS_OUT, "decoded words of 4 retired positions")
    descending = model.decode(llr, {0: config}, row_order=(0, 1, 2))
    tally.check(np.array_equal(descending.app, fast.app) and descending.unsatisfied == fast.unsatisfied,
                "rows of a check position in the order 0, 1, 2 give the same APP values and counts")


def test_noiseless(tally, rng):
    info = rng.integers(0, 2, size=(model.CHAINS, 9, model.INFO_COLUMNS, model.Z), dtype=np.uint8)
    bits = model.encode(info)
    llr = np.where(bits == 1, model.LLR_MIN, model.LLR_MAX).astype(np.int8)
    result = model.decode(llr, {0: model.Config()})
    tally.check(result.words == model.expected_words(info, 5), "noiseless stream: decoded words equal the information")
    tally.check(all(k == 0 for row in result.corrected for k in row), "noiseless stream: no corrected bit")
    tally.check(all(u == 0 for row in result.unsatisfied for u in row), "noiseless stream: no unsatisfied check")
    tally.check(result.histograms.corr[model.SHIFT_COUNT_WORD] == 9 and result.histograms.unsat[0] == 36,
                "noiseless stream: 9 shifts and 36 engine-shifts in bin 0")


def test_monitor(tally):
    config = model.Config()
    cases = [(0, (0, 0, 8)), (32, (0, 0, 8)), (33, (1, 0, 7)), (4095, (7, 3, 4)), (3072, (7, 3, 4)),
             (2048, (6, 3, 5)), (2049, (7, 3, 4))]
    tally.check(all(config.select(u) == want for u, want in cases), "monitor: reset thresholds and norm table")
    config.thresh = [10, 20, 30, 40, 50, 60, 70, 80]
    tally.check(config.select(81) == (7, 3, 4), "monitor: entry 7 when U is above every threshold")
    config.norm_table[0] = 0x13
    config.norm_table[1] = 0xF2
    tally.check(config.select(5) == (0, 3, 4) and config.select(15) == (1, 2, 8), "monitor: scale clamped to 4 and 8")
    config.write(0x004, 0xFFFFFFFE)
    config.write(0x020, 0xFFFFFF5B)
    tally.check(config.ctrl == 0 and config.fixed_norm == 0x53 and config.select(2000) == (0, 3, 5),
                "monitor: disabled monitor takes FIXED_NORM, unused bits dropped")


def test_histograms(tally):
    histograms = model.Histograms()
    histograms.unsat[3] = model.WORD_MASK
    histograms.count_shift([12, 13, 768, 0], [0, 7, 8, 1536])
    want_unsat = {3: 1, 192: 1, 0: 1}
    ok = all(histograms.unsat[w] == want_unsat.get(w, 0) for w in range(model.HISTOGRAM_WORDS))
    ok &= histograms.corr[0] == 2 and histograms.corr[1] == 1 and histograms.corr[192] == 1
    ok &= histograms.corr[248:253] == [0, 7, 8, 1536, 1]
    tally.check(ok, "histograms: bins, sums of corrected bits, shift count and wrap at 2^32")


def test_words(tally):
    decisions = np.zeros((model.CHAINS, model.INFO_COLUMNS, model.Z), dtype=np.uint8)
    decisions[0, 0, 0] = 1
    decisions[0, 0, 63] = 1
    decisions[2, 20, 33] = 1
    words = model.output_words(decisions)
    want = [0] * model.FRAME_WORDS_OUT
    want[0] = 0x1
    want[1] = 0x80000000
    want[2 * model.WORDS_OUT + 41] = 0x2
    tally.check(words == want, "output order: chain, column, low word then high word")
    llr = np.zeros((model.CHAINS, 1, model.COLUMNS, model.Z), dtype=np.int8)
    llr[0, 0, 0, 0] = -1
    llr[0, 0, 0, 31] = 7
    llr[1, 0, 1, 32] = -8
    words = model.stream_words(llr)
    ok = words[0] == (0x7 << 124) | 0xF and words[model.WORDS_IN + 3] == 0x8 and len(words) == model.FRAME_WORDS_IN
    tally.check(ok, "input words: LLR k in bits 4k + 3 to 4k, chains in order")


def main():
    parser = argparse.ArgumentParser(description="Test the decoder model.")
    parser.add_argument("--trials", type=int, default=200, help="random layers to compare")
    parser.add_argument("--flip-tie", action="store_true",
                        help="let the scalar layer replace min1 on a tie; the comparisons must then fail")
    args = parser.parse_args()
    rng = np.random.default_rng(2024)
    tally = Tally()
    start = time.time()
    print("encoder and channel")
    test_encoder(tally, rng)
    test_quantizer(tally, rng)
    print("layer update, vector against scalar" + (" with the tie rule flipped" if args.flip_tie else ""))
    test_layers(tally, rng, args.trials, args.flip_tie)
    print("whole streams")
    test_stream(tally, rng, args.flip_tie)
    test_noiseless(tally, rng)
    print("monitor, histograms and word order")
    test_monitor(tally)
    test_histograms(tally)
    test_words(tally)
    print(f"{tally.passed} passed, {tally.failed} failed ({time.time() - start:.1f} s)")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
