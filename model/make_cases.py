#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rosehip_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/make_cases.py"


def candidate(mv0, mv1, mv2=(0, 0), six=False):
    return {"six": six, "mv0": tuple(mv0), "mv1": tuple(mv1), "mv2": tuple(mv2)}


def translation(x, y, six=False):
    return candidate((x, y), (x, y), (x, y), six)


def moved(cand, dx, dy):
    """Return cand with every control point moved by (dx, dy)."""
    result = dict(cand)
    for key in ("mv0", "mv1", "mv2"):
        result[key] = (cand[key][0] + dx, cand[key][1] + dy)
    return result


def clamp_vector(vector):
    return tuple(model.clip(model.VECTOR_MIN, model.VECTOR_MAX, component) for component in vector)


def corner_spread(first, cand, geom):
    spread = 0
    for xsb, ysb in model.corner_subblocks(geom):
        _, _, first_rx, first_ry = model.subblock_vector(first, geom, xsb, ysb)
        _, _, rx, ry = model.subblock_vector(cand, geom, xsb, ysb)
        spread = max(spread, abs(rx - first_rx), abs(ry - first_ry))
    return spread


# Window and original images

def natural_window(generator, size=model.WINDOW_SIZE):
    waves = []
    for _ in range(7):
        angle = generator.uniform(0, math.pi)
        frequency = generator.uniform(0.04, 0.6)
        waves.append((generator.uniform(25, 110), frequency * math.cos(angle),
                      frequency * math.sin(angle), generator.uniform(0, 2 * math.pi)))
    shapes = []
    for _ in range(5):
        shapes.append((generator.uniform(0, size), generator.uniform(0, size),
                       generator.uniform(6, 25), generator.uniform(-220, 220)))
    base = generator.uniform(380, 640)
    window = []
    for y in range(size):
        row = []
        for x in range(size):
            value = base
            for amplitude, fx, fy, phase in waves:
                value += amplitude * math.sin(fx * x + fy * y + phase)
            for cx, cy, radius, height in shapes:
                if (x - cx) ** 2 + (y - cy) ** 2 < radius * radius:
                    value += height
            value += generator.gauss(0, 4)
            row.append(model.clip(0, model.SAMPLE_MAX, int(round(value))))
        window.append(row)
    return window


