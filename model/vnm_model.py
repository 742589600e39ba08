#!/usr/bin/env python3
"""Bhangra-VNM reference model"""

import argparse
import sys
from dataclasses import dataclass, replace


TX = 0
RX = 1
TABLE_NAMES = ("tx", "rx")

WAYS = 2
BANKS_PER_WAY = 4
BUCKETS_PER_BANK = 256
SLOTS_PER_BUCKET = 4
STASH_ENTRIES = 8
KICK_LIMIT = 16

CRC_POLYNOMIALS = (0x1EDC6F41, 0x04C11DB7)
SEED_RESET = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
COUNTER_MAX = 0xFFFFFFFF

VALID_BIT = 56
DATA_BITS = 57
CHECK_BITS = 7

# Status codes of CMD_RESULT
STATUS_INSERTED = 1
STATUS_REPLACED = 2
STATUS_DELETED = 3
STATUS_NOT_FOUND = 4
STATUS_FULL = 5
STATUS_FOUND = 6
STATUS_CLEARED = 7

# Command op codes of CMD
OP_INSERT = 1
OP_DELETE = 2
OP_SEARCH = 3
OP_CLEAR = 4

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_KEY = 0x010
REG_VALUE = 0x014
REG_CMD = 0x018
REG_CMD_RESULT = 0x01C
REG_SEARCH_VALUE = 0x020
REG_CTRL = 0x024
REG_SEED_TX0 = 0x030
REG_SEED_TX1 = 0x034
REG_SEED_RX0 = 0x038
REG_SEED_RX1 = 0x03C
REG_INJECT = 0x040
REG_STASH_COUNT = 0x044
REG_ERROR_LOG = 0x048
REG_TX_LOOKUPS = 0x050
REG_TX_HITS = 0x054
REG_TX_CORRECTED = 0x058
REG_TX_UNCORRECTABLE = 0x05C
REG_RX_LOOKUPS = 0x060
REG_RX_HITS = 0x064
REG_RX_CORRECTED = 0x068
REG_RX_UNCORRECTABLE = 0x06C
REG_COUNTER_CLEAR = 0x070

ID_VALUE = 0x564E4D01

GOOD = "good"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


# Hsiao (64,57) code

def _hsiao_columns():
    weight3 = [value for value in range(128) if bin(value).count("1") == 3]
    weight5 = [value for value in range(128) if bin(value).count("1") == 5]
    return weight3 + weight5 + [0x7F]


HSIAO_COLUMNS = tuple(_hsiao_columns())
SYNDROME_TO_DATA_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}


def check_bits(data):
    check = 0
    for bit in range(DATA_BITS):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def ecc_encode(data):
    data &= (1 << DATA_BITS) - 1
    return (check_bits(data) << DATA_BITS) | data


def ecc_decode(codeword):
    """Return (status, corrected data) of a 64-bit codeword."""
    data = codeword & ((1 << DATA_BITS) - 1)
    stored = (codeword >> DATA_BITS) & 0x7F
    syndrome = stored ^ check_bits(data)
    if syndrome == 0:
        return GOOD, data
    if bin(syndrome).count("1") % 2 == 0:
        return UNCORRECTABLE, data

    # Flip the named data bit back, a check bit needs no correction
    if syndrome in SYNDROME_TO_DATA_BIT:
        data ^= 1 << SYNDROME_TO_DATA_BIT[syndrome]
    return CORRECTED, data


# Seeded CRC hashes

def crc_update(polynomial, crc, value, width):
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= polynomial
    return crc


def key_width(table):
    return 32 if table == TX else 24


def value_width(table):
    return 24 if table == TX else 32


def way_crc(table, way, seed, key):
    return crc_update(CRC_POLYNOMIALS[way], seed & MASK32, key, key_width(table))


def bucket_location(table, way, seed, key):
    """Return (bank, bucket) of a key in one way; bank is 0 to 7."""
    crc = way_crc(table, way, seed, key)
    bank_in_way = (crc >> 8) & 0x3
    return way * BANKS_PER_WAY + bank_in_way, crc & 0xFF


# Entry packing

def pack_entry(table, key, value):
    key &= (1 << key_width(table)) - 1
    value &= (1 << value_width(table)) - 1
    return (1 << VALID_BIT) | (key << value_width(table)) | value


def unpack_entry(table, data):
    valid = (data >> VALID_BIT) & 1
    key = (data >> value_width(table)) & ((1 << key_width(table)) - 1)
    value = data & ((1 << value_width(table)) - 1)
    return valid, key, value


