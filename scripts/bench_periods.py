#!/usr/bin/env python3
"""Run every plusargs run of the designs' benches on the RTL at several clock periods.

Two simulators:
  project  the project's simulator; the command comes from make (--sim) and gets the
           file list with -f and the bench top with --top.
  signoff  sign-off's simulator, by replaying the run commands (*.log.cmd) that a
           `signoff run --only bench` left in its out folder, with +period_ns changed.

A run passes when it exits 0 and its last 'BENCH ' line is 'BENCH PASS'. Anything else
(a crash, a time-out, a missing command file or pass line) is a failure. With
--trace-against ROOT, each tile run of the project's simulator also records the tile's
inputs at every change, and the record must equal that of the bench under ROOT.
Writes OUT/summary.csv and exits 1 if any run failed.
"""
import argparse
import concurrent.futures as cf
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
TRACE_MODULE = HERE / "benches" / "tile_input_trace.sv"


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def verdict(log_text, rc):
    lines = [l for l in log_text.splitlines() if l.startswith("BENCH ")]
    if rc != 0:
        return "FAIL", f"exit {rc}"
    if not lines:
        return "FAIL", "no BENCH line"
    if lines[-1].strip() != "BENCH PASS":
        return "FAIL", lines[-1].strip()
    return "PASS", ""


def first_error(log_text):
    for l in log_text.splitlines():
        if l.startswith("ERROR") or "watchdog" in l:
            return l.strip()[:160]
    return ""


def execute(cmd, cwd, timeout):
    os.makedirs(cwd, exist_ok=True)
    try:
        p = subprocess.run(cmd, cwd=cwd, shell=isinstance(cmd, str), capture_output=True,
                           text=True, timeout=timeout)
        out, rc = p.stdout + p.stderr, p.returncode
    except subprocess.TimeoutExpired as e:
        out = (e.stdout or b"").decode() if isinstance(e.stdout, bytes) else (e.stdout or "")
        out += f"\nTIMEOUT after {timeout} s\n"
        rc = 124
    Path(cwd, "sim.log").write_text(out)
    return out, rc


def project_jobs(args, root, design, period):
    spec = json.loads((root / "designs" / f"{design}.json").read_text())
    env = dict(os.environ)
    listing = subprocess.run(["scripts/rtl_files.sh", design, "."], cwd=root, env=env,
                             capture_output=True, text=True)
    if listing.returncode != 0:
        raise SystemExit(f"rtl_files.sh {design} failed: {listing.stderr}")
    rtl = [str((root / f).resolve()) if not f.startswith("/") else f
           for f in listing.stdout.split()]
    # The macros' simulation models, as the sign-off configuration names them.
    config = tomllib.loads((root / "signoff" / f"{design}.toml").read_text())
    for macro in config.get("macro", []):
        for f in macro.get("model", []):
            path = str((root / f).resolve())
            if path not in rtl:
                rtl.append(path)
    bench = [str((root / f).resolve()) for f in spec["bench"]["files"]]
    tops = ["--top", spec["bench"]["top"]]
    trace = args.trace_against and design == "ldec_tile"
    if trace:
        tops += ["--top", "tile_input_trace"]
    jobs = []
    for plusargs in spec["bench"]["plusargs"]:
        cwd = Path(args.out, "project", design, f"{period:g}", run_name(plusargs))
        files = rtl + bench + ([str(TRACE_MODULE)] if trace else []) + plusargs.split() + [f"+period_ns={period:g}"]
        cwd.mkdir(parents=True, exist_ok=True)
        (cwd / "files.f").write_text("\n".join(files) + "\n")
        cmd = args.sim.split() + ["-f", "files.f"] + tops
        jobs.append((design, period, plusargs, cmd, cwd, trace))
        if trace:
            ocwd = Path(args.out, "project-against", design, f"{period:g}", run_name(plusargs))
            ofiles = rtl + [str((Path(args.trace_against) / f).resolve()) for f in spec["bench"]["files"]] \
                + [str(TRACE_MODULE)] + plusargs.split() + [f"+period_ns={period:g}"]
            ocwd.mkdir(parents=True, exist_ok=True)
            (ocwd / "files.f").write_text("\n".join(ofiles) + "\n")
            jobs.append((design + "@against", period, plusargs, cmd, ocwd, False))
    return jobs


