# Reference model self-checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rosehip_model as model

SHAPES = [(width, height) for width in (8, 16, 32) for height in (8, 16, 32)]


def random_window(generator, low=0, high=1023):
    return [[generator.randint(low, high) for _ in range(96)] for _ in range(96)]


def candidate(mv0, mv1, mv2=(0, 0), six=False):
    return {"six": six, "mv0": tuple(mv0), "mv1": tuple(mv1), "mv2": tuple(mv2)}


def translation(x, y, six=False):
    return candidate((x, y), (x, y), (x, y), six)


def geometry(width, height, origin_x=32, origin_y=32):
    return {"width": width, "height": height, "origin_x": origin_x, "origin_y": origin_y}


def subblocks(geom):
    for ysb in range(geom["height"] // 4):
        for xsb in range(geom["width"] // 4):
            yield xsb, ysb


def worst_offset(first, cand, geom):
    """Return the largest distance of ox or oy from 3 over all subblocks."""
    worst = 0
    for xsb, ysb in subblocks(geom):
        ox, oy = model.footprint_offsets(first, cand, geom, xsb, ysb)
        worst = max(worst, abs(ox - 3), abs(oy - 3))
    return worst


def corner_spread(first, cand, geom):
    spread = 0
    for xsb, ysb in model.corner_subblocks(geom):
        _, _, first_rx, first_ry = model.subblock_vector(first, geom, xsb, ysb)
        _, _, rx, ry = model.subblock_vector(cand, geom, xsb, ysb)
        spread = max(spread, abs(rx - first_rx), abs(ry - first_ry))
    return spread


class RoundingTest(unittest.TestCase):

    def test_halves_round_toward_zero(self):
        cases = [(64, 0), (65, 1), (63, 0), (192, 1), (193, 2), (-64, 0), (-65, -1), (-192, -1), (-193, -2), (0, 0)]
        for value, expected in cases:
            self.assertEqual(model.round_shift(value, 7), expected, value)
        self.assertEqual(model.round_shift(128, 8), 0)
        self.assertEqual(model.round_shift(-128, 8), 0)
        self.assertEqual(model.round_shift(-129, 8), -1)

    def test_filter_taps_sum_to_64(self):
        for phase, taps in enumerate(model.FILTER):
            self.assertEqual(sum(taps), 64, phase)
        for phase in range(1, 16):
            self.assertEqual(model.FILTER[phase], tuple(reversed(model.FILTER[16 - phase])), phase)


class ParameterTest(unittest.TestCase):

    def test_four_parameter(self):
        geom = geometry(16, 32)
        parameters = model.affine_parameters(candidate((16, -16), (-16, -16)), geom)
        self.assertEqual(parameters, {"mvScaleHor": 2048, "mvScaleVer": -2048, "dHorX": -256,
                                      "dVerX": 0, "dHorY": 0, "dVerY": -256})

    def test_six_parameter(self):
        geom = geometry(8, 32)
        parameters = model.affine_parameters(candidate((1, 2), (5, 10), (-3, 7), six=True), geom)
        self.assertEqual(parameters, {"mvScaleHor": 128, "mvScaleVer": 256, "dHorX": 64,
                                      "dVerX": 128, "dHorY": -16, "dVerY": 20})

    def test_vector_clip_at_18_bits(self):
        geom = geometry(32, 32)
        cand = candidate((131000, -131000), (131071, -131072), (131071, -131072), six=True)
        mvx, mvy, rx, ry = model.subblock_vector(cand, geom, 7, 7)
        self.assertGreater(rx, model.VECTOR_MAX)
        self.assertEqual(mvx, model.VECTOR_MAX)
        self.assertEqual(mvy, model.VECTOR_MIN)
        self.assertLess(ry, model.VECTOR_MIN)
        with self.assertRaises(ValueError):
            model.affine_parameters(candidate((131072, 0), (0, 0)), geom)

    def test_offsets_do_not_depend_on_subblock(self):
        geom = geometry(16, 8)
        cand = candidate((3, 5), (40, -20), (-7, 30), six=True)
        dmx, dmy = model.offsets(cand, geom)
        window = random_window(random.Random(5))
        for xsb, ysb in subblocks(geom):
            _, detail = model.predict_subblock(window, geom, cand, xsb, ysb, detail=True)
            self.assertEqual(detail["dmx"], dmx)
            self.assertEqual(detail["dmy"], dmy)

    def test_geometry_register(self):
        geom = {"width": 32, "height": 16, "origin_x": 127, "origin_y": 5, "width_code": 3}
        value = model.geometry_register(geom)
        self.assertEqual(value, 0x3 | 0x1 << 2 | 127 << 8 | 5 << 16)
        decoded = model.geometry_from_register(value)
        self.assertEqual((decoded["width"], decoded["height"], decoded["width_code"]), (32, 16, 3))
        self.assertEqual(model.geometry_register(geometry(8, 8, 0, 0)), 0)


class InterpolationTest(unittest.TestCase):

    def setUp(self):
        self.window = random_window(random.Random(11))
        self.geom = geometry(16, 16, 40, 30)

    def test_phase_zero_pass_through(self):
        print("\nphase 0: h and P equal ref << 4 on integer vectors")
        for six in (False, True):
            cand = translation(-48, 80, six)
            for xsb, ysb in subblocks(self.geom):
                _, detail = model.predict_subblock(self.window, self.geom, cand, xsb, ysb, detail=True)
                x_int, y_int = detail["xInt"], detail["yInt"]
                self.assertEqual((x_int, y_int), (40 + 4 * xsb - 3, 30 + 4 * ysb + 5))
                for j in range(-2, 7):
                    for x in range(4):
                        self.assertEqual(detail["h"][j + 2][x], model.ref(self.window, x_int + x, y_int + j) << 4)
                for y in range(4):
                    for x in range(4):
                        self.assertEqual(detail["P"][y + 1][x + 1], model.ref(self.window, x_int + x, y_int + y) << 4)

    def test_one_dimensional_phases_match_direct_form(self):
        # H.266 filters a horizontal-only or vertical-only phase once, with a shift of 2
        for phase in range(1, 16):
            for horizontal in (True, False):
                vector = (16 * 2 + phase, -16) if horizontal else (16 * 2, -16 + phase)
                cand = translation(*vector)
                _, detail = model.predict_subblock(self.window, self.geom, cand, 1, 2, detail=True)
                x_int, y_int = detail["xInt"], detail["yInt"]
                taps = model.FILTER[phase]
                for y in range(4):
                    for x in range(4):
                        if horizontal:
                            total = sum(taps[i] * model.ref(self.window, x_int + x - 2 + i, y_int + y) for i in range(6))
                        else:
                            total = sum(taps[i] * model.ref(self.window, x_int + x, y_int + y - 2 + i) for i in range(6))
                        self.assertEqual(detail["P"][y + 1][x + 1], total >> 2, (phase, horizontal, x, y))

    def test_translation_equals_shifted_window(self):
        print("\ninteger translation: prediction equals the shifted window, cost 0")
        generator = random.Random(12)
        for width, height in SHAPES:
            geom = geometry(width, height, generator.randint(10, 50), generator.randint(10, 50))
            shift_x, shift_y = generator.randint(-8, 8), generator.randint(-8, 8)
            for six in (False, True):
                cand = translation(16 * shift_x, 16 * shift_y, six)
                block = model.predict_cu(self.window, geom, cand)
                expected = [[self.window[geom["origin_y"] + y + shift_y][geom["origin_x"] + x + shift_x]
                             for x in range(width)] for y in range(height)]
                self.assertEqual(block, expected, (width, height, six))
                self.assertEqual(model.candidate_cost(self.window, expected, geom, cand), 0)

    def test_fractional_translation_has_no_correction(self):
        cand = translation(7, -9)
        for xsb, ysb in subblocks(self.geom):
            pred, detail = model.predict_subblock(self.window, self.geom, cand, xsb, ysb, detail=True)
            for y in range(4):
                for x in range(4):
                    self.assertEqual(detail["dI"][y][x], 0)
                    self.assertEqual(pred[y][x], model.clip(0, 1023, (detail["P"][y + 1][x + 1] + 8) >> 4))

    def test_border_uses_rounded_integer_position(self):
        # a phase of 8 or more moves the border one sample on
        for x_frac, step in ((7, 0), (8, 1), (15, 1)):
            cand = translation(16 + x_frac, 0)
            _, detail = model.predict_subblock(self.window, self.geom, cand, 0, 0, detail=True)
            x_int, y_int = detail["xInt"], detail["yInt"]
            self.assertEqual(detail["P"][1][0], model.ref(self.window, x_int + step - 1, y_int) << 4)
            self.assertEqual(detail["P"][1][5], model.ref(self.window, x_int + step + 4, y_int) << 4)
            self.assertEqual(detail["P"][0][1], model.ref(self.window, x_int + step, y_int - 1) << 4)


class SatdTest(unittest.TestCase):

    def test_worked_examples(self):
        zero = [[0] * 4 for _ in range(4)]
        impulse = [[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
        # every coefficient of the transformed impulse is 1: (16 + 1) >> 1
        self.assertEqual(model.satd4x4(impulse, zero), 8)
        # a flat difference of 3 leaves one coefficient of 48: (48 + 1) >> 1
        self.assertEqual(model.satd4x4([[3] * 4 for _ in range(4)], zero), 24)
        # alternate columns 0 and 1: row 0 of T is 8, -8, 0, 0
        stripes = [[0, 1, 0, 1] for _ in range(4)]
        self.assertEqual(model.satd4x4(stripes, zero), 8)
        # the prediction is subtracted
        self.assertEqual(model.satd4x4([[100] * 4 for _ in range(4)], [[103] * 4 for _ in range(4)]), 24)
        # an odd total rounds up: impulse of 1 plus a flat 1 gives T of 17 and fifteen 1s
        mixed = [[2, 1, 1, 1], [1, 1, 1, 1], [1, 1, 1, 1], [1, 1, 1, 1]]
        self.assertEqual(model.satd4x4(mixed, zero), (17 + 15 + 1) >> 1)

    def test_matches_matrix_product(self):
        generator = random.Random(21)
        matrix = model.HADAMARD
        for _ in range(500):
            orig = [[generator.randint(0, 1023) for _ in range(4)] for _ in range(4)]
            pred = [[generator.randint(0, 1023) for _ in range(4)] for _ in range(4)]
            difference = [[orig[y][x] - pred[y][x] for x in range(4)] for y in range(4)]
            total = 0
            for u in range(4):
                for v in range(4):
                    total += abs(sum(matrix[u][y] * difference[y][x] * matrix[x][v]
                                     for y in range(4) for x in range(4)))
            self.assertEqual(model.satd4x4(orig, pred), (total + 1) >> 1)

    def test_largest_satd_fits_18_bits(self):
        high = [[1023] * 4 for _ in range(4)]
        checker = [[1023 if (x + y) % 2 else 0 for x in range(4)] for y in range(4)]
        worst = max(model.satd4x4(high, [[0] * 4 for _ in range(4)]), model.satd4x4(checker, [[0] * 4 for _ in range(4)]))
        self.assertLess(worst, 1 << 18)
        self.assertLess(64 * (16 * 16 * 1023 + 1) // 2, 1 << 24)


class AdmissionTest(unittest.TestCase):

    def test_review_case_16x32_four_parameter(self):
        geom = geometry(16, 32)
        first = translation(0, 0)
        sample = 16
        print("\n16 x 32, four-parameter, first candidate at zero")
        print("  %-22s %-9s %-8s %s" % ("member (mv0; mv1)", "admitted", "spread", "worst |ox-3|,|oy-3|"))
        rows = [
            ("(+1,-1); (-1,-1)", candidate((sample, -sample), (-sample, -sample)), False),
            ("(-1,+1); (+1,+1)", candidate((-sample, sample), (sample, sample)), False),
        ]
        for dx, dy in ((1, -1), (-1, -1), (-1, 1), (1, 1)):
            label = "0; (%+d,%+d)" % (dx, dy)
            rows.append((label, candidate((0, 0), (dx * sample, dy * sample)), True))
            label = "(%+d,%+d); same" % (dx, dy)
            rows.append((label, translation(dx * sample, dy * sample), True))
        for label, cand, expected in rows:
            result = model.admitted(first, cand, geom)
            worst = worst_offset(first, cand, geom)
            print("  %-22s %-9s %-8d %d" % (label, result, corner_spread(first, cand, geom), worst))
            self.assertEqual(result, expected, label)
            if result:
                self.assertLessEqual(worst, 3, label)
        # the rejected pair spreads 76/16 = 4.75 samples at the bottom-left subblock
        _, _, _, ry = model.subblock_vector(rows[0][1], geom, 0, 7)
        self.assertEqual(ry, -76)
        _, _, _, ry = model.subblock_vector(rows[1][1], geom, 0, 7)
        self.assertEqual(ry, 76)
        self.assertGreater(worst_offset(first, rows[0][1], geom), 3)

    def test_bound_is_46(self):
        geom = geometry(32, 32)
        first = candidate((5, -3), (30, 10))
        for delta, expected in ((46, True), (47, False), (-46, True), (-47, False)):
            member = candidate((5 + delta, -3), (30 + delta, 10))
            self.assertEqual(model.admitted(first, member, geom), expected, delta)
            member = candidate((5, -3 + delta), (30, 10 + delta))
            self.assertEqual(model.admitted(first, member, geom), expected, delta)

    def test_admitted_footprints_stay_in_region(self):
        generator = random.Random(31)
        window = random_window(generator)
        trials = 30000
        admitted_count = 0
        at_bound = 0
        tight = 0
        escapes = 0
        extremes = set()
        print("\nadmission proof: %d random pairs, all shapes, models mixed" % trials)
        for trial in range(trials):
            width, height = SHAPES[trial % len(SHAPES)]
            geom = geometry(width, height, generator.randint(0, 127), generator.randint(0, 127))
            first, member = random_pair(generator)
            if not model.admitted(first, member, geom):
                if worst_offset(first, member, geom) > 3:
                    escapes += 1
                continue
            admitted_count += 1
            spread = corner_spread(first, member, geom)
            at_bound += spread == model.ADMISSION_LIMIT
            for xsb, ysb in subblocks(geom):
                ox, oy = model.footprint_offsets(first, member, geom, xsb, ysb)
                self.assertTrue(0 <= ox <= 6 and 0 <= oy <= 6, (geom, first, member, xsb, ysb))
                extremes.update((ox, oy))
                tight += ox in (0, 6) or oy in (0, 6)
            if trial % 7 == 0:
                # capture the footprint from the region as a tile does
                xsb = generator.randrange(width // 4)
                ysb = generator.randrange(height // 4)
                area = model.region(window, geom, first, xsb, ysb)
                ox, oy = model.footprint_offsets(first, member, geom, xsb, ysb)
                mvx, mvy, _, _ = model.subblock_vector(member, geom, xsb, ysb)
                x_int, y_int, _, _ = model.subblock_position(geom, xsb, ysb, mvx, mvy)
                for j in range(9):
                    for i in range(9):
                        self.assertEqual(area[oy + j][ox + i], model.ref(window, x_int - 2 + i, y_int - 2 + j))
            if trial % 10000 == 9999:
                print("  %d pairs, %d admitted" % (trial + 1, admitted_count))
        print("  admitted %d, at the bound %d, subblocks at ox or oy 0 or 6: %d" % (admitted_count, at_bound, tight))
        print("  rejected pairs whose footprint would leave the region: %d" % escapes)
        self.assertEqual(extremes, set(range(7)))
        self.assertGreater(at_bound, 100)
        self.assertGreater(escapes, 100)


def random_vector(generator, scale):
    return (generator.randint(-scale, scale), generator.randint(-scale, scale))


def shifted(vector, delta):
    return (model.clip(model.VECTOR_MIN, model.VECTOR_MAX, vector[0] + delta[0]),
            model.clip(model.VECTOR_MIN, model.VECTOR_MAX, vector[1] + delta[1]))


def random_pair(generator):
    """Return a first candidate and a member near it, straddling the admission bound."""
    if generator.random() < 0.05:
        base = (generator.choice((-1, 1)) * generator.randint(130000, 131071), generator.randint(-131072, 131071))
    else:
        base = random_vector(generator, 2000)
    spread = generator.choice((0, 8, 40, 160))
    mv0 = base
    mv1 = shifted(base, random_vector(generator, spread))
    mv2 = shifted(base, random_vector(generator, spread))
    first = candidate(mv0, mv1, mv2, generator.random() < 0.5)
    scale = generator.choice((2, 8, 24, 48, 64))
    member = candidate(shifted(mv0, random_vector(generator, scale)),
                       shifted(mv1, random_vector(generator, scale)),
                       shifted(mv2, random_vector(generator, scale)),
                       generator.random() < 0.5)
    return first, member


class EdgeClampTest(unittest.TestCase):

    def setUp(self):
        self.window = random_window(random.Random(41))

    def test_block_left_and_above_the_window(self):
        geom = geometry(8, 8, 0, 0)
        cand = translation(-16 * 20, -16 * 30)
        block = model.predict_cu(self.window, geom, cand)
        self.assertEqual(block, [[self.window[0][0]] * 8 for _ in range(8)])

    def test_block_straddles_the_left_edge(self):
        geom = geometry(8, 8, 2, 40)
        cand = translation(-16 * 5, 0)
        block = model.predict_cu(self.window, geom, cand)
        expected = [[self.window[40 + y][max(0, x - 3)] for x in range(8)] for y in range(8)]
        self.assertEqual(block, expected)

    def test_origin_beyond_the_window(self):
        geom = geometry(16, 8, 127, 127)
        for six in (False, True):
            cand = candidate((35, -20), (60, 10), (10, 3), six)
            block = model.predict_cu(self.window, geom, cand)
            self.assertEqual(block, [[self.window[95][95]] * 16 for _ in range(8)])

    def test_fractional_vector_at_the_bottom_edge(self):
        # rows past the edge repeat row 95, so the result depends on columns only
        window = [row[:] for row in self.window]
        geom = geometry(8, 8, 20, 93)
        cand = translation(5, 16 * 6 + 9)
        block = model.predict_cu(window, geom, cand)
        for y in range(8):
            self.assertEqual(block[y], block[0])
        self.assertEqual(model.region(window, geom, cand, 0, 1)[15], model.region(window, geom, cand, 0, 1)[0])


class ClipLimitTest(unittest.TestCase):

    def test_offset_clip(self):
        geom = geometry(8, 8)
        dmx, dmy = model.offsets(candidate((0, 0), (100, 0)), geom)
        # dHorX = dVerY = 1600, so the raw x offset at x = 0 is -9600 / 256 = -37.5
        self.assertEqual(dmx[0][0], -32)
        self.assertEqual(dmx[0][3], 31)
        self.assertEqual(dmy[0][0], -32)
        self.assertEqual(dmy[3][0], 31)
        dmx, dmy = model.offsets(candidate((0, 0), (77, 0)), geom)
        self.assertEqual(dmx[0][3], 29)

    def test_correction_and_sample_clip(self):
        generator = random.Random(51)
        # 2 x 2 checkerboard of black and white gives gradients of 255 both ways
        window = [[1023 if (x // 2 + y // 2) % 2 else 0 for x in range(96)] for y in range(96)]
        reached = {}
        for trial in range(400):
            width, height = generator.choice(SHAPES)
            geom = geometry(width, height, generator.randint(20, 50), generator.randint(20, 50))
            mv0 = random_vector(generator, 64)
            cand = candidate(mv0, shifted(mv0, random_vector(generator, 120)),
                             shifted(mv0, random_vector(generator, 120)), generator.random() < 0.5)
            for xsb, ysb in subblocks(geom):
                _, detail = model.predict_subblock(window, geom, cand, xsb, ysb, detail=True)
                for y in range(4):
                    for x in range(4):
                        raw = detail["dI_raw"][y][x]
                        sample = detail["pred_raw"][y][x]
                        for name, hit in (("dI above 8191", raw > 8191), ("dI below -8192", raw < -8192),
                                          ("pred below 0", sample < 0), ("pred above 1023", sample > 1023),
                                          ("dmx at -32", detail["dmx"][y][x] == -32)):
                            if hit and name not in reached:
                                reached[name] = (trial, cand)
            if len(reached) == 5:
                break
        print("\nclip limits reached on a checkerboard window:")
        for name, (trial, cand) in sorted(reached.items()):
            print("  %-16s trial %d: %s" % (name, trial, cand))
        self.assertEqual(len(reached), 5, sorted(reached))
        self.assertEqual(detail["dI"][0][0], model.clip(-8192, 8191, detail["dI_raw"][0][0]))


class GroupTest(unittest.TestCase):

    def command(self, cand, buffer=0, last=False, release=False, geom=None):
        command = dict(cand)
        command.update(buffer=buffer, last=last, release=release, geom=geom or geometry(16, 16))
        return command

    def test_closing_rules(self):
        near = translation(10, 10)
        far = translation(200, 10)
        commands = [
            self.command(near), self.command(near), self.command(near, last=True),
            self.command(near), self.command(far), self.command(near),
            self.command(near, buffer=1), self.command(near, buffer=1, release=True),
            self.command(near, buffer=1),
        ]
        groups = model.form_groups(commands)
        self.assertEqual(groups, [(0, [0, 1, 2]), (0, [3]), (0, [4]), (0, [5]), (1, [6, 7]), (1, [8])])

    def test_capacity_follows_enables(self):
        commands = [self.command(translation(3, 4)) for _ in range(11)]
        commands[-1]["last"] = True
        self.assertEqual([len(members) for _, members in model.form_groups(commands)], [8, 3])
        self.assertEqual([len(members) for _, members in model.form_groups(commands, 0x29)], [3, 3, 3, 2])
        self.assertEqual(model.form_groups(commands, 0x00), [])

    def test_admission_is_against_the_first_member(self):
        # the second member is within the bound of the third but not of the first
        commands = [self.command(translation(0, 0)), self.command(translation(40, 0)),
                    self.command(translation(80, 0), last=True)]
        self.assertEqual(model.form_groups(commands), [(0, [0, 1]), (0, [2])])


class FetchBeatTest(unittest.TestCase):

    def test_beat_layout(self):
        generator = random.Random(61)
        window = random_window(generator)
        geom = geometry(16, 8)
        original = [[generator.randint(0, 1023) for _ in range(16)] for _ in range(8)]
        beats = model.fetch_beats(window, original, geom)
        self.assertEqual(len(beats), 768 + 2 * 8)
        self.assertEqual(beats[8 * 5 + 3] & 0x3FF, window[5][36])
        self.assertEqual((beats[8 * 95 + 7] >> 110) & 0x3FF, window[95][95])
        self.assertEqual(beats[767] >> 120, 0)
        # subblock 5 is (1, 1), beat 2s + 1 carries its rows 2 and 3
        beat = beats[768 + 2 * 5 + 1]
        self.assertEqual((beat >> 10 * (4 * 1 + 2)) & 0x3FF, original[4 + 3][4 + 2])
        self.assertEqual(beat >> 80, 0)


class CaseFileTest(unittest.TestCase):

    def test_committed_cases_match_the_model(self):
        import show_case
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        for name in ("small", "review"):
            print("\ncase %s: decode the files and rescore every command" % name)
            _, loads, commands, expected, groups = show_case.load_case(os.path.join(root, name))
            for index, command in enumerate(commands):
                window, original = loads[command["unit"]]
                cost = model.candidate_cost(window, original, command["geom"], command)
                self.assertEqual(expected[index], command["id"] << 32 | cost, (name, index))
            formed = model.form_groups(commands)
            self.assertEqual([word >> 24 for word in groups], [len(members) for _, members in formed])
            print("  %d commands, %d groups agree" % (len(commands), len(groups)))


if __name__ == "__main__":
    unittest.main(verbosity=2)
