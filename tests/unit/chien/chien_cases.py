# ---------------------------------------------------------------------------
# chien_cases.py  Trial queue cases for the Chien unit testbench
# ---------------------------------------------------------------------------
"""Trial queue entries and expected verdicts from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import rsdec_model as model
import gen_vectors

RECORD      = 512
ENTRY_BASE  = 72
ENTRY_SIZE  = 40
MAX_ENTRIES = 11

KINDS = ["clean", "few", "ranked", "beyond", "cluster_end", "cluster_start",
         "one_cycle", "certain", "overflow", "framing", "short_schedule", "staged",
         "failing_all", "synthetic"]


# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------
def random_codeword(rng):
    return model.encode([rng.randrange(256) for _ in range(model.MESSAGE)])


def corrupt(rng, word, positions):
    word = list(word)
    for j in positions:
        word[j] ^= rng.randrange(1, 256)
    return word


def background(rng, low, high):
    return [rng.randrange(low, high + 1) for _ in range(model.SYMBOLS)]


def make_case(rng, kind, final):
    """(word, rels, last_trial) of one case."""
    codeword = random_codeword(rng)
    lowest = 1 if final else 0
    last_trial = model.MAX_TRIAL

    if kind == "clean":
        rels = background(rng, lowest, 15)
        return codeword, rels, last_trial

    if kind == "few":
        rels = background(rng, lowest + 2, 15)
        errors = rng.sample(range(model.SYMBOLS), rng.randrange(0, 9))
        return corrupt(rng, codeword, errors), rels, last_trial

    if kind in ("ranked", "short_schedule"):
        rels = background(rng, 6, 15)
        ranked = rng.sample(range(model.SYMBOLS), model.RANKED)
        for j in ranked:
            rels[j] = rng.randrange(lowest, 5)
        inside = rng.sample(ranked, rng.randrange(4, 17))
        outside = rng.sample([j for j in range(model.SYMBOLS) if j not in ranked],
                             rng.randrange(0, 4))
        if kind == "short_schedule":
            last_trial = rng.randrange(0, model.MAX_TRIAL)
        return corrupt(rng, codeword, inside + outside), rels, last_trial

    if kind == "beyond":
        rels = background(rng, lowest, 15)
        errors = rng.sample(range(model.SYMBOLS), rng.randrange(9, 30))
        return corrupt(rng, codeword, errors), rels, last_trial

    # Sixteen roots in the first or last two cycles of eight lanes
    if kind in ("cluster_end", "cluster_start"):
        rels = background(rng, 8, 15)
        span = range(224, 240) if kind == "cluster_end" else range(0, 16)
        for j in span:
            rels[j] = 0 if final else rng.randrange(0, 2)
        return corrupt(rng, codeword, list(span)), rels, last_trial

    if kind == "staged":
        f0 = rng.randrange(0, 9) if final else 0
        trial = rng.randrange(0, len(model.trial_schedule(f0)))
        _, word, rels = gen_vectors.word_for_trial(rng, final, trial, f0)
        return word, rels, last_trial

    if kind == "failing_all":
        _, word, rels = gen_vectors.word_failing_all(rng, final)
        return word, rels, last_trial

    if kind == "one_cycle":
        rels = [15] * model.SYMBOLS
        start = 8 * rng.randrange(0, 30)
        return corrupt(rng, codeword, range(start, start + 8)), rels, last_trial

    if kind == "certain":
        rels = background(rng, 3, 15)
        certain = rng.sample(range(model.SYMBOLS), rng.randrange(1, 17))
        for j in certain:
            rels[j] = 0
        errors = rng.sample(certain, rng.randrange(0, len(certain) + 1))
        errors += rng.sample(range(model.SYMBOLS), rng.randrange(0, 4))
        return corrupt(rng, codeword, errors), rels, last_trial

    if kind == "overflow":
        rels = background(rng, 3, 15)
        for j in rng.sample(range(model.SYMBOLS), rng.randrange(17, 30)):
            rels[j] = 0
        return codeword, rels, last_trial

    # framing: the word itself is not looked at
    rels = background(rng, lowest, 15)
    return codeword, rels, last_trial


# ---------------------------------------------------------------------------
# Synthetic trials
# ---------------------------------------------------------------------------
STYLES = {"good": 2, "zero_value": 2, "outside": 2, "repeated": 2, "boundary": 2, "all_zero": 1}


def product(factors):
    poly = [1]
    for x in factors:
        poly = model.poly_mul(poly, [1, x])
    return poly


def omega_for(roots, values, scale):
    """Omega_h whose Forney values at the roots are the given ones."""
    omega = [0] * model.RANKED
    locators = [model.locator(j) for j in roots]
    for k, (x, value) in enumerate(zip(locators, values)):
        term = product(locators[:k] + locators[k + 1:])
        weight = model.gf_mul(scale, model.gf_mul(value, model.gf_pow_alpha(17 * model.LOG[x])))
        for i, coefficient in enumerate(term):
            omega[i] ^= model.gf_mul(weight, coefficient)
    return omega


def distance_sum(ranked, rels, roots, values):
    ranked_codes = {j: rels[j] for j in ranked}
    changed = sum(ranked_codes.get(j, model.MAX_CODE) for j, v in zip(roots, values) if v)
    return model.unreliability(ranked, rels) + 2 * changed


def synthetic_entry(rng, ranked, rels, index, erasures):
    """A trial of chosen roots and values, and the model's verdict on it."""
    style = rng.choices(list(STYLES), list(STYLES.values()))[0]
    spare = 1 if style in ("outside", "repeated") else 0
    most = 3 if style == "boundary" else 9
    count = min(rng.randrange(1 if style == "zero_value" else 0, most), model.RANKED - spare)
    erasures = min(erasures, model.RANKED - spare - count)
    erased = ranked[:erasures]
    extra = rng.sample([j for j in range(model.SYMBOLS) if j not in erased], count)

    # A zero value right after the erased entries checks where they end.
    if (style == "zero_value" and erasures < model.RANKED
            and ranked[erasures] not in extra and rng.random() < 0.5):
        extra[0] = ranked[erasures]

    roots = erased + extra
    values = [0 if rng.random() < 0.3 else rng.randrange(1, 256) for _ in erased]
    values += [rng.randrange(1, 256) for _ in extra]
    if style == "zero_value":
        values[erasures] = 0

    # Values on the erased positions move the distance sum onto the limit.
    if style == "boundary":
        for _ in range(400):
            trial_values = [0 if rng.random() < 0.4 else v or 1 for v in values[:erasures]]
            trial_values += values[erasures:]
            if distance_sum(ranked, rels, roots, trial_values) in (254, 255):
                values = trial_values
                break

    scale = rng.randrange(1, 256)
    locators = [model.locator(j) for j in roots]
    if style == "outside":
        locators.append(model.gf_pow_alpha(-rng.randrange(1, 16)))
    if style == "repeated" and locators:
        locators.append(rng.choice(locators))
    psi = [model.gf_mul(scale, c) for c in product(locators)]
    omega = omega_for(roots, values, scale)
    degree = model.poly_degree(psi)

    # Every position is a root of a Psi of all zeros.
    if style == "all_zero":
        psi = [0] * len(psi)
        degree = model.RANKED

    kes = model.KesResult(erasures=erasures, saved=None, erasure_steps=[], error_steps=[],
                          sigma=[1], length=0, k=0, omega=omega, psi=psi)
    verdict, _, corrections, _ = model.evaluate_candidate(
        kes, erased, ranked, rels, skip_distance=(index == 0))
    return dict(kind=0, index=index, erasures=erasures, skip=int(index == 0),
                degree=degree, psi=psi + [0] * (17 - len(psi)),
                omega=omega, accept=int(verdict == model.ACCEPTED),
                corrections=corrections, untimed=int(style == "all_zero"))


