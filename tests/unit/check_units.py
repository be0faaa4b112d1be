#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ibecc_model as model  # noqa: E402
import gen_cases  # noqa: E402

LEGAL_POSITIONS = (4, 6, 8, 9, 12)
GF_SOURCES = ["rtl/gf_pkg.sv", "rtl/gf_mul.sv", "rtl/gf_inv.sv"]
BENCHES = {
    "rs_encoder": ["rtl/rs_encoder.sv"],
    "syndrome": ["rtl/clock_gate.sv", "rtl/syndrome.sv"],
    "ribm_solver": ["rtl/clock_gate.sv", "rtl/ribm_solver.sv"],
    "chien_forney": ["rtl/clock_gate.sv", "rtl/chien_forney.sv"],
    "correction_chain": ["rtl/clock_gate.sv", "rtl/syndrome.sv", "rtl/ribm_solver.sv", "rtl/chien_forney.sv"],
}
GATE_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# VECTORS

def received_words(seed):
    rng = random.Random(seed)
    codewords = [model.codeword(gen_cases.line_data(index, rng)) for index in range(gen_cases.CODEWORDS)]
    patterns = gen_cases.error_patterns(rng)
    words = []
    for vector, pattern in enumerate(patterns):
        clean = codewords[vector % len(codewords)]
        words.append(bytes(a ^ b for a, b in zip(clean, pattern)))
    return words


def to_int(data):
    return int.from_bytes(bytes(data), "little")


def to_bytes(value, count):
    return value.to_bytes(count, "little")


def hex_of(data):
    return "%x" % to_int(data)


# BUILD AND RUN

BUILT = {}


def build(bench, package, work, positions=None):
    key = (bench, positions)
    if key not in BUILT:
        BUILT[key] = compile_bench(bench, package, work, positions)
    return BUILT[key]


