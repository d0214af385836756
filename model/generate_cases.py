#!/usr/bin/env python3
# =============================================================================
# generate_cases.py -- testbench stimulus and expected outputs
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fortore_model as fm
from fortore_model import check, Beat, Frame, Rule
from stimulus import Run, Shadow, plan_add, SOLVER, FLAG_THROUGHPUT, FLAG_STEP_RATE, MARK_STEP_A, MARK_STEP_B

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

COMMAND_COUNTERS = (fm.REG_RULE_COUNT, fm.REG_STASH_COUNT, fm.REG_FAILED_ADD_COUNT)


# =============================================================================
# Shared steps
# =============================================================================

def start(run, core_junk=0.25, ring_junk=0.2):
    run.sim.core_junk_rate = core_junk
    run.sim.ring_junk_rate = ring_junk
    run.power_on()
    run.sim.run_core(44)
    check(run.read(fm.REG_ID) == fm.ID_VALUE, "identity register")
    check(run.status() & 0x100 == 0, "core ready during the clear")
    run.wait_core_ready()
    run.idle_ring(3)
    check(run.status() == 0x100, "status after reset")


def region_rules(run, base, size, count):
    """Rules whose both buckets lie in rows base to base+size-1 of each table."""
    rules = []
    for _ in range(count):
        rules.append(run.chosen_rule(base + run.rng.randrange(size), run.rng.randrange(size)))
    return rules


def closed_pair(run, row, fold_value, count, prio=None):
    """Rules that all share A[row] and B[row ^ fold_value]."""
    return [run.chosen_rule(row, fold_value, prio=prio) for _ in range(count)]


def load(run, rules):
    stored = []
    for rule in rules:
        result = run.add(rule)
        if result in (fm.RESULT_ADDED, fm.RESULT_UPDATED):
            stored.append(rule)
    return stored


def stored_rules(core):
    """Every rule held by the core, with its current metadata."""
    found = []
    for table in (fm.TABLE_A, fm.TABLE_B):
        for row in range(fm.DEPTH):
            for rule in core.table[table][row]:
                if rule is not None:
                    found.append(rule)
    found.extend(rule for rule in core.stash if rule is not None)
    return found


def verify_all(run, gap=0):
    """Look every stored rule up, in a fixed order."""
    rules = sorted(stored_rules(run.sim.core), key=fm.identity)
    if rules:
        outputs = run.sweep(rules, None, gap)
        for rule, output in zip(rules, outputs):
            check(output is not None and output.hit and output.prio >= rule.prio,
                  "%s: sweep header for %r gave %r" % (run.name, rule, output))
    return rules


def burst_traffic(run, first, last, rules, miss_rate=0.1, bursts=(1, 5), gaps=(1, 6)):
    """Bursts of back-to-back headers with idle gaps, from core cycle first to last."""
    rng = run.rng
    cycle = first
    previous = None
    while cycle < last:
        for _ in range(rng.randint(*bursts)):
            if cycle >= last:
                break
            if not rules or rng.random() < miss_rate:
                beat = run.miss_beat()
            else:
                rule = rng.choice(rules)
                while len(rules) > 1 and rule == previous:
                    rule = rng.choice(rules)
                previous = rule
                beat = run.header_beat(rule)
            run.sim.schedule_beat(cycle, beat)
            cycle += 1
        cycle += rng.randint(*gaps)
    return cycle


def find_events(run, kind, first, last=None):
    last = run.sim.core_cycle if last is None else last
    found = []
    for cycle in range(first, last):
        for event in run.sim.core_log.get(cycle, ()):
            if event[0] == kind:
                found.append((cycle, event))
    return found


def predict(run, kind, cycles):
    """Core cycle of the next event of a kind, from a copy run with no new input."""
    twin = run.sim.fork()
    first = twin.core_cycle
    twin.run_core(cycles)
    for cycle in range(first, twin.core_cycle):
        for event in twin.core_log.get(cycle, ()):
            if event[0] == kind:
                return cycle, twin
    return None, twin


def next_mirror_ack(run, least):
    """Core edge, not before least, at which the core raises its mirror acknowledge."""
    twin = run.sim.fork()
    while True:
        cycle = twin.core_cycle
        before = twin.core.mirror_ack
        twin.run_core(1)
        if cycle >= least and twin.core.mirror_ack and not before:
            return cycle
        check(cycle < least + 200, "no mirror exchange ahead")


def align_command(run, phase):
    """Pad the ring so that the next COMMAND write lands on a ring cycle = phase mod 5."""
    sim = run.sim
    pad = (phase - (sim.ring_cycle + 3)) % 5
    run.idle_ring(pad)


# =============================================================================
# 1 Sustained workload
# =============================================================================

def run_workload():
    run = Run("workload", 0x3, 101)
    start(run, core_junk=0.0, ring_junk=0.0)

    # Full bucket pairs at rows 0x2A and 0x55 and at every row one bit away, so
    # a fault on any address bit of any bank aliases two full rows.
    rules = []
    for bit in (None, 0, 1, 2, 3, 4, 5, 6, 7):
        flip = 0 if bit is None else 1 << bit
        rules += closed_pair(run, 0x2A ^ flip, 0x7F, 8)
    rules += region_rules(run, 0x80, 16, 100)
    rules += closed_pair(run, 0x90, 0x2C, 10)
    rules += [run.natural_rule() for _ in range(100)]
    base = rules[0]
    rules.append(base._replace(prio=(base.prio + 5) % 16, meta=run.rng.getrandbits(32)))
    stored = load(run, rules)
    check(len(find_events(run, "evict", 0)) > 20, "workload preload has too few walks")
    check(run.sim.core.stash_count() > 0, "workload preload leaves the stash empty")

    # one header per cycle, consecutive hits on different rules
    rng = run.rng
    misses = [run.miss_beat() for _ in range(48)]
    first = run.next_core(4)
    beats = []
    previous = None
    for _ in range(4000):
        if rng.random() < 0.08:
            beats.append(rng.choice(misses))
            continue
        rule = rng.choice(stored)
        while rule == previous:
            rule = rng.choice(stored)
        previous = rule
        beats.append(run.header_beat(rule))
    run.stream(first, beats)
    run.sim.run_core(len(beats) + 12)

    records = run.sim.core_records
    results = [records[first + 7 + i].output for i in range(len(beats))]
    check(all(result is not None for result in results), "gap in the workload results")
    hits = sum(result.hit for result in results)
    check(hits > 3500, "workload hit rate too low")
    run.check_counters(rules=len(run.sim.core.reference), lookups=len(beats), hits=hits,
                       failed=0)
    run.flags = FLAG_THROUGHPUT
    run.finish()
    return run


# =============================================================================
# 2 Multi-beat headers
# =============================================================================

def run_multibeat():
    run = Run("multibeat", 0x1, 202)
    start(run, core_junk=0.5)
    rng = run.rng
    rules = [run.chosen_rule(rng.randrange(256), rng.randrange(256)) for _ in range(24)]
    load(run, rules)

    # complete headers of one to four beats, noise on the tenant and name of early beats
    cycle = run.next_core()
    for _ in range(120):
        rule = rng.choice(rules)
        for beat in run.multi_beat(rule, rng.randint(1, 4)):
            run.sim.schedule_beat(cycle, beat)
            cycle += 1 + (rng.random() < 0.3) * rng.randint(1, 3)
        cycle += rng.randint(0, 2)
    run.sim.run_core(cycle - run.sim.core_cycle + 12)

    # malformed sequences
    cycle = run.next_core()
    for _ in range(60):
        shape = rng.randrange(5)
        rule = rng.choice(rules)
        if shape == 0:
            # end without start: continues from the running state
            beat = run.miss_beat()._replace(start=0)
            run.sim.schedule_beat(cycle, beat)
            cycle += 1
        elif shape == 1:
            # start without end, then a new header restarts the fold
            for beat in run.multi_beat(run.chosen_rule(0, 0), 3)[:2]:
                run.sim.schedule_beat(cycle, beat)
                cycle += 1
            for beat in run.multi_beat(rule, rng.randint(1, 3)):
                run.sim.schedule_beat(cycle, beat)
                cycle += 1
        elif shape == 2:
            # a middle beat without start or end after an end beat
            run.sim.schedule_beat(cycle, run.header_beat(rule))
            cycle += 1
            run.sim.schedule_beat(cycle, run.miss_beat()._replace(start=0, end=0))
            cycle += 1
            run.sim.schedule_beat(cycle, run.miss_beat()._replace(start=0))
            cycle += 1
        elif shape == 3:
            # an end without start built to hit: the continuation is the published fold
            run.sim.schedule_beat(cycle, run.header_beat(rule))
            cycle += 1
            key = (rule.b1 << 32) | rule.fp
            data = SOLVER.solve(key ^ fm.rotl1(key) ^ fm.tenant_name_hash(rule.tenant, rule.name),
                                rng)
            run.sim.schedule_beat(cycle, Beat(1, 0, 1, rule.tenant, rule.name, data))
            cycle += 1
        else:
            # single-beat header after an interrupted one, back to back
            run.sim.schedule_beat(cycle, run.miss_beat()._replace(end=0))
            cycle += 1
            run.sim.schedule_beat(cycle, run.header_beat(rule))
            cycle += 1
        cycle += rng.randint(0, 2)
    run.sim.run_core(cycle - run.sim.core_cycle + 12)

    hits = sum(1 for record in run.sim.core_records if record.output and record.output.hit)
    check(hits >= 180, "multi-beat run hits too few rules")
    verify_all(run)
    run.check_counters(rules=24, failed=0)
    run.finish()
    return run


