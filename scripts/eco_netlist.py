import argparse
import gzip
import re
import sys

CELL_RE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")


# an escaped Verilog name as the database and the records write it
def plain(name):
    return name[1:] if name.startswith("\\") else name


# a cell's function without its drive and threshold: DFFHQNx2_ASAP7_75t_SL is DFFHQN
def family(master):
    return re.sub(r"x(\d|p\d).*$", "", master)

SYMMETRIC_RE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


# each net named by the structure of its function: registers, macros and ports
# by their names, a gate by its kind and the names of its inputs. Buffers pass
# their input's name on and inverter pairs cancel, so that the buffers and
# sizes that repair changed do not hide a match
class Structure:

    def __init__(self, netlist, outputs, sequential, table):
        self.netlist = netlist
        self.outputs = outputs
        self.sequential = sequential
        self.table = table
        self.memo = {}
        self.inverted = {}

    def intern(self, entry):
        return self.table.setdefault(entry, len(self.table))

    def gate_key(self, net):
        netlist = self.netlist
        name, pin = netlist.driver[net]
        master, pins, _ = netlist.cells[name]
        kind = family(master)
        inputs = sorted((input_pin, self.memo[input_net]) for input_pin, input_net in pins.items()
                        if input_pin not in self.outputs.get(master, ()))
        if kind.startswith(("BUF", "HB")) and len(inputs) == 1:
            return inputs[0][1]
        if kind == "INV" and len(inputs) == 1:
            inner = self.inverted.get(inputs[0][1])
            if inner is not None:
                return inner
            key = self.intern(("INV", inputs[0][1]))
            self.inverted[key] = inputs[0][1]
            return key
        if SYMMETRIC_RE.match(kind):
            return self.intern((kind, pin, tuple(sorted(key for _, key in inputs))))
        return self.intern((kind, pin, tuple(inputs)))

    def key(self, net):
        netlist = self.netlist
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                kind = "port" if netlist.ports.get(current) == "input" else "undriven %d" % id(netlist)
                self.memo[current] = self.intern((kind, current))
                stack.pop()
                continue
            name, pin = driver
            master, pins, _ = netlist.cells[name]
            if master in self.sequential:
                self.memo[current] = self.intern(("output", name, pin))
                stack.pop()
                continue
            waiting = [input_net for input_pin, input_net in pins.items()
                       if input_pin not in self.outputs.get(master, ()) and input_net not in self.memo]
            if waiting and current not in visiting:
                visiting.add(current)
                stack.extend(waiting)
                continue
            if waiting:
                # a loop: the net keeps a name of its own
                self.memo[current] = self.intern(("loop %d" % id(netlist), current))
            else:
                self.memo[current] = self.gate_key(current)
            stack.pop()
        return self.memo[net]



# pin directions from the LEFs, sequential cells and clock pins from Liberty
def read_libraries(lef_files, lib_files):
    outputs = {}
    blocks = set()
    master = None
    pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    sequential = set(blocks)
    clocks = {}
    cell = None
    pin = None
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                text = line.strip()
                if text.startswith("cell"):
                    found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", text)
                    if found:
                        cell = found.group(1)
                        pin = None
                elif text.startswith("pin"):
                    found = re.match(r"pin\s*\(\s*\"?([^\s\")]+)", text)
                    if found:
                        pin = found.group(1)
                elif cell and text.startswith(("ff", "latch", "statetable")):
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                        sequential.add(cell)
                elif cell and text.startswith("clock_gating_integrated_cell"):
                    sequential.add(cell)
                elif cell and pin and text.startswith("clock") and re.match(r"clock\s*:\s*true", text):
                    clocks.setdefault(cell, set()).add(pin)
    return outputs, sequential, clocks


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            self.text = source.read()
        self.statements = self.text.split(";")
        self.cells = {}
        self.order = []
        self.ports = {}
        self.driver = {}
        self.loads = {}
        for index, statement in enumerate(self.statements):
            found = PORT_RE.match(statement)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                continue
            found = CELL_RE.match(statement)
            if not found or found.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name, body = found.groups()
            name = plain(name.strip())
            pins = {pin: net for pin, net in PIN_RE.findall(body) if net}
            self.cells[name] = (master, pins, index)
            self.order.append(name)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        sys.exit("eco netlist: net %s has two drivers in %s" % (net, path))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self, sequential):
        return {name for name, (master, _, _) in self.cells.items() if master in sequential}


def read_points(path):
    points = []
    if path:
        with open(path) as listing:
            for line in listing:
                words = line.split()
                if words:
                    points.append(words)
    return points


