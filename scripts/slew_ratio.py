"""Compare each net's worst load slew between an estimate and extraction."""
import argparse
import sys

LIMIT = 320.0


def read_table(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            name, loads, span, driver, driver_slew, worst = fields
            table[name] = (int(loads), float(span), driver, float(worst))
    if not table:
        sys.exit(f"{path}: no nets")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--estimate", nargs="+", required=True, help="tables of the estimate, one a corner")
parser.add_argument("--extracted", nargs="+", required=True, help="tables after extraction, same corners")
parser.add_argument("--floor", type=float, default=200.0, help="estimated slew from which ratios count (ps)")
args = parser.parse_args()
if len(args.estimate) != len(args.extracted):
    sys.exit("one extracted table is needed for each estimate")

estimates = [read_table(path) for path in args.estimate]
extractions = [read_table(path) for path in args.extracted]
names = set.intersection(*(set(table) for table in estimates + extractions))
if not names:
    sys.exit("the tables share no net")

# WORST OVER THE CORNERS
rows = []
for name in names:
    estimate = max(table[name][3] for table in estimates)
    extracted = max(table[name][3] for table in extractions)
    rows.append((name, estimates[0][name][0], estimates[0][name][1], estimate, extracted))

high = [row for row in rows if row[3] >= args.floor]
ratio = max(row[4] / row[3] for row in high)
print(f"nets compared: {len(rows)}, at {args.floor:.0f} ps or more on the estimate: {len(high)}")
print(f"worst ratio of extracted to estimated slew there: {ratio:.3f}")
print("largest extracted slews:")
for name, loads, span, estimate, extracted in sorted(rows, key=lambda row: -row[4])[:8]:
    print(f"  {name:40s} {loads:4d} loads {span:6.1f} um  estimate {estimate:6.1f}  extracted {extracted:6.1f}")
print("margin  target  nets over it  worst extracted among the rest")
for margin in (10, 15, 20, 25):
    target = LIMIT * (1 - margin / 100)
    over = sum(1 for row in rows if row[3] > target)
    rest = max(row[4] for row in rows if row[3] <= target)
    print(f"{margin:5d}%  {target:6.0f}  {over:12d}  {rest:6.1f}")
