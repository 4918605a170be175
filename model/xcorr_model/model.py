"""Expected dump-link packets of a scenario."""
import bisect
import dataclasses
import math

import numpy as np

from . import packed, packets, shadow, tiles
from .lane import LaneSchedule, RELOCK_IDLE_SPECTRA
from .registers import (
    RESET_CONTROL, RESET_CORE, RESET_LANES_LEFT, RESET_LANES_RIGHT, RESET_LINK, RESET_NAMES,
    RESET_SRAM, SOFT_RESET, Registers,
)
from .scenario import LANES, Reload, ScenarioError

BLOCK_SPECTRA = 16
SHORT_BLOCKS = 16
CHANNELS = 64
PRODUCTS = 544
# a dump after one sent twice lasts at least this, so both passes end in time
TWICE_MIN = 48
BLOCK_NS = 81920
SYMBOL_NS = 100

# K27.7, K29.7 and one K28.5 around each packet
PASS_SYMBOLS = 64 * (packets.CHANNEL_BYTES + 3) + packets.STATUS_BYTES + 3
PASS_BLOCKS = math.ceil(PASS_SYMBOLS * SYMBOL_NS / BLOCK_NS)
READY_DELAY = 17
FIRST_PACKET_BLOCKS = 8
READY_GUARD = 3
LINK_GUARD = 16
STATUS_GUARD = 48
ENABLE_DELAY = 3
IDLE_DUMPS = 10000
BATCH_BLOCKS = 32
CRC_COUNT_MAX = 0xFFFF
NUMBER_COUNT_MAX = 0xFF
RELOCK_COUNT_MAX = 0xFF
# the lane header word counts clamped parts in 8 bits
CLAMP_COUNT_MAX = 0xFF

# timebase vote, in core cycles
CYCLES_PER_NS = 0.09
SPECTRUM_CYCLES = 460.8
WINDOW_CYCLES = 1858.6
CENTRING_CYCLES = 20
GROUP_MARGIN_CYCLES = 50
ACQUISITION_SPECTRA = (-64, 32)
START_LATEST = 256
RENUMBER_MIN = 64

FLAG_PARTIAL = 1
FLAG_DEFAULTS = 2
FLAG_REACQUIRED = 4
FLAG_FREE_RUN = 8
FLAG_TIE = 16

CLAMPED_PART = np.array([0, 1, 2, 3, 4, 5, 6, 7, -7, -7, -6, -5, -4, -3, -2, -1], dtype=np.int8)
PRODUCT_GATHER = tiles.PRODUCT_ROW * 32 + tiles.PRODUCT_COL


@dataclasses.dataclass(frozen=True)
class MemoryEvent:
    """Words one read found corrected or uncorrectable, at a true spectrum number."""
    epoch: int
    spectrum: int
    memory: int
    corrected: int
    uncorrectable: int
    restore: bool = False


@dataclasses.dataclass
class Dump:
    epoch: int
    number: int
    boundary: int
    end: int
    length: int
    passes: int
    link: bool = False
    ready: int = 0
    readout_start: int = 0
    readout_end: int = 0
    sent: bool = False
    cuttable: str = ""
    flags: int = 0
    summed: np.ndarray = None
    sums: np.ndarray = None
    flagged: np.ndarray = None
    lane_events: tuple = None
    memory: tuple = ((0, 0),) * packets.MEMORIES

    def buffer(self):
        return self.number & 1

    def channel_start(self, channel, epoch_start):
        if self.number == 0:
            return epoch_start * BLOCK_SPECTRA
        return (self.boundary + channel % 16) * BLOCK_SPECTRA

    def channel_flags(self, channel):
        partial = self.number == 0 or self.summed[channel] != self.length
        return self.flags | int(partial)

    def status_flags(self):
        partial = self.number == 0 or bool(np.any(self.summed != self.length))
        return self.flags | int(partial)


