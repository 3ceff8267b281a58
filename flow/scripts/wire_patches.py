# Wesel-TRK: patches in the routed wiring that make the GDS match the layout
# rules and the database (openroad -python, run by the final stage).
#
# 1. M2 end caps. VIA12 and VIA23 of the kit's LEF enclose their cut by
#    exactly 5 nm on M2 at both ends. Where the router goes from an M1 pin
#    straight up to M3, the M2 of the stack is only those two pads, and the
#    layout rules want more than 5 nm of M2 beyond the V1 cut on at least
#    one side (V1.M2.EN.2); the router's own rules do not know this. All
#    63,398 V1.M2.EN.2 markers of the sampled windows of runs/014 were such
#    stacks. Each one gets a patch in its own net's wire that lengthens the
#    pad by 2 nm (1 nm where there is less room) towards the side with more
#    room, and only where the tip-to-tip spacing to the next M2 shape on the
#    track stays at 31 nm or more and no shape on a neighbouring track ends
#    within 20 nm of the new end (corner spacing 20 nm, which the router's
#    DRC takes in x and y separately, not along the diagonal). Stacks with
#    no such room are counted and left.
# 2. Short-edged chains. The DEF writer strings collinear segments of one
#    layer into one path. Where such a path ends with a segment shorter than
#    the wire's width whose outer end has a smaller extension (often 0),
#    the GDS writer joins the path and drops the extension of the point
#    where the segments meet, so up to 9 nm of metal that the database
#    holds is missing from the GDS (41 places in runs/014, 37 of them
#    reported as database wires missing from the GDS; 42 in runs/015).
#    Each such neighbour segment gets a patch equal to its own database
#    shape, which leaves the database's metal as it was and puts it into
#    the GDS.
# Environment: PATCH_IN (database read), PATCH_OUT (database written),
# PATCH_REPORT (text summary), PATCH_LIST (optional: the stacked V1 vias).

import bisect
import os
import sys
from collections import defaultdict

import odb

