# ----------------------------------------------------------------------------
# drc_markers.py
# Minimum-area markers of the extra DRC rules, measured on the whole layout
# ----------------------------------------------------------------------------
#
# The sign-off DRC of the top reads the lanes as black boxes. Its raw
# minimum-area report can hold markers on lane shapes that the layout it
# checks has cut from the vias landing on them. This script takes every
# marker of such a report, finds the merged shape under it on the same
# layer of the whole top GDS (lanes and vias included) and compares its
# area with the rule's minimum, which it reads from the report.
#
# Usage: drc_markers.py REPORT.lyrdb LAYOUT.gds TOP
#
# Exit 0 only when every marker is of a minimum-area rule and the shape
# under it meets that rule in the layout. A marker of another rule, a rule
# whose minimum can't be read, a marker with no shape under it or an
# unreadable input fails.

import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# Drawing layers of the metals, GDS layer numbers of the kit's layer map
METAL_LAYERS = {
    "M1": 8,
    "M2": 10,
    "M3": 30,
    "M4": 50,
    "M5": 67,
    "TM1": 126,
    "TM2": 134,
}

# Half width of the window read around each marker, in um. A shape that
# reaches the window's edge is only counted to it, so its area is a lower
# bound, which can only make a pass harder.
WINDOW_UM = 20.0

AREA_RULE = re.compile(r"^(M[1-5]|TM[12])\.d$")
AREA_TEXT = re.compile(r"area[^=]*=\s*([0-9.]+)\s*$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: drc_markers.py REPORT.lyrdb LAYOUT.gds TOP")
    report_path, gds_path, top_name = sys.argv[1:]

    report = rdb.ReportDatabase("markers")
    try:
        report.load(report_path)
    except RuntimeError as error:
        fail(f"cannot read {report_path}: {error}")

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds_path}")
    dbu = layout.dbu

    # Lane outlines, to say where each marker lies
    lanes = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == "tfb_lane"]

    categories = list(report.each_category())
    if not categories:
        fail(f"no rule categories in {report_path}")

    failed = 0
    checked = 0
    for category in categories:
        items = list(report.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        rule = category.name()
        match = AREA_RULE.match(rule)
        if not match:
            print(f"FAIL {rule}: {len(items)} markers of a rule that this script does not judge")
            failed += len(items)
            continue
        minimum = AREA_TEXT.search(category.description)
        if not minimum:
            fail(f"{rule}: no minimum area in '{category.description}'")
        minimum = float(minimum.group(1))
        layer_number = METAL_LAYERS[match.group(1)]
        layer = layout.find_layer(layer_number, 0)
        if layer is None:
            fail(f"{rule}: layer {layer_number}/0 not in {gds_path}")

        for item in items:
            shapes = [value.polygon() for value in item.each_value() if value.is_polygon()]
            if not shapes:
                fail(f"{rule}: a marker without a polygon")
            box = shapes[0].bbox()
            centre = box.center()
            window = db.DBox(centre.x - WINDOW_UM, centre.y - WINDOW_UM,
                             centre.x + WINDOW_UM, centre.y + WINDOW_UM).to_itype(dbu)
            merged = db.Region(top.begin_shapes_rec_touching(layer, window)) & db.Region(window)
            merged.merge()
            # Only a merged shape that covers the whole marker is the marker's
            # own shape; a neighbour that merely touches it is left out
            probe = db.Region(shapes[0].to_itype(dbu))
            under = merged.covering(probe)
            checked += 1
            where = "in a lane outline" if any(lane.contains(centre) for lane in lanes) else "outside the lanes"
            if under.is_empty():
                print(f"FAIL {rule} at ({centre.x:.3f}, {centre.y:.3f}): no shape on layer {layer_number}/0 covers the marker")
                failed += 1
                continue
            area = max(polygon.area() for polygon in under.each()) * dbu * dbu
            marker_area = shapes[0].area()
            verdict = "PASS" if area >= minimum else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"{verdict} {rule} at ({centre.x:.3f}, {centre.y:.3f}) {where}: "
                  f"marker {marker_area:.4f} um2, merged shape in the layout {area:.4f} um2, minimum {minimum}")

    if checked == 0 and failed == 0:
        print("PASS no markers in the report")
        return
    print(f"{checked} markers measured, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
