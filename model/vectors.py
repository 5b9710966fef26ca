# canberra-fec test vector generator

import argparse
import pathlib
import shutil
import sys
import time

import numpy as np

import decoder as model

WORKLOAD_EBN0 = 7.0
MODERATE_EBN0 = 6.5
NOISE_EBN0 = 5.0
TABLE_EBN0 = 6.0
RESTART_WORDS = 57
COMMIT_FRAME = 8
COMMIT_BEFORE = 3
COMMIT_AFTER = 3
NORM_CANDIDATES = (0x71, 0x70, 0x81, 0x61, 0x62, 0x52, 0x53, 0x43)
ENGINE_CUT_SHIFT = 6
CLAMP_POSITIONS = 160
CLAMP_SEED = 4508
CLAMP_SCALES = (12, 15)
CLAMP_FAULT = 13
LANES = 32


class Stream:
    def __init__(self, name, frames, ebn0, seed):
        rng = np.random.default_rng(seed)
        self.name = name
        self.frames = frames
        self.ebn0 = ebn0
        self.info = rng.integers(0, 2, size=(model.CHAINS, frames, model.INFO_COLUMNS, model.Z), dtype=np.uint8)
        self.bits = model.encode(self.info)
        if model.syndrome_weight(self.bits):
            raise AssertionError(f"{name}: codeword fails its checks")
        self.llr = model.channel(self.bits, ebn0, rng)
        self.words = model.stream_words(self.llr)


def config_after(writes, base=None):
    config = model.Config() if base is None else base.copy()
    for address, data in writes:
        config.write(address, data)
    return config


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


class CaseWriter:
    def __init__(self, root, name):
        self.folder = root / name
        self.name = name
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.folder.mkdir(parents=True)
        self.meta = [0] * 16

    def write(self, file_name, values, digits):
        path = self.folder / file_name
        path.write_text(hex_lines(values, digits))
        print(f"  wrote {path} ({len(values)} lines)")

    def write_config(self, file_name, writes):
        self.write(file_name, [(address << 32) | data for address, data in writes], 11)

    def write_result(self, prefix, result, suffix=""):
        self.write(f"{prefix}_dec{suffix}.hex", result.words, 8)
        self.write(f"{prefix}_hist_unsat{suffix}.hex", result.histograms.unsat, 8)
        self.write(f"{prefix}_hist_corr{suffix}.hex", result.histograms.corr, 8)
        self.write(f"{prefix}_norm{suffix}.hex", [(e << 8) | (o << 4) | k for e, o, k in result.norms], 3)

    def write_stream(self, index, stream, result):
        prefix = f"s{index}"
        self.write(f"{prefix}_llr.hex", stream.words, 32)
        self.write_result(prefix, result)
        self.meta[2 * index] = len(stream.words)
        self.meta[2 * index + 1] = len(result.words)
        self.meta[9 + index] = stream.frames

    def finish(self):
        self.write("meta.hex", self.meta, 8)


def summarize(case, stream, result, require_clean=False):
    frames_out = stream.frames - model.LATENCY_FRAMES
    sent = np.array(model.expected_words(stream.info, frames_out), dtype=np.uint64)
    got = np.array(result.words, dtype=np.uint64)
    errors = sum(bin(int(x)).count("1") for x in sent ^ got)
    bits = frames_out * model.CHAINS * model.INFO_COLUMNS * model.Z
    retired = [k for row in result.corrected[model.LATENCY_FRAMES:] for k in row]
    raw = int(((stream.llr[:, :frames_out] < 0) != stream.bits[:, :frames_out]).sum())
    llr = stream.llr
    low = float((llr == model.LLR_MIN).mean())
    high = float((llr == model.LLR_MAX).mean())
    stats = result.stats
    print(f"  {case} {stream.name}: Eb/N0 {stream.ebn0} dB, {stream.frames} frames, channel errors {raw} "
          f"({raw / (frames_out * model.CHAINS * model.COLUMNS * model.Z):.2e}), decoded errors {errors} in {bits} "
          f"information bits, corrected bits per position mean {np.mean(retired):.1f} max {max(retired)}")
    print(f"  {case} {stream.name}: LLR at -8 {low:.1%}, at 7 {high:.1%}; Q saturated on "
          f"{stats.q_saturated} of {stats.edges} active edge updates, APP saturated on {stats.p_saturated}")
    # Require decoding to change some channel decisions
    hard = (stream.llr < 0).astype(np.uint8)[:, :frames_out, :model.INFO_COLUMNS]
    channel_words = np.array(model.expected_words(hard, frames_out), dtype=np.uint64)
    changed = sum(bin(int(x)).count("1") for x in channel_words ^ got)
    print(f"  {case} {stream.name}: decoded output differs from the channel decisions in {changed} bits")
    if changed == 0:
        raise AssertionError(f"{case}: decoding changed no channel decision")
    if require_clean and errors:
        raise AssertionError(f"{case}: {errors} decoded errors where decoding must be error-free")
    return errors, float(np.mean(retired))


