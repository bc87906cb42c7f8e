# ============================================================================
# port_arcs.py : timing model arcs against the database figures
# ============================================================================

import argparse
import bisect
import pathlib
import re
import sys

LOAD_FF = 10.0
TOLERANCE_PS = 10.0
KINDS = {"clock_to_output": "rising_edge", "setup": "setup_rising"}
TABLES = {"clock_to_output": ("cell_rise", "cell_fall"),
          "setup": ("rise_constraint", "fall_constraint")}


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
def table_value(block, name):
    match = re.search(name + r"\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1)
    values = numbers(re.search(r"values\((.*?)\)", body, re.S).group(1))
    index = re.search(r"index_1\((.*?)\)", body, re.S)
    if not index:
        return values[0]
    loads = numbers(index.group(1))
    position = min(max(bisect.bisect_left(loads, LOAD_FF), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    weight = (LOAD_FF - low) / (high - low)
    return values[position - 1] + weight * (values[position] - values[position - 1])


def model_value(text, pin, kind, clock):
    block = pin_block(text, pin)
    if block is None:
        return None
    best = None
    for timing in re.split(r"timing\(\)", block)[1:]:
        if f'related_pin : "{clock}"' not in timing:
            continue
        if f"timing_type : {KINDS[kind]};" not in timing:
            continue
        for name in TABLES[kind]:
            value = table_value(timing, name)
            if value is not None:
                best = value if best is None else max(best, value)
    return best


# The model carries no clock uncertainty, since the chip level applies its
# own, so the database's setup figure is compared without it
def setup_uncertainty(clocks_sdc):
    text = pathlib.Path(clocks_sdc).read_text()
    pairs = re.findall(r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks (\w+)\]", text)
    return {clock: float(value) for value, clock in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True, nargs="+")
    parser.add_argument("--clocks", required=True)
    args = parser.parse_args()
    uncertainty = setup_uncertainty(args.clocks)

    misses = 0
    rows = 0
    print(f"{'corner':<8} {'port':<14} {'arc':<16} {'clock':<8} {'database':>9} {'model':>9} {'diff':>7}")
    for figures in args.figures:
        for line in pathlib.Path(figures).read_text().splitlines():
            if not line.startswith("port-arc "):
                continue
            _, corner, port, kind, clock, value = line.split()
            rows += 1
            if clock == "none":
                print(f"{corner:<8} {port:<14} {kind:<16} {'-':<8} {'no path':>9} {'-':>9} {'-':>7}  MISS")
                misses += 1
                continue
            library = pathlib.Path(args.views) / f"ulbf_{corner}.lib"
            text = library.read_text()
            database = float(value)
            if kind == "setup":
                if clock not in uncertainty:
                    print(f"port-arcs: fail, no setup uncertainty for {clock} in {args.clocks}")
                    return 1
                database -= uncertainty[clock]
            # The model relates divided-clock ports to no port, so look
            # for the arc on clk_dfe as the chip level would need it
            port_clock = clock if clock in ("clk_dfe", "pclk") else "clk_dfe"
            model = model_value(text, port, kind, port_clock)
            if model is None:
                print(f"{corner:<8} {port:<14} {kind:<16} {clock:<8} {database:>9.1f} {'no arc':>9} {'-':>7}  MISS")
                misses += 1
                continue
            difference = model - database
            flag = "" if abs(difference) <= TOLERANCE_PS else "  MISS"
            misses += bool(flag)
            print(f"{corner:<8} {port:<14} {kind:<16} {port_clock:<8} {database:>9.1f} {model:>9.1f} {difference:>7.1f}{flag}")
    if rows == 0:
        print("port-arcs: fail, no database figures read")
        return 1
    print(f"port-arcs: {'fail' if misses else 'pass'}, {misses} of {rows} arcs missing or over {TOLERANCE_PS:.0f} ps apart")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
