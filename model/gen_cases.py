#!/usr/bin/env python3
# Gastropod-RFI test case generator

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfi_model as rm  # noqa: E402
import stimulus  # noqa: E402
from rfi_model import Block, Dump, Scenario  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "// written by model/gen_cases.py from the reference model; do not edit\n"
FRAMES = 2
BLOCKS_PER_LINK = 1024


# Stream building
def frame(number, channels=range(rm.LOCAL_CHANNELS), **fields):
    return [Block(channel, number, **fields) for channel in channels]


def integration(number):
    blocks = []
    for _ in range(FRAMES):
        blocks += frame(number)
    return blocks


def warm_up(start):
    return [Block(62, (start - 2) % 4), Block(63, (start - 1) % 4)]


def samples(blocks, count=None):
    return sum(block.length for block in blocks[:count])


def wrap(blocks):
    for block in blocks:
        block.number %= 4
    return blocks


def loudest_beam_channel(seed, partition):
    best = None
    for channel in range(rm.LOCAL_CHANNELS):
        size = max(abs(re) + abs(im) for re, im in
                   (stimulus.beam_coefficient(seed, partition, channel, lane) for lane in range(rm.LANES)))
        if best is None or size > best[0]:
            best = (size, channel)
    return best[1]


# Cases
def workload(seed):
    blocks = warm_up(2) + integration(2) + integration(3) + integration(4) + [Block(0, 5)]
    ends = [samples(blocks, 2 + 128 * k) for k in (1, 2, 3)]
    dumps = [Dump(2, 0, ends[0]), Dump(3, 0, ends[1]), Dump(0, 0, ends[2])]
    streams = [wrap([Block(b.channel, b.number) for b in blocks]) for _ in range(4)]
    expect = dict(status=0, integrations=3, corrected=3, passed=0)
    return Scenario(seed, FRAMES, 0, 0, 0, [0, 0, 0, 0], streams, dumps), expect


def late_dump(seed):
    scenario, _ = workload(seed)
    ends = [d.trigger_samples for d in scenario.dumps]
    scenario.dumps = [Dump(2, 0, ends[1], 8000), Dump(3, 0, ends[1]), Dump(0, 0, ends[2])]
    expect = dict(status=0, integrations=3, corrected=3, passed=0)
    return scenario, expect


def start_skew(seed):
    head = [Block(59, 0), Block(60, 1), Block(61, 1), Block(62, 1), Block(63, 2)]
    blocks = head + integration(3) + integration(4) + [Block(0, 5)]
    ends = [samples(blocks, len(head) + 128 * k) for k in (1, 2)]
    dumps = [Dump(3, 0, ends[0]), Dump(0, 0, ends[1])]
    streams = [wrap([Block(b.channel, b.number) for b in blocks]) for _ in range(4)]
    expect = dict(status=0, integrations=2, corrected=2, passed=0)
    return Scenario(seed, FRAMES, 0, 256 + 4, 0, [0, 3, 17, 40], streams, dumps), expect


def wrong_step(seed):
    streams = []
    for p in range(4):
        blocks = warm_up(2) + integration(2) + frame(3)
        blocks += frame(3, range(0, 20))
        early = 20 if p == 1 else 28
        blocks += frame(3, range(20, early)) + frame(4, range(early, 64))
        blocks[2 + 128 + 64 + 20].wait_dumps = 1
        blocks += integration(5) + [Block(0, 6)]
        streams.append(blocks)
    head = streams[0]
    end2 = samples(head, 2 + 128)
    end3 = samples(head, 2 + 256)
    end5 = samples(head, 2 + 384)
    dumps = [Dump(2, 0, end2), Dump(3, 0, end3), Dump(1, 0, end5)]
    streams = [wrap(s) for s in streams]
    expect = dict(status=rm.STEP_ERROR | rm.ABORTED | rm.DUMP_UNCORRECTED, integrations=2, corrected=2, passed=1)
    return Scenario(seed, FRAMES, 0, 0, 0, [0, 0, 0, 0], streams, dumps), expect


