#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
MAX_DEPTH = 12


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("input", "output", "inout", "wire", "module"):
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if net and pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "rd_out"):
                    self.loads[net].append((name, pin))

    def is_scan_flop(self, name):
        return self.cells[name].startswith("SDF")

    def is_repeater(self, name):
        return re.match(r"(BUF|HB\d|INV|CKINV)", self.cells[name]) is not None

    def tied_inverter(self, name, net):
        """a NAND or NOR with every input on one net, as a spare cell stands in for an inverter"""
        if not self.cells[name].startswith(("NAND", "NOR")):
            return False
        inputs = [value for pin, value in self.pins[name].items() if pin != "Y"]
        return bool(inputs) and all(value == net for value in inputs)

    def next_stage(self, net):
        """scan inputs and scan outputs reached from a net through buffers and inverters"""
        found = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            current, inversions, depth = frontier.pop()
            port = PORT_BIT.match(current)
            if port and port.group(1) == "scan_out":
                found.append(("port", int(port.group(2)), inversions))
            for name, pin in self.loads.get(current, []):
                if pin == "SI" and self.is_scan_flop(name):
                    found.append(("flop", name, inversions))
                elif depth < MAX_DEPTH and ((pin == "A" and self.is_repeater(name)) or self.tied_inverter(name, current)):
                    output = self.pins[name].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        inverts = 0 if self.cells[name].startswith(("BUF", "HB")) else 1
                        frontier.append((output, inversions + inverts, depth + 1))
        return found


def trace(netlist, chains):
    table = []
    problems = []
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found = netlist.next_stage(net)
            if len(found) != 1:
                where = flops[-1] if flops else net
                what = "nothing" if not found else ", ".join(str(item[1]) for item in found[:4])
                problems.append(f"chain {chain}: after {where} the scan path reaches {what}")
                break
            kind, target, inverts = found[0]
            inversions += inverts
            if kind == "port":
                if target != chain:
                    problems.append(f"chain {chain}: ends on scan_out[{target}]")
                break
            if target in on_chain:
                problems.append(f"chain {chain}: {target} is already on a chain")
                break
            on_chain.add(target)
            flops.append(target)
            inversions += 1
            net = netlist.pins[target].get("QN", "")
        table.append((chain, len(flops), inversions % 2, flops))
    loose = [name for name in netlist.cells if netlist.is_scan_flop(name) and name not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return table, problems


def stitch_summary(path):
    for line in open(path, errors="replace"):
        match = re.search(r"scan stitch: (\d+) flops on (\d+) chains of (\d+) to (\d+)", line)
        if match:
            return tuple(int(value) for value in match.groups())
    return None


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--table", help="chain, length, polarity, first and last flop")
    parser.add_argument("--hex", help="polarity and length of each chain, for the testbench")
    parser.add_argument("--stitch-log", help="layout log whose stitch summary must agree")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with one scan input cut")
    parser.add_argument("--cut-out", help="the copy")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    table, problems = trace(netlist, args.chains)
    lengths = [row[1] for row in table]
    total = sum(lengths)
    print(f"scan chains: {total} flops on {args.chains} chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(row[2] for row in table)} inverting")

    if args.stitch_log:
        summary = stitch_summary(args.stitch_log)
        if summary is None:
            problems.append(f"no stitch summary in {args.stitch_log}")
        elif summary != (total, args.chains, min(lengths), max(lengths)):
            problems.append(f"stitch log says {summary[0]} flops on {summary[1]} chains of "
                            f"{summary[2]} to {summary[3]}")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("chain length polarity first last\n")
            for chain, length, polarity, flops in table:
                first = flops[0] if flops else "-"
                last = flops[-1] if flops else "-"
                handle.write(f"{chain} {length} {polarity} {first} {last}\n")
    if args.hex:
        with open(args.hex, "w") as handle:
            for chain, length, polarity, flops in table:
                handle.write(f"{(polarity << 16) | length:05x}\n")

    if args.cut is not None:
        flops = table[args.cut][3]
        victim = flops[len(flops) // 2]
        start, end = netlist.spans[victim]
        body = re.sub(r"\.SI\([^()]*\)", ".SI()", netlist.text[start:end])
        with open(args.cut_out, "w") as handle:
            handle.write(netlist.text[:start] + body + netlist.text[end:])
        print(f"scan chains: cut the scan input of {victim}, flop {len(flops) // 2} of chain {args.cut}")

    for problem in problems:
        print(f"scan chains: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
