# ============================================================================
# lef_faults.py : bad copies of the LEF and documents
# ============================================================================

import argparse
import pathlib
import re
import sys


class Source:
    def __init__(self, text):
        self.text = text

    def block(self, name):
        match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n",
                          self.text, re.S | re.M)
        if not match:
            raise SystemExit(f"lef_faults: no pin {name} in the LEF")
        return match.group(0)

    def rect(self, name):
        rects = re.findall(r"^\s+RECT\s+(.*?)\s*;", self.block(name), re.M)
        if len(rects) != 1:
            raise SystemExit(f"lef_faults: pin {name} has {len(rects)} shapes, one expected")
        return [float(value) for value in rects[0].split()]

    def size(self):
        match = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", self.text, re.M)
        if not match:
            raise SystemExit("lef_faults: no SIZE in the LEF")
        return float(match.group(1)), float(match.group(2))


def replaced(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"lef_faults: '{old.strip()}' found {text.count(old)} times, once expected")
    return text.replace(old, new)


def with_rect(block, rect):
    return re.sub(r"RECT\s+.*?;", "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;", block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lef = Source(pathlib.Path(arguments.lef).read_text())
    interface = pathlib.Path(arguments.interface).read_text()
    pin_notes = pathlib.Path(arguments.pins).read_text()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.iterdir():
        old.unlink()
    width, height = lef.size()
    cases = []

    def case(name, expect, lef_text=None, interface_text=None, pins_text=None):
        paths = []
        for text, source, suffix in ((lef_text, arguments.lef, "lef"),
                                     (interface_text, arguments.interface, "interface.rst"),
                                     (pins_text, arguments.pins, "pins.rst")):
            if text is None:
                paths.append(str(pathlib.Path(source).resolve()))
            else:
                path = out / f"{name}.{suffix}"
                path.write_text(text)
                paths.append(str(path))
        cases.append("\t".join([name] + paths + [expect]))

    # div_sync to the east end of the south edge
    block = lef.block("div_sync")
    x0, y0, x1, y1 = lef.rect("div_sync")
    south = [width - 10, 0, width - 10 + (y1 - y0), x1 - x0]
    case("edge_moved", "edge-west", lef_text=replaced(lef.text, block, with_rect(block, south)))

    # ant_tuser[1] and ant_tuser[0] trade places on the west edge
    first, second = lef.block("ant_tuser[1]"), lef.block("ant_tuser[0]")
    text = replaced(lef.text, first, "@FIRST@")
    text = replaced(text, second, with_rect(second, lef.rect("ant_tuser[1]")))
    text = replaced(text, "@FIRST@", with_rect(first, lef.rect("ant_tuser[0]")))
    case("order_swapped", "order-west", lef_text=text)

    # beam_tready raised by its own depth, into the notch
    block = lef.block("beam_tready")
    x0, y0, x1, y1 = lef.rect("beam_tready")
    case("pin_in_notch", "edge-notch", lef_text=replaced(lef.text, block, with_rect(block, [x0, y1, x1, 2 * y1 - y0])))

    case("pin_removed", "ports", lef_text=replaced(lef.text, lef.block("apb_pslverr"), ""))

    # A copy of beam_tdata[63], 4 um further east on the notch floor
    block = lef.block("beam_tdata[63]")
    x0, y0, x1, y1 = lef.rect("beam_tdata[63]")
    extra = with_rect(block, [x0 + 4, y0, x1 + 4, y1]).replace("beam_tdata[63]", "spare_out")
    case("pin_added", "ports", lef_text=replaced(lef.text, block, block + extra))

    block = lef.block("beam_tlast")
    case("direction_flipped", "directions",
         lef_text=replaced(lef.text, block, replaced(block, "DIRECTION OUTPUT", "DIRECTION INPUT")))

    # A polygon is a shape that the reader does not take
    block = lef.block("ant_tdata[5]")
    x0, y0, x1, y1 = lef.rect("ant_tdata[5]")
    polygon = f"POLYGON  {x0:g} {y0:g} {x1:g} {y0:g} {x1:g} {y1:g} {x0:g} {y1:g} ;"
    case("polygon_shape", "lef", lef_text=replaced(lef.text, block, re.sub(r"RECT\s+.*?;", polygon, block)))

    cases.append("\t".join(["lef_missing", str(out / "absent.lef"),
                            str(pathlib.Path(arguments.interface).resolve()),
                            str(pathlib.Path(arguments.pins).resolve()), "lef"]))

    row = re.search(r"^ant_tdata +in +160 ", interface, re.M)
    if not row:
        raise SystemExit("lef_faults: no ant_tdata row in the port table")
    case("port_width_unreadable", "interface",
         interface_text=replaced(interface, row.group(0), row.group(0).replace("160", "bus")))

    case("pin_table_incomplete", "pin-table", pins_text=replaced(pin_notes, "div_phase, sc_valid", "sc_valid"))

    (out / "cases.tsv").write_text("\n".join(cases) + "\n")
    print(f"lef_faults: {len(cases)} cases in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
