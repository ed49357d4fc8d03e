import math
import re

from netlist_graph import Netlist, read_functions

INVERTERS = ("INV", "CKINV")

# Other spare kinds that can stand in for a gate: each new pin reads the
# gate's input named here, or stays on the group's tie-low net (None).
STAND_INS = {
    "NAND2x1": [("NAND3x1", {"A": "A", "B": "B", "C": "B"}), ("OAI21x1", {"A1": "A", "A2": None, "B": "B"})],
    "NOR2x1": [("NOR3x1", {"A": "A", "B": "B", "C": "B"}), ("AOI21x1", {"A1": "A", "A2": "A", "B": "B"})],
    "INVx2": [("NAND2x1", {"A": "A", "B": "A"}), ("NOR2x1", {"A": "A", "B": "A"})],
    "AOI21x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "OAI21x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
}
# a stand-in is taken only when it lies this much nearer than the kind itself
STAND_IN_GAIN_UM = 10.0
BUFFERS = ("BUF", "HB")


class Signal:
    """a logic value carried by a net, possibly inverted"""

    def __init__(self, net, inverted=False):
        self.net = net
        self.inverted = inverted

    def __invert__(self):
        return Signal(self.net, not self.inverted)


class Gate:
    def __init__(self, kind, inputs, output_pin, note):
        self.kind = kind
        self.inputs = inputs
        self.output_pin = output_pin
        self.note = note
        self.spare = None
        self.net = None


