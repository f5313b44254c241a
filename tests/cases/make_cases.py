#!/usr/bin/env python3
import argparse
import tempfile
import pathlib
import random
import sys

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASE_DIRECTORY.parents[1]))

from model import torun_model as model  # noqa: E402

GENERATOR_NAME = "tests/cases/make_cases.py"


class Case:
    def __init__(self, name):
        self.name = name
        self.random = random.Random(name)
        self.inbound = []
        self.expected = []
        self.reset_pending = False

    # INBOUND WORDS
    def word(self, tlast, data):
        self.inbound.append((tlast, data, self.reset_pending))
        self.reset_pending = False

    def words(self, entries):
        for tlast, data in entries:
            self.word(tlast, data)

    def core_reset(self):
        self.reset_pending = True

    def packet(self, header, body):
        self.words(model.packet(header, body))

    def tables(self, log_n):
        self.words(model.twiddle_packets())
        self.words(model.coset_packet(log_n))

    def job(self, log_n, tag=0):
        self.words(model.job_packet(log_n, tag=tag))

    def values(self, count):
        return model.random_elements(self.random, count)

    def data(self, packet_type, values):
        self.words(model.data_packet(packet_type, values))

    def full_job(self, log_n, tag=0):
        points = 1 << log_n
        values = [self.values(points) for _ in range(3)]
        self.job(log_n, tag)
        for packet_type, bank in zip(model.DATA_TYPES, values):
            self.data(packet_type, bank)
        return values

    # EXPECTED OUTCOMES
    def expect_h(self, log_n, values, tag=0):
        result = model.quotient(*values, log_n)
        if result != model.direct_quotient_by_sums(*values, log_n):
            raise RuntimeError(f"{self.name}: transform result differs from direct evaluation")
        self.expected.extend(model.h_packet(log_n, result, tag))

    def expect_status(self, code, cause_type, log_n=0, tag=0):
        self.expected.append((True, model.status_word(code, cause_type, log_n, tag)))


def header(packet_type, log_n=0, extra=0):
    return model.header_word(packet_type, log_n) | extra


# CASES

def case_job64():
    case = Case("job64")
    case.tables(6)
    case.expect_h(6, case.full_job(6))
    return case


def case_job128():
    case = Case("job128")
    case.tables(7)
    case.expect_h(7, case.full_job(7))
    return case


def case_job1024():
    case = Case("job1024")
    case.tables(10)
    case.expect_h(10, case.full_job(10))
    return case


def case_workload64():
    case = Case("workload64")
    case.tables(6)
    for _ in range(4):
        case.expect_h(6, case.full_job(6))
    return case


def case_during_compute():
    case = Case("during_compute")
    case.tables(6)
    first = case.full_job(6)

    # coset reload, bad header and a second job, all sent while the first job computes
    case.words(model.coset_packet(6))
    case.word(True, header(0xF))
    second = case.full_job(6)

    case.expect_h(6, first)
    case.expect_status(model.STATUS_BAD_HEADER, 0xF)
    case.expect_h(6, second)
    return case


