#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "flat"))
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
from flat import partition_copies, typical_macros  # noqa: E402
from scan_shift import CheckError, read_netlist  # noqa: E402

USAGE = """Times the top's data ports with its Liberty view and with the flat netlists and parasitics.

Each port gets its setup and hold slack against an ideal edge at its clock port, with zero delay
outside, in two sta sessions: a wrapper that holds chimbote_a2a as the view's cell, and the top
netlist with the partition netlist in each copy and both SPEFs. The last line is LIBERTY CHECK
PASS or FAIL.
"""

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOP = "chimbote_a2a"
PARTITION = "dispatch_partition"
PROCESS_GROUPS = ("AO_*_211120.lib.gz", "INVBUF_*_220122.lib.gz", "OA_*_211120.lib.gz",
                  "SIMPLE_*_211120.lib.gz", "SEQ_*_220123.lib")

# Setup must agree to 15 ps. The view's constraint arcs are scalars taken at one input slew, its
# output arcs are interpolated in load, and the partition inside it is itself a view with the
# same limits, so up to 10 ps apart is normal (9.7 ps on reg_wdata at SS, run T5). Hold may
# differ by 5% of its size more. The view keeps one delay per arc, which the writer takes from
# the late timing, while the flat timer's early timing at the same corner runs up to about 4%
# faster. A view of the wrong corner misses by far more, since the mean register arrival alone
# moves by 145 ps from TT to SS and by 225 ps from FF to SS (run T5).
SETUP_TOLERANCE_PS = 15.0
HOLD_SHARE = 0.05


def tolerance(check, flat):
    return SETUP_TOLERANCE_PS + (HOLD_SHARE * abs(flat) if check == "hold" else 0.0)


class CannotRun(Exception):
    pass


# INPUTS
def corner_libs(corner):
    libs = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in PROCESS_GROUPS:
            name = "asap7sc7p5t_" + group.replace("*", f"{flavour}_{corner}_nldm")
            path = PLATFORM / "lib" / "NLDM" / name
            if not path.is_file():
                raise CannotRun(f"missing Liberty file: {path}")
            libs.append(path)
    return libs


def macro_libs():
    paths = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in typical_macros()]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CannotRun("missing Liberty file: " + ", ".join(missing))
    return paths


def fingerprint(paths):
    digest = hashlib.sha256()
    for path in sorted(map(str, paths)):
        status = os.stat(path)
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def wrapper(netlist, path):
    """A module with the top's ports that holds chimbote_a2a as one cell."""
    try:
        module = read_netlist(str(netlist)).get(TOP)
    except CheckError as error:
        raise CannotRun(str(error))
    if module is None:
        raise CannotRun(f"{netlist} holds no module {TOP}")
    declarations = []
    for name in module.port_order:
        direction, width = module.ports[name]
        bus = f" [{width - 1}:0]" if width > 1 else ""
        declarations.append(f"  {direction}{bus} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in module.port_order)
    path.write_text(f"module liberty_check_wrapper ({', '.join(module.port_order)});\n"
                    + "\n".join(declarations)
                    + f"\n  {TOP} u_top (\n{connections}\n  );\nendmodule\n")


# SESSIONS
def session(script, folder, settings, threads):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ports.tsv").unlink(missing_ok=True)
    environment = dict(os.environ, **{f"CHECK_{key}": value for key, value in settings.items()},
                       CHECK_OUT=str(folder))
    with open(folder / "sta.log", "w") as log:
        done = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPTS / script)],
                              cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = (folder / "sta.log").read_text(errors="replace")
    if done.returncode or "LIBERTY CHECK SESSION COMPLETE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CannotRun(f"{script} did not complete, see {folder / 'sta.log'}" + (f": {errors[-1]}" if errors else ""))
    lost = [line for line in text.splitlines() if line.startswith("Warning") and ".spef" in line]
    if lost:
        raise CannotRun(f"{len(lost)} SPEF warnings in {folder / 'sta.log'}, such as: {lost[0]}")
    return read_slacks(folder / "ports.tsv")


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, direction, check, slack = line.split("\t")
        slacks[(port, check)] = None if slack == "none" else float(slack)
    if not slacks:
        raise CannotRun(f"{path} lists no port")
    return slacks


