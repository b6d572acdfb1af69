#!/usr/bin/env python3
# Line-buffer words of the test cases

import argparse
import importlib.util
import sys
from pathlib import Path

SHADED_BITS = 13
RESULT_LSB = 52
SHADED_MASK = (1 << 4 * SHADED_BITS) - 1
RESULT_MASK = ((1 << 12) - 1) << RESULT_LSB
WORD_DIGITS = 32


def load_model(path):
    spec = importlib.util.spec_from_file_location("dpr_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


# Line-buffer row r of a frame is input row r, or a flush row from HEIGHT on, and pair
# p of it is at address p mod 256 of its half. Its low 52 bits are the four shaded
# halves of the pair, which a flush row carries from whatever input was last on the
# pins, so the mask leaves them out there. An even row r from 2 stores quad
# ((r - 2) / 2, p - K) at each pair p from K on: the disparity, the confidence and the
# flag. Every other word has a zero result field.
def line_words(result, num_disparities):
    SL, SR = result["SL"], result["SR"]
    D, CONF, FLAG = result["D"], result["CONF"], result["FLAG"]
    height, width = SL.shape
    pairs = width // 2
    delay = (num_disparities - 1) // 2 + 12
    words = []
    for row in range(height + 2):
        for pair in range(pairs):
            word = 0
            mask = RESULT_MASK
            if row < height:
                halves = (SL[row, 2 * pair], SR[row, 2 * pair], SL[row, 2 * pair + 1],
                          SR[row, 2 * pair + 1])
                for index, value in enumerate(halves):
                    word |= int(value) << (SHADED_BITS * index)
                mask |= SHADED_MASK
            if row % 2 == 0 and row >= 2 and pair >= delay:
                quad_row, quad = (row - 2) // 2, pair - delay
                field = ((int(D[quad_row, quad]) & 31) | int(CONF[quad_row, quad]) << 5
                         | int(FLAG[quad_row, quad]) << 9)
                word |= field << RESULT_LSB
            words.append(mask << 64 | word)
    return words


def main():
    parser = argparse.ArgumentParser(description="Writes the line-buffer words of every case.")
    parser.add_argument("model", type=Path, help="the reference model, dpr_model.py")
    parser.add_argument("cases", type=Path, help="folder of the test cases")
    parser.add_argument("output", type=Path, help="folder for the words, one folder a case")
    args = parser.parse_args()
    model = load_model(args.model)

    folders = sorted(folder for folder in args.cases.iterdir() if (folder / "config.hex").is_file())
    if not folders:
        print(f"line_words: no case in {args.cases}", file=sys.stderr)
        return 1
    total = 0
    for folder in folders:
        input_beats, config, table, num_disparities, _ = model.read_case(folder)
        result = model.run_stream(input_beats, config, table, num_disparities)
        words = line_words(result, num_disparities)
        target = args.output / folder.name
        target.mkdir(parents=True, exist_ok=True)
        model.write_hex(target / "line_words.hex", words, WORD_DIGITS,
                        f"{folder.name}: mask and word of each line-buffer write, row by row")
        total += len(words)
    print(f"line_words: {total} words of {len(folders)} cases in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
