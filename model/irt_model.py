"""Reference model of the Oswego-IRT route and ACS lookup."""

from __future__ import annotations

from dataclasses import dataclass, field
from functools import lru_cache

# Status codes
ROUTED = 0x00
UPSTREAM_MISS = 0x01
REDIRECTED = 0x02
UPSTREAM_FORWARDED = 0x03
MULTICAST = 0x04
IMPLICIT = 0x05
BROADCAST = 0x06
LOCAL = 0x07
BAD_PORT = 0x80
BAD_CLASS = 0x81
UNSUPPORTED = 0x82
SOURCE_INVALID = 0x83
TRANSLATION_BLOCKED = 0x84
UNROUTABLE = 0x85
MULTI_HIT = 0x86
PARTITION_BLOCKED = 0x87
SELF_TARGET = 0x88
EGRESS_BLOCKED = 0x89
WRITE_PROTECTED = 0x8A

STATUS_NAMES = {
    ROUTED: "ROUTED",
    UPSTREAM_MISS: "UPSTREAM_MISS",
    REDIRECTED: "REDIRECTED",
    UPSTREAM_FORWARDED: "UPSTREAM_FORWARDED",
    MULTICAST: "MULTICAST",
    IMPLICIT: "IMPLICIT",
    BROADCAST: "BROADCAST",
    LOCAL: "LOCAL",
    BAD_PORT: "BAD_PORT",
    BAD_CLASS: "BAD_CLASS",
    UNSUPPORTED: "UNSUPPORTED",
    SOURCE_INVALID: "SOURCE_INVALID",
    TRANSLATION_BLOCKED: "TRANSLATION_BLOCKED",
    UNROUTABLE: "UNROUTABLE",
    MULTI_HIT: "MULTI_HIT",
    PARTITION_BLOCKED: "PARTITION_BLOCKED",
    SELF_TARGET: "SELF_TARGET",
    EGRESS_BLOCKED: "EGRESS_BLOCKED",
    WRITE_PROTECTED: "WRITE_PROTECTED",
}

# Table codes
TABLE_WINDOW = 0
TABLE_BUS0 = 1
TABLE_BUS1 = 2
TABLE_PERMISSION = 3
TABLE_GROUP = 4

TABLE_ROWS = {
    TABLE_WINDOW: 64,
    TABLE_BUS0: 256,
    TABLE_BUS1: 256,
    TABLE_PERMISSION: 128,
    TABLE_GROUP: 64,
}
TABLE_BITS = {
    TABLE_WINDOW: 256,
    TABLE_BUS0: 32,
    TABLE_BUS1: 32,
    TABLE_PERMISSION: 64,
    TABLE_GROUP: 64,
}

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_IRQ_STATUS = 0x0008
REG_IRQ_ENABLE = 0x000C
REG_LOG_DATA = 0x0010
REG_LOG_COUNT = 0x0014
REG_STAGE = 0x0020
REG_TABLE_CMD = 0x0040
REG_READBACK_LO = 0x0048
REG_READBACK_HI = 0x004C
REG_PORT_A = 0x0100
REG_PORT_B = 0x0104
REG_PART = 0x0200
REG_MC_BASE = 0x0300
REG_MC_CTRL = 0x0304
REG_WIN_BOUNDARY = 0x0308
REG_WIN_GRANULE = 0x030C

ID_VALUE = 0x49525401

# Writable bits of the settings registers
PORT_A_MASK = 0x003F1F7F
PORT_B_MASK = 0x0000FFFF
PART_MASK = 0x0000003F
MC_CTRL_MASK = 0x007F1F03
WIN_GRANULE_MASK = 0x00001F1F

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def port_a_addr(port: int) -> int:
    return REG_PORT_A + 8 * port


def port_b_addr(port: int) -> int:
    return REG_PORT_B + 8 * port


def part_addr(partition: int) -> int:
    return REG_PART + 4 * partition


def stage_addr(index: int) -> int:
    return REG_STAGE + 4 * index


# Field encoders

