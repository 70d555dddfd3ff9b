#!/usr/bin/env python3
# ============================================================================
# check_handoff.py  -  hand-off views complete and consistent
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, design):
    """Bit names and directions of the design module's ports."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$\\\[\].]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = (int(high), int(low)) if high is not None else None
                for bit in expand(name, width):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\(|endmodule)", line):
                break
    return ports


def lef_macro(path, design):
    """Size, signal pins with directions and supply pins of the macro."""
    size = None
    signals = {}
    supplies = {}
    pin = direction = use = None
    found = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == design
            elif not found:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    supplies[pin] = use
                else:
                    signals[pin] = direction
                pin = None
    if not found:
        return None
    return size, signals, supplies


def spef_ports(path):
    """Design name and port names of a SPEF, through its name map."""
    design = None
    names = {}
    ports = set()
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET") or words[0] == "*R_NET":
                break
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(names.get(words[0], words[0]))
    return design, {name.replace("\\", "") for name in ports}


def liberty_pins(path, design):
    """Pin names in the cell of a Liberty file."""
    pins = set()
    inside = False
    with open(path) as liberty:
        for line in liberty:
            cell = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if cell:
                inside = cell.group(1) == design
                continue
            if inside:
                pin = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if pin:
                    pins.add(pin.group(1))
    return pins


def run_sta(script, log_path, threads):
    """Runs OpenSTA on a script and returns its output; any warning or error fails."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(name)
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    problems = [line for line in output.splitlines() if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]
    if result.returncode != 0 and not problems:
        problems = [f"sta exited with {result.returncode}"]
    return output, problems


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------


def clock_to_output(lib_path, design, ports, clocks, work, threads):
    """Worst clock-to-output of each registered output port, through OpenSTA."""
    inputs = [name for name, direction in ports.items() if direction == "input"]
    buses = {}
    for bit in ports:
        base = bit.split("[")[0]
        buses.setdefault(base, []).append(bit)
    wrapper = os.path.join(work, "handoff_top.v")
    with open(wrapper, "w") as verilog:
        declared = []
        connections = []
        for base, bits in buses.items():
            direction = ports[bits[0]]
            if bits[0] == base:
                declared.append(f"  {direction} {base};")
            else:
                indices = [int(bit.split("[")[1].rstrip("]")) for bit in bits]
                declared.append(f"  {direction} [{max(indices)}:{min(indices)}] {base};")
            connections.append(f".{base}({base})")
        verilog.write(f"module handoff_top ({', '.join(buses)});\n")
        verilog.write("\n".join(declared) + "\n")
        verilog.write(f"  {design} u_block ({', '.join(connections)});\n")
        verilog.write("endmodule\n")
    script = f"""
read_liberty {lib_path}
read_verilog {wrapper}
link_design handoff_top
{''.join(f'create_clock -name {clock} -period 10 [get_ports {clock}]{chr(10)}' for clock in clocks)}
set_propagated_clock [all_clocks]
set_load 0.015 [all_outputs]
set_input_transition 0.1 [get_ports {{{' '.join(name for name in inputs if name not in clocks)}}}]
report_checks -unconstrained -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -format json
"""
    output, problems = run_sta(script, os.path.join(work, os.path.basename(lib_path) + ".sta.log"), threads)
    if problems:
        return None, problems
    start = output.find('{"checks"')
    if start < 0:
        return None, ["no path report"]
    report, _ = json.JSONDecoder().raw_decode(output[start:])
    arrivals = {}
    for check in report["checks"]:
        if not check.get("source_clock") or not check.get("source_path"):
            continue
        arrivals[check["endpoint"]] = check["source_path"][-1]["arrival"] * 1e9
    return arrivals, []


