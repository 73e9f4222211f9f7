import argparse
import json
import math
import re
import subprocess
import sys
import tempfile

from openroad import Design, Tech

# the outline is fixed from RTL freeze on: run r08's synthesis at 53% utilisation over the core less the
# keep-out gave a 2,076 um core and a 2,807 um die, and the plan's floorplan section derives it
CORE_SIDE = 2076.0
KEEPOUT = 250.0
SUPPLY_CLEARANCE = 400.0
CHANNEL_MIN = 150.0

# pad ring: bond pad and seal ring outside the pad row, then the pad cells
BONDPAD = 70.0
SEALRING_OFFSET = 70.0
# room between the core and the pad row for the core ring and its straps to the pads
CORE_TO_PADS = 45.0

# band heights of the plan for a 1.77 mm core, scaled with the core
NORTH_BAND = 300.0
LANE_STRIP = 470.0
SOUTH_BAND = 400.0

# space beside the south macros for their pins and the wires around them
MACRO_SPACING = 40.0
# least PWell between NWells of different nets (the kit's rule NW.b1), in um
NWELL_SPACING = 1.8

# pad order on each side, west and east from south to north, north and south from west to east
PADS = {
    "IO_WEST": [
        "vdd_w0", "vss_w0", "iovss_w0", "bra_data_0", "bra_data_1", "bra_data_2", "bra_data_3", "vdd_w1",
        "vss_w1", "bra_data_4", "bra_data_5", "bra_data_6", "bra_data_7", "iovdd_w0", "bra_frame", "ddc_clk",
    ],
    "IO_NORTH": [
        "brb_frame", "brb_data_0", "vdd_n0", "brb_data_1", "iovdd_n0", "brb_data_2", "vss_n0", "clk",
        "iovss_n0", "brb_data_3", "brb_data_4", "brb_data_5", "brb_data_6", "brb_data_7", "rst_n", "slot_strobe",
    ],
    "IO_EAST": [
        "vss_e0", "out_valid", "out_data_0", "iovss_e0", "out_data_1", "out_data_2", "vdd_e0", "out_data_3",
        "iovdd_e0", "out_clk", "out_data_4", "out_data_5", "out_data_6", "out_data_7", "irq",
    ],
    "IO_SOUTH": [
        "vdd_s0", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "vss_s0", "iovdd_s0", "tck", "tms",
        "tdi", "tdo", "trst_n", "iovss_s0", "vdd_s1", "test_mode", "scan_en", "vss_s1",
    ],
}
SUPPLY_PAD = re.compile(r"u_pad_(io)?(vdd|vss)_[wnes]\d+$")

LANE_RAM = re.compile(r"u_core\.u_lane\[(\d+)\]\.u_(filter|corr|slot)_ram\.u_macro$")
LOOP_RAM = "u_core.u_loop_ram.u_macro"
OUT_RAM = "u_core.u_out_ram.u_macro"


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid, mode=round):
    # a small margin keeps exact multiples from slipping a step through rounding error
    steps = value / grid
    if mode is math.ceil:
        steps -= 1e-9
    elif mode is math.floor:
        steps += 1e-9
    return round(mode(steps) * grid, 6)


def plain(name):
    return name.replace("\\", "")


def box_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def load(path, liberty):
    # the tech and design objects must outlive the block, or the database is freed under it
    global tech, design
    tech = Tech()
    for library in liberty:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(path)
    # the floorplan stage takes out the buffers that abc added, so the core is sized without them
    design.evalTclString("remove_buffers")
    return design.getBlock()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    cell_area = 0.0
    macros = {}
    pads = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = plain(inst.getName())
        if master.isBlock():
            macros[name] = (inst.getName(), master.getWidth() / dbu, master.getHeight() / dbu)
        elif master.isPad():
            pads[name] = master.getName()
        elif master.isCore():
            cells += 1
            cell_area += area
    return cells, cell_area, macros, pads


def site_size(block):
    dbu = block.getDbUnitsPerMicron()
    for lib in block.getDataBase().getLibs():
        for site in lib.getSites():
            if site.getName() == "CoreSite":
                return site.getWidth() / dbu, site.getHeight() / dbu
    fail("no CoreSite in the libraries")


def pad_size(block):
    dbu = block.getDbUnitsPerMicron()
    master = block.getDataBase().findMaster("sg13g2_IOPadIn")
    if master is None:
        fail("sg13g2_IOPadIn is not loaded")
    return master.getWidth() / dbu, master.getHeight() / dbu