def case_bad_header():
    case = Case("bad_header")
    status = model.STATUS_BAD_HEADER

    # unknown types
    case.word(True, header(0))
    case.expect_status(status, 0)
    case.packet(header(0xB), [header(model.TYPE_JOB, 6), model.vanishing_inverse(6)])
    case.expect_status(status, 0xB)
    case.packet(header(model.TYPE_H, 6), case.values(3))
    case.expect_status(status, model.TYPE_H, 6)
    case.word(True, header(model.TYPE_STATUS))
    case.expect_status(status, model.TYPE_STATUS)

    # the JOB-like word above was discarded, so no job is armed
    case.data(model.TYPE_DATA_A, case.values(4))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)

    # reserved bits
    case.packet(header(model.TYPE_DATA_A, extra=1 << 16), case.values(2))
    case.expect_status(status, model.TYPE_DATA_A)
    case.packet(header(model.TYPE_TWIDDLE_FWD, extra=1 << 254), case.values(2))
    case.expect_status(status, model.TYPE_TWIDDLE_FWD)
    case.packet(header(model.TYPE_COSET, 6, extra=1 << 8), case.values(2))
    case.expect_status(status, model.TYPE_COSET, 6)
    case.word(True, header(model.TYPE_JOB, 6, extra=1 << 12))
    case.expect_status(status, model.TYPE_JOB, 6)
    case.packet(header(model.TYPE_DATA_C, extra=1 << 200), case.values(1))
    case.expect_status(status, model.TYPE_DATA_C)

    # LOG_N out of range
    for packet_type, log_n in [(model.TYPE_JOB, 5), (model.TYPE_JOB, 11), (model.TYPE_COSET, 0),
                               (model.TYPE_COSET, 15), (model.TYPE_DATA_B, 6), (model.TYPE_TWIDDLE_INV, 1)]:
        case.packet(header(packet_type, log_n), case.values(2))
        case.expect_status(status, packet_type, log_n)

    # recovery
    case.tables(6)
    case.expect_h(6, case.full_job(6))
    return case


def case_header_effects():
    case = Case("header_effects")
    case.tables(6)

    # a malformed JOB header disarms the armed job
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(64))
    case.packet(header(model.TYPE_JOB, 11), [model.vanishing_inverse(6)])
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 11)
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_C)

    # a malformed COSET header invalidates the coset table
    case.packet(header(model.TYPE_COSET, 6, extra=1 << 100), model.coset_table(6))
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_COSET, 6)
    case.full_job(6)
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    case.words(model.coset_packet(6))
    case.expect_h(6, case.full_job(6))
    return case


def case_bad_length():
    case = Case("bad_length")
    status = model.STATUS_BAD_LENGTH

    # JOB without Z, and JOB with a third word
    case.word(True, header(model.TYPE_JOB, 6))
    case.expect_status(status, model.TYPE_JOB, 6)
    case.packet(header(model.TYPE_JOB, 6), [model.vanishing_inverse(6), model.vanishing_inverse(6)])
    case.expect_status(status, model.TYPE_JOB, 6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)

    # twiddle tables short, long and empty
    forward = model.forward_twiddles()
    inverse = model.inverse_twiddles()
    case.packet(header(model.TYPE_TWIDDLE_FWD), forward[:511])
    case.expect_status(status, model.TYPE_TWIDDLE_FWD)
    case.packet(header(model.TYPE_TWIDDLE_INV), inverse + inverse[:2])
    case.expect_status(status, model.TYPE_TWIDDLE_INV)
    case.word(True, header(model.TYPE_TWIDDLE_FWD))
    case.expect_status(status, model.TYPE_TWIDDLE_FWD)

    # coset tables of the wrong length for their LOG_N
    case.packet(header(model.TYPE_COSET, 6), model.coset_table(7)[:65])
    case.expect_status(status, model.TYPE_COSET, 6)
    case.packet(header(model.TYPE_COSET, 7), model.coset_table(6))
    case.expect_status(status, model.TYPE_COSET, 7)

    # no table is valid, so the job is refused
    case.full_job(6)
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    # data over 1,024 words leaves its bank not loaded
    case.tables(6)
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    case.data(model.TYPE_DATA_A, values[0] + case.values(1026 - 64))
    case.expect_status(status, model.TYPE_DATA_A)
    case.data(model.TYPE_DATA_B, values[1])
    case.data(model.TYPE_DATA_C, values[2])
    case.data(model.TYPE_DATA_A, values[0])
    case.expect_h(6, values)
    return case


def case_refused():
    case = Case("refused")
    status = model.STATUS_REFUSED
    case.tables(6)

    # short and long data packets
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(63))
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(status, model.TYPE_JOB, 6)
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(65))
    case.data(model.TYPE_DATA_B, case.values(64))
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(status, model.TYPE_JOB, 6)

    # coset table loaded for another size
    case.words(model.coset_packet(7))
    case.full_job(6)
    case.expect_status(status, model.TYPE_JOB, 6)
    case.expect_h(7, case.full_job(7))

    # empty data packet records length 0
    case.words(model.coset_packet(6))
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, [])
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(status, model.TYPE_JOB, 6)

    case.expect_h(6, case.full_job(6))
    return case


