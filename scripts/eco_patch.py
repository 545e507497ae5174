#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py                  functional patch between two netlists
# ==============================================================================

import argparse
import fnmatch
import itertools
import json
import os
import re
import sys

from design_files import FileError
from eco_logic import (Design, python_expression, read_liberty, register_name, stable_fill, support,
                       verilog_expression)

PATTERNS = 4096
RARE = 64
SEED = "eco"
SPARE_PREFIX = "spare_"


def port_name(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def informative(signature, mask):
    """False for a signature that is constant or nearly so. A wide compare
    is 0 in every random pattern, so such a match proves nothing."""
    ones = signature.bit_count()
    share = PATTERNS // RARE
    return share <= ones <= mask.bit_length() - share


def structural_constant(design, net):
    """0 or 1 for a constant net or the output of a tie cell, else None."""
    if net in ("0", "1"):
        return int(net)
    kind, pin = design.driver.get(net, (None, None))
    if kind in design.instances:
        function = design.cells[design.instances[kind][0]].functions.get(pin, "")
        if function in ("0", "1"):
            return int(function)
    return None


def signature_table(design, signatures, mask, excluded, depth):
    """Nets by signature, without excluded nets, signatures that tell nothing
    and nets that only the scan chains read. Of equal nets the one nearest to
    the registers comes first, so that a patch reads the root of a buffer
    tree and not one of its far branches."""
    table = {}
    for net, signature in signatures.items():
        if net in excluded or net not in design.driver or not informative(signature, mask):
            continue
        table.setdefault(signature, []).append(net)
    for signature, nets in table.items():
        nets = [net for net in nets if not scan_only(design, net)]
        nets.sort(key=lambda net: (depth.get(net, 0), len(design.loads.get(net, [])), net))
        table[signature] = nets
    return {signature: nets for signature, nets in table.items() if nets}


def scan_only(design, net, seen=None):
    """True when every load of net is a scan input, directly or through
    buffers and inverters."""
    seen = set() if seen is None else seen
    if net in seen:
        return True
    seen.add(net)
    loads = design.loads.get(net, [])
    if not loads:
        return False
    for instance_name, pin in loads:
        if instance_name == "assign":
            return False
        master, pins = design.instances[instance_name]
        cell = design.cells[master]
        if cell.register and pin == "SI":
            continue
        if cell.register or cell.opaque or len(cell.outputs) != 1 or len(support(cell.functions[cell.outputs[0]])) != 1:
            return False
        output = pins.get(cell.outputs[0])
        if output is None or not scan_only(design, output, seen):
            return False
    return True


def functional_loads(design, net):
    """Loads of net other than those that reach scan inputs only."""
    result = []
    for instance_name, pin in design.loads.get(net, []):
        if instance_name != "assign":
            master, pins = design.instances[instance_name]
            cell = design.cells[master]
            if cell.register and pin == "SI":
                continue
            if not cell.register and not cell.opaque and len(cell.outputs) == 1 \
                    and len(support(cell.functions[cell.outputs[0]])) == 1 \
                    and scan_only(design, pins.get(cell.outputs[0], "")):
                continue
        result.append((instance_name, pin))
    return result


# ------------------------------------------------------------------------------
# Patch builder
# ------------------------------------------------------------------------------

class Patch:
    """Logic above the cut, as Verilog assignments of one module."""

    def __init__(self, patched, patched_signatures, patched_states, mask, new_registers, table):
        self.patched = patched
        self.signatures = patched_signatures
        self.patched_states = patched_states
        self.mask = mask
        self.table = table
        self.inputs = {}
        self.cuts = {}
        self.wires = []
        self.memo = {}
        self.gates = 0

        # Nets of the new registers and all that they reach
        self.new_outputs = {}
        for name in new_registers:
            instance_name, pins = patched.register_pins(name)
            cell = patched.cells[patched.instances[instance_name][0]]
            for pin in cell.outputs:
                if pin in pins:
                    self.new_outputs[pins[pin]] = name
        self.new_fanout = patched.forward_closure(self.new_outputs)

    def new_register_port(self, name):
        port = port_name(name) + "_qn"
        self.inputs[port] = {"kind": "register", "register": name}
        return port

    def cut_port(self, net, reason):
        if net not in self.cuts:
            port = f"cut_{len(self.cuts)}"
            self.cuts[net] = port
            self.inputs[port] = {"kind": "cut", "net": net, "reason": reason}
        return self.cuts[net]

    def wire(self, expression):
        name = f"node_{len(self.wires)}"
        self.wires.append((name, expression))
        return name

    def state_literal(self, name, value):
        """Verilog term of a new register's state (value 1) or its complement."""
        port = self.new_register_port(name)
        return f"(~{port})" if value else port

    def node(self, net):
        """Verilog term for a net of the patched netlist."""
        if net in self.memo:
            return self.memo[net]
        signature = self.signatures.get(net)
        if signature is None:
            raise FileError(f"net {net} of the patched netlist has no value (clock or open)")
        constant = structural_constant(self.patched, net)
        if constant is not None:
            term = f"1'b{constant}"
        elif net in self.new_outputs:
            name = self.new_outputs[net]
            state = self.patched_states[name]
            if signature == state:
                term = self.state_literal(name, 1)
            elif signature == self.mask ^ state:
                term = self.state_literal(name, 0)
            else:
                raise FileError(f"output {net} of new register {name} is neither its state nor its complement")
        elif net not in self.new_fanout and signature in self.table:
            term = self.cut_port(self.table[signature][0], "same function")
        elif net not in self.new_fanout and (self.mask ^ signature) in self.table:
            term = f"(~{self.cut_port(self.table[self.mask ^ signature][0], 'inverse function')})"
        else:
            fanin = self.patched.fanin_nets(net)
            if fanin is None:
                raise FileError(f"net {net} has no match in the base and no logic to copy")
            instance_name, pin = self.patched.driver[net]
            if instance_name == "assign":
                term = self.node(fanin[0])
            else:
                master, pins = self.patched.instances[instance_name]
                cell = self.patched.cells[master]
                names = {input_pin: self.node(pins[input_pin]) for input_pin in pins
                         if cell.directions.get(input_pin) == "input"}
                term = self.wire(verilog_expression(cell.functions[pin], names))
                self.gates += 1
        self.memo[net] = term
        return term

    def table_term(self, inputs, target):
        """Sum of products of target over the input signatures, or None where
        the inputs do not determine it."""
        terms = []
        count = len(inputs)
        for combination in range(1 << count):
            select = self.mask
            for index, (term, signature) in enumerate(inputs):
                bit = (combination >> index) & 1
                select &= signature if bit else self.mask ^ signature
            if select == 0:
                continue
            value = target & select
            if value == select:
                literals = [term if (combination >> index) & 1 else f"(~{term})"
                            for index, (term, signature) in enumerate(inputs)]
                terms.append("(" + " & ".join(literals) + ")")
            elif value != 0:
                return None
        return " | ".join(terms) if terms else "1'b0"


def new_support(design, net, new_registers):
    """New registers that the cone of net reads."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        fanin = design.fanin_nets(current)
        if fanin is None:
            kind = design.driver.get(current, (None, None))[0]
            if kind in design.instances:
                for name in new_registers:
                    if design.registers[name] == kind:
                        found.add(name)
            continue
        stack += fanin
    return sorted(found)


def logic_depth(design):
    """Cells between each net and the registers, ports or macros before it."""
    depth = {}
    for kind, name in design.topological_order():
        if kind == "assign":
            source, net = name
            depth[net] = depth.get(source, 0)
            continue
        master, pins = design.instances[name]
        cell = design.cells[master]
        level = 1 + max([depth.get(pins[pin], 0) for pin in pins if cell.directions.get(pin) == "input"] or [0])
        for pin in cell.outputs:
            if pin in pins:
                depth[pins[pin]] = level
    return depth


def rewire(base, signatures, depth, mask, register_instance, target, gates):
    """Inputs of the cell that drives a register's D pin, each gated by a new
    register's output, so that the cell gives target. The latest input of
    the cell is left as it is.

    Simulation only tells that target is the old D with one gate (AND or
    OR). That the gated inputs give exactly this is then checked on the
    cell's whole truth table, because a product term that random patterns
    never make true (a wide compare) would hide a missing gate.

    gates: (term, signature) pairs. Returns (cell, [(pin, net, op, term)])
    or None."""
    old = base.instances[register_instance][1]["D"]
    kind, output = base.driver.get(old, (None, None))
    if kind not in base.instances or base.loads.get(old) != [(register_instance, "D")]:
        return None
    master, pins = base.instances[kind]
    cell = base.cells[master]
    if cell.opaque or cell.register or len(cell.outputs) != 1:
        return None
    names = [name for name in support(cell.functions[output]) if name in pins]
    code = compile(python_expression(cell.functions[output]), "<function>", "eval")
    latest = max(depth.get(pins[name], 0) for name in names)

    # Truth table of the cell, with the gate as one more input
    rows = 1 << (len(names) + 1)
    full = (1 << rows) - 1
    columns = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(len(names) + 1)]
    gate_column = columns[-1]
    plain = eval(code, {}, dict(zip(names, columns), M=full))

    options = []
    for term, gate in gates:
        for relation in ("and", "or"):
            if target != (signatures[old] & gate if relation == "and" else signatures[old] | gate):
                continue
            wanted = plain & gate_column if relation == "and" else plain | gate_column
            for size in range(1, len(names)):
                for chosen in itertools.combinations(names, size):
                    if max(depth.get(pins[name], 0) for name in chosen) >= latest:
                        continue
                    for op in ("and", "or"):
                        scope = {"M": full}
                        for name, column in zip(names, columns):
                            if name in chosen:
                                column = column & gate_column if op == "and" else column | gate_column
                            scope[name] = column
                        if eval(code, {}, scope) == wanted:
                            options.append((max(depth.get(pins[name], 0) for name in chosen), size,
                                            [(name, pins[name], op, term) for name in chosen]))
    if not options:
        return None
    options.sort(key=lambda option: (option[0], option[1]))
    return kind, options[0][2]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="patch that turns the base netlist into the patched one")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in both")
    parser.add_argument("--skip-output", action="append", default=[],
                        help="output port pattern left out of the comparison (scan outputs)")
    parser.add_argument("--out", required=True, help="folder for patch.v, patch.json and patch.log")
    args = parser.parse_args()

    constants = {}
    for pair in args.constant:
        port, _, value = pair.partition("=")
        constants[port] = int(value)

    os.makedirs(args.out, exist_ok=True)
    log = open(os.path.join(args.out, "patch.log"), "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    cells = read_liberty(args.lib)
    base = Design(args.base, cells, constants)
    patched = Design(args.patched, cells, constants)
    say(f"base     {args.base}: {len(base.instances)} cells, {len(base.registers)} registers")
    say(f"patched  {args.patched}: {len(patched.instances)} cells, {len(patched.registers)} registers")

    # Both designs read the same random value for each variable of that name.
    mask = (1 << PATTERNS) - 1
    fill = stable_fill(SEED, PATTERNS)
    base_values = {}
    patched_values = {}
    base_signatures = base.simulate(base_values, mask, fill)
    patched_signatures = patched.simulate(patched_values, mask, fill)

    # --------------------------------------------------------------------------
    # New and changed registers
    # --------------------------------------------------------------------------

    new_registers = sorted(name for name in patched.registers if name not in base.registers)
    removed = sorted(name for name in base.registers
                     if name not in patched.registers and not name.startswith(SPARE_PREFIX))
    if removed:
        raise FileError(f"registers of the base that the patched netlist lacks: {' '.join(removed[:10])}")

    states = {name: patched_values[name] for name in new_registers}
    probe = Patch(patched, patched_signatures, states, mask, new_registers, {})
    new_fanout = probe.new_fanout
    reading = {name for name, instance_name in patched.registers.items()
               if name not in new_registers and patched.instances[instance_name][1]["D"] in new_fanout}

    # --------------------------------------------------------------------------
    # Nets replaced where the new registers enter
    # --------------------------------------------------------------------------

    # Nets that only new registers feed
    pure = set(probe.new_outputs)
    for kind, name in patched.topological_order():
        outputs = [name[1]] if kind == "assign" else [
            patched.instances[name][1][pin] for pin in patched.cells[patched.instances[name][0]].outputs
            if pin in patched.instances[name][1]]
        for net in outputs:
            fanin = patched.fanin_nets(net) or []
            if net in new_fanout and fanin and all(
                    other in pure or structural_constant(patched, other) is not None for other in fanin):
                pure.add(net)

    # The first nets that mix old logic with new registers. With the new
    # registers at 0 (their reset value) such a net must equal a base net,
    # whose loads then read the patched net instead, those that the change
    # reaches only.
    frontier = []
    for net in sorted(new_fanout - pure):
        fanin = patched.fanin_nets(net) or []
        if all(other in pure or other not in new_fanout for other in fanin) \
                and any(other not in new_fanout for other in fanin):
            frontier.append(net)
    zero_values = dict(patched_values)
    zero_values.update({name: 0 for name in new_registers})
    zero_signatures = patched.simulate(zero_values, mask, fill)
    depth = logic_depth(base)
    table = signature_table(base, base_signatures, mask, set(), depth)

    replacements = []
    overrides = {}
    for net in frontier:
        zero = zero_signatures.get(net)
        if zero is None or not informative(zero, mask):
            continue
        # A copy of the net behind a buffer or inverter that is switched
        # already follows by itself.
        candidates = sorted([(depth.get(old, 0), inverted, old)
                             for inverted, signature in ((False, zero), (True, mask ^ zero))
                             for old in table.get(signature, [])])
        for level, inverted, old in candidates:
            if base.driver.get(old, (None,))[0] in {load[0] for load in overrides}:
                continue
            switched = []
            endpoints = set()
            for instance_name, pin in functional_loads(base, old):
                if instance_name == "assign":
                    continue
                master, pins = base.instances[instance_name]
                cell = base.cells[master]
                start = [] if cell.register else [pins[output] for output in cell.outputs if output in pins]
                reached = {instance_name} if cell.register else set()
                for other in base.forward_closure(start):
                    for load, load_pin in base.loads.get(other, []):
                        if load != "assign" and base.cells[base.instances[load][0]].register and load_pin == "D":
                            reached.add(load)
                if any(register_name(register) in reading for register in reached):
                    switched.append((instance_name, pin))
                    endpoints |= {register for register in reached if register_name(register) in reading}
            if not switched:
                continue
            value = mask ^ patched_signatures[net] if inverted else patched_signatures[net]
            for load in switched:
                overrides[load] = value
            replacements.append({"net": net, "old": old, "inverted": inverted, "loads": switched,
                                 "endpoints": sorted(endpoints)})
            say(f"{old}: {len(switched)} loads read {'the inverse of ' if inverted else ''}patched net {net}")

    # The base as the replacements leave it
    changed_region = set()
    for replacement in replacements:
        for instance_name, pin in replacement["loads"]:
            master, pins = base.instances[instance_name]
            if base.cells[master].register:
                continue
            changed_region |= base.forward_closure(
                [pins[output] for output in base.cells[master].outputs if output in pins])
    if replacements:
        base_signatures = base.simulate(dict(base_values), mask, fill, overrides)

    def base_data(name):
        instance_name = base.registers[name]
        return overrides.get((instance_name, "D"), base_signatures.get(base.instances[instance_name][1]["D"]))

    table = signature_table(base, base_signatures, mask, changed_region, depth)
    patch = Patch(patched, patched_signatures, states, mask, new_registers, table)

    changed = []
    unchanged_differ = []
    for name, instance_name in sorted(patched.registers.items()):
        if name in new_registers:
            continue
        data = patched.instances[instance_name][1]["D"]
        if patched_signatures[data] == base_data(name):
            continue
        if name in reading:
            changed.append(name)
        else:
            unchanged_differ.append(name)
    say(f"new      {len(new_registers)}: {' '.join(new_registers)}")
    say(f"reading  {len(reading)} registers read a new register, {len(reading) - len(changed)} "
        f"of them through the replaced nets")
    say(f"changed  {len(changed)}: {' '.join(changed)}")
    if unchanged_differ:
        raise FileError(f"{len(unchanged_differ)} registers that read no new register differ from the base, "
                        f"such as {' '.join(unchanged_differ[:5])}")
    say(f"the other {len(patched.registers) - len(new_registers) - len(changed)} registers have the "
        f"base's next state on {PATTERNS} random patterns")

    # Macro inputs and outputs must come out as in the base with the
    # replacements, since the patch drives register inputs only. Clock gates
    # of the patched netlist may have other names, so one that reads a new
    # register is refused.
    for instance_name, (master, pins) in patched.instances.items():
        cell = cells[master]
        if cell.register or not cell.opaque:
            continue
        for pin, net in pins.items():
            if cell.directions.get(pin.split("[")[0]) != "input":
                continue
            if instance_name not in base.instances:
                if net in new_fanout:
                    raise FileError(f"{instance_name}/{pin} reads a new register and has no base twin")
                continue
            base_net = base.instances[instance_name][1].get(pin)
            value = overrides.get((instance_name, pin), base_signatures.get(base_net))
            if patched_signatures.get(net) != value:
                raise FileError(f"{instance_name}/{pin} differs from the base")
    for net in patched.outputs:
        if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.skip_output):
            continue
        if net in base_signatures and patched_signatures.get(net) != base_signatures[net]:
            raise FileError(f"output {net} differs from the base")

    # --------------------------------------------------------------------------
    # Cut and copy
    # --------------------------------------------------------------------------

    targets = []
    for name in changed:
        instance_name, pins = patched.register_pins(name)
        data = pins["D"]
        base_instance, base_pins = base.register_pins(name)
        old = base_pins["D"]
        readers = new_support(patched, data, new_registers)
        inputs = [(patch.state_literal(register, 1), patch.patched_states[register]) for register in readers]
        # A gate on the early inputs of the cell that drives D keeps the
        # register's late path as it is.
        gates = []
        for register in readers:
            state = patch.patched_states[register]
            gates += [(patch.state_literal(register, 1), state), (patch.state_literal(register, 0), mask ^ state)]
        found = rewire(base, base_signatures, depth, mask, base_instance, patched_signatures[data], gates)
        if (base_instance, "D") in overrides:
            found = None
        if found:
            cell_name, changes = found
            for pin, net, op, term in changes:
                cut = patch.cut_port(net, f"{cell_name}/{pin}")
                operator = "&" if op == "and" else "|"
                output = port_name(f"rewire_{cell_name}_{pin}")
                targets.append({"port": output, "expression": f"({cut} {operator} {term})", "kind": "rewire",
                                "register": name, "instance": cell_name, "pin": pin, "method": "early input",
                                "endpoints": [base_instance]})
                say(f"{name}: input {pin} of {cell_name} becomes ({net} {operator} {term})")
            continue
        expression = None
        if len(inputs) <= 4:
            inputs.insert(0, (patch.cut_port(old, f"{base_instance}/D"), base_signatures[old]))
            expression = patch.table_term(inputs, patched_signatures[data])
        if expression is None:
            say(f"{name}: next state is no function of its old D and {' '.join(readers)}, "
                f"so its cone is copied")
            expression = patch.node(data)
            method = "cone"
        else:
            say(f"{name}: next state = {expression}")
            method = "old D"
        output = port_name(name) + "_d"
        targets.append({"port": output, "expression": expression, "kind": "changed", "register": name,
                        "instance": base_instance, "pin": "D", "method": method,
                        "endpoints": [base_instance]})

    for replacement in replacements:
        term = patch.node(replacement["net"])
        output = port_name(f"replace_{replacement['old']}")
        targets.append({"port": output, "expression": f"(~{term})" if replacement["inverted"] else term,
                        "kind": "replace", "old_net": replacement["old"], "loads": replacement["loads"],
                        "endpoints": replacement["endpoints"], "method": "net replaced"})

    for name in new_registers:
        instance_name, pins = patched.register_pins(name)
        expression = patch.node(pins["D"])
        clock = pins["CLK"]
        peers = sorted(register for register, other in patched.registers.items()
                       if register not in new_registers and patched.instances[other][1].get("CLK") == clock)
        if not peers:
            raise FileError(f"new register {name}: no base register shares its clock net {clock}")
        output = port_name(name) + "_d"
        targets.append({"port": output, "expression": expression, "kind": "new", "register": name,
                        "instance": instance_name, "pin": "D", "clock_peers": peers,
                        "master": patched.instances[instance_name][0]})
        say(f"{name}: new register on the clock of {len(peers)} base registers, such as {peers[0]}")

    # Every new register in the patch is read through its own spare flop.
    for name in new_registers:
        patch.new_register_port(name)

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    ports = list(patch.inputs) + [target["port"] for target in targets]
    lines = [f"module rlc_slice_eco ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in patch.inputs]
    lines += [f"  output {target['port']};" for target in targets]
    lines += [f"  wire {name};" for name, expression in patch.wires]
    lines += [f"  assign {name} = {expression};" for name, expression in patch.wires]
    lines += [f"  assign {target['port']} = {target['expression']};" for target in targets]
    lines.append("endmodule")
    with open(os.path.join(args.out, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    description = {"base": args.base, "patched": args.patched, "patterns": PATTERNS,
                   "inputs": patch.inputs, "targets": targets, "new_registers": new_registers,
                   "changed_registers": changed, "copied_gates": patch.gates}
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(description, handle, indent=2)
    say(f"patch: {len(patch.cuts)} cut nets, {len(new_registers)} new registers, "
        f"{patch.gates} copied gates, {len(targets)} outputs")
    log.close()


if __name__ == "__main__":
    try:
        main()
    except FileError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(2)
