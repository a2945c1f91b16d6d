import os
from collections import deque

from model.arith import (MASK, contribution, interpolate, read_cycles,
                         running_integral, signed32, to_signed,
                         unpack_samples)

ENGINES = 8
FIFO_DEPTH = 24
OUTPUT_DEPTH = 16
CORE_STRETCH = 63
APB_STRETCH = 3
ALL_BUSY = (1 << ENGINES + 1) - 1
POP_BUSY = 1 << ENGINES

CLK_OFFSET_PS = 357
PCLK_OFFSET_PS = 5000
PCLK_PS = 10000

# rst_n is low until this core edge and presetn until this pclk edge
CORE_RELEASE = 8
APB_RELEASE = 4

# cycles from a decision to the first cycle in which its effect is seen
LOADED_AFTER_SEND = 4
FREE_AFTER_TAKE = 3
BUSY_AFTER_TAKE = 3
WORD_AFTER_NEXT_GROUP = 8
CREDIT_AFTER_NEXT_GROUP = WORD_AFTER_NEXT_GROUP + 5
READ_AFTER_POP = 6
RESULT_AFTER_POP = 11
POP_BUSY_AFTER_TAKE = 6
NEXT_AFTER_ACK = 4
POP_NEXT_AFTER_ACK = 1 + 7 + 6
RING = 16

LOAD, FREED, TOOK, POP_TOOK, NEXT, POP_NEXT = range(6)

CTRL = 0x000
STATUS = 0x004
IMG_SIZE = 0x008
ENGINE_BASE = 0x100
ENGINE_STRIDE = 0x20
ROW_START, ROW_STEP, VOX_STEP, WEIGHT, ENABLE = 0x00, 0x04, 0x08, 0x0C, 0x10
FIELD_MASKS = {ROW_START: MASK, ROW_STEP: MASK, VOX_STEP: MASK,
               WEIGHT: 0xFFFF, ENABLE: 1}


class Stimulus:
    def __init__(self):
        self.sino = []
        self.svox = []
        self.mready_low = []
        self.apb = []
        self.resets = []
        self.end_cycle = 0
        self.pt = False
        self.figure = False


class Result:
    def __init__(self):
        self.sino_accept = []
        self.svox_accept = []
        self.mvox = []
        self.apb = []
        self.updates = 0

    @property
    def updates_per_cycle(self):
        if not self.mvox:
            return 0.0
        return self.updates / (self.mvox[-1][0] - self.mvox[0][0] + 1)


class View:
    __slots__ = ('row_start', 'row_step', 'vox_step', 'weight', 'enable',
                 'groups', 'rows')

    def __init__(self, registers, groups, rows):
        (self.row_start, self.row_step, self.vox_step, self.weight,
         self.enable) = registers
        self.groups = groups
        self.rows = rows


class Pass:
    __slots__ = ('row_start', 'row_step', 'vox_step', 'weight', 'groups',
                 'rows', 'integral')

    def __init__(self, view, integral):
        self.row_start = view.row_start
        self.row_step = view.row_step
        self.vox_step = view.vox_step
        self.weight = to_signed(view.weight, 16)
        self.groups = view.groups
        self.rows = view.rows
        self.integral = integral

    def bounds(self, row, group):
        base = self.row_start + row * self.row_step + 4 * group * self.vox_step
        if group == self.groups:
            return (signed32(base),)
        step = self.vox_step
        return (signed32(base), signed32(base + step),
                signed32(base + 2 * step), signed32(base + 3 * step))


class Record:
    __slots__ = ('lanes', 'last', 'updates')

    def __init__(self, lanes, last, updates):
        self.lanes = lanes
        self.last = last
        self.updates = updates


