# ---------------------------------------------------------------------------
# rsdec_model.py  Bit-exact reference model of the decoder
# ---------------------------------------------------------------------------
"""Reference model of the RS(240,224) GMD decoder in both revisions.

Words are lists of 240 symbols in stream order (index j carries c_(239-j)).
Reliabilities are lists of 240 codes 0..15 in the same order. Beats are
tuples (sop, eop, rel, data) on the input and (sop, eop, status, rel, data)
on the output, with symbol 4b+k in bits [8k+7:8k] of data and its code in
bits [4k+3:4k] of rel.
"""

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Code sizes
# ---------------------------------------------------------------------------
SYMBOLS          = 240
MESSAGE          = 224
PARITY           = 16
BEATS            = 60
SYMBOLS_PER_BEAT = 4
RANKED           = 16
CELLS            = 25
MAX_TRIAL        = 8
MAX_CODE         = 15
DISTANCE_LIMIT   = 255
CERTAIN_OVERFLOW = 17

# ---------------------------------------------------------------------------
# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
# ---------------------------------------------------------------------------
FIELD_POLYNOMIAL = 0x11D
EXP = [0] * 510
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
for power in range(255, 510):
    EXP[power] = EXP[power - 255]
del value, power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow_alpha(exponent):
    return EXP[exponent % 255]


# ---------------------------------------------------------------------------
# Polynomials, lowest coefficient first
# ---------------------------------------------------------------------------
def poly_degree(poly):
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return -1


def poly_trim(poly):
    return list(poly[:poly_degree(poly) + 1]) or [0]


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, coefficient in enumerate(a):
        if coefficient:
            for j, other in enumerate(b):
                product[i + j] ^= gf_mul(coefficient, other)
    return product


def poly_eval_log(poly, log_x):
    """Evaluate poly at alpha^log_x."""
    total = 0
    for power, coefficient in enumerate(poly):
        if coefficient:
            total ^= EXP[(LOG[coefficient] + power * log_x) % 255]
    return total


def poly_derivative(poly):
    return [poly[i] if i % 2 else 0 for i in range(1, len(poly))] or [0]


# ---------------------------------------------------------------------------
# Positions and locators
# ---------------------------------------------------------------------------
def locator_log(position):
    return SYMBOLS - 1 - position


def locator(position):
    return gf_pow_alpha(locator_log(position))


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------
def generator_polynomial():
    poly = [1]
    for i in range(1, PARITY + 1):
        poly = poly_mul(poly, [gf_pow_alpha(i), 1])
    return poly


GENERATOR = generator_polynomial()


def encode(message):
    """Systematic codeword of 224 message symbols, stream order."""
    assert len(message) == MESSAGE
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        remainder = [0] + remainder[:PARITY - 1]
        for degree in range(PARITY):
            remainder[degree] ^= gf_mul(feedback, GENERATOR[degree])
    return list(message) + remainder[::-1]


# ---------------------------------------------------------------------------
# Syndromes
# ---------------------------------------------------------------------------
def syndromes(word):
    """S_i = r(alpha^(i+1)), i = 0..15, Horner form in stream order."""
    result = []
    for i in range(PARITY):
        root = gf_pow_alpha(i + 1)
        total = 0
        for symbol in word:
            total = gf_mul(total, root) ^ symbol
        result.append(total)
    return result


# ---------------------------------------------------------------------------
# Ranker and certain erasures
# ---------------------------------------------------------------------------
def rank(rels):
    """Positions of the 16 least reliable symbols, by (code, position)."""
    return sorted(range(SYMBOLS), key=lambda j: (rels[j], j))[:RANKED]


def certain_count(rels, final):
    if not final:
        return 0
    return min(sum(1 for code in rels if code == 0), CERTAIN_OVERFLOW)


def trial_schedule(f0, last_trial=MAX_TRIAL):
    """Erasure count of every trial that is run."""
    counts = []
    trial = 0
    while trial <= last_trial:
        counts.append(min(f0 + 2 * trial, RANKED))
        if counts[-1] >= RANKED:
            break
        trial += 1
    return counts


# ---------------------------------------------------------------------------
# Key-equation array
# ---------------------------------------------------------------------------
@dataclass
class ArrayState:
    delta: tuple
    theta: tuple
    gamma: int
    k: int


@dataclass
class SavedState:
    """Array contents and erasure locator after an erasure phase."""
    delta: tuple
    locator: tuple
    count: int


@dataclass
class KesResult:
    erasures: int
    saved: SavedState
    erasure_steps: list
    error_steps: list
    sigma: list
    length: int
    k: int
    omega: list
    psi: list


def initial_state(syndrome_list):
    delta = tuple(syndrome_list) + (0,) * (CELLS - PARITY)
    return SavedState(delta, (1,), 0)


def erasure_step(delta, x):
    """delta_i <- delta_(i+1) + X * delta_i, the cell's own delta in the second multiplier."""
    shifted = delta[1:] + (0,)
    return tuple(shifted[i] ^ gf_mul(x, delta[i]) for i in range(CELLS))


