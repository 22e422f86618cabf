import argparse
import json
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

USAGE = """The section Hold closure between neighbours, from the flat sessions' neighbours.tsv.

Reads the SS and FF sessions in func and shift of one flat timing run and writes the section.
Any missing or incomplete table fails with a FAIL line, and the section is then left as it was.
"""

ROOT = Path(__file__).resolve().parents[2]
SESSIONS = ["SS_func", "SS_shift", "FF_func", "FF_shift"]
PARTITIONS = 8

# Class, its name in the table, and each direction with its name and whether it must have paths
CLASSES = [
    ("station_a", "func", "Partition and station A", [("partition_to_station", "partition to station A (``alloc_req_*``, ``busy``)"),
                                        ("station_to_partition", "station A to partition (``rst``)")]),
    ("station_b", "func", "Station B and partitions", [("station_to_partition", "station B to partitions (``alloc_base``, ``alloc_prefix``)"),
                                        ("partition_to_station", "partitions to station B")]),
    ("allocator", "func", "Stations and allocator", [("station_to_allocator", "stations to allocator"),
                                        ("allocator_to_station", "allocator to stations")]),
    ("scan_stitch", "shift", "Scan stitches", [("partition_to_partition", "``scan_out`` to the next partition's ``scan_in``")]),
    ("scan_port", "shift", "Scan ports", [("port_to_partition", "``scan_in`` ports to the row's first partition"),
                                          ("partition_to_port", "row's last partition to ``scan_out`` ports")]),
    ("register_bus", "func", "Register bus", [("bus_to_partition", "``cfg_*`` inputs into each partition"),
                                              ("partition_to_bus", "``cfg_rdata`` and ``cfg_done`` out")]),
]
WATCHED = ["scripts/flat", "constraints", "rtl"]
OPTIONAL = {("station_b", "partition_to_station")}


class Missing(Exception):
    pass


# TABLES
def read_session(build, session):
    folder = build / session
    table = folder / "neighbours.tsv"
    if not table.is_file():
        raise Missing(f"{session}: no neighbours.tsv in {folder}")
    figures = {"worst": {}, "common": {}, "bin": {}, "buffers": {}, "none": set()}
    complete = False
    for line in table.read_text().splitlines():
        key, *values = line.split("\t")
        if key == "worst":
            name, direction, check, slack, count, start, end = values
            figures["worst"][name, direction, check] = (float(slack), int(count), start, end)
        elif key == "common":
            name, direction, check, pin, credit = values
            figures["common"][name, direction, check] = (pin, credit)
        elif key == "bin":
            name, direction, check, index, slack = values
            figures["bin"][name, direction, check, int(index)] = float(slack)
        elif key == "buffers":
            name, direction, level, count, area = values
            figures["buffers"][name, direction, level] = (int(count), float(area))
        elif key == "none":
            figures["none"].add(tuple(values))
        elif key == "missing":
            raise Missing(f"{session}: no path for {', '.join(values)}")
        elif key == "complete":
            complete = True
    if not complete:
        raise Missing(f"{session}: neighbours.tsv is incomplete; see {folder / 'sta.log'}")
    record = folder / "inputs.json"
    if not record.is_file():
        raise Missing(f"{session}: no inputs.json in {folder}")
    figures["inputs"] = json.loads(record.read_text())
    for key in ("netlists", "commit"):
        if key not in figures["inputs"]:
            raise Missing(f"{session}: inputs.json names no {key}; run the session again")
    return figures


def slack(figures, name, direction, check):
    if (name, direction, check) in figures["none"]:
        return "no path"
    if (name, direction, check) not in figures["worst"]:
        raise Missing(f"no {check} figure for {name} {direction}")
    return f"{figures['worst'][name, direction, check][0]:.1f}"


def buffers(figures, name, direction, level):
    if (name, direction, "hold") in figures["none"]:
        return "-"
    if (name, direction, level) not in figures["buffers"]:
        raise Missing(f"no hold buffer count for {name} {direction}")
    count, area = figures["buffers"][name, direction, level]
    return f"{count} ({area:.2f})"


def credit(figures, name, direction):
    """The pessimism removed, which the report prints with the sign of its effect on the required time."""
    value = figures["common"].get((name, direction, "hold"), ("-", "-"))[1]
    return "-" if value == "-" else f"{abs(float(value)):.1f}"


def common(fast, slow, name, direction):
    if (name, direction, "hold") in fast["none"]:
        return "-"
    pin = fast["common"][name, direction, "hold"][0]
    if pin == "-" or name == "scan_port":
        return "none, a port is one end"
    return f"``{pin}`` ({credit(fast, name, direction)} / {credit(slow, name, direction)})"


def same_sources(commits):
    """Sessions of one run may span commits elsewhere in the tree, but never a change to what they read."""
    first, *others = sorted(commits)
    for other in others:
        done = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", first, other, "--", *WATCHED])
        if done.returncode:
            return False
    return True