TIP_TO_TIP = 31      # nm, M2 line ends facing each other along a track
CORNER_DY = 18       # nm, edge to edge between neighbouring M2 tracks
CORNER_MIN = 20      # nm, M2 corner to corner
PAD_HALF = 14        # nm, half length of the VIA12 and VIA23 pads on M2
HALF_WIDTH = 9       # nm, half width of a minimum M2 wire
WOP_RECT = 14        # opcode of a patch in a wire's stream (OpenDB dbWireOpcodes.h)
WOP_OPCODE_MASK = 0x1F


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def main():
    for name in ("PATCH_IN", "PATCH_OUT", "PATCH_REPORT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    db = odb.dbDatabase.create()
    if odb.read_db(db, os.environ["PATCH_IN"]) is None and db.getChip() is None:
        fail(f"cannot read {os.environ['PATCH_IN']}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    m2 = tech.findLayer("M2")
    if m2 is None or tech.findVia("VIA12") is None or tech.findVia("VIA23") is None:
        fail("the technology has no M2, VIA12 or VIA23")
    if tech.getDbUnitsPerMicron() != 1000:
        fail(f"database units are {tech.getDbUnitsPerMicron()} per um; the script counts in nm")

    # every M2 rectangle of the signal wiring, by track (y centre)
    tracks = defaultdict(list)
    candidates = []          # (net, x, y)
    short_patches = []       # (net, layer, width, [(point, point), ...])
    short_runs_skipped = [0]
    rect_patches = [0]
    rect_boxes = []          # M2 patches of the router: (x0, y0, x1, y1, net id)
    nets_seen = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets_seen += 1
        v12 = set()
        v23 = set()
        m2_segments = []
        points = {}
        # The decoder gives no patch's size to Python (getRect takes C++
        # references), so each patch's four offsets are read from the wire's
        # own stream; the decoder meets the patches in the same order.
        raw_rects = []
        for index in range(wire.length()):
            if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT:
                raw_rects.append(tuple(wire.getData(index + k) for k in range(4)))
        rects_seen = 0
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        current = None
        cur_ext = None       # extension of the current point, None for the default
        rule = False         # the path has a non-default width
        segments = []        # (layer, (x, y, ext), (x, y, ext), rule)

        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer()
                current = None
                cur_ext = None
                rule = False
            elif op == odb.dbWireDecoder.JUNCTION:
                layer = decoder.getLayer()
                current = points.get(decoder.getJunctionValue())
                cur_ext = None
                rule = False
            elif op in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                # a new path joined to the junction without wire: it starts at its next point
                layer = decoder.getLayer()
                current = None
                cur_ext = None
                rule = False
            elif op == odb.dbWireDecoder.RULE:
                rule = True
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                ext = decoder.getPoint_ext()[2] if op == odb.dbWireDecoder.POINT_EXT else None
                if current is not None and layer is not None and (x, y) != current:
                    if layer.getName() == "M2":
                        if y != current[1]:
                            fail(f"net {net.getName()}: M2 segment off its track direction, {current} to {(x, y)}")
                        lo, hi = sorted((current[0], x))
                        m2_segments.append((lo, hi, y))
                    segments.append((layer, (current[0], current[1], cur_ext), (x, y, ext), rule))
                    cur_ext = ext
                elif current is not None and (x, y) == current:
                    cur_ext = ext if ext is not None else cur_ext
                else:
                    cur_ext = ext
                points[decoder.getJunctionId()] = (x, y)
                current = (x, y)
            elif op == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                name = via.getName()
                if current is None:
                    fail(f"net {net.getName()}: via {name} without a point")
                if name == "VIA12":
                    v12.add(current)
                elif name == "VIA23":
                    v23.add(current)
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
                points[decoder.getJunctionId()] = current
                cur_ext = None
            elif op == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
                points[decoder.getJunctionId()] = current
                cur_ext = None
            elif op == odb.dbWireDecoder.RECT:
                # A patch of the router's at the current point, with its own
                # offsets. (Until runs/021 it counted as M2 60 nm to either
                # side of the point; a neighbour's end cap then took a patch
                # that starts 19 nm away for a shape already alongside, and
                # made the M2 corner spacing marker of runs/018 and runs/021.)
                if rects_seen >= len(raw_rects):
                    fail(f"net {net.getName()}: more patches decoded than found in the wire")
                dx1, dy1, dx2, dy2 = raw_rects[rects_seen]
                rects_seen += 1
                rect_patches[0] += 1
                if current is None:
                    fail(f"net {net.getName()}: patch without a point")
                if layer is not None and layer.getName() == "M2":
                    rect_boxes.append((current[0] + min(dx1, dx2), current[1] + min(dy1, dy2),
                                       current[0] + max(dx1, dx2), current[1] + max(dy1, dy2), id(net)))

        if rects_seen != len(raw_rects):
            fail(f"net {net.getName()}: {rects_seen} patches decoded, {len(raw_rects)} in the wire")

        # Segments shorter than their width, and the collinear segments of
        # the same layer that share an end with them: the GDS writer joins
        # such chains and drops the extension where they meet.
        if segments:
            by_end = defaultdict(list)
            for index, (lay, a, b, _) in enumerate(segments):
                by_end[(lay.getName(), a[:2])].append(index)
                by_end[(lay.getName(), b[:2])].append(index)
            chosen = set()
            for index, (lay, a, b, seg_rule) in enumerate(segments):
                length = abs(a[0] - b[0]) + abs(a[1] - b[1])
                if length >= lay.getWidth():
                    continue
                if seg_rule:
                    short_runs_skipped[0] += 1
                    continue
                horizontal = a[1] == b[1]
                half = lay.getWidth() // 2
                group = set()
                for shared, outer in ((a, b), (b, a)):
                    outer_ext = half if outer[2] is None else outer[2]
                    for other in by_end[(lay.getName(), shared[:2])]:
                        if other == index:
                            continue
                        _, oa, ob, other_rule = segments[other]
                        if other_rule or (oa[1] == ob[1]) != horizontal or \
                                (oa[1] != a[1] if horizontal else oa[0] != a[0]):
                            continue
                        # the neighbour's extension at the shared point
                        mine = oa if oa[:2] == shared[:2] else ob
                        far = ob if mine is oa else oa
                        along = (lambda q: q[0]) if horizontal else (lambda q: q[1])
                        # only where the neighbour runs on the far side of the shared point
                        if (along(far) - along(shared)) * (along(outer) - along(shared)) >= 0:
                            continue
                        shared_ext = half if mine[2] is None else mine[2]
                        if shared_ext > length + outer_ext:
                            group.add(other)
                new = group - chosen
                if new:
                    chosen |= new
                    short_patches.append((net, lay, lay.getWidth(), [segments[i][1:3] for i in sorted(new)]))

        net_id = id(net)
        for lo, hi, y in m2_segments:
            tracks[y].append((lo - HALF_WIDTH, hi + HALF_WIDTH, net_id))
        for x, y in v12 | v23:
            tracks[y].append((x - PAD_HALF, x + PAD_HALF, net_id))
        for x, y in v12:
            covered = any(lo <= x <= hi and sy == y for lo, hi, sy in m2_segments)
            if not covered:
                candidates.append((net, x, y))

    # the router's M2 patches, on every track whose wire band they reach
    for x0, y0, x1, y1, net_id in rect_boxes:
        centre = (y0 + y1) // 2
        for y in range(y0 - HALF_WIDTH, y1 + HALF_WIDTH + 1):
            if y in tracks or y == centre:
                tracks[y].append((x0, x1, net_id))

    # M2 inside the cells (pins and obstructions, such as those of the scan
    # flops) counts as a neighbour on every track that it reaches
    cell_boxes = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in master.getObstructions()
                     if b.getTechLayer() is not None and b.getTechLayer().getName() == "M2"]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in mpin.getGeometry()
                              if b.getTechLayer() is not None and b.getTechLayer().getName() == "M2"]
            if boxes:
                cell_boxes[master.getName()] = boxes
    cell_shapes = 0
    for inst in block.getInsts():
        boxes = cell_boxes.get(inst.getMaster().getName())
        if not boxes:
            continue
        placed = inst.getBBox()
        bx, by = placed.xMin(), placed.yMin()
        width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"{inst.getName()}: orientation {orient}")
        for x0, y0, x1, y1 in boxes:
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            x0, x1, y0, y1 = bx + x0, bx + x1, by + y0, by + y1
            for y in range(y0 - HALF_WIDTH, y1 + HALF_WIDTH + 1):
                if y in tracks:
                    tracks[y].append((x0, x1, None))
                    cell_shapes += 1

    # per track: shapes sorted by start, and their ends sorted
    starts = {}
    ends = {}
    for y, shapes in tracks.items():
        starts[y] = sorted(lo for lo, _, _ in shapes)
        ends[y] = sorted(hi for _, hi, _ in shapes)

    def room(y, x_lo, x_hi):
        """Free M2 length left of x_lo and right of x_hi on track y; the
        stack's own pads span exactly x_lo to x_hi and do not count."""
        left = right = 10**9
        e = ends.get(y, [])
        i = bisect.bisect_right(e, x_lo) - 1
        if i >= 0:
            left = x_lo - e[i]
        s = starts.get(y, [])
        j = bisect.bisect_left(s, x_hi)
        if j < len(s):
            right = s[j] - x_hi
        return left, right

    # The router's DRC (and sign-off's routing check, which runs it) takes
    # the M2 corner spacing of 20 nm in x and y separately, not as a
    # diagonal: two corners on neighbouring tracks, 18 nm apart in y, need
    # 20 nm in x. With 9 nm here (the diagonal reading, 8.7 nm), runs/021
    # kept one cap that came 19 nm from the start of a wire on the next
    # track (u_hog/_22955_ and _24065_), a marker that the router had not
    # left (the ECO database was clean in the same box).
    dx_min = CORNER_MIN

    def corner_ok(y, old_edge, new_edge, direction):
        """No shape on a neighbouring track starts (ends) between the old
        end and 20 nm beyond the new end, where the longer pad would come
        closer than the corner spacing or begin to run alongside it."""
        for ny in (y - 36, y + 36):
            if direction > 0:
                s = starts.get(ny, [])
                j = bisect.bisect_left(s, old_edge)
                if j < len(s) and s[j] < new_edge + dx_min:
                    return False
            else:
                e = ends.get(ny, [])
                i = bisect.bisect_right(e, old_edge) - 1
                if i >= 0 and e[i] > new_edge - dx_min:
                    return False
        return True

    patched = 0
    patched_1nm = 0
    no_room = 0
    routed = "ROUTED"
    for net, x, y in candidates:
        x_lo, x_hi = x - PAD_HALF, x + PAD_HALF
        left, right = room(y, x_lo, x_hi)
        choice = None
        for extension in (2, 1):
            options = []
            if right - extension >= TIP_TO_TIP and corner_ok(y, x_hi, x_hi + extension, +1):
                options.append((right, +1))
            if left - extension >= TIP_TO_TIP and corner_ok(y, x_lo, x_lo - extension, -1):
                options.append((left, -1))
            if options:
                choice = (extension, max(options)[1])
                break
        if choice is None:
            no_room += 1
            continue
        extension, side = choice
        if side > 0:
            dx1, dx2 = -PAD_HALF, PAD_HALF + extension
        else:
            dx1, dx2 = -PAD_HALF - extension, PAD_HALF
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(m2, routed)
        encoder.addPoint(x, y)
        encoder.addRect(dx1, -HALF_WIDTH, dx2, HALF_WIDTH)
        encoder.end()
        # the longer pad now bounds the stacks after it on the same track
        bisect.insort(starts.setdefault(y, []), x + dx1)
        bisect.insort(ends.setdefault(y, []), x + dx2)
        patched += 1
        if extension == 1:
            patched_1nm += 1

    # the database's own shapes of the segments at a short-edged end
    short_rects = 0
    for net, layer, width, pairs in short_patches:
        half = width // 2
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for a, b in pairs:
            ea = half if a[2] is None else a[2]
            eb = half if b[2] is None else b[2]
            if a[1] == b[1]:
                (lo, elo), (hi, ehi) = sorted(((a[0], ea), (b[0], eb)))
                rect = (lo - elo, a[1] - half, hi + ehi, a[1] + half)
            elif a[0] == b[0]:
                (lo, elo), (hi, ehi) = sorted(((a[1], ea), (b[1], eb)))
                rect = (a[0] - half, lo - elo, a[0] + half, hi + ehi)
            else:
                fail(f"net {net.getName()}: diagonal segment {a} to {b}")
            encoder.newPath(layer, routed)
            encoder.addPoint(a[0], a[1])
            encoder.addRect(rect[0] - a[0], rect[1] - a[1], rect[2] - a[0], rect[3] - a[1])
            short_rects += 1
        encoder.end()

    if os.environ.get("PATCH_LIST"):
        with open(os.environ["PATCH_LIST"], "w") as stream:
            for net, x, y in candidates:
                stream.write(f"{x} {y}\n")
    odb.write_db(db, os.environ["PATCH_OUT"])
    lines = [
        "Wire patches: M2 end caps on stacked V1 vias, short-edged runs (generated by flow/scripts/wire_patches.py)",
        f"signal nets with wires: {nets_seen}, router patches (RECT) {rect_patches[0]}",
        f"masters with M2 shapes: {len(cell_boxes)} ({', '.join(sorted(cell_boxes)[:8])}{' ...' if len(cell_boxes) > 8 else ''}),"
        f" {cell_shapes} cell shapes placed on wire tracks",
        f"V1 vias with no M2 wire of their own: {len(candidates)}",
        f"patched: {patched} ({patched - patched_1nm} by 2 nm, {patched_1nm} by 1 nm)",
        f"left without a cap for lack of room: {no_room}",
        f"segments shorter than their width whose collinear neighbour reaches past their outer end: {len(short_patches)} patched"
        f" with {short_rects} rectangles, {short_runs_skipped[0]} with a non-default width left",
    ]
    with open(os.environ["PATCH_REPORT"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
