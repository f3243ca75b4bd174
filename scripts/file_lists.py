#!/usr/bin/env python3
"""File lists of design.json and designs/combiner_lane.json."""
import glob
import json

LANE_WRAPPERS = ["rtl/common/cmb_clock_gate.sv", "rtl/common/cmb_sizes.sv", "rtl/common/cmb_sram_256x128.sv"]


def write(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


common = sorted(glob.glob("rtl/common/*.sv"))
lane = sorted(glob.glob("rtl/lane/*.sv"))
top = sorted(glob.glob("rtl/top/*.sv"))

# Update the top's list: every wrapper, the partition and the top
design = json.load(open("design.json"))
design["files"] = common + lane + top
write("design.json", design)

# Update the partition's list: only the wrappers and package it uses; the
# others come with the top in its bench, which tests it where it stands
partition = json.load(open("designs/combiner_lane.json"))
partition["files"] = [name for name in common if name in LANE_WRAPPERS] + lane
partition["bench"]["files"] = [name for name in common if name not in LANE_WRAPPERS] + top + ["tb/pusch_combiner_tb.sv"]
write("designs/combiner_lane.json", partition)
print(f"file_lists: {len(common)} wrappers, {len(lane)} partition and {len(top)} top files")