def entries_change(result):
    entries = [entry for entry, offset, scale in result.norms]
    return all(a != b for a, b in zip(entries, entries[1:]))


def threshold_cuts(unsatisfied):
    # Place the fewest thresholds that part every U from the U before it,
    # taking the intervals in order of their upper ends
    pairs = [(0, unsatisfied[0])] + [(min(a, b), max(a, b)) for a, b in zip(unsatisfied[:-2], unsatisfied[1:-1])]
    if any(low == high for low, high in pairs):
        return None
    cuts = []
    for low, high in sorted(pairs, key=lambda pair: pair[1]):
        if not any(low <= cut < high for cut in cuts):
            cuts.append(high - 1)
    if len(cuts) > 7:
        return None
    return sorted(cuts) + [4095] * (8 - len(cuts))


def table_writes(thresholds, table):
    writes = [(0x040 + 4 * i, value) for i, value in enumerate(thresholds)]
    writes += [(0x060 + 4 * i, value) for i, value in enumerate(table)]
    return writes


def design_table(stream):
    # Cut the thresholds from U with eight fields that all mean offset 0 and
    # scale 8, so that the selection cannot change U
    table = [0x80 + 0x10 * i for i in range(8)]
    result = model.decode(stream.llr, {0: config_after(table_writes([4095] * 8, table))})
    thresholds = threshold_cuts([sum(row) for row in result.unsatisfied])
    if thresholds is None:
        return None
    # Swap in other norms while the entry still changes at every shift
    for i in range(8):
        best = None
        for field in NORM_CANDIDATES:
            trial = list(table)
            trial[i] = field
            result = model.decode(stream.llr, {0: config_after(table_writes(thresholds, trial))})
            if not entries_change(result):
                continue
            norms = [(offset, scale) for entry, offset, scale in result.norms]
            changes = sum(a != b for a, b in zip(norms, norms[1:]))
            if best is None or changes > best[0]:
                best = (changes, trial)
        if best is not None:
            table = best[1]
    return thresholds, table


def single_case(root, name, frames, ebn0, seed, writes=(), parameter_a=0, require_clean=False):
    print(f"case {name}")
    case = CaseWriter(root, name)
    stream = Stream("stream 0", frames, ebn0, seed)
    writes = list(writes) or [(0x004, 0x1)]
    result = model.decode(stream.llr, {0: config_after(writes)})
    summarize(name, stream, result, require_clean)
    case.write_config("config.hex", writes)
    case.write_stream(0, stream, result)
    case.meta[4] = len(writes)
    case.meta[11] = parameter_a
    case.finish()
    return stream, result


def two_stream_case(root, name, frames, ebn0, seed, keep_histograms, parameter_a=0):
    print(f"case {name}")
    case = CaseWriter(root, name)
    writes = [(0x004, 0x1)]
    first = Stream("stream 0", frames[0], ebn0, seed)
    second = Stream("stream 1", frames[1], ebn0, seed + 1)
    first_result = model.decode(first.llr, {0: config_after(writes)})
    start = first_result.histograms if keep_histograms else None
    second_result = model.decode(second.llr, {0: config_after(writes)}, histograms=start)
    summarize(name, first, first_result)
    summarize(name, second, second_result)
    case.write_config("config.hex", writes)
    case.write_stream(0, first, first_result)
    case.write_stream(1, second, second_result)
    case.meta[4] = len(writes)
    case.meta[11] = parameter_a
    case.finish()


