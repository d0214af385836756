# =============================================================================
# fortore_model.py -- cycle-exact reference model of Fortore-HMM
# =============================================================================

import copy
from collections import namedtuple

MASK64 = (1 << 64) - 1
MASK40 = (1 << 40) - 1

DEPTH = 256
WAYS = 4
STASH_DEPTH = 24
MAX_EVICTIONS = 64
CLEAR_ROWS = 256

TABLE_A = 0
TABLE_B = 1

# Clock edges in picoseconds, fixed for every run
CORE_FIRST_PS = 625
CORE_PERIOD_PS = 1250
RING_FIRST_PS = 300
RING_PERIOD_PS = 4000

# Ring frame commands
READ_REQUEST = 0
WRITE_REQUEST = 1
READ_RESPONSE = 2
WRITE_ACK = 3

# Write acknowledge codes
ACK_OK = 0
ACK_PENDING = 1
ACK_UNMAPPED = 2
ACK_BAD_OP = 3

# Operations and result codes
OP_ADD = 1
OP_DELETE = 2
OP_CLEAR = 3

RESULT_NONE = 0
RESULT_ADDED = 1
RESULT_UPDATED = 2
RESULT_DELETED = 3
RESULT_NOT_FOUND = 4
RESULT_TABLE_FULL = 5
RESULT_CLEARED = 6

# Register offsets
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STAGE_KEY = 0x008
REG_STAGE_FP = 0x00C
REG_STAGE_META = 0x010
REG_COMMAND = 0x014
REG_STATUS = 0x018
REG_RULE_COUNT = 0x01C
REG_STASH_COUNT = 0x020
REG_LOOKUP_COUNT = 0x024
REG_HIT_COUNT = 0x028
REG_FAILED_ADD_COUNT = 0x02C

ID_VALUE = 0x484D4D01
COUNTER_REGS = (REG_RULE_COUNT, REG_STASH_COUNT, REG_LOOKUP_COUNT,
                REG_HIT_COUNT, REG_FAILED_ADD_COUNT)
STAGE_REGS = (REG_STAGE_KEY, REG_STAGE_FP, REG_STAGE_META)


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# =============================================================================
# Hash
# =============================================================================

