#!/usr/bin/env python3
"""Route watcher: stops a detailed route whose violations stop falling.

Started by make beside the detailed route stage. It reads the stage's log
as it grows, writes each pass's violation count to a report, and creates
the router's stop file (detailed_route -droute_stop_file) once the count
has stopped falling toward zero: when the last PATIENCE passes all left
more than FALL times the fewest violations of the passes before them.
Run R8 fell by a third or more in every pass to 0 in seven; run R13a
stayed between 882 and 967 from its sixth pass on.

Usage: route_watch.py --log LOG --stop FILE --report RPT [--patience 3]
                      [--fall 0.9] [--poll 2]
It ends when the stop file exists, when the log says the route is
complete, or when it is killed.
"""
import argparse
import os
import re
import sys
import time

PASS_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
PASS_START = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w* optimization iteration")
ROUTE_END = re.compile(r"\[INFO DRT-0198\] Complete detail routing")


def stalled(counts, patience, fall):
    """True when none of the last PATIENCE counts fell under FALL times the
    fewest before them, and the last is not zero."""
    if len(counts) <= patience or counts[-1] == 0:
        return False
    best_before = min(counts[:-patience])
    return all(count > fall * best_before for count in counts[-patience:])


def write_report(path, counts, note):
    with open(path + ".tmp", "w") as out:
        out.write("Detailed route: violations after each pass of the first route\n")
        out.write("pass  violations\n")
        for number, count in enumerate(counts):
            out.write(f"{number:4d}  {count:10d}\n")
        out.write(note + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--stop", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patience", type=int, default=3)
    parser.add_argument("--fall", type=float, default=0.9)
    parser.add_argument("--poll", type=float, default=2.0)
    args = parser.parse_args()

    counts = []
    started = False
    offset = 0
    pending = ""
    while True:
        if os.path.exists(args.log):
            with open(args.log, errors="replace") as log:
                log.seek(offset)
                pending += log.read()
                offset = log.tell()
        lines = pending.split("\n")
        pending = lines.pop()
        for line in lines:
            if PASS_START.search(line):
                started = True
            match = PASS_COUNT.search(line)
            # Counts of the antenna cure's short routes after the first
            # route are not passes of it; they follow its last pass.
            if match and started:
                counts.append(int(match.group(1)))
                started = False
                if stalled(counts, args.patience, args.fall):
                    note = (f"stopped after pass {len(counts) - 1}: the last {args.patience} passes "
                            f"left more than {args.fall} times the fewest before them "
                            f"({min(counts[:-args.patience])})")
                    write_report(args.report, counts, note)
                    with open(args.stop, "w") as stop:
                        stop.write(note + "\n")
                    print(f"route watch: {note}", flush=True)
                    return 0
                write_report(args.report, counts, "running")
            if ROUTE_END.search(line):
                write_report(args.report, counts, "route complete")
                return 0
        time.sleep(args.poll)


if __name__ == "__main__":
    sys.exit(main())
