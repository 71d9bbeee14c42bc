#!/usr/bin/env python3
# Gastropod-RFI reference model

"""Block-level reference model of Gastropod-RFI.

Values are bit-exact. Event times are estimates from latencies that the
specification leaves open (``Timing``), so a case holds only if it comes
out the same under every entry of ``TIMINGS``.
"""

import heapq
import os
import sys
from collections import deque
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arithmetic  # noqa: E402
import stimulus  # noqa: E402

LANES = stimulus.LANES
PARTITIONS = 4
LOCAL_CHANNELS = 64
CHANNELS = PARTITIONS * LOCAL_CHANNELS
ANTENNAS = 8
PAIRS = 36
BLOCK_SAMPLES = 256
DUMP_WORDS = CHANNELS * PAIRS
GAIN_WORDS = (LANES + 1) // 2

# STATUS bits
STEP_ERROR = 1 << 0
FRAME_ERROR = 1 << 1
REF_ZERO = 1 << 2
BEAM_SATURATION = 1 << 3
VIS_SATURATION = 1 << 4
DUMP_UNCORRECTED = 1 << 5
START_MISSED = 1 << 6
ABORTED = 1 << 7
DUMP_SKIPPED = 1 << 8

# Register and window addresses
ADDRESS_CONTROL = 0x00000
ADDRESS_FRAMES = 0x00004
ADDRESS_STATUS = 0x00008
ADDRESS_INTEGRATIONS = 0x00010
ADDRESS_DUMPS_CORRECTED = 0x00014
ADDRESS_DUMPS_PASSED = 0x00018
ADDRESS_ID = 0x0001C
SRAM_WINDOW = 0x20000
RECIPROCAL_WINDOW = 0x30000


class Unspecified(Exception):
    """The scenario reaches a case that the specification leaves open."""


@dataclass
class Block:
    channel: int
    number: int
    length: int = BLOCK_SAMPLES
    profile: int = stimulus.PROFILE_NORMAL
    wait_dumps: int = 0


@dataclass
class Dump:
    number: int
    trigger_partition: int = 0
    trigger_samples: int = 0
    delay: int = 0
    loud: int = -1


@dataclass
class Scenario:
    seed: int
    frames: int
    run_partition: int
    run_samples: int
    run_delay: int
    skews: list
    blocks: list
    dumps: list


@dataclass
class Timing:
    """Latencies in core cycles that the specification leaves open."""

    run: int
    arm: int
    abort: int
    write: int
    update: int
    dump_start: int
    dump_cycles_per_word: int
    dump_out: int
    retry: int


FAST = Timing(run=12, arm=2, abort=2, write=3, update=6, dump_start=2, dump_cycles_per_word=1, dump_out=6, retry=1)
SLOW = Timing(run=80, arm=60, abort=60, write=40, update=60, dump_start=300, dump_cycles_per_word=2, dump_out=40,
              retry=3)
MIXED = Timing(run=40, arm=20, abort=20, write=10, update=40, dump_start=50, dump_cycles_per_word=1, dump_out=10,
               retry=2)
TIMINGS = {"fast": FAST, "slow": SLOW, "mixed": MIXED}


# Stimulus per block, shared by all runs of the model
_block_cache = {}


def block_data(seed, partition, index, block):
    key = (seed, partition, index, block.channel, block.length, block.profile)
    if key not in _block_cache:
        ant, ref, beam = stimulus.block(seed, partition, block.channel, index, block.length, block.profile)
        sums = arithmetic.block_sums(ant, ref, beam) if block.length == BLOCK_SAMPLES else None
        _block_cache[key] = (ant, ref, beam, sums)
    return _block_cache[key]


class Integration:
    def __init__(self, generation, number):
        self.generation = generation
        self.number = number
        self.started = set()
        self.updates = 0
        self.done = False
        self.aborted = False
        self.report_bank = {}

    def live(self):
        return bool(self.started) and not self.done and not self.aborted

    def name(self):
        return "integration %d (start %d)" % (self.number, self.generation)


