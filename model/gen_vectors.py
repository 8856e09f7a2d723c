#!/usr/bin/env python3
"""Test vector writer."""

import argparse
import functools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from bicm_model.standard import BLOCK_BITS, BLOCK_BEATS, BITS_PER_CELL, CELLS_PER_BLOCK, CHANNELS, LANES, MODULATIONS, QPSK, QAM16, QAM64, QAM256
from bicm_model.cell_interleaver import shift_sequence, ti_position
from bicm_model.stream import ApbWrite, Beat, Idle, BicmModel, Group, ModeEntry, CTRL_ADDRESS, MODE_ADDRESS
from bicm_model.hexfile import block_beats, input_text, output_text

CASES_PATH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Code rate codes
RATE_1_2 = 0
RATE_3_5 = 1
RATE_2_3 = 2
RATE_3_4 = 3
RATE_4_5 = 4
RATE_5_6 = 5
RATE_1_3 = 6
RATE_2_5 = 7


class CaseBuilder:
    """Event list of one case with its own random source."""

    def __init__(self, seed, noisy=False):
        self.random = random.Random(seed)
        self.noisy = noisy
        self.events = []

    def mode(self, channel, code_rate, rotation, fec_blocks, ti_blocks, enable=True):
        entry = ModeEntry(enable, code_rate, rotation, fec_blocks, ti_blocks)
        self.events.append(ApbWrite(MODE_ADDRESS + 4 * channel, entry.word()))

    def enable(self):
        self.events.append(ApbWrite(CTRL_ADDRESS, 1))

    def idle(self, clocks):
        self.events.append(Idle(clocks))

    def block(self, channel, modulation, index, last_beat=BLOCK_BEATS - 1, extra_beats=0, writes=(), bits=None):
        """Append one block and return its bits; last_beat and extra_beats make length errors,
        writes follow the header, and bits repeats an earlier payload."""
        if bits is None:
            bits = [self.random.getrandbits(1) for _ in range(BLOCK_BITS)]
        tuser = channel | modulation << 5 | index << 7

        # Fill ignored fields with noise in noisy cases
        filler = self.random.getrandbits(8) if self.noisy else 0
        beats = block_beats(bits, tuser, filler)
        if self.noisy:
            beats = [beats[0]] + [Beat(b.tdata, self.random.getrandbits(17), b.tlast) for b in beats[1:]]

        # Shorten or lengthen the block
        if last_beat < BLOCK_BEATS - 1:
            beats = beats[:last_beat + 1]
        beats = [Beat(b.tdata, b.tuser, number == last_beat) for number, b in enumerate(beats)]
        for number in range(extra_beats):
            last = number == extra_beats - 1
            user = tuser if number == 0 else self.random.getrandbits(17)
            beats.append(Beat(self.random.getrandbits(16), user, last))
        if extra_beats:
            beats[BLOCK_BEATS - 1] = Beat(beats[BLOCK_BEATS - 1].tdata, beats[BLOCK_BEATS - 1].tuser, False)

        # Place the writes after the header beat
        self.events.append(beats[0])
        self.events.extend(writes)
        self.events.extend(beats[1:])
        return bits


def case_smoke():
    case = CaseBuilder(seed=101)
    case.mode(0, RATE_1_2, True, 3, 1)
    case.enable()
    case.block(0, QAM256, 0)
    case.block(0, QAM256, 1)
    case.idle(20)
    case.block(0, QPSK, 2)
    return case


