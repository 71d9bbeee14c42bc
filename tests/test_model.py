#!/usr/bin/env python3
# Gastropod-RFI model tests

import os
import random
import shutil
import subprocess
import sys
import tempfile
from fractions import Fraction

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arithmetic  # noqa: E402
import rfi_model  # noqa: E402
import stimulus  # noqa: E402

MAX_FRAMES = 65535


def say(text):
    print(text, flush=True)


# Integrated words stay within 32 bits
def test_no_overflow_at_max_frames():
    say("overflow: block sums of the largest products, integrated over 65,535 frames")
    extremes = [-8, 7]
    worst = {"antenna": 0, "lane": 0, "power": 0}
    for a_re in extremes:
        for a_im in extremes:
            for r_re in extremes:
                for r_im in extremes:
                    for b_re in (-2048, 2047):
                        for b_im in (-2048, 2047):
                            ant = np.full((256, 8, 2), 0, dtype=np.int64)
                            ant[:, :, 0] = a_re
                            ant[:, :, 1] = a_im
                            ref = np.tile(np.array([r_re, r_im], dtype=np.int64), (256, 1))
                            beam = np.tile(np.array([[b_re, b_im]], dtype=np.int64), (256, stimulus.LANES, 1))
                            antennas, lanes, power = arithmetic.block_sums(ant, ref, beam)
                            worst["antenna"] = max(worst["antenna"], int(np.abs(antennas).max()))
                            worst["lane"] = max(worst["lane"], int(np.abs(lanes).max()))
                            worst["power"] = max(worst["power"], power)
    for name, value in worst.items():
        total = value * MAX_FRAMES
        say("  largest %s block value %d, integrated %d, limit %d" % (name, value, total, 2 ** 31 - 1))
        assert total <= 2 ** 31 - 1, "%s overflows 32 bits" % name
    assert worst["antenna"] == 128 * 256 and worst["power"] == 128 * 256, "extreme products not reached"
    assert worst["lane"] == 32768, "rounded lane block value %d, not 32,768" % worst["lane"]


# Rounded block sums keep the gain unbiased
def test_rounding_keeps_gain_unbiased():
    trials = 1500
    frames = 8
    say("bias: %d uncorrelated channels of %d frames, rounded against truncated block sums" % (trials, frames))
    rng = np.random.default_rng(20240517)
    stored_round = []
    stored_floor = []
    gain_round = []
    gain_floor = []
    for _ in range(trials):
        y_exact = np.zeros(2, dtype=np.int64)
        y_round = np.zeros(2, dtype=np.int64)
        y_floor = np.zeros(2, dtype=np.int64)
        power = 0
        for _ in range(frames):
            ref = rng.integers(-8, 8, size=(256, 2))
            beam = rng.integers(-96, 96, size=(256, stimulus.LANES, 2))
            ant = np.zeros((256, 8, 2), dtype=np.int64)
            _, lanes, block_power = arithmetic.block_sums(ant, ref, beam)
            raw_re = int((beam[:, 0, 0] * ref[:, 0] + beam[:, 0, 1] * ref[:, 1]).sum())
            raw_im = int((beam[:, 0, 1] * ref[:, 0] - beam[:, 0, 0] * ref[:, 1]).sum())
            raw = np.array([raw_re, raw_im])
            y_exact += raw
            y_round += lanes[0]
            y_floor += raw >> 8
            power += block_power
            stored_round.extend((lanes[0] - raw / 256.0).tolist())
            stored_floor.extend(((raw >> 8) - raw / 256.0).tolist())
        word, _, _ = arithmetic.reciprocal(power)
        exact = [Fraction(int(y) * 2 ** 14, 256 * power) for y in y_exact]
        rounded = arithmetic.gain(int(y_round[0]), int(y_round[1]), word)
        floored = arithmetic.gain(int(y_floor[0]), int(y_floor[1]), word)
        gain_round.extend(float(g - x) for g, x in zip(rounded, exact))
        gain_floor.extend(float(g - x) for g, x in zip(floored, exact))
    stored_round = np.mean(stored_round)
    stored_floor = np.mean(stored_floor)
    mean_round = np.mean(gain_round)
    mean_floor = np.mean(gain_floor)
    spread = np.std(gain_round) / np.sqrt(len(gain_round))
    say("  stored block value minus exact: rounded %+.4f LSB, truncated %+.4f LSB" % (stored_round, stored_floor))
    say("  gain minus exact: rounded %+.4f, truncated %+.4f (standard error %.4f)" % (mean_round, mean_floor, spread))
    assert abs(stored_round) < 0.02, "rounded block values are biased"
    assert abs(stored_floor + 0.5) < 0.02, "the test stimulus does not show the truncation bias"
    assert abs(mean_round) < max(5 * spread, 0.05), "rounded gains are biased"
    assert mean_floor < -0.3 and mean_floor < -20 * spread, "the test cannot detect a truncation bias"


