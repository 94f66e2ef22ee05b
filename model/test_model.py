"""Tests of the reference model and the case generator."""

import dataclasses
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import irt_model as irt  # noqa: E402

GENERATOR = Path(__file__).resolve().parent / "gen_cases.py"
MB = 1 << 20
UP = 10


def small_station() -> irt.Station:
    station = irt.Station()
    station.port_a[0] = irt.port_a(10, upstream=True, partition=1, domain=0)
    station.port_a[1] = irt.port_a(11, partition=1, domain=0, sv=True, tb=True)
    station.port_a[2] = irt.port_a(12, partition=1, domain=0, rr=True,
                                   cr=True, ec=True)
    station.port_a[3] = irt.port_a(13, partition=1, domain=0, uf=True)
    station.port_a[4] = irt.port_a(14, partition=2, domain=1)
    station.port_b[1] = irt.port_b(0x20, 0x2F)
    station.part[1] = UP
    station.part[2] = 40
    station.win_boundary = 0x1000
    station.win_granule = irt.win_granule(2, 10)
    station.mc_base = 0x40000
    station.mc_ctrl = irt.mc_ctrl(True, 0, 1, 4)

    irt.install_window(station, 0, 0x800, 16, 20, 1)
    irt.install_window(station, 0, 0x900, 4, 50, 2)
    irt.install_window(station, 0, 0x910, 4, 51, 1, attributes=1)
    irt.install_window(station, 0, 0x920, 8, 52, 1)
    irt.install_window(station, 0, 0x924, 8, 53, 1)
    irt.install_window(station, 0, 0x930, 4, 13, 1)
    irt.install_window(station, 0, 0x940, 4, 11, 1)
    irt.install_window(station, 1, 0x800, 16, 41, 2)

    station.bus0[0x30] = irt.bus_row(21, 1)
    station.bus0[0x31] = irt.bus_row(60, 3)
    station.permission[1 << 3 | 0] = 1 << 10 | 1 << 12 | 1 << 20 | 1 << 21
    station.permission[1 << 3 | 1] = 1 << 20
    station.group[2] = 1 << 10 | 1 << 11 | 1 << 12 | 1 << 20
    station.group[3] = 1 << 30
    return station


STATION = small_station()
REQUESTER = {0: 0x0100, 1: 0x2008, 2: 0x3000, 3: 0x3100, 4: 0x4000}


def run(port, header, traffic_class=0):
    return irt.lookup(STATION, header, irt.port_class(port, traffic_class))


def read(port, megabyte, **options):
    options.setdefault("requester", REQUESTER[port])
    return irt.memory_read(megabyte * MB + 0x40, **options)


def write(port, megabyte, **options):
    options.setdefault("requester", REQUESTER[port])
    return irt.memory_write(megabyte * MB + 0x40, **options)


# Hash and granules

def test_fold_worked_example():
    # 0xDEADBEEF: fields 0x2F, 0x3B, 0x1B, 0x2B, 0x1E and 0x3 XOR to 0x39
    assert irt.fold(0xDEADBEEF) == 57
    assert irt.fold(0x380) == 14
    assert irt.fold(0xC0000000) == 3


def test_granule_at_boundary():
    assert irt.granule_shift(STATION, 0xFFF) == 2
    assert irt.granule_shift(STATION, 0x1000) == 10
    assert irt.window_set(STATION, 0xFFF) == irt.fold(0x3FF) == 48
    assert irt.window_set(STATION, 0x1000) == irt.fold(4) == 4


def test_window_sets_span_boundary():
    assert irt.window_sets(STATION, 0xFFC, 8) == sorted({irt.fold(0x3FF), 4})
    assert irt.window_sets(STATION, 0xE00, 1) == [14]
    assert len(irt.window_sets(STATION, 0x400, 1024)) == 64


def test_install_refuses_full_set():
    station = irt.Station()
    station.win_granule = irt.win_granule(2, 2)
    for index in range(4):
        irt.install_window(station, 0, 0xE00 + index, 1, index, 0)
    with pytest.raises(ValueError, match="set 14 is full"):
        irt.install_window(station, 1, 0xE00, 1, 9, 0)
    assert irt.remove_window(station, 0, 0xE01, 1) == [14]
    irt.install_window(station, 1, 0xE00, 1, 9, 0)


