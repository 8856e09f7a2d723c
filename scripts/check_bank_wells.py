#!/usr/bin/env python3
"""Well spacing of the cell banks."""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CELL_BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
RULE = "NW.b1"
NWELL = (31, 0)
ACTIV = 1
CONT = 6
BOUNDARY = (189, 4)
BACK_GAP_UM = 2.18


def kit_path(relative):
    """Return a file of the kit, or stop when it is missing."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RuntimeError("PDK_ROOT is not set")
    path = pathlib.Path(root) / "ihp-sg13g2" / relative
    if not path.is_file():
        raise RuntimeError(f"kit file {path} is missing")
    return path


def find_pairs(top):
    """Return the back-to-back bank pairs below a top cell as (lower, upper) boxes."""
    banks = []
    for instance in top.each_inst():
        if instance.cell.name != CELL_BANK:
            continue
        transformation = instance.dcplx_trans
        if transformation.angle != 0:
            print(f"  bank at {instance.dbbox()} is rotated, left out of the pairs")
            continue
        banks.append((instance.dbbox(), transformation.is_mirror()))
    print(f"  {len(banks)} instances of {CELL_BANK}")

    # Pair each R0 bank with the bank right above it when that one is mirrored
    pairs = []
    for lower, lower_mirrored in banks:
        if lower_mirrored:
            continue
        above = [(box, mirrored) for box, mirrored in banks
                 if box.bottom >= lower.top - 1.0 and box.left < lower.right and box.right > lower.left]
        if not above:
            continue
        upper, upper_mirrored = min(above, key=lambda bank: bank[0].bottom)
        if upper_mirrored:
            pairs.append((lower, upper))
    return sorted(pairs, key=lambda pair: (pair[0].left, pair[0].bottom))


def write_window(layout, top, name, box, banks, path):
    """Clip a window out of the top cell, flatten it and write it alone."""
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    clipped.flatten(-1, True)
    clipped.name = name
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(path), options)

    # Stop on a bank without NWell, as from a GDS with abstract banks
    nwell = db.Region(clipped.shapes(layout.layer(*NWELL)))
    for bank in banks:
        if (nwell & db.Region(bank.to_itype(layout.dbu))).is_empty():
            raise RuntimeError(f"window {name} holds no NWell in the bank at {bank}")
    layout.delete_cell(clipped.cell_index())


def cut_windows(gds, folder, margin):
    """Write one flat window per back-to-back pair of a block and return them."""
    print(f"Reading {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    pairs = find_pairs(top)
    if not pairs:
        raise RuntimeError(f"no back-to-back pair of {CELL_BANK} in {gds}")
    folder.mkdir(parents=True, exist_ok=True)

    # Flatten each window because the deck in deep mode sees few of the markers inside
    # the kit bank's hierarchy (5 of 258 on a bank without Activ and Cont).
    windows = []
    for index, (lower, upper) in enumerate(pairs):
        name = f"{folder.name}_pair{index}"
        box = (lower + upper).enlarged(margin, margin)
        path = folder / f"{name}.gds"
        start = time.monotonic()
        write_window(layout, top, name, box, (lower, upper), path)
        print(f"  window {name}: banks at y {lower.bottom:.2f} and {upper.bottom:.2f} um, "
              f"window {box.left:.2f},{box.bottom:.2f} to {box.right:.2f},{box.top:.2f} um, "
              f"flat in {time.monotonic() - start:.0f} s")
        windows.append((name, path, folder))
    return windows


def read_report(report, log):
    """Return the marker count of every category in a deck report."""
    if "Executing rule " + RULE not in log.read_text(errors="replace"):
        raise RuntimeError(f"{log} shows no run of rule {RULE}")
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database":
        raise RuntimeError(f"{report} is not a report database")
    counts = {element.findtext("name"): 0 for element in root.findall("./categories/category")}
    if RULE not in counts:
        raise RuntimeError(f"{report} has no category {RULE}")
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'\"")
        if category not in counts:
            raise RuntimeError(f"{report} has an item of unknown category {category}")
        counts[category] += 1
    return counts


def run_deck(deck, window, timeout):
    """Run the kit's wells tables on one window and return its marker counts."""
    name, path, folder = window
    report = folder / f"{name}.lyrdb"
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)

    # Use sign-off's options for its wells run
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={path}", "-rd", f"report={report}",
               "-rd", f"top_cell={name}", "-rd", f"topcell={name}",
               "-rd", "thr=1", "-rd", "threads=1", "-rd", "run_mode=deep", "-rd", "log=/dev/null",
               "-rd", "no_recommended=false", "-rd", "no_feol=true", "-rd", "no_beol=true",
               "-rd", "no_offgrid=true", "-rd", "no_angle=true", "-rd", "no_pin=true",
               "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"deck on {name} timed out after {timeout} s, log {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise RuntimeError(f"deck on {name} ended with code {result.returncode}, log {log}")
    if not report.is_file():
        raise RuntimeError(f"deck on {name} wrote no report, log {log}")
    return read_report(report, log), seconds


def run_windows(deck, windows, jobs, timeout):
    """Run the deck on every window, a few at a time, and return counts or errors by name."""
    print(f"Running {deck.name} on {len(windows)} windows, {jobs} at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_deck, deck, window, timeout): window[0] for window in windows}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                counts, seconds = future.result()
            except Exception as error:
                print(f"  window {name}: deck failed: {error}")
                results[name] = None
                continue
            others = ", ".join(f"{category} {count}" for category, count in counts.items() if category != RULE)
            print(f"  window {name}: {counts[RULE]} {RULE} markers in {seconds:.0f} s ({others})")
            results[name] = counts[RULE]
    return results


def build_pair(path, strip):
    """Write two kit banks back to back, optionally without Activ and Cont."""
    layout = db.Layout()
    layout.read(str(kit_path(f"libs.ref/sg13g2_sram/gds/{CELL_BANK}.gds")))
    bank = layout.cell(CELL_BANK)
    height = bank.dbbox_per_layer(layout.layer(*BOUNDARY)).height()

    # Clear every purpose of Activ and Cont, which takes the taps off the wells
    if strip:
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in (ACTIV, CONT):
                layout.clear_layer(index)

    # Place R0 below MX as the floorplan does
    # A mirrored bank's GDS origin lies on its upper edge.
    top = layout.create_cell("bank_pair")
    top.insert(db.DCellInstArray(bank.cell_index(), db.DCplxTrans(1.0, 0.0, False, 0.0, 0.0)))
    mirrored_origin = 2 * height + BACK_GAP_UM
    top.insert(db.DCellInstArray(bank.cell_index(), db.DCplxTrans(1.0, 0.0, True, 0.0, mirrored_origin)))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"Wrote {path}: two kit banks {BACK_GAP_UM} um apart" + (", no Activ or Cont" if strip else ""))


def self_test(deck, work, margin, jobs, timeout):
    """Require a pass on a clean kit pair and a fail on a pair without taps."""
    folder = work / "self_test"
    clean = folder / "clean_pair.gds"
    bad = folder / "bad_pair.gds"
    build_pair(clean, strip=False)
    build_pair(bad, strip=True)
    clean_windows = cut_windows(clean, folder / "clean", margin)
    bad_windows = cut_windows(bad, folder / "bad", margin)
    results = run_windows(deck, clean_windows + bad_windows, jobs, timeout)

    # Require both verdicts, so a check that never passes or never fails shows up
    clean_counts = [results[name] for name, _, _ in clean_windows]
    bad_counts = [results[name] for name, _, _ in bad_windows]
    if None in clean_counts or None in bad_counts:
        return False, "a deck run failed"
    if any(clean_counts):
        return False, f"clean kit pair gave {sum(clean_counts)} {RULE} markers"
    if not all(bad_counts):
        return False, f"pair without taps gave no {RULE} marker"
    print(f"clean kit pair passed, pair without taps gave {sum(bad_counts)} {RULE} markers")
    print("bad input failed as expected")
    return True, "clean pair passed, bad input failed as expected"


def check(deck, gds, work, margin, jobs, timeout):
    """Fail on any NW.b1 marker in the windows of a block."""
    if not gds.is_file():
        raise RuntimeError(f"{gds} is missing")
    windows = cut_windows(gds, work / "block", margin)
    results = run_windows(deck, windows, jobs, timeout)
    failed = [name for name, count in results.items() if count is None]
    markers = sum(count for count in results.values() if count)
    if failed:
        return False, f"deck failed on {', '.join(sorted(failed))}"
    if markers:
        return False, f"{markers} {RULE} markers in {len(windows)} back-to-back pairs"
    return True, f"no {RULE} marker in {len(windows)} back-to-back pairs"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=pathlib.Path, help="block GDS")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/bank_wells"))
    parser.add_argument("--margin", type=float, default=20.0, help="window margin around a pair in um")
    parser.add_argument("--jobs", type=int, default=3, help="deck runs at a time, one thread each")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for one deck run")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    start = time.monotonic()
    title = "bank wells self-test" if arguments.self_test else "bank wells"

    try:
        if shutil.which("klayout") is None:
            raise RuntimeError("klayout is not on the path")
        deck = kit_path("libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
        work = arguments.work.resolve()
        if arguments.self_test:
            passed, summary = self_test(deck, work, arguments.margin, arguments.jobs, arguments.timeout)
        elif arguments.gds is None:
            raise RuntimeError("give --gds or --self-test")
        else:
            passed, summary = check(deck, arguments.gds.resolve(), work, arguments.margin,
                                    arguments.jobs, arguments.timeout)
    except Exception as error:
        traceback.print_exc()
        passed, summary = False, str(error)
    print(f"{'PASS' if passed else 'FAIL'} {title}: {summary} ({time.monotonic() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
