import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

WRAPPER = "tb/gated_clock_tb.v"
TOP = "gated_clock_tb"
CHECK_LINE = re.compile(r"^gated clock check: (\d+) gates")
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 300

GATES = 24                                # every clock_gate instance of the RTL


def fail(message):
    print(f"gated_clock: FAIL {message}")
    sys.exit(1)


def quiet_sram(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
    if count != 1:
        fail(f"{source}: no VERBOSE parameter to turn off")
    with open(target, "w") as handle:
        handle.write(text)


def judge(name, output):
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    counts = [int(match.group(1)) for match in map(CHECK_LINE.match, lines) if match]
    if counts != [GATES]:
        return f"{name}: FAIL no start-up line for all {GATES} gates"
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if errors:
        return f"{name}: FAIL {errors[0]}"
    if verdicts != ["BENCH PASS"]:
        return f"{name}: FAIL no BENCH PASS (last line: {lines[-1] if lines else 'none'})"
    return f"{name}: PASS"


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run with the gated clock check around it.")
    parser.add_argument("--root", default=".", help="folder that holds the RTL named in design.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--test", action="append", help="run only this plusargs entry, e.g. +test=workload")
    arguments = parser.parse_args()

    started = time.time()
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref")
    primitives = os.path.join(kit, "sky130_fd_sc_hd/verilog/primitives.v")
    cells = os.path.join(kit, "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
    for path in (arguments.design, WRAPPER, primitives, cells):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sram_model = os.path.join(kit, "sky130_sram_macros/verilog", f"{design['macros'][0]}.v")
    if not os.path.isfile(sram_model):
        fail(f"no file {sram_model}")
    period_ns = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if arguments.test:
        runs = [entry for entry in runs if entry in arguments.test]
        if len(runs) != len(arguments.test):
            fail(f"not every run of {arguments.test} is in {arguments.design}")

    # SOURCES
    sources = [os.path.join(arguments.root, path) for path in design["files"]]
    label = f"RTL in {arguments.root}"
    for path in sources + bench["files"]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    includes = [f"-I{os.path.join(arguments.root, path)}" for path in design.get("inc", [])]
    os.makedirs(arguments.out, exist_ok=True)
    sram_path = os.path.join(arguments.out, os.path.basename(sram_model))
    quiet_sram(sram_model, sram_path)

    # BUILD
    objects = os.path.abspath(os.path.join(arguments.out, "obj"))
    build_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                     "-j", str(arguments.jobs), "--Mdir", objects, "--top-module", TOP, "-o", "gated_clock",
                     *includes, WRAPPER, *bench["files"], *sources, sram_path, primitives, cells]
    try:
        result = subprocess.run(build_command, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"verilator: {error}")
    with open(os.path.join(arguments.out, "build.log"), "w") as handle:
        handle.write(" ".join(build_command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"verilator exited with {result.returncode}:\n{(result.stdout + result.stderr)[-2000:]}")

    # RUNS
    def run(entry):
        name = entry.lstrip("+").replace(" +", ",")
        command = [os.path.join(objects, "gated_clock"), *entry.split(), f"+period_ns={period_ns}"]
        try:
            finished = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"{name}: FAIL {error}"
        output = finished.stdout + finished.stderr
        with open(os.path.join(arguments.out, f"run.{name}.log"), "w") as handle:
            handle.write(output)
        verdict = judge(name, output)
        if verdict.endswith(": PASS") and finished.returncode != 0:
            verdict = f"{name}: FAIL exit status {finished.returncode}"
        return verdict

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(run, runs))

    # VERDICT
    for verdict in verdicts:
        print(f"gated_clock: {verdict}")
    failed = [verdict for verdict in verdicts if not verdict.endswith(": PASS")]
    if failed:
        fail(f"{label}: {len(failed)} of {len(verdicts)} runs failed")
    print(f"gated_clock: PASS {label}, {len(verdicts)} runs, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