def erasure_phase(saved, positions):
    """Continue the saved state with the erasures in positions[saved.count:]."""
    delta = saved.delta
    gamma_poly = list(saved.locator)
    steps = []
    for position in positions[saved.count:]:
        x = locator(position)
        delta = erasure_step(delta, x)
        gamma_poly = poly_mul(gamma_poly, [1, x])
        steps.append(delta)
    return SavedState(delta, tuple(gamma_poly), len(positions)), steps


def ribm_step(state):
    """One RiBM step, discrepancy delta_0 and scale gamma broadcast."""
    delta, theta, gamma, k = state.delta, state.theta, state.gamma, state.k
    discrepancy = delta[0]
    shifted = delta[1:] + (0,)
    new_delta = tuple(gf_mul(gamma, shifted[i]) ^ gf_mul(discrepancy, theta[i])
                      for i in range(CELLS))
    if discrepancy != 0 and k >= 0:
        return ArrayState(new_delta, shifted, discrepancy, -k - 1)
    return ArrayState(new_delta, theta, gamma, k + 1)


def error_phase(saved):
    erasures = saved.count
    delta = saved.delta[:CELLS - 1] + (1,)
    state = ArrayState(delta, delta, 1, 0)
    steps = []
    for _ in range(PARITY - erasures):
        state = ribm_step(state)
        steps.append(state)
    return state, steps


def kes_trial(syndrome_list, positions, saved=None):
    """Key-equation solution of one trial erasing the given positions.

    With saved from the previous trial the array restores that state and runs
    only the new erasure steps.
    """
    if saved is None:
        saved = initial_state(syndrome_list)
    erasures = len(positions)
    saved, erasure_steps = erasure_phase(saved, positions)
    final, error_steps = error_phase(saved)

    # Locator and evaluator windows
    sigma = poly_trim(final.delta[8 + erasures:])
    length = (PARITY - erasures - final.k) // 2
    omega_top = min(PARITY - 1, 7 + erasures)
    omega = list(final.delta[:omega_top + 1])
    psi = poly_mul(sigma, list(saved.locator))

    return KesResult(erasures, saved, erasure_steps, error_steps, sigma,
                     length, final.k, omega, psi)


# ---------------------------------------------------------------------------
# Chien search and Forney values
# ---------------------------------------------------------------------------
def chien(psi):
    """Positions j whose inverse locator is a root of Psi."""
    return [j for j in range(SYMBOLS) if poly_eval_log(psi, -locator_log(j)) == 0]


def forney_value(omega, psi, position):
    """e = Omega_h(X^-1) / (X^16 * Psi'(X^-1))."""
    log_x = locator_log(position)
    numerator = poly_eval_log(omega, -log_x)
    denominator = gf_mul(gf_pow_alpha(PARITY * log_x),
                         poly_eval_log(poly_derivative(psi), -log_x))
    return gf_div(numerator, denominator)


# ---------------------------------------------------------------------------
# Candidate acceptance
# ---------------------------------------------------------------------------
ACCEPTED = "accepted"
REJECT_LENGTH = "length"
REJECT_ROOTS = "roots"
REJECT_VALUE = "value"
REJECT_DISTANCE = "distance"


@dataclass
class Trial:
    index: int
    erasures: int
    positions: list
    kes: KesResult
    verdict: str
    roots: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    distance: int = None


def unreliability(ranked, rels):
    return sum(MAX_CODE - rels[j] for j in ranked)


def evaluate_candidate(kes, positions, ranked, rels, skip_distance):
    """Verdict, roots, corrections (position, value) and distance sum."""
    erasures = kes.erasures
    if poly_degree(kes.sigma) != kes.length or 2 * kes.length + erasures > PARITY:
        return REJECT_LENGTH, [], [], None

    roots = chien(kes.psi)
    if len(roots) != poly_degree(kes.psi):
        return REJECT_ROOTS, roots, [], None

    erased = set(positions)
    corrections = []
    for position in roots:
        error = forney_value(kes.omega, kes.psi, position)
        if error == 0 and position not in erased:
            return REJECT_VALUE, roots, [], None
        if error:
            corrections.append((position, error))

    ranked_set = set(ranked)
    changed = sum(rels[j] if j in ranked_set else MAX_CODE for j, _ in corrections)
    distance = unreliability(ranked, rels) + 2 * changed
    if not skip_distance and distance >= DISTANCE_LIMIT:
        return REJECT_DISTANCE, roots, corrections, distance
    return ACCEPTED, roots, corrections, distance


# ---------------------------------------------------------------------------
# Status word
# ---------------------------------------------------------------------------
def status_word(decoded=False, framing=False, trial=0, corrections=0, erasures=0):
    return (int(decoded) | int(framing) << 1 | trial << 2 | corrections << 6
            | erasures << 11)


