#!/usr/bin/env python3
# Hand-off view check

import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

import klayout.db

# The models' figures agree with the routed database's to within rounding of the table entries (0.01 ps)
# and interpolation along the load axis at the 5 fF load, which came to 0.5 ps. A model written at the
# wrong corner, with its derates counted twice or with the clock uncertainty inside misses by 20 ps or more.
MODEL_TOLERANCE_PS = 2.0

# The writer chooses each table's load points itself. Release 1.5's tables of bs_tready, latent_valid and
# param_ready have no point between 0.60 and 11.52 fF, and linear interpolation at 5 fF reads their latest
# clock-to-output up to 2.8 ps above the routed database. A model that errs that way is pessimistic for the
# chip (a later output, an earlier minimum), so that side may differ by up to 5 ps, with each such arc named;
# the optimistic side keeps the 2 ps.
MODEL_PESSIMISM_PS = 5.0

# Port slacks with the hand-off SDC on the netlist and SPEF, against those with the mode's own constraints
# on the routed database, both in the router's timer. They agreed to 0.01 ps. A lost constraint leaves a
# port unconstrained, and a budget that counts from another register moves by that register's skew.
SLACK_TOLERANCE_PS = 2.0

# Commands that a hand-off SDC may hold
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_timing_derate", "set_load",
                "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
                "set_max_fanout", "set_units"}

TOP = "edec"
CHIP_TOP = "edec_chip"
CORNERS = ("slow", "fast")

failures = []


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"VIEWS CHECK FAIL: {name} is not set")
    return value


def result(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)
    if not passed:
        failures.append(text)


def info(text):
    print(f"info  {text}", flush=True)


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Abstract

def read_lef(path):
    macro = {"size": None, "pins": {}}
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and words[1] == TOP:
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and not in_obstruction:
                pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == TOP:
                in_macro = False
    return macro


def read_layer_map(platform_dir):
    with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+?)(?:\.(PIN|LABEL))? : (\d+)/(\d+)'", text):
        layers[(name, purpose or "DRAWING")] = (int(number), int(datatype))
    return layers


def check_abstract(view_dir, platform_dir, netlist_ports):
    lef_path = os.path.join(view_dir, "edec.lef")
    gds_path = os.path.join(view_dir, "edec.gds")
    print(f"Reading {lef_path} and {gds_path}", flush=True)
    macro = read_lef(lef_path)
    layers = read_layer_map(platform_dir)
    layout = klayout.db.Layout()
    layout.read(gds_path)
    cell = layout.cell(TOP)
    if cell is None:
        result(False, f"the GDS has no cell {TOP}")
        return
    unit = layout.dbu

    def to_box(rect):
        return klayout.db.Box(*(round(value / unit) for value in rect))

    # Outline
    outline = klayout.db.Box()
    if ("DIEAREA", "DRAWING") in layers:
        index = layout.find_layer(*layers[("DIEAREA", "DRAWING")])
        if index is not None:
            outline = cell.bbox_per_layer(index)
    size = macro["size"]
    lef_outline = to_box((0.0, 0.0, size[0], size[1])) if size else None
    result(lef_outline is not None and outline == lef_outline,
           f"abstract outline {size} against the GDS die area {outline.to_dtype(unit)}")

    # Gather the top cell's pin shapes and labels by metal layer
    pin_shapes = {}
    labels = []
    for (name, purpose), (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if purpose == "PIN" and shape.is_box():
                pin_shapes.setdefault(name, set()).add(shape.box)
            elif purpose == "LABEL" and shape.is_text():
                labels.append((shape.text_string, name, shape.text_pos))

    # Every pin rectangle of the abstract is a pin shape of the GDS on its layer
    missing = []
    for pin_name, pin in sorted(macro["pins"].items()):
        for layer, rect in pin["shapes"]:
            if to_box(rect) not in pin_shapes.get(layer, set()):
                missing.append(f"{pin_name} {layer} {rect}")
    rectangles = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    result(not missing, f"abstract pin shapes: {rectangles - len(missing)} of {rectangles} "
           f"found in the GDS on their layers{'; missing ' + ', '.join(missing[:5]) if missing else ''}")

    # Every label of the GDS names a pin of the abstract and lies on one of its shapes on that layer
    labelled = set()
    stray = []
    for text, layer, point in labels:
        pin = macro["pins"].get(text)
        if pin and any(shape_layer == layer and to_box(rect).contains(point) for shape_layer, rect in pin["shapes"]):
            labelled.add(text)
        else:
            stray.append(f"{text} on {layer}")
    result(not stray, f"GDS labels: {len(labels) - len(stray)} of {len(labels)} on a pin of the same name and "
           f"layer in the abstract{'; others ' + ', '.join(stray[:5]) if stray else ''}")
    unlabelled = sorted(set(macro["pins"]) - labelled)
    result(not unlabelled, f"abstract pins: {len(labelled)} of {len(macro['pins'])} carry a label in the GDS"
           f"{'; unlabelled ' + ', '.join(unlabelled[:5]) if unlabelled else ''}")

    # Signal pins against the netlist's ports, supply pins on the top straps
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("power", "ground")}
    compare_ports("abstract", signals, netlist_ports)
    supplies = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in macro["pins"].items()
                if pin["use"] in ("power", "ground")}
    described = [f"{name} on {' and '.join(layers_of)}" for name, layers_of in sorted(supplies.items())]
    info(f"abstract supply pins: {', '.join(described)}")


