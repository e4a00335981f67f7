import copy
import os
import sys

from .rgd_model import (BEAT_MASK, IDLE, LIVE, MASK32, REG_ACTIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED,
                        REG_LIVE0, REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATE3, REG_STATUS,
                        REG_TEST_CTRL, REG_TEST_STATUS, REG_WINDOWS, SLOTS, Block)

EITHER = 2

# one test SRAM takes about 2,560 cycles and a read about eight pclk cycles
TEST_POLLS = 4096

CUBE_LATENCY_LIMIT = 96


def sram_name(number):
    if number is None:
        return "none"
    if number < 16:
        return f"u_win[{number}]"
    if number < 18:
        return f"u_dmap[{number - 16}]"
    return f"u_frame[{number - 18}]"


class Script:
    def __init__(self, cube_edge=8, generator=None):
        self.block = Block(cube_edge)
        self.generator = generator or (os.path.relpath(sys.argv[0]) if sys.argv[0] else "model/script.py")
        self.lines = []
        self.settled = True
        self.cleared = set()
        self.after_reset = False
        self.states = list(self.block.state)
        self.latency_rule = None
        self.latency_open = False
        self.latency_cleared = False
        self.windows_in_flight = 0

    def _line(self, command, *fields):
        self.lines.append(" ".join([command] + [format(field, "x") for field in fields]))

    def _track(self):
        for slot, (old, new) in enumerate(zip(self.states, self.block.state)):
            if old != new and new != LIVE:
                self.cleared.add(slot)
        self.states = list(self.block.state)

    # syndrome stream
    def beat(self, slot, last, data):
        self._line("B", slot, int(bool(last)), data & BEAT_MASK)
        self.block.beat(slot, last, data)
        self.settled = False
        self._track()
        for frame_slot, frame in self.block.take_frames():
            self.windows_in_flight += 1
            self._line("F", frame_slot, frame)
            if self.latency_rule is not None:
                self.frame_latency(*self.latency_rule(self.block.radius))

    def round(self, slot, data):
        for b in range(4):
            self.beat(slot, b == 3, data >> (128 * b))

    def aimed_round(self, slot, data, cycles, skip=0):
        # the last beat is taken exactly this many clk cycles before the
        # cycle in which an APB access enters its access phase, the next
        # one or the one after skip others
        for b in range(3):
            self.beat(slot, 0, data >> (128 * b))
        if skip:
            self._line("A", cycles, skip)
        else:
            self._line("A", cycles)
        self.beat(slot, 1, data >> 384)

    def live_race(self, slot, data, cycles, taken, dropped):
        # Beat 0 of the round is taken exactly this many clk cycles after the
        # cycle in which the LIVE write that makes the slot live enters its
        # access phase. The round is dropped whole or opens the slot's first
        # window, so the bench reads how far DROPPED moved and runs the lines
        # of taken(script) or of dropped(script), each going on after the
        # round's last beat. Both must leave the registers alike.
        base = slot - slot % 32
        address = REG_LIVE0 if base == 0 else REG_LIVE1
        value = sum(1 << (other - base) for other in range(base, base + 32) if self.block.state[other] == LIVE)
        value |= 1 << (slot - base)
        if self.block.state[slot] != IDLE or self._depends_on_drain(address, value) or self.after_reset:
            raise ValueError("the race needs an idle slot that no drain or reset holds up")
        lines, self.lines = self.lines, []
        outcomes = []
        for write_first, follow in ((True, taken), (False, dropped)):
            branch = copy.deepcopy(self)
            if write_first:
                branch.apb_write(address, value)
            branch.round(slot, data)
            if not write_first:
                branch.apb_write(address, value)
            opening, branch.lines = branch.lines, []
            follow(branch)
            outcomes.append((branch, opening))
        self.lines = lines
        (taken_branch, taken_opening), (dropped_branch, dropped_opening) = outcomes
        write, beats = taken_opening[0], taken_opening[1:]
        if len(beats) != 4 or dropped_opening != beats + [write] or not write.endswith(" 0"):
            raise ValueError(f"the race round and write of slot {slot} do not make the same lines in both outcomes")
        registers = [REG_ACTIVE, REG_LIVE0, REG_LIVE1, REG_DROPPED, REG_MALFORMED, REG_WINDOWS]
        registers += range(REG_STATE0, REG_STATE3 + 4, 4)
        for register in registers:
            if taken_branch.block.apb_read(register) != dropped_branch.block.apb_read(register):
                raise ValueError(f"the two outcomes of the race of slot {slot} leave {register:#x} apart")

        self.lines.append("D")
        self._line("T", cycles)
        self.lines += [beats[0], write] + beats[1:]
        self._line("J", 0, 1)
        self.lines += taken_branch.lines + ["O"] + dropped_branch.lines + ["H"]
        lines = self.lines
        vars(self).update(vars(dropped_branch))
        self.lines = lines

    def branches_seen(self, least=1):
        self._line("V", least)

    def raw_round(self, slot, beats, lasts):
        if len(beats) != len(lasts):
            raise ValueError("one syn_last value per beat")
        for data, last in zip(beats, lasts):
            self.beat(slot, last, data)

    def idle(self, cycles):
        self._line("I", cycles)

    def drain(self):
        self.lines.append("Q")
        self.settled = True
        self.cleared.clear()
        self.windows_in_flight = 0

    def backpressure(self, sixteenths):
        if not 0 <= sixteenths <= 16:
            raise ValueError("corr_ready hold chance is 0 to 16 sixteenths")
        self._line("K", sixteenths)

    def measure_start(self):
        self.lines.append("M")

    def measure_end(self):
        self.lines.append("N")

    def cube_latency(self):
        # the bench reports the value read as the longest cube of the run
        if self.latency_cleared:
            raise ValueError("a run that clears CUBE_LAT cannot report the longest cube")
        self.lines.append("L")

    def _latency_bounds(self):
        # A window completed since the last clear has its cube done once it
        # is drained. A clear made while windows are in flight can meet a
        # cube that ends after it.
        seen = self.block.cube_seen
        low = 1 if seen and self.settled else 0
        high = CUBE_LATENCY_LIMIT if seen or self.latency_open else 0
        return low, high

    def cube_latency_range(self):
        if self.after_reset:
            raise ValueError("the first access after a core reset may be refused")
        low, high = self._latency_bounds()
        self._line("C", low, high)
        return low, high

    def bound_every_frame(self, rule):
        # rule(radius) gives the (low, high, step) bounds written after every
        # expected frame from now on; None stops them
        self.latency_rule = rule

    def frame_latency(self, low, high, step=0):
        # bounds, in cycles, from the last syndrome beat sent so far to the
        # first beat of the last frame expected so far; the high bound grows by
        # step for each frame that the bench still expects ahead of it
        if not 0 <= low <= high or step < 0:
            raise ValueError("latency bounds must satisfy 0 <= low <= high and step >= 0")
        if not any(line.startswith("F") for line in self.lines):
            raise ValueError("a latency bound needs an expected frame")
        self._line("P", low, high, step)

    # configuration
    def _uncertain(self, slot):
        return not self.settled and slot in self.cleared

    def _depends_on_drain(self, addr, data):
        # whether a cleared slot has gone idle in the block depends on its timing,
        # so a write that needs it idle waits for every expected frame first
        addr &= 0xFFC
        if addr == REG_CTRL:
            return any(self._uncertain(slot) for slot in range(SLOTS))
        if addr in (REG_LIVE0, REG_LIVE1):
            base = 0 if addr == REG_LIVE0 else 32
            return any(data >> i & 1 and self._uncertain(base + i) for i in range(32))
        if addr == REG_TEST_CTRL and data & 1:
            return all(state == IDLE for state in self.block.state) and not self.settled
        return False

    def apb_write(self, addr, data, cut=None, cube_end=None):
        # cut: (delay, length) in pclk cycles of a presetn pulse that falls
        # while the write is in flight; the caller makes sure that a write
        # performed twice gives the same answer
        # cube_end: for a CUBE_LAT write with one window in flight, the cycle
        # in which its cube's last result word is taken, counted from the
        # cycle in which the core performs the write
        if cube_end is not None and (addr & 0xFFC != REG_CUBE_LAT or self.windows_in_flight != 1
                                     or cut is not None):
            raise ValueError("a cube end is given only for a CUBE_LAT write with one window in flight")
        if self._depends_on_drain(addr, data):
            self.drain()
        before = self.block.register_state()
        error = self.block.apb_write(addr, data, cube_ending=cube_end is not None and cube_end >= 0)
        if self.after_reset:
            self.after_reset = False
            if not error:
                if self.block.register_state() != before:
                    raise ValueError("the first access after a core reset may be refused, "
                                     "so it must not change a register")
                error = EITHER
        if addr & 0xFFC == REG_CUBE_LAT and error != 1:
            self.latency_open = not self.settled and cube_end is None
            self.latency_cleared = True
        self._track()
        fields = [addr & 0xFFF, data & MASK32, error]
        if cut is not None:
            fields += list(cut)
            self.block.apb_reset()
        self._line("W", *fields)
        return error

    def _known(self, addr):
        addr &= 0xFFC
        if addr == REG_CUBE_LAT:
            return MASK32 if self._latency_bounds() == (0, 0) else 0
        if addr == REG_ACTIVE:
            # a slot that the model holds live or draining is so in the block,
            # but one cleared since the last drain may still be draining there
            if any(state != IDLE for state in self.block.state):
                return MASK32
            return MASK32 & ~1 if any(self._uncertain(slot) for slot in range(SLOTS)) else MASK32
        mask = self.block.known_bits(addr)
        if self.settled:
            return mask
        if addr in (REG_DROPPED, REG_MALFORMED, REG_WINDOWS):
            return 0
        if addr == REG_STATUS:
            return mask & ~1
        if REG_STATE0 <= addr <= REG_STATE3:
            # a cleared slot reads draining or idle until its last window has left
            base = 16 * ((addr - REG_STATE0) >> 2)
            for i in range(16):
                if self._uncertain(base + i):
                    mask &= ~(2 << (2 * i))
        return mask

    def apb_read(self, addr, mask=None):
        data, error = self.block.apb_read(addr)
        if mask is None:
            mask = self._known(addr)
        if self.after_reset:
            self.after_reset = False
            error = EITHER
        self._line("R", addr & 0xFFF, data & mask, mask, error)
        return data

    def active_at_drain_end(self, slot, offset):
        # A read of ACTIVE that the core performs offset clk cycles after the
        # cycle in which any_active falls, as the last window of slot, the
        # only slot not idle, leaves. The caller aims the read, so the slot
        # is idle once it has been performed.
        others = [other for other in range(SLOTS) if other != slot and self._uncertain(other)]
        if self.block.state[slot] != IDLE or not self._uncertain(slot) or others \
                or any(state != IDLE for state in self.block.state) or self.after_reset:
            raise ValueError("the drain end is aimed only for a lone draining slot")
        value = 1 if offset < 0 else 0
        self._line("R", REG_ACTIVE, value, MASK32, 0)
        self.cleared.discard(slot)
        return value

    def poll(self, addr, data, mask, reads):
        self._line("U", addr & 0xFFF, data & mask, mask, reads)

    def memory_test(self, fault=None):
        # the bench plants the fault at run time, so the file only names the SRAM
        if any(state != IDLE for state in self.block.state):
            raise ValueError("the memory test needs every slot idle")
        if not self.settled or self.cleared:
            self.drain()
        if self.after_reset:
            raise ValueError("the first access after a core reset may be refused")
        status = self.block.memory_test(fault)
        self.lines.append(f"# memory test, planted fault: {sram_name(fault)}")
        self._line("W", REG_TEST_CTRL, 1, 0)
        self.poll(REG_TEST_STATUS, 2, 2, TEST_POLLS)
        self._line("R", REG_TEST_STATUS, status, MASK32, 0)
        return status

    # resets
    def core_reset(self, cycles=64):
        if cycles < 40:
            raise ValueError("rst_n must stay low for at least 40 clk cycles")
        self._line("X", cycles)
        self._reset_state()

    def _reset_state(self):
        self.block.core_reset()
        self.after_reset = True
        self.settled = True
        self.latency_open = False
        self.latency_cleared = False
        self.windows_in_flight = 0
        self.cleared.clear()
        self.states = list(self.block.state)

    def write_in_core_reset(self, addr, data, delay, length):
        # rst_n falls delay pclk cycles into the access phase and stays low
        # for length pclk cycles, so the write ends with PSLVERR and is not
        # performed
        if length < 4:
            raise ValueError("rst_n must stay low for at least 40 clk and 3 pclk cycles")
        self._line("W", addr & 0xFFF, data & MASK32, 1, delay, length, 1)
        self._reset_state()

    def apb_reset(self, cycles=4):
        if cycles < 3:
            raise ValueError("presetn must stay low for at least 3 pclk cycles")
        self._line("Y", cycles)
        self.block.apb_reset()

    def write(self, path):
        with open(path, "w") as out:
            out.write(f"# generated by {self.generator}, do not edit\n")
            out.write("\n".join(self.lines + ["E"]) + "\n")