class Partition:
    def __init__(self, index, blocks, skew):
        self.index = index
        self.blocks = blocks
        self.next_block = 0
        self.free_at = skew
        self.samples = 0
        self.waiting = False
        self.hold_since = None
        self.link_seen = False
        self.link_intg = 0
        self.framing = False
        self.previous_channel = 0
        self.previous_length = BLOCK_SAMPLES
        self.mode = "idle"
        self.arm_number = None
        self.intg = None
        self.frame = 0
        self.ended = False
        self.after_normal_end = False
        self.clean_bank = 0
        self.flags = [[False] * LOCAL_CHANNELS for _ in range(2)]
        self.gains = [[None] * LOCAL_CHANNELS for _ in range(2)]
        self.bank_busy = [False, False]
        self.antennas = [np.zeros((LOCAL_CHANNELS, ANTENNAS, 2), dtype=np.int64) for _ in range(2)]
        self.lanes = [np.zeros((LOCAL_CHANNELS, LANES, 2), dtype=np.int64) for _ in range(2)]
        self.power = [np.zeros(LOCAL_CHANNELS, dtype=np.int64) for _ in range(2)]
        self.written = [np.zeros(LOCAL_CHANNELS, dtype=bool) for _ in range(2)]
        self.block_gains = []

    @property
    def target_bank(self):
        return 1 - self.clean_bank