# =============================================================================
# 3 Add, update, delete and refill
# =============================================================================

def update_under_traffic(run, rule, meta):
    """Update a rule while its header arrives every other cycle."""
    first = run.next_core()
    last = first + 120
    for cycle in range(first, last, 2):
        run.sim.schedule_beat(cycle, run.header_beat(rule))
    updated = rule._replace(meta=meta)
    run.wait_idle()
    run.issue(fm.OP_ADD, updated)
    run.wait_idle()
    run.sim.run_core(max(0, last - run.sim.core_cycle) + 12)
    seen = [record.output.meta for record in run.sim.core_records[first + 7:last + 8]
            if record.output is not None]
    check(rule.meta in seen and meta in seen, "%s: update not seen under traffic" % run.name)
    check(seen == sorted(seen, key=lambda value: value == meta), "metadata went back")
    return updated


def around_edge(run, kind, rule, expected, offsets=(-5, -4, -3)):
    """Headers whose edge t+4 lies at the given offsets from the next edge of a kind.

    An offset of -5 puts t+4 one edge before, -4 on it and -3 one edge after.
    A bank action cannot share its edge with a lookup, so it takes only -5 and -3.
    """
    cycle, _twin = predict(run, kind, 400)
    check(cycle is not None and cycle + min(offsets) >= run.sim.core_cycle,
          "%s: %s too close" % (run.name, kind))
    for offset in offsets:
        run.sim.schedule_beat(cycle + offset, run.header_beat(rule))
    run.wait_idle()
    run.sim.run_core(max(0, cycle + 8 - run.sim.core_cycle))
    kinds = [event[0] for event in run.sim.core_log.get(cycle, ())]
    check(kind in kinds, "%s: %s moved" % (run.name, kind))
    check("lookup" in kinds or -4 not in offsets, "%s: %s did not meet a lookup"
          % (run.name, kind))
    seen = [run.sim.core_records[cycle + offset + 7].output for offset in offsets]
    check([(output.hit, output.meta) for output in seen] == expected,
          "%s: around %s saw %r" % (run.name, kind, seen))


def in_hand_other_bucket(run):
    """A header equal to the in-hand rule but for b1 misses it."""
    twin = run.sim.fork()
    first = twin.core_cycle
    twin.run_core(200)
    evictions = [cycle for cycle in range(first + 8, twin.core_cycle)
                 if any(event[0] == "evict" for event in twin.core_log.get(cycle, ()))]
    check(evictions, "no eviction ahead")
    edge = evictions[0] + 1
    twin = run.sim.fork()
    twin.run_core(edge - twin.core_cycle)
    hand = twin.core.in_hand
    check(hand is not None, "no in-hand rule")
    other = hand._replace(b1=hand.b1 ^ 0x5A)
    check(all(key[:4] != fm.identity(other)[:4] for key in run.sim.core.where),
          "a stored rule has the other bucket")
    run.sim.schedule_beat(edge - 4, run.header_beat(other))
    run.sim.run_core(edge + 5 - run.sim.core_cycle)
    kinds = [event[0] for event in run.sim.core_log.get(edge, ())]
    check("lookup" in kinds, "in-hand rule not met")
    check(not run.sim.core_records[edge + 3].output.hit, "other bucket hit the in-hand rule")


def run_commands():
    run = Run("commands", 0x7, 303)
    start(run)
    rng = run.rng

    # add into empty ways, then look them up
    plain = [run.natural_rule() for _ in range(6)]
    for rule in plain:
        run.add(rule, fm.RESULT_ADDED)
    verify_all(run)

    # update of an existing identity, under traffic
    plain[0] = update_under_traffic(run, plain[0], rng.getrandbits(32))
    plain[1] = plain[1]._replace(meta=rng.getrandbits(32))
    run.add(plain[1], fm.RESULT_UPDATED)

    # same key with another priority is a new rule, the higher one wins
    low = plain[2]
    high = low._replace(prio=(low.prio + 3) % 16, meta=rng.getrandbits(32))
    if high.prio < low.prio:
        low, high = high, low
        run.add(low, fm.RESULT_ADDED)
    else:
        run.add(high, fm.RESULT_ADDED)
    check(run.sweep([low])[0].meta == high.meta, "higher priority did not win")
    run.delete(high, fm.RESULT_DELETED)
    check(run.sweep([low])[0].meta == low.meta, "lower priority not seen after delete")

    # closed pair: eight rules fill A[x] and B[y], two more walk into the stash
    row_x, fold_f = 0x5A, 0x33
    pair = closed_pair(run, row_x, fold_f, 10)
    for rule in pair:
        run.add(rule)
    check(run.sim.core.stash_count() == 2, "stash not used by the pair")
    stash_entries = [rule for rule in run.sim.core.stash if rule is not None]
    verify_all(run)

    # same tenant, name and fingerprint as a stash entry in another bucket: one
    # rule of lower priority, so that a compare without b1 returns the stash
    # entry, and one of equal priority, so that its update would land there
    parked = stash_entries[0]
    lower = parked._replace(b1=0x11, prio=max(parked.prio - 1, 0), meta=rng.getrandbits(32))
    equal = parked._replace(b1=0x12, meta=rng.getrandbits(32))
    run.add(lower, fm.RESULT_ADDED)
    run.add(equal, fm.RESULT_ADDED)
    run.sweep([parked, lower, equal])
    run.add(equal._replace(meta=rng.getrandbits(32)), fm.RESULT_UPDATED)
    check(fm.identity(parked) in run.sim.core.where, "stash entry lost")
    run.sweep([parked, lower, equal])

    # delete a way of A[x]: the parked stash entry refills it
    way_rule = run.sim.core.table[fm.TABLE_A][row_x][2]
    before = run.sim.core_cycle
    run.delete(way_rule, fm.RESULT_DELETED)
    check(find_events(run, "refill", before), "delete did not refill from the stash")
    check(run.sim.core.where[fm.identity(parked)][0] == "way", "refill went elsewhere")
    run.sweep([parked, lower, equal])

    # delete of a stash entry, of an absent identity, of a wrong priority
    second = stash_entries[1]
    before = run.sim.core_cycle
    run.delete(second, fm.RESULT_DELETED)
    check(find_events(run, "stash_delete", before), "stash delete not taken")
    run.delete(second, fm.RESULT_NOT_FOUND)
    run.delete(run.natural_rule(), fm.RESULT_NOT_FOUND)
    run.delete(lower._replace(prio=(lower.prio + 1) % 16), fm.RESULT_NOT_FOUND)

    # refill into table B
    extra = closed_pair(run, row_x, fold_f, 1)[0]
    run.add(extra)
    check(run.sim.core.stash_count() == 1, "walk did not park a rule")
    way_rule = run.sim.core.table[fm.TABLE_B][row_x ^ fold_f][1]
    before = run.sim.core_cycle
    run.delete(way_rule, fm.RESULT_DELETED)
    check(find_events(run, "refill", before), "table B refill not taken")

    # a walk parks its rule in the stash while lookups hit it in hand and in the stash
    walk_rule = closed_pair(run, row_x, fold_f, 1)[0]
    run.wait_idle()
    run.issue(fm.OP_ADD, walk_rule)
    for _ in range(3):
        in_hand_other_bucket(run)
    cycle, twin = predict(run, "walk_stash", 400)
    index = [event for event in twin.core_log[cycle] if event[0] == "walk_stash"][0][1]
    parked = twin.core.stash[index]
    around_edge(run, "walk_stash", parked, [(1, parked.meta)] * 3)

    # metadata update of a stash entry on the edge of a lookup: the lookup at
    # that edge still sees the old metadata
    updated = parked._replace(meta=rng.getrandbits(32))
    run.wait_idle()
    run.issue(fm.OP_ADD, updated)
    around_edge(run, "stash_update", parked,
                [(1, parked.meta), (1, parked.meta), (1, updated.meta)])

    # delete of a stash entry on the edge of a lookup
    run.wait_idle()
    run.issue(fm.OP_DELETE, updated)
    around_edge(run, "stash_delete", updated, [(1, updated.meta), (1, updated.meta), (0, 0)])

    verify_all(run)
    run.check_counters(rules=len(run.sim.core.reference), stash=run.sim.core.stash_count(),
                       failed=0)
    run.finish()
    return run