def test_lookup_with_reset_settings():
    # Every station setting at zero gives one-megabyte granules everywhere,
    # so 0xABC00000 is looked up in set fold(0xABC) = 22
    station = irt.Station()
    assert irt.window_sets(station, 0xABC, 1) == [22]
    station.window[22] = irt.window_way(0, 0xABC, 1, 5, 0)
    header = irt.memory_read(0xABC00000, four_dw=False)
    assert irt.lookup(station, header, 0x10) == (1 << 5, irt.ROUTED)
    assert irt.lookup(station, irt.memory_read(0xABD00000), 0x10) == (0, irt.SELF_TARGET)


# Header decode

def test_address_3dw_and_4dw():
    three = irt.raw_header(0b000, 0, dw1=0, dw2=0x80012347, dw3=0xFFFFFFFF)
    assert irt.decode(three).address == 0x80012344
    four = irt.raw_header(0b001, 0, dw2=0x00000001, dw3=0x2345678B)
    assert irt.decode(four).address == 0x1_23456788
    assert irt.decode(irt.memory_read(0x1_2345_6780)).four_dw


def test_decode_fields():
    header = irt.config_request(0x3A10, requester=0xBEEF, type1=True)
    tlp = irt.decode(header)
    assert (tlp.kind, tlp.route) == ("cfg1", "id")
    assert (tlp.source_id, tlp.target_id) == (0xBEEF, 0x3A10)
    assert irt.decode(irt.memory_read(0x1000, at=2)).at == 2
    assert irt.decode(irt.message(0b101)).route == "implicit"
    assert irt.decode(irt.message(0b110)).route is None


# Status codes

def test_bad_port_and_class():
    header = read(1, 0x800)
    assert run(1, header, 8) == (0, irt.BAD_CLASS)
    assert irt.lookup(STATION, header, 0x90) == (0, irt.BAD_PORT)
    assert irt.lookup(STATION, header, 0x99) == (0, irt.BAD_PORT)


def test_unsupported_comes_before_source_validation():
    assert run(1, irt.io_request(0x100, requester=0x9900)) == (0, irt.UNSUPPORTED)
    assert run(1, irt.prefixed()) == (0, irt.UNSUPPORTED)
    assert run(1, irt.message(0b111, requester=0x2000)) == (0, irt.UNSUPPORTED)


def test_source_invalid_before_translation_blocked():
    assert run(1, read(1, 0x800, requester=0x4000)) == (0, irt.SOURCE_INVALID)
    assert run(1, read(1, 0x800, requester=0x4000, at=1)) == (0, irt.SOURCE_INVALID)
    assert run(1, read(1, 0x800, at=1)) == (0, irt.TRANSLATION_BLOCKED)
    assert run(1, irt.atomic(0x800 * MB, at=3, requester=0x2000)) == (
        0, irt.TRANSLATION_BLOCKED)


def test_translation_blocking_ignores_completions():
    completion = irt.completion(0x2000, 0x3000) | 1 << 106
    assert run(1, completion) == (1 << 21, irt.ROUTED)


def test_routed_and_miss():
    assert run(1, read(1, 0x800)) == (1 << 20, irt.ROUTED)
    assert run(1, read(1, 0x100)) == (1 << UP, irt.UPSTREAM_MISS)
    assert run(0, read(0, 0x100)) == (0, irt.UNROUTABLE)
    assert run(4, read(4, 0x800)) == (1 << 41, irt.ROUTED)


def test_address_above_52_bits_misses():
    header = read(1, 0x800, four_dw=True) | 1 << 52
    assert run(1, header) == (1 << UP, irt.UPSTREAM_MISS)


def test_redirect_and_egress():
    assert run(2, read(2, 0x800)) == (1 << UP, irt.REDIRECTED)
    assert run(2, read(2, 0x800), 1) == (0, irt.EGRESS_BLOCKED)
    completion = irt.completion(0x3000, 0x3000)
    assert run(2, completion) == (1 << UP, irt.REDIRECTED)
    assert run(1, irt.completion(0x2000, 0x3000)) == (1 << 21, irt.ROUTED)


def test_self_target_and_upstream_forwarding():
    assert run(1, read(1, 0x940)) == (0, irt.SELF_TARGET)
    assert run(3, read(3, 0x930)) == (1 << UP, irt.UPSTREAM_FORWARDED)


