#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

LINE_BYTES = 64
ID_VALUE = 0x4C53_5502
CONTROL_ADDRESS = 0x04
CROSSING_ADDRESS = 0x08
ID_ADDRESS = 0x00


class CaseError(Exception):
    pass


def memory_byte(address):
    # Default bus memory contents, also used by the testbench memory model
    return ((address * 0x9E37_79B1) & 0xFFFF_FFFF) >> 24


@dataclass
class Access:
    tag: int
    address: int
    size: int
    bytes: list                     # physical byte address of each access byte
    crossing: bool


@dataclass
class Store:
    access: Access
    data: list                      # one value per access byte
    committed: bool = False


@dataclass
class Response:
    tag: int
    data: int
    halves: int


@dataclass
class Unit:
    memory: dict = field(default_factory=dict)      # bus side, written by evictions
    drained: dict = field(default_factory=dict)     # bytes drained into the cache, not yet evicted
    stores: list = field(default_factory=list)      # store queue in program order
    control: int = 0
    crossing: int = 0
    output: list = field(default_factory=list)

    # BYTE VIEWS

    def memory_value(self, address):
        return self.memory.get(address, memory_byte(address))

    def cache_value(self, address):
        if address in self.drained:
            return self.drained[address]
        return self.memory_value(address)

    def program_value(self, address):
        for store in reversed(self.stores):
            if address in store.access.bytes:
                return store.data[store.access.bytes.index(address)]
        return self.cache_value(address)

    def line_words(self, line):
        words = []
        for word in range(8):
            value = 0
            for byte in range(8):
                value |= self.cache_value(line * LINE_BYTES + word * 8 + byte) << (8 * byte)
            words.append(value)
        return words

    # REQUESTS

    def load(self, access, signed):
        values = [self.program_value(address) for address in access.bytes]
        result = 0
        for index, value in enumerate(values):
            result |= value << (8 * index)
        if signed and values[-1] & 0x80:
            for index in range(access.size, 16):
                result |= 0xFF << (8 * index)
        response = Response(access.tag, result, 2 if access.crossing else 1)
        self.output.append(f"resp {response.tag} {response.data:032x} {response.halves}")
        return response

    def store(self, access, data):
        if any(store.access.tag == access.tag for store in self.stores):
            raise CaseError(f"store tag {access.tag} is still in the store queue")
        values = [(data >> (8 * index)) & 0xFF for index in range(access.size)]
        self.stores.append(Store(access, values))

    def commit(self, tag):
        waiting = [store for store in self.stores if not store.committed]
        if not waiting:
            raise CaseError("commit with no uncommitted store")
        if waiting[0].access.tag != tag:
            raise CaseError(f"commit tag {tag} is not the oldest uncommitted store {waiting[0].access.tag}")
        waiting[0].committed = True

    # CACHE AND BUS EVENTS

    def drain(self, tag):
        if not self.stores or self.stores[0].access.tag != tag:
            raise CaseError(f"drain of store {tag} that is not at the queue head")
        store = self.stores.pop(0)
        if not store.committed:
            raise CaseError(f"drain of uncommitted store {tag}")
        for address, value in zip(store.access.bytes, store.data):
            self.drained[address] = value

    def dirty(self, line):
        return any(address // LINE_BYTES == line for address in self.drained)

    def evict(self, line):
        if not self.dirty(line):
            raise CaseError(f"eviction of line {line:07x}, which holds no drained store")
        words = self.line_words(line)
        for address in [address for address in self.drained if address // LINE_BYTES == line]:
            self.memory[address] = self.drained.pop(address)
        self.output.append(f"evict {line:07x} " + " ".join(f"{word:016x}" for word in words))

    def fill(self, line):
        # A fill of a line whose drained bytes were never evicted would bring stale memory.
        if self.dirty(line):
            raise CaseError(f"fill of line {line:07x} while its dirty copy is still in the unit")
        words = self.line_words(line)
        self.output.append(f"fill {line:07x} " + " ".join(f"{word:016x}" for word in words))

    def set_memory(self, address, word):
        base = address & ~7
        for byte in range(8):
            self.memory[base + byte] = (word >> (8 * byte)) & 0xFF

    # REGISTERS AND RESETS

    def register_write(self, address, data):
        if address == CROSSING_ADDRESS:
            self.crossing = data & 1
        if address != CONTROL_ADDRESS:
            return
        if data & 3 == 3:
            self.control = (self.control & 3) | (data & 4)
        else:
            self.control = data & 7

    def register_read(self, address):
        if address == ID_ADDRESS:
            value = ID_VALUE
        elif address == CONTROL_ADDRESS:
            value = self.control
        elif address == CROSSING_ADDRESS:
            value = self.crossing
        else:
            value = 0
        self.output.append(f"read {address:02x} {value:08x}")
        return value

    def core_reset(self):
        self.stores.clear()
        self.drained.clear()
        self.control = 0
        self.crossing = 0


# CASE FILES

def number(text):
    return int(text, 0)


def make_access(tag, address, size, options):
    if not 0 <= tag <= 15:
        raise CaseError(f"tag {tag} out of range")
    if not 1 <= size <= 16:
        raise CaseError(f"size {size} out of range")
    if not 0 <= address < 1 << 32:
        raise CaseError(f"address {address:x} out of range")
    offset = address % LINE_BYTES
    line = address // LINE_BYTES
    crossing = offset + size > LINE_BYTES
    if line % 64 == 63:
        if crossing and "next" not in options:
            raise CaseError(f"page-crossing access at {address:08x} needs next=FRAME")
        second = options.get("next", 0) << 6
    else:
        second = line + 1
    addresses = []
    for index in range(size):
        if offset + index < LINE_BYTES:
            addresses.append(address + index)
        else:
            addresses.append(second * LINE_BYTES + offset + index - LINE_BYTES)
    return Access(tag, address, size, addresses, crossing)


def split_options(words):
    plain = []
    options = {}
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            options[key] = number(value)
        else:
            plain.append(word)
    return plain, options


def run_case(lines):
    unit = Unit()
    for number_of_line, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        arguments, options = split_options(arguments)
        try:
            if command == "load":
                signed = "signed" in arguments
                arguments = [word for word in arguments if word != "signed"]
                tag, address, size = (number(word) for word in arguments)
                unit.load(make_access(tag, address, size, options), signed)
            elif command == "store":
                tag, address, size, data = (number(word) for word in arguments)
                unit.store(make_access(tag, address, size, options), data)
            elif command == "commit":
                unit.commit(number(arguments[0]))
            elif command == "drain":
                unit.drain(number(arguments[0]))
            elif command == "evict":
                unit.evict(number(arguments[0]) // LINE_BYTES)
            elif command == "fill":
                unit.fill(number(arguments[0]) // LINE_BYTES)
            elif command == "memory":
                unit.set_memory(number(arguments[0]), number(arguments[1]))
            elif command == "write":
                unit.register_write(number(arguments[0]), number(arguments[1]))
            elif command == "read":
                unit.register_read(number(arguments[0]))
            elif command == "reset":
                unit.core_reset()
            elif command in ("regreset", "bench"):
                pass
            else:
                raise CaseError(f"unknown command {command}")
        except (ValueError, IndexError) as error:
            raise CaseError(f"line {number_of_line}: bad arguments for {command}: {error}") from error
        except CaseError as error:
            raise CaseError(f"line {number_of_line}: {error}") from error
    return unit


def main():
    parser = argparse.ArgumentParser(description="Expected responses of a Hondarribia-LSU transaction case")
    parser.add_argument("case")
    arguments = parser.parse_args()
    with open(arguments.case) as handle:
        try:
            unit = run_case(handle.read().splitlines())
        except CaseError as error:
            print(f"{arguments.case}: {error}", file=sys.stderr)
            return 1
    for line in unit.output:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