def harsh_window(generator):
    """Return a window of tiles: checkerboard, noise, stripes, flat black and white, texture."""
    texture = natural_window(generator)
    tile_size = 12
    kinds = ["checker", "noise", "stripes", "black", "white", "texture"]
    layout = [[generator.choice(kinds) for _ in range(8)] for _ in range(8)]
    layout[3][3] = layout[3][4] = layout[4][3] = layout[4][4] = "checker"
    window = []
    for y in range(model.WINDOW_SIZE):
        row = []
        for x in range(model.WINDOW_SIZE):
            kind = layout[y // tile_size][x // tile_size]
            if kind == "checker":
                value = 1023 if (x // 2 + y // 2) % 2 else 0
            elif kind == "noise":
                value = generator.randint(0, 1023)
            elif kind == "stripes":
                value = 1023 if (x // 3) % 2 else 0
            elif kind == "black":
                value = 0
            elif kind == "white":
                value = 1023
            else:
                value = texture[y][x]
            row.append(value)
        window.append(row)
    return window


def make_original(generator, window, geom, truth, noise, outliers=0):
    block = model.predict_cu(window, geom, truth)
    for row in block:
        for x in range(len(row)):
            row[x] = model.clip(0, model.SAMPLE_MAX, row[x] + int(round(generator.gauss(0, noise))))
    for _ in range(outliers):
        y = generator.randrange(geom["height"])
        x = generator.randrange(geom["width"])
        block[y][x] = generator.randint(0, model.SAMPLE_MAX)
    return block


# Case assembly

class Case:

    def __init__(self, name, seed, description):
        self.name = name
        self.generator = random.Random(seed)
        self.description = description
        self.units = []
        self.commands = []
        self.next_id = 0
        self.random_ids = False
        self.unused_junk = False

    def add_unit(self, geom, window, original):
        self.units.append({"geom": geom, "window": window, "original": original})
        return len(self.units) - 1

    def add(self, unit, cand, last=False, release=False):
        if self.random_ids:
            command_id = self.generator.randrange(256)
        else:
            command_id = self.next_id
            self.next_id = (self.next_id + 1) % 256
        command = dict(cand)
        if not cand["six"]:
            junk = (self.generator.randint(model.VECTOR_MIN, model.VECTOR_MAX),
                    self.generator.randint(model.VECTOR_MIN, model.VECTOR_MAX))
            command["mv2"] = junk if self.unused_junk else (0, 0)
        command.update(id=command_id, unit=unit, buffer=unit % 2, last=last, release=release,
                       geom=self.units[unit]["geom"])
        self.commands.append(command)
        return len(self.commands) - 1

    def add_step(self, unit, candidates, release=False):
        first = len(self.commands)
        for index, cand in enumerate(candidates):
            final = index == len(candidates) - 1
            self.add(unit, cand, last=final, release=release and final)
        return first

    def cost(self, command):
        unit = self.units[command["unit"]]
        return model.candidate_cost(unit["window"], unit["original"], unit["geom"], command)

    def check_order(self):
        released = set()
        seen = []
        for command in self.commands:
            unit = command["unit"]
            if unit in released:
                raise ValueError("%s: command for CU %d after its release" % (self.name, unit))
            if unit >= 2 and unit - 2 not in released:
                raise ValueError("%s: CU %d used before CU %d was released" % (self.name, unit, unit - 2))
            if command["release"]:
                released.add(unit)
            if unit not in seen:
                seen.append(unit)
        if seen != list(range(len(self.units))) or released != set(seen):
            raise ValueError("%s: every CU must be used in order and released" % self.name)


# Coverage of the rules and limits

class Coverage:

    def __init__(self):
        self.items = {}

    def hit(self, name, count=1):
        self.items[name] = self.items.get(name, 0) + count

    def __contains__(self, name):
        return self.items.get(name, 0) > 0


def measure(case, groups, costs):
    coverage = Coverage()
    for unit in case.units:
        geom = unit["geom"]
        coverage.hit("shape %dx%d" % (geom["width"], geom["height"]))
        if geom.get("width_code") == 3 or geom.get("height_code") == 3:
            coverage.hit("size code 3")

    for command in case.commands:
        coverage.hit("six-parameter" if command["six"] else "four-parameter")
        unit = case.units[command["unit"]]
        geom = unit["geom"]
        parameters = model.affine_parameters(command, geom)
        offset_table = model.offsets(command, geom, parameters)
        dmx, dmy = offset_table
        if any(value == model.OFFSET_MIN for row in dmx + dmy for value in row):
            coverage.hit("offset at -32")
        if any(value == model.OFFSET_MAX for row in dmx + dmy for value in row):
            coverage.hit("offset at 31")
        for ysb in range(geom["height"] // 4):
            for xsb in range(geom["width"] // 4):
                _, detail = model.predict_subblock(unit["window"], geom, command, xsb, ysb, detail=True,
                                                   parameters=parameters, offset_table=offset_table)
                if detail["mvx"] != detail["rx"] or detail["mvy"] != detail["ry"]:
                    coverage.hit("vector clipped to 18 bits")
                left, top = detail["xInt"] - 2, detail["yInt"] - 2
                if left < 0 or top < 0 or left + 8 > 95 or top + 8 > 95:
                    coverage.hit("footprint clamped at the window edge")
                for y in range(4):
                    for x in range(4):
                        raw = detail["dI_raw"][y][x]
                        sample = detail["pred_raw"][y][x]
                        if raw > model.CORRECTION_LIMIT - 1:
                            coverage.hit("dI clipped at 8191")
                        if raw < -model.CORRECTION_LIMIT:
                            coverage.hit("dI clipped at -8192")
                        if sample < 0:
                            coverage.hit("sample clipped at 0")
                        if sample > model.SAMPLE_MAX:
                            coverage.hit("sample clipped at 1023")

    capacity = 8
    for buffer, members in groups:
        first = case.commands[members[0]]
        geom = first["geom"]
        coverage.hit("groups of %d" % len(members))
        for index in members[1:]:
            if corner_spread(first, case.commands[index], geom) == model.ADMISSION_LIMIT:
                coverage.hit("member at the admission bound")
            for ysb in range(geom["height"] // 4):
                for xsb in range(geom["width"] // 4):
                    ox, oy = model.footprint_offsets(first, case.commands[index], geom, xsb, ysb)
                    if not (0 <= ox <= 6 and 0 <= oy <= 6):
                        raise AssertionError("footprint outside the region")
                    if ox == 0 or oy == 0:
                        coverage.hit("footprint at region column or row 0")
                    if ox == 6 or oy == 6:
                        coverage.hit("footprint at region column or row 6")
                    if ox == 6 and oy == 6 and (xsb, ysb) == (geom["width"] // 4 - 1, geom["height"] // 4 - 1):
                        coverage.hit("ox and oy 6 on the last subblock")
        final = case.commands[members[-1]]
        if final["release"]:
            coverage.hit("closed by release")
        elif final["last"]:
            coverage.hit("closed by last")
        elif len(members) == capacity:
            coverage.hit("closed full")
        else:
            following = case.commands[members[-1] + 1]
            if following["buffer"] != buffer:
                coverage.hit("closed by the other buffer")
            else:
                coverage.hit("closed by admission")
                spread = corner_spread(first, following, geom)
                if spread in (47, 48):
                    coverage.hit("refused just beyond the bound")

    coverage.items["largest cost"] = max(costs)
    return coverage


# Output files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def command_word(command):
    word = (command["release"] << 119 | command["last"] << 118 | command["buffer"] << 117 |
            command["six"] << 116 | command["id"] << 108)
    fields = (command["mv0"][0], command["mv0"][1], command["mv1"][0], command["mv1"][1],
              command["mv2"][0], command["mv2"][1])
    for position, value in enumerate(fields):
        word |= (value & 0x3FFFF) << (90 - 18 * position)
    return word


def write_case(case, directory):
    case.check_order()
    os.makedirs(directory, exist_ok=True)

    # score the commands
    costs = []
    for index, command in enumerate(case.commands):
        costs.append(case.cost(command))
        if index % 50 == 49:
            print("  %s: %d of %d costs" % (case.name, index + 1, len(case.commands)))
    groups = model.form_groups(case.commands)
    if not case.commands[-1]["release"]:
        raise ValueError("%s: the last command must release its buffer" % case.name)

    geometry_lines = ["%08x" % model.geometry_register(unit["geom"]) for unit in case.units]

    fetch_lines = []
    for unit in case.units:
        beats = model.fetch_beats(unit["window"], unit["original"], unit["geom"])
        if case.unused_junk:
            beats = add_junk(case.generator, beats)
        for index, beat in enumerate(beats):
            fetch_lines.append("%033x" % ((index == len(beats) - 1) << 128 | beat))

    command_lines = ["%030x" % command_word(command) for command in case.commands]
    expected_lines = ["%02x%08x" % (command["id"], cost) for command, cost in zip(case.commands, costs)]

    group_lines = []
    for buffer, members in groups:
        geom = case.commands[members[0]]["geom"]
        group_lines.append("%02x%02x%02x%02x" % (len(members), model.subblock_count(geom), buffer, members[0] % 256))

    counts = ["%08x" % len(case.units), "%08x" % len(case.commands), "%08x" % len(groups)]

    write_lines(os.path.join(directory, "counts.hex"), counts)
    write_lines(os.path.join(directory, "geometry.hex"), geometry_lines)
    write_lines(os.path.join(directory, "fetch.hex"), fetch_lines)
    write_lines(os.path.join(directory, "commands.hex"), command_lines)
    write_lines(os.path.join(directory, "expected.hex"), expected_lines)
    write_lines(os.path.join(directory, "groups.hex"), group_lines)
    return groups, costs, measure(case, groups, costs)


def add_junk(generator, beats):
    """Fill the bits that the block ignores: 127:120 of window beats, 127:80 of original beats."""
    result = []
    for index, beat in enumerate(beats):
        if index < 768:
            beat |= generator.getrandbits(8) << 120
        else:
            beat |= generator.getrandbits(48) << 80
        result.append(beat)
    return result


# Case: workload

def search_step(center, step_size, components):
    """Return eight candidates around center, each moving one control-point component."""
    result = []
    for key, axis in components:
        for sign in (1, -1):
            cand = dict(center)
            vector = list(cand[key])
            vector[axis] += sign * step_size
            cand[key] = tuple(vector)
            if not cand["six"] and key == "mv2":
                raise ValueError("four-parameter step moves mv2")
            result.append(cand)
    return result


def workload_case():
    case = Case("workload", 1001, (
        "Six 32 x 32 CUs, each scored by a refinement search of five steps of eight "
        "candidates (three four-parameter steps, then two six-parameter steps). Every "
        "step forms one group and ends with cmd_last. The original is the window "
        "predicted with a known affine motion plus noise, and each step moves to the "
        "best candidate of the one before, as a motion search does. Use it for the "
        "sustained rate and for power activity."))
    generator = case.generator
    four_components = [("mv0", 0), ("mv0", 1), ("mv1", 0), ("mv1", 1)]
    six_components = [[("mv0", 0), ("mv0", 1), ("mv2", 0), ("mv2", 1)],
                      [("mv1", 0), ("mv1", 1), ("mv2", 0), ("mv2", 1)]]
    for unit_index in range(6):
        geom = {"width": 32, "height": 32,
                "origin_x": 32 + generator.randint(-6, 6), "origin_y": 32 + generator.randint(-6, 6)}
        window = natural_window(generator)

        # true motion: translation, zoom and rotation of a few percent
        shift = (generator.randint(-96, 96), generator.randint(-96, 96))
        zoom = generator.uniform(-0.04, 0.04)
        turn = generator.uniform(-0.04, 0.04)
        mv1 = (shift[0] + int(round(16 * 32 * zoom)), shift[1] + int(round(16 * 32 * turn)))
        mv2 = (shift[0] - int(round(16 * 32 * turn)) + generator.randint(-4, 4),
               shift[1] + int(round(16 * 32 * zoom)) + generator.randint(-4, 4))
        truth = candidate(shift, mv1, mv2, six=True)
        original = make_original(generator, window, geom, truth, noise=6)
        unit = case.add_unit(geom, window, original)

        # start a sample or two away and refine
        start = (shift[0] + generator.randint(-16, 16), shift[1] + generator.randint(-16, 16))
        center = candidate(start, (mv1[0] + start[0] - shift[0], mv1[1] + start[1] - shift[1]))
        center_cost = model.candidate_cost(window, original, geom, center)
        for step, step_size in enumerate((8, 4, 2, 8, 4)):
            if step == 3:
                center = candidate(center["mv0"], center["mv1"], implied_mv2(center, geom), six=True)
                center_cost = model.candidate_cost(window, original, geom, center)
            components = four_components if step < 3 else six_components[step - 3]
            candidates = search_step(center, step_size, components)
            first = case.add_step(unit, candidates, release=step == 4)
            for cand in candidates:
                cost = model.candidate_cost(window, original, geom, cand)
                if cost < center_cost:
                    center, center_cost = {key: cand[key] for key in ("six", "mv0", "mv1", "mv2")}, cost
        print("  workload: CU %d, best cost %d" % (unit_index, center_cost))
    return case


def implied_mv2(cand, geom):
    """Return the bottom-left control point that the four-parameter model implies."""
    mv0, mv1 = cand["mv0"], cand["mv1"]
    scale = geom["height"] / geom["width"]
    return (mv0[0] - int(round((mv1[1] - mv0[1]) * scale)), mv0[1] + int(round((mv1[0] - mv0[0]) * scale)))


# Case: random

def at_bound_member(generator, first, geom, targets, tries=4000):
    """Return a random neighbour of first whose corner spread is one of targets."""
    for _ in range(tries):
        scale = generator.choice((6, 16, 40))
        member = {"six": generator.random() < 0.5}
        for key in ("mv0", "mv1", "mv2"):
            member[key] = clamp_vector((first[key][0] + generator.randint(-scale, scale),
                                        first[key][1] + generator.randint(-scale, scale)))
        if not first["six"] and member["six"]:
            member["mv2"] = clamp_vector(implied_mv2(member, geom))
        if corner_spread(first, member, geom) in targets:
            return member
    raise RuntimeError("no neighbour found at spread %s" % (targets,))


def random_center(generator, geom, kind):
    if kind == "far":
        # run past the 18-bit vector range at the far corner
        sign = generator.choice((1, -1))
        base = (sign * 131000, generator.randint(-2000, 2000))
        return candidate(base, (sign * model.VECTOR_MAX if sign > 0 else model.VECTOR_MIN, base[1] + 40),
                         (base[0] + 60 * sign, base[1] - 30), six=generator.random() < 0.5)
    if kind == "edge":
        reach = 16 * generator.randint(30, 70)
        base = (generator.choice((-reach, reach, generator.randint(-300, 300))),
                generator.choice((-reach, reach, generator.randint(-300, 300))))
    else:
        base = (generator.randint(-200, 200), generator.randint(-200, 200))
    spread = 140 if kind == "strong" else 24
    mv1 = (base[0] + generator.randint(-spread, spread), base[1] + generator.randint(-spread, spread))
    mv2 = (base[0] + generator.randint(-spread, spread), base[1] + generator.randint(-spread, spread))
    return candidate(base, mv1, mv2, six=generator.random() < 0.5)


def random_case():
    case = Case("random", 2002, (
        "Ten CUs covering every width and height of 8, 16 and 32, one of them with "
        "size code 3, and origins from 0 to 127. Steps of 1 to 8 candidates mix both "
        "models. Members sit exactly at the admission bound (46) and others just "
        "beyond it (47 or 48), so groups split inside steps. Vectors reach past the "
        "window edges and the 18-bit range, and strong affine candidates on "
        "black-and-white patterns reach the offset, correction and sample clips. "
        "Command IDs are random and repeat, mv2 of four-parameter commands and the "
        "ignored fetch bits carry random values."))
    case.random_ids = True
    case.unused_junk = True
    generator = case.generator
    shapes = [(width, height) for width in (8, 16, 32) for height in (8, 16, 32)]
    generator.shuffle(shapes)
    shapes.append((32, 8))
    for unit_index, (width, height) in enumerate(shapes):
        geom = {"width": width, "height": height}
        if unit_index == shapes.index((32, 16)):
            geom["width_code"] = 3
        placement = unit_index % 4
        if placement == 0:
            geom["origin_x"], geom["origin_y"] = generator.randint(30, 40), generator.randint(30, 40)
        elif placement == 1:
            geom["origin_x"], geom["origin_y"] = generator.randint(0, 4), generator.randint(90, 127)
        elif placement == 2:
            geom["origin_x"], geom["origin_y"] = generator.randint(96 - width, 127), generator.randint(0, 3)
        else:
            geom["origin_x"], geom["origin_y"] = 48 - width // 2, 48 - height // 2
        window = harsh_window(generator) if unit_index % 2 else natural_window(generator)
        truth = random_center(generator, geom, "near")
        original = make_original(generator, window, geom, truth, noise=20, outliers=width * height // 16)
        unit = case.add_unit(geom, window, original)

        steps = generator.randint(2, 4)
        for step in range(steps):
            kind = generator.choice(("near", "near", "edge", "strong", "far" if step == 0 else "near"))
            if unit_index % 2 and step == 0:
                kind = "strong"
            center = random_center(generator, geom, kind)
            length = generator.randint(1, 8)
            candidates = [center]
            for _ in range(length - 1):
                choice = generator.random()
                if choice < 0.3:
                    candidates.append(at_bound_member(generator, center, geom, (46,)))
                elif choice < 0.5:
                    candidates.append(at_bound_member(generator, center, geom, (47, 48)))
                elif choice < 0.65:
                    delta = generator.choice((46, -46, 47, -47))
                    if generator.random() < 0.5:
                        candidates.append(moved(center, delta, 0))
                    else:
                        candidates.append(moved(center, 0, delta))
                elif choice < 0.8:
                    candidates.append(random_center(generator, geom, kind))
                else:
                    candidates.append(at_bound_member(generator, center, geom, tuple(range(0, 30))))
            candidates = [dict(cand, **{key: clamp_vector(cand[key]) for key in ("mv0", "mv1", "mv2")})
                          for cand in candidates]
            case.add_step(unit, candidates, release=step == steps - 1)
    return case


# Case: review

def review_case():
    case = Case("review", 3003, "")
    generator = case.generator
    sample = 16

    # CU 0: the 16 x 32 four-parameter admission case
    geom = {"width": 16, "height": 32, "origin_x": 40, "origin_y": 32}
    window = natural_window(generator)
    original = make_original(generator, window, geom, candidate((4, -6), (10, -2)), noise=5)
    unit0 = case.add_unit(geom, window, original)
    members = [translation(0, 0)]
    for dx, dy in ((1, -1), (-1, -1), (-1, 1), (1, 1)):
        members.append(candidate((0, 0), (dx * sample, dy * sample)))
    members.append(candidate((sample, -sample), (-sample, -sample)))
    members.append(candidate((-sample, sample), (sample, sample)))
    admission_start = case.add_step(unit0, members)
    # these two open a group that the next command, for the other buffer, closes
    open_start = case.add(unit0, translation(3, 2))
    case.add(unit0, translation(-5, 9))

    # CU 1: eight back-to-back candidates, then a step meant to be sent with a gap
    geom = {"width": 32, "height": 32, "origin_x": 30, "origin_y": 34, "width_code": 3, "height_code": 3}
    window = natural_window(generator)
    truth = candidate((20, -12), (31, -4), (12, 2), six=True)
    original = make_original(generator, window, geom, truth, noise=5)
    unit1 = case.add_unit(geom, window, original)
    center = candidate((22, -10), (33, -5))
    step = search_step(center, 4, [("mv0", 0), ("mv0", 1), ("mv1", 0), ("mv1", 1)])
    burst_start = case.add_step(unit1, step)
    center = candidate((21, -11), (32, -3), (13, 1), six=True)
    step = search_step(center, 2, [("mv0", 0), ("mv1", 1), ("mv2", 0), ("mv2", 1)])
    gap_start = case.add_step(unit1, step)

    # CU 0 ends after CU 1 has started
    close_start = case.add_step(unit0, [translation(1, 1), translation(2, 2)], release=True)

    # CU 1 ends with a step of ten, so its first group closes full
    final_step = [truth] + [moved(truth, dx, dy) for dx, dy in
                            ((1, 0), (0, 1), (-1, 0), (0, -1), (2, 2), (-2, 2), (2, -2), (-2, -2), (3, 0))]
    full_start = case.add_step(unit1, final_step, release=True)

    # CU 2 refills buffer 0: footprints at region columns and rows 0 and 6
    geom = {"width": 32, "height": 16, "origin_x": 20, "origin_y": 60, "width_code": 3}
    window = natural_window(generator)
    original = make_original(generator, window, geom, translation(8, 8), noise=5)
    unit2 = case.add_unit(geom, window, original)
    first = translation(8, 8)
    corner_members = [first, translation(54, 54), translation(-38, -38), translation(54, -38),
                      translation(-38, 54), candidate((8, 8), (20, 4)), candidate((10, 6), (6, 14), (2, 20), six=True),
                      translation(54, 54, six=True)]
    offset_start = case.add_step(unit2, corner_members, release=True)

    # CU 3 refills buffer 1: an 8 x 8 CU at the window corner
    geom = {"width": 8, "height": 8, "origin_x": 1, "origin_y": 90}
    window = natural_window(generator)
    original = make_original(generator, window, geom, translation(-20, 24), noise=5)
    unit3 = case.add_unit(geom, window, original)
    case.add_step(unit3, [translation(-20, 24), translation(-60, 70), candidate((-30, 20), (-10, 40))], release=True)

    case.description = (
        "Directed cases in four CUs. CU 0 (16 x 32, buffer 0) holds the four-parameter "
        "admission case: commands %d to %d are a first candidate at zero, four members "
        "with mv1 one sample off diagonally (admitted), and the members with control "
        "points (+1,-1),(-1,-1) and (-1,+1),(+1,+1) samples, which spread 4.75 samples "
        "and each open a group. Commands %d and %d form a group that the next command "
        "closes by naming buffer 1. CU 1 (32 x 32 written with size codes 3) gets eight "
        "back-to-back candidates from command %d that form one group, and a second step "
        "of eight from command %d that the testbench sends with a gap of two cycles "
        "after its fourth command, still one group. CU 0 then ends (command %d on) "
        "between steps of CU 1, so the fetch stream must run independently of the "
        "command stream. CU 1 ends with a step of ten from command %d, whose first "
        "eight close a group without cmd_last. CU 2 (32 x 16, "
        "width code 3) refills buffer 0: the step from command %d places footprints at "
        "region columns and rows 0 and 6, and command %d has ox and oy 6 on every "
        "subblock, so its footprint starts at the seventh region row (row 6). CU 3 "
        "refills buffer 1 with an 8 x 8 CU at the window's lower-left corner."
        % (admission_start, admission_start + 6, open_start, open_start + 1, burst_start,
           gap_start, close_start, full_start, offset_start, offset_start + 1))
    return case


# Case: small

def small_case():
    case = Case("small", 4004, (
        "Two 8 x 8 CUs scored by five steps of two or three candidates, for quick runs."))
    generator = case.generator
    for unit_index in range(2):
        geom = {"width": 8, "height": 8, "origin_x": 40 + 4 * unit_index, "origin_y": 44}
        window = natural_window(generator)
        truth = candidate((12, -20), (18, -16))
        original = make_original(generator, window, geom, truth, noise=4)
        unit = case.add_unit(geom, window, original)
        case.add_step(unit, [truth, moved(truth, 4, 0), candidate((10, -18), (20, -18), (8, -12), six=True)])
        case.add_step(unit, [moved(truth, 0, 4), moved(truth, -4, -4)], release=unit_index == 1)
        if unit_index == 0:
            case.add_step(unit, [translation(16, -16), truth], release=True)
    return case


# Checks on what each case must reach

REQUIRED = {
    "workload": ["groups of 8", "four-parameter", "six-parameter"],
    "random": [
        "shape 8x8", "shape 8x16", "shape 8x32", "shape 16x8", "shape 16x16", "shape 16x32",
        "shape 32x8", "shape 32x16", "shape 32x32", "size code 3", "four-parameter", "six-parameter",
        "member at the admission bound", "refused just beyond the bound", "footprint clamped at the window edge",
        "vector clipped to 18 bits", "offset at -32", "offset at 31", "dI clipped at 8191", "dI clipped at -8192",
        "sample clipped at 0", "sample clipped at 1023", "footprint at region column or row 0",
        "footprint at region column or row 6",
    ],
    "review": [
        "shape 16x32", "size code 3", "groups of 8", "closed by the other buffer", "closed by admission",
        "ox and oy 6 on the last subblock", "footprint clamped at the window edge", "closed full",
    ],
    "small": ["shape 8x8"],
}


def check_case(case, groups, coverage):
    missing = [name for name in REQUIRED[case.name] if name not in coverage]
    if missing:
        raise AssertionError("%s does not reach: %s" % (case.name, ", ".join(missing)))
    if case.name == "workload":
        steps = [members for _, members in groups]
        if any(len(members) != 8 for members in steps):
            raise AssertionError("workload: a step did not form one group of 8")
    if case.name == "review":
        sizes = [len(members) for _, members in groups]
        if sizes[:5] != [5, 1, 1, 2, 8]:
            raise AssertionError("review: unexpected groups %s" % sizes)


def write_readme(root, results):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file below this folder is generated by ``%s``" % COMMAND,
        "from fixed seeds, and its costs come from the reference model. Do not edit",
        "them by hand. ``%s --check`` regenerates them in" % COMMAND,
        "build/model/cases and fails if they differ from the committed files.",
        "",
        "Each case folder holds the files below, read with ``$readmemh``. CU ``k`` is",
        "loaded into buffer ``k mod 2``, each CU is loaded once and in order, and its",
        "commands name that buffer. Commands for CU ``k + 2`` follow the release of CU",
        "``k``, so their load waits until the block frees the buffer.",
        "",
        "============= ===================================================================",
        "File          Lines",
        "============= ===================================================================",
        "counts.hex    Number of CUs, number of commands, number of groups",
        "geometry.hex  GEOMETRY register value of each CU (8 digits)",
        "fetch.hex     Every beat of every CU in order (33 digits): bit 128 marks the last",
        "              beat of a load, bits 127:0 are ``fetch_data``",
        "commands.hex  One command a line in sending order (30 digits): [119] release,",
        "              [118] last, [117] buffer, [116] six_parameter, [115:108] id,",
        "              [107:90] mv0_x, [89:72] mv0_y, [71:54] mv1_x, [53:36] mv1_y,",
        "              [35:18] mv2_x, [17:0] mv2_y",
        "expected.hex  One line a command (10 digits): [39:32] id, [31:0] cost",
        "groups.hex    One line a group in order, with every tile enabled (8 digits):",
        "              [31:24] members, [23:16] subblocks of its CU, [8] buffer,",
        "              [7:0] index of its first command (mod 256)",
        "============= ===================================================================",
        "",
    ]
    for case, groups, costs, coverage, size in results:
        title = "%s" % case.name
        lines += [title, "-" * len(title), ""]
        lines += wrap(case.description)
        lines += [
            "",
            "It holds %d CUs, %d commands and %d groups in %d kB." % (
                len(case.units), len(case.commands), len(groups), (size + 512) // 1024),
            "The largest cost is %d. It reaches:" % coverage.items["largest cost"],
            "",
        ]
        for name in sorted(coverage.items):
            if name != "largest cost":
                lines.append("* %s (%d)" % (name, coverage.items[name]))
        lines.append("")
    write_lines(os.path.join(root, "README.rst"), lines[:-1])


def wrap(text, width=79):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    if line:
        lines.append(line)
    return lines


def folder_size(directory):
    return sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))


def compare(reference, generated):
    different = []
    for base, _, names in os.walk(generated):
        for name in names:
            path = os.path.join(base, name)
            other = os.path.join(reference, os.path.relpath(path, generated))
            if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                different.append(os.path.relpath(path, generated))
    for base, _, names in os.walk(reference):
        for name in names:
            path = os.path.join(base, name)
            if not os.path.exists(os.path.join(generated, os.path.relpath(path, reference))):
                different.append(os.path.relpath(path, reference))
    return sorted(set(different))


BUILDERS = {"workload": workload_case, "random": random_case, "review": review_case, "small": small_case}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", default=CASE_ROOT, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="generate into build/model/cases and compare with tests/cases")
    arguments = parser.parse_args()

    root = os.path.join(REPOSITORY, "build", "model", "cases") if arguments.check else arguments.output
    os.makedirs(root, exist_ok=True)
    results = []
    for name in ("workload", "random", "review", "small"):
        print("%s: building" % name)
        case = BUILDERS[name]()
        directory = os.path.join(root, name)
        groups, costs, coverage = write_case(case, directory)
        check_case(case, groups, coverage)
        size = folder_size(directory)
        print("%s: %d CUs, %d commands, %d groups, %d kB" % (
            name, len(case.units), len(case.commands), len(groups), (size + 512) // 1024))
        results.append((case, groups, costs, coverage, size))
    write_readme(root, results)

    if arguments.check:
        different = compare(CASE_ROOT, root)
        if different:
            print("FAIL: generated cases differ from tests/cases: %s" % ", ".join(different))
            return 1
        print("PASS: tests/cases matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