def test_window_checks_in_order():
    assert run(1, read(1, 0x924)) == (0, irt.MULTI_HIT)
    assert run(1, read(1, 0x920)) == (1 << 52, irt.ROUTED)
    assert run(1, read(1, 0x900)) == (0, irt.PARTITION_BLOCKED)
    assert run(1, write(1, 0x910)) == (0, irt.WRITE_PROTECTED)
    assert run(1, irt.atomic(0x910 * MB, requester=0x2000)) == (
        0, irt.WRITE_PROTECTED)
    assert run(1, read(1, 0x910)) == (1 << 51, irt.ROUTED)


def test_bus_partition_blocked():
    assert run(1, irt.config_request(0x3100, requester=0x2000)) == (
        0, irt.PARTITION_BLOCKED)
    assert run(1, irt.config_request(0x3200, requester=0x2000)) == (
        1 << UP, irt.UPSTREAM_MISS)


def test_multicast():
    group_two = (0x40000 + 4) * MB
    expected = 1 << 10 | 1 << 12 | 1 << 20
    assert run(1, irt.memory_write(group_two, requester=0x2000)) == (
        expected, irt.MULTICAST)
    assert run(2, irt.memory_write(group_two)) == (1 << 10 | 1 << 20, irt.MULTICAST)
    assert run(1, irt.memory_read(group_two, requester=0x2000)) == (
        1 << UP, irt.UPSTREAM_MISS)
    last = (0x40000 + 7) * MB
    assert run(1, irt.memory_write(last, requester=0x2000)) == (
        1 << 30, irt.MULTICAST)
    past = (0x40000 + 8) * MB
    assert run(1, irt.memory_write(past, requester=0x2000)) == (
        1 << UP, irt.UPSTREAM_MISS)


def test_multicast_needs_its_domain():
    assert run(4, irt.memory_write((0x40000 + 4) * MB)) == (1 << 40,
                                                             irt.UPSTREAM_MISS)


def test_messages():
    assert run(1, irt.message(0b000, requester=0x2000)) == (1 << UP, irt.IMPLICIT)
    assert run(0, irt.message(0b101)) == (0, irt.UNROUTABLE)
    assert run(1, irt.message(0b011, requester=0x2000)) == (0, irt.UNROUTABLE)
    assert run(0, irt.message(0b011)) == (1 << 12 | 1 << 20 | 1 << 21,
                                          irt.BROADCAST)
    assert run(1, irt.message(0b100, requester=0x2000)) == (0, irt.LOCAL)
    routed = irt.message(0b001, requester=0x2000, address=0x800 * MB)
    assert run(1, routed) == (1 << 20, irt.ROUTED)
    by_id = irt.message(0b010, requester=0x2000, target=0x3000)
    assert run(1, by_id) == (1 << 21, irt.ROUTED)


# Registers

def test_register_addresses():
    assert irt.port_a_addr(3) == 0x118
    assert irt.port_b_addr(3) == 0x11C
    assert irt.part_addr(5) == 0x214
    writes = irt.row_writes(irt.TABLE_BUS1, 0x30, 0x8000_0115)
    assert writes[0] == (0x20, 0x8000_0115)
    assert [address for address, _ in writes] == list(range(0x20, 0x44, 4))
    assert writes[-1] == (0x40, 0x3004)


def test_apb_writes_rebuild_the_station():
    rebuilt = irt.Station.from_writes(STATION.apb_writes())
    assert rebuilt.same_lookup_state(STATION)


def test_register_masks_and_errors():
    station = irt.Station()
    assert not station.write(irt.port_a_addr(0), 0xFFFFFFFF)
    assert station.port_a[0] == irt.PORT_A_MASK
    assert station.write(0x0400, 1)
    assert station.write(irt.REG_TABLE_CMD, irt.table_cmd(5, 0))
    assert station.write(irt.REG_TABLE_CMD, irt.table_cmd(irt.TABLE_BUS0, 0, word=1))
    station.write(irt.REG_MC_CTRL, irt.mc_ctrl(True, 0, 0, 100))
    assert station.mc_count == 64


def test_read_back_word():
    station = STATION.copy()
    index = irt.window_set(station, 0x920)
    station.write(irt.REG_TABLE_CMD, irt.table_cmd(irt.TABLE_WINDOW, index,
                                                   read=True, word=1))
    assert station.readback == station.window[index] >> 64 & irt.MASK64


# Case files