class Model:
    def __init__(self, scenario, timing=FAST):
        self.scenario = scenario
        self.timing = timing
        self.frames = scenario.frames
        self.events = []
        self.order = 0
        self.timeline = []
        self.partitions = [Partition(p, scenario.blocks[p], scenario.skews[p]) for p in range(PARTITIONS)]

        self.run = False
        self.arming = False
        self.abort_pending = False
        self.generation = 0
        self.integrations = []
        self.awaiting = None
        self.queue = deque()
        self.update_busy = False
        self.reciprocals = [None] * CHANNELS
        self.status = 0
        self.integration_count = 0
        self.dumps_corrected = 0
        self.dumps_passed = 0

        self.dump_index = 0
        self.dump_trigger = [None] * len(scenario.dumps)
        self.dump_free_at = 0
        self.dump_active = False
        self.dump_held = None
        self.dumps_completed = 0
        self.dump_outcomes = []
        self.dump_outputs = []
        self.vis_saturations = 0
        self.cleaned = None

    # Event queue
    def at(self, time, action, *args):
        self.order += 1
        heapq.heappush(self.events, (time, self.order, action, args))

    def log(self, time, text):
        self.timeline.append((time, text))

    def wake(self, time):
        for partition in self.partitions:
            if partition.waiting:
                partition.waiting = False
                self.at(time + self.timing.retry, self.try_block, partition)

    def simulate(self):
        for partition in self.partitions:
            if partition.blocks:
                self.at(partition.free_at, self.try_block, partition)
        if self.scenario.run_samples == 0:
            self.at(self.scenario.run_delay + self.timing.run, self.write_run)
        for index, dump in enumerate(self.scenario.dumps):
            if dump.trigger_samples == 0:
                self.dump_trigger[index] = dump.delay
        self.offer_dump(0)
        while self.events:
            time, _, action, args = heapq.heappop(self.events)
            action(time, *args)
        for partition in self.partitions:
            if partition.next_block < len(partition.blocks):
                raise Unspecified("link %d stalls for good at block %d" % (partition.index, partition.next_block))
        if self.dump_index < len(self.scenario.dumps) or self.dump_active or self.dump_held:
            raise Unspecified("dump %d never completes" % self.dump_index)
        return self

    # Sample-count triggers of run and dumps
    def sample_triggers(self, time, partition, before):
        after = self.partitions[partition].samples
        scenario = self.scenario
        if partition == scenario.run_partition and before < scenario.run_samples <= after:
            fired = time + scenario.run_samples - before
            self.at(fired + scenario.run_delay + self.timing.run, self.write_run)
        for index, dump in enumerate(scenario.dumps):
            if dump.trigger_partition == partition and before < dump.trigger_samples <= after:
                self.dump_trigger[index] = time + dump.trigger_samples - before + dump.delay
        self.offer_dump(time)

    # Partition link
    def try_block(self, time, partition):
        if partition.next_block >= len(partition.blocks) or time < partition.free_at:
            return
        block = partition.blocks[partition.next_block]
        if not self.ready(partition, block):
            if partition.hold_since is None:
                partition.hold_since = time
            partition.waiting = True
            return
        if partition.hold_since is not None and time - partition.hold_since >= 16:
            self.log(partition.hold_since, "link %d held %d cycles before block %d" % (
                partition.index, time - partition.hold_since, partition.next_block))
        partition.hold_since = None
        self.start_block(time, partition, block)

    def ready(self, partition, block):
        if self.dumps_completed < block.wait_dumps:
            return False
        if partition.mode == "started" and partition.ended:
            following = (partition.intg.number + 1) % 4
            return not partition.bank_busy[following % 2] and partition.flags[partition.target_bank][0]
        if partition.mode == "started" and partition.after_normal_end:
            return partition.flags[partition.clean_bank][block.channel]
        if partition.mode == "armed" and block.channel == 0:
            return not partition.bank_busy[partition.arm_number % 2]
        return True

    def start_block(self, time, partition, block):
        index = partition.next_block
        p = partition.index

        # Check framing
        frame_error = partition.framing and (
            partition.previous_length != BLOCK_SAMPLES or block.channel != (partition.previous_channel + 1) % 64)
        step = partition.link_seen and block.number != partition.link_intg
        if frame_error:
            self.status |= FRAME_ERROR
            self.log(time, "link %d block %d: framing error" % (p, index))

        # Follow the partition's state
        context = None
        if partition.mode == "started":
            if frame_error:
                self.partition_error(time, partition, "framing error")
            elif partition.ended:
                following = (partition.intg.number + 1) % 4
                if step and block.number == following and block.channel == 0:
                    self.start_integration(time, partition, following, True)
                else:
                    self.status |= STEP_ERROR
                    self.partition_error(time, partition, "missing step at the end of %s" % partition.intg.name())
            elif step:
                self.status |= STEP_ERROR
                self.partition_error(time, partition, "step to %d inside %s" % (block.number, partition.intg.name()))
            elif block.channel == 0:
                partition.frame += 1
        elif partition.mode == "armed":
            if frame_error:
                raise Unspecified("framing error while armed on link %d" % p)
            if step and block.number == partition.arm_number:
                if block.channel == 0:
                    self.start_integration(time, partition, block.number, False)
                else:
                    self.status |= STEP_ERROR
                    partition.mode = "idle"
                    self.log(time, "link %d: step to %d off channel 0, missed" % (p, block.number))
                    self.request_abort(time, "missed start on link %d" % p)
        if partition.mode == "started":
            context = (partition.intg, partition.frame)

        # Take the gain for the whole block
        bank = partition.clean_bank
        if partition.flags[bank][block.channel]:
            gains = partition.gains[bank][block.channel]
        else:
            gains = [(0, 0)] * LANES
        partition.block_gains.append(tuple(gains))

        # Advance the link
        before = partition.samples
        partition.samples += block.length
        partition.link_seen = True
        partition.link_intg = block.number
        partition.framing = True
        partition.previous_channel = block.channel
        partition.previous_length = block.length
        partition.next_block += 1
        partition.free_at = time + block.length
        self.at(time + block.length, self.end_block, partition, index, block, context)
        self.at(time + block.length, self.try_block, partition)
        self.sample_triggers(time, p, before)
        if self.arming:
            self.at(time, self.arm_when_seen)

    def start_integration(self, time, partition, number, after_normal_end):
        if after_normal_end:
            partition.clean_bank ^= 1
        target = partition.target_bank
        partition.flags[target] = [False] * LOCAL_CHANNELS
        if partition.bank_busy[number % 2]:
            raise Unspecified("link %d starts %d on a busy bank" % (partition.index, number))
        partition.bank_busy[number % 2] = True
        generation = partition.intg.generation if after_normal_end else self.generation
        intg = self.integration(generation, number, time)
        intg.started.add(partition.index)
        intg.report_bank[partition.index] = target
        partition.intg = intg
        partition.mode = "started"
        partition.frame = 0
        partition.ended = False
        partition.after_normal_end = after_normal_end
        partition.arm_number = None
        if partition.index == 0:
            self.log(time, "link 0 starts %s, clean bank %d" % (intg.name(), partition.clean_bank))

    def integration(self, generation, number, time):
        for intg in self.integrations:
            if intg.generation == generation and intg.number == number and not intg.aborted:
                return intg
        intg = Integration(generation, number)
        self.integrations.append(intg)
        return intg

    def end_block(self, time, partition, index, block, context):
        if context is None or block.length != BLOCK_SAMPLES:
            return
        intg, frame = context
        if intg.aborted:
            return
        _, _, _, sums = block_data(self.scenario.seed, partition.index, index, block)
        antennas, lanes, power = sums
        bank = intg.number % 2
        channel = block.channel
        if frame == 0:
            partition.antennas[bank][channel] = antennas
            partition.lanes[bank][channel] = lanes
            partition.power[bank][channel] = power
        else:
            partition.antennas[bank][channel] += antennas
            partition.lanes[bank][channel] += lanes
            partition.power[bank][channel] += power
        partition.written[bank][channel] = True
        if frame == self.frames - 1:
            self.at(time + self.timing.write, self.report, partition, channel, intg)
            if channel == LOCAL_CHANNELS - 1:
                partition.ended = True

    def partition_error(self, time, partition, reason):
        self.log(time, "link %d: %s, abort" % (partition.index, reason))
        partition.mode = "idle"
        partition.ended = False
        self.request_abort(time, reason)

    # Sequencer
    def write_run(self, time):
        self.run = True
        self.log(time, "run")
        self.arming = True
        self.arm_when_seen(time)

    def arm_when_seen(self, time):
        if not self.arming or self.abort_pending:
            return
        if all(partition.link_seen for partition in self.partitions):
            self.arming = False
            self.at(time + self.timing.arm, self.arm)

    def arm(self, time):
        start = (self.partitions[0].link_intg + 2) % 4
        self.generation += 1
        self.log(time, "cfg_arm with start %d" % start)
        for partition in self.partitions:
            if partition.link_intg == start:
                self.status |= START_MISSED
                self.log(time, "link %d already carries %d, missed" % (partition.index, start))
                self.request_abort(time, "missed start")
            else:
                partition.mode = "armed"
                partition.arm_number = start
        self.wake(time)

    def request_abort(self, time, reason):
        if not self.abort_pending:
            self.abort_pending = True
            self.at(time + self.timing.abort, self.abort, reason)

    def abort(self, time, reason):
        self.abort_pending = False
        self.status |= ABORTED
        for intg in self.integrations:
            if not intg.done and not intg.aborted and (intg.started or intg.updates):
                intg.aborted = True
                self.log(time, "%s aborted (%s)" % (intg.name(), reason))
                if self.dump_held is intg:
                    raise Unspecified("a held dump waits for an aborted integration")
        self.queue = deque(report for report in self.queue if not report[3].aborted)
        kept = self.awaiting.number % 2 if self.awaiting else None
        for partition in self.partitions:
            partition.mode = "idle"
            partition.arm_number = None
            partition.ended = False
            partition.after_normal_end = False
            for bank in (0, 1):
                if bank != kept:
                    partition.bank_busy[bank] = False
        if self.run:
            self.arming = True
            self.arm_when_seen(time)
        self.wake(time)

    def report(self, time, partition, channel, intg):
        if intg.aborted:
            return
        self.queue.append((time, partition, channel, intg))
        self.pump(time)

    def pump(self, time):
        if self.update_busy or self.awaiting is not None:
            return
        while self.queue:
            arrival, partition, channel, intg = self.queue.popleft()
            if intg.aborted:
                continue
            self.update_busy = True
            self.at(max(time, arrival) + self.timing.update, self.update, partition, channel, intg)
            return

    def update(self, time, partition, channel, intg):
        self.update_busy = False
        bank = intg.number % 2
        power = int(partition.power[bank][channel])
        word, _, _ = arithmetic.reciprocal(power)
        gains = []
        for lane in range(LANES):
            y_re, y_im = (int(v) for v in partition.lanes[bank][channel][lane])
            gains.append(arithmetic.gain(y_re, y_im, word))
        if power == 0:
            self.status |= REF_ZERO
        target = intg.report_bank[partition.index]
        self.reciprocals[LOCAL_CHANNELS * partition.index + channel] = word
        partition.gains[target][channel] = gains
        partition.flags[target][channel] = True
        if not intg.aborted:
            intg.updates += 1
            if intg.updates == CHANNELS:
                intg.done = True
                self.integration_count += 1
                self.awaiting = intg
                self.log(time, "%s done, awaits its dump" % intg.name())
                if self.dump_held is intg:
                    self.dump_held = None
                    self.at(time + 1, self.corrected_dump, self.dump_index, intg)
        self.pump(time)
        self.wake(time)

    # Dumps
    def offer_dump(self, time):
        if self.dump_active or self.dump_held or self.dump_index >= len(self.scenario.dumps):
            return
        trigger = self.dump_trigger[self.dump_index]
        if trigger is None:
            return
        self.dump_active = True
        begin = max(trigger, self.dump_free_at) + self.timing.dump_start
        self.at(begin, self.begin_dump, self.dump_index)

    def begin_dump(self, time, index):
        dump = self.scenario.dumps[index]
        m = dump.number
        if self.awaiting is not None and self.awaiting.number != m:
            self.release(time, self.awaiting.number % 2)
            self.status |= DUMP_SKIPPED
            self.log(time, "dump %d (%d): %s dropped" % (index, m, self.awaiting.name()))
            self.awaiting = None
            self.pump(time)
        if self.awaiting is not None:
            self.corrected_dump(time, index, self.awaiting)
            return
        live = [intg for intg in self.integrations if intg.live() and intg.number == m]
        if live:
            self.dump_held = live[-1]
            self.log(time, "dump %d (%d): held for %s" % (index, m, live[-1].name()))
            return
        self.status |= DUMP_UNCORRECTED
        self.dumps_passed += 1
        self.log(time, "dump %d (%d): passed uncorrected" % (index, m))
        self.dump_outcomes.append("passed")
        self.dump_outputs.append(self.dump_values(index, None))
        self.at(time + DUMP_WORDS * self.timing.dump_cycles_per_word, self.end_dump, index, None)

    def corrected_dump(self, time, index, intg):
        self.log(time, "dump %d (%d): corrected with %s" % (index, self.scenario.dumps[index].number, intg.name()))
        self.dump_outcomes.append("corrected")
        self.dump_outputs.append(self.dump_values(index, intg))
        self.at(time + DUMP_WORDS * self.timing.dump_cycles_per_word, self.end_dump, index, intg)

    def dump_values(self, index, intg):
        seed = self.scenario.seed
        dump = self.scenario.dumps[index]
        words = []
        for channel in range(CHANNELS):
            partition = self.partitions[channel // LOCAL_CHANNELS]
            local = channel % LOCAL_CHANNELS
            for position in range(PAIRS):
                pair = stimulus.pair_at(seed, index, channel, position)
                v = stimulus.visibility(seed, index, channel, pair, channel == dump.loud)
                if intg is None:
                    out = v
                else:
                    a, b = stimulus.pair_antennas(pair)
                    bank = intg.number % 2
                    word = self.reciprocals[channel]
                    if word is None or not partition.written[bank][local]:
                        raise Unspecified("dump %d reads channel %d that was never written" % (index, channel))
                    x_a = tuple(int(x) for x in partition.antennas[bank][local][a])
                    x_b = tuple(int(x) for x in partition.antennas[bank][local][b])
                    out, saturated = arithmetic.correct(v, x_a, x_b, word)
                    if saturated:
                        self.status |= VIS_SATURATION
                        self.vis_saturations += 1
                words.append(stimulus.pack_visibility(*out))
        return words

    def end_dump(self, time, index, intg):
        if intg is not None:
            self.release(time, intg.number % 2)
            self.dumps_corrected += 1
            if self.awaiting is intg:
                self.awaiting = None
        self.dump_active = False
        self.dump_index += 1
        self.dump_free_at = time + 1
        self.at(time + self.timing.dump_out, self.dump_left)
        self.pump(time)
        self.offer_dump(time)
        self.wake(time)

    def dump_left(self, time):
        self.dumps_completed += 1
        self.wake(time)

    def release(self, time, bank):
        for partition in self.partitions:
            partition.bank_busy[bank] = False
        self.wake(time)

    # Results
    def block_hashes(self):
        """Return, per partition, the cleaned-block hashes and the saturated sample count."""
        if self.cleaned is None:
            self.cleaned = self.clean_blocks()
            if self.cleaned[1]:
                self.status |= BEAM_SATURATION
        return self.cleaned

    def clean_blocks(self):
        hashes = []
        saturated = 0
        for partition in self.partitions:
            row = []
            for index, block in enumerate(partition.blocks):
                _, ref, beam, _ = block_data(self.scenario.seed, partition.index, index, block)
                cleaned, count = arithmetic.clean(beam, ref, partition.block_gains[index])
                saturated += count
                row.append(stimulus.block_hash(stimulus.beam_words(cleaned)))
            hashes.append(row)
        return hashes, saturated

    def read(self, address):
        """Return the final value of a register or table word, or None if the model cannot tell."""
        if address == ADDRESS_CONTROL:
            return int(self.run)
        if address == ADDRESS_FRAMES:
            return self.frames
        if address == ADDRESS_STATUS:
            self.block_hashes()
            return self.status
        if address == ADDRESS_INTEGRATIONS:
            return self.integration_count
        if address == ADDRESS_DUMPS_CORRECTED:
            return self.dumps_corrected
        if address == ADDRESS_DUMPS_PASSED:
            return self.dumps_passed
        if address == ADDRESS_ID:
            return 0x52464900 + LANES
        if RECIPROCAL_WINDOW <= address < RECIPROCAL_WINDOW + 4 * CHANNELS:
            return self.reciprocals[(address >> 2) & 0xFF]
        if SRAM_WINDOW <= address < SRAM_WINDOW + 0x10000:
            partition = self.partitions[(address >> 14) & 3]
            sram = (address >> 12) & 3
            word = (address >> 3) & 0x1FF
            half = (address >> 2) & 1
            value = self.sram_word(partition, sram, word)
            return None if value is None else (value >> (32 * half)) & 0xFFFFFFFF
        raise ValueError("no register at 0x%05X" % address)

    def sram_word(self, partition, sram, word):
        if sram == 3:
            bank = (word >> 7) & 1
            channel = (word >> 1) & 0x3F
            index = word & 1
            gains = partition.gains[bank][channel]
            if word >> 8 or index >= GAIN_WORDS or gains is None:
                return None
            return arithmetic.gain_words(gains)[index]
        if sram in (0, 1):
            channel = word >> 3
            antenna = word & 7
            if not partition.written[sram][channel]:
                return None
            re, im = (int(v) for v in partition.antennas[sram][channel][antenna])
            return (re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32)
        bank = word >> 8
        channel = (word >> 2) & 0x3F
        slot = word & 3
        if not partition.written[bank][channel] or slot > LANES:
            return None
        if slot == LANES:
            return int(partition.power[bank][channel]) & 0xFFFFFFFF
        re, im = (int(v) for v in partition.lanes[bank][channel][slot])
        return (re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32)


# Case files
def read_numbers(path):
    with open(path) as handle:
        handle.readline()
        return [int(token, 0) for token in handle.read().split()]


def read_scenario(path):
    numbers = iter(read_numbers(path))
    seed, frames = next(numbers), next(numbers)
    run = [next(numbers) for _ in range(3)]
    skews = [next(numbers) for _ in range(PARTITIONS)]
    blocks = []
    for _ in range(PARTITIONS):
        count = next(numbers)
        blocks.append([Block(*[next(numbers) for _ in range(5)]) for _ in range(count)])
    dumps = [Dump(*[next(numbers) for _ in range(5)]) for _ in range(next(numbers))]
    return Scenario(seed, frames, run[0], run[1], run[2], skews, blocks, dumps)


def read_hex(path):
    words = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16)
            address += 1
    return words


