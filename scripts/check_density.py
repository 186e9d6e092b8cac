#!/usr/bin/env python3
# =============================================================================
# check_density.py : the kit's density deck results on the block
# =============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Layers whose global density the deck's table must give
TABLE_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                "TopMetal1", "TopMetal2"]

# TopMetal2 belongs to the chip, whose straps cross the block. Its rules are
# listed but judged at the top, and the block must carry no shape on it.
CHIP_RULE_PREFIX = "TM2"
CHIP_LAYER_NAME  = "TopMetal2"
CHIP_GDS_LAYER   = 134

# -----------------------------------------------------------------------------
# Deck log
# -----------------------------------------------------------------------------

LOG_PREFIX = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : ?(.*)$")
RUN_LINE   = re.compile(r"Running IHP-SG13G2 density checks on design (.+), topcell: (\S+)\s*$")
TABLE_END  = re.compile(r"^KLayout DRC run for density table completed in [\d.]+ seconds$")

TABLE_LINES = {
    "frame":   re.compile(r"^#+$"),
    "title":   re.compile(r"^\s*Density Report\s*#$"),
    "blank":   re.compile(r"^\s*$"),
    "heading": re.compile(r"^Layer areas and percentages \(units: um\^2\)$"),
    "rule":    re.compile(r"^-+$"),
    "total":   re.compile(r"^Total Area\s+=\s+(?P<area>[\d.]+) um\^2$"),
    "area":    re.compile(r"^(?P<layer>\w+)\s+Area\s+=\s+(?P<area>[\d.]+) µm²$"),
    "density": re.compile(r"^(?P<layer>\w+)\s+Density %\s+=\s+(?P<density>[\d.]+)%"
                          r"\s*(\[(Min = (?P<min>[\d.]+)%)?(,\s*)?(Max = (?P<max>[\d.]+)%)?\])?\s*$"),
}


def number(text):
    return float(text) if text else None


def read_log(path, gds, top):
    """Global densities of the log's table as {layer: (density, min, max)}."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, [f"no deck log ({error})"]

    problems = []
    runs = [RUN_LINE.search(line) for line in lines]
    runs = [run for run in runs if run]
    if not runs:
        problems.append(f"{path} names no layout that the deck ran on")
    elif os.path.realpath(runs[-1].group(1)) != os.path.realpath(gds) or runs[-1].group(2) != top:
        problems.append(f"{path} is a run on {runs[-1].group(1)} ({runs[-1].group(2)}), not on {gds} ({top})")

    bodies = [LOG_PREFIX.match(line) for line in lines]
    starts = [index for index, body in enumerate(bodies) if body and TABLE_LINES["title"].match(body.group(1))]
    if len(starts) != 1:
        problems.append(f"{path} holds {len(starts)} density tables, not one")
        return None, problems

    table = {}
    unread = []
    for index in range(starts[0] + 1, len(lines)):
        body = bodies[index]
        if body and TABLE_END.match(body.group(1)):
            break
        text = body.group(1) if body else None
        kind = next((kind for kind, pattern in TABLE_LINES.items() if text is not None and pattern.match(text)), None)
        if kind is None:
            unread.append(index)
        elif kind == "density":
            fields = TABLE_LINES["density"].match(text).groupdict()
            if fields["layer"] in table:
                problems.append(f"{fields['layer']} twice in the density table")
            table[fields["layer"]] = (float(fields["density"]), number(fields["min"]), number(fields["max"]))
    else:
        problems.append(f"the density table of {path} has no end line, so the deck stopped inside it")
    if unread:
        problems.append(f"{len(unread)} unread lines in the density table, the first at line {unread[0] + 1}: "
                        f"{lines[unread[0]].strip()[:100]}")

    missing = [layer for layer in TABLE_LAYERS if layer not in table]
    if missing:
        problems.append(f"no density line of {', '.join(missing)} in the table")
    return table, problems

# -----------------------------------------------------------------------------
# Report database
# -----------------------------------------------------------------------------

DETAIL = re.compile(r"^text: '(?P<key>\w+)\s*: (?P<value>.*)'$")


def read_report(path, top):
    """Markers of the report as (rule, details), in the report's order."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return None, [f"cannot read the report {path} ({error})"]
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        return None, [f"{path} is no report database"]

    problems = []
    if (root.findtext("top-cell") or "").strip() != top:
        problems.append(f"{path} is a report on {root.findtext('top-cell')}, not on {top}")

    markers = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        details = {}
        for value in item.iter("value"):
            fields = DETAIL.match((value.text or "").strip())
            if fields:
                details[fields.group("key")] = fields.group("value").strip()
        markers.append((rule, details))
    return markers, problems

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------


