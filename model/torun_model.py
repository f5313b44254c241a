import argparse
import pathlib
import random
import sys

# FIELD CONSTANTS

# BN254 scalar field, the group order given in "Precompiled contracts for optimal ate pairing
# check on the elliptic curve alt_bn128", section Specification, Definition of the groups,
# as the decimal 21888242871839275222246405745257275088548364400416034343698204186575808495617.
MODULUS = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
MODULUS_DECIMAL = 21888242871839275222246405745257275088548364400416034343698204186575808495617

WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
MONTGOMERY_R = 1 << WORD_BITS
R_MOD = MONTGOMERY_R % MODULUS
R_INVERSE = pow(MONTGOMERY_R, -1, MODULUS)

GENERATOR = 5
TWO_ADICITY = 28
MAX_LOG_N = 10
MIN_LOG_N = 6
MAX_POINTS = 1 << MAX_LOG_N
TWIDDLE_WORDS = MAX_POINTS // 2

# PACKET FIELDS
HEADER_BIT = 1 << 255
MARK_BITS = (1 << 255) | (1 << 254)
TAG_SHIFT = 16
TAG_MASK = 0xFF

TYPE_JOB = 1
TYPE_DATA_A = 2
TYPE_DATA_B = 3
TYPE_DATA_C = 4
TYPE_TWIDDLE_FWD = 5
TYPE_TWIDDLE_INV = 6
TYPE_COSET = 7
TYPE_H = 8
TYPE_STATUS = 9

INBOUND_TYPES = range(TYPE_JOB, TYPE_COSET + 1)
DATA_TYPES = (TYPE_DATA_A, TYPE_DATA_B, TYPE_DATA_C)
TABLE_TYPES = (TYPE_TWIDDLE_FWD, TYPE_TWIDDLE_INV, TYPE_COSET)

STATUS_BAD_HEADER = 1
STATUS_BAD_LENGTH = 2
STATUS_BAD_WORD = 3
STATUS_NO_JOB = 4
STATUS_REFUSED = 5

STATUS_NAMES = {
    STATUS_BAD_HEADER: "BAD_HEADER",
    STATUS_BAD_LENGTH: "BAD_LENGTH",
    STATUS_BAD_WORD: "BAD_WORD",
    STATUS_NO_JOB: "NO_JOB",
    STATUS_REFUSED: "REFUSED",
}


def _is_probable_prime(value, rounds=20):
    if value < 2:
        return False
    small_primes = [2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53, 59, 61, 67, 71]
    for prime in small_primes:
        if value % prime == 0:
            return value == prime
    odd = value - 1
    shift = 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    for base in small_primes[:rounds]:
        x = pow(base, odd, value)
        if x in (1, value - 1):
            continue
        for _ in range(shift - 1):
            x = x * x % value
            if x == value - 1:
                break
        else:
            return False
    return True


# FIELD CHECKS AT IMPORT

