"""Merge the routed DEF with the ASAP7 cell layouts into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_GDS = [f"asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]
CELL_LEF = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
MACRO_LEF = ["fakeram7_64x256.lef", "fakeram_256x128.lef"]
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"fakeram.*")
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DRAWING, PIN = 0, 251


def reader_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths, because the technology's paths count from the DEF's
    # folder and a wrong one only loses the vias with a warning.
    config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(PLATFORM, "lef", name) for name in CELL_LEF + MACRO_LEF
    ]
    config.read_lef_with_def = False
    config.produce_obstructions = False
    # The SRAM LEFs name a foreign cell that the kit has no layout of. Mode 1
    # makes a cell of each macro from its LEF; main() empties the SRAMs' cells
    # again, so that they stand in the GDS as the kit has them: black boxes.
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="garcinia_ntt")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, reader_options())
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

    # Standard cells are emptied and filled again from the kit's layouts. The
    # SRAMs have no layout in the kit: their cells are emptied too and stay
    # empty, so the GDS holds no metal of theirs, drawn from an abstract. Sign-off
    # takes a macro with no GDS as a black box and checks its pins from its LEF.
    for cell in layout.each_cell():
        if STANDARD_CELL.match(cell.name) or MACRO.match(cell.name):
            cell.clear()
    for name in CELL_GDS:
        layout.read(os.path.join(PLATFORM, "gds", name))

    # Pins are streamed on datatype 251 only. The KLayout deck reads metal on
    # datatype 0, so the top's pin shapes are copied there.
    for cell in [top]:
        for number in METALS.values():
            pins = layout.find_layer(number, PIN)
            if pins is not None:
                cell.shapes(layout.layer(number, DRAWING)).insert(cell.shapes(pins))

    # Only the top's tree goes out, which drops the kit's unused cells.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty() and not MACRO.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults in the merged layout")

    merged.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