def compile_bench(bench, package, work, positions):
    folder = os.path.join(work, bench + ("_p%d" % positions if positions else ""))
    sources = [package] + GF_SOURCES + BENCHES[bench] + ["tests/unit/tb_%s.sv" % bench]
    # The clock gate wraps a kit cell, whose model comes from the installed flow
    if "rtl/clock_gate.sv" in sources:
        expect(os.environ.get("FLOW_HOME"), "FLOW_HOME is not set, so %s has no clock gate cell model" % bench)
        sources.append(os.path.join(os.environ["FLOW_HOME"], GATE_CELLS))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--build-jobs", os.environ.get("UNIT_JOBS", "4"), "--top-module", "tb_" + bench, "-Mdir", folder, "-o", "bench"]
    if positions:
        command.append("-GP=%d" % positions)
    command += [source if os.path.isabs(source) else os.path.join(ROOT, source) for source in sources]
    log = os.path.join(work, bench + ("_p%d" % positions if positions else "") + ".build.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    expect(status == 0, "build of %s failed, see %s" % (bench, log))
    return os.path.join(folder, "bench")


def run(executable, vectors, lines, stall, seed):
    vector_file = vectors + ".in"
    result_file = vectors + ".out"
    with open(vector_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    command = [executable, "+vectors=" + vector_file, "+results=" + result_file,
               "+stall=%d" % stall, "+verilator+seed+%d" % seed]
    status = subprocess.call(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    expect(status == 0, "%s stopped with status %d" % (executable, status))
    records = []
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            expect(fields[0] != "E", "bench reported: " + line.strip())
            records.append(fields)
    return records


def steady_period(cycles):
    gaps = [b - a for a, b in zip(cycles, cycles[1:])]
    middle = gaps[len(gaps) // 4:]
    return max(middle)


# UNIT CHECKS

def check_encoder(executable, work, seed):
    rng = random.Random(seed)
    lines = [gen_cases.line_data(index, rng) for index in range(gen_cases.CODEWORDS)]
    vectors = []
    for line in lines:
        vectors.append("%d %d %x" % (rng.randrange(2), rng.choice((0, 0, 0, 1, 3)), to_int(line)))
    records = run(executable, os.path.join(work, "rs_encoder"), vectors, 0, seed)
    last_beats = [int(fields[1]) for fields in records if fields[0] == "L"]
    checks = [fields for fields in records if fields[0] == "C"]
    expect(len(checks) == len(lines), "encoder gave %d check words for %d lines" % (len(checks), len(lines)))
    for index, (line, fields, last) in enumerate(zip(lines, checks, last_beats)):
        expect(int(fields[1]) - last == 2, "line %d: check word %d cycles after the last beat" % (index, int(fields[1]) - last))
        got = to_bytes(int(fields[2], 16), 8)
        expect(got == model.encode(line), "line %d: check %s, model %s" % (index, got.hex(), model.encode(line).hex()))
    return "%d lines, both half orders, back to back and with gaps" % len(lines)


def check_syndrome(executable, work, words, stall, seed):
    vectors = [hex_of(word) for word in words]
    records = run(executable, os.path.join(work, "syndrome_s%d" % stall), vectors, stall, seed)
    inputs = {int(fields[2]): int(fields[1]) for fields in records if fields[0] == "I"}
    outputs = [fields for fields in records if fields[0] in "FS"]
    orders = [int(fields[2]) for fields in records if fields[0] == "O"]
    expect(len(outputs) == len(words), "syndrome gave %d lines for %d" % (len(outputs), len(words)))
    expected_order = [1 if any(model.syndromes(word)) else 0 for word in words]
    expect(orders == expected_order, "order pulses differ from the line classification")
    for index, fields in enumerate(outputs):
        word = words[index]
        synd = model.syndromes(word)
        meta = int(fields[2])
        expect(meta == index, "line %d left as line %d" % (index, meta))
        expect(int(fields[3]) == index % 2, "line %d: rmw flag" % index)
        if fields[0] == "F":
            expect(not any(synd), "line %d took the fast path with syndromes %s" % (index, synd))
            expect(to_bytes(int(fields[4], 16), 72) == word, "line %d: fast data" % index)
        else:
            expect(any(synd), "line %d took the slow path with zero syndromes" % index)
            expect(list(to_bytes(int(fields[4], 16), 8)) == synd, "line %d: syndromes" % index)
            expect(to_bytes(int(fields[5], 16), 72) == word, "line %d: slow data" % index)
        if stall == 0:
            expect(int(fields[1]) - inputs[index] == 3, "line %d: latency %d" % (index, int(fields[1]) - inputs[index]))
    if stall == 0:
        accepted = sorted(inputs.values())
        expect(accepted[-1] - accepted[0] == len(accepted) - 1, "input bubbles with the consumers ready")
    return "%d lines, %d%% refused cycles" % (len(words), stall)


def check_solver(executable, work, words, stall, seed):
    cases = [word for word in words if any(model.syndromes(word))]
    vectors = ["%x %x" % (to_int(model.syndromes(word)), to_int(word)) for word in cases]
    records = run(executable, os.path.join(work, "ribm_solver_s%d" % stall), vectors, stall, seed)
    results = [fields for fields in records if fields[0] == "R"]
    inputs = [int(fields[1]) for fields in records if fields[0] == "I"]
    expect(len(results) == len(cases), "solver gave %d results for %d" % (len(results), len(cases)))
    for index, fields in enumerate(results):
        lam, omega, length = model.ribm(model.syndromes(cases[index]))
        expect(int(fields[2]) == index and int(fields[3]) == index % 2, "result %d: meta or rmw" % index)
        expect(list(to_bytes(int(fields[4], 16), 5)) == lam, "case %d: lambda" % index)
        expect(list(to_bytes(int(fields[5], 16), 4)) == omega, "case %d: omega" % index)
        expect(int(fields[6], 16) == length, "case %d: length %s, model %d" % (index, fields[6], length))
        expect(to_bytes(int(fields[7], 16), 72) == cases[index], "case %d: data" % index)
    summary = "%d codewords, %d%% refused cycles" % (len(cases), stall)
    if stall == 0:
        period = steady_period(inputs)
        expect(period == 8, "solver takes a codeword every %d cycles, not 8" % period)
        summary += ", one codeword per %d cycles" % period
    return summary


def random_solutions(rng, count):
    cases = []
    for _ in range(count):
        degree = rng.randint(0, 4)
        lam = [rng.randrange(256) if j <= degree else 0 for j in range(5)]
        omega = [rng.randrange(256) for _ in range(4)]
        length = rng.choice((degree, degree, rng.randint(0, 8)))
        cases.append((lam, omega, length))
    # locators of chosen positions, with the matching register length and a few off by one
    for _ in range(count):
        positions = rng.sample(range(72), rng.randint(1, 4))
        lam = [1]
        for position in positions:
            root = model.gf_pow(model.ALPHA, 71 - position)
            lam = [c ^ model.gf_mul(root, p) for c, p in zip(lam + [0], [0] + lam)]
        scale = rng.randrange(1, 256)
        lam = [model.gf_mul(scale, c) for c in lam] + [0] * (5 - len(lam))
        omega = [rng.randrange(256) for _ in range(4)]
        length = len(positions) + rng.choice((0, 0, 0, 1, -1))
        cases.append((lam, omega, length))
    return cases


def check_search(executable, work, words, positions, stall, seed):
    rng = random.Random(seed)
    cases = []
    for word in words:
        synd = model.syndromes(word)
        if any(synd):
            lam, omega, length = model.ribm(synd)
            cases.append((lam, omega, length, word))
    for lam, omega, length in random_solutions(rng, 64):
        cases.append((lam, omega, length, bytes(rng.randrange(256) for _ in range(72))))

    # The L rule alone passes these, so only the zero-value rule, carried across chunks, refuses them
    for lam, omega, length in gen_cases.zero_value_solutions(rng):
        errors = model.chien_forney(lam, omega, length, positions)[0]
        expect(len(errors) == length and 0 in errors.values(), "zero-value case has %d roots for L = %d" % (len(errors), length))
        cases.append((lam, omega, length, bytes(rng.randrange(256) for _ in range(72))))
    vectors = ["%x %x %x %x" % (to_int(lam), to_int(omega), length, to_int(word)) for lam, omega, length, word in cases]
    records = run(executable, os.path.join(work, "chien_forney_p%d_s%d" % (positions, stall)), vectors, stall, seed)
    results = [fields for fields in records if fields[0] == "R"]
    inputs = [int(fields[1]) for fields in records if fields[0] == "I"]
    expect(len(results) == len(cases), "search gave %d results for %d" % (len(results), len(cases)))
    for index, fields in enumerate(results):
        lam, omega, length, word = cases[index]
        errors, uncorrectable = model.chien_forney(lam, omega, length, positions)
        pattern = bytearray(72)
        if not uncorrectable:
            for position, value in errors.items():
                pattern[position] = value
        expect(int(fields[2]) == index and int(fields[3]) == index % 2, "result %d: meta or rmw" % index)
        expect(int(fields[4]) == int(uncorrectable), "case %d: uncorrectable %s, model %s" % (index, fields[4], uncorrectable))
        expect(int(fields[5]) == (0 if uncorrectable else len(errors)), "case %d: byte count" % index)
        expect(to_bytes(int(fields[6], 16), 72) == bytes(pattern), "case %d: error values" % index)
        expect(to_bytes(int(fields[7], 16), 72) == word, "case %d: data" % index)
    summary = "%d results, %d%% refused cycles" % (len(cases), stall)
    if stall == 0:
        period = steady_period(inputs)
        expect(period == 72 // positions, "search takes a result every %d cycles, not %d" % (period, 72 // positions))
        summary += ", one result per %d cycles" % period
    return summary


def check_chain(executable, work, words, positions, stall, seed):
    vectors = [hex_of(word) for word in words]
    records = run(executable, os.path.join(work, "chain_p%d_s%d" % (positions, stall)), vectors, stall, seed)
    fast = {int(fields[2]): fields for fields in records if fields[0] == "F"}
    corrected = [fields for fields in records if fields[0] == "C"]
    expect(len(fast) + len(corrected) == len(words), "chain gave %d lines for %d" % (len(fast) + len(corrected), len(words)))
    expect([int(fields[2]) for fields in corrected] == sorted(int(fields[2]) for fields in corrected), "corrected lines out of order")
    outcome = {}
    for fields in corrected:
        index = int(fields[2])
        received = to_bytes(int(fields[7], 16), 72)
        errors = to_bytes(int(fields[6], 16), 72)
        expect(received == words[index], "line %d: received data" % index)
        if int(fields[4]):
            outcome[index] = ("uncorrectable", received, 0)
        else:
            outcome[index] = ("corrected", bytes(a ^ b for a, b in zip(received, errors)), int(fields[5]))
    for index, fields in fast.items():
        outcome[index] = ("clean", to_bytes(int(fields[4], 16), 72), 0)
    counts = {}
    for index, word in enumerate(words):
        expected = model.decode(word, positions)
        expect(outcome[index] == expected, "line %d: %s, model %s" % (index, outcome[index][0], expected[0]))
        counts[expected[0]] = counts.get(expected[0], 0) + 1
    return "%d lines (%s), %d%% refused cycles" % (
        len(words), ", ".join("%d %s" % (counts[k], k) for k in sorted(counts)), stall)


def check_rate(executable, work, words, positions, seed):
    cases = [word for word in words if model.decode(word)[0] == "corrected"][:48]
    vectors = [hex_of(word) for word in cases]
    records = run(executable, os.path.join(work, "rate_p%d" % positions), vectors, 0, seed)
    cycles = [int(fields[1]) for fields in records if fields[0] == "C"]
    expect(len(cycles) == len(cases), "rate run gave %d lines for %d" % (len(cycles), len(cases)))
    period = steady_period(cycles)
    target = max(8, 72 // positions)
    expect(period == target, "P = %d: %d cycles per corrected line, target %d" % (positions, period, target))
    return period


def main():
    parser = argparse.ArgumentParser(
        description="Run the unit testbenches of the encoder and the correction path against the model.")
    parser.add_argument("--package", default="rtl/ibecc_pkg.sv", help="package source (default: rtl/ibecc_pkg.sv)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit"), help="build and vector folder")
    parser.add_argument("--seed", type=int, default=1, help="vector and bench seed")
    arguments = parser.parse_args()
    package = os.path.abspath(arguments.package) if os.path.isabs(arguments.package) else os.path.join(ROOT, arguments.package)
    os.makedirs(arguments.work, exist_ok=True)

    words = received_words(arguments.seed)
    steps = [
        ("rs_encoder", lambda: check_encoder(build("rs_encoder", package, arguments.work), arguments.work, arguments.seed)),
    ]
    for stall in (0, 30):
        steps.append(("syndrome", lambda stall=stall: check_syndrome(
            build("syndrome", package, arguments.work), arguments.work, words, stall, arguments.seed)))
        steps.append(("ribm_solver", lambda stall=stall: check_solver(
            build("ribm_solver", package, arguments.work), arguments.work, words, stall, arguments.seed)))
    rates = {}
    for positions in LEGAL_POSITIONS:
        for stall in (0, 30):
            steps.append(("chien_forney P=%d" % positions, lambda positions=positions, stall=stall: check_search(
                build("chien_forney", package, arguments.work, positions), arguments.work, words, positions, stall,
                arguments.seed)))
            steps.append(("chain P=%d" % positions, lambda positions=positions, stall=stall: check_chain(
                build("correction_chain", package, arguments.work, positions), arguments.work, words, positions, stall,
                arguments.seed)))
        steps.append(("rate P=%d" % positions, lambda positions=positions: "%d cycles per corrected line" % rates.setdefault(
            positions, check_rate(build("correction_chain", package, arguments.work, positions), arguments.work, words,
                                  positions, arguments.seed))))

    failures = 0
    for name, step in steps:
        try:
            print("PASS %-20s %s" % (name, step()), flush=True)
        except Failure as failure:
            failures += 1
            print("FAIL %-20s %s" % (name, failure), flush=True)
    print("%d of %d checks failed" % (failures, len(steps)) if failures else "all %d checks passed" % len(steps))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
