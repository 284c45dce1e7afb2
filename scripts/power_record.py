#!/usr/bin/env python3
"""Power of sign-off runs by part"""

import argparse
import json
import math
import os
import re
import sys
import time
import tomllib

TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")
FLOP_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_CELLS = re.compile(r"^ICG")
CELL_CLOCK_PIN = "CLK"
RESIDUE_LIMIT_MW = 0.01
PHYSICAL_CELLS = re.compile(r"^(DECAP|FILLER|TAPCELL)")
PARTS = ("memory estimate", "memory model", "hardened blocks", "flip-flops", "clock buffers",
         "clock gates", "other logic", "fill, decap and tap cells")


class RecordError(Exception):
    pass


def say(text):
    print(f"power-record: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")


def number(text, where):
    """A finite float, or a failure that names where it stood"""
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise RecordError(f"{where}: '{text}' is not a finite number")
    return value


def read_report(folder):
    """Power figures of report.json, which must come from a power check that passed"""
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise RecordError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise RecordError(f"{path}: no figures")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise RecordError(f"{path}: the power check did not pass (status {status})")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise RecordError(f"{path}: figures without {', '.join(missing)}")
    values = {name: number(figures[name], f"{path}: {name}") for name in FIGURES}
    power = report["checks"]["power"]
    texts = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
    if "name" not in report:
        raise RecordError(f"{path}: no name")
    return {"name": report["name"], "figures": values, "notes": power.get("notes", []),
            "total_text": texts.get("total", ""), "written": made}


def read_instances(path):
    """Rows of instances.tsv: name, cell and the four powers in W"""
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise RecordError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [name for name in TSV_COLUMNS if name not in header]
    if missing:
        raise RecordError(f"{path}: no column {', '.join(missing)} (header: {' '.join(header)})")
    index = [header.index(name) for name in TSV_COLUMNS]
    rows = []
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise RecordError(f"{path}:{number_of_line}: {len(fields)} fields, the header has {len(header)}")
        name, cell = fields[index[0]], fields[index[1]]
        if not name or not cell:
            raise RecordError(f"{path}:{number_of_line}: no instance or cell name")
        powers = [number(fields[column], f"{path}:{number_of_line}") for column in index[2:]]
        if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
            raise RecordError(f"{path}:{number_of_line}: internal, switching and leakage do not add up to total")
        rows.append((name, cell, *powers))
    return rows


def read_component_count(path):
    """COMPONENTS count of a DEF"""
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    return int(match.group(1))
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")
    raise RecordError(f"{path}: no COMPONENTS section")


def read_clocks(path):
    """Clock sources and the timer's groups of the sign-off power check"""
    groups, clocks = {}, []
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                raise RecordError(f"{path}:{number_of_line}: cannot read '{line}'")
            if fields[1] == "clock" or fields[2] not in groups:
                groups[fields[2]] = fields[1]
        elif line.startswith("CLOCK "):
            fields = line.split()
            if len(fields) != 4:
                raise RecordError(f"{path}:{number_of_line}: cannot read '{line}'")
            clocks.append((fields[1], number(fields[2], f"{path}:{number_of_line}"), int(fields[3])))
    if "SCRIPT FINISHED" not in read_text(path):
        raise RecordError(f"{path}: the session did not finish")
    if not clocks:
        raise RecordError(f"{path}: no CLOCK line")
    return groups, clocks


