"""Map of the worst static drop in tiles of the die, from a voltage file of
sign-off's ir folder (NET.voltage.csv) or of scripts/ir_estimate.tcl.

    python3 scripts/ir_map.py build/signoff/scu/ir/VSS.voltage.csv VSS

Each tile prints the worst drop of its M1 nodes in percent of 0.7 V (0 where
the tile has no node of the top, as over a partition). The script stops on
a missing file or column, an unparsed line or a file without M1 nodes.
"""
import csv
import sys

SUPPLY = 0.7
TILE_X, TILE_Y = 40.0, 20.0


def main(path, net):
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for column in ("Instance", "Layer", "X location", "Y location", "Voltage"):
            if column not in (rows.fieldnames or []):
                sys.exit(f"ir_map: no column {column!r} in {path}")
        for row in rows:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
            if row["Layer"] != "M1":
                continue
            drop = volts if net == "VSS" else SUPPLY - volts
            tile = (int(x // TILE_X), int(y // TILE_Y))
            if drop > worst.get(tile, (-1.0,))[0]:
                worst[tile] = (drop, row["Instance"], x, y)
    if not worst:
        sys.exit(f"ir_map: no M1 node in {path}")
    columns = range(max(t[0] for t in worst) + 1)
    for row in sorted({t[1] for t in worst}, reverse=True):
        cells = " ".join(f"{100 * worst[(c, row)][0] / SUPPLY:4.2f}" if (c, row) in worst else "0.00" for c in columns)
        print(f"{row * TILE_Y:5.0f} {cells}")
    drop, name, x, y = max(worst.values())
    print(f"ir_map: {net} worst {100 * drop / SUPPLY:.2f}% at {name} ({x:.2f}, {y:.2f}), tiles of {TILE_X:.0f} x {TILE_Y:.0f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in ("VDD", "VSS"):
        sys.exit("usage: ir_map.py NET.voltage.csv VDD|VSS")
    main(sys.argv[1], sys.argv[2])
