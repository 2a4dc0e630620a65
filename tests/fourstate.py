"""Reticulum-SCS four-state check after reset"""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# The bench's SRAM model and its fault controls, then the four-state bench
BENCH = ["tb/scs_tb_pkg.sv", "tb/fakeram_256x128.sv", "tests/fourstate_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--sim", required=True, help="simulator command, from the Makefile")
    parser.add_argument("--out", type=Path, default=Path("build/fourstate"))
    parser.add_argument("--models", type=Path, help="cell models, for a netlist")
    parser.add_argument("--name", default="rtl", help="name of the run and its log")
    parser.add_argument("--no-reset", action="store_true",
                        help="leave both resets out; the check must then fail")
    parser.add_argument("design", nargs="+", help="RTL files in order, or one netlist")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # File list: design, cell models, bench
    # Kit cells in the RTL (clock gates, the reset bypass) take the kit's
    # models, which the library list lacks.
    files = list(args.design)
    if args.models:
        files.append(str(args.models))
    files += BENCH
    for group in ("SEQ", "INVBUF", "AO"):
        files.append("-v " + str(sorted(KIT_CELLS.glob(f"asap7sc7p5t_{group}_RVT_*.v"))[0]))
    file_list = args.out / f"{args.name}.f"
    file_list.write_text("\n".join(files) + "\n")

    # Simulate
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "fourstate_tb"]
    if args.no_reset:
        command.append("+no_reset")
    log_path = args.out / f"{args.name}.log"
    print(f"fourstate: {args.name}: simulating {len(args.design)} design file(s), log {log_path}", flush=True)
    with open(log_path, "w") as log:
        code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode

    # Verdict: a clean exit and the bench's own pass line
    lines = log_path.read_text().splitlines()
    for line in lines:
        if line.startswith("fourstate:") or line.startswith("ERROR"):
            print("  " + line)
    passed = code == 0 and "FOURSTATE PASS" in lines
    print(f"fourstate: {args.name}: {'PASS' if passed else 'FAIL'} (exit {code})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
