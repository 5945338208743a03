# ---------------------------------------------------------------------------
# kes_cases.py  Key-equation vectors from the reference model
# ---------------------------------------------------------------------------
"""Writes $readmemh vectors for the key-equation unit testbenches.

  kes_cases.py array COUNT SEED FILE
  kes_cases.py sequencer COUNT SEED PREFIX [--final] [--workload] [--last-trial N]

Array lines hold one random trial each. Sequencer files hold one line per
codeword (PREFIX.codewords.hex) and nine lines per codeword, one per trial
index (PREFIX.trials.hex).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "..", "model"))
import rsdec_model as model  # noqa: E402

NO_TRIAL = 15


def pack(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    value = 0
    for field, width in fields:
        assert 0 <= field < (1 << width), (field, width)
        value = (value << width) | field
    return value


def symbols(values, width=8):
    """Symbol 0 in the least significant bits, as a packed array [n-1:0]."""
    value = 0
    for index, symbol in enumerate(values):
        value |= symbol << (width * index)
    return value


def hex_line(value, bits):
    return format(value, "0%dx" % ((bits + 3) // 4))


# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------
def error_word(rng, positions):
    word = [0] * model.SYMBOLS
    for position in positions:
        word[position] = rng.randrange(1, 256)
    return word


def background(rng, low, high):
    return [rng.randint(low, high) for _ in range(model.SYMBOLS)]


def case_few_errors(rng, final):
    rels = background(rng, 3 if final else 0, 15)
    count = rng.randint(0, 8)
    positions = rng.sample(range(model.SYMBOLS), count)
    for position in positions:
        rels[position] = rng.randint(1 if final else 0, 15)
    return error_word(rng, positions), rels


def case_low_reliability(rng):
    """Errors among the least reliable symbols, so that later trials decode."""
    rels = background(rng, 8, 15)
    weak = rng.sample(range(model.SYMBOLS), 16)
    for position in weak:
        rels[position] = rng.randint(1, 3)
    positions = rng.sample(weak, rng.randint(6, 16))
    return error_word(rng, positions), rels


def case_all_trials(rng, final):
    """Errors on the ranked symbols, decoding at the last trial.

    Code 0 is a certain erasure in the final revision, so there the ranked
    symbols get code 1 and one of them is left correct to meet the distance
    test.
    """
    rels = background(rng, 6, 15)
    weak = rng.sample(range(model.SYMBOLS), 16)
    for position in weak:
        rels[position] = 1 if final else rng.randint(0, 1)
    positions = weak[1:] if final else weak
    return error_word(rng, positions), rels


def case_certain(rng):
    rels = background(rng, 2, 15)
    f0 = rng.choice([1, 2, 3, 5, 7, 8, 11, 15, 16, 17, 19])
    zeros = rng.sample(range(model.SYMBOLS), f0)
    for position in zeros:
        rels[position] = 0
    hit = [p for p in zeros if rng.random() < 0.7]
    others = rng.sample(range(model.SYMBOLS), rng.randint(0, 5))
    return error_word(rng, hit + others), rels


def case_beyond(rng, final):
    rels = background(rng, 0 if not final else 1, 15)
    positions = rng.sample(range(model.SYMBOLS), rng.randint(9, 24))
    return error_word(rng, positions), rels


# ---------------------------------------------------------------------------
# Array vectors
# ---------------------------------------------------------------------------
def array_cases(count, seed, path):
    rng = random.Random(seed)
    lines = []
    for _ in range(count):
        if rng.random() < 0.5:
            syndrome_list = [rng.randrange(256) for _ in range(model.PARITY)]
        else:
            word, _ = case_few_errors(rng, False)
            syndrome_list = model.syndromes(word)
        erasures = rng.randint(0, 16)
        positions = rng.sample(range(model.SYMBOLS), erasures)
        kes = model.kes_trial(syndrome_list, positions)
        final, _ = model.error_phase(kes.saved)
        locators = [model.locator(p) for p in positions] + [0] * (16 - erasures)
        lines.append(hex_line(pack([
            (symbols(syndrome_list), 128),
            (erasures, 8),
            (symbols(locators), 128),
            (symbols(kes.saved.delta[:16]), 128),
            (symbols(final.delta), 200),
            (final.k & 0xFF, 8),
        ]), 600))
    with open(path, "w") as handle:
        handle.write("// cases %d\n" % count)
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Sequencer vectors
# ---------------------------------------------------------------------------
def codeword_record(word, rels, final, last_trial, framing):
    ranked = model.rank(rels)
    syndrome_list = model.syndromes(word)
    descriptor_f0 = model.certain_count(rels, True)
    trials = [(0, 0, 0, 0, 0, 0)] * 9
    accepted = NO_TRIAL
    if not framing:
        result = model.decode_detail(word, rels, final, True, last_trial)
        accepted = NO_TRIAL if result.trial is None else result.trial
        for trial in result.trials:
            kes = trial.kes
            passed = trial.verdict != model.REJECT_LENGTH
            psi = (list(kes.psi) + [0] * 17)[:17] if passed else [0] * 17
            omega = (list(kes.omega) + [0] * 16)[:16]
            degree = model.poly_degree(kes.psi) if passed else 0
            trials[trial.index] = (1, int(passed), trial.erasures, degree,
                                   symbols(psi), symbols(omega))
    record = pack([
        (symbols(syndrome_list), 128),
        (symbols(ranked), 128),
        (symbols([rels[j] for j in ranked], 4), 64),
        (descriptor_f0, 5),
        (int(framing), 1),
        (accepted, 4),
    ])
    return record, trials


def sequencer_cases(count, seed, prefix, final, workload, last_trial):
    rng = random.Random(seed)
    codeword_lines = []
    trial_lines = []
    summary = {}
    index = 0
    while index < count:
        framing = False
        if workload:
            if index % 16 == 5:
                word, rels = case_all_trials(rng, final)
            else:
                word, rels = case_few_errors(rng, final)
        else:
            choice = rng.random()
            if choice < 0.25:
                word, rels = case_few_errors(rng, final)
            elif choice < 0.55:
                word, rels = case_low_reliability(rng)
            elif choice < 0.65:
                word, rels = case_all_trials(rng, final)
            elif choice < 0.80:
                word, rels = case_beyond(rng, final)
            elif choice < 0.92 and final:
                word, rels = case_certain(rng)
            elif choice < 0.96:
                word, rels = case_few_errors(rng, final)
                framing = True
            else:
                word, rels = [0] * model.SYMBOLS, background(rng, 0, 15)
        record, trials = codeword_record(word, rels, final, last_trial, framing)
        accepted = record & 0xF
        if workload:
            wanted = max(len(model.trial_schedule(0, last_trial)) - 1, 0) if index % 16 == 5 else 0
            if accepted != wanted:
                continue
        summary[accepted] = summary.get(accepted, 0) + 1
        codeword_lines.append(hex_line(record, 330))
        for trial in trials:
            exists, passed, erasures, degree, psi, omega = trial
            trial_lines.append(hex_line(pack([
                (exists, 1), (passed, 1), (erasures, 5), (degree, 5),
                (psi, 136), (omega, 128)]), 276))
        index += 1
    with open(prefix + ".codewords.hex", "w") as handle:
        handle.write("// codewords %d\n" % count)
        handle.write("\n".join(codeword_lines) + "\n")
    with open(prefix + ".trials.hex", "w") as handle:
        handle.write("// trials %d\n" % (9 * count))
        handle.write("\n".join(trial_lines) + "\n")
    names = {NO_TRIAL: "failed"}
    print("accepted trial: " + ", ".join(
        "%s %d" % (names.get(key, "t%d" % key), summary[key]) for key in sorted(summary)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["array", "sequencer"])
    parser.add_argument("count", type=int)
    parser.add_argument("seed", type=int)
    parser.add_argument("path")
    parser.add_argument("--final", action="store_true")
    parser.add_argument("--workload", action="store_true")
    parser.add_argument("--last-trial", type=int, default=model.MAX_TRIAL)
    args = parser.parse_args()
    if args.kind == "array":
        array_cases(args.count, args.seed, args.path)
    else:
        sequencer_cases(args.count, args.seed, args.path, args.final,
                        args.workload, args.last_trial)


if __name__ == "__main__":
    main()
