#!/usr/bin/env python3
import argparse
import sys

COUNTERS = 8192
PACKET_BITS = 24
BYTE_BITS = 32
PACKET_MASK = (1 << PACKET_BITS) - 1
BYTE_MASK = (1 << BYTE_BITS) - 1
DROPPED_MAX = (1 << 32) - 1

KIND_LOOKUP = 0
KIND_COMMAND = 1
KIND_CONFIG = 2

OP_READ = 0
OP_READ_CLEAR = 1
OP_WRITE_PACKETS = 2
OP_WRITE_BYTES = 3
OP_INJECT = 4

REG_CONTROL = 0x00
REG_CLEAR = 0x01
REG_REPORT = 0x02

COUNT_EN = 1
WRAP_EN = 2
CORR_EN = 4

RECORD_REPLY = 0
RECORD_WRAP = 1
RECORD_ERROR = 2
RECORD_STATUS = 3
RECORD_CLEAR_DONE = 4

STATUS_GOOD = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2

# hsiao (64,56) code
COLUMNS = [value for value in range(256) if bin(value).count("1") == 3]
assert len(COLUMNS) == 56


def check_bits(data):
    check = 0
    for bit, column in enumerate(COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def encode(packets, bytes_):
    data = ((packets & PACKET_MASK) << BYTE_BITS) | (bytes_ & BYTE_MASK)
    return (data << 8) | check_bits(data)


def decode(word):
    """Return (status, packets, bytes) of a stored word, as the pipeline sees it."""
    data = word >> 8
    syndrome = (word & 0xFF) ^ check_bits(data)
    if syndrome == 0:
        status = STATUS_GOOD
    elif syndrome in COLUMNS:
        data ^= 1 << COLUMNS.index(syndrome)
        status = STATUS_CORRECTED
    elif bin(syndrome).count("1") == 1:
        status = STATUS_CORRECTED
    else:
        data = 0
        status = STATUS_UNCORRECTABLE
    return status, data >> BYTE_BITS, data & BYTE_MASK


# striping hash
def counter_index(matrix, interface, class_):
    return (matrix << 12) | (interface << 6) | class_


def place(index):
    matrix = index >> 12
    interface = (index >> 6) & 63
    class_ = index & 63
    partition = (interface ^ class_) & 7
    subbank = (matrix << 1) | (((interface ^ class_) >> 3) & 1)
    row = (interface << 2) | (class_ >> 4)
    return partition, subbank, row


def index_of(partition, subbank, row):
    matrix = subbank >> 1
    interface = row >> 2
    class_high = row & 3
    class_low = (partition ^ interface) & 7
    class_bit3 = ((subbank & 1) ^ (interface >> 3)) & 1
    class_ = (class_high << 4) | (class_bit3 << 3) | class_low
    return counter_index(matrix, interface, class_)


# input flits
def lookup_flit(interface, source_class, destination_class, length):
    return ((KIND_LOOKUP << 62) | (interface << 56) | (source_class << 50)
            | (destination_class << 44) | (length & 0xFFFF))


def command_flit(opcode, tag, index, payload=0):
    return ((KIND_COMMAND << 62) | (opcode << 59) | (tag << 53) | (index << 40)
            | (payload & 0xFFFFFFFF))


def config_flit(register, data):
    return (KIND_CONFIG << 62) | (register << 54) | (data & 0xFFFFFFFF)


def reserved_flit(low=0):
    return (3 << 62) | (low & ((1 << 62) - 1))


# export records, each a tuple of flits
def reply_record(read_clear, tag, index, status, packets, bytes_):
    header = ((RECORD_REPLY << 61) | (int(read_clear) << 60) | (tag << 54)
              | (index << 40) | (status << 38))
    counts = (packets << 32) | bytes_
    return (header, counts)


def wrap_record(index, status, byte_wrapped, packet_wrapped):
    return (((RECORD_WRAP << 61) | (index << 40) | (status << 38)
             | (int(byte_wrapped) << 37) | (int(packet_wrapped) << 36)),)


def error_record(index, status):
    return (((RECORD_ERROR << 61) | (index << 40) | (status << 38)),)


def status_record(control, dropped):
    return (((RECORD_STATUS << 61) | ((control & 7) << 40) | dropped),)


def clear_done_record():
    return ((RECORD_CLEAR_DONE << 61),)


def record_index(record):
    kind = record[0] >> 61
    if kind in (RECORD_REPLY, RECORD_WRAP, RECORD_ERROR):
        return (record[0] >> 40) & 0x1FFF
    return None


def describe(record):
    first = record[0]
    kind = first >> 61
    index = (first >> 40) & 0x1FFF
    status = (first >> 38) & 3
    if kind == RECORD_REPLY:
        return "reply rc=%d tag=%d index=%d status=%d packets=%d bytes=%d" % (
            (first >> 60) & 1, (first >> 54) & 63, index, status,
            (record[1] >> 32) & PACKET_MASK, record[1] & BYTE_MASK)
    if kind == RECORD_WRAP:
        return "wrap index=%d status=%d bytes=%d packets=%d" % (
            index, status, (first >> 37) & 1, (first >> 36) & 1)
    if kind == RECORD_ERROR:
        return "error index=%d status=%d" % (index, status)
    if kind == RECORD_STATUS:
        return "status control=%d dropped=%d" % ((first >> 40) & 7, first & 0xFFFFFFFF)
    if kind == RECORD_CLEAR_DONE:
        return "clear done"
    return "unknown %016x" % first


class Scu:
    """Takes input flits in the order the block takes them and returns their export records.

    Every access acts at once and no updates are combined, which is one of the
    outcomes that the interface allows.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [0] * COUNTERS
        self.control = COUNT_EN | WRAP_EN | CORR_EN
        self.dropped = 0

    def drop(self):
        if self.dropped < DROPPED_MAX:
            self.dropped += 1

    def counter(self, index):
        """Value that the next access of the counter will see, without side effects."""
        _, packets, bytes_ = decode(self.words[index])
        return packets, bytes_

    def take(self, flit):
        kind = flit >> 62
        if kind == KIND_LOOKUP:
            return self.take_lookup(flit)
        if kind == KIND_COMMAND:
            return self.take_command(flit)
        if kind == KIND_CONFIG:
            return self.take_config(flit)
        self.drop()
        return []

    def take_lookup(self, flit):
        if not self.control & COUNT_EN:
            return []
        interface = (flit >> 56) & 63
        source_class = (flit >> 50) & 63
        destination_class = (flit >> 44) & 63
        length = flit & 0xFFFF
        records = self.update(counter_index(0, interface, source_class), length)
        records += self.update(counter_index(1, interface, destination_class), length)
        return records

    def take_command(self, flit):
        opcode = (flit >> 59) & 7
        tag = (flit >> 53) & 63
        index = (flit >> 40) & 0x1FFF
        payload = flit & 0xFFFFFFFF
        if opcode > OP_INJECT:
            self.drop()
            return []
        status, packets, bytes_ = decode(self.words[index])

        if opcode in (OP_READ, OP_READ_CLEAR):
            if opcode == OP_READ_CLEAR:
                self.words[index] = encode(0, 0)
            else:
                self.words[index] = encode(packets, bytes_)
            return [reply_record(opcode == OP_READ_CLEAR, tag, index, status, packets, bytes_)]

        if opcode == OP_WRITE_PACKETS:
            self.words[index] = encode(payload & PACKET_MASK, bytes_)
        elif opcode == OP_WRITE_BYTES:
            self.words[index] = encode(packets, payload)
        else:
            self.words[index] = encode(packets, bytes_) ^ (payload & 0xFF)
        return self.format(index, status, False, False)

    def take_config(self, flit):
        register = (flit >> 54) & 0xFF
        data = flit & 0xFFFFFFFF
        if register == REG_CONTROL:
            self.control = data & 7
            return []
        if register == REG_CLEAR:
            if data & 1:
                self.words = [0] * COUNTERS
                return [clear_done_record()]
            return []
        if register == REG_REPORT:
            return [status_record(self.control, self.dropped)]
        self.drop()
        return []

    def update(self, index, length):
        status, packets, bytes_ = decode(self.words[index])
        packets += 1
        bytes_ += length
        packet_wrapped = packets > PACKET_MASK
        byte_wrapped = bytes_ > BYTE_MASK
        self.words[index] = encode(packets & PACKET_MASK, bytes_ & BYTE_MASK)
        return self.format(index, status, byte_wrapped, packet_wrapped)

    def format(self, index, status, byte_wrapped, packet_wrapped):
        if (byte_wrapped or packet_wrapped) and self.control & WRAP_EN:
            return [wrap_record(index, status, byte_wrapped, packet_wrapped)]
        if status == STATUS_UNCORRECTABLE:
            return [error_record(index, status)]
        if status == STATUS_CORRECTED and self.control & CORR_EN:
            return [error_record(index, status)]
        return []


# self test
class Selftest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, seen, wanted):
        self.checks += 1
        if seen != wanted:
            self.failures += 1
            print("FAIL %s: seen %r, wanted %r" % (name, seen, wanted))

    def run(self):
        self.code()
        self.placement()
        self.counting()
        self.wraps()
        self.injection()
        self.review_r4()
        self.configuration()
        self.clear()
        print("%d checks, %d failures" % (self.checks, self.failures))
        return self.failures == 0

    def code(self):
        self.expect("columns 0 to 4", COLUMNS[:5], [0x07, 0x0B, 0x0D, 0x0E, 0x13])
        self.expect("column 55", COLUMNS[55], 0xE0)
        self.expect("zero codeword", encode(0, 0), 0)
        self.expect("zero decodes", decode(0), (0, 0, 0))
        self.expect("check of data bit 0", check_bits(1), 0x07)
        self.expect("check of all ones", check_bits((1 << 56) - 1), 0xFF)

        packets, bytes_ = 0x5A5A5A, 0xC3C3_3C3C
        word = encode(packets, bytes_)
        for bit in range(64):
            self.expect("single error at %d" % bit, decode(word ^ (1 << bit)), (1, packets, bytes_))

        uncorrected = 0
        for first in range(64):
            for second in range(first + 1, 64):
                if decode(word ^ (1 << first) ^ (1 << second))[0] != STATUS_UNCORRECTABLE:
                    uncorrected += 1
        self.expect("double errors detected", uncorrected, 0)

        # a weight-3 check mask equals a data column and is miscorrected
        self.expect("mask 0x07", decode(word ^ 0x07), (1, packets, bytes_ ^ 1))
        self.expect("mask 0xe0", decode(word ^ 0xE0), (1, packets ^ (1 << 23), bytes_))
        self.expect("mask 0x0f", decode(word ^ 0x0F), (2, 0, 0))
        self.expect("mask 0x1f", decode(word ^ 0x1F), (2, 0, 0))
        self.expect("mask 0xff", decode(word ^ 0xFF), (2, 0, 0))

    def placement(self):
        seen = set()
        for index in range(COUNTERS):
            where = place(index)
            seen.add(where)
            if index_of(*where) != index:
                self.expect("inverse hash of %d" % index, index_of(*where), index)
                return
        self.expect("hash is a bijection", len(seen), COUNTERS)
        self.expect("place {0,9,2}", place(counter_index(0, 9, 2)), (3, 1, 36))
        self.expect("place {1,63,63}", place(counter_index(1, 63, 63)), (0, 2, 255))

    def counting(self):
        scu = Scu()
        self.expect("lookup records", scu.take(lookup_flit(5, 6, 7, 100)), [])
        self.expect("source counter", scu.counter(counter_index(0, 5, 6)), (1, 100))
        self.expect("destination counter", scu.counter(counter_index(1, 5, 7)), (1, 100))
        self.expect("other counter", scu.counter(counter_index(0, 5, 7)), (0, 0))

        scu.take(lookup_flit(5, 6, 6, 0xFFFF))
        index = counter_index(0, 5, 6)
        self.expect("read", scu.take(command_flit(OP_READ, 33, index)),
                    [(0x0000_0000_0000_0000 | (33 << 54) | (index << 40), (2 << 32) | 65635)])
        self.expect("read-clear", scu.take(command_flit(OP_READ_CLEAR, 63, index)),
                    [reply_record(True, 63, index, 0, 2, 65635)])
        self.expect("read-clear header", reply_record(True, 63, index, 0, 2, 65635)[0] >> 60, 0b0001)
        self.expect("after read-clear", scu.counter(index), (0, 0))
        self.expect("write packets", scu.take(command_flit(OP_WRITE_PACKETS, 0, index, 0xAB12_3456)), [])
        self.expect("write bytes", scu.take(command_flit(OP_WRITE_BYTES, 0, index, 0x8765_4321)), [])
        self.expect("written value", scu.counter(index), (0x12_3456, 0x8765_4321))

    def wraps(self):
        scu = Scu()
        index = counter_index(0, 1, 2)
        scu.take(command_flit(OP_WRITE_PACKETS, 0, index, PACKET_MASK))
        self.expect("packet wrap", scu.take(lookup_flit(1, 2, 3, 4)), [wrap_record(index, 0, False, True)])
        self.expect("packet wrap flit", wrap_record(index, 0, False, True)[0], 0x2000_0000_0000_0000 | (index << 40) | (1 << 36))
        self.expect("after packet wrap", scu.counter(index), (0, 4))

        scu.take(command_flit(OP_WRITE_BYTES, 0, index, 0xFFFF_FFF0))
        self.expect("no wrap at maximum", scu.take(lookup_flit(1, 2, 3, 0x0F)), [])
        self.expect("byte wrap", scu.take(lookup_flit(1, 2, 3, 1)), [wrap_record(index, 0, True, False)])

        scu.take(command_flit(OP_WRITE_PACKETS, 0, index, PACKET_MASK))
        scu.take(command_flit(OP_WRITE_BYTES, 0, index, BYTE_MASK))
        self.expect("both wrap", scu.take(lookup_flit(1, 2, 3, 1)), [wrap_record(index, 0, True, True)])

        scu.take(config_flit(REG_CONTROL, COUNT_EN | CORR_EN))
        scu.take(command_flit(OP_WRITE_PACKETS, 0, index, PACKET_MASK))
        self.expect("wrap disabled", scu.take(lookup_flit(1, 2, 3, 1)), [])
        self.expect("wrapped anyway", scu.counter(index), (0, 1))

    def injection(self):
        scu = Scu()
        index = counter_index(1, 63, 0)
        scu.take(command_flit(OP_WRITE_BYTES, 0, index, 1000))
        self.expect("inject on good word", scu.take(command_flit(OP_INJECT, 0, index, 0x80)), [])
        self.expect("read of single error", scu.take(command_flit(OP_READ, 1, index)),
                    [reply_record(False, 1, index, 1, 0, 1000)])
        self.expect("repaired", scu.take(command_flit(OP_READ, 2, index)),
                    [reply_record(False, 2, index, 0, 0, 1000)])

        scu.take(command_flit(OP_INJECT, 0, index, 0x03))
        self.expect("update of double error", scu.take(lookup_flit(63, 5, 0, 10)), [error_record(index, 2)])
        self.expect("taken as zero", scu.counter(index), (1, 10))

        scu.take(command_flit(OP_INJECT, 0, index, 0x03))
        self.expect("read of double error", scu.take(command_flit(OP_READ_CLEAR, 9, index)),
                    [reply_record(True, 9, index, 2, 0, 0)])

        scu.take(command_flit(OP_INJECT, 0, index, 0x01))
        self.expect("inject over single error", scu.take(command_flit(OP_INJECT, 0, index, 0x02)),
                    [error_record(index, 1)])
        scu.take(config_flit(REG_CONTROL, COUNT_EN | WRAP_EN))
        self.expect("corrected record disabled", scu.take(command_flit(OP_WRITE_PACKETS, 0, index, 7)), [])
        scu.take(command_flit(OP_INJECT, 0, index, 0x60))
        self.expect("uncorrectable not filtered", scu.take(command_flit(OP_WRITE_PACKETS, 0, index, 7)),
                    [error_record(index, 2)])

    def review_r4(self):
        for control, wanted in (
                (7, [wrap_record(0, 1, True, False)]),
                (3, [wrap_record(0, 1, True, False)]),
                (5, [error_record(0, 1)]),
                (1, [])):
            scu = Scu()
            scu.take(config_flit(REG_CONTROL, control))
            scu.take(command_flit(OP_WRITE_BYTES, 0, 0, 0xFFFF_FF00))
            scu.take(command_flit(OP_INJECT, 0, 0, 0x10))
            self.expect("r4 with control %d" % control, scu.take(lookup_flit(0, 0, 1, 256)), wanted)
            self.expect("r4 value with control %d" % control, scu.counter(0), (1, 0))

    def configuration(self):
        scu = Scu()
        scu.take(config_flit(REG_CONTROL, 0xFFFF_FFF6))
        self.expect("control keeps three bits", scu.control, 6)
        self.expect("counting disabled", scu.take(lookup_flit(2, 2, 2, 2)), [])
        self.expect("nothing counted", scu.counter(counter_index(0, 2, 2)), (0, 0))
        scu.take(reserved_flit(0x1234))
        scu.take(command_flit(5, 0, 0))
        scu.take(command_flit(7, 0, 0))
        scu.take(config_flit(0x03, 1))
        scu.take(config_flit(0xFF, 1))
        scu.take(config_flit(REG_CLEAR, 0))
        self.expect("status record", scu.take(config_flit(REG_REPORT, 0)), [status_record(6, 5)])
        self.expect("status flit", status_record(6, 5)[0], 0x6000_0600_0000_0005)
        scu.reset()
        self.expect("reset clears count", scu.take(config_flit(REG_REPORT, 0)), [status_record(7, 0)])

    def clear(self):
        scu = Scu()
        scu.take(lookup_flit(3, 4, 5, 6))
        self.expect("clear-done", scu.take(config_flit(REG_CLEAR, 1)), [(0x8000_0000_0000_0000,)])
        self.expect("cleared", scu.counter(counter_index(0, 3, 4)), (0, 0))
        scu.take(lookup_flit(3, 4, 5, 6))
        self.expect("counts after clear", scu.counter(counter_index(1, 3, 5)), (1, 6))


def read_flits(path):
    flits = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip()
            if text:
                flits.append(int(text, 16))
    return flits


def main():
    parser = argparse.ArgumentParser(description="Quiberon-SCU reference model")
    parser.add_argument("--selftest", action="store_true", help="run the directed cases")
    parser.add_argument("--flits", help="file of input flits in hex, one a line")
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if Selftest().run() else 1

    if arguments.flits:
        scu = Scu()
        for flit in read_flits(arguments.flits):
            for record in scu.take(flit):
                print(" ".join("%016x" % part for part in record), " ", describe(record))
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
