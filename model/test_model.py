import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import patterns
from chimbote_model import (
    ADDRESS_ACTIVE_CONTEXT, ADDRESS_CONTEXT_RESET, ADDRESS_COUNTER, ADDRESS_ID,
    ADDRESS_PORT_STATUS, ADDRESS_STATUS, ADDRESS_TABLE, ADDRESS_TIMEOUT, CONTEXTS, DESCRIPTORS,
    EMPTY_TOKEN, EXCESS_RANK, ID_VALUE, PORTS, STATUS_OVERFLOW, STATUS_UNMAPPED, TOKENS,
    UNMAPPED_EXPERT, ChimboteModel, check_delivery, merge_record, pack_record, pack_row)


# DRIVER

class Driver:
    """Offers each port's records in order, one list per port, None where a port is idle."""

    def __init__(self, model, streams):
        self.model = model
        self.streams = streams
        self.position = [0] * PORTS

    def offers(self):
        return [stream[position] if position < len(stream) else None
                for stream, position in zip(self.streams, self.position)]

    def step(self, tx_ready=True):
        accepted = self.model.step(self.offers(), tx_ready)
        for port in range(PORTS):
            if accepted[port]:
                self.position[port] += 1
        return accepted

    def run(self, cycles, tx_ready=True):
        for _ in range(cycles):
            self.step(tx_ready)

    def command(self, address, data):
        done = self.model.commands_done
        self.model.write_register(address, data)
        while self.model.commands_done == done:
            self.step()

    def finish(self):
        while any(p < len(s) for p, s in zip(self.position, self.streams)):
            self.step()
        self.model.settle()


def fresh_model(tables, **options):
    model = ChimboteModel(**options)
    model.load_tables(tables)
    model.settle()
    model.step([None] * PORTS)
    return model


def offsets_by_destination(model):
    offsets = collections.defaultdict(list)
    for beat in model.beats:
        for _, offset in beat.descriptors:
            offsets[(beat.context, beat.destination)].append(offset)
    return offsets


# OFFSETS

def test_offsets_dense_per_context_and_destination():
    tables, records = patterns.build("random", records_per_port=400)
    model = fresh_model(tables)
    driver = Driver(model, records)
    driver.run(300)
    driver.command(ADDRESS_ACTIVE_CONTEXT, 5)
    driver.run(300)
    driver.command(ADDRESS_ACTIVE_CONTEXT, 0)
    driver.finish()

    result = check_delivery(model)
    assert result["delivered"] == result["allocated"] > 0, result
    assert result["lost"] == result["duplicated"] == result["unexpected"] == 0, result
    offsets = offsets_by_destination(model)
    assert {context for context, _ in offsets} == {0, 5}
    for (context, destination), values in offsets.items():
        assert sorted(values) == list(range(len(values))), (context, destination)
        assert model.read_register(ADDRESS_COUNTER + 32 * context + destination) == len(values)
    for partition in model.partitions:
        assert not partition.statistics.errors, partition.statistics.errors


def test_prefix_order_across_ports():
    tables, _ = patterns.build("single")
    model = fresh_model(tables)
    record = pack_record([0] * 8)

    # same cycle on ports 6, 2, 5, then all eight ports together
    streams = [[] for _ in range(PORTS)]
    for port in (6, 2, 5):
        streams[port].append(record)
    driver = Driver(model, streams)
    assert driver.step() == [port in (6, 2, 5) for port in range(PORTS)]
    driver.run(3)
    for port in range(PORTS):
        streams[port].append(record)
    assert all(driver.step())
    model.settle()

    offset_of = {}
    for beat in model.beats:
        for index, offset in beat.descriptors:
            offset_of[(beat.port, index)] = offset
    assert [offset_of[(port, 0)] for port in (2, 5, 6)] == [0, 1, 2]
    second = [offset_of[(port, 1 if port in (2, 5, 6) else 0)] for port in range(PORTS)]
    assert second == list(range(3, 11))


# ERROR COUNTING