class Epoch:
    """Time from one start of the timebase to the next core reset or reload."""

    def __init__(self, index, start, registers, writes, defaults):
        self.index = index
        self.start = start
        self.registers = registers
        self.defaults = defaults
        self.writes = writes
        self.resets = []
        self.end = None
        self.end_kind = None
        self.dumps = []
        self.offset = 0
        self.in_window = [True] * LANES
        self.tie = False
        self.free_run = False
        self.blocks = [start - 1]
        self.states = [registers]
        self.rewrites = []
        for write in writes:
            state, accepted, _ = self.states[-1].write(write.address, write.value, f"line {write.line}")
            self.blocks.append(write.spectrum // BLOCK_SPECTRA)
            self.states.append(state)
            if accepted and write.address in shadow.SHADOW_REGISTERS:
                self.rewrites.append((self.blocks[-1], state, write.line))

    def at(self, block):
        """Registers after every write of the epoch made up to and during block."""
        index = bisect.bisect_right(self.blocks, block) - 1
        return self.states[max(index, 0)]

    def resets_of(self, domain):
        return [block for block, bit, _ in self.resets if bit == domain]

    def true_spectrum(self, block):
        """Spectrum number the lanes send at the time the array reads block."""
        return block * BLOCK_SPECTRA - self.offset

    def enabled_ever(self, lane):
        return any(state.lane_enable >> lane & 1 for state in self.states)


class Result:
    def __init__(self):
        self.packets = []
        self.dumps = []
        self.epochs = []

    def lines(self):
        return [packets.to_hex(packet.to_bytes()) for packet in self.packets]

    def groups(self):
        """Packets per sent dump, with the reason a dump may be cut short."""
        groups = []
        for dump in self.dumps:
            members = [p for p in self.packets if p.epoch == dump.epoch and p.dump == dump.number]
            groups.append((dump, members))
        return groups


def _convert(block, source, target):
    """A block of one epoch's timebase in the numbering of another, rounded up."""
    if source is target:
        return block
    return -(-(source.true_spectrum(block) + target.offset) // BLOCK_SPECTRA)


def _provider(start_blocks):
    if callable(start_blocks):
        return start_blocks
    if isinstance(start_blocks, int):
        start_blocks = [start_blocks]
    blocks = list(start_blocks)

    def provide(epoch, _packet_index):
        if epoch >= len(blocks):
            raise ScenarioError(f"no start block given for epoch {epoch}")
        return blocks[epoch]

    return provide


class Model:
    def __init__(self, scenario, reacquired=None):
        self.scenario = scenario
        # A timebase reacquisition in block B(1) + reacquired of the first epoch, which the model does not
        # follow. Only the dumps before it are then exact, without the short integrations it cut.
        self.reacquired = reacquired
        self.lanes = [LaneSchedule(scenario, lane) for lane in range(LANES)]
        registers = Registers()
        for write in scenario.registers:
            registers, _, resets = registers.write(write.address, write.value, f"line {write.line}")
            if resets:
                raise ScenarioError(f"line {write.line}: reg cannot pulse a reset, use write")
        self.initial = registers
        for lane, schedule in enumerate(self.lanes):
            for first, value in schedule.renumbers:
                if 0 < abs(value - first) < RENUMBER_MIN:
                    raise ScenarioError(f"lane {lane} renumbered by less than {RENUMBER_MIN} spectra, not modelled")
        self.actions = sorted(scenario.writes + scenario.reloads, key=lambda action: (action.spectrum, action.line))

    def run(self, start_blocks, plan_only=False):
        """Expected packets, or with plan_only the dumps' timing and lane counts alone."""
        provide = _provider(start_blocks)
        result = Result()
        self.link_free = 0
        registers = self.initial
        defaults = False
        position = 0
        previous = None
        packet_count = 0
        sent = 0
        clears = []
        # the testbench writes whole copies before the first start
        stored = shadow.copies(registers)
        memory_events = []

        while sent < self.scenario.dumps:
            index = len(result.epochs)
            start = provide(index, packet_count)

            writes, resets, end = [], [], None
            while position < len(self.actions):
                action = self.actions[position]
                block = action.spectrum // BLOCK_SPECTRA
                if block < start:
                    raise ScenarioError(
                        f"line {action.line}: spectrum {action.spectrum} comes before the timebase of "
                        f"epoch {index} starts at spectrum {start * BLOCK_SPECTRA}")
                position += 1
                if isinstance(action, Reload):
                    end = (block, "reload", action)
                    break
                if action.address == SOFT_RESET:
                    for bit in range(1, len(RESET_NAMES)):
                        if action.value >> bit & 1:
                            resets.append((block, bit, action.line))
                    if action.value & 1 << RESET_CORE:
                        end = (block, "core", action)
                        break
                    continue
                writes.append(action)

            epoch = Epoch(index, start, registers, writes, defaults)
            epoch.resets = resets
            if end:
                epoch.end, epoch.end_kind = end[0], end[1]
            result.epochs.append(epoch)
            self._vote(epoch, previous)
            if previous is not None:
                self.link_free = _convert(self.link_free, previous, epoch)
                self._check_carried_readouts(previous, epoch)
            sent += self._plan_dumps(epoch, self.scenario.dumps - sent)
            self._check_resets(epoch, result)
            if not plan_only:
                self._integrate(epoch)
            for dump in epoch.dumps:
                if dump.sent:
                    result.dumps.append(dump)
                    packet_count += dump.passes * (CHANNELS + 1)
            clears += [epoch.true_spectrum(block) for block in epoch.resets_of(RESET_CONTROL)]
            stored = self._shadow_reads(epoch, stored, memory_events)

            if end is None:
                break
            previous = epoch
            registers = epoch.at(end[0])
            defaults = False
            if end[1] == "reload":
                clears.append(epoch.true_spectrum(end[0]))
                stored = shadow.copies(registers, end[2].shadow_good)
                restored = self._restore(stored, index + 1, epoch.true_spectrum(end[0]), True, memory_events)
                if restored is None:
                    registers, defaults = Registers(), True
                elif restored != registers:
                    raise ScenarioError(f"line {end[2].line}: the shadow restores {restored}, not {registers}")

        if sent < self.scenario.dumps:
            raise ScenarioError(f"only {sent} of {self.scenario.dumps} dumps are sent")
        from .counts import LaneCounter
        counter = LaneCounter(self, result, clears)
        counter.assign()
        counter.assign_memory(memory_events)
        if plan_only:
            return result
        for dump in result.dumps:
            result.packets.extend(self._packets(dump, result.epochs[dump.epoch]))
        return result

    # timebase vote and acceptance window

    def _lane_cycles(self, lane, numbering):
        """Arrival offset of a lane in core cycles, for a numbering offset."""
        return self.scenario.skew[lane] * CYCLES_PER_NS - numbering * SPECTRUM_CYCLES

    def _drift_cycles(self, lane):
        return self.scenario.drift[lane][0] / 1000 * CYCLES_PER_NS

    def _vote_outcome(self, voters, spectrum, epoch):
        """(numbering offset, window centre in skew cycles, tie) of the vote among voters."""
        offsets = {lane: self._lane_cycles(lane, self.lanes[lane].offset(spectrum)) for lane in voters}
        groups = {}
        for lane in voters:
            low = offsets[lane]
            members = []
            for other in voters:
                distance = offsets[other] - low
                spread = self._drift_cycles(lane) + self._drift_cycles(other) + GROUP_MARGIN_CYCLES
                if abs(distance - WINDOW_CYCLES) < spread or (0 > distance > -spread):
                    raise ScenarioError(
                        f"epoch {epoch.index}: lanes {lane} and {other} sit at the edge of one group, not modelled")
                if 0 <= distance < WINDOW_CYCLES:
                    members.append(other)
            groups[tuple(sorted(members))] = members
        largest = max(len(members) for members in groups)
        tied = [members for members in groups if len(members) == largest]
        chosen = min(tied, key=lambda members: min(members))
        numberings = {self.lanes[lane].offset(spectrum) for lane in chosen}
        if len(numberings) != 1:
            raise ScenarioError(f"epoch {epoch.index}: the followed group mixes numberings, not modelled")
        numbering = numberings.pop()
        skews = [self.scenario.skew[lane] * CYCLES_PER_NS for lane in chosen]
        return numbering, (min(skews) + max(skews)) / 2, len(tied) > 1, chosen

    def _vote(self, epoch, previous):
        start = epoch.start
        begin = self.scenario.start if previous is None else previous.true_spectrum(previous.end)
        outcomes = set()
        anyone = False
        for numbering in {0} | {value - first for schedule in self.lanes for first, value in schedule.renumbers}:
            acquisition = start * BLOCK_SPECTRA - numbering
            first = acquisition + ACQUISITION_SPECTRA[0]
            last = acquisition + ACQUISITION_SPECTRA[1]
            certain, maybe = [], []
            for lane, schedule in enumerate(self.lanes):
                if not epoch.registers.lane_enable >> lane & 1 or acquisition < self.scenario.start:
                    continue
                if schedule.offset_changes(first, last):
                    raise ScenarioError(f"epoch {epoch.index}: lane {lane} changes its numbering at acquisition")
                if schedule.down_covers(first, last):
                    continue
                (maybe if schedule.down_overlaps(first, last) else certain).append(lane)
            if maybe:
                raise ScenarioError(f"epoch {epoch.index}: lanes {maybe} may or may not be locked at acquisition")
            if not certain:
                continue
            anyone = True
            outcome = self._vote_outcome(certain, acquisition, epoch)
            if outcome[0] == numbering:
                outcomes.add(outcome[:3])
        if len(outcomes) > 1:
            # several numberings fit, take the one whose start follows the reset in time
            latest = begin + START_LATEST * BLOCK_SPECTRA
            outcomes = {o for o in outcomes if begin <= start * BLOCK_SPECTRA - o[0] <= latest}
        if len(outcomes) > 1:
            raise ScenarioError(f"epoch {epoch.index}: start block {start} fits more than one vote of the lanes")
        if not outcomes:
            if anyone:
                raise ScenarioError(f"epoch {epoch.index}: start block {start} fits no vote of the lanes")
            if epoch.index != 0:
                raise ScenarioError(f"epoch {epoch.index}: free-running timebase after a reset is not modelled")
            epoch.free_run = True
            epoch.in_window = [False] * LANES
            for lane in range(LANES):
                if epoch.enabled_ever(lane):
                    raise ScenarioError(f"lane {lane} is enabled while the timebase free-runs, not modelled")
            return
        outcome = outcomes.pop()

        epoch.offset, centre, epoch.tie = outcome
        if epoch.true_spectrum(start) < self.scenario.start:
            raise ScenarioError(f"epoch {epoch.index}: start block {start} lies before the first frame")
        if previous is not None and epoch.true_spectrum(start) <= previous.true_spectrum(previous.end):
            raise ScenarioError(f"epoch {epoch.index}: start block {start} is not after the reset")
        half = WINDOW_CYCLES / 2
        for lane in range(LANES):
            distance = abs(self.scenario.skew[lane] * CYCLES_PER_NS - centre)
            spread = CENTRING_CYCLES + self._drift_cycles(lane)
            if distance + spread <= half:
                epoch.in_window[lane] = True
            elif distance - spread >= half:
                epoch.in_window[lane] = False
            elif epoch.enabled_ever(lane):
                raise ScenarioError(f"epoch {epoch.index}: lane {lane} sits at the edge of the acceptance window")

    # dump boundaries

    def _plan_dumps(self, epoch, wanted):
        start = epoch.start
        state = epoch.at(start - 1)
        length = state.dump_length
        boundary = start // (SHORT_BLOCKS * length) * SHORT_BLOCKS * length
        passes = state.passes
        sent = 0
        idle = 0
        number = 0
        while sent < wanted:
            if epoch.end is not None and boundary >= epoch.end:
                break
            end = boundary + SHORT_BLOCKS * length
            ready = end + READY_DELAY
            dump = Dump(epoch.index, number, boundary, end, length, passes)
            dump.ready = ready
            dump.readout_start = max(ready, self.link_free)
            dump.readout_end = dump.readout_start + passes * PASS_BLOCKS
            dump.link = epoch.at(dump.readout_start - 1).link
            dump.flags = epoch.free_run * FLAG_FREE_RUN | epoch.tie * FLAG_TIE
            if epoch.defaults and number == 0:
                dump.flags |= FLAG_DEFAULTS
            # a reacquisition up to block B(1) + 14 cuts the last short integration of dump 0 in some channels
            if self.reacquired is not None and epoch.index == 0 and number == 0 and self.reacquired < SHORT_BLOCKS - 1:
                dump.flags |= FLAG_PARTIAL | FLAG_REACQUIRED
            if not self._complete(epoch, dump):
                break
            if number == 0 and not dump.link:
                raise ScenarioError(f"epoch {epoch.index}: dump 0 is not sent, so its start block cannot be taken")
            epoch.dumps.append(dump)
            if dump.link:
                dump.sent = True
                sent += 1
                idle = 0
                self.link_free = dump.readout_end
            else:
                idle += 1
                if idle > IDLE_DUMPS:
                    raise ScenarioError("the dump link stays off")
            self._check_link_writes(epoch, dump)

            state = epoch.at(end - 1)
            length = max(state.dump_length, TWICE_MIN) if passes == 2 else state.dump_length
            passes = state.passes
            boundary = end
            number += 1
        if sent < wanted and not any(dump.sent for dump in epoch.dumps):
            raise ScenarioError(f"epoch {epoch.index} ends before it sends a dump, so its start block cannot be taken")
        return sent

    def _complete(self, epoch, dump):
        """Whether a dump of an epoch that ends in a reset or reload is read out."""
        if epoch.end is None:
            return True
        if epoch.end_kind == "core":
            if abs(epoch.end - dump.ready) <= READY_GUARD:
                raise ScenarioError(f"core reset at block {epoch.end} as dump {dump.number} becomes ready")
            return dump.ready < epoch.end
        if dump.readout_start - READY_GUARD <= epoch.end <= dump.readout_end + LINK_GUARD:
            dump.cuttable = "reload"
            return True
        return dump.readout_end < epoch.end

    def _check_link_writes(self, epoch, dump):
        for block, state, previous in zip(epoch.blocks[1:], epoch.states[1:], epoch.states):
            if state.link == previous.link:
                continue
            if dump.readout_start - READY_GUARD <= block < dump.readout_start:
                raise ScenarioError(f"LINK changed at block {block} as dump {dump.number} becomes ready")
            if dump.sent and dump.readout_start <= block <= dump.readout_end + LINK_GUARD:
                raise ScenarioError(f"LINK changed at block {block} while dump {dump.number} is read out")

    def _check_carried_readouts(self, previous, epoch):
        """A readout running at a core reset goes on until the new epoch writes its buffer."""
        if previous.end_kind != "core":
            return
        first_write = {0: epoch.start + 1}
        length = epoch.registers.dump_length
        first_write[1] = (epoch.start // (SHORT_BLOCKS * length) + 1) * SHORT_BLOCKS * length + SHORT_BLOCKS
        for dump in previous.dumps:
            if dump.sent and _convert(dump.readout_end, previous, epoch) + LINK_GUARD >= first_write[dump.buffer()]:
                raise ScenarioError(
                    f"the readout of dump {dump.number} of epoch {previous.index} runs into the first write of "
                    f"its buffer after the core reset, not modelled")

    # register shadow

    @staticmethod
    def _restore(stored, epoch, spectrum, after_reload, events):
        """Both controllers read their copy, and every word found bad is counted for its SRAM."""
        restored = shadow.restore(stored)
        for memory, corrected, uncorrectable in zip(shadow.SRAM_MEMORY, restored.corrected, restored.uncorrectable):
            if corrected or uncorrectable:
                events.append(MemoryEvent(epoch, spectrum, memory, corrected, uncorrectable, after_reload))
        return restored.registers

    @staticmethod
    def _shadow_reads(epoch, stored, events):
        """Copies rewritten by register writes and read again after each SRAM reset of an epoch."""
        steps = [(block, line, state) for block, state, line in epoch.rewrites]
        steps += [(block, line, None) for block, bit, line in epoch.resets if bit == RESET_SRAM]
        for block, line, state in sorted(steps, key=lambda step: (step[0], step[1])):
            if state is not None:
                stored = shadow.copies(state)
                continue
            # a reset can meet the write of the copies in the same block
            for rewrite in epoch.rewrites:
                if rewrite[0] == block:
                    raise ScenarioError(
                        f"line {line}: sram reset in block {block} meets the shadow write of line {rewrite[2]}")
            Model._restore(stored, epoch.index, epoch.true_spectrum(block), False, events)
        return stored

    # resets of single domains

    def _check_resets(self, epoch, result):
        dumps = result.dumps + [dump for dump in epoch.dumps if dump.sent]
        for block, bit, line in epoch.resets:
            name = RESET_NAMES[bit]
            if bit in (RESET_SRAM, RESET_LINK):
                for dump in dumps:
                    own = result.epochs[dump.epoch]
                    readout_start = _convert(dump.readout_start, own, epoch)
                    readout_end = _convert(dump.readout_end, own, epoch)
                    if readout_start - READY_GUARD <= block <= readout_end + LINK_GUARD:
                        if dump.number == 0 and block <= readout_start + FIRST_PACKET_BLOCKS:
                            raise ScenarioError(
                                f"line {line}: {name} reset may cut the first packet of dump 0, which gives the start")
                        dump.cuttable = name
            if bit == RESET_SRAM:
                self._check_sram_reset(epoch, block, line)
            if bit in (RESET_LANES_LEFT, RESET_LANES_RIGHT):
                lanes = range(0, 8) if bit == RESET_LANES_LEFT else range(8, 16)
                first = epoch.true_spectrum(block - 2)
                last = epoch.true_spectrum(block + 4) + RELOCK_IDLE_SPECTRA
                for lane in lanes:
                    if not epoch.at(block).lane_enable >> lane & 1:
                        continue
                    if not self.lanes[lane].down_covers(first, last):
                        raise ScenarioError(
                            f"line {line}: {name} reset at block {block} needs lane {lane} down around it")

    def _check_sram_reset(self, epoch, block, line):
        """An SRAM reset is modelled only while no short integration drains."""
        for drain in range(max(block - 1, epoch.start + 1), block + 2):
            first = max(epoch.start, drain - SHORT_BLOCKS)
            if epoch.at(first - 1).run:
                raise ScenarioError(
                    f"line {line}: sram reset at block {block} while short integrations drain, not modelled")

    # correlation

    def _integrate(self, epoch):
        if not epoch.dumps:
            return
        for dump in epoch.dumps:
            dump.summed = np.zeros(CHANNELS, dtype=np.int64)
            dump.sums = np.zeros((CHANNELS, PRODUCTS, 2), dtype=np.int64)
            dump.flagged = np.zeros(LANES, dtype=np.int64)
        boundaries = [dump.boundary for dump in epoch.dumps]
        start = epoch.start
        last = epoch.dumps[-1].end + SHORT_BLOCKS - 1
        slot = np.arange(CHANNELS) % SHORT_BLOCKS
        running = np.zeros(CHANNELS, dtype=bool)
        first_block = np.full(CHANNELS, -1, dtype=np.int64)
        short = np.zeros((CHANNELS, PRODUCTS, 2), dtype=np.int64)
        sram_resets = epoch.resets_of(RESET_SRAM)

        def close(channel, drain):
            if not running[channel]:
                return
            first = first_block[channel]
            if first == start:
                index = 0
            else:
                index = bisect.bisect_right(boundaries, first - channel % SHORT_BLOCKS) - 1
            dump = epoch.dumps[index]
            if first != start and first - channel % SHORT_BLOCKS >= dump.end:
                return
            if any(drain < reset < dump.ready for reset in sram_resets):
                return
            if (self.reacquired is not None and epoch.index == 0 and len(epoch.dumps) > 1
                    and drain > epoch.dumps[1].boundary + self.reacquired):
                return
            packed.check_width(short[channel], packed.PLANE_BITS, f"plane sum, channel {channel}")
            dump.sums[channel] += short[channel]
            dump.summed[channel] += 1
            packed.check_width(dump.sums[channel], packed.LONG_BITS, f"long-term sum, channel {channel}")

        for batch in range(start, last + 1, BATCH_BLOCKS):
            count = min(BATCH_BLOCKS, last + 1 - batch)
            products, flagged = self._blocks(epoch, batch, count)
            for offset in range(count):
                block = batch + offset
                index = bisect.bisect_right(boundaries, block) - 1
                if block < epoch.dumps[index].end:
                    epoch.dumps[index].flagged += flagged[offset]
                for channel in np.nonzero((slot == block % SHORT_BLOCKS) | (block == start))[0]:
                    close(channel, block)
                    first_block[channel] = block
                    running[channel] = epoch.at(block - 1).run
                    short[channel] = 0
                np.add(short, products[offset], out=short, where=running[:, None, None])
        for channel in np.nonzero(slot == (last + 1) % SHORT_BLOCKS)[0]:
            close(channel, last + 1)

        for dump in epoch.dumps:
            dump.sums[dump.summed == 0] = 0

    def _blocks(self, epoch, first_block, count):
        """Products (count, 64, 544, 2) and flagged parts (count, 16) of blocks."""
        spectra = count * BLOCK_SPECTRA
        first = epoch.true_spectrum(first_block)
        data = np.zeros((spectra, LANES, 128), dtype=np.uint8)
        valid = np.zeros((spectra, LANES), dtype=bool)
        blocks = np.arange(first_block, first_block + count)
        masks = np.array([epoch.at(block - ENABLE_DELAY).lane_enable for block in blocks], dtype=np.int64)
        for lane in range(LANES):
            lane_data, sent, crc_bad, antenna_bad, invalid, numbering = self.lanes[lane].batch(first, spectra)
            enabled = np.repeat((masks >> lane & 1).astype(bool), BLOCK_SPECTRA) & epoch.in_window[lane]
            number_ok = (numbering == epoch.offset) & ~antenna_bad
            valid[:, lane] = enabled & sent & ~crc_bad & number_ok & ~invalid
            data[:, lane] = lane_data
        high, low = data >> 4, data & 15
        clamped = np.minimum((high == 8).sum(axis=2) + (low == 8).sum(axis=2), CLAMP_COUNT_MAX)
        flagged = np.where(valid, clamped, 128)
        real = np.where(valid[:, :, None], CLAMPED_PART[high], 0)
        imaginary = np.where(valid[:, :, None], CLAMPED_PART[low], 0)

        # signal 2 * antenna + polarization from byte 2 * channel + polarization
        samples = (real.astype(np.float32) + 1j * imaginary.astype(np.float32)).astype(np.complex64)
        samples = samples.reshape(count, BLOCK_SPECTRA, LANES, CHANNELS, 2)
        samples = samples.transpose(0, 3, 2, 4, 1).reshape(count, CHANNELS, 2 * LANES, BLOCK_SPECTRA)
        matrix = (samples @ np.conj(samples).transpose(0, 1, 3, 2)).reshape(count, CHANNELS, -1)
        chosen = matrix[:, :, PRODUCT_GATHER]
        products = np.stack([chosen.real, chosen.imag], axis=-1).astype(np.int64)
        packed.check_width(products, packed.CELL_BITS, "cell block sum")
        return products, flagged.reshape(count, BLOCK_SPECTRA, LANES).sum(axis=1)

    # packets

    def _packets(self, dump, epoch):
        result = []
        for pass_number in range(dump.passes):
            for channel in range(CHANNELS):
                result.append(packets.Packet(
                    type=packets.CHANNEL, pass_number=pass_number, dump=dump.number, channel=channel,
                    flags=dump.channel_flags(channel), start=dump.channel_start(channel, epoch.start),
                    length=dump.length, summed=int(dump.summed[channel]), sums=dump.sums[channel],
                    epoch=epoch.index))
            result.append(packets.Packet(
                type=packets.STATUS, pass_number=pass_number, dump=dump.number, channel=0xFF,
                flags=dump.status_flags(), start=dump.boundary * BLOCK_SPECTRA, length=dump.length, summed=0,
                flagged=tuple(int(v) for v in dump.flagged), summed_counts=tuple(int(v) for v in dump.summed),
                lost=(0,) * CHANNELS, memory=dump.memory, lane_events=dump.lane_events,
                epoch=epoch.index))
        return result


def expected(scenario, start_blocks):
    return Model(scenario).run(start_blocks)
