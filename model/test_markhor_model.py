"""Hand-worked checks of the reference model, and of the committed case files against it."""

import subprocess
import sys
from pathlib import Path as FilePath

import pytest

from markhor_model import (
    CAUSE_INVALID, CAUSE_LOSS, CAUSE_NONE, CAUSE_QUEUE, DONE_HOP, REG_COMMAND, REG_DATA, REG_SEED,
    TABLE_PATH, TABLE_PROFILE, TABLE_SERVICE, TABLE_SOURCE, TABLE_STATE, VISIT_RESET,
    Descriptor, Engine, Path, Profile, RegisterError, Source, State, command_word, encode_link_rate,
    frame_service, lane_step, scrub, service_code, service_share, service_ticks, source_index, source_words,
    table_writes, visit_step)

HOP = 0x085
FLOW = 0x2D6
LINK_10G = service_code(4, 0xC00)


def load(engine, table, index, data):
    for address, value in table_writes(table, index, data):
        engine.write_register(address, value)


def engine_with(profile, state=State(), hops=(HOP,), length=None):
    engine = Engine()
    load(engine, TABLE_PATH, FLOW, Path(hops=hops, length=length).pack() << 64)
    for hop in set(hops):
        load(engine, TABLE_PROFILE, hop, profile.pack())
        load(engine, TABLE_STATE, hop, state.pack())
    return engine


def frame(time, length=1500, hop=0):
    return Descriptor(time=time, length=length, flow=FLOW, hop=hop, reserved=5, buffer=0x0123456789ABCDEF)


# service encoding

def test_encoding_examples():
    assert encode_link_rate(100) == service_code(1, 2458)
    assert encode_link_rate(10) == LINK_10G
    assert encode_link_rate("0.1") == service_code(11, 2400)
    assert abs(service_ticks(encode_link_rate(100)) / 1.2 - 1) < 0.005


def test_frame_service_and_cap():
    assert frame_service(1500, LINK_10G) == 18_000
    assert frame_service(16383, encode_link_rate("0.1")) == 16383 * 1200
    assert frame_service(16383, service_code(15, 4095)) == 33_554_431
    assert frame_service(0, LINK_10G) == 0


# visits

def test_frame_example():
    engine = engine_with(Profile(link_rate=LINK_10G, delay=75_000, queue_limit=1 << 20),
                         State(departure=1_010_000, backlog=3_000, valid=1), hops=(HOP, 7))
    output = engine.visit(frame(1_000_000))
    assert (output.time, output.hop, output.cause) == (1_103_000, 1, CAUSE_NONE)
    assert engine.state(HOP) == State(departure=1_028_000, backlog=28_000, valid=1)
    assert (output.reserved, output.buffer) == (5, 0x0123456789ABCDEF)


def test_idle_hop_starts_at_arrival():
    engine = engine_with(Profile(link_rate=LINK_10G), State(departure=995_000, valid=1))
    assert engine.visit(frame(1_000_000)).time == 1_018_000


def test_invalid_state_is_idle():
    engine = engine_with(Profile(link_rate=LINK_10G), State(departure=2_000_000, valid=0))
    assert engine.visit(frame(1_000_000)).time == 1_018_000


def test_queue_limit_drop_keeps_state():
    state = State(departure=1_005_000, backlog=9_000, valid=1)
    engine = engine_with(Profile(link_rate=LINK_10G, queue_limit=4_999), state)
    output = engine.visit(frame(1_000_000))
    assert (output.time, output.hop, output.cause) == (1_000_000, DONE_HOP, CAUSE_QUEUE)
    assert engine.state(HOP) == state
    assert engine.visit_generator == visit_step(VISIT_RESET)


def test_wait_equal_to_limit_passes():
    engine = engine_with(Profile(link_rate=LINK_10G, queue_limit=5_000), State(departure=1_005_000, valid=1))
    assert engine.visit(frame(1_000_000)).time == 1_023_000


def test_idle_hop_never_drops_on_old_departure():
    # last departure 6 ms (90,000,000 ticks) before the arrival, limit 4 ms
    engine = engine_with(Profile(link_rate=LINK_10G, queue_limit=60_000_000),
                         State(departure=100_000_000, valid=1))
    output = engine.visit(frame(190_000_000))
    assert (output.time, output.cause) == (190_018_000, CAUSE_NONE)


