#!/usr/bin/env python3
# Tile unit test: vectors, build and run

import argparse
import os
import random
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import rosehip_model as model

BUILD = os.path.join(REPOSITORY, "build", "tile_rtl")
BENCH = os.path.join(REPOSITORY, "tb", "unit", "rosehip_tile_unit_tb.sv")
FILE_LIST = os.path.join(REPOSITORY, "rtl", "rosehip_tile.f")
CLOCK_GATE_MODEL = os.path.join(REPOSITORY, "sim", "ICGx1_ASAP7_75t_R.sv")

SHAPES = [(width, height) for width in (8, 16, 32) for height in (8, 16, 32)]
SETUP_CYCLES = 8
RESET_CYCLES = 8
MAX_CYCLES = 1 << 18
MAX_COSTS = 4096

# Tile latency limits from the last row at the ports to cost_valid
LATENCY_LIMIT = {3: 20, 2: 26}


def period(lanes):
    return 16 if lanes == 3 else 18


# Images

def noise_window(generator):
    return [[generator.randint(0, 1023) for _ in range(96)] for _ in range(96)]


def smooth_window(generator):
    base = [[generator.randint(0, 1023) for _ in range(13)] for _ in range(13)]
    window = []
    for y in range(96):
        row = []
        for x in range(96):
            value = base[y // 8][x // 8] + generator.randint(-24, 24)
            row.append(model.clip(0, 1023, value))
        window.append(row)
    return window


def edge_window(generator):
    return [[1023 if ((x // 3) + (y // 5)) % 2 else 0 for x in range(96)] for y in range(96)]


def checker_window(generator):
    return [[1023 if (x // 2 + y // 2) % 2 else 0 for x in range(96)] for y in range(96)]


def random_original(generator, geom):
    return [[generator.randint(0, 1023) for _ in range(geom["width"])] for _ in range(geom["height"])]


# Candidates

def random_candidate(generator, spread, reach):
    center = (generator.randint(-reach, reach), generator.randint(-reach, reach))
    points = [(center[0] + generator.randint(-spread, spread), center[1] + generator.randint(-spread, spread)) for _ in range(3)]
    return {"six": generator.random() < 0.5, "mv0": points[0], "mv1": points[1], "mv2": points[2]}


def member_of(generator, first, geom, tight):
    """Return a candidate that the dispatcher would admit beside first."""
    for _ in range(2000):
        limit = 48 if tight else 24
        cand = {
            "six": generator.random() < 0.5,
            "mv0": tuple(first["mv0"][k] + generator.randint(-limit, limit) for k in range(2)),
            "mv1": tuple(first["mv1"][k] + generator.randint(-limit, limit) for k in range(2)),
            "mv2": tuple(first["mv2"][k] + generator.randint(-limit, limit) for k in range(2)),
        }
        if any(not model.VECTOR_MIN <= c <= model.VECTOR_MAX for key in ("mv0", "mv1", "mv2") for c in cand[key]):
            continue
        if model.admitted(first, cand, geom):
            return cand
    return dict(first)


def edge_offsets(first, cand, geom):
    """Count subblocks whose footprint touches the region's edge."""
    count = 0
    for ysb in range(geom["height"] // 4):
        for xsb in range(geom["width"] // 4):
            ox, oy = model.footprint_offsets(first, cand, geom, xsb, ysb)
            if ox in (0, 6) or oy in (0, 6):
                count += 1
    return count


# Walk plan

def plan_walks(generator, count, reset_walk):
    """Return the walks in order, each a dict that make_stimulus reads."""
    walks = []
    windows = [noise_window(generator), smooth_window(generator), edge_window(generator)]
    checker = checker_window(generator)
    for index in range(count):
        width, height = SHAPES[index % len(SHAPES)] if index < len(SHAPES) else generator.choice(SHAPES)
        geom = {
            "width": width,
            "height": height,
            "origin_x": generator.choice([0, 4, 32, 60, 90, 127, generator.randint(0, 127)]),
            "origin_y": generator.choice([0, 8, 32, 64, 88, 127, generator.randint(0, 127)]),
        }
        style = index % 6
        window = generator.choice(windows)
        if style == 5:
            # Large offsets of both signs over sharp edges saturate dI and the sample
            sign = generator.choice([-1, 1])
            reach = 24 * geom["width"] // 8
            first = {"six": True, "mv0": (0, 0), "mv1": (sign * reach, -sign * reach // 2),
                     "mv2": (sign * reach // 2, sign * reach)}
            window = checker
        elif style == 0:
            first = random_candidate(generator, 6, 64)
        elif style == 1:
            first = random_candidate(generator, 200, 400)
        elif style == 2:
            first = random_candidate(generator, 40, 2000)
        elif style == 3:
            edge = model.VECTOR_MAX if generator.random() < 0.5 else model.VECTOR_MIN
            first = random_candidate(generator, 20, 0)
            first["mv0"] = (model.clip(model.VECTOR_MIN, model.VECTOR_MAX, edge - generator.randint(-30, 30)), first["mv0"][1])
            first["mv1"] = (model.clip(model.VECTOR_MIN, model.VECTOR_MAX, edge - generator.randint(-30, 30)), first["mv1"][1])
            first["mv2"] = (model.clip(model.VECTOR_MIN, model.VECTOR_MAX, edge - generator.randint(-30, 30)), first["mv2"][1])
        else:
            first = random_candidate(generator, 12, 16)
        if generator.random() < 0.25:
            cand = dict(first)
        else:
            best = None
            for _ in range(6):
                trial = member_of(generator, first, geom, True)
                score = edge_offsets(first, trial, geom)
                if best is None or score > best[0]:
                    best = (score, trial)
            cand = best[1]
        idle = index not in (0, reset_walk) and generator.random() < 0.12
        walks.append({
            "geom": geom,
            "first": first,
            "cand": None if idle else cand,
            "tag": generator.randrange(16),
            "window": window,
            "original": random_original(generator, geom),
            "gap": generator.choice([0, 0, 0, 1, 2, 7, 30]),
            "load": generator.choice(["early", "late", "random"]),
            "reset": index == reset_walk,
        })
    return walks


# Coverage of the arithmetic's corners

COVERAGE_POINTS = [
    "footprint at a region edge", "offset clipped to 31", "offset at -32", "dI clipped high",
    "dI clipped low", "sample clipped to 0", "sample clipped to 1023", "four-parameter", "six-parameter",
    "idle walk", "load during the previous walk",
]


def add_coverage(coverage, walk, previous_cand):
    cand = walk["cand"]
    if cand is None:
        coverage["idle walk"] += 1
        return
    coverage["six-parameter" if cand["six"] else "four-parameter"] += 1
    if walk["load"] == "early" and previous_cand is not None:
        coverage["load during the previous walk"] += 1
    geom = walk["geom"]
    parameters = model.affine_parameters(cand, geom)
    table = model.offsets(cand, geom, parameters)
    for ysb in range(geom["height"] // 4):
        for xsb in range(geom["width"] // 4):
            ox, oy = model.footprint_offsets(walk["first"], cand, geom, xsb, ysb)
            if ox in (0, 6) or oy in (0, 6):
                coverage["footprint at a region edge"] += 1
            _, detail = model.predict_subblock(walk["window"], geom, cand, xsb, ysb, detail=True,
                                               parameters=parameters, offset_table=table)
            for y in range(4):
                for x in range(4):
                    if detail["dI_raw"][y][x] > model.CORRECTION_LIMIT - 1:
                        coverage["dI clipped high"] += 1
                    if detail["dI_raw"][y][x] < -model.CORRECTION_LIMIT:
                        coverage["dI clipped low"] += 1
                    if detail["pred_raw"][y][x] < 0:
                        coverage["sample clipped to 0"] += 1
                    if detail["pred_raw"][y][x] > model.SAMPLE_MAX:
                        coverage["sample clipped to 1023"] += 1
    d_hor_x, d_ver_x = parameters["dHorX"], parameters["dVerX"]
    d_hor_y, d_ver_y = parameters["dHorY"], parameters["dVerY"]
    for y in range(4):
        for x in range(4):
            for step_x, step_y in ((d_hor_x, d_hor_y), (d_ver_x, d_ver_y)):
                raw = model.round_shift(x * (step_x << 2) + y * (step_y << 2) - 6 * step_x - 6 * step_y, 8)
                if raw > model.OFFSET_MAX:
                    coverage["offset clipped to 31"] += 1
                if raw <= model.OFFSET_MIN:
                    coverage["offset at -32"] += 1


# Stimulus

def pack_line(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def idle_cycle(generator):
    return {
        "rst_n": 1, "valid": 0, "walk_start": 0, "row_index": generator.randrange(16),
        "first_x": generator.getrandbits(14), "first_y": generator.getrandbits(14),
        "original": generator.getrandbits(40), "row": generator.getrandbits(160),
        "load": 0, "six": generator.getrandbits(1), "width_code": generator.getrandbits(2),
        "height_code": generator.getrandbits(2), "tag": generator.getrandbits(4),
        "mv": [generator.getrandbits(18) for _ in range(6)],
    }


def stimulus_line(cycle):
    fields = [
        (3, 0), (1, cycle["rst_n"]), (1, cycle["valid"]), (1, cycle["walk_start"]), (4, cycle["row_index"]),
        (14, cycle["first_x"]), (14, cycle["first_y"]), (40, cycle["original"]), (160, cycle["row"]),
        (1, cycle["load"]), (1, cycle["six"]), (2, cycle["width_code"]), (2, cycle["height_code"]), (4, cycle["tag"]),
    ]
    fields += [(18, component) for component in cycle["mv"]]
    return "%089x" % pack_line(fields)


def pack_samples(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * index)
    return value


def make_stimulus(generator, walks, lanes):
    """Return (cycles, expected): per-cycle inputs and (tag, cost, last row cycle) per cost."""
    cycles = []
    expected = []
    for _ in range(RESET_CYCLES + 4):
        cycle = idle_cycle(generator)
        cycle["rst_n"] = 0
        cycles.append(cycle)
    for _ in range(6):
        cycles.append(idle_cycle(generator))

    step = period(lanes)
    previous_start = len(cycles) - 1
    start = previous_start + SETUP_CYCLES + 4
    for index, walk in enumerate(walks):
        geom = walk["geom"]
        subblocks = (geom["width"] // 4) * (geom["height"] // 4)
        end = start + subblocks * step
        while len(cycles) < end + 40:
            cycles.append(idle_cycle(generator))

        # Load this tile's candidate between the previous walk start and 8 cycles before its own
        cand = walk["cand"]
        if cand is not None:
            earliest = previous_start + 1
            latest = start - SETUP_CYCLES
            load = {"early": earliest, "late": latest, "random": generator.randint(earliest, latest)}[walk["load"]]
            cycle = cycles[load]
            cycle["load"] = 1
            cycle["six"] = 1 if cand["six"] else 0
            cycle["width_code"] = model.SIZE_CODES[geom["width"]]
            cycle["height_code"] = model.SIZE_CODES[geom["height"]]
            cycle["tag"] = walk["tag"]
            mv2 = cand["mv2"] if cand["six"] else (generator.getrandbits(18), generator.getrandbits(18))
            cycle["mv"] = [cand["mv0"][0], cand["mv0"][1], cand["mv1"][0], cand["mv1"][1], mv2[0], mv2[1]]

        # Broadcast the region rows
        first = walk["first"]
        parameters = model.affine_parameters(first, geom)
        reset_at = start + (subblocks // 2) * step + 5 if walk["reset"] else None
        for number in range(subblocks):
            xsb = number % (geom["width"] // 4)
            ysb = number // (geom["width"] // 4)
            mvx, mvy, _, _ = model.subblock_vector(first, geom, xsb, ysb, parameters)
            area = model.region(walk["window"], geom, first, xsb, ysb)
            original = model.original_subblock(walk["original"], xsb, ysb)
            for row in range(16):
                at = start + number * step + row
                if reset_at is not None and at >= reset_at:
                    break
                cycle = cycles[at]
                cycle["valid"] = 1
                cycle["walk_start"] = 1 if number == 0 and row == 0 else 0
                cycle["row_index"] = row
                cycle["row"] = pack_samples(area[row])
                if row < 4:
                    cycle["original"] = pack_samples(original[row])
                cycle["first_x"] = mvx >> 4
                cycle["first_y"] = mvy >> 4

        if reset_at is not None:
            for at in range(reset_at, reset_at + RESET_CYCLES):
                cycles[at]["rst_n"] = 0
                cycles[at]["valid"] = 0
                cycles[at]["load"] = 0
            end = reset_at + RESET_CYCLES + 2
            while len(cycles) < end + 40:
                cycles.append(idle_cycle(generator))
            for cycle in cycles[reset_at + RESET_CYCLES:]:
                cycle["valid"] = 0
                cycle["load"] = 0
        elif cand is not None:
            cost = model.candidate_cost(walk["window"], walk["original"], geom, cand)
            expected.append((walk["tag"], cost, end - step + 15))

        previous_start = start if reset_at is None else end
        start = max(end + walk["gap"], previous_start + SETUP_CYCLES + 1)

    while len(cycles) < start + 60:
        cycles.append(idle_cycle(generator))
    return cycles, expected


def write_vectors(folder, cycles, expected):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for cycle in cycles:
            handle.write(stimulus_line(cycle) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for tag, cost, last_row in expected:
            handle.write("%018x\n" % pack_line([(4, 0), (4, tag), (32, cost), (32, last_row)]))
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(cycles), len(expected)))


# Build and run

def run(command, log):
    print("  $ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY)
    return result.returncode


def build(lanes, folder):
    sources = [line.strip() for line in open(FILE_LIST) if line.strip() and not line.startswith("//")]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "rosehip_tile_unit_tb", "-GHORIZONTAL_LANES=%d" % lanes,
        "-GLATENCY_LIMIT=%d" % LATENCY_LIMIT[lanes], "--Mdir", os.path.join(folder, "obj"),
        "-o", "rosehip_tile_unit_tb", CLOCK_GATE_MODEL,
    ] + [os.path.join(REPOSITORY, source) for source in sources] + [BENCH]
    return run(command, os.path.join(folder, "build.log"))


def simulate(folder, seed):
    binary = os.path.join(folder, "obj", "rosehip_tile_unit_tb")
    log = os.path.join(folder, "run.log")
    code = run([binary, "+vectors=" + folder, "+seed=%d" % seed], log)
    text = open(log).read()
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
    for line in text.splitlines():
        if line.startswith(("latency", "ERROR", "%Error", "%Warning")):
            print("    " + line)
    if code != 0 or not summary:
        return None
    return int(summary[-1][0]), int(summary[-1][1])


def main():
    parser = argparse.ArgumentParser(description="Make tile vectors from the reference model and run the unit testbench.")
    parser.add_argument("--lanes", type=int, choices=(2, 3), action="append", help="horizontal lanes (default: 3 and 2)")
    parser.add_argument("--walks", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors-only", action="store_true")
    arguments = parser.parse_args()

    total_passed = 0
    total_failed = 0
    for lanes in arguments.lanes or [3, 2]:
        folder = os.path.join(BUILD, "unit_lanes%d" % lanes)
        generator = random.Random(arguments.seed * 10 + lanes)
        print("lanes %d: planning %d walks" % (lanes, arguments.walks), flush=True)
        walks = plan_walks(generator, arguments.walks, reset_walk=arguments.walks // 2)
        cycles, expected = make_stimulus(generator, walks, lanes)
        coverage = dict.fromkeys(COVERAGE_POINTS, 0)
        previous = None
        for walk in walks:
            if not walk["reset"]:
                add_coverage(coverage, walk, previous)
            previous = walk["cand"]
        print("lanes %d: coverage: %s" % (lanes, ", ".join("%s %d" % item for item in coverage.items())), flush=True)
        missing = [name for name, count in coverage.items() if count == 0]
        if missing:
            print("lanes %d: the vectors never reach: %s" % (lanes, ", ".join(missing)))
            total_failed += 1
        if len(cycles) > MAX_CYCLES or len(expected) > MAX_COSTS:
            print("lanes %d: %d cycles and %d costs exceed the bench's arrays" % (lanes, len(cycles), len(expected)))
            return 1
        write_vectors(folder, cycles, expected)
        print("lanes %d: %d cycles, %d costs in %s" % (lanes, len(cycles), len(expected), os.path.relpath(folder, REPOSITORY)), flush=True)
        if arguments.vectors_only:
            continue
        print("lanes %d: building" % lanes, flush=True)
        if build(lanes, folder) != 0:
            print("lanes %d: build failed, see %s" % (lanes, os.path.join(folder, "build.log")))
            total_failed += 1
            continue
        print("lanes %d: running" % lanes, flush=True)
        result = simulate(folder, arguments.seed)
        if result is None:
            print("lanes %d: the run ended without a summary, see %s" % (lanes, os.path.join(folder, "run.log")))
            total_failed += 1
            continue
        passed, failed = result
        print("lanes %d: %d passed, %d failed" % (lanes, passed, failed), flush=True)
        total_passed += passed
        total_failed += failed
        if passed != len(expected):
            print("lanes %d: %d costs expected" % (lanes, len(expected)))
            total_failed += 1

    if arguments.vectors_only:
        return 0
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
