#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py  L-shaped hand-off LEF from the top's abstract
# ============================================================================
#
#   python3 flow/dmp_top/handoff_lef.py --top-layer M7 ABSTRACT_LEF HANDOFF_LEF
#
# write_abstract_lef knows only the bounding box, so it writes SIZE S x S and
# an obstruction over all of it on every layer, the notch included. The
# notch is the south-west quadrant (Q = S / 2), which the SerDes PCS takes.
# Every obstruction is clipped to the L here, and the L itself is given as
# the macro's OVERLAP shape, so that the PCS can abut the two inner edges.
#
# The die's notch obstructions cover every layer up to Pad, so the abstract
# also covers M8, M9 and Pad, where the top has no shape. Obstructions above
# the top routing layer are dropped, which leaves those layers to the chip.

import argparse
import re
import sys
from pathlib import Path

GENERATOR = "flow/dmp_top/handoff_lef.py"

UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*$")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
METAL = re.compile(r"^([MV])(\d+)$")


class LefError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}" if line else message)


# ============================================================================
# Reading
# ============================================================================

def to_dbu(text, units, line):
    try:
        value = float(text) * units
    except ValueError:
        raise LefError(line, f"'{text}' is not a number") from None
    rounded = round(value)
    if abs(value - rounded) > 1e-6:
        raise LefError(line, f"{text} is off the {1 / units} um grid")
    return rounded


def read_abstract(lines):
    units = None
    macros = []
    size = None
    obs_start = obs_end = None
    obstructions = []
    layer = None

    for number, line in enumerate(lines, 1):
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
            continue
        match = MACRO.match(line)
        if match:
            macros.append(match.group(1))
            continue
        match = SIZE.match(line)
        if match:
            if units is None:
                raise LefError(number, "SIZE comes before DATABASE MICRONS")
            size = (to_dbu(match.group(1), units, number), to_dbu(match.group(2), units, number), number)
            continue
        if line.strip() == "OBS":
            if units is None:
                raise LefError(number, "OBS comes before DATABASE MICRONS")
            if obs_start is not None:
                raise LefError(number, "a second OBS section")
            obs_start = number
            continue
        if obs_start is None or obs_end is not None:
            continue

        # Inside OBS, where write_abstract_lef writes layers and rectangles only
        if line.strip() == "END":
            obs_end = number
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            if layer == "OVERLAP":
                raise LefError(number, "the abstract already holds an OVERLAP shape")
            obstructions.append((layer, []))
            continue
        match = RECT.match(line)
        if match and layer is not None:
            x1, y1, x2, y2 = (to_dbu(value, units, number) for value in match.groups())
            obstructions[-1][1].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        raise LefError(number, f"unexpected statement in OBS: {line.strip()}")

    if units is None:
        raise LefError(None, "no DATABASE MICRONS")
    if len(macros) != 1:
        raise LefError(None, f"{len(macros)} macros, one expected")
    if size is None:
        raise LefError(None, f"macro {macros[0]} has no SIZE")
    if obs_start is None:
        raise LefError(None, f"macro {macros[0]} has no OBS section")
    if obs_end is None:
        raise LefError(obs_start, "OBS section has no END")
    width, height, size_line = size
    if width != height:
        raise LefError(size_line, "the bounding box is not square")
    if width % 2:
        raise LefError(size_line, "the quadrant side S / 2 is off the grid")
    return units, macros[0], width, obs_start, obs_end, obstructions


# ============================================================================
# Clipping to the L
# ============================================================================

def above(layer, top_layer):
    """Whether a layer lies above the top routing layer (V7 joins M7 to M8)."""
    if layer == "Pad":
        return True
    match = METAL.match(layer)
    if match is None:
        return False
    level = int(match.group(2)) + (1 if match.group(1) == "V" else 0)
    return level > int(METAL.match(top_layer).group(2))


def clip(rect, pieces):
    x1, y1, x2, y2 = rect
    clipped = []
    for px1, py1, px2, py2 in pieces:
        box = (max(x1, px1), max(y1, py1), min(x2, px2), min(y2, py2))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    return clipped


def write_handoff(lines, source, units, side, obs_start, obs_end, obstructions, top_layer):
    quadrant = side // 2
    digits = len(str(units)) - 1

    def um(value):
        text = f"{value / units:.{digits}f}"
        return text.rstrip("0").rstrip(".") if "." in text else text

    # The L as two rectangles: the north half and the south-east quadrant
    pieces = [(0, quadrant, side, side), (quadrant, 0, side, quadrant)]
    outline = [(0, quadrant), (quadrant, quadrant), (quadrant, 0), (side, 0), (side, side), (0, side)]

    obs = ["  OBS",
           "    LAYER OVERLAP ;",
           "      POLYGON " + " ".join(f"{um(x)} {um(y)}" for x, y in outline) + " ;"]
    for layer, rects in obstructions:
        if above(layer, top_layer):
            continue
        kept = [box for rect in rects for box in clip(rect, pieces)]
        if not kept:
            continue
        obs.append(f"    LAYER {layer} ;")
        obs.extend(f"     RECT  {um(x1)} {um(y1)} {um(x2)} {um(y2)} ;" for x1, y1, x2, y2 in kept)
    obs.append("  END")

    header = [f"# Hand-off abstract with the L outline, written by {GENERATOR} from {source}"]
    body = [line.rstrip("\n") for line in lines]
    return header + body[:obs_start - 1] + obs + body[obs_end:]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-layer", required=True, help="top routing layer of the level, M1 to M9")
    parser.add_argument("abstract", type=Path, help="LEF from write_abstract_lef")
    parser.add_argument("handoff", type=Path, help="hand-off LEF to write")
    args = parser.parse_args()
    if not re.fullmatch(r"M[1-9]", args.top_layer):
        print(f"handoff_lef.py: top layer {args.top_layer} is not M1 to M9", file=sys.stderr)
        return 1

    try:
        lines = args.abstract.read_text().splitlines()
        units, macro, side, obs_start, obs_end, obstructions = read_abstract(lines)
        text = write_handoff(lines, args.abstract.name, units, side, obs_start, obs_end, obstructions,
                             args.top_layer)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"handoff_lef.py: {args.abstract}: {error}", file=sys.stderr)
        return 1

    args.handoff.write_text("\n".join(text) + "\n")
    dropped = [layer for layer, _ in obstructions if above(layer, args.top_layer)]
    clipped = sum(len(rects) for layer, rects in obstructions if layer not in dropped)
    print(f"handoff_lef.py: {macro} {side / units:g} x {side / units:g} um, notch {side / 2 / units:g} um, "
          f"{clipped} obstructions clipped to the L, {', '.join(dropped) or 'no layer'} above "
          f"{args.top_layer} dropped, in {args.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
