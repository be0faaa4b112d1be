import os

CODE_BYTES = 72
DATA_BYTES = 64
CHECK_BYTES = 8
T = 4
FIELD_POLY = 0x11D
ALPHA = 0x02

# FIELD TABLES

EXP = [0] * 512
LOG = [0] * 256


def set_field_poly(poly):
    """Rebuild the field tables for another polynomial (used to show that the tests catch it)."""
    global FIELD_POLY
    FIELD_POLY = poly
    value = 1
    for n in range(255):
        EXP[n] = value
        LOG[value] = n
        value <<= 1
        if value & 0x100:
            value ^= poly
    for n in range(255, 512):
        EXP[n] = EXP[n - 255]
    _build_code_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % 255]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[i] x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# GENERATOR AND REMAINDER TABLE

GENERATOR = []         # g_i of x^i, i = 0..8, g_8 = 1
REMAINDER = {}         # n -> x^n mod g(x) as a list of 8 coefficients of x^0..x^7


def _build_code_tables():
    generator = [1]
    for root in range(2 * T):
        factor = gf_pow(ALPHA, root)
        product = [0] * (len(generator) + 1)
        for i, coefficient in enumerate(generator):
            product[i + 1] ^= coefficient
            product[i] ^= gf_mul(coefficient, factor)
        generator = product
    GENERATOR[:] = generator

    REMAINDER.clear()
    remainder = [0] * 8
    remainder[0] = 1
    for n in range(CODE_BYTES):
        REMAINDER[n] = list(remainder)
        top = remainder[7]
        remainder = [0] + remainder[:7]
        if top:
            for i in range(8):
                remainder[i] ^= gf_mul(top, generator[i])


set_field_poly(int(os.environ.get("IBECC_FIELD_POLY", "0x11D"), 0))


# REMAP

def remap(line):
    group = line >> 3
    position = line & 7
    row = group // 7
    burst = 9 * (group % 7) + position
    return row, burst


def burst_address(line):
    row, burst = remap(line)
    return (row << 6) | burst


def line_of_burst(address):
    """Line whose first burst is at this burst address, or None (burst 63, or a group's ninth burst)."""
    row = address >> 6
    burst = address & 63
    slot = burst // 9
    position = burst % 9
    if slot >= 7 or position == 8:
        return None
    return ((row * 7 + slot) << 3) | position


def lines_using_burst(address):
    """Every line that holds bytes in this burst, in line order (one or two, none for burst 63)."""
    row = address >> 6
    burst = address & 63
    slot = burst // 9
    position = burst % 9
    if slot >= 7:
        return []
    base = (row * 7 + slot) << 3
    lines = []
    if position > 0:
        lines.append(base | (position - 1))
    if position < 8:
        lines.append(base | position)
    return lines


# ENCODER

def encode(data64):
    """Check bytes 64..71 (coefficients of x^7..x^0) of a 64-byte line.

    Systematic division by g(x), see "Error Control Codes for Memories",
    slide "ECC: BCH Code Encoding".
    """
    data = bytes(data64)
    assert len(data) == DATA_BYTES
    remainder = [0] * 8             # coefficients of x^7..x^0
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(8):
                remainder[i] ^= gf_mul(feedback, GENERATOR[7 - i])
    return bytes(remainder)


def codeword(data64):
    return bytes(data64) + encode(data64)


def encode_beat_serial(halves):
    """Check bytes from 32-byte beats given as (place, data32), place 0 or 1, in any order.

    Each beat adds its own remainder into the state, so the order does not matter and an
    upper-half-first WRAP beat needs no reordering.
    """
    state = [0] * 8                 # coefficients of x^0..x^7
    for place, beat in halves:
        beat = bytes(beat)
        assert place in (0, 1) and len(beat) == 32
        for j, byte in enumerate(beat):
            if byte == 0:
                continue
            degree = 8 + 63 - (32 * place + j)
            column = REMAINDER[degree]
            for i in range(8):
                state[i] ^= gf_mul(byte, column[i])
    return bytes(reversed(state))


# SYNDROMES

def syndromes(cw72):
    """S_j = r(alpha^j), j = 0..7, codeword byte 0 first (Horner)."""
    received = bytes(cw72)
    assert len(received) == CODE_BYTES
    result = []
    for j in range(2 * T):
        point = gf_pow(ALPHA, j)
        value = 0
        for byte in received:
            value = gf_mul(value, point) ^ byte
        result.append(value)
    return result


# KEY EQUATION SOLVER