def case_bad_word():
    case = Case("bad_word")
    status = model.STATUS_BAD_WORD
    case.tables(6)

    # Z with bit 254 set leaves no job armed
    case.packet(header(model.TYPE_JOB, 6), [model.vanishing_inverse(6) | 1 << 254])
    case.expect_status(status, model.TYPE_JOB, 6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)

    # bit 255 inside B (a word that would decode as a table header), bit 254 on the last word of C
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    case.data(model.TYPE_DATA_A, values[0])
    broken = list(values[1])
    broken[10] = header(model.TYPE_TWIDDLE_FWD)
    case.data(model.TYPE_DATA_B, broken)
    case.expect_status(status, model.TYPE_DATA_B)
    broken = list(values[2])
    broken[63] |= 1 << 254
    case.data(model.TYPE_DATA_C, broken)
    case.expect_status(status, model.TYPE_DATA_C)
    case.data(model.TYPE_DATA_C, values[2])
    case.data(model.TYPE_DATA_B, values[1])
    case.expect_h(6, values)

    # a bad twiddle word leaves the table invalid
    broken = model.inverse_twiddles()
    broken[100] |= 1 << 254
    case.packet(header(model.TYPE_TWIDDLE_INV), broken)
    case.expect_status(status, model.TYPE_TWIDDLE_INV)
    case.full_job(6)
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    # a bad coset word likewise
    case.packet(header(model.TYPE_TWIDDLE_INV), model.inverse_twiddles())
    broken = model.coset_table(6)
    broken[0] |= 1 << 255
    case.packet(header(model.TYPE_COSET, 6), broken)
    case.expect_status(status, model.TYPE_COSET, 6)
    case.full_job(6)
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    case.words(model.coset_packet(6))
    case.expect_h(6, case.full_job(6))
    return case


def case_stale_data():
    case = Case("stale_data")
    case.tables(6)
    case.expect_h(6, case.full_job(6))

    # the started job is no longer armed
    case.data(model.TYPE_DATA_A, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)

    # a new job with only C fresh must wait for fresh A and B
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    case.data(model.TYPE_DATA_C, values[2])
    case.word(True, header(0xE))
    case.expect_status(model.STATUS_BAD_HEADER, 0xE)
    case.data(model.TYPE_DATA_A, values[0])
    case.data(model.TYPE_DATA_B, values[1])
    case.expect_h(6, values)
    return case


def case_no_job():
    case = Case("no_job")
    case.data(model.TYPE_DATA_A, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)
    case.word(True, header(model.TYPE_DATA_B))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_B)
    case.tables(6)
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_C)
    case.expect_h(6, case.full_job(6))
    case.data(model.TYPE_DATA_A, case.values(64))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)
    return case


def case_refused_lengths():
    case = Case("refused_lengths")
    case.tables(6)

    # job 1 is refused on B = 40
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(40))
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    # job 2 must not start on a C left over from job 1
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, values[1])
    case.packet(header(model.TYPE_DATA_C, extra=1 << 128), case.values(64))
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_DATA_C)
    case.data(model.TYPE_DATA_A, values[0])
    case.data(model.TYPE_DATA_C, values[2])
    case.expect_h(6, values)
    return case


def case_reload():
    case = Case("reload")
    case.tables(6)

    # table loads while a job is armed, and a repeated A
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(40))
    case.words(model.coset_packet(6))
    case.words(model.twiddle_packets()[:513])
    case.data(model.TYPE_DATA_B, values[1])
    case.data(model.TYPE_DATA_A, values[0])
    case.data(model.TYPE_DATA_C, values[2])
    case.expect_h(6, values)
    return case