def cut(arguments):
    outputs, sequential, _ = read_libraries(arguments.lef, arguments.lib)
    base = Netlist(arguments.base, outputs)
    patched = Netlist(arguments.patched, outputs)
    base_registers = base.registers(sequential)
    patched_registers = patched.registers(sequential)
    added = sorted(patched_registers - base_registers)
    dropped = sorted(base_registers - patched_registers)
    changed_kind = sorted(name for name in base_registers & patched_registers
                          if family(base.cells[name][0]) != family(patched.cells[name][0]))

    # each cut output or pin becomes an input port of both copies, so that
    # the points found so far are no longer compared
    cut_ports = []
    renames = {id(base): {}, id(patched): {}}
    pin_cuts = {id(base): {}, id(patched): {}}

    def cut_register(netlists, name):
        master, pins, _ = netlists[0].cells[name]
        for pin in sorted(pins):
            if pin in outputs.get(master, ()):
                port = "eco_cut_%d" % len(cut_ports)
                cut_ports.append(port)
                for netlist in netlists:
                    renames[id(netlist)][netlist.cells[name][1][pin]] = port
        for netlist in netlists:
            netlist.statements[netlist.cells[name][2]] = None

    for name in added:
        cut_register([patched], name)
    for name in dropped:
        cut_register([base], name)
    for words in read_points(arguments.points):
        if words[0] == "register" and words[1] in base_registers & patched_registers:
            cut_register([base, patched], words[1])
        elif words[0] == "pin" and all(words[1] in netlist.cells for netlist in (base, patched)):
            port = "eco_cut_%d" % len(cut_ports)
            cut_ports.append(port)
            for netlist in (base, patched):
                pin_cuts[id(netlist)][(words[1], words[2])] = port
        else:
            sys.exit("eco netlist: cannot cut point '%s'" % " ".join(words))

    def rewrite(netlist, path):
        names = renames[id(netlist)]
        pins = pin_cuts[id(netlist)]
        statements = list(netlist.statements)
        for index, statement in enumerate(statements):
            if statement is None:
                continue
            found = CELL_RE.match(statement)
            if found and found.group(1) not in ("module", "wire", "input", "output"):
                cell = plain(found.group(2).strip())
                statements[index] = PIN_RE.sub(
                    lambda pin: ".%s(%s)" % (pin.group(1), pins.get((cell, pin.group(1)),
                                                                     names.get(pin.group(2), pin.group(2)))),
                    statement)
            found = re.match(r"^(\s*)wire\s+(\S+)\s*$", statement)
            if found and found.group(2) in names:
                statements[index] = None
        text = ";".join(statement for statement in statements if statement is not None)
        header = re.search(r"module\s+\S+\s*\(", text)
        extra = "".join("%s, " % port for port in cut_ports)
        declarations = "".join("\n  input %s;" % port for port in cut_ports)
        text = text[:header.end()] + extra + text[header.end():]
        end_of_header = text.index(";", header.end()) + 1
        text = text[:end_of_header] + declarations + text[end_of_header:]
        with open(path, "w") as copy:
            copy.write(text)

    rewrite(base, arguments.base_out)
    rewrite(patched, arguments.patched_out)

    with open(arguments.registers, "w") as listing:
        for name in added:
            listing.write("new %s\n" % name)
        for name in dropped:
            listing.write("dropped %s\n" % name)
        for name in changed_kind:
            listing.write("kind %s %s %s\n" % (name, base.cells[name][0], patched.cells[name][0]))
    print("eco netlist: %d registers added, %d dropped, %d of another kind, %d outputs and pins cut"
          % (len(added), len(dropped), len(changed_kind), len(cut_ports)))


