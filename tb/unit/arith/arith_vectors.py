#!/usr/bin/env python3
"""Unit bench of gmc_cordic and gmc_compress against the reference model.

Writes vectors from the model's cordic() and compress(), builds each testbench under
Verilator, and runs it with random input gaps and stalls. The compressor run covers every
strength against every t_b from 4 to 636. With --sweep the CORDIC also takes all 2^24
(Ct, Cp) pairs.
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

import gmc_model  # noqa: E402

CODE_CORNERS = (0, 1, 2, 1023, 1024, 2047, 2048, 2049, 3072, 4094, 4095)


def code(rand):
    if rand.random() < 0.2:
        return rand.choice(CODE_CORNERS)
    return rand.randrange(4096)


# CORDIC vectors


def cordic_pairs(rand, count):
    pairs = [(ct, cp) for ct in CODE_CORNERS for cp in CODE_CORNERS]
    for value in range(4096):
        # Both axes, both diagonals and the half-plane edge
        for near in (2047, 2048, 2049):
            pairs.append((near, value))
            pairs.append((value, near))
        pairs.append((value, value))
        pairs.append((value, 4095 - value))
    pairs += [(rand.randrange(4096), rand.randrange(4096)) for _ in range(count)]
    return pairs


def write_cordic_vectors(path, rand, count):
    pairs = cordic_pairs(rand, count)
    with open(path, "w") as file:
        for ct, cp in pairs:
            hue, chroma = gmc_model.cordic(ct, cp)
            file.write("%x %x %x %x %x %x %x %x\n" % (rand.getrandbits(1), rand.getrandbits(1),
                                                     rand.getrandbits(2), rand.randrange(4096),
                                                     ct, cp, hue, chroma))
    return len(pairs)


def write_cordic_sweep(path):
    with open(path, "w") as file:
        for ct in range(4096):
            file.write("".join("%03x%03x\n" % gmc_model.cordic(ct, cp) for cp in range(4096)))
    return 1 << 24


# Compressor records


class Records:

    def __init__(self, rand):
        self.rand = rand
        self.lines = []
        self.pixels = 0
        self.strengths = None
        self.focus = None

    def parameter_set(self, strengths, focus):
        self.strengths = list(strengths)
        self.focus = focus
        self.lines.append("S " + " ".join("%x" % value for value in self.strengths + [focus]))

    def pixel(self, sector, boundary_t, i=None, ct=None, cp=None):
        rand = self.rand
        i = code(rand) if i is None else i
        ct = code(rand) if ct is None else ct
        cp = code(rand) if cp is None else cp
        result = gmc_model.compress(i, ct, cp, boundary_t, self.strengths[sector], self.focus)
        fields = (rand.getrandbits(1), rand.getrandbits(1), i, ct, cp, sector, boundary_t) + result
        self.lines.append("P " + " ".join("%x" % value for value in fields))
        self.pixels += 1

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.lines) + "\n")


def compress_records(rand, random_sets, random_pixels):
    records = Records(rand)

    # Every strength against every t_b, 16 strengths at a time
    focuses = [2048, 0, 4095, 1] + [rand.randrange(4096) for _ in range(12)]
    for group in range(16):
        sectors = list(range(16))
        rand.shuffle(sectors)
        strengths = [0] * 16
        for offset, sector in enumerate(sectors):
            strengths[sector] = 16 * group + offset
        records.parameter_set(strengths, focuses[group])
        for boundary_t in range(4, 637):
            for sector in range(16):
                records.pixel(sector, boundary_t)

    # Neutral and extreme pixels at the ends of the range of t_b
    records.parameter_set([255] * 8 + [0] * 7 + [128], 4095)
    for boundary_t in (4, 5, 63, 64, 65, 635, 636):
        for sector in (0, 8, 15):
            for i, ct, cp in ((2048, 2048, 2048), (0, 2048, 2048), (4095, 2048, 2048),
                              (0, 0, 0), (4095, 4095, 4095), (0, 4095, 0), (4095, 0, 4095)):
                records.pixel(sector, boundary_t, i, ct, cp)

    # Random sets
    for _ in range(random_sets):
        strengths = [rand.choice((0, 1, 2, 254, 255)) if rand.random() < 0.2 else rand.randrange(256)
                     for _ in range(16)]
        records.parameter_set(strengths, code(rand))
        for _ in range(random_pixels):
            if rand.random() < 0.1:
                boundary_t = rand.choice((4, 5, 63, 64, 65, 66, 255, 256, 257, 511, 512, 636))
            else:
                boundary_t = rand.randint(4, 636)
            records.pixel(rand.randrange(16), boundary_t)
    return records


# Build and run


def build(top, module, build_dir):
    rtl = ROOT / "rtl"
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    cell_models = kit / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = [rtl / "gmc_pkg.sv", rtl / "gmc_clock_gate.sv", rtl / module, HERE / (top + ".sv")]
    for path in sources + [cell_models]:
        if not path.exists():
            sys.exit("FAIL: %s not found" % path)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", top,
               "--Mdir", str(build_dir), "-o", top, "-O2"]
    command += [str(path) for path in sources] + ["-v", str(cell_models)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        sys.exit("FAIL: Verilator build of %s" % top)
    return build_dir / top


def simulate(binary, arguments):
    result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    summary = [line for line in output.splitlines()
               if line.startswith(("cordic:", "compress:")) or "%Error" in line]
    for line in summary[:12]:
        print(line)
    passed = result.returncode == 0 and "PASS" in result.stdout
    if not passed and not summary:
        print(output[-3000:])
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=20, help="percent of cycles stalled")
    parser.add_argument("--gap", type=int, default=10, help="percent of cycles with no pixel")
    parser.add_argument("--noise", type=int, default=3,
                        help="percent of cycles with a shadow or table broadcast in traffic")
    parser.add_argument("--cordic-random", type=int, default=200000)
    parser.add_argument("--random-sets", type=int, default=40)
    parser.add_argument("--random-pixels", type=int, default=2000)
    parser.add_argument("--sweep", action="store_true", help="every (Ct, Cp) pair")
    parser.add_argument("--only", choices=("cordic", "compress"))
    parser.add_argument("--work", default=str(ROOT / "build" / "unit_arith"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rand = random.Random(args.seed)
    common = ["+stall=%d" % args.stall, "+gap=%d" % args.gap,
              "+verilator+seed+%d" % args.seed]
    results = []

    if args.only in (None, "cordic"):
        binary = build("tb_cordic", "gmc_cordic.sv", work / "cordic")
        vectors = work / "cordic_vectors.txt"
        count = write_cordic_vectors(vectors, rand, args.cordic_random)
        print("cordic: %d vectors written" % count)
        results.append(simulate(binary, common + ["+vectors=%s" % vectors]))
        if args.sweep:
            sweep = work / "cordic_sweep.hex"
            write_cordic_sweep(sweep)
            results.append(simulate(binary, common + ["+sweep=%s" % sweep]))

    if args.only in (None, "compress"):
        binary = build("tb_compress", "gmc_compress.sv", work / "compress")
        path = work / "compress_vectors.txt"
        records = compress_records(rand, args.random_sets, args.random_pixels)
        records.write(path)
        print("compress: %d pixels written" % records.pixels)
        results.append(simulate(binary, common + ["+noise=%d" % args.noise, "+vectors=%s" % path]))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