def case_workload_256qam():
    case = CaseBuilder(seed=202)
    for channel in range(4):
        case.mode(channel, RATE_2_3, True, 3, 1)
    case.enable()
    for number in range(12):
        case.block(number % 4, QAM256, number // 4)
    return case


def case_modes():
    """Every modulation at five rates, each with rotation on and then off."""
    case = CaseBuilder(seed=303, noisy=True)
    rates = (RATE_1_3, RATE_2_5, RATE_1_2, RATE_3_5, RATE_5_6)
    for slot, rate in enumerate(rates):
        case.mode(2 * slot, rate, True, 8, 1)
        case.mode(2 * slot + 1, rate, False, 8, 1)
    case.enable()
    for modulation in (QPSK, QAM16, QAM64, QAM256):
        for slot in range(len(rates)):
            index = 1 + (modulation + slot) % 6
            case.block(2 * slot, modulation, index)
            case.block(2 * slot + 1, modulation, index)
    return case


def case_mixed():
    """Twelve blocks alternating 256-QAM and QPSK, for a window of eight after two to fill."""
    case = CaseBuilder(seed=404)
    case.mode(20, RATE_3_4, True, 8, 1)
    case.mode(21, RATE_4_5, True, 8, 1)
    case.enable()
    for index in range(6):
        case.block(21, QAM256, index)
        case.block(20, QPSK, index)
    return case


def random_plan(source):
    """Draw the channels and the block order of a random case."""
    while True:
        # Draw six channels with their own rate, rotation, N and T
        channels = source.sample(range(CHANNELS), 6)
        modes = {}
        for channel in channels:
            fec_blocks = source.randint(1, 1023)
            ti_blocks = source.randint(1, min(fec_blocks, 16))
            modes[channel] = (source.randrange(8), source.random() < 0.5, fec_blocks, ti_blocks)

        # Put every modulation in twice, two more at random, and shuffle
        modulations = [QPSK, QAM16, QAM64, QAM256] * 2 + [source.choice(MODULATIONS) for _ in range(2)]
        source.shuffle(modulations)
        blocks = []
        for modulation in modulations:
            channel = source.choice(channels)
            blocks.append((channel, modulation, source.randrange(modes[channel][2])))

        # Redraw until four rates and a lower modulation after a higher one appear
        rates = {modes[channel][0] for channel, _, _ in blocks}
        steps_down = sum(1 for before, after in zip(modulations, modulations[1:]) if after < before)
        if len(rates) >= 4 and steps_down >= 2:
            return modes, blocks


def case_random(seed):
    """Random modulations, rates, channels and TI settings, back to back."""
    case = CaseBuilder(seed=seed)
    modes, blocks = random_plan(case.random)
    for channel, (code_rate, rotation, fec_blocks, ti_blocks) in modes.items():
        case.mode(channel, code_rate, rotation, fec_blocks, ti_blocks)
    case.enable()
    for channel, modulation, index in blocks:
        case.block(channel, modulation, index)
    return case


def case_ti_boundary():
    """TI blocks of 3 and 3 (N=6, T=2), then of 2, 2 and 3 (N=7, T=3)."""
    case = CaseBuilder(seed=505)
    case.mode(7, RATE_3_4, True, 6, 2)
    case.mode(12, RATE_4_5, False, 7, 3)
    case.enable()
    for index in range(6):
        case.block(7, QAM64, index)
    for index in range(7):
        case.block(12, QAM16, index)
    return case


def crosses_row(modulation, shift):
    """Tell whether cell 0's pair, at output position P(r), spans two 64-bit rows."""
    width = 2 * BITS_PER_CELL[modulation]
    start = (shift // LANES) * width % 64
    return start + width > 64


def high_index(modulation, fec_blocks, ti_blocks, below, crossing=False):
    """Return the highest index under below whose P(r) has bit 4 set, crossing a row if asked."""
    shifts = shift_sequence(modulation)
    for index in range(below - 1, -1, -1):
        shift = shifts[ti_position(index, fec_blocks, ti_blocks)]
        if shift & 16 and (not crossing or crosses_row(modulation, shift)):
            return index
    raise ValueError("no index fits")


def case_large_index():
    """Positions r in the hundreds, uneven TI blocks, channel 31 and cell 0 pairs across rows."""
    case = CaseBuilder(seed=808)
    case.mode(31, RATE_4_5, True, 1023, 1)
    case.mode(30, RATE_1_2, False, 1000, 7)
    case.mode(29, RATE_5_6, True, 1023, 2)
    case.enable()

    # Take the highest fitting index of each channel and modulation, every one with P(r) bit 4 set
    blocks = (
        (31, QPSK, 1023, 1, 1023, False),
        (31, QAM64, 1023, 1, 1023, True),
        (31, QAM256, 1023, 1, 1023, False),
        (31, QAM64, 1023, 1, 500, True),
        (31, QAM16, 1023, 1, 1023, False),
        (30, QAM64, 1000, 7, 1000, False),
        (30, QAM256, 1000, 7, 1000, False),
        (29, QPSK, 1023, 2, 1023, False),
        (29, QAM64, 1023, 2, 1023, True),
        (29, QAM16, 1023, 2, 512, False),
    )
    for channel, modulation, fec_blocks, ti_blocks, below, crossing in blocks:
        case.block(channel, modulation, high_index(modulation, fec_blocks, ti_blocks, below, crossing))
    return case


def case_bad_headers():
    case = CaseBuilder(seed=606, noisy=True)
    case.mode(0, RATE_2_3, True, 4, 1)
    case.mode(1, RATE_2_3, True, 4, 1, enable=False)
    case.mode(2, RATE_2_3, True, 4, 0)
    case.mode(3, RATE_2_3, True, 4, 5)
    case.mode(4, RATE_2_3, True, 0, 0)
    case.enable()
    case.block(0, QAM256, 0)

    # Drop for a disabled channel
    case.block(1, QAM256, 0)
    case.block(0, QAM16, 1)

    # Drop for index, T = 0 and T > N
    case.block(0, QAM256, 4)
    case.block(2, QPSK, 0)
    case.block(3, QAM64, 0)
    case.block(0, QAM64, 2)

    # Drop for tlast before beat 1012
    case.block(0, QAM256, 3, last_beat=500)
    case.block(0, QAM256, 3)

    # Drop for no tlast on beat 1012
    # The discarded beats form a whole block with a valid header, so a failure to discard shows.
    case.block(0, QPSK, 0, extra_beats=BLOCK_BEATS)
    case.idle(50)
    case.block(0, QPSK, 1)

    # Drop short header errors and a header carrying tlast
    case.block(1, QAM256, 0, last_beat=10)
    case.block(0, QAM256, 2, last_beat=0)
    case.block(4, QAM16, 0)
    case.block(0, QAM256, 0)
    return case


def case_table_change():
    """Mode writes after block j's header apply from block j+1."""
    case = CaseBuilder(seed=707)
    case.mode(0, RATE_1_2, True, 4, 1)
    case.mode(1, RATE_3_5, False, 4, 1)
    case.enable()
    change_first = ApbWrite(MODE_ADDRESS, ModeEntry(True, RATE_2_5, False, 4, 1).word())
    case.block(0, QAM16, 0, writes=[change_first])
    case.block(0, QAM16, 1)
    change_second = ApbWrite(MODE_ADDRESS + 4, ModeEntry(True, RATE_1_3, True, 4, 1).word())
    case.block(1, QPSK, 0, writes=[change_second])
    case.block(1, QPSK, 1)
    return case


def case_slot_gap():
    """Mixed blocks for a request gap that fills every cell slot and both bit slots.

    The bench holds its requests until a header is refused. Mode writes follow blocks 3 and 5,
    the last blocks taken with two and with four cell slots, so they land while every slot is
    busy and change only the blocks after them."""
    case = CaseBuilder(seed=111)
    case.mode(9, RATE_3_5, True, 8, 2)
    case.mode(10, RATE_1_2, False, 8, 1)
    case.enable()
    case.block(9, QAM256, 0)
    case.block(10, QPSK, 0)
    case.block(9, QAM256, 1)
    case.block(10, QPSK, 1)
    case.events.append(ApbWrite(MODE_ADDRESS + 4 * 9, ModeEntry(True, RATE_2_5, False, 8, 2).word()))
    case.block(9, QAM64, 2)
    case.block(10, QAM16, 2)
    case.events.append(ApbWrite(MODE_ADDRESS + 4 * 10, ModeEntry(True, RATE_5_6, True, 8, 4).word()))
    case.block(9, QAM256, 3)
    case.block(10, QPSK, 3)
    return case


def case_scan_memory():
    """Eight copies of one block, so that every bank holds the same bits and pairs.

    The bench inverts the data of the blocks that it sends in scan mode. A bank write that
    lands while scan_mode is high therefore changes the cells of a later block."""
    case = CaseBuilder(seed=909)
    case.mode(0, RATE_3_4, True, 2, 1)
    case.enable()
    bits = case.block(0, QAM256, 1)
    for _ in range(7):
        case.block(0, QAM256, 1, bits=bits)
    return case


def case_one_beat_block():
    """Blocks of one beat between good blocks, behind traffic and after the output has drained.

    The bench holds headers 3 and 5, the one-beat blocks after a drain, until the datapath is
    idle. The last one-beat block has an index beyond N, so it is a header error."""
    case = CaseBuilder(seed=1001)
    case.mode(0, RATE_2_3, True, 20, 1)
    case.mode(1, RATE_3_5, False, 20, 1)
    case.enable()
    case.block(0, QAM16, 3)
    case.block(0, QAM16, 5, last_beat=0)
    case.block(1, QAM16, 4)
    case.block(0, QPSK, 6, last_beat=0)
    case.block(1, QPSK, 7)
    case.block(0, QAM64, 8, last_beat=0)
    case.block(1, QAM64, 9)
    case.block(0, QAM16, 25, last_beat=0)
    case.block(1, QAM16, 10)
    return case


def case_bist_at_header():
    """Nine 256-QAM blocks, one for each offset of the header after a BIST request."""
    case = CaseBuilder(seed=1002)
    case.mode(0, RATE_3_4, True, 5, 1)
    case.enable()
    for _ in range(9):
        case.block(0, QAM256, 1)
    return case


def case_drop_count():
    """A good block, then eight short blocks whose header and length errors can meet in one clock."""
    case = CaseBuilder(seed=1003)
    case.mode(0, RATE_1_2, True, 1023, 1)
    case.mode(1, RATE_1_2, True, 1023, 1, enable=False)
    case.enable()
    case.block(0, QAM16, 0)
    short_blocks = (
        (0, QAM256, 4), (0, QPSK, 2), (0, QAM64, 4),
        (1, QPSK, 2), (1, QAM16, 3),
        (0, QAM64, 2), (0, QAM16, 2),
        (1, QPSK, 3),
    )
    for channel, modulation, beats in short_blocks:
        case.block(channel, modulation, 1022, last_beat=beats - 1)
    return case


def case_write_spread_index():
    """Twelve 256-QAM blocks on one channel at full input rate, block 3 at index 304 of 1023."""
    case = CaseBuilder(seed=1004)
    case.mode(0, RATE_2_3, False, 1023, 1)
    case.enable()
    for index in (0, 0, 0, 304, 0, 0, 0, 0, 0, 0, 0, 0):
        case.block(0, QAM256, index)
    return case


def case_write_spread_channels():
    """Twelve 256-QAM blocks on four channels in turn, with shifts spread over the block."""
    case = CaseBuilder(seed=1005)
    modes = ((RATE_1_3, False, 832), (RATE_1_3, True, 94), (RATE_1_2, True, 962), (RATE_4_5, False, 344))
    for channel, (code_rate, rotation, fec_blocks) in enumerate(modes):
        case.mode(channel, code_rate, rotation, fec_blocks, 1)
    case.enable()
    indices = (0, 93, 961, 301, 304, 78, 0, 0, 800, 24, 960, 343)
    for number, index in enumerate(indices):
        case.block(number % len(modes), QAM256, index)
    return case


CASES = {
    "smoke": case_smoke,
    "workload_256qam": case_workload_256qam,
    "modes": case_modes,
    "mixed": case_mixed,
    "ti_boundary": case_ti_boundary,
    "bad_headers": case_bad_headers,
    "table_change": case_table_change,
    "large_index": case_large_index,
    "slot_gap": case_slot_gap,
    "scan_memory": case_scan_memory,
    "one_beat_block": case_one_beat_block,
    "bist_at_header": case_bist_at_header,
    "drop_count": case_drop_count,
    "write_spread_index": case_write_spread_index,
    "write_spread_channels": case_write_spread_channels,
}

# The bench run random loads the case of its +seed
RANDOM_SEEDS = (5147,)
for random_seed in RANDOM_SEEDS:
    CASES[f"random_{random_seed}"] = functools.partial(case_random, random_seed)


# Cases at LANES = 1
# The model writes groups of two lanes. A single-lane group is one output cell, so the groups
# are cut again from the model's cells in output order, and the lane 1 fields stay 0.
SINGLE_LANE_CHANNELS = 16
SINGLE_LANE_PATH = CASES_PATH / "lanes1"


def single_lane_crossing(fec_blocks, ti_blocks):
    """Return the highest index whose 64-QAM cell 0 pair spans two rows at LANES = 1.

    A 12-bit pair crosses a row only from bit 56 or 60 of it. Below r = 1023 only bit 56
    occurs, and only from r = 844 on."""
    width = 2 * BITS_PER_CELL[QAM64]
    shifts = shift_sequence(QAM64)
    for index in range(fec_blocks - 1, -1, -1):
        if shifts[ti_position(index, fec_blocks, ti_blocks)] * width % 64 + width > 64:
            return index
    raise ValueError("no index fits")


def case_modes_single_lane():
    """Every code rate with two modulations, every rate class with each modulation, then
    headers beyond channel 15."""
    case = CaseBuilder(seed=313, noisy=True)
    for code_rate in range(8):
        for rotation in (False, True):
            case.mode(2 * code_rate + rotation, code_rate, rotation, 8, 1)
    case.enable()
    other_rates = {
        QPSK: (RATE_1_2, RATE_3_5),
        QAM16: (RATE_2_3, RATE_3_4),
        QAM64: (RATE_4_5, RATE_5_6),
        QAM256: (RATE_1_2, RATE_4_5),
    }
    for modulation in MODULATIONS:
        for slot, code_rate in enumerate((RATE_1_3, RATE_2_5) + other_rates[modulation]):
            rotation = (slot + modulation) % 2
            case.block(2 * code_rate + rotation, modulation, 1 + (modulation + slot) % 7)

    # Drop channels 16 and 31, which alias enabled entries if the channel is cut to four bits
    case.block(16, QAM256, 1)
    case.block(31, QPSK, 1)
    return case


def case_table_change_single_lane():
    """The table changes of two lanes, then a change to a long frame in which cell 0's pair of
    a 64-QAM block crosses a row.

    The crossing needs r of 844 or more, so it stays out of the modes case, whose headers
    run backpressure moves to positions below 143."""
    case = case_table_change()
    case.events.append(ApbWrite(MODE_ADDRESS + 4, ModeEntry(True, RATE_5_6, True, 1023, 1).word()))
    case.block(1, QAM64, single_lane_crossing(1023, 1))
    return case


def case_random_single_lane(seed):
    """Random modulations, rates, channels and TI settings on the sixteen channels of one lane."""
    case = CaseBuilder(seed=seed)
    source = case.random
    while True:
        # Draw six channels with their own rate, rotation, N and T
        modes = {}
        for channel in source.sample(range(SINGLE_LANE_CHANNELS), 6):
            fec_blocks = source.randint(1, 1023)
            ti_blocks = source.randint(1, min(fec_blocks, 16))
            modes[channel] = (source.randrange(8), source.random() < 0.5, fec_blocks, ti_blocks)

        # Put every modulation in twice and shuffle
        modulations = list(MODULATIONS) * 2
        source.shuffle(modulations)
        blocks = []
        for modulation in modulations:
            channel = source.choice(list(modes))
            blocks.append((channel, modulation, source.randrange(modes[channel][2])))

        # Redraw until four rates and two steps to a lower modulation appear
        rates = {modes[channel][0] for channel, _, _ in blocks}
        steps_down = sum(1 for before, after in zip(modulations, modulations[1:]) if after < before)
        if len(rates) >= 4 and steps_down >= 2:
            break
    for channel, (code_rate, rotation, fec_blocks, ti_blocks) in modes.items():
        case.mode(channel, code_rate, rotation, fec_blocks, ti_blocks)
    case.enable()
    for channel, modulation, index in blocks:
        case.block(channel, modulation, index)
    return case


SINGLE_LANE_CASES = {
    "smoke": case_smoke,
    "modes": case_modes_single_lane,
    "table_change": case_table_change_single_lane,
    "slot_gap": case_slot_gap,
    "scan_memory": case_scan_memory,
    "one_beat_block": case_one_beat_block,
    "bist_at_header": case_bist_at_header,
    "drop_count": case_drop_count,
    "write_spread_index": case_write_spread_index,
    "write_spread_channels": case_write_spread_channels,
}
SINGLE_LANE_SEEDS = (2024,)
for random_seed in SINGLE_LANE_SEEDS:
    SINGLE_LANE_CASES[f"random_{random_seed}"] = functools.partial(case_random_single_lane, random_seed)


def single_lane_groups(groups, blocks):
    """Return one group per output cell, block by block, checked against the accepted blocks."""
    accepted = [block for block in blocks if block.outcome == "accepted"]
    block_cells = []
    for group in groups:
        if group.sob:
            block_cells.append((group.channel, []))
        for lane in range(LANES):
            if group.valid >> lane & 1:
                block_cells[-1][1].append((group.in_phase[lane], group.quadrature[lane]))

    # Check each block's channel and cell count against the model's record
    assert len(block_cells) == len(accepted)
    single = []
    for (channel, cells), block in zip(block_cells, accepted):
        assert channel == block.channel < SINGLE_LANE_CHANNELS
        assert len(cells) == CELLS_PER_BLOCK[block.modulation]
        for number, (in_phase, quadrature) in enumerate(cells):
            single.append(Group(
                sob=number == 0,
                eob=number == len(cells) - 1,
                channel=channel,
                valid=1,
                in_phase=(in_phase, 0),
                quadrature=(quadrature, 0),
            ))
    return single


def build_single_lane_case(name):
    """Return the input text, output text and model state of a case at LANES = 1."""
    if name in SINGLE_LANE_CASES:
        case = SINGLE_LANE_CASES[name]()
    elif name.startswith("random_") and name[7:].isdigit():
        case = case_random_single_lane(int(name[7:]))
    else:
        raise SystemExit(f"unknown case {name} at LANES = 1")

    # Keep every mode write inside the sixteen-entry table
    for event in case.events:
        if isinstance(event, ApbWrite) and event.address >= MODE_ADDRESS:
            assert event.address < MODE_ADDRESS + 4 * SINGLE_LANE_CHANNELS
    model = BicmModel()
    groups = single_lane_groups(model.run(case.events), model.blocks)
    title = f"--lanes 1 {name}"
    return input_text(title, case.events), output_text(title, groups), model


def build_case(name):
    """Return the input text, output text and model state of a case."""
    if name in CASES:
        case = CASES[name]()
    elif name.startswith("random_") and name[7:].isdigit():
        case = case_random(int(name[7:]))
    else:
        raise SystemExit(f"unknown case {name}")
    model = BicmModel()
    groups = model.run(case.events)
    return input_text(name, case.events), output_text(name, groups), model


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("cases", nargs="*",
                        help="case names (default all); random_N builds the random case of seed N")
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2,
                        help="1 writes the single-lane cases, into tests/cases/lanes1 by default")
    arguments = parser.parse_args()

    # Pick the lane count's cases and folder
    single_lane = arguments.lanes == 1
    if not arguments.cases:
        arguments.cases = list(SINGLE_LANE_CASES if single_lane else CASES)
    if arguments.output is None:
        arguments.output = SINGLE_LANE_PATH if single_lane else CASES_PATH
    arguments.output.mkdir(parents=True, exist_ok=True)

    total = 0
    for name in arguments.cases:
        print(f"case {name}: building", flush=True)
        input_data, output_data, model = build_single_lane_case(name) if single_lane else build_case(name)

        # Write both files
        for suffix, text in (("in", input_data), ("out", output_data)):
            path = arguments.output / f"{name}_{suffix}.hex"
            path.write_text(text)
            total += len(text)

        # Report the outcome
        accepted = sum(1 for block in model.blocks if block.outcome == "accepted")
        dropped = len(model.blocks) - accepted
        groups = output_data.count("\n") - 2
        print(f"case {name}: {len(model.blocks)} blocks, {accepted} accepted, {dropped} dropped, "
              f"{groups} groups, {len(input_data) + len(output_data)} bytes", flush=True)
    print(f"wrote {len(arguments.cases)} cases, {total} bytes in {arguments.output}")


if __name__ == "__main__":
    main()
