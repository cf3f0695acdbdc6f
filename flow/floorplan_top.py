import os
import re
import sys

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
out_dir = os.environ["OUT_DIR"]

# libraries and netlist
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ["L", "SL"]:
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram7_64x256.lef")
tech.readLef(os.environ["TILE_LEF"])
design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link("vbs_top")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def dbu_of(value):
    return int(round(value * dbu))


def index_of(inst, pattern):
    return tuple(int(n) for n in re.search(pattern, inst.getName()).groups())


# macros by master, indexed by their instance names
tiles = {}
srams = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "vbs_tile":
        tiles[index_of(inst, r"u_tile_(\d+)")[0]] = inst
    elif master == "fakeram7_64x256":
        srams[index_of(inst, r"u_sram_(\d+)_(\d+)")] = inst
if sorted(tiles) != list(range(8)) or sorted(srams) != [(t, b) for t in range(8) for b in range(2)]:
    sys.exit(f"floorplan: expected 8 tiles and 16 SRAMs, found {sorted(tiles)} and {sorted(srams)}")

tile_master = tiles[0].getMaster()
sram_master = srams[0, 0].getMaster()
tile_w, tile_h = um(tile_master.getWidth()), um(tile_master.getHeight())
sram_w, sram_h = um(sram_master.getWidth()), um(sram_master.getHeight())
site = next(lib.findSite("asap7sc7p5t") for lib in tech.getDB().getLibs() if lib.findSite("asap7sc7p5t"))
site_w, row_h = um(site.getWidth()), um(site.getHeight())

# sizes
tile_channel = 11.9
pair_channel = 16.0
band_gap = 5.0
margin = 4 * row_h
keepout = 45.0
clearance = 5.0
row_clearance = 2.5
utilization = 0.54
middle_channel = 16.0

# cell area by the architecture's definition
top_cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                    for i in block.getInsts() if not i.getMaster().isBlock())
if os.environ.get("TILE_CELL_AREA"):
    tile_cell_area = float(os.environ["TILE_CELL_AREA"])
else:
    if not os.path.isfile(os.environ.get("TILE_DB", "")):
        sys.exit(f"floorplan: no placed tile database at {os.environ.get('TILE_DB')!r} for the tile's cell area")
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, os.environ["TILE_DB"])
    tile_block = tile_db.getChip().getBlock()
    tile_cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                         for i in tile_block.getInsts()) / tile_block.getDbUnitsPerMicron() ** 2
cell_area = top_cell_area + 8 * tile_cell_area + 16 * sram_w * sram_h