def case_reset_mid_packet():
    case = Case("reset_mid_packet")
    case.tables(6)

    # reset inside C, whose remaining words look like headers without bit 255
    case.job(6)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(64))
    body = case.values(64)
    body[30] = model.TYPE_TWIDDLE_FWD
    body[31] = model.TYPE_COSET | 6 << 4
    body[40] = model.TYPE_JOB | 6 << 4
    entries = model.data_packet(model.TYPE_DATA_C, body)
    case.words(entries[:21])
    case.core_reset()
    case.words(entries[21:])

    # the reset cleared the tables
    case.full_job(6)
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6)

    # reset inside a twiddle load
    twiddles = model.twiddle_packets()
    case.words(twiddles[:300])
    case.core_reset()
    case.words(twiddles[300:513])
    case.tables(6)
    case.expect_h(6, case.full_job(6))
    return case


def case_edge_values():
    case = Case("edge_values")
    case.tables(6)

    # C all zero and A one repeated word, so many products have a zero multiplicand
    one = model.to_montgomery(1)
    minus_one = model.to_montgomery(model.MODULUS - 1)
    edges = [0, one, minus_one, model.MODULUS - 1]
    values = [
        [case.values(1)[0]] * 64,
        edges * 4 + case.values(48),
        [0] * 64,
    ]
    case.job(6)
    for packet_type, bank in zip(model.DATA_TYPES, values):
        case.data(packet_type, bank)
    case.expect_h(6, values)
    return case


# Products whose unreduced sum acc lies within a short distance of r, below it (result r - d) or
# at or above it (result d), so the carry that decides acc >= r runs through most columns of the
# final correction. The pointwise step gets them in both of its products.
NEAR_DISTANCE_BITS = [1, 12, 24, 40, 56, 60, 61, 62, 100, 128, 131, 132, 132, 133, 148, 150]


