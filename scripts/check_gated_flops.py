#!/usr/bin/env python3
# ==============================================================================
# check_gated_flops.py          share of flip-flops behind clock gates
# ==============================================================================

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict

from design_files import FileError, Library, Netlist, bit_name, matches_level, platform_lefs

FLOPS = ("DFF*", "SDF*", "ASYNC_DFF*")
LATCHES = ("DHL*", "DLL*")
GATES = ("ICG*",)
REPEATERS = ("BUF*", "HB*", "INV*", "CKINV*")
MACROS = ("fakeram*", "fakeregfile*")
TIE_LOW = ("TIELO*",)
SPARES = ("spare_*",)
DEPTH_LIMIT = 200


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class ClockTracer:
    """Walks from a clock pin back through buffers and inverters."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}
        for instance in netlist.instances:
            master = library.master(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in master.pins:
                    raise FileError(f"{netlist.path}:{instance.line}: {instance.master} has no pin {pin}")
                if master.pins[pin][0] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (instance, pin)
        self.inputs = {}
        for instance in netlist.instances:
            master = library.master(instance.master)
            self.inputs[instance.name] = [pin for pin, (direction, use) in master.pins.items()
                                          if direction == "input" and use not in ("power", "ground")]
        self.gate_parent = {}

    def resolve(self, bit):
        seen = 0
        while not isinstance(bit, str) and bit in self.alias and bit not in self.driver:
            bit = self.alias[bit]
            seen += 1
            if seen > DEPTH_LIMIT:
                raise FileError(f"assignment loop at {bit_name(bit)}")
        return bit

    def source(self, bits):
        """('gate', instance), ('port', name), ('spare tie', name), ('logic', master) or ('none', net)."""
        if len(bits) != 1:
            return ("none", "no connection" if not bits else "bus")
        bit = bits[0]
        for _ in range(DEPTH_LIMIT):
            bit = self.resolve(bit)
            if isinstance(bit, str):
                return ("logic", f"constant {bit}")
            if bit not in self.driver:
                name = bit[0]
                if self.netlist.ports.get(name) == "input":
                    return ("port", bit_name(bit))
                return ("none", bit_name(bit))
            instance, pin = self.driver[bit]
            if matches(instance.master, GATES):
                return ("gate", instance)
            if matches(instance.master, REPEATERS) and len(self.inputs[instance.name]) == 1:
                bits = instance.pins.get(self.inputs[instance.name][0], [])
                if len(bits) != 1:
                    return ("none", f"{instance.name} input unconnected")
                bit = bits[0]
                continue
            if matches(instance.master, TIE_LOW) and matches(instance.name, SPARES):
                return ("spare tie", instance.name)
            return ("logic", instance.master)
        raise FileError(f"clock path longer than {DEPTH_LIMIT} cells near {bit_name(bit)}")

    def root_of(self, gate):
        """Source above a gate's clock input."""
        if gate.name not in self.gate_parent:
            self.gate_parent[gate.name] = self.source(gate.pins.get("CLK", []))
        return self.gate_parent[gate.name]


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops of rlc_slice behind clock gates")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's)")
    parser.add_argument("--limit", type=float, default=90.0, help="smallest gated share in percent")
    parser.add_argument("--root-gate", default="u_gate_*", metavar="GLOB",
                        help="instance level of the root clock gates")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        library = Library(args.lef or platform_lefs())
        if not any(direction == "input" for direction in netlist.ports.values()):
            raise FileError(f"{args.netlist}: no input ports declared")
        tracer = ClockTracer(netlist, library)
    except FileError as error:
        print(f"check_gated_flops: cannot run: {error}")
        return 2

    # Flops by the first gate or source above their clock pin
    groups = Counter()
    root_flops = Counter()
    gate_sizes = defaultdict(int)
    ungated = []
    flops = 0
    latches = 0
    spares = 0
    macros = Counter()
    try:
        for instance in netlist.instances:
            is_flop = matches(instance.master, FLOPS)
            is_latch = matches(instance.master, LATCHES)
            is_macro = matches(instance.master, MACROS)
            if not (is_flop or is_latch or is_macro):
                continue
            clock_pins = [pin for pin in instance.pins if pin in ("CLK", "clk", "rclk", "wclk")]
            if not clock_pins:
                raise FileError(f"{args.netlist}:{instance.line}: {instance.name} has no clock pin")
            kinds = set()
            nearest_inferred = None
            for pin in clock_pins:
                kind, where = tracer.source(instance.pins[pin])
                if kind == "gate":
                    if matches_level(where.name, args.root_gate):
                        kinds.add(("root gate", where.name))
                    else:
                        nearest_inferred = where.name
                        parent_kind, parent = tracer.root_of(where)
                        if parent_kind == "gate" and matches_level(parent.name, args.root_gate):
                            kinds.add(("inferred gate below a root gate", parent.name))
                        elif parent_kind == "gate":
                            kinds.add(("inferred gate below an inferred gate", ""))
                        elif parent_kind == "port":
                            kinds.add((f"inferred gate on port {parent}", ""))
                        else:
                            kinds.add((f"inferred gate with its clock from {parent_kind} {parent}", ""))
                elif kind == "port":
                    kinds.add((f"ungated, port {where}", ""))
                elif kind == "spare tie":
                    kinds.add(("spare clock tied low", ""))
                elif kind == "logic":
                    kinds.add((f"ungated, through {where}", ""))
                else:
                    kinds.add((f"ungated, clock {where}", ""))
            if len(kinds) != 1:
                kinds = {("clock pins on different sources", "")}
            group, root = kinds.pop()

            # An unused spare flop has its clock held low by a spare tie cell
            # and is counted apart. A flop of another name so held stays
            # ungated, and a spare that a change has put on a clock counts
            # as any other flop.
            if group == "spare clock tied low":
                if is_flop and matches(instance.name, SPARES):
                    spares += 1
                    continue
                group = "ungated, clock tied low"
            if is_macro:
                macros[group.split(",")[0]] += 1
                continue
            if nearest_inferred:
                gate_sizes[nearest_inferred] += 1
            if is_flop:
                flops += 1
            else:
                latches += 1
            groups[group] += 1
            if root:
                root_flops[root] += 1
            if group.startswith(("ungated", "clock pins")):
                ungated.append(instance.name)
    except FileError as error:
        print(f"check_gated_flops: cannot run: {error}")
        return 2

    total = flops + latches
    if total == 0:
        print(f"check_gated_flops: cannot run: no flip-flops in {args.netlist}")
        return 2
    gated = sum(count for group, count in groups.items()
                if group.startswith("root gate") or group.startswith("inferred gate"))
    share = 100.0 * gated / total

    # Report
    print(f"Clock gating of the flip-flops of {args.netlist}")
    print("A flip-flop is gated when its clock pin is reached from a clock gate's output through")
    print(f"buffers and inverters alone. Root gates are instances under '{args.root_gate}'.")
    print()
    print(f"{'Group':<52}{'flops':>8}{'share':>9}")
    order = sorted(groups, key=lambda group: (not group.startswith("root"), not group.startswith("inferred"), group))
    for group in order:
        print(f"{group:<52}{groups[group]:>8}{100.0 * groups[group] / total:>8.2f}%")
    print(f"{'total':<52}{total:>8}")
    if latches:
        print(f"(of these, {latches} are latches)")
    print()
    print(f"{'Root gate':<52}{'flops below':>12}")
    for root in sorted(root_flops):
        print(f"{root:<52}{root_flops[root]:>12}")
    if gate_sizes:
        sizes = sorted(gate_sizes.values())
        print(f"inferred gates: {len(sizes)}, driving {sizes[0]} to {sizes[-1]} flops each")
    if macros:
        print("macro clocks: " + ", ".join(f"{group} {count}" for group, count in sorted(macros.items())))
    if ungated:
        print("ungated, first of them: " + ", ".join(ungated[:8]))
    print(f"unused spare flops, clock tied low and counted apart: {spares}")
    print()
    if share < args.limit:
        print(f"FAIL  {share:.2f}% of flip-flops behind clock gates, below {args.limit:g}%")
        return 1
    print(f"PASS  {share:.2f}% of flip-flops behind clock gates, at least {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
