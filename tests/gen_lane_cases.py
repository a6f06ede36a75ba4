#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rfft_model as model  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "vectors"
OUTPUT = ROOT / "tests" / "cases" / "lane"


def read_hex(name):
    return [int(line, 16) for line in (VECTORS / name).read_text().split()]


# corner-turn map, one line per tile, channel, slot and group in that order: {bank[2:0], address[7:0]}

def corner_turn_lines():
    lines = []
    for tile in range(2):
        for chan in range(model.CHANNELS):
            for slot in range(model.SLOTS):
                for group in range(model.GROUPS):
                    bank, address = model.bank_address(tile, chan, slot, group)
                    lines.append(f"{(bank << 8) | address:03x}")
    return lines


# the full-scale run relies on chirp 0 with the rectangular table reaching the stage-1 limit

def check_full_scale():
    samples = model.from_words(read_hex("chirps_in.hex")[:model.CHIRP_LENGTH])
    table = model.table_coefficients(read_hex("window_alt.hex"))
    windowed = model.window(model.dc_remove(samples), table)
    half = model.CHIRP_LENGTH // 2
    difference = abs(windowed[:half] - windowed[half:]).max()
    worst = model.WINDOW_MAX - model.WINDOW_MIN
    if difference != worst:
        raise SystemExit(f"chirp 0 with window_alt.hex reaches a stage-1 difference of {difference}, not {worst}")
    return difference


def main():
    parser = argparse.ArgumentParser(description="Generate the lane testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()

    difference = check_full_scale()
    files = {"corner_turn.hex": "\n".join(corner_turn_lines()) + "\n"}

    stale = []
    for name, text in files.items():
        path = OUTPUT / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            OUTPUT.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    if stale:
        print("stale: " + ", ".join(stale))
        return 1
    print(f"stage-1 difference of chirp 0 with the rectangular table: {difference}")
    print(("checked " if arguments.check else "wrote ") + ", ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
