"""Cycle-level reference model of the Chimbote-A2A dispatch slice."""

import collections
import itertools

# PARAMETERS
DESTINATIONS = 32
PORTS = 8
CONTEXTS = 64
EXPERTS_PER_TOKEN = 8
MAX_RANKS = 4
BANKS = 4
SLOTS_PER_REGION = 8
ALLOC_LATENCY = 7
COUNTER_MASK = 0xFFFF
TIMEOUT_RESET = 256
TIMEOUT_FLOOR = 128
TIMEOUT_MASK = 0x3FF
ID_VALUE = 0xC4A20000 | DESTINATIONS

# Edges after the request register at which the allocator loads base and prefixes
BASE_EDGE = 3

# Front of the partition (ingress, two lookup cycles, merge). These two figures are the
# model's own choice: a record accepted at edge a can issue its request at edge a + 4, and at
# most three records sit between the ingress register and offset_request.
FRONT_LATENCY = 4
FRONT_CAPACITY = 3

# REGISTER MAP
ADDRESS_ID = 0x0000
ADDRESS_ACTIVE_CONTEXT = 0x0001
ADDRESS_CONTEXT_RESET = 0x0002
ADDRESS_STATUS = 0x0003
ADDRESS_TIMEOUT = 0x0004
ADDRESS_COUNTER = 0x1000
ADDRESS_PORT_STATUS = 0x4000
ADDRESS_TABLE = 0x8000
ADDRESS_TABLE_BROADCAST = 0x8800

STATUS_UNMAPPED = 0x1
STATUS_OVERFLOW = 0x2
STATUS_BUSY = 0x4

# PORT_STATUS register numbers
TOKENS = 0
DESCRIPTORS = 1
BEATS = 2
EXCESS_RANK = 3
UNMAPPED_EXPERT = 4
EMPTY_TOKEN = 5
PORT_STATE = 6


# TABLE AND MERGE

def table_entry(rows, expert):
    entry = (rows[expert >> 2] >> (7 * (expert & 3))) & 0x7F
    return entry >> 6, entry & 0x3F


def merge_record(rows, record, destinations=DESTINATIONS):
    """Return (kept ranks in merge order, unmapped experts, excess flag)."""
    distinct = []
    unmapped = 0
    for position in range(EXPERTS_PER_TOKEN):
        expert = (record >> (8 * position)) & 0xFF
        valid, rank = table_entry(rows, expert)
        if not valid or rank >= destinations:
            unmapped += 1
        elif rank not in distinct:
            distinct.append(rank)
    return distinct[:MAX_RANKS], unmapped, len(distinct) > MAX_RANKS


def pack_row(entries):
    """entries: four (valid, rank) pairs, entry 0 in the low bits."""
    row = 0
    for j, (valid, rank) in enumerate(entries):
        row |= ((valid & 1) << 6 | (rank & 0x3F)) << (7 * j)
    return row


def pack_record(experts):
    record = 0
    for position, expert in enumerate(experts):
        record |= (expert & 0xFF) << (8 * position)
    return record


# DATA HELD BY A PARTITION

class Token:
    __slots__ = ("index", "ranks", "accept_edge", "ready_edge", "waited")

    def __init__(self, index, ranks, accept_edge):
        self.index = index
        self.ranks = ranks
        self.accept_edge = accept_edge
        self.ready_edge = accept_edge + FRONT_LATENCY
        self.waited = False


class SendRound:
    """A round that has been decided to send and waits for, or is in, its read."""

    __slots__ = ("number", "reserved", "written", "full", "decided", "read_start", "words_read")

    def __init__(self, number, reserved, written, full, decided):
        self.number = number
        self.reserved = reserved
        self.written = written
        self.full = full
        self.decided = decided
        self.read_start = None
        self.words_read = 0