# Reciprocal, gain and correction against exact fractions
def test_reciprocal_exact():
    rng = random.Random(7)
    values = [1, 2, 3, 255, 256, 257, 65535, 65536, 2 ** 31 - 1, 2 ** 30, 2 ** 30 + 1]
    values += [rng.randrange(1, 2 ** 31) for _ in range(4000)]
    values += [rng.randrange(1, 2 ** rng.randrange(1, 32)) for _ in range(4000)]
    say("reciprocal: %d powers, relative error of R x 2^-(16+e) below 2^-15" % len(values))
    worst = Fraction(0)
    for power in values:
        word, e, r = arithmetic.reciprocal(power)
        assert word >> 31 == 1 and (word >> 26) & 0x1F == e and word & 0xFFFF == r and (word >> 16) & 0x3FF == 0
        assert 2 ** e <= power < 2 ** (e + 1) and 32768 <= r <= 65535
        error = 1 - Fraction(r * power, 2 ** (16 + e))
        assert 0 <= error < Fraction(1, 2 ** 15), "reciprocal of %d is off by %s" % (power, float(error))
        worst = max(worst, error)
    assert arithmetic.reciprocal(0) == (0, 0, 0)
    say("  largest relative error %.3g" % float(worst))


def test_gain_exact():
    rng = random.Random(11)
    say("gain: 6000 random lane powers, |G - 2^14 Y/P| within 0.5 + 2^-13 of the larger part")
    worst = 0.0
    for _ in range(6000):
        power = rng.randrange(1, 2 ** rng.randrange(1, 32))
        limit = max(2, min(2 ** 31, (power << 2) >> rng.randrange(0, 24)))
        y_re = rng.randrange(-limit, limit)
        y_im = rng.randrange(-limit, limit)
        word, _, _ = arithmetic.reciprocal(power)
        g = arithmetic.gain(y_re, y_im, word)
        exact = [Fraction(y * 2 ** 14, power) for y in (y_re, y_im)]
        largest = max(abs(x) for x in exact)
        bound = Fraction(1, 2) + largest / 2 ** 13
        for got, want in zip(g, exact):
            clamped = min(max(want, -32768), 32767)
            assert abs(got - clamped) <= bound, "gain %d for %s" % (got, float(want))
            worst = max(worst, float(abs(got - clamped) - Fraction(1, 2)))
    say("  largest error beyond half an LSB %.3g" % worst)


def test_correction_exact():
    rng = random.Random(13)
    say("correction: 6000 random pairs, |C - X_a conj(X_b)/P| within the mantissa precision")
    worst = 0.0
    for _ in range(6000):
        power = rng.randrange(1, 2 ** rng.randrange(1, 32))
        x = []
        for _ in range(2):
            size = 2 ** rng.randrange(1, 32)
            x.append((rng.randrange(-size, size), rng.randrange(-size, size)))
        word, _, _ = arithmetic.reciprocal(power)
        c = arithmetic.correction(x[0], x[1], word)
        (a_re, a_im), (b_re, b_im) = x
        exact = (Fraction(a_re * b_re + a_im * b_im, power), Fraction(a_im * b_re - a_re * b_im, power))
        scale = Fraction(max(abs(a_re), abs(a_im)) * max(abs(b_re), abs(b_im)) * 2, power)
        bound = Fraction(1, 2) + scale * (Fraction(1, 2 ** 13) + Fraction(1, 2 ** 15) + Fraction(1, 2 ** 27))
        for got, want in zip(c, exact):
            assert abs(got - want) <= bound, "correction %d for %s" % (got, float(want))
            worst = max(worst, float((abs(got - want) - Fraction(1, 2)) / max(scale, 1)))

        v = (rng.randrange(-2 ** 31, 2 ** 31), rng.randrange(-2 ** 31, 2 ** 31))
        out, saturated = arithmetic.correct(v, x[0], x[1], word)
        clamped = tuple(arithmetic.sat(vi - arithmetic.sat(ci, 34), 32) for vi, ci in zip(v, c))
        assert out == clamped, "clamping C to 34 bits changes the output"
        assert saturated == (out != (v[0] - c[0], v[1] - c[1]))
        assert arithmetic.correct(v, x[0], x[1], 0) == (v, False), "a zero reciprocal must pass V"
    say("  largest error beyond half an LSB, relative to |X_a||X_b|/P: %.3g" % worst)


