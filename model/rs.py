"""RS(68,64) check bytes over GF(2^8) as the block computes them."""

PRIMITIVE = 0x11D
DATA_BYTES = 64
CHECK_BYTES = 4

# log and antilog tables, alpha = 2
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def poly_mul(p, q):
    """Product of two polynomials given highest-order coefficient first."""
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


# g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), highest order first
GENERATOR = [1]
for root in range(CHECK_BYTES):
    GENERATOR = poly_mul(GENERATOR, [1, EXP[root]])


def check_bytes(line):
    """Remainder of line(x) * x^4 by g(x); line[0] is the x^67 coefficient.

    Returns [c0, c1, c2, c3] with c0 the x^3 coefficient.
    """
    assert len(line) == DATA_BYTES
    remainder = [0] * CHECK_BYTES
    for byte in line:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(CHECK_BYTES):
                remainder[j] ^= gf_mul(feedback, GENERATOR[j + 1])
    return remainder


def word_from_bytes(values):
    """Pack bytes little-endian: values[i] at bits 8i+7:8i."""
    word = 0
    for i, byte in enumerate(values):
        word |= byte << (8 * i)
    return word


def bytes_from_word(word, count):
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


def check_word(line):
    """32-bit check word of a 64-byte line, check byte j at bits 8j+7:8j."""
    return word_from_bytes(check_bytes(line))


def line_from_int(value):
    return bytes_from_word(value, DATA_BYTES)


def masked(delta, mask):
    """Delta line with the bytes whose mask bit is clear set to zero."""
    return [byte if (mask >> i) & 1 else 0 for i, byte in enumerate(delta)]


def masked_parity(delta, mask):
    """Check word of a byte-masked delta given as 512-bit and 64-bit integers."""
    return check_word(masked(line_from_int(delta), mask))


def syndromes(codeword):
    """Syndromes S_i = c(a^i), i = 0..3, of a 68-byte codeword, highest order first."""
    result = []
    for root in range(CHECK_BYTES):
        total = 0
        for byte in codeword:
            total = gf_mul(total, EXP[root]) ^ byte
        result.append(total)
    return result


def parity_matrix():
    """For each of the 32 check bits, the 512-bit set of delta bits that feed it."""
    rows = [0] * 32
    for bit in range(512):
        word = check_word(line_from_int(1 << bit))
        for out in range(32):
            if (word >> out) & 1:
                rows[out] |= 1 << bit
    return rows