def test_state_older_than_28_bit_window_is_idle():
    engine = engine_with(Profile(link_rate=LINK_10G, queue_limit=1_000), State(departure=0xFF000000, valid=1))
    assert engine.visit(frame(0x08000000)).time == 0x08000000 + 18_000


def test_done_code_after_last_hop():
    engine = engine_with(Profile(link_rate=LINK_10G), hops=(HOP, 9, 10))
    assert engine.visit(frame(0, hop=1)).hop == 2
    assert engine.visit(frame(0, hop=2)).hop == DONE_HOP


@pytest.mark.parametrize("length, index", [(0, 0), (7, 0), (7, 5), (3, 3), (3, 6), (3, 7)])
def test_invalid_paths(length, index):
    engine = engine_with(Profile(link_rate=LINK_10G), hops=(HOP, 9, 10, 11, 12, 13), length=length)
    states = [list(memory) for memory in engine.state_ram]
    output = engine.visit(frame(1_000_000, hop=index))
    assert (output.time, output.hop, output.cause) == (1_000_000, DONE_HOP, CAUSE_INVALID)
    assert engine.visit_generator == VISIT_RESET
    assert engine.state_ram == states


def test_random_loss_writes_state():
    engine = engine_with(Profile(link_rate=LINK_10G, delay=500, loss_bound=0x1234))
    engine.write_register(REG_SEED, 0x00001233)
    output = engine.visit(frame(1_000_000))
    assert (output.time, output.hop, output.cause) == (1_018_000, DONE_HOP, CAUSE_LOSS)
    assert engine.state(HOP).departure == 1_018_000


def test_no_loss_at_bound():
    engine = engine_with(Profile(link_rate=LINK_10G, loss_bound=0x1233))
    engine.write_register(REG_SEED, 0x00001233)
    assert engine.visit(frame(1_000_000)).cause == CAUSE_NONE


def test_jitter():
    engine = engine_with(Profile(link_rate=LINK_10G, jitter_bound=0x10000))
    assert engine.visit(frame(0)).time == 18_000 + 0x5EED
    engine = engine_with(Profile(link_rate=LINK_10G, jitter_bound=0xFFFFF))
    assert engine.visit(frame(0)).time == 18_000 + (0x5EED * 0xFFFFF >> 16)


def test_due_time_wraps():
    engine = engine_with(Profile(link_rate=LINK_10G, delay=0x3FFFFFFF))
    assert engine.visit(frame(0xFFFFF000)).time == (0xFFFFF000 + 18_000 + 0x3FFFFFFF) & 0xFFFFFFFF


# generators

def test_visit_generator_first_values():
    values = [VISIT_RESET]
    for _ in range(3):
        values.append(visit_step(values[-1]))
    assert values == [0x5EED0001, 0x8C768000, 0x463B4000, 0x231DA000]


def test_seed_zero_loads_one():
    engine = Engine()
    engine.write_register(REG_SEED, 0)
    assert (engine.visit_generator, engine.read_register(REG_SEED)) == (1, 0)


def test_lane_generator_first_values():
    values = [0xACE1]
    for _ in range(3):
        values.append(lane_step(values[-1]))
    assert values == [0xACE1, 0x5670, 0xAB38, 0x559C]


def test_weighted_share():
    assert service_share(LINK_10G, 0) == LINK_10G
    assert service_share(LINK_10G, 128) == service_code(5, 0xC00)
    assert service_share(service_code(1, 2458), 1) == service_code(1, 2477)
    assert service_share(0, 300) == 0


def test_normalisation_overflow():
    # 4095 x 636 / 128 = 20347, halved three times to 2543
    assert service_share(service_code(4, 4095), 508) == service_code(7, 2543)


def test_normalisation_saturates():
    assert service_share(service_code(13, 4095), 508) == 0xFFFF


