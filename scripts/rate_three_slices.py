#!/usr/bin/env python3
# =============================================================================
# rate_three_slices.py
# Top rate with the load on three slices
# =============================================================================

import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# -----------------------------------------------------------------------------
# Replacement workload case
# -----------------------------------------------------------------------------

WORKLOAD = '''
def case_workload():
    case = Case("workload", int(os.environ["RATE_SEED"]))
    config = make_config()
    phase = case.phase(config, ts_now=0x00200000)
    conns = [(index << 3) | number for index in range(64) for number in (0, 1, 2)]
    flows = make_flows(case, conns, config.mss)
    open_all(phase, flows)
    for index in range(3000):
        if os.environ["RATE_ORDER"] == "turn":
            flow = flows[index % len(flows)]
        else:
            flow = case.rng.choice(flows)
        phase.add(index % 2, flow.step(phase.ts_now, True))
    return case
'''

RUNS = [("turn", 101)] + [("random", seed) for seed in (101, 1, 2, 3, 4, 5)]


# The cases are written in a scratch copy, so the project's own stay as they are.
def main():
    scratch = Path(tempfile.mkdtemp(prefix="rate3_"))
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    for name in files:
        target = scratch / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)

    generator = scratch / "tests" / "gen_top_cases.py"
    text = generator.read_text()
    text, count = re.subn(r"\ndef case_workload\(\):.*?\n    return case\n",
                          WORKLOAD.replace("\\", "\\\\"), text, count=1, flags=re.S)
    if count != 1:
        sys.exit("rate_three_slices: workload case not found in the generator")
    generator.write_text("import os\n" + text)

    failed = False
    for order, seed in RUNS:
        env = dict(os.environ, RATE_ORDER=order, RATE_SEED=str(seed))
        subprocess.run([sys.executable, str(generator)], cwd=scratch, env=env,
                       check=True, capture_output=True)
        out = scratch / "out" / f"{order}_{seed}"
        subprocess.run(["signoff", "run", "signoff/cc_top.toml", "--only", "design,bench",
                        "-j", "4", "--out", str(out)], cwd=scratch,
                       capture_output=True)
        log = (out / "bench" / "run.test=workload.log").read_text()
        rate = re.search(r"FIGURE ack_rate_mps ([0-9.]+)", log)
        if rate is None or "BENCH PASS" not in log:
            print(f"{order:6} seed {seed:3}: workload run failed, see {out}")
            failed = True
            continue
        print(f"{order:6} seed {seed:3}: {rate.group(1)} M/s")
    if failed:
        sys.exit(1)
    shutil.rmtree(scratch)


if __name__ == "__main__":
    main()
