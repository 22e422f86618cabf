import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

USAGE = """Flat timing of chimbote_a2a with its eight dispatch_partition copies, and the clock targets.

    flat.py timing   SS setup and hold, FF hold, in func and shift; last line FLAT TIMING PASS or FAIL
    flat.py clocks   insertion, skew and tap arrivals at SS in func; last line CLOCK TARGETS PASS or FAIL

Each corner and mode is one OpenSTA session on both levels' final netlists and extracted SPEF.
"""

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

TOP = "chimbote_a2a"
PARTITION = "dispatch_partition"
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
SESSIONS = [("SS", "func", ["setup", "hold"]), ("SS", "shift", ["setup", "hold"]),
            ("FF", "func", ["hold"]), ("FF", "shift", ["hold"])]

# Clock targets of the specification (SS with OCV), in ps
INSERTION_PS = 595.0
SKEW_PS = 100.0
TAP_SPREAD_PS = 20.0


class CannotRun(Exception):
    pass


# INPUTS
def partition_copies():
    text = (ROOT / "rtl" / f"{TOP}.sv").read_text()
    copies = re.findall(rf"^\s*{PARTITION}\s+(\w+)\s*\(", text, re.M)
    if not copies:
        raise CannotRun(f"rtl/{TOP}.sv instantiates no {PARTITION}")
    return copies


def typical_macros():
    """SRAMs named in either level's configuration; a hardened block, which has its own lib, is left out."""
    names = []
    for name in (TOP, PARTITION):
        for macro in tomllib.loads((ROOT / "signoff" / f"{name}.toml").read_text()).get("macro", []):
            if "lib" not in macro and macro["name"] not in names:
                names.append(macro["name"])
    return names


def flavours():
    found = []
    for config in ("flow/partition/config.mk", "flow/top/config.mk"):
        for match in re.findall(r"^export\s+ASAP7_USE_VT\s*=\s*(.*)$", (ROOT / config).read_text(), re.M):
            found += [flavour for flavour in match.split() if flavour not in found]
    if not found:
        raise CannotRun("no ASAP7_USE_VT in the flows' config.mk")
    return found


def platform_libs(corner):
    """The platform's own list for the corner, as its config.mk makes it."""
    script = f"include {PLATFORM}/config.mk\nprint:\n\t@echo $({CORNER_LISTS[corner]})\n"
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), ASAP7_USE_VT=" ".join(flavours()))
    done = subprocess.run(["make", "-s", "-f", "-", "print"], input=script, text=True, capture_output=True, env=environment)
    libs = done.stdout.split()
    if done.returncode or not libs:
        raise CannotRun(f"the platform's config.mk gave no {CORNER_LISTS[corner]}: {done.stderr.strip()}")
    return [Path(lib) for lib in libs]


def timer_view(lib, folder):
    """A copy of a sequential library in which a clock gate held open still passes its rising edge.

    The kit puts a condition on the gate's falling arc, and OpenSTA then drops the unconditional
    arc once SE or ENA is tied, which leaves every register behind the gate untimed in shift.
    """
    if "_SEQ_" not in lib.name:
        return lib
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", lib.read_text())
    if not count:
        raise CannotRun(f"{lib} has no conditional clock-gate arc to mend; the kit has changed")
    copy = folder / lib.name
    if not copy.exists() or copy.read_text() != text:
        copy.write_text(text)
    return copy


def fingerprint(paths):
    digest = hashlib.sha256()
    for path in sorted(map(str, paths)):
        status = os.stat(path)
        digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def input_files(inputs, corner):
    return {"top_netlist": inputs / TOP / "layout" / "final.v",
            "partition_netlist": inputs / PARTITION / "layout" / "final.v",
            "top_spef": inputs / TOP / "parasitics" / f"{corner}.spef",
            "partition_spef": inputs / PARTITION / "parasitics" / f"{corner}.spef"}


def watched_files(inputs, corner, sdc):
    """Everything a session reads, so that a kept session can be told from a stale one."""
    macro_libs = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in typical_macros()]
    return [*input_files(inputs, corner).values(), sdc, *macro_libs, *platform_libs(corner),
            SCRIPTS / "flat_session.tcl", SCRIPTS / "clock_targets.tcl", SCRIPTS / "neighbours.tcl", Path(__file__),
            ROOT / "rtl" / f"{TOP}.sv", Path("/opt/signoff/sdc.tcl")]


