#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_64x32_c2"]
FINDINGS_TO_SHOW = {"x", "z", "undriven", "init", "latch", "full_case", "parallel_case", "case_equality", "stop"}
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"eqcheck run: FAIL: {message}")
    sys.exit(1)


def real(path):
    resolved = Path(os.path.realpath(path))
    if not resolved.exists():
        fail(f"{path} not found")
    return resolved


# LIBRARIES
# The slow corner of the cells and SRAMs, from the flow platform where it has them, as synthesis
# reads them.
def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    for sram in SRAMS:
        name = f"{sram}_slow_1p08V_125C.lib"
        files.append(platform / name if (platform / name).exists() else kit / name)
    return [real(file) for file in files]


def run_logged(command, log, cwd, timeout=None):
    with open(log, "w") as output:
        output.write(" ".join(str(word) for word in command) + "\n")
        output.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Proves a netlist equal to the RTL.")
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="run folder; its inputs go into in/")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-out", action="append", default=[], metavar="PORT")
    parser.add_argument("--box", help="black box whose scan pins the chains reach")
    parser.add_argument("--box-tie", action="append", default=[], metavar="PIN:WIDTH")
    parser.add_argument("--boxes", type=int)
    parser.add_argument("--invert-output", metavar="PORT",
                        help="self-test: invert the buffer on PORT in the copy and expect a difference")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    # FOLDERS
    # The checker refuses paths through symbolic links and inputs in its own folder.
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "reference.log", "copy.log"):
        (work / stale).unlink(missing_ok=True)
    netlist = real(arguments.netlist)
    sources = [real(file) for file in arguments.rtl]
    libraries = liberty_files()
    print(f"eqcheck run: {arguments.top} {netlist} in {work}")

    # REFERENCE
    command = ["gatesyn", "ref", "--top", arguments.top, "--threads", str(arguments.threads),
               "--findings", inputs / "ref.findings", "-o", inputs / "ref.v"]
    for library in libraries:
        command += ["--lib", library]
    for box in arguments.blackbox:
        command += ["--blackbox", box]
    for port in arguments.scan_out:
        command += ["--remove-port", port]
    command += sources
    if run_logged(command, work / "reference.log", work) != 0:
        print((work / "reference.log").read_text()[-3000:])
        fail("the reference was not written")
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()]
    for kind, place in findings:
        if kind in FINDINGS_TO_SHOW:
            print(f"eqcheck run: reference finding: {kind} {place}")

    # NETLIST COPY
    command = [sys.executable, HERE / "scan_off.py", netlist, inputs / "net.v", "--top", arguments.top]
    for port in arguments.scan_out:
        command += ["--remove-port", port]
    if arguments.box:
        command += ["--box", arguments.box]
        command += [word for pin in arguments.box_tie for word in ("--box-tie", pin)]
        if arguments.boxes is not None:
            command += ["--boxes", str(arguments.boxes)]
    if arguments.invert_output:
        command += ["--invert-output", arguments.invert_output]
    if run_logged(command, work / "copy.log", work) != 0:
        print((work / "copy.log").read_text())
        fail("the netlist copy was not written")
    print((work / "copy.log").read_text().split("\n", 1)[1].rstrip())

    # JOB
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {yaml_list(arguments.clock)}",
    ]
    # With two clocks the control rule leaves the check without an answer, so it is turned off.
    # Glitches and crossings then go unchecked here, and the crossing check covers them.
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    if arguments.constant:
        job.append("constants: {" + ", ".join(item.replace("=", ": ") for item in arguments.constant) + "}")
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # CHECK
    # The outer time-out only catches a checker that overruns its own budget.
    start = time.monotonic()
    status = run_logged(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", work,
                        timeout=arguments.wall + 300)
    seconds = time.monotonic() - start
    output = (work / "eqcheck.out").read_text()
    verdicts = [line for line in output.splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
    print(f"eqcheck run: exit {status} after {seconds:.0f} s: {verdict}")

    if arguments.invert_output:
        if status == 1:
            print(f"eqcheck run: PASS: the inverted {arguments.invert_output} was found")
            return
        fail(f"the inverted {arguments.invert_output} was not found")
    if status == 0 and verdict.startswith("EQUIVALENT"):
        print(f"eqcheck run: PASS: {arguments.top} equals the RTL")
        return
    if status is None:
        fail(f"no answer within {arguments.wall + 300} s")
    fail({1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
          4: "the job, a library or the reference was refused", 5: "the checker could not run"}.get(status, "unknown exit"))


if __name__ == "__main__":
    main()
