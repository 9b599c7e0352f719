#!/usr/bin/env python3
"""usage: handoff_manifest.py HANDOFF_DIR FINAL_DIR DESIGN > manifest.csv"""

import csv
import datetime
import hashlib
import os
import subprocess
import sys

MODES = ["full", "reduced", "shift"]
CORNERS = {"slow": "SS, 0.63 V, 100 C", "fast": "FF, 0.77 V, 0 C"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True)
    return head.stdout.strip() + (" with local changes" if changes.stdout.strip() else "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    handoff, final, design = sys.argv[1:]

    def stage(stamp):
        if not os.path.exists(stamp):
            sys.exit("handoff manifest: no stamp %s" % stamp)
        return sha256(stamp)[:12]

    # the layout of release 1.3 comes from make r13-final, that of 1.2 from make r12-reference
    layout_targets = {"r13": "make r13-final", "r12": "make r12-reference"}
    layout_target = layout_targets.get(os.path.basename(os.path.dirname(os.path.abspath(final))), "make final")
    final_run = "%s, stage stamp %s" % (layout_target, stage(os.path.join(final, "inputs.sha")))
    gds_run = "%s, GDS merge, stamp %s" % (layout_target, stage(os.path.join(final, "gds.sha")))

    def session(name):
        return "make handoff, layout session %s, stamp %s" % (
            name, stage(os.path.join(handoff, "%s_%s.sha" % (design, name))))

    rows = []

    def add(name, what, mode, corner, run, source=None):
        path = os.path.join(handoff, name)
        if not os.path.exists(path):
            sys.exit("handoff manifest: no %s" % path)
        rows.append([name, what, mode, corner, run, written(source or path), sha256(path)])

    add(design + ".gds", "layout of the routed and filled block with the kit's cells merged; the eight register "
        "files are black boxes (empty cells, since the kit has no drawn view of them)", "", "", gds_run,
        os.path.join(final, design + ".gds"))
    add(design + ".lef", "abstract: outline, signal pins on M4 (west, east) and M5 (north), supply pins on M9, "
        "every occupied layer blocked over the die", "", "", session("full_slow"))
    add(design + ".v", "final netlist with the scan chains, without supply pins", "", "", final_run,
        os.path.join(final, design + ".v"))
    for corner, conditions in CORNERS.items():
        add("%s_%s.spef" % (design, corner), "parasitics of the routed block for the %s corner (%s); the kit has "
            "one extraction rule set, so the corner files are the same extraction byte for byte" % (corner, conditions),
            "", corner, final_run, os.path.join(final, design + ".spef"))
    for mode in MODES:
        for corner, conditions in CORNERS.items():
            add("%s_%s_%s.lib" % (design, mode, corner), "timing model of mode %s at %s, written from the mode's "
                "constraints without set_driving_cell" % (mode, conditions), mode, corner,
                session("%s_%s" % (mode, corner)))
    for mode in MODES:
        add("%s_%s.sdc" % (design, mode), "constraints of mode %s as the layout tool writes them, port budgets "
            "against the mean clock arrival at the slow corner, without set_driving_cell" % mode, mode, "slow",
            session("%s_slow" % mode))
    add("sheki_se_clock_mux.sdc", "chip-level constraints of one instance's clock mux: PLL clocks, clk_core at the "
        "mux output in each mode, test case analysis and the crossings inside the block", "", "",
        "make handoff, copied from constraints/sheki_se_clock_mux.sdc")

    out = csv.writer(sys.stdout, lineterminator="\n")
    out.writerow(["file", "what", "mode", "corner", "run", "written", "commit", "sha256"])
    revision = commit()
    for row in rows:
        out.writerow(row[:6] + [revision, row[6]])


if __name__ == "__main__":
    main()