def synthetic_queue(rng, final):
    """Entries, concluding entry, status, corrections, f0 and rels."""
    rels = [model.MAX_CODE] * model.SYMBOLS
    for j in rng.sample(range(model.SYMBOLS), model.RANKED):
        rels[j] = rng.randrange(1 if final else 0, 4)
    ranked = model.rank(rels)
    f0 = model.certain_count(rels, final)
    entries = []
    erasures = 0
    for index in range(rng.randrange(1, 5)):
        entries.append(synthetic_entry(rng, ranked, rels, index, erasures))
        erasures = min(erasures + rng.choice((0, 2, 4, 8)), model.RANKED)
    if entries[-1]["erasures"] < model.RANKED or rng.random() < 0.5:
        entries.append(fail_entry(rng))
    conclude, status, corrections = conclusion(entries, f0)
    return entries, conclude, status, corrections, f0, rels


def conclusion(entries, f0):
    """The entry that ends the codeword, its status and corrections."""
    for number, entry in enumerate(entries):
        if entry["accept"]:
            corrections = sorted(entry["corrections"])
            return number, model.status_word(True, False, entry["index"], len(corrections),
                                              entry["erasures"]), corrections
        if entry["kind"] == 1 or entry["erasures"] >= model.RANKED:
            return number, model.status_word(erasures=f0), []
    raise AssertionError("no entry ends the codeword")


# ---------------------------------------------------------------------------
# Trial queue as the sequencer fills it
# ---------------------------------------------------------------------------
def fail_entry(rng):
    """Kind 1 entry; its Psi has roots in the first and last cycle, to be ignored."""
    psi = product(model.locator(j) for j in list(range(8)) + list(range(232, 240)))
    return dict(kind=1, index=0, erasures=0, skip=0, degree=0,
                psi=psi + [0] * (17 - len(psi)),
                omega=[rng.randrange(256) for _ in range(16)], accept=0)


