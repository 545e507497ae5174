#!/usr/bin/env python3
# ==============================================================================
# eco_assign.py                 mapped patch onto free spare cells
# ==============================================================================

import argparse
import fnmatch
import itertools
import json
import re
import sys

from design_files import FileError, Library, Netlist, bit_name, platform_lefs
from eco_logic import Design, python_expression, read_liberty, register_name, stable_fill, support
from eco_patch import PATTERNS, SEED

SPARE_PREFIX = "spare_"
SPREAD_ROUNDS = 30
CLOCK_WEIGHT = 3
REACH = 60.0
TAP_REACH = 30.0


# ------------------------------------------------------------------------------
# Placement of the base
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_placement(path, library):
    """Centres of components and ports of a DEF, in um."""
    units = None
    centres = {}
    masters = {}
    ports = {}
    section = None
    statement = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
                orient = statement[at + 5]
                name = unescape(statement[1])
                if section == "COMPONENTS":
                    master = statement[2]
                    size = library.masters.get(master)
                    width, height = (size.width, size.height) if size else (0.0, 0.0)
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centres[name] = (x + width / 2, y + height / 2)
                    masters[name] = master
                else:
                    ports[name] = (x, y)
            statement = []
    if units is None or not centres:
        raise FileError(f"{path}: no units or no placed components")
    return centres, masters, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ------------------------------------------------------------------------------
# Spares that serve a cell type
# ------------------------------------------------------------------------------

def tie_value(base, net):
    """0 or 1 where a tie cell drives the net, else None."""
    kind, pin = base.driver.get(net, (None, None))
    if kind in base.instances:
        function = base.cells[base.instances[kind][0]].functions.get(pin, "")
        if function in ("0", "1"):
            return int(function)
    return None


def pin_map(cells, wanted, master, ties, cache):
    """Pins of a spare of type master that give the function of type wanted
    while its other inputs stay at their tie values, or None. A gate with a
    tied input serves as a smaller one (an AO22 as an AND2, a NOR2 as an
    inverter)."""
    key = (wanted, master, ties)
    if key in cache:
        return cache[key]
    want = cells[wanted]
    have = cells[master]
    result = None
    if wanted == master:
        result = {pin: pin for pin in want.directions}
    elif not (want.register or have.register or want.opaque or have.opaque) \
            and len(want.outputs) == 1 and len(have.outputs) == 1:
        want_inputs = support(want.functions[want.outputs[0]])
        have_inputs = [pin for pin, value in ties]
        rows = 1 << len(want_inputs)
        mask = (1 << rows) - 1
        patterns = {pin: sum(1 << row for row in range(rows) if (row >> index) & 1)
                    for index, pin in enumerate(want_inputs)}
        target = eval(python_expression(want.functions[want.outputs[0]]), {}, dict(patterns, M=mask))
        code = compile(python_expression(have.functions[have.outputs[0]]), "<function>", "eval")
        for chosen in itertools.permutations(have_inputs, len(want_inputs)):
            scope = {"M": mask}
            usable = True
            for pin, value in ties:
                if pin in chosen:
                    scope[pin] = patterns[want_inputs[chosen.index(pin)]]
                elif value is None:
                    usable = False
                else:
                    scope[pin] = mask if value else 0
            if usable and eval(code, {}, scope) == target:
                result = dict(zip(want_inputs, chosen))
                result[want.outputs[0]] = have.outputs[0]
                break
    cache[key] = result
    return result