# Transmit headers

def vxlan_header(vni):
    return (0x08 << 56) | ((vni & 0xFFFFFF) << 8)


def geneve_header(vni):
    return (0x6558 << 32) | ((vni & 0xFFFFFF) << 8)


def udp_source_port(flow_hash):
    return 0xC000 | (flow_hash & 0x3FFF)


@dataclass
class CommandResult:
    status: int = 0
    in_stash: int = 0
    way: int = 0
    slot: int = 0
    bucket: int = 0
    kicks: int = 0
    sequence: int = 0

    def word(self):
        return ((self.status & 0xF)
                | (self.in_stash & 1) << 4
                | (self.way & 0x3) << 8
                | (self.slot & 0x3) << 10
                | (self.bucket & 0xFF) << 12
                | (self.kicks & 0xF) << 20
                | (self.sequence & 0xFF) << 24)


@dataclass
class TxResponse:
    hit: int
    error: int
    vni: int
    header: int
    udp_sport: int


@dataclass
class RxResponse:
    hit: int
    drop: int
    error: int
    tenant: int
    job: int


@dataclass
class BankResult:
    hit: int
    value: int
    corrected: int
    error: int
    error_slot: int


class Table:
    """One direction's table: two ways of four banks, and its stash."""

    def __init__(self, table):
        self.table = table
        self.seeds = [SEED_RESET, SEED_RESET]
        self.clear()

    def clear(self):
        self.memory = [[[0] * SLOTS_PER_BUCKET for _ in range(BUCKETS_PER_BANK)]
                       for _ in range(WAYS * BANKS_PER_WAY)]
        self.stash = [None] * STASH_ENTRIES

    def location(self, way, key):
        return bucket_location(self.table, way, self.seeds[way], key)

    def read_slot(self, bank, bucket, slot):
        """Return (status, valid, key, value) of one slot after correction."""
        status, data = ecc_decode(self.memory[bank][bucket][slot])
        valid, key, value = unpack_entry(self.table, data)
        return status, valid, key, value

    def slot_is_free(self, bank, bucket, slot):
        status, valid, _, _ = self.read_slot(bank, bucket, slot)
        return status == UNCORRECTABLE or not valid

    def lowest_free_slot(self, bank, bucket):
        for slot in range(SLOTS_PER_BUCKET):
            if self.slot_is_free(bank, bucket, slot):
                return slot
        return None

    def find_in_bucket(self, bank, bucket, key):
        for slot in range(SLOTS_PER_BUCKET):
            status, valid, stored_key, value = self.read_slot(bank, bucket, slot)
            if status != UNCORRECTABLE and valid and stored_key == key:
                return slot, value
        return None

    def find_in_stash(self, key):
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == key:
                return index
        return None

    def free_stash_entry(self):
        for index, entry in enumerate(self.stash):
            if entry is None:
                return index
        return None

    def stash_count(self):
        return sum(1 for entry in self.stash if entry is not None)

    def bank_read(self, bank, bucket, key):
        """A lookup's view of one bucket, as the partition returns it."""
        result = BankResult(hit=0, value=0, corrected=0, error=0, error_slot=0)
        for slot in range(SLOTS_PER_BUCKET):
            status, valid, stored_key, value = self.read_slot(bank, bucket, slot)
            if status == CORRECTED:
                result.corrected = 1
            if status == UNCORRECTABLE:
                if not result.error:
                    result.error_slot = slot
                result.error = 1
                continue
            if valid and stored_key == key and not result.hit:
                result.hit = 1
                result.value = value
        return result

    def entries(self):
        """Every live entry as {key: value}, buckets and stash together."""
        found = {}
        for bank in range(WAYS * BANKS_PER_WAY):
            for bucket in range(BUCKETS_PER_BANK):
                for slot in range(SLOTS_PER_BUCKET):
                    status, valid, key, value = self.read_slot(bank, bucket, slot)
                    if status != UNCORRECTABLE and valid:
                        found[key] = value
        for entry in self.stash:
            if entry is not None:
                found[entry[0]] = entry[1]
        return found


