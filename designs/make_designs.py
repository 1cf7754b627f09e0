#!/usr/bin/env python3
# Design descriptions for sign-off

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Compute clock period of each speed grade, in ns, as constraints/grade.tcl gives it
GRADES = {"1200": 0.833, "1125": 0.889}


def file_list(path):
    lines = (ROOT / path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("//")]


def bench_runs():
    lines = (ROOT / "tb/runs.txt").read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def common(top, files, clocks, reset, sdc, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": None,
        "spec": "doc/specification.rst",
        "model": "model/rosehip_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [sdc]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def level_designs(period):
    top_files = file_list("rtl/rosehip.f")
    tile_files = file_list("rtl/rosehip_tile.f")
    bench_files = file_list("tb/rosehip_tb.f")
    runs = bench_runs()
    # The bench runs clk at this period, which the power check compares with the mode's clock
    clk = {"port": "clk", "period_ns": period, "target_ns": period}
    hclk = {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}

    # Describe the top with its bench
    top = common("rosehip", top_files, [clk, hclk],
                 {"port": "rst_n", "active": "low", "sync": False},
                 "constraints/rosehip.sdc",
                 ["fakeram_256x128", "fakeram7_64x256", "rosehip_tile"])
    top["more_resets"] = [{"port": "hresetn", "active": "low", "sync": False}]
    top["bench"] = {
        "top": "rosehip_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": runs,
    }

    # Describe the tile, tested where it stands in the top
    tile = common("rosehip_tile", tile_files, [clk],
                  {"port": "rst_n", "active": "low", "sync": True},
                  "constraints/rosehip_tile.sdc", [])
    rest = [name for name in top_files if name not in tile_files or name.endswith("_pkg.sv")]
    tile["bench"] = {
        "top": "rosehip_tb",
        "files": rest + bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "instance": "dut.g_tile[0].u_tile",
        "plusargs": runs,
    }
    return top, tile


def designs():
    designs = {}
    for grade, period in GRADES.items():
        top, tile = level_designs(period)
        suffix = "_1200" if grade == "1200" else ""
        designs[f"designs/rosehip{suffix}.json"] = top
        designs[f"designs/rosehip_tile{suffix}.json"] = tile
    return designs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()
    stale = []
    for name, content in designs().items():
        text = json.dumps(content, indent=1) + "\n"
        path = ROOT / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"wrote {name}")
    if stale:
        print("stale: " + ", ".join(stale) + " (run designs/make_designs.py)")
        return 1
    if arguments.check:
        print("PASS: designs match the file lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