class Engine:
    def __init__(self, index, core):
        self.index = index
        self.column = index % 4
        self.core = core
        self.depth = core.fifo_depth
        self.clear()

    def clear(self):
        self.halves = [None, None]
        self.active = 0
        self.loaded = False
        self.next = None
        self.issue = None
        self.stage1 = None
        self.reserved = 0
        self.fifo = deque()
        self.previous = None

    def load(self, integral):
        assert not self.loaded, 'row written into a loaded half'
        self.halves[self.active ^ 1] = integral
        self.loaded = True

    def pop(self, record):
        assert self.fifo, 'pop of an empty output fifo'
        word = self.fifo.popleft()
        lanes = record.lanes
        for i in range(4):
            lanes[i] += word[i]
        self.reserved -= 1

    def step(self, cycle):
        stage1 = self.stage1
        issue = self.issue
        if stage1 is None:
            free = True
        elif stage1[4] == 1:
            self.complete(cycle, stage1)
            free = True
        else:
            stage1[4] -= 1
            free = False

        if issue is None:
            if free:
                self.stage1 = None
            if self.next is not None:
                self.take(cycle)
            return

        current, row, group = issue
        lookup = group == current.groups
        if free and (lookup or self.reserved < self.depth):
            bounds = current.bounds(row, group)
            self.stage1 = [current, row, group, bounds, read_cycles(bounds)]
            if not lookup:
                self.reserved += 1
                self.issue = (current, row, group + 1)
            elif row + 1 < current.rows:
                self.issue = (current, row + 1, 0)
            else:
                self.issue = None
        elif free:
            self.stage1 = None

    def take(self, cycle):
        view = self.next
        if view.enable:
            if not self.loaded:
                return
            self.active ^= 1
            self.loaded = False
            self.issue = (Pass(view, self.halves[self.active]), 0, 0)
            self.core.later(cycle + FREE_AFTER_TAKE, FREED, self.index)
        self.next = None
        self.core.later(cycle + BUSY_AFTER_TAKE + self.column, TOOK,
                        self.index)

    # the word of a group leaves when the next group of its row completes
    def complete(self, cycle, stage1):
        current, row, group, bounds = stage1[:4]
        integral = current.integral
        values = [interpolate(integral, b) for b in bounds]
        if group:
            edges = self.previous
            edges.append(values[0])
            weight = current.weight
            word = [contribution(edges[i + 1] - edges[i], weight)
                    for i in range(4)]
            self.core.push_ring[cycle % RING].append((self.index, word))
        self.previous = values


class Ingest:
    def __init__(self):
        self.clear()

    def clear(self):
        self.skid = deque()
        self.ready = False
        self.free = [True] * ENGINES
        self.beat = False
        self.word = 0
        self.beat_index = 0
        self.count = 0
        self.target = 0
        self.samples = []
        self.wait = 0
        self.tlast_error = False

    def step(self, cycle, core):
        row_end = self.beat and self.word == 3 and self.beat_index == 63
        take = False
        wait = 0
        skid = self.skid
        if skid and (not self.beat or self.word == 3):
            tdest, tlast, data = skid[0]
            if self.count:
                take = True
            elif self.free[tdest] and not (row_end and self.target == tdest):
                take = True
            else:
                wait = 1 << tdest

        if self.beat:
            if self.word == 3:
                self.beat = False
                if row_end:
                    self.free[self.target] = False
                    core.later(cycle + LOADED_AFTER_SEND, LOAD, self.target,
                               running_integral(self.samples))
            else:
                self.word += 1

        if take:
            skid.popleft()
            if bool(tlast) != (self.count == 63):
                self.tlast_error = True
            if self.count == 0:
                self.target = tdest
                self.samples = []
            self.samples.extend(unpack_samples(data))
            self.beat = True
            self.word = 0
            self.beat_index = self.count
            self.count = (self.count + 1) & 63
        self.wait = wait


class PopController:
    def __init__(self):
        self.clear()

    def clear(self):
        self.skid = deque()
        self.ready = False
        self.credit = [0] * ENGINES
        self.current = None
        self.next = None
        self.count = 0
        self.tlast_error = False
        self.fifo = deque()
        self.out = None
        self.out_count = 0

    def step(self, cycle, core):
        current = self.current
        decision = None
        if current is None:
            if self.next is not None:
                self.current = self.next
                self.next = None
                core.later(cycle + POP_BUSY_AFTER_TAKE, POP_TOOK, 0)
        elif self.skid and self.out_count < OUTPUT_DEPTH:
            mask, total, enabled, updates = current
            credit = self.credit
            for e in enabled:
                if not credit[e]:
                    break
            else:
                tlast, lanes = self.skid.popleft()
                last = self.count == total - 1
                if bool(tlast) != last:
                    self.tlast_error = True
                for e in enabled:
                    credit[e] -= 1
                self.out_count += 1
                decision = (Record(list(lanes), last, updates), mask)
                if last:
                    self.current = None
                    self.count = 0
                else:
                    self.count += 1
        core.pop_ring[cycle % RING] = decision

    def output(self, cycle, ready, result):
        out = self.out
        taken = out is not None and ready
        if taken:
            data = 0
            for i, lane in enumerate(out.lanes):
                data |= (lane & MASK) << 32 * i
            result.mvox.append((cycle, int(out.last), data))
            result.updates += out.updates
        if self.fifo and (out is None or taken):
            self.out = self.fifo.popleft()
            self.out_count -= 1
        elif taken:
            self.out = None