class VnmModel:
    """Command-level model of the block, seen from its ports and registers."""

    def __init__(self):
        self.reset()

    # Reset and APB state

    def reset(self):
        self.tables = [Table(TX), Table(RX)]
        self.geneve = 0
        self.inject = 0
        self.victim_counter = 0
        self.result = CommandResult()
        self.search_value = 0
        self.sequence = 0
        self.error_log = 0
        self.counters = [0] * 8
        self.key_register = 0
        self.value_register = 0
        self.last_slot_writes = []

    def reset_apb(self):
        self.key_register = 0
        self.value_register = 0

    # Slot writes and error injection

    def write_slot(self, table, bank, bucket, slot, data):
        codeword = ecc_encode(data)
        armed = (self.inject >> 31) & 1
        if armed and ((self.inject >> 16) & 1) == table:
            if self.inject & 1:
                codeword ^= 1 << ((self.inject >> 1) & 0x3F)
            if (self.inject >> 8) & 1:
                codeword ^= 1 << ((self.inject >> 9) & 0x3F)
            self.inject &= ~(1 << 31) & MASK32
        self.tables[table].memory[bank][bucket][slot] = codeword
        self.last_slot_writes.append((table, bank, bucket, slot))

    # Table commands

    def _finish(self, result):
        self.sequence = (self.sequence + 1) & 0xFF
        result.sequence = self.sequence
        self.result = result
        return result

    def _locate(self, table, key):
        """Return ('stash', index) or ('slot', way, bank, bucket, slot) or None."""
        store = self.tables[table]
        index = store.find_in_stash(key)
        if index is not None:
            return ("stash", index)
        for way in range(WAYS):
            bank, bucket = store.location(way, key)
            found = store.find_in_bucket(bank, bucket, key)
            if found is not None:
                return ("slot", way, bank, bucket, found[0])
        return None

    def _result_for(self, table, key, status, kicks=0):
        place = self._locate(table, key)
        result = CommandResult(status=status, kicks=min(kicks, 15))
        if place is None:
            return result
        if place[0] == "stash":
            result.in_stash = 1
        else:
            _, result.way, _, result.bucket, result.slot = place
        return result

    def insert(self, table, key, value):
        store = self.tables[table]
        self.last_slot_writes = []
        key &= (1 << key_width(table)) - 1
        value &= (1 << value_width(table)) - 1
        data = pack_entry(table, key, value)

        # Replace a present key in place
        place = self._locate(table, key)
        if place is not None:
            if place[0] == "stash":
                store.stash[place[1]] = (key, value)
            else:
                _, way, bank, bucket, slot = place
                self.write_slot(table, bank, bucket, slot, data)
            return self._finish(self._result_for(table, key, STATUS_REPLACED))

        # Take the lowest free slot, way 0 first
        for way in range(WAYS):
            bank, bucket = store.location(way, key)
            slot = store.lowest_free_slot(bank, bucket)
            if slot is not None:
                self.write_slot(table, bank, bucket, slot, data)
                return self._finish(self._result_for(table, key, STATUS_INSERTED))

        if store.free_stash_entry() is None:
            return self._finish(CommandResult(status=STATUS_FULL))

        kicks = self._kick_chain(table, key, value)
        return self._finish(self._result_for(table, key, STATUS_INSERTED, kicks))

    def _kick_chain(self, table, key, value):
        store = self.tables[table]
        placing = (key, value)
        placing_entry = None
        way = 0
        bank, bucket = store.location(way, key)
        kicks = 0
        while True:
            # Copy the victim into a free stash entry
            victim_slot = self.victim_counter
            self.victim_counter = (self.victim_counter + 1) & 0x3
            status, valid, victim_key, victim_value = store.read_slot(bank, bucket, victim_slot)
            assert status != UNCORRECTABLE and valid
            victim_entry = store.free_stash_entry()
            store.stash[victim_entry] = (victim_key, victim_value)
            kicks += 1

            # Overwrite the victim's slot, then release the placed entry
            self.write_slot(table, bank, bucket, victim_slot, pack_entry(table, *placing))
            if placing_entry is not None:
                store.stash[placing_entry] = None

            # Try the victim's other bucket
            way = 1 - way
            bank, bucket = store.location(way, victim_key)
            slot = store.lowest_free_slot(bank, bucket)
            if slot is not None:
                self.write_slot(table, bank, bucket, slot, pack_entry(table, victim_key, victim_value))
                store.stash[victim_entry] = None
                return kicks

            # Stop at the limit or when no entry is left for the next victim
            if kicks >= KICK_LIMIT or store.free_stash_entry() is None:
                return kicks
            placing = (victim_key, victim_value)
            placing_entry = victim_entry

    def delete(self, table, key, retry=True):
        store = self.tables[table]
        self.last_slot_writes = []
        key &= (1 << key_width(table)) - 1
        result = CommandResult(status=STATUS_NOT_FOUND)

        # Clear the stash copy and the bucket copy together
        index = store.find_in_stash(key)
        if index is not None:
            store.stash[index] = None
            result.status = STATUS_DELETED
        for way in range(WAYS):
            bank, bucket = store.location(way, key)
            found = store.find_in_bucket(bank, bucket, key)
            if found is not None:
                self.write_slot(table, bank, bucket, found[0], 0)
                result = CommandResult(status=STATUS_DELETED, way=way,
                                       bucket=bucket, slot=found[0])
        self._finish(result)

        if retry:
            self.retry_stash(table)
        return result

    def retry_stash(self, table):
        """One pass over the stash residents, in entry order, without kicks."""
        store = self.tables[table]
        placed = 0
        for index in range(STASH_ENTRIES):
            entry = store.stash[index]
            if entry is None:
                continue
            for way in range(WAYS):
                bank, bucket = store.location(way, entry[0])
                slot = store.lowest_free_slot(bank, bucket)
                if slot is not None:
                    self.write_slot(table, bank, bucket, slot, pack_entry(table, *entry))
                    store.stash[index] = None
                    placed += 1
                    break
        return placed

    def search(self, table, key):
        self.last_slot_writes = []
        key &= (1 << key_width(table)) - 1
        place = self._locate(table, key)
        if place is None:
            self.search_value = 0
            return self._finish(CommandResult(status=STATUS_NOT_FOUND))
        store = self.tables[table]
        if place[0] == "stash":
            self.search_value = store.stash[place[1]][1]
        else:
            _, _, bank, bucket, slot = place
            self.search_value = store.read_slot(bank, bucket, slot)[3]
        return self._finish(self._result_for(table, key, STATUS_FOUND))

    def clear(self, table):
        self.last_slot_writes = []
        self.tables[table].clear()
        return self._finish(CommandResult(status=STATUS_CLEARED))

    def write_seed(self, table, way, seed):
        store = self.tables[table]
        store.clear()
        store.seeds[way] = seed & MASK32
        self.sequence = (self.sequence + 1) & 0xFF
        self.result = replace(self.result, sequence=self.sequence)

    def write_ctrl(self, value):
        self.geneve = value & 1
        self.sequence = (self.sequence + 1) & 0xFF
        self.result = replace(self.result, sequence=self.sequence)

    # Lookups

    def _count(self, index, amount=1):
        self.counters[index] = min(COUNTER_MAX, self.counters[index] + amount)

    def _table_lookup(self, table, key):
        store = self.tables[table]
        base = 0 if table == TX else 4

        # Probe the stash, then way 0, then way 1
        hit = 0
        value = 0
        index = store.find_in_stash(key)
        if index is not None:
            hit = 1
            value = store.stash[index][1]
        error = 0
        for way in range(WAYS):
            bank, bucket = store.location(way, key)
            bank_result = store.bank_read(bank, bucket, key)
            if bank_result.corrected:
                self._count(base + 2)
            if bank_result.error:
                error = 1
                if not (self.error_log >> 31) & 1:
                    self.error_log = ((1 << 31) | (table << 16) | (bank << 12)
                                      | (bucket << 2) | bank_result.error_slot)
            if bank_result.hit and not hit:
                hit = 1
                value = bank_result.value

        self._count(base + 0)
        if hit:
            self._count(base + 1)
        if error:
            self._count(base + 3)
        return hit, value, error

    def lookup_tx(self, tenant, job, flow_hash):
        key = ((tenant & 0xFFF) << 20) | (job & 0xFFFFF)
        hit, vni, error = self._table_lookup(TX, key)
        header = 0
        if hit:
            header = geneve_header(vni) if self.geneve else vxlan_header(vni)
        return TxResponse(hit=hit, error=error, vni=vni, header=header,
                          udp_sport=udp_source_port(flow_hash))

    def lookup_rx(self, vni, tenant, job):
        hit, value, error = self._table_lookup(RX, vni & 0xFFFFFF)
        stored_tenant = (value >> 20) & 0xFFF
        stored_job = value & 0xFFFFF
        drop = 0 if hit and stored_tenant == tenant and stored_job == job else 1
        return RxResponse(hit=hit, drop=drop, error=error,
                          tenant=stored_tenant, job=stored_job)

    # APB registers

    def apb_read(self, address):
        """Return (data, pslverr)."""
        address &= 0xFFC
        seeds = {REG_SEED_TX0: (TX, 0), REG_SEED_TX1: (TX, 1),
                 REG_SEED_RX0: (RX, 0), REG_SEED_RX1: (RX, 1)}
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_STATUS:
            return 1, 0
        if address == REG_KEY:
            return self.key_register, 0
        if address == REG_VALUE:
            return self.value_register, 0
        if address == REG_CMD_RESULT:
            return self.result.word(), 0
        if address == REG_SEARCH_VALUE:
            return self.search_value, 0
        if address == REG_CTRL:
            return self.geneve, 0
        if address in seeds:
            table, way = seeds[address]
            return self.tables[table].seeds[way], 0
        if address == REG_INJECT:
            return self.inject, 0
        if address == REG_STASH_COUNT:
            return self.tables[TX].stash_count() | (self.tables[RX].stash_count() << 8), 0
        if address == REG_ERROR_LOG:
            return self.error_log, 0
        if REG_TX_LOOKUPS <= address <= REG_RX_UNCORRECTABLE:
            return self.counters[(address - REG_TX_LOOKUPS) >> 2], 0
        return 0, 1

    def apb_write(self, address, data):
        """Return pslverr."""
        address &= 0xFFC
        data &= MASK32
        seeds = {REG_SEED_TX0: (TX, 0), REG_SEED_TX1: (TX, 1),
                 REG_SEED_RX0: (RX, 0), REG_SEED_RX1: (RX, 1)}
        if address == REG_KEY:
            self.key_register = data
        elif address == REG_VALUE:
            self.value_register = data
        elif address == REG_CMD:
            return self._command(data)
        elif address == REG_CTRL:
            self.write_ctrl(data)
        elif address in seeds:
            self.write_seed(*seeds[address], data)
        elif address == REG_INJECT:
            self.inject = data & 0x80017F7F
        elif address == REG_ERROR_LOG:
            self.error_log = 0
        elif address == REG_COUNTER_CLEAR:
            self.counters = [0] * 8
        else:
            return 1
        return 0

    def _command(self, data):
        op = data & 0x7
        table = (data >> 8) & 1
        key = self.key_register & ((1 << key_width(table)) - 1)
        value = self.value_register & ((1 << value_width(table)) - 1)
        if op == OP_INSERT:
            self.insert(table, key, value)
        elif op == OP_DELETE:
            self.delete(table, key)
        elif op == OP_SEARCH:
            self.search(table, key)
        elif op == OP_CLEAR:
            self.clear(table)
        else:
            return 1
        return 0


