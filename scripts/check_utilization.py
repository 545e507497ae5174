#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py          starting and placed utilization of the core
# ==============================================================================

import argparse
import fnmatch
import sys

from design_files import Def, FileError, Library, Netlist, platform_lefs

PHYSICAL = ("FILLER*", "DECAP*")
TAPS = ("TAPCELL*",)
SPARES = ("spare_*",)


def is_block(master):
    return master.cell_class.startswith("BLOCK")


def main():
    parser = argparse.ArgumentParser(description="Utilization of the rlc_slice core")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the floorplan, placement or route")
    parser.add_argument("--netlist", required=True, help="synthesized flat Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's)")
    parser.add_argument("--low", type=float, default=47.0, help="least starting utilization in percent")
    parser.add_argument("--high", type=float, default=51.0, help="most starting utilization in percent")
    args = parser.parse_args()

    try:
        library = Library(args.lef or platform_lefs())
        layout = Def(args.def_file)
        netlist = Netlist(args.netlist)
        x0, y0, x1, y1 = layout.core(library)

        # Synthesized cells and macros
        synth_cells = 0
        synth_cell_area = 0.0
        synth_macros = 0
        synth_macro_area = 0.0
        for instance in netlist.instances:
            master = library.master(instance.master)
            if is_block(master):
                synth_macros += 1
                synth_macro_area += master.area
            else:
                synth_cells += 1
                synth_cell_area += master.area

        # Cells of the layout
        placed = {"cells": [0, 0.0], "spares": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0],
                  "fill and decap": [0, 0.0]}
        unplaced = 0
        for name, master_name, status in layout.components:
            master = library.master(master_name)
            if is_block(master):
                group = "macros"
            elif any(fnmatch.fnmatchcase(master_name, pattern) for pattern in TAPS):
                group = "taps"
            elif any(fnmatch.fnmatchcase(master_name, pattern) for pattern in PHYSICAL):
                group = "fill and decap"
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in SPARES):
                group = "spares"
            else:
                group = "cells"
            placed[group][0] += 1
            placed[group][1] += master.area
            if status == "UNPLACED":
                unplaced += 1
    except FileError as error:
        print(f"check_utilization: cannot run: {error}")
        return 2

    if synth_cells == 0:
        print(f"check_utilization: cannot run: no standard cells in {args.netlist}")
        return 2
    core_width = x1 - x0
    core_height = y1 - y0
    core_area = core_width * core_height
    start = 100.0 * (synth_cell_area + synth_macro_area) / core_area
    final = 100.0 * (placed["cells"][1] + placed["spares"][1] + placed["taps"][1] + placed["macros"][1]) / core_area
    without_spares = final - 100.0 * placed["spares"][1] / core_area

    # Report
    print(f"Core of {args.def_file}: {core_width:.3f} x {core_height:.3f} um = {core_area:.1f} um2"
          f" (bounding box of the rows)")
    print()
    print(f"Starting utilization: cells and macros of {args.netlist} over the core")
    print(f"{'':<16}{'count':>8}{'area um2':>12}")
    print(f"{'cells':<16}{synth_cells:>8}{synth_cell_area:>12.1f}")
    print(f"{'macros':<16}{synth_macros:>8}{synth_macro_area:>12.1f}")
    print(f"{'utilization':<16}{'':>8}{start:>11.2f}%")
    if placed["spares"][0]:
        with_spares = start + 100.0 * placed["spares"][1] / core_area
        print(f"{'with spares':<16}{placed['spares'][0]:>8}{with_spares:>11.2f}%")
    print()
    print("Utilization of the layout: cells, spares, taps and macros over the core, fill and decap left out")
    print(f"{'':<16}{'count':>8}{'area um2':>12}")
    for group, (count, area) in placed.items():
        print(f"{group:<16}{count:>8}{area:>12.1f}")
    print(f"{'utilization':<16}{'':>8}{final:>11.2f}%")
    print(f"{'without spares':<16}{'':>8}{without_spares:>11.2f}%")
    if unplaced:
        print(f"({unplaced} components are not placed)")
    print()
    if not args.low <= start <= args.high:
        print(f"FAIL  starting utilization {start:.2f}% is outside {args.low:g}% to {args.high:g}%")
        return 1
    print(f"PASS  starting utilization {start:.2f}% is within {args.low:g}% to {args.high:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