class Region:
    """Region (destination, bank): 8 descriptor slots in 4 words of one bank."""

    __slots__ = ("destination", "bank", "slots", "round", "reserved", "written", "first", "closed")

    def __init__(self, destination, bank):
        self.destination = destination
        self.bank = bank
        self.slots = [None] * SLOTS_PER_REGION
        self.round = 0
        self.reserved = 0
        self.written = 0
        self.first = None
        self.closed = None

    def empty(self):
        return self.reserved == 0 and self.closed is None


class Beat:
    __slots__ = ("port", "destination", "context", "descriptors", "full", "oldest", "valid_edge",
                 "edge")

    def __init__(self, port, destination, context, descriptors, full, oldest):
        self.port = port
        self.destination = destination
        self.context = context
        self.descriptors = descriptors
        self.full = full
        self.oldest = oldest
        self.valid_edge = None
        self.edge = None


class BeatBuffer:
    __slots__ = ("filling", "descriptors", "beat", "ready_edge")

    def __init__(self):
        self.filling = None
        self.descriptors = []
        self.beat = None
        self.ready_edge = 0

    def empty(self):
        return self.filling is None and self.beat is None


class Statistics:
    def __init__(self):
        self.ingress_stalls = 0
        self.requests = 0
        self.stall_edges = 0
        self.waited_tokens = 0
        self.stall_causes = collections.Counter()
        self.fallback_assignments = 0
        self.split_tokens = 0
        self.put_off_decisions = 0
        self.words_read = [0] * BANKS
        self.beats = 0
        self.full_beats = 0
        self.descriptors = 0
        self.buffer_wait_edges = [0] * BANKS
        self.oldest_age = 0
        self.errors = collections.Counter()


# PARTITION

