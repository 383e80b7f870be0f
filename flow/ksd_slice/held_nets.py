"""DEF edits of the repair stage's detailed route (eco.tcl).

hold DEF CHANGED CELLS OUT ROUTE: every routed net that is not in the list CHANGED becomes a special
net whose wires are special wires, so that the detailed router keeps it as it is and routes only the
others. Nets with wires on M1 to M3 within RELEASE of a new or changed cell (the boxes in CELLS) lose
their wires and are routed again too, since the router could not reach the new cells' pins past them.
ROUTE lists every net to route.
merge DEF ROUTED ROUTE OUT: the nets in ROUTE, and the via definitions, are taken from ROUTED.
"""

import re
import sys

# Default wire width of each routing layer in database units, as the technology LEF gives them.
# Regular wires extend half their width past each end unless the DEF gives another extension.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

# Distance in database units around a new or changed cell inside which lower-layer wires are released
RELEASE = 150
BUCKET = 2000


def sections(text):
    """The DEF's lines, and the first and last line index of each section named in it."""
    lines = text.split("\n")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS) \d+ ;", line)
        if match:
            start = index
            name = match.group(1)
        match = re.match(r"^END (VIAS|NETS|SPECIALNETS)$", line)
        if match:
            found[match.group(1)] = (start, index)
    return lines, found


def entries(lines):
    """Each net of a NETS section as (name, its lines)."""
    nets = []
    current = None
    for line in lines:
        if current is None:
            match = re.match(r"^\s+- (\S+)", line)
            if not match:
                raise SystemExit(f"held_nets: unexpected line in NETS: {line}")
            current = (match.group(1), [line])
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"held_nets: net {current[0]} has no end")
    return nets


def point(text, previous):
    values = text.split()
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return x, y, extension


def special(name, lines):
    """The net's lines as a special net with the same wires, and its boxes on M1 to M3."""
    body = " ".join(line.strip() for line in lines)
    body = body.rstrip(";").strip()
    head, _, routing = body.partition("+ ROUTED ")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    wiring = []
    rectangles = []
    boxes = []
    for statement in re.split(r"\s+NEW\s+", routing):
        match = re.match(r"^(M\d)\s+(?:TAPER\s+)?(.*)$", statement.strip())
        if not match:
            raise SystemExit(f"held_nets: {name}: unread wiring '{statement}'")
        layer, rest = match.groups()
        width = WIDTHS[layer]
        items = re.findall(r"\(([^)]*)\)|(RECT)|(\S+)", rest)
        first = items[0][0]
        x0, y0, e0 = point(first, (0, 0))
        lower = layer in ("M1", "M2", "M3")
        if len(items) == 2 and items[1][0]:
            x1, y1, e1 = point(items[1][0], (x0, y0))
            e0 = width // 2 if e0 is None else e0
            e1 = width // 2 if e1 is None else e1
            wiring.append(f"{layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )")
            if lower:
                boxes.append((min(x0, x1) - width, min(y0, y1) - width, max(x0, x1) + width, max(y0, y1) + width))
        elif len(items) == 2 and items[1][2]:
            wiring.append(f"{layer} 0 ( {x0} {y0} ) {items[1][2]}")
            if lower:
                boxes.append((x0 - width, y0 - width, x0 + width, y0 + width))
        elif len(items) == 3 and items[1][1] == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in items[2][0].split())
            rectangles.append(f"+ RECT {layer} ( {x0 + dx1} {y0 + dy1} ) ( {x0 + dx2} {y0 + dy2} )")
            if lower:
                boxes.append((x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2))
        else:
            raise SystemExit(f"held_nets: {name}: unread wiring '{statement}'")
    text = [f"    {head}"]
    for index, wire in enumerate(wiring):
        text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}")
    text.extend(f"      {rectangle}" for rectangle in rectangles)
    text[-1] += " ;"
    return text, boxes


def near(boxes, cells):
    """Whether a box touches a cell's box grown by RELEASE; cells is a grid of buckets."""
    for xl, yl, xh, yh in boxes:
        for bx in range(xl // BUCKET, xh // BUCKET + 1):
            for by in range(yl // BUCKET, yh // BUCKET + 1):
                for cxl, cyl, cxh, cyh in cells.get((bx, by), ()):
                    if xl <= cxh and xh >= cxl and yl <= cyh and yh >= cyl:
                        return True
    return False


def unrouted(lines):
    """The net's connections without its wires."""
    head = []
    for line in lines:
        if "+ ROUTED" in line:
            break
        head.append(line)
    head[-1] = head[-1].rstrip().rstrip(";").rstrip() + " ;"
    return head


def hold(def_file, changed_file, cells_file, out_file, route_file):
    changed = set(open(changed_file).read().split())
    cells = {}
    for line in open(cells_file):
        xl, yl, xh, yh = (int(value) for value in line.split())
        grown = (xl - RELEASE, yl - RELEASE, xh + RELEASE, yh + RELEASE)
        for bx in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
            for by in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                cells.setdefault((bx, by), []).append(grown)
    lines, found = sections(open(def_file).read())
    start, end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    if not special_end < start:
        raise SystemExit("held_nets: SPECIALNETS must come before NETS")
    kept = []
    held = []
    released = []
    for name, net in entries(lines[start + 1:end]):
        if name not in changed and any("+ ROUTED" in line for line in net):
            text, boxes = special(name, net)
            if near(boxes, cells):
                released.append(name)
                kept.append(unrouted(net))
            else:
                held.append(text)
        else:
            kept.append(net)
    count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {count + len(held)} ;")
    out.extend(lines[special_start + 1:special_end])
    for net in held:
        out.extend(net)
    out.extend(lines[special_end:start])
    out.append(f"NETS {len(kept)} ;")
    for net in kept:
        out.extend(net)
    out.extend(lines[end:])
    open(out_file, "w").write("\n".join(out))
    open(route_file, "w").write("\n".join(sorted(changed | set(released))) + "\n")
    print(f"held_nets: {len(held)} nets held as special nets, {len(released)} released near new or changed cells, "
          f"{len(kept)} to route")


def merge(def_file, routed_file, route_file, out_file):
    changed = set(open(route_file).read().split())
    lines, found = sections(open(def_file).read())
    routed_lines, routed_found = sections(open(routed_file).read())
    start, end = routed_found["NETS"]
    routed = {name: net for name, net in entries(routed_lines[start + 1:end]) if name in changed}
    missing = changed - set(routed)
    if missing:
        raise SystemExit(f"held_nets: {len(missing)} changed nets are not in {routed_file}, such as {sorted(missing)[0]}")
    start, end = found["NETS"]
    nets = [routed.get(name, net) for name, net in entries(lines[start + 1:end])]
    via_start, via_end = found["VIAS"]
    routed_via_start, routed_via_end = routed_found["VIAS"]
    if not via_end < start:
        raise SystemExit("held_nets: VIAS must come before NETS")
    out = lines[:via_start] + routed_lines[routed_via_start:routed_via_end] + lines[via_end:start + 1]
    for net in nets:
        out.extend(net)
    out.extend(lines[end:])
    open(out_file, "w").write("\n".join(out))
    print(f"held_nets: {len(routed)} routed nets merged")


if __name__ == "__main__":
    if sys.argv[1] == "hold" and len(sys.argv) == 7:
        hold(*sys.argv[2:])
    elif sys.argv[1] == "merge" and len(sys.argv) == 6:
        merge(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
