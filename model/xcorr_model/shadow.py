"""Register shadow in both SRAMs and the restore that reads it."""
import dataclasses

from . import crc, secded
from .registers import CONTROL, CONTROL_BITS, DUMP_LENGTH, LANE_ENABLE, M_MAX, Registers, m_min

SRAM_MEMORY = (3, 4)
SHADOW_REGISTERS = (CONTROL, DUMP_LENGTH, LANE_ENABLE)

# how a reload with both copies corrupted spoils them
CRC_SPOIL = 0xFFFFFFFF << 32
CODEWORD_SPOIL = 0b11


@dataclasses.dataclass(frozen=True)
class Restore:
    registers: Registers
    corrected: tuple
    uncorrectable: tuple


def record(registers):
    """Data of the two codewords, the CRC over {16'h0, LANE_ENABLE, 16'h0, DUMP_LENGTH, CONTROL}."""
    low = registers.dump_length << 32 | registers.control
    check = crc.crc32((registers.lane_enable << 64 | low).to_bytes(12, "little"))
    return low, check << 32 | registers.lane_enable


def copies(registers, good=True):
    """The codewords of SRAM 0 and SRAM 1, written whole or corrupted as a scenario's reload asks.

    A corrupted copy of SRAM 0 keeps good codewords with the CRC inverted, and
    each codeword of SRAM 1 has data bits 1 and 0 inverted, a double error.
    """
    words = tuple(secded.encode(data) for data in record(registers))
    if good:
        return words, words
    low, high = record(registers)
    return (secded.encode(low), secded.encode(high ^ CRC_SPOIL)), tuple(word ^ CODEWORD_SPOIL for word in words)


def read(words):
    """(registers or None, corrected words, uncorrectable words) of one copy as its controller reads it."""
    decoded = [secded.decode(word) for word in words]
    corrected = sum(flag for _, flag, _ in decoded)
    uncorrectable = sum(flag for _, _, flag in decoded)
    low, high = decoded[0][0], decoded[1][0]
    found = Registers(control=low & 0xFFFFFFFF, dump_length=low >> 32 & 0xFFFF, lane_enable=high & 0xFFFF)
    usable = not uncorrectable and record(found)[1] >> 32 == high >> 32
    passes = found.control >> 4 & 3
    usable = usable and passes in (1, 2) and m_min(found.test, passes) <= found.dump_length <= M_MAX
    registers = dataclasses.replace(found, control=found.control & CONTROL_BITS) if usable else None
    return registers, corrected, uncorrectable


def restore(stored):
    """The copy of SRAM 0 if it passes, else that of SRAM 1, else None, and the words each read counts."""
    results = [read(words) for words in stored]
    chosen = next((registers for registers, _, _ in results if registers is not None), None)
    return Restore(chosen, tuple(r[1] for r in results), tuple(r[2] for r in results))