# Python generator against the SystemVerilog twin
TWIN = """
module stimulus_twin;
  import rfi_pkg::*;
  import rfi_stimulus_pkg::*;
  initial begin
    longint unsigned h;
    h = FNV_OFFSET;
    for (int i = 0; i < COUNT; i++) begin
      automatic int unsigned seed = 32'h5EED0000 + i * 977;
      automatic int p = i % 4;
      automatic int channel = (i * 7) % 64;
      automatic int block = i / 3;
      automatic int sample = (i * 37) % 256;
      automatic int profile = i % 3;
      automatic logic [BEAM_BUS_BITS-1:0] beam = stim_beam(seed, p, channel, block, sample, profile);
      h = stim_fnv_beam(h, beam);
      $display("S %0d %h %h %h %h", i, stim_ref(seed, p, block, sample, profile),
               stim_ant(seed, p, channel, block, sample), beam, h);
      $display("V %0d %h %0d %0d %0d", i, stim_vis(seed, i % 5, i % 256, i % 36, (i % 2) == 1),
               stim_pair_at(seed, i % 5, i % 256, i % 36), stim_pair_a(i % 36), stim_pair_b(i % 36));
    end
    $finish;
  end
endmodule
"""


def twin_expected(count):
    lines = []
    h = stimulus.FNV_OFFSET
    lanes = stimulus.LANES
    for i in range(count):
        seed = (0x5EED0000 + i * 977) & 0xFFFFFFFF
        p, channel, block, sample, profile = i % 4, (i * 7) % 64, i // 3, (i * 37) % 256, i % 3
        ant, ref, beam = stimulus.block(seed, p, channel, block, sample + 1, profile)
        key = stimulus.sample_key(seed, p, block, sample)
        scalar = [stimulus.beam(seed, p, channel, key, lane, profile) for lane in range(lanes)]
        word = stimulus.pack_beam(beam[sample])
        assert word == stimulus.pack_beam(scalar), "block and scalar generators disagree"
        h = stimulus.fnv_beam(h, word)
        lines.append("S %d %02x %016x %0*x %016x" % (i, stimulus.pack_complex(*ref[sample], 4),
                                                      stimulus.pack_antennas(ant[sample]), 6 * lanes, word, h))
        v = stimulus.visibility(seed, i % 5, i % 256, i % 36, i % 2 == 1)
        a, b = stimulus.pair_antennas(i % 36)
        lines.append("V %d %016x %d %d %d" % (i, stimulus.pack_visibility(*v), stimulus.pair_at(seed, i % 5, i % 256,
                                                                                                  i % 36), a, b))
    return lines


def test_twin_agrees():
    count = 300
    say("twin: first %d samples, visibilities, pair orders and hashes from Verilator against Python" % count)
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on PATH"
    with tempfile.TemporaryDirectory(prefix="stimulus_twin_") as folder:
        source = os.path.join(folder, "stimulus_twin.sv")
        with open(source, "w") as handle:
            handle.write(TWIN.replace("COUNT", str(count)))
        build = subprocess.run(
            [verilator, "--binary", "-j", "2", "-Wno-fatal", "-Wno-lint", "--Mdir", os.path.join(folder, "obj"),
             "--top-module", "stimulus_twin", os.path.join(ROOT, "rtl", "common", "rfi_pkg.sv"),
             os.path.join(ROOT, "tb", "rfi_stimulus_pkg.sv"), source],
            capture_output=True, text=True)
        assert build.returncode == 0, "Verilator build failed:\n" + build.stderr[-3000:]
        run = subprocess.run([os.path.join(folder, "obj", "Vstimulus_twin")], capture_output=True, text=True,
                             timeout=60)
        assert run.returncode == 0, "twin program failed:\n" + run.stderr[-3000:]
    got = [line for line in run.stdout.splitlines() if line[:2] in ("S ", "V ")]
    want = twin_expected(count)
    assert len(got) == len(want), "twin printed %d lines, expected %d" % (len(got), len(want))
    mismatches = [(g, w) for g, w in zip(got, want) if g != w]
    for g, w in mismatches[:5]:
        say("  SV     %s\n  Python %s" % (g, w))
    say("  %d lines compared, %d differ" % (len(want), len(mismatches)))
    assert not mismatches, "%d of %d lines differ between the languages" % (len(mismatches), len(want))