def status_fields(status):
    return {"decoded": status & 1, "framing": status >> 1 & 1,
            "trial": status >> 2 & 0xF, "corrections": status >> 6 & 0x1F,
            "erasures": status >> 11 & 0x1F}


# ---------------------------------------------------------------------------
# GMD trial loop
# ---------------------------------------------------------------------------
@dataclass
class Decoding:
    data: list
    status: int
    trial: int
    corrections: list
    f0: int
    ranked: list
    trials: list


def decode_detail(word, rels, final=False, correct_enable=True, last_trial=MAX_TRIAL):
    f0 = certain_count(rels, final)
    ranked = rank(rels)
    trials = []
    if f0 > RANKED:
        return Decoding(list(word), status_word(erasures=f0), None, [], f0, ranked, trials)

    syndrome_list = syndromes(word)
    saved = None
    for index, erasures in enumerate(trial_schedule(f0, last_trial)):
        positions = ranked[:erasures]
        kes = kes_trial(syndrome_list, positions, saved)
        saved = kes.saved
        verdict, roots, corrections, distance = evaluate_candidate(
            kes, positions, ranked, rels, skip_distance=(index == 0))
        trials.append(Trial(index, erasures, positions, kes, verdict, roots,
                            corrections, distance))
        if verdict != ACCEPTED:
            continue

        data = list(word)
        if correct_enable:
            for position, error in corrections:
                data[position] ^= error
        status = status_word(True, False, index, len(corrections), erasures)
        return Decoding(data, status, index, corrections, f0, ranked, trials)

    return Decoding(list(word), status_word(erasures=f0), None, [], f0, ranked, trials)


def decode_codeword(word, rels, final=False, correct_enable=True, last_trial=MAX_TRIAL):
    """Returns (data, status, trial, corrections); trial is None when not decoded."""
    result = decode_detail(word, rels, final, correct_enable, last_trial)
    return result.data, result.status, result.trial, result.corrections


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------
def pack_beat(symbols, codes):
    data = 0
    rel = 0
    for k in range(SYMBOLS_PER_BEAT):
        data |= symbols[k] << (8 * k)
        rel |= codes[k] << (4 * k)
    return rel, data


def unpack_beat(rel, data):
    symbols = [data >> (8 * k) & 0xFF for k in range(SYMBOLS_PER_BEAT)]
    codes = [rel >> (4 * k) & 0xF for k in range(SYMBOLS_PER_BEAT)]
    return symbols, codes


def codeword_beats(word, rels):
    """Input beats (sop, eop, rel, data) of one well-framed codeword."""
    beats = []
    for b in range(BEATS):
        span = slice(SYMBOLS_PER_BEAT * b, SYMBOLS_PER_BEAT * (b + 1))
        rel, data = pack_beat(word[span], rels[span])
        beats.append((int(b == 0), int(b == BEATS - 1), rel, data))
    return beats


def output_beats(word, rels, status):
    beats = []
    for b, (_, _, rel, data) in enumerate(codeword_beats(word, rels)):
        beats.append((int(b == 0), int(b == BEATS - 1), status if b == 0 else 0, rel, data))
    return beats


# ---------------------------------------------------------------------------
# Stream framing
# ---------------------------------------------------------------------------
@dataclass
class Counters:
    decoded: int = 0
    failed: int = 0
    symbols: int = 0
    framing: int = 0


def stream_decode(beats, final=False, correct_enable=True, last_trial=MAX_TRIAL):
    """Output beats and counters for a sequence of input beats.

    A codeword still open at the end of the input sends nothing.
    """
    output = []
    counters = Counters()
    received = None
    discarding = False

    def close(framing):
        word = [0] * SYMBOLS
        rels = [0] * SYMBOLS
        for b, (rel, data) in enumerate(received):
            symbols, codes = unpack_beat(rel, data)
            word[SYMBOLS_PER_BEAT * b:SYMBOLS_PER_BEAT * (b + 1)] = symbols
            rels[SYMBOLS_PER_BEAT * b:SYMBOLS_PER_BEAT * (b + 1)] = codes
        if framing:
            f0 = certain_count(rels[:SYMBOLS_PER_BEAT * len(received)], final)
            status = status_word(framing=True, erasures=f0)
            data = word
            counters.framing += 1
        else:
            data, status, _, _ = decode_codeword(word, rels, final, correct_enable, last_trial)
        fields = status_fields(status)
        if fields["decoded"]:
            counters.decoded += 1
        else:
            counters.failed += 1
        counters.symbols += fields["corrections"]
        output.extend(output_beats(data, rels, status))

    for sop, eop, rel, data in beats:
        if received is not None and sop:
            close(framing=True)
            received = None

        if received is None:
            if not sop:
                if not discarding:
                    counters.framing += 1
                    discarding = True
                continue
            discarding = False
            received = []

        received.append((rel, data))
        if eop or len(received) == BEATS:
            close(framing=not (eop and len(received) == BEATS))
            received = None

    return output, counters
