#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(?!(?:module|endmodule|input|output|wire|assign)\b)([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df\w*)_\d+$")


def plain_name(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.replace(",", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4:
            sys.exit(f"{path}:{number}: expected chain, position, instance and clock")
        try:
            chain, position = int(fields[0]), int(fields[1])
        except ValueError:
            sys.exit(f"{path}:{number}: chain and position must be integers")
        chains[chain].append((position, plain_name(fields[2]), fields[3]))

    for chain, flops in chains.items():
        flops.sort()
        positions = [position for position, _, _ in flops]
        start = positions[0]
        if positions != list(range(start, start + len(positions))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
    return chains


def top_module(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"no module {top} in the netlist")
    return match.group(0)


def read_ports(module):
    ports = []
    for direction, _, msb, lsb, names in PORT_DECLARATION.findall(module):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports.append((direction, plain_name(name), width))
    return ports


def scan_flops(module):
    flops = {}
    for match in INSTANCE.finditer(module):
        master, name, _ = match.groups()
        if SCAN_FLOP.match(master):
            flops[plain_name(name)] = master
    return flops


def pin_net(connections, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(.*?)\s*\)", connections, re.S)
    return match.group(1) if match else None


def write_harness(arguments):
    design = json.loads(Path(arguments.design).read_text())
    top = arguments.top or design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    chains = read_chains(arguments.chains)
    module = top_module(Path(arguments.netlist).read_text(), top)
    ports = read_ports(module)
    port_names = {name for _, name, _ in ports}

    # chain file against the netlist
    flops = scan_flops(module)
    listed = {name for flops_of_chain in chains.values() for _, name, _ in flops_of_chain}
    problems = []
    missing = sorted(listed - flops.keys())
    if missing:
        problems.append(f"{len(missing)} listed flops are not scan flops of the netlist, such as {missing[0]}")
    unlisted = sorted(flops.keys() - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")
    scan_width = next((width for direction, name, width in ports if name == arguments.scan_out), 0)
    if sorted(chains) != list(range(scan_width)):
        problems.append(f"chains {sorted(chains)} do not match the {scan_width} bits of {arguments.scan_out}")
    for name in clocks + [reset["port"] for reset in resets] + [arguments.scan_en, arguments.scan_mode,
                                                               arguments.scan_in, arguments.scan_out]:
        if name not in port_names:
            problems.append(f"the netlist has no port {name}")
    if problems:
        sys.exit("\n".join(f"scan chains: {problem}" for problem in problems))

    lengths = [len(chains[chain]) for chain in range(scan_width)]
    longest = max(lengths)
    flush = longest + 8

    # testbench
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [
        f"  localparam int CHAINS = {scan_width};",
        f"  localparam int FLUSH = {flush};",
        f"  localparam int PATTERN = {arguments.pattern};",
        f"  localparam int SHIFTS = FLUSH + PATTERN + {longest};",
        f"  localparam real PERIOD_NS = {arguments.period_ns};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
        "  // ports",
    ]
    for direction, name, width in ports:
        packed = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'wire ' if direction == 'output' else 'logic'} {packed}{name};")
    lines += ["", f"  {top} dut (.*);", "", "  // shift mode, both clocks in phase, resets released"]
    lines.append("  logic clock = 1'b0;")
    lines.append("  initial forever #(PERIOD_NS / 2.0) clock = !clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = clock;")
    for reset in resets:
        lines.append(f"  assign {reset['port']} = 1'b{1 if reset['active'] == 'low' else 0};")
    lines.append(f"  assign {arguments.scan_en} = 1'b1;")
    lines.append(f"  assign {arguments.scan_mode} = 1'b1;")
    held = [name for direction, name, _ in ports
            if direction == "input" and name not in clocks + [reset["port"] for reset in resets]
            + [arguments.scan_en, arguments.scan_mode, arguments.scan_in]]
    for name in held:
        lines.append(f"  assign {name} = '0;")
    lines.append("")
    lines.append(HARNESS_BODY.replace("SCAN_IN", arguments.scan_in).replace("SCAN_OUT", arguments.scan_out)
                 .replace("SEED", str(arguments.seed)))
    lines.append("endmodule")

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"scan chains: {scan_width} chains, {sum(lengths)} flops, {min(lengths)} to {longest} per chain, "
          f"{flush + arguments.pattern + longest} shifts")


HARNESS_BODY = """\
  // Each chain takes FLUSH zeros, then a marker one and PATTERN - 1 random
  // bits, then zeros. Scan out is read at the falling edge, where it holds
  // the bit shifted in LENGTH rising edges before.
  bit stream [CHAINS][SHIFTS];
  int arrival [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int checked [CHAINS];

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'(SEED) * 32'd2654435761 + 32'(c + 1);
      for (int k = 0; k < SHIFTS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c][k] = k == FLUSH || (k > FLUSH && k < FLUSH + PATTERN && state[0]);
      end
      arrival[c] = -1;
      first_wrong[c] = -1;
    end
  end

  initial begin
    int failures;
    SCAN_IN = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      if (k == 0) #(PERIOD_NS / 4.0);
      else @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        logic observed;
        observed = SCAN_OUT[c];
        if (k >= LENGTH[c]) begin
          checked[c]++;
          if (observed !== stream[c][k - LENGTH[c]]) begin
            if (wrong[c] == 0) first_wrong[c] = k;
            wrong[c]++;
          end
        end
        if (k >= FLUSH && arrival[c] < 0 && observed === 1'b1) arrival[c] = k - FLUSH;
        SCAN_IN[c] = stream[c][k];
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = arrival[c] == LENGTH[c] && wrong[c] == 0 && checked[c] > PATTERN ? "ok" : "FAIL";
      if (verdict != "ok") failures++;
      if (arrival[c] < 0) begin
        $display("SCAN chain %0d: %0d flops, pattern never arrived, %0d of %0d bits wrong: %s", c, LENGTH[c],
                 wrong[c], checked[c], verdict);
      end else begin
        $display("SCAN chain %0d: %0d flops, pattern arrived after %0d shifts, %0d of %0d bits wrong%s: %s", c,
                 LENGTH[c], arrival[c], wrong[c], checked[c],
                 wrong[c] > 0 ? $sformatf(" from shift %0d", first_wrong[c]) : "", verdict);
      end
    end
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
"""


def break_link(arguments):
    chains = read_chains(arguments.chains)
    flops = chains.get(arguments.chain)
    if not flops or len(flops) < 3:
        sys.exit(f"chain {arguments.chain} is too short to break")
    index = arguments.position if arguments.position is not None else len(flops) // 2
    if not 1 <= index < len(flops):
        sys.exit(f"position {index} is outside chain {arguments.chain}")
    skipped, target = flops[index - 1][1], flops[index][1]

    text = Path(arguments.netlist).read_text()
    instances = {plain_name(match.group(2)): match for match in INSTANCE.finditer(text)}
    for name in (skipped, target):
        if name not in instances:
            sys.exit(f"no instance {name} in the netlist")
    source = pin_net(instances[skipped].group(3), "SCD")
    if source is None:
        sys.exit(f"no SCD pin on {skipped}")
    match = instances[target]
    connections, count = re.subn(r"(\.\s*SCD\s*\()\s*.*?\s*(\))", lambda m: m.group(1) + source + " " + m.group(2),
                                 match.group(3), count=1, flags=re.S)
    if count != 1:
        sys.exit(f"no SCD pin on {target}")
    start, end = match.span(3)
    Path(arguments.out).write_text(text[:start] + connections + text[end:])
    print(f"scan break: chain {arguments.chain} position {index} ({target}) now takes the scan input of "
          f"{skipped}, so the chain is one flop shorter")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    harness = commands.add_parser("harness", help="write the testbench")
    harness.add_argument("--design", default="design.json")
    harness.add_argument("--top")
    harness.add_argument("--netlist", required=True)
    harness.add_argument("--chains", required=True)
    harness.add_argument("--out", required=True)
    harness.add_argument("--period-ns", type=float, default=40.0)
    harness.add_argument("--pattern", type=int, default=256)
    harness.add_argument("--seed", type=int, default=1)
    harness.add_argument("--scan-en", default="scan_en")
    harness.add_argument("--scan-mode", default="scan_mode")
    harness.add_argument("--scan-in", default="scan_in")
    harness.add_argument("--scan-out", default="scan_out")
    harness.set_defaults(run=write_harness)

    broken = commands.add_parser("break", help="write a netlist copy with one chain link skipping a flop")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, default=0)
    broken.add_argument("--position", type=int)
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=break_link)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
