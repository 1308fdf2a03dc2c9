import random
from collections import deque

from lrf_model import (
    BEATS, BONDS, CTRL_BONDS, DOWN, GROUPS, QUEUE_DEPTH, TRAIN_CYCLES,
    beats_flit, crc8, ctrl_lane_bonds, decode, flit_beats, lane_bonds,
    pick_lanes, place_lanes, schedule, skew_limit, train_pattern,
)

TX_DOWN, TX_TRAIN, TX_RUN = "down", "train", "run"
RX_DISABLED, RX_WAIT_DOWN, RX_WAIT_MARK, RX_RUN = "disabled", "wait down", "wait marker", "run"

DATA_ONES = (1 << BONDS) - 1
CTRL_ONES = (1 << CTRL_BONDS) - 1
HISTORY = 64
DOWN_CYCLES = 16


class Stop:

    def __init__(self, offer, seed):
        self.offer = offer
        self.credits = 0
        self.next_id = 0
        self.random = random.Random(seed)
        self.sent = {}

    def drive(self, cycle, ready):
        if not ready:
            return []
        flits = []
        for _ in range(min(self.offer(cycle), 2, self.credits)):
            data = self.random.getrandbits(64)
            self.sent[self.next_id] = (data, cycle)
            flits.append((self.next_id, data))
            self.next_id += 1
        return flits

    def update(self, ready, credit, sent):
        self.credits = self.credits - sent + credit if ready else 0


class TransmitGroup:

    def __init__(self):
        self.buffer = deque()
        self.beat = 0


class ReceiveGroup:

    def __init__(self):
        self.bond = DATA_ONES
        self.previous_data = 0
        self.previous_fv = 1
        self.data_history = deque([0] * HISTORY, maxlen=HISTORY)
        self.fv_history = deque([0] * HISTORY, maxlen=HISTORY)
        self.restart()

    def restart(self):
        self.state = "search"
        self.down_seen = False
        self.arm_count = 0
        self.data_mark = None
        self.fv_mark = None
        self.mark = None
        self.data_delay = 0
        self.fv_delay = 0
        self.checksum = 0
        self.collect = None
        self.deser = None
        self.fifo = deque()