# Liberty and netlist ports

def read_liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r'\n\s*type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        bit_from = re.search(r"bit_from : (\d+);", body)
        bit_to = re.search(r"bit_to : (\d+);", body)
        if bit_from and bit_to:
            widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
    cell = re.search(r'\n\s*cell \("?%s"?\) \{' % TOP, text)
    if not cell:
        return None, {}
    ports = {}
    buses = {}
    body = text[cell.end():]
    for match in re.finditer(r'\n\s*(pin|bus)\("?([^"\)]+)"?\) \{', body):
        kind, name = match.groups()
        head = body[match.end():match.end() + 200]
        direction = re.search(r"direction : (\w+);", head)
        direction = direction.group(1) if direction else None
        if kind == "bus":
            bus_type = re.search(r"bus_type : (\w+);", head)
            buses[name] = widths.get(bus_type.group(1)) if bus_type else None
            for bit in bits(name, buses[name]):
                ports.setdefault(bit, direction)
        else:
            ports[name] = direction
    return buses, ports


def read_netlist_ports(path):
    ports = {}
    buses = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]$.]+)\s*;")
    in_top = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == TOP
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = (int(msb), int(lsb)) if msb is not None else None
                if width:
                    buses[name] = width
                for bit in bits(name, width):
                    ports[bit] = direction
    return buses, ports


def compare_ports(what, ports, netlist_ports):
    missing = sorted(set(netlist_ports) - set(ports))
    extra = sorted(set(ports) - set(netlist_ports))
    turned = sorted(name for name in set(ports) & set(netlist_ports) if ports[name] != netlist_ports[name])
    details = []
    if missing:
        details.append(f"missing {', '.join(missing[:5])}")
    if extra:
        details.append(f"not in the netlist {', '.join(extra[:5])}")
    if turned:
        details.append(f"other direction {', '.join(turned[:5])}")
    result(not details, f"{what} pins: {len(ports)} against {len(netlist_ports)} netlist ports, names and directions"
           f"{'; ' + '; '.join(details) if details else ''}")


def write_chip(path, buses, ports):
    names = sorted({re.sub(r"\[\d+\]$", "", name) if re.sub(r"\[\d+\]$", "", name) in buses else name
                    for name in ports})
    lines = [f"module {CHIP_TOP} ({', '.join(names)});"]
    for name in names:
        direction = ports[bits(name, buses.get(name))[0]]
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Sessions

def run_session(command, environment_values, log_path):
    values = {name: value for name, value in os.environ.items() if not name.startswith("VIEW_")}
    values.update(environment_values)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command) + ["scripts/check_views.tcl"], env=values, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    return status, log_path


