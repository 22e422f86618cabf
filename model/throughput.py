"""Sustained throughput and timeout race study of the reference model."""

import argparse
import concurrent.futures
import os
import random

import chimbote_model
import patterns
from chimbote_model import ADDRESS_TIMEOUT, BANKS, PORTS, ChimboteModel, check_delivery

OUTPUT = "build/model/throughput.txt"
WARMUP = 4000
WINDOW = 16000
FRESH_SEED = 909
RACE_SEED = 505


# SUSTAINED RUNS

def sustained(pattern, timeout=256, lane_rule="preferred", warmup=WARMUP, window=WINDOW,
              fresh=False):
    """Every port offers a record every cycle with tx_ready high.

    The committed record streams are replayed in a loop, as the testbench does. With fresh set,
    random records are drawn without repeat instead.
    """
    tables, records = patterns.build(pattern)
    model = ChimboteModel(lane_rule=lane_rule, keep_beats=False)
    model.load_tables(tables)
    model.write_register(ADDRESS_TIMEOUT, timeout)

    # The register stores at least 128. Shorter values are set directly to show why.
    model.timeout = timeout
    rng = random.Random(FRESH_SEED)
    position = [0] * PORTS
    offers = [records[port][0] for port in range(PORTS)]

    accepted_total = 0
    for cycle in range(warmup + window):
        if cycle == warmup:
            model.clear_statistics()
        accepted = model.step(offers)
        for port in range(PORTS):
            if accepted[port]:
                position[port] += 1
                if fresh:
                    offers[port] = patterns.random_record(rng)
                else:
                    offers[port] = records[port][position[port] % len(records[port])]
        if cycle >= warmup:
            accepted_total += sum(accepted)

    figures = summarize(model, window)
    figures["records_per_cycle"] = accepted_total / window
    return figures


def summarize(model, window):
    statistics = [partition.statistics for partition in model.partitions]
    beats = sum(s.beats for s in statistics)
    descriptors = sum(s.descriptors for s in statistics)
    causes = {}
    for s in statistics:
        for cause, count in s.stall_causes.items():
            causes[cause] = causes.get(cause, 0) + count
    errors = {}
    for s in statistics:
        for name, count in s.errors.items():
            errors[name] = errors.get(name, 0) + count
    return {
        "stall_edges": sum(s.stall_edges for s in statistics),
        "waited_tokens": sum(s.waited_tokens for s in statistics),
        "ingress_stalls": sum(s.ingress_stalls for s in statistics),
        "oldest_age": max(s.oldest_age for s in statistics),
        "stall_ports": sum(1 for s in statistics if s.stall_edges),
        "causes": causes,
        "errors": errors,
        "fallback": sum(s.fallback_assignments for s in statistics),
        "split": sum(s.split_tokens for s in statistics),
        "put_off": sum(s.put_off_decisions for s in statistics),
        "requests": sum(s.requests for s in statistics),
        "beats_per_cycle_port": beats / window / PORTS,
        "descriptors_per_cycle_port": descriptors / window / PORTS,
        "descriptors_per_beat": descriptors / beats if beats else 0.0,
        "full_share": sum(s.full_beats for s in statistics) / beats if beats else 0.0,
        "read_mean": [sum(s.words_read[bank] for s in statistics) / window / PORTS
                      for bank in range(BANKS)],
        "read_max": [max(s.words_read[bank] for s in statistics) / window
                     for bank in range(BANKS)],
        "buffer_wait": [sum(s.buffer_wait_edges[bank] for s in statistics) / window / PORTS
                        for bank in range(BANKS)],
    }


def describe(label, figures):
    lines = ["%-38s %.4f records/cycle" % (label, figures["records_per_cycle"])]
    lines.append("    ingress stall cycles %d, tokens that waited in offset_request %d of %d"
                 " (%d wait edges, %d ports)"
                 % (figures["ingress_stalls"], figures["waited_tokens"], figures["requests"],
                    figures["stall_edges"], figures["stall_ports"]))
    lines.append("    beats %.4f per cycle per port, %.2f descriptors per beat, %.1f%% full beats,"
                 " %.3f descriptors per cycle per port"
                 % (figures["beats_per_cycle_port"], figures["descriptors_per_beat"],
                    100.0 * figures["full_share"], figures["descriptors_per_cycle_port"]))
    lines.append("    read port words per cycle, banks 0-3: mean %s, busiest port %s"
                 % (" ".join("%.3f" % value for value in figures["read_mean"]),
                    " ".join("%.3f" % value for value in figures["read_max"])))
    lines.append("    decided regions held behind an occupied beat buffer, per cycle per port,"
                 " banks 0-3: %s" % " ".join("%.3f" % value for value in figures["buffer_wait"]))
    lines.append("    oldest descriptor of a beat reached tx_valid at most %d cycles"
                 " after its record" % figures["oldest_age"])
    if figures["fallback"]:
        lines.append("    tokens placed by the fallback assignment after greedy failed: %d of %d"
                     % (figures["fallback"], figures["requests"]))
    lines.append("    split tokens %d of %d, timeout decisions put off for a set-aside rank %d"
                 % (figures["split"], figures["requests"], figures["put_off"]))
    for cause, count in sorted(figures["causes"].items(), key=lambda item: -item[1]):
        lines.append("    wait cause: %s: %d" % (cause, count))
    if figures["errors"]:
        lines.append("    model errors: %s" % figures["errors"])
    return lines


# TIMEOUT RACE

