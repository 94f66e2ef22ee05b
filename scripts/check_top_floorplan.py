# Holds the placed irt_top and its flow settings to the floorplan targets.
# Run as: openroad -python -exit scripts/check_top_floorplan.py DB CONFIG
import os
import re
import sys

import odb

MAX_CHANNEL = 10.0
MIN_WEST_STRIP = 5.0
ALIGN = 0.1
HEADER_WIDTHS = {"hdr_valid": 1, "hdr_header": 128, "hdr_tag": 16, "hdr_port_class": 8, "hdr_ready": 1}
RESULT_WIDTHS = {"vec_valid": 1, "vec_ports": 64, "vec_tag": 16, "vec_status": 8, "vec_credit": 1}

results = []


def check(ok, text):
    results.append(ok)
    print(("pass: " if ok else "FAIL: ") + text)


def flow_setting(config, name):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/config.mk")
    for path in (config, platform):
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*(?:export\s+)?%s\s*[:?]?=\s*(\S+)" % name, line)
                if found:
                    return found.group(1)
    return None


def link_of(port):
    found = re.match(r"(\w+)\[(\d+)\]$", port)
    if not found:
        return port, None
    base, bit = found.group(1), int(found.group(2))
    widths = HEADER_WIDTHS if base.startswith("hdr_") else RESULT_WIDTHS
    return base, bit // widths[base] if base in widths else None


