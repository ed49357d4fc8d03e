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
    "BUFx4f": [("XOR2x1", {"A": "A", "B": None})],
}
# a stand-in is taken only when it lies this much nearer than the kind itself
STAND_IN_GAIN_UM = 10.0
BUFFERS = ("BUF", "HB")
# a scan buffer must lie this near its flop, and the scan load this much further
SCAN_BUFFER_UM = 12.0
# a new net this long gets a buffer within this distance of its driver, and
# one driven by the weak XOR2 from a shorter span
LONG_NET_UM = 40.0
LONG_XOR_NET_UM = 25.0
# a net of A0 whose new readers span this much gets a buffer at its driver
LONG_TAP_UM = 30.0
TAP_BUFFER_UM = 25.0
DRIVE_BUFFER_UM = 25.0
# Where no spare buffer is free, a copy is made of two inverting spares, the
# second within this distance of the first. The stand-ins count this much
# further than an inverter.
PAIR_UM = 10.0
INVERTING_COPIES = (("INVx2", {"A": "A"}, 0.0), ("NAND2x1", {"A": "A", "B": "A"}, 5.0),
                    ("NOR2x1", {"A": "A", "B": "A"}, 5.0))
# a load this far from its driver reads a spare buffer on the way, because a
# single BUFx4f over 230 um gave 557 ps of slew
REPEAT_UM = 80.0
# a tap prefers a buffer of a register's tree to the register's weak output
# unless the register lies this much nearer
REGISTER_TAP_UM = 15.0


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
        self.place = read_locations(def_path) if def_path else {}
        self.created = False
        self.prefix = prefix
        self.gates = []
        self.moves = []
        self.count = 0
        self.weights = {}
        self.scan_only = set()
        # gates on late nets, where a stand-in's joined pins would load the driver twice
        self.native_only = set()
        # input pins that arrive early in the cycle, by gate note, whose wire costs less
        self.early = {}
        # input pins whose wire costs more, by gate note, with the factor
        self.heavy = {}
        # gates held near a cell of A0, by gate note: (cell, weight)
        self.held_near = {}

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

    def before_hold_buffer(self, signal):
        """the net ahead of a hold buffer that drives the signal's net, if any"""
        driver = self.netlist.driver.get(signal.net)
        if driver and self.netlist.cells[driver[0]].startswith("HB") and len(self.netlist.loads[signal.net]) == 1:
            return self.exact(self.netlist.pins[driver[0]]["A"], signal.inverted)
        return signal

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

    def reaches(self, net, target, limit=4000):
        """True when the combinational fan-in of a net holds the target net"""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current == target:
                return True
            if current in seen:
                continue
            seen.add(current)
            source = self.netlist.driver.get(current)
            if source is None or not self.netlist.combinational(source[0]):
                continue
            stack += [value for pin, value in self.netlist.pins[source[0]].items() if pin != source[1]]
        return False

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
    def mux(self, kind, note, **inputs):
        """an AOI22 or OAI22 whose A2 and B2 are complements, so that the other
        kind with those two pins swapped gives the same function"""
        other = {"AOI22x1": "OAI22x1", "OAI22x1": "AOI22x1"}[kind]
        signal = self.gate(kind, note, **inputs)
        self.gates[-1].alternatives = [(other, {"A1": "A1", "A2": "B2", "B1": "B1", "B2": "A2"})]
        return signal

    def options(self, gate):
        """the spare kinds that can build a gate, each with its pins' sources"""
        own = [(gate.kind, {pin: pin for pin in gate.inputs})] + getattr(gate, "alternatives", [])
        if any(re.fullmatch(pattern, gate.note) for pattern in self.native_only):
            return own
        return own + STAND_INS.get(gate.kind, [])

    def gate(self, kind, note, output_pin="Y", **inputs):
        for pin, signal in list(inputs.items()):
            if self.needs_inverter(signal) or self.planned(f"{note}_{pin.lower()}_n"):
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
        if self.needs_inverter(signal) or self.planned(f"{gate.note}_{pin.lower()}_n"):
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
            driver = self.netlist.driver.get(net)
            if driver and not self.netlist.combinational(driver[0]):
                distance += REGISTER_TAP_UM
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
            for kind, pins in self.options(gate):
                pool = spares_free.get(kind, [])
                if pool:
                    pool.sort(key=lambda name: math.dist(self.place[name], centre))
                    native = kind == gate.kind or (kind, pins) in getattr(gate, "alternatives", [])
                    gain = 0.0 if native else STAND_IN_GAIN_UM
                    options.append((math.dist(self.place[pool[0]], centre) + gain, kind, pins))
            if not options:
                raise SystemExit(f"eco: no spare {gate.kind} left for {gate.note}")
            _, kind, pins = min(options, key=lambda option: option[0])
            gate.spare = spares_free[kind].pop(0)
            gate.master = kind
            gate.pins = pins
            gate.distance = math.dist(self.place[gate.spare], centre)
        self.improve(spares_free)

        # A spare flop's QN also drives the next flop of its scan chain, often
        # far away. That load moves to a buffer beside the flop, so that the
        # weak QN drives only the new logic.
        for gate in [gate for gate in self.gates if gate.kind.startswith("SDF")]:
            output = self.netlist.pins[gate.spare]["QN"]
            here = self.place[gate.spare]
            loads = [(name, pin) for name, pin in self.netlist.loads.get(output, []) if pin == "SI"]
            pool = sorted(spares_free.get("BUFx4f", []), key=lambda name: math.dist(self.place[name], here))
            if not loads or not pool:
                continue
            distance = math.dist(self.place[pool[0]], here)
            if distance > SCAN_BUFFER_UM or all(math.dist(self.place[name], here) < distance + SCAN_BUFFER_UM
                                                  for name, _ in loads):
                continue
            buffer = self.gate("BUFx4f", f"scan_buffer_{gate.note}", A=self.exact(output))
            for name, pin in loads:
                self.move(name, pin, buffer)
            new = self.gates[-1]
            spares_free["BUFx4f"].remove(pool[0])
            new.spare, new.master, new.pins = pool[0], "BUFx4f", {"A": "A"}
            new.distance = new.wire = distance

        self.buffer_long_taps(spares_free)
        self.drive_long_nets(spares_free)
        self.repeat_long_nets(spares_free)

    def load_points(self):
        """each driven net's loads among the new pins and moves, with their places"""
        loads = {}
        for gate in self.gates:
            near = self.place[gate.spare]
            for source in set(source for source in gate.pins.values() if source is not None):
                net = self.resolve(gate.inputs[source], near)
                loads.setdefault(net, []).append((near, ("gate", gate, source)))
        for index, (name, pin, signal) in enumerate(self.moves):
            if name in self.place:
                net = self.resolve(signal, self.place[name])
                loads.setdefault(net, []).append((self.place[name], ("move", index)))
        return loads

    def repeat_long_nets(self, spares_free, rounds=3):
        """Loads far from their driver read a spare buffer that lies on the way
        to them, and a buffer that still drives far gets one in turn"""
        for _ in range(rounds):
            added = False
            for net, loads in self.load_points().items():
                driver = self.location(net)
                if driver is None:
                    continue
                far = [(point, load) for point, load in loads
                       if abs(point[0] - driver[0]) + abs(point[1] - driver[1]) > REPEAT_UM]
                if not far:
                    continue
                target = (sum(p[0] for p, _ in far) / len(far), sum(p[1] for p, _ in far) / len(far))
                reach = abs(target[0] - driver[0]) + abs(target[1] - driver[1])

                def detour(name):
                    here = self.place[name]
                    before = abs(here[0] - driver[0]) + abs(here[1] - driver[1])
                    after = abs(here[0] - target[0]) + abs(here[1] - target[1])
                    return before + after - reach + 0.5 * abs(before - after)

                source = self.exact(net) if not net.startswith(self.prefix) else Signal(net)
                placed = self.place_buffer(spares_free, source, f"repeat_{len(self.gates)}", detour, 0.5 * reach,
                                           pairs=False)
                if placed is None:
                    continue
                buffer, made = placed
                for _, load in far:
                    if load[0] == "gate":
                        load[1].inputs[load[2]] = buffer
                    else:
                        name, pin, _ = self.moves[load[1]]
                        self.moves[load[1]] = (name, pin, buffer)
                for new in made:
                    here = self.place[new.spare]
                    new.distance = new.wire = abs(here[0] - driver[0]) + abs(here[1] - driver[1])
                added = True
            if not added:
                break

    def span(self, net):
        """the half perimeter of a new net over its driver and loads"""
        points = [self.place[gate.spare] for gate in self.gates if gate.net == net]
        points += [self.place[gate.spare] for gate in self.gates
                   if any(signal.net == net for signal in gate.inputs.values())]
        points += [self.place[name] for name, _, signal in self.moves if signal.net == net and name in self.place]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def place_buffer(self, spares_free, source, note, rank, limit, pairs=True):
        """A copy of the source from the free BUFx4f that ranks first, or else
        from two free inverting spares side by side. Returns the copy and the
        gates made, or None when no spare ranks within the limit."""
        pool = sorted(spares_free.get("BUFx4f", []), key=rank)
        if pool and rank(pool[0]) <= limit:
            copy = self.gate("BUFx4f", note, A=source)
            made = [self.gates[-1]]
            spares_free["BUFx4f"].remove(pool[0])
            made[0].spare, made[0].master, made[0].pins = pool[0], "BUFx4f", {"A": "A"}
            return copy, made
        if not pairs:
            return None
        inverters = [(name, kind, pins, penalty) for kind, pins, penalty in INVERTING_COPIES
                     for name in spares_free.get(kind, [])]
        if len(inverters) < 2:
            return None
        first = min(inverters, key=lambda item: rank(item[0]) + item[3])
        if rank(first[0]) > limit:
            return None
        here = self.place[first[0]]
        second = min((item for item in inverters if item[0] != first[0]),
                     key=lambda item: math.dist(self.place[item[0]], here) + item[3])
        if math.dist(self.place[second[0]], here) > PAIR_UM:
            return None
        middle = self.gate("INVx2", f"{note}_n", A=source)
        copy = self.gate("INVx2", note, A=middle)
        made = self.gates[-2:]
        for gate, (name, kind, pins, _) in zip(made, (first, second)):
            spares_free[kind].remove(name)
            gate.spare, gate.master, gate.pins = name, kind, dict(pins)
        return copy, made

    def drive_long_nets(self, spares_free):
        """A weak spare gate that drives a long net gets a spare buffer beside it"""
        long = [gate for gate in self.gates
                if not gate.kind.startswith(("BUF", "INVx2"))
                and self.span(gate.net) >= (LONG_XOR_NET_UM if gate.master.startswith("XOR") else LONG_NET_UM)]
        for gate in sorted(long, key=lambda gate: -self.span(gate.net)):
            here = self.place[gate.spare]
            old = gate.net
            placed = self.place_buffer(spares_free, Signal(old), f"drive_{gate.note}",
                                       lambda name: math.dist(self.place[name], here), DRIVE_BUFFER_UM, pairs=False)
            if placed is None:
                continue
            buffer, made = placed
            for user in self.gates:
                if user in made:
                    continue
                for pin, signal in user.inputs.items():
                    if signal.net == old:
                        user.inputs[pin] = Signal(buffer.net, signal.inverted)
            self.moves = [(name, pin, Signal(buffer.net, signal.inverted) if signal.net == old else signal)
                          for name, pin, signal in self.moves]
            for new in made:
                new.distance = new.wire = math.dist(self.place[new.spare], here)

    def buffer_long_taps(self, spares_free):
        """A net of A0 that new gates read far from its driver gets a spare buffer beside the driver"""
        taps = {}
        for gate in self.gates:
            for pin, signal in gate.inputs.items():
                if signal.net.startswith(self.prefix):
                    continue
                net = self.resolve(signal, self.place[gate.spare])
                taps.setdefault(net, []).append((gate, pin))
        spans = {}
        for net, users in taps.items():
            points = [self.place[gate.spare] for gate, _ in users]
            driver = self.location(net)
            if driver is None:
                continue
            points.append(driver)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            spans[net] = max(xs) - min(xs) + max(ys) - min(ys)
        for net in sorted(spans, key=lambda net: -spans[net]):
            if spans[net] < LONG_TAP_UM:
                break
            here = self.location(net)
            # two inverting spares serve where a register's weak output would
            # drive the long wire itself
            driver = self.netlist.driver.get(net)
            weak = bool(driver) and not self.netlist.combinational(driver[0])
            placed = self.place_buffer(spares_free, self.exact(net), f"tap_{len(self.gates)}",
                                       lambda name: math.dist(self.place[name], here), TAP_BUFFER_UM, pairs=weak)
            if placed is None:
                continue
            buffer, made = placed
            for gate, pin in taps[net]:
                gate.inputs[pin] = buffer
            for new in made:
                new.distance = new.wire = math.dist(self.place[new.spare], here)

    def write_cells(self, path):
        """each gate's spare, kind and pins, for the same edit on another netlist"""
        notes = [gate.note for gate in self.gates]
        if len(set(notes)) != len(notes):
            raise SystemExit("eco: two gates share a note")
        with open(path, "w") as out:
            for gate in self.gates:
                pins = ",".join(f"{pin}={source or '-'}" for pin, source in gate.pins.items())
                out.write(f"{gate.note} {gate.spare} {gate.master} {pins}\n")

    def load_cells(self, path):
        """the cells of an earlier plan, to be made anew on a netlist without spares"""
        self.rows = {}
        for line in open(path):
            if line.strip():
                note, spare, master, pins = line.split()
                if note in self.rows:
                    raise SystemExit(f"eco: {path} names {note} twice")
                self.rows[note] = (spare, master, pins)

    def planned(self, note):
        return note in getattr(self, "rows", {})

    def create(self):
        """new cells named and wired as in the earlier plan, and extra ones where this netlist needs them"""
        self.created = True
        for gate in self.gates:
            if gate.note in self.rows:
                spare, master, pins = self.rows.pop(gate.note)
                gate.spare, gate.master = spare, master
                gate.pins = {pin: (None if source == "-" else source) for pin, source in
                             (item.split("=") for item in pins.split(","))}
            else:
                gate.spare, gate.master = f"{self.prefix}_extra_{gate.note}", gate.kind
                gate.pins = {pin: pin for pin in gate.inputs}
            gate.distance = gate.wire = 0.0
            self.place[gate.spare] = (0.0, 0.0)
        # copies that feed only scan inputs have no use without scan
        unused = sorted(note for note in self.rows
                        if note not in self.scan_only and not note.startswith(("scan_buffer_", "drive_", "tap_", "repeat_")))
        if unused:
            raise SystemExit(f"eco: the earlier plan's {', '.join(unused)} found no use")

    # placement by wire length
    # The first choice takes each gate alone, nearest its anchors. The gates
    # are then moved between free spares and swapped, one at a time, while the
    # weighted Manhattan length of the new connections falls.
    def weight(self, gate):
        # a spare flop's QN is weak, so its loads stay near it
        base = 4.0 if gate.kind.startswith("SDF") else 1.0
        return max([weight for pattern, weight in self.weights.items() if re.fullmatch(pattern, gate.note)] + [base])

    def fixed_points(self, signal):
        if signal.net.startswith(self.prefix):
            return None
        if getattr(signal, "exact", False):
            nets = [signal.net]
        else:
            nets = [net for net, inverted in self.tree(signal.net) if inverted == signal.inverted]
        points = [self.location(net) for net in nets]
        return [point for point in points if point]

    def early_pins(self, gate):
        return set().union(*[pins for pattern, pins in self.early.items() if re.fullmatch(pattern, gate.note)])

    def heavy_factor(self, gate, pin):
        factors = [pins[pin] for pattern, pins in self.heavy.items() if re.fullmatch(pattern, gate.note) and pin in pins]
        return max(factors + [1.0])

    def links(self):
        by_net = {gate.net: gate for gate in self.gates}
        links = {id(gate): [] for gate in self.gates}
        for gate in self.gates:
            early = self.early_pins(gate)
            for pin, signal in gate.inputs.items():
                factor = self.heavy_factor(gate, pin)
                source = by_net.get(signal.net)
                if source is not None:
                    weight = 1.0 if pin in early else factor * max(self.weight(gate), self.weight(source))
                    links[id(gate)].append(("gate", source, weight))
                    links[id(source)].append(("gate", gate, weight))
                else:
                    # a tap loads a net of A0, whose driver was sized without it
                    points = self.fixed_points(signal)
                    if points:
                        weight = 1.0 if pin in early else factor * 2.0 * self.weight(gate)
                        links[id(gate)].append(("points", points, weight))
        for name, pin, signal in self.moves:
            source = by_net.get(signal.net)
            if source is not None and name in self.place:
                links[id(source)].append(("points", [self.place[name]], self.weight(source)))
        for gate in self.gates:
            for pattern, (cell, weight) in self.held_near.items():
                if re.fullmatch(pattern, gate.note):
                    links[id(gate)].append(("points", [self.place[cell]], weight))
        return links

    def cost(self, gate, point, links, where):
        total = 0.0
        for kind, target, weight in links[id(gate)]:
            if kind == "gate":
                other = where[id(target)]
                total += weight * (abs(point[0] - other[0]) + abs(point[1] - other[1]))
            else:
                total += weight * min(abs(point[0] - p[0]) + abs(point[1] - p[1]) for p in target)
        return total

    def scan_tail(self, gate, spare):
        """A spare flop's QN also drives the next flop of its chain, so a flop
        whose successor lies far away costs that wire too"""
        if not gate.kind.startswith("SDF"):
            return 0.0
        here = self.place[spare]
        output = self.netlist.pins[spare]["QN"]
        far = [abs(here[0] - self.place[name][0]) + abs(here[1] - self.place[name][1])
               for name, pin in self.netlist.loads.get(output, []) if pin == "SI" and name in self.place]
        return self.weight(gate) * max(far + [0.0])

    def improve(self, pools, rounds=30):
        links = self.links()
        where = {id(gate): self.place[gate.spare] for gate in self.gates}
        for _ in range(rounds):
            changed = False
            for gate in self.gates:
                here = self.cost(gate, where[id(gate)], links, where) + self.scan_tail(gate, gate.spare)
                best = (here - 0.01, None)
                for kind, pins in self.options(gate):
                    native = kind == gate.kind or (kind, pins) in getattr(gate, "alternatives", [])
                    penalty = 0.0 if native else STAND_IN_GAIN_UM * self.weight(gate)
                    for spare in pools.get(kind, []):
                        value = self.cost(gate, self.place[spare], links, where) + penalty + self.scan_tail(gate, spare)
                        if value < best[0]:
                            best = (value, ("free", kind, pins, spare))
                for other in self.gates:
                    if other is gate or other.master != gate.master:
                        continue
                    before = (here + self.cost(other, where[id(other)], links, where)
                              + self.scan_tail(other, other.spare))
                    where[id(gate)], where[id(other)] = where[id(other)], where[id(gate)]
                    after = (self.cost(gate, where[id(gate)], links, where) + self.cost(other, where[id(other)], links, where)
                             + self.scan_tail(gate, other.spare) + self.scan_tail(other, gate.spare))
                    where[id(gate)], where[id(other)] = where[id(other)], where[id(gate)]
                    if after - before < best[0] - here:
                        best = (here + after - before, ("swap", other))
                if best[1] is None:
                    continue
                changed = True
                if best[1][0] == "free":
                    _, kind, pins, spare = best[1]
                    pools.setdefault(gate.master, []).append(gate.spare)
                    pools[kind].remove(spare)
                    gate.spare, gate.master, gate.pins = spare, kind, pins
                else:
                    other = best[1][1]
                    gate.spare, other.spare = other.spare, gate.spare
                    where[id(other)] = self.place[other.spare]
                where[id(gate)] = self.place[gate.spare]
            if not changed:
                break
        for gate in self.gates:
            gate.wire = self.cost(gate, where[id(gate)], {id(gate): [(k, t, 1.0) for k, t, _ in links[id(gate)]]}, where)

    def actual(self, net):
        for gate in self.gates:
            if gate.net == net and gate.kind.startswith("SDF") and not self.created:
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
            elif self.created:
                result += [(gate.spare, "QN", gate.net), (gate.spare, "CLK", "clk"),
                           (gate.spare, "SE", "1'b0"), (gate.spare, "SI", "1'b0")]
            if self.created:
                result += [(gate.spare, pin, "1'b0") for pin, source in gate.pins.items() if source is None]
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
        for name in sorted((item for item in edits if item in self.netlist.spans),
                           key=lambda item: self.netlist.spans[item][0]):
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
        if self.created:
            cells = []
            for gate in self.gates:
                pins = ", ".join(f".{pin}({net})" for pin, net in edits[gate.spare])
                cells.append(f"  {gate.master}_ASAP7_75t_L {gate.spare} ({pins});\n")
            end = result.rindex("endmodule")
            result = result[:end] + "".join(cells) + result[end:]
        wires = "".join(f" wire {gate.net};\n" for gate in self.gates
                        if self.created or not gate.kind.startswith("SDF"))
        first = re.search(r"^\s*wire ", result, re.M)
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
            out.write(f"{'spare':<16} {'cell':<10} {'x (um)':>8} {'y (um)':>8} {'wire (um)':>10}  function\n")
            for gate in self.gates:
                x, y = self.place[gate.spare]
                out.write(f"{gate.spare:<16} {gate.master:<10} {x:8.1f} {y:8.1f} {gate.wire:10.1f}  {gate.note}\n")
            out.write(f"\n{len(self.gates)} spare cells, {len(self.moves)} pins moved\n")
            for name, pin, signal in self.moves:
                out.write(f"moved {name}/{pin}\n")
            if self.created:
                return
            spans = []
            for net, loads in self.load_points().items():
                driver = self.location(net)
                if driver:
                    spans.append((max(abs(p[0] - driver[0]) + abs(p[1] - driver[1]) for p, _ in loads), net))
            out.write("\nlongest connections from driver to load (um)\n")
            for length, net in sorted(spans, reverse=True)[:12]:
                out.write(f"{length:8.1f}  {net}\n")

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
