#!/usr/bin/env python3
# =============================================================================
# gen_antenna_case.py    Bad input of the layout antenna check
# =============================================================================
#
# Writes tests/cases/antenna_long_metal3.gds: one gate of 0.13 x 0.50 um
# (0.065 um2) whose poly is joined through a contact, Metal1, Via1, Metal2
# and Via2 to a Metal3 wire of 0.20 x 100 um and to nothing else. Its
# cumulative Metal3 ratio is about 310, over the limit of 200, and no diode
# or driver protects it, so the antenna check must fail on it.
#
#   python3 tests/gen_antenna_case.py [--out FILE]

import argparse
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent

# Layer numbers of the kit's layout layers
LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}

# Rectangles in um: (layer, x1, y1, x2, y2)
SHAPES = [
    ("Activ",   0.00, 0.00, 0.50, 0.50),
    ("GatPoly", 0.185, -0.20, 0.315, 1.20),
    ("GatPoly", 0.10, 1.00, 0.40, 1.40),
    ("Cont",    0.17, 1.12, 0.33, 1.28),
    ("Metal1",  0.05, 1.00, 0.45, 1.40),
    ("Via1",    0.155, 1.105, 0.345, 1.295),
    ("Metal2",  0.05, 1.00, 0.45, 1.40),
    ("Via2",    0.155, 1.105, 0.345, 1.295),
    ("Metal3",  0.15, 1.10, 100.15, 1.30),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests/cases/antenna_long_metal3.gds"))
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_long_metal3")
    for name, x1, y1, x2, y2 in SHAPES:
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
