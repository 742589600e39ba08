"""Reference model tests"""

import contextlib
import io
import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vnm_model as vnm
from vnm_model import RX, TX, VnmModel


def progress(text):
    print(f"    {text}", flush=True)


def index_bits(table, way, difference):
    """Low ten CRC bits of a key difference under a zero seed."""
    return vnm.way_crc(table, way, 0, difference) & 0x3FF


def collision_basis(table, ways):
    """Basis of the key differences that keep the buckets of the given ways."""
    rows = []
    for bit in range(vnm.key_width(table)):
        image = 0
        for position, way in enumerate(ways):
            image |= index_bits(table, way, 1 << bit) << (10 * position)
        rows.append([image, 1 << bit])

    # Reduce the images, keeping the key combination that made each one
    basis = []
    pivots = []
    for image, combination in rows:
        for pivot_image, pivot_combination in pivots:
            if image ^ pivot_image < image:
                image ^= pivot_image
                combination ^= pivot_combination
        if image == 0:
            basis.append(combination)
        else:
            pivots.append((image, combination))
            pivots.sort(reverse=True)
    return basis


def colliding_keys(table, base_key, ways, count):
    basis = collision_basis(table, ways)
    keys = []
    for size in range(len(basis) + 1):
        for subset in itertools.combinations(basis, size):
            difference = 0
            for vector in subset:
                difference ^= vector
            keys.append(base_key ^ difference)
            if len(keys) == count:
                return keys
    raise AssertionError("not enough colliding keys")


