#!/usr/bin/env python3
"""The crafted codewords of the 1.1 bench: the model's decisions and status beats for them.

Every bit of a block column carries the same LLR, so the weights after iteration 1 are
multiples of 64 and reach 256 and 192, which set status bits 23 and 24. The bench holds the
LLRs and these results as constants (CRAFTED_* in tb/sdfec_tb.sv after eco/last_status.patch);
this script prints them again from the model, under the reset configuration with every table
entry at cap 15 and depth 15.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import interface  # noqa: E402
from model.decoder import LayeredDecoder  # noqa: E402
from model.governor import Settings, entry  # noqa: E402

COLUMN_LLRS = (
    (7, 7, 6, -16, -16, 16, -13, -20, 5, -14, 23, 7, 31, 27, -27, -14, 7, 8, -10, -19, -20, 5, -19, 14),
    (31, 0, -16, -8, -29, 21, 19, -10, -27, 19, -28, -28, -31, -4, 16, -26, -2, 22, 16, 10, -15, -19, -9, -9),
)


def main():
    decoder = LayeredDecoder()
    settings = Settings(table=tuple((entry(15, 15),) * 8 for _ in range(8)))
    decisions = []
    statuses = []
    for columns in COLUMN_LLRS:
        llr = np.repeat(np.array(columns)[:, None], 64, axis=1).reshape(-1)
        beats = interface.output_beats(decoder.decode(llr, settings))
        for beat in beats[:interface.HD_BEATS]:
            if beat not in (0, (1 << 64) - 1):
                raise ValueError("a hard-decision beat of the crafted codeword is not uniform")
        decisions.append(sum(1 << column for column, beat in enumerate(beats[:interface.HD_BEATS]) if beat))
        statuses.append(beats[interface.HD_BEATS])
    print("  localparam logic [19:0] CRAFTED_DECISIONS [CRAFTED_CODEWORDS] = '{%s};"
          % ", ".join("20'h%05X" % value for value in decisions))
    print("  localparam logic [63:0] CRAFTED_STATUS [CRAFTED_CODEWORDS] = '{%s};"
          % ", ".join("64'h%04X_%04X_%04X_%04X" % tuple((value >> shift) & 0xFFFF for shift in (48, 32, 16, 0))
                      for value in statuses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