class Link:
    """One direction, from the transmit tile of one die over the bonds to the receive tile of the other.

    ``skew`` delays each data group's bonds and ``ctrl_skew`` the control
    group's, in whole cycles. ``search_rule`` is ``"armed"`` for the
    specification's rule (a group searches for its frame-valid marker only
    after its own frame-valid lane has shown the link-down and for its data
    marker from L cycles later, and a link-down after any group has found its
    marker returns the receiver to wait down), or ``"entry"`` for a search
    that runs from entering wait marker, with a later link-down only flushing.
    """

    def __init__(self, tx_map=0, rx_map=None, depth=3, skew=None, ctrl_skew=0,
                 offer=None, seed=1, check_limit=True, duplicate_rule=True,
                 search_rule="armed", down_cycles=DOWN_CYCLES):
        self.depth = depth
        self.limit = skew_limit(depth) if check_limit else HISTORY - 1
        self.arm_delay = skew_limit(depth)
        self.skew = list(skew or [0] * GROUPS)
        self.ctrl_skew = ctrl_skew
        self.duplicate_rule = duplicate_rule
        self.search_rule = search_rule
        self.down_cycles = down_cycles
        self.noise = random.Random(seed + 7)
        self.stop = Stop(offer or (lambda cycle: 2), seed)
        self.cycle = 0

        # transmit tile
        self.tx_map = tx_map
        self.tx_modes = decode(tx_map)
        self.tx_table = schedule(self.tx_modes)
        self.tx_checksum = crc8(tx_map)
        self.tx_lanes = [lane_bonds(tx_map, g, self.tx_modes) for g in range(GROUPS)]
        self.tx_ctrl_lanes = ctrl_lane_bonds(tx_map, self.tx_modes)
        self.tx_used = [self._used(*self.tx_lanes[g]) for g in range(GROUPS)]
        self.tx_ctrl_used = self._used(self.tx_ctrl_lanes, None)
        self.tx_enable = False
        self.tx_state = TX_DOWN
        self.down_count = 0
        self.train_count = 0
        self.input_register = []
        self.queue = deque()
        self.owed = 0
        self.ready = 0
        self.credit = 0
        self.pointer = 0
        self.tx_groups = [TransmitGroup() for _ in range(GROUPS)]
        self.bond_data = [DATA_ONES] * GROUPS
        self.bond_ctrl = CTRL_ONES
        self.history_data = []
        self.history_ctrl = []

        # strip spine
        self.spine_flits = []
        self.spine_ready = 0
        self.spine_credit = 0
        self.spine_output = []

        # receive tile
        self.rx_map = tx_map if rx_map is None else rx_map
        self.rx_modes = decode(self.rx_map)
        self.rx_table = schedule(self.rx_modes)
        self.rx_checksum = crc8(self.rx_map)
        self.rx_lanes = [lane_bonds(self.rx_map, g, self.rx_modes) for g in range(GROUPS)]
        self.rx_ctrl_lanes = ctrl_lane_bonds(self.rx_map, self.rx_modes)
        self.rx_active = [g for g in range(GROUPS) if self.rx_modes.mode[g] != DOWN]
        self.rx_enable = False
        self.rx_state = RX_DISABLED
        self.rx_groups = [ReceiveGroup() for _ in range(GROUPS)]
        self.rx_ctrl_bond = CTRL_ONES
        self.first_mark = None
        self.merge_pointer = 0
        self.output = []

        # observations
        self.delivered = []
        self.events = []
        self.peak = [0] * GROUPS
        self.peak_queue = 0
        self.first_beat = {}
        self.last_beat = {}
        self.bond_log = None
        self.run_cycle = None

    @staticmethod
    def _used(bonds, fv_bond):
        used = place_lanes((1 << len(bonds)) - 1, bonds)
        if fv_bond is not None:
            used |= 1 << fv_bond
        return used

    # transmit tile

    def _tx_bonds(self):
        if self.tx_state == TX_DOWN:
            return [DATA_ONES] * GROUPS, CTRL_ONES
        data = []
        fv = [0] * GROUPS
        for g in range(GROUPS):
            mode = self.tx_modes.mode[g]
            noise = self.noise.getrandbits(BONDS)
            if mode == DOWN:
                data.append(noise)
                continue
            bonds, fv_bond = self.tx_lanes[g]
            if self.tx_state == TX_TRAIN:
                ones, bit = train_pattern(self.train_count, self.tx_checksum)
                lanes = (1 << len(bonds)) - 1 if ones else 0
            else:
                group = self.tx_groups[g]
                lanes, bit = 0, 0
                if group.buffer:
                    flit_id, flit = group.buffer[0]
                    lanes = flit_beats(flit, mode)[group.beat]
                    bit = 1 if group.beat == 0 else 0
                    if group.beat == 0:
                        self.first_beat[flit_id] = self.cycle + 1
                    if group.beat == BEATS[mode] - 1:
                        self.last_beat[flit_id] = self.cycle + 1
            word = place_lanes(lanes, bonds)
            if fv_bond is not None:
                word |= bit << fv_bond
            fv[g] = bit
            data.append(word | (noise & ~self.tx_used[g] & DATA_ONES))
        ctrl_lanes = 0
        for lane in range(len(self.tx_ctrl_lanes)):
            ctrl_lanes |= fv[lane] << lane
        noise = self.noise.getrandbits(CTRL_BONDS)
        ctrl = place_lanes(ctrl_lanes, self.tx_ctrl_lanes) | (noise & ~self.tx_ctrl_used & CTRL_ONES)
        return data, ctrl

    def _deal(self, candidates):
        table = self.tx_table
        room = [2 - len(group.buffer) for group in self.tx_groups]
        dealt = []
        if not candidates:
            return dealt
        first = table[self.pointer]
        if room[first] >= 1:
            dealt.append((candidates[0], first))
            if len(candidates) > 1:
                second = table[(self.pointer + 1) % len(table)]
                need = 2 if second == first and self.duplicate_rule else 1
                if room[second] >= need:
                    dealt.append((candidates[1], second))
        return dealt

    def _tx_step(self):
        running = self.tx_state == TX_RUN

        # serializers
        if running:
            for g in range(GROUPS):
                group = self.tx_groups[g]
                if group.buffer:
                    group.beat += 1
                    if group.beat == BEATS[self.tx_modes.mode[g]]:
                        group.buffer.popleft()
                        group.beat = 0

        # distributor, queue bypassed when empty
        dealt = []
        if running:
            candidates = list(self.queue)[:2] if self.queue else list(self.input_register)
            dealt = self._deal(candidates)
            for flit, g in dealt:
                buffer = self.tx_groups[g].buffer
                buffer.append(flit)
                if len(buffer) > 2:
                    self.events.append(("buffer overflow", self.cycle, g))
            if self.queue:
                for _ in dealt:
                    self.queue.popleft()
                self.queue.extend(self.input_register)
            else:
                self.queue.extend(self.input_register[len(dealt):])
            self.pointer = (self.pointer + len(dealt)) % len(self.tx_table)
            if len(self.queue) > QUEUE_DEPTH:
                self.events.append(("queue overflow", self.cycle, len(self.queue)))
            self.peak_queue = max(self.peak_queue, len(self.queue))

        # input register
        arriving = self.spine_flits
        if arriving and not self.ready:
            self.events.append(("tx drop", self.cycle, len(arriving)))
        self.input_register = list(arriving) if self.ready else []

        # link state
        state = self.tx_state
        if not self.tx_enable or not self.tx_table:
            state = TX_DOWN
        elif state == TX_DOWN and self.down_count >= self.down_cycles:
            state = TX_TRAIN
        elif state == TX_TRAIN and self.train_count == TRAIN_CYCLES - 1:
            state = TX_RUN
        if state != TX_RUN:
            self.queue.clear()
            self.input_register = []
            for group in self.tx_groups:
                group.buffer.clear()
                group.beat = 0
            self.pointer = 0
        self.down_count = self.down_count + 1 if state == TX_DOWN else 0
        self.train_count = self.train_count + 1 if state == TX_TRAIN == self.tx_state else 0

        # credits and ready
        ready = 1 if state == TX_RUN else 0
        pending = self.owed + len(dealt)
        if ready and not self.ready:
            pending = QUEUE_DEPTH
            self.run_cycle = self.cycle + 1
        if not ready:
            pending = 0
        self.credit = min(2, pending)
        self.owed = pending - self.credit
        self.ready = ready
        self.tx_state = state

    # receive tile

    def _rx_lanes(self, g):
        group = self.rx_groups[g]
        bonds, fv_bond = self.rx_lanes[g]
        data = pick_lanes(group.bond, bonds)
        if fv_bond is None:
            fv = (pick_lanes(self.rx_ctrl_bond, self.rx_ctrl_lanes) >> g) & 1
        else:
            fv = (group.bond >> fv_bond) & 1
        return data, fv, (1 << len(bonds)) - 1

    def _flush(self):
        for group in self.rx_groups:
            group.restart()
        self.first_mark = None
        self.merge_pointer = 0

    def _merge(self):
        table = self.rx_table
        count = [len(group.fifo) for group in self.rx_groups]
        first = table[self.merge_pointer]
        pops = 0
        if count[first] >= 1:
            pops = 1
            second = table[(self.merge_pointer + 1) % len(table)]
            if second != first and count[second] >= 1:
                pops = 2
            if second == first and (count[first] >= 2 or not self.duplicate_rule):
                pops = 2
        popped = []
        for k in range(pops):
            g = table[(self.merge_pointer + k) % len(table)]
            if self.rx_groups[g].fifo:
                popped.append(self.rx_groups[g].fifo.popleft())
            else:
                self.events.append(("pop from empty FIFO", self.cycle, g))
        self.merge_pointer = (self.merge_pointer + pops) % len(table)
        return popped

    def _train(self, g, data, fv, ones):
        """Marker search and checksum of one group in wait marker. Returns an error name or None."""
        group = self.rx_groups[g]
        if group.state == "search":
            data_armed = fv_armed = True
            if self.search_rule == "armed":
                if fv and group.previous_fv:
                    group.down_seen = True
                fv_armed = group.down_seen
                data_armed = group.down_seen and group.arm_count >= self.arm_delay
                if group.down_seen:
                    group.arm_count += 1
            if data_armed and group.data_mark is None and data == ones and group.previous_data == 0:
                group.data_mark = self.cycle
            if fv_armed and group.fv_mark is None and fv and not group.previous_fv:
                group.fv_mark = self.cycle
            if group.data_mark is not None and group.fv_mark is not None:
                offset = group.data_mark - group.fv_mark
                if abs(offset) > self.limit:
                    return "align"
                group.data_delay = max(0, -offset)
                group.fv_delay = max(0, offset)
                group.mark = max(group.data_mark, group.fv_mark)
                group.state = "checksum"
                if self.first_mark is None:
                    self.first_mark = group.mark
            if group.state == "search" and self.first_mark is not None and self.cycle > self.first_mark + self.limit:
                return "align"
            return None
        if group.state == "checksum":
            if group.mark > self.first_mark + self.limit:
                return "align"
            offset = self.cycle - group.mark - 2
            if 0 <= offset < 16 and offset % 2 == 0:
                group.checksum |= group.fv_history[group.fv_delay] << (offset // 2)
            if offset == 14:
                if group.checksum != self.rx_checksum:
                    return "checksum"
                group.state = "trained"
        return None

    def _deserialize(self, g):
        group = self.rx_groups[g]
        mode = self.rx_modes.mode[g]
        data = group.data_history[group.data_delay]
        fv = group.fv_history[group.fv_delay]
        if fv:
            if group.collect:
                self.events.append(("framing", self.cycle, g))
            group.collect = [data]
        elif group.collect is not None:
            group.collect.append(data)
        if group.collect is not None and len(group.collect) == BEATS[mode]:
            group.deser = beats_flit(group.collect, mode)
            group.collect = None

    def _rx_step(self, bond_data, bond_ctrl):
        lanes = {g: self._rx_lanes(g) for g in self.rx_active}
        for g in self.rx_active:
            self.rx_groups[g].data_history.appendleft(lanes[g][0])
            self.rx_groups[g].fv_history.appendleft(lanes[g][1])
        down = any(lanes[g][1] and self.rx_groups[g].previous_fv for g in self.rx_active)
        state = self.rx_state
        error = None
        output = []

        if state != RX_DISABLED and down:
            if state == RX_RUN:
                error = "link down"
            elif state == RX_WAIT_DOWN:
                self._flush()
                state = RX_WAIT_MARK
            elif self.search_rule == "armed":
                if self.first_mark is not None:
                    error = "link down"
            else:
                for group in self.rx_groups:
                    group.fifo.clear()
                    group.collect = None
                    group.deser = None
                self.merge_pointer = 0
        searching = state == RX_WAIT_MARK and not error
        if state == RX_RUN and not error:
            output = self._merge()
        if state == RX_RUN and not error or searching:
            for g in self.rx_active:
                group = self.rx_groups[g]
                if group.deser is not None:
                    if len(group.fifo) >= self.depth:
                        error = "overflow"
                        break
                    group.fifo.append(group.deser)
                    self.peak[g] = max(self.peak[g], len(group.fifo))
                group.deser = None
                if state == RX_WAIT_MARK and group.state != "trained":
                    error = self._train(g, *lanes[g])
                    if error:
                        break
                elif group.state == "trained":
                    self._deserialize(g)
            if not error and state == RX_WAIT_MARK:
                if all(self.rx_groups[g].state == "trained" for g in self.rx_active):
                    state = RX_RUN
                    self.merge_pointer = 0

        if error:
            self.events.append((error, self.cycle))
            self._flush()
            state = RX_WAIT_DOWN
            output = []
        if not self.rx_enable:
            if state != RX_DISABLED:
                self._flush()
            state = RX_DISABLED
        elif state == RX_DISABLED:
            state = RX_WAIT_DOWN
        self.rx_state = state

        for g in self.rx_active:
            self.rx_groups[g].previous_data = lanes[g][0]
            self.rx_groups[g].previous_fv = lanes[g][1]
            self.rx_groups[g].bond = bond_data[g]
        self.rx_ctrl_bond = bond_ctrl

        # tile output register and strip spine
        for flit in self.spine_output:
            self.delivered.append((flit, self.cycle))
        self.spine_output = self.output
        self.output = output

    # one cycle

    def _arrive(self):
        rx_data = []
        for g in range(GROUPS):
            index = self.cycle - self.skew[g]
            word = self.history_data[index][g] if index >= 0 else DATA_ONES
            failed = (self.rx_map >> (BONDS * g)) & DATA_ONES
            rx_data.append((word & ~failed) | (self.noise.getrandbits(BONDS) & failed))
        index = self.cycle - self.ctrl_skew
        word = self.history_ctrl[index] if index >= 0 else CTRL_ONES
        failed = (self.rx_map >> (BONDS * GROUPS)) & CTRL_ONES
        return rx_data, (word & ~failed) | (self.noise.getrandbits(CTRL_BONDS) & failed)

    def step(self):
        self.history_data.append(self.bond_data)
        self.history_ctrl.append(self.bond_ctrl)
        if self.bond_log is not None:
            self.bond_log.append((self.cycle, self.bond_data, self.bond_ctrl))
        rx_data, rx_ctrl = self._arrive()

        flits = self.stop.drive(self.cycle, self.spine_ready)
        spine_ready, spine_credit = self.spine_ready, self.spine_credit

        bonds = self._tx_bonds()
        self._tx_step()
        self.bond_data, self.bond_ctrl = bonds
        self._rx_step(rx_data, rx_ctrl)

        self.stop.update(spine_ready, spine_credit, len(flits))
        self.spine_flits = flits
        self.spine_ready = self.ready
        self.spine_credit = self.credit
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def bring_up(self, cycles=200):
        """The host's order: far transmitter disabled, receiver enabled, far transmitter enabled."""
        self.rx_enable = True
        self.run(4)
        self.tx_enable = True
        self.run(cycles)

    # results

    def delivered_ids(self):
        by_data = {data: flit_id for flit_id, (data, _) in self.stop.sent.items()}
        return [by_data.get(flit) for flit, _ in self.delivered]

    def in_order(self):
        ids = self.delivered_ids()
        return None not in ids and ids == sorted(set(ids))

    def gapless(self):
        ids = self.delivered_ids()
        return ids == list(range(ids[0], ids[0] + len(ids))) if ids else True

    def errors(self):
        return [event for event in self.events if event[0] != "tx drop"]


# skew tolerance

def skew_patterns(skew):
    """Data and control skews that put one group's aligned arrival ``skew`` cycles late or early."""
    for g in range(GROUPS):
        late = [0] * GROUPS
        late[g] = skew
        yield f"group {g} late", late, 0
        early = [skew] * GROUPS
        early[g] = 0
        yield f"group {g} early", early, 0
    yield "control late", [0] * GROUPS, skew
    yield "control early", [skew] * GROUPS, 0


def overflows(tx_map, depth, skew, ctrl_skew, cycles=300):
    link = Link(tx_map=tx_map, depth=depth, skew=skew, ctrl_skew=ctrl_skew, check_limit=False)
    link.bring_up(cycles)
    if not link.in_order():
        raise AssertionError(f"flits out of order at skew {skew}, control {ctrl_skew}")
    return any(event[0] == "overflow" for event in link.events)


def largest_skew(tx_map, depth, ceiling=24):
    """Largest skew that no pattern overflows at full rate, and the first pattern that overflows above it."""
    worst = (ceiling, None)
    for name, _, _ in skew_patterns(0):
        for skew in range(ceiling + 1):
            pattern = next(p for p in skew_patterns(skew) if p[0] == name)
            if overflows(tx_map, depth, pattern[1], pattern[2]):
                if skew - 1 < worst[0]:
                    worst = (skew - 1, name)
                break
    return worst