class Partition:
    def __init__(self, model, port):
        self.model = model
        self.port = port
        self.rows = [0] * 64
        self.clear()

    def clear(self):
        destinations = self.model.destinations
        self.regions = [[Region(d, k) for k in range(BANKS)] for d in range(destinations)]
        self.buffers = [BeatBuffer() for _ in range(BANKS)]
        self.pending_reads = [[] for _ in range(BANKS)]
        self.open_regions = collections.deque()
        self.front = collections.deque()
        self.set_aside = None
        self.rx_ready = False
        self.token_index = 0
        self.status = [0] * PORT_STATE
        self.out_beat = None
        self.round_robin = 0
        self.outstanding = 0
        self.last_accept = None
        self.statistics = Statistics()

    def busy(self):
        if self.front or self.set_aside or self.outstanding or self.out_beat is not None:
            return True
        if any(not buffer.empty() for buffer in self.buffers):
            return True
        return any(not region.empty() for row in self.regions for region in row)

    def count(self, register, amount=1):
        self.status[register] = (self.status[register] + amount) & COUNTER_MASK

    # REGION READ

    def read_word(self, region, buffer):
        closed = region.closed
        first_slot = 2 * closed.words_read
        for slot in (first_slot, first_slot + 1):
            if slot >= closed.reserved:
                continue
            entry = region.slots[slot]
            if entry is None or entry[0] != closed.number:
                self.statistics.errors["hole"] += 1
            else:
                buffer.descriptors.append(entry)
            region.slots[slot] = None
        closed.words_read += 1
        self.statistics.words_read[region.bank] += 1

    def finish_read(self, region, buffer, edge):
        closed = region.closed
        descriptors = [(index, offset) for _, index, offset, _, _ in buffer.descriptors]
        contexts = {entry[3] for entry in buffer.descriptors}
        oldest = min((entry[4] for entry in buffer.descriptors), default=edge)
        if len(contexts) > 1:
            self.statistics.errors["mixed_context"] += 1
        context = contexts.pop() if contexts else self.model.active_context
        buffer.beat = Beat(self.port, region.destination, context, descriptors, closed.full, oldest)
        buffer.ready_edge = edge + 1
        buffer.filling = None
        buffer.descriptors = []
        region.closed = None

    def advance_reads(self, edge):
        for buffer in self.buffers:
            region = buffer.filling
            if region is None:
                continue
            self.read_word(region, buffer)
            if region.closed.words_read == (region.closed.reserved + 1) // 2:
                self.finish_read(region, buffer, edge)

    def start_reads(self, edge):
        early_timeout = self.model.read_rule == "timeout_at_decision"
        for bank in range(BANKS):
            buffer = self.buffers[bank]
            waiting = self.pending_reads[bank]
            if not waiting:
                continue
            if not buffer.empty():
                self.statistics.buffer_wait_edges[bank] += 1
                continue
            ready = [region for region in waiting
                     if region.closed.written == region.closed.reserved
                     or (early_timeout and not region.closed.full)]
            if not ready:
                continue

            # full regions first, then the oldest decision
            region = min(ready, key=lambda r: (not r.closed.full, r.closed.decided, r.destination))
            waiting.remove(region)
            region.closed.read_start = edge
            buffer.filling = region
            self.read_word(region, buffer)
            if region.closed.words_read == (region.closed.reserved + 1) // 2:
                self.finish_read(region, buffer, edge)

    # EGRESS

    def egress(self, edge, tx_ready):
        if self.out_beat is not None and tx_ready:
            beat = self.out_beat
            beat.edge = edge
            self.out_beat = None
            self.count(BEATS)
            self.count(DESCRIPTORS, len(beat.descriptors))
            self.statistics.beats += 1
            self.statistics.full_beats += beat.full
            self.statistics.descriptors += len(beat.descriptors)
            self.model.deliver(beat)

        if self.out_beat is None:
            for step in range(BANKS):
                bank = (self.round_robin + step) % BANKS
                buffer = self.buffers[bank]
                if buffer.beat is not None and buffer.ready_edge <= edge - 1:
                    self.out_beat = buffer.beat
                    self.out_beat.valid_edge = edge
                    buffer.beat = None
                    age = edge - self.out_beat.oldest
                    if age > self.statistics.oldest_age:
                        self.statistics.oldest_age = age
                    self.round_robin = (bank + 1) % BANKS
                    break

    # COALESCING WRITE

    def land(self, write):
        _, region, number, slot, index, offset, context, accept_edge = write
        self.outstanding -= 1
        closed = region.closed
        if closed is not None and closed.number == number:
            closed.written += 1
        elif number == region.round:
            region.written += 1
        else:
            self.statistics.errors["late_write"] += 1
        if region.slots[slot] is not None:
            self.statistics.errors["overwrite"] += 1
        region.slots[slot] = (number, index, offset, context, accept_edge)

    # SEND DECISIONS

    def close_round(self, region, edge, full):
        region.closed = SendRound(region.round, region.reserved, region.written, full, edge)
        region.round += 1
        region.reserved = 0
        region.written = 0
        region.first = None
        self.pending_reads[region.bank].append(region)

    def decide_timeouts(self, edge):
        timeout = self.model.timeout

        # decisions due while a set-aside rank waits are taken one cycle later
        if self.set_aside is not None:
            self.count_put_off(edge)
            return
        while self.open_regions:
            first, region, number = self.open_regions[0]
            if region.round != number or region.reserved == 0:
                self.open_regions.popleft()
                continue
            if edge - 1 - first < timeout:
                break

            # A round cannot time out while the region's previous round is still being read.
            # This needs a full TIMEOUT inside a 4-cycle read, so it is only a guard.
            if region.closed is not None:
                self.statistics.errors["timeout_deferred"] += 1
                break
            self.open_regions.popleft()
            self.close_round(region, edge, False)

    def count_put_off(self, edge):
        timeout = self.model.timeout
        for first, region, number in self.open_regions:
            if edge - 1 - first < timeout:
                break
            if region.round == number and region.reserved and region.closed is None:
                self.statistics.put_off_decisions += 1

    # OFFSET REQUEST

    def usable(self, region, edge):
        closed = region.closed
        if closed is not None and (closed.read_start is None or closed.read_start >= edge):
            return False
        if region.reserved >= SLOTS_PER_REGION:
            return False
        if region.first is not None and edge - 1 - region.first >= self.model.timeout:
            return False
        return True

    def blocked_reason(self, region, edge):
        closed = region.closed
        if closed is not None and (closed.read_start is None or closed.read_start >= edge):
            if closed.read_start == edge:
                return "decided, read starts this edge"
            if closed.written < closed.reserved:
                return "decided, writes in flight"
            return "decided, beat buffer occupied"
        if region.first is not None and edge - 1 - region.first >= self.model.timeout:
            return "timeout decision pending"
        return "round full"

    def choose_banks(self, token, edge):
        """Banks for the token's ranks in merge order and whether the last rank is set aside,
        or None when the token waits."""
        regions = self.regions
        if self.model.lane_rule == "fixed":
            banks = [(position + token.index) % BANKS for position in range(len(token.ranks))]
            for rank, bank in zip(token.ranks, banks):
                if not self.usable(regions[rank][bank], edge):
                    reason = self.blocked_reason(regions[rank][bank], edge)
                    self.statistics.stall_causes[reason] += 1
                    return None
            return banks, False

        # most reserved slots first, ties by bank number
        candidates = []
        for rank in token.ranks:
            usable = [region for region in regions[rank] if self.usable(region, edge)]
            usable.sort(key=lambda region: (-region.reserved, region.bank))
            candidates.append([region.bank for region in usable])

        banks = self.distinct_banks(candidates)
        if banks is not None:
            return banks, False

        # The set-aside rank takes its lowest usable bank, not its preferred one, and may share it
        # with another rank of the token.
        if self.model.lane_rule == "preferred" and len(candidates) > 1 and candidates[-1]:
            banks = self.distinct_banks(candidates[:-1])
            if banks is not None:
                return banks + [min(candidates[-1])], True
        self.record_stall_cause(token, candidates, edge)
        return None

    def distinct_banks(self, candidates):
        greedy = []
        for banks in candidates:
            free = [bank for bank in banks if bank not in greedy]
            if not free:
                break
            greedy.append(free[0])
        if len(greedy) == len(candidates):
            return greedy
        if self.model.lane_rule == "greedy":
            return None

        # Greedy left a later rank without a bank. The first assignment in bank order that fits
        # is taken instead, so the ranks go without distinct banks only when none exists.
        for banks in itertools.permutations(range(BANKS), len(candidates)):
            if all(bank in usable for bank, usable in zip(banks, candidates)):
                self.statistics.fallback_assignments += 1
                return list(banks)
        return None

    def record_stall_cause(self, token, candidates, edge):
        for rank, banks in zip(token.ranks, candidates):
            if not banks:
                reasons = sorted(self.blocked_reason(region, edge) for region in self.regions[rank])
                self.statistics.stall_causes["no bank for a rank: " + "; ".join(reasons)] += 1
                return
        if self.model.lane_rule != "greedy":
            self.statistics.stall_causes["usable banks shared between ranks before the last"] += 1
            return

        # name the rank that greedy left without a bank and why its remaining banks refuse
        taken = []
        for position, (rank, banks) in enumerate(zip(token.ranks, candidates)):
            free = [bank for bank in banks if bank not in taken]
            if not free:
                reasons = sorted(self.blocked_reason(self.regions[rank][bank], edge)
                                 for bank in range(BANKS) if bank not in taken)
                cause = "greedy left rank position %d of %d without a bank: %s" % (
                    position, len(token.ranks), "; ".join(reasons))
                self.statistics.stall_causes[cause] += 1
                return
            taken.append(free[0])

    def take_slot(self, rank, region, token, edge):
        slot = region.reserved
        if region.reserved == 0:
            region.first = edge
            self.open_regions.append((edge, region, region.round))
        region.reserved += 1
        lane = (rank, region, region.round, slot, token.index, token.accept_edge)
        if region.reserved == SLOTS_PER_REGION:
            self.close_round(region, edge, True)
        return lane

    def reserve(self, edge):
        # the set-aside rank requests alone in the cycle after its token
        if self.set_aside is not None:
            token, rank, region, number = self.set_aside
            self.set_aside = None
            if region.round != number or region.reserved >= SLOTS_PER_REGION:
                self.statistics.errors["set_aside_round"] += 1
            self.outstanding += 1
            return [self.take_slot(rank, region, token, edge)]

        if not self.front:
            return None
        token = self.front[0]
        if token.ready_edge > edge:
            return None
        choice = self.choose_banks(token, edge)
        if choice is None:
            self.statistics.stall_edges += 1
            if not token.waited:
                token.waited = True
                self.statistics.waited_tokens += 1
            return None
        self.front.popleft()

        banks, split = choice
        ranks = token.ranks
        if split:
            region = self.regions[ranks[-1]][banks[-1]]
            self.set_aside = (token, ranks[-1], region, region.round)
            self.statistics.split_tokens += 1
            ranks, banks = ranks[:-1], banks[:-1]
        lanes = [self.take_slot(rank, self.regions[rank][bank], token, edge)
                 for rank, bank in zip(ranks, banks)]
        self.outstanding += len(lanes)
        self.statistics.requests += 1
        return lanes

    # INGRESS

    def accept(self, edge, record):
        ranks, unmapped, excess = merge_record(self.rows, record, self.model.destinations)
        self.count(TOKENS)
        self.count(UNMAPPED_EXPERT, unmapped)
        if excess:
            self.count(EXCESS_RANK)
        if ranks:
            self.front.append(Token(self.token_index, ranks, edge))
        else:
            self.count(EMPTY_TOKEN)
        self.token_index = (self.token_index + 1) & COUNTER_MASK
        self.last_accept = edge

    def update_ready(self, accepted):
        self.rx_ready = (not accepted
                         and not self.model.pause
                         and self.model.sweep_left == 0
                         and len(self.front) < FRONT_CAPACITY)