def test_check_passes_on_committed_cases():
    result = subprocess.run([sys.executable, str(GENERATOR), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_check_names_changed_and_missing_files(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(gen_cases.CASES, copy)
    routes = copy / "routes.hdr.hex"
    lines = routes.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("1" if lines[5][-1] == "0" else "0")
    routes.write_text("\n".join(lines) + "\n")
    (copy / "tables.mid.hex").unlink()
    result = subprocess.run([sys.executable, str(GENERATOR), "--check",
                             "--dir", str(copy)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "routes.hdr.hex" in result.stdout
    assert "tables.mid.hex: missing" in result.stdout
    assert "windows.hdr.hex" not in result.stdout


@pytest.fixture(scope="module")
def case_sets():
    return {case_set.name: case_set for case_set in gen_cases.generate()}


def test_record_layout(case_sets):
    for case_set in case_sets.values():
        for name, text in case_set.files().items():
            lines = text.splitlines()
            assert lines[0].startswith("// Generated by model/gen_cases.py")
            width = 80 if name.endswith(".hdr.hex") else 12
            assert all(len(line) == width for line in lines[1:]), name
            assert lines[-1] in ("f" * 80, "ffff00000000")
        links = {link: set() for link in range(8)}
        for case in case_set.cases:
            assert case.tag not in links[case.link]
            links[case.link].add(case.tag)
            value = int(case.line(), 16)
            assert value >> 184 & ((1 << 128) - 1) == case.header
            assert value >> 312 & 7 == case.link
            assert bool(value >> 315 & 1) == (case.alternative is not None)
            assert case.alternative != case.expected
        assert all(links.values()), case_set.name


def test_routes_cover_every_status(case_sets):
    statuses = [case.expected[1] for case in case_sets["routes"].cases]
    for status in irt.STATUS_NAMES:
        assert statuses.count(status) >= 8, irt.STATUS_NAMES[status]
    codes = {case.port_class for case in case_sets["routes"].cases}
    for code in range(8, 16):
        assert any(value >> 4 == code for value in codes)
        assert any(value & 0xF == code and value >> 4 < 8 for value in codes)


def hits(case_set, port_filter, megabyte, destination):
    for case in case_set.cases:
        tlp = irt.decode(case.header)
        if (tlp.address >> 20 == megabyte and port_filter(case.port_class >> 4)
                and case.expected == (1 << destination, irt.ROUTED)):
            return True
    return False


def test_windows_set_contents(case_sets):
    windows = dataclasses.replace(case_sets["windows"], cases=[
        case for case in case_sets["windows"].cases if not case.cleared])
    domain0 = lambda port: port < 4  # noqa: E731
    domain1 = lambda port: port >= 4  # noqa: E731
    for window in gen_cases.PACKED_WINDOWS + gen_cases.LARGE_WINDOWS:
        assert hits(windows, domain0, window.base, window.destination)
        assert hits(windows, domain0, window.end - 1, window.destination)
    shared0, shared1 = gen_cases.SHARED_RANGE
    assert hits(windows, domain0, shared0.base, shared0.destination)
    assert hits(windows, domain1, shared1.base, shared1.destination)
    huge = gen_cases.HUGE_WINDOW
    for megabyte in (huge.base, huge.end - 1, huge.base + huge.size // 2):
        assert hits(windows, domain1, megabyte, huge.destination)
    past = [case for case in windows.cases
            if irt.decode(case.header).address >> 20 == huge.end]
    assert past and all(case.expected[1] in (irt.UPSTREAM_MISS, irt.UNROUTABLE)
                        for case in past)
    for window in gen_cases.FAR_WINDOWS:
        port_filter = domain1 if window.domain else domain0
        assert hits(windows, port_filter, window.base, window.destination)
        assert hits(windows, port_filter, window.end - 1, window.destination)
    high = [case for case in windows.cases
            if irt.decode(case.header).address >> 52]
    assert len(high) >= 12
    assert all(case.expected[1] in (irt.UPSTREAM_MISS, irt.UNROUTABLE)
               for case in high)


def test_multicast_set_contents(case_sets):
    cases = case_sets["multicast"].cases
    exact = [case for case in cases
             if irt.decode(case.header).address == 0x80_0000_0000
             and case.port_class >> 4 >= 4]
    assert (1 << 40, irt.ROUTED) in [case.expected for case in exact]
    assert all(case.expected[1] != irt.MULTICAST for case in exact)
    station = irt.Station.from_writes(case_sets["multicast"].setup)
    own_cleared = 0
    for case in cases:
        if case.expected[1] == irt.MULTICAST:
            group = (irt.decode(case.header).address >> 20) - 0x80000
            own = station.port(case.port_class >> 4).fabric_port
            own_cleared += station.group[group] >> own & 1
    assert own_cleared >= 5
    reads = [case for case in cases
             if irt.decode(case.header).kind.startswith("mrd")
             and irt.decode(case.header).address >> 20 in range(0x80000, 0x80040)]
    assert reads and all(case.expected[1] != irt.MULTICAST for case in reads)


def test_mid_writes_give_old_or_new(case_sets):
    for name in ("multicast", "settings", "tables"):
        case_set = case_sets[name]
        station = irt.Station.from_writes(case_set.setup)
        states = [station.copy()]
        for address, data in case_set.mid:
            assert not station.write(address, data)
            states.append(station.copy())
        changed = 0
        for case in case_set.cases:
            new = case.alternative or case.expected
            results = {irt.lookup(state, case.header, case.port_class)
                       for state in states}
            assert irt.lookup(states[0], case.header, case.port_class) == case.expected
            assert irt.lookup(states[-1], case.header, case.port_class) == new
            assert results <= {case.expected, new}
            changed += case.alternative is not None
        assert changed >= len(case_set.cases) // 3, name


def test_switch_is_the_write_that_changes_the_result(case_sets):
    for name in ("multicast", "settings", "tables"):
        case_set = case_sets[name]
        station = irt.Station.from_writes(case_set.setup)
        states = gen_cases.write_states(station, case_set.mid)
        assert len(states) - 1 == sum(gen_cases.takes_bubble(address, data)
                                      for address, data in case_set.mid)
        for case in case_set.cases:
            value = int(case.line(), 16)
            assert value & 0xFFFF == case.switch
            if case.alternative is None:
                assert case.switch == 0
                continue
            assert 1 <= case.switch < len(states), name
            for index, state in enumerate(states):
                result = irt.lookup(state, case.header, case.port_class)
                wanted = case.alternative if index >= case.switch else case.expected
                assert result == wanted, (name, index)


def test_bubble_writes():
    assert gen_cases.takes_bubble(irt.port_b_addr(7), 0)
    assert gen_cases.takes_bubble(irt.part_addr(15), 0)
    assert gen_cases.takes_bubble(irt.REG_WIN_GRANULE, 0)
    assert gen_cases.takes_bubble(irt.REG_TABLE_CMD, irt.table_cmd(3, 5))
    assert not gen_cases.takes_bubble(irt.REG_TABLE_CMD, irt.table_cmd(3, 5, read=True))
    assert not gen_cases.takes_bubble(irt.stage_addr(7), 0)
    assert not gen_cases.takes_bubble(irt.REG_IRQ_ENABLE, 3)


def test_cleared_station_records(case_sets):
    cleared = irt.Station()
    for name, case_set in case_sets.items():
        marked = [case for case in case_set.cases if case.cleared]
        for case in marked:
            assert int(case.line(), 16) >> 316 & 1
            assert case.alternative is None
            assert case.expected == irt.lookup(cleared, case.header, case.port_class)
        if name == "windows":
            assert len(marked) == gen_cases.CLEARED_HEADERS
            assert len({case.link for case in marked}) == 8
        else:
            assert not marked, name


def test_reset_settings_set_contents(case_sets):
    case_set = case_sets["reset_settings"]
    station_registers = range(irt.REG_MC_BASE, irt.REG_WIN_GRANULE + 4)
    assert not [address for address, _ in case_set.setup if address in station_registers]
    station = irt.Station.from_writes(case_set.setup)
    sets = set()
    kinds = set()
    for case in case_set.cases:
        tlp = irt.decode(case.header)
        assert case.expected == irt.lookup(station, case.header, case.port_class)
        if case.expected[1] == irt.ROUTED and tlp.route == "address":
            sets.add(irt.fold(tlp.address >> 20))
            kinds.add(tlp.four_dw)
    assert sets == set(range(64))
    assert kinds == {False, True}
    example = irt.memory_read(gen_cases.EXAMPLE_WINDOW.base * MB, four_dw=False)
    assert (example, 0x10, (1 << 5, irt.ROUTED)) in [
        (case.header, case.port_class, case.expected) for case in case_set.cases]