def noise_case(root):
    # Keep plain min-sum at every entry so that the APP values grow at this
    # noise; the reset table would damp the messages and Q would not saturate
    writes = [(0x004, 0x1)] + [(0x060 + 4 * i, 0x80) for i in range(8)]
    stream, result = single_case(root, "noise", 12, NOISE_EBN0, 301, writes)
    stats = result.stats
    if not ((stream.llr == model.LLR_MIN).any() and (stream.llr == model.LLR_MAX).any()):
        raise AssertionError("noise: the LLRs do not reach both -8 and 7")
    if stats.q_saturated == 0:
        raise AssertionError("noise: Q never saturates")
    print(f"  noise: APP saturation cannot occur, since |Q| <= 31 and |R| <= 15 keep |Q + R| <= 46 "
          f"({stats.p_saturated} seen)")


def table_case(root):
    print("case table")
    for seed in range(401, 431):
        stream = Stream("stream 0", 12, TABLE_EBN0, seed)
        design = design_table(stream)
        if design is not None:
            break
    else:
        raise AssertionError("table: no threshold table found that changes the entry at every shift")
    thresholds, table = design
    writes = [(0x004, 0x1)] + table_writes(thresholds, table)
    result = model.decode(stream.llr, {0: config_after(writes)})
    if not entries_change(result):
        raise AssertionError("table: the selected entry does not change at every shift")
    print(f"  table: seed {seed}, thresholds {thresholds}, norm table {[hex(v) for v in table]}")
    print(f"  table: entries {[e for e, o, k in result.norms]}, offsets {[o for e, o, k in result.norms]}, "
          f"scales {[k for e, o, k in result.norms]}")
    summarize("table", stream, result)
    case = CaseWriter(root, "table")
    case.write_config("config.hex", writes)
    case.write_stream(0, stream, result)
    case.meta[4] = len(writes)
    case.meta[11] = 1
    case.finish()


def commit_case(root):
    print("case commit")
    case = CaseWriter(root, "commit")
    writes = [(0x004, 0x1)]
    middle = [(0x020, 0x43), (0x004, 0x0)]
    stream = Stream("stream 0", 16, MODERATE_EBN0, 501)
    start = config_after(writes)
    later = config_after(middle, start)
    plain = model.decode(stream.llr, {0: start})
    summarize("commit", stream, plain)
    case.write_config("config.hex", writes)
    case.write_config("config_mid.hex", middle)
    case.write_stream(0, stream, plain)
    # Decode once for each candidate shift of the commit
    first = COMMIT_FRAME - COMMIT_BEFORE
    last = COMMIT_FRAME + COMMIT_AFTER
    outcomes = set()
    for shift in range(first, last + 1):
        result = model.decode(stream.llr, {0: start, shift: later})
        errors = summarize(f"commit at shift {shift}", stream, result)[0]
        case.write_result("s0", result, f"_n{shift:02d}")
        outcomes.add((tuple(result.words), tuple(result.histograms.unsat), tuple(result.histograms.corr)))
    if len(outcomes) != last - first + 1:
        raise AssertionError("commit: two candidate shifts give the same results")
    case.meta[4] = len(writes)
    case.meta[5] = len(middle)
    case.meta[6] = COMMIT_FRAME
    case.meta[7] = first
    case.meta[8] = last
    case.finish()


def engine_norms(count, rng, low, high):
    # Draw an offset and a scale field for every shift, each unlike the one before
    norms = []
    for _ in range(count):
        while True:
            offset = int(rng.integers(0, 4))
            scale = int(rng.integers(low, high + 1))
            if not norms or (offset != norms[-1][0] and scale != norms[-1][1]):
                break
        norms.append((offset, scale))
    return norms


