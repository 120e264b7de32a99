# ============================================================================
# cycle_model.py  Core back half, cycle by cycle at 1.25 GHz
# ============================================================================

import argparse
import collections
import dataclasses
import multiprocessing
import random
import sys

import numpy

import line_format as lf

# ============================================================================
# Clocks and sizes
# ============================================================================

CORE_MHZ          = 1250.0
LANE_MHZ          = 822.3
ROW_PERIOD        = CORE_MHZ / LANE_MHZ
FRAME_CYCLES      = lf.ROWS * ROW_PERIOD
SLOTS             = 80
GROUPS            = 16
POSITIONS         = 5
BANKS             = 5
VISITS            = 4
DESKEW_WORDS      = 128

ALL_BANKS         = (1 << BANKS) - 1

# Client rate that matches its slot reads exactly at 0 ppm (93.665 for these clocks)
CM_MEAN           = FRAME_CYCLES / GROUPS * 66.0 / 64.0


@dataclasses.dataclass
class Config:
    frames:             int   = 24
    ppm:                float = 0.0
    front_latency:      int   = 6
    pace_limit:         int   = 55
    feedback_delay:     int   = 1
    bank_limit:         int   = 5
    lead_min:           int   = 8
    lead_start:         int   = 32
    backlog_high:       int   = 8
    backlog_rule:       bool  = True
    skew_cycles:        float = 125.0
    eb_latency:         int   = 4
    scheme:             str   = "pool"
    order:              str   = "forced"
    wait_limit:         int   = 4
    candidates:         int   = 0
    rounds:             int   = 3
    column_count:       int   = 8
    per_column:         int   = 1
    grant_delay:        int   = 0
    registered:         bool  = False
    offer_rule:         str   = "fewest"
    stale_priority:     bool  = False
    list_arrivals:      bool  = True
    pacing:             str   = "total"
    row_turns:          int   = 0
    pace_granted:       bool  = True
    start:              str   = "lock"
    remainders:         str   = "random"
    cm_phase:           str   = "spread"
    lock_blocks:        int   = 64
    measure_from_frame: int   = 3
    insert_threshold:   object = None
    delete_threshold:   object = None
    fill_rule:          str   = "count"
    lead_slots:         int   = 2
    lead_insert:        object = None
    lead_delete:        object = None
    lead_swing:         int   = 36
    lead_backlog:       bool  = True
    range_leak:         float = 1.0 / 1024
    range_margin:       int   = 2
    start_rule:         str   = "fixed"
    small_start:        object = None
    learn_cycles:       int   = 4000
    lead_centre:        int   = 36
    lock_spread:        int   = 0
    seed:               int   = 1


def default_thresholds(slot_count):
    """Insert and delete thresholds in blocks for a client of slot_count slots."""
    return slot_count, 3 * slot_count


def lead_thresholds(slots, lead_min, swing):
    """Insert and delete thresholds in cycles of lead for a client of one or two slots.

    An insert or delete moves the lead by at most the widest spacing of the client's
    reads, and the lead swings over up to swing cycles between two frame gaps, so an
    insert below the first or a delete above the second cannot push it out of range.
    """
    groups = sorted(slot // POSITIONS for slot in slots)
    spacing = max(b - a for a, b in zip(groups, groups[1:] + [groups[0] + GROUPS]))
    return VISITS * GROUPS - spacing - swing, lead_min + spacing + swing


# ============================================================================
# Calendars
# ============================================================================

def calendar_single():
    return [0] * SLOTS, [0] * lf.TS_COUNT


def calendar_blocks():
    return [slot // 10 for slot in range(SLOTS)], [ts // 10 for ts in range(lf.TS_COUNT)]


def calendar_interleaved():
    return [slot % 8 for slot in range(SLOTS)], [ts % 8 for ts in range(lf.TS_COUNT)]


def calendar_shuffled(sizes):
    calendar = []
    for client, size in enumerate(sizes):
        calendar += [client] * size
    rng = random.Random(7)
    ts_map = list(calendar)
    rng.shuffle(ts_map)
    slots = list(calendar)
    rng.shuffle(slots)
    return slots, ts_map


def calendar_one_slot():
    return calendar_shuffled([1, 13, 13, 13, 10, 10, 10, 10])


def calendar_two_slot():
    return calendar_shuffled([2, 13, 13, 12, 10, 10, 10, 10])


def calendar_first_position():
    calendar = [None] * SLOTS
    for group in range(GROUPS):
        calendar[5 * group] = 0
    others = [slot for slot in range(SLOTS) if calendar[slot] is None]
    for index, slot in enumerate(others):
        calendar[slot] = 1 + index % 7
    ts_map = [0] * 16
    for client in range(1, 8):
        ts_map += [client] * calendar.count(client)
    return calendar, ts_map


def calendar_random(seed):
    rng = random.Random(seed)
    client_count = rng.randint(1, 8)
    used = rng.randint(client_count, SLOTS)
    cuts = sorted(rng.sample(range(1, used), client_count - 1))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [used])]
    owners = []
    for client, size in enumerate(sizes):
        owners += [client] * size
    owners += [None] * (SLOTS - used)
    calendar = list(owners)
    ts_map = list(owners)
    rng.shuffle(calendar)
    rng.shuffle(ts_map)
    return calendar, ts_map


CALENDARS = {
    "single80":   calendar_single,
    "blocks8x10": calendar_blocks,
    "interleave": calendar_interleaved,
    "oneslot":    calendar_one_slot,
    "firstpos":   calendar_first_position,
    "twoslot":    calendar_two_slot,
    "random1":    lambda: calendar_random(1),
    "random2":    lambda: calendar_random(2),
    "random3":    lambda: calendar_random(3),
}

# ============================================================================
# Client traffic
# ============================================================================

def traffic(seed):
    rng = random.Random(seed)
    while True:
        yield "S"
        for _ in range(rng.randint(6, 188)):
            yield "D"
        yield "T"
        for _ in range(rng.randint(1, 3)):
            yield "I"


class Block:
    __slots__ = ("client", "slot", "visit", "issue", "ready", "inserted", "written", "bank", "row", "item")

    def __init__(self, client, slot, visit, issue, inserted):
        self.client   = client
        self.slot     = slot
        self.visit    = visit
        self.issue    = issue
        self.inserted = inserted
        self.ready    = None
        self.written  = None
        self.bank     = None
        self.row      = None
        self.item     = 0


