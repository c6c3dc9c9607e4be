#!/usr/bin/env python3
# Power breakdown by unit and kind

import argparse
import bisect
import collections
import json
import math
import os
import re
import sys
import textwrap

DESCRIPTION = """\
Break the sign-off power report of one run down by unit and by kind, and
list the largest register banks and the clock gates.

Every leaf instance of power/instances.tsv is given a unit and a kind.

Units are taken from the hierarchical instance name: its first component
with the generate index removed (g_acc[3] counts as g_acc), u_rst_* as the
reset synchronizers and spare_* as the spare cells.  Every cell on the clock
tree counts as the unit "clock tree".  A cell with a flat name (synthesized
logic, repair buffers, scan and port buffers) is assigned through the routed
netlist: it takes the unit that occurs most often among the cells that share
a net with it, first among the named cells, then, round by round, among the
cells assigned before.  Clock nets and nets with more than 64 pins do not
vote.  A cell that no round reaches (fill cells, for one) is reported as
"unassigned".

Kinds are:
  register clock pins  the clock pin rate of every flip-flop times the
                       Liberty internal energy of its clock pin with the
                       data steady (D equal to Q, scan off, reset released),
                       weighted by the static probability of Q and read at
                       the clock slew of report.json
  register data        the rest of each flip-flop's power
  clock tree           buffers and inverters on the nets from the clk and
                       hclk ports down to the register and macro clock pins,
                       the clock gates excluded
  clock gates          integrated clock gating cells
  macros               the SRAM macros (RM_IHPSG13_*)
  logic                every other cell
Tie, fill, decap and antenna cells are counted in logic unless their sum
reaches 0.005 mW, in which case they get a column of their own.

A register is gated when a clock gate lies on its clock path.  The enable
duty of a gate is the static probability of its enable pin in the activity
file.

The script stops with an error when an input file, a column, a figure or
an activity entry is missing, when a line can't be parsed, when the netlist
and the power table list different instances, or when the table total
differs from power_mw of report.json by more than 0.1%.
"""

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["register clock pins", "register data", "clock tree", "clock gates", "macros", "logic"]
PHYSICAL = "ties and fill"
CLOCK_PORTS = ["clk", "hclk"]
CLOCK_TREE = "clock tree"
UNASSIGNED = "unassigned"
VOTE_NET_LIMIT = 64
TOLERANCE = 0.001
PHYSICAL_LIMIT_MW = 0.005
BANK_ROWS = 20


