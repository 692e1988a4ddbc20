#!/usr/bin/env python3
# ============================================================================
# gen_code_masks.py : bit masks of the Reed-Solomon constant multipliers
# ============================================================================

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl/port/raim_code_pkg.sv"
BASE_PACKAGE = ROOT / "rtl/common/raim_pkg.sv"
BEGIN_MARK = "  // generated masks begin\n"
END_MARK = "  // generated masks end\n"

# ----------------------------------------------------------------------------
# Code of the Cardwell-RAIM interface specification, section 5.3
# ----------------------------------------------------------------------------

FIELD_POLY = 0x11D
SYMBOL_BITS = 8
CHANNELS = 5
PAYLOAD_BITS = 40
DATA_SYMBOLS = 16
CHECK_SYMBOLS = 9
CODE_SYMBOLS = DATA_SYMBOLS + CHECK_SYMBOLS
CHANNEL_SYMBOLS = PAYLOAD_BITS // SYMBOL_BITS
DATA_PER_CHANNEL = CHANNEL_SYMBOLS - 1
DATA_CHANNELS = DATA_SYMBOLS // DATA_PER_CHANNEL
MARK_STATES = CHANNELS + 1
STATE_NONE = CHANNELS
FORNEY_SYMBOLS = CHECK_SYMBOLS - CHANNEL_SYMBOLS
WORD_BITS = CHANNELS * PAYLOAD_BITS
DATA_BITS = DATA_SYMBOLS * SYMBOL_BITS

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------

EXP = [0] * 255
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % 255]


def gf_inv(a):
    return EXP[(255 - LOG[a]) % 255]


def gf_pow(exponent):
    return EXP[exponent % 255]


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= gf_mul(x, y)
    return product


# ----------------------------------------------------------------------------
# Symbol positions
# ----------------------------------------------------------------------------

# Position j carries the coefficient of x^j: check symbols 0 .. 8, then data
# symbols 0 .. 15 at 9 .. 24. These follow symbol_offset, symbol_channel and
# the striping of the package.