def signoff_jobs(args, design, folder, period):
    bench = Path(folder, "bench")
    cmds = sorted(bench.glob("run.*.log.cmd"))
    if not cmds:
        raise SystemExit(f"no run commands in {bench}")
    jobs = []
    for c in cmds:
        text = c.read_text().strip()
        new, n = re.subn(r"\+period_ns=\S+", f"+period_ns={period:g}", text)
        if n != 1:
            raise SystemExit(f"{c}: {n} +period_ns arguments, expected one")
        m = re.search(r"\+test=(\S+)(.*)$", text)
        if not m:
            raise SystemExit(f"{c}: no +test= argument")
        plusargs = " ".join(a for a in text.split() if a.startswith("+") and not a.startswith(("+verilator", "+period_ns")))
        cwd = Path(args.out, "signoff", design, f"{period:g}", run_name(plusargs))
        jobs.append((design, period, plusargs, new, cwd, False))
    return jobs


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--mode", choices=["project", "signoff"], required=True)
    ap.add_argument("--designs", nargs="+", default=["ldec_tile", "ldec_top"])
    ap.add_argument("--periods", nargs="+", type=float, required=True)
    ap.add_argument("--sim", help="the project's simulator command (project mode)")
    ap.add_argument("--signoff-out", nargs="*", default=[], help="DESIGN=FOLDER of a signoff run --only bench")
    ap.add_argument("--trace-against", help="another checkout whose tile bench must drive the same inputs")
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=1800)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    root = Path.cwd()

    jobs = []
    folders = dict(s.split("=", 1) for s in args.signoff_out)
    for design in args.designs:
        for period in args.periods:
            if args.mode == "project":
                if not args.sim:
                    raise SystemExit("--sim is needed in project mode")
                jobs += project_jobs(args, root, design, period)
            else:
                if design not in folders:
                    raise SystemExit(f"no --signoff-out for {design}")
                jobs += signoff_jobs(args, design, folders[design], period)

    # Each design's runs must cover its plusargs list exactly.
    for design in args.designs:
        spec = json.loads((root / "designs" / f"{design}.json").read_text())
        want = sorted(run_name(p) for p in spec["bench"]["plusargs"])
        for period in args.periods:
            have = sorted(run_name(j[2]) for j in jobs if j[0] == design and j[1] == period)
            if have != want:
                raise SystemExit(f"{design} at {period:g} ns: runs {have}, plusargs list {want}")

    results = []
    with cf.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(execute, j[3], j[4], args.timeout): j for j in jobs}
        for f in cf.as_completed(futures):
            design, period, plusargs, cmd, cwd, trace = futures[f]
            out, rc = f.result()
            v, why = verdict(out, rc)
            results.append([args.mode, design, f"{period:g}", plusargs, v, why or first_error(out), str(cwd)])

    # The tile's inputs against the other bench, run by run.
    for r in results:
        if r[1] != "ldec_tile" or args.mode != "project" or not args.trace_against:
            continue
        mine = Path(r[6], "inputs.trace")
        other = Path(str(r[6]).replace(str(Path(args.out, "project")), str(Path(args.out, "project-against")), 1),
                     "inputs.trace")
        if not mine.exists() or not other.exists() or mine.stat().st_size == 0:
            r[4], r[5] = "FAIL", "input record missing"
        elif mine.read_bytes() != other.read_bytes():
            r[4], r[5] = "FAIL", "inputs differ from the other bench's"
        else:
            r[5] = (r[5] + "; " if r[5] else "") + f"inputs equal the other bench's ({sum(1 for _ in mine.open())} changes)"

    results.sort(key=lambda r: (r[1], float(r[2]), r[3]))
    Path(args.out).mkdir(parents=True, exist_ok=True)
    with open(Path(args.out, f"summary-{args.mode}.csv"), "w", newline="") as fh:
        w = csv.writer(fh)
        w.writerow(["simulator", "design", "period_ns", "plusargs", "verdict", "note", "folder"])
        w.writerows(results)
    failed = [r for r in results if r[4] != "PASS"]
    for r in results:
        print(f"{r[4]:4}  {r[0]:7} {r[1]:20} {r[2]:>5} ns  {r[3]:22} {r[5]}")
    print(f"{len(results) - len(failed)} of {len(results)} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