class Core:
    def __init__(self, stim, fifo_depth, result):
        self.fifo_depth = fifo_depth
        self.result = result
        self.engines = [Engine(e, self) for e in range(ENGINES)]
        self.ingest = Ingest()
        self.pop = PopController()

        self.sync1 = self.sync2 = False
        self.count = CORE_STRETCH
        self.root = self.d1 = self.d2 = self.local = True
        self.req_s1 = self.req_sync = False

        self.sino = stim.sino
        self.sino_index = 0
        self.sino_from = stim.sino[0][0] if stim.sino else 0
        self.svox = stim.svox
        self.svox_index = 0
        self.svox_from = stim.svox[0][0] if stim.svox else 0
        self.clear()

    def clear(self):
        for engine in self.engines:
            engine.clear()
        self.ingest.clear()
        self.pop.clear()
        self.ack = False
        self.busy = 0
        self.events = {}
        self.push_ring = [[] for _ in range(RING)]
        self.pop_ring = [None] * RING

    def later(self, cycle, kind, unit, value=None):
        self.events.setdefault(cycle, []).append((kind, unit, value))

    def status(self):
        ingest = self.ingest
        return (ingest.tlast_error << 2 | self.pop.tlast_error << 3
                | bool(ingest.wait) << 4 | ingest.wait << 8)

    def arrive(self, cycle):
        engines = self.engines
        pop = self.pop
        ring = self.push_ring
        for e, word in ring[(cycle - WORD_AFTER_NEXT_GROUP) % RING]:
            fifo = engines[e].fifo
            fifo.append(word)
            assert len(fifo) <= self.fifo_depth, 'output fifo overflow'
        for e, word in ring[(cycle - CREDIT_AFTER_NEXT_GROUP) % RING]:
            pop.credit[e] += 1
        ring[cycle % RING] = []

        pops = self.pop_ring
        for k in range(4):
            entry = pops[(cycle - READ_AFTER_POP - k) % RING]
            if entry:
                record, mask = entry
                if mask >> k & 1:
                    engines[k].pop(record)
                if mask >> (k + 4) & 1:
                    engines[k + 4].pop(record)
        entry = pops[(cycle - RESULT_AFTER_POP) % RING]
        if entry:
            pop.fifo.append(entry[0])
        pops[cycle % RING] = None

        for kind, unit, value in self.events.pop(cycle, ()):
            if kind == LOAD:
                engines[unit].load(value)
            elif kind == FREED:
                self.ingest.free[unit] = True
            elif kind == TOOK:
                self.busy &= ~(1 << unit)
            elif kind == POP_TOOK:
                self.busy &= ~POP_BUSY
            elif kind == NEXT:
                assert engines[unit].next is None, 'next set overwritten'
                engines[unit].next = value
            else:
                assert pop.next is None, 'next pass overwritten'
                pop.next = value

    def configure(self, cycle, apb):
        if self.req_sync and not self.ack and not self.busy:
            self.ack = True
            self.busy = ALL_BUSY
            groups_m1, rows_m1, registers = apb.shadow
            groups, rows = groups_m1 + 1, rows_m1 + 1
            mask = 0
            for e in range(ENGINES):
                view = View(registers[e], groups, rows)
                mask |= view.enable << e
                self.later(cycle + NEXT_AFTER_ACK + e + e % 4, NEXT, e, view)
            enabled = tuple(e for e in range(ENGINES) if mask >> e & 1)
            self.later(cycle + POP_NEXT_AFTER_ACK, POP_NEXT, 0,
                       (mask, groups * rows, enabled, 4 * len(enabled)))
        elif self.ack and not self.req_sync:
            self.ack = False

    def cycle(self, cycle, rst_n, apb, mready):
        result = self.result
        ingest = self.ingest
        pop = self.pop

        sino_beat = None
        if ingest.ready and self.sino_index < len(self.sino) \
                and cycle >= self.sino_from:
            _, tdest, tlast, data = self.sino[self.sino_index]
            sino_beat = (tdest, tlast, data)
            result.sino_accept.append(cycle)
            self.sino_index += 1
            if self.sino_index < len(self.sino):
                self.sino_from = max(self.sino[self.sino_index][0], cycle + 1)
        svox_beat = None
        if pop.ready and self.svox_index < len(self.svox) \
                and cycle >= self.svox_from:
            _, tlast, data = self.svox[self.svox_index]
            svox_beat = (tlast, [(data >> 32 * i) & MASK for i in range(4)])
            result.svox_accept.append(cycle)
            self.svox_index += 1
            if self.svox_index < len(self.svox):
                self.svox_from = max(self.svox[self.svox_index][0], cycle + 1)

        if self.local:
            pop.output(cycle, mready, result)
            self.clear()
        else:
            self.arrive(cycle)
            pop.step(cycle, self)
            pop.output(cycle, mready, result)
            ingest.step(cycle, self)
            for engine in self.engines:
                engine.step(cycle)
            self.configure(cycle, apb)
            if sino_beat:
                ingest.skid.append(sino_beat)
            if svox_beat:
                pop.skid.append(svox_beat)
            ingest.ready = len(ingest.skid) < 2
            pop.ready = len(pop.skid) < 2

        # reset pipeline and request synchronizer
        sync2 = self.sync2
        count = self.count
        self.local, self.d2, self.d1 = self.d2, self.d1, self.root
        self.root = (not sync2) or count != 0 or (self.root and self.req_sync)
        self.count = CORE_STRETCH if not sync2 else max(count - 1, 0)
        self.sync2, self.sync1 = self.sync1, bool(rst_n)
        self.req_sync, self.req_s1 = self.req_s1, apb.req