def symbol_offset(position):
    if position < DATA_CHANNELS:
        return position * PAYLOAD_BITS + DATA_PER_CHANNEL * SYMBOL_BITS
    if position < CHECK_SYMBOLS:
        return (CHANNELS - 1) * PAYLOAD_BITS + (position - DATA_CHANNELS) * SYMBOL_BITS
    data = position - CHECK_SYMBOLS
    return (data // DATA_PER_CHANNEL) * PAYLOAD_BITS + (data % DATA_PER_CHANNEL) * SYMBOL_BITS


def symbol_channel(position):
    if position < DATA_CHANNELS:
        return position
    if position < CHECK_SYMBOLS:
        return CHANNELS - 1
    return (position - CHECK_SYMBOLS) // DATA_PER_CHANNEL


def channel_positions(channel):
    return [p for p in range(CODE_SYMBOLS) if symbol_channel(p) == channel]


# ----------------------------------------------------------------------------
# Tables of the code
# ----------------------------------------------------------------------------

# Generator (x + a^0)(x + a^1) .. (x + a^8), low coefficient first
generator = [1]
for root in range(CHECK_SYMBOLS):
    generator = poly_mul(generator, [gf_pow(root), 1])

# X_j^i = a^(i j): the weight of position j in syndrome i
locator_power = [[gf_pow(i * j) for j in range(CODE_SYMBOLS)] for i in range(CHECK_SYMBOLS)]

# Product of (1 + X x) over the five positions of a channel
erasure_locator = []
for channel in range(CHANNELS):
    locator = [1]
    for position in channel_positions(channel):
        locator = poly_mul(locator, [1, gf_pow(position)])
    erasure_locator.append(locator)

# With channel m erased, the first Forney syndrome of an error Y at X is Y
# times the product of (X + Xk) over the channel, and the scale is its
# inverse. Without a mark the scale is X^4, which lines the products up with
# syndromes S4 .. S8.
error_scale = []
for state in range(MARK_STATES):
    row = []
    for position in range(CODE_SYMBOLS):
        if state == STATE_NONE:
            row.append(gf_pow(position * FORNEY_SYMBOLS))
        elif symbol_channel(position) == state:
            row.append(0)
        else:
            product = 1
            for erased in channel_positions(state):
                product = gf_mul(product, gf_pow(position) ^ gf_pow(erased))
            row.append(gf_inv(product))
    error_scale.append(row)

# Erasure value of data symbol d, with its channel marked, from the erasure
# syndromes D0 .. D4: the coefficients of the Lagrange polynomial of its
# locator, over the product of its differences to the other locators.
erasure_solver = []
for data in range(DATA_SYMBOLS):
    node = gf_pow(CHECK_SYMBOLS + data)
    lagrange = [1]
    denominator = 1
    for position in channel_positions(data // DATA_PER_CHANNEL):
        other = gf_pow(position)
        if other != node:
            lagrange = poly_mul(lagrange, [other, 1])
            denominator = gf_mul(denominator, node ^ other)
    scale = gf_inv(denominator)
    erasure_solver.append([gf_mul(c, scale) for c in lagrange])

# Coefficients of x^n mod g(x) for n = 9 .. 24
encoder_remainder = []
remainder = [1] + [0] * (CHECK_SYMBOLS - 1)
for n in range(CODE_SYMBOLS):
    if n >= CHECK_SYMBOLS:
        encoder_remainder.append(list(remainder))
    feedback = remainder[-1]
    remainder = [0] + remainder[:-1]
    for k in range(CHECK_SYMBOLS):
        remainder[k] ^= gf_mul(feedback, generator[k])

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

# Row b of the product matrix of a factor: bit k is set when bit k of x feeds
# bit b of factor * x.
def product_rows(factor):
    rows = [0] * SYMBOL_BITS
    column = factor
    for k in range(SYMBOL_BITS):
        for b in range(SYMBOL_BITS):
            if (column >> b) & 1:
                rows[b] |= 1 << k
        column = gf_mul(column, 2)
    return rows


def linear_masks(factors, offsets):
    """Masks of bits 0 .. 7 of the sum of factor * symbol over the given symbols."""
    masks = [0] * SYMBOL_BITS
    for factor, offset in zip(factors, offsets):
        for b, row in enumerate(product_rows(factor)):
            masks[b] |= row << offset
    return masks


syndrome_mask = [
    linear_masks(locator_power[i], [symbol_offset(j) for j in range(CODE_SYMBOLS)])
    for i in range(CHECK_SYMBOLS)
]

forney_mask = [
    [
        linear_masks(erasure_locator[m],
                     [(CHANNEL_SYMBOLS + k - l) * SYMBOL_BITS for l in range(CHANNEL_SYMBOLS + 1)])
        for k in range(FORNEY_SYMBOLS)
    ]
    for m in range(CHANNELS)
]

position_mask = [product_rows(locator_power[1][p]) for p in range(CODE_SYMBOLS)]


def select_masks(values):
    """Bit b holds the positions whose table value has bit b set."""
    return [sum(((v >> b) & 1) << p for p, v in enumerate(values)) for b in range(SYMBOL_BITS)]


power_mask = [select_masks(locator_power[k]) for k in range(1, CHANNEL_SYMBOLS)]
scale_mask = [select_masks(error_scale[s]) for s in range(MARK_STATES)]

solver_mask = [
    linear_masks(erasure_solver[d], [i * SYMBOL_BITS for i in range(CHANNEL_SYMBOLS)])
    for d in range(DATA_SYMBOLS)
]

encoder_mask = [
    linear_masks([encoder_remainder[d][k] for d in range(DATA_SYMBOLS)],
                 [d * SYMBOL_BITS for d in range(DATA_SYMBOLS)])
    for k in range(CHECK_SYMBOLS)
]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def literal(width, value):
    digits = (width + 3) // 4
    return "%d'h%0*X" % (width, digits, value)


def table(name, dimensions, width, rows, labels):
    """A packed table, highest index first, one mask to a line.

    rows[outer][inner] holds the masks; labels name each outer index.
    """
    lines = ["  localparam logic %s[%s-1:0] %s = {" % (dimensions, width[0], name)]
    count = sum(len(inner) for inner in rows)
    written = 0
    for outer in reversed(range(len(rows))):
        lines.append("    // %s" % labels[outer])
        for inner in reversed(range(len(rows[outer]))):
            written += 1
            separator = "," if written < count else ""
            lines.append("    %s%s" % (literal(width[1], rows[outer][inner]), separator))
    lines.append("  };")
    return lines


def flatten(rows):
    return [mask for group in rows for mask in group]


def generated_text():
    symbol_bits = "[SYMBOL_BITS-1:0]"
    out = []
    out += table("SYNDROME_MASK", "[CHECK_SYMBOLS-1:0]" + symbol_bits,
                 ("WORD_BITS", WORD_BITS), syndrome_mask,
                 ["S%d" % i for i in range(CHECK_SYMBOLS)])
    out.append("")
    out += table("FORNEY_MASK", "[CHANNELS-1:0][FORNEY_SYMBOLS-1:0]" + symbol_bits,
                 ("CHECK_SYMBOLS*SYMBOL_BITS", CHECK_SYMBOLS * SYMBOL_BITS),
                 [flatten(forney_mask[m]) for m in range(CHANNELS)],
                 ["channel %d, T8 down to T5" % m for m in range(CHANNELS)])
    out.append("")
    out += table("POSITION_MASK", "[CODE_SYMBOLS-1:0]" + symbol_bits,
                 ("SYMBOL_BITS", SYMBOL_BITS), position_mask,
                 ["position %d" % p for p in range(CODE_SYMBOLS)])
    out.append("")
    out += table("POWER_MASK", "[CHANNEL_SYMBOLS-1:1]" + symbol_bits,
                 ("CODE_SYMBOLS", CODE_SYMBOLS), power_mask,
                 ["X^%d" % k for k in range(1, CHANNEL_SYMBOLS)])
    out.append("")
    out += table("SCALE_MASK", "[MARK_STATES-1:0]" + symbol_bits,
                 ("CODE_SYMBOLS", CODE_SYMBOLS), scale_mask,
                 ["channel %d marked" % s for s in range(CHANNELS)] + ["no mark"])
    out.append("")
    out += table("SOLVER_MASK", "[DATA_SYMBOLS-1:0]" + symbol_bits,
                 ("CHANNEL_SYMBOLS*SYMBOL_BITS", CHANNEL_SYMBOLS * SYMBOL_BITS), solver_mask,
                 ["data symbol %d" % d for d in range(DATA_SYMBOLS)])
    out.append("")
    out += table("ENCODER_MASK", "[CHECK_SYMBOLS-1:0]" + symbol_bits,
                 ("DATA_BITS", DATA_BITS), encoder_mask,
                 ["check symbol %d" % k for k in range(CHECK_SYMBOLS)])
    return "\n".join(out) + "\n"


def check_base_package():
    """The field and generator typed into the base package must be these."""
    text = BASE_PACKAGE.read_text()
    poly = re.search(r"GF_POLY\s*=\s*9'h([0-9A-Fa-f]+)", text)
    if not poly or int(poly.group(1), 16) != FIELD_POLY:
        sys.exit("%s: GF_POLY is not 9'h%03X" % (BASE_PACKAGE.name, FIELD_POLY))
    match = re.search(r"GEN_COEF\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
    if not match:
        sys.exit("%s: GEN_COEF not found" % BASE_PACKAGE.name)
    typed = [int(v, 16) for v in re.findall(r"8'h([0-9A-Fa-f]{2})", match.group(1))]
    if typed != generator[:CHECK_SYMBOLS] or generator[CHECK_SYMBOLS] != 1:
        sys.exit("%s: GEN_COEF %s differs from the generator %s"
                 % (BASE_PACKAGE.name, ["%02X" % v for v in typed],
                    ["%02X" % v for v in generator[:CHECK_SYMBOLS]]))


# With --check the package is left alone, and the run fails when its tables
# differ from what the script would write.
def main():
    check_only = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check_only:
        sys.exit("usage: scripts/gen_code_masks.py [--check]")
    check_base_package()

    text = PACKAGE.read_text()
    if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
        sys.exit("%s: expected one pair of generated-mask markers" % PACKAGE.name)
    head, rest = text.split(BEGIN_MARK)
    _, tail = rest.split(END_MARK)
    updated = head + BEGIN_MARK + generated_text() + END_MARK + tail

    if check_only:
        if updated != text:
            sys.exit("%s: masks are out of date, run scripts/gen_code_masks.py" % PACKAGE.name)
        return
    if updated != text:
        PACKAGE.write_text(updated)


if __name__ == "__main__":
    main()
