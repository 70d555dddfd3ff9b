# ============================================================================
# eco_cones.py  -  changed register cones between two synthesized netlists
# ============================================================================

import argparse
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

import cell_models
import gate_netlist

AUTO_NAME = re.compile(r"(^|/)_[0-9]+_$")
PATTERNS = 2048


class ConeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

class Library:
    """Directions, kinds and output functions of the kit's cells."""

    def __init__(self, liberty, lef_paths):
        self.cells = cell_models.read_liberty(liberty)
        self.macros = read_lef_pins(lef_paths)
        self.functions = {}

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].direction(pin)
        if master in self.macros:
            base = re.sub(r"\[[0-9]+\]$", "", pin)
            return self.macros[master].get(pin, self.macros[master].get(base))
        raise ConeError(f"cell {master} is in neither the Liberty file nor a macro LEF")

    def is_leaf(self, master):
        """Registers, latches, clock gates and macros end a cone."""
        cell = self.cells.get(master)
        return cell is None or bool(cell.flops or cell.latches or cell.stateful)

    def is_register(self, master):
        cell = self.cells.get(master)
        return cell is not None and bool(cell.flops)

    def clock_pin(self, master):
        clocked = self.cells[master].flops[0].attributes.get("clocked_on", "")
        names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", clocked)
        return names[0] if names else None

    def inverted_state(self, master, pin):
        function = re.sub(r"\s", "", self.cells[master].pins[pin].get("function", ""))
        return "IQN" in function or function.startswith("!")

    def function(self, master, output):
        """Inputs, evaluator on bit vectors, and truth table of one output."""
        key = (master, output)
        if key not in self.functions:
            cell = self.cells[master]
            inputs = sorted(cell.signal_pins("input"))
            expression = cell_models.translate(cell.pins[output]["function"])
            expression = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
            evaluate = eval(f"lambda {', '.join(inputs) or '_'}: {expression}")
            table = []
            for values in itertools.product((0, 1), repeat=len(inputs)):
                if evaluate(*([-value for value in values] or [0])) & 1:
                    table.append("".join(map(str, values)))
            self.functions[key] = (inputs, evaluate, table)
        return self.functions[key]


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    macros[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class FlatNetlist:
    """Leaf cells of a hierarchical netlist, named as the database names them."""

    def __init__(self, path, library):
        modules = gate_netlist.read_netlist(path)
        self.modules = modules
        self.top = gate_netlist.top_module(modules)
        self.library = library
        self.alias = {}
        self.cells = {}
        self.module_of = {}
        self.flatten(modules, self.top, "")

        self.driver = {}
        self.loads = defaultdict(list)
        for cell in self.cells.values():
            for pin in list(cell.pins):
                direction = library.direction(cell.master, pin)
                if direction is None:
                    raise ConeError(f"{cell.master}/{pin} has no direction")
                if direction == "internal":
                    del cell.pins[pin]
                    continue
                net = self.find(cell.pins[pin])
                cell.pins[pin] = net
                if direction == "output":
                    if net in self.driver:
                        raise ConeError(f"net {net} has two drivers in {path}")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))

        self.inputs = set()
        self.outputs = {}
        for port, direction in self.top.directions.items():
            for bit in gate_netlist.port_bits(self.top, port):
                if direction == "input":
                    self.inputs.add(self.find(bit))
                elif direction == "output":
                    self.outputs[bit] = self.find(bit)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias.get(net, net)
        return root

    def union(self, outer, inner):
        outer, inner = self.find(outer), self.find(inner)
        if outer == inner:
            return
        # Constants and the outer net name the class
        if inner.startswith("1'b"):
            outer, inner = inner, outer
        self.alias[inner] = outer

    def flatten(self, modules, module, prefix):
        self.module_of[prefix] = module.name

        def flat(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module.assigns:
            self.union(flat(right), flat(left))
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                child = modules[instance.cell]
                for port, bits in instance.connections.items():
                    inner = gate_netlist.port_bits(child, port)
                    if len(inner) != len(bits):
                        raise ConeError(f"{name}.{port}: {len(bits)} bits for a port of {len(inner)}")
                    for outer_bit, inner_bit in zip(bits, inner):
                        self.union(flat(outer_bit), f"{name}/{inner_bit}")
                self.flatten(modules, child, name + "/")
                continue
            pins = {}
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    pins[pin] = flat(bits[0])
                else:
                    for index, bit in zip(reversed(range(len(bits))), bits):
                        pins[f"{pin}[{index}]"] = flat(bit)
            self.cells[name] = Cell(name, instance.cell, pins)

    def is_leaf(self, cell):
        return self.library.is_leaf(cell.master)

    def inputs_of(self, cell):
        return sorted((pin, net) for pin, net in cell.pins.items()
                      if self.library.direction(cell.master, pin) != "output")

    def order(self, nets):
        """Nets with every gate input ahead of the gate's outputs."""
        done = set()
        result = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                if net in self.driver:
                    cell = self.cells[self.driver[net][0]]
                    if not self.is_leaf(cell):
                        stack.extend((pin_net, False) for _, pin_net in self.inputs_of(cell) if pin_net not in done)
        return result


# ----------------------------------------------------------------------------
# Structural hashes and simulation
# ----------------------------------------------------------------------------

def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()


def random_word(name):
    """Bits of a cone leaf over the patterns, a quarter of them biased."""
    generator = random.Random(digest(name))
    word = generator.getrandbits(PATTERNS)
    quarter = PATTERNS // 4
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return (word & ~((1 << quarter) - 1)) | sparse


class Model:
    """Leaf names, structural hashes and simulated words of every net."""

    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.mask = (1 << PATTERNS) - 1
        self.leaf_memo = {}
        self.shape = {}
        self.word = {}

    def leaf(self, net):
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        netlist = self.netlist
        result = None
        if net.startswith("1'b"):
            result = f"const:{net[3:]}"
        elif net in netlist.driver:
            cell_name, pin = netlist.driver[net]
            cell = netlist.cells[cell_name]
            if netlist.is_leaf(cell):
                result = f"pin:{self.register_names.get(cell_name, cell_name)}:{pin}"
        elif net in netlist.inputs:
            result = f"port:{net}"
        else:
            result = f"undriven:{net}"
        self.leaf_memo[net] = result
        return result

    def evaluate(self, nets, state_words):
        netlist = self.netlist
        library = netlist.library
        for net in netlist.order(nets):
            if net in self.word:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.shape[net] = leaf
                kind, _, rest = leaf.partition(":")
                if kind == "const":
                    self.word[net] = self.mask if rest == "1" else 0
                elif kind == "pin":
                    cell_name, pin = netlist.driver[net]
                    cell = netlist.cells[cell_name]
                    name = self.register_names.get(cell_name, cell_name)
                    if library.is_register(cell.master):
                        value = state_words(name, cell.master)
                        self.word[net] = (~value & self.mask) if library.inverted_state(cell.master, pin) else value
                    else:
                        self.word[net] = random_word(leaf)
                else:
                    self.word[net] = random_word(leaf)
                continue
            cell_name, output = netlist.driver[net]
            cell = netlist.cells[cell_name]
            inputs, function, _ = library.function(cell.master, output)
            values = [self.word[cell.pins[pin]] if pin in cell.pins else 0 for pin in inputs]
            self.word[net] = function(*values) & self.mask if inputs else function(0) & self.mask
            self.shape[net] = digest(cell.master + ":" + output + "(" +
                                     ",".join(f"{pin}={self.shape[cell.pins[pin]]}" for pin in inputs if pin in cell.pins) + ")")


def state_word_source(fresh):
    """Register states: one word for each name, or one word shared by all names of a master."""
    def state(name, master):
        if name in fresh:
            return random_word("fresh:" + master)
        return random_word("state:" + name)
    return state


def endpoints(netlist):
    """Cone ends: every input pin of a leaf cell and every output port."""
    ends = {}
    library = netlist.library
    for cell in netlist.cells.values():
        if netlist.is_leaf(cell):
            for pin, net in netlist.inputs_of(cell):
                kind = "clock" if library.is_register(cell.master) and pin == library.clock_pin(cell.master) else "pin"
                ends[(kind, cell.name, pin)] = net
    for bit, net in netlist.outputs.items():
        ends[("port", bit, "")] = net
    return ends


# ----------------------------------------------------------------------------
# Equivalence proof
# ----------------------------------------------------------------------------

def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: f"${ord(match.group(0)):x}$", text)


