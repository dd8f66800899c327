#!/usr/bin/env python3
"""Sign-off's port figures of a run, from its timing tables.

Reads sign-off's timing tables of functional mode at the slow, typical and
fast corners (SIGNOFF/timing/func/CORNER/sta.tsv) and writes the port
figures that the integration notes' tables compare with the hand-off
views (checks/views/integration_tables.py --signoff), in ns from the mean
register clock arrival (the table's reference row), with the clock
uncertainty held back:

- latest arrival of an input group: its input budget plus its worst
  setup slack;
- earliest change of an input group: its worst hold slack, negated;
- clock to output, max: the period less the setup uncertainty, the
  output budget and the group's worst output-setup slack;
- clock to output, min: the hold uncertainty plus the group's worst
  output-hold slack.

The period and the uncertainties come from the tables' SDC rows; the
budgets are the block's port budgets (interface specification): 4.0 ns
for the inputs and pix_in_ready, 2.5 ns for the other outputs. A group
without a path, a corner without its table or a table without its
reference row is an error.

Two limits of these figures (run record R35). The timer counts a port
delay from the reference pin's arrival with the SDC's derate on it (5%
late for the max figures), so a figure counts from that derated arrival,
not from the reference row's: 0.088 ns apart at the slow corner of
release 1.3. The table lists each endpoint's worst path only, so a
group's worst path can be missing where another start is worse at its
endpoint: release 1.3's pix_in_pkt reads 4.793 ns at the slow corner,
where its worst path allows 0.309 ns less. The integration tables
therefore take only the clock arrival rows from here, and the view
check's own timing of every port, which it holds equal to these tables'
port paths, for the comparison.

Usage: signoff_ports.py --signoff build/signoff/xtc --run R14 --out FILE
"""
import argparse
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
INPUTS = ["pix_in_data", "pix_in_valid", "pix_in_sol", "pix_in_pkt"]
OUTPUTS = ["pix_in_ready", "pix_out_valid", "pix_out_data", "pix_out_sol", "pix_out_sof"]
BUDGET = {"pix_in_ready": 4.0}
INPUT_BUDGET = 4.0
OUTPUT_BUDGET = 2.5


def group(pin):
    return pin.split("[")[0]


def read_table(path):
    """Slack rows (kind, slack, endpoint, startpoint), the reference arrival,
    the period and the setup and hold uncertainties."""
    rows = []
    reference = period = None
    uncertainty = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "reference":
                reference = float(fields[3])
            elif fields[0] == "sdc" and fields[1] == "create_clock":
                period = float(fields[fields.index("-period") + 1])
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
                uncertainty[fields[2].lstrip("-")] = float(fields[3])
    if reference is None or period is None or set(uncertainty) != {"setup", "hold"}:
        raise SystemExit(f"signoff_ports: {path} lacks its reference, period or uncertainties")
    return rows, reference, period, uncertainty


def worst(rows, kind, pick, name, path):
    slacks = [slack for row_kind, slack, end, start in rows
              if row_kind == kind and group(pick(end, start)) == name]
    if not slacks:
        raise SystemExit(f"signoff_ports: no {kind} path of {name} in {path}")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = lambda end, begin: begin
    end = lambda finish, begin: finish
    figures = []
    for short, corner in CORNERS:
        path = f"{args.signoff}/timing/func/{corner}/sta.tsv"
        rows, reference, period, uncertainty = read_table(path)
        figures.append((short, "clock arrival", "clk", reference))
        for name in INPUTS:
            figures.append((short, "latest arrival", name,
                            INPUT_BUDGET + worst(rows, "setup", start, name, path)))
            figures.append((short, "earliest change", name,
                            -worst(rows, "hold", start, name, path)))
        for name in OUTPUTS:
            budget = BUDGET.get(name, OUTPUT_BUDGET)
            figures.append((short, "clock to output, max", name,
                            period - uncertainty["setup"] - budget
                            - worst(rows, "output setup", end, name, path)))
            figures.append((short, "clock to output, min", name,
                            uncertainty["hold"] + worst(rows, "output hold", end, name, path)))

    with open(args.out, "w") as out:
        out.write(f"# Sign-off's port figures of run {args.run}, functional mode, in ns from the mean\n")
        out.write("# register clock arrival (the clock arrival rows), with the uncertainty held\n")
        out.write("# back. Generated by checks/views/signoff_ports.py from sign-off's timing\n")
        out.write(f"# tables of run {args.run}; do not edit. Read by checks/views/integration_tables.py.\n")
        out.write("run\tcorner\tfigure\tgroup\tns\n")
        for short, figure, name, value in figures:
            out.write(f"{args.run}\t{short}\t{figure}\t{name}\t{value:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