def cones(arguments):
    outputs, sequential, clocks = read_libraries(arguments.lef, arguments.lib)
    patched = Netlist(arguments.patched, outputs)
    new_registers = []
    with open(arguments.registers) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "new":
                new_registers.append(words[1])
            elif words:
                sys.exit("eco netlist: %s: the layout stage takes added registers only, not '%s'"
                         % (arguments.registers, line.strip()))
    points = read_points(arguments.points)

    # every driven net of the layout by its structure, so that a cone stops
    # at logic that the layout already has; tie cells are made anew beside
    # their loads rather than fetched from afar
    table = {}
    patched_structure = Structure(patched, outputs, sequential, table)
    layout_nets = {}
    if arguments.layout:
        layout = Netlist(arguments.layout, outputs)
        layout_structure = Structure(layout, outputs, sequential, table)
        for net, (name, _) in layout.driver.items():
            master = layout.cells[name][0]
            if master in sequential or family(master).startswith("TIE"):
                continue
            key = layout_structure.key(net)
            if key not in layout_nets or not family(layout.cells[layout.driver[layout_nets[key]][0]][0]).startswith(
                    ("BUF", "HB")):
                layout_nets.setdefault(key, net)
                if not family(master).startswith(("BUF", "HB")):
                    layout_nets[key] = net
    reused = set()

    def data_pins(name):
        master, pins, _ = patched.cells[name]
        return sorted(pin for pin in pins
                      if pin not in outputs.get(master, ()) and pin not in clocks.get(master, ()))

    # each point is a register's data pins, an output port or one input pin of a macro
    targets = []
    for name in new_registers:
        if name not in patched.cells:
            sys.exit("eco netlist: added register %s is not in %s" % (name, arguments.patched))
        for pin in data_pins(name):
            targets.append(("register", name, pin))
    for words in points:
        if words[0] == "register" and len(words) == 2:
            if words[1] not in patched.cells or patched.cells[words[1]][0] not in sequential:
                sys.exit("eco netlist: changed point %s is no register of %s" % (words[1], arguments.patched))
            if words[1] not in new_registers:
                for pin in data_pins(words[1]):
                    targets.append(("register", words[1], pin))
        elif words[0] == "output" and len(words) == 2:
            if patched.ports.get(words[1]) != "output":
                sys.exit("eco netlist: changed point %s is no output port" % words[1])
            targets.append(("output", words[1], ""))
        elif words[0] == "pin" and len(words) == 3:
            if words[1] not in patched.cells or words[2] not in patched.cells[words[1]][1]:
                sys.exit("eco netlist: changed point %s/%s is not in %s" % (words[1], words[2], arguments.patched))
            targets.append(("pin", words[1], words[2]))
        else:
            sys.exit("eco netlist: cannot read changed point '%s'" % " ".join(words))

    # back from each point to registers, macros, clock gates and input ports
    cells = []
    seen = set()
    sources = set()

    def source(net):
        if net in patched.driver:
            name, pin = patched.driver[net]
            master = patched.cells[name][0]
            if master in sequential:
                sources.add(name)
                return ("output", name, pin)
            if not family(master).startswith("TIE"):
                key = patched_structure.key(net)
                if key in layout_nets:
                    reused.add(layout_nets[key])
                    return ("layout", layout_nets[key])
            return ("net", net)
        if patched.ports.get(net) == "input":
            return ("port", net)
        sys.exit("eco netlist: net %s has no driver in %s" % (net, arguments.patched))

    def trace(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if source(net)[0] != "net":
                continue
            name = patched.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            master, pins, _ = patched.cells[name]
            for pin, input_net in pins.items():
                if pin not in outputs.get(master, ()):
                    stack.append(input_net)

    roots = []
    for kind, name, pin in targets:
        if kind == "output":
            net = name
        else:
            net = patched.cells[name][1][pin]
        trace(net)
        roots.append((kind, name, pin, source(net)))

    def reference_words(reference):
        return " ".join("{%s}" % word if word else "{}" for word in reference)

    with open(arguments.out, "w") as description:
        description.write("keep %s\n" % " ".join(sorted(sequential)))
        for name in new_registers:
            master, pins, _ = patched.cells[name]
            clock_pins = sorted(clocks.get(master, ()))
            if len(clock_pins) != 1:
                sys.exit("eco netlist: added register %s (%s) has no single clock pin" % (name, master))
            clock_net = pins[clock_pins[0]]
            peers = sorted(load for load, pin in patched.loads.get(clock_net, [])
                           if load not in new_registers and pin in clocks.get(patched.cells[load][0], ()))
            if not peers:
                sys.exit("eco netlist: no register shares the clock of %s" % name)
            description.write("register {%s} %s %s {%s}\n" % (name, master, clock_pins[0],
                                                              " ".join("{%s}" % peer for peer in peers)))
        for name in sorted(cells, key=lambda cell: patched.cells[cell][2]):
            master, pins, _ = patched.cells[name]
            description.write("cell {%s} %s\n" % (name, master))
            for pin, net in sorted(pins.items()):
                if pin in outputs.get(master, ()):
                    description.write("connect {%s} %s net {%s}\n" % (name, pin, net))
                else:
                    description.write("connect {%s} %s %s\n" % (name, pin, reference_words(source(net))))
        for kind, name, pin, reference in roots:
            description.write("point %s {%s} {%s} %s\n" % (kind, name, pin, reference_words(reference)))
    print("eco netlist: %d points, %d cells in their cones, fed by %d registers and macros and %d nets of the layout"
          % (len(roots), len(cells), len(sources), len(reused)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--base-out", required=True)
    command.add_argument("--patched-out", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--points")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--lib", nargs="+", required=True)
    command = commands.add_parser("cones")
    command.add_argument("--patched", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--layout")
    command.add_argument("--out", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--lib", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
    else:
        cones(arguments)


if __name__ == "__main__":
    main()
