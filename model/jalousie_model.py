"""Bit-accurate transaction-level model of the jalousie block."""

import math
from dataclasses import dataclass, replace
from typing import NamedTuple

BINS = 256
CHANNELS = 4
SORT_DEPTH_MIN = 40
SORT_DEPTH_MAX = 96
DEFAULT_SORT_DEPTH = 40
SORT_EMPTY = (1 << 18) - 1
GAIN_ONE = 1 << 15
COUNT_MODULUS = 16
STEPPINGS = ("A", "B", "C")
HOLD_STEPPINGS = ("B", "C")

ACQUIRING = "acquiring"
CLEAN = "clean"
INTERFERED = "interfered"
LENGTH_ERROR = "length error"
KINDS = (ACQUIRING, CLEAN, INTERFERED, LENGTH_ERROR)


class UnknownValueError(RuntimeError):
    """An output or the clean floor would depend on memory never loaded."""


class Beat(NamedTuple):
    data: int
    last: int = 0
    user: int = 0


def known(value, what):
    if value is None:
        raise UnknownValueError(f"{what} is read before any acquisition")
    return value


# Sample packing

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_samples(data):
    samples = []
    for channel in range(CHANNELS):
        word = (data >> (32 * channel)) & 0xFFFFFFFF
        samples.append((to_signed16(word), to_signed16(word >> 16)))
    return samples


def pack_samples(samples):
    data = 0
    for channel, (in_phase, quadrature) in enumerate(samples):
        word = (in_phase & 0xFFFF) | ((quadrature & 0xFFFF) << 16)
        data |= word << (32 * channel)
    return data


# Configuration

@dataclass(frozen=True)
class Config:
    floor_scale: int
    gate_ratio: int = 48
    clean_shift: int = 3
    ref_shift: int = 3
    gain_min: int = 2048
    clean_floor_min: int = 64
    reacquire_count: int = 8
    relearn: bool = False
    hold_ramps: int = 0

    @classmethod
    def from_word(cls, data, stepping="A"):
        # The base ignores bits 74:72, which acts as hold_ramps 0
        return cls(
            floor_scale=data & 0x3FF,
            gate_ratio=(data >> 16) & 0xFF,
            clean_shift=(data >> 24) & 0x7,
            ref_shift=(data >> 28) & 0x7,
            gain_min=(data >> 32) & 0xFFFF,
            clean_floor_min=(data >> 48) & 0xFFFF,
            reacquire_count=(data >> 64) & 0xF,
            relearn=bool((data >> 68) & 1),
            hold_ramps=(data >> 72) & 0x7 if stepping in HOLD_STEPPINGS else 0,
        )

    def to_word(self):
        return (
            self.floor_scale
            | self.gate_ratio << 16
            | self.clean_shift << 24
            | self.ref_shift << 28
            | self.gain_min << 32
            | self.clean_floor_min << 48
            | self.reacquire_count << 64
            | int(self.relearn) << 68
            | self.hold_ramps << 72
        )


def default_floor_scale(sort_depth):
    check_sort_depth(sort_depth)
    spread = math.sqrt(-2.0 * math.log(1.0 - sort_depth / BINS))
    return math.floor(64 * 1.2533 / spread + 0.5)


def reset_config(sort_depth=DEFAULT_SORT_DEPTH, stepping="A"):
    check_stepping(stepping)
    return Config(floor_scale=default_floor_scale(sort_depth), hold_ramps=2 if stepping in HOLD_STEPPINGS else 0)


def check_stepping(stepping):
    if stepping not in STEPPINGS:
        raise ValueError(f"stepping {stepping!r} is not one of {', '.join(STEPPINGS)}")


def check_sort_depth(sort_depth):
    if not SORT_DEPTH_MIN <= sort_depth <= SORT_DEPTH_MAX:
        raise ValueError(f"SORT_DEPTH {sort_depth} is outside {SORT_DEPTH_MIN} to {SORT_DEPTH_MAX}")


