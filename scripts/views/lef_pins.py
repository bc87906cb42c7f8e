# ============================================================================
# lef_pins.py : hand-off LEF pins against the interface documents
# ============================================================================

import argparse
import pathlib
import re
import sys

EXACT = 0.001

# The floorplan rounds the notch to the placement grid (0.27 um rows), so
# its floor and wall lie up to half a row off the fractions in the notes.
# One row is allowed.
NOTCH_TOLERANCE = 0.27

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
COMPASS = {"north": (1, 1), "south": (1, -1), "east": (0, 1), "west": (0, -1)}
EDGE_NAMES = {"west": "west", "south": "south", "notch floor": "notch"}
CHECKS = ["lef", "interface", "pin-table", "ports", "directions",
          "edge-west", "edge-notch", "edge-south",
          "order-west", "order-notch", "order-south"]


class Report:
    def __init__(self):
        self.failures = 0
        self.done = set()

    def line(self, check, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {check:<11} {detail}")
        self.done.add(check)
        if not passed:
            self.failures += 1

    def skip(self, reason):
        for check in CHECKS:
            if check not in self.done:
                self.line(check, False, f"not run, {reason}")


class LefError(Exception):
    pass


def short(names, count=6):
    names = list(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def number_of(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {line}: {word} is not a number") from None


# Lines are read one statement at a time, as the flow writes them.  A line
# that the reader does not know is an error, because a shape or an offset
# that it skipped could move a pin.  Obstructions are skipped whole.
def read_lef(path, macro_name):
    pins = {}
    size = None
    state = "top"
    macros = []
    pin = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        key = words[0]
        known = True

        if state == "top":
            if key in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                pass
            elif key == "BUSBITCHARS":
                known = words[1:] == ['"[]"']
            elif key == "UNITS":
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                macros.append(words[1])
                state = "macro"
            elif text == "END LIBRARY":
                state = "end"
            else:
                known = False
        elif state == "units":
            if text == "END UNITS":
                state = "top"
            elif key != "DATABASE":
                known = False
        elif state == "macro":
            if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                pass
            elif key == "ORIGIN":
                known = [number_of(value, number) for value in words[1:]] == [0.0, 0.0]
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (number_of(words[1], number), number_of(words[3], number))
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "line": number}
                state = "pin"
            elif text == "OBS":
                state = "obs"
            elif words == ["END", macros[-1]]:
                state = "top"
            else:
                known = False
        elif state == "pin":
            if key == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif key == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                pass
            elif text == "PORT":
                state = "port"
            elif key == "END" and words[1:] == [pin["name"]]:
                if pin["name"] in pins:
                    raise LefError(f"line {number}: pin {pin['name']} is defined twice")
                pins[pin["name"]] = pin
                state = "macro"
            else:
                known = False
        elif state == "port":
            if key == "LAYER" and len(words) == 2:
                pass
            elif key == "RECT" and len(words) == 5:
                pin["rects"].append(tuple(number_of(value, number) for value in words[1:]))
            elif text == "END":
                state = "pin"
            else:
                known = False
        elif state == "obs":
            if text == "END":
                state = "macro"
        else:
            known = False

        if not known:
            raise LefError(f"line {number} not understood: {text}")

    if state != "end":
        raise LefError(f"ends inside {state}, before END LIBRARY")
    if macros != [macro_name]:
        raise LefError(f"holds macros {macros or 'none'}, expected {macro_name} alone")
    if size is None:
        raise LefError("gives no SIZE")
    for pin in pins.values():
        if not pin["rects"]:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no RECT")
    return pins, size


# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

def section(text, title):
    match = re.search(rf"^\d+\.\s+{re.escape(title)}\n=+\n(.*?)(?=^\d+\.\s+.+\n=+\n|\Z)",
                      text, re.S | re.M)
    if not match:
        raise ValueError(f"no section '{title}'")
    return match.group(1)


# A simple reStructuredText table: column starts come from the border, and
# a row whose first column is blank continues the row above.
def simple_table(body, header):
    lines = body.splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    for first in range(len(borders) - 2):
        top, middle, bottom = borders[first:first + 3]
        starts = [match.start() for match in re.finditer(r"=+", lines[top])]

        def cells(line):
            return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

        if middle != top + 2 or cells(lines[top + 1])[:len(header)] != header:
            continue
        rows = []
        for line in lines[middle + 1:bottom]:
            if not line.strip():
                raise ValueError(f"blank line inside the table '{' '.join(header)}'")
            row = cells(line)
            if row[0]:
                rows.append(row)
            elif rows:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
            else:
                raise ValueError(f"table '{' '.join(header)}' starts with a continuation line")
        return rows
    raise ValueError(f"no table with the columns '{' '.join(header)}'")


def read_ports(path):
    rows = simple_table(section(path.read_text(), "Ports"), ["port", "dir", "width"])
    bits = {}
    for row in rows:
        name, direction, width = row[:3]
        if not re.fullmatch(r"[a-z_][a-z0-9_]*", name) or direction not in DIRECTIONS \
                or not width.isdigit() or int(width) < 1:
            raise ValueError(f"row not understood: {' '.join(row[:3])}")
        count = int(width)
        for bit in range(count):
            bits[f"{name}[{bit}]" if count > 1 else name] = DIRECTIONS[direction]
    if not bits:
        raise ValueError("the port table is empty")
    return bits


def expand(item):
    match = re.fullmatch(r"(\w+)\[(\d+)(?::|\.\.)(\d+)\]", item)
    if not match:
        if not re.fullmatch(r"\w+", item):
            raise ValueError(f"pin entry not understood: {item}")
        return [item]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# Each edge cell reads "EDGE, FROM to TO", and its list runs in that
# direction.  A range is taken in the order written, so scan_in[7:0]
# starts with bit 7 and ant_tdata[0..159] with bit 0.
def read_edges(path):
    text = path.read_text()
    body = section(text, "Placement and pins")
    edges = {}
    for edge_cell, pin_cell in (row[:2] for row in simple_table(body, ["edge"])):
        match = re.fullmatch(r"(.+?),\s+(\w+) to (\w+)", edge_cell)
        if not match or match.group(1) not in EDGE_NAMES:
            raise ValueError(f"edge not understood: {edge_cell}")
        edge = EDGE_NAMES[match.group(1)]
        start, end = COMPASS.get(match.group(2)), COMPASS.get(match.group(3))
        along = 1 if edge == "west" else 0
        if not start or not end or start[0] != along or end[0] != along or start[1] != -end[1]:
            raise ValueError(f"direction does not run along the {edge} edge: {edge_cell}")
        names = [name for item in pin_cell.split(",") if item.strip() for name in expand(item.strip())]
        edges[edge] = {"run": f"{match.group(2)} to {match.group(3)}", "axis": along,
                       "sign": end[1], "names": names}
    if sorted(edges) != sorted(EDGE_NAMES.values()):
        raise ValueError(f"edges listed: {', '.join(sorted(edges))}")

    notch = re.search(r"north-east (\d+)% of the width by (\d+)% of the height", " ".join(text.split()))
    if not notch:
        raise ValueError("no notch size (north-east N% of the width by M% of the height)")
    return edges, int(notch.group(1)) / 100, int(notch.group(2)) / 100


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box(pin):
    rects = pin["rects"]
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# The six sides of the L, each as the face of a pin box that must touch it
# (0 to 3 for x and y low, x and y high), the side's coordinate, the axis
# it runs along, its extent and its tolerance
def outline(width, height, notch_width, notch_height):
    notch_x = width * (1 - notch_width)
    notch_y = height * (1 - notch_height)
    return {
        "west":        (0, 0.0,     1, 0.0,     height,  EXACT),
        "south":       (1, 0.0,     0, 0.0,     width,   EXACT),
        "east":        (2, width,   1, 0.0,     notch_y, EXACT),
        "notch":       (3, notch_y, 0, notch_x, width,   NOTCH_TOLERANCE),
        "notch wall":  (2, notch_x, 1, notch_y, height,  NOTCH_TOLERANCE),
        "north":       (3, height,  0, 0.0,     notch_x, EXACT),
    }


# A pin lies on a side when the face of its box that looks out of the
# block is on the side's line and the box stays within the side's extent
def sides_of(pin_box, sides):
    found = []
    for side, (face, line, along, low, high, tolerance) in sides.items():
        on_line = abs(pin_box[face] - line) <= tolerance
        within = pin_box[along] >= low - tolerance and pin_box[along + 2] <= high + tolerance
        if on_line and within:
            found.append(side)
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="ulbf")
    arguments = parser.parse_args()
    report = Report()

    # Inputs
    try:
        pins, (width, height) = read_lef(pathlib.Path(arguments.lef), arguments.macro)
        supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
        report.line("lef", True, f"{arguments.lef}: {len(pins) - len(supply)} signal and "
                    f"{len(supply)} supply pins, {width:.3f} x {height:.3f} um")
    except (OSError, LefError, ValueError) as error:
        report.line("lef", False, f"{arguments.lef}: {error}")
        pins = None

    try:
        ports = read_ports(pathlib.Path(arguments.interface))
        report.line("interface", True, f"{arguments.interface}: {len(ports)} port bits")
    except (OSError, ValueError) as error:
        report.line("interface", False, f"{arguments.interface}: {error}")
        ports = None

    try:
        edges, notch_width, notch_height = read_edges(pathlib.Path(arguments.pins))
        listed = [name for edge in edges.values() for name in edge["names"]]
        twice = sorted({name for name in listed if listed.count(name) > 1})
        if ports is None:
            raise ValueError("no port table to hold it against")
        unlisted = [name for name in ports if name not in listed]
        unknown = [name for name in listed if name not in ports]
        passed = not (twice or unlisted or unknown)
        detail = f"{arguments.pins}: {len(listed)} pins on " + \
                 ", ".join(f"{name} {len(edge['names'])}" for name, edge in edges.items())
        if not passed:
            detail += f"; not listed: {short(unlisted) or 'none'}; not ports: {short(unknown) or 'none'}" \
                      f"; listed twice: {short(twice) or 'none'}"
        report.line("pin-table", passed, detail)
    except (OSError, ValueError) as error:
        report.line("pin-table", False, f"{arguments.pins}: {error}")
        edges = None

    if pins is None or ports is None or edges is None:
        report.skip("an input above failed")
        return 1

    # Ports and directions
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name in ports if name not in signal]
    extra = sorted(name for name in signal if name not in ports)
    detail = f"{len(ports)} port bits, {len(signal)} signal pins"
    if missing or extra:
        detail += f"; missing: {short(missing) or 'none'}; not in the interface: {short(extra) or 'none'}"
    report.line("ports", not (missing or extra), detail)

    wrong = [f"{name} {signal[name]['direction']}" for name in ports
             if name in signal and signal[name]["direction"] != ports[name]]
    detail = f"{len(ports) - len(missing) - len(wrong)} pins as the interface"
    if wrong:
        detail += f"; differing: {short(wrong)}"
    report.line("directions", not wrong, detail)

    # Edges
    sides = outline(width, height, notch_width, notch_height)
    placed = {name: sides_of(box(pin), sides) for name, pin in signal.items()}
    for edge, listing in edges.items():
        present = [name for name in listing["names"] if name in signal]
        off = [f"{name} ({' and '.join(placed[name]) or 'inside'})" for name in present
               if edge not in placed[name]]
        face, line, tolerance = sides[edge][0], sides[edge][1], sides[edge][5]
        label = "notch floor" if edge == "notch" else f"{edge} edge"
        faces = {name: box(signal[name])[face] for name in present if edge in placed[name]}

        # The notch is known only to within the tolerance, which is more
        # than a pin's depth, so a pin that sits inside the notch is found
        # by its face leaving the line that the others share.
        common = max(set(faces.values()), key=list(faces.values()).count, default=0.0)
        off += [f"{name} (face at {value:.3f} um)" for name, value in faces.items()
                if abs(value - common) > EXACT]

        detail = f"{len(present) - len(off)} of {len(listing['names'])} pins on the {label}"
        if faces:
            detail += f", outer faces at {'xy'[face % 2]} = {min(faces.values()):.3f} to " \
                      f"{max(faces.values()):.3f} um for {line:.3f} +/- {tolerance} um"
        if off:
            detail += f"; elsewhere: {short(off)}"
        report.line(f"edge-{edge}", not off, detail)

    # Order along each edge
    for edge, listing in edges.items():
        axis = listing["axis"]
        expected = [name for name in listing["names"] if name in signal and edge in placed[name]]
        position = {name: (box(signal[name])[axis] + box(signal[name])[axis + 2]) / 2 for name in expected}
        found = sorted(expected, key=lambda name: listing["sign"] * position[name])
        ties = [f"{first} and {second}" for first, second in zip(found, found[1:])
                if abs(position[first] - position[second]) <= EXACT]
        detail = f"{len(found)} pins {listing['run']} in the documented order"
        if found:
            detail += f", {position[found[0]]:.3f} to {position[found[-1]]:.3f} um"
        passed = found == expected and not ties
        if found != expected:
            index = next(index for index, (got, want) in enumerate(zip(found, expected)) if got != want)
            detail = f"{len(found)} pins {listing['run']}, position {index + 1} holds {found[index]} " \
                     f"at {position[found[index]]:.3f} um where {expected[index]} is documented " \
                     f"(at {position[expected[index]]:.3f} um)"
        if ties:
            detail += f"; at one position: {short(ties)}"
        report.line(f"order-{edge}", passed, detail)

    print(f"views-check: {'fail' if report.failures else 'pass'}, {report.failures} of {len(CHECKS)} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