def queue_for(rng, word, rels, final, last_trial, framing):
    """Entries, index of the concluding entry, status, corrections."""
    f0 = model.certain_count(rels, final)
    if framing:
        f0 = rng.randrange(0, 18) if final else 0
        return [fail_entry(rng)], 0, \
            model.status_word(framing=True, erasures=f0), [], f0

    ranked = model.rank(rels)
    syndrome_list = model.syndromes(word)
    entries = []
    saved = None
    if f0 <= model.RANKED:
        for index, erasures in enumerate(model.trial_schedule(f0, last_trial)):
            positions = ranked[:erasures]
            kes = model.kes_trial(syndrome_list, positions, saved)
            saved = kes.saved
            verdict, _, corrections, _ = model.evaluate_candidate(
                kes, positions, ranked, rels, skip_distance=(index == 0))
            if verdict == model.REJECT_LENGTH:
                continue
            psi = model.poly_trim(kes.psi)
            assert len(psi) <= 17 and len(kes.omega) <= 16
            entries.append(dict(kind=0, index=index, erasures=erasures,
                                skip=int(index == 0), degree=model.poly_degree(psi),
                                psi=psi + [0] * (17 - len(psi)),
                                omega=kes.omega + [0] * (16 - len(kes.omega)),
                                accept=int(verdict == model.ACCEPTED),
                                corrections=corrections))

    # The sequencer queues a kind 1 entry once no trial is left. After a
    # trial of 16 erasures it may be left out, since that trial concludes.
    if not entries or entries[-1]["erasures"] < model.RANKED or rng.random() < 0.5:
        entries.append(fail_entry(rng))

    conclude, status, corrections = conclusion(entries, f0)
    reference = model.decode_detail(word, rels, final, True, last_trial)
    assert reference.status == status, (reference.status, status)
    assert sorted(reference.corrections) == sorted(corrections)
    return entries, conclude, status, corrections, f0


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
# A file holds the line "// codewords N" and then one byte a line, 512 bytes
# a codeword:
#
#   0         entries queued            4, 5      expected status word
#   1         framing                   6         expected corrections
#   2         f0                        7         case kind
#   3         concluding entry          8..23     ranked positions
#   24..39    ranked codes              40..71    corrections (position, value)
#   72 + 40e  entry e: kind, trial index, erasures, skip distance, Psi degree,
#             Psi (17), Omega_h (16), expected accept, untimed (no sequencer
#             sends it, so its cycles are left out of the figures)
def record_bytes(kind, entries, conclude, status, corrections, f0, framing, rels):
    ranked = model.rank(rels)
    record = [0] * RECORD
    record[0] = len(entries)
    record[1] = int(framing)
    record[2] = f0
    record[3] = conclude
    record[4] = status & 0xFF
    record[5] = status >> 8
    record[6] = len(corrections)
    record[7] = KINDS.index(kind)
    record[8:24] = ranked
    record[24:40] = [rels[j] for j in ranked]
    for number, (position, value) in enumerate(corrections):
        record[40 + 2 * number] = position
        record[41 + 2 * number] = value
    assert len(entries) <= MAX_ENTRIES
    for number, entry in enumerate(entries):
        base = ENTRY_BASE + ENTRY_SIZE * number
        record[base:base + 5] = [entry["kind"], entry["index"], entry["erasures"],
                                 entry["skip"], entry["degree"]]
        record[base + 5:base + 22] = entry["psi"]
        record[base + 22:base + 38] = entry["omega"]
        record[base + 38] = entry["accept"]
        record[base + 39] = entry.get("untimed", 0)
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("count", type=int)
    parser.add_argument("seed", type=int)
    parser.add_argument("path")
    parser.add_argument("--final", action="store_true")
    parser.add_argument("--mix", default="random", choices=["random"] + KINDS)
    # Corrupts the expected status of one codeword, to see the testbench fail
    parser.add_argument("--break", dest="broken", type=int, default=-1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    weights = {"clean": 1, "few": 5, "ranked": 2, "beyond": 2, "cluster_end": 1,
               "cluster_start": 1, "one_cycle": 1, "certain": 3 if args.final else 0,
               "overflow": 1 if args.final else 0, "framing": 1, "short_schedule": 2,
               "staged": 6, "failing_all": 1, "synthetic": 6}
    summary = {}
    lines = ["// codewords %d" % args.count]
    for number in range(args.count):
        if args.mix == "random":
            kind = rng.choices(list(weights), list(weights.values()))[0]
        else:
            kind = args.mix
        framing = kind == "framing"
        if kind == "synthetic":
            entries, conclude, status, corrections, f0, rels = synthetic_queue(rng, args.final)
        else:
            word, rels, last_trial = make_case(rng, kind, args.final)
            entries, conclude, status, corrections, f0 = queue_for(
                rng, word, rels, args.final, last_trial, framing)
        if number == args.broken:
            status ^= 1 << 6
        outcome = "failed" if not status & 1 else "t%d" % (status >> 2 & 0xF)
        summary[outcome] = summary.get(outcome, 0) + 1
        lines.extend("%02x" % byte for byte in
                     record_bytes(kind, entries, conclude, status, corrections, f0,
                                  framing, rels))
    with open(args.path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("verdicts: " + ", ".join("%s %d" % (key, summary[key]) for key in sorted(summary)))


if __name__ == "__main__":
    main()
