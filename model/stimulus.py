# =============================================================================
# stimulus.py -- run builder, header construction and case writer
# =============================================================================

import os
import random

import fortore_model as fm
from fortore_model import check, Beat, Frame, Rule

SOLVER = fm.DataSolver()
GENERATOR = "model/generate_cases.py"

CORE_RECORD_BITS = 116
RING_RECORD_BITS = 108
BEAT_BITS = 532

CORE_DEPTH = 131072
RING_DEPTH = 32768
BEAT_DEPTH = 4096
INFO_MAGIC = 0x464F5254

MARK_STEP_A = 1
MARK_STEP_B = 2

FLAG_THROUGHPUT = 1
FLAG_STEP_RATE = 2

STATUS_BUSY = 1


def key_word(rule):
    return (rule.tenant | (rule.name << 12) | (rule.prio << 20) | (rule.b1 << 24))


def fp_with_fold(rng, wanted):
    low = rng.getrandbits(24)
    top = wanted ^ (low & 0xFF) ^ ((low >> 8) & 0xFF) ^ ((low >> 16) & 0xFF)
    fp = low | (top << 24)
    check(fm.fold(fp) == wanted, "fold construction")
    return fp


# =============================================================================
# Functional insert, to plan adds
# =============================================================================

class Shadow:
    """Tables, stash and pointer of a core, changed by functional adds."""

    def __init__(self, core, policy=0):
        self.core_table = core.table
        self.rows = {}
        self.stash = list(core.stash)
        self.rr = core.rr
        self.policy = policy

    def bucket(self, table, row):
        slot = (table, row)
        if slot not in self.rows:
            self.rows[slot] = list(self.core_table[table][row])
        return self.rows[slot]

    def add(self, rule):
        """Apply an add; returns (result, evictions, into_stash)."""
        key = fm.identity(rule)
        buckets = ((fm.TABLE_A, rule.b1), (fm.TABLE_B, fm.alternate(rule)))
        if any(entry is not None and fm.identity(entry) == key for entry in self.stash):
            return fm.RESULT_UPDATED, 0, False
        for table, row in buckets:
            if any(entry is not None and fm.identity(entry) == key
                   for entry in self.bucket(table, row)):
                return fm.RESULT_UPDATED, 0, False
        for table, row in buckets:
            ways = self.bucket(table, row)
            if None in ways:
                ways[ways.index(None)] = rule
                return fm.RESULT_ADDED, 0, False
        if None not in self.stash:
            return fm.RESULT_TABLE_FULL, 0, False

        hand = rule
        table, row = fm.TABLE_A, rule.b1
        evictions = 0
        while True:
            ways = self.bucket(table, row)
            if None in ways:
                ways[ways.index(None)] = hand
                return fm.RESULT_ADDED, evictions, False
            if evictions == fm.MAX_EVICTIONS:
                self.stash[self.stash.index(None)] = hand
                return fm.RESULT_ADDED, evictions, True
            way = fm.victim_way(ways, self.rr, self.policy)
            victim = ways[way]
            ways[way] = hand
            hand = victim
            self.rr = (self.rr + 1) & 3
            evictions += 1
            table = fm.TABLE_B if table == fm.TABLE_A else fm.TABLE_A
            row = row ^ fm.fold(victim.fp)


def plan_add(core, rule, policy=0):
    """Outcome of an add on the core as it stands."""
    return Shadow(core, policy).add(rule)


# =============================================================================
# Run builder
# =============================================================================

