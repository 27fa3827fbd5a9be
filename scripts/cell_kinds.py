#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

BUFFER = r"^(BUF|HB|INV|CKINV)"
ANY = r"."

# kind, part, instance name, master. An instance must match the rules of
# exactly one kind, and its master must fit the name, so that a repair
# buffer that turns out to be a gate is reported rather than counted.
# The ECO's netlist update keeps a new gate's synthesized name where the
# database has no such name yet, so those gates count as logic; a taken
# name gets _eco and a number, and cells of the update's own are eco and a
# number.
RULES = [
    ("macros and banks", None, ANY, r"^(?!.*_ASAP7_75t_)"),
    ("logic", "registers, scan", r"\$_", r"^SDF"),
    ("logic", "registers off the chains", r"\$_", r"^(DFF|DHL|DLL)"),
    ("logic", "gates", r"^_\d+_$", ANY),
    ("logic", "tie cells", r"\.", r"^TIE"),
    ("logic rebuilt by repair", "remap", r"^remap\d+$", ANY),
    ("ECO netlist update", "new gates, renamed", r"^_\d+__eco\d+$", ANY),
    ("ECO netlist update", "tie cells", r"^eco\d+$", r"^TIE"),
    ("ECO netlist update", "inverters and buffers", r"^eco\d+$", BUFFER),
    ("ECO netlist update", "buffer groups", r"^eco_tree\d+$", BUFFER),
    ("repeaters", None, r"^(rebuffer|split|wire|max_cap|max_length|load_slew|input|output|place)\d+$", BUFFER),
    ("repeaters", "port buffers (global route hook)", r"^port_buffer_\d+$", BUFFER),
    ("hold buffers", "repair", r"^hold\d+$", BUFFER),
    ("hold buffers", "margin (global route hook)", r"^hold_margin_\d+$", BUFFER),
    ("clock tree", "macro trees", r"^clkbuf_.*_clock$|^\w+_clock_root$", BUFFER),
    ("clock tree", "register trees", r"^clkbuf_", BUFFER),
    ("clock tree", "balance chains", r"^\w+_balance_\d+$", BUFFER),
    ("clock tree", "dummy loads", r"^clkload\d+$", ANY),
    ("clock tree", "clock gates", ANY, r"^ICG"),
    ("scan", "scan-enable tree", r"^scan_en_tree_", BUFFER),
    ("scan", "data inverters", r"_scan_d$", r"^INV"),
    ("physical only", "taps", r"^TAP_TAPCELL_ROW_", r"^TAPCELL_"),
    ("physical only", "endcaps", r"^PHY_EDGE_ROW_", r"^TAPCELL_"),
    ("physical only", "fill", r"^FILLER_", r"^FILLER"),
    ("physical only", "decap", r"^FILLER_", r"^DECAP"),
]
KINDS = list(dict.fromkeys(rule[0] for rule in RULES))
COMPILED = [(kind, part, re.compile(name), re.compile(master)) for kind, part, name, master in RULES]

# stage, label, logs; a log counts as complete with the flow's closing line
STAGES = {
    "floorplan": ("floorplan", ["2_1_floorplan.log"]),
    "placement": ("placement", ["3_1_place_gp_skip_io.log", "3_2_place_iop.log", "3_3_place_gp.log",
                                "3_4_place_resized.log", "3_5_place_dp.log"]),
    "clock-tree": ("clock tree", ["4_1_cts.log"]),
    "global-route": ("global route", ["5_1_grt.log"]),
    "hold-margin": ("margin buffers after global route", ["5_1_grt.log"]),
    "eco": ("ECO", ["5_4_eco.log"]),
    "eco-netlist": ("ECO netlist update", ["5_4_eco_netlist.log"]),
    "eco-repair": ("ECO repair rounds", []),
}
FLOW_END = re.compile(r"^Elapsed time:", re.M)
LOG_END = {"5_4_eco.log": re.compile(r"FLW-0983"), "5_4_eco_netlist.log": re.compile(r"FLW-0961")}
ECO_GROUPS = re.compile(r"FLW-0964\] (\d+) buffers split")
ROUND_LOG = re.compile(r"^5_5_eco_repair_(\d+)\.log$")
ROUND_REPAIRED = re.compile(r"FLW-0971\]")
ROUND_CLEAN = re.compile(r"FLW-0970\] [^\n]*\s*\Z")
HOLD_REPAIR = re.compile(r"Inserted (\d+) hold buffers")
HOLD_MARGIN = re.compile(r"FLW-0963\] (\d+) register inputs under .* got a buffer")
HOOK = re.compile(r"^source \S*/flow/top/global_route\.tcl$", re.M)


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def verdict(self, ok, name, detail):
        print("%s  %s %s: %s" % ("PASS" if ok else "FAIL", self.level, name, detail))
        if not ok:
            self.failures += 1


