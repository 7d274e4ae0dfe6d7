#!/usr/bin/env python3
"""Edit list of a functional change made in spare cells and metal alone.

  cone   compares the released netlist with the changed one and writes the logic that differs
  place  takes that logic mapped to the spare kinds, picks spares on the final layout and writes
         the ECO stage's edits

The two synthesized netlists share register, port and macro names but hardly any gate or net
name, so nets are matched by function: every net is simulated on the same random values of the
registers, ports and macro outputs, and a net of the changed netlist whose values equal those of a
released net already exists in the layout. The registers whose next state differs, and any new
register, are the change. Their fan-in is followed back until it meets existing nets, and what
lies between is the logic to build.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# liberty: pin directions and functions, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                pins[bus.group(1) + "[*]"] = (direction.group(1) if direction else "input", None)
            state = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            if name not in cells:
                cells[name] = {"pins": pins, "state": state}
    return cells


def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin][0]
    base = pin.split("[")[0] + "[*]"
    if base in pins:
        return pins[base][0]
    raise SystemExit("spare_patch: no pin %s on %s" % (pin, cell))


def python_function(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z]\w*)\b", r"p['\1']", text).strip()


# gate-level Verilog of one flat module

def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {"input": [], "output": []}
    assigns = []
    for statement in re.split(r";\s*(?=\S)", body):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            declaration = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
            names = [name_of(item) for item in (width.group(3) if width else declaration).split(",")]
            if head in ports:
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for index in range(min(high, low), max(high, low) + 1):
                            ports[head].append("%s[%d]" % (name, index))
                    else:
                        ports[head].append(name)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((name_of(left), name_of(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("spare_patch: cannot read '%s' in %s" % (statement[:80], path))
        cell, instance, connections = match.group(1), name_of(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = name_of(pin.group(2))
        instances[instance] = (cell, pins)
    return {"instances": instances, "ports": ports, "assigns": assigns}


def drivers_and_loads(netlist, cells):
    drivers = {}
    loads = {}
    for instance, (cell, pins) in netlist["instances"].items():
        for pin, net in pins.items():
            if cell in cells and pin_direction(cells, cell, pin) == "output":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    for net in netlist["ports"]["input"]:
        drivers[net] = ("<port>", net)
    for left, right in netlist["assigns"]:
        drivers[left] = ("<assign>", right)
        loads.setdefault(right, []).append(("<assign>", left))
    return drivers, loads


# simulation on random values of the state and the inputs

class Simulation:
    def __init__(self, netlist, cells, seed, fixed=None):
        self.fixed = fixed or {}
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.drivers, self.loads = drivers_and_loads(netlist, cells)
        self.values = {}
        self.compiled = {}

    def random(self, key):
        if key in self.fixed:
            return self.fixed[key]
        return random.Random("%s:%s" % (self.seed, key)).getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.evaluate(current)
            if missing is None:
                stack.pop()
            else:
                stack.extend(missing)
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            self.values[net] = 0
            return None
        if net in ("1'b1", "1'h1"):
            self.values[net] = MASK
            return None
        driver = self.drivers.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        instance, pin = driver
        if instance == "<port>":
            self.values[net] = self.random("port:" + net)
            return None
        if instance == "<assign>":
            if pin not in self.values:
                return [pin]
            self.values[net] = self.values[pin]
            return None
        cell, pins = self.netlist["instances"][instance]
        library = self.cells.get(cell)
        function = library["pins"].get(pin, (None, None))[1] if library else None
        if library is None or library["state"] or function is None:
            if library and library["state"] and pin.startswith("QN"):
                self.values[net] = MASK ^ self.random("state:" + instance)
            elif library and library["state"] and pin.startswith("Q"):
                self.values[net] = self.random("state:" + instance)
            elif function in ("0", "1'b0"):
                self.values[net] = 0
            elif function in ("1", "1'b1"):
                self.values[net] = MASK
            else:
                self.values[net] = self.random("output:%s/%s" % (instance, pin))
            return None
        inputs = {name: pins.get(name) for name in re.findall(r"\b([A-Za-z]\w*)\b", function)}
        missing = [source for source in inputs.values() if source is not None and source not in self.values]
        if missing:
            return missing
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_function(function), key[0], "eval")
        values = {name: (self.values[source] if source is not None else 0) for name, source in inputs.items()}
        self.values[net] = eval(self.compiled[key], {}, {"p": values}) & MASK
        return None


def sinks(netlist, cells):
    """Inputs of registers, clock gates and macros, and output ports, by name."""
    found = {}
    for instance, (cell, pins) in netlist["instances"].items():
        library = cells.get(cell)
        if library is not None and not library["state"]:
            continue
        for pin, net in pins.items():
            if library is None or pin_direction(cells, cell, pin) != "output":
                found["%s/%s" % (instance, pin)] = net
    for port in netlist["ports"]["output"]:
        found["<port>/" + port] = port
    return found


def is_register(cells, cell):
    return cell in cells and cells[cell]["state"] and any(pin.startswith("Q") for pin in cells[cell]["pins"])


def cone(arguments):
    cells = read_liberty(arguments.liberty)
    old = read_netlist(arguments.old, cells)
    new = read_netlist(arguments.new, cells)
    old_simulation = Simulation(old, cells, arguments.seed)
    new_simulation = Simulation(new, cells, arguments.seed)

    old_sinks = sinks(old, cells)
    new_sinks = sinks(new, cells)
    removed = sorted(set(old_sinks) - set(new_sinks))
    if removed:
        raise SystemExit("spare_patch: the changed netlist lacks %s" % ", ".join(removed[:5]))

    # every released net by its values, the constants aside
    known = {}
    for net in list(old_simulation.drivers):
        value = old_simulation.value(net)
        if value not in (0, MASK):
            known.setdefault(value, []).append(net)

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key in old_sinks and new_simulation.value(net) == old_simulation.value(old_sinks[key]):
            continue
        changed.append(key)
    if not changed:
        raise SystemExit("spare_patch: the two netlists do not differ")
    new_registers = sorted({key.split("/")[0] for key in changed if key not in old_sinks})
    for key in changed:
        instance = key.split("/")[0]
        if instance == "<port>" or not is_register(cells, new["instances"][instance][0]):
            raise SystemExit("spare_patch: %s changed, and only register inputs can change in metal" % key)

    # A changed input that reads a new register is taken apart on it: with the register at its
    # reset value (0) the input must follow the released logic, which stays as it is, and the
    # logic to build is the input with the register at 1 (the extension). The two are joined by
    # one gate on the register's QN, chosen from how the two relate on the simulated values.
    selected = {}
    for register in new_registers:
        selected[register] = (Simulation(new, cells, arguments.seed, {"state:" + register: 0}),
                              Simulation(new, cells, arguments.seed, {"state:" + register: MASK}))
    joins = {}
    traced = {}
    for key in changed:
        instance, pin = key.split("/")
        if pin == "CLK":
            continue
        net = new_sinks[key]
        simulation = new_simulation
        for register, (at_zero, at_one) in selected.items():
            if at_zero.value(net) == at_one.value(net):
                continue
            if key not in old_sinks or at_zero.value(net) != old_simulation.value(old_sinks[key]):
                raise SystemExit("spare_patch: %s with %s at 0 differs from the released logic" % (key, register))
            base, extension = at_zero.value(net), at_one.value(net)
            if extension & ~base & MASK == 0:
                form = "and"
            elif base & ~extension & MASK == 0:
                form = "or"
            else:
                form = "select"
            joins[key] = {"register": register, "form": form, "extension": net}
            simulation = at_one
            break
        traced[key] = (net, simulation)

    # back from each changed input, or extension, to nets that exist or to new registers' outputs
    gates = {}
    inputs = {}
    outputs = {}
    for key, (start, simulation) in traced.items():
        outputs[key] = start
        stack = [start]
        while stack:
            net = stack.pop()
            if net in inputs or net in gates:
                continue
            value = simulation.value(net)
            driver = simulation.drivers.get(net)
            if driver and driver[0] in new_registers:
                if value in (0, MASK):
                    inputs[net] = {"constant": 1 if value == MASK else 0}
                else:
                    inputs[net] = {"register": driver[0], "pin": driver[1]}
                continue
            if value in known:
                inputs[net] = {"existing": sorted(known[value])}
                continue
            # a constant is taken only where it comes from the new register held at 1; a net that
            # is constant on every random value anyway may be a rare term, which simulation
            # cannot tell from a constant
            if value in (0, MASK):
                if new_simulation.value(net) in (0, MASK):
                    raise SystemExit("spare_patch: %s is %d on every simulated value; a constant that "
                                     "the new register does not make is refused" % (net, value & 1))
                inputs[net] = {"constant": 1 if value == MASK else 0}
                continue
            if driver is None or driver[0] in ("<port>", "<assign>"):
                raise SystemExit("spare_patch: %s of the changed logic has no released equal" % net)
            cell, pins = new["instances"][driver[0]]
            if cell not in cells or cells[cell]["state"]:
                raise SystemExit("spare_patch: %s comes from %s, which is not in the released netlist" % (net, driver[0]))
            function = cells[cell]["pins"][driver[1]][1]
            gates[net] = (cell, function, {name: pins[name] for name in re.findall(r"\b([A-Za-z]\w*)\b", function)})
            stack.extend(gates[net][2].values())

    clocks = {}
    for register in new_registers:
        clock_net = new["instances"][register][1]["CLK"]
        driver = new_simulation.drivers[clock_net]
        clocks[register] = {"net": clock_net, "driver": list(driver),
                            "cell": new["instances"][register][0]}

    # the logic as a module of assignments, for the spare mapping
    names = {}
    def port(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]
    built = sorted(set(outputs.values()) - set(inputs))
    live = sorted(net for net, entry in inputs.items() if "constant" not in entry)
    lines = ["module patch (%s);" % ", ".join([port(net) for net in live] + [port(net) for net in built])]
    for net in live:
        lines.append("  input %s;" % port(net))
    for net, entry in sorted(inputs.items()):
        if "constant" in entry:
            lines.append("  wire %s = 1'b%d;" % (port(net), entry["constant"]))
    for net in built:
        lines.append("  output %s;" % port(net))
    for net in sorted(gates):
        if net not in outputs.values():
            lines.append("  wire %s;" % port(net))
    for net, (cell, function, pins) in sorted(gates.items()):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda match: port(pins[match.group(1)]), expression)
        lines.append("  assign %s = %s;" % (port(net), expression))
    for net in sorted(set(outputs.values())):
        if net in inputs:
            lines.append("  // %s is an existing net" % port(net))
    lines.append("endmodule")
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    spare_masters = arguments.spare_cells
    with open(os.path.join(arguments.work, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(sorted(cell for cell in cells if cell not in spare_masters)) + "\n")

    record = {"changed": changed, "new_registers": new_registers, "clocks": clocks, "joins": joins,
              "inputs": inputs, "outputs": outputs, "names": names,
              "gates": {net: gate[0] for net, gate in gates.items()}}
    with open(os.path.join(arguments.work, "cone.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print("spare patch: %d register inputs changed, %d new registers (%s), %d gates between %d existing nets "
          "and the changed inputs" % (len(changed), len(new_registers), ", ".join(new_registers), len(gates),
                                      sum(1 for entry in inputs.values() if "existing" in entry)))
    for key in changed:
        join = joins.get(key)
        print("spare patch: changed %s%s" % (key, " (%s of the released logic and the extension on %s)"
                                             % (join["form"], join["register"]) if join else ""))


# the gate that joins the released logic and the extension, for each form, with its pins
JOINS = {
    "and": ("OA21x2_ASAP7_75t_R", {"A1": "select", "A2": "extension", "B": "base"}, False),
    "or": ("AO21x1_ASAP7_75t_R", {"A1": "register", "A2": "extension", "B": "base"}, True),
    "select": ("AO22x1_ASAP7_75t_R", {"A1": "register", "A2": "extension", "B1": "select", "B2": "base"}, True),
}


# layout: places of instances and spares

def read_def(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)), int(place.group(2)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def config_value(path, name):
    with open(path) as handle:
        match = re.search(r"^export\s+%s\s*=\s*(.*)$" % name, handle.read(), re.M)
    if not match:
        raise SystemExit("spare_patch: %s has no %s" % (path, name))
    return match.group(1).strip()


def demand(record, mapped, cells):
    """Spares of each kind that the change takes: the mapped gates, the joins and their inverters."""
    kinds = {}
    for cell, _ in mapped["instances"].values():
        kinds[cell] = kinds.get(cell, 0) + 1
    for join in record["joins"].values():
        cell, _, inverted = JOINS[join["form"]]
        kinds[cell] = kinds.get(cell, 0) + 1
        if inverted:
            kinds["INVx1_ASAP7_75t_R"] = kinds.get("INVx1_ASAP7_75t_R", 0) + 1
    return kinds


def free_spares(layout, cells):
    free = {}
    for instance, (cell, pins) in layout["instances"].items():
        if not re.match(r"spare_\d+_\d+$", instance):
            continue
        tie = "%s_tie_net" % instance.rsplit("_", 1)[0]
        inputs_tied = all(net == tie for pin, net in pins.items() if pin_direction(cells, cell, pin) == "input")
        outputs_open = not any(pin_direction(cells, cell, pin) == "output" for pin in pins)
        if inputs_tied and outputs_open:
            free.setdefault(cell, []).append(instance)
    return free


def budget(arguments):
    """Exit 3, naming the kind to leave out, where the mapping takes more spares of a kind than lie
    within reach of the registers that the change feeds."""
    cells = read_liberty(arguments.liberty)
    with open(os.path.join(arguments.work, "cone.json")) as handle:
        record = json.load(handle)
    mapped = read_netlist(arguments.mapped, cells)
    layout = read_netlist(arguments.layout, cells)
    places, units = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    reach = float(config_value(arguments.config, "SPARE_REACH"))

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    anchors = [centre(key.split("/")[0]) for key in record["joins"]]
    free = free_spares(layout, cells)
    short = []
    for kind, count in sorted(demand(record, mapped, cells).items()):
        near = [instance for instance in free.get(kind, [])
                if any(abs(centre(instance)[0] - a[0]) + abs(centre(instance)[1] - a[1]) <= reach for a in anchors)]
        print("spare budget: %s takes %d of the %d free within %.0f um" % (kind, count, len(near), reach),
              file=sys.stderr)
        if count > len(near):
            short.append((count - len(near), kind))
    if short:
        print(max(short)[1])
        sys.exit(3)


def place(arguments):
    cells = read_liberty(arguments.liberty)
    with open(os.path.join(arguments.work, "cone.json")) as handle:
        record = json.load(handle)
    mapped = read_netlist(arguments.mapped, cells)
    layout = read_netlist(arguments.layout, cells)
    layout_drivers, layout_loads = drivers_and_loads(layout, cells)
    places, units = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    reach = float(config_value(arguments.config, "SPARE_REACH"))
    spare_masters = config_value(arguments.config, "SPARE_CELLS").split()

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def net_points(net):
        points = []
        for instance, _ in layout_loads.get(net, []) + ([layout_drivers[net]] if net in layout_drivers else []):
            if instance in places:
                points.append(centre(instance))
        return points

    # released nets as the layout names them: the same net where its driver kept its name
    old = read_netlist(arguments.old, cells)
    old_drivers, old_loads = drivers_and_loads(old, cells)
    def in_layout(candidates):
        for net in candidates:
            driver = old_drivers.get(net)
            if driver and layout_drivers.get(net) == driver:
                return net
        for net in candidates:
            for instance, pin in old_loads.get(net, []):
                cell = layout["instances"].get(instance, (None, {}))
                if is_register(cells, cell[0]) and pin in cell[1]:
                    return cell[1][pin]
        raise SystemExit("spare_patch: none of %s is in the layout" % ", ".join(candidates[:4]))

    free = free_spares(layout, cells)

    edits = []
    report = []
    names = record["names"]
    net_of_port = {port: net for net, port in names.items()}

    # patch nets: existing ones by their layout names, new ones named after the change
    layout_net = {}
    for net, entry in record["inputs"].items():
        if "existing" in entry:
            layout_net[names[net]] = in_layout(entry["existing"])
    counter = 0
    def new_net():
        nonlocal counter
        counter += 1
        return "eco_%s_%d" % (arguments.change, counter)

    # the new register on a spare flip-flop at the middle of the clock gate's flip-flops
    taken = set()
    spare_of = {}
    for register in record["new_registers"]:
        clock = record["clocks"][register]
        gate = clock["driver"][0]
        siblings = [instance for instance, (cell, pins) in old["instances"].items()
                    if pins.get("CLK") in [net for net, driver in old_drivers.items() if driver[0] == gate]
                    and is_register(cells, cell)]
        leaves = {}
        for instance in siblings:
            if instance in layout["instances"]:
                leaves.setdefault(layout["instances"][instance][1]["CLK"], []).append(instance)
        if not leaves:
            raise SystemExit("spare_patch: no layout leaf of %s" % gate)
        master = record["clocks"][register]["cell"]
        kinds = [cell for cell in free if cell.startswith("SDFH")]
        if not kinds:
            raise SystemExit("spare_patch: no free spare flip-flop")
        points = [centre(instance) for members in leaves.values() for instance in members]
        middle = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        spare = min((instance for kind in kinds for instance in free[kind] if instance not in taken),
                    key=lambda instance: distance(centre(instance), middle))
        taken.add(spare)
        spare_of[register] = spare
        leaf = min(leaves, key=lambda net: min(distance(centre(spare), centre(member)) for member in leaves[net]))
        edits.append("# %s (%s) on %s, clocked by %s below %s" % (register, master, spare, leaf, gate))
        edits.append("connect %s CLK %s" % (spare, leaf))
        report.append(("clock", spare, leaf, min(distance(centre(spare), p) for p in net_points(leaf))))

        # scan: cut one link between two flip-flops of the leaf
        links = []
        for instance in leaves[leaf]:
            pins = layout["instances"][instance][1]
            source = layout_drivers.get(pins.get("SI"))
            if source and source[0] in leaves[leaf]:
                links.append((distance(centre(spare), centre(instance)), instance, source[0]))
        if not links:
            raise SystemExit("spare_patch: no scan link between two flip-flops of %s" % leaf)
        _, after, before = min(links)
        link_net = layout["instances"][after][1]["SI"]
        scan_net = new_net()
        edits.append("# scan: %s -> %s -> %s" % (before, spare, after))
        edits.append("connect %s SI %s" % (spare, link_net))
        edits.append("connect %s SE %s" % (spare, layout["instances"][after][1]["SE"]))
        edits.append("connect %s QN %s" % (spare, scan_net))
        edits.append("connect %s SI %s" % (after, scan_net))
        for net, entry in record["inputs"].items():
            if entry.get("register") == register:
                if entry["pin"] != "QN":
                    raise SystemExit("spare_patch: %s is read from %s, and the spare has only QN" % (register, entry["pin"]))
                layout_net[names[net]] = scan_net

    gates = sorted(mapped["instances"].items())
    for cell, pins in [gate for _, gate in gates]:
        if cell not in spare_masters:
            raise SystemExit("spare_patch: the mapping used %s, which is not a spare kind" % cell)
    mapped_drivers, mapped_loads = drivers_and_loads(mapped, cells)
    for left, right in mapped["assigns"]:
        if right in layout_net:
            layout_net[left] = layout_net[right]

    def farthest_join(spare, nets):
        return max([min(distance(centre(spare), p) for p in net_points(net)) for net in nets] or [0.0])

    # the join of each changed register, on the spare of its kind nearest to the released next
    # state's net and to the register
    joiners = {}
    anchors = {}
    for key, join in sorted(record["joins"].items()):
        instance, pin = key.split("/")
        cell = JOINS[join["form"]][0]
        base = layout["instances"][instance][1][pin]
        options = [spare for spare in free.get(cell, []) if spare not in taken]
        if not options:
            raise SystemExit("spare_patch: no free %s left" % cell)
        joiner = min(options, key=lambda spare: max(farthest_join(spare, [base]), distance(centre(spare), centre(instance))))
        taken.add(joiner)
        joiners[key] = joiner
        anchors[names[join["extension"]]] = [centre(joiner)]
    for key, net in record["outputs"].items():
        if key not in record["joins"]:
            instance = key.split("/")[0]
            anchors.setdefault(names[net], []).append(centre(spare_of.get(instance, instance)))

    # the gates, the most tied first: each on the free spare of its kind that is nearest to the
    # existing nets that it joins, within the reach, and then to the gates and registers on its new
    # nets, so that the new wire is short
    def joined(pins):
        return [layout_net[net] for net in pins.values() if net in layout_net and not layout_net[net].startswith("eco_")]

    def neighbours(name):
        cell, pins = mapped["instances"][name]
        points = []
        for pin, net in pins.items():
            if pin_direction(cells, cell, pin) == "output":
                points += anchors.get(net, [])
                points += [placed[load] for load, _ in mapped_loads.get(net, []) if load in placed]
            else:
                driver = mapped_drivers.get(net)
                if driver and driver[0] in placed:
                    points.append(placed[driver[0]])
        return points

    placed = {}
    remaining = [name for name, _ in gates]
    while remaining:
        name = max(remaining, key=lambda name: (len(joined(mapped["instances"][name][1])), len(neighbours(name)), name))
        cell, pins = mapped["instances"][name]
        nets = joined(pins)
        points = neighbours(name)
        options = [instance for instance in free.get(cell, []) if instance not in taken]
        if not options:
            raise SystemExit("spare_patch: no free %s left" % cell)
        spare = min(options, key=lambda instance: (farthest_join(instance, nets) > reach, farthest_join(instance, nets)
                                                   + sum(distance(centre(instance), p) for p in points)))
        taken.add(spare)
        placed[name] = centre(spare)
        spare_of[name] = spare
        remaining.remove(name)

    for name, (cell, pins) in gates:
        spare = spare_of[name]
        edits.append("# %s as %s" % (name, cell))
        for pin, net in sorted(pins.items()):
            if net not in layout_net:
                layout_net[net] = new_net()
            edits.append("connect %s %s %s" % (spare, pin, layout_net[net]))
            if not layout_net[net].startswith("eco_"):
                report.append(("input", spare, layout_net[net], farthest_join(spare, [layout_net[net]])))

    # the released logic and the extension joined on the new register
    for key, join in sorted(record["joins"].items()):
        instance, pin = key.split("/")
        cell, roles, inverted = JOINS[join["form"]]
        joiner = joiners[key]
        select = next(line.split()[3] for line in edits if line.startswith("connect %s QN" % spare_of[join["register"]]))
        nets = {"select": select, "extension": layout_net[names[join["extension"]]],
                "base": layout["instances"][instance][1][pin]}
        if inverted:
            options = [spare for spare in free.get("INVx1_ASAP7_75t_R", []) if spare not in taken]
            inverter = min(options, key=lambda spare: distance(centre(spare), centre(joiner)))
            taken.add(inverter)
            spare_of["inverter:" + key] = inverter
            nets["register"] = new_net()
            edits.append("# %s from its QN" % join["register"])
            edits.append("connect %s A %s" % (inverter, select))
            edits.append("connect %s Y %s" % (inverter, nets["register"]))
        spare_of["join:" + key] = joiner
        output = new_net()
        edits.append("# %s: the released next state %s the extension on %s" % (instance, join["form"], join["register"]))
        for join_pin, role in sorted(roles.items()):
            edits.append("connect %s %s %s" % (joiner, join_pin, nets[role]))
        edits.append("connect %s Y %s" % (joiner, output))
        report.append(("input", joiner, nets["base"], farthest_join(joiner, [nets["base"]])))
        edits.append("# next state of %s" % instance)
        edits.append("connect %s %s %s" % (instance, pin, output))

    # the other changed register inputs move to the new logic
    for key, net in sorted(record["outputs"].items()):
        if key in record["joins"]:
            continue
        instance, pin = key.split("/")
        target = spare_of.get(instance, instance)
        port_name = names[net]
        if port_name not in layout_net:
            raise SystemExit("spare_patch: %s has no source in the mapping" % port_name)
        edits.append("# next state of %s" % instance)
        edits.append("connect %s %s %s" % (target, pin, layout_net[port_name]))
        points = [p for p in net_points(layout_net[port_name])] if not layout_net[port_name].startswith("eco_") else []
        if points:
            report.append(("input", target, layout_net[port_name], min(distance(centre(target), p) for p in points)))

    # the new nets' spans, from their pins' places, as a figure beside the joins
    members = {}
    for line in edits:
        words = line.split()
        if words[:1] == ["connect"] and words[3].startswith("eco_"):
            members.setdefault(words[3], []).append(centre(words[1]))
    for net, points in sorted(members.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        span = max(distance(first, second) for first in points for second in points)
        print("spare patch: new net %s spans %.1f um over %d pins" % (net, span, len(points)))

    farthest = max(entry[3] for entry in report) if report else 0.0
    with open(arguments.def_file, "rb") as handle:
        checksum = hashlib.sha256(handle.read()).hexdigest()
    with open(arguments.out, "w") as handle:
        handle.write("# generated by scripts/spare_patch.py (make eco-patch) from the released and the changed netlist\n")
        handle.write("# final layout %s\n" % checksum)
        handle.write("# spares %s\n" % " ".join(sorted(set(spare_of.values()))))
        handle.write("\n".join(edits) + "\n")
    for kind, spare, net, length in report:
        print("spare patch: %s %s joins %s at %.1f um" % (kind, spare, net, length))
    print("spare patch: %d spares, %d edits, farthest join %.1f um against a reach of %.0f um"
          % (len(set(spare_of.values())), sum(1 for line in edits if not line.startswith("#")), farthest, reach))
    if farthest > reach:
        raise SystemExit("spare_patch: a spare stands %.1f um from a net that it joins, over the reach" % farthest)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cone", "budget", "place"])
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", help="changed synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spare-cells", nargs="+", default=[])
    parser.add_argument("--mapped", help="the gates in spare kinds")
    parser.add_argument("--layout", help="final layout's netlist")
    parser.add_argument("--def", dest="def_file", help="final layout's DEF")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--config", help="the level's flow settings")
    parser.add_argument("--change", default="change")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.step == "cone":
        cone(arguments)
    elif arguments.step == "budget":
        budget(arguments)
    else:
        place(arguments)


if __name__ == "__main__":
    main()
