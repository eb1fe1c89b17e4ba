"""Design rules over a level's whole die: check_drc.py GDS TOP_CELL REPORT_DIR

The sign-off command's drc check reads the kit's flow deck in sampled
windows of a large die (120 of the slice's 598 windows of 10 um). This check runs
two decks over the whole die with KLayout and fails on any marker that it
judges:

- the project's own deck, flow/metal_gaps.drc: gaps under 18 nm on M1, M2
  and M3 at edges of any length, and on M2 and M3 the larger gaps that the
  design rule manual asks at short edges (M2.S.2 to S.5, M3.S.3 to S.5),
  which the kit's deck does not measure (the deck's header gives what it
  leaves out, and why);
- the kit's flow deck ($PLATFORM_DIR/drc/asap7.lydrc) from M2 up, from a
  copy written at run time into REPORT_DIR without its sections of the
  front-end layers, V0, M1 and V1, judged on every rule of M2 to M9 and
  V2 to V9, the layers that the router and the power grid draw.

The front-end, V0 and M1 rules stay out since they fall inside the kit's
own cells, which break some of them as laid (a row of every cell of the
kit's four libraries, abutted, gives front-end, V0 and M1.S.2 markers);
V1 stays out since its rules read M1, which over a whole slice of 170,000
cells is slow (on slice run 28's placed slice a run that kept V1 was still
in V1's rules after an hour). The sign-off command's drc check runs all
of them in its windows and judges those that stock blocks do not break,
and its routing check judges the router's rules for V1 over the whole
die. M1 gaps under 18 nm are judged by the own deck.

Of M2 to M9 and V2 to V9 it judges every rule, those that the sign-off
command counts as broken by stock blocks too, so it fails on every routed
slice of this flow: slice run 28 breaks M4.S.3 to M4.S.5 and M5.S.5 over
the whole die (tip-to-tip and parallel-run rules on adjacent tracks,
which the router's technology LEF does not carry) and V4.M5.AUX.2 in the
grid's via arrays along bank 5's east edge.

The kit deck runs hierarchically, so a marker that lies within one via
definition's own cuts and plates (a cell named VIA_*, the same in every
copy) is reported once, in that cell; such markers are printed and not
judged here. On slice run 28's placed slice these were four, all in the
supply grid's via arrays (V2.M3.AUX.2 in VIA23_1_3_36_36, V4.M5.AUX.2 in
VIA45_1_2_58_58 and VIA45), and on its routed slice four (V2.M3.AUX.2 in
VIA23_1_3_36_36, V4.M5.AUX.2 twice in VIA45_1_2_58_58, V5.M6.AUX.2 in
VIA56); the sign-off command's drc check counts these rules as broken by
stock blocks' grids and does not judge them. Markers between shapes, in
the top cell or in a hardened block's cell, are judged.

Each judged rule prints a PASS or MISS line with its count and up to five
places (um, in the cell named); the check exits with 1 on a miss, and with
2 when a deck cannot run or its report cannot be read.
"""
import collections
import os
import re
import signal
import subprocess
import sys
import xml.etree.ElementTree as ET

JUDGED_KIT_RULE = re.compile(r"^(M[2-9]|V[2-9])\.")
TIMEOUT_S = 7200


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def run_deck(command, log_path):
    # klayout starts klayout.bin beneath it, so a time-out stops the whole
    # process group, not the first process alone
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{' '.join(command)} did not end in {TIMEOUT_S} s (log {log_path})")
    if status != 0:
        fail(f"{' '.join(command)} ended with status {status} (log {log_path})")


def section_span(lines, first, after, deck):
    """Line numbers of the deck's section FIRST up to the section AFTER it."""
    starts = [i for i, line in enumerate(lines) if re.match(rf"^###\s+{first}\s*$", line)]
    ends = [i for i, line in enumerate(lines) if re.match(rf"^###\s+{after}\s*$", line)]
    if len(starts) != 1 or len(ends) != 1 or starts[0] >= ends[0]:
        fail(f"{deck}: cannot find its sections {first} and {after} once each, in that order")
    return starts[0], ends[0]


def back_end_deck(kit_deck, copy_path):
    """The kit deck without its sections from WELL up to M2 and without V1."""
    with open(kit_deck) as handle:
        lines = handle.read().split("\n")
    front = section_span(lines, "WELL", "M2", kit_deck)
    via1 = section_span(lines, "V1", "V2", kit_deck)
    if via1[0] < front[1]:
        fail(f"{kit_deck}: its V1 section stands before M2")
    kept = lines[:front[0]] + lines[front[1]:via1[0]] + lines[via1[1]:]
    with open(copy_path, "w") as handle:
        handle.write("\n".join(kept))
    return len(lines) - len(kept)