# SESSIONS
def spef_divider(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            found = re.match(r"^\*DIVIDER\s+(\S)", line)
            if found:
                return found.group(1)
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                break
    return "/"


def plain_names(netlist, spef, folder):
    """Copies of a netlist and its SPEF with every slash inside a name turned into a double underscore.

    A layout exported with its module hierarchy names some nets and cells with a slash, and its SPEF
    then takes | as the divider. The SPEF reader looks such a name up as a path through instances,
    so the nets were left without parasitics. Only a SPEF whose divider is not a slash is rewritten."""
    if spef_divider(spef) == "/":
        return netlist, spef
    folder.mkdir(parents=True, exist_ok=True)
    plain_netlist = folder / netlist.name
    plain_spef = folder / spef.name
    escaped = re.compile(r"\\\S+")
    with open(netlist, errors="replace") as source, open(plain_netlist, "w") as target:
        for line in source:
            target.write(escaped.sub(lambda found: found.group(0).replace("/", "__"), line) if "/" in line else line)
    with open(spef, errors="replace") as source, open(plain_spef, "w") as target:
        for line in source:
            target.write(line.replace("/", "__"))
    return plain_netlist, plain_spef


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def run_session(args, corner, mode, checks, clocks, sdc, inputs):
    folder = args.build / f"{corner}_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    (args.build / "liberty").mkdir(parents=True, exist_ok=True)
    libs = [timer_view(lib, args.build / "liberty") for lib in platform_libs(corner)]
    macros = typical_macros()
    macro_libs = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in macros]
    files = input_files(inputs, corner)
    missing = [str(path) for path in [*files.values(), sdc, *macro_libs] if not path.is_file()]
    if missing:
        raise CannotRun("missing input: " + ", ".join(missing))
    files = dict(files)
    for level in ("top", "partition"):
        files[f"{level}_netlist"], files[f"{level}_spef"] = plain_names(
            files[f"{level}_netlist"], files[f"{level}_spef"], args.build / "plain" / corner / level)
    settings = {"corner": corner, "mode": mode, "checks": tcl_list(checks), "clocks": int(clocks),
                "libs": tcl_list(libs + macro_libs), "macros": tcl_list(macros), "top": TOP,
                "partition_cell": PARTITION, "instances": tcl_list(partition_copies()),
                **{key: str(path) for key, path in files.items()},
                "sdc": str(sdc), "root": str(ROOT), "out": str(folder), "scripts": str(SCRIPTS)}
    lines = [f"set flat({key}) {value}" if value.startswith("[list") else f"set flat({key}) {{{value}}}"
             for key, value in ((key, str(value)) for key, value in settings.items())]
    session = folder / "session.tcl"
    session.write_text("\n".join(lines + [f"source {SCRIPTS / 'flat_session.tcl'}", ""]))
    netlists = {level: hashlib.sha256(input_files(inputs, corner)[f"{level}_netlist"].read_bytes()).hexdigest()
                for level in ("top", "partition")}
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "scripts/flat", "constraints"],
                             capture_output=True, text=True).stdout.split("\n")
    (folder / "inputs.json").write_text(json.dumps({"fingerprint": fingerprint(watched_files(inputs, corner, sdc)),
                                                    "clocks": clocks, "netlists": netlists, "commit": commit,
                                                    "changed": [line[3:] for line in changed if line.strip()]}))

    print(f"RUN {corner} {mode}: sta in {folder}", flush=True)
    with open(folder / "sta.log", "w") as log:
        done = subprocess.run(["/usr/bin/time", "-f", "%e %M", "-o", str(folder / "time.txt"),
                               "sta", "-no_splash", "-threads", str(args.threads), "-exit", str(session)],
                              cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return read_session(folder, done.returncode)


def read_session(folder, returncode):
    """The session's figures as {key: [values]}, with 'problems' for whatever makes it fail to run."""
    figures = {"problems": [], "folder": [str(folder)]}
    log = (folder / "sta.log").read_text(errors="replace") if (folder / "sta.log").exists() else ""
    times = (folder / "time.txt").read_text().split() if (folder / "time.txt").exists() else []
    if len(times) >= 2 and re.fullmatch(r"[\d.]+", times[-2]) and times[-1].isdigit():
        figures["wall_s"] = [float(times[-2])]
        figures["peak_gb"] = [int(times[-1]) / 1024 / 1024]
    results = folder / "results.tsv"
    for line in results.read_text().splitlines() if results.exists() else []:
        key, *values = line.split("\t")
        figures.setdefault(key, []).append(values)
    if returncode:
        figures["problems"].append(f"sta ended with status {returncode}")
    if "complete" not in figures:
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        figures["problems"].append("the session did not complete" + (f": {errors[-1]}" if errors else ""))
    lost = re.findall(r"^Warning.*\.spef.*$", log, re.M)
    if lost:
        figures["problems"].append(f"{len(lost)} SPEF warnings, such as: {lost[0]}")
    figures["warnings"] = [len(re.findall(r"^Warning", log, re.M))]
    return figures


def one(figures, key, index=0):
    """A single value of a recorded line, or CannotRun when the session did not give it."""
    if key not in figures:
        raise CannotRun(f"the session gave no {key}")
    return figures[key][0][index]


# JUDGEMENT
def judge_timing(figures, checks):
    failures = []
    row = {}
    for check in checks:
        wns = float(one(figures, f"{check}_wns"))
        row[check] = (wns, float(one(figures, f"{check}_tns")), int(one(figures, f"{check}_failing")))
        if wns < 0:
            failures.append(f"{check} WNS {wns:.1f} ps")
    unannotated = int(one(figures, "unannotated"))
    pulse = int(one(figures, "pulse_width_failing"))
    if unannotated:
        failures.append(f"{unannotated} unannotated nets, such as {figures['unannotated'][0][1]}")
    if pulse:
        failures.append(f"{pulse} pulse-width violations")
    return row, failures


def timing(args, inputs, sdcs):
    rows, failures, crossings = [], [], []
    sessions = [session for session in SESSIONS if not args.only or f"{session[0]}_{session[1]}" in args.only]
    missing = [str(path) for corner, mode, checks in sessions
               for path in [*input_files(inputs, corner).values(), sdcs[mode]] if not path.is_file()]
    if missing:
        raise CannotRun("missing input: " + ", ".join(dict.fromkeys(missing)))
    for corner, mode, checks in sessions:
        try:
            figures = run_session(args, corner, mode, checks, corner == "SS" and mode == "func", sdcs[mode], inputs)
            for problem in figures["problems"]:
                failures.append(f"{corner} {mode}: {problem}")
            if figures["problems"]:
                rows.append((corner, mode, None, figures))
                continue
            row, missed = judge_timing(figures, checks)
            failures += [f"{corner} {mode}: {miss}" for miss in missed]
            rows.append((corner, mode, row, figures))
            for check in checks:
                for rank, slack, start, end in figures.get(f"crossing_{check}", [])[:3]:
                    crossings.append(f"{corner} {mode} {check:5} {float(slack):9.1f}  {start} -> {end}")
        except CannotRun as error:
            failures.append(f"{corner} {mode}: {error}")
            rows.append((corner, mode, None, {}))

    print()
    print(f"{'corner':6} {'mode':5} {'setup WNS':>10} {'setup TNS':>11} {'fail':>6} {'hold WNS':>9} {'hold TNS':>10} {'fail':>6}"
          f" {'unannot':>7} {'dangling':>8} {'cells':>7} {'time s':>7} {'peak GiB':>8}")
    for corner, mode, row, figures in rows:
        if row is None:
            print(f"{corner:6} {mode:5} {'did not run':>10}")
            continue
        setup = row.get("setup")
        hold = row["hold"]
        setup_text = f"{setup[0]:10.1f} {setup[1]:11.1f} {setup[2]:6d}" if setup else f"{'-':>10} {'-':>11} {'-':>6}"
        print(f"{corner:6} {mode:5} {setup_text} {hold[0]:9.1f} {hold[1]:10.1f} {hold[2]:6d}"
              f" {one(figures, 'unannotated'):>7} {one(figures, 'dangling'):>8} {one(figures, 'cells'):>7}"
              f" {figures.get('wall_s', [0])[0]:7.0f} {figures.get('peak_gb', [0])[0]:8.1f}")
    print()
    print("Worst paths across a partition boundary (ps):")
    for line in crossings:
        print("  " + line)
    return failures


def clocks(args, inputs, sdcs):
    folder = args.build / "SS_func"
    figures = None
    record = folder / "inputs.json"
    if record.exists() and (folder / "results.tsv").exists():
        kept = json.loads(record.read_text())
        if kept.get("clocks") and kept.get("fingerprint") == fingerprint(watched_files(inputs, "SS", sdcs["func"])):
            figures = read_session(folder, 0)
            print(f"Reusing the SS func session in {folder}, whose inputs are unchanged")
    if figures is None or figures["problems"]:
        figures = run_session(args, "SS", "func", ["setup", "hold"], True, sdcs["func"], inputs)
    if figures["problems"]:
        return figures["problems"], None
    if "clock_error" in figures:
        return [f"the clock figures could not be taken: {one(figures, 'clock_error')}"], None
    failures = []
    insertion = float(one(figures, "core_clk_insertion"))
    skew = float(one(figures, "core_clk_skew"))
    taps = {inst: float(value) for inst, value, loads in figures.get("tap", [])}
    if len(taps) != len(partition_copies()):
        raise CannotRun(f"tap arrivals for {len(taps)} of {len(partition_copies())} partitions")
    spread = max(taps.values()) - min(taps.values())
    if insertion > INSERTION_PS:
        failures.append(f"insertion {insertion:.1f} ps over {INSERTION_PS:.0f}")
    if skew > SKEW_PS:
        failures.append(f"skew {skew:.1f} ps over {SKEW_PS:.0f}")
    if spread > TAP_SPREAD_PS:
        failures.append(f"tap spread {spread:.1f} ps over {TAP_SPREAD_PS:.0f}")

    print()
    print("Clock figures at SS in func, from the rising edge at each clock's port, OCV derates on (ps):")
    print(f"{'clock':9} {'sinks':>6} {'insertion':>9} {'skew':>6} {'window':>7}  latest sink")
    for clock in ("core_clk", "reg_clk"):
        print(f"{clock:9} {one(figures, clock + '_sinks'):>6} {float(one(figures, clock + '_insertion')):9.1f}"
              f" {float(one(figures, clock + '_skew')):6.1f} {float(one(figures, clock + '_window')):7.1f}"
              f"  {one(figures, clock + '_insertion', 1)}")
        for group in ("top", "partition", "macro"):
            if clock + "_range_" + group in figures:
                low, high = figures[clock + "_range_" + group][0]
                print(f"  {group:9} sinks from {float(low):6.1f} to {float(high):6.1f}")
    print("Skew is the spread of the latest arrivals; window is the latest late arrival less the earliest early one.")
    print("Only core_clk is judged; reg_clk is reported.")
    print()
    print(f"{'tap':16} {'arrival':>8} {'loads':>6}")
    for inst, value, loads in figures["tap"]:
        print(f"{inst:16} {float(value):8.1f} {loads:>6}")
    print(f"tap spread {spread:.1f}")
    summary = f"insertion {insertion:.1f} ps (<= {INSERTION_PS:.0f}), skew {skew:.1f} ps (<= {SKEW_PS:.0f}), taps {spread:.1f} ps (<= {TAP_SPREAD_PS:.0f})"
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "flat", help="folder for the sessions")
    parser.add_argument("--inputs", type=Path, default=ROOT / "build" / "signoff",
                        help="development only: a folder laid out as build/signoff in place of the sign-off runs")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="another SDC for a mode, for the failure cases in tests/cases")
    parser.add_argument("--only", action="append", default=[], choices=[f"{c}_{m}" for c, m, _ in SESSIONS],
                        help="development only: run these sessions alone; the verdict is then PARTIAL at best")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.build = args.build.resolve()
    inputs = args.inputs.resolve()
    sdcs = {mode: ROOT / "constraints" / f"{TOP}.{mode}.sdc" for mode in ("func", "shift")}
    notes = []
    for entry in args.sdc:
        mode, _, file = entry.partition("=")
        if mode not in sdcs or not file:
            parser.error(f"--sdc {entry}: give func=FILE or shift=FILE")
        sdcs[mode] = Path(file).resolve()
        notes.append(f"NOTE: the {mode} mode read {file} in place of the project's SDC")
    if args.only:
        notes.append(f"NOTE: only the sessions {', '.join(args.only)} ran")
    if inputs != (ROOT / "build" / "signoff").resolve():
        notes.append(f"NOTE: development inputs from {inputs}, not the sign-off runs under build/signoff")
    for note in notes:
        print(note, flush=True)

    title = {"timing": "FLAT TIMING", "clocks": "CLOCK TARGETS"}[args.check]
    summary = None
    try:
        if args.check == "timing":
            failures = timing(args, inputs, sdcs)
        else:
            failures, summary = clocks(args, inputs, sdcs)
    except CannotRun as error:
        failures = [str(error)]
    except Exception as error:  # a fault of this script is a failed check, never a pass
        failures = [f"{type(error).__name__}: {error}"]
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    for note in notes:
        print(note)
    verdict = "FAIL" if failures else "PARTIAL" if args.only and args.check == "timing" else "PASS"
    print(f"{title} {verdict}" + (f": {summary}" if summary else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