def prove(claims, base, base_model, new, new_model, work, abc):
    """The claims (base net, new net) that ABC proves equal, by a miter of both cones."""
    if not claims:
        return set()
    lines = []
    inputs = set()
    written = set()

    def write_cone(netlist, model, tag, net):
        for current in netlist.order([net]):
            key = (tag, current)
            if key in written:
                continue
            written.add(key)
            name = f"{tag}_{blif_name(current)}"
            leaf = model.leaf(current)
            if leaf is not None:
                if leaf == "const:0":
                    lines.append(f".names {name}")
                elif leaf == "const:1":
                    lines.append(f".names {name}\n1")
                else:
                    source = "leaf_" + blif_name(leaf)
                    inputs.add(source)
                    lines.append(f".names {source} {name}\n1 1")
                continue
            cell_name, output = netlist.driver[current]
            cell = netlist.cells[cell_name]
            pins, _, table = netlist.library.function(cell.master, output)
            sources = [f"{tag}_{blif_name(cell.pins[pin])}" if pin in cell.pins else "const_zero" for pin in pins]
            lines.append(f".names {' '.join(sources)} {name}")
            lines.extend(f"{row} 1" for row in table)

    outputs = []
    for index, (base_net, new_net) in enumerate(claims):
        write_cone(base, base_model, "b", base_net)
        write_cone(new, new_model, "n", new_net)
        output = f"claim_{index}"
        outputs.append(output)
        lines.append(f".names b_{blif_name(base_net)} n_{blif_name(new_net)} {output}\n10 1\n01 1")

    miter = os.path.join(work, "miter.blif")
    proved = os.path.join(work, "miter_proved.blif")
    with open(miter, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names const_zero\n")
        handle.write("\n".join(lines) + "\n.end\n")
    command = f"read_blif {miter}; strash; fraig -C 20000; fraig -C 200000; write_blif {proved}"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(proved):
        raise ConeError(f"ABC stopped on the miter: {result.stdout[-400:]} {result.stderr[-400:]}")

    constant = set()
    with open(proved) as handle:
        text = handle.read()
    for match in re.finditer(r"^\.names (claim_[0-9]+)\n((?:[ 01-]*\n)*)", text, re.MULTILINE):
        rows = [row.strip() for row in match.group(2).splitlines() if row.strip()]
        if not rows or rows == ["0"]:
            constant.add(int(match.group(1)[6:]))
    return {claims[index] for index in constant}


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


class Patch:
    """Edits that give the database the new netlist's cones."""

    def __init__(self, base, base_model, new, new_model, final_cells, prefix, gone, proven, refused):
        self.base = base
        self.new = new
        self.new_model = new_model
        self.final_cells = final_cells
        self.prefix = prefix
        self.gone = gone
        self.lines = []
        self.created = {}
        self.gates = []
        self.claims = []

        # Base nets by shape, and by simulated word, driven by cells that the
        # database still holds
        self.by_shape = {}
        self.by_word = {}
        for net, (cell_name, pin) in base.driver.items():
            if cell_name not in final_cells or cell_name in gone or net not in base_model.word:
                continue
            self.by_shape.setdefault(base_model.shape[net], net)
            word = base_model.word[net]
            if word not in (0, base_model.mask):
                self.by_word.setdefault(word, []).append(net)
        self.proven = proven
        self.refused = refused

    def driver_reference(self, base_net):
        cell_name, pin = self.base.driver[base_net]
        return f"[eco_driver_net {tcl_word(cell_name)} {pin}]"

    def reference(self, net):
        """A Tcl word that names the database net carrying this new-netlist net."""
        if net in self.created:
            return self.created[net]
        model = self.new_model
        leaf = model.leaf(net)
        if leaf is not None and leaf.startswith("const:"):
            reference = f"[eco_constant {leaf[6:]}]"
        elif leaf is not None and leaf.startswith("port:"):
            reference = f"[eco_port_net {tcl_word(leaf[5:])}]"
        elif leaf is not None and leaf.startswith("undriven:"):
            raise ConeError(f"net {net} of the new netlist has no driver")
        elif model.shape[net] in self.by_shape:
            reference = self.driver_reference(self.by_shape[model.shape[net]])
        elif leaf is not None:
            _, cell_name, pin = leaf.split(":")
            reference = f"[eco_driver_net {tcl_word(cell_name)} {pin}]"
        else:
            reference = None
            for base_net in self.by_word.get(model.word[net], []):
                pair = (base_net, net)
                if pair in self.proven:
                    reference = self.driver_reference(base_net)
                    break
                if pair not in self.refused:
                    self.claims.append(pair)
                    break
            if reference is None:
                reference = self.copy_gate(net)
        self.created[net] = reference
        return reference

    def copy_gate(self, net):
        """Creates the gate driving a new-netlist net, after its inputs."""
        cell_name, output = self.new.driver[net]
        cell = self.new.cells[cell_name]
        gate = f"{self.prefix}_cell_{len(self.gates) + 1}"
        self.gates.append((gate, cell.master, cell_name))
        connections = []
        for pin, pin_net in sorted(cell.pins.items()):
            if self.new.library.direction(cell.master, pin) == "output":
                net_name = f"{self.prefix}_net_{len(self.gates)}_{pin}"
                self.created[pin_net] = f"[eco_net {tcl_word(net_name)}]"
                connections.append((pin, self.created[pin_net]))
        for pin, pin_net in sorted(cell.pins.items()):
            if self.new.library.direction(cell.master, pin) != "output":
                connections.append((pin, self.reference(pin_net)))
        self.lines.append(f"eco_gate {tcl_word(gate)} {cell.master} {tcl_word(cell_name)}")
        for pin, reference in connections:
            self.lines.append(f"eco_connect {tcl_word(gate)} {pin} {reference}")
        return self.created[net]


def read_final_cells(path):
    """Instances of the routed netlist with their masters."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s+\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(2)] = match.group(1)
    return cells


# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------

def number_of(name):
    return int(name.rsplit("_", 2)[-2])


def pair_numbered_registers(base, new, base_leaves, new_leaves):
    """Registers that synthesis numbered, paired in the order of their numbers.

    Synthesis numbers a module's unnamed cells in the order in which it makes
    them, so that a change of the module's logic shifts the numbers of
    registers that did not change, and a register's new number may be another
    register's base number. Where an instance holds as many numbered registers
    in both netlists, of the same masters in the same order, they are paired in
    that order.
    """
    def numbered(netlist, leaves):
        groups = defaultdict(list)
        for name in leaves:
            if AUTO_NAME.search(name) and netlist.library.is_register(netlist.cells[name].master):
                groups[prefix_of(name)].append(name)
        return {prefix: sorted(names, key=number_of) for prefix, names in groups.items()}

    pairs = {}
    base_groups = numbered(base, base_leaves)
    for prefix, new_names in numbered(new, new_leaves).items():
        base_names = base_groups.get(prefix, [])
        if new_names == base_names or len(new_names) != len(base_names):
            continue
        if any(base.cells[b].master != new.cells[n].master for b, n in zip(base_names, new_names)):
            continue
        pairs.update((n, b) for b, n in zip(base_names, new_names) if b != n)
    return pairs


def pair_generated_registers(base, new, base_only, new_only):
    """New names of registers that synthesis numbered afresh, by their inputs."""
    pairs = {}
    base_pool = {name for name in base_only if AUTO_NAME.search(name)}
    new_pool = {name for name in new_only if AUTO_NAME.search(name)}
    while base_pool and new_pool:
        keys = []
        for netlist, pool, names in ((base, base_pool, {}), (new, new_pool, pairs)):
            model = Model(netlist, names)
            state = state_word_source(pool)
            ends = [net for name in pool for _, net in netlist.inputs_of(netlist.cells[name])]
            model.evaluate(ends, state)
            groups = defaultdict(list)
            for name in pool:
                cell = netlist.cells[name]
                key = (cell.master, tuple((pin, model.word[net]) for pin, net in netlist.inputs_of(cell)))
                groups[key].append(name)
            keys.append(groups)
        matched = 0
        for key, base_names in keys[0].items():
            new_names = keys[1].get(key, [])
            if len(base_names) == 1 and len(new_names) == 1:
                pairs[new_names[0]] = base_names[0]
                base_pool.discard(base_names[0])
                new_pool.discard(new_names[0])
                matched += 1
        if not matched:
            break
    return pairs


# ----------------------------------------------------------------------------
# Netlist with the base's register names
# ----------------------------------------------------------------------------

MODULE_HEAD = re.compile(r"^\s*module\s+(?:\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*))")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def word(name):
    """A plain identifier as a whole word of Verilog text."""
    return re.compile(r"(?<![A-Za-z0-9_$\\])" + re.escape(name) + r"(?![A-Za-z0-9_$])")


def module_blocks(lines):
    """Line spans of each module of a netlist, by module name."""
    bounds = {}
    start = None
    for index, line in enumerate(lines):
        match = MODULE_HEAD.match(line)
        if match:
            start = (match.group(1) or match.group(2), index)
        elif line.strip().startswith("endmodule") and start is not None:
            bounds[start[0]] = (start[1], index)
            start = None
    return bounds


def rename_registers(text, module, names):
    """Module text with registers renamed; other identifiers in the way take a suffix."""
    for old in names:
        declaration = re.compile(r"^\s*\S+\s+" + re.escape(old) + r"\s*\(", re.MULTILINE)
        if len(declaration.findall(text)) != 1:
            raise ConeError(f"register {old} is not declared once in module {module}")
    holders = {old: f"eco_name_holder_{index}_" for index, old in enumerate(sorted(names))}
    for old, holder in holders.items():
        if word(holder).search(text):
            raise ConeError(f"{holder} is already a name in module {module}")
        text = word(old).sub(holder, text)
    for new in names.values():
        if word(new).search(text):
            aside = new + "eco_"
            if word(aside).search(text):
                raise ConeError(f"{aside} is already a name in module {module}")
            text = word(new).sub(aside, text)
    for old, holder in holders.items():
        text = word(holder).sub(names[old], text)
    return text


def cone_prefixes(netlist, nets):
    """Instances whose gates lie in the fan-in cones of some nets."""
    prefixes = set()
    for net in netlist.order(nets):
        if net in netlist.driver:
            cell_name = netlist.driver[net][0]
            if not netlist.is_leaf(netlist.cells[cell_name]):
                prefixes.add(prefix_of(cell_name))
    return prefixes


def prefix_of(name):
    head, _, _ = name.rpartition("/")
    return head + "/" if head else ""


def write_composed(base_path, new_path, output, base, new, renamed, changed_prefixes):
    """The changed RTL's netlist as the database can match it.

    A module that the change does not reach is written as the base's own,
    since synthesis of the changed RTL may build an unchanged module anew, as
    a structure that an equivalence proof cannot always decide. The other
    modules are the new netlist's, in which a register that synthesis
    numbered afresh takes its base name.
    """
    by_module = defaultdict(dict)
    for new_name, base_name in renamed.items():
        new_prefix, _, new_leaf = new_name.rpartition("/")
        base_prefix, _, base_leaf = base_name.rpartition("/")
        if new_prefix != base_prefix:
            raise ConeError(f"{new_name} is paired with {base_name} in another instance")
        if not (PLAIN.fullmatch(new_leaf) and PLAIN.fullmatch(base_leaf)):
            raise ConeError(f"{new_name} or {base_name} is not a plain name")
        module = new.module_of.get(prefix_of(new_name))
        if module is None:
            raise ConeError(f"no module is known for the instance of {new_name}")
        by_module[module][new_leaf] = base_leaf

    # Modules of changed instances, of a new port list, or of the top are the new netlist's
    changed_modules = {new.module_of[prefix] for prefix in changed_prefixes if prefix in new.module_of}
    changed_modules.add(new.top.name)
    for name, module in new.modules.items():
        other = base.modules.get(name)
        if other is None or (module.ports, module.directions, module.ranges) != \
                (other.ports, other.directions, other.ranges):
            changed_modules.add(name)

    with open(base_path) as handle:
        base_lines = handle.read().split("\n")
    with open(new_path) as handle:
        lines = handle.read().split("\n")
    base_bounds = module_blocks(base_lines)
    bounds = module_blocks(lines)
    for name in new.modules:
        if name not in bounds:
            raise ConeError(f"module {name} is not found in the text of {new_path}")

    kept = []
    for name, (first, last) in sorted(bounds.items(), key=lambda item: -item[1][0]):
        if name in changed_modules:
            text = "\n".join(lines[first:last + 1])
            if by_module.get(name):
                text = rename_registers(text, name, by_module[name])
            lines[first:last + 1] = text.split("\n")
        else:
            if name not in base_bounds:
                raise ConeError(f"module {name} is not found in the text of {base_path}")
            base_first, base_last = base_bounds[name]
            lines[first:last + 1] = base_lines[base_first:base_last + 1]
            kept.append(name)
    with open(output, "w") as handle:
        handle.write("// Generated by scripts/eco_cones.py: the synthesized netlist of the changed RTL, with the\n")
        handle.write("// base's modules where the change does not reach and the base's register names elsewhere\n")
        handle.write("\n".join(lines))
    return sorted(kept), sorted(changed_modules)


def check_composed(path, library, new, renamed):
    """Simulated cone ends of the written netlist against the new netlist's."""
    composed = FlatNetlist(path, library)
    composed_model = Model(composed, {})
    new_model = Model(new, renamed)
    state = state_word_source(set())
    composed_model.evaluate(list(composed.driver) + list(composed.loads) + list(composed.outputs.values()), state)
    new_model.evaluate(list(new.driver) + list(new.loads) + list(new.outputs.values()), state)
    composed_ends = endpoints(composed)
    differing = []
    for (kind, name, pin), net in endpoints(new).items():
        end = (kind, renamed.get(name, name), pin)
        if end not in composed_ends:
            raise ConeError(f"{end[1]}/{pin} of the new netlist is not in the written netlist")
        if kind == "clock":
            continue
        if composed_model.word[composed_ends[end]] != new_model.word[net]:
            differing.append(f"{end[1]}/{pin}")
    if len(composed_ends) != len(endpoints(new)):
        raise ConeError("the written netlist and the new netlist have different cone ends")
    if differing:
        raise ConeError(f"the written netlist differs from the new netlist at {len(differing)} cone ends, "
                        f"for example {differing[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="fan-in cones of registers whose logic changed")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their pin directions")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True, help="folder for the miter and its proof")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--patch", required=True, help="Tcl edits for flow/eco_patch.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--named", help="the new netlist with the base's unchanged modules and register names")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    library = Library(options.liberty, options.lef)
    base = FlatNetlist(options.base, library)
    new = FlatNetlist(options.new, library)
    final_cells = read_final_cells(options.final)

    # Registers by name, and those that synthesis numbered afresh by function
    base_leaves = {name for name, cell in base.cells.items() if base.is_leaf(cell)}
    new_leaves = {name for name, cell in new.cells.items() if new.is_leaf(cell)}
    renamed = pair_numbered_registers(base, new, base_leaves, new_leaves)
    numbered = len(renamed)
    base_pool = base_leaves - {renamed.get(name, name) for name in new_leaves}
    new_pool = {name for name in new_leaves if name not in renamed and name not in base_leaves}
    renamed.update(pair_generated_registers(base, new, base_pool, new_pool))
    mapped = {renamed.get(name, name) for name in new_leaves}
    added = sorted(name for name in new_leaves if renamed.get(name, name) not in base_leaves)

    # A new register whose name the base or the database gives to another
    # cell, such as a gate that synthesis numbered alike, takes a name of its
    # own, in the patch and in the written netlist
    taken = set(base.cells) | set(final_cells)
    fresh = {}
    for name in added:
        if name in taken:
            head = prefix_of(name)
            free = f"{head}{options.prefix}_reg_{re.sub(r'[^A-Za-z0-9_]', '_', name[len(head):]).strip('_')}"
            if free in taken or free in new.cells:
                raise ConeError(f"new register {name} and its free name {free} are both taken")
            fresh[name] = free
    renamed.update(fresh)
    removed = sorted(base_leaves - mapped)
    replaced = sorted(name for name in new_leaves if name not in added and
                      base.cells[renamed.get(name, name)].master != new.cells[name].master)
    missing = sorted(renamed.get(name, name) for name in new_leaves
                     if name not in added and renamed.get(name, name) not in final_cells)
    if missing:
        raise ConeError(f"{len(missing)} registers of the netlist are not in the database, for example {missing[0]}")
    gone = set(removed)

    # Every net of both netlists, simulated from the same register states
    base_model = Model(base, {})
    new_model = Model(new, renamed)
    state = state_word_source(set())
    base_model.evaluate(list(base.driver) + list(base.loads) + list(base.outputs.values()), state)
    new_model.evaluate(list(new.driver) + list(new.loads) + list(new.outputs.values()), state)

    # Cone ends whose function differs, or whose shape differs and is not proved equal
    base_ends = endpoints(base)
    new_ends = endpoints(new)
    changed = []
    claims = []
    for end, net in sorted(new_ends.items()):
        kind, name, pin = end
        if kind != "port" and (name in added or name in replaced):
            continue
        base_end = (kind, renamed.get(name, name), pin)
        if base_end not in base_ends:
            raise ConeError(f"{name}/{pin} is in the new netlist only")
        base_net = base_ends[base_end]
        if kind == "clock" and base_model.shape[base_net] != new_model.shape[net]:
            raise ConeError(f"the clock of {name} changes, which the clock tree cannot follow")
        if kind == "clock":
            continue
        if base_model.word[base_net] != new_model.word[net]:
            changed.append(end)
        elif base_model.shape[base_net] != new_model.shape[net]:
            claims.append((base_net, net, end))
    proven = prove([(b, n) for b, n, _ in claims], base, base_model, new, new_model, options.work, options.abc)
    unproven = [end for b, n, end in claims if (b, n) not in proven]
    changed = sorted(changed + unproven)

    # Register clocks and neighbours
    clock_users = defaultdict(list)
    for name, cell in base.cells.items():
        if library.is_register(cell.master) and name in final_cells and name not in gone:
            pin = library.clock_pin(cell.master)
            if pin:
                clock_users[base_model.shape[cell.pins[pin]]].append(name)
    votes = defaultdict(Counter)
    for name, cell in base.cells.items():
        if library.is_register(cell.master) and name in final_cells:
            votes[cell.master][final_cells[name]] += 1
    scan_masters = {master: counts.most_common(1)[0][0] for master, counts in votes.items()}

    # The patch, rebuilt while proofs refuse some reuses of base nets
    refused = set()
    reused = set()
    for attempt in range(6):
        patch = Patch(base, base_model, new, new_model, final_cells, options.prefix, gone, reused, refused)
        registers = []
        lines = []
        for name in added + replaced:
            cell = new.cells[name]
            if not library.is_register(cell.master):
                raise ConeError(f"{name} ({cell.master}) is a new latch, clock gate or macro")
            master = scan_masters.get(cell.master)
            if master is None:
                raise ConeError(f"no scan master is known for {cell.master} of {name}")
            clock = library.clock_pin(cell.master)
            # Every register of the database on the same clock, of which the
            # stage takes the nearest to the placed register
            neighbours = clock_users.get(new_model.shape[cell.pins[clock]], [])
            if not neighbours:
                raise ConeError(f"no register of the database shares the clock of {name}")
            cell_name = renamed.get(name, name)
            registers.append(f"eco_register {tcl_word(cell_name)} {master} {clock} "
                             f"{{{' '.join(tcl_word(peer) for peer in neighbours)}}}")
            for pin, net in new.inputs_of(cell):
                if pin == clock:
                    continue
                # A reset or enable that neighbours take on the same pin comes
                # from the nearest one's own branch of its buffer tree
                peers = [peer for peer in neighbours if pin in base.cells[peer].pins and
                         base_model.shape[base.cells[peer].pins[pin]] == new_model.shape[net]]
                if peers and not new_model.shape[net].startswith("const:"):
                    lines.append(f"eco_peer_connect {tcl_word(cell_name)} {pin} "
                                 f"{{{' '.join(tcl_word(peer) for peer in peers)}}}")
                else:
                    lines.append(f"eco_connect {tcl_word(cell_name)} {pin} {patch.reference(net)}")
        for kind, name, pin in changed:
            reference = patch.reference(new_ends[(kind, name, pin)])
            if kind == "port":
                lines.append(f"eco_rewire_port {tcl_word(name)} {reference}")
            else:
                lines.append(f"eco_rewire {tcl_word(renamed.get(name, name))} {pin} {reference}")
        for name in removed:
            lines.append(f"eco_remove_register {tcl_word(name)}")
        if not patch.claims:
            break
        proved = prove(patch.claims, base, base_model, new, new_model, options.work, options.abc)
        reused |= proved
        refused |= set(patch.claims) - proved
    else:
        raise ConeError("the reuse of base nets did not settle in six rounds of proofs")

    with open(options.patch, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from\n")
        handle.write(f"#   {options.base}\n#   {options.new}\n")
        handle.write("\n".join(registers + patch.lines + lines) + "\n")

    # Instances that the change reaches, for the netlist that sign-off compares
    kept = []
    if options.named:
        changed_prefixes = set()
        for kind, name, pin in changed:
            changed_prefixes.add(prefix_of(name) if kind != "port" else "")
            changed_prefixes |= cone_prefixes(new, [new_ends[(kind, name, pin)]])
            changed_prefixes |= cone_prefixes(base, [base_ends[(kind, renamed.get(name, name), pin)]])
        for name in added + replaced:
            changed_prefixes.add(prefix_of(name))
            changed_prefixes |= cone_prefixes(new, [net for _, net in new.inputs_of(new.cells[name])])
        for name in removed:
            changed_prefixes.add(prefix_of(name))
        kept, rewritten = write_composed(options.base, options.new, options.named, base, new, renamed,
                                         changed_prefixes)
        check_composed(options.named, library, new, renamed)

    gate_masters = Counter(master for _, master, _ in patch.gates)
    with open(options.report, "w") as handle:
        handle.write(f"registers added       {len(added)}\n")
        handle.write(f"registers removed     {len(removed)}\n")
        handle.write(f"registers replaced    {len(replaced)}\n")
        handle.write(f"registers renumbered  {len(renamed) - len(fresh)} ({numbered} in the order of their numbers)\n")
        handle.write(f"registers renamed     {len(fresh)} (a base cell holds the name)\n")
        handle.write(f"cone ends proved      {len(claims) - len(unproven)} of {len(claims)} with a new shape\n")
        handle.write(f"cone ends changed     {len(changed)}\n")
        handle.write(f"base nets reused      {len(reused)} by proof\n")
        handle.write(f"gates copied          {len(patch.gates)}\n")
        if options.named:
            handle.write(f"modules of the base   {len(kept)} of {len(new.modules)} in the written netlist\n")
        handle.write("\n")
        for name in added:
            handle.write(f"added     {name} {new.cells[name].master}\n")
        for name in removed:
            handle.write(f"removed   {name}\n")
        for name in replaced:
            handle.write(f"replaced  {name} {base.cells[renamed.get(name, name)].master} -> {new.cells[name].master}\n")
        for new_name, base_name in sorted(renamed.items()):
            if new_name in fresh:
                handle.write(f"named     {new_name} as {base_name}, since the base's {base.cells[new_name].master if new_name in base.cells else final_cells[new_name]} holds its name\n")
            else:
                handle.write(f"renamed   {new_name} is {base_name}\n")
        for kind, name, pin in changed:
            handle.write(f"changed   {name}{'/' + pin if pin else ''}\n")
        for master, count in sorted(gate_masters.items()):
            handle.write(f"gate      {master} {count}\n")
        if options.named:
            for name in rewritten:
                handle.write(f"module    {name} from the new netlist\n")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(replaced)} replaced, "
          f"{len(renamed) - len(fresh)} renumbered, {len(fresh)} renamed, {len(changed)} cone ends changed, "
          f"{len(patch.gates)} gates copied")


if __name__ == "__main__":
    try:
        main()
    except (ConeError, gate_netlist.NetlistError, cell_models.LibertyError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
