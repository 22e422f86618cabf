#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "scan_shift"))
from scan_shift import CheckError, read_netlist  # noqa: E402

TOP = "chimbote_a2a"
PARTITION = "dispatch_partition"
TOP_CHAINS = 11
PARTITION_CHAINS = 4
CLOCK_PORTS = ("clk", "reg_clk")

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)

# Steps that carry chain data, by cell: input pin, output pin, inverts
STEPS = [(SCAN_FLOP, "SI", "QN", True), (LOCKUP_LATCH, "D", "Q", False),
         (BUFFER, "A", "Y", False), (INVERTER, "A", "Y", True)]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression):
    """Net names of a pin expression, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Level:
    """One module of a netlist with its nets joined through assign statements."""

    def __init__(self, module, text):
        self.module = module
        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.join(net_name(left), net_name(right))
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin, expression in pins.items():
                nets = bits(expression)
                for position, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    self.loads.setdefault(self.find(net), []).append((name, master, pin_bit))
                    if pin in ("Y", "GCLK", "Q", "QN"):
                        self.drivers[self.find(net)] = (name, master, pin_bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def pin_net(self, instance, pin_bit):
        master, pins = self.module.instances[instance]
        base, _, index = pin_bit.partition("[")
        nets = bits(pins[base])
        position = 0 if not index else len(nets) - 1 - int(index.rstrip("]"))
        return self.find(nets[position])

    def clock_root(self, net):
        """The port or partition clock pin that a clock net comes from, through buffers and gates."""
        net = self.find(net)
        for port in CLOCK_PORTS:
            if port in self.module.ports and net == self.find(port):
                return port
        driver = self.drivers.get(net)
        if driver is None:
            raise CheckError(f"{self.module.name}: clock net {net} has no driver")
        name, master, _ = driver
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_root(self.pin_net(name, "A"))
        if CLOCK_GATE.match(master):
            return self.clock_root(self.pin_net(name, "CLK"))
        raise CheckError(f"{self.module.name}: clock net {net} is driven by {name}, a {master}")


class Segment:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.latches = []
        self.partitions = []
        self.clocks = set()


def walk(level, start, end, partition_segments, chain):
    """Follow chain data from the net start to the port bit end."""
    segment = Segment()
    net = level.find(start)
    end_net = level.find(end)
    visited = set()
    while net != end_net:
        if net in visited:
            raise CheckError(f"{level.module.name} chain {chain} loops at net {net}")
        visited.add(net)
        found = following(level, net, end_net)
        if len(found) != 1:
            names = ", ".join(f"{name}/{pin}" for name, _, pin, _, _ in found) or "nothing"
            raise CheckError(f"{level.module.name} chain {chain}: net {net} leads to {names}")
        name, master, pin, inversions, _ = found[0]
        segment.inversions += inversions
        if master == PARTITION:
            index = int(pin.split("[")[1].rstrip("]"))
            inner = partition_segments[index]
            segment.flops += inner.flops
            segment.inversions += inner.inversions
            segment.latches += [f"{name}/{latch}" for latch in inner.latches]
            segment.partitions.append(name)
            segment.clocks.add(level.clock_root(level.pin_net(name, "clk")))
            net = level.pin_net(name, f"scan_out[{index}]")
            continue
        if name is None:
            break
        if SCAN_FLOP.match(master):
            segment.flops += 1
            segment.inversions += 1
            segment.clocks.add(level.clock_root(level.pin_net(name, "CLK")))
            net = level.pin_net(name, "QN")
        else:
            segment.latches.append(name)
            segment.clocks.add(level.clock_root(level.pin_net(name, "CLK")))
            net = level.pin_net(name, "Q")
    return segment


def following(level, net, end_net, inversions=0, depth=0):
    """Chain elements that a net reaches through buffers and inverters, with the inverters passed."""
    if net == end_net:
        return [(None, None, None, inversions, depth)]
    found = []
    for name, master, pin in level.loads.get(net, []):
        if master == PARTITION:
            if pin.startswith("scan_in["):
                found.append((name, master, pin, inversions, depth))
            continue
        for pattern, into, out, inverts in STEPS:
            if not pattern.match(master) or pin != into:
                continue
            if SCAN_FLOP.match(master) or LOCKUP_LATCH.match(master):
                found.append((name, master, pin, inversions, depth))
            elif depth < 32:
                found += following(level, level.pin_net(name, out), end_net, inversions + int(inverts), depth + 1)
    return found


def describe(top_path, partition_path):
    top_text = Path(top_path).read_text()
    partition_text = Path(partition_path).read_text()
    top_modules = read_netlist(top_path)
    partition_modules = read_netlist(partition_path)
    if TOP not in top_modules or PARTITION not in partition_modules:
        raise CheckError(f"the netlists hold no {TOP} or no {PARTITION}")
    partition = Level(partition_modules[PARTITION], partition_text)
    inner = {}
    for index in range(PARTITION_CHAINS):
        inner[index] = walk(partition, f"scan_in[{index}]", f"scan_out[{index}]", {}, index)
        roots = inner[index].clocks
        if roots != {"clk"}:
            raise CheckError(f"partition chain {index} is clocked from {sorted(roots)}")
    top = Level(top_modules[TOP], top_text)
    chains = {}
    for index in range(TOP_CHAINS):
        chains[index] = walk(top, f"scan_in[{index}]", f"scan_out[{index}]", inner, index)
        if len(chains[index].clocks) != 1:
            raise CheckError(f"top chain {index} is clocked from {sorted(chains[index].clocks)}")
    return inner, chains


def write(path, inner, chains, top_path, partition_path):
    lines = [f"# Scan chains of {TOP}, traced through the netlists {Path(top_path).name} of the top and",
             f"# {Path(partition_path).name} of {PARTITION}. Length counts scan flops, which is the number",
             "# of shift cycles; a lockup latch adds none. Data leaves a chain inverted when its",
             "# inversion count (scan flops, whose output is QN, and inverters on the stitches) is odd.",
             "# The clock is the port; clk carries scan_clk in shift mode.",
             ""]
    rows = [["chain", "scan_in", "scan_out", "clock", "length", "inversions", "output", "lockup", "partitions"]]
    for index, segment in chains.items():
        rows.append([str(index), f"scan_in[{index}]", f"scan_out[{index}]", next(iter(segment.clocks)),
                     str(segment.flops), str(segment.inversions),
                     "inverted" if segment.inversions % 2 else "true", str(len(segment.latches)),
                     " ".join(segment.partitions) or "-"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    lines += ["", f"# {PARTITION} chains, as each copy holds them",
              "chain  length  inversions  lockup latch"]
    for index, segment in inner.items():
        lines.append(f"{index:<6} {segment.flops:<7} {segment.inversions:<11} {' '.join(segment.latches) or '-'}")
    lines += ["", "# lockup latches of each top chain, in shift order"]
    for index, segment in chains.items():
        lines.append(f"{index} {' '.join(segment.latches) or '-'}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the top, traced through both levels' netlists.")
    parser.add_argument("--top", required=True, help="the top's final Verilog netlist")
    parser.add_argument("--partition", required=True, help="the partition's final Verilog netlist")
    parser.add_argument("--out", required=True, help="the description to write")
    arguments = parser.parse_args()
    try:
        for path in (arguments.top, arguments.partition):
            if not Path(path).is_file():
                raise CheckError(f"missing file: {path}")
        inner, chains = describe(arguments.top, arguments.partition)
    except CheckError as error:
        print(f"scan description: {error}", file=sys.stderr)
        return 1
    write(arguments.out, inner, chains, arguments.top, arguments.partition)
    for index, segment in chains.items():
        print(f"chain {index:2}: {segment.flops:5} flops, {segment.inversions:5} inversions, "
              f"{len(segment.latches)} lockup latches, {next(iter(segment.clocks))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