def chip_layer_shapes(path, top):
    """Shapes on any datatype of the chip's layer under the top cell."""
    try:
        import klayout.db as db
    except ImportError as error:
        return None, [f"no klayout module to read {path} ({error})"]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, [f"cannot read {path} ({error})"]
    cell = layout.cell(top)
    if cell is None:
        return None, [f"{path} holds no cell {top}"]

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != CHIP_GDS_LAYER:
            continue
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[f"{info.layer}/{info.datatype}"] = (count, cell.dbbox_per_layer(index))
    return counts, []

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------


def percent(text):
    """A marker's percentage text as "24.120 %", keeping what follows."""
    if not text:
        return "not given"
    number, _, rest = text.partition(" ")
    return f"{number} % {rest.strip('()')}".strip()


def main():
    parser = argparse.ArgumentParser(description="Judge the kit's density deck run on the block.")
    parser.add_argument("--report", required=True, help="the deck's report database (.lyrdb)")
    parser.add_argument("--log", required=True, help="the deck's log")
    parser.add_argument("--gds", required=True, help="the layout the deck ran on")
    parser.add_argument("--top", default="nettle_pse", help="top cell of the run")
    parser.add_argument("--deck-status", type=int, help="exit status of the deck (124 is the time limit)")
    arguments = parser.parse_args()

    problems = []
    if arguments.deck_status == 124:
        problems.append("the deck ran out of its time limit")
    elif arguments.deck_status not in (None, 0, 1):
        problems.append(f"the deck ended with status {arguments.deck_status}")

    # Global densities
    table, found = read_log(arguments.log, arguments.gds, arguments.top)
    problems += found
    for layer, (density, low, high) in (table or {}).items():
        limits = "  ".join(f"{name} {value:6.2f} %" for name, value in (("min", low), ("max", high)) if value is not None)
        outside = (low is not None and density < low) or (high is not None and density > high)
        note = ""
        if outside and layer == CHIP_LAYER_NAME:
            note = "  outside, left to the chip"
        elif outside:
            note = "  outside"
            problems.append(f"global {layer} density {density:.2f} % outside its limits")
        print(f"layer   {layer:<10} density {density:6.2f} %  {limits}{note}")

    # Markers
    markers, found = read_report(arguments.report, arguments.top)
    problems += found
    block_rules = {}
    chip_markers = 0
    for rule, details in markers or []:
        window = details.get("window_bbox_um") or details.get("chip_bbox_um") or "not given"
        line = (f"marker  {rule:<10} ratio {percent(details.get('ratio_percent')):>10}  "
                f"limit {percent(details.get('limit_percent')):<14} window {window}")
        if rule.startswith(CHIP_RULE_PREFIX):
            chip_markers += 1
            line += "  left to the chip"
        else:
            block_rules[rule] = block_rules.get(rule, 0) + 1
        print(line)
    print(f"chip    {chip_markers} {CHIP_RULE_PREFIX} marker{'' if chip_markers == 1 else 's'} left to the chip")
    if block_rules:
        counts = ", ".join(f"{rule} {count}" for rule, count in sorted(block_rules.items()))
        problems.insert(0, f"{sum(block_rules.values())} markers on the block's layers ({counts})")
    if markers is not None and not markers and arguments.deck_status == 1:
        problems.append("the deck ended with status 1 and a report without markers")

    # Chip layer in the layout
    shapes, found = chip_layer_shapes(arguments.gds, arguments.top)
    problems += found
    for layer, (count, box) in sorted((shapes or {}).items()):
        print(f"shapes  {layer:<10} {count} under {arguments.top}, within {box}")
    if shapes:
        total = sum(count for count, _ in shapes.values())
        problems.append(f"{total} {CHIP_LAYER_NAME} shape{'' if total == 1 else 's'} ({', '.join(sorted(shapes))}) "
                        f"under {arguments.top}")

    if problems:
        print("FAIL density " + "; ".join(problems))
        sys.exit(1)
    print(f"PASS density no marker of the block's rules, {chip_markers} {CHIP_RULE_PREFIX} "
          f"marker{'' if chip_markers == 1 else 's'} left to the chip, no {CHIP_LAYER_NAME} shape under "
          f"{arguments.top}, global densities of {len(table)} layers read")


if __name__ == "__main__":
    main()