# =============================================================================
# 4 Table full
# =============================================================================

PRIORITY_LEVELS = 16
SLOT_BLOCK = PRIORITY_LEVELS // 2


def free_ways(core, row, fold_value):
    return (core.table[fm.TABLE_A][row].count(None)
            + core.table[fm.TABLE_B][row ^ fold_value].count(None))


def slot_blocks():
    """Stash slots in blocks of eight, so that two blocks fit the priorities of one key."""
    return [list(range(first, min(first + SLOT_BLOCK, fm.STASH_DEPTH)))
            for first in range(0, fm.STASH_DEPTH, SLOT_BLOCK)]


def ranked(slots, rising, rng):
    """Priorities of one key's slots: rising or falling with the slot, or shuffled."""
    if len(slots) == PRIORITY_LEVELS:
        levels = list(range(PRIORITY_LEVELS))
    else:
        levels = sorted(rng.sample(range(PRIORITY_LEVELS), len(slots)))
    if rising is None:
        rng.shuffle(levels)
    elif not rising:
        levels.reverse()
    return dict(zip(slots, levels))


def winner_rounds(rng):
    """Slot groups of one key each, with their priorities, one list per stash fill.

    Deleting a key from the top makes every pair of its slots meet once in
    the stash winner select, the higher priority winning. Every pair of slot
    blocks therefore shares a key in two fills, with priorities rising with
    the slot in one and falling in the other.
    """
    blocks = slot_blocks()
    if len(blocks) <= 2:
        slots = [slot for block in blocks for slot in block]
        return [[ranked(slots, rising, rng)] for rising in (True, False, None)]
    rounds = []
    for first in range(len(blocks)):
        for second in range(first + 1, len(blocks)):
            rest = [block for index, block in enumerate(blocks) if index not in (first, second)]
            for rising in (True, False):
                groups = [ranked(blocks[first] + blocks[second], rising, rng)]
                for index in range(0, len(rest), 2):
                    groups.append(ranked(sum(rest[index:index + 2], []), None, rng))
                rounds.append(groups)
    return rounds


def stash_of_keys(run, row, fold_value, groups):
    """Fill the stash from one empty bucket pair, one key for each group of slots.

    The pair takes eight rules in its ways, and every further add walks and
    parks one rule. The walks depend only on the pair and the pointer, so the
    adds are planned first, and the rules that end in a slot are then given
    the key and priority of that slot. Each key is then looked up and deleted
    from the top.
    """
    rng = run.rng
    core = run.sim.core
    check(core.stash_count() == 0, "stash not empty")
    check(free_ways(core, row, fold_value) == 2 * fm.WAYS, "bucket pair 0x%02X in use" % row)
    rules = closed_pair(run, row, fold_value, 2 * fm.WAYS + fm.STASH_DEPTH)
    shadow = Shadow(core)
    for rule in rules:
        shadow.add(rule)
    slot_of = {fm.identity(entry): slot for slot, entry in enumerate(shadow.stash)}
    keys = [run.chosen_rule(row, fold_value) for _ in groups]
    owner = {}
    for key, group in zip(keys, groups):
        for slot, prio in group.items():
            owner[slot] = key._replace(prio=prio)
    check(sorted(owner) == list(range(fm.STASH_DEPTH)), "slot groups do not cover the stash")
    labelled = []
    for rule in rules:
        slot = slot_of.get(fm.identity(rule))
        if slot is None:
            labelled.append(rule)
        else:
            labelled.append(owner[slot]._replace(meta=rng.getrandbits(32)))
    load(run, labelled)
    for slot, entry in enumerate(core.stash):
        check(entry is not None and entry[:4] == owner[slot][:4] and entry.prio == owner[slot].prio,
              "stash slot %d not of its key" % slot)

    for key, group in zip(keys, groups):
        for prio in sorted(group.values(), reverse=True):
            rule = next(entry for entry in core.stash
                        if entry is not None and entry[:4] == key[:4] and entry.prio == prio)
            output = run.sweep([key])[0]
            check(output.hit and output.prio == prio and output.meta == rule.meta,
                  "stash lookup at priority %d" % prio)
            run.delete(rule, fm.RESULT_DELETED)
        check(not run.sweep([key])[0].hit, "stash key still hits")


def patterned_pair(run, row, fold_value, count, ones):
    """Rules of one bucket pair sharing a fingerprint whose low 24 bits are all ones or all zeros."""
    rng = run.rng
    low = 0xFFFFFF if ones else 0
    fp = low | ((fold_value ^ fm.fold(low)) << 24)
    check(fm.fold(fp) == fold_value, "fingerprint pattern")
    rules = [Rule(rng.getrandbits(12), rng.getrandbits(8), fp, row, rng.randrange(16),
                  rng.getrandbits(32)) for _ in range(count)]
    check(len(set(rule[:2] for rule in rules)) == count, "patterned rules collide")
    return rules


CLAIM_RUN = 20


def delete_past_claims(run, rule, traffic):
    """Delete a rule in a way while lookups claim the edges after the probe read.

    The probe read takes a free edge and the decision falls two edges later,
    inside a run of claimed edges. A delete in a way must wait for the next
    free edge, while a delete in the stash would end at once, so the STATUS
    polls show where the rule was found.
    """
    rng = run.rng
    run.wait_idle()
    run.issue(fm.OP_DELETE, rule)
    read, _twin = predict(run, "read", 40)
    check(read is not None and read - 3 >= run.sim.core_cycle, "probe read too close")
    for cycle in range(read - 3, read - 3 + CLAIM_RUN):
        run.sim.schedule_beat(cycle, run.header_beat(rng.choice(traffic)))
    word = run.wait_idle()
    check(word >> 4 & 0xF == fm.RESULT_DELETED, "delete between claims")
    run.sim.run_core(max(0, read + CLAIM_RUN + 12 - run.sim.core_cycle))
    refills = find_events(run, "refill", read, read + CLAIM_RUN + 2)
    check(len(refills) == 1 and refills[0][0] == read + CLAIM_RUN + 1,
          "refill not held by the claims")
    return refills[0][1][4]


def refill_every_slot(run, row, fold_value, table, ones):
    """Fill the stash from one empty bucket pair, then delete way 0 of one
    table again and again, so that it refills from every stash entry in turn."""
    core = run.sim.core
    check(core.stash_count() == 0, "stash not empty")
    check(free_ways(core, row, fold_value) == 2 * fm.WAYS, "bucket pair 0x%02X in use" % row)
    rules = patterned_pair(run, row, fold_value, 2 * fm.WAYS + fm.STASH_DEPTH, ones)
    load(run, rules)
    check(core.stash_count() == fm.STASH_DEPTH, "stash not filled")
    freed_row = row if table == fm.TABLE_A else row ^ fold_value
    for index in range(fm.STASH_DEPTH):
        slot = delete_past_claims(run, core.table[table][freed_row][0], rules)
        check(slot == index, "refill from entry %d, expected %d" % (slot, index))


def stash_ladder(run, row, fold_value, parked_count):
    """One key at 8 + parked_count priorities, the highest parked_count of them in the stash.

    A walk does not depend on priority, so the adds are planned first and the
    priorities given afterwards by where each rule comes to rest.
    """
    rng = run.rng
    count = 2 * fm.WAYS + parked_count
    key = run.chosen_rule(row, fold_value)
    rules = [key._replace(prio=prio, meta=rng.getrandbits(32)) for prio in range(count)]
    shadow = Shadow(run.sim.core)
    for rule in rules:
        shadow.add(rule)
    parked = [entry.prio for entry in shadow.stash if entry is not None and entry in rules]
    check(len(parked) == parked_count, "ladder parks %d rules" % len(parked))
    high = iter(range(2 * fm.WAYS, count))
    low = iter(range(2 * fm.WAYS))
    order = {}
    for rule in rules:
        order[rule.prio] = next(high) if rule.prio in parked else next(low)
    rules = [rule._replace(prio=order[rule.prio]) for rule in rules]
    load(run, rules)
    return rules


