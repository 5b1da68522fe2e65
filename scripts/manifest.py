#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time

SRAM_TIMING = "estimate: the SRAM's timing is its typical view with 10% derates at every corner"
SRAM_LAYOUT = "estimate: the SRAM cell has no layout, only its outline and pins"

# level, view, file, stage whose stamp names the run, estimate; a Liberty view is merged from
# the views of its two modes, each written by a stage of its own
VIEWS = [
    ("rtmr_lane", "GDS", "rtmr_lane.gds", "lane-gds", ""),
    ("rtmr_lane", "LEF abstract", "rtmr_lane.lef", "lane-finish", ""),
    ("rtmr_lane", "Liberty SS", "rtmr_lane_slow.lib", "lane-view-slow-func+lane-view-slow-scan", ""),
    ("rtmr_lane", "Liberty TT", "rtmr_lane_typical.lib", "lane-view-typical-func+lane-view-typical-scan", ""),
    ("rtmr_lane", "Liberty FF", "rtmr_lane_fast.lib", "lane-view-fast-func+lane-view-fast-scan", ""),
    ("rtmr_lane", "netlist", "rtmr_lane.v", "lane-finish", ""),
    ("rtmr_lane", "SPEF", "rtmr_lane.spef", "lane-finish", ""),
    ("rtmr_lane", "SDC func", "rtmr_lane.func.sdc", "handoff-lane-func", ""),
    ("rtmr_lane", "SDC scan", "rtmr_lane.scan.sdc", "handoff-lane-scan", ""),
    ("rtmr_top", "GDS", "rtmr_top.gds", "top-gds", SRAM_LAYOUT),
    ("rtmr_top", "LEF abstract", "rtmr_top.lef", "handoff-top-abstract", ""),
    ("rtmr_top", "Liberty SS", "rtmr_top_slow.lib", "handoff-top-slow-func+handoff-top-slow-scan", SRAM_TIMING),
    ("rtmr_top", "Liberty TT", "rtmr_top_typical.lib", "handoff-top-typical-func+handoff-top-typical-scan", SRAM_TIMING),
    ("rtmr_top", "Liberty FF", "rtmr_top_fast.lib", "handoff-top-fast-func+handoff-top-fast-scan", SRAM_TIMING),
    ("rtmr_top", "netlist", "rtmr_top.v", "top-finish", ""),
    ("rtmr_top", "SPEF", "rtmr_top.spef", "top-finish", ""),
    ("rtmr_top", "SDC func", "rtmr_top.func.sdc", "handoff-top-func", ""),
    ("rtmr_top", "SDC scan", "rtmr_top.scan.sdc", "handoff-top-scan", ""),
]

COLUMNS = ["level", "view", "file", "bytes", "sha256", "stage", "run", "state"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                             capture_output=True, text=True, check=True)
    return commit.stdout.strip() + ("-modified" if changes.stdout.strip() else "")


def stage_run(stamps, stage):
    # the stamp holds the hash of the stage's inputs, so it names the run that made the output
    runs = []
    for part in stage.split("+"):
        with open(os.path.join(stamps, part + ".sha")) as stream:
            runs.append(stream.read().split()[0][:16])
    return "+".join(runs)


def write(folder, stamps):
    rows = []
    faults = []
    for level, view, name, stage, estimate in VIEWS:
        path = os.path.join(folder, level, name)
        if not os.path.isfile(path):
            faults.append(f"FAIL {level} {view}: {path} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"FAIL {level} {view}: {path} is empty")
            continue
        try:
            run = stage_run(stamps, stage)
        except (OSError, IndexError):
            faults.append(f"FAIL {level} {view}: no stamp of stage {stage} in {stamps}")
            continue
        made = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime(os.path.getmtime(path)))
        rows.append([level, view, f"{level}/{name}", str(size), file_hash(path), stage,
                     f"{run} {made}", estimate or "routed"])

    # a view in the folder that the table doesn't know is a fault too
    known = {os.path.join(level, name) for level, _, name, _, _ in VIEWS}
    for level in sorted({row[0] for row in VIEWS}):
        level_dir = os.path.join(folder, level)
        for name in sorted(os.listdir(level_dir)) if os.path.isdir(level_dir) else []:
            if name.endswith(".log"):
                continue
            if os.path.join(level, name) not in known:
                faults.append(f"FAIL {level}: {name} is not a listed view")

    for fault in faults:
        print(fault)
    if faults:
        print(f"{len(faults)} faults, no manifest written")
        return 1

    commit = checkout_commit()
    lines = [f"# commit {commit}",
             "# run: the hash of the stage's inputs (its stamp) and the time the view was written",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in rows]
    with open(os.path.join(folder, "manifest.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    estimates = sum(1 for row in rows if row[-1] != "routed")
    print(f"manifest: {len(rows)} views at commit {commit}, {estimates} of them estimates")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--stamps", default="build/flow/stamps")
    args = parser.parse_args()
    return write(args.folder, args.stamps)


if __name__ == "__main__":
    sys.exit(main())
