#!/usr/bin/env python3
"""Case files of the testbench runs, written to tests/cases/."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.rgd_model import (LIVE, REG_ACTIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_ID,  # noqa: E402
                             REG_LIVE0, REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATUS,
                             REG_TEST_CTRL, REG_TEST_STATUS, REG_WINDOWS, ROUNDS, SLOTS,
                             coarse_defects, decode_window, tile_results)
from model.script import TEST_POLLS, Script  # noqa: E402
from model.syndrome import FULL_LOAD_DENSITY, Patch  # noqa: E402

GENERATOR = "tests/gen_cases.py"
CASES = os.path.join(ROOT, "tests", "cases")

COLUMNS = 32
ROWS = 16
ROUND_CYCLES = 12
BEATS = 4
STATUS_TESTING = 2
TEST_RUNNING = 1
TEST_DONE = 2
FAULT_SRAM = 17
FAULT_INSTANCE = "u_dmap_1"
HELD_FRAME_CYCLES = 600
ALL = 0xFFFFFFFF


# edges of the matching graph, as (frame bit, checks at its ends)
def x_edge(x, y):
    ends = [(x, y)] if x == 0 else [(x - 1, y), (x, y)]
    return y * COLUMNS + x, ends


def y_edge(x, y):
    if y < 1:
        raise ValueError("row 0 has no -y edge")
    return 512 + y * COLUMNS + x, [(x, y - 1), (x, y)]


def east_edge(y):
    return 512 + y, [(COLUMNS - 1, y)]


def check_bit(site):
    x, y = site
    return 1 << (y * COLUMNS + x)


class ErrorSlot:
    """Syndrome of one slot from data errors that stay and checks misread once."""

    def __init__(self):
        self.syndrome = 0
        self.windows = []

    def window(self, flips=(), misreads=()):
        # flips: (edge, t), the edge flips just before round t; misreads: (site, t)
        self.windows.append(([(edge, t) for edge, t in flips], list(misreads)))
        rounds = []
        for t in range(ROUNDS):
            for edge, when in flips:
                if when == t:
                    for site in edge[1]:
                        self.syndrome ^= check_bit(site)
            data = self.syndrome
            for site, when in misreads:
                if when == t:
                    data ^= check_bit(site)
            rounds.append(data)
        return rounds

    def expected_frames(self):
        # An edge is joined in the window where it flips when both its ends
        # show there. One that flips just before round 7 and shows only one end
        # in that round (a boundary edge, or one end misread) is matched to the
        # late boundary and joined by the next window.
        frames = []
        frame = 0
        late = 0
        for flips, misreads in self.windows:
            frame ^= late
            late = 0
            for (bit, ends), t in flips:
                shown = [end for end in ends if (end, ROUNDS - 1) not in misreads]
                if t == ROUNDS - 1 and len(shown) == 1:
                    late ^= 1 << bit
                else:
                    frame ^= 1 << bit
            frames.append(frame)
        return frames


def frames_of(script, slot, start=0):
    found = []
    for line in script.lines[start:]:
        fields = line.split()
        if fields[0] == "F" and int(fields[1], 16) == slot:
            found.append(int(fields[2], 16))
    return found


def describe(frame):
    names = []
    for bit in range(1024):
        if frame >> bit & 1:
            if bit < 512:
                names.append(f"-x({bit % COLUMNS},{bit // COLUMNS})")
            elif bit < 512 + ROWS:
                names.append(f"east({bit - 512})")
            else:
                names.append(f"-y({(bit - 512) % COLUMNS},{(bit - 512) // COLUMNS})")
    return " ".join(names) or "none"


def require_frames(script, slot, expected, start=0, what=""):
    model = frames_of(script, slot, start)
    if model != expected:
        for window, (want, got) in enumerate(zip(expected, model)):
            if want != got:
                sys.exit(f"{what}: slot {slot} window {window}: model frame {describe(got)}, "
                         f"injected edges give {describe(want)}")
        sys.exit(f"{what}: slot {slot}: model gave {len(model)} frames, expected {len(expected)}")


# configuration helpers
def live_words(script):
    state = script.block.state
    words = [0, 0]
    for slot in range(SLOTS):
        if state[slot] == LIVE:
            words[slot // 32] |= 1 << (slot % 32)
    return words


def set_live(script, slots):
    words = live_words(script)
    for slot in slots:
        words[slot // 32] |= 1 << (slot % 32)
    for index, address in enumerate((REG_LIVE0, REG_LIVE1)):
        if words[index] != live_words(script)[index]:
            if script.apb_write(address, words[index]):
                raise RuntimeError(f"live write for slots {slots} refused")


def clear_live(script, slots):
    words = live_words(script)
    for slot in slots:
        words[slot // 32] &= ~(1 << (slot % 32))
    for index, address in enumerate((REG_LIVE0, REG_LIVE1)):
        if words[index] != live_words(script)[index]:
            script.apb_write(address, words[index])


def state_field(slot):
    return REG_STATE0 + 4 * (slot // 16), 3 << (2 * (slot % 16))


def settle(script):
    script.drain()
    script.apb_read(REG_STATUS)
    script.apb_read(REG_WINDOWS)
    script.apb_read(REG_DROPPED)
    script.apb_read(REG_MALFORMED)


def patches(slots, seed, density=FULL_LOAD_DENSITY):
    return {slot: Patch(seed=seed * 1000 + slot, density=density) for slot in slots}


def full_load_pass(script, sources, slots):
    for slot in slots:
        script.round(slot, sources[slot].next_round())
        script.idle(ROUND_CYCLES - BEATS)


# The planted fault also holds bit 3 of word 0x5a of SRAM 17 at 0 in
# traffic. That word is the carry word of tile 2 in the record of a window
# with sequence number 3, so such a window must carry nothing at check (19, 7).
FAULT_SEQUENCE = 3
FAULT_CHECK = 7 * COLUMNS + 19


def fault_pass(script, sources, slots):
    block = script.block
    for slot in slots:
        data = sources[slot].next_round()
        windows = block.windows
        script.round(slot, data)
        if block.windows != windows and windows % 8 == FAULT_SEQUENCE:
            carry = block.store[slot][block.half[slot] ^ 1][ROUNDS - 1] ^ data
            if carry >> FAULT_CHECK & 1:
                raise RuntimeError(f"window {windows} has a carry at the planted SRAM fault")
        script.idle(ROUND_CYCLES - BEATS)


def cut_write(script, address, data, mask, delay=2, length=4):
    # The bench reads the register before and after an APB write that presetn
    # cuts and accepts either value. The model is not told, so a plain write of
    # the model's value must follow before anything depends on the register.
    script.lines.append(f"Z {address:x} {data:x} {mask:x} {delay:x} {length:x}")


# pclk cycles from the enable phase of an APB write to the fall of presetn.
# The core has performed the write by then, and the reset, which reaches the
# interface two pclk edges later, still cuts the access three cycles before
# its end.
PERFORMED_DELAY = 2


def memory_test_replayed(script):
    # presetn falls after the core has started the test, and the write that
    # the APB side reopens after its reset finds the test running
    if not script.settled or script.after_reset:
        raise ValueError("the test start needs a drained pipeline and no core reset just before")
    status = script.block.memory_test(None)
    script.lines.append("# memory test started by a write that presetn cuts")
    script._line("W", REG_TEST_CTRL, 1, 1, PERFORMED_DELAY, 4)
    script._line("R", REG_TEST_STATUS, TEST_RUNNING, TEST_RUNNING | TEST_DONE, 0)
    script._line("R", REG_STATUS, STATUS_TESTING, STATUS_TESTING, 0)
    script.poll(REG_TEST_STATUS, TEST_DONE, TEST_DONE, TEST_POLLS)
    script._line("R", REG_TEST_STATUS, status, ALL, 0)
    return status


def one_window(script, source, slot):
    set_live(script, [slot])
    for _ in range(ROUNDS):
        script.round(slot, source.next_round())
    clear_live(script, [slot])
    settle(script)


def memory_test_with_fault(script, fault):
    status = script.block.memory_test(fault)
    script.lines.append(f"# memory test, planted fault: SRAM {fault}")
    script._line("W", REG_TEST_CTRL, 1, 0)
    script._line("R", REG_STATUS, STATUS_TESTING, STATUS_TESTING, 0)

    # a live bit set or a second start while the test runs is refused
    script._line("W", REG_LIVE0, 1, 1)
    script._line("W", REG_TEST_CTRL, 1, 1)
    script.poll(REG_TEST_STATUS, TEST_DONE, TEST_DONE, 4096)
    script._line("R", REG_TEST_STATUS, status, ALL, 0)
    script.apb_read(REG_STATUS)
    return status


# runs
def workload():
    script = Script(generator=GENERATOR)
    slots = range(SLOTS)
    sources = patches(slots, 1)
    script.apb_read(REG_ID)
    script.apb_read(REG_CTRL)
    script.apb_read(REG_ACTIVE)
    set_live(script, slots)
    script.apb_read(REG_ACTIVE)
    script.bound_every_frame(loaded_latency)
    for number in range(20):
        if number == 8:
            script.measure_start()
        full_load_pass(script, sources, slots)
    script.measure_end()
    settle(script)
    script.cube_latency()
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_ID)
    return script


def saturate():
    script = Script(generator=GENERATOR)
    slots = range(SLOTS)
    sources = patches(slots, 2)
    set_live(script, slots)
    for number in range(20):
        if number == 8:
            script.measure_start()
        for slot in slots:
            script.round(slot, sources[slot].next_round())
    script.measure_end()
    settle(script)
    script.cube_latency()
    script.apb_read(REG_ACTIVE)
    return script


def quarter():
    script = Script(generator=GENERATOR)
    slots = range(16)
    sources = patches(slots, 3)
    set_live(script, slots)
    script.bound_every_frame(loaded_latency)

    # each slot at the full-load rate of one round per 64 x 12 cycles, sent as one burst
    for _ in range(16):
        for slot in slots:
            script.round(slot, sources[slot].next_round())
        script.idle(SLOTS * ROUND_CYCLES - len(slots) * BEATS)
    settle(script)
    script.apb_read(REG_ACTIVE)
    return script


def idle():
    script = Script(generator=GENERATOR)

    # ACTIVE reads 0 with every slot idle, and a write to it is refused
    script.apb_read(REG_ACTIVE)
    script.apb_write(REG_ACTIVE, 1)
    script.apb_read(REG_ACTIVE)
    for _ in range(14):
        script.apb_read(REG_STATUS)
        script.idle(200)
        script.apb_read(REG_WINDOWS)
        script.apb_read(REG_DROPPED)
        script.idle(200)
        script.apb_read(REG_STATE0)
    return script


def single():
    script = Script(generator=GENERATOR)
    cases = [
        ("inside a south tile", x_edge(3, 2), 3),
        ("inside a north tile", x_edge(13, 12), 0),
        ("-y inside a south tile", y_edge(5, 3), 5),
        ("-y inside a north tile", y_edge(20, 13), 6),
        ("wall 0-1 south", x_edge(8, 2), 1),
        ("wall 1-2 south, spine layer", x_edge(16, 7), 4),
        ("wall 2-3 south", x_edge(24, 5), 2),
        ("wall 0-1 north, far layer", x_edge(8, 15), 6),
        ("wall 1-2 north, spine layer", x_edge(16, 8), 0),
        ("wall 2-3 north", x_edge(24, 11), 3),
        ("spine, west column", y_edge(0, 8), 4),
        ("spine, tile corner", y_edge(7, 8), 2),
        ("spine, middle", y_edge(16, 8), 5),
        ("spine, east column", y_edge(31, 8), 1),
        ("west boundary row 0", x_edge(0, 0), 2),
        ("west boundary spine layer", x_edge(0, 7), 5),
        ("west boundary north spine layer", x_edge(0, 8), 0),
        ("west boundary row 15", x_edge(0, 15), 6),
        ("next to the west boundary", x_edge(1, 4), 2),
        ("-y in the west column", y_edge(0, 3), 3),
        ("-y in the east column", y_edge(31, 13), 7),
        ("east boundary row 0", east_edge(0), 3),
        ("east boundary spine layer", east_edge(8), 1),
        ("east boundary row 15", east_edge(15), 4),
    ]
    misreads = [
        ((4, 4), 0), ((9, 9), 3), ((7, 7), 6), ((8, 8), 7), ((15, 3), 2), ((31, 0), 5),
        ((0, 15), 7), ((23, 8), 1), ((24, 7), 4), ((12, 12), 6), ((30, 14), 7),
    ]
    slots = [(5 * index) % SLOTS for index in range(len(cases))]
    errors = {slot: ErrorSlot() for slot in slots}
    plan = {}
    for index, ((_, edge, t), slot) in enumerate(zip(cases, slots)):
        misread = misreads[index % len(misreads)]
        plan[slot] = [errors[slot].window(flips=[(edge, t)]),
                      errors[slot].window(misreads=[misread]),
                      errors[slot].window()]

    script.apb_read(REG_CTRL)
    set_live(script, slots)
    script.bound_every_frame(loaded_latency)
    for window in range(3):
        for t in range(ROUNDS):
            for slot in slots:
                script.round(slot, plan[slot][window][t])
                script.idle(ROUND_CYCLES - BEATS)
    settle(script)
    for (what, _, _), slot in zip(cases, slots):
        require_frames(script, slot, errors[slot].expected_frames(), what=what)
    script.apb_read(REG_ACTIVE)
    return script


def reset_core():
    script = Script(generator=GENERATOR)
    slots = range(16)
    sources = patches(slots, 4)

    # windows in flight and a round half sent when rst_n falls
    script.apb_write(REG_CTRL, 3)
    set_live(script, slots)
    script.apb_read(REG_ACTIVE)
    for _ in range(9):
        full_load_pass(script, sources, slots)
    script.beat(0, 0, sources[0].next_round())
    script.beat(0, 0, 0)
    script.core_reset(48)
    script.apb_write(REG_CUBE_LAT, 0)
    script.apb_read(REG_ID)
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_CTRL)
    script.apb_read(REG_LIVE0)
    script.apb_read(REG_WINDOWS)
    script.cube_latency_range()

    # The same slots again, from zero frames. CUBE_LAT is cleared while the
    # cubes of the first windows are decoded, and the second windows follow.
    sources = patches(slots, 5)
    set_live(script, slots)
    for number in range(17):
        if number == 9:
            script.apb_write(REG_CUBE_LAT, 0)
        full_load_pass(script, sources, slots)
    settle(script)
    script.cube_latency_range()

    # a clear with no cube since
    script.apb_write(REG_CUBE_LAT, 0xFFFFFFFF)
    script.idle(200)
    script.cube_latency_range()

    # reset with every tile idle, an access in its first pclk cycle, then one more window
    script.core_reset(64)
    script.apb_read(REG_STATUS)
    script.apb_read(REG_LIVE0)
    set_live(script, slots)
    for _ in range(8):
        full_load_pass(script, sources, slots)
    settle(script)
    writes_in_core_reset(script)
    return script


# pclk cycles from the start of the access phase to the fall of rst_n, before
# the core takes the request and after it has performed the write
BEFORE_PERFORMED = 0
AFTER_PERFORMED = 3
CORE_CUT_LENGTH = 5


def writes_in_core_reset(script):
    # CUBE_LAT holds a cube and ACTIVE reads 1 when rst_n falls, so the
    # reads after the reset show both cleared
    script.cube_latency_range()
    script.apb_read(REG_ACTIVE)
    for delay in (BEFORE_PERFORMED, AFTER_PERFORMED):
        script.write_in_core_reset(REG_CUBE_LAT, 0, delay, CORE_CUT_LENGTH)
        script.apb_read(REG_ACTIVE)
        script.apb_read(REG_ID)
        script.cube_latency_range()
        script.apb_read(REG_ACTIVE)

    # A CTRL write shows the effect that CUBE_LAT, zero after any reset,
    # cannot: the register must read its reset value, not the written radius.
    script.write_in_core_reset(REG_CTRL, 1, BEFORE_PERFORMED, CORE_CUT_LENGTH)
    script.apb_read(REG_ID)
    script.apb_read(REG_CTRL)


def reset_apb():
    script = Script(generator=GENERATOR)
    slots = range(16)
    sources = patches(slots, 6)

    # a clean memory test whose start presetn cuts, then a CTRL write cut the same way
    script.apb_read(REG_ACTIVE)
    memory_test_replayed(script)
    script.apb_read(REG_STATUS)
    cut_write(script, REG_CTRL, 2, 7)
    script.apb_write(REG_CTRL, script.block.radius)
    script.apb_read(REG_CTRL)

    set_live(script, slots)
    for _ in range(8):
        full_load_pass(script, sources, slots)

    # presetn alone in the middle of a round, and an access in its first cycle
    round_data = sources[3].next_round()
    script.beat(3, 0, round_data)
    script.apb_reset(4)
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_LIVE0)
    script.raw_round(3, [round_data >> 128, round_data >> 256, round_data >> 384], [0, 0, 1])
    script.apb_reset(3)
    script.apb_write(REG_LIVE1, 0)
    for _ in range(4):
        full_load_pass(script, sources, slots)

    # a write to idle slots cut by presetn while windows are decoded, then made definite
    cut_write(script, REG_LIVE1, 0xFFFF0000, ALL)
    script.apb_write(REG_LIVE1, 0)
    for _ in range(4):
        full_load_pass(script, sources, slots)
    clear_live(script, slots)
    settle(script)

    # CUBE_LAT clears cut by presetn, which the APB side performs again, and
    # one as the first access after presetn, each after a window
    script.cube_latency_range()
    script.apb_write(REG_CUBE_LAT, 0, cut=(PERFORMED_DELAY, 4))
    script.cube_latency_range()
    one_window(script, sources[5], 5)
    script.cube_latency_range()
    script.apb_write(REG_CUBE_LAT, 0, cut=(0, 4))
    script.cube_latency_range()
    one_window(script, sources[6], 6)
    script.cube_latency_range()
    script.apb_reset(3)
    script.apb_write(REG_CUBE_LAT, 0)
    script.cube_latency_range()

    # ACTIVE with every slot idle in the first access after presetn, and a
    # write to it that presetn cuts, refused both times it is performed
    script.apb_reset(3)
    script.apb_read(REG_ACTIVE)
    script.apb_write(REG_ACTIVE, 1, cut=(PERFORMED_DELAY, 4))
    script.apb_read(REG_ACTIVE)
    return script


def handover():
    script = Script(generator=GENERATOR)
    slots = list(range(SLOTS))
    sources = patches(slots, 7)
    leaving = 40
    mid_round = 13
    set_live(script, slots)
    for _ in range(7):
        full_load_pass(script, sources, slots)

    # The last round of window 0 of the leaving slot puts it behind about 40
    # queued windows, so the slot is still draining when it is set again.
    for slot in slots:
        script.round(slot, sources[slot].next_round())
        script.idle(ROUND_CYCLES - BEATS)
        if slot == leaving:
            clear_live(script, [leaving])
            words = live_words(script)
            script._line("W", REG_LIVE1, words[1] | 1 << (leaving - 32), 1)
            address, mask = state_field(leaving)
            script._line("R", address, 0xAAAA_AAAA & mask, mask, 0)

    # a live bit cleared in the middle of a round, and set again before its last beat
    running = [slot for slot in slots if slot != leaving]
    for slot in running:
        if slot == mid_round:
            round_data = sources[slot].next_round()
            script.beat(slot, 0, round_data)
            script.beat(slot, 0, round_data >> 128)
            clear_live(script, [mid_round])
            words = live_words(script)
            refused = script.block.apb_write(REG_LIVE0, words[0] | 1 << mid_round)
            if refused != 1:
                raise RuntimeError("set while the slot is draining was accepted by the model")
            script._line("W", REG_LIVE0, words[0] | 1 << mid_round, refused)
            script.beat(slot, 0, round_data >> 256)
            script.beat(slot, 1, round_data >> 384)
        else:
            script.round(slot, sources[slot].next_round())
        script.idle(ROUND_CYCLES - BEATS)

    # rounds for slots that are not live, a short round and a round without syn_last
    script.round(leaving, sources[leaving].next_round())
    script.round(mid_round, 0)
    script.raw_round(20, [1, 2], [0, 1])
    script.raw_round(21, [3, 4, 5, 6], [0, 0, 0, 0])
    script.round(22, 0)
    running = [slot for slot in running if slot != mid_round]

    # the leaving slot goes idle once its last window has left, then takes a new job
    address, mask = state_field(leaving)
    script.poll(address, 0, mask, 400)
    script.cleared.discard(leaving)
    set_live(script, [leaving])
    sources[leaving] = Patch(seed=7999, density=FULL_LOAD_DENSITY)
    start = len(script.lines)
    for _ in range(9):
        full_load_pass(script, sources, running[:16] + [leaving])
    settle(script)
    if not frames_of(script, leaving, start):
        raise RuntimeError("the new job of the leaving slot gave no frame")
    script.apb_read(REG_ACTIVE)
    return script


def backpressure():
    script = Script(generator=GENERATOR)
    slots = range(16)
    sources = patches(slots, 8)
    set_live(script, slots)
    script.backpressure(12)
    for _ in range(16):
        full_load_pass(script, sources, slots)

    # slower than one frame per window, so the stall reaches syn_ready
    script.backpressure(15)
    for _ in range(8):
        for slot in slots:
            script.round(slot, sources[slot].next_round())
    script.backpressure(0)
    settle(script)

    # a frame held in the output by corr_ready keeps the pipeline from reading empty
    script.backpressure(16)
    for _ in range(ROUNDS):
        script.round(0, sources[0].next_round())
    script.idle(HELD_FRAME_CYCLES)
    script._line("R", REG_STATUS, 0, 1, 0)
    script.backpressure(0)
    settle(script)
    script.apb_read(REG_ACTIVE)
    return script


def mbist():
    script = Script(generator=GENERATOR)
    slots = range(8)
    sources = patches(slots, 9)
    set_live(script, slots)
    for _ in range(9):
        fault_pass(script, sources, slots)

    # a test start while slots are live is refused and traffic goes on
    script.apb_read(REG_ACTIVE)
    if script.apb_write(REG_TEST_CTRL, 1) != 1:
        raise RuntimeError("memory test start while live was accepted by the model")
    for _ in range(7):
        fault_pass(script, sources, slots)
    clear_live(script, slots)
    settle(script)
    for address in sorted({state_field(slot)[0] for slot in slots}):
        script.apb_read(address)
    script.apb_read(REG_ACTIVE)

    # The bench plants the fault in SRAM 17 with +sram_fault, so the test
    # passes 17 SRAMs and fails on a read of 1.
    memory_test_with_fault(script, FAULT_SRAM)
    script.apb_read(REG_LIVE0)

    # slots made live again start from zero frames
    sources = patches(slots, 10)
    set_live(script, slots)
    for _ in range(16):
        fault_pass(script, sources, slots)
    settle(script)
    return script


def window_events(rounds, before):
    return [rounds[t] ^ (rounds[t - 1] if t else before) for t in range(ROUNDS)]


def carry_needed(radius, rounds, before, following):
    # whether the window leaves a carry that changes the next window's edges if it is lost
    _, carry = decode_window(8, radius, window_events(rounds, before))
    stored = rounds[ROUNDS - 1] ^ carry
    kept, _ = decode_window(8, radius, window_events(following, stored))
    lost, _ = decode_window(8, radius, window_events(following, rounds[ROUNDS - 1]))
    return carry != 0 and kept != lost, stored


def late_misread(radius, rounds, before, following, start):
    for offset in range(COLUMNS * ROWS):
        check = (start + 97 * offset) % (COLUMNS * ROWS)
        misread = rounds[:ROUNDS - 1] + [rounds[ROUNDS - 1] ^ 1 << check]
        needed, stored = carry_needed(radius, misread, before, following)
        if needed:
            return misread, stored
    raise RuntimeError("no check misread in round 7 leaves a carry that the next window needs")


def back_to_back():
    script = Script(generator=GENERATOR)
    slots = range(SLOTS)
    sources = patches(slots, 12, density=0.05)
    radius = script.block.radius
    set_live(script, slots)
    script.bound_every_frame(loaded_latency)

    # Each slot in turn sends three windows at the full stream rate. Window 2
    # waits for the carry of window 1, and window 3 for the load of window 1
    # in the same half, while the next slots queue behind. A check misread in
    # round 7 of windows 1 and 2 leaves a carry that the next frame shows.
    for slot in slots:
        windows = [sources[slot].window() for _ in range(3)]
        before = 0
        for number in range(2):
            windows[number], before = late_misread(radius, windows[number], before, windows[number + 1],
                                                   slot * 29 + number * 211)
        if not carry_needed(radius, windows[0], 0, windows[1])[0]:
            raise RuntimeError(f"slot {slot}: the misread in window 2 hides the carry of window 1")
        for rounds in windows:
            for data in rounds:
                script.round(slot, data)
    settle(script)
    script.apb_read(REG_ACTIVE)
    return script


def directed():
    script = Script(generator=GENERATOR)

    # radius outside 1 to L/2, then R = 1 for the first job
    script.apb_write(REG_CTRL, 0)
    script.apb_write(REG_CTRL, 5)
    script.apb_write(REG_CTRL, 1)
    script.apb_read(REG_CTRL)

    # A pair across the spine one column apart: the tiles cannot join it at any
    # radius, and level 1 pairs its two blocks along y.
    spine_pair = [(y_edge(10, 8), 2), (x_edge(11, 7), 2)]

    # An edge flips just before round 7 and one of its checks is misread in round
    # 7, so window n shows one defect and window n + 1 joins both ends.
    boundary_edge = x_edge(5, 10)
    boundary_misread = (boundary_edge[1][1], ROUNDS - 1)
    jobs = [(1, [0, 1, 2, 3]), (4, [8, 9, 10, 11]), (2, [16, 17, 18, 19])]
    for radius, slots in jobs:
        if script.block.radius != radius:
            script.apb_read(REG_ACTIVE)
            script.apb_write(REG_CTRL, radius)
        set_live(script, slots)
        script.apb_read(REG_ACTIVE)
        if script.apb_write(REG_CTRL, radius) != 1:
            raise RuntimeError("CTRL write while live was accepted by the model")
        errors = {slot: ErrorSlot() for slot in slots[:3]}
        first, second, third = slots[:3]
        windows = {
            first: [errors[first].window(flips=spine_pair), errors[first].window()],
            second: [errors[second].window(flips=[(boundary_edge, ROUNDS - 1)], misreads=[boundary_misread]),
                     errors[second].window()],
            third: [errors[third].window(flips=[(x_edge(20, 4), 3)]),
                    errors[third].window(flips=[(boundary_edge, ROUNDS - 1)], misreads=[boundary_misread]),
                    errors[third].window()],
        }
        spine_events = windows[first][0]
        spine_events = [spine_events[t] ^ (spine_events[t - 1] if t else 0) for t in range(ROUNDS)]
        leftovers = [words[4] for words in tile_results(8, radius, spine_events)]
        if not leftovers[1] or not leftovers[5] or any(leftovers[index] for index in (0, 2, 3, 4, 6, 7)):
            raise RuntimeError(f"the pair across the spine is joined before level 1 at R {radius}")
        noisy = Patch(seed=11000 + radius)
        start = len(script.lines)
        for window in range(3):
            for t in range(ROUNDS):
                for slot in slots[:3]:
                    if window < len(windows[slot]):
                        script.round(slot, windows[slot][window][t])
                        script.idle(ROUND_CYCLES - BEATS)
                script.round(slots[3], noisy.next_round())
                script.idle(ROUND_CYCLES - BEATS)
        script.drain()
        for slot in slots[:3]:
            require_frames(script, slot, errors[slot].expected_frames(), start,
                           what=f"directed R {radius}")
        clear_live(script, slots)
    settle(script)
    script.apb_read(REG_CTRL)
    isolated_windows(script)
    clear_meets_last_word(script)
    active_draining(script)
    active_falls(script)
    return script


# Frame latency, in cycles from a window's last syndrome beat to the first
# beat of its correction frame (the interface specification, section Frame
# latency). A window alone in the pipeline takes FIRST_WINDOW_LATENCY + R if it
# is the first after its slot was made live and WINDOW_LATENCY + R otherwise,
# whatever its defects. Under load, with corr_ready high and the stream within
# its rated rate, it takes at most WINDOW_LATENCY + R + STAGE_INTERVAL for
# each window whose frame is ahead of it and one more.
FIRST_WINDOW_LATENCY = 184
WINDOW_LATENCY = 191
STAGE_INTERVAL = 96


def loaded_latency(radius):
    return (FIRST_WINDOW_LATENCY + radius, WINDOW_LATENCY + radius + STAGE_INTERVAL, STAGE_INTERVAL)


def isolated_windows(script):
    # A string of -x edges from (6, 3) to (17, 3) flipped before round 2: its
    # two ends lie in tiles 0 and 2 and meet only at level 3.
    string = [(x_edge(x, 3), 2) for x in range(7, 18)]
    for radius, slot in ((2, 40), (4, 41)):
        script.drain()
        if script.block.radius != radius:
            script.apb_write(REG_CTRL, radius)
        set_live(script, [slot])
        errors = ErrorSlot()
        windows = [errors.window(), errors.window(), errors.window(flips=string)]
        events = window_events(windows[2], windows[1][ROUNDS - 1])
        counts = coarse_defects(8, radius, events)
        if 0 in counts:
            raise RuntimeError(f"the string reaches only {counts} defects at coarse levels 1 to 3 at R {radius}")
        start = len(script.lines)
        for number, rounds in enumerate(windows):
            for data in rounds:
                script.round(slot, data)
            base = FIRST_WINDOW_LATENCY if number == 0 else WINDOW_LATENCY
            script.frame_latency(base + radius, base + radius)
            script.drain()
        # the level 3 path is not the injected string, so the model's frames stand as they are
        if len(frames_of(script, slot, start)) != len(windows):
            raise RuntimeError(f"isolated windows R {radius}: not one frame a window")
        clear_live(script, [slot])


# Clk cycles from the aimed last syndrome beat of a window alone in the
# pipeline at R = 4 to the access phase of a CUBE_LAT write, at which the core
# performs the write in the cycle in which the top takes the window's last
# result word. The figure was found by running the bench, and the pair of
# writes below holds it. The write one cycle later must find the cube counted
# and clear it, so the pair passes only if the first write meets the last word
# exactly.
MEETS_LAST_WORD = 115
MEETS_RADIUS = 4


def clear_meets_last_word(script):
    script.drain()
    if script.block.radius != MEETS_RADIUS:
        script.apb_write(REG_CTRL, MEETS_RADIUS)
    script.apb_write(REG_CUBE_LAT, 0)
    script.cube_latency_range()
    for slot, cube_end in ((42, 0), (43, -1)):
        set_live(script, [slot])
        rounds = Patch(seed=12000 + slot).window()
        for data in rounds[:ROUNDS - 1]:
            script.round(slot, data)
        script.aimed_round(slot, rounds[ROUNDS - 1], MEETS_LAST_WORD - cube_end)
        script.apb_write(REG_CUBE_LAT, 0, cube_end=cube_end)
        clear_live(script, [slot])
        settle(script)
        script.cube_latency_range()


def active_draining(script):
    # A lone live slot with an empty pipeline: only any_active refuses the
    # test start and the CTRL write. ID and STATUS keep their values.
    slot = 46
    source = Patch(seed=12000 + slot)
    script.drain()
    radius = script.block.radius
    other = 1 if radius > 1 else 2
    set_live(script, [slot])
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_STATUS)
    if script.apb_write(REG_TEST_CTRL, 1) != 1 or script.apb_write(REG_CTRL, other) != 1:
        raise RuntimeError("a test start or CTRL write with a slot live was accepted by the model")
    script.apb_read(REG_ID)
    script.apb_read(REG_CTRL)
    script.apb_write(REG_ACTIVE, 0)
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_LIVE1)

    # cleared in the middle of a round, the slot drains until its last beat
    for _ in range(3):
        script.round(slot, source.next_round())
    round_data = source.next_round()
    script.beat(slot, 0, round_data)
    script.beat(slot, 0, round_data >> 128)
    clear_live(script, [slot])
    script.apb_read(REG_ACTIVE)
    script.apb_read(REG_STATUS)
    if script.apb_write(REG_CTRL, other) != 1:
        raise RuntimeError("a CTRL write with a slot draining was accepted by the model")
    script.beat(slot, 0, round_data >> 256)
    script.beat(slot, 1, round_data >> 384)
    script.apb_read(REG_ACTIVE)
    settle(script)

    # idle again, and the same write is accepted
    script.apb_read(REG_ACTIVE)
    script.apb_write(REG_CTRL, other)
    script.apb_read(REG_CTRL)
    script.apb_write(REG_CTRL, radius)


# Clk cycles from the aimed last syndrome beat of a first window alone in
# the pipeline at R = 4 to the access phase of an ACTIVE read that the core
# performs in the cycle in which any_active falls, the slot having been
# cleared by the access in between. The figure was found by running the
# bench. The read one cycle earlier must still find the slot draining, so
# the pair passes only if the aim is exact.
ACTIVE_FALLS = 202
FALLS_RADIUS = 4


def active_falls(script):
    script.drain()
    if script.block.radius != FALLS_RADIUS:
        script.apb_write(REG_CTRL, FALLS_RADIUS)
    for slot, offset in ((44, -1), (45, 0)):
        set_live(script, [slot])
        rounds = Patch(seed=12000 + slot).window()
        for data in rounds[:ROUNDS - 1]:
            script.round(slot, data)
        script.aimed_round(slot, rounds[ROUNDS - 1], ACTIVE_FALLS + offset, skip=1)
        clear_live(script, [slot])
        if script.active_at_drain_end(slot, offset) == 0:
            # nothing is active once ACTIVE reads 0, so CTRL takes a new radius
            if script.apb_write(REG_CTRL, FALLS_RADIUS - 1) != 0:
                raise RuntimeError("the CTRL write after ACTIVE read 0 was refused by the model")
        settle(script)
    script.apb_read(REG_CTRL)


# Clk cycles from the access phase of the LIVE write to beat 0 of the round
# that meets it, swept across the cycle in which the core performs the write.
# Where the round is dropped, round 7 waits for longer than a frame takes, so
# a window closed early shows as a frame that nothing expects.
RACE_CYCLES = range(9)
RACE_GAP = 300


def race_taken(script, slot, rounds):
    for data in rounds[1:]:
        script.round(slot, data)
    clear_live(script, [slot])

    # a round for the idle slot brings DROPPED level with the other outcome
    script.round(slot, rounds[0])


def race_dropped(script, slot, rounds):
    for data in rounds[1:ROUNDS]:
        script.round(slot, data)
    script.idle(RACE_GAP)
    script.round(slot, rounds[ROUNDS])
    clear_live(script, [slot])


def live_race(earlier_jobs=(ROUNDS, 7, 4)):
    script = Script(generator=GENERATOR)

    # the earlier job of the slot ends on a whole window, or is cleared after 7 or 4 rounds
    for earlier in earlier_jobs:
        rng = random.Random(1500 + earlier)
        for cycles in RACE_CYCLES:
            slot = rng.randrange(SLOTS)
            source = Patch(seed=rng.randrange(1 << 30))
            set_live(script, [slot])
            for _ in range(earlier):
                script.round(slot, source.next_round())
            clear_live(script, [slot])
            script.drain()

            rounds = [source.next_round() for _ in range(ROUNDS + 1)]
            start = len(script.lines)
            script.live_race(slot, rounds[0], cycles,
                             lambda branch: race_taken(branch, slot, rounds),
                             lambda branch: race_dropped(branch, slot, rounds))
            frames = frames_of(script, slot, start)
            if len(frames) != 2 or frames[0] == frames[1]:
                raise RuntimeError(f"race of slot {slot}: the two outcomes do not give two different frames")
        script.branches_seen(1)
        settle(script)
    return script


RUNS = {
    "workload": (workload, ""),
    "saturate": (saturate, ""),
    "quarter": (quarter, ""),
    "idle": (idle, ""),
    "single": (single, ""),
    "reset_core": (reset_core, ""),
    "reset_apb": (reset_apb, ""),
    "handover": (handover, ""),
    "backpressure": (backpressure, ""),
    "mbist": (mbist, f"+sram_fault={FAULT_INSTANCE}.u_ram"),
    "directed": (directed, "+next=live_race"),
    "back_to_back": (back_to_back, ""),

    # runs after directed, within its run
    "live_race": (live_race, None),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--plusargs", action="store_true", help="print each run's plusargs and write nothing")
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    args = parser.parse_args()
    if args.plusargs:
        for name, (_, extra) in RUNS.items():
            if extra is not None:
                print(" ".join(filter(None, [f"+test={name}", extra])))
        return 0
    os.makedirs(CASES, exist_ok=True)
    stale = []
    for name in args.runs or RUNS:
        script = RUNS[name][0]()
        if script.lines[-1] != "Q":
            script.drain()
        path = os.path.join(CASES, f"{name}.txt")
        if args.check:
            fresh = os.path.join(CASES, f".{name}.fresh")
            script.write(fresh)
            with open(fresh) as made, open(path) as kept:
                same = made.read() == kept.read()
            os.remove(fresh)
            print(f"{name}: {'same' if same else 'differs from the generator'}")
            stale += [] if same else [name]
            continue
        script.write(path)
        frames = sum(1 for line in script.lines if line.startswith("F"))
        print(f"{name}: {len(script.lines)} lines, {frames} frames")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