def read_components(path):
    declared = None
    components = []
    statement = ""
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line
            while ";" in statement:
                head, statement = statement.split(";", 1)
                words = head.split()
                if len(words) >= 3 and words[0] == "-":
                    components.append((words[1].replace("\\", ""), words[2]))
    return declared, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def classify(name, master):
    found = {}
    for kind, part, name_rule, master_rule in COMPILED:
        if kind in found or not name_rule.search(name) or not master_rule.search(master):
            continue
        if part is None:
            part = master if kind == "macros and banks" else re.match(r"[a-z_]+?(?=\d)", name).group(0)
        found[kind] = part
    return found


def cell_table(report, components, sizes):
    counts = Counter()
    parts = defaultdict(Counter)
    area = Counter()
    part_area = defaultdict(Counter)
    strays = {"unclassified": [], "matched by two kinds": []}
    unsized = set()
    for name, master in components:
        found = classify(name, master)
        if len(found) == 1:
            kind, part = next(iter(found.items()))
        else:
            kind = "unclassified" if not found else "matched by two kinds"
            part = None
            strays[kind].append("%s (%s%s)" % (name, master, ": " + ", ".join(found) if found else ""))
        size = sizes.get(master)
        if sizes and size is None:
            unsized.add(master)
        counts[kind] += 1
        area[kind] += size or 0.0
        if part:
            parts[kind][part] += 1
            part_area[kind][part] += size or 0.0

    with_area = bool(sizes) and not unsized
    header = "  %-34s %8s" % ("kind", "cells")
    print(header + ("  %12s" % "area um2" if with_area else ""))

    def row(label, count, value, indent):
        line = "  %-34s %8d" % (" " * indent + label, count)
        print(line + ("  %12.1f" % value if with_area else ""))

    for kind in KINDS + list(strays):
        row(kind, counts[kind], area[kind], 0)
        if len(parts[kind]) > 1 or kind == "macros and banks":
            for part, count in sorted(parts[kind].items(), key=lambda item: -item[1]):
                row(part, count, part_area[kind][part], 2)
    physical = counts["physical only"]
    row("total", len(components), sum(area.values()), 0)
    row("total less physical only", len(components) - physical, sum(area.values()) - area["physical only"], 0)

    if unsized:
        report.verdict(False, "cell areas", "no LEF size for " + " ".join(sorted(unsized)))
    for kind, names in strays.items():
        for example in names[:10]:
            print("      %s: %s" % (kind, example))
        if len(names) > 10:
            print("      and %d more" % (len(names) - 10))
    unsorted = len(strays["unclassified"]) + len(strays["matched by two kinds"])
    report.verdict(unsorted == 0, "cell kinds",
                   "%d unclassified, %d matched by two kinds, of %d instances"
                   % (len(strays["unclassified"]), len(strays["matched by two kinds"]), len(components)))
    return parts


def stage_logs(stage, folders):
    logs = STAGES[stage][1]
    if stage == "eco-repair":
        rounds = [int(match.group(1)) for folder in folders for match in map(ROUND_LOG.match, os.listdir(folder))
                  if match]
        logs = ["5_5_eco_repair_%d.log" % number for number in range(max(rounds, default=0) + 1)]
    return logs


def log_end(stage, logs, log, text):
    if stage != "eco-repair":
        return None if LOG_END.get(log, FLOW_END).search(text) else "%s stops before the stage's end" % log
    if ROUND_REPAIRED.search(text):
        return None
    if not ROUND_CLEAN.search(text):
        return "%s stops before the round's end" % log
    # a round that finds nothing to repair is the last one, so later round
    # logs are left from another run
    if log != logs[-1]:
        return "%s found nothing to repair, yet later rounds have logs" % log
    return None


