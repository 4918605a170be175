"""Lane event counts of the status packets, over the intervals between status packets."""
import bisect

from .model import (
    BLOCK_SPECTRA, CRC_COUNT_MAX, NUMBER_COUNT_MAX, PASS_BLOCKS, RELOCK_COUNT_MAX, STATUS_GUARD,
)
from .packets import MEMORIES
from .scenario import LANES, ScenarioError

ENABLE_ZONE = (-2, 4)
LIMITS = (CRC_COUNT_MAX, NUMBER_COUNT_MAX, RELOCK_COUNT_MAX)
MEMORY_COUNT_MAX = 0xFFFF
NAMES = ("CRC rejects", "number rejects", "relocks")
FOREVER = 1 << 62


class LaneCounter:
    """Counts whose value does not depend on when the design takes its snapshot.

    Every frame is certainly counted, certainly not, or ambiguous (near a
    status packet, a reload, a restart of the counts, a change of LANE_ENABLE,
    or outside the time the timebase runs). A count is fixed only if it
    saturates to the same value with and without the ambiguous frames.
    All positions here are true spectrum numbers, as the lanes send them.
    """

    def __init__(self, model, result, clears):
        self.schedules = model.lanes
        self.first_spectrum = model.scenario.start
        self.result = result
        self.epochs = result.epochs
        guard = STATUS_GUARD * BLOCK_SPECTRA
        epochs = self.epochs

        self.spans = []
        for epoch in epochs:
            end = FOREVER if epoch.end is None else epoch.true_spectrum(epoch.end)
            self.spans.append((epoch.true_spectrum(epoch.start), end))
        self.span_starts = [first for first, _ in self.spans]

        self.snapshots = []
        for dump in result.dumps:
            epoch = epochs[dump.epoch]
            self.snapshots.append((epoch.true_spectrum(dump.readout_start + PASS_BLOCKS), not dump.cuttable))
        self.clears = sorted(clears)

        zones = [(-FOREVER, self.spans[0][0])]
        for (_, end), (following, _) in zip(self.spans, self.spans[1:]):
            zones.append((end - guard, following + guard))
        previous = -FOREVER
        for point, certain in self.snapshots:
            zones.append((point - guard, point + guard))
            if not certain:
                zones.append((previous, point + guard))
            else:
                previous = point
        for point in self.clears:
            zones.append((point - guard, point + guard))
        self.lane_zones = []
        for lane in range(LANES):
            lane_zones = list(zones)
            for epoch in epochs:
                for block, state, before in zip(epoch.blocks[1:], epoch.states[1:], epoch.states):
                    if (state.lane_enable ^ before.lane_enable) >> lane & 1:
                        lane_zones.append((epoch.true_spectrum(block + ENABLE_ZONE[0]),
                                           epoch.true_spectrum(block + ENABLE_ZONE[1])))
            self.lane_zones.append(lane_zones)

    def epoch_at(self, spectrum):
        index = bisect.bisect_right(self.span_starts, spectrum) - 1
        if index < 0 or spectrum >= self.spans[index][1]:
            return None
        return self.epochs[index]

    def enabled(self, lane, spectrum):
        epoch = self.epoch_at(spectrum)
        if epoch is None:
            return False
        block = (spectrum + epoch.offset) // BLOCK_SPECTRA
        return bool(epoch.at(block).lane_enable >> lane & 1)

    def ambiguous(self, lane, first, last=None):
        last = first + 1 if last is None else last
        return any(z0 < last and first < z1 for z0, z1 in self.lane_zones[lane])

    def frame(self, lane, spectrum, points=True):
        """(CRC reject, number reject) of one frame."""
        schedule = self.schedules[lane]
        epoch = self.epoch_at(spectrum)
        if epoch is None or spectrum < self.first_spectrum or schedule.down(spectrum):
            return 0, 0
        if not self.enabled(lane, spectrum):
            return 0, 0
        kinds = schedule.kinds(spectrum) if points else []
        if "lost" in kinds:
            return 0, 0
        if "crc" in kinds or "header" in kinds:
            return 1, 0
        if schedule.offset(spectrum) != epoch.offset or not epoch.in_window[lane] or "antenna" in kinds:
            return 0, 1
        return 0, 0

    def count(self, lane, low, high):
        """Certain and ambiguous counts of frames low <= spectrum < high."""
        schedule = self.schedules[lane]
        certain = [0, 0, 0]
        unsure = [0, 0, 0]
        edges = {low, high, self.first_spectrum}
        for first, until in schedule.downs:
            edges.update((first, until))
        edges.update(first for first, _ in schedule.renumbers)
        for first, end in self.spans:
            edges.update((first, end))
        for epoch in self.epochs:
            edges.update(epoch.true_spectrum(block) for block in epoch.blocks)
        for z0, z1 in self.lane_zones[lane]:
            edges.update((z0, z1))
        edges = sorted(edge for edge in edges if low <= edge <= high)
        for first, last in zip(edges, edges[1:]):
            bucket = unsure if self.ambiguous(lane, first) else certain
            crc_reject, number_reject = self.frame(lane, first, points=False)
            bucket[0] += crc_reject * (last - first)
            bucket[1] += number_reject * (last - first)
        for spectrum in schedule.points:
            if low <= spectrum < high:
                bucket = unsure if self.ambiguous(lane, spectrum) else certain
                with_points = self.frame(lane, spectrum)
                without = self.frame(lane, spectrum, points=False)
                bucket[0] += with_points[0] - without[0]
                bucket[1] += with_points[1] - without[1]
        for first, until in schedule.downs:
            relock = until - 1
            if low <= relock < high and self.enabled(lane, relock):
                bucket = unsure if self.ambiguous(lane, first, until) else certain
                bucket[2] += 1
        return certain, unsure

    def assign(self):
        previous = -1
        for dump, (snapshot, certain_snapshot) in zip(self.result.dumps, self.snapshots):
            low = previous + 1
            cleared = [clear for clear in self.clears if previous < clear <= snapshot]
            if cleared:
                low = max(low, cleared[-1])
            events = []
            for lane in range(LANES):
                certain, unsure = self.count(lane, low, snapshot + 1)
                values = []
                for name, limit, sure, extra in zip(NAMES, LIMITS, certain, unsure):
                    value = min(sure, limit)
                    if min(sure + extra, limit) != value:
                        raise ScenarioError(
                            f"lane {lane} {name} in the status packet of dump {dump.number} (epoch {dump.epoch}) "
                            f"depend on timing: {sure} certain, {extra} near an edge")
                    values.append(value)
                events.append(tuple(values))
            dump.lane_events = tuple(events)
            if certain_snapshot:
                previous = snapshot

    def assign_memory(self, events):
        """Corrected and uncorrectable words per memory in each status packet.

        An event counts in the first status packet of pass 0 after it, unless a
        control reset or a reload restarts the counts in between. The restore
        after a reload reads before the new timebase starts and belongs to the
        new epoch whatever the old one's readout did. Any other event near a
        status packet, a restart of the counts or a readout that may be cut is
        refused.
        """
        guard = STATUS_GUARD * BLOCK_SPECTRA
        zones = []
        previous = -FOREVER
        for dump, (point, certain) in zip(self.result.dumps, self.snapshots):
            zones.append((dump.epoch, point - guard, point + guard))
            if not certain:
                zones.append((dump.epoch, previous, point + guard))
            else:
                previous = point
        for event in events:
            near = [z0 < event.spectrum < z1 for epoch, z0, z1 in zones if epoch >= event.epoch or not event.restore]
            if not event.restore:
                near += [abs(event.spectrum - clear) < guard for clear in self.clears]
            if any(near):
                raise ScenarioError(
                    f"memory {event.memory} words read at spectrum {event.spectrum} (epoch {event.epoch}) "
                    f"count in a status packet that depends on timing")

        previous = -1
        for dump, (snapshot, certain_snapshot) in zip(self.result.dumps, self.snapshots):
            low = previous + 1
            cleared = [clear for clear in self.clears if previous < clear <= snapshot]
            if cleared:
                low = max(low, cleared[-1])
            corrected = [0] * MEMORIES
            uncorrectable = [0] * MEMORIES
            for event in events:
                if event.epoch <= dump.epoch and low <= event.spectrum <= snapshot:
                    corrected[event.memory] += event.corrected
                    uncorrectable[event.memory] += event.uncorrectable
            dump.memory = tuple((min(c, MEMORY_COUNT_MAX), min(u, MEMORY_COUNT_MAX))
                                for c, u in zip(corrected, uncorrectable))
            if certain_snapshot:
                previous = snapshot
