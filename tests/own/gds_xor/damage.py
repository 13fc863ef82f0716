#!/usr/bin/env python3
import argparse
import sys

import pya

SIDE = 2000       # dbu, the extra square's side
STEP = 37000      # dbu, spacing of the spots tried for it


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# A square is drawn only where no shape of its layer comes within one side of it, so that the
# whole square shows in the XOR.
def add_square(layout, top, key):
    layer = layout.layer(*key)
    die = top.bbox()
    for y in range(die.bottom + STEP, die.top - STEP, STEP):
        for x in range(die.left + STEP, die.right - STEP, STEP):
            square = pya.Box(x, y, x + SIDE, y + SIDE)
            nearby = pya.Region(top.begin_shapes_rec_touching(layer, square.enlarged(SIDE, SIDE)))
            if nearby.is_empty():
                top.shapes(layer).insert(square)
                return f"added {square} on {key[0]}/{key[1]} in {top.name}"
    fail(f"no free spot on {key[0]}/{key[1]}")


def remove_shape(layout, top, key):
    """Removes one shape from one placed cell only, by giving that instance a copy of its cell."""
    layer = layout.find_layer(*key)
    if layer is None:
        fail(f"no layer {key[0]}/{key[1]}")
    for instance in top.each_inst():
        cell = instance.cell
        if not instance.is_regular_array() and not cell.shapes(layer).is_empty():
            break
    else:
        fail(f"no placed cell with a shape on {key[0]}/{key[1]}")

    copy = layout.cell(layout.add_cell(f"{cell.name}_DAMAGED"))
    copy.copy_shapes(cell)
    copy.copy_instances(cell)
    largest = max(copy.shapes(layer).each(pya.Shapes.SRegions), key=lambda shape: shape.polygon.area())
    placed = pya.Region(largest.polygon.transformed(instance.cplx_trans))
    copy.shapes(layer).erase(largest)
    instance.cell_index = copy.cell_index()

    # The hole must show in the flat layer, not be covered by a neighbour.
    if (placed - pya.Region(top.begin_shapes_rec_touching(layer, placed.bbox()))).is_empty():
        fail(f"the shape removed at {placed.bbox()} is covered by others")
    return f"removed {placed.bbox()} on {key[0]}/{key[1]} from {copy.name} at {instance.trans}"


def rename_text(layout, top, key):
    layer = layout.find_layer(*key)
    shapes = top.shapes(layer) if layer is not None else pya.Shapes()
    for shape in shapes.each(pya.Shapes.STexts):
        old_name = shape.text_string
        shape.text_string = old_name + "_DAMAGED"
        return f"renamed text {old_name} at {shape.text_trans} on {key[0]}/{key[1]} to {shape.text_string}"
    fail(f"no text on {key[0]}/{key[1]} in {top.name}")


def add_outside(layout, top, key):
    die = top.bbox()
    square = pya.Box(die.right + STEP, die.bottom, die.right + STEP + SIDE, die.bottom + SIDE)
    top.shapes(layout.layer(*key)).insert(square)
    return f"added {square} on {key[0]}/{key[1]} outside the die {die}"


def rename_top(layout, top, key):
    old_name = top.name
    top.name = old_name + "_DAMAGED"
    return f"renamed top cell {old_name} to {top.name}"


# CASES
CASES = {
    "metal2_extra": (add_square, (10, 0)),
    "metal4_extra": (add_square, (50, 0)),
    "metal3_fill_extra": (add_square, (30, 22)),
    "activ_removed": (remove_shape, (1, 0)),
    "metal2_text_renamed": (rename_text, (10, 25)),
    "metal2_outside_die": (add_outside, (10, 0)),
    "top_renamed": (rename_top, None),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = pya.Layout()
    try:
        layout.read(arguments.source)
    except RuntimeError as error:
        fail(f"cannot read {arguments.source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.source} has {len(tops)} top cells")

    damage, key = CASES[arguments.case]
    change = damage(layout, tops[0], key)
    layout.write(arguments.output)
    print(f"{arguments.case}: {change}, written to {arguments.output}")


main()