# Datapath pieces

def magnitude(in_phase, quadrature):
    larger = max(abs(in_phase), abs(quadrature))
    smaller = min(abs(in_phase), abs(quadrature))
    return larger + ((3 * smaller) >> 3)


def bin_sum(samples):
    return sum(magnitude(in_phase, quadrature) for in_phase, quadrature in samples)


def largest_kept(sums, sort_depth=DEFAULT_SORT_DEPTH):
    kept = sorted(list(sums[:BINS]) + [SORT_EMPTY] * sort_depth)
    return kept[sort_depth - 1]


def floor_from_sums(sums, floor_scale, sort_depth=DEFAULT_SORT_DEPTH):
    return (largest_kept(sums, sort_depth) * floor_scale) >> 6


def update_reference(reference, sample, ref_shift):
    if ref_shift == 0:
        return sample
    return reference + ((sample - reference + (1 << (ref_shift - 1))) >> ref_shift)


def gain(reference_sum, noise, gain_min):
    if noise == 0:
        return GAIN_ONE
    return max((GAIN_ONE * reference_sum) // (reference_sum + noise), min(gain_min, GAIN_ONE))


def scale_sample(sample, gain_value):
    return (sample * gain_value + (1 << 14)) >> 15


def status_word(kind, floor, frozen=None, hold_remaining=0):
    interfered = int(kind == INTERFERED)
    frozen = interfered if frozen is None else int(frozen)
    acquiring = int(kind == ACQUIRING)
    length_error = int(kind == LENGTH_ERROR)
    return (interfered | frozen << 1 | acquiring << 2 | length_error << 3 | (hold_remaining & 0x7) << 4
            | (floor & 0x3FFFFF) << 8)


# Gate

@dataclass(frozen=True)
class GateState:
    clean_floor: int = None
    acquired: bool = False
    count: int = 0
    carried_relearn: bool = False
    hold: int = 0


def gate(state, record, floor, length_error):
    """Return (kind, noise, next state) for one ramp, record being its Config copy."""
    if length_error:
        carried = state.carried_relearn or record.relearn
        return LENGTH_ERROR, 0, replace(state, carried_relearn=carried)

    if record.relearn or state.carried_relearn or not state.acquired:
        clean_floor = max(16 * floor, 16 * record.clean_floor_min)
        return ACQUIRING, 0, GateState(clean_floor=clean_floor, acquired=True)

    clean_floor = known(state.clean_floor, "clean floor")
    noise = max(0, floor - (clean_floor >> 4))
    hold_left = max(known(state.hold, "hold counter") - 1, 0)

    # The count is taken as four bits that wrap, since no width is given for it
    if 256 * floor > clean_floor * record.gate_ratio:
        count = (state.count + 1) % COUNT_MODULUS
        hold = max(hold_left, record.hold_ramps)
        if record.reacquire_count != 0 and count == record.reacquire_count:
            return INTERFERED, noise, replace(state, acquired=False, count=0, hold=hold)
        return INTERFERED, noise, replace(state, count=count, hold=hold)

    step = (16 * floor - clean_floor) >> record.clean_shift
    clean_floor = max(clean_floor + step, 16 * record.clean_floor_min)
    return CLEAN, noise, replace(state, clean_floor=clean_floor, count=0, hold=hold_left)


def frozen(kind, state_before):
    """Whether the gate holds the ramp's reference, which its status reports."""
    return kind == INTERFERED or (kind == CLEAN and state_before.hold > 0)


def hold_remaining(state_after):
    """The C stepping's report of H after a ramp's decision."""
    # The next well-formed ramp acquires and clears H when acquired is clear or a relearn is carried
    if not state_after.acquired or state_after.carried_relearn:
        return 0
    return state_after.hold


# Block

@dataclass
class OpenRamp:
    record: Config
    samples: list
    overlong: bool = False


@dataclass
class RampResult:
    record: Config
    beats: int
    floor: int
    kind: str
    noise: int
    gains: list
    state_before: GateState
    state_after: GateState
    frozen: bool = False
    hold_remaining: int = 0


class Jalousie:
    """The block, as the base (stepping "A"), the B stepping, which adds hold_ramps, or the C stepping, which also
    reports the hold counter."""

    def __init__(self, sort_depth=DEFAULT_SORT_DEPTH, stepping="A"):
        check_sort_depth(sort_depth)
        check_stepping(stepping)
        self.sort_depth = sort_depth
        self.stepping = stepping
        self.gate_state = GateState(hold=None)
        self.reference = [[None] * CHANNELS for _ in range(BINS)]
        self.ramps = []
        self.reset()

    def reset(self):
        # C, the reference and the hold counter keep their values
        self.config = reset_config(self.sort_depth, self.stepping)
        self.pending_relearn = False
        self.open_ramp = None
        self.gate_state = replace(self.gate_state, acquired=False, count=0, carried_relearn=False)

    def process(self, beats):
        outputs = []
        for beat in beats:
            outputs.extend(self.accept(*beat))
        return outputs

    def accept(self, data, last=0, user=0):
        if user & 1:
            outputs = self._end_ramp() if self.open_ramp else []
            self.config = Config.from_word(data, self.stepping)
            self.pending_relearn = self.pending_relearn or self.config.relearn
            return outputs

        if self.open_ramp is None:
            record = replace(self.config, relearn=self.pending_relearn)
            self.pending_relearn = False
            self.open_ramp = OpenRamp(record=record, samples=[])

        ramp = self.open_ramp
        if len(ramp.samples) < BINS:
            ramp.samples.append(unpack_samples(data))
            if len(ramp.samples) == BINS and not last:
                ramp.overlong = True

        if last:
            return self._end_ramp()
        return []

    def _end_ramp(self):
        ramp = self.open_ramp
        self.open_ramp = None
        record = ramp.record
        received = len(ramp.samples)
        length_error = received < BINS or ramp.overlong

        sums = [bin_sum(samples) for samples in ramp.samples]
        floor = floor_from_sums(sums, record.floor_scale, self.sort_depth)
        state_before = self.gate_state
        kind, noise, state_after = gate(state_before, record, floor, length_error)
        ramp_frozen = frozen(kind, state_before)
        remaining = hold_remaining(state_after) if self.stepping == "C" else 0
        unity = kind in (ACQUIRING, LENGTH_ERROR) or noise == 0

        # Output pass reads the reference as earlier ramps left it
        outputs = []
        gains = []
        for index in range(BINS):
            if index < received:
                samples = ramp.samples[index]
                gain_value = GAIN_ONE if unity else gain(self._reference_sum(index), noise, record.gain_min)
                scaled = [(scale_sample(i, gain_value), scale_sample(q, gain_value)) for i, q in samples]
            else:
                gain_value = None
                scaled = [(0, 0)] * CHANNELS
            gains.append(gain_value)
            last = int(index == BINS - 1)
            user = status_word(kind, floor, ramp_frozen, remaining) if last else 0
            outputs.append(Beat(pack_samples(scaled), last, user))

        # Reference update
        if kind == ACQUIRING:
            for index in range(BINS):
                self.reference[index] = list(ramp.samples[index])
        elif kind == CLEAN and not ramp_frozen:
            for index in range(BINS):
                self.reference[index] = [
                    (update_reference(ref_i, x_i, record.ref_shift), update_reference(ref_q, x_q, record.ref_shift))
                    for (ref_i, ref_q), (x_i, x_q) in zip(self._known_reference(index), ramp.samples[index])
                ]

        self.gate_state = state_after
        self.ramps.append(
            RampResult(record, received, floor, kind, noise, gains, state_before, state_after, ramp_frozen, remaining)
        )
        return outputs

    def _known_reference(self, index):
        return [known(reference, "reference") for reference in self.reference[index]]

    def _reference_sum(self, index):
        return bin_sum(self._known_reference(index))
