#!/usr/bin/env python3
# ==============================================================================
# check_spares.py               spare cells kept from placement to the end
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from design_files import FileError, Library, Netlist, bit_name, platform_lefs

SPARE = re.compile(r"^spare_(?P<region>.+)_(?P<cluster>\d\d)_(?P<type>[a-z0-9]+)(?:_\d+)?$")


def spares_of(netlist):
    found = {}
    for instance in netlist.instances:
        match = SPARE.match(instance.name)
        if match:
            found[instance.name] = (instance, match.group("region"), match.group("cluster"), match.group("type"))
    return found


def connections(netlist, library):
    """Driver and number of loads of every net bit."""
    driver = {}
    loads = Counter()
    for instance in netlist.instances:
        master = library.master(instance.master)
        for pin, bits in instance.pins.items():
            if pin not in master.pins:
                raise FileError(f"{netlist.path}:{instance.line}: {instance.master} has no pin {pin}")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if master.pins[pin][0] == "output":
                    driver[bit] = (instance.name, pin)
                else:
                    loads[bit] += 1
    return driver, loads


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the placed netlist, checked in a later one")
    parser.add_argument("netlist", help="flat Verilog netlist to check, such as the final one")
    parser.add_argument("--placed", required=True, help="netlist written right after the spares were placed")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's)")
    args = parser.parse_args()

    try:
        library = Library(args.lef or platform_lefs())
        placed = Netlist(args.placed)
        final = Netlist(args.netlist)
        expected = spares_of(placed)
        if not expected:
            raise FileError(f"{args.placed}: no spare cells")
        found = spares_of(final)
        driver, loads = connections(final, library)
    except FileError as error:
        print(f"check_spares: cannot run: {error}")
        return 2

    faults = []
    clusters = defaultdict(set)
    types = Counter()
    masters = {}
    for name, (instance, region, cluster, kind) in sorted(expected.items()):
        clusters[region].add(cluster)
        if name not in found:
            faults.append(f"{name} ({instance.master}) is gone")
            continue
        kept = found[name][0]
        if kept.master != instance.master:
            faults.append(f"{name} is now {kept.master}, placed as {instance.master}")
        types[kind] += 1
        masters[kind] = kept.master

        # Every input held by the cluster's own tie cell, every output open
        master = library.master(kept.master)
        tie = f"spare_{region}_{cluster}_tielo"
        for pin, (direction, use) in master.pins.items():
            if use in ("power", "ground"):
                continue
            bits = kept.pins.get(pin, [])
            if direction == "input":
                source = driver.get(bits[0]) if len(bits) == 1 and not isinstance(bits[0], str) else None
                if source != (tie, "L"):
                    held = bit_name(bits[0]) if bits else "nothing"
                    faults.append(f"{name}/{pin} is on {held}, not on {tie}/L")
            elif direction == "output" and kind != "tielo":
                if any(not isinstance(bit, str) and (loads[bit] > 0 or final.ports.get(bit[0]) == "output")
                       for bit in bits):
                    faults.append(f"{name}/{pin} drives a load")
    extra = sorted(set(found) - set(expected))
    if extra:
        faults.append(f"{len(extra)} spare cells that placement did not make, first {extra[0]}")

    # Report
    print(f"Spare cells of {args.netlist}, against {args.placed}")
    print()
    print(f"{'Region':<14}{'clusters':>9}{'cells':>7}")
    cells_by_region = Counter(region for _, region, _, _ in expected.values())
    for region in sorted(clusters):
        print(f"{region:<14}{len(clusters[region]):>9}{cells_by_region[region]:>7}")
    print(f"{'total':<14}{sum(len(value) for value in clusters.values()):>9}{len(expected):>7}")
    print()
    print(f"{'Type':<8}{'cell':<24}{'kept':>6}")
    for kind in sorted(types):
        print(f"{kind:<8}{masters[kind]:<24}{types[kind]:>6}")
    print()
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  {len(faults)} faults in {len(expected)} spare cells")
        return 1
    print(f"PASS  {len(expected)} spare cells kept, inputs tied low, outputs open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
