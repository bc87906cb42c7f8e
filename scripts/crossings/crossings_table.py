# ============================================================================
# crossings_table.py : crossing table from the session figures
# ============================================================================

import argparse
import pathlib
import sys
import textwrap
import tomllib

SYNCHRONOUS = ["clk_dfe", "clk_trk", "clk_io"]
TREES = SYNCHRONOUS + ["pclk"]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAME = {"slow": "SS", "fast": "FF"}
STAGE_NAME = {"5_1_grt": "global-route", "5_route": "detailed-route", "6_final": "final"}
OVERRIDES = ["set_false_path", "set_clock_groups", "set_max_delay", "set_min_delay"]


class Figures:
    def __init__(self):
        self.rows = {}
        self.failures = []
        self.broken = set()

    def fail(self, key, message):
        self.failures.append((key, message))

    def read(self, folder):
        for mode, corner in SESSIONS:
            path = folder / f"{mode}_{corner}.tsv"
            label = f"the {mode} session at {CORNER_NAME[corner]}"
            if not path.exists():
                self.fail("unreadable", f"{label} wrote no figures")
                self.broken.add((mode, corner))
                continue
            lines = [line.split("\t") for line in path.read_text().splitlines() if line]
            for fields in lines:
                if fields[0] == "error":
                    self.fail("unreadable", f"{label} stopped: {fields[3]}")
            if not lines or lines[-1][0] != "done":
                self.fail("unreadable", f"{label} ended before its last figure")
                self.broken.add((mode, corner))
            for fields in lines:
                self.rows.setdefault(fields[0], []).append(fields[1:])

    def whole(self, mode):
        """A corner whose session of the mode ran to its end, for what both corners read alike."""
        return "fast" if (mode, "slow") in self.broken else "slow"

    def kind(self, name, mode=None, corner=None):
        return [row for row in self.rows.get(name, [])
                if (mode is None or row[0] == mode) and (corner is None or row[1] == corner)]

    def paths(self, kind, mode, corner, check, source, target):
        for row in self.kind(kind, mode, corner):
            if row[2:5] == [check, source, target]:
                return {"count": int(row[5]), "worst": float(row[6]) if row[6] else None,
                        "start": row[7], "end": row[8]}
        return None


# ----------------------------------------------------------------------------
# Reading and judging
# ----------------------------------------------------------------------------

def judge_paths(figures, kind, mode, pairs, checks, required):
    """Each pair's figures at both corners, with a failure for a missing group or negative slack."""
    table = {}
    for source, target in pairs:
        entry = {}
        for corner in ("slow", "fast"):
            for check in checks:
                found = figures.paths(kind, mode, corner, check, source, target)
                if found is None:
                    if (mode, corner) not in figures.broken:
                        figures.fail("unreadable", f"{mode} {source} to {target}: no {check} figure at "
                                     f"{CORNER_NAME[corner]}")
                    continue
                entry[(check, corner)] = found
                if found["worst"] is not None and found["worst"] < 0:
                    figures.fail("negative", f"{mode} {source} to {target}: {check} slack "
                                 f"{found['worst']:.1f} ps at {CORNER_NAME[corner]}")
        counts = [found["count"] for found in entry.values()]
        if required and counts and max(counts) == 0:
            figures.fail("no-path", f"{mode} {source} to {target}: no path")
        table[(source, target)] = entry
    return table


def synchronous_pairs(exception):
    return [pair for pair in exception["covered"]
            if pair.split(">")[0] in SYNCHRONOUS and pair.split(">")[1] in SYNCHRONOUS]


def judge_exceptions(figures, mode):
    """The mode's exceptions, as one session read them, and a failure for any that lifts a synchronous pair."""
    exceptions = []
    for row in figures.kind("exception", mode, figures.whole(mode)):
        command, place, flags, value, shown, covered, reason = row[2:9]
        exceptions.append({"command": command, "place": place, "flags": flags, "value": value,
                           "shown": shown, "covered": covered.split(), "reason": reason})
    for exception in exceptions:
        pairs = synchronous_pairs(exception)
        if exception["command"] in OVERRIDES and pairs:
            key = "false-path" if exception["command"] in OVERRIDES[:2] else "delay-override"
            figures.fail(key, f"{mode}: {exception['command']} at {exception['place']} covers "
                         f"{', '.join(pair.replace('>', ' to ') for pair in pairs)}")
        if exception["command"] == "set_multicycle_path" and not exception["reason"]:
            figures.fail("reason", f"{mode}: set_multicycle_path at {exception['place']} has no comment")
    return exceptions


