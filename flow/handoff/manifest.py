#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# What each file is, and whose run made it: partition, top or both.
# A file that matches no entry fails the manifest.
SPEF_NOTE = ("the final stage's one OpenRCX extraction (the platform's rcx_patterns.rules), given under the "
             "{corner} name; the three corner files are the same extraction, so their sha256 agree")
ENTRIES = [
    (r"dispatch_partition/dispatch_partition\.gds", "partition", "the partition's GDS from its final DEF"),
    (r"dispatch_partition/dispatch_partition\.lef", "partition",
     "the partition's abstract, occupied layers bloated to obstructions"),
    (r"dispatch_partition/dispatch_partition_(slow|typical|fast)\.lib", "partition",
     "the partition's timing model at {corner}, func SDC, extracted parasitics, one corner a session"),
    (r"dispatch_partition/dispatch_partition_clock_arrival_(slow|typical|fast)\.txt", "partition",
     "the partition's mean register arrival of core_clk at {corner}, written with its timing model"),
    (r"dispatch_partition/dispatch_partition\.v", "partition", "the partition's gate-level netlist, fill left out"),
    (r"dispatch_partition/dispatch_partition_(slow|typical|fast)\.spef", "partition", SPEF_NOTE),
    (r"dispatch_partition/dispatch_partition\.(func|shift)\.sdc", "partition", "the partition's {mode} constraints"),
    (r"chimbote_a2a/chimbote_a2a\.gds", "both",
     "the assembled GDS: the routed top with the partition's GDS in its eight placements"),
    (r"chimbote_a2a/chimbote_a2a_top_level\.gds", "top",
     "the top level alone: the assembled GDS with the partition cell left empty"),
    (r"chimbote_a2a/chimbote_a2a\.lef", "top",
     "the top's abstract, signal pins on the die edges, VDD and VSS as the M9 mesh straps"),
    (r"chimbote_a2a/chimbote_a2a_pins\.txt", "top", "every signal pin with its direction, layer, die edge and centre"),
    (r"chimbote_a2a/chimbote_a2a_power_sources\.toml", "top",
     "the bump points on M9 that the top's supply grid was judged with"),
    (r"chimbote_a2a/chimbote_a2a_(slow|typical|fast)\.lib", "both",
     "the top's timing model at {corner}, func SDC, extracted parasitics, partition view of the same corner"),
    (r"chimbote_a2a/chimbote_a2a_(slow|typical|fast)_timing\.txt", "both",
     "worst slack and mean register arrival of the session that wrote the {corner} model"),
    (r"chimbote_a2a/chimbote_a2a\.v", "top", "the top's gate-level netlist, the partitions as instances, fill left out"),
    (r"chimbote_a2a/chimbote_a2a_(slow|typical|fast)\.spef", "top", SPEF_NOTE),
    (r"chimbote_a2a/chimbote_a2a\.(func|shift)\.sdc", "top", "the top's {mode} constraints"),
    (r"chimbote_a2a/chimbote_a2a_scan_chains\.txt", "both",
     "the scan chains traced through both final netlists: ports, clock, length, partitions, inversions, lockup latches"),
    (r"chimbote_a2a/clock_tree\.tcl", "top", "the script that builds the top's H-tree"),
    (r"chimbote_a2a/trunk_split\.tcl", "top", "the ECO stage that puts a repeater on each long trunk segment of the H-tree"),
    (r"chimbote_a2a/tree_slew\.tcl", "top",
     "the ECO stage that puts a repeater on each tree net whose extraction breaks the slew limit"),
    (r"chimbote_a2a/tap_arrivals\.rst", "top", "the table of tap arrivals on the routed top"),
    (r"logs/[a-z_]+\.log", "both", "log of a hand-off step"),
]


def describe(relative):
    for pattern, level, text in ENTRIES:
        found = re.fullmatch(pattern, relative)
        if found:
            word = found.group(1) if found.groups() else ""
            return level, text.format(corner=CORNERS.get(word, word), mode=word)
    return None


def commit():
    done = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if done.returncode:
        raise SystemExit(f"manifest: no git commit: {done.stderr.strip()}")
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "flow", "scripts", "constraints"],
                             capture_output=True, text=True).stdout.strip()
    return done.stdout.strip() + ("+changes" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="The hand-off manifest: every file with its sha256, run and commit.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--runs", required=True, help="the partition's run and the top's run, such as 'P4 T5'")
    arguments = parser.parse_args()
    runs = arguments.runs.split()
    if len(runs) != 2:
        raise SystemExit(f"manifest: give the partition's run and the top's run, not '{arguments.runs}'")
    run_of = {"partition": runs[0], "top": runs[1], "both": f"{runs[0]}+{runs[1]}"}
    made_by = commit()
    target = arguments.folder / "manifest.txt"
    rows = []
    unknown = []
    for path in sorted(arguments.folder.rglob("*")):
        if not path.is_file() or path == target:
            continue
        relative = path.relative_to(arguments.folder).as_posix()
        entry = describe(relative)
        if entry is None:
            unknown.append(relative)
            continue
        level, text = entry
        rows.append(f"{sha256(path)}  {path.stat().st_size:>11}  {run_of[level]:<6} {made_by}  {relative}\n    {text}\n")
    if unknown:
        raise SystemExit("manifest: no description for " + ", ".join(unknown))
    header = [f"# Hand-off of chimbote_a2a: runs {runs[0]} (dispatch_partition) and {runs[1]} (chimbote_a2a),",
              f"# written at commit {made_by}. Each file: sha256, bytes, run, commit, path, and what it is.",
              "# The SRAM macros are empty cells in both GDS files, as the kit ships no layout for them.", ""]
    target.write_text("\n".join(header) + "".join(rows))
    print(f"manifest: {len(rows)} files in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
