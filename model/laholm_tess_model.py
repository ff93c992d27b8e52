from dataclasses import dataclass, field
from fractions import Fraction
import math

LANES = 8
READ_LANES = 8
RING_SLOTS = 2048
RESTART = 0xFFFF
ONE = 0x3F800000

MODE_RESET = 0
CLAMP_RESET = 0x00004001


# FP32 ENCODING

def fp32_round(value):
    """Round a non-negative rational to FP32 bits, to nearest even."""
    value = Fraction(value)
    if value < 0:
        raise ValueError("negative value")
    if value == 0:
        return 0
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if exponent < -126:
        raise ValueError("denormal result")
    scaled = value / Fraction(2) ** (exponent - 23)
    mantissa = math.floor(scaled)
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa % 2 == 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    if exponent > 127:
        raise ValueError("overflow")
    return ((exponent + 127) << 23) | (mantissa - (1 << 23))


def fp32_value(bits):
    """Exact value of finite FP32 bits as a Fraction."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError("not finite")
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def fp32_from_int(value):
    return fp32_round(Fraction(value))


# FACTOR UNIT

def clamp_limits(clamp_register):
    def limit(field_value):
        return min(max(field_value, 1), 64)
    low = limit(clamp_register & 0x7F)
    high = limit((clamp_register >> 8) & 0x7F)
    if low > high:
        high = low
    return low, high


def use_power_of_two(mode_register, record_mode):
    partition = mode_register & 0x3
    if partition == 1:
        return False
    if partition == 2:
        return True
    return bool(record_mode & 1)


def factor(bits, power_of_two, low, high):
    """Tessellation factor (1..64) from FP32 bits."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    negative = bits >> 31
    if exponent == 0xFF and fraction != 0:
        result = low
    elif negative or (exponent == 0 and fraction == 0):
        result = low
    elif exponent == 0xFF:
        result = high
    else:
        value = fp32_value(bits)
        if value >= high:
            result = high
        else:
            result = max(math.ceil(value), low)
    if power_of_two:
        result = 1 << (result - 1).bit_length()
        if result > high:
            result = high
    return result


def reciprocal(k):
    return fp32_round(Fraction(1, k))


def parameter(step, count):
    """u for step j of detail d, or v for line i of density n."""
    if step == count:
        return ONE
    return fp32_round(step * fp32_value(reciprocal(count)))


# PATCH RECORDS

def patch_record(tag, density_bits, detail_bits, mode=0):
    return ((mode & 0xF) << 88) | ((detail_bits & 0xFFFFFFFF) << 56) | \
        ((density_bits & 0xFFFFFFFF) << 24) | (tag & 0xFFFFFF)


def record_fields(record):
    return {
        "tag": record & 0xFFFFFF,
        "density": (record >> 24) & 0xFFFFFFFF,
        "detail": (record >> 56) & 0xFFFFFFFF,
        "mode": (record >> 88) & 0xF,
    }


# TESSELLATOR STREAMS

@dataclass
class Patch:
    tag: int
    detail: int
    density: int
    first_slot: int


@dataclass
class Tessellator:
    mode: int = MODE_RESET
    clamp: int = CLAMP_RESET
    next_slot: int = 0
    patches: list = field(default_factory=list)

    def decode(self, record):
        fields = record_fields(record)
        low, high = clamp_limits(self.clamp)
        power_of_two = use_power_of_two(self.mode, fields["mode"])
        detail = factor(fields["detail"], power_of_two, low, high)
        density = factor(fields["density"], power_of_two, low, high)
        return detail, density

    def accept(self, record):
        detail, density = self.decode(record)
        patch = Patch(record & 0xFFFFFF, detail, density, self.next_slot)
        self.patches.append(patch)
        self.next_slot = (self.next_slot + density * (detail + 1)) % RING_SLOTS
        return patch

    def tags(self):
        return [(patch.first_slot << 24) | patch.tag for patch in self.patches]

    def vertices(self):
        """(slot, {v, u}) in API primitive order."""
        result = []
        for patch in self.patches:
            slot = patch.first_slot
            for line in range(patch.density):
                v = parameter(line, patch.density)
                for step in range(patch.detail + 1):
                    u = parameter(step, patch.detail)
                    result.append((slot, (v << 32) | u))
                    slot = (slot + 1) % RING_SLOTS
        return result

    def indices(self):
        result = []
        for patch in self.patches:
            slot = patch.first_slot
            for _ in range(patch.density):
                for _ in range(patch.detail + 1):
                    result.append(slot)
                    slot = (slot + 1) % RING_SLOTS
                result.append(RESTART)
        return result


# READ PORT

def service_rounds(valid, slots):
    """Lane masks served in successive cycles for one request."""
    pending = [bool((valid >> lane) & 1) for lane in range(READ_LANES)]
    rounds = []
    while any(pending):
        served = 0
        for bank in range(16):
            lanes = [lane for lane in range(READ_LANES) if pending[lane] and slots[lane] % 16 == bank]
            if not lanes:
                continue
            first = slots[lanes[0]]
            for lane in lanes:
                if slots[lane] == first:
                    served |= 1 << lane
        for lane in range(READ_LANES):
            if (served >> lane) & 1:
                pending[lane] = False
        rounds.append(served)
    return rounds