# 5 is a quadratic non-residue, so 5^((r-1)/2) = -1. Then w = 5^((r-1)/1024) has w^512 = -1 and
# order exactly 1024. If g*H met H, g itself would lie in H and g^1024 = 1, so (because 2^28
# divides r - 1) g^((r-1)/2) = (g^1024)^((r-1)/2048) = 1, a contradiction. Hence g^n != 1 for
# every n <= 1024, the coset is disjoint from H and the vanishing constant g^n - 1 is invertible.
assert MODULUS == MODULUS_DECIMAL
assert MODULUS.bit_length() == 254
assert 4 * MODULUS < MONTGOMERY_R
assert _is_probable_prime(MODULUS)
assert (MODULUS - 1) % (1 << TWO_ADICITY) == 0
assert ((MODULUS - 1) >> TWO_ADICITY) % 2 == 1
assert pow(GENERATOR, (MODULUS - 1) // 2, MODULUS) == MODULUS - 1

ROOT_OF_UNITY = pow(GENERATOR, (MODULUS - 1) // MAX_POINTS, MODULUS)
assert pow(ROOT_OF_UNITY, MAX_POINTS // 2, MODULUS) == MODULUS - 1
assert pow(ROOT_OF_UNITY, MAX_POINTS, MODULUS) == 1


# MONTGOMERY ARITHMETIC

def to_montgomery(value):
    return value % MODULUS * R_MOD % MODULUS


def from_montgomery(value):
    return value * R_INVERSE % MODULUS


def mont_mul(x, y):
    return x * y * R_INVERSE % MODULUS


def mod_add(x, y):
    total = x + y
    return total - MODULUS if total >= MODULUS else total


def mod_sub(x, y):
    difference = x - y
    return difference + MODULUS if difference < 0 else difference


def mont_mul_digit_serial(x, y, digit_bits=16):
    """Radix 2^D product as the multiplier forms it; returns (product, raw sum before correction)."""
    assert WORD_BITS % digit_bits == 0 and digit_bits <= TWO_ADICITY
    digit_mask = (1 << digit_bits) - 1
    odd_part = (MODULUS - 1) >> TWO_ADICITY
    accumulator = 0
    for step in range(WORD_BITS // digit_bits):
        digit = (y >> (step * digit_bits)) & digit_mask
        partial = accumulator + x * digit

        # -r^-1 = -1 (mod 2^D) because r = 1 (mod 2^28), so the quotient digit is -t mod 2^D
        quotient = (-partial) & digit_mask
        low_nonzero = 1 if partial & digit_mask else 0
        high_part = quotient * odd_part << (TWO_ADICITY - digit_bits)
        accumulator = (partial >> digit_bits) + low_nonzero + high_part
        assert accumulator == (partial + quotient * MODULUS) >> digit_bits

    raw = accumulator
    assert raw < 2 * MODULUS
    product = raw - MODULUS if raw >= MODULUS else raw
    return product, raw


# TABLES

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def forward_twiddles():
    return [to_montgomery(pow(ROOT_OF_UNITY, i, MODULUS)) for i in range(TWIDDLE_WORDS)]


def inverse_twiddles():
    inverse_root = pow(ROOT_OF_UNITY, -1, MODULUS)
    return [to_montgomery(pow(inverse_root, i, MODULUS)) for i in range(TWIDDLE_WORDS)]


def coset_table(log_n):
    points = 1 << log_n
    inverse_points = pow(points, -1, MODULUS)
    return [to_montgomery(pow(GENERATOR, j, MODULUS) * inverse_points) for j in range(points)]


def vanishing_inverse(log_n):
    """Z = 1/(g^n - 1) in Montgomery form, carried in the JOB packet."""
    points = 1 << log_n
    return to_montgomery(pow(pow(GENERATOR, points, MODULUS) - 1, -1, MODULUS))


# TRANSFORMS

def inverse_dif(values, inverse_table, log_n):
    """Gentleman-Sande, natural order in, bit-reversed out, no 1/n."""
    points = 1 << log_n
    half = points // 2
    while half >= 1:
        stride = TWIDDLE_WORDS // half
        for start in range(0, points, 2 * half):
            for j in range(half):
                u = values[start + j]
                v = values[start + j + half]
                values[start + j] = mod_add(u, v)
                values[start + j + half] = mont_mul(mod_sub(u, v), inverse_table[j * stride])
        half //= 2


def coset_scale(values, coset, log_n):
    """The word at address a holds coefficient bitrev(a) and is scaled by K[bitrev(a)]."""
    for address in range(1 << log_n):
        values[address] = mont_mul(values[address], coset[bit_reverse(address, log_n)])


def forward_dit(values, forward_table, log_n):
    """Cooley-Tukey, bit-reversed order in, natural out."""
    points = 1 << log_n
    half = 1
    while half < points:
        stride = TWIDDLE_WORDS // half
        for start in range(0, points, 2 * half):
            for j in range(half):
                u = values[start + j]
                product = mont_mul(values[start + j + half], forward_table[j * stride])
                values[start + j] = mod_add(u, product)
                values[start + j + half] = mod_sub(u, product)
        half *= 2


def compute_job(bank_a, bank_b, bank_c, z, forward_table, inverse_table, coset, log_n):
    """Runs every pass in place on the three banks, as the block does; bank A ends as H."""
    points = 1 << log_n
    for bank in (bank_a, bank_b, bank_c):
        inverse_dif(bank, inverse_table, log_n)
    for bank in (bank_a, bank_b, bank_c):
        coset_scale(bank, coset, log_n)
    for bank in (bank_a, bank_b, bank_c):
        forward_dit(bank, forward_table, log_n)
    for i in range(points):
        bank_a[i] = mod_sub(mont_mul(bank_a[i], bank_b[i]), bank_c[i])
    for i in range(points):
        bank_a[i] = mont_mul(bank_a[i], z)
    return bank_a[:points]


def quotient(values_a, values_b, values_c, log_n):
    """H for evaluations in Montgomery form, with the standard tables and Z."""
    return compute_job(list(values_a), list(values_b), list(values_c), vanishing_inverse(log_n),
                       forward_twiddles(), inverse_twiddles(), coset_table(log_n), log_n)


# PACKETS

def header_word(packet_type, log_n=0, code=0, cause_type=0, tag=0):
    fields = (cause_type & 0xF) << 12 | (code & 0xF) << 8 | (log_n & 0xF) << 4 | (packet_type & 0xF)
    return HEADER_BIT | (tag & TAG_MASK) << TAG_SHIFT | fields


def decode_header(word):
    return {
        "type": word & 0xF,
        "log_n": (word >> 4) & 0xF,
        "code": (word >> 8) & 0xF,
        "cause_type": (word >> 12) & 0xF,
        "tag": (word >> TAG_SHIFT) & TAG_MASK,
        "reserved": (word & ~HEADER_BIT & WORD_MASK) >> 24,
    }


def packet(header, body):
    words = [header] + list(body)
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def job_packet(log_n, z=None, tag=0):
    return packet(header_word(TYPE_JOB, log_n, tag=tag), [vanishing_inverse(log_n) if z is None else z])


def data_packet(packet_type, values):
    return packet(header_word(packet_type), values)


def twiddle_packets():
    return (packet(header_word(TYPE_TWIDDLE_FWD), forward_twiddles())
            + packet(header_word(TYPE_TWIDDLE_INV), inverse_twiddles()))


def coset_packet(log_n):
    return packet(header_word(TYPE_COSET, log_n), coset_table(log_n))


def status_word(code, cause_type, log_n, tag=0):
    return header_word(TYPE_STATUS, log_n, code, cause_type, tag)


def h_packet(log_n, values, tag=0):
    return packet(header_word(TYPE_H, log_n, tag=tag), values)


def split_packets(words):
    """Groups (tlast, data) words into packets; a header before tlast marks a truncated packet."""
    packets = []
    current = []
    for tlast, data in words:
        if data & HEADER_BIT and current:
            packets.append(("truncated", current))
            current = []
        current.append(data)
        if tlast:
            packets.append(("complete", current))
            current = []
    if current:
        packets.append(("truncated", current))
    return packets


def describe_outbound(words):
    lines = []
    for state, body in split_packets(words):
        fields = decode_header(body[0])
        if fields["type"] == TYPE_STATUS:
            name = STATUS_NAMES.get(fields["code"], str(fields["code"]))
            text = f"STATUS {name} cause {fields['cause_type']} log_n {fields['log_n']}"
        else:
            text = f"type {fields['type']} log_n {fields['log_n']} words {len(body) - 1} {state}"
        if fields["tag"]:
            text += f" tag {fields['tag']:02x}"
        lines.append(text)
    return lines


# STREAM IN PARSER AND JOB STATE

EXPECT_HEADER = "header"
DISCARD = "discard"
BODY = "body"


class Block:
    """Stream-level model: feed inbound words, collect outbound words in order."""

    def __init__(self):
        self.banks = {packet_type: [None] * MAX_POINTS for packet_type in DATA_TYPES}
        self.tables = {
            TYPE_TWIDDLE_FWD: [None] * TWIDDLE_WORDS,
            TYPE_TWIDDLE_INV: [None] * TWIDDLE_WORDS,
            TYPE_COSET: [None] * MAX_POINTS,
        }
        self.outbound = []
        self.core_reset()

    def core_reset(self):
        self.state = EXPECT_HEADER
        self.packet_type = 0
        self.packet_log_n = 0
        self.packet_tag = 0
        self.count = 0
        self.armed = False
        self.job_log_n = 0
        self.job_tag = 0
        self.job_z = None
        self.loaded = {packet_type: False for packet_type in DATA_TYPES}
        self.length = {packet_type: 0 for packet_type in DATA_TYPES}
        self.table_valid = {packet_type: False for packet_type in TABLE_TYPES}
        self.coset_log_n = None

    def _status(self, code, cause_type, log_n, tag=0):
        self.outbound.append((True, status_word(code, cause_type, log_n, tag)))

    def _clear_data(self):
        for packet_type in DATA_TYPES:
            self.loaded[packet_type] = False
            self.length[packet_type] = 0

    def _end_packet(self, tlast):
        self.state = EXPECT_HEADER if tlast else DISCARD

    def _header_valid(self, fields):
        if fields["type"] not in INBOUND_TYPES:
            return False
        if fields["reserved"] or fields["code"] or fields["cause_type"]:
            return False

        # Bits 23:16 are the TAG of a JOB header and stay reserved in every other type.
        if fields["tag"] and fields["type"] != TYPE_JOB:
            return False

        if fields["type"] in (TYPE_JOB, TYPE_COSET):
            return MIN_LOG_N <= fields["log_n"] <= MAX_LOG_N
        return fields["log_n"] == 0

    def _header(self, tlast, word):
        fields = decode_header(word)
        packet_type = fields["type"]
        self.packet_type = packet_type
        self.packet_log_n = fields["log_n"]
        self.packet_tag = fields["tag"]
        self.count = 0

        # The TYPE field clears its target even when the rest of the header is malformed. Clearing
        # can only lead to a refusal later, never to a computation on stale contents.
        if packet_type == TYPE_JOB:
            self.armed = False
            self._clear_data()
        elif packet_type in DATA_TYPES:
            self.loaded[packet_type] = False
            self.length[packet_type] = 0
        elif packet_type in TABLE_TYPES:
            self.table_valid[packet_type] = False

        if not self._header_valid(fields):
            self._status(STATUS_BAD_HEADER, packet_type, fields["log_n"])
            self._end_packet(tlast)
            return

        if packet_type in DATA_TYPES and not self.armed:
            self._status(STATUS_NO_JOB, packet_type, 0)
            self._end_packet(tlast)
            return

        if tlast:
            if packet_type in DATA_TYPES:
                self._data_done(packet_type)
            else:
                self._status(STATUS_BAD_LENGTH, packet_type, fields["log_n"])
            self.state = EXPECT_HEADER
            return

        self.state = BODY

    def _body(self, tlast, word):
        packet_type = self.packet_type
        if word & MARK_BITS:
            self._status(STATUS_BAD_WORD, packet_type, self.packet_log_n)
            self._end_packet(tlast)
            return

        index = self.count
        self.count += 1

        if packet_type == TYPE_JOB:
            if not tlast:
                self._status(STATUS_BAD_LENGTH, packet_type, self.packet_log_n)
                self.state = DISCARD
                return
            self.armed = True
            self.job_log_n = self.packet_log_n
            self.job_tag = self.packet_tag
            self.job_z = word
            self.state = EXPECT_HEADER
            return

        if packet_type in DATA_TYPES:
            limit = MAX_POINTS
        elif packet_type == TYPE_COSET:
            limit = 1 << self.packet_log_n
        else:
            limit = TWIDDLE_WORDS

        if index >= limit:
            self._status(STATUS_BAD_LENGTH, packet_type, self.packet_log_n)
            self._end_packet(tlast)
            return

        if packet_type in DATA_TYPES:
            self.banks[packet_type][index] = word
        else:
            self.tables[packet_type][index] = word

        if not tlast:
            return

        self.state = EXPECT_HEADER
        if packet_type in DATA_TYPES:
            self._data_done(packet_type)
        elif self.count == limit:
            self.table_valid[packet_type] = True
            if packet_type == TYPE_COSET:
                self.coset_log_n = self.packet_log_n
        else:
            self._status(STATUS_BAD_LENGTH, packet_type, self.packet_log_n)

    def _data_done(self, packet_type):
        self.loaded[packet_type] = True
        self.length[packet_type] = self.count
        if not all(self.loaded.values()):
            return

        points = 1 << self.job_log_n
        ready = (all(self.length[bank] == points for bank in DATA_TYPES)
                 and self.table_valid[TYPE_TWIDDLE_FWD]
                 and self.table_valid[TYPE_TWIDDLE_INV]
                 and self.table_valid[TYPE_COSET]
                 and self.coset_log_n == self.job_log_n)
        log_n = self.job_log_n
        tag = self.job_tag
        self.armed = False
        self._clear_data()
        if not ready:
            self._status(STATUS_REFUSED, TYPE_JOB, log_n, tag)
            return

        values = compute_job(self.banks[TYPE_DATA_A], self.banks[TYPE_DATA_B], self.banks[TYPE_DATA_C],
                             self.job_z, self.tables[TYPE_TWIDDLE_FWD], self.tables[TYPE_TWIDDLE_INV],
                             self.tables[TYPE_COSET], log_n)
        self.outbound.extend(h_packet(log_n, values, tag))

    def accept(self, tlast, word):
        """One inbound handshake; returns the outbound words it caused."""
        mark = len(self.outbound)
        if self.state == EXPECT_HEADER:
            if word & HEADER_BIT:
                self._header(tlast, word)
        elif self.state == DISCARD:
            if tlast:
                self.state = EXPECT_HEADER
        else:
            self._body(tlast, word)
        return self.outbound[mark:]


def run_stream(words):
    """Inbound (tlast, data) or (tlast, data, reset_before) words to outbound (tlast, data) words."""
    block = Block()
    for entry in words:
        tlast, data = entry[0], entry[1]
        if len(entry) > 2 and entry[2]:
            block.core_reset()
        block.accept(tlast, data)
    return block.outbound


# VECTOR FILES

# One line per word: a control digit, then the 256-bit word as 64 hex digits. Control bit 0 is
# tlast, bit 1 asks for a core reset before the word is presented, bit 3 marks the end of the file.
CONTROL_TLAST = 1
CONTROL_RESET = 2
CONTROL_END = 8


def write_vectors(path, comment, entries):
    lines = [f"// {comment}"]
    for entry in entries:
        control = CONTROL_TLAST if entry[0] else 0
        if len(entry) > 2 and entry[2]:
            control |= CONTROL_RESET
        lines.append(f"{control:x}{entry[1]:064x}")
    lines.append(f"{CONTROL_END:x}{0:064x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_vectors(path):
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        if len(line) != 65:
            raise ValueError(f"{path}:{number}: expected 65 hex digits, found {len(line)}")
        control = int(line[0], 16)
        if control & CONTROL_END:
            return entries
        entries.append((bool(control & CONTROL_TLAST), int(line[1:], 16), bool(control & CONTROL_RESET)))
    raise ValueError(f"{path}: no end marker")


# INDEPENDENT CHECK

def _solve_vandermonde(points, columns):
    """Coefficients c with sum_k c[k] x_i^k = y_i for each right-hand side, by elimination."""
    size = len(points)
    rows = []
    for i, x in enumerate(points):
        row = [pow(x, k, MODULUS) for k in range(size)]
        row += [column[i] for column in columns]
        rows.append(row)
    for pivot in range(size):
        found = next(i for i in range(pivot, size) if rows[i][pivot])
        rows[pivot], rows[found] = rows[found], rows[pivot]
        scale = pow(rows[pivot][pivot], -1, MODULUS)
        rows[pivot] = [value * scale % MODULUS for value in rows[pivot]]
        for i in range(size):
            if i != pivot and rows[i][pivot]:
                factor = rows[i][pivot]
                rows[i] = [(a - factor * b) % MODULUS for a, b in zip(rows[i], rows[pivot])]
    return [[rows[k][size + c] for k in range(size)] for c in range(len(columns))]


def _evaluate(coefficients, x):
    total = 0
    for coefficient in reversed(coefficients):
        total = (total * x + coefficient) % MODULUS
    return total


def direct_quotient(values_a, values_b, values_c, log_n):
    """H on g*H by interpolation and Horner evaluation, in plain integers."""
    points = 1 << log_n
    root = pow(ROOT_OF_UNITY, MAX_POINTS // points, MODULUS)
    domain = [pow(root, i, MODULUS) for i in range(points)]
    plain = [[from_montgomery(v) for v in values] for values in (values_a, values_b, values_c)]
    poly_a, poly_b, poly_c = _solve_vandermonde(domain, plain)
    vanishing = (pow(GENERATOR, points, MODULUS) - 1) % MODULUS
    inverse_vanishing = pow(vanishing, -1, MODULUS)
    result = []
    for i in range(points):
        x = GENERATOR * domain[i] % MODULUS
        value = _evaluate(poly_a, x) * _evaluate(poly_b, x) - _evaluate(poly_c, x)
        result.append(to_montgomery(value * inverse_vanishing))
    return result, (poly_a, poly_b, poly_c)


def direct_quotient_by_sums(values_a, values_b, values_c, log_n):
    """H on g*H from the interpolation sums c_k = (1/n) sum_i y_i w_n^-ik, for large n."""
    points = 1 << log_n
    root = pow(ROOT_OF_UNITY, MAX_POINTS // points, MODULUS)
    powers = [pow(root, k, MODULUS) for k in range(points)]
    inverse_points = pow(points, -1, MODULUS)
    polynomials = []
    for values in (values_a, values_b, values_c):
        plain = [from_montgomery(v) for v in values]
        coefficients = []
        for k in range(points):
            total = sum(y * powers[(-i * k) % points] for i, y in enumerate(plain))
            coefficients.append(total * inverse_points % MODULUS)
        polynomials.append(coefficients)
    inverse_vanishing = pow(pow(GENERATOR, points, MODULUS) - 1, -1, MODULUS)
    result = []
    for i in range(points):
        x = GENERATOR * powers[i] % MODULUS
        poly_a, poly_b, poly_c = (_evaluate(p, x) for p in polynomials)
        result.append(to_montgomery((poly_a * poly_b - poly_c) * inverse_vanishing))
    return result


def _poly_mul(left, right):
    result = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        if a:
            for j, b in enumerate(right):
                result[i + j] = (result[i + j] + a * b) % MODULUS
    return result


# SELF-TEST

def random_elements(generator, count):
    return [to_montgomery(generator.randrange(MODULUS)) for _ in range(count)]


def self_test():
    generator = random.Random(0x7042)
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))
        print(f"{'pass' if condition else 'FAIL'}  {name}")

    # MULTIPLIER
    edges = [0, 1, MODULUS - 1, R_MOD, to_montgomery(1), MODULUS - 2, (1 << 253) - 1]
    operands = [(x, y) for x in edges for y in edges]
    operands += [(generator.randrange(MODULUS), generator.randrange(MODULUS)) for _ in range(2000)]
    for digit_bits in (8, 16):
        good = all(mont_mul_digit_serial(x, y, digit_bits)[0] == mont_mul(x, y) for x, y in operands)
        check(f"digit-serial product at D = {digit_bits} ({len(operands)} operand pairs)", good)
    check("Montgomery round trip", all(from_montgomery(to_montgomery(x)) == x % MODULUS
                                       for x in [0, 1, MODULUS - 1, 12345, 1 << 200]))

    # TABLES
    forward = forward_twiddles()
    inverse = inverse_twiddles()
    one = to_montgomery(1)
    check("w^i * w^-i = 1 for every twiddle", all(mont_mul(a, b) == one for a, b in zip(forward, inverse)))
    check("w^512 = -1", from_montgomery(mont_mul(forward[TWIDDLE_WORDS - 1], forward[1])) == MODULUS - 1)
    for log_n in range(MIN_LOG_N, MAX_LOG_N + 1):
        points = 1 << log_n
        z = from_montgomery(vanishing_inverse(log_n))
        good = z * (pow(GENERATOR, points, MODULUS) - 1) % MODULUS == 1
        first = from_montgomery(coset_table(log_n)[1]) * points % MODULUS == GENERATOR
        check(f"Z and coset table at n = {points}", good and first)
    check("no word of any table has bit 255 or 254 set",
          all(word >> 254 == 0 for word in forward + inverse + coset_table(MAX_LOG_N)))

    # JOB AGAINST DIRECT EVALUATION
    for log_n in (MIN_LOG_N, 7):
        points = 1 << log_n
        values_a = random_elements(generator, points)
        values_b = random_elements(generator, points)
        values_c = random_elements(generator, points)
        expected, _ = direct_quotient(values_a, values_b, values_c, log_n)
        check(f"job at n = {points} against interpolation and evaluation on the coset",
              quotient(values_a, values_b, values_c, log_n) == expected)

    for log_n in (8, MAX_LOG_N):
        points = 1 << log_n
        values_a = random_elements(generator, points)
        values_b = random_elements(generator, points)
        values_c = random_elements(generator, points)
        check(f"job at n = {points} against interpolation sums and evaluation on the coset",
              quotient(values_a, values_b, values_c, log_n)
              == direct_quotient_by_sums(values_a, values_b, values_c, log_n))

    # GROTH16 IDENTITY ON A SATISFIED WITNESS
    log_n = MIN_LOG_N
    points = 1 << log_n
    values_a = random_elements(generator, points)
    values_b = random_elements(generator, points)
    values_c = [mont_mul(a, b) for a, b in zip(values_a, values_b)]
    values_h = quotient(values_a, values_b, values_c, log_n)
    coset_points = [GENERATOR * pow(ROOT_OF_UNITY, i * (MAX_POINTS // points), MODULUS) % MODULUS
                    for i in range(points)]
    poly_h = _solve_vandermonde(coset_points, [[from_montgomery(v) for v in values_h]])[0]
    _, (poly_a, poly_b, poly_c) = direct_quotient(values_a, values_b, values_c, log_n)
    lhs = _poly_mul(poly_a, poly_b)
    for k, coefficient in enumerate(poly_c):
        lhs[k] = (lhs[k] - coefficient) % MODULUS
    rhs = _poly_mul(poly_h, [MODULUS - 1] + [0] * (points - 1) + [1])
    check("satisfied witness: deg H <= n - 2", poly_h[points - 1] == 0)
    check("satisfied witness: H(x)(x^n - 1) = A(x)B(x) - C(x)",
          lhs == rhs[:len(lhs)] and not any(rhs[len(lhs):]))

    # PARSER
    check("header encode and decode", decode_header(status_word(STATUS_REFUSED, TYPE_JOB, 6))
          == {"type": TYPE_STATUS, "log_n": 6, "code": STATUS_REFUSED, "cause_type": TYPE_JOB, "tag": 0,
              "reserved": 0})
    check("header tag in bits 23:16", header_word(TYPE_H, 7, tag=0xA5) == HEADER_BIT | 0xA5 << 16 | 7 << 4 | TYPE_H
          and decode_header(header_word(TYPE_JOB, 6, tag=0xFF) | 1 << 24)
          == {"type": TYPE_JOB, "log_n": 6, "code": 0, "cause_type": 0, "tag": 0xFF, "reserved": 1})
    values_a = random_elements(generator, points)
    values_b = random_elements(generator, points)
    values_c = random_elements(generator, points)
    tables = twiddle_packets() + coset_packet(log_n)
    stream = (tables + job_packet(log_n) + data_packet(TYPE_DATA_A, values_a)
              + data_packet(TYPE_DATA_B, values_b) + data_packet(TYPE_DATA_C, values_c))
    check("parser: good job gives its H packet",
          run_stream(stream) == h_packet(log_n, quotient(values_a, values_b, values_c, log_n)))
    stale = stream + job_packet(log_n) + data_packet(TYPE_DATA_C, values_c) + [(True, 1 << 255)]
    check("parser: job without fresh A and B does not start",
          describe_outbound(run_stream(stale))[1:] == ["STATUS BAD_HEADER cause 0 log_n 0"])
    noisy = [(False, 5), (True, 7 << 4 | 7)] + stream
    check("parser: words before the first header are discarded", run_stream(noisy) == run_stream(stream))
    check("parser: NO_JOB without an armed job",
          describe_outbound(run_stream(data_packet(TYPE_DATA_A, values_a)))
          == ["STATUS NO_JOB cause 2 log_n 0"])
    short = list(tables[:TWIDDLE_WORDS])
    short[-1] = (True, short[-1][1])
    check("parser: short twiddle packet",
          describe_outbound(run_stream(short)) == ["STATUS BAD_LENGTH cause 5 log_n 0"])

    # JOB TAG
    data = (data_packet(TYPE_DATA_A, values_a) + data_packet(TYPE_DATA_B, values_b)
            + data_packet(TYPE_DATA_C, values_c))
    values_h = quotient(values_a, values_b, values_c, log_n)
    tagged = tables + job_packet(log_n, tag=0x00) + data + job_packet(log_n, tag=0xFF) + data
    check("tag: each H header carries the TAG of its own job",
          run_stream(tagged) == h_packet(log_n, values_h, 0x00) + h_packet(log_n, values_h, 0xFF))
    rearmed = (tables + job_packet(log_n, tag=0x3C) + data_packet(TYPE_DATA_A, values_a)
               + job_packet(log_n, tag=0xC3) + data)
    check("tag: a job armed again takes the new TAG", run_stream(rearmed) == h_packet(log_n, values_h, 0xC3))
    refused = (tables + job_packet(log_n, tag=0xA5) + data_packet(TYPE_DATA_A, values_a)
               + data_packet(TYPE_DATA_B, values_b[:40]) + data_packet(TYPE_DATA_C, values_c))
    check("tag: REFUSED carries the TAG of the refused job",
          run_stream(refused) == [(True, status_word(STATUS_REFUSED, TYPE_JOB, log_n, 0xA5))])

    z = vanishing_inverse(log_n)
    others = ([(True, header_word(TYPE_JOB, log_n, tag=0x7E))]
              + packet(header_word(TYPE_JOB, 5, tag=0x7E), [z])
              + packet(header_word(TYPE_JOB, log_n, tag=0x7E) | 1 << 24, [z])
              + packet(header_word(TYPE_JOB, log_n, tag=0x7E) | 1 << 8, [z])
              + packet(header_word(TYPE_JOB, log_n, tag=0x7E), [z | 1 << 254])
              + data_packet(TYPE_DATA_A, values_a))
    check("tag: every other status has 0 in bits 23:16",
          describe_outbound(run_stream(others))
          == ["STATUS BAD_LENGTH cause 1 log_n 6", "STATUS BAD_HEADER cause 1 log_n 5", "STATUS BAD_HEADER cause 1 log_n 6",
              "STATUS BAD_HEADER cause 1 log_n 6", "STATUS BAD_WORD cause 1 log_n 6", "STATUS NO_JOB cause 2 log_n 0"])

    # Every bit of 23:16 alone on every other inbound type, with a job armed, then a refusal
    # because the table headers left the tables invalid.
    reserved = tables + job_packet(log_n, tag=0x81)
    expected = []
    for packet_type in DATA_TYPES + TABLE_TYPES:
        header_log_n = log_n if packet_type == TYPE_COSET else 0
        for bit in range(TAG_SHIFT, TAG_SHIFT + 8):
            reserved += packet(header_word(packet_type, header_log_n) | 1 << bit, values_a[:2])
            expected.append((True, status_word(STATUS_BAD_HEADER, packet_type, header_log_n)))
    reserved += data
    expected.append((True, status_word(STATUS_REFUSED, TYPE_JOB, log_n, 0x81)))
    check("tag: bits 23:16 of any other inbound header give BAD_HEADER", run_stream(reserved) == expected)

    failed = [name for name, good in results if not good]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return not failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="TORUN-NTT reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--constants", action="store_true", help="print r, w and Z for every n")
    parser.add_argument("--stream", type=pathlib.Path, help="inbound vector file to run")
    parser.add_argument("--output", type=pathlib.Path, help="where to write the outbound vectors")
    arguments = parser.parse_args(argv)

    if arguments.stream:
        outbound = run_stream(read_vectors(arguments.stream))
        if arguments.output:
            write_vectors(arguments.output, f"reference model output for {arguments.stream.name}", outbound)
        for line in describe_outbound(outbound):
            print(line)
        return 0

    if arguments.constants:
        print(f"r     {MODULUS:064x}")
        print(f"R     {R_MOD:064x}")
        print(f"w     {ROOT_OF_UNITY:064x}")
        print(f"w_m   {to_montgomery(ROOT_OF_UNITY):064x}")
        for log_n in range(MIN_LOG_N, MAX_LOG_N + 1):
            print(f"Z{log_n:<4} {vanishing_inverse(log_n):064x}")
    if arguments.self_test or not arguments.constants:
        return 0 if self_test() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
