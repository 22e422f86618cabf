import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

odb = common.database_module(__file__)
options = common.arguments("Area of hold-repair buffers per level and flat", ["partition", "top"])
PARTITION = "dispatch_partition"

# The resizer names every buffer that repair_timing -hold inserts hold<N> (RSZ-0032 counts them),
# and the top's endpoint hold step names its delay cells hold_endpoint_<N>. A kit hold buffer
# under any other name means the rule no longer holds, so it fails the check.
HOLD_NAME = re.compile(r"(^|/)(hold|hold_endpoint_)\d+$")
HOLD_MASTER = re.compile(r"^HB\d")


def areas(block):
    total = hold = 0.0
    buffers = 0
    strays = []
    for inst in block.getInsts():
        if not common.is_logic(inst):
            continue
        area = common.micron_area(block, inst.getBBox())
        total += area
        if HOLD_NAME.search(inst.getName()):
            hold += area
            buffers += 1
        elif HOLD_MASTER.match(inst.getMaster().getName()):
            strays.append(inst.getName())
    if total == 0:
        raise ValueError(f"{block.getName()} has no standard cells")
    if strays:
        raise ValueError(f"{len(strays)} hold buffer cells in {block.getName()} not named hold<N>, "
                         f"first {strays[:3]}")
    return hold, total, buffers


def check():
    ceiling = common.limit(options.limits, "hold_buffer_pct")
    partition = common.read_block(odb, options.partition)
    top = common.read_block(odb, options.top)
    instances = sum(inst.getMaster().getName() == PARTITION for inst in top.getInsts())
    if instances == 0:
        raise ValueError(f"{options.top} holds no {PARTITION}")

    # LEVELS
    partition_hold, partition_total, partition_buffers = areas(partition)
    top_hold, top_total, top_buffers = areas(top)
    levels = [
        ("partition", partition_hold, partition_total, partition_buffers),
        ("top", top_hold, top_total, top_buffers),
        (f"flat (top + {instances} x partition)", top_hold + instances * partition_hold,
         top_total + instances * partition_total, top_buffers + instances * partition_buffers),
    ]
    misses = []
    for name, hold, total, buffers in levels:
        share = 100 * hold / total
        if share >= ceiling:
            misses.append(name)
        print(f"{'PASS' if share < ceiling else 'FAIL'}  {share:6.2f}%  {buffers:6d} buffers, "
              f"{hold:8.1f} of {total:9.1f} um2  {name}")
    shares = ", ".join(f"{name.split()[0]} {100 * hold / total:.2f}%" for name, hold, total, _ in levels)
    common.verdict("HOLD_BUFFERS", not misses, f"{shares}, limit below {ceiling:.1f}% of standard-cell area")


common.guarded("HOLD_BUFFERS", check)