def check_views(args):
    failures = []
    notes = []
    design = args.design
    base = os.path.join(args.dir, design)
    work = os.path.join(args.dir, "objects", "check")
    os.makedirs(work, exist_ok=True)

    # Files
    files = [base + ".gds", base + ".lef", base + ".v"]
    files += [f"{base}_{corner}.lib" for corner in args.corners]
    files += [f"{base}_{corner}.spef" for corner in args.corners]
    files += [f"{base}_{mode}.sdc" for mode in args.modes]
    files += [os.path.join(args.dir, f"timing_func_{corner}.rpt") for corner in args.corners]
    missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print(f"FAIL check-handoff missing views: {', '.join(missing)}")
        return 1

    # Netlist
    ports = netlist_ports(base + ".v", design)
    if not ports:
        print(f"FAIL check-handoff no ports of {design} in {base}.v")
        return 1
    signal_bits = set(ports)
    print(f"netlist     {len(ports)} port bits")

    # LEF against the netlist
    macro = lef_macro(base + ".lef", design)
    if macro is None:
        failures.append(f"LEF has no macro {design}")
    else:
        size, signals, supplies = macro
        absent = sorted(signal_bits - set(signals))
        extra = sorted(set(signals) - signal_bits)
        turned = sorted(bit for bit in signal_bits & set(signals) if signals[bit] != ports[bit])
        if absent:
            failures.append(f"LEF lacks pins {', '.join(absent)}")
        if extra:
            failures.append(f"LEF has pins not in the netlist: {', '.join(extra)}")
        if turned:
            failures.append(f"LEF pin directions differ: {', '.join(turned)}")
        if sorted(supplies.values()) != ["GROUND", "POWER"]:
            failures.append(f"LEF supply pins are {supplies}, not one power and one ground")
        print(f"lef         {len(signals)} signal pins, supplies {', '.join(sorted(supplies))}, size {size[0]} x {size[1]} um")

        # GDS against the LEF outline
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(base + ".gds")
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [design]:
                failures.append(f"GDS top cells are {tops}, not {design}")
            else:
                box = layout.top_cell().dbbox()
                print(f"gds         top cell {design}, {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
                if box.left < -0.005 or box.bottom < -0.005 or box.right > size[0] + 0.005 or box.top > size[1] + 0.005:
                    failures.append(f"GDS extent {box} leaves the LEF outline {size[0]} x {size[1]}")
        except ImportError:
            failures.append("the klayout module is not available to read the GDS")

    # SPEF against the netlist
    for corner in args.corners:
        spef_design, spef_port_set = spef_ports(f"{base}_{corner}.spef")
        if spef_design != design:
            failures.append(f"SPEF {corner} is of design {spef_design}")
        elif spef_port_set != signal_bits:
            difference = sorted(spef_port_set ^ signal_bits)
            failures.append(f"SPEF {corner} ports differ from the netlist: {', '.join(difference[:8])}")
        else:
            print(f"spef        {corner}: {design}, {len(spef_port_set)} ports")

    # Liberty: pins, and clock-to-output ordered from slow to fast
    arrivals = {}
    for corner in args.corners:
        lib_path = f"{base}_{corner}.lib"
        # write_timing_model gives the supply nets plain input pins
        pins = liberty_pins(lib_path, design) - set(supplies if macro else ())
        if pins != signal_bits:
            difference = sorted(pins ^ signal_bits)
            failures.append(f"Liberty {corner} pins differ from the netlist: {', '.join(difference[:8])}")
            continue
        corner_arrivals, problems = clock_to_output(lib_path, design, ports, args.clocks, work, args.threads)
        if problems:
            failures.append(f"OpenSTA on the {corner} Liberty: {problems[0]}")
            continue
        if not corner_arrivals:
            failures.append(f"Liberty {corner} has no clock-to-output arc")
            continue
        arrivals[corner] = corner_arrivals
        worst = max(corner_arrivals, key=corner_arrivals.get)
        print(f"liberty     {corner}: {len(corner_arrivals)} registered outputs, worst clock-to-output "
              f"{corner_arrivals[worst]:.3f} ns at {worst}")
    if len(arrivals) == len(args.corners):
        registered = set.intersection(*(set(found) for found in arrivals.values()))
        disordered = []
        for port in sorted(registered):
            values = [arrivals[corner][port] for corner in args.corners]
            if any(slower <= faster for slower, faster in zip(values, values[1:])):
                disordered.append(f"{port} ({' / '.join(f'{value:.3f}' for value in values)} ns)")
        if not registered:
            failures.append("no output port has a clock-to-output arc at every corner")
        elif disordered:
            failures.append(f"clock-to-output not ordered {' > '.join(args.corners)} at {len(disordered)} of "
                            f"{len(registered)} ports, first {disordered[0]}")
        else:
            print(f"ordering    {' > '.join(args.corners)} at all {len(registered)} registered outputs")

    # SDC of each mode on the netlist, with the limits' clock periods
    with open(args.limits, "rb") as handle:
        clock_limits = tomllib.load(handle).get("timing", {}).get("clock", [])
    for mode in args.modes:
        expected = []
        for clock in args.clocks:
            for entry in clock_limits:
                if "period_ns" in entry and mode in entry.get("modes", [mode]) \
                        and any(fnmatch.fnmatchcase(clock, name) for name in entry["name"]):
                    expected.append((clock, entry["period_ns"]))
                    break
            else:
                failures.append(f"the limits give no period of {clock} in {mode}")
        script = ["read_liberty " + path for path in args.liberty]
        script += [f"read_verilog {base}.v", f"link_design {design}", f"read_sdc {base}_{mode}.sdc"]
        script += [f'puts "period {clock} [get_property [get_clocks {clock}] period]"' for clock, _ in expected]
        output, problems = run_sta("\n".join(script) + "\n", os.path.join(work, f"sdc_{mode}.sta.log"), args.threads)
        if problems:
            failures.append(f"SDC {mode} on the netlist: {problems[0]}")
            continue
        periods = dict(re.findall(r"^period (\S+) (\S+)$", output, re.M))
        wrong = [f"{clock} {periods.get(clock)} for {period}" for clock, period in expected
                 if clock not in periods or abs(float(periods[clock]) - float(period)) > 0.0005]
        if wrong:
            failures.append(f"SDC {mode} clock periods: {', '.join(wrong)}")
        else:
            print(f"sdc         {mode}: reads on the netlist, {', '.join(f'{c} {p} ns' for c, p in expected)}")

    # Timing reports
    for corner in args.corners:
        with open(os.path.join(args.dir, f"timing_func_{corner}.rpt")) as report:
            text = report.read()
        setup = re.search(r"^worst slack max (\S+)", text, re.M)
        hold = re.search(r"^worst slack min (\S+)", text, re.M)
        source = re.search(r"^parasitics\s+(\S+)", text, re.M)
        if not (setup and hold and source):
            failures.append(f"timing report {corner} lacks the worst slack or parasitics line")
            continue
        if source.group(1) == "estimate" and "estimated parasitics, not for hand-off" not in notes:
            notes.append("estimated parasitics, not for hand-off")
        print(f"timing      {corner}: setup {setup.group(1)} ns, hold {hold.group(1)} ns, parasitics {source.group(1)}")

    if failures:
        print(f"FAIL check-handoff {'; '.join(failures)}")
        return 1
    print(f"PASS check-handoff {args.dir}: {len(files)} views complete and consistent"
          + (f" ({'; '.join(notes)})" if notes else ""))
    return 0


# ----------------------------------------------------------------------------
# IR drop from the sign-off run
# ----------------------------------------------------------------------------


def walk(node, path=()):
    if isinstance(node, dict):
        for key, value in node.items():
            yield path + (key,), value
            yield from walk(value, path + (key,))
    elif isinstance(node, list):
        for index, value in enumerate(node):
            yield path + (index,), value
            yield from walk(value, path + (index,))


def ir_lines(args):
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff-ir {args.report}: {error}")
        return 1
    figures = {}
    checks = []
    for path, value in walk(report):
        key = path[-1]
        if isinstance(key, str) and re.match(r"(ir_drop|power_mw)", key) and isinstance(value, (int, float)):
            figures[key] = value
        if isinstance(value, dict) and (value.get("name") == "ir" or key == "ir"):
            checks.append(value)
    verdict = report.get("verdict") if isinstance(report, dict) else None
    if not any(key.startswith("ir_drop") for key in figures) or not checks:
        print(f"FAIL handoff-ir {args.report} holds no ir check or ir_drop figure")
        return 1
    lines = [f"source      {args.report}", f"verdict     {verdict}"]
    for check in checks:
        status = check.get("status") or check.get("verdict") or check.get("result")
        lines.append(f"check ir    {status}")
        for item in check.get("items", []):
            lines.append(f"  item      {json.dumps(item, sort_keys=True)[:200]}")
    for key in sorted(figures):
        lines.append(f"{key:<24}{figures[key]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--dir", required=True)
    views.add_argument("--design", required=True)
    views.add_argument("--corners", nargs="+", required=True, help="slowest first")
    views.add_argument("--modes", nargs="+", required=True)
    views.add_argument("--clocks", nargs="+", required=True)
    views.add_argument("--limits", required=True, help="the clock periods of each mode")
    views.add_argument("--liberty", nargs="+", required=True, help="views to read the netlist with")
    views.add_argument("--threads", type=int, default=2)
    ir = commands.add_parser("ir")
    ir.add_argument("--report", required=True)
    ir.add_argument("--out", required=True)
    args = parser.parse_args()
    return check_views(args) if args.command == "views" else ir_lines(args)


if __name__ == "__main__":
    sys.exit(main())
