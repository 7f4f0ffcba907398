import sys

SETUP_SCENE = ("func", "ss_100C_1v60")
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return "\n".join(lines)


def main(out_name, parasitics, inputs):
    worst = {}
    paths = {}
    srams = []
    for name in inputs:
        with open(name) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    _, mode, corner, check, slack = fields
                    worst[(mode, corner, check)] = float(slack)
                elif fields[0] == "path":
                    _, mode, corner, check, rank, slack, role, start, start_region, end, end_region = fields
                    paths.setdefault((mode, corner, check), []).append(
                        [rank, slack, role, start, start_region, end, end_region])
                elif fields[0] == "sram":
                    srams.append(fields[1:])
    srams.sort(key=lambda row: (CORNERS.index(row[1]), MODES.index(row[0])))

    missing = [f"{mode} {corner} {check}" for mode in MODES for corner in CORNERS for check in ("setup", "hold")
               if (mode, corner, check) not in worst]
    if missing:
        print("FAIL no worst slack for " + ", ".join(missing))
        return 1

    path_header = ["rank", "slack_ns", "check", "startpoint", "start region", "endpoint", "end region"]
    hold_mode, hold_corner = min(((mode, corner) for mode in MODES for corner in CORNERS),
                                 key=lambda scene: worst[(scene[0], scene[1], "hold")])
    sections = [
        f"parasitics: {parasitics}",
        table(["mode", "corner", "setup_ns", "hold_ns"],
              [[mode, corner, f"{worst[(mode, corner, 'setup')]:.3f}", f"{worst[(mode, corner, 'hold')]:.3f}"]
               for mode in MODES for corner in CORNERS]),
        f"setup, mode {SETUP_SCENE[0]} at {SETUP_SCENE[1]}\n"
        + table(path_header, paths[SETUP_SCENE + ("setup",)]),
        f"hold, mode {hold_mode} at {hold_corner}, the worst of every mode and corner\n"
        + table(path_header, paths[(hold_mode, hold_corner, "hold")]),
        "SRAM reads (macro clock to read data register) and writes (register to macro input), "
        "clock arrivals midway between early and late\n"
        + table(["mode", "corner", "path", "check", "slack_ns", "startpoint", "endpoint",
                 "launch_clock_ns", "capture_clock_ns", "capture_later_ns"],
                [row + [f"{float(row[8]) - float(row[7]):.3f}"] for row in srams]),
    ]
    with open(out_name, "w") as out:
        out.write("\n\n".join(sections) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
