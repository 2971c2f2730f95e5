"""Reference model of the MARKHOR-HPE hop engine, slot by slot, at register level."""

from dataclasses import dataclass, replace
from fractions import Fraction

MASK32 = (1 << 32) - 1
SERVICE_CAP = (1 << 25) - 1
SCRUB_AGE = 1 << 30

DONE_HOP = 7
CAUSE_NONE = 0
CAUSE_QUEUE = 1
CAUSE_LOSS = 2
CAUSE_INVALID = 3

VISIT_MASK = 0xA3000000
VISIT_RESET = 0x5EED0001
LANE_SEEDS = (0xACE1, 0xBEEF, 0xC0DE, 0xD00D)

LANES = 4
HOPS = 512
FLOWS = 1024
SERVICE_WORDS = 128
SOURCE_WORDS = 256

# register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_CONTROL = 0x0008
REG_SEED = 0x000C
REG_DATA = (0x0020, 0x0024, 0x0028, 0x002C)
REG_COMMAND = 0x0030
ID_VALUE = 0x4D480001

TABLE_PATH = 0
TABLE_PROFILE = 1
TABLE_STATE = 2
TABLE_SERVICE = 3
TABLE_SOURCE = 4
TABLE_WIDTH = {TABLE_PATH: 128, TABLE_PROFILE: 128, TABLE_STATE: 64, TABLE_SERVICE: 64, TABLE_SOURCE: 64}
TABLE_SIZE = {TABLE_PATH: FLOWS, TABLE_PROFILE: HOPS, TABLE_STATE: HOPS, TABLE_SERVICE: SERVICE_WORDS,
              TABLE_SOURCE: LANES * SOURCE_WORDS}