def coset_to_domain(values, log_n):
    """Domain evaluations of the polynomial of degree below n that takes the values on the coset."""
    points = 1 << log_n
    root = pow(model.ROOT_OF_UNITY, model.MAX_POINTS // points, model.MODULUS)
    inverse_root = pow(root, -1, model.MODULUS)
    inverse_points = pow(points, -1, model.MODULUS)
    inverse_generator = pow(model.GENERATOR, -1, model.MODULUS)
    plain = [model.from_montgomery(value) for value in values]
    coefficients = []
    for j in range(points):
        total = sum(y * pow(inverse_root, i * j, model.MODULUS) for i, y in enumerate(plain))
        coefficients.append(total * inverse_points * pow(inverse_generator, j, model.MODULUS) % model.MODULUS)
    return [model.to_montgomery(sum(c * pow(root, j * k, model.MODULUS) for j, c in enumerate(coefficients)))
            for k in range(points)]


def near_distance(generator, index):
    bits = NEAR_DISTANCE_BITS[index % len(NEAR_DISTANCE_BITS)]
    return generator.randrange(1 << (bits - 1), 1 << bits) if bits > 1 else 1


def near_multiplicand(product, multiplier):
    """x with x * multiplier * 2^-256 = product (mod r)."""
    return product * model.MONTGOMERY_R * pow(multiplier, -1, model.MODULUS) % model.MODULUS


def near_modulus_pair(generator, index, above, multiplier=None):
    """Operands whose product has acc = r - d (above False) or acc = r + d (above True)."""
    for _ in range(100000):
        distance = near_distance(generator, index)
        product = distance if above else model.MODULUS - distance
        y = multiplier if multiplier is not None else generator.randrange(1, model.MODULUS)
        x = near_multiplicand(product, y)
        result, raw = model.mont_mul_digit_serial(x, y)
        assert result == product
        if raw == (model.MODULUS + distance if above else model.MODULUS - distance):
            return x, y, product
    raise RuntimeError("no operands found for a product near r")


def case_near_modulus():
    case = Case("near_modulus")
    case.tables(6)
    z = model.vanishing_inverse(6)
    coset_a, coset_b, coset_c, targets = [], [], [], []
    for index in range(64):
        scaled, _, target = near_modulus_pair(case.random, index // 2, index // 2 % 2 == 1, z)
        a, b, product = near_modulus_pair(case.random, index // 2 + 3, index % 2 == 1)
        coset_a.append(a)
        coset_b.append(b)
        coset_c.append(model.mod_sub(product, scaled))
        targets.append(target)
    values = [coset_to_domain(coset, 6) for coset in (coset_a, coset_b, coset_c)]
    case.job(6)
    for packet_type, bank in zip(model.DATA_TYPES, values):
        case.data(packet_type, bank)
    if model.quotient(*values, 6) != targets:
        raise RuntimeError("near_modulus: H differs from the products aimed at")
    case.expect_h(6, values)
    return case


def case_stray_words():
    case = Case("stray_words")
    case.tables(6)

    # Words with bit 255 clear while a header is expected are dropped, even when the rest of
    # the word reads as a good header. The COSET look-alikes carry a LOG_N other than the job's.
    case.word(True, model.TYPE_COSET | 10 << 4)
    case.word(False, model.TYPE_TWIDDLE_FWD)

    # good COSET headers inside packets, in a discarded rest, as Z and as a data word
    case.packet(header(0xF), [header(model.TYPE_COSET, 10), case.values(1)[0], header(model.TYPE_COSET, 9)])
    case.expect_status(model.STATUS_BAD_HEADER, 0xF)
    case.packet(header(model.TYPE_JOB, 6), [header(model.TYPE_COSET, 7)])
    case.expect_status(model.STATUS_BAD_WORD, model.TYPE_JOB, 6)
    values = [case.values(64) for _ in range(3)]
    case.job(6)
    broken = list(values[0])
    broken[5] = header(model.TYPE_COSET, 8)
    broken[9] = header(model.TYPE_COSET, 10)
    case.data(model.TYPE_DATA_A, broken)
    case.expect_status(model.STATUS_BAD_WORD, model.TYPE_DATA_A)

    case.word(False, model.TYPE_DATA_A)
    case.data(model.TYPE_DATA_A, values[0])
    case.word(True, model.TYPE_COSET | 7 << 4)
    case.word(True, model.TYPE_JOB | 6 << 4)
    case.data(model.TYPE_DATA_B, values[1])
    case.word(False, model.TYPE_COSET | 8 << 4)
    case.data(model.TYPE_DATA_C, values[2])
    case.expect_h(6, values)
    return case


# JOB TAG

def case_tags():
    case = Case("tags")
    case.tables(6)

    # TAG 0x00, then 0xFF on the job sent right behind it
    case.expect_h(6, case.full_job(6, 0x00), 0x00)
    case.expect_h(6, case.full_job(6, 0xFF), 0xFF)

    # a job armed again takes the TAG of its new JOB header
    values = [case.values(64) for _ in range(3)]
    case.job(6, 0x3C)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.job(6, 0xC3)
    for packet_type, bank in zip(model.DATA_TYPES, values):
        case.data(packet_type, bank)
    case.expect_h(6, values, 0xC3)

    # a refused job, B short
    case.job(6, 0xA5)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(40))
    case.data(model.TYPE_DATA_C, case.values(64))
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6, 0xA5)

    # JOB headers with a TAG whose packets fail, each status with 0 in bits 23:16
    z = model.vanishing_inverse(6)
    job_header = header(model.TYPE_JOB, 6, 0x7E << 16)
    case.word(True, job_header)
    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6)
    case.packet(header(model.TYPE_JOB, 5, 0x7E << 16), [z])
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 5)
    case.packet(job_header | 1 << 24, [z])
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 6)
    case.packet(job_header | 1 << 15, [z])
    case.expect_status(model.STATUS_BAD_HEADER, model.TYPE_JOB, 6)
    case.packet(job_header, [z | 1 << 254])
    case.expect_status(model.STATUS_BAD_WORD, model.TYPE_JOB, 6)
    case.packet(job_header, [z, z])
    case.expect_status(model.STATUS_BAD_LENGTH, model.TYPE_JOB, 6)
    case.data(model.TYPE_DATA_A, case.values(4))
    case.expect_status(model.STATUS_NO_JOB, model.TYPE_DATA_A)

    case.expect_h(6, case.full_job(6, 0x5A), 0x5A)
    return case


