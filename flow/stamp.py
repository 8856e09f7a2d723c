#!/usr/bin/env python3
"""Content stamps that decide where the flow restarts."""

import argparse
import hashlib
import os
import pathlib
import re
import sys

# Stages in order, with their own scripts, their config sections and their results
STAGES = {
    "synth": {
        "scripts": ["flow/synth.tcl"],
        "sources": ["rtl/*.sv", "flow/constraints/flow.sdc"],
        "sections": ["Design", "Macros", "Corners", "Synthesis"],
        "upstream": [],
        "results": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v",
                    "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
    },
    "floorplan": {
        "scripts": ["flow/floorplan_size.tcl", "flow/floorplan_geometry.tcl", "flow/scan_groups.tcl",
                    "flow/scan_replace.tcl", "flow/pins.tcl", "flow/tracks.tcl", "flow/fastroute.tcl",
                    "flow/macro_place.tcl", "flow/channel_fences.tcl", "flow/fence_members.tcl", "flow/pdn.tcl",
                    "flow/pdn_budget.py"],
        "sources": [],
        "sections": ["Floorplan", "Macro placement", "Power grid"],
        "upstream": ["1_2_yosys.v", "1_synth.sdc"],
        "results": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                    "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb",
                    "2_floorplan.odb", "2_floorplan.sdc"],
    },
    "place": {
        "scripts": ["flow/bank_halos.tcl", "flow/scan_groups.tcl", "flow/scan_stitch.tcl",
                    "flow/keepout_clear.tcl", "flow/group_gates.tcl", "flow/place_post.tcl",
                    "flow/bank_fanout.tcl", "flow/floorplan_geometry.tcl"],
        "sources": [],
        "sections": ["Placement"],
        "upstream": ["floorplan"],
        "results": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl",
                    "3_3_place_gp.odb", "scan_chains.txt"],
    },
    "legalise": {
        "scripts": ["flow/fence_members.tcl", "flow/fence_strays.tcl", "flow/fence_legalise.tcl"],
        "sources": [],
        "sections": ["Placement", "Legalisation"],
        "upstream": ["place"],
        "results": ["3_4_place_resized.odb", "3_5_place_dp.odb"],
    },
    "repair": {
        "scripts": ["flow/place_repair.tcl", "flow/layer_rc.tcl", "flow/fence_members.tcl", "flow/fence_strays.tcl",
                    "flow/fence_legalise.tcl"],
        "sources": [],
        "sections": ["Timing repair"],
        "upstream": ["legalise"],
        "results": ["3_place.odb", "3_place.sdc", "3_6_place_repair_timing.odb"],
    },
    "cts": {
        "scripts": ["flow/post_cts.tcl", "flow/apb_clock_balance.tcl", "flow/scan_hold.tcl", "flow/fence_members.tcl", "flow/fence_strays.tcl",
                    "flow/fence_legalise.tcl", "flow/pre_cts.tcl", "flow/gate_clusters.tcl", "flow/clock_balance.tcl"],
        "sources": ["flow/constraints/shift.sdc", "flow/constraints/capture.sdc", "flow/constraints/clocks.tcl",
                    "flow/constraints/ports.tcl", "flow/constraints/interfaces.tcl", "flow/constraints/tester.tcl"],
        "sections": ["Timing repair", "Clock tree"],
        "upstream": ["repair"],
        "results": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    },
    "route": {
        "scripts": ["flow/fastroute.tcl", "flow/global_route_layers.tcl", "flow/grt_repair.tcl", "flow/fence_legalise.tcl",
                    "flow/fence_members.tcl", "flow/fence_strays.tcl"],
        "sources": [],
        "sections": ["Global route", "Detailed route"],
        "upstream": ["cts"],
        "results": ["5_1_grt.odb", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    },
    "eco": {
        "scripts": ["flow/eco_extract.tcl", "flow/eco_common.tcl", "flow/eco_prepare.tcl", "flow/clock_sinks.tcl",
                    "flow/clock_eco.tcl", "flow/eco.tcl", "flow/global_route_layers.tcl", "flow/layer_rc.tcl"],
        "sources": [],
        "sections": ["Timing repair", "Global route", "Routed design repair"],
        "upstream": ["route"],
        "results": ["5_4_eco_prep.odb", "5_4_eco.odb", "5_4_eco.sdc"],
    },
    "trim": {
        "scripts": ["flow/clock_trim.tcl", "flow/clock_sinks.tcl", "flow/eco_common.tcl", "flow/eco_extract.tcl"],
        "sources": [],
        "sections": ["Clock tree", "Clock trim"],
        "upstream": ["eco"],
        "results": ["5_5_clock_trim.odb", "5_5_clock_trim.sdc"],
    },
    "final": {
        "scripts": [],
        "sources": [],
        "sections": [],
        "upstream": ["trim"],
        "results": ["6_final.odb", "6_final.gds", "6_final.sdc"],
    },
}
ORDER = list(STAGES)