class RegisterError(Exception):
    """A request that the port answers with reg_error."""


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def put(value, low, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value << low


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def later(a, b):
    """True if time a is later than time b."""
    return signed32(a - b) > 0


# service encoding

def service_code(exponent, mantissa):
    return put(exponent, 12, 4) | put(mantissa, 0, 12)


def service_fields(code):
    return code >> 12, code & 0xFFF


def service_ticks(code):
    exponent, mantissa = service_fields(code)
    return Fraction(mantissa << exponent, 4096)


def encode_service(ticks_per_byte):
    """Nearest normalized code for a per-byte time in ticks (unnormalized below 0.5 tick)."""
    ticks = Fraction(ticks_per_byte)
    if ticks <= 0:
        return 0
    for exponent in range(16):
        mantissa = round(ticks * 4096 / (1 << exponent))
        if mantissa < 4096:
            if mantissa >= 2048 or exponent == 0:
                return service_code(exponent, mantissa)
    raise ValueError(f"{ticks} ticks a byte is beyond the encoding")


def encode_link_rate(gigabits):
    """Code for a link of the given rate. A tick is 1/15 ns, so a byte at R Gb/s takes 120/R ticks."""
    return encode_service(Fraction(120) / Fraction(gigabits))


def frame_service(length, code):
    exponent, mantissa = service_fields(code)
    return min((length * mantissa << exponent) >> 12, SERVICE_CAP)


# generators

def visit_step(value):
    """32-bit Galois LFSR of the visits."""
    out = value & 1
    value >>= 1
    if out:
        value ^= VISIT_MASK
    return value


def lane_step(value):
    """16-bit Fibonacci LFSR of a generator lane, taps 16, 14, 13, 11."""
    bit = (value ^ (value >> 2) ^ (value >> 3) ^ (value >> 5)) & 1
    return (value >> 1) | (bit << 15)


# descriptor

@dataclass(frozen=True)
class Descriptor:
    time: int
    length: int
    flow: int
    hop: int
    cause: int = 0
    reserved: int = 0
    buffer: int = 0

    def pack(self):
        return (put(self.time, 96, 32) | put(self.length, 82, 14) | put(self.flow, 72, 10)
                | put(self.hop, 69, 3) | put(self.cause, 67, 2) | put(self.reserved, 64, 3)
                | put(self.buffer, 0, 64))

    @classmethod
    def unpack(cls, word):
        return cls(time=field(word, 96, 32), length=field(word, 82, 14), flow=field(word, 72, 10),
                   hop=field(word, 69, 3), cause=field(word, 67, 2), reserved=field(word, 64, 3),
                   buffer=field(word, 0, 64))


# table words

@dataclass(frozen=True)
class Path:
    hops: tuple = ()
    length: int = None
    reserved: int = 0

    def pack(self):
        length = len(self.hops) if self.length is None else self.length
        word = put(length, 54, 3) | put(self.reserved, 57, 7)
        for index, hop in enumerate(self.hops[:6]):
            word |= put(hop, 9 * index, 9)
        return word

    @classmethod
    def unpack(cls, word):
        hops = tuple(field(word, 9 * index, 9) for index in range(6))
        return cls(hops=hops, length=field(word, 54, 3), reserved=field(word, 57, 7))


@dataclass(frozen=True)
class Profile:
    link_rate: int = 0
    delay: int = 0
    queue_limit: int = 0
    loss_bound: int = 0
    jitter_bound: int = 0
    reserved: int = 0

    def pack(self):
        return (put(self.link_rate, 0, 16) | put(self.delay, 16, 30) | put(self.queue_limit, 46, 26)
                | put(self.loss_bound, 72, 16) | put(self.jitter_bound, 88, 20) | put(self.reserved, 108, 20))

    @classmethod
    def unpack(cls, word):
        return cls(link_rate=field(word, 0, 16), delay=field(word, 16, 30), queue_limit=field(word, 46, 26),
                   loss_bound=field(word, 72, 16), jitter_bound=field(word, 88, 20),
                   reserved=field(word, 108, 20))


@dataclass(frozen=True)
class State:
    departure: int = 0
    backlog: int = 0
    valid: int = 0

    def pack(self):
        return put(self.departure, 0, 32) | put(self.backlog, 32, 27) | put(self.valid, 63, 1)

    @classmethod
    def unpack(cls, word):
        return cls(departure=field(word, 0, 32), backlog=field(word, 32, 27), valid=field(word, 63, 1))


@dataclass(frozen=True)
class Source:
    timer: int = 0
    off_code: int = 0
    on_code: int = 0
    weight: int = 0
    on: int = 0

    def pack(self):
        return (put(self.timer, 0, 12) | put(self.off_code, 12, 4) | put(self.on_code, 16, 4)
                | put(self.weight, 20, 7) | put(self.on, 27, 1))

    @classmethod
    def unpack(cls, word):
        return cls(timer=field(word, 0, 12), off_code=field(word, 12, 4), on_code=field(word, 16, 4),
                   weight=field(word, 20, 7), on=field(word, 27, 1))


def source_words(link_rate, sources=()):
    """The two source-memory words of one hop: sources 0 and 1 with rate bits 15:8, then 2 and 3 with 7:0."""
    packed = [source.pack() for source in sources] + [0] * (4 - len(sources))
    first = packed[0] | packed[1] << 28 | (link_rate >> 8) << 56
    second = packed[2] | packed[3] << 28 | (link_rate & 0xFF) << 56
    return first, second


def source_index(hop, word):
    """Table 4 index of word 0 or 1 of a hop: lane in bits 9:8, address in 7:0."""
    return (hop & 3) << 8 | (2 * (hop >> 2) + word)


def command_word(write, table, index):
    return (int(write) << 31) | put(table, 16, 3) | put(index, 0, 10)


def table_writes(table, index, data):
    """Register writes (address, value) that stage a word and commit it to a table."""
    words = TABLE_WIDTH[table] // 32
    writes = [(REG_DATA[n], (data >> (32 * n)) & MASK32) for n in range(words)]
    writes.append((REG_COMMAND, command_word(True, table, index)))
    return writes


def service_share(link_rate, weight_sum):
    """Per-byte service time of a hop whose active sources weigh weight_sum against 128."""
    if link_rate == 0:
        return 0
    exponent, mantissa = service_fields(link_rate)
    value = mantissa * (128 + weight_sum) // 128
    while value >= 4096:
        value >>= 1
        exponent += 1
    if exponent > 15:
        return service_code(15, 4095)
    return service_code(exponent, value)


def scrub(state_word, now):
    """State word after a scrub slot at time now: cleared when valid and 2^30 ticks or more behind."""
    state = State.unpack(state_word)
    if state.valid and signed32(now - state.departure) >= SCRUB_AGE:
        return 0
    return state_word


# engine

class Engine:
    """Tables, generators and registers as the ports see them, one slot at a time."""

    def __init__(self):
        self.path_ram = [[0] * 256 for _ in range(2)]
        self.profile_ram = [[0] * 256 for _ in range(2)]
        self.state_ram = [[0] * 128 for _ in range(4)]
        self.service_ram = [0] * SERVICE_WORDS
        self.source_ram = [[0] * SOURCE_WORDS for _ in range(LANES)]
        self.lane_generators = list(LANE_SEEDS)
        self.visit_generator = VISIT_RESET
        self.seed = VISIT_RESET
        self.control = 0
        self.staging = [0] * 4
        self.sweeps = 0

    # table access by index

    def path_word(self, flow):
        return self.path_ram[flow & 1][flow >> 2]

    def path(self, flow):
        return Path.unpack(self.path_word(flow) >> (64 * ((flow >> 1) & 1)))

    def profile(self, hop):
        return Profile.unpack(self.profile_ram[hop & 1][hop >> 1])

    def state(self, hop):
        return State.unpack(self.state_ram[hop & 3][hop >> 2])

    def set_state(self, hop, state):
        self.state_ram[hop & 3][hop >> 2] = state.pack()

    def service(self, hop):
        return (self.service_ram[hop >> 2] >> (16 * (hop & 3))) & 0xFFFF

    def read_table(self, table, index):
        if table == TABLE_PATH:
            return self.path_word(index)
        if table == TABLE_PROFILE:
            return self.profile_ram[index & 1][index >> 1]
        if table == TABLE_STATE:
            return self.state_ram[index & 3][index >> 2]
        if table == TABLE_SERVICE:
            return self.service_ram[index]
        return self.source_ram[index >> 8][index & 0xFF]

    def write_table(self, table, index, data):
        if table == TABLE_PATH:
            self.path_ram[index & 1][index >> 2] = data
        elif table == TABLE_PROFILE:
            self.profile_ram[index & 1][index >> 1] = data
        elif table == TABLE_STATE:
            self.state_ram[index & 3][index >> 2] = data
        elif table == TABLE_SOURCE:
            self.source_ram[index >> 8][index & 0xFF] = data
        else:
            raise RegisterError("the service table is read only")

    # register port

    def write_register(self, address, value):
        value &= MASK32
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_SEED:
            self.seed = value
            self.visit_generator = value or 1
        elif address in REG_DATA:
            self.staging[REG_DATA.index(address)] = value
        elif address == REG_COMMAND:
            self.command(value)
        else:
            raise RegisterError(f"no writable register at {address:#06x}")

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1
        if address == REG_CONTROL:
            return self.control
        if address == REG_SEED:
            return self.seed
        if address in REG_DATA:
            return self.staging[REG_DATA.index(address)]
        raise RegisterError(f"no modelled register at {address:#06x}")

    def command(self, value):
        write = value >> 31
        table = field(value, 16, 3)
        index = field(value, 0, 10)
        if table not in TABLE_SIZE or index >= TABLE_SIZE[table]:
            raise RegisterError(f"no table {table} entry {index}")
        words = TABLE_WIDTH[table] // 32
        if write:
            data = sum(self.staging[n] << (32 * n) for n in range(words))
            self.write_table(table, index, data)
        else:
            data = self.read_table(table, index)
            self.staging = [(data >> (32 * n)) & MASK32 for n in range(4)]

    # visit

    def visit(self, descriptor):
        """Output descriptor of one visit slot."""
        path = self.path(descriptor.flow)
        if path.length in (0, 7) or descriptor.hop >= path.length:
            return replace(descriptor, hop=DONE_HOP, cause=CAUSE_INVALID)

        hop = path.hops[descriptor.hop]
        profile = self.profile(hop)
        state = self.state(hop)
        arrival = descriptor.time

        # service time
        code = self.service(hop) or profile.link_rate
        svc = frame_service(descriptor.length, code)

        # departure
        wait = signed32(state.departure - arrival)
        idle = not state.valid or wait <= 0
        start = arrival if idle else state.departure

        random = self.visit_generator
        self.visit_generator = visit_step(random)

        if not idle and wait > profile.queue_limit:
            return replace(descriptor, time=arrival, hop=DONE_HOP, cause=CAUSE_QUEUE)

        departure = (start + svc) & MASK32
        self.set_state(hop, State(departure=departure, backlog=(departure - arrival) & MASK32, valid=1))

        # loss and jitter
        if (random & 0xFFFF) < profile.loss_bound:
            return replace(descriptor, time=departure, hop=DONE_HOP, cause=CAUSE_LOSS)
        jitter = (random >> 16) * profile.jitter_bound >> 16
        due = (departure + profile.delay + jitter) & MASK32
        next_hop = descriptor.hop + 1
        if next_hop == path.length:
            next_hop = DONE_HOP
        return replace(descriptor, time=due, hop=next_hop, cause=CAUSE_NONE)

    def visit_word(self, word):
        return self.visit(Descriptor.unpack(word)).pack()

    # generator sweep

    def sweep(self):
        """One sweep of the four lanes over their 128 hops, then the service table as written."""
        for lane in range(LANES):
            memory = self.source_ram[lane]
            generator = self.lane_generators[lane]
            for local in range(128):
                rate = 0
                weight_sum = 0
                for half in range(2):
                    word = memory[2 * local + half]
                    rate = rate << 8 | word >> 56
                    updated = word & ~((1 << 56) - 1)
                    for slot in range(2):
                        source = Source.unpack(word >> (28 * slot))
                        source, generator = update_source(source, generator)
                        if source.on:
                            weight_sum += source.weight
                        updated |= source.pack() << (28 * slot)
                    memory[2 * local + half] = updated
                value = service_share(rate, weight_sum)
                shift = 16 * lane
                self.service_ram[local] = self.service_ram[local] & ~(0xFFFF << shift) | value << shift
            self.lane_generators[lane] = generator
        self.sweeps += 1

    def service_table(self):
        return list(self.service_ram)

    def source_table(self):
        return [word for lane in range(LANES) for word in self.source_ram[lane]]


def update_source(source, generator):
    """One source update and the lane generator after it."""
    if source.timer == 0:
        on = source.on ^ 1
        code = source.on_code if on else source.off_code
        timer = generator & ((1 << min(code, 12)) - 1)
        source = replace(source, on=on, timer=timer)
    else:
        source = replace(source, timer=source.timer - 1)
    return source, lane_step(generator)
