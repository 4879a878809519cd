"""Hand-off manifest: every handed-off file's sha256 and the figures of the build."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("iou_tile", "nms_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TARGET_LOGS = {"iou_tile": "targets-tile.log", "nms_top": "targets-top.log"}
SIGNOFF_FIGURES = (
    ("logic_cells", "cells"),
    ("placed_cells", "cells"),
    ("cell_area_um2", "um2"),
    ("die_area_um2", "um2"),
    ("die_width_um", "um"),
    ("die_height_um", "um"),
    ("utilisation_pct", "%"),
    ("ir_drop_pct", "% of VDD"),
    ("ir_drop_mv", "mV"),
    ("power_mw", "mW at TT"),
    ("workload_ns", "ns"),
)
ESTIMATE = "rests on the SRAMs' typical-only views (estimate)"


class Manifest:
    def __init__(self, root):
        self.root = root
        self.missing = []
        self.mismatches = []
        self.refused = []

    def path(self, name):
        return name if os.path.isabs(name) else os.path.join(self.root, name)

    def show(self, name):
        full = self.path(name)
        relative = os.path.relpath(full, self.root)
        return full if relative.startswith("..") else relative

    def lack(self, field, source, why="missing"):
        self.missing.append(f"{field}: {why} ({self.show(source)})")

    # An own check that failed is a miss of the build, never a figure of it.
    def verdict(self, field, source, result, summary=""):
        if result != "PASS":
            self.refused.append(f"{field}: {result} ({self.show(source)}){': ' + summary if summary else ''}")
        return result

    def text(self, field, source):
        full = self.path(source)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            self.lack(field, source)
            return None
        with open(full, errors="replace") as handle:
            return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# TOML output

def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{toml_key(key)} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise TypeError(f"no TOML form for {value!r}")


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def write_toml(path, header, tables):
    lines = [header]
    for name, table in tables:
        lines.append("")
        lines.append(f"[{name}]")
        for key, value in table.items():
            lines.append(f"{toml_key(key)} = {toml_value(value)}")
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


# sources

def signoff_report(manifest, level, folder):
    source = os.path.join(folder, level, "report.json")
    body = manifest.text(f"{level} sign-off report", source)
    if body is None:
        return None, source
    try:
        return json.loads(body), source
    except json.JSONDecodeError as error:
        manifest.lack(f"{level} sign-off report", source, f"unreadable, {error}")
        return None, source


def signoff_figures(manifest, level, report, source, estimate):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                value = report["figures"].get(key) if report else None
                if value is None:
                    manifest.lack(f"{level} {key}", source)
                    continue
                entry = {"value": value, "source": manifest.show(source)}
                if estimate:
                    entry["note"] = ESTIMATE
                figures[key] = entry
    for key, unit in SIGNOFF_FIGURES:
        value = report["figures"].get(key) if report else None
        if value is None:
            manifest.lack(f"{level} {key}", source)
            continue
        entry = {"value": value, "unit": unit, "source": manifest.show(source)}
        if estimate and key in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
            entry["note"] = ESTIMATE
        figures[key] = entry
    return figures


def target_figures(manifest, level, source):
    figures = {}
    body = manifest.text(f"{level} SLVT share and clocks", source)
    if body is None:
        return figures
    verdict = re.search(r"^(PASS|FAIL) targets of " + level, body, re.M)
    if not verdict:
        manifest.lack(f"{level} SLVT share and clocks", source, "no summary line")
        return figures
    manifest.verdict(f"{level} targets", source, verdict[1])
    match = re.search(r"^slvt ([0-9.]+) % \((\d+) of (\d+) cells", body, re.M)
    if match:
        figures["slvt_share_pct"] = {"value": float(match[1]), "slvt_cells": int(match[2]),
                                     "cells": int(match[3]), "source": manifest.show(source)}
    else:
        manifest.lack(f"{level} slvt_share_pct", source, "no slvt line")
    clocks = re.findall(r"^clock (\S+): insertion delay ([-0-9.]+) to ([-0-9.]+) ps at the registers, skew ([-0-9.]+) ps",
                        body, re.M)
    if not clocks:
        manifest.lack(f"{level} clock insertion and skew", source, "no clock line")
    for clock, low, high, skew in clocks:
        figures[f"clock_{clock}_insertion_ps"] = {"min": float(low), "max": float(high), "skew": float(skew),
                                                  "corner": "SS", "source": manifest.show(source)}
    spreads = re.findall(r"^clock (\S+): late arrival without derates ([-0-9.]+) to ([-0-9.]+) ps over (\d+) registers, "
                         r"spread ([-0-9.]+) ps(?:, budget ([0-9.]+) ps)?$", body, re.M)
    if not spreads:
        manifest.lack(f"{level} clock spread", source, "no late arrival line")
    for clock, low, high, registers, spread, budget in spreads:
        entry = {"min": float(low), "max": float(high), "registers": int(registers), "spread": float(spread),
                 "corner": "SS", "derates": False, "source": manifest.show(source)}
        if budget:
            entry["budget"] = float(budget)
        figures[f"clock_{clock}_late_arrival_ps"] = entry
    if level == "nms_top":
        figures.update(skew_figures(manifest, body, source))
    return figures


def skew_figures(manifest, body, source):
    verdict = re.search(r"^(PASS|FAIL) clock skew nms_top SS: (.*)$", body, re.M)
    groups = re.findall(r"^(pass|FAIL) (.+): ([-0-9.]+) ps, budget ([0-9.]+) ps \((.*)\)$", body, re.M)
    if not verdict or not groups:
        manifest.lack("nms_top clock skew budgets", source, f"{len(groups)} group lines and "
                      f"{'a' if verdict else 'no'} verdict line")
        return {}
    manifest.verdict("nms_top clock skew budgets", source, verdict[1], verdict[2])
    table = {}
    for result, figure, value, budget, detail in groups:
        table[figure] = {"result": result.upper(), "skew": float(value), "budget": float(budget), "detail": detail}
    return {"clock_clk_group_skew_ps": {"corner": "SS", "derates": False, "source": manifest.show(source),
                                        "groups": table}}


def bench_figures(manifest, folder, package):
    source = os.path.join(folder, "nms_top", "bench", "run.test=workload.log")
    body = manifest.text("bench FIGURE lines", source)
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)", body or "", re.M))
    figures = {}
    if body is not None and "rescore_cycles" not in found:
        manifest.lack("rescore_cycles", source, "no FIGURE line")
    if "rescore_cycles" in found:
        figures["rescore_cycles"] = {"value": int(found["rescore_cycles"]), "source": manifest.show(source)}
    match = re.search(r"localparam int IOU_LANES = (\d+);", manifest.text("IOU_LANES", package) or "")
    if not match:
        manifest.lack("iou_lanes", package, "no IOU_LANES parameter")
    elif body is None:
        pass
    elif found.get("iou_lanes") != match[1]:
        manifest.mismatches.append(f"IOU_LANES is {match[1]} in {package}, the bench reports {found.get('iou_lanes')}")
    else:
        figures["iou_lanes"] = {"value": int(match[1]), "source": f"{package}, FIGURE iou_lanes"}
    if "rescore_cycles" in figures and "iou_lanes" in figures:
        figures["rescore_lane_cycles"] = {"value": figures["rescore_cycles"]["value"] * figures["iou_lanes"]["value"],
                                          "source": manifest.show(source)}
    return figures


def cmax_figure(manifest, source):
    body = manifest.text("cmax_latency", source)
    if body is None:
        return {}
    match = re.search(r"^cmax_latency (\d+)$", body, re.M)
    verdict = re.search(r"^(PASS|FAIL)\b", body, re.M)
    if not match or not verdict:
        manifest.lack("cmax_latency", source, "no cmax_latency or verdict line")
        return {}
    manifest.verdict("cmax_latency", source, verdict[1])
    return {"cmax_latency_cycles": {"value": int(match[1]), "result": verdict[1],
                                    "source": manifest.show(source)}}


def slice_figures(manifest, source, tiles):
    body = manifest.text("bit_slices", source)
    if body is None:
        return {}
    verdict = re.search(r"^(PASS|FAIL) bit slices", body, re.M)
    counts = re.findall(r"^(?:check slices|FAIL) (u_tile\d+) (\S+) at \(([-0-9.]+), ([-0-9.]+)\): (\d+) of (\d+) registers",
                        body, re.M)
    if not verdict or len(counts) != tiles:
        manifest.lack("bit_slices", source, f"{len(counts)} of {tiles} instance lines and "
                      f"{'a' if verdict else 'no'} verdict line")
        return {}
    manifest.verdict("bit_slices", source, verdict[1])
    table = {"result": verdict[1], "source": manifest.show(source)}
    for name, orient, x, y, on_slot, registers in counts:
        table[name] = {"orient": orient, "x_um": float(x), "y_um": float(y),
                       "on_slot": int(on_slot), "registers": int(registers)}
    return table


def flat_figures(manifest, source):
    body = manifest.text("flat_timing", source)
    if body is None:
        return {}
    verdict = re.search(r"^(PASS|FAIL): flat timing", body, re.M)
    sessions = re.findall(r"^(PASS|FAIL) flat nms_top (\w+) (\w+) (\w+): wns ([-0-9.]+) ps, tns ([-0-9.]+) ps, "
                          r"(\d+) violating endpoints", body, re.M)
    if not verdict or len(sessions) != 4:
        manifest.lack("flat_timing", source, f"{len(sessions)} of 4 session lines and "
                      f"{'a' if verdict else 'no'} verdict line")
        return {}
    manifest.verdict("flat_timing", source, verdict[1])
    table = {"result": verdict[1], "source": manifest.show(source)}
    for result, mode, corner, kind, wns, tns, violating in sessions:
        table[f"{mode}_{corner}_{kind}"] = {"result": result, "wns_ps": float(wns), "tns_ps": float(tns),
                                            "violating_endpoints": int(violating)}
    return table


def liberty_figure(manifest, source):
    body = manifest.text("liberty_vs_flat", source)
    if body is None:
        return {}
    lines = re.findall(r"^((PASS|FAIL) liberty_vs_flat\b.*)$", body, re.M)
    if not lines:
        manifest.lack("liberty_vs_flat", source, "no PASS or FAIL line")
        return {}
    summary, result = lines[-1]
    manifest.verdict("liberty_vs_flat", source, result, summary.strip())
    return {"result": result, "summary": summary.strip(), "source": manifest.show(source)}


def gds_figure(manifest, source):
    body = manifest.text("gds_check", source)
    if body is None:
        return {}
    match = re.search(r"^(PASS|FAIL) GDS check.*$", body, re.M)
    if not match:
        manifest.lack("gds_check", source, "no verdict line")
        return {}
    manifest.verdict("gds_check", source, match[1])
    return {"result": match[1], "summary": match[0], "source": manifest.show(source)}


# handed-off files against what sign-off judged

def check_inputs(manifest, level, report, files, views, source):
    if not report:
        return
    inputs = report.get("inputs", {})
    expected = {
        f"build/{level}/6_final.gds": files.get(f"{level}.gds"),
        f"build/{level}/6_final.odb": None,
        f"constraints/{level}.func.sdc": files.get(f"{level}.func.sdc"),
        f"constraints/{level}.shift.sdc": files.get(f"{level}.shift.sdc"),
    }
    if level == "nms_top":
        tile_views = os.path.relpath(views["iou_tile"], manifest.root)
        for name in ("iou_tile.lef", "iou_tile_SS.lib", "iou_tile_TT.lib", "iou_tile_FF.lib"):
            expected[f"{tile_views}/{name}"] = manifest.tile_files.get(name)
        expected["build/iou_tile/6_final.gds"] = manifest.tile_files.get("iou_tile.gds")
    for name, handed in expected.items():
        if name not in inputs:
            manifest.mismatches.append(f"{level}: {manifest.show(source)} lists no input {name}")
            continue
        have = handed["sha256"] if handed else None
        if have is None and os.path.isfile(manifest.path(name)):
            have = sha256(manifest.path(name))
        if have != inputs[name]:
            manifest.mismatches.append(f"{level}: {name} is not the file that sign-off judged "
                                       f"({(have or 'missing')[:12]} against {inputs[name][:12]})")
    for name, digest in inputs.items():
        if name.startswith(("rtl/", "tb/", "designs/")):
            full = manifest.path(name)
            if not os.path.isfile(full) or sha256(full) != digest:
                manifest.mismatches.append(f"{level}: {name} in the checkout differs from the sign-off run's")


def level_files(manifest, level, folder, views):
    files = {}
    sources = {
        f"{level}.gds": f"build/{level}/6_final.gds",
        f"{level}.lef": os.path.join(views, f"{level}.lef"),
        f"{level}.v": f"build/{level}/6_final.odb (scripts/handoff_netlist.tcl)",
        f"{level}.pg.v": f"build/{level}/6_final.odb (scripts/handoff_netlist.tcl)",
        f"{level}.func.sdc": f"constraints/{level}.func.sdc",
        f"{level}.shift.sdc": f"constraints/{level}.shift.sdc",
        f"{level}_scan_chains.tsv": f"build/{level}/scan_chains.tsv",
    }
    for corner in CORNERS:
        sources[f"{level}_{corner}.lib"] = os.path.join(views, f"{level}_{corner}.lib")
        sources[f"{level}_{corner}.spef"] = f"build/{level}/6_final.spef"
    for name, source in sources.items():
        full = os.path.join(folder, name)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            manifest.lack(f"{level} file {name}", full)
            continue
        files[name] = {"sha256": sha256(full), "bytes": os.path.getsize(full), "from": manifest.show(source)}
    extra = sorted(set(os.listdir(folder)) - set(sources)) if os.path.isdir(folder) else []
    for name in extra:
        manifest.mismatches.append(f"{level}: {name} in the hand-off folder is no hand-off view")
    return files


def corner_table(level, files):
    table = {}
    for corner in CORNERS:
        table[corner] = {"liberty": f"{level}_{corner}.lib", "spef": f"{level}_{corner}.spef"}
    spefs = {files[f"{level}_{corner}.spef"]["sha256"] for corner in CORNERS if f"{level}_{corner}.spef" in files}
    if len(spefs) == 1:
        table["spef_note"] = ("one extraction serves SS, TT and FF (the kit has a single set of RC rules), "
                              "so the three SPEF files are one file")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", default="build/signoff", help="signoff run output, one folder a level")
    parser.add_argument("--own-logs", default="build/signoff-run", help="logs of make signoff's own checks")
    parser.add_argument("--views", nargs=2, action="append", metavar=("LEVEL", "DIR"), default=[])
    parser.add_argument("--cmax-log")
    parser.add_argument("--slices-log")
    parser.add_argument("--gds-log")
    parser.add_argument("--liberty-check", default="build/flat_timing/nms_top/liberty_vs_flat.txt")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--runs", default="", help="names of the runs, for the record")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    manifest = Manifest(root)
    handoff = manifest.path(args.handoff)
    views = {level: manifest.path(f"build/{level}/views") for level in LEVELS}
    for level, folder in args.views:
        views[level] = manifest.path(folder)
    own = args.own_logs

    try:
        commit = git(root, "rev-parse", "HEAD").strip()
        changes = [line for line in git(root, "status", "--porcelain").splitlines() if line]
    except RuntimeError as error:
        print(f"FAIL manifest: {error}")
        return 1
    build = {"commit": commit, "tree_clean": not changes}
    if changes:
        build["tree_changes"] = changes
    if args.runs:
        build["runs"] = args.runs
    build["written"] = datetime.datetime.now().isoformat(timespec="seconds")

    tables = [("build", build)]
    levels = {}
    manifest.tile_files = {}
    for level in LEVELS:
        files = level_files(manifest, level, os.path.join(handoff, level), views[level])
        if level == "iou_tile":
            manifest.tile_files = files
        report, source = signoff_report(manifest, level, args.signoff)
        check_inputs(manifest, level, report, files, views, source)
        summary = {}
        if report:
            summary["signoff_verdict"] = report.get("verdict", "")
            summary["signoff_report"] = manifest.show(source)
            summary["signoff_report_sha256"] = sha256(manifest.path(source))
            summary["checks_not_passed"] = [f"{name}: {check['status']}" for name, check in report["checks"].items()
                                            if check["status"] not in ("pass", "n/a")]
        figures = signoff_figures(manifest, level, report, source, estimate=(level == "nms_top"))
        figures.update(target_figures(manifest, level, os.path.join(own, TARGET_LOGS[level])))
        levels[level] = (summary, files, figures)

    package = "rtl/common/nms_pkg.sv"
    block = bench_figures(manifest, args.signoff, package)
    block.update(cmax_figure(manifest, args.cmax_log or os.path.join(own, "cmax-latency.log")))
    slices = slice_figures(manifest, args.slices_log or os.path.join(handoff, "reports", "check_slices.log"), args.tiles)
    flat = flat_figures(manifest, os.path.join(own, "flat-timing.log"))
    liberty = liberty_figure(manifest, args.liberty_check)
    gds = gds_figure(manifest, args.gds_log or os.path.join(handoff, "reports", "check_gds.log"))

    tables.append(("block", block))
    if slices:
        tables.append(("block.bit_slices", slices))
    if flat:
        tables.append(("block.flat_timing", flat))
    if liberty:
        tables.append(("block.liberty_vs_flat", liberty))
    if gds:
        tables.append(("block.gds_check", gds))
    for level, (summary, files, figures) in levels.items():
        tables.append((level, summary))
        tables.append((f"{level}.files", files))
        if all(f"{level}_{corner}.spef" in files for corner in CORNERS):
            tables.append((f"{level}.corners", corner_table(level, files)))
        tables.append((f"{level}.figures", figures))

    header = "# Cheaha-NMS hand-off manifest, written by scripts/manifest.py"
    target = os.path.join(handoff, "manifest.toml")
    incomplete = os.path.join(handoff, "manifest.incomplete.toml")
    for stale in (target, incomplete):
        if os.path.exists(stale):
            os.remove(stale)
    if manifest.missing or manifest.mismatches or manifest.refused:
        tables.append(("not_recorded", {"missing": manifest.missing, "mismatches": manifest.mismatches,
                                        "failed_checks": manifest.refused}))
        write_toml(incomplete, header + " (incomplete: see [not_recorded])", tables)
        for line in manifest.missing:
            print(f"FAIL manifest: {line}")
        for line in manifest.mismatches:
            print(f"FAIL manifest: {line}")
        for line in manifest.refused:
            print(f"FAIL manifest: own check failed, {line}")
        print(f"FAIL manifest: {len(manifest.missing)} figures or files missing, {len(manifest.mismatches)} mismatches, "
              f"{len(manifest.refused)} own checks failed; "
              f"nothing written to {manifest.show(target)}, the rest is in {manifest.show(incomplete)}")
        return 1
    write_toml(target, header, tables)
    print(f"PASS manifest: {manifest.show(target)}, {sum(len(files) for _, files, _ in levels.values())} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