class EcoPlan:
    """new logic on spare cells of a routed netlist, found by name and function"""

    def __init__(self, netlist_path, def_path, lib_dir, prefix):
        self.netlist = Netlist(netlist_path)
        self.netlist.connect(read_functions(lib_dir))
        self.place = read_locations(def_path)
        self.prefix = prefix
        self.gates = []
        self.moves = []
        self.count = 0

    # queries
    def register(self, pattern):
        found = [name for name in self.netlist.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"eco: {len(found)} registers match {pattern}")
        return found[0]

    def register_out(self, pattern):
        name = self.register(pattern)
        pins = self.netlist.pins[name]
        if "QN" in pins:
            return ~Signal(pins["QN"])
        return Signal(pins["Q"])

    def register_in(self, pattern, pin="D"):
        return Signal(self.netlist.pins[self.register(pattern)][pin])

    def tree(self, net):
        """nets that carry the same value through inverters and buffers, with polarity"""
        result = [(net, False)]
        index = 0
        while index < len(result):
            current, inverted = result[index]
            index += 1
            for name, pin in self.netlist.loads.get(current, []):
                master = self.netlist.cells[name]
                if master.startswith(INVERTERS) or master.startswith(BUFFERS):
                    output = self.netlist.pins[name].get("Y")
                    if output:
                        result.append((output, inverted ^ master.startswith(INVERTERS)))
        return result

    def tree_roots(self, net):
        """the inverters and buffers that read a net directly, and its other readers"""
        roots, others = [], []
        for name, pin in self.netlist.loads.get(net, []):
            master = self.netlist.cells[name]
            if master.startswith(INVERTERS) or master.startswith(BUFFERS):
                roots.append((name, pin))
            else:
                others.append((name, pin))
        return roots, others

    def scan_loads(self, net):
        """scan inputs anywhere in a net's repeater tree, with their polarity"""
        result = []
        for tree_net, inverted in self.tree(net):
            for name, pin in self.netlist.loads.get(tree_net, []):
                if pin == "SI" and tree_net != net:
                    result.append((name, pin, inverted))
        return result

    def exact(self, net, inverted=False):
        """a signal that must be read from this very net"""
        signal = Signal(net, inverted)
        signal.exact = True
        return signal

    def functional_loads(self, signal):
        """input pins that read the signal's tree, other than inverters, buffers and scan inputs"""
        loads = []
        for net, inverted in self.tree(signal.net):
            for name, pin in self.netlist.loads.get(net, []):
                master = self.netlist.cells[name]
                if master.startswith(INVERTERS) or master.startswith(BUFFERS) or pin in ("SI", "SE"):
                    continue
                loads.append((name, pin, inverted ^ signal.inverted))
        return loads

    def candidates(self, leaves, depth=8):
        """nets in the forward cone of the leaves whose support lies within them"""
        allowed = set(leaves)
        frontier = list(leaves)
        seen = set(leaves)
        found = []
        for _ in range(depth):
            following = []
            for net in frontier:
                for name, pin in self.netlist.loads.get(net, []):
                    if not self.netlist.combinational(name):
                        continue
                    for output in self.netlist.functions[self.netlist.cells[name]]:
                        result = self.netlist.pins[name].get(output)
                        if result is None or result in seen:
                            continue
                        seen.add(result)
                        support = self.netlist.support(result, limit=len(allowed))
                        if support is not None and support <= allowed:
                            following.append(result)
                            found.append(result)
            frontier = following
        return found

    def find_function(self, leaves, function):
        """a net, or its complement, equal to function(values of the leaves)"""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        target = 0
        for row in range(size):
            if function([(row >> index) & 1 for index in range(len(leaves))]):
                target |= 1 << row
        for net in self.candidates(leaves):
            table, _ = self.netlist.truth_table(net, leaves)
            if table == target:
                return Signal(net)
            if table == mask & ~target:
                return ~Signal(net)
        return None

    def inverted_source(self, net):
        """the input of the inverter that drives a net, as a signal, or None"""
        driver = self.netlist.driver.get(net)
        if driver and self.netlist.cells[driver[0]].startswith(INVERTERS):
            return self.exact(self.netlist.pins[driver[0]]["A"])
        return None

    def clock_gate_of(self, register):
        """the clock gate that clocks a register, through the clock tree's buffers"""
        net = self.netlist.pins[register]["CLK"]
        for _ in range(32):
            driver = self.netlist.driver.get(net)
            if driver is None:
                break
            master = self.netlist.cells[driver[0]]
            if master.startswith("ICG"):
                return driver[0]
            net = self.netlist.pins[driver[0]].get("A")
            if net is None:
                break
        raise SystemExit(f"eco: no clock gate clocks {register}")

    def clock_gates_reading(self, net):
        return [name for name, pin in self.netlist.loads.get(net, [])
                if self.netlist.cells[name].startswith("ICG") and pin == "ENA"]

    # edits
    def gate(self, kind, note, output_pin="Y", **inputs):
        for pin, signal in list(inputs.items()):
            if self.needs_inverter(signal):
                inputs[pin] = self.gate("INVx2", f"{note}_{pin.lower()}_n", A=~signal)
        gate = Gate(kind, inputs, output_pin, note)
        self.count += 1
        gate.net = f"{self.prefix}_{self.count}_{note}"
        self.gates.append(gate)
        return Signal(gate.net)

    def flop(self, note, register):
        """a spare flop whose QN is returned; its D is set later"""
        gate = Gate("SDFHx1", {}, "QN", note)
        gate.register = register
        self.count += 1
        gate.net = f"{self.prefix}_{self.count}_{note}"
        self.gates.append(gate)
        return Signal(gate.net), gate

    def connect_input(self, gate, pin, signal):
        """set a gate's input later, with an inverter where the polarity is missing"""
        if self.needs_inverter(signal):
            signal = self.gate("INVx2", f"{gate.note}_{pin.lower()}_n", A=~signal)
        gate.inputs[pin] = signal

    def needs_inverter(self, signal):
        if signal.net.startswith(self.prefix) or getattr(signal, "exact", False):
            return signal.inverted
        return not any(inverted == signal.inverted for _, inverted in self.tree(signal.net))

    def move(self, name, pin, signal):
        self.moves.append((name, pin, signal))

    # spares
    def location(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.place:
            return self.place[driver[0]]
        for gate in self.gates:
            if gate.net == net and gate.spare:
                return self.place[gate.spare]
        return None

    def choose(self, signal, near):
        """the net of the signal's tree with its polarity that lies nearest, or None"""
        if getattr(signal, "exact", False):
            return None if signal.inverted else signal.net
        best = None
        for net, inverted in self.tree(signal.net):
            if inverted != signal.inverted:
                continue
            point = self.location(net) or near
            distance = math.dist(point, near)
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None

    def anchor(self, gate, depth=6):
        """locations of the existing nets and pins that a gate joins, through other new gates"""
        points = []
        for signal in gate.inputs.values():
            point = None if signal.net.startswith(self.prefix) else self.location(signal.net)
            if point:
                points.append(point)
            elif depth > 0:
                for source in self.gates:
                    if source.net == signal.net:
                        points += self.anchor(source, depth - 1)
        for name, pin, signal in self.moves:
            if signal.net == gate.net and name in self.place:
                points.append(self.place[name])
        if depth > 0:
            for user in self.gates:
                if any(signal.net == gate.net for signal in user.inputs.values()):
                    points += [point for signal in user.inputs.values() if not signal.net.startswith(self.prefix)
                               for point in [self.location(signal.net)] if point]
        return points

    def assign(self, spares_free):
        for gate in self.gates:
            points = self.anchor(gate)
            if not points:
                raise SystemExit(f"eco: no anchor for {gate.note}")
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            gate.pins = {pin: pin for pin in gate.inputs}
            options = []
            for kind, pins in [(gate.kind, gate.pins)] + STAND_INS.get(gate.kind, []):
                pool = spares_free.get(kind, [])
                if pool:
                    pool.sort(key=lambda name: math.dist(self.place[name], centre))
                    gain = 0.0 if kind == gate.kind else STAND_IN_GAIN_UM
                    options.append((math.dist(self.place[pool[0]], centre) + gain, kind, pins))
            if not options:
                raise SystemExit(f"eco: no spare {gate.kind} left for {gate.note}")
            _, kind, pins = min(options, key=lambda option: option[0])
            gate.spare = spares_free[kind].pop(0)
            gate.master = kind
            gate.pins = pins
            gate.distance = math.dist(self.place[gate.spare], centre)

    def actual(self, net):
        for gate in self.gates:
            if gate.net == net and gate.kind.startswith("SDF"):
                return self.netlist.pins[gate.spare]["QN"]
        return net

    def connections(self):
        """every pin to connect: (instance, pin, net)"""
        result = []
        for gate in self.gates:
            near = self.place[gate.spare]
            for pin, source in gate.pins.items():
                if source is not None:
                    result.append((gate.spare, pin, self.actual(self.resolve(gate.inputs[source], near))))
            if not gate.kind.startswith("SDF"):
                result.append((gate.spare, gate.output_pin, gate.net))
        for name, pin, signal in self.moves:
            near = self.place.get(name, (0.0, 0.0))
            result.append((name, pin, self.actual(self.resolve(signal, near))))
        return result

    def write_tcl(self, path):
        with open(path, "w") as out:
            for gate in self.gates:
                if not gate.kind.startswith("SDF"):
                    out.write(f"eco_net {{{gate.net}}}\n")
            for name, pin, net in self.connections():
                out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")

    def write_verilog(self, path):
        edits = {}
        for name, pin, net in self.connections():
            edits.setdefault(name, []).append((pin, self.netlist.spelling.get(net, net)))
        text = self.netlist.text
        pieces = []
        last = 0
        for name in sorted(edits, key=lambda item: self.netlist.spans[item][0]):
            start, end = self.netlist.spans[name]
            body = text[start:end]
            for pin, net in edits[name]:
                pattern = r"\.%s\s*\((\\\S+\s|[^()]*?)\)" % pin
                if re.search(pattern, body):
                    body = re.sub(pattern, lambda m: f".{pin}({net} )", body, count=1)
                else:
                    body = body[:body.rindex(")")] + f",\n    .{pin}({net} ));"
            pieces.append(text[last:start])
            pieces.append(body)
            last = end
        pieces.append(text[last:])
        result = "".join(pieces)
        wires = "".join(f" wire {gate.net};\n" for gate in self.gates if not gate.kind.startswith("SDF"))
        first = re.search(r"^ wire ", result, re.M)
        result = result[:first.start()] + wires + result[first.start():]
        with open(path, "w") as out:
            out.write(result)

    def write_names(self, path):
        """the RTL register that each spare flop implements"""
        with open(path, "w") as out:
            for gate in self.gates:
                if gate.kind.startswith("SDF"):
                    out.write(f"{gate.spare} {gate.register}\n")

    def write_report(self, path):
        with open(path, "w") as out:
            out.write(f"{'spare':<16} {'cell':<10} {'distance (um)':>13}  function\n")
            for gate in self.gates:
                out.write(f"{gate.spare:<16} {gate.master:<10} {gate.distance:13.1f}  {gate.note}\n")
            out.write(f"\n{len(self.gates)} spare cells, {len(self.moves)} pins moved\n")
            for name, pin, signal in self.moves:
                out.write(f"moved {name}/{pin}\n")

    def resolve(self, signal, near):
        net = self.choose(signal, near)
        if net is None:
            raise SystemExit(f"eco: no net with the polarity needed for {signal.net}")
        return net


def read_locations(def_path):
    place = {}
    inside = False
    scale = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                place[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return place


def free_spares(plan):
    """spare cells whose inputs are all tied, by kind"""
    pools = {}
    for name, master in plan.netlist.cells.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        kind = master.replace("_ASAP7_75t_L", "")
        pins = plan.netlist.pins[name]
        if kind.startswith("SDF"):
            used = bool(plan.netlist.loads.get(pins.get("QN"), [])) and not all(
                pin == "SI" for _, pin in plan.netlist.loads.get(pins.get("QN"), []))
        else:
            used = any(not net.startswith("spare_") for pin, net in pins.items() if pin != "Y")
        if not used:
            pools.setdefault(kind, []).append(name)
    return pools