class Apb:
    def __init__(self, ops, result):
        self.ops = [tuple(op[:4]) for op in ops]
        self.result = result
        self.index = 0
        self.setup = None
        self.free_from = 0

        self.psync1 = self.psync2 = False
        self.pcount = APB_STRETCH
        self.proot = self.plocal = True
        self.ack_s1 = self.ack_sync = False
        self.root_s1 = self.root_sync = False
        self.status_s1 = self.status_s2 = 0
        self.shadow = (0, 0, ((0, 0, 0, 0, 0),) * ENGINES)
        self.clear()

    def clear(self):
        self.groups_m1 = 0
        self.rows_m1 = 0
        self.views = [{field: 0 for field in FIELD_MASKS}
                      for _ in range(ENGINES)]
        self.core_reset = False
        self.req = False
        self.prdata = 0
        self.pslverr = False

    def decode(self, address, write, wdata, pending):
        value = None
        if address == CTRL:
            if write and wdata & 1 and pending:
                return 0, True
            value = 0
        elif address == STATUS:
            value = pending | self.core_reset << 1 | self.status_s2
        elif address == IMG_SIZE:
            value = self.groups_m1 | self.rows_m1 << 16
        elif ENGINE_BASE <= address < ENGINE_BASE + ENGINES * ENGINE_STRIDE:
            engine, field = divmod(address - ENGINE_BASE, ENGINE_STRIDE)
            if field in FIELD_MASKS:
                value = self.views[engine][field]
        if value is None:
            return 0, True
        return (0 if write else value), False

    def write(self, address, wdata):
        if address == CTRL:
            return wdata & 1
        if address == STATUS:
            self.w1c = bool(wdata & 2)
        elif address == IMG_SIZE:
            self.groups_m1 = wdata & 0xFF
            self.rows_m1 = wdata >> 16 & 0x3FF
        else:
            engine, field = divmod(address - ENGINE_BASE, ENGINE_STRIDE)
            self.views[engine][field] = wdata & FIELD_MASKS[field]
        return False

    def edge(self, pclk, presetn, core_ack, core_root, core_status):
        plocal = self.plocal
        pending = self.req or self.ack_sync
        commit = False
        self.w1c = False

        # bus
        # an access is decoded in its setup cycle and again in each reset cycle
        # that holds it, and completes with the last of these
        held = None
        if self.setup is None and self.index < len(self.ops):
            if pclk >= max(self.ops[self.index][0], self.free_from):
                self.setup = pclk
                _, kind, address, wdata = self.ops[self.index]
                held = self.decode(address, kind == 'w', wdata, pending)
        elif self.setup is not None and plocal:
            _, kind, address, wdata = self.ops[self.index]
            held = self.decode(address, kind == 'w', wdata, pending)
        elif self.setup is not None:
            _, kind, address, wdata = self.ops[self.index]
            self.result.apb.append(
                (self.setup, self.prdata, int(self.pslverr)))
            if kind == 'w' and not self.pslverr:
                commit = self.write(address, wdata)
            self.index += 1
            self.setup = None
            self.free_from = pclk + 1

        if commit:
            self.shadow = (self.groups_m1, self.rows_m1, tuple(
                tuple(view[field] for field in
                      (ROW_START, ROW_STEP, VOX_STEP, WEIGHT, ENABLE))
                for view in self.views))

        # request and core reset flag
        if plocal:
            self.clear()
        else:
            if self.root_sync:
                self.req = False
                self.core_reset = True
            else:
                if commit:
                    self.req = True
                elif self.ack_sync:
                    self.req = False
                if self.w1c:
                    self.core_reset = False
        if held is not None:
            self.prdata, self.pslverr = held

        # synchronizers and reset pipeline
        psync2 = self.psync2
        pcount = self.pcount
        self.plocal = self.proot
        self.proot = (not psync2) or pcount != 0 or \
            (self.proot and self.ack_sync)
        self.pcount = APB_STRETCH if not psync2 else max(pcount - 1, 0)
        self.psync2, self.psync1 = self.psync1, bool(presetn)
        self.ack_sync, self.ack_s1 = self.ack_s1, core_ack
        self.root_sync, self.root_s1 = self.root_s1, core_root
        self.status_s2, self.status_s1 = self.status_s1, core_status