# Command line

def _table_argument(text):
    if text not in TABLE_NAMES:
        raise argparse.ArgumentTypeError("table must be tx or rx")
    return TABLE_NAMES.index(text)


def _number(text):
    return int(text, 0)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Bhangra-VNM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    hash_parser = commands.add_parser("hash", help="banks and buckets of a key")
    hash_parser.add_argument("--table", type=_table_argument, default=TX)
    hash_parser.add_argument("--key", type=_number, required=True)
    hash_parser.add_argument("--seed0", type=_number, default=SEED_RESET)
    hash_parser.add_argument("--seed1", type=_number, default=SEED_RESET)

    encode_parser = commands.add_parser("encode", help="codeword of an entry")
    encode_parser.add_argument("--table", type=_table_argument, default=TX)
    encode_parser.add_argument("--key", type=_number, required=True)
    encode_parser.add_argument("--value", type=_number, required=True)

    decode_parser = commands.add_parser("decode", help="decode a 64-bit codeword")
    decode_parser.add_argument("--table", type=_table_argument, default=TX)
    decode_parser.add_argument("--codeword", type=_number, required=True)

    options = parser.parse_args(arguments)
    table = options.table

    if options.command == "hash":
        seeds = (options.seed0, options.seed1)
        print(f"table {TABLE_NAMES[table]} key 0x{options.key:x} "
              f"seeds 0x{seeds[0]:08x} 0x{seeds[1]:08x}")
        for way in range(WAYS):
            crc = way_crc(table, way, seeds[way], options.key)
            bank, bucket = bucket_location(table, way, seeds[way], options.key)
            print(f"way {way}: crc 0x{crc:08x} bank {bank} bucket {bucket} (0x{bucket:02x})")
    elif options.command == "encode":
        data = pack_entry(table, options.key, options.value)
        print(f"data 0x{data:015x} codeword 0x{ecc_encode(data):016x}")
    else:
        status, data = ecc_decode(options.codeword)
        valid, key, value = unpack_entry(table, data)
        print(f"{status} data 0x{data:015x} valid {valid} key 0x{key:x} value 0x{value:x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
