#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def netlist_without_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck: no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port's nets stay as wires, so that their drivers go unread
    text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck: no output declaration of {port}")
    return text


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def record_words(line):
    """The two words of a line of the revision's register record, braces removed."""
    return [word.replace("\\", "") for word in re.findall(r"\{([^}]*)\}|(\S+)", line) for word in word if word]


def registers_on_spares(text, record):
    """The copy's spare flops take the names of the registers that they hold.

    A revision made on spares keeps each spare flop's own name. In the copy the
    flop and its output net take the register's name, and a flop of the base
    that had the same register name before steps aside under a name of its own.
    """
    count = 0
    for line in Path(record).read_text().splitlines():
        words = record_words(line)
        if len(words) != 2:
            continue
        spare, register = words
        base = re.sub(r"\$_\w+$", "", register)
        cell = re.search(r"\n\s*sky130_fd_sc_hd__\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.S)
        if not cell:
            sys.exit(f"eqcheck: no spare flop {spare} in the netlist")
        output = re.search(r"\.Q\(\s*(\S+?)\s*\)", cell.group(1))
        if not output:
            sys.exit(f"eqcheck: the spare flop {spare} drives no net")
        for old in set(re.findall(re.escape("\\" + base + "$_") + r"\w+ ", text)):
            if old != verilog_name(register):
                text = text.replace(old, "\\" + base + "_base" + old[len(base) + 1:])
        net = verilog_name(base)
        text = text.replace(net, net[:-1] + "_base ") if net.startswith("\\") \
            else re.sub(r"\b" + re.escape(net) + r"\b", net + "_base", text)
        text = re.sub(r"(?<![\w\\])" + re.escape(output.group(1)) + r"(?!\w)", lambda match: net, text)
        text = re.sub(r"(\n\s*sky130_fd_sc_hd__\w+\s+)" + re.escape(spare) + r"(\s*\()",
                      lambda match: match.group(1) + verilog_name(register) + match.group(2), text)
        count += 1
    if count == 0:
        sys.exit(f"eqcheck: no register in {record}")
    print(f"eqcheck: {count} registers on spare flops named as in the RTL")
    return text


def main():
    parser = argparse.ArgumentParser(description="equivalence of a netlist and the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--scan", action="store_true", help="stitched netlist: scan_en held at 0, scan_out removed")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spares", action="store_true",
                        help="netlist with spare flops: registers paired by function in mode settled, not by name")
    parser.add_argument("--registers", help="record of the registers that a revision made on spare flops")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall-s", type=int, default=1800)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        sys.exit(f"eqcheck: no netlist {netlist}")

    # The tool refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the resolved folder with the inputs in in/.
    work = Path(os.path.realpath(arguments.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    (work / "out").mkdir()

    # reference
    reference = [arguments.gatesyn, "ref", "--top", top]
    for library in arguments.liberty:
        reference += ["--lib", os.path.realpath(library)]
    if arguments.scan:
        reference += ["--remove-port", arguments.scan_out]
    reference += ["-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref_findings.txt")]
    reference += [os.path.realpath(path) for path in design["files"]]
    with open(work / "ref.log", "w") as log:
        status = subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((work / "ref.log").read_text()[-2000:])
        sys.exit(f"eqcheck: the reference could not be written (exit {status})")

    # netlist copy
    text = netlist.read_text()
    if arguments.scan:
        text = netlist_without_port(text, top, arguments.scan_out)
    if arguments.registers:
        text = registers_on_spares(text, arguments.registers)
    (inputs / "netlist.v").write_text(text)

    # job
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in arguments.liberty)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: [{libraries}]",
    ]
    # Spare flops match no RTL register, and a revision built on spares holds
    # its new registers under the spares' names, so such a netlist is paired
    # with the RTL by function once both have settled.
    job += ["registers: free", "mode: settled"] if arguments.spares else ["registers: paired"]
    job += [
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "control_rule: off",
    ]
    if arguments.scan:
        job.append(f"constants: {{{arguments.scan_enable}: 0}}")
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall_s}",
        "report_json: out/report.json",
        "log_file: out/eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # proof
    start = time.monotonic()
    with open(work / "run.log", "w") as log:
        status = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    verdicts = [line for line in (work / "run.log").read_text().splitlines()
                if "Verdict:" in line or "Found difference" in line or "diagnosis:" in line]
    for line in verdicts:
        print(line.split("[eqcheck] ", 1)[-1])
    print(f"eqcheck: {netlist} against the RTL, exit {status} after {seconds:.0f} s, log {work / 'run.log'}")
    if status != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
