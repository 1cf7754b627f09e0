#!/usr/bin/env python3
# Testbench case viewer

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rosehip_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_hex(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed18(value):
    value &= 0x3FFFF
    return value - (1 << 18) if value & (1 << 17) else value


def decode_command(word):
    fields = [signed18(word >> (90 - 18 * position)) for position in range(6)]
    return {
        "release": bool(word >> 119 & 1), "last": bool(word >> 118 & 1),
        "buffer": word >> 117 & 1, "six": bool(word >> 116 & 1), "id": word >> 108 & 0xFF,
        "mv0": (fields[0], fields[1]), "mv1": (fields[2], fields[3]), "mv2": (fields[4], fields[5]),
    }


def decode_load(beats, geom):
    """Return (window, original) from one load's beats."""
    window = [[0] * model.WINDOW_SIZE for _ in range(model.WINDOW_SIZE)]
    for n in range(768):
        row, group = divmod(n, 8)
        for k in range(12):
            window[row][12 * group + k] = beats[n] >> (10 * k) & 0x3FF
    width, height = geom["width"], geom["height"]
    original = [[0] * width for _ in range(height)]
    for s in range(model.subblock_count(geom)):
        ysb, xsb = divmod(s, width // 4)
        for half in range(2):
            beat = beats[768 + 2 * s + half]
            for m in range(8):
                y, x = divmod(m, 4)
                original[4 * ysb + 2 * half + y][4 * xsb + x] = beat >> (10 * m) & 0x3FF
    return window, original


def load_case(directory):
    units, command_count, group_count = read_hex(directory, "counts.hex")
    geometries = [model.geometry_from_register(value) for value in read_hex(directory, "geometry.hex")]
    if len(geometries) != units:
        raise ValueError("geometry.hex has %d lines for %d CUs" % (len(geometries), units))

    # split the beats into loads
    beats = read_hex(directory, "fetch.hex")
    loads = []
    position = 0
    for geom in geometries:
        length = 768 + 2 * model.subblock_count(geom)
        chunk = beats[position:position + length]
        markers = [beat >> 128 for beat in chunk]
        if len(chunk) != length or markers != [0] * (length - 1) + [1]:
            raise ValueError("load %d does not end with its last beat marked" % len(loads))
        loads.append(decode_load([beat & ((1 << 128) - 1) for beat in chunk], geom))
        position += length
    if position != len(beats):
        raise ValueError("fetch.hex has %d beats after the last load" % (len(beats) - position))

    commands = [decode_command(word) for word in read_hex(directory, "commands.hex")]
    expected = read_hex(directory, "expected.hex")
    groups = read_hex(directory, "groups.hex")
    if len(commands) != command_count or len(expected) != command_count or len(groups) != group_count:
        raise ValueError("line counts do not match counts.hex")

    # give each command its CU: the buffer's current CU, moving on after a release
    current = {0: 0, 1: 1}
    for command in commands:
        unit = current[command["buffer"]]
        command["unit"] = unit
        command["geom"] = geometries[unit]
        if command["release"]:
            current[command["buffer"]] = unit + 2
    return geometries, loads, commands, expected, groups


def main():
    parser = argparse.ArgumentParser(description="Print the groups and costs of a testbench case.")
    parser.add_argument("case", help="case name in tests/cases, or a case folder")
    parser.add_argument("--verify", action="store_true",
                        help="recompute every cost and group from the files with the reference model")
    arguments = parser.parse_args()

    directory = arguments.case
    if not os.path.isdir(directory):
        directory = os.path.join(REPOSITORY, "tests", "cases", arguments.case)
    geometries, loads, commands, expected, groups = load_case(directory)

    print("%s: %d CUs, %d commands, %d groups" % (arguments.case, len(geometries), len(commands), len(groups)))
    for unit, geom in enumerate(geometries):
        print("CU %d: %d x %d at (%d, %d), buffer %d" % (
            unit, geom["width"], geom["height"], geom["origin_x"], geom["origin_y"], unit % 2))

    failures = 0
    if arguments.verify:
        formed = model.form_groups(commands)
        words = [len(members) << 24 | model.subblock_count(commands[members[0]]["geom"]) << 16 |
                 buffer << 8 | members[0] % 256 for buffer, members in formed]
        if words != groups:
            print("FAIL: groups.hex differs from the groups that the model forms")
            failures += 1

    # print group by group
    start = 0
    for number, word in enumerate(groups):
        size, first = word >> 24, start
        print("group %d: buffer %d, %d subblocks, commands %d to %d" % (
            number, word >> 8 & 1, word >> 16 & 0xFF, first, first + size - 1))
        for index in range(first, first + size):
            command = commands[index]
            cost = expected[index] & 0xFFFFFFFF
            flags = "".join(name for name, on in (("L", command["last"]), ("R", command["release"])) if on)
            line = "  %4d id %02x CU %d %s mv0 %s mv1 %s%s cost %d %s" % (
                index, command["id"], command["unit"], "6p" if command["six"] else "4p",
                command["mv0"], command["mv1"], " mv2 %s" % (command["mv2"],) if command["six"] else "",
                cost, flags)
            if arguments.verify:
                window, original = loads[command["unit"]]
                value = model.candidate_cost(window, original, command["geom"], command)
                if value != cost or expected[index] >> 32 != command["id"]:
                    line += "  FAIL: model gives %d" % value
                    failures += 1
            print(line.rstrip())
        start += size

    if arguments.verify:
        print("%s: %s, %d mismatches" % (arguments.case, "PASS" if failures == 0 else "FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