def apply_changes(design, lines):
    """The connections of a change list, made in a design in memory."""
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("disconnect", "connect"):
            continue
        instance, pin, net = words[1:4]
        master, pins = design.instances[instance]
        direction = design.cells[master].directions.get(pin)
        if words[0] == "disconnect":
            del pins[pin]
            if direction == "output":
                del design.driver[net]
            elif (instance, pin) in design.loads.get(net, []):
                design.loads[net].remove((instance, pin))
            else:
                raise FileError(f"change list: {instance}/{pin} is not on {net}")
        else:
            pins[pin] = net
            if direction == "output":
                design.driver[net] = (instance, pin)
            else:
                design.loads.setdefault(net, []).append((instance, pin))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare cells for the cells of a mapped patch")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--patch", help="patch.json of eco_patch.py")
    parser.add_argument("--mapped", help="patch netlist on spare types")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeated")
    parser.add_argument("--name", default="eco", help="prefix of new nets")
    parser.add_argument("--changes", help="change list to write")
    parser.add_argument("--spare-types", help="write the free spare types to this file and stop")
    parser.add_argument("--skip-output", action="append", default=[],
                        help="output port pattern left out of the check (scan outputs)")
    args = parser.parse_args()
    if not args.spare_types and not (args.patch and args.mapped and args.changes):
        parser.error("give --spare-types, or --patch, --mapped and --changes")

    library = Library(args.lef or platform_lefs())
    centres, masters, ports = read_placement(args.def_file, library)
    cells = read_liberty(args.lib)
    base = Design(args.base, cells, {})

    # Free spares: named as spares, with no net on any output
    free = {}
    for name, master in masters.items():
        if not name.startswith(SPARE_PREFIX) or name not in base.instances:
            continue
        cell = cells.get(master)
        pins = base.instances[name][1]
        if cell is None or any(pins.get(pin) for pin in cell.outputs):
            continue
        free.setdefault(master, []).append(name)
    if not free:
        raise FileError(f"{args.def_file}: no free spare cells (names starting {SPARE_PREFIX})")

    if args.spare_types:
        with open(args.spare_types, "w") as handle:
            handle.write(" ".join(sorted(free)) + "\n")
        print(f"{sum(len(names) for names in free.values())} free spares of {len(free)} types")
        return

    with open(args.patch) as handle:
        patch = json.load(handle)
    mapped = Netlist(args.mapped)
    registers = {target["register"]: target for target in patch["targets"] if target["kind"] == "new"}

    # --------------------------------------------------------------------------
    # Nets of the patch
    # --------------------------------------------------------------------------

    # Ports of the patch module stand for base nets (cuts), for the output of a
    # new register's spare flop, or for the D pin of a register.
    net_of = {}
    aliases = {}
    for left, right in mapped.assigns:
        aliases[bit_name(left)] = bit_name(right)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    new_nets = []

    def patch_net(net):
        """Base or new net of a net of the mapped patch."""
        net = resolve(net)
        if net in ("0", "1"):
            return ("constant", net)
        if net not in net_of:
            source = patch["inputs"].get(net)
            if source and source["kind"] == "cut":
                net_of[net] = ("base", source["net"])
            elif source and source["kind"] == "register":
                net_of[net] = ("new", f"{args.name}_{re.sub(r'[^A-Za-z0-9]+', '_', source['register'])}_qn")
            else:
                net_of[net] = ("new", f"{args.name}_{len(new_nets)}")
            if net_of[net][0] == "new" and net_of[net][1] not in new_nets:
                new_nets.append(net_of[net][1])
        return net_of[net]

    # --------------------------------------------------------------------------
    # Cells to place: mapped gates and the spare flops of new registers
    # --------------------------------------------------------------------------

    # Each cell: its type and pins, each pin with its net
    items = []
    for instance in mapped.instances:
        cell = cells[instance.master]
        pins = {}
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                raise FileError(f"{args.mapped}: pin {pin} of {instance.name} is a bus")
            pins[pin] = (cell.directions.get(pin), patch_net(bit_name(bits[0])))
        items.append({"name": instance.name, "master": instance.master, "pins": pins, "register": None})

    flop_types = [master for master in free if cells[master].register]
    if patch["new_registers"] and not flop_types:
        raise FileError("the patch has new registers and no spare flop is free")
    for name in patch["new_registers"]:
        target = registers[name]
        qn_port = next(port for port, source in patch["inputs"].items()
                       if source["kind"] == "register" and source["register"] == name)
        pins = {"QN": ("output", patch_net(qn_port)), "D": ("input", patch_net(target["port"]))}
        items.append({"name": name, "master": flop_types[0], "pins": pins, "register": name})

    # Register D pins that the patch drives
    loads = []
    for target in patch["targets"]:
        net = patch_net(target["port"])
        if target["kind"] in ("changed", "rewire"):
            loads.append((target["instance"], target["pin"], net))
        elif target["kind"] == "replace":
            loads += [(instance, pin, net) for instance, pin in target["loads"]]

    # --------------------------------------------------------------------------
    # Places wanted
    # --------------------------------------------------------------------------

    def base_point(net_name):
        """Place of the driver of a base net."""
        kind, pin = base.driver.get(net_name, (None, None))
        if kind == "port":
            return ports.get(pin.split("[")[0], ports.get(pin))
        if kind in centres:
            return centres[kind]
        points = [centres[load] for load, pin in base.loads.get(net_name, []) if load in centres]
        return centroid(points)

    # A new register's place follows the pins that it feeds: its own input
    # has a whole cycle, and a long wire there gets buffers.
    fixed = {}
    for item in items:
        points = []
        for pin, (direction, (kind, net)) in item["pins"].items():
            if kind == "base" and not item["register"]:
                points.append(base_point(net))
        for instance, pin, (kind, net) in loads:
            if any(own == (kind, net) for direction, own in item["pins"].values() if direction == "output"):
                points.append(centres[instance])
        fixed[item["name"]] = [point for point in points if point is not None]

    # The places of the patch's own nets follow their cells, so the wanted
    # places are spread from the fixed pins over a few rounds.
    everything = centroid([point for points in fixed.values() for point in points])
    wanted = {item["name"]: centroid(fixed[item["name"]]) or everything for item in items}
    neighbours = {}
    for item in items:
        own = {net for direction, net in item["pins"].values() if net[0] == "new"
               and (direction == "output" or not item["register"])}
        neighbours[item["name"]] = [other["name"] for other in items if other is not item and
                                    own & {net for direction, net in other["pins"].values()}]
    for _ in range(SPREAD_ROUNDS):
        wanted = {name: centroid(fixed[name] + [wanted[other] for other in neighbours[name]]) or everything
                  for name in wanted}

    # --------------------------------------------------------------------------
    # Nearest free spare
    # --------------------------------------------------------------------------

    # Flops first, since a cluster has the fewest of them, then the gates with
    # the most fixed pins, which lose most by a distant spare.
    order = sorted(items, key=lambda item: (item["register"] is None, -len(fixed[item["name"]]), item["name"]))
    taken = {}
    spares = [name for names in free.values() for name in names]
    ties = {}
    for name in spares:
        cell = cells[masters[name]]
        pins = base.instances[name][1]
        ties[name] = tuple((pin, tie_value(base, pins.get(pin))) for pin in sorted(cell.directions)
                           if cell.directions[pin] == "input")
    cache = {}

    def serving(item, spare):
        return pin_map(cells, item["master"], masters[spare], ties[spare], cache)

    # A new register goes on a leaf net of the clock that its peers share in
    # the patched netlist, close to that leaf's buffer: a long branch slows
    # the leaf's edges and moves its other sinks, while the register's own
    # data paths have a whole cycle.
    leaves = {}
    for item in items:
        if item["register"] is None:
            continue
        found = {}
        for name in registers[item["register"]]["clock_peers"]:
            instance = base.registers.get(name)
            clock = base.instances[instance][1].get("CLK") if instance else None
            if clock and base.driver.get(clock, (None,))[0] in centres:
                found.setdefault(clock, []).append(instance)
        if not found:
            raise FileError(f"no clock leaf of the peers of {item['register']} is placed")
        leaves[item["name"]] = found

    def leaf_cost(item, spare):
        best = None
        for clock in leaves[item["name"]]:
            driver = centres[base.driver[clock][0]]
            cost = (CLOCK_WEIGHT * distance(centres[spare], driver), len(base.loads.get(clock, [])), clock)
            if best is None or cost < best:
                best = cost
        return best

    def nearest(item, goal, own=None):
        choices = [name for name in spares if (name not in taken.values() or name == own)
                   and serving(item, name) is not None]
        if not choices:
            raise FileError(f"no free spare serves {item['master']} for {item['name']}")
        if item["register"]:
            return min(choices, key=lambda name: (leaf_cost(item, name)[0] + distance(centres[name], goal),
                                                  leaf_cost(item, name)[1], name))
        return min(choices, key=lambda name: (distance(centres[name], goal), masters[name] != item["master"], name))

    for item in order:
        taken[item["name"]] = nearest(item, wanted[item["name"]])

    # One more round against the places now taken
    for item in order:
        points = fixed[item["name"]] + [centres[taken[other]] for other in neighbours[item["name"]]]
        goal = centroid(points) or wanted[item["name"]]
        taken[item["name"]] = nearest(item, goal, taken[item["name"]])

    clocks = {}
    for item in items:
        if item["register"]:
            clock = leaf_cost(item, taken[item["name"]])[2]
            peer = min(leaves[item["name"]][clock], key=lambda name: (distance(centres[name], centres[taken[item["name"]]]), name))
            clocks[item["name"]] = (clock, peer)

    # --------------------------------------------------------------------------
    # Long nets
    # --------------------------------------------------------------------------

    # A new net with loads far from its driver is split by spare buffers, one
    # near the middle of the way to each far group of loads, since the spare
    # drivers are small.
    buffer_types = sorted({masters[name] for name in spares
                           if len(cells[masters[name]].outputs) == 1
                           and cells[masters[name]].functions.get(cells[masters[name]].outputs[0]) == "A"
                           and masters[name].startswith("BUF")}, key=lambda master: (-len(master), master))
    buffers = 0
    for net in list(new_nets):
        key = ("new", net)
        driver = next((item for item in items if any(direction == "output" and own == key
                                                     for direction, own in item["pins"].values())), None)
        if driver is None:
            continue
        start = centres[taken[driver["name"]]]
        users = [("item", item, pin) for item in items for pin, (direction, own) in item["pins"].items()
                 if direction == "input" and own == key]
        users += [("base", index, None) for index, (instance, pin, own) in enumerate(loads) if own == key]

        def place(user):
            kind, ref, pin = user
            return centres[taken[ref["name"]]] if kind == "item" else centres[loads[ref][0]]

        far = [user for user in users if distance(place(user), start) > REACH]
        groups = []
        for user in far:
            for group in groups:
                if distance(place(group[0]), place(user)) <= REACH:
                    group.append(user)
                    break
            else:
                groups.append([user])
        for group in groups:
            if not buffer_types:
                raise FileError(f"net {net} needs a buffer and no spare buffer is free")
            end = centroid([place(user) for user in group])
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            choices = [name for name in spares if name not in taken.values() and masters[name] in buffer_types]
            if not choices:
                raise FileError(f"net {net} needs a buffer and no spare buffer is free")
            spare = min(choices, key=lambda name: (distance(centres[name], middle), name))
            master = masters[spare]
            output = f"{args.name}_{len(new_nets)}"
            new_nets.append(output)
            cell = cells[master]
            item = {"name": f"buffer_{buffers}", "master": master, "register": None,
                    "pins": {"A": ("input", key), cell.outputs[0]: ("output", ("new", output))}}
            buffers += 1
            items.append(item)
            order.append(item)
            taken[item["name"]] = spare
            wanted[item["name"]] = middle
            for kind, ref, pin in group:
                if kind == "item":
                    ref["pins"][pin] = (ref["pins"][pin][0], ("new", output))
                else:
                    loads[ref] = (loads[ref][0], loads[ref][1], ("new", output))

    # A base net that a spare reads from far away gets a spare buffer beside
    # its driver where that driver is smaller than x1 (an xp33 inverter gave
    # 444 ps of slew at SS), or the spare is twice as far. A buffer on a
    # driver of x1 and more would only cost its delay on a path that may be
    # tight.
    tapped = sorted({own[1] for item in items for direction, own in item["pins"].values()
                     if direction == "input" and own[0] == "base"})
    for net in tapped:
        start = base_point(net)
        if start is None:
            continue
        kind = base.driver.get(net, (None,))[0]
        size = re.search(r"x(\d*)p(\d+)_", base.instances[kind][0]) if kind in base.instances else None
        reach = TAP_REACH if size and not size.group(1) else 2 * TAP_REACH
        far = [(item, pin) for item in items for pin, (direction, own) in item["pins"].items()
               if direction == "input" and own == ("base", net)
               and distance(centres[taken[item["name"]]], start) > reach]
        if not far:
            continue
        choices = [name for name in spares if name not in taken.values() and masters[name] in buffer_types]
        if not choices:
            raise FileError(f"net {net} needs a buffer and no spare buffer is free")
        spare = min(choices, key=lambda name: (distance(centres[name], start), name))
        output = f"{args.name}_{len(new_nets)}"
        new_nets.append(output)
        cell = cells[masters[spare]]
        item = {"name": f"buffer_{buffers}", "master": masters[spare], "register": None,
                "pins": {"A": ("input", ("base", net)), cell.outputs[0]: ("output", ("new", output))}}
        buffers += 1
        items.append(item)
        order.append(item)
        taken[item["name"]] = spare
        wanted[item["name"]] = start
        for user, pin in far:
            user["pins"][pin] = (user["pins"][pin][0], ("new", output))

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    # Each new register joins a chain between two flops of its clock leaf, the
    # nearest link of a chain that has no new register yet. Its SE pin takes
    # that flop's scan enable.
    def previous(flop):
        net = base.instances[flop][1].get("SI")
        for _ in range(64):
            kind, pin = base.driver.get(net, (None, None))
            if kind is None or kind == "port":
                return pin
            if kind == "assign":
                net = pin
                continue
            master, pins = base.instances[kind]
            cell = cells[master]
            if cell.register:
                return kind
            inputs = [other for other in pins if cell.directions.get(other) == "input"]
            if len(inputs) != 1:
                return None
            net = pins[inputs[0]]
        return None

    chain_of = {}

    def chain(flop):
        path = []
        current = flop
        while current in base.instances and current not in chain_of:
            path.append(current)
            current = previous(current)
            if current is None or len(path) > 100000:
                return None
        start = chain_of.get(current, current)
        for member in path:
            chain_of[member] = start
        return start

    links = {}
    used_chains = set()
    for item in items:
        if item["register"] is None:
            continue
        spare = taken[item["name"]]
        clock = clocks[item["name"]][0]
        taken_links = {link[0] for link in links.values()}
        candidates = [load for load, pin in base.loads.get(clock, [])
                      if pin == "CLK" and not load.startswith(SPARE_PREFIX) and load not in taken_links
                      and base.instances[load][1].get("SI") and chain(load)]
        if not candidates:
            raise FileError(f"no chained flop on clock net {clock} for {item['register']}")
        fresh = [load for load in candidates if chain(load) not in used_chains]
        after = min(fresh or candidates, key=lambda load: (distance(centres[load], centres[spare]), load))
        if not fresh:
            print(f"note: {item['register']} shares chain {chain(after)} with another new register")
        used_chains.add(chain(after))
        scan_in = base.instances[after][1]["SI"]
        enable = base.instances[after][1].get("SE")
        links[item["name"]] = (after, scan_in, enable)
        item["pins"]["SI"] = ("input", ("base", scan_in))
        item["pins"]["SE"] = ("input", ("base", enable))
        loads.append((after, "SI", item["pins"]["QN"][1]))

    # --------------------------------------------------------------------------
    # Change list
    # --------------------------------------------------------------------------

    lines = [f"# ECO change list {args.name}",
             f"# base {patch['base']}",
             f"# patched netlist {patch['patched']}",
             f"# {len(items)} spares, {len(new_nets)} new nets", ""]

    lines.append("# New nets")
    for net in new_nets:
        lines.append(f"create_net {net}")
    lines.append("")

    for item in order:
        spare = taken[item["name"]]
        x, y = centres[spare]
        role = f"register {item['register']}" if item["register"] else f"cell {item['name']}"
        lines.append(f"# {role}, wanted at ({wanted[item['name']][0]:.2f}, {wanted[item['name']][1]:.2f})")
        lines.append(f"spare {spare} {masters[spare]} {x:.3f} {y:.3f}")
        base_pins = base.instances[spare][1]
        pins = serving(item, spare)
        connections = {pins[pin]: connection for pin, connection in item["pins"].items()}
        if item["register"]:
            clock, peer = clocks[item["name"]]
            connections["CLK"] = ("input", ("base", clock))
            lines.append(f"# clock leaf of base register {peer}, buffer {base.driver[clock][0]} "
                         f"{distance(centres[spare], centres[base.driver[clock][0]]):.1f} um away")
            lines.append(f"# scan chain {chain(links[item['name']][0])}, ahead of {links[item['name']][0]}")
        for pin, (direction, (kind, net)) in sorted(connections.items()):
            if kind == "constant":
                tie = base_pins.get(pin)
                value = "1" if tie and tie in base.driver and cells[base.instances[base.driver[tie][0]][0]].functions.get(base.driver[tie][1]) == "1" else "0"
                if tie and value == net:
                    lines.append(f"# {spare}/{pin} stays on its tie net {tie}")
                    continue
                raise FileError(f"{item['name']}/{pin} needs constant {net} and its spare pin is not tied so")
            if base_pins.get(pin):
                lines.append(f"disconnect {spare} {pin} {base_pins[pin]}")
            lines.append(f"connect {spare} {pin} {net}")
        lines.append("")

    lines.append("# Register and cell inputs")
    for instance, pin, (kind, net) in loads:
        old = base.instances[instance][1].get(pin)
        lines.append(f"disconnect {instance} {pin} {old}")
        lines.append(f"connect {instance} {pin} {net}")
    lines.append("")

    # Registers whose next state the change makes, for the timing reports
    lines.append("# Endpoints")
    endpoints = sorted({instance for target in patch["targets"] for instance in target.get("endpoints", [])})
    endpoints += sorted(taken[item["name"]] for item in items if item["register"])
    for instance in endpoints:
        lines.append(f"endpoint {instance} D")
    lines.append("")

    with open(args.changes, "w") as handle:
        handle.write("\n".join(lines))

    # --------------------------------------------------------------------------
    # Check of the change list
    # --------------------------------------------------------------------------

    # The base with the change list applied must give the patched netlist's
    # next state at every register, macro input and output, on the patterns
    # that the patch was built on.
    result = Design(args.base, cells, {"scan_en": 0})
    apply_changes(result, lines)
    for item in items:
        if item["register"]:
            result.registers.pop(register_name(taken[item["name"]]), None)
            result.registers[item["register"]] = taken[item["name"]]
    patched = Design(patch["patched"], cells, {"scan_en": 0})
    mask = (1 << PATTERNS) - 1
    fill = stable_fill(SEED, PATTERNS)
    after = result.simulate({}, mask, fill)
    expected = patched.simulate({}, mask, fill)
    differ = []
    for name, instance in patched.registers.items():
        if name not in result.registers:
            differ.append(f"register {name} is missing")
        elif after.get(result.instances[result.registers[name]][1].get("D")) != \
                expected.get(patched.instances[instance][1]["D"]):
            differ.append(f"register {name}")
    for instance, (master, pins) in patched.instances.items():
        if instance not in patched.opaque or instance not in result.instances:
            continue
        for pin, net in pins.items():
            if cells[master].directions.get(pin.split("[")[0]) == "input" and \
                    after.get(result.instances[instance][1].get(pin)) != expected.get(net):
                differ.append(f"input {instance}/{pin}")
    for net in patched.outputs:
        if not any(fnmatch.fnmatchcase(net, pattern) for pattern in args.skip_output) \
                and after.get(net) != expected.get(net):
            differ.append(f"output {net}")
    if differ:
        raise FileError(f"the changed base differs from the patched netlist, {len(differ)} differing, "
                        f"such as {', '.join(differ[:5])}")
    print(f"the changed base gives the patched netlist's next state at all {len(patched.registers)} "
          f"registers, macro inputs and outputs on {PATTERNS} random patterns")
    print(f"{len(items)} spares taken, {len(new_nets)} new nets, {len(loads)} register inputs moved")
    for item in order:
        spare = taken[item["name"]]
        print(f"  {item['name']:<32} {masters[spare]:<24} {spare:<36} "
              f"{distance(centres[spare], wanted[item['name']]):7.1f} um from its goal")


if __name__ == "__main__":
    try:
        main()
    except FileError as error:
        print(f"eco_assign: {error}", file=sys.stderr)
        sys.exit(2)