database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# Outline
die = block.getDieArea()
width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
corners = set(corners)
notch = {(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2), (width // 2, height), (0, height)}
check(die.xMin() == 0 and die.yMin() == 0 and width % 2 == 0 and height % 2 == 0 and corners == notch,
      "outline is %.3f x %.3f um less its northeast quarter" % (um(width), um(height)))
half_width, half_height = width / 2, height / 2

# Slices
slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
names = ["u_slice%d" % index for index in range(8)]
check(sorted(slices) == names and len({inst.getMaster().getName() for inst in slices.values()}) == 1,
      "eight instances u_slice0 to u_slice7 of one slice macro")
if sorted(slices) != names:
    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    sys.exit(1)
boxes = {name: slices[name].getBBox() for name in names}
slice_width = um(boxes["u_slice0"].getDX())
slice_height = um(boxes["u_slice0"].getDY())
west = sorted((name for name in names if (boxes[name].xMin() + boxes[name].xMax()) / 2 < half_width), key=lambda n: boxes[n].yMin())
east = sorted((name for name in names if (boxes[name].xMin() + boxes[name].xMax()) / 2 >= half_width), key=lambda n: boxes[n].yMin())
check(west == names[:6] and east == names[6:],
      "u_slice0 to u_slice5 in the west column from r0, u_slice6 and u_slice7 in the southeast column")
for column in (west, east):
    for row, name in enumerate(column):
        wanted = "MX" if row % 2 == 0 else "R0"
        check(slices[name].getOrient() == wanted, "%s in r%d is %s" % (name, row, wanted))

# Strips and channels
west_left = min(um(boxes[name].xMin()) for name in west)
west_right = max(um(boxes[name].xMax()) for name in west)
east_left = min(um(boxes[name].xMin()) for name in east)
check(west_left >= MIN_WEST_STRIP, "west strip %.3f um, at least %.0f" % (west_left, MIN_WEST_STRIP))
check(0 < east_left - west_right <= MAX_CHANNEL, "central channel %.3f um" % (east_left - west_right))
check(0 < um(half_width) - west_right <= MAX_CHANNEL,
      "channel beside the notch %.3f um" % (um(half_width) - west_right))
check(abs(east_left - um(half_width)) <= ALIGN, "southeast column starts at the notch's west edge")
east_strip = um(width) - max(um(boxes[name].xMax()) for name in east)
check(abs(east_strip - (west_left + east_left - west_right)) <= ALIGN,
      "east strip %.3f um is the west strip plus the central channel" % east_strip)
for column in (west, east):
    for lower, upper in zip(column, column[1:]):
        gap = um(boxes[upper].yMin() - boxes[lower].yMax())
        check(0 < gap <= MAX_CHANNEL, "channel %s to %s %.3f um" % (lower, upper, gap))
south = min(um(boxes[name].yMin()) for name in names)
check(0 < south <= MAX_CHANNEL, "south strip %.3f um" % south)
hub_channel = um(half_height) - slice_height - um(boxes[east[-1]].yMax())
check(0 < hub_channel <= MAX_CHANNEL, "channel below the hub %.3f um" % hub_channel)
check(abs(um(boxes[west[2]].yMax() - half_height)) <= ALIGN, "hub row r2 ends at the notch's south edge")
check(abs(um(boxes[west[-1]].yMax() - height)) <= ALIGN, "r5 reaches the north edge")

# Pins
sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pin_boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not pin_boxes:
        check(False, "%s placed" % bterm.getName())
        continue
    box = pin_boxes[0]
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if box.xMin() <= 0:
        side = "west"
    elif box.xMax() >= width:
        side = "east"
    elif box.yMin() <= 0:
        side = "south"
    elif box.yMax() >= height:
        side = "north"
    else:
        side = "notch"
    sides[bterm.getName()] = (side, um(x), um(y))

notch_pins = [name for name, (side, x, y) in sides.items()
              if side == "notch" or (side == "east" and y > um(half_height)) or side == "north"]
check(not notch_pins, "no pins on the notch or north edges %s" % notch_pins[:4])


def rows_of(name):
    box = boxes[name]
    return um(box.yMin()), um(box.yMax())


wrong = []
spans = {}
for name, (side, x, y) in sides.items():
    base, link = link_of(name)
    if base in HEADER_WIDTHS:
        if side != "west":
            wrong.append(name)
        elif link < 6 and not rows_of("u_slice%d" % link)[0] <= y <= rows_of("u_slice%d" % link)[1]:
            wrong.append(name)
        elif link == 6 and not y <= rows_of("u_slice0")[0]:
            wrong.append(name)
        elif link == 7 and not rows_of("u_slice1")[1] <= y <= rows_of("u_slice2")[0]:
            wrong.append(name)
    elif base in RESULT_WIDTHS or name == "vec_link_up":
        if side != "east":
            wrong.append(name)
        elif link is not None:
            low, high = spans.get(link, (y, y))
            spans[link] = (min(low, y), max(high, y))
    elif name == "clk":
        if side != "south" or not west_right <= x <= east_left:
            wrong.append(name)
    elif side != "south" or not east_left <= x <= east_left + slice_width:
        wrong.append(name)
check(not wrong, "pin sides: headers west, results east, the rest south %s" % wrong[:4])
for link in (6, 7):
    low, high = rows_of("u_slice%d" % link)
    inside = link in spans and low <= spans[link][0] and spans[link][1] <= high
    check(inside, "results of u_slice%d level with it" % link)
ordered = sorted(spans.items(), key=lambda item: item[1][0])
overlap = any(first[1][1] >= second[1][0] for first, second in zip(ordered, ordered[1:]))
check(len(spans) == 8 and not overlap, "result pins grouped by slice")

# Routing layers
lowest = flow_setting(sys.argv[2], "MIN_ROUTING_LAYER")
highest = flow_setting(sys.argv[2], "MAX_ROUTING_LAYER")
check(highest == "M7" and lowest in ("M1", "M2"), "flow routes %s to %s" % (lowest, highest))
top_level = tech.findLayer("M7").getRoutingLevel()
above = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                above.add(bterm.getName())
supply_layers = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            if box.getTechLayer().getRoutingLevel() > top_level:
                above.add(net.getName())
            supply_layers.add(box.getTechLayer().getName())
check(not above, "nothing above M7 %s" % sorted(above)[:4])
check("M7" in supply_layers, "supply straps on M7")

# Hub
# The hub's registers lie in the hub slot or in the channels around it, into
# which legalization may push a cell by a fraction of a micron. The log's
# input registers sit along the wire from the output registers instead.
hub_modules = ("u_register_file.", "u_apb_slave.", "u_violation_log.", "u_core_reset_sync.", "u_apb_reset_sync.")
hub_free = ("u_violation_log.violation", "u_violation_log.tag", "u_violation_log.status_code")
hub_low = boxes[east[-1]].yMax()
hub_west = west_right * dbu
outside = [inst.getName() for inst in block.getInsts()
           if inst.getName().startswith(hub_modules) and not inst.getName().startswith(hub_free)
           and not (hub_west <= inst.getBBox().xMin() and inst.getBBox().xMax() <= width
                    and hub_low <= inst.getBBox().yMin() and inst.getBBox().yMax() <= half_height)]
check(not outside, "hub registers in the hub slot and its channels, %d outside %s" % (len(outside), outside[:3]))

# East strip
# Each link's output registers and its credit input register stand in the
# strip east of the southeast column, within a few rows of their pin.
# Beside the hub slot, legalization may push one a fraction of a micron
# west of the slots' edge.
STRIP_ROWS = 8
STRIP_SLACK = 1.08
strip_field = re.compile(r"u_output_stage\.(vec_ports|vec_tag|vec_status|vec_valid|res_credit)\\?\[(\d+)\\?\]")
strip_west = max(boxes[name].xMax() for name in east)
row_height = block.getRows()[0].getSite().getHeight()
strip_registers = 0
misplaced = []
for inst in block.getInsts():
    found = strip_field.match(inst.getName())
    if not found:
        continue
    strip_registers += 1
    field = "vec_credit" if found.group(1) == "res_credit" else found.group(1)
    bterm = block.findBTerm("%s[%s]" % (field, found.group(2)))
    pin = bterm.getBPins()[0].getBBox() if bterm else None
    box = inst.getBBox()
    if (pin is None or box.xMin() < strip_west - STRIP_SLACK * dbu or box.xMax() > width
            or abs((box.yMin() + box.yMax()) / 2 - (pin.yMin() + pin.yMax()) / 2) > STRIP_ROWS * row_height):
        misplaced.append(inst.getName())
check(strip_registers == 720 and not misplaced,
      "output and credit registers in the east strip beside their pins, %d of 720 found, %d misplaced %s"
      % (strip_registers, len(misplaced), misplaced[:3]))

# Scan
# Every flop but the first stages of the synchronizers is a scan flop. Chains
# 0 to 31 pass through the slices, and 32 to 35 run through the top's own
# flops, each on one clock, from scan_in to scan_out.
first_stage = re.compile(r"(\.first_stage|_reset_sync\.stage\\?\[0\\?\])")
flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(len(plain) == 6 and all(first_stage.search(name) for name in plain),
      "%d scan flops, plain flops only the six synchronizer first stages %s" % (len(flops) - len(plain), plain[:6]))


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def reached(net):
    """Input pins and ports that a net reaches through buffers"""
    pins, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                nets.append(inst.findITerm("Y").getNet())
            else:
                pins.append(iterm)
    return pins, ports


def clock_source(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        source = driver.findITerm("CLK") if driver.getMaster().getName().startswith("ICG") else driver.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


chained = set()
for chain in range(36):
    net = block.findBTerm("scan_in[%d]" % chain).getNet()
    if chain < 32:
        slice_name, pin = "u_slice%d" % (chain // 4), "scan_in[%d]" % (chain % 4)
        pins, ports = reached(net)
        into = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in pins]
        out_net = slices[slice_name].findITerm("scan_out[%d]" % (chain % 4)).getNet()
        check(into == ["%s/%s" % (slice_name, pin)] and reached(out_net)[1] == ["scan_out[%d]" % chain],
              "scan chain %d through %s" % (chain, slice_name))
        continue
    length, clocks, fault = 0, set(), None
    while True:
        pins, ports = reached(net)
        scan_pins = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
        scan_ports = [port for port in ports if port.startswith("scan_out")]
        if len(scan_pins) + len(scan_ports) != 1:
            fault = "%d scan inputs after %d flops" % (len(scan_pins) + len(scan_ports), length)
            break
        if scan_ports:
            if scan_ports[0] != "scan_out[%d]" % chain:
                fault = "ends on %s" % scan_ports[0]
            break
        flop = scan_pins[0].getInst()
        if flop.getName() in chained:
            fault = "meets %s twice" % flop.getName()
            break
        chained.add(flop.getName())
        clocks.add(clock_source(flop.findITerm("CLK")))
        length += 1
        net = flop.findITerm("QN").getNet()
    wanted = {"pclk"} if chain == 35 else {"clk"}
    check(fault is None and clocks == wanted and length > 0,
          "scan chain %d: %d flops on %s%s" % (chain, length, sorted(clocks, key=str), ", " + fault if fault else ""))
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}
check(chained == scan_flops, "every scan flop on a top chain, %d left out" % len(scan_flops - chained))

print("%d passed, %d failed" % (results.count(True), results.count(False)))
sys.exit(0 if all(results) else 1)
