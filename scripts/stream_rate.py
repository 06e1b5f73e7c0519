#!/usr/bin/env python3
"""Streaming-miss rates at 55 cycles of read latency, from a copy of the testbench with two more windows."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = "tb/chiffchaff_tb.sv"
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv"]
PLUSARGS = ["+test=stream_miss,stream_burst"]
LINE_BYTES = 64

# Each window at 55 cycles goes right after its form's window at 50. Every window starts on a
# quiet block, so the bench's own windows keep their figures.
PACED_50 = (
    '    stream_window(50, "stream_miss_requests_per_kcycle", 1, "stream_miss");\n'
    '    wait_quiet(1500, "paced stream at 50 cycles");\n'
)
PACED_55 = (
    '    stream_window(55, "stream_miss_55_requests_per_kcycle", 1, "stream_miss");\n'
    '    wait_quiet(1500, "paced stream at 55 cycles");\n'
)
BURST_50 = (
    '    stream_window(50, "stream_burst_requests_per_kcycle", 0, "stream_burst");\n'
    '    wait_quiet(1500, "burst stream");\n'
)
BURST_55 = (
    '    stream_window(55, "stream_burst_55_requests_per_kcycle", 0, "stream_burst");\n'
    '    wait_quiet(1500, "burst stream at 55 cycles");\n'
)
EDITS = [(PACED_50, PACED_50 + PACED_55), (BURST_50, BURST_50 + BURST_55)]

FIGURES = [
    ("stream_miss_requests_per_kcycle", "paced", 50),
    ("stream_miss_55_requests_per_kcycle", "paced", 55),
    ("stream_miss_60_requests_per_kcycle", "paced", 60),
    ("stream_miss_100_requests_per_kcycle", "paced", 100),
    ("stream_burst_requests_per_kcycle", "burst", 50),
    ("stream_burst_55_requests_per_kcycle", "burst", 55),
]


def fail(message):
    sys.exit(f"stream_rate: {message}")


def measurement_copy(source):
    text = (ROOT / source).read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"{source}: expected exactly one copy of\n{old}found {count}")
        text = text.replace(old, new)
    return text


def source_list(design, testbench, testbench_copy):
    bench = design["bench"]
    if testbench not in bench["files"]:
        fail(f"the design file's bench files do not include {testbench}")
    bench_files = [str(testbench_copy) if name == testbench else name for name in bench["files"]]
    return design["files"] + CELL_MODELS + bench_files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command, without the plusargs")
    parser.add_argument("--out", default="build/stream_rate")
    parser.add_argument("--testbench", default=TESTBENCH, help="testbench to copy")
    parser.add_argument("--design", default="design.json", help="design file that lists the sources")
    parser.add_argument("--period-ns", type=float, default=0.909)
    args = parser.parse_args()

    # Measurement copy and source list
    text = measurement_copy(args.testbench)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for name in ("sources.f", "stream_rate.log", "figures.txt"):
        (out / name).unlink(missing_ok=True)
    testbench_copy = Path(args.out) / Path(TESTBENCH).name
    (ROOT / testbench_copy).write_text(text)
    design = json.loads((ROOT / args.design).read_text())
    (out / "sources.f").write_text("\n".join(source_list(design, args.testbench, testbench_copy)) + "\n")

    # Run
    command = shlex.split(args.simulate) + PLUSARGS + [f"+period_ns={args.period_ns:g}"]
    log_path = Path(args.out) / "stream_rate.log"
    print(" ".join(command))
    with (ROOT / log_path).open("w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    log = (ROOT / log_path).read_text()
    if status != 0:
        print("\n".join(log.splitlines()[-30:]))
        fail(f"the simulator exited with {status} (log {log_path})")
    if "BENCH FAIL" in log or not re.search(r"^BENCH PASS$", log, re.M):
        print("\n".join(line for line in log.splitlines() if line.startswith(("ERROR", "BENCH"))))
        fail(f"the testbench did not pass (log {log_path})")
    run = re.search(r"^RUN .* period ([0-9.]+) ns", log, re.M)
    if not run or abs(float(run.group(1)) - args.period_ns) > 0.0005:
        fail(f"the run did not report a period of {args.period_ns} ns (log {log_path})")

    # Figures, with the bandwidth of a 64-byte line per request at the run's clock
    values = dict(re.findall(r"^FIGURE (\S+) (\d+)$", log, re.M))
    missing = [name for name, _, _ in FIGURES if name not in values]
    if missing:
        fail(f"figures missing from {log_path}: {', '.join(missing)}")
    rows = [f"{'Figure':<38} {'Form':<6} {'Cycles':>6} {'Per kcycle':>10} {'GB/s':>6}"]
    for name, form, latency in FIGURES:
        rate = int(values[name])
        bandwidth = rate * LINE_BYTES / (1000 * args.period_ns)
        rows.append(f"{name:<38} {form:<6} {latency:>6} {rate:>10} {bandwidth:>6.1f}")
    rows.append(f"period {args.period_ns:g} ns ({1 / args.period_ns:.3f} GHz), log {log_path}")
    (out / "figures.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