def table_crc_reference(polynomial, seed, value, width):
    """Byte-wise table-driven CRC, most significant byte first."""
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ polynomial) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    crc = seed
    for shift in range(width - 8, -8, -8):
        byte = (value >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[((crc >> 24) ^ byte) & 0xFF]
    return crc


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def expected_entries(model, table):
    return model.tables[table].entries()


class EccTest(unittest.TestCase):

    def test_columns(self):
        progress("checking the 57 Hsiao columns")
        columns = vnm.HSIAO_COLUMNS
        self.assertEqual(len(columns), 57)
        self.assertEqual(len(set(columns)), 57)
        weights = [bin(column).count("1") for column in columns]
        self.assertEqual(weights, [3] * 35 + [5] * 21 + [7])
        self.assertEqual(columns[:4], (0x07, 0x0B, 0x0D, 0x0E))
        self.assertEqual(columns[35], 0x1F)
        self.assertEqual(columns[56], 0x7F)

    def test_all_zero_word(self):
        progress("all-zero word is a good empty entry")
        self.assertEqual(vnm.ecc_encode(0), 0)
        status, data = vnm.ecc_decode(0)
        self.assertEqual(status, vnm.GOOD)
        self.assertEqual(data >> vnm.VALID_BIT, 0)

    def test_good_words(self):
        generator = random.Random(1)
        words = [0, (1 << 57) - 1, 1, 1 << 56] + [generator.getrandbits(57) for _ in range(500)]
        progress(f"encoding and decoding {len(words)} good words")
        for data in words:
            status, decoded = vnm.ecc_decode(vnm.ecc_encode(data))
            self.assertEqual((status, decoded), (vnm.GOOD, data))

    def test_every_single_bit_error(self):
        generator = random.Random(2)
        words = [0, (1 << 57) - 1] + [generator.getrandbits(57) for _ in range(30)]
        progress(f"flipping each of 64 bits in {len(words)} words")
        for data in words:
            codeword = vnm.ecc_encode(data)
            for bit in range(64):
                status, decoded = vnm.ecc_decode(codeword ^ (1 << bit))
                self.assertEqual(status, vnm.CORRECTED, f"bit {bit}")
                self.assertEqual(decoded, data, f"bit {bit}")

    def test_double_bit_errors(self):
        generator = random.Random(3)
        data = generator.getrandbits(57)
        codeword = vnm.ecc_encode(data)
        pairs = list(itertools.combinations(range(64), 2))
        progress(f"all {len(pairs)} double-bit errors of one word")
        for first, second in pairs:
            status, _ = vnm.ecc_decode(codeword ^ (1 << first) ^ (1 << second))
            self.assertEqual(status, vnm.UNCORRECTABLE, f"bits {first} {second}")
        progress("400 random double-bit errors of random words")
        for _ in range(400):
            data = generator.getrandbits(57)
            first, second = generator.sample(range(64), 2)
            flipped = vnm.ecc_encode(data) ^ (1 << first) ^ (1 << second)
            self.assertEqual(vnm.ecc_decode(flipped)[0], vnm.UNCORRECTABLE)


class CrcTest(unittest.TestCase):

    def test_against_table_driven_form(self):
        generator = random.Random(4)
        progress("bit-serial CRC against a byte-wise table-driven CRC")
        for polynomial in vnm.CRC_POLYNOMIALS:
            for width in (24, 32, 72):
                for _ in range(300):
                    seed = generator.getrandbits(32)
                    value = generator.getrandbits(width)
                    self.assertEqual(vnm.crc_update(polynomial, seed, value, width),
                                     table_crc_reference(polynomial, seed, value, width))

    def test_check_values(self):
        message = b"123456789"
        value = int.from_bytes(message, "big")
        width = 8 * len(message)
        progress("CRC-32/MPEG-2 and CRC-32/BZIP2 check values (plain IEEE polynomial)")
        way0_polynomial, way1_polynomial = vnm.CRC_POLYNOMIALS
        crc = vnm.crc_update(way1_polynomial, 0xFFFFFFFF, value, width)
        self.assertEqual(crc, 0x0376E6E7)
        self.assertEqual(crc ^ 0xFFFFFFFF, 0xFC891918)

        # Reflected CRCs are the plain ones on reversed bytes, reversed again
        reflected = int.from_bytes(bytes(reverse_bits(byte, 8) for byte in message), "big")
        progress("CRC-32 and CRC-32C check values through bit reversal")
        for polynomial, check in ((way1_polynomial, 0xCBF43926), (way0_polynomial, 0xE3069283)):
            crc = vnm.crc_update(polynomial, 0xFFFFFFFF, reflected, width)
            self.assertEqual(reverse_bits(crc, 32) ^ 0xFFFFFFFF, check)

    def test_bank_and_bucket_fields(self):
        progress("bank is crc[9:8] within the way, bucket is crc[7:0]")
        key = 0x12345678
        for way in range(2):
            crc = vnm.way_crc(TX, way, 0x0BADF00D, key)
            bank, bucket = vnm.bucket_location(TX, way, 0x0BADF00D, key)
            self.assertEqual(bank, 4 * way + ((crc >> 8) & 3))
            self.assertEqual(bucket, crc & 0xFF)

    def test_seed_moves_buckets_by_a_constant(self):
        generator = random.Random(5)
        seed_pairs = ((0xFFFFFFFF, 0x00000000), (0x12345678, 0x9ABCDEF0))
        for table in (TX, RX):
            for first_seed, second_seed in seed_pairs:
                progress(f"{vnm.TABLE_NAMES[table]} seeds 0x{first_seed:08x} and 0x{second_seed:08x}")
                for way in range(2):
                    shifts = set()
                    for _ in range(200):
                        key = generator.getrandbits(vnm.key_width(table))
                        first = vnm.way_crc(table, way, first_seed, key) & 0x3FF
                        second = vnm.way_crc(table, way, second_seed, key) & 0x3FF
                        shifts.add(first ^ second)
                    self.assertEqual(len(shifts), 1)
                    progress(f"  way {way}: every index moves by XOR 0x{shifts.pop():03x}")

    def test_collisions_survive_a_new_seed(self):
        for table in (TX, RX):
            base = 0x00ABCDEF if table == RX else 0x12345678
            keys = colliding_keys(table, base, (0, 1), 4)
            progress(f"{vnm.TABLE_NAMES[table]} keys {', '.join(hex(key) for key in keys)}")
            for seeds in ((0xFFFFFFFF, 0xFFFFFFFF), (0, 1), (0xDEADBEEF, 0x01234567)):
                places = {tuple(vnm.bucket_location(table, way, seeds[way], key) for way in range(2))
                          for key in keys}
                self.assertEqual(len(places), 1, f"seeds {seeds}")


class TableTest(unittest.TestCase):

    def setUp(self):
        self.model = VnmModel()

    def check_lookups(self, table, expected):
        for key, value in expected.items():
            if table == TX:
                response = self.model.lookup_tx(key >> 20, key & 0xFFFFF, 0)
                self.assertEqual((response.hit, response.vni), (1, value), hex(key))
            else:
                response = self.model.lookup_rx(key, value >> 20, value & 0xFFFFF)
                self.assertEqual((response.hit, response.drop), (1, 0), hex(key))
                self.assertEqual((response.tenant << 20) | response.job, value)

    def fill_pair(self, table, keys):
        """Fill both buckets of a colliding group, then return the rest."""
        for key in keys[:8]:
            result = self.model.insert(table, key, key & 0xFFFFFF)
            self.assertEqual(result.status, vnm.STATUS_INSERTED)
            self.assertEqual(result.kicks, 0)
        return keys[8:]

    def test_insert_and_lookup(self):
        model = self.model
        progress("insert, lookup and search one TX and one RX entry")
        result = model.insert(TX, 0x00100002, 0x123456)
        self.assertEqual(result.status, vnm.STATUS_INSERTED)
        self.assertEqual((result.way, result.slot, result.in_stash), (0, 0, 0))
        bank, bucket = vnm.bucket_location(TX, 0, vnm.SEED_RESET, 0x00100002)
        self.assertEqual(result.bucket, bucket)

        response = model.lookup_tx(0x001, 0x00002, 0xFFFF)
        self.assertEqual(response.hit, 1)
        self.assertEqual(response.vni, 0x123456)
        self.assertEqual(response.header, 0x0800000012345600)
        self.assertEqual(response.udp_sport, 0xFFFF)

        model.write_ctrl(1)
        response = model.lookup_tx(0x001, 0x00002, 0x1234)
        self.assertEqual(response.header, 0x0000655812345600)
        self.assertEqual(response.udp_sport, 0xD234)

        response = model.lookup_tx(0x001, 0x00003, 0x0000)
        self.assertEqual((response.hit, response.vni, response.header), (0, 0, 0))
        self.assertEqual(response.udp_sport, 0xC000)

        model.insert(RX, 0x123456, 0x00100002)
        response = model.lookup_rx(0x123456, 0x001, 0x00002)
        self.assertEqual((response.hit, response.drop, response.tenant, response.job),
                         (1, 0, 0x001, 0x00002))
        response = model.lookup_rx(0x123456, 0x001, 0x00003)
        self.assertEqual((response.hit, response.drop), (1, 1))
        response = model.lookup_rx(0x654321, 0x001, 0x00002)
        self.assertEqual((response.hit, response.drop, response.tenant, response.job), (0, 1, 0, 0))

        result = model.search(TX, 0x00100002)
        self.assertEqual(result.status, vnm.STATUS_FOUND)
        self.assertEqual(model.search_value, 0x123456)
        self.assertEqual(model.counters[:2], [3, 2])
        self.assertEqual(model.counters[4:6], [3, 2])

    def test_replace_in_place(self):
        model = self.model
        progress("replace a bucket entry and check its slot is kept")
        first = model.insert(TX, 0xCAFE0001, 0x000111)
        second = model.insert(TX, 0xCAFE0001, 0x000222)
        self.assertEqual(second.status, vnm.STATUS_REPLACED)
        self.assertEqual((second.way, second.bucket, second.slot),
                         (first.way, first.bucket, first.slot))
        self.assertEqual(expected_entries(model, TX), {0xCAFE0001: 0x000222})
        self.assertEqual(model.lookup_tx(0xCAF, 0xE0001, 0).vni, 0x000222)

    def test_kick_to_other_bucket(self):
        model = self.model
        key = 0x0F0F0F0F
        way0_group = colliding_keys(TX, key, (0,), 5)[1:]
        way1_group = colliding_keys(TX, key, (0, 1), 5)[1:]
        progress("fill the new key's way 0 bucket, then its way 1 bucket")
        for other in way0_group + way1_group:
            model.insert(TX, other, other & 0xFFFFFF)
        result = model.insert(TX, key, 0x00ABCD)
        progress(f"insert kicked {result.kicks} entries, stash count {model.tables[TX].stash_count()}")
        self.assertEqual(result.status, vnm.STATUS_INSERTED)
        self.assertEqual(result.kicks, 1)
        self.assertEqual((result.way, result.slot, result.in_stash), (0, 0, 0))
        self.assertEqual(model.tables[TX].stash_count(), 0)
        self.assertEqual(model.victim_counter, 1)
        expected = {other: other & 0xFFFFFF for other in way0_group + way1_group}
        expected[key] = 0x00ABCD
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)

    def test_residents_and_full(self):
        model = self.model
        keys = colliding_keys(TX, 0x13572468, (0, 1), 18)
        rest = self.fill_pair(TX, keys)
        progress("both buckets full, inserting more keys of the same pair")
        for number, key in enumerate(rest[:8]):
            result = model.insert(TX, key, key & 0xFFFFFF)
            self.assertEqual(result.status, vnm.STATUS_INSERTED)
            self.assertEqual(model.tables[TX].stash_count(), number + 1)
            progress(f"  key {number + 9}: kicks {result.kicks}, in_stash {result.in_stash}, "
                     f"stash {number + 1}")
            if number < 7:
                self.assertEqual(result.kicks, 15)
            else:
                self.assertEqual(result.kicks, 1)
        expected = {key: key & 0xFFFFFF for key in keys[:16]}
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)

        progress("stash full: the next insert must fail and change nothing")
        memory = [[list(bucket) for bucket in bank] for bank in model.tables[TX].memory]
        stash = list(model.tables[TX].stash)
        result = model.insert(TX, rest[8], 0x777777)
        self.assertEqual(result.status, vnm.STATUS_FULL)
        self.assertEqual(model.tables[TX].memory, memory)
        self.assertEqual(model.tables[TX].stash, stash)
        self.assertEqual(model.apb_read(vnm.REG_STASH_COUNT)[0], 8)

        progress("a key that has a free bucket still goes in")
        result = model.insert(TX, 0x0000ABCD, 1)
        self.assertEqual(result.status, vnm.STATUS_INSERTED)

    def test_delete_in_stash(self):
        model = self.model
        keys = colliding_keys(TX, 0x2468ACE0, (0, 1), 10)
        rest = self.fill_pair(TX, keys)
        model.insert(TX, rest[0], 0x000009)
        resident = model.tables[TX].stash[[entry is not None for entry in model.tables[TX].stash].index(True)]
        progress(f"resident 0x{resident[0]:08x}; replace it, then delete it")
        result = model.insert(TX, resident[0], 0x0000AA)
        self.assertEqual((result.status, result.in_stash), (vnm.STATUS_REPLACED, 1))
        self.assertEqual(model.lookup_tx(resident[0] >> 20, resident[0] & 0xFFFFF, 0).vni, 0x0000AA)
        self.assertEqual(model.tables[TX].stash_count(), 1)

        result = model.delete(TX, resident[0])
        self.assertEqual(result.status, vnm.STATUS_DELETED)
        self.assertEqual(model.tables[TX].stash_count(), 0)
        response = model.lookup_tx(resident[0] >> 20, resident[0] & 0xFFFFF, 0)
        self.assertEqual((response.hit, response.vni), (0, 0))
        self.assertEqual(model.search(TX, resident[0]).status, vnm.STATUS_NOT_FOUND)
        self.assertEqual(model.delete(TX, resident[0]).status, vnm.STATUS_NOT_FOUND)
        self.assertEqual(len(expected_entries(model, TX)), 8)

    def test_delete_lets_resident_back(self):
        model = self.model
        keys = colliding_keys(TX, 0x11112222, (0, 1), 10)
        rest = self.fill_pair(TX, keys)
        model.insert(TX, rest[0], 0x000009)
        model.insert(TX, rest[1], 0x00000A)
        self.assertEqual(model.tables[TX].stash_count(), 2)
        progress("two residents; delete one bucket entry")
        in_bucket = [key for key in keys[:10]
                     if model.tables[TX].find_in_stash(key) is None]
        result = model.delete(TX, in_bucket[0])
        self.assertEqual(result.status, vnm.STATUS_DELETED)
        self.assertEqual(model.tables[TX].stash_count(), 1)
        progress("one resident placed again, one left")

    def test_uncorrectable_slot_is_free(self):
        model = self.model
        keys = colliding_keys(TX, 0x31415926, (0, 1), 9)
        self.fill_pair(TX, keys)
        target = keys[2]
        progress(f"corrupt the slot of 0x{target:08x} with a double-bit error")
        model.apb_write(vnm.REG_INJECT, (1 << 31) | 1 | (3 << 1) | (1 << 8) | (40 << 9))
        result = model.insert(TX, target, 0x000055)
        self.assertEqual(result.status, vnm.STATUS_REPLACED)
        bank, bucket = vnm.bucket_location(TX, 0, vnm.SEED_RESET, target)
        self.assertEqual(model.last_slot_writes, [(TX, bank, bucket, 2)])
        self.assertEqual(model.apb_read(vnm.REG_INJECT)[0] >> 31, 0)
        response = model.lookup_tx(target >> 20, target & 0xFFFFF, 0)
        self.assertEqual((response.hit, response.error), (0, 1))
        log = model.apb_read(vnm.REG_ERROR_LOG)[0]
        self.assertEqual(log >> 31, 1)
        self.assertEqual(log & 0x3, 2)

        # Point the victim counter at the corrupted slot
        model.victim_counter = 2
        progress("insert a key of the same pair: it must take the corrupted slot")
        result = model.insert(TX, keys[8], 0x000066)
        self.assertEqual(result.status, vnm.STATUS_INSERTED)
        self.assertEqual((result.kicks, result.way, result.slot), (0, 0, 2))
        self.assertEqual(model.tables[TX].stash_count(), 0)
        expected = {key: key & 0xFFFFFF for key in keys[:8] if key != target}
        expected[keys[8]] = 0x000066
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)
        self.assertEqual(model.lookup_tx(target >> 20, target & 0xFFFFF, 0).hit, 0)

    def test_single_bit_error_corrected(self):
        model = self.model
        progress("inject one flipped bit into an RX write")
        model.apb_write(vnm.REG_INJECT, (1 << 31) | (1 << 16) | 1 | (10 << 1))
        model.insert(RX, 0x00C0DE, 0x00300004)
        response = model.lookup_rx(0x00C0DE, 0x003, 0x00004)
        self.assertEqual((response.hit, response.drop, response.error), (1, 0, 0))
        self.assertEqual(model.apb_read(vnm.REG_RX_CORRECTED)[0], 1)
        self.assertEqual(model.apb_read(vnm.REG_RX_UNCORRECTABLE)[0], 0)
        model.apb_write(vnm.REG_COUNTER_CLEAR, 0)
        self.assertEqual(model.apb_read(vnm.REG_RX_CORRECTED)[0], 0)

    def test_high_load_and_deletes(self):
        model = self.model
        generator = random.Random(6)
        expected = {}
        kicked = 0
        progress("insert random TX keys until four stash residents remain")
        while model.tables[TX].stash_count() < 4:
            key = generator.getrandbits(32)
            if key in expected:
                continue
            value = generator.getrandbits(24)
            result = model.insert(TX, key, value)
            self.assertIn(result.status, (vnm.STATUS_INSERTED, vnm.STATUS_FULL))
            if result.status == vnm.STATUS_INSERTED:
                expected[key] = value
                kicked += result.kicks > 0
        load = len(expected) / 8192
        progress(f"{len(expected)} entries ({load:.1%}), {kicked} inserts kicked, "
                 f"{model.tables[TX].stash_count()} residents")
        self.assertGreater(load, 0.8)
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)

        progress("delete half of the entries")
        for key in list(expected)[::2]:
            self.assertEqual(model.delete(TX, key).status, vnm.STATUS_DELETED)
            del expected[key]
        progress(f"{len(expected)} entries, {model.tables[TX].stash_count()} residents")
        self.assertEqual(model.tables[TX].stash_count(), 0)
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)

        # Fill both buckets of a new key, way 0 first
        store = model.tables[TX]
        key = generator.getrandbits(32)
        for ways in ((0,), (0, 1)):
            bank, bucket = store.location(ways[-1], key)
            for filler in colliding_keys(TX, key, ways, 256)[1:]:
                if store.lowest_free_slot(bank, bucket) is None:
                    break
                if filler not in expected:
                    self.assertEqual(model.insert(TX, filler, 0x5A5A5A).status, vnm.STATUS_INSERTED)
                    expected[filler] = 0x5A5A5A
            self.assertIsNone(store.lowest_free_slot(bank, bucket))
        result = model.insert(TX, key, 0x0C0FFE)
        expected[key] = 0x0C0FFE
        progress(f"later insert kicked {result.kicks}, stash {store.stash_count()}")
        self.assertEqual(result.status, vnm.STATUS_INSERTED)
        self.assertGreater(result.kicks, 0)
        self.assertEqual(store.stash_count(), 0)
        self.assertEqual(expected_entries(model, TX), expected)
        self.check_lookups(TX, expected)