def engine_decode(llr, norms, r2_saturated=None):
    # Decode one chain with the offset and scale of each shift given as they
    # reach the engine, with no clamp of the scale field
    app = llr.astype(np.int16)
    store = model.CheckStore(1, llr.shape[1])
    channel_bits = (llr < 0).astype(np.uint8)
    result = model.Result()
    result.words = []
    result.unsatisfied = []
    result.corrected = []
    for n, (offset, scale) in enumerate(norms):
        t = n - 3
        unsatisfied = 0
        for c, r in model.code.shift_layers(n):
            unsatisfied += int(model.layer_update(app, store, c, r, t, offset, scale,
                                                  r2_saturated=r2_saturated)[0])
        corrected = 0
        if t >= 1:
            decisions = (app[:, t - 1] < 0).astype(np.uint8)
            corrected = int((decisions != channel_bits[:, t - 1]).sum())
            halves = model.output_words(decisions[:, :model.INFO_COLUMNS])
            result.words += [low | (high << 32) for low, high in zip(halves[0::2], halves[1::2])]
        result.unsatisfied.append(unsatisfied)
        result.corrected.append(corrected)
    return result


def engine_agrees_with_decode(stream):
    # Run the whole-block decoder on one chain and feed its norms to the
    # engine decoder, which must give the same words and counts
    llr = stream.llr[:1]
    whole = model.decode(llr, {0: model.Config()})
    norms = [(offset, scale) for entry, offset, scale in whole.norms]
    engine = engine_decode(llr, norms)
    halves = [low | (high << 32) for low, high in zip(whole.words[0::2], whole.words[1::2])]
    if engine.words != halves:
        raise AssertionError("engine decoder: decision words differ from the block decoder")
    if engine.unsatisfied != [row[0] for row in whole.unsatisfied]:
        raise AssertionError("engine decoder: unsatisfied counts differ from the block decoder")
    if engine.corrected != [row[0] for row in whole.corrected]:
        raise AssertionError("engine decoder: corrected counts differ from the block decoder")
    print(f"  engine decoder agrees with the block decoder on {len(norms)} shifts of one chain")


def engine_chain(case, index, positions, ebn0, seed, scale_range):
    stream = Stream(f"chain {index}", positions, ebn0, seed)
    llr = stream.llr[:1]
    norms = engine_norms(positions, np.random.default_rng(seed + 50), *scale_range)
    result = engine_decode(llr, norms)
    prefix = f"s{index}"
    case.write(f"{prefix}_llr.hex", model.stream_words(llr), 32)
    case.write(f"{prefix}_norm.hex", [(offset << 4) | scale for offset, scale in norms], 2)
    case.write(f"{prefix}_dec.hex", result.words, 16)
    case.write(f"{prefix}_unsat.hex", result.unsatisfied, 3)
    case.write(f"{prefix}_corrected.hex", result.corrected, 3)
    case.meta[2 * index] = positions * model.WORDS_IN
    case.meta[2 * index + 1] = len(result.words)
    case.meta[4 + index] = positions
    # Report the decoding of the chain
    retired = result.corrected[model.LATENCY_FRAMES:]
    sent = np.array(model.expected_words(stream.info[:1], positions - model.LATENCY_FRAMES), dtype=np.uint64)
    got = np.array([part for word in result.words for part in (word & model.WORD_MASK, word >> 32)],
                   dtype=np.uint64)
    errors = sum(bin(int(x)).count("1") for x in sent ^ got)
    print(f"  {case.name} chain {index}: Eb/N0 {ebn0} dB, {positions} positions, scales {[k for o, k in norms]}, "
          f"offsets {[o for o, k in norms]}")
    print(f"  {case.name} chain {index}: unsatisfied {result.unsatisfied}, corrected {result.corrected}, "
          f"decoded errors {errors}, corrected bits per position max {max(retired)}")
    return stream


def engine_case(root, name, chains, ebn0, seed, scale_range=(4, 8), cut_shift=0):
    print(f"case {name}")
    case = CaseWriter(root, name)
    streams = [engine_chain(case, index, positions, ebn0, seed + index, scale_range)
               for index, positions in enumerate(chains)]
    case.meta[6] = cut_shift
    case.finish()
    return streams


