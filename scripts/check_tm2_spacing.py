#!/usr/bin/env python3
# ============================================================
# check_tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR)
# ============================================================

import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the kit's layout rules, in um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SCAN_UM = 100.0

GDS_TOPMETAL2 = [(134, 0), (134, 2)]
GDS_INDUCTOR = (27, 0)
DEF_TOPMETAL2 = ("TopMetal2", "TopMetal2.PIN")


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Shapes
# ------------------------------------------------------------

def def_shapes(path, lefs):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    region = db.Region()
    found = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in DEF_TOPMETAL2:
            region.insert(db.Region(top.begin_shapes_rec(index)))
            found.append(name)
    if "TopMetal2" not in found:
        raise CheckError(f"{path} has no TopMetal2 layer (read with {len(lefs)} LEF files)")
    return layout.dbu, region, db.Region()


def gds_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    region = db.Region()
    inductor = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in GDS_TOPMETAL2:
            region.insert(db.Region(tops[0].begin_shapes_rec(index)))
        elif (info.layer, info.datatype) == GDS_INDUCTOR:
            inductor.insert(db.Region(tops[0].begin_shapes_rec(index)))
    if region.is_empty():
        raise CheckError(f"{path} has no shape on TopMetal2 (134/0)")
    return layout.dbu, region, inductor


# ------------------------------------------------------------
# Check
# ------------------------------------------------------------

def spacing_pairs(metal, wide, distance, run, dbu):
    """Edge pairs of TopMetal2 and its wide part closer than distance over a run longer than run."""
    return metal.separation_check(
        wide, int(round(distance / dbu)), False, db.Metrics.Projection, None,
        int(round(run / dbu)) + 1, None)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--markers", help="marker list to write")
    args = parser.parse_args()

    path = args.def_file or args.gds
    label = f"tm2_spacing {path}"
    try:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
        for lef in args.lef:
            if not os.path.isfile(lef):
                raise CheckError(f"no LEF {lef}")
        if args.def_file:
            if not args.lef:
                raise CheckError("a DEF needs --lef with the technology LEF")
            dbu, metal, inductor = def_shapes(path, args.lef)
        else:
            dbu, metal, inductor = gds_shapes(path)

        # Shrinking by half the width and growing back keeps only the
        # parts wider than the limit, as the kit's rule measures them.
        metal = (metal - inductor).merged()
        half = int(round(WIDE_UM / 2 / dbu))
        wide = metal.sized(-half).sized(half)
        if metal.is_empty():
            raise CheckError("no TopMetal2 shape to check")

        violations = spacing_pairs(metal, wide, SPACE_UM, RUN_UM, dbu)
        nearby = spacing_pairs(metal, wide, SCAN_UM, RUN_UM, dbu)
        closest = min((pair.distance() * dbu for pair in nearby.each()), default=None)

        if args.markers:
            os.makedirs(os.path.dirname(os.path.abspath(args.markers)), exist_ok=True)
            with open(args.markers, "w") as stream:
                stream.write(f"# TM2.bR markers written by scripts/check_tm2_spacing.py from {path}\n")
                for pair in violations.each():
                    box = pair.bbox()
                    stream.write(f"{pair.distance() * dbu:.3f} um  box {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                                 f"{box.right * dbu:.3f} {box.top * dbu:.3f}\n")

        closest_text = f"{closest:.2f} um" if closest is not None else f"none within {SCAN_UM:.0f} um"
        summary = (f"{metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um, "
                   f"closest run over {RUN_UM:g} um beside a wide line {closest_text}")
        for pair in list(violations.each())[:10]:
            box = pair.bbox()
            print(f"  {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                  f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        if violations.count():
            print(f"FAIL {label}: {violations.count()} spacings under {SPACE_UM:g} um; {summary}")
            return 1
        print(f"PASS {label}: {summary}")
        return 0
    except (CheckError, RuntimeError, OSError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
