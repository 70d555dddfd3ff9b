#!/usr/bin/env python3
# ============================================================================
# check_eco_rtl.py  -  ECO's RTL change against its changed cones
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CLOCK_GATE_MODEL = """module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
"""

UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+ \\?(\S+)_gold \[(\d+)\] \\?(\S+)_gate")
UNPROVEN_BIT = re.compile(r"^\s*Unproven \$equiv \S+ \\?(\S+)_gold \\?(\S+)_gate")
STATUS = re.compile(r"Found (\d+) \$equiv cells in equiv")


def fail(message):
    print(f"FAIL check-eco-rtl {message}")
    sys.exit(1)


def changed_files(patches):
    files = []
    for patch in patches:
        with open(patch) as handle:
            for line in handle:
                match = re.match(r"^\+\+\+ b/(rtl/\S+\.sv)", line)
                if match and match.group(1) not in files:
                    files.append(match.group(1))
    return files


def rtl_sections(patch):
    """The parts of a patch that change RTL files."""
    with open(patch) as handle:
        parts = re.split(r"(?m)^(?=diff --git )", handle.read())
    return "".join(part for part in parts if re.match(r"diff --git a/rtl/\S+ b/rtl/", part))


def register_leaf(entry):
    """Cone report name without its instance, pin and synthesis suffix."""
    name = entry.rsplit("/", 1)[0] if entry.endswith(("/D", "/DE")) else entry
    name = name.split("/", 1)[1] if "/" in name else name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cone_registers(report):
    names = set()
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("changed", "added"):
                names.add(register_leaf(fields[1]))
    return names


def run_yosys(yosys, script, stem):
    with open(stem + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run([yosys, "-q", "-l", stem + ".log", stem + ".ys"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped, see {stem}.log")
    return stem + ".log"


def main():
    parser = argparse.ArgumentParser(description="registers that an ECO's RTL change reaches, by module")
    parser.add_argument("--patches", nargs="+", required=True, help="the ECO's patches")
    parser.add_argument("--cones", required=True, help="the ECO stage's cone report")
    parser.add_argument("--files", nargs="+", required=True, help="design.json's RTL files, in order")
    parser.add_argument("--top", required=True, help="the design's top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()

    for path in options.patches + [options.cones]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    expected = cone_registers(options.cones)
    changed = changed_files(options.patches)
    if not changed:
        fail("the patches change no RTL file")

    # The base RTL is the patched copy's with the patches taken back
    shutil.rmtree(options.work, ignore_errors=True)
    base = os.path.join(options.work, "base")
    os.makedirs(base)
    shutil.copytree("rtl", os.path.join(base, "rtl"))
    for patch in reversed(options.patches):
        result = subprocess.run(["patch", "-R", "-p1", "-F0", "-s", "-d", base],
                                input=rtl_sections(patch), capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not come off the RTL: {result.stdout.strip()} {result.stderr.strip()}")
    with open(os.path.join(options.work, "clock_gate_cell.v"), "w") as handle:
        handle.write(CLOCK_GATE_MODEL)

    # Each changed unit, flattened with the modules below it, base against
    # patched. The top holds the SRAMs, whose outputs no proof can match, so
    # it is left out and named.
    unexplained = []
    proven = 0
    compared = 0
    for path in changed:
        module = os.path.splitext(os.path.basename(path))[0]
        if module == options.top:
            print(f"{module:18s} not compared (the top, with the SRAM macros)")
            continue
        compared += 1
        script = []
        for copy, root in (("gold", base), ("gate", ".")):
            sources = " ".join(os.path.join(root, name) for name in options.files)
            script += [f"read_verilog {options.work}/clock_gate_cell.v"]
            script += [f"read_slang --top {module} --single-unit {sources}",
                       f"hierarchy -top {module}", "proc", "memory_map", "flatten", "opt_clean"]
            script += [f"rename {module} {copy}", f"design -stash {copy}"]
        script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate"]
        lists = {}
        listing = os.path.join(options.work, f"{module}_names")
        selections = {"ports": "{copy}/x:*", "wires": "{copy}/w:*",
                      "registers": "{copy}/t:$*dff* %co:+[Q] {copy}/w:* %i"}
        queries = [f"tee -q -o {listing}_{copy}_{kind}.txt select -list {pattern.format(copy=copy)}"
                   for copy in ("gold", "gate") for kind, pattern in selections.items()]
        run_yosys(options.yosys, script + queries, listing)
        for copy in ("gold", "gate"):
            for kind in selections:
                with open(f"{listing}_{copy}_{kind}.txt") as handle:
                    lists[copy, kind] = {line.strip().split("/", 1)[1] for line in handle if "/" in line}

        # Ports that one copy alone has become wires there: a new output is
        # left to the bench, and a new input is free
        for copy, other in (("gold", "gate"), ("gate", "gold")):
            for port in sorted(lists[copy, "ports"] - lists[other, "ports"]):
                script.append(f"delete -port {copy}/{port}")
                print(f"{module:18s} port {port} only in the {'base' if copy == 'gold' else 'patched'} RTL")

        # Registers and ports are compared, so that a difference is named by
        # the register whose next state it changes
        kept = set()
        for copy in ("gold", "gate"):
            kept |= lists[copy, "ports"] | lists[copy, "registers"]
        blacklist = os.path.join(options.work, f"{module}_blacklist.txt")
        with open(blacklist, "w") as handle:
            for name in sorted((lists["gold", "wires"] | lists["gate", "wires"]) - kept):
                handle.write(name + "\n")

        script += [f"equiv_make -blacklist {blacklist} gold gate equiv", "hierarchy -top equiv", "async2sync",
                   "equiv_simple -seq 2"]
        if module != options.top:
            script += ["equiv_induct"]
        script += ["equiv_status"]
        log_path = run_yosys(options.yosys, script, os.path.join(options.work, module))
        cells = None
        found = []
        with open(log_path) as handle:
            for line in handle:
                status = STATUS.search(line)
                if status:
                    cells = int(status.group(1))
                match = UNPROVEN.match(line)
                if match:
                    found.append(f"{match.group(1)}[{match.group(2)}]")
                elif line.lstrip().startswith("Unproven"):
                    bit = UNPROVEN_BIT.match(line)
                    if not bit:
                        fail(f"unread line in {log_path}: {line.strip()}")
                    found.append(bit.group(1))
        if cells is None:
            fail(f"no equivalence status for {module}, see {log_path}")
        proven += cells - len(found)
        extra = [name for name in found if name not in expected]
        print(f"{module:18s} {cells} register and port bits compared, {len(found)} differ, "
              f"{len(found) - len(extra)} of them registers of the cone report")
        unexplained += [f"{module}.{name}" for name in extra]

    if unexplained:
        fail(f"{len(unexplained)} signals differ outside the cone report, "
             f"for example {', '.join(unexplained[:3])}")
    if not compared:
        fail("no changed module could be compared")
    print(f"PASS check-eco-rtl {compared} of {len(changed)} changed modules, {proven} register and port bits "
          f"equal to the base RTL, every difference a register of the cone report")


if __name__ == "__main__":
    main()
