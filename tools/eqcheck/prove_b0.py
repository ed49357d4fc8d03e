#!/usr/bin/env python3
"""Prove a routed netlist of a metal-only change of uoc2 equal to its patched RTL with eqcheck.

The exit code is eqcheck's own, so only 0 is a pass.
"""

import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

import prove

TOOLS = Path(__file__).resolve().parent
REPO = TOOLS.parent.parent
sys.path.insert(0, str(REPO / "scripts"))
from netlist_graph import Netlist, read_functions  # noqa: E402

TOP = prove.TOP
THREADS = 6
FLOPS = ("SDF", "DFF")
SAMPLE_BITS = 256


class Failure(Exception):
    pass


def synthesize(out, rtl, like=None):
    out.mkdir(parents=True, exist_ok=True)
    command = ["gatesyn", str(TOOLS / "synth_like.tcl"), str(out), str(rtl), str(out / "choices.txt"),
               str(like) if like else ""]
    with open(out / "synth.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"synthesis of {rtl} failed, see {out / 'synth.log'}")


def read_ladder(path):
    head, rows = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "stage" or len(fields) != 6:
            head.append(line)
        else:
            rows[fields[0]] = fields
    return head, rows


def read_names(path):
    names = {}
    for line in path.read_text().splitlines():
        if line.strip():
            spare, register = line.split()
            names[spare] = register
    return names


class Side:
    """one netlist, with each register pin's value as a sample of its source's state"""

    def __init__(self, netlist, rows):
        self.netlist = netlist
        self.by_pin = {}
        for source, fate, instance, pin, polarity, _ in rows.values():
            if fate == "kept":
                self.by_pin[(instance, pin)] = (source, polarity == "inverted")

    def leaf(self, net, states, mask):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0 if net == "scan_en" else states.port(net)
        instance, pin = driver
        if (instance, pin) in self.by_pin:
            source, inverted = self.by_pin[(instance, pin)]
            value = states.register(source)
            return mask & ~value if inverted else value
        return states.port(f"{instance}/{pin}")

    def value(self, net, states, mask):
        leaves = self.netlist.support(net, limit=100000)
        values = {leaf: self.leaf(leaf, states, mask) for leaf in leaves}
        return self.netlist.evaluate(net, values, {"__mask__": mask})

    def enable(self, instance, states, mask):
        """the enable of the clock gate before a flop, or all ones"""
        net = self.netlist.pins[instance]["CLK"]
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return mask
            master = self.netlist.cells[driver[0]]
            if master.startswith("ICG"):
                return self.value(self.netlist.pins[driver[0]]["ENA"], states, mask)
            inputs = [pin for pin in self.netlist.pins[driver[0]] if pin != driver[1]]
            if len(inputs) != 1:
                return mask
            net = self.netlist.pins[driver[0]][inputs[0]]
        return mask


class States:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def draw(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(SAMPLE_BITS)
        return self.values[key]

    def register(self, source):
        return self.draw(("register", source))

    def port(self, name):
        return self.draw(("port", name))


def spare_polarities(candidate_path, reference_path, a0_rows, like_rows, names):
    """the ladder polarity of each spare flop, by sampling its next state against the reference netlist's"""
    functions = read_functions(str(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"))
    candidate = Netlist(str(candidate_path))
    candidate.connect(functions)
    reference = Netlist(str(reference_path))
    reference.connect(functions)
    mask = (1 << SAMPLE_BITS) - 1
    sys.setrecursionlimit(100000)

    for spare, register in names.items():
        if not candidate.cells.get(spare, "").startswith(FLOPS):
            raise Failure(f"{spare} is no flip-flop of the routed netlist")
        if register not in like_rows or like_rows[register][1] != "kept":
            raise Failure(f"{register} has no flip-flop in the synthesis of the patched RTL")

    # The spares' own rows are added per trial, since their polarity is what
    # is sought. A spare's next state may read other spares, itself included,
    # so each unsettled group is tried in all its polarities.
    reference_side = Side(reference, like_rows)
    settled = {}
    unsettled = list(names)
    while unsettled:
        progress = False
        for spare in list(unsettled):
            cone = candidate.support(candidate.pins[spare]["D"], limit=100000)
            readers = {name for name in unsettled
                       if any(candidate.driver.get(net, (None,))[0] == name for net in cone)}
            readers.add(spare)
            if len(readers) > 1:
                continue
            answer = try_polarities(candidate, reference_side, a0_rows, like_rows, names, settled, [spare], mask)
            if answer is not None:
                settled.update(answer)
                unsettled.remove(spare)
                progress = True
        if not progress:
            if len(unsettled) > 10:
                raise Failure(f"the polarity of {', '.join(unsettled)} could not be settled")
            answer = try_polarities(candidate, reference_side, a0_rows, like_rows, names, settled, unsettled, mask)
            if answer is None:
                raise Failure(f"the polarity of {', '.join(unsettled)} could not be settled")
            settled.update(answer)
            unsettled = []
    return {spare: (output_pin(candidate, spare), polarity) for spare, polarity in settled.items()}


def output_pin(netlist, flop):
    return "QN" if "QN" in netlist.pins[flop] else "Q"


def try_polarities(candidate, reference_side, a0_rows, like_rows, names, settled, group, mask):
    """the one assignment of polarities to the group under which every spare's next state fits, or None"""
    fitting = []
    for trial in range(1 << len(group)):
        guess = dict(settled)
        for index, spare in enumerate(group):
            guess[spare] = "inverted" if (trial >> index) & 1 else "same"
        rows = dict(a0_rows)
        for spare, polarity in guess.items():
            rows[names[spare]] = [names[spare], "kept", spare, output_pin(candidate, spare), polarity, "-"]
        candidate_side = Side(candidate, rows)
        states = States(trial)
        if all(fits(candidate_side, reference_side, like_rows, spare, names[spare], guess[spare], states, mask)
               for spare in group):
            fitting.append({spare: guess[spare] for spare in group})
    return fitting[0] if len(fitting) == 1 else None


def fits(candidate_side, reference_side, like_rows, spare, register, polarity, states, mask):
    """whether the spare's data pin, under its guessed polarity, loads the register's next state"""
    _, _, instance, pin, like_polarity, _ = like_rows[register]
    stored_flip = (like_polarity == "inverted") != (pin == "QN")
    expected = reference_side.value(reference_side.netlist.pins[instance]["D"], states, mask)
    if stored_flip:
        expected = mask & ~expected
    if (polarity == "inverted") != (output_pin(candidate_side.netlist, spare) == "QN"):
        expected = mask & ~expected
    data = candidate_side.value(candidate_side.netlist.pins[spare]["D"], states, mask)
    seen = reference_side.enable(instance, states, mask) & candidate_side.enable(spare, states, mask)
    if seen == 0:
        return False
    return (data ^ expected) & seen == 0


def main():
    build = (REPO / "build").resolve()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="the routed netlist of the change")
    parser.add_argument("--names", type=Path, required=True, help="spare flops and the RTL registers that they implement")
    parser.add_argument("--rtl", type=Path, required=True, help="the patched RTL")
    parser.add_argument("--a0-synth", type=Path, default=build / "synth",
                        help="the synthesis that was laid out: its netlist, hints and RTL copy")
    parser.add_argument("--work", type=Path, default=build / "eq_b0")
    parser.add_argument("--wall", type=int, default=1800, help="seconds for the proof")
    args = parser.parse_args()

    work = args.work.resolve()
    a0_synth = args.a0_synth.resolve()
    inputs = work / "in"
    for stale in ("report.json", "eqcheck.log", "job.yaml", "spares.txt"):
        (work / stale).unlink(missing_ok=True)
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)

    # The hints come from a synthesis of the patched RTL that repeats the
    # choices of the laid-out one, so that where the RTL leaves a value open
    # (reads past the end of three-entry arrays) the hints take the routed
    # netlist's value. The repeat must give the laid-out netlist byte for byte,
    # or its choices are not those of the layout.
    try:
        synthesize(work / "a0", a0_synth / "rtl")
        if (work / "a0" / f"{TOP}.v").read_bytes() != (a0_synth / f"{TOP}.v").read_bytes():
            raise Failure(f"synthesis of {a0_synth / 'rtl'} no longer gives {a0_synth / f'{TOP}.v'}")

        synthesize(work / "patched", args.rtl.resolve(), work / "a0" / "choices.txt")

        # polarity of the spare flops
        _, a0_rows = read_ladder(a0_synth / "hints" / "ladder.txt")
        head, like_rows = read_ladder(work / "patched" / "hints" / "ladder.txt")
        names = read_names(args.names.resolve())
        polarities = spare_polarities(args.netlist.resolve(), work / "patched" / f"{TOP}.v", a0_rows, like_rows,
                                      names)
    except Failure as failure:
        print(f"prove_b0.py: {failure}", file=sys.stderr)
        return 5

    # ladder with the spare flops in place of the synthesized ones
    shutil.copytree(work / "patched" / "hints", inputs / "hints")
    rows = dict(like_rows)

    # A register that the patched synthesis built in another form (the head
    # address registers lose their enable into the data once the patch reads
    # their load) has a flop name that the routed netlist lacks. The routed
    # netlist keeps every A0 flop, so such a register takes its A0 row.
    routed_cells = Netlist(str(args.netlist.resolve())).cells
    renamed = 0
    for register, row in a0_rows.items():
        if register in rows and rows[register][2] not in routed_cells and row[2] in routed_cells:
            rows[register] = row
            renamed += 1
    print(f"prove_b0.py: {renamed} registers take the flop of the A0 ladder")
    for spare, register in names.items():
        pin, polarity = polarities[spare]
        rows[register] = [register, "kept", spare, pin, polarity, "-"]
    ladder = head[:]
    ladder += ["\t".join(row) for row in rows.values()]
    (inputs / "hints" / "ladder.txt").write_text("\n".join(ladder) + "\n")
    with open(work / "spares.txt", "w") as report:
        for spare, register in names.items():
            report.write(f"{spare}\t{register}\t{' '.join(polarities[spare])}\n")

    # netlist copy and reference
    netlist = args.netlist.resolve().read_text()
    (inputs / f"{TOP}.v").write_text(prove.without_scan_outputs(netlist))

    libs = prove.libraries()
    reference = ["gatesyn", "ref", "--top", TOP, "--threads", str(THREADS), "--remove-port", "scan_out",
                 "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for lib in libs:
        reference += ["--lib", str(lib)]
    reference += [str(path) for path in prove.sources(args.rtl.resolve())]
    if subprocess.run(reference, cwd=work).returncode != 0:
        print("prove_b0.py: the reference could not be written", file=sys.stderr)
        return 5

    findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & prove.LOOSE_FINDINGS else "free"
    hints = (inputs / "hints" / "hints.lec").read_text().splitlines()
    needed = [line.split("needs", 1)[1].strip() for line in hints if line.startswith("# the job needs")]

    job = (TOOLS / "job.yaml.in").read_text()
    job = job.replace("@LIBERTY@", "[" + ", ".join(f"'{lib}'" for lib in libs) + "]")
    job = job.replace("@GOLDEN_X@", golden_x)
    job = job.replace("@NEEDED@\n", "".join(f"{key}\n" for key in needed))
    job = job.replace("@THREADS@", str(THREADS))
    job = job.replace("@WALL@", str(args.wall))
    (work / "job.yaml").write_text(job)

    print(f"prove_b0.py: golden_x {golden_x}, spare flops {len(names)}")
    return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode


if __name__ == "__main__":
    sys.exit(main())