# Pairing and start rules that no case reaches
def stream(head, numbers):
    blocks = list(head)
    for number in numbers:
        for _ in range(2):
            blocks += [rfi_model.Block(channel, number % 4) for channel in range(64)]
    return blocks


def test_skipped_dump_and_missed_start():
    say("rules: a dump of 4 while 3 awaits its dump drops 3; a link that carries the start number misses")
    head = [rfi_model.Block(62, 0), rfi_model.Block(63, 1)]
    blocks = stream(head, (2, 3, 4)) + [rfi_model.Block(0, 1)]
    end = [sum(b.length for b in blocks[:2 + 128 * k]) for k in (1, 3)]
    dumps = [rfi_model.Dump(2, 0, end[0]), rfi_model.Dump(0, 0, end[1])]
    scenario = rfi_model.Scenario(1, 2, 0, 0, 0, [0] * 4, [list(blocks) for _ in range(4)], dumps)
    for label, timing in rfi_model.TIMINGS.items():
        model = rfi_model.Model(scenario, timing).simulate()
        got = (model.status, model.integration_count, model.dumps_corrected, model.dumps_passed, model.dump_outcomes)
        say("  skipped dump, %s timing: STATUS 0x%03X, INTEGRATIONS %d, corrected %d, passed %d, %s" % ((label,) + got))
        assert got == (rfi_model.DUMP_SKIPPED, 3, 2, 0, ["corrected", "corrected"]), "skipped dump not handled"

    ahead = [rfi_model.Block(60, 2), rfi_model.Block(61, 2), rfi_model.Block(62, 1), rfi_model.Block(63, 1)]
    behind = [rfi_model.Block(60, 0), rfi_model.Block(61, 0), rfi_model.Block(62, 1), rfi_model.Block(63, 1)]
    tail = [rfi_model.Block(channel, 2) for channel in range(64)]
    links = [stream(behind + tail, (3,)) + [rfi_model.Block(0, 0)] for _ in range(3)]
    links.append(stream(ahead + tail, (3,)) + [rfi_model.Block(0, 0)])
    end = sum(b.length for b in links[0][:4 + 64 + 128])
    scenario = rfi_model.Scenario(2, 2, 0, 0, 0, [0] * 4, links, [rfi_model.Dump(3, 0, end)])
    for label, timing in rfi_model.TIMINGS.items():
        model = rfi_model.Model(scenario, timing).simulate()
        got = (model.status, model.integration_count, model.dumps_corrected, model.dumps_passed)
        say("  missed start, %s timing: STATUS 0x%03X, INTEGRATIONS %d, corrected %d, passed %d" % ((label,) + got))
        assert got == (rfi_model.START_MISSED | rfi_model.ABORTED, 1, 1, 0), "missed start not handled"


# Committed cases against the model
def test_cases_match_model():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(n for n in os.listdir(folder) if os.path.isfile(os.path.join(folder, n, "scenario.txt")))
    say("cases: recompute %s from their scenarios" % ", ".join(names))
    assert names, "no cases found"
    for name in names:
        failures = rfi_model.check_case(os.path.join(folder, name))
        say("  %s: %d differences" % (name, failures))
        assert failures == 0, "%s is stale; run model/gen_cases.py" % name


TESTS = [
    test_no_overflow_at_max_frames,
    test_rounding_keeps_gain_unbiased,
    test_reciprocal_exact,
    test_gain_exact,
    test_correction_exact,
    test_twin_agrees,
    test_skipped_dump_and_missed_start,
    test_cases_match_model,
]


def main():
    failed = []
    for test in TESTS:
        try:
            test()
            say("PASS %s" % test.__name__)
        except Exception as error:  # report every failure, then go on
            failed.append(test.__name__)
            say("FAIL %s: %s" % (test.__name__, error))
    say("%d of %d tests passed" % (len(TESTS) - len(failed), len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