class Run:
    def __init__(self, name, station, seed, policy_bit=False):
        self.name = name
        self.station = station
        self.rng = random.Random(seed)
        self.sim = fm.Sim(station, junk_rng=random.Random(seed ^ 0x5A5A), policy_bit=policy_bit)
        self.flags = 0
        self.step_counts = (0, 0)
        self.header_cache = {}
        self.watch = ()
        self.junk_pool()

    def junk_pool(self):
        rng = self.sim.junk_rng
        self.sim.junk_beats = [(rng.getrandbits(512), rng.getrandbits(12), rng.getrandbits(8))
                               for _ in range(6)]

    # -------------------------------------------------------------------------
    # resets
    # -------------------------------------------------------------------------

    def power_on(self, core_low=40, ring_low=12):
        """Both pins low from time 0, released after the given cycles."""
        sim = self.sim
        sim.core_pin = 0
        sim.ring_pin = 0
        sim.set_core_pin(core_low, 1)
        sim.set_ring_pin(ring_low, 1)

    def core_reset_at(self, cycle, length=32):
        self.sim.set_core_pin(cycle, 0)
        self.sim.set_core_pin(cycle + length, 1)

    def ring_reset_at(self, cycle, length=10):
        self.sim.set_ring_pin(cycle, 0)
        self.sim.set_ring_pin(cycle + length, 1)

    def wait_core_ready(self):
        while not self.sim.core.ready:
            self.sim.step()

    # -------------------------------------------------------------------------
    # ring frames
    # -------------------------------------------------------------------------

    def address(self, offset, station=None):
        return ((self.station if station is None else station) << 12) | offset

    def transact(self, frame, mark=0):
        sim = self.sim
        check(sim.frames_queued() == 0, "transaction behind queued frames")
        sim.push_frame(frame, mark)
        sim.drain_frames()
        return sim.ring.out

    def raw(self, cmd, offset, data=0):
        """A request whose answer may be dropped by a reset."""
        return self.transact(Frame(1, cmd, self.address(offset), data))

    def read(self, offset):
        out = self.transact(Frame(1, fm.READ_REQUEST, self.address(offset), 0))
        check(out is not None and out.cmd == fm.READ_RESPONSE, "no read response")
        return out.data

    def write(self, offset, data, expect=fm.ACK_OK, mark=0):
        out = self.transact(Frame(1, fm.WRITE_REQUEST, self.address(offset), data), mark)
        check(out is not None and out.cmd == fm.WRITE_ACK, "no write acknowledge")
        if expect is not None:
            check(out.data == expect, "%s: write 0x%03X acknowledged %d, expected %d"
                  % (self.name, offset, out.data, expect))
        return out.data

    def idle_ring(self, cycles):
        for _ in range(cycles):
            self.sim.push_frame(fm.IDLE_FRAME)
        self.sim.drain_frames()

    def status(self):
        return self.read(fm.REG_STATUS)

    def wait_idle(self, limit=20000):
        """Poll STATUS until busy reads 0, reading the watched counters in between.

        Rule, stash and failed-add counts change only at command edges, so
        their mirror can be read at any time; lookup and hit counts cannot.
        """
        for poll in range(limit):
            word = self.status()
            if not word & STATUS_BUSY:
                return word
            if self.watch:
                self.read(self.watch[poll % len(self.watch)])
        raise fm.ModelError("%s: command never completed" % self.name)

    def stage(self, rule):
        self.write(fm.REG_STAGE_KEY, key_word(rule))
        self.write(fm.REG_STAGE_FP, rule.fp)
        self.write(fm.REG_STAGE_META, rule.meta)

    def issue(self, op, rule=None, mark=0):
        """Stage and write COMMAND without waiting for the result."""
        if rule is not None:
            self.stage(rule)
        self.write(fm.REG_COMMAND, op, mark=mark)

    def command(self, op, rule=None, expect=None, mark=0):
        self.wait_idle()
        self.issue(op, rule, mark)
        word = self.wait_idle()
        result = (word >> 4) & 0xF
        if expect is not None:
            check(result == expect, "%s: command %d on %r gave %d, expected %d"
                  % (self.name, op, rule, result, expect))
        return result

    def add(self, rule, expect=None):
        """Add with idle banks, checked against the functional planner."""
        planned, evictions, into_stash = plan_add(self.sim.core, rule,
                                                  self.sim.ring.victim_policy())
        if expect is not None:
            check(planned == expect, "%s: planner gives %d for %r, expected %d"
                  % (self.name, planned, rule, expect))
        start = self.sim.core_cycle
        result = self.command(fm.OP_ADD, rule, planned)
        walk = self.walk_events(start)
        check(walk == (evictions, into_stash),
              "%s: walk of %r gave %r, planned %r" % (self.name, rule, walk, (evictions, into_stash)))
        return result

    def walk_events(self, start):
        """Evictions and stash use logged by the core since core cycle start."""
        evictions = 0
        into_stash = False
        for cycle in range(start, self.sim.core_cycle):
            for event in self.sim.core_log.get(cycle, ()):
                if event[0] == "evict":
                    evictions += 1
                elif event[0] == "walk_stash":
                    into_stash = True
        return evictions, into_stash

    def delete(self, rule, expect=None):
        return self.command(fm.OP_DELETE, rule, expect)

    def counters(self):
        """Read the five mirrored counters once they have been still for a while."""
        self.settle_counters()
        return [self.read(offset) for offset in fm.COUNTER_REGS]

    def settle_counters(self, quiet_ring_cycles=30):
        """Wait until the core counters have not moved for quiet_ring_cycles."""
        sim = self.sim
        last = None
        still = 0
        while still < quiet_ring_cycles:
            core = sim.core
            now = (core.rule_count, core.stash_count(), core.lookup_count,
                   core.hit_count, core.failed_count, core.reset_stage_2,
                   sim.ring.reset_stage_2)
            running = core.reset_stage_2 and sim.ring.reset_stage_2 and core.ready
            still = still + 1 if now == last and running else 0
            last = now
            self.idle_ring(1)

    def check_counters(self, rules=None, stash=None, lookups=None, hits=None, failed=None):
        values = self.counters()
        wanted = (rules, stash, lookups, hits, failed)
        for name, value, want in zip(("rules", "stash", "lookups", "hits", "failed"),
                                     values, wanted):
            if want is not None:
                check(value == want, "%s: counter %s reads %d, expected %d"
                      % (self.name, name, value, want))
        return values

    # -------------------------------------------------------------------------
    # rules and headers
    # -------------------------------------------------------------------------

    def natural_rule(self, prio=None, length=None):
        """A rule made from a random header string, hashed as software does."""
        rng = self.rng
        length = length or rng.randrange(8, 65)
        data = int.from_bytes(bytes(rng.randrange(0x21, 0x7F) for _ in range(length)),
                              "little")
        tenant = rng.getrandbits(12)
        name = rng.getrandbits(8)
        fp, b1 = fm.header_key([(data, tenant, name)])
        rule = Rule(tenant, name, fp, b1, rng.randrange(16) if prio is None else prio,
                    rng.getrandbits(32))
        self.header_cache[(tenant, name, fp, b1)] = data
        return rule

    def chosen_rule(self, b1, fold_value, prio=None, tenant=None, name=None):
        rng = self.rng
        return Rule(rng.getrandbits(12) if tenant is None else tenant,
                    rng.getrandbits(8) if name is None else name,
                    fp_with_fold(rng, fold_value), b1,
                    rng.randrange(16) if prio is None else prio, rng.getrandbits(32))

    def header_data(self, tenant, name, fp, b1):
        """Single-beat data that hashes to the given key."""
        key = (tenant, name, fp, b1)
        data = self.header_cache.get(key)
        if data is None:
            target = (b1 << 32) | fp
            data = SOLVER.solve(target ^ fm.tenant_name_hash(tenant, name), self.rng)
            self.header_cache[key] = data
        check(fm.header_key([(data, tenant, name)]) == (fp, b1), "header construction")
        return data

    def header_beat(self, rule):
        data = self.header_data(rule.tenant, rule.name, rule.fp, rule.b1)
        return Beat(1, 1, 1, rule.tenant, rule.name, data)

    def miss_beat(self):
        rng = self.rng
        return Beat(1, 1, 1, rng.getrandbits(12), rng.getrandbits(8), rng.getrandbits(512))

    def multi_beat(self, rule, count, noisy=True):
        """Beats of a header spread over count beats that hashes to the rule's key."""
        rng = self.rng
        beats = []
        state = 0
        for index in range(count - 1):
            data = rng.getrandbits(512)
            state = (0 if index == 0 else fm.rotl1(state)) ^ fm.data_hash(data)
            tenant = rng.getrandbits(12) if noisy else rule.tenant
            name = rng.getrandbits(8) if noisy else rule.name
            beats.append(Beat(1, 1 if index == 0 else 0, 0, tenant, name, data))
        target = (rule.b1 << 32) | rule.fp
        need = target ^ fm.tenant_name_hash(rule.tenant, rule.name)
        if count > 1:
            need ^= fm.rotl1(state)
        data = SOLVER.solve(need, rng)
        beats.append(Beat(1, 1 if count == 1 else 0, 1, rule.tenant, rule.name, data))
        check(fm.header_key([(b.data, b.tenant, b.name) for b in beats]) == (rule.fp, rule.b1),
              "multi-beat construction")
        return beats

    def stream(self, start, beats):
        """Beats in consecutive core cycles from start."""
        for offset, beat in enumerate(beats):
            self.sim.schedule_beat(start + offset, beat)
        return start + len(beats)

    def next_core(self, margin=2):
        return self.sim.core_cycle + margin

    def sweep(self, rules, start=None, gap=0):
        """One header per rule; returns the model's result for each."""
        start = self.next_core() if start is None else start
        cycles = []
        cycle = start
        for rule in rules:
            self.sim.schedule_beat(cycle, self.header_beat(rule))
            cycles.append(cycle)
            cycle += 1 + gap
        self.sim.run_core(cycle - self.sim.core_cycle + 10)
        return [self.sim.core_records[c + 7].output for c in cycles]

    # -------------------------------------------------------------------------
    # output
    # -------------------------------------------------------------------------

    def finish(self, tail_core=40):
        sim = self.sim
        sim.drain_frames()
        sim.run_core(tail_core)
        self.idle_ring(2)

    def write_files(self, folder):
        sim = self.sim
        beats = {(0, 0, 0): 0}
        beat_list = [(0, 0, 0)]
        core_lines = []
        for record in sim.core_records:
            beat = record.beat
            key = (beat.data, beat.tenant, beat.name)
            index = beats.get(key)
            if index is None:
                index = len(beat_list)
                beats[key] = index
                beat_list.append(key)
            out = record.output
            word = (record.pin << 115) | (beat.valid << 114) | (beat.start << 113) | \
                   (beat.end << 112) | (record.expect << 111) | (index << 92) | \
                   (record.check << 91)
            if out is not None:
                word |= (1 << 90) | (out.hit << 89) | (out.tenant << 76) | (out.name << 68) | \
                        (out.fp << 36) | (out.prio << 32) | out.meta
            core_lines.append("%029x" % word)
        check(len(beat_list) < 65536, "beat dictionary overflow")

        ring_lines = []
        for record in sim.ring_records:
            frame = record.frame
            out = record.output
            word = (record.pin << 107) | (frame.valid << 106) | (frame.cmd << 104) | \
                   (frame.addr << 88) | (frame.data << 56) | (record.mark << 52) | \
                   (record.check << 51)
            if out is not None:
                word |= (out.valid << 50) | (out.cmd << 48) | (out.addr << 32) | out.data
            ring_lines.append("%027x" % word)

        beat_lines = []
        for data, tenant, name in beat_list:
            beat_lines.append("%0133x" % ((name << 524) | (tenant << 512) | data))

        check(len(core_lines) <= CORE_DEPTH and len(ring_lines) <= RING_DEPTH
              and len(beat_lines) <= BEAT_DEPTH, "%s: case larger than the testbench holds"
              % self.name)
        info = [self.station, len(core_lines), len(ring_lines), len(beat_lines), self.flags,
                self.step_counts[0], self.step_counts[1], INFO_MAGIC]
        info_lines = ["%08x" % value for value in info]

        header = "// Generated by %s; do not edit.\n" % GENERATOR
        for suffix, lines in (("info", info_lines), ("beats", beat_lines),
                              ("core", core_lines), ("ring", ring_lines)):
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines))
                handle.write("\n")
        return len(core_lines), len(ring_lines), len(beat_lines)

    # -------------------------------------------------------------------------
    # figures seen from the outside, as the testbench measures them
    # -------------------------------------------------------------------------

    def latencies(self):
        latencies = set()
        pending = []
        for cycle, record in enumerate(self.sim.core_records):
            if record.beat.valid and record.expect:
                pending.append(cycle)
            if record.output is not None and record.check:
                check(pending, "result without a header")
                latencies.add(cycle + 1 - pending.pop(0))
        return latencies
