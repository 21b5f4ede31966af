"""Threshold flavour share"""

# Run inside OpenROAD's Python: openroad -python -no_splash -exit scripts/vt_share.py --odb DB --report FILE

import argparse
import pathlib
import re
import sys

import odb

SLVT_LIMIT = 0.28
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("vt_share: not finished\n")
    if not arguments.odb.exists():
        print(f"FAIL missing {arguments.odb}")
        return 1

    # Count standard cells by the flavour suffix of their master
    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    print(f"read {arguments.odb}", flush=True)
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    areas = dict.fromkeys(FLAVOURS.values(), 0.0)
    unknown = {}
    physical = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
            continue
        if name.startswith(PHYSICAL):
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match is None:
            unknown[name] = unknown.get(name, 0) + 1
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2

    # Tabulate the shares and check the SLVT limit
    total = sum(counts.values())
    total_area = sum(areas.values())
    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} cells of no known flavour: {sorted(unknown)[:5]}")
    if total == 0:
        failures.append("no standard cell found")
    lines = [
        "Threshold flavour share",
        "",
        f"database   {arguments.odb}",
        f"counted    {total} standard cells; {physical} tap, filler and decap cells and {macros} macros left out",
        f"limit      SLVT at most {100 * SLVT_LIMIT:.0f}% of the cells",
        "",
        f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'area share':>10}",
    ]
    for flavour in FLAVOURS.values():
        share = counts[flavour] / total if total else 0.0
        area_share = areas[flavour] / total_area if total_area else 0.0
        lines.append(f"{flavour:<8} {counts[flavour]:>8} {100 * share:>6.1f}% {areas[flavour]:>10.1f} {100 * area_share:>9.1f}%")
    slvt = counts["SLVT"] / total if total else 0.0
    if total and slvt > SLVT_LIMIT:
        failures.append(f"SLVT is {100 * slvt:.1f}% of the cells, limit {100 * SLVT_LIMIT:.0f}%")
    lines += ["", f"{len(failures)} failures"] + [f"FAIL {failure}" for failure in failures]

    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[6:]))
    print(f"vt_share: {len(failures)} failures, written to {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