def test_sweep_updates_sources_and_service():
    engine = Engine()
    sources = [Source(on=0, timer=0, on_code=3, off_code=1, weight=64),
               Source(on=1, timer=5, on_code=1, off_code=1, weight=32),
               Source(on=1, timer=0, on_code=1, off_code=2, weight=100)]
    for word, data in enumerate(source_words(LINK_10G, sources)):
        load(engine, TABLE_SOURCE, source_index(1, word), data)
    engine.sweep()

    # hop 1 is local hop 0 of lane 1, whose generator starts at 0xBEEF
    first = engine.source_ram[1][0]
    second = engine.source_ram[1][1]
    assert Source.unpack(first) == Source(on=1, timer=0xBEEF & 7, on_code=3, off_code=1, weight=64)
    assert Source.unpack(first >> 28) == Source(on=1, timer=4, on_code=1, off_code=1, weight=32)
    assert Source.unpack(second) == Source(on=0, timer=lane_step(lane_step(0xBEEF)) & 3, on_code=1,
                                           off_code=2, weight=100)
    assert (first >> 56, second >> 56) == (LINK_10G >> 8, LINK_10G & 0xFF)
    assert engine.service(1) == service_share(LINK_10G, 96)
    assert engine.service_ram[0] == service_share(LINK_10G, 96) << 16


def test_sweep_steps_generator_for_every_source():
    engine = Engine()
    for word, data in enumerate(source_words(LINK_10G, [Source(timer=9)] * 4)):
        load(engine, TABLE_SOURCE, source_index(0, word), data)
    engine.sweep()
    expected = 0xACE1
    for _ in range(512):
        expected = lane_step(expected)
    assert engine.lane_generators[0] == expected


def test_zero_source_toggles():
    engine = Engine()
    engine.sweep()
    assert engine.source_ram[2][7] == (1 << 27) | (1 << 55)
    engine.sweep()
    assert engine.source_ram[2][7] == 0


# registers and layouts

def test_path_word_holds_two_flows():
    engine = Engine()
    low = Path(hops=(1, 2, 3))
    high = Path(hops=(511, 0, 256, 4, 5, 6))
    load(engine, TABLE_PATH, 0x155, high.pack() << 64 | low.pack())
    assert engine.path(0x155) == Path(hops=(1, 2, 3, 0, 0, 0), length=3)
    assert engine.path(0x157) == Path(hops=(511, 0, 256, 4, 5, 6), length=6)
    assert engine.path_ram[1][0x55] >> 118 & 7 == 6


def test_command_word():
    assert command_word(True, TABLE_SOURCE, 0x3FF) == 0x800403FF
    assert table_writes(TABLE_STATE, 9, 0xAABBCCDD11223344) == [
        (REG_DATA[0], 0x11223344), (REG_DATA[1], 0xAABBCCDD), (REG_COMMAND, 0x80020009)]


def test_state_read_clears_upper_staging():
    engine = Engine()
    for address in REG_DATA:
        engine.write_register(address, 0xFFFFFFFF)
    engine.set_state(6, State(departure=0x12345678, backlog=99, valid=1))
    engine.write_register(REG_COMMAND, command_word(False, TABLE_STATE, 6))
    assert [engine.read_register(address) for address in REG_DATA] == [0x12345678, 0x80000063, 0, 0]


@pytest.mark.parametrize("value", [command_word(True, TABLE_SERVICE, 0), command_word(True, 5, 0),
                                   command_word(False, TABLE_SERVICE, 128), command_word(True, TABLE_STATE, 512)])
def test_bad_commands(value):
    with pytest.raises(RegisterError):
        Engine().write_register(REG_COMMAND, value)


def test_descriptor_layout():
    descriptor = Descriptor(time=0xDEADBEEF, length=16383, flow=1023, hop=5, cause=2, reserved=7, buffer=1)
    word = descriptor.pack()
    assert word >> 96 == 0xDEADBEEF and word >> 82 & 0x3FFF == 16383 and word >> 69 & 7 == 5
    assert Descriptor.unpack(word) == descriptor


def test_scrub_boundary():
    now = 0x10000000
    assert scrub(State(departure=(now - (1 << 30)) & 0xFFFFFFFF, valid=1).pack(), now) == 0
    young = State(departure=(now - (1 << 30) + 1) & 0xFFFFFFFF, valid=1).pack()
    assert scrub(young, now) == young
    stale = State(departure=(now - (1 << 30)) & 0xFFFFFFFF, valid=0).pack()
    assert scrub(stale, now) == stale


# case files

def test_case_files_match_model():
    script = FilePath(__file__).with_name("make_cases.py")
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