def config_sections(config):
    """Return the config text before the first section and each section's text."""
    sections = {}
    name = ""
    for line in config.read_text().splitlines():
        heading = re.fullmatch(r"# ([A-Z][a-z ]+)", line)
        if heading:
            name = heading.group(1)
        sections.setdefault(name, []).append(line)
    return {key: "\n".join(lines) for key, lines in sections.items()}


def stage_hash(root, results, stamps, config, stage):
    """Return the hash of everything a stage reads."""
    entry = STAGES[stage]
    digest = hashlib.sha256()
    sections = config_sections(config)
    for name in [""] + entry["sections"]:
        digest.update(sections.get(name, "").encode())
    paths = [root / script for script in entry["scripts"]]
    for pattern in entry["sources"]:
        paths.extend(sorted(root.glob(pattern)))
    for path in paths:
        digest.update(str(path.relative_to(root)).encode())
        digest.update(path.read_bytes())
    for upstream in entry["upstream"]:
        if upstream in STAGES:
            stamp = stamps / f"{upstream}.sha"
            digest.update(stamp.read_text().encode() if stamp.exists() else b"missing")
        else:
            path = results / upstream
            digest.update(path.read_bytes() if path.exists() else b"missing")
    for key in sorted(os.environ):
        if key in ("VERILOG_TOP_PARAMS", "SDC_FILE", "VERILOG_FILES"):
            digest.update(f"{key}={os.environ[key]}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("stage", choices=ORDER)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--results", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    root = arguments.config.resolve().parent.parent
    results = arguments.results
    stamps = results / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    stamp = stamps / f"{arguments.stage}.sha"
    current = stage_hash(root, results, stamps, arguments.config, arguments.stage)

    if arguments.action == "record":
        stamp.write_text(current)
        print(f"stamp: {arguments.stage} recorded")
        return 0

    # Keep a stage whose inputs are unchanged
    outputs = [results / name for name in STAGES[arguments.stage]["results"]]
    if stamp.exists() and stamp.read_text() == current and all(path.exists() for path in outputs):
        print(f"stamp: {arguments.stage} inputs unchanged, kept")
        return 0

    # Remove this stage's results and everything after it so that the flow reruns them
    later = ORDER[ORDER.index(arguments.stage):]
    for stage in later:
        (stamps / f"{stage}.sha").unlink(missing_ok=True)
        for name in STAGES[stage]["results"]:
            (results / name).unlink(missing_ok=True)
    first = {"repair": 4, "cts": 5, "route": 6, "eco": 6, "trim": 6, "final": 7}.get(arguments.stage, 4)
    for path in results.glob("[4-6]_*"):
        if int(path.name[0]) >= first:
            path.unlink()
    print(f"stamp: {arguments.stage} inputs changed, rerunning from {arguments.stage}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