class RegisterTest(unittest.TestCase):

    def test_register_map(self):
        model = VnmModel()
        progress("identifier, reset values and bus errors")
        self.assertEqual(model.apb_read(vnm.REG_ID), (0x564E4D01, 0))
        self.assertEqual(model.apb_read(vnm.REG_SEED_RX1), (0xFFFFFFFF, 0))
        self.assertEqual(model.apb_read(0x0FC)[1], 1)
        self.assertEqual(model.apb_read(vnm.REG_CMD)[1], 1)
        self.assertEqual(model.apb_write(vnm.REG_ID, 0), 1)
        self.assertEqual(model.apb_write(vnm.REG_CMD, 7), 1)
        self.assertEqual(model.apb_read(vnm.REG_CMD_RESULT), (0, 0))

        progress("insert and search through KEY, VALUE and CMD")
        model.apb_write(vnm.REG_KEY, 0xFF123456)
        model.apb_write(vnm.REG_VALUE, 0x00300004)
        self.assertEqual(model.apb_write(vnm.REG_CMD, (1 << 8) | vnm.OP_INSERT), 0)
        word = model.apb_read(vnm.REG_CMD_RESULT)[0]
        self.assertEqual(word & 0xF, vnm.STATUS_INSERTED)
        self.assertEqual(word >> 24, 1)
        model.apb_write(vnm.REG_CMD, (1 << 8) | vnm.OP_SEARCH)
        self.assertEqual(model.apb_read(vnm.REG_SEARCH_VALUE)[0], 0x00300004)
        self.assertEqual(model.apb_read(vnm.REG_CMD_RESULT)[0] >> 24, 2)

        progress("seed and CTRL writes count in the sequence")
        model.apb_write(vnm.REG_SEED_RX0, 0x1)
        model.apb_write(vnm.REG_CTRL, 1)
        word = model.apb_read(vnm.REG_CMD_RESULT)[0]
        self.assertEqual(word >> 24, 4)
        self.assertEqual(word & 0xF, vnm.STATUS_FOUND)
        model.apb_write(vnm.REG_CMD, (1 << 8) | vnm.OP_SEARCH)
        self.assertEqual(model.apb_read(vnm.REG_CMD_RESULT)[0] & 0xF, vnm.STATUS_NOT_FOUND)
        model.apb_write(vnm.REG_CMD, (1 << 8) | vnm.OP_CLEAR)
        self.assertEqual(model.apb_read(vnm.REG_CMD_RESULT)[0] & 0xF, vnm.STATUS_CLEARED)


class CommandLineTest(unittest.TestCase):

    def test_hash_command(self):
        progress("hash command prints both ways")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            vnm.main(["hash", "--table", "tx", "--key", "0x12345678"])
        text = output.getvalue()
        bank, bucket = vnm.bucket_location(TX, 1, vnm.SEED_RESET, 0x12345678)
        self.assertIn(f"way 1: crc 0x{vnm.way_crc(TX, 1, vnm.SEED_RESET, 0x12345678):08x} "
                      f"bank {bank} bucket {bucket}", text)


if __name__ == "__main__":
    unittest.main(verbosity=2)
