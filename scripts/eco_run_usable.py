#!/usr/bin/env python3
"""Whether a sign-off run of the top's ECO layout can feed the closing round.

    scripts/eco_run_usable.py RUN

The closing round (flow/pusch_combiner/close.tcl) repairs on the run's
extraction and on its timing reports, so a slack miss in that run is the
round's input, not the build's verdict. The run is usable when its report
names the parasitics check passed and the slack check as run (passed or
failed), and every extraction and timing report that the round reads is
there and not empty. Anything else, a missing or unreadable report among
it, exits with status 1 and the reason.
"""
import json
import os
import sys

MODES = ("func", "func_cmb_off", "scan_shift")
CORNERS = ("SS", "TT", "FF")


def problems(run):
    try:
        with open(os.path.join(run, "report.json")) as handle:
            checks = json.load(handle)["checks"]
        parasitics = checks["parasitics"]["status"]
        slack = checks["slack"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return ["report.json of %s cannot be read for parasitics and slack (%s)" % (run, error)]
    found = []
    if parasitics != "pass":
        found.append("the parasitics check is %s" % parasitics)
    if slack not in ("pass", "fail"):
        found.append("the slack check is %s, not run to its reports" % slack)
    files = [os.path.join("parasitics", corner + ".spef") for corner in CORNERS]
    files += [os.path.join("timing", mode, corner, "sta.tsv") for mode in MODES for corner in CORNERS]
    for name in files:
        path = os.path.join(run, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            found.append("%s is missing or empty" % path)
    return found


def main():
    if len(sys.argv) != 2:
        print("eco_run_usable: usage: eco_run_usable.py RUN")
        return 1
    run = sys.argv[1]
    found = problems(run)
    if found:
        for problem in found:
            print("eco_run_usable: FAIL, %s" % problem)
        return 1
    print("eco_run_usable: %s can feed the closing round" % run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