def first_difference(result, fault):
    for i, (a, b) in enumerate(zip(result.words, fault.words)):
        if a != b:
            return f"decision word {i}"
    for n, (a, b) in enumerate(zip(result.unsatisfied, fault.unsatisfied)):
        if a != b:
            return f"mon_unsat of shift {n}"
    for n, (a, b) in enumerate(zip(result.corrected, fault.corrected)):
        if a != b:
            return f"mon_corrected of shift {n}"
    return None


def clamp_case(root):
    # Search gave this seed: a saturated R2 decides an output in every lane,
    # so an R2 clamp that stops at 13 in any one lane changes the results.
    streams = engine_case(root, "engine_clamp", (CLAMP_POSITIONS,), MODERATE_EBN0, CLAMP_SEED,
                          scale_range=CLAMP_SCALES)
    llr = streams[0].llr[:1]
    norms = engine_norms(CLAMP_POSITIONS, np.random.default_rng(CLAMP_SEED + 50), *CLAMP_SCALES)
    result = engine_decode(llr, norms)
    missed = []
    for lane in range(LANES):
        ceiling = np.full(model.Z, model.R_LIMIT, dtype=np.int16)
        ceiling[2 * lane:2 * lane + 2] = CLAMP_FAULT
        place = first_difference(result, engine_decode(llr, norms, r2_saturated=ceiling))
        if place is None:
            missed.append(lane)
        else:
            print(f"  engine_clamp: R2 saturated at {CLAMP_FAULT} in lane {lane} changes {place}")
    if missed:
        raise AssertionError(f"engine_clamp: a fault in the R2 clamp of lanes {missed} changes no output")


def engine_cases(root):
    streams = engine_case(root, "engine_workload", (16,), MODERATE_EBN0, 2001)
    engine_agrees_with_decode(streams[0])
    engine_case(root, "engine_gaps", (14,), TABLE_EBN0, 2101)
    engine_case(root, "engine_scale", (14,), NOISE_EBN0, 2201, scale_range=(0, 15))
    engine_case(root, "engine_norm", (14,), TABLE_EBN0, 2301)
    engine_case(root, "engine_backpressure", (12,), MODERATE_EBN0, 2401)
    engine_case(root, "engine_restart", (12, 10), TABLE_EBN0, 2501, cut_shift=ENGINE_CUT_SHIFT)
    engine_case(root, "engine_reset", (12, 10), TABLE_EBN0, 2601, cut_shift=ENGINE_CUT_SHIFT)
    clamp_case(root)


def build(root):
    start = time.time()
    root.mkdir(parents=True, exist_ok=True)
    # Remove the old case folders
    for stale in root.iterdir():
        if stale.is_dir():
            shutil.rmtree(stale)
    single_case(root, "workload", 20, WORKLOAD_EBN0, 101, require_clean=True)
    single_case(root, "bursts", 12, MODERATE_EBN0, 201)
    noise_case(root)
    table_case(root)
    commit_case(root)
    single_case(root, "backpressure", 12, MODERATE_EBN0, 601)
    two_stream_case(root, "reset_core", (12, 8), MODERATE_EBN0, 701, keep_histograms=False)
    single_case(root, "reset_apb", 12, MODERATE_EBN0, 801)
    two_stream_case(root, "reset_both", (12, 8), MODERATE_EBN0, 901, keep_histograms=False)
    two_stream_case(root, "restart", (8, 8), MODERATE_EBN0, 1001, keep_histograms=True, parameter_a=RESTART_WORDS)
    single_case(root, "fixed", 10, MODERATE_EBN0, 1101, writes=[(0x004, 0x0), (0x020, 0x70)])
    single_case(root, "histogram", 12, TABLE_EBN0, 1201)
    engine_cases(root)
    # Check the size of the set
    size = sum(path.stat().st_size for path in root.rglob("*") if path.is_file())
    print(f"vectors written to {root}: {size / 1e6:.2f} MB in {time.time() - start:.1f} s")
    if size > 8e6:
        raise AssertionError("vector set exceeds 8 MB")


def main():
    parser = argparse.ArgumentParser(description="Write the test vector cases.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives the case folders")
    args = parser.parse_args()
    build(pathlib.Path(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