def errors(seed):
    inverted_partition = 1
    inverted_channel = loudest_beam_channel(seed, inverted_partition)
    streams = []
    for p in range(4):
        blocks = warm_up(2)
        second = integration(2)
        if p == 2:
            for block in second:
                if block.channel == 5:
                    block.profile = stimulus.PROFILE_REF_ZERO
        third = integration(3)
        if p == inverted_partition:
            third[inverted_channel].profile = stimulus.PROFILE_BEAM_INVERT
        fourth = frame(4, range(0, 48)) + frame(5, range(48, 64))
        fourth[40].wait_dumps = 2
        if p == 3:
            fourth[40].length = 200
        sixth = integration(6)
        if p == 2:
            for block in sixth:
                if block.channel == 0:
                    block.profile = stimulus.PROFILE_REF_ZERO
        blocks += second + third + fourth + sixth + [Block(0, 7)]
        streams.append(blocks)
    head = streams[0]
    end2 = samples(head, 2 + 128)
    end3 = samples(head, 2 + 256)
    end5 = samples(head, 2 + 256 + 64)
    end6 = samples(head, 2 + 256 + 64 + 128)
    dumps = [Dump(2, 0, end2, 0, 64 + 6), Dump(3, 0, end3), Dump(0, 0, end5), Dump(2, 0, end6)]
    streams = [wrap(s) for s in streams]
    expect = dict(status=rm.REF_ZERO | rm.BEAM_SATURATION | rm.VIS_SATURATION | rm.FRAME_ERROR | rm.ABORTED
                  | rm.DUMP_UNCORRECTED, integrations=3, corrected=3, passed=1)
    return Scenario(seed, FRAMES, 0, 0, 0, [0, 0, 0, 0], streams, dumps), expect


CASE_LIST = [
    ("workload", workload, 0x2C6A01),
    ("late_dump", late_dump, 0x2C6A02),
    ("start_skew", start_skew, 0x2C6A03),
    ("wrong_step", wrong_step, 0x2C6A04),
    ("errors", errors, 0x2C6A05),
]


# Final reads
def candidate_reads(model, scenario):
    addresses = [rm.ADDRESS_STATUS, rm.ADDRESS_INTEGRATIONS, rm.ADDRESS_DUMPS_CORRECTED, rm.ADDRESS_DUMPS_PASSED,
                 rm.ADDRESS_ID]
    channels = [0, 5, 37, 63]
    for p in range(4):
        for bank in (0, 1):
            for channel in channels:
                for word in range(rm.GAIN_WORDS):
                    for half in (0, 1):
                        address = (bank << 7) | (channel << 1) | word
                        addresses.append(rm.SRAM_WINDOW | (p << 14) | (3 << 12) | (address << 3) | (half << 2))
    for channel in (0, 5, 63, 64, 70, 127, 128, 133, 191, 192, 255):
        addresses.append(rm.RECIPROCAL_WINDOW | (channel << 2))
    for bank in (0, 1):
        for half in (0, 1):
            addresses.append(rm.SRAM_WINDOW | (bank << 12) | ((0 << 3 | 1) << 3) | (half << 2))
            power = (bank << 8) | (0 << 2) | rm.LANES
            lane = (bank << 8) | (0 << 2) | 0
            addresses.append(rm.SRAM_WINDOW | (2 << 12) | (power << 3) | (half << 2))
            addresses.append(rm.SRAM_WINDOW | (2 << 12) | (lane << 3) | (half << 2))
    return [a for a in addresses if model.read(a) is not None]