# outline: width from the tile row, height from the utilization unless that leaves too
# little middle channel or puts the keep-out on the lower SRAM row
# the width has a little room for place_macro to snap the tiles onto the tracks
core_w = 4 * tile_w + 3 * tile_channel + 0.1
core_w = site_w * -(-core_w // site_w)
heights = {
    "utilization": (cell_area / utilization + keepout * keepout) / core_w,
    "middle channel": 2 * (tile_h + band_gap + sram_h) + middle_channel,
    "keep-out above the lower row": (margin + tile_h + band_gap + sram_h + row_clearance + keepout / 2) / 0.55 - 2 * margin,
}
binding = max(heights, key=heights.get)
core_h = row_h * -(-heights[binding] // row_h)
die_w = core_w + 2 * margin
die_h = core_h + 2 * margin
band = core_h - 2 * tile_h
print(f"floorplan: cells {cell_area:.0f} um2 (top {top_cell_area:.0f}, tile {tile_cell_area:.0f}, "
      f"SRAM {sram_w * sram_h:.1f}), core {core_w:.3f} x {core_h:.3f}, die {die_w:.3f} x {die_h:.3f}, "
      f"aspect {die_w / die_h:.2f}, band {band:.1f}, height set by the {binding}")

floorplan = design.getFloorplan()
floorplan.initFloorplan(odb.Rect(0, 0, dbu_of(die_w), dbu_of(die_h)),
                        odb.Rect(dbu_of(margin), dbu_of(margin), dbu_of(margin + core_w), dbu_of(margin + core_h)),
                        site)
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")
core_x0, core_y0 = margin, margin
core_x1, core_y1 = margin + core_w, margin + core_h

# tsv keep-out, blocking every routing layer
# each layer's obstruction reaches outward to that layer's nearest tracks, so that no wire or
# via beside it stands off the grid (release 1.1 left a via overlapping the square's
# north-east corner by 2 nm, which the router did not clear)
ko_x0 = round(0.30 * die_w - keepout / 2, 3)
ko_y0 = round(0.55 * die_h - keepout / 2, 3)
ko_x1, ko_y1 = ko_x0 + keepout, ko_y0 + keepout
ko = [dbu_of(v) for v in (ko_x0, ko_y0, ko_x1, ko_y1)]


def outward(positions, low, high):
    return max(p for p in positions if p <= low), min(p for p in positions if p >= high)


for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING" and re.fullmatch(r"M\d", layer.getName()):
        tracks = block.findTrackGrid(layer)
        if tracks is None:
            sys.exit(f"floorplan: no tracks on {layer.getName()}")
        x0, x1 = outward(tracks.getGridX(), ko[0], ko[2])
        y0, y1 = outward(tracks.getGridY(), ko[1], ko[3])
        odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
print(f"floorplan: keep-out {ko_x0:.3f} {ko_y0:.3f} {ko_x1:.3f} {ko_y1:.3f}")


def place(inst, x, y, orient):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orient}")


# tiles: north row R0 with pins facing south, south row MX with pins facing north
tile_x = [core_x0 + column * (tile_w + tile_channel) for column in range(4)]
for column in range(4):
    place(tiles[column], tile_x[column], core_y1 - tile_h, "R0")
    place(tiles[column + 4], tile_x[column], core_y0, "MX")

# sram pairs: buffer 0 mirrored and buffer 1 upright, pin edges facing the pair channel
pair_w = 2 * sram_w + pair_channel
upper_y = core_y1 - tile_h - band_gap - sram_h
lower_y = core_y0 + tile_h + band_gap
pair_x = {}
for column in range(4):
    pair_x[column + 4] = tile_x[column] + (tile_w - pair_w) / 2

# upper row: the first pair west of the keep-out, the other three abutting east of it
pair_x[0] = min(tile_x[0] + (tile_w - pair_w) / 2, ko_x0 - clearance - pair_w)
for column in range(1, 4):
    pair_x[column] = ko_x1 + clearance + (column - 1) * pair_w
for tile, x in pair_x.items():
    y = upper_y if tile < 4 else lower_y
    place(srams[tile, 0], x, y, "MY")
    place(srams[tile, 1], x + sram_w + pair_channel, y, "R0")

for inst in list(tiles.values()) + list(srams.values()):
    inst.setPlacementStatus("FIRM")

# spacing checks
faults = []


def box(inst):
    b = inst.getBBox()
    return [um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return -1.0
    return max(dx, dy) if min(dx, dy) < 0 else (dx * dx + dy * dy) ** 0.5


macros = list(tiles.values()) + list(srams.values())
ko_box = [ko_x0, ko_y0, ko_x1, ko_y1]
grid = tech.getDB().getTech().getManufacturingGrid()
for inst in macros:
    b = box(inst)
    if b[0] < core_x0 - 1e-3 or b[1] < core_y0 - 1e-3 or b[2] > core_x1 + 1e-3 or b[3] > core_y1 + 1e-3:
        faults.append(f"{inst.getName()} leaves the core")
    d = gap(b, ko_box)
    if d < 2.0:
        faults.append(f"{inst.getName()} is {d:.3f} um from the keep-out, under 2 um")
    if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid:
        faults.append(f"{inst.getName()} is off the manufacturing grid")
for i, a in enumerate(macros):
    for b in macros[i + 1:]:
        d = gap(box(a), box(b))
        if d < 0 or 1e-3 < d < 2.0:
            faults.append(f"{a.getName()} and {b.getName()} are {d:.3f} um apart: abut or keep 2 um")
for column in range(3):
    d = gap(box(tiles[column]), box(tiles[column + 1]))
    d_south = gap(box(tiles[column + 4]), box(tiles[column + 5]))
    if max(d, d_south) > 12.0:
        faults.append(f"tile channel {max(d, d_south):.3f} um east of column {column}, over 12 um")

# feeder buses: every feeder pin of a tile within 150 um of its pair channel
for tile, inst in tiles.items():
    left = box(srams[tile, 0])
    right = box(srams[tile, 1])
    channel = [left[2], left[1], right[0], left[3]]
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("fd_"):
            continue
        ok, x, y = iterm.getAvgXY()
        x, y = um(x), um(y)
        distance = max(channel[0] - x, 0, x - channel[2]) + max(channel[1] - y, 0, y - channel[3])
        if distance > 150.0:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is {distance:.1f} um from its pair channel")

for inst in macros:
    b = box(inst)
    print(f"floorplan: {inst.getName():24s} {inst.getOrient():3s} {b[0]:8.3f} {b[1]:8.3f} {b[2]:8.3f} {b[3]:8.3f}")
if faults:
    print("\n".join(f"floorplan fault: {f}" for f in faults))
    sys.exit(1)

# placement around the keep-out
# the blockage covers the keep-out and a halo of keepout_halo on the row and site grid, so that
# no cell's pins stand beside the obstruction; a gap between the halo and a macro narrower than
# keepout_sliver is blocked too, since such a sliver filled with repeaters and left the
# routing around the keep-out's corner short of tracks (release 1.1: 3.8 um of rows east of
# it held 203 repeaters, and the route ended with 3 markers at that corner)
keepout_halo = 4 * row_h
keepout_sliver = 6.0
halo = [core_x0 + site_w * ((ko_x0 - keepout_halo - core_x0) // site_w),
        core_y0 + row_h * ((ko_y0 - keepout_halo - core_y0) // row_h),
        core_x0 + site_w * -(-(ko_x1 + keepout_halo - core_x0) // site_w),
        core_y0 + row_h * -(-(ko_y1 + keepout_halo - core_y0) // row_h)]
placement_blocked = [halo]
for inst in macros:
    b = box(inst)
    y_low, y_high = max(b[1], halo[1]), min(b[3], halo[3])
    x_low, x_high = max(b[0], halo[0]), min(b[2], halo[2])
    if y_high > y_low and 0 < b[0] - halo[2] < keepout_sliver:
        placement_blocked.append([halo[2], y_low, b[0], y_high])
    if y_high > y_low and 0 < halo[0] - b[2] < keepout_sliver:
        placement_blocked.append([b[2], y_low, halo[0], y_high])
    if x_high > x_low and 0 < b[1] - halo[3] < keepout_sliver:
        placement_blocked.append([x_low, halo[3], x_high, b[1]])
    if x_high > x_low and 0 < halo[1] - b[3] < keepout_sliver:
        placement_blocked.append([x_low, b[3], x_high, halo[1]])
placement_blocked = [[dbu_of(v) for v in b] for b in placement_blocked]
for b in placement_blocked:
    odb.dbBlockage_create(block, *b)
    print(f"floorplan: placement blocked {' '.join(f'{um(v):.3f}' for v in b)}")

# pins
# north and south pins lie only above the tile channels, whose rows take their buffers
channel = [(box(tiles[c])[2], box(tiles[c + 1])[0]) for c in range(3)]
excluded = [f"-exclude top:{box(tiles[c])[0]:.3f}-{box(tiles[c])[2]:.3f}" for c in range(4)]
excluded += [f"-exclude bottom:{box(tiles[c])[0]:.3f}-{box(tiles[c])[2]:.3f}" for c in range(4, 8)]
mid_y = (lower_y + sram_h + upper_y) / 2
design.evalTclString(f"""
set_io_pin_constraint -region top:{channel[1][0]:.3f}-{channel[2][1]:.3f} -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:{mid_y - 30:.3f}-{mid_y + 30:.3f} -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region bottom:{channel[1][0]:.3f}-{channel[1][1]:.3f} -pin_names [get_ports {{core_clk cfg_clk core_rst_n cfg_rst_n s_axil_*}}]
set_io_pin_constraint -region bottom:{channel[2][0]:.3f}-{channel[2][1]:.3f} -pin_names [get_ports scan_*]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 1 -min_distance_in_tracks {" ".join(excluded)}
""")

# rows cut around the keep-out's placement blockages, since tapcell cuts them only around macros
for cut in placement_blocked:
    for row in list(block.getRows()):
        r = row.getBBox()
        if r.xMax() <= cut[0] or r.xMin() >= cut[2] or r.yMax() <= cut[1] or r.yMin() >= cut[3]:
            continue
        name, row_site, orient = row.getName(), row.getSite(), row.getOrient()
        width = row_site.getWidth()
        left_sites = max(0, (cut[0] - r.xMin()) // width)
        right_start = r.xMin() + -(-(cut[2] - r.xMin()) // width) * width
        right_sites = max(0, (r.xMax() - right_start) // width)
        odb.dbRow.destroy(row)
        if left_sites > 0:
            odb.dbRow_create(block, f"{name}_west", row_site, r.xMin(), r.yMin(), orient, "HORIZONTAL", left_sites, width)
        if right_sites > 0:
            odb.dbRow_create(block, f"{name}_east", row_site, right_start, r.yMin(), orient, "HORIZONTAL", right_sites, width)

# taps
design.evalTclString("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L "
                     "-endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.0 -halo_width_y 1.0")

design.writeDb(f"{out_dir}/2_1_floorplan.odb")
