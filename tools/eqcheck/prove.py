#!/usr/bin/env python3
"""Prove a synthesized netlist of uoc2 equal to the RTL with eqcheck.

The exit code is eqcheck's own, so only 0 is a pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
REPO = TOOLS.parent.parent
TOP = "uoc2"
THREADS = 8

# ref findings after which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    found = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(platform.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
    for flavour in ("LVT", "SLVT", "RVT"):
        found.append(platform / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    found += [platform / f"{macro}.lib" for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
    return found


def sources(folder):
    package = folder / "uoc2_pkg.sv"
    return [package] + sorted(path for path in folder.glob("*.sv") if path != package)


def without_scan_outputs(text):
    """The netlist with the scan_out port removed, as the reference is."""
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r"^\s*output\s+\[31:0\]\s+scan_out\s*;\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^\s*wire\s+\[31:0\]\s+scan_out\s*;\n", "", text, flags=re.M)
    text = re.sub(r"\.(\w+)\(\s*scan_out(\s*\[\d+\])?\s*\)", r".\1()", text)
    text = re.sub(r"^\s*assign\s+scan_out\b[^;]*;\n", "", text, flags=re.M)
    if re.search(r"\bscan_out\b", text):
        sys.exit("prove.py: scan_out is still connected in the netlist copy")
    return text


def main():
    build = (REPO / "build").resolve()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=build / "synth" / f"{TOP}.v")
    parser.add_argument("--hints", type=Path, default=build / "synth" / "hints")
    parser.add_argument("--rtl", type=Path, default=build / "synth" / "rtl", help="the sources that synthesis read")
    parser.add_argument("--work", type=Path, default=build / "eqcheck")
    parser.add_argument("--wall", type=int, default=3600, help="seconds for the proof")
    parser.add_argument("--golden-netlist", type=Path,
                        help="prove against this synthesized netlist of the same RTL instead of the RTL itself")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "eqcheck.log", "job.yaml"):
        (work / stale).unlink(missing_ok=True)

    netlist = args.netlist.resolve().read_text()
    (inputs / f"{TOP}.v").write_text(without_scan_outputs(netlist))
    shutil.copytree(args.hints.resolve(), inputs / "hints")

    libs = libraries()
    reference = ["gatesyn", "ref", "--top", TOP, "--threads", str(THREADS), "--remove-port", "scan_out",
                 "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for lib in libs:
        reference += ["--lib", str(lib)]
    reference += [str(path) for path in sources(args.rtl.resolve())]
    if subprocess.run(reference, cwd=work).returncode != 0:
        print("prove.py: the reference could not be written", file=sys.stderr)
        return 5

    if args.golden_netlist:
        golden = without_scan_outputs(args.golden_netlist.resolve().read_text())
        (inputs / "ref.v").write_text(golden)

    findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & LOOSE_FINDINGS else "free"
    hints = (inputs / "hints" / "hints.lec").read_text().splitlines()
    needed = [line.split("needs", 1)[1].strip() for line in hints if line.startswith("# the job needs")]

    job = (TOOLS / "job.yaml.in").read_text()
    job = job.replace("@LIBERTY@", "[" + ", ".join(f"'{lib}'" for lib in libs) + "]")
    job = job.replace("@GOLDEN_X@", golden_x)
    job = job.replace("@NEEDED@\n", "".join(f"{key}\n" for key in needed))
    job = job.replace("@THREADS@", str(THREADS))
    job = job.replace("@WALL@", str(args.wall))
    if args.golden_netlist:
        job = job.replace("hints: ['in/hints']\n", "")
    (work / "job.yaml").write_text(job)

    print(f"prove.py: golden_x {golden_x} (findings: {', '.join(sorted(findings)) or 'none'})")
    return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode


if __name__ == "__main__":
    sys.exit(main())