def read_markers(report_path):
    """Categories with their markers (cell, first point) from a KLayout report database."""
    if not os.path.isfile(report_path):
        fail(f"no report {report_path}")
    try:
        root = ET.parse(report_path).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {report_path}: {error}")
    categories = [c.findtext("name") or "" for c in root.findall("categories/category")]
    if not categories:
        fail(f"{report_path} names no rule")
    markers = collections.defaultdict(list)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        value = item.find("values/value")
        if value is None or value.text is None:
            fail(f"{report_path}: a marker of {category} has no shape")
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.text.split(":", 1)[-1])
        if len(numbers) < 2:
            fail(f"{report_path}: cannot read the place of a marker of {category}: {value.text}")
        markers[category].append((cell, float(numbers[0]), float(numbers[1])))
    return [c.strip("'") for c in categories], markers


def places(found):
    return "; ".join(f"{cell} ({x:.3f}, {y:.3f})" for cell, x, y in found[:5])


def main():
    if len(sys.argv) != 4:
        fail("usage: check_drc.py GDS TOP_CELL REPORT_DIR")
    # KLayout reads a deck's relative paths from the layout's folder, not the
    # working folder, so every path given to it is absolute
    gds, top, report_dir = sys.argv[1:]
    gds = os.path.abspath(gds)
    report_dir = os.path.abspath(report_dir)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    kit_deck = os.path.join(platform, "drc", "asap7.lydrc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    own_deck = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_gaps.drc")
    os.makedirs(report_dir, exist_ok=True)
    own_report = os.path.join(report_dir, "drc_own.lyrdb")
    kit_report = os.path.join(report_dir, "drc_kit.lyrdb")
    for path in (own_report, kit_report):
        if os.path.exists(path):
            os.remove(path)

    run_deck(["klayout", "-b", "-r", own_deck, "-rd", f"input={gds}", "-rd", f"top_cell={top}",
              "-rd", f"report={own_report}"], os.path.join(report_dir, "drc_own.log"))
    kit_copy = os.path.join(report_dir, "asap7_back_end.lydrc")
    dropped = back_end_deck(kit_deck, kit_copy)
    print(f"kit deck: {dropped} lines of front-end, V0, M1 and V1 rules left out ({kit_copy})")
    run_deck(["klayout", "-b", "-r", kit_copy, "-rd", f"in_gds={gds}", "-rd", f"report_file={kit_report}"],
             os.path.join(report_dir, "drc_kit.log"))

    misses = 0
    own_rules, own_markers = read_markers(own_report)
    for rule in own_rules:
        found = own_markers.get(rule, [])
        state = "MISS" if found else "PASS"
        misses += bool(found)
        print(f"{state} own/{rule:<18} {len(found):7d} markers {places(found)}")
    kit_rules, kit_markers = read_markers(kit_report)
    kit_missed = 0
    for rule in sorted(set(kit_rules) | set(kit_markers)):
        found = kit_markers.get(rule, [])
        name = rule.strip() or "(unnamed)"
        if JUDGED_KIT_RULE.match(name):
            inside_vias = [m for m in found if m[0].startswith("VIA_")]
            found = [m for m in found if not m[0].startswith("VIA_")]
            if inside_vias:
                print(f"INFO kit/{name:<18} {len(inside_vias):7d} markers inside via definitions' own geometry, "
                      f"not judged here {places(inside_vias)}")
            if found:
                misses += 1
                kit_missed += 1
                print(f"MISS kit/{name:<18} {len(found):7d} markers {places(found)}")
        elif found:
            print(f"INFO kit/{name:<18} {len(found):7d} markers, not judged here {places(found[:1])}")
    judged = [r for r in kit_rules if JUDGED_KIT_RULE.match(r.strip())]
    print(f"kit deck: {len(judged)} rules of M2 to M9 and V2 to V9 judged, "
          f"{len(judged) - kit_missed} without a judged marker")
    print(f"{top}: {misses} rules missed over the whole die")
    sys.exit(1 if misses else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:  # a crash is never a pass or a miss
    print(f"error: check_drc.py stopped: {error!r}")
    sys.exit(2)
