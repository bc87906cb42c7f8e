# ============================================================================
# port_arcs.py : timing model arcs against the database figures
# ============================================================================

import argparse
import bisect
import pathlib
import re
import sys

TOLERANCE_PS = 10.0
CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = {"clock_to_output": "rising_edge", "clock_to_output_early": "rising_edge",
         "setup": "setup_rising", "hold": "hold_rising"}
TABLES = {"clock_to_output": ("cell_rise", "cell_fall"),
          "clock_to_output_early": ("cell_rise", "cell_fall"),
          "setup": ("rise_constraint", "fall_constraint"),
          "hold": ("rise_constraint", "fall_constraint")}


def pin_block(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return None


def numbers(field):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", field)]


# Tables of the model are scalars or one load axis
def table_value(block, name, load):
    match = re.search(name + r"\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1)
    values = numbers(re.search(r"values\((.*?)\)", body, re.S).group(1))
    index = re.search(r"index_1\((.*?)\)", body, re.S)
    if not index:
        return values[0]
    loads = numbers(index.group(1))
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    weight = (load - low) / (high - low)
    return values[position - 1] + weight * (values[position] - values[position - 1])


# The worst of rise and fall: the larger, or for the early arc the smaller
def model_value(text, pin, kind, clock, load):
    block = pin_block(text, pin)
    if block is None:
        return None
    pick = min if kind == "clock_to_output_early" else max
    best = None
    for timing in re.split(r"timing\(\)", block)[1:]:
        if f'related_pin : "{clock}"' not in timing:
            continue
        if f"timing_type : {KINDS[kind]};" not in timing:
            continue
        for name in TABLES[kind]:
            value = table_value(timing, name, load)
            if value is not None:
                best = value if best is None else pick(best, value)
    return best


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model carries no clock uncertainty, since the chip level applies its
# own, so the database's figures are compared without it
def uncertainties(clocks_tcl):
    text = pathlib.Path(clocks_tcl).read_text()
    pairs = re.findall(r"set_clock_uncertainty -(setup|hold) +([0-9.]+) +\[get_clocks (\w+)\]", text)
    return {(side, clock): float(value) for side, value, clock in pairs}


# The model's clock-to-output carries no derate, and the chip level gives
# it the cell derate as any other cell delay, late or early
def cell_derates(environment_tcl):
    text = pathlib.Path(environment_tcl).read_text()
    derates = {}
    for side in ("late", "early"):
        match = re.search(rf"^set_timing_derate -{side} +([0-9.]+) +-cell_delay *$", text, re.M)
        if not match:
            raise SystemExit(f"port-arcs: fail, no global {side} cell derate in {environment_tcl}")
        derates[side] = float(match.group(1))
    return derates


def read_figures(path):
    rows = []
    complete = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["port-arc"] and len(words) == 7:
            rows.append(words[1:])
        elif words[:1] == ["port-arcs"] and words[2:3] == ["complete"]:
            complete = int(words[3])
    if complete is None or complete != len(rows):
        raise ValueError(f"{path}: {len(rows)} figures and no matching end line, the session did not finish")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True, nargs="+")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--environment", required=True)
    args = parser.parse_args()
    uncertainty = uncertainties(args.clocks)
    derates = cell_derates(args.environment)

    misses = 0
    rows = 0
    corners = set()
    print(f"Clock-to-output arcs of the model are shown with the late cell derate ({derates['late']:g}),"
          f" those of the early model with the early one ({derates['early']:g})")
    print(f"{'corner':<7} {'port':<14} {'arc':<21} {'clock':<8} {'load':>5} {'database':>9} {'model':>9} {'diff':>7}")
    for figures in args.figures:
        try:
            lines = read_figures(figures)
        except (OSError, ValueError) as error:
            print(f"port-arcs: fail, {error}")
            return 1
        for corner, port, kind, clock, load, value in lines:
            rows += 1
            corners.add(corner)
            label = CORNERS.get(corner, corner)
            port_clock = "clk_dfe" if clock == "clk_io" else clock
            head = f"{label:<7} {port:<14} {kind:<21} {port_clock:<8} {load:>5}"
            if value == "none":
                print(f"{head} {'no path':>9} {'-':>9} {'-':>7}  MISS")
                misses += 1
                continue
            suffix = "_early" if kind == "clock_to_output_early" else ""
            library = pathlib.Path(args.views) / f"ulbf_{corner}{suffix}.lib"
            try:
                text = library.read_text()
            except OSError as error:
                print(f"port-arcs: fail, {error}")
                return 1
            database = float(value)
            if kind in ("setup", "hold"):
                if (kind, clock) not in uncertainty:
                    print(f"port-arcs: fail, no {kind} uncertainty for {clock} in {args.clocks}")
                    return 1
                database -= uncertainty[(kind, clock)]

            # Ports on clk_io have their arcs on clk_dfe, from the edge on
            # which clk_io rises
            model = model_value(text, port, kind, port_clock, None if load == "-" else float(load))
            if model is None:
                print(f"{head} {database:>9.1f} {'no arc':>9} {'-':>7}  MISS")
                misses += 1
                continue
            if kind == "clock_to_output":
                model *= derates["late"]
            elif kind == "clock_to_output_early":
                model *= derates["early"]
            difference = model - database
            flag = "" if abs(difference) <= TOLERANCE_PS else "  MISS"
            misses += bool(flag)
            print(f"{head} {database:>9.1f} {model:>9.1f} {difference:>7.1f}{flag}")

    missing = sorted(set(CORNERS) - corners)
    if missing:
        print(f"port-arcs: fail, no database figures for {', '.join(missing)}")
        return 1
    print(f"port-arcs: {'fail' if misses else 'pass'}, {misses} of {rows} arcs missing or over {TOLERANCE_PS:.0f} ps apart")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