def read_activity(path):
    """Transitions per second and duty of each pin and port the workload set"""
    activity = {}
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("set "):
            match = setter.fullmatch(line)
            if not match:
                raise RecordError(f"{path}:{number_of_line}: cannot read '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{number_of_line}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
        elif line.strip() and not re.match(r"(foreach |\s|\})", line):
            raise RecordError(f"{path}:{number_of_line}: cannot read '{line[:80]}'")
    if not activity:
        raise RecordError(f"{path}: no activity")
    return activity


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    if "".join(tokens).count('"') % 2:
        raise RecordError(f"{path}: unbalanced quotes")
    return tokens


def liberty_groups(tokens, path):
    """Nested groups as (kind, arguments, attributes, children)"""
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        if position >= len(tokens):
            raise RecordError(f"{path}: unclosed '('")
        position += 1
        return values

    def body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise RecordError(f"{path}: ends after '{name}'")
            if tokens[position] == ":":
                if position + 1 >= len(tokens) or tokens[position + 1] in "(){};":
                    raise RecordError(f"{path}: cannot read the value of '{name}'")
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = body()
                    if position >= len(tokens):
                        raise RecordError(f"{path}: unclosed group {name}")
                    position += 1
                    children.append((name, values, inner_attributes, inner_children))
                else:
                    attributes[name] = values
            elif name == ";":
                continue
            else:
                raise RecordError(f"{path}: cannot read '{name} {tokens[position]}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    attributes, children = body()
    if position != len(tokens):
        raise RecordError(f"{path}: a '}}' too many")
    return children


def energy_unit_j(library, path):
    """Liberty's internal power unit: voltage_unit times capacitive_load_unit"""
    volts = {"1V": 1.0, "1mV": 1e-3}.get(library[2].get("voltage_unit"))
    load = library[2].get("capacitive_load_unit")
    farads = None
    if isinstance(load, list) and len(load) == 2:
        farads = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower())
        if farads is not None:
            farads *= number(load[0], f"{path}: capacitive_load_unit")
    if volts is None or farads is None:
        raise RecordError(f"{path}: cannot tell the energy unit (voltage_unit, capacitive_load_unit)")
    return volts * farads


def table_value(group, path, where):
    """The value of a power table that does not depend on its index"""
    values = group[2].get("values")
    if not isinstance(values, list) or not values:
        raise RecordError(f"{path}: {where} has no values")
    numbers = [number(value, f"{path}: {where}") for text in values for value in text.replace(",", " ").split()]
    if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
        raise RecordError(f"{path}: {where} depends on the slew ({min(numbers)} to {max(numbers)}), "
                          "which this record does not know")
    return numbers[0]


def read_macro_clocks(path):
    """{cell: (clock pin, energy per clock-pin transition in J)} of a macro's Liberty, or the
    reason why not, which fails only where a memory needs it"""
    found = {}
    for library in liberty_groups(liberty_tokens(read_text(path), path), path):
        if library[0] != "library":
            continue
        unit = energy_unit_j(library, path)
        for cell in (group for group in library[3] if group[0] == "cell"):
            clock_pins = [pin for pin in cell[3] if pin[0] == "pin" and pin[2].get("clock") == "true"]
            if not clock_pins:
                continue
            if len(clock_pins) > 1:
                raise RecordError(f"{path}: {cell[1][0]} has more than one clock pin")
            try:
                found[cell[1][0]] = clock_pin_energy(clock_pins[0], unit, path, cell[1][0])
            except RecordError as error:
                found[cell[1][0]] = error
    return found


def clock_pin_energy(pin, unit, path, cell):
    """Clock pin name and its mean energy per transition in J"""
    where = f"{cell} pin {pin[1][0]}"
    tables = {}
    for power in (group for group in pin[3] if group[0] == "internal_power"):
        if "when" in power[2]:
            raise RecordError(f"{path}: {where} has a conditional internal power, which this record does not take")
        for table in power[3]:
            if table[0] in ("rise_power", "fall_power"):
                tables[table[0]] = table_value(table, path, f"{where} {table[0]}")
    if set(tables) != {"rise_power", "fall_power"}:
        raise RecordError(f"{path}: {where} has no rise_power and fall_power")
    return pin[1][0], unit * (tables["rise_power"] + tables["fall_power"]) / 2


def read_macro_mw(config):
    """power.macro_mw of a sign-off configuration and the files it includes"""
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise RecordError(f"{config}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise RecordError(f"{config}: {error}")
    estimates = {}
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        estimates.update(read_macro_mw(path))
    for cell, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
        estimates[cell] = number(milliwatts, f"{config}: power.macro_mw.{cell}")
    return estimates


def activity_of(activity, instance, pin, path):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        raise RecordError(f"{path}: no activity for the clock pin {key}")
    return activity[key][0]


def parse_groups(specs):
    """Register groups: LABEL=PREFIX,PREFIX or a bare PREFIX"""
    groups = []
    for spec in specs:
        label, _, prefixes = spec.partition("=")
        groups.append((label, prefixes.split(",") if prefixes else [label]))
    return groups


def group_of(instance, groups):
    best, length = "others", -1
    for label, prefixes in groups:
        for prefix in prefixes:
            if instance.startswith(prefix) and len(prefix) > length:
                best, length = label, len(prefix)
    return best


def block_counting(label, rows, notes, blocks):
    """{block cell: (its run folder, its power_mw, whether the command counted it)}, as the
    notes of the power check tell"""
    cells = {row[1] for row in rows}
    counted = {match.group(1): match.group(2) for note in notes
               for match in [re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note)] if match}
    for cell in counted:
        if cell not in blocks:
            raise RecordError(f"{label}: the command counts {cell} with its own run; give --block {cell}=FOLDER")
    found = {}
    for cell, folder in blocks.items():
        if cell not in cells:
            continue
        milliwatts = read_report(folder)["figures"]["power_mw"]
        if cell in counted:
            if f"{milliwatts:.4g}" != counted[cell]:
                raise RecordError(f"{label}: the command counted {cell} at {counted[cell]} mW a copy, "
                                  f"{folder} says {milliwatts:.4g} mW")
            found[cell] = (folder, milliwatts, True)
        elif any(note.startswith("the power of ") and re.search(rf"\b{re.escape(cell)}\b", note)
                 and "only what Liberty" in note for note in notes):
            found[cell] = (folder, milliwatts, False)
        else:
            raise RecordError(f"{label}: the notes of the power check do not tell how {cell} was counted")
    return found


def measure(label, folder, config, blocks, duty_groups, options):
    """Parts, memory clock pins and register duty of one run folder"""
    say(f"{label}: reading {folder}")
    report = read_report(folder)
    figures = report["figures"]
    power = os.path.join(folder, "power")
    rows = read_instances(os.path.join(power, "instances.tsv"))
    say(f"{label}: {len(rows)} instances in power/instances.tsv")
    components = read_component_count(os.path.join(folder, "layout", "final.def"))
    if components != len(rows):
        raise RecordError(f"{folder}: power/instances.tsv has {len(rows)} instances, layout/final.def {components}")
    timer_groups, clocks = read_clocks(os.path.join(power, "clocks.log"))
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    activity = read_activity(activity_path)
    say(f"{label}: activity of {len(activity)} pins and ports")

    # Find memories and hardened blocks
    macro_clocks = {}
    libraries = sorted(entry for entry in os.listdir(power) if re.fullmatch(r"macro\d+\.lib", entry))
    for entry in libraries:
        macro_clocks.update(read_macro_clocks(os.path.join(power, entry)))
    estimates = read_macro_mw(config)
    block_power = block_counting(label, rows, report["notes"], blocks)
    memory_cells = (set(macro_clocks) | set(estimates)) - set(block_power)

    # Sort every instance into its part
    parts = {part: 0.0 for part in PARTS}
    counts = {part: 0 for part in PARTS}
    leakage_cells = 0.0
    memories, block_copies, flops = [], {}, []
    for instance, cell, internal, switching, leakage, total in rows:
        base = cell.split("_ASAP7")[0]
        if cell in block_power:
            part = "hardened blocks"
            block_copies[cell] = block_copies.get(cell, 0) + 1
        elif cell in memory_cells:
            part = "memory model"
            memories.append((instance, cell, internal, switching, leakage, total))
        elif GATE_CELLS.match(base):
            part = "clock gates"
        elif FLOP_CELLS.match(base):
            part = "flip-flops"
            flops.append((instance, total))
        elif timer_groups.get(instance) == "clock":
            part = "clock buffers"
        elif PHYSICAL_CELLS.match(base):
            part = "fill, decap and tap cells"
        else:
            part = "other logic"
        if part not in ("hardened blocks", "memory model"):
            leakage_cells += leakage
        parts[part] += total * 1e3
        counts[part] += 1

    # Add the fixed memory estimate and the blocks the command counted
    estimate_lines = []
    for cell, milliwatts in sorted(estimates.items()):
        copies = sum(1 for row in rows if row[1] == cell)
        parts["memory estimate"] += milliwatts * copies
        counts["memory estimate"] += copies
        estimate_lines.append((cell, milliwatts, copies))
    block_lines, uncounted_mw = [], 0.0
    for cell, (block_folder, milliwatts, counted) in sorted(block_power.items()):
        if counted:
            parts["hardened blocks"] += milliwatts * block_copies[cell]
        else:
            uncounted_mw += milliwatts * block_copies[cell]
            say(f"{label}: the command counted no power for {cell}; its own run gives "
                f"{milliwatts * block_copies[cell]:.3f} mW for the {block_copies[cell]} copies")
        block_lines.append((cell, block_folder, milliwatts, block_copies[cell], counted))

    total = sum(parts.values())
    residue = figures["power_mw"] - total
    say(f"{label}: parts add up to {total:.4f} mW, the command says {figures['power_mw']:.4f} mW, "
        f"residue {residue:+.6f} mW")
    if abs(residue) > options.residue:
        raise RecordError(f"{label}: the parts miss the command's power_mw by {residue:+.4f} mW "
                          f"(limit {options.residue} mW)")
    macros = parts["memory estimate"] + parts["memory model"] + parts["hardened blocks"]

    # Take the main clock's transitions from the workload
    main_source = max(clocks, key=lambda clock: clock[2])[0]
    if main_source not in activity:
        raise RecordError(f"{activity_path}: no activity for the clock {main_source}")
    clock_rate = activity[main_source][0]
    if clock_rate <= 0:
        raise RecordError(f"{activity_path}: the clock {main_source} stands still")

    # Price each memory's clock pin
    memory_lines = []
    for instance, cell, internal, switching, leakage, total_w in memories:
        if cell not in macro_clocks:
            raise RecordError(f"{power}: no Liberty with a clock pin for the memory {cell}")
        if isinstance(macro_clocks[cell], RecordError):
            raise macro_clocks[cell]
        pin, energy = macro_clocks[cell]
        rate = activity_of(activity, instance, pin, activity_path)
        memory_lines.append({"instance": instance, "cell": cell, "pin": pin, "energy_pj": energy * 1e12,
                             "rate": rate, "duty": rate / clock_rate, "clock_pin_mw": energy * rate * 1e3,
                             "internal_mw": internal * 1e3, "switching_mw": switching * 1e3,
                             "leakage_mw": leakage * 1e3, "total_mw": total_w * 1e3})

    result = {
        "label": label, "folder": folder, "configuration": config, "name": report["name"],
        "figures": figures, "notes": report["notes"], "total_text": report["total_text"],
        "written": report["written"], "parts_mw": parts, "counts": counts, "total_mw": total,
        "residue_mw": residue, "cell_leakage_mw": leakage_cells * 1e3,
        "outside_macros_mw": figures["power_mw"] - figures["macro_power_mw"], "macro_parts_mw": macros,
        "uncounted_blocks_mw": uncounted_mw, "estimates": estimate_lines, "blocks": block_lines,
        "memories": memory_lines,
        "clock": {"source": main_source, "rate": clock_rate, "sources": [clock[0] for clock in clocks]},
    }
    say(f"{label}: memory estimate {parts['memory estimate']:.3f}, model {parts['memory model']:.3f}, "
        f"blocks {parts['hardened blocks']:.3f}, command's macro_power_mw {figures['macro_power_mw']:.3f}")

    if label in duty_groups:
        result["duty"] = register_duty(label, rows, activity, activity_path, clocks, clock_rate, flops, options)
    return result


def register_duty(label, rows, activity, activity_path, clocks, clock_rate, flops, options):
    """Clock-pin duty of flip-flops by register group, and of clock gates"""
    if len(clocks) != 1:
        raise RecordError(f"{label}: register duty needs a run with one clock, this one has "
                          f"{', '.join(clock[0] for clock in clocks)}")
    groups = parse_groups(options.group)
    tally = {}
    for instance, total_w in flops:
        rate = activity_of(activity, instance, CELL_CLOCK_PIN, activity_path)
        entry = tally.setdefault(group_of(instance, groups), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += abs(rate / clock_rate - 1) <= options.tolerance
        entry[2] += rate / clock_rate
        entry[3] += total_w * 1e3

    # Fold small groups into the others
    for group in [group for group, entry in tally.items() if entry[0] < options.min_flops and group != "others"]:
        small = tally.pop(group)
        entry = tally.setdefault("others", [0, 0, 0.0, 0.0])
        for position in range(4):
            entry[position] += small[position]
    order = [group for group, _ in groups if group in tally] + (["others"] if "others" in tally else [])
    table = [{"group": group, "flops": tally[group][0], "every_edge": tally[group][1],
              "mean_duty": tally[group][2] / tally[group][0], "power_mw": tally[group][3]} for group in order]

    subtotals = []
    for spec in options.subtotal:
        name, _, members = spec.partition("=")
        unknown = [member for member in members.split("+") if member not in tally]
        if unknown:
            raise RecordError(f"subtotal {name}: no register group {', '.join(unknown)} in {label}")
        chosen = [tally[member] for member in members.split("+")]
        flops_in = sum(entry[0] for entry in chosen)
        subtotals.append({"group": name, "flops": flops_in, "every_edge": sum(entry[1] for entry in chosen),
                          "mean_duty": sum(entry[2] for entry in chosen) / flops_in,
                          "power_mw": sum(entry[3] for entry in chosen)})

    # Count clock gates' clock pins too
    gates = [row[0] for row in rows if GATE_CELLS.match(row[1])]
    gate_full = sum(abs(activity_of(activity, gate, CELL_CLOCK_PIN, activity_path) / clock_rate - 1)
                    <= options.tolerance for gate in gates)
    flop_full = sum(entry[1] for entry in tally.values())
    say(f"{label}: {flop_full} of {len(flops)} flip-flop clock pins and {gate_full} of {len(gates)} "
        f"clock gate clock pins take every edge")
    return {"groups": table, "subtotals": subtotals, "flops": len(flops), "flops_every_edge": flop_full,
            "gates": len(gates), "gates_every_edge": gate_full, "tolerance": options.tolerance,
            "min_flops": options.min_flops}


def split_blocks(runs):
    """Memory estimate, memory model and the rest inside the blocks, where a block's run is among the runs"""
    by_folder = {os.path.realpath(run["folder"]): run for run in runs}
    for run in runs:
        split = {"memory estimate": 0.0, "memory model": 0.0, "outside the memories": 0.0}
        for cell, folder, milliwatts, copies, counted in run["blocks"]:
            block = by_folder.get(os.path.realpath(folder))
            if block is None:
                say(f"{run['label']}: {cell}'s run {folder} is not among the runs, so its parts are not shown")
                split = None
                break
            split["memory estimate"] += copies * block["parts_mw"]["memory estimate"]
            split["memory model"] += copies * block["parts_mw"]["memory model"]
            split["outside the memories"] += copies * block["outside_macros_mw"]
        run["block_split_mw"] = split if run["blocks"] else None


def csv_row(values):
    return "   " + ", ".join('"' + str(value).replace('"', '""') + '"' for value in values)


def csv_table(title, header, rows):
    return [f".. csv-table:: {title}", "   :header-rows: 1", "", csv_row(header)] + \
        [csv_row(row) for row in rows] + [""]


def mw(value):
    return f"{value:.3f}"


def write_rst(path, runs, command):
    labels = [run["label"] for run in runs]
    lines = [".. Generated by scripts/power_record.py through make power-record; do not edit by hand.",
             f".. {command}", ""]

    # Runs behind the figures
    rows = [[run["label"], run["configuration"], run["name"], run["folder"], run["total_text"], run["written"]]
            for run in runs]
    lines += csv_table("Sign-off power checks",
                       ["run", "configuration", "name", "folder", "check", "report written"], rows)

    # Parts by run
    rows = []
    for part in PARTS:
        if all(run["counts"][part] == 0 and run["parts_mw"][part] == 0 for run in runs):
            continue
        rows.append([part] + [f"{mw(run['parts_mw'][part])} ({run['counts'][part]})" for run in runs])
    rows.append(["sum of the parts"] + [mw(run["total_mw"]) for run in runs])
    rows.append(["``power_mw`` of the command"] + [mw(run["figures"]["power_mw"]) for run in runs])
    rows.append(["residue"] + [f"{run['residue_mw']:+.6f}" for run in runs])
    if any(run["uncounted_blocks_mw"] for run in runs):
        rows.append(["hardened blocks at their own runs' power, not counted by the command"] +
                    [mw(run["uncounted_blocks_mw"]) for run in runs])
        rows.append(["``power_mw`` with those blocks"] +
                    [mw(run["figures"]["power_mw"] + run["uncounted_blocks_mw"]) for run in runs])
    if any(run.get("block_split_mw") for run in runs):
        for part, text in (("memory estimate", "memory estimate within the blocks"),
                           ("memory model", "memory model within the blocks"),
                           ("outside the memories", "blocks' power outside their memories")):
            rows.append([text] +
                        [mw(run["block_split_mw"][part]) if run.get("block_split_mw") else "" for run in runs])
    rows.append(["standard-cell leakage, included above"] + [mw(run["cell_leakage_mw"]) for run in runs])
    rows.append(["``macro_power_mw`` of the command"] + [mw(run["figures"]["macro_power_mw"]) for run in runs])
    rows.append(["memory estimate, model and blocks above"] + [mw(run["macro_parts_mw"]) for run in runs])
    rows.append(["power outside the macros, ``power_mw - macro_power_mw``"] +
                [mw(run["outside_macros_mw"]) for run in runs])
    lines += csv_table("Power by part, mW (instances in parentheses)", ["part"] + labels, rows)

    # The command's own groups beside the parts
    clock_parts = [run["parts_mw"]["clock buffers"] + run["parts_mw"]["clock gates"] for run in runs]
    rows = [["``clock_power_mw``", "clock buffers and clock gates"] +
            [f"{mw(run['figures']['clock_power_mw'])} / {mw(parts)}" for run, parts in zip(runs, clock_parts)],
            ["``sequential_power_mw``", "flip-flops"] +
            [f"{mw(run['figures']['sequential_power_mw'])} / {mw(run['parts_mw']['flip-flops'])}" for run in runs],
            ["``combinational_power_mw``", "other logic"] +
            [f"{mw(run['figures']['combinational_power_mw'])} / {mw(run['parts_mw']['other logic'])}" for run in runs]]
    lines += csv_table("The command's groups and the parts, mW (command / parts)", ["figure", "parts"] + labels, rows)

    # How the macros are counted
    rows = []
    for run in runs:
        for cell, milliwatts, copies in run["estimates"]:
            rows.append([run["label"], cell, f"power.macro_mw {milliwatts:g} mW a copy", copies,
                         mw(milliwatts * copies)])
        for cell, folder, milliwatts, copies, counted in run["blocks"]:
            if counted:
                rows.append([run["label"], cell, f"power_mw of its own run ({folder}), {milliwatts:.4f} mW a copy",
                             copies, mw(milliwatts * copies)])
            else:
                rows.append([run["label"], cell, f"nothing: the command found no run of its own "
                             f"({folder} gives {milliwatts:.4f} mW a copy)", copies, mw(0.0)])
    lines += csv_table("Macros added to the instances' own power", ["run", "cell", "counted as", "copies", "mW"], rows)

    # Memory clock pins
    rows = []
    for run in runs:
        for memory in run["memories"]:
            rows.append([run["label"], memory["instance"], f"{memory['energy_pj']:.4g}",
                         f"{memory['rate'] / 1e9:.5g}", f"{memory['duty']:.4f}", mw(memory["clock_pin_mw"]),
                         mw(memory["internal_mw"]), mw(memory["switching_mw"]), mw(memory["leakage_mw"]),
                         mw(memory["total_mw"])])
        if run["memories"]:
            memories = run["memories"]
            rows.append([run["label"], "all memories", "", "", "",
                         mw(sum(memory["clock_pin_mw"] for memory in memories)),
                         mw(sum(memory["internal_mw"] for memory in memories)),
                         mw(sum(memory["switching_mw"] for memory in memories)),
                         mw(sum(memory["leakage_mw"] for memory in memories)),
                         mw(sum(memory["total_mw"] for memory in memories))])
    if rows:
        lines += csv_table("Memory model power and its clock-pin share",
                           ["run", "memory", "pJ per clock-pin edge", "clock-pin edges per ns",
                            "clock-pin duty", "clock pin mW", "internal mW", "switching mW", "leakage mW",
                            "total mW"], rows)

    # Register groups
    for run in runs:
        if "duty" not in run:
            continue
        duty = run["duty"]
        rows = [[entry["group"], entry["flops"], entry["every_edge"],
                 f"{100 * entry['every_edge'] / entry['flops']:.1f}", f"{entry['mean_duty']:.3f}",
                 mw(entry["power_mw"])] for entry in duty["groups"]]
        rows.append(["all flip-flops", duty["flops"], duty["flops_every_edge"],
                     f"{100 * duty['flops_every_edge'] / duty['flops']:.1f}",
                     f"{sum(entry['mean_duty'] * entry['flops'] for entry in duty['groups']) / duty['flops']:.3f}",
                     mw(sum(entry["power_mw"] for entry in duty["groups"]))])
        rows += [[entry["group"], entry["flops"], entry["every_edge"],
                  f"{100 * entry['every_edge'] / entry['flops']:.1f}", f"{entry['mean_duty']:.3f}",
                  mw(entry["power_mw"])] for entry in duty["subtotals"]]
        rows.append(["clock gates", duty["gates"], duty["gates_every_edge"],
                     f"{100 * duty['gates_every_edge'] / duty['gates']:.1f}" if duty["gates"] else "", "", ""])
        lines += csv_table(f"Clock duty of the register groups, {run['label']} (clock {run['clock']['source']}, "
                           f"{run['clock']['rate'] / 1e9:.5g} edges per ns)",
                           ["group", "flops", "clock pins at every edge", "% at every edge", "mean clock duty",
                            "mW"], rows)

    rows = [[run["label"], note] for run in runs for note in run["notes"]]
    lines += csv_table("Notes of the power checks", ["run", "note"], rows)

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by part")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "FOLDER", "CONFIG"),
                        help="a sign-off run folder with its label and configuration")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="run folder of a hardened block whose power_mw each copy counts with")
    parser.add_argument("--duty", action="append", default=[], metavar="LABEL",
                        help="run whose flip-flops get the register duty table")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PREFIX,...",
                        help="register group by instance name prefix; the longest prefix wins")
    parser.add_argument("--subtotal", action="append", default=[], metavar="LABEL=GROUP+GROUP")
    parser.add_argument("--min-flops", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="relative tolerance of a clock pin that takes every edge")
    parser.add_argument("--residue", type=float, default=RESIDUE_LIMIT_MW)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()

    blocks = {}
    for spec in options.block:
        cell, _, folder = spec.partition("=")
        if not folder:
            parser.error(f"--block {spec}: give CELL=FOLDER")
        blocks[cell] = folder
    labels = [run[0] for run in options.run]
    for label in options.duty:
        if label not in labels:
            parser.error(f"--duty {label}: no such run")

    try:
        runs = [measure(label, folder, config, blocks, options.duty, options)
                for label, folder, config in options.run]
    except RecordError as error:
        print(f"power-record: FAIL: {error}", file=sys.stderr, flush=True)
        return 1

    split_blocks(runs)
    command = "power_record.py " + " ".join(
        [f"--run {label} {folder} {config}" for label, folder, config in options.run] +
        [f"--block {spec}" for spec in options.block])
    for path in (options.rst, options.json):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_rst(options.rst, runs, command)
    with open(options.json, "w") as handle:
        json.dump({"generator": "scripts/power_record.py (make power-record)", "runs": runs}, handle, indent=1)
        handle.write("\n")
    say(f"tables in {options.rst}, parts in {options.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