def check_case(folder):
    """Recompute a case from its scenario and compare it with its expected files."""
    scenario = read_scenario(os.path.join(folder, "scenario.txt"))
    model = Model(scenario).simulate()
    failures = 0

    print("checking block hashes")
    hashes, _ = model.block_hashes()
    expected = read_hex(os.path.join(folder, "beams.hex"))
    for p, row in enumerate(hashes):
        for index, value in enumerate(row):
            if expected.get(1024 * p + index) != value:
                failures += 1
                print("  link %d block %d: file %s, model %016x" % (p, index, expected.get(1024 * p + index), value))

    print("checking dumps")
    expected = read_hex(os.path.join(folder, "dumps.hex"))
    for d, words in enumerate(model.dump_outputs):
        for j, value in enumerate(words):
            if expected.get(DUMP_WORDS * d + j) != value:
                failures += 1
                if failures < 20:
                    print("  dump %d word %d differs" % (d, j))

    print("checking final reads")
    with open(os.path.join(folder, "final.txt")) as handle:
        handle.readline()
        count = int(handle.readline())
        for _ in range(count):
            address, value = (int(x, 16) for x in handle.readline().split())
            if model.read(address) != value:
                failures += 1
                print("  0x%05X: file %08X, model %s" % (address, value, model.read(address)))
    return failures


def main(argv):
    if len(argv) != 2:
        print("usage: rfi_model.py CASE_FOLDER")
        return 2
    failures = check_case(argv[1])
    print("%s: %d differences" % (argv[1], failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
