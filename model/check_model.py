# ---------------------------------------------------------------------------
# check_model.py  Checks of the reference model
# ---------------------------------------------------------------------------
"""Compares rsdec_model with a decoder written another way and with known
answers. Exits non-zero on any mismatch."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsdec_model as model

# ---------------------------------------------------------------------------
# Result bookkeeping
# ---------------------------------------------------------------------------
passed = 0
failed = 0


def check(condition, name):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}")
    return condition


def note(text):
    print(f"note {text}")


# ---------------------------------------------------------------------------
# Reference field, multiplication by shift and add
# ---------------------------------------------------------------------------
def shift_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


PRODUCTS = [shift_multiply(a, b) for a in range(256) for b in range(256)]
INVERSE = [0] * 256
for a in range(1, 256):
    INVERSE[a] = next(b for b in range(1, 256) if PRODUCTS[a * 256 + b] == 1)
POWER = [1]
for _ in range(254):
    POWER.append(PRODUCTS[POWER[-1] * 256 + 2])


def multiply(a, b):
    return PRODUCTS[a * 256 + b]


def alpha(exponent):
    return POWER[exponent % 255]


def multiply_poly(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= multiply(x, y)
    return product


def evaluate_poly(poly, x):
    total = 0
    for coefficient in reversed(poly):
        total = multiply(total, x) ^ coefficient
    return total


def degree_of(poly):
    degree = -1
    for index, coefficient in enumerate(poly):
        if coefficient:
            degree = index
    return degree


# ---------------------------------------------------------------------------
# Reference encoder and syndromes
# ---------------------------------------------------------------------------
REFERENCE_GENERATOR = [1]
for i in range(1, 17):
    REFERENCE_GENERATOR = multiply_poly(REFERENCE_GENERATOR, [alpha(i), 1])


def reference_encode(message):
    # long division of m(x) x^16 by g(x), highest degree first
    dividend = list(message) + [0] * 16
    for index in range(224):
        factor = dividend[index]
        if factor:
            for offset in range(17):
                dividend[index + offset] ^= multiply(factor, REFERENCE_GENERATOR[16 - offset])
    return list(message) + dividend[224:]


def reference_syndromes(word):
    result = []
    for i in range(16):
        total = 0
        for j, symbol in enumerate(word):
            total ^= multiply(symbol, alpha((i + 1) * (239 - j)))
        result.append(total)
    return result


def is_codeword(word):
    return not any(reference_syndromes(word)) and reference_encode(word[:224]) == list(word)


# ---------------------------------------------------------------------------
# Reference errors-and-erasures decoder (Massey and classical Forney)
# ---------------------------------------------------------------------------
def massey(sequence):
    current = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(len(sequence)):
        discrepancy = sequence[n]
        for i in range(1, length + 1):
            if i < len(current):
                discrepancy ^= multiply(current[i], sequence[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, INVERSE[last])
        update = [0] * shift + [multiply(scale, c) for c in previous]
        size = max(len(current), len(update))
        candidate = [(current[i] if i < len(current) else 0) ^ (update[i] if i < len(update) else 0)
                     for i in range(size)]
        if 2 * length <= n:
            previous = current
            length = n + 1 - length
            last = discrepancy
            shift = 1
        else:
            shift += 1
        current = candidate
    return current, length


def reference_candidate(syndrome_list, erased, ranked, rels, skip_distance):
    gamma_poly = [1]
    for j in erased:
        gamma_poly = multiply_poly(gamma_poly, [1, alpha(239 - j)])
    count = len(erased)
    product = multiply_poly(gamma_poly, syndrome_list)
    forney_syndromes = product[count:16]
    locator_poly, length = massey(forney_syndromes)
    if degree_of(locator_poly) != length or 2 * length + count > 16:
        return "length", []

    psi = multiply_poly(locator_poly[:length + 1], gamma_poly)
    roots = [j for j in range(240) if evaluate_poly(psi, INVERSE[alpha(239 - j)]) == 0]
    if len(roots) != degree_of(psi):
        return "roots", []

    evaluator = multiply_poly(psi, syndrome_list)[:16]
    derivative = [psi[i] if i % 2 else 0 for i in range(1, len(psi))]
    corrections = []
    for j in roots:
        x_inverse = INVERSE[alpha(239 - j)]
        numerator = evaluate_poly(evaluator, x_inverse)
        error = multiply(numerator, INVERSE[evaluate_poly(derivative, x_inverse)])
        if error == 0 and j not in erased:
            return "value", []
        if error:
            corrections.append((j, error))

    weight = sum(15 - rels[j] for j in ranked)
    weight += 2 * sum(rels[j] if j in ranked else 15 for j, _ in corrections)
    if not skip_distance and weight >= 255:
        return "distance", corrections
    return "accepted", corrections


def reference_decode(word, rels, final=False, correct_enable=True, last_trial=8):
    """Returns (data, status, trial, corrections, verdicts)."""
    keyed = sorted((rels[j] * 256 + j) for j in range(240))
    ranked = [key % 256 for key in keyed[:16]]
    f0 = sum(1 for code in rels if code == 0) if final else 0
    if f0 > 16:
        return list(word), 17 << 11, None, [], []

    syndrome_list = reference_syndromes(word)
    trial_count = 1 + (16 - f0 + 1) // 2
    verdicts = []
    for trial in range(min(trial_count, last_trial + 1)):
        count = min(f0 + 2 * trial, 16)
        verdict, corrections = reference_candidate(syndrome_list, ranked[:count], ranked, rels,
                                             trial == 0)
        verdicts.append(verdict)
        if verdict == "accepted":
            data = list(word)
            if correct_enable:
                for j, error in corrections:
                    data[j] ^= error
            status = 1 | trial << 2 | len(corrections) << 6 | count << 11
            return data, status, trial, sorted(corrections), verdicts
    return list(word), f0 << 11, None, [], verdicts


# ---------------------------------------------------------------------------
# Word construction
# ---------------------------------------------------------------------------
def random_codeword(rng):
    return reference_encode([rng.randrange(256) for _ in range(224)])


def corrupt(rng, codeword, positions):
    word = list(codeword)
    for j in positions:
        word[j] ^= rng.randrange(1, 256)
    return word


def expected_trial(codeword, word, rels, final, last_trial=8):
    """First trial whose radius holds the sent codeword and whose test it passes."""
    keyed = sorted(range(240), key=lambda j: (rels[j], j))
    ranked = keyed[:16]
    wrong = [j for j in range(240) if word[j] != codeword[j]]
    f0 = sum(1 for code in rels if code == 0) if final else 0
    if f0 > 16:
        return None
    weight = sum(15 - rels[j] for j in ranked)
    weight += 2 * sum(rels[j] if j in ranked else 15 for j in wrong)
    trial = 0
    while trial <= last_trial:
        count = min(f0 + 2 * trial, 16)
        outside = len(set(wrong) - set(ranked[:count]))
        if 2 * outside + count <= 16:
            return trial if trial == 0 or weight < 255 else None
        if count == 16:
            break
        trial += 1
    return None


def compare_decoders(word, rels, name, final=False, correct_enable=True, last_trial=8,
                     codeword=None):
    result = model.decode_detail(word, rels, final, correct_enable, last_trial)
    data, status, trial, corrections, verdicts = reference_decode(word, rels, final,
                                                            correct_enable, last_trial)
    model_verdicts = [t.verdict for t in result.trials]
    ok = check(result.data == data and result.status == status and result.trial == trial
               and result.corrections == corrections and model_verdicts == verdicts,
               f"{name}: model {model_verdicts} status {result.status:04x}, "
               f"reference {verdicts} status {status:04x}")
    if trial is not None and correct_enable:
        ok &= check(is_codeword(result.data), f"{name}: decoded word is a codeword")
    if codeword is not None:
        expected = expected_trial(codeword, word, rels, final, last_trial)
        if expected is not None:
            miscorrected = trial == 0 and expected > 0 and data != codeword
            if miscorrected:
                note(f"{name}: trial 0 took another codeword, trial {expected} holds the sent one")
            else:
                ok &= check(trial == expected and (data == codeword or not correct_enable),
                            f"{name}: expected the sent codeword at trial {expected}, got {trial}")
    return result, ok


# ---------------------------------------------------------------------------
# Encoder and syndromes
# ---------------------------------------------------------------------------
def check_encoder(rng):
    check(model.GENERATOR == REFERENCE_GENERATOR, "generator polynomial")
    for n in range(30):
        message = [rng.randrange(256) for _ in range(224)]
        codeword = model.encode(message)
        check(codeword == reference_encode(message), f"encoder word {n}")
        check(not any(model.syndromes(codeword)), f"codeword syndromes {n}")
        word = [rng.randrange(256) for _ in range(240)]
        check(model.syndromes(word) == reference_syndromes(word), f"syndromes {n}")


# ---------------------------------------------------------------------------
# Single trials within the radius
# ---------------------------------------------------------------------------
def trial_within_radius(rng, erasures, errors, name):
    codeword = random_codeword(rng)
    chosen = rng.sample(range(240), erasures + errors)
    erased = chosen[:erasures]
    word = corrupt(rng, codeword, chosen[erasures:])
    for j in erased:
        word[j] = rng.randrange(256)
    rels = [15] * 240
    for j in erased:
        rels[j] = 0
    ranked = model.rank(rels)
    syndrome_list = model.syndromes(word)
    kes = model.kes_trial(syndrome_list, erased)
    verdict, _, corrections, _ = model.evaluate_candidate(kes, erased, ranked, rels, True)
    truth = sorted((j, word[j] ^ codeword[j]) for j in chosen if word[j] != codeword[j])
    check(verdict == model.ACCEPTED and corrections == truth, f"{name}: values against truth")
    reference_verdict, reference_corrections = reference_candidate(syndrome_list, erased, ranked,
                                                                   rels, True)
    check(reference_verdict == "accepted" and sorted(reference_corrections) == truth,
          f"{name}: reference values against truth")
    check(all(not any(delta[16:]) for delta in kes.erasure_steps),
          f"{name}: cells 16..24 zero in the erasure phase")

    # Restore plus new steps
    if erasures >= 2:
        earlier = model.kes_trial(syndrome_list, erased[:erasures - 2])
        resumed = model.kes_trial(syndrome_list, erased, earlier.saved)
        check(resumed.saved == kes.saved and resumed.error_steps == kes.error_steps
              and resumed.erasure_steps == kes.erasure_steps[-2:],
              f"{name}: restore plus two steps equals a fresh computation")
    return kes, word, codeword, erased, chosen[erasures:]


def full_window_values(kes, positions):
    omega = list(kes.error_steps[-1].delta[:16]) if kes.error_steps else list(kes.saved.delta[:16])
    return {j: model.forney_value(omega, kes.psi, j) for j in positions}


def check_trials_within_radius(rng):
    for erasures in range(17):
        for errors in range((16 - erasures) // 2 + 1):
            for n in range(2):
                trial_within_radius(rng, erasures, errors, f"trial f={erasures} e={errors} #{n}")

    # Omega_h window of 16 cells gives wrong values at erased positions
    for erasures in range(1, 8):
        for n in range(4):
            errors = rng.randrange((16 - erasures) // 2 + 1)
            kes, word, codeword, erased, errs = trial_within_radius(
                rng, erasures, errors, f"window f={erasures} e={errors} #{n}")
            wrong = full_window_values(kes, erased + errs)
            changed = [j for j in erased + errs if wrong[j] != word[j] ^ codeword[j]]
            if model.poly_degree(kes.sigma) <= 7 - erasures:
                check(changed == erased,
                      f"window f={erasures}: a 16-cell window changes the erased values only")
            else:
                check(changed, f"window f={erasures}: a 16-cell window changes some value")
    for n in range(4):
        kes, word, codeword, _, errs = trial_within_radius(rng, 0, 8, f"window f=0 e=8 #{n}")
        wrong = full_window_values(kes, errs)
        check(all(wrong[j] != word[j] ^ codeword[j] for j in errs),
              "window f=0 e=8: a 16-cell window changes every error value")


# ---------------------------------------------------------------------------
# Review case R1
# ---------------------------------------------------------------------------
def check_r1(rng):
    codeword = random_codeword(rng)
    word = corrupt(rng, codeword, [17, 130, 201])
    rels = [15] * 240
    rels[17] = rels[130] = 0
    syndrome_list = model.syndromes(word)
    ranked = model.rank(rels)
    check(ranked[:2] == [17, 130], "R1: positions 17 and 130 ranked first")
    kes = model.kes_trial(syndrome_list, [17, 130])
    verdict, _, corrections, _ = model.evaluate_candidate(kes, [17, 130], ranked, rels, False)
    truth = sorted((j, word[j] ^ codeword[j]) for j in (17, 130, 201))
    check(verdict == model.ACCEPTED and corrections == truth, "R1: f=2 e=1 values")
    wrong = full_window_values(kes, [17, 130, 201])
    check(wrong[201] == truth[2][1] and wrong[17] != truth[0][1] and wrong[130] != truth[1][1],
          "R1: 16-cell window wrong at both erasures, right at the error")

    # Same erasures as certain ones in trial 0 of the final revision
    final_rels = list(rels)
    compare_decoders(word, final_rels, "R1 final f0=2 e=1", final=True, codeword=codeword)
    result = model.decode_detail(word, final_rels, final=True)
    check(result.trial == 0 and result.status >> 11 == 2, "R1 final: trial 0 with 2 erasures")

    # Trial 1 of the base revision needs seven more errors
    others = rng.sample([j for j in range(240) if j not in (17, 130)], 7)
    word = corrupt(rng, codeword, [17, 130] + others)
    result, _ = compare_decoders(word, rels, "R1 base f=2 e=7", codeword=codeword)
    check(result.trial == 1 and result.data == codeword, "R1 base: decoded at trial 1")

    # f = 0 with eight errors
    word = corrupt(rng, codeword, rng.sample(range(240), 8))
    result, _ = compare_decoders(word, [15] * 240, "R1 f=0 e=8", codeword=codeword)
    check(result.trial == 0 and result.data == codeword, "R1 f=0 e=8: decoded at trial 0")


# ---------------------------------------------------------------------------
# Review case R2
# ---------------------------------------------------------------------------
def check_r2(rng):
    outcomes = {"failed": 0, "wrong": 0, "right": 0}
    for n in range(60):
        codeword = random_codeword(rng)
        low = rng.sample(range(240), 16)
        rels = [15] * 240
        for j in low:
            rels[j] = rng.randrange(1, 5)
        word = corrupt(rng, codeword, low)
        result, _ = compare_decoders(word, rels, f"R2 #{n}", codeword=codeword)
        if result.trial is None:
            outcomes["failed"] += 1
        else:
            outcomes["right" if result.data == codeword else "wrong"] += 1
    check(outcomes["failed"] > 0, "R2: failure reachable")
    note(f"R2 16 wrong among the 16 least reliable (codes 1..4): {outcomes}")


# ---------------------------------------------------------------------------
# Review case R3
# ---------------------------------------------------------------------------
def check_r3(rng):
    for attempt in range(20000):
        erasures = rng.choice([10, 12, 14])
        word = [rng.randrange(256) for _ in range(240)]
        erased = rng.sample(range(240), erasures)
        syndrome_list = model.syndromes(word)
        kes = model.kes_trial(syndrome_list, erased)
        degree = model.poly_degree(kes.sigma)
        if degree == kes.length or 2 * kes.length + erasures > 16:
            continue
        roots = model.chien(kes.psi)
        if len(roots) != model.poly_degree(kes.psi):
            continue

        rels = [15] * 240
        for j in erased:
            rels[j] = 0
        ranked = model.rank(rels)
        verdict, _, _, _ = model.evaluate_candidate(kes, erased, ranked, rels, True)
        check(verdict == model.REJECT_LENGTH, "R3: deg sigma != L rejected")
        reference_verdict, _ = reference_candidate(syndrome_list, erased, ranked, rels, True)
        check(reference_verdict == "length", "R3: reference rejects it as well")
        corrected = list(word)
        for j in roots:
            corrected[j] ^= model.forney_value(kes.omega, kes.psi, j)
        check(any(model.syndromes(corrected)),
              "R3: without the length check the word left would not be a codeword")
        note(f"R3 found after {attempt + 1} words: f={erasures}, deg sigma {degree}, "
             f"L {kes.length}, "
             f"{len(roots)} roots in range")
        return
    check(False, "R3: no trial with deg sigma != L found")


# ---------------------------------------------------------------------------
# Review case R11 and certain erasures
# ---------------------------------------------------------------------------
def check_r11(rng):
    codeword = random_codeword(rng)
    rels = [15] * 240
    positions = rng.sample(range(240), 16)
    rels[positions[0]] = 0
    for j in positions[1:]:
        rels[j] = 1
    ranked = model.rank(rels)

    # Fifteen wrong symbols at code 1 meet the distance limit exactly
    word = corrupt(rng, codeword, ranked[1:])
    result, _ = compare_decoders(word, rels, "R11 15 wrong", final=True, codeword=codeword)
    last = result.trials[-1]
    truth = sorted((j, word[j] ^ codeword[j]) for j in ranked[1:])
    check([t.erasures for t in result.trials] == [1, 3, 5, 7, 9, 11, 13, 15, 16],
          "R11: odd f0 ends with a trial of 16 erasures")
    check(last.corrections == truth and last.verdict == model.REJECT_DISTANCE
          and last.distance == 255,
          "R11 15 wrong: the 16-erasure candidate is the sent codeword at distance 255")
    note("R11 with 15 wrong symbols of code 1 sums to U + 2D = 255 and is not decoded")

    # Eight wrong symbols in ranked entries 8..15 need all 16 erasures
    word = corrupt(rng, codeword, ranked[8:])
    result, _ = compare_decoders(word, rels, "R11 8 wrong", final=True, codeword=codeword)
    check(result.trial == 8 and result.status >> 11 == 16 and result.data == codeword,
          "R11 8 wrong: decoded at trial 8 with 16 erasures")

    # Certain erasure counts
    for f0 in (0, 1, 2, 7, 8, 15, 16, 17, 30):
        rels = [rng.randrange(1, 16) for _ in range(240)]
        certain = rng.sample(range(240), f0)
        for j in certain:
            rels[j] = 0
        errors = rng.sample([j for j in range(240) if j not in certain],
                            max(0, (16 - f0) // 2))
        word = corrupt(rng, codeword, errors)
        for j in certain:
            word[j] = rng.randrange(256)
        result, _ = compare_decoders(word, rels, f"certain f0={f0}", final=True, codeword=codeword)
        if f0 > 16:
            check(result.status == 17 << 11 and not result.trials and result.data == word,
                  f"certain f0={f0}: fails at once")
        else:
            check(len(result.trials) >= 1 and result.trials[0].erasures == f0,
                  f"certain f0={f0}: trial 0 erases f0")


# ---------------------------------------------------------------------------
# Words that must decode
# ---------------------------------------------------------------------------
def check_reason_words(rng):
    for final in (False, True):
        name = "final" if final else "base"
        codeword = random_codeword(rng)

        result, _ = compare_decoders(codeword, [13] * 240, f"{name} clean code 13", final)
        check(result.trial == 0 and result.data == codeword, f"{name}: clean word at code 13")

        rels = [15] * 240
        chosen = rng.sample(range(240), 16)
        for j in chosen[8:]:
            rels[j] = 13
        word = corrupt(rng, codeword, chosen[:8])
        result, _ = compare_decoders(word, rels, f"{name} 8 errors code 15", final,
                                     codeword=codeword)
        check(result.trial == 0 and result.data == codeword,
              f"{name}: eight errors on code 15 beside eight code 13")

        rels = [14] * 240
        chosen = rng.sample(range(240), 16)
        for j in chosen:
            rels[j] = 0
        word = corrupt(rng, codeword, chosen)
        result, _ = compare_decoders(word, rels, f"{name} 16 erasures code 0", final,
                                     codeword=codeword)
        expected = 0 if final else 8
        check(result.trial == expected and result.data == codeword,
              f"{name}: sixteen erasures at code 0, background 14")


# ---------------------------------------------------------------------------
# Trial 0 accepted without the distance test
# ---------------------------------------------------------------------------
def check_trial0_exemption(rng):
    for final in (False, True):
        codeword = random_codeword(rng)
        start = rng.randrange(0, 224)
        support = [239 - (start + d) for d in range(17)]
        rng.shuffle(support)
        neighbour = list(codeword)
        for d in range(17):
            neighbour[239 - (start + d)] ^= model.GENERATOR[d]
        word = list(codeword)
        for j in support[:9]:
            word[j] = neighbour[j]
        rels = [15] * 240
        low = 1 if final else 0
        rels[support[0]] = rels[support[1]] = low
        result, _ = compare_decoders(word, rels, f"trial 0 exemption final={final}", final)
        expected = expected_trial(codeword, word, rels, final)
        check(expected == 1 and result.trial == 0 and result.data == neighbour,
              "trial 0 exemption: wrong codeword taken at trial 0")
        note(f"{'final' if final else 'base'}: trial 0 accepts a codeword 8 symbols away although "
             f"the sent one passes the distance test at trial 1")


# ---------------------------------------------------------------------------
# Decoding at each trial
# ---------------------------------------------------------------------------
def check_gmd_trials(rng):
    for final in (False, True):
        for trial in range(9):
            for n in range(3):
                f0 = rng.randrange(0, min(17, 18 - 2 * trial)) if final and n else 0
                count = min(f0 + 2 * trial, 16)
                outside = (16 - count) // 2 if trial else rng.randrange((16 - count) // 2 + 1)
                earlier = [min(f0 + 2 * s, 16) for s in range(trial)]
                top = next(m for m in range(count - f0 + 1)
                           if all(2 * (outside + min(m, count - e)) + e > 16 for e in earlier))
                low = 1 if final else 0
                codes = ([0] * f0 + [low] * (count - f0) + [low + 1] * outside
                         + [12] * (16 - count - outside))
                rels = [15] * 240
                for j, code in zip(rng.sample(range(240), 16), codes):
                    rels[j] = code
                ranked = sorted(range(240), key=lambda j: (rels[j], j))[:16]
                codeword = random_codeword(rng)
                wrong = ranked[count - top:count] + ranked[count:count + outside]
                word = corrupt(rng, codeword, wrong)
                for j in ranked[:f0]:
                    word[j] = rng.randrange(256)
                name = f"gmd {'final' if final else 'base'} trial {trial} f0={f0} #{n}"
                check(expected_trial(codeword, word, rels, final) == trial,
                      f"{name}: word construction")
                compare_decoders(word, rels, name, final, codeword=codeword)


# ---------------------------------------------------------------------------
# Random words against the reference decoder
# ---------------------------------------------------------------------------
def random_reliabilities(rng, final):
    lowest = 1 if final else 0
    rels = [rng.choice((12, 13, 14, 15, 15, 15)) for _ in range(240)]
    for j in rng.sample(range(240), rng.randrange(8, 28)):
        rels[j] = rng.randrange(lowest, 8)
    if final:
        for j in rng.sample(range(240), rng.choice((0, 0, 1, 2, 3, 5, 8, 11, 16, 17))):
            rels[j] = 0
    return rels


def check_random(rng):
    counts = {}
    for n in range(360):
        final = n % 2 == 1
        codeword = random_codeword(rng)
        rels = random_reliabilities(rng, final)
        ranked = sorted(range(240), key=lambda j: (rels[j], j))[:16]
        beyond = n % 3 == 0
        wrong_ranked = rng.sample(ranked, rng.randrange(0, 17))
        unranked = [j for j in range(240) if j not in ranked]
        wrong_other = rng.sample(unranked, rng.randrange(9, 20) if beyond else rng.randrange(0, 9))
        word = corrupt(rng, codeword, wrong_ranked + wrong_other)
        correct_enable = n % 7 != 3
        last_trial = 8 if n % 5 else rng.randrange(0, 10)
        result, _ = compare_decoders(word, rels, f"random #{n}", final, correct_enable,
                                     last_trial, codeword)
        key = ("final" if final else "base",
               "beyond" if beyond else "near",
               "failed" if result.trial is None else f"trial {result.trial}")
        counts[key] = counts.get(key, 0) + 1
    for key in sorted(counts):
        note(f"random {key[0]} {key[1]}: {key[2]} x{counts[key]}")


# ---------------------------------------------------------------------------
# Stream framing
# ---------------------------------------------------------------------------
def check_framing(rng):
    codeword = random_codeword(rng)
    rels = [rng.randrange(1, 16) for _ in range(240)]
    beats = model.codeword_beats(codeword, rels)
    clean = model.status_word(True, False, 0, 0, 0)

    def body(count):
        return [(0, 0, rel, data) for _, _, rel, data in beats[1:count]]

    def expect(count, status):
        word = codeword[:4 * count] + [0] * (240 - 4 * count)
        codes = rels[:4 * count] + [0] * (240 - 4 * count)
        return model.output_beats(word, codes, status)

    framing = model.status_word(framing=True)
    junk = [(0, 0, 0x1234, 0xDEADBEEF), (0, 1, 0, 0)]
    good = model.output_beats(codeword, rels, clean)
    cases = [
        ("beats before sop", junk + beats, good, (1, 0, 0, 1)),
        ("early eop", [beats[0]] + body(10) + [(0, 1) + beats[10][2:]] + beats,
         expect(11, framing) + good, (1, 1, 0, 1)),
        ("missing eop", [beats[0]] + body(59) + [(0, 0) + beats[59][2:]] + junk + beats,
         expect(60, framing) + good, (1, 1, 0, 2)),
        ("sop inside", [beats[0]] + body(20) + beats, expect(20, framing) + good, (1, 1, 0, 1)),
        ("sop with eop", [(1, 1) + beats[0][2:]] + beats, expect(1, framing) + good,
         (1, 1, 0, 1)),
        ("open at the end", beats + beats[:30], good, (1, 0, 0, 0)),
    ]
    for name, stream, expected, counts in cases:
        output, counters = model.stream_decode(stream)
        check(output == expected, f"framing {name}: output beats")
        check((counters.decoded, counters.failed, counters.symbols, counters.framing) == counts,
              f"framing {name}: counters {counters}")

    # Certain erasures of a framing-error codeword count received symbols only
    codes = list(rels)
    codes[5] = codes[6] = codes[200] = 0
    stream = model.codeword_beats(codeword, codes)[:30]
    stream[-1] = (0, 1) + stream[-1][2:]
    output, _ = model.stream_decode(stream, final=True)
    check(output[0][2] == model.status_word(framing=True, erasures=2),
          "framing final: f0 of the received beats")

    # Sequence of codewords with errors
    stream = []
    expected = []
    for n in range(6):
        word = corrupt(rng, codeword, rng.sample(range(240), n))
        stream += model.codeword_beats(word, rels)
        data, status, _, _, _ = reference_decode(word, rels)
        expected += model.output_beats(data, rels, status)
    output, counters = model.stream_decode(stream)
    check(output == expected and counters.symbols == 15, "stream of six codewords")


# ---------------------------------------------------------------------------
# Generated vectors against the reference decoder
# ---------------------------------------------------------------------------
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SET_NAMES = ["trials", "beyond", "review", "framing", "workload", "latency", "detect",
             "last_trial3"]


def read_hex(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = [line for line in lines[:2] if line.startswith("//")]
    values = [int(line, 16) for line in lines if line and not line.startswith("//")]
    return header, values


def check_vector_set(name):
    final = name.startswith("final_")
    base_name = name[6:] if final else name
    correct_enable = base_name != "detect"
    last_trial = 3 if base_name == "last_trial3" else 8
    try:
        in_header, inputs = read_hex(os.path.join(CASES, f"{name}.in.hex"))
        out_header, outputs = read_hex(os.path.join(CASES, f"{name}.out.hex"))
    except OSError as error:
        check(False, f"vectors {name}: {error}")
        return
    check(in_header[0] == "// generated by model/gen_vectors.py, do not edit"
          and out_header[1] == f"// beats {len(outputs)} codewords {len(outputs) // 60}"
          and in_header[1].startswith(f"// beats {len(inputs)} codewords "),
          f"vectors {name}: header lines")
    beats = [(value >> 49 & 1, value >> 48 & 1, value >> 32 & 0xFFFF, value & 0xFFFFFFFF)
             for value in inputs]

    if base_name == "framing":
        expected, _ = model.stream_decode(beats, final)
        expected = [sop << 65 | eop << 64 | status << 48 | rel << 32 | data
                    for sop, eop, status, rel, data in expected]
        check(expected == outputs, f"vectors {name}: stream output")
        return

    statuses = []
    shapes = []
    expected = []
    for start in range(0, len(beats), 60):
        block = beats[start:start + 60]
        framed = (len(block) == 60 and block[0][:2] == (1, 0) and block[-1][:2] == (0, 1)
                  and all(beat[:2] == (0, 0) for beat in block[1:-1]))
        check(framed, f"vectors {name}: codeword at beat {start} framed")
        word = [beat[3] >> (8 * k) & 0xFF for beat in block for k in range(4)]
        rels = [beat[2] >> (4 * k) & 0xF for beat in block for k in range(4)]
        data, status, _, corrections, _ = reference_decode(word, rels, final, correct_enable,
                                                           last_trial)
        statuses.append(status)
        shapes.append((status >> 11, [j for j, _ in corrections]))
        for b in range(60):
            symbols = sum(data[4 * b + k] << (8 * k) for k in range(4))
            expected.append((b == 0) << 65 | (b == 59) << 64 | (status if b == 0 else 0) << 48
                            | block[b][2] << 32 | symbols)
    check(expected == outputs, f"vectors {name}: output against the reference decoder")

    trials = [status >> 2 & 0xF if status & 1 else None for status in statuses]
    if base_name in ("trials", "detect"):
        check(trials == [t for t in range(9) for _ in range(4)], f"vectors {name}: trial order")
    if base_name == "workload":
        # The last codeword of every window needs all nine trials and the others
        # decode at trial 0. The final revision's set has 16 windows of the
        # mix, then 16 with 2 certain erasures and 16 with 14 in every trial-0
        # codeword.
        count = 768 if final else 512
        heavy = [n for n in range(len(trials)) if n % 16 == 15]
        check(len(trials) == count and all(trials[n] == 0 for n in range(count) if n % 16 != 15)
              and all(trials[n] in (8, None) for n in heavy), f"vectors {name}: trial mix")
        if final and len(trials) == count:
            certain = [sum(beat[2] >> (4 * k) & 0xF == 0 for beat in beats[60 * n:60 * n + 60] for k in range(4))
                       for n in range(count)]
            check(all(certain[n] in (0, 16) for n in range(256) if n % 16 != 15)
                  and all(certain[n] == 2 for n in range(256, 512) if n % 16 != 15)
                  and all(certain[n] == 14 for n in range(512, 768) if n % 16 != 15),
                  f"vectors {name}: certain erasures of each run")
    if base_name == "latency":
        check(all(status & 1 and status >> 2 & 0xF == 0 for status in statuses),
              f"vectors {name}: every codeword decoded at trial 0")
        check(all(shape in shapes for shape in latency_shapes(final)),
              f"vectors {name}: worst-case codewords present")


def latency_shapes(final):
    """(erasures, corrected positions) the latency sets must contain."""
    shapes = [(0, list(range(232, 240))), (0, list(range(8))), (0, list(range(29, 240, 30))),
              (0, []), (0, [239])]
    if final:
        shapes += [(16, list(range(224, 240))), (16, list(range(16))), (1, list(range(232, 240))),
                   (2, list(range(231, 240))), (8, list(range(228, 240)))]
    return shapes


def check_vectors():
    names = SET_NAMES + [f"final_{name}" for name in SET_NAMES] + ["final_certain"]
    for name in names:
        check_vector_set(name)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    rng = random.Random(20240)
    check_encoder(rng)
    check_trials_within_radius(rng)
    check_r1(rng)
    check_r2(rng)
    check_r3(rng)
    check_r11(rng)
    check_reason_words(rng)
    check_trial0_exemption(rng)
    check_gmd_trials(rng)
    check_random(rng)
    check_framing(rng)
    check_vectors()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