def case_tag_reserved():
    case = Case("tag_reserved")
    case.tables(6)
    case.job(6, 0x81)

    # each bit of 23:16 alone, on every inbound type but JOB
    for packet_type in model.DATA_TYPES + model.TABLE_TYPES:
        log_n = 6 if packet_type == model.TYPE_COSET else 0
        for bit in range(16, 24):
            case.packet(header(packet_type, log_n, 1 << bit), case.values(2))
            case.expect_status(model.STATUS_BAD_HEADER, packet_type, log_n)

    # the malformed table headers left every table invalid, so the armed job is refused
    for packet_type in model.DATA_TYPES:
        case.data(packet_type, case.values(64))
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6, 0x81)
    return case


def case_tag_held():
    case = Case("tag_held")
    case.tables(6)
    case.job(6, 0x96)
    case.data(model.TYPE_DATA_A, case.values(64))
    case.data(model.TYPE_DATA_B, case.values(64))
    case.data(model.TYPE_DATA_C, case.values(63))
    case.expect_status(model.STATUS_REFUSED, model.TYPE_JOB, 6, 0x96)
    case.expect_h(6, case.full_job(6, 0x69), 0x69)
    return case


CASES = [
    case_job64,
    case_job128,
    case_job1024,
    case_workload64,
    case_during_compute,
    case_bad_header,
    case_header_effects,
    case_bad_length,
    case_refused,
    case_bad_word,
    case_stale_data,
    case_no_job,
    case_refused_lengths,
    case_reload,
    case_reset_mid_packet,
    case_edge_values,
    case_stray_words,
    case_near_modulus,
    case_tags,
    case_tag_reserved,
    case_tag_held,
]


# FILE WRITER

def write_vectors(path, name, direction, entries):
    comment = (f"generated by {GENERATOR_NAME} from the reference model, case {name}, {direction}, "
               f"{len(entries)} words")
    model.write_vectors(path, comment, entries)
    if model.read_vectors(path) != [(entry[0], entry[1], len(entry) > 2 and entry[2]) for entry in entries]:
        raise RuntimeError(f"{path} does not read back")


def build(case, directory):
    outbound = model.run_stream(case.inbound)
    if outbound != case.expected:
        print(f"{case.name}: model output differs from the expected outcome")
        print("  model:    " + "; ".join(model.describe_outbound(outbound)))
        print("  expected: " + "; ".join(model.describe_outbound(case.expected)))
        return False
    write_vectors(directory / f"{case.name}.in.hex", case.name, "inbound", case.inbound)
    write_vectors(directory / f"{case.name}.out.hex", case.name, "outbound", outbound)
    summary = ", ".join(model.describe_outbound(outbound))
    print(f"{case.name}: {len(case.inbound)} in, {len(outbound)} out: {summary}")
    return True


def main():
    parser = argparse.ArgumentParser(description="write the stream vectors of every case")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", type=pathlib.Path, default=CASE_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="write into a scratch folder and compare with the committed files")
    arguments = parser.parse_args()
    committed = arguments.directory
    if arguments.check:
        scratch = tempfile.TemporaryDirectory()
        arguments.directory = pathlib.Path(scratch.name)

    selected = [function for function in CASES
                if not arguments.names or function.__name__[len("case_"):] in arguments.names]
    if not selected:
        print("no case matches")
        return 1
    good = all([build(function(), arguments.directory) for function in selected])
    if arguments.check:
        for written in sorted(arguments.directory.iterdir()):
            kept = committed / written.name
            if not kept.exists() or kept.read_bytes() != written.read_bytes():
                print(f"{kept} differs from what the model writes now")
                good = False
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
