#!/usr/bin/env python3
# Hand-off collection and manifest

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("fbc_enc", "fbc")
CORNERS = ("ss", "tt", "ff")
ISOLATION_SOURCES = ("scripts/run_isolation.sh", "tests/isolation/isolation_tb.sv",
                     "tests/isolation/power_switch.sv", "tests/isolation/vdd_flops.py",
                     "tests/models/prepare.sh", "tests/models/kit_cells.py", "tests/models/check_axi_memory.sv")


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    source = Path(source)
    if not source.is_file():
        raise Missing(f"no {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return target


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def supply_nets(level):
    text = Path(f"flow/{level}/setup.tcl").read_text()
    nets = []
    for name in ("power_net", "partition_power_net", "ground_net"):
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        if match:
            nets.append(match.group(1))
    return nets


def modes(level):
    names = [path.stem[len(level) + 1:] for path in sorted(Path("constraints").glob(f"{level}_*.sdc"))]
    return [name for name in names if name not in ("common", "flow", "views") and not name.startswith("enc_")]


# Write each mode's constraints at each corner with the budgets as plain delays
# The flow's own files count the budgets from the sign-off command's helper,
# which an integrator does not have, so one OpenSTA session a mode and corner
# measures the reference arrival on the collected netlist and SPEF.
def standalone_constraints(build, out, level, run, rc_corner):
    jobs = []
    for mode in modes(level):
        for corner in CORNERS:
            target = out / level / "constraints" / f"{level}_{mode}_{corner}.sdc"
            log = build / level / "logs" / f"handoff_sdc_{mode}_{corner}.log"
            environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, HANDOFF=str(out),
                               RC_CORNER=rc_corner, RUN=run, OUT=str(target))
            jobs.append((mode, corner, target, log, environment))

    def session(job):
        mode, corner, target, log, environment = job
        log.parent.mkdir(parents=True, exist_ok=True)
        with open(log, "w") as handle:
            try:
                status = subprocess.run(["sta", "-no_init", "-exit", "scripts/handoff_sdc.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        return job, status

    written = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for (mode, corner, target, log, _), status in pool.map(session, jobs):
            lines = log.read_text().splitlines() if log.is_file() else []
            for line in lines:
                if line.startswith("handoff_sdc:") and "reference" in line:
                    print(f"handoff: {level} {mode} {corner} {line.split(':', 1)[1].strip()}")
            if status != 0 or not target.is_file():
                reason = next((line for line in lines if line.startswith(("FAIL", "Error"))), f"exit status {status}")
                failures.append(f"{level} {mode} at {corner}: {reason} (log {log})")
            else:
                written.append(target)
    print(f"handoff: {level} stand-alone constraints, {len(written)} of {len(jobs)} files")
    return written, failures


# Count the shapes of a cell in a GDS, or None if the cell is absent
def cell_shapes(path, name):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    if not layout.has_cell(name):
        return None
    cell = layout.cell(name)
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def signoff_run(build, level):
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off run {path}")
    report = json.loads(path.read_text())
    inputs = report.get("inputs") or {}
    items = {item["name"]: item["text"] for item in (report.get("checks") or {}).get("ir", {}).get("items", [])}
    return report.get("verdict", "unknown"), inputs.get(f"build/{level}/6_final.gds"), items


def ir_figures(log):
    figures = {}
    if not log.is_file():
        return figures
    pattern = re.compile(r"^ok\s+(\S+) (\S+): worst ([\d.]+) mV \(([\d.]+)% of ([\d.]+) V\) at \(([-\d.]+), ([-\d.]+)\) um "
                         r"over (\d+) nodes")
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            level, net, *values = match.groups()
            figures[(level, net)] = values
    return figures


# Take the sum of both levels' drops, which the top's maps show over the partition
def ir_sums(log):
    sums = {}
    if not log.is_file():
        return sums
    pattern = re.compile(r"^ok\s+(\S+) (\S+) with (\S+): worst (.+)$")
    for line in log.read_text().splitlines():
        match = pattern.match(line)
        if match:
            level, net, partition, text = match.groups()
            sums[(level, net)] = (partition, text)
    return sums


def collect_ir(build, level, target, run, verdict, gds_state, drop_items):
    checks = build / "checks"
    figures = ir_figures(checks / "logs" / "ir_maps.log")
    sums = ir_sums(checks / "logs" / "ir_maps.log")
    for net in supply_nets(level):
        if (level, net) not in figures:
            raise Missing(f"no figure for {level} {net} in {checks / 'logs' / 'ir_maps.log'}")
        if not (checks / "ir" / f"{level}_{net}.png").is_file():
            raise Missing(f"no map {checks / 'ir' / f'{level}_{net}.png'}")

        # Take a map whose worst drop differs from the run's own as drawn from another run
        item = re.search(r"([\d.]+) mV", drop_items.get(f"drop/{net}", ""))
        if not item:
            raise Missing(f"the sign-off run gives no drop/{net} in mV")
        if abs(float(item.group(1)) - float(figures[(level, net)][0])) > 0.06:
            raise Missing(f"the {level} {net} map shows {figures[(level, net)][0]} mV, and the sign-off run "
                          f"{item.group(1)} mV, so the map is of another run")

        # Take a top map of a partition rail without the sum as one that leaves out the partition
        if level == "fbc" and net in supply_nets("fbc_enc") and (level, net) not in sums:
            raise Missing(f"{checks / 'logs' / 'ir_maps.log'} gives no sum of both levels' drops for the {level} {net} map")
    collected = []
    for net in supply_nets(level):
        picture = checks / "ir" / f"{level}_{net}.png"
        millivolts, percent, supply, x, y, nodes = figures[(level, net)]
        own = f" in {level}'s own solution" if (level, net) in sums else ""
        lines = [
            f"Static IR drop of {net} in {level}, run {run}",
            f"Worst drop{own} {millivolts} mV ({percent}% of {supply} V) at ({x}, {y}) um, over {int(nodes):,} "
            + ("node" if int(nodes) == 1 else "nodes"),
            f"Sign-off item drop/{net}: {drop_items.get(f'drop/{net}', 'not in the run report')}",
            f"Sign-off run {build / 'signoff' / level}, verdict {verdict}, {gds_state}",
            f"Drawn by scripts/ir_maps.py, log {checks / 'logs' / 'ir_maps.log'}",
        ]
        if (level, net) in sums:
            partition, text = sums[(level, net)]
            lines.insert(2, f"Worst drop of {net} over {partition}, both levels added: {text}")
            lines.append(f"Over {partition}, the map shows {partition}'s own run, with the drop in {level} at the "
                         f"nearest of {partition}'s nodes in {level}'s solution added to each node.")
        collected.append(copy(picture, target / "ir" / picture.name))
        caption = target / "ir" / f"{level}_{net}.txt"
        caption.write_text("\n".join(lines) + "\n")
        collected.append(caption)
        print(f"handoff: {level} {net} map, worst {millivolts} mV ({percent}%)")
    return collected


def collect_isolation(build, target, netlists):
    checks = build / "checks"
    log = checks / "isolation" / "netlist" / "sim.log"
    check_log = checks / "logs" / "isolation_final.log"
    for path in (log, check_log):
        if not path.is_file():
            raise Missing(f"no {path}")

    # Match the simulated netlists with the collected ones
    simulated = []
    for role, level in (("top", "fbc"), ("partition", "fbc_enc")):
        match = re.search(rf"^prepare: {role} \S+ \((\w+)\)", check_log.read_text(), re.M)
        if not match:
            raise Missing(f"{check_log} does not name the {role}'s netlist")
        if not netlists[level].startswith(match.group(1)):
            raise Missing(f"the isolation run simulated the {role} netlist {match.group(1)}, "
                          f"not the collected {netlists[level][:12]}")
        simulated.append(f"netlist of the {role}: {match.group(1)}, the collected {level}.v")

    # Take the off-on cycle, the decodes and the verdict from the logs
    keep = re.compile(r"resets released|pwr_req raised|rail off|decoded while off|rail on|pwr_ack fell|"
                      r"tile \d+ written|clk checks|flop bits known|outputs seen unknown|^isolation: (PASS|FAIL)")
    lines = [line for line in log.read_text().splitlines() if keep.search(line)]
    verdicts = [line for line in check_log.read_text().splitlines() if re.match(r"^(PASS|FAIL) isolation", line)]
    verdict = verdicts[-1] if verdicts else "FAIL isolation: the check's log gives no verdict"
    lines += simulated + [verdict]
    collected = [copy(source, target / "isolation" / Path(source).name) for source in ISOLATION_SOURCES]
    collected.append(copy(log, target / "isolation" / "sim.log"))
    collected.append(copy(check_log, target / "isolation" / "isolation_final.log"))
    summary = target / "isolation" / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print(f"handoff: isolation, {verdict}")
    return collected + [summary], verdict


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels and write their manifest.")
    parser.add_argument("--build", default="build", help="build folder of the run")
    parser.add_argument("--out", help="hand-off folder (default BUILD/handoff)")
    parser.add_argument("--run", default="unnamed", help="name of the run, for the manifest and captions")
    parser.add_argument("--rc-corners", nargs="+", default=["typical"], help="extraction corners of the SPEF")
    parser.add_argument("--partial", action="store_true",
                        help="collect without the sign-off checks' maps and logs, which make signoff writes later")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    out = Path(arguments.out) if arguments.out else build / "handoff"
    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    state = f"dirty, {len(changes)} {'path' if len(changes) == 1 else 'paths'} changed" if changes else "clean"
    if out.exists():
        shutil.rmtree(out)

    files = []
    missing = []
    netlists = {}
    verdicts = {}
    for level in LEVELS:
        target = out / level
        target.mkdir(parents=True)
        print(f"handoff: {level} from {build / level}")

        # Layout, netlist, parasitics and views
        files.append(copy(build / level / "6_final.gds", target / f"{level}.gds"))
        if level == "fbc":
            merged = cell_shapes(target / "fbc.gds", "fbc_enc")
            own = cell_shapes(out / "fbc_enc" / "fbc_enc.gds", "fbc_enc")
            if not merged or merged != own:
                raise Missing(f"the top's GDS holds {merged or 'no'} shapes in fbc_enc, and the partition's GDS {own}")
            print(f"handoff: fbc.gds holds the partition's layout, {merged:,} shapes in fbc_enc")
        files.append(copy(build / level / "6_final.v", target / f"{level}.v"))
        netlists[level] = sha256(target / f"{level}.v")
        for corner in arguments.rc_corners:
            files.append(copy(build / level / f"6_final_{corner}.spef", target / f"{level}_{corner}.spef"))
        files.append(copy(build / level / "views" / f"{level}.lef", target / f"{level}.lef"))
        for corner in CORNERS:
            files.append(copy(build / level / "views" / f"{level}_{corner}.lib", target / f"{level}_{corner}.lib"))
        files.append(copy(f"constraints/{level}_views.sdc", target / "constraints" / f"{level}_views.sdc"))
        written, failures = standalone_constraints(build, out, level, arguments.run, arguments.rc_corners[0])
        files.extend(written)
        missing.extend(f"stand-alone constraints of {item}" for item in failures)
        if level == "fbc":
            files.append(copy("upf/fbc.upf", target / "fbc.upf"))

        # Drop maps of the sign-off run that judged this GDS
        try:
            verdict, judged_gds, drop_items = signoff_run(build, level)
            gds_hash = sha256(target / f"{level}.gds")
            if judged_gds != gds_hash:
                raise Missing(f"sign-off run {build / 'signoff' / level} judged another GDS "
                              f"({(judged_gds or 'none')[:12]}, collected {gds_hash[:12]})")
            verdicts[level] = verdict
            files.extend(collect_ir(build, level, target, arguments.run, verdict,
                                    "the GDS that it judged is the collected one", drop_items))
        except Missing as reason:
            missing.append(f"{level} IR maps: {reason}")

    try:
        isolation, _ = collect_isolation(build, out / "fbc", netlists)
        files.extend(isolation)
    except Missing as reason:
        missing.append(f"isolation simulation: {reason}")

    # Write the manifest
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = [
        "# Fanning-FBC hand-off manifest, written by scripts/handoff.py",
        f"# run {arguments.run}, commit {commit} ({state}), made {made}",
        f"# from {build.resolve()}",
        "# sign-off verdicts: " + (", ".join(f"{level} {verdict}" for level, verdict in verdicts.items()) or "none read"),
    ]
    header += [f"# not collected: {item}" for item in missing]
    header.append("# size sha256 run commit file")
    rows = []
    for path in sorted(files):
        rows.append(f"{path.stat().st_size} {sha256(path)} {arguments.run} {commit[:12]}{'-dirty' if changes else ''} "
                    f"{path.relative_to(out)}")
    manifest = out / "MANIFEST"
    manifest.write_text("\n".join(header + rows) + "\n")
    print(f"handoff: {len(rows)} files in {manifest}, commit {commit[:12]} ({state})")

    for item in missing:
        print(f"handoff: not collected: {item}")
    if missing and not arguments.partial:
        print("FAIL: hand-off incomplete")
        return 1
    if missing:
        print(f"INCOMPLETE: hand-off collected without {len(missing)} items of the sign-off checks; "
              "collect again once they have run")
        return 0
    print("PASS: hand-off collected")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