def command_watching(run, op, rule, offset, expect, tail=12):
    """A command with one mirrored counter read in every ring cycle until
    tail ring cycles after the core is idle, which covers two mirror exchanges."""
    sim = run.sim
    run.wait_idle()
    run.issue(op, rule)
    while sim.ring.pending():
        run.read(offset)
    for _ in range(tail):
        run.read(offset)
    word = run.wait_idle()
    check(word >> 4 & 0xF == expect, "%s: watched command gave %d" % (run.name, word >> 4 & 0xF))


def run_fill():
    run = Run("fill", 0x2, 404)
    start(run)
    run.watch = COMMAND_COUNTERS
    rng = run.rng
    core = run.sim.core
    depth = fm.STASH_DEPTH
    load(run, [run.natural_rule() for _ in range(12)])

    # the stash winner among up to sixteen hits of one key, every pair of
    # slots meeting with either slot ahead
    rows = [0x3B, 0x5C, 0x6D, 0x4E, 0x2F, 0x71, 0x13, 0x35]
    rounds = winner_rounds(rng)
    check(len(rounds) <= len(rows), "too few bucket pairs for the winner rounds")
    for row, groups in zip(rows, rounds):
        stash_of_keys(run, row, 0x24, groups)

    # refills from every stash entry into each table, with every b1 and
    # fingerprint bit at 0 in one round and at 1 in another
    refill_every_slot(run, 0x66, 0x36, fm.TABLE_A, False)
    refill_every_slot(run, 0x99, 0x36, fm.TABLE_A, True)
    refill_every_slot(run, 0x3C, 0x90, fm.TABLE_B, False)
    refill_every_slot(run, 0xC3, 0x90, fm.TABLE_B, True)
    verify_all(run)
    base_rules = len(core.reference)

    # a pair of distinct rules, then one key at several priorities, walked
    # until the stash is full
    row_a, fold_a = 0xA1, 0x0F
    row_b, fold_b = 0x9C, 0x41
    ladder_parked = min(8, depth // 2)
    distinct_parked = depth - ladder_parked
    pair_a = closed_pair(run, row_a, fold_a, 2 * fm.WAYS + distinct_parked)
    load(run, pair_a[:-1])
    command_watching(run, fm.OP_ADD, pair_a[-1], fm.REG_STASH_COUNT, fm.RESULT_ADDED)
    ladder = stash_ladder(run, row_b, fold_b, ladder_parked)
    check(core.stash_count() == depth, "stash not full")
    verify_all(run)
    added = len(pair_a) + len(ladder)
    run.check_counters(rules=base_rules + added, stash=depth, failed=0)

    # with a full stash: updates of a way and of every stash entry, an add with
    # a free way in A and one with a free way only in B are taken
    in_way = core.table[fm.TABLE_A][row_a][3]
    run.add(in_way._replace(meta=rng.getrandbits(32)), fm.RESULT_UPDATED)
    for index in range(depth):
        parked = core.stash[index]
        run.add(parked._replace(meta=rng.getrandbits(32)), fm.RESULT_UPDATED)
    run.add(run.natural_rule(), fm.RESULT_ADDED)
    command_watching(run, fm.OP_ADD, run.chosen_rule(row_a, 0x70), fm.REG_RULE_COUNT,
                     fm.RESULT_ADDED)

    # an add that needs a walk is refused and writes nothing
    refused = run.chosen_rule(row_a, fold_a)
    before = dict(core.where)
    snapshot = sorted(stored_rules(core), key=fm.identity)
    planned = plan_add(core, refused)[0]
    check(planned == fm.RESULT_TABLE_FULL, "refused add not planned as table full")
    command_watching(run, fm.OP_ADD, refused, fm.REG_FAILED_ADD_COUNT, fm.RESULT_TABLE_FULL)
    check(core.where == before, "table changed on a refused add")
    check(sorted(stored_rules(core), key=fm.identity) == snapshot, "metadata changed")
    verify_all(run)
    check(not run.sweep([refused])[0].hit, "refused rule hits")
    run.check_counters(rules=base_rules + added + 2, stash=depth, failed=1)

    # deletes in B[row_a ^ fold_a] refill from the first stash entries in turn
    for index in range(min(8, distinct_parked)):
        begin = run.sim.core_cycle
        run.delete(core.table[fm.TABLE_B][row_a ^ fold_a][index % 4], fm.RESULT_DELETED)
        refills = find_events(run, "refill", begin)
        check(len(refills) == 1 and refills[0][1][4] == index, "refill order")
    verify_all(run)

    # the refused add now walks into a free stash entry
    run.add(refused, fm.RESULT_ADDED)
    run.add(run.chosen_rule(row_a, fold_a), fm.RESULT_ADDED)

    # one key at every ladder priority, the highest in the stash: delete from
    # the top, and each lookup gives the next, first from the stash, then the ways
    key = ladder[0]
    for prio in range(len(ladder) - 1, -1, -1):
        rule = next(rule for rule in ladder if rule.prio == prio)
        place = core.where[fm.identity(rule)]
        check((place[0] == "stash") == (prio >= 2 * fm.WAYS),
              "ladder rule %d in the wrong place" % prio)
        output = run.sweep([key])[0]
        check(output.hit and output.prio == prio and output.meta == core._get(place).meta,
              "ladder lookup at priority %d" % prio)
        run.delete(rule, fm.RESULT_DELETED)
    check(not run.sweep([key])[0].hit, "ladder key still hits")
    verify_all(run)
    run.check_counters(rules=len(core.reference), stash=core.stash_count(), failed=1)
    run.finish()
    return run


# =============================================================================
# 5 Walks under header bursts, in-hand and stash hits at a landing edge
# =============================================================================

def walk_candidate(run, base, size, least, most=63):
    for _ in range(4000):
        rule = run.chosen_rule(base + run.rng.randrange(size), run.rng.randrange(size))
        result, evictions, into_stash = plan_add(run.sim.core, rule)
        if result == fm.RESULT_ADDED and least <= evictions <= most and not into_stash:
            return rule, evictions
    raise fm.ModelError("no walk of %d to %d evictions" % (least, most))


def in_hand_hit(run):
    """A header hits the in-hand rule at t+4 while the next step lands at t+5."""
    twin = run.sim.fork()
    first = twin.core_cycle
    twin.run_core(300)
    landings = []
    for cycle in range(first + 6, twin.core_cycle):
        kinds = [event[0] for event in twin.core_log.get(cycle, ())]
        if "evict" in kinds or "walk_end" in kinds:
            landings.append(cycle)
    hand = None
    for landing in landings:
        twin = run.sim.fork()
        twin.run_core(landing - 1 - twin.core_cycle)
        hand = twin.core.in_hand
        if hand is not None:
            break
    check(hand is not None, "no in-hand rule to hit")
    run.sim.schedule_beat(landing - 5, run.header_beat(hand))
    run.sim.run_core(landing + 3 - run.sim.core_cycle)
    kinds = [event[0] for event in run.sim.core_log.get(landing, ())]
    check("evict" in kinds or "walk_end" in kinds, "%s: step did not land at %d"
          % (run.name, landing))
    output = run.sim.core_records[landing + 2].output
    check(output.hit and output.meta == hand.meta, "in-hand hit lost its fields")


def run_walk_bursts():
    run = Run("walk_bursts", 0xC, 505)
    start(run)
    rng = run.rng
    base, size = 0x80, 16
    load(run, region_rules(run, base, size, 118))
    verify_all(run)

    # walks while bursts of one to five headers arrive
    for _ in range(6):
        rule, _evictions = walk_candidate(run, base, size, 5)
        first = run.next_core(30)
        traffic = sorted(stored_rules(run.sim.core), key=fm.identity)
        end = burst_traffic(run, first, first + 900, traffic, miss_rate=0.05)
        run.add(rule)
        run.sim.run_core(max(0, end - run.sim.core_cycle) + 12)
        verify_all(run)

    # in-hand hit while a step lands, several times in one walk
    rule, _evictions = walk_candidate(run, base, size, 11)
    run.wait_idle()
    run.issue(fm.OP_ADD, rule)
    for _ in range(4):
        in_hand_hit(run)
    run.wait_idle()
    verify_all(run)

    # stash hits one edge before and after a delete's refill and a metadata update
    row_x, fold_f = 0x17, 0x2B
    load(run, closed_pair(run, row_x, fold_f, 10))
    check(run.sim.core.stash_count() >= 2, "no stash entries to refill")
    way_rule = run.sim.core.table[fm.TABLE_A][row_x][1]
    run.wait_idle()
    run.issue(fm.OP_DELETE, way_rule)
    cycle, twin = predict(run, "refill", 200)
    check(cycle is not None, "no refill ahead")
    index = [event for event in twin.core_log[cycle] if event[0] == "refill"][0][4]
    moved = run.sim.core.stash[index]
    around_edge(run, "refill", moved, [(1, moved.meta)] * 2, (-5, -3))

    target = next(rule for rule in run.sim.core.stash if rule is not None)
    updated = target._replace(meta=rng.getrandbits(32))
    run.wait_idle()
    run.issue(fm.OP_ADD, updated)
    around_edge(run, "stash_update", target, [(1, target.meta), (1, updated.meta)], (-5, -3))

    verify_all(run)
    run.check_counters(rules=len(run.sim.core.reference), stash=run.sim.core.stash_count())
    run.finish()
    return run


# =============================================================================
# 6 Insert step rate
# =============================================================================

def timed_walk(run, rule, mark, phase):
    run.wait_idle()
    run.stage(rule)
    align_command(run, phase)
    command_cycle = run.sim.ring_cycle
    run.write(fm.REG_COMMAND, fm.OP_ADD, mark=mark)
    while run.status() & 1:
        pass
    return run.sim.ring_cycle - 1 - command_cycle


def run_step_rate():
    run = Run("step_rate", 0x5, 606)
    start(run, core_junk=0.0)
    base, size = 0xC0, 16
    load(run, region_rules(run, base, size, 120))

    # two walks that end on an empty way, a multiple of eight evictions apart
    first_rule, first_count = walk_candidate(run, base, size, 1, 40)
    second_rule = None
    for _ in range(4000):
        candidate = run.chosen_rule(base + run.rng.randrange(size), run.rng.randrange(size))
        shadow = Shadow(run.sim.core)
        shadow.add(first_rule)
        result, count, into_stash = shadow.add(candidate)
        if result == fm.RESULT_ADDED and not into_stash and count > first_count \
                and (count - first_count) % 8 == 0:
            second_rule, second_count = candidate, count
            break
    check(second_rule is not None, "no second walk found")

    phase = 2
    begin = run.sim.core_cycle
    first_ring = timed_walk(run, first_rule, MARK_STEP_A, phase)
    check(run.walk_events(begin) == (first_count, False), "first timed walk")
    begin = run.sim.core_cycle
    second_ring = timed_walk(run, second_rule, MARK_STEP_B, phase)
    check(run.walk_events(begin) == (second_count, False), "second timed walk")
    step = (second_ring - first_ring) * fm.RING_PERIOD_PS / fm.CORE_PERIOD_PS \
        / (second_count - first_count)
    check(step == 2.0, "step rate from the ring is %r" % step)
    run.step_counts = (first_count, second_count)
    run.flags = FLAG_STEP_RATE

    verify_all(run)
    run.finish()
    return run


# =============================================================================
# 7 Core reset alone
# =============================================================================

def run_core_reset():
    run = Run("core_reset", 0x9, 707)
    start(run)
    run.watch = COMMAND_COUNTERS
    rng = run.rng
    rules = [run.natural_rule() for _ in range(16)]
    load(run, rules)

    # reset in mid-traffic, headers every cycle through reset and clear
    first = run.next_core(4)
    beats = [run.header_beat(rng.choice(rules)) for _ in range(420)]
    run.stream(first, beats)
    fall = first + 60
    run.core_reset_at(fall)
    run.sim.run_core(fall + 32 + 40 - run.sim.core_cycle)
    check(run.status() & 0x100 == 0, "core ready during the clear")

    # a command written during the clear waits for its end
    late = run.natural_rule()
    run.issue(fm.OP_ADD, late)
    check(run.status() & 1, "command not pending during the clear")
    run.wait_idle()
    run.sim.run_core(12)
    outputs = run.sweep(rules[:4] + [late])
    check(outputs[-1].hit and not any(o.hit for o in outputs[:-1]), "table after core reset")
    run.check_counters(rules=1, stash=0, failed=0)

    # reset in mid-walk with two rules in the stash: the request is still held
    # and runs again after the clear, and the stash count reads 0 from the
    # first exchange after the reset
    pair = closed_pair(run, 0x44, 0x19, 11)
    load(run, pair[:10])
    check(run.sim.core.stash_count() == 2, "stash not used before the reset")
    run.wait_idle()
    run.issue(fm.OP_ADD, pair[10])
    cycle, _twin = predict(run, "walk_start", 100)
    run.core_reset_at(cycle + 40)
    run.sim.run_until_ps(fm.core_edge_ps(cycle + 40 + 32))
    for _ in range(16):
        run.read(fm.REG_STASH_COUNT)
    run.wait_idle()
    check(run.status() >> 4 & 0xF == fm.RESULT_ADDED, "walk add not rerun")
    run.sweep(pair)
    run.check_counters(rules=1, stash=0)

    # reset pin falling at each step of a command's handshake; around the fall
    # the last header to be answered and the first to be lost, around the
    # release the header at e2 (ignored) and at e3 (answered)
    for offset in range(25):
        rule = run.natural_rule()
        run.wait_core_ready()
        run.wait_idle()
        run.stage(rule)
        run.write(fm.REG_COMMAND, fm.OP_ADD)
        fall = run.sim.core_cycle + offset
        run.core_reset_at(fall)
        rise = fall + 32
        run.sim.schedule_beat(rise + 1, run.header_beat(rule))
        run.sim.schedule_beat(rise + 2, run.header_beat(rule))
        if fall - 6 >= run.sim.core_cycle:
            run.sim.schedule_beat(fall - 6, run.header_beat(rule))
            run.sim.schedule_beat(fall - 5, run.header_beat(rule))
        run.sim.run_core(rise + 12 - run.sim.core_cycle)
        records = run.sim.core_records
        if fall - 6 >= 0 and records[fall - 6].beat.valid:
            check(records[fall + 1].output is not None, "last header before the reset lost")
            check(records[fall + 2].output is None, "header answered after the reset")
        check(records[rise + 1 + 7].output is None, "early header answered")
        check(records[rise + 2 + 7].output is not None, "first header lost")
        run.wait_idle()
        run.sim.run_core(10)
        run.sweep([rule])
    run.check_counters(stash=0)

    # reset taking effect one to seven edges after the core raises its mirror
    # acknowledge, with RULE_COUNT read in every ring cycle: a ring that
    # copies the snapshot after the reset edge still gets the one taken before
    for delay in range(1, 8):
        run.wait_core_ready()
        run.wait_idle()
        run.add(run.natural_rule(), fm.RESULT_ADDED)
        ack_edge = next_mirror_ack(run, run.sim.core_cycle + 4)
        fall = ack_edge + delay - 2
        run.core_reset_at(fall)
        while run.sim.core_cycle < fall + 32 + 40:
            run.read(fm.REG_RULE_COUNT)
    run.wait_core_ready()
    run.check_counters(rules=0, stash=0)

    # reset again in the middle of the clear that follows a reset
    run.wait_core_ready()
    fall = run.next_core(4)
    run.core_reset_at(fall)
    run.core_reset_at(fall + 32 + 100)
    rule = run.natural_rule()
    run.sim.run_core(60)
    run.issue(fm.OP_ADD, rule)
    run.wait_idle()
    check(find_events(run, "clear_row", fall + 32 + 100)[-1][1][1] == 255, "second clear")
    run.sweep([rule])
    run.check_counters(rules=1, stash=0)
    verify_all(run)
    run.finish()
    return run


# =============================================================================
# 8 Ring reset alone
# =============================================================================

def run_ring_reset():
    run = Run("ring_reset", 0xA, 808)
    start(run)
    run.watch = COMMAND_COUNTERS
    rng = run.rng
    row_x, fold_f = 0x62, 0x0D
    pair = closed_pair(run, row_x, fold_f, 8)
    load(run, pair)
    others = [run.natural_rule() for _ in range(8)]
    load(run, others)

    # free-running walk, ring reset at each ring cycle from the COMMAND write on
    for offset in range(48):
        rule = closed_pair(run, row_x, fold_f, 1)[0]
        run.wait_idle()
        run.stage(rule)
        run.write(fm.REG_COMMAND, fm.OP_ADD)
        fall = run.sim.ring_cycle + offset
        run.ring_reset_at(fall)
        rise = fall + 10

        # STATUS reads through the reset: answered at e1 and e2 of the fall,
        # dropped from e3; at the release the cycle ending at e2 is ignored and
        # the one ending at e3 is accepted
        while run.sim.ring_cycle < rise + 1:
            run.raw(fm.READ_REQUEST, fm.REG_STATUS)
        for edge in (fall, fall + 1):
            check(run.sim.ring_records[edge].output is not None, "frame at e%d dropped"
                  % (edge - fall + 1))
        check(run.sim.ring_records[fall + 2].output is None, "frame answered at e3")
        check(run.raw(fm.WRITE_REQUEST, fm.REG_STAGE_META, 0x0BADF00D) is None,
              "write at e2 answered")
        run.write(fm.REG_COMMAND, fm.OP_DELETE, expect=None)
        check(run.read(fm.REG_STAGE_META) == rule.meta, "write at e2 took effect")
        run.wait_idle()
        if fm.identity(rule) in run.sim.core.where:
            run.delete(rule, fm.RESULT_DELETED)
        check(run.sim.core.stash_count() == 0, "stash not emptied")

    # stalled walk: headers every cycle, ring reset during the stall
    for offset in (2, 5, 9):
        rule = closed_pair(run, row_x, fold_f, 1)[0]
        run.wait_idle()
        run.issue(fm.OP_ADD, rule)
        cycle, _twin = predict(run, "walk_start", 100)
        first = cycle + 6
        beats = [run.header_beat(rng.choice(others)) for _ in range(260)]
        run.stream(first, beats)
        run.sim.run_until_ps(fm.core_edge_ps(first + 20))
        fall = run.sim.ring_cycle + offset
        run.idle_ring(offset)
        run.ring_reset_at(fall)
        run.idle_ring(fall + 12 - run.sim.ring_cycle)
        run.write(fm.REG_COMMAND, fm.OP_DELETE, expect=fm.ACK_PENDING)
        check(run.status() & 1, "busy not held after ring reset")
        word = run.wait_idle()
        check(word >> 4 & 0xF == fm.RESULT_NONE, "result seen from a command before the reset")
        check(fm.identity(rule) in run.sim.core.where, "stalled walk did not finish")
        run.delete(rule, fm.RESULT_DELETED)

    # ring reset while the core clear holds an add request
    for offset in range(-4, 3):
        rule = run.natural_rule()
        run.wait_idle()
        core_fall = run.sim.core_cycle + 8
        run.core_reset_at(core_fall)
        run.sim.run_core(core_fall + 32 + 20 - run.sim.core_cycle)
        run.stage(rule)
        run.write(fm.REG_COMMAND, fm.OP_ADD)
        clear_end = core_fall + 32 + 2 + 255
        end_ring = int((fm.core_edge_ps(clear_end) - fm.RING_FIRST_PS) // fm.RING_PERIOD_PS)
        fall = end_ring - 2 + offset
        run.idle_ring(fall - run.sim.ring_cycle)
        run.ring_reset_at(fall)
        run.idle_ring(14)
        run.wait_idle()
        run.sim.run_core(10)
        zero = Rule(0, 0, 0, 0, 0, 0)
        run.sweep([rule, zero])
        taken = fm.identity(rule) in run.sim.core.where
        run.check_counters(rules=1 if taken else 0)
        if taken:
            run.delete(rule, fm.RESULT_DELETED)
    load(run, others)
    verify_all(run)
    run.finish()
    return run


# =============================================================================
# 9 Both resets together
# =============================================================================

def run_both_resets():
    run = Run("both_resets", 0x6, 909)
    start(run)
    run.watch = COMMAND_COUNTERS
    rng = run.rng
    for skew in (-4, 0, 3):
        rules = [run.natural_rule() for _ in range(10)]
        load(run, rules)
        pair = closed_pair(run, 0x32 + skew, 0x51, 9)
        load(run, pair[:8])
        run.wait_idle()
        run.issue(fm.OP_ADD, pair[8])
        cycle, _twin = predict(run, "walk_start", 100)

        # headers every cycle through both resets, the ring pin skew ring cycles apart
        first = cycle + 4
        core_fall = first + 30
        core_rise = core_fall + 32
        ring_fall = (fm.core_edge_ps(core_fall) - fm.RING_FIRST_PS) // fm.RING_PERIOD_PS \
            + 1 + skew
        ring_rise = ring_fall + 10
        beats = [run.header_beat(rng.choice(rules)) for _ in range(core_rise + 1 - first)]
        run.stream(first, beats)
        run.stream(core_rise + 1, [run.header_beat(rules[0]), run.header_beat(rules[1])])
        run.stream(core_rise + 3, [run.header_beat(rng.choice(rules)) for _ in range(40)])
        run.core_reset_at(core_fall)
        run.ring_reset_at(ring_fall)

        # status reads through the ring reset, then accesses at e2 and e3
        while run.sim.ring_cycle < ring_rise + 1:
            run.raw(fm.READ_REQUEST, fm.REG_STATUS)
        check(run.raw(fm.WRITE_REQUEST, fm.REG_STAGE_KEY, 0x12345678) is None,
              "write at e2 answered")
        check(run.status() & 0xF1 == 0, "status at the ring's first edge")
        run.sim.run_core(max(0, core_rise + 60 - run.sim.core_cycle))
        check(run.sim.core_records[core_rise + 1 + 7].output is None, "header at e2 answered")
        check(run.sim.core_records[core_rise + 2 + 7].output is not None, "header at e3 lost")
        run.check_counters(rules=0, stash=0, lookups=41, hits=0, failed=0)

        # a command in the clear waits and runs after it
        late = run.natural_rule()
        run.issue(fm.OP_ADD, late)
        check(run.status() & 1, "command not pending in the clear")
        run.wait_idle()
        run.sweep([late] + rules[:3])
        run.check_counters(rules=1, lookups=45, hits=1)
        run.delete(late, fm.RESULT_DELETED)
    run.finish()
    return run


# =============================================================================
# 10 Ring registers
# =============================================================================

def run_ring_registers(revision="A0"):
    b0 = revision == "B0"
    run = Run("b0_ring_registers" if b0 else "ring_registers", 0xF, 1010, policy_bit=b0)
    start(run, ring_junk=0.5)
    rng = run.rng

    # staging read-back, identity, control, command reads 0
    for offset in (fm.REG_STAGE_KEY, fm.REG_STAGE_FP, fm.REG_STAGE_META):
        for value in (0xFFFFFFFF, 0x00000000, rng.getrandbits(32)):
            run.write(offset, value)
            check(run.read(offset) == value, "staging read-back")
    run.write(fm.REG_CONTROL, 1)
    check(run.read(fm.REG_CONTROL) == (1 if b0 else 0), "control read-back")
    for offset in range(0, 0x40, 4):
        run.read(offset)
    for offset in (0x001, 0x002, 0x003, 0x006, 0x019, 0x030, 0x100, 0x7FC, 0xFFC, 0xFFF):
        check(run.read(offset) == 0, "unmapped read")
        run.write(offset, rng.getrandbits(32), fm.ACK_UNMAPPED)
    for offset in (fm.REG_ID, fm.REG_STATUS) + fm.COUNTER_REGS:
        run.write(offset, rng.getrandbits(32), fm.ACK_UNMAPPED)
    run.write(fm.REG_COMMAND, 0, fm.ACK_BAD_OP)
    check(run.status() == 0x100, "bad op changed the status")

    # frames for other stations and responses pass unchanged, idle frames give zeros
    for _ in range(80):
        kind = rng.randrange(4)
        station = rng.randrange(16)
        if kind < 2 and station == run.station:
            station ^= 1 << rng.randrange(4)
        frame = Frame(1, kind, (station << 12) | rng.getrandbits(12), rng.getrandbits(32))
        out = run.transact(frame)
        check(out == frame, "passing frame changed")
        run.idle_ring(rng.randrange(3))

    # a short add: STATUS right after COMMAND reads busy with result none
    rules = [run.natural_rule() for _ in range(6)]
    for rule in rules:
        run.wait_idle()
        run.stage(rule)
        run.write(fm.REG_COMMAND, fm.OP_ADD)
        check(run.status() & 0xF1 == 1, "status after command write")
        run.write(fm.REG_STAGE_FP, 0, fm.ACK_PENDING)
        run.write(fm.REG_COMMAND, 0, fm.ACK_PENDING)
        run.wait_idle()
    check(run.status() >> 4 & 0xF == fm.RESULT_ADDED, "result code")

    # stalled walk: every refusable write in every ring cycle, refused and without effect
    row_x, fold_f = 0x7E, 0x66
    pair = closed_pair(run, row_x, fold_f, 9)
    load(run, pair[:8])
    walker = pair[8]
    run.wait_idle()
    run.stage(walker)
    traffic_start = run.next_core(2)
    beats = [run.header_beat(rng.choice(rules)) for _ in range(300)]
    run.stream(traffic_start, beats)
    run.write(fm.REG_COMMAND, fm.OP_ADD)
    targets = (fm.REG_STAGE_KEY, fm.REG_STAGE_FP, fm.REG_STAGE_META, fm.REG_CONTROL,
               fm.REG_COMMAND)
    index = 0
    while run.sim.core_cycle < traffic_start + 280:
        offset = targets[index % len(targets)]
        value = fm.OP_DELETE if offset == fm.REG_COMMAND else rng.getrandbits(32)
        run.write(offset, value, fm.ACK_PENDING)
        index += 1
    check(run.read(fm.REG_STAGE_META) == walker.meta, "staging changed while pending")
    run.wait_idle()
    output = run.sweep([walker])[0]
    check(output.hit and output.meta == walker.meta, "walk lost its words")

    # read every register once more, and the counters
    for offset in range(0, 0x30, 4):
        run.read(offset)
    run.check_counters(rules=15, stash=1, failed=0)
    run.finish()
    return run


# =============================================================================
# 11 Clear command under traffic
# =============================================================================

def run_clear():
    run = Run("clear", 0x4, 1111)
    start(run)
    rng = run.rng
    rules = [run.natural_rule() for _ in range(40)]
    pair = closed_pair(run, 0x0C, 0x5E, 10)
    load(run, rules + pair)
    check(run.sim.core.stash_count() == 2, "no stash entries before the clear")
    stored = sorted(stored_rules(run.sim.core), key=fm.identity)

    # headers every cycle before, during and after the clear
    first = run.next_core(4)
    beats = [run.header_beat(rng.choice(stored)) for _ in range(420)]
    run.stream(first, beats)
    run.sim.run_core(120)
    run.write(fm.REG_COMMAND, fm.OP_CLEAR)
    run.write(fm.REG_COMMAND, fm.OP_ADD, fm.ACK_PENDING)
    run.wait_idle()
    check(run.status() >> 4 & 0xF == fm.RESULT_CLEARED, "clear result")
    run.sim.run_core(max(0, first + len(beats) + 12 - run.sim.core_cycle))
    takes = find_events(run, "take", first)
    check(takes, "clear not taken")
    clear_edge = takes[0][0]
    hits = [record.output.hit for record in run.sim.core_records[first + 7:first + 7 + len(beats)]]
    inside = [hits[cycle - first] for cycle in range(clear_edge + 1 - 4, clear_edge + 257 - 4)]
    check(not any(inside), "hit during the clear")
    check(all(hits[:clear_edge - 3 - first]), "miss before the clear")
    lookups = len(beats)
    hit_count = sum(hits)
    run.check_counters(rules=0, stash=0, lookups=lookups, hits=hit_count, failed=0)

    # rules added again after the clear
    load(run, rules[:10])
    hit_count += sum(output.hit for output in run.sweep(rules[:10] + stored[:5]))
    run.check_counters(rules=10, stash=0, lookups=lookups + 15, hits=hit_count)
    run.command(fm.OP_CLEAR, expect=fm.RESULT_CLEARED)
    check(not any(output.hit for output in run.sweep(rules[:3])), "hit after clear")
    run.check_counters(rules=0, lookups=lookups + 18, hits=hit_count)
    run.finish()
    return run


# =============================================================================
# 12 Random mix
# =============================================================================

def run_random():
    run = Run("random", 0x0, 1212)
    start(run, core_junk=0.3, ring_junk=0.3)
    run.watch = COMMAND_COUNTERS
    rng = run.rng
    base, size = 0xE0, 16
    known = []
    traffic_end = run.next_core()
    for _step in range(160):
        stored = sorted(stored_rules(run.sim.core), key=fm.identity)
        if traffic_end < run.sim.core_cycle + 2 and rng.random() < 0.7:
            first = run.next_core(rng.randint(2, 20))
            traffic_end = burst_traffic(run, first, first + rng.randint(20, 300), stored,
                                        miss_rate=0.2, bursts=(1, 6), gaps=(0, 8))
        action = rng.random()
        if action < 0.45 or len(known) < 8:
            if rng.random() < 0.5:
                rule = run.chosen_rule(base + rng.randrange(size), rng.randrange(size))
            else:
                rule = run.natural_rule()
            if plan_add(run.sim.core, rule)[0] == fm.RESULT_ADDED:
                known.append(rule)
            run.add(rule)
        elif action < 0.62:
            rule = rng.choice(known)
            result = run.delete(rule)
            if result == fm.RESULT_DELETED:
                known.remove(rule)
        elif action < 0.72:
            rule = rng.choice(stored) if stored else rng.choice(known)
            run.add(rule._replace(meta=rng.getrandbits(32)))
        elif action < 0.80:
            run.delete(run.natural_rule(), fm.RESULT_NOT_FOUND)
        elif action < 0.88:
            offset = rng.choice((fm.REG_STAGE_KEY, fm.REG_STAGE_FP, fm.REG_STAGE_META))
            value = rng.getrandbits(32)
            run.wait_idle()
            run.write(offset, value)
            run.read(offset)
        elif action < 0.96:
            run.sim.run_core(max(0, traffic_end - run.sim.core_cycle) + 10)
            run.counters()
        else:
            for beat in run.multi_beat(rng.choice(stored) if stored else run.natural_rule(),
                                       rng.randint(2, 4)):
                cycle = max(traffic_end, run.next_core())
                run.sim.schedule_beat(cycle, beat)
                traffic_end = cycle + 1
    run.sim.run_core(max(0, traffic_end - run.sim.core_cycle) + 10)
    verify_all(run)
    run.counters()
    run.finish()
    return run


# =============================================================================
# 13 B0 victim policy
# =============================================================================

RIG_FOLDS = (0x01, 0x02, 0x03, 0x04, 0x05)
RIG_PRIORITY = 15
STALL_CYCLES = 300


def victim_rig(run, row, priorities, policy):
    """Full bucket A[row] in which only the expected victim has a free way to go to.

    Way w holds a rule of the given priority whose other bucket is
    B[row ^ RIG_FOLDS[w]]. The victim's other bucket stays empty, and those
    of the other ways and of the walker are filled with rules of A[row]. The
    walker's add then ends after one eviction, while any other first victim
    leads back into A[row] and takes three or more.
    """
    core = run.sim.core
    check(core.table[fm.TABLE_A][row].count(None) == fm.WAYS
          and all(core.table[fm.TABLE_B][row ^ fold].count(None) == fm.WAYS for fold in RIG_FOLDS),
          "%s: rows of rig 0x%02X in use" % (run.name, row))
    bucket = [run.chosen_rule(row, RIG_FOLDS[way], prio) for way, prio in enumerate(priorities)]
    load(run, bucket)
    check(core.table[fm.TABLE_A][row] == bucket, "%s: rig bucket out of order" % run.name)

    # every way but the victim leads to a full bucket
    victim = fm.victim_way(bucket, core.rr, policy)
    blockers = []
    for index, fold in enumerate(RIG_FOLDS):
        if index != victim:
            blockers += closed_pair(run, row, fold, fm.WAYS, RIG_PRIORITY)
    load(run, blockers)
    walker = run.chosen_rule(row, RIG_FOLDS[fm.WAYS], RIG_PRIORITY)

    # one eviction, and three or more under the other policy where its victim differs
    plan = plan_add(core, walker, policy)
    check(plan == (fm.RESULT_ADDED, 1, False), "%s: rig 0x%02X plans %r" % (run.name, row, plan))
    if fm.victim_way(bucket, core.rr, 1 - policy) != victim:
        other = plan_add(core, walker, 1 - policy)
        check(other[1] >= 3, "%s: rig 0x%02X does not tell the policies apart" % (run.name, row))
    return bucket + blockers, walker, victim


def check_victim(run, begin, row, victim):
    evictions = find_events(run, "evict", begin)
    check(len(evictions) == 1 and evictions[0][1][1:4] == (fm.TABLE_A, row, victim),
          "%s: rig 0x%02X evicted %r, expected way %d" % (run.name, row, evictions, victim))


def victim_case(run, row, priorities, policy, write_control=True):
    """Walker add on a rig, under CONTROL as written here or as left by a reset."""
    if write_control:
        run.write(fm.REG_CONTROL, policy)
    check(run.read(fm.REG_CONTROL) == policy, "%s: CONTROL before rig 0x%02X" % (run.name, row))
    rules, walker, victim = victim_rig(run, row, priorities, policy)
    begin = run.sim.core_cycle
    run.add(walker, fm.RESULT_ADDED)
    check_victim(run, begin, row, victim)
    outputs = run.sweep(rules + [walker])
    check(all(output.hit for output in outputs), "%s: rig 0x%02X lost a rule" % (run.name, row))
    run.check_counters(rules=len(run.sim.core.reference), stash=0, failed=0)


def stalled_victim_case(run, row, priorities, policy, ring_reset=False):
    """Walker add held before its first eviction by a header in every cycle.

    CONTROL is written to the other value in every third ring cycle of the
    stall and must be refused. A ring reset in the stall clears CONTROL but
    not the copy that the walk was taken with.
    """
    sim = run.sim
    rng = run.rng
    run.write(fm.REG_CONTROL, policy)
    rules, walker, victim = victim_rig(run, row, priorities, policy)
    run.wait_idle()
    run.issue(fm.OP_ADD, walker)
    begin = sim.core_cycle
    start_edge, _twin = predict(run, "walk_start", 100)
    check(start_edge is not None and start_edge - 3 > sim.core_cycle,
          "%s: walk start of rig 0x%02X too close" % (run.name, row))

    # headers claim every edge from the walk's first eviction on
    first = start_edge - 3
    run.stream(first, [run.header_beat(rng.choice(rules)) for _ in range(STALL_CYCLES)])
    reset_cycle = None
    expected = policy
    while sim.core_cycle < first + STALL_CYCLES - 16:
        if ring_reset and reset_cycle is None and sim.core_cycle > first + 60:
            reset_cycle = sim.ring_cycle + 2
            run.ring_reset_at(reset_cycle)
            run.idle_ring(14)
            expected = 0
        check(run.status() & 1, "%s: stalled walk not busy" % run.name)
        check(run.read(fm.REG_CONTROL) == expected, "%s: CONTROL changed in the stall" % run.name)
        run.write(fm.REG_CONTROL, 1 - expected, fm.ACK_PENDING)
    check(not find_events(run, "evict", begin), "%s: walk moved in the stall" % run.name)
    word = run.wait_idle()
    result = fm.RESULT_NONE if ring_reset else fm.RESULT_ADDED
    check(word >> 4 & 0xF == result, "%s: stalled walk result %d" % (run.name, word >> 4 & 0xF))
    check(run.read(fm.REG_CONTROL) == expected, "%s: CONTROL after the stall" % run.name)
    check_victim(run, begin, row, victim)
    outputs = run.sweep(rules + [walker])
    check(all(output.hit for output in outputs), "%s: rig 0x%02X lost a rule" % (run.name, row))
    run.check_counters(rules=len(sim.core.reference), stash=0, failed=0)


def run_b0_policy():
    run = Run("b0_policy", 0xB, 1313, policy_bit=True)
    start(run)
    core = run.sim.core
    check(run.read(fm.REG_CONTROL) == 0, "CONTROL after power-on")

    # one victim rig for each pointer position: a single lowest way away from
    # the pointer, the review case S6, all four equal, ties on the pointer's way
    for row, rr, priorities in ((0x10, 0, (6, 1, 8, 12)),
                                (0x20, 1, (3, 7, 3, 9)),
                                (0x30, 2, (5, 5, 5, 5)),
                                (0x40, 3, (2, 9, 6, 2)),
                                (0x50, 0, (4, 8, 11, 4))):
        check(core.rr == rr, "pointer at %d before rig 0x%02X" % (core.rr, row))
        victim_case(run, row, priorities, 1)

    # CONTROL writes refused during a stalled walk, which keeps the policy it
    # was taken with, also through a ring reset
    stalled_victim_case(run, 0x60, (7, 12, 2, 9), 0)
    stalled_victim_case(run, 0x70, (8, 3, 12, 10), 1)
    stalled_victim_case(run, 0x80, (4, 9, 11, 13), 1, ring_reset=True)

    # after the ring reset CONTROL reads 0 and the next add runs under A0
    victim_case(run, 0x90, (14, 2, 9, 6), 0, write_control=False)

    # a core reset alone leaves CONTROL set and zeroes the pointer
    run.write(fm.REG_CONTROL, 1)
    run.core_reset_at(run.next_core(4))
    run.sim.run_core(40)
    run.wait_core_ready()
    check(core.rr == 0, "pointer after the core reset")
    victim_case(run, 0xA0, (9, 12, 10, 4), 1, write_control=False)

    # both resets together clear CONTROL
    run.write(fm.REG_CONTROL, 1)
    fall = run.next_core(4)
    run.core_reset_at(fall)
    run.ring_reset_at(int((fm.core_edge_ps(fall) - fm.RING_FIRST_PS) // fm.RING_PERIOD_PS) + 1)
    run.sim.run_core(40)
    run.wait_core_ready()
    check(core.rr == 0, "pointer after both resets")
    victim_case(run, 0xB0, (13, 5, 2, 8), 0, write_control=False)
    verify_all(run)

    # sustained fill on an empty table
    run.watch = COMMAND_COUNTERS
    run.command(fm.OP_CLEAR, expect=fm.RESULT_CLEARED)
    sustained_fill(run)
    run.finish()
    return run


def sustained_fill(run):
    """Random priorities into a 16-row region with the policy set, up to the
    fourth refusal, then every rule looked up, deleted and looked up again."""
    rng = run.rng
    core = run.sim.core
    check(not core.where, "table not empty before the fill")
    run.write(fm.REG_CONTROL, 1)
    base, size = 0x40, 16
    added = []
    refused = []
    traffic_end = 0
    while len(refused) < 4:
        check(len(added) + len(refused) < 400, "region never filled")
        if added and traffic_end < run.sim.core_cycle and rng.random() < 0.3:
            first = run.next_core(rng.randint(2, 12))
            traffic_end = burst_traffic(run, first, first + rng.randint(40, 200), added,
                                        miss_rate=0.05)
        rule = run.chosen_rule(base + rng.randrange(size), rng.randrange(size))
        if run.add(rule) == fm.RESULT_TABLE_FULL:
            refused.append(rule)
        else:
            added.append(rule)
    run.sim.run_core(max(0, traffic_end - run.sim.core_cycle) + 10)
    check(set(core.where) == set(fm.identity(rule) for rule in added),
          "stored rules differ from those added")
    check(core.stash_count() == fm.STASH_DEPTH, "stash not full at the refusal")
    failed = core.failed_count

    # every rule once, refused rules not at all
    outputs = run.sweep(added + refused)
    for rule, output in zip(added + refused, outputs):
        wanted = (1, rule.prio, rule.meta) if rule in added else (0, 0, 0)
        check((output.hit, output.prio, output.meta) == wanted, "fill lookup of %r" % (rule,))
    run.check_counters(rules=len(added), stash=fm.STASH_DEPTH, failed=failed)

    # deletes that differ from a stash entry in one bit of b1 or of the
    # priority find nothing, whichever slot the entry is in
    for slot, entry in enumerate(list(core.stash)):
        for probe in (entry._replace(b1=entry.b1 ^ (1 << slot % 8)),
                      entry._replace(prio=entry.prio ^ (1 << slot % 4))):
            check(fm.identity(probe) not in core.where, "probe identity stored")
            run.delete(probe, fm.RESULT_NOT_FOUND)

    # rules outside the region take the rule count past 256
    while len(core.reference) < 265:
        row = 0x80 + rng.randrange(0x80)
        other = run.chosen_rule(row, rng.randrange(256))
        if 0x40 <= fm.alternate(other) < 0x50:
            continue
        if run.add(other) == fm.RESULT_TABLE_FULL:
            refused.append(other)
        else:
            added.append(other)
    failed = core.failed_count

    # each rule deleted, then missed: a second copy anywhere would still hit
    order = list(added)
    rng.shuffle(order)
    for count, rule in enumerate(order):
        run.delete(rule, fm.RESULT_DELETED)
        check(not run.sweep([rule])[0].hit, "deleted rule still hits")
        if count % 16 == 15:
            verify_all(run)
    run.check_counters(rules=0, stash=0, failed=failed)


def run_b0_ring_registers():
    return run_ring_registers("B0")


# =============================================================================
# Main
# =============================================================================

RUNS = (
    run_workload,
    run_multibeat,
    run_commands,
    run_fill,
    run_walk_bursts,
    run_step_rate,
    run_core_reset,
    run_ring_reset,
    run_both_resets,
    run_ring_registers,
    run_clear,
    run_random,
    run_b0_policy,
    run_b0_ring_registers,
)


def main():
    os.makedirs(CASES, exist_ok=True)
    only = set(sys.argv[1:])
    for builder in RUNS:
        name = builder.__name__[4:]
        if only and name not in only:
            continue
        run = builder()
        latencies = run.latencies()
        check(latencies == {8}, "%s: latency %r" % (run.name, latencies))
        core_count, ring_count, beat_count = run.write_files(CASES)
        print("%-17s core %6d  ring %5d  beats %5d  plusargs +test=%s"
              % (run.name, core_count, ring_count, beat_count, run.name))


if __name__ == "__main__":
    main()