def flat_slacks(args, libs):
    """The flat session, kept while none of its inputs has changed."""
    folder = args.build / f"flat_{args.corner}"
    netlists = [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef]
    watched = [*netlists, *libs, *macro_libs(), *(SCRIPTS / name for name in
               ("flat_ports.tcl", "ports.sdc", "measure.tcl"))]
    key = fingerprint(watched)
    record = folder / "inputs.json"
    if record.is_file() and (folder / "ports.tsv").is_file() and json.loads(record.read_text()).get("key") == key:
        print(f"Reusing the flat session in {folder}, whose inputs are unchanged")
        return read_slacks(folder / "ports.tsv")
    record.unlink(missing_ok=True)
    print(f"RUN flat {args.corner}: sta in {folder}", flush=True)
    settings = {"LIBS": " ".join(map(str, libs)), "MACRO_LIBS": " ".join(map(str, macro_libs())),
                "TOP_NETLIST": str(args.top_netlist),
                "PARTITION_NETLIST": str(args.partition_netlist), "TOP_SPEF": str(args.top_spef),
                "PARTITION_SPEF": str(args.partition_spef), "INSTANCES": " ".join(partition_copies())}
    slacks = session("flat_ports.tcl", folder, settings, args.threads)
    record.write_text(json.dumps({"key": key}))
    return slacks


def model_slacks(args, libs):
    folder = args.build / f"view_{args.corner}"
    folder.mkdir(parents=True, exist_ok=True)
    wrapper(args.top_netlist, folder / "wrapper.v")
    print(f"RUN view {args.view.name}: sta in {folder}", flush=True)
    settings = {"LIBS": " ".join(map(str, libs)), "VIEW": str(args.view), "WRAPPER": str(folder / "wrapper.v")}
    return session("model_ports.tcl", folder, settings, args.threads)


# COMPARISON
def compare(flat, model):
    failures = []
    rows = []
    for key in sorted(flat, key=lambda item: (item[1], item[0])):
        port, check = key
        if key not in model:
            failures.append(f"{port} {check}: not in the view's session")
            continue
        expected, found = flat[key], model[key]
        if expected is None and found is None:
            continue
        if expected is None or found is None:
            failures.append(f"{port} {check}: flat {expected}, view {found}")
            continue
        rows.append((abs(found - expected), port, check, expected, found,
                     abs(found - expected) > tolerance(check, expected)))
    for key in model:
        if key not in flat:
            failures.append(f"{key[0]} {key[1]}: not in the flat session")
    over = [row for row in rows if row[5]]
    print()
    print(f"Setup within {SETUP_TOLERANCE_PS:.0f} ps, hold within {SETUP_TOLERANCE_PS:.0f} ps and {HOLD_SHARE:.0%} of the flat figure")
    print(f"{'check':6} {'ports':>6} {'over':>6} {'worst |view - flat| (ps)':>26}  port")
    for check in ("setup", "hold"):
        ours = [row for row in rows if row[2] == check]
        worst = max(ours, default=None)
        count = sum(1 for row in over if row[2] == check)
        print(f"{check:6} {len(ours):6d} {count:6d} {worst[0] if worst else 0:26.2f}  {worst[1] if worst else '-'}")
    print()
    print(f"{'port':24} {'check':6} {'flat':>9} {'view':>9} {'allowed':>9}")
    for difference, port, check, expected, found, missed in sorted(rows, reverse=True)[:8]:
        print(f"{port:24} {check:6} {expected:9.2f} {found:9.2f} {tolerance(check, expected):9.2f}"
              + ("  over" if missed else ""))
    if over:
        worst = max(over)
        failures.append(f"{len(over)} port checks differ by more than their tolerance, the worst "
                        f"{worst[1]} {worst[2]} by {worst[0]:.1f} ps against {tolerance(worst[2], worst[3]):.1f}")
    if not rows:
        failures.append("no port was timed in both sessions")
    return failures


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--view", type=Path, required=True, help="the top's Liberty view to check")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True, help="folder for the sessions")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for name in ("view", "top_netlist", "partition_netlist", "top_spef", "partition_spef", "build"):
        setattr(args, name, getattr(args, name).resolve())
    print(f"Liberty check at {args.corner}: {args.view}")
    try:
        missing = [str(path) for path in (args.view, args.top_netlist, args.partition_netlist,
                                          args.top_spef, args.partition_spef) if not path.is_file()]
        if missing:
            raise CannotRun("missing input: " + ", ".join(missing))
        libs = corner_libs(args.corner)
        flat = flat_slacks(args, libs)
        model = model_slacks(args, libs)
        failures = compare(flat, model)
    except CannotRun as error:
        failures = [str(error)]
    except Exception as error:  # a fault of this script fails the check
        failures = [f"{type(error).__name__}: {error}"]
    print()
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"LIBERTY CHECK {'FAIL' if failures else 'PASS'}: {args.corner}, {args.view.name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