class InputError(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing or empty input file: {path}")
    return path


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise InputError(f"{path}: can't parse Liberty near '{name} {tokens[position]}'")
        return node

    if tokens[:2] != ["library", "("]:
        raise InputError(f"{path}: not a Liberty library")
    position = tokens.index("{") + 1
    return group("library", [])


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_energy(table, templates, slew):
    values = numbers(" ".join(table["attrs"]["values"]))
    if len(values) == 1:
        return values[0]
    index = table["attrs"].get("index_1") or templates.get(table["args"][0], {}).get("index_1")
    if not index:
        raise InputError(f"no index_1 for power table {table['args']}")
    index = numbers(" ".join(index))
    if len(index) != len(values):
        raise InputError(f"power table {table['args']} is not one-dimensional")
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (slew - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


class Cell:
    def __init__(self, node):
        self.name = node["args"][0]
        self.pins = {}
        self.clock_pin = None
        self.gate_clock = self.gate_enable = self.gate_out = None
        self.is_gate = "clock_gating_integrated_cell" in node["attrs"]
        self.node = node
        for pin in (group for group in node["groups"] if group["kind"] == "pin"):
            for name in pin["args"]:
                self.pins[name] = pin
                if pin["attrs"].get("clock_gate_clock_pin") == "true":
                    self.gate_clock = name
                if pin["attrs"].get("clock_gate_enable_pin") == "true":
                    self.gate_enable = name
                if pin["attrs"].get("clock_gate_out_pin") == "true":
                    self.gate_out = name
        for ff in (group for group in node["groups"] if group["kind"] == "ff"):
            self.clock_pin = ff["attrs"]["clocked_on"].strip("()! ")
        self.inputs = [name for name, pin in self.pins.items() if pin["attrs"].get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin["attrs"].get("direction") == "output"]
        functions = [re.sub(r"[\s()]", "", self.pins[name]["attrs"].get("function", "")) for name in self.outputs]
        self.is_buffer = (len(self.inputs) == 1 and len(self.outputs) == 1
                          and functions[0] in (self.inputs[0], "!" + self.inputs[0]))
        self.is_physical = not self.outputs or functions[0] in ("0", "1", "1'b0", "1'b1")

    def clock_energy(self, templates, slew, q_high):
        # Take only the data-steady states in functional mode: D equal to Q,
        # scan enable low and asynchronous controls released.
        energy = {True: [], False: []}
        for power in (group for group in self.pins[self.clock_pin]["groups"] if group["kind"] == "internal_power"):
            literals = {}
            for literal in power["attrs"].get("when", "").strip("()").split("*"):
                literal = literal.strip()
                if literal:
                    literals[literal.lstrip("!")] = not literal.startswith("!")
            if "D" not in literals or literals.get("Q") != literals["D"]:
                continue
            if any(literals.get(name) for name in ("SCE", "SE", "TE")):
                continue
            if any(literals.get(name) is False for name in literals if name.endswith("_B")):
                continue
            tables = [group for group in power["groups"] if group["kind"] in ("rise_power", "fall_power")]
            if len(tables) != 2:
                continue
            energy[literals["Q"]].append(sum(table_energy(table, templates, slew) for table in tables))
        if not energy[True] or not energy[False]:
            raise InputError(f"no data-steady clock pin energy for {self.name} in the Liberty file")
        high = sum(energy[True]) / len(energy[True])
        low = sum(energy[False]) / len(energy[False])
        return q_high * high + (1.0 - q_high) * low


def read_cells(path):
    progress(f"reading {path}")
    library = parse_liberty(path)
    templates = {group["args"][0]: group["attrs"] for group in library["groups"]
                 if group["kind"] in ("power_lut_template", "lu_table_template")}
    cells = {group["args"][0]: Cell(group) for group in library["groups"] if group["kind"] == "cell"}
    return cells, templates


# Sign-off outputs

def read_figures(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: can't read figures ({error})")
    for name in ("power_mw", "clock_slew_ps", "clock_power_mw", "sequential_power_mw",
                 "macro_power_mw", "combinational_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: figure {name} is missing")
    return figures


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    progress(f"reading {path}")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for name in ["instance", "cell"] + COLUMNS:
            if name not in header:
                raise InputError(f"{path}: column {name} is missing")
        columns = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or not line.endswith("\n"):
                    raise ValueError("wrong number of fields")
                values = [float(fields[column]) for column in columns]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("value is not finite")
            except ValueError as error:
                raise InputError(f"{path}:{number}: can't parse line ({error}): {line.strip()[:100]}")
            instances[fields[header.index("instance")]] = (fields[header.index("cell")], values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"reading {path}")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError("unknown form")
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError as error:
                raise InputError(f"{path}:{number}: can't parse line ({error}): {line[:100]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    for port in CLOCK_PORTS:
        if port not in activity:
            raise InputError(f"{path}: no activity for clock port {port}")
    return activity


NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(folder):
    path = need_file(os.path.join(folder, "layout", "final.v"))
    progress(f"reading {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if "endmodule" not in text:
        raise InputError(f"{path}: no endmodule, the netlist is cut short")
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: can't parse statement: {statement[:100]}")
        pins = {}
        for pin, nets in CONNECTION.findall(match.group(3)):
            pins[pin] = [plain(net) for net in NET_TOKEN.findall(nets)]
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# Classification

def name_unit(name):
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return None
    unit = re.sub(r"\[\d+\]$", "[*]", name.split(".", 1)[0])
    if unit.startswith("u_rst_"):
        return "reset synchronizers"
    return unit


def bank_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def trace_clocks(netlist, cells, loads):
    tree, gates, sinks = set(), {}, {}
    queue = [(port, None, port) for port in CLOCK_PORTS]
    seen = set()
    while queue:
        net, gate, root = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            cell = cells.get(netlist[instance][0])
            if cell is None:
                sinks[instance] = (gate, root)
            elif cell.is_gate and pin == cell.gate_clock:
                gates[instance] = root
                for out in netlist[instance][1].get(cell.gate_out, ()):
                    queue.append((out, instance, root))
            elif cell.is_buffer and pin == cell.inputs[0]:
                tree.add(instance)
                for out in netlist[instance][1].get(cell.outputs[0], ()):
                    queue.append((out, gate, root))
            elif pin == cell.clock_pin:
                sinks[instance] = (gate, root)
    return tree, gates, sinks, seen


def assign_units(netlist, units, clock_nets):
    members = collections.defaultdict(list)
    for instance, (_, pins) in netlist.items():
        for nets in pins.values():
            for net in nets:
                members[net].append(instance)
    neighbours = collections.defaultdict(list)
    for net, group in members.items():
        if net in clock_nets or len(group) > VOTE_NET_LIMIT:
            continue
        for instance in group:
            if units.get(instance) is None:
                neighbours[instance].extend(other for other in group if other != instance)
    rounds = 0
    pending = [instance for instance in netlist if units.get(instance) is None]
    while pending:
        votes = {}
        for instance in pending:
            count = collections.Counter(units[other] for other in neighbours[instance] if units.get(other))
            if count:
                votes[instance] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
        if not votes:
            break
        units.update(votes)
        rounds += 1
        pending = [instance for instance in pending if instance not in votes]
    return rounds, len(pending)


# Tables

def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    if widths:
        lines.insert(2, "   :widths: " + " ".join(str(width) for width in widths))
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="sign-off output folder of one design")
    parser.add_argument("--out", metavar="FILE", help="write the RST table here instead of standard output")
    parser.add_argument("--label", metavar="TEXT", help="name of the run, shown in the title")
    arguments = parser.parse_args()
    folder = arguments.folder
    if not os.path.isdir(folder):
        raise InputError(f"no sign-off folder {folder}")

    figures = read_figures(folder)
    power = read_instances(folder)
    activity = read_activity(folder)
    netlist = read_netlist(folder)
    cells, templates = read_cells(LIBERTY)

    # Match the netlist against the power table
    missing = [name for name in netlist if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power figure, {missing[0]} first")
    for name, (cell, _) in power.items():
        if name in netlist:
            if netlist[name][0] != cell:
                raise InputError(f"{name} is {netlist[name][0]} in the netlist but {cell} in the power table")
        elif cell not in cells or not cells[cell].is_physical:
            raise InputError(f"{name} ({cell}) is in the power table but not in the netlist")
    unknown = sorted({cell for cell, _ in power.values() if cell not in cells and not cell.startswith("RM_IHPSG13_")})
    if unknown:
        raise InputError(f"cells neither in the Liberty file nor macros: {', '.join(unknown)}")

    # Trace the clock nets
    loads = collections.defaultdict(list)
    for instance, (cell, pins) in netlist.items():
        library_cell = cells.get(cell)
        for pin, nets in pins.items():
            if library_cell is None or pin not in library_cell.outputs:
                for net in nets:
                    loads[net].append((instance, pin))
    tree, gates, sinks, clock_nets = trace_clocks(netlist, cells, loads)
    progress(f"clock tree: {len(tree)} buffers and inverters, {len(gates)} clock gates, {len(sinks)} clock sinks")

    # Classify every instance
    slew = figures["clock_slew_ps"] * 1e-3
    kinds, registers = {}, {}
    for name, (cell, values) in power.items():
        library_cell = cells.get(cell)
        total = values[3]
        if library_cell is None:
            kinds[name] = {"macros": total}
        elif library_cell.is_gate:
            kinds[name] = {"clock gates": total}
        elif library_cell.clock_pin:
            clock = activity.get(f"{name}.{library_cell.clock_pin}")
            q_state = activity.get(f"{name}.Q")
            if clock is None or q_state is None:
                raise InputError(f"no activity for the clock pin or Q of register {name}")
            if name not in sinks:
                raise InputError(f"register {name} is not reached from a clock port")
            energy = library_cell.clock_energy(templates, slew, q_state[1]) * 1e-12
            pin_power = clock[0] / 2.0 * energy
            kinds[name] = {"register clock pins": pin_power, "register data": total - pin_power}
            registers[name] = (pin_power, total, sinks[name][0])
        elif name in tree:
            kinds[name] = {"clock tree": total}
        elif library_cell.is_physical:
            kinds[name] = {PHYSICAL: total}
        else:
            kinds[name] = {"logic": total}
    if not registers:
        raise InputError("no registers found")
    over = sum(1 for pin_power, total, _ in registers.values() if pin_power > total)
    progress(f"registers: {len(registers)}, {over} with a clock pin estimate above their total")

    # Assign units
    units = {}
    for name in netlist:
        units[name] = CLOCK_TREE if name in tree else name_unit(name)
    rounds, left = assign_units(netlist, units, clock_nets)
    progress(f"units assigned through the netlist in {rounds} rounds, {left} cells left")
    for name in power:
        if units.get(name) is None:
            units[name] = UNASSIGNED

    # Sum by unit and kind
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, parts in kinds.items():
        for kind, value in parts.items():
            table[units[name]][kind] += value
    physical = sum(row[PHYSICAL] for row in table.values())
    columns = list(KINDS)
    if physical * 1e3 >= PHYSICAL_LIMIT_MW:
        columns.append(PHYSICAL)
    else:
        for row in table.values():
            row["logic"] += row.pop(PHYSICAL, 0.0)
    totals = {unit: sum(row.values()) for unit, row in table.items()}
    grand = sum(totals.values())
    expected = figures["power_mw"] * 1e-3
    if abs(grand - expected) > TOLERANCE * expected:
        raise InputError(f"table total {grand * 1e3:.3f} mW differs from power_mw {expected * 1e3:.3f} mW "
                         f"by more than {TOLERANCE:.1%}")

    # Write the tables
    title = "Power by unit and kind" + (f": {arguments.label}" if arguments.label else "")
    lines = [title, "=" * len(title), ""]
    summary = (f"Generated by ``scripts/power_breakdown.py`` from the sign-off folder "
               f"``{os.path.normpath(folder)}``. Power is in mW at the typical corner on the "
               f"workload of the testbench. The table total is {grand * 1e3:.3f} mW and "
               f"report.json gives {expected * 1e3:.3f} mW.")
    if PHYSICAL not in columns:
        summary += (f" Tie, fill, decap and antenna cells draw {physical * 1e3:.4f} mW together "
                    f"and are counted in logic.")
    lines += textwrap.wrap(summary, 76) + [""]

    lines += ["By unit", "-------", ""]
    order = sorted(table, key=lambda unit: (unit in (CLOCK_TREE, "spare cells", UNASSIGNED), -totals[unit]))
    rows = [[unit] + [mw(table[unit][kind]) for kind in columns] + [mw(totals[unit])] for unit in order]
    rows.append(["total"] + [mw(sum(table[unit][kind] for unit in table)) for kind in columns] + [mw(grand)])
    lines += rst_table(["unit"] + columns + ["total"], rows) + [""]

    gated = sum(1 for _, _, gate in registers.values() if gate)
    lines += textwrap.wrap(f"Of {len(registers)} registers, {gated} are behind a clock gate and "
                           f"{len(registers) - gated} are on a free clock.", 76) + [""]

    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, (pin_power, total, gate) in registers.items():
        bank = banks[bank_name(name)]
        bank[0] += 1
        bank[1] += total
        bank[2] += pin_power
        bank[3].add(gate)
    lines += ["Largest register banks", "----------------------", ""]
    rows = []
    for bank, (count, total, pin_power, bank_gates) in sorted(banks.items(), key=lambda item: -item[1][1])[:BANK_ROWS]:
        gate_names = sorted(gate for gate in bank_gates if gate)
        if not gate_names:
            state = "no"
        else:
            duty = ", ".join(f"{activity[f'{gate}.{cells[power[gate][0]].gate_enable}'][1]:.3f}"
                             for gate in gate_names)
            state = "partly, duty " + duty if None in bank_gates else "yes, duty " + duty
        rows.append([bank, count, mw(total), mw(pin_power), state])
    lines += rst_table(["bank", "registers", "mW", "clock pins mW", "gated"], rows) + [""]

    behind = collections.Counter(gate for _, _, gate in registers.values() if gate)

    # Sum the gates of each unit, with the open share weighted by their registers
    lines += ["Clock gates by unit", "-------------------", ""]
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate in gates:
        enable = activity.get(f"{gate}.{cells[power[gate][0]].gate_enable}")
        if enable is None:
            raise InputError(f"no activity for the enable pin of clock gate {gate}")
        entry = by_unit[name_unit(gate) or "top"]
        entry[0] += 1
        entry[1] += behind[gate]
        entry[2] += behind[gate] * enable[1]
    rows = []
    for unit, (count, held, weighted) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        rows.append([unit, count, held, f"{weighted / held:.3f}" if held else "-"])
    rows.append(["total", sum(entry[0] for entry in by_unit.values()),
                 sum(entry[1] for entry in by_unit.values()), ""])
    lines += rst_table(["unit", "clock gates", "registers behind them", "open share"], rows) + [""]
    lines += ["The open share is the enable's probability in the workload's activity, weighted by",
              "the registers that each gate clocks directly.", ""]

    lines += ["Clock gates", "-----------", ""]
    rows = []
    for gate in sorted(gates):
        enable = activity.get(f"{gate}.{cells[power[gate][0]].gate_enable}")
        if enable is None:
            raise InputError(f"no activity for the enable pin of clock gate {gate}")
        rows.append([gate, behind[gate], f"{enable[1]:.3f}", mw(power[gate][1][3])])
    lines += rst_table(["clock gate", "registers", "enable duty", "mW"], rows) + [""]

    text = "\n".join(lines)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    else:
        print(text, end="")
    progress(f"total {grand * 1e3:.3f} mW against power_mw {expected * 1e3:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