def race_pair(delay, read_rule, timeout=128):
    """Two single-destination tokens on port 0, the second one delay cycles after the first."""
    tables, _ = patterns.build("single")
    model = ChimboteModel(read_rule=read_rule)
    model.load_tables(tables)
    model.write_register(ADDRESS_TIMEOUT, timeout)
    record = chimbote_model.pack_record([1] * 8)
    model.settle()
    model.step([None] * PORTS)
    for cycle in range(delay + 1):
        offers = [None] * PORTS
        if cycle in (0, delay):
            offers[0] = record
        if model.step(offers)[0] != (offers[0] is not None):
            raise RuntimeError("race record not accepted on its cycle")
    model.settle()
    return check_delivery(model)


def race_sparse(read_rule, timeout=128, cycles=30000, rate=1.0 / 24):
    """Random pattern, every port offering a record with the given probability per cycle."""
    tables, records = patterns.build("random")
    model = ChimboteModel(read_rule=read_rule)
    model.load_tables(tables)
    model.write_register(ADDRESS_TIMEOUT, timeout)
    rng = random.Random(RACE_SEED)
    position = [0] * PORTS
    pending = [None] * PORTS
    for _ in range(cycles):
        for port in range(PORTS):
            if pending[port] is None and rng.random() < rate:
                pending[port] = records[port][position[port] % len(records[port])]
        accepted = model.step(pending)
        for port in range(PORTS):
            if accepted[port]:
                pending[port] = None
                position[port] += 1
    model.settle()
    return check_delivery(model)


# REPORT

def sustained_job(job):
    label, settings = job
    return label, sustained(**settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--window", type=int, default=WINDOW)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    window = arguments.window

    sections = [
        ("SUSTAINED THROUGHPUT (plan rule)", [
            ("random, TIMEOUT 256", dict(pattern="random")),
            ("random, TIMEOUT 128", dict(pattern="random", timeout=128)),
            ("random, fresh records, TIMEOUT 256", dict(pattern="random", fresh=True)),
            ("random, fresh records, TIMEOUT 128", dict(pattern="random", fresh=True,
                                                         timeout=128)),
            ("single destination, TIMEOUT 256", dict(pattern="single")),
            ("four fixed destinations, TIMEOUT 256", dict(pattern="four")),
        ]),
        ("DR-4 TIMEOUT BELOW THE REGISTER FLOOR (set in the model directly)", [
            ("random, TIMEOUT 64", dict(pattern="random", timeout=64)),
            ("random, TIMEOUT 32", dict(pattern="random", timeout=32)),
        ]),
        ("BANK CHOICE WITHOUT FALLBACK (each rank takes its preferred free bank in merge order)", [
            ("random, TIMEOUT 256, greedy", dict(pattern="random", lane_rule="greedy")),
            ("random, TIMEOUT 128, greedy", dict(pattern="random", timeout=128,
                                                  lane_rule="greedy")),
            ("four fixed, TIMEOUT 256, greedy", dict(pattern="four", lane_rule="greedy")),
        ]),
        ("DR-1 FIXED LANE RULE (bank = (position + token index) mod 4)", [
            ("single destination, fixed lanes", dict(pattern="single", lane_rule="fixed")),
            ("four fixed destinations, fixed lanes", dict(pattern="four", lane_rule="fixed")),
            ("random, fixed lanes", dict(pattern="random", lane_rule="fixed")),
        ]),
    ]
    jobs = []
    for _, runs in sections:
        for label, settings in runs:
            jobs.append((label, dict(settings, window=window)))
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(sustained_job, jobs))

    lines = ["all 8 ports offer a record every cycle, tx_ready high, %d cycles warm-up, "
             "%d cycles window, target 4.0 records per cycle" % (WARMUP, window)]
    for title, runs in sections:
        lines.append("")
        lines.append(title)
        for label, _ in runs:
            lines.extend(describe(label, results[label]))

    lines.append("")
    lines.append("DR-2 TIMEOUT AGAINST LATE RESERVATION (TIMEOUT 128)")
    for read_rule, name in [("timeout_at_decision", "before fix, read at timeout decision"),
                            ("wait_writes", "plan rule, read when written = reserved")]:
        lost_delays = []
        totals = {"allocated": 0, "delivered": 0, "lost": 0, "duplicated": 0, "unexpected": 0}
        for delay in range(100, 161):
            result = race_pair(delay, read_rule)
            for key in totals:
                totals[key] += result[key]
            if result["lost"] or result["duplicated"] or result["unexpected"]:
                lost_delays.append(delay)
        span = "%d..%d" % (lost_delays[0], lost_delays[-1]) if lost_delays else "none"
        lines.append("%s, token pairs 100..160 cycles apart: %d offsets allocated, %d delivered"
                     " once, %d lost, %d duplicated, %d unexpected, failing delays %s"
                     % (name, totals["allocated"], totals["delivered"], totals["lost"],
                        totals["duplicated"], totals["unexpected"], span))
        result = race_sparse(read_rule)
        lines.append("%s, sparse random traffic: %d offsets allocated, %d delivered once,"
                     " %d lost, %d duplicated, %d unexpected"
                     % (name, result["allocated"], result["delivered"], result["lost"],
                        result["duplicated"], result["unexpected"]))

    lines.append("")
    lines.append("SUMMARY (records per cycle, all ports)")
    for _, runs in sections:
        for label, _ in runs:
            lines.append("%-38s %.4f" % (label, results[label]["records_per_cycle"]))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