def compare(one, other, reads):
    differences = []
    for p in range(4):
        for index, (a, b) in enumerate(zip(one.partitions[p].block_gains, other.partitions[p].block_gains)):
            if a != b:
                differences.append("link %d block %d gains %s / %s" % (p, index, a, b))
    if one.dump_outcomes != other.dump_outcomes:
        differences.append("dump outcomes %s / %s" % (one.dump_outcomes, other.dump_outcomes))
    for d, (a, b) in enumerate(zip(one.dump_outputs, other.dump_outputs)):
        if a != b:
            differences.append("dump %d values" % d)
    if (one.status | rm.BEAM_SATURATION) != (other.status | rm.BEAM_SATURATION):
        differences.append("STATUS 0x%03X / 0x%03X" % (one.status, other.status))
    for address in reads:
        if address != rm.ADDRESS_STATUS and one.read(address) != other.read(address):
            differences.append("read 0x%05X %s / %s" % (address, one.read(address), other.read(address)))
    return differences[:20]


def generate(name, builder, seed):
    print("%s: building the scenario" % name)
    scenario, expect = builder(seed)
    for p, blocks in enumerate(scenario.blocks):
        assert len(blocks) <= BLOCKS_PER_LINK, "link %d has too many blocks" % p
    assert len(scenario.dumps) <= 4

    print("%s: running the model with %s timing" % (name, ", ".join(rm.TIMINGS)))
    models = {label: rm.Model(scenario, timing).simulate() for label, timing in rm.TIMINGS.items()}
    fast = models["fast"]
    reads = candidate_reads(fast, scenario)
    for label, other in models.items():
        differences = compare(fast, other, reads)
        if differences:
            raise SystemExit("%s differs between fast and %s timing:\n  %s" % (name, label, "\n  ".join(differences)))

    print("%s: hashing %d cleaned blocks" % (name, sum(len(b) for b in scenario.blocks)))
    hashes, saturated = fast.block_hashes()
    model = fast
    got = dict(status=model.status, integrations=model.integration_count, corrected=model.dumps_corrected,
               passed=model.dumps_passed)
    if got != expect:
        raise SystemExit("%s does not do what it is meant to: %s, expected %s" % (name, got, expect))
    print("%s: STATUS 0x%03X, %d integrations, %d dumps corrected, %d passed, %d saturated beam samples, "
          "%d saturated visibilities" % (name, model.status, model.integration_count, model.dumps_corrected,
                                         model.dumps_passed, saturated, model.vis_saturations))

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_scenario(os.path.join(folder, "scenario.txt"), scenario)
    with open(os.path.join(folder, "beams.hex"), "w") as handle:
        handle.write(HEADER)
        for p, row in enumerate(hashes):
            handle.write("@%x\n" % (BLOCKS_PER_LINK * p))
            for value in row:
                handle.write("%016x\n" % value)
    with open(os.path.join(folder, "dumps.hex"), "w") as handle:
        handle.write(HEADER)
        for words in model.dump_outputs:
            for value in words:
                handle.write("%016x\n" % value)
    with open(os.path.join(folder, "final.txt"), "w") as handle:
        handle.write(HEADER)
        handle.write("%d\n" % len(reads))
        for address in reads:
            handle.write("%05x %08x\n" % (address, model.read(address)))
    with open(os.path.join(folder, "timeline.txt"), "w") as handle:
        handle.write(HEADER)
        for time, text in sorted(model.timeline, key=lambda entry: entry[0]):
            handle.write("%8d  %s\n" % (time, text))
    print("%s: written, %d final reads" % (name, len(reads)))


def write_scenario(path, scenario):
    lines = [HEADER.rstrip("\n"),
             "%d %d" % (scenario.seed, scenario.frames),
             "%d %d %d" % (scenario.run_partition, scenario.run_samples, scenario.run_delay),
             " ".join(str(s) for s in scenario.skews)]
    for blocks in scenario.blocks:
        lines.append(str(len(blocks)))
        for b in blocks:
            lines.append("%d %d %d %d %d" % (b.channel, b.number, b.length, b.profile, b.wait_dumps))
    lines.append(str(len(scenario.dumps)))
    for d in scenario.dumps:
        lines.append("%d %d %d %d %d" % (d.number, d.trigger_partition, d.trigger_samples, d.delay, d.loud))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    names = argv[1:]
    for name, builder, seed in CASE_LIST:
        if not names or name in names:
            generate(name, builder, seed)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