def judge_derates(figures, mode):
    """Sign-off's 5% early and late derate on cells and nets must come from the mode's constraints."""
    found = {}
    for row in figures.kind("derate", mode, figures.whole(mode)):
        place, flags, value, objects = row[2:6]
        flags = flags.split()
        side = "early" if "-early" in flags else "late" if "-late" in flags else "both"
        types = [name for name in ("cell_delay", "net_delay") if f"-{name}" in flags] or ["cell_delay", "net_delay"]
        for kind in types:
            target = objects or ("every cell" if kind == "cell_delay" else "every net")
            for each in (["early", "late"] if side == "both" else [side]):
                found[(target, each)] = float(value)
    for target, early, late in (("every cell", 0.95, 1.05), ("every net", 0.95, 1.05)):
        if found.get((target, "early")) != early or found.get((target, "late")) != late:
            figures.fail("derate", f"{mode}: the constraints do not set {early} early and {late} late on {target}")
    return found


# ----------------------------------------------------------------------------
# Table text
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def slack(entry, check, corner):
    found = entry.get((check, corner))
    if found is None:
        return "-"
    return "no path" if found["worst"] is None else f"{found['worst']:.1f}"


def count(entry, check, corner):
    found = entry.get((check, corner))
    return "-" if found is None else str(found["count"])


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 100, break_long_words=False, break_on_hyphens=False) + [""]