def port_a(fabric_port: int, upstream: bool = False, partition: int = 0,
           domain: int = 0, sv: bool = False, tb: bool = False,
           rr: bool = False, cr: bool = False, uf: bool = False,
           ec: bool = False) -> int:
    return ((fabric_port & 0x3F)
            | int(upstream) << 6
            | (partition & 0xF) << 8
            | (domain & 1) << 12
            | int(sv) << 16
            | int(tb) << 17
            | int(rr) << 18
            | int(cr) << 19
            | int(uf) << 20
            | int(ec) << 21)


def port_b(bus_lo: int, bus_hi: int) -> int:
    return (bus_lo & 0xFF) | (bus_hi & 0xFF) << 8


def mc_ctrl(enable: bool, domain: int = 0, shift: int = 0,
            count: int = 0) -> int:
    return (int(enable)
            | (domain & 1) << 1
            | (shift & 0x1F) << 8
            | (count & 0x7F) << 16)


def win_granule(low: int, high: int) -> int:
    return (low & 0x1F) | (high & 0x1F) << 8


def window_way(domain: int, base: int, size: int, destination: int,
               partition: int, attributes: int = 0, valid: bool = True) -> int:
    return (int(valid) << 63
            | (domain & 1) << 62
            | (base & MASK32) << 30
            | (size & 0xFFFF) << 14
            | (destination & 0x3F) << 8
            | (partition & 0xF) << 4
            | (attributes & 0xF))


def bus_row(destination: int, partition: int, valid: bool = True) -> int:
    return int(valid) << 31 | (partition & 0xF) << 8 | (destination & 0x3F)


def table_cmd(table: int, row: int, read: bool = False, word: int = 0,
              slice_index: int = 0) -> int:
    return (int(read)
            | (table & 0x7) << 1
            | (row & 0xFF) << 8
            | (word & 0x3) << 16
            | (slice_index & 0x7) << 24)


# Decoded settings

@dataclass(frozen=True)
class PortSettings:
    fabric_port: int
    upstream: bool
    partition: int
    domain: int
    sv: bool
    tb: bool
    rr: bool
    cr: bool
    uf: bool
    ec: bool
    bus_lo: int
    bus_hi: int

    @classmethod
    def from_registers(cls, a: int, b: int) -> PortSettings:
        return cls(fabric_port=a & 0x3F,
                   upstream=bool(a >> 6 & 1),
                   partition=a >> 8 & 0xF,
                   domain=a >> 12 & 1,
                   sv=bool(a >> 16 & 1),
                   tb=bool(a >> 17 & 1),
                   rr=bool(a >> 18 & 1),
                   cr=bool(a >> 19 & 1),
                   uf=bool(a >> 20 & 1),
                   ec=bool(a >> 21 & 1),
                   bus_lo=b & 0xFF,
                   bus_hi=b >> 8 & 0xFF)

    def register_a(self) -> int:
        return port_a(self.fabric_port, self.upstream, self.partition,
                      self.domain, self.sv, self.tb, self.rr, self.cr,
                      self.uf, self.ec)


@dataclass(frozen=True)
class Way:
    valid: bool
    domain: int
    base: int
    size: int
    destination: int
    partition: int
    attributes: int

    @classmethod
    def from_bits(cls, value: int) -> Way:
        return cls(valid=bool(value >> 63 & 1),
                   domain=value >> 62 & 1,
                   base=value >> 30 & MASK32,
                   size=value >> 14 & 0xFFFF,
                   destination=value >> 8 & 0x3F,
                   partition=value >> 4 & 0xF,
                   attributes=value & 0xF)


@lru_cache(maxsize=1024)
def _port_settings(a: int, b: int) -> PortSettings:
    return PortSettings.from_registers(a, b)


# Station state