def column(i):
    z = ((i + 1) * 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    z = z ^ (z >> 31)
    return z & MASK40


COLUMNS = [column(i) for i in range(532)]


def _byte_tables():
    tables = []
    for k in range(64):
        row = [0] * 256
        for value in range(256):
            acc = 0
            for bit in range(8):
                if (value >> bit) & 1:
                    acc ^= COLUMNS[8 * k + bit]
            row[value] = acc
        tables.append(row)
    return tables


BYTE_TABLES = _byte_tables()
_data_cache = {}


def data_hash(data):
    """XOR of the matrix columns of the set data bits (u[511:0])."""
    cached = _data_cache.get(data)
    if cached is not None:
        return cached
    acc = 0
    value = data
    for k in range(64):
        acc ^= BYTE_TABLES[k][value & 0xFF]
        value >>= 8
    if len(_data_cache) < 200000:
        _data_cache[data] = acc
    return acc


def tenant_name_hash(tenant, name):
    acc = 0
    for bit in range(12):
        if (tenant >> bit) & 1:
            acc ^= COLUMNS[512 + bit]
    for bit in range(8):
        if (name >> bit) & 1:
            acc ^= COLUMNS[524 + bit]
    return acc


def rotl1(state):
    return ((state << 1) | (state >> 39)) & MASK40


def fold(fp):
    return (fp ^ (fp >> 8) ^ (fp >> 16) ^ (fp >> 24)) & 0xFF


def split_state(state):
    """Fingerprint and primary bucket of a final hash state."""
    return state & 0xFFFFFFFF, (state >> 32) & 0xFF


def header_key(beats):
    """Software hash of a complete header, given as (data, tenant, name) beats."""
    state = 0
    for index, (data, tenant, name) in enumerate(beats):
        last = index == len(beats) - 1
        state = (0 if index == 0 else rotl1(state)) ^ data_hash(data)
        if last:
            state ^= tenant_name_hash(tenant, name)
    return split_state(state)


class DataSolver:
    """Finds data words whose data hash is a chosen 40-bit value."""

    def __init__(self):
        # Gaussian elimination over the 512 data columns
        basis = []
        for bit in range(512):
            vector = COLUMNS[bit]
            combo = 1 << bit
            for pivot, pvector, pcombo in basis:
                if (vector >> pivot) & 1:
                    vector ^= pvector
                    combo ^= pcombo
            if vector:
                pivot = vector.bit_length() - 1
                reduced = []
                for opivot, ovector, ocombo in basis:
                    if (ovector >> pivot) & 1:
                        ovector ^= vector
                        ocombo ^= combo
                    reduced.append((opivot, ovector, ocombo))
                basis = reduced + [(pivot, vector, combo)]
            if len(basis) == 40:
                break
        check(len(basis) == 40, "hash matrix is not of full rank")
        self.unit = {}
        for pivot, vector, combo in basis:
            check(vector == 1 << pivot, "basis not reduced")
            self.unit[pivot] = combo

    def solve(self, target, rng):
        """Random 512-bit data whose data hash is target."""
        data = rng.getrandbits(512)
        delta = data_hash(data) ^ target
        for bit in range(40):
            if (delta >> bit) & 1:
                data ^= self.unit[bit]
        check(data_hash(data) == target, "solver failed")
        return data


# =============================================================================
# Stored rules
# =============================================================================

Rule = namedtuple("Rule", "tenant name fp b1 prio meta")


def identity(rule):
    return (rule.tenant, rule.name, rule.fp, rule.b1, rule.prio)


def alternate(rule):
    return rule.b1 ^ fold(rule.fp)


def row_of(rule, table):
    return rule.b1 if table == TABLE_A else rule.b1 ^ fold(rule.fp)


def b1_from_row(table, row, fp):
    return row if table == TABLE_A else row ^ fold(fp)


def victim_way(ways, rr, policy):
    """Victim of a full bucket; B0 takes the first lowest priority from way rr on."""
    if not policy:
        return rr
    lowest = min(rule.prio for rule in ways)
    for step in range(WAYS):
        way = (rr + step) % WAYS
        if ways[way].prio == lowest:
            return way
    raise ModelError("no lowest-priority way")


Beat = namedtuple("Beat", "valid start end tenant name data")
IDLE_BEAT = Beat(0, 0, 0, 0, 0, 0)

Frame = namedtuple("Frame", "valid cmd addr data")
IDLE_FRAME = Frame(0, 0, 0, 0)

Result = namedtuple("Result", "hit tenant name fp prio meta")


# =============================================================================
# Core domain
# =============================================================================

class Core:
    def __init__(self):
        # reset synchronizer, both stages start deasserted
        self.reset_stage_1 = 1
        self.reset_stage_2 = 1

        # level synchronizers from the ring, no reset
        self.req_stage_1 = 0
        self.req_stage_2 = 0
        self.mirror_req_stage_1 = 0
        self.mirror_req_stage_2 = 0

        # lookup pipeline
        self.input_reg = None
        self.hash_1 = None
        self.state = 0
        self.hash_2 = None
        self.address = None
        self.stage_4 = None
        self.stage_5 = None
        self.stage_6 = None
        self.output = None

        # storage
        self.table = [[[None] * WAYS for _ in range(DEPTH)] for _ in range(2)]
        self.stash = [None] * STASH_DEPTH
        self.in_hand = None
        self.where = {}

        # engine
        self.engine = "idle"
        self.command = None
        self.bank_out = None
        self.step = None
        self.match_a = [False] * WAYS
        self.match_b = [False] * WAYS
        self.empty_a = [False] * WAYS
        self.empty_b = [False] * WAYS
        self.evictions = 0
        self.rr = 0
        self.policy = 0
        self.clear_mode = None
        self.clear_row = 0
        self.ready = 0
        self.tables_known = False

        # handshake and counters
        self.busy = 0
        self.ack = 0
        self.result_code = 0
        self.mirror_ack = 0
        self.snapshot = (0, 0, 0, 0, 0)
        self.rule_count = 0
        self.lookup_count = 0
        self.hit_count = 0
        self.failed_count = 0

        # bookkeeping for the model's own checks
        self.reference = set()
        self.edge = -1
        self.events = []
        self.check_period = 512

    # -------------------------------------------------------------------------
    # storage with the single-place invariant
    # -------------------------------------------------------------------------

    def _get(self, place):
        kind = place[0]
        if kind == "way":
            return self.table[place[1]][place[2]][place[3]]
        if kind == "stash":
            return self.stash[place[1]]
        return self.in_hand

    def _set(self, place, rule):
        kind = place[0]
        if kind == "way":
            self.table[place[1]][place[2]][place[3]] = rule
        elif kind == "stash":
            self.stash[place[1]] = rule
        else:
            self.in_hand = rule

    def apply_changes(self, changes):
        """Apply all moves of one edge at once and check single placement."""
        for place, _rule in changes:
            old = self._get(place)
            if old is not None:
                key = identity(old)
                check(self.where.get(key) == place,
                      "edge %d: %r not found at %r" % (self.edge, key, place))
                del self.where[key]
        for place, rule in changes:
            if rule is not None and place[0] == "way":
                check(row_of(rule, place[1]) == place[2],
                      "edge %d: rule %r written to wrong row %r" % (self.edge, rule, place))
            self._set(place, rule)
        for place, rule in changes:
            if rule is not None:
                key = identity(rule)
                check(key not in self.where,
                      "edge %d: identity %r stored twice (%r and %r)"
                      % (self.edge, key, self.where.get(key), place))
                self.where[key] = place

    def stash_count(self):
        return sum(1 for entry in self.stash if entry is not None)

    def full_scan(self):
        found = {}
        for table in (TABLE_A, TABLE_B):
            for row in range(DEPTH):
                for way in range(WAYS):
                    rule = self.table[table][row][way]
                    if rule is not None:
                        key = identity(rule)
                        check(key not in found, "duplicate %r" % (key,))
                        found[key] = ("way", table, row, way)
        for index, rule in enumerate(self.stash):
            if rule is not None:
                key = identity(rule)
                check(key not in found, "duplicate %r" % (key,))
                found[key] = ("stash", index)
        if self.in_hand is not None:
            key = identity(self.in_hand)
            check(key not in found, "duplicate %r" % (key,))
            found[key] = ("hand",)
        check(found == self.where, "edge %d: placement index out of step" % self.edge)

    def check_invariant(self):
        """Every rule in exactly one place, and none lost or made."""
        if self.clear_mode is not None or not self.tables_known:
            return
        extra = 0
        if (self.command is not None and self.engine != "idle"
                and self.command["op"] == OP_ADD):
            if self.command["identity"] in self.where and \
                    self.command["identity"] not in self.reference:
                extra = 1
        check(len(self.where) == len(self.reference) + extra,
              "edge %d: %d rules stored, %d expected"
              % (self.edge, len(self.where), len(self.reference) + extra))
        if self.edge % self.check_period == 0:
            self.full_scan()
            stored = set(self.where)
            check(stored - self.reference <= {self.command["identity"]}
                  if self.command else stored == self.reference,
                  "edge %d: stored rules differ from the reference" % self.edge)

    # -------------------------------------------------------------------------
    # lookup
    # -------------------------------------------------------------------------

    def lookup(self, tenant, name, fp, b1, b2):
        way_winner = None
        for table, row in ((TABLE_A, b1), (TABLE_B, b2)):
            for way in range(WAYS):
                rule = self.table[table][row][way]
                if (rule is not None and rule.tenant == tenant
                        and rule.name == name and rule.fp == fp):
                    if way_winner is None or rule.prio > way_winner.prio:
                        way_winner = rule
        stash_winner = None
        for rule in self.stash:
            if (rule is not None and rule.tenant == tenant and rule.name == name
                    and rule.fp == fp and rule.b1 == b1):
                if stash_winner is None or rule.prio > stash_winner.prio:
                    stash_winner = rule
        hand = self.in_hand
        hand_hit = None
        if (hand is not None and hand.tenant == tenant and hand.name == name
                and hand.fp == fp and hand.b1 == b1):
            hand_hit = hand
        winner = None
        for candidate in (way_winner, stash_winner, hand_hit):
            if candidate is not None and (winner is None or candidate.prio > winner.prio):
                winner = candidate
        return winner

    # -------------------------------------------------------------------------
    # one rising edge of clk_core
    # -------------------------------------------------------------------------

    def edge_update(self, beat, pin, ring):
        self.edge += 1
        self.events = []
        in_reset = not self.reset_stage_2
        req = self.req_stage_2
        mirror_req = self.mirror_req_stage_2

        self.reset_stage_2 = self.reset_stage_1
        self.reset_stage_1 = pin
        self.req_stage_2 = self.req_stage_1
        self.req_stage_1 = ring.req
        self.mirror_req_stage_2 = self.mirror_req_stage_1
        self.mirror_req_stage_1 = ring.mirror_req

        if in_reset:
            self._reset()
            return
        self._normal_edge(beat, req, mirror_req, ring)
        self.check_invariant()

    def _reset(self):
        self.events.append(("reset",))
        self.input_reg = None
        self.hash_1 = None
        self.state = 0
        self.hash_2 = None
        self.address = None
        self.stage_4 = None
        self.stage_5 = None
        self.stage_6 = None
        self.output = None
        self.engine = "idle"
        self.evictions = 0
        self.rr = 0
        self.clear_mode = "reset"
        self.clear_row = 0
        self.ready = 0
        self.busy = 0
        self.ack = 0
        self.mirror_ack = 0
        self.rule_count = 0
        self.lookup_count = 0
        self.hit_count = 0
        self.failed_count = 0
        self.reference = set()

        # The stash count is a counter and reads 0 from the reset edge on.
        # The clear's first edge empties the stash again, which is no change.
        for index in range(STASH_DEPTH):
            if self.stash[index] is not None:
                del self.where[identity(self.stash[index])]
                self.stash[index] = None
        if self.in_hand is not None:
            del self.where[identity(self.in_hand)]
            self.in_hand = None

    def _normal_edge(self, beat, req, mirror_req, ring):
        claimed = self.address is not None
        clearing = self.clear_mode is not None
        changes = []
        counters = (self.rule_count, self.stash_count(), self.lookup_count,
                    self.hit_count, self.failed_count)

        # lookup pipeline, evaluated on the values held before the edge
        new_output = None
        if self.stage_6 is not None:
            origin, result = self.stage_6
            new_output = (origin, result)
            self.lookup_count = (self.lookup_count + 1) & 0xFFFFFFFF
            if result.hit:
                self.hit_count = (self.hit_count + 1) & 0xFFFFFFFF
        new_stage_6 = self.stage_5
        new_stage_5 = self.stage_4
        new_stage_4 = None
        if self.address is not None:
            origin, tenant, name, fp, b1, b2 = self.address
            check(self.tables_known or clearing, "lookup before the first table clear")
            winner = None if clearing else self.lookup(tenant, name, fp, b1, b2)
            if winner is None:
                result = Result(0, tenant, name, fp, 0, 0)
            else:
                result = Result(1, tenant, name, fp, winner.prio, winner.meta)
            new_stage_4 = (origin, result)
            self.events.append(("lookup", origin, result, clearing))
        new_address = None
        if self.hash_2 is not None:
            origin, tenant, name, fp, b1 = self.hash_2
            new_address = (origin, tenant, name, fp, b1, b1 ^ fold(fp))
        new_hash_2 = None
        new_state = self.state
        if self.hash_1 is not None:
            origin, start, end, tenant, name, data_part, tn_part = self.hash_1
            new_state = (0 if start else rotl1(self.state)) ^ data_part
            if end:
                new_state ^= tn_part
                fp, b1 = split_state(new_state)
                new_hash_2 = (origin, tenant, name, fp, b1)
        new_hash_1 = None
        if self.input_reg is not None:
            origin, start, end, tenant, name, data = self.input_reg
            new_hash_1 = (origin, start, end, tenant, name, data_hash(data),
                          tenant_name_hash(tenant, name) if end else 0)
        new_input = None
        if beat.valid:
            new_input = (self.edge, beat.start, beat.end, beat.tenant, beat.name, beat.data)

        # engine and handshake
        self._engine_edge(claimed, req, ring, changes)

        self.output = new_output
        self.stage_6 = new_stage_6
        self.stage_5 = new_stage_5
        self.stage_4 = new_stage_4
        self.address = new_address
        self.hash_2 = new_hash_2
        self.state = new_state
        self.hash_1 = new_hash_1
        self.input_reg = new_input

        self.apply_changes(changes)

        # counter mirror exchange
        if mirror_req and not self.mirror_ack:
            self.snapshot = counters
            self.mirror_ack = 1
        elif not mirror_req and self.mirror_ack:
            self.mirror_ack = 0

    # -------------------------------------------------------------------------
    # insert engine
    # -------------------------------------------------------------------------

    def _done(self, code):
        self.events.append(("done", code))
        self.result_code = code
        self.ack = 1
        self.engine = "idle"
        key = self.command["identity"] if self.command else None
        if code == RESULT_ADDED:
            self.rule_count = (self.rule_count + 1) & 0xFFF
            self.reference.add(key)
        elif code == RESULT_DELETED:
            self.rule_count = (self.rule_count - 1) & 0xFFF
            self.reference.discard(key)
        elif code == RESULT_TABLE_FULL:
            self.failed_count = (self.failed_count + 1) & 0xFFFFFFFF
        elif code == RESULT_CLEARED:
            self.rule_count = 0
            self.reference = set()

    def _engine_edge(self, claimed, req, ring, changes):
        free = not claimed
        state = self.engine
        command = self.command
        ack_before = self.ack
        busy_before = self.busy

        # acknowledge and busy fall together once the request is seen low
        if ack_before and not req:
            self.ack = 0
            self.busy = 0
            self.events.append(("release",))

        # table clear, after reset or by command, ignores claims
        if self.clear_mode is not None:
            row = self.clear_row
            for table in (TABLE_A, TABLE_B):
                for way in range(WAYS):
                    changes.append((("way", table, row, way), None))
            if row == 0:
                for index in range(STASH_DEPTH):
                    changes.append((("stash", index), None))
                changes.append((("hand",), None))
            self.events.append(("clear_row", row))
            if row < CLEAR_ROWS - 1:
                self.clear_row = row + 1
                return
            mode = self.clear_mode
            self.clear_mode = None
            self.tables_known = True
            if mode == "reset":
                self.ready = 1
            else:
                self._done(RESULT_CLEARED)
            return

        if state == "idle":
            if req and not busy_before and not ack_before and self.ready:
                self._take(ring)
            return

        if state == "read":
            if free:
                self.bank_out = {
                    "a": list(self.table[TABLE_A][command["b1"]]),
                    "b": list(self.table[TABLE_B][command["b2"]]),
                }
                self.events.append(("read", command["b1"], command["b2"]))
                self.engine = "capture"
            return

        if state == "capture":
            ways_a = self.bank_out["a"]
            ways_b = self.bank_out["b"]
            self.step = (TABLE_A, command["b1"], list(ways_a))
            key = command["identity"]
            self.match_a = [w is not None and identity(w) == key for w in ways_a]
            self.match_b = [w is not None and identity(w) == key for w in ways_b]
            self.empty_a = [w is None for w in ways_a]
            self.empty_b = [w is None for w in ways_b]
            self.engine = "decide"
            return

        if state == "decide":
            self._decide(free, changes)
            return

        if state == "walk":
            self._walk_step(free, changes)
            return

        if state == "walk_capture":
            self.step = (self.bank_out["table"], self.bank_out["row"],
                         list(self.bank_out["ways"]))
            self.engine = "walk"
            return

        raise ModelError("unknown engine state %r" % state)

    def _take(self, ring):
        key_word = ring.stage_key
        fp = ring.stage_fp
        meta = ring.stage_meta
        op = ring.command_op
        check(op in (OP_ADD, OP_DELETE, OP_CLEAR), "take of a bad operation")
        command = {"op": op}
        if op != OP_CLEAR:
            check(key_word is not None and fp is not None,
                  "command taken with unwritten staging words")
            if op == OP_ADD:
                check(meta is not None, "add taken with unwritten metadata")
            tenant = key_word & 0xFFF
            name = (key_word >> 12) & 0xFF
            prio = (key_word >> 20) & 0xF
            b1 = (key_word >> 24) & 0xFF
            rule = Rule(tenant, name, fp, b1, prio, meta if meta is not None else 0)
            command.update(rule=rule, b1=b1, b2=b1 ^ fold(fp), identity=identity(rule))
        else:
            command["identity"] = None
        self.command = command
        self.policy = ring.victim_policy()
        self.busy = 1
        self.evictions = 0
        self.events.append(("take", op))
        if op == OP_CLEAR:
            self.clear_mode = "command"
            self.clear_row = 0
            self.engine = "clear"
        else:
            self.engine = "read"

    def _decide(self, free, changes):
        command = self.command
        rule = command["rule"]
        key = command["identity"]
        stash_hit = None
        for index, entry in enumerate(self.stash):
            if entry is not None and identity(entry) == key:
                stash_hit = index
                break
        way_hit = None
        for table, flags in ((TABLE_A, self.match_a), (TABLE_B, self.match_b)):
            for way in range(WAYS):
                if flags[way]:
                    check(way_hit is None, "identity matched in two ways")
                    way_hit = (table, way)
        row = {TABLE_A: command["b1"], TABLE_B: command["b2"]}

        if command["op"] == OP_ADD:
            if stash_hit is not None:
                old = self.stash[stash_hit]
                changes.append((("stash", stash_hit), old._replace(meta=rule.meta)))
                self.events.append(("stash_update", stash_hit))
                self._done(RESULT_UPDATED)
                return
            if way_hit is not None:
                if free:
                    table, way = way_hit
                    old = self.table[table][row[table]][way]
                    changes.append((("way", table, row[table], way), old._replace(meta=rule.meta)))
                    self.events.append(("way_update", table, row[table], way))
                    self._done(RESULT_UPDATED)
                return
            for table, empty in ((TABLE_A, self.empty_a), (TABLE_B, self.empty_b)):
                if any(empty):
                    if free:
                        way = empty.index(True)
                        changes.append((("way", table, row[table], way), rule))
                        self.events.append(("insert", table, row[table], way))
                        self._done(RESULT_ADDED)
                    return
            if all(entry is not None for entry in self.stash):
                self.events.append(("table_full",))
                self._done(RESULT_TABLE_FULL)
                return
            changes.append((("hand",), rule))
            self.evictions = 0
            self.engine = "walk"
            self.events.append(("walk_start",))
            return

        # delete
        if stash_hit is not None:
            changes.append((("stash", stash_hit), None))
            self.events.append(("stash_delete", stash_hit))
            self._done(RESULT_DELETED)
            return
        if way_hit is not None:
            if free:
                table, way = way_hit
                freed_row = row[table]
                refill = None
                for index, entry in enumerate(self.stash):
                    if entry is not None and row_of(entry, table) == freed_row:
                        refill = index
                        break
                if refill is None:
                    changes.append((("way", table, freed_row, way), None))
                    self.events.append(("way_delete", table, freed_row, way))
                else:
                    changes.append((("way", table, freed_row, way), self.stash[refill]))
                    changes.append((("stash", refill), None))
                    self.events.append(("refill", table, freed_row, way, refill))
                self._done(RESULT_DELETED)
            return
        self._done(RESULT_NOT_FOUND)

    def _walk_step(self, free, changes):
        table, row, ways = self.step
        hand = self.in_hand
        check(hand is not None, "walk step without an in-hand rule")
        empty = [w is None for w in ways]
        if any(empty):
            if free:
                way = empty.index(True)
                changes.append((("way", table, row, way), hand))
                changes.append((("hand",), None))
                self.events.append(("walk_end", table, row, way, self.evictions))
                self._done(RESULT_ADDED)
            return
        if self.evictions == MAX_EVICTIONS:
            free_index = None
            for index, entry in enumerate(self.stash):
                if entry is None:
                    free_index = index
                    break
            check(free_index is not None, "walk reached its end with a full stash")
            changes.append((("stash", free_index), hand))
            changes.append((("hand",), None))
            self.events.append(("walk_stash", free_index, self.evictions))
            self._done(RESULT_ADDED)
            return
        if not free:
            self.events.append(("stall",))
            return
        way = victim_way(ways, self.rr, self.policy)
        victim_word = self.table[table][row][way]
        check(victim_word is not None and victim_word == ways[way],
              "step register out of step with the bank")
        victim = victim_word
        check(victim.b1 == b1_from_row(table, row, victim.fp), "victim bucket mismatch")
        changes.append((("way", table, row, way), hand))
        changes.append((("hand",), victim))
        other = TABLE_B if table == TABLE_A else TABLE_A
        next_row = row ^ fold(victim.fp)
        self.bank_out = {"table": other, "row": next_row,
                         "ways": list(self.table[other][next_row])}
        self.rr = (self.rr + 1) & 3
        self.evictions += 1
        self.engine = "walk_capture"
        self.events.append(("evict", table, row, way, self.evictions))


# =============================================================================
# Ring domain
# =============================================================================

class Ring:
    def __init__(self, station, policy_bit=False):
        self.station = station
        self.policy_bit = policy_bit
        self.reset_stage_1 = 1
        self.reset_stage_2 = 1

        # level synchronizers from the core, no reset
        self.busy_stage_1 = 0
        self.busy_stage_2 = 0
        self.ack_stage_1 = 0
        self.ack_stage_2 = 0
        self.mirror_ack_stage_1 = 0
        self.mirror_ack_stage_2 = 0
        self.ready_stage_1 = 0
        self.ready_stage_2 = 0

        self.out = None
        self.req = 0
        self.result = 0
        self.control = 0
        self.mirror_req = 0
        self.mirror = (0, 0, 0, 0, 0)

        # staging registers take no reset: None until written
        self.stage_key = None
        self.stage_fp = None
        self.stage_meta = None
        self.command_op = None

        self.edge = -1
        self.events = []

    def pending(self):
        return bool(self.req or self.busy_stage_2 or self.ack_stage_2)

    def victim_policy(self):
        """CONTROL bit 0 as the core copies it; A0 has no such bit."""
        return self.control & 1 if self.policy_bit else 0

    def status_word(self):
        busy = 1 if self.pending() else 0
        return busy | (self.result << 4) | (self.ready_stage_2 << 8)

    def read_register(self, offset):
        if offset & 3:
            return 0
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_CONTROL:
            return self.victim_policy()
        if offset in STAGE_REGS:
            value = {REG_STAGE_KEY: self.stage_key, REG_STAGE_FP: self.stage_fp,
                     REG_STAGE_META: self.stage_meta}[offset]
            check(value is not None, "read of staging register 0x%03X before any write" % offset)
            return value
        if offset == REG_STATUS:
            return self.status_word()
        if offset in COUNTER_REGS:
            return self.mirror[COUNTER_REGS.index(offset)]
        return 0

    def edge_update(self, frame, pin, core):
        self.edge += 1
        self.events = []
        in_reset = not self.reset_stage_2
        ack = self.ack_stage_2
        mirror_ack = self.mirror_ack_stage_2

        if in_reset:
            self.events.append(("reset",))
            self.out = None
            self.req = 0
            self.result = 0
            self.control = 0
            self.mirror_req = 0
            self.mirror = (0, 0, 0, 0, 0)
        else:
            self._normal_edge(frame, ack, mirror_ack, core)

        # synchronizers sample at every edge, in reset or not
        self.reset_stage_2 = self.reset_stage_1
        self.reset_stage_1 = pin
        self.busy_stage_2 = self.busy_stage_1
        self.busy_stage_1 = core.busy
        self.ack_stage_2 = self.ack_stage_1
        self.ack_stage_1 = core.ack
        self.mirror_ack_stage_2 = self.mirror_ack_stage_1
        self.mirror_ack_stage_1 = core.mirror_ack
        self.ready_stage_2 = self.ready_stage_1
        self.ready_stage_1 = core.ready

    def _normal_edge(self, frame, ack, mirror_ack, core):
        pending = self.pending()
        new_req = self.req
        new_result = self.result
        new_out = None
        if frame.valid:
            station = (frame.addr >> 12) & 0xF
            offset = frame.addr & 0xFFF
            if frame.cmd in (READ_REQUEST, WRITE_REQUEST) and station == self.station:
                if frame.cmd == READ_REQUEST:
                    new_out = Frame(1, READ_RESPONSE, frame.addr, self.read_register(offset))
                    self.events.append(("read", offset, new_out.data))
                else:
                    code = self._write(offset, frame.data, pending)
                    if code == ACK_OK and offset == REG_COMMAND:
                        new_req = 1
                        new_result = RESULT_NONE
                    new_out = Frame(1, WRITE_ACK, frame.addr, code)
                    self.events.append(("write", offset, code))
            else:
                new_out = frame

        # command acknowledge
        if ack and self.req:
            check(new_req == 1, "command accepted while the acknowledge is seen")
            new_result = core.result_code
            new_req = 0
            self.events.append(("result", core.result_code))

        # counter mirror exchange
        if not self.mirror_req and not mirror_ack:
            self.mirror_req = 1
        elif self.mirror_req and mirror_ack:
            self.mirror = core.snapshot
            self.mirror_req = 0
            self.events.append(("mirror", core.snapshot))

        self.req = new_req
        self.result = new_result
        self.out = new_out

    def _write(self, offset, data, pending):
        if offset & 3:
            return ACK_UNMAPPED
        if offset in (REG_CONTROL,) + STAGE_REGS:
            if pending:
                return ACK_PENDING
            if offset == REG_CONTROL:
                self.control = data & 1
            elif offset == REG_STAGE_KEY:
                self.stage_key = data & 0xFFFFFFFF
            elif offset == REG_STAGE_FP:
                self.stage_fp = data & 0xFFFFFFFF
            else:
                self.stage_meta = data & 0xFFFFFFFF
            return ACK_OK
        if offset == REG_COMMAND:
            if pending:
                return ACK_PENDING
            op = data & 3
            if op == 0:
                return ACK_BAD_OP
            self.command_op = op
            return ACK_OK
        return ACK_UNMAPPED


# =============================================================================
# Two-clock simulation and per-cycle records
# =============================================================================

class CoreRecord:
    __slots__ = ("pin", "beat", "expect", "check", "output")

    def __init__(self, pin, beat, check_output, output):
        self.pin = pin
        self.beat = beat
        self.expect = 0
        self.check = check_output
        self.output = output


class RingRecord:
    __slots__ = ("pin", "frame", "mark", "check", "output")

    def __init__(self, pin, frame, mark, check_output, output):
        self.pin = pin
        self.frame = frame
        self.mark = mark
        self.check = check_output
        self.output = output


def core_edge_ps(cycle):
    return CORE_FIRST_PS + CORE_PERIOD_PS * cycle


def ring_edge_ps(cycle):
    return RING_FIRST_PS + RING_PERIOD_PS * cycle


class Sim:
    """Both clock domains, advanced edge by edge in time order.

    Core cycle n is the cycle whose inputs are sampled at core edge n; its
    record holds those inputs and the outputs seen after that edge.
    """

    def __init__(self, station, junk_rng=None, policy_bit=False):
        self.core = Core()
        self.ring = Ring(station, policy_bit)
        self.station = station
        self.core_cycle = 0
        self.ring_cycle = 0

        self.beats = {}
        self.core_pin = 0
        self.core_pin_changes = {}
        self.ring_pin = 0
        self.ring_pin_changes = {}
        self.frames = []
        self.frame_head = 0
        self.ring_slots = {}

        self.junk_rng = junk_rng
        self.core_junk_rate = 0.0
        self.ring_junk_rate = 0.0
        self.junk_beats = []

        self.recording = True
        self.core_records = []
        self.ring_records = []
        self.core_checking = False
        self.ring_checking = False
        self.core_log = {}
        self.ring_log = {}
        self.keep_log = True

    # -------------------------------------------------------------------------
    # scheduling
    # -------------------------------------------------------------------------

    def schedule_beat(self, cycle, beat):
        check(cycle >= self.core_cycle, "beat scheduled in the past (%d < %d)"
              % (cycle, self.core_cycle))
        check(cycle not in self.beats, "two beats in core cycle %d" % cycle)
        self.beats[cycle] = beat

    def set_core_pin(self, cycle, level):
        check(cycle >= self.core_cycle, "core pin change in the past")
        self.core_pin_changes[cycle] = level

    def set_ring_pin(self, cycle, level):
        check(cycle >= self.ring_cycle, "ring pin change in the past")
        self.ring_pin_changes[cycle] = level

    def push_frame(self, frame, mark=0):
        self.frames.append((frame, mark))

    def frames_queued(self):
        return len(self.frames) - self.frame_head

    def schedule_frame(self, cycle, frame, mark=0):
        check(cycle >= self.ring_cycle, "frame scheduled in the past")
        self.ring_slots[cycle] = (frame, mark)

    # -------------------------------------------------------------------------
    # stepping
    # -------------------------------------------------------------------------

    def next_core_ps(self):
        return core_edge_ps(self.core_cycle)

    def next_ring_ps(self):
        return ring_edge_ps(self.ring_cycle)

    def step(self):
        if self.next_core_ps() < self.next_ring_ps():
            self._core_edge()
        else:
            self._ring_edge()

    def _idle_beat(self):
        rng = self.junk_rng
        if rng is not None and self.junk_beats and rng.random() < self.core_junk_rate:
            data, tenant, name = self.junk_beats[rng.randrange(len(self.junk_beats))]
            return Beat(0, rng.randrange(2), rng.randrange(2), tenant, name, data)
        return IDLE_BEAT

    def _idle_frame(self):
        rng = self.junk_rng
        if rng is not None and rng.random() < self.ring_junk_rate:
            return Frame(0, rng.randrange(4), rng.getrandbits(16), rng.getrandbits(32))
        return IDLE_FRAME

    def _core_edge(self):
        cycle = self.core_cycle
        if cycle in self.core_pin_changes:
            self.core_pin = self.core_pin_changes.pop(cycle)
        beat = self.beats.pop(cycle, None)
        if beat is None:
            beat = self._idle_beat()
        core = self.core
        if not core.reset_stage_2:
            self.core_checking = True
        core.edge_update(beat, self.core_pin, self.ring)
        if self.recording:
            output = core.output
            self.core_records.append(CoreRecord(self.core_pin, beat, self.core_checking,
                                                output[1] if output else None))
            if output is not None:
                origin = output[0]
                check(origin >= 0, "result without an origin")
                self.core_records[origin].expect = 1
        if self.keep_log and core.events:
            self.core_log[cycle] = core.events
        self.core_cycle += 1

    def _ring_edge(self):
        cycle = self.ring_cycle
        if cycle in self.ring_pin_changes:
            self.ring_pin = self.ring_pin_changes.pop(cycle)
        if cycle in self.ring_slots:
            frame, mark = self.ring_slots.pop(cycle)
        elif self.frame_head < len(self.frames):
            frame, mark = self.frames[self.frame_head]
            self.frame_head += 1
        else:
            frame, mark = self._idle_frame(), 0
        ring = self.ring
        if not ring.reset_stage_2:
            self.ring_checking = True
        ring.edge_update(frame, self.ring_pin, self.core)
        if self.recording:
            self.ring_records.append(RingRecord(self.ring_pin, frame, mark,
                                                self.ring_checking, ring.out))
        if self.keep_log and ring.events:
            self.ring_log[cycle] = ring.events
        self.ring_cycle += 1

    def run_core(self, cycles):
        target = self.core_cycle + cycles
        while self.core_cycle < target:
            self.step()

    def run_ring(self, cycles):
        target = self.ring_cycle + cycles
        while self.ring_cycle < target:
            self.step()

    def run_until_ps(self, time_ps):
        while min(self.next_core_ps(), self.next_ring_ps()) <= time_ps:
            self.step()

    def drain_frames(self):
        while self.frames_queued():
            self.step()

    # -------------------------------------------------------------------------
    # look-ahead
    # -------------------------------------------------------------------------

    def fork(self):
        """Copy of the current state that records nothing."""
        saved = (self.core_records, self.ring_records, self.core_log, self.ring_log,
                 self.junk_rng, self.frames)
        self.core_records = []
        self.ring_records = []
        self.core_log = {}
        self.ring_log = {}
        self.frames = list(self.frames)
        try:
            twin = copy.deepcopy(self)
        finally:
            (self.core_records, self.ring_records, self.core_log, self.ring_log,
             self.junk_rng, self.frames) = saved
        twin.recording = False
        twin.junk_rng = None
        return twin