def levels(count, release, resets, domain):
    high = bytearray([1]) * count
    high[:release + 1] = bytes(min(release + 1, count))
    for which, edge, length in resets:
        if which == domain:
            low = range(max(edge + 1, 0), min(edge + 1 + length, count))
            high[low.start:low.stop] = bytes(len(low))
    return high


def run(stim, clk_ps=714, fifo_depth=FIFO_DEPTH):
    result = Result()
    cycles = stim.end_cycle
    core = Core(stim, fifo_depth, result)
    apb = Apb(stim.apb, result)

    rst_n = levels(cycles, CORE_RELEASE, stim.resets, 'core')
    last_pclk = (CLK_OFFSET_PS + clk_ps * cycles) // PCLK_PS + 2
    presetn = levels(last_pclk, APB_RELEASE, stim.resets, 'apb')
    mready = bytearray([1]) * cycles
    for start, end in stim.mready_low:
        start, end = max(start, 0), min(end, cycles)
        if end > start:
            mready[start:end] = bytes(end - start)

    pclk = 0
    pclk_time = PCLK_OFFSET_PS
    for cycle in range(cycles):
        time = CLK_OFFSET_PS + clk_ps * cycle
        while pclk_time < time:
            apb.edge(pclk, presetn[pclk], core.ack, core.root, core.status())
            pclk += 1
            pclk_time += PCLK_PS
        # coincident edges sample each other's old values
        if pclk_time == time:
            seen = (core.ack, core.root, core.status())
            core.cycle(cycle, rst_n[cycle], apb, mready[cycle])
            apb.edge(pclk, presetn[pclk], *seen)
            pclk += 1
            pclk_time += PCLK_PS
        else:
            core.cycle(cycle, rst_n[cycle], apb, mready[cycle])
    return result


def _lines(path, rows, widths):
    with open(path, 'w') as out:
        if not rows:
            out.write('0' * sum(widths) + '\n')
        for row in rows:
            out.write(''.join(f'{value:0{width}x}'
                              for value, width in zip(row, widths)) + '\n')


def apb_masks(ops):
    masks = []
    for op in ops:
        if len(op) > 4:
            masks.append(op[4])
        else:
            masks.append(MASK if op[1] == 'r' else 0)
    return masks


def write_case(directory, stim, result):
    os.makedirs(directory, exist_ok=True)

    def path(name):
        return os.path.join(directory, name)

    meta = [len(stim.sino), len(stim.svox), len(stim.mready_low),
            len(result.mvox), len(stim.apb), len(stim.resets), stim.end_cycle,
            result.updates, int(bool(stim.pt)), int(bool(stim.figure))]
    _lines(path('meta.hex'), [(value,) for value in meta + [0] * 6], (8,))

    _lines(path('sino.hex'),
           [(nb, tdest, int(bool(tlast)), data)
            for nb, tdest, tlast, data in stim.sino], (8, 1, 1, 64))
    _lines(path('sino_exp.hex'), [(edge,) for edge in result.sino_accept],
           (8,))
    _lines(path('svox.hex'),
           [(nb, int(bool(tlast)), data) for nb, tlast, data in stim.svox],
           (8, 1, 32))
    _lines(path('svox_exp.hex'), [(edge,) for edge in result.svox_accept],
           (8,))
    _lines(path('mready.hex'), stim.mready_low, (8, 8))
    _lines(path('mvox_exp.hex'), result.mvox, (8, 1, 32))
    _lines(path('apb.hex'),
           [(op[0], int(op[1] == 'r'), op[2], op[3]) for op in stim.apb],
           (8, 1, 3, 8))
    masks = apb_masks(stim.apb)
    _lines(path('apb_exp.hex'),
           [(setup, rdata & mask, mask, slverr)
            for (setup, rdata, slverr), mask in zip(result.apb, masks)],
           (8, 8, 8, 1))
    _lines(path('resets.hex'),
           [(int(domain == 'apb'), edge, length)
            for domain, edge, length in stim.resets], (1, 8, 8))