@dataclass
class Station:
    port_a: list[int] = field(default_factory=lambda: [0] * 8)
    port_b: list[int] = field(default_factory=lambda: [0] * 8)
    part: list[int] = field(default_factory=lambda: [0] * 16)
    mc_base: int = 0
    mc_ctrl: int = 0
    win_boundary: int = 0
    win_granule: int = 0
    window: list[int] = field(default_factory=lambda: [0] * 64)
    bus0: list[int] = field(default_factory=lambda: [0] * 256)
    bus1: list[int] = field(default_factory=lambda: [0] * 256)
    permission: list[int] = field(default_factory=lambda: [0] * 128)
    group: list[int] = field(default_factory=lambda: [0] * 64)
    stage: list[int] = field(default_factory=lambda: [0] * 8)
    readback: int = 0

    def copy(self) -> Station:
        return Station(port_a=list(self.port_a), port_b=list(self.port_b),
                       part=list(self.part), mc_base=self.mc_base,
                       mc_ctrl=self.mc_ctrl, win_boundary=self.win_boundary,
                       win_granule=self.win_granule, window=list(self.window),
                       bus0=list(self.bus0), bus1=list(self.bus1),
                       permission=list(self.permission),
                       group=list(self.group), stage=list(self.stage),
                       readback=self.readback)

    def same_lookup_state(self, other: Station) -> bool:
        return (self.port_a == other.port_a and self.port_b == other.port_b
                and self.part == other.part
                and self.mc_base == other.mc_base
                and self.mc_ctrl == other.mc_ctrl
                and self.win_boundary == other.win_boundary
                and self.win_granule == other.win_granule
                and self.window == other.window and self.bus0 == other.bus0
                and self.bus1 == other.bus1
                and self.permission == other.permission
                and self.group == other.group)

    # Decoded views

    def port(self, index: int) -> PortSettings:
        return _port_settings(self.port_a[index], self.port_b[index])

    def upstream_port(self, partition: int) -> int:
        return self.part[partition] & 0x3F

    @property
    def mc_enable(self) -> bool:
        return bool(self.mc_ctrl & 1)

    @property
    def mc_domain(self) -> int:
        return self.mc_ctrl >> 1 & 1

    @property
    def mc_shift(self) -> int:
        return self.mc_ctrl >> 8 & 0x1F

    @property
    def mc_count(self) -> int:
        return min(self.mc_ctrl >> 16 & 0x7F, 64)

    @property
    def gran_lo(self) -> int:
        return self.win_granule & 0x1F

    @property
    def gran_hi(self) -> int:
        return self.win_granule >> 8 & 0x1F

    def bus_table(self, domain: int) -> list[int]:
        return self.bus1 if domain else self.bus0

    def table(self, code: int) -> list[int]:
        return {TABLE_WINDOW: self.window, TABLE_BUS0: self.bus0,
                TABLE_BUS1: self.bus1, TABLE_PERMISSION: self.permission,
                TABLE_GROUP: self.group}[code]

    # APB writes

    def write(self, address: int, data: int) -> bool:
        """Perform one APB write. Returns True when it ends with PSLVERR."""
        address &= 0xFFFC
        data &= MASK32
        if address in (REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                       REG_LOG_DATA, REG_LOG_COUNT, REG_READBACK_LO,
                       REG_READBACK_HI):
            return False
        if REG_STAGE <= address < REG_STAGE + 32:
            self.stage[(address - REG_STAGE) // 4] = data
            return False
        if address == REG_TABLE_CMD:
            return self._table_command(data)
        if REG_PORT_A <= address < REG_PORT_A + 64:
            port = (address - REG_PORT_A) // 8
            if address & 4:
                self.port_b[port] = data & PORT_B_MASK
            else:
                self.port_a[port] = data & PORT_A_MASK
            return False
        if REG_PART <= address < REG_PART + 64:
            self.part[(address - REG_PART) // 4] = data & PART_MASK
            return False
        if address == REG_MC_BASE:
            self.mc_base = data
        elif address == REG_MC_CTRL:
            self.mc_ctrl = data & MC_CTRL_MASK
        elif address == REG_WIN_BOUNDARY:
            self.win_boundary = data
        elif address == REG_WIN_GRANULE:
            self.win_granule = data & WIN_GRANULE_MASK
        else:
            return True
        return False

    def _table_command(self, command: int) -> bool:
        read = command & 1
        code = command >> 1 & 0x7
        row = command >> 8 & 0xFF
        word = command >> 16 & 0x3
        if code not in TABLE_ROWS or row >= TABLE_ROWS[code]:
            return True
        if code != TABLE_WINDOW and word != 0:
            return True
        table = self.table(code)
        if read:
            value = table[row]
            if code == TABLE_WINDOW:
                value >>= 64 * word
            self.readback = value & MASK64
            return False
        staged = sum(value << (32 * index)
                     for index, value in enumerate(self.stage))
        table[row] = staged & ((1 << TABLE_BITS[code]) - 1)
        return False

    def apply(self, writes: list[tuple[int, int]]) -> None:
        for address, data in writes:
            if self.write(address, data):
                raise ValueError(
                    f"APB write {address:#06x} <- {data:#010x} is refused")

    @classmethod
    def from_writes(cls, writes: list[tuple[int, int]]) -> Station:
        station = cls()
        station.apply(writes)
        return station

    def settings_writes(self) -> list[tuple[int, int]]:
        writes = []
        for port in range(8):
            writes.append((port_a_addr(port), self.port_a[port]))
            writes.append((port_b_addr(port), self.port_b[port]))
        for partition in range(16):
            writes.append((part_addr(partition), self.part[partition]))
        writes.append((REG_MC_BASE, self.mc_base))
        writes.append((REG_MC_CTRL, self.mc_ctrl))
        writes.append((REG_WIN_BOUNDARY, self.win_boundary))
        writes.append((REG_WIN_GRANULE, self.win_granule))
        return writes

    def table_writes(self) -> list[tuple[int, int]]:
        """Rows that differ from the cleared state, in table order."""
        writes = []
        for code in sorted(TABLE_ROWS):
            for row, value in enumerate(self.table(code)):
                if value:
                    writes.extend(row_writes(code, row, value))
        return writes

    def apb_writes(self) -> list[tuple[int, int]]:
        return self.table_writes() + self.settings_writes()


def row_writes(table: int, row: int, value: int) -> list[tuple[int, int]]:
    """STAGE0 to STAGE7, then the TABLE_CMD that writes the row."""
    writes = [(stage_addr(index), value >> (32 * index) & MASK32)
              for index in range(8)]
    writes.append((REG_TABLE_CMD, table_cmd(table, row)))
    return writes


# Window placement

def fold(value: int) -> int:
    value &= MASK32
    result = 0
    for offset in range(0, 32, 6):
        result ^= value >> offset & 0x3F
    return result


def granule_shift(station: Station, megabyte: int) -> int:
    if megabyte < station.win_boundary:
        return station.gran_lo
    return station.gran_hi


def window_set(station: Station, megabyte: int) -> int:
    """Set that a lookup of address bits 51:20 reads."""
    return fold(megabyte >> granule_shift(station, megabyte))


def window_sets(station: Station, base: int, size: int) -> list[int]:
    """Sets that a window of size MB at base MB hashes to."""
    end = min(base + size, 1 << 32)
    sets = set()
    regions = ((base, min(end, station.win_boundary), station.gran_lo),
               (max(base, station.win_boundary), end, station.gran_hi))
    for start, stop, shift in regions:
        if start >= stop:
            continue
        for granule in range(start >> shift, ((stop - 1) >> shift) + 1):
            sets.add(fold(granule))
            if len(sets) == 64:
                return sorted(sets)
    return sorted(sets)


def install_window(station: Station, domain: int, base: int, size: int,
                   destination: int, partition: int,
                   attributes: int = 0) -> list[tuple[int, int]]:
    """Store a window in a free way of every set it hashes to.

    Returns the (set, way) pairs used. Raises ValueError when a set is full,
    leaving the station unchanged.
    """
    value = window_way(domain, base, size, destination, partition,
                       attributes)
    placement = []
    for index in window_sets(station, base, size):
        row = station.window[index]
        for way in range(4):
            if not row >> (64 * way + 63) & 1:
                placement.append((index, way))
                break
        else:
            raise ValueError(f"window at {base:#x} MB: set {index} is full")
    for index, way in placement:
        station.window[index] |= value << (64 * way)
    return placement


def remove_window(station: Station, domain: int, base: int, size: int) -> list[int]:
    """Clear every way that holds the window. Returns the sets changed."""
    changed = []
    for index in range(64):
        row = station.window[index]
        for way in range(4):
            entry = Way.from_bits(row >> (64 * way) & MASK64)
            if (entry.valid and entry.domain == domain and entry.base == base
                    and entry.size == size):
                row &= ~(MASK64 << (64 * way))
                changed.append(index)
        station.window[index] = row
    return sorted(set(changed))


# Header fields

@dataclass(frozen=True)
class Decoded:
    fmt: int
    type: int
    kind: str
    route: str | None
    four_dw: bool
    address: int
    at: int
    source_id: int
    target_id: int
    completion: bool = False
    posted_write: bool = False
    write: bool = False
    memory: bool = False


MESSAGE_ROUTES = {0: "implicit", 1: "address", 2: "id", 3: "broadcast",
                  4: "local", 5: "implicit"}


@lru_cache(maxsize=65536)
def decode(header: int) -> Decoded:
    fmt = header >> 125 & 0x7
    type_ = header >> 120 & 0x1F
    four_dw = bool(fmt & 1)
    data = bool(fmt >> 1 & 1)
    if four_dw:
        address = ((header >> 32 & MASK32) << 32
                   | (header >> 2 & 0x3FFFFFFF) << 2)
    else:
        address = (header >> 34 & 0x3FFFFFFF) << 2
    common = dict(fmt=fmt, type=type_, four_dw=four_dw, address=address,
                  at=header >> 106 & 0x3, source_id=header >> 80 & 0xFFFF,
                  target_id=header >> 48 & 0xFFFF)
    size = "4" if four_dw else "3"

    if fmt >> 2:
        return Decoded(kind="prefix", route=None, **common)
    if type_ == 0b00000:
        name = "mwr" if data else "mrd"
        return Decoded(kind=name + size, route="address", posted_write=data,
                       write=data, memory=True, **common)
    if type_ == 0b00001:
        return Decoded(kind="mrdlk" + size, route="address", memory=True,
                       **common)
    if type_ in (0b01100, 0b01101, 0b01110):
        return Decoded(kind="atomic" + size, route="address", write=True,
                       memory=True, **common)
    if type_ in (0b00100, 0b00101):
        return Decoded(kind=f"cfg{type_ & 1}", route="id", **common)
    if type_ in (0b01010, 0b01011):
        name = "cpllk" if type_ & 1 else "cpl"
        return Decoded(kind=name, route="id", completion=True, **common)
    if type_ >> 3 == 0b10:
        routing = type_ & 0x7
        return Decoded(kind=f"msg{routing:03b}",
                       route=MESSAGE_ROUTES.get(routing), **common)
    if type_ == 0b00010:
        return Decoded(kind="io", route=None, **common)
    return Decoded(kind="reserved", route=None, **common)


# Lookup

def lookup(station: Station, header: int, port_class: int) -> tuple[int, int]:
    """Vector and status of one header."""
    port = port_class >> 4 & 0xF
    traffic_class = port_class & 0xF
    if port > 7:
        return 0, BAD_PORT
    if traffic_class > 7:
        return 0, BAD_CLASS

    tlp = decode(header)
    if tlp.route is None:
        return 0, UNSUPPORTED

    settings = station.port(port)
    if settings.sv:
        source_bus = tlp.source_id >> 8
        if not settings.bus_lo <= source_bus <= settings.bus_hi:
            return 0, SOURCE_INVALID
    if settings.tb and tlp.memory and tlp.at:
        return 0, TRANSLATION_BLOCKED

    up = station.upstream_port(settings.partition)
    permission = station.permission[settings.partition << 3 | traffic_class]
    context = _Context(station, tlp, settings, up, permission)

    if tlp.route == "address":
        return context.address_route()
    if tlp.route == "id":
        return context.id_route()
    if tlp.route == "implicit":
        if settings.upstream:
            return 0, UNROUTABLE
        return context.unicast(up, IMPLICIT)
    if tlp.route == "broadcast":
        if not settings.upstream:
            return 0, UNROUTABLE
        return permission & ~(1 << settings.fabric_port) & MASK64, BROADCAST
    return 0, LOCAL


@dataclass
class _Context:
    station: Station
    tlp: Decoded
    settings: PortSettings
    up: int
    permission: int

    def address_route(self) -> tuple[int, int]:
        station = self.station
        settings = self.settings
        if self.tlp.address >> 52:
            return self.miss()
        megabyte = self.tlp.address >> 20 & MASK32

        # Multicast
        if (self.tlp.posted_write and station.mc_enable
                and station.mc_domain == settings.domain
                and megabyte >= station.mc_base
                and (megabyte - station.mc_base) >> station.mc_shift
                < station.mc_count):
            group = (megabyte - station.mc_base) >> station.mc_shift
            vector = station.group[group] & ~(1 << settings.fabric_port)
            if settings.ec:
                vector &= self.permission
            return vector & MASK64, MULTICAST

        # Window table
        row = station.window[window_set(station, megabyte)]
        hits = []
        for way in range(4):
            entry = Way.from_bits(row >> (64 * way) & MASK64)
            if (entry.valid and entry.domain == settings.domain
                    and megabyte >= entry.base
                    and megabyte - entry.base < entry.size):
                hits.append(entry)
        if len(hits) > 1:
            return 0, MULTI_HIT
        if not hits:
            return self.miss()
        entry = hits[0]
        if entry.partition != settings.partition:
            return 0, PARTITION_BLOCKED
        if self.tlp.write and entry.attributes & 1:
            return 0, WRITE_PROTECTED
        return self.unicast(entry.destination, ROUTED)

    def id_route(self) -> tuple[int, int]:
        table = self.station.bus_table(self.settings.domain)
        row = table[self.tlp.target_id >> 8]
        if not row >> 31 & 1:
            return self.miss()
        if (row >> 8 & 0xF) != self.settings.partition:
            return 0, PARTITION_BLOCKED
        return self.unicast(row & 0x3F, ROUTED)

    def miss(self) -> tuple[int, int]:
        if self.settings.upstream:
            return 0, UNROUTABLE
        return self.unicast(self.up, UPSTREAM_MISS)

    def unicast(self, candidate: int, status: int) -> tuple[int, int]:
        settings = self.settings
        if candidate == settings.fabric_port:
            if not settings.uf:
                return 0, SELF_TARGET
            destination, status = self.up, UPSTREAM_FORWARDED
        elif (not settings.upstream and candidate != self.up
              and ((self.tlp.completion and settings.cr)
                   or (not self.tlp.completion and settings.rr))):
            destination, status = self.up, REDIRECTED
        else:
            destination = candidate
        if settings.ec and not self.permission >> destination & 1:
            return 0, EGRESS_BLOCKED
        return 1 << destination, status


# Header builders

def _header(fmt: int, type_: int, dw0_low: int, dw1: int, dw2: int,
            dw3: int) -> int:
    dw0 = (fmt & 0x7) << 29 | (type_ & 0x1F) << 24 | (dw0_low & 0xFFFFFF)
    return dw0 << 96 | (dw1 & MASK32) << 64 | (dw2 & MASK32) << 32 | (dw3 & MASK32)


def _dw0_low(length: int = 1, traffic_class: int = 0, at: int = 0,
             attr: int = 0) -> int:
    return ((traffic_class & 0x7) << 20
            | (attr & 0x3) << 12
            | (at & 0x3) << 10
            | (length & 0x3FF))


def _address_dwords(address: int, four_dw: bool, dw3: int) -> tuple[int, int]:
    if four_dw:
        return address >> 32 & MASK32, address & 0xFFFFFFFC
    return address & 0xFFFFFFFC, dw3


def _need_four_dw(address: int, four_dw: bool | None) -> bool:
    if four_dw is None:
        return address >> 32 != 0
    if not four_dw and address >> 32:
        raise ValueError(f"address {address:#x} needs a 4DW header")
    return four_dw


def memory_request(address: int, write: bool = False, four_dw: bool | None = None,
                   locked: bool = False, requester: int = 0, tag: int = 0,
                   length: int = 1, traffic_class: int = 0, at: int = 0,
                   byte_enables: int = 0x0F, dw3: int = 0) -> int:
    four = _need_four_dw(address, four_dw)
    fmt = int(four) | int(write) << 1
    dw2, dw3 = _address_dwords(address, four, dw3)
    dw1 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | (byte_enables & 0xFF)
    return _header(fmt, 0b00001 if locked else 0b00000,
                   _dw0_low(length, traffic_class, at), dw1, dw2, dw3)


def memory_read(address: int, **options) -> int:
    return memory_request(address, write=False, **options)


def memory_write(address: int, **options) -> int:
    return memory_request(address, write=True, **options)


def locked_read(address: int, **options) -> int:
    return memory_request(address, write=False, locked=True, **options)


ATOMIC_TYPES = {"fetchadd": 0b01100, "swap": 0b01101, "cas": 0b01110}


def atomic(address: int, operation: str = "fetchadd",
           four_dw: bool | None = None, requester: int = 0, tag: int = 0,
           traffic_class: int = 0, at: int = 0, dw3: int = 0) -> int:
    four = _need_four_dw(address, four_dw)
    dw2, dw3 = _address_dwords(address, four, dw3)
    length = 2 if operation != "cas" else 4
    dw1 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | 0xFF
    return _header(0b010 | int(four), ATOMIC_TYPES[operation],
                   _dw0_low(length, traffic_class, at), dw1, dw2, dw3)


def config_request(target: int, register: int = 0, type1: bool = False,
                   write: bool = False, requester: int = 0, tag: int = 0,
                   dw3: int = 0) -> int:
    dw1 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | 0x0F
    dw2 = (target & 0xFFFF) << 16 | (register & 0x3FC)
    return _header(0b010 if write else 0b000, 0b00101 if type1 else 0b00100,
                   _dw0_low(1), dw1, dw2, dw3)


def completion(completer: int, requester: int, data: bool = False,
               locked: bool = False, tag: int = 0, byte_count: int = 4,
               lower_address: int = 0, traffic_class: int = 0,
               length: int = 1, dw3: int = 0) -> int:
    dw1 = (completer & 0xFFFF) << 16 | (byte_count & 0xFFF)
    dw2 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | (lower_address & 0x7F)
    return _header(0b010 if data else 0b000, 0b01011 if locked else 0b01010,
                   _dw0_low(length if data else 0, traffic_class), dw1, dw2, dw3)


def message(routing: int, requester: int = 0, address: int = 0,
            target: int = 0, code: int = 0x20, data: bool = False,
            tag: int = 0, traffic_class: int = 0) -> int:
    """Message with routing subfield 0 to 7, always a 4DW header."""
    dw1 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | (code & 0xFF)
    if routing == 0b001:
        dw2, dw3 = address >> 32 & MASK32, address & 0xFFFFFFFC
    elif routing == 0b010:
        dw2, dw3 = (target & 0xFFFF) << 16, 0
    else:
        dw2, dw3 = 0, 0
    return _header(0b001 | int(data) << 1, 0b10000 | (routing & 0x7),
                   _dw0_low(1 if data else 0, traffic_class), dw1, dw2, dw3)


def io_request(address: int, write: bool = False, requester: int = 0,
               tag: int = 0, dw3: int = 0) -> int:
    dw1 = (requester & 0xFFFF) << 16 | (tag & 0xFF) << 8 | 0x0F
    return _header(0b010 if write else 0b000, 0b00010, _dw0_low(1), dw1,
                   address & 0xFFFFFFFC, dw3)


def prefixed(type_: int = 0b10000, dw0_low: int = 0, dw1: int = 0,
             dw2: int = 0, dw3: int = 0) -> int:
    """A TLP prefix as the first doubleword (Fmt 100)."""
    return _header(0b100, type_, dw0_low, dw1, dw2, dw3)


def raw_header(fmt: int, type_: int, dw0_low: int = 0, dw1: int = 0,
               dw2: int = 0, dw3: int = 0) -> int:
    return _header(fmt, type_, dw0_low, dw1, dw2, dw3)


def port_class(port: int, traffic_class: int) -> int:
    return (port & 0xF) << 4 | (traffic_class & 0xF)