def test_error_counting_hand_case():
    # experts 0..7 of port 3: rank 3, invalid, rank 40, rank 3 again, ranks 7, 9, 11, 12
    entries = [(1, 3), (0, 3), (1, 40), (1, 3), (1, 7), (1, 9), (1, 11), (1, 12)]
    tables = [[0] * 64 for _ in range(PORTS)]
    tables[3][0] = pack_row(entries[0:4])
    tables[3][1] = pack_row(entries[4:8])
    model = fresh_model(tables)
    streams = [[] for _ in range(PORTS)]
    streams[3] = [pack_record(range(8)), pack_record([1, 2, 1, 2, 1, 2, 1, 2])]
    driver = Driver(model, streams)
    driver.finish()

    status = [model.read_register(ADDRESS_PORT_STATUS + 16 * 3 + n) for n in range(6)]
    assert status[TOKENS] == 2
    assert status[DESCRIPTORS] == 4
    assert status[EXCESS_RANK] == 1
    assert status[UNMAPPED_EXPERT] == 2 + 8
    assert status[EMPTY_TOKEN] == 1
    kept = sorted((beat.destination, index)
                  for beat in model.beats for index, _ in beat.descriptors)
    assert kept == [(3, 0), (7, 0), (9, 0), (11, 0)]


def test_error_counting_pattern():
    tables, records = patterns.build("errors", records_per_port=64)
    model = fresh_model(tables)
    Driver(model, records).finish()
    for port in range(PORTS):
        expected = [0] * 6
        for record in records[port]:
            ranks, unmapped, excess = merge_record(tables[port], record)
            expected[TOKENS] += 1
            expected[DESCRIPTORS] += len(ranks)
            expected[EXCESS_RANK] += excess
            expected[UNMAPPED_EXPERT] += unmapped
            expected[EMPTY_TOKEN] += not ranks
        status = [model.read_register(ADDRESS_PORT_STATUS + 16 * port + n) for n in range(6)]
        assert status[TOKENS] == expected[TOKENS]
        assert status[DESCRIPTORS] == expected[DESCRIPTORS]
        assert status[EXCESS_RANK:] == expected[EXCESS_RANK:], (port, status, expected)
        assert expected[EXCESS_RANK] and expected[UNMAPPED_EXPERT] and expected[EMPTY_TOKEN]


# TOKEN INDEX

def test_token_index_advances_per_record():
    tables, _ = patterns.build("single")
    tables[0][63] = pack_row([(0, 0)] * 4)
    model = fresh_model(tables)
    full = pack_record([0] * 8)
    empty = pack_record([252] * 8)
    streams = [[] for _ in range(PORTS)]
    streams[0] = [full, empty, full, empty, empty, full]
    driver = Driver(model, streams)
    driver.finish()
    indexes = sorted(index for beat in model.beats for index, _ in beat.descriptors)
    assert indexes == [0, 2, 5]

    # every context command returns the index to 0, whatever context it names
    driver.command(ADDRESS_CONTEXT_RESET, 9)
    streams[0].extend([empty, full])
    driver.finish()
    indexes = sorted(index for beat in model.beats for index, _ in beat.descriptors)
    assert indexes == [0, 1, 2, 5]


def test_counter_wrap_sets_overflow():
    tables, _ = patterns.build("single")
    model = fresh_model(tables)

    # start the active row just below the wrap instead of running 65,534 tokens
    model.row[patterns.SINGLE_RANK] = 0xFFFE
    streams = [[pack_record([0] * 8)] if port < 4 else [] for port in range(PORTS)]
    Driver(model, streams).finish()
    offsets = sorted((beat.port, offset) for beat in model.beats for _, offset in beat.descriptors)
    assert offsets == [(0, 0xFFFE), (1, 0xFFFF), (2, 0), (3, 1)]
    assert model.read_register(ADDRESS_COUNTER + patterns.SINGLE_RANK) == 2
    assert model.read_register(ADDRESS_STATUS) & STATUS_OVERFLOW
    model.write_register(ADDRESS_STATUS, STATUS_OVERFLOW)
    assert model.read_register(ADDRESS_STATUS) & STATUS_OVERFLOW == 0


# TIMEOUT AND RESET

