#!/usr/bin/env python3
# ASAP7 cell models for gate-level simulation
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

GROUPS = ["AO_*", "OA_*", "INVBUF_*", "SIMPLE_*", "SEQ_*"]
# The clock trees and the ECO rounds take SLVT cells as well.
THRESHOLDS = ["LVT", "RVT", "SLVT"]
LEF_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# The kit's clock gate is a latch_posedge_precontrol statetable, which
# read_liberty leaves out: the latch is open while CLK is low.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


def liberty_files(platform, corner):
    files = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM",
                                   "asap7sc7p5t_%s_%s_%s_*.lib*" % (group.rstrip("_*"), threshold, corner))
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise SystemExit("cell_models: %d files match %s" % (len(found), pattern))
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def physical_cells(platform, known):
    """LEF macros of the kit without a signal pin, such as taps, fillers and decaps."""
    cells = []
    for threshold in THRESHOLDS:
        path = os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % LEF_SUFFIX[threshold])
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            if name in known:
                continue
            uses = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S)
            if all(re.search(r"USE (POWER|GROUND)", pin_body) for _, pin_body in uses):
                cells.append(name)
    return sorted(set(cells))


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 cells from Liberty.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = liberty_files(args.platform, args.corner)
    names = set()
    clock_gates = set()
    for path in files:
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M):
            (clock_gates if name.startswith("ICG") else names).add(name)
    print("cell_models: %d cells and %d clock gates in %d Liberty files" % (len(names), len(clock_gates), len(files)))

    # Map every function that Liberty states
    generated = args.out + ".liberty.v"
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in files)
    script += "opt_clean -purge; write_verilog -noattr %s" % generated
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("cell_models: yosys failed")
    text = open(generated).read()
    modelled = set(re.findall(r"^module (\w+)\(", text, re.M))
    missing = sorted(names - modelled)
    if missing:
        raise SystemExit("cell_models: no function for %s" % ", ".join(missing))

    # Add the clock gates and the cells without logic
    physical = physical_cells(args.platform, names | clock_gates)
    with open(args.out, "w") as handle:
        handle.write("// ASAP7 %s cell models, written by tests/gatesim/cell_models.py\n\n" % args.corner)
        handle.write(text)
        for name in sorted(clock_gates):
            handle.write("\n" + CLOCK_GATE.format(name=name))
        for name in physical:
            handle.write("\nmodule %s();\nendmodule\n" % name)
    os.remove(generated)
    print("cell_models: %d from Liberty, %d clock gates, %d physical cells -> %s"
          % (len(modelled), len(clock_gates), len(physical), args.out))


if __name__ == "__main__":
    main()
