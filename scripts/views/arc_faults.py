# ============================================================================
# arc_faults.py : bad copies of the timing models for port-arcs
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SHIFT_PS = 20.0


def timing_groups(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"arc_faults: no pin {pin} in the model")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    return start, end


def shifted(text, pin, timing_type):
    start, end = timing_groups(text, pin)
    block = text[start:end]
    group = re.search(rf"timing\(\) \{{\s*related_pin : \"\w+\";\s*timing_type : {timing_type};.*?\n      \}}",
                      block, re.S)
    if not group:
        raise SystemExit(f"arc_faults: no {timing_type} arc on {pin}")
    body = re.sub(r'values\("(-?[0-9.]+)"\)',
                  lambda match: f'values("{float(match.group(1)) + SHIFT_PS:.5f}")', group.group(0))
    return text[:start] + block.replace(group.group(0), body) + text[end:]


def removed(text, pin, timing_type):
    start, end = timing_groups(text, pin)
    block = text[start:end]
    group = re.search(rf"\n      timing\(\) \{{\s*related_pin : \"\w+\";\s*timing_type : {timing_type};.*?\n      \}}",
                      block, re.S)
    if not group:
        raise SystemExit(f"arc_faults: no {timing_type} arc on {pin}")
    return text[:start] + block.replace(group.group(0), "") + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--environment", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    models = {corner: (views / f"ulbf_{corner}.lib").read_text() for corner in ("slow", "fast")}
    early_models = {corner: (views / f"ulbf_{corner}_early.lib").read_text() for corner in ("slow", "fast")}
    figures = [pathlib.Path(path).read_text() for path in args.figures]

    # Name, slow and fast models, slow and fast figures, and the line
    # that port_arcs.py must print
    cases = [
        ("setup_shifted", shifted(models["slow"], "ant_tdata[0]", "setup_rising"), models["fast"],
         figures[0], figures[1], r"^SS +ant_tdata\[0\] +setup .* MISS$"),
        ("clock_to_output_removed", models["slow"], removed(models["fast"], "beam_tvalid", "rising_edge"),
         figures[0], figures[1], r"^FF +beam_tvalid +clock_to_output .* no arc .* MISS$"),
        ("session_unfinished", models["slow"], models["fast"],
         figures[0], figures[1].split("port-arcs fast complete")[0],
         r"^port-arcs: fail, .*did not finish$"),
    ]

    status = 0
    for name, slow, fast, slow_figures, fast_figures, expect in cases:
        folder = out / name
        folder.mkdir(parents=True)
        (folder / "ulbf_slow.lib").write_text(slow)
        (folder / "ulbf_fast.lib").write_text(fast)
        for corner, text in early_models.items():
            (folder / f"ulbf_{corner}_early.lib").write_text(text)
        (folder / "slow.log").write_text(slow_figures)
        (folder / "fast.log").write_text(fast_figures)
        run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("port_arcs.py")),
                              "--views", str(folder),
                              "--figures", str(folder / "slow.log"), str(folder / "fast.log"),
                              "--clocks", args.clocks, "--environment", args.environment],
                             capture_output=True, text=True)
        (folder / "port_arcs.log").write_text(run.stdout + run.stderr)
        found = [line for line in run.stdout.splitlines() if re.search(expect, line)]
        if run.returncode != 1 or not found:
            print(f"FAIL {name}: exit {run.returncode}, not rejected as expected")
            status = 1
        else:
            print(f"done {name}: rejected")
        for line in found:
            print(f"  {line}")
    return status


if __name__ == "__main__":
    sys.exit(main())