def write(arguments, figures, functional, shift, bounds, exceptions, derates, crossings):
    database = pathlib.Path(arguments.database)
    stage = STAGE_NAME.get(database.stem, database.stem)
    methods = {row[2] for row in figures.kind("parasitics")}
    unannotated = {(row[2], row[3]) for row in figures.kind("unannotated")}
    registers = {row[2]: row[3] for row in figures.kind("registers", "func", "slow")}
    copies = sorted({f"{int(row[2]):,}" for row in figures.kind("copies")})
    libraries = {corner: [row[2] for row in figures.kind("liberty", "func", corner)] for corner in ("slow", "fast")}
    title = "ULBF clock crossings"

    rule = "   " + "=" * 76
    text = ["..", rule, f"   crossings.rst : generated by scripts/crossings/run_crossings.sh from {database.name}",
            rule, "", "=" * len(title), title, "=" * len(title), ""]

    # Analysis
    text += heading("1. Analysis", "=")
    text += paragraph(f"The figures are from the {stage} database ``{database.name}``.",
                      "clk_trk and clk_io are divided from clk_dfe on the block and rise on the same clk_dfe edge,",
                      "so every path between the three clocks is timed in one clk_dfe period of 813.8 ps.",
                      "pclk is asynchronous, and scan_clk clocks every register in shift mode.")
    if methods == {"global_route"}:
        sentence = ("Parasitics are estimated from the global route with the platform's layer RC, because the "
                    "database holds no detailed route, so the slack will move after detailed routing.")
    elif methods == {"extracted"}:
        sentence = ("Parasitics are extracted from the detailed route by OpenRCX with the platform's rules and "
                    "its via resistance.")
    elif methods == {"spef"}:
        spefs = sorted({pathlib.Path(row[3]).name for row in figures.kind("parasitics")})
        sentence = f"Parasitics are read from {' and '.join('``' + spef + '``' for spef in spefs)}."
    else:
        sentence = f"The sessions used different parasitics ({', '.join(sorted(methods))})."
    totals = sorted({total for total, loaded in unannotated if total != "0"})
    if totals and all(loaded == "0" for total, loaded in unannotated):
        sentence += f" The timer lists {' or '.join(totals)} drivers without parasitics, none of which drives a load."
    text += paragraph(sentence)
    text += paragraph("Each mode and corner is timed in an OpenROAD session of its own, with one Liberty corner",
                      "loaded, propagated clocks and on-chip variation. The corners are listed in the following",
                      "table.")
    rows = []
    for corner, label in (("slow", "0.63 V, 100 C"), ("fast", "0.77 V, 0 C")):
        cells = [name for name in libraries[corner] if name.startswith("asap7sc7p5t")]
        macros = [name.removesuffix(".lib") for name in libraries[corner] if not name.startswith("asap7sc7p5t")]
        rows.append([CORNER_NAME[corner], label, f"{len(cells)} NLDM files, LVT, RVT and SLVT", ", ".join(macros)])
    text += simple_table(["corner", "conditions", "cells", "macros, typical view"], rows)
    text += paragraph("The derates in the following table are set by the constraints of both modes, as sign-off",
                      "requires. The generator adds none of its own.")
    derate_rows = {}
    for (objects, side), value in derates.items():
        derate_rows.setdefault(objects, {})[side] = f"{value:.2f}"
    text += simple_table(["delays", "early", "late"],
                         [[objects, sides.get("early", "-"), sides.get("late", "-")]
                          for objects, sides in derate_rows.items()])
    text += paragraph("Registers and macros are grouped by the clock at their clock pin in functional mode:",
                      ", ".join(f"{registers.get(clock, '-')} on {clock}" for clock in TREES) + ".")

    # Functional mode
    text += heading("2. Functional mode", "=")
    text += paragraph("The following table gives each path group between the synchronous clocks in mode func,",
                      "with setup and hold at both corners. Slack is in ps. The endpoints are the register and",
                      "macro pins that the group reaches at SS, each counted once.")
    rows = [[source, target, count(entry, "setup", "slow"), slack(entry, "setup", "slow"),
             slack(entry, "hold", "fast"), slack(entry, "setup", "fast"), slack(entry, "hold", "slow")]
            for (source, target), entry in functional.items()]
    text += simple_table(["launch", "capture", "endpoints", "setup SS", "hold FF", "setup FF", "hold SS"], rows)
    text += paragraph("The worst setup path at SS and the worst hold path at FF of each group are listed in the",
                      "following table.")
    rows = []
    for (source, target), entry in functional.items():
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            found = entry.get((check, corner))
            if found and found["worst"] is not None:
                rows.append([f"{source} to {target}", f"{check} {CORNER_NAME[corner]}", f"{found['worst']:.1f}",
                             f"``{found['start']}``", f"``{found['end']}``"])
    text += list_table(["group", "check", "slack", "startpoint", "endpoint"], rows, [14, 9, 7, 35, 35])

    # Shift mode
    text += heading("3. Shift mode", "=")
    text += paragraph("In shift mode scan_clk reaches every tree through its clock mux, and the divided trees",
                      "lose the divider's delay. The following table gives the hold slack in ps between registers",
                      "of different trees, grouped by their functional clock, and the endpoints reached at FF.",
                      "Pairs with pclk may have no path and are listed for completeness.")
    rows = [[source, target, count(entry, "hold", "fast"), slack(entry, "hold", "fast"), slack(entry, "hold", "slow")]
            for (source, target), entry in shift.items()]
    text += simple_table(["launch tree", "capture tree", "endpoints", "hold FF", "hold SS"], rows)
    text += paragraph("To sort the paths by tree, each clock mux output carries a copy of scan_clk in these",
                      "sessions. With the copies, the worst hold slack at each register endpoint that a register",
                      f"launches is the same as without them ({' and '.join(copies) or 'no'} endpoints compared).",
                      "The kit's scan flip-flops carry a hold check on D without a condition beside those on SE,",
                      "so D pins are timed in shift mode too. The sessions read the shift constraints with SE held",
                      "at 1 on the scan flops rather than at the scan_en port (flow/shift_session.tcl), because",
                      "OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and the registers",
                      "behind the gates would otherwise have no clock here.")
    text += paragraph("The worst hold path of each pair at FF is listed in the following table.")
    rows = []
    for (source, target), entry in shift.items():
        found = entry.get(("hold", "fast"))
        if found and found["worst"] is not None:
            rows.append([f"{source} to {target}", f"{found['worst']:.1f}", f"``{found['start']}``",
                         f"``{found['end']}``"])
    text += list_table(["trees", "slack", "startpoint", "endpoint"], rows, [14, 7, 40, 40])

    # Exceptions
    text += heading("4. Timing exceptions", "=")
    multicycles = [(mode, exception) for mode in ("func", "shift") for exception in exceptions[mode]
                   if exception["command"] == "set_multicycle_path"]
    if multicycles:
        text += paragraph("The multicycle paths of both modes are listed in the following table, with the reason",
                          "that the constraints give for each.")
        rows = []
        for mode, exception in multicycles:
            covered = ", ".join(pair.replace(">", " to ") for pair in exception["covered"]) or "none of the trees"
            rows.append([mode, f"``{exception['place']}``", f"{exception['flags']} {exception['value']}".strip(),
                         covered, exception["reason"] or "no reason given"])
        text += list_table(["mode", "line", "setting", "clocks", "reason"], rows, [8, 22, 14, 20, 36])
    else:
        text += paragraph("The func and shift constraints hold no multicycle path. The divided clocks rise on the",
                          "same clk_dfe edge as clk_dfe (specification, section 2.2, and design review, finding",
                          "R1), so every crossing between them closes in one clk_dfe period and needs none.")
    lifted = [(mode, exception) for mode in ("func", "shift") for exception in exceptions[mode]
              if exception["command"] in OVERRIDES and synchronous_pairs(exception)]
    checked = sum(1 for mode in ("func", "shift") for exception in exceptions[mode]
                  if exception["command"] in OVERRIDES)
    if lifted:
        text += paragraph("The following exceptions cover paths between the synchronous clocks, which must all",
                          "be timed.")
        text += list_table(["mode", "line", "command", "objects"],
                           [[mode, f"``{exception['place']}``", exception["command"], exception["shown"] or "all"]
                            for mode, exception in lifted], [8, 30, 20, 42])
    else:
        text += paragraph("No path between clk_dfe, clk_trk and clk_io is false-pathed, put in a clock group or",
                          f"given a delay bound in either mode. Each of the {checked} set_false_path,",
                          "set_clock_groups, set_max_delay and set_min_delay commands that the constraints run",
                          "was checked against the three clocks and their register groups.")

    # Asynchronous crossings
    text += heading("5. Asynchronous crossings", "=")
    text += paragraph("The asynchronous crossings are listed in the following table, with the scheme that the",
                      "sign-off configuration names for each.")
    rows = [[crossing.get("scheme", "-"), ", ".join(f"``{name}``" for name in crossing.get("from", [])),
             crossing.get("reason", "")] for crossing in crossings]
    text += list_table(["scheme", "from", "reason"], rows, [12, 30, 58])
    text += paragraph("These paths keep a set_max_delay bound of one clk_dfe period without clock latency, and",
                      "hold is not checked on them. The slack against the bound is given in ps in the following",
                      "table.")
    rows = [[source, "reset synchronizer" if target == "reset" else target, count(entry, "setup", "slow"),
             slack(entry, "setup", "slow"), slack(entry, "setup", "fast")]
            for (source, target), entry in bounds.items()]
    text += simple_table(["from", "to", "endpoints", "SS", "FF"], rows)

    # Result
    text += heading("6. Result", "=")
    if figures.failures:
        text += paragraph(f"The table fails on {len(figures.failures)} counts:")
        for key, message in figures.failures:
            text += textwrap.wrap(message, 100, initial_indent="- ", subsequent_indent="  ",
                                  break_long_words=False, break_on_hyphens=False)
        text.append("")
    else:
        text += paragraph("The table passes. Every group has paths, no slack is negative and no exception",
                          "covers a path between the synchronous clocks.")

    pathlib.Path(arguments.table).write_text("\n".join(text).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    figures = Figures()
    figures.read(pathlib.Path(arguments.figures))

    pairs = [(source, target) for source in SYNCHRONOUS for target in SYNCHRONOUS if source != target]
    tree_pairs = pairs + [(source, target) for source in TREES for target in TREES
                          if source != target and "pclk" in (source, target)]
    functional = judge_paths(figures, "group", "func", pairs, ["setup", "hold"], True)
    shift = judge_paths(figures, "group", "shift", tree_pairs, ["hold"], False)
    for pair in pairs:
        counts = [found["count"] for found in shift[pair].values()]
        if counts and max(counts) == 0:
            figures.fail("no-path", f"shift {pair[0]} to {pair[1]}: no path")
    bounds = judge_paths(figures, "bound", "func",
                         [("pclk", "clk_dfe"), ("clk_dfe", "pclk"), ("rst_n", "reset"), ("presetn", "reset")],
                         ["setup"], True)
    exceptions = {mode: judge_exceptions(figures, mode) for mode in ("func", "shift")}
    for mode, corner, total, loaded in figures.kind("unannotated"):
        if loaded != "0":
            figures.fail("parasitics", f"{mode} at {CORNER_NAME[corner]}: {loaded} of {total} drivers without "
                         "parasitics drive a load")
    derates = {mode: judge_derates(figures, mode) for mode in ("func", "shift")
               if not {(mode, "slow"), (mode, "fast")} <= figures.broken}

    try:
        crossings = tomllib.loads(pathlib.Path(arguments.timing).read_text()).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        figures.fail("unreadable", f"{arguments.timing}: {error}")
        crossings = []
    if not crossings:
        figures.fail("unreadable", f"{arguments.timing} lists no crossing")

    write(arguments, figures, functional, shift, bounds, exceptions, derates.get("func", {}), crossings)
    for key, message in figures.failures:
        print(f"FAIL {key} {message}")
    print(f"crossings: {'fail' if figures.failures else 'pass'}, table in {arguments.table}")
    return 1 if figures.failures else 0


if __name__ == "__main__":
    sys.exit(main())