# SLICE

class ChimboteModel:
    """Eight partitions around the offset allocator, stepped one core clock edge at a time.

    lane_rule: "preferred" (each rank in merge order takes its preferred bank, and when that
    fails the first assignment in bank order that fits, and a token without one is split when
    its ranks but the last have one), "greedy" (the same without the fallback or the split) or
    "fixed" ((position + token index) mod 4, the rule before the first review).
    read_rule: "wait_writes" (a decided round is read once written equals reserved) or
    "timeout_at_decision" (a timed-out round is read right after its decision, the rule before
    the timeout race was fixed).
    """

    def __init__(self, destinations=DESTINATIONS, lane_rule="preferred", read_rule="wait_writes",
                 keep_beats=True):
        self.destinations = destinations
        self.lane_rule = lane_rule
        self.read_rule = read_rule
        self.keep_beats = keep_beats
        self.partitions = [Partition(self, port) for port in range(PORTS)]
        self.reset()

    # CORE RESET

    def reset(self):
        self.edge = 0
        self.active_context = 0
        self.timeout = TIMEOUT_RESET
        self.status = 0
        self.row = [0] * self.destinations
        self.counter_ram = [[0] * self.destinations for _ in range(CONTEXTS)]
        self.requests = {}
        self.writes = {}
        self.command = None
        self.commands_done = 0
        self.pause = False

        # rx_ready stays low while the allocator writes zero to every counter row
        self.sweep_left = CONTEXTS
        self.beats = []
        self.allocations = []
        for partition in self.partitions:
            partition.clear()

    def busy(self):
        return bool(self.requests or self.writes) or any(p.busy() for p in self.partitions)

    def clear_statistics(self):
        for partition in self.partitions:
            partition.statistics = Statistics()

    def deliver(self, beat):
        if self.keep_beats:
            self.beats.append(beat)

    # ONE CORE CLOCK EDGE

    def step(self, offers, tx_ready=True):
        """offers: per port a record or None (rx_valid low). Returns the accepted flags."""
        self.edge += 1
        edge = self.edge
        if not isinstance(tx_ready, (list, tuple)):
            tx_ready = [tx_ready] * PORTS

        # Every decision of this edge must see the state left by the previous edge. Units run
        # from the back of the pipeline to the front, and where a later unit could see what an
        # earlier one did at this edge it compares the stored edge numbers instead.
        for partition in self.partitions:
            partition.advance_reads(edge)
            partition.start_reads(edge)
            partition.egress(edge, tx_ready[partition.port])

        landing = self.writes.pop(edge, ())
        for write in landing:
            self.partitions[write[0]].land(write)
        writes = collections.Counter((write[0], write[1].bank) for write in landing)
        for (port, _), count in writes.items():
            if count > 1:
                self.partitions[port].statistics.errors["bank_write_conflict"] += 1

        issued = []
        for partition in self.partitions:
            partition.decide_timeouts(edge)
            lanes = partition.reserve(edge)
            if lanes:
                issued.append((partition.port, lanes))
        if issued:
            self.requests[edge] = issued

        self.allocate(edge)

        accepted = [False] * PORTS
        for partition in self.partitions:
            record = offers[partition.port]
            if record is not None and partition.rx_ready:
                partition.accept(edge, record)
                accepted[partition.port] = True
            elif record is not None and partition.last_accept != edge - 1:
                partition.statistics.ingress_stalls += 1
            partition.update_ready(accepted[partition.port])

        if self.sweep_left:
            self.sweep_left -= 1
        if self.command is not None and not self.busy():
            self.apply_command()
        return accepted

    # OFFSET ALLOCATOR

    def allocate(self, edge):
        request_edge = edge - BASE_EDGE
        issued = self.requests.pop(request_edge, None)
        if not issued:
            return

        # base is the row before this edge's requests, prefixes count lower ports
        base = list(self.row)
        taken = [0] * self.destinations
        landing = self.writes.setdefault(request_edge + ALLOC_LATENCY, [])
        for port, lanes in sorted(issued, key=lambda item: item[0]):
            for destination, region, number, slot, index, accept_edge in lanes:
                offset = (base[destination] + taken[destination]) & COUNTER_MASK
                taken[destination] += 1
                landing.append((port, region, number, slot, index, offset, self.active_context,
                                accept_edge))
                if self.keep_beats:
                    allocation = (self.active_context, destination, port, index, offset)
                    self.allocations.append(allocation)

        for destination in range(self.destinations):
            total = base[destination] + taken[destination]
            if total > COUNTER_MASK:
                self.status |= STATUS_OVERFLOW
            self.row[destination] = total & COUNTER_MASK
        self.counter_ram[self.active_context] = list(self.row)

    # CONTEXT COMMANDS

    def apply_command(self):
        kind, context = self.command
        if kind == "switch":
            self.active_context = context
            self.row = list(self.counter_ram[context])
        else:
            self.counter_ram[context] = [0] * self.destinations
            if context == self.active_context:
                self.row = [0] * self.destinations
        for partition in self.partitions:
            partition.token_index = 0
        self.command = None
        self.pause = False
        self.commands_done += 1

    # REGISTER PORT

    def write_register(self, address, data):
        """One register write between two edges. A context command only starts here."""
        data &= 0xFFFFFFFF
        if address == ADDRESS_ACTIVE_CONTEXT:
            self.start_command("switch", data & 0x3F)
        elif address == ADDRESS_CONTEXT_RESET:
            self.start_command("reset", data & 0x3F)
        elif address == ADDRESS_STATUS:
            self.status &= ~(data & (STATUS_UNMAPPED | STATUS_OVERFLOW))
        elif address == ADDRESS_TIMEOUT:
            self.timeout = max(data & TIMEOUT_MASK, TIMEOUT_FLOOR)
        elif address == ADDRESS_ID or self.counter_address(address):
            pass
        elif self.port_status_address(address):
            pass
        elif self.table_address(address):
            port, row = self.table_address(address)
            self.partitions[port].rows[row] = data & 0xFFFFFFF
        elif self.broadcast_address(address) is not None:
            row = self.broadcast_address(address)
            for partition in self.partitions:
                partition.rows[row] = data & 0xFFFFFFF
        else:
            self.status |= STATUS_UNMAPPED

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_ACTIVE_CONTEXT:
            return self.active_context
        if address == ADDRESS_CONTEXT_RESET:
            return 0
        if address == ADDRESS_STATUS:
            return self.status | (STATUS_BUSY if self.busy() else 0)
        if address == ADDRESS_TIMEOUT:
            return self.timeout
        if self.counter_address(address):
            context, destination = self.counter_address(address)
            return self.counter_ram[context][destination]
        if self.port_status_address(address):
            port, number = self.port_status_address(address)
            partition = self.partitions[port]
            if number == PORT_STATE:
                return int(partition.busy()) | int(self.pause or self.sweep_left > 0) << 1
            return partition.status[number]
        if self.table_address(address):
            port, row = self.table_address(address)
            return self.partitions[port].rows[row]
        if self.broadcast_address(address) is not None:
            return 0
        self.status |= STATUS_UNMAPPED
        return 0

    def start_command(self, kind, context):
        self.command = (kind, context)
        self.pause = True

    def counter_address(self, address):
        offset = address - ADDRESS_COUNTER
        if 0 <= offset < 32 * CONTEXTS and offset % 32 < self.destinations:
            return offset // 32, offset % 32
        return None

    @staticmethod
    def port_status_address(address):
        offset = address - ADDRESS_PORT_STATUS
        if 0 <= offset < 16 * PORTS and offset % 16 <= PORT_STATE:
            return offset // 16, offset % 16
        return None

    @staticmethod
    def table_address(address):
        offset = address - ADDRESS_TABLE
        if 0 <= offset < 256 * PORTS and offset % 256 < 64:
            return offset // 256, offset % 256
        return None

    @staticmethod
    def broadcast_address(address):
        offset = address - ADDRESS_TABLE_BROADCAST
        if 0 <= offset < 64:
            return offset
        return None

    # CONVENIENCE

    def load_tables(self, tables):
        """tables[port][row]: 28-bit row images, written through the register map."""
        for port, rows in enumerate(tables):
            for row, value in enumerate(rows):
                self.write_register(ADDRESS_TABLE + 256 * port + row, value)

    def settle(self, tx_ready=True, limit=100000):
        """Step with no records until the slice holds no work."""
        start = self.edge
        while self.busy() or self.sweep_left:
            self.step([None] * PORTS, tx_ready)
            if self.edge - start > limit:
                raise RuntimeError("slice still busy after %d edges" % limit)


# SCOREBOARD

def check_delivery(model):
    """Match every allocated offset with the delivered descriptors.

    Returns counts: allocated, delivered (exactly once, right port and token), lost,
    duplicated and unexpected. Needs keep_beats and no 16-bit counter wrap.
    """
    expected = {}
    for context, destination, port, index, offset in model.allocations:
        expected[(context, destination, offset)] = (port, index)
    seen = collections.Counter()
    unexpected = 0
    for beat in model.beats:
        for index, offset in beat.descriptors:
            key = (beat.context, beat.destination, offset)
            if expected.get(key) != (beat.port, index):
                unexpected += 1
            else:
                seen[key] += 1
    return {
        "allocated": len(expected),
        "delivered": sum(1 for key in expected if seen[key] == 1),
        "lost": sum(1 for key in expected if seen[key] == 0),
        "duplicated": sum(1 for key in expected if seen[key] > 1),
        "unexpected": unexpected,
    }