# DOCUMENT
def ordered_commits(commits):
    """Short names, oldest first."""
    dates = {}
    for commit in commits:
        done = subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%ct", commit], capture_output=True, text=True)
        dates[commit] = int(done.stdout.strip() or 0)
    return [commit[:10] for commit in sorted(commits, key=dates.get)]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def section(sessions, run, command):
    inputs = [sessions[name]["inputs"] for name in SESSIONS]
    commits = ordered_commits({record["commit"] for record in inputs})
    changed = sorted({path for record in inputs for path in record.get("changed", [])})
    if len(commits) == 1:
        state = f"at commit {commits[0]}"
    else:
        state = (f"at commits {commits[0]} to {commits[-1]}, which do not differ in "
                 f"{', '.join(WATCHED[:-1])} or {WATCHED[-1]}")
    state += f", with local changes to {', '.join(changed)}" if changed else ""
    lines = ["Hold closure between neighbours", "===============================", "",
             f"We generated this section with ``{command}`` from the flat timing sessions at SS and FF in "
             f"func and shift on both levels' final netlists and SPEF of {run}, {state}. All slacks are in ps, "
             "with the 10 ps hold and 35 ps setup uncertainty and 5% OCV of the sign-off constraints. The "
             "scan classes come from the shift sessions and every other class from the func sessions.",
             "",
             "A hold buffer is an instance whose name starts with ``hold``, and we count each one once if it "
             "lies on the worst FF hold path to any endpoint of its class. The common clock point is the last "
             "pin shared by the launch and capture clock paths of the class's worst FF hold path, and the "
             "figures after it are the clock reconvergence pessimism removed on that path at FF and at SS.",
             ""]
    rows = []
    for name, mode, title, directions in CLASSES:
        fast, slow = sessions[f"FF_{mode}"], sessions[f"SS_{mode}"]
        for direction, label in directions:
            rows.append([title, label, slack(fast, name, direction, "hold"), slack(slow, name, direction, "hold"),
                         slack(slow, name, direction, "setup"), buffers(fast, name, direction, "top"),
                         buffers(fast, name, direction, "partition"), common(fast, slow, name, direction)])
    lines += list_table(["Class", "Direction", "Hold FF", "Hold SS", "Setup SS", "Hold buffers in the top (um2)",
                         "Hold buffers in the partitions (um2)", "Common clock point (credit FF / SS)"], rows)
    lines += ["", "The worst slack of each class by partition follows, as hold at FF and at SS, then setup at SS. "
              "A station B serves the north and the south partition of its column, so its figures stand under "
              "both. A dash marks a partition that the class does not reach.", ""]
    rows = []
    for name, mode, title, directions in CLASSES:
        fast, slow = sessions[f"FF_{mode}"], sessions[f"SS_{mode}"]
        for direction, label in directions:
            if (name, direction, "hold") in fast["none"]:
                continue
            row = [title, label]
            for index in range(PARTITIONS):
                figures = [source["bin"].get((name, direction, check, index))
                           for source, check in ((fast, "hold"), (slow, "hold"), (slow, "setup"))]
                row.append(" / ".join("-" if value is None else f"{value:.1f}" for value in figures))
            rows.append(row)
    lines += list_table(["Class", "Direction", *[f"``u_partition_{index}``" for index in range(PARTITIONS)]], rows)
    absent = [label for name, mode, title, directions in CLASSES for direction, label in directions
              if (name, direction, "hold") in sessions[f"FF_{mode}"]["none"]]
    if absent:
        lines += ["", "We found no timed path from " + " or ".join(absent) + ". No partition pin drives station B "
                  "in the top's RTL, so that direction is looked for but not required."]
    wrapped = []
    for line in lines:
        wrapped += textwrap.wrap(line, 100, break_on_hyphens=False) if len(line) > 100 and not line.startswith(" ") else [line]
    return "\n".join(wrapped) + "\n"


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "flat", help="folder of the flat sessions")
    parser.add_argument("--run", required=True, help="the runs whose databases the sessions read, such as 'runs P5 and T5'")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "neighbour_hold.rst")
    args = parser.parse_args()
    command = "python3 scripts/flat/neighbour_table.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    failures = []
    sessions = {}
    for name in SESSIONS:
        try:
            sessions[name] = read_session(args.build.resolve(), name)
        except (Missing, ValueError) as error:
            failures.append(str(error))
    if not failures:
        netlists = {json.dumps(figures["inputs"]["netlists"], sort_keys=True) for figures in sessions.values()}
        commits = {figures["inputs"]["commit"] for figures in sessions.values()}
        if len(netlists) > 1:
            failures.append("the sessions read different netlists; run all four again")
        if len(commits) > 1 and not same_sources(commits):
            failures.append(f"the sessions ran at commits that differ in what they read: {', '.join(sorted(commits))}")
    text = None
    if not failures:
        try:
            text = section(sessions, args.run, command)
        except (Missing, KeyError) as error:
            failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("NEIGHBOUR TABLE FAIL: the section was not written")
        return 1
    args.output.write_text(text)
    print(text)
    print(f"NEIGHBOUR TABLE written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
