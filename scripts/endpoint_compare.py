"""Compare the flow's setup estimate with the extraction on the extraction's worst endpoints (make correlation).

Reads two tables written by flow/endpoint_slack.tcl and prints, for the worst endpoints of the extraction, the estimate
minus the extraction: slack, arrival at the startpoint (launch clock and clock-to-output), data path and capture clock.
A report without a limit: it stops with an error when a table is missing, short, unparsed or lacks an endpoint.
"""
import argparse
import statistics
import sys


def read_table(path):
    rows = {}
    order = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["endpoint", "slack", "arrival", "required", "start_arrival", "capture_clock", "startpoint"]
        if header != expected:
            sys.exit(f"endpoint compare: {path} has the header {header}, not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                sys.exit(f"endpoint compare: {path} line {number} cannot be parsed")
            try:
                values = [float(field) for field in fields[1:6]]
            except ValueError:
                sys.exit(f"endpoint compare: {path} line {number} cannot be parsed")
            slack, arrival, required, start, capture = values
            rows[fields[0]] = {"slack": slack, "start": start, "data": arrival - start, "capture": capture,
                               "startpoint": fields[6]}
            order.append(fields[0])
    return rows, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--apart", type=float, default=0.1)
    args = parser.parse_args()

    estimate, _ = read_table(args.estimate)
    extraction, order = read_table(args.extraction)
    if len(order) < args.count:
        sys.exit(f"endpoint compare: {args.extraction} holds {len(order)} endpoints, {args.count} asked for")
    worst = order[:args.count]
    missing = [endpoint for endpoint in worst if endpoint not in estimate]
    if missing:
        sys.exit(f"endpoint compare: {len(missing)} endpoints are not among the estimate's, first {missing[0]}")

    def difference(endpoint, key):
        return estimate[endpoint][key] - extraction[endpoint][key]

    slack = [difference(endpoint, "slack") for endpoint in worst]
    apart = sum(abs(value) > args.apart for value in slack)
    same_start = sum(estimate[e]["startpoint"] == extraction[e]["startpoint"] for e in worst)
    print(f"worst {args.count} setup endpoints of the extraction: slack {extraction[worst[0]]['slack']:+.3f} "
          f"to {extraction[worst[-1]]['slack']:+.3f} ns")
    print(f"same startpoint on the estimate: {same_start} of {args.count}")
    print("estimate minus extraction, mean (range) in ns:")
    for key, label in (("slack", "slack"), ("start", "arrival at the startpoint"), ("data", "data path"),
                       ("capture", "capture clock")):
        values = [difference(endpoint, key) for endpoint in worst]
        print(f"  {label:26s} {statistics.mean(values):+.3f} ({min(values):+.3f} to {max(values):+.3f})")
    print(f"endpoints more than {args.apart} ns apart: {apart} of {args.count}")
    print("largest differences in slack:")
    for endpoint in sorted(worst, key=lambda e: -abs(difference(e, "slack")))[:10]:
        print(f"  {difference(endpoint, 'slack'):+.3f} {endpoint} from {extraction[endpoint]['startpoint']}")


if __name__ == "__main__":
    main()
