#!/usr/bin/env python3
# Floorplan check on damaged layouts

import os
import pathlib
import re
import shutil
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
SCRATCH = ROOT / "build" / "ci" / "floorplan_test"
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TILE_DEF = ROOT / os.environ.get("TILE_DEF", "build/flow/rosehip_tile/global_place.def")
TOP_DEF = ROOT / os.environ.get("TOP_DEF", "build/flow/rosehip/place.def")
TOP_LEFS = [str(ROOT / "build/flow/rosehip_tile/rosehip_tile.lef"),
            f"{PLATFORM}/lef/fakeram_256x128.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]


def run(design, def_file, settings=None, lefs=()):
    command = [sys.executable, str(CHECK), design, "--def", str(def_file)]
    if settings:
        command += ["--settings", str(settings)]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def damage(source, name, pattern, replacement, count=1):
    text = source.read_text()
    damaged, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0:
        raise AssertionError(f"{name}: nothing in {source} matches {pattern}")
    SCRATCH.mkdir(parents=True, exist_ok=True)
    path = SCRATCH / name
    path.write_text(damaged)
    return path


class Damage(unittest.TestCase):
    clean = {}

    @classmethod
    def setUpClass(cls):
        for def_file in (TILE_DEF, TOP_DEF):
            if not def_file.is_file():
                raise AssertionError(f"{def_file} is missing: build it first")
        shutil.rmtree(SCRATCH, ignore_errors=True)
        cls.clean["rosehip_tile"] = run("rosehip_tile", TILE_DEF)[1]
        cls.clean["rosehip"] = run("rosehip", TOP_DEF, lefs=TOP_LEFS)[1]

    def expect_failure(self, design, def_file, check, settings=None):
        print(f"test_check_floorplan: {def_file.name if def_file else settings.name} must fail '{check}'", flush=True)
        status, output = run(design, def_file, settings, TOP_LEFS if design == "rosehip" else ())
        line = f"FAIL {check}:"
        self.assertNotIn(line, self.clean[design], f"the clean {design} already fails {check}")
        self.assertEqual(status, 1, output)
        self.assertIn(line, output)

    def test_pin_off_its_edge(self):
        path = damage(TILE_DEF, "tile_pin_west.def",
                      r"(?s)(- cost_valid \+ NET .*?\+ PLACED \( )\d+", r"\g<1>42")
        self.expect_failure("rosehip_tile", path, "pins")

    def test_pin_on_another_layer(self):
        path = damage(TILE_DEF, "tile_pin_m3.def",
                      r"(?s)(- cost_valid \+ NET .*?\+ LAYER )M4", r"\g<1>M3")
        self.expect_failure("rosehip_tile", path, "pin layers")

    def test_broken_chain(self):
        path = damage(TILE_DEF, "tile_open_chain.def", r"^(    - \S+ .*?) \( \S+ SI \)", r"\g<1>")
        self.expect_failure("rosehip_tile", path, "chains")

    def test_cell_outside_core(self):
        path = damage(TILE_DEF, "tile_cell_outside.def",
                      r"^(    - \S+ SDFH\S+ \+ PLACED \( )\d+ \d+", r"\g<1>0 0")
        self.expect_failure("rosehip_tile", path, "keep-outs")

    def test_wide_rows(self):
        path = damage(TILE_DEF, "tile_wide_rows.def",
                      r"^(ROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)",
                      lambda match: match.group(1) + str(2 * int(match.group(2))), count=0)
        self.expect_failure("rosehip_tile", path, "utilisation")

    def test_routing_layer_setting(self):
        settings = damage(ROOT / "flow/rosehip_tile/setup.tcl", "tile_setup_m6.tcl",
                          r"^set max_layer M5$", "set max_layer M6")
        print(f"test_check_floorplan: {settings.name} must fail 'routing layers'", flush=True)
        status, output = run("rosehip_tile", TILE_DEF, settings)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL routing layers:", output)

    def test_missing_layout(self):
        print("test_check_floorplan: a missing DEF must fail", flush=True)
        status, output = run("rosehip_tile", SCRATCH / "missing.def")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL DEF:", output)

    def test_tile_not_mirrored(self):
        path = damage(TOP_DEF, "top_tile_r0.def",
                      r"^(    - g_tile\\\[7\\\]\.u_tile rosehip_tile \+ \w+ \( \d+ \d+ \) )FN", r"\g<1>N")
        self.expect_failure("rosehip", path, "macro orientation")

    def test_bank_pair_not_facing(self):
        path = damage(TOP_DEF, "top_bank_r0.def",
                      r"^(    - g_set\\\[0\\\]\.g_bank\\\[0\\\]\.u_window_bank\.u_sram fakeram_256x128 \+ \w+ \( \d+ \d+ \) )FN",
                      r"\g<1>N")
        self.expect_failure("rosehip", path, "bank pairs")

    def test_command_pin_south(self):
        path = damage(TOP_DEF, "top_cmd_south.def",
                      r"(?s)(- cmd_valid \+ NET .*?\+ PLACED \( \d+ )\d+", r"\g<1>42")
        self.expect_failure("rosehip", path, "pins")

    def test_square_die(self):
        path = damage(TOP_DEF, "top_square.def",
                      r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                      lambda match: f"DIEAREA ( 0 0 ) ( {match.group(1)} {int(match.group(1)) // 3} )")
        self.expect_failure("rosehip", path, "aspect ratio")


if __name__ == "__main__":
    unittest.main(verbosity=2)