def test_lone_descriptor_timeout_window():
    tables, _ = patterns.build("single")
    for timeout in (128, 256, 1023):
        model = fresh_model(tables)
        model.write_register(ADDRESS_TIMEOUT, timeout)
        streams = [[] for _ in range(PORTS)]
        streams[4] = [pack_record([0] * 8)]
        Driver(model, streams).finish()
        (beat,) = model.beats
        assert timeout <= beat.valid_edge - beat.oldest <= timeout + 64


def test_core_reset_clears_counters():
    tables, records = patterns.build("four", records_per_port=40)
    model = fresh_model(tables)
    Driver(model, records).finish()
    assert model.read_register(ADDRESS_COUNTER + patterns.FOUR_RANKS[0]) == 8 * 40
    model.reset()
    assert all(model.read_register(ADDRESS_COUNTER + a) == 0 for a in range(32 * CONTEXTS))
    held = 0
    while not model.partitions[0].rx_ready:
        model.step([None] * PORTS)
        held += 1
    assert held == CONTEXTS + 1


def test_register_map():
    model = ChimboteModel()
    assert model.read_register(ADDRESS_ID) == ID_VALUE
    model.write_register(ADDRESS_TIMEOUT, 5)
    assert model.read_register(ADDRESS_TIMEOUT) == 128
    model.write_register(ADDRESS_TABLE + 256 * 2 + 7, 0xFFFFFFFF)
    assert model.read_register(ADDRESS_TABLE + 256 * 2 + 7) == 0xFFFFFFF
    assert model.read_register(ADDRESS_STATUS) & STATUS_UNMAPPED == 0
    assert model.read_register(ADDRESS_TABLE + 64) == 0
    assert model.read_register(ADDRESS_STATUS) & STATUS_UNMAPPED
    model.write_register(ADDRESS_STATUS, STATUS_UNMAPPED)
    assert model.read_register(ADDRESS_STATUS) & STATUS_UNMAPPED == 0


def test_backpressure_loses_nothing():
    tables, records = patterns.build("random", records_per_port=300)
    model = fresh_model(tables)
    driver = Driver(model, records)
    for cycle in range(1500):
        driver.step(tx_ready=[(cycle // 300) % 2 == 0 or (cycle + port) % 17 == 0
                              for port in range(PORTS)])
    driver.finish()
    result = check_delivery(model)
    assert result["delivered"] == result["allocated"] == sum(
        len(beat.descriptors) for beat in model.beats), result


# THROUGHPUT

def test_full_rate_four_destinations():
    tables, records = patterns.build("four")
    model = fresh_model(tables)
    looped = [stream * 8 for stream in records]
    driver = Driver(model, looped)
    driver.run(600)
    start = sum(driver.position)
    driver.run(1000)
    assert sum(driver.position) - start == 4 * 1000


def test_split_token_keeps_full_rate():
    # expert x names rank x below 32
    rows = [pack_row([(1, 4 * row + entry) for entry in range(4)]) if row < 8 else 0
            for row in range(64)]
    model = fresh_model([rows] * PORTS)
    model.write_register(ADDRESS_TIMEOUT, 1023)

    # The eighth round of single-rank records fills sixteen bank 0 regions, which bank 0 then
    # reads one at a time. Record 128 finds its four bank 0 regions decided, so its last rank
    # has to share a bank with another.
    port = 2
    stream = [pack_record([destination] * 8)
              for _ in range(8) for destination in range(8, 24)]
    stream.append(pack_record([20, 21, 22, 23] * 2))
    stream.extend(pack_record([number % 8] * 8) for number in range(171))
    streams = [[] for _ in range(PORTS)]
    streams[port] = stream
    driver = Driver(model, streams)
    taken = []
    while driver.position[port] < len(stream):
        if driver.step()[port]:
            taken.append(model.edge)
    late = [(number, later - earlier) for number, (earlier, later)
            in enumerate(zip(taken, taken[1:]), 1) if later - earlier != 2]
    assert not late, "records taken late (record, cycles after the one before): %s" % late[:4]

    model.settle()
    result = check_delivery(model)
    assert result["delivered"] == result["allocated"] == 128 + 4 + 171, result


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
