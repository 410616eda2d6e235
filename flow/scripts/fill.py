# Activ, GatPoly and Metal2 to Metal5 fill for the kit's density rules, on a
# GDS that already has the kit's metal fill. Each part runs in a process of
# its own and writes its fill alone; the merge adds every part to the top
# cell as plain shapes.
#
#   klayout -zz -r flow/scripts/fill.py -rd input=IN.gds -rd part=front -rd output=FRONT.gds
#   klayout -zz -r flow/scripts/fill.py -rd input=IN.gds -rd part=10 -rd output=METAL2.gds
#   klayout -zz -r flow/scripts/fill.py -rd input=IN.gds -rd parts="FRONT.gds METAL2.gds" -rd output=OUT.gds
#
# The kit's own Activ and GatPoly fill does not finish on this die, and its
# 5 x 2 um metal fill finds little room between the core's wires.
import sys
import pya

EDGESEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
CHANNEL_CELL = 5.0
CHANNEL_GAP = 0.6

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# merge
if "parts" in globals():
    for path in parts.split():
        layout.read(path)
    layout.write(output)
    sys.exit(0)


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


def squares(window, size, pitch, offset=(0.0, 0.0)):
    """Squares of a global grid that lie wholly inside the window."""
    region = pya.Region()
    step = um(pitch)
    edge = um(size)
    dx = um(offset[0])
    dy = um(offset[1])
    for x in range((window.left // step) * step + dx, window.right - edge + 1, step):
        if x < window.left:
            continue
        for y in range((window.bottom // step) * step + dy, window.top - edge + 1, step):
            if y >= window.bottom:
                region.insert(pya.Box(x, y, x + edge, y + edge))
    return region


# Inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layer(EDGESEAL)))
seal.merge()
inside = seal.holes().sized(um(-2.0))

# Outlines of the kit's cells, macros and pads (vias and the kit's metal fill
# are cells too), and of macros and pads alone
outlines = pya.Region()
large = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if box.width() > um(50.0) and box.height() > um(50.0):
        large.insert(box)
outlines.merge()
large.merge()

fill = pya.Layout()
fill.dbu = dbu
fill_top = fill.create_cell(top.name)
window_size = um(400.0)
die = top.bbox()
windows = [pya.Box(x, y, x + window_size, y + window_size)
           for x in range(die.left, die.right, window_size)
           for y in range(die.bottom, die.top, window_size)]

if part == "front":
    # Tiles of a 3.4 um Activ square and a 1.9 x 3.4 um GatPoly bar, 1.1 um
    # apart, on a 7.5 x 5.0 um pitch, kept 1.5 um from every cell outline
    # and from the seal ring's front-end layers.
    allowed = inside - outlines.sized(um(1.5))
    for instance in top.each_inst():
        if instance.cell.bbox_per_layer(layer(EDGESEAL)).empty():
            continue
        for pair in ((1, 0), (5, 0), (6, 0), (31, 0)):
            ring = pya.Region(instance.cell.begin_shapes_rec(layer(pair))).transformed(instance.cplx_trans)
            allowed -= ring.sized(um(1.5))
    count = 0
    for window in windows:
        room = allowed & pya.Region(window)
        if room.is_empty():
            continue
        activ = pya.Region()
        gatpoly = pya.Region()
        candidates = pya.Region()
        step_x = um(7.5)
        step_y = um(5.0)
        for x in range((window.left // step_x) * step_x, window.right, step_x):
            for y in range((window.bottom // step_y) * step_y, window.top, step_y):
                candidates.insert(pya.Box(x, y, x + um(6.4), y + um(3.4)))
        for box in candidates.inside(room).each():
            corner = box.bbox().p1
            activ.insert(pya.Box(corner.x, corner.y, corner.x + um(3.4), corner.y + um(3.4)))
            gatpoly.insert(pya.Box(corner.x + um(4.5), corner.y, corner.x + um(6.4), corner.y + um(3.4)))
            count += 1
        fill_top.shapes(fill.layer(*ACTIV_FILL)).insert(activ)
        fill_top.shapes(fill.layer(*GATPOLY_FILL)).insert(gatpoly)
    print(f"front-end fill tiles: {count}", flush=True)
else:
    # One metal layer: squares of 4.0 um, then of 2.0 and 1.0 um (the kit's
    # minimum fill width) in what is left, each at least 0.45 um from any metal of
    # the layer, kit fill included, and kept off macros and pads. Each size
    # is tried on four grids, offset by half a pitch, so that squares also
    # find the narrow channels between wires.
    number = int(part)
    drawn = layer((number, 0))
    filler = layer((number, FILL_DATATYPE))
    nofill = layer((number, NOFILL_DATATYPE))
    margin = um(0.45)
    allowed_die = inside - large
    counts = [0, 0, 0, 0]
    area = 0.0
    for window in windows:
        around = window.enlarged(um(1.0), um(1.0))
        allowed = (allowed_die & pya.Region(window)) - pya.Region(top.begin_shapes_rec_touching(nofill, window))
        if allowed.is_empty():
            continue
        metal = pya.Region(top.begin_shapes_rec_touching(drawn, around))
        metal += pya.Region(top.begin_shapes_rec_touching(filler, around))
        # The fill of the windows done so far counts as metal, so that squares
        # on either side of a window's edge keep their space too.
        metal += pya.Region(fill_top.begin_shapes_rec_touching(fill.layer(number, FILL_DATATYPE), around))
        blocked = metal.sized(margin)
        whole = (pya.Region(window) - allowed).is_empty()
        for index, size in enumerate((4.0, 2.0, 1.0)):
            pitch = size + 0.45
            half = pitch / 2
            added = pya.Region()
            for offset in ((0.0, 0.0), (half, 0.0), (0.0, half), (half, half)):
                grid = squares(window, size, pitch, offset)
                if not whole:
                    grid = grid.inside(allowed)
                grid = grid.outside(blocked)
                added += grid.outside(added.sized(margin))
            fill_top.shapes(fill.layer(number, FILL_DATATYPE)).insert(added)
            blocked += added.sized(margin)
            counts[index] += added.count()
        # Channels: what is left of the free room, cut into cells of at most
        # 5.0 um (the kit's largest fill width) by 0.6 um gaps, and opened by
        # 0.5 um so that every remaining shape is at least 1.0 um wide. This
        # reaches the runs of free tracks between wires that no grid of
        # squares meets. They keep the margin from the window's edge, so that
        # no piece touches one of the next window.
        room = pya.Region(window.enlarged(-margin, -margin)) - blocked
        if not whole:
            room &= allowed
        if room.is_empty():
            continue
        cuts = pya.Region()
        cell = um(CHANNEL_CELL)
        gap = um(CHANNEL_GAP)
        pitch = cell + gap
        for x in range((window.left // pitch) * pitch + cell, window.right, pitch):
            cuts.insert(pya.Box(x, window.bottom, x + gap, window.top))
        for y in range((window.bottom // pitch) * pitch + cell, window.top, pitch):
            cuts.insert(pya.Box(window.left, y, window.right, y + gap))
        pieces = (room - cuts).sized(-um(0.5)).sized(um(0.5)) & (room - cuts)
        # The opening can leave two pieces meeting at a corner, too narrow
        # or too close there: such pieces go.
        faults = pieces.width_check(um(1.0)).polygons(um(0.01))
        faults += pieces.space_check(margin).polygons(um(0.01))
        pieces = pieces.not_interacting(faults)
        fill_top.shapes(fill.layer(number, FILL_DATATYPE)).insert(pieces)
        area += pieces.area() * dbu * dbu
        counts[3] += pieces.count()
    print(f"metal {number} fill squares: {counts[0]} of 4.0 um, {counts[1]} of 2.0 um, {counts[2]} of 1.0 um; "
          f"channel pieces: {counts[3]} ({area:.0f} um2)", flush=True)

fill.write(output)