# where the units of the core sit: input side in the north band, control, combiner and output in the south band
NORTH_UNITS = ("u_capture_a", "u_capture_b", "u_demux", "u_disc")
# inside a lane only the slot-buffer interface sits in the south band, at the buffer's pins
SOUTH_LANE_UNITS = ("u_slot_port",)
CONTROL_PORT = re.compile(r"(^|_)(clk|rst_n|rst_clk_n|test_enable|test_mode|scan_en)$")


def users_of(module):
    users = {}
    for cell_name, cell in module["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, set()).add(cell_name)
    return users


def lane_crossings(rtl, liberty):
    # elaborate the core without synthesis, place each end of every lane wire in a band and count the band changes
    with tempfile.TemporaryDirectory() as folder:
        netlist = f"{folder}/core.json"
        script = (
            f"read_liberty -lib {' '.join(liberty)}; "
            f"read_slang --top mcrx_core --keep-hierarchy -D SYNTHESIS {' '.join(rtl)}; "
            f"write_json {netlist}"
        )
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"yosys could not elaborate mcrx_core:\n{run.stdout}{run.stderr}")
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]
    core = modules.get("mcrx_core")
    if core is None:
        fail("mcrx_core is missing from the elaborated RTL")
    core_users = users_of(core)

    def core_band(cell_name, index):
        if cell_name in (f"u_lane[{index}].u_filter_ram", f"u_lane[{index}].u_corr_ram"):
            return "strip"
        if cell_name.startswith("u_lane["):
            return "lane" if cell_name.endswith(".u_datapath") else "south"
        return "north" if cell_name in NORTH_UNITS else "south"

    def bands_of(cell_name, index, seen):
        # glue logic of the core takes the bands of the units around it
        if not cell_name.startswith("$"):
            return {core_band(cell_name, index)}
        found = set()
        seen = seen | {cell_name}
        for bits in core["cells"][cell_name]["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    for other in core_users.get(bit, set()) - seen:
                        if not other.startswith("$"):
                            found.add(core_band(other, index))
        return found or {"south"}

    lanes = {}
    for cell_name, cell in core["cells"].items():
        match = re.fullmatch(r"u_lane\[(\d+)\]\.u_datapath", cell_name)
        if not match:
            continue
        index = int(match.group(1))
        lane = modules[cell["type"]]
        lane_users = users_of(lane)
        counts = {"top": {}, "bottom": {}}

        def cross(ends, group, bits=1):
            if "north" in ends and ends - {"north"}:
                counts["top"][group] = counts["top"].get(group, 0) + bits
            if "south" in ends and ends - {"south"}:
                counts["bottom"][group] = counts["bottom"].get(group, 0) + bits

        # lane ports: the lane end is the strip unless only the slot-buffer interface uses the bit
        for port, bits in cell["connections"].items():
            if CONTROL_PORT.search(port):
                continue
            group = port.split("_")[0]
            inner_bits = lane["ports"][port]["bits"]
            for outer, inner in zip(bits, inner_bits):
                if not isinstance(outer, int):
                    continue
                inside = lane_users.get(inner, set())
                lane_end = "south" if inside and all(user in SOUTH_LANE_UNITS for user in inside) else "strip"
                ends = {lane_end}
                for user in core_users.get(outer, set()) - {cell_name}:
                    for band in bands_of(user, index, {cell_name}):
                        ends.add(lane_end if band == "lane" else band)
                cross(ends, group)

        # wires inside the lane between the strip and the slot-buffer interface
        for unit in SOUTH_LANE_UNITS:
            if unit not in lane["cells"]:
                continue
            for port, bits in lane["cells"][unit]["connections"].items():
                if CONTROL_PORT.search(port):
                    continue
                for bit in bits:
                    if isinstance(bit, int) and lane_users.get(bit, set()) - set(SOUTH_LANE_UNITS):
                        cross({"south", "strip"}, f"{unit}.{port.split('_')[0]}")
        lanes[index] = counts
    if not lanes:
        fail("no u_lane[*].u_datapath instance in mcrx_core")
    return lanes


def channel_report(block, width, lanes, fastroute):
    tech = block.getDataBase().getTech()
    adjustment = {}
    with open(fastroute) as handle:
        for line in handle:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", line)
            if match:
                adjustment[match.group(1)] = float(match.group(2))
    dbu = block.getDbUnitsPerMicron()
    tracks = 0
    usable = 0
    rows = []
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING" or layer.getDirection() != "VERTICAL":
            continue
        if layer.getRoutingLevel() < 2 or layer.getRoutingLevel() > 5:
            continue
        pitch = layer.getPitchX() / dbu
        count = int(width / pitch)
        kept = int(count * (1.0 - adjustment.get(layer.getName(), 0.0)))
        tracks += count
        usable += kept
        rows.append(f"  {layer.getName():8s} pitch {pitch:.2f} um  {count:4d} tracks  {kept:4d} after the global-route reduction")
    print(f"channel between the lane columns: {width:.1f} um, {usable} usable vertical tracks ({tracks} in all)")
    print("\n".join(rows))
    for segment, place in (("top", "between the filter histories, north band to lane strip"),
                           ("bottom", "between the correlator histories and slot buffers, lane strip to south band")):
        wires = 0
        for index in sorted(lanes):
            groups = lanes[index][segment]
            wires += sum(groups.values())
            listing = ", ".join(f"{group} {bits}" for group, bits in sorted(groups.items()))
            print(f"  {segment} segment, lane {index}: {sum(groups.values())} wires ({listing})")
        verdict = "fits" if wires <= usable else "does not fit"
        print(f"channel {segment} segment ({place}): {wires} wires of both lanes against {usable} tracks, "
              f"{100.0 * wires / max(usable, 1):.0f}% used, {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    options = parser.parse_args()

    block = load(options.odb, options.liberty)
    cells, cell_area, macros, pads = measure(block)
    site_width, row_height = site_size(block)
    pad_width, pad_height = pad_size(block)
    macro_area = sum(width * height for _, width, height in macros.values())

    side = CORE_SIDE

    lane_macros = {}
    for name, (_, width, height) in macros.items():
        match = LANE_RAM.fullmatch(name)
        if match:
            lane_macros.setdefault(int(match.group(1)), {})[match.group(2)] = (name, width, height)
    if sorted(lane_macros) != [0, 1] or any(len(group) != 3 for group in lane_macros.values()):
        fail(f"this floorplan holds two lanes of three macros, found {sorted(lane_macros)}")
    for name in (LOOP_RAM, OUT_RAM):
        if name not in macros:
            fail(f"{name} is missing")
    lane_width = max(width for group in lane_macros.values() for _, width, _ in group.values())
    lane_height = max(height for group in lane_macros.values() for _, _, height in group.values())

    # the lane columns and their channel set the least side
    least_side = 2 * lane_width + CHANNEL_MIN
    if side < least_side:
        fail(f"the fixed core side of {side:.1f} um is narrower than two lane columns and the channel ({least_side:.1f} um)")

    core_width = snap(side, site_width)
    core_height = snap(side, row_height)
    if core_width < least_side:
        core_width = snap(least_side, site_width, math.ceil)
    ring = BONDPAD + SEALRING_OFFSET + pad_height + CORE_TO_PADS
    core_x = snap(ring, site_width, math.ceil)
    core_y = snap(ring, row_height, math.ceil)
    die = math.ceil(max(core_x + core_width, core_y + core_height) + ring)
    core = (core_x, core_y, core_x + core_width, core_y + core_height)
    keepout = (core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3])
    utilisation = (cell_area + macro_area) / (core_width * core_height - KEEPOUT * KEEPOUT)

    # bands from north to south, scaled with the core
    free = core_height - 3 * lane_height
    scale = free / (NORTH_BAND + LANE_STRIP + SOUTH_BAND)
    north = NORTH_BAND * scale
    strip = LANE_STRIP * scale
    if north < KEEPOUT + MACRO_SPACING:
        fail(f"the north band of {north:.1f} um does not clear the keep-out")

    placements = []
    for index, group in sorted(lane_macros.items()):
        x = core[0] if index == 0 else core[2] - lane_width
        filter_y = core[3] - north - lane_height
        corr_y = filter_y - strip - lane_height
        slot_y = corr_y - lane_height
        placements.append((group["filter"][0], x, filter_y, "R0"))
        placements.append((group["corr"][0], x, corr_y, "MX"))
        placements.append((group["slot"][0], x, slot_y, "R0"))
    channel = core_width - 2 * lane_width

    _, out_width, out_height = macros[OUT_RAM]
    _, loop_width, loop_height = macros[LOOP_RAM]
    out_x = core[2] - out_width
    loop_x = min(core[0] + (core_width - loop_width) / 2, out_x - MACRO_SPACING - loop_width)
    placements.append((OUT_RAM, out_x, core[1], "MX"))
    placements.append((LOOP_RAM, loop_x, core[1], "MX"))
    if slot_y - core[1] < out_height + MACRO_SPACING:
        fail("the south band is too low for the output buffer")

    known = set(macros)
    placed = {name for name, *_ in placements}
    if known != placed:
        fail(f"macros without a place: {sorted(known - placed)}")
    # on the site and row grid, never past the core's east edge
    placements = [(name, snap(x, site_width, math.floor), snap(y - core[1], row_height, math.floor) + core[1], orient)
                  for name, x, y, orient in placements]
    # a slot buffer stands back to back under its correlator history; the two macros' NWells are of different
    # nets, and the kit wants 1.8 um of PWell between such wells (NW.b1), which the row grid alone left at
    # 1.44 um in run r06, so the slot buffer moves down by whole rows until the gap holds
    lowest = {}
    for index, group in lane_macros.items():
        corr_y = next(y for name, _, y, _ in placements if name == group["corr"][0])
        for position, (name, x, y, orient) in enumerate(placements):
            if name == group["slot"][0]:
                while corr_y - (y + group["slot"][2]) < NWELL_SPACING:
                    y -= row_height
                placements[position] = (name, x, y, orient)
                lowest[index] = y
    if min(lowest.values()) - core[1] < out_height + MACRO_SPACING:
        fail("the south band is too low for the output buffer")

    # pads spread evenly in their rows
    row_start = BONDPAD + SEALRING_OFFSET + pad_height
    row_length = die - 2 * row_start
    pad_rows = []
    planned = set()
    for row, names in PADS.items():
        pitch = row_length / len(names)
        if pitch < pad_width:
            fail(f"{row} holds {len(names)} pads in {row_length:.0f} um")
        for slot, short in enumerate(names):
            name = f"u_pad_{short}"
            if name not in pads:
                fail(f"{name} is not in the netlist")
            offset = math.floor(row_start + slot * pitch + (pitch - pad_width) / 2)
            inner = row_start - pad_height
            if row == "IO_NORTH":
                outline = (offset, die - row_start, offset + pad_width, die - inner)
            elif row == "IO_SOUTH":
                outline = (offset, inner, offset + pad_width, row_start)
            elif row == "IO_EAST":
                outline = (die - row_start, offset, die - inner, offset + pad_width)
            else:
                outline = (inner, offset, row_start, offset + pad_width)
            if SUPPLY_PAD.match(name):
                distance = box_distance(outline, keepout)
                if distance < SUPPLY_CLEARANCE:
                    fail(f"{name} lies {distance:.0f} um from the keep-out")
            pad_rows.append((row, name, offset))
            planned.add(name)
    unplanned = set(pads) - planned
    if unplanned:
        fail(f"pads without a side: {sorted(unplanned)}")

    lanes = lane_crossings(options.rtl, options.liberty)
    print(f"standard cells: {cells} cells, {cell_area:.0f} um2; macros: {len(macros)}, {macro_area:.0f} um2")
    print(f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), die {die} x {die} um, "
          f"utilisation {utilisation:.1%} of the core less the keep-out")
    print(f"bands: north {north:.1f} um, lane strip {strip:.1f} um, south {slot_y - core[1]:.1f} um")
    channel_report(block, channel, lanes, options.fastroute)

    with open(options.plan, "w") as plan:
        plan.write(f"# generated by flow/floorplan.py from {options.odb}\n")
        plan.write(f"set ::floorplan(die) {{0 0 {die} {die}}}\n")
        plan.write("set ::floorplan(core) {%.3f %.3f %.3f %.3f}\n" % core)
        plan.write(f"set ::floorplan(keepout_side) {KEEPOUT}\n")
        plan.write(f"set ::floorplan(io_offset) {BONDPAD + SEALRING_OFFSET}\n")
        plan.write(f"set ::floorplan(bondpad) {BONDPAD}\n")
        plan.write(f"set ::floorplan(utilisation) {utilisation:.4f}\n")
        plan.write("set ::floorplan(pads) {\n")
        for row, name, offset in pad_rows:
            plan.write(f"  {{{row} {name} {offset}}}\n")
        plan.write("}\n")
        plan.write("set ::floorplan(macros) {\n")
        for name, x, y, orient in placements:
            plan.write(f"  {{{{{macros[name][0]}}} {x:.3f} {y:.3f} {orient}}}\n")
        plan.write("}\n")


main()