class Client:
    def __init__(self, number, slots, insert_threshold, delete_threshold, remainder, seed):
        self.number     = number
        self.slots      = slots
        self.size       = len(slots)
        self.groups     = [slot // POSITIONS for slot in slots]
        self.insert     = insert_threshold
        self.delete     = delete_threshold
        self.bits       = remainder
        self.locked     = False
        self.lock_count = 0
        self.running    = False
        self.delivering = False
        self.pointer    = 0
        self.fill       = 0
        self.filtered   = 0
        self.last       = "I"
        self.source     = traffic(seed)
        self.fill_min   = None
        self.fill_max   = None
        self.filtered_range = [999, -1]
        self.placed     = 0
        self.inserted   = 0
        self.deleted    = 0
        self.overflow   = 0
        self.late       = 0
        self.underflow  = 0
        self.lead_range = [None, None]
        self.learn_from = None
        self.learn_range = [None, None]
        self.envelope   = None
        self.backlog_taken = False

    def read_cycle(self, index):
        return GROUPS * (index // self.size) + self.groups[index % self.size]

    def lead(self, cycle):
        return self.read_cycle(self.pointer) - cycle

    def first_index(self, cycle, aligned):
        """First slot read at or after cycle, or the first in the lowest static bank when aligned."""
        bank = min(slot % BANKS for slot in self.slots)
        index = max(0, (cycle // GROUPS - 1) * self.size)
        while self.read_cycle(index) < cycle or (aligned and self.slots[index % self.size] % BANKS != bank):
            index += 1
        return index

# ============================================================================
# Write-time bank matching
# ============================================================================

def match_banks(pending, row_used):
    """Block written by each bank this cycle, from the pending blocks in age order."""
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    forced = [index for index, banks in enumerate(free) if banks & (banks - 1) == 0]
    others = [index for index, banks in enumerate(free) if banks & (banks - 1) != 0]
    order = forced + others

    chosen = [None] * BANKS
    taken = set()
    for bank in range(BANKS):
        for index in order:
            if index not in taken and free[index] >> bank & 1:
                chosen[bank] = pending[index]
                taken.add(index)
                break
    return chosen


def priority_order(pending, free, cycle, wait_limit):
    """Pool order of the RTL: near the wait limit, then fewer free banks, then older."""
    def key(index):
        block = pending[index]
        urgent = cycle - block.ready >= wait_limit - 1
        return (not urgent, bin(free[index]).count("1"), block.ready, index)
    return sorted(range(len(pending)), key=key)


def match_in_order(pending, row_used, cycle, wait_limit, order_function=priority_order):
    """Block written by each bank this cycle, banks choosing in turn in the RTL's order."""
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = order_function(pending, free, cycle, wait_limit)
    chosen = [None] * BANKS
    taken = set()
    for bank in range(BANKS):
        for index in order:
            if index not in taken and free[index] >> bank & 1:
                chosen[bank] = pending[index]
                taken.add(index)
                break
    return chosen


# ============================================================================
# Candidate write paths
# ============================================================================

def class_order(pending, free, cycle, wait_limit):
    """Pool order by classes: near the wait limit, then a single free bank, then older."""
    def key(index):
        block = pending[index]
        urgent = cycle - block.ready >= wait_limit - 1
        return (not urgent, bin(free[index]).count("1") > 1, block.ready, index)
    return sorted(range(len(pending)), key=key)


def payload_column(block, column_count):
    """Payload column of a block, None for the inserted idle, which is not stored.

    Items 0 to 7 of an arrival cycle take eight places, reused every six cycles
    because the model allows one more cycle of wait than the RTL, and the places
    are dealt to column_count columns in turn.
    """
    if block.item == 8:
        return None
    return (8 * (block.ready % 6) + block.item) % column_count


def match_columns(pending, row_used, cycle, wait_limit, column_count, per_column):
    """Banks choose in turn in the RTL's order, at most per_column blocks from one column."""
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    chosen = [None] * BANKS
    taken = set()
    used = collections.Counter()
    for bank in range(BANKS):
        for index in order:
            column = payload_column(pending[index], column_count)
            if index in taken or (column is not None and used[column] >= per_column):
                continue
            if free[index] >> bank & 1:
                chosen[bank] = pending[index]
                taken.add(index)
                used[column] += 1
                break
    return chosen


def match_offers(pending, row_used, cycle, wait_limit, rounds):
    """Open banks offer to their first free block in the RTL's order, all banks at once.

    A block offered by several banks goes to the lowest of them, and the other banks
    offer again in the next round.
    """
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    chosen = [None] * BANKS
    taken = set()
    for _ in range(rounds):
        offers = {}
        for bank in range(BANKS):
            if chosen[bank] is not None:
                continue
            for index in order:
                if index not in taken and free[index] >> bank & 1:
                    offers.setdefault(index, bank)
                    break
        for index, bank in offers.items():
            chosen[bank] = pending[index]
            taken.add(index)
    return chosen


def match_proposals(pending, row_used, cycle, wait_limit, rounds):
    """Each waiting block proposes to its lowest open free bank, all blocks at once.

    A bank accepts the first proposal in the RTL's order, and rejected blocks
    propose again in the next round.
    """
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    chosen = [None] * BANKS
    taken = set()
    for _ in range(rounds):
        proposals = {}
        for index in order:
            if index in taken:
                continue
            for bank in range(BANKS):
                if chosen[bank] is None and free[index] >> bank & 1:
                    proposals.setdefault(bank, index)
                    break
        for bank, index in proposals.items():
            chosen[bank] = pending[index]
            taken.add(index)
    return chosen


def match_pairs(pending, row_used, cycle, wait_limit):
    """Each item column offers its first block for each bank, and bank and column pairs
    are tried in rounds.

    In round r bank b tries column (b + r + cycle) mod 9, so no two banks try one
    column in the same round. A first pass tries only urgent or forced blocks.
    """
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    head = [[None] * 9 for _ in range(BANKS)]
    for index in reversed(order):
        for bank in range(BANKS):
            if free[index] >> bank & 1:
                head[bank][pending[index].item] = index
    chosen = [None] * BANKS
    used = set()
    for critical_only in (True, False):
        for round_number in range(9):
            for bank in range(BANKS):
                column = (bank + round_number + cycle) % 9
                index = head[bank][column]
                if chosen[bank] is not None or index is None or column in used:
                    continue
                urgent = cycle - pending[index].ready >= wait_limit - 1
                forced = bin(free[index]).count("1") == 1
                if critical_only and not (urgent or forced):
                    continue
                chosen[bank] = pending[index]
                used.add(column)
    return chosen


def preselect(pending, row_used, cycle, wait_limit, count):
    """First count blocks of each bank in the RTL's order, chosen a cycle before the grant."""
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    lists = []
    for bank in range(BANKS):
        lists.append([pending[index] for index in order if free[index] >> bank & 1][:count])
    return lists


def match_preselected(lists, row_used):
    """Each bank takes its first listed block that is still pending and free for it."""
    chosen = [None] * BANKS
    taken = set()
    for bank in range(BANKS):
        for block in lists[bank]:
            pending = block.bank is None and block.written is None
            if pending and id(block) not in taken and not row_used[block.row] >> bank & 1:
                chosen[bank] = block
                taken.add(id(block))
                break
    return chosen


QUEUE_DEPTH = 2


def queue_room(occupancy):
    """Blocks a bank queue can accept in a cycle in which it also writes its head."""
    return QUEUE_DEPTH - max(0, occupancy - 1)


def match_queues(pending, row_used, occupancy, cycle, wait_limit, rule):
    """Blocks accepted by each bank queue in one round, in the order they join it.

    Every block offers to one bank, chosen from registered state only. With rule
    "fewest" it takes its free bank with room and the fewest queued blocks, ties
    rotated by its payload place. With rule "spread" the blocks of one read row
    take different banks: the row's free banks with room are listed, those that
    will be empty after this cycle's write first, in rotation from the row's
    rank in pool order, and the n-th block of the row takes the n-th bank.
    """
    free = [ALL_BANKS & ~row_used[block.row] for block in pending]
    order = priority_order(pending, free, cycle, wait_limit)
    room = [queue_room(count) for count in occupancy]
    open_banks = sum(1 << bank for bank in range(BANKS) if room[bank])

    # Offers
    offers = [[] for _ in range(BANKS)]
    row_rank = {}
    row_count = collections.Counter()
    for index in order:
        block = pending[index]
        row_rank.setdefault(block.row, len(row_rank))
        banks = free[index] & open_banks
        listed = [bank for bank in range(BANKS) if banks >> bank & 1]
        choice = row_count[block.row]
        row_count[block.row] += 1
        if not listed:
            continue
        if rule == "fewest":
            start = (9 * (block.ready % 5) + block.item + cycle) % BANKS
            bank = min(listed, key=lambda bank: (occupancy[bank], (bank - start) % BANKS))
        else:
            start = (row_rank[block.row] + cycle) % BANKS
            listed.sort(key=lambda bank: (occupancy[bank] > 1, (bank - start) % BANKS))
            bank = listed[choice % len(listed)]
        offers[bank].append(index)

    # Acceptance in pool order, one block of a read row
    accepted = [[] for _ in range(BANKS)]
    for bank in range(BANKS):
        rows = set()
        for index in offers[bank]:
            block = pending[index]
            if len(accepted[bank]) < room[bank] and block.row not in rows:
                accepted[bank].append(block)
                rows.add(block.row)
    return accepted


def match_rows(pending, row_used, cycle, wait_limit, rule):
    """Block written by each bank, from a matching of banks to read rows in one round.

    Rows are ranked by urgency: a block within one cycle of the wait limit, then
    the fewest free banks beyond the row's pending count, then the oldest block.
    A row with n pending blocks offers to n of its free banks, the first in
    rotation from a start bank, and each bank takes its highest ranked offering
    row. A row that wins m banks writes its m oldest blocks. With rule "rotate"
    the start bank is the row number plus the cycle. With rule "tile" it is the
    cycle plus the pending blocks of the rows ranked above, so the offers of
    successive rows fall on successive banks.
    """
    rows = collections.defaultdict(list)
    for block in sorted(pending, key=lambda block: block.ready):
        rows[block.row].append(block)

    def row_key(row):
        free = ALL_BANKS & ~row_used[row]
        urgent = cycle - rows[row][0].ready >= wait_limit - 1
        slack = bin(free).count("1") - len(rows[row])
        return (not urgent, slack, rows[row][0].ready, row)

    # Offers
    offers = [[] for _ in range(BANKS)]
    ahead = 0
    for row in sorted(rows, key=row_key):
        if rule == "rotate":
            start = (row + cycle) % BANKS
        else:
            start = (ahead + cycle) % BANKS
        ahead += len(rows[row])
        listed = [bank for bank in range(BANKS) if not row_used[row] >> bank & 1]
        listed.sort(key=lambda bank: (bank - start) % BANKS)
        for bank in listed[:len(rows[row])]:
            offers[bank].append((row_key(row), row))

    # Each bank takes its first row
    chosen = [None] * BANKS
    won = collections.Counter()
    for bank in range(BANKS):
        if offers[bank]:
            _, row = min(offers[bank])
            chosen[bank] = rows[row][won[row]]
            won[row] += 1
    return chosen


def row_blocks(pending):
    """Pending blocks of each read row, oldest first."""
    rows = collections.defaultdict(list)
    for block in sorted(pending, key=lambda block: block.ready):
        rows[block.row].append(block)
    return rows


def tile_offers(order, banks, row_used, cycle, counts):
    """Bank won by each offering row: tiled offers to the given banks, one row per bank.

    Each row offers counts[row] of its free banks among banks, the first in
    rotation from the cycle plus the offers of the rows ranked above, and each
    bank takes the first offering row in order.
    """
    offers = {}
    offered = collections.Counter()
    ahead = 0
    for rank, row in enumerate(order):
        start = (ahead + cycle) % BANKS
        ahead += counts[row]
        listed = [bank for bank in range(BANKS) if banks >> bank & 1 and not row_used[row] >> bank & 1]
        listed.sort(key=lambda bank: (bank - start) % BANKS)
        for bank in listed[:counts[row]]:
            offered[row] += 1
            if bank not in offers or offers[bank][0] > rank:
                offers[bank] = (rank, row)
    return {bank: row for bank, (_, row) in offers.items()}, offered


def match_rows_twice(pending, row_used, cycle, wait_limit):
    """Two passes of the tiled row offers in one round.

    Rows that won fewer banks than they offered offer their remaining blocks
    again to the banks that took no row in the first pass.
    """
    rows = row_blocks(pending)

    def row_key(row):
        free = ALL_BANKS & ~row_used[row]
        urgent = cycle - rows[row][0].ready >= wait_limit - 1
        slack = bin(free).count("1") - len(rows[row])
        return (not urgent, slack, rows[row][0].ready, row)

    order = sorted(rows, key=row_key)
    counts = {row: len(rows[row]) for row in rows}
    winners, offered = tile_offers(order, ALL_BANKS, row_used, cycle, counts)

    # Second pass
    won = collections.Counter(winners.values())
    again = [row for row in order if won[row] < offered[row]]
    left = ALL_BANKS & ~sum(1 << bank for bank in winners)
    remaining = {row: counts[row] - won[row] for row in again}
    more, _ = tile_offers(again, left, row_used, cycle, remaining)
    winners.update(more)

    chosen = [None] * BANKS
    taken = collections.Counter()
    for bank in range(BANKS):
        if bank in winners:
            row = winners[bank]
            chosen[bank] = rows[row][taken[row]]
            taken[row] += 1
    return chosen


def match_rows_turn(pending, row_used, cycle, wait_limit, turns, last_used, last_pending):
    """The most urgent read rows choose banks in turn, then the others offer at once.

    The row order and the bank demand come from the previous cycle's row flags
    (last_used) and pending counts (last_pending), so that they can be
    registered. The first turns rows in that order each take up to their
    pending count of their free banks not yet taken, the banks that the fewest
    other pending rows could use first. The remaining rows then offer to the
    banks left as in the tiled row matching, and each bank takes its first
    offering row.
    """
    rows = row_blocks(pending)

    def stale_free(row):
        return ALL_BANKS & ~last_used[row]

    def row_key(row):
        urgent = cycle - rows[row][0].ready >= wait_limit - 1
        slack = bin(stale_free(row)).count("1") - last_pending.get(row, 0)
        return (not urgent, slack, rows[row][0].ready, row)

    demand = [sum(1 for row in last_pending if stale_free(row) >> bank & 1) for bank in range(BANKS)]
    order = sorted(rows, key=row_key)

    # Rows in turn
    winners = {}
    taken = 0
    for row in order[:turns]:
        own = stale_free(row) if row in last_pending else 0
        listed = [bank for bank in range(BANKS) if not (row_used[row] | taken) >> bank & 1]
        listed.sort(key=lambda bank: (demand[bank] - (own >> bank & 1), (bank - cycle) % BANKS))
        for bank in listed[:len(rows[row])]:
            winners[bank] = row
            taken |= 1 << bank

    # Remaining rows at once
    rest = order[turns:]
    counts = {row: len(rows[row]) for row in rest}
    more, _ = tile_offers(rest, ALL_BANKS & ~taken, row_used, cycle, counts)
    winners.update(more)

    chosen = [None] * BANKS
    won = collections.Counter()
    for bank in range(BANKS):
        if bank in winners:
            row = winners[bank]
            chosen[bank] = rows[row][won[row]]
            won[row] += 1
    return chosen


# ============================================================================
# Deskew pacing of the RTL
# ============================================================================

# The model differs from the deskew control in these points. Its row is read
# in the issue cycle and placed in one stage, so the delay is two cycles
# shorter than PACE_DELAY. A row's blocks are counted from the lock state of
# placement, with no slips and no hold after an apply. The idle mark takes the
# client's state in the issue cycle where the RTL registers ra_insert_wanted,
# and the model's insert rule does not wait for the client's first read.
PACE_LIMIT   = 15
ROOM_SPACING = 16
PACE_MAX     = 127


def saturate(value):
    return max(0, min(PACE_MAX, value))


class RowPacing:
    """Predicted write pool content at a new row's arrival, as in the deskew control.

    history[k] is the prediction made k cycles ago with the corrections applied
    since, and issued[k] the blocks counted for the row issued then. The count
    of blocks held from placement to bank write is compared with the prediction
    made delay cycles ago plus the two rows issued since that are now in the
    pool or the placement stage.
    """

    def __init__(self, limit=PACE_LIMIT, delay=11, drain=BANKS, room_spacing=ROOM_SPACING):
        self.limit        = limit
        self.delay        = delay
        self.drain        = drain
        self.room_spacing = room_spacing
        self.queue        = 0
        self.history      = [0] * (delay + 1)
        self.issued       = [0] * (delay + 1)
        self.error        = 0
        self.room_wait    = 0

    def allows(self, blocks):
        return self.queue < self.limit and blocks <= self.limit - 1 - self.queue

    def step(self, queued, blocks, ready, room_wanted):
        """One cycle. Returns whether the row issues and whether it is marked for an idle."""
        expected = self.history[self.delay] + self.issued[self.delay] + self.issued[self.delay - 1]

        # A cut below the lowest prediction held would outlast an empty pool
        lowest = min([self.queue] + self.history[1:])
        applied = max(self.error, -lowest)
        difference = queued - expected - applied

        room = room_wanted and self.room_wait == 0
        issue = ready and self.allows(blocks)
        count = blocks + room if issue else 0

        corrected = saturate(self.queue + applied)
        self.queue = saturate(self.queue + applied + count - self.drain)
        self.history = [0, corrected] + [saturate(value + applied) for value in self.history[1:self.delay]]
        self.issued = [0, count] + self.issued[1:self.delay]
        self.error = difference

        if issue and room:
            self.room_wait = self.room_spacing - 1
        elif self.room_wait:
            self.room_wait -= 1
        return issue, issue and room


# ============================================================================
# Model
# ============================================================================

class CycleModel:
    def __init__(self, calendar, ts_map, config):
        self.config   = config
        self.calendar = calendar
        self.ts_map   = ts_map
        rng = random.Random(config.seed)

        self.clients = {}
        for number in sorted({c for c in calendar if c is not None}):
            slots = [slot for slot in range(SLOTS) if calendar[slot] == number]
            assert ts_map.count(number) == len(slots), "TS count differs from slot count"
            insert, delete = default_thresholds(len(slots))
            if config.insert_threshold is not None:
                insert = config.insert_threshold
            if config.delete_threshold is not None:
                delete = config.delete_threshold
            remainder = 0 if config.remainders == "equal" else rng.randrange(66)
            client = Client(number, slots, insert, delete, remainder, config.seed * 100 + number)
            client.lead_insert, client.lead_delete = lead_thresholds(slots, config.lead_min, config.lead_swing)
            if config.lead_insert is not None:
                client.lead_insert = config.lead_insert
            if config.lead_delete is not None:
                client.lead_delete = config.lead_delete
            if config.lock_spread:
                client.lock_count = -random.Random(config.seed * 1000 + number).randrange(config.lock_spread)
            self.clients[number] = client

        # Lanes
        self.row_period = ROW_PERIOD / (1.0 + config.ppm * 1e-6)
        self.lane_offset = [10.0 + config.skew_cycles * lane / (lf.LANES - 1) for lane in range(lf.LANES)]

        # Cm of every TS and frame
        self.cm = []
        for ts in range(lf.TS_COUNT):
            phase = 0.0 if config.cm_phase == "equal" else ((ts * 37) % 80) / 80.0
            self.cm.append(lf.cm_sigma_delta(CM_MEAN, config.frames + 2, phase))
        self.frame_rows = {}

        # Block buffer
        self.entries     = [[None] * VISITS for _ in range(SLOTS)]
        self.row_used    = [0] * (GROUPS * VISITS)
        self.queues      = [collections.deque() for _ in range(BANKS)]
        self.pool        = []
        self.write_queue = [collections.deque() for _ in range(BANKS)]
        self.write_select = [None] * BANKS
        self.rotate      = 0
        self.list_state  = ([], [0] * (GROUPS * VISITS), 0)
        self.last_used   = [0] * (GROUPS * VISITS)
        self.last_pending = collections.Counter()
        self.granted_now = 0

        # Pipeline and deskew
        self.rows_issued     = 0
        self.pipeline        = collections.deque()
        self.issued_rows     = collections.deque()
        self.pending_history = collections.deque([0] * config.feedback_delay, maxlen=config.feedback_delay)
        self.backlog_flag    = False

        # The RTL's pacing. Its delay covers the front latency, the one
        # placement stage and the count's two registers.
        self.pacer        = RowPacing(config.pace_limit, config.front_latency + 3)
        self.held_counts  = collections.deque([0, 0], maxlen=2)
        self.issue_bits   = {number: client.bits for number, client in self.clients.items()}

        # Figures
        self.wait_histogram    = collections.Counter()
        self.latency_histogram = collections.Counter()
        self.max_latency       = 0
        self.max_backlog       = 0
        self.max_ram_words     = 0
        self.max_queued        = 0
        self.max_rows          = 0
        self.max_bank_queue    = 0
        self.read_before_write = 0
        self.deskew_overflow   = None
        self.line_blocks       = 0
        self.frame_backlog     = []
        self.stall_cycles      = 0
        self.lost_writes       = 0
        self.rows_held         = False

    # ------------------------------------------------------------------------
    # Lanes and rows
    # ------------------------------------------------------------------------

    def words_written(self, lane, cycle):
        """Words of one lane in its deskew RAM by the end of cycle."""
        span = cycle - self.config.eb_latency + 1 - self.lane_offset[lane]
        if span <= 0:
            return 0
        count = int(span / self.row_period)
        if count * self.row_period < span:
            count += 1
        return count

    def row_clients(self, row_number):
        frame, row = divmod(row_number, lf.ROWS)
        if frame == 0:
            return []
        if frame not in self.frame_rows:
            table = [self.cm[ts][frame] for ts in range(lf.TS_COUNT)]
            self.frame_rows[frame] = [lf.row_data_clients(r, table, self.ts_map) for r in range(lf.ROWS)]
            self.frame_rows.pop(frame - 2, None)
        return self.frame_rows[frame][row]

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    def process_row(self, clients_of_row, issue, place_cycle, marked=True):
        config = self.config
        blocks = []
        insert_free = marked
        self.item = 0
        delivered = 0
        for number in clients_of_row:
            client = self.clients[number]
            client.bits += 64
            if client.bits < 66:
                continue
            client.bits -= 66
            kind = next(client.source)

            if not client.locked:
                client.lock_count += 1
                client.locked = client.lock_count >= config.lock_blocks
                continue

            # Item of the block in its row, the inserted idle is item 8
            self.item = delivered
            delivered += 1

            if not client.running:
                if config.start_rule == "centred" and client.size <= config.lead_slots:
                    if not self.centred_start(client, place_cycle):
                        continue
                else:
                    start = config.lead_start
                    if config.small_start is not None and client.size <= config.lead_slots:
                        start = config.small_start
                    client.pointer = client.first_index(place_cycle + start, config.start == "aligned")
                client.running = True
                client.filtered = None

            # A client waits for its first filtered sample before it inserts or deletes
            # While the backlog flag is set a larger client inserts nothing
            between_frames = client.last in ("I", "T") and client.filtered is not None
            backlog_hold = config.backlog_rule and self.backlog_flag and not self.lead_rule(client)
            if insert_free and between_frames and not backlog_hold and self.fill_low(client, place_cycle):
                insert_free = False
                client.inserted += 1
                self.item = 8
                self.place(client, "I", True, issue, place_cycle, blocks)
                self.item = delivered - 1

            between_frames = client.last in ("I", "T") and client.filtered is not None
            if kind == "I" and between_frames:
                # A larger client gives the backlog one idle a calendar period, from a fill
                # not below its insert threshold
                backlog = config.backlog_rule and self.backlog_flag
                if self.lead_rule(client):
                    backlog = backlog and config.lead_backlog
                elif client.backlog_taken or client.filtered < client.insert:
                    backlog = False
                if self.fill_high(client, place_cycle) or backlog:
                    client.deleted += 1
                    client.backlog_taken = client.backlog_taken or self.backlog_flag
                    continue

            self.place(client, kind, False, issue, place_cycle, blocks)
        return blocks

    def centred_start(self, client, place_cycle):
        """Track the lead of a client not yet started, and start it centred on its range.

        The pointer runs on without writes for learn_cycles, so the range of the lead
        over the client's own sawtooth is known before its first block is placed.
        """
        config = self.config
        if client.learn_from is None:
            client.learn_from = place_cycle
            client.pointer = client.first_index(place_cycle + config.lead_start, False)
        lead = client.lead(place_cycle)
        low, high = client.learn_range
        client.learn_range = [lead if low is None else min(low, lead), lead if high is None else max(high, lead)]
        if place_cycle - client.learn_from < config.learn_cycles:
            client.pointer += 1
            return False

        # Nearest slot to the lead that centres the range
        low, high = client.learn_range
        wanted = lead + config.lead_centre - (low + high) / 2
        first = client.first_index(place_cycle + config.lead_min, False)
        index = min(range(first, first + 5 * client.size),
                    key=lambda index: abs(client.read_cycle(index) - place_cycle - wanted))
        # The held range moves with the pointer
        shift = client.read_cycle(index) - place_cycle - lead
        client.learn_range = [low + shift, high + shift]
        client.pointer = index
        return True

    def lead_rule(self, client):
        return self.config.fill_rule in ("lead", "held") and client.size <= self.config.lead_slots

    def held_range(self, client, place_cycle):
        """Least and greatest lead of a small client, held and decaying by range_leak a cycle."""
        lead = client.lead(place_cycle)
        if client.envelope is None:
            low, high = client.learn_range if client.learn_range[0] is not None else (lead, lead)
            client.envelope = [low, high, place_cycle]
        low, high, last = client.envelope
        decay = self.config.range_leak * (place_cycle - last)
        low = min(lead, low + decay)
        high = max(lead, high - decay)
        client.envelope = [low, high, place_cycle]
        return low, high

    def shift_range(self, client, cycles):
        if client.envelope is not None:
            client.envelope[0] += cycles
            client.envelope[1] += cycles

    def step(self, client):
        return client.read_cycle(client.pointer + 1) - client.read_cycle(client.pointer)

    def fill_low(self, client, place_cycle):
        if not self.lead_rule(client):
            return client.filtered < client.insert
        if self.config.fill_rule == "lead":
            return client.lead(place_cycle) < client.lead_insert
        low = self.held_range(client, place_cycle)[0] < self.config.lead_min + self.config.range_margin
        if low:
            self.shift_range(client, self.step(client))
        return low

    def fill_high(self, client, place_cycle):
        if not self.lead_rule(client):
            return client.filtered > client.delete
        if self.config.fill_rule == "lead":
            return client.lead(place_cycle) > client.lead_delete
        high = self.held_range(client, place_cycle)[1] > VISITS * GROUPS - self.config.range_margin
        if high:
            self.shift_range(client, -self.step(client))
        return high

    def place(self, client, kind, inserted, issue, place_cycle, blocks):
        config = self.config
        if client.read_cycle(client.pointer) < place_cycle + config.lead_min:
            client.late += 1
            client.pointer = client.first_index(place_cycle + config.lead_start, False)

        visit, position = divmod(client.pointer, client.size)
        slot = client.slots[position]
        group = slot // POSITIONS
        next_visit = (place_cycle - group) // GROUPS + 1
        if visit > next_visit + VISITS - 1:
            client.overflow += 1
            return

        lead = client.lead(place_cycle)
        # An inserted idle takes the lead from before its own shift, so it is not held
        if config.fill_rule == "held" and self.lead_rule(client) and not inserted:
            self.held_range(client, place_cycle)
        if client.lead_range[0] is None or lead < client.lead_range[0]:
            client.lead_range[0] = lead
        if client.lead_range[1] is None or lead > client.lead_range[1]:
            client.lead_range[1] = lead

        client.pointer += 1
        client.fill += 1
        client.placed += 1
        client.last = kind
        block = Block(client.number, slot, visit, issue, inserted)
        block.row = group * VISITS + visit % VISITS
        block.item = self.item
        self.entries[slot][visit % VISITS] = block
        blocks.append(block)

    def choose_bank(self, block, pending):
        used = self.row_used[block.row]
        if self.config.scheme == "static":
            bank = block.slot % BANKS
        else:
            bank = None
            best = None
            for step in range(BANKS):
                candidate = (self.rotate + step) % BANKS
                if used & (1 << candidate):
                    continue
                load = len(self.queues[candidate]) + pending[candidate]
                if best is None or load < best:
                    best = load
                    bank = candidate
            self.rotate = (bank + 1) % BANKS
        assert not used & (1 << bank), "bank already used in read row"
        self.row_used[block.row] = used | (1 << bank)
        block.bank = bank
        return bank

    # ------------------------------------------------------------------------
    # Pacing
    # ------------------------------------------------------------------------

    def bank_prediction(self, clients_of_row):
        """Blocks per bank of a row under the static table, from counts only."""
        counts = [0] * BANKS
        chunks = collections.Counter(clients_of_row)
        for number, chunk_count in chunks.items():
            client = self.clients[number]
            if not client.running:
                continue
            produced = (client.bits + 64 * chunk_count) // 66
            for index in range(client.pointer, client.pointer + produced):
                counts[client.slots[index % client.size] % BANKS] += 1
        return counts

    def counted_blocks(self, clients_of_row):
        """Blocks of a row for the clients locked now, its bit counts after it, and
        whether it holds a block of a client that wants an idle."""
        bits = dict(self.issue_bits)
        blocks = 0
        wanted = False
        for number in clients_of_row:
            bits[number] += 64
            if bits[number] < 66:
                continue
            bits[number] -= 66
            client = self.clients[number]
            if not client.locked:
                continue
            blocks += 1
            if (client.running and client.filtered is not None and client.filtered < client.insert
                    and client.last in ("I", "T")):
                wanted = True
        return blocks, bits, wanted

    def may_issue(self, clients_of_row, cycle):
        config = self.config
        if config.pacing == "none":
            return True, None
        if config.pacing == "total":
            # The unwritten count is feedback_delay cycles old, so every row placed since is still counted as predicted
            placed_by = cycle - config.feedback_delay
            while self.issued_rows and self.issued_rows[0][0] + config.front_latency <= placed_by:
                self.issued_rows.popleft()
            in_flight = sum(predicted for _, predicted in self.issued_rows)
            unwritten = self.pending_history[0]
            return unwritten + in_flight + len(clients_of_row) <= config.pace_limit, None
        counts = self.bank_prediction(clients_of_row)
        for bank in range(BANKS):
            in_flight = sum(entry[2][bank] for entry in self.pipeline)
            if self.bank_queued_last[bank] + in_flight + counts[bank] > config.bank_limit:
                return False, counts
        return True, counts

    # ------------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------------

    def bank_writes(self, cycle):
        """Block each bank writes at the end of this cycle, or None.

        A block enters the write pool at E6 and its first round is the cycle
        after. Without a registered write select, a block granted in round k is
        written at E(6 + k). With it, and with the bank queues, the write select
        is registered, so a block granted or accepted in round k is written at
        E(7 + k) at the earliest, and the bank is marked used in the read row at
        the grant.
        """
        config = self.config
        if config.scheme == "pool" and config.order == "queues":
            occupancy = [len(queue) for queue in self.write_queue]
            heads = [queue.popleft() if queue else None for queue in self.write_queue]
            self.pool = [block for block in self.pool if block.written != -1]
            ready = [block for block in self.pool if block.ready <= cycle]
            accepted = match_queues(ready, self.row_used, occupancy, cycle, config.wait_limit, config.offer_rule)
            for bank, blocks in enumerate(accepted):
                for block in blocks:
                    self.grant(block, bank)
                    self.write_queue[bank].append(block)
                    self.granted_now += 1
            taken = {id(block) for blocks in accepted for block in blocks}
            self.pool = [block for block in self.pool if id(block) not in taken]
            return heads

        chosen = self.select_writes(cycle)
        if not config.registered:
            return chosen
        heads = self.write_select
        self.write_select = chosen
        return heads

    def grant(self, block, bank):
        assert not self.row_used[block.row] & (1 << bank), "bank already used in read row"
        self.row_used[block.row] |= 1 << bank
        block.bank = bank

    def select_writes(self, cycle):
        """Block granted to each bank in this cycle, or None."""
        if self.config.scheme != "pool":
            chosen = [None] * BANKS
            for bank in range(BANKS):
                queue = self.queues[bank]
                while queue and queue[0].written == -1:
                    queue.popleft()
                if queue and queue[0].ready <= cycle:
                    chosen[bank] = queue.popleft()
            return chosen

        config = self.config
        self.pool = [block for block in self.pool if block.written != -1]
        ready = [block for block in self.pool if block.ready + config.grant_delay <= cycle]
        if config.candidates:
            # The lists are formed in the previous cycle from its pool and row
            # state, optionally with the blocks that entered at its end
            pending, row_used, formed = self.list_state
            if config.list_arrivals:
                pending = pending + [block for block in ready if block.ready == cycle]
            lists = preselect(pending, row_used, formed, config.wait_limit, config.candidates)
            self.list_state = (ready, list(self.row_used), cycle)
            chosen = match_preselected(lists, self.row_used)
        elif config.order == "rtl" and config.stale_priority:
            # Free-bank counts of the order taken before the previous cycle's writes
            last_used = self.last_used
            def stale_order(pending, free, cycle, wait_limit):
                counted = [ALL_BANKS & ~last_used[block.row] for block in pending]
                return priority_order(pending, counted, cycle, wait_limit)
            chosen = match_in_order(ready, self.row_used, cycle, config.wait_limit, stale_order)
        elif config.order == "rtl":
            chosen = match_in_order(ready, self.row_used, cycle, config.wait_limit)
        elif config.order == "classes":
            chosen = match_in_order(ready, self.row_used, cycle, config.wait_limit, class_order)
        elif config.order == "columns":
            chosen = match_columns(ready, self.row_used, cycle, config.wait_limit, config.column_count,
                                   config.per_column)
        elif config.order == "offers":
            chosen = match_offers(ready, self.row_used, cycle, config.wait_limit, config.rounds)
        elif config.order == "proposals":
            chosen = match_proposals(ready, self.row_used, cycle, config.wait_limit, config.rounds)
        elif config.order == "pairs":
            chosen = match_pairs(ready, self.row_used, cycle, config.wait_limit)
        elif config.order == "rows" and config.offer_rule == "turn":
            # The previous cycle also sees the blocks in the placement stage
            last_pending = self.last_pending + collections.Counter(
                block.row for block in ready if block.ready == cycle)
            chosen = match_rows_turn(ready, self.row_used, cycle, config.wait_limit, config.row_turns,
                                     self.last_used, last_pending)
            self.max_rows = max(self.max_rows, len({block.row for block in ready}))
        elif config.order == "rows" and config.offer_rule == "twice":
            chosen = match_rows_twice(ready, self.row_used, cycle, config.wait_limit)
            self.max_rows = max(self.max_rows, len({block.row for block in ready}))
        elif config.order == "rows":
            chosen = match_rows(ready, self.row_used, cycle, config.wait_limit, config.offer_rule)
            self.max_rows = max(self.max_rows, len({block.row for block in ready}))
        else:
            chosen = match_banks(ready, self.row_used)
        self.last_used = list(self.row_used)
        self.last_pending = collections.Counter(block.row for block in ready)
        for bank, block in enumerate(chosen):
            if block is not None:
                self.grant(block, bank)
                self.granted_now += 1
        taken = {id(block) for block in chosen if block is not None}
        self.pool = [block for block in self.pool if id(block) not in taken]
        return chosen

    def run(self):
        config = self.config
        cycles = int(config.frames * FRAME_CYCLES)
        measure_start = int(config.measure_from_frame * FRAME_CYCLES)
        front = config.front_latency
        registered = config.registered or config.order == "queues"
        self.bank_queued_last = [0] * BANKS
        slowest = max(range(lf.LANES), key=lambda lane: self.lane_offset[lane])
        fastest = min(range(lf.LANES), key=lambda lane: self.lane_offset[lane])
        frame_sum = 0
        frame_count = 0
        frame_mark = FRAME_CYCLES

        for cycle in range(cycles):

            # Output calendar read
            group = cycle % GROUPS
            visit = cycle // GROUPS
            row = group * VISITS + visit % VISITS
            for position in range(POSITIONS):
                slot = POSITIONS * group + position
                number = self.calendar[slot]
                block = self.entries[slot][visit % VISITS]
                if block is not None and block.visit == visit:
                    client = self.clients[block.client]
                    client.fill -= 1
                    self.entries[slot][visit % VISITS] = None
                    if block.written is None or block.written >= cycle:
                        self.read_before_write += 1
                        block.written = -1
                    else:
                        client.delivering = True
                        if cycle >= measure_start and not block.inserted:
                            self.line_blocks += 1
                elif number is not None:
                    client = self.clients[number]
                    if client.running and client.delivering:
                        client.underflow += 1
            self.row_used[row] = 0

            # Bank writes
            self.granted_now = 0
            written_now = 0
            for block in self.bank_writes(cycle):
                if block is None:
                    if self.rows_held:
                        self.lost_writes += 1
                    continue
                block.written = cycle
                written_now += 1

                # RAM address edge ends the issue cycle, bank write edge ends this one
                latency = cycle - block.issue
                self.latency_histogram[latency] += 1
                self.wait_histogram[cycle - block.ready - registered] += 1
                if latency > self.max_latency:
                    self.max_latency = latency

            # Placement of the row that left the front pipeline
            if self.pipeline and self.pipeline[0][0] + front == cycle:
                issue, _, counts, clients_of_row, blocks, marked = self.pipeline.popleft()
                if blocks is None:
                    blocks = self.process_row(clients_of_row, issue, cycle, marked)
                for block in blocks:
                    block.ready = cycle + 1
                if config.scheme == "pool":
                    self.pool.extend(blocks)
                else:
                    pending = [0] * BANKS
                    for block in blocks:
                        bank = self.choose_bank(block, pending)
                        pending[bank] += 1
                    for block in blocks:
                        self.queues[block.bank].append(block)

            # Deskew row issue
            available = self.words_written(slowest, cycle - 1)
            if config.pacing == "rtl":
                # The prediction drains in every cycle, with or without a row
                ready = available > self.rows_issued
                clients_of_row = self.row_clients(self.rows_issued) if ready else []
                counted, bits, wanted = self.counted_blocks(clients_of_row)
                allowed, marked = self.pacer.step(self.held_counts[0], counted, ready, wanted)
                if allowed:
                    self.issue_bits = bits
                    self.pipeline.append((cycle, len(clients_of_row), None, clients_of_row, None, marked))
                    self.rows_issued += 1
                elif ready:
                    self.stall_cycles += 1
            elif available > self.rows_issued:
                clients_of_row = self.row_clients(self.rows_issued)
                allowed, counts = self.may_issue(clients_of_row, cycle)
                if allowed:
                    blocks = None
                    if config.pacing == "bank":
                        blocks = self.process_row(clients_of_row, cycle, cycle + front)
                        counts = [0] * BANKS
                        for block in blocks:
                            counts[block.slot % BANKS] += 1
                    self.pipeline.append((cycle, len(clients_of_row), counts, clients_of_row, blocks, True))
                    self.issued_rows.append((cycle, len(clients_of_row)))
                    self.rows_issued += 1
                else:
                    self.stall_cycles += 1

            # Deskew backlog
            backlog = available - self.rows_issued
            self.rows_held = backlog > 0
            self.backlog_flag = backlog > config.backlog_high
            if backlog > self.max_backlog:
                self.max_backlog = backlog
            ram_words = self.words_written(fastest, cycle) - self.rows_issued
            if ram_words > self.max_ram_words:
                self.max_ram_words = ram_words
            if ram_words > DESKEW_WORDS and self.deskew_overflow is None:
                self.deskew_overflow = cycle
            frame_sum += backlog
            frame_count += 1
            if cycle + 1 >= frame_mark:
                self.frame_backlog.append(frame_sum / frame_count)
                frame_sum = 0
                frame_count = 0
                frame_mark += FRAME_CYCLES

            # Unwritten blocks for the pacing of later cycles
            queued = len(self.pool) + sum(len(queue) for queue in self.queues)
            if config.pace_granted:
                queued += sum(len(queue) for queue in self.write_queue)
                queued += sum(block is not None for block in self.write_select)
            self.pending_history.append(queued)

            # Blocks from placement to bank write in this cycle, for the RTL's
            # pacing. A block granted in this cycle was still in the pool.
            pooled = sum(1 for block in self.pool if block.written != -1)
            if config.pace_granted:
                held = sum(block is not None for block in self.write_select)
                held += sum(len(queue) for queue in self.write_queue)
                if registered:
                    self.held_counts.append(pooled + held + written_now)
                else:
                    self.held_counts.append(pooled + written_now)
            else:
                self.held_counts.append(pooled + self.granted_now)
            self.bank_queued_last = [len(queue) for queue in self.queues]
            self.max_queued = max(self.max_queued, queued)
            self.max_bank_queue = max(self.max_bank_queue, max(self.bank_queued_last))

            # Filtered fill
            for client in self.clients.values():
                if cycle % GROUPS == GROUPS - 1:
                    client.filtered = client.fill
                    client.backlog_taken = False
                    if client.running and cycle >= measure_start:
                        client.filtered_range[0] = min(client.filtered_range[0], client.fill)
                        client.filtered_range[1] = max(client.filtered_range[1], client.fill)
                if client.running and cycle >= measure_start:
                    if client.fill_min is None or client.fill < client.fill_min:
                        client.fill_min = client.fill
                    if client.fill_max is None or client.fill > client.fill_max:
                        client.fill_max = client.fill

        return self.result(cycles, measure_start)

    def result(self, cycles, measure_start):
        clients = self.clients.values()
        fills = [(c.number, c.size, c.fill_min, c.fill_max, tuple(c.filtered_range)) for c in clients]
        leads = [(c.number, c.size) + tuple(c.lead_range) for c in clients]
        return {
            "cycles":           cycles,
            "max_wait":         max(self.wait_histogram) if self.wait_histogram else None,
            "wait_histogram":   dict(sorted(self.wait_histogram.items())),
            "max_latency":      self.max_latency,
            "max_backlog":      self.max_backlog,
            "max_ram_words":    self.max_ram_words,
            "deskew_overflow":  self.deskew_overflow,
            "max_queued":       self.max_queued,
            "max_rows":         self.max_rows,
            "over_bound":       sum(count for latency, count in self.latency_histogram.items() if latency > 12),
            "lost_blocks":      sum(c.overflow + c.late for c in clients),
            "max_bank_queue":   self.max_bank_queue,
            "fills":            fills,
            "leads":            leads,
            "fill_min":         min((c.fill_min for c in clients if c.fill_min is not None), default=None),
            "fill_max":         max((c.fill_max for c in clients if c.fill_max is not None), default=None),
            "underflow":        sum(c.underflow for c in clients) + self.read_before_write,
            "read_before_write": self.read_before_write,
            "overflow":         sum(c.overflow for c in clients),
            "late":             sum(c.late for c in clients),
            "inserted":         sum(c.inserted for c in clients),
            "deleted":          sum(c.deleted for c in clients),
            "running":          sum(1 for c in clients if c.running),
            "clients":          len(self.clients),
            "slots":            sum(c.size for c in clients),
            "blocks_per_cycle": self.line_blocks / max(1, cycles - measure_start),
            "rows_issued":      self.rows_issued,
            "stall_cycles":     self.stall_cycles,
            "lost_writes":      self.lost_writes,
            "frame_backlog":    self.frame_backlog,
        }


def run_case(name, config):
    if name == "random":
        calendar, ts_map = calendar_random(config.seed)
    else:
        calendar, ts_map = CALENDARS[name]()
    return CycleModel(calendar, ts_map, config).run()

# ============================================================================
# Figures
# ============================================================================

RATES = (0.0, 20.0, -20.0)

COLUMNS = (
    ("case",       "{:<28}"),
    ("rate",       "{:>5}"),
    ("wait",       "{:>4}"),
    ("latency",    "{:>7}"),
    ("backlog",    "{:>7}"),
    ("ram",        "{:>4}"),
    ("fill",       "{:>9}"),
    ("under",      "{:>6}"),
    ("over",       "{:>5}"),
    ("insert",     "{:>6}"),
    ("delete",     "{:>6}"),
    ("lost",       "{:>5}"),
    ("blocks",     "{:>7}"),
)


def format_header():
    return " ".join(form.format(name) for name, form in COLUMNS)


def format_row(label, ppm, result):
    fill = "-" if result["fill_min"] is None else "{}..{}".format(result["fill_min"], result["fill_max"])
    wait = "-" if result["max_wait"] is None else result["max_wait"]
    values = (
        label,
        "{:+.0f}".format(ppm),
        wait,
        result["max_latency"],
        result["max_backlog"],
        result["max_ram_words"],
        fill,
        result["underflow"],
        result["overflow"],
        result["inserted"],
        result["deleted"],
        result["lost_writes"],
        "{:.4f}".format(result["blocks_per_cycle"]),
    )
    return " ".join(form.format(value) for (_, form), value in zip(COLUMNS, values))


def execute(job):
    label, name, config = job
    return label, config.ppm, run_case(name, config)


def run_jobs(jobs, threads):
    with multiprocessing.Pool(threads) as pool:
        return pool.map(execute, jobs)


def table_jobs(frames, limit):
    jobs = []
    for name in CALENDARS:
        for ppm in RATES:
            jobs.append((name, name, Config(frames=frames, ppm=ppm, pace_limit=limit)))
    return jobs


def bank_table_jobs(frames, limit):
    worst = dict(frames=frames, start="aligned", remainders="equal", cm_phase="equal", pace_limit=limit)
    jobs = []
    for name in ("interleave", "firstpos"):
        jobs.append((name + " static paced", name, Config(scheme="static", pacing="bank", **worst)))
        jobs.append((name + " static unpaced", name, Config(scheme="static", pacing="none", **worst)))
        jobs.append((name + " placement choice", name, Config(scheme="permutation", **worst)))
        jobs.append((name + " write-time pool", name, Config(scheme="pool", **worst)))
    return jobs


ORDER_VARIANTS = (
    ("forced",     dict()),
    ("rtl",        dict(order="rtl")),
    ("classes",    dict(order="classes")),
    ("lists3",     dict(order="rtl", candidates=3)),
    ("delayed",    dict(order="rtl", grant_delay=1)),
    ("stale",      dict(order="rtl", stale_priority=True)),
    ("columns8",   dict(order="columns", column_count=8)),
    ("columns16",  dict(order="columns", column_count=16)),
    ("columns8x2", dict(order="columns", column_count=8, per_column=2)),
    ("offers1",    dict(order="offers", rounds=1)),
    ("offers2",    dict(order="offers", rounds=2)),
    ("offers3",    dict(order="offers", rounds=3)),
    ("offers5",    dict(order="offers", rounds=5)),
    ("proposals3", dict(order="proposals", rounds=3)),
    ("pairs",      dict(order="pairs")),
)


def order_jobs(frames, limit):
    jobs = []
    for name in CALENDARS:
        for ppm in (20.0, -20.0):
            for label, options in ORDER_VARIANTS:
                jobs.append(("{} {}".format(name, label), name, Config(frames=frames, ppm=ppm, pace_limit=limit, **options)))
    return jobs


def order_summary(results):
    """Worst figures of each order over all calendars and rates."""
    lines = ["{:<12} {:>8} {:>10} {:>9} {:>6}".format("order", "max wait", "over bound", "underflow", "lost")]
    for label, _ in ORDER_VARIANTS:
        rows = [result for name, _, result in results if name.split()[-1] == label]
        # The wait runs from the cycle after placement, so a wait over five misses the 12-cycle bound
        over = sum(count for row in rows for wait, count in row["wait_histogram"].items() if wait > 5)
        lines.append("{:<12} {:>8} {:>10} {:>9} {:>6}".format(
            label,
            max(row["max_wait"] or 0 for row in rows),
            over,
            sum(row["underflow"] for row in rows),
            sum(row["lost_writes"] for row in rows)))
    return lines


SCHEDULER_FORMS = (
    ("turn immediate", dict(order="rtl")),
    ("turn",           dict(order="rtl", registered=True)),
    ("offers2 fewest", dict(order="queues", offer_rule="fewest")),
    ("offers2 spread", dict(order="queues", offer_rule="spread")),
    ("lists4",         dict(order="rtl", candidates=4, registered=True)),
    ("lists6",         dict(order="rtl", candidates=6, registered=True)),
    ("lists8",         dict(order="rtl", candidates=8, registered=True)),
    ("rows rotate",    dict(order="rows", offer_rule="rotate", registered=True)),
    ("rows tile",      dict(order="rows", offer_rule="tile", registered=True)),
    ("rows turn 4",    dict(order="rows", offer_rule="turn", row_turns=4, registered=True)),
    ("rows turn 6",    dict(order="rows", offer_rule="turn", row_turns=6, registered=True)),
    ("rows2",          dict(order="rows", offer_rule="twice", registered=True)),
)

SCHEDULER_CALENDARS = ("single80", "blocks8x10", "interleave", "oneslot", "firstpos", "random")


def scheduler_jobs(forms, frames, limits, seeds, pacing, pace_granted):
    """Runs of each form. limits gives the pacing limit of the forms that write
    in the grant cycle and of those with a registered write select."""
    jobs = []
    for label, options in forms:
        registered = options.get("registered", False) or options.get("order") == "queues"
        for name in SCHEDULER_CALENDARS:
            for ppm in (20.0, -20.0):
                for seed in range(1, seeds + 1):
                    config = Config(frames=frames, ppm=ppm, pace_limit=limits[registered], seed=seed,
                                    pacing=pacing, pace_granted=pace_granted, **options)
                    jobs.append((label, name, config))
    return jobs


def scheduler_figures(job):
    """Figures of one scheduler run that the summary keeps."""
    label, name, config = job
    result = run_case(name, config)
    keep = ("max_wait", "max_latency", "over_bound", "underflow", "lost_blocks", "lost_writes",
            "blocks_per_cycle", "max_queued", "max_rows")
    figures = {key: result[key] for key in keep}

    # Share of the calendar's slot reads that carried client blocks
    figures["share"] = result["blocks_per_cycle"] / (POSITIONS * result["slots"] / SLOTS)
    return label, name, config.ppm, config.seed, figures


SCHEDULER_COLUMNS = (
    ("form",       "{:<15}"),
    ("wait",       "{:>4}"),
    ("latency",    "{:>7}"),
    ("over bound", "{:>13}"),
    ("underflow",  "{:>13}"),
    ("lost",       "{:>11}"),
    ("idle banks", "{:>13}"),
    ("blocks",     "{:>7}"),
    ("share",      "{:>6}"),
    ("queued",     "{:>6}"),
    ("rows",       "{:>4}"),
)


def scheduler_summary(results, forms=SCHEDULER_FORMS):
    """Worst figures of each form over all its runs."""
    lines = [" ".join(form.format(name) for name, form in SCHEDULER_COLUMNS)]
    notes = []
    for label, _ in forms:
        runs = [(name, ppm, seed, figures) for form, name, ppm, seed, figures in results if form == label]
        figures = [run[3] for run in runs]
        full = [run[3] for run in runs if run[0] != "random"]

        def worst(key):
            return "{}/{}".format(max(f[key] for f in figures), sum(f[key] for f in figures))

        values = (
            label,
            max(f["max_wait"] or 0 for f in figures),
            max(f["max_latency"] for f in figures),
            worst("over_bound"),
            worst("underflow"),
            worst("lost_blocks"),
            worst("lost_writes"),
            "{:.4f}".format(min(f["blocks_per_cycle"] for f in full)),
            "{:.3f}".format(min(f["share"] for f in figures)),
            max(f["max_queued"] for f in figures),
            max(f["max_rows"] for f in figures) or "-",
        )
        lines.append(" ".join(form.format(value) for (_, form), value in zip(SCHEDULER_COLUMNS, values)))

        slowest = min(runs, key=lambda run: run[3]["share"])
        notes.append("{:<15} runs over bound {:>3}, runs with a loss {:>3}, least share on {} {:+.0f} ppm seed {}".format(
            label,
            sum(1 for f in figures if f["over_bound"]),
            sum(1 for f in figures if f["underflow"] or f["lost_blocks"]),
            slowest[0], slowest[1], slowest[2]))

    # Worst wait and blocks over the bound by calendar
    calendars = ["{:<15}".format("wait/over")] + ["{:>14}".format(name) for name in SCHEDULER_CALENDARS]
    by_calendar = [" ".join(calendars)]
    for label, _ in forms:
        cells = ["{:<15}".format(label)]
        for calendar in SCHEDULER_CALENDARS:
            figures = [f for form, name, _, _, f in results if form == label and name == calendar]
            cells.append("{:>14}".format("{}/{}".format(
                max(f["max_wait"] or 0 for f in figures), sum(f["over_bound"] for f in figures))))
        by_calendar.append(" ".join(cells))

    # Lost blocks and underflows by calendar
    calendars = ["{:<15}".format("lost/under")] + ["{:>14}".format(name) for name in SCHEDULER_CALENDARS]
    losses = [" ".join(calendars)]
    for label, _ in forms:
        cells = ["{:<15}".format(label)]
        for calendar in SCHEDULER_CALENDARS:
            figures = [f for form, name, _, _, f in results if form == label and name == calendar]
            cells.append("{:>14}".format("{}/{}".format(
                sum(f["lost_blocks"] for f in figures), sum(f["underflow"] for f in figures))))
        losses.append(" ".join(cells))
    return lines + [""] + notes + [""] + by_calendar + [""] + losses


FILL_RULES = (
    ("count",      dict()),
    ("none",       dict(insert_threshold=-1, delete_threshold=1 << 9)),
    ("lead-18-52", dict(fill_rule="lead", lead_insert=18, lead_delete=52)),
    ("lead",       dict(fill_rule="lead")),
    ("low-start",  dict(fill_rule="lead", small_start=16)),
    ("centred-18", dict(fill_rule="lead", lead_insert=18, lead_delete=52, start_rule="centred", lead_backlog=False)),
    ("centred",    dict(fill_rule="lead", start_rule="centred", lead_backlog=False)),
    ("held",       dict(fill_rule="held", start_rule="centred", lead_backlog=False)),
)

FILL_CALENDARS = ("oneslot", "twoslot")
ALL_CALENDARS = tuple(CALENDARS) + ("random",)


def fill_jobs(rules, calendars, frames, limit, seeds, rate, lock_spread):
    jobs = []
    for label, options in FILL_RULES:
        if label not in rules:
            continue
        for name in calendars:
            for ppm in (rate, -rate):
                for seed in range(1, seeds + 1):
                    config = Config(frames=frames, ppm=ppm, pace_limit=limit, seed=seed, order="rtl",
                                    lock_spread=lock_spread, **options)
                    jobs.append((label, name, config))
    return jobs


def fill_figures(job):
    """Losses, inserts, deletes and the lead range of the small clients in one run."""
    label, name, config = job
    if name == "random":
        calendar, ts_map = calendar_random(config.seed)
    else:
        calendar, ts_map = CALENDARS[name]()
    model = CycleModel(calendar, ts_map, config)
    result = model.run()
    small = [client for client in model.clients.values() if client.size <= config.lead_slots]
    leads = [client.lead_range for client in small if client.lead_range[0] is not None]
    figures = {
        "underflow":     result["underflow"],
        "overflow":      result["overflow"],
        "late":          result["late"],
        "inserted":      result["inserted"],
        "deleted":       result["deleted"],
        "small_changes": sum(client.inserted + client.deleted for client in small),
        "blocks":        result["blocks_per_cycle"],
        "lead_low":      min((low for low, _ in leads), default=None),
        "lead_high":     max((high for _, high in leads), default=None),
    }
    return label, name, config.ppm, config.seed, figures


FILL_COLUMNS = (
    ("rule",          "{:<11}"),
    ("calendar",      "{:<11}"),
    ("fail",          "{:>6}"),
    ("under",         "{:>6}"),
    ("over",          "{:>5}"),
    ("late",          "{:>5}"),
    ("insert",        "{:>7}"),
    ("delete",        "{:>7}"),
    ("small",         "{:>6}"),
    ("blocks",        "{:>7}"),
    ("lead",          "{:>7}"),
)


def fill_summary(results, rules, calendars):
    """One line per rule and calendar over both rates and all seeds."""
    lines = [" ".join(form.format(name) for name, form in FILL_COLUMNS)]
    failures = []
    for label, _ in FILL_RULES:
        if label not in rules:
            continue
        for calendar in calendars:
            runs = [(ppm, seed, f) for rule, name, ppm, seed, f in results if rule == label and name == calendar]
            figures = [f for _, _, f in runs]
            failed = [(ppm, seed) for ppm, seed, f in runs if f["underflow"] or f["overflow"] or f["late"]]
            lows = [f["lead_low"] for f in figures if f["lead_low"] is not None]
            highs = [f["lead_high"] for f in figures if f["lead_high"] is not None]
            values = (
                label,
                calendar,
                "{}/{}".format(len(failed), len(runs)),
                sum(f["underflow"] for f in figures),
                sum(f["overflow"] for f in figures),
                sum(f["late"] for f in figures),
                sum(f["inserted"] for f in figures),
                sum(f["deleted"] for f in figures),
                sum(f["small_changes"] for f in figures),
                "{:.4f}".format(min(f["blocks"] for f in figures)),
                "{}..{}".format(min(lows), max(highs)) if lows else "-",
            )
            lines.append(" ".join(form.format(value) for (_, form), value in zip(FILL_COLUMNS, values)))
            if failed:
                failures.append("{:<11} {:<11} {}".format(label, calendar, " ".join(
                    "{:+.0f}/{}".format(ppm, seed) for ppm, seed in failed)))
    return lines + ([""] + failures if failures else [])


def backlog_jobs(frames, limit):
    jobs = []
    for name in ("single80", "blocks8x10"):
        for rule in (True, False):
            label = "{} {}".format(name, "flag" if rule else "noflag")
            jobs.append((label, name, Config(frames=frames, ppm=20.0, backlog_rule=rule, pace_limit=limit)))

    # A tenfold offset builds within one run the backlog that +20 ppm builds over ten
    for rule in (True, False):
        label = "single80 {} x10".format("flag" if rule else "noflag")
        jobs.append((label, "single80", Config(frames=frames, ppm=200.0, backlog_rule=rule, pace_limit=limit)))
    return jobs


def backlog_growth(result):
    """Backlog growth in rows per million cycles, fitted to the frame means of the second half."""
    means = result["frame_backlog"][len(result["frame_backlog"]) // 2:]
    frames = numpy.arange(len(means))
    slope, _ = numpy.polyfit(frames, means, 1)
    return slope / FRAME_CYCLES * 1e6


def main(argv):
    parser = argparse.ArgumentParser(description="Block buffer cycle model")
    parser.add_argument("report", choices=("table", "banks", "orders", "backlog", "schedulers", "fill"))
    parser.add_argument("--frames", type=int, default=None)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit", type=int, default=None,
                        help="pacing limit, 55 for the model's pacing and PACE_LIMIT for the RTL's")
    parser.add_argument("--registered-limit", type=int, default=None,
                        help="pacing limit of the forms with a registered write select")
    parser.add_argument("--seeds", type=int, default=30)
    parser.add_argument("--pace-pool", action="store_true",
                        help="pace on blocks not yet granted instead of blocks not yet written")
    parser.add_argument("--pacing", choices=("total", "rtl"), default="total",
                        help="schedulers report: the model's pacing or the RTL's predicted pool content")
    parser.add_argument("--forms", default=None,
                        help="schedulers report: comma-separated form labels")
    parser.add_argument("--rate", type=float, default=20.0, help="ppm offset of the fill report, run at + and -")
    parser.add_argument("--calendars", default=",".join(FILL_CALENDARS),
                        help="calendars of the fill report, or all")
    parser.add_argument("--rules", default=",".join(label for label, _ in FILL_RULES),
                        help="fill rules of the fill report")
    parser.add_argument("--lock-spread", type=int, default=0,
                        help="lock each client after up to this many more blocks, drawn from the seed")
    arguments = parser.parse_args(argv)

    if arguments.report == "fill":
        frames = arguments.frames or 24
        calendars = ALL_CALENDARS if arguments.calendars == "all" else tuple(arguments.calendars.split(","))
        rules = tuple(arguments.rules.split(","))
        unknown = [name for name in calendars if name not in ALL_CALENDARS]
        unknown += [rule for rule in rules if rule not in dict(FILL_RULES)]
        if unknown:
            parser.error("unknown calendar or rule: " + ", ".join(unknown))
        limit = Config.pace_limit if arguments.limit is None else arguments.limit
        jobs = fill_jobs(rules, calendars, frames, limit, arguments.seeds, arguments.rate,
                         arguments.lock_spread)
        with multiprocessing.Pool(arguments.threads) as pool:
            results = pool.map(fill_figures, jobs, chunksize=2)
        print("frames {}  cycles {}  pacing limit {}  rate +/-{:g} ppm  seeds {}  lock spread {}".format(
            frames, int(frames * FRAME_CYCLES), limit, arguments.rate, arguments.seeds,
            arguments.lock_spread))
        for line in fill_summary(results, rules, calendars):
            print(line)
        return 0

    if arguments.report == "schedulers":
        frames = arguments.frames or 40
        forms = SCHEDULER_FORMS
        if arguments.forms:
            known = dict(SCHEDULER_FORMS)
            labels = [label.strip() for label in arguments.forms.split(",")]
            unknown = [label for label in labels if label not in known]
            if unknown:
                parser.error("unknown forms: " + ", ".join(unknown))
            forms = tuple((label, known[label]) for label in labels)

        # Under the RTL's pacing a registered write select holds one more
        # cycle of granted blocks in the count, so its limit is five higher.
        if arguments.pacing == "rtl":
            limit = PACE_LIMIT if arguments.limit is None else arguments.limit
            raised = limit if arguments.pace_pool else limit + BANKS
        else:
            limit = Config.pace_limit if arguments.limit is None else arguments.limit
            raised = limit
        if arguments.registered_limit is not None:
            raised = arguments.registered_limit

        jobs = scheduler_jobs(forms, frames, (limit, raised), arguments.seeds, arguments.pacing,
                              not arguments.pace_pool)
        with multiprocessing.Pool(arguments.threads) as pool:
            results = pool.map(scheduler_figures, jobs, chunksize=4)
        print("frames {}  cycles {}  {} pacing, limit {} ({} with a registered write) on blocks not yet {}  "
              "seeds {}  runs per form {}".format(
                  frames, int(frames * FRAME_CYCLES), arguments.pacing, limit, raised,
                  "granted" if arguments.pace_pool else "written", arguments.seeds, len(jobs) // len(forms)))
        for line in scheduler_summary(results, forms):
            print(line)
        return 0

    if arguments.limit is None:
        arguments.limit = Config.pace_limit

    if arguments.report == "table":
        frames = arguments.frames or 40
        results = run_jobs(table_jobs(frames, arguments.limit), arguments.threads)
    elif arguments.report == "banks":
        frames = arguments.frames or 12
        results = run_jobs(bank_table_jobs(frames, arguments.limit), arguments.threads)
    elif arguments.report == "orders":
        frames = arguments.frames or 12
        results = run_jobs(order_jobs(frames, arguments.limit), arguments.threads)
    else:
        frames = arguments.frames or 200
        results = run_jobs(backlog_jobs(frames, arguments.limit), arguments.threads)

    print("frames {}  cycles {}  pacing limit {}".format(frames, int(frames * FRAME_CYCLES), arguments.limit))
    print(format_header())
    for label, ppm, result in results:
        print(format_row(label, ppm, result))
        if arguments.report == "banks":
            print("    rows issued {}  stalled cycles {}  deskew overflow at {}".format(
                result["rows_issued"], result["stall_cycles"], result["deskew_overflow"]))
        if arguments.report == "backlog":
            growth = backlog_growth(result)
            print("    growth {:+.2f} rows per Mcycle  extrapolated to 3.6 Mcycles {:.1f} rows".format(
                growth, result["frame_backlog"][-1] + growth * (3.6 - result["cycles"] / 1e6)))
    if arguments.report == "orders":
        print()
        for line in order_summary(results):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