def hold_table(report, folders, stages, in_layout):
    print("  %-34s %-20s %8s" % ("stage", "log", "inserted"))
    read = set()
    repair_total = 0
    margin_total = None
    groups_total = None
    problems = []
    for stage in stages:
        label = STAGES[stage][0]
        logs = stage_logs(stage, folders)
        inserted = 0
        in_hook = 0
        groups = 0
        missing = []
        for log in logs:
            paths = [os.path.join(folder, log) for folder in folders if os.path.isfile(os.path.join(folder, log))]
            if not paths:
                missing.append("no log %s" % log)
                continue
            if len(paths) > 1:
                missing.append("%s in more than one log folder" % log)
                continue
            path = paths[0]
            if stage != "hold-margin":
                read.add(path)
            with open(path, errors="replace") as source:
                text = source.read()
            end = log_end(stage, logs, log, text)
            if end:
                missing.append(end)
                continue
            if stage == "hold-margin":
                found = [int(count) for count in HOLD_MARGIN.findall(text)]
                if not found:
                    missing.append("no margin buffer message (FLW-0963) in %s" % log)
                inserted += sum(found)
                continue
            if stage == "eco-netlist":
                found = [int(count) for count in ECO_GROUPS.findall(text)]
                if not found:
                    missing.append("no buffer group message (FLW-0964) in %s" % log)
                groups += sum(found)
            inserted += sum(int(count) for count in HOLD_REPAIR.findall(text))
            hook = HOOK.search(text)
            if hook:
                in_hook += sum(int(count) for count in HOLD_REPAIR.findall(text[hook.end():]))
        if stage == "eco-repair":
            shown = "%s..%d" % (logs[0][:-4], len(logs) - 1)
        else:
            shown = logs[0] if len(logs) == 1 else "%s to %s" % (logs[0][:3], logs[-1][:3])
        if missing:
            print("  %-34s %-20s %8s" % (label, shown, "missing"))
            problems.append("%s: %s" % (label, "; ".join(missing)))
            continue
        print("  %-34s %-20s %8d" % (label, shown, inserted))
        if in_hook:
            print("  %-34s %-20s %8d" % ("  by repairs in the hook", "", in_hook))
        if stage == "eco-netlist":
            print("  %-34s %-20s %8d" % ("  buffer groups (not hold)", "", groups))
            groups_total = groups
        if stage == "hold-margin":
            margin_total = inserted
        else:
            repair_total += inserted

    for folder in folders:
        for log in sorted(os.listdir(folder)):
            path = os.path.join(folder, log)
            if not log.endswith(".log") or path in read:
                continue
            with open(path, errors="replace") as source:
                extra = sum(int(count) for count in HOLD_REPAIR.findall(source.read()))
            if extra:
                print("  %-34s %-20s %8d" % ("outside the stages listed", log, extra))
                repair_total += extra

    repair_kept = in_layout["hold buffers"].get("repair", 0)
    margin_kept = in_layout["hold buffers"].get("margin (global route hook)", 0)
    groups_kept = in_layout["ECO netlist update"].get("buffer groups", 0)
    if problems:
        print("  in the layout: %d repair hold buffers, %d margin buffers" % (repair_kept, margin_kept))
        for problem in problems:
            report.verdict(False, "hold buffers", problem)
        return
    print("  in the layout: %d repair hold buffers (%d inserted, %d taken out again), %d margin buffers"
          % (repair_kept, repair_total, repair_total - repair_kept, margin_kept))
    report.verdict(repair_kept <= repair_total, "hold buffers by repair",
                   "%d in the layout, %d inserted by the stages' repairs" % (repair_kept, repair_total))
    if margin_total is not None:
        report.verdict(margin_kept == margin_total, "margin buffers",
                       "%d in the layout, %d inserted" % (margin_kept, margin_total))
    else:
        report.verdict(margin_kept == 0, "margin buffers", "%d in the layout, no margin stage listed" % margin_kept)
    # repair may take a group's buffer out again
    if groups_total is not None:
        report.verdict(groups_kept <= groups_total, "ECO buffer groups",
                       "%d in the layout, %d inserted by the netlist update" % (groups_kept, groups_total))
    elif groups_kept:
        report.verdict(False, "ECO buffer groups", "%d in the layout, no ECO netlist stage listed" % groups_kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--logs", nargs="+")
    parser.add_argument("--stages", nargs="*", default=[], choices=sorted(STAGES))
    args = parser.parse_args()
    report = Report(args.level)

    print("%s cells by kind (%s)" % (args.level, args.def_path))
    try:
        declared, components = read_components(args.def_path)
        sizes = read_sizes(args.lef)
    except OSError as error:
        report.verdict(False, "cell kinds", "cannot read %s" % error.filename)
        return 1
    if declared is None or declared != len(components) or not components:
        report.verdict(False, "cell kinds", "%s declares %s components and lists %d"
                       % (args.def_path, declared, len(components)))
        return 1
    in_layout = cell_table(report, components, sizes)

    if args.stages and args.logs is None:
        report.verdict(False, "hold buffers", "stages listed without a log folder")
    if args.logs is not None:
        print()
        print("%s hold buffers by stage (%s)" % (args.level, " ".join(args.logs)))
        absent = [folder for folder in args.logs if not os.path.isdir(folder)]
        if absent:
            report.verdict(False, "hold buffers", "no log folder %s" % " ".join(absent))
        elif not args.stages:
            report.verdict(False, "hold buffers", "no stages listed")
        else:
            hold_table(report, args.logs, args.stages, in_layout)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
