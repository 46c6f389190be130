#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
CHECKS = ("routed", "timing", "hold", "crossings", "regions")


def run(name, command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(f"==== {name}: {' '.join(command)}\n{result.stdout}\n")
    return result.returncode == 0


# A seed whose status or reports are missing counts as failed.
def check_seed(folder, log):
    results = {}
    status_path = os.path.join(folder, "nextpnr.status")
    try:
        status = int(open(status_path).read().strip())
    except (OSError, ValueError):
        status = None
    results["nextpnr"] = status == 0
    inputs = [os.path.join(folder, name) for name in ("routed.json", "pnr.log", "rnic.sdf", "report.json", "regions.json")]
    missing = [name for name in inputs if not os.path.exists(name)]
    if missing:
        log.write(f"==== {folder}: missing {', '.join(missing)}\n")
        for check in CHECKS:
            results[check] = False
        return status, results
    results["routed"] = run("routed", [sys.executable, f"{FLOW}/check_routed.py", inputs[0], inputs[1]], log)
    results["timing"] = run("timing", [sys.executable, f"{FLOW}/timing_summary.py", folder], log)
    results["hold"] = run("hold", [sys.executable, f"{FLOW}/check_hold.py", inputs[2]], log)
    results["crossings"] = run("crossings", [sys.executable, f"{FLOW}/check_crossings.py", inputs[2], inputs[3]], log)
    results["regions"] = run("regions", [sys.executable, f"{FLOW}/check_regions.py", inputs[4], inputs[0]], log)
    return status, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--build", default="build/pnr")
    parser.add_argument("--log", required=True)
    parser.add_argument("seeds", type=int, nargs="+")
    args = parser.parse_args()

    if args.committed not in args.seeds or len(set(args.seeds)) < 2:
        print("release_gate: the seeds must include the committed seed and at least one other")
        return 1

    passed = {}
    with open(args.log, "w") as log:
        print(f"{'seed':>6} {'nextpnr':>8} {'routed':>7} {'timing':>7} {'hold':>5} {'crossings':>10} {'regions':>8}  verdict")
        for seed in args.seeds:
            status, results = check_seed(os.path.join(args.build, f"seed{seed}"), log)
            passed[seed] = all(results.values())
            cells = ["pass" if results[name] else "FAIL" for name in CHECKS]
            shown = "none" if status is None else str(status)
            print(f"{seed:>6} {shown:>8} {cells[0]:>7} {cells[1]:>7} {cells[2]:>5} {cells[3]:>10} {cells[4]:>8}  "
                  f"{'pass' if passed[seed] else 'FAIL'}")

    others = [seed for seed in args.seeds if seed != args.committed and passed[seed]]
    gate = passed[args.committed] and bool(others)
    print(f"release_gate: committed seed {args.committed} {'passes' if passed[args.committed] else 'fails'}, "
          f"{len(others)} other seeds pass ({', '.join(map(str, others)) or 'none'}); "
          f"gate {'met' if gate else 'NOT met'} (details in {args.log})")
    return 0 if gate else 1


if __name__ == "__main__":
    sys.exit(main())