def read_session(name, status, log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    steps = {}
    step = None
    for line in lines:
        if line.startswith("=== "):
            step = line[4:]
            steps.setdefault(step, [])
        elif step is not None:
            steps[step].append(line)
    ended = status == 0 and "end" in steps
    if not ended:
        result(False, f"session {name} did not finish (exit {status}), see {log_path}")
    return steps if ended else None


def warnings(lines):
    return [line for line in lines if re.match(r"^(Warning|\[WARNING|Error|\[ERROR)", line)]


def figures(lines, tag):
    found = {}
    for line in lines:
        words = line.split()
        if words and words[0] == tag:
            found[tuple(words[1:-1])] = words[-1]
    return found


def check_setup_findings(lines):
    findings = set()
    heading = None
    for line in lines:
        if line.startswith("Warning:"):
            heading = re.sub(r"\d+", "N", line)
        elif heading and line.startswith("  "):
            findings.add(f"{heading} {line.strip()}")
    return findings


def slack_figures(lines):
    ports = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 4:
            ports[words[1]] = tuple(None if word == "none" else float(word) for word in words[2:])
        elif words[:1] == ["WORST"] and len(words) == 3:
            ports["(design)"] = tuple(float(word) for word in words[1:])
    return ports


def worst(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def main():
    view_dir = environment("VIEW_DIR")
    check_dir = environment("VIEW_CHECK_DIR")
    platform_dir = environment("PLATFORM_DIR")
    modes = environment("VIEW_MODES").split()
    router = environment("ROUTER_COMMAND")
    timer = environment("TIMER_COMMAND")
    threads = int(os.environ.get("THREADS", "4"))
    libraries = {"slow": environment("VIEW_SLOW_LIBS"), "fast": environment("VIEW_FAST_LIBS")}
    os.makedirs(check_dir, exist_ok=True)
    print(f"Checking the hand-off views in {view_dir}", flush=True)

    # Every view must be there
    expected = ["edec.gds", "edec.lef", "edec.v", "edec.spef"] + [f"edec_{corner}.lib" for corner in CORNERS] + \
        [f"edec_{mode}.sdc" for mode in modes]
    absent = [name for name in expected if not os.path.isfile(os.path.join(view_dir, name))]
    result(not absent, f"{len(expected) - len(absent)} of {len(expected)} views present{'; missing ' + ', '.join(absent) if absent else ''}")
    if absent:
        print("VIEWS CHECK FAIL", flush=True)
        return 1

    # Clocks and output load of the chip level, as the functional hand-off SDC gives them
    with open(os.path.join(view_dir, f"edec_{modes[0]}.sdc")) as handle:
        constraints = handle.read()
    periods = dict(re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", constraints, re.M))
    loads = set(re.findall(r"^set_load -pin_load ([\d.]+)", constraints, re.M))
    if set(periods) != {"clk", "apb_pclk"} or len(loads) != 1:
        result(False, f"edec_{modes[0]}.sdc gives clocks {sorted(periods)} and output loads {sorted(loads)}")
        periods = {"clk": "0", "apb_pclk": "0"}
        loads = {"0"}

    # Ports of the netlist, the reference for every other view
    netlist = os.path.join(view_dir, "edec.v")
    netlist_buses, netlist_ports = read_netlist_ports(netlist)
    result(bool(netlist_ports), f"netlist {netlist}: {len(netlist_ports)} ports of module {TOP}")

    # Abstract against the GDS
    check_abstract(view_dir, platform_dir, netlist_ports)

    # Liberty pins against the netlist's ports, and the chip level for the models
    for corner in CORNERS:
        buses, ports = read_liberty_pins(os.path.join(view_dir, f"edec_{corner}.lib"))
        if buses is None:
            result(False, f"edec_{corner}.lib has no cell {TOP}")
            continue
        compare_ports(f"edec_{corner}.lib", ports, netlist_ports)
        widths = sorted(name for name in set(buses) | set(netlist_buses) if buses.get(name) != netlist_buses.get(name))
        result(not widths, f"edec_{corner}.lib buses: {len(buses)} with the netlist's ranges"
               f"{'; differ ' + ', '.join(widths) if widths else ''}")
    write_chip(os.path.join(check_dir, "edec_chip.v"), netlist_buses, netlist_ports)

    # Each hand-off SDC holds plain constraints alone: no Tcl, no variable and no path of this machine
    for mode in modes:
        path = os.path.join(view_dir, f"edec_{mode}.sdc")
        with open(path) as handle:
            lines = handle.read().splitlines()
        commands = [line.split()[0] for number, line in enumerate(lines)
                    if line.strip() and not line.startswith("#") and not (number and lines[number - 1].endswith("\\"))]
        foreign = sorted(set(commands) - SDC_COMMANDS)
        paths = [line for line in lines if re.search(r"(^|[\s\[{])\$|(^|[\s{\"])/[A-Za-z]", line)]
        result(bool(commands) and not foreign and not paths,
               f"edec_{mode}.sdc stands alone: {len(commands)} constraints"
               f"{'; other commands ' + ', '.join(foreign) if foreign else ''}{'; ' + paths[0] if paths else ''}")

    # Sessions in the router on the routed database, one after another since each takes every thread
    sessions = {}
    common = {"ODB": environment("ODB"), "PLATFORM_DIR": platform_dir, "VIEW_TOP": TOP,
              "VIEW_SLOW_LIBS": libraries["slow"], "VIEW_FAST_LIBS": libraries["fast"]}
    router_jobs = [("abstract", {"VIEW_STEP": "abstract", "VIEW_CORNER": "slow", "VIEW_LEF": os.path.join(view_dir, "edec.lef"),
                                 "VIEW_TECH_LEF": environment("VIEW_TECH_LEF")})]
    for corner in CORNERS:
        router_jobs.append((f"database-{corner}", {"VIEW_STEP": "database", "VIEW_CORNER": corner,
                                                   "VIEW_LIBS": libraries[corner], "SDC": environment("MODEL_SDC")}))
    for mode in modes:
        router_jobs.append((f"constraints-{mode}", {"VIEW_STEP": "constraints", "VIEW_CORNER": "both",
                                                     "SDC": f"constraints/edec_{mode}.sdc"}))
    reads = {}
    for mode in modes:
        for corner in CORNERS:
            reads[(mode, corner)] = {"VIEW_STEP": "read", "VIEW_CORNER": corner, "VIEW_TOP": TOP,
                                     "VIEW_LIBS": libraries[corner], "VIEW_NETLIST": netlist,
                                     "VIEW_SPEF": os.path.join(view_dir, "edec.spef"),
                                     "VIEW_SDC": os.path.join(view_dir, f"edec_{mode}.sdc")}
            router_jobs.append((f"read-{mode}-{corner}", {**reads[(mode, corner)], "VIEW_LEFS": environment("VIEW_LEFS")}))
    for name, values in router_jobs:
        print(f"Running session {name}", flush=True)
        log_path = os.path.join(check_dir, f"{name}.log")
        sessions[name] = read_session(name, *run_session(router, {**common, **values}, log_path))

    # Sessions in the timer, which reads the views alone, several at a time
    timer_jobs = []
    for corner in CORNERS:
        timer_jobs.append((f"model-{corner}", {"VIEW_STEP": "model", "VIEW_CORNER": corner,
                                               "VIEW_MODEL": os.path.join(view_dir, f"edec_{corner}.lib"),
                                               "VIEW_CHIP": os.path.join(check_dir, "edec_chip.v"), "VIEW_CHIP_TOP": CHIP_TOP,
                                               "VIEW_CLK_PERIOD": periods["clk"], "VIEW_APB_PERIOD": periods["apb_pclk"],
                                               "VIEW_LOAD": next(iter(loads))}))
        for mode in modes:
            timer_jobs.append((f"timer-read-{mode}-{corner}", reads[(mode, corner)]))
    print(f"Running {len(timer_jobs)} timer sessions, {threads} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        running = {name: pool.submit(run_session, timer, values, os.path.join(check_dir, f"{name}.log"))
                   for name, values in timer_jobs}
        for name, job in running.items():
            sessions[name] = read_session(name, *job.result())

    # The abstract reads over the kit's technology with the netlist's ports
    steps = sessions.get("abstract")
    if steps:
        trouble = warnings(steps.get("abstract", []))
        result(not trouble, f"abstract reads over the technology LEF without a warning{'; ' + trouble[0] if trouble else ''}")
        terms = {name: direction.lower() for (name,), direction in figures(steps["abstract"], "TERM").items()}
        compare_ports("abstract as read", {name: direction for name, direction in terms.items()
                                           if name in netlist_ports or direction != "inout"}, netlist_ports)

    # Every view reads in the timer without a warning: the netlist, its SPEF and each mode's SDC
    for corner in CORNERS:
        steps = sessions.get(f"model-{corner}")
        if steps:
            trouble = warnings(steps.get("model", []) + steps.get("chip", []))
            result(not trouble, f"edec_{corner}.lib reads and links at the chip level without a warning"
                   f"{'; ' + trouble[0] if trouble else ''}")
        for mode in modes:
            for reader, session in (("router", f"read-{mode}-{corner}"), ("timer", f"timer-read-{mode}-{corner}")):
                steps = sessions.get(session)
                if not steps:
                    continue
                trouble = {step: warnings(steps.get(step, [])) for step in ("netlist", "parasitics", "constraints")}
                first = next((lines[0] for lines in trouble.values() if lines), "")
                result(not first, f"{mode} at {corner}, {reader}: netlist, SPEF and SDC read without a warning "
                       f"({', '.join(f'{len(lines)} in the {step}' for step, lines in trouble.items())}){'; ' + first if first else ''}")
                info(f"{mode} at {corner}, {reader}: {len(warnings(steps.get('libraries', [])))} warnings of the kit's "
                     f"libraries, not judged")

    # The hand-off SDC leaves out exactly what the mode's own constraints leave out, and times every port
    # as they do
    for mode in modes:
        reference = sessions.get(f"constraints-{mode}")
        reads = [sessions.get(f"read-{mode}-{corner}") for corner in CORNERS]
        if not reference or not all(reads):
            continue
        expected = check_setup_findings(reference.get("check_setup", []))
        for corner, steps in zip(CORNERS, reads):
            found = check_setup_findings(steps.get("check_setup", []))
            extra = sorted(found - expected)
            lost = sorted(expected - found)
            result(not extra and not lost, f"{mode} at {corner}: check_setup finds {len(found)} items, as the mode's own "
                   f"constraints do{'; new ' + extra[0] if extra else ''}{'; gone ' + lost[0] if lost else ''}")
        reference_slacks = slack_figures(reference.get("slack", []))
        corner_slacks = [slack_figures(steps.get("slack", [])) for steps in reads]
        differences = []
        largest = 0.0
        for port, (setup, hold) in sorted(reference_slacks.items()):
            handed = [slacks.get(port) for slacks in corner_slacks]
            if None in handed:
                differences.append(f"{port} not timed")
                continue
            for check, mine, theirs in (("setup", setup, worst(value[0] for value in handed)),
                                        ("hold", hold, worst(value[1] for value in handed))):
                if (mine is None) != (theirs is None):
                    differences.append(f"{port} {check} {'unconstrained' if theirs is None else 'constrained'}")
                elif mine is not None:
                    largest = max(largest, abs(mine - theirs))
                    if abs(mine - theirs) > SLACK_TOLERANCE_PS:
                        differences.append(f"{port} {check} {theirs:.2f} against {mine:.2f} ps")
        result(not differences, f"{mode}: the hand-off SDC gives the design and all {len(reference_slacks) - 1} ports "
               f"the slack of the mode's own constraints, worst over both corners, within {SLACK_TOLERANCE_PS} ps "
               f"(largest difference {largest:.2f} ps){'; ' + ', '.join(differences[:4]) if differences else ''}")

    # The models' figures against the routed database at their corners
    bounded = set()
    reference = sessions.get(f"constraints-{modes[0]}") if modes else None
    if reference:
        bounded = {finding.split()[-1] for finding in check_setup_findings(reference.get("check_setup", []))
                   if "set_input_delay" in finding}
    for corner in CORNERS:
        model = sessions.get(f"model-{corner}")
        database = sessions.get(f"database-{corner}")
        if not model or not database:
            continue
        model_figures = figures(model.get("probe", []), "FIGURE")
        database_figures = figures(database.get("probe", []), "FIGURE")
        keys = set(model_figures) | set(database_figures)
        skipped = sorted({key[2] for key in keys if key[2] in bounded})
        if skipped:
            info(f"edec_{corner}.lib: {', '.join(skipped)} not compared, since the constraints bound their paths by "
                 f"set_max_delay and give them no input delay")
        keys = {key for key in keys if key[2] not in bounded}
        for check in ("clock_to_output_max", "clock_to_output_min", "setup", "hold"):
            group = sorted(key for key in keys if key[0] == check)
            problems = []
            largest = 0.0
            for key in group:
                if key not in model_figures or key not in database_figures:
                    problems.append(f"{key[2]} to {key[1]} only in the {'database' if key in database_figures else 'model'}")
                    continue
                difference = float(model_figures[key]) - float(database_figures[key])
                largest = max(largest, abs(difference))
                pessimistic = difference > 0 if check == "clock_to_output_max" else \
                    difference < 0 if check == "clock_to_output_min" else False
                if abs(difference) > MODEL_TOLERANCE_PS and pessimistic and abs(difference) <= MODEL_PESSIMISM_PS:
                    info(f"edec_{corner}.lib {check.replace('_', ' ')}: {key[2]} to {key[1]} {model_figures[key]} "
                         f"against {database_figures[key]} ps, pessimistic by {abs(difference):.2f} ps "
                         f"(within {MODEL_PESSIMISM_PS} ps)")
                elif abs(difference) > MODEL_TOLERANCE_PS:
                    problems.append(f"{key[2]} to {key[1]} {model_figures[key]} against {database_figures[key]} ps")
            result(bool(group) and not problems, f"edec_{corner}.lib {check.replace('_', ' ')}: {len(group)} arcs within "
                   f"{MODEL_TOLERANCE_PS} ps of the routed database, or {MODEL_PESSIMISM_PS} ps on the pessimistic side "
                   f"(largest difference {largest:.2f} ps)"
                   f"{'; ' + ', '.join(problems[:4]) if problems else ''}")

    print("VIEWS CHECK FAIL" if failures else "VIEWS CHECK PASS", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