def ribm(synd):
    """Reformulated inversionless Berlekamp-Massey solver, 3t+1 = 13 elements, 2t = 8 steps.

    Returns (lam[0..4], omega[0..3], L). Elements 0..7 start with the syndromes and element 12
    with 1. Each step every element takes gamma * delta[i+1] + delta[0] * theta[i], and theta
    loads the shifted delta when delta[0] != 0 and k >= 0. After 8 steps lambda sits in
    elements 4..8 and omega in elements 0..3.

    The control count k equals r - 2 L(r) of the ordinary Berlekamp-Massey register length,
    so the length is L = (8 - k) / 2 at the end.

    Forney form for roots alpha^0..alpha^7: this omega is the high part of the key
    equation, so an error at locator X has the value
        e = X^-8 * omega(X^-1) / lambda_odd(X^-1)
    where lambda_odd(x) holds the odd terms of lambda (x * lambda'(x)). The X^-8 factor can be
    folded into the omega search registers as omega_i * X^-(i+8). The common scale of lambda
    and omega cancels in the ratio.
    """
    assert len(synd) == 2 * T
    elements = 3 * T + 1
    delta = list(synd) + [0] * (elements - 2 * T)
    delta[3 * T] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(2 * T):
        delta0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf_mul(gamma, shifted[i]) ^ gf_mul(delta0, theta[i]) for i in range(elements)]
        if delta0 != 0 and k >= 0:
            theta = shifted
            gamma = delta0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    lam = delta[T:2 * T + 1]
    omega = delta[0:T]
    length = (2 * T - k) // 2
    return lam, omega, length


# CHIEN SEARCH AND FORNEY

def chien_forney(lam, omega, L, P=8):
    """Search all 72 positions, P a cycle, and compute Forney values at the roots.

    Returns ({position: value}, uncorrectable). Position i has locator X = alpha^(71-i), so
    the search evaluates lambda at X^-1 = alpha^(184+i) and steps each term by alpha^(j*P)
    per cycle.
    """
    assert CODE_BYTES % P == 0
    start = 255 - (CODE_BYTES - 1)
    lam_terms = [gf_mul(lam[j], gf_pow(ALPHA, j * start)) for j in range(T + 1)]
    omega_terms = [gf_mul(omega[j], gf_pow(ALPHA, (j + 2 * T) * start)) for j in range(T)]

    errors = {}
    forney_zero = False
    for cycle in range(CODE_BYTES // P):
        for lane in range(P):
            position = cycle * P + lane
            terms = [gf_mul(lam_terms[j], gf_pow(ALPHA, j * lane)) for j in range(T + 1)]
            value = terms[0] ^ terms[1] ^ terms[2] ^ terms[3] ^ terms[4]
            if value != 0:
                continue
            odd = terms[1] ^ terms[3]
            numerator = 0
            for j in range(T):
                numerator ^= gf_mul(omega_terms[j], gf_pow(ALPHA, (j + 2 * T) * lane))
            magnitude = gf_div(numerator, odd) if odd else 0
            if magnitude == 0:
                forney_zero = True
            errors[position] = magnitude
        lam_terms = [gf_mul(lam_terms[j], gf_pow(ALPHA, j * P)) for j in range(T + 1)]
        omega_terms = [gf_mul(omega_terms[j], gf_pow(ALPHA, (j + 2 * T) * P)) for j in range(T)]

    uncorrectable = L > T or len(errors) != L or forney_zero
    return errors, uncorrectable


# DECODER

def decode(cw72, P=8):
    """Bounded-distance decode: ('clean' | 'corrected' | 'uncorrectable', codeword, bytes corrected).

    An uncorrectable line comes back as received. Decoding failure is declared as in
    "Error Control Codes for Memories", slide "ECC: BCH Code Decoding".
    """
    received = bytes(cw72)
    synd = syndromes(received)
    if not any(synd):
        return "clean", received, 0
    lam, omega, length = ribm(synd)
    errors, uncorrectable = chien_forney(lam, omega, length, P)
    if uncorrectable:
        return "uncorrectable", received, 0
    corrected = bytearray(received)
    for position, value in errors.items():
        corrected[position] ^= value
    return "corrected", bytes(corrected), len(errors)


STATUS_CODE = {"clean": 0, "corrected": 1, "uncorrectable": 2}


def status_byte(status, nbytes):
    return STATUS_CODE[status] | (nbytes << 4)


# WRITE PACKING

def pack_group(lines):
    """Nine bursts and nine byte masks (bit n = 1: burst byte n not written) for one group.

    Codeword k lies at group bytes 72k..72k+71. Bytes of absent lines are masked and driven 0.
    """
    assert len(lines) == 8
    image = bytearray(9 * 64)
    written = [False] * (9 * 64)
    for position, line in enumerate(lines):
        if line is None:
            continue
        line = bytes(line)
        assert len(line) == CODE_BYTES
        base = CODE_BYTES * position
        image[base:base + CODE_BYTES] = line
        for n in range(base, base + CODE_BYTES):
            written[n] = True
    bursts = []
    masks = []
    for burst in range(9):
        bursts.append(bytes(image[64 * burst:64 * burst + 64]))
        mask = 0
        for n in range(64):
            if not written[64 * burst + n]:
                mask |= 1 << n
        masks.append(mask)
    return bursts, masks


# HEX FORMAT

def to_hex576(cw72):
    """Codeword byte i at bits [8i+7:8i], as 144 hex digits."""
    return bytes(reversed(bytes(cw72))).hex()


def from_hex576(text):
    return bytes(reversed(bytes.fromhex(text.strip())))
